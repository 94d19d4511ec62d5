// Simulation model of the kit's 128x64 single-port SRAM
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];
  logic        known;

  assign known = ^{ce_in, we_in, addr_in} !== 1'bx;

  // An unknown enable or address reads X and corrupts every word it may have written.
  always_ff @(posedge clk) begin
    if (known && ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int word = 0; word < 128; word++) begin
          mem[word] <= 'x;
        end
      end
    end
  end

endmodule
