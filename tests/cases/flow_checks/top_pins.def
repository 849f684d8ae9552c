VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 3 ;
    - g_tile\[0\].u_tile tfu_tile + FIXED ( 10000 18000 ) N ;
    - g_ram\[0\].u_ram.u_regfile fakeregfile_128x64 + FIXED ( 12000 4000 ) N ;
    - g_ram\[1\].u_ram.u_regfile fakeregfile_128x64 + FIXED ( 40000 4000 ) FN ;
END COMPONENTS
PINS 27 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - fill_data[1] + NET fill_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - fill_data[2] + NET fill_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - fill_data[3] + NET fill_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - fill_data[4] + NET fill_data[4] + DIRECTION INPUT + USE SIGNAL ;
    - fill_data[5] + NET fill_data[5] + DIRECTION INPUT + USE SIGNAL ;
    - fill_data[6] + NET fill_data[6] + DIRECTION INPUT + USE SIGNAL ;
    - fill_data[7] + NET fill_data[7] + DIRECTION INPUT + USE SIGNAL ;
    - fill_ready + NET fill_ready + DIRECTION OUTPUT + USE SIGNAL ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL ;
    - req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - req_data[1] + NET req_data[1] + DIRECTION INPUT + USE SIGNAL ;
    - req_data[2] + NET req_data[2] + DIRECTION INPUT + USE SIGNAL ;
    - req_data[3] + NET req_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - tex_data[0] + NET tex_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - tex_data[1] + NET tex_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - tex_ready + NET tex_ready + DIRECTION INPUT + USE SIGNAL ;
    - tex_valid + NET tex_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 27 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - fill_data[0] ( PIN fill_data[0] ) + USE SIGNAL ;
    - fill_data[1] ( PIN fill_data[1] ) + USE SIGNAL ;
    - fill_data[2] ( PIN fill_data[2] ) + USE SIGNAL ;
    - fill_data[3] ( PIN fill_data[3] ) + USE SIGNAL ;
    - fill_data[4] ( PIN fill_data[4] ) + USE SIGNAL ;
    - fill_data[5] ( PIN fill_data[5] ) + USE SIGNAL ;
    - fill_data[6] ( PIN fill_data[6] ) + USE SIGNAL ;
    - fill_data[7] ( PIN fill_data[7] ) + USE SIGNAL ;
    - fill_ready ( PIN fill_ready ) + USE SIGNAL ;
    - fill_valid ( PIN fill_valid ) + USE SIGNAL ;
    - req_data[0] ( PIN req_data[0] ) + USE SIGNAL ;
    - req_data[1] ( PIN req_data[1] ) + USE SIGNAL ;
    - req_data[2] ( PIN req_data[2] ) + USE SIGNAL ;
    - req_data[3] ( PIN req_data[3] ) + USE SIGNAL ;
    - req_ready ( PIN req_ready ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_tile\[0\].u_tile scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( g_tile\[0\].u_tile scan_out[0] ) + USE SIGNAL ;
    - tex_data[0] ( PIN tex_data[0] ) ( g_tile\[0\].u_tile texel_data[0] ) + USE SIGNAL ;
    - tex_data[1] ( PIN tex_data[1] ) ( g_tile\[0\].u_tile texel_data[1] ) + USE SIGNAL ;
    - tex_ready ( PIN tex_ready ) + USE SIGNAL ;
    - tex_valid ( PIN tex_valid ) ( g_tile\[0\].u_tile texel_valid ) + USE SIGNAL ;
END NETS
END DESIGN
