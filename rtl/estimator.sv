// Channel estimator. The FOUT words of bins f, f+128, f+1 and f+129 arrive ahead of
// their step and wait in an eight-entry queue. An accumulate step takes them from the
// queue in its data cycle, a weight step brings its est words, and the bins enter the
// accumulate or the weight lane one a cycle, which works because sched spaces the steps
// of each lane at least four cycles apart. Each lane shifts its results into a four-bin
// register that holds both est words in the write cycle. A copy step moves the four bins
// of a reference packet to ref_wdata the same way.
module estimator (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // step, in its data cycle
  input  logic        acc_valid,
  input  logic        acc_first_block,
  input  logic        acc_last_block,
  input  logic        acc_first_step,
  input  logic [1:0]  acc_log2n,
  input  logic [4:0]  acc_exp,
  input  logic        wgt_valid,
  input  logic        wgt_first_step,
  input  logic [3:0]  wgt_mask,
  input  logic [23:0] noise_v,
  input  logic        copy_valid,
  input  logic        fetch_valid,
  input  logic        est_write_weight,
  input  logic [63:0] fe_word0,
  input  logic [63:0] fe_word1,
  input  logic [63:0] est_word0,
  input  logic [63:0] est_word1,
  input  logic [31:0] ref_data,

  // writes and weight exponents
  output logic [63:0] est_wdata0,
  output logic [63:0] est_wdata1,
  output logic [31:0] ref_wdata,
  output logic [4:0]  weight_e_acc,
  output logic [4:0]  weight_f
);

  localparam int EST_ACC_DELAY = 15;
  localparam int EST_WEIGHT_DELAY = 33;

  // A bin enters its lane b cycles after the data cycle (grant + 3) and leaves it
  // 4 - b cycles before the write cycle.
  localparam int ACC_LATENCY = EST_ACC_DELAY - 7;
  localparam int WEIGHT_LATENCY = EST_WEIGHT_DELAY - 7;

  // Unit reset stage, kept apart from the identical stages of other units
  logic reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // Bin sequencing
  logic [2:0]                acc_phase;
  logic [2:0]                weight_phase;
  logic [2:0]                copy_phase;
  logic                      acc_enter;
  logic                      weight_enter;
  logic                      copy_active;
  logic [ACC_LATENCY-1:0]    acc_flight;
  logic [WEIGHT_LATENCY-1:0] weight_flight;
  logic                      acc_out_valid;

  assign acc_enter = acc_valid || acc_phase != 3'd0;
  assign weight_enter = wgt_valid || weight_phase != 3'd0;
  assign copy_active = copy_valid || copy_phase != 3'd0;
  assign acc_out_valid = acc_flight[ACC_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acc_phase <= '0;
      weight_phase <= '0;
      copy_phase <= '0;
      acc_flight <= '0;
      weight_flight <= '0;
    end else begin
      acc_phase <= {acc_phase[1:0], acc_valid};
      weight_phase <= {weight_phase[1:0], wgt_valid};
      copy_phase <= {copy_phase[1:0], copy_valid};
      acc_flight <= {acc_flight[ACC_LATENCY-2:0], acc_enter};
      weight_flight <= {weight_flight[WEIGHT_LATENCY-2:0], weight_enter};
    end
  end

  // Clock gates
  logic step_valid;
  logic lane_busy;
  logic hold_clk;
  logic weight_hold_clk;
  logic lane_clk;

  assign step_valid = acc_valid || copy_valid;
  assign lane_busy = acc_enter || weight_enter || copy_active || acc_flight != '0 || weight_flight != '0;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (step_valid),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  clock_gate u_weight_hold_gate (
    .clk        (clk),
    .enable     (wgt_valid),
    .test_enable(scan_en),
    .gated_clk  (weight_hold_clk)
  );

  clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_busy),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // FOUT queue, written in the data cycle of a fetch and read in that of its step
  localparam int FETCH_DEPTH = 8;
  localparam int FETCH_BITS = $clog2(FETCH_DEPTH);

  logic [FETCH_DEPTH-1:0][127:0] fetch_queue;
  logic [FETCH_BITS-1:0]         fetch_write;
  logic [FETCH_BITS-1:0]         fetch_read;
  logic [127:0]                  fout_words;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_write <= '0;
      fetch_read <= '0;
    end else begin
      if (fetch_valid) begin
        fetch_write <= fetch_write + 1'b1;
      end
      if (step_valid) begin
        fetch_read <= fetch_read + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < FETCH_DEPTH; entry++) begin : g_fetch_queue
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (fetch_valid && (fetch_write == FETCH_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fetch_queue[entry] <= {fe_word1, fe_word0};
    end
  end

  assign fout_words = fetch_queue[fetch_read];

  // Step hold registers, bins f+128, f+1 and f+129
  logic [95:0] fe_hold;
  logic [95:0] est_hold;
  logic        first_block_hold;
  logic [1:0]  log2n_hold;

  always_ff @(posedge hold_clk) begin
    fe_hold <= fout_words[127:32];
    est_hold <= {est_word1, est_word0[63:32]};
    first_block_hold <= acc_first_block;
    log2n_hold <= acc_log2n;
  end

  // Weight step hold registers
  logic [95:0] weight_hold;
  logic [2:0]  mask_hold;
  logic [23:0] noise_hold;

  always_ff @(posedge weight_hold_clk) begin
    weight_hold <= {est_word1, est_word0[63:32]};
    mask_hold <= wgt_mask[3:1];
    noise_hold <= noise_v;
  end

  // Block exponent
  logic       acc_start;
  logic [4:0] sequence_exp;
  logic [4:0] exponent_new;
  logic [4:0] previous_shift_new;
  logic [4:0] term_shift_new;
  logic [4:0] previous_shift;
  logic [4:0] term_shift;
  logic       magnitude_enable;

  assign acc_start = acc_valid && acc_first_step;

  always_comb begin
    if (acc_first_block || acc_exp > sequence_exp) begin
      exponent_new = acc_exp;
    end else begin
      exponent_new = sequence_exp;
    end
    previous_shift_new = exponent_new - sequence_exp;
    term_shift_new = exponent_new - acc_exp;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_exp <= '0;
      previous_shift <= '0;
      term_shift <= '0;
      magnitude_enable <= 1'b0;
    end else if (acc_start) begin
      sequence_exp <= exponent_new;
      previous_shift <= previous_shift_new;
      term_shift <= term_shift_new;
      magnitude_enable <= acc_last_block;
    end
  end

  // Accumulate lane input, bin b of the step in data cycle + b
  logic [31:0] acc_spectrum;
  logic [31:0] acc_previous;
  logic        acc_first;
  logic [1:0]  acc_count;
  logic [4:0]  acc_previous_shift;
  logic [4:0]  acc_term_shift;

  always_comb begin
    acc_first = first_block_hold;
    acc_count = log2n_hold;
    acc_previous_shift = previous_shift;
    acc_term_shift = term_shift;
    if (acc_valid) begin
      acc_spectrum = fout_words[31:0];
      acc_previous = est_word0[31:0];
      acc_first = acc_first_block;
      acc_count = acc_log2n;
      if (acc_first_step) begin
        acc_previous_shift = previous_shift_new;
        acc_term_shift = term_shift_new;
      end
    end else if (acc_phase[0]) begin
      acc_spectrum = fe_hold[31:0];
      acc_previous = est_hold[31:0];
    end else if (acc_phase[1]) begin
      acc_spectrum = fe_hold[63:32];
      acc_previous = est_hold[63:32];
    end else begin
      acc_spectrum = fe_hold[95:64];
      acc_previous = est_hold[95:64];
    end
  end

  logic [31:0] acc_result;

  estimator_accumulate #(.LATENCY(ACC_LATENCY)) u_accumulate (
    .clk            (lane_clk),
    .spectrum       (acc_spectrum),
    .reference_value(ref_data),
    .previous       (acc_previous),
    .first_block    (acc_first),
    .log2n          (acc_count),
    .previous_shift (acc_previous_shift),
    .term_shift     (acc_term_shift),
    .accumulator    (acc_result)
  );

  // The largest part over the last block of a sequence is kept as the OR of the
  // magnitudes, which has the same bit length as the maximum.
  logic [15:0] magnitude;
  logic [15:0] real_magnitude;
  logic [15:0] imag_magnitude;
  logic [4:0]  magnitude_length;

  function automatic logic [15:0] absolute(input logic [15:0] value);
    absolute = value[15] ? 16'd0 - value : value;
  endfunction

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    bit_length = 5'd0;
    for (int position = 0; position < 16; position++) begin
      if (value[position]) begin
        bit_length = 5'(position + 1);
      end
    end
  endfunction

  assign real_magnitude = absolute(acc_result[15:0]);
  assign imag_magnitude = absolute(acc_result[31:16]);
  assign magnitude_length = bit_length(magnitude);

  always_ff @(posedge lane_clk) begin
    if (acc_start && acc_last_block) begin
      magnitude <= '0;
    end else if (acc_out_valid && magnitude_enable) begin
      magnitude <= magnitude | real_magnitude | imag_magnitude;
    end
  end

  // Weight exponents, published at the first weight step. The new values already
  // show in that step's data cycle, ahead of the registers.
  logic       publish;
  logic [4:0] weight_e_acc_q;
  logic [4:0] weight_f_q;
  logic [4:0] fraction_new;

  assign publish = wgt_valid && wgt_first_step;
  assign fraction_new = magnitude_length + 5'd10;
  assign weight_e_acc = publish ? sequence_exp : weight_e_acc_q;
  assign weight_f = publish ? fraction_new : weight_f_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_e_acc_q <= 5'd0;
      weight_f_q <= 5'd10;
    end else if (publish) begin
      weight_e_acc_q <= sequence_exp;
      weight_f_q <= fraction_new;
    end
  end

  // Weight lane input
  logic [31:0] weight_accumulator;
  logic        weight_occupied;

  always_comb begin
    if (wgt_valid) begin
      weight_accumulator = est_word0[31:0];
      weight_occupied = wgt_mask[0];
    end else if (weight_phase[0]) begin
      weight_accumulator = weight_hold[31:0];
      weight_occupied = mask_hold[0];
    end else if (weight_phase[1]) begin
      weight_accumulator = weight_hold[63:32];
      weight_occupied = mask_hold[1];
    end else begin
      weight_accumulator = weight_hold[95:64];
      weight_occupied = mask_hold[2];
    end
  end

  logic [31:0] weight_result;

  estimator_weight #(.LATENCY(WEIGHT_LATENCY)) u_weight (
    .clk          (lane_clk),
    .accumulator  (weight_accumulator),
    .occupied     (weight_occupied),
    .noise        (noise_hold),
    .e_acc        (weight_e_acc_q),
    .fraction_bits(weight_f_q),
    .weight       (weight_result)
  );

  // Write words, one bin of each lane shifted in each of the four cycles before the write
  logic [127:0] acc_bins;
  logic [127:0] weight_bins;
  logic [127:0] write_bins;

  always_ff @(posedge lane_clk) begin
    acc_bins <= {acc_result, acc_bins[127:32]};
    weight_bins <= {weight_result, weight_bins[127:32]};
  end

  assign write_bins = est_write_weight ? weight_bins : acc_bins;
  assign est_wdata0 = write_bins[63:0];
  assign est_wdata1 = write_bins[127:64];

  // Reference copy, one bin a cycle from the cycle after the data cycle
  always_ff @(posedge lane_clk) begin
    if (copy_valid) begin
      ref_wdata <= fout_words[31:0];
    end else if (copy_phase[0]) begin
      ref_wdata <= fe_hold[31:0];
    end else if (copy_phase[1]) begin
      ref_wdata <= fe_hold[63:32];
    end else begin
      ref_wdata <= fe_hold[95:64];
    end
  end

endmodule
