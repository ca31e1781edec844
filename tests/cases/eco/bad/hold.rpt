scene SS
min_delay/hold group core_clk

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
reg_c/SI (SDFHx1_ASAP7_75t_R)  150.1  190.0   39.9 (MET)

scene FF
min_delay/hold group core_clk

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
reg_c/SI (SDFHx1_ASAP7_75t_R)  126.0  121.5   -4.5 (VIOLATED)
reg_b[0]/D (SDFHx1_ASAP7_75t_R)  120.2  142.1   21.9 (MET)

scene shift_FF
min_delay/hold group core_clk

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
reg_c/SI (SDFHx1_ASAP7_75t_R)  126.0  134.5    8.5 (MET)
