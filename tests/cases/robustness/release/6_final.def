VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 57 ;
    - g_ram\[0\].u_ram.u_regfile fakeregfile_128x64 + FIXED ( 20000 8640 ) N ;
    - g_tile\[0\].u_tile tfu_tile + FIXED ( 1080 20000 ) N ;
    - u_request.u_cell_0 NAND2x1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_request.u_cell_1 INVx2_ASAP7_75t_SL + PLACED ( 5540 1350 ) N ;
    - u_request.u_cell_2 AO21x1_ASAP7_75t_SL + PLACED ( 6080 1620 ) N ;
    - u_request.u_cell_3 SDFHx1_ASAP7_75t_SL + PLACED ( 6620 1890 ) N ;
    - u_request.u_cell_4 BUFx2_ASAP7_75t_SL + PLACED ( 7160 1080 ) N ;
    - u_request.u_cell_5 OA21x2_ASAP7_75t_L + PLACED ( 7700 1350 ) N ;
    - u_request.u_cell_6 XOR2x1_ASAP7_75t_L + PLACED ( 8240 1620 ) N ;
    - u_request.u_cell_7 NAND2x1_ASAP7_75t_L + PLACED ( 8780 1890 ) N ;
    - u_request.u_cell_8 INVx2_ASAP7_75t_L + PLACED ( 9320 1080 ) N ;
    - u_request.u_cell_9 AO21x1_ASAP7_75t_L + PLACED ( 9860 1350 ) N ;
    - u_request.u_cell_10 SDFHx1_ASAP7_75t_L + PLACED ( 10400 1620 ) N ;
    - u_request.u_cell_11 BUFx2_ASAP7_75t_L + PLACED ( 10940 1890 ) N ;
    - u_request.u_cell_12 OA21x2_ASAP7_75t_L + PLACED ( 11480 1080 ) N ;
    - u_request.u_cell_13 XOR2x1_ASAP7_75t_L + PLACED ( 12020 1350 ) N ;
    - u_request.u_cell_14 NAND2x1_ASAP7_75t_L + PLACED ( 12560 1620 ) N ;
    - u_request.u_cell_15 INVx2_ASAP7_75t_R + PLACED ( 13100 1890 ) N ;
    - u_request.u_cell_16 AO21x1_ASAP7_75t_R + PLACED ( 13640 1080 ) N ;
    - u_request.u_cell_17 SDFHx1_ASAP7_75t_R + PLACED ( 14180 1350 ) N ;
    - u_request.u_cell_18 BUFx2_ASAP7_75t_R + PLACED ( 14720 1620 ) N ;
    - u_request.u_cell_19 OA21x2_ASAP7_75t_R + PLACED ( 15260 1890 ) N ;
    - u_request.u_cell_20 XOR2x1_ASAP7_75t_R + PLACED ( 15800 1080 ) N ;
    - u_request.u_cell_21 NAND2x1_ASAP7_75t_R + PLACED ( 16340 1350 ) N ;
    - u_request.u_cell_22 INVx2_ASAP7_75t_R + PLACED ( 16880 1620 ) N ;
    - u_request.u_cell_23 AO21x1_ASAP7_75t_R + PLACED ( 17420 1890 ) N ;
    - u_request.u_cell_24 SDFHx1_ASAP7_75t_R + PLACED ( 17960 1080 ) N ;
    - u_request.u_cell_25 BUFx2_ASAP7_75t_R + PLACED ( 18500 1350 ) N ;
    - u_request.u_cell_26 OA21x2_ASAP7_75t_R + PLACED ( 19040 1620 ) N ;
    - u_request.u_cell_27 XOR2x1_ASAP7_75t_R + PLACED ( 19580 1890 ) N ;
    - u_request.u_cell_28 NAND2x1_ASAP7_75t_R + PLACED ( 20120 1080 ) N ;
    - u_request.u_cell_29 INVx2_ASAP7_75t_R + PLACED ( 20660 1350 ) N ;
    - u_request.u_cell_30 AO21x1_ASAP7_75t_R + PLACED ( 21200 1620 ) N ;
    - u_request.u_cell_31 SDFHx1_ASAP7_75t_R + PLACED ( 21740 1890 ) N ;
    - u_request.u_cell_32 BUFx2_ASAP7_75t_R + PLACED ( 22280 1080 ) N ;
    - u_request.u_cell_33 OA21x2_ASAP7_75t_R + PLACED ( 22820 1350 ) N ;
    - u_request.u_cell_34 XOR2x1_ASAP7_75t_R + PLACED ( 23360 1620 ) N ;
    - u_request.u_cell_35 NAND2x1_ASAP7_75t_R + PLACED ( 23900 1890 ) N ;
    - u_request.u_cell_36 INVx2_ASAP7_75t_R + PLACED ( 24440 1080 ) N ;
    - u_request.u_cell_37 AO21x1_ASAP7_75t_R + PLACED ( 24980 1350 ) N ;
    - u_request.u_cell_38 SDFHx1_ASAP7_75t_R + PLACED ( 25520 1620 ) N ;
    - u_request.u_cell_39 BUFx2_ASAP7_75t_R + PLACED ( 26060 1890 ) N ;
    - u_request.u_cell_40 OA21x2_ASAP7_75t_R + PLACED ( 26600 1080 ) N ;
    - u_request.u_cell_41 XOR2x1_ASAP7_75t_R + PLACED ( 27140 1350 ) N ;
    - u_request.u_cell_42 NAND2x1_ASAP7_75t_R + PLACED ( 27680 1620 ) N ;
    - u_request.u_cell_43 INVx2_ASAP7_75t_R + PLACED ( 28220 1890 ) N ;
    - u_request.u_cell_44 AO21x1_ASAP7_75t_R + PLACED ( 28760 1080 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 40540 2160 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 41080 2160 ) N ;
    - hold4 BUFx4_ASAP7_75t_R + PLACED ( 41620 2160 ) N ;
    - u_request.delay_3 HB1xp67_ASAP7_75t_R + PLACED ( 44000 2430 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 60054 1350 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 60108 1620 ) N ;
END COMPONENTS
END DESIGN
