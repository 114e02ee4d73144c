// ============================================================================
// pts_status.sv  Status request queue, counters and status words
// ============================================================================

module pts_status #(
  parameter int PEAK_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,

  // Requests from ingest
  input  logic        request_valid,
  input  logic [15:0] request_dropped,
  input  logic [15:0] request_tag,
  output logic        request_ready,

  // Trailers leaving through the output
  input  logic        trailer_sent,
  input  logic        trailer_error,
  input  logic        trailer_overflow,

  // Status words to the output
  output logic        status_valid,
  output logic [63:0] status_word,
  input  logic        status_taken
);

  localparam int QUEUE_DEPTH = 4;

  logic [15:0] queue_dropped [QUEUE_DEPTH];
  logic [15:0] queue_tag     [QUEUE_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  logic [15:0] trailer_count;
  logic [15:0] error_count;
  logic [7:0]  overflow_count;
  logic [15:0] next_trailer_count;
  logic [15:0] next_error_count;
  logic [7:0]  next_overflow_count;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // The request in flight from ingest is counted, so that ingest can decide
  // on the next request before the queue count has caught up.
  assign request_ready = ({1'b0, queue_count} + {3'b000, request_valid}) < 4'(QUEUE_DEPTH);

  assign queue_push = request_valid;
  assign queue_pop  = status_taken;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_dropped[write_pointer] <= request_dropped;
      queue_tag[write_pointer]     <= request_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      queue_count   <= 3'd0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  // ==========================================================================
  // Trailer counters
  // ==========================================================================

  // Each counter keeps its incremented value in a register of its own, so
  // trailer_sent, which arrives late from the output, only selects between
  // two registers and never enters a carry chain. The incremented copy lags
  // its counter by one cycle after a count. This is safe because the output
  // takes nothing in the cycle after a trailer.
  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_count       <= 16'd0;
      error_count         <= 16'd0;
      overflow_count      <= 8'd0;
      next_trailer_count  <= 16'd1;
      next_error_count    <= 16'd1;
      next_overflow_count <= 8'd1;
    end else begin
      next_trailer_count  <= trailer_count + 16'd1;
      next_error_count    <= error_count + 16'd1;
      next_overflow_count <= overflow_count + 8'd1;
      if (trailer_sent) begin
        trailer_count <= next_trailer_count;
        if (trailer_error) begin
          error_count <= next_error_count;
        end
        if (trailer_overflow) begin
          overflow_count <= next_overflow_count;
        end
      end
    end
  end

  // ==========================================================================
  // Status word
  // ==========================================================================

  // A request tagged with pixel p is due once the trailer of pixel p - 1 has
  // been sent. The flag is registered, so it lags a trailer or a taken status
  // by one cycle, and the output takes nothing in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= (queue_count != 3'd0) && (queue_tag[read_pointer] == trailer_count);
    end
  end

  assign status_word = {8'(PEAK_DEPTH),
                        overflow_count,
                        queue_dropped[read_pointer],
                        error_count,
                        trailer_count};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk) begin
    if (~rst & trailer_sent) begin
      assert (next_trailer_count == trailer_count + 16'd1);
      assert (next_error_count == error_count + 16'd1);
      assert (next_overflow_count == overflow_count + 8'd1);
    end
  end

endmodule
