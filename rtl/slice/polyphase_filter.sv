// ----------------------------------------------------------------------
// polyphase_filter.sv
// Eight-branch polyphase filter, one branch a cycle
// ----------------------------------------------------------------------

module polyphase_filter
  import pfb_coefficients_pkg::*;
#(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               sample_accept,
  input  logic               frame_accept,
  input  logic [15:0]        sample_data,

  output logic               branch_valid,
  output logic [2:0]         branch_index,
  output logic signed [11:0] branch_i,
  output logic signed [11:0] branch_q,
  output logic               branch_saturated
);

  localparam int LENGTH        = 8 * TAPS;
  localparam int PAIRS         = (TAPS + 1) / 2;
  localparam int PRODUCT_WIDTH = 24;
  localparam int PARTIAL_WIDTH = PRODUCT_WIDTH + 1;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 3;

  // --------------------------------------------------------------------
  // Coefficient table
  // --------------------------------------------------------------------

  logic signed [15:0] coefficient_table [LENGTH];

  for (genvar index = 0; index < LENGTH; index++) begin : g_table
    if (TAPS == 3) begin : g_three
      assign coefficient_table[index] = COEFFICIENTS_3[16 * index +: 16];
    end else if (TAPS == 4) begin : g_four
      assign coefficient_table[index] = COEFFICIENTS_4[16 * index +: 16];
    end else if (TAPS == 5) begin : g_five
      assign coefficient_table[index] = COEFFICIENTS_5[16 * index +: 16];
    end else begin : g_six
      assign coefficient_table[index] = COEFFICIENTS_6[16 * index +: 16];
    end
  end

  // --------------------------------------------------------------------
  // Sample history
  // --------------------------------------------------------------------

  // The five samples of the frame in progress wait in the staging line
  // and enter the history with the sixth, which keeps the history still
  // for the whole branch sequence. The history is clocked once a frame.
  logic        staging_clk;
  logic        history_clk;
  logic [15:0] staging [5];
  logic [15:0] history [LENGTH];

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (sample_accept),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 5; index++) begin
        staging[index] <= '0;
      end
    end else if (sample_accept) begin
      staging[0] <= sample_data;
      for (int index = 1; index < 5; index++) begin
        staging[index] <= staging[index - 1];
      end
    end
  end

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (frame_accept),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < LENGTH; index++) begin
        history[index] <= '0;
      end
    end else if (frame_accept) begin
      history[0] <= sample_data;
      for (int index = 1; index < 6; index++) begin
        history[index] <= staging[index - 1];
      end
      for (int index = 6; index < LENGTH; index++) begin
        history[index] <= history[index - 6];
      end
    end
  end

  // --------------------------------------------------------------------
  // Branch sequence
  // --------------------------------------------------------------------

  // Step s computes FFT input c = bitrev(s), which is branch (e - c) mod 8,
  // so the FFT receives its inputs already in bit-reversed order.
  logic       step_active;
  logic [2:0] step;
  logic [2:0] newest_phase;
  logic [2:0] frame_phase;
  logic [2:0] branch;

  assign branch = frame_phase - {step[0], step[1], step[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active  <= 1'b0;
      step         <= '0;
      newest_phase <= 3'd5;
      frame_phase  <= '0;
    end else if (frame_accept) begin
      step_active  <= 1'b1;
      step         <= '0;
      newest_phase <= newest_phase + 3'd6;
      frame_phase  <= newest_phase;
    end else if (step_active) begin
      step_active  <= (step != 3'd7);
      step         <= step + 3'd1;
    end
  end

  // --------------------------------------------------------------------
  // Multiply and accumulate pipeline
  // --------------------------------------------------------------------

  logic [4:0]                      stage_valid;
  logic [2:0]                      stage_index [4];
  logic signed [7:0]               operand_i [TAPS];
  logic signed [7:0]               operand_q [TAPS];
  logic signed [15:0]              operand_coefficient [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_i [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_q [TAPS];
  logic signed [PARTIAL_WIDTH-1:0] partial_i [PAIRS];
  logic signed [PARTIAL_WIDTH-1:0] partial_q [PAIRS];
  logic signed [SUM_WIDTH-1:0]     sum_i;
  logic signed [SUM_WIDTH-1:0]     sum_q;
  logic signed [18:0]              scaled_i;
  logic signed [18:0]              scaled_q;

  assign stage_valid[0] = step_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[4:1] <= '0;
    end else begin
      stage_valid[4:1] <= stage_valid[3:0];
    end
  end

  always_comb begin
    sum_i = SUM_WIDTH'(128);
    sum_q = SUM_WIDTH'(128);
    for (int pair = 0; pair < PAIRS; pair++) begin
      sum_i = sum_i + SUM_WIDTH'(partial_i[pair]);
      sum_q = sum_q + SUM_WIDTH'(partial_q[pair]);
    end
    scaled_i = 19'(sum_i >>> 8);
    scaled_q = 19'(sum_q >>> 8);
  end

  // Each stage is clocked only while its own step is valid
  logic [3:0] stage_clk;

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Step numbers
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_index
    logic [2:0] index_value;

    always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        index_value <= '0;
      end else begin
        index_value <= (stage == 0) ? step : stage_index[(stage == 0) ? 0 : stage - 1];
      end
    end

    assign stage_index[stage] = index_value;
  end

  // Operand select
  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        operand_i[tap]           <= '0;
        operand_q[tap]           <= '0;
        operand_coefficient[tap] <= '0;
      end
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        operand_i[tap]           <= history[8 * tap + int'(branch)][15:8];
        operand_q[tap]           <= history[8 * tap + int'(branch)][7:0];
        operand_coefficient[tap] <= coefficient_table[8 * tap + int'(branch)];
      end
    end
  end

  // Products
  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        product_i[tap] <= '0;
        product_q[tap] <= '0;
      end
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        product_i[tap] <= PRODUCT_WIDTH'(operand_coefficient[tap] * operand_i[tap]);
        product_q[tap] <= PRODUCT_WIDTH'(operand_coefficient[tap] * operand_q[tap]);
      end
    end
  end

  // Pair sums
  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        partial_i[pair] <= '0;
        partial_q[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (2 * pair + 1 < TAPS) begin
          partial_i[pair] <= PARTIAL_WIDTH'(product_i[2 * pair]) + PARTIAL_WIDTH'(product_i[2 * pair + 1]);
          partial_q[pair] <= PARTIAL_WIDTH'(product_q[2 * pair]) + PARTIAL_WIDTH'(product_q[2 * pair + 1]);
        end else begin
          partial_i[pair] <= PARTIAL_WIDTH'(product_i[2 * pair]);
          partial_q[pair] <= PARTIAL_WIDTH'(product_q[2 * pair]);
        end
      end
    end
  end

  // Round and saturate
  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      branch_i         <= '0;
      branch_q         <= '0;
      branch_saturated <= 1'b0;
    end else begin
      branch_i         <= saturate12(scaled_i);
      branch_q         <= saturate12(scaled_q);
      branch_saturated <= overflows12(scaled_i) | overflows12(scaled_q);
    end
  end

  function automatic logic overflows12(input logic signed [18:0] value);
    return (value > 19'sd2047) || (value < -19'sd2048);
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [18:0] value);
    logic signed [11:0] result;
    if (value > 19'sd2047) begin
      result = 12'sd2047;
    end else if (value < -19'sd2048) begin
      result = -12'sd2048;
    end else begin
      result = value[11:0];
    end
    return result;
  endfunction

  assign branch_valid = stage_valid[4];
  assign branch_index = stage_index[3];

endmodule
