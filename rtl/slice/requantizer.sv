// ----------------------------------------------------------------------
// requantizer.sv
// Two-bit requantizer and output frame register
// ----------------------------------------------------------------------

module requantizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic [9:0]         threshold,
  input  logic               rotated_valid,
  input  logic               rotated_quadrature,
  input  logic               rotated_last,
  input  logic               rotated_zero,
  input  logic signed [11:0] rotated_value,

  output logic               frame_valid,
  output logic [31:0]        frame_data,
  output logic               sts_zero_frame
);

  // --------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------

  logic signed [11:0] upper;
  logic signed [11:0] lower;
  logic [1:0]         code;

  assign upper = signed'({2'b00, threshold});
  assign lower = -upper;

  always_comb begin
    if (rotated_value >= upper) begin
      code = 2'd3;
    end else if (rotated_value >= 12'sd0) begin
      code = 2'd2;
    end else if (rotated_value >= lower) begin
      code = 2'd1;
    end else begin
      code = 2'd0;
    end
  end

  // --------------------------------------------------------------------
  // Frame assembly
  // --------------------------------------------------------------------

  // The last subchannel enters at t_n + 103 and the word is held for
  // three cycles, before the next frame's first subchannel at t_n + 107
  // at the earliest.
  logic [1:0]  code_i;
  logic [31:0] assembly;
  logic [2:0]  frame_delay;
  logic        zero;
  logic        assembly_clk;
  logic        output_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_i         <= '0;
      frame_delay    <= '0;
      zero           <= 1'b0;
      frame_valid    <= 1'b0;
      sts_zero_frame <= 1'b0;
    end else begin
      if (rotated_valid && !rotated_quadrature) begin
        code_i <= code;
      end

      if (rotated_valid && rotated_last) begin
        zero <= rotated_zero;
      end

      frame_delay    <= {frame_delay[1:0], rotated_valid & rotated_last};
      frame_valid    <= frame_delay[2];
      sts_zero_frame <= frame_delay[2] & zero;
    end
  end

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (rotated_valid & rotated_quadrature),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else if (rotated_valid && rotated_quadrature) begin
      assembly <= {code_i, code, assembly[31:4]};
    end
  end

  // The output word is zero outside its valid cycle, so it is clocked
  // only to load the word and to clear it in the cycle after.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (frame_delay[2] | frame_valid),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data <= '0;
    end else begin
      frame_data <= frame_delay[2] ? assembly : 32'd0;
    end
  end

endmodule
