// ============================================================================
// pts_scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================
`timescale 1ns/1ps

module pts_scan_shift_tb;

  localparam int  CHAINS          = 8;
  localparam int  DEPTH           = 4096;
  localparam int  MARGIN          = 64;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real FUNC_PERIOD_NS  = 7.5;
  localparam int  ENABLE_CYCLES   = 5;
  localparam int  CAPTURE_EDGES   = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic [63:0] s_axis_tdata  = 64'd0;
  logic [3:0]  s_axis_tuser  = 4'd0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [3:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'd0;
  wire  [7:0]  scan_out;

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
  // Settings
  // ==========================================================================
  integer length [0:CHAINS-1];
  integer longest = 0;
  integer shifts;
  real    enable_lead_ns = SHIFT_PERIOD_NS;
  integer error_count = 0;
  integer chain;
  integer i;
  integer value;

  initial begin
    for (i = 0; i < CHAINS; i = i + 1) begin
      value = 0;
      case (i)
        0: void'($value$plusargs("length0=%d", value));
        1: void'($value$plusargs("length1=%d", value));
        2: void'($value$plusargs("length2=%d", value));
        3: void'($value$plusargs("length3=%d", value));
        4: void'($value$plusargs("length4=%d", value));
        5: void'($value$plusargs("length5=%d", value));
        6: void'($value$plusargs("length6=%d", value));
        7: void'($value$plusargs("length7=%d", value));
      endcase
      length[i] = value;
      if (length[i] < 1 || length[i] + MARGIN >= DEPTH) begin
        $display("SCAN FAIL chain %0d has no usable length (%0d)", i, length[i]);
        $finish;
      end
      if (length[i] > longest) longest = length[i];
    end
    shifts = longest + MARGIN;
    void'($value$plusargs("enable_lead_ns=%f", enable_lead_ns));
  end

  // ==========================================================================
  // Clock to Q
  // ==========================================================================
  initial begin
    `include "flop_delays.vh"
  end

  // ==========================================================================
  // Scan enable timing
  // ==========================================================================

  // The flow gives scan_en a setup multicycle of five functional cycles, so it
  // must change at least that long before the next rising edge of core_clk.
  realtime enable_changed = -1.0e6;

  always @(scan_en) enable_changed = $realtime;

  always @(posedge core_clk) begin
    if ($realtime - enable_changed < ENABLE_CYCLES * FUNC_PERIOD_NS) begin
      $display("SCAN ERROR scan_en changed %0.1f ns before the edge at %0.1f ns, under %0.1f ns",
               $realtime - enable_changed, $realtime, ENABLE_CYCLES * FUNC_PERIOD_NS);
      $display("SCAN FAIL scan_en timing");
      $finish;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  reg [DEPTH-1:0] sent [0:CHAINS-1];
  reg [31:0]      state [0:CHAINS-1];
  integer         checked [0:CHAINS-1];
  integer         wrong [0:CHAINS-1];

  function [31:0] next_state(input [31:0] value);
    reg [31:0] bits;
    begin
      bits = value ^ (value << 13);
      bits = bits ^ (bits >> 17);
      next_state = bits ^ (bits << 5);
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  integer edges = 0;
  integer cycle;
  reg     expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain]   = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      checked[chain] = 0;
      wrong[chain]   = 0;
    end
    #1;
    $display("SCAN RUN chains %0d %0d %0d %0d %0d %0d %0d %0d, %0d shifts",
             length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7], shifts);

    // enter shift with the clock stopped
    scan_en = 1'b1;
    #(enable_lead_ns - SHIFT_PERIOD_NS / 2.0);

    for (cycle = 0; cycle < shifts; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      edges = edges + 1;
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b0;

      // After edge k the last flip-flop of a chain of length L holds bit k - L.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (edges >= length[chain]) begin
          expected = sent[chain][edges - length[chain]];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (wrong[chain] <= 3)
              $display("SCAN ERROR chain %0d edge %0d: scan_out %b, bit %0d was %b",
                       chain, edges, scan_out[chain], edges - length[chain], expected);
          end
        end
      end
    end

    // leave shift with the clock stopped, then capture
    scan_en = 1'b0;
    #(enable_lead_ns - SHIFT_PERIOD_NS / 2.0);
    repeat (CAPTURE_EDGES) begin
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end

    // verdict
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("SCAN chain %0d length %0d: %0d bits checked, %0d wrong",
               chain, length[chain], checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] <= MARGIN) error_count = error_count + 1;
    end
    if (error_count == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d errors", error_count);
    $finish;
  end

endmodule
