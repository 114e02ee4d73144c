// ============================================================================
// pts_reset.sv  Registered reset with one copy per unit
// ============================================================================

module pts_reset (
  input  logic clk,
  input  logic core_rst_n,
  output logic rst_port,
  output logic rst_ingest,
  output logic rst_config,
  output logic rst_buffers,
  output logic rst_cfar,
  output logic rst_writer,
  output logic rst_assoc,
  output logic rst_output,
  output logic rst_status
);

  logic port_stage;
  logic port_reset;

  // ==========================================================================
  // Port stages
  // ==========================================================================

  always_ff @(posedge clk) begin
    port_stage <= ~core_rst_n;
    port_reset <= port_stage;
  end

  // The stream handshakes close at the first edge that samples core_rst_n
  // low, as AXI4-Stream drives TVALID low during reset, and open again with
  // the second stage, one cycle ahead of the unit copies, so that no beat or
  // word is taken while a unit is in reset. core_rst_n is synchronous to
  // core_clk and reaches these few port registers directly.
  assign rst_port = ~core_rst_n | port_stage | port_reset;

  // ==========================================================================
  // Unit copies
  // ==========================================================================

  // Every copy is its own kept process, so that synthesis does not merge the
  // copies into one flip-flop driving every unit over one long net.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_ingest <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_config <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_buffers <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_cfar <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_writer <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_assoc <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_output <= port_reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rst_status <= port_reset;
  end

endmodule
