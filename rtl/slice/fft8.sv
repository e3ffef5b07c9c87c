// ----------------------------------------------------------------------
// fft8.sv
// Eight-point radix-2 FFT, one butterfly a cycle
// ----------------------------------------------------------------------

module fft8 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               input_valid,
  input  logic [2:0]         input_index,
  input  logic signed [11:0] input_i,
  input  logic signed [11:0] input_q,
  input  logic               input_saturated,

  output logic               frame_ready,
  output logic [127:0]       frame_data,
  output logic               saturation
);

  localparam logic [1:0] TWIDDLE_0 = 2'd0;
  localparam logic [1:0] TWIDDLE_1 = 2'd1;
  localparam logic [1:0] TWIDDLE_2 = 2'd2;
  localparam logic [1:0] TWIDDLE_3 = 2'd3;

  // --------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------

  logic [4:0] count;
  logic       frame_start;

  assign frame_start = input_valid & (input_index == 3'd0);
  assign frame_ready = (count == 5'd18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (frame_start) begin
      count <= 5'd1;
    end else if (frame_ready) begin
      count <= '0;
    end else if (count != 5'd0) begin
      count <= count + 5'd1;
    end
  end

  // --------------------------------------------------------------------
  // Butterfly schedule
  // --------------------------------------------------------------------

  // The first stage runs as each odd input arrives. The later stages are
  // decoded one cycle ahead and ordered so that a butterfly never reads
  // an entry still in the two-cycle butterfly pipeline.
  logic       planned_active;
  logic [2:0] planned_top;
  logic [2:0] planned_bottom;
  logic [1:0] planned_twiddle;
  logic       scheduled_active;
  logic [2:0] scheduled_top;
  logic [2:0] scheduled_bottom;
  logic [1:0] scheduled_twiddle;

  always_comb begin
    planned_active  = 1'b1;
    planned_top     = 3'd0;
    planned_bottom  = 3'd0;
    planned_twiddle = TWIDDLE_0;

    case (count)
      5'd5: begin
        planned_top    = 3'd0;
        planned_bottom = 3'd2;
      end
      5'd7: begin
        planned_top     = 3'd1;
        planned_bottom  = 3'd3;
        planned_twiddle = TWIDDLE_2;
      end
      5'd8: begin
        planned_top    = 3'd4;
        planned_bottom = 3'd6;
      end
      5'd9: begin
        planned_top     = 3'd5;
        planned_bottom  = 3'd7;
        planned_twiddle = TWIDDLE_2;
      end
      5'd10: begin
        planned_top    = 3'd0;
        planned_bottom = 3'd4;
      end
      5'd11: begin
        planned_top     = 3'd1;
        planned_bottom  = 3'd5;
        planned_twiddle = TWIDDLE_1;
      end
      5'd12: begin
        planned_top     = 3'd2;
        planned_bottom  = 3'd6;
        planned_twiddle = TWIDDLE_2;
      end
      5'd13: begin
        planned_top     = 3'd3;
        planned_bottom  = 3'd7;
        planned_twiddle = TWIDDLE_3;
      end
      default: begin
        planned_active = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scheduled_active  <= 1'b0;
      scheduled_top     <= '0;
      scheduled_bottom  <= '0;
      scheduled_twiddle <= TWIDDLE_0;
    end else begin
      scheduled_active  <= planned_active;
      scheduled_top     <= planned_top;
      scheduled_bottom  <= planned_bottom;
      scheduled_twiddle <= planned_twiddle;
    end
  end

  logic       butterfly_active;
  logic       from_input;
  logic [2:0] top_index;
  logic [2:0] bottom_index;
  logic [1:0] twiddle;

  assign from_input       = input_valid & input_index[0];
  assign butterfly_active = from_input | scheduled_active;
  assign top_index        = from_input ? {input_index[2:1], 1'b0} : scheduled_top;
  assign bottom_index     = from_input ? input_index : scheduled_bottom;
  assign twiddle          = from_input ? TWIDDLE_0 : scheduled_twiddle;

  // --------------------------------------------------------------------
  // Twiddle operands
  // --------------------------------------------------------------------

  // W^1 and W^3 pass (x + y, y - x) and (y - x, -x - y) on to the 181/256
  // scaling in the next stage. W^0 and W^2 pass the rotated value as is.
  logic signed [15:0] value_re [8];
  logic signed [15:0] value_im [8];
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;
  logic signed [16:0] bottom_sum;
  logic signed [16:0] bottom_difference;
  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;

  always_comb begin
    if (from_input) begin
      bottom_re = 16'(input_i);
      bottom_im = 16'(input_q);
    end else begin
      bottom_re = value_re[bottom_index];
      bottom_im = value_im[bottom_index];
    end

    bottom_sum        = 17'(bottom_re) + 17'(bottom_im);
    bottom_difference = 17'(bottom_im) - 17'(bottom_re);

    case (twiddle)
      TWIDDLE_0: begin
        operand_re = 17'(bottom_re);
        operand_im = 17'(bottom_im);
      end
      TWIDDLE_1: begin
        operand_re = bottom_sum;
        operand_im = bottom_difference;
      end
      TWIDDLE_2: begin
        operand_re = 17'(bottom_im);
        operand_im = -17'(bottom_re);
      end
      default: begin
        operand_re = bottom_difference;
        operand_im = -bottom_sum;
      end
    endcase
  end

  // --------------------------------------------------------------------
  // Butterfly pipeline
  // --------------------------------------------------------------------

  // top - floor(p / 256) is formed as (256 top - p + 255) >>> 8, so the
  // scaling and both outputs each take a single carry-propagate adder.
  logic               butterfly_clk;
  logic               write_valid;
  logic [2:0]         write_top;
  logic [2:0]         write_bottom;
  logic               held_scaled;
  logic signed [15:0] held_top_re;
  logic signed [15:0] held_top_im;
  logic signed [16:0] held_operand_re;
  logic signed [16:0] held_operand_im;
  logic signed [25:0] product_re;
  logic signed [25:0] product_im;
  logic signed [25:0] sum_re_wide;
  logic signed [25:0] sum_im_wide;
  logic signed [25:0] difference_re_wide;
  logic signed [25:0] difference_im_wide;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;

  clock_gate u_butterfly_gate (
    .clk         (clk),
    .enable      (butterfly_active),
    .test_enable (test_enable),
    .gated_clk   (butterfly_clk)
  );

  always_ff @(posedge butterfly_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_top       <= '0;
      write_bottom    <= '0;
      held_scaled     <= 1'b0;
      held_top_re     <= '0;
      held_top_im     <= '0;
      held_operand_re <= '0;
      held_operand_im <= '0;
    end else begin
      write_top       <= top_index;
      write_bottom    <= bottom_index;
      held_scaled     <= twiddle[0];
      held_top_re     <= value_re[top_index];
      held_top_im     <= value_im[top_index];
      held_operand_re <= operand_re;
      held_operand_im <= operand_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= butterfly_active;
    end
  end

  always_comb begin
    if (held_scaled) begin
      product_re = 26'(held_operand_re) * 26'sd181;
      product_im = 26'(held_operand_im) * 26'sd181;
    end else begin
      product_re = 26'(held_operand_re) <<< 8;
      product_im = 26'(held_operand_im) <<< 8;
    end

    sum_re_wide        = (26'(held_top_re) <<< 8) + product_re;
    sum_im_wide        = (26'(held_top_im) <<< 8) + product_im;
    difference_re_wide = (26'(held_top_re) <<< 8) - product_re + 26'sd255;
    difference_im_wide = (26'(held_top_im) <<< 8) - product_im + 26'sd255;

    sum_re        = 16'(sum_re_wide >>> 8);
    sum_im        = 16'(sum_im_wide >>> 8);
    difference_re = 16'(difference_re_wide >>> 8);
    difference_im = 16'(difference_im_wide >>> 8);
  end

  // --------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------

  // Each entry is clocked only in the cycles that write it
  logic even_input;

  assign even_input = input_valid & ~input_index[0];

  for (genvar index = 0; index < 8; index++) begin : g_value
    logic top_write;
    logic bottom_write;
    logic input_write;
    logic value_clk;
    logic signed [15:0] entry_re;
    logic signed [15:0] entry_im;

    assign top_write    = write_valid & (write_top == 3'(index));
    assign bottom_write = write_valid & (write_bottom == 3'(index));
    assign input_write  = even_input & (input_index == 3'(index));

    clock_gate u_value_gate (
      .clk         (clk),
      .enable      (top_write | bottom_write | input_write),
      .test_enable (test_enable),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_re <= '0;
        entry_im <= '0;
      end else if (top_write) begin
        entry_re <= sum_re;
        entry_im <= sum_im;
      end else if (bottom_write) begin
        entry_re <= difference_re;
        entry_im <= difference_im;
      end else if (input_write) begin
        entry_re <= 16'(input_i);
        entry_im <= 16'(input_q);
      end
    end

    assign value_re[index] = entry_re;
    assign value_im[index] = entry_im;
  end

  // --------------------------------------------------------------------
  // Output scaling
  // --------------------------------------------------------------------

  logic [15:0] output_overflow;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      frame_data[16 * index + 8 +: 8] = saturate8(value_re[index]);
      frame_data[16 * index +: 8]     = saturate8(value_im[index]);
      output_overflow[2 * index]      = overflows8(value_re[index]);
      output_overflow[2 * index + 1]  = overflows8(value_im[index]);
    end
  end

  function automatic logic signed [11:0] scale(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = 17'(value) + 17'sd16;
    return 12'(rounded >>> 5);
  endfunction

  function automatic logic overflows8(input logic signed [15:0] value);
    logic signed [11:0] scaled;
    scaled = scale(value);
    return (scaled > 12'sd127) || (scaled < -12'sd128);
  endfunction

  function automatic logic [7:0] saturate8(input logic signed [15:0] value);
    logic signed [11:0] scaled;
    logic [7:0]         result;
    scaled = scale(value);
    if (scaled > 12'sd127) begin
      result = 8'h7F;
    end else if (scaled < -12'sd128) begin
      result = 8'h80;
    end else begin
      result = scaled[7:0];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------
  // Saturation flag
  // --------------------------------------------------------------------

  logic filter_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_saturated <= 1'b0;
      saturation       <= 1'b0;
    end else begin
      if (frame_start) begin
        filter_saturated <= input_saturated;
      end else if (input_valid) begin
        filter_saturated <= filter_saturated | input_saturated;
      end

      saturation <= frame_ready & (filter_saturated | (|output_overflow));
    end
  end

endmodule
