VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 120 BY 1 STEP 54 0 ;
VIAS 2 ;
    - via1_2_120_18_1_3_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3  ;
    - via4_5_120_288_1_2_58_322 + VIARULE M5_M4 + CUTSIZE 24 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 48 0 0 48  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 10 ;
    - FILLER_0_30 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 2646 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - _102_ NAND2x1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - _103_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - _104_ SDFHx1_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
    - clkbuf_leaf_0_ring_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1296 1350 ) FS ;
    - spare_00_flop SDFHx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 5400 1350 ) FS ;
    - spare_00_lo TIELOx1_ASAP7_75t_L + SOURCE DIST + FIXED ( 5940 1080 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_L + SOURCE DIST + FIXED ( 5400 1080 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_L + SOURCE DIST + FIXED ( 6480 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 1512 60 ) N ;
    - ring_rd + NET ring_rd + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 4536 60 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 7560 1350 )
      NEW M5 120 + SHAPE STRIPE ( 7020 1080 ) ( 7020 3240 )
      NEW M1 0 + SHAPE STRIPE ( 7020 1350 ) via1_2_120_18_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 7020 1350 ) via4_5_120_288_1_2_58_322 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 7560 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 7560 1620 ) ;
END SPECIALNETS
NETS 7 ;
    - _201_ ( _101_ Y ) ( _102_ A ) + USE SIGNAL
      + ROUTED M2 ( 2241 1197 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 2241 1197 ) ( 2781 * )
      NEW M1 ( 2241 1197 ) VIA12
      NEW M1 ( 2781 1197 ) VIA12 ;
    - _202_ ( _102_ Y ) ( _103_ D ) + USE SIGNAL
      + ROUTED M2 ( 2862 1125 ) ( 3942 * )
      NEW M1 ( 2862 1125 ) VIA12
      NEW M1 ( 3942 1125 ) VIA12 ;
    - _203_ ( _103_ QN ) ( PIN ring_rd ) + USE SIGNAL
      + ROUTED M5 ( 4536 0 ) ( * 1260 )
      NEW M4 ( 4428 1260 ) ( 4536 * )
      NEW M3 ( 4428 1170 ) ( * 1260 )
      NEW M2 ( 4401 1170 ) ( 4428 * )
      NEW M4 ( 4536 1260 ) VIA45
      NEW M3 ( 4428 1260 ) VIA34
      NEW M2 ( 4428 1170 ) VIA23
      NEW M1 ( 4401 1170 ) VIA12 ;
    - clknet_leaf_0_ring_clk ( clkbuf_leaf_0_ring_clk Y ) ( _103_ CLK ) ( _104_ CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 ( 1593 1467 ) RECT ( 5 -9 23 9 ) 
      NEW M4 ( 1593 1332 ) ( 3861 * )
      NEW M3 ( 1593 1332 ) ( * 1467 )
      NEW M3 ( 3861 1197 ) ( * 1332 )
      NEW M3 ( 3861 1332 ) ( * 1521 )
      NEW M2 TAPER ( 3834 1197 ) ( 3861 * )
      NEW M2 TAPER ( 3834 1521 ) ( 3861 * )
      NEW M3 ( 1593 1332 ) VIA34
      NEW M3 ( 3861 1332 ) VIA34
      NEW M2 ( 1593 1467 ) VIA23
      NEW M2 ( 3861 1197 ) VIA23
      NEW M2 ( 3861 1521 ) VIA23
      NEW M1 TAPER ( 1593 1467 ) VIA12
      NEW M1 TAPER ( 3834 1197 ) VIA12
      NEW M1 TAPER ( 3834 1521 ) VIA12 ;
    - ring_clk ( PIN ring_clk ) ( clkbuf_leaf_0_ring_clk A ) + USE CLOCK
      + ROUTED M5 ( 1512 0 ) ( * 1404 )
      NEW M4 ( 1404 1404 ) ( 1512 * )
      NEW M3 ( 1404 1404 ) ( * 1467 )
      NEW M2 ( 1377 1467 ) ( 1404 * )
      NEW M4 ( 1512 1404 ) VIA45
      NEW M3 ( 1404 1404 ) VIA34
      NEW M2 ( 1404 1467 ) VIA23
      NEW M1 ( 1377 1467 ) VIA12 ;
    - spare_00_lo ( spare_00_lo L ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 5481 1143 ) ( 6021 * )
      NEW M2 ( 5427 1143 ) ( 5481 * )
      NEW M1 ( 5427 1143 ) VIA12
      NEW M1 ( 5481 1143 ) VIA12
      NEW M1 ( 6021 1143 ) VIA12 ;
    - spare_00_qn ( spare_00_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
