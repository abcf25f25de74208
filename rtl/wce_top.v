module wce_top (
    input          clk_fast,
    input          rst_n,
    output         seq_clk,
    output         seq_ready,
    input          seq_valid,
    input          seq_first,
    input  [97:0]  seq_data,
    input          pclk,
    input          presetn,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [15:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    input          scan_clk,
    input          scan_mode,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [19:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [19:0]  scan_out,
    output [63:0]  pe_drv_fire,
    output [127:0] pe_drv_data,
    output [383:0] pe_drv_vern,
    output [63:0]  pe_stb_fire,
    output [383:0] pe_stb_vern,
    input  [255:0] pe_cmp,
    output [3:0]   pe_clk
);

    // timing generators per pin, as the partition's default
    localparam TG = 5;
    localparam ENTRY = 12 * TG;

    wire         clk_root;
    wire         clk_half;
    wire         clk_vec;
    wire         pclk_root;
    wire [1:0]   vec_phase;
    wire         rst_eng_n;
    wire         rst_eng_due_n;
    wire         rst_apb_n;
    wire         rst_eng_pclk_n;

    wire         rx_valid;
    wire [191:0] rx_char;
    wire [2:0]   rx_ts;
    wire         rx_last;
    wire         vec_take;
    wire [1:0]   run_state;
    wire [31:0]  vec_count;
    wire [31:0]  underrun_vec;
    wire         vec_valid;
    wire         vec_first;
    wire [2:0]   vec_ts;
    wire [191:0] vec_char;
    wire         result_valid;
    wire [31:0]  result_number;
    wire [2:0]   result_ts;
    wire         result_last;

    wire [3:0]   bank_valid;
    wire [3:0]   bank_first;
    wire [11:0]  bank_ts;
    wire [191:0] bank_char;

    wire [3:0]   fail_valid;
    wire [63:0]  fail_mask;
    wire [3:0]   fail_conflict;
    wire [3:0]   pg_idle;

    wire         arm_req;
    wire         stop_req;
    wire         clear_pulse;
    wire [3:0]   cmp_delay;
    wire [5:0]   cnt_sel;
    wire [15:0]  cnt_value;
    wire [3:0]   tbl_req;
    wire         tbl_write;
    wire [9:0]   tbl_addr;
    wire [ENTRY-1:0] tbl_wdata;
    wire [3:0]   tbl_ack;
    wire [ENTRY-1:0] tbl_rdata0;
    wire [ENTRY-1:0] tbl_rdata1;
    wire [ENTRY-1:0] tbl_rdata2;
    wire [ENTRY-1:0] tbl_rdata3;

    wire         stat_underrun;
    wire         stat_framing;
    wire         stat_overflow;
    wire         stat_conflict;
    wire         vector_fails;

    wire         rec_valid;
    wire [63:0]  rec_data;
    wire         log_rd_en;
    wire [10:0]  log_rd_addr;
    wire [31:0]  log_rd_data;
    wire [10:0]  log_count_pclk;
    wire         log_hold_zero;

    // clocks and resets
    wce_clkgen u_clkgen (
        .clk_fast(clk_fast),
        .pclk(pclk),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .rst_eng_n(rst_eng_n),
        .rst_eng_due_n(rst_eng_due_n),
        .clk_root(clk_root),
        .clk_half(clk_half),
        .clk_vec(clk_vec),
        .pclk_root(pclk_root),
        .vec_phase(vec_phase)
    );

    wce_rstgen u_rstgen (
        .clk_root(clk_root),
        .pclk_root(pclk_root),
        .scan_mode(scan_mode),
        .rst_n(rst_n),
        .presetn(presetn),
        .rst_eng_n(rst_eng_n),
        .rst_eng_due_n(rst_eng_due_n),
        .rst_apb_n(rst_apb_n),
        .rst_eng_pclk_n(rst_eng_pclk_n)
    );

    assign seq_clk = clk_half;

    // sequencer receiver
    wce_rx u_rx (
        .clk_half(clk_half),
        .rst_eng_n(rst_eng_n),
        .scan_en(scan_en),
        .seq_valid(seq_valid),
        .seq_first(seq_first),
        .seq_data(seq_data),
        .seq_ready(seq_ready),
        .run_state(run_state),
        .stop_req(stop_req),
        .vec_take(vec_take),
        .clear_pulse(clear_pulse),
        .rx_valid(rx_valid),
        .rx_char(rx_char),
        .rx_ts(rx_ts),
        .rx_last(rx_last),
        .stat_framing(stat_framing)
    );

    // vector register and run control
    wce_vecreg u_vecreg (
        .clk_vec(clk_vec),
        .rst_eng_n(rst_eng_n),
        .scan_en(scan_en),
        .arm_req(arm_req),
        .stop_req(stop_req),
        .rx_valid(rx_valid),
        .rx_char(rx_char),
        .rx_ts(rx_ts),
        .rx_last(rx_last),
        .vec_take(vec_take),
        .run_state(run_state),
        .vec_count(vec_count),
        .underrun_vec(underrun_vec),
        .stat_underrun(stat_underrun),
        .vec_valid(vec_valid),
        .vec_first(vec_first),
        .vec_ts(vec_ts),
        .vec_char(vec_char),
        .result_valid(result_valid),
        .result_number(result_number),
        .result_ts(result_ts),
        .result_last(result_last)
    );

    // distribution banks
    wce_dist_bank u_bank0 (
        .clk_vec(clk_vec),
        .rst_eng_n(rst_eng_n),
        .in_valid(vec_valid),
        .in_first(vec_first),
        .in_ts(vec_ts),
        .in_char(vec_char[47:0]),
        .vec_valid(bank_valid[0]),
        .vec_first(bank_first[0]),
        .vec_ts(bank_ts[2:0]),
        .vec_char(bank_char[47:0])
    );

    wce_dist_bank u_bank1 (
        .clk_vec(clk_vec),
        .rst_eng_n(rst_eng_n),
        .in_valid(vec_valid),
        .in_first(vec_first),
        .in_ts(vec_ts),
        .in_char(vec_char[95:48]),
        .vec_valid(bank_valid[1]),
        .vec_first(bank_first[1]),
        .vec_ts(bank_ts[5:3]),
        .vec_char(bank_char[95:48])
    );

    wce_dist_bank u_bank2 (
        .clk_vec(clk_vec),
        .rst_eng_n(rst_eng_n),
        .in_valid(vec_valid),
        .in_first(vec_first),
        .in_ts(vec_ts),
        .in_char(vec_char[143:96]),
        .vec_valid(bank_valid[2]),
        .vec_first(bank_first[2]),
        .vec_ts(bank_ts[8:6]),
        .vec_char(bank_char[143:96])
    );

    wce_dist_bank u_bank3 (
        .clk_vec(clk_vec),
        .rst_eng_n(rst_eng_n),
        .in_valid(vec_valid),
        .in_first(vec_first),
        .in_ts(vec_ts),
        .in_char(vec_char[191:144]),
        .vec_valid(bank_valid[3]),
        .vec_first(bank_first[3]),
        .vec_ts(bank_ts[11:9]),
        .vec_char(bank_char[191:144])
    );

    // partitions
    wce_pgroup u_pg0 (
        .clk(clk_root),
        .rst_n(rst_eng_n),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .vec_valid(bank_valid[0]),
        .vec_first(bank_first[0]),
        .vec_ts(bank_ts[2:0]),
        .vec_char(bank_char[47:0]),
        .vec_phase(vec_phase),
        .cmp_delay(cmp_delay),
        .tbl_req(tbl_req[0]),
        .tbl_write(tbl_write),
        .tbl_addr(tbl_addr),
        .tbl_wdata(tbl_wdata),
        .tbl_rdata(tbl_rdata0),
        .tbl_ack(tbl_ack[0]),
        .fail_valid(fail_valid[0]),
        .fail_mask(fail_mask[15:0]),
        .conflict(fail_conflict[0]),
        .pg_idle(pg_idle[0]),
        .pe_drv_fire(pe_drv_fire[15:0]),
        .pe_drv_data(pe_drv_data[31:0]),
        .pe_drv_vern(pe_drv_vern[95:0]),
        .pe_stb_fire(pe_stb_fire[15:0]),
        .pe_stb_vern(pe_stb_vern[95:0]),
        .pe_cmp(pe_cmp[63:0]),
        .pe_clk(pe_clk[0])
    );

    wce_pgroup u_pg1 (
        .clk(clk_root),
        .rst_n(rst_eng_n),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .vec_valid(bank_valid[1]),
        .vec_first(bank_first[1]),
        .vec_ts(bank_ts[5:3]),
        .vec_char(bank_char[95:48]),
        .vec_phase(vec_phase),
        .cmp_delay(cmp_delay),
        .tbl_req(tbl_req[1]),
        .tbl_write(tbl_write),
        .tbl_addr(tbl_addr),
        .tbl_wdata(tbl_wdata),
        .tbl_rdata(tbl_rdata1),
        .tbl_ack(tbl_ack[1]),
        .fail_valid(fail_valid[1]),
        .fail_mask(fail_mask[31:16]),
        .conflict(fail_conflict[1]),
        .pg_idle(pg_idle[1]),
        .pe_drv_fire(pe_drv_fire[31:16]),
        .pe_drv_data(pe_drv_data[63:32]),
        .pe_drv_vern(pe_drv_vern[191:96]),
        .pe_stb_fire(pe_stb_fire[31:16]),
        .pe_stb_vern(pe_stb_vern[191:96]),
        .pe_cmp(pe_cmp[127:64]),
        .pe_clk(pe_clk[1])
    );

    wce_pgroup u_pg2 (
        .clk(clk_root),
        .rst_n(rst_eng_n),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .vec_valid(bank_valid[2]),
        .vec_first(bank_first[2]),
        .vec_ts(bank_ts[8:6]),
        .vec_char(bank_char[143:96]),
        .vec_phase(vec_phase),
        .cmp_delay(cmp_delay),
        .tbl_req(tbl_req[2]),
        .tbl_write(tbl_write),
        .tbl_addr(tbl_addr),
        .tbl_wdata(tbl_wdata),
        .tbl_rdata(tbl_rdata2),
        .tbl_ack(tbl_ack[2]),
        .fail_valid(fail_valid[2]),
        .fail_mask(fail_mask[47:32]),
        .conflict(fail_conflict[2]),
        .pg_idle(pg_idle[2]),
        .pe_drv_fire(pe_drv_fire[47:32]),
        .pe_drv_data(pe_drv_data[95:64]),
        .pe_drv_vern(pe_drv_vern[287:192]),
        .pe_stb_fire(pe_stb_fire[47:32]),
        .pe_stb_vern(pe_stb_vern[287:192]),
        .pe_cmp(pe_cmp[191:128]),
        .pe_clk(pe_clk[2])
    );

    wce_pgroup u_pg3 (
        .clk(clk_root),
        .rst_n(rst_eng_n),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .vec_valid(bank_valid[3]),
        .vec_first(bank_first[3]),
        .vec_ts(bank_ts[11:9]),
        .vec_char(bank_char[191:144]),
        .vec_phase(vec_phase),
        .cmp_delay(cmp_delay),
        .tbl_req(tbl_req[3]),
        .tbl_write(tbl_write),
        .tbl_addr(tbl_addr),
        .tbl_wdata(tbl_wdata),
        .tbl_rdata(tbl_rdata3),
        .tbl_ack(tbl_ack[3]),
        .fail_valid(fail_valid[3]),
        .fail_mask(fail_mask[63:48]),
        .conflict(fail_conflict[3]),
        .pg_idle(pg_idle[3]),
        .pe_drv_fire(pe_drv_fire[63:48]),
        .pe_drv_data(pe_drv_data[127:96]),
        .pe_drv_vern(pe_drv_vern[383:288]),
        .pe_stb_fire(pe_stb_fire[63:48]),
        .pe_stb_vern(pe_stb_vern[383:288]),
        .pe_cmp(pe_cmp[255:192]),
        .pe_clk(pe_clk[3])
    );

    // top chains are stitched in layout
    assign scan_out[19:16] = 4'd0;

    // fail collector
    wce_collect u_collect (
        .clk_half(clk_half),
        .rst_eng_n(rst_eng_n),
        .scan_en(scan_en),
        .fail_valid(fail_valid),
        .fail_mask(fail_mask),
        .fail_conflict(fail_conflict),
        .result_valid(result_valid),
        .result_number(result_number),
        .result_ts(result_ts),
        .result_last(result_last),
        .clear_pulse(clear_pulse),
        .cnt_sel(cnt_sel),
        .cnt_value(cnt_value),
        .stat_conflict(stat_conflict),
        .vector_fails(vector_fails),
        .rec_valid(rec_valid),
        .rec_data(rec_data)
    );

    // fail log
    wce_faillog u_faillog (
        .clk_half(clk_half),
        .rst_eng_n(rst_eng_n),
        .pclk(pclk_root),
        .rst_eng_pclk_n(rst_eng_pclk_n),
        .rec_valid(rec_valid),
        .rec_data(rec_data),
        .clear_pulse(clear_pulse),
        .stat_overflow(stat_overflow),
        .log_rd_en(log_rd_en),
        .log_rd_addr(log_rd_addr),
        .log_rd_data(log_rd_data),
        .log_count_pclk(log_count_pclk),
        .log_hold_zero(log_hold_zero)
    );

    // apb slave
    wce_apb u_apb (
        .pclk(pclk_root),
        .rst_apb_n(rst_apb_n),
        .rst_eng_pclk_n(rst_eng_pclk_n),
        .scan_en(scan_en),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .clk_half(clk_half),
        .rst_eng_n(rst_eng_n),
        .run_state(run_state),
        .arm_req(arm_req),
        .stop_req(stop_req),
        .clear_pulse(clear_pulse),
        .cmp_delay(cmp_delay),
        .vector_fails(vector_fails),
        .vec_count(vec_count),
        .underrun_vec(underrun_vec),
        .stat_underrun(stat_underrun),
        .stat_framing(stat_framing),
        .stat_overflow(stat_overflow),
        .stat_conflict(stat_conflict),
        .pg_idle_all(&pg_idle),
        .cnt_sel(cnt_sel),
        .cnt_value(cnt_value),
        .tbl_req(tbl_req),
        .tbl_write(tbl_write),
        .tbl_addr(tbl_addr),
        .tbl_wdata(tbl_wdata),
        .tbl_ack(tbl_ack),
        .tbl_rdata0(tbl_rdata0),
        .tbl_rdata1(tbl_rdata1),
        .tbl_rdata2(tbl_rdata2),
        .tbl_rdata3(tbl_rdata3),
        .log_rd_en(log_rd_en),
        .log_rd_addr(log_rd_addr),
        .log_rd_data(log_rd_data),
        .log_count_pclk(log_count_pclk),
        .log_hold_zero(log_hold_zero)
    );

endmodule
