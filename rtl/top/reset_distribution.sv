// ----------------------------------------------------------------------
// reset_distribution.sv
// DSP reset pipelines to the slices and top
// ----------------------------------------------------------------------

module reset_distribution (
  input  logic       clk_dsp,
  input  logic       rst_dsp_n,
  input  logic       reg_rst_n,
  input  logic       scan_mode,
  output logic [3:0] slice_rst_n,
  output logic       top_rst_n,
  output logic       table_rst_n,
  output logic       host_rst_n
);

  logic       synced_rst_n;
  logic [1:0] slice_stages [4];
  logic [1:0] top_stages;
  logic [1:0] table_stages;

  reset_sync u_reset_sync (
    .clk       (clk_dsp),
    .rst_n_in  (rst_dsp_n),
    .scan_mode (scan_mode),
    .rst_n_out (synced_rst_n)
  );

  // --------------------------------------------------------------------
  // Slice branches
  // --------------------------------------------------------------------

  // One two-stage branch per slice so each can be placed at its slice.
  // Every stage is cleared straight from the port, so the assertion
  // reaches all flops at once, and only the release goes through the
  // synchronizer. The port mux after the last stage keeps scan shifting
  // from resetting a slice.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
      if (!rst_dsp_n) begin
        slice_stages[s] <= 2'b00;
      end else begin
        slice_stages[s] <= {slice_stages[s][0], synced_rst_n};
      end
    end

    assign slice_rst_n[s] = scan_mode ? rst_dsp_n : slice_stages[s][1];
  end

  // --------------------------------------------------------------------
  // Top branch
  // --------------------------------------------------------------------

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      top_stages <= 2'b00;
    end else begin
      top_stages <= {top_stages[0], synced_rst_n};
    end
  end

  assign top_rst_n = scan_mode ? rst_dsp_n : top_stages[1];

  // --------------------------------------------------------------------
  // Table branch
  // --------------------------------------------------------------------

  // The table's command path, the evaluator that reads it and the
  // clk_dsp side of the control crossing take the DSP reset through two
  // plain flops, so it asserts and releases just after a clk_dsp edge. A
  // reset assertion then never changes a table macro input, or the logic
  // in front of one, inside a cycle. The release is on the same edge as
  // the top branch's.
  always_ff @(posedge clk_dsp) begin
    table_stages <= {table_stages[0], synced_rst_n};
  end

  assign table_rst_n = scan_mode ? rst_dsp_n : table_stages[1];

  // The host reset reaches the table's row command state the same way,
  // through a two-flop synchronizer on clk_dsp without a reset of its own
  logic host_synced_rst_n;

  sync_2ff #(
    .WIDTH (1)
  ) u_host_reset_sync (
    .clk   (clk_dsp),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (host_synced_rst_n)
  );

  assign host_rst_n = scan_mode ? reg_rst_n : host_synced_rst_n;

endmodule
