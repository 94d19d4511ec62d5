`timescale 1ns / 1ps

// Replays a case's stimulus and writes every SRAM grant of every cycle, one line a cycle, in the
// model's grant-trace order: "-" or R|W:address for cap0, cap1, fe0 to fe3, ie0 to ie3, est0,
// est1 and ref.

module grant_tb;

  logic        clk = 1'b0;
  logic [71:0] stimulus [0:199999];
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic        rst_n;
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

  int    cycles;
  int    trace;
  string stimulus_file;
  string trace_file;

  // Inputs change with clk low, and the grants are read just before the rising edge that
  // loads them into the wrappers.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("trace=%s", trace_file))
      $fatal(1, "grant_tb: +stimulus, +cycles and +trace are needed");
    $readmemh(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      {rst_n, s_axis_tvalid, s_axis_tlast, s_axis_tuser, s_axis_tdata} = stimulus[cycle][68:0];
      #1;
      $fwrite(trace, "%0d", cycle);
      for (int bank = 0; bank < 13; bank++) begin
        if (!dut.u_sched.sram_ce[bank])
          $fwrite(trace, " -");
        else if (bank == 12)
          $fwrite(trace, " %s:%02x", dut.u_sched.sram_we[bank] ? "W" : "R", dut.u_sched.ref_addr);
        else
          $fwrite(trace, " %s:%02x", dut.u_sched.sram_we[bank] ? "W" : "R", dut.u_sched.sram_addr[bank]);
      end
      $fwrite(trace, "\n");
      clk = 1'b1;
      #1;
      clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
