VERSION 5.8 ;
DESIGN jog ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 4000 ) ;
NETS 1 ;
    - n ( driver Y ) ( kept A ) + USE SIGNAL
      + ROUTED M1 ( 1000 1000 ) VIA12
      NEW M2 ( 1000 1000 ) ( 1500 * )
      NEW M1 ( 1500 1000 ) VIA12
      NEW M2 ( 1000 1000 ) VIA23
      NEW M3 ( 1000 1000 ) ( * 2000 )
      NEW M3 ( 1000 2000 ) VIA34
      NEW M4 ( 1000 2000 ) ( 3000 * )
      NEW M4 ( 3000 2000 ) VIA45
      NEW M5 ( 3000 2000 ) ( * 2096 )
      NEW M4 ( 3000 2096 ) VIA45
      NEW M4 ( 3000 2096 ) ( 6000 * )
      NEW M3 ( 6000 2096 ) VIA34
      NEW M3 ( 6000 2096 ) ( * 1000 )
      NEW M2 ( 6000 1000 ) VIA23
      NEW M1 ( 6000 1000 ) VIA12 ;
END NETS
END DESIGN
