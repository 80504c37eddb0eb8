# ==========================================================================
# bseq_part.def -- partition with half of its cells SLVT
# ==========================================================================
VERSION 5.8 ;
DESIGN bseq_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 272160 42120 ) ;
COMPONENTS 5 ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_first INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- u_second NAND2x1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
- u_third INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- u_fourth NAND2x1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
