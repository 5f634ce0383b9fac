# Written by scripts/check_cases.py; edit the generator, not this file.
# 69.6% after routing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wmr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 66 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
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
    - west_valid ( PIN west_valid ) + ROUTED M4 ( 1000 5000 ) ( 3000 5000 ) + USE SIGNAL ;
    - east_valid ( PIN east_valid ) + USE SIGNAL ;
    - west_data\[0\] ( PIN west_data[0] ) + USE SIGNAL ;
    - east_data\[0\] ( PIN east_data[0] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( c0_flop\[0\] CLK ) ( c0_flop\[1\] CLK ) ( c0_flop\[2\] CLK ) ( c0_flop\[3\] CLK ) ( c0_flop\[4\] CLK ) ( c0_flop\[5\] CLK ) ( c0_flop\[6\] CLK ) ( c0_flop\[7\] CLK ) ( c0_flop\[8\] CLK ) ( c0_flop\[9\] CLK ) ( c1_flop\[0\] CLK ) ( c1_flop\[1\] CLK ) ( c1_flop\[2\] CLK ) ( c1_flop\[3\] CLK ) ( c1_flop\[4\] CLK ) ( c1_flop\[5\] CLK ) ( c1_flop\[6\] CLK ) ( c1_flop\[7\] CLK ) ( c1_flop\[8\] CLK ) ( c1_flop\[9\] CLK ) + USE SIGNAL ;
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
    - c1_flop\[3\]_q ( c1_flop\[3\] QN ) ( c1_flop\[4\] SI ) + USE SIGNAL ;
    - c1_flop\[4\]_q ( c1_flop\[4\] QN ) ( c1_flop\[5\] SI ) + USE SIGNAL ;
    - c1_flop\[5\]_q ( c1_flop\[5\] QN ) ( c1_flop\[6\] SI ) + USE SIGNAL ;
    - c1_flop\[6\]_q ( c1_flop\[6\] QN ) ( c1_flop\[7\] SI ) + USE SIGNAL ;
    - c1_flop\[7\]_q ( c1_flop\[7\] QN ) ( c1_flop\[8\] SI ) + USE SIGNAL ;
    - c1_flop\[8\]_q ( c1_flop\[8\] QN ) ( c1_flop\[9\] SI ) + USE SIGNAL ;
    - c1_flop\[9\]_q ( c1_flop\[9\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
