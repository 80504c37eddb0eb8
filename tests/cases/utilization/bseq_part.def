# ==========================================================================
# bseq_part.def -- partition rows holding two cells
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bseq_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272160 42120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_first INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_second INVx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 136080 0 ) N ;
END PINS
END DESIGN
