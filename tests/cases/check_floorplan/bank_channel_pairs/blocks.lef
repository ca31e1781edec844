VERSION 5.8 ;
MACRO merlin_slice
  CLASS BLOCK ;
  SIZE 87.102 BY 58.050 ;
END merlin_slice
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.720 BY 84.000 ;
  PIN wd_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
      RECT 0.000 39.216 0.024 39.240 ;
    END
  END wd_in[0]
END fakeram_256x128
END LIBRARY
