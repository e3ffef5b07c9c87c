// ----------------------------------------------------------------------
// model_evaluator.sv
// Delay-model evaluation into the slice shadows
// ----------------------------------------------------------------------

module model_evaluator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [31:0] interval_frame,
  input  logic [2:0]  epoch_offset,
  input  logic [4:0]  active_record,
  output logic        busy,

  output logic        table_read,
  output logic [9:0]  table_row,
  output logic        table_lock,
  output logic        table_bank,
  input  logic [63:0] table_data,

  output logic [3:0]  mdl_write,
  output logic [4:0]  mdl_addr,
  output logic [31:0] mdl_wdata
);

  localparam logic [32:0] OFFSET_SCALE   = 33'd715827883;
  localparam logic [31:0] DELAY_MAX      = 32'hFE7F_FFFF;
  localparam logic [31:0] DELAY_FRAMES   = 32'd509;

  localparam logic [2:0]  KIND_NONE      = 3'd0;
  localparam logic [2:0]  KIND_P1        = 3'd1;
  localparam logic [2:0]  KIND_OFFSET    = 3'd2;
  localparam logic [2:0]  KIND_QU        = 3'd3;
  localparam logic [2:0]  KIND_RATE      = 3'd4;
  localparam logic [2:0]  KIND_LOW       = 3'd5;
  localparam logic [2:0]  KIND_HIGH      = 3'd6;

  localparam logic [5:0]  STEP_U         = 6'd4;
  localparam logic [5:0]  STEP_P1        = 6'd5;
  localparam logic [5:0]  STEP_OFFSET    = 6'd6;
  localparam logic [5:0]  STEP_QU        = 6'd9;
  localparam logic [5:0]  STEP_RATE      = 6'd10;
  localparam logic [5:0]  STEP_PHASE     = 6'd26;
  localparam logic [5:0]  STEP_PHASE_END = 6'd57;
  localparam logic [5:0]  STEP_DELAY     = 6'd29;
  localparam logic [5:0]  STEP_LAST_READ = 6'd52;
  localparam logic [5:0]  STEP_LAST      = 6'd61;

  // --------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------

  logic datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // The schedule is fixed: table data is in table_word four cycles after
  // its read, and a product three cycles after its issue step. The last
  // shadow write leaves in step 61. The step is zero whenever busy is
  // low, so the sequencer runs on the datapath clock.
  logic [5:0] step;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (abort || (busy && step == STEP_LAST)) begin
      busy <= 1'b0;
      step <= '0;
    end else if (busy) begin
      step <= step + 6'd1;
    end
  end

  // --------------------------------------------------------------------
  // Evaluation inputs
  // --------------------------------------------------------------------

  logic [31:0] frame_value;
  logic [2:0]  offset_value;
  logic [4:0]  record;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_value  <= '0;
      offset_value <= '0;
      record       <= '0;
    end else if (start) begin
      frame_value  <= interval_frame;
      offset_value <= epoch_offset;
      record       <= active_record;
    end
  end

  // --------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------

  // Rows 2, 1 and 0 first, then the sixteen f rows once for the rates
  // and once more, every other cycle, for the phases.
  logic [4:0] read_row;

  always_comb begin
    table_read = 1'b0;
    read_row   = '0;
    if (busy) begin
      if (step <= 6'd2) begin
        table_read = 1'b1;
        read_row   = 5'd2 - step[4:0];
      end else if (step >= 6'd6 && step <= 6'd21) begin
        table_read = 1'b1;
        read_row   = step[4:0] + 5'd2;
      end else if (step >= 6'd22 && step <= STEP_LAST_READ && !step[0]) begin
        table_read = 1'b1;
        read_row   = step[5:1] - 5'd3;
      end
    end
  end

  assign table_row  = {record, read_row};
  assign table_lock = busy & (step <= STEP_LAST_READ);
  assign table_bank = record[4];

  // --------------------------------------------------------------------
  // Issue decode
  // --------------------------------------------------------------------

  // Decoded one step ahead and registered, which keeps the step compare
  // out of the operand multiplexers and load enables.
  logic [5:0] next_step;
  logic [2:0] next_kind;
  logic [3:0] next_index;
  logic [2:0] issue_kind;
  logic [3:0] issue_index;
  logic       load_u;
  logic       load_c1;
  logic       load_c0;
  logic       write_rate;
  logic       write_delay;

  assign next_step = step + 6'd1;

  always_comb begin
    next_kind  = KIND_NONE;
    next_index = '0;
    if (next_step == STEP_P1) begin
      next_kind = KIND_P1;
    end else if (next_step == STEP_OFFSET) begin
      next_kind = KIND_OFFSET;
    end else if (next_step == STEP_QU) begin
      next_kind = KIND_QU;
    end else if (next_step >= STEP_RATE && next_step < STEP_PHASE) begin
      next_kind  = KIND_RATE;
      next_index = next_step[3:0] - 4'd10;
    end else if (next_step >= STEP_PHASE && next_step <= STEP_PHASE_END) begin
      next_kind  = next_step[0] ? KIND_HIGH : KIND_LOW;
      next_index = next_step[4:1] - 4'd13;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_kind  <= KIND_NONE;
      issue_index <= '0;
      load_u      <= 1'b0;
      load_c1     <= 1'b0;
      load_c0     <= 1'b0;
      write_rate  <= 1'b0;
      write_delay <= 1'b0;
    end else if (start || abort || !busy) begin
      issue_kind  <= KIND_NONE;
      issue_index <= '0;
      load_u      <= 1'b0;
      load_c1     <= 1'b0;
      load_c0     <= 1'b0;
      write_rate  <= 1'b0;
      write_delay <= 1'b0;
    end else begin
      issue_kind  <= next_kind;
      issue_index <= next_index;
      load_u      <= (next_step == STEP_U);
      load_c1     <= (next_step == STEP_P1);
      load_c0     <= (next_step == STEP_OFFSET);
      write_rate  <= (next_step == STEP_RATE);
      write_delay <= (next_step == STEP_DELAY);
    end
  end

  // --------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------

  // Table data is registered once more here, so the bank select and the
  // wire from the macros stay out of the arithmetic paths.
  logic [63:0] table_word;
  logic [31:0] u_value;
  logic [31:0] c1_value;
  logic [31:0] q_value;
  logic [31:0] rho_value;
  logic [31:0] low_phase;
  logic [63:0] accumulator;
  logic        load_a;
  logic [32:0] operand_a;
  logic [32:0] operand_b;
  logic [63:0] product;

  always_ff @(posedge datapath_clk) begin
    table_word <= table_data;
  end

  always_comb begin
    load_a    = 1'b1;
    operand_a = '0;
    operand_b = '0;
    case (issue_kind)
      KIND_P1: begin
        operand_a = {table_word[63], table_word[63:32]};
        operand_b = {u_value[31], u_value};
      end
      KIND_OFFSET: begin
        operand_a = {30'd0, offset_value};
        operand_b = OFFSET_SCALE;
      end
      KIND_QU: begin
        operand_a = {u_value[31], u_value};
        operand_b = {q_value[31], q_value};
      end
      KIND_RATE: begin
        operand_a = {1'b0, table_word[31:0]};
        operand_b = {rho_value[31], rho_value};
      end
      KIND_LOW: begin
        operand_a = {1'b0, table_word[31:0]};
        operand_b = {1'b0, accumulator[31:0]};
      end
      KIND_HIGH: begin
        load_a    = 1'b0;
        operand_b = {17'd0, accumulator[47:32]};
      end
      default: begin
        load_a = 1'b0;
      end
    endcase
  end

  booth_multiplier u_multiplier (
    .clk               (datapath_clk),
    .load_multiplicand (load_a),
    .multiplicand_next (operand_a),
    .multiplier_next   (operand_b),
    .product           (product)
  );

  // --------------------------------------------------------------------
  // Product tags
  // --------------------------------------------------------------------

  logic [2:0] operand_kind;
  logic [3:0] operand_index;
  logic [2:0] partial_kind;
  logic [3:0] partial_index;
  logic [2:0] product_kind;
  logic [3:0] product_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_kind  <= KIND_NONE;
      operand_index <= '0;
      partial_kind  <= KIND_NONE;
      partial_index <= '0;
      product_kind  <= KIND_NONE;
      product_index <= '0;
    end else if (abort) begin
      operand_kind  <= KIND_NONE;
      partial_kind  <= KIND_NONE;
      product_kind  <= KIND_NONE;
    end else begin
      operand_kind  <= issue_kind;
      operand_index <= issue_index;
      partial_kind  <= operand_kind;
      partial_index <= operand_index;
      product_kind  <= partial_kind;
      product_index <= partial_index;
    end
  end

  // --------------------------------------------------------------------
  // Intermediate values and accumulator
  // --------------------------------------------------------------------

  // Accumulator adder
  // A prefix adder, because a rippling 64-bit carry misses the cycle once
  // the evaluator is spread over the column.
  logic [63:0] accumulator_sum;

  prefix_adder #(
    .WIDTH (64)
  ) u_accumulator_adder (
    .a         (accumulator),
    .b         (product),
    .carry_in  (1'b0),
    .sum       (accumulator_sum),
    .carry_out ()
  );

  // q and rho adders
  // Prefix adders, because the ripple carry after the product register
  // missed the period by 0.56 ns once placed.
  logic [31:0] q_sum;
  logic [31:0] rho_sum;

  prefix_adder #(
    .WIDTH (32)
  ) u_q_adder (
    .a         (c1_value),
    .b         (product[63:32]),
    .carry_in  (1'b0),
    .sum       (q_sum),
    .carry_out ()
  );

  prefix_adder #(
    .WIDTH (32)
  ) u_rho_adder (
    .a         (c1_value),
    .b         (product[62:31]),
    .carry_in  (1'b0),
    .sum       (rho_sum),
    .carry_out ()
  );

  always_ff @(posedge datapath_clk) begin
    if (load_u) begin
      u_value <= frame_value - table_word[31:0];
    end

    if (load_c1) begin
      c1_value <= table_word[31:0];
    end

    if (product_kind == KIND_P1) begin
      q_value   <= q_sum;
      rho_value <= rho_sum;
    end

    if (product_kind == KIND_LOW) begin
      low_phase <= product[47:16];
    end

    if (load_c0) begin
      accumulator <= table_word;
    end else if (product_kind == KIND_OFFSET || product_kind == KIND_QU) begin
      accumulator <= accumulator_sum;
    end
  end

  // --------------------------------------------------------------------
  // Shadow writes
  // --------------------------------------------------------------------

  logic [31:0] delay_word;
  logic [3:0]  band_slices;

  always_comb begin
    if (accumulator[63]) begin
      delay_word = '0;
    end else if (accumulator[63:32] >= DELAY_FRAMES) begin
      delay_word = DELAY_MAX;
    end else begin
      delay_word = accumulator[40:9];
    end
  end

  assign band_slices = product_index[3] ? 4'b1100 : 4'b0011;

  // The port holds zero between writes, so its gate opens for a write and
  // for the cycle after it, which clears the port again.
  logic shadow_load;
  logic shadow_clk;

  assign shadow_load = (product_kind == KIND_RATE) | (product_kind == KIND_HIGH)
                     | write_rate | write_delay;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load | (mdl_write != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      mdl_write <= '0;
      mdl_addr  <= '0;
      mdl_wdata <= '0;
    end else if (product_kind == KIND_RATE) begin
      mdl_write <= band_slices;
      mdl_addr  <= {2'b10, product_index[2:0]};
      mdl_wdata <= product[47:16];
    end else if (product_kind == KIND_HIGH) begin
      mdl_write <= band_slices;
      mdl_addr  <= {2'b01, product_index[2:0]};
      mdl_wdata <= low_phase + {product[15:0], 16'd0};
    end else if (write_rate) begin
      mdl_write <= 4'b1111;
      mdl_addr  <= 5'd1;
      mdl_wdata <= {{9{rho_value[31]}}, rho_value[31:9]};
    end else if (write_delay) begin
      mdl_write <= 4'b1111;
      mdl_addr  <= 5'd0;
      mdl_wdata <= delay_word;
    end else begin
      mdl_write <= '0;
      mdl_addr  <= '0;
      mdl_wdata <= '0;
    end
  end

  // --------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------

  // Written without implication operators, which the synthesis front
  // end does not accept
  a_q_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !(busy && step == STEP_QU - 6'd1) || (product_kind == KIND_P1));

  a_no_write_clash: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_rate || write_delay)
      || (product_kind != KIND_RATE && product_kind != KIND_HIGH));

endmodule
