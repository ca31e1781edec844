# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($SCAN_BAND_HEIGHT * $dbu)}]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Hang an output port on a new driver, and remove the tie cell that held it
# low in the RTL.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          set inst [$driver getInst]
          $driver disconnect
          set used 0
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $inst
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Connect the hardened blocks' chains to their ports
set block_chains 0
foreach master $BLOCK_NAMES {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> number
    for {set index 0} {$index < $SCAN_BLOCK_CHAINS} {incr index} {
      set chain [expr {$number * $SCAN_BLOCK_CHAINS + $index}]
      set scan_in [$inst findITerm "scan_in\[$index\]"]
      set net [port_net "scan_in\[$chain\]"]
      if {[$scan_in getNet] ne $net} {
        $scan_in disconnect
        $scan_in connect $net
      }
      drive_port "scan_out\[$chain\]" [output_net [$inst findITerm "scan_out\[$index\]"]]
      incr block_chains
    }
  }
}
puts "scan: $block_chains chains through hardened blocks"

# Stitch each clock domain's flops by location: strips across x, one a
# chain, walked in bands of rows that turn at each end of the strip.
set report [open $results/reports/scan_chains.txt w]
dict for {clock chains} $SCAN_CHAINS {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set count [llength $chains]
  puts "scan: $clock has $total scan flops for [llength $chains] chains"
  if {$total == 0} {
    error "scan: no scan flops on $clock"
  }

  set start 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set end [expr {($strip + 1) * $total / $count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set ordered {}
    foreach flop $members {
      set row_band [expr {[lindex $flop 2] / $band}]
      set key [expr {$row_band % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend ordered [list [lindex $flop 0] $row_band $key]
    }
    set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {lindex $item 0}]

    # A synchroniser's first stage must not end a chain.
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0} {
      set name [[lindex $ordered $last] getName]
      set first_stage 0
      foreach pattern $SCAN_SYNC_FIRST_STAGES {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      if {!$first_stage} {
        break
      }
      set ordered [lreplace $ordered [expr {$last - 1}] $last [lindex $ordered $last] [lindex $ordered [expr {$last - 1}]]]
      incr last -1
    }

    set chain [lindex $chains $strip]
    set length [llength $ordered]
    if {$length > $SCAN_MAX_LENGTH} {
      error "scan: chain $chain has $length flops, more than $SCAN_MAX_LENGTH"
    }
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $ordered {
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $net
      set net [output_net [$inst findITerm QN]]
      puts $report "$chain $clock [$inst getName]"
    }
    drive_port "scan_out\[$chain\]" $net
    puts "scan: chain $chain ($clock) has $length flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
  }
}
close $report
