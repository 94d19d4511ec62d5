// Scan shift and capture through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_LENGTH = 2048;
  localparam real SHIFT_PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;

  albite_fde dut (
    .s_axis_tdata (64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast (1'b0),
    .s_axis_tuser (2'd0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .clk          (clk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The core clock keeps running, so a clock mux that lets it through shows as a shift fault.
  always #0.4715 clk = ~clk;

  int          lengths [CHAINS];
  bit          pattern [CHAINS][MAX_LENGTH + MARGIN];
  logic [31:0] state [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          longest;
  int          failures;

  task automatic shift_edge();
    #(SHIFT_PERIOD / 2) scan_clk = 1'b1;
    #(SHIFT_PERIOD / 2) scan_clk = 1'b0;
  endtask

  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    string chain_file;
    int    file;
    int    chain;
    int    length;
    int    capture_chain;
    int    capture_position;
    int    expected;
    int    shifts;
    int    capture_errors;

    if (!$value$plusargs("lengths=%s", chain_file)) begin
      $display("FAIL scan: no +lengths file");
      $finish;
    end
    if (!$value$plusargs("capture_chain=%d", capture_chain) || !$value$plusargs("capture_position=%d", capture_position)) begin
      $display("FAIL scan: no +capture_chain or +capture_position");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL scan: cannot open %s", chain_file);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      lengths[index] = 0;
    end
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || length > MAX_LENGTH) begin
        $display("FAIL scan: chain %0d with length %0d is out of range", chain, length);
        $finish;
      end
      lengths[chain] = length;
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (lengths[index] == 0) begin
        $display("FAIL scan: no length for chain %0d", index);
        $finish;
      end
      longest = lengths[index] > longest ? lengths[index] : longest;
      state[index] = 32'h2545_f491 ^ (index * 32'h9e37_79b9);
      checked[index] = 0;
      errors[index] = 0;
      first_error[index] = -1;
    end

    // shift
    // Every edge e, scan_out of a chain of length L must show the bit shifted in at edge e - L,
    // inverted when L is odd, because every SDFH cell inverts from SI to QN.
    #(SHIFT_PERIOD);
    for (int edge_count = 0; edge_count <= longest + MARGIN; edge_count++) begin
      for (int index = 0; index < CHAINS; index++) begin
        if (edge_count >= lengths[index]) begin
          checked[index]++;
          if (scan_out[index] !== (pattern[index][edge_count - lengths[index]] ^ lengths[index][0])) begin
            errors[index]++;
            if (first_error[index] < 0) begin
              first_error[index] = edge_count;
            end
          end
        end
      end
      if (edge_count < longest + MARGIN) begin
        for (int index = 0; index < CHAINS; index++) begin
          pattern[index][edge_count] = next_bit(index);
          scan_in[index] = pattern[index][edge_count];
        end
        shift_edge();
      end
    end

    failures = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (errors[index] == 0 && checked[index] > MARGIN) begin
        if (lengths[index] % 2) begin
          $display("PASS chain %0d: %0d flops, %0d bits out after exactly %0d edges, inverted", index,
                   lengths[index], checked[index], lengths[index]);
        end else begin
          $display("PASS chain %0d: %0d flops, %0d bits out after exactly %0d edges", index,
                   lengths[index], checked[index], lengths[index]);
        end
      end else begin
        failures++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at edge %0d", index, lengths[index],
                 errors[index], checked[index], first_error[index]);
      end
    end

    // capture
    // The reset synchronizer's first stage takes rst_n in one capture edge with scan_en low. Its
    // value then reaches scan_out after the rest of its chain.
    capture_errors = 0;
    for (int value = 0; value < 2; value++) begin
      rst_n = value[0];
      scan_en = 1'b0;
      shift_edge();
      scan_en = 1'b1;
      rst_n = 1'b1;
      shifts = lengths[capture_chain] - capture_position - 1;
      for (int edge_count = 0; edge_count < shifts; edge_count++) begin
        shift_edge();
      end
      expected = value ^ (shifts % 2) ^ 1;
      if (scan_out[capture_chain] !== expected[0]) begin
        capture_errors++;
        $display("FAIL capture: rst_n = %0d read %b on scan_out[%0d], expected %0d", value,
                 scan_out[capture_chain], capture_chain, expected);
      end
    end
    if (capture_errors == 0) begin
      $display("PASS capture: rst_n = 0 and 1 captured at chain %0d position %0d and shifted out",
               capture_chain, capture_position);
    end else begin
      failures++;
    end

    if (failures == 0) begin
      $display("PASS scan: %0d chains shifted through, capture seen", CHAINS);
    end else begin
      $display("FAIL scan: %0d of %0d checks failed", failures, CHAINS + 1);
    end
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (3 * MAX_LENGTH + 4 * MARGIN));
    $display("FAIL scan: simulation time-out");
    $finish;
  end

endmodule
