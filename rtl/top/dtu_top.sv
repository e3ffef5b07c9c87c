// ----------------------------------------------------------------------
// dtu_top.sv
// Meiktila-DTU top level
// ----------------------------------------------------------------------

module dtu_top (
  input  logic        clk_dsp,
  input  logic        clk_reg,
  input  logic        rst_dsp_n,
  input  logic        rst_reg_n,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        epoch_strobe,
  output logic        pkt_valid,
  output logic [31:0] pkt_data,
  output logic [1:0]  pkt_slice,
  input  logic        pkt_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Bits 38 to 32 reach the top's chains only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [38:0] scan_out
);

  localparam int CONTROL_WIDTH = 32;
  localparam int COMMAND_WIDTH = 76;
  localparam int STATUS_WIDTH  = 262;

  localparam logic [CONTROL_WIDTH-1:0] CONTROL_RESET = {
    1'b0,
    16'd16,
    5'd0,
    10'd64
  };

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  logic [3:0] slice_rst_n;
  logic       reg_rst_n;
  // The table banks' enable and write flops take the table reset
  // synchronously, and the control copy's clock gate samples it.
  /* verilator lint_off SYNCASYNCNET */
  logic       table_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic       host_rst_n;
  logic       running_rst_n;
  logic       dsp_running_synced;

  // Clock gate enables and the assertions' disable iff sample the DSP
  // reset, which lint reports as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  logic       dsp_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_distribution u_reset_distribution (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .reg_rst_n   (reg_rst_n),
    .scan_mode   (scan_mode),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (dsp_rst_n),
    .table_rst_n (table_rst_n),
    .host_rst_n  (host_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n)
  );

  // The DSP reset clears the register port's running flag at once, and
  // only its release goes through the synchronizer, so the port sees no
  // request from the moment rst_dsp_n falls.
  assign running_rst_n = reg_rst_n & dsp_rst_n;

  reset_sync u_running_sync (
    .clk       (clk_reg),
    .rst_n_in  (running_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (dsp_running_synced)
  );

  // --------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------

  logic [3:0]   frame_valid;
  logic [127:0] frame_data;
  logic [3:0]   mdl_write;
  logic [4:0]   mdl_addr;
  logic [31:0]  mdl_wdata;
  logic         mdl_commit;
  logic         mdl_epoch;
  logic [9:0]   dsp_threshold;
  logic [3:0]   sts_saturation;

  // The top follows slice 0's frame flags, epoch and pulses only, so
  // the other slices' copies stay unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   sts_frame_start;
  logic [3:0]   sts_frame_zero;
  logic [3:0]   sts_epoch_valid;
  logic [11:0]  sts_epoch_offset;
  logic [3:0]   sts_strobe_error;
  logic [3:0]   sts_zero_frame;
  logic         control_load;
  logic         status_start;
  logic         status_done;
  /* verilator lint_on UNUSEDSIGNAL */

  dtu_slice u_slice0 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (slice_rst_n[0]),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data[15:0]),
    .frame_valid      (frame_valid[0]),
    .frame_data       (frame_data[31:0]),
    .mdl_write        (mdl_write[0]),
    .mdl_addr         (mdl_addr),
    .mdl_wdata        (mdl_wdata),
    .mdl_commit       (mdl_commit),
    .mdl_epoch        (mdl_epoch),
    .cfg_threshold    (dsp_threshold),
    .sts_frame_start  (sts_frame_start[0]),
    .sts_frame_zero   (sts_frame_zero[0]),
    .sts_epoch_valid  (sts_epoch_valid[0]),
    .sts_epoch_offset (sts_epoch_offset[2:0]),
    .sts_saturation   (sts_saturation[0]),
    .sts_strobe_error (sts_strobe_error[0]),
    .sts_zero_frame   (sts_zero_frame[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  dtu_slice u_slice1 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (slice_rst_n[1]),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data[31:16]),
    .frame_valid      (frame_valid[1]),
    .frame_data       (frame_data[63:32]),
    .mdl_write        (mdl_write[1]),
    .mdl_addr         (mdl_addr),
    .mdl_wdata        (mdl_wdata),
    .mdl_commit       (mdl_commit),
    .mdl_epoch        (mdl_epoch),
    .cfg_threshold    (dsp_threshold),
    .sts_frame_start  (sts_frame_start[1]),
    .sts_frame_zero   (sts_frame_zero[1]),
    .sts_epoch_valid  (sts_epoch_valid[1]),
    .sts_epoch_offset (sts_epoch_offset[5:3]),
    .sts_saturation   (sts_saturation[1]),
    .sts_strobe_error (sts_strobe_error[1]),
    .sts_zero_frame   (sts_zero_frame[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  dtu_slice u_slice2 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (slice_rst_n[2]),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data[47:32]),
    .frame_valid      (frame_valid[2]),
    .frame_data       (frame_data[95:64]),
    .mdl_write        (mdl_write[2]),
    .mdl_addr         (mdl_addr),
    .mdl_wdata        (mdl_wdata),
    .mdl_commit       (mdl_commit),
    .mdl_epoch        (mdl_epoch),
    .cfg_threshold    (dsp_threshold),
    .sts_frame_start  (sts_frame_start[2]),
    .sts_frame_zero   (sts_frame_zero[2]),
    .sts_epoch_valid  (sts_epoch_valid[2]),
    .sts_epoch_offset (sts_epoch_offset[8:6]),
    .sts_saturation   (sts_saturation[2]),
    .sts_strobe_error (sts_strobe_error[2]),
    .sts_zero_frame   (sts_zero_frame[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  dtu_slice u_slice3 (
    .clk_dsp          (clk_dsp),
    .rst_dsp_n        (slice_rst_n[3]),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data[63:48]),
    .frame_valid      (frame_valid[3]),
    .frame_data       (frame_data[127:96]),
    .mdl_write        (mdl_write[3]),
    .mdl_addr         (mdl_addr),
    .mdl_wdata        (mdl_wdata),
    .mdl_commit       (mdl_commit),
    .mdl_epoch        (mdl_epoch),
    .cfg_threshold    (dsp_threshold),
    .sts_frame_start  (sts_frame_start[3]),
    .sts_frame_zero   (sts_frame_zero[3]),
    .sts_epoch_valid  (sts_epoch_valid[3]),
    .sts_epoch_offset (sts_epoch_offset[11:9]),
    .sts_saturation   (sts_saturation[3]),
    .sts_strobe_error (sts_strobe_error[3]),
    .sts_zero_frame   (sts_zero_frame[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[38:32] = '0;

  // --------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------

  logic        control_start;
  logic        control_done;
  logic        status_load;
  logic        model_enable;
  logic [15:0] interval_frames;
  logic [4:0]  active_record;
  logic [9:0]  threshold;
  logic [9:0]  table_addr;
  logic [31:0] table_wdata_lo;
  logic [31:0] table_wdata_hi;
  logic        table_tag;
  logic        table_write;
  logic        reg_table_done_tag;
  logic        reg_model_running;
  logic        reg_evaluating;
  logic [63:0] reg_table_rdata;
  logic [31:0] reg_frame_count;
  logic [31:0] reg_interval_count;
  logic [31:0] reg_drop_count;
  logic [31:0] reg_saturation_count;
  logic [31:0] reg_strobe_error_count;
  logic [31:0] reg_zero_frame_count;
  logic [2:0]  reg_epoch_offset;

  register_file u_register_file (
    .clk                (clk_reg),
    .rst_n              (reg_rst_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .dsp_running_synced (dsp_running_synced),
    .control_start      (control_start),
    .control_done       (control_done),
    .status_load        (status_load),
    .model_enable       (model_enable),
    .interval_frames    (interval_frames),
    .active_record      (active_record),
    .threshold          (threshold),
    .table_addr         (table_addr),
    .table_wdata_lo     (table_wdata_lo),
    .table_wdata_hi     (table_wdata_hi),
    .table_tag          (table_tag),
    .table_write        (table_write),
    .table_done_tag     (reg_table_done_tag),
    .model_running      (reg_model_running),
    .evaluating         (reg_evaluating),
    .table_rdata        (reg_table_rdata),
    .frame_count        (reg_frame_count),
    .interval_count     (reg_interval_count),
    .drop_count         (reg_drop_count),
    .saturation_count   (reg_saturation_count),
    .strobe_error_count (reg_strobe_error_count),
    .zero_frame_count   (reg_zero_frame_count),
    .epoch_offset       (reg_epoch_offset)
  );

  // --------------------------------------------------------------------
  // Control crossing
  // --------------------------------------------------------------------

  // All eight control registers cross as one set, so host writes reach
  // clk_dsp in the order written. The row command bits are held bits
  // that only the host reset clears, so a DSP reset alone leaves the
  // table's copy of TAG and its arguments as they were. The clk_dsp side
  // takes the table's DSP reset, which asserts just after an edge, so the
  // reset never cuts short a load of the held bits.
  logic [CONTROL_WIDTH-1:0] control_set;
  logic [COMMAND_WIDTH-1:0] command_set;
  logic [CONTROL_WIDTH-1:0] dsp_control_set;
  logic [COMMAND_WIDTH-1:0] dsp_command_set;
  logic                     dsp_model_enable;
  logic [15:0]              dsp_interval_frames;
  logic [4:0]               dsp_active_record;
  logic [9:0]               dsp_table_addr;
  logic [31:0]              dsp_table_wdata_lo;
  logic [31:0]              dsp_table_wdata_hi;
  logic                     dsp_table_tag;
  logic                     dsp_table_write;

  assign control_set = {
    model_enable,
    interval_frames,
    active_record,
    threshold
  };

  assign command_set = {
    table_addr,
    table_wdata_hi,
    table_wdata_lo,
    table_write,
    table_tag
  };

  handshake_crossing #(
    .WIDTH       (COMMAND_WIDTH + CONTROL_WIDTH),
    .RESET_VALUE ({{COMMAND_WIDTH{1'b0}}, CONTROL_RESET}),
    .HELD_WIDTH  (COMMAND_WIDTH)
  ) u_control_crossing (
    .scan_en           (scan_en),
    .source_clk        (clk_reg),
    .source_rst_n      (reg_rst_n),
    .source_allow      (dsp_running_synced),
    .source_data       ({command_set, control_set}),
    .source_start      (control_start),
    .source_done       (control_done),
    .target_clk        (clk_dsp),
    .target_rst_n      (table_rst_n),
    .target_held_rst_n (host_rst_n),
    .target_data       ({dsp_command_set, dsp_control_set}),
    .target_load       (control_load)
  );

  assign {
    dsp_model_enable,
    dsp_interval_frames,
    dsp_active_record,
    dsp_threshold
  } = dsp_control_set;

  assign {
    dsp_table_addr,
    dsp_table_wdata_hi,
    dsp_table_wdata_lo,
    dsp_table_write,
    dsp_table_tag
  } = dsp_command_set;

  // --------------------------------------------------------------------
  // Delay-model table
  // --------------------------------------------------------------------

  logic        table_done_tag;
  logic [63:0] table_rdata;
  logic        evaluator_read;
  logic [9:0]  evaluator_row;
  logic        evaluator_lock;
  logic        evaluator_bank;
  logic [63:0] evaluator_data;

  model_table u_model_table (
    .clk            (clk_dsp),
    .rst_n          (table_rst_n),
    .host_rst_n     (host_rst_n),
    .scan_en        (scan_en),
    .command_tag    (dsp_table_tag),
    .command_write  (dsp_table_write),
    .command_addr   (dsp_table_addr),
    .command_wdata  ({dsp_table_wdata_hi, dsp_table_wdata_lo}),
    .done_tag       (table_done_tag),
    .read_result    (table_rdata),
    .evaluator_read (evaluator_read),
    .evaluator_row  (evaluator_row),
    .evaluator_lock (evaluator_lock),
    .evaluator_bank (evaluator_bank),
    .evaluator_data (evaluator_data)
  );

  // --------------------------------------------------------------------
  // Model evaluation and broadcast
  // --------------------------------------------------------------------

  logic        evaluation_start;
  logic        evaluation_abort;
  logic [31:0] evaluation_frame;
  logic [2:0]  evaluation_offset;
  logic        evaluating;
  logic [31:0] interval_count;
  logic [2:0]  epoch_offset;
  logic        model_running;

  model_evaluator u_model_evaluator (
    .clk            (clk_dsp),
    .rst_n          (table_rst_n),
    .scan_en        (scan_en),
    .start          (evaluation_start),
    .abort          (evaluation_abort),
    .interval_frame (evaluation_frame),
    .epoch_offset   (evaluation_offset),
    .active_record  (dsp_active_record),
    .busy           (evaluating),
    .table_read     (evaluator_read),
    .table_row      (evaluator_row),
    .table_lock     (evaluator_lock),
    .table_bank     (evaluator_bank),
    .table_data     (evaluator_data),
    .mdl_write      (mdl_write),
    .mdl_addr       (mdl_addr),
    .mdl_wdata      (mdl_wdata)
  );

  model_broadcast u_model_broadcast (
    .clk               (clk_dsp),
    .rst_n             (dsp_rst_n),
    .scan_en           (scan_en),
    .epoch_strobe      (epoch_strobe),
    .frame_start       (sts_frame_start[0]),
    .frame_zero        (sts_frame_zero[0]),
    .epoch_valid       (sts_epoch_valid[0]),
    .epoch_offset_in   (sts_epoch_offset[2:0]),
    .model_enable      (dsp_model_enable),
    .interval_frames   (dsp_interval_frames),
    .evaluating        (evaluating),
    .mdl_epoch         (mdl_epoch),
    .mdl_commit        (mdl_commit),
    .evaluation_start  (evaluation_start),
    .evaluation_abort  (evaluation_abort),
    .evaluation_frame  (evaluation_frame),
    .evaluation_offset (evaluation_offset),
    .interval_count    (interval_count),
    .epoch_offset      (epoch_offset),
    .model_running     (model_running)
  );

  // --------------------------------------------------------------------
  // Output merge
  // --------------------------------------------------------------------

  logic [31:0] drop_count;

  output_merge u_output_merge (
    .clk         (clk_dsp),
    .rst_n       (dsp_rst_n),
    .scan_en     (scan_en),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .pkt_valid   (pkt_valid),
    .pkt_data    (pkt_data),
    .pkt_slice   (pkt_slice),
    .pkt_ready   (pkt_ready),
    .drop_count  (drop_count)
  );

  // --------------------------------------------------------------------
  // Status counters
  // --------------------------------------------------------------------

  logic [31:0] frame_count;
  logic [31:0] saturation_count;
  logic [31:0] strobe_error_count;
  logic [31:0] zero_frame_count;

  status_counters u_status_counters (
    .clk                (clk_dsp),
    .rst_n              (dsp_rst_n),
    .scan_en            (scan_en),
    .frame_valid        (frame_valid[0]),
    .saturation         (sts_saturation),
    .strobe_error       (sts_strobe_error[0]),
    .zero_frame         (sts_zero_frame[0]),
    .frame_count        (frame_count),
    .saturation_count   (saturation_count),
    .strobe_error_count (strobe_error_count),
    .zero_frame_count   (zero_frame_count)
  );

  // --------------------------------------------------------------------
  // Status crossing
  // --------------------------------------------------------------------

  logic [STATUS_WIDTH-1:0] status_set;
  logic [STATUS_WIDTH-1:0] reg_status_set;

  assign status_set = {
    epoch_offset,
    zero_frame_count,
    strobe_error_count,
    saturation_count,
    drop_count,
    interval_count,
    frame_count,
    table_rdata,
    evaluating,
    model_running,
    table_done_tag
  };

  handshake_crossing #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_crossing (
    .scan_en           (scan_en),
    .source_clk        (clk_dsp),
    .source_rst_n      (dsp_rst_n),
    .source_allow      (1'b1),
    .source_data       (status_set),
    .source_start      (status_start),
    .source_done       (status_done),
    .target_clk        (clk_reg),
    .target_rst_n      (reg_rst_n),
    .target_held_rst_n (1'b1),
    .target_data       (reg_status_set),
    .target_load       (status_load)
  );

  assign {
    reg_epoch_offset,
    reg_zero_frame_count,
    reg_strobe_error_count,
    reg_saturation_count,
    reg_drop_count,
    reg_interval_count,
    reg_frame_count,
    reg_table_rdata,
    reg_evaluating,
    reg_model_running,
    reg_table_done_tag
  } = reg_status_set;

endmodule
