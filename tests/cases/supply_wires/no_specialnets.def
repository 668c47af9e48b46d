VERSION 5.8 ;
DESIGN cfeb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
END DESIGN
