// Grants every SRAM access of the block, one cycle at a time. Each sequencer
// (both pass-0 lanes, both middle lanes, the estimator, egress and the two
// capture queues) presents at most one request from registered state, the
// fixed priority resolves them against the reserved write-backs, and the
// grants load the wrappers' input registers directly. Block order, the pass
// barriers, the estimator's sequences and the configuration apply points are
// kept here too, because each of them gates a request.
module sched (
  input  logic             clk,
  input  logic             rst_sync_n,

  // capture queues and slots
  input  logic [1:0]       cap_head_valid,
  input  logic [1:0][6:0]  cap_head_addr,
  output logic [1:0]       cap_write_grant,
  input  logic [1:0]       slot_ready,
  input  logic [1:0][1:0]  slot_kind,
  input  logic [1:0][2:0]  slot_shift,
  input  logic [1:0]       slot_loss,
  input  logic [1:0]       slot_damage,
  output logic [1:0]       slot_release,

  // configuration shadows
  input  logic             mask_pending,
  input  logic [7:0]       mask_tag,
  input  logic [255:0]     mask_shadow,
  input  logic             noise_pending,
  input  logic [7:0]       noise_tag,
  input  logic [23:0]      noise_shadow,
  input  logic             count_pending,
  input  logic [7:0]       count_tag,
  input  logic [1:0]       count_shadow,
  output logic             mask_apply,
  output logic             noise_apply,
  output logic             count_apply,

  // exponents
  input  logic [4:0]       fwd_exp_result0,
  input  logic [4:0]       fwd_exp_result1,
  input  logic [4:0]       inv_exp_result0,
  input  logic [4:0]       inv_exp_result1,
  input  logic [4:0]       weight_e_acc,

  // SRAM controls: cap0, cap1, fe0 to fe3, ie0 to ie3, est0, est1, ref
  output logic [12:0]      sram_ce,
  output logic [12:0]      sram_we,
  output logic [11:0][6:0] sram_addr,
  output logic [7:0]       ref_addr,

  // forward engine, data cycle
  output logic             fwd_c_valid,
  output logic             fwd_c_slot,
  output logic [4:0]       fwd_c_unit,
  output logic [1:0]       fwd_c_step,
  output logic             fwd_c_bypass,
  output logic [2:0]       fwd_c_shift,
  output logic             fwd_c_bank,
  output logic             fwd_m_valid,
  output logic [1:0]       fwd_m_pass,
  output logic             fwd_m_slot,
  output logic [4:0]       fwd_m_unit,
  output logic             fwd_m_step,
  output logic             fwd_m_bypass,
  output logic             fwd_m_pair,

  // inverse engine and equalizer, data cycle
  output logic             inv_m_valid,
  output logic [1:0]       inv_m_pass,
  output logic             inv_m_slot,
  output logic [4:0]       inv_m_unit,
  output logic             inv_m_step,
  output logic             inv_m_pair,
  output logic             eq_valid,
  output logic             eq_slot,
  output logic [4:0]       eq_unit,
  output logic             eq_step,
  output logic             eq_weights_valid,

  // estimator, data cycle
  output logic             acc_valid,
  output logic             acc_first_block,
  output logic             acc_last_block,
  output logic             acc_first_step,
  output logic [1:0]       acc_log2n,
  output logic [4:0]       acc_exp,
  output logic             wgt_valid,
  output logic             wgt_first_step,
  output logic [3:0]       wgt_mask,
  output logic [23:0]      noise_v,
  output logic             copy_valid,
  output logic             fetch_valid,
  output logic             est_write_weight,

  // egress, data cycle
  output logic             eg_valid,
  output logic [5:0]       eg_step,
  output logic [6:0]       eg_shift,
  output logic [1:0]       eg_tuser
);

  localparam int L_FWD = 12;
  localparam int L_INV = 16;
  localparam int EST_ACC_DELAY = 15;
  localparam int EST_WEIGHT_DELAY = 33;
  localparam int COPY_DELAY = 4;

  localparam int CAP0 = 0;
  localparam int FE0 = 2;
  localparam int IE0 = 6;
  localparam int EST0 = 10;
  localparam int EST1 = 11;
  localparam int REF = 12;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_REFERENCE = 2'd2;

  localparam int FETCH_DEPTH = 8;

  typedef enum logic [1:0] {
    EST_REACH,
    EST_ACCUMULATE,
    EST_COPY,
    EST_DECIDE
  } est_mode_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] pass;
    logic       slot;
    logic [4:0] unit;
  } writeback_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [5:0] index;
  } est_write_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [5:0] index;
  } copy_write_t;

  // Address formulas of the memory layouts

  function automatic logic [5:0] writeback_address(input logic [1:0] pass, input logic step, input logic [4:0] unit);
    case (pass)
      2'd0: writeback_address = {step, unit};
      2'd1: writeback_address = {unit[4], step, unit[3:0]};
      2'd2: writeback_address = {unit[4:2], step, unit[1:0]};
      default: writeback_address = {unit, step};
    endcase
  endfunction

  function automatic logic [5:0] middle_address(input logic [1:0] pass, input logic step, input logic [4:0] unit, input logic bank);
    case (pass)
      2'd1: middle_address = {unit[4], step, unit[0] ^ bank, unit[3:1]};
      2'd2: middle_address = {unit[4:3], step, unit[2] ^ bank, unit[1:0]};
      default: middle_address = {unit[4:1], step, unit[0] ^ bank};
    endcase
  endfunction

  // Estimator steps go in the order in which inverse pass 0 reads the weights, step s taking the
  // words of bins f and f+128, f = 2 * word.
  function automatic logic [5:0] step_word(input logic [5:0] step);
    step_word = {step[0], step[5:1]};
  endfunction

  // FOUT word of bins f and f+1, f = 2 * index
  function automatic logic [5:0] fout_address(input logic [5:0] index);
    fout_address = {index[0], index[2], index[1], index[4], index[3], index[5]};
  endfunction

  function automatic logic [7:0] digit_reverse(input logic [7:0] value);
    digit_reverse = {value[1:0], value[3:2], value[5:4], value[7:6]};
  endfunction

  // Unit reset stage

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // State

  logic [2:0]  p0f_block;
  logic [4:0]  p0f_unit;
  logic [1:0]  p0f_step;

  logic [2:0]  fm_block;
  logic [1:0]  fm_pass;
  logic [4:0]  fm_unit;
  logic        fm_step;

  logic [2:0]  p0i_block;
  logic [4:0]  p0i_unit;
  logic        p0i_step;
  logic        p0i_weights_valid;

  logic [2:0]  im_block;
  logic [1:0]  im_pass;
  logic [4:0]  im_unit;
  logic        im_step;

  logic [2:0]  eg_block;
  logic [5:0]  eg_index;
  logic        eg_granted_q;

  logic [1:0][1:0] fwd_passes_written;
  logic [1:0][1:0] inv_passes_written;
  logic [1:0]      fwd_result_held;
  logic [2:0]      fwd_result_count;
  logic [2:0]      inv_result_count;
  logic            fwd_completion_q;
  logic            inv_completion_q;
  logic            inv_previous_first;

  logic [7:0][1:0] block_kind;
  logic [7:0]      block_loss;
  logic [7:0]      block_damage;

  logic [7:0]      data_forward_slot;
  logic [7:0]      data_loss;
  logic [7:0]      data_weights_valid;
  logic [7:0][4:0] data_e_acc;
  logic [7:0][4:0] data_forward_exp;

  est_mode_t   est_mode;
  logic [6:0]  est_step;
  logic [6:0]  est_fetch_step;
  logic [1:0]  est_wait;
  logic        wgt_active;
  logic [6:0]  wgt_step;
  logic [6:0]  wgt_written;
  logic [1:0]  wgt_wait;
  logic [1:0]  wgt_settle;
  logic [7:0]  retired_count;
  logic [2:0]  data_retired_count;
  logic        est_loss_pending;
  logic        seq_open;
  logic [3:0]  seq_count;
  logic [1:0]  seq_log2n;
  logic        seq_damaged;

  logic        reference_valid;
  logic        mask_applied;
  logic        noise_applied;
  logic        weights_valid;
  logic [255:0] mask;
  logic        mask_load;
  logic        noise_load;
  logic [23:0] noise;
  logic [1:0]  log2n;

  writeback_t  fwd_line [L_FWD + 1];
  writeback_t  inv_line [L_INV + 1];
  est_write_t  acc_line [EST_ACC_DELAY];
  est_write_t  wgt_line [EST_WEIGHT_DELAY];
  copy_write_t copy_line [COPY_DELAY + 3];

  // Reservations for this cycle

  writeback_t fwd_wb0, fwd_wb1, inv_wb0, inv_wb1;
  logic       fwd_wb_valid, inv_wb_valid;
  logic       fwd_wb_step, inv_wb_step;
  logic [1:0] fwd_wb_pass, inv_wb_pass;
  logic       fwd_wb_slot, inv_wb_slot;
  logic [4:0] fwd_wb_unit, inv_wb_unit;
  logic       fwd_wb_pair_b, inv_wb_pair_b;
  est_write_t est_acc_write, est_weight_write;
  logic       est_write_valid;
  logic [6:0] est_write_address;
  logic       copy_write_valid;
  logic [7:0] copy_write_address;
  logic       ref_read_reserved;
  logic [7:0] ref_read_address;
  logic       copy_ahead;
  logic [12:0] reserved;

  always_comb begin
    fwd_wb0 = fwd_line[L_FWD - 1];
    fwd_wb1 = fwd_line[L_FWD];
    inv_wb0 = inv_line[L_INV - 1];
    inv_wb1 = inv_line[L_INV];

    fwd_wb_valid = fwd_wb0.valid | fwd_wb1.valid;
    fwd_wb_step = fwd_wb1.valid;
    fwd_wb_pass = fwd_wb1.valid ? fwd_wb1.pass : fwd_wb0.pass;
    fwd_wb_slot = fwd_wb1.valid ? fwd_wb1.slot : fwd_wb0.slot;
    fwd_wb_unit = fwd_wb1.valid ? fwd_wb1.unit : fwd_wb0.unit;
    fwd_wb_pair_b = fwd_wb_pass[0];

    inv_wb_valid = inv_wb0.valid | inv_wb1.valid;
    inv_wb_step = inv_wb1.valid;
    inv_wb_pass = inv_wb1.valid ? inv_wb1.pass : inv_wb0.pass;
    inv_wb_slot = inv_wb1.valid ? inv_wb1.slot : inv_wb0.slot;
    inv_wb_unit = inv_wb1.valid ? inv_wb1.unit : inv_wb0.unit;
    inv_wb_pair_b = inv_wb_pass[0];

    est_acc_write = acc_line[EST_ACC_DELAY - 1];
    est_weight_write = wgt_line[EST_WEIGHT_DELAY - 1];
    est_write_valid = est_acc_write.valid | est_weight_write.valid;
    est_write_address = est_weight_write.valid ? {1'b1, est_weight_write.index} : {1'b0, est_acc_write.index};

    // copy writes of bins f, f+128, f+1 and f+129 at the bin the host sent
    copy_write_valid = 1'b0;
    copy_write_address = '0;
    for (int offset = 0; offset < 4; offset++) begin
      copy_write_t entry;
      entry = copy_line[COPY_DELAY - 1 + offset];
      if (entry.valid) begin
        copy_write_valid = 1'b1;
        copy_write_address = digit_reverse({offset[0], entry.index, offset[1]});
      end
    end

    // accumulate-step reference reads of bins f+128, f+1 and f+129
    ref_read_reserved = 1'b0;
    ref_read_address = '0;
    for (int offset = 1; offset < 4; offset++) begin
      est_write_t entry;
      entry = acc_line[offset - 1];
      if (entry.valid) begin
        ref_read_reserved = 1'b1;
        ref_read_address = {offset[0], entry.index, offset[1]};
      end
    end

    // copy writes due in the next three cycles block an accumulate step
    copy_ahead = 1'b0;
    for (int stage = 0; stage < COPY_DELAY + 2; stage++) begin
      copy_write_t entry;
      entry = copy_line[stage];
      copy_ahead = copy_ahead | entry.valid;
    end


    reserved = '0;
    reserved[FE0 + 0] = fwd_wb_valid & ~fwd_wb_pair_b;
    reserved[FE0 + 1] = fwd_wb_valid & ~fwd_wb_pair_b;
    reserved[FE0 + 2] = fwd_wb_valid & fwd_wb_pair_b;
    reserved[FE0 + 3] = fwd_wb_valid & fwd_wb_pair_b;
    reserved[IE0 + 0] = inv_wb_valid & ~inv_wb_pair_b;
    reserved[IE0 + 1] = inv_wb_valid & ~inv_wb_pair_b;
    reserved[IE0 + 2] = inv_wb_valid & inv_wb_pair_b;
    reserved[IE0 + 3] = inv_wb_valid & inv_wb_pair_b;
    reserved[EST0] = est_write_valid;
    reserved[EST1] = est_write_valid;
    reserved[REF] = copy_write_valid | ref_read_reserved;
  end

  // Block-order conditions, registered from next-state counts

  logic       p0f_order_ready;
  logic       p0i_order_ready;
  logic       im_order_ready;
  logic       eg_order_ready;
  logic       p0i_caught_up;
  logic [2:0] p0f_block_next;
  logic [2:0] fm_block_next;
  logic [2:0] p0i_block_next;
  logic [2:0] im_block_next;
  logic [2:0] eg_block_next;
  logic [2:0] data_retired_next;
  logic [2:0] inv_result_next;

  // Forward pass-0 request

  logic       p0f_slot;
  logic       p0f_started;
  logic       p0f_request;
  logic       p0f_completion;
  logic       p0f_grant_raw;
  logic       p0f_grant;
  (* keep *) logic p0f_bank;
  logic [1:0] p0f_kind;

  assign p0f_slot = p0f_block[0];
  assign p0f_started = (p0f_unit != '0) || (p0f_step != '0);
  assign p0f_request = p0f_started || (slot_ready[p0f_slot] && p0f_order_ready);
  assign p0f_completion = p0f_step == 2'd3;
  assign p0f_kind = slot_kind[p0f_slot];

  assign p0f_grant_raw = p0f_request && !(p0f_completion && fwd_completion_q);

  // Grant buffer
  // A netlist change of the pass-0 grant needs one net that every reader takes, so the grant is
  // a kit buffer's output, which synthesis cannot fold into other logic. The bank keeps its net.
  BUFx2_ASAP7_75t_L u_grant_buffer (
    .A(p0f_grant_raw),
    .Y(p0f_grant)
  );

  // Capture-write grant. A queue head is written whenever forward pass 0
  // leaves its bank alone this cycle.

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      cap_write_grant[bank] = cap_head_valid[bank] && !(p0f_grant && (p0f_bank == bank[0]));
    end
  end

  // Inverse pass-0 request

  logic       p0i_started;
  logic       p0i_request;
  logic       p0i_completion;
  logic       p0i_grant;
  logic       p0i_forward_slot;

  assign p0i_started = (p0i_unit != '0) || p0i_step;
  // During a weight pass a read waits until its weight word was written in an earlier cycle. The
  // weight steps go in this lane's read order, so a data block can follow the pass.
  logic p0i_weight_ready;

  assign p0i_weight_ready = !wgt_active || ({1'b0, p0i_unit, p0i_step} < wgt_written);
  assign p0i_request = p0i_weight_ready && (p0i_started || p0i_order_ready);
  assign p0i_completion = p0i_step;
  assign p0i_forward_slot = data_forward_slot[p0i_block];

  // Pass 0 gives up its completion to a last step waiting in the other lane
  // when pass 0 also had the previous one. Without it, a pass 0 with a unit
  // ready every other cycle takes every completion slot and starves passes
  // 1 to 3. Both terms are registered, so the grant loop gets no deeper.
  logic p0i_gives_way;

  assign p0i_gives_way = inv_previous_first && im_step;

  assign p0i_grant = p0i_request
                   && !(reserved[FE0 + 2] || reserved[FE0 + 3] || reserved[EST0] || reserved[EST1])
                   && !(p0i_completion && (inv_completion_q || p0i_gives_way));

  // Estimator requests

  // The estimator has three lanes. The fetch lane reads the FOUT words of the
  // head block's steps up to FETCH_DEPTH steps ahead of the step lane, so that
  // the step lane, paced by the four ref cycles of an accumulate step, rides
  // out the forward write-backs on fe pair B. The weight lane runs the weight
  // steps of the last decided sequence while the step lane goes on with the
  // blocks after it.
  logic       est_head_ready;
  logic [1:0] est_head_kind;
  logic       est_head_slot;
  logic       est_reach;
  logic       est_decide;
  logic       weights_ready;
  logic       wgt_start;
  logic       est_accumulate;
  logic       est_copy;
  logic       est_first_block;
  logic       est_fetched;
  logic       acc_behind_weights;
  logic       acc_write_meets_weight;
  logic       est_request;
  logic       est_banks_free;
  logic       est_grant;
  logic [6:0] fetch_ahead;
  logic       fetch_request;
  logic [5:0] fetch_index;
  logic       fetch_grant;
  logic       wgt_request;
  logic [5:0] wgt_index;
  logic       wgt_grant;

  // Registered from next-state values, none of which depends on a grant, to
  // keep the compare out of the grant loop.
  logic       est_head_ready_q;
  logic [2:0] fwd_result_next;

  assign est_head_ready = est_head_ready_q;
  assign est_head_kind = block_kind[retired_count[2:0]];
  assign est_head_slot = retired_count[0];
  assign est_reach = (est_mode == EST_REACH) && est_head_ready;
  assign weights_ready = reference_valid && mask_applied && noise_applied && !seq_damaged;

  // A sequence end is decided once earlier data blocks have read their weights
  // and the previous weight pass has ended, with two more cycles for a mask or
  // noise value that the end of that pass lets apply.
  assign est_decide = (est_mode == EST_DECIDE) && p0i_caught_up && !wgt_active && (wgt_settle == 2'd0);
  assign wgt_start = est_decide && weights_ready;

  // FOUT fetch
  assign fetch_ahead = est_fetch_step - est_step;
  assign fetch_request = (((est_mode == EST_ACCUMULATE) || (est_mode == EST_COPY)) && !est_fetch_step[6] && (fetch_ahead < 7'(FETCH_DEPTH)))
                       || (est_reach && ((est_head_kind == KIND_TRAINING) || (est_head_kind == KIND_REFERENCE)));
  assign fetch_index = est_reach ? 6'd0 : est_fetch_step[5:0];
  assign fetch_grant = fetch_request && !reserved[FE0 + 2] && !reserved[FE0 + 3] && !p0i_grant;

  // Weight steps
  assign wgt_request = (wgt_active && !wgt_step[6] && (wgt_wait == 2'd0)) || wgt_start;
  assign wgt_index = wgt_start ? 6'd0 : wgt_step[5:0];
  assign wgt_grant = wgt_request && !reserved[EST0] && !reserved[EST1] && !p0i_grant;

  // Accumulate and copy steps, each on FOUT words fetched in an earlier cycle.
  // An accumulate step stays behind the weight lane, whose accumulators a new
  // sequence overwrites, and its write must not meet a weight write.
  assign est_accumulate = (est_mode == EST_ACCUMULATE) && !est_step[6];
  assign est_copy = (est_mode == EST_COPY) && !est_step[6];
  assign est_first_block = seq_count == 4'd1;
  assign est_fetched = est_fetch_step != est_step;
  assign acc_behind_weights = wgt_active && (wgt_step <= est_step);
  assign acc_write_meets_weight = wgt_line[EST_WEIGHT_DELAY - EST_ACC_DELAY - 1].valid;
  assign est_request = (est_wait == 2'd0) && est_fetched
                     && (est_copy || (est_accumulate && !acc_behind_weights && !acc_write_meets_weight));

  always_comb begin
    est_banks_free = 1'b1;
    if (est_accumulate) begin
      est_banks_free = !reserved[REF] && !copy_ahead;
      if (!est_first_block) begin
        est_banks_free = est_banks_free && !reserved[EST0] && !reserved[EST1] && !p0i_grant && !wgt_grant;
      end
    end
  end

  assign est_grant = est_request && est_banks_free;

  // Egress request

  logic       eg_started;
  logic       eg_request;
  logic       eg_grant;

  assign eg_started = eg_index != '0;
  assign eg_request = !eg_granted_q && (eg_started || eg_order_ready);
  assign eg_grant = eg_request && !reserved[IE0 + 2] && !reserved[IE0 + 3];

  // Forward passes 1 to 3

  logic       fm_slot;
  logic       fm_started;
  logic       fm_request;
  logic       fm_completion;
  logic       fm_pair_b;
  logic       fm_banks_free;
  logic       fm_grant;

  assign fm_slot = fm_block[0];
  assign fm_started = (fm_unit != '0) || fm_step;
  assign fm_request = (fm_started || ((fwd_passes_written[fm_slot] == fm_pass) && !((fm_pass == 2'd1) && fwd_result_held[fm_slot])));
  assign fm_completion = fm_step;
  assign fm_pair_b = fm_pass == 2'd2;
  assign fm_banks_free = fm_pair_b ? !(reserved[FE0 + 2] || reserved[FE0 + 3] || p0i_grant || fetch_grant)
                                   : !(reserved[FE0 + 0] || reserved[FE0 + 1]);

  assign fm_grant = fm_request && fm_banks_free && !(fm_completion && (fwd_completion_q || (p0f_grant && p0f_completion)));

  // Inverse passes 1 to 3

  logic       im_slot;
  logic       im_started;
  logic       im_request;
  logic       im_completion;
  logic       im_pair_b;
  logic       im_banks_free;
  logic       im_grant;

  assign im_slot = im_block[0];
  assign im_started = (im_unit != '0) || im_step;
  assign im_request = im_started || ((inv_passes_written[im_slot] == im_pass) && !((im_pass == 2'd1) && !im_order_ready));
  assign im_completion = im_step;
  assign im_pair_b = im_pass == 2'd2;
  assign im_banks_free = im_pair_b ? !(reserved[IE0 + 2] || reserved[IE0 + 3] || eg_grant)
                                   : !(reserved[IE0 + 0] || reserved[IE0 + 1]);

  assign im_grant = im_request && im_banks_free && !(im_completion && (inv_completion_q || (p0i_grant && p0i_completion)));

  // Completions and retirement

  logic fwd_completion;
  logic inv_completion;
  logic p0f_last;
  logic p0i_last;
  logic fm_last;
  logic im_last;
  logic eg_last;
  logic accumulate_done;
  logic weights_done;
  logic copy_done;
  copy_write_t copy_done_entry;
  logic sequence_full;
  logic retire;
  logic retire_data;
  logic withhold;
  logic [7:0] retired_next;

  assign fwd_completion = (p0f_grant && p0f_completion) || (fm_grant && fm_completion);
  assign inv_completion = (p0i_grant && p0i_completion) || (im_grant && im_completion);
  assign p0f_last = p0f_grant && p0f_completion && (p0f_unit == 5'd31);
  assign p0i_last = p0i_grant && p0i_completion && (p0i_unit == 5'd31);
  assign fm_last = fm_grant && fm_completion && (fm_unit == 5'd31);
  assign im_last = im_grant && im_completion && (im_unit == 5'd31);
  assign eg_last = eg_grant && (eg_index == 6'd55);

  assign accumulate_done = est_acc_write.valid && est_acc_write.last;
  assign weights_done = est_weight_write.valid && est_weight_write.last;
  assign copy_done = copy_done_entry.valid && copy_done_entry.last;
  assign copy_done_entry = copy_line[COPY_DELAY + 2];
  assign sequence_full = seq_count == (4'd1 << seq_log2n);
  assign retire_data = est_reach && (est_head_kind == KIND_DATA);
  assign withhold = est_decide && !weights_ready;
  assign retire = retire_data || withhold || wgt_start || copy_done || (accumulate_done && !sequence_full);
  assign retired_next = retired_count + {7'd0, retire};

  // Configuration apply points

  // A shadow applies once the retired count reaches its tag, counting a
  // retirement in this cycle. Both compares use registers only, so the
  // retirement enters the apply enable through a single gate.
  function automatic logic tag_reached(input logic [7:0] retired, input logic [7:0] tag, input logic retiring);
    logic [7:0] ahead;
    ahead = retired - tag;
    tag_reached = !ahead[7] || (retiring && (ahead == 8'hff));
  endfunction

  // Mask and noise wait while a weight pass reads them.
  assign mask_apply = mask_pending && tag_reached(retired_count, mask_tag, retire) && !wgt_active && !wgt_start;
  assign noise_apply = noise_pending && tag_reached(retired_count, noise_tag, retire) && !wgt_active && !wgt_start;
  assign count_apply = count_pending && tag_reached(retired_count, count_tag, retire);

  assign fwd_result_next = fwd_result_count + {2'd0, fwd_wb1.valid && (fwd_wb1.unit == 5'd31) && (fwd_wb1.pass == 2'd3)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      est_head_ready_q <= 1'b0;
    end else begin
      est_head_ready_q <= fwd_result_next != retired_next[2:0];
    end
  end

  assign p0f_block_next = p0f_block + {2'd0, p0f_last};
  assign fm_block_next = fm_block + {2'd0, fm_last && (fm_pass == 2'd3)};
  assign p0i_block_next = p0i_block + {2'd0, p0i_last};
  assign im_block_next = im_block + {2'd0, im_last && (im_pass == 2'd3)};
  assign eg_block_next = eg_block + {2'd0, eg_last};
  assign data_retired_next = data_retired_count + {2'd0, retire_data};
  assign inv_result_next = inv_result_count + {2'd0, inv_wb1.valid && (inv_wb1.unit == 5'd31) && (inv_wb1.pass == 2'd3)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p0f_order_ready <= 1'b1;
      p0i_order_ready <= 1'b0;
      im_order_ready <= 1'b1;
      eg_order_ready <= 1'b0;
      p0i_caught_up <= 1'b1;
    end else begin
      p0f_order_ready <= (p0f_block_next - fm_block_next) <= 3'd1;
      p0i_order_ready <= (data_retired_next != p0i_block_next) && ((p0i_block_next - im_block_next) <= 3'd1);
      im_order_ready <= (im_block_next - eg_block_next) <= 3'd1;
      eg_order_ready <= inv_result_next != eg_block_next;
      p0i_caught_up <= p0i_block_next == data_retired_next;
    end
  end

  assign slot_release[0] = p0f_last && !p0f_slot;
  assign slot_release[1] = p0f_last && p0f_slot;

  // Sequencer state

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p0f_block <= '0;
      p0f_unit <= '0;
      p0f_step <= '0;
      p0f_bank <= 1'b0;
      fm_block <= '0;
      fm_pass <= 2'd1;
      fm_unit <= '0;
      fm_step <= 1'b0;
      p0i_block <= '0;
      p0i_unit <= '0;
      p0i_step <= 1'b0;
      p0i_weights_valid <= 1'b0;
      im_block <= '0;
      im_pass <= 2'd1;
      im_unit <= '0;
      im_step <= 1'b0;
      eg_block <= '0;
      eg_index <= '0;
      eg_granted_q <= 1'b0;
      fwd_passes_written <= '0;
      inv_passes_written <= '0;
      fwd_result_held <= '0;
      fwd_result_count <= '0;
      inv_result_count <= '0;
      fwd_completion_q <= 1'b0;
      inv_completion_q <= 1'b0;
      inv_previous_first <= 1'b0;
    end else begin
      fwd_completion_q <= fwd_completion;
      inv_completion_q <= inv_completion;
      if (inv_completion) begin
        inv_previous_first <= p0i_grant && p0i_completion;
      end
      p0f_block <= p0f_block_next;
      fm_block <= fm_block_next;
      p0i_block <= p0i_block_next;
      im_block <= im_block_next;
      eg_block <= eg_block_next;
      eg_granted_q <= eg_grant;

      // forward pass 0, whose capture bank alternates with the step
      if (p0f_grant) begin
        p0f_step <= p0f_step + 2'd1;
        p0f_bank <= p0f_bank ^ !p0f_completion;
        if (p0f_completion) begin
          p0f_unit <= p0f_unit + 5'd1;
        end
        if (!p0f_started) begin
          fwd_passes_written[p0f_slot] <= 2'd0;
        end
      end

      // forward passes 1 to 3
      if (fm_grant) begin
        fm_step <= !fm_step;
        if (fm_completion) begin
          fm_unit <= fm_unit + 5'd1;
        end
        if (fm_last) begin
          fm_pass <= (fm_pass == 2'd3) ? 2'd1 : fm_pass + 2'd1;
        end
      end

      // forward result ownership: held from pass 1 until its last read
      for (int slot = 0; slot < 2; slot++) begin
        if (fm_grant && !fm_started && (fm_pass == 2'd1) && (fm_slot == slot[0])) begin
          fwd_result_held[slot] <= 1'b1;
        end else if ((p0i_last && (p0i_forward_slot == slot[0])) || (fetch_grant && (fetch_index == 6'd63) && (est_head_slot == slot[0]))) begin
          fwd_result_held[slot] <= 1'b0;
        end
      end

      // inverse pass 0
      if (p0i_grant) begin
        p0i_step <= !p0i_step;
        if (p0i_completion) begin
          p0i_unit <= p0i_unit + 5'd1;
        end
        if (!p0i_started) begin
          p0i_weights_valid <= weights_valid;
          inv_passes_written[p0i_block[0]] <= 2'd0;
        end
      end

      // inverse passes 1 to 3
      if (im_grant) begin
        im_step <= !im_step;
        if (im_completion) begin
          im_unit <= im_unit + 5'd1;
        end
        if (im_last) begin
          im_pass <= (im_pass == 2'd3) ? 2'd1 : im_pass + 2'd1;
        end
      end

      // egress
      if (eg_grant) begin
        eg_index <= eg_last ? 6'd0 : eg_index + 6'd1;
      end

      // pass barriers from the last write-back of each pass
      if (fwd_wb1.valid && (fwd_wb1.unit == 5'd31)) begin
        if (fwd_wb1.pass == 2'd3) begin
          fwd_result_count <= fwd_result_next;
        end else begin
          fwd_passes_written[fwd_wb1.slot] <= fwd_wb1.pass + 2'd1;
        end
      end
      if (inv_wb1.valid && (inv_wb1.unit == 5'd31)) begin
        if (inv_wb1.pass == 2'd3) begin
          inv_result_count <= inv_result_next;
        end else begin
          inv_passes_written[inv_wb1.slot] <= inv_wb1.pass + 2'd1;
        end
      end
    end
  end

  // Block metadata, taken from capture at the first pass-0 read

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_kind <= '0;
      block_loss <= '0;
      block_damage <= '0;
    end else if (p0f_grant && !p0f_started) begin
      block_kind[p0f_block] <= p0f_kind;
      block_loss[p0f_block] <= slot_loss[p0f_slot];
      block_damage[p0f_block] <= slot_damage[p0f_slot];
    end
  end

  // Data-block metadata, from retirement to the end of egress

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_forward_slot <= '0;
      data_loss <= '0;
      data_weights_valid <= '0;
      data_e_acc <= '0;
      data_forward_exp <= '0;
    end else begin
      if (retire_data) begin
        data_forward_slot[data_retired_count] <= est_head_slot;
        data_loss[data_retired_count] <= block_loss[retired_count[2:0]] | est_loss_pending | seq_open;
      end
      if (p0i_grant && !p0i_started) begin
        data_weights_valid[p0i_block] <= weights_valid;
        data_e_acc[p0i_block] <= weight_e_acc;
        data_forward_exp[p0i_block] <= p0i_forward_slot ? fwd_exp_result1 : fwd_exp_result0;
      end
    end
  end

  // Estimator, sequences and flags

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      est_mode <= EST_REACH;
      est_step <= '0;
      est_fetch_step <= '0;
      est_wait <= '0;
      wgt_active <= 1'b0;
      wgt_step <= '0;
      wgt_written <= '0;
      wgt_wait <= '0;
      wgt_settle <= '0;
      retired_count <= '0;
      data_retired_count <= '0;
      est_loss_pending <= 1'b0;
      seq_open <= 1'b0;
      seq_count <= '0;
      seq_log2n <= '0;
      seq_damaged <= 1'b0;
      reference_valid <= 1'b0;
      mask_applied <= 1'b0;
      noise_applied <= 1'b0;
      weights_valid <= 1'b0;
      mask <= '0;
      noise <= 24'd16;
      mask_load <= 1'b0;
      noise_load <= 1'b0;
      log2n <= '0;
    end else begin
      retired_count <= retired_next;

      // step, fetch and weight lanes
      if (est_grant) begin
        est_wait <= 2'd3;
        est_step <= est_step + 7'd1;
      end else if (est_wait != 2'd0) begin
        est_wait <= est_wait - 2'd1;
      end
      if (fetch_grant) begin
        est_fetch_step <= {1'b0, fetch_index} + 7'd1;
      end
      if (wgt_grant) begin
        wgt_wait <= 2'd3;
        wgt_step <= {1'b0, wgt_index} + 7'd1;
      end else if (wgt_wait != 2'd0) begin
        wgt_wait <= wgt_wait - 2'd1;
      end
      wgt_settle <= {wgt_settle[0], weights_done};
      if (wgt_start) begin
        wgt_written <= '0;
      end else if (est_weight_write.valid) begin
        wgt_written <= wgt_written + 7'd1;
      end

      // reaching the head block
      if (est_reach) begin
        case (est_head_kind)
          KIND_TRAINING: begin
            est_mode <= EST_ACCUMULATE;
            est_step <= '0;
            if (!fetch_grant) begin
              est_fetch_step <= '0;
            end
            if (seq_open) begin
              seq_count <= seq_count + 4'd1;
              seq_damaged <= seq_damaged | block_damage[retired_count[2:0]];
            end else begin
              seq_open <= 1'b1;
              seq_count <= 4'd1;
              seq_log2n <= log2n;
              seq_damaged <= block_damage[retired_count[2:0]];
            end
          end
          KIND_REFERENCE: begin
            est_mode <= EST_COPY;
            est_step <= '0;
            if (!fetch_grant) begin
              est_fetch_step <= '0;
            end
            if (seq_open) begin
              seq_damaged <= 1'b1;
            end
          end
          default: begin
            // a data block retires at once and abandons an open sequence
            data_retired_count <= data_retired_next;
            est_loss_pending <= 1'b0;
            seq_open <= 1'b0;
          end
        endcase
      end

      // end of a sequence
      if (accumulate_done && sequence_full) begin
        est_mode <= EST_DECIDE;
      end else if (accumulate_done) begin
        est_mode <= EST_REACH;
      end
      // The decided block retires at once. Its weights follow in the weight lane, and data
      // blocks after it read each weight word once it is written, so weights-valid is set now.
      if (est_decide) begin
        est_mode <= EST_REACH;
        seq_open <= 1'b0;
        if (weights_ready) begin
          wgt_active <= 1'b1;
          weights_valid <= 1'b1;
          if (!wgt_grant) begin
            wgt_step <= '0;
          end
        end else begin
          est_loss_pending <= 1'b1;
        end
      end
      if (weights_done) begin
        wgt_active <= 1'b0;
      end
      if (copy_done) begin
        est_mode <= EST_REACH;
        reference_valid <= 1'b1;
      end

      // configuration
      // Mask and noise load one cycle after their apply point. Only weight
      // steps read them, and a weight pass starts at least two cycles later,
      // so the delay keeps the retirement out of the 256-bit load enable.
      mask_load <= mask_apply;
      noise_load <= noise_apply;
      if (mask_load) begin
        mask <= mask_shadow;
        mask_applied <= 1'b1;
      end
      if (noise_load) begin
        noise <= noise_shadow;
        noise_applied <= 1'b1;
      end
      if (count_apply) begin
        log2n <= count_shadow;
      end
    end
  end

  // New reservations

  writeback_t  fwd_entry;
  writeback_t  inv_entry;
  est_write_t  acc_entry;
  est_write_t  wgt_entry;
  copy_write_t copy_entry;

  always_comb begin
    fwd_entry.valid = fwd_completion;
    fwd_entry.pass = (p0f_grant && p0f_completion) ? 2'd0 : fm_pass;
    fwd_entry.slot = (p0f_grant && p0f_completion) ? p0f_slot : fm_slot;
    fwd_entry.unit = (p0f_grant && p0f_completion) ? p0f_unit : fm_unit;

    inv_entry.valid = inv_completion;
    inv_entry.pass = (p0i_grant && p0i_completion) ? 2'd0 : im_pass;
    inv_entry.slot = (p0i_grant && p0i_completion) ? p0i_block[0] : im_slot;
    inv_entry.unit = (p0i_grant && p0i_completion) ? p0i_unit : im_unit;

    acc_entry.valid = est_grant && est_accumulate;
    acc_entry.last = est_step[5:0] == 6'd63;
    acc_entry.index = step_word(est_step[5:0]);

    wgt_entry.valid = wgt_grant;
    wgt_entry.last = wgt_index == 6'd63;
    wgt_entry.index = step_word(wgt_index);

    copy_entry.valid = est_grant && est_copy;
    copy_entry.last = est_step[5:0] == 6'd63;
    copy_entry.index = step_word(est_step[5:0]);
  end

  // Reservation lines

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 0; stage <= L_FWD; stage++) begin
        fwd_line[stage] <= '0;
      end
      for (int stage = 0; stage <= L_INV; stage++) begin
        inv_line[stage] <= '0;
      end
      for (int stage = 0; stage < EST_ACC_DELAY; stage++) begin
        acc_line[stage] <= '0;
      end
      for (int stage = 0; stage < EST_WEIGHT_DELAY; stage++) begin
        wgt_line[stage] <= '0;
      end
      for (int stage = 0; stage < COPY_DELAY + 3; stage++) begin
        copy_line[stage] <= '0;
      end
    end else begin
      for (int stage = 1; stage <= L_FWD; stage++) begin
        fwd_line[stage] <= fwd_line[stage - 1];
      end
      for (int stage = 1; stage <= L_INV; stage++) begin
        inv_line[stage] <= inv_line[stage - 1];
      end
      for (int stage = 1; stage < EST_ACC_DELAY; stage++) begin
        acc_line[stage] <= acc_line[stage - 1];
      end
      for (int stage = 1; stage < EST_WEIGHT_DELAY; stage++) begin
        wgt_line[stage] <= wgt_line[stage - 1];
      end
      for (int stage = 1; stage < COPY_DELAY + 3; stage++) begin
        copy_line[stage] <= copy_line[stage - 1];
      end

      fwd_line[0] <= fwd_entry;
      inv_line[0] <= inv_entry;
      acc_line[0] <= acc_entry;
      wgt_line[0] <= wgt_entry;
      copy_line[0] <= copy_entry;
    end
  end

  // SRAM controls

  // Requests are not gated by the unit reset, which keeps its fan-out out of
  // the grant loop. State is cleared in a reset cycle anyway, so only the
  // macro enables are gated, at the very end.
  logic [1:0]  cap_read;
  logic [12:0] bank_ce;
  logic [12:0] bank_we;

  assign sram_ce = reset_n ? bank_ce : '0;
  assign sram_we = reset_n ? bank_we : '0;

  always_comb begin
    bank_ce = '0;
    bank_we = '0;
    sram_addr = '0;
    ref_addr = '0;

    // capture banks
    for (int bank = 0; bank < 2; bank++) begin
      cap_read[bank] = p0f_grant && (p0f_bank == bank[0]);
      bank_ce[CAP0 + bank] = cap_read[bank] || cap_write_grant[bank];
      bank_we[CAP0 + bank] = cap_write_grant[bank];
      sram_addr[CAP0 + bank] = cap_read[bank] ? {p0f_slot, p0f_step, p0f_unit[4:1]} : cap_head_addr[bank];
    end

    // forward pair A
    for (int bank = 0; bank < 2; bank++) begin
      if (reserved[FE0 + bank]) begin
        bank_ce[FE0 + bank] = 1'b1;
        bank_we[FE0 + bank] = 1'b1;
        sram_addr[FE0 + bank] = {fwd_wb_slot, writeback_address(fwd_wb_pass, fwd_wb_step, fwd_wb_unit)};
      end else if (fm_grant && !fm_pair_b) begin
        bank_ce[FE0 + bank] = 1'b1;
        sram_addr[FE0 + bank] = {fm_slot, middle_address(fm_pass, fm_step, fm_unit, bank[0])};
      end
    end

    // forward pair B
    for (int bank = 0; bank < 2; bank++) begin
      if (reserved[FE0 + 2 + bank]) begin
        bank_ce[FE0 + 2 + bank] = 1'b1;
        bank_we[FE0 + 2 + bank] = 1'b1;
        sram_addr[FE0 + 2 + bank] = {fwd_wb_slot, writeback_address(fwd_wb_pass, fwd_wb_step, fwd_wb_unit)};
      end else if (p0i_grant) begin
        bank_ce[FE0 + 2 + bank] = 1'b1;
        sram_addr[FE0 + 2 + bank] = {p0i_forward_slot, p0i_unit[0], p0i_unit[2], p0i_unit[1], p0i_unit[4], p0i_unit[3], p0i_step};
      end else if (fetch_grant) begin
        bank_ce[FE0 + 2 + bank] = 1'b1;
        sram_addr[FE0 + 2 + bank] = {est_head_slot, fout_address(step_word(fetch_index))};
      end else if (fm_grant && fm_pair_b) begin
        bank_ce[FE0 + 2 + bank] = 1'b1;
        sram_addr[FE0 + 2 + bank] = {fm_slot, middle_address(fm_pass, fm_step, fm_unit, bank[0])};
      end
    end

    // inverse pair A
    for (int bank = 0; bank < 2; bank++) begin
      if (reserved[IE0 + bank]) begin
        bank_ce[IE0 + bank] = 1'b1;
        bank_we[IE0 + bank] = 1'b1;
        sram_addr[IE0 + bank] = {inv_wb_slot, writeback_address(inv_wb_pass, inv_wb_step, inv_wb_unit)};
      end else if (im_grant && !im_pair_b) begin
        bank_ce[IE0 + bank] = 1'b1;
        sram_addr[IE0 + bank] = {im_slot, middle_address(im_pass, im_step, im_unit, bank[0])};
      end
    end

    // inverse pair B
    for (int bank = 0; bank < 2; bank++) begin
      if (reserved[IE0 + 2 + bank]) begin
        bank_ce[IE0 + 2 + bank] = 1'b1;
        bank_we[IE0 + 2 + bank] = 1'b1;
        sram_addr[IE0 + 2 + bank] = {inv_wb_slot, writeback_address(inv_wb_pass, inv_wb_step, inv_wb_unit)};
      end else if (eg_grant) begin
        bank_ce[IE0 + 2 + bank] = 1'b1;
        sram_addr[IE0 + 2 + bank] = {eg_block[0], eg_index[4] ^ bank[0], eg_index[1], eg_index[0], eg_index[3], eg_index[2], eg_index[5]};
      end else if (im_grant && im_pair_b) begin
        bank_ce[IE0 + 2 + bank] = 1'b1;
        sram_addr[IE0 + 2 + bank] = {im_slot, middle_address(im_pass, im_step, im_unit, bank[0])};
      end
    end

    // estimate and weight banks, always the same word of both
    for (int bank = 0; bank < 2; bank++) begin
      if (est_write_valid) begin
        bank_ce[EST0 + bank] = 1'b1;
        bank_we[EST0 + bank] = 1'b1;
        sram_addr[EST0 + bank] = est_write_address;
      end else if (p0i_grant) begin
        bank_ce[EST0 + bank] = 1'b1;
        sram_addr[EST0 + bank] = {1'b1, p0i_step, p0i_unit};
      end else if (wgt_grant) begin
        bank_ce[EST0 + bank] = 1'b1;
        sram_addr[EST0 + bank] = {1'b0, step_word(wgt_index)};
      end else if (est_grant && est_accumulate && !est_first_block) begin
        bank_ce[EST0 + bank] = 1'b1;
        sram_addr[EST0 + bank] = {1'b0, step_word(est_step[5:0])};
      end
    end

    // reference
    if (copy_write_valid) begin
      bank_ce[REF] = 1'b1;
      bank_we[REF] = 1'b1;
      ref_addr = copy_write_address;
    end else if (ref_read_reserved) begin
      bank_ce[REF] = 1'b1;
      ref_addr = ref_read_address;
    end else if (est_grant && est_accumulate) begin
      bank_ce[REF] = 1'b1;
      ref_addr = {1'b0, step_word(est_step[5:0]), 1'b0};
    end
  end

  // Unit tags, carried to the data cycle

  typedef struct packed {
    logic       fc_valid;
    logic       fc_slot;
    logic [4:0] fc_unit;
    logic [1:0] fc_step;
    logic       fc_bypass;
    logic [2:0] fc_shift;
    logic       fc_bank;
    logic       fm_valid;
    logic [1:0] fm_pass;
    logic       fm_slot;
    logic [4:0] fm_unit;
    logic       fm_step;
    logic       fm_bypass;
    logic       fm_pair;
    logic       im_valid;
    logic [1:0] im_pass;
    logic       im_slot;
    logic [4:0] im_unit;
    logic       im_step;
    logic       im_pair;
    logic       eq_valid;
    logic       eq_slot;
    logic [4:0] eq_unit;
    logic       eq_step;
    logic       eq_weights_valid;
    logic       eg_valid;
    logic [5:0] eg_step;
    logic [6:0] eg_shift;
    logic [1:0] eg_tuser;
  } engine_tag_t;

  typedef struct packed {
    logic       acc_valid;
    logic       copy_valid;
    logic       first_step;
    logic       slot;
    logic       wgt_valid;
    logic       wgt_first_step;
    logic [5:0] wgt_word;
    logic       fetch_valid;
  } est_tag_t;

  typedef struct packed {
    logic       acc_valid;
    logic       acc_first_block;
    logic       acc_last_block;
    logic       acc_first_step;
    logic [1:0] acc_log2n;
    logic [4:0] acc_exp;
    logic       wgt_valid;
    logic       wgt_first_step;
    logic [3:0] wgt_mask;
    logic [23:0] noise_v;
    logic       copy_valid;
    logic       fetch_valid;
  } est_out_t;

  engine_tag_t engine_tag;
  engine_tag_t engine_tag_q1;
  engine_tag_t engine_tag_q2;
  engine_tag_t engine_tag_q3;
  est_tag_t    est_tag;
  est_tag_t    est_tag_q;
  est_out_t    est_out;
  est_out_t    est_out_q1;
  est_out_t    est_out_q2;
  logic [2:0]  eg_data_slot;
  logic [4:0]  eg_inverse_exp;
  logic [6:0]  eg_shift_now;
  logic [7:0]  est_bin;

  assign eg_data_slot = eg_block;
  assign eg_inverse_exp = eg_block[0] ? inv_exp_result1 : inv_exp_result0;
  assign eg_shift_now = {2'b00, data_e_acc[eg_data_slot]} + 7'd1 - {2'b00, data_forward_exp[eg_data_slot]} - {2'b00, eg_inverse_exp};

  always_comb begin
    engine_tag = '0;
    engine_tag.fc_valid = p0f_grant;
    engine_tag.fc_slot = p0f_slot;
    engine_tag.fc_unit = p0f_unit;
    engine_tag.fc_step = p0f_step;
    engine_tag.fc_bypass = p0f_kind == KIND_REFERENCE;
    engine_tag.fc_shift = (p0f_kind == KIND_REFERENCE) ? 3'd0 : slot_shift[p0f_slot];
    engine_tag.fc_bank = p0f_bank;
    engine_tag.fm_valid = fm_grant;
    engine_tag.fm_pass = fm_pass;
    engine_tag.fm_slot = fm_slot;
    engine_tag.fm_unit = fm_unit;
    engine_tag.fm_step = fm_step;
    engine_tag.fm_bypass = block_kind[fm_block] == KIND_REFERENCE;
    engine_tag.fm_pair = fm_pair_b;
    engine_tag.im_valid = im_grant;
    engine_tag.im_pass = im_pass;
    engine_tag.im_slot = im_slot;
    engine_tag.im_unit = im_unit;
    engine_tag.im_step = im_step;
    engine_tag.im_pair = im_pair_b;
    engine_tag.eq_valid = p0i_grant;
    engine_tag.eq_slot = p0i_block[0];
    engine_tag.eq_unit = p0i_unit;
    engine_tag.eq_step = p0i_step;
    engine_tag.eq_weights_valid = p0i_started ? p0i_weights_valid : weights_valid;
    engine_tag.eg_valid = eg_grant;
    engine_tag.eg_step = eg_index;
    engine_tag.eg_shift = eg_grant ? eg_shift_now : '0;
    engine_tag.eg_tuser = {data_loss[eg_data_slot], data_weights_valid[eg_data_slot]};

    est_tag.acc_valid = est_grant && est_accumulate;
    est_tag.copy_valid = est_grant && est_copy;
    est_tag.first_step = est_step[5:0] == 6'd0;
    est_tag.slot = est_head_slot;
    est_tag.wgt_valid = wgt_grant;
    est_tag.wgt_first_step = wgt_index == 6'd0;
    est_tag.wgt_word = step_word(wgt_index);
    est_tag.fetch_valid = fetch_grant;
  end

  // The block-level estimator fields are added one cycle after the grant,
  // once a sequence opened by this grant shows in its registers.
  assign est_bin = {1'b0, est_tag_q.wgt_word, 1'b0};

  always_comb begin
    est_out.acc_valid = est_tag_q.acc_valid;
    est_out.acc_first_block = seq_count == 4'd1;
    est_out.acc_last_block = sequence_full;
    est_out.acc_first_step = est_tag_q.first_step;
    est_out.acc_log2n = seq_log2n;
    est_out.acc_exp = !est_tag_q.acc_valid ? '0 : (est_tag_q.slot ? fwd_exp_result1 : fwd_exp_result0);
    est_out.wgt_valid = est_tag_q.wgt_valid;
    est_out.wgt_first_step = est_tag_q.wgt_first_step;
    est_out.wgt_mask = {mask[est_bin + 8'd129], mask[est_bin + 8'd1], mask[est_bin + 8'd128], mask[est_bin]};
    est_out.noise_v = noise;
    est_out.copy_valid = est_tag_q.copy_valid;
    est_out.fetch_valid = est_tag_q.fetch_valid;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_tag_q1 <= '0;
      engine_tag_q2 <= '0;
      engine_tag_q3 <= '0;
      est_tag_q <= '0;
      est_out_q1 <= '0;
      est_out_q2 <= '0;
    end else begin
      engine_tag_q1 <= engine_tag;
      engine_tag_q2 <= engine_tag_q1;
      engine_tag_q3 <= engine_tag_q2;
      est_tag_q <= est_tag;
      est_out_q1 <= est_out;
      est_out_q2 <= est_out_q1;
    end
  end

  assign fwd_c_valid = engine_tag_q3.fc_valid;
  assign fwd_c_slot = engine_tag_q3.fc_slot;
  assign fwd_c_unit = engine_tag_q3.fc_unit;
  assign fwd_c_step = engine_tag_q3.fc_step;
  assign fwd_c_bypass = engine_tag_q3.fc_bypass;
  assign fwd_c_shift = engine_tag_q3.fc_shift;
  assign fwd_c_bank = engine_tag_q3.fc_bank;
  assign fwd_m_valid = engine_tag_q3.fm_valid;
  assign fwd_m_pass = engine_tag_q3.fm_pass;
  assign fwd_m_slot = engine_tag_q3.fm_slot;
  assign fwd_m_unit = engine_tag_q3.fm_unit;
  assign fwd_m_step = engine_tag_q3.fm_step;
  assign fwd_m_bypass = engine_tag_q3.fm_bypass;
  assign fwd_m_pair = engine_tag_q3.fm_pair;
  assign inv_m_valid = engine_tag_q3.im_valid;
  assign inv_m_pass = engine_tag_q3.im_pass;
  assign inv_m_slot = engine_tag_q3.im_slot;
  assign inv_m_unit = engine_tag_q3.im_unit;
  assign inv_m_step = engine_tag_q3.im_step;
  assign inv_m_pair = engine_tag_q3.im_pair;
  assign eq_valid = engine_tag_q3.eq_valid;
  assign eq_slot = engine_tag_q3.eq_slot;
  assign eq_unit = engine_tag_q3.eq_unit;
  assign eq_step = engine_tag_q3.eq_step;
  assign eq_weights_valid = engine_tag_q3.eq_weights_valid;
  assign eg_valid = engine_tag_q3.eg_valid;
  assign eg_step = engine_tag_q3.eg_step;
  assign eg_shift = engine_tag_q3.eg_shift;
  assign eg_tuser = engine_tag_q3.eg_tuser;

  assign acc_valid = est_out_q2.acc_valid;
  assign acc_first_block = est_out_q2.acc_first_block;
  assign acc_last_block = est_out_q2.acc_last_block;
  assign acc_first_step = est_out_q2.acc_first_step;
  assign acc_log2n = est_out_q2.acc_log2n;
  assign acc_exp = est_out_q2.acc_exp;
  assign wgt_valid = est_out_q2.wgt_valid;
  assign wgt_first_step = est_out_q2.wgt_first_step;
  assign wgt_mask = est_out_q2.wgt_mask;
  assign noise_v = est_out_q2.noise_v;
  assign copy_valid = est_out_q2.copy_valid;
  assign fetch_valid = est_out_q2.fetch_valid;
  assign est_write_weight = est_weight_write.valid;

  // Checks

  logic [12:0] granted_twice;
  logic        fwd_barrier_ok;
  logic        inv_barrier_ok;
  logic        fwd_result_ok;
  logic        inv_result_ok;

  always_comb begin
    granted_twice = '0;
    for (int bank = 0; bank < 2; bank++) begin
      granted_twice[CAP0 + bank] = cap_read[bank] && cap_write_grant[bank];
    end
    for (int bank = 0; bank < 2; bank++) begin
      granted_twice[FE0 + bank] = reserved[FE0 + bank] && fm_grant && !fm_pair_b;
      granted_twice[FE0 + 2 + bank] = (int'(reserved[FE0 + 2 + bank]) + int'(p0i_grant) + int'(fetch_grant) + int'(fm_grant && fm_pair_b)) > 1;
      granted_twice[IE0 + bank] = reserved[IE0 + bank] && im_grant && !im_pair_b;
      granted_twice[IE0 + 2 + bank] = (int'(reserved[IE0 + 2 + bank]) + int'(eg_grant) + int'(im_grant && im_pair_b)) > 1;
      granted_twice[EST0 + bank] = (int'(reserved[EST0 + bank]) + int'(p0i_grant) + int'(wgt_grant) + int'(est_grant && est_accumulate && !est_first_block)) > 1;
    end
    granted_twice[REF] = (int'(copy_write_valid) + int'(ref_read_reserved) + int'(est_grant && est_accumulate)) > 1;

    // no middle-pass read while the previous pass of its slot still writes back
    fwd_barrier_ok = 1'b1;
    fwd_result_ok = 1'b1;
    for (int stage = 0; stage <= L_FWD; stage++) begin
      writeback_t entry;
      entry = fwd_line[stage];
      if (entry.valid && fm_grant && (entry.slot == fm_slot) && (entry.pass == fm_pass - 2'd1)) begin
        fwd_barrier_ok = 1'b0;
      end
      if (entry.valid && (entry.pass == 2'd3)
          && ((p0i_grant && (entry.slot == p0i_forward_slot)) || (fetch_grant && (entry.slot == est_head_slot)))) begin
        fwd_result_ok = 1'b0;
      end
    end
    inv_barrier_ok = 1'b1;
    inv_result_ok = 1'b1;
    for (int stage = 0; stage <= L_INV; stage++) begin
      writeback_t entry;
      entry = inv_line[stage];
      if (entry.valid && im_grant && (entry.slot == im_slot) && (entry.pass == im_pass - 2'd1)) begin
        inv_barrier_ok = 1'b0;
      end
      if (entry.valid && (entry.pass == 2'd3) && eg_grant && (entry.slot == eg_block[0])) begin
        inv_result_ok = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      one_grant_per_bank: assert (granted_twice == '0);
      writebacks_never_meet: assert (!(fwd_wb0.valid && fwd_wb1.valid) && !(inv_wb0.valid && inv_wb1.valid));
      est_writes_never_meet: assert (!(est_acc_write.valid && est_weight_write.valid));
      ref_reservations_never_meet: assert (!(copy_write_valid && ref_read_reserved));
      pass_barrier: assert (fwd_barrier_ok && inv_barrier_ok && fwd_result_ok && inv_result_ok);
      est_word_pairs: assert ((sram_ce[EST0] == sram_ce[EST1]) && (sram_we[EST0] == sram_we[EST1]) && (sram_addr[EST0] == sram_addr[EST1]));
    end
  end

endmodule
