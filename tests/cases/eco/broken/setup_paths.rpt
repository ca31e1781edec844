scene SS
Startpoint: reg_a (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: reg_b[0] (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max
Mode: func
Corner: SS

   Cap   Slew  Delay   Time   Description
-------------------------------------------------------------------
                 0.0    0.0   clock core_clk (rise edge)
               281.7  281.7   clock network delay (propagated)
         38.4    0.0  281.7 ^ reg_a/CLK (SDFHx1_ASAP7_75t_R)
   8.2  135.2  146.8  428.5 ^ reg_a/QN (SDFHx1_ASAP7_75t_R)
   4.6   42.8   60.0  488.5 ^ g1/Y (AO21x1_ASAP7_75t_R) wire
   3.6   28.2   40.0  528.5 v g2/Y (NAND2x1_ASAP7_75t_R)
   2.5   35.6   20.0  548.5 ^ g3/Y (INVx2_ASAP7_75t_L)
         35.6    0.0  548.5 ^ reg_b[0]/D (SDFHx1_ASAP7_75t_R)
                      548.5   data arrival time

               500.0  500.0   clock core_clk (rise edge)
               229.0  729.0   clock network delay (propagated)
               -35.0  694.0   clock uncertainty
                37.5  731.5   clock reconvergence pessimism
                      731.5 ^ reg_b[0]/CLK (SDFHx1_ASAP7_75t_R)
               -195.0 536.5   library setup time
                      536.5   data required time
-------------------------------------------------------------------
                      536.5   data required time
                     -548.5   data arrival time
-------------------------------------------------------------------
                      -12.0   slack (VIOLATED)


scene FF
No paths found.

scene shift_FF
No paths found.
