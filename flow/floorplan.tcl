# Floorplan of kvq

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

read_technology
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# core and rows
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# scan flops
swap_scan_flops

# macros
foreach {slot master pattern orientation x y} $macros {
  set inst [find_macro $master $pattern]
  set sites [expr {$x / $site_width}]
  set steps [expr {$y / $macro_y_grid}]
  if {abs($sites - round($sites)) > 1e-6 || abs($steps - round($steps)) > 1e-6} {
    error "macro $slot at $x $y is off the site or macro grid"
  }
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
  $inst setPlacementStatus FIRM
  puts "macro $slot [$inst getName] $orientation at $x $y"
}

# strips between a macro and the core edge
# tapcell leaves a macro's halo without taps, so rows in a strip thinner than
# two halos between a macro and the core edge would hold cells with no tap
# near them. Such a strip is blocked for placement. Today this is the 2.13 um
# above the window macros.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set strip_limit [microns [expr {2 * $macro_halo}]]
set halo [microns $macro_halo]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set strips {}
  set gap [expr {$core_y1 - [$box yMax]}]
  if {$gap > 0 && $gap < $strip_limit} {
    lappend strips [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] $core_y1]
  }
  set gap [expr {[$box yMin] - $core_y0}]
  if {$gap > 0 && $gap < $strip_limit} {
    lappend strips [list [expr {[$box xMin] - $halo}] $core_y0 [expr {[$box xMax] + $halo}] [$box yMin]]
  }
  set gap [expr {[$box xMin] - $core_x0}]
  if {$gap > 0 && $gap < $strip_limit} {
    lappend strips [list $core_x0 [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]]
  }
  set gap [expr {$core_x1 - [$box xMax]}]
  if {$gap > 0 && $gap < $strip_limit} {
    lappend strips [list [$box xMax] [expr {[$box yMin] - $halo}] $core_x1 [expr {[$box yMax] + $halo}]]
  }
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    create_blockage -region [list [to_microns [expr {max($x0, $core_x0)}]] [to_microns [expr {max($y0, $core_y0)}]] \
      [to_microns [expr {min($x1, $core_x1)}]] [to_microns [expr {min($y1, $core_y1)}]]]
    puts "strip blocked beside [$inst getName]: [lmap value $strip {format %.2f [to_microns $value]}]"
  }
}

# keep-out
# Rows are cut back from the keep-out before the taps go in, since the taps
# would otherwise fill the rows that the placement blockage leaves empty.
lassign [keepout_box] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} {
    continue
  }
  set name [$row getName]
  set site_master [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {($keep_x0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create [block] $name $site_master {*}$origin $orient HORIZONTAL $count $spacing
  }
}
create_blockage -region [list [to_microns $keep_x0] [to_microns $keep_y0] [to_microns $keep_x1] [to_microns $keep_y1]]
set die [[block] getDieArea]
foreach layer $keepout_layers {
  odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
    $keep_x0 $keep_y0 [$die xMax] [$die yMax]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
place_pins_from_table [file join [file dirname $::env(DESIGN_SETTINGS)] $pin_table]

write_stage floorplan
