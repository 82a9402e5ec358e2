VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 2592 2160 ) N ;
    - u_nand_0 NAND2x1_ASAP7_75t_L + PLACED ( 3024 2160 ) N ;
    - u_nand_1 NAND2x1_ASAP7_75t_SL + PLACED ( 3456 2160 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 3240 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 3240 ) FS ;
    - u_xor_0 XOR2x2_ASAP7_75t_R + PLACED ( 6480 3240 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 7776 3240 ) FS ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 8208 3240 ) FS ;
    - u_inv_2 INVx1_ASAP7_75t_SL + PLACED ( 8640 3240 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 2160 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 9072 3240 ) FS ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 9504 3240 ) FS ;
    - u_bank fakeram_256x128 + FIXED ( 12000 6000 ) N ;
END COMPONENTS
END DESIGN
