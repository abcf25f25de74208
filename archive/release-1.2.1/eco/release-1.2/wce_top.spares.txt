wce_top metal-only ECO on spare cells, summary

Changed register and clock-gate inputs: 11; new registers: 2.

Functions (cut nets of the routed netlist, then the rows of the truth table)

  net _06654_, every reader
    cut: _06654_, reg:\u_apb.held_access$_DFF_P_, _00534_
    rows: 00001110
  u_apb.pready$_DFF_PP0_/D
    cut: eco_269_x, reg:\u_apb.held_access$_DFF_P_, reg:\u_apb.held_issued$_SDFF_PP0_, _00690_, eco_148_y
    rows: 00000000001000001111111111111111
  u_apb.pslverr$_DFFE_PP0P_/D
    cut: eco_271_y, patch:out1, eco_273_y
    rows: 00011111
  u_apb.u_gate_request.u_cell/GATE
    cut: eco_157_y, reg:\u_apb.held_access$_DFF_P_, _00534_
    rows: 00001110
  u_apb.apb_state[0]$_DFF_PP0_/D
    cut: _06662_, reg:\u_apb.held_access$_DFF_P_, eco_148_y, _00534_
    rows: 0000000011111011
  u_apb.request_toggle$_DFFE_PP0P_/D
    cut: _06668_, patch:out3, u_apb.request_toggle
    rows: 01000111
  u_apb.apb_state[1]$_DFF_PP0_/D
    cut: _06665_, patch:out1, patch:out4, eco_148_y
    rows: 1000000011110111
  u_apb.apb_state[2]$_DFF_PP0_/D
    cut: eco_158_y, patch:out1
    rows: 0111
  u_apb.held_access$_DFF_P_/D
    cut: reg:\u_apb.held_access$_DFF_P_, net4601, _00534_, _00532_, eco_148_y, net981, _06665_
    rows: 00000000000000000000000000000000000000000000000000000000011100000000000000000000000000000000000011111111000000000000000011111111
  u_apb.held_issued$_SDFF_PP0_/D
    cut: reg:\u_apb.held_access$_DFF_P_, reg:\u_apb.held_issued$_SDFF_PP0_, eco_157_y, net4601, u_apb.engine_ready, _00532_, _00534_
    rows: 00000000000000000000000000001001000000000000100100000000000010010000000000000000000000000000100000000000000010010000000000001001

Spares used

  spare_10_0     sg13g2_inv_2       gate _044_
  spare_10_1     sg13g2_inv_2       gate _049_
  spare_10_10    sg13g2_sdfrbpq_1   register u_apb.held_access
  spare_10_2     sg13g2_nand2_2     gate _035_
  spare_10_3     sg13g2_nand2_2     gate _041_
  spare_10_4     sg13g2_nor2_2      gate _039_
  spare_10_5     sg13g2_nor2_2      gate _047_
  spare_10_6     sg13g2_a21oi_2     gate _043_
  spare_10_7     sg13g2_o21ai_1     constant 1 for spare_10_10/RESET_B
  spare_10_9     sg13g2_buf_4       repeater of _00532_
  spare_11_0     sg13g2_inv_2       gate _061_
  spare_11_1     sg13g2_inv_2       gate _053_
  spare_11_2     sg13g2_nand2_2     gate _052_
  spare_11_3     sg13g2_nand2_2     gate _045_
  spare_11_4     sg13g2_nor2_2      gate _057_
  spare_11_5     sg13g2_nor2_2      gate _050_
  spare_11_6     sg13g2_a21oi_2     gate _060_
  spare_3_0      sg13g2_inv_2       gate _032_
  spare_3_1      sg13g2_inv_2       gate _034_
  spare_3_2      sg13g2_nand2_2     gate _033_
  spare_3_5      sg13g2_nor2_2      gate _030_
  spare_3_6      sg13g2_a21oi_2     gate _031_
  spare_4_0      sg13g2_inv_2       gate _055_
  spare_4_1      sg13g2_inv_2       gate _058_
  spare_4_10     sg13g2_sdfrbpq_1   register u_apb.held_issued
  spare_4_2      sg13g2_nand2_2     gate _028_
  spare_4_3      sg13g2_nand2_2     gate _038_
  spare_4_4      sg13g2_nor2_2      gate _042_
  spare_4_5      sg13g2_nor2_2      gate _046_
  spare_4_6      sg13g2_a21oi_2     gate _054_
  spare_4_7      sg13g2_o21ai_1     constant 1 for spare_4_10/RESET_B
  spare_4_9      sg13g2_buf_4       repeater of eco_148_y
  spare_5_0      sg13g2_inv_2       gate _040_
  spare_5_1      sg13g2_inv_2       gate _037_
  spare_5_2      sg13g2_nand2_2     gate _029_
  spare_5_3      sg13g2_nand2_2     gate _051_
  spare_5_4      sg13g2_nor2_2      gate _059_
  spare_5_6      sg13g2_a21oi_2     gate _056_
  spare_5_9      sg13g2_buf_4       repeater of _00534_
  spare_9_1      sg13g2_inv_2       gate _036_
  spare_9_3      sg13g2_nand2_2     gate _027_
  spare_9_5      sg13g2_nor2_2      gate _062_
  spare_9_6      sg13g2_a21oi_2     gate _048_

Inputs moved

  _12851_/A_N: _06654_ -> eco12_fix_0
  _12854_/B1: _06654_ -> eco12_fix_0
  _12856_/A2: _06654_ -> eco12_fix_0
  _12864_/B: _06654_ -> eco12_fix_0
  _12867_/A: _06654_ -> eco12_fix_0
  _12900_/B1: _06654_ -> eco12_fix_0
  u_apb.pready$_DFF_PP0_/D: eco_269_x -> eco12_fix_1
  u_apb.pslverr$_DFFE_PP0P_/D: eco_271_y -> eco12_fix_2
  u_apb.u_gate_request.u_cell/GATE: eco_157_y -> eco12_fix_3
  u_apb.apb_state\[0\]$_DFF_PP0_/D: _06662_ -> eco12_fix_4
  u_apb.request_toggle$_DFFE_PP0P_/D: _06668_ -> eco12_fix_5
  u_apb.apb_state\[1\]$_DFF_PP0_/D: _06665_ -> eco12_fix_6
  u_apb.apb_state\[2\]$_DFF_PP0_/D: eco_158_y -> eco12_fix_7
  spare_10_10/D: tie -> eco12_fix_8
  spare_4_10/D: tie -> eco12_fix_9

Clock and scan

  spare_10_10/CLK joins clknet_leaf_11_pclk_free_tap_out: arrival 1.749 ns against the median 1.768 ns, nearest sink or driver 101 um away, 5 loads before
  spare_10_10 joins chain 19 between u_apb.prdata[2]$_DFFE_PP0P_ and u_apb.prdata[1]$_DFFE_PP0P_
  spare_4_10/CLK joins clknet_leaf_10_pclk_free_tap_out: arrival 1.760 ns against the median 1.768 ns, nearest sink or driver 54 um away, 6 loads before
  spare_4_10 joins chain 19 between u_apb.request_data[34]$_DFF_PP0_ and u_apb.request_addr[6]$_DFF_PP0_

Spares left: 147 in 19 islands

  spare_0    1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_1    1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_2    1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_3    1 buf_4, 1 nand2_2, 1 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_4    
  spare_5    1 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_6    1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_7    1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_8    1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_9    1 buf_4, 1 inv_2, 1 nand2_2, 1 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_10   
  spare_11   1 buf_4, 1 o21ai_1, 1 sdfrbpq_1
  spare_12   1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_13   1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_14   1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_15   1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_16   1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_17   1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1
  spare_18   1 a21oi_2, 1 buf_4, 2 inv_2, 2 nand2_2, 2 nor2_2, 1 o21ai_1, 1 sdfrbpq_1

Spares not used

  sg13g2_mux2_2: the outputs of spare_10_8 and spare_5_8 have no access point with the 1.1 wiring held (router message DRT-0073, run r28)
