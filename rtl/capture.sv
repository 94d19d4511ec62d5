// Ingress of the sample stream. Every beat is registered at the west edge,
// decoded into frames one cycle later and, for blocks and references, queued
// for its capture bank, where sched grants the write. Configuration payloads
// go to staging registers and, when the packet checks at tlast, to a shadow
// register with the number of blocks accepted so far as its tag.
module capture (
  input  logic              clk,
  input  logic              rst_sync_n,

  input  logic [63:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  input  logic [1:0]        s_axis_tuser,

  // capture queues
  output logic [1:0]        cap_head_valid,
  output logic [1:0][6:0]   cap_head_addr,
  output logic [1:0][63:0]  cap_wdata,
  input  logic [1:0]        cap_write_grant,

  // capture slots
  output logic [1:0]        slot_ready,
  output logic [1:0][1:0]   slot_kind,
  output logic [1:0][2:0]   slot_shift,
  output logic [1:0]        slot_loss,
  output logic [1:0]        slot_damage,
  input  logic [1:0]        slot_release,

  // configuration shadows
  output logic              mask_pending,
  output logic [7:0]        mask_tag,
  output logic [255:0]      mask_shadow,
  output logic              noise_pending,
  output logic [7:0]        noise_tag,
  output logic [23:0]       noise_shadow,
  output logic              count_pending,
  output logic [7:0]        count_tag,
  output logic [1:0]        count_shadow,
  input  logic              mask_apply,
  input  logic              noise_apply,
  input  logic              count_apply
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_REFERENCE = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  localparam logic [7:0] NOISE_FLOOR = 8'd16;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? 16'd0 - value : value;
  endfunction

  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    larger = (a > b) ? a : b;
  endfunction

  // Unit reset stage

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // Ingress register at the west edge

  logic        in_valid;
  logic        in_last;
  logic [1:0]  in_user;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid;
    end
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
    in_data <= s_axis_tdata;
  end

  // Beat register with the beat's largest part

  logic        beat_valid;
  logic        beat_last;
  logic [1:0]  beat_user;
  logic [63:0] beat_data;
  logic [15:0] beat_largest;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
    beat_last <= in_last;
    beat_user <= in_user;
    beat_data <= in_data;
    beat_largest <= larger(larger(magnitude(in_data[15:0]), magnitude(in_data[31:16])),
                           larger(magnitude(in_data[47:32]), magnitude(in_data[63:48])));
  end

  // Frame state

  logic        in_frame;
  logic [1:0]  frame_kind;
  logic [3:0]  packet_kind;
  logic [7:0]  packet_length;
  logic [7:0]  frame_beats;
  logic        frame_lost;
  logic        frame_has_slot;
  logic        frame_slot;
  logic [15:0] frame_largest;
  logic [7:0]  accepted_count;
  logic        loss_pending;
  logic        damage_pending;
  logic [1:0]  slot_busy;
  logic [1:0]  slot_accepted;

  logic [255:0] mask_staging;
  logic [23:0]  noise_staging;
  logic [1:0]   count_staging;

  // Capture queues, two entries per bank

  logic [1:0][1:0] queue_after_pop;

  // Decode of the beat in the beat register

  logic        first_beat;
  logic [1:0]  kind_now;
  logic [3:0]  packet_kind_now;
  logic [7:0]  packet_length_now;
  logic        wants_slot;
  logic        slot_now;
  logic        slot_taken;
  logic        has_slot_now;
  logic        lost_before;
  logic [7:0]  beats_before;
  logic        is_reference;
  logic [8:0]  write_index;
  logic        write_wanted;
  logic        write_bank;
  logic        queue_full;
  logic        write_now;
  logic        lost_now;
  logic [15:0] largest_now;
  logic [7:0]  beats_total;
  logic [7:0]  payload_beats;
  logic        packet_valid;
  logic        frame_end;
  logic        accept;
  logic        frame_dropped;
  logic        packet_rejected;
  logic        shadow_write;
  logic        release_own_slot;
  logic [7:0]  payload_index;
  logic [255:0] mask_next;
  logic [23:0]  noise_next;
  logic [1:0]   count_next;
  logic [3:0]   largest_bits;
  logic [2:0]   shift_now;

  always_comb begin
    first_beat = !in_frame;
    if (first_beat) begin
      kind_now = beat_user[0] ? KIND_CONFIG : (beat_user[1] ? KIND_TRAINING : KIND_DATA);
      packet_kind_now = beat_data[3:0];
      packet_length_now = beat_data[15:8];
      beats_before = 8'd0;
      lost_before = 1'b0;
    end else begin
      kind_now = frame_kind;
      packet_kind_now = packet_kind;
      packet_length_now = packet_length;
      beats_before = frame_beats;
      lost_before = frame_lost;
    end
    is_reference = (kind_now == KIND_CONFIG) && (packet_kind_now == 4'd4);

    // a block or a reference takes the next slot at its first beat
    wants_slot = first_beat && ((kind_now != KIND_CONFIG) || is_reference);
    slot_now = first_beat ? accepted_count[0] : frame_slot;
    slot_taken = wants_slot && slot_busy[slot_now];
    has_slot_now = wants_slot ? !slot_taken : (!first_beat && frame_has_slot);

    // capture write
    write_index = is_reference ? {1'b0, beats_before} - 9'd1 : {1'b0, beats_before};
    write_wanted = beat_valid && ((kind_now != KIND_CONFIG) || is_reference) && !lost_before && !slot_taken
                 && !write_index[8] && !write_index[7];
    // Beat b goes to bank b[0] ^ b[5], so the four words of a pass-0 unit alternate banks.
    write_bank = write_index[0] ^ write_index[5];
    queue_full = write_bank ? (queue_after_pop[1] == 2'd2) : (queue_after_pop[0] == 2'd2);
    write_now = write_wanted && !queue_full;
    lost_now = lost_before || slot_taken || (write_wanted && queue_full);

    largest_now = (write_now && (kind_now != KIND_CONFIG)) ? larger(first_beat ? 16'd0 : frame_largest, beat_largest)
                                                          : (first_beat ? 16'd0 : frame_largest);

    beats_total = (beats_before == 8'd255) ? beats_before : beats_before + 8'd1;

    // end of frame
    case (packet_kind_now)
      4'd1: payload_beats = 8'd4;
      4'd2: payload_beats = 8'd1;
      4'd3: payload_beats = 8'd1;
      4'd4: payload_beats = 8'd128;
      default: payload_beats = 8'd0;
    endcase
    packet_valid = (payload_beats != 8'd0) && (packet_length_now == payload_beats) && (beats_total == payload_beats + 8'd1);
    frame_end = beat_valid && beat_last;

    accept = 1'b0;
    frame_dropped = 1'b0;
    packet_rejected = 1'b0;
    shadow_write = 1'b0;
    if (frame_end) begin
      if (kind_now == KIND_CONFIG) begin
        if (is_reference && lost_now) begin
          frame_dropped = 1'b1;
        end else if (!packet_valid) begin
          packet_rejected = 1'b1;
        end else if (is_reference) begin
          accept = 1'b1;
        end else begin
          shadow_write = 1'b1;
        end
      end else if (lost_now || (beats_total != 8'd128)) begin
        frame_dropped = 1'b1;
      end else begin
        accept = 1'b1;
      end
    end
    release_own_slot = (frame_dropped || packet_rejected) && has_slot_now;

    // configuration payload
    payload_index = beats_before - 8'd1;
    mask_next = mask_staging;
    noise_next = noise_staging;
    count_next = count_staging;
    if (beat_valid && !first_beat && (kind_now == KIND_CONFIG)) begin
      // Each word goes through a constant part-select. Yosys writes a variable one as
      // a select at a negative offset, which Verilator reads as zero.
      for (int word = 0; word < 4; word++) begin
        if (payload_index == 8'(word)) begin
          mask_next[64 * word +: 64] = beat_data;
        end
      end
      if (payload_index == 8'd0) begin
        noise_next = (beat_data[23:0] < {16'd0, NOISE_FLOOR}) ? {16'd0, NOISE_FLOOR} : beat_data[23:0];
        count_next = beat_data[1:0];
      end
    end

    // forward pass-0 shift from the block's largest part
    largest_bits = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (largest_now[bit_index]) begin
        largest_bits = 4'(bit_index + 1);
      end
    end
    if (largest_now[15]) begin
      shift_now = 3'd4;
    end else if (largest_bits > 4'd12) begin
      shift_now = 3'(largest_bits - 4'd12);
    end else begin
      shift_now = 3'd0;
    end
  end

  // Frame and slot state

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      frame_kind <= KIND_DATA;
      packet_kind <= '0;
      packet_length <= '0;
      frame_beats <= '0;
      frame_lost <= 1'b0;
      frame_has_slot <= 1'b0;
      frame_slot <= 1'b0;
      frame_largest <= '0;
      accepted_count <= '0;
      loss_pending <= 1'b0;
      damage_pending <= 1'b0;
      slot_busy <= '0;
      slot_accepted <= '0;
      slot_kind <= '0;
      slot_shift <= '0;
      slot_loss <= '0;
      slot_damage <= '0;
      mask_pending <= 1'b0;
      noise_pending <= 1'b0;
      count_pending <= 1'b0;
      mask_tag <= '0;
      noise_tag <= '0;
      count_tag <= '0;
    end else begin
      if (beat_valid) begin
        in_frame <= !beat_last;
        frame_kind <= kind_now;
        packet_kind <= packet_kind_now;
        packet_length <= packet_length_now;
        frame_beats <= beats_total;
        frame_lost <= lost_now;
        frame_has_slot <= has_slot_now;
        frame_slot <= slot_now;
        frame_largest <= largest_now;
      end

      // slots
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_release[slot] || (release_own_slot && (slot_now == slot[0]))) begin
          slot_busy[slot] <= 1'b0;
          slot_accepted[slot] <= 1'b0;
        end else if (wants_slot && beat_valid && !slot_taken && (slot_now == slot[0])) begin
          slot_busy[slot] <= 1'b1;
        end
        if (accept && (slot_now == slot[0])) begin
          slot_accepted[slot] <= 1'b1;
          slot_kind[slot] <= is_reference ? KIND_REFERENCE : kind_now;
          slot_shift[slot] <= is_reference ? 3'd0 : shift_now;
          slot_loss[slot] <= (kind_now == KIND_DATA) && loss_pending;
          slot_damage[slot] <= damage_pending;
        end
      end

      // losses waiting for the next accepted block
      if (accept) begin
        accepted_count <= accepted_count + 8'd1;
        damage_pending <= 1'b0;
        if (kind_now == KIND_DATA) begin
          loss_pending <= 1'b0;
        end
      end
      if (frame_dropped) begin
        loss_pending <= 1'b1;
        damage_pending <= 1'b1;
      end
      if (packet_rejected || (shadow_write && (((packet_kind_now == 4'd1) && mask_pending)
                                           || ((packet_kind_now == 4'd2) && noise_pending)
                                           || ((packet_kind_now == 4'd3) && count_pending)))) begin
        loss_pending <= 1'b1;
      end

      // shadows
      if (mask_apply) begin
        mask_pending <= 1'b0;
      end
      if (noise_apply) begin
        noise_pending <= 1'b0;
      end
      if (count_apply) begin
        count_pending <= 1'b0;
      end
      if (shadow_write && (packet_kind_now == 4'd1) && !mask_pending) begin
        mask_pending <= 1'b1;
        mask_tag <= accepted_count;
      end
      if (shadow_write && (packet_kind_now == 4'd2) && !noise_pending) begin
        noise_pending <= 1'b1;
        noise_tag <= accepted_count;
      end
      if (shadow_write && (packet_kind_now == 4'd3) && !count_pending) begin
        count_pending <= 1'b1;
        count_tag <= accepted_count;
      end
    end
  end

  // Staging and shadow registers hold datapath values and are not reset

  always_ff @(posedge clk) begin
    mask_staging <= mask_next;
    noise_staging <= noise_next;
    count_staging <= count_next;
    if (shadow_write && (packet_kind_now == 4'd1) && !mask_pending) begin
      mask_shadow <= mask_next;
    end
    if (shadow_write && (packet_kind_now == 4'd2) && !noise_pending) begin
      noise_shadow <= noise_next;
    end
    if (shadow_write && (packet_kind_now == 4'd3) && !count_pending) begin
      count_shadow <= count_next;
    end
  end

  // Queues

  logic [1:0] write_to_bank;
  logic [1:0] queued_for_slot0;
  logic [1:0] queued_for_slot1;

  assign write_to_bank = {write_now && write_bank, write_now && !write_bank};

  for (genvar bank = 0; bank < 2; bank++) begin : g_queue
    logic        head_valid;
    logic        tail_valid;
    logic [6:0]  head_addr;
    logic [6:0]  tail_addr;
    logic [63:0] head_data;
    logic [63:0] tail_data;
    logic        head_stays;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else if (cap_write_grant[bank]) begin
        head_valid <= tail_valid || write_to_bank[bank];
        tail_valid <= tail_valid && write_to_bank[bank];
      end else if (write_to_bank[bank]) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (cap_write_grant[bank]) begin
        head_addr <= tail_valid ? tail_addr : {slot_now, write_index[6:1]};
        head_data <= tail_valid ? tail_data : beat_data;
      end else if (write_to_bank[bank] && !head_valid) begin
        head_addr <= {slot_now, write_index[6:1]};
        head_data <= beat_data;
      end
      if (write_to_bank[bank]) begin
        tail_addr <= {slot_now, write_index[6:1]};
        tail_data <= beat_data;
      end
    end

    assign cap_head_valid[bank] = head_valid;
    assign cap_head_addr[bank] = head_addr;
    assign cap_wdata[bank] = head_data;
    assign queue_after_pop[bank] = 2'(head_valid) + 2'(tail_valid) - 2'(cap_write_grant[bank]);

    // writes still queued for each slot after this cycle
    assign head_stays = head_valid && !cap_write_grant[bank];
    assign queued_for_slot0[bank] = (tail_valid && !tail_addr[6]) || (head_stays && !head_addr[6]);
    assign queued_for_slot1[bank] = (tail_valid && tail_addr[6]) || (head_stays && head_addr[6]);
  end

  // A slot is ready for forward pass 0 once its block is accepted and no
  // write to it is still queued.
  logic [1:0] queued;
  logic [1:0] slot_ready_next;

  assign queued[0] = (|queued_for_slot0) || (write_now && !slot_now);
  assign queued[1] = (|queued_for_slot1) || (write_now && slot_now);

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_ready
    logic releasing;
    logic accepted_next;

    assign releasing = slot_release[slot] || (release_own_slot && (slot_now == slot));
    assign accepted_next = (slot_accepted[slot] || (accept && (slot_now == slot))) && !releasing;
    assign slot_ready_next[slot] = accepted_next && !queued[slot];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_ready <= '0;
    end else begin
      slot_ready <= slot_ready_next;
    end
  end

endmodule
