// ============================================================================
// pts_lane.sv  Pipelined score of one triplet
// ============================================================================

module pts_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [7:0]  weight_range,
  input  logic [7:0]  weight_amplitude,
  input  logic        in_valid,
  input  logic [14:0] in_difference,
  input  logic [13:0] in_const_position,
  input  logic [15:0] in_pair_largest,
  input  logic [15:0] in_pair_smallest,
  input  logic [15:0] in_pair_spread,
  input  logic [15:0] in_const_amplitude,
  input  logic [5:0]  in_const_index,
  output logic        out_valid,
  output logic [15:0] out_score,
  output logic [5:0]  out_const_index
);

  // in_difference is f_down - f_up in two's complement. The pair inputs are the
  // larger, the smaller and the difference of the up and down amplitudes.
  // in_const_position and in_const_amplitude are already registered beside
  // the constant register file, on the same edge as the input registers
  // below, and are used as they arrive.

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic input_valid;
  logic measure_valid;
  logic product_valid;
  logic active;

  assign active = in_valid | input_valid | measure_valid | product_valid | out_valid | rst;

  pts_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [7:0]  range_weight;
  logic [7:0]  amplitude_weight;
  logic [14:0] difference;
  logic [15:0] pair_largest;
  logic [15:0] pair_smallest;
  logic [15:0] pair_spread;
  logic [5:0]  input_index;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  // Each lane keeps its own copy of the weights beside its product rows. The
  // weights hold still for the whole pixel, and every item passes the input
  // stage, which loads the copy, a cycle before its products are formed.
  always_ff @(posedge gated_clk) begin
    range_weight     <= weight_range;
    amplitude_weight <= weight_amplitude;
  end

  always_ff @(posedge gated_clk) begin
    difference    <= in_difference;
    pair_largest  <= in_pair_largest;
    pair_smallest <= in_pair_smallest;
    pair_spread   <= in_pair_spread;
    input_index   <= in_const_index;
  end

  // ==========================================================================
  // Residual and amplitude spread
  // ==========================================================================

  // Both signs of every difference are formed side by side and the
  // non-negative one is picked, so only one adder sits on each path.
  logic [16:0] doubled_const;
  logic [16:0] deviation_down;
  logic [15:0] deviation_up;
  logic [15:0] residual_next;
  logic [16:0] above_smallest;
  logic [16:0] below_largest;
  logic [15:0] spread_next;
  logic [15:0] residual;
  logic [15:0] spread;
  logic [5:0]  measure_index;

  assign doubled_const  = {2'b00, in_const_position, 1'b0};
  assign deviation_down = {{2{difference[14]}}, difference} - doubled_const;
  assign deviation_up   = 16'(doubled_const - {{2{difference[14]}}, difference});
  assign residual_next  = deviation_down[16] ? deviation_up : deviation_down[15:0];

  assign above_smallest = {1'b0, in_const_amplitude} - {1'b0, pair_smallest};
  assign below_largest  = {1'b0, pair_largest} - {1'b0, in_const_amplitude};

  always_comb begin
    if (below_largest[16]) begin
      spread_next = above_smallest[15:0];
    end else if (above_smallest[16]) begin
      spread_next = below_largest[15:0];
    end else begin
      spread_next = pair_spread;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    residual      <= residual_next;
    spread        <= spread_next;
    measure_index <= input_index;
  end

  // ==========================================================================
  // Weighting
  // ==========================================================================

  // Both products are summed as sixteen partial-product rows in one carry-save
  // tree, and only the final carry-propagate add is left for the next stage.
  // The total stays below 2^25, so every row is kept modulo 2^25.
  function automatic logic [49:0] carry_save(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c);
    logic [24:0] sum_bits;
    logic [24:0] carry_bits;
    sum_bits   = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    return {sum_bits, carry_bits << 1};
  endfunction

  logic [24:0] rows   [16];
  logic [24:0] level1 [11];
  logic [24:0] level2 [8];
  logic [24:0] level3 [6];
  logic [24:0] level4 [4];
  logic [24:0] level5 [3];
  logic [24:0] partial_sum;
  logic [24:0] partial_carry;
  logic [5:0]  product_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i]     = range_weight[i] ? (25'(residual) << i) : 25'd0;
      rows[i + 8] = amplitude_weight[i] ? (25'(spread) << i) : 25'd0;
    end
  end

  // 16 -> 11 -> 8 -> 6 -> 4 -> 3 -> 2 rows
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      {level1[2 * k], level1[2 * k + 1]} = carry_save(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
    end
    level1[10] = rows[15];

    for (int k = 0; k < 3; k++) begin
      {level2[2 * k], level2[2 * k + 1]} = carry_save(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int k = 0; k < 2; k++) begin
      {level3[2 * k], level3[2 * k + 1]} = carry_save(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int k = 0; k < 2; k++) begin
      {level4[2 * k], level4[2 * k + 1]} = carry_save(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
    end

    {level5[0], level5[1]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= measure_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    {partial_sum, partial_carry} <= carry_save(level5[0], level5[1], level5[2]);
    product_index                <= measure_index;
  end

  // ==========================================================================
  // Sum, scale and saturate
  // ==========================================================================

  logic [24:0] sum;
  logic [20:0] scaled;

  assign sum    = partial_sum + partial_carry;
  assign scaled = 21'(sum >> 4);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_score       <= (|scaled[20:16]) ? 16'hffff : scaled[15:0];
    out_const_index <= product_index;
  end

endmodule
