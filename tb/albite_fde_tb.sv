`timescale 1ns / 1ps

// Top-level testbench: replays a reference-model case and checks the ports

module albite_fde_tb;

  localparam int BLOCK_BEATS = 128;
  localparam int OUTPUT_BEATS = 112;
  localparam int UNIT_RESET_DELAY = 2;
  localparam int OUTPUT_RESET_DELAY = 3;
  localparam int MOST_INTERVAL = 320;
  localparam int MOST_LATENCY = 960;
  localparam int SHOWN_MISMATCHES = 8;
  localparam int WATCHDOG_MARGIN = 1000;

  // The block interval leaves out the first ten blocks of a stretch, while
  // the scheduler's backlog and so the latency still grow, and the last two,
  // which drain early once the input stops.
  localparam int FILL_BLOCKS = 10;
  localparam int DRAIN_BLOCKS = 2;
  localparam int LEAST_INTERVALS = 4;

  localparam int KIND_DATA = 0;
  localparam int KIND_TRAINING = 1;
  localparam int KIND_PACKET = 2;

  logic        clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = '0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;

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
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string test_name = "";
  string case_folder = "tests/cases";
  real   period_ns = 0.943;
  int    period_ps = 943;
  int    cycles = 0;
  int    check_from = 0;
  int    model_interval = -1;
  int    model_latency = -1;
  bit    started = 1'b0;
  bit    finished = 1'b0;

  // Case vectors
  logic [71:0] stimulus [$];
  logic [71:0] expected [$];

  // Verdict
  int failures = 0;
  int mismatches = 0;

  // Input side, in the frames that the design sees
  int first_reset = -1;
  int input_epoch = 0;
  bit in_frame = 1'b0;
  int frame_kind = KIND_DATA;
  int frame_beats = 0;
  int frame_number = 0;
  logic [63:0] frame_header = '0;
  int training_done = -1;
  int reference_done = -1;
  int mask_done = -1;
  int noise_done = -1;

  // Accepted data blocks
  int data_last [$];
  int data_frame [$];
  int data_epoch [$];
  int data_output [$];

  // Output side
  int output_epoch = 0;
  int output_base = 0;
  int output_count = 0;
  int output_beats = 0;
  logic [1:0] output_user = '0;
  bit weights_seen = 1'b0;
  int block_last [$];
  logic [1:0] block_user [$];

  task automatic complain(input string text);
    $display("error: %s", text);
    failures++;
  endtask

  task automatic give_up(input string text);
    $display("error: %s", text);
    $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  function automatic string trimmed(input string text);
    int last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == "\n" || text.getc(last) == "\r" || text.getc(last) == " " || text.getc(last) == "\t"))
      last--;
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  function automatic bit is_comment(input string text);
    return text.len() >= 2 && text.substr(0, 1) == "//";
  endfunction

  function automatic bit parse_hex(input string text, input int digits, output logic [71:0] value);
    value = '0;
    if (text.len() != digits)
      return 1'b0;
    for (int i = 0; i < digits; i++) begin
      int character = int'(text.getc(i));
      logic [3:0] nibble;
      if (character >= "0" && character <= "9")
        nibble = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        nibble = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        nibble = 4'(character - "A" + 10);
      else
        return 1'b0;
      value = {value[67:0], nibble};
    end
    return 1'b1;
  endfunction

  // Vector files
  task automatic read_vectors(input string path, input int digits, output logic [71:0] vectors [$]);
    int    file;
    int    number = 0;
    int    blank = 0;
    string line;
    logic [71:0] value;

    vectors = {};
    file = $fopen(path, "r");
    if (file == 0)
      give_up($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      number++;
      line = trimmed(line);
      if (line == "") begin
        blank = number;
        continue;
      end
      if (is_comment(line)) begin
        if (vectors.size() != 0)
          give_up($sformatf("%s line %0d: comment after the first vector", path, number));
        continue;
      end
      if (blank != 0)
        give_up($sformatf("%s line %0d: blank line between vectors", path, blank));
      if (!parse_hex(line, digits, value))
        give_up($sformatf("%s line %0d: expected %0d hex digits, found \"%s\"", path, number, digits, line));
      vectors.push_back(value);
    end
    $fclose(file);
  endtask

  // Case description
  task automatic read_meta(input string path);
    int    file;
    int    number = 0;
    int    value;
    bit    have_cycles = 1'b0;
    bit    have_check = 1'b0;
    string line;
    string key;

    file = $fopen(path, "r");
    if (file == 0)
      give_up($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      number++;
      line = trimmed(line);
      if (line == "" || is_comment(line) || line.getc(0) == "#")
        continue;
      key = "";
      if ($sscanf(line, "%s %d", key, value) != 2)
        give_up($sformatf("%s line %0d: expected a name and a number, found \"%s\"", path, number, line));
      case (key)
        "cycles": begin
          cycles = value;
          have_cycles = 1'b1;
        end
        "check_from": begin
          check_from = value;
          have_check = 1'b1;
        end
        "block_interval": model_interval = value;
        "latency_cycles": model_latency = value;
        default: ;
      endcase
    end
    $fclose(file);
    if (!have_cycles || !have_check)
      give_up($sformatf("%s does not give both cycles and check_from", path));
    if (cycles <= 0 || check_from < 0 || check_from >= cycles)
      give_up($sformatf("%s: check_from %0d is outside the %0d cycles", path, check_from, cycles));
  endtask

  task automatic load_case();
    string stem;

    if (!$value$plusargs("test=%s", test_name))
      give_up("no +test=NAME given");
    void'($value$plusargs("cases=%s", case_folder));
    stem = {case_folder, "/", test_name};
    read_meta({stem, ".meta"});
    read_vectors({stem, ".stim.hex"}, 18, stimulus);
    read_vectors({stem, ".expect.hex"}, 17, expected);

    if (stimulus.size() != cycles)
      give_up($sformatf("%s.stim.hex has %0d vectors for %0d cycles", stem, stimulus.size(), cycles));
    if (expected.size() != cycles)
      give_up($sformatf("%s.expect.hex has %0d vectors for %0d cycles", stem, expected.size(), cycles));
    foreach (stimulus[c])
      if (stimulus[c][71:69] != 3'b000)
        give_up($sformatf("%s.stim.hex cycle %0d: bits 71:69 are not zero", stem, c));
    foreach (expected[c])
      if (!expected[c][67] && expected[c][63:0] != '0)
        give_up($sformatf("%s.expect.hex cycle %0d: data without tvalid", stem, c));

    foreach (stimulus[c])
      if (first_reset < 0 && !stimulus[c][68])
        first_reset = c;
    if (first_reset < 0)
      give_up("the stimulus never asserts rst_n");
    if (check_from < first_reset + OUTPUT_RESET_DELAY)
      give_up($sformatf("check_from %0d comes before reset has reached the outputs in cycle %0d",
                        check_from, first_reset + OUTPUT_RESET_DELAY));
  endtask

  // rst_n in cycle c, low before cycle 0
  function automatic bit reset_released(input int c);
    return c >= 0 && stimulus[c][68];
  endfunction

  // Framing of accepted beats
  task automatic track_input(input int c);
    logic [68:0] beat = stimulus[c][68:0];
    logic [3:0]  packet_kind;
    int          packet_length;
    int          payload;

    if (c < first_reset + UNIT_RESET_DELAY)
      return;

    if (!reset_released(c - UNIT_RESET_DELAY)) begin
      if (reset_released(c - UNIT_RESET_DELAY - 1) || c == first_reset + UNIT_RESET_DELAY)
        input_epoch++;
      in_frame = 1'b0;
      frame_beats = 0;
      training_done = -1;
      reference_done = -1;
      mask_done = -1;
      noise_done = -1;
      return;
    end

    if (!beat[67])
      return;
    if (!in_frame) begin
      in_frame = 1'b1;
      frame_beats = 0;
      frame_header = beat[63:0];
      frame_kind = beat[64] ? KIND_PACKET : beat[65] ? KIND_TRAINING : KIND_DATA;
    end
    frame_beats++;
    if (!beat[66])
      return;

    in_frame = 1'b0;
    frame_number++;
    case (frame_kind)
      KIND_DATA:
        if (frame_beats == BLOCK_BEATS) begin
          data_last.push_back(c);
          data_frame.push_back(frame_number);
          data_epoch.push_back(input_epoch);
          data_output.push_back(-1);
        end
      KIND_TRAINING:
        if (frame_beats == BLOCK_BEATS && training_done < 0)
          training_done = c;
      default: begin
        packet_kind = frame_header[3:0];
        packet_length = int'(frame_header[15:8]);
        payload = frame_beats - 1;
        if (packet_length == payload)
          case (packet_kind)
            4'd1: if (payload == 4 && mask_done < 0) mask_done = c;
            4'd2: if (payload == 1 && noise_done < 0) noise_done = c;
            4'd4: if (payload == BLOCK_BEATS && reference_done < 0) reference_done = c;
            default: ;
          endcase
      end
    endcase
  endtask

  // Output protocol, independent of the expected file
  task automatic track_output(input int c);
    int index;

    if (c < first_reset + OUTPUT_RESET_DELAY)
      return;

    // Idle outputs, in reset as well as between and inside blocks
    if (!m_axis_tvalid && (m_axis_tdata != '0 || m_axis_tlast || m_axis_tuser != 2'b00))
      complain($sformatf("cycle %0d: m_axis_tvalid is low but data %016h last %b user %b are not zero",
                         c, m_axis_tdata, m_axis_tlast, m_axis_tuser));

    if (!reset_released(c - OUTPUT_RESET_DELAY)) begin
      if (reset_released(c - OUTPUT_RESET_DELAY - 1) || c == first_reset + OUTPUT_RESET_DELAY)
        output_epoch++;
      if (m_axis_tvalid)
        complain($sformatf("cycle %0d: m_axis_tvalid is high %0d cycles after rst_n was low in cycle %0d",
                           c, OUTPUT_RESET_DELAY, c - OUTPUT_RESET_DELAY));
      output_base = data_last.size();
      output_count = 0;
      output_beats = 0;
      weights_seen = 1'b0;
      return;
    end

    if (!m_axis_tvalid)
      return;

    // First beat of a block
    if (output_beats == 0) begin
      output_user = m_axis_tuser;
      index = output_base + output_count;
      if (index >= data_last.size() || data_last[index] >= c)
        complain($sformatf("cycle %0d: output block %0d since reset starts before its data block has arrived", c, output_count));
      if (m_axis_tuser[0] && input_epoch == output_epoch &&
          (training_done < 0 || reference_done < 0 || mask_done < 0 || noise_done < 0))
        complain($sformatf("cycle %0d: m_axis_tuser[0] is set without a mask, noise, reference and training block since reset", c));
      if (weights_seen && !m_axis_tuser[0])
        complain($sformatf("cycle %0d: m_axis_tuser[0] fell without a reset", c));
      weights_seen = weights_seen | m_axis_tuser[0];
    end else if (m_axis_tuser != output_user) begin
      complain($sformatf("cycle %0d: m_axis_tuser changed from %b to %b on beat %0d of a block",
                         c, output_user, m_axis_tuser, output_beats + 1));
    end
    output_beats++;

    if (m_axis_tlast != (output_beats == OUTPUT_BEATS))
      complain($sformatf("cycle %0d: m_axis_tlast is %b on beat %0d of a block", c, m_axis_tlast, output_beats));
    if (!m_axis_tlast && output_beats < OUTPUT_BEATS)
      return;

    index = output_base + output_count;
    if (index < data_output.size())
      data_output[index] = c;
    block_last.push_back(c);
    block_user.push_back(output_user);
    output_count++;
    output_beats = 0;
  endtask

  // Expected outputs
  task automatic compare(input int c);
    logic [67:0] want = expected[c][67:0];
    logic [67:0] got = {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};

    if (c < check_from)
      return;
    if (want[67] == got[67] && (!want[67] || want == got))
      return;
    mismatches++;
    failures++;
    if (mismatches <= SHOWN_MISMATCHES)
      $display("mismatch in cycle %0d: expected valid %b last %b user %b data %016h, got valid %b last %b user %b data %016h",
               c, want[67], want[66], want[65:64], want[63:0], got[67], got[66], got[65:64], got[63:0]);
  endtask

  // Every data block must come out
  task automatic check_delivery();
    foreach (data_output[k])
      if (data_output[k] < 0)
        complain($sformatf("the data block whose last beat came in cycle %0d has no output block", data_last[k]));
  endtask

  task automatic check_flags();
    foreach (block_user[k])
      if (block_user[k][1])
        complain($sformatf("the output block ending in cycle %0d has m_axis_tuser[1] set", block_last[k]));
  endtask

  // Block interval over the longest stretch of back-to-back data blocks
  task automatic measure_interval();
    int  start = 0;
    int  best_start = 0;
    int  best_length = 0;
    int  first;
    int  last;
    real interval;
    real arrival;

    for (int k = 0; k < data_last.size(); k++) begin
      if (k == 0 || data_frame[k] != data_frame[k - 1] + 1 || data_epoch[k] != data_epoch[k - 1])
        start = k;
      if (k - start + 1 > best_length) begin
        best_start = start;
        best_length = k - start + 1;
      end
    end

    first = best_start + FILL_BLOCKS;
    last = best_start + best_length - 1 - DRAIN_BLOCKS;
    if (last - first < LEAST_INTERVALS) begin
      complain($sformatf("the longest stretch of data blocks has %0d blocks, too few to measure the block interval", best_length));
      return;
    end
    for (int k = first; k <= last; k++)
      if (data_output[k] < 0)
        return;

    interval = real'(data_output[last] - data_output[first]) / real'(last - first);
    arrival = real'(data_last[last] - data_last[first]) / real'(last - first);
    $display("blocks %0d to %0d of %0d: input every %.2f cycles, output every %.2f cycles", first, last, data_last.size(), arrival, interval);
    if (model_interval >= 0)
      $display("model block_interval %0d", model_interval);
    $display("FIGURE block_interval %.2f", interval);
    if (interval > real'(MOST_INTERVAL))
      complain($sformatf("block_interval %.2f exceeds %0d cycles", interval, MOST_INTERVAL));
  endtask

  // Largest latency from a data block's last beat to its last symbol
  task automatic measure_latency();
    int worst = -1;
    int worst_block = -1;

    foreach (data_output[k])
      if (data_output[k] >= 0 && data_output[k] - data_last[k] > worst) begin
        worst = data_output[k] - data_last[k];
        worst_block = k;
      end
    if (worst < 0) begin
      complain("no data block came out, so latency was not measured");
      return;
    end
    $display("latency of data block %0d: last beat in cycle %0d, last symbol in cycle %0d",
             worst_block, data_last[worst_block], data_output[worst_block]);
    if (model_latency >= 0)
      $display("model latency_cycles %0d", model_latency);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > MOST_LATENCY)
      complain($sformatf("latency_cycles %0d exceeds %0d", worst, MOST_LATENCY));
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && !(period_ns > 0.0))
      give_up("+period_ns must be positive");
    period_ps = int'(period_ns * 1000.0);
    started = 1'b1;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Inputs change a tenth of a period after the rising edge, and outputs
  // are sampled a tenth of a period before the next one.
  initial begin
    load_case();
    wait (started);
    $display("test %s: %0d cycles, checked from cycle %0d, period %0d ps", test_name, cycles, check_from, period_ps);

    fork
      begin
        #((cycles + WATCHDOG_MARGIN) * period_ps / 1000.0);
        if (!finished)
          give_up($sformatf("watchdog: the run did not end within %0d cycles", cycles + WATCHDOG_MARGIN));
      end
    join_none

    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #((period_ps / 10) / 1000.0);
      rst_n = stimulus[c][68];
      s_axis_tvalid = stimulus[c][67];
      s_axis_tlast = stimulus[c][66];
      s_axis_tuser = stimulus[c][65:64];
      s_axis_tdata = stimulus[c][63:0];
      #((period_ps - 2 * (period_ps / 10)) / 1000.0);
      track_output(c);
      track_input(c);
      compare(c);
    end

    if (test_name == "workload") begin
      check_delivery();
      check_flags();
      measure_interval();
    end
    if (test_name == "latency") begin
      check_delivery();
      measure_latency();
    end

    $display("%0d output blocks, %0d mismatches, %0d failed checks", block_last.size(), mismatches, failures);
    finished = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
