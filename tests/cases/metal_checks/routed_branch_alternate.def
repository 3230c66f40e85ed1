VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
NETS 1 ;
    - clknet_leaf_0_ring_clk ( _103_ CLK ) ( spare_00_flop CLK ) + USE CLOCK
      + ROUTED M2 ( 3834 1188 ) ( 3888 * )
      NEW M3 ( 3888 1188 ) ( * 1566 )
      NEW M4 ( 3888 1566 ) ( 5454 * )
      NEW M3 ( 5454 1521 ) ( * 1566 )
      NEW M2 ( 5454 1521 ) ( 5481 * )
      NEW M3 ( 3888 1566 ) VIA34
      NEW M3 ( 5454 1566 ) VIA34
      NEW M2 ( 3888 1188 ) VIA23
      NEW M2 ( 5454 1521 ) VIA23
      NEW M1 ( 3834 1188 ) VIA12
      NEW M1 ( 5481 1521 ) VIA12 ;
END NETS
END DESIGN
