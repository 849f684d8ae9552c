VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 57 ;
    - g_ram\[0\].u_ram.u_regfile fakeregfile_128x64 + FIXED ( 20000 8640 ) N ;
    - g_tile\[0\].u_tile tfu_tile + FIXED ( 1080 20000 ) N ;
    - u_request.u_cell_0 NAND2x1_ASAP7_75t_SL + PLACED ( 5054 1080 ) N ;
    - u_request.u_cell_1 INVx2_ASAP7_75t_SL + PLACED ( 5594 1350 ) N ;
    - u_request.u_cell_2 AO21x1_ASAP7_75t_SL + PLACED ( 6134 1620 ) N ;
    - u_request.u_cell_3 SDFHx1_ASAP7_75t_SL + PLACED ( 6674 1890 ) N ;
    - u_request.u_cell_4 BUFx2_ASAP7_75t_SL + PLACED ( 7214 1080 ) N ;
    - u_request.u_cell_5 OA21x2_ASAP7_75t_SL + PLACED ( 7754 1350 ) N ;
    - u_request.u_cell_6 XOR2x1_ASAP7_75t_SL + PLACED ( 8294 1620 ) N ;
    - u_request.u_cell_7 NAND2x1_ASAP7_75t_SL + PLACED ( 8834 1890 ) N ;
    - u_request.u_cell_8 INVx2_ASAP7_75t_L + PLACED ( 9374 1080 ) N ;
    - u_request.u_cell_9 AO21x1_ASAP7_75t_L + PLACED ( 9914 1350 ) N ;
    - u_request.u_cell_10 SDFHx1_ASAP7_75t_L + PLACED ( 10454 1620 ) N ;
    - u_request.u_cell_11 BUFx2_ASAP7_75t_L + PLACED ( 10994 1890 ) N ;
    - u_request.u_cell_12 OA21x2_ASAP7_75t_L + PLACED ( 11534 1080 ) N ;
    - u_request.u_cell_13 XOR2x1_ASAP7_75t_L + PLACED ( 12074 1350 ) N ;
    - u_request.u_cell_14 NAND2x1_ASAP7_75t_L + PLACED ( 12614 1620 ) N ;
    - u_request.u_cell_15 INVx2_ASAP7_75t_L + PLACED ( 13154 1890 ) N ;
    - u_request.u_cell_16 AO21x1_ASAP7_75t_L + PLACED ( 13694 1080 ) N ;
    - u_request.u_cell_17 SDFHx1_ASAP7_75t_L + PLACED ( 14234 1350 ) N ;
    - u_request.u_cell_18 BUFx2_ASAP7_75t_R + PLACED ( 14774 1620 ) N ;
    - u_request.u_cell_19 OA21x2_ASAP7_75t_R + PLACED ( 15314 1890 ) N ;
    - u_request.u_cell_20 XOR2x1_ASAP7_75t_R + PLACED ( 15854 1080 ) N ;
    - u_request.u_cell_21 NAND2x1_ASAP7_75t_R + PLACED ( 16394 1350 ) N ;
    - u_request.u_cell_22 INVx2_ASAP7_75t_R + PLACED ( 16934 1620 ) N ;
    - u_request.u_cell_23 AO21x1_ASAP7_75t_R + PLACED ( 17474 1890 ) N ;
    - u_request.u_cell_24 SDFHx1_ASAP7_75t_R + PLACED ( 18014 1080 ) N ;
    - u_request.u_cell_25 BUFx2_ASAP7_75t_R + PLACED ( 18554 1350 ) N ;
    - u_request.u_cell_26 OA21x2_ASAP7_75t_R + PLACED ( 19094 1620 ) N ;
    - u_request.u_cell_27 XOR2x1_ASAP7_75t_R + PLACED ( 19634 1890 ) N ;
    - u_request.u_cell_28 NAND2x1_ASAP7_75t_R + PLACED ( 20174 1080 ) N ;
    - u_request.u_cell_29 INVx2_ASAP7_75t_R + PLACED ( 20714 1350 ) N ;
    - u_request.u_cell_30 AO21x1_ASAP7_75t_R + PLACED ( 21254 1620 ) N ;
    - u_request.u_cell_31 SDFHx1_ASAP7_75t_R + PLACED ( 21794 1890 ) N ;
    - u_request.u_cell_32 BUFx2_ASAP7_75t_R + PLACED ( 22334 1080 ) N ;
    - u_request.u_cell_33 OA21x2_ASAP7_75t_R + PLACED ( 22874 1350 ) N ;
    - u_request.u_cell_34 XOR2x1_ASAP7_75t_R + PLACED ( 23414 1620 ) N ;
    - u_request.u_cell_35 NAND2x1_ASAP7_75t_R + PLACED ( 23954 1890 ) N ;
    - u_request.u_cell_36 INVx2_ASAP7_75t_R + PLACED ( 24494 1080 ) N ;
    - u_request.u_cell_37 AO21x1_ASAP7_75t_R + PLACED ( 25034 1350 ) N ;
    - u_request.u_cell_38 SDFHx1_ASAP7_75t_R + PLACED ( 25574 1620 ) N ;
    - u_request.u_cell_39 BUFx2_ASAP7_75t_R + PLACED ( 26114 1890 ) N ;
    - u_request.u_cell_40 OA21x2_ASAP7_75t_R + PLACED ( 26654 1080 ) N ;
    - u_request.u_cell_41 XOR2x1_ASAP7_75t_R + PLACED ( 27194 1350 ) N ;
    - u_request.u_cell_42 NAND2x1_ASAP7_75t_R + PLACED ( 27734 1620 ) N ;
    - u_request.u_cell_43 INVx2_ASAP7_75t_R + PLACED ( 28274 1890 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 40054 2160 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 40594 2160 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 41134 2160 ) N ;
    - hold4 BUFx4_ASAP7_75t_R + PLACED ( 41674 2160 ) N ;
    - hold5 BUFx4_ASAP7_75t_R + PLACED ( 42214 2160 ) N ;
    - u_request.delay_3 HB1xp67_ASAP7_75t_R + PLACED ( 44054 2430 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 60054 1350 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 60108 1620 ) N ;
END COMPONENTS
END DESIGN
