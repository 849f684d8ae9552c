VERSION 5.8 ;
DESIGN tfu_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2_ AND2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
