VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - link INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - repeater BUFx2_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - spare_00_flop SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - spare_00_scan AND2x2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - other_clk + NET other_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_leaf ( clock_buffer Y ) ( first CLK ) ( second CLK ) ( spare_00_flop CLK ) ;
    - other_clk ( PIN other_clk ) ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( spare_00_flop SE ) ( spare_00_scan B ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - first_q ( first QN ) ( link A ) ;
    - link_y ( link Y ) ( second SI ) ;
    - second_q ( second QN ) ( repeater A ) ;
    - repeater_y ( repeater Y ) ( spare_00_flop SI ) ;
    - spare_00_qn ( spare_00_flop QN ) ( spare_00_scan A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_00_scan Y ) ;
END NETS
END DESIGN
