VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
COMPONENTS 10 ;
    - reg_a SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - reg_b\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - reg_c SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) FS ;
    - g1 AO21x1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - g2 NAND2x1_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - g3 INVx2_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - drive INVx3_ASAP7_75t_R + PLACED ( 486 2160 ) N ;
    - load1 NAND2x1_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
    - load2 NAND2x1_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - eco1_hold1_12 BUFx2_ASAP7_75t_R + PLACED ( 7290 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - out + NET net_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( reg_a CLK ) ( reg_b\[0\] CLK ) ( reg_c CLK ) + USE CLOCK
      + ROUTED M4 ( 1000 300 ) ( 8000 * )
      NEW M3 ( 8000 300 ) ( * 1200 ) ;
    - net_a ( reg_a QN ) ( g1 A1 ) + USE SIGNAL
      + ROUTED M2 ( 1980 400 ) ( 2180 * ) ;
    - net_1 ( g1 Y ) ( g2 A ) + USE SIGNAL
      + ROUTED M2 ( 2450 400 ) ( 2720 * ) ;
    - net_2 ( g2 Y ) ( g3 A ) + USE SIGNAL
      + ROUTED M2 ( 2940 400 ) ( 3260 * ) ;
    - net_3 ( g3 Y ) ( reg_b\[0\] D ) + USE SIGNAL
      + ROUTED M2 ( 3420 400 ) ( 5580 * ) ;
    - net_scan ( reg_b\[0\] QN ) ( eco1_hold1_12 A ) + USE SIGNAL
      + ROUTED M3 ( 6860 400 ) ( * 1200 )
      NEW M2 ( 6860 1200 ) ( 7310 * ) ;
    - eco1_hold1_7 ( eco1_hold1_12 Y ) ( reg_c SI ) + USE SIGNAL
      + ROUTED M2 ( 7520 1200 ) ( 8060 * ) ;
    - net_slow ( drive Y ) ( load1 A ) ( load2 A ) + USE SIGNAL
      + ROUTED M4 ( 680 2300 ) ( 8660 * ) ;
    - net_in ( load1 B ) ( load2 B ) ( drive A ) + USE SIGNAL
      + ROUTED M4 ( 520 2400 ) ( 8700 * ) ;
    - net_out ( PIN out ) ( load1 Y ) + USE SIGNAL
      + ROUTED M5 ( 8330 2300 ) ( * 5400 ) ;
END NETS
END DESIGN
