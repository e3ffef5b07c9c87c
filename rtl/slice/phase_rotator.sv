// ----------------------------------------------------------------------
// phase_rotator.sv
// Per-subchannel phase rotation by the frame phase
// ----------------------------------------------------------------------

module phase_rotator
  import sincos_table_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               frame_lead,
  input  logic [79:0]        frame_phase,

  input  logic               sample_valid,
  input  logic               sample_quadrature,
  input  logic               sample_last,
  input  logic               sample_zero,
  input  logic signed [9:0]  sample_value,

  output logic               rotated_valid,
  output logic               rotated_quadrature,
  output logic               rotated_last,
  output logic               rotated_zero,
  output logic signed [11:0] rotated_value
);

  // --------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------

  // frame_lead comes two cycles before the frame's first I sample. The
  // shared table gives the sine of a subchannel in the cycle of its I
  // sample and the cosine in the cycle of its Q sample.
  logic       pipeline_clk;
  logic       lookup_active;
  logic [3:0] lookup_index;
  logic       operand_load;
  logic       multiply_valid;
  logic       multiply_quadrature;
  logic       multiply_last;
  logic       multiply_zero;
  logic       product_valid;
  logic       product_quadrature;
  logic       product_last;
  logic       product_zero;

  assign operand_load = sample_valid & sample_quadrature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_active       <= 1'b0;
      lookup_index        <= '0;
      multiply_valid      <= 1'b0;
      multiply_quadrature <= 1'b0;
      multiply_last       <= 1'b0;
      multiply_zero       <= 1'b0;
      product_valid       <= 1'b0;
      product_quadrature  <= 1'b0;
      product_last        <= 1'b0;
      product_zero        <= 1'b0;
      rotated_valid       <= 1'b0;
      rotated_quadrature  <= 1'b0;
      rotated_last        <= 1'b0;
      rotated_zero        <= 1'b0;
    end else begin
      if (frame_lead) begin
        lookup_active <= 1'b1;
        lookup_index  <= '0;
      end else if (lookup_active) begin
        lookup_active <= (lookup_index != 4'd15);
        lookup_index  <= lookup_index + 4'd1;
      end

      if (operand_load) begin
        multiply_valid      <= 1'b1;
        multiply_quadrature <= 1'b0;
        multiply_last       <= sample_last;
        multiply_zero       <= sample_zero;
      end else if (multiply_valid && !multiply_quadrature) begin
        multiply_quadrature <= 1'b1;
      end else begin
        multiply_valid      <= 1'b0;
        multiply_quadrature <= 1'b0;
      end

      product_valid      <= multiply_valid;
      product_quadrature <= multiply_quadrature;
      product_last       <= multiply_last & multiply_quadrature;
      product_zero       <= multiply_zero;

      rotated_valid      <= product_valid;
      rotated_quadrature <= product_quadrature;
      rotated_last       <= product_last;
      rotated_zero       <= product_zero;
    end
  end

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (frame_lead | lookup_active | sample_valid | multiply_valid | product_valid),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  // --------------------------------------------------------------------
  // Sine and cosine
  // --------------------------------------------------------------------

  logic [79:0]       phase;
  logic [9:0]        lookup_phase;
  logic [9:0]        table_angle;
  logic [8:0]        table_index;
  logic              table_negate;
  logic              table_cosine;
  logic signed [9:0] table_value;
  logic signed [9:0] sine_held;

  always_comb begin
    lookup_phase = phase[10 * lookup_index[3:1] +: 10];
    table_angle  = lookup_index[0] ? lookup_phase + 10'd256 : lookup_phase;
    table_value  = QUARTER_SINE[10 * table_index +: 10];
    if (table_negate) begin
      table_value = -table_value;
    end
  end

  // The frame's phases are clocked once a frame
  logic phase_clk;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (frame_lead),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (frame_lead) begin
      phase <= frame_phase;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index  <= '0;
      table_negate <= 1'b0;
      table_cosine <= 1'b0;
      sine_held    <= '0;
    end else begin
      table_index  <= table_angle[8] ? 9'd256 - {1'b0, table_angle[7:0]} : {1'b0, table_angle[7:0]};
      table_negate <= table_angle[9];
      table_cosine <= lookup_index[0];

      if (!table_cosine) begin
        sine_held <= table_value;
      end
    end
  end

  // --------------------------------------------------------------------
  // Complex multiply
  // --------------------------------------------------------------------

  // The I and Q outputs share two multipliers over the two cycles of a
  // subchannel, with the samples swapped for Q.
  logic signed [9:0]  held_i;
  logic signed [9:0]  operand_i;
  logic signed [9:0]  operand_q;
  logic signed [9:0]  operand_cosine;
  logic signed [9:0]  operand_sine;
  logic signed [9:0]  first_sample;
  logic signed [9:0]  second_sample;
  logic signed [19:0] cosine_product;
  logic signed [19:0] sine_product;
  logic signed [20:0] rotated_sum;

  assign first_sample  = multiply_quadrature ? operand_q : operand_i;
  assign second_sample = multiply_quadrature ? operand_i : operand_q;

  always_comb begin
    if (product_quadrature) begin
      rotated_sum = 21'(cosine_product) - 21'(sine_product) + 21'sd256;
    end else begin
      rotated_sum = 21'(cosine_product) + 21'(sine_product) + 21'sd256;
    end
  end

  // Operands are clocked once a subchannel
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i      <= '0;
      operand_q      <= '0;
      operand_cosine <= '0;
      operand_sine   <= '0;
    end else if (operand_load) begin
      operand_i      <= held_i;
      operand_q      <= sample_value;
      operand_cosine <= table_value;
      operand_sine   <= sine_held;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i         <= '0;
      cosine_product <= '0;
      sine_product   <= '0;
      rotated_value  <= '0;
    end else begin
      if (sample_valid && !sample_quadrature) begin
        held_i <= sample_value;
      end

      cosine_product <= first_sample * operand_cosine;
      sine_product   <= second_sample * operand_sine;
      rotated_value  <= 12'(rotated_sum >>> 9);
    end
  end

endmodule
