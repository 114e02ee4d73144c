// ============================================================================
// pts_min_tree.sv  Best scored lane of four
// ============================================================================

module pts_min_tree (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  lane_valid,
  input  logic [63:0] lane_score,
  input  logic [23:0] lane_const_index,
  output logic        best_valid,
  output logic [15:0] best_score,
  output logic [5:0]  best_const_index
);

  // Lane j sits at [16j+15:16j] of lane_score and [6j+5:6j] of lane_const_index.
  // Every compare keeps the lower lane on equal scores.

  // ==========================================================================
  // Pairs
  // ==========================================================================

  logic        low_pick;
  logic        low_valid;
  logic [15:0] low_score;
  logic [5:0]  low_index;
  logic        high_pick;
  logic        high_valid;
  logic [15:0] high_score;
  logic [5:0]  high_index;

  assign low_pick   = lane_valid[0] & (~lane_valid[1] | (lane_score[15:0] <= lane_score[31:16]));
  assign low_valid  = lane_valid[0] | lane_valid[1];
  assign low_score  = low_pick ? lane_score[15:0] : lane_score[31:16];
  assign low_index  = low_pick ? lane_const_index[5:0] : lane_const_index[11:6];

  assign high_pick  = lane_valid[2] & (~lane_valid[3] | (lane_score[47:32] <= lane_score[63:48]));
  assign high_valid = lane_valid[2] | lane_valid[3];
  assign high_score = high_pick ? lane_score[47:32] : lane_score[63:48];
  assign high_index = high_pick ? lane_const_index[17:12] : lane_const_index[23:18];

  // ==========================================================================
  // Final
  // ==========================================================================

  logic final_pick;

  assign final_pick = low_valid & (~high_valid | (low_score <= high_score));

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= low_valid | high_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_score       <= final_pick ? low_score : high_score;
    best_const_index <= final_pick ? low_index : high_index;
  end

endmodule
