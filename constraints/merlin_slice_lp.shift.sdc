# Low-power build of the 800 MHz grade: the 800 MHz grade's constraints, unchanged.
# The build's own target of 55 ps of clock slew at SS is judged by the own
# clock slew check, so that the layout is built as released.
# Merlin-OIT slice, scan shift mode

set_units -time ps -capacitance fF

# Core clock
set period 10000
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Keep every clock edge within 60 ps, the slew that the tree is built for
# at SS, because slower edges add clock-to-output delay and spread it
# between corners. The top's root gate that drives clk is held to it too.
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Scan flops shift in this mode
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads as for the spine's nets
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# The ports keep the functional mode's share of the period, 40% outside.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside [expr {0.4 * $period}]

# Reset, registered in the spine
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Fragments
set fragment_inputs [get_ports {frag_valid frag_pixel* frag_depth* frag_color* frag_coverage* frag_end}]
set_input_delay {*}$core -max $outside $fragment_inputs
set_input_delay {*}$core -min 0 $fragment_inputs
set_output_delay {*}$core -max $outside [get_ports frag_credit]
set_output_delay {*}$core -min 0 [get_ports frag_credit]

# Fill requests and beats
set fill_inputs [get_ports {fill_req_credit fill_valid fill_data*}]
set fill_outputs [get_ports {fill_req_valid fill_req_pixel* fill_req_victim* fill_req_dirty fill_req_read}]
set_input_delay {*}$core -max $outside $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max $outside $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# Evict beats
set_input_delay {*}$core -max $outside [get_ports evict_grant]
set_input_delay {*}$core -min 0 [get_ports evict_grant]
set_output_delay {*}$core -max $outside [get_ports {evict_valid evict_data*}]
set_output_delay {*}$core -min 0 [get_ports {evict_valid evict_data*}]

# Resolve and results
set_input_delay {*}$core -max $outside [get_ports resolve_valid]
set_input_delay {*}$core -min 0 [get_ports resolve_valid]
set_output_delay {*}$core -max $outside [get_ports {result_valid result_color*}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_color*}]

# Configuration, events and status
set control_outputs [get_ports {event_* status_*}]
set_input_delay {*}$core -max $outside [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_output_delay {*}$core -max $outside $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# Scan chains
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
