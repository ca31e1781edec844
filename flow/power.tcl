# Power of one testbench window

source [file join [file dirname [info script]] load.tcl]
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
set run $::env(RUN)
puts "power: $run at $corner"

# Read the cells of every Vt and the layer store macro
read_cells $corner {LVT RVT SLVT}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Link the top with the slice netlist, so that the slices' cells count
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design merlin_oit
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Read parasitics where both levels have them
set parasitics none
if {[file exists $::env(TOP_SPEF)] && [file exists $::env(SLICE_SPEF)]} {
  read_spef $::env(TOP_SPEF)
  foreach slice [get_cells u_slice*] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  set parasitics spef
} else {
  puts "power: no SPEF for both levels, wires left out"
}

# Read the window's activity
read_saif -scope merlin_oit_tb/dut $::env(ACTIVITY)
report_activity_annotation

# Report by group, with the annotation, for the ratio check
set report $::env(REPORT)
set file [open $report w]
puts $file "run $run"
puts $file "corner $corner"
puts $file "parasitics $parasitics"
close $file
report_activity_annotation >> $report
report_power -digits 6 >> $report
report_power -digits 6
