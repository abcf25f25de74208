module wce_pg_seq #(
  parameter TG = 5
) (
  input  wire                clk,
  input  wire                core_clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                vec_valid,
  input  wire                vec_first,
  input  wire [2:0]          vec_ts,
  input  wire [47:0]         vec_char,
  input  wire [1:0]          vec_phase,
  input  wire [3:0]          cmp_delay,
  input  wire                tbl_req,
  input  wire                tbl_write,
  input  wire [1:0]          tbl_ram,
  input  wire [48*TG-1:0]    table_data,
  input  wire [15:0]         pin_busy,
  input  wire                gather_busy,
  output wire                read_valid,
  output wire [31:0]         read_addr,
  output reg  [3:0]          access,
  output wire                entry_load,
  output wire [2:0]          hold_load,
  output reg                 core_enable,
  output reg                 entry_valid,
  output reg  [1:0]          slot,
  output reg                 vec_edge,
  output reg                 window_clear,
  output reg  [2:0]          cmp_tap,
  output reg  [12*TG-1:0]    tbl_rdata,
  output reg                 tbl_ack,
  output reg                 pg_idle
);

  localparam WIDTH = 12 * TG;

  reg        take_q;
  wire       capture_clk;
  reg        cap_valid;
  reg [2:0]  cap_ts;
  reg [47:0] cap_char;
  reg [1:0]  phase;
  reg [6:0]  read_stage;
  reg [2:0]  access_stage;
  reg        access_read;
  reg [1:0]  access_ram;

  // local phase
  // phase trails vec_phase by one cycle and gives the pin read at each
  // address edge. The reset values are those of the cycle before the first
  // clk_vec edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd2;
      slot <= 2'd3;
      vec_edge <= 1'b1;
    end else begin
      phase <= vec_phase;
      slot <= phase + 2'd2;
      vec_edge <= (phase == 2'd1);
    end
  end

  // The capture edge is the one where vec_phase is 0 and the local copy is 3.
  // take_q is that copy's decode, made one edge early from the port, so that
  // the capture registers' clock gate has a register for its enable.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= (vec_phase == 2'd3);
    end
  end

  wire vec_take = take_q;

  // vector capture
  wce_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (take_q),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_ts <= 3'd0;
      cap_char <= 48'd0;
    end else begin
      cap_valid <= vec_valid;
      cap_ts <= vec_ts;
      cap_char <= vec_char;
    end
  end

  // run start
  // The windows close at the edge after the capture. The first strobe of the
  // vector leaves seven edges later and is judged cmp_delay + 1 edges after.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_clear <= 1'b0;
    end else begin
      window_clear <= vec_take & vec_valid & vec_first;
    end
  end

  // table read addresses
  assign read_valid = cap_valid;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_addr
      assign read_addr[8*r +: 8] = {phase, cap_ts, cap_char[12*r + 3*phase +: 3]};
    end
  endgenerate

  // read pipeline of a valid vector
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 7'd0;
      entry_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[5:0], vec_take & vec_valid};
      if (vec_edge) begin
        entry_valid <= read_stage[6];
      end
    end
  end

  assign entry_load = read_stage[6];

  // The held read-data stages of pins 0, 1 and 2 of each table take their
  // words three, two and one cycles before entry_load.
  assign hold_load = read_stage[5:3];

  // compare delay taps
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_tap <= 3'd2;
    end else begin
      cmp_tap <= cmp_delay[2:0] - 3'd2;
    end
  end

  // table access handshake
  wire access_busy = (|access) | (|access_stage);
  wire access_start = tbl_req & ~tbl_ack & ~access_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 4'd0;
      access_stage <= 3'd0;
      access_read <= 1'b0;
      access_ram <= 2'd0;
      tbl_ack <= 1'b0;
    end else begin
      access <= {4{access_start}} & (4'd1 << tbl_ram);
      access_stage <= {access_stage[1:0], |access};
      if (access_start) begin
        access_read <= ~tbl_write;
        access_ram <= tbl_ram;
      end
      if (access_stage[2]) begin
        tbl_ack <= 1'b1;
      end else if (!tbl_req) begin
        tbl_ack <= 1'b0;
      end
    end
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= {WIDTH{1'b0}};
    end else if (access_stage[2] && access_read) begin
      tbl_rdata <= table_data[WIDTH*access_ram +: WIDTH];
    end
  end

  // core clock enable
  // The core gate stays open while a vector or a table access is under way
  // and until every gated register has returned to its idle value, so the
  // registers it stops never hold an event, a compare or a fail record. It
  // opens at reset, so an access in the first cycle after reset is served.
  wire core_busy = (vec_take & vec_valid) | cap_valid | (|read_stage) | entry_valid
                 | tbl_req | access_busy | tbl_ack | (|pin_busy) | gather_busy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable <= 1'b1;
    end else begin
      core_enable <= core_busy;
    end
  end

  // idle report
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pg_idle <= 1'b1;
    end else begin
      pg_idle <= ~(|read_stage) & ~tbl_req & ~access_busy & ~tbl_ack;
    end
  end

endmodule
