// Radix-4 butterfly of the transform engine, one butterfly a cycle with five register stages.
// The inputs are scaled by the block shift (or Q is negated for the inverse pass 0), the
// two adder stages form y0 to y3, and legs 1 to 3 are multiplied by their twiddle with
// rounding and 16-bit saturation. The twiddles are looked up alongside the adder stages
// and reach the multipliers as Booth digits. A bypassed butterfly passes its inputs through.
module fft_butterfly (
  input  logic               clk,
  input  logic signed [15:0] in_re [4],
  input  logic signed [15:0] in_im [4],
  input  logic [2:0]         in_shift,
  input  logic               in_negate,
  input  logic               in_bypass,
  input  logic [5:0]         in_twiddle,
  output logic signed [15:0] out_re [4],
  output logic signed [15:0] out_im [4]
);

  // rshift(value, shift), or -value when negate is set (shift is then 0). One shifter
  // gives the floor and, in its extra low bit, the rounding bit.
  function automatic logic signed [15:0] scale(input logic signed [15:0] value, input logic [2:0] shift, input logic negate);
    logic signed [16:0] shifted;
    logic signed [15:0] base;
    logic               carry;
    shifted = $signed({value, 1'b0}) >>> shift;
    base = negate ? ~value : shifted[16:1];
    carry = negate || shifted[0];
    return base + 16'(carry);
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sd32767;
    end else if (value < -21'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Stage 1: block shift, Q negation, twiddle index
  // The negation wraps only for -32768, which the equalizer's 13-bit output never gives.
  logic signed [15:0] a_re [4];
  logic signed [15:0] a_im [4];
  logic               a_bypass;
  logic [7:0]         twiddle_index [1:3];

  always_ff @(posedge clk) begin
    for (int leg = 0; leg < 4; leg++) begin
      a_re[leg] <= scale(in_re[leg], in_shift, 1'b0);
      a_im[leg] <= scale(in_im[leg], in_shift, in_negate);
    end
    a_bypass <= in_bypass;
    twiddle_index[1] <= {2'b00, in_twiddle};
    twiddle_index[2] <= {1'b0, in_twiddle, 1'b0};
    twiddle_index[3] <= {2'b00, in_twiddle} + {1'b0, in_twiddle, 1'b0};
  end

  // Stage 2: first adders, quarter-wave table
  logic signed [16:0] t_re [4];
  logic signed [16:0] t_im [4];
  logic               t_bypass;
  logic [14:0]        table_cos [1:3];
  logic [14:0]        table_sin [1:3];
  logic [1:0]         quadrant [1:3];

  always_ff @(posedge clk) begin
    if (a_bypass) begin
      for (int leg = 0; leg < 4; leg++) begin
        t_re[leg] <= 17'(a_re[leg]);
        t_im[leg] <= 17'(a_im[leg]);
      end
    end else begin
      t_re[0] <= 17'(a_re[0]) + 17'(a_re[2]);
      t_im[0] <= 17'(a_im[0]) + 17'(a_im[2]);
      t_re[1] <= 17'(a_re[0]) - 17'(a_re[2]);
      t_im[1] <= 17'(a_im[0]) - 17'(a_im[2]);
      t_re[2] <= 17'(a_re[1]) + 17'(a_re[3]);
      t_im[2] <= 17'(a_im[1]) + 17'(a_im[3]);
      t_re[3] <= 17'(a_re[1]) - 17'(a_re[3]);
      t_im[3] <= 17'(a_im[1]) - 17'(a_im[3]);
    end
    t_bypass <= a_bypass;
  end

  for (genvar leg = 1; leg < 4; leg++) begin : g_table
    logic [14:0] cos_value;
    logic [14:0] sin_value;

    twiddle_rom u_cos (
      .index({1'b0, twiddle_index[leg][5:0]}),
      .value(cos_value)
    );

    twiddle_rom u_sin (
      .index(7'd64 - {1'b0, twiddle_index[leg][5:0]}),
      .value(sin_value)
    );

    always_ff @(posedge clk) begin
      table_cos[leg] <= cos_value;
      table_sin[leg] <= sin_value;
      quadrant[leg] <= twiddle_index[leg][7:6];
    end
  end

  // Stage 3: second adders, twiddle Booth digits
  // Within the quadrant w is (c, -s), (-s, -c), (-c, s) or (s, c), and a negated value
  // is the same digits with every sign flipped.
  logic signed [17:0] y_re [4];
  logic signed [17:0] y_im [4];
  logic [7:0]         wr_one [1:3];
  logic [7:0]         wr_two [1:3];
  logic [7:0]         wr_neg [1:3];
  logic [7:0]         wi_one [1:3];
  logic [7:0]         wi_two [1:3];
  logic [7:0]         wi_neg [1:3];

  always_ff @(posedge clk) begin
    if (t_bypass) begin
      for (int leg = 0; leg < 4; leg++) begin
        y_re[leg] <= 18'(t_re[leg]);
        y_im[leg] <= 18'(t_im[leg]);
      end
    end else begin
      y_re[0] <= 18'(t_re[0]) + 18'(t_re[2]);
      y_im[0] <= 18'(t_im[0]) + 18'(t_im[2]);
      y_re[1] <= 18'(t_re[1]) + 18'(t_im[3]);
      y_im[1] <= 18'(t_im[1]) - 18'(t_re[3]);
      y_re[2] <= 18'(t_re[0]) - 18'(t_re[2]);
      y_im[2] <= 18'(t_im[0]) - 18'(t_im[2]);
      y_re[3] <= 18'(t_re[1]) - 18'(t_im[3]);
      y_im[3] <= 18'(t_im[1]) + 18'(t_re[3]);
    end
  end

  for (genvar leg = 1; leg < 4; leg++) begin : g_digits
    logic [15:0] wr_value;
    logic [15:0] wi_value;
    logic        wr_negate;
    logic        wi_negate;
    logic [7:0]  wr_one_next;
    logic [7:0]  wr_two_next;
    logic [7:0]  wr_neg_next;
    logic [7:0]  wi_one_next;
    logic [7:0]  wi_two_next;
    logic [7:0]  wi_neg_next;

    assign wr_value = {1'b0, quadrant[leg][0] ? table_sin[leg] : table_cos[leg]};
    assign wi_value = {1'b0, quadrant[leg][0] ? table_cos[leg] : table_sin[leg]};
    assign wr_negate = quadrant[leg][1] ^ quadrant[leg][0];
    assign wi_negate = ~quadrant[leg][1];

    cmul_booth #(.WIDTH(16)) u_wr_booth (
      .value(wr_value),
      .one(wr_one_next),
      .two(wr_two_next),
      .negative(wr_neg_next)
    );

    cmul_booth #(.WIDTH(16)) u_wi_booth (
      .value(wi_value),
      .one(wi_one_next),
      .two(wi_two_next),
      .negative(wi_neg_next)
    );

    always_ff @(posedge clk) begin
      wr_one[leg] <= wr_one_next;
      wr_two[leg] <= wr_two_next;
      wr_neg[leg] <= wr_neg_next ^ {8{wr_negate}};
      wi_one[leg] <= wi_one_next;
      wi_two[leg] <= wi_two_next;
      wi_neg[leg] <= wi_neg_next ^ {8{wi_negate}};
    end
  end

  // Stages 4 and 5: twiddle multiply, then the 14 fraction bits dropped and saturation
  logic signed [20:0] product_re [1:3];
  logic signed [20:0] product_im [1:3];
  logic signed [15:0] direct_re;
  logic signed [15:0] direct_im;

  for (genvar leg = 1; leg < 4; leg++) begin : g_multiply
    cmul #(
      .A_WIDTH(18),
      .DIGITS(8),
      .ROUND(8192),
      .DROP(14)
    ) u_cmul (
      .clk(clk),
      .a_re(y_re[leg]),
      .a_im(y_im[leg]),
      .b_re_one(wr_one[leg]),
      .b_re_two(wr_two[leg]),
      .b_re_neg(wr_neg[leg]),
      .b_im_one(wi_one[leg]),
      .b_im_two(wi_two[leg]),
      .b_im_neg(wi_neg[leg]),
      .p_re(product_re[leg]),
      .p_im(product_im[leg])
    );
  end

  always_ff @(posedge clk) begin
    direct_re <= sat16(21'(y_re[0]));
    direct_im <= sat16(21'(y_im[0]));
  end

  always_ff @(posedge clk) begin
    out_re[0] <= direct_re;
    out_im[0] <= direct_im;
    for (int leg = 1; leg < 4; leg++) begin
      out_re[leg] <= sat16(product_re[leg]);
      out_im[leg] <= sat16(product_im[leg]);
    end
  end

endmodule
