scene SS
max_delay/setup group core_clk

                                     Required Actual
Endpoint                              Delay  Delay  Slack
---------------------------------------------------------
reg_b[0]/D (SDFHx1_ASAP7_75t_R) 1450.3 1447.3    3.0 (MET)
out (output)                          961.0  908.3   52.7 (MET)

scene FF
No paths found.

scene shift_FF
No paths found.
