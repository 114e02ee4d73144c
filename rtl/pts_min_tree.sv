// ============================================================================
// pts_min_tree.sv  Best scored lane of four
// ============================================================================

module pts_min_tree #(
  parameter int PEAK_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            lane_valid,
  input  logic [63:0]           lane_score,
  input  logic [23:0]           lane_const_index,
  output logic                  best_valid,
  output logic [15:0]           best_score,
  output logic [5:0]            best_const_index,
  output logic [PEAK_DEPTH-1:0] best_const_select
);

  // Lane j sits at [16j+15:16j] of lane_score and [6j+5:6j] of lane_const_index.
  // best_const_select is best_const_index in one-hot form for the constant
  // claim table.

  // ==========================================================================
  // Pairwise compares
  // ==========================================================================

  // All six compares run side by side. Lane j wins when it is valid, strictly
  // below every valid lower lane and not above any valid higher lane, which
  // gives the lower lane on equal scores.
  logic [15:0] score [4];
  logic [3:0]  beats [4];
  logic [3:0]  win;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      score[j] = lane_score[16 * j +: 16];
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (k < j) begin
          beats[j][k] = ~lane_valid[k] | (score[j] < score[k]);
        end else if (k > j) begin
          beats[j][k] = ~lane_valid[k] | (score[j] <= score[k]);
        end else begin
          beats[j][k] = 1'b1;
        end
      end
      win[j] = lane_valid[j] & (&beats[j]);
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  logic [15:0] win_score;
  logic [5:0]  win_index;

  always_comb begin
    win_score = 16'd0;
    win_index = 6'd0;
    for (int j = 0; j < 4; j++) begin
      win_score = win_score | ({16{win[j]}} & score[j]);
      win_index = win_index | ({6{win[j]}} & lane_const_index[6 * j +: 6]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= |lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_score       <= win_score;
    best_const_index <= win_index;
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      best_const_select[i] <= (win_index == 6'(i));
    end
  end

endmodule
