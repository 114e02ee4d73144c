// ============================================================================
// pts_reset_x_tb.sv  Four-state reset bench for Icarus
// ============================================================================
`timescale 1ns/1ps

module pts_reset_x_tb;

  localparam real PERIOD_NS       = 7.5;
  localparam int  RESET_CYCLES    = 16;
  localparam int  QUIET_EDGES     = 3;
  localparam int  READY_EDGES     = 9;
  localparam int  WATCHDOG_CYCLES = 8000;
  localparam int  TAIL_CYCLES     = 200;
  localparam int  WORD_DEPTH      = 8;

  localparam logic [3:0] USER_CONFIG = 4'b0100;
  localparam logic [3:0] USER_STATUS = 4'b1000;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic [63:0] s_axis_tdata  = 64'd0;
  logic [3:0]  s_axis_tuser  = 4'd0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'd0;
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
  // Cell models
  // ==========================================================================
`ifdef NETLIST
  initial begin
    `include "flop_delays.vh"
  end
`else
  // Icarus 12 leaves the timing-check copies of the kit gate's pins undriven,
  // so they are tied to the pins here to keep the gated clocks known.
  `define TIE_GATE(gate) \
    initial begin \
      force gate.delayed_CLK  = gate.CLK; \
      force gate.delayed_GATE = gate.GATE; \
      force gate.delayed_SCE  = gate.SCE; \
    end

  `TIE_GATE(dut.u_spectrum_a_up.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_spectrum_a_down.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_spectrum_a_const.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_spectrum_b_up.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_spectrum_b_down.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_spectrum_b_const.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_peak_list_a.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_peak_list_b.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_cfar.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_assoc.g_lane[0].u_lane.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_assoc.g_lane[1].u_lane.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_assoc.g_lane[2].u_lane.u_clock_gate.u_gate)
  `TIE_GATE(dut.u_assoc.g_lane[3].u_lane.u_clock_gate.u_gate)
`endif

  // ==========================================================================
  // Injected fault
  // ==========================================================================

  // +fault=port_reset holds the port-stage reset low, so that the stream
  // handshakes close a cycle late, with the unit copies. It shows that the
  // bench fails.
  wire port_reset_held = 1'b0;

  initial begin
    if ($test$plusargs("fault=port_reset"))
      force dut.rst_port = port_reset_held;
  end

  // +fault=lane_gate drops the reset term from lane 0's gate enable, so that
  // an unknown enable at power-up keeps the lane's flops unknown. A netlist
  // run shows it and an RTL run does not, because Icarus takes a rise to x as
  // a clock edge and an RTL if statement resolves an unknown condition.
`ifdef NETLIST
  wire lane_active_without_reset = dut.\u_assoc/lane_in_valid[0]
                                 | dut.\u_assoc/g_lane[0].u_lane/input_valid
                                 | dut.\u_assoc/g_lane[0].u_lane/measure_valid
                                 | dut.\u_assoc/g_lane[0].u_lane/product_valid
                                 | dut.\u_assoc/lane_out_valid[0] ;

  initial begin
    if ($test$plusargs("fault=lane_gate"))
      force dut.\u_assoc/g_lane[0].u_lane/active  = lane_active_without_reset;
  end
`else
  wire lane_active_without_reset = dut.u_assoc.g_lane[0].u_lane.in_valid
                                 | dut.u_assoc.g_lane[0].u_lane.input_valid
                                 | dut.u_assoc.g_lane[0].u_lane.measure_valid
                                 | dut.u_assoc.g_lane[0].u_lane.product_valid
                                 | dut.u_assoc.g_lane[0].u_lane.out_valid;

  initial begin
    if ($test$plusargs("fault=lane_gate"))
      force dut.u_assoc.g_lane[0].u_lane.active = lane_active_without_reset;
  end
`endif

  // ==========================================================================
  // Settings
  // ==========================================================================
  reg [8*16-1:0] test_name;
  integer seed;
  integer reset_at;

  initial begin
    test_name    = "power_up";
    seed         = 1;
    reset_at     = 1100;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("reset_at=%d", reset_at)) ;
  end

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // ==========================================================================
  // Word checks
  // ==========================================================================
  reg [68:0] expected [0:WORD_DEPTH-1];
  integer words_expected = 0;
  integer words_seen     = 0;
  integer words_lost     = 0;
  reg     checking       = 1'b0;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  integer cycle       = 0;
  integer error_count = 0;

  task fail(input [8*120-1:0] text);
    begin
      error_count = error_count + 1;
      $display("RESET_X ERROR cycle %0d: %0s", cycle, text);
      if (error_count >= 4) finish_run;
    end
  endtask

  task finish_run;
    begin
      if (error_count == 0 && words_expected > 0 && words_seen == words_expected)
        $display("RESET_X PASS %0s cycles %0d words %0d", test_name, cycle, words_seen);
      else
        $display("RESET_X FAIL %0s cycles %0d words %0d of %0d errors %0d",
                 test_name, cycle, words_seen, words_expected, error_count);
      $finish;
    end
  endtask

  // ==========================================================================
  // Spectra
  // ==========================================================================

  // Isolated spikes of 40 on a floor of 10 give exactly one peak each, and a
  // peak only while CFAR_SCALE stays at its reset value.
  function [15:0] bin_value(input integer pattern, input integer segment, input integer bin);
    reg spike;
    begin
      spike = 1'b0;
      if (pattern == 0) begin
        case (segment)
          0: spike = bin == 100 || bin == 300 || bin == 500;
          1: spike = bin == 110 || bin == 310 || bin == 510;
          default: spike = bin == 5;
        endcase
      end else begin
        case (segment)
          0: spike = bin >= 40 && bin <= 960 && bin % 40 == 0;
          1: spike = bin >= 50 && bin <= 970 && bin % 40 == 10;
          default: spike = bin == 5 || bin == 50 || bin == 90;
        endcase
      end
      bin_value = spike ? 16'd40 : 16'd10;
    end
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================
  reg source_stop = 1'b0;

  task send_beat(input [63:0] data, input [3:0] user, input last);
    begin
      s_axis_tdata  <= data;
      s_axis_tuser  <= user;
      s_axis_tlast  <= last;
      s_axis_tvalid <= 1'b1;
      @(posedge core_clk);
      while (s_axis_tready !== 1'b1 && !source_stop) @(posedge core_clk);
      s_axis_tvalid <= 1'b0;
    end
  endtask

  task send_pixel(input integer pattern);
    integer segment;
    integer beat;
    reg [63:0] data;
    begin
      for (segment = 0; segment < 3 && !source_stop; segment = segment + 1) begin
        for (beat = 0; beat < 256 && !source_stop; beat = beat + 1) begin
          data = {bin_value(pattern, segment, 4 * beat + 3), bin_value(pattern, segment, 4 * beat + 2),
                  bin_value(pattern, segment, 4 * beat + 1), bin_value(pattern, segment, 4 * beat)};
          send_beat(data, segment[3:0], beat == 255);
        end
      end
    end
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================
  integer low_edges     = 0;
  integer high_edges    = 0;
  reg     known_from    = 1'b0;
  reg     quiet         = 1'b0;
  reg     ready_seen    = 1'b0;
  reg     reset_done    = 1'b0;

  task hold_reset;
    begin
      core_rst_n    <= 1'b0;
      s_axis_tvalid <= 1'b0;
      repeat (RESET_CYCLES) @(posedge core_clk);
      core_rst_n <= 1'b1;
      reset_done = 1'b1;
    end
  endtask

  // ==========================================================================
  // Expected words
  // ==========================================================================
  task expect_word(input [63:0] data, input [3:0] user, input last);
    begin
      expected[words_expected] = {last, user, data};
      words_expected = words_expected + 1;
    end
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Each edge samples what the previous edge left on the ports. The outputs
  // set at the third reset edge are therefore seen at the fourth, and ready
  // due by the eighth edge after release is seen at the ninth.
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // outputs known and quiet
    if (known_from && (^{s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}) === 1'bx) begin
      $display("RESET_X s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
               s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      fail("a control output is unknown");
    end
    if (known_from && m_axis_tvalid === 1'b1 && (^m_axis_tdata) === 1'bx)
      fail("m_axis_tdata is unknown while m_axis_tvalid is high");
    if (low_edges >= QUIET_EDGES && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail("s_axis_tready or m_axis_tvalid high after the third reset edge");
    if (m_axis_tvalid === 1'b1) quiet = 1'b0;
    if (quiet && (m_axis_tlast !== 1'b0 || m_axis_tuser !== 4'd0))
      fail("m_axis_tlast or m_axis_tuser not zero before the first word after reset");

    // output words
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && core_rst_n === 1'b1) begin
      if (!checking) begin
        words_lost = words_lost + 1;
      end else if (words_seen >= words_expected) begin
        $display("RESET_X word %h user %0d last %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast);
        fail("word after the last expected one");
      end else begin
        if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected[words_seen]) begin
          $display("RESET_X expected %h user %0d last %0d", expected[words_seen][63:0],
                   expected[words_seen][67:64], expected[words_seen][68]);
          $display("RESET_X seen     %h user %0d last %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast);
          fail("output word differs");
        end
        words_seen = words_seen + 1;
      end
    end

    // ready after reset
    if (core_rst_n === 1'b1 && reset_done) begin
      high_edges = high_edges + 1;
      if (s_axis_tready === 1'b1) ready_seen = 1'b1;
      if (high_edges == READY_EDGES && !ready_seen)
        fail("s_axis_tready still low eight edges after reset");
    end

    // reset edge count
    if (core_rst_n === 1'b0) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
      ready_seen = 1'b0;
      reset_done = 1'b0;
      if (low_edges >= QUIET_EDGES) begin
        known_from = 1'b1;
        quiet      = 1'b1;
        checking   = 1'b0;
      end
    end else begin
      low_edges = 0;
    end

    m_axis_tready <= ($random(seed) & 3) != 0;

    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish_run;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  initial begin
    #1;
    $display("RESET_X RUN test=%0s seed=%0d", test_name, seed);
    hold_reset;

    if (test_name == "power_up") begin
      // A configuration beat in the first cycle after reset raises CFAR_SCALE
      // to its maximum, which leaves the spikes without a peak.
      checking = 1'b1;
      expect_word({32'd0, 8'd0, 8'd0, 16'd0}, 4'd1, 1'b1);
      expect_word({8'd24, 8'd0, 16'd0, 16'd0, 16'd1}, 4'd2, 1'b1);
      send_beat({8'h00, 40'd0, 16'h00ff}, USER_CONFIG, 1'b1);
      send_pixel(0);
      send_beat(64'd0, USER_STATUS, 1'b1);
    end else if (test_name == "first_pixel") begin
      // The first beat of a pixel in the first cycle after reset.
      checking = 1'b1;
      expect_word({3'd0, 15'd3360, 14'd80, 16'd40, 16'd0}, 4'd0, 1'b0);
      expect_word({12'd0, 4'd0, 8'd1, 8'd3, 8'd3, 8'd1, 16'd0}, 4'd1, 1'b1);
      send_pixel(0);
    end else if (test_name == "mid_traffic") begin
      // The busy pixel keeps 24 peaks in each list, so reset_at can put the
      // reset among its scored pairs or its output words. The next pixel is
      // then half written.
      fork
        begin
          send_pixel(1);
          send_pixel(1);
        end
        begin
          repeat (reset_at) @(posedge core_clk);
          source_stop = 1'b1;
`ifdef NETLIST
          $display("RESET_X reset at cycle %0d with %0d words out", cycle, words_lost);
`else
          $display("RESET_X reset at cycle %0d with association state %0d and %0d words out",
                   cycle, dut.u_assoc.state, words_lost);
`endif
          hold_reset;
        end
      join
      source_stop = 1'b0;

      // All three triplets of the small pixel claim the one constant peak, so
      // only the first is accepted.
      checking = 1'b1;
      expect_word({3'd0, 15'd3360, 14'd80, 16'd40, 16'd0}, 4'd0, 1'b0);
      expect_word({12'd0, 4'd0, 8'd1, 8'd3, 8'd3, 8'd1, 16'd0}, 4'd1, 1'b1);
      send_pixel(0);
    end else begin
      fail("unknown test");
      finish_run;
    end

    wait (words_seen == words_expected);
    repeat (TAIL_CYCLES) @(posedge core_clk);
    finish_run;
  end

endmodule
