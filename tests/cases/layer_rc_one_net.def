VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( * 10000 ) ;
END NETS
