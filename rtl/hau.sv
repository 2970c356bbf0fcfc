// ==========================================================================
// hau.sv : histogram aggregation unit, top level
// ==========================================================================

// The design description of each sign-off level sets the window
`ifndef HAU_WINDOW
`define HAU_WINDOW 3
`endif

module hau
  import hau_pkg::*;
#(
  parameter int WINDOW = `HAU_WINDOW
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES*COUNT_WIDTH-1:0]  hist_bins,
  input  logic                          hist_valid,
  input  logic                          hist_sof,

  output logic [RESULT_WIDTH-1:0]       res_data,
  output logic                          res_valid,
  output logic                          res_sof,

  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic [15:0]                   ring_in,
  output logic [15:0]                   ring_out,
  input  logic                          ring_shift,
  input  logic                          ring_update,

  input  logic                          scan_en,
  input  logic [16:0]                   scan_in,
  output logic [16:0]                   scan_out
);

  localparam int SCALES = (WINDOW + 1) / 2;
  localparam int BANKS  = WINDOW + 1;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic core_reset_n;
  logic ring_reset_n;
  logic ring_core_ready;

  hau_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_n    (core_reset_n)
  );

  hau_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .reset_n    (ring_reset_n)
  );

  // The ring's view of the core reset. It falls with rst_n, before any core
  // clock edge, and rises two ring_clk edges after the release, when the
  // core has left reset.
  hau_reset_sync u_ring_core_ready (
    .clk        (ring_clk),
    .reset_in_n (rst_n),
    .reset_n    (ring_core_ready)
  );

  // ------------------------------------------------------------------------
  // Ring and settings crossing
  // ------------------------------------------------------------------------

  logic                         ring_busy;
  logic [15:0]                  ring_status;
  logic                         update_strobe;
  logic [SETTING_WORDS*16-1:0]  ring_settings;
  logic [SETTING_WORDS*16-1:0]  pending_settings;
  logic                         pending_load;
  logic [15:0]                  core_status;

  hau_ring u_ring (
    .ring_clk      (ring_clk),
    .reset_n       (ring_reset_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .busy          (ring_busy),
    .status        (ring_status),
    .update_strobe (update_strobe),
    .settings      (ring_settings)
  );

  hau_settings_sync u_settings (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .core_ready       (ring_core_ready),
    .test_enable      (scan_en),
    .update_strobe    (update_strobe),
    .ring_settings    (ring_settings),
    .busy             (ring_busy),
    .ring_status      (ring_status),
    .pending_settings (pending_settings),
    .pending_load     (pending_load),
    .core_status      (core_status)
  );

  // ------------------------------------------------------------------------
  // Input and summed-area table
  // ------------------------------------------------------------------------

  logic                                  beat_valid;
  logic [LANES*COUNT_WIDTH-1:0]          beat_bins;
  logic [6:0]                            beat_row;
  logic [5:0]                            beat_column;
  logic [1:0]                            beat_index;
  logic                                  beat_number;
  logic [$clog2(BANKS)-1:0]              beat_slot;
  logic [1:0][SETTING_WORDS*16-1:0]      working_settings;
  logic [1:0]                            working_records_valid;

  hau_input #(
    .SCALES (SCALES),
    .BANKS  (BANKS)
  ) u_input (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .hist_bins             (hist_bins),
    .hist_valid            (hist_valid),
    .hist_sof              (hist_sof),
    .pending_settings      (pending_settings),
    .beat_valid            (beat_valid),
    .beat_bins             (beat_bins),
    .beat_row              (beat_row),
    .beat_column           (beat_column),
    .beat_index            (beat_index),
    .beat_number           (beat_number),
    .beat_slot             (beat_slot),
    .working_settings      (working_settings),
    .working_records_valid (working_records_valid),
    .status                (core_status)
  );

  logic                                          table_valid;
  logic [6:0]                                    table_row;
  logic [5:0]                                    table_column;
  logic [1:0]                                    table_index;
  logic                                          table_number;
  logic [LANES-1:0][COUNT_WIDTH-1:0]             table_bins;
  logic [WINDOW:1][LANES-1:0][PREFIX_WIDTH-1:0]  table_rows;

  hau_prefix #(
    .WINDOW (WINDOW),
    .BANKS  (BANKS)
  ) u_prefix (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_enable  (scan_en),
    .beat_valid   (beat_valid),
    .beat_bins    (beat_bins),
    .beat_row     (beat_row),
    .beat_column  (beat_column),
    .beat_index   (beat_index),
    .beat_number  (beat_number),
    .beat_slot    (beat_slot),
    .table_valid  (table_valid),
    .table_row    (table_row),
    .table_column (table_column),
    .table_index  (table_index),
    .table_number (table_number),
    .table_bins   (table_bins),
    .table_rows   (table_rows)
  );

  logic [SCALES-1:0]                              column_valid;
  logic [SCALES-1:0][6:0]                         column_centre_row;
  logic [5:0]                                     column_column;
  logic [1:0]                                     column_index;
  logic                                           column_number;
  logic [SCALES-1:0][SCALES-1:0][LANES-1:0][15:0] column_sums;

  hau_colsum #(
    .WINDOW (WINDOW),
    .SCALES (SCALES)
  ) u_colsum (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .table_valid       (table_valid),
    .table_row         (table_row),
    .table_column      (table_column),
    .table_index       (table_index),
    .table_number      (table_number),
    .table_bins        (table_bins),
    .table_rows        (table_rows),
    .column_valid      (column_valid),
    .column_centre_row (column_centre_row),
    .column_column     (column_column),
    .column_index      (column_index),
    .column_number     (column_number),
    .column_sums       (column_sums)
  );

  // ------------------------------------------------------------------------
  // Closing paths
  // ------------------------------------------------------------------------

  logic [SCALES-1:0]                     read_request;
  logic [SCALES-1:0][10:0]               read_address;
  logic [SCALES-1:0][38:0]               record_data;
  logic [SCALES-1:0]                     write_request;
  logic [SCALES-1:0][10:0]               write_address;
  logic [SCALES-1:0][38:0]               write_data;
  logic [SCALES-1:0]                     result_valid;
  logic [SCALES-1:0]                     result_first;
  logic [SCALES-1:0][RESULT_WIDTH-1:0]   result_data;

  for (genvar path = 0; path < SCALES; path++) begin : g_path
    hau_path #(
      .SCALES (SCALES),
      .DELAY  (path)
    ) u_path (
      .clk                   (clk),
      .reset_n               (core_reset_n),
      .test_enable           (scan_en),
      .column_valid          (column_valid[path]),
      .column_centre_row     (column_centre_row[path]),
      .column_column         (column_column),
      .column_index          (column_index),
      .column_number         (column_number),
      .column_sums           (column_sums[path]),
      .working_settings      (working_settings),
      .working_records_valid (working_records_valid),
      .read_request          (read_request[path]),
      .read_address          (read_address[path]),
      .record_data           (record_data[path]),
      .write_request         (write_request[path]),
      .write_address         (write_address[path]),
      .write_data            (write_data[path]),
      .result_valid          (result_valid[path]),
      .result_first          (result_first[path]),
      .result_data           (result_data[path])
    );
  end

  hau_record #(
    .PATHS (SCALES)
  ) u_record (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .read_request  (read_request),
    .read_address  (read_address),
    .record_data   (record_data),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ------------------------------------------------------------------------
  // Result port
  // ------------------------------------------------------------------------

  hau_result #(
    .PATHS (SCALES)
  ) u_result (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_enable  (scan_en),
    .result_valid (result_valid),
    .result_first (result_first),
    .result_data  (result_data),
    .res_valid    (res_valid),
    .res_sof      (res_sof),
    .res_data     (res_data)
  );

endmodule
