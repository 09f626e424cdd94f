VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mesquite_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 4 ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 6000 2000 ) N ;
    - chain_c SDFHx1_ASAP7_75t_R + PLACED ( 10000 2000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 14000 2000 ) N ;
END COMPONENTS
PINS 7 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3000 10000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 5000 10000 ) S ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 7000 10000 ) S ;
    - mac_tx_valid + NET mac_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 9000 10000 ) S ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 100 ) + PLACED ( 0 5000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + LAYER M5 ( -60 0 ) ( 60 20000 ) + FIXED ( 3000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + LAYER M5 ( -60 0 ) ( 60 20000 ) + FIXED ( 4000 0 ) N ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - chain_a_q ( chain_a QN ) ( chain_b SI ) + USE SIGNAL ;
    - chain_b_q ( chain_b QN ) ( chain_c SI ) + USE SIGNAL ;
    - chain_c_q ( chain_c QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - mac_tx_valid ( PIN mac_tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
