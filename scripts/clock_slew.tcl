# Clock tree slew of one level

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
puts "clock_slew: $level in $mode at $corner"

# Read the corner's cells of every Vt and the layer store macro
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Link the level with its parasitics. The top alone takes the slice's
# timing view of the corner, and the flat top takes the slice netlist with
# the slice SPEF on every instance.
switch $view {
  slice {
    read_verilog $::env(SLICE_NETLIST)
    link_design merlin_slice
    read_spef $::env(SLICE_SPEF)
  }
  top {
    read_liberty $::env(SLICE_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design merlin_oit
    read_spef $::env(TOP_SPEF)
  }
  flat {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design merlin_oit
    read_spef $::env(TOP_SPEF)
    set slices [get_cells u_slice*]
    if {[llength $slices] != 8} {
      puts "clock_slew: [llength $slices] slice instances, not 8"
      exit 2
    }
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
  }
  default {
    puts "clock_slew: no view $view"
    exit 2
  }
}

# Constrain the mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Take each clock's limit from the constraints as the timer holds them
set constraints [file rootname $report].sdc
write_sdc $constraints
set limits {}
set written [open $constraints]
foreach line [split [read $written] "\n"] {
  if {![regexp {^set_max_transition .*-clock_path} $line]} {
    continue
  }
  if {![regexp {^set_max_transition .*-clock_path.* ([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> value names]} {
    puts "clock_slew: cannot read the constraint '$line'"
    exit 2
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
close $written
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $limits $name]} {
    puts "clock_slew: the constraints set no clock path transition for $name"
    exit 2
  }
  puts "clock_slew: limit [format %.1f [dict get $limits $name]] ps on $name"
}

# Collect every leaf pin that a clock reaches, from the clock sources on
set tree {}
set registers 0
set unclocked {}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {![dict exists $sources $name]} {
      dict set sources $name 1
      set clocks [lmap reached [get_property $source clocks] {get_name $reached}]
      lappend tree [list $source $clocks source]
    }
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[get_property $pin is_register_clock]} {
    incr registers
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $clocks] && ![dict exists $sources [get_full_name $pin]]} {
    lappend tree [list $pin $clocks [get_property [get_cells -of_objects $pin] ref_name]]
  }
}
puts "clock_slew: [llength $tree] pins on the clock trees, $registers register clock pins"
if {![llength $tree]} {
  puts "clock_slew: no pin is reached by a clock"
  exit 2
}

# A register clock pin without a clock would hide the tree in front of it
if {[llength $unclocked]} {
  puts "clock_slew: [llength $unclocked] register clock pins get no clock, first [lindex $unclocked 0]"
  exit 2
}

# Every net of the trees must carry its extracted parasitics, because a
# net without them would show the slew of its pins alone
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  puts "clock_slew: cannot read the parasitic annotation report"
  exit 2
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
foreach entry $tree {
  set pin [lindex $entry 0]
  set name [get_full_name $pin]
  if {[dict exists $unannotated $name]} {
    puts "clock_slew: the clock net driven by $name has no parasitics"
    exit 2
  }
}

# Read the slew of every tree pin against the tightest limit of its clocks.
# Pins that GATE_PINS names (a pattern of full pin names) are held to
# GATE_LIMIT_PS as well, where that is tighter.
# CLOCK_LIMIT_PS holds every tree pin to a tighter limit than the
# constraints give, where a build has a target of its own.
set clock_limit [expr {[info exists ::env(CLOCK_LIMIT_PS)] && $::env(CLOCK_LIMIT_PS) ne "" ? $::env(CLOCK_LIMIT_PS) : 1e9}]
set gate_pattern [expr {[info exists ::env(GATE_PINS)] ? $::env(GATE_PINS) : ""}]
set gate_limit [expr {[info exists ::env(GATE_LIMIT_PS)] && $::env(GATE_LIMIT_PS) ne "" ? $::env(GATE_LIMIT_PS) : 1e9}]
set gate_rows {}
set rows {}
foreach entry $tree {
  lassign $entry pin clocks cell
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew < 0 || ($slew == 0 && $cell ne "source")} {
    puts "clock_slew: no slew at [get_full_name $pin] ('$slew')"
    exit 2
  }
  set limit [tcl::mathfunc::min $clock_limit {*}[lmap clock $clocks {dict get $limits $clock}]]
  if {$gate_pattern ne "" && [string match $gate_pattern [get_full_name $pin]]} {
    set limit [expr {min($limit, $gate_limit)}]
    lappend gate_rows [list [get_full_name $pin] $slew]
  }
  lappend rows [list [get_full_name $pin] $slew $limit [join $clocks ,] $cell]
}
set rows [lsort -real -decreasing -index 1 $rows]
set over {}
foreach row $rows {
  if {[lindex $row 1] > [lindex $row 2]} {
    lappend over $row
  }
}

# Write the pins over the limit, then the worst pins
set output [open $report w]
puts $output "$level, $mode mode, $corner corner: [llength $rows] clock tree pins, [llength $over] over the limit"
foreach {title list} [list "Over the limit" $over "Worst pins" [lrange $rows 0 19]] {
  puts $output "\n$title\n"
  if {![llength $list]} {
    puts $output none
    continue
  }
  puts $output [format "%-64s %-22s %8s %8s  %s" pin cell slew limit clocks]
  foreach row $list {
    lassign $row name slew limit clocks cell
    puts $output [format "%-64s %-22s %8.1f %8.1f  %s" $name $cell $slew $limit $clocks]
  }
}
close $output

if {$gate_pattern ne ""} {
  if {![llength $gate_rows]} {
    puts "clock_slew: no clock tree pin matches $gate_pattern"
    exit 2
  }
  lassign [lindex [lsort -real -decreasing -index 1 $gate_rows] 0] name slew
  puts "clock_slew: gates worst [format %.1f $slew] ps at $name, [llength $gate_rows] pins, limit [format %.1f $gate_limit] ps"
}
lassign [lindex $rows 0] name slew limit clocks cell
puts "clock_slew: worst [format %.1f $slew] ps at $name ($cell), limit [format %.1f $limit] ps"
puts "clock_slew: measured [llength $rows] pins, worst [format %.1f $slew] ps, [llength $over] over"
