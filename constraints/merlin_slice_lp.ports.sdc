# Merlin-OIT slice, port arcs of the low-power build
#
# The clock is slow and the ports get their delays from flow/port_arcs.tcl,
# so that a port's slack reads as the arc of the timing models. Edges, load
# and derates are those that the models are written with, taken at one
# point of their tables.

set_units -time ps -capacitance fF

# Core clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Edges and load
set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]
