// ----------------------------------------------------------------------
// four_state_tb.sv
// Four-state reset and traffic run of dtu_top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam logic [31:0] ZERO_WORD = 32'haaaa_aaaa;
  localparam int          FRAME     = 18;

  // ====================================================================
  // Design
  // ====================================================================

  logic        clk_dsp = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_dsp_n;
  logic        rst_reg_n;
  logic        smp_valid;
  logic [63:0] smp_data;
  logic        epoch_strobe;
  logic        pkt_valid;
  logic [31:0] pkt_data;
  logic [1:0]  pkt_slice;
  logic        pkt_ready;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [38:0] scan_out;

  dtu_top dut (
    .clk_dsp      (clk_dsp),
    .clk_reg      (clk_reg),
    .rst_dsp_n    (rst_dsp_n),
    .rst_reg_n    (rst_reg_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .epoch_strobe (epoch_strobe),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_slice    (pkt_slice),
    .pkt_ready    (pkt_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (39'd0),
    .scan_out     (scan_out)
  );

  always #4.1665 clk_dsp = ~clk_dsp;
  always #25 clk_reg = ~clk_reg;

  // ====================================================================
  // Results
  // ====================================================================

  int failures           = 0;
  int assertion_failures = 0;
  int unknown_dsp        = 0;
  int unknown_reg        = 0;

  task automatic fail(input string reason);
    if (failures < 10) begin
      $display("FOUR-STATE FAIL %0s at %0t", reason, $time);
    end
    failures = failures + 1;
  endtask

  // ====================================================================
  // Unknown outputs
  // ====================================================================

  // Set at the end of the first reset and never cleared, so later resets
  // are checked as well.
  bit checking = 1'b0;

  always @(posedge clk_dsp) begin
    if (checking && ^{pkt_valid, pkt_slice, pkt_data} === 1'bx) begin
      if (unknown_dsp == 0) begin
        fail($sformatf("clk_dsp outputs unknown: pkt_valid %b pkt_slice %b pkt_data %h",
                       pkt_valid, pkt_slice, pkt_data));
      end
      unknown_dsp = unknown_dsp + 1;
    end
  end

  always @(posedge clk_reg) begin
    if (checking && ^{reg_ack, reg_rdata} === 1'bx) begin
      if (unknown_reg == 0) begin
        fail($sformatf("clk_reg outputs unknown: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      end
      unknown_reg = unknown_reg + 1;
    end
  end

  // The requantizer's comparisons turn an unknown sample into a known
  // code, so an unknown value is also looked for at its input.
  int unknown_samples = 0;

  task automatic probe_sample(input int slice, input logic valid, input logic [11:0] value);
    if (valid === 1'b1 && ^value === 1'bx) begin
      if (unknown_samples == 0) begin
        fail($sformatf("unknown rotated sample %h in slice %0d", value, slice));
      end
      unknown_samples = unknown_samples + 1;
    end
  endtask

  always @(posedge clk_dsp) begin
    if (checking) begin
      probe_sample(0, dut.u_slice0.u_requantizer.rotated_valid, dut.u_slice0.u_requantizer.rotated_value);
      probe_sample(1, dut.u_slice1.u_requantizer.rotated_valid, dut.u_slice1.u_requantizer.rotated_value);
      probe_sample(2, dut.u_slice2.u_requantizer.rotated_valid, dut.u_slice2.u_requantizer.rotated_value);
      probe_sample(3, dut.u_slice3.u_requantizer.rotated_valid, dut.u_slice3.u_requantizer.rotated_value);
    end
  end

  // ====================================================================
  // Sample and epoch stimulus
  // ====================================================================

  // Every slice gets the same sample, one strobe in three cycles
  bit          traffic       = 1'b0;
  bit          epoch_pending = 1'b0;
  int          strobe_phase  = 0;
  logic [31:0] noise         = 32'h1234_5678;

  always @(negedge clk_dsp) begin
    smp_valid    = 1'b0;
    epoch_strobe = 1'b0;
    if (epoch_pending) begin
      epoch_strobe  = 1'b1;
      epoch_pending = 1'b0;
    end
    if (traffic) begin
      if (strobe_phase == 0) begin
        noise     = noise ^ (noise << 13);
        noise     = noise ^ (noise >> 17);
        noise     = noise ^ (noise << 5);
        smp_valid = 1'b1;
        smp_data  = {4{noise[15:0]}};
      end
      strobe_phase = (strobe_phase + 1) % 3;
    end
  end

  // ====================================================================
  // Frame words
  // ====================================================================

  // The four words of a frame leave in slice order and must be equal.
  // While the record with D = 508 is in force every word must carry
  // zero samples only.
  bit          expect_zero    = 1'b0;
  int          next_slice     = 0;
  logic [31:0] slice0_word;
  int          frames_total   = 0;
  int          frames_zero    = 0;
  int          frames_live    = 0;
  int          frames_d508    = 0;
  int          frames_since   = 0;
  int          word_mismatch  = 0;

  always @(posedge clk_dsp) begin
    if (rst_dsp_n !== 1'b1) begin
      next_slice   = 0;
      frames_since = 0;
    end else if (checking && pkt_valid === 1'b1) begin
      if (pkt_slice != next_slice[1:0]) begin
        fail($sformatf("word of slice %0d where slice %0d was due", pkt_slice, next_slice));
      end
      if (pkt_slice == 2'd0) begin
        slice0_word = pkt_data;
      end else if (pkt_data !== slice0_word) begin
        if (word_mismatch == 0) begin
          fail($sformatf("slice %0d word %h differs from slice 0 word %h", pkt_slice, pkt_data, slice0_word));
        end
        word_mismatch = word_mismatch + 1;
      end
      if (expect_zero && pkt_data !== ZERO_WORD) begin
        fail($sformatf("word %h of slice %0d while D = 508 is not all zero samples", pkt_data, pkt_slice));
      end
      if (pkt_slice == 2'd0) begin
        frames_since = frames_since + 1;
      end
      if (pkt_slice == 2'd3) begin
        frames_total = frames_total + 1;
        if (expect_zero) begin
          frames_d508 = frames_d508 + 1;
        end
        if (pkt_data === ZERO_WORD) begin
          frames_zero = frames_zero + 1;
        end else begin
          frames_live = frames_live + 1;
        end
      end
      next_slice = (pkt_slice + 1) % 4;
    end
  end

  // ====================================================================
  // Host port
  // ====================================================================

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int edges;
    bit acked;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'd0;
    edges     = 0;
    acked     = 1'b0;
    rdata     = 32'd0;
    while (!acked && edges < 400) begin
      @(negedge clk_reg);
      edges = edges + 1;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
    end
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 12'd0;
    reg_wdata = 32'd0;
    if (!acked) begin
      fail($sformatf("no reg_ack for address %03h", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  // ====================================================================
  // Delay-model table
  // ====================================================================

  logic table_tag = 1'b0;

  task automatic table_command(input logic [9:0] row, input bit write, input logic [63:0] data);
    logic [31:0] status;
    int          polls;
    write_register(12'h004, {22'd0, row});
    if (write) begin
      write_register(12'h005, data[31:0]);
      write_register(12'h006, data[63:32]);
    end
    table_tag = ~table_tag;
    write_register(12'h007, {30'd0, write, table_tag});
    polls = 0;
    status = 32'd0;
    read_register(12'h101, status);
    while (status[0] !== table_tag && polls < 100) begin
      read_register(12'h101, status);
      polls = polls + 1;
    end
    if (status[0] !== table_tag) begin
      fail($sformatf("table command on row %0d never completed", row));
    end
  endtask

  task automatic table_read(input logic [9:0] row, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    table_command(row, 1'b0, 64'd0);
    read_register(12'h102, low);
    read_register(12'h103, high);
    data = {high, low};
  endtask

  // Both bands get the same frequencies so the four slices stay equal.
  // Only the rows that the record layout defines are written.
  task automatic write_record(input int record, input logic [63:0] c0, input logic [31:0] c1);
    logic [9:0]  base;
    logic [31:0] frequency;
    base = 10'(32 * record);
    table_command(base, 1'b1, c0);
    table_command(base + 10'd1, 1'b1, {32'd0, c1});
    table_command(base + 10'd2, 1'b1, 64'd0);
    for (int k = 0; k < 8; k++) begin
      frequency = 32'd20000 + 32'd3000 * k;
      table_command(base + 10'd8 + 10'(k), 1'b1, {32'd0, frequency});
      table_command(base + 10'd16 + 10'(k), 1'b1, {32'd0, frequency});
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  localparam logic [63:0] DELAY_508  = 64'd508 << 32;
  localparam logic [63:0] DELAY_NEAR = (64'd2 << 32) + (64'd1 << 30);
  localparam logic [31:0] RATE_NEAR  = 32'h0010_0000;

  logic [11:0] status_address [11];
  string       status_name    [11];
  logic [31:0] status_value   [11];
  logic [63:0] row_back;
  logic [31:0] value;

  initial begin
    status_address = '{12'h100, 12'h101, 12'h102, 12'h103, 12'h104, 12'h105,
                       12'h106, 12'h107, 12'h108, 12'h109, 12'h10a};
    status_name    = '{"ID", "STATUS", "TABLE_RDATA_LO", "TABLE_RDATA_HI", "FRAME_COUNT",
                       "INTERVAL_COUNT", "DROP_COUNT", "SATURATION_COUNT", "STROBE_ERROR_COUNT",
                       "ZERO_FRAME_COUNT", "EPOCH_OFFSET"};

    $timeformat(-9, 1, " ns", 0);

    // Power-up with both resets low
    rst_dsp_n    = 1'b0;
    rst_reg_n    = 1'b0;
    smp_valid    = 1'b0;
    smp_data     = 64'd0;
    epoch_strobe = 1'b0;
    pkt_ready    = 1'b1;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = 12'd0;
    reg_wdata    = 32'd0;
    #260;
    rst_dsp_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_dsp);
    checking = 1'b1;

    read_register(12'h100, value);
    if (value !== 32'h4454_0001) begin
      fail($sformatf("ID reads %h", value));
    end

    // Table and control registers
    write_record(0, DELAY_508, 32'd0);
    write_record(1, DELAY_NEAR, RATE_NEAR);
    table_read(10'd32, row_back);
    if (row_back !== DELAY_NEAR) begin
      fail($sformatf("table row 32 reads %h", row_back));
    end
    write_register(12'h001, 32'd8);
    write_register(12'h002, 32'd0);
    write_register(12'h000, 32'd1);
    $display("FOUR-STATE table written at %0t", $time);

    // Record 0 from the first epoch, D = 508 over frames never written.
    // The epoch waits until MODEL_ENABLE is in force at clk_dsp, at most
    // 6.5 clk_reg cycles after edge 1 of its write.
    repeat (7) @(posedge clk_reg);
    expect_zero   = 1'b1;
    epoch_pending = 1'b1;
    traffic       = 1'b1;
    repeat (40 * FRAME) @(posedge clk_dsp);

    // Record 1, D near 2, real samples on the port
    expect_zero = 1'b0;
    write_register(12'h002, 32'd1);
    repeat (40 * FRAME) @(posedge clk_dsp);

    // clk_dsp reset alone in traffic
    #3.1;
    rst_dsp_n = 1'b0;
    $display("FOUR-STATE rst_dsp_n low at %0t", $time);
    #300;
    rst_dsp_n = 1'b1;
    repeat (100) @(posedge clk_dsp);
    epoch_pending = 1'b1;
    repeat (40 * FRAME) @(posedge clk_dsp);

    // Drain and read back
    traffic = 1'b0;
    repeat (300) @(posedge clk_dsp);
    for (int index = 0; index < 11; index++) begin
      read_register(status_address[index], status_value[index]);
      $display("FOUR-STATE %-18s %03h %h", status_name[index], status_address[index], status_value[index]);
    end
    for (int address = 0; address < 8; address++) begin
      read_register(12'(address), value);
      $display("FOUR-STATE control            %03h %h", 12'(address), value);
    end

    // Status checks
    if (status_value[0] !== 32'h4454_0001) begin
      fail($sformatf("ID reads %h", status_value[0]));
    end
    if (status_value[1][1] !== 1'b1) begin
      fail("MODEL_RUNNING is clear");
    end
    if (status_value[4] !== 32'(frames_since)) begin
      fail($sformatf("FRAME_COUNT %0d, %0d frames seen since the reset", status_value[4], frames_since));
    end
    if (status_value[6] !== 32'd0 || status_value[8] !== 32'd0) begin
      fail("drops or strobe errors counted");
    end

    // Coverage of the run
    if (frames_d508 < 20) begin
      fail($sformatf("only %0d frames with D = 508", frames_d508));
    end
    if (frames_live < 20) begin
      fail($sformatf("only %0d frames with live samples", frames_live));
    end

    $display("FOUR-STATE frames %0d, zero %0d, live %0d, with D = 508 %0d, since the reset %0d",
             frames_total, frames_zero, frames_live, frames_d508, frames_since);
    $display("FOUR-STATE unknown cycles clk_dsp %0d, clk_reg %0d, rotated samples %0d, assertion failures %0d",
             unknown_dsp, unknown_reg, unknown_samples, assertion_failures);
    if (failures == 0 && assertion_failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d checks, %0d assertions", failures, assertion_failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
