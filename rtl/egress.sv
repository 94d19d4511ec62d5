// Egress of the equalized symbols. A step brings the words of samples (t, t+1) and
// (t+2, t+3), at least two cycles after the previous step, and the two words are
// conjugated and scaled by 2**-k, with rounding and saturation, one after the other.
// A plain register stage follows the scaling, because the port flops sit at the west
// edge, far from the inverse result banks.
module egress (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // step, in its data cycle
  input  logic        in_valid,
  input  logic [5:0]  in_step,
  input  logic [6:0]  in_shift,
  input  logic [1:0]  in_tuser,
  input  logic [63:0] word0,
  input  logic [63:0] word1,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser
);

  localparam logic [5:0] LAST_STEP = 6'd55;

  // Unit reset stage, kept apart from the identical stages of other units
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // Beat control, the first word in the cycle after the data cycle and the second next
  logic       first_beat;
  logic       second_beat;
  logic       last_step;
  logic [1:0] step_tuser;
  logic       scaled_valid;
  logic       scaled_last;
  logic [1:0] scaled_tuser;
  logic       staged_valid;
  logic       staged_last;
  logic [1:0] staged_tuser;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_beat <= 1'b0;
      second_beat <= 1'b0;
      last_step <= 1'b0;
      step_tuser <= '0;
      scaled_valid <= 1'b0;
      scaled_last <= 1'b0;
      scaled_tuser <= '0;
      staged_valid <= 1'b0;
      staged_last <= 1'b0;
      staged_tuser <= '0;
    end else begin
      first_beat <= in_valid;
      second_beat <= first_beat;
      if (in_valid) begin
        last_step <= in_step == LAST_STEP;
        step_tuser <= in_tuser;
      end
      scaled_valid <= first_beat || second_beat;
      scaled_last <= second_beat && last_step;
      scaled_tuser <= step_tuser;
      staged_valid <= scaled_valid;
      staged_last <= scaled_last;
      staged_tuser <= scaled_tuser;
    end
  end

  // Clock gates
  logic busy;
  logic hold_clk;
  logic data_clk;

  assign busy = in_valid || first_beat || second_beat || scaled_valid;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // Shift decode. A positive k shifts right by k - 1 before the rounding step, and
  // k <= 0 shifts left by -k, which fits only if no two neighbouring bits differ at
  // or above bit 15 + k.
  logic        right;
  logic [5:0]  right_amount;
  logic [3:0]  left_amount;
  logic        left_overflow;
  logic [15:0] left_mask;
  logic [6:0]  left_shift;

  assign left_shift = 7'(-in_shift);

  always_ff @(posedge hold_clk) begin
    right <= !in_shift[6] && in_shift != 7'd0;
    right_amount <= 6'(in_shift - 7'd1);
    left_amount <= left_shift[3:0];
    left_overflow <= left_shift >= 7'd16;
    left_mask <= 16'hFFFF << (4'd15 - left_shift[3:0]);
  end

  // Beat words, ordered by sample. Bank t6 holds samples t and t+1, and the second
  // word moves into the beat register after the first.
  logic [63:0] beat_word;
  logic [63:0] late_word;

  always_ff @(posedge hold_clk) begin
    late_word <= in_step[4] ? word0 : word1;
  end

  always_ff @(posedge data_clk) begin
    if (in_valid) begin
      beat_word <= in_step[4] ? word1 : word0;
    end else begin
      beat_word <= late_word;
    end
  end

  // Scaling of one part, sat16(rshift(o, k)) with o the 17-bit conjugated value.
  // A right shift never saturates, because |o| <= 2**15.
  function automatic logic [15:0] scale(input logic signed [16:0] value);
    logic signed [16:0] shifted;
    logic [15:0]        changes;
    logic               fits;
    if (right) begin
      shifted = value >>> right_amount;
      scale = 16'((18'(shifted) + 18'sd1) >>> 1);
    end else begin
      changes = value[16:1] ^ value[15:0];
      fits = left_overflow ? value == '0 : (changes & left_mask) == '0;
      if (!fits) begin
        scale = value[16] ? 16'h8000 : 16'h7FFF;
      end else begin
        scale = 16'(value <<< left_amount);
      end
    end
  endfunction

  function automatic logic [31:0] scale_sample(input logic [31:0] sample);
    logic signed [16:0] real_part;
    logic signed [16:0] imag_part;
    real_part = 17'(signed'(sample[15:0]));
    imag_part = -17'(signed'(sample[31:16]));
    scale_sample = {scale(imag_part), scale(real_part)};
  endfunction

  logic [63:0] scaled;
  logic [63:0] staged;

  always_ff @(posedge data_clk) begin
    scaled <= {scale_sample(beat_word[63:32]), scale_sample(beat_word[31:0])};
  end

  // Wire stage towards the west edge
  always_ff @(posedge data_clk) begin
    staged <= scaled;
  end

  // Port flops. Data and user bits are zero whenever no beat is valid.
  logic beat_out;

  assign beat_out = reset_n && staged_valid;

  always_ff @(posedge clk) begin
    m_axis_tvalid <= beat_out;
    m_axis_tlast <= beat_out && staged_last;
    m_axis_tuser <= beat_out ? staged_tuser : 2'b00;
    m_axis_tdata <= beat_out ? staged : '0;
  end

endmodule
