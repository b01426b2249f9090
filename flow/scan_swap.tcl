# Scan flops in place of the plain ones

# The kit's scan flop has two pins more than its plain twin, which rules out an
# in-place master swap: a new instance of the same name takes over the nets.
proc replace_flop {inst scan_master enable} {
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      dict set nets [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
}

# Each plain flop takes the scan flop of its size and threshold, with the same
# D, CLK and QN, and its SE on scan_en. SI stays open until the chains are
# stitched by location after the first global placement.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set enable [[block] findNet $::scan_enable_port]
  if {$enable eq "NULL"} {
    error "no net $::scan_enable_port"
  }
  set swapped 0
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> base threshold]} {
      continue
    }
    if {[string match DFF* $base] && ![dict exists $::scan_flops $base]} {
      error "[$inst getName]: no scan flop for $name"
    }
    if {![dict exists $::scan_flops $base]} {
      continue
    }
    set scan_master [$db findMaster "[dict get $::scan_flops $base]_ASAP7_75t_$threshold"]
    if {$scan_master eq "NULL"} {
      error "no master [dict get $::scan_flops $base]_ASAP7_75t_$threshold"
    }
    replace_flop $inst $scan_master $enable
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}
