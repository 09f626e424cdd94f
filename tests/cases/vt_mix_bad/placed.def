VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mesquite_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
    - flop_r DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_l DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - flop_sl DFFHQNx1_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - nand_sl NAND2x1_ASAP7_75t_SL + PLACED ( 2160 2430 ) FS ;
    - buffer_sl BUFx4_ASAP7_75t_SL + PLACED ( 3240 2430 ) FS ;
    - invert_l INVx2_ASAP7_75t_L + PLACED ( 4320 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
