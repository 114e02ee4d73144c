// ============================================================================
// pts_accept.sv  Three-claim test and point and trailer words
// ============================================================================

module pts_accept (
  input  logic        clk,
  input  logic        rst,
  input  logic        accept_valid,
  output logic        accept_ready,
  input  logic        accept_trailer,
  input  logic [5:0]  accept_up_index,
  input  logic [28:0] accept_claim_up,
  input  logic [12:0] accept_claim_down,
  input  logic [12:0] accept_claim_const,
  input  logic [13:0] accept_up_position,
  input  logic [15:0] accept_up_amplitude,
  input  logic [13:0] accept_down_position,
  input  logic [15:0] accept_down_amplitude,
  input  logic [13:0] accept_const_position,
  input  logic [15:0] accept_pixel,
  input  logic [5:0]  accept_count_up,
  input  logic [5:0]  accept_count_down,
  input  logic [5:0]  accept_count_const,
  input  logic        accept_error,
  input  logic [2:0]  accept_overflow,
  output logic        trailer_taken,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [3:0]  word_user,
  output logic        word_last
);

  localparam logic [3:0] USER_POINT   = 4'd0;
  localparam logic [3:0] USER_TRAILER = 4'd1;

  // ==========================================================================
  // Claim test
  // ==========================================================================

  // claim_up[u] = {valid, score, d, c}, claim_down[d] = {valid, u, c} and
  // claim_const[c] = {valid, u, d}
  logic        claim_up_valid;
  logic [15:0] claim_score;
  logic [5:0]  claim_down_index;
  logic [5:0]  claim_const_index;
  logic        down_holds;
  logic        const_holds;
  logic        accepted;

  assign claim_up_valid    = accept_claim_up[28];
  assign claim_score       = accept_claim_up[27:12];
  assign claim_down_index  = accept_claim_up[11:6];
  assign claim_const_index = accept_claim_up[5:0];

  assign down_holds  = accept_claim_down[12] & (accept_claim_down[11:0] == {accept_up_index, claim_const_index});
  assign const_holds = accept_claim_const[12] & (accept_claim_const[11:0] == {accept_up_index, claim_down_index});
  assign accepted    = claim_up_valid & down_holds & const_holds;

  // ==========================================================================
  // Words
  // ==========================================================================

  logic [15:0] amplitude_mean;
  logic [14:0] range_sum;
  logic [63:0] point_word;
  logic [63:0] trailer_word;
  logic [7:0]  point_count;

  assign amplitude_mean = 16'(({1'b0, accept_up_amplitude} + {1'b0, accept_down_amplitude}) >> 1);
  assign range_sum      = {1'b0, accept_up_position} + {1'b0, accept_down_position};

  assign point_word = {3'd0, range_sum, accept_const_position, amplitude_mean, claim_score};

  assign trailer_word = {12'd0,
                         accept_overflow[2],
                         accept_overflow[1],
                         accept_overflow[0],
                         accept_error,
                         2'd0, accept_count_const,
                         2'd0, accept_count_down,
                         2'd0, accept_count_up,
                         point_count,
                         accept_pixel};

  // ==========================================================================
  // Word register
  // ==========================================================================

  logic take;
  logic load;

  assign accept_ready  = ~word_valid | word_ready;
  assign take          = accept_valid & accept_ready;
  assign load          = take & (accept_trailer | accepted);
  assign trailer_taken = word_valid & word_ready & word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  // The word loads whenever the register is free, valid or not, which keeps
  // the claim test and accept_valid off the wide load enable. word_valid
  // still follows load, so an unused word is never seen.
  always_ff @(posedge clk) begin
    if (accept_ready) begin
      word_data <= accept_trailer ? trailer_word : point_word;
      word_user <= accept_trailer ? USER_TRAILER : USER_POINT;
      word_last <= accept_trailer;
    end
  end

  // points of the current pixel
  always_ff @(posedge clk) begin
    if (rst) begin
      point_count <= 8'd0;
    end else if (take & accept_trailer) begin
      point_count <= 8'd0;
    end else if (load) begin
      point_count <= point_count + 8'd1;
    end
  end

endmodule
