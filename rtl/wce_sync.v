module wce_sync #(
    parameter WIDTH = 1,
    parameter ASYNC_RESET = 1
) (
    input              clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input              rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    generate
        if (ASYNC_RESET != 0) begin : g_async
            reg [WIDTH-1:0] stage1;
            reg [WIDTH-1:0] stage2;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage1 <= {WIDTH{1'b0}};
                    stage2 <= {WIDTH{1'b0}};
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end

            assign q = stage2;
        end else begin : g_plain
            reg [WIDTH-1:0] stage1;
            reg [WIDTH-1:0] stage2;

            always @(posedge clk) begin
                stage1 <= d;
                stage2 <= stage1;
            end

            assign q = stage2;
        end
    endgenerate

endmodule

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
