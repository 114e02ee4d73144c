// ============================================================================
// pts_output.sv  Output word merge, port registers and skid buffer
// ============================================================================

module pts_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  // Points and trailers from acceptance
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_user,
  input  logic        word_last,

  // Status words
  input  logic        status_valid,
  input  logic [63:0] status_word,
  output logic        status_taken,

  // Trailer events to the status counters
  output logic        trailer_sent,
  output logic        trailer_error,
  output logic        trailer_overflow,

  // Output stream
  output logic [63:0] m_axis_tdata,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam logic [3:0] USER_TRAILER = 4'd1;
  localparam logic [3:0] USER_STATUS  = 4'd2;

  logic        settle;
  logic        merge_valid;
  logic        merge_ready;
  logic        merge_accept;
  logic [63:0] merge_data;
  logic [3:0]  merge_user;
  logic        merge_last;

  logic        skid_valid;
  logic        skid_hold;
  logic        skid_select;
  logic [63:0] skid_data;
  logic [3:0]  skid_user;
  logic        skid_last;
  logic        port_load;
  logic        port_data_load;

  // ==========================================================================
  // Merge
  // ==========================================================================

  // A status word that is due goes ahead of the next pixel's words. Nothing
  // is taken in the cycle after a trailer or a status word, while the due
  // flag catches up with the counters.
  assign merge_valid  = (status_valid | word_valid) & ~settle;
  assign merge_ready  = ~skid_valid & ~settle;
  assign merge_accept = merge_valid & merge_ready;

  assign merge_data = status_valid ? status_word : word_data;
  assign merge_user = status_valid ? USER_STATUS : word_user;
  assign merge_last = status_valid | word_last;

  assign status_taken = status_valid & merge_ready;
  assign word_ready   = ~status_valid & merge_ready;

  assign trailer_sent     = word_valid & word_ready & (word_user == USER_TRAILER);
  assign trailer_error    = word_data[48];
  assign trailer_overflow = |word_data[51:49];

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= 1'b0;
    end else begin
      settle <= trailer_sent | status_taken;
    end
  end

  // ==========================================================================
  // Skid register
  // ==========================================================================

  // The skid register follows the merge word whenever it is empty, so its
  // load enable is a flip-flop and not the accept logic. An empty skid
  // register is never read.
  always_ff @(posedge clk) begin
    if (~skid_hold) begin
      skid_data <= merge_data;
      skid_user <= merge_user;
      skid_last <= merge_last;
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // m_axis_tready drives the load of the port registers directly. A stream
  // master must know at the clock edge whether its word was taken, so this
  // one input cannot be registered first. The skid register keeps it away
  // from every other path.
  assign port_load = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst | rst_port) begin
      m_axis_tvalid <= 1'b0;
    end else if (port_load) begin
      m_axis_tvalid <= skid_valid | merge_accept;
    end
  end

  // Skid valid copies
  // Three equal flip-flops, each in its own kept process so that synthesis
  // does not merge them. skid_valid steers the handshakes, skid_hold and
  // skid_select drive the wide load enables and the port data select.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst | rst_port) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else if (merge_accept) begin
      skid_valid <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst | rst_port) begin
      skid_hold <= 1'b0;
    end else if (port_load) begin
      skid_hold <= 1'b0;
    end else if (merge_accept) begin
      skid_hold <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst | rst_port) begin
      skid_select <= 1'b0;
    end else if (port_load) begin
      skid_select <= 1'b0;
    end else if (merge_accept) begin
      skid_select <= 1'b1;
    end
  end

  // port data
  // merge_valid stands for merge_accept here, which it equals whenever the
  // skid register is empty.
  assign port_data_load = port_load & (skid_select | merge_valid);

  always_ff @(posedge clk) begin
    if (port_data_load) begin
      m_axis_tdata <= skid_select ? skid_data : merge_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rst_port) begin
      m_axis_tuser <= 4'd0;
      m_axis_tlast <= 1'b0;
    end else if (port_data_load) begin
      m_axis_tuser <= skid_select ? skid_user : merge_user;
      m_axis_tlast <= skid_select ? skid_last : merge_last;
    end
  end

endmodule
