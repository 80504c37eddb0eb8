# ==========================================================================
# level.def -- small level with one general and one fetch cluster
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 6000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - clkbuf_leaf_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 8000 1350 ) FS ;
    - se_buffer BUFx2_ASAP7_75t_R + PLACED ( 6000 1620 ) N ;
    - u_fetch\[0\].credits\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - u_fetch\[0\].credits\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 1890 ) FS ;
    - _100_ NAND2x1_ASAP7_75t_SL + PLACED ( 14000 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 16000 1350 ) FS ;
    - spare_c000_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 12000 2430 ) FS ;
    - spare_c000_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 12500 2430 ) FS ;
    - spare_c000_NOR2x1_0 NOR2x1_ASAP7_75t_L + PLACED ( 13000 2430 ) FS ;
    - spare_c000_AO21x1_0 AO21x1_ASAP7_75t_L + PLACED ( 13500 2430 ) FS ;
    - spare_c000_AO22x1_0 AO22x1_ASAP7_75t_L + PLACED ( 12000 2700 ) N ;
    - spare_c000_OA22x2_0 OA22x2_ASAP7_75t_L + PLACED ( 12800 2700 ) N ;
    - spare_c000_XOR2x1_0 XOR2x1_ASAP7_75t_L + PLACED ( 13800 2700 ) N ;
    - spare_c000_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 12000 2970 ) FS ;
    - spare_c000_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 14800 2970 ) FS ;
    - spare_c000_TIELOx1_1 TIELOx1_ASAP7_75t_L + PLACED ( 15200 2970 ) FS ;
    - spare_c000_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 15600 2970 ) FS ;
    - spare_f000_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 11000 3240 ) N ;
    - spare_f000_INVx1_1 INVx1_ASAP7_75t_L + PLACED ( 11300 3240 ) N ;
    - spare_f000_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 11600 3240 ) N ;
    - spare_f000_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 11900 3240 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + PLACED ( 20300 1080 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + PLACED ( 20400 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 28000 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
    - scan_out[0] + NET n_q1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4000 42 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 29000 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 29000 1890 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 29000 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 29000 1620 ) ;
END SPECIALNETS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_leaf_0_core_clk A ) + USE CLOCK ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( u_fetch\[0\].credits\[0\]$_SDFF_PP0_ CLK )
      ( u_fetch\[0\].credits\[1\]$_SDFF_PP0_ CLK ) ( spare_c000_SDFHx1_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( se_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( se_buffer Y ) ( u_fetch\[0\].credits\[0\]$_SDFF_PP0_ SE ) ( u_fetch\[0\].credits\[1\]$_SDFF_PP0_ SE )
      ( spare_c000_SDFHx1_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fetch\[0\].credits\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - n_q0 ( u_fetch\[0\].credits\[0\]$_SDFF_PP0_ QN ) ( _100_ A ) ( spare_c000_SDFHx1_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 10500 1200 ) ( 12300 * )
      NEW M1 ( 10500 1200 ) VIA12 ;
    - spare_c000_SDFHx1_0_scan_qn ( spare_c000_SDFHx1_0 QN ) ( u_fetch\[0\].credits\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - n_q1 ( u_fetch\[0\].credits\[1\]$_SDFF_PP0_ QN ) ( _101_ A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( _100_ B ) + USE SIGNAL ;
    - n_d0 ( _100_ Y ) ( u_fetch\[0\].credits\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - n_d1 ( _101_ Y ) ( u_fetch\[0\].credits\[1\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - spare_c000_low0 ( spare_c000_TIELOx1_0 L ) ( spare_c000_INVx1_0 A ) ( spare_c000_NAND2x1_0 A ) ( spare_c000_NAND2x1_0 B )
      ( spare_c000_NOR2x1_0 A ) ( spare_c000_NOR2x1_0 B ) ( spare_c000_AO21x1_0 A1 ) ( spare_c000_AO21x1_0 A2 )
      ( spare_c000_AO21x1_0 B ) ( spare_c000_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_c000_low1 ( spare_c000_TIELOx1_1 L )
      ( spare_c000_AO22x1_0 A1 ) ( spare_c000_AO22x1_0 A2 ) ( spare_c000_AO22x1_0 B1 ) ( spare_c000_AO22x1_0 B2 )
      ( spare_c000_OA22x2_0 A1 ) ( spare_c000_OA22x2_0 A2 ) ( spare_c000_OA22x2_0 B1 ) ( spare_c000_OA22x2_0 B2 )
      ( spare_c000_XOR2x1_0 A ) ( spare_c000_XOR2x1_0 B ) + USE SIGNAL ;
    - spare_f000_low0 ( spare_f000_TIELOx1_0 L ) ( spare_f000_INVx1_0 A ) ( spare_f000_INVx1_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
