# The ECO stage with every endpoint's hold slack at the fast corner before and after its hold repair

# ECO_HOLD_SETUP is Tcl run before the repair, ECO_HOLD_ARGS replaces the
# repair's arguments, and ECO_PROBE_STOP=1 ends the session after the repair.
source [file join [file dirname [info script]] hold_paths.tcl]

proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc write_probe_tables {when} {
  foreach {mode scene} {func_fast fast shift_fast shift_fast} {
    set_mode $mode
    set table $::env(STAGE_DIR)/eco_${when}_${mode}_fast.tsv
    set count [write_hold_table $table "ECO stage $when its hold repair, $mode mode, scene $scene" 0 -scenes $scene]
    puts "ECO probe: $count endpoints in $table"
  }
  set_mode func_slow
}

rename repair_timing stage_repair_timing
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [stage_repair_timing {*}$args]
  }
  write_probe_tables before
  if {[info exists ::env(ECO_HOLD_SETUP)] && $::env(ECO_HOLD_SETUP) ne ""} {
    puts "ECO probe: before the repair, $::env(ECO_HOLD_SETUP)"
    uplevel #0 $::env(ECO_HOLD_SETUP)
  }
  if {[info exists ::env(ECO_HOLD_ARGS)] && $::env(ECO_HOLD_ARGS) ne ""} {
    set args $::env(ECO_HOLD_ARGS)
  }
  puts "ECO probe: repair_timing $args"
  set before [masters]
  tee -variable text -quiet {report_design_area}
  regexp {area (\d+)} $text -> area_before
  stage_repair_timing {*}$args
  set after [masters]
  tee -variable text -quiet {report_design_area}
  regexp {area (\d+)} $text -> area_after

  # what the repair changed, by the new masters
  set added {}
  set resized {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      dict incr added $master
    } elseif {[dict get $before $name] ne $master} {
      dict incr resized "[dict get $before $name] to $master"
    }
  }
  puts "ECO probe: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, [tcl::mathop::+ 0 {*}[dict values $resized]]\
    resized, design area $area_before to $area_after um2"
  dict for {master count} $added {
    puts "ECO probe: added $count $master"
  }
  dict for {move count} $resized {
    puts "ECO probe: resized $count $move"
  }
  write_probe_tables after
  if {[info exists ::env(ECO_PROBE_STOP)] && $::env(ECO_PROBE_STOP) eq "1"} {
    puts "ECO probe: stopped after the hold repair"
    exit
  }
}

source [file join [file dirname [info script]] .. flow eco.tcl]
