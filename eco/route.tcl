# ECO stage: route the changed nets alone

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings backend_$level.tcl]
source [file join [file dirname [info script]] settings.tcl]
set eco_build $::env(ECO_BUILD)

# Read the connected top from its DEF, in a scratch session
read_physical
read_def $eco_build/08_connect.def
source $::env(ECO_PLAN)
set block [ord::get_db_block]

# Hold every other net's wires as special wiring, which the router keeps as
# it is. The router would otherwise move the neighbours of a new wire, the
# clock trunks among them, and change masks that the plan leaves alone.
set rerouted [dict create]
foreach name $eco_nets {
  dict set rerouted $name 1
}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $rerouted [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, [llength $eco_nets] to route"

# Route the changed nets on the lower layers
set_routing_layers -signal $ECO_BOTTOM_LAYER-$ECO_TOP_LAYER -clock $ECO_CLOCK_BOTTOM_LAYER-$ECO_TOP_LAYER
foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# Call the router again while violations are left: each call goes on from
# the wires of the last
for {set call 1} {$call <= $ECO_ROUTE_CALLS} {incr call} {
  detailed_route -output_drc $eco_build/reports/08_route_drc.rpt -bottom_routing_layer $ECO_BOTTOM_LAYER \
    -top_routing_layer $ECO_TOP_LAYER -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco: router call $call left $violations violations"
  if {$violations == 0} {
    break
  }
}
if {$violations} {
  error "eco: $violations routing violations left after $ECO_ROUTE_CALLS calls"
}

write_def $eco_build/08_route.def
puts "eco: wrote $eco_build/08_route.def"
