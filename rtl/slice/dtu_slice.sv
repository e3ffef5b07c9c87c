// ----------------------------------------------------------------------
// dtu_slice.sv
// One delay and fringe-tracking channelizer slice
// ----------------------------------------------------------------------

module dtu_slice #(
  parameter int TAPS = 3
) (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        frame_valid,
  output logic [31:0] frame_data,
  input  logic        mdl_write,
  input  logic [4:0]  mdl_addr,
  input  logic [31:0] mdl_wdata,
  input  logic        mdl_commit,
  input  logic        mdl_epoch,
  input  logic [9:0]  cfg_threshold,
  output logic        sts_frame_start,
  output logic        sts_frame_zero,
  output logic        sts_epoch_valid,
  output logic [2:0]  sts_epoch_offset,
  output logic        sts_saturation,
  output logic        sts_strobe_error,
  output logic        sts_zero_frame,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------
  // Test control
  // --------------------------------------------------------------------

  // Gates open during shift only, so that capture in test mode runs the
  // gate enables as in function, as at the top. The chains are stitched by
  // the flow.
  logic test_enable;

  assign test_enable = scan_en;
  assign scan_out    = 8'd0;

  // --------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------

  logic        sample_valid;
  logic [15:0] sample_data;
  logic        model_write;
  logic [4:0]  model_address;
  logic [31:0] model_data;
  logic        model_commit;
  logic        model_epoch;
  logic [9:0]  threshold;

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      sample_valid  <= 1'b0;
      model_write   <= 1'b0;
      model_commit  <= 1'b0;
      model_epoch   <= 1'b0;
      threshold     <= '0;
    end else begin
      sample_valid  <= smp_valid;
      model_write   <= mdl_write;
      model_commit  <= mdl_commit;
      model_epoch   <= mdl_epoch;
      threshold     <= cfg_threshold;
    end
  end

  // Sample and model data are used only with their strobes, so their
  // registers are clocked only with them.
  logic sample_clk;
  logic model_clk;

  clock_gate u_sample_gate (
    .clk         (clk_dsp),
    .enable      (smp_valid),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      sample_data <= '0;
    end else begin
      sample_data <= smp_data;
    end
  end

  clock_gate u_model_gate (
    .clk         (clk_dsp),
    .enable      (mdl_write),
    .test_enable (test_enable),
    .gated_clk   (model_clk)
  );

  always_ff @(posedge model_clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      model_address <= '0;
      model_data    <= '0;
    end else begin
      model_address <= mdl_addr;
      model_data    <= mdl_wdata;
    end
  end

  // --------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------

  logic        sample_accept;
  logic        frame_accept;
  logic [11:0] frame_fraction;
  logic [79:0] frame_phase;
  logic        frame_zero;
  logic        read_slot;
  logic        read_last;
  logic        read_enable;
  logic [9:0]  read_frame;

  slice_control u_control (
    .clk              (clk_dsp),
    .rst_n            (rst_dsp_n),
    .test_enable      (test_enable),
    .sample_valid     (sample_valid),
    .sample_accept    (sample_accept),
    .frame_accept     (frame_accept),
    .model_write      (model_write),
    .model_address    (model_address),
    .model_data       (model_data),
    .model_commit     (model_commit),
    .model_epoch      (model_epoch),
    .frame_fraction   (frame_fraction),
    .frame_phase      (frame_phase),
    .frame_zero       (frame_zero),
    .read_slot        (read_slot),
    .read_last        (read_last),
    .read_enable      (read_enable),
    .read_frame       (read_frame),
    .sts_frame_start  (sts_frame_start),
    .sts_frame_zero   (sts_frame_zero),
    .sts_epoch_valid  (sts_epoch_valid),
    .sts_epoch_offset (sts_epoch_offset),
    .sts_strobe_error (sts_strobe_error)
  );

  // --------------------------------------------------------------------
  // Channelizer
  // --------------------------------------------------------------------

  logic               branch_valid;
  logic [2:0]         branch_index;
  logic signed [11:0] branch_i;
  logic signed [11:0] branch_q;
  logic               branch_saturated;
  logic               spectrum_ready;
  logic [127:0]       spectrum;

  polyphase_filter #(.TAPS(TAPS)) u_filter (
    .clk              (clk_dsp),
    .rst_n            (rst_dsp_n),
    .test_enable      (test_enable),
    .sample_accept    (sample_accept),
    .frame_accept     (frame_accept),
    .sample_data      (sample_data),
    .branch_valid     (branch_valid),
    .branch_index     (branch_index),
    .branch_i         (branch_i),
    .branch_q         (branch_q),
    .branch_saturated (branch_saturated)
  );

  fft8 u_fft (
    .clk             (clk_dsp),
    .rst_n           (rst_dsp_n),
    .test_enable     (test_enable),
    .input_valid     (branch_valid),
    .input_index     (branch_index),
    .input_i         (branch_i),
    .input_q         (branch_q),
    .input_saturated (branch_saturated),
    .frame_ready     (spectrum_ready),
    .frame_data      (spectrum),
    .saturation      (sts_saturation)
  );

  // --------------------------------------------------------------------
  // Frame buffer
  // --------------------------------------------------------------------

  logic         memory_read;
  logic         memory_write;
  logic [8:0]   memory_address;
  logic         window_shift;
  logic         window_valid;
  logic         window_ready;
  logic [127:0] window_data;

  frame_writer u_writer (
    .clk            (clk_dsp),
    .rst_n          (rst_dsp_n),
    .write_request  (spectrum_ready),
    .read_slot      (read_slot),
    .read_last      (read_last),
    .read_enable    (read_enable),
    .read_frame     (read_frame),
    .memory_read    (memory_read),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .window_shift   (window_shift),
    .window_valid   (window_valid),
    .window_ready   (window_ready)
  );

  delay_buffer u_buffer (
    .clk            (clk_dsp),
    .rst_n          (rst_dsp_n),
    .test_enable    (test_enable),
    .memory_read    (memory_read),
    .memory_write   (memory_write),
    .memory_address (memory_address),
    .write_load     (spectrum_ready),
    .write_data     (spectrum),
    .read_data      (window_data)
  );

  // --------------------------------------------------------------------
  // Delay, rotation and requantization
  // --------------------------------------------------------------------

  logic               frame_lead;
  logic               sample_out_valid;
  logic               sample_quadrature;
  logic               sample_last;
  logic               sample_zero;
  logic signed [9:0]  sample_value;
  logic               rotated_valid;
  logic               rotated_quadrature;
  logic               rotated_last;
  logic               rotated_zero;
  logic signed [11:0] rotated_value;

  farrow_interpolator u_interpolator (
    .clk               (clk_dsp),
    .rst_n             (rst_dsp_n),
    .test_enable       (test_enable),
    .window_shift      (window_shift),
    .window_valid      (window_valid),
    .window_ready      (window_ready),
    .window_data       (window_data),
    .frame_fraction    (frame_fraction),
    .frame_zero        (frame_zero),
    .frame_lead        (frame_lead),
    .sample_valid      (sample_out_valid),
    .sample_quadrature (sample_quadrature),
    .sample_last       (sample_last),
    .sample_zero       (sample_zero),
    .sample_value      (sample_value)
  );

  phase_rotator u_rotator (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_n),
    .test_enable        (test_enable),
    .frame_lead         (frame_lead),
    .frame_phase        (frame_phase),
    .sample_valid       (sample_out_valid),
    .sample_quadrature  (sample_quadrature),
    .sample_last        (sample_last),
    .sample_zero        (sample_zero),
    .sample_value       (sample_value),
    .rotated_valid      (rotated_valid),
    .rotated_quadrature (rotated_quadrature),
    .rotated_last       (rotated_last),
    .rotated_zero       (rotated_zero),
    .rotated_value      (rotated_value)
  );

  requantizer u_requantizer (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_n),
    .test_enable        (test_enable),
    .threshold          (threshold),
    .rotated_valid      (rotated_valid),
    .rotated_quadrature (rotated_quadrature),
    .rotated_last       (rotated_last),
    .rotated_zero       (rotated_zero),
    .rotated_value      (rotated_value),
    .frame_valid        (frame_valid),
    .frame_data         (frame_data),
    .sts_zero_frame     (sts_zero_frame)
  );

endmodule
