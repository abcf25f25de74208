module wce_clkgen (
    input            clk_fast,
    input            pclk,
    input            scan_clk,
    input            scan_mode,
    /* verilator lint_off SYNCASYNCNET */
    input            rst_eng_n,
    /* verilator lint_on SYNCASYNCNET */
    input            rst_eng_due_n,
    output           clk_root,
    output           clk_half,
    output           clk_vec,
    output           pclk_root,
    output reg [1:0] vec_phase
);

    reg half_q;
    reg vec_q;

    wce_clock_mux u_root_mux (
        .clk0(clk_fast),
        .clk1(scan_clk),
        .select(scan_mode),
        .clk_out(clk_root)
    );

    wce_clock_mux u_pclk_mux (
        .clk0(pclk),
        .clk1(scan_clk),
        .select(scan_mode),
        .clk_out(pclk_root)
    );

    // dividers
    // The clear is synchronous, because an asynchronous one would lag the
    // synchronizer by the reset net delay and could cut a runt pulse from a
    // divided clock that had just risen. It starts at the edge where the engine
    // enters reset, from the reset that is due there, so that neither divided
    // clock rises at that edge. It lasts while the engine is in reset and the
    // phase counter holds its reset value, which hardware always has by then,
    // so the first edge after the reset is a rising edge of both. A two-state
    // simulation that starts from zeros still gets divided clock edges in
    // reset, which the registers on those clocks need to take their reset.
    wire divider_clear = rst_eng_n ? !rst_eng_due_n : (vec_phase == 2'd3);

    always @(posedge clk_root) begin
        if (divider_clear) begin
            half_q <= 1'b0;
            vec_q <= 1'b0;
        end else begin
            half_q <= ~half_q;
            if (!half_q) begin
                vec_q <= ~vec_q;
            end
        end
    end

    wce_clock_mux u_half_mux (
        .clk0(half_q),
        .clk1(clk_root),
        .select(scan_mode),
        .clk_out(clk_half)
    );

    wce_clock_mux u_vec_mux (
        .clk0(vec_q),
        .clk1(clk_root),
        .select(scan_mode),
        .clk_out(clk_vec)
    );

    // vector phase on the balanced clk_fast tap
    always @(posedge clk_root or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            vec_phase <= 2'd3;
        end else begin
            vec_phase <= vec_phase + 2'd1;
        end
    end

endmodule
