VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 94770 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2574 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 93420 FS DO 2574 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - ram0 fakeram_256x64 + FIXED ( 1080 1104 ) N ;
    - ram1 fakeram_256x64 + FIXED ( 1080 43104 ) FN ;
    - ram2 fakeram_256x64 + FIXED ( 25800 1104 ) FN ;
    - in_gap INVx1_ASAP7_75t_L + PLACED ( 19000 20250 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 1080 ) N ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 62000 1080 ) N ;
    - gate0 ICGx2_ASAP7_75t_L + PLACED ( 64000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -24 ) ( 96 24 )
        + PLACED ( 149904 50000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -24 ) ( 96 24 )
        + PLACED ( 96 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -96 -24 ) ( 96 24 )
        + PLACED ( 149904 30000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -24 ) ( 96 24 )
        + PLACED ( 149904 20000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -70000 -60 ) ( 70000 60 )
        + FIXED ( 75000 50000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( gate0 CLK ) ( flop0 CLK ) + USE SIGNAL ;
    - gated ( gate0 GCLK ) ( flop1 CLK ) + USE SIGNAL ;
    - ring ( PIN rst_n ) ( flop1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - q0 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - q1 ( flop1 QN ) + USE SIGNAL ;
END NETS
END DESIGN
