# Merlin-OIT block top, port arcs of the low-power build
#
# As the slice's: the clocks are slow and the ports get their delays from
# flow/port_arcs.tcl, so that a port's slack reads as the arc of the timing
# models.

set_units -time ps -capacitance fF

# Core and ring clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks ring_clk]
set_propagated_clock [all_clocks]

# On-chip variation, with the SRAM's wider derate
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Edges and load
set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]
