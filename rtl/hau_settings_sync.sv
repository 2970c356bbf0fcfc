// ==========================================================================
// hau_settings_sync.sv : settings and status handshakes between clocks
// ==========================================================================

module hau_settings_sync
  import hau_pkg::*;
(
  input  logic                        ring_clk,
  input  logic                        ring_reset_n,
  input  logic                        clk,
  input  logic                        core_reset_n,
  input  logic                        core_ready,
  input  logic                        test_enable,
  input  logic                        update_strobe,
  input  logic [SETTING_WORDS*16-1:0] ring_settings,
  output logic                        busy,
  output logic [15:0]                 ring_status,
  output logic [SETTING_WORDS*16-1:0] pending_settings,
  output logic                        pending_load,
  input  logic [15:0]                 core_status
);

  // ========================================================================
  // Crossing wires
  // ========================================================================

  logic                        settings_request;
  logic                        settings_acknowledge;
  logic                        settings_acknowledge_synced;
  logic [SETTING_WORDS*16-1:0] shadow;

  logic                        status_request;
  logic                        status_request_synced;
  logic                        status_acknowledge_synced;
  logic [15:0]                 snapshot;

  // ========================================================================
  // Ring side
  // ========================================================================

  // Settings request and shadow. While the core is in reset the ring takes
  // no update and drops a transfer in flight, since the core's synchronizer
  // would never acknowledge it. The acknowledge is held at 0 as well, so
  // that core flops that no clock edge has reset yet cannot reach busy.
  logic acknowledge_reset_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      settings_request <= 1'b0;
      shadow           <= DEFAULT_SETTINGS;
    end else if (!core_ready) begin
      settings_request <= 1'b0;
    end else if (update_strobe) begin
      settings_request <= 1'b1;
      shadow           <= ring_settings;
    end else if (settings_acknowledge_synced) begin
      settings_request <= 1'b0;
    end
  end

  assign busy = !core_ready || settings_request || settings_acknowledge_synced;

  assign acknowledge_reset_n = ring_reset_n && core_ready;

  hau_sync u_settings_acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (acknowledge_reset_n),
    .data_in  (settings_acknowledge),
    .data_out (settings_acknowledge_synced)
  );

  // Status request and capture
  hau_sync u_status_request_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  // The synchronizer reads 0 for two edges after a reset whatever the request
  // is. Hold the previous value at 1 until then, so that a request already
  // high is not taken as a rising edge.
  logic [1:0] ring_settled;
  logic       status_request_seen;
  logic       status_capture;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_settled        <= 2'b00;
      status_request_seen <= 1'b1;
    end else begin
      ring_settled        <= {ring_settled[0], 1'b1};
      status_request_seen <= status_request_synced || !ring_settled[1];
    end
  end

  assign status_capture = status_request_synced && !status_request_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_status <= '0;
    end else if (status_capture) begin
      ring_status <= snapshot;
    end
  end

  // ========================================================================
  // Core side
  // ========================================================================

  // Settings request and load
  logic       settings_request_synced;
  logic [1:0] core_settled;
  logic       settings_request_seen;

  hau_sync u_settings_request_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (settings_request),
    .data_out (settings_request_synced)
  );

  assign settings_acknowledge = settings_request_synced;

  // Previous value held at 1 after a reset, as on the ring side
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_settled          <= 2'b00;
      settings_request_seen <= 1'b1;
    end else begin
      core_settled          <= {core_settled[0], 1'b1};
      settings_request_seen <= settings_request_synced || !core_settled[1];
    end
  end

  assign pending_load = settings_request_synced && !settings_request_seen;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending_settings <= DEFAULT_SETTINGS;
    end else if (pending_load) begin
      pending_settings <= shadow;
    end
  end

  // Status snapshot and request
  logic       status_idle;
  logic [4:0] status_wait;

  hau_sync u_status_acknowledge_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (status_request_synced),
    .data_out (status_acknowledge_synced)
  );

  // A ring edge can still take the request of before a core reset, up to one
  // ring period after the reset cleared it. The first snapshot after a reset
  // waits until that request would show in the acknowledge: 16 cycles cover
  // the 10 ns ring period and the synchronizer.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_wait <= '0;
    end else if (!status_wait[4]) begin
      status_wait <= status_wait + 5'd1;
    end
  end

  assign status_idle = status_wait[4] && !status_request && !status_acknowledge_synced;

  // The snapshot has no reset and holds through a core reset, since the ring
  // may still be capturing it when the request falls.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
    end else if (status_idle) begin
      status_request <= 1'b1;
      snapshot       <= core_status;
    end else if (status_acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  // ========================================================================
  // Crossing rules
  // ========================================================================

  // The rules hold in the functional mode alone, since scan shifts data
  // that belongs to no transfer through every register.

  // Ring takes no update during a transfer or a core reset
  assert property (@(posedge ring_clk) disable iff (!ring_reset_n || test_enable)
                   !$past(test_enable) |-> !(update_strobe && busy))
    else $error("hau_settings_sync: update during a transfer");

  // The held-data windows come from the request and acknowledge flops, not
  // from busy or status_idle, so that a fault in a load enable cannot move
  // them together with the load.

  // Shadow held from the update until the acknowledge has returned and
  // fallen. The reset term is sampled at the previous edge, since the
  // synchronized reset releases on an edge.
  assert property (@(posedge ring_clk) disable iff (!ring_reset_n || test_enable)
                   $past(!test_enable && (settings_request || settings_acknowledge_synced) && ring_reset_n)
                   |-> shadow === $past(shadow))
    else $error("hau_settings_sync: shadow changed during a transfer");

  // Snapshot held from the rise of its request until the acknowledge has
  // returned and fallen, and through a core reset
  assert property (@(posedge clk) disable iff (test_enable)
                   $past(!test_enable
                         && (status_request || status_acknowledge_synced || !core_reset_n))
                   |-> snapshot === $past(snapshot))
    else $error("hau_settings_sync: snapshot changed during a transfer");

  // The ring takes the snapshot one edge after its first synchronizer
  // stage saw the request, and the word must not move in between
  assert property (@(posedge ring_clk) disable iff (!ring_reset_n || test_enable)
                   !$past(test_enable) && status_request_synced && !$past(status_request_synced)
                   |-> snapshot === $past(snapshot))
    else $error("hau_settings_sync: ring took a snapshot that moved after its request");

endmodule
