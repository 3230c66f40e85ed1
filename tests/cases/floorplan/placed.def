VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 coresite 1000 1000 N DO 180 BY 1 STEP 100 0 ;
ROW ROW_1 coresite 1000 1500 FS DO 180 BY 1 STEP 100 0 ;
ROW ROW_2 coresite 1000 2000 N DO 180 BY 1 STEP 100 0 ;
ROW ROW_3 coresite 1000 2500 FS DO 180 BY 1 STEP 100 0 ;
ROW ROW_4 coresite 1000 3000 N DO 180 BY 1 STEP 100 0 ;
ROW ROW_5 coresite 1000 3500 FS DO 180 BY 1 STEP 100 0 ;
ROW ROW_6 coresite 1000 4000 N DO 180 BY 1 STEP 100 0 ;
ROW ROW_7 coresite 1000 4500 FS DO 180 BY 1 STEP 100 0 ;
ROW ROW_8_west coresite 1000 5000 N DO 28 BY 1 STEP 100 0 ;
ROW ROW_8_east coresite 8200 5000 N DO 108 BY 1 STEP 100 0 ;
ROW ROW_9_west coresite 1000 5500 FS DO 28 BY 1 STEP 100 0 ;
ROW ROW_9_east coresite 8200 5500 FS DO 108 BY 1 STEP 100 0 ;
ROW ROW_10_west coresite 1000 6000 N DO 28 BY 1 STEP 100 0 ;
ROW ROW_10_east coresite 8200 6000 N DO 108 BY 1 STEP 100 0 ;
ROW ROW_11_west coresite 1000 6500 FS DO 28 BY 1 STEP 100 0 ;
ROW ROW_11_east coresite 8200 6500 FS DO 108 BY 1 STEP 100 0 ;
ROW ROW_12_west coresite 1000 7000 N DO 43 BY 1 STEP 100 0 ;
ROW ROW_12_east coresite 6700 7000 N DO 123 BY 1 STEP 100 0 ;
ROW ROW_13_west coresite 1000 7500 FS DO 43 BY 1 STEP 100 0 ;
ROW ROW_13_east coresite 6700 7500 FS DO 123 BY 1 STEP 100 0 ;
ROW ROW_14_west coresite 1000 8000 N DO 43 BY 1 STEP 100 0 ;
ROW ROW_14_east coresite 6700 8000 N DO 123 BY 1 STEP 100 0 ;
ROW ROW_15_west coresite 1000 8500 FS DO 43 BY 1 STEP 100 0 ;
ROW ROW_15_east coresite 6700 8500 FS DO 123 BY 1 STEP 100 0 ;
COMPONENTS 5 ;
    - flop\[0\] SDFHx1_TEST + PLACED ( 3000 2000 ) N ;
    - flop\[1\] SDFHx1_TEST + PLACED ( 9000 2000 ) N ;
    - out_buffer BUFx2_TEST + PLACED ( 17000 4000 ) N ;
    - tap_0 TAPCELL_TEST + FIXED ( 1000 1000 ) N ;
    - tap_1 TAPCELL_TEST + FIXED ( 1000 1500 ) FS ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9000 -72 ) ( 9000 72 )
        + FIXED ( 10000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9000 -72 ) ( 9000 72 )
        + FIXED ( 10000 7000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 9958 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2500 ) N ;
    - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 4500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 9958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16000 9958 ) N ;
END PINS
BLOCKAGES 6 ;
    - PLACEMENT RECT ( 4000 5000 ) ( 8000 7000 ) RECT ( 5500 7000 ) ( 6500 10000 ) ;
    - LAYER M1 RECT ( 4000 5000 ) ( 8000 7000 ) RECT ( 5500 7000 ) ( 6500 10000 ) ;
    - LAYER M2 RECT ( 4000 5000 ) ( 8000 7000 ) RECT ( 5500 7000 ) ( 6500 10000 ) ;
    - LAYER M3 RECT ( 4000 5000 ) ( 8000 7000 ) RECT ( 5500 7000 ) ( 6500 10000 ) ;
    - LAYER M4 RECT ( 4000 5000 ) ( 8000 7000 ) RECT ( 5500 7000 ) ( 6500 10000 ) ;
    - LAYER M5 RECT ( 4000 5000 ) ( 8000 7000 ) RECT ( 5500 7000 ) ( 6500 10000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 144 + SHAPE STRIPE ( 1000 5000 ) ( 19000 5000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 144 + SHAPE STRIPE ( 1000 7000 ) ( 19000 7000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( flop\[0\] CLK ) ( flop\[1\] CLK ) + USE SIGNAL
      + ROUTED M5 ( 10000 9958 ) ( * 8000 ) VIA56
      NEW M6 ( 10000 8000 ) ( 3200 8000 )
      NEW M5 ( 3200 8000 ) ( * 2200 )
      NEW M5 ( 9200 8000 ) ( * 2200 )
      NEW M5 ( 3200 8000 ) VIA56
      NEW M5 ( 9200 8000 ) VIA56 ;
    - in_a ( PIN in_a ) ( flop\[0\] D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop\[0\] SI ) + USE SIGNAL ;
    - first ( flop\[0\] QN ) ( flop\[1\] D ) ( flop\[1\] SI ) + USE SIGNAL
      + ROUTED M2 ( 3800 2250 ) ( 9200 * ) ;
    - second ( flop\[1\] QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
