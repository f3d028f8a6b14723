module output_stage (
  input          clk,
  input          rst,
  input          scan_en,
  input  [3:0]   sram_ren,
  input  [767:0] sram_rdata,
  output         capture_valid,
  output [767:0] capture,
  output [639:0] grp_data,
  output [127:0] grp_marker,
  output         grp_valid
);

  // read pipeline
  reg read_done;
  reg capture_full;
  reg group_valid;

  always @(posedge clk)
    if (rst) begin
      read_done <= 1'b0;
      capture_full <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      read_done <= &sram_ren;
      capture_full <= read_done;
      group_valid <= capture_full;
    end

  assign capture_valid = capture_full;
  assign grp_valid = group_valid;

  // read capture
  wire        capture_clk;
  reg [767:0] capture_word;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk)
    capture_word <= sram_rdata;

  assign capture = capture_word;

  // group word
  wire [639:0] capture_data;
  wire [127:0] capture_marker;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_member
      assign capture_data[160*k+159:160*k] = capture_word[192*k+159:192*k];
      assign capture_marker[32*k+31:32*k] = capture_word[192*k+191:192*k+160];
    end
  endgenerate

  wire        group_clk;
  reg [639:0] group_data;
  reg [127:0] group_marker;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (capture_full | rst),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always @(posedge group_clk)
    if (rst) begin
      group_data <= 640'd0;
      group_marker <= 128'd0;
    end else begin
      group_data <= capture_data;
      group_marker <= capture_marker;
    end

  assign grp_data = group_data;
  assign grp_marker = group_marker;

endmodule
