// Unit testbench of fft_engine, with the equalizer in front of the inverse engine, run from vectors.py
module tb_engine;

  parameter bit INVERSE = 1'b0;

  localparam int FIELDS = 27;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        c_valid;
  logic        c_slot;
  logic [4:0]  c_unit;
  logic [1:0]  c_step;
  logic        c_bypass;
  logic [2:0]  c_shift;
  logic [63:0] c_word0;
  logic [63:0] c_word1;
  logic [63:0] est_word0;
  logic [63:0] est_word1;
  logic [4:0]  weight_f;
  logic        weights_valid;
  logic        m_valid;
  logic [1:0]  m_pass;
  logic        m_slot;
  logic [4:0]  m_unit;
  logic        m_step;
  logic        m_bypass;
  logic [63:0] m_word0;
  logic [63:0] m_word1;
  logic [63:0] wb_word0;
  logic [63:0] wb_word1;
  logic [4:0]  exp_result0;
  logic [4:0]  exp_result1;

  // Engine under test
  if (INVERSE) begin : g_inverse
    logic        eq_valid;
    logic        eq_slot;
    logic [4:0]  eq_unit;
    logic [1:0]  eq_step;
    logic [63:0] eq_word0;
    logic [63:0] eq_word1;

    equalizer u_eq (
      .clk(clk),
      .rst_sync_n(rst_n),
      .scan_en(1'b0),
      .in_valid(c_valid),
      .in_slot(c_slot),
      .in_unit(c_unit),
      .in_step(c_step),
      .fe_word0(c_word0),
      .fe_word1(c_word1),
      .est_word0(est_word0),
      .est_word1(est_word1),
      .weight_f(weight_f),
      .weights_valid(weights_valid),
      .out_valid(eq_valid),
      .out_slot(eq_slot),
      .out_unit(eq_unit),
      .out_step(eq_step),
      .out_word0(eq_word0),
      .out_word1(eq_word1)
    );

    fft_engine #(.INVERSE(1)) u_dut (
      .clk(clk),
      .rst_sync_n(rst_n),
      .scan_en(1'b0),
      .c_valid(eq_valid),
      .c_slot(eq_slot),
      .c_unit(eq_unit),
      .c_step(eq_step),
      .c_bypass(1'b0),
      .c_shift(3'd0),
      .c_word0(eq_word0),
      .c_word1(eq_word1),
      .m_valid(m_valid),
      .m_pass(m_pass),
      .m_slot(m_slot),
      .m_unit(m_unit),
      .m_step(m_step),
      .m_bypass(m_bypass),
      .m_word0(m_word0),
      .m_word1(m_word1),
      .wb_word0(wb_word0),
      .wb_word1(wb_word1),
      .exp_result0(exp_result0),
      .exp_result1(exp_result1)
    );
  end else begin : g_forward
    fft_engine #(.INVERSE(0)) u_dut (
      .clk(clk),
      .rst_sync_n(rst_n),
      .scan_en(1'b0),
      .c_valid(c_valid),
      .c_slot(c_slot),
      .c_unit(c_unit),
      .c_step(c_step),
      .c_bypass(c_bypass),
      .c_shift(c_shift),
      .c_word0(c_word0),
      .c_word1(c_word1),
      .m_valid(m_valid),
      .m_pass(m_pass),
      .m_slot(m_slot),
      .m_unit(m_unit),
      .m_step(m_step),
      .m_bypass(m_bypass),
      .m_word0(m_word0),
      .m_word1(m_word1),
      .wb_word0(wb_word0),
      .wb_word1(wb_word1),
      .exp_result0(exp_result0),
      .exp_result1(exp_result1)
    );
  end

  // One vector line per cycle: inputs of the cycle, then the outputs expected in it
  string       vectors;
  int          file;
  int          count;
  int          cycle;
  int          errors;
  int          checked_words;
  int          checked_exponents;
  logic [63:0] field [FIELDS];
  logic [63:0] last_word0;
  logic [63:0] last_word1;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "vectors.txt";
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", vectors);
      $fatal(1);
    end
    errors = 0;
    checked_words = 0;
    checked_exponents = 0;
    cycle = 0;
    rst_n = 1'b0;
    count = FIELDS;

    // The loop tests the line count instead of breaking out, which one simulator mishandles.
    while (count == FIELDS) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
        field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8],
        field[9], field[10], field[11], field[12], field[13], field[14], field[15], field[16],
        field[17], field[18], field[19], field[20], field[21], field[22], field[23], field[24],
        field[25], field[26]);
      if (count == FIELDS) begin
        rst_n = field[0][0];
        c_valid = field[1][0];
        c_slot = field[2][0];
        c_unit = field[3][4:0];
        c_step = field[4][1:0];
        c_bypass = field[5][0];
        c_shift = field[6][2:0];
        c_word0 = field[7];
        c_word1 = field[8];
        est_word0 = field[9];
        est_word1 = field[10];
        weight_f = field[11][4:0];
        weights_valid = field[12][0];
        m_valid = field[13][0];
        m_pass = field[14][1:0];
        m_slot = field[15][0];
        m_unit = field[16][4:0];
        m_step = field[17][0];
        m_bypass = field[18][0];
        m_word0 = field[19];
        m_word1 = field[20];

        // Outside write-back cycles the words must hold, so no unit started by mistake.
        if (field[21] == 0 && cycle > 0 && (wb_word0 !== last_word0 || wb_word1 !== last_word1)) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: write-back words changed outside a write-back cycle", cycle);
        end
        last_word0 = wb_word0;
        last_word1 = wb_word1;

        if (field[21] == 1) begin
          checked_words++;
          if (wb_word0 !== field[22] || wb_word1 !== field[23]) begin
            errors++;
            if (errors <= 10) $display("cycle %0d: write-back %h %h, expected %h %h", cycle, wb_word0, wb_word1, field[22], field[23]);
          end
        end

        if (field[24][0]) begin
          checked_exponents++;
          if (exp_result0 !== field[25][4:0] || exp_result1 !== field[26][4:0]) begin
            errors++;
            if (errors <= 10) $display("cycle %0d: exponents %0d %0d, expected %0d %0d", cycle, exp_result0, exp_result1, field[25], field[26]);
          end
        end
        cycle++;
      end
    end

    if (checked_words == 0 || checked_exponents == 0) begin
      $display("FAIL: nothing checked in %s", vectors);
      $fatal(1);
    end
    if (errors == 0) begin
      $display("PASS: %0d cycles, %0d write-back and %0d exponent cycles checked", cycle, checked_words, checked_exponents);
    end else begin
      $display("FAIL: %0d errors, %0d write-back cycles checked", errors, checked_words);
    end
    $finish;
  end

endmodule
