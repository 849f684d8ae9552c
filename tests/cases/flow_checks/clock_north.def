VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 18000 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 FS DO 172 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 1620 N DO 172 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1350 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 4000 1350 ) FS ;
    - gate_a NAND2x1_ASAP7_75t_R + PLACED ( 2000 1620 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 6012 17960 ) N ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 2028 40 ) N ;
    - lane_valid[1] + NET lane_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 9996 40 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 5004 40 ) N ;
    - texel_data[0] + NET texel_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 3036 17960 ) N ;
    - texel_data[1] + NET texel_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 9036 17960 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ;
    - lane_valid[0] ( PIN lane_valid[0] ) ( flop_a D ) ( flop_a SI ) ;
    - lane_valid[1] ( PIN lane_valid[1] ) ( flop_b D ) ( flop_b SI ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ;
    - texel_data[0] ( PIN texel_data[0] ) ( flop_a QN ) ( gate_a A ) ;
    - texel_data[1] ( PIN texel_data[1] ) ( flop_b QN ) ( gate_a B ) ;
END NETS
END DESIGN
