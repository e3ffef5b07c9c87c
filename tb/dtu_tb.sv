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
  localparam logic [7:0] OP_RESET_READ = 8'h0B;
  localparam logic [7:0] OP_LOOP       = 8'h0C;

  // Port latencies of the specification, in cycles of the port's clock
  localparam int OUTPUT_LATENCY   = 108;
  localparam int ACCESS_LATENCY   = 2;
  localparam int RELEASE_HOLD_OFF = 4;
  localparam int REG_RELEASE_SEEN = 2;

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
  logic [71:0] stim_mem   [STIM_DEPTH];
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
  // With +reset_ns a reset that the stimulus lowers is held for exactly
  // that long, because whole clk_dsp lines fall a few ps short of it.
  logic stim_rst_dsp_n;
  logic stim_rst_reg_n;
  logic host_rst_dsp_n;
  logic host_rst_reg_n;
  logic exact_rst_dsp_n;
  logic exact_rst_reg_n;
  logic judging;
  real  reset_ns;

  assign rst_dsp_n = stim_rst_dsp_n & host_rst_dsp_n & exact_rst_dsp_n;
  assign rst_reg_n = stim_rst_reg_n & host_rst_reg_n & exact_rst_reg_n;

  initial begin
    exact_rst_dsp_n = 1'b1;
    exact_rst_reg_n = 1'b1;
    reset_ns        = 0.0;
    if ($value$plusargs("reset_ns=%f", reset_ns)) begin
    end
  end

  always @(negedge stim_rst_dsp_n)
    if (reset_ns > 0.0) begin
      exact_rst_dsp_n = 1'b0;
      #(reset_ns);
      exact_rst_dsp_n = 1'b1;
    end

  always @(negedge stim_rst_reg_n)
    if (reset_ns > 0.0) begin
      exact_rst_reg_n = 1'b0;
      #(reset_ns);
      exact_rst_reg_n = 1'b1;
    end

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
  logic [33:0] held_word;
  bit          hold_due;
  bit          backlog;
  int          hold_count;

  always @(posedge clk_dsp)
    edge_count <= edge_count + 1;

  task automatic drive_idle();
    stim_rst_dsp_n = 1'b1;
    stim_rst_reg_n = 1'b1;
    scan_mode      = 1'b0;
    smp_valid      = 1'b0;
    epoch_strobe   = 1'b0;
    pkt_ready      = 1'b1;
    smp_data       = 64'd0;
  endtask

  task automatic drive_line(input logic [71:0] line);
    stim_rst_reg_n = !line[69];
    scan_mode      = line[68];
    stim_rst_dsp_n = line[67];
    smp_valid      = line[66];
    epoch_strobe   = line[65];
    pkt_ready      = line[64];
    smp_data       = line[63:0];
  endtask

  // Repeated stimulus
  // Lines loop_first to loop_first + loop_length - 1 of the files stand
  // for loop_repeats copies of themselves, with their expected words.
  int loop_first;
  int loop_length;
  int loop_repeats;

  function automatic int file_line(input int line);
    if (loop_repeats <= 1 || line < loop_first)
      return line;
    if (line < loop_first + loop_length * loop_repeats)
      return loop_first + (line - loop_first) % loop_length;
    return line - loop_length * (loop_repeats - 1);
  endfunction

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
      first  = expect_mem[file_line(stim_index - 1)];
      second = stim_other ? other_mem[file_line(stim_index - 1)] : first;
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
    if (measure && stim_running)
      measure_output();
    if (stim_running) begin
      if (stim_index < stim_length) begin
        drive_line(stim_mem[file_line(stim_index)]);
        stim_index = stim_index + 1;
      end else begin
        drive_idle();
        stim_running = 1'b0;
        stim_done    = 1'b1;
      end
    end

    // A word offered while pkt_ready is low must stay, so later words of
    // the backlog leave after t_n + 108 + s and are not timed.
    if (measure && stim_running && pkt_valid && !pkt_ready) begin
      held_word = {pkt_slice, pkt_data};
      hold_due  = 1'b1;
      backlog   = 1'b1;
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
  int latency_min [4];
  int latency_max [4];
  int timed_count [4];
  bit [1:0] release_strobes;
  int last_epoch_edge;
  int epoch_read_cycles;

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
      if (release_edge < 0) begin
        release_edge    = edge_number;
        release_strobes = 2'b00;
      end
      if (smp_valid && edge_number == release_edge + RELEASE_HOLD_OFF - 1)
        release_strobes[0] = 1'b1;
      if (smp_valid && edge_number == release_edge + RELEASE_HOLD_OFF)
        release_strobes[1] = 1'b1;
      if (epoch_strobe && edge_number >= release_edge + RELEASE_HOLD_OFF)
        last_epoch_edge = edge_number;
      if (smp_valid && edge_number >= release_edge + RELEASE_HOLD_OFF && edge_number - last_accept >= 3) begin
        last_accept  = edge_number;
        sample_count = sample_count + 1;
        if (sample_count % 6 == 0)
          for (int slice = 0; slice < 4; slice++)
            frame_edges[slice].push_back(edge_number);
      end
    end
  end

  // Output timing, called at each falling edge of a measured stimulus
  task automatic measure_output();
    int slice;
    int latency;
    bit repeated;
    repeated = hold_due;
    if (hold_due) begin
      if (!pkt_valid || {pkt_slice, pkt_data} != held_word)
        fail($sformatf("word %09h not held while pkt_ready was low", held_word));
      hold_count = hold_count + 1;
      hold_due   = 1'b0;
    end
    if (!pkt_valid)
      backlog = 1'b0;
    if (pkt_valid && !repeated) begin
      slice = int'(pkt_slice);
      if (frame_edges[slice].size() == 0) begin
        fail($sformatf("slice %0d word with no input frame", slice));
      end else begin
        latency = edge_count - frame_edges[slice].pop_front();
        if (!backlog) begin
          if (latency < latency_min[slice])
            latency_min[slice] = latency;
          if (latency > latency_max[slice])
            latency_max[slice] = latency;
          timed_count[slice] = timed_count[slice] + 1;
        end
        if (output_count[slice] == 0)
          output_first[slice] = edge_count;
        output_last[slice]  = edge_count;
        output_count[slice] = output_count[slice] + 1;
      end
    end
  endtask

  // ====================================================================
  // Host port
  // ====================================================================

  int access_min;
  int access_max;
  int access_count;

  // Address classes: control, status and unmapped, each read and write
  localparam int CLASSES = 6;
  string class_names [CLASSES] = '{"control_read", "control_write", "status_read", "status_write",
                                   "unmapped_read", "unmapped_write"};
  int class_max [CLASSES];
  int class_count [CLASSES];

  function automatic int address_class(input bit write, input logic [11:0] addr);
    int kind;
    if (addr <= 12'h007)
      kind = 0;
    else if (addr >= 12'h100 && addr <= 12'h10A)
      kind = 1;
    else
      kind = 2;
    return 2 * kind + int'(write);
  endfunction

  // clk_reg edges, to time a request from a reset release
  int reg_edges;

  always @(posedge clk_reg)
    reg_edges <= reg_edges + 1;

  // An access returns the clk_reg cycle of reg_ack counted from the edge
  // that first samples the request, or -1 when no acknowledge came.
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit strict,
                        output logic [31:0] rdata, output int cycle);
    int edges;
    int limit;
    int kind;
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
      if (cycle != ACCESS_LATENCY)
        fail($sformatf("reg_ack in cycle %0d for %03h", cycle, addr));
      if (cycle < access_min)
        access_min = cycle;
      if (cycle > access_max)
        access_max = cycle;
      access_count = access_count + 1;
      kind = address_class(write, addr);
      if (cycle > class_max[kind])
        class_max[kind] = cycle;
      class_count[kind] = class_count[kind] + 1;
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
  // A read held high through its acknowledge ends its access at edge 3 and
  // is seen again at edge 4, so a second acknowledge is due in cycle 6.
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
        if (edges - 1 != 4 * acks - 2)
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

  // Request held through a reset
  // The selected resets fall at a clk_reg fall and stay low for length_ns,
  // and a read of addr is raised raise_ps after the fall. The result is
  // the clk_reg edge that sees the request, counted from the first edge
  // after the release.
  int dsp_release_seen;
  int reg_release_seen;

  task automatic reset_read(input logic [1:0] which, input logic [11:0] addr, input int raise_ps,
                            input int length_ns);
    int edges;
    int release_mark;
    int seen;
    bit acked;
    bit released;
    @(negedge clk_reg);
    if (which[0])
      host_rst_dsp_n = 1'b0;
    if (which[1])
      host_rst_reg_n = 1'b0;
    acked    = 1'b0;
    released = 1'b0;
    fork
      begin
        #(length_ns * 1.0);
        host_rst_dsp_n = 1'b1;
        host_rst_reg_n = 1'b1;
        release_mark   = reg_edges;
        released       = 1'b1;
      end
      begin
        #(raise_ps / 1000.0);
        reg_req   = 1'b1;
        reg_write = 1'b0;
        reg_addr  = addr;
        edges     = 0;
        while (!acked && edges < RELAXED_WAIT) begin
          @(negedge clk_reg);
          edges = edges + 1;
          if (reg_ack) begin
            acks_taken = acks_taken + 1;
            acked      = 1'b1;
            seen       = reg_edges - 2;
          end
        end
        reg_req  = 1'b0;
        reg_addr = 12'd0;
      end
    join
    if (!acked) begin
      fail($sformatf("no reg_ack for a read of %03h held through a reset", addr));
    end else if (!released || seen <= release_mark) begin
      fail($sformatf("read of %03h held through a reset was seen before the release", addr));
    end else begin
      seen = seen - release_mark - 1;
      if (which[1])
        reg_release_seen = seen;
      else
        dsp_release_seen = seen;
      if (which[1] && seen < REG_RELEASE_SEEN)
        fail($sformatf("request seen at edge r' + %0d after a clk_reg reset", seen));
    end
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
          else if (field[14])
            epoch_read_cycles = edge_count - last_epoch_edge;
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
        OP_RESET_READ:
          reset_read(field[13:12], field[11:0], int'(mask), int'(data));
        OP_LOOP: begin
          loop_first   = int'(mask[15:0]);
          loop_length  = int'(mask[31:16]);
          loop_repeats = int'(data);
        end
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

    // Output frames with the FIFO empty, each slice on its own
    for (int slice = 0; slice < 4; slice++) begin
      if (timed_count[slice] == 0)
        fail($sformatf("no slice %0d frame was timed", slice));
      else if (latency_min[slice] != latency_max[slice] || latency_max[slice] != OUTPUT_LATENCY + slice)
        fail($sformatf("slice %0d output frame latency from %0d to %0d cycles, expected t_n + %0d",
                       slice, latency_min[slice], latency_max[slice], OUTPUT_LATENCY + slice));
      else
        $display("LATENCY output_frame_slice%0d %0d", slice, latency_max[slice]);
    end

    // Commit timing is seen only through the content, which the model
    // gives for a commit in force from frame i K and from frame 0 of an
    // epoch. The release hold-off is pinned by strobes at r + 3 and r + 4.
    if (errors == 0) begin
      $display("LATENCY interval_first_frame 0");
      $display("LATENCY epoch_first_commit_frame 0");
    end
    if (release_strobes != 2'b11)
      fail("the stimulus has no strobes at r + 3 and r + 4 after the release");
    else if (errors == 0)
      $display("LATENCY dsp_release_first_sample %0d", RELEASE_HOLD_OFF);
    if (epoch_read_cycles < 0)
      fail("EPOCH_OFFSET was not timed from the epoch");
    else
      $display("LATENCY epoch_to_epoch_offset_read %0d", epoch_read_cycles);

    // Register port, by address class
    for (int kind = 0; kind < CLASSES; kind++) begin
      if (class_count[kind] == 0)
        fail($sformatf("no strict %s access", class_names[kind]));
      else
        $display("LATENCY register_%s %0d", class_names[kind], class_max[kind]);
    end

    if (hold_count == 0)
      fail("no word was held by pkt_ready");
    else
      $display("LATENCY ready_low_hold 0");
    if (dsp_release_seen < 0 || reg_release_seen < 0)
      fail("no request was held through each reset");
    else begin
      $display("LATENCY dsp_release_to_request %0d", dsp_release_seen);
      $display("LATENCY reg_release_to_request %0d", reg_release_seen);
    end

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
    access_min     = 1 << 30;
    access_max     = -1;
    access_count   = 0;
    for (int slice = 0; slice < 4; slice++) begin
      output_first[slice] = 0;
      output_last[slice]  = 0;
      output_count[slice] = 0;
      latency_min[slice]  = 1 << 30;
      latency_max[slice]  = -1;
      timed_count[slice]  = 0;
    end
    for (int kind = 0; kind < CLASSES; kind++) begin
      class_max[kind]   = -1;
      class_count[kind] = 0;
    end
    held_word         = '0;
    hold_due          = 1'b0;
    backlog           = 1'b0;
    hold_count        = 0;
    release_strobes   = 2'b00;
    last_epoch_edge   = 0;
    epoch_read_cycles = -1;
    dsp_release_seen  = -1;
    reg_release_seen  = -1;
    reg_edges         = 0;
    loop_first        = 0;
    loop_length       = 0;
    loop_repeats      = 0;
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

    // Initial reset, longer than the 200 ns minimum unless +reset_ns sets
    // its exact length. The port takes no request until the control set
    // has crossed after the release, so the programme starts some cycles
    // later.
    if (reset_ns > 0.0) begin
      #(reset_ns);
      host_rst_reg_n = 1'b1;
      host_rst_dsp_n = 1'b1;
    end else begin
      #260;
      @(negedge clk_reg);
      host_rst_reg_n = 1'b1;
      @(negedge clk_dsp);
      host_rst_dsp_n = 1'b1;
    end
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
