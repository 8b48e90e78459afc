VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN perentie_psa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 16200 ) ;
COMPONENTS 8 ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
    - u_fill_0 FILLER_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
