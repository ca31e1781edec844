VERSION 5.8 ;
DESIGN merlin_oit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 16000 ) ;
END DESIGN
