VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mts_replica ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 FS DO 1811 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_bank\[0\].u_key_bank.u_macro fakeram_256x64 + FIXED ( 10000 1080 ) N ;
    - g_bank\[0\].u_result_bank.u_macro fakeram7_256x32 + FIXED ( 36720 1080 ) FN ;
    - stray_inverter INVx1_ASAP7_75t_L + PLACED ( 27000 10530 ) N ;
    - chain_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 50220 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 62000 50220 ) N ;
    - chain_flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 64000 50220 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 60000 ) N ;
    - lookup_valid + NET lookup_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 30000 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 7000 60000 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( chain_flop_0 QN ) ( chain_flop_1 SI ) + USE SIGNAL ;
    - chain_1_2 ( chain_flop_1 QN ) ( chain_flop_2 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain_flop_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_flop_0 SE ) ( chain_flop_1 SE ) ( chain_flop_2 SE ) + USE SIGNAL ;
END NETS
END DESIGN
