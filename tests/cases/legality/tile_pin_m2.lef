# ============================================================================
# tile_pin_m2.lef : the cases' tile with a signal pin on M2
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO drp_tile
  CLASS COVER ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 5.4 ;
  PIN link_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 2.7 2.7 2.718 2.8 ;
    END
  END link_in
  OBS
    LAYER M1 ;
     RECT 0 0 5.4 2.7 ;
     RECT 0 2.7 2.7 5.4 ;
    LAYER M2 ;
     RECT 0 0 5.4 2.7 ;
     RECT 0 2.7 2.7 5.4 ;
  END
END drp_tile

END LIBRARY
