VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 120 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 136 ;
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
    - u_lane.acc_2$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_lane.acc_3$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_lane.acc_4$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - u_lane.acc_5$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - u_lane.acc_6$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - u_lane.acc_7$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
    - u_lane.acc_8$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u_lane.acc_9$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_lane.acc_10$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_lane.acc_11$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_lane.acc_12$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - u_lane.acc_13$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - u_lane.acc_14$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - u_lane.acc_15$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 810 ) N ;
    - u_lane.acc_16$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 810 ) N ;
    - u_lane.acc_17$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 810 ) N ;
    - u_lane.acc_18$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 810 ) N ;
    - u_lane.acc_19$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 810 ) N ;
    - u_lane.acc_20$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - u_lane.acc_21$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_lane.acc_22$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_lane.acc_23$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_lane.acc_24$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_lane.acc_25$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_lane.acc_26$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1350 ) N ;
    - u_lane.acc_27$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - u_lane.acc_28$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - u_lane.acc_29$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
    - u_lane.acc_30$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - u_lane.acc_31$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
    - u_lane.acc_32$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1620 ) N ;
    - u_lane.acc_33$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_lane.acc_34$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - u_lane.acc_35$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - u_lane.acc_36$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - u_lane.acc_37$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1620 ) N ;
    - u_lane.acc_38$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1890 ) N ;
    - u_lane.acc_39$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - u_lane.acc_40$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1890 ) N ;
    - spare_0_0_0 INVx2_ASAP7_75t_SL + PLACED ( 0 2430 ) FS ;
    - spare_0_0_1 INVx2_ASAP7_75t_SL + PLACED ( 216 2430 ) FS ;
    - spare_0_0_2 BUFx2_ASAP7_75t_L + PLACED ( 432 2430 ) FS ;
    - spare_0_0_3 NAND2x1_ASAP7_75t_L + PLACED ( 702 2430 ) FS ;
    - spare_0_0_4 NAND2x1_ASAP7_75t_L + PLACED ( 1026 2430 ) FS ;
    - spare_0_0_5 NOR2x1_ASAP7_75t_L + PLACED ( 1350 2430 ) FS ;
    - spare_0_0_6 NOR2x1_ASAP7_75t_L + PLACED ( 1674 2430 ) FS ;
    - spare_0_0_7 AOI22x1_ASAP7_75t_L + PLACED ( 1998 2430 ) FS ;
    - spare_0_0_8 OAI22x1_ASAP7_75t_L + PLACED ( 2538 2430 ) FS ;
    - spare_0_0_9 AO22x1_ASAP7_75t_L + PLACED ( 3078 2430 ) FS ;
    - spare_0_0_10 XOR2x1_ASAP7_75t_L + PLACED ( 3564 2430 ) FS ;
    - spare_0_0_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 4212 2430 ) FS ;
    - spare_0_0_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 5292 2430 ) FS ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 0 2700 ) N ;
    - _100_ INVx2_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - _101_ INVx2_ASAP7_75t_SL + PLACED ( 3456 2160 ) N ;
    - _102_ INVx2_ASAP7_75t_SL + PLACED ( 3672 2160 ) N ;
    - _103_ INVx2_ASAP7_75t_SL + PLACED ( 3888 2160 ) N ;
    - _104_ INVx2_ASAP7_75t_SL + PLACED ( 4104 2160 ) N ;
    - hold0 BUFx2_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 4590 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 4860 2160 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 5130 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 5508 2160 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 5616 2160 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 5724 2160 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 5832 2160 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 5940 2160 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 6048 2160 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 6156 2160 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 6264 2160 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 6372 2160 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_SL + PLACED ( 0 2430 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_SL + PLACED ( 108 2430 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_SL + PLACED ( 216 2430 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_SL + PLACED ( 324 2430 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_SL + PLACED ( 432 2430 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_SL + PLACED ( 540 2430 ) N ;
    - FILLER_16 FILLER_ASAP7_75t_SL + PLACED ( 648 2430 ) N ;
    - FILLER_17 FILLER_ASAP7_75t_SL + PLACED ( 756 2430 ) N ;
    - FILLER_18 FILLER_ASAP7_75t_SL + PLACED ( 864 2430 ) N ;
    - FILLER_19 FILLER_ASAP7_75t_SL + PLACED ( 972 2430 ) N ;
    - FILLER_20 FILLER_ASAP7_75t_SL + PLACED ( 1080 2430 ) N ;
    - FILLER_21 FILLER_ASAP7_75t_SL + PLACED ( 1188 2430 ) N ;
    - FILLER_22 FILLER_ASAP7_75t_SL + PLACED ( 1296 2430 ) N ;
    - FILLER_23 FILLER_ASAP7_75t_SL + PLACED ( 1404 2430 ) N ;
    - FILLER_24 FILLER_ASAP7_75t_SL + PLACED ( 1512 2430 ) N ;
    - FILLER_25 FILLER_ASAP7_75t_SL + PLACED ( 1620 2430 ) N ;
    - FILLER_26 FILLER_ASAP7_75t_SL + PLACED ( 1728 2430 ) N ;
    - FILLER_27 FILLER_ASAP7_75t_SL + PLACED ( 1836 2430 ) N ;
    - FILLER_28 FILLER_ASAP7_75t_SL + PLACED ( 1944 2430 ) N ;
    - FILLER_29 FILLER_ASAP7_75t_SL + PLACED ( 2052 2430 ) N ;
    - FILLER_30 FILLER_ASAP7_75t_SL + PLACED ( 2160 2430 ) N ;
    - FILLER_31 FILLER_ASAP7_75t_SL + PLACED ( 2268 2430 ) N ;
    - FILLER_32 FILLER_ASAP7_75t_SL + PLACED ( 2376 2430 ) N ;
    - FILLER_33 FILLER_ASAP7_75t_SL + PLACED ( 2484 2430 ) N ;
    - FILLER_34 FILLER_ASAP7_75t_SL + PLACED ( 2592 2430 ) N ;
    - FILLER_35 FILLER_ASAP7_75t_SL + PLACED ( 2700 2430 ) N ;
    - FILLER_36 FILLER_ASAP7_75t_SL + PLACED ( 2808 2430 ) N ;
    - FILLER_37 FILLER_ASAP7_75t_SL + PLACED ( 2916 2430 ) N ;
    - FILLER_38 FILLER_ASAP7_75t_SL + PLACED ( 3024 2430 ) N ;
    - FILLER_39 FILLER_ASAP7_75t_SL + PLACED ( 3132 2430 ) N ;
END COMPONENTS
END DESIGN
