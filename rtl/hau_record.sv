// ==========================================================================
// hau_record.sv : record macro port shared by the closing paths
// ==========================================================================

module hau_record #(
  parameter int PATHS = 2
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_enable,

  input  logic [PATHS-1:0]            read_request,
  input  logic [PATHS-1:0][10:0]      read_address,
  output logic [PATHS-1:0][38:0]      record_data,

  input  logic [PATHS-1:0]            write_request,
  input  logic [PATHS-1:0][10:0]      write_address,
  input  logic [PATHS-1:0][38:0]      write_data
);

  // ------------------------------------------------------------------------
  // Write hold registers
  // ------------------------------------------------------------------------

  // Reads go first. A write waits in its path's register until a cycle
  // without a read, which comes within 2*PATHS cycles.
  logic [PATHS-1:0]            hold_valid;
  logic [PATHS-1:0][10:0]      hold_address;
  logic [PATHS-1:0][38:0]      hold_data;
  logic                        any_read;
  logic [PATHS-1:0]            write_grant;

  assign any_read = |read_request;

  always_comb begin
    write_grant = '0;
    for (int path = PATHS - 1; path >= 0; path--) begin
      if (!any_read && hold_valid[path]) begin
        write_grant = '0;
        write_grant[path] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= (hold_valid & ~write_grant) | write_request;
    end
  end

  for (genvar path = 0; path < PATHS; path++) begin : g_hold
    logic hold_clock;

    hau_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (write_request[path]),
      .test_enable (test_enable),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_address[path] <= write_address[path];
      hold_data[path]    <= write_data[path];
    end
  end

  // ------------------------------------------------------------------------
  // Port
  // ------------------------------------------------------------------------

  logic [10:0] address;
  logic [38:0] data;
  logic [38:0] macro_read_data;

  always_comb begin
    address = '0;
    data    = '0;
    for (int path = 0; path < PATHS; path++) begin
      if (read_request[path]) begin
        address = read_address[path];
      end
    end
    for (int path = 0; path < PATHS; path++) begin
      if (write_grant[path]) begin
        address = hold_address[path];
        data    = hold_data[path];
      end
    end
  end

  hau_sram_record u_macro (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (any_read),
    .write_enable (|write_grant),
    .address      (address),
    .write_data   (data),
    .read_data    (macro_read_data)
  );

  // Read data registered for the path that asked
  logic [PATHS-1:0] read_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= read_request;
    end
  end

  for (genvar path = 0; path < PATHS; path++) begin : g_read
    logic read_clock;

    hau_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_pending[path]),
      .test_enable (test_enable),
      .gated_clk   (read_clock)
    );

    always_ff @(posedge read_clock) begin
      record_data[path] <= macro_read_data;
    end
  end

  // Reads of different paths never meet, and a hold register is free again
  // before its path's next write
  always_ff @(posedge clk) begin
    if (reset_n && !test_enable) begin
      assert ($past(test_enable) || $onehot0(read_request));
      assert ($past(test_enable) || (hold_valid & ~write_grant & write_request) == '0);
    end
  end

endmodule
