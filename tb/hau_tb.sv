// ==========================================================================
// hau_tb.sv : self-checking top-level bench of the aggregation unit
// ==========================================================================

`timescale 1ns/1ps

module hau_tb;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam int          LatencyLimit = 24;
  localparam int          DropWindow   = 30;
  localparam int          QuietCycles  = 200;
  localparam int          StatusWait   = 20;
  localparam int          HistoryDepth = 4096;
  localparam int          FrameBeats   = 32768;
  localparam int          RowBeats     = 256;
  localparam int          ErrorLimit   = 20;
  localparam int          MeasuredSofs = 3;
  localparam int          EarlyMax     = 2;
  localparam real         RingHalf     = 5.0;
  localparam real         RingPhase    = 2.719;
  localparam real         StatusAge    = 200.0;
  localparam real         ClockDelay   = 250.0;
  localparam real         ShiftHalf    = 5.0;
  localparam real         ShiftLead    = 7.3;
  localparam int          Captures     = 64;
  localparam int          ShiftEdges   = 30;
  localparam int          ResetCycles  = 8;
  localparam int          UpdateEdge   = 8;
  localparam int          ReleaseEdge  = 17;
  localparam int          ResendEdge   = 4;
  localparam int          SettleEdges  = 22;
  localparam int unsigned GapSeed      = 32'd7919;
  localparam int unsigned EarlySeed    = 32'd5381;

  localparam logic [79:0] IdleBins     = '1;
  localparam logic [15:0] MarkerWord   = 16'hFFFF;
  localparam logic [15:0] ResetWord    = 16'hA5C3;

  localparam logic [6:0][15:0] RingDefaults = {16'h0000, 16'h0005, 16'hEF99, 16'h0002,
                                               16'h0030, 16'h0018, 16'h0003};

  // command codes
  localparam int FRAME        = 1;
  localparam int STRAY        = 2;
  localparam int IDLE         = 3;
  localparam int GAPS         = 4;
  localparam int CORE_RESET   = 5;
  localparam int SETTINGS     = 6;
  localparam int RING_RESET   = 7;
  localparam int SOF_ONLY     = 8;
  localparam int END          = 9;
  localparam int RESET_UPDATE = 10;
  localparam int SCAN_SHIFT   = 11;

  typedef logic [7:0][31:0] command_t;

  typedef struct packed {
    logic [31:0] beat;
    logic [63:0] word;
    logic        sof;
    logic [15:0] row;
    logic [15:0] column;
  } expect_t;

  // ========================================================================
  // Device under test
  // ========================================================================

  logic        clk;
  logic        rst_n;
  logic [79:0] hist_bins;
  logic        hist_valid;
  logic        hist_sof;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_sof;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [15:0] ring_in;
  logic [15:0] ring_out;
  logic        ring_shift;
  logic        ring_update;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  hau dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hist_bins   (hist_bins),
    .hist_valid  (hist_valid),
    .hist_sof    (hist_sof),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_sof     (res_sof),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ========================================================================
  // Bench state
  // ========================================================================

  string            test_name;
  string            case_folder;
  command_t         commands        [$];
  command_t         ring_commands   [$];
  expect_t          expected        [$];

  int               error_count     = 0;
  int               cycle           = 0;
  int               beats_sent      = 0;
  int               beat_cycle      [HistoryDepth];

  // result checking
  bit               judging         = 1'b0;
  bit               in_reset        = 1'b0;
  bit               zero_mode       = 1'b0;
  int               reset_cycle     = 0;
  int               next_expected   = 0;
  int               results_seen    = 0;
  int               waived          = 0;
  int               max_latency     = 0;
  int               last_latency    = 0;
  int               last_checked    = 0;
  int               last_result     = 0;
  logic [63:0]      last_data       = '0;
  int               sof_seen        = 0;
  int               sof_cycle       [MeasuredSofs + 1];
  int               sof_index       [MeasuredSofs + 1];

  // beat timing
  int               gap_mode        = 0;
  int               gap_chance      = 0;
  int               gap_idle        = 0;
  int               pending_idle    = 0;
  bit               no_gap_once     = 1'b0;

  // status word
  bit               frame_open      = 1'b0;
  int               frame_position  = 0;
  int               complete        = 0;
  bit               record_valid    = 1'b0;
  bit               drop_flag       = 1'b0;
  bit               truncation_flag = 1'b0;
  int               whole_frames    = 0;
  bit               frame_end       [int];
  realtime          status_time     [$];
  logic [15:0]      status_value    [$];

  // clocks and resets
  bit               clock_started   = 1'b0;
  bit               shift_clock     = 1'b0;
  bit               clock_slow      = 1'b0;
  realtime          reset_time      = 0.0;

  // reset update handshake
  bit               update_due      = 1'b0;
  bit               fall_due        = 1'b0;
  bit               release_due     = 1'b0;
  bit               update_done     = 1'b0;
  command_t         update_command;

  // ring host
  bit               ring_active     = 1'b0;
  bit               loaded          = 1'b0;
  bit               ring_ready      = 1'b0;
  bit               stream_done     = 1'b0;
  bit               ring_done       = 1'b0;
  logic [6:0][15:0] ring_model      = RingDefaults;

  // ========================================================================
  // Clocks
  // ========================================================================

  function automatic real clock_period();
    real period;

    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // The first command may hold the clock while the ring takes an update
  function automatic bit clock_held();
    return commands.size() > 0 && commands[0][0] == RESET_UPDATE && commands[0][7] != 0;
  endfunction

  // A change of period waits for a low phase. The shift clock rises a fixed
  // time after a ring edge, so that edges of the two clocks stay 2.3 ns apart.
  initial begin : core_clock
    real half;

    half = clock_period() / 2.0;
    clk  = 1'b0;
    wait (loaded);
    if (clock_held())
      #(ClockDelay);
    clock_started = 1'b1;
    forever begin
      #(half) clk = 1'b1;
      #(half) clk = 1'b0;
      if (shift_clock != clock_slow) begin
        clock_slow = shift_clock;
        half       = clock_slow ? ShiftHalf : clock_period() / 2.0;
        if (clock_slow) begin
          @(posedge ring_clk);
          #(ShiftLead - half);
        end
      end
    end
  end

  // Start the ring clock at an odd offset, so that no ring edge lands on a
  // core edge and the crossings see an arbitrary phase.
  initial begin : ring_clock
    ring_clk = 1'b0;
    #(RingPhase);
    forever #(RingHalf) ring_clk = ~ring_clk;
  end

  // ========================================================================
  // Reporting
  // ========================================================================

  function automatic void flag_error(input string message);
    error_count++;
    $error("%s", message);
  endfunction

  function automatic string decode_word(input logic [63:0] word);
    return $sformatf("y1 %0d bin1 %0d y2 %0d bin2 %0d scale %0d floor %0d measured %0d",
                     word[21:0], word[26:22], word[48:27], word[53:49], word[55:54],
                     word[62:56], word[63]);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: error count %0d", error_count);
    $finish;
  endtask

  task automatic abandon(input string message);
    flag_error(message);
    finish_run();
  endtask

  // ========================================================================
  // Case files
  // ========================================================================

  // field count, -1 on a bad field
  function automatic int hex_fields(input string line);
    int  count;
    bit  inside_field;
    byte letter;

    count        = 0;
    inside_field = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      letter = line[i];
      if (letter inside {" ", "\t", "\n", "\r"})
        inside_field = 1'b0;
      else if (letter inside {["0":"9"], ["a":"f"], ["A":"F"]}) begin
        if (!inside_field)
          count++;
        inside_field = 1'b1;
      end
      else
        return -1;
    end
    return count;
  endfunction

  task automatic load_commands(input string path);
    int          handle;
    int          count;
    int          number;
    string       line;
    logic [63:0] field [8];
    command_t    command;

    handle = $fopen(path, "r");
    if (handle == 0)
      abandon($sformatf("cannot open %s", path));
    number = 0;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      number++;
      count = hex_fields(line);
      if (count == 0)
        continue;
      if (count == 8)
        count = $sscanf(line, "%h %h %h %h %h %h %h %h", field[0], field[1], field[2],
                        field[3], field[4], field[5], field[6], field[7]);
      if (count != 8)
        abandon($sformatf("%s line %0d not parsed: %s", path, number, line));

      // field checks
      for (int i = 0; i < 8; i++) begin
        if (field[i][63:32] != 0)
          abandon($sformatf("%s line %0d: field %0d out of range", path, number, i));
        command[i] = field[i][31:0];
      end
      if (commands.size() > 0 && commands[$][0] == END)
        abandon($sformatf("%s line %0d: command after END", path, number));
      if (command[0] < FRAME || command[0] > SCAN_SHIFT)
        abandon($sformatf("%s line %0d: unknown command %0d", path, number, command[0]));
      if (command[0] == FRAME && (command[1] > 3 || command[3] == 0 || command[3] > FrameBeats))
        abandon($sformatf("%s line %0d: bad sub-frame %s", path, number, line));
      if ((command[0] == CORE_RESET && command[1] == 0) ||
          (command[0] == RING_RESET && command[2] == 0))
        abandon($sformatf("%s line %0d: reset of zero cycles", path, number));
      if (command[0] == CORE_RESET && command[2] > EarlyMax)
        abandon($sformatf("%s line %0d: %0d early beats", path, number, command[2]));
      if (command[0] == RESET_UPDATE && (command[7] > 1 || (command[7] == 1 && number > 1)))
        abandon($sformatf("%s line %0d: clock held after the first command", path, number));
      if (command[0] == SCAN_SHIFT && command[1] == 0)
        abandon($sformatf("%s line %0d: scan shift of zero cycles", path, number));

      commands.push_back(command);
      if (command[0] == SETTINGS || command[0] == RING_RESET) begin
        if (ring_commands.size() > 0 && command[1] <= ring_commands[$][1])
          abandon($sformatf("%s line %0d: ring command out of beat order", path, number));
        ring_commands.push_back(command);
      end
    end
    $fclose(handle);
    if (commands.size() == 0 || commands[$][0] != END)
      abandon($sformatf("%s does not close with END", path));
  endtask

  task automatic load_expected(input string path);
    int          handle;
    int          count;
    int          number;
    string       line;
    logic [63:0] field [5];
    expect_t     entry;

    handle = $fopen(path, "r");
    if (handle == 0)
      abandon($sformatf("cannot open %s", path));
    number = 0;
    while (!$feof(handle)) begin
      line = "";
      if ($fgets(line, handle) == 0)
        break;
      number++;
      count = hex_fields(line);
      if (count == 0)
        continue;
      if (count == 5)
        count = $sscanf(line, "%h %h %h %h %h", field[0], field[1], field[2], field[3],
                        field[4]);
      if (count != 5 || field[2] > 1)
        abandon($sformatf("%s line %0d not parsed: %s", path, number, line));

      entry.beat   = field[0][31:0];
      entry.word   = field[1];
      entry.sof    = field[2][0];
      entry.row    = field[3][15:0];
      entry.column = field[4][15:0];
      if (expected.size() > 0 && entry.beat < expected[$].beat)
        abandon($sformatf("%s line %0d: completing beats out of order", path, number));
      expected.push_back(entry);
    end
    $fclose(handle);
    if (expected.size() == 0)
      abandon($sformatf("%s holds no result to check", path));
  endtask

  // Allow each beat four cycles, the most that random gaps give it.
  function automatic real run_budget();
    real cycles;
    real waits;
    int  idle;

    cycles = 20000.0;
    waits  = clock_held() ? ClockDelay : 0.0;
    idle   = 0;
    foreach (commands[i]) begin
      case (int'(commands[i][0]))
        FRAME        : cycles += 4.0 * commands[i][3] + idle * (commands[i][3] / RowBeats + 2);
        STRAY        : cycles += 4.0 * commands[i][1];
        IDLE         : cycles += commands[i][1];
        GAPS         : idle = int'(commands[i][3]);
        CORE_RESET   : cycles += commands[i][1] + commands[i][2] + 3.0;
        RESET_UPDATE : waits  += 4.0 * 2.0 * RingHalf * (ReleaseEdge + SettleEdges);
        SCAN_SHIFT   : waits  += 2.0 * ShiftHalf * (commands[i][1] + 2 + Captures * (ShiftEdges + 4)) +
                                200.0 * RingHalf;
        default      : cycles += 1.0;
      endcase
    end
    return 2.0 * cycles * clock_period() + 20.0 * 40.0 * RingHalf * (ring_commands.size() + 2) +
           2.0 * waits;
  endfunction

  // ========================================================================
  // Scene generator
  // ========================================================================

  function automatic logic [79:0] scene_beat(input int kind, input int beat,
                                             inout logic [31:0] state);
    int          pixel;
    int          part;
    int          row;
    int          column;
    int          ry;
    int          cx;
    int          ambient;
    int          target;
    int          amplitude;
    int          echo;
    int          bin;
    int          value;
    logic [79:0] lanes;

    // pixel geometry
    pixel     = beat >> 2;
    part      = beat & 3;
    row       = pixel >> 6;
    column    = pixel & 63;
    ry        = row / 16;
    cx        = column / 16;
    ambient   = 1 + ((3 * ry + 5 * cx) % 7) * 2;
    target    = 2 + (7 * ry + 11 * cx) % 24;
    case ((ry + 2 * cx) % 4)
      0       : amplitude = 0;
      1       : amplitude = 6;
      2       : amplitude = 24;
      default : amplitude = 200;
    endcase

    // one draw per bin
    for (int lane = 0; lane < 8; lane++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bin   = 8 * part + lane;
      case (kind)
        0       : value = int'((state >> 8) & 32'd1023);
        1       : value = 1023;
        2       : value = 0;
        default : begin
          if (bin == target)
            echo = amplitude;
          else if (bin == target - 1 || bin == target + 1)
            echo = amplitude / 2;
          else
            echo = 0;
          value = ambient + int'((state >> 12) % (ambient + 1)) + echo;
          if (value > 1023)
            value = 1023;
        end
      endcase
      lanes[10 * lane +: 10] = value[9:0];
    end
    return lanes;
  endfunction

  // ========================================================================
  // Result monitor
  // ========================================================================

  function automatic void take_result();
    expect_t entry;
    int      latency;
    string   message;

    results_seen++;
    last_result = cycle;
    zero_mode   = 1'b0;

    // sub-frame starts
    if (res_sof === 1'b1 && sof_seen <= MeasuredSofs) begin
      sof_cycle[sof_seen]  = cycle;
      sof_index[sof_seen] = results_seen - 1;
      sof_seen++;
    end

    // order
    if (next_expected >= expected.size()) begin
      flag_error($sformatf("unexpected result %0d: res_data %h (%s) res_sof %0b",
                           results_seen - 1, res_data, decode_word(res_data), res_sof));
      return;
    end
    entry = expected[next_expected];
    next_expected++;

    // latency
    if (int'(entry.beat) >= beats_sent)
      flag_error($sformatf("result %0d (row %0d, column %0d) came before its beat %0d",
                           next_expected - 1, entry.row, entry.column, entry.beat));
    else if (beats_sent - int'(entry.beat) > HistoryDepth)
      flag_error($sformatf("result %0d (row %0d, column %0d) came %0d beats after beat %0d",
                           next_expected - 1, entry.row, entry.column,
                           beats_sent - int'(entry.beat), entry.beat));
    else begin
      latency = cycle - beat_cycle[entry.beat % HistoryDepth];
      if (latency > max_latency)
        max_latency = latency;
      if (frame_end.exists(int'(entry.beat))) begin
        last_checked++;
        if (latency > last_latency)
          last_latency = latency;
      end
      if (latency > LatencyLimit || latency < 1)
        flag_error($sformatf("result %0d (row %0d, column %0d, beat %0d): latency %0d cycles",
                             next_expected - 1, entry.row, entry.column, entry.beat, latency));
    end

    // result word
    if (res_data !== entry.word || res_sof !== entry.sof) begin
      message = $sformatf("result %0d (row %0d, column %0d, beat %0d): ", next_expected - 1,
                          entry.row, entry.column, entry.beat);
      message = {message, $sformatf("res_data %h res_sof %0b, expected %h res_sof %0b; ",
                                    res_data, res_sof, entry.word, entry.sof)};
      message = {message, "seen ", decode_word(res_data), "; expected ",
                 decode_word(entry.word)};
      flag_error(message);
    end
  endfunction

  function automatic void check_overdue();
    expect_t entry;

    while (next_expected < expected.size()) begin
      entry = expected[next_expected];
      if (int'(entry.beat) >= beats_sent)
        return;
      if (beats_sent - int'(entry.beat) <= HistoryDepth &&
          cycle - beat_cycle[entry.beat % HistoryDepth] < LatencyLimit)
        return;
      flag_error($sformatf("result %0d (row %0d, column %0d, beat %0d) missing after %0d cycles",
                           next_expected, entry.row, entry.column, entry.beat, LatencyLimit));
      next_expected++;
    end
  endfunction

  function automatic void monitor();
    if (!judging)
      return;

    // core reset
    if (in_reset) begin
      if (cycle > reset_cycle &&
          (res_valid !== 1'b0 || res_sof !== 1'b0 || res_data !== '0))
        flag_error($sformatf("core reset: res_valid %b res_sof %b res_data %h",
                             res_valid, res_sof, res_data));
      last_data = res_data;
      return;
    end

    // results and idle cycles
    if (res_valid === 1'b1)
      take_result();
    else if (res_valid === 1'b0) begin
      if (res_sof !== 1'b0)
        flag_error($sformatf("res_sof %b while res_valid is low", res_sof));
      if (zero_mode && res_data !== '0)
        flag_error($sformatf("res_data %h before the first result after reset", res_data));
      else if (!zero_mode && res_data !== last_data)
        flag_error($sformatf("res_data moved from %h to %h while res_valid is low",
                             last_data, res_data));
    end
    else
      flag_error($sformatf("res_valid is %b", res_valid));

    last_data = res_data;
    check_overdue();
  endfunction

  // ========================================================================
  // Core side
  // ========================================================================

  // Inputs change at the falling edge, half a cycle away from the edge that
  // samples them, and outputs are read there too.
  task automatic tick();
    @(negedge clk);
    cycle++;
    monitor();
    if (error_count >= ErrorLimit)
      finish_run();
    hist_valid = 1'b0;
    hist_sof   = 1'b0;
    hist_bins  = IdleBins;
  endtask

  function automatic logic [15:0] status_word();
    return {5'd0, truncation_flag, drop_flag, record_valid, complete[7:0]};
  endfunction

  function automatic void note_status();
    if (status_value.size() == 0 || status_value[$] != status_word()) begin
      status_time.push_back($realtime);
      status_value.push_back(status_word());
    end
  endfunction

  // value held within a window
  function automatic bit status_held(input logic [15:0] value, input realtime first,
                                     input realtime last);
    realtime stop;

    foreach (status_value[i]) begin
      stop = (i + 1 < status_value.size()) ? status_time[i + 1] : last;
      if (status_value[i] == value && status_time[i] <= last && stop >= first)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void track_beat(input int beat, input bit sof);
    if (sof) begin
      if (frame_open)
        truncation_flag = 1'b1;
      frame_open     = 1'b1;
      frame_position = 0;
    end
    if (!frame_open)
      drop_flag = 1'b1;
    else begin
      frame_position++;
      if (frame_position == FrameBeats) begin
        complete        = (complete + 1) % 256;
        record_valid    = 1'b1;
        frame_open      = 1'b0;
        frame_end[beat] = 1'b1;
        whole_frames++;
      end
    end
    note_status();
  endfunction

  task automatic send_beat(input logic [79:0] lanes, input bit sof);
    int gap;

    // gaps
    while (pending_idle > 0) begin
      tick();
      pending_idle--;
    end
    if ((gap_mode & 1) != 0 && !no_gap_once && ($urandom & 32'd255) < gap_chance) begin
      gap = 1 + int'($urandom % 3);
      repeat (gap) tick();
    end
    no_gap_once = 1'b0;

    // beat
    tick();
    hist_valid = 1'b1;
    hist_sof   = sof;
    hist_bins  = lanes;
    beat_cycle[beats_sent % HistoryDepth] = cycle;
    beats_sent++;
    track_beat(beats_sent - 1, sof);
  endtask

  // A beat sent while the reset synchronizer still holds the core. It counts
  // in the beat numbering but must not be taken, so it leaves the framing and
  // the status word alone.
  function automatic void send_early(input int position, inout logic [31:0] state);
    hist_valid = 1'b1;
    hist_sof   = (position == 0);
    hist_bins  = scene_beat(0, position, state);
    beat_cycle[beats_sent % HistoryDepth] = cycle;
    beats_sent++;
  endfunction

  task automatic send_frame(input int kind, input logic [31:0] seed, input int beats);
    logic [31:0] state;

    state = (seed == 0) ? 32'd1 : seed;
    for (int beat = 0; beat < beats; beat++) begin
      send_beat(scene_beat(kind, beat, state), beat == 0);
      if ((gap_mode & 2) != 0 && ((beat % RowBeats) == RowBeats - 1 || beat == beats - 1))
        pending_idle = gap_idle;
    end
  endtask

  // A result whose beat came at most DropWindow cycles before the reset
  // falls may be lost with the windows in flight, so skip it.
  function automatic void drop_in_flight();
    expect_t entry;

    while (next_expected < expected.size()) begin
      entry = expected[next_expected];
      if (int'(entry.beat) >= beats_sent)
        return;
      if (beats_sent - int'(entry.beat) <= HistoryDepth &&
          cycle - beat_cycle[entry.beat % HistoryDepth] <= DropWindow)
        waived++;
      else
        flag_error($sformatf("result %0d (row %0d, column %0d, beat %0d) missing at core reset",
                             next_expected, entry.row, entry.column, entry.beat));
      next_expected++;
    end
  endfunction

  function automatic void start_core_reset();
    rst_n           = 1'b0;
    in_reset        = 1'b1;
    reset_cycle     = cycle;
    reset_time      = $realtime;
    pending_idle    = 0;
    drop_in_flight();
    frame_open      = 1'b0;
    complete        = 0;
    record_valid    = 1'b0;
    drop_flag       = 1'b0;
    truncation_flag = 1'b0;
    note_status();
  endfunction

  function automatic void end_core_reset();
    rst_n       = 1'b1;
    in_reset    = 1'b0;
    zero_mode   = 1'b1;
    no_gap_once = 1'b1;
  endfunction

  // Early beats go in with the release, so that the first and second edges
  // that see rst_n high sample them. The next beat goes in the second cycle
  // after the release, so that the third edge takes it.
  task automatic core_reset(input int cycles, input int early);
    logic [31:0] state;

    tick();
    start_core_reset();

    repeat (cycles) tick();
    end_core_reset();
    state = EarlySeed;
    if (early > 0)
      send_early(0, state);
    tick();
    if (early > 1)
      send_early(1, state);
  endtask

  // The ring host leads, and rst_n follows at the next falling clk edge, so
  // that a change asked at a falling ring_clk edge lands before the next
  // rising one.
  task automatic reset_update(input command_t command);
    update_command = command;
    update_due     = 1'b1;
    while (!update_done) begin
      tick();
      if (fall_due) begin
        fall_due = 1'b0;
        start_core_reset();
      end
      if (release_due) begin
        release_due = 1'b0;
        end_core_reset();
        judging = 1'b1;
      end
    end
    update_done = 1'b0;
  endtask

  // In shift the edges come in pairs, a core edge and then a ring edge, and
  // scan_en changes while both clocks are low
  task automatic both_clocks_low();
    @(negedge ring_clk);
  endtask

  task automatic shift_session(input int edges);
    both_clocks_low();
    scan_en = 1'b1;
    repeat (edges) begin
      scan_in   = 17'($urandom);
      ring_in   = 16'($urandom);
      hist_bins = {16'($urandom), $urandom, $urandom};
      tick();
    end
  endtask

  // One core edge and one ring edge with scan_en low and the resets high
  task automatic capture_edge();
    both_clocks_low();
    scan_en   = 1'b0;
    scan_in   = '0;
    ring_in   = '0;
    hist_bins = IdleBins;
    tick();
  endtask

  // Outputs shift garbage in scan, so judge none until both resets
  task automatic scan_shift(input int cycles);
    realtime start;

    while (ring_active)
      tick();
    tick();
    drop_in_flight();
    judging     = 1'b0;
    shift_clock = 1'b1;
    while (!clock_slow)
      tick();
    tick();

    // a scan test: shift, one capture edge in the functional mode with the
    // resets high, and shift again
    shift_session(cycles);
    repeat (Captures) begin
      capture_edge();
      shift_session(1 + $urandom_range(ShiftEdges - 1));
    end
    capture_edge();

    // then both resets
    scan_en     = 1'b0;
    scan_in     = '0;
    ring_in     = '0;
    ring_rst_n  = 1'b0;
    shift_clock = 1'b0;
    start_core_reset();
    judging     = 1'b1;
    ring_model  = RingDefaults;
    while (clock_slow)
      tick();

    // ring first, then the core, as at power-on
    start = $realtime;
    while ($realtime - start < 8.0 * RingHalf)
      tick();
    ring_rst_n = 1'b1;
    start = $realtime;
    while ($realtime - start < 8.0 * RingHalf)
      tick();
    end_core_reset();
    tick();
  endtask

  task automatic drain();
    int quiet_from;

    stream_done = 1'b1;
    quiet_from  = cycle;
    while (cycle - ((last_result > quiet_from) ? last_result : quiet_from) < QuietCycles ||
           !ring_done)
      tick();

    if (next_expected < expected.size())
      flag_error($sformatf("%0d results missing at the end, first row %0d column %0d beat %0d",
                           expected.size() - next_expected, expected[next_expected].row,
                           expected[next_expected].column, expected[next_expected].beat));
  endtask

  task automatic report_figures();
    real per_result;

    $display("results %0d checked, %0d waived at core reset", results_seen, waived);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (whole_frames > 0) begin
      if (last_checked == 0)
        flag_error($sformatf("%0d whole sub-frames, but no result of their last beats checked",
                             whole_frames));
      else
        $display("last-beat latency %0d", last_latency);
    end
    if (test_name == "workload") begin
      if (sof_seen <= MeasuredSofs)
        flag_error($sformatf("pixel_cycles needs %0d sub-frames, %0d seen",
                             MeasuredSofs + 1, sof_seen));
      else begin
        per_result = real'(sof_cycle[MeasuredSofs] - sof_cycle[0]) /
                     real'(sof_index[MeasuredSofs] - sof_index[0]);
        $display("FIGURE pixel_cycles %0.3f", per_result);
      end
    end
  endtask

  initial begin : stream
    real budget;

    rst_n      = 1'b0;
    hist_valid = 1'b0;
    hist_sof   = 1'b0;
    hist_bins  = IdleBins;
    scan_en    = 1'b0;
    scan_in    = '0;
    foreach (beat_cycle[i])
      beat_cycle[i] = 0;
    foreach (sof_cycle[i]) begin
      sof_cycle[i] = 0;
      sof_index[i] = 0;
    end
    note_status();

    // case files
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      abandon("no +test=NAME given");
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    load_commands({case_folder, "/", test_name, ".case"});
    load_expected({case_folder, "/", test_name, ".exp"});
    loaded = 1'b1;
    void'($urandom(GapSeed));

    // watchdog
    budget = run_budget();
    fork
      begin
        #(budget);
        $fatal(1, "watchdog: run not finished after %0.0f ns", budget);
      end
    join_none

    // power-on reset, left to the first command when it holds the clock
    if (!clock_held()) begin
      repeat (8) tick();
      while (!ring_ready)
        tick();
      rst_n       = 1'b1;
      judging     = 1'b1;
      zero_mode   = 1'b1;
      no_gap_once = 1'b1;
      tick();
    end

    // commands
    foreach (commands[i]) begin
      case (int'(commands[i][0]))
        FRAME        : send_frame(int'(commands[i][1]), commands[i][2], int'(commands[i][3]));
        STRAY        : repeat (int'(commands[i][1])) send_beat('0, 1'b0);
        IDLE         : repeat (int'(commands[i][1])) tick();
        GAPS         : begin
          gap_mode   = int'(commands[i][1]);
          gap_chance = int'(commands[i][2]);
          gap_idle   = int'(commands[i][3]);
        end
        CORE_RESET   : core_reset(int'(commands[i][1]), int'(commands[i][2]));
        SOF_ONLY     : begin
          tick();
          hist_sof = 1'b1;
        end
        RESET_UPDATE : reset_update(commands[i]);
        SCAN_SHIFT   : scan_shift(int'(commands[i][1]));
        default      : ;
      endcase
    end

    drain();
    report_figures();
    finish_run();
  end

  // ========================================================================
  // Ring side
  // ========================================================================

  task automatic ring_tick();
    @(negedge ring_clk);
  endtask

  // word 6 goes in first
  task automatic ring_exchange(input logic [6:0][15:0] words, input bit with_update,
                               output logic [6:0][15:0] seen);
    for (int i = 6; i >= 0; i--) begin
      ring_tick();
      seen[i]     = ring_out;
      ring_shift  = 1'b1;
      ring_update = with_update;
      ring_in     = words[i];
    end
    ring_tick();
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    ring_in     = '0;
  endtask

  function automatic void check_ring(input string step, input logic [6:0][15:0] seen,
                                     input logic [6:0][15:0] want, input bit with_word6);
    for (int i = 6; i >= 0; i--)
      if ((i < 6 || with_word6) && seen[i] !== want[i])
        flag_error($sformatf("%s: ring word %0d read %h, expected %h", step, i, seen[i],
                             want[i]));
  endfunction

  task automatic ring_pulse_update();
    ring_tick();
    ring_update = 1'b1;
    ring_tick();
    ring_update = 1'b0;
  endtask

  // Word 6 goes in as a marker that no status can hold. The readback after
  // the update then shows whether the update was taken, which it is only
  // once the transfer before it has ended. The update is also held high
  // with every shift of the write, where it must be ignored.
  task automatic ring_settings(input command_t command);
    logic [6:0][15:0] words;
    logic [6:0][15:0] seen;
    string            step;
    realtime          update_time;

    step     = $sformatf("settings at beat %0d", command[1]);
    words[6] = MarkerWord;
    for (int i = 0; i < 6; i++)
      words[i] = command[2 + i][15:0];

    // write and update
    ring_exchange(words, 1'b1, seen);
    check_ring(step, seen, ring_model, 1'b1);
    ring_pulse_update();
    update_time = $realtime - RingHalf;
    repeat (7) ring_tick();

    // readback
    ring_exchange(words, 1'b0, seen);
    check_ring(step, seen, words, 1'b0);
    if (seen[6] === MarkerWord)
      flag_error($sformatf("%s: update not taken, ring word 6 reads %h", step, seen[6]));
    else if (!status_held(seen[6], update_time - StatusAge, update_time))
      flag_error($sformatf("%s: status %h, held by none of the last %0.0f ns", step, seen[6],
                           StatusAge));
    ring_model = words;
  endtask

  // A status captured after a core reset can be the last one sent before
  // it, since the core sends none while held.
  function automatic void check_update(input string step, input logic [15:0] word,
                                       input realtime update_time);
    if (word === MarkerWord)
      flag_error($sformatf("%s: update not taken, ring word 6 reads %h", step, word));
    else if (!status_held(word, reset_time - StatusAge, update_time))
      flag_error($sformatf("%s: status %h, held at no time from %0.0f ns before the core reset",
                           step, word, StatusAge));
  endfunction

  task automatic ring_edge_check(input string step, input logic level);
    @(posedge ring_clk);
    if (rst_n !== level)
      flag_error($sformatf("%s: rst_n %b at the ring edge, expected %b", step, rst_n, level));
    @(negedge ring_clk);
  endtask

  // Ring edges count from the one after rst_n falls. An update at edge 8
  // meets the reset, and may be ignored or loaded when the core leaves it,
  // but must not be lost. The host sends it again at the fourth edge after
  // rst_n rises, with the marker back in word 6 if the first one was taken.
  // With the clock held the host sends again only what was not taken, so an
  // update taken and then dropped shows in the next sub-frame.
  task automatic ring_reset_update(input command_t command);
    logic [6:0][15:0] words;
    logic [6:0][15:0] seen;
    string            step;
    realtime          update_time;
    bit               held;
    bit               taken;
    int               edges;

    held     = command[7][0];
    step     = held ? "update before the core clock starts" : "update during a core reset";
    words[6] = MarkerWord;
    for (int i = 0; i < 6; i++)
      words[i] = command[1 + i][15:0];

    // write, with rst_n falling first
    fall_due = !held;
    for (int i = 6; i >= 0; i--) begin
      ring_shift  = 1'b1;
      ring_update = 1'b0;
      ring_in     = words[i];
      if (i == 6)
        ring_edge_check(step, 1'b0);
      else
        ring_tick();
    end

    // update
    ring_shift  = 1'b0;
    ring_in     = '0;
    ring_update = 1'b1;
    update_time = $realtime + RingHalf;
    ring_tick();
    ring_update = 1'b0;
    edges       = UpdateEdge;
    if (held && clock_started)
      flag_error($sformatf("%s: clk already runs", step));
    taken = (ring_out !== MarkerWord);
    if (taken) begin
      check_update(step, ring_out, update_time);
      $display("%s: taken, status %h", step, ring_out);
    end
    else
      $display("%s: not taken", step);

    // marker back for the resend
    if (taken && !held) begin
      for (int i = 6; i >= 0; i--) begin
        ring_shift = 1'b1;
        ring_in    = words[i];
        ring_tick();
        edges++;
      end
      ring_shift = 1'b0;
      ring_in    = '0;
    end

    // release
    if (held)
      while (!clock_started || cycle < ResetCycles)
        ring_tick();
    else
      while (edges < ReleaseEdge) begin
        ring_tick();
        edges++;
      end
    release_due = 1'b1;
    ring_edge_check(step, 1'b1);
    edges = 1;

    // resend
    if (!(held && taken)) begin
      while (edges < ResendEdge - 1) begin
        ring_tick();
        edges++;
      end
      ring_update = 1'b1;
      update_time = $realtime + RingHalf;
      ring_tick();
      ring_update = 1'b0;
      edges++;
      step = {step, ", sent again after the release"};
    end

    // readback
    ring_exchange(words, 1'b0, seen);
    edges += 8;
    check_ring(step, seen, words, 1'b0);
    if (!(held && taken))
      check_update(step, seen[6], update_time);
    ring_model = words;
    while (edges < SettleEdges) begin
      ring_tick();
      edges++;
    end
  endtask

  // Idle ring cycle, unless the stream waits for a reset update
  task automatic ring_wait();
    if (update_due) begin
      update_due  = 1'b0;
      ring_active = 1'b1;
      ring_reset_update(update_command);
      ring_active = 1'b0;
      update_done = 1'b1;
    end
    else
      ring_tick();
  endtask

  // Hold the shift high through the reset with a word that is no default,
  // so that a shift taken before the ring leaves reset shows in the readback.
  task automatic ring_reset(input command_t command);
    logic [6:0][15:0] seen;
    string            step;

    step = $sformatf("ring reset at beat %0d", command[1]);
    ring_tick();
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b1;
    ring_update = 1'b0;
    ring_in     = ResetWord;
    repeat (int'(command[2])) ring_tick();
    ring_rst_n  = 1'b1;
    ring_tick();

    ring_exchange(RingDefaults, 1'b0, seen);
    check_ring(step, seen, RingDefaults, 1'b1);
    ring_model = RingDefaults;
  endtask

  task automatic ring_status();
    logic [6:0][15:0] words;
    logic [6:0][15:0] seen;
    logic [15:0]      status;

    status   = status_word();
    words    = ring_model;
    words[6] = MarkerWord;
    ring_pulse_update();
    ring_exchange(words, 1'b0, seen);
    check_ring("status read", seen, ring_model, 1'b0);
    if (seen[6] !== status)
      flag_error($sformatf("status read %h, expected %h", seen[6], status));
    $display("status %h", seen[6]);
    ring_model = words;
  endtask

  initial begin : ring_host
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    ring_in     = '0;

    // power-on reset
    repeat (3) ring_tick();
    ring_rst_n = 1'b1;
    repeat (2) ring_tick();
    ring_ready = 1'b1;
    while (!loaded)
      ring_tick();

    // ring commands
    foreach (ring_commands[i]) begin
      while (beats_sent <= int'(ring_commands[i][1]) && !stream_done)
        ring_wait();
      ring_active = 1'b1;
      if (beats_sent <= int'(ring_commands[i][1]))
        flag_error($sformatf("ring command at beat %0d: the beat was never sent",
                             ring_commands[i][1]));
      else if (ring_commands[i][0] == SETTINGS)
        ring_settings(ring_commands[i]);
      else
        ring_reset(ring_commands[i]);
      ring_active = 1'b0;
    end

    // status after the last sub-frame
    while (!stream_done)
      ring_wait();
    repeat (StatusWait) ring_tick();
    ring_status();
    ring_done = 1'b1;
  end

endmodule
