// ============================================================================
// pts_assoc.sv  Association control, searches and scoring pipeline
// ============================================================================

module pts_assoc #(
  parameter int PEAK_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         const_list_claim,
  output logic         const_list_free,
  input  logic         const_write_enable,
  input  logic [5:0]   const_write_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0]  const_write_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         list_done,
  input  logic         list_done_half,
  input  logic [1:0]   list_done_segment,
  input  logic [5:0]   list_done_count,
  input  logic         list_done_overflow,
  input  logic         pixel_abort_done,
  input  logic         pixel_abort_done_half,
  input  logic [31:0]  window_low,
  input  logic [31:0]  window_high,
  input  logic [31:0]  gate,
  input  logic [15:0]  weight_range,
  input  logic [15:0]  weight_amplitude,
  output logic [1:0]   peak_read_enable,
  output logic [7:0]   peak_read_address,
  input  logic [1:0]   peak_read_grant,
  input  logic [127:0] peak_read_data,
  input  logic [1:0]   peak_read_valid,
  output logic [1:0]   half_release,
  output logic         accept_valid,
  input  logic         accept_ready,
  output logic         accept_trailer,
  output logic [5:0]   accept_up_index,
  output logic [28:0]  accept_claim_up,
  output logic [12:0]  accept_claim_down,
  output logic [12:0]  accept_claim_const,
  output logic [13:0]  accept_up_position,
  output logic [15:0]  accept_up_amplitude,
  output logic [13:0]  accept_down_position,
  output logic [15:0]  accept_down_amplitude,
  output logic [13:0]  accept_const_position,
  output logic [15:0]  accept_pixel,
  output logic [5:0]   accept_count_up,
  output logic [5:0]   accept_count_down,
  output logic [5:0]   accept_count_const,
  output logic         accept_error,
  output logic [2:0]   accept_overflow,
  input  logic         trailer_taken
);

  localparam logic [7:0] DOWN_BASE   = 8'd64;
  localparam int         SCAN_LEVELS = $clog2(PEAK_DEPTH);

  // List entries are addressed by one-hot selects on the read side, which
  // keeps the decoder out of the register-file read paths.
  function automatic logic [PEAK_DEPTH-1:0] decode(input logic [5:0] index);
    logic [PEAK_DEPTH-1:0] select;
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      select[i] = (index == 6'(i));
    end
    return select;
  endfunction

  function automatic logic [5:0] encode(input logic [PEAK_DEPTH-1:0] select);
    logic [PEAK_DEPTH-1:0] weight;
    logic [5:0]            index;
    for (int b = 0; b < 6; b++) begin
      for (int i = 0; i < PEAK_DEPTH; i++) begin
        weight[i] = 1'((i >> b) & 1);
      end
      index[b] = |(select & weight);
    end
    return index;
  endfunction

  // Cycles between the last pair issue and the first acceptance read, so that
  // the claim-table read one cycle later sees the last claim written. It
  // follows the scoring pipeline: entry read, pair entry, gate bounds, gate
  // mask, lane select, four lane stages, min tree and the claim write.
  localparam logic [3:0] DRAIN_CYCLES = 4'd9;

  typedef enum logic [2:0] {
    PIXEL_WAIT,
    PIXEL_COPY,
    PIXEL_READY,
    PIXEL_SCORE,
    PIXEL_DRAIN,
    PIXEL_ACCEPT,
    PIXEL_ERROR
  } pixel_state_t;

  pixel_state_t state;
  logic         current_half;
  logic [15:0]  pixel_number;
  (* keep *)
  logic [15:0]  pixel_following;
  logic         pixel_error;
  logic         pixel_finish;

  // ==========================================================================
  // Writer events per half
  // ==========================================================================

  logic [2:0] segment_done     [2];
  logic [5:0] segment_count    [2][3];
  logic [2:0] segment_overflow [2];
  logic [1:0] half_aborted;
  logic       release_half;

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst | (trailer_taken & (release_half == h[0]))) begin
        segment_done[h]     <= 3'd0;
        segment_overflow[h] <= 3'd0;
        half_aborted[h]     <= 1'b0;
        for (int s = 0; s < 3; s++) begin
          segment_count[h][s] <= 6'd0;
        end
      end else begin
        for (int s = 0; s < 3; s++) begin
          if (list_done & (list_done_half == h[0]) & (list_done_segment == 2'(s))) begin
            segment_done[h][s]     <= 1'b1;
            segment_overflow[h][s] <= list_done_overflow;
            segment_count[h][s]    <= list_done_count;
          end
        end
        if (pixel_abort_done & (pixel_abort_done_half == h[0])) begin
          half_aborted[h] <= 1'b1;
        end
      end
    end
  end

  logic [5:0] up_total;
  logic [5:0] down_total;
  logic [5:0] const_total;

  assign up_total    = pixel_error ? 6'd0 : segment_count[current_half][0];
  assign down_total  = segment_count[current_half][1];
  assign const_total = segment_count[current_half][2];

  logic [PEAK_DEPTH-1:0] down_present;
  logic [PEAK_DEPTH-1:0] const_present;

  always_comb begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      down_present[i]  = 6'(i) < down_total;
      const_present[i] = 6'(i) < const_total;
    end
  end

  // ==========================================================================
  // Half release and constant list ownership
  // ==========================================================================

  // Only a pixel that was not aborted ever claimed the constant list, and the
  // CFAR claims it again only after that pixel's release.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_half    <= 1'b0;
      half_release    <= 2'b00;
      const_list_free <= 1'b1;
    end else begin
      half_release <= 2'b00;
      if (trailer_taken) begin
        release_half               <= ~release_half;
        half_release[release_half] <= 1'b1;
      end
      if (const_list_claim) begin
        const_list_free <= 1'b0;
      end else if (trailer_taken & ~half_aborted[release_half]) begin
        const_list_free <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pixel configuration
  // ==========================================================================

  logic signed [15:0] window_low_value;
  logic signed [15:0] window_high_value;
  logic signed [18:0] gate_low_offset;
  logic signed [18:0] gate_high_offset;
  logic [7:0]         range_weight;
  logic [7:0]         amplitude_weight;

  // Taken from the half's snapshot while waiting, which is stable once the
  // pixel's down list is done.
  always_ff @(posedge clk) begin
    if (state == PIXEL_WAIT) begin
      window_low_value  <= window_low[16 * current_half +: 16];
      window_high_value <= window_high[16 * current_half +: 16];
      gate_low_offset   <= 19'sd1 - $signed({2'b00, gate[16 * current_half +: 16], 1'b0});
      gate_high_offset  <= $signed({2'b00, gate[16 * current_half +: 16], 1'b0});
      range_weight      <= weight_range[8 * current_half +: 8];
      amplitude_weight  <= weight_amplitude[8 * current_half +: 8];
    end
  end

  // ==========================================================================
  // Peak-list reads
  // ==========================================================================

  logic        copy_request;
  logic        fetch_request;
  logic        accept_request;
  logic        read_request;
  logic        read_granted;
  logic [7:0]  copy_address;
  logic [5:0]  fetch_pointer;
  logic [5:0]  accept_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_arrived;

  // Only the pixel's own buffer is read, and a buffer returns zero outside
  // its read_valid cycle. The two data buses then merge by OR, which keeps
  // current_half off the read data.
  assign read_request      = copy_request | fetch_request | accept_request;
  assign read_granted      = read_request & peak_read_grant[current_half];
  assign peak_read_enable  = {read_request & current_half, read_request & ~current_half};
  assign read_word         = peak_read_data[63:0] | peak_read_data[127:64];
  assign read_arrived      = peak_read_valid[current_half];

  // The address follows the state alone, because each state has at most one
  // kind of request. The request compares stay off the long address wires.
  always_comb begin
    case (state)
      PIXEL_COPY: begin
        peak_read_address = copy_address;
      end
      PIXEL_ACCEPT: begin
        peak_read_address = {2'b00, accept_pointer};
      end
      default: begin
        peak_read_address = {2'b00, fetch_pointer};
      end
    endcase
  end

  // Tags of copy and window reads in flight, three cycles to read_data
  logic [2:0] tag_valid;
  logic [2:0] tag_window;
  logic [5:0] tag_index [3];
  logic       copy_arrival;
  logic       fetch_arrival;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_granted & ~accept_request};
    end
  end

  always_ff @(posedge clk) begin
    tag_window   <= {tag_window[1:0], fetch_request};
    tag_index[0] <= fetch_request ? fetch_pointer : copy_address[5:0];
    tag_index[1] <= tag_index[0];
    tag_index[2] <= tag_index[1];
  end

  assign copy_arrival  = tag_valid[2] & ~tag_window[2] & read_arrived;
  assign fetch_arrival = tag_valid[2] & tag_window[2] & read_arrived;

  // ==========================================================================
  // Register files
  // ==========================================================================

  // Entries keep {amplitude[15:0], position[13:0]} of the peak entry.
  logic [29:0] down_entry  [PEAK_DEPTH];
  logic [29:0] const_entry [PEAK_DEPTH];

  // Down list from the macro, constant list straight from the writer
  always_ff @(posedge clk) begin
    for (int i = 0; i < PEAK_DEPTH; i++) begin
      if (copy_arrival & (tag_index[2] == 6'(i))) begin
        down_entry[i] <= read_word[29:0];
      end
      if (const_write_enable & (const_write_index == 6'(i))) begin
        const_entry[i] <= const_write_entry[29:0];
      end
    end
  end

  // Read ports. The down port serves the pair issue while scoring and the
  // acceptance otherwise, constant port 0 serves lane 0 and the acceptance.
  logic [PEAK_DEPTH-1:0] down_read_select;
  logic [29:0]           down_read_entry;
  logic [PEAK_DEPTH-1:0] const_read_select [4];
  logic [29:0]           const_read_entry  [4];

  // Every read bit is one balanced AND-OR reduction over a bit column, so
  // the mapper never builds a serial OR chain.
  for (genvar b = 0; b < 30; b++) begin : g_read_column
    logic [PEAK_DEPTH-1:0] down_column;
    logic [PEAK_DEPTH-1:0] const_column;

    for (genvar i = 0; i < PEAK_DEPTH; i++) begin : g_entry
      assign down_column[i]  = down_entry[i][b];
      assign const_column[i] = const_entry[i][b];
    end

    assign down_read_entry[b] = |(down_read_select & down_column);

    for (genvar j = 0; j < 4; j++) begin : g_port
      assign const_read_entry[j][b] = |(const_read_select[j] & const_column);
    end
  end

  // Lane constant words, registered here beside the register file. Port 0
  // also gives the acceptance its constant position.
  logic [29:0] lane_const_entry [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      lane_const_entry[j] <= const_read_entry[j];
    end
  end

  logic [13:0] down_read_position;
  logic [15:0] down_read_amplitude;

  assign down_read_position  = down_read_entry[13:0];
  assign down_read_amplitude = down_read_entry[29:14];

  // ==========================================================================
  // Pixel control
  // ==========================================================================

  // The increment is kept apart from its load enable. Synthesis otherwise
  // feeds pixel_finish in as the carry and puts a 16-bit ripple behind the
  // output handshake.
  assign pixel_following = pixel_number + 16'd1;

  logic [7:0] copy_end;
  logic       fetch_busy;
  logic       score_done;
  logic [3:0] drain_count;

  assign copy_request = (state == PIXEL_COPY) & (copy_address != copy_end);
  assign copy_end     = DOWN_BASE + {2'b00, down_total};

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= PIXEL_WAIT;
      current_half <= 1'b0;
      pixel_number <= 16'd0;
      pixel_error  <= 1'b0;
      copy_address <= DOWN_BASE;
      drain_count  <= 4'd0;
    end else begin
      case (state)
        PIXEL_WAIT: begin
          copy_address <= DOWN_BASE;
          if (half_aborted[current_half]) begin
            state <= PIXEL_ERROR;
          end else if (segment_done[current_half][1]) begin
            state <= PIXEL_COPY;
          end
        end

        PIXEL_COPY: begin
          if (copy_request & read_granted) begin
            copy_address <= copy_address + 8'd1;
          end
          if (~copy_request & (tag_valid == 3'd0)) begin
            state <= PIXEL_READY;
          end
        end

        PIXEL_READY: begin
          if (segment_done[current_half][2]) begin
            state <= PIXEL_SCORE;
          end else if (half_aborted[current_half]) begin
            state <= PIXEL_ERROR;
          end
        end

        PIXEL_SCORE: begin
          if (score_done) begin
            state       <= PIXEL_DRAIN;
            drain_count <= DRAIN_CYCLES - 4'd1;
          end
        end

        PIXEL_DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            state <= PIXEL_ACCEPT;
          end
        end

        PIXEL_ERROR: begin
          if ((tag_valid == 3'd0) & ~fetch_busy) begin
            state       <= PIXEL_ACCEPT;
            pixel_error <= 1'b1;
          end
        end

        PIXEL_ACCEPT: begin
          if (pixel_finish) begin
            state        <= PIXEL_WAIT;
            current_half <= ~current_half;
            pixel_number <= pixel_following;
            pixel_error  <= 1'b0;
          end
        end

        default: begin
          state <= PIXEL_WAIT;
        end
      endcase
    end
  end

  // ==========================================================================
  // Window search
  // ==========================================================================

  // One record per up peak: its window is searched while the previous up
  // peak's eight pairs are issued, so pairs follow each other without a gap.
  logic                  next_valid;
  logic [5:0]            next_index;
  logic [13:0]           next_position;
  logic [15:0]           next_amplitude;
  logic [13:0]           next_window_high;
  logic                  next_window_under;
  logic [PEAK_DEPTH-1:0] next_first;
  logic                  take;

  logic                  low_bound_valid;
  logic [13:0]           low_bound;
  logic                  low_bound_over;
  logic                  start_valid;
  logic [PEAK_DEPTH-1:0] start_mask;

  logic signed [16:0]    window_sum_low;
  logic signed [16:0]    window_sum_high;

  assign fetch_busy    = (|(tag_valid & tag_window)) | low_bound_valid | start_valid;
  assign fetch_request = ((state == PIXEL_READY) | (state == PIXEL_SCORE)) & (fetch_pointer != up_total) & ~fetch_busy & (~next_valid | take);

  assign window_sum_low  = $signed({3'b000, read_word[13:0]}) + 17'(window_low_value);
  assign window_sum_high = $signed({3'b000, read_word[13:0]}) + 17'(window_high_value);

  always_ff @(posedge clk) begin
    if (rst | (state == PIXEL_WAIT)) begin
      fetch_pointer   <= 6'd0;
      low_bound_valid <= 1'b0;
      start_valid     <= 1'b0;
    end else begin
      if (fetch_request & read_granted) begin
        fetch_pointer <= fetch_pointer + 6'd1;
      end
      low_bound_valid <= fetch_arrival;
      start_valid     <= low_bound_valid;
    end
  end

  // bounds in down-list positions, clamped to 0..16383
  always_ff @(posedge clk) begin
    if (fetch_arrival) begin
      next_index        <= tag_index[2];
      next_position     <= read_word[13:0];
      next_amplitude    <= read_word[29:14];
      next_window_high  <= (~window_sum_high[16] & (|window_sum_high[15:14])) ? 14'h3fff : window_sum_high[13:0];
      next_window_under <= window_sum_high[16];
      low_bound         <= window_sum_low[16] ? 14'd0 : window_sum_low[13:0];
      low_bound_over    <= ~window_sum_low[16] & (|window_sum_low[15:14]);
    end
  end

  // parallel compares against every down entry
  always_ff @(posedge clk) begin
    if (low_bound_valid) begin
      for (int d = 0; d < PEAK_DEPTH; d++) begin
        start_mask[d] <= down_present[d] & ~low_bound_over & (down_entry[d][13:0] >= low_bound);
      end
    end
  end

  // First down entry at or above the low bound, one-hot. start_below[d] is
  // the OR of start_mask below d, formed by a log-depth prefix scan.
  logic [PEAK_DEPTH-1:0] start_upto;
  logic [PEAK_DEPTH-1:0] start_below;

  always_comb begin
    start_upto = start_mask;
    for (int level = 0; level < SCAN_LEVELS; level++) begin
      start_upto = start_upto | (start_upto << (1 << level));
    end
    start_below = start_upto << 1;
  end

  always_ff @(posedge clk) begin
    if (rst | (state == PIXEL_WAIT)) begin
      next_valid <= 1'b0;
    end else if (start_valid) begin
      next_valid <= 1'b1;
    end else if (take) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      next_first <= start_mask & ~start_below;
    end
  end

  // ==========================================================================
  // Pair issue
  // ==========================================================================

  logic                  pair_active;
  logic [2:0]            pair_step;
  logic [5:0]            pair_up;
  logic [13:0]           pair_up_position;
  logic [15:0]           pair_up_amplitude;
  logic [13:0]           pair_window_high;
  logic                  pair_window_under;
  logic [PEAK_DEPTH-1:0] pair_down;
  logic                  pair_valid;
  logic                  pair_last;

  assign pair_last  = pair_active & (pair_step == 3'd7);
  assign take       = (state == PIXEL_SCORE) & next_valid & (~pair_active | pair_last);
  assign score_done = (fetch_pointer == up_total) & ~fetch_busy & ~next_valid & (~pair_active | pair_last);

  // pair_down is zero when no start was found or the run left the list.
  assign pair_valid = pair_active & ~pair_window_under & (|(pair_down & down_present));

  always_ff @(posedge clk) begin
    if (rst | (state == PIXEL_WAIT)) begin
      pair_active <= 1'b0;
      pair_step   <= 3'd0;
    end else if (take) begin
      pair_active <= 1'b1;
      pair_step   <= 3'd0;
    end else if (pair_active) begin
      pair_active <= ~pair_last;
      pair_step   <= pair_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pair_up           <= next_index;
      pair_up_position  <= next_position;
      pair_up_amplitude <= next_amplitude;
      pair_window_high  <= next_window_high;
      pair_window_under <= next_window_under;
    end
  end

  // Cleared between up peaks, so that the acceptance can share the read port
  always_ff @(posedge clk) begin
    if (rst | (state == PIXEL_WAIT) | (pair_last & ~take)) begin
      pair_down <= '0;
    end else if (take) begin
      pair_down <= next_first;
    end else if (pair_active) begin
      pair_down <= pair_down << 1;
    end
  end

  // ==========================================================================
  // Entry read
  // ==========================================================================

  logic        candidate_valid;
  logic [5:0]  candidate_up;
  logic [5:0]  candidate_down;
  logic [13:0] candidate_up_position;
  logic [15:0] candidate_up_amplitude;
  logic [13:0] candidate_window_high;
  logic [13:0] candidate_down_position;
  logic [15:0] candidate_down_amplitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_up             <= pair_up;
    candidate_down           <= encode(pair_down);
    candidate_up_position    <= pair_up_position;
    candidate_up_amplitude   <= pair_up_amplitude;
    candidate_window_high    <= pair_window_high;
    candidate_down_position  <= down_read_position;
    candidate_down_amplitude <= down_read_amplitude;
  end

  // ==========================================================================
  // Pair entry
  // ==========================================================================

  logic        entry_valid;
  logic [5:0]  entry_up;
  logic [5:0]  entry_down;
  logic [14:0] entry_difference;
  logic [15:0] entry_up_amplitude;
  logic [15:0] entry_down_amplitude;

  // upper window edge
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= candidate_valid & (candidate_down_position <= candidate_window_high);
    end
  end

  always_ff @(posedge clk) begin
    entry_up             <= candidate_up;
    entry_down           <= candidate_down;
    entry_difference     <= 15'({1'b0, candidate_down_position} - {1'b0, candidate_up_position});
    entry_up_amplitude   <= candidate_up_amplitude;
    entry_down_amplitude <= candidate_down_amplitude;
  end

  // ==========================================================================
  // Gate bounds
  // ==========================================================================

  // |f_down - f_up - 2 f_const| <= 2 CG becomes lo <= f_const <= hi with
  // lo = ceil((f_down - f_up - 2 CG) / 2) and hi = floor((f_down - f_up + 2 CG) / 2).
  logic signed [18:0] gate_sum_low;
  logic signed [18:0] gate_sum_high;
  logic signed [17:0] gate_half_low;
  logic signed [17:0] gate_half_high;

  logic               bounds_valid;
  logic [5:0]         bounds_up;
  logic [5:0]         bounds_down;
  logic [14:0]        bounds_difference;
  logic [15:0]        bounds_up_amplitude;
  logic [15:0]        bounds_down_amplitude;
  logic [13:0]        bounds_low;
  logic [13:0]        bounds_high;
  logic               bounds_empty;

  assign gate_sum_low   = 19'($signed(entry_difference)) + gate_low_offset;
  assign gate_sum_high  = 19'($signed(entry_difference)) + gate_high_offset;
  assign gate_half_low  = 18'(gate_sum_low >>> 1);
  assign gate_half_high = 18'(gate_sum_high >>> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      bounds_valid <= 1'b0;
    end else begin
      bounds_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    bounds_up             <= entry_up;
    bounds_down           <= entry_down;
    bounds_difference     <= entry_difference;
    bounds_up_amplitude   <= entry_up_amplitude;
    bounds_down_amplitude <= entry_down_amplitude;
    bounds_low            <= gate_half_low[17] ? 14'd0 : gate_half_low[13:0];
    bounds_high           <= (|gate_half_high[16:14]) ? 14'h3fff : gate_half_high[13:0];
    bounds_empty          <= (~gate_half_low[17] & (|gate_half_low[16:14])) | gate_half_high[17];
  end

  // ==========================================================================
  // Gate mask
  // ==========================================================================

  logic [PEAK_DEPTH-1:0] gate_mask;
  logic [5:0]            mask_up;
  logic [5:0]            mask_down;
  logic [14:0]           mask_difference;
  logic [15:0]           mask_largest;
  logic [15:0]           mask_smallest;

  always_ff @(posedge clk) begin
    for (int c = 0; c < PEAK_DEPTH; c++) begin
      gate_mask[c] <= bounds_valid & ~bounds_empty & const_present[c] & (const_entry[c][13:0] >= bounds_low) & (const_entry[c][13:0] <= bounds_high);
    end
  end

  always_ff @(posedge clk) begin
    mask_up         <= bounds_up;
    mask_down       <= bounds_down;
    mask_difference <= bounds_difference;
    if (bounds_down_amplitude > bounds_up_amplitude) begin
      mask_largest  <= bounds_down_amplitude;
      mask_smallest <= bounds_up_amplitude;
    end else begin
      mask_largest  <= bounds_up_amplitude;
      mask_smallest <= bounds_down_amplitude;
    end
  end

  // ==========================================================================
  // Lane select
  // ==========================================================================

  // First four set bits of the gate mask. seen[c] counts the set bits below c
  // as a thermometer saturated at four, formed by a log-depth prefix scan.
  function automatic logic [3:0] thermometer_add(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] total;
    total[0] = a[0] | b[0];
    total[1] = a[1] | b[1] | (a[0] & b[0]);
    total[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    total[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return total;
  endfunction

  logic [3:0]            upto  [PEAK_DEPTH];
  logic [3:0]            lower [PEAK_DEPTH];
  logic [3:0]            seen  [PEAK_DEPTH];
  logic [PEAK_DEPTH-1:0] lane_pick [4];

  always_comb begin
    for (int c = 0; c < PEAK_DEPTH; c++) begin
      upto[c] = {3'b000, gate_mask[c]};
    end
    for (int level = 0; level < SCAN_LEVELS; level++) begin
      for (int c = 0; c < PEAK_DEPTH; c++) begin
        lower[c] = upto[c];
      end
      for (int c = 0; c < PEAK_DEPTH; c++) begin
        if (c >= (1 << level)) begin
          upto[c] = thermometer_add(lower[c], lower[c - (1 << level)]);
        end
      end
    end
    seen[0] = 4'd0;
    for (int c = 1; c < PEAK_DEPTH; c++) begin
      seen[c] = upto[c - 1];
    end
  end

  always_comb begin
    for (int c = 0; c < PEAK_DEPTH; c++) begin
      lane_pick[0][c] = gate_mask[c] & ~seen[c][0];
      lane_pick[1][c] = gate_mask[c] & seen[c][0] & ~seen[c][1];
      lane_pick[2][c] = gate_mask[c] & seen[c][1] & ~seen[c][2];
      lane_pick[3][c] = gate_mask[c] & seen[c][2] & ~seen[c][3];
    end
  end

  logic [3:0]            lane_in_valid;
  logic [PEAK_DEPTH-1:0] lane_in_select [4];
  logic [5:0]            select_up;
  logic [5:0]            select_down;
  logic [14:0]           select_difference;
  logic [15:0]           select_largest;
  logic [15:0]           select_smallest;
  logic [15:0]           select_spread;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_in_valid <= 4'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        lane_in_valid[j] <= |lane_pick[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      lane_in_select[j] <= lane_pick[j];
    end
    select_up         <= mask_up;
    select_down       <= mask_down;
    select_difference <= mask_difference;
    select_largest    <= mask_largest;
    select_smallest   <= mask_smallest;
    select_spread     <= mask_largest - mask_smallest;
  end

  // ==========================================================================
  // Lanes and min tree
  // ==========================================================================

  logic [3:0]  lane_out_valid;
  logic [63:0] lane_out_score;
  logic [23:0] lane_out_index;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    pts_lane u_lane (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .weight_range       (range_weight),
      .weight_amplitude   (amplitude_weight),
      .in_valid           (lane_in_valid[j]),
      .in_difference      (select_difference),
      .in_const_position  (lane_const_entry[j][13:0]),
      .in_pair_largest    (select_largest),
      .in_pair_smallest   (select_smallest),
      .in_pair_spread     (select_spread),
      .in_const_amplitude (lane_const_entry[j][29:14]),
      .in_const_index     (encode(lane_in_select[j])),
      .out_valid          (lane_out_valid[j]),
      .out_score          (lane_out_score[16 * j +: 16]),
      .out_const_index    (lane_out_index[6 * j +: 6])
    );
  end

  // (u, d) of the pair beside the lanes and the min tree, with one-hot
  // copies for the claim tables in the min-tree stage
  logic [11:0]           pair_tag [5];
  logic [PEAK_DEPTH-1:0] best_up_select;
  logic [PEAK_DEPTH-1:0] best_down_select;

  always_ff @(posedge clk) begin
    pair_tag[0] <= {select_up, select_down};
    for (int k = 1; k < 5; k++) begin
      pair_tag[k] <= pair_tag[k - 1];
    end
    best_up_select   <= decode(pair_tag[3][11:6]);
    best_down_select <= decode(pair_tag[3][5:0]);
  end

  logic                  best_valid;
  logic [15:0]           best_score;
  logic [5:0]            best_const;
  logic [PEAK_DEPTH-1:0] best_const_select;

  pts_min_tree #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_min_tree (
    .clk               (clk),
    .rst               (rst),
    .lane_valid        (lane_out_valid),
    .lane_score        (lane_out_score),
    .lane_const_index  (lane_out_index),
    .best_valid        (best_valid),
    .best_score        (best_score),
    .best_const_index  (best_const),
    .best_const_select (best_const_select)
  );

  // ==========================================================================
  // Claim tables
  // ==========================================================================

  logic [5:0]            best_up;
  logic [5:0]            best_down;
  logic                  claim_clear;
  logic [PEAK_DEPTH-1:0] issue_select;
  logic [PEAK_DEPTH-1:0] accept_down_select;
  logic [PEAK_DEPTH-1:0] accept_const_select;
  logic [28:0]           claim_entry_up;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0]           claim_entry_down;
  logic [28:0]           claim_entry_const;
  /* verilator lint_on UNUSEDSIGNAL */

  assign best_up   = pair_tag[4][11:6];
  assign best_down = pair_tag[4][5:0];

  pts_claim_table #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_claim_up (
    .clk             (clk),
    .rst             (rst),
    .clear           (claim_clear),
    .claim_valid     (best_valid),
    .claim_select    (best_up_select),
    .claim_score     (best_score),
    .claim_partner_a (best_down),
    .claim_partner_b (best_const),
    .read_select     (issue_select),
    .read_entry      (claim_entry_up)
  );

  pts_claim_table #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_claim_down (
    .clk             (clk),
    .rst             (rst),
    .clear           (claim_clear),
    .claim_valid     (best_valid),
    .claim_select    (best_down_select),
    .claim_score     (best_score),
    .claim_partner_a (best_up),
    .claim_partner_b (best_const),
    .read_select     (accept_down_select),
    .read_entry      (claim_entry_down)
  );

  pts_claim_table #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_claim_const (
    .clk             (clk),
    .rst             (rst),
    .clear           (claim_clear),
    .claim_valid     (best_valid),
    .claim_select    (best_const_select),
    .claim_score     (best_score),
    .claim_partner_a (best_up),
    .claim_partner_b (best_down),
    .read_select     (accept_const_select),
    .read_entry      (claim_entry_const)
  );

  // ==========================================================================
  // Acceptance reads
  // ==========================================================================

  // Issue reads the up peak from the macro, the next cycle reads its claim,
  // the cycle after reads the claims and list entries it names, and the
  // item is offered when the macro data lands. A refused item rewinds the
  // issue to its own index and drops everything behind it.
  logic                  accept_issued;
  logic                  issue_valid;
  logic                  issue_trailer;
  logic [5:0]            issue_index;
  logic                  lookup_valid;
  logic                  lookup_trailer;
  logic [5:0]            lookup_index;
  logic [28:0]           lookup_claim;
  logic                  offer_valid;
  logic                  offer_trailer;
  logic [5:0]            offer_index;
  logic                  rewind;
  logic                  accept_take;

  assign accept_request = (state == PIXEL_ACCEPT) & ~accept_issued & ~rewind & (accept_pointer != up_total);
  assign accept_valid   = offer_valid & (offer_trailer | read_arrived);
  assign accept_take    = accept_valid & accept_ready;
  assign rewind         = offer_valid & ~accept_take;
  assign pixel_finish   = accept_take & offer_trailer;

  always_ff @(posedge clk) begin
    if (rst | (state != PIXEL_ACCEPT)) begin
      accept_pointer    <= 6'd0;
      accept_issued     <= 1'b0;
      issue_valid       <= 1'b0;
      lookup_valid      <= 1'b0;
      offer_valid       <= 1'b0;
    end else if (rewind) begin
      accept_pointer    <= offer_trailer ? up_total : offer_index;
      accept_issued     <= 1'b0;
      issue_valid       <= 1'b0;
      lookup_valid      <= 1'b0;
      offer_valid       <= 1'b0;
    end else begin
      issue_valid <= 1'b0;
      if (accept_request & read_granted) begin
        accept_pointer <= accept_pointer + 6'd1;
        issue_valid    <= 1'b1;
      end else if (~accept_issued & (accept_pointer == up_total)) begin
        accept_issued <= 1'b1;
        issue_valid   <= 1'b1;
      end
      lookup_valid <= issue_valid;
      offer_valid  <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_trailer       <= accept_pointer == up_total;
    issue_index         <= accept_pointer;
    issue_select        <= decode(accept_pointer);
    lookup_trailer      <= issue_trailer;
    lookup_index        <= issue_index;
    lookup_claim        <= claim_entry_up;
    accept_down_select  <= decode(claim_entry_up[11:6]) & {PEAK_DEPTH{state == PIXEL_ACCEPT}};
    accept_const_select <= decode(claim_entry_up[5:0]) & {PEAK_DEPTH{state == PIXEL_ACCEPT}};
    offer_trailer       <= lookup_trailer;
    offer_index         <= lookup_index;
  end

  always_ff @(posedge clk) begin
    accept_claim_up       <= lookup_claim;
    accept_claim_down     <= {claim_entry_down[28], claim_entry_down[11:0]};
    accept_claim_const    <= {claim_entry_const[28], claim_entry_const[11:0]};
    accept_down_position  <= down_read_position;
    accept_down_amplitude <= down_read_amplitude;
  end

  // The pair and lane selects are all zero once scoring has drained and the
  // acceptance selects are zero outside acceptance, so the ports merge by OR.
  always_comb begin
    for (int j = 1; j < 4; j++) begin
      const_read_select[j] = lane_in_select[j];
    end
    const_read_select[0] = lane_in_select[0] | accept_const_select;
    down_read_select     = pair_down | accept_down_select;
  end

  assign accept_const_position = lane_const_entry[0][13:0];
  assign accept_trailer        = offer_trailer;
  assign accept_up_index       = offer_index;
  assign accept_up_position    = read_word[13:0];
  assign accept_up_amplitude   = read_word[29:14];
  assign accept_pixel          = pixel_number;
  assign accept_count_up       = up_total;
  assign accept_count_down     = pixel_error ? 6'd0 : down_total;
  assign accept_count_const    = pixel_error ? 6'd0 : const_total;
  assign accept_error          = pixel_error;
  assign accept_overflow       = pixel_error ? 3'd0 : segment_overflow[current_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_clear <= 1'b0;
    end else begin
      claim_clear <= pixel_finish;
    end
  end

  // ==========================================================================
  // Interface checks
  // ==========================================================================

  logic claim_in_flight;

  assign claim_in_flight = candidate_valid | entry_valid | bounds_valid | (|gate_mask) | (|lane_in_valid) | (|lane_out_valid) | best_valid;

  always_ff @(posedge clk) begin
    if (~rst) begin
      // writer events: one per list, constant writes only while claimed
      assert (~list_done | (list_done_segment != 2'd3));
      assert (~list_done | (list_done_segment == 2'd3) | ~segment_done[list_done_half][list_done_segment]);
      assert (~list_done | (list_done_count <= 6'(PEAK_DEPTH)));
      assert (~const_write_enable | ~const_list_free);
      assert (~const_write_enable | (const_write_index < 6'(PEAK_DEPTH)));

      // macro data lands with the read that asked for it
      assert (~tag_valid[2] | read_arrived);
      assert (~offer_valid | offer_trailer | read_arrived);

      // no writer uses the pixel's macro once its constant list is done
      assert (~(fetch_request & (state == PIXEL_SCORE)) | peak_read_grant[current_half]);
      assert (~accept_request | peak_read_grant[current_half]);

      // the first claim-table read comes after the last claim write
      assert (~issue_valid | ~claim_in_flight);

      // shared register-file read ports never see two selects
      assert (~(|pair_down) | ~(|accept_down_select));
      assert (~(|lane_in_select[0]) | ~(|accept_const_select));
    end
  end

endmodule
