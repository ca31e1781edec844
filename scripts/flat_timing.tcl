# Flat timing of the block and its slices

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
puts "flat: $mode mode at $corner"

# Read the corner's cells of every Vt and the layer store macro
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Link the top over the slice netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design merlin_oit
puts "flat: [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top and of each slice instance
read_spef $::env(TOP_SPEF)
set slices [get_cells u_slice*]
if {[llength $slices] != 8} {
  error "flat: [llength $slices] slice instances, not 8"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Constrain the mode from the top's ports. The SDC derates the macro, which
# has a typical view only, twice as much as the cells. Mark the tree as
# built, so that the port delays count from the registers' mean clock
# arrival as they do at sign-off, not from the clock port.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Report the worst paths each way
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/flat_${mode}_${corner}_hold.rpt
check_setup -verbose > $reports/flat_${mode}_${corner}_checks.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
