// ----------------------------------------------------------------------
// booth_multiplier.sv
// Pipelined 33x33 signed multiplier, low 64 bits
// ----------------------------------------------------------------------

module booth_multiplier (
  input  logic        clk,
  input  logic        load_multiplicand,
  input  logic [32:0] multiplicand_next,
  input  logic [32:0] multiplier_next,
  output logic [63:0] product
);

  localparam int DIGITS = 17;
  localparam int WIDTH  = 35;
  localparam int ROWS   = DIGITS + 2;

  // Sign-extension constant: every row carries its sign bit inverted, and
  // the sum of the dropped -2^(WIDTH-1) weights is added once here.
  function automatic logic [63:0] sign_constant();
    logic [63:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (64'd1 << (WIDTH - 1 + 2 * i));
    end
    return total;
  endfunction

  function automatic logic [127:0] compress(
    input logic [63:0] a,
    input logic [63:0] b,
    input logic [63:0] c
  );
    logic [63:0] sum;
    logic [63:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // --------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------

  // The multiplier is stored Booth-encoded, which takes the encoder out
  // of the partial-product stage.
  logic [33:0]       digit_bits;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [DIGITS-1:0] next_one;
  logic [DIGITS-1:0] next_two;
  logic [DIGITS-1:0] next_negative;
  logic [32:0]       multiplicand;

  assign digit_bits = {multiplier_next[32], multiplier_next};

  always_comb begin
    logic low;
    for (int i = 0; i < DIGITS; i++) begin
      low              = (i == 0) ? 1'b0 : digit_bits[2 * i - 1];
      next_one[i]      = digit_bits[2 * i] ^ low;
      next_two[i]      = (digit_bits[2 * i + 1] & ~digit_bits[2 * i] & ~low)
                       | (~digit_bits[2 * i + 1] & digit_bits[2 * i] & low);
      next_negative[i] = digit_bits[2 * i + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_multiplicand) begin
      multiplicand <= multiplicand_next;
    end
    digit_one      <= next_one;
    digit_two      <= next_two;
    digit_negative <= next_negative;
  end

  // --------------------------------------------------------------------
  // Booth partial products
  // --------------------------------------------------------------------

  logic [WIDTH-1:0] extended;
  logic [63:0]      rows [ROWS];

  assign extended = {{(WIDTH - 33){multiplicand[32]}}, multiplicand};

  always_comb begin
    logic [WIDTH-1:0] selected;
    logic [63:0]      negatives;

    negatives = '0;
    for (int i = 0; i < DIGITS; i++) begin
      selected = ({WIDTH{digit_one[i]}} & extended)
               | ({WIDTH{digit_two[i]}} & {extended[WIDTH-2:0], 1'b0});
      selected = selected ^ {WIDTH{digit_negative[i]}};
      rows[i]  = {{(64 - WIDTH){1'b0}}, ~selected[WIDTH-1], selected[WIDTH-2:0]} << (2 * i);
      negatives[2 * i] = digit_negative[i];
    end
    rows[DIGITS]     = negatives;
    rows[DIGITS + 1] = sign_constant();
  end

  // --------------------------------------------------------------------
  // Carry-save tree, 19 rows to 2
  // --------------------------------------------------------------------

  logic [63:0] level1 [13];
  logic [63:0] level2 [9];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      {level1[2 * g + 1], level1[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level1[12] = rows[18];

    for (int g = 0; g < 4; g++) begin
      {level2[2 * g + 1], level2[2 * g]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[8] = level1[12];

    for (int g = 0; g < 3; g++) begin
      {level3[2 * g + 1], level3[2 * g]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end

    for (int g = 0; g < 2; g++) begin
      {level4[2 * g + 1], level4[2 * g]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  // --------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------

  logic [63:0] partial_sum;
  logic [63:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum   <= level6[0];
    partial_carry <= level6[1];
  end

  // --------------------------------------------------------------------
  // Final adder
  // --------------------------------------------------------------------
  // A prefix adder, because the 64-bit sum mapped as a ripple carry
  // missed the period once placed.
  logic [63:0] final_sum;

  prefix_adder #(
    .WIDTH (64)
  ) u_final_adder (
    .a         (partial_sum),
    .b         (partial_carry),
    .carry_in  (1'b0),
    .sum       (final_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    product <= final_sum;
  end

endmodule
