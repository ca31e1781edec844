# Global routing congestion of a stage

source [file join [file dirname [info script]] load.tcl]
set stage $::env(STAGE)
read_db $results/$stage.odb

# Write each routing layer's capacity and usage, gcell by gcell, one row of
# the grid a line. Capacity is the adjusted one that the router plans with,
# and a blocked track counts as used.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: $stage holds no global route"
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set out [open $::env(GCELLS) w]
puts $out "gcells $columns $rows"
set tech [ord::get_db_tech]
set min_level [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set max_level [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set over 0
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level < $min_level || $level > $max_level} {
    continue
  }
  set name [$layer getName]
  for {set y 0} {$y < $rows} {incr y} {
    set capacity {}
    set usage {}
    for {set x 0} {$x < $columns} {incr x} {
      set cap [expr {int([$grid getCapacity $layer $x $y])}]
      set use [expr {int([$grid getUsage $layer $x $y])}]
      lappend capacity $cap
      lappend usage $use
      if {$use > $cap} {
        incr over
      }
    }
    puts $out "$name $y capacity $capacity"
    puts $out "$name $y usage $usage"
  }
}
close $out
puts "congestion: $stage, $columns x $rows gcells, $over gcell edges over capacity; wrote $::env(GCELLS)"
