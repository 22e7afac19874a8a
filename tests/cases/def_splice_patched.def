VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA_STACK + RECT M2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -9 -9 ) ( 9 9 ) ;
END VIAS
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 1350 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 3000 1350 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 5000 1350 ) N ;
    - eco_1 INVx1_ASAP7_75t_L + PLACED ( 7000 1350 ) N ;
END COMPONENTS
NETS 4 ;
    - held ( u_a A ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1017 1485 ) ( 3017 * )
      NEW M1 ( 1017 1485 ) VIA12
      NEW M1 ( 3017 1485 ) VIA12 ;
    - grows ( u_a Y ) ( u_c A ) ( eco_1 A ) + USE SIGNAL
      + ROUTED M2 ( 1089 1701 ) ( 5017 * )
      NEW M1 ( 1089 1701 ) VIA12
      NEW M1 ( 5017 1701 ) VIA12 ;
    - eco_net_1 ( eco_1 Y ) ( u_b B ) + USE SIGNAL ;
    - single ( u_c Y ) + USE SIGNAL ;
END NETS
END DESIGN
