VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 1481 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 FS DO 1481 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_slice0 dwc_slice + PLACED ( 5000 5000 ) N ;
    - u_slice1 dwc_slice + PLACED ( 5000 25000 ) N ;
    - u_slice2 dwc_slice + PLACED ( 45000 5000 ) N ;
    - u_slice3 dwc_slice + PLACED ( 45000 28000 ) N ;
    - u_spine.r_0$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 26000 5000 ) N ;
    - u_spine.r_1$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 27080 5000 ) N ;
    - u_spine.r_2$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 28160 5000 ) N ;
    - u_spine.r_3$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 29240 5000 ) N ;
    - u_spine.r_4$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 30320 5000 ) N ;
    - u_spine.r_5$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 31400 5000 ) N ;
    - u_spine.r_6$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 32480 5000 ) N ;
    - u_spine.r_7$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 33560 5000 ) N ;
    - u_spine.r_8$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 26000 5270 ) N ;
    - u_spine.r_9$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 27080 5270 ) N ;
    - u_spine.r_10$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 28160 5270 ) N ;
    - u_spine.r_11$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 29240 5270 ) N ;
    - u_spine.r_12$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 30320 5270 ) N ;
    - u_spine.r_13$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 31400 5270 ) N ;
    - u_spine.r_14$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 32480 5270 ) N ;
    - u_spine.r_15$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 33560 5270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) N ;
END COMPONENTS
END DESIGN
