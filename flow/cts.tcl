# Clock tree stage

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings backend_$settings.tcl]

# Read the placed level at the slow and fast corners
read_corners
read_design 03_place -abstract
read_sdc $::env(SDC)
set_wire_values
set_wire_rc -clock -layer $CTS_CLOCK_LAYER
set_dont_use $DONT_USE_CELLS

# Take the options that only some tools know from their hook
set cts_tool_args {}
source_hook

# Give the clock gates of large leaves a stronger cell, so that their edges
# stay sharp on the way to the tree's root buffer
set stronger [[ord::get_db] findMaster $CTS_LARGE_GATE_CELL]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$output getNet] getITerms]] > $CTS_LARGE_GATE_SINKS && [$inst getMaster] ne $stronger} {
    $inst swapMaster $stronger
    incr upsized
  }
}
puts "cts: $upsized clock gates of more than $CTS_LARGE_GATE_SINKS registers take [$stronger getName]"

# Buffer the ports, so that none meets logic directly
buffer_ports -inputs -outputs
detailed_placement

# Build the tree
set_max_transition $CLOCK_MAX_SLEW -clock_path [all_clocks]
clock_tree_synthesis -buf_list $CTS_BUF_LIST -root_buf $CTS_ROOT_BUF -sink_clustering_size $CTS_CLUSTER_SIZE \
  -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER {*}$cts_tool_args
report_cts -out_file $results/reports/04_cts_tree.rpt

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again, since the port budgets now follow the tree
read_modes
estimate_parasitics -placement

# Repair at both corners
repair_stage

# Report
estimate_parasitics -placement
report_stage 04_cts
write_stage 04_cts
