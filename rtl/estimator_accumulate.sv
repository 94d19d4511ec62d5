// Accumulate lane of the estimator, adding Y * R of one bin a cycle into its estimate.
// The complex product is rounded to the term, and the older of estimate and term
// is shifted down to the common exponent before the sum. Each rounding shift is
// taken one bit short, and the adder's carry-in and a final halving finish it.
module estimator_accumulate #(
  parameter int LATENCY = 8
) (
  input  logic        clk,
  input  logic [31:0] spectrum,
  input  logic [31:0] reference_value,
  input  logic [31:0] previous,
  input  logic        first_block,
  input  logic [1:0]  log2n,
  input  logic [4:0]  previous_shift,
  input  logic [4:0]  term_shift,
  output logic [31:0] accumulator
);

  localparam int STAGES = 6;
  localparam int PRODUCT_WIDTH = 33;
  localparam int PRODUCT_ROWS = 9;

  // Entry registers
  logic [31:0] spectrum_q;
  logic [31:0] reference_value_q;
  logic [31:0] previous_q;
  logic        first_q;
  logic [1:0]  log2n_q;
  logic [4:0]  previous_shift_q;
  logic [4:0]  term_shift_q;

  always_ff @(posedge clk) begin
    spectrum_q <= spectrum;
    reference_value_q <= reference_value;
    previous_q <= previous;
    first_q <= first_block;
    log2n_q <= log2n;
    previous_shift_q <= previous_shift;
    term_shift_q <= term_shift;
  end

  // Product rows, with 2**(15 + log2n) added for the rounding of the term
  logic [PRODUCT_WIDTH-1:0]                       round_row;
  logic [2*PRODUCT_ROWS:0][PRODUCT_WIDTH-1:0]     real_rows;
  logic [2*PRODUCT_ROWS:0][PRODUCT_WIDTH-1:0]     imag_rows;

  assign round_row = PRODUCT_WIDTH'(1) << (5'd15 + 5'(log2n_q));
  assign real_rows[2*PRODUCT_ROWS] = round_row;
  assign imag_rows[2*PRODUCT_ROWS] = round_row;

  booth_rows #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(16), .WIDTH(PRODUCT_WIDTH)) u_real_real (
    .multiplicand(spectrum_q[15:0]),
    .multiplier  (reference_value_q[15:0]),
    .negate      (1'b0),
    .rows        (real_rows[PRODUCT_ROWS-1:0])
  );

  booth_rows #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(16), .WIDTH(PRODUCT_WIDTH)) u_imag_imag (
    .multiplicand(spectrum_q[31:16]),
    .multiplier  (reference_value_q[31:16]),
    .negate      (1'b1),
    .rows        (real_rows[2*PRODUCT_ROWS-1:PRODUCT_ROWS])
  );

  booth_rows #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(16), .WIDTH(PRODUCT_WIDTH)) u_real_imag (
    .multiplicand(spectrum_q[15:0]),
    .multiplier  (reference_value_q[31:16]),
    .negate      (1'b0),
    .rows        (imag_rows[PRODUCT_ROWS-1:0])
  );

  booth_rows #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(16), .WIDTH(PRODUCT_WIDTH)) u_imag_real (
    .multiplicand(spectrum_q[31:16]),
    .multiplier  (reference_value_q[15:0]),
    .negate      (1'b0),
    .rows        (imag_rows[2*PRODUCT_ROWS-1:PRODUCT_ROWS])
  );

  logic [PRODUCT_WIDTH-1:0] real_sum;
  logic [PRODUCT_WIDTH-1:0] real_carry;
  logic [PRODUCT_WIDTH-1:0] imag_sum;
  logic [PRODUCT_WIDTH-1:0] imag_carry;

  carry_save_tree #(.ROWS(2 * PRODUCT_ROWS + 1), .WIDTH(PRODUCT_WIDTH)) u_real_tree (
    .rows (real_rows),
    .sum  (real_sum),
    .carry(real_carry)
  );

  carry_save_tree #(.ROWS(2 * PRODUCT_ROWS + 1), .WIDTH(PRODUCT_WIDTH)) u_imag_tree (
    .rows (imag_rows),
    .sum  (imag_sum),
    .carry(imag_carry)
  );

  // Stage 1: carry-save product
  logic [PRODUCT_WIDTH-1:0] real_sum_q;
  logic [PRODUCT_WIDTH-1:0] real_carry_q;
  logic [PRODUCT_WIDTH-1:0] imag_sum_q;
  logic [PRODUCT_WIDTH-1:0] imag_carry_q;
  logic [31:0]              previous_1;
  logic                     first_1;
  logic [1:0]               log2n_1;
  logic [4:0]               previous_shift_1;
  logic [4:0]               term_shift_1;

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    previous_1 <= previous_q;
    first_1 <= first_q;
    log2n_1 <= log2n_q;
    previous_shift_1 <= previous_shift_q;
    term_shift_1 <= term_shift_q;
  end

  // Stage 2: term = rshift(Y * R, 16 + log2n)
  logic signed [PRODUCT_WIDTH-1:0] real_product;
  logic signed [PRODUCT_WIDTH-1:0] imag_product;
  logic signed [16:0]              real_term;
  logic signed [16:0]              imag_term;
  logic [31:0]                     previous_2;
  logic                            first_2;
  logic [4:0]                      previous_shift_2;
  logic [4:0]                      term_shift_2;

  assign real_product = real_sum_q + real_carry_q;
  assign imag_product = imag_sum_q + imag_carry_q;

  always_ff @(posedge clk) begin
    real_term <= 17'(real_product >>> (5'd16 + 5'(log2n_1)));
    imag_term <= 17'(imag_product >>> (5'd16 + 5'(log2n_1)));
    previous_2 <= previous_1;
    first_2 <= first_1;
    previous_shift_2 <= previous_shift_1;
    term_shift_2 <= term_shift_1;
  end

  // Stage 3: both parts aligned and doubled. A shift of zero keeps the value doubled,
  // a shift of n takes it n-1 places down and owes the rounding half to the carry-in.
  // The first block of a sequence adds nothing to its term, so the term is stored
  // saturated to 16 bits.
  logic signed [15:0] previous_real;
  logic signed [15:0] previous_imag;
  logic signed [16:0] previous_real_part;
  logic signed [16:0] previous_imag_part;
  logic signed [17:0] term_real_part;
  logic signed [17:0] term_imag_part;
  logic               round_carry;

  assign previous_real = previous_2[15:0];
  assign previous_imag = previous_2[31:16];

  always_ff @(posedge clk) begin
    if (first_2) begin
      previous_real_part <= '0;
      previous_imag_part <= '0;
    end else if (previous_shift_2 == 5'd0) begin
      previous_real_part <= 17'(previous_real) <<< 1;
      previous_imag_part <= 17'(previous_imag) <<< 1;
    end else begin
      previous_real_part <= 17'(previous_real >>> (previous_shift_2 - 5'd1));
      previous_imag_part <= 17'(previous_imag >>> (previous_shift_2 - 5'd1));
    end

    if (term_shift_2 == 5'd0) begin
      term_real_part <= 18'(real_term) <<< 1;
      term_imag_part <= 18'(imag_term) <<< 1;
    end else begin
      term_real_part <= 18'(real_term >>> (term_shift_2 - 5'd1));
      term_imag_part <= 18'(imag_term >>> (term_shift_2 - 5'd1));
    end

    round_carry <= (!first_2 && previous_shift_2 != 5'd0) || term_shift_2 != 5'd0;
  end

  // Stage 4: sum, doubled
  logic signed [18:0] real_double_q;
  logic signed [18:0] imag_double_q;

  always_ff @(posedge clk) begin
    real_double_q <= 19'(previous_real_part) + 19'(term_real_part) + 19'(round_carry);
    imag_double_q <= 19'(previous_imag_part) + 19'(term_imag_part) + 19'(round_carry);
  end

  // Stage 5: halve and saturate
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [17:0] real_sum_half;
  logic signed [17:0] imag_sum_half;
  logic [31:0]        result;

  assign real_sum_half = 18'(real_double_q >>> 1);
  assign imag_sum_half = 18'(imag_double_q >>> 1);

  always_ff @(posedge clk) begin
    result <= {saturate(imag_sum_half), saturate(real_sum_half)};
  end

  // Alignment to the write slot
  localparam int DEPTH = LATENCY - STAGES;

  if (DEPTH == 0) begin : g_direct
    assign accumulator = result;
  end else begin : g_delay
    logic [DEPTH-1:0][31:0] delay;

    always_ff @(posedge clk) begin
      delay[0] <= result;
      for (int stage = 1; stage < DEPTH; stage++) begin
        delay[stage] <= delay[stage-1];
      end
    end

    assign accumulator = delay[DEPTH-1];
  end

endmodule
