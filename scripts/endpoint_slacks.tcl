# Setup and hold slack of every endpoint of a routed layout, at all four scenes
# or at one, written as a table for scripts/slack_agreement

# inputs
# SLACK_VIEW is stage (the layout tool, both corners in one session as the
# last stage reads them) or step (one corner and mode a session, as the timing
# step reads them, with SLACK_SCENE naming it, as func_fast).
set view $::env(SLACK_VIEW)
set layout $::env(SLACK_LAYOUT)
set spef $::env(SLACK_SPEF)
set table $::env(SLACK_TABLE)
set flow [expr {[info exists ::env(SLACK_FLOW)] && $::env(SLACK_FLOW) ne "" ? $::env(SLACK_FLOW) :
  [file join [file dirname [info script]] .. flow]}]
foreach file [list $layout $spef $::env(FUNC_SDC) $::env(SHIFT_SDC) [file join $flow analysis.tcl]] {
  if {![file isfile $file]} {
    error "endpoint slacks: no file $file"
  }
}
source [file join $flow common.tcl]
source [file join $flow analysis.tcl]

# One row per endpoint and side. The worst path of every endpoint comes from
# one query, and the worst path from an input port from a second one, so that
# an endpoint reached from both is listed under each kind.
proc endpoint_rows {scene mode args} {
  set rows {}
  foreach side {max min} {
    foreach {query from} [list any {} input [list -from [all_inputs]]] {
      set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
        {*}$from {*}$args]
      if {![llength $paths]} {
        error "endpoint slacks: $scene $side: no path timed ($query)"
      }
      foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          error "endpoint slacks: $scene $side $endpoint: no slack in '$slack'"
        }
        set from_port [expr {[string first / $startpoint] < 0}]
        set to_port [expr {[string first / $endpoint] < 0}]
        if {$query eq "any" && $from_port} continue
        set kind [lindex {register output input port_to_port} [expr {2 * $from_port + $to_port}]]
        lappend rows [join [list $scene $side $kind $endpoint $startpoint [format %.3f $slack]] \t]
      }
    }
  }
  return $rows
}

set rows {}
if {$view eq "stage"} {
  # as flow/eco.tcl reads the routed layout, with the given parasitics
  read_corners
  read_db $layout
  set_layout_wire_values
  read_modes_after_tree
  if {[info commands read_parasitics] ne ""} {
    read_parasitics $spef
  } else {
    read_spef $spef
  }
  set scene_modes [expr {[info exists ::scene_modes] ? $::scene_modes :
    {slow func fast func shift_slow shift shift_fast shift}}]
  foreach scene {slow fast shift_slow shift_fast} {
    set mode [dict get $scene_modes $scene]
    set_mode $mode
    lappend rows {*}[endpoint_rows [dict get {slow func_slow fast func_fast shift_slow shift_slow
      shift_fast shift_fast} $scene] $mode -scenes $scene]
  }
} elseif {$view eq "step"} {
  # as flow/timing.tcl reads it
  set scene $::env(SLACK_SCENE)
  lassign [split $scene _] mode corner
  set libraries [dict get [dict create slow $::env(CELL_LIBS) fast $::env(FAST_CELL_LIBS)] $corner]
  suppress_message STA 1212
  foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_technology
  read_def $layout
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
  set_propagated_clock [all_clocks]
  set rows [endpoint_rows $scene $mode]
} else {
  error "endpoint slacks: SLACK_VIEW is stage or step, not $view"
}

set out [open $table.tmp w]
puts $out "# $view view of $layout, parasitics $spef"
puts $out [join {scene side kind endpoint startpoint slack} \t]
puts $out [join $rows \n]
puts $out "# rows [llength $rows]"
close $out
file rename -force $table.tmp $table
puts "endpoint slacks: $view, [llength $rows] rows written to $table"
