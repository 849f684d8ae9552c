VERSION 5.8 ;
DESIGN tfu_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - _1_ INVx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - wire4 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - limit_buffer6 BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - delay5 HB1xp67_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
