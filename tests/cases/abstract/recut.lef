VERSION 5.7 ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 80 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER met3 ;
        RECT 0 10 0.5 10.3 ;
    END
  END a
  OBS
      LAYER li1 ;
        RECT 1 1 99 79 ;
      LAYER met2 ;
        RECT 5 5 30 40 ;
        RECT 30 5 50 40 ;
      LAYER met3 ;
        RECT 2 20 98 30 ;
  END
END block
END LIBRARY
