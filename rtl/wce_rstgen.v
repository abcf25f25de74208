module wce_rstgen (
    input  clk_root,
    input  pclk_root,
    input  scan_mode,
    /* verilator lint_off SYNCASYNCNET */
    input  rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  presetn,
    output rst_eng_n,
    output rst_eng_due_n,
    output rst_apb_n,
    output rst_eng_pclk_n
);

    wire eng_sync;
    wire eng_early;
    wire apb_sync;
    wire eng_pclk_sync;

    // The engine reset is synchronous in both directions, so that the table
    // RAM inputs never change between clock edges. Its synchronizer ends half
    // a cycle ahead of the register that drives the reset, so that the
    // dividers know at the edge where the engine enters reset and stop there.
    wce_reset_sync u_eng_sync (
        .clk(clk_root),
        .d(rst_n),
        .q(eng_sync),
        .early(eng_early)
    );

    // apb reset
    wce_sync #(
        .WIDTH(1),
        .ASYNC_RESET(0)
    ) u_apb_sync (
        .clk(pclk_root),
        .rst_n(1'b1),
        .d(presetn),
        .q(apb_sync)
    );

    // The engine reset reaches pclk through two plain stages as well. An
    // assertion at once would change the handshake registers between pclk
    // edges while the APB state machine, reset by presetn alone, samples them.
    wce_sync #(
        .WIDTH(1),
        .ASYNC_RESET(0)
    ) u_eng_pclk_sync (
        .clk(pclk_root),
        .rst_n(1'b1),
        .d(rst_n),
        .q(eng_pclk_sync)
    );

    // scan bypass
    assign rst_eng_n = scan_mode ? rst_n : eng_sync;
    assign rst_eng_due_n = scan_mode ? rst_n : eng_early;
    assign rst_apb_n = scan_mode ? presetn : apb_sync;
    assign rst_eng_pclk_n = scan_mode ? rst_n : eng_pclk_sync;

endmodule
