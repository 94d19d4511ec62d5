// Core and scan clock selection
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // The kit has no clock mux, so an AO22 at its strongest drive selects; scan_mode is static in both modes.
  INVx2_ASAP7_75t_L u_select_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1(clk_func),
    .A2(scan_mode_n),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y (clk_out)
  );

endmodule
