# Faults that the scan reorder must stop on, planted in the layout after the clock tree

source flow/common.tcl
source flow/scan_stitch.tcl

proc fresh_database {} {
  ord::clear
  read_db $::env(DATABASE)
}

proc scan_flops {} {
  return [lmap inst [[block] getInsts] {
    if {![is_scan_flop $inst]} continue
    set inst
  }]
}

proc new_buffer {name} {
  lassign [location [lindex [scan_flops] 0]] x y
  return [new_inst BUFx2_ASAP7_75t_R $name $x $y]
}

# clean run
read_db $::env(DATABASE)
reorder_scan_chains $::env(TABLE_DIR)/chains.txt
puts "clean database: the reorder passed"

# Each fault is planted in a database read afresh, since a guard late in the
# reorder stops it with the chains half taken apart.
set missed {}
proc expect_fault {name guard plant} {
  fresh_database
  uplevel #0 $plant
  if {![catch {reorder_scan_chains $::env(TABLE_DIR)/chains_fault.txt} message]} {
    puts "MISSED $name: the reorder passed"
    lappend ::missed $name
    return
  }
  set first [lindex [split $message \n] 0]
  if {[regexp $guard $first]} {
    puts "caught $name: $first"
  } else {
    puts "MISSED $name: stopped, but not by its guard: $first"
    lappend ::missed $name
  }
}

# clock pins
expect_fault "clock pin unconnected" {/CLK: no clock net$} {
  [[lindex [scan_flops] 0] findITerm CLK] disconnect
}
expect_fault "clock net undriven, off the tree" {^clock net stray_clock has no driver$} {
  [[lindex [scan_flops] 0] findITerm CLK] connect [new_net stray_clock]
}
expect_fault "clock from a flop output" {^clock net \S+ is driven by \S+ \(SDFH} {
  lassign [scan_flops] first second
  [$first findITerm CLK] connect [output_net $second QN]
}
expect_fault "clock of its own" {^scan flop \S+ on clock stray_clock$} {
  set net [new_net stray_clock]
  [odb::dbBTerm_create $net stray_clock] setIoType INPUT
  [[lindex [scan_flops] 0] findITerm CLK] connect $net
}
expect_fault "clock loop" {^clock path longer than 64 cells$} {
  set net [new_net stray_clock]
  set buffer [new_buffer stray_clock_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $net
  [[lindex [scan_flops] 0] findITerm CLK] connect $net
}

# chain links and ports
expect_fault "scan input undriven" {/SI: no scan source$} {
  [[lindex [scan_flops] 0] findITerm SI] disconnect
}
expect_fault "scan_in port with a second load" {^scan_in\[3\] drives 2 loads$} {
  [[new_buffer stray_buffer] findITerm A] connect [[[block] findBTerm scan_in\[3\]] getNet]
}
expect_fault "scan_in port unconnected" {/SI: no scan source$} {
  [[block] findBTerm scan_in\[5\]] disconnect
}

# The head cell must still find a port behind it, or the scan source check
# stops the reorder first, so the port is renamed rather than removed.
expect_fault "scan_in port renamed" {^no port scan_in\[5\]$} {
  set port [[block] findBTerm scan_in\[5\]]
  set net [$port getNet]
  odb::dbBTerm_destroy $port
  [odb::dbBTerm_create $net scan_in_5] setIoType INPUT
}
expect_fault "scan_out port missing" {^no port scan_out\[7\]$} {
  odb::dbBTerm_destroy [[block] findBTerm scan_out\[7\]]
}
expect_fault "scan_out port unconnected" {^scan_out\[7\] is not connected$} {
  [[block] findBTerm scan_out\[7\]] disconnect
}

# lockup latch
# A latch of another size is no longer taken for the lockup latch and stays
# under its name; a stray load keeps the old latch's output net alive.
proc lockup_latch {} {
  foreach inst [[block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      return $inst
    }
  }
  error "no lockup latch in the database"
}
expect_fault "lockup latch resized" {^instance scan_lockup_\d+ exists$} {
  [lockup_latch] swapMaster [[ord::get_db] findMaster DLLx2_ASAP7_75t_R]
}
expect_fault "lockup latch output loaded" {^net scan_lockup_\d+_Q exists$} {
  [[new_buffer stray_buffer] findITerm A] connect [[[lockup_latch] findITerm Q] getNet]
}

# end flops
# Flops are moved in these two only, to leave the ports with no flop in reach.
expect_fault "cfg_clk flops away from the register unit" \
  {^chain \d+: no cfg_clk flop left within \d+ um of scan_in\[\d\]$} {
  foreach inst [scan_flops] {
    if {[clock_root [$inst findITerm CLK]] eq "cfg_clk"} {
      $inst setLocation [microns 150] [microns 120]
    }
  }
}
expect_fault "southeast flops away from the ports" \
  {^chain \d+: no clk flop left within \d+ um of scan_(in|out)\[\d+\]$} {
  set corner [location [[block] findBTerm scan_out\[0\]]]
  foreach inst [scan_flops] {
    if {[distance [location $inst] $corner] < [microns 60]} {
      $inst setLocation [microns 150] [microns 60]
    }
  }
}

if {[llength $missed]} {
  error "faults not caught: [join $missed {, }]"
}
puts "every planted fault was caught"
