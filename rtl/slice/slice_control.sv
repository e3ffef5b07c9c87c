// ----------------------------------------------------------------------
// slice_control.sv
// Sample strobes, frame timing, delay and phase state
// ----------------------------------------------------------------------

module slice_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        sample_valid,
  output logic        sample_accept,
  output logic        frame_accept,

  input  logic        model_write,
  input  logic [4:0]  model_address,
  input  logic [31:0] model_data,
  input  logic        model_commit,
  input  logic        model_epoch,

  output logic [11:0] frame_fraction,
  output logic [79:0] frame_phase,
  output logic        frame_zero,

  output logic        read_slot,
  output logic        read_last,
  output logic        read_enable,
  output logic [9:0]  read_frame,

  output logic        sts_frame_start,
  output logic        sts_frame_zero,
  output logic        sts_epoch_valid,
  output logic [2:0]  sts_epoch_offset,
  output logic        sts_strobe_error
);

  localparam logic [31:0] DELAY_MAX = 32'hFE7F_FFFF;

  // --------------------------------------------------------------------
  // Sample acceptance
  // --------------------------------------------------------------------

  logic [1:0] holdoff;
  logic [2:0] sample_index;
  logic       accept_delayed;

  assign sample_accept = sample_valid & (holdoff == 2'd0);
  assign frame_accept  = sample_accept & (sample_index == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff          <= '0;
      sample_index     <= '0;
      accept_delayed   <= 1'b0;
      sts_strobe_error <= 1'b0;
    end else begin
      if (sample_accept) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end

      if (frame_accept) begin
        sample_index <= '0;
      end else if (sample_accept) begin
        sample_index <= sample_index + 3'd1;
      end

      accept_delayed   <= sample_accept;
      sts_strobe_error <= sample_valid & (holdoff != 2'd0);
    end
  end

  // --------------------------------------------------------------------
  // Epoch and frame zero
  // --------------------------------------------------------------------

  // model_epoch is registered two edges after the top port sampled the
  // strobe, so the samples taken before that edge are the current count
  // less the sample accepted on the edge in between.
  logic       first_sample_seen;
  logic       frame_zero_start;
  logic [2:0] samples_before_epoch;
  logic [2:0] epoch_offset_now;
  logic [2:0] epoch_offset_pending;
  logic       epoch_armed;
  logic       frame_zero_pending;

  assign first_sample_seen = accept_delayed & (sample_index == 3'd1);
  assign frame_zero_start  = first_sample_seen & (epoch_armed | model_epoch);

  always_comb begin
    if (accept_delayed && sample_index == 3'd0) begin
      samples_before_epoch = 3'd5;
    end else begin
      samples_before_epoch = sample_index - {2'b00, accept_delayed};
    end

    if (samples_before_epoch == 3'd0) begin
      epoch_offset_now = 3'd0;
    end else begin
      epoch_offset_now = 3'd6 - samples_before_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_offset_pending <= '0;
      epoch_armed          <= 1'b0;
      frame_zero_pending   <= 1'b0;
      sts_epoch_valid      <= 1'b0;
      sts_epoch_offset     <= '0;
    end else begin
      if (model_epoch) begin
        epoch_offset_pending <= epoch_offset_now;
      end

      epoch_armed <= (epoch_armed | model_epoch) & ~frame_zero_start;

      if (frame_zero_start) begin
        frame_zero_pending <= 1'b1;
      end else if (model_epoch || frame_accept) begin
        frame_zero_pending <= 1'b0;
      end

      sts_epoch_valid <= frame_zero_start;

      if (frame_zero_start) begin
        sts_epoch_offset <= model_epoch ? epoch_offset_now : epoch_offset_pending;
      end
    end
  end

  // --------------------------------------------------------------------
  // Frame timing chain
  // --------------------------------------------------------------------

  logic [4:0] first_count;
  logic [4:0] second_count;
  logic [4:0] third_count;
  logic [4:0] last_count;
  logic       first_tag;
  logic       second_tag;
  logic       third_tag;
  logic       last_tag;
  logic       frame_start_strobe;
  logic       snapshot_strobe;
  logic       first_slot;
  logic       second_slot;

  // A later epoch ends the time line, so the frame zero tag of a frame
  // already in the chain is dropped.
  frame_timer #(.LENGTH(18)) u_first_timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (frame_accept),
    .cancel  (model_epoch),
    .tag_in  (frame_zero_pending),
    .count   (first_count),
    .tag_out (first_tag)
  );

  frame_timer #(.LENGTH(18)) u_second_timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (first_count == 5'd18),
    .cancel  (model_epoch),
    .tag_in  (first_tag),
    .count   (second_count),
    .tag_out (second_tag)
  );

  frame_timer #(.LENGTH(18)) u_third_timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (second_count == 5'd18),
    .cancel  (model_epoch),
    .tag_in  (second_tag),
    .count   (third_count),
    .tag_out (third_tag)
  );

  frame_timer #(.LENGTH(17)) u_last_timer (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (third_count == 5'd18),
    .cancel  (model_epoch),
    .tag_in  (third_tag),
    .count   (last_count),
    .tag_out (last_tag)
  );

  assign frame_start_strobe = (last_count == 5'd10);
  assign snapshot_strobe    = (last_count == 5'd15);
  assign first_slot         = (last_count == 5'd16);
  assign second_slot        = (last_count == 5'd17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_frame_start <= 1'b0;
      sts_frame_zero  <= 1'b0;
    end else begin
      sts_frame_start <= frame_start_strobe;
      sts_frame_zero  <= frame_start_strobe & last_tag & ~model_epoch;
    end
  end

  // --------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------

  // Each shadow word has its own gate, so a model write clocks one word
  logic [31:0] delay_shadow;
  logic [31:0] delay_rate_shadow;
  logic [31:0] phase_shadow [8];
  logic [31:0] phase_rate_shadow [8];
  logic [31:0] shadow_word [18];
  logic [4:0]  shadow_address [18];

  for (genvar word = 0; word < 18; word++) begin : g_shadow
    logic        shadow_load;
    logic        shadow_clk;
    logic [31:0] shadow;

    assign shadow_address[word] = (word < 2) ? 5'(word) : 5'(word + 6);
    assign shadow_load          = model_write & (model_address == shadow_address[word]);

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_load),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= '0;
      end else if (shadow_load) begin
        shadow <= model_data;
      end
    end

    assign shadow_word[word] = shadow;
  end

  assign delay_shadow      = shadow_word[0];
  assign delay_rate_shadow = shadow_word[1];

  for (genvar index = 0; index < 8; index++) begin : g_shadow_names
    assign phase_shadow[index]      = shadow_word[2 + index];
    assign phase_rate_shadow[index] = shadow_word[10 + index];
  end

  // --------------------------------------------------------------------
  // Delay and phase accumulators
  // --------------------------------------------------------------------

  // Phases advance through one shared adder, subchannel k in the k-th of
  // the eight cycles from the snapshot strobe on, so each phase register
  // is clocked once a frame. The rates change only at a commit.
  logic        rate_clk;
  logic        delay_clk;
  logic [2:0]  advance_count;
  logic        advance;
  logic [31:0] delay;
  logic [31:0] delay_rate;
  logic [31:0] phase [8];
  logic [31:0] phase_rate [8];
  logic [31:0] phase_sum;
  logic [33:0] delay_sum;
  logic [31:0] delay_advanced;
  logic [31:0] delay_loaded;

  assign advance   = snapshot_strobe | (advance_count != 3'd0);
  assign phase_sum = phase[advance_count] + phase_rate[advance_count];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_count <= '0;
    end else if (snapshot_strobe) begin
      advance_count <= 3'd1;
    end else if (advance_count != 3'd0) begin
      advance_count <= advance_count + 3'd1;
    end
  end

  // Clamp in exact arithmetic
  always_comb begin
    delay_sum = {2'b00, delay} + {{2{delay_rate[31]}}, delay_rate};

    if (delay_sum[33]) begin
      delay_advanced = '0;
    end else if (delay_sum > {2'b00, DELAY_MAX}) begin
      delay_advanced = DELAY_MAX;
    end else begin
      delay_advanced = delay_sum[31:0];
    end

    if (delay_shadow > DELAY_MAX) begin
      delay_loaded = DELAY_MAX;
    end else begin
      delay_loaded = delay_shadow;
    end
  end

  // Rates
  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (model_commit),
    .test_enable (test_enable),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_rate <= '0;
      for (int index = 0; index < 8; index++) begin
        phase_rate[index] <= '0;
      end
    end else if (model_commit) begin
      delay_rate <= delay_rate_shadow;
      for (int index = 0; index < 8; index++) begin
        phase_rate[index] <= phase_rate_shadow[index];
      end
    end
  end

  // Delay
  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (model_commit | snapshot_strobe),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (model_commit) begin
      delay <= delay_loaded;
    end else if (snapshot_strobe) begin
      delay <= delay_advanced;
    end
  end

  // Phases
  for (genvar index = 0; index < 8; index++) begin : g_phase
    logic        phase_step;
    logic        phase_clk;
    logic [31:0] phase_value;

    assign phase_step = advance & (advance_count == 3'(index));

    clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (model_commit | phase_step),
      .test_enable (test_enable),
      .gated_clk   (phase_clk)
    );

    always_ff @(posedge phase_clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_value <= '0;
      end else if (model_commit) begin
        phase_value <= phase_shadow[index];
      end else if (phase_step) begin
        phase_value <= phase_sum;
      end
    end

    assign phase[index] = phase_value;
  end

  // --------------------------------------------------------------------
  // Frame snapshot
  // --------------------------------------------------------------------

  logic       snapshot_clk;
  logic [9:0] output_frame;
  logic [9:0] frame_target;
  logic [9:0] frame_step;
  logic [9:0] window_high;
  logic [9:0] target_now;

  assign target_now = output_frame + 10'd1 - {1'b0, delay[31:23]};

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_strobe),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_frame   <= '0;
      frame_target   <= '0;
      frame_step     <= '0;
      frame_fraction <= '0;
      frame_phase    <= '0;
    end else if (snapshot_strobe) begin
      output_frame   <= output_frame + 10'd1;
      frame_target   <= target_now;
      frame_step     <= target_now - window_high;
      frame_fraction <= delay[22:11];
      for (int index = 0; index < 8; index++) begin
        frame_phase[10*index +: 10] <= phase[index][31:22];
      end
    end
  end

  // --------------------------------------------------------------------
  // Window bookkeeping and read requests
  // --------------------------------------------------------------------

  logic       step_zero;
  logic       step_one;
  logic       step_two;
  logic [2:0] window_count;
  logic [2:0] count_next;
  logic       second_read_enable;

  assign step_zero = (frame_step == 10'd0);
  assign step_one  = (frame_step == 10'd1);
  assign step_two  = (frame_step == 10'd2);

  always_comb begin
    if (step_zero) begin
      count_next = window_count;
    end else if (step_one) begin
      count_next = (window_count >= 3'd3) ? 3'd4 : window_count + 3'd1;
    end else if (step_two) begin
      count_next = (window_count >= 3'd2) ? 3'd4 : window_count + 3'd2;
    end else begin
      count_next = 3'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_high        <= '1;
      window_count       <= '0;
      frame_zero         <= 1'b0;
      second_read_enable <= 1'b0;
    end else if (first_slot) begin
      window_high        <= frame_target;
      window_count       <= count_next;
      frame_zero         <= (count_next != 3'd4);
      second_read_enable <= ~(step_zero | step_one);
    end
  end

  assign read_slot   = first_slot | second_slot;
  assign read_last   = second_slot;
  assign read_enable = first_slot ? ~step_zero : (second_slot & second_read_enable);
  assign read_frame  = (first_slot && !step_one) ? frame_target - 10'd1 : frame_target;

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  commit_before_snapshot: assert property (
    @(posedge clk) disable iff (!rst_n) model_commit |=> snapshot_strobe
  );

  commit_outside_advance: assert property (
    @(posedge clk) disable iff (!rst_n) model_commit |-> !advance
  );

endmodule
