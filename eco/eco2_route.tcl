# Scratch session of ECO 2: every net outside the route plan is made special,
# its wires turned into fixed special wires, so that the router draws only the
# touched nets and can move nothing else. Only the touched nets' routes leave
# this session (eco/splice_routes.py copies them into the mapped layout).

source flow/common.tcl
read_technology
read_libraries
read_def $::env(LAYOUT)

set stage $::env(STAGE_DIR)
set eco_route_layers M2-M4
set touched {}
foreach line [split [read [open $::env(ROUTE_PLAN)]] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set touched [lindex $line 0] 1
}

# held nets
set held 0
set shapes_held 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "ECO route: net [$net getName] is outside the plan and has no wires"
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes_held
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held as special wires ($shapes_held shapes), [dict size $touched] to route"

# route
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $eco_route_layers
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $eco_route_layers -] 0] \
  -top_routing_layer [lindex [split $eco_route_layers -] 1] \
  -output_drc $stage/route_drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type:} [read [open $stage/route_drc.rpt]]]
puts "ECO route: $violations violations left"
if {$violations} {
  error "ECO route: the router left $violations violations"
}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    error "ECO route: touched net $name was not routed"
  }
}
write_def $stage/routed_scratch.def
