module cell_set_reset_flop (
  input  logic clk,
  input  logic d,
  input  logic set_n,
  input  logic reset_n,
  input  logic scan_enable,
  input  logic scan_in,
  output logic q
);

  sg13g2_sdfbbp_1 u_flop (
    .Q       (q),
    .Q_N     (),
    .CLK     (clk),
    .D       (d),
    .RESET_B (reset_n),
    .SCD     (scan_in),
    .SCE     (scan_enable),
    .SET_B   (set_n)
  );

endmodule
