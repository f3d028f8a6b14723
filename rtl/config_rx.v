module config_rx #(
  parameter WIDTH = 1,
  parameter [WIDTH-1:0] DEFAULT = 0
) (
  input              clk,
  input              rst_late,
  input              mgmt_in_reset,
  input  [WIDTH-1:0] word_async,
  input              update_async,
  output [WIDTH-1:0] config_word,
  output             ack_toggle
);

  wire update;

  sync_2ff u_update_sync (
    .clk (clk),
    .d   (update_async),
    .q   (update)
  );

  // the update is compared as a level, so one sent while this clock was stopped is still taken
  reg [WIDTH-1:0] word;
  reg             ack;

  always @(posedge clk) begin
    if (rst_late || mgmt_in_reset) begin
      word <= DEFAULT;
      ack <= 1'b0;
    end else if (update != ack) begin
      word <= word_async;
      ack <= ~ack;
    end
  end

  assign config_word = word;
  assign ack_toggle = ack;

endmodule
