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
