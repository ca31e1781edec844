# Synthesis of one level

set options [dict merge {vt {LVT RVT} blackbox {} macros {} threads 8 effort medium} $argv]
set top [dict get $options top]
set out [dict get $options out]
set platform [dict get $options platform]
set_thread_count [dict get $options threads]
file mkdir $out
puts "synth: $top into $out with [join [dict get $options vt] {, }]"

# Read the slow corner, standard cells first so that they set ps and fF
set cell_lefs {}
foreach vt [dict get $options vt] {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  lappend cell_lefs [glob $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_*.lef]
}
foreach macro [dict get $options macros] {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}$cell_lefs
foreach macro [dict get $options macros] {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells without a scan twin
#
# Only DFFHQNx1 to x3 have a scan flop (SDFH) of the same footprint, which
# the layout swaps in after the floorplan. Clock gates come from the RTL
# alone, and the fractional sizes are those the layout's repair may not use.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Keep every register of the RTL, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set files [dict get $options rtl]
puts "synth: [llength $files] source files"
foreach box [dict get $options blackbox] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files
link_design $top

# Keep clock gates of the RTL, also those held open
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
puts "synth: [llength $gates] clock gates in the RTL"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep tie cells of the RTL, whose nets a metal-only change moves
set ties [get_cells -quiet -hierarchical -filter "ref_name =~ TIE*" *]
puts "synth: [llength $ties] tie cells in the RTL"
if {[llength $ties]} {
  set_dont_touch $ties
}

# Read the constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Time ports from the registers' clock edge, as sign-off does through the
# mean arrival, not from the clock source.
set_clock_latency 0 [all_clocks]

# Aim 5% beyond the layout's late derate, as room for what placement and
# the clock tree lose.
set_timing_derate -late -cell_delay -net_delay 1.10

# Build
synthesize -effort [dict get $options effort] -stages $out/stages
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"

# Report timing
report_results > $out/$top.results.rpt
report_checks -path_count 20 -digits 1 > $out/$top.timing.rpt
report_estimate -path_count 4 > $out/$top.estimate.rpt
report_cell_usage > $out/$top.usage.rpt
report_self_check > $out/$top.self_check.rpt

# Count cells by kind and threshold voltage
set counts [dict create total 0 flops 0 gates 0 buffers 0 inverters 0 ties 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  set area [expr {$area + [get_property $cell area]}]
  switch -glob $master {
    DFF* - SDF* { dict incr counts flops }
    ICG* { dict incr counts gates }
    BUF* - HB* { dict incr counts buffers }
    INV* { dict incr counts inverters }
    TIE* { dict incr counts ties }
  }
}
set total [dict get $counts total]

# Count flip-flops clocked straight from a clock gate
set gated 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set clock_net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  foreach pin [get_pins -quiet -of_objects $clock_net -filter "direction == input"] {
    if {[string match DFF* [get_property [$pin instance] ref_name]]} {
      incr gated
    }
  }
}
dict set counts gated $gated
set report [open $out/$top.cells.rpt w]
puts $report "cells of $top    count  share"
foreach {key label base} {
  total total total
  flops flip-flops total
  gated {gated flops} flops
  gates {clock gates} total
  buffers buffers total
  inverters inverters total
  ties {tie cells} total
  LVT LVT total
  RVT RVT total
  SLVT SLVT total
} {
  set value [dict get $counts $key]
  set whole [dict get $counts $base]
  puts $report [format "%-17s %7d %5.1f%% of %s" $label $value [expr {$whole ? 100.0 * $value / $whole : 0}] $base]
}
puts $report [format "%-17s %7d" "logic, no buffers" [expr {$total - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $report [format "%-17s %7d" "macros, blocks" [dict get $counts macros]]
puts $report [format "%-17s %9.1f um2" "cell area" $area]
close $report
puts "synth: $total cells, [dict get $counts flops] flops ($gated gated), [dict get $counts gates] clock gates, [dict get $counts SLVT] SLVT"
puts "synth: worst slack [format %.1f [worst_slack -max]] ps by report_checks"
