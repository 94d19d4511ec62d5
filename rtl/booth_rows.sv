// Radix-4 Booth partial-product rows of a signed product, for a carry-save tree
module booth_rows #(
  parameter  int MULTIPLICAND_WIDTH = 16,
  parameter  int MULTIPLIER_WIDTH = 16,
  parameter  int WIDTH = 32,
  localparam int ROWS = MULTIPLIER_WIDTH / 2 + (MULTIPLICAND_WIDTH > MULTIPLIER_WIDTH - 2 ? 1 : 2)
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic                          negate,
  output logic [ROWS-1:0][WIDTH-1:0]    rows
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int SPAN = MULTIPLICAND_WIDTH + 1;

  // Each row carries its sign bit inverted, and the matching -2**k terms add up to one
  // constant row. The last increment shares that row when the constant starts above it.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit));
    end
    return total;
  endfunction

  logic [MULTIPLIER_WIDTH:0] padded;
  logic [SPAN-1:0]           extended;
  logic [SPAN-1:0]           doubled;
  logic [DIGITS-1:0]         minus;
  logic [DIGITS-1:0][SPAN-1:0] partial;

  assign padded = {multiplier, 1'b0};
  assign extended = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign doubled = {multiplicand, 1'b0};

  // Digit recoding and selection
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;

    assign high = padded[2*digit+2];
    assign middle = padded[2*digit+1];
    assign low = padded[2*digit];
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign minus[digit] = (high ^ negate) & (one | two);
    assign partial[digit] = (({SPAN{one}} & extended) | ({SPAN{two}} & doubled)) ^ {SPAN{minus[digit]}};
  end

  // Rows, each increment placed in the free bits below the next row
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [WIDTH-1:0] field;

    assign field = WIDTH'({~partial[digit][SPAN-1], partial[digit][SPAN-2:0]}) << (2 * digit);
    if (digit == 0) begin : g_first
      assign rows[digit] = field;
    end else begin : g_next
      assign rows[digit] = field | (WIDTH'(minus[digit-1]) << (2 * digit - 2));
    end
  end

  if (ROWS == DIGITS + 1) begin : g_shared
    assign rows[DIGITS] = sign_constant() | (WIDTH'(minus[DIGITS-1]) << (2 * DIGITS - 2));
  end else begin : g_separate
    assign rows[DIGITS] = sign_constant();
    assign rows[DIGITS+1] = WIDTH'(minus[DIGITS-1]) << (2 * DIGITS - 2);
  end

endmodule
