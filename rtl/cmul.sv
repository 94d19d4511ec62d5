// Complex multiplier, p = (a * b + ROUND) >> DROP for both parts, one cycle after the operands.
// The caller gives b as radix-4 Booth digits (cmul_booth), so that the recoding can sit
// in an earlier stage. Both products of each part form one set of partial-product rows,
// which a carry-save tree reduces into the internal register. The carry-propagate add
// after it is left for the caller to register, with whatever follows it. Rows carry
// their sign bit inverted, and the matching -2**k terms are gathered with ROUND into
// one constant row.
module cmul #(
  parameter int     A_WIDTH = 18,
  parameter int     DIGITS = 8,
  parameter longint ROUND = 0,
  parameter int     DROP = 0
) (
  input  logic                            clk,
  input  logic signed [A_WIDTH-1:0]       a_re,
  input  logic signed [A_WIDTH-1:0]       a_im,
  input  logic [DIGITS-1:0]               b_re_one,
  input  logic [DIGITS-1:0]               b_re_two,
  input  logic [DIGITS-1:0]               b_re_neg,
  input  logic [DIGITS-1:0]               b_im_one,
  input  logic [DIGITS-1:0]               b_im_two,
  input  logic [DIGITS-1:0]               b_im_neg,
  output logic signed [A_WIDTH+2*DIGITS-DROP:0] p_re,
  output logic signed [A_WIDTH+2*DIGITS-DROP:0] p_im
);

  localparam int WIDTH = A_WIDTH + 2 * DIGITS + 1;
  localparam int ROWS = 2 * DIGITS + 3;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = WIDTH'(ROUND);
    for (int row = 0; row < 2 * DIGITS; row++) begin
      value = value - (WIDTH'(1) << (A_WIDTH + 2 * (row % DIGITS)));
    end
    return value;
  endfunction

  localparam int LEVELS = tree_levels();

  // Partial-product rows
  // Part re is a_re*b_re - a_im*b_im, the second product with every digit negated.
  logic [WIDTH-1:0] re_rows [ROWS];
  logic [WIDTH-1:0] im_rows [ROWS];
  logic [A_WIDTH:0] re_ext;
  logic [A_WIDTH:0] im_ext;

  assign re_ext = {a_re[A_WIDTH-1], a_re};
  assign im_ext = {a_im[A_WIDTH-1], a_im};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_rows
    logic [A_WIDTH:0] re_by_re;
    logic [A_WIDTH:0] im_by_im;
    logic [A_WIDTH:0] re_by_im;
    logic [A_WIDTH:0] im_by_re;

    assign re_by_re = ({(A_WIDTH+1){b_re_one[digit]}} & re_ext | {(A_WIDTH+1){b_re_two[digit]}} & {re_ext[A_WIDTH-1:0], 1'b0}) ^ {(A_WIDTH+1){b_re_neg[digit]}};
    assign im_by_im = ({(A_WIDTH+1){b_im_one[digit]}} & im_ext | {(A_WIDTH+1){b_im_two[digit]}} & {im_ext[A_WIDTH-1:0], 1'b0}) ^ {(A_WIDTH+1){~b_im_neg[digit]}};
    assign re_by_im = ({(A_WIDTH+1){b_im_one[digit]}} & re_ext | {(A_WIDTH+1){b_im_two[digit]}} & {re_ext[A_WIDTH-1:0], 1'b0}) ^ {(A_WIDTH+1){b_im_neg[digit]}};
    assign im_by_re = ({(A_WIDTH+1){b_re_one[digit]}} & im_ext | {(A_WIDTH+1){b_re_two[digit]}} & {im_ext[A_WIDTH-1:0], 1'b0}) ^ {(A_WIDTH+1){b_re_neg[digit]}};

    assign re_rows[digit] = WIDTH'({~re_by_re[A_WIDTH], re_by_re[A_WIDTH-1:0]}) << (2 * digit);
    assign re_rows[DIGITS+digit] = WIDTH'({~im_by_im[A_WIDTH], im_by_im[A_WIDTH-1:0]}) << (2 * digit);
    assign im_rows[digit] = WIDTH'({~re_by_im[A_WIDTH], re_by_im[A_WIDTH-1:0]}) << (2 * digit);
    assign im_rows[DIGITS+digit] = WIDTH'({~im_by_re[A_WIDTH], im_by_re[A_WIDTH-1:0]}) << (2 * digit);
  end

  // Two's-complement increments of negated rows
  logic [2*DIGITS-1:0] re_increment0;
  logic [2*DIGITS-1:0] re_increment1;
  logic [2*DIGITS-1:0] im_increment0;
  logic [2*DIGITS-1:0] im_increment1;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_increment
    assign re_increment0[2*digit+:2] = {1'b0, b_re_neg[digit]};
    assign re_increment1[2*digit+:2] = {1'b0, ~b_im_neg[digit]};
    assign im_increment0[2*digit+:2] = {1'b0, b_im_neg[digit]};
    assign im_increment1[2*digit+:2] = {1'b0, b_re_neg[digit]};
  end

  assign re_rows[2*DIGITS] = WIDTH'(re_increment0);
  assign re_rows[2*DIGITS+1] = WIDTH'(re_increment1);
  assign re_rows[2*DIGITS+2] = sign_constant();
  assign im_rows[2*DIGITS] = WIDTH'(im_increment0);
  assign im_rows[2*DIGITS+1] = WIDTH'(im_increment1);
  assign im_rows[2*DIGITS+2] = sign_constant();

  // Carry-save tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] re_sum [COUNT];
    logic [WIDTH-1:0] im_sum [COUNT];

    if (level == 0) begin : g_leaves
      assign re_sum = re_rows;
      assign im_sum = im_rows;
    end else begin : g_reduce
      localparam int ABOVE = rows_after(level - 1);

      for (genvar group = 0; group < ABOVE / 3; group++) begin : g_csa
        logic [WIDTH-1:0] re_a;
        logic [WIDTH-1:0] re_b;
        logic [WIDTH-1:0] re_c;
        logic [WIDTH-1:0] im_a;
        logic [WIDTH-1:0] im_b;
        logic [WIDTH-1:0] im_c;

        assign re_a = g_level[level-1].re_sum[3*group];
        assign re_b = g_level[level-1].re_sum[3*group+1];
        assign re_c = g_level[level-1].re_sum[3*group+2];
        assign im_a = g_level[level-1].im_sum[3*group];
        assign im_b = g_level[level-1].im_sum[3*group+1];
        assign im_c = g_level[level-1].im_sum[3*group+2];

        assign re_sum[2*group] = re_a ^ re_b ^ re_c;
        assign re_sum[2*group+1] = (re_a & re_b | re_a & re_c | re_b & re_c) << 1;
        assign im_sum[2*group] = im_a ^ im_b ^ im_c;
        assign im_sum[2*group+1] = (im_a & im_b | im_a & im_c | im_b & im_c) << 1;
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign re_sum[2*(ABOVE/3)+rest] = g_level[level-1].re_sum[3*(ABOVE/3)+rest];
        assign im_sum[2*(ABOVE/3)+rest] = g_level[level-1].im_sum[3*(ABOVE/3)+rest];
      end
    end
  end

  // Carry-save register
  logic [WIDTH-1:0] re_save;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_save;
  logic [WIDTH-1:0] im_carry;

  always_ff @(posedge clk) begin
    re_save <= g_level[LEVELS].re_sum[0];
    re_carry <= g_level[LEVELS].re_sum[1];
    im_save <= g_level[LEVELS].im_sum[0];
    im_carry <= g_level[LEVELS].im_sum[1];
  end

  // Carry-propagate add
  // The sum bits below DROP are only there for their carry, so lint may not count them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] re_total;
  logic [WIDTH-1:0] im_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign re_total = re_save + re_carry;
  assign im_total = im_save + im_carry;
  assign p_re = re_total[WIDTH-1:DROP];
  assign p_im = im_total[WIDTH-1:DROP];

endmodule
