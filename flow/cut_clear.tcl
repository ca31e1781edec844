# A level's cuts kept clear of its blocks' own cuts
#
# A block's abstract carries metal obstructions but no cut shapes, so the
# router cannot see a cut that the block puts beside one of its own pins,
# and may drop a via onto that pin within the cut spacing of it. Reads a
# routed level (CUT_FROM, a stage) and the cuts of its block near the
# block's outline (CUT_BLOCK_CUTS, from flow/slice_cuts.py, in the block's
# own coordinates), places them on every instance of the block, and
# measures every cut of the level's signal routes on CUT_RULES's layers
# against them. Where a pair is closer than the rule, the block's cuts go
# in as blockages on their layer, grown by the rule so that the spacing
# holds whatever the router makes of a blockage on a cut layer, the
# level's nets that break it are routed again, and the blockages come out.
# The router may move other nets near them as it repairs. The level is
# written as the stage CUT_STAGE, with a list of the pairs before and
# after in its reports.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]

read_corners
read_design $::env(CUT_FROM)
read_modes
set_wire_values
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CUT_STAGE)

# Take the options that only some tools know from their hook
set extract_tool_args {}
source_hook

# Rules, nm: layer and spacing pairs
set rules [dict create {*}$CUT_RULES]
set bucket [expr {$dbu}]

# The block's cuts, on every instance, in the level's coordinates
proc place_rect {inst rect} {
  lassign $rect x0 y0 x1 y1
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set width [$box dx]
  set height [$box dy]
  switch [$inst getOrient] {
    R0 {set xs [list [expr {$left + $x0}] [expr {$left + $x1}]]; set ys [list [expr {$bottom + $y0}] [expr {$bottom + $y1}]]}
    MY {set xs [list [expr {$left + $width - $x1}] [expr {$left + $width - $x0}]]; set ys [list [expr {$bottom + $y0}] [expr {$bottom + $y1}]]}
    MX {set xs [list [expr {$left + $x0}] [expr {$left + $x1}]]; set ys [list [expr {$bottom + $height - $y1}] [expr {$bottom + $height - $y0}]]}
    R180 {set xs [list [expr {$left + $width - $x1}] [expr {$left + $width - $x0}]]; set ys [list [expr {$bottom + $height - $y1}] [expr {$bottom + $height - $y0}]]}
    default {error "cuts: [$inst getName] has the orientation [$inst getOrient], which this stage does not place"}
  }
  return [list {*}$xs {*}$ys]
}

set file [open $::env(CUT_BLOCK_CUTS)]
set local {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "layer*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] layer x0 y0 x1 y1
  if {![dict exists $rules $layer]} {
    continue
  }
  # nm to database units
  lappend local [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value * $dbu / 1000}}]]
}
close $file
set block_cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CUT_BLOCK} {
    continue
  }
  foreach cut $local {
    lassign [place_rect $inst [lrange $cut 1 end]] x0 x1 y0 y1
    lappend block_cuts [list [lindex $cut 0] $x0 $y0 $x1 $y1 [$inst getName]]
  }
}
if {![llength $block_cuts]} {
  error "cuts: no cut of $CUT_BLOCK on [dict keys $rules] read from $::env(CUT_BLOCK_CUTS)"
}
puts "cuts: [llength $local] cuts of $CUT_BLOCK near its outline, [llength $block_cuts] on its instances"

# Buckets of the block's cuts by layer and square of one micron
set buckets [dict create]
foreach cut $block_cuts {
  lassign $cut layer x0 y0 x1 y1
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      dict lappend buckets [list $layer $i $j] $cut
    }
  }
}

# Each cut of a net's route on the rules' layers: {layer x0 y0 x1 y1}
proc net_cuts {net} {
  global rules
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set cuts {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[dict exists $rules $layer]} {
        lappend cuts [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $cuts
}

# Pairs of a net's cut and a block's cut closer than the rule
proc rect_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

proc close_pairs {} {
  global block rules buckets bucket dbu
  set pairs {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach cut [net_cuts $net] {
      lassign $cut layer x0 y0 x1 y1
      set limit [expr {[dict get $rules $layer] * $dbu / 1000.0}]
      set seen {}
      for {set i [expr {($x0 - $bucket) / $bucket}]} {$i <= ($x1 + $bucket) / $bucket} {incr i} {
        for {set j [expr {($y0 - $bucket) / $bucket}]} {$j <= ($y1 + $bucket) / $bucket} {incr j} {
          if {![dict exists $buckets [list $layer $i $j]]} {
            continue
          }
          foreach other [dict get $buckets [list $layer $i $j]] {
            if {$other in $seen} {
              continue
            }
            lappend seen $other
            set gap [rect_gap [lrange $cut 1 4] [lrange $other 1 4]]
            if {$gap < $limit} {
              lappend pairs [list [$net getName] $layer $gap [lrange $cut 1 4] [lindex $other 5] [lrange $other 1 4]]
            }
          }
        }
      }
    }
  }
  return $pairs
}

proc write_pairs {path pairs} {
  global dbu
  set file [open $path w]
  puts $file "net\tlayer\tgap_nm\tnet_cut_um\tblock\tblock_cut_um"
  foreach pair $pairs {
    lassign $pair name layer gap cut inst other
    puts $file [format "%s\t%s\t%.1f\t%s\t%s\t%s" $name $layer [expr {$gap * 1000.0 / $dbu}] \
      [lmap value $cut {format %.3f [expr {$value / double($dbu)}]}] $inst \
      [lmap value $other {format %.3f [expr {$value / double($dbu)}]}]]
  }
  close $file
}

set pairs [close_pairs]
write_pairs $results/reports/${stage}_before.tsv $pairs
set nets [lsort -unique [lmap pair $pairs {lindex $pair 0}]]
puts "cuts: before, [llength $pairs] cuts of [llength $nets] nets closer than the rule to a cut of $CUT_BLOCK"
foreach pair $pairs {
  lassign $pair name layer gap cut inst
  puts [format "cuts: %s %s %.1f nm from a cut of %s" $name $layer [expr {$gap * 1000.0 / $dbu}] $inst]
}

if {[llength $pairs]} {
  # The block's cuts as blockages, grown by the rule, while the nets that
  # break it are routed again
  set guards {}
  foreach cut $block_cuts {
    lassign $cut layer x0 y0 x1 y1
    set grow [expr {int(ceil([dict get $rules $layer] * $dbu / 1000.0))}]
    lappend guards [odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x0 - $grow}] \
      [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
  puts "cuts: [llength $guards] blockages, [llength $nets] nets to route"
  foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $results/reports/${stage}_drc.rpt -bottom_routing_layer $DRT_BOTTOM_LAYER \
    -top_routing_layer $DRT_TOP_LAYER -verbose 1
  check_antennas -report_file $results/reports/${stage}_antenna.rpt
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
  foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "cuts: $name was left unrouted"
    }
  }
}

set pairs [close_pairs]
write_pairs $results/reports/${stage}_after.tsv $pairs
puts "cuts: after, [llength $pairs] cuts closer than the rule to a cut of $CUT_BLOCK"

write_stage $stage
extract_to $results/$stage.spef
report_stage $stage
