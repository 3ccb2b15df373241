VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 32 ;
    - g_fixed_n0 INVx1_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
    - g_fixed_n1 INVx1_ASAP7_75t_L + PLACED ( 10000 30240 ) N ;
    - g_dynamic0 AND2x2_ASAP7_75t_L + PLACED ( 14000 10800 ) N ;
    - g_dynamic1 AND2x2_ASAP7_75t_L + PLACED ( 14000 30240 ) N ;
    - g_buffer0 BUFx2_ASAP7_75t_L + PLACED ( 20000 12960 ) N ;
    - g_remove0 AND2x2_ASAP7_75t_L + PLACED ( 26000 12960 ) N ;
    - g_remove1 AND2x2_ASAP7_75t_L + PLACED ( 26000 28080 ) N ;
    - g_any OR2x2_ASAP7_75t_L + PLACED ( 22000 20520 ) N ;
    - g_want AND2x2_ASAP7_75t_L + PLACED ( 28000 20520 ) N ;
    - remove_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 12960 ) N ;
    - remove_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 32000 28080 ) N ;
    - age_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 8640 ) N ;
    - age_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 32400 ) N ;
    - want_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 34000 20520 ) N ;
    - spare_near_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 44000 16200 ) N ;
    - spare_near_00 INVx1_ASAP7_75t_L + PLACED ( 44000 17280 ) N ;
    - spare_near_01 INVx1_ASAP7_75t_L + PLACED ( 46000 17280 ) N ;
    - spare_near_02 NAND2x1_ASAP7_75t_L + PLACED ( 48000 17280 ) N ;
    - spare_near_03 NOR2x1_ASAP7_75t_L + PLACED ( 50000 17280 ) N ;
    - spare_near_04 AOI21x1_ASAP7_75t_L + PLACED ( 52000 17280 ) N ;
    - spare_near_05 OAI21x1_ASAP7_75t_L + PLACED ( 54000 17280 ) N ;
    - spare_near_06 AO22x1_ASAP7_75t_L + PLACED ( 44000 18360 ) N ;
    - spare_near_07 AO22x1_ASAP7_75t_L + PLACED ( 46000 18360 ) N ;
    - spare_near_08 XOR2x1_ASAP7_75t_L + PLACED ( 48000 18360 ) N ;
    - spare_near_09 HB1xp67_ASAP7_75t_L + PLACED ( 50000 18360 ) N ;
    - spare_near_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 52000 18360 ) N ;
    - spare_far_tie0 TIELOx1_ASAP7_75t_L + PLACED ( 150000 159839 ) N ;
    - spare_far_00 INVx1_ASAP7_75t_L + PLACED ( 150000 160920 ) N ;
    - spare_far_01 INVx1_ASAP7_75t_L + PLACED ( 152000 160920 ) N ;
    - spare_far_02 AO22x1_ASAP7_75t_L + PLACED ( 154000 160920 ) N ;
    - spare_far_03 AO22x1_ASAP7_75t_L + PLACED ( 156000 160920 ) N ;
    - spare_far_04 XOR2x1_ASAP7_75t_L + PLACED ( 158000 160920 ) N ;
END COMPONENTS
PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 4000 ) N ;
    - flush + NET flush + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 7000 ) N ;
    - key0 + NET key0 + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 10000 ) N ;
    - valid[0] + NET valid[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 13000 ) N ;
    - valid[1] + NET valid[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 16000 ) N ;
    - fixed[0] + NET fixed[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 19000 ) N ;
    - fixed[1] + NET fixed[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 22000 ) N ;
    - remove_n[0] + NET remove_n[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 25000 ) N ;
    - remove_n[1] + NET remove_n[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 28000 ) N ;
    - age_n[0] + NET age_n[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 31000 ) N ;
    - age_n[1] + NET age_n[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 34000 ) N ;
    - want_n + NET want_n + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 40000 37000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 10800 ) ( 200000 * )
      NEW M2 72 + SHAPE STRIPE ( 5000 0 ) ( * 200000 ) ;
END SPECIALNETS
NETS 27 ;
    - clk ( PIN clk ) ( remove_q\[0\]$_DFF_P_ CLK ) ( remove_q\[1\]$_DFF_P_ CLK ) ( age_q\[0\]$_DFF_P_ CLK ) ( age_q\[1\]$_DFF_P_ CLK ) ( want_q$_DFF_P_ CLK ) ( spare_near_10 CLK ) + USE SIGNAL ;
    - flush ( PIN flush ) ( g_remove0 A ) ( g_remove1 A ) ( g_want A ) ( spare_near_07 A1 ) ( spare_near_07 A2 ) + USE SIGNAL ;
    - key0 ( spare_near_04 A2 ) ( spare_near_06 B2 ) ( PIN key0 ) ( spare_near_07 B1 ) ( spare_near_07 B2 ) + USE SIGNAL
      + ROUTED M4 ( 0 7000 ) ( 44500 * ) NEW M3 ( 44500 7000 ) VIA34 NEW M3 ( 44500 7000 ) ( * 17500 ) ;
    - valid[0] ( spare_near_06 B1 ) ( PIN valid[0] ) ( g_dynamic0 A ) + USE SIGNAL ;
    - valid[1] ( spare_near_04 A1 ) ( PIN valid[1] ) ( g_dynamic1 A ) + USE SIGNAL ;
    - fixed[0] ( PIN fixed[0] ) ( g_fixed_n0 A ) + USE SIGNAL ;
    - fixed[1] ( PIN fixed[1] ) ( g_fixed_n1 A ) + USE SIGNAL ;
    - fixed_n[0] ( g_fixed_n0 Y ) ( g_dynamic0 B ) + USE SIGNAL ;
    - fixed_n[1] ( g_fixed_n1 Y ) ( g_dynamic1 B ) + USE SIGNAL ;
    - dynamic[0] ( spare_near_06 A2 ) ( spare_near_06 A1 ) ( g_dynamic0 Y ) ( g_buffer0 A ) ( age_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 14500 11000 ) ( 20500 * ) NEW M2 ( 20500 11000 ) VIA23 NEW M3 ( 20500 11000 ) ( * 17500 ) NEW M1 ( 14500 11000 ) VIA12 NEW M3 ( 20500 17500 ) VIA34 NEW M4 ( 20500 17500 ) ( 56000 * ) ;
    - dynamic[1] ( spare_near_04 B ) ( g_dynamic1 Y ) ( age_q\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 14500 30400 ) ( 26500 * ) NEW M2 ( 22500 30400 ) VIA23 NEW M3 ( 22500 20700 ) ( * 30400 ) ;
    - dynamic0_buffered ( g_buffer0 Y ) + USE SIGNAL ;
    - remove[0] ( g_remove0 Y ) ( remove_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - remove[1] ( g_remove1 Y ) ( remove_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - any_dynamic ( g_any Y ) ( g_want B ) + USE SIGNAL ;
    - want ( g_want Y ) ( want_q$_DFF_P_ D ) + USE SIGNAL ;
    - remove_n[0] ( PIN remove_n[0] ) ( remove_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - remove_n[1] ( PIN remove_n[1] ) ( remove_q\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - age_n[0] ( PIN age_n[0] ) ( age_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - age_n[1] ( PIN age_n[1] ) ( age_q\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
    - want_n ( PIN want_n ) ( want_q$_DFF_P_ QN ) + USE SIGNAL ;
    - spare_near_tie0 ( spare_near_tie0 L ) ( spare_near_01 A ) ( spare_near_02 A ) ( spare_near_02 B ) ( spare_near_03 A ) ( spare_near_03 B ) ( spare_near_05 A1 ) ( spare_near_05 A2 ) ( spare_near_05 B ) ( spare_near_08 A ) ( spare_near_08 B ) ( spare_near_09 A ) ( spare_near_10 D ) + USE SIGNAL ;
    - spare_far_tie0 ( spare_far_tie0 L ) ( spare_far_00 A ) ( spare_far_01 A ) ( spare_far_02 A1 ) ( spare_far_02 A2 ) ( spare_far_02 B1 ) ( spare_far_02 B2 ) ( spare_far_03 A1 ) ( spare_far_03 A2 ) ( spare_far_03 B1 ) ( spare_far_03 B2 ) ( spare_far_04 A ) ( spare_far_04 B ) + USE SIGNAL ;
    - used_earlier ( spare_near_07 Y ) + USE SIGNAL ;
    - metal_net_1 ( g_remove0 B ) ( g_any A ) ( spare_near_06 Y ) + USE SIGNAL
      + ROUTED M4 ( 22500 18000 ) ( 56000 * ) NEW M3 ( 22500 18000 ) VIA34 NEW M3 ( 22500 18000 ) ( * 20700 ) NEW M3 ( 56000 18000 ) VIA34 ;
    - metal_net_2 ( g_remove1 B ) ( g_any B ) ( spare_near_00 Y ) + USE SIGNAL
      + ROUTED M4 ( 22500 19000 ) ( 45000 * ) NEW M3 ( 22500 19000 ) VIA34 ;
    - metal_pre_1 ( spare_near_00 A ) ( spare_near_04 Y ) + USE SIGNAL
      + ROUTED M2 ( 45000 17500 ) ( 52000 * ) ;
END NETS
END DESIGN
