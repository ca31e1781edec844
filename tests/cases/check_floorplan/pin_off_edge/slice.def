VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merlin_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15390 10260 ) ;
ROW ROW_0 asap7sc7p5t 810 540 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 810 810 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 810 1080 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 810 1350 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 810 1620 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 810 1890 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 810 2160 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 810 2430 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 810 2700 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 810 2970 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 810 3240 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 810 3510 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 810 3780 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 810 4050 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 810 4320 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 810 4590 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 810 4860 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 810 5130 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 810 5400 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 810 5670 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 810 5940 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 810 6210 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 810 6480 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 810 6750 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 810 7020 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 810 7290 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 810 7560 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 810 7830 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 810 8100 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 810 8370 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 810 8640 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 810 8910 FS DO 255 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 810 9180 N DO 255 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 810 9450 FS DO 255 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 2000 2700 ) N ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 4000 2700 ) N ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 6000 2700 ) N ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 8000 2700 ) N ;
END COMPONENTS
PINS 16 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -7695 -144 ) ( 7695 144 )
        + FIXED ( 7695 2000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -7695 -144 ) ( 7695 144 )
        + FIXED ( 7695 4000 ) N ;
    - frag_valid + NET frag_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 1521 19 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -19 ) ( 9 19 )
        + FIXED ( 3033 19 ) N ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -21 -12 ) ( 21 12 )
        + FIXED ( 21 5004 ) N ;
    - evict_grant + NET evict_grant + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 4509 19 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -19 ) ( 9 19 )
        + FIXED ( 6009 19 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 7497 19 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 9009 19 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 9513 19 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 10017 19 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 10521 19 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 11025 19 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 11529 19 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 12033 19 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 12537 19 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 0 0 ) ( 15390 32 ) ;
    - LAYER M6 RECT ( 0 192 ) ( 15390 224 ) ;
END BLOCKAGES
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
