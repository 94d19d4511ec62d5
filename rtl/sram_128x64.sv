// 128x64 SRAM with registered request and read data
module sram_128x64 (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        reset_n;
  logic        ce_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_data;
  logic        macro_clk;

  // The registers are kept, because synthesis would otherwise merge them with another
  // wrapper's identical ones, and each wrapper's registers belong at its own macro.

  // Unit reset stage
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // Request registers
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // Macro clock gate
  // The macro's clock pin draws its energy on every edge, enabled or not, so the macro only gets
  // the edges of cycles with a request. The functional enable is held low in scan shift, where the
  // test enable alone runs the clock.
  clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (ce_q && !scan_en),
    .test_enable(scan_en),
    .gated_clk  (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out (macro_data),
    .addr_in(addr_q),
    .we_in  (we_q),
    .wd_in  (wdata_q),
    .clk    (macro_clk),
    .ce_in  (ce_q)
  );

  // Read data register
  always_ff @(posedge clk) begin
    rdata <= macro_data;
  end

endmodule
