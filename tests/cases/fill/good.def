VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
FILLS 1 ;
    - LAYER Metal2 RECT ( 1000 1000 ) ( 2000 6000 ) ;
END FILLS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 )
      + USE POWER ;
END SPECIALNETS
END DESIGN
