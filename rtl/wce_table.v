module wce_table #(
  parameter TG = 5
) (
  input  wire                clk,
  input  wire                core_clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire [2:0]          hold_load,
  input  wire                read_valid,
  input  wire [7:0]          read_addr,
  input  wire                access,
  input  wire                access_write,
  input  wire [7:0]          access_addr,
  input  wire [12*TG-1:0]    access_wdata,
  output reg  [12*TG-1:0]    read_data,
  output wire [48*TG-1:0]    entries
);

  localparam WIDTH = 12 * TG;

  reg  [7:0]       ram_addr;
  reg              ram_men;
  reg              ram_wen;
  reg              ram_ren;
  reg  [WIDTH-1:0] ram_din;
  wire [WIDTH-1:0] ram_dout;
  reg  [WIDTH-1:0] held_pin2;
  reg  [WIDTH-1:0] held_pin1;
  reg  [WIDTH-1:0] held_pin0;
  wire             din_clk;
  wire [2:0]       held_clk;

  // write data, loaded with each table access
  wce_clock_gate u_din_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (din_clk)
  );

  always @(posedge din_clk) begin
    ram_din <= access_wdata;
  end

  // ram input registers
  // These registers have no reset, because an address or enable that changes
  // between clock edges can disturb stored words.
  always @(posedge core_clk) begin
    if (access) begin
      ram_addr <= access_addr;
      ram_men <= 1'b1;
      ram_wen <= access_write;
      ram_ren <= ~access_write;
    end else begin
      ram_addr <= read_addr;
      ram_men <= read_valid;
      ram_wen <= 1'b0;
      ram_ren <= read_valid;
    end
  end

  wce_table_ram #(
    .TG (TG)
  ) u_ram (
    .clk  (core_clk),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (ram_din),
    .dout (ram_dout)
  );

  // read data at the ram pins
  // Nothing may sit between the macro output and read_data, because the
  // macro's clock-to-output leaves only wire delay and setup in the cycle.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= {WIDTH{1'b0}};
    end else begin
      read_data <= ram_dout;
    end
  end

  // held read data
  // Each pin's word is taken from read_data in the one cycle of the vector
  // that holds it, so all four reach the pins together at entry_load.
  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_hold
      wce_clock_gate u_gate (
        .clk     (clk),
        .enable  (hold_load[k]),
        .scan_en (scan_en),
        .gclk    (held_clk[k])
      );
    end
  endgenerate

  always @(posedge held_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      held_pin0 <= {WIDTH{1'b0}};
    end else begin
      held_pin0 <= read_data;
    end
  end

  always @(posedge held_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      held_pin1 <= {WIDTH{1'b0}};
    end else begin
      held_pin1 <= read_data;
    end
  end

  always @(posedge held_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      held_pin2 <= {WIDTH{1'b0}};
    end else begin
      held_pin2 <= read_data;
    end
  end

  assign entries = {read_data, held_pin2, held_pin1, held_pin0};

endmodule
