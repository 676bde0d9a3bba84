VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7182 4320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 133 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 133 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 133 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 133 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 133 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 133 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 133 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 133 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 133 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 133 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 133 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 133 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 133 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 133 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 133 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 133 BY 1 STEP 54 0 ;
COMPONENTS 267 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 216 0 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 324 0 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_L + PLACED ( 648 0 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + PLACED ( 756 0 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_L + PLACED ( 864 0 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_L + PLACED ( 972 0 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_L + PLACED ( 1188 0 ) N ;
    - TAP_12 TAPCELL_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_L + PLACED ( 1404 0 ) N ;
    - TAP_14 TAPCELL_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - TAP_15 TAPCELL_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - TAP_16 TAPCELL_ASAP7_75t_L + PLACED ( 1728 0 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_L + PLACED ( 1836 0 ) N ;
    - TAP_18 TAPCELL_ASAP7_75t_L + PLACED ( 1944 0 ) N ;
    - TAP_19 TAPCELL_ASAP7_75t_L + PLACED ( 2052 0 ) N ;
    - TAP_20 TAPCELL_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_L + PLACED ( 2268 0 ) N ;
    - TAP_22 TAPCELL_ASAP7_75t_L + PLACED ( 2376 0 ) N ;
    - TAP_23 TAPCELL_ASAP7_75t_L + PLACED ( 2484 0 ) N ;
    - TAP_24 TAPCELL_ASAP7_75t_L + PLACED ( 2592 0 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - TAP_26 TAPCELL_ASAP7_75t_L + PLACED ( 2808 0 ) N ;
    - TAP_27 TAPCELL_ASAP7_75t_L + PLACED ( 2916 0 ) N ;
    - TAP_28 TAPCELL_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
    - TAP_29 TAPCELL_ASAP7_75t_L + PLACED ( 3132 0 ) N ;
    - TAP_30 TAPCELL_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - TAP_31 TAPCELL_ASAP7_75t_L + PLACED ( 3348 0 ) N ;
    - u_lane.acc_0$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3456 0 ) N ;
    - u_lane.acc_1$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4536 0 ) N ;
    - u_lane.acc_2$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5616 0 ) N ;
    - u_lane.acc_3$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_lane.acc_4$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - _100_ INVx2_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
    - _101_ INVx2_ASAP7_75t_SL + PLACED ( 2376 270 ) N ;
    - _102_ INVx2_ASAP7_75t_SL + PLACED ( 2592 270 ) N ;
    - _103_ INVx2_ASAP7_75t_SL + PLACED ( 2808 270 ) N ;
    - _104_ INVx2_ASAP7_75t_SL + PLACED ( 3024 270 ) N ;
    - _105_ INVx2_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
    - _106_ INVx2_ASAP7_75t_SL + PLACED ( 3456 270 ) N ;
    - _107_ INVx2_ASAP7_75t_SL + PLACED ( 3672 270 ) N ;
    - _108_ INVx2_ASAP7_75t_SL + PLACED ( 3888 270 ) N ;
    - _109_ INVx2_ASAP7_75t_SL + PLACED ( 4104 270 ) N ;
    - _110_ INVx2_ASAP7_75t_SL + PLACED ( 4320 270 ) N ;
    - _111_ INVx2_ASAP7_75t_SL + PLACED ( 4536 270 ) N ;
    - _112_ INVx2_ASAP7_75t_SL + PLACED ( 4752 270 ) N ;
    - _113_ INVx2_ASAP7_75t_SL + PLACED ( 4968 270 ) N ;
    - _114_ INVx2_ASAP7_75t_SL + PLACED ( 5184 270 ) N ;
    - _115_ INVx2_ASAP7_75t_SL + PLACED ( 5400 270 ) N ;
    - _116_ INVx2_ASAP7_75t_SL + PLACED ( 5616 270 ) N ;
    - _117_ INVx2_ASAP7_75t_SL + PLACED ( 5832 270 ) N ;
    - _118_ INVx2_ASAP7_75t_SL + PLACED ( 6048 270 ) N ;
    - _119_ INVx2_ASAP7_75t_SL + PLACED ( 6264 270 ) N ;
    - hold0 BUFx2_ASAP7_75t_L + PLACED ( 6480 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 6750 270 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 270 540 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - hold5 BUFx2_ASAP7_75t_L + PLACED ( 810 540 ) N ;
    - hold6 BUFx2_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - hold7 BUFx2_ASAP7_75t_L + PLACED ( 1350 540 ) N ;
    - hold8 BUFx2_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - hold9 BUFx2_ASAP7_75t_L + PLACED ( 1890 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 2268 540 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 2376 540 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 2484 540 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 2592 540 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 2700 540 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 2808 540 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 2916 540 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 3024 540 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 3132 540 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_SL + PLACED ( 3348 540 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_SL + PLACED ( 3456 540 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_SL + PLACED ( 3564 540 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_SL + PLACED ( 3672 540 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_SL + PLACED ( 3780 540 ) N ;
    - FILLER_16 FILLER_ASAP7_75t_SL + PLACED ( 3888 540 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_SL + PLACED ( 3996 540 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_SL + PLACED ( 4104 540 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_SL + PLACED ( 4212 540 ) N ;
    - FILLER_20 FILLER_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - FILLER_21 FILLER_ASAP7_75t_SL + PLACED ( 4428 540 ) N ;
    - FILLER_22 FILLER_ASAP7_75t_SL + PLACED ( 4536 540 ) N ;
    - FILLER_23 FILLER_ASAP7_75t_SL + PLACED ( 4644 540 ) N ;
    - FILLER_24 FILLER_ASAP7_75t_SL + PLACED ( 4752 540 ) N ;
    - FILLER_25 FILLER_ASAP7_75t_SL + PLACED ( 4860 540 ) N ;
    - FILLER_26 FILLER_ASAP7_75t_SL + PLACED ( 4968 540 ) N ;
    - FILLER_27 FILLER_ASAP7_75t_SL + PLACED ( 5076 540 ) N ;
    - FILLER_28 FILLER_ASAP7_75t_SL + PLACED ( 5184 540 ) N ;
    - FILLER_29 FILLER_ASAP7_75t_SL + PLACED ( 5292 540 ) N ;
    - FILLER_30 FILLER_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - FILLER_31 FILLER_ASAP7_75t_SL + PLACED ( 5508 540 ) N ;
    - FILLER_32 FILLER_ASAP7_75t_SL + PLACED ( 5616 540 ) N ;
    - FILLER_33 FILLER_ASAP7_75t_SL + PLACED ( 5724 540 ) N ;
    - FILLER_34 FILLER_ASAP7_75t_SL + PLACED ( 5832 540 ) N ;
    - FILLER_35 FILLER_ASAP7_75t_SL + PLACED ( 5940 540 ) N ;
    - FILLER_36 FILLER_ASAP7_75t_SL + PLACED ( 6048 540 ) N ;
    - FILLER_37 FILLER_ASAP7_75t_SL + PLACED ( 6156 540 ) N ;
    - FILLER_38 FILLER_ASAP7_75t_SL + PLACED ( 6264 540 ) N ;
    - FILLER_39 FILLER_ASAP7_75t_SL + PLACED ( 6372 540 ) N ;
    - FILLER_40 FILLER_ASAP7_75t_SL + PLACED ( 6480 540 ) N ;
    - FILLER_41 FILLER_ASAP7_75t_SL + PLACED ( 6588 540 ) N ;
    - FILLER_42 FILLER_ASAP7_75t_SL + PLACED ( 6696 540 ) N ;
    - FILLER_43 FILLER_ASAP7_75t_SL + PLACED ( 6804 540 ) N ;
    - FILLER_44 FILLER_ASAP7_75t_SL + PLACED ( 6912 540 ) N ;
    - FILLER_45 FILLER_ASAP7_75t_SL + PLACED ( 7020 540 ) N ;
    - FILLER_46 FILLER_ASAP7_75t_SL + PLACED ( 0 810 ) N ;
    - FILLER_47 FILLER_ASAP7_75t_SL + PLACED ( 108 810 ) N ;
    - FILLER_48 FILLER_ASAP7_75t_SL + PLACED ( 216 810 ) N ;
    - FILLER_49 FILLER_ASAP7_75t_SL + PLACED ( 324 810 ) N ;
    - FILLER_50 FILLER_ASAP7_75t_SL + PLACED ( 432 810 ) N ;
    - FILLER_51 FILLER_ASAP7_75t_SL + PLACED ( 540 810 ) N ;
    - FILLER_52 FILLER_ASAP7_75t_SL + PLACED ( 648 810 ) N ;
    - FILLER_53 FILLER_ASAP7_75t_SL + PLACED ( 756 810 ) N ;
    - FILLER_54 FILLER_ASAP7_75t_SL + PLACED ( 864 810 ) N ;
    - FILLER_55 FILLER_ASAP7_75t_SL + PLACED ( 972 810 ) N ;
    - FILLER_56 FILLER_ASAP7_75t_SL + PLACED ( 1080 810 ) N ;
    - FILLER_57 FILLER_ASAP7_75t_SL + PLACED ( 1188 810 ) N ;
    - FILLER_58 FILLER_ASAP7_75t_SL + PLACED ( 1296 810 ) N ;
    - FILLER_59 FILLER_ASAP7_75t_SL + PLACED ( 1404 810 ) N ;
    - FILLER_60 FILLER_ASAP7_75t_SL + PLACED ( 1512 810 ) N ;
    - FILLER_61 FILLER_ASAP7_75t_SL + PLACED ( 1620 810 ) N ;
    - FILLER_62 FILLER_ASAP7_75t_SL + PLACED ( 1728 810 ) N ;
    - FILLER_63 FILLER_ASAP7_75t_SL + PLACED ( 1836 810 ) N ;
    - FILLER_64 FILLER_ASAP7_75t_SL + PLACED ( 1944 810 ) N ;
    - FILLER_65 FILLER_ASAP7_75t_SL + PLACED ( 2052 810 ) N ;
    - FILLER_66 FILLER_ASAP7_75t_SL + PLACED ( 2160 810 ) N ;
    - FILLER_67 FILLER_ASAP7_75t_SL + PLACED ( 2268 810 ) N ;
    - FILLER_68 FILLER_ASAP7_75t_SL + PLACED ( 2376 810 ) N ;
    - FILLER_69 FILLER_ASAP7_75t_SL + PLACED ( 2484 810 ) N ;
    - FILLER_70 FILLER_ASAP7_75t_SL + PLACED ( 2592 810 ) N ;
    - FILLER_71 FILLER_ASAP7_75t_SL + PLACED ( 2700 810 ) N ;
    - FILLER_72 FILLER_ASAP7_75t_SL + PLACED ( 2808 810 ) N ;
    - FILLER_73 FILLER_ASAP7_75t_SL + PLACED ( 2916 810 ) N ;
    - FILLER_74 FILLER_ASAP7_75t_SL + PLACED ( 3024 810 ) N ;
    - FILLER_75 FILLER_ASAP7_75t_SL + PLACED ( 3132 810 ) N ;
    - FILLER_76 FILLER_ASAP7_75t_SL + PLACED ( 3240 810 ) N ;
    - FILLER_77 FILLER_ASAP7_75t_SL + PLACED ( 3348 810 ) N ;
    - FILLER_78 FILLER_ASAP7_75t_SL + PLACED ( 3456 810 ) N ;
    - FILLER_79 FILLER_ASAP7_75t_SL + PLACED ( 3564 810 ) N ;
    - FILLER_80 FILLER_ASAP7_75t_SL + PLACED ( 3672 810 ) N ;
    - FILLER_81 FILLER_ASAP7_75t_SL + PLACED ( 3780 810 ) N ;
    - FILLER_82 FILLER_ASAP7_75t_SL + PLACED ( 3888 810 ) N ;
    - FILLER_83 FILLER_ASAP7_75t_SL + PLACED ( 3996 810 ) N ;
    - FILLER_84 FILLER_ASAP7_75t_SL + PLACED ( 4104 810 ) N ;
    - FILLER_85 FILLER_ASAP7_75t_SL + PLACED ( 4212 810 ) N ;
    - FILLER_86 FILLER_ASAP7_75t_SL + PLACED ( 4320 810 ) N ;
    - FILLER_87 FILLER_ASAP7_75t_SL + PLACED ( 4428 810 ) N ;
    - FILLER_88 FILLER_ASAP7_75t_SL + PLACED ( 4536 810 ) N ;
    - FILLER_89 FILLER_ASAP7_75t_SL + PLACED ( 4644 810 ) N ;
    - FILLER_90 FILLER_ASAP7_75t_SL + PLACED ( 4752 810 ) N ;
    - FILLER_91 FILLER_ASAP7_75t_SL + PLACED ( 4860 810 ) N ;
    - FILLER_92 FILLER_ASAP7_75t_SL + PLACED ( 4968 810 ) N ;
    - FILLER_93 FILLER_ASAP7_75t_SL + PLACED ( 5076 810 ) N ;
    - FILLER_94 FILLER_ASAP7_75t_SL + PLACED ( 5184 810 ) N ;
    - FILLER_95 FILLER_ASAP7_75t_SL + PLACED ( 5292 810 ) N ;
    - FILLER_96 FILLER_ASAP7_75t_SL + PLACED ( 5400 810 ) N ;
    - FILLER_97 FILLER_ASAP7_75t_SL + PLACED ( 5508 810 ) N ;
    - FILLER_98 FILLER_ASAP7_75t_SL + PLACED ( 5616 810 ) N ;
    - FILLER_99 FILLER_ASAP7_75t_SL + PLACED ( 5724 810 ) N ;
    - FILLER_100 FILLER_ASAP7_75t_SL + PLACED ( 5832 810 ) N ;
    - FILLER_101 FILLER_ASAP7_75t_SL + PLACED ( 5940 810 ) N ;
    - FILLER_102 FILLER_ASAP7_75t_SL + PLACED ( 6048 810 ) N ;
    - FILLER_103 FILLER_ASAP7_75t_SL + PLACED ( 6156 810 ) N ;
    - FILLER_104 FILLER_ASAP7_75t_SL + PLACED ( 6264 810 ) N ;
    - FILLER_105 FILLER_ASAP7_75t_SL + PLACED ( 6372 810 ) N ;
    - FILLER_106 FILLER_ASAP7_75t_SL + PLACED ( 6480 810 ) N ;
    - FILLER_107 FILLER_ASAP7_75t_SL + PLACED ( 6588 810 ) N ;
    - FILLER_108 FILLER_ASAP7_75t_SL + PLACED ( 6696 810 ) N ;
    - FILLER_109 FILLER_ASAP7_75t_SL + PLACED ( 6804 810 ) N ;
    - FILLER_110 FILLER_ASAP7_75t_SL + PLACED ( 6912 810 ) N ;
    - FILLER_111 FILLER_ASAP7_75t_SL + PLACED ( 7020 810 ) N ;
    - FILLER_112 FILLER_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
    - FILLER_113 FILLER_ASAP7_75t_SL + PLACED ( 108 1080 ) N ;
    - FILLER_114 FILLER_ASAP7_75t_SL + PLACED ( 216 1080 ) N ;
    - FILLER_115 FILLER_ASAP7_75t_SL + PLACED ( 324 1080 ) N ;
    - FILLER_116 FILLER_ASAP7_75t_SL + PLACED ( 432 1080 ) N ;
    - FILLER_117 FILLER_ASAP7_75t_SL + PLACED ( 540 1080 ) N ;
    - FILLER_118 FILLER_ASAP7_75t_SL + PLACED ( 648 1080 ) N ;
    - FILLER_119 FILLER_ASAP7_75t_SL + PLACED ( 756 1080 ) N ;
    - FILLER_120 FILLER_ASAP7_75t_SL + PLACED ( 864 1080 ) N ;
    - FILLER_121 FILLER_ASAP7_75t_SL + PLACED ( 972 1080 ) N ;
    - FILLER_122 FILLER_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - FILLER_123 FILLER_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - FILLER_124 FILLER_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - FILLER_125 FILLER_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - FILLER_126 FILLER_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - FILLER_127 FILLER_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - FILLER_128 FILLER_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - FILLER_129 FILLER_ASAP7_75t_SL + PLACED ( 1836 1080 ) N ;
    - FILLER_130 FILLER_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - FILLER_131 FILLER_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - FILLER_132 FILLER_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - FILLER_133 FILLER_ASAP7_75t_SL + PLACED ( 2268 1080 ) N ;
    - FILLER_134 FILLER_ASAP7_75t_SL + PLACED ( 2376 1080 ) N ;
    - FILLER_135 FILLER_ASAP7_75t_SL + PLACED ( 2484 1080 ) N ;
    - FILLER_136 FILLER_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - FILLER_137 FILLER_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - FILLER_138 FILLER_ASAP7_75t_SL + PLACED ( 2808 1080 ) N ;
    - FILLER_139 FILLER_ASAP7_75t_SL + PLACED ( 2916 1080 ) N ;
    - FILLER_140 FILLER_ASAP7_75t_SL + PLACED ( 3024 1080 ) N ;
    - FILLER_141 FILLER_ASAP7_75t_SL + PLACED ( 3132 1080 ) N ;
    - FILLER_142 FILLER_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - FILLER_143 FILLER_ASAP7_75t_SL + PLACED ( 3348 1080 ) N ;
    - FILLER_144 FILLER_ASAP7_75t_SL + PLACED ( 3456 1080 ) N ;
    - FILLER_145 FILLER_ASAP7_75t_SL + PLACED ( 3564 1080 ) N ;
    - FILLER_146 FILLER_ASAP7_75t_SL + PLACED ( 3672 1080 ) N ;
    - FILLER_147 FILLER_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - FILLER_148 FILLER_ASAP7_75t_SL + PLACED ( 3888 1080 ) N ;
    - FILLER_149 FILLER_ASAP7_75t_SL + PLACED ( 3996 1080 ) N ;
    - FILLER_150 FILLER_ASAP7_75t_SL + PLACED ( 4104 1080 ) N ;
    - FILLER_151 FILLER_ASAP7_75t_SL + PLACED ( 4212 1080 ) N ;
    - FILLER_152 FILLER_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - FILLER_153 FILLER_ASAP7_75t_SL + PLACED ( 4428 1080 ) N ;
    - FILLER_154 FILLER_ASAP7_75t_SL + PLACED ( 4536 1080 ) N ;
    - FILLER_155 FILLER_ASAP7_75t_SL + PLACED ( 4644 1080 ) N ;
    - FILLER_156 FILLER_ASAP7_75t_SL + PLACED ( 4752 1080 ) N ;
    - FILLER_157 FILLER_ASAP7_75t_SL + PLACED ( 4860 1080 ) N ;
    - FILLER_158 FILLER_ASAP7_75t_SL + PLACED ( 4968 1080 ) N ;
    - FILLER_159 FILLER_ASAP7_75t_SL + PLACED ( 5076 1080 ) N ;
    - FILLER_160 FILLER_ASAP7_75t_SL + PLACED ( 5184 1080 ) N ;
    - FILLER_161 FILLER_ASAP7_75t_SL + PLACED ( 5292 1080 ) N ;
    - FILLER_162 FILLER_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - FILLER_163 FILLER_ASAP7_75t_SL + PLACED ( 5508 1080 ) N ;
    - FILLER_164 FILLER_ASAP7_75t_SL + PLACED ( 5616 1080 ) N ;
    - FILLER_165 FILLER_ASAP7_75t_SL + PLACED ( 5724 1080 ) N ;
    - FILLER_166 FILLER_ASAP7_75t_SL + PLACED ( 5832 1080 ) N ;
    - FILLER_167 FILLER_ASAP7_75t_SL + PLACED ( 5940 1080 ) N ;
    - FILLER_168 FILLER_ASAP7_75t_SL + PLACED ( 6048 1080 ) N ;
    - FILLER_169 FILLER_ASAP7_75t_SL + PLACED ( 6156 1080 ) N ;
    - FILLER_170 FILLER_ASAP7_75t_SL + PLACED ( 6264 1080 ) N ;
    - FILLER_171 FILLER_ASAP7_75t_SL + PLACED ( 6372 1080 ) N ;
    - FILLER_172 FILLER_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - FILLER_173 FILLER_ASAP7_75t_SL + PLACED ( 6588 1080 ) N ;
    - FILLER_174 FILLER_ASAP7_75t_SL + PLACED ( 6696 1080 ) N ;
    - FILLER_175 FILLER_ASAP7_75t_SL + PLACED ( 6804 1080 ) N ;
    - FILLER_176 FILLER_ASAP7_75t_SL + PLACED ( 6912 1080 ) N ;
    - FILLER_177 FILLER_ASAP7_75t_SL + PLACED ( 7020 1080 ) N ;
    - FILLER_178 FILLER_ASAP7_75t_SL + PLACED ( 0 1350 ) N ;
    - FILLER_179 FILLER_ASAP7_75t_SL + PLACED ( 108 1350 ) N ;
    - FILLER_180 FILLER_ASAP7_75t_SL + PLACED ( 216 1350 ) N ;
    - FILLER_181 FILLER_ASAP7_75t_SL + PLACED ( 324 1350 ) N ;
    - FILLER_182 FILLER_ASAP7_75t_SL + PLACED ( 432 1350 ) N ;
    - FILLER_183 FILLER_ASAP7_75t_SL + PLACED ( 540 1350 ) N ;
    - FILLER_184 FILLER_ASAP7_75t_SL + PLACED ( 648 1350 ) N ;
    - FILLER_185 FILLER_ASAP7_75t_SL + PLACED ( 756 1350 ) N ;
    - FILLER_186 FILLER_ASAP7_75t_SL + PLACED ( 864 1350 ) N ;
    - FILLER_187 FILLER_ASAP7_75t_SL + PLACED ( 972 1350 ) N ;
    - FILLER_188 FILLER_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - FILLER_189 FILLER_ASAP7_75t_SL + PLACED ( 1188 1350 ) N ;
    - FILLER_190 FILLER_ASAP7_75t_SL + PLACED ( 1296 1350 ) N ;
    - FILLER_191 FILLER_ASAP7_75t_SL + PLACED ( 1404 1350 ) N ;
    - FILLER_192 FILLER_ASAP7_75t_SL + PLACED ( 1512 1350 ) N ;
    - FILLER_193 FILLER_ASAP7_75t_SL + PLACED ( 1620 1350 ) N ;
    - FILLER_194 FILLER_ASAP7_75t_SL + PLACED ( 1728 1350 ) N ;
    - FILLER_195 FILLER_ASAP7_75t_SL + PLACED ( 1836 1350 ) N ;
    - FILLER_196 FILLER_ASAP7_75t_SL + PLACED ( 1944 1350 ) N ;
    - FILLER_197 FILLER_ASAP7_75t_SL + PLACED ( 2052 1350 ) N ;
    - FILLER_198 FILLER_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
    - FILLER_199 FILLER_ASAP7_75t_SL + PLACED ( 2268 1350 ) N ;
END COMPONENTS
END DESIGN
