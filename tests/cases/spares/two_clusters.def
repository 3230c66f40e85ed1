VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115560 57780 ) ;

ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1200 BY 1 STEP 54 0 ;

COMPONENTS 31 ;
    - _27921_ INVx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - u_lane_0.ring_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 2160 ) N ;
    - FILLER_0_12 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 7128 1080 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 16200 14040 ) N ;
    - spare_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 16362 14040 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 16524 14040 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 16848 14040 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 17172 14040 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 17496 14040 ) N ;
    - spare_00_aoi AOI21x1_ASAP7_75t_L + FIXED ( 17820 14040 ) N ;
    - spare_00_oai OAI21x1_ASAP7_75t_L + FIXED ( 18252 14040 ) N ;
    - spare_00_buf BUFx4_ASAP7_75t_L + FIXED ( 18684 14040 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_L + FIXED ( 19062 14040 ) N ;
    - spare_00_gate ICGx1_ASAP7_75t_L + FIXED ( 20412 14040 ) N ;
    - spare_00_scan AND2x2_ASAP7_75t_L + FIXED ( 21384 14040 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 21708 14040 ) N ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 21870 14040 ) N ;
    - spare_01_inv_0 INVx1_ASAP7_75t_L + FIXED ( 48600 14580 ) FS ;
    - spare_01_inv_1 INVx1_ASAP7_75t_L + FIXED ( 48762 14580 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 48924 14580 ) FS ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 49248 14580 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 49572 14580 ) FS ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 49896 14580 ) FS ;
    - spare_01_aoi AOI21x1_ASAP7_75t_L + FIXED ( 50220 14580 ) FS ;
    - spare_01_oai OAI21x1_ASAP7_75t_L + FIXED ( 50652 14580 ) FS ;
    - spare_01_buf BUFx4_ASAP7_75t_L + FIXED ( 51084 14580 ) FS ;
    - spare_01_flop SDFHx1_ASAP7_75t_L
      + FIXED ( 51462 14580 ) FS ;
    - spare_01_gate ICGx1_ASAP7_75t_L + FIXED ( 52812 14580 ) FS ;
    - spare_01_scan AND2x2_ASAP7_75t_L + FIXED ( 53784 14580 ) FS ;
    - spare_01_tielo TIELOx1_ASAP7_75t_L + FIXED ( 54108 14580 ) FS ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 54270 14580 ) FS ;
END COMPONENTS

NETS 2 ;
    - spare_00_lo ( spare_00_tielo L ) ( spare_00_inv_0 A ) + USE SIGNAL ;
    - spare_01_lo ( spare_01_tielo L ) ( spare_01_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
