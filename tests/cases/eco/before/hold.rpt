scene SS
min_delay/hold group core_clk

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
reg_c/SI (SDFHx1_ASAP7_75t_R)  150.1  171.0   20.9 (MET)

scene FF
min_delay/hold group core_clk

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
reg_c/SI (SDFHx1_ASAP7_75t_R)  126.0  123.0   -3.0 (VIOLATED)
reg_b[0]/D (SDFHx1_ASAP7_75t_R)  120.2  145.6   25.4 (MET)

scene shift_FF
min_delay/hold group core_clk

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
reg_c/SI (SDFHx1_ASAP7_75t_R)  126.0  124.5   -1.5 (VIOLATED)
