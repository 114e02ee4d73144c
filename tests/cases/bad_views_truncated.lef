# ==============================================================================
# bad_views_truncated.lef  Block abstract cut off inside its first pin
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pts
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pts 0 0 ;
  SIZE 2368.8 BY 1701 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 959.9 0 960.1 1 ;
