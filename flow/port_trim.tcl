# Functional port arcs trimmed to a release
#
# Reads a routed level (TRIM_FROM, a stage, with TRIM_SPEF) and the arcs of
# a released level (TRIM_REFERENCE, one file a corner, from
# flow/port_arcs.tcl with TRIM_PORTS), and trims each port of TRIM_PORTS
# whose arc at a corner is more than TRIM_BOUND ps worse than the
# release's: setup, hold and the late clock to output larger, the early
# clock to output earlier. A trim swaps a buffer or inverter on the port's
# own paths for its twin of the other threshold flavour, LVT for RVT or the
# other way. The twins share footprint and pins, so no cell moves and no
# wire changes; only the cell's delay and its input's capacitance do. The
# registers, clock gates and the tree are never swapped, nor a cell on the
# paths of two ports, nor one on a port's own net. Each port takes the swap
# that leaves its worst arc, over its sides, edges and corners, the least,
# while that is better by TRIM_GAIN ps or more, up to TRIM_SWAPS swaps.
# The arcs are read as the scan stage reads them (flow/port_match.tcl): at
# one point of the models' tables, 20 ps edges and 5 fF of load, at the
# flow's corners SS and FF. The level is written as the stage TRIM_STAGE.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]
source [file join [file dirname [info script]] port_arcs.tcl]

read_corners
read_design $::env(TRIM_FROM)
read_modes
set_wire_values
set block [ord::get_db_block]

# Take the options that only some tools know from their hook
set extract_tool_args {}
source_hook

# Reference arcs
set reference [read_reference_arcs $::env(TRIM_REFERENCE)]
foreach corner $CORNERS {
  if {![dict exists $reference $corner]} {
    error "trim: no reference arcs at $corner"
  }
}

# Modes at each corner, the port constraints with zero port delays, one
# for the inputs and one for the outputs, so that no path from an input
# straight to an output is timed
set stage $::env(TRIM_STAGE)
proc write_zero_delays {direction path} {
  global TRIM_PORTS
  set base [open $::env(PORT_SDC)]
  set file [open $path w]
  puts $file [read $base]
  close $base
  foreach spec $TRIM_PORTS {
    lassign $spec pattern side clock
    if {($side in {setup hold}) != ($direction eq "in")} {
      continue
    }
    switch $side {
      setup {puts $file "set_input_delay 0 -clock $clock -max \[get_ports {$pattern}\]"}
      hold {puts $file "set_input_delay 0 -clock $clock -min \[get_ports {$pattern}\]"}
      late {puts $file "set_output_delay 0 -clock $clock -max \[get_ports {$pattern}\]"}
      early {puts $file "set_output_delay 0 -clock $clock -min \[get_ports {$pattern}\]"}
    }
  }
  close $file
}
foreach direction {in out} {
  write_zero_delays $direction $results/${stage}_$direction.sdc
}
foreach corner $CORNERS {
  set libraries [lmap library [get_libs [dict get $MATCH_LIBRARIES $corner]] {get_name $library}]
  foreach direction {in out} {
    read_sdc -mode trim_${direction}_$corner $results/${stage}_$direction.sdc
    define_scene trim_${direction}_$corner -mode trim_${direction}_$corner -liberty $libraries
  }
}
read_spef $::env(TRIM_SPEF)

# The specs of one port, each side as TRIM_PORTS gives it
set port_specs [dict create]
foreach spec $TRIM_PORTS {
  lassign $spec pattern side clock
  foreach port [get_ports $pattern] {
    dict lappend port_specs [get_full_name $port] [list [get_full_name $port] $side $clock]
  }
}

# A port's arcs against the release's: a dict of {corner side edge} to how
# much worse, in ps
proc port_changes {name} {
  global CORNERS port_specs reference
  set changes [dict create]
  foreach corner $CORNERS {
    set scenes [dict create setup trim_in_$corner hold trim_in_$corner late trim_out_$corner early trim_out_$corner]
    foreach row [port_arcs [dict get $port_specs $name] 10000 {} $scenes] {
      lassign $row port side edge arc
      set key [list $port $side $edge]
      if {![dict exists $reference $corner $key]} {
        error "trim: no reference arc of $port $side $edge at $corner"
      }
      set release [dict get $reference $corner $key]
      dict set changes [list $corner $side $edge] [expr {$side eq "early" ? $release - $arc : $arc - $release}]
    }
  }
  return $changes
}

proc worst_change {changes} {
  return [tcl::mathfunc::max {*}[dict values $changes]]
}

# The cells on a port's timed paths, each side and edge at each corner
proc path_cells {name} {
  global CORNERS port_specs
  set data_pins [all_registers -data_pins]
  set clock_pins [all_registers -clock_pins]
  set cells [dict create]
  foreach corner $CORNERS {
    foreach spec [dict get $port_specs $name] {
      lassign $spec port side
      set scene [expr {$side in {setup hold} ? "trim_in_$corner" : "trim_out_$corner"}]
      foreach edge {rise fall} {
        switch $side {
          setup {set paths [find_timing_paths -${edge}_from $port -to $data_pins -path_delay max -scenes $scene]}
          hold {set paths [find_timing_paths -${edge}_from $port -to $data_pins -path_delay min -scenes $scene]}
          late {set paths [find_timing_paths -from $clock_pins -${edge}_to $port -path_delay max -scenes $scene]}
          early {set paths [find_timing_paths -from $clock_pins -${edge}_to $port -path_delay min -scenes $scene]}
        }
        foreach path $paths {
          foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
              continue
            }
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
          }
        }
      }
    }
  }
  return [dict keys $cells]
}

# The twin of a cell of the other threshold flavour, or NULL
set db [ord::get_db]
proc twin_of {master} {
  global db
  set name [$master getName]
  if {[regexp {^(.*_ASAP7_75t_)([LR])$} $name -> stem flavour]} {
    return [$db findMaster ${stem}[expr {$flavour eq "L" ? "R" : "L"}]]
  }
  return NULL
}

# Cells on the port nets: those that an input port drives, whose input
# capacitance the port shows, and those that drive an output port, whose
# delay follows the port's load, which the trim reads at one point alone
# (a flavour swap of result_data[68]'s output buffer moved its arc by
# 1.4 ps at 5 fF and by 58.6 ps at 92 fF)
set port_loads [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] in {INPUT OUTPUT} && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      dict set port_loads [[$iterm getInst] getName] 1
    }
  }
}

# Every port's arcs and the cells on its paths before the trim
set changes_before [dict create]
set owners [dict create]
foreach name [lsort -dictionary [dict keys $port_specs]] {
  dict set changes_before $name [port_changes $name]
  foreach cell [path_cells $name] {
    dict lappend owners $cell $name
  }
}

proc write_changes {path changes_of} {
  global CORNERS
  set file [open $path w]
  puts $file "port\tcorner\tside\tedge\tworse_ps"
  dict for {name changes} $changes_of {
    dict for {key worse} $changes {
      lassign $key corner side edge
      puts $file [format "%s\t%s\t%s\t%s\t%.2f" $name $corner $side $edge $worse]
    }
  }
  close $file
}
write_changes $results/reports/${stage}_before.tsv $changes_before

# Candidates of a port: buffers and inverters on its paths alone, with a
# twin, not on a port net, not registers, gates or the tree
proc candidates {name} {
  global block owners port_loads DONT_USE_CELLS
  set found {}
  dict for {cell ports} $owners {
    if {$ports ne [list $name]} {
      continue
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [dict exists $port_loads $cell] || [string match clk* $cell]} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    set twin [twin_of $master]
    if {$twin eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $DONT_USE_CELLS {
      if {[string match $pattern [$twin getName]]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Swap the cells of a move to their twins, and back
proc swap_all {move} {
  foreach inst $move {
    $inst swapMaster [twin_of [$inst getMaster]]
  }
}

# The best of the moves, as {move worst}: each move is a list of cells
proc best_move {name moves} {
  set best {}
  foreach move $moves {
    swap_all $move
    set trial [worst_change [port_changes $name]]
    swap_all $move
    if {![llength $best] || $trial < [lindex $best 1]} {
      set best [list $move $trial]
    }
  }
  return $best
}

# Trim the ports worse than the bound, the worst first. A step takes the
# best single swap, or where none betters the port, the best pair, since
# one swap can overshoot where a second one in the other direction brings
# it back.
set order {}
dict for {name changes} $changes_before {
  lappend order [list $name [worst_change $changes]]
}
set order [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $order]]
set swaps {}
set changes_after $changes_before
foreach entry $order {
  lassign $entry name worst
  if {$worst <= $TRIM_BOUND} {
    break
  }
  set pool [candidates $name]
  set count 0
  while {$count < $TRIM_SWAPS && $worst > $TRIM_BOUND} {
    set best [best_move $name [lmap inst $pool {list $inst}]]
    if {(![llength $best] || [lindex $best 1] > $worst - $TRIM_GAIN) && $count + 2 <= $TRIM_SWAPS} {
      set pairs {}
      for {set i 0} {$i < [llength $pool]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $pool]} {incr j} {
          lappend pairs [list [lindex $pool $i] [lindex $pool $j]]
        }
      }
      set best [best_move $name $pairs]
    }
    if {![llength $best] || [lindex $best 1] > $worst - $TRIM_GAIN} {
      puts [format "trim: %s %.2f ps worse, no swap or pair of its %d candidates %s betters it by %.1f ps" $name \
        $worst [llength $pool] [lmap inst $pool {$inst getName}] $TRIM_GAIN]
      break
    }
    lassign $best move trial
    foreach inst $move {
      set from [[$inst getMaster] getName]
      $inst swapMaster [twin_of [$inst getMaster]]
      lappend swaps [list $name [$inst getName] $from [[$inst getMaster] getName] $worst $trial]
      puts [format "trim: %s %.2f ps worse, %s from %s to %s, %.2f ps" $name $worst [$inst getName] $from \
        [[$inst getMaster] getName] $trial]
      set pool [lsearch -all -inline -not -exact $pool $inst]
      incr count
    }
    set worst $trial
  }
  dict set changes_after $name [port_changes $name]
}

# Every port again: a swap on one port's paths may touch another's
foreach name [dict keys $changes_after] {
  dict set changes_after $name [port_changes $name]
}
write_changes $results/reports/${stage}_after.tsv $changes_after
set file [open $results/reports/${stage}_swaps.tsv w]
puts $file "port\tcell\tfrom\tto\tworst_before_ps\tworst_after_ps"
foreach swap $swaps {
  lassign $swap name cell from to before after
  puts $file [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $cell $from $to $before $after]
}
close $file

# The ports beyond the bound, before and after
foreach label {before after} {
  set beyond 0
  set worst {}
  dict for {name changes} [set changes_$label] {
    set change [worst_change $changes]
    if {$change > $TRIM_BOUND} {
      incr beyond
    }
    if {![llength $worst] || $change > [lindex $worst 1]} {
      set worst [list $name $change]
    }
  }
  puts [format "trim: %s, %d of %d ports more than %.1f ps worse than the release, worst %s by %.2f ps" $label \
    $beyond [dict size $port_specs] $TRIM_BOUND {*}$worst]
}
puts "trim: [llength $swaps] cells swapped"

write_stage $stage
extract_to $results/$stage.spef

# Slack of the level's own scenes alone: the trim's scenes, with their
# zero port delays, miss hold by design
set own_scenes [lmap scene [concat [get_scenes -modes func] [get_scenes -modes shift]] {get_name $scene}]
foreach scene $own_scenes {
  foreach {delay label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
    if {![llength $paths]} {
      error "trim: no $label path in scene $scene"
    }
    puts [format "trim: worst %s slack in scene %s %.1f ps" $label $scene [get_property [lindex $paths 0] slack]]
  }
}
foreach corner $CORNERS {
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -digits 1 > $results/reports/${stage}_$corner.rpt
}
