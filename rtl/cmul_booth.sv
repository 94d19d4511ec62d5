// Radix-4 Booth recoding of a signed multiplier operand, one digit per two bits.
module cmul_booth #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [WIDTH/2-1:0]      one,
  output logic [WIDTH/2-1:0]      two,
  output logic [WIDTH/2-1:0]      negative
);

  logic [WIDTH:0] bits;

  if (WIDTH % 2 != 0) begin : g_width_check
    $error("cmul_booth: WIDTH must be even");
  end

  assign bits = {value, 1'b0};

  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : g_digit
    logic [2:0] triple;

    assign triple = bits[2*digit+:3];
    assign one[digit] = triple[1] ^ triple[0];
    assign two[digit] = triple == 3'b100 || triple == 3'b011;
    assign negative[digit] = triple[2];
  end

endmodule
