# ECO round 1 on eco_case, hold: 1 misses, 0 cells changed and 1 buffers
# hold reg_c/SI: -3.0 ps, 1 x BUFx2_ASAP7_75t_R
eco_reroute {net_scan}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins {reg_c/SI}] -location {7.560 1.080} -buffer_name eco1_hold1_ -net_name eco1_hold1_
