cell spare_00_inv_0 INVx1_ASAP7_75t_L 12312 9450 MX FIRM
pin spare_00_inv_0 A spare_00_lo
pin spare_00_inv_0 Y -
cell spare_00_nor2_0 NOR2x1_ASAP7_75t_L 12474 9450 MX FIRM
pin spare_00_nor2_0 A spare_00_hi
pin spare_00_nor2_0 B spare_00_hi
pin spare_00_nor2_0 Y -
cell spare_00_flop SDFHx1_ASAP7_75t_L 12798 9450 MX FIRM
pin spare_00_flop CLK spare_00_gclk
pin spare_00_flop D spare_00_lo
pin spare_00_flop QN spare_00_qn
pin spare_00_flop SE scan_en
pin spare_00_flop SI _14205_
cell spare_00_gate ICGx1_ASAP7_75t_L 14148 9450 MX FIRM
pin spare_00_gate CLK clknet_leaf_12_clk
pin spare_00_gate ENA spare_00_lo
pin spare_00_gate GCLK spare_00_gclk
pin spare_00_gate SE scan_en
cell spare_00_tielo TIELOx1_ASAP7_75t_L 15120 9450 MX FIRM
pin spare_00_tielo L spare_00_lo
cell spare_00_tiehi TIEHIx1_ASAP7_75t_L 15282 9450 MX FIRM
pin spare_00_tiehi H spare_00_hi
net spare_00_gclk spare_00_flop/CLK spare_00_gate/GCLK
net spare_00_hi spare_00_nor2_0/A spare_00_nor2_0/B spare_00_tiehi/H
net spare_00_lo spare_00_flop/D spare_00_gate/ENA spare_00_inv_0/A spare_00_tielo/L
net spare_00_qn spare_00_flop/QN hold20117/A
load spare_00_qn u_feeder.g_group\[5\].first_group\[12\]$_DFF_P_/SI
root _14205_ -
root clknet_leaf_12_clk port clk
root scan_en port scan_en
