# Spare cell stage

source [file join [file dirname [info script]] load.tcl]
read_stage 02_gpl
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(SPARE_PLAN)

# Place each group as planned, on free sites, and fix it there: placement
# would otherwise pull a spare flop towards the other sinks of its clock.
set groups {}
foreach cell $spare_cells {
  lassign $cell name master_name x y orient group role
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend groups $group $inst
}

# Tie every input of a group to its own tie cell, and leave the outputs
# open. The flop's clock waits for its gated leaf below.
dict for {group insts} $groups {
  set tie [$block findInst ${group}_tie]
  set net [odb::dbNet_create $block ${group}_inputs]
  $net setSigType SIGNAL
  [$tie findITerm L] connect $net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
        continue
      }
      $iterm connect $net
    }
  }
}

# Hang each spare flop on its gated leaf, so that the tree builds to it and
# a metal-only change never has to reach a clock net
foreach entry $spare_clocks {
  lassign $entry group net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "spares: no gated clock net $net_name"
  }
  [[$block findInst ${group}_flop] findITerm CLK] connect $net
}

# Keep every spare but the flops, and the tie nets, from repair. A kept
# flop would stop the tree builder.
dict for {group insts} $groups {
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  [$block findNet ${group}_inputs] setDoNotTouch 1
}

# Keep the revision field's tie cells, each on a free site with a partner
# of the other value beside it
foreach entry $revision_partners {
  lassign $entry tie_name tie_x y name master_name x orient
  set tie [$block findInst $tie_name]
  if {$tie eq "NULL"} {
    error "spares: no revision tie cell $tie_name"
  }
  $tie setOrient $orient
  $tie setLocation $tie_x $y
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  foreach cell [list $tie $inst] {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
  }
}

puts "spares: [llength $spare_cells] spare cells in [dict size $groups] groups,\
  [llength $revision_partners] revision partners"
write_stage 02_spares
