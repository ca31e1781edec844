VERSION 5.8 ;
DESIGN merlin_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
END DESIGN
