// ----------------------------------------------------------------------
// evaluator_miter.sv
// Design against mutant delay-model evaluator
// ----------------------------------------------------------------------

module evaluator_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic        abort,
  input logic [31:0] interval_frame,
  input logic [2:0]  epoch_offset,
  input logic [4:0]  active_record,
  input logic [63:0] table_data
);

  /* verilator lint_off PINCONNECTEMPTY */
  model_evaluator u_design (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .abort          (abort),
    .interval_frame (interval_frame),
    .epoch_offset   (epoch_offset),
    .active_record  (active_record),
    .busy           (),
    .table_read     (),
    .table_row      (),
    .table_lock     (),
    .table_bank     (),
    .table_data     (table_data),
    .mdl_write      (),
    .mdl_addr       (),
    .mdl_wdata      ()
  );

  model_evaluator_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .abort          (abort),
    .interval_frame (interval_frame),
    .epoch_offset   (epoch_offset),
    .active_record  (active_record),
    .busy           (),
    .table_read     (),
    .table_row      (),
    .table_lock     (),
    .table_bank     (),
    .table_data     (table_data),
    .mdl_write      (),
    .mdl_addr       (),
    .mdl_wdata      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The copies differ only in u_value, whose one reader is the operand
  // select in the issue steps P1 and QU. Equal issue kinds and equal u
  // values in those steps therefore give equal outputs.
  localparam logic [2:0] KIND_P1 = 3'd1;
  localparam logic [2:0] KIND_QU = 3'd3;

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert (u_design.issue_kind == u_mutant.issue_kind);
      if (u_design.issue_kind == KIND_P1 || u_design.issue_kind == KIND_QU)
        assert (u_design.u_value == u_mutant.u_value);
    end
  end

endmodule
