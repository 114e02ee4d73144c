// ============================================================================
// pts_tb.sv  Self-checking top-level testbench for pts
// ============================================================================
`timescale 1ns/1ps

module pts_tb;

  // ==========================================================================
  // Limits and sizes
  // ==========================================================================
  localparam int RESET_CYCLES      = 16;
  localparam int RESET_SETTLE      = 3;
  localparam int VALID_SETTLE      = 1;
  localparam int READY_AFTER_RESET = 10;
  localparam int LATENCY_LIMIT     = 720;
  localparam int WATCHDOG_CYCLES   = 20000;
  localparam int QUIET_CYCLES      = 1000;
  localparam int INPUT_DEPTH       = 1 << 18;
  localparam int OUTPUT_DEPTH      = 1 << 15;
  localparam int MARKER_DEPTH      = 256;
  localparam int PIXEL_DEPTH       = 4096;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic [3:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  pts dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string test_name   = "workload";
  string case_name   = "";
  string source_mode = "";
  string sink_mode   = "";
  int    seed        = 1;
  int    reset_spread = 24;
  int    max_errors  = 4;
  longint max_cycles = 4000000;
  real   period_ns   = 7.5;
  bit    measure     = 1'b0;
  bit    trace       = 1'b0;

  logic [71:0] input_entries  [0:INPUT_DEPTH-1];
  logic [71:0] output_entries [0:OUTPUT_DEPTH-1];
  int input_count  = 0;
  int output_count = 0;

  int input_markers  = 0;
  int output_markers = 0;
  int marker_position [0:MARKER_DEPTH-1];

  bit running = 1'b0;

  // A private generator keeps each run the same whatever seed the simulator gets.
  logic [31:0] random_state = 32'h1;

  initial begin
    string input_file;
    string output_file;

    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_spread=%d", reset_spread));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");

    // patterns by test
    case (test_name)
      "workload":     begin source_mode = "full"; sink_mode = "ready";  measure = 1'b1; end
      "backpressure": begin source_mode = "gaps"; sink_mode = "stalls"; end
      "errors":       begin source_mode = "gaps"; sink_mode = "random"; end
      "reset":        begin source_mode = "full"; sink_mode = "random"; end
      "gate_ties":    begin source_mode = "full"; sink_mode = "ready";  end
      default:        begin source_mode = "gaps"; sink_mode = "random"; end
    endcase
    void'($value$plusargs("source=%s", source_mode));
    void'($value$plusargs("sink=%s", sink_mode));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ 32'h5bd1_e995;
    if (random_state == 0) random_state = 32'h1;

    // case files
    for (int i = 0; i < INPUT_DEPTH; i++) input_entries[i] = '0;
    for (int i = 0; i < OUTPUT_DEPTH; i++) output_entries[i] = '0;
    input_file  = {"tests/cases/", case_name, ".in.hex"};
    output_file = {"tests/cases/", case_name, ".out.hex"};
    $readmemh(input_file, input_entries);
    $readmemh(output_file, output_entries);
    input_count  = int'(input_entries[0]);
    output_count = int'(output_entries[0]);

    $display("BENCH RUN test=%s case=%s seed=%0d source=%s sink=%s period_ns=%0.3f inputs=%0d outputs=%0d",
             test_name, case_name, seed, source_mode, sink_mode, period_ns, input_count, output_count);

    if (input_count <= 0 || input_count >= INPUT_DEPTH || output_count < 0 || output_count >= OUTPUT_DEPTH)
      finish_run(1'b0, $sformatf("case %s has an unusable entry count (inputs %0d, outputs %0d)",
                                 case_name, input_count, output_count));
    if (!(source_mode == "full" || source_mode == "gaps")
        || !(sink_mode == "ready" || sink_mode == "random" || sink_mode == "stalls"))
      finish_run(1'b0, $sformatf("unknown pattern source=%s sink=%s", source_mode, sink_mode));

    // reset sections
    for (int i = 1; i <= input_count; i++) begin
      if (input_entries[i][69] && !input_entries[i][70]) input_markers++;
    end
    for (int i = 1; i <= output_count; i++) begin
      if (output_entries[i][69]) begin
        if (output_markers < MARKER_DEPTH) marker_position[output_markers] = i;
        output_markers++;
      end
    end
    if (input_markers != output_markers || output_markers > MARKER_DEPTH)
      finish_run(1'b0, $sformatf("case %s has %0d reset markers in its input and %0d in its output",
                                 case_name, input_markers, output_markers));
    section_end = output_markers > 0 ? marker_position[0] : output_count + 1;

    running = 1'b1;
  end

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ==========================================================================
  // Word description
  // ==========================================================================
  function automatic string describe(logic [71:0] word);
    string text;
    case (word[67:64])
      4'd0: text = $sformatf("point range %0d doppler %0d amplitude %0d score %0d",
                             word[60:46], word[45:32], word[31:16], word[15:0]);
      4'd1: text = $sformatf("trailer pixel %0d points %0d up %0d down %0d const %0d error %0d overflow %0d%0d%0d",
                             word[15:0], word[23:16], word[31:24], word[39:32], word[47:40],
                             word[48], word[49], word[50], word[51]);
      4'd2: text = $sformatf("status trailers %0d errors %0d dropped %0d overflows %0d depth %0d",
                             word[15:0], word[31:16], word[47:32], word[55:48], word[63:56]);
      default: text = $sformatf("word type %0d", word[67:64]);
    endcase
    if (word[68]) text = {text, " last"};
    return text;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int    error_count = 0;
  string first_error = "";

  longint cycle            = 0;
  longint beats_accepted   = 0;
  longint words_checked    = 0;
  longint words_skipped    = 0;
  longint points_seen      = 0;
  longint trailers_seen    = 0;
  longint status_seen      = 0;
  int     resets_done      = 0;
  longint input_stalls     = 0;
  longint sink_low_cycles  = 0;
  longint source_wait_cycles = 0;

  longint first_pixel_cycle = -1;
  longint last_pixel_cycle  = -1;
  int     pixel_starts      = 0;
  int     pixels_ended      = 0;
  longint last_beat_cycle [0:PIXEL_DEPTH-1];
  longint worst_latency     = -1;

  task automatic report_error(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
    if (error_count >= max_errors) finish_run(1'b0, first_error);
  endtask

  task automatic finish_run(bit passed, string reason);
    $display("BENCH SUMMARY test=%s case=%s seed=%0d cycles=%0d beats=%0d words=%0d points=%0d trailers=%0d status=%0d resets=%0d skipped_by_reset=%0d m_ready_low=%0d s_ready_wait=%0d",
             test_name, case_name, seed, cycle, beats_accepted, words_checked, points_seen,
             trailers_seen, status_seen, resets_done, words_skipped, sink_low_cycles, source_wait_cycles);
    if (passed && measure) begin
      if (pixel_starts >= 2 && worst_latency >= 0) begin
        $display("FIGURE cycles_per_pixel %0.2f",
                 real'(last_pixel_cycle - first_pixel_cycle) / real'(pixel_starts - 1));
        $display("FIGURE latency_cycles %0d", worst_latency);
      end else begin
        passed = 1'b0;
        reason = $sformatf("workload gave %0d pixels, too few to measure", pixel_starts);
      end
    end
    if (passed && words_checked == 0) begin
      passed = 1'b0;
      reason = "no output word was checked";
    end
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef enum int {STREAM, GAP, DELAY, RESET} phase_type;

  phase_type phase       = RESET;
  int  phase_left        = RESET_CYCLES;
  int  input_index       = 1;
  int  output_index      = 1;
  int  section_end       = 1;
  int  section_number    = 0;
  bit  armed             = 1'b0;
  bit  holding           = 1'b0;
  bit  present_now       = 1'b0;
  int  idle_left         = 0;
  int  reset_low_cycles  = 0;
  int  after_reset       = 0;
  bit  ready_seen        = 1'b0;
  bit  output_cleared    = 1'b0;
  bit  previous_rst_n    = 1'b0;
  bit  previous_valid    = 1'b0;
  bit  previous_ready    = 1'b0;
  logic [68:0] previous_word = '0;
  bit  packet_first      = 1'b1;
  logic [3:0] packet_user = '0;
  longint last_progress  = 0;
  int  quiet_left        = -1;
  int  duty              = 8;
  int  stall_left        = 0;
  int  hold_left         = 0;
  int  hold_length       = 0;
  int  hold_starts       = 0;
  int  hold_waits        = 0;

  // ==========================================================================
  // Output checks
  // ==========================================================================
  task automatic check_ports();
    if (!core_rst_n) reset_low_cycles++;
    else reset_low_cycles = 0;

    // quiet ports in reset
    // AXI4-Stream drives TVALID low during reset, so m_axis_tvalid must be low after the first edge
    // that samples reset and its check starts at the second. s_axis_tready must be low after the
    // third, so its check starts at the fourth.
    if (!core_rst_n && ((reset_low_cycles > RESET_SETTLE && s_axis_tready)
                        || (reset_low_cycles > VALID_SETTLE && m_axis_tvalid)))
      report_error($sformatf("s_axis_tready %0d m_axis_tvalid %0d at reset edge %0d",
                             s_axis_tready, m_axis_tvalid, reset_low_cycles));
    if (!core_rst_n && reset_low_cycles > RESET_SETTLE) output_cleared = 1'b1;
    if (output_cleared && m_axis_tvalid) output_cleared = 1'b0;
    if (output_cleared && (m_axis_tlast || m_axis_tuser != 4'd0))
      report_error($sformatf("m_axis_tlast %0d m_axis_tuser %0d before the first word after reset",
                             m_axis_tlast, m_axis_tuser));

    // known values
    if (armed && core_rst_n) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        report_error("s_axis_tready or m_axis_tvalid is unknown");
      else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
        report_error("m_axis word is unknown while m_axis_tvalid is high");
    end

    // output stream held under back-pressure
    if (armed && core_rst_n && previous_rst_n && previous_valid && !previous_ready) begin
      if (!m_axis_tvalid)
        report_error("m_axis_tvalid fell before its word was taken");
      else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != previous_word)
        report_error($sformatf("m_axis word changed while m_axis_tready was low: %s became %s",
                               describe({3'b0, previous_word}),
                               describe({3'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata})));
    end

    // nothing after the last word
    if (quiet_left >= 0 && armed && core_rst_n && m_axis_tvalid)
      report_error($sformatf("case %s: unexpected word after the last output entry: %s",
                             case_name, describe({3'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata})));

    // ready after reset
    // Ready must rise by the eighth edge after the first high one, which shows at the tenth high edge.
    if (armed && core_rst_n) begin
      after_reset++;
      if (after_reset <= READY_AFTER_RESET && s_axis_tready) ready_seen = 1'b1;
      if (after_reset == READY_AFTER_RESET && !ready_seen)
        report_error($sformatf("s_axis_tready still low %0d edges after reset", READY_AFTER_RESET));
    end

    // full-rate input
    if (measure && core_rst_n && pixel_starts > 0 && s_axis_tvalid && !s_axis_tready) begin
      input_stalls++;
      if (input_stalls == 1)
        report_error("s_axis_tready low with s_axis_tvalid high during the workload");
    end

    // pattern statistics
    if (core_rst_n && !m_axis_tready) sink_low_cycles++;
    if (core_rst_n && s_axis_tvalid && !s_axis_tready) source_wait_cycles++;

    previous_rst_n = core_rst_n;
    previous_valid = m_axis_tvalid;
    previous_ready = m_axis_tready;
    previous_word  = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  endtask

  task automatic take_output();
    logic [71:0] expected;
    logic [71:0] seen;

    if (!(armed && m_axis_tvalid && m_axis_tready) || quiet_left >= 0) return;
    last_progress = cycle;
    seen = {3'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (output_index >= section_end) begin
      report_error($sformatf("case %s: unexpected word after output entry %0d (section %0d): %s (0x%018h)",
                             case_name, output_index - 1, section_number, describe(seen), seen));
      return;
    end
    expected = {3'b0, output_entries[output_index][68:0]};
    if (seen != expected)
      report_error($sformatf("case %s output entry %0d (section %0d): expected %s (0x%018h), seen %s (0x%018h)",
                             case_name, output_index, section_number, describe(expected), expected,
                             describe(seen), seen));
    if (trace)
      $display("TRACE cycle %0d output entry %0d: %s", cycle, output_index, describe(seen));
    words_checked++;
    output_index++;

    case (m_axis_tuser)
      4'd0: points_seen++;
      4'd1: trailers_seen++;
      4'd2: status_seen++;
      default: ;
    endcase

    // trailer latency
    if (measure && m_axis_tuser == 4'd1) begin
      int pixel;
      pixel = int'(m_axis_tdata[15:0]);
      if (pixel < pixels_ended && pixel < PIXEL_DEPTH) begin
        if (cycle - last_beat_cycle[pixel] > worst_latency) worst_latency = cycle - last_beat_cycle[pixel];
        if (cycle - last_beat_cycle[pixel] > LATENCY_LIMIT)
          report_error($sformatf("pixel %0d trailer %0d cycles after its last beat, over %0d",
                                 pixel, cycle - last_beat_cycle[pixel], LATENCY_LIMIT));
      end
    end
  endtask

  // ==========================================================================
  // Input side
  // ==========================================================================
  task automatic take_input();
    logic [71:0] entry;

    if (!(core_rst_n && s_axis_tvalid && s_axis_tready)) return;
    entry = input_entries[input_index];
    last_progress = cycle;
    beats_accepted++;
    holding = 1'b0;
    input_index++;

    if (trace && packet_first)
      $display("TRACE cycle %0d input entry %0d: packet type %0d segment %0d", cycle, input_index - 1,
               entry[67:66], entry[65:64]);

    // pixel boundaries for the workload figures
    if (packet_first) packet_user = entry[67:64];
    if (packet_first && entry[67:64] == 4'b0000) begin
      if (hold_left > 0) hold_starts++;
      if (pixel_starts == 0) first_pixel_cycle = cycle;
      last_pixel_cycle = cycle;
      pixel_starts++;
    end
    if (entry[68] && packet_user == 4'b0010) begin
      if (pixels_ended < PIXEL_DEPTH) last_beat_cycle[pixels_ended] = cycle;
      pixels_ended++;
    end
    packet_first = entry[68];
  endtask

  task automatic start_reset();
    if (trace) $display("TRACE cycle %0d reset before input entry %0d", cycle, input_index);
    phase = RESET;
    phase_left = RESET_CYCLES;
    core_rst_n <= 1'b0;
  endtask

  task automatic end_reset();
    core_rst_n <= 1'b1;
    after_reset = 0;
    ready_seen = 1'b0;
    present_now = 1'b1;
    phase = STREAM;
    if (armed) begin
      words_skipped += section_end - output_index;
      output_index = marker_position[section_number] + 1;
      section_number++;
      section_end = section_number < output_markers ? marker_position[section_number] : output_count + 1;
      resets_done++;
    end
    armed = 1'b1;
  endtask

  task automatic drive_input();
    logic [71:0] entry;

    // bench-timed phases
    if (phase != STREAM) begin
      last_progress = cycle;
      phase_left--;
      if (phase_left <= 0) begin
        case (phase)
          RESET: end_reset();
          DELAY: start_reset();
          default: phase = STREAM;
        endcase
      end
    end

    // markers
    while (phase == STREAM && !holding && input_index <= input_count) begin
      entry = input_entries[input_index];
      if (entry[70] && entry[16]) begin
        input_index++;
        hold_left   = int'(entry[15:0]);
        hold_length = hold_left;
        hold_starts = 0;
        hold_waits  = 0;
      end else if (entry[70]) begin
        input_index++;
        if (entry[15:0] != 0) begin
          phase = GAP;
          phase_left = int'(entry[15:0]);
        end
      end else if (entry[69]) begin
        input_index++;
        phase_left = reset_spread > 0 ? random_below(reset_spread + 1) : 0;
        if (phase_left == 0) start_reset();
        else phase = DELAY;
      end else begin
        break;
      end
    end

    // next beat
    if (holding) return;
    if (phase == STREAM && input_index <= input_count) begin
      bit present;
      present = present_now || source_mode == "full";
      if (!present) begin
        if (idle_left > 0) idle_left--;
        else if (random_below(64) == 0) idle_left = 1 + random_below(40);
        else present = random_below(8) != 0;
      end
      if (present) begin
        entry = input_entries[input_index];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= entry[63:0];
        s_axis_tuser  <= entry[67:64];
        s_axis_tlast  <= entry[68];
        holding = 1'b1;
        present_now = 1'b0;
        return;
      end
    end
    // Random data while tvalid is low tests that the block ignores it.
    s_axis_tvalid <= 1'b0;
    if (source_mode == "gaps") begin
      logic [31:0] junk;
      junk = next_random();
      s_axis_tdata <= {next_random(), next_random()};
      s_axis_tuser <= junk[3:0];
      s_axis_tlast <= junk[4];
    end
  endtask

  // ==========================================================================
  // Output side
  // ==========================================================================
  task automatic drive_sink();
    // output hold
    // A case can ask for m_axis_tready low over a stretch of its input. The
    // input must then be held back once two pixels and the output registers
    // are full, so a hold that never made the source wait is an error.
    if (hold_left > 0) begin
      m_axis_tready <= 1'b0;
      hold_left--;
      if (core_rst_n && s_axis_tvalid && !s_axis_tready) hold_waits++;
      if (hold_left == 0) begin
        $display("BENCH HOLD cycle %0d: %0d cycles, %0d pixels started, source held back %0d cycles",
                 cycle, hold_length, hold_starts, hold_waits);
        if (hold_waits == 0)
          report_error($sformatf("s_axis_tready never held the source back during an output hold of %0d cycles",
                                 hold_length));
      end
      return;
    end

    case (sink_mode)
      "random": begin
        if (cycle % 128 == 0) duty = random_below(5) == 0 ? 8 : 1 + random_below(8);
        m_axis_tready <= random_below(8) < duty;
      end
      "stalls": begin
        if (stall_left > 0) begin
          stall_left--;
          m_axis_tready <= 1'b0;
        end else if (random_below(1200) == 0) begin
          stall_left = 850 + random_below(100);
          m_axis_tready <= 1'b0;
        end else begin
          m_axis_tready <= random_below(8) != 0;
        end
      end
      default: m_axis_tready <= 1'b1;
    endcase
  endtask

  // ==========================================================================
  // Cycle
  // ==========================================================================
  always @(posedge core_clk) begin
    if (running) begin
      cycle++;
      check_ports();
      take_output();
      take_input();
      drive_input();
      drive_sink();

      // end of case
      if (quiet_left < 0 && phase == STREAM && !holding && input_index > input_count
          && output_index >= section_end && section_number == output_markers)
        quiet_left = QUIET_CYCLES;
      if (quiet_left > 0) begin
        quiet_left--;
        last_progress = cycle;
        if (quiet_left == 0) begin
          if (error_count > 0) finish_run(1'b0, first_error);
          else finish_run(1'b1, "");
        end
      end

      // watchdog
      if (cycle - last_progress > WATCHDOG_CYCLES || cycle > max_cycles)
        finish_run(1'b0, $sformatf("watchdog: no progress for %0d cycles (input entry %0d of %0d, output entry %0d of %0d, s_axis_tready %0d, m_axis_tvalid %0d)",
                                   cycle - last_progress, input_index, input_count, output_index, output_count,
                                   s_axis_tready, m_axis_tvalid));
    end
  end

endmodule
