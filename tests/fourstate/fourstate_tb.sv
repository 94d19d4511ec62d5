`timescale 1ps / 1ps

// Four-state reset check of the whole design, replaying a reference-model case

module fourstate_tb;

  localparam int PERIOD = 943;
  localparam int SAMPLE_AT = 100;
  localparam int MOST_CYCLES = 20000;
  localparam int SHOWN_FAILURES = 8;

  // Every flop and memory starts unknown, and the pins stay unknown for a
  // few cycles before the first reset.
  localparam int UNKNOWN_CYCLES = 6;

  // Reset timing as given in Interface, Reset: rst_n low for at least two
  // cycles, and the output controls 0 from the third cycle after it falls
  // until the next output beat.
  localparam int RESET_CYCLES = 2;
  localparam int DEFINED_AFTER = 3;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic [15:0] scan_out;

  albite_fde dut (
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .clk          (clk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  logic [71:0] stimulus [MOST_CYCLES];
  logic [67:0] expected [MOST_CYCLES];

  string case_name;
  string stimulus_file;
  string expected_file;
  string first_failure;
  int    length;
  int    start;
  int    cycles;
  int    checked;
  int    beats;
  int    resets;
  int    failures;
  int    first_failure_cycle;
  int    defined_from;
  logic  beat_since_reset;
  logic  previous_rst_n;
  logic  start_known;

  task automatic fail(input int cycle, input string what);
    if (failures < SHOWN_FAILURES) begin
      $display("cycle %0d: %s (valid %b last %b user %b data %h)", cycle, what,
               m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata);
    end
    if (failures == 0) begin
      first_failure = what;
      first_failure_cycle = cycle;
    end
    failures++;
  endtask

  task automatic check_outputs(input int cycle, input logic [67:0] model);
    logic [3:0] controls;

    controls = {m_axis_tvalid, m_axis_tlast, m_axis_tuser};
    checked++;

    if ($isunknown(controls)) begin
      fail(cycle, $sformatf("output control unknown %0d cycles after rst_n fell", cycle - defined_from + DEFINED_AFTER));
    end else if (m_axis_tvalid !== model[67]) begin
      fail(cycle, $sformatf("m_axis_tvalid %b where the model has %b", m_axis_tvalid, model[67]));
    end else if (m_axis_tvalid) begin
      beats++;
      beat_since_reset = 1'b1;
      if ({m_axis_tlast, m_axis_tuser} !== model[66:64]) begin
        fail(cycle, "m_axis_tlast or m_axis_tuser differs from the model");
      end else if (m_axis_tdata !== model[63:0]) begin
        fail(cycle, "m_axis_tdata unknown or different from the model on a valid beat");
      end
    end else if (!beat_since_reset && (m_axis_tlast || m_axis_tuser != 2'b00)) begin
      fail(cycle, "m_axis_tlast or m_axis_tuser not cleared by reset");
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL fourstate: no +case given");
      $finish;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)) begin
      $display("FAIL fourstate: no +stimulus or +expected file given");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // Case length, and the start of its leading reset cut to the minimum
    length = 0;
    while (length < MOST_CYCLES && !$isunknown(stimulus[length])) begin
      length++;
    end
    start = 0;
    while (start < length && stimulus[start][68] == 1'b0) begin
      start++;
    end
    if (length == 0 || start < RESET_CYCLES || start == length) begin
      $display("FAIL fourstate: case %s has no leading reset of %0d cycles or no traffic", case_name, RESET_CYCLES);
      $finish;
    end
    start -= RESET_CYCLES;

    checked = 0;
    beats = 0;
    resets = 0;
    failures = 0;
    defined_from = MOST_CYCLES + UNKNOWN_CYCLES;
    beat_since_reset = 1'b0;
    previous_rst_n = 1'bx;
    start_known = 1'b0;
    cycles = UNKNOWN_CYCLES + length - start;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      int source;

      // Pins
      source = cycle - UNKNOWN_CYCLES + start;
      if (cycle < UNKNOWN_CYCLES) begin
        {rst_n, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tdata} = 'x;
      end else begin
        {rst_n, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tdata} = stimulus[source][68:0];
      end

      // A reset clears the output controls three cycles after rst_n falls
      if (rst_n === 1'b0 && previous_rst_n !== 1'b0) begin
        resets++;
        defined_from = cycle + DEFINED_AFTER;
      end
      previous_rst_n = rst_n;
      if (cycle == defined_from) begin
        beat_since_reset = 1'b0;
      end

      #SAMPLE_AT;
      if (cycle == 0 && !$isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        start_known = 1'b1;
      end
      if (cycle >= UNKNOWN_CYCLES + DEFINED_AFTER) begin
        check_outputs(cycle, expected[source]);
      end

      #(PERIOD / 2 - SAMPLE_AT) clk = 1'b1;
      #(PERIOD - PERIOD / 2) clk = 1'b0;
    end

    // Known controls before any reset mean the flops did not start unknown
    if (start_known) begin
      $display("FAIL fourstate: output controls known before the first reset, so the start state was not all X");
    end else if (failures != 0) begin
      $display("FAIL fourstate: %0d of %0d cycles wrong in case %s, first in cycle %0d: %s",
               failures, checked, case_name, first_failure_cycle, first_failure);
    end else if (beats == 0) begin
      $display("FAIL fourstate: case %s gave no output beat, so nothing was checked under traffic", case_name);
    end else begin
      $display("PASS fourstate: all-X start, %0d-cycle reset from cycle n, output controls known from n+%0d and through %0d cycles of case %s (%0d resets, %0d beats equal to the model)",
               RESET_CYCLES, DEFINED_AFTER, checked, case_name, resets, beats);
    end
    $finish;
  end

endmodule
