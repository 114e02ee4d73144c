// ============================================================================
// pts_claim_table.sv  Peak claim table with single-cycle update
// ============================================================================

module pts_claim_table #(
  parameter int PEAK_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        claim_valid,
  input  logic [5:0]  claim_index,
  input  logic [15:0] claim_score,
  input  logic [5:0]  claim_partner_a,
  input  logic [5:0]  claim_partner_b,
  input  logic [5:0]  read_index,
  output logic [28:0] read_entry
);

  // Entry layout {valid, score[15:0], partner_a[5:0], partner_b[5:0]}
  logic [PEAK_DEPTH-1:0] entry_valid;
  logic [15:0]           entry_score     [PEAK_DEPTH];
  logic [5:0]            entry_partner_a [PEAK_DEPTH];
  logic [5:0]            entry_partner_b [PEAK_DEPTH];

  // ==========================================================================
  // Claim loop
  // ==========================================================================

  // Read, compare and write of one entry close in a single cycle. Triplets
  // arrive in increasing order, so the strict compare keeps the earlier one on
  // equal scores. Nothing may be added here: no bypass, no retiming.
  logic                  held_valid;
  logic [15:0]           held_score;
  logic                  take;
  logic [PEAK_DEPTH-1:0] select;

  always_comb begin
    held_valid = 1'b0;
    held_score = 16'd0;
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      held_valid = held_valid | (select[i] & entry_valid[i]);
      held_score = held_score | ({16{select[i]}} & entry_score[i]);
    end
  end

  always_comb begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      select[i] = (claim_index == 6'(i));
    end
  end

  assign take = claim_valid & (~held_valid | (claim_score < held_score));

  always_ff @(posedge clk) begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      if (rst | clear) begin
        entry_valid[i] <= 1'b0;
      end else if (take & select[i]) begin
        entry_valid[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      if (take & select[i]) begin
        entry_score[i]     <= claim_score;
        entry_partner_a[i] <= claim_partner_a;
        entry_partner_b[i] <= claim_partner_b;
      end
    end
  end

  // ==========================================================================
  // Acceptance read port
  // ==========================================================================

  // Combinational from the entry flops, so the index is presented in the cycle
  // the entry is used. An index of PEAK_DEPTH or more reads as an invalid entry.
  logic [PEAK_DEPTH-1:0] read_select;

  always_comb begin
    read_entry = 29'd0;
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      read_select[i] = (read_index == 6'(i));
      read_entry     = read_entry | ({29{read_select[i]}} & {entry_valid[i], entry_score[i], entry_partner_a[i], entry_partner_b[i]});
    end
  end

  // ==========================================================================
  // Interface checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~claim_valid | (claim_index < 6'(PEAK_DEPTH)));
      assert (~claim_valid | ~clear);
    end
  end

endmodule
