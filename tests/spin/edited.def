VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 0 ;
END VIAS
COMPONENTS 5 ;
    - driver INVx1_ASAP7_75t_L + PLACED ( 900 900 ) N ;
    - near_load INVx1_ASAP7_75t_L + PLACED ( 4900 900 ) N ;
    - far_load INVx1_ASAP7_75t_L + PLACED ( 8900 900 ) N ;
    - spare_a NAND2x1_ASAP7_75t_L + PLACED ( 12900 900 ) N ;
    - other INVx1_ASAP7_75t_L + PLACED ( 16900 900 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - long ( driver Y ) ( near_load A ) ( spare_a A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 5000 1000 ) VIA12
      NEW M2 ( 5000 1000 ) VIA23
      NEW M3 ( 5000 1000 ) ( * 3000 )
      NEW M3 ( 5000 3000 ) VIA34
      NEW M4 ( 5000 3000 ) ( 7000 * )
      NEW M4 ( 7000 3000 ) VIA45
      NEW M5 ( 7000 3000 ) ( 9000 * )
      NEW M4 ( 9000 3000 ) VIA45
      NEW M3 ( 9000 3000 ) VIA34
      NEW M3 ( 9000 1000 ) ( * 3000 )
      NEW M2 ( 9000 1000 ) VIA23
      NEW M1 ( 9000 1000 ) VIA12 ;
    - short ( other Y ) ( far_load A ) + USE SIGNAL
      + ROUTED M2 ( 9000 1500 ) ( 17000 * )
      NEW M1 ( 9000 1500 ) VIA12
      NEW M1 ( 17000 1500 ) VIA12 ;
    - metal_net_1 ( spare_a Y ) + USE SIGNAL ;
END NETS
END DESIGN
