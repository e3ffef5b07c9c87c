// ----------------------------------------------------------------------
// prefix_adder.sv
// Kogge-Stone adder for long sums and counts
// ----------------------------------------------------------------------

module prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // The group carries are kept as nets, so that synthesis maps each
  // prefix level on its own. Free to restructure, the area-driven mapping
  // turned the tree back into a ripple carry (3.5 ns against 1.7 ns for
  // 64 bits at the slow corner, before wires).
  logic [WIDTH-1:0] propagate_bit;
  (* keep *) logic [WIDTH-1:0] generate_group [LEVELS + 1];
  logic [WIDTH-1:0] propagate_group [LEVELS + 1];

  // Bit generate and propagate, with the carry-in folded into bit 0
  assign propagate_bit = a ^ b;

  assign generate_group[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (propagate_bit[0] & carry_in)};
  assign propagate_group[0] = propagate_bit;

  // Prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_combine
        assign generate_group[level + 1][bit_index] = generate_group[level][bit_index]
            | (propagate_group[level][bit_index] & generate_group[level][bit_index - SPAN]);
        assign propagate_group[level + 1][bit_index] = propagate_group[level][bit_index]
            & propagate_group[level][bit_index - SPAN];
      end else begin : g_pass
        assign generate_group[level + 1][bit_index]  = generate_group[level][bit_index];
        assign propagate_group[level + 1][bit_index] = propagate_group[level][bit_index];
      end
    end
  end

  // Sum
  assign sum       = propagate_bit ^ {generate_group[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = generate_group[LEVELS][WIDTH-1];

endmodule
