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
    end else if (config_write) begin
      case (config_address)
        ADDRESS_CFAR_SCALE       : live_cfar_scale       <= config_value[7:0];
        ADDRESS_WINDOW_LOW       : live_window_low       <= config_value;
        ADDRESS_WINDOW_HIGH      : live_window_high      <= config_value;
        ADDRESS_GATE             : live_gate             <= config_value;
        ADDRESS_WEIGHT_RANGE     : live_weight_range     <= config_value[7:0];
        ADDRESS_WEIGHT_AMPLITUDE : live_weight_amplitude <= config_value[7:0];
        default                  : ;
      endcase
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
      end else if (snapshot_take && (32'(snapshot_half) == half)) begin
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
