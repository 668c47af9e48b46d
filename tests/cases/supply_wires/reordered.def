VERSION 5.8 ;
DESIGN cfeb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10000 54400 ) ( 190000 54400 )
      NEW met5 1600 + SHAPE STRIPE ( 10000 54400 ) ( 190000 54400 )
      NEW met4 1600 + SHAPE STRIPE ( 41050 10000 ) ( 41050 90000 )
      NEW met1 0 + SHAPE STRIPE ( 41050 54400 ) via2_3_1600_480_1_5_320_320
      NEW met4 0 + SHAPE STRIPE ( 41050 54400 ) via5_6_1740_1600_1_1_1600_1600 ;
    - VSS ( PIN VSS ) ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met4 0 + SHAPE STRIPE ( 81050 27200 ) via5_6_1740_1600_1_1_1600_1600
      NEW met1 0 + SHAPE STRIPE ( 81050 27200 ) via2_3_1600_480_1_5_320_320
      NEW met4 1600 + SHAPE STRIPE ( 81050 10000 ) ( * 90000 )
      NEW met5 1600 + SHAPE STRIPE ( 10000 27200 ) ( 190000 * )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10000 27200 ) ( 190000 27200 ) ;
END SPECIALNETS
END DESIGN
