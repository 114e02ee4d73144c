// ============================================================================
// pts_cfar.sv  CA-CFAR detector with peak interpolation
// ============================================================================

module pts_cfar (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [5:0]   segment_full,
  input  logic [1:0]   pixel_aborted,
  input  logic [15:0]  cfar_scale,
  input  logic         const_list_free,
  output logic         const_list_claim,
  output logic [5:0]   read_enable,
  output logic [7:0]   read_address,
  input  logic [383:0] read_data,
  output logic [1:0]   peak_valid,
  output logic [91:0]  peak_entry,
  output logic         segment_begin,
  output logic         segment_end,
  output logic         pixel_abort,
  output logic         event_half,
  output logic [1:0]   event_segment
);

  // An abort travels as far as a read issued in the same cycle would, which
  // keeps it behind the previous segment's end and ahead of the next begin.
  // The datapath clock runs on for DRAIN_CYCLES after the last read or abort,
  // which empties the pipeline and the abort line.
  localparam int ABORT_DELAY  = 16;
  localparam int DRAIN_CYCLES = 17;

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  logic       position_half;
  logic [1:0] position_segment;
  logic       reading;
  logic       active_half;
  logic [1:0] active_segment;
  logic [1:0] release_wait;
  logic       abort_issue;
  logic       abort_issue_half;
  logic [4:0] drain_count;
  logic       busy;

  logic       last_read;
  logic       decide;
  logic [2:0] target;
  logic       target_full;
  logic       target_ready;
  logic       constant_allowed;
  logic       start;
  logic       abort;
  logic       pixel_leave;
  logic [1:0] half_clear;

  assign last_read        = reading & (read_address == 8'd255);
  assign decide           = ~reading | last_read;
  assign target           = position_half ? 3'd3 + {1'b0, position_segment} : {1'b0, position_segment};
  assign target_full      = segment_full[target];
  assign target_ready     = ~release_wait[position_half];
  assign constant_allowed = (position_segment != 2'd2) | const_list_free;
  assign start            = decide & target_ready & target_full & constant_allowed;
  assign abort            = decide & target_ready & ~target_full & pixel_aborted[position_half];
  assign pixel_leave      = abort | (start & (position_segment == 2'd2));

  // A half is entered again only after all its flags have been seen clear.
  // An aborted pixel keeps its flags until the association releases the
  // half, and they would otherwise be taken for the next pixel there.
  assign half_clear[0] = ~(|segment_full[2:0]) & ~pixel_aborted[0];
  assign half_clear[1] = ~(|segment_full[5:3]) & ~pixel_aborted[1];

  // segment order
  always_ff @(posedge clk) begin
    if (rst) begin
      position_half    <= 1'b0;
      position_segment <= 2'd0;
    end else if (pixel_leave) begin
      position_half    <= ~position_half;
      position_segment <= 2'd0;
    end else if (start) begin
      position_segment <= position_segment + 2'd1;
    end
  end

  // release interlock
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) begin
        release_wait[h] <= 1'b0;
      end else if (pixel_leave & (position_half == h[0])) begin
        release_wait[h] <= 1'b1;
      end else if (half_clear[h]) begin
        release_wait[h] <= 1'b0;
      end
    end
  end

  // read port
  always_ff @(posedge clk) begin
    if (rst) begin
      reading      <= 1'b0;
      read_enable  <= 6'd0;
      read_address <= 8'd0;
    end else begin
      reading <= start | (reading & ~last_read);
      if (start) begin
        read_enable <= 6'd1 << target;
      end else if (last_read) begin
        read_enable <= 6'd0;
      end
      if (reading) begin
        read_address <= read_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_half    <= 1'b0;
      active_segment <= 2'd0;
    end else if (start) begin
      active_half    <= position_half;
      active_segment <= position_segment;
    end
  end

  // constant list claim and abort
  always_ff @(posedge clk) begin
    if (rst) begin
      const_list_claim <= 1'b0;
      abort_issue      <= 1'b0;
      abort_issue_half <= 1'b0;
    end else begin
      const_list_claim <= start & (position_segment == 2'd2);
      abort_issue      <= abort;
      abort_issue_half <= position_half;
    end
  end

  // datapath activity
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 5'd0;
    end else if (start | abort | reading) begin
      drain_count <= 5'(DRAIN_CYCLES);
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign busy = (drain_count != 5'd0);

  // ==========================================================================
  // Datapath clock gate
  // ==========================================================================

  logic datapath_clk;

  pts_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | rst),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // ==========================================================================
  // Beat line
  // ==========================================================================

  // read_line[2] is high in the cycle in which a read_data is valid
  logic [2:0]  read_line;
  logic [63:0] arriving;
  logic        arriving_valid;
  logic [63:0] beat_line [10];
  logic [7:0]  beat_valid;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      read_line <= 3'd0;
    end else begin
      read_line <= {read_line[1:0], |read_enable};
    end
  end

  // Every buffer holds its read_data at zero outside the valid cycle.
  always_comb begin
    arriving = 64'd0;
    for (int j = 0; j < 6; j++) begin
      arriving = arriving | read_data[64*j +: 64];
    end
  end

  assign arriving_valid = read_line[2];

  always_ff @(posedge datapath_clk) begin
    beat_line[0] <= arriving;
    for (int j = 1; j < 10; j++) begin
      beat_line[j] <= beat_line[j-1];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      beat_valid <= 8'd0;
    end else begin
      beat_valid <= {beat_valid[6:0], arriving_valid};
    end
  end

  // Beat indices within the segment. A segment is always read as 256
  // consecutive beats, so each counter wraps to 0 on the next segment's first
  // beat.
  logic [7:0] lead_index;
  logic [7:0] trail_index;
  logic [7:0] decision_index;
  logic [7:0] decision_index_next;

  assign decision_index_next = decision_index + 8'd1;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      lead_index     <= 8'hff;
      trail_index    <= 8'hff;
      decision_index <= 8'hff;
    end else begin
      if (arriving_valid) begin
        lead_index <= lead_index + 8'd1;
      end
      if (beat_valid[4]) begin
        trail_index <= trail_index + 8'd1;
      end
      if (beat_valid[6]) begin
        decision_index <= decision_index_next;
      end
    end
  end

  // edge flags of the beat under decision, decoded one cycle ahead
  logic decision_first;
  logic decision_last;
  logic left_whole;
  logic left_part;
  logic right_whole;
  logic right_part;

  always_ff @(posedge datapath_clk) begin
    if (beat_valid[6]) begin
      decision_first <= (decision_index_next == 8'd0);
      decision_last  <= (decision_index_next == 8'd255);
      left_whole     <= (decision_index_next > 8'd4);
      left_part      <= (decision_index_next == 8'd4);
      right_whole    <= (decision_index_next < 8'd251);
      right_part     <= (decision_index_next == 8'd251);
    end
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  // Two 16-cell sliding sums run five beats apart. The leading one ends at
  // the newest beat and gives the right windows, the trailing one gives the
  // left windows of the beat under decision. Each adds the prefix sums of
  // the beat entering the window and subtracts those of the beat leaving it.
  // The trailing window enters the beat one line position further on, which
  // is the beat that left the leading window a cycle earlier.
  function automatic logic [71:0] prefix_sums(input logic [63:0] beat);
    logic [17:0] low_pair;
    logic [17:0] high_pair;
    low_pair  = 18'(beat[15:0]) + 18'(beat[31:16]);
    high_pair = 18'(beat[47:32]) + 18'(beat[63:48]);
    prefix_sums[17:0]  = 18'(beat[15:0]);
    prefix_sums[35:18] = low_pair;
    prefix_sums[53:36] = low_pair + 18'(beat[47:32]);
    prefix_sums[71:54] = low_pair + high_pair;
  endfunction

  logic [71:0] lead_entering;
  logic [71:0] lead_leaving;
  logic [71:0] trail_entering;
  logic [71:0] trail_leaving;
  logic [19:0] lead_window [4];
  logic [19:0] trail_window [4];
  logic [19:0] lead_window_previous [4];
  logic [19:0] trail_window_previous [4];
  logic [19:0] lead_base;
  logic [19:0] trail_base;
  logic [19:0] lead_window_next [4];
  logic [19:0] trail_window_next [4];

  // cells before the segment's first beat count as zero
  always_ff @(posedge datapath_clk) begin
    lead_entering  <= prefix_sums(beat_line[0]);
    lead_leaving   <= (lead_index < 8'd4) ? 72'd0 : prefix_sums(beat_line[4]);
    trail_entering <= prefix_sums(beat_line[5]);
    trail_leaving  <= (trail_index < 8'd4) ? 72'd0 : prefix_sums(beat_line[9]);
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      lead_window_next[r]  = lead_base + 20'(lead_entering[18*r +: 18]) - 20'(lead_leaving[18*r +: 18]);
      trail_window_next[r] = trail_base + 20'(trail_entering[18*r +: 18]) - 20'(trail_leaving[18*r +: 18]);
    end
  end

  // The base is a copy of the whole window, cleared ahead of a segment's
  // first beat. Clearing it at the register input keeps the restart flag off
  // the start of the adders.
  always_ff @(posedge datapath_clk) begin
    lead_base  <= (lead_index == 8'd0) ? 20'd0 : lead_window_next[3];
    trail_base <= (trail_index == 8'd0) ? 20'd0 : trail_window_next[3];
    for (int r = 0; r < 4; r++) begin
      lead_window[r]           <= lead_window_next[r];
      trail_window[r]          <= trail_window_next[r];
      lead_window_previous[r]  <= lead_window[r];
      trail_window_previous[r] <= trail_window[r];
    end
  end

  // ==========================================================================
  // Decision: edge rule, window sums, local maxima
  // ==========================================================================

  logic        decision_valid;
  logic [19:0] left_sum [4];
  logic [19:0] right_sum [4];
  logic        left_valid [4];
  logic        right_valid [4];
  logic [20:0] window_sum [4];
  logic [15:0] magnitude [6];
  logic [3:0]  local_maximum;

  assign decision_valid = beat_valid[7];

  // windows of cell 4k+r
  assign right_sum[0] = lead_window_previous[2];
  assign right_sum[1] = lead_window_previous[3];
  assign right_sum[2] = lead_window[0];
  assign right_sum[3] = lead_window[1];
  assign left_sum[0]  = trail_window_previous[1];
  assign left_sum[1]  = trail_window_previous[2];
  assign left_sum[2]  = trail_window_previous[3];
  assign left_sum[3]  = trail_window[0];

  // cells 4k-1 to 4k+4
  assign magnitude[0] = beat_line[8][63:48];
  assign magnitude[1] = beat_line[7][15:0];
  assign magnitude[2] = beat_line[7][31:16];
  assign magnitude[3] = beat_line[7][47:32];
  assign magnitude[4] = beat_line[7][63:48];
  assign magnitude[5] = beat_line[6][15:0];

  // The edge flags choose among L + R, 2L and 2R after the adder, so their
  // fan-out runs beside the carry chain instead of ahead of it. A cell never
  // lacks both windows.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      left_valid[r]  = left_whole | (left_part & (r >= 2));
      right_valid[r] = right_whole | (right_part & (r <= 1));
      if (left_valid[r] & right_valid[r]) begin
        window_sum[r] = {1'b0, left_sum[r]} + {1'b0, right_sum[r]};
      end else if (left_valid[r]) begin
        window_sum[r] = {left_sum[r], 1'b0};
      end else begin
        window_sum[r] = {right_sum[r], 1'b0};
      end
      local_maximum[r] = decision_valid
                       & (magnitude[r+1] > magnitude[r])
                       & (magnitude[r+1] >= magnitude[r+2]);
    end
    if (decision_first) begin
      local_maximum[0] = 1'b0;
    end
    if (decision_last) begin
      local_maximum[3] = 1'b0;
    end
  end

  // ==========================================================================
  // Candidate selection
  // ==========================================================================

  logic [20:0] selection_sum [4];
  logic [3:0]  selection_maximum;
  logic [7:0]  selection_beat;
  logic        selection_first;
  logic        selection_last;
  logic [15:0] selection_magnitude [6];

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      selection_maximum <= 4'd0;
      selection_first   <= 1'b0;
      selection_last    <= 1'b0;
    end else begin
      selection_maximum <= local_maximum;
      selection_first   <= decision_valid & decision_first;
      selection_last    <= decision_valid & decision_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int r = 0; r < 4; r++) begin
      selection_sum[r] <= window_sum[r];
    end
    selection_beat <= decision_index;
  end

  // the same six cells, one line position further on
  assign selection_magnitude[0] = beat_line[9][63:48];
  assign selection_magnitude[1] = beat_line[8][15:0];
  assign selection_magnitude[2] = beat_line[8][31:16];
  assign selection_magnitude[3] = beat_line[8][47:32];
  assign selection_magnitude[4] = beat_line[8][63:48];
  assign selection_magnitude[5] = beat_line[7][15:0];

  // At most two local maxima share a beat, never adjacent, so the upper
  // candidate can only sit at offset 2 or 3.
  logic       lower_found;
  logic       upper_found;
  logic [1:0] lower_offset;
  logic [1:0] upper_offset;

  always_comb begin
    lower_found = |selection_maximum;
    upper_found = (selection_maximum[0] & (selection_maximum[2] | selection_maximum[3]))
                | (selection_maximum[1] & selection_maximum[3]);
    if (selection_maximum[0]) begin
      lower_offset = 2'd0;
    end else if (selection_maximum[1]) begin
      lower_offset = 2'd1;
    end else if (selection_maximum[2]) begin
      lower_offset = 2'd2;
    end else begin
      lower_offset = 2'd3;
    end
    upper_offset = selection_maximum[2] ? 2'd2 : 2'd3;
  end

  // ==========================================================================
  // Stage C: candidates
  // ==========================================================================

  logic        candidate_valid [2];
  logic [1:0]  candidate_offset [2];
  logic [20:0] candidate_sum [2];
  logic [15:0] candidate_previous [2];
  logic [15:0] candidate_center [2];
  logic [15:0] candidate_next [2];
  logic [7:0]  candidate_beat;
  logic        candidate_first;
  logic        candidate_last;
  logic [7:0]  scale;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      candidate_valid[0] <= 1'b0;
      candidate_valid[1] <= 1'b0;
      candidate_first    <= 1'b0;
      candidate_last     <= 1'b0;
    end else begin
      candidate_valid[0] <= lower_found;
      candidate_valid[1] <= upper_found;
      candidate_first    <= selection_first;
      candidate_last     <= selection_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    candidate_offset[0]   <= lower_offset;
    candidate_offset[1]   <= upper_offset;
    candidate_sum[0]      <= selection_sum[lower_offset];
    candidate_sum[1]      <= selection_sum[upper_offset];
    candidate_previous[0] <= selection_magnitude[3'(lower_offset)];
    candidate_previous[1] <= selection_magnitude[3'(upper_offset)];
    candidate_center[0]   <= selection_magnitude[3'(lower_offset) + 3'd1];
    candidate_center[1]   <= selection_magnitude[3'(upper_offset) + 3'd1];
    candidate_next[0]     <= selection_magnitude[3'(lower_offset) + 3'd2];
    candidate_next[1]     <= selection_magnitude[3'(upper_offset) + 3'd2];
    candidate_beat        <= selection_beat;
  end

  // Scale of the half being processed, loaded as the segment's first beat
  // leaves the selection stage. The previous segment's last candidates take
  // their products in that cycle, still with the old scale.
  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      scale <= 8'd0;
    end else if (selection_first) begin
      scale <= active_half ? cfar_scale[15:8] : cfar_scale[7:0];
    end
  end

  // ==========================================================================
  // Stage D: threshold products, SNR, interpolation operands
  // ==========================================================================

  // SCALE * S is formed as two 4 x 21 products that stage E adds.
  logic        measure_valid [2];
  logic [24:0] measure_product_low [2];
  logic [24:0] measure_product_high [2];
  logic [15:0] measure_center [2];
  logic [15:0] measure_snr [2];
  logic [15:0] measure_numerator [2];
  logic [16:0] measure_curvature [2];
  logic        measure_rising [2];
  logic [9:0]  measure_cell [2];
  logic [9:0]  measure_cell_below [2];
  logic        measure_first;
  logic        measure_last;

  logic [15:0] noise_mean [2];
  logic [16:0] excess [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      noise_mean[s] = candidate_sum[s][20:5];
      excess[s]     = {1'b0, candidate_center[s]} - {1'b0, noise_mean[s]};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      measure_valid[0] <= 1'b0;
      measure_valid[1] <= 1'b0;
      measure_first    <= 1'b0;
      measure_last     <= 1'b0;
    end else begin
      measure_valid[0] <= candidate_valid[0];
      measure_valid[1] <= candidate_valid[1];
      measure_first    <= candidate_first;
      measure_last     <= candidate_last;
    end
  end

  // b = 2c - p - n stays below 2^17 because c is at most 65535.
  always_ff @(posedge datapath_clk) begin
    for (int s = 0; s < 2; s++) begin
      measure_product_low[s]  <= 25'(scale[3:0]) * 25'(candidate_sum[s]);
      measure_product_high[s] <= 25'(scale[7:4]) * 25'(candidate_sum[s]);
      measure_center[s]       <= candidate_center[s];
      measure_snr[s]          <= excess[s][16] ? 16'd0 : excess[s][15:0];
      measure_rising[s]       <= candidate_next[s] >= candidate_previous[s];
      measure_cell[s]         <= {candidate_beat, candidate_offset[s]};
      measure_cell_below[s]   <= {candidate_beat, candidate_offset[s]} - 10'd1;
      measure_curvature[s]    <= {candidate_center[s], 1'b0}
                               - {1'b0, candidate_previous[s]}
                               - {1'b0, candidate_next[s]};
      if (candidate_next[s] >= candidate_previous[s]) begin
        measure_numerator[s] <= candidate_next[s] - candidate_previous[s];
      end else begin
        measure_numerator[s] <= candidate_previous[s] - candidate_next[s];
      end
    end
  end

  // ==========================================================================
  // Stage E: threshold and interpolation quotient
  // ==========================================================================

  // q = floor(8a/b) lies in 0..8 because a <= b at a local maximum, so q is
  // counted from the eight comparisons of 8a with 1b to 8b.
  logic        threshold_pass [2];
  logic [3:0]  quotient [2];

  always_comb begin
    logic [28:0] product;
    logic [19:0] numerator;
    logic [19:0] multiple [1:8];
    logic [8:1]  reached;
    for (int s = 0; s < 2; s++) begin
      product = {measure_product_high[s], 4'd0} + 29'(measure_product_low[s]);
      threshold_pass[s] = measure_valid[s] & ({4'd0, measure_center[s], 9'd0} > product);
      numerator   = {1'b0, measure_numerator[s], 3'd0};
      multiple[1] = 20'(measure_curvature[s]);
      multiple[2] = {2'd0, measure_curvature[s], 1'b0};
      multiple[4] = {1'b0, measure_curvature[s], 2'd0};
      multiple[8] = {measure_curvature[s], 3'd0};
      multiple[3] = multiple[2] + multiple[1];
      multiple[5] = multiple[4] + multiple[1];
      multiple[6] = {multiple[3][18:0], 1'b0};
      multiple[7] = multiple[8] - multiple[1];
      for (int m = 1; m <= 8; m++) begin
        reached[m] = (numerator >= multiple[m]);
      end
      quotient[s][3] = reached[8];
      quotient[s][2] = reached[4] & ~reached[8];
      quotient[s][1] = (reached[2] & ~reached[4]) | (reached[6] & ~reached[8]);
      quotient[s][0] = (reached[1] & ~reached[2])
                     | (reached[3] & ~reached[4])
                     | (reached[5] & ~reached[6])
                     | (reached[7] & ~reached[8]);
    end
  end

  logic        refined_pass [2];
  logic [15:0] refined_center [2];
  logic [15:0] refined_snr [2];
  logic [3:0]  refined_quotient [2];
  logic        refined_rising [2];
  logic [9:0]  refined_cell [2];
  logic [9:0]  refined_cell_below [2];
  logic        refined_first;
  logic        refined_last;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      refined_pass[0] <= 1'b0;
      refined_pass[1] <= 1'b0;
      refined_first   <= 1'b0;
      refined_last    <= 1'b0;
    end else begin
      refined_pass[0] <= threshold_pass[0];
      refined_pass[1] <= threshold_pass[1];
      refined_first   <= measure_first;
      refined_last    <= measure_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int s = 0; s < 2; s++) begin
      refined_center[s]     <= measure_center[s];
      refined_snr[s]        <= measure_snr[s];
      refined_quotient[s]   <= quotient[s];
      refined_rising[s]     <= measure_rising[s];
      refined_cell[s]       <= measure_cell[s];
      refined_cell_below[s] <= measure_cell_below[s];
    end
  end

  // ==========================================================================
  // Stage F: position, compaction and output
  // ==========================================================================

  logic [13:0] position [2];
  logic [45:0] refined_entry [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (refined_rising[s] | (refined_quotient[s] == 4'd0)) begin
        position[s] = {refined_cell[s], refined_quotient[s]};
      end else begin
        position[s] = {refined_cell_below[s], 4'd0 - refined_quotient[s]};
      end
      refined_entry[s] = {refined_snr[s], refined_center[s], position[s]};
    end
  end

  logic       output_half;
  logic [1:0] output_segment;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      peak_valid    <= 2'd0;
      segment_begin <= 1'b0;
      segment_end   <= 1'b0;
    end else begin
      peak_valid[0] <= refined_pass[0] | refined_pass[1];
      peak_valid[1] <= refined_pass[0] & refined_pass[1];
      segment_begin <= refined_first;
      segment_end   <= refined_last;
    end
  end

  // Slot 0 takes the upper peak when the lower candidate failed. The select
  // is a register, so the threshold compare stays off the 46-bit fan-out.
  always_ff @(posedge datapath_clk) begin
    peak_entry[45:0]  <= refined_pass[0] ? refined_entry[0] : refined_entry[1];
    peak_entry[91:46] <= refined_entry[1];
  end

  // ==========================================================================
  // Segment and abort events
  // ==========================================================================

  logic [ABORT_DELAY-1:0] abort_line;
  logic [ABORT_DELAY-1:0] abort_line_half;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      abort_line <= '0;
    end else begin
      abort_line <= {abort_line[ABORT_DELAY-2:0], abort_issue};
    end
  end

  always_ff @(posedge datapath_clk) begin
    abort_line_half <= {abort_line_half[ABORT_DELAY-2:0], abort_issue_half};
  end

  assign pixel_abort = abort_line[ABORT_DELAY-1];

  // The read sequencer still holds the segment when its first beat leaves,
  // because a segment takes 256 cycles to read.
  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      output_half    <= 1'b0;
      output_segment <= 2'd0;
    end else if (abort_line[ABORT_DELAY-2]) begin
      output_half    <= abort_line_half[ABORT_DELAY-2];
    end else if (refined_first) begin
      output_half    <= active_half;
      output_segment <= active_segment;
    end
  end

  assign event_half    = output_half;
  assign event_segment = output_segment;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // the clock stops only with the datapath empty
  always @(posedge clk) begin
    if (~rst) begin
      assert (busy | ((peak_valid == 2'd0) & ~segment_begin & ~segment_end & ~pixel_abort));
      assert (~(segment_begin & segment_end) & ~(pixel_abort & (segment_begin | segment_end)));
      assert (peak_valid != 2'b10);
    end
  end

endmodule
