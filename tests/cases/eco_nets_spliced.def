# generated-by: the route of the changed nets
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 7 ;
    - u1 INVx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u3 INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u4 NAND2xp33_ASAP7_75t_L + PLACED ( 5000 4320 ) N ;
    - u5 INVx1_ASAP7_75t_L + PLACED ( 2000 5940 ) N ;
    - u6 NAND2xp33_ASAP7_75t_L + PLACED ( 7000 5940 ) N ;
    - u7 INVx1_ASAP7_75t_L + PLACED ( 6500 1890 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 ) ;
END SPECIALNETS
NETS 4 ;
    - added ( u7 Y ) ( u4 B ) + USE SIGNAL
      + ROUTED M2 ( 6000 2000 ) ( 6500 * ) ;
    - held_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 3000 1000 ) VIA12 ;
    - swapped ( u3 Y ) ( u4 B ) + USE SIGNAL
      + ROUTED M3 ( 5000 1000 ) ( * 4500 )
      NEW M2 ( 5000 1000 ) VIA23 ;
    - held_b ( u5 Y ) ( u6 B ) + USE SIGNAL
      + ROUTED M4 ( 2000 6000 ) ( 7000 * ) ;
END NETS
END DESIGN
