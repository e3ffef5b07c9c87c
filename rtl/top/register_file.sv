// ----------------------------------------------------------------------
// register_file.sv
// Host register port, control and status registers
// ----------------------------------------------------------------------

module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        dsp_running_synced,
  input  logic        control_start,
  input  logic        control_done,
  input  logic        status_load,

  output logic        model_enable,
  output logic [15:0] interval_frames,
  output logic [4:0]  active_record,
  output logic [9:0]  threshold,
  output logic [9:0]  table_addr,
  output logic [31:0] table_wdata_lo,
  output logic [31:0] table_wdata_hi,
  output logic        table_tag,
  output logic        table_write,

  input  logic        table_done_tag,
  input  logic        model_running,
  input  logic        evaluating,
  input  logic [63:0] table_rdata,
  input  logic [31:0] frame_count,
  input  logic [31:0] interval_count,
  input  logic [31:0] drop_count,
  input  logic [31:0] saturation_count,
  input  logic [31:0] strobe_error_count,
  input  logic [31:0] zero_frame_count,
  input  logic [2:0]  epoch_offset
);

  localparam logic [11:0] ADDR_CTRL            = 12'h000;
  localparam logic [11:0] ADDR_INTERVAL_FRAMES = 12'h001;
  localparam logic [11:0] ADDR_ACTIVE_RECORD   = 12'h002;
  localparam logic [11:0] ADDR_THRESHOLD       = 12'h003;
  localparam logic [11:0] ADDR_TABLE_ADDR      = 12'h004;
  localparam logic [11:0] ADDR_TABLE_WDATA_LO  = 12'h005;
  localparam logic [11:0] ADDR_TABLE_WDATA_HI  = 12'h006;
  localparam logic [11:0] ADDR_TABLE_CMD       = 12'h007;
  localparam logic [11:0] ADDR_ID              = 12'h100;
  localparam logic [11:0] ADDR_STATUS          = 12'h101;
  localparam logic [11:0] ADDR_TABLE_RDATA_LO  = 12'h102;
  localparam logic [11:0] ADDR_TABLE_RDATA_HI  = 12'h103;
  localparam logic [11:0] ADDR_FRAME_COUNT     = 12'h104;
  localparam logic [11:0] ADDR_INTERVAL_COUNT  = 12'h105;
  localparam logic [11:0] ADDR_DROP_COUNT      = 12'h106;
  localparam logic [11:0] ADDR_SATURATION      = 12'h107;
  localparam logic [11:0] ADDR_STROBE_ERROR    = 12'h108;
  localparam logic [11:0] ADDR_ZERO_FRAME      = 12'h109;
  localparam logic [11:0] ADDR_EPOCH_OFFSET    = 12'h10A;

  localparam logic [23:0] BLOCK_ID             = 24'h44_5400;
  localparam logic [7:0]  REVISION             = 8'h01;

  localparam logic [1:0]  STAGE_IDLE           = 2'd0;
  localparam logic [1:0]  STAGE_WRITE          = 2'd1;
  localparam logic [1:0]  STAGE_READ           = 2'd2;
  localparam logic [1:0]  STAGE_ACK            = 2'd3;

  // --------------------------------------------------------------------
  // Port readiness
  // --------------------------------------------------------------------

  logic control_clean;
  logic control_fresh;
  logic status_fresh;
  logic ready;

  // A transfer counts only if the DSP side was out of reset for all of
  // it, so the first request after a DSP reset sees the current set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_clean <= 1'b0;
      control_fresh <= 1'b0;
      status_fresh  <= 1'b0;
    end else if (!dsp_running_synced) begin
      control_clean <= 1'b0;
      control_fresh <= 1'b0;
      status_fresh  <= 1'b0;
    end else begin
      if (control_start) begin
        control_clean <= 1'b1;
      end

      if (control_done && control_clean) begin
        control_fresh <= 1'b1;
      end

      if (status_load) begin
        status_fresh <= 1'b1;
      end
    end
  end

  assign ready = dsp_running_synced & control_fresh & status_fresh;

  // --------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------

  logic [1:0]  stage;
  logic        seen;
  logic        access_load;
  logic        access_gated_clk;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  // A request still high at edge 3, where the host samples reg_ack, ends
  // its access. Only a request in the idle stage starts one.
  assign seen = reg_req & ready & (stage == STAGE_IDLE);

  // The access registers load on every idle request, with or without
  // ready. ready falls asynchronously with a DSP reset, and only the
  // stage then decides whether the request was seen.
  assign access_load = reg_req & (stage == STAGE_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
    end else if (seen) begin
      stage <= STAGE_WRITE;
    end else begin
      case (stage)
        STAGE_WRITE: stage <= STAGE_READ;
        STAGE_READ:  stage <= STAGE_ACK;
        default:     stage <= STAGE_IDLE;
      endcase
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_gated_clk)
  );

  always_ff @(posedge access_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------

  logic [7:0] write_select;
  logic [7:0] control_clk;

  always_comb begin
    write_select = '0;
    if (stage == STAGE_WRITE && access_write && access_addr[11:3] == 9'd0) begin
      write_select[access_addr[2:0]] = 1'b1;
    end
  end

  // The gates stay open during reset so that a two-state simulation that
  // starts with reset already low still loads the reset values.
  for (genvar i = 0; i < 8; i++) begin : g_control_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (control_clk[i])
    );
  end

  always_ff @(posedge control_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      model_enable <= 1'b0;
    end else begin
      model_enable <= access_wdata[0];
    end
  end

  always_ff @(posedge control_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      interval_frames <= 16'd16;
    end else begin
      interval_frames <= access_wdata[15:0];
    end
  end

  always_ff @(posedge control_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      active_record <= '0;
    end else begin
      active_record <= access_wdata[4:0];
    end
  end

  always_ff @(posedge control_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 10'd64;
    end else begin
      threshold <= access_wdata[9:0];
    end
  end

  always_ff @(posedge control_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= '0;
    end else begin
      table_addr <= access_wdata[9:0];
    end
  end

  always_ff @(posedge control_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      table_wdata_lo <= '0;
    end else begin
      table_wdata_lo <= access_wdata;
    end
  end

  always_ff @(posedge control_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      table_wdata_hi <= '0;
    end else begin
      table_wdata_hi <= access_wdata;
    end
  end

  always_ff @(posedge control_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      table_tag   <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_tag   <= access_wdata[0];
      table_write <= access_wdata[1];
    end
  end

  // --------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------

  // Revision field, moved by every metal-only change
  logic [7:0] revision;

  revision_ties #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_CTRL:            read_value = {31'd0, model_enable};
      ADDR_INTERVAL_FRAMES: read_value = {16'd0, interval_frames};
      ADDR_ACTIVE_RECORD:   read_value = {27'd0, active_record};
      ADDR_THRESHOLD:       read_value = {22'd0, threshold};
      ADDR_TABLE_ADDR:      read_value = {22'd0, table_addr};
      ADDR_TABLE_WDATA_LO:  read_value = table_wdata_lo;
      ADDR_TABLE_WDATA_HI:  read_value = table_wdata_hi;
      ADDR_TABLE_CMD:       read_value = {30'd0, table_write, table_tag};
      ADDR_ID:              read_value = {BLOCK_ID, revision};
      ADDR_STATUS:          read_value = {29'd0, evaluating, model_running, table_done_tag};
      ADDR_TABLE_RDATA_LO:  read_value = table_rdata[31:0];
      ADDR_TABLE_RDATA_HI:  read_value = table_rdata[63:32];
      ADDR_FRAME_COUNT:     read_value = frame_count;
      ADDR_INTERVAL_COUNT:  read_value = interval_count;
      ADDR_DROP_COUNT:      read_value = drop_count;
      ADDR_SATURATION:      read_value = saturation_count;
      ADDR_STROBE_ERROR:    read_value = strobe_error_count;
      ADDR_ZERO_FRAME:      read_value = zero_frame_count;
      ADDR_EPOCH_OFFSET:    read_value = {29'd0, epoch_offset};
      default:              read_value = '0;
    endcase
  end

  // A write returns zero read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= (stage == STAGE_READ);
      if (stage == STAGE_READ && !access_write) begin
        reg_rdata <= read_value;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
