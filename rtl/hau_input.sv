// ==========================================================================
// hau_input.sv : input register, beat counters and sub-frame framing
// ==========================================================================

module hau_input
  import hau_pkg::*;
#(
  parameter int SCALES = 2,
  parameter int BANKS  = 4
) (
  input  logic                              clk,
  input  logic                              reset_n,

  input  logic [LANES*COUNT_WIDTH-1:0]      hist_bins,
  input  logic                              hist_valid,
  input  logic                              hist_sof,

  input  logic [SETTING_WORDS*16-1:0]       pending_settings,

  output logic                              beat_valid,
  output logic [LANES*COUNT_WIDTH-1:0]      beat_bins,
  output logic [6:0]                        beat_row,
  output logic [5:0]                        beat_column,
  output logic [1:0]                        beat_index,
  output logic                              beat_number,
  output logic [$clog2(BANKS)-1:0]          beat_slot,

  output logic [1:0][SETTING_WORDS*16-1:0]  working_settings,
  output logic [1:0]                        working_records_valid,

  output logic [15:0]                       status
);

  localparam int SLOT_WIDTH = $clog2(BANKS);

  // Position of the next beat
  logic [6:0]            next_row;
  logic [5:0]            next_column;
  logic [1:0]            next_index;
  logic [SLOT_WIDTH-1:0] next_slot;
  logic                  in_frame;
  logic                  frame_has_window;
  logic                  number;

  // Status
  logic [7:0]            complete_count;
  logic                  records_valid;
  logic                  drop_seen;
  logic                  truncation_seen;

  logic taken;
  logic start;
  logic follow;
  logic last_beat;
  logic completing_beat;
  logic new_number;

  assign taken = hist_valid;
  assign start = taken && hist_sof;
  assign follow = taken && !hist_sof && in_frame;

  assign last_beat = (next_row == 7'd127) && (next_column == 6'd63) && (next_index == 2'd3);
  assign completing_beat = (next_row >= 7'(SCALES - 1)) && (next_column >= 6'(SCALES - 1)) && (next_index == 2'd3);

  // A sub-frame that completed no window leaves its number to the next one, so that a
  // one-beat sub-frame never hands the number of windows still in flight to a third one.
  assign new_number = frame_has_window ? !number : number;

  // Beat register
  always_ff @(posedge clk) begin
    beat_bins <= hist_bins;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid  <= 1'b0;
      beat_row    <= '0;
      beat_column <= '0;
      beat_index  <= '0;
      beat_number <= 1'b0;
      beat_slot   <= '0;
    end else begin
      beat_valid <= start || follow;
      if (start) begin
        beat_row    <= '0;
        beat_column <= '0;
        beat_index  <= '0;
        beat_number <= new_number;
        beat_slot   <= '0;
      end else if (follow) begin
        beat_row    <= next_row;
        beat_column <= next_column;
        beat_index  <= next_index;
        beat_number <= number;
        beat_slot   <= next_slot;
      end
    end
  end

  // Framing counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_row         <= '0;
      next_column      <= '0;
      next_index       <= '0;
      next_slot        <= '0;
      in_frame         <= 1'b0;
      frame_has_window <= 1'b0;
      number           <= 1'b0;
    end else if (start) begin
      next_row         <= '0;
      next_column      <= '0;
      next_index       <= 2'd1;
      next_slot        <= '0;
      in_frame         <= 1'b1;
      frame_has_window <= 1'b0;
      number           <= new_number;
    end else if (follow) begin
      next_index <= next_index + 2'd1;
      if (next_index == 2'd3) begin
        next_column <= next_column + 6'd1;
        if (next_column == 6'd63) begin
          next_row <= next_row + 7'd1;
          if (next_slot == SLOT_WIDTH'(BANKS - 1)) begin
            next_slot <= '0;
          end else begin
            next_slot <= next_slot + 1'b1;
          end
        end
      end
      if (completing_beat) begin
        frame_has_window <= 1'b1;
      end
      if (last_beat) begin
        in_frame <= 1'b0;
      end
    end
  end

  // Working copies by sub-frame number
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      working_settings      <= {2{DEFAULT_SETTINGS}};
      working_records_valid <= '0;
    end else if (start) begin
      working_settings[new_number]      <= pending_settings;
      working_records_valid[new_number] <= records_valid;
    end
  end

  // Status flags and counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_count  <= '0;
      records_valid   <= 1'b0;
      drop_seen       <= 1'b0;
      truncation_seen <= 1'b0;
    end else begin
      if (follow && last_beat) begin
        complete_count <= complete_count + 8'd1;
        records_valid  <= 1'b1;
      end
      if (taken && !hist_sof && !in_frame) begin
        drop_seen <= 1'b1;
      end
      if (start && in_frame) begin
        truncation_seen <= 1'b1;
      end
    end
  end

  assign status = {5'd0, truncation_seen, drop_seen, records_valid, complete_count};

endmodule
