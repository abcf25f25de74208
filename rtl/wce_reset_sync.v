module wce_reset_sync (
    input  clk,
    input  d,
    output q,
    output early
);

    wire clk_root;
    wire clk_root_n;
    reg  stage1;
    reg  stage2;
    reg  stage3;

    // The first two stages run on their own buffer at the clock root, ahead of
    // the balanced tree that clocks the third. The second takes the falling
    // edge, so that the synchronized level is known half a cycle before the
    // third stage takes it.
    wce_root_clock u_clock (
        .clk(clk),
        .clk_out(clk_root),
        .clk_out_n(clk_root_n)
    );

    always @(posedge clk_root) begin
        stage1 <= d;
    end

    always @(posedge clk_root_n) begin
        stage2 <= stage1;
    end

    always @(posedge clk) begin
        stage3 <= stage2;
    end

    assign q = stage3;
    assign early = stage2;

endmodule
