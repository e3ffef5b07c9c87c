// ----------------------------------------------------------------------
// handshake_crossing.sv
// Four-phase register set crossing between clocks
// ----------------------------------------------------------------------

module handshake_crossing #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  // Top bits of the set that only target_held_rst_n clears
  parameter int               HELD_WIDTH  = 0
) (
  input  logic             scan_en,

  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_allow,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_start,
  output logic             source_done,

  input  logic             target_clk,
  input  logic             target_rst_n,
  // Unused by a set without held bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             target_held_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] target_data,
  output logic             target_load
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             snapshot_load;
  logic             source_gated_clk;
  logic             target_gated_clk;
  logic [WIDTH-1:0] snapshot;

  // --------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------

  // The acknowledge synchronizer resets to one, so after a source reset
  // no transfer starts until the target is seen idle. A short source
  // reset then cannot pair a new request with an old acknowledge.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign source_start = source_allow & ~request & ~acknowledge_synced;
  assign source_done  = request & acknowledge_synced;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_start) begin
      request <= 1'b1;
    end else if (source_done) begin
      request <= 1'b0;
    end
  end

  // The snapshot loads in every idle cycle, allowed or not, so its gate
  // enable never follows source_allow, which a DSP reset clears at once
  // and could cut a load short. A source reset clears request and sets
  // acknowledge_synced at once, which can pass a short idle pulse while
  // the target samples the snapshot, so the reset also holds the load off.
  assign snapshot_load = ~request & ~acknowledge_synced & source_rst_n;

  clock_gate u_source_gate (
    .clk         (source_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (source_gated_clk)
  );

  // The snapshot has no reset on purpose. A source reset then leaves the
  // word that the target may be sampling at that moment unchanged.
  always_ff @(posedge source_gated_clk) begin
    snapshot <= source_data;
  end

  // --------------------------------------------------------------------
  // Target side
  // --------------------------------------------------------------------

  // The target side resets busy, with request and acknowledge seen high,
  // so after a target reset it never loads a transfer that started
  // before the reset. It loads again once the source has seen the
  // acknowledge and dropped its request.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign target_load = request_synced & ~acknowledge;

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // Open during reset, so the reset value also loads in a two-state
  // simulation that starts with reset already low
  clock_gate u_target_gate (
    .clk         (target_clk),
    .enable      (target_load | ~target_rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_gated_clk)
  );

  logic [WIDTH-HELD_WIDTH-1:0] target_copy;

  always_ff @(posedge target_gated_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      target_copy <= RESET_VALUE[WIDTH-HELD_WIDTH-1:0];
    end else begin
      target_copy <= snapshot[WIDTH-HELD_WIDTH-1:0];
    end
  end

  // The held bits load with the rest of the set, but only their own
  // reset clears them, so they keep their value through a target reset.
  if (HELD_WIDTH > 0) begin : g_held
    logic                  held_gated_clk;
    logic [HELD_WIDTH-1:0] held_copy;

    clock_gate u_held_gate (
      .clk         (target_clk),
      .enable      (target_load | ~target_held_rst_n),
      .test_enable (scan_en),
      .gated_clk   (held_gated_clk)
    );

    always_ff @(posedge held_gated_clk or negedge target_held_rst_n) begin
      if (!target_held_rst_n) begin
        held_copy <= RESET_VALUE[WIDTH-1:WIDTH-HELD_WIDTH];
      end else begin
        held_copy <= snapshot[WIDTH-1:WIDTH-HELD_WIDTH];
      end
    end

    assign target_data = {held_copy, target_copy};
  end else begin : g_cleared
    assign target_data = target_copy;
  end

endmodule
