# Written by scripts/check_cases.py; edit the generator, not this file.
# tile 3 mirrored (MX), tile 7 moved 7 um east, leaving an 11 um channel without a blockage
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wmr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 175392 56700 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 3168 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 3168 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 87696 47250 N DO 12 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - u_sched.u_seg0.u_macro fakeram7_256x32 + FIXED ( 2160 2160 ) FN ;
    - u_falloff.u_curve.u_macro fakeram7_256x32 + FIXED ( 164872 2160 ) N ;
    - u_tile0 wmr_tile + FIXED ( 36720 2160 ) N ;
    - u_tile1 wmr_tile + FIXED ( 51084 2160 ) N ;
    - u_tile2 wmr_tile + FIXED ( 65448 2160 ) N ;
    - u_tile3 wmr_tile + FIXED ( 79812 2160 ) FS ;
    - u_tile4 wmr_tile + FIXED ( 94176 2160 ) N ;
    - u_tile5 wmr_tile + FIXED ( 108540 2160 ) N ;
    - u_tile6 wmr_tile + FIXED ( 122904 2160 ) N ;
    - u_tile7 wmr_tile + FIXED ( 144268 2160 ) N ;
    - scan_en_root_tap TAPCELL_ASAP7_75t_R + FIXED ( 87696 47250 ) N ;
    - scan_en_root BUFx4f_ASAP7_75t_R + FIXED ( 87804 47250 ) N ;
    - u_regs.u_gate ICGx1_ASAP7_75t_R + PLACED ( 13520 4160 ) N ;
    - u_video_in.s0_data\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 14546 4160 ) N ;
    - u_video_in.s0_data\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 15950 4160 ) N ;
    - u_video_in.s0_data\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 17354 4160 ) N ;
    - u_video_in.s0_data\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 18758 4160 ) N ;
    - u_video_in.s0_data\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 20162 4160 ) N ;
    - u_video_in.s0_data\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 21566 4160 ) N ;
    - u_video_in.s0_data\[2\]_scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 22970 4160 ) N ;
    - u_regs.cfg_hold\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 23294 4160 ) N ;
    - u_regs.cfg_hold\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 24698 4160 ) N ;
    - u_regs.cfg_hold\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 26102 4160 ) N ;
    - u_regs.cfg_hold\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 27506 4160 ) N ;
    - u_regs.cfg_hold\[4\] SDFHx1_ASAP7_75t_R + PLACED ( 28910 4160 ) N ;
    - u_regs.cfg_hold\[5\] SDFHx1_ASAP7_75t_R + PLACED ( 30314 4160 ) N ;
    - u_regs.cfg_hold\[2\]_scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 13520 4430 ) N ;
END COMPONENTS
PINS 29 ;
    - vin_valid + NET vin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - vout_valid + NET vout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 175350 20000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 56658 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 56658 ) N ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14000 56658 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 18000 56658 ) N ;
    - rst_cfg_n + NET rst_cfg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 56658 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86696 56658 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 88696 56658 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38720 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40720 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53084 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 55084 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67448 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 69448 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81812 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83812 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 96176 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 98176 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 110540 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 112540 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 124904 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 126904 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 139268 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 141268 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12520 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14520 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20520 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22520 42 ) N ;
END PINS
BLOCKAGES 9 ;
    - PLACEMENT RECT ( 32400 2160 ) ( 36720 46440 ) ;
    - PLACEMENT RECT ( 46764 2160 ) ( 51084 46440 ) ;
    - PLACEMENT RECT ( 61128 2160 ) ( 65448 46440 ) ;
    - PLACEMENT RECT ( 75492 2160 ) ( 79812 46440 ) ;
    - PLACEMENT RECT ( 89856 2160 ) ( 94176 46440 ) ;
    - PLACEMENT RECT ( 104220 2160 ) ( 108540 46440 ) ;
    - PLACEMENT RECT ( 118584 2160 ) ( 122904 46440 ) ;
    - PLACEMENT RECT ( 132948 2160 ) ( 137268 46440 ) ;
    - PLACEMENT RECT ( 147312 2160 ) ( 151632 46440 ) ;
END BLOCKAGES
NETS 43 ;
    - vin_valid ( PIN vin_valid ) + USE SIGNAL ;
    - vout_valid ( PIN vout_valid ) + USE SIGNAL ;
    - cfg_req ( PIN cfg_req ) + USE SIGNAL ;
    - cfg_ack ( PIN cfg_ack ) + USE SIGNAL ;
    - clk_cfg ( PIN clk_cfg ) ( u_regs.cfg_hold\[0\] CLK ) ( u_regs.cfg_hold\[1\] CLK ) ( u_regs.cfg_hold\[2\] CLK ) ( u_regs.cfg_hold\[3\] CLK ) ( u_regs.cfg_hold\[4\] CLK ) ( u_regs.cfg_hold\[5\] CLK ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) + USE SIGNAL ;
    - rst_cfg_n ( PIN rst_cfg_n ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_tile0 clk_core ) ( u_tile1 clk_core ) ( u_tile2 clk_core ) ( u_tile3 clk_core ) ( u_tile4 clk_core ) ( u_tile5 clk_core ) ( u_tile6 clk_core ) ( u_tile7 clk_core ) ( u_regs.u_gate CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_root A ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_tile0 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[0\] ( u_tile0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_tile1 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[1\] ( u_tile1 scan_out[0] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( u_tile2 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[2\] ( u_tile2 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( u_tile3 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[3\] ( u_tile3 scan_out[0] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( u_tile4 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[4\] ( u_tile4 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( u_tile5 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[5\] ( u_tile5 scan_out[0] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( u_tile6 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[6\] ( u_tile6 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( u_tile7 scan_in[0] ) + USE SIGNAL ;
    - scan_out\[7\] ( u_tile7 scan_out[0] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - core_gated ( u_regs.u_gate GCLK ) ( u_video_in.s0_data\[0\] CLK ) ( u_video_in.s0_data\[1\] CLK ) ( u_video_in.s0_data\[2\] CLK ) ( u_video_in.s0_data\[3\] CLK ) ( u_video_in.s0_data\[4\] CLK ) ( u_video_in.s0_data\[5\] CLK ) + USE SIGNAL ;
    - scan_en_west ( scan_en_root Y ) ( u_video_in.s0_data\[0\] SE ) ( u_video_in.s0_data\[1\] SE ) ( u_video_in.s0_data\[2\] SE ) ( u_video_in.s0_data\[3\] SE ) ( u_video_in.s0_data\[4\] SE ) ( u_video_in.s0_data\[5\] SE ) ( u_regs.cfg_hold\[0\] SE ) ( u_regs.cfg_hold\[1\] SE ) ( u_regs.cfg_hold\[2\] SE ) ( u_regs.cfg_hold\[3\] SE ) ( u_regs.cfg_hold\[4\] SE ) ( u_regs.cfg_hold\[5\] SE ) + USE SIGNAL ;
    - scan_in\[8\] ( PIN scan_in[8] ) ( u_video_in.s0_data\[0\] SI ) + USE SIGNAL ;
    - u_video_in.s0_data\[0\]_q ( u_video_in.s0_data\[0\] QN ) ( u_video_in.s0_data\[1\] SI ) + USE SIGNAL ;
    - u_video_in.s0_data\[1\]_q ( u_video_in.s0_data\[1\] QN ) ( u_video_in.s0_data\[2\] SI ) + USE SIGNAL ;
    - u_video_in.s0_data\[2\]_q ( u_video_in.s0_data\[2\] QN ) ( u_video_in.s0_data\[2\]_scan_buffer A ) + USE SIGNAL ;
    - u_video_in.s0_data\[2\]_scan_buffered ( u_video_in.s0_data\[2\]_scan_buffer Y ) ( u_video_in.s0_data\[3\] SI ) + USE SIGNAL ;
    - u_video_in.s0_data\[3\]_q ( u_video_in.s0_data\[3\] QN ) ( u_video_in.s0_data\[4\] SI ) + USE SIGNAL ;
    - u_video_in.s0_data\[4\]_q ( u_video_in.s0_data\[4\] QN ) ( u_video_in.s0_data\[5\] SI ) + USE SIGNAL ;
    - u_video_in.s0_data\[5\]_q ( u_video_in.s0_data\[5\] QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in\[9\] ( PIN scan_in[9] ) ( u_regs.cfg_hold\[0\] SI ) + USE SIGNAL ;
    - u_regs.cfg_hold\[0\]_q ( u_regs.cfg_hold\[0\] QN ) ( u_regs.cfg_hold\[1\] SI ) + USE SIGNAL ;
    - u_regs.cfg_hold\[1\]_q ( u_regs.cfg_hold\[1\] QN ) ( u_regs.cfg_hold\[2\] SI ) + USE SIGNAL ;
    - u_regs.cfg_hold\[2\]_q ( u_regs.cfg_hold\[2\] QN ) ( u_regs.cfg_hold\[2\]_scan_buffer A ) + USE SIGNAL ;
    - u_regs.cfg_hold\[2\]_scan_buffered ( u_regs.cfg_hold\[2\]_scan_buffer Y ) ( u_regs.cfg_hold\[3\] SI ) + USE SIGNAL ;
    - u_regs.cfg_hold\[3\]_q ( u_regs.cfg_hold\[3\] QN ) ( u_regs.cfg_hold\[4\] SI ) + USE SIGNAL ;
    - u_regs.cfg_hold\[4\]_q ( u_regs.cfg_hold\[4\] QN ) ( u_regs.cfg_hold\[5\] SI ) + USE SIGNAL ;
    - u_regs.cfg_hold\[5\]_q ( u_regs.cfg_hold\[5\] QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
END NETS
END DESIGN
