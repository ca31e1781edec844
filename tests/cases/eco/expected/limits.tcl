# ECO round 1 on eco_case, limits: 2 misses, 1 cells changed and 0 buffers
# slew load2/A 75.0 over 60.0: drive INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R
eco_reroute {net_in net_slow}
replace_cell {drive} INVx3_ASAP7_75t_R
lappend eco_movable {drive}
