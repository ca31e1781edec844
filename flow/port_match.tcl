# Port arcs held to a release
#
# Reads a routed level (MATCH_FROM, a stage) and the arcs of a released
# level (MATCH_REFERENCE, one file a corner, from flow/port_arcs.tcl), and
# repairs the ports that MATCH_PORTS names until each arc is no worse than
# the release's less MATCH_MARGIN, or more where the margin is negative:
# setup, hold and the late clock to output no larger, the early clock to
# output no earlier. Registers, clock gates and the tree stay as they are.
# New cells are legalized alone and their nets routed, on the extracted
# wires, for up to MATCH_ROUNDS rounds, and the level is written as the
# stage MATCH_STAGE.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]
source [file join [file dirname [info script]] port_arcs.tcl]

read_corners
read_design $::env(MATCH_FROM)
read_modes
set_wire_values
set_dont_use $DONT_USE_CELLS
set block [ord::get_db_block]

# Take the options that only some tools know from their hook
set extract_tool_args {}
source_hook

# Reference arcs
set reference [read_reference_arcs $::env(MATCH_REFERENCE)]

# Targets: the release's arcs, MATCH_MARGIN to the good side, as the port
# delays under which a negative slack is a miss
set stage $::env(MATCH_STAGE)
set targets [dict create]
foreach corner $CORNERS {
  dict for {key arc} [dict get $reference $corner] {
    lassign $key name side edge
    switch $side {
      setup - late {set delay [expr {$MATCH_PERIOD - $arc + $MATCH_MARGIN}]}
      hold {set delay [expr {$arc - $MATCH_MARGIN}]}
      early {set delay [expr {-($arc + $MATCH_MARGIN)}]}
    }
    dict set targets $corner $key $delay
  }
}

# Write a corner's constraints for one direction, the port SDC with the
# targets of the inputs or of the outputs alone, so that no path from an
# input straight to an output is timed
proc write_targets {corner direction path} {
  global targets MATCH_PORTS
  set base [open $::env(PORT_SDC)]
  set file [open $path w]
  puts $file [read $base]
  close $base
  set clocks [dict create]
  foreach spec $MATCH_PORTS {
    lassign $spec pattern side clock
    foreach port [get_ports $pattern] {
      dict set clocks [list [get_full_name $port] $side] $clock
    }
  }
  puts $file "# Targets at $corner"
  dict for {key delay} [dict get $targets $corner] {
    lassign $key name side edge
    if {($side in {setup hold}) != ($direction eq "in")} {
      continue
    }
    set clock [dict get $clocks [list $name $side]]
    switch $side {
      setup {puts $file "set_input_delay -clock $clock -max -$edge $delay \[get_ports {$name}\]"}
      hold {puts $file "set_input_delay -clock $clock -min -$edge $delay \[get_ports {$name}\]"}
      late {puts $file "set_output_delay -clock $clock -max -$edge $delay \[get_ports {$name}\]"}
      early {puts $file "set_output_delay -clock $clock -min -$edge $delay \[get_ports {$name}\]"}
    }
  }
  close $file
}

# Modes with the targets at each corner, one for the inputs and one for
# the outputs
foreach corner $CORNERS {
  set libraries [lmap library [get_libs [dict get $MATCH_LIBRARIES $corner]] {get_name $library}]
  foreach direction {in out} {
    write_targets $corner $direction $results/${stage}_targets_${direction}_$corner.sdc
    read_sdc -mode match_${direction}_$corner $results/${stage}_targets_${direction}_$corner.sdc
    define_scene match_${direction}_$corner -mode match_${direction}_$corner -liberty $libraries
  }
}
read_spef $::env(MATCH_SPEF)

# Compare each arc with the release's. Returns the misses, and sets the
# shortfall of each port side at each corner that misses, in ps.
proc read_arcs {label} {
  global CORNERS MATCH_PORTS MATCH_PERIOD MATCH_MARGIN reference targets results stage shortfall
  set shortfall [dict create]
  set misses 0
  set file [open $results/reports/${stage}_$label.tsv w]
  puts $file "corner\tport\tside\tedge\trelease_ps\tbuild_ps\tworse_ps"
  foreach corner $CORNERS {
    set scenes [dict create setup match_in_$corner hold match_in_$corner late match_out_$corner \
      early match_out_$corner]
    foreach row [port_arcs $MATCH_PORTS $MATCH_PERIOD [dict get $targets $corner] $scenes] {
      lassign $row name side edge arc
      set release [dict get $reference $corner [list $name $side $edge]]
      set worse [expr {$side eq "early" ? $release - $arc : $arc - $release}]
      set short [expr {$worse + $MATCH_MARGIN}]
      if {$short > 0.05} {
        incr misses
        set key [list $name $side $corner]
        if {![dict exists $shortfall $key] || [dict get $shortfall $key] < $short} {
          dict set shortfall $key $short
        }
      }
      puts $file [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $corner $name $side $edge $release $arc $worse]
    }
  }
  close $file
  puts "match: $label, $misses arcs short of their target"
  return $misses
}

# The pin before which a quick port's path takes its delay: the register
# scan input that the port reaches first, or the port's own output buffer
proc pad_pin {name side corner} {
  if {$side eq "hold"} {
    set end [lindex [find_timing_paths -from [get_ports $name] -to [all_registers -data_pins] -path_delay min \
      -scenes match_in_$corner] 0]
    return [get_full_name [get_property $end endpoint]]
  }
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [$inst getName]/[[$input getMTerm] getName]
        }
      }
    }
  }
  error "match: no driver of port $name"
}

# Keep the registers, clock gates and tree buffers, so that no clock
# arrival moves
set kept {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
}

set misses [read_arcs before]
for {set round 1} {$round <= $MATCH_ROUNDS && $misses} {incr round} {
  set before [net_signatures]
  set masters [cell_masters]
  foreach {layer adjustment} $GRT_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # Speed the slow ports on the extracted wires, by sizing and threshold
  # alone: a buffer taken out or added moves the port's other arcs by far
  # more (138 ps on result_data's early clock to output)
  if {[llength [lsearch -all -index 1 [dict keys $shortfall] setup]]
      || [llength [lsearch -all -index 1 [dict keys $shortfall] late]]} {
    repair_timing -setup -setup_margin 0 -sequence {size vt_swap} -skip_last_gasp
  }

  # Pad the quick ones by a chain of buffers each, as long as the larger
  # shortfall of the two corners asks. The tool's hold repair, timing the
  # new nets without wires, padded them by five times the shortfall.
  set pads [dict create]
  dict for {key short} $shortfall {
    lassign $key name side corner
    if {$side in {setup late}} {
      continue
    }
    set count [expr {int(ceil($short / [dict get $MATCH_PAD_DELAY $corner]))}]
    set port [list $name $side]
    if {![dict exists $pads $port] || [lindex [dict get $pads $port] 0] < $count} {
      dict set pads $port [list $count $corner]
    }
  }
  dict for {port pad} $pads {
    lassign $port name side
    lassign $pad count corner
    set pin [pad_pin $name $side $corner]

    # A kept register lets its input net change only while its mark is off
    set inst [$block findInst [file dirname $pin]]
    set mark [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $MATCH_PAD_CELL -load_pins [get_pins $pin] -buffer_name port_pad -net_name port_pad
    }
    $inst setDoNotTouch $mark
    puts "match: $name $side padded by $count buffers before $pin"
  }

  # Legalize the new and resized cells alone, and route again every net
  # whose pins changed
  legalize_changed $masters
  set rerouted [unroute_changed $before [net_signatures]]
  puts "match: round $round, [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $rerouted nets to route"
  global_route -end_incremental
  detailed_route -output_drc $results/reports/${stage}_drc.rpt -bottom_routing_layer $DRT_BOTTOM_LAYER \
    -top_routing_layer $DRT_TOP_LAYER -verbose 1
  check_antennas -report_file $results/reports/${stage}_antenna.rpt
  extract_to $results/${stage}_$round.spef
  set misses [read_arcs round_$round]
}

foreach inst $kept {
  $inst setDoNotTouch 0
}
write_stage $stage
extract_to $results/$stage.spef
report_stage $stage
if {$misses} {
  puts "match: $misses arcs still short of their target after $MATCH_ROUNDS rounds"
}
