// ============================================================================
// pts_ingest.sv  Input stream framing and spectrum buffer writes
// ============================================================================

module pts_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  // Input stream
  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Spectrum buffer writes
  output logic [5:0]  spectrum_write_enable,
  output logic [7:0]  spectrum_write_address,
  output logic [63:0] spectrum_write_data,

  // Half state
  output logic [5:0]  segment_full,
  output logic [1:0]  pixel_aborted,
  input  logic [1:0]  half_release,

  // Configuration
  output logic        pixel_start,
  output logic        pixel_start_half,
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [15:0] config_value,

  // Status requests
  input  logic        status_ready,
  output logic        status_request,
  output logic [15:0] status_dropped,
  output logic [15:0] status_tag
);

  localparam logic [1:0] TYPE_SPECTRUM = 2'd0;
  localparam logic [1:0] TYPE_CONFIG   = 2'd1;
  localparam logic [1:0] TYPE_STATUS   = 2'd2;

  localparam int SKID_DEPTH = 3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PIXEL,
    STATE_CONFIG,
    STATE_SKIP
  } state_type;

  // Pin registers
  logic [63:0] pin_data;
  logic [3:0]  pin_user;
  logic        pin_last;
  logic        pin_valid;
  logic        ready_delayed;
  logic        transfer;

  // Skid buffer
  logic [68:0] skid_entry [SKID_DEPTH];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        ready_next;

  // Head beat
  logic [68:0] head;
  logic [63:0] head_data;
  logic [1:0]  head_segment;
  logic [1:0]  head_type;
  logic        head_last;
  logic        head_valid;
  logic        head_starts_pixel;
  logic        stall;
  logic        pop;

  // Framing
  state_type   state;
  logic [1:0]  segment;
  logic [7:0]  beat;
  logic        current_half;
  logic [15:0] pixel_number;
  logic [15:0] dropped_count;
  logic [1:0]  half_busy;
  logic        next_half;
  logic        beat_first;
  logic        beat_final;
  logic        segment_matches;
  logic        pixel_error;
  logic        idle_pop;
  logic        pixel_pop;
  logic        start_pop;
  logic        beat_accepted;
  logic        segment_done;
  logic        abort;
  logic        active_half;
  logic [2:0]  segment_select;
  logic [5:0]  write_select;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    pin_data  <= s_axis_tdata;
    pin_user  <= s_axis_tuser;
    pin_last  <= s_axis_tlast;
    pin_valid <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_delayed <= 1'b0;
    end else begin
      ready_delayed <= s_axis_tready;
    end
  end

  assign transfer = pin_valid & ready_delayed;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Ready is registered, so the buffer must still have room for the beat in
  // the pin register and for one more beat after ready is withdrawn.
  assign skid_count_next = skid_count + {1'b0, transfer} - {1'b0, pop};
  assign ready_next      = ({1'b0, skid_count_next} + {2'b00, s_axis_tready}) < 3'(SKID_DEPTH);

  // The entries shift towards entry 0 on every pop, so the head beat comes
  // straight from flip-flops and not through a pointer multiplexer. Pop is
  // the last select, because it waits for the status queue.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (pop) begin
        if (transfer && (skid_count == 2'(i + 1))) begin
          skid_entry[i] <= {pin_last, pin_user, pin_data};
        end else if (i < SKID_DEPTH - 1) begin
          skid_entry[i] <= skid_entry[(i + 1) % SKID_DEPTH];
        end
      end else if (transfer && (skid_count == 2'(i))) begin
        skid_entry[i] <= {pin_last, pin_user, pin_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rst_port) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // ==========================================================================
  // Head beat
  // ==========================================================================

  assign head         = skid_entry[0];
  assign head_data    = head[63:0];
  assign head_segment = head[65:64];
  assign head_type    = head[67:66];
  assign head_last    = head[68];
  assign head_valid   = (skid_count != 2'd0);

  assign next_half         = pixel_number[0];
  assign head_starts_pixel = (head_type == TYPE_SPECTRUM) && (head_segment == 2'd0);

  // Pixel start and status request stalls
  assign stall = (state == STATE_IDLE) &&
                 ((head_starts_pixel && half_busy[next_half]) ||
                  ((head_type == TYPE_STATUS) && !status_ready));
  assign pop   = head_valid & ~stall;

  // ==========================================================================
  // Pixel checks
  // ==========================================================================

  assign beat_first      = (beat == 8'd0);
  assign beat_final      = (beat == 8'd255);
  assign segment_matches = (head_type == TYPE_SPECTRUM) && (head_segment == segment);
  assign pixel_error     = (beat_first && !segment_matches) || (head_last != beat_final);

  assign idle_pop  = pop && (state == STATE_IDLE);
  assign pixel_pop = pop && (state == STATE_PIXEL);
  assign start_pop = idle_pop && head_starts_pixel;

  // TLAST on the first up beat starts the pixel and aborts it at once
  assign beat_accepted = (start_pop && !head_last) || (pixel_pop && !pixel_error);
  assign abort         = (start_pop && head_last) || (pixel_pop && pixel_error);
  assign segment_done  = pixel_pop && !pixel_error && beat_final;

  always_comb begin
    segment_select = 3'b000;
    if (state == STATE_IDLE) begin
      segment_select[0] = 1'b1;
    end else begin
      segment_select[segment] = 1'b1;
    end
  end

  assign active_half  = (state == STATE_IDLE) ? next_half : current_half;
  assign write_select = active_half ? {segment_select, 3'b000} : {3'b000, segment_select};

  // ==========================================================================
  // Framing state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STATE_IDLE;
      segment       <= 2'd0;
      beat          <= 8'd0;
      current_half  <= 1'b0;
      pixel_number  <= 16'd0;
      dropped_count <= 16'd0;
    end else if (pop) begin
      case (state)
        STATE_IDLE : begin
          if (head_starts_pixel) begin
            current_half <= next_half;
            pixel_number <= pixel_number + 16'd1;
            if (!head_last) begin
              state   <= STATE_PIXEL;
              segment <= 2'd0;
              beat    <= 8'd1;
            end
          end else if (head_type == TYPE_CONFIG) begin
            if (!head_last) begin
              state <= STATE_CONFIG;
            end
          end else begin
            if (head_type != TYPE_STATUS) begin
              dropped_count <= dropped_count + 16'd1;
            end
            if (!head_last) begin
              state <= STATE_SKIP;
            end
          end
        end

        STATE_PIXEL : begin
          if (pixel_error) begin
            state <= head_last ? STATE_IDLE : STATE_SKIP;
            beat  <= 8'd0;
          end else begin
            beat <= beat + 8'd1;
            if (beat_final) begin
              segment <= segment + 2'd1;
              if (segment == 2'd2) begin
                state <= STATE_IDLE;
              end
            end
          end
        end

        default : begin
          if (head_last) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Half state
  // ==========================================================================

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      if (rst) begin
        half_busy[half]          <= 1'b0;
        pixel_aborted[half]      <= 1'b0;
        segment_full[3*half +: 3] <= 3'b000;
      end else begin
        if (half_release[half]) begin
          half_busy[half]          <= 1'b0;
          pixel_aborted[half]      <= 1'b0;
          segment_full[3*half +: 3] <= 3'b000;
        end
        if (start_pop && (32'(next_half) == half)) begin
          half_busy[half] <= 1'b1;
        end
        if (abort && (32'(active_half) == half)) begin
          pixel_aborted[half] <= 1'b1;
        end
        if (segment_done && (32'(active_half) == half)) begin
          segment_full[3*half +: 3] <= segment_full[3*half +: 3] | write_select[3*half +: 3];
        end
      end
    end
  end

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_write_enable <= 6'b000000;
    end else begin
      spectrum_write_enable <= beat_accepted ? write_select : 6'b000000;
    end
  end

  always_ff @(posedge clk) begin
    spectrum_write_address <= beat;
    spectrum_write_data    <= head_data;
  end

  // ==========================================================================
  // Configuration and status requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_start    <= 1'b0;
      config_write   <= 1'b0;
      status_request <= 1'b0;
    end else begin
      pixel_start    <= start_pop;
      config_write   <= (idle_pop && (head_type == TYPE_CONFIG)) || (pop && (state == STATE_CONFIG));
      status_request <= idle_pop && (head_type == TYPE_STATUS);
    end
  end

  always_ff @(posedge clk) begin
    pixel_start_half <= next_half;
    config_address   <= head_data[63:56];
    config_value     <= head_data[15:0];
    status_dropped   <= dropped_count;
    status_tag       <= pixel_number;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (~rst) begin
      assert (~(transfer & ~pop & (skid_count == 2'(SKID_DEPTH))));
    end
  end

endmodule
