module wce_fail_gather (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        vec_edge,
  input  wire [1:0]  slot,
  input  wire        entry_valid,
  input  wire [15:0] pin_conflict,
  input  wire [15:0] pin_fail,
  output reg         fail_valid,
  output reg  [15:0] fail_mask,
  output reg         conflict,
  output wire        busy
);

  reg       conflict_hold;
  reg [1:0] conflict_delay;
  reg [2:0] valid_delay;

  // The pins restart their conflict flags with slot 0 of the next vector.
  // The finished flags are taken at that edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_hold <= 1'b0;
    end else if (slot == 2'd0) begin
      conflict_hold <= |pin_conflict;
    end
  end

  // vector results
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_delay <= 2'd0;
      valid_delay <= 3'd0;
      fail_valid <= 1'b0;
      fail_mask <= 16'd0;
      conflict <= 1'b0;
    end else if (vec_edge) begin
      conflict_delay <= {conflict_delay[0], conflict_hold};
      valid_delay <= {valid_delay[1:0], entry_valid};
      fail_valid <= valid_delay[2];
      fail_mask <= pin_fail;
      conflict <= conflict_delay[1];
    end
  end

  assign busy = conflict_hold | (|conflict_delay) | (|valid_delay) | fail_valid | (|fail_mask) | conflict;

endmodule
