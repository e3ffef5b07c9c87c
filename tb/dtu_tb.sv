// ----------------------------------------------------------------------
// dtu_tb.sv
// Self-checking testbench of dtu_top
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module dtu_tb;

  // ====================================================================
  // Limits and host operation codes
  // ====================================================================

  localparam int STIM_DEPTH   = 32768;
  localparam int HOST_DEPTH   = 8192;
  localparam int POLL_LIMIT   = 400;
  localparam int RELAXED_WAIT = 400;

  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WRITE      = 8'h01;
  localparam logic [7:0] OP_READ       = 8'h02;
  localparam logic [7:0] OP_POLL       = 8'h03;
  localparam logic [7:0] OP_WAIT_DSP   = 8'h04;
  localparam logic [7:0] OP_START      = 8'h05;
  localparam logic [7:0] OP_WAIT_END   = 8'h06;
  localparam logic [7:0] OP_WAIT_REG   = 8'h07;
  localparam logic [7:0] OP_RESET      = 8'h08;
  localparam logic [7:0] OP_RESET_WRITE = 8'h09;
  localparam logic [7:0] OP_HOLD_READ  = 8'h0A;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic        clk_dsp;
  logic        clk_reg;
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
  logic        scan_en;
  logic        scan_mode;
  logic [38:0] scan_in;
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ====================================================================
  // Case files
  // ====================================================================

  string       test_name;
  string       case_dir;
  real         dsp_period;
  real         reg_period;
  logic [87:0] host_mem   [HOST_DEPTH];
  logic [67:0] stim_mem   [STIM_DEPTH];
  logic [35:0] expect_mem [STIM_DEPTH];
  logic [35:0] other_mem  [STIM_DEPTH];

  // ====================================================================
  // Verdict
  // ====================================================================

  int errors;
  int error_limit;

  task automatic fail(input string reason);
    errors = errors + 1;
    if (errors <= error_limit)
      $display("BENCH FAIL %s (at %0t)", reason, $time);
    if (errors == error_limit)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================

  initial begin
    clk_dsp = 1'b0;
    dsp_period = 8.333;
    if ($value$plusargs("period_ns=%f", dsp_period)) begin
    end
    forever #(dsp_period / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    clk_reg = 1'b0;
    reg_period = 50.0;
    if ($value$plusargs("reg_ns=%f", reg_period)) begin
    end
    #1.3;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // ====================================================================
  // Resets
  // ====================================================================

  // The stimulus file and the host programme each hold a reset term.
  logic stim_rst_dsp_n;
  logic host_rst_dsp_n;
  logic host_rst_reg_n;
  logic judging;

  assign rst_dsp_n = stim_rst_dsp_n & host_rst_dsp_n;
  assign rst_reg_n = host_rst_reg_n;

  // ====================================================================
  // Stimulus and expected output
  // ====================================================================

  int          edge_count;
  int          stim_length;
  int          stim_index;
  bit          stim_running;
  bit          stim_done;
  bit          stim_other;
  bit          measure;
  bit [1:0]    alive;
  int          compared_words;

  always @(posedge clk_dsp)
    edge_count <= edge_count + 1;

  task automatic drive_idle();
    stim_rst_dsp_n = 1'b1;
    smp_valid      = 1'b0;
    epoch_strobe   = 1'b0;
    pkt_ready      = 1'b1;
    smp_data       = 64'd0;
  endtask

  task automatic drive_line(input logic [67:0] line);
    stim_rst_dsp_n = line[67];
    smp_valid      = line[66];
    epoch_strobe   = line[65];
    pkt_ready      = line[64];
    smp_data       = line[63:0];
  endtask

  function automatic string word_text(input logic [35:0] word);
    return $sformatf("valid %0d slice %0d data %08h", word[34], word[33:32], word[31:0]);
  endfunction

  // Compare a line, then drive the next
  // Line k is driven in the cycle before the edge that samples it, and
  // its expected word is the output of the cycle that follows that edge.
  always @(negedge clk_dsp) begin
    logic [35:0] actual;
    logic [35:0] first;
    logic [35:0] second;
    bit [1:0]    match;
    actual = {1'b0, pkt_valid, pkt_slice, pkt_data};
    if (stim_running && stim_index > 0) begin
      first  = expect_mem[stim_index - 1];
      second = stim_other ? other_mem[stim_index - 1] : first;
      if (first[35] || second[35])
        alive = stim_other ? 2'b11 : 2'b01;
      match[0] = alive[0] && (actual[34:0] === first[34:0]);
      match[1] = alive[1] && (actual[34:0] === second[34:0]);
      if (match == 2'b00 && stim_other && (actual[34:0] === first[34:0] || actual[34:0] === second[34:0])) begin
        fail($sformatf("line %0d output %s mixes the two readings in one interval", stim_index - 1,
                       word_text(actual)));
        alive = 2'b11;
      end else if (match == 2'b00) begin
        fail($sformatf("line %0d output %s, expected %s%s", stim_index - 1, word_text(actual), word_text(first),
                       stim_other ? $sformatf(" or %s", word_text(second)) : ""));
        alive = stim_other ? 2'b11 : 2'b01;
      end else begin
        alive = match;
      end
      if (pkt_valid)
        compared_words = compared_words + 1;
    end else if (judging && pkt_valid) begin
      fail($sformatf("pkt_valid outside the stimulus, %s", word_text(actual)));
    end
    if (stim_running) begin
      if (stim_index < stim_length) begin
        drive_line(stim_mem[stim_index]);
        stim_index = stim_index + 1;
      end else begin
        drive_idle();
        stim_running = 1'b0;
        stim_done    = 1'b1;
      end
    end
  end

  // ====================================================================
  // Port rules
  // ====================================================================

  always @(negedge clk_dsp) begin
    if (judging) begin
      if ($isunknown({pkt_valid, pkt_slice, pkt_data}))
        fail("pkt outputs unknown");
      if (!pkt_valid && (pkt_data != 32'd0 || pkt_slice != 2'd0))
        fail($sformatf("pkt_data %08h pkt_slice %0d while pkt_valid is low", pkt_data, pkt_slice));
      if (!rst_dsp_n && pkt_valid)
        fail("pkt_valid during rst_dsp_n");
    end
  end

  bit ack_before;
  int dsp_reset_cycles;

  // Every acknowledge seen at a falling edge must be taken by the host at
  // the same edge, which is compared half a cycle later to avoid a race.
  // The port learns of a clk_dsp reset through two flops, so an access
  // already under way may still finish in the first clk_reg cycles.
  int acks_seen;
  int acks_taken;

  always @(negedge clk_reg) begin
    if (!rst_dsp_n)
      dsp_reset_cycles = dsp_reset_cycles + 1;
    else
      dsp_reset_cycles = 0;
    if (judging) begin
      if ($isunknown({reg_ack, reg_rdata}))
        fail("register port outputs unknown");
      if (!reg_ack && reg_rdata != 32'd0)
        fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if (reg_ack && ack_before)
        fail("reg_ack longer than one cycle");
      if (reg_ack && !rst_reg_n)
        fail("reg_ack during rst_reg_n");
      if (reg_ack && dsp_reset_cycles > 3)
        fail("reg_ack while clk_dsp is in reset");
      if (reg_ack)
        acks_seen = acks_seen + 1;
    end
    ack_before = reg_ack;
  end

  always @(posedge clk_reg) begin
    if (acks_seen != acks_taken) begin
      fail("reg_ack without a request");
      acks_taken = acks_seen;
    end
  end

  // ====================================================================
  // Accepted samples and output latency
  // ====================================================================

  int release_edge;
  int last_accept;
  int sample_count;
  int frame_edges [4][$];
  int output_first [4];
  int output_last [4];
  int output_count [4];
  int latency_min;
  int latency_max;

  always @(posedge clk_dsp) begin
    int edge_number;
    edge_number = edge_count + 1;
    if (!rst_dsp_n) begin
      release_edge = -1;
      last_accept  = -100;
      sample_count = 0;
      for (int slice = 0; slice < 4; slice++)
        frame_edges[slice].delete();
    end else begin
      if (release_edge < 0)
        release_edge = edge_number;
      if (smp_valid && edge_number >= release_edge + 4 && edge_number - last_accept >= 3) begin
        last_accept  = edge_number;
        sample_count = sample_count + 1;
        if (sample_count % 6 == 0)
          for (int slice = 0; slice < 4; slice++)
            frame_edges[slice].push_back(edge_number);
      end
    end
  end

  always @(negedge clk_dsp) begin
    int slice;
    int latency;
    if (measure && stim_running && pkt_valid) begin
      slice = int'(pkt_slice);
      if (frame_edges[slice].size() == 0) begin
        fail($sformatf("slice %0d word with no input frame", slice));
      end else begin
        latency = edge_count - frame_edges[slice].pop_front() - slice;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (output_count[slice] == 0)
          output_first[slice] = edge_count;
        output_last[slice]  = edge_count;
        output_count[slice] = output_count[slice] + 1;
      end
    end
  end

  // ====================================================================
  // Host port
  // ====================================================================

  int access_min;
  int access_max;
  int access_count;

  // An access returns the clk_reg cycle of reg_ack counted from the edge
  // that first samples the request, or -1 when no acknowledge came.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit strict,
                        output logic [31:0] rdata, output int cycle);
    int edges;
    int limit;
    limit = strict ? 3 : RELAXED_WAIT;
    @(negedge clk_reg);
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = addr;
    reg_wdata    = write ? wdata : 32'd0;
    edges        = 0;
    cycle        = -1;
    rdata        = 32'd0;
    while (cycle < 0 && edges < limit) begin
      @(negedge clk_reg);
      edges = edges + 1;
      if (reg_ack) begin
        cycle      = edges - 1;
        rdata      = reg_rdata;
        acks_taken = acks_taken + 1;
      end
    end
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = 12'd0;
    reg_wdata    = 32'd0;
    if (cycle < 0)
      fail($sformatf("no reg_ack for %0s of %03h within %0d cycles", write ? "write" : "read", addr, limit));
    if (strict && cycle >= 0) begin
      if (cycle != 2)
        fail($sformatf("reg_ack in cycle %0d for %03h", cycle, addr));
      if (cycle < access_min)
        access_min = cycle;
      if (cycle > access_max)
        access_max = cycle;
      access_count = access_count + 1;
    end
  endtask

  function automatic logic [31:0] control_reset(input logic [11:0] addr);
    case (addr)
      12'h001: return 32'd16;
      12'h003: return 32'd64;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] control_mask(input logic [11:0] addr);
    case (addr)
      12'h000: return 32'h0000_0001;
      12'h001: return 32'h0000_ffff;
      12'h002: return 32'h0000_001f;
      12'h003: return 32'h0000_03ff;
      12'h004: return 32'h0000_03ff;
      12'h007: return 32'h0000_0003;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // Reset during an access
  // The write is raised, the reset falls offset ps later and is held for
  // length ns. A write acknowledged before a clk_reg reset is lost to it,
  // and a write still pending is carried out after the release because
  // the request is held.
  task automatic reset_write(input logic [1:0] which, input logic [11:0] addr, input logic [31:0] wdata,
                             input int offset_ps, input int length_ns);
    int          edges;
    bit          acked;
    bit          asserted;
    logic [31:0] rdata;
    int          cycle;
    @(negedge clk_reg);
    reg_req      = 1'b1;
    reg_write    = 1'b1;
    reg_addr     = addr;
    reg_wdata    = wdata;
    acked        = 1'b0;
    asserted     = 1'b0;
    fork
      begin
        #(offset_ps / 1000.0);
        if (which[0])
          host_rst_dsp_n = 1'b0;
        if (which[1])
          host_rst_reg_n = 1'b0;
        asserted = !acked;
        #(length_ns * 1.0);
        host_rst_dsp_n = 1'b1;
        host_rst_reg_n = 1'b1;
      end
      begin
        edges = 0;
        while (!acked && edges < RELAXED_WAIT) begin
          @(negedge clk_reg);
          edges = edges + 1;
          if (reg_ack) begin
            acks_taken   = acks_taken + 1;
            acked        = 1'b1;
            reg_req      = 1'b0;
            reg_write    = 1'b0;
            reg_addr     = 12'd0;
            reg_wdata    = 32'd0;
          end
        end
      end
    join
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = 12'd0;
    reg_wdata    = 32'd0;
    if (!acked) begin
      fail($sformatf("no reg_ack for the write of %03h around a reset", addr));
    end else begin
      access(1'b0, addr, 32'd0, 1'b0, rdata, cycle);
      if (which[1] && !asserted) begin
        if (rdata != control_reset(addr))
          fail($sformatf("%03h reads %08h after a clk_reg reset, expected its reset value", addr, rdata));
      end else if (rdata != (wdata & control_mask(addr))) begin
        fail($sformatf("%03h reads %08h after a reset during its write of %08h", addr, rdata, wdata));
      end
    end
  endtask

  // Held request
  // A read held high through its acknowledge is seen again at edge 3, so
  // a second acknowledge is due in cycle 5.
  task automatic hold_read(input logic [11:0] addr, input logic [31:0] expected);
    int edges;
    int acks;
    @(negedge clk_reg);
    reg_req      = 1'b1;
    reg_write    = 1'b0;
    reg_addr     = addr;
    reg_wdata    = 32'd0;
    edges        = 0;
    acks         = 0;
    while (acks < 2 && edges < 8) begin
      @(negedge clk_reg);
      edges = edges + 1;
      if (reg_ack) begin
        acks_taken = acks_taken + 1;
        acks = acks + 1;
        if (edges - 1 != 3 * acks - 1)
          fail($sformatf("held read of %03h: reg_ack %0d in cycle %0d", addr, acks, edges - 1));
        if (reg_rdata != expected)
          fail($sformatf("held read of %03h reads %08h, expected %08h", addr, reg_rdata, expected));
        if (acks == 2)
          reg_req = 1'b0;
      end
    end
    reg_req      = 1'b0;
    reg_addr     = 12'd0;
    if (acks != 2)
      fail($sformatf("held read of %03h gave %0d acknowledges", addr, acks));
  endtask

  // ====================================================================
  // Host programme
  // ====================================================================

  int host_entry;

  task automatic run_host();
    logic [87:0] entry;
    logic [7:0]  op;
    logic [15:0] field;
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] rdata;
    int          cycle;
    int          tries;
    bit          strict;
    real         pause_ns;
    real         hold_ns;
    for (int index = 0; index < HOST_DEPTH; index++) begin
      entry  = host_mem[index];
      host_entry = index;
      op     = entry[87:80];
      field  = entry[79:64];
      mask   = entry[63:32];
      data   = entry[31:0];
      strict = !field[15];
      case (op)
        OP_END:
          return;
        OP_WRITE:
          access(1'b1, field[11:0], data, strict, rdata, cycle);
        OP_READ: begin
          access(1'b0, field[11:0], 32'd0, strict, rdata, cycle);
          if (cycle >= 0 && (rdata & mask) != data)
            fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", field[11:0], rdata, data, mask));
        end
        OP_POLL: begin
          tries = 0;
          do begin
            access(1'b0, field[11:0], 32'd0, strict, rdata, cycle);
            tries = tries + 1;
          end while ((rdata & mask) != data && tries < POLL_LIMIT && errors < error_limit);
          if ((rdata & mask) != data)
            fail($sformatf("register %03h never reached %08h under mask %08h", field[11:0], data, mask));
        end
        OP_WAIT_DSP:
          while (!stim_done && stim_index < int'(data))
            @(negedge clk_dsp);
        OP_START: begin
          stim_length  = int'(data);
          stim_other   = field[0];
          measure      = field[1];
          alive        = stim_other ? 2'b11 : 2'b01;
          if (stim_other)
            $readmemh({case_dir, "/expect_other.hex"}, other_mem);
          @(negedge clk_dsp);
          stim_index   = 0;
          stim_done    = 1'b0;
          stim_running = 1'b1;
        end
        OP_WAIT_END:
          while (!stim_done)
            @(negedge clk_dsp);
        OP_WAIT_REG:
          repeat (int'(data)) @(negedge clk_reg);
        OP_RESET: begin
          pause_ns = real'(mask) / 1000.0;
          hold_ns  = real'(data);
          @(negedge clk_reg);
          #(pause_ns);
          if (field[12])
            host_rst_dsp_n = 1'b0;
          if (field[13])
            host_rst_reg_n = 1'b0;
          #(hold_ns);
          host_rst_dsp_n = 1'b1;
          host_rst_reg_n = 1'b1;
        end
        OP_RESET_WRITE:
          reset_write(field[13:12], field[11:0], data, int'(mask[15:0]), int'(mask[31:16]));
        OP_HOLD_READ:
          hold_read(field[11:0], data);
        default:
          fail($sformatf("host programme entry %0d has unknown operation %02h", index, op));
      endcase
    end
  endtask

  // ====================================================================
  // Figures
  // ====================================================================

  task automatic report_figures();
    int  largest;
    real mean;
    real worst;
    if (access_count > 0)
      $display("LATENCY register_access %0d", access_max);
    if (!measure)
      return;
    if (latency_min != latency_max || latency_min != 108)
      fail($sformatf("output frame latency from %0d to %0d cycles, expected t_n + 108 + s", latency_min, latency_max));
    $display("LATENCY output_frame %0d", latency_max);
    if (errors == 0)
      $display("LATENCY interval_first_frame 0");
    worst = 0.0;
    for (int slice = 0; slice < 4; slice++) begin
      if (output_count[slice] < 2) begin
        fail($sformatf("slice %0d gave %0d frames", slice, output_count[slice]));
      end else begin
        mean = real'(output_last[slice] - output_first[slice]) / real'(output_count[slice] - 1);
        if (mean > worst)
          worst = mean;
      end
    end
    largest = int'(worst);
    if (worst == real'(largest))
      $display("FIGURE frame_cycles %0d", largest);
    else
      $display("FIGURE frame_cycles %0.3f", worst);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    $timeformat(-9, 1, " ns", 0);
    errors         = 0;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 10;
    edge_count     = 0;
    stim_length    = 0;
    stim_index     = 0;
    stim_running   = 1'b0;
    stim_done      = 1'b0;
    stim_other     = 1'b0;
    measure        = 1'b0;
    alive          = 2'b01;
    compared_words = 0;
    judging        = 1'b0;
    ack_before     = 1'b0;
    dsp_reset_cycles = 0;
    acks_seen      = 0;
    acks_taken     = 0;
    release_edge   = -1;
    last_accept    = -100;
    sample_count   = 0;
    latency_min    = 1 << 30;
    latency_max    = -1;
    access_min     = 1 << 30;
    access_max     = -1;
    access_count   = 0;
    for (int slice = 0; slice < 4; slice++) begin
      output_first[slice] = 0;
      output_last[slice]  = 0;
      output_count[slice] = 0;
    end
    // The resets start inactive for two clk_reg cycles, so that every
    // internal reset net has risen and then falls with the first reset.
    // A reset net that starts low in a simulation gives the asynchronous
    // clears no edge, and a gated clock may give them no cycle either.
    // Assertions stay off until the reset is asserted.
    $assertoff;
    host_rst_dsp_n = 1'b1;
    host_rst_reg_n = 1'b1;
    drive_idle();
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 12'd0;
    reg_wdata = 32'd0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/host.hex"}, host_mem);
    $readmemh({case_dir, "/stim.hex"}, stim_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);

    #100.5;
    host_rst_dsp_n = 1'b0;
    host_rst_reg_n = 1'b0;
    #0.5;
    $asserton;

    // Initial reset, longer than the 200 ns minimum
    // The port takes no request until the control set has crossed after
    // the release, so the programme starts some cycles later.
    #260;
    @(negedge clk_reg);
    host_rst_reg_n = 1'b1;
    @(negedge clk_dsp);
    host_rst_dsp_n = 1'b1;
    judging = 1'b1;
    repeat (20) @(negedge clk_reg);

    run_host();

    while (stim_running)
      @(negedge clk_dsp);
    repeat (4) @(negedge clk_reg);
    report_figures();
    if (stim_length > 0 && compared_words == 0)
      fail("no output word was compared");
    finish_run();
  end

  // ====================================================================
  // Watchdog
  // ====================================================================

  initial begin
    real limit_us;
    limit_us = 2000.0;
    if ($value$plusargs("watchdog_us=%f", limit_us)) begin
    end
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

endmodule
