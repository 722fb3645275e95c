VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN che_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 20520 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19440 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 19710 FS DO 360 BY 1 STEP 54 0 ;
TRACKS X 116 DO 255 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 255 STEP 80 LAYER Pad ;
TRACKS X 116 DO 255 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 255 STEP 80 LAYER M9 ;
TRACKS X 116 DO 255 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 255 STEP 80 LAYER M8 ;
TRACKS X 16 DO 321 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 321 STEP 64 LAYER M7 ;
TRACKS X 60 DO 426 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 321 STEP 64 LAYER M6 ;
TRACKS X 12 DO 428 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 428 STEP 48 LAYER M5 ;
TRACKS X 45 DO 569 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 428 STEP 48 LAYER M4 ;
TRACKS X 9 DO 570 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 570 STEP 36 LAYER M3 ;
TRACKS X 9 DO 570 STEP 36 LAYER M2 ;
TRACKS X 9 DO 570 STEP 36 LAYER M2 ;
TRACKS X 9 DO 570 STEP 36 LAYER M2 ;
TRACKS X 9 DO 570 STEP 36 LAYER M2 ;
TRACKS X 9 DO 570 STEP 36 LAYER M2 ;
TRACKS X 9 DO 570 STEP 36 LAYER M2 ;
TRACKS X 9 DO 570 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 76 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 76 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 76 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 76 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 76 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 76 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 75 STEP 270 LAYER M2 ;
TRACKS X 9 DO 570 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 570 STEP 36 LAYER M1 ;
COMPONENTS 37 ;
    - g0 AND2x2_ASAP7_75t_R ;
    - g1 AND2x2_ASAP7_75t_R ;
    - g10 AND2x2_ASAP7_75t_R ;
    - g11 AND2x2_ASAP7_75t_R ;
    - g12 AND2x2_ASAP7_75t_R ;
    - g13 AND2x2_ASAP7_75t_R ;
    - g14 AND2x2_ASAP7_75t_R ;
    - g15 AND2x2_ASAP7_75t_R ;
    - g16 AND2x2_ASAP7_75t_R ;
    - g17 AND2x2_ASAP7_75t_R ;
    - g18 AND2x2_ASAP7_75t_R ;
    - g19 AND2x2_ASAP7_75t_R ;
    - g2 AND2x2_ASAP7_75t_R ;
    - g20 AND2x2_ASAP7_75t_R ;
    - g21 AND2x2_ASAP7_75t_R ;
    - g22 AND2x2_ASAP7_75t_R ;
    - g23 AND2x2_ASAP7_75t_R ;
    - g24 AND2x2_ASAP7_75t_R ;
    - g25 AND2x2_ASAP7_75t_R ;
    - g26 AND2x2_ASAP7_75t_R ;
    - g27 AND2x2_ASAP7_75t_R ;
    - g28 AND2x2_ASAP7_75t_R ;
    - g29 AND2x2_ASAP7_75t_R ;
    - g3 AND2x2_ASAP7_75t_R ;
    - g4 AND2x2_ASAP7_75t_R ;
    - g5 AND2x2_ASAP7_75t_R ;
    - g6 AND2x2_ASAP7_75t_R ;
    - g7 AND2x2_ASAP7_75t_R ;
    - g8 AND2x2_ASAP7_75t_R ;
    - g9 AND2x2_ASAP7_75t_R ;
    - u_fir.coefficient\[0\]\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R ;
    - u_fir.coefficient_copy\[0\]\[0\]\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R ;
    - u_fir.tap_multipliers\[0\].half_multiplier\[0\].u_multiplier.first_coefficient\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R ;
    - u_fir.tap_multipliers\[0\].half_multiplier\[0\].u_multiplier.second_coefficient$_DFF_P_ DFFHQNx1_ASAP7_75t_R ;
    - u_delay_line.valid\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R ;
    - u_delay_line.line_control\[0\].beat_control\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R ;
    - u_delay_line.line_control\[0\].beat_variant\[0\]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
PINS 175 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13260 20478 ) N ;
    - coef_data[0] + NET coef_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8748 20478 ) N ;
    - coef_data[10] + NET coef_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 780 42 ) N ;
    - coef_data[11] + NET coef_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 876 42 ) N ;
    - coef_data[12] + NET coef_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 972 42 ) N ;
    - coef_data[13] + NET coef_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1068 42 ) N ;
    - coef_data[14] + NET coef_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1164 42 ) N ;
    - coef_data[15] + NET coef_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1260 42 ) N ;
    - coef_data[16] + NET coef_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1356 42 ) N ;
    - coef_data[17] + NET coef_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1452 42 ) N ;
    - coef_data[18] + NET coef_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1548 42 ) N ;
    - coef_data[19] + NET coef_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1644 42 ) N ;
    - coef_data[1] + NET coef_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1740 42 ) N ;
    - coef_data[20] + NET coef_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1836 42 ) N ;
    - coef_data[21] + NET coef_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1932 42 ) N ;
    - coef_data[22] + NET coef_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2028 42 ) N ;
    - coef_data[23] + NET coef_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2124 42 ) N ;
    - coef_data[24] + NET coef_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2220 42 ) N ;
    - coef_data[25] + NET coef_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2316 42 ) N ;
    - coef_data[26] + NET coef_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2412 42 ) N ;
    - coef_data[27] + NET coef_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2508 42 ) N ;
    - coef_data[28] + NET coef_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2604 42 ) N ;
    - coef_data[29] + NET coef_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2700 42 ) N ;
    - coef_data[2] + NET coef_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2796 42 ) N ;
    - coef_data[30] + NET coef_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2892 42 ) N ;
    - coef_data[31] + NET coef_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2988 42 ) N ;
    - coef_data[32] + NET coef_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3084 42 ) N ;
    - coef_data[33] + NET coef_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3180 42 ) N ;
    - coef_data[34] + NET coef_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3276 42 ) N ;
    - coef_data[35] + NET coef_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3372 42 ) N ;
    - coef_data[36] + NET coef_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3468 42 ) N ;
    - coef_data[37] + NET coef_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3564 42 ) N ;
    - coef_data[38] + NET coef_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3660 42 ) N ;
    - coef_data[39] + NET coef_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3756 42 ) N ;
    - coef_data[3] + NET coef_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3852 42 ) N ;
    - coef_data[40] + NET coef_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3948 42 ) N ;
    - coef_data[41] + NET coef_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4044 42 ) N ;
    - coef_data[42] + NET coef_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4140 42 ) N ;
    - coef_data[43] + NET coef_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4236 42 ) N ;
    - coef_data[44] + NET coef_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4332 42 ) N ;
    - coef_data[45] + NET coef_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4428 42 ) N ;
    - coef_data[46] + NET coef_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4524 42 ) N ;
    - coef_data[47] + NET coef_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4620 42 ) N ;
    - coef_data[48] + NET coef_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4716 42 ) N ;
    - coef_data[49] + NET coef_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4812 42 ) N ;
    - coef_data[4] + NET coef_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4908 42 ) N ;
    - coef_data[50] + NET coef_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 42 ) N ;
    - coef_data[51] + NET coef_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5100 42 ) N ;
    - coef_data[52] + NET coef_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5196 42 ) N ;
    - coef_data[53] + NET coef_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5292 42 ) N ;
    - coef_data[54] + NET coef_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5388 42 ) N ;
    - coef_data[55] + NET coef_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5484 42 ) N ;
    - coef_data[56] + NET coef_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5580 42 ) N ;
    - coef_data[57] + NET coef_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5676 42 ) N ;
    - coef_data[58] + NET coef_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5772 42 ) N ;
    - coef_data[59] + NET coef_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5868 42 ) N ;
    - coef_data[5] + NET coef_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5964 42 ) N ;
    - coef_data[6] + NET coef_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6060 42 ) N ;
    - coef_data[7] + NET coef_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6156 42 ) N ;
    - coef_data[8] + NET coef_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6252 42 ) N ;
    - coef_data[9] + NET coef_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6348 42 ) N ;
    - est_data[0] + NET est_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6444 42 ) N ;
    - est_data[10] + NET est_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6540 42 ) N ;
    - est_data[11] + NET est_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6636 42 ) N ;
    - est_data[12] + NET est_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6732 42 ) N ;
    - est_data[13] + NET est_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6828 42 ) N ;
    - est_data[14] + NET est_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6924 42 ) N ;
    - est_data[15] + NET est_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7020 42 ) N ;
    - est_data[16] + NET est_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7116 42 ) N ;
    - est_data[17] + NET est_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7212 42 ) N ;
    - est_data[18] + NET est_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7308 42 ) N ;
    - est_data[19] + NET est_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7404 42 ) N ;
    - est_data[1] + NET est_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7500 42 ) N ;
    - est_data[20] + NET est_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7596 42 ) N ;
    - est_data[21] + NET est_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7692 42 ) N ;
    - est_data[22] + NET est_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7788 42 ) N ;
    - est_data[23] + NET est_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7884 42 ) N ;
    - est_data[24] + NET est_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7980 42 ) N ;
    - est_data[25] + NET est_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8076 42 ) N ;
    - est_data[26] + NET est_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8172 42 ) N ;
    - est_data[27] + NET est_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8268 42 ) N ;
    - est_data[28] + NET est_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8364 42 ) N ;
    - est_data[29] + NET est_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8460 42 ) N ;
    - est_data[2] + NET est_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8556 42 ) N ;
    - est_data[30] + NET est_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8652 42 ) N ;
    - est_data[31] + NET est_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8748 42 ) N ;
    - est_data[3] + NET est_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8844 42 ) N ;
    - est_data[4] + NET est_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8940 42 ) N ;
    - est_data[5] + NET est_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9036 42 ) N ;
    - est_data[6] + NET est_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9132 42 ) N ;
    - est_data[7] + NET est_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9228 42 ) N ;
    - est_data[8] + NET est_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9324 42 ) N ;
    - est_data[9] + NET est_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9420 42 ) N ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10380 20478 ) N ;
    - lane_data[10] + NET lane_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10188 20478 ) N ;
    - lane_data[11] + NET lane_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10476 20478 ) N ;
    - lane_data[12] + NET lane_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10572 20478 ) N ;
    - lane_data[13] + NET lane_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7884 20478 ) N ;
    - lane_data[14] + NET lane_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10092 20478 ) N ;
    - lane_data[15] + NET lane_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9516 20478 ) N ;
    - lane_data[16] + NET lane_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10860 20478 ) N ;
    - lane_data[17] + NET lane_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10956 20478 ) N ;
    - lane_data[18] + NET lane_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8556 20478 ) N ;
    - lane_data[19] + NET lane_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11052 20478 ) N ;
    - lane_data[1] + NET lane_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11148 20478 ) N ;
    - lane_data[20] + NET lane_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9804 20478 ) N ;
    - lane_data[21] + NET lane_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9900 20478 ) N ;
    - lane_data[22] + NET lane_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8460 20478 ) N ;
    - lane_data[23] + NET lane_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7788 20478 ) N ;
    - lane_data[24] + NET lane_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7500 20478 ) N ;
    - lane_data[25] + NET lane_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9612 20478 ) N ;
    - lane_data[26] + NET lane_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9420 20478 ) N ;
    - lane_data[27] + NET lane_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8364 20478 ) N ;
    - lane_data[28] + NET lane_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11820 20478 ) N ;
    - lane_data[29] + NET lane_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9708 20478 ) N ;
    - lane_data[2] + NET lane_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9996 20478 ) N ;
    - lane_data[30] + NET lane_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9516 42 ) N ;
    - lane_data[31] + NET lane_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9612 42 ) N ;
    - lane_data[3] + NET lane_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11436 20478 ) N ;
    - lane_data[4] + NET lane_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8268 20478 ) N ;
    - lane_data[5] + NET lane_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9132 20478 ) N ;
    - lane_data[6] + NET lane_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12204 20478 ) N ;
    - lane_data[7] + NET lane_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7308 20478 ) N ;
    - lane_data[8] + NET lane_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12108 20478 ) N ;
    - lane_data[9] + NET lane_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7692 20478 ) N ;
    - lane_first + NET lane_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9708 42 ) N ;
    - lane_last + NET lane_last + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9804 42 ) N ;
    - lane_sop + NET lane_sop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9900 42 ) N ;
    - lane_valid + NET lane_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9996 42 ) N ;
    - lane_variant[0] + NET lane_variant[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10092 42 ) N ;
    - lane_variant[1] + NET lane_variant[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10188 42 ) N ;
    - lane_variant[2] + NET lane_variant[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10284 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10380 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12396 20478 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10476 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10572 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10668 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10764 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10860 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10956 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11052 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11148 42 ) N ;
    - st_data[0] + NET st_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11724 20478 ) N ;
    - st_data[10] + NET st_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12492 20478 ) N ;
    - st_data[11] + NET st_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8172 20478 ) N ;
    - st_data[12] + NET st_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11340 20478 ) N ;
    - st_data[13] + NET st_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11916 20478 ) N ;
    - st_data[14] + NET st_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12684 20478 ) N ;
    - st_data[15] + NET st_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9324 20478 ) N ;
    - st_data[16] + NET st_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10668 20478 ) N ;
    - st_data[17] + NET st_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12780 20478 ) N ;
    - st_data[18] + NET st_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10284 20478 ) N ;
    - st_data[19] + NET st_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9228 20478 ) N ;
    - st_data[1] + NET st_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12300 20478 ) N ;
    - st_data[20] + NET st_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11244 20478 ) N ;
    - st_data[21] + NET st_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11628 20478 ) N ;
    - st_data[22] + NET st_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7404 20478 ) N ;
    - st_data[23] + NET st_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8076 20478 ) N ;
    - st_data[24] + NET st_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10764 20478 ) N ;
    - st_data[25] + NET st_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12876 20478 ) N ;
    - st_data[26] + NET st_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9036 20478 ) N ;
    - st_data[27] + NET st_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13068 20478 ) N ;
    - st_data[28] + NET st_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12588 20478 ) N ;
    - st_data[29] + NET st_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7596 20478 ) N ;
    - st_data[2] + NET st_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8940 20478 ) N ;
    - st_data[30] + NET st_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11244 42 ) N ;
    - st_data[31] + NET st_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11340 42 ) N ;
    - st_data[3] + NET st_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12012 20478 ) N ;
    - st_data[4] + NET st_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12972 20478 ) N ;
    - st_data[5] + NET st_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7980 20478 ) N ;
    - st_data[6] + NET st_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8844 20478 ) N ;
    - st_data[7] + NET st_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8652 20478 ) N ;
    - st_data[8] + NET st_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13164 20478 ) N ;
    - st_data[9] + NET st_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11532 20478 ) N ;
    - st_valid + NET st_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11436 42 ) N ;
END PINS
NETS 182 ;
    - clk ( PIN clk ) ( u_fir.coefficient\[0\]\[0\]$_DFF_P_ CLK )
      ( u_fir.coefficient_copy\[0\]\[0\]\[0\]$_DFF_P_ CLK )
      ( u_fir.tap_multipliers\[0\].half_multiplier\[0\].u_multiplier.first_coefficient\[1\]$_DFF_P_ CLK )
      ( u_fir.tap_multipliers\[0\].half_multiplier\[0\].u_multiplier.second_coefficient$_DFF_P_ CLK )
      ( u_delay_line.valid\[0\]$_SDFF_PP0_ CLK )
      ( u_delay_line.line_control\[0\].beat_control\[0\]$_SDFF_PP0_ CLK )
      ( u_delay_line.line_control\[0\].beat_variant\[0\]$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - coef_data[0] ( PIN coef_data[0] ) ( u_fir.coefficient\[0\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - coef_data[10] ( PIN coef_data[10] ) + USE SIGNAL ;
    - coef_data[11] ( PIN coef_data[11] ) + USE SIGNAL ;
    - coef_data[12] ( PIN coef_data[12] ) + USE SIGNAL ;
    - coef_data[13] ( PIN coef_data[13] ) + USE SIGNAL ;
    - coef_data[14] ( PIN coef_data[14] ) + USE SIGNAL ;
    - coef_data[15] ( PIN coef_data[15] ) + USE SIGNAL ;
    - coef_data[16] ( PIN coef_data[16] ) + USE SIGNAL ;
    - coef_data[17] ( PIN coef_data[17] ) + USE SIGNAL ;
    - coef_data[18] ( PIN coef_data[18] ) + USE SIGNAL ;
    - coef_data[19] ( PIN coef_data[19] ) + USE SIGNAL ;
    - coef_data[1] ( PIN coef_data[1] ) + USE SIGNAL ;
    - coef_data[20] ( PIN coef_data[20] ) + USE SIGNAL ;
    - coef_data[21] ( PIN coef_data[21] ) + USE SIGNAL ;
    - coef_data[22] ( PIN coef_data[22] ) + USE SIGNAL ;
    - coef_data[23] ( PIN coef_data[23] ) + USE SIGNAL ;
    - coef_data[24] ( PIN coef_data[24] ) + USE SIGNAL ;
    - coef_data[25] ( PIN coef_data[25] ) + USE SIGNAL ;
    - coef_data[26] ( PIN coef_data[26] ) + USE SIGNAL ;
    - coef_data[27] ( PIN coef_data[27] ) + USE SIGNAL ;
    - coef_data[28] ( PIN coef_data[28] ) + USE SIGNAL ;
    - coef_data[29] ( PIN coef_data[29] ) + USE SIGNAL ;
    - coef_data[2] ( PIN coef_data[2] ) + USE SIGNAL ;
    - coef_data[30] ( PIN coef_data[30] ) + USE SIGNAL ;
    - coef_data[31] ( PIN coef_data[31] ) + USE SIGNAL ;
    - coef_data[32] ( PIN coef_data[32] ) + USE SIGNAL ;
    - coef_data[33] ( PIN coef_data[33] ) + USE SIGNAL ;
    - coef_data[34] ( PIN coef_data[34] ) + USE SIGNAL ;
    - coef_data[35] ( PIN coef_data[35] ) + USE SIGNAL ;
    - coef_data[36] ( PIN coef_data[36] ) + USE SIGNAL ;
    - coef_data[37] ( PIN coef_data[37] ) + USE SIGNAL ;
    - coef_data[38] ( PIN coef_data[38] ) + USE SIGNAL ;
    - coef_data[39] ( PIN coef_data[39] ) + USE SIGNAL ;
    - coef_data[3] ( PIN coef_data[3] ) + USE SIGNAL ;
    - coef_data[40] ( PIN coef_data[40] ) + USE SIGNAL ;
    - coef_data[41] ( PIN coef_data[41] ) + USE SIGNAL ;
    - coef_data[42] ( PIN coef_data[42] ) + USE SIGNAL ;
    - coef_data[43] ( PIN coef_data[43] ) + USE SIGNAL ;
    - coef_data[44] ( PIN coef_data[44] ) + USE SIGNAL ;
    - coef_data[45] ( PIN coef_data[45] ) + USE SIGNAL ;
    - coef_data[46] ( PIN coef_data[46] ) + USE SIGNAL ;
    - coef_data[47] ( PIN coef_data[47] ) + USE SIGNAL ;
    - coef_data[48] ( PIN coef_data[48] ) + USE SIGNAL ;
    - coef_data[49] ( PIN coef_data[49] ) + USE SIGNAL ;
    - coef_data[4] ( PIN coef_data[4] ) + USE SIGNAL ;
    - coef_data[50] ( PIN coef_data[50] ) + USE SIGNAL ;
    - coef_data[51] ( PIN coef_data[51] ) + USE SIGNAL ;
    - coef_data[52] ( PIN coef_data[52] ) + USE SIGNAL ;
    - coef_data[53] ( PIN coef_data[53] ) + USE SIGNAL ;
    - coef_data[54] ( PIN coef_data[54] ) + USE SIGNAL ;
    - coef_data[55] ( PIN coef_data[55] ) + USE SIGNAL ;
    - coef_data[56] ( PIN coef_data[56] ) + USE SIGNAL ;
    - coef_data[57] ( PIN coef_data[57] ) + USE SIGNAL ;
    - coef_data[58] ( PIN coef_data[58] ) + USE SIGNAL ;
    - coef_data[59] ( PIN coef_data[59] ) + USE SIGNAL ;
    - coef_data[5] ( PIN coef_data[5] ) + USE SIGNAL ;
    - coef_data[6] ( PIN coef_data[6] ) + USE SIGNAL ;
    - coef_data[7] ( PIN coef_data[7] ) + USE SIGNAL ;
    - coef_data[8] ( PIN coef_data[8] ) + USE SIGNAL ;
    - coef_data[9] ( PIN coef_data[9] ) + USE SIGNAL ;
    - est_data[0] ( PIN est_data[0] ) + USE SIGNAL ;
    - est_data[10] ( PIN est_data[10] ) + USE SIGNAL ;
    - est_data[11] ( PIN est_data[11] ) + USE SIGNAL ;
    - est_data[12] ( PIN est_data[12] ) + USE SIGNAL ;
    - est_data[13] ( PIN est_data[13] ) + USE SIGNAL ;
    - est_data[14] ( PIN est_data[14] ) + USE SIGNAL ;
    - est_data[15] ( PIN est_data[15] ) + USE SIGNAL ;
    - est_data[16] ( PIN est_data[16] ) + USE SIGNAL ;
    - est_data[17] ( PIN est_data[17] ) + USE SIGNAL ;
    - est_data[18] ( PIN est_data[18] ) + USE SIGNAL ;
    - est_data[19] ( PIN est_data[19] ) + USE SIGNAL ;
    - est_data[1] ( PIN est_data[1] ) + USE SIGNAL ;
    - est_data[20] ( PIN est_data[20] ) + USE SIGNAL ;
    - est_data[21] ( PIN est_data[21] ) + USE SIGNAL ;
    - est_data[22] ( PIN est_data[22] ) + USE SIGNAL ;
    - est_data[23] ( PIN est_data[23] ) + USE SIGNAL ;
    - est_data[24] ( PIN est_data[24] ) + USE SIGNAL ;
    - est_data[25] ( PIN est_data[25] ) + USE SIGNAL ;
    - est_data[26] ( PIN est_data[26] ) + USE SIGNAL ;
    - est_data[27] ( PIN est_data[27] ) + USE SIGNAL ;
    - est_data[28] ( PIN est_data[28] ) + USE SIGNAL ;
    - est_data[29] ( PIN est_data[29] ) + USE SIGNAL ;
    - est_data[2] ( PIN est_data[2] ) + USE SIGNAL ;
    - est_data[30] ( PIN est_data[30] ) + USE SIGNAL ;
    - est_data[31] ( PIN est_data[31] ) + USE SIGNAL ;
    - est_data[3] ( PIN est_data[3] ) + USE SIGNAL ;
    - est_data[4] ( PIN est_data[4] ) + USE SIGNAL ;
    - est_data[5] ( PIN est_data[5] ) + USE SIGNAL ;
    - est_data[6] ( PIN est_data[6] ) + USE SIGNAL ;
    - est_data[7] ( PIN est_data[7] ) + USE SIGNAL ;
    - est_data[8] ( PIN est_data[8] ) + USE SIGNAL ;
    - est_data[9] ( PIN est_data[9] ) + USE SIGNAL ;
    - lane_data[0] ( PIN lane_data[0] ) ( u_fir.coefficient_copy\[0\]\[0\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - lane_data[10] ( PIN lane_data[10] ) ( g10 B ) + USE SIGNAL ;
    - lane_data[11] ( PIN lane_data[11] ) ( g11 B ) + USE SIGNAL ;
    - lane_data[12] ( PIN lane_data[12] ) ( g12 B ) + USE SIGNAL ;
    - lane_data[13] ( PIN lane_data[13] ) ( g13 B ) + USE SIGNAL ;
    - lane_data[14] ( PIN lane_data[14] ) ( g14 B ) + USE SIGNAL ;
    - lane_data[15] ( PIN lane_data[15] ) ( g15 B ) + USE SIGNAL ;
    - lane_data[16] ( PIN lane_data[16] ) ( g16 B ) + USE SIGNAL ;
    - lane_data[17] ( PIN lane_data[17] ) ( g17 B ) + USE SIGNAL ;
    - lane_data[18] ( PIN lane_data[18] ) ( g18 B ) + USE SIGNAL ;
    - lane_data[19] ( PIN lane_data[19] ) ( g19 B ) + USE SIGNAL ;
    - lane_data[1] ( PIN lane_data[1] ) ( u_fir.tap_multipliers\[0\].half_multiplier\[0\].u_multiplier.first_coefficient\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - lane_data[20] ( PIN lane_data[20] ) ( g20 B ) + USE SIGNAL ;
    - lane_data[21] ( PIN lane_data[21] ) ( g21 B ) + USE SIGNAL ;
    - lane_data[22] ( PIN lane_data[22] ) ( g22 B ) + USE SIGNAL ;
    - lane_data[23] ( PIN lane_data[23] ) ( g23 B ) + USE SIGNAL ;
    - lane_data[24] ( PIN lane_data[24] ) ( g24 B ) + USE SIGNAL ;
    - lane_data[25] ( PIN lane_data[25] ) ( g25 B ) + USE SIGNAL ;
    - lane_data[26] ( PIN lane_data[26] ) ( g26 B ) + USE SIGNAL ;
    - lane_data[27] ( PIN lane_data[27] ) ( g27 B ) + USE SIGNAL ;
    - lane_data[28] ( PIN lane_data[28] ) ( g28 B ) + USE SIGNAL ;
    - lane_data[29] ( PIN lane_data[29] ) ( g29 B ) + USE SIGNAL ;
    - lane_data[2] ( PIN lane_data[2] ) ( u_fir.tap_multipliers\[0\].half_multiplier\[0\].u_multiplier.second_coefficient$_DFF_P_ D ) + USE SIGNAL ;
    - lane_data[30] ( PIN lane_data[30] ) + USE SIGNAL ;
    - lane_data[31] ( PIN lane_data[31] ) + USE SIGNAL ;
    - lane_data[3] ( PIN lane_data[3] ) ( u_delay_line.valid\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - lane_data[4] ( PIN lane_data[4] ) ( u_delay_line.line_control\[0\].beat_control\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - lane_data[5] ( PIN lane_data[5] ) ( u_delay_line.line_control\[0\].beat_variant\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - lane_data[6] ( PIN lane_data[6] ) ( g6 B ) + USE SIGNAL ;
    - lane_data[7] ( PIN lane_data[7] ) ( g7 B ) + USE SIGNAL ;
    - lane_data[8] ( PIN lane_data[8] ) ( g8 B ) + USE SIGNAL ;
    - lane_data[9] ( PIN lane_data[9] ) ( g9 B ) + USE SIGNAL ;
    - lane_first ( PIN lane_first ) + USE SIGNAL ;
    - lane_last ( PIN lane_last ) + USE SIGNAL ;
    - lane_sop ( PIN lane_sop ) + USE SIGNAL ;
    - lane_valid ( PIN lane_valid ) + USE SIGNAL ;
    - lane_variant[0] ( PIN lane_variant[0] ) + USE SIGNAL ;
    - lane_variant[1] ( PIN lane_variant[1] ) + USE SIGNAL ;
    - lane_variant[2] ( PIN lane_variant[2] ) + USE SIGNAL ;
    - q ( u_fir.coefficient\[0\]\[0\]$_DFF_P_ SI ) ( u_fir.coefficient\[0\]\[0\]$_DFF_P_ QN ) ( g9 A ) ( g8 A ) ( g7 A ) ( g6 A ) ( g5 A )
      ( g4 A ) ( g3 A ) ( g29 A ) ( g28 A ) ( g27 A ) ( g26 A ) ( g25 A ) ( g24 A )
      ( g23 A ) ( g22 A ) ( g21 A ) ( g20 A ) ( g2 A ) ( g19 A ) ( g18 A ) ( g17 A )
      ( g16 A ) ( g15 A ) ( g14 A ) ( g13 A ) ( g12 A ) ( g11 A ) ( g10 A ) ( g1 A )
      ( g0 A ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_fir.coefficient\[0\]\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - st_data[0] ( PIN st_data[0] ) ( g0 Y ) + USE SIGNAL ;
    - st_data[10] ( PIN st_data[10] ) ( g10 Y ) + USE SIGNAL ;
    - st_data[11] ( PIN st_data[11] ) ( g11 Y ) + USE SIGNAL ;
    - st_data[12] ( PIN st_data[12] ) ( g12 Y ) + USE SIGNAL ;
    - st_data[13] ( PIN st_data[13] ) ( g13 Y ) + USE SIGNAL ;
    - st_data[14] ( PIN st_data[14] ) ( g14 Y ) + USE SIGNAL ;
    - st_data[15] ( PIN st_data[15] ) ( g15 Y ) + USE SIGNAL ;
    - st_data[16] ( PIN st_data[16] ) ( g16 Y ) + USE SIGNAL ;
    - st_data[17] ( PIN st_data[17] ) ( g17 Y ) + USE SIGNAL ;
    - st_data[18] ( PIN st_data[18] ) ( g18 Y ) + USE SIGNAL ;
    - st_data[19] ( PIN st_data[19] ) ( g19 Y ) + USE SIGNAL ;
    - st_data[1] ( PIN st_data[1] ) ( g1 Y ) + USE SIGNAL ;
    - st_data[20] ( PIN st_data[20] ) ( g20 Y ) + USE SIGNAL ;
    - st_data[21] ( PIN st_data[21] ) ( g21 Y ) + USE SIGNAL ;
    - st_data[22] ( PIN st_data[22] ) ( g22 Y ) + USE SIGNAL ;
    - st_data[23] ( PIN st_data[23] ) ( g23 Y ) + USE SIGNAL ;
    - st_data[24] ( PIN st_data[24] ) ( g24 Y ) + USE SIGNAL ;
    - st_data[25] ( PIN st_data[25] ) ( g25 Y ) + USE SIGNAL ;
    - st_data[26] ( PIN st_data[26] ) ( g26 Y ) + USE SIGNAL ;
    - st_data[27] ( PIN st_data[27] ) ( g27 Y ) + USE SIGNAL ;
    - st_data[28] ( PIN st_data[28] ) ( g28 Y ) + USE SIGNAL ;
    - st_data[29] ( PIN st_data[29] ) ( g29 Y ) + USE SIGNAL ;
    - st_data[2] ( PIN st_data[2] ) ( g2 Y ) + USE SIGNAL ;
    - st_data[30] ( PIN st_data[30] ) + USE SIGNAL ;
    - st_data[31] ( PIN st_data[31] ) + USE SIGNAL ;
    - st_data[3] ( PIN st_data[3] ) ( g3 Y ) + USE SIGNAL ;
    - st_data[4] ( PIN st_data[4] ) ( g4 Y ) + USE SIGNAL ;
    - st_data[5] ( PIN st_data[5] ) ( g5 Y ) + USE SIGNAL ;
    - st_data[6] ( PIN st_data[6] ) ( g6 Y ) + USE SIGNAL ;
    - st_data[7] ( PIN st_data[7] ) ( g7 Y ) + USE SIGNAL ;
    - st_data[8] ( PIN st_data[8] ) ( g8 Y ) + USE SIGNAL ;
    - st_data[9] ( PIN st_data[9] ) ( g9 Y ) + USE SIGNAL ;
    - st_valid ( PIN st_valid ) + USE SIGNAL ;
    - copy_q0 ( u_fir.coefficient_copy\[0\]\[0\]\[0\]$_DFF_P_ QN ) ( g0 B ) + USE SIGNAL ;
    - copy_q1 ( u_fir.tap_multipliers\[0\].half_multiplier\[0\].u_multiplier.first_coefficient\[1\]$_DFF_P_ QN ) ( g1 B ) + USE SIGNAL ;
    - copy_q2 ( u_fir.tap_multipliers\[0\].half_multiplier\[0\].u_multiplier.second_coefficient$_DFF_P_ QN ) ( g2 B ) + USE SIGNAL ;
    - copy_q3 ( u_delay_line.valid\[0\]$_SDFF_PP0_ QN ) ( g3 B ) + USE SIGNAL ;
    - copy_q4 ( u_delay_line.line_control\[0\].beat_control\[0\]$_SDFF_PP0_ QN ) ( g4 B ) + USE SIGNAL ;
    - copy_q5 ( u_delay_line.line_control\[0\].beat_variant\[0\]$_SDFF_PP0_ QN ) ( g5 B ) + USE SIGNAL ;
END NETS
END DESIGN
