scene SS
max slew

Pin                                   Limit   Slew  Slack
---------------------------------------------------------
load2/A                                60.0   75.0  -15.0 (VIOLATED)
load1/A                                60.0   72.4  -12.4 (VIOLATED)

scene FF
scene shift_FF
