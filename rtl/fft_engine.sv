// Transform engine: one radix-4 butterfly a cycle with block floating point, shared by the
// pass-0 lane (c_*) and the lane of passes 1 to 3 (m_*). Each lane gathers the words of a
// unit until its last step, then the unit's two butterflies enter the datapath in
// consecutive cycles and their eight results leave as two write steps, write step 0
// nine cycles after the data cycle of the last step. Every slot keeps the shift, the
// running peak and the exponent sum of the pass in progress.
module fft_engine #(
  parameter bit INVERSE = 1'b0,
  parameter int SAMPLES_PER_CYCLE = 4
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  input  logic        c_valid,
  input  logic        c_slot,
  input  logic [4:0]  c_unit,
  input  logic [1:0]  c_step,
  input  logic        c_bypass,
  input  logic [2:0]  c_shift,
  input  logic [63:0] c_word0,
  input  logic [63:0] c_word1,

  input  logic        m_valid,
  input  logic [1:0]  m_pass,
  input  logic        m_slot,
  input  logic [4:0]  m_unit,
  input  logic        m_step,
  input  logic        m_bypass,
  input  logic [63:0] m_word0,
  input  logic [63:0] m_word1,

  output logic [63:0] wb_word0,
  output logic [63:0] wb_word1,
  output logic [4:0]  exp_result0,
  output logic [4:0]  exp_result1
);

  // The write-back latency only closes with one butterfly a cycle.
  if (SAMPLES_PER_CYCLE != 4) begin : g_width_check
    $error("fft_engine: SAMPLES_PER_CYCLE must be 4");
  end

  localparam logic [1:0] C_LAST_STEP = INVERSE ? 2'd1 : 2'd3;

  typedef struct packed {
    logic        slot;
    logic [4:0]  unit;
    logic [1:0]  step;
    logic        bypass;
    logic [2:0]  shift;
    logic [63:0] word0;
  } c_step_t;

  typedef struct packed {
    logic [1:0]  pass;
    logic        slot;
    logic [4:0]  unit;
    logic        step;
    logic        bypass;
    logic [63:0] word0;
    logic [63:0] word1;
  } m_step_t;

  // Output arrangement of a unit: interleave pairs the two butterflies in each word, spread
  // takes legs (s, s+2) instead of (2s, 2s+1), swap exchanges the banks.
  typedef struct packed {
    logic slot;
    logic track;
    logic last;
    logic interleave;
    logic spread;
    logic swap;
  } unit_tag_t;

  // Reset stage and clock gate
  logic reset_n;
  logic datapath_enable;
  logic datapath_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // Lane of passes 1 to 3, four cycles later in the inverse engine
  logic    lane_m_valid;
  m_step_t lane_m;
  logic    delay_busy;

  if (INVERSE) begin : g_m_delay
    logic [3:0] valid_line;
    m_step_t    step_line [4];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid_line <= '0;
      end else begin
        valid_line <= {valid_line[2:0], m_valid};
      end
    end

    always_ff @(posedge datapath_clk) begin
      step_line[0] <= {m_pass, m_slot, m_unit, m_step, m_bypass, m_word0, m_word1};
      for (int stage = 1; stage < 4; stage++) begin
        step_line[stage] <= step_line[stage-1];
      end
    end

    assign lane_m_valid = valid_line[3];
    assign lane_m = step_line[3];
    assign delay_busy = |valid_line;
  end else begin : g_m_direct
    assign lane_m_valid = m_valid;
    assign lane_m = {m_pass, m_slot, m_unit, m_step, m_bypass, m_word0, m_word1};
    assign delay_busy = 1'b0;
  end

  // Input registers
  // Both lanes are registered before any logic because the words come straight from the SRAM wrappers.
  logic    c_in_valid;
  logic    m_in_valid;
  c_step_t c_in;
  m_step_t m_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_in_valid <= 1'b0;
      m_in_valid <= 1'b0;
    end else begin
      c_in_valid <= c_valid;
      m_in_valid <= lane_m_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    c_in <= {c_slot, c_unit, c_step, c_bypass, c_shift, c_word0};
    m_in <= lane_m;
  end

  logic c_first;
  logic c_complete;
  logic m_first;
  logic m_complete;
  logic start_unit;

  assign c_first = c_in_valid && c_in.unit == 5'd0 && c_in.step == 2'd0;
  assign c_complete = c_in_valid && c_in.step == C_LAST_STEP;
  assign m_first = m_in_valid && m_in.unit == 5'd0 && !m_in.step;
  assign m_complete = m_in_valid && m_in.step;
  assign start_unit = c_complete || m_complete;

  // Gathering the words of a unit
  logic [31:0] c_leg_a [4];
  logic [31:0] c_leg_b [4];
  logic [31:0] m_leg_a [4];
  logic [31:0] m_leg_b [4];
  logic [63:0] m_gather [2];
  logic        m_swap;

  if (INVERSE) begin : g_c_inverse
    // Word 0 holds butterfly A (bin bit 0 clear), its legs s and s+2 in the two halves.
    logic [63:0] c_in_word1;
    logic [63:0] c_gather [2];

    always_ff @(posedge datapath_clk) begin
      c_in_word1 <= c_word1;
    end

    always_ff @(posedge datapath_clk) begin
      if (c_in_valid && c_in.step == 2'd0) begin
        c_gather[0] <= c_in.word0;
        c_gather[1] <= c_in_word1;
      end
    end

    assign c_leg_a[0] = c_gather[0][31:0];
    assign c_leg_a[1] = c_in.word0[31:0];
    assign c_leg_a[2] = c_gather[0][63:32];
    assign c_leg_a[3] = c_in.word0[63:32];
    assign c_leg_b[0] = c_gather[1][31:0];
    assign c_leg_b[1] = c_in_word1[31:0];
    assign c_leg_b[2] = c_gather[1][63:32];
    assign c_leg_b[3] = c_in_word1[63:32];
  end else begin : g_c_forward
    // Step k brings leg k of both butterflies in one capture word.
    logic [63:0] c_gather [3];

    always_ff @(posedge datapath_clk) begin
      if (c_in_valid && c_in.step != 2'd3) begin
        c_gather[c_in.step] <= c_in.word0;
      end
    end

    for (genvar leg = 0; leg < 3; leg++) begin : g_leg
      assign c_leg_a[leg] = c_gather[leg][31:0];
      assign c_leg_b[leg] = c_gather[leg][63:32];
    end

    assign c_leg_a[3] = c_in.word0[31:0];
    assign c_leg_b[3] = c_in.word0[63:32];
  end

  always_ff @(posedge datapath_clk) begin
    if (m_in_valid && !m_in.step) begin
      m_gather[0] <= m_in.word0;
      m_gather[1] <= m_in.word1;
    end
  end

  // Bank 0 holds leg 2s of the step when the bank bit of the source layout is clear: i0 in
  // pass 1, i4 in pass 2 and i2 in pass 3, which are unit bits 0, 2 and 0.
  assign m_swap = m_in.pass == 2'd2 ? m_in.unit[2] : m_in.unit[0];
  assign m_leg_a[0] = m_swap ? m_gather[1][31:0] : m_gather[0][31:0];
  assign m_leg_a[1] = m_swap ? m_gather[0][31:0] : m_gather[1][31:0];
  assign m_leg_a[2] = m_swap ? m_in.word1[31:0] : m_in.word0[31:0];
  assign m_leg_a[3] = m_swap ? m_in.word0[31:0] : m_in.word1[31:0];
  assign m_leg_b[0] = m_swap ? m_gather[1][63:32] : m_gather[0][63:32];
  assign m_leg_b[1] = m_swap ? m_gather[0][63:32] : m_gather[1][63:32];
  assign m_leg_b[2] = m_swap ? m_in.word1[63:32] : m_in.word0[63:32];
  assign m_leg_b[3] = m_swap ? m_in.word0[63:32] : m_in.word1[63:32];

  // Block floating point state of each slot
  logic [2:0] slot_shift [2];
  logic [4:0] slot_exponent [2];
  logic [3:0] slot_peak [2];
  logic [2:0] c_pass_shift;
  logic [2:0] m_pass_shift;
  logic       peak_valid;
  logic       peak_slot;
  logic [3:0] peak_found;

  // sh = max(0, bitlen(M) - 12), where peak bit n records a part of at least 2**(12+n).
  function automatic logic [2:0] shift_rule(input logic [3:0] peak);
    if (peak[3]) begin
      return 3'd4;
    end else if (peak[2]) begin
      return 3'd3;
    end else if (peak[1]) begin
      return 3'd2;
    end else if (peak[0]) begin
      return 3'd1;
    end
    return 3'd0;
  endfunction

  assign c_pass_shift = INVERSE || c_in.bypass ? 3'd0 : c_in.shift;
  assign m_pass_shift = m_in.bypass ? 3'd0 : shift_rule(slot_peak[m_in.slot]);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_shift[slot] <= 3'd0;
        slot_exponent[slot] <= 5'd0;
        slot_peak[slot] <= 4'd0;
      end else if (c_first && c_in.slot == slot) begin
        slot_shift[slot] <= c_pass_shift;
        slot_exponent[slot] <= 5'(c_pass_shift);
        slot_peak[slot] <= 4'd0;
      end else if (m_first && m_in.slot == slot) begin
        slot_shift[slot] <= m_pass_shift;
        slot_exponent[slot] <= slot_exponent[slot] + 5'(m_pass_shift);
        slot_peak[slot] <= 4'd0;
      end else if (peak_valid && peak_slot == slot) begin
        slot_peak[slot] <= slot_peak[slot] | peak_found;
      end
    end
  end

  // Unit registers
  // flow[k] is set k+2 cycles after the data cycle of a unit's last step.
  // The butterfly registers take A when the unit starts and B from unit_b in the next cycle.
  logic [7:0]  flow;
  logic [31:0] butterfly_legs [4];
  logic [5:0]  butterfly_twiddle;
  logic [31:0] unit_b [4];
  logic [5:0]  unit_twiddle_b;
  logic [2:0]  unit_shift;
  logic        unit_negate;
  logic        unit_bypass;
  unit_tag_t   unit_tag;
  logic [1:0]  start_pass;
  logic        start_slot;
  logic [4:0]  start_unit_number;
  logic        start_bypass;
  unit_tag_t   start_tag;
  logic [5:0]  start_twiddle;

  assign start_pass = c_complete ? 2'd0 : m_in.pass;
  assign start_slot = c_complete ? c_in.slot : m_in.slot;
  assign start_unit_number = c_complete ? c_in.unit : m_in.unit;
  assign start_bypass = c_complete ? c_in.bypass : m_in.bypass;

  // Twiddle base (j mod s) * 64/s of butterfly A, butterfly B adds 1 in pass 0.
  always_comb begin
    start_twiddle = 6'd0;
    if (!start_bypass) begin
      case (start_pass)
        2'd0: start_twiddle = {start_unit_number, 1'b0};
        2'd1: start_twiddle = {start_unit_number[3:0], 2'b00};
        2'd2: start_twiddle = {start_unit_number[1:0], 4'b0000};
        default: start_twiddle = 6'd0;
      endcase
    end
  end

  always_comb begin
    start_tag.slot = start_slot;
    start_tag.track = start_pass != 2'd3 && !start_bypass;
    start_tag.last = !c_complete && m_in.pass == 2'd3 && m_in.unit == 5'd31;
    start_tag.interleave = 1'b0;
    start_tag.spread = 1'b0;
    start_tag.swap = 1'b0;
    case (start_pass)
      2'd0: start_tag.swap = start_unit_number[3];
      2'd1: begin
        start_tag.interleave = 1'b1;
        start_tag.swap = start_unit_number[2];
      end
      2'd2: begin
        start_tag.interleave = 1'b1;
        start_tag.swap = start_unit_number[0];
      end
      default: begin
        start_tag.interleave = INVERSE;
        start_tag.spread = !INVERSE;
        start_tag.swap = INVERSE && start_unit_number[4];
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (start_unit) begin
      for (int leg = 0; leg < 4; leg++) begin
        butterfly_legs[leg] <= c_complete ? c_leg_a[leg] : m_leg_a[leg];
        unit_b[leg] <= c_complete ? c_leg_b[leg] : m_leg_b[leg];
      end
      butterfly_twiddle <= start_twiddle;
      unit_twiddle_b <= start_twiddle | {5'd0, start_pass == 2'd0 && !start_bypass};
      unit_shift <= slot_shift[start_slot];
      unit_negate <= INVERSE && c_complete;
      unit_bypass <= start_bypass;
      unit_tag <= start_tag;
    end else if (flow[0]) begin
      for (int leg = 0; leg < 4; leg++) begin
        butterfly_legs[leg] <= unit_b[leg];
      end
      butterfly_twiddle <= unit_twiddle_b;
    end
  end

  // Units in flight
  logic [4:0] exponent_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flow <= '0;
    end else begin
      flow <= {flow[6:0], start_unit};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exponent_pending <= 5'd0;
    end else if (start_unit && start_tag.last) begin
      exponent_pending <= slot_exponent[start_slot];
    end
  end

  unit_tag_t [7:1] tag_line;

  always_ff @(posedge datapath_clk) begin
    tag_line[1] <= unit_tag;
    for (int stage = 2; stage < 8; stage++) begin
      tag_line[stage] <= tag_line[stage-1];
    end
  end

  assign datapath_enable = c_valid || m_valid || delay_busy || c_in_valid || m_in_valid || |flow;

  // Butterflies, A in the cycle after the unit starts and B in the next
  logic signed [15:0] butterfly_re [4];
  logic signed [15:0] butterfly_im [4];
  logic signed [15:0] result_re [4];
  logic signed [15:0] result_im [4];

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      butterfly_re[leg] = butterfly_legs[leg][15:0];
      butterfly_im[leg] = butterfly_legs[leg][31:16];
    end
  end

  fft_butterfly u_butterfly (
    .clk(datapath_clk),
    .in_re(butterfly_re),
    .in_im(butterfly_im),
    .in_shift(unit_shift),
    .in_negate(unit_negate),
    .in_bypass(unit_bypass),
    .in_twiddle(butterfly_twiddle),
    .out_re(result_re),
    .out_im(result_im)
  );

  // Peak of the pass, butterfly A with flow[5] and B with flow[6]
  // A part counts when its magnitude is at least 2**(12+n), with ~v = |v| - 1 for negative v.
  function automatic logic [3:0] peak_bits(input logic signed [15:0] value);
    logic [14:0] magnitude;
    logic [14:0] low_mask;
    logic [3:0]  found;
    magnitude = value[15] ? ~value[14:0] : value[14:0];
    for (int n = 0; n < 4; n++) begin
      low_mask = 15'((1 << (12 + n)) - 1);
      found[n] = |(magnitude & ~low_mask) || (value[15] && (magnitude & low_mask) == low_mask);
    end
    return found;
  endfunction

  always_comb begin
    peak_found = 4'd0;
    for (int leg = 0; leg < 4; leg++) begin
      peak_found = peak_found | peak_bits(result_re[leg]) | peak_bits(result_im[leg]);
    end
  end

  assign peak_valid = flow[5] && tag_line[5].track || flow[6] && tag_line[6].track;
  assign peak_slot = flow[5] ? tag_line[5].slot : tag_line[6].slot;

  // Write-back arrangement
  // Write step 0 takes butterfly B straight from the butterfly outputs, and the values
  // of B for write step 1 are held for one cycle.
  logic [31:0] held_a [4];
  logic [31:0] result [4];
  logic [63:0] late_b;
  logic [63:0] step0_a;
  logic [63:0] step0_b;
  logic [63:0] step1_a;
  logic [63:0] step1_b;

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      result[leg] = {result_im[leg], result_re[leg]};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (flow[5]) begin
      for (int leg = 0; leg < 4; leg++) begin
        held_a[leg] <= result[leg];
      end
    end
    if (flow[6]) begin
      late_b <= step1_b;
    end
  end

  assign step0_a = {tag_line[6].spread ? held_a[2] : held_a[1], held_a[0]};
  assign step0_b = {tag_line[6].spread ? result[2] : result[1], result[0]};
  assign step1_a = {held_a[3], tag_line[7].spread ? held_a[1] : held_a[2]};
  assign step1_b = {result[3], tag_line[6].spread ? result[1] : result[2]};

  // part_a and part_b hold the two values of each butterfly for the step, first value low.
  function automatic logic [127:0] arrange(input logic interleave, input logic swap, input logic [63:0] part_a, input logic [63:0] part_b);
    logic [63:0] word0;
    logic [63:0] word1;
    if (interleave) begin
      word0 = swap ? {part_b[63:32], part_a[63:32]} : {part_b[31:0], part_a[31:0]};
      word1 = swap ? {part_b[31:0], part_a[31:0]} : {part_b[63:32], part_a[63:32]};
    end else if (swap) begin
      word0 = part_b;
      word1 = part_a;
    end else begin
      word0 = part_a;
      word1 = part_b;
    end
    return {word1, word0};
  endfunction

  always_ff @(posedge datapath_clk) begin
    if (flow[6]) begin
      {wb_word1, wb_word0} <= arrange(tag_line[6].interleave, tag_line[6].swap, step0_a, step0_b);
    end else if (flow[7]) begin
      {wb_word1, wb_word0} <= arrange(tag_line[7].interleave, tag_line[7].swap, step1_a, late_b);
    end
  end

  // Block exponents, updated with write step 1 of the last unit of pass 3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exp_result0 <= 5'd0;
      exp_result1 <= 5'd0;
    end else if (flow[7] && tag_line[7].last) begin
      if (tag_line[7].slot) begin
        exp_result1 <= exponent_pending;
      end else begin
        exp_result0 <= exponent_pending;
      end
    end
  end

  // The forward engine takes its capture word on c_word0 alone.
  if (!INVERSE) begin : g_unused_word
    logic unused_word;
    assign unused_word = ^c_word1;
  end

endmodule
