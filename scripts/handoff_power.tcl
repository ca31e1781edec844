# Power of each level in one testbench window

source [file join [file dirname [info script]] .. flow power.tcl]

# Report every cell, each slice's under its instance name
report_power -instances [get_cells *] -digits 9 > $::env(CELL_REPORT)

# Name the layer store macros for the split
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
report_power -instances $macros -digits 9 > $::env(MACRO_REPORT)
puts "power: $run split over [llength [get_cells u_slice*]] slices and [llength $macros] macros"
