// ============================================================================
// pts_config.sv  Live configuration registers and per-half snapshots
// ============================================================================

module pts_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [15:0] config_value,
  input  logic        snapshot_take,
  input  logic        snapshot_half,
  output logic [15:0] cfar_scale,
  output logic [31:0] window_low,
  output logic [31:0] window_high,
  output logic [31:0] gate,
  output logic [15:0] weight_range,
  output logic [15:0] weight_amplitude
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDRESS_CFAR_SCALE       = 8'h00;
  localparam logic [7:0] ADDRESS_WINDOW_LOW       = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOW_HIGH      = 8'h02;
  localparam logic [7:0] ADDRESS_GATE             = 8'h03;
  localparam logic [7:0] ADDRESS_WEIGHT_RANGE     = 8'h04;
  localparam logic [7:0] ADDRESS_WEIGHT_AMPLITUDE = 8'h05;

  localparam logic [7:0]  RESET_CFAR_SCALE       = 8'h30;
  localparam logic [15:0] RESET_WINDOW_LOW       = 16'h0000;
  localparam logic [15:0] RESET_WINDOW_HIGH      = 16'h1000;
  localparam logic [15:0] RESET_GATE             = 16'h0040;
  localparam logic [7:0]  RESET_WEIGHT_RANGE     = 8'h10;
  localparam logic [7:0]  RESET_WEIGHT_AMPLITUDE = 8'h01;

  logic [7:0]  live_cfar_scale;
  logic [15:0] live_window_low;
  logic [15:0] live_window_high;
  logic [15:0] live_gate;
  logic [7:0]  live_weight_range;
  logic [7:0]  live_weight_amplitude;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Writes and snapshot requests come a long way from the ingest registers
  // and are registered here before they fan out. Both take the same extra
  // cycle, so a snapshot still sees every write that came before it.
  logic        write_cfar_scale;
  logic        write_window_low;
  logic        write_window_high;
  logic        write_gate;
  logic        write_weight_range;
  logic        write_weight_amplitude;
  logic [15:0] write_value;
  logic        take;
  logic        take_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_cfar_scale       <= 1'b0;
      write_window_low       <= 1'b0;
      write_window_high      <= 1'b0;
      write_gate             <= 1'b0;
      write_weight_range     <= 1'b0;
      write_weight_amplitude <= 1'b0;
      take                   <= 1'b0;
    end else begin
      write_cfar_scale       <= config_write && (config_address == ADDRESS_CFAR_SCALE);
      write_window_low       <= config_write && (config_address == ADDRESS_WINDOW_LOW);
      write_window_high      <= config_write && (config_address == ADDRESS_WINDOW_HIGH);
      write_gate             <= config_write && (config_address == ADDRESS_GATE);
      write_weight_range     <= config_write && (config_address == ADDRESS_WEIGHT_RANGE);
      write_weight_amplitude <= config_write && (config_address == ADDRESS_WEIGHT_AMPLITUDE);
      take                   <= snapshot_take;
    end
  end

  always_ff @(posedge clk) begin
    write_value <= config_value;
    take_half   <= snapshot_half;
  end

  // ==========================================================================
  // Live registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      live_cfar_scale       <= RESET_CFAR_SCALE;
      live_window_low       <= RESET_WINDOW_LOW;
      live_window_high      <= RESET_WINDOW_HIGH;
      live_gate             <= RESET_GATE;
      live_weight_range     <= RESET_WEIGHT_RANGE;
      live_weight_amplitude <= RESET_WEIGHT_AMPLITUDE;
    end else begin
      if (write_cfar_scale) begin
        live_cfar_scale <= write_value[7:0];
      end
      if (write_window_low) begin
        live_window_low <= write_value;
      end
      if (write_window_high) begin
        live_window_high <= write_value;
      end
      if (write_gate) begin
        live_gate <= write_value;
      end
      if (write_weight_range) begin
        live_weight_range <= write_value[7:0];
      end
      if (write_weight_amplitude) begin
        live_weight_amplitude <= write_value[7:0];
      end
    end
  end

  // ==========================================================================
  // Snapshots
  // ==========================================================================

  for (genvar half = 0; half < 2; half++) begin : g_snapshot
    always_ff @(posedge clk) begin
      if (rst) begin
        cfar_scale[8*half +: 8]        <= RESET_CFAR_SCALE;
        window_low[16*half +: 16]      <= RESET_WINDOW_LOW;
        window_high[16*half +: 16]     <= RESET_WINDOW_HIGH;
        gate[16*half +: 16]            <= RESET_GATE;
        weight_range[8*half +: 8]      <= RESET_WEIGHT_RANGE;
        weight_amplitude[8*half +: 8]  <= RESET_WEIGHT_AMPLITUDE;
      end else if (take && (32'(take_half) == half)) begin
        cfar_scale[8*half +: 8]        <= live_cfar_scale;
        window_low[16*half +: 16]      <= live_window_low;
        window_high[16*half +: 16]     <= live_window_high;
        gate[16*half +: 16]            <= live_gate;
        weight_range[8*half +: 8]      <= live_weight_range;
        weight_amplitude[8*half +: 8]  <= live_weight_amplitude;
      end
    end
  end

endmodule
