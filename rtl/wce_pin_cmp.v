module wce_pin_cmp (
  input  wire       clk,
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire [3:0] strobe_code,
  input  wire [2:0] cmp_tap,
  input  wire       vec_edge,
  input  wire       window_clear,
  input  wire [3:0] pe_cmp,
  output reg        fail,
  output wire       busy
);

  reg [3:0]  cmp_sample;
  reg [31:0] strobe_line;
  reg [3:0]  strobe_due;
  reg [7:0]  result_line;
  reg        window_open;
  reg        window_high;
  reg        window_fail;

  // strobe_due is loaded with the strobe fired cmp_delay edges before, at the
  // same edge as cmp_sample takes that strobe's answer.
  wire hi = cmp_sample[0];
  wire lo = cmp_sample[1];
  wire win_hi = cmp_sample[2];
  wire win_lo = cmp_sample[3];

  // strobe kinds
  wire edge_low = (strobe_due == 4'd4);
  wire edge_high = (strobe_due == 4'd5);
  wire edge_between = (strobe_due == 4'd6);
  wire open_low = (strobe_due == 4'd7);
  wire open_high = (strobe_due == 4'd8);
  wire close = (strobe_due == 4'd9);
  wire opening = open_low | open_high;
  wire any_strobe = (strobe_due != 4'd0);

  // compare rules
  wire window_bit = window_high ? win_hi : win_lo;
  wire window_flag = window_fail | (window_open & any_strobe & ~window_bit);
  wire window_judged = window_open & (opening | close);
  wire edge_fail = (edge_low & ~lo) | (edge_high & ~hi) | (edge_between & (hi | lo));
  wire strobe_fail = edge_fail | (window_judged & window_flag);

  // Results wait another 9 - cmp_delay cycles. Every result is then ready
  // ten cycles after its strobe, whatever the compare delay.
  wire aligned_fail = result_line[~cmp_tap];

  // port samples
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_sample <= 4'd0;
    end else begin
      cmp_sample <= pe_cmp;
    end
  end

  // strobe line, results and window
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_line <= 32'd0;
      strobe_due <= 4'd0;
      result_line <= 8'd0;
      window_open <= 1'b0;
      window_high <= 1'b0;
      window_fail <= 1'b0;
      fail <= 1'b0;
    end else begin
      strobe_line <= {strobe_line[27:0], strobe_code};
      strobe_due <= strobe_line[4*cmp_tap +: 4];
      result_line <= {result_line[6:0], strobe_fail};
      if (opening) begin
        window_open <= 1'b1;
        window_high <= open_high;
        window_fail <= 1'b0;
      end else if (close | window_clear) begin
        window_open <= 1'b0;
        window_fail <= 1'b0;
      end else begin
        window_fail <= window_flag;
      end
      fail <= (~vec_edge & fail) | aligned_fail;
    end
  end

  // The window state is left out: with no strobe due it holds its value.
  assign busy = (|strobe_line) | (|strobe_due) | (|result_line) | fail;

endmodule
