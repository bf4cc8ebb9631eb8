VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 334 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 334 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 334 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 334 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 334 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 334 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - output_buffer BUFx2_ASAP7_75t_R + PLACED ( 12960 1620 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - enable ( PIN enable ) ( clock_gate ENA ) + USE SIGNAL ;
    - d ( PIN d ) ( flop_0 D ) + USE SIGNAL ;
    - q ( PIN q ) ( output_buffer Y ) + USE SIGNAL ;
    - clk_buffered ( clock_buffer Y ) ( clock_gate CLK ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE SIGNAL ;
    - clk_gated ( clock_gate GCLK ) ( flop_4 CLK ) + USE SIGNAL ;
    - tie_low ( tie L ) ( clock_gate SE ) + USE SIGNAL ;
    - stage_0 ( flop_0 QN ) ( flop_1 D ) + USE SIGNAL ;
    - stage_1 ( flop_1 QN ) ( flop_2 D ) + USE SIGNAL ;
    - stage_2 ( flop_2 QN ) ( flop_3 D ) + USE SIGNAL ;
    - stage_3 ( flop_3 QN ) ( flop_4 D ) + USE SIGNAL ;
    - stage_4 ( flop_4 QN ) ( output_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
