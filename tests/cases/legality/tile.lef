# ============================================================================
# tile.lef : small L-shaped cover tile for the legality check's cases
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO drp_tile
  CLASS COVER ;
  ORIGIN 0 0 ;
  SIZE 5.4 BY 5.4 ;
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
