# ECO round 1 on eco_case, setup: 1 misses, 2 cells changed and 0 buffers
# setup reg_b[0] -12.0 ps: g1 AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L
# setup reg_b[0] -12.0 ps: g2 NAND2x1_ASAP7_75t_R to NAND2x1_ASAP7_75t_L
replace_cell {g1} AO21x1_ASAP7_75t_L
replace_cell {g2} NAND2x1_ASAP7_75t_L
