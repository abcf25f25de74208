module wce_collect (
    input             clk_half,
    input             rst_eng_n,
    input             scan_en,
    input      [3:0]  fail_valid,
    input      [63:0] fail_mask,
    input      [3:0]  fail_conflict,
    input             result_valid,
    input      [31:0] result_number,
    input      [2:0]  result_ts,
    input             result_last,
    input             clear_pulse,
    input      [5:0]  cnt_sel,
    output reg [15:0] cnt_value,
    output reg        stat_conflict,
    output            vector_fails,
    output reg        rec_valid,
    output reg [63:0] rec_data
);

    reg        sample_due;
    reg        sample_new;
    reg        sample_valid;
    reg [63:0] sample_mask;
    reg        sample_conflict;
    reg [31:0] sample_number;
    reg [2:0]  sample_ts;
    reg        sample_last;
    reg        record_second;
    reg [5:0]  select_q;
    wire       sample_clk;
    wire [63:0] valid_mask;
    wire [1023:0] counts;
    wire       sample_fails = sample_new && sample_valid && (sample_mask != 64'd0);

    assign vector_fails = sample_fails;

    // sample at the clk_half edge between two clk_vec edges
    always @(posedge clk_half or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            sample_due <= 1'b0;
            sample_new <= 1'b0;
        end else begin
            sample_due <= ~sample_due;
            sample_new <= sample_due;
        end
    end

    assign valid_mask = {{16{fail_valid[3]}}, {16{fail_valid[2]}}, {16{fail_valid[1]}}, {16{fail_valid[0]}}};

    wce_clock_gate u_sample_gate (
        .clk(clk_half),
        .enable(sample_due),
        .scan_en(scan_en),
        .gclk(sample_clk)
    );

    always @(posedge sample_clk or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            sample_valid <= 1'b0;
            sample_mask <= 64'd0;
            sample_conflict <= 1'b0;
            sample_number <= 32'd0;
            sample_ts <= 3'd0;
            sample_last <= 1'b0;
        end else begin
            sample_valid <= result_valid;
            sample_mask <= fail_mask & valid_mask;
            sample_conflict <= |(fail_conflict & fail_valid);
            sample_number <= result_number;
            sample_ts <= result_ts;
            sample_last <= result_last;
        end
    end

    // fail counters
    genvar pin;
    generate
        for (pin = 0; pin < 64; pin = pin + 1) begin : g_counter
            reg [15:0] count;
            wire       count_clk;
            wire       count_enable = clear_pulse || (sample_new && sample_valid && sample_mask[pin] && count != 16'hffff);

            wce_clock_gate u_gate (
                .clk(clk_half),
                .enable(count_enable),
                .scan_en(scan_en),
                .gclk(count_clk)
            );

            always @(posedge count_clk or negedge rst_eng_n) begin
                if (!rst_eng_n) begin
                    count <= 16'd0;
                end else if (clear_pulse) begin
                    count <= 16'd0;
                end else begin
                    count <= count + 16'd1;
                end
            end

            assign counts[16*pin +: 16] = count;
        end
    endgenerate

    // counter read
    always @(posedge clk_half or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            select_q <= 6'd0;
            cnt_value <= 16'd0;
        end else begin
            select_q <= cnt_sel;
            cnt_value <= counts[16*select_q +: 16];
        end
    end

    // conflict flag
    always @(posedge clk_half or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            stat_conflict <= 1'b0;
        end else if (sample_new && sample_valid && sample_conflict) begin
            stat_conflict <= 1'b1;
        end else if (clear_pulse) begin
            stat_conflict <= 1'b0;
        end
    end

    // fail records
    always @(posedge clk_half or negedge rst_eng_n) begin
        if (!rst_eng_n) begin
            rec_valid <= 1'b0;
            record_second <= 1'b0;
        end else begin
            rec_valid <= sample_fails || record_second;
            record_second <= sample_fails;
        end
    end

    // log RAM write data, without reset
    always @(posedge clk_half) begin
        if (sample_fails) begin
            rec_data <= {27'd0, sample_conflict, sample_last, sample_ts, sample_number};
        end else if (record_second) begin
            rec_data <= sample_mask;
        end
    end

endmodule
