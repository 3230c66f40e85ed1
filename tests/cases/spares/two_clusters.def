VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 115560 57780 ) ;

COMPONENTS 29 ;
    - _27921_ INVx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
    - u_lane_0.ring_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 2160 ) N ;
    - FILLER_0_12 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 7128 1080 ) N ;
    - spare_00_inv_0 INVx1_ASAP7_75t_L + SOURCE USER + FIXED ( 16200 14040 ) N ;
    - spare_00_inv_1 INVx1_ASAP7_75t_L + SOURCE USER + FIXED ( 16362 14040 ) N ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 16524 14040 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 16794 14040 ) N ;
    - spare_00_nor2_0 NOR2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 17064 14040 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 17334 14040 ) N ;
    - spare_00_aoi AOI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 17604 14040 ) N ;
    - spare_00_oai OAI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 17874 14040 ) N ;
    - spare_00_buf BUFx4_ASAP7_75t_L + SOURCE USER + FIXED ( 18144 14040 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_L + SOURCE USER + FIXED ( 18414 14040 ) N ;
    - spare_00_gate ICGx1_ASAP7_75t_L + SOURCE USER + FIXED ( 19548 14040 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + SOURCE USER + FIXED ( 20358 14040 ) N ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_L + SOURCE USER + FIXED ( 20466 14040 ) N ;
    - spare_01_inv_0 INVx1_ASAP7_75t_L + SOURCE USER + FIXED ( 48600 14580 ) FS ;
    - spare_01_inv_1 INVx1_ASAP7_75t_L + SOURCE USER + FIXED ( 48762 14580 ) FS ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 48924 14580 ) FS ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 49194 14580 ) FS ;
    - spare_01_nor2_0 NOR2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 49464 14580 ) FS ;
    - spare_01_nor2_1 NOR2x1_ASAP7_75t_L + SOURCE USER + FIXED ( 49734 14580 ) FS ;
    - spare_01_aoi AOI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 50004 14580 ) FS ;
    - spare_01_oai OAI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 50274 14580 ) FS ;
    - spare_01_buf BUFx4_ASAP7_75t_L + SOURCE USER + FIXED ( 50544 14580 ) FS ;
    - spare_01_flop SDFHx1_ASAP7_75t_L + SOURCE USER
      + FIXED ( 50814 14580 ) FS ;
    - spare_01_gate ICGx1_ASAP7_75t_L + SOURCE USER + FIXED ( 51948 14580 ) FS ;
    - spare_01_tielo TIELOx1_ASAP7_75t_L + SOURCE USER + FIXED ( 52758 14580 ) FS ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_L + SOURCE USER + FIXED ( 52866 14580 ) FS ;
END COMPONENTS

NETS 2 ;
    - spare_00_lo ( spare_00_tielo L ) ( spare_00_inv_0 A ) ;
    - spare_01_lo ( spare_01_tielo L ) ( spare_01_inv_0 A ) ;
END NETS
END DESIGN
