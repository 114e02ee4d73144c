// ============================================================================
// pts.sv  Triple-segment point solver top level
// ============================================================================

module pts #(
  parameter int PEAK_DEPTH = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Unit resets
  logic         rst_ingest;
  logic         rst_config;
  logic         rst_buffers;
  logic         rst_cfar;
  logic         rst_writer;
  logic         rst_assoc;
  logic         rst_output;
  logic         rst_status;
  logic         rst_port;

  // Ingest
  logic [5:0]   spectrum_write_enable;
  logic [7:0]   spectrum_write_address;
  logic [63:0]  spectrum_write_data;
  logic [5:0]   segment_full;
  logic [1:0]   pixel_aborted;
  logic [1:0]   half_release;
  logic         pixel_start;
  logic         pixel_start_half;
  logic         config_write;
  logic [7:0]   config_address;
  logic [15:0]  config_value;

  // Configuration snapshots
  logic [15:0]  cfar_scale;
  logic [31:0]  window_low;
  logic [31:0]  window_high;
  logic [31:0]  gate;
  logic [15:0]  weight_range;
  logic [15:0]  weight_amplitude;

  // Spectrum reads
  logic [5:0]   spectrum_read_enable;
  logic [7:0]   spectrum_read_address;
  logic [383:0] spectrum_read_data;

  // CFAR to writer
  logic         const_list_claim;
  logic         const_list_free;
  logic [1:0]   peak_valid;
  logic [91:0]  peak_entry;
  logic         segment_begin;
  logic         segment_end;
  logic         pixel_abort;
  logic         event_half;
  logic [1:0]   event_segment;

  // Writer to peak lists and association
  logic [1:0]   list_write_enable;
  logic [7:0]   list_write_address;
  logic [63:0]  list_write_data;
  logic         const_write_enable;
  logic [5:0]   const_write_index;
  logic [45:0]  const_write_entry;
  logic         list_done;
  logic         list_done_half;
  logic [1:0]   list_done_segment;
  logic [5:0]   list_done_count;
  logic         list_done_overflow;
  logic         pixel_abort_done;
  logic         pixel_abort_done_half;

  // Peak-list reads
  logic [1:0]   peak_read_enable;
  logic [7:0]   peak_read_address;
  logic [1:0]   peak_read_grant;
  logic [127:0] peak_read_data;
  logic [1:0]   peak_read_valid;

  // Association to acceptance
  logic         accept_valid;
  logic         accept_ready;
  logic         accept_trailer;
  logic [5:0]   accept_up_index;
  logic [28:0]  accept_claim_up;
  logic [12:0]  accept_claim_down;
  logic [12:0]  accept_claim_const;
  logic [13:0]  accept_up_position;
  logic [15:0]  accept_up_amplitude;
  logic [13:0]  accept_down_position;
  logic [15:0]  accept_down_amplitude;
  logic [13:0]  accept_const_position;
  logic [15:0]  accept_pixel;
  logic [5:0]   accept_count_up;
  logic [5:0]   accept_count_down;
  logic [5:0]   accept_count_const;
  logic         accept_error;
  logic [2:0]   accept_overflow;
  logic         trailer_taken;

  // Output words
  logic         word_valid;
  logic         word_ready;
  logic [63:0]  word_data;
  logic [3:0]   word_user;
  logic         word_last;

  // Status
  logic         status_ready;
  logic         status_request;
  logic [15:0]  status_dropped;
  logic [15:0]  status_tag;
  logic         status_valid;
  logic [63:0]  status_word;
  logic         status_taken;
  logic         trailer_sent;
  logic         trailer_error;
  logic         trailer_overflow;

  // The flow stitches the scan chains and drives these ports
  assign scan_out = 8'h00;

  // ==========================================================================
  // Reset
  // ==========================================================================

  pts_reset u_reset (
    .clk         (core_clk),
    .core_rst_n  (core_rst_n),
    .rst_port    (rst_port),
    .rst_ingest  (rst_ingest),
    .rst_config  (rst_config),
    .rst_buffers (rst_buffers),
    .rst_cfar    (rst_cfar),
    .rst_writer  (rst_writer),
    .rst_assoc   (rst_assoc),
    .rst_output  (rst_output),
    .rst_status  (rst_status)
  );

  // ==========================================================================
  // Ingest and configuration
  // ==========================================================================

  pts_ingest u_ingest (
    .clk                    (core_clk),
    .rst                    (rst_ingest),
    .rst_port               (rst_port),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .spectrum_write_enable  (spectrum_write_enable),
    .spectrum_write_address (spectrum_write_address),
    .spectrum_write_data    (spectrum_write_data),
    .segment_full           (segment_full),
    .pixel_aborted          (pixel_aborted),
    .half_release           (half_release),
    .pixel_start            (pixel_start),
    .pixel_start_half       (pixel_start_half),
    .config_write           (config_write),
    .config_address         (config_address),
    .config_value           (config_value),
    .status_ready           (status_ready),
    .status_request         (status_request),
    .status_dropped         (status_dropped),
    .status_tag             (status_tag)
  );

  pts_config u_config (
    .clk              (core_clk),
    .rst              (rst_config),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_value     (config_value),
    .snapshot_take    (pixel_start),
    .snapshot_half    (pixel_start_half),
    .cfar_scale       (cfar_scale),
    .window_low       (window_low),
    .window_high      (window_high),
    .gate             (gate),
    .weight_range     (weight_range),
    .weight_amplitude (weight_amplitude)
  );

  // ==========================================================================
  // Spectrum buffers
  // ==========================================================================

  pts_spectrum_buffer u_spectrum_a_up (
    .clk           (core_clk),
    .rst           (rst_buffers),
    .scan_en       (scan_en),
    .write_enable  (spectrum_write_enable[0]),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .read_enable   (spectrum_read_enable[0]),
    .read_address  (spectrum_read_address),
    .read_data     (spectrum_read_data[63:0])
  );

  pts_spectrum_buffer u_spectrum_a_down (
    .clk           (core_clk),
    .rst           (rst_buffers),
    .scan_en       (scan_en),
    .write_enable  (spectrum_write_enable[1]),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .read_enable   (spectrum_read_enable[1]),
    .read_address  (spectrum_read_address),
    .read_data     (spectrum_read_data[127:64])
  );

  pts_spectrum_buffer u_spectrum_a_const (
    .clk           (core_clk),
    .rst           (rst_buffers),
    .scan_en       (scan_en),
    .write_enable  (spectrum_write_enable[2]),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .read_enable   (spectrum_read_enable[2]),
    .read_address  (spectrum_read_address),
    .read_data     (spectrum_read_data[191:128])
  );

  pts_spectrum_buffer u_spectrum_b_up (
    .clk           (core_clk),
    .rst           (rst_buffers),
    .scan_en       (scan_en),
    .write_enable  (spectrum_write_enable[3]),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .read_enable   (spectrum_read_enable[3]),
    .read_address  (spectrum_read_address),
    .read_data     (spectrum_read_data[255:192])
  );

  pts_spectrum_buffer u_spectrum_b_down (
    .clk           (core_clk),
    .rst           (rst_buffers),
    .scan_en       (scan_en),
    .write_enable  (spectrum_write_enable[4]),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .read_enable   (spectrum_read_enable[4]),
    .read_address  (spectrum_read_address),
    .read_data     (spectrum_read_data[319:256])
  );

  pts_spectrum_buffer u_spectrum_b_const (
    .clk           (core_clk),
    .rst           (rst_buffers),
    .scan_en       (scan_en),
    .write_enable  (spectrum_write_enable[5]),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .read_enable   (spectrum_read_enable[5]),
    .read_address  (spectrum_read_address),
    .read_data     (spectrum_read_data[383:320])
  );

  // ==========================================================================
  // CFAR and peak writer
  // ==========================================================================

  pts_cfar u_cfar (
    .clk              (core_clk),
    .rst              (rst_cfar),
    .scan_en          (scan_en),
    .segment_full     (segment_full),
    .pixel_aborted    (pixel_aborted),
    .cfar_scale       (cfar_scale),
    .const_list_free  (const_list_free),
    .const_list_claim (const_list_claim),
    .read_enable      (spectrum_read_enable),
    .read_address     (spectrum_read_address),
    .read_data        (spectrum_read_data),
    .peak_valid       (peak_valid),
    .peak_entry       (peak_entry),
    .segment_begin    (segment_begin),
    .segment_end      (segment_end),
    .pixel_abort      (pixel_abort),
    .event_half       (event_half),
    .event_segment    (event_segment)
  );

  pts_peak_writer #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_writer (
    .clk                   (core_clk),
    .rst                   (rst_writer),
    .peak_valid            (peak_valid),
    .peak_entry            (peak_entry),
    .segment_begin         (segment_begin),
    .segment_end           (segment_end),
    .pixel_abort           (pixel_abort),
    .event_half            (event_half),
    .event_segment         (event_segment),
    .list_write_enable     (list_write_enable),
    .list_write_address    (list_write_address),
    .list_write_data       (list_write_data),
    .const_write_enable    (const_write_enable),
    .const_write_index     (const_write_index),
    .const_write_entry     (const_write_entry),
    .list_done             (list_done),
    .list_done_half        (list_done_half),
    .list_done_segment     (list_done_segment),
    .list_done_count       (list_done_count),
    .list_done_overflow    (list_done_overflow),
    .pixel_abort_done      (pixel_abort_done),
    .pixel_abort_done_half (pixel_abort_done_half)
  );

  // ==========================================================================
  // Peak-list buffers
  // ==========================================================================

  pts_peak_list_buffer u_peak_list_a (
    .clk           (core_clk),
    .rst           (rst_buffers),
    .scan_en       (scan_en),
    .write_enable  (list_write_enable[0]),
    .write_address (list_write_address),
    .write_data    (list_write_data),
    .read_enable   (peak_read_enable[0]),
    .read_address  (peak_read_address),
    .read_grant    (peak_read_grant[0]),
    .read_data     (peak_read_data[63:0]),
    .read_valid    (peak_read_valid[0])
  );

  pts_peak_list_buffer u_peak_list_b (
    .clk           (core_clk),
    .rst           (rst_buffers),
    .scan_en       (scan_en),
    .write_enable  (list_write_enable[1]),
    .write_address (list_write_address),
    .write_data    (list_write_data),
    .read_enable   (peak_read_enable[1]),
    .read_address  (peak_read_address),
    .read_grant    (peak_read_grant[1]),
    .read_data     (peak_read_data[127:64]),
    .read_valid    (peak_read_valid[1])
  );

  // ==========================================================================
  // Association and acceptance
  // ==========================================================================

  pts_assoc #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_assoc (
    .clk                   (core_clk),
    .rst                   (rst_assoc),
    .scan_en               (scan_en),
    .const_list_claim      (const_list_claim),
    .const_list_free       (const_list_free),
    .const_write_enable    (const_write_enable),
    .const_write_index     (const_write_index),
    .const_write_entry     (const_write_entry),
    .list_done             (list_done),
    .list_done_half        (list_done_half),
    .list_done_segment     (list_done_segment),
    .list_done_count       (list_done_count),
    .list_done_overflow    (list_done_overflow),
    .pixel_abort_done      (pixel_abort_done),
    .pixel_abort_done_half (pixel_abort_done_half),
    .window_low            (window_low),
    .window_high           (window_high),
    .gate                  (gate),
    .weight_range          (weight_range),
    .weight_amplitude      (weight_amplitude),
    .peak_read_enable      (peak_read_enable),
    .peak_read_address     (peak_read_address),
    .peak_read_grant       (peak_read_grant),
    .peak_read_data        (peak_read_data),
    .peak_read_valid       (peak_read_valid),
    .half_release          (half_release),
    .accept_valid          (accept_valid),
    .accept_ready          (accept_ready),
    .accept_trailer        (accept_trailer),
    .accept_up_index       (accept_up_index),
    .accept_claim_up       (accept_claim_up),
    .accept_claim_down     (accept_claim_down),
    .accept_claim_const    (accept_claim_const),
    .accept_up_position    (accept_up_position),
    .accept_up_amplitude   (accept_up_amplitude),
    .accept_down_position  (accept_down_position),
    .accept_down_amplitude (accept_down_amplitude),
    .accept_const_position (accept_const_position),
    .accept_pixel          (accept_pixel),
    .accept_count_up       (accept_count_up),
    .accept_count_down     (accept_count_down),
    .accept_count_const    (accept_count_const),
    .accept_error          (accept_error),
    .accept_overflow       (accept_overflow),
    .trailer_taken         (trailer_taken)
  );

  pts_accept u_accept (
    .clk                   (core_clk),
    .rst                   (rst_assoc),
    .accept_valid          (accept_valid),
    .accept_ready          (accept_ready),
    .accept_trailer        (accept_trailer),
    .accept_up_index       (accept_up_index),
    .accept_claim_up       (accept_claim_up),
    .accept_claim_down     (accept_claim_down),
    .accept_claim_const    (accept_claim_const),
    .accept_up_position    (accept_up_position),
    .accept_up_amplitude   (accept_up_amplitude),
    .accept_down_position  (accept_down_position),
    .accept_down_amplitude (accept_down_amplitude),
    .accept_const_position (accept_const_position),
    .accept_pixel          (accept_pixel),
    .accept_count_up       (accept_count_up),
    .accept_count_down     (accept_count_down),
    .accept_count_const    (accept_count_const),
    .accept_error          (accept_error),
    .accept_overflow       (accept_overflow),
    .trailer_taken         (trailer_taken),
    .word_valid            (word_valid),
    .word_ready            (word_ready),
    .word_data             (word_data),
    .word_user             (word_user),
    .word_last             (word_last)
  );

  // ==========================================================================
  // Status and output
  // ==========================================================================

  pts_status #(
    .PEAK_DEPTH (PEAK_DEPTH)
  ) u_status (
    .clk              (core_clk),
    .rst              (rst_status),
    .request_valid    (status_request),
    .request_dropped  (status_dropped),
    .request_tag      (status_tag),
    .request_ready    (status_ready),
    .trailer_sent     (trailer_sent),
    .trailer_error    (trailer_error),
    .trailer_overflow (trailer_overflow),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .status_taken     (status_taken)
  );

  pts_output u_output (
    .clk              (core_clk),
    .rst              (rst_output),
    .rst_port         (rst_port),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_user        (word_user),
    .word_last        (word_last),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .status_taken     (status_taken),
    .trailer_sent     (trailer_sent),
    .trailer_error    (trailer_error),
    .trailer_overflow (trailer_overflow),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready)
  );

endmodule
