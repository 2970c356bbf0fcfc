// ==========================================================================
// load_probe.sv : register load and memory access counts
// ==========================================================================

// Each probe is bound into the unit it observes and reaches the unit's
// signals upwards by the unit's module name, so the RTL stays as it is.
// Counts start once the domain's synchronized reset is released, and every
// counter prints one line at the end of the run for scripts/load_counts.
//
// Define LOAD_PROBE_ENABLE_FLOPS for RTL whose only clock gates are the two
// of hau_window (release 1.1). Without it, the path, column-sum, forwarding
// and record registers are taken to sit behind gates of their own.

package load_probe_pkg;

`ifdef LOAD_PROBE_ENABLE_FLOPS
  localparam bit GATED = 1'b0;
`else
  localparam bit GATED = 1'b1;
`endif

endpackage

// ==========================================================================
// Counter
// ==========================================================================

module load_counter #(
  parameter string KIND   = "register",
  parameter string UNIT   = "",
  parameter string SCOPE  = "",
  parameter string GROUP  = "",
  parameter string CLOCK  = "clk",
  parameter string GATE   = "",
  parameter string ENABLE = "always"
) (
  input int   bits,
  input logic clk,
  input logic active,
  input logic clocked,
  input logic loaded
);

  longint unsigned cycles         = 0;
  longint unsigned clocked_cycles = 0;
  longint unsigned loaded_cycles  = 0;
  longint unsigned unknown_cycles = 0;

  // Sampled at the edge, before the flops of the same edge update. A gate's
  // latch holds the same enable value at that edge.
  always @(posedge clk) begin
    if (active === 1'b1) begin
      cycles++;
      if ($isunknown(clocked) || (clocked === 1'b1 && $isunknown(loaded))) begin
        unknown_cycles++;
      end
      if (clocked === 1'b1) begin
        clocked_cycles++;
        if (loaded === 1'b1) begin
          loaded_cycles++;
        end
      end
    end
  end

  final begin
    $display("load_probe\t%s\t%s\t%m\t%s\t%s\t%0d\t%s\t%s\t%s\t%0d\t%0d\t%0d\t%0d",
             KIND, UNIT, SCOPE, GROUP, bits, CLOCK, GATE, ENABLE,
             loaded_cycles, clocked_cycles, cycles, unknown_cycles);
  end

endmodule

// ==========================================================================
// Reset synchronizers
// ==========================================================================

module load_probe_top;

  load_counter #(.UNIT("reset_sync"), .SCOPE("u_core_reset"), .GROUP("first_stage, second_stage"))
    u_core_reset (.bits($bits(hau.u_core_reset.first_stage) + $bits(hau.u_core_reset.second_stage)),
                  .clk(hau.clk), .active(hau.core_reset_n), .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("reset_sync"), .SCOPE("u_ring_reset"), .GROUP("first_stage, second_stage"),
                 .CLOCK("ring_clk"))
    u_ring_reset (.bits($bits(hau.u_ring_reset.first_stage) + $bits(hau.u_ring_reset.second_stage)),
                  .clk(hau.ring_clk), .active(hau.ring_reset_n), .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("reset_sync"), .SCOPE("u_ring_core_ready"), .GROUP("first_stage, second_stage"),
                 .CLOCK("ring_clk"))
    u_ring_core_ready (.bits($bits(hau.u_ring_core_ready.first_stage)
                             + $bits(hau.u_ring_core_ready.second_stage)),
                       .clk(hau.ring_clk), .active(hau.ring_reset_n), .clocked(1'b1), .loaded(1'b1));

endmodule

// ==========================================================================
// Ring and crossings
// ==========================================================================

module load_probe_ring;

  load_counter #(.UNIT("ring"), .GROUP("words[5:0]"), .CLOCK("ring_clk"), .ENABLE("ring_shift"))
    u_settings_words (.bits($bits(hau_ring.words[hau_pkg::SETTING_WORDS-1:0])),
                      .clk(hau_ring.ring_clk), .active(hau_ring.reset_n), .clocked(1'b1),
                      .loaded(hau_ring.ring_shift));

  load_counter #(.UNIT("ring"), .GROUP("words[6]"), .CLOCK("ring_clk"),
                 .ENABLE("ring_shift || update_strobe"))
    u_status_word (.bits($bits(hau_ring.words[hau_pkg::RING_WORDS-1])),
                   .clk(hau_ring.ring_clk), .active(hau_ring.reset_n), .clocked(1'b1),
                   .loaded(hau_ring.ring_shift || hau_ring.update_strobe));

endmodule

module load_probe_settings;

  logic ring_clk;
  logic ring_active;
  logic clk;
  logic active;

  assign ring_clk    = hau_settings_sync.ring_clk;
  assign ring_active = hau_settings_sync.ring_reset_n;
  assign clk         = hau_settings_sync.clk;
  assign active      = hau_settings_sync.core_reset_n;

  // Ring side
  load_counter #(.UNIT("settings_sync"), .GROUP("settings_request"), .CLOCK("ring_clk"),
                 .ENABLE("update_strobe || settings_acknowledge_synced"))
    u_settings_request (.bits($bits(hau_settings_sync.settings_request)),
                        .clk(ring_clk), .active(ring_active), .clocked(1'b1),
                        .loaded(hau_settings_sync.update_strobe
                                || hau_settings_sync.settings_acknowledge_synced));

  load_counter #(.UNIT("settings_sync"), .GROUP("shadow"), .CLOCK("ring_clk"),
                 .ENABLE("update_strobe"))
    u_shadow (.bits($bits(hau_settings_sync.shadow)), .clk(ring_clk), .active(ring_active),
              .clocked(1'b1), .loaded(hau_settings_sync.update_strobe));

  load_counter #(.UNIT("sync"), .SCOPE("u_settings_acknowledge_sync"),
                 .GROUP("first_stage, second_stage"), .CLOCK("ring_clk"))
    u_settings_acknowledge_sync (
      .bits($bits(hau_settings_sync.u_settings_acknowledge_sync.first_stage)
            + $bits(hau_settings_sync.u_settings_acknowledge_sync.second_stage)),
      .clk(ring_clk), .active(ring_active), .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("sync"), .SCOPE("u_status_request_sync"),
                 .GROUP("first_stage, second_stage"), .CLOCK("ring_clk"))
    u_status_request_sync (
      .bits($bits(hau_settings_sync.u_status_request_sync.first_stage)
            + $bits(hau_settings_sync.u_status_request_sync.second_stage)),
      .clk(ring_clk), .active(ring_active), .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("settings_sync"), .GROUP("ring_settled, status_request_seen"),
                 .CLOCK("ring_clk"))
    u_ring_settled (.bits($bits(hau_settings_sync.ring_settled)
                          + $bits(hau_settings_sync.status_request_seen)),
                    .clk(ring_clk), .active(ring_active), .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("settings_sync"), .GROUP("ring_status"), .CLOCK("ring_clk"),
                 .ENABLE("status_capture"))
    u_ring_status (.bits($bits(hau_settings_sync.ring_status)), .clk(ring_clk),
                   .active(ring_active), .clocked(1'b1), .loaded(hau_settings_sync.status_capture));

  // Core side
  load_counter #(.UNIT("sync"), .SCOPE("u_settings_request_sync"),
                 .GROUP("first_stage, second_stage"))
    u_settings_request_sync (
      .bits($bits(hau_settings_sync.u_settings_request_sync.first_stage)
            + $bits(hau_settings_sync.u_settings_request_sync.second_stage)),
      .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("settings_sync"), .GROUP("core_settled, settings_request_seen"))
    u_core_settled (.bits($bits(hau_settings_sync.core_settled)
                          + $bits(hau_settings_sync.settings_request_seen)),
                    .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("settings_sync"), .GROUP("pending_settings"), .ENABLE("pending_load"))
    u_pending_settings (.bits($bits(hau_settings_sync.pending_settings)), .clk, .active,
                        .clocked(1'b1), .loaded(hau_settings_sync.pending_load));

  load_counter #(.UNIT("sync"), .SCOPE("u_status_acknowledge_sync"),
                 .GROUP("first_stage, second_stage"))
    u_status_acknowledge_sync (
      .bits($bits(hau_settings_sync.u_status_acknowledge_sync.first_stage)
            + $bits(hau_settings_sync.u_status_acknowledge_sync.second_stage)),
      .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("settings_sync"), .GROUP("status_wait"), .ENABLE("!status_wait[4]"))
    u_status_wait (.bits($bits(hau_settings_sync.status_wait)), .clk, .active, .clocked(1'b1),
                   .loaded(!hau_settings_sync.status_wait[4]));

  load_counter #(.UNIT("settings_sync"), .GROUP("status_request"),
                 .ENABLE("status_idle || status_acknowledge_synced"))
    u_status_request (.bits($bits(hau_settings_sync.status_request)), .clk, .active,
                      .clocked(1'b1),
                      .loaded(hau_settings_sync.status_idle
                              || hau_settings_sync.status_acknowledge_synced));

  load_counter #(.UNIT("settings_sync"), .GROUP("snapshot"), .ENABLE("status_idle"))
    u_snapshot (.bits($bits(hau_settings_sync.snapshot)), .clk, .active, .clocked(1'b1),
                .loaded(hau_settings_sync.status_idle));

endmodule

// ==========================================================================
// Input
// ==========================================================================

module load_probe_input;

  logic clk;
  logic active;

  assign clk    = hau_input.clk;
  assign active = hau_input.reset_n;

  // Valid beats
  load_counter #(.KIND("beat"), .UNIT("input"), .GROUP("beat_valid"), .ENABLE("beat_valid"))
    u_beats (.bits(0), .clk, .active, .clocked(1'b1), .loaded(hau_input.beat_valid));

  // Beat register
  load_counter #(.UNIT("input"), .GROUP("beat_bins"))
    u_beat_bins (.bits($bits(hau_input.beat_bins)), .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("input"), .GROUP("beat_valid"))
    u_beat_valid (.bits($bits(hau_input.beat_valid)), .clk, .active, .clocked(1'b1),
                  .loaded(1'b1));

  load_counter #(.UNIT("input"),
                 .GROUP("beat_row, beat_column, beat_index, beat_number, beat_slot"),
                 .ENABLE("start || follow"))
    u_beat_position (.bits($bits(hau_input.beat_row) + $bits(hau_input.beat_column)
                           + $bits(hau_input.beat_index) + $bits(hau_input.beat_number)
                           + $bits(hau_input.beat_slot)),
                     .clk, .active, .clocked(1'b1),
                     .loaded(hau_input.start || hau_input.follow));

  // Framing counters
  load_counter #(.UNIT("input"), .GROUP("next_index"), .ENABLE("start || follow"))
    u_next_index (.bits($bits(hau_input.next_index)), .clk, .active, .clocked(1'b1),
                  .loaded(hau_input.start || hau_input.follow));

  load_counter #(.UNIT("input"), .GROUP("next_column"),
                 .ENABLE("start || follow && next_index == 2'd3"))
    u_next_column (.bits($bits(hau_input.next_column)), .clk, .active, .clocked(1'b1),
                   .loaded(hau_input.start
                           || hau_input.follow && hau_input.next_index == 2'd3));

  load_counter #(.UNIT("input"), .GROUP("next_row, next_slot"),
                 .ENABLE("start || follow && next_index == 2'd3 && next_column == 6'd63"))
    u_next_row (.bits($bits(hau_input.next_row) + $bits(hau_input.next_slot)),
                .clk, .active, .clocked(1'b1),
                .loaded(hau_input.start
                        || hau_input.follow && hau_input.next_index == 2'd3
                           && hau_input.next_column == 6'd63));

  load_counter #(.UNIT("input"), .GROUP("in_frame"), .ENABLE("start || follow && last_beat"))
    u_in_frame (.bits($bits(hau_input.in_frame)), .clk, .active, .clocked(1'b1),
                .loaded(hau_input.start || hau_input.follow && hau_input.last_beat));

  load_counter #(.UNIT("input"), .GROUP("frame_has_window"),
                 .ENABLE("start || follow && completing_beat"))
    u_frame_has_window (.bits($bits(hau_input.frame_has_window)), .clk, .active, .clocked(1'b1),
                        .loaded(hau_input.start || hau_input.follow && hau_input.completing_beat));

  load_counter #(.UNIT("input"), .GROUP("number"), .ENABLE("start"))
    u_number (.bits($bits(hau_input.number)), .clk, .active, .clocked(1'b1),
              .loaded(hau_input.start));

  // Working copies, one half for each sub-frame number
  load_counter #(.UNIT("input"), .GROUP("working_settings[0], working_records_valid[0]"),
                 .ENABLE("start && new_number == 1'b0"))
    u_working_0 (.bits($bits(hau_input.working_settings[0])
                       + $bits(hau_input.working_records_valid[0])),
                 .clk, .active, .clocked(1'b1),
                 .loaded(hau_input.start && hau_input.new_number == 1'b0));

  load_counter #(.UNIT("input"), .GROUP("working_settings[1], working_records_valid[1]"),
                 .ENABLE("start && new_number == 1'b1"))
    u_working_1 (.bits($bits(hau_input.working_settings[1])
                       + $bits(hau_input.working_records_valid[1])),
                 .clk, .active, .clocked(1'b1),
                 .loaded(hau_input.start && hau_input.new_number == 1'b1));

  // Status flags and counts
  load_counter #(.UNIT("input"), .GROUP("complete_count, records_valid"),
                 .ENABLE("follow && last_beat"))
    u_complete_count (.bits($bits(hau_input.complete_count) + $bits(hau_input.records_valid)),
                      .clk, .active, .clocked(1'b1),
                      .loaded(hau_input.follow && hau_input.last_beat));

  load_counter #(.UNIT("input"), .GROUP("drop_seen"), .ENABLE("taken && !hist_sof && !in_frame"))
    u_drop_seen (.bits($bits(hau_input.drop_seen)), .clk, .active, .clocked(1'b1),
                 .loaded(hau_input.taken && !hau_input.hist_sof && !hau_input.in_frame));

  load_counter #(.UNIT("input"), .GROUP("truncation_seen"), .ENABLE("start && in_frame"))
    u_truncation_seen (.bits($bits(hau_input.truncation_seen)), .clk, .active, .clocked(1'b1),
                       .loaded(hau_input.start && hau_input.in_frame));

endmodule

// ==========================================================================
// Prefix
// ==========================================================================

module load_probe_prefix #(
  parameter int FORWARD_WORDS = 3
);

  import load_probe_pkg::GATED;

  logic clk;
  logic active;

  assign clk    = hau_prefix.clk;
  assign active = hau_prefix.reset_n;

  // Stage 1
  load_counter #(.UNIT("prefix"), .GROUP("stage1_valid"))
    u_stage1_valid (.bits($bits(hau_prefix.stage1_valid)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  load_counter #(.UNIT("prefix"),
                 .GROUP({"stage1_row, stage1_column, stage1_index, stage1_number, stage1_slot, ",
                         "stage1_present, stage1_forward, stage1_bins"}))
    u_stage1 (.bits($bits(hau_prefix.stage1_row) + $bits(hau_prefix.stage1_column)
                    + $bits(hau_prefix.stage1_index) + $bits(hau_prefix.stage1_number)
                    + $bits(hau_prefix.stage1_slot) + $bits(hau_prefix.stage1_present)
                    + $bits(hau_prefix.stage1_forward) + $bits(hau_prefix.stage1_bins)),
              .clk, .active, .clocked(1'b1), .loaded(1'b1));

  // Stage 2
  load_counter #(.UNIT("prefix"), .GROUP("read_data"))
    u_read_data (.bits($bits(hau_prefix.read_data)), .clk, .active, .clocked(1'b1),
                 .loaded(1'b1));

  load_counter #(.UNIT("prefix"), .GROUP("stage2_valid"))
    u_stage2_valid (.bits($bits(hau_prefix.stage2_valid)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  load_counter #(.UNIT("prefix"),
                 .GROUP({"stage2_row, stage2_column, stage2_index, stage2_number, stage2_slot, ",
                         "stage2_present, stage2_forward, stage2_bins"}))
    u_stage2 (.bits($bits(hau_prefix.stage2_row) + $bits(hau_prefix.stage2_column)
                    + $bits(hau_prefix.stage2_index) + $bits(hau_prefix.stage2_number)
                    + $bits(hau_prefix.stage2_slot) + $bits(hau_prefix.stage2_present)
                    + $bits(hau_prefix.stage2_forward) + $bits(hau_prefix.stage2_bins)),
              .clk, .active, .clocked(1'b1), .loaded(1'b1));

  // Stage 3
  load_counter #(.UNIT("prefix"), .GROUP("write_valid"))
    u_write_valid (.bits($bits(hau_prefix.write_valid)), .clk, .active, .clocked(1'b1),
                   .loaded(1'b1));

  load_counter #(.UNIT("prefix"), .GROUP("write_address, write_slot, write_data"))
    u_write (.bits($bits(hau_prefix.write_address) + $bits(hau_prefix.write_slot)
                   + $bits(hau_prefix.write_data)),
             .clk, .active, .clocked(1'b1), .loaded(1'b1));

  // Forwarded words
  for (genvar word = 0; word < FORWARD_WORDS; word++) begin : g_forward
    logic enable;
    logic clocked;

    assign enable = hau_prefix.stage2_valid && hau_prefix.stage2_forward
                    && hau_prefix.stage2_index == 2'(word);

    if (GATED) begin : g_gate
      assign clocked = hau_prefix.g_forward[word].u_forward_gate.enable
                       || hau_prefix.g_forward[word].u_forward_gate.test_enable;
    end else begin : g_flops
      assign clocked = 1'b1;
    end

    load_counter #(.UNIT("prefix"), .GROUP($sformatf("forward[%0d]", word)),
                   .GATE(GATED ? $sformatf("g_forward[%0d].u_forward_gate", word) : ""),
                   .ENABLE($sformatf("stage2_valid && stage2_forward && stage2_index == 2'(%0d)",
                                     word)))
      u_forward (.bits($bits(hau_prefix.forward[word])), .clk, .active, .clocked,
                 .loaded(GATED || enable));
  end

endmodule

// ==========================================================================
// Memories
// ==========================================================================

// Both macros take read_enable | write_enable as the chip enable and
// write_enable as the write enable
module load_probe_memory #(
  parameter string UNIT = ""
) (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);

  logic active;
  logic chip_enable;

  assign active      = hau.core_reset_n;
  assign chip_enable = read_enable | write_enable;

  load_counter #(.KIND("memory"), .UNIT(UNIT), .GROUP("read"),
                 .ENABLE("(read_enable | write_enable) && !write_enable"))
    u_read (.bits(0), .clk, .active, .clocked(1'b1), .loaded(chip_enable && !write_enable));

  load_counter #(.KIND("memory"), .UNIT(UNIT), .GROUP("write"),
                 .ENABLE("(read_enable | write_enable) && write_enable"))
    u_write (.bits(0), .clk, .active, .clocked(1'b1), .loaded(chip_enable && write_enable));

  load_counter #(.KIND("memory"), .UNIT(UNIT), .GROUP("access"),
                 .ENABLE("read_enable | write_enable"))
    u_access (.bits(0), .clk, .active, .clocked(1'b1), .loaded(chip_enable));

endmodule

// ==========================================================================
// Column sums
// ==========================================================================

module load_probe_colsum #(
  parameter int SCALES = 2
);

  import load_probe_pkg::GATED;

  logic clk;
  logic active;

  assign clk    = hau_colsum.clk;
  assign active = hau_colsum.reset_n;

  load_counter #(.UNIT("colsum"), .GROUP("column_valid"))
    u_column_valid (.bits($bits(hau_colsum.column_valid)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  load_counter #(.UNIT("colsum"),
                 .GROUP("column_column, column_index, column_number, column_centre_row"))
    u_column (.bits($bits(hau_colsum.column_column) + $bits(hau_colsum.column_index)
                    + $bits(hau_colsum.column_number) + $bits(hau_colsum.column_centre_row)),
              .clk, .active, .clocked(1'b1), .loaded(1'b1));

  // Each path's sums take the path's own column valid where they are gated
  for (genvar path = 0; path < SCALES; path++) begin : g_path
    for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
      logic clocked;

      if (GATED) begin : g_gate
        assign clocked = hau_colsum.g_path[path].g_scale[scale].u_sum_gate.enable
                         || hau_colsum.g_path[path].g_scale[scale].u_sum_gate.test_enable;
      end else begin : g_flops
        assign clocked = 1'b1;
      end

      load_counter #(.UNIT("colsum"), .SCOPE($sformatf("g_path[%0d].g_scale[%0d]", path, scale)),
                     .GROUP("sum_q"),
                     .GATE(GATED ? $sformatf("g_path[%0d].g_scale[%0d].u_sum_gate", path, scale)
                                 : ""),
                     .ENABLE(GATED ? $sformatf("column_next[%0d]", path) : "table_valid"))
        u_sum_q (.bits($bits(hau_colsum.g_path[path].g_scale[scale].sum_q)), .clk, .active,
                 .clocked, .loaded(GATED || hau_colsum.table_valid));
    end
  end

endmodule

// ==========================================================================
// Window
// ==========================================================================

// The delay lines and drain copies sit behind the unit's own gates in every
// version and load on each gated edge
module load_probe_window #(
  parameter int SCALES      = 2,
  parameter int DRAIN_BEATS = 4
);

  import load_probe_pkg::GATED;

  logic clk;
  logic active;
  logic row_end_load;
  logic window_load;
  logic line_clocked;
  logic drain_clocked;
  logic sum_clocked;

  assign clk           = hau_window.clk;
  assign active        = hau_window.reset_n;
  assign row_end_load  = hau_window.row_end_beat && hau_window.column_index == 2'd3;
  assign window_load   = hau_window.drain_active || hau_window.normal_live;
  assign line_clocked  = hau_window.u_line_gate.enable || hau_window.u_line_gate.test_enable;
  assign drain_clocked = hau_window.u_drain_gate.enable || hau_window.u_drain_gate.test_enable;

  if (GATED) begin : g_gate
    assign sum_clocked = hau_window.u_sum_gate.enable || hau_window.u_sum_gate.test_enable;
  end else begin : g_flops
    assign sum_clocked = 1'b1;
  end

  localparam string SumGate   = GATED ? "u_sum_gate" : "";
  localparam string SumEnable = GATED ? "normal_live || drain_active" : "drain_active || normal_live";

  // Drain sequencer
  load_counter #(.UNIT("window"), .GROUP("drain_count"),
                 .ENABLE("row_end_beat && column_index == 2'd3 || drain_active"))
    u_drain_count (.bits($bits(hau_window.drain_count)), .clk, .active, .clocked(1'b1),
                   .loaded(row_end_load || hau_window.drain_active));

  load_counter #(.UNIT("window"), .GROUP("drain_active"),
                 .ENABLE({"row_end_beat && column_index == 2'd3 || ",
                          "drain_active && drain_count == DRAIN_BEATS - 1"}))
    u_drain_active (.bits($bits(hau_window.drain_active)), .clk, .active, .clocked(1'b1),
                    .loaded(row_end_load
                            || hau_window.drain_active
                               && int'(hau_window.drain_count) == DRAIN_BEATS - 1));

  load_counter #(.UNIT("window"), .GROUP("drain_row, drain_number"),
                 .ENABLE("row_end_beat && column_index == 2'd3"))
    u_drain_row (.bits($bits(hau_window.drain_row) + $bits(hau_window.drain_number)),
                 .clk, .active, .clocked(1'b1), .loaded(row_end_load));

  // Delay lines, drain copies and window sums
  for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
    localparam string Scope = $sformatf("g_scale[%0d]", scale);

    load_counter #(.UNIT("window"), .SCOPE(Scope), .GROUP("line"), .GATE("u_line_gate"),
                   .ENABLE("column_valid"))
      u_line (.bits($bits(hau_window.g_scale[scale].line)), .clk, .active,
              .clocked(line_clocked), .loaded(1'b1));

    load_counter #(.UNIT("window"), .SCOPE(Scope), .GROUP("copy"), .GATE("u_drain_gate"),
                   .ENABLE("row_end_beat || drain_active"))
      u_copy (.bits($bits(hau_window.g_scale[scale].copy)), .clk, .active,
              .clocked(drain_clocked), .loaded(1'b1));

    load_counter #(.UNIT("window"), .SCOPE(Scope), .GROUP("sum_q"), .GATE(SumGate),
                   .ENABLE(SumEnable))
      u_sum_q (.bits($bits(hau_window.g_scale[scale].sum_q)), .clk, .active,
               .clocked(sum_clocked), .loaded(GATED || window_load));
  end

  // Window position
  load_counter #(.UNIT("window"), .GROUP("window_valid"))
    u_window_valid (.bits($bits(hau_window.window_valid)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  load_counter #(.UNIT("window"),
                 .GROUP("window_index, window_row, window_column, window_number"),
                 .GATE(SumGate), .ENABLE(SumEnable))
    u_window_position (.bits($bits(hau_window.window_index) + $bits(hau_window.window_row)
                             + $bits(hau_window.window_column) + $bits(hau_window.window_number)),
                       .clk, .active, .clocked(sum_clocked), .loaded(GATED || window_load));

endmodule

// ==========================================================================
// Statistics
// ==========================================================================

module load_probe_stats #(
  parameter int SCALES = 2
);

  import load_probe_pkg::GATED;

  logic clk;
  logic active;
  logic group_clocked;
  logic merge_clocked;

  assign clk    = hau_stats.clk;
  assign active = hau_stats.reset_n;

  if (GATED) begin : g_gate
    assign group_clocked = hau_stats.u_group_gate.enable || hau_stats.u_group_gate.test_enable;
    assign merge_clocked = hau_stats.u_merge_gate.enable || hau_stats.u_merge_gate.test_enable;
  end else begin : g_flops
    assign group_clocked = 1'b1;
    assign merge_clocked = 1'b1;
  end

  localparam string GroupGate = GATED ? "u_group_gate" : "";
  localparam string MergeGate = GATED ? "u_merge_gate" : "";

  load_counter #(.UNIT("stats"), .GROUP("stage_valid"))
    u_stage_valid (.bits($bits(hau_stats.stage_valid)), .clk, .active, .clocked(1'b1),
                   .loaded(1'b1));

  load_counter #(.UNIT("stats"), .GROUP("stage_index, stage_row, stage_column, stage_number"),
                 .GATE(GroupGate), .ENABLE("window_valid"))
    u_stage (.bits($bits(hau_stats.stage_index) + $bits(hau_stats.stage_row)
                   + $bits(hau_stats.stage_column) + $bits(hau_stats.stage_number)),
             .clk, .active, .clocked(group_clocked), .loaded(GATED || hau_stats.window_valid));

  load_counter #(.UNIT("stats"), .GROUP("stats_valid"))
    u_stats_valid (.bits($bits(hau_stats.stats_valid)), .clk, .active, .clocked(1'b1),
                   .loaded(1'b1));

  load_counter #(.UNIT("stats"), .GROUP("stats_row, stats_column, stats_number"),
                 .ENABLE("closing"))
    u_stats (.bits($bits(hau_stats.stats_row) + $bits(hau_stats.stats_column)
                   + $bits(hau_stats.stats_number)),
             .clk, .active, .clocked(1'b1), .loaded(hau_stats.closing));

  for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
    localparam string Scope = $sformatf("g_scale[%0d]", scale);

    load_counter #(.UNIT("stats"), .SCOPE(Scope), .GROUP("sum_high, sum_low"),
                   .GATE(GroupGate), .ENABLE("window_valid"))
      u_sum (.bits($bits(hau_stats.g_scale[scale].sum_high)
                   + $bits(hau_stats.g_scale[scale].sum_low)),
             .clk, .active, .clocked(group_clocked), .loaded(GATED || hau_stats.window_valid));

    load_counter #(.UNIT("stats"), .SCOPE(Scope), .GROUP("peak_q, floor_q"),
                   .GATE(MergeGate), .ENABLE("stage_valid"))
      u_peak (.bits($bits(hau_stats.g_scale[scale].peak_q)
                    + $bits(hau_stats.g_scale[scale].floor_q)),
              .clk, .active, .clocked(merge_clocked), .loaded(GATED || hau_stats.stage_valid));

    if (scale > 0) begin : g_ring
      localparam string RingScope = $sformatf("g_scale[%0d].g_ring", scale);

      load_counter #(.UNIT("stats"), .SCOPE(RingScope), .GROUP("ring_high, ring_low"),
                     .GATE(GroupGate), .ENABLE("window_valid"))
        u_ring (.bits($bits(hau_stats.g_scale[scale].g_ring.ring_high)
                      + $bits(hau_stats.g_scale[scale].g_ring.ring_low)),
                .clk, .active, .clocked(group_clocked),
                .loaded(GATED || hau_stats.window_valid));

      load_counter #(.UNIT("stats"), .SCOPE(RingScope), .GROUP("ring_peak_q, ring_floor_q"),
                     .GATE(MergeGate), .ENABLE("stage_valid"))
        u_ring_peak (.bits($bits(hau_stats.g_scale[scale].g_ring.ring_peak_q)
                           + $bits(hau_stats.g_scale[scale].g_ring.ring_floor_q)),
                     .clk, .active, .clocked(merge_clocked),
                     .loaded(GATED || hau_stats.stage_valid));
    end
  end

endmodule

// ==========================================================================
// Selector
// ==========================================================================

module load_probe_select #(
  parameter int SCALES = 2
);

  import load_probe_pkg::GATED;

  logic clk;
  logic active;
  logic compare_clocked;
  logic step_clocked;
  logic decision_clocked;

  assign clk    = hau_select.clk;
  assign active = hau_select.reset_n;

  if (GATED) begin : g_gate
    assign compare_clocked  = hau_select.u_compare_gate.enable
                              || hau_select.u_compare_gate.test_enable;
    assign step_clocked     = hau_select.u_step_gate.enable || hau_select.u_step_gate.test_enable;
    assign decision_clocked = hau_select.u_decision_gate.enable
                              || hau_select.u_decision_gate.test_enable;
  end else begin : g_flops
    assign compare_clocked  = 1'b1;
    assign step_clocked     = 1'b1;
    assign decision_clocked = 1'b1;
  end

  localparam string DecisionGate = GATED ? "u_decision_gate" : "";

  // Stage C. The products exist for scales 1 and up only.
  load_counter #(.UNIT("select"), .GROUP("c_valid"))
    u_c_valid (.bits($bits(hau_select.c_valid)), .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("select"),
                 .GROUP({"c_row, c_column, c_number, c_usable, c_record_scale, c_measured, ",
                         "c_carried, c_inner_peak, c_ring_peak_n, c_inner_peak_m, ",
                         "c_ring_floor_n, c_inner_floor_m, c_floor_n"}),
                 .GATE(GATED ? "u_compare_gate" : ""), .ENABLE("stats_valid"))
    u_c (.bits($bits(hau_select.c_row) + $bits(hau_select.c_column) + $bits(hau_select.c_number)
               + $bits(hau_select.c_usable) + $bits(hau_select.c_record_scale)
               + $bits(hau_select.c_measured) + $bits(hau_select.c_carried)
               + ($bits(hau_select.c_inner_peak) + $bits(hau_select.c_ring_peak_n)
                  + $bits(hau_select.c_inner_peak_m) + $bits(hau_select.c_ring_floor_n)
                  + $bits(hau_select.c_inner_floor_m) + $bits(hau_select.c_floor_n))
                 / SCALES * (SCALES - 1)),
         .clk, .active, .clocked(compare_clocked), .loaded(GATED || hau_select.stats_valid));

  // Stage D
  load_counter #(.UNIT("select"), .GROUP("d_valid"))
    u_d_valid (.bits($bits(hau_select.d_valid)), .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("select"),
                 .GROUP("d_row, d_column, d_number, d_usable, d_record_scale, d_new_floor, d_grow"),
                 .GATE(GATED ? "u_step_gate" : ""), .ENABLE("c_valid"))
    u_d (.bits($bits(hau_select.d_row) + $bits(hau_select.d_column) + $bits(hau_select.d_number)
               + $bits(hau_select.d_usable) + $bits(hau_select.d_record_scale)
               + $bits(hau_select.d_new_floor) + $bits(hau_select.d_grow)),
         .clk, .active, .clocked(step_clocked), .loaded(GATED || hau_select.c_valid));

  // Stage E
  load_counter #(.UNIT("select"), .GROUP("decision_valid, write_request"))
    u_decision_valid (.bits($bits(hau_select.decision_valid) + $bits(hau_select.write_request)),
                      .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("select"),
                 .GROUP({"decision_scale, decision_floor, decision_measured, decision_first, ",
                         "left_scale, record_word, write_address, write_data"}),
                 .GATE(DecisionGate), .ENABLE("d_valid"))
    u_decision (.bits($bits(hau_select.decision_scale) + $bits(hau_select.decision_floor)
                      + $bits(hau_select.decision_measured) + $bits(hau_select.decision_first)
                      + $bits(hau_select.left_scale) + $bits(hau_select.record_word)
                      + $bits(hau_select.write_address) + $bits(hau_select.write_data)),
                .clk, .active, .clocked(decision_clocked), .loaded(GATED || hau_select.d_valid));

  load_counter #(.UNIT("select"), .GROUP("left_row, left_column"), .GATE(DecisionGate),
                 .ENABLE("d_valid"))
    u_left (.bits($bits(hau_select.left_row) + $bits(hau_select.left_column)),
            .clk, .active, .clocked(decision_clocked), .loaded(GATED || hau_select.d_valid));

endmodule

// ==========================================================================
// Filter and peak search
// ==========================================================================

module load_probe_filter;

  import load_probe_pkg::GATED;

  logic clk;
  logic active;
  logic held_clocked;
  logic operand_clocked;
  logic half_clocked;
  logic sum_clocked;

  assign clk    = hau_filter.clk;
  assign active = hau_filter.reset_n;

  if (GATED) begin : g_gate
    assign held_clocked    = hau_filter.u_held_gate.enable || hau_filter.u_held_gate.test_enable;
    assign operand_clocked = hau_filter.u_operand_gate.enable
                             || hau_filter.u_operand_gate.test_enable;
    assign half_clocked    = hau_filter.u_half_gate.enable || hau_filter.u_half_gate.test_enable;
    assign sum_clocked     = hau_filter.u_sum_gate.enable || hau_filter.u_sum_gate.test_enable;
  end else begin : g_flops
    assign held_clocked    = 1'b1;
    assign operand_clocked = 1'b1;
    assign half_clocked    = 1'b1;
    assign sum_clocked     = 1'b1;
  end

  // Held group
  load_counter #(.UNIT("filter"), .GROUP("held"), .GATE(GATED ? "u_held_gate" : ""),
                 .ENABLE("window_valid"))
    u_held (.bits($bits(hau_filter.held)), .clk, .active, .clocked(held_clocked),
            .loaded(GATED || hau_filter.window_valid));

  load_counter #(.UNIT("filter"), .GROUP("flush"))
    u_flush (.bits($bits(hau_filter.flush)), .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("filter"), .GROUP("flush_number"))
    u_flush_number (.bits($bits(hau_filter.flush_number)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  // Stage 1
  load_counter #(.UNIT("filter"), .GROUP("operand_valid"))
    u_operand_valid (.bits($bits(hau_filter.operand_valid)), .clk, .active, .clocked(1'b1),
                     .loaded(1'b1));

  load_counter #(.UNIT("filter"), .GROUP("operand_group, samples, taps"),
                 .GATE(GATED ? "u_operand_gate" : ""), .ENABLE("active"))
    u_operands (.bits($bits(hau_filter.operand_group) + $bits(hau_filter.samples)
                      + $bits(hau_filter.taps)),
                .clk, .active, .clocked(operand_clocked), .loaded(GATED || hau_filter.active));

  // Stage 2
  load_counter #(.UNIT("filter"), .GROUP("half_valid"))
    u_half_valid (.bits($bits(hau_filter.half_valid)), .clk, .active, .clocked(1'b1),
                  .loaded(1'b1));

  load_counter #(.UNIT("filter"), .GROUP("half_group, low_half, high_half"),
                 .GATE(GATED ? "u_half_gate" : ""), .ENABLE("operand_valid"))
    u_halves (.bits($bits(hau_filter.half_group) + $bits(hau_filter.low_half)
                    + $bits(hau_filter.high_half)),
              .clk, .active, .clocked(half_clocked),
              .loaded(GATED || hau_filter.operand_valid));

  // Stage 3
  load_counter #(.UNIT("filter"), .GROUP("filter_valid"))
    u_filter_valid (.bits($bits(hau_filter.filter_valid)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  load_counter #(.UNIT("filter"), .GROUP("filter_group, sum_q"),
                 .GATE(GATED ? "u_sum_gate" : ""), .ENABLE("half_valid"))
    u_outputs (.bits($bits(hau_filter.filter_group) + $bits(hau_filter.sum_q)),
               .clk, .active, .clocked(sum_clocked), .loaded(GATED || hau_filter.half_valid));

endmodule

module load_probe_peak;

  import load_probe_pkg::GATED;

  logic clk;
  logic active;
  logic marked_clocked;
  logic quarter_clocked;
  logic running_clocked;

  assign clk    = hau_peak.clk;
  assign active = hau_peak.reset_n;

  if (GATED) begin : g_gate
    assign marked_clocked  = hau_peak.u_marked_gate.enable || hau_peak.u_marked_gate.test_enable;
    assign quarter_clocked = hau_peak.u_quarter_gate.enable || hau_peak.u_quarter_gate.test_enable;
    assign running_clocked = hau_peak.u_running_gate.enable || hau_peak.u_running_gate.test_enable;
  end else begin : g_flops
    assign marked_clocked  = 1'b1;
    assign quarter_clocked = 1'b1;
    assign running_clocked = 1'b1;
  end

  // Stage F
  load_counter #(.UNIT("peak"), .GROUP("marked_valid"))
    u_marked_valid (.bits($bits(hau_peak.marked_valid)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  load_counter #(.UNIT("peak"), .GROUP("group_before, marked_group, marked_peak, marked_value"),
                 .GATE(GATED ? "u_marked_gate" : ""), .ENABLE("filter_valid"))
    u_marked (.bits($bits(hau_peak.group_before) + $bits(hau_peak.marked_group)
                    + $bits(hau_peak.marked_peak) + $bits(hau_peak.marked_value)),
              .clk, .active, .clocked(marked_clocked), .loaded(GATED || hau_peak.filter_valid));

  // Stage A
  load_counter #(.UNIT("peak"), .GROUP("quarter_valid"))
    u_quarter_valid (.bits($bits(hau_peak.quarter_valid)), .clk, .active, .clocked(1'b1),
                     .loaded(1'b1));

  load_counter #(.UNIT("peak"), .GROUP("quarter_group, quarter"),
                 .GATE(GATED ? "u_quarter_gate" : ""), .ENABLE("marked_valid"))
    u_quarter (.bits($bits(hau_peak.quarter_group) + $bits(hau_peak.quarter)),
               .clk, .active, .clocked(quarter_clocked), .loaded(GATED || hau_peak.marked_valid));

  // Stage B
  load_counter #(.UNIT("peak"), .GROUP("running"), .GATE(GATED ? "u_running_gate" : ""),
                 .ENABLE("quarter_valid"))
    u_running (.bits($bits(hau_peak.running)), .clk, .active, .clocked(running_clocked),
               .loaded(GATED || hau_peak.quarter_valid));

  load_counter #(.UNIT("peak"), .GROUP("peak_valid"))
    u_peak_valid (.bits($bits(hau_peak.peak_valid)), .clk, .active, .clocked(1'b1),
                  .loaded(1'b1));

endmodule

// ==========================================================================
// Path registers
// ==========================================================================

module load_probe_path #(
  parameter int SCALES = 2,
  parameter int DELAY  = 0
);

  import load_probe_pkg::GATED;

  logic clk;
  logic active;
  logic waiting_clocked;
  logic late_clocked;
  logic result_clocked;

  assign clk    = hau_path.clk;
  assign active = hau_path.reset_n;

  if (GATED) begin : g_gate
    assign waiting_clocked = hau_path.u_waiting_gate.enable || hau_path.u_waiting_gate.test_enable;
    assign late_clocked    = hau_path.u_late_gate.enable || hau_path.u_late_gate.test_enable;
    assign result_clocked  = hau_path.u_result_gate.enable || hau_path.u_result_gate.test_enable;
  end else begin : g_flops
    assign waiting_clocked = 1'b1;
    assign late_clocked    = 1'b1;
    assign result_clocked  = 1'b1;
  end

  // Stagger lines of the later paths
  if (DELAY > 0) begin : g_delayed
    logic line_clocked;

    if (GATED) begin : g_gate
      assign line_clocked = hau_path.g_delayed.u_line_gate.enable
                            || hau_path.g_delayed.u_line_gate.test_enable;
    end else begin : g_flops
      assign line_clocked = 1'b1;
    end

    localparam string LineGate   = GATED ? "g_delayed.u_line_gate" : "";
    localparam string LineEnable = GATED ? "line_enable" : "always";

    load_counter #(.UNIT("path"), .SCOPE("g_delayed"), .GROUP("valid_line"))
      u_valid_line (.bits($bits(hau_path.g_delayed.valid_line)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

    load_counter #(.UNIT("path"), .SCOPE("g_delayed"),
                   .GROUP("row_line, column_line, index_line, number_line"),
                   .GATE(LineGate), .ENABLE(LineEnable))
      u_position_line (.bits($bits(hau_path.g_delayed.row_line)
                             + $bits(hau_path.g_delayed.column_line)
                             + $bits(hau_path.g_delayed.index_line)
                             + $bits(hau_path.g_delayed.number_line)),
                       .clk, .active, .clocked(line_clocked), .loaded(1'b1));

    for (genvar scale = 0; scale < SCALES; scale++) begin : g_scale
      load_counter #(.UNIT("path"), .SCOPE($sformatf("g_delayed.g_scale[%0d]", scale)),
                     .GROUP("line"), .GATE(LineGate), .ENABLE(LineEnable))
        u_line (.bits($bits(hau_path.g_delayed.g_scale[scale].line)), .clk, .active,
                .clocked(line_clocked), .loaded(1'b1));
    end
  end

  // Result word
  load_counter #(.UNIT("path"), .GROUP("waiting_valid, late_valid"))
    u_waiting_valid (.bits($bits(hau_path.waiting_valid) + $bits(hau_path.late_valid)),
                     .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("path"),
                 .GROUP("waiting_scale, waiting_floor, waiting_measured, waiting_first"),
                 .GATE(GATED ? "u_waiting_gate" : ""), .ENABLE("decision_valid"))
    u_waiting (.bits($bits(hau_path.waiting_scale) + $bits(hau_path.waiting_floor)
                     + $bits(hau_path.waiting_measured) + $bits(hau_path.waiting_first)),
               .clk, .active, .clocked(waiting_clocked),
               .loaded(GATED || hau_path.decision_valid));

  load_counter #(.UNIT("path"), .GROUP("late_scale, late_floor, late_measured, late_first"),
                 .GATE(GATED ? "u_late_gate" : ""), .ENABLE("waiting_valid"))
    u_late (.bits($bits(hau_path.late_scale) + $bits(hau_path.late_floor)
                  + $bits(hau_path.late_measured) + $bits(hau_path.late_first)),
            .clk, .active, .clocked(late_clocked), .loaded(GATED || hau_path.waiting_valid));

  load_counter #(.UNIT("path"), .GROUP("result_valid"))
    u_result_valid (.bits($bits(hau_path.result_valid)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  load_counter #(.UNIT("path"), .GROUP("result_first, result_data"),
                 .GATE(GATED ? "u_result_gate" : ""), .ENABLE("late_valid"))
    u_result (.bits($bits(hau_path.result_first) + $bits(hau_path.result_data)),
              .clk, .active, .clocked(result_clocked), .loaded(GATED || hau_path.late_valid));

endmodule

// ==========================================================================
// Record and result
// ==========================================================================

module load_probe_record #(
  parameter int PATHS = 2
);

  import load_probe_pkg::GATED;

  logic clk;
  logic active;

  assign clk    = hau_record.clk;
  assign active = hau_record.reset_n;

  load_counter #(.UNIT("record"), .GROUP("hold_valid"))
    u_hold_valid (.bits($bits(hau_record.hold_valid)), .clk, .active, .clocked(1'b1),
                  .loaded(1'b1));

  load_counter #(.UNIT("record"), .GROUP("read_pending"))
    u_read_pending (.bits($bits(hau_record.read_pending)), .clk, .active, .clocked(1'b1),
                    .loaded(1'b1));

  for (genvar path = 0; path < PATHS; path++) begin : g_path
    logic hold_clocked;
    logic read_clocked;

    if (GATED) begin : g_gate
      assign hold_clocked = hau_record.g_hold[path].u_hold_gate.enable
                            || hau_record.g_hold[path].u_hold_gate.test_enable;
      assign read_clocked = hau_record.g_read[path].u_read_gate.enable
                            || hau_record.g_read[path].u_read_gate.test_enable;
    end else begin : g_flops
      assign hold_clocked = 1'b1;
      assign read_clocked = 1'b1;
    end

    load_counter #(.UNIT("record"),
                   .GROUP($sformatf("hold_address[%0d], hold_data[%0d]", path, path)),
                   .GATE(GATED ? $sformatf("g_hold[%0d].u_hold_gate", path) : ""),
                   .ENABLE($sformatf("write_request[%0d]", path)))
      u_hold (.bits($bits(hau_record.hold_address[path]) + $bits(hau_record.hold_data[path])),
              .clk, .active, .clocked(hold_clocked),
              .loaded(GATED || hau_record.write_request[path]));

    load_counter #(.UNIT("record"), .GROUP($sformatf("record_data[%0d]", path)),
                   .GATE(GATED ? $sformatf("g_read[%0d].u_read_gate", path) : ""),
                   .ENABLE($sformatf("read_pending[%0d]", path)))
      u_record_data (.bits($bits(hau_record.record_data[path])), .clk, .active,
                     .clocked(read_clocked), .loaded(GATED || hau_record.read_pending[path]));
  end

endmodule

module load_probe_result;

  logic clk;
  logic active;

  assign clk    = hau_result.clk;
  assign active = hau_result.reset_n;

  load_counter #(.UNIT("result"), .GROUP("res_valid, res_sof"))
    u_res_valid (.bits($bits(hau_result.res_valid) + $bits(hau_result.res_sof)),
                 .clk, .active, .clocked(1'b1), .loaded(1'b1));

  load_counter #(.UNIT("result"), .GROUP("res_data"), .ENABLE("any_valid"))
    u_res_data (.bits($bits(hau_result.res_data)), .clk, .active, .clocked(1'b1),
                .loaded(hau_result.any_valid));

endmodule

// ==========================================================================
// Clock gates
// ==========================================================================

// One line for every gate of the design, which the runner matches against
// the gated groups above
module load_probe_gate (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  load_counter #(.KIND("gate"), .UNIT("clock_gate"), .GROUP("gated_clk"),
                 .ENABLE("enable || test_enable"))
    u_gated_clk (.bits(0), .clk, .active(hau.core_reset_n), .clocked(1'b1),
                 .loaded(enable || test_enable));

endmodule

// ==========================================================================
// Binds
// ==========================================================================

bind hau               load_probe_top      u_load_probe ();
bind hau_ring          load_probe_ring     u_load_probe ();
bind hau_settings_sync load_probe_settings u_load_probe ();
bind hau_input         load_probe_input    u_load_probe ();
bind hau_prefix        load_probe_prefix   #(.FORWARD_WORDS(FORWARD_WORDS)) u_load_probe ();
bind hau_colsum        load_probe_colsum   #(.SCALES(SCALES)) u_load_probe ();
bind hau_window        load_probe_window   #(.SCALES(SCALES), .DRAIN_BEATS(DRAIN_BEATS)) u_load_probe ();
bind hau_stats         load_probe_stats    #(.SCALES(SCALES)) u_load_probe ();
bind hau_select        load_probe_select   #(.SCALES(SCALES)) u_load_probe ();
bind hau_filter        load_probe_filter   u_load_probe ();
bind hau_peak          load_probe_peak     u_load_probe ();
bind hau_path          load_probe_path     #(.SCALES(SCALES), .DELAY(DELAY)) u_load_probe ();
bind hau_record        load_probe_record   #(.PATHS(PATHS)) u_load_probe ();
bind hau_result        load_probe_result   u_load_probe ();

bind hau_sram_bank     load_probe_memory   #(.UNIT("sram_bank")) u_load_probe (
  .clk (clk), .read_enable (read_enable), .write_enable (write_enable));
bind hau_sram_record   load_probe_memory   #(.UNIT("sram_record")) u_load_probe (
  .clk (clk), .read_enable (read_enable), .write_enable (write_enable));
bind hau_clock_gate    load_probe_gate     u_load_probe (
  .clk (clk), .enable (enable), .test_enable (test_enable));
