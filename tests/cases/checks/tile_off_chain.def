# Written by scripts/check_cases.py; edit the generator, not this file.
# one scan flop left out of its chain, one register without scan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wmr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - c0_flop\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - c0_flop\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 2484 1080 ) N ;
    - c0_flop\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 3888 1080 ) N ;
    - c0_flop\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 5292 1080 ) N ;
    - c0_flop\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
    - c0_flop\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - c0_flop\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 9504 1080 ) N ;
    - c0_flop\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 10908 1080 ) N ;
    - c0_flop\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 12312 1080 ) N ;
    - c0_flop\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 13716 1080 ) N ;
    - c0_flop\[3\]_scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - c1_flop\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 15444 1080 ) N ;
    - c1_flop\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 16848 1080 ) N ;
    - c1_flop\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - c1_flop\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 2484 1350 ) N ;
    - c1_flop\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 3888 1350 ) N ;
    - c1_flop\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 5292 1350 ) N ;
    - c1_flop\[6\] SDFHx1_ASAP7_75t_R + PLACED ( 6696 1350 ) N ;
    - c1_flop\[7\] SDFHx1_ASAP7_75t_R + PLACED ( 8100 1350 ) N ;
    - c1_flop\[8\] SDFHx1_ASAP7_75t_R + PLACED ( 9504 1350 ) N ;
    - c1_flop\[9\] SDFHx1_ASAP7_75t_R + PLACED ( 10908 1350 ) N ;
    - plain_register DFFHQNx1_ASAP7_75t_R + PLACED ( 12312 1350 ) N ;
END COMPONENTS
PINS 10 ;
    - west_valid + NET west_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5000 ) N ;
    - east_valid + NET east_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 5000 ) N ;
    - west_data[0] + NET west_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - east_data[0] + NET east_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 10000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 19958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11000 19958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14000 42 ) N ;
END PINS
NETS 29 ;
    - west_valid ( PIN west_valid ) + USE SIGNAL ;
    - east_valid ( PIN east_valid ) + USE SIGNAL ;
    - west_data\[0\] ( PIN west_data[0] ) + USE SIGNAL ;
    - east_data\[0\] ( PIN east_data[0] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( c0_flop\[0\] CLK ) ( c0_flop\[1\] CLK ) ( c0_flop\[2\] CLK ) ( c0_flop\[3\] CLK ) ( c0_flop\[4\] CLK ) ( c0_flop\[5\] CLK ) ( c0_flop\[6\] CLK ) ( c0_flop\[7\] CLK ) ( c0_flop\[8\] CLK ) ( c0_flop\[9\] CLK ) ( c1_flop\[0\] CLK ) ( c1_flop\[1\] CLK ) ( c1_flop\[2\] CLK ) ( c1_flop\[3\] CLK ) ( c1_flop\[4\] CLK ) ( c1_flop\[5\] CLK ) ( c1_flop\[6\] CLK ) ( c1_flop\[7\] CLK ) ( c1_flop\[8\] CLK ) ( c1_flop\[9\] CLK ) ( plain_register CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( c0_flop\[0\] SE ) ( c0_flop\[1\] SE ) ( c0_flop\[2\] SE ) ( c0_flop\[3\] SE ) ( c0_flop\[4\] SE ) ( c0_flop\[5\] SE ) ( c0_flop\[6\] SE ) ( c0_flop\[7\] SE ) ( c0_flop\[8\] SE ) ( c0_flop\[9\] SE ) ( c1_flop\[0\] SE ) ( c1_flop\[1\] SE ) ( c1_flop\[2\] SE ) ( c1_flop\[3\] SE ) ( c1_flop\[4\] SE ) ( c1_flop\[5\] SE ) ( c1_flop\[6\] SE ) ( c1_flop\[7\] SE ) ( c1_flop\[8\] SE ) ( c1_flop\[9\] SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( c0_flop\[0\] SI ) + USE SIGNAL ;
    - c0_flop\[0\]_q ( c0_flop\[0\] QN ) ( c0_flop\[1\] SI ) + USE SIGNAL ;
    - c0_flop\[1\]_q ( c0_flop\[1\] QN ) ( c0_flop\[2\] SI ) + USE SIGNAL ;
    - c0_flop\[2\]_q ( c0_flop\[2\] QN ) ( c0_flop\[3\] SI ) + USE SIGNAL ;
    - c0_flop\[3\]_q ( c0_flop\[3\] QN ) ( c0_flop\[3\]_scan_buffer A ) + USE SIGNAL ;
    - c0_flop\[3\]_scan_buffered ( c0_flop\[3\]_scan_buffer Y ) ( c0_flop\[4\] SI ) + USE SIGNAL ;
    - c0_flop\[4\]_q ( c0_flop\[4\] QN ) ( c0_flop\[5\] SI ) + USE SIGNAL ;
    - c0_flop\[5\]_q ( c0_flop\[5\] QN ) ( c0_flop\[6\] SI ) + USE SIGNAL ;
    - c0_flop\[6\]_q ( c0_flop\[6\] QN ) ( c0_flop\[7\] SI ) + USE SIGNAL ;
    - c0_flop\[7\]_q ( c0_flop\[7\] QN ) ( c0_flop\[8\] SI ) + USE SIGNAL ;
    - c0_flop\[8\]_q ( c0_flop\[8\] QN ) ( c0_flop\[9\] SI ) + USE SIGNAL ;
    - c0_flop\[9\]_q ( c0_flop\[9\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( c1_flop\[0\] SI ) + USE SIGNAL ;
    - c1_flop\[0\]_q ( c1_flop\[0\] QN ) ( c1_flop\[1\] SI ) + USE SIGNAL ;
    - c1_flop\[1\]_q ( c1_flop\[1\] QN ) ( c1_flop\[2\] SI ) + USE SIGNAL ;
    - c1_flop\[2\]_q ( c1_flop\[2\] QN ) ( c1_flop\[3\] SI ) + USE SIGNAL ;
    - c1_flop\[3\]_q ( c1_flop\[3\] QN ) ( c1_flop\[5\] SI ) + USE SIGNAL ;
    - c1_flop\[4\]_q  + USE SIGNAL ;
    - c1_flop\[5\]_q ( c1_flop\[5\] QN ) ( c1_flop\[6\] SI ) + USE SIGNAL ;
    - c1_flop\[6\]_q ( c1_flop\[6\] QN ) ( c1_flop\[7\] SI ) + USE SIGNAL ;
    - c1_flop\[7\]_q ( c1_flop\[7\] QN ) ( c1_flop\[8\] SI ) + USE SIGNAL ;
    - c1_flop\[8\]_q ( c1_flop\[8\] QN ) ( c1_flop\[9\] SI ) + USE SIGNAL ;
    - c1_flop\[9\]_q ( c1_flop\[9\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
