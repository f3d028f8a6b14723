// cells for a metal-only change: gate inputs and flop data on the tie cell, gate outputs unread
// the kit has no mux cell, so the AO22 with one of the inverters on its select stands in for one
module spare_group (
  input clk
);

  wire tie_low;

  TIELOx1_ASAP7_75t_L u_tie (
    .L (tie_low)
  );

  NAND2x1_ASAP7_75t_L u_nand (
    .A (tie_low),
    .B (tie_low),
    .Y ()
  );

  NOR2x1_ASAP7_75t_L u_nor (
    .A (tie_low),
    .B (tie_low),
    .Y ()
  );

  INVx1_ASAP7_75t_L u_inv_0 (
    .A (tie_low),
    .Y ()
  );

  INVx1_ASAP7_75t_L u_inv_1 (
    .A (tie_low),
    .Y ()
  );

  BUFx2_ASAP7_75t_L u_buf (
    .A (tie_low),
    .Y ()
  );

  AOI22x1_ASAP7_75t_L u_aoi (
    .A1 (tie_low),
    .A2 (tie_low),
    .B1 (tie_low),
    .B2 (tie_low),
    .Y  ()
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (tie_low),
    .A2 (tie_low),
    .B1 (tie_low),
    .B2 (tie_low),
    .Y  ()
  );

  // scan swaps these for SDFH and stitches them into their domain's chains
  DFFHQNx1_ASAP7_75t_L u_flop_0 (
    .CLK (clk),
    .D   (tie_low),
    .QN  ()
  );

  DFFHQNx1_ASAP7_75t_L u_flop_1 (
    .CLK (clk),
    .D   (tie_low),
    .QN  ()
  );

endmodule
