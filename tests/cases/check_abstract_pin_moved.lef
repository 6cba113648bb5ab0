VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO nde_top
  CLASS BLOCK ;
  FOREIGN nde_top 0 0 ;
  ORIGIN 0 0 ;
  SIZE 1600 BY 1000 ;
  PIN raster_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 409.87 0.72 410.13 ;
    END
  END raster_data[0]
  PIN head_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 1599.28 799.87 1600 800.13 ;
    END
  END head_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 18.9 7.56 21.1 992.44 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 58.9 7.56 61.1 992.44 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 1120 1000 ;
      RECT 1120 500 1600 1000 ;
    LAYER Metal2 ;
      RECT 0 0 1120 1000 ;
      RECT 1120 500 1600 1000 ;
    LAYER Metal3 ;
      RECT 0 0 1120 1000 ;
      RECT 1120 500 1600 1000 ;
    LAYER Metal4 ;
      RECT 0 0 1120 1000 ;
      RECT 1120 500 1600 1000 ;
    LAYER Metal5 ;
      RECT 0 0 1600 1000 ;
    LAYER TopMetal1 ;
      RECT 0 0 1600 1000 ;
  END
END nde_top

END LIBRARY
