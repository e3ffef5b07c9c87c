// ----------------------------------------------------------------------
// frame_timer_miter.sv
// Design against mutant third frame timer
// ----------------------------------------------------------------------

module frame_timer_miter (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic cancel,
  input logic tag_in
);

  logic [4:0] count_design;
  logic [4:0] count_mutant;
  logic       tag_design;
  logic       tag_mutant;

  frame_timer #(.LENGTH(18)) u_design (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .cancel  (cancel),
    .tag_in  (tag_in),
    .count   (count_design),
    .tag_out (tag_design)
  );

  frame_timer_mutant #(.LENGTH(18)) u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .cancel  (cancel),
    .tag_in  (tag_in),
    .count   (count_mutant),
    .tag_out (tag_mutant)
  );

  // The slice reads the third timer only as count == 18 and its tag
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (started) begin
      assert ((count_design == 5'd18) == (count_mutant == 5'd18));
      assert (tag_design == tag_mutant);
    end
  end

endmodule
