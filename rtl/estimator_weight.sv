// Weight lane of the estimator, one bin of W = conj(A) / (|A|**2 + sigma) a cycle.
// The denominator is normalized to 16 bits, its reciprocal comes from the divider,
// and the product with conj(A) is shifted by 15 + z - F with rounding and saturation.
// The estimator holds noise and e_acc steady for a cycle after a bin enters, and F
// for three cycles.
module estimator_weight #(
  parameter int LATENCY = 26
) (
  input  logic        clk,
  input  logic [31:0] accumulator,
  input  logic        occupied,
  input  logic [23:0] noise,
  input  logic [4:0]  e_acc,
  input  logic [4:0]  fraction_bits,
  output logic [31:0] weight
);

  localparam int STAGES = 24;
  localparam int POWER_ROWS = 9;
  localparam int PRODUCT_WIDTH = 34;
  localparam int PRODUCT_ROWS = 9;

  // Entry registers
  logic [31:0] accumulator_q;
  logic        occupied_q;

  always_ff @(posedge clk) begin
    accumulator_q <= accumulator;
    occupied_q <= occupied;
  end

  // Stage 1: |A|**2 + sigma in carry-save form
  logic [29:0]                         sigma;
  logic [2*POWER_ROWS:0][31:0]         power_rows;
  logic [31:0]                         power_sum;
  logic [31:0]                         power_carry;

  // sigma = v << (6 - 2 e_acc), or v >> (2 e_acc - 6) with floor, as one right shift
  assign sigma = {noise, 6'd0} >> {e_acc, 1'b0};
  assign power_rows[2*POWER_ROWS] = 32'(sigma);

  booth_rows #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(16), .WIDTH(32)) u_real_square (
    .multiplicand(accumulator_q[15:0]),
    .multiplier  (accumulator_q[15:0]),
    .negate      (1'b0),
    .rows        (power_rows[POWER_ROWS-1:0])
  );

  booth_rows #(.MULTIPLICAND_WIDTH(16), .MULTIPLIER_WIDTH(16), .WIDTH(32)) u_imag_square (
    .multiplicand(accumulator_q[31:16]),
    .multiplier  (accumulator_q[31:16]),
    .negate      (1'b0),
    .rows        (power_rows[2*POWER_ROWS-1:POWER_ROWS])
  );

  carry_save_tree #(.ROWS(2 * POWER_ROWS + 1), .WIDTH(32)) u_power_tree (
    .rows (power_rows),
    .sum  (power_sum),
    .carry(power_carry)
  );

  logic [31:0] power_sum_q;
  logic [31:0] power_carry_q;
  logic [31:0] accumulator_1;
  logic        occupied_1;

  always_ff @(posedge clk) begin
    power_sum_q <= power_sum;
    power_carry_q <= power_carry;
    accumulator_1 <= accumulator_q;
    occupied_1 <= occupied_q;
  end

  // Stage 2: D, below 2**32 because |A|**2 <= 2**31 and sigma < 2**30
  logic [31:0] power;
  logic [31:0] accumulator_2;
  logic        occupied_2;

  always_ff @(posedge clk) begin
    power <= power_sum_q + power_carry_q;
    accumulator_2 <= accumulator_1;
    occupied_2 <= occupied_1;
  end

  // Stage 3: d, z and the window position u = 25 + z - F of the final shift
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    leading_zeros = 6'd32;
    for (int position = 0; position < 32; position++) begin
      if (value[position]) begin
        leading_zeros = 6'(31 - position);
      end
    end
  endfunction

  logic [5:0]  power_zeros;
  logic [15:0] divisor;
  logic [5:0]  window;
  logic        zero;
  logic [31:0] accumulator_3;

  assign power_zeros = leading_zeros(power);

  always_ff @(posedge clk) begin
    divisor <= 16'((power << power_zeros) >> 16);
    window <= 6'd57 - power_zeros - 6'(fraction_bits);
    zero <= !occupied_2 || power == 32'd0;
    accumulator_3 <= accumulator_2;
  end

  // Stages 4 to 19: q = floor(2**31 / d)
  logic [16:0] quotient;
  logic [5:0]  window_19;
  logic        zero_19;
  logic [31:0] accumulator_19;

  reciprocal #(.TAG_WIDTH(39)) u_reciprocal (
    .clk     (clk),
    .divisor (divisor),
    .tag_in  ({window, zero, accumulator_3}),
    .quotient(quotient),
    .tag_out ({window_19, zero_19, accumulator_19})
  );

  // Stage 20: conj(A) * q in carry-save form
  logic [17:0]                               multiplicand;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] real_rows;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0] imag_rows;
  logic [PRODUCT_WIDTH-1:0]                  real_sum;
  logic [PRODUCT_WIDTH-1:0]                  real_carry;
  logic [PRODUCT_WIDTH-1:0]                  imag_sum;
  logic [PRODUCT_WIDTH-1:0]                  imag_carry;

  assign multiplicand = {1'b0, quotient};

  booth_rows #(.MULTIPLICAND_WIDTH(18), .MULTIPLIER_WIDTH(16), .WIDTH(PRODUCT_WIDTH)) u_real_product (
    .multiplicand(multiplicand),
    .multiplier  (accumulator_19[15:0]),
    .negate      (1'b0),
    .rows        (real_rows)
  );

  booth_rows #(.MULTIPLICAND_WIDTH(18), .MULTIPLIER_WIDTH(16), .WIDTH(PRODUCT_WIDTH)) u_imag_product (
    .multiplicand(multiplicand),
    .multiplier  (accumulator_19[31:16]),
    .negate      (1'b1),
    .rows        (imag_rows)
  );

  carry_save_tree #(.ROWS(PRODUCT_ROWS), .WIDTH(PRODUCT_WIDTH)) u_real_tree (
    .rows (real_rows),
    .sum  (real_sum),
    .carry(real_carry)
  );

  carry_save_tree #(.ROWS(PRODUCT_ROWS), .WIDTH(PRODUCT_WIDTH)) u_imag_tree (
    .rows (imag_rows),
    .sum  (imag_sum),
    .carry(imag_carry)
  );

  logic [PRODUCT_WIDTH-1:0] real_sum_q;
  logic [PRODUCT_WIDTH-1:0] real_carry_q;
  logic [PRODUCT_WIDTH-1:0] imag_sum_q;
  logic [PRODUCT_WIDTH-1:0] imag_carry_q;
  logic [5:0]               window_20;
  logic                     zero_20;

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    window_20 <= window_19;
    zero_20 <= zero_19;
  end

  // Stage 21: product P
  logic [PRODUCT_WIDTH-1:0] real_product;
  logic [PRODUCT_WIDTH-1:0] imag_product;
  logic [5:0]               window_21;
  logic                     zero_21;

  always_ff @(posedge clk) begin
    real_product <= real_sum_q + real_carry_q;
    imag_product <= imag_sum_q + imag_carry_q;
    window_21 <= window_20;
    zero_21 <= zero_20;
  end

  // Stage 22: P shifted by t = s - 1 = u - 11 into a 17-bit window. The window holds
  // the shifted value exactly when P fits in u + 6 bits, that is when no two
  // neighbouring bits differ at or above bit u + 5. The sign extension reaches bit 79, so
  // that the select stays inside the vector for every 6-bit position.
  function automatic logic [16:0] shift_window(input logic [PRODUCT_WIDTH-1:0] value, input logic [5:0] position);
    logic [79:0] extended;
    extended = {{(69 - PRODUCT_WIDTH){value[PRODUCT_WIDTH-1]}}, value, 11'd0};
    shift_window = extended[position +: 17];
  endfunction

  function automatic logic fits_window(input logic [PRODUCT_WIDTH-1:0] value, input logic [5:0] position);
    logic [PRODUCT_WIDTH-2:0] changes;
    logic [PRODUCT_WIDTH-2:0] above;
    changes = value[PRODUCT_WIDTH-1:1] ^ value[PRODUCT_WIDTH-2:0];
    above = {(PRODUCT_WIDTH - 1){1'b1}} << (7'(position) + 7'd5);
    fits_window = (changes & above) == '0;
  endfunction

  logic [16:0] real_window;
  logic [16:0] imag_window;
  logic        real_fits;
  logic        imag_fits;
  logic        real_negative;
  logic        imag_negative;
  logic        round_up;
  logic        zero_22;

  always_ff @(posedge clk) begin
    real_window <= shift_window(real_product, window_21);
    imag_window <= shift_window(imag_product, window_21);
    real_fits <= fits_window(real_product, window_21);
    imag_fits <= fits_window(imag_product, window_21);
    real_negative <= real_product[PRODUCT_WIDTH-1];
    imag_negative <= imag_product[PRODUCT_WIDTH-1];
    round_up <= window_21 >= 6'd11;
    zero_22 <= zero_21;
  end

  // Stage 23: round, halve and saturate
  function automatic logic [15:0] finish(input logic [16:0] window_value, input logic fits, input logic negative, input logic round);
    logic [17:0] rounded;
    logic [16:0] halved;
    rounded = {window_value[16], window_value} + 18'(round);
    halved = 17'(rounded >> 1);
    if (!fits) begin
      finish = negative ? 16'h8000 : 16'h7FFF;
    end else if (halved[16:15] == 2'b01) begin
      finish = 16'h7FFF;
    end else begin
      finish = halved[15:0];
    end
  endfunction

  logic [31:0] result;

  always_ff @(posedge clk) begin
    if (zero_22) begin
      result <= '0;
    end else begin
      result <= {finish(imag_window, imag_fits, imag_negative, round_up), finish(real_window, real_fits, real_negative, round_up)};
    end
  end

  // Alignment to the write slot
  localparam int DEPTH = LATENCY - STAGES;

  if (DEPTH == 0) begin : g_direct
    assign weight = result;
  end else begin : g_delay
    logic [DEPTH-1:0][31:0] delay;

    always_ff @(posedge clk) begin
      delay[0] <= result;
      for (int stage = 1; stage < DEPTH; stage++) begin
        delay[stage] <= delay[stage-1];
      end
    end

    assign weight = delay[DEPTH-1];
  end

endmodule
