// ============================================================================
// pts_spectrum_buffer.sv  Spectrum segment macro with capture register
// ============================================================================

module pts_spectrum_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic        gated_clk;
  logic        gate_enable;
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [63:0] access_data;
  logic        capture_pending;
  logic        capture_valid;
  logic [63:0] macro_data;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // Reset opens the gate, because a synchronous reset cannot clear the
  // access and capture flags behind a closed gate.
  assign gate_enable = write_enable | read_enable | access | capture_pending | capture_valid | rst;

  pts_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Input registers beside the macro
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      access       <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access       <= write_enable | read_enable;
      access_write <= write_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_enable) begin
      access_address <= write_address;
    end else begin
      access_address <= read_address;
    end
  end

  always_ff @(posedge gated_clk) begin
    access_data <= write_data;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  pts_sram_256x64 u_sram (
    .clk        (gated_clk),
    .scan_en    (scan_en),
    .enable     (access),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (macro_data)
  );

  // ==========================================================================
  // Capture register
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      capture_pending <= 1'b0;
      capture_valid   <= 1'b0;
    end else begin
      capture_pending <= access & ~access_write;
      capture_valid   <= capture_pending;
    end
  end

  // read_data is zero outside its valid cycle, so the CFAR merges the six
  // buffers with an OR and needs no select on the long wires.
  always_ff @(posedge gated_clk) begin
    if (capture_pending) begin
      read_data <= macro_data;
    end else begin
      read_data <= 64'd0;
    end
  end

endmodule
