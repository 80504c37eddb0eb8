# ==========================================================================
# bseq_top.def -- top with no SLVT cells
# ==========================================================================
VERSION 5.8 ;
DESIGN bseq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 297540 297540 ) ;
COMPONENTS 4 ;
- u_part0 bseq_part + FIXED ( 12690 252720 ) N ;
- u_table fakeram_256x64 + FIXED ( 82670 106640 ) N ;
- u_first INVx1_ASAP7_75t_L + PLACED ( 2700 2700 ) N ;
- u_second BUFx2_ASAP7_75t_L + PLACED ( 3780 2700 ) N ;
END COMPONENTS
END DESIGN
