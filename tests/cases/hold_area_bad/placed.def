VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mesquite_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 17 ;
    - u_ram fakeram7_256x256 + FIXED ( 20000 10000 ) N ;
    - launch_a DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - launch_b DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - capture_a DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_threshold.hold_q DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - launch_c DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - invert_a INVx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - hold4 HB1xp67_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - hold5 HB1xp67_ASAP7_75t_R + PLACED ( 7020 2430 ) FS ;
    - repeat_a BUFx2_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 2430 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + PLACED ( 9720 2430 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3000 100000 ) S ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( launch_a CLK ) ( launch_b CLK ) ( capture_a CLK )
      ( u_threshold.hold_q CLK ) ( launch_c CLK ) ( u_ram clk ) + USE CLOCK ;
    - first ( launch_a QN ) ( hold1 A ) + USE SIGNAL ;
    - second ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - third ( hold2 Y ) ( capture_a D ) ( invert_a A ) + USE SIGNAL ;
    - to_ram ( launch_b QN ) ( hold3 A ) + USE SIGNAL ;
    - at_ram ( hold3 Y ) ( u_ram wd_in[0] )
      + ROUTED M2 ( 5600 2500 ) ( 20000 * ) ;
    - to_chain ( launch_c QN ) ( hold4 A ) + USE SIGNAL ;
    - in_chain ( hold4 Y ) ( hold5 A ) + USE SIGNAL ;
    - at_repeat ( hold5 Y ) ( repeat_a A ) + USE SIGNAL ;
    - at_ram_1 ( repeat_a Y ) ( u_ram wd_in[1] )
      + ROUTED M2 ( 7800 2500 ) ( 20000 * ) ;
END NETS
END DESIGN
