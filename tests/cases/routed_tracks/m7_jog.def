VERSION 5.8 ;
DESIGN tracks_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 1 ;
    - across_on_m7 ( PIN a ) + USE SIGNAL
      + ROUTED M6 ( 720 1500 ) VIA67 ( 208 * ) ;
END NETS
END DESIGN
