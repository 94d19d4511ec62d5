// Frequency-domain equalizer of one receive stream
module albite_fde (
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  input  logic        clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int CAP0 = 0;
  localparam int CAP1 = 1;
  localparam int FE0 = 2;
  localparam int FE1 = 3;
  localparam int FE2 = 4;
  localparam int FE3 = 5;
  localparam int IE0 = 6;
  localparam int IE1 = 7;
  localparam int IE2 = 8;
  localparam int IE3 = 9;
  localparam int EST0 = 10;
  localparam int EST1 = 11;
  localparam int REF = 12;

  // Clock and reset

  logic core_clk;
  logic rst_sync_n;

  clock_mux u_clock_mux (
    .clk_func (clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (core_clk)
  );

  always_ff @(posedge core_clk) begin
    rst_sync_n <= rst_n;
  end

  // Chains are stitched after placement, so the outputs stay low until then
  assign scan_out = '0;

  // Capture

  logic [1:0]        cap_head_valid;
  logic [1:0][6:0]   cap_head_addr;
  logic [1:0][63:0]  cap_wdata;
  logic [1:0]        cap_write_grant;
  logic [1:0]        slot_ready;
  logic [1:0][1:0]   slot_kind;
  logic [1:0][2:0]   slot_shift;
  logic [1:0]        slot_loss;
  logic [1:0]        slot_damage;
  logic [1:0]        slot_release;
  logic              mask_pending;
  logic [7:0]        mask_tag;
  logic [255:0]      mask_shadow;
  logic              noise_pending;
  logic [7:0]        noise_tag;
  logic [23:0]       noise_shadow;
  logic              count_pending;
  logic [7:0]        count_tag;
  logic [1:0]        count_shadow;
  logic              mask_apply;
  logic              noise_apply;
  logic              count_apply;

  capture u_capture (
    .clk            (core_clk),
    .rst_sync_n     (rst_sync_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .cap_head_valid (cap_head_valid),
    .cap_head_addr  (cap_head_addr),
    .cap_wdata      (cap_wdata),
    .cap_write_grant(cap_write_grant),
    .slot_ready     (slot_ready),
    .slot_kind      (slot_kind),
    .slot_shift     (slot_shift),
    .slot_loss      (slot_loss),
    .slot_damage    (slot_damage),
    .slot_release   (slot_release),
    .mask_pending   (mask_pending),
    .mask_tag       (mask_tag),
    .mask_shadow    (mask_shadow),
    .noise_pending  (noise_pending),
    .noise_tag      (noise_tag),
    .noise_shadow   (noise_shadow),
    .count_pending  (count_pending),
    .count_tag      (count_tag),
    .count_shadow   (count_shadow),
    .mask_apply     (mask_apply),
    .noise_apply    (noise_apply),
    .count_apply    (count_apply)
  );

  // Scheduler

  logic [12:0]      sram_ce;
  logic [12:0]      sram_we;
  logic [11:0][6:0] sram_addr;
  logic [7:0]       ref_addr;

  logic        fwd_c_valid;
  logic        fwd_c_slot;
  logic [4:0]  fwd_c_unit;
  logic [1:0]  fwd_c_step;
  logic        fwd_c_bypass;
  logic [2:0]  fwd_c_shift;
  logic        fwd_c_bank;
  logic        fwd_m_valid;
  logic [1:0]  fwd_m_pass;
  logic        fwd_m_slot;
  logic [4:0]  fwd_m_unit;
  logic        fwd_m_step;
  logic        fwd_m_bypass;
  logic        fwd_m_pair;
  logic        inv_m_valid;
  logic [1:0]  inv_m_pass;
  logic        inv_m_slot;
  logic [4:0]  inv_m_unit;
  logic        inv_m_step;
  logic        inv_m_pair;
  logic        eq_valid;
  logic        eq_slot;
  logic [4:0]  eq_unit;
  logic        eq_step;
  logic        eq_weights_valid;
  logic        acc_valid;
  logic        acc_first_block;
  logic        acc_last_block;
  logic        acc_first_step;
  logic [1:0]  acc_log2n;
  logic [4:0]  acc_exp;
  logic        wgt_valid;
  logic        wgt_first_step;
  logic [3:0]  wgt_mask;
  logic [23:0] noise_v;
  logic        copy_valid;
  logic        fetch_valid;
  logic        est_write_weight;
  logic        eg_valid;
  logic [5:0]  eg_step;
  logic [6:0]  eg_shift;
  logic [1:0]  eg_tuser;

  logic [4:0]  fwd_exp_result0;
  logic [4:0]  fwd_exp_result1;
  logic [4:0]  inv_exp_result0;
  logic [4:0]  inv_exp_result1;
  logic [4:0]  weight_e_acc;
  logic [4:0]  weight_f;

  sched u_sched (
    .clk             (core_clk),
    .rst_sync_n      (rst_sync_n),
    .cap_head_valid  (cap_head_valid),
    .cap_head_addr   (cap_head_addr),
    .cap_write_grant (cap_write_grant),
    .slot_ready      (slot_ready),
    .slot_kind       (slot_kind),
    .slot_shift      (slot_shift),
    .slot_loss       (slot_loss),
    .slot_damage     (slot_damage),
    .slot_release    (slot_release),
    .mask_pending    (mask_pending),
    .mask_tag        (mask_tag),
    .mask_shadow     (mask_shadow),
    .noise_pending   (noise_pending),
    .noise_tag       (noise_tag),
    .noise_shadow    (noise_shadow),
    .count_pending   (count_pending),
    .count_tag       (count_tag),
    .count_shadow    (count_shadow),
    .mask_apply      (mask_apply),
    .noise_apply     (noise_apply),
    .count_apply     (count_apply),
    .fwd_exp_result0 (fwd_exp_result0),
    .fwd_exp_result1 (fwd_exp_result1),
    .inv_exp_result0 (inv_exp_result0),
    .inv_exp_result1 (inv_exp_result1),
    .weight_e_acc    (weight_e_acc),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .ref_addr        (ref_addr),
    .fwd_c_valid     (fwd_c_valid),
    .fwd_c_slot      (fwd_c_slot),
    .fwd_c_unit      (fwd_c_unit),
    .fwd_c_step      (fwd_c_step),
    .fwd_c_bypass    (fwd_c_bypass),
    .fwd_c_shift     (fwd_c_shift),
    .fwd_c_bank      (fwd_c_bank),
    .fwd_m_valid     (fwd_m_valid),
    .fwd_m_pass      (fwd_m_pass),
    .fwd_m_slot      (fwd_m_slot),
    .fwd_m_unit      (fwd_m_unit),
    .fwd_m_step      (fwd_m_step),
    .fwd_m_bypass    (fwd_m_bypass),
    .fwd_m_pair      (fwd_m_pair),
    .inv_m_valid     (inv_m_valid),
    .inv_m_pass      (inv_m_pass),
    .inv_m_slot      (inv_m_slot),
    .inv_m_unit      (inv_m_unit),
    .inv_m_step      (inv_m_step),
    .inv_m_pair      (inv_m_pair),
    .eq_valid        (eq_valid),
    .eq_slot         (eq_slot),
    .eq_unit         (eq_unit),
    .eq_step         (eq_step),
    .eq_weights_valid(eq_weights_valid),
    .acc_valid       (acc_valid),
    .acc_first_block (acc_first_block),
    .acc_last_block  (acc_last_block),
    .acc_first_step  (acc_first_step),
    .acc_log2n       (acc_log2n),
    .acc_exp         (acc_exp),
    .wgt_valid       (wgt_valid),
    .wgt_first_step  (wgt_first_step),
    .wgt_mask        (wgt_mask),
    .noise_v         (noise_v),
    .copy_valid      (copy_valid),
    .fetch_valid     (fetch_valid),
    .est_write_weight(est_write_weight),
    .eg_valid        (eg_valid),
    .eg_step         (eg_step),
    .eg_shift        (eg_shift),
    .eg_tuser        (eg_tuser)
  );

  // SRAM wrappers

  logic [12:0][63:0] sram_wdata;
  logic [12:0][63:0] sram_rdata;
  logic [63:0]       fwd_wb_word0;
  logic [63:0]       fwd_wb_word1;
  logic [63:0]       inv_wb_word0;
  logic [63:0]       inv_wb_word1;
  logic [63:0]       est_wdata0;
  logic [63:0]       est_wdata1;
  logic [31:0]       ref_wdata;

  assign sram_wdata[CAP0] = cap_wdata[0];
  assign sram_wdata[CAP1] = cap_wdata[1];
  assign sram_wdata[FE0] = fwd_wb_word0;
  assign sram_wdata[FE1] = fwd_wb_word1;
  assign sram_wdata[FE2] = fwd_wb_word0;
  assign sram_wdata[FE3] = fwd_wb_word1;
  assign sram_wdata[IE0] = inv_wb_word0;
  assign sram_wdata[IE1] = inv_wb_word1;
  assign sram_wdata[IE2] = inv_wb_word0;
  assign sram_wdata[IE3] = inv_wb_word1;
  assign sram_wdata[EST0] = est_wdata0;
  assign sram_wdata[EST1] = est_wdata1;
  assign sram_wdata[REF] = {32'd0, ref_wdata};
  assign sram_rdata[REF][63:32] = '0;

  sram_128x64 cap0 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[CAP0]),
    .we        (sram_we[CAP0]),
    .addr      (sram_addr[CAP0]),
    .wdata     (sram_wdata[CAP0]),
    .rdata     (sram_rdata[CAP0])
  );

  sram_128x64 cap1 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[CAP1]),
    .we        (sram_we[CAP1]),
    .addr      (sram_addr[CAP1]),
    .wdata     (sram_wdata[CAP1]),
    .rdata     (sram_rdata[CAP1])
  );

  sram_128x64 fe0 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[FE0]),
    .we        (sram_we[FE0]),
    .addr      (sram_addr[FE0]),
    .wdata     (sram_wdata[FE0]),
    .rdata     (sram_rdata[FE0])
  );

  sram_128x64 fe1 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[FE1]),
    .we        (sram_we[FE1]),
    .addr      (sram_addr[FE1]),
    .wdata     (sram_wdata[FE1]),
    .rdata     (sram_rdata[FE1])
  );

  sram_128x64 fe2 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[FE2]),
    .we        (sram_we[FE2]),
    .addr      (sram_addr[FE2]),
    .wdata     (sram_wdata[FE2]),
    .rdata     (sram_rdata[FE2])
  );

  sram_128x64 fe3 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[FE3]),
    .we        (sram_we[FE3]),
    .addr      (sram_addr[FE3]),
    .wdata     (sram_wdata[FE3]),
    .rdata     (sram_rdata[FE3])
  );

  sram_128x64 ie0 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[IE0]),
    .we        (sram_we[IE0]),
    .addr      (sram_addr[IE0]),
    .wdata     (sram_wdata[IE0]),
    .rdata     (sram_rdata[IE0])
  );

  sram_128x64 ie1 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[IE1]),
    .we        (sram_we[IE1]),
    .addr      (sram_addr[IE1]),
    .wdata     (sram_wdata[IE1]),
    .rdata     (sram_rdata[IE1])
  );

  sram_128x64 ie2 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[IE2]),
    .we        (sram_we[IE2]),
    .addr      (sram_addr[IE2]),
    .wdata     (sram_wdata[IE2]),
    .rdata     (sram_rdata[IE2])
  );

  sram_128x64 ie3 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[IE3]),
    .we        (sram_we[IE3]),
    .addr      (sram_addr[IE3]),
    .wdata     (sram_wdata[IE3]),
    .rdata     (sram_rdata[IE3])
  );

  sram_128x64 est0 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[EST0]),
    .we        (sram_we[EST0]),
    .addr      (sram_addr[EST0]),
    .wdata     (sram_wdata[EST0]),
    .rdata     (sram_rdata[EST0])
  );

  sram_128x64 est1 (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[EST1]),
    .we        (sram_we[EST1]),
    .addr      (sram_addr[EST1]),
    .wdata     (sram_wdata[EST1]),
    .rdata     (sram_rdata[EST1])
  );

  sram_256x32 ref_ram (
    .clk       (core_clk),
    .rst_sync_n(rst_sync_n),
    .scan_en   (scan_en),
    .ce        (sram_ce[REF]),
    .we        (sram_we[REF]),
    .addr      (ref_addr),
    .wdata     (ref_wdata),
    .rdata     (sram_rdata[REF][31:0])
  );

  // Forward engine

  logic [63:0] capture_word;

  assign capture_word = fwd_c_bank ? sram_rdata[CAP1] : sram_rdata[CAP0];

  fft_engine #(.INVERSE(0)) u_fwd (
    .clk        (core_clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .c_valid    (fwd_c_valid),
    .c_slot     (fwd_c_slot),
    .c_unit     (fwd_c_unit),
    .c_step     (fwd_c_step),
    .c_bypass   (fwd_c_bypass),
    .c_shift    (fwd_c_shift),
    .c_word0    (capture_word),
    .c_word1    (64'd0),
    .m_valid    (fwd_m_valid),
    .m_pass     (fwd_m_pass),
    .m_slot     (fwd_m_slot),
    .m_unit     (fwd_m_unit),
    .m_step     (fwd_m_step),
    .m_bypass   (fwd_m_bypass),
    .m_word0    (fwd_m_pair ? sram_rdata[FE2] : sram_rdata[FE0]),
    .m_word1    (fwd_m_pair ? sram_rdata[FE3] : sram_rdata[FE1]),
    .wb_word0   (fwd_wb_word0),
    .wb_word1   (fwd_wb_word1),
    .exp_result0(fwd_exp_result0),
    .exp_result1(fwd_exp_result1)
  );

  // Equalizer and inverse engine

  logic        inv_c_valid;
  logic        inv_c_slot;
  logic [4:0]  inv_c_unit;
  logic [1:0]  inv_c_step;
  logic [63:0] inv_c_word0;
  logic [63:0] inv_c_word1;

  equalizer u_eq (
    .clk          (core_clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (eq_valid),
    .in_slot      (eq_slot),
    .in_unit      (eq_unit),
    .in_step      ({1'b0, eq_step}),
    .fe_word0     (sram_rdata[FE2]),
    .fe_word1     (sram_rdata[FE3]),
    .est_word0    (sram_rdata[EST0]),
    .est_word1    (sram_rdata[EST1]),
    .weight_f     (weight_f),
    .weights_valid(eq_weights_valid),
    .out_valid    (inv_c_valid),
    .out_slot     (inv_c_slot),
    .out_unit     (inv_c_unit),
    .out_step     (inv_c_step),
    .out_word0    (inv_c_word0),
    .out_word1    (inv_c_word1)
  );

  fft_engine #(.INVERSE(1)) u_inv (
    .clk        (core_clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .c_valid    (inv_c_valid),
    .c_slot     (inv_c_slot),
    .c_unit     (inv_c_unit),
    .c_step     (inv_c_step),
    .c_bypass   (1'b0),
    .c_shift    (3'd0),
    .c_word0    (inv_c_word0),
    .c_word1    (inv_c_word1),
    .m_valid    (inv_m_valid),
    .m_pass     (inv_m_pass),
    .m_slot     (inv_m_slot),
    .m_unit     (inv_m_unit),
    .m_step     (inv_m_step),
    .m_bypass   (1'b0),
    .m_word0    (inv_m_pair ? sram_rdata[IE2] : sram_rdata[IE0]),
    .m_word1    (inv_m_pair ? sram_rdata[IE3] : sram_rdata[IE1]),
    .wb_word0   (inv_wb_word0),
    .wb_word1   (inv_wb_word1),
    .exp_result0(inv_exp_result0),
    .exp_result1(inv_exp_result1)
  );

  // Estimator

  estimator u_est (
    .clk            (core_clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_first_block(acc_first_block),
    .acc_last_block (acc_last_block),
    .acc_first_step (acc_first_step),
    .acc_log2n      (acc_log2n),
    .acc_exp        (acc_exp),
    .wgt_valid      (wgt_valid),
    .wgt_first_step (wgt_first_step),
    .wgt_mask       (wgt_mask),
    .noise_v        (noise_v),
    .copy_valid     (copy_valid),
    .fetch_valid    (fetch_valid),
    .est_write_weight(est_write_weight),
    .fe_word0       (sram_rdata[FE2]),
    .fe_word1       (sram_rdata[FE3]),
    .est_word0      (sram_rdata[EST0]),
    .est_word1      (sram_rdata[EST1]),
    .ref_data       (sram_rdata[REF][31:0]),
    .est_wdata0     (est_wdata0),
    .est_wdata1     (est_wdata1),
    .ref_wdata      (ref_wdata),
    .weight_e_acc   (weight_e_acc),
    .weight_f       (weight_f)
  );

  // Egress

  egress u_egress (
    .clk          (core_clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (eg_valid),
    .in_step      (eg_step),
    .in_shift     (eg_shift),
    .in_tuser     (eg_tuser),
    .word0        (sram_rdata[IE2]),
    .word1        (sram_rdata[IE3]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser)
  );

endmodule
