VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
NETS 1 ;
    - clknet_leaf_0_ring_clk ( _104_ CLK ) ( spare_00_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 3834 1521 ) ( 3915 * )
      NEW M3 ( 3915 1521 ) ( * 1602 )
      NEW M4 ( 3915 1602 ) ( 5454 * )
      NEW M3 ( 5454 1521 ) ( * 1602 )
      NEW M2 ( 5454 1521 ) ( 5481 * )
      NEW M3 ( 3915 1602 ) VIA34
      NEW M3 ( 5454 1602 ) VIA34
      NEW M2 ( 3915 1521 ) VIA23
      NEW M2 ( 5454 1521 ) VIA23
      NEW M1 ( 3834 1521 ) VIA12
      NEW M1 ( 5481 1521 ) VIA12 ;
END NETS
END DESIGN
