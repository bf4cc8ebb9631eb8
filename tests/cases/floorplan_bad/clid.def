# Placed layout that breaks every floorplan and scan target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_llr.u_macro fakeregfile_128x64 + FIXED ( 20000 10000 ) E ;
    - u_llr.lane_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - u_llr.buffer BUFx2_ASAP7_75t_L + PLACED ( 19000 10260 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - s_iq_tdata[0] + NET s_iq_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 59988 30000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 12 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42000 12 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -500 -500 ) ( 500 500 )
        + FIXED ( 30000 59500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M8 1000 + SHAPE STRIPE ( 1080 30000 ) ( 58920 30000 )
      + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - s_iq_tdata[0] ( PIN s_iq_tdata[0] ) ( u_llr.lane_reg D ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) ( u_llr.buffer A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_llr.lane_reg CLK ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_llr.lane_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
