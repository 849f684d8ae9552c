VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120960 59940 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58590 N DO 2200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 45036 3780 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - g_tile\[0\].u_tile tfu_tile + FIXED ( 3024 1080 ) N ;
    - g_tile\[1\].u_tile tfu_tile + FIXED ( 57024 1080 ) N ;
    - g_ram\[4\].u_ram.u_regfile fakeregfile_128x64 + FIXED ( 100008 20250 ) N ;
    - g_ram\[5\].u_ram.u_regfile fakeregfile_128x64 + FIXED ( 81432 20250 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 50004 4050 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 60012 40 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 62028 40 ) N ;
    - tex_valid + NET tex_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 64044 40 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - tex_valid ( PIN tex_valid ) + USE SIGNAL ;
END NETS
END DESIGN
