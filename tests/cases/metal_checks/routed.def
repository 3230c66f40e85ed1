VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
NETS 4 ;
    - _202_ ( _102_ Y ) ( spare_00_nor2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2862 1107 ) ( 2943 * )
      NEW M3 ( 2943 1017 ) ( * 1107 )
      NEW M4 ( 2943 1017 ) ( 5427 * )
      NEW M3 ( 5427 1017 ) ( * 1116 )
      NEW M3 ( 2943 1017 ) VIA34
      NEW M3 ( 5427 1017 ) VIA34
      NEW M2 ( 2943 1107 ) VIA23
      NEW M2 ( 5427 1116 ) VIA23
      NEW M1 ( 2862 1107 ) VIA12
      NEW M1 ( 5427 1116 ) VIA12 ;
    - metal_commit_write ( spare_00_nor2_0 Y ) ( _103_ D ) + USE SIGNAL
      + ROUTED M2 ( 5535 1152 ) ( 5562 * )
      NEW M3 ( 5562 1152 ) ( * 1242 )
      NEW M4 ( 3942 1242 ) ( 5562 * )
      NEW M3 ( 3942 1125 ) ( * 1242 )
      NEW M2 ( 3915 1125 ) ( 3942 * )
      NEW M3 ( 5562 1242 ) VIA34
      NEW M3 ( 3942 1242 ) VIA34
      NEW M2 ( 5562 1152 ) VIA23
      NEW M2 ( 3942 1125 ) VIA23
      NEW M1 ( 5535 1152 ) VIA12
      NEW M1 ( 3915 1125 ) VIA12 ;
    - spare_00_lo ( spare_00_lo L ) ( spare_00_nor2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 5481 1143 ) ( 6021 * )
      NEW M1 ( 5481 1143 ) VIA12
      NEW M1 ( 6021 1143 ) VIA12 ;
    - spare_00_qn ( spare_00_flop QN ) ( _104_ SI ) + USE SIGNAL
      + ROUTED M2 ( 5913 1431 ) ( 5940 * )
      NEW M3 ( 5940 1431 ) ( * 1692 )
      NEW M4 ( 3807 1692 ) ( 5940 * )
      NEW M3 ( 3807 1476 ) ( * 1692 )
      NEW M2 ( 3780 1476 ) ( 3807 * )
      NEW M3 ( 5940 1692 ) VIA34
      NEW M3 ( 3807 1692 ) VIA34
      NEW M2 ( 5940 1431 ) VIA23
      NEW M2 ( 3807 1476 ) VIA23
      NEW M1 ( 5913 1431 ) VIA12
      NEW M1 ( 3780 1476 ) VIA12 ;
END NETS
END DESIGN
