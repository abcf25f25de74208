module wce_pin_sched #(
  parameter TG = 5
) (
  input  wire              clk,
  input  wire              core_clk,
  input  wire              rst_n,
  input  wire [12*TG-1:0]  entry,
  input  wire              entry_valid,
  input  wire [1:0]        slot,
  output reg               pe_drv_fire,
  output reg  [1:0]        pe_drv_data,
  output reg  [5:0]        pe_drv_vern,
  output reg               pe_stb_fire,
  output reg  [5:0]        pe_stb_vern,
  output reg  [3:0]        strobe_code,
  output reg               conflict
);

  integer g;

  reg [3:0] event_code;
  reg       drive_hit;
  reg       strobe_hit;
  reg       drive_any;
  reg       strobe_any;
  reg       drive_twice;
  reg       strobe_twice;
  reg [1:0] drive_data;
  reg [3:0] strobe_event;
  reg [5:0] drive_vern;
  reg [5:0] strobe_vern;

  // slot choice, lowest generator first
  always @* begin
    drive_any = 1'b0;
    strobe_any = 1'b0;
    drive_twice = 1'b0;
    strobe_twice = 1'b0;
    drive_data = 2'd0;
    strobe_event = 4'd0;
    drive_vern = 6'd0;
    strobe_vern = 6'd0;
    for (g = 0; g < TG; g = g + 1) begin
      event_code = entry[12*g +: 4];
      drive_hit = entry_valid && (entry[12*g+4 +: 2] == slot) && (event_code >= 4'd1) && (event_code <= 4'd3);
      strobe_hit = entry_valid && (entry[12*g+4 +: 2] == slot) && (event_code >= 4'd4) && (event_code <= 4'd9);
      if (drive_hit && !drive_any) begin
        drive_data = event_code[1:0] - 2'd1;
        drive_vern = entry[12*g+6 +: 6];
      end
      if (strobe_hit && !strobe_any) begin
        strobe_event = event_code;
        strobe_vern = entry[12*g+6 +: 6];
      end
      drive_twice = drive_twice | (drive_hit & drive_any);
      strobe_twice = strobe_twice | (strobe_hit & strobe_any);
      drive_any = drive_any | drive_hit;
      strobe_any = strobe_any | strobe_hit;
    end
  end

  // event registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pe_drv_fire <= 1'b0;
      pe_drv_data <= 2'd2;
      pe_drv_vern <= 6'd0;
      pe_stb_fire <= 1'b0;
      pe_stb_vern <= 6'd0;
    end else begin
      pe_drv_fire <= drive_any;
      pe_stb_fire <= strobe_any;
      if (drive_any) begin
        pe_drv_data <= drive_data;
        pe_drv_vern <= drive_vern;
      end
      if (strobe_any) begin
        pe_stb_vern <= strobe_vern;
      end
    end
  end

  // strobe code and conflict flag
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_code <= 4'd0;
      conflict <= 1'b0;
    end else begin
      strobe_code <= strobe_event;
      conflict <= ((slot != 2'd0) & conflict) | drive_twice | strobe_twice;
    end
  end

endmodule
