// ----------------------------------------------------------------------
// model_broadcast.sv
// Epoch, model frame count, evaluation starts and commits
// ----------------------------------------------------------------------

module model_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        epoch_strobe,
  input  logic        frame_start,
  input  logic        frame_zero,
  input  logic        epoch_valid,
  input  logic [2:0]  epoch_offset_in,

  input  logic        model_enable,
  input  logic [15:0] interval_frames,
  input  logic        evaluating,

  output logic        mdl_epoch,
  output logic        mdl_commit,

  output logic        evaluation_start,
  output logic        evaluation_abort,
  output logic [31:0] evaluation_frame,
  output logic [2:0]  evaluation_offset,

  output logic [31:0] interval_count,
  output logic [2:0]  epoch_offset,
  output logic        model_running
);

  localparam logic [15:0] INTERVAL_MIN = 16'd8;

  // --------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------

  logic       epoch_seen;
  logic       flag_start;
  logic       flag_zero;
  logic       flag_epoch_valid;
  logic [2:0] flag_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_seen       <= 1'b0;
      mdl_epoch        <= 1'b0;
      flag_start       <= 1'b0;
      flag_zero        <= 1'b0;
      flag_epoch_valid <= 1'b0;
      flag_offset      <= '0;
    end else begin
      epoch_seen       <= epoch_strobe;
      mdl_epoch        <= epoch_seen;
      flag_start       <= frame_start;
      flag_zero        <= frame_zero;
      flag_epoch_valid <= epoch_valid;
      flag_offset      <= epoch_offset_in;
    end
  end

  assign evaluation_abort = epoch_seen;

  // --------------------------------------------------------------------
  // Model frame count
  // --------------------------------------------------------------------

  logic [31:0] next_frame;
  logic [31:0] this_frame;
  logic        timeline_valid;

  logic [31:0] frame_plus_one;

  assign this_frame = flag_zero ? 32'd0 : next_frame;

  // A prefix incrementer, because the carry chain mapped as a ripple
  // missed the period once placed.
  prefix_adder #(
    .WIDTH (32)
  ) u_frame_incrementer (
    .a         (next_frame),
    .b         (32'd0),
    .carry_in  (1'b1),
    .sum       (frame_plus_one),
    .carry_out ()
  );

  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (flag_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_frame <= '0;
    end else begin
      next_frame <= flag_zero ? 32'd1 : frame_plus_one;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline_valid <= 1'b0;
    end else if (epoch_seen) begin
      timeline_valid <= 1'b0;
    end else if (flag_start && flag_zero) begin
      timeline_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Evaluation start and commit
  // --------------------------------------------------------------------

  logic [15:0] interval_length;
  logic [31:0] target_frame;
  logic        armed;
  logic        commit_next;

  assign interval_length = (interval_frames < INTERVAL_MIN) ? INTERVAL_MIN : interval_frames;

  assign evaluation_start  = model_enable & ~epoch_seen & (flag_epoch_valid | mdl_commit);
  assign evaluation_frame  = flag_epoch_valid ? 32'd0 : target_frame + {16'd0, interval_length};
  assign evaluation_offset = flag_epoch_valid ? flag_offset : epoch_offset;

  // Clearing MODEL_ENABLE drops a pending interval, so the slices keep
  // the values they have.
  assign commit_next = flag_start
                     & armed
                     & model_enable
                     & (flag_zero | timeline_valid)
                     & (this_frame == target_frame)
                     & ~epoch_seen;

  logic target_clk;

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (evaluation_start),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_frame <= '0;
    end else begin
      target_frame <= evaluation_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed      <= 1'b0;
      mdl_commit <= 1'b0;
    end else begin
      mdl_commit <= commit_next;

      if (evaluation_start) begin
        armed <= 1'b1;
      end else if (epoch_seen || commit_next || !model_enable) begin
        armed <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------

  logic        interval_clk;
  logic [31:0] interval_plus_one;

  // A prefix incrementer, as for the frame count, because the ripple
  // carry missed the period by 1.2 ns once placed.
  prefix_adder #(
    .WIDTH (32)
  ) u_interval_incrementer (
    .a         (interval_count),
    .b         (32'd0),
    .carry_in  (1'b1),
    .sum       (interval_plus_one),
    .carry_out ()
  );

  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (epoch_seen | mdl_commit),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (epoch_seen) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_plus_one;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_offset  <= '0;
      model_running <= 1'b0;
    end else begin
      if (flag_epoch_valid) begin
        epoch_offset <= flag_offset;
      end

      // Running from the first epoch that starts an evaluation
      if (!model_enable) begin
        model_running <= 1'b0;
      end else if (flag_epoch_valid) begin
        model_running <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  a_evaluation_done_at_commit: assert property (@(posedge clk) disable iff (!rst_n)
    !commit_next || !evaluating);

endmodule
