// ==========================================================================
// hau_prefix.sv : summed-area table banks, forwarding and prefix add
// ==========================================================================

module hau_prefix
  import hau_pkg::*;
#(
  parameter int WINDOW = 3,
  parameter int BANKS  = WINDOW + 1
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_enable,

  input  logic                                   beat_valid,
  input  logic [LANES*COUNT_WIDTH-1:0]           beat_bins,
  input  logic [6:0]                             beat_row,
  input  logic [5:0]                             beat_column,
  input  logic [1:0]                             beat_index,
  input  logic                                   beat_number,
  input  logic [$clog2(BANKS)-1:0]               beat_slot,

  output logic                                   table_valid,
  output logic [6:0]                             table_row,
  output logic [5:0]                             table_column,
  output logic [1:0]                             table_index,
  output logic                                   table_number,
  output logic [LANES-1:0][COUNT_WIDTH-1:0]      table_bins,
  output logic [WINDOW:1][LANES-1:0][PREFIX_WIDTH-1:0] table_rows
);

  localparam int SLOT_WIDTH    = $clog2(BANKS);
  localparam int WORD_WIDTH    = LANES * PREFIX_WIDTH;
  localparam int FORWARD_WORDS = 3;

  // ------------------------------------------------------------------------
  // Stage 1: bank reads
  // ------------------------------------------------------------------------

  // Row r-a of the table lies in bank (slot - a) mod BANKS. Rows above the
  // sub-frame are not read, and the first FORWARD_WORDS words of row r-1 come
  // from flops, because their bank is still taking row r-1's last writes.
  logic [7:0]              read_address;
  logic [BANKS-1:0]        read_enable;
  logic [WINDOW:1]         row_present;
  logic                    forward_word;

  assign read_address = {beat_column, beat_index};
  assign forward_word = (read_address < 8'(FORWARD_WORDS));

  always_comb begin
    for (int a = 1; a <= WINDOW; a++) begin
      row_present[a] = (beat_row >= 7'(a));
    end
  end

  always_comb begin
    read_enable = '0;
    for (int a = 1; a <= WINDOW; a++) begin
      if (beat_valid && row_present[a] && !(a == 1 && forward_word)) begin
        read_enable[(int'(beat_slot) + BANKS - a) % BANKS] = 1'b1;
      end
    end
  end

  logic                          stage1_valid;
  logic [6:0]                    stage1_row;
  logic [5:0]                    stage1_column;
  logic [1:0]                    stage1_index;
  logic                          stage1_number;
  logic [SLOT_WIDTH-1:0]         stage1_slot;
  logic [WINDOW:1]               stage1_present;
  logic                          stage1_forward;
  logic [LANES*COUNT_WIDTH-1:0]  stage1_bins;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_row     <= beat_row;
    stage1_column  <= beat_column;
    stage1_index   <= beat_index;
    stage1_number  <= beat_number;
    stage1_slot    <= beat_slot;
    stage1_present <= row_present;
    stage1_forward <= forward_word;
    stage1_bins    <= beat_bins;
  end

  // ------------------------------------------------------------------------
  // Stage 2: read data registered
  // ------------------------------------------------------------------------

  logic [BANKS-1:0][WORD_WIDTH-1:0] bank_read_data;
  logic [BANKS-1:0][WORD_WIDTH-1:0] read_data;

  logic                          stage2_valid;
  logic [6:0]                    stage2_row;
  logic [5:0]                    stage2_column;
  logic [1:0]                    stage2_index;
  logic                          stage2_number;
  logic [SLOT_WIDTH-1:0]         stage2_slot;
  logic [WINDOW:1]               stage2_present;
  logic                          stage2_forward;
  logic [LANES*COUNT_WIDTH-1:0]  stage2_bins;

  always_ff @(posedge clk) begin
    read_data <= bank_read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_row     <= stage1_row;
    stage2_column  <= stage1_column;
    stage2_index   <= stage1_index;
    stage2_number  <= stage1_number;
    stage2_slot    <= stage1_slot;
    stage2_present <= stage1_present;
    stage2_forward <= stage1_forward;
    stage2_bins    <= stage1_bins;
  end

  // Forwarded first words of the newest row
  logic [FORWARD_WORDS-1:0][WORD_WIDTH-1:0] forward;

  // Previous rows, masked above the sub-frame
  always_comb begin
    for (int a = 1; a <= WINDOW; a++) begin
      table_rows[a] = '0;
      if (stage2_present[a]) begin
        if (a == 1 && stage2_forward) begin
          for (int word = 0; word < FORWARD_WORDS; word++) begin
            if (stage2_index == 2'(word)) begin
              table_rows[a] = forward[word];
            end
          end
        end else begin
          for (int bank = 0; bank < BANKS; bank++) begin
            if ((int'(stage2_slot) + BANKS - a) % BANKS == bank) begin
              table_rows[a] = read_data[bank];
            end
          end
        end
      end
    end
  end

  assign table_valid  = stage2_valid;
  assign table_row    = stage2_row;
  assign table_column = stage2_column;
  assign table_index  = stage2_index;
  assign table_number = stage2_number;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      table_bins[lane] = stage2_bins[lane*COUNT_WIDTH +: COUNT_WIDTH];
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: prefix add, write and forwarding
  // ------------------------------------------------------------------------

  logic [LANES-1:0][PREFIX_WIDTH-1:0] prefix_sum;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      prefix_sum[lane] = table_rows[1][lane] + PREFIX_WIDTH'(table_bins[lane]);
    end
  end

  logic                       write_valid;
  logic [7:0]                 write_address;
  logic [SLOT_WIDTH-1:0]      write_slot;
  logic [WORD_WIDTH-1:0]      write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {stage2_column, stage2_index};
    write_slot    <= stage2_slot;
    write_data    <= prefix_sum;
  end

  for (genvar word = 0; word < FORWARD_WORDS; word++) begin : g_forward
    logic forward_clock;

    hau_clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (stage2_valid && stage2_forward && stage2_index == 2'(word)),
      .test_enable (test_enable),
      .gated_clk   (forward_clock)
    );

    always_ff @(posedge forward_clock) begin
      forward[word] <= prefix_sum;
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;

    assign bank_write = write_valid && (write_slot == SLOT_WIDTH'(bank));

    hau_sram_bank u_bank (
      .clk          (clk),
      .test_enable  (test_enable),
      .read_enable  (read_enable[bank]),
      .write_enable (bank_write),
      .address      (bank_write ? write_address : read_address),
      .write_data   (write_data),
      .read_data    (bank_read_data[bank])
    );
  end

endmodule
