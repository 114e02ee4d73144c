// ============================================================================
// pts_peak_list_buffer.sv  Peak-list macro with request and capture registers
// ============================================================================

module pts_peak_list_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic [63:0] read_data,
  output logic        read_valid
);

  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic        capture_pending;
  logic [63:0] macro_data;
  logic        buffer_clk;

  // No access is taken while the unit is in reset.
  assign read_grant = read_enable & ~write_enable & ~rst;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  pts_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (write_enable | read_enable | request_enable | capture_pending | read_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  // ==========================================================================
  // Request registers beside the macro
  // ==========================================================================

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      request_enable <= 1'b0;
      request_write  <= 1'b0;
    end else begin
      request_enable <= write_enable | read_enable;
      request_write  <= write_enable;
    end
  end

  always_ff @(posedge buffer_clk) begin
    request_address <= write_enable ? write_address : read_address;
    request_data    <= write_data;
  end

  pts_sram_256x64 u_sram (
    .clk        (buffer_clk),
    .scan_en    (scan_en),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_data),
    .read_data  (macro_data)
  );

  // ==========================================================================
  // DOUT capture
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_pending <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      capture_pending <= request_enable & ~request_write;
      read_valid      <= capture_pending;
    end
  end

  // read_data is zero outside the read_valid cycle, so the association can
  // merge both buffers by OR.
  always_ff @(posedge buffer_clk) begin
    if (capture_pending) begin
      read_data <= macro_data;
    end else begin
      read_data <= 64'd0;
    end
  end

endmodule
