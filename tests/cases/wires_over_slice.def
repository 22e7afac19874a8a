# A slice with one top net routed across it on M6 and one on M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires_over_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
COMPONENTS 1 ;
    - u_slice0 obe_slice + FIXED ( 10000 10000 ) N ;
END COMPONENTS
NETS 2 ;
    - crossing_m6
      + ROUTED M6 ( 0 50000 ) ( 200000 * ) ;
    - crossing_m7
      + ROUTED M7 ( 80000 0 ) ( * 120000 )
      NEW M6 ( 80000 2000 ) ( 100000 * ) ;
END NETS
END DESIGN
