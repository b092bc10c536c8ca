VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 ) ;
END SPECIALNETS
NETS 3 ;
    - held_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 3000 1000 ) VIA12 ;
    - swapped ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 5000 1000 ) ( * 4000 )
      NEW M2 ( 5000 1000 ) VIA23 ;
    - held_b ( u5 Y ) ( u6 B ) + USE SIGNAL
      + ROUTED M4 ( 2000 6000 ) ( 7000 * ) ;
END NETS
END DESIGN
