`timescale 1ns / 1ps

// The ECO revision and one mutant of it side by side, compared every cycle

module mutant_search_harness;

  localparam int PERIOD_PS = 943;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = '0;

  logic [63:0] reference_tdata;
  logic        reference_tvalid;
  logic        reference_tlast;
  logic [1:0]  reference_tuser;
  logic [15:0] reference_scan_out;
  logic [63:0] mutant_tdata;
  logic        mutant_tvalid;
  logic        mutant_tlast;
  logic [1:0]  mutant_tuser;
  logic [15:0] mutant_scan_out;

  albite_fde reference (
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (reference_tdata),
    .m_axis_tvalid(reference_tvalid),
    .m_axis_tlast (reference_tlast),
    .m_axis_tuser (reference_tuser),
    .clk          (clk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (reference_scan_out)
  );

  albite_fde_mutant mutant (
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (mutant_tdata),
    .m_axis_tvalid(mutant_tvalid),
    .m_axis_tlast (mutant_tlast),
    .m_axis_tuser (mutant_tuser),
    .clk          (clk),
    .scan_clk     (1'b0),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (mutant_scan_out)
  );

  // The list of scheduler registers is written by model/mutant_search.py
  // from sched.sv, so that a register added there is compared too.
  function automatic string register_difference();
    `include "sched_registers.svh"
    return "";
  endfunction

  // Scheduler probes of the reference, for the reach condition
  logic start_slot0;
  logic slot1_written;
  logic slot1_written_before = 1'b0;
  logic barrier_ready;
  logic barrier_ready_before = 1'b0;

  always_comb begin
    start_slot0 = reference.u_sched.p0i_grant && !reference.u_sched.p0i_started && !reference.u_sched.p0i_block[0];
    slot1_written = reference.u_sched.inv_wb1.valid && (reference.u_sched.inv_wb1.unit == 5'd31)
                  && (reference.u_sched.inv_wb1.pass != 2'd3) && reference.u_sched.inv_wb1.slot;
    barrier_ready = reference.u_sched.im_slot && !reference.u_sched.im_started
                  && (reference.u_sched.inv_passes_written[1] == reference.u_sched.im_pass);
  end

  // Inverse-side events of the reference, with +trace
  task automatic show_events(input int c);
    if (reference.u_sched.retire_data)
      $display("trace %0d retire data %0d", c, reference.u_sched.data_retired_count);
    if (reference.u_sched.p0i_grant && !reference.u_sched.p0i_started)
      $display("trace %0d pass 0 starts block %0d", c, reference.u_sched.p0i_block);
    if (reference.u_sched.p0i_last)
      $display("trace %0d pass 0 ends block %0d", c, reference.u_sched.p0i_block);
    if (reference.u_sched.im_grant && !reference.u_sched.im_started)
      $display("trace %0d pass %0d starts block %0d", c, reference.u_sched.im_pass, reference.u_sched.im_block);
    if (reference.u_sched.im_last)
      $display("trace %0d pass %0d ends block %0d", c, reference.u_sched.im_pass, reference.u_sched.im_block);
    if (reference.u_sched.inv_wb1.valid && reference.u_sched.inv_wb1.unit == 5'd31)
      $display("trace %0d pass %0d written slot %0d", c, reference.u_sched.inv_wb1.pass, reference.u_sched.inv_wb1.slot);
    if (reference.u_sched.eg_grant && reference.u_sched.eg_index == 6'd0)
      $display("trace %0d egress starts block %0d", c, reference.u_sched.eg_block);
    if (reference.u_sched.eg_last)
      $display("trace %0d egress ends block %0d", c, reference.u_sched.eg_block);
    if (reference.u_sched.p0f_grant && !reference.u_sched.p0f_started)
      $display("trace %0d forward pass 0 starts block %0d", c, reference.u_sched.p0f_block);
    if (reference.u_sched.fm_grant && !reference.u_sched.fm_started)
      $display("trace %0d forward pass %0d starts block %0d", c, reference.u_sched.fm_pass, reference.u_sched.fm_block);
    if (reference.u_sched.fwd_wb1.valid && reference.u_sched.fwd_wb1.unit == 5'd31)
      $display("trace %0d forward pass %0d written slot %0d", c, reference.u_sched.fwd_wb1.pass, reference.u_sched.fwd_wb1.slot);
    if (reference.u_sched.p0i_request && !reference.u_sched.p0i_grant)
      $display("trace %0d pass 0 refused, forward pair B %b estimate %b completion %b", c,
               reference.u_sched.reserved[4] || reference.u_sched.reserved[5],
               reference.u_sched.reserved[10] || reference.u_sched.reserved[11],
               reference.u_sched.p0i_completion && (reference.u_sched.inv_completion_q || reference.u_sched.p0i_gives_way));
    if (barrier_ready && !reference.u_sched.im_grant)
      $display("trace %0d pass %0d of slot 1 refused at its met barrier", c, reference.u_sched.im_pass);
  endtask

  logic [71:0] stimulus [$];
  string       stimulus_path;
  bit          trace;
  int          file;
  string       line;
  logic [71:0] value;

  int     first_port = -1;
  int     first_register = -1;
  string  first_register_name = "";
  int     last_register = -1;
  int     register_cycles = 0;
  int     episodes = 0;
  bit     differing = 1'b0;
  int     window_start = -1;
  string  difference;
  string  previous_difference = "";

  initial begin
    forever begin
      #((PERIOD_PS - PERIOD_PS / 2) / 1000.0);
      clk = 1'b1;
      #((PERIOD_PS / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $display("error: no +stimulus=FILE given");
      $fatal(1);
    end
    trace = $test$plusargs("trace");
    file = $fopen(stimulus_path, "r");
    if (file == 0) begin
      $display("error: cannot open %s", stimulus_path);
      $fatal(1);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 18 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) != 1) begin
        $display("error: %s: unreadable line \"%s\"", stimulus_path, line);
        $fatal(1);
      end
      stimulus.push_back(value);
    end
    $fclose(file);
    if (stimulus.size() == 0) begin
      $display("error: %s holds no vectors", stimulus_path);
      $fatal(1);
    end

    for (int c = 0; c < stimulus.size(); c++) begin
      @(posedge clk);
      #((PERIOD_PS / 10) / 1000.0);
      rst_n = stimulus[c][68];
      s_axis_tvalid = stimulus[c][67];
      s_axis_tlast = stimulus[c][66];
      s_axis_tuser = stimulus[c][65:64];
      s_axis_tdata = stimulus[c][63:0];
      #((PERIOD_PS - 2 * (PERIOD_PS / 10)) / 1000.0);

      // ports
      if (first_port < 0 && ({reference_tvalid, reference_tlast, reference_tuser, reference_tdata, reference_scan_out}
                             != {mutant_tvalid, mutant_tlast, mutant_tuser, mutant_tdata, mutant_scan_out})) begin
        first_port = c;
        $display("port %0d reference %b %b %b %016h mutant %b %b %b %016h", c,
                 reference_tvalid, reference_tlast, reference_tuser, reference_tdata,
                 mutant_tvalid, mutant_tlast, mutant_tuser, mutant_tdata);
      end

      // scheduler registers
      difference = register_difference();
      if (difference != "") begin
        if (first_register < 0) begin
          first_register = c;
          first_register_name = difference;
        end
        if (!differing) begin
          episodes++;
          $display("register %0d %s", c, difference);
        end else if (trace && difference != previous_difference) begin
          $display("trace %0d register %s differs", c, difference);
        end
        last_register = c;
        register_cycles++;
      end
      differing = difference != "";
      previous_difference = difference;

      // A pass-0 start of slot 0 in cycle c reaches the inverse passes if
      // slot 1's barrier is met in cycle c and its pass still waits in
      // cycle c + 1.
      if (start_slot0)
        $display("start %0d %0d", c, reference.u_sched.im_block);
      if (barrier_ready && barrier_ready_before && !slot1_written_before) begin
        if (window_start < 0)
          window_start = c - 1;
      end else if (window_start >= 0) begin
        $display("window %0d %0d", window_start, c - 2);
        window_start = -1;
      end
      if (trace)
        show_events(c);
      slot1_written_before = slot1_written;
      barrier_ready_before = barrier_ready;
    end
    if (window_start >= 0)
      $display("window %0d %0d", window_start, stimulus.size() - 2);

    $display("done cycles %0d port %0d register %0d %s last %0d cycles %0d episodes %0d",
             stimulus.size(), first_port, first_register, first_register_name == "" ? "-" : first_register_name,
             last_register, register_cycles, episodes);
    $finish;
  end

endmodule
