wce_top ECO patch, summary

Netlists (sha256)

  routed, released        dbcf4aa5a776d434a4a3cd9b85b316e77e8615521605a609998bdeee06977f30
  synthesized, released   40d33a9b1a5267e24bb40e45a00ddf62ef73571f54b57762388253368c77cbe0
  synthesized, new        7118125cf13228c8ba93aa85c02bb1850fb7845a6d07f2282089e10f3772c15f

Names in the patch are spelled as in the Verilog netlists: an escaped name keeps its backslash, and a
bus bit of a port, net or pin is written name[index].

Size

The patch adds 468 cells (37 registers and 431 gates) and 468 nets, and it rewires 188 routed
instances.

900 endpoints read a different structure in the two syntheses. 726 of them compute the same function
of the same registers, inputs and macro outputs in both, shown with decision diagrams, and stay as
routed: synthesis only restructured their logic. The other 174 are patched as changed
(u_apb.stop_req$_DFFE_PP0P_/D among them, for which the diagrams grew past their limit). The 37 new
registers bring 111 new endpoints.

In the cones of these endpoints 38 nets were found in the routed netlist by structure, 47 by
function, 13 as complements behind a new inverter and 231 at registers, ports and macros. 257 routed
gates that feed a changed endpoint alone were kept and rewired at the inputs that changed. The rest
is copied from the new synthesis.

The patch leaves 355 routed cells unread (222 of them gates of the released synthesis, the rest
buffers and inverters of the layout), which the layout stage leaves in place, as it moves and
removes no released cell. Net of those gates the logic grows by 209 cells, against 186 in the new
synthesis.

Endpoints

  changed                   174
  new                       111
  removed                     0
  restructured only         726

Changed endpoints

  u_apb.apb_state[0]$_DFF_PP0_/D
  u_apb.apb_state[1]$_DFF_PP0_/D
  u_apb.apb_state[2]$_DFF_PP0_/D
  u_apb.arm_req$_DFFE_PP0P_/D
  u_apb.clear_pulse$_DFF_PP0_/D
  u_apb.cmp_delay[0]$_DFFE_PP0P_/D
  u_apb.cmp_delay[1]$_DFFE_PP0P_/D
  u_apb.cmp_delay[2]$_DFFE_PP1P_/D
  u_apb.cmp_delay[3]$_DFFE_PP0P_/D
  u_apb.cnt_sel[0]$_DFFE_PP0P_/D
  u_apb.cnt_sel[1]$_DFFE_PP0P_/D
  u_apb.cnt_sel[2]$_DFFE_PP0P_/D
  u_apb.cnt_sel[3]$_DFFE_PP0P_/D
  u_apb.cnt_sel[4]$_DFFE_PP0P_/D
  u_apb.cnt_sel[5]$_DFFE_PP0P_/D
  u_apb.engine_state[0]$_DFFE_PP0P_/D
  u_apb.engine_state[1]$_DFFE_PP0P_/D
  u_apb.engine_state[2]$_DFFE_PP0P_/D
  u_apb.prdata[0]$_DFFE_PP0P_/D
  u_apb.prdata[10]$_DFFE_PP0P_/D
  u_apb.prdata[11]$_DFFE_PP0P_/D
  u_apb.prdata[12]$_DFFE_PP0P_/D
  u_apb.prdata[13]$_DFFE_PP0P_/D
  u_apb.prdata[14]$_DFFE_PP0P_/D
  u_apb.prdata[15]$_DFFE_PP0P_/D
  u_apb.prdata[16]$_DFFE_PP0P_/D
  u_apb.prdata[17]$_DFFE_PP0P_/D
  u_apb.prdata[18]$_DFFE_PP0P_/D
  u_apb.prdata[19]$_DFFE_PP0P_/D
  u_apb.prdata[1]$_DFFE_PP0P_/D
  u_apb.prdata[20]$_DFFE_PP0P_/D
  u_apb.prdata[21]$_DFFE_PP0P_/D
  u_apb.prdata[22]$_DFFE_PP0P_/D
  u_apb.prdata[23]$_DFFE_PP0P_/D
  u_apb.prdata[24]$_DFFE_PP0P_/D
  u_apb.prdata[25]$_DFFE_PP0P_/D
  u_apb.prdata[26]$_DFFE_PP0P_/D
  u_apb.prdata[27]$_DFFE_PP0P_/D
  u_apb.prdata[28]$_DFFE_PP0P_/D
  u_apb.prdata[29]$_DFFE_PP0P_/D
  u_apb.prdata[2]$_DFFE_PP0P_/D
  u_apb.prdata[30]$_DFFE_PP0P_/D
  u_apb.prdata[31]$_DFFE_PP0P_/D
  u_apb.prdata[3]$_DFFE_PP0P_/D
  u_apb.prdata[4]$_DFFE_PP0P_/D
  u_apb.prdata[5]$_DFFE_PP0P_/D
  u_apb.prdata[6]$_DFFE_PP0P_/D
  u_apb.prdata[7]$_DFFE_PP0P_/D
  u_apb.prdata[8]$_DFFE_PP0P_/D
  u_apb.prdata[9]$_DFFE_PP0P_/D
  u_apb.pready$_DFF_PP0_/D
  u_apb.pslverr$_DFFE_PP0P_/D
  u_apb.reply_data[0]$_DFF_PP0_/D
  u_apb.reply_data[10]$_DFF_PP0_/D
  u_apb.reply_data[11]$_DFF_PP0_/D
  u_apb.reply_data[12]$_DFF_PP0_/D
  u_apb.reply_data[13]$_DFF_PP0_/D
  u_apb.reply_data[14]$_DFF_PP0_/D
  u_apb.reply_data[15]$_DFF_PP0_/D
  u_apb.reply_data[16]$_DFF_PP0_/D
  u_apb.reply_data[17]$_DFF_PP0_/D
  u_apb.reply_data[18]$_DFF_PP0_/D
  u_apb.reply_data[19]$_DFF_PP0_/D
  u_apb.reply_data[1]$_DFF_PP0_/D
  u_apb.reply_data[20]$_DFF_PP0_/D
  u_apb.reply_data[21]$_DFF_PP0_/D
  u_apb.reply_data[22]$_DFF_PP0_/D
  u_apb.reply_data[23]$_DFF_PP0_/D
  u_apb.reply_data[24]$_DFF_PP0_/D
  u_apb.reply_data[25]$_DFF_PP0_/D
  u_apb.reply_data[26]$_DFF_PP0_/D
  u_apb.reply_data[27]$_DFF_PP0_/D
  u_apb.reply_data[28]$_DFF_PP0_/D
  u_apb.reply_data[29]$_DFF_PP0_/D
  u_apb.reply_data[2]$_DFF_PP0_/D
  u_apb.reply_data[30]$_DFF_PP0_/D
  u_apb.reply_data[31]$_DFF_PP0_/D
  u_apb.reply_data[3]$_DFF_PP0_/D
  u_apb.reply_data[4]$_DFF_PP0_/D
  u_apb.reply_data[5]$_DFF_PP0_/D
  u_apb.reply_data[6]$_DFF_PP0_/D
  u_apb.reply_data[7]$_DFF_PP0_/D
  u_apb.reply_data[8]$_DFF_PP0_/D
  u_apb.reply_data[9]$_DFF_PP0_/D
  u_apb.reply_error$_DFFE_PP0P_/D
  u_apb.request_kind[0]$_DFF_PP0_/D
  u_apb.request_kind[1]$_DFF_PP0_/D
  u_apb.request_kind[2]$_DFF_PP0_/D
  u_apb.request_toggle$_DFFE_PP0P_/D
  u_apb.stop_req$_DFFE_PP0P_/D
  u_apb.table_data0[0]$_DFF_PP0_/D
  u_apb.table_data0[10]$_DFF_PP0_/D
  u_apb.table_data0[11]$_DFF_PP0_/D
  u_apb.table_data0[12]$_DFF_PP0_/D
  u_apb.table_data0[13]$_DFF_PP0_/D
  u_apb.table_data0[14]$_DFF_PP0_/D
  u_apb.table_data0[15]$_DFF_PP0_/D
  u_apb.table_data0[16]$_DFF_PP0_/D
  u_apb.table_data0[17]$_DFF_PP0_/D
  u_apb.table_data0[18]$_DFF_PP0_/D
  u_apb.table_data0[19]$_DFF_PP0_/D
  u_apb.table_data0[1]$_DFF_PP0_/D
  u_apb.table_data0[20]$_DFF_PP0_/D
  u_apb.table_data0[21]$_DFF_PP0_/D
  u_apb.table_data0[22]$_DFF_PP0_/D
  u_apb.table_data0[23]$_DFF_PP0_/D
  u_apb.table_data0[24]$_DFF_PP0_/D
  u_apb.table_data0[25]$_DFF_PP0_/D
  u_apb.table_data0[26]$_DFF_PP0_/D
  u_apb.table_data0[27]$_DFF_PP0_/D
  u_apb.table_data0[28]$_DFF_PP0_/D
  u_apb.table_data0[29]$_DFF_PP0_/D
  u_apb.table_data0[2]$_DFF_PP0_/D
  u_apb.table_data0[30]$_DFF_PP0_/D
  u_apb.table_data0[31]$_DFF_PP0_/D
  u_apb.table_data0[3]$_DFF_PP0_/D
  u_apb.table_data0[4]$_DFF_PP0_/D
  u_apb.table_data0[5]$_DFF_PP0_/D
  u_apb.table_data0[6]$_DFF_PP0_/D
  u_apb.table_data0[7]$_DFF_PP0_/D
  u_apb.table_data0[8]$_DFF_PP0_/D
  u_apb.table_data0[9]$_DFF_PP0_/D
  u_apb.table_data1[0]$_DFF_PP0_/D
  u_apb.table_data1[10]$_DFF_PP0_/D
  u_apb.table_data1[11]$_DFF_PP0_/D
  u_apb.table_data1[12]$_DFF_PP0_/D
  u_apb.table_data1[13]$_DFF_PP0_/D
  u_apb.table_data1[14]$_DFF_PP0_/D
  u_apb.table_data1[15]$_DFF_PP0_/D
  u_apb.table_data1[16]$_DFF_PP0_/D
  u_apb.table_data1[17]$_DFF_PP0_/D
  u_apb.table_data1[18]$_DFF_PP0_/D
  u_apb.table_data1[19]$_DFF_PP0_/D
  u_apb.table_data1[1]$_DFF_PP0_/D
  u_apb.table_data1[20]$_DFF_PP0_/D
  u_apb.table_data1[21]$_DFF_PP0_/D
  u_apb.table_data1[22]$_DFF_PP0_/D
  u_apb.table_data1[23]$_DFF_PP0_/D
  u_apb.table_data1[24]$_DFF_PP0_/D
  u_apb.table_data1[25]$_DFF_PP0_/D
  u_apb.table_data1[26]$_DFF_PP0_/D
  u_apb.table_data1[27]$_DFF_PP0_/D
  u_apb.table_data1[2]$_DFF_PP0_/D
  u_apb.table_data1[3]$_DFF_PP0_/D
  u_apb.table_data1[4]$_DFF_PP0_/D
  u_apb.table_data1[5]$_DFF_PP0_/D
  u_apb.table_data1[6]$_DFF_PP0_/D
  u_apb.table_data1[7]$_DFF_PP0_/D
  u_apb.table_data1[8]$_DFF_PP0_/D
  u_apb.table_data1[9]$_DFF_PP0_/D
  u_apb.table_part[0]$_DFFE_PP0P_/D
  u_apb.table_part[1]$_DFFE_PP0P_/D
  u_apb.tbl_addr[0]$_DFFE_PP0P_/D
  u_apb.tbl_addr[1]$_DFFE_PP0P_/D
  u_apb.tbl_addr[2]$_DFFE_PP0P_/D
  u_apb.tbl_addr[3]$_DFFE_PP0P_/D
  u_apb.tbl_addr[4]$_DFFE_PP0P_/D
  u_apb.tbl_addr[5]$_DFFE_PP0P_/D
  u_apb.tbl_addr[6]$_DFFE_PP0P_/D
  u_apb.tbl_addr[7]$_DFFE_PP0P_/D
  u_apb.tbl_addr[8]$_DFFE_PP0P_/D
  u_apb.tbl_addr[9]$_DFFE_PP0P_/D
  u_apb.tbl_req[0]$_DFFE_PP0P_/D
  u_apb.tbl_req[1]$_DFFE_PP0P_/D
  u_apb.tbl_req[2]$_DFFE_PP0P_/D
  u_apb.tbl_req[3]$_DFFE_PP0P_/D
  u_apb.tbl_write$_DFFE_PP0P_/D
  u_apb.u_gate_reply.u_cell/GATE
  u_apb.u_gate_request.u_cell/GATE
  u_apb.u_gate_table_data0.u_cell/GATE
  u_apb.u_gate_table_data1.u_cell/GATE
  u_apb.u_gate_table_wdata.u_cell/GATE
  u_apb.wait_count[0]$_DFFE_PP0P_/D
  u_apb.wait_count[1]$_DFFE_PP0P_/D

New endpoints

  u_apb.fail_limit[0]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[0]$_DFFE_PP0P_/D
  u_apb.fail_limit[0]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[10]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[10]$_DFFE_PP0P_/D
  u_apb.fail_limit[10]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[11]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[11]$_DFFE_PP0P_/D
  u_apb.fail_limit[11]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[12]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[12]$_DFFE_PP0P_/D
  u_apb.fail_limit[12]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[13]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[13]$_DFFE_PP0P_/D
  u_apb.fail_limit[13]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[14]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[14]$_DFFE_PP0P_/D
  u_apb.fail_limit[14]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[15]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[15]$_DFFE_PP0P_/D
  u_apb.fail_limit[15]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[1]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[1]$_DFFE_PP0P_/D
  u_apb.fail_limit[1]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[2]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[2]$_DFFE_PP0P_/D
  u_apb.fail_limit[2]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[3]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[3]$_DFFE_PP0P_/D
  u_apb.fail_limit[3]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[4]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[4]$_DFFE_PP0P_/D
  u_apb.fail_limit[4]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[5]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[5]$_DFFE_PP0P_/D
  u_apb.fail_limit[5]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[6]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[6]$_DFFE_PP0P_/D
  u_apb.fail_limit[6]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[7]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[7]$_DFFE_PP0P_/D
  u_apb.fail_limit[7]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[8]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[8]$_DFFE_PP0P_/D
  u_apb.fail_limit[8]$_DFFE_PP0P_/RESET_B
  u_apb.fail_limit[9]$_DFFE_PP0P_/CLK
  u_apb.fail_limit[9]$_DFFE_PP0P_/D
  u_apb.fail_limit[9]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[0]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[0]$_DFFE_PP0P_/D
  u_apb.fail_vectors[0]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[10]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[10]$_DFFE_PP0P_/D
  u_apb.fail_vectors[10]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[11]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[11]$_DFFE_PP0P_/D
  u_apb.fail_vectors[11]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[12]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[12]$_DFFE_PP0P_/D
  u_apb.fail_vectors[12]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[13]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[13]$_DFFE_PP0P_/D
  u_apb.fail_vectors[13]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[14]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[14]$_DFFE_PP0P_/D
  u_apb.fail_vectors[14]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[15]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[15]$_DFFE_PP0P_/D
  u_apb.fail_vectors[15]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[1]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[1]$_DFFE_PP0P_/D
  u_apb.fail_vectors[1]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[2]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[2]$_DFFE_PP0P_/D
  u_apb.fail_vectors[2]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[3]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[3]$_DFFE_PP0P_/D
  u_apb.fail_vectors[3]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[4]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[4]$_DFFE_PP0P_/D
  u_apb.fail_vectors[4]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[5]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[5]$_DFFE_PP0P_/D
  u_apb.fail_vectors[5]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[6]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[6]$_DFFE_PP0P_/D
  u_apb.fail_vectors[6]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[7]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[7]$_DFFE_PP0P_/D
  u_apb.fail_vectors[7]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[8]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[8]$_DFFE_PP0P_/D
  u_apb.fail_vectors[8]$_DFFE_PP0P_/RESET_B
  u_apb.fail_vectors[9]$_DFFE_PP0P_/CLK
  u_apb.fail_vectors[9]$_DFFE_PP0P_/D
  u_apb.fail_vectors[9]$_DFFE_PP0P_/RESET_B
  u_apb.request_kind[3]$_DFF_PP0_/CLK
  u_apb.request_kind[3]$_DFF_PP0_/D
  u_apb.request_kind[3]$_DFF_PP0_/RESET_B
  u_apb.stat_fail_limit$_DFFE_PP0P_/CLK
  u_apb.stat_fail_limit$_DFFE_PP0P_/D
  u_apb.stat_fail_limit$_DFFE_PP0P_/RESET_B
  u_apb.status_engine[7]$_DFF_PP0_/CLK
  u_apb.status_engine[7]$_DFF_PP0_/D
  u_apb.status_engine[7]$_DFF_PP0_/RESET_B
  u_apb.u_status_sync.g_async.stage1[7]$_DFF_PP0_/CLK
  u_apb.u_status_sync.g_async.stage1[7]$_DFF_PP0_/D
  u_apb.u_status_sync.g_async.stage1[7]$_DFF_PP0_/RESET_B
  u_apb.u_status_sync.g_async.stage2[7]$_DFF_PP0_/CLK
  u_apb.u_status_sync.g_async.stage2[7]$_DFF_PP0_/D
  u_apb.u_status_sync.g_async.stage2[7]$_DFF_PP0_/RESET_B

Removed endpoints (the routed cells stay)

  none

Cells added

      8  sg13g2_a21o_1
     22  sg13g2_a21oi_1
     13  sg13g2_a221oi_1
     78  sg13g2_a22oi_1
     12  sg13g2_and2_1
      4  sg13g2_and3_1
      4  sg13g2_and4_1
     37  sg13g2_dfrbpq_1
     71  sg13g2_inv_1
     62  sg13g2_nand2_1
     11  sg13g2_nand2b_1
     24  sg13g2_nand3_1
      4  sg13g2_nand3b_1
     12  sg13g2_nand4_1
     10  sg13g2_nor2_1
     17  sg13g2_nor2b_1
     11  sg13g2_nor3_1
      5  sg13g2_nor4_1
     37  sg13g2_o21ai_1
      3  sg13g2_or2_1
     13  sg13g2_xnor2_1
     10  sg13g2_xor2_1

Routed cells whose outputs the patch leaves unread

  _06870_ (sg13g2_a21oi_1)
  _06878_ (sg13g2_inv_1)
  _06884_ (sg13g2_nor2_1)
  _08141_ (sg13g2_nand4_1)
  _08142_ (sg13g2_inv_1)
  _08175_ (sg13g2_nand4_1)
  _08184_ (sg13g2_nand4_1)
  _08193_ (sg13g2_nand2b_1)
  _08212_ (sg13g2_a21oi_1)
  _08213_ (sg13g2_nand2_1)
  _08232_ (sg13g2_o21ai_1)
  _08237_ (sg13g2_a21oi_1)
  _08238_ (sg13g2_nand2b_1)
  _08245_ (sg13g2_a21oi_1)
  _08246_ (sg13g2_nand2b_1)
  _08268_ (sg13g2_a21oi_1)
  _08291_ (sg13g2_nand2_1)
  _08298_ (sg13g2_nor3_1)
  _08335_ (sg13g2_nand3_1)
  _08341_ (sg13g2_nand2_1)
  _08348_ (sg13g2_nand3b_1)
  _08360_ (sg13g2_nand2_1)
  _08370_ (sg13g2_nand3_1)
  _08385_ (sg13g2_inv_1)
  _08469_ (sg13g2_nand2_1)
  _08475_ (sg13g2_nand2_1)
  _08483_ (sg13g2_nand2_1)
  _08489_ (sg13g2_inv_1)
  _08536_ (sg13g2_o21ai_1)
  _08546_ (sg13g2_inv_1)
  _08554_ (sg13g2_o21ai_1)
  _08577_ (sg13g2_nand2_1)
  _08601_ (sg13g2_nand2_1)
  _08611_ (sg13g2_nand2_1)
  _08619_ (sg13g2_nand2_1)
  _08655_ (sg13g2_a221oi_1)
  _08662_ (sg13g2_a221oi_1)
  _08669_ (sg13g2_a221oi_1)
  _08682_ (sg13g2_a221oi_1)
  _08701_ (sg13g2_a221oi_1)
  _08739_ (sg13g2_nand4_1)
  _08745_ (sg13g2_nor2_1)
  _08759_ (sg13g2_nand3_1)
  _08764_ (sg13g2_nand3_1)
  _08772_ (sg13g2_nand3_1)
  _08786_ (sg13g2_nand3_1)
  _09052_ (sg13g2_o21ai_1)
  _09053_ (sg13g2_and2_1)
  _10145_ (sg13g2_inv_1)
  _12783_ (sg13g2_inv_1)
  _12802_ (sg13g2_a21oi_1)
  _12810_ (sg13g2_a22oi_1)
  _12811_ (sg13g2_nand3b_1)
  _12814_ (sg13g2_nor3_1)
  _12816_ (sg13g2_nor3_1)
  _12836_ (sg13g2_o21ai_1)
  _12862_ (sg13g2_or4_1)
  _12873_ (sg13g2_inv_1)
  _12877_ (sg13g2_nor2_1)
  _12890_ (sg13g2_nand2_1)
  _12915_ (sg13g2_inv_1)
  fanout10455 (sg13g2_buf_1)
  hold11358 (sg13g2_buf_1)
  hold11376 (sg13g2_buf_1)
  hold11391 (sg13g2_buf_1)
  hold11397 (sg13g2_buf_1)
  hold11401 (sg13g2_buf_1)
  rebuffer2032 (sg13g2_buf_1)
  rebuffer2039 (sg13g2_buf_1)
  rebuffer2096 (sg13g2_buf_1)
  rebuffer2097 (sg13g2_buf_1)
  rebuffer2499 (sg13g2_buf_1)
  rebuffer2501 (sg13g2_buf_1)
  rebuffer2505 (sg13g2_buf_1)
  rebuffer2507 (sg13g2_buf_1)
  rebuffer9625 (sg13g2_inv_1)
  rebuffer9717 (sg13g2_buf_1)
  rebuffer9718 (sg13g2_buf_1)
  rebuffer9719 (sg13g2_buf_1)

Routed cells that read only those

  _06822_ (sg13g2_inv_1)
  _06824_ (sg13g2_a22oi_1)
  _06825_ (sg13g2_nor2_1)
  _06826_ (sg13g2_nor2b_1)
  _06827_ (sg13g2_and2_1)
  _06832_ (sg13g2_nand2b_1)
  _06833_ (sg13g2_inv_1)
  _06851_ (sg13g2_nor3_1)
  _06859_ (sg13g2_nand2b_1)
  _06869_ (sg13g2_a22oi_1)
  _06876_ (sg13g2_nor2b_1)
  _06877_ (sg13g2_nand2b_1)
  _06879_ (sg13g2_nand2_1)
  _06880_ (sg13g2_nor2_1)
  _06882_ (sg13g2_nand3_1)
  _06883_ (sg13g2_o21ai_1)
  _07471_ (sg13g2_nand2_1)
  _07476_ (sg13g2_nand3_1)
  _07486_ (sg13g2_nand2_1)
  _07488_ (sg13g2_a21oi_1)
  _07489_ (sg13g2_nor2_1)
  _07490_ (sg13g2_nor3_1)
  _07492_ (sg13g2_a21o_1)
  _07493_ (sg13g2_a21oi_1)
  _07494_ (sg13g2_and2_1)
  _07497_ (sg13g2_a22oi_1)
  _07618_ (sg13g2_nand2_1)
  _08107_ (sg13g2_nor2b_1)
  _08108_ (sg13g2_inv_1)
  _08109_ (sg13g2_or3_1)
  _08110_ (sg13g2_inv_1)
  _08120_ (sg13g2_nor3_1)
  _08128_ (sg13g2_inv_2)
  _08130_ (sg13g2_a221oi_1)
  _08140_ (sg13g2_nand2_1)
  _08143_ (sg13g2_inv_1)
  _08144_ (sg13g2_inv_1)
  _08174_ (sg13g2_nand2_1)
  _08178_ (sg13g2_nand2_1)
  _08199_ (sg13g2_nand2_1)
  _08209_ (sg13g2_a221oi_1)
  _08211_ (sg13g2_nand4_1)
  _08225_ (sg13g2_nand2_1)
  _08229_ (sg13g2_nand4_1)
  _08230_ (sg13g2_a21oi_1)
  _08231_ (sg13g2_nand2_1)
  _08259_ (sg13g2_nand2_1)
  _08260_ (sg13g2_inv_1)
  _08262_ (sg13g2_nand2_1)
  _08266_ (sg13g2_inv_1)
  _08267_ (sg13g2_o21ai_1)
  _08289_ (sg13g2_a221oi_1)
  _08290_ (sg13g2_nand2_1)
  _08296_ (sg13g2_nor2b_1)
  _08297_ (sg13g2_and2_1)
  _08316_ (sg13g2_a221oi_1)
  _08317_ (sg13g2_nand2_1)
  _08318_ (sg13g2_nand2_1)
  _08319_ (sg13g2_nand2b_1)
  _08334_ (sg13g2_a22oi_1)
  _08339_ (sg13g2_a221oi_1)
  _08340_ (sg13g2_nand2_1)
  _08345_ (sg13g2_nor2b_1)
  _08346_ (sg13g2_a21oi_1)
  _08347_ (sg13g2_nand2_1)
  _08358_ (sg13g2_a221oi_1)
  _08359_ (sg13g2_nand2_1)
  _08367_ (sg13g2_a22oi_1)
  _08368_ (sg13g2_a22oi_1)
  _08369_ (sg13g2_nand2_1)
  _08371_ (sg13g2_inv_1)
  _08373_ (sg13g2_o21ai_1)
  _08374_ (sg13g2_a221oi_1)
  _08375_ (sg13g2_inv_1)
  _08376_ (sg13g2_inv_1)
  _08378_ (sg13g2_o21ai_1)
  _08379_ (sg13g2_a221oi_1)
  _08380_ (sg13g2_inv_1)
  _08381_ (sg13g2_inv_1)
  _08382_ (sg13g2_a22oi_1)
  _08383_ (sg13g2_o21ai_1)
  _08384_ (sg13g2_a221oi_1)
  _08425_ (sg13g2_nand2_1)
  _08468_ (sg13g2_nand2_1)
  _08474_ (sg13g2_nand2_1)
  _08482_ (sg13g2_nand2_1)
  _08488_ (sg13g2_a22oi_1)
  _08524_ (sg13g2_o21ai_1)
  _08529_ (sg13g2_o21ai_1)
  _08545_ (sg13g2_a22oi_1)
  _08553_ (sg13g2_nand2_1)
  _08563_ (sg13g2_and4_1)
  _08569_ (sg13g2_a22oi_1)
  _08571_ (sg13g2_nor2_1)
  _08573_ (sg13g2_a22oi_1)
  _08574_ (sg13g2_a21o_2)
  _08575_ (sg13g2_inv_1)
  _08576_ (sg13g2_a22oi_1)
  _08581_ (sg13g2_a22oi_1)
  _08597_ (sg13g2_a22oi_1)
  _08600_ (sg13g2_a22oi_1)
  _08609_ (sg13g2_a22oi_1)
  _08610_ (sg13g2_a22oi_1)
  _08617_ (sg13g2_a22oi_1)
  _08618_ (sg13g2_a22oi_1)
  _08624_ (sg13g2_inv_1)
  _08625_ (sg13g2_a22oi_1)
  _08626_ (sg13g2_inv_1)
  _08627_ (sg13g2_a221oi_1)
  _08631_ (sg13g2_a22oi_1)
  _08632_ (sg13g2_inv_1)
  _08633_ (sg13g2_a221oi_1)
  _08639_ (sg13g2_inv_1)
  _08640_ (sg13g2_a221oi_1)
  _08647_ (sg13g2_a22oi_1)
  _08648_ (sg13g2_inv_1)
  _08649_ (sg13g2_a221oi_1)
  _08653_ (sg13g2_a22oi_1)
  _08654_ (sg13g2_inv_1)
  _08659_ (sg13g2_a22oi_1)
  _08660_ (sg13g2_inv_1)
  _08667_ (sg13g2_a22oi_1)
  _08668_ (sg13g2_inv_1)
  _08674_ (sg13g2_a22oi_1)
  _08675_ (sg13g2_inv_1)
  _08676_ (sg13g2_a221oi_1)
  _08680_ (sg13g2_a22oi_1)
  _08681_ (sg13g2_inv_1)
  _08687_ (sg13g2_a22oi_1)
  _08688_ (sg13g2_inv_1)
  _08689_ (sg13g2_a221oi_1)
  _08693_ (sg13g2_a22oi_1)
  _08694_ (sg13g2_inv_1)
  _08695_ (sg13g2_a221oi_1)
  _08699_ (sg13g2_a22oi_1)
  _08700_ (sg13g2_inv_1)
  _08736_ (sg13g2_nand2_1)
  _08738_ (sg13g2_a22oi_1)
  _08743_ (sg13g2_nor2b_1)
  _08744_ (sg13g2_nor2b_1)
  _08758_ (sg13g2_a22oi_1)
  _08761_ (sg13g2_nor2b_1)
  _08762_ (sg13g2_a21oi_1)
  _08763_ (sg13g2_a22oi_1)
  _08771_ (sg13g2_a22oi_1)
  _08784_ (sg13g2_a22oi_1)
  _08785_ (sg13g2_a22oi_1)
  _09051_ (sg13g2_nand2_1)
  _10143_ (sg13g2_nor3_1)
  _10144_ (sg13g2_nand3b_1)
  _12782_ (sg13g2_nand2_1)
  _12796_ (sg13g2_nand2_1)
  _12799_ (sg13g2_nor2b_1)
  _12800_ (sg13g2_a21oi_1)
  _12809_ (sg13g2_nand3_1)
  _12813_ (sg13g2_nor2_1)
  _12815_ (sg13g2_o21ai_1)
  _12833_ (sg13g2_and2_1)
  _12870_ (sg13g2_a22oi_1)
  _12871_ (sg13g2_o21ai_1)
  _12872_ (sg13g2_a22oi_1)
  fanout10438 (sg13g2_buf_1)
  fanout10450 (sg13g2_buf_1)
  fanout10451 (sg13g2_buf_1)
  fanout10456 (sg13g2_buf_1)
  fanout7320 (sg13g2_buf_1)
  fanout7736 (sg13g2_buf_1)
  load_slew10457 (sg13g2_buf_1)
  load_slew6653 (sg13g2_buf_4)
  load_slew6731 (sg13g2_buf_2)
  load_slew6733 (sg13g2_buf_2)
  load_slew6743 (sg13g2_buf_2)
  load_slew6814 (sg13g2_buf_2)
  load_slew7757 (sg13g2_buf_2)
  max_cap6629 (sg13g2_buf_2)
  rebuffer2033 (sg13g2_buf_1)
  rebuffer2035 (sg13g2_buf_1)
  rebuffer2036 (sg13g2_buf_1)
  rebuffer2038 (sg13g2_buf_1)
  rebuffer2092 (sg13g2_buf_1)
  rebuffer2093 (sg13g2_buf_1)
  rebuffer2102 (sg13g2_buf_1)
  rebuffer2119 (sg13g2_buf_2)
  rebuffer2120 (sg13g2_buf_8)
  rebuffer2273 (sg13g2_buf_1)
  rebuffer2309 (sg13g2_buf_1)
  rebuffer2321 (sg13g2_buf_1)
  rebuffer2323 (sg13g2_buf_1)
  rebuffer2326 (sg13g2_buf_1)
  rebuffer2330 (sg13g2_buf_1)
  rebuffer2332 (sg13g2_buf_1)
  rebuffer2489 (sg13g2_buf_1)
  rebuffer2497 (sg13g2_buf_1)
  rebuffer2512 (sg13g2_buf_1)
  rebuffer2513 (sg13g2_buf_1)
  rebuffer4358 (sg13g2_buf_1)
  rebuffer4359 (sg13g2_buf_1)
  rebuffer4564 (sg13g2_buf_1)
  rebuffer639 (sg13g2_buf_2)
  rebuffer642 (sg13g2_buf_2)
  rebuffer710 (sg13g2_buf_1)
  rebuffer711 (sg13g2_buf_1)
  rebuffer8885 (sg13g2_inv_2)
  rebuffer8886 (sg13g2_inv_4)
  rebuffer8887 (sg13g2_inv_2)
  rebuffer8888 (sg13g2_inv_4)
  rebuffer8889 (sg13g2_inv_1)
  rebuffer8890 (sg13g2_inv_2)
  rebuffer8891 (sg13g2_inv_1)
  rebuffer8892 (sg13g2_inv_2)
  rebuffer8893 (sg13g2_inv_1)
  rebuffer8894 (sg13g2_inv_2)
  rebuffer8895 (sg13g2_inv_1)
  rebuffer8896 (sg13g2_inv_2)
  rebuffer8897 (sg13g2_inv_1)
  rebuffer8898 (sg13g2_inv_2)
  rebuffer8899 (sg13g2_inv_1)
  rebuffer8900 (sg13g2_inv_2)
  rebuffer8901 (sg13g2_inv_1)
  rebuffer8902 (sg13g2_inv_2)
  rebuffer8903 (sg13g2_inv_1)
  rebuffer8904 (sg13g2_inv_2)
  rebuffer8905 (sg13g2_inv_2)
  rebuffer8906 (sg13g2_inv_2)
  rebuffer8907 (sg13g2_inv_2)
  rebuffer8908 (sg13g2_inv_2)
  rebuffer8917 (sg13g2_inv_2)
  rebuffer8918 (sg13g2_inv_2)
  rebuffer8919 (sg13g2_inv_2)
  rebuffer8920 (sg13g2_inv_4)
  rebuffer8921 (sg13g2_inv_2)
  rebuffer8922 (sg13g2_inv_2)
  rebuffer9013 (sg13g2_inv_4)
  rebuffer9014 (sg13g2_inv_4)
  rebuffer9021 (sg13g2_inv_2)
  rebuffer9022 (sg13g2_inv_2)
  rebuffer9023 (sg13g2_inv_2)
  rebuffer9024 (sg13g2_inv_2)
  rebuffer9027 (sg13g2_inv_4)
  rebuffer9028 (sg13g2_inv_2)
  rebuffer9029 (sg13g2_inv_2)
  rebuffer9030 (sg13g2_inv_4)
  rebuffer9557 (sg13g2_inv_1)
  rebuffer9620 (sg13g2_inv_1)
  rebuffer9621 (sg13g2_inv_1)
  rebuffer9622 (sg13g2_inv_2)
  rebuffer9623 (sg13g2_inv_2)
  rebuffer9624 (sg13g2_inv_1)
  rebuffer9626 (sg13g2_inv_1)
  rebuffer9627 (sg13g2_inv_1)
  rebuffer9628 (sg13g2_inv_1)
  rebuffer9629 (sg13g2_inv_1)
  rebuffer9630 (sg13g2_inv_1)
  rebuffer9656 (sg13g2_inv_1)
  rebuffer9657 (sg13g2_inv_1)
  rebuffer9658 (sg13g2_inv_1)
  rebuffer9659 (sg13g2_inv_1)
  rebuffer9664 (sg13g2_inv_1)
  rebuffer9665 (sg13g2_inv_1)
  rebuffer9666 (sg13g2_inv_1)
  rebuffer9667 (sg13g2_inv_1)
  rebuffer9670 (sg13g2_inv_1)
  rebuffer9671 (sg13g2_inv_1)
  rebuffer9672 (sg13g2_inv_2)
  rebuffer9673 (sg13g2_inv_1)
  rebuffer9674 (sg13g2_buf_2)
  rebuffer9675 (sg13g2_inv_1)
  rebuffer9676 (sg13g2_inv_1)
  rebuffer9677 (sg13g2_inv_2)
  rebuffer9681 (sg13g2_inv_2)
  rebuffer9682 (sg13g2_inv_2)
  rebuffer9711 (sg13g2_inv_2)
  rebuffer9712 (sg13g2_inv_2)
  rebuffer9713 (sg13g2_inv_2)
  rebuffer9714 (sg13g2_inv_2)
  rebuffer9889 (sg13g2_buf_2)

Open items

  37 new registers keep the plain flip-flop of the synthesis and are on no scan chain.
