VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merlin_oit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 378702 260280 ) ;
COMPONENTS 24 ;
    - u_slice0 merlin_slice + FIXED ( 6048 196096 ) N ;
    - u_slice1 merlin_slice + FIXED ( 99216 196096 ) FN ;
    - u_slice2 merlin_slice + FIXED ( 192384 196096 ) N ;
    - u_slice3 merlin_slice + FIXED ( 285552 196096 ) FN ;
    - u_slice4 merlin_slice + FIXED ( 6048 6046 ) FS ;
    - u_slice5 merlin_slice + FIXED ( 99216 6046 ) S ;
    - u_slice6 merlin_slice + FIXED ( 192384 6046 ) FS ;
    - u_slice7 merlin_slice + FIXED ( 285552 6046 ) S ;
    - u_layer_store.g_bank\[0\].u_bank.g_macro\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 48762 84096 ) FN ;
    - u_layer_store.g_bank\[0\].u_bank.g_macro\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 77482 84096 ) N ;
    - u_layer_store.g_bank\[0\].u_bank.g_macro\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 98202 84096 ) FN ;
    - u_layer_store.g_bank\[0\].u_bank.g_macro\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 126922 84096 ) N ;
    - u_layer_store.g_bank\[1\].u_bank.g_macro\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 235116 84096 ) FN ;
    - u_layer_store.g_bank\[1\].u_bank.g_macro\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 263836 84096 ) N ;
    - u_layer_store.g_bank\[1\].u_bank.g_macro\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 284556 84096 ) FN ;
    - u_layer_store.g_bank\[1\].u_bank.g_macro\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 313276 84096 ) N ;
    - chain32_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 117280 ) N ;
    - chain33_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 117820 ) N ;
    - chain34_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 118360 ) N ;
    - chain35_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 118900 ) N ;
    - chain36_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 119440 ) N ;
    - chain37_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 119980 ) N ;
    - chain38_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 120520 ) N ;
    - chain39_flop SDFHx1_ASAP7_75t_R + PLACED ( 20000 121060 ) N ;
END COMPONENTS
PINS 80 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117084 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117180 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117276 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117372 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117468 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117564 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117660 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117756 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117852 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 117948 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118044 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118140 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118236 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118332 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118428 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118524 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118620 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118716 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118812 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 118908 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119004 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119100 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119196 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119292 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119388 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119484 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119580 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119676 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119772 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119868 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 119964 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120060 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120156 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120252 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120348 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120444 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120540 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120636 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120732 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120828 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 120924 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121020 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121116 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121212 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121308 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121404 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121500 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121596 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121692 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121788 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121884 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 121980 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122076 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122172 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122268 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122364 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122460 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122556 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122652 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122748 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122844 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 122940 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123036 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123132 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123228 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123324 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123420 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123516 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123612 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123708 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123804 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123900 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 123996 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 124092 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 124188 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 124284 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 124380 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 124476 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 124572 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 124668 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT RECT ( 46762 82096 ) ( 67482 170096 ) ;
    - PLACEMENT RECT ( 75482 82096 ) ( 96202 170096 ) ;
    - PLACEMENT RECT ( 96202 82096 ) ( 116922 170096 ) ;
    - PLACEMENT RECT ( 124922 82096 ) ( 145642 170096 ) ;
    - PLACEMENT RECT ( 233116 82096 ) ( 253836 170096 ) ;
    - PLACEMENT RECT ( 261836 82096 ) ( 282556 170096 ) ;
    - PLACEMENT RECT ( 282556 82096 ) ( 303276 170096 ) ;
    - PLACEMENT RECT ( 311276 82096 ) ( 331996 170096 ) ;
END BLOCKAGES
NETS 80 ;
    - scan_in_0 ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out_0 ( PIN scan_out[0] ) ( u_slice0 scan_out[0] ) + USE SIGNAL ;
    - scan_in_1 ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out_1 ( PIN scan_out[1] ) ( u_slice0 scan_out[1] ) + USE SIGNAL ;
    - scan_in_2 ( PIN scan_in[2] ) ( u_slice0 scan_in[2] ) + USE SIGNAL ;
    - scan_out_2 ( PIN scan_out[2] ) ( u_slice0 scan_out[2] ) + USE SIGNAL ;
    - scan_in_3 ( PIN scan_in[3] ) ( u_slice0 scan_in[3] ) + USE SIGNAL ;
    - scan_out_3 ( PIN scan_out[3] ) ( u_slice0 scan_out[3] ) + USE SIGNAL ;
    - scan_in_4 ( PIN scan_in[4] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out_4 ( PIN scan_out[4] ) ( u_slice1 scan_out[0] ) + USE SIGNAL ;
    - scan_in_5 ( PIN scan_in[5] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_out_5 ( PIN scan_out[5] ) ( u_slice1 scan_out[1] ) + USE SIGNAL ;
    - scan_in_6 ( PIN scan_in[6] ) ( u_slice1 scan_in[2] ) + USE SIGNAL ;
    - scan_out_6 ( PIN scan_out[6] ) ( u_slice1 scan_out[2] ) + USE SIGNAL ;
    - scan_in_7 ( PIN scan_in[7] ) ( u_slice1 scan_in[3] ) + USE SIGNAL ;
    - scan_out_7 ( PIN scan_out[7] ) ( u_slice1 scan_out[3] ) + USE SIGNAL ;
    - scan_in_8 ( PIN scan_in[8] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_out_8 ( PIN scan_out[8] ) ( u_slice2 scan_out[0] ) + USE SIGNAL ;
    - scan_in_9 ( PIN scan_in[9] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - scan_out_9 ( PIN scan_out[9] ) ( u_slice2 scan_out[1] ) + USE SIGNAL ;
    - scan_in_10 ( PIN scan_in[10] ) ( u_slice2 scan_in[2] ) + USE SIGNAL ;
    - scan_out_10 ( PIN scan_out[10] ) ( u_slice2 scan_out[2] ) + USE SIGNAL ;
    - scan_in_11 ( PIN scan_in[11] ) ( u_slice2 scan_in[3] ) + USE SIGNAL ;
    - scan_out_11 ( PIN scan_out[11] ) ( u_slice2 scan_out[3] ) + USE SIGNAL ;
    - scan_in_12 ( PIN scan_in[12] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_out_12 ( PIN scan_out[12] ) ( u_slice3 scan_out[0] ) + USE SIGNAL ;
    - scan_in_13 ( PIN scan_in[13] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - scan_out_13 ( PIN scan_out[13] ) ( u_slice3 scan_out[1] ) + USE SIGNAL ;
    - scan_in_14 ( PIN scan_in[14] ) ( u_slice3 scan_in[2] ) + USE SIGNAL ;
    - scan_out_14 ( PIN scan_out[14] ) ( u_slice3 scan_out[2] ) + USE SIGNAL ;
    - scan_in_15 ( PIN scan_in[15] ) ( u_slice3 scan_in[3] ) + USE SIGNAL ;
    - scan_out_15 ( PIN scan_out[15] ) ( u_slice3 scan_out[3] ) + USE SIGNAL ;
    - scan_in_16 ( PIN scan_in[16] ) ( u_slice4 scan_in[0] ) + USE SIGNAL ;
    - scan_out_16 ( PIN scan_out[16] ) ( u_slice4 scan_out[0] ) + USE SIGNAL ;
    - scan_in_17 ( PIN scan_in[17] ) ( u_slice4 scan_in[1] ) + USE SIGNAL ;
    - scan_out_17 ( PIN scan_out[17] ) ( u_slice4 scan_out[1] ) + USE SIGNAL ;
    - scan_in_18 ( PIN scan_in[18] ) ( u_slice4 scan_in[2] ) + USE SIGNAL ;
    - scan_out_18 ( PIN scan_out[18] ) ( u_slice4 scan_out[2] ) + USE SIGNAL ;
    - scan_in_19 ( PIN scan_in[19] ) ( u_slice4 scan_in[3] ) + USE SIGNAL ;
    - scan_out_19 ( PIN scan_out[19] ) ( u_slice4 scan_out[3] ) + USE SIGNAL ;
    - scan_in_20 ( PIN scan_in[20] ) ( u_slice5 scan_in[0] ) + USE SIGNAL ;
    - scan_out_20 ( PIN scan_out[20] ) ( u_slice5 scan_out[0] ) + USE SIGNAL ;
    - scan_in_21 ( PIN scan_in[21] ) ( u_slice5 scan_in[1] ) + USE SIGNAL ;
    - scan_out_21 ( PIN scan_out[21] ) ( u_slice5 scan_out[1] ) + USE SIGNAL ;
    - scan_in_22 ( PIN scan_in[22] ) ( u_slice5 scan_in[2] ) + USE SIGNAL ;
    - scan_out_22 ( PIN scan_out[22] ) ( u_slice5 scan_out[2] ) + USE SIGNAL ;
    - scan_in_23 ( PIN scan_in[23] ) ( u_slice5 scan_in[3] ) + USE SIGNAL ;
    - scan_out_23 ( PIN scan_out[23] ) ( u_slice5 scan_out[3] ) + USE SIGNAL ;
    - scan_in_24 ( PIN scan_in[24] ) ( u_slice6 scan_in[0] ) + USE SIGNAL ;
    - scan_out_24 ( PIN scan_out[24] ) ( u_slice6 scan_out[0] ) + USE SIGNAL ;
    - scan_in_25 ( PIN scan_in[25] ) ( u_slice6 scan_in[1] ) + USE SIGNAL ;
    - scan_out_25 ( PIN scan_out[25] ) ( u_slice6 scan_out[1] ) + USE SIGNAL ;
    - scan_in_26 ( PIN scan_in[26] ) ( u_slice6 scan_in[2] ) + USE SIGNAL ;
    - scan_out_26 ( PIN scan_out[26] ) ( u_slice6 scan_out[2] ) + USE SIGNAL ;
    - scan_in_27 ( PIN scan_in[27] ) ( u_slice6 scan_in[3] ) + USE SIGNAL ;
    - scan_out_27 ( PIN scan_out[27] ) ( u_slice6 scan_out[3] ) + USE SIGNAL ;
    - scan_in_28 ( PIN scan_in[28] ) ( u_slice7 scan_in[0] ) + USE SIGNAL ;
    - scan_out_28 ( PIN scan_out[28] ) ( u_slice7 scan_out[0] ) + USE SIGNAL ;
    - scan_in_29 ( PIN scan_in[29] ) ( u_slice7 scan_in[1] ) + USE SIGNAL ;
    - scan_out_29 ( PIN scan_out[29] ) ( u_slice7 scan_out[1] ) + USE SIGNAL ;
    - scan_in_30 ( PIN scan_in[30] ) ( u_slice7 scan_in[2] ) + USE SIGNAL ;
    - scan_out_30 ( PIN scan_out[30] ) ( u_slice7 scan_out[2] ) + USE SIGNAL ;
    - scan_in_31 ( PIN scan_in[31] ) ( u_slice7 scan_in[3] ) + USE SIGNAL ;
    - scan_out_31 ( PIN scan_out[31] ) ( u_slice7 scan_out[3] ) + USE SIGNAL ;
    - scan_in_32 ( PIN scan_in[32] ) ( chain32_flop SI ) + USE SIGNAL ;
    - scan_out_32 ( PIN scan_out[32] ) ( chain32_flop QN ) + USE SIGNAL ;
    - scan_in_33 ( PIN scan_in[33] ) ( chain33_flop SI ) + USE SIGNAL ;
    - scan_out_33 ( PIN scan_out[33] ) ( chain33_flop QN ) + USE SIGNAL ;
    - scan_in_34 ( PIN scan_in[34] ) ( chain34_flop SI ) + USE SIGNAL ;
    - scan_out_34 ( PIN scan_out[34] ) ( chain34_flop QN ) + USE SIGNAL ;
    - scan_in_35 ( PIN scan_in[35] ) ( chain35_flop SI ) + USE SIGNAL ;
    - scan_out_35 ( PIN scan_out[35] ) ( chain35_flop QN ) + USE SIGNAL ;
    - scan_in_36 ( PIN scan_in[36] ) ( chain36_flop SI ) + USE SIGNAL ;
    - scan_out_36 ( PIN scan_out[36] ) ( chain36_flop QN ) + USE SIGNAL ;
    - scan_in_37 ( PIN scan_in[37] ) ( chain37_flop SI ) + USE SIGNAL ;
    - scan_out_37 ( PIN scan_out[37] ) ( chain37_flop QN ) + USE SIGNAL ;
    - scan_in_38 ( PIN scan_in[38] ) ( chain38_flop SI ) + USE SIGNAL ;
    - scan_out_38 ( PIN scan_out[38] ) ( chain38_flop QN ) + USE SIGNAL ;
    - scan_in_39 ( PIN scan_in[39] ) ( chain39_flop SI ) + USE SIGNAL ;
    - scan_out_39 ( PIN scan_out[39] ) ( chain39_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
