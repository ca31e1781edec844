# Low-power build of the 800 MHz grade: the 800 MHz grade's constraints, unchanged.
# The build's own target of 55 ps of clock slew at SS is judged by the own
# clock slew check, so that the layout is built as released.
# Merlin-OIT block, functional mode

set_units -time ps -capacitance fF

# Core and ring clocks
create_clock -name core_clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Keep every clock edge within 60 ps, the slew that the trees are built
# for at SS, because slower edges add clock-to-output delay and spread it
# between corners.
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The layer store macros have a typical view only, so they get twice the
# derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan off and reset synchronisers in use in functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Fragments, west edge
set fragment_inputs [get_ports {frag_valid* frag_pixel* frag_depth* frag_color* frag_coverage* frag_end_valid}]
set fragment_outputs [get_ports {frag_ready* frag_end_ready}]
set_input_delay {*}$core -max 560 $fragment_inputs
set_input_delay {*}$core -min 0 $fragment_inputs
set_output_delay {*}$core -max 560 $fragment_outputs
set_output_delay {*}$core -min 0 $fragment_outputs

# Results, east edge
set result_outputs [get_ports {result_valid result_last result_data*}]
set_input_delay {*}$core -max 625 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set_output_delay {*}$core -max 625 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# Register ring
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains: 0 to 38 shift on the core clock and 39 on the ring clock.
# The tester drives and samples them only in the shift mode, so here they
# have the whole period less 10 ps: a slice's chain ends cross the block to the west
# edge.
set core_scan_inputs [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[*]}]
set ring_scan_inputs [get_ports {scan_in[39]}]
set ring_scan_outputs [get_ports {scan_out[39]}]
set core_scan_inputs [delete_from_list $core_scan_inputs $ring_scan_inputs]
set core_scan_outputs [delete_from_list $core_scan_outputs $ring_scan_outputs]
set_input_delay {*}$core -max 10 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 10 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 10 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max 10 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# Resets
#
# rst_n and ring_rst_n are asynchronous and reach only the first stages of
# their reset synchronisers. Each is clocked at the port with no delay, and
# the bound below takes the place of its setup check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Bound the core reset to one core period, which keeps its release within
# a cycle of the port.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the core clock.
set_false_path -hold -from [get_ports rst_n]
# Bound the ring reset to one ring period, for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to the ring clock.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring and core crossings
#
# Requests and acknowledges pass two-flop synchronisers, and the data that
# goes with them is held until the acknowledge.

# Bound every ring to core path to one core period, so that held data has
# settled before the synchronised request can take it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are unrelated, so there is no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound every core to ring path to one core period, for the same reason.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are unrelated, so there is no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
