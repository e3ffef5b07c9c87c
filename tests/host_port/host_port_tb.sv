// ----------------------------------------------------------------------
// host_port_tb.sv
// Register port rules of dtu_top under resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module host_port_tb;

  // ====================================================================
  // Registers and host timing
  // ====================================================================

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

  localparam logic [31:0] ID_VALUE = 32'h4454_0001;

  localparam real DSP_HIGH    = 4.167;
  localparam real DSP_LOW     = 4.166;
  localparam real REG_HALF    = 25.0;
  localparam real DRIVE_DELAY = 1.0;

  // Limits in clk_reg edges and STATUS reads
  localparam int ACK_EDGE    = 3;
  localparam int READY_LIMIT = 200;
  localparam int POLL_LIMIT  = 50;
  localparam int PRINT_LIMIT = 400;

  // Rules 1 and 2 leave this many idle edges after every access, so that
  // their verdicts do not depend on how the port treats a held request.
  localparam int SPACING = 4;

  // ====================================================================
  // Design
  // ====================================================================

  logic        clk_dsp;
  logic        clk_reg;
  logic        rst_dsp_n;
  logic        rst_reg_n;
  logic        smp_valid    = 1'b0;
  logic        epoch_strobe = 1'b0;
  logic        pkt_valid;
  logic [31:0] pkt_data;
  logic [1:0]  pkt_slice;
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
    .smp_data     (64'd0),
    .epoch_strobe (epoch_strobe),
    .pkt_valid    (pkt_valid),
    .pkt_data     (pkt_data),
    .pkt_slice    (pkt_slice),
    .pkt_ready    (1'b1),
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

  // ====================================================================
  // Verdict
  // ====================================================================

  int    rule     = 0;
  int    failures = 0;
  string trial    = "power-up";

  task automatic fail(input string reason);
    failures = failures + 1;
    if (failures <= PRINT_LIMIT) begin
      $display("RULE %0d FAIL %s: %s", rule, trial, reason);
    end
  endtask

  task automatic note(input string text);
    $display("RULE %0d INFO %s", rule, text);
  endtask

  // ====================================================================
  // Seeded draws
  // ====================================================================

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  // In steps of 1 ps
  function automatic real pick_ns(input real low, input real high);
    return low + real'(pick(0, int'((high - low) * 1000.0))) / 1000.0;
  endfunction

  // ====================================================================
  // Edge samples
  // ====================================================================

  // Host state, read by the monitors
  bit          holding       = 1'b0;
  bit          count_strays  = 1'b0;
  int          accesses      = 0;

  // The host reads these at its drive point, 1 ns after the edge
  realtime     edge_time     = 0.0;
  logic        ack_sampled   = 1'b0;
  logic [31:0] rdata_sampled = 32'd0;
  int          ack_count     = 0;

  // rst_dsp_n low at the last three edges (bit 0 newest) and their times
  logic [2:0]  dsp_low_edges = 3'b000;
  realtime     edge_times [3];
  realtime     dsp_fall      = 0.0;
  realtime     dsp_rise      = 0.0;
  int          dsp_resets    = 0;

  // clk_reg edges are counted from the start, and each release notes the
  // number of the first edge after it (s and r')
  int          reg_edges        = 0;
  longint      reg_edge_ps      = 0;
  int          ack_number       = 0;
  int          dsp_release_edge = 0;
  int          reg_release_edge = 0;
  logic        reg_low_sampled  = 1'b0;
  realtime     reg_fall         = 0.0;

  always @(negedge rst_dsp_n) begin
    dsp_fall   = $realtime;
    dsp_resets = dsp_resets + 1;
  end

  always @(posedge rst_dsp_n) begin
    dsp_rise         = $realtime;
    dsp_release_edge = reg_edges + 1;
  end

  always @(negedge rst_reg_n) begin
    reg_fall = $realtime;
  end

  always @(posedge rst_reg_n) begin
    reg_release_edge = reg_edges + 1;
  end

  // A ternary of two strings pads the shorter one in Verilator, so the
  // texts are chosen with if
  function automatic string waiting_text();
    if (holding) begin
      return "the host waits for it";
    end
    return "no host access waits for it";
  endfunction

  function automatic string release_text();
    if (rst_dsp_n === 1'b1) begin
      return $sformatf("released at %0.1f ns", dsp_rise);
    end
    return "still low";
  endfunction

  // Every access has its reg_ack sampled at its edge 3, so an acknowledge
  // names the edge that saw its request. That edge must not lie inside a
  // clk_dsp reset.
  always @(posedge clk_reg) begin
    realtime now;
    now         = $realtime;
    reg_edges   = reg_edges + 1;
    reg_edge_ps = longint'(now * 1000.0);
    if (reg_ack === 1'b1) begin
      ack_count  = ack_count + 1;
      ack_number = reg_edges;
      if (dsp_low_edges[2]) begin
        fail($sformatf("reg_ack sampled at edge %0.1f ns (%s) answers a request seen at edge %0.1f ns, while rst_dsp_n was low (fell at %0.1f ns, %s). Expected no request seen before the release",
                       $realtime, waiting_text(), edge_times[2], dsp_fall, release_text()));
      end
    end
    ack_sampled     <= reg_ack;
    rdata_sampled   <= reg_rdata;
    reg_low_sampled <= rst_reg_n !== 1'b1;
    edge_time       <= $realtime;
    dsp_low_edges   <= {dsp_low_edges[1:0], rst_dsp_n !== 1'b1};
    edge_times[2]   <= edge_times[1];
    edge_times[1]   <= edge_times[0];
    edge_times[0]   <= $realtime;
  end

  // ====================================================================
  // Registered host
  // ====================================================================

  function automatic string name_of(input logic [11:0] address);
    case (address)
      12'h000: return "CTRL";
      12'h001: return "INTERVAL_FRAMES";
      12'h002: return "ACTIVE_RECORD";
      12'h003: return "THRESHOLD";
      12'h004: return "TABLE_ADDR";
      12'h005: return "TABLE_WDATA_LO";
      12'h006: return "TABLE_WDATA_HI";
      12'h007: return "TABLE_CMD";
      12'h100: return "ID";
      12'h101: return "STATUS";
      12'h102: return "TABLE_RDATA_LO";
      12'h103: return "TABLE_RDATA_HI";
      12'h104: return "FRAME_COUNT";
      12'h105: return "INTERVAL_COUNT";
      12'h106: return "DROP_COUNT";
      12'h107: return "SATURATION_COUNT";
      12'h108: return "STROBE_ERROR_COUNT";
      12'h109: return "ZERO_FRAME_COUNT";
      12'h10a: return "EPOCH_OFFSET";
      default: return "unmapped";
    endcase
  endfunction

  function automatic string access_text(input bit write, input logic [11:0] address, input logic [31:0] data);
    if (write) begin
      return $sformatf("write %s (0x%03h) = 0x%08h", name_of(address), address, data);
    end
    return $sformatf("read %s (0x%03h)", name_of(address), address);
  endfunction

  // Next clk_reg edge, then the drive point
  task automatic step();
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    if (count_strays && !holding && ack_sampled === 1'b1) begin
      fail($sformatf("reg_ack sampled at edge %0.1f ns with no request held", edge_time));
    end
  endtask

  task automatic idle(input int edges);
    repeat (edges) step();
  endtask

  task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'd0;
    holding   = 1'b1;
  endtask

  task automatic drop();
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 12'd0;
    reg_wdata = 32'd0;
  endtask

  // Edge 0 is the first edge after the raise. The request stays up, so
  // the caller either raises the next one or drops it.
  task automatic await_ack(input int limit, output logic [31:0] rdata, output int ack_edge);
    ack_edge = -1;
    rdata    = 32'd0;
    for (int count = 0; count < limit; count++) begin
      step();
      if (ack_sampled === 1'b1) begin
        ack_edge = count;
        rdata    = rdata_sampled;
        break;
      end
    end
    holding  = 1'b0;
    accesses = accesses + 1;
  endtask

  function automatic string ack_text(input int ack_edge, input int limit);
    if (ack_edge < 0) begin
      return $sformatf("no reg_ack within %0d edges", limit);
    end
    return $sformatf("reg_ack sampled at edge %0d of the access", ack_edge);
  endfunction

  function automatic string join_text(input string first, input string second);
    if (first == "") begin
      return second;
    end
    return {first, ", and ", second};
  endfunction

  // A strict access is raised while the port is idle and ready, so its
  // acknowledge is due at edge 3. A checked read must return expected.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit strict, input bit check, input logic [31:0] expected,
                        output logic [31:0] rdata);
    int      ack_edge;
    realtime first_edge;
    string   problems;
    first_edge = $realtime - DRIVE_DELAY + 2.0 * REG_HALF;
    raise(write, address, data);
    await_ack(strict ? 8 : READY_LIMIT, rdata, ack_edge);
    if (ack_edge < 0) begin
      fail($sformatf("%s raised for the edge at %0.1f ns got no reg_ack within %0d edges",
                     access_text(write, address, data), first_edge, strict ? 8 : READY_LIMIT));
      return;
    end

    problems = "";
    if (strict && ack_edge != ACK_EDGE) begin
      problems = $sformatf("reg_ack sampled at edge %0d of the access (%0.1f ns), expected edge %0d",
                           ack_edge, edge_time, ACK_EDGE);
    end
    if (write && rdata !== 32'd0) begin
      problems = join_text(problems, $sformatf("reg_rdata 0x%08h with its reg_ack, expected zero", rdata));
    end
    if (!write && check && rdata !== expected) begin
      problems = join_text(problems, $sformatf("reg_rdata 0x%08h, expected 0x%08h", rdata, expected));
    end
    if (problems != "") begin
      fail($sformatf("%s first high at edge %0.1f ns: %s", access_text(write, address, data), first_edge, problems));
    end
  endtask

  // Spaced accesses of rules 1 and 2
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, 1'b1, 1'b0, 32'd0, unused);
    drop();
    idle(SPACING);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, 1'b1, 1'b0, 32'd0, data);
    drop();
    idle(SPACING);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("read %s (0x%03h) %s returned 0x%08h, expected 0x%08h",
                     name_of(address), address, when, value, expected));
    end
  endtask

  // The port is ready once a read of ID is acknowledged
  task automatic wait_ready(input string after);
    logic [31:0] value;
    access(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b0, 32'd0, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("first read of ID after %s returned 0x%08h, expected 0x%08h", after, value, ID_VALUE));
    end
    drop();
    idle(SPACING);
  endtask

  task automatic wait_until(input realtime moment);
    while ($realtime < moment) begin
      step();
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  // The moment of release, known when the pulse is forked
  realtime release_at = 0.0;

  task automatic pulse_dsp_reset(input real delay, input real length);
    #(delay);
    rst_dsp_n = 1'b0;
    #(length);
    rst_dsp_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real delay, input real length);
    #(delay);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  // ====================================================================
  // Table commands and macro monitor
  // ====================================================================

  // Host copies of TABLE_ADDR, TABLE_WDATA and TAG, and of the rows written
  logic        host_tag   = 1'b0;
  logic [9:0]  host_row   = 10'd0;
  logic [63:0] host_wdata = 64'd0;
  logic [63:0] table_model [int];

  // The command posted and not yet shown complete. The monitor judges
  // only in rules 2, 4, 5 and 6, so that rules 1 and 7 fail on their own
  // rule alone.
  bit          watch_macros     = 1'b0;
  bit          command_open     = 1'b0;
  bit          command_write    = 1'b0;
  logic [9:0]  command_row      = 10'd0;
  logic [63:0] command_data     = 64'd0;
  int          command_accesses = 0;
  int          command_resets   = 0;
  int          macro_writes     = 0;
  int          macro_reads      = 0;
  int          posted_writes    = 0;
  int          posted_reads     = 0;

  // First macro access of the open command, and its drop by rst_reg_n
  realtime     command_reached  = 0.0;
  bit          command_dropped  = 1'b0;
  int          dsp_edges        = 0;
  int          drop_edge        = 0;

  // The command logic takes the reset at the second or third clk_dsp edge
  // after the fall, and the flops at the macro pins load from it, so a
  // dropped command can still reach its macro at the fourth edge.
  localparam int DROP_EDGES = 4;

  function automatic string command_text(input bit write, input logic [9:0] row, input logic [63:0] data);
    if (write) begin
      return $sformatf("row write of row 0x%03h = 0x%016h", row, data);
    end
    return $sformatf("row read of row 0x%03h", row);
  endfunction

  task automatic macro_check(input int bank, input logic enable, input logic write,
                             input logic [8:0] address, input logic [63:0] data);
    logic [9:0] row;
    if (enable === 1'b1) begin
      row = {bank[0], address};
      if (write === 1'b1) begin
        macro_writes = macro_writes + 1;
      end else begin
        macro_reads = macro_reads + 1;
      end
      if (watch_macros && !command_open) begin
        fail($sformatf("unasked macro %s at %0.1f ns, with no host command open",
                       command_text(write === 1'b1, row, data), $realtime));
      end else if (watch_macros && ((write === 1'b1) != command_write || row != command_row
                                    || (command_write && data !== command_data))) begin
        fail($sformatf("macro %s at %0.1f ns, while the host posted a %s",
                       command_text(write === 1'b1, row, data), $realtime,
                       command_text(command_write, command_row, command_data)));
      end else if (watch_macros && command_dropped && command_accesses > 0) begin
        fail($sformatf("macro %s at %0.1f ns, again after rst_reg_n fell at %0.1f ns and dropped it",
                       command_text(write === 1'b1, row, data), $realtime, reg_fall));
      end else begin
        if (watch_macros && command_dropped && dsp_edges - drop_edge > DROP_EDGES) begin
          fail($sformatf("macro %s at %0.1f ns, clk_dsp edge %0d after rst_reg_n fell at %0.1f ns and dropped it, expected edge %0d at the latest",
                         command_text(write === 1'b1, row, data), $realtime, dsp_edges - drop_edge,
                         reg_fall, DROP_EDGES));
        end
        if (command_accesses == 0) begin
          command_reached = $realtime;
        end
        command_accesses = command_accesses + 1;
      end
    end
  endtask

  always @(negedge rst_reg_n) begin
    if (command_open) begin
      command_dropped = 1'b1;
      drop_edge       = dsp_edges;
    end
  end

  always @(posedge clk_dsp) begin
    dsp_edges = dsp_edges + 1;
    macro_check(0, dut.u_model_table.g_bank[0].u_sram.u_macro.A_MEN,
                dut.u_model_table.g_bank[0].u_sram.u_macro.A_WEN,
                dut.u_model_table.g_bank[0].u_sram.u_macro.A_ADDR,
                dut.u_model_table.g_bank[0].u_sram.u_macro.A_DIN);
    macro_check(1, dut.u_model_table.g_bank[1].u_sram.u_macro.A_MEN,
                dut.u_model_table.g_bank[1].u_sram.u_macro.A_WEN,
                dut.u_model_table.g_bank[1].u_sram.u_macro.A_ADDR,
                dut.u_model_table.g_bank[1].u_sram.u_macro.A_DIN);
  end

  // The command is open from the raise of its TABLE_CMD write, because
  // the macro access can come before that write's acknowledge.
  task automatic raise_command(input bit write);
    host_tag         = ~host_tag;
    command_open     = 1'b1;
    command_write    = write;
    command_row      = host_row;
    command_data     = host_wdata;
    command_accesses = 0;
    command_resets   = dsp_resets;
    command_dropped  = 1'b0;
    if (write) begin
      posted_writes = posted_writes + 1;
    end else begin
      posted_reads = posted_reads + 1;
    end
    raise(1'b1, ADDR_TABLE_CMD, {30'd0, write, host_tag});
  endtask

  // A command carried out again after a clk_dsp reset that cut it short
  // is accepted, because it repeats the host's own arguments.
  task automatic await_completion();
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_register(ADDR_STATUS, status);
    while (status[0] !== host_tag && polls < POLL_LIMIT) begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
    end
    if (status[0] !== host_tag) begin
      fail($sformatf("%s with TAG %0d never shown complete, TABLE_DONE_TAG still %0d after %0d STATUS reads",
                     command_text(command_write, command_row, command_data), host_tag, status[0], polls + 1));
    end else if (watch_macros && command_accesses == 0) begin
      fail($sformatf("%s with TAG %0d shown complete (TABLE_DONE_TAG %0d) at %0.1f ns, but the macro was never accessed",
                     command_text(command_write, command_row, command_data), host_tag, status[0], edge_time));
    end else if (watch_macros && command_accesses > 1 && command_resets == dsp_resets) begin
      fail($sformatf("%s carried out %0d times", command_text(command_write, command_row, command_data),
                     command_accesses));
    end
    command_open = 1'b0;
  endtask

  task automatic post_command(input bit write);
    logic [31:0] unused;
    int          ack_edge;
    raise_command(write);
    await_ack(8, unused, ack_edge);
    if (ack_edge != ACK_EDGE) begin
      fail($sformatf("write TABLE_CMD (0x007) = 0x%08h: %s, expected edge %0d",
                     {30'd0, write, host_tag}, ack_text(ack_edge, 8), ACK_EDGE));
    end
    drop();
    idle(SPACING);
    await_completion();
  endtask

  task automatic set_row(input logic [9:0] row);
    if (row != host_row) begin
      write_register(ADDR_TABLE_ADDR, {22'd0, row});
      host_row = row;
    end
  endtask

  logic [9:0] last_written = 10'd0;

  task automatic table_write(input logic [9:0] row, input logic [63:0] data);
    set_row(row);
    write_register(ADDR_TABLE_WDATA_LO, data[31:0]);
    write_register(ADDR_TABLE_WDATA_HI, data[63:32]);
    host_wdata = data;
    post_command(1'b1);
    table_model[int'(row)] = data;
    last_written = row;
  endtask

  task automatic table_read(input logic [9:0] row, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    set_row(row);
    post_command(1'b0);
    read_register(ADDR_TABLE_RDATA_LO, low);
    read_register(ADDR_TABLE_RDATA_HI, high);
    data = {high, low};
  endtask

  task automatic check_row(input logic [9:0] row, input string when);
    logic [63:0] value;
    table_read(row, value);
    if (value !== table_model[int'(row)]) begin
      fail($sformatf("row 0x%03h read back %s returns 0x%016h, expected 0x%016h",
                     row, when, value, table_model[int'(row)]));
    end
  endtask

  // Posts a read of a written row if needed, so that the last command
  // shown complete carries TAG 1
  task automatic make_tag_one(input logic [9:0] row);
    if (host_tag == 1'b0) begin
      check_row(row, "to set TAG 1");
    end
  endtask

  // ====================================================================
  // Rule 1, register port during a clk_dsp reset
  // ====================================================================

  // The reset falls 0.1 to 48.9 ns after the drive point, so 1.1 to 49.9
  // ns after an edge. A request raised now is first high at the first
  // edge after the fall, one raised a cycle later at the second.
  task automatic held_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit acked);
    real fall_delay;
    real length;
    int  which;
    int  ack_edge;
    fall_delay = pick_ns(0.1, 48.9);
    length     = pick_ns(200.0, 300.0);
    which      = pick(1, 2);
    release_at = $realtime + fall_delay + length;
    fork
      pulse_dsp_reset(fall_delay, length);
    join_none
    if (which == 2) begin
      step();
    end
    raise(write, address, data);
    await_ack(READY_LIMIT, rdata, ack_edge);
    acked = ack_edge >= 0;
    if (!acked) begin
      fail($sformatf("%s first high at edge %0d after rst_dsp_n fell (%0.1f ns, low %0.1f ns) got no reg_ack within %0d edges",
                     access_text(write, address, data), which, dsp_fall, length, READY_LIMIT));
    end else if (write && rdata !== 32'd0) begin
      fail($sformatf("%s returned reg_rdata 0x%08h with its reg_ack, expected zero",
                     access_text(write, address, data), rdata));
    end
    drop();
    wait_until(release_at);
    idle(SPACING);
    wait_ready("the clk_dsp reset");
  endtask

  task automatic rule1_held(input int number, input bit write);
    logic [31:0] value;
    logic [31:0] data;
    bit          acked;
    logic [11:0] address;
    address = write ? ADDR_THRESHOLD : ADDR_ID;
    data    = write ? 32'(pick(1, 1023)) : 32'd0;
    trial   = $sformatf("held trial %0d, %s", number, access_text(write, address, data));
    idle(pick(0, 3));
    held_request(write, address, data, value, acked);
    if (acked && !write && value !== ID_VALUE) begin
      fail($sformatf("read ID held over the reset returned 0x%08h, expected 0x%08h", value, ID_VALUE));
    end
    if (write) begin
      check_register(ADDR_THRESHOLD, data, "after the release");
    end
  endtask

  // The request is seen at the next edge, and the reset falls 0.5 to
  // 149.5 ns after that edge, before the acknowledge is sampled.
  task automatic rule1_seen_before(input int number, input bit write);
    logic [31:0] value;
    logic [31:0] data;
    real         fall_delay;
    real         length;
    logic [11:0] address;
    address    = write ? ADDR_INTERVAL_FRAMES : ADDR_ID;
    data       = write ? 32'(pick(8, 65535)) : 32'd0;
    trial      = $sformatf("seen-before trial %0d, %s", number, access_text(write, address, data));
    idle(pick(0, 3));
    fall_delay = 2.0 * REG_HALF - DRIVE_DELAY + pick_ns(0.5, 149.5);
    length     = pick_ns(200.0, 300.0);
    release_at = $realtime + fall_delay + length;
    fork
      pulse_dsp_reset(fall_delay, length);
    join_none
    access(write, address, data, 1'b1, 1'b1, ID_VALUE, value);
    drop();
    wait_until(release_at);
    idle(SPACING);
    wait_ready("the clk_dsp reset");
    if (write) begin
      check_register(ADDR_INTERVAL_FRAMES, data, "after the release");
    end
  endtask

  task automatic rule1_table(input int number, input logic [9:0] row, output bit written);
    logic [31:0] unused;
    logic [63:0] data;
    logic [63:0] value;
    data  = {draw(), draw()};
    trial = $sformatf("table trial %0d, row write of row 0x%03h posted over a clk_dsp reset", number, row);
    make_tag_one(last_written);
    set_row(row);
    write_register(ADDR_TABLE_WDATA_LO, data[31:0]);
    write_register(ADDR_TABLE_WDATA_HI, data[63:32]);
    host_wdata = data;
    idle(pick(0, 3));

    // TABLE_CMD = 0x2, WRITE with TAG 0
    begin
      real fall_delay;
      real length;
      int  which;
      int  ack_edge;
      fall_delay = pick_ns(0.1, 48.9);
      length     = pick_ns(200.0, 300.0);
      which      = pick(1, 2);
      release_at = $realtime + fall_delay + length;
      fork
        pulse_dsp_reset(fall_delay, length);
      join_none
      if (which == 2) begin
        step();
      end
      raise_command(1'b1);
      await_ack(READY_LIMIT, unused, ack_edge);
      if (ack_edge < 0) begin
        fail($sformatf("write TABLE_CMD (0x007) = 0x00000002 got no reg_ack within %0d edges", READY_LIMIT));
      end
      drop();
      wait_until(release_at);
    end
    idle(SPACING);
    wait_ready("the clk_dsp reset");
    await_completion();
    table_model[int'(row)] = data;
    last_written = row;

    table_read(row, value);
    written = value === data;
    if (!written) begin
      fail($sformatf("row 0x%03h reads 0x%016h after its write, expected 0x%016h", row, value, data));
    end
  endtask

  task automatic run_rule1();
    bit         written;
    int         rows_written;
    logic [9:0] rows [12];
    for (int index = 0; index < 12; index++) begin
      rows[index] = 10'(64 * index + pick(0, 63));
    end

    for (int number = 0; number < 12; number++) begin
      rule1_held(number, number % 2 == 1);
    end
    for (int number = 0; number < 4; number++) begin
      rule1_seen_before(number, number % 2 == 1);
    end

    // TAG 1 shown complete before the first table trial
    trial = "table set-up";
    table_write(rows[0], {draw(), draw()});
    make_tag_one(last_written);
    rows_written = 0;
    for (int number = 0; number < 12; number++) begin
      rule1_table(number, rows[number], written);
      rows_written = rows_written + int'(written);
    end
    note($sformatf("rows written over a clk_dsp reset: %0d of 12", rows_written));
  endtask

  // ====================================================================
  // Rule 2, TABLE_CMD handshake across each reset alone
  // ====================================================================

  // A: a clk_dsp reset with TAG 1 shown complete and TABLE_ADDR moved
  task automatic rule2_unasked(input int record);
    logic [9:0]  rows [$];
    logic [9:0]  target;
    logic [63:0] value;
    real         fall_delay;
    real         length;
    int          count;
    trial = $sformatf("2A unasked write, record %0d set-up", record);
    count = host_tag == 1'b0 ? 9 : 8;
    for (int index = 0; index < count; index++) begin
      rows.push_back(10'(32 * record + (index < 3 ? index : index + 5)));
    end
    foreach (rows[index]) begin
      table_write(rows[index], {draw(), draw()});
    end
    if (host_tag != 1'b1) begin
      fail("set-up ends with TAG 0");
    end

    target = rows[pick(0, count - 2)];
    set_row(target);
    idle(pick(0, 3));
    length     = pick_ns(200.0, 360.0);
    fall_delay = pick_ns(0.1, 48.9);
    trial      = $sformatf("2A unasked write, read of row 0x%03h of record %0d after a clk_dsp reset of %0.1f ns",
                           target, record, length);
    release_at = $realtime + fall_delay + length;
    fork
      pulse_dsp_reset(fall_delay, length);
    join_none
    wait_until(release_at);
    idle(SPACING);
    wait_ready("the clk_dsp reset");

    post_command(1'b0);
    read_register(ADDR_TABLE_RDATA_LO, value[31:0]);
    read_register(ADDR_TABLE_RDATA_HI, value[63:32]);
    if (value !== table_model[int'(target)]) begin
      fail($sformatf("read of row 0x%03h after the reset returns 0x%016h, expected 0x%016h (last TABLE_WDATA 0x%016h)",
                     target, value, table_model[int'(target)], host_wdata));
    end

    trial = $sformatf("2A unasked write, rows of record %0d read back", record);
    foreach (rows[index]) begin
      check_row(rows[index], "after the clk_dsp reset");
    end
  endtask

  // B: a clk_dsp reset just after a row write is posted
  task automatic rule2_lost(input int number);
    logic [63:0] data;
    logic [63:0] value;
    real         fall_delay;
    real         length;
    trial = $sformatf("2B lost command, trial %0d set-up", number);
    make_tag_one(last_written);
    data = {draw(), draw()};
    set_row(10'h12e);
    write_register(ADDR_TABLE_WDATA_LO, data[31:0]);
    write_register(ADDR_TABLE_WDATA_HI, data[63:32]);
    host_wdata = data;
    idle(pick(0, 3));

    // rst_dsp_n falls 1 to 150 ns after the acknowledge edge
    begin
      logic [31:0] unused;
      int          ack_edge;
      raise_command(1'b1);
      await_ack(8, unused, ack_edge);
      if (ack_edge != ACK_EDGE) begin
        fail($sformatf("write TABLE_CMD (0x007) = 0x00000002: %s, expected edge %0d", ack_text(ack_edge, 8), ACK_EDGE));
      end
      drop();
    end
    fall_delay = pick_ns(0.0, 149.0);
    length     = pick_ns(200.0, 300.0);
    trial      = $sformatf("2B lost command, trial %0d, row write of row 0x12e, rst_dsp_n low %0.1f ns after the acknowledge for %0.1f ns",
                           number, fall_delay + DRIVE_DELAY, length);
    release_at = $realtime + fall_delay + length;
    fork
      pulse_dsp_reset(fall_delay, length);
    join_none
    wait_until(release_at);
    idle(SPACING);
    wait_ready("the clk_dsp reset");
    await_completion();
    table_model[int'(10'h12e)] = data;
    last_written = 10'h12e;

    table_read(10'h12e, value);
    if (value !== data) begin
      fail($sformatf("row 0x12e reads 0x%016h after the reset, expected the posted 0x%016h", value, data));
    end
  endtask

  // C: a clk_reg reset after TAG 1 has been shown complete
  task automatic rule2_host_reset();
    logic [9:0]  rows [4];
    logic [31:0] status;
    real         fall_delay;
    real         length;
    int          polls;
    int          reads_before;
    int          writes_before;
    trial   = "2C host reset, set-up";
    rows[0] = 10'h0a0 + 10'(pick(0, 31));
    rows[1] = 10'h3e0 + 10'(pick(0, 31));
    rows[2] = 10'h000;
    rows[3] = 10'h200 + 10'(pick(1, 31));
    foreach (rows[index]) begin
      table_write(rows[index], {draw(), draw()});
    end
    make_tag_one(last_written);

    idle(pick(0, 3));
    length = pick_ns(200.0, 300.0);
    trial  = $sformatf("2C host reset, rst_reg_n low %0.1f ns after TAG 1 shown complete", length);
    reads_before  = macro_reads;
    writes_before = macro_writes;
    fall_delay    = pick_ns(0.1, 48.9);
    release_at    = $realtime + fall_delay + length;
    fork
      pulse_reg_reset(fall_delay, length);
    join_none
    wait_until(release_at);
    host_tag   = 1'b0;
    host_row   = 10'd0;
    host_wdata = 64'd0;
    idle(SPACING);
    wait_ready("the clk_reg reset");

    polls = 0;
    read_register(ADDR_STATUS, status);
    while (status[0] !== host_tag && polls < POLL_LIMIT) begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
    end
    if (status[0] !== host_tag) begin
      fail($sformatf("TABLE_DONE_TAG reads %0d after the clk_reg reset, expected TAG %0d", status[0], host_tag));
    end
    check_register(ADDR_TABLE_CMD, 32'd0, "after the clk_reg reset");
    idle(40);
    if (macro_reads != reads_before || macro_writes != writes_before) begin
      fail($sformatf("%0d macro reads and %0d writes after the clk_reg reset, with no command posted",
                     macro_reads - reads_before, macro_writes - writes_before));
    end

    trial = "2C host reset, rows read back";
    foreach (rows[index]) begin
      check_row(rows[index], "after the clk_reg reset");
    end
  endtask

  task automatic run_rule2();
    int record;
    watch_macros = 1'b1;
    record       = pick(16, 30);
    rule2_unasked(record);
    for (int number = 0; number < 12; number++) begin
      rule2_lost(number);
    end
    rule2_host_reset();
    note($sformatf("row commands posted: %0d writes, %0d reads; macro accesses: %0d writes, %0d reads",
                   posted_writes, posted_reads, macro_writes, macro_reads));
  endtask

  // ====================================================================
  // Rule 3, held request
  // ====================================================================

  logic [31:0] control_model [8];

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      ADDR_CTRL:            return 32'h0000_0001;
      ADDR_INTERVAL_FRAMES: return 32'h0000_ffff;
      ADDR_ACTIVE_RECORD:   return 32'h0000_001f;
      ADDR_THRESHOLD:       return 32'h0000_03ff;
      ADDR_TABLE_ADDR:      return 32'h0000_03ff;
      ADDR_TABLE_CMD:       return 32'h0000_0003;
      default:              return 32'hffff_ffff;
    endcase
  endfunction

  // Status registers read zero here: no samples, no model and TAG 0
  function automatic logic [31:0] expected_value(input logic [11:0] address);
    if (address[11:3] == 9'd0) begin
      return control_model[address[2:0]];
    end
    if (address == ADDR_ID) begin
      return ID_VALUE;
    end
    return 32'd0;
  endfunction

  // A new value, non-zero and unlike every other register's
  function automatic logic [31:0] fresh_value(input logic [11:0] address);
    logic [31:0] value;
    bit          clash;
    do begin
      value = draw() & field_mask(address);
      clash = value == 32'd0 || value == ID_VALUE;
      for (int index = 0; index < 8; index++) begin
        clash = clash || value == control_model[index];
      end
    end while (clash);
    return value;
  endfunction

  task automatic run_rule3();
    logic [11:0] written [6];
    logic [11:0] readable [$];
    logic [11:0] candidates [$];
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] returned;
    logic [31:0] expected;
    logic [31:0] last_return;
    int          acks_before;
    int          accesses_before;
    int          gap;
    int          reads;
    int          writes;
    bit          write;

    written  = '{ADDR_INTERVAL_FRAMES, ADDR_ACTIVE_RECORD, ADDR_THRESHOLD,
                 ADDR_TABLE_ADDR, ADDR_TABLE_WDATA_LO, ADDR_TABLE_WDATA_HI};
    readable = '{ADDR_CTRL, ADDR_INTERVAL_FRAMES, ADDR_ACTIVE_RECORD, ADDR_THRESHOLD,
                 ADDR_TABLE_ADDR, ADDR_TABLE_WDATA_LO, ADDR_TABLE_WDATA_HI, ADDR_TABLE_CMD,
                 ADDR_ID, ADDR_ID, ADDR_ID, ADDR_STATUS, ADDR_TABLE_RDATA_LO, 12'h008, 12'h10b, 12'hfff};
    control_model = '{32'd0, 32'd16, 32'd0, 32'd64, 32'd0, 32'd0, 32'd0, 32'd0};

    // Known values, spaced
    trial = "3 set-up";
    foreach (written[index]) begin
      value = fresh_value(written[index]);
      write_register(written[index], value);
      control_model[written[index][2:0]] = value;
    end
    foreach (written[index]) begin
      check_register(written[index], control_model[written[index][2:0]], "after set-up");
    end

    // 60 accesses, back to back or one or two edges apart. Each read
    // follows an access that returned a different value, so data taken
    // from a neighbour shows.
    count_strays    = 1'b1;
    acks_before     = ack_count;
    accesses_before = accesses;
    last_return     = 32'd0;
    reads           = 0;
    writes          = 0;
    for (int number = 0; number < 60; number++) begin
      write = pick(0, 4) == 0;
      if (write) begin
        address = written[pick(0, 5)];
        value   = fresh_value(address);
      end else begin
        candidates.delete();
        foreach (readable[index]) begin
          if (expected_value(readable[index]) != last_return) begin
            candidates.push_back(readable[index]);
          end
        end
        address = candidates[pick(0, candidates.size() - 1)];
        value   = 32'd0;
      end
      expected = write ? 32'd0 : expected_value(address);

      // Three in five back to back, the others after one or two idle edges
      gap = pick(0, 4);
      gap = gap < 3 ? 0 : gap - 2;
      if (number == 0) begin
        trial = "3 first access";
      end else if (gap == 0) begin
        trial = $sformatf("3 back to back, access %0d raised right after edge 3 of access %0d", number, number - 1);
      end else begin
        trial = $sformatf("3 two idle edges, access %0d", number);
        if (gap == 1) begin
          trial = $sformatf("3 one idle edge, access %0d", number);
        end
        drop();
        idle(gap);
      end

      access(write, address, value, 1'b1, 1'b1, expected, returned);
      if (write) begin
        control_model[address[2:0]] = value;
        writes = writes + 1;
      end else begin
        reads = reads + 1;
      end
      last_return = expected;
    end
    drop();
    idle(8);
    count_strays = 1'b0;

    trial = "3 totals";
    if (ack_count - acks_before != accesses - accesses_before) begin
      fail($sformatf("%0d acknowledges for %0d accesses (%0d reads, %0d writes)",
                     ack_count - acks_before, accesses - accesses_before, reads, writes));
    end
    note($sformatf("%0d accesses (%0d reads, %0d writes), %0d acknowledges",
                   accesses - accesses_before, reads, writes, ack_count - acks_before));

    trial = "3 read-back";
    foreach (written[index]) begin
      check_register(written[index], control_model[written[index][2:0]], "after the sequence");
    end
  endtask

  // ====================================================================
  // Trial resets
  // ====================================================================

  realtime dsp_release = 0.0;
  realtime reg_release = 0.0;

  function automatic longint picoseconds(input realtime moment);
    return longint'(moment * 1000.0);
  endfunction

  // clk_dsp rises at 4.166 ns and every 8.333 ns after it, clk_reg every
  // 50 ns after its last edge while no stretch is pending
  function automatic bit on_clock_edge(input longint moment);
    return (moment - 4166) % 8333 == 0 || (moment - reg_edge_ps) % 50000 == 0;
  endfunction

  // A release on a clock edge is a race in a simulation without delays,
  // so it is moved 1 ps later until it clears both clocks.
  function automatic realtime clear_of_edges(input realtime moment);
    longint moment_ps;
    moment_ps = picoseconds(moment);
    while (on_clock_edge(moment_ps)) begin
      moment_ps = moment_ps + 1;
    end
    return real'(moment_ps) / 1000.0;
  endfunction

  task automatic hold_reset(input bit host, input realtime fall_at, input realtime rise_at);
    realtime now;
    now = $realtime;
    #(fall_at - now);
    if (host) begin
      rst_reg_n = 1'b0;
    end else begin
      rst_dsp_n = 1'b0;
    end
    now = $realtime;
    #(rise_at - now);
    if (host) begin
      rst_reg_n = 1'b1;
    end else begin
      rst_dsp_n = 1'b1;
    end
  endtask

  // rst_dsp_n, rst_reg_n or both fall at fall_at, each rising after its
  // own length. release_at is the later release.
  task automatic start_resets(input bit dsp, input bit host, input realtime fall_at,
                              input real dsp_length, input real reg_length);
    release_at = 0.0;
    if (dsp) begin
      dsp_release = clear_of_edges(fall_at + dsp_length);
      release_at  = dsp_release;
      fork
        hold_reset(1'b0, fall_at, dsp_release);
      join_none
    end
    if (host) begin
      reg_release = clear_of_edges(fall_at + reg_length);
      if (reg_release > release_at) begin
        release_at = reg_release;
      end
      fork
        hold_reset(1'b1, fall_at, reg_release);
      join_none
    end
  endtask

  // Both fall together. The first rises 200 to 360 ns later, the other up
  // to 500 ns after it.
  task automatic start_both(input realtime fall_at, input bit dsp_first, output real gap);
    real first;
    first = pick_ns(200.0, 360.0);
    gap   = pick_ns(0.0, 500.0);
    if (dsp_first) begin
      start_resets(1'b1, 1'b1, fall_at, first, first + gap);
    end else begin
      start_resets(1'b1, 1'b1, fall_at, first + gap, first);
    end
  endtask

  function automatic string first_text(input bit dsp_first);
    if (dsp_first) begin
      return "rst_dsp_n";
    end
    return "rst_reg_n";
  endfunction

  // The host's copies after a clk_reg reset, and the command it dropped,
  // written at its macro or not
  task automatic forget_host_state();
    if (command_open && command_write && command_accesses > 0) begin
      table_model[int'(command_row)] = command_data;
      last_written = command_row;
    end
    command_open    = 1'b0;
    command_dropped = 1'b0;
    host_tag        = 1'b0;
    host_row        = 10'd0;
    host_wdata      = 64'd0;
  endtask

  task automatic check_status_tag(input string when);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[0] !== host_tag) begin
      fail($sformatf("STATUS read %s (reg_ack at %0.1f ns) shows TABLE_DONE_TAG %0d, expected TAG %0d",
                     when, edge_time, status[0], host_tag));
    end
  endtask

  task automatic check_rows(input logic [9:0] rows [$], input string when);
    foreach (rows[index]) begin
      check_row(rows[index], when);
    end
  endtask

  // Rows of known contents, row 0 among them
  logic [9:0] kept_rows [$];

  task automatic write_kept_rows(input int count);
    logic [9:0] row;
    bit         taken [int];
    kept_rows.delete();
    kept_rows.push_back(10'd0);
    taken[0] = 1'b1;
    for (int index = 1; index < count; index++) begin
      do begin
        row = 10'(pick(1, 1023));
      end while (taken.exists(int'(row)));
      kept_rows.push_back(row);
      taken[int'(row)] = 1'b1;
    end
    foreach (kept_rows[index]) begin
      table_write(kept_rows[index], {draw(), draw()});
    end
  endtask

  // The command row, row 0 and one more kept row
  function automatic void pick_rows(input logic [9:0] row, output logic [9:0] rows [$]);
    logic [9:0] other;
    rows.delete();
    rows.push_back(row);
    if (row != 10'd0) begin
      rows.push_back(10'd0);
    end
    other = kept_rows[pick(1, kept_rows.size() - 1)];
    if (other != row) begin
      rows.push_back(other);
    end
  endfunction

  // ====================================================================
  // Rule 4, STATUS after a clk_reg reset
  // ====================================================================

  // Coverage only: a status transfer whose snapshot is taken and not yet
  // loaded, held while both resets are high so that a fall leaves it as
  // it was just before
  bit status_in_flight = 1'b0;
  bit status_busy_fall = 1'b0;

  always @(dut.u_status_crossing.request, dut.u_status_crossing.acknowledge) begin
    if (rst_reg_n === 1'b1 && rst_dsp_n === 1'b1) begin
      status_in_flight = dut.u_status_crossing.request === 1'b1 && dut.u_status_crossing.acknowledge === 1'b0;
    end
  end

  always @(negedge rst_reg_n) begin
    status_busy_fall = status_in_flight;
  end

  // Posts the next command and polls STATUS back to back from its
  // acknowledge. A read that shows the new TAG must come after the
  // command's macro access.
  task automatic post_and_poll(input bit write);
    logic [31:0] unused;
    logic [31:0] status;
    realtime     first_edge;
    int          ack_edge;
    int          polls;
    bit          shown;
    raise_command(write);
    await_ack(8, unused, ack_edge);
    if (ack_edge != ACK_EDGE) begin
      fail($sformatf("write TABLE_CMD (0x007) = 0x%08h: %s, expected edge %0d",
                     {30'd0, write, host_tag}, ack_text(ack_edge, 8), ACK_EDGE));
    end

    polls = 0;
    shown = 1'b0;
    while (!shown && polls < POLL_LIMIT) begin
      first_edge = $realtime - DRIVE_DELAY + 2.0 * REG_HALF;
      access(1'b0, ADDR_STATUS, 32'd0, 1'b1, 1'b0, 32'd0, status);
      polls = polls + 1;
      shown = status[0] === host_tag;
    end
    drop();
    idle(SPACING);

    if (!shown) begin
      fail($sformatf("%s with TAG %0d never shown complete in %0d back-to-back STATUS reads",
                     command_text(command_write, command_row, command_data), host_tag, polls));
    end else if (command_accesses == 0) begin
      fail($sformatf("STATUS read %0d, seen at edge %0.1f ns, shows TABLE_DONE_TAG %0d equal to TAG, but the %s has not reached its macro",
                     polls, first_edge, status[0], command_text(command_write, command_row, command_data)));
    end else if (command_reached >= first_edge) begin
      fail($sformatf("STATUS read %0d, seen at edge %0.1f ns, shows TABLE_DONE_TAG %0d equal to TAG, but the %s reached its macro only at %0.1f ns",
                     polls, first_edge, status[0], command_text(command_write, command_row, command_data),
                     command_reached));
    end
    command_open = 1'b0;
  endtask

  task automatic rule4_trial(input int number, input bit both, output bit in_flight);
    logic [31:0] status;
    logic [63:0] data;
    logic [63:0] value;
    logic [9:0]  row;
    realtime     fall_at;
    real         gap;
    bit          at_once;
    bit          write;
    trial = $sformatf("4 trial %0d set-up", number);
    make_tag_one(last_written);

    // Any point of the status crossing's six-cycle round
    idle(pick(0, 5));
    fall_at = $realtime + pick_ns(0.1, 48.9);
    if (both) begin
      start_both(fall_at, number % 4 < 2, gap);
      trial = $sformatf("4 trial %0d, both resets at %0.1f ns, %s released first, the other %0.1f ns later",
                        number, fall_at, first_text(number % 4 < 2), gap);
    end else begin
      start_resets(1'b0, 1'b1, fall_at, 0.0, pick_ns(200.0, 360.0));
      trial = $sformatf("4 trial %0d, rst_reg_n low from %0.1f ns to %0.1f ns", number, fall_at, reg_release);
    end

    // The first STATUS read is raised once rst_reg_n is high again
    wait_until(reg_release);
    in_flight = status_busy_fall;
    forget_host_state();
    access(1'b0, ADDR_STATUS, 32'd0, 1'b0, 1'b0, 32'd0, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("first STATUS read after the release (reg_ack at %0.1f ns) shows TABLE_DONE_TAG %0d, expected TAG 0",
                     edge_time, status[0]));
    end

    // Either a read of row 0 posted right after it, or more reads first
    at_once = number % 2 == 1;
    write   = 1'b0;
    row     = 10'd0;
    if (!at_once) begin
      drop();
      for (int count = 0; count < 6; count++) begin
        idle(pick(0, 2));
        access(1'b0, ADDR_STATUS, 32'd0, 1'b1, 1'b0, 32'd0, status);
        drop();
        if (status[0] !== 1'b0) begin
          fail($sformatf("STATUS read %0d after the release (reg_ack at %0.1f ns) shows TABLE_DONE_TAG %0d, expected TAG 0",
                         count + 2, edge_time, status[0]));
        end
      end
      idle(SPACING);
      check_register(ADDR_TABLE_CMD, 32'd0, "after the release");
      row   = kept_rows[pick(0, kept_rows.size() - 1)];
      write = pick(0, 1) == 1;
      set_row(row);
      if (write) begin
        data = {draw(), draw()};
        write_register(ADDR_TABLE_WDATA_LO, data[31:0]);
        write_register(ADDR_TABLE_WDATA_HI, data[63:32]);
        host_wdata = data;
      end
    end
    post_and_poll(write);

    if (write) begin
      table_model[int'(row)] = data;
      last_written = row;
    end else begin
      read_register(ADDR_TABLE_RDATA_LO, value[31:0]);
      read_register(ADDR_TABLE_RDATA_HI, value[63:32]);
      if (value !== table_model[int'(row)]) begin
        fail($sformatf("read of row 0x%03h posted after the release returns 0x%016h, expected 0x%016h",
                       row, value, table_model[int'(row)]));
      end
    end
  endtask

  task automatic run_rule4();
    int falls;
    int in_flight;
    bit busy;
    watch_macros = 1'b1;
    trial        = "4 set-up";
    write_kept_rows(6);
    falls     = 0;
    in_flight = 0;
    for (int number = 0; number < 16; number++) begin
      rule4_trial(number, number >= 8, busy);
      falls     = falls + 1;
      in_flight = in_flight + int'(busy);
    end
    trial = "4 rows read back";
    check_rows(kept_rows, "at the end");
    note($sformatf("status transfer in flight at %0d of %0d falls of rst_reg_n", in_flight, falls));
  endtask

  // ====================================================================
  // Rule 5, both resets with a row command open
  // ====================================================================

  task automatic rule5_trial(input int number, inout int reached);
    logic [31:0] unused;
    logic [63:0] data;
    logic [9:0]  row;
    logic [9:0]  rows [$];
    realtime     fall_at;
    real         gap;
    int          ack_edge;
    bit          write;
    bit          dsp_first;
    trial = $sformatf("5 trial %0d set-up", number);
    if (pick(0, 1) == 1) begin
      make_tag_one(last_written);
    end
    row   = kept_rows[pick(0, kept_rows.size() - 1)];
    write = pick(0, 3) != 0;
    data  = {draw(), draw()};
    set_row(row);
    if (write) begin
      write_register(ADDR_TABLE_WDATA_LO, data[31:0]);
      write_register(ADDR_TABLE_WDATA_HI, data[63:32]);
      host_wdata = data;
    end
    idle(pick(0, 3));

    raise_command(write);
    await_ack(8, unused, ack_edge);
    if (ack_edge != ACK_EDGE) begin
      fail($sformatf("write TABLE_CMD (0x007): %s, expected edge %0d", ack_text(ack_edge, 8), ACK_EDGE));
    end
    drop();

    // Both fall up to 300 ns after the acknowledge, while the command may
    // or may not have reached clk_dsp
    dsp_first = number % 2 == 0;
    fall_at   = $realtime + pick_ns(0.1, 299.9);
    start_both(fall_at, dsp_first, gap);
    trial = $sformatf("5 trial %0d, %s open, both resets %0.1f ns after its acknowledge, %s released first, the other %0.1f ns later",
                      number, command_text(write, row, data), fall_at - $realtime + DRIVE_DELAY,
                      first_text(dsp_first), gap);
    wait_until(release_at);
    reached = reached + int'(command_accesses > 0);
    forget_host_state();
    idle(SPACING);
    wait_ready("both resets");

    check_status_tag("after both resets");
    check_register(ADDR_TABLE_CMD, 32'd0, "after both resets");
    idle(40);
    pick_rows(row, rows);
    check_rows(rows, "after both resets");
  endtask

  task automatic run_rule5();
    int reached;
    watch_macros = 1'b1;
    trial        = "5 set-up";
    write_kept_rows(8);
    reached = 0;
    for (int number = 0; number < 12; number++) begin
      rule5_trial(number, reached);
    end
    trial = "5 rows read back";
    check_rows(kept_rows, "at the end");
    note($sformatf("open commands that reached their macro before both resets: %0d of 12", reached));
  endtask

  // ====================================================================
  // Rule 6, rst_reg_n during an access or an open row command
  // ====================================================================

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      ADDR_INTERVAL_FRAMES: return 32'd16;
      ADDR_THRESHOLD:       return 32'd64;
      default:              return 32'd0;
    endcase
  endfunction

  // After the release: ready, TAG and TABLE_DONE_TAG 0, the control
  // registers at their reset values, no command posted, and the rows
  task automatic after_host_reset(input logic [9:0] row);
    logic [9:0] rows [$];
    wait_until(release_at);
    forget_host_state();
    idle(SPACING);
    count_strays = 1'b0;
    wait_ready("the clk_reg reset");
    check_status_tag("after the clk_reg reset");
    for (int index = 0; index < 8; index++) begin
      check_register(12'(index), reset_value(12'(index)), "after the clk_reg reset");
    end
    idle(40);
    pick_rows(row, rows);
    check_rows(rows, "after the clk_reg reset");
  endtask

  // The reset falls in the cycle before edge 0, 1, 2 or 3 of the access,
  // and the host drops the request at the first edge that samples it low
  task automatic rule6_access(input int number);
    logic [11:0] address;
    logic [31:0] data;
    logic [63:0] row_data;
    logic [9:0]  row;
    realtime     fall_at;
    int          kind;
    int          low_edge;
    bit          write;
    trial = $sformatf("6 access trial %0d set-up", number);
    make_tag_one(last_written);
    kind     = pick(0, 3);
    low_edge = number % 4;
    row      = kept_rows[pick(0, kept_rows.size() - 1)];
    if (kind == 3) begin
      row_data = {draw(), draw()};
      set_row(row);
      write_register(ADDR_TABLE_WDATA_LO, row_data[31:0]);
      write_register(ADDR_TABLE_WDATA_HI, row_data[63:32]);
      host_wdata = row_data;
    end
    idle(pick(0, 3));

    case (kind)
      0: begin write = 1'b0; address = ADDR_ID;        data = 32'd0; end
      1: begin write = 1'b0; address = ADDR_STATUS;    data = 32'd0; end
      2: begin write = 1'b1; address = ADDR_THRESHOLD; data = 32'(pick(1, 1023)); end
      default: begin write = 1'b1; address = ADDR_TABLE_CMD; data = {30'd0, 1'b1, ~host_tag}; end
    endcase
    fall_at = $realtime + real'(low_edge) * 2.0 * REG_HALF + pick_ns(0.1, 48.9);
    start_resets(1'b0, 1'b1, fall_at, 0.0, pick_ns(200.0, 360.0));
    trial = $sformatf("6 access trial %0d, %s, rst_reg_n low at edge %0d of the access (%0.1f ns to %0.1f ns)",
                      number, access_text(write, address, data), low_edge, fall_at, reg_release);

    // A TABLE_CMD write is posted only if it reached edge 1
    if (kind == 3) begin
      raise_command(1'b1);
      command_open = low_edge >= 2;
    end else begin
      raise(write, address, data);
    end
    for (int count = 0; count < 8; count++) begin
      step();
      if (ack_sampled === 1'b1) begin
        fail($sformatf("reg_ack sampled at edge %0d of the access (%0.1f ns), after rst_reg_n fell at %0.1f ns",
                       count, edge_time, reg_fall));
      end
      if (reg_low_sampled) begin
        break;
      end
    end
    drop();
    holding      = 1'b0;
    accesses     = accesses + 1;
    count_strays = 1'b1;
    after_host_reset(row);
  endtask

  // The reset falls up to 300 ns after the acknowledge of a row write
  task automatic rule6_command(input int number, inout int reached);
    logic [31:0] unused;
    logic [63:0] data;
    logic [9:0]  row;
    realtime     fall_at;
    int          ack_edge;
    trial = $sformatf("6 command trial %0d set-up", number);
    if (pick(0, 1) == 1) begin
      make_tag_one(last_written);
    end
    row  = kept_rows[pick(0, kept_rows.size() - 1)];
    data = {draw(), draw()};
    set_row(row);
    write_register(ADDR_TABLE_WDATA_LO, data[31:0]);
    write_register(ADDR_TABLE_WDATA_HI, data[63:32]);
    host_wdata = data;
    idle(pick(0, 3));

    raise_command(1'b1);
    await_ack(8, unused, ack_edge);
    if (ack_edge != ACK_EDGE) begin
      fail($sformatf("write TABLE_CMD (0x007): %s, expected edge %0d", ack_text(ack_edge, 8), ACK_EDGE));
    end
    drop();
    count_strays = 1'b1;
    fall_at      = $realtime + pick_ns(0.1, 299.9);
    start_resets(1'b0, 1'b1, fall_at, 0.0, pick_ns(200.0, 360.0));
    trial = $sformatf("6 command trial %0d, %s open, rst_reg_n low %0.1f ns after its acknowledge until %0.1f ns",
                      number, command_text(1'b1, row, data), fall_at - $realtime + DRIVE_DELAY, reg_release);
    wait_until(release_at);
    reached = reached + int'(command_accesses > 0);
    after_host_reset(row);
  endtask

  task automatic run_rule6();
    int reached;
    watch_macros = 1'b1;
    trial        = "6 set-up";
    write_kept_rows(8);
    for (int number = 0; number < 16; number++) begin
      rule6_access(number);
    end
    reached = 0;
    for (int number = 0; number < 12; number++) begin
      rule6_command(number, reached);
    end
    trial = "6 rows read back";
    check_rows(kept_rows, "at the end");
    note($sformatf("open row writes that reached their macro before rst_reg_n: %0d of 12", reached));
  endtask

  // ====================================================================
  // Rule 7, first request seen after each release
  // ====================================================================

  // Seen edges counted from s or r', by case: rst_dsp_n alone, rst_reg_n
  // alone, both with rst_dsp_n last, both with rst_reg_n last
  int ready_counts [4][3];

  function automatic string case_text(input int category);
    case (category)
      0: return "rst_dsp_n alone";
      1: return "rst_reg_n alone";
      2: return "both, rst_dsp_n last";
      default: return "both, rst_reg_n last";
    endcase
  endfunction

  task automatic rule7_trial(input int number);
    logic [31:0] value;
    realtime     fall_at;
    realtime     raised_at;
    int          kind;
    int          category;
    int          first;
    int          offset;
    int          ack_edge;

    // clk_reg holds one low phase longer, so every trial starts from a
    // new phase of the two clocks
    reg_stretch = pick_ns(0.0, 8.332);
    step();
    idle(pick(0, 3));

    kind    = number % 3;
    fall_at = $realtime + pick_ns(0.1, 48.9);
    start_resets(kind != 1, kind != 0, fall_at, pick_ns(200.0, 360.0), pick_ns(200.0, 360.0));
    if (kind == 0 || (kind == 2 && dsp_release >= reg_release)) begin
      category = kind == 0 ? 0 : 2;
    end else begin
      category = kind == 1 ? 1 : 3;
    end
    trial = $sformatf("7 trial %0d, %s, low from %0.1f ns, released at %0.1f ns", number, case_text(category),
                      fall_at, release_at);

    // A read of ID raised at the first, second or third drive point
    // after the fall, before either release
    wait_until(fall_at);
    idle(pick(0, 2));
    raised_at = $realtime;
    raise(1'b0, ADDR_ID, 32'd0);
    await_ack(READY_LIMIT, value, ack_edge);
    drop();

    if (ack_edge < 0) begin
      ready_counts[category][2]++;
      fail($sformatf("read of ID raised at %0.1f ns got no reg_ack within %0d edges", raised_at, READY_LIMIT));
    end else if (edge_time < release_at) begin
      ready_counts[category][2]++;
      fail($sformatf("read of ID raised at %0.1f ns has its reg_ack sampled at %0.1f ns, before the release",
                     raised_at, edge_time));
    end else begin
      first  = category == 0 || category == 2 ? dsp_release_edge : reg_release_edge;
      offset = ack_number - ACK_EDGE - first;
      if (offset == 7 || offset == 8) begin
        ready_counts[category][offset - 7]++;
      end else begin
        ready_counts[category][2]++;
        fail($sformatf("read of ID raised at %0.1f ns seen at edge s + %0d, where s is the edge at %0.1f ns (reg_ack sampled at %0.1f ns), expected s + 7 or s + 8",
                       raised_at, offset, edge_time - real'(ack_number - first) * 2.0 * REG_HALF, edge_time));
      end
    end
    if (ack_edge >= 0 && value !== ID_VALUE) begin
      fail($sformatf("read of ID held over the release returned 0x%08h, expected 0x%08h", value, ID_VALUE));
    end
    idle(SPACING);
  endtask

  task automatic run_rule7();
    for (int number = 0; number < 96; number++) begin
      rule7_trial(number);
    end
    for (int category = 0; category < 4; category++) begin
      note($sformatf("ready edge after %s: %0d at +7, %0d at +8, %0d outside", case_text(category),
                     ready_counts[category][0], ready_counts[category][1], ready_counts[category][2]));
    end
  endtask

  // ====================================================================
  // Rule 8, order of host writes across the clocks
  // ====================================================================

  localparam int  ORDER_OFF      = 0;
  localparam int  ORDER_TRACK    = 1;
  localparam int  ORDER_RESET    = 2;
  localparam int  ORDER_LOST     = 3;
  localparam int  LOAD_LIMIT     = 26;
  localparam int  SETTLE_EDGES   = 7;
  localparam int  GROUPS         = 13;
  localparam int  RACE_OFFSETS   = 7;
  localparam int  SWEEP_TRIALS   = 12;
  localparam int  DISTANCES      = 24;
  localparam int  BURST_GAP      = 40;
  localparam int  START_LIMIT    = 200;
  localparam real SAMPLE_NS      = 3.0 * (DSP_HIGH + DSP_LOW);
  localparam real INTERVAL_NS    = 48.0 * SAMPLE_NS;
  localparam real RACE_FIRST     = 275.0;
  localparam real PAUSE_LEAD     = 900.0;

  localparam logic [31:0] CONTROL_RESET_SET = {1'b0, 16'd16, 5'd0, 10'd64};

  // Rows that the evaluator reads, relative to 32r
  localparam int EVALUATED_ROWS [19] = '{0, 1, 2, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23};

  // Model stimulus. A held sample stretches its frame, so every later
  // evaluation starts three clk_dsp cycles later.
  bit samples_on    = 1'b0;
  bit epoch_request = 1'b0;
  int sample_phase  = 0;
  int samples_held  = 0;

  always @(posedge clk_dsp) begin
    #(DRIVE_DELAY);
    sample_phase = (sample_phase + 1) % 3;
    smp_valid    = 1'b0;
    if (samples_on && sample_phase == 0) begin
      if (samples_held > 0) begin
        samples_held = samples_held - 1;
      end else begin
        smp_valid = 1'b1;
      end
    end
    epoch_strobe  = epoch_request;
    epoch_request = 1'b0;
  end

  // Host register state after each write. order_states[0] is the state
  // after write order_first, the latest that the clk_dsp copies have shown.
  logic [31:0]  order_registers [8] = '{32'd0, 32'd16, 32'd0, 32'd64, 32'd0, 32'd0, 32'd0, 32'd0};
  logic [107:0] order_states    [$];
  logic [11:0]  order_addresses [$];
  logic [31:0]  order_values    [$];
  int           order_first        = 0;
  int           order_mode         = ORDER_OFF;
  int           order_release_edge = 0;
  int           order_log_edge     = 0;
  int           order_episodes     = 0;
  int           order_round_edge   = 0;
  realtime      dsp_edge_time      = 0.0;
  string        rule8_text         = "set-up";

  function automatic logic [31:0] control_set_of();
    return {order_registers[0][0], order_registers[1][15:0], order_registers[2][4:0], order_registers[3][9:0]};
  endfunction

  function automatic logic [75:0] command_set_of();
    return {order_registers[4][9:0], order_registers[6], order_registers[5], order_registers[7][1:0]};
  endfunction

  // A monitor failure names its check ahead of the trial
  task automatic fail_check(input string check, input string reason);
    string held;
    held  = trial;
    trial = {check, ", ", rule8_text};
    fail(reason);
    trial = held;
  endtask

  // Guards of check 2, armed by a macro write to a record that the host
  // does not publish and cleared when the host publishes it
  bit         record_guard     [32];
  bit         guard_reported   [32];
  logic [9:0] guard_row        [32];
  int         guard_active     [32];
  realtime    guard_written    [32];
  int         record_failures  = 0;
  int         evaluator_reads  = 0;
  int         evaluation_starts = 0;
  int         last_read_edge   = -1000;
  realtime    start_times      [16];

  task automatic order_restart();
    order_states.delete();
    order_addresses.delete();
    order_values.delete();
    order_states.push_back({control_set_of(), command_set_of()});
    order_addresses.push_back(12'd0);
    order_values.push_back(32'd0);
    order_first = 0;
    order_mode  = ORDER_TRACK;
  endtask

  task automatic log_write(input logic [11:0] address, input logic [31:0] data);
    order_registers[address[2:0]] = data & field_mask(address);
    order_states.push_back({control_set_of(), command_set_of()});
    order_addresses.push_back(address);
    order_values.push_back(data & field_mask(address));
    order_log_edge = reg_edges;
    if (address == ADDR_ACTIVE_RECORD) begin
      record_guard[data[4:0]] = 1'b0;
    end
  endtask

  function automatic string write_text(input int index);
    return $sformatf("write %0d, %s = 0x%0h", order_first + index, name_of(order_addresses[index]),
                     order_values[index]);
  endfunction

  function automatic int last_control(input logic [31:0] control);
    for (int index = order_states.size() - 1; index >= 0; index--) begin
      if (order_states[index][107:76] === control) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int last_command(input logic [75:0] command);
    for (int index = order_states.size() - 1; index >= 0; index--) begin
      if (order_states[index][75:0] === command) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int state_match(input logic [107:0] pair);
    foreach (order_states[index]) begin
      if (order_states[index] === pair) begin
        return index;
      end
    end
    return -1;
  endfunction

  // First write after from, up to to, that changed the control set
  // (control set) or the command set
  function automatic int overtaken(input int from, input int to, input bit control);
    for (int index = from + 1; index <= to; index++) begin
      if (control && order_states[index][107:76] !== order_states[from][107:76]) begin
        return index;
      end
      if (!control && order_states[index][75:0] !== order_states[from][75:0]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic string order_text(input logic [107:0] pair);
    int    control_at;
    int    command_at;
    int    passed;
    string text;
    control_at = last_control(pair[107:76]);
    command_at = last_command(pair[75:0]);
    text = $sformatf("clk_dsp copies after the edge at %0.1f ns hold control set 0x%08h and command set 0x%019h, no host state from write %0d on",
                     dsp_edge_time, pair[107:76], pair[75:0], order_first);
    if (control_at < 0 && pair[107:76] === CONTROL_RESET_SET) begin
      return {text, ", with the control set at its reset value"};
    end
    if (control_at < 0 || command_at < 0) begin
      return {text, $sformatf(", with a %s set of no write from write %0d on", control_at < 0 ? "control" : "command",
                              order_first)};
    end
    if (command_at > control_at) begin
      passed = overtaken(control_at, command_at, 1'b1);
      return {text, $sformatf(". The command set is that after %s, the control set that after %s, so %s has not reached clk_dsp",
                              write_text(command_at), write_text(control_at), write_text(passed))};
    end
    passed = overtaken(command_at, control_at, 1'b0);
    return {text, $sformatf(". The control set is that after %s, the command set that after %s, so %s has not reached clk_dsp",
                            write_text(control_at), write_text(command_at), write_text(passed))};
  endfunction

  // Check 1, sampled between clk_dsp edges
  task automatic order_check(input logic [107:0] pair);
    int index;
    index = state_match(pair);
    case (order_mode)
      ORDER_TRACK: begin
        if (index < 0) begin
          order_episodes = order_episodes + 1;
          fail_check("8 order at clk_dsp", order_text(pair));
          order_mode = ORDER_LOST;
        end
      end
      ORDER_LOST: begin
        if (index >= 0) begin
          order_mode = ORDER_TRACK;
        end
      end
      ORDER_RESET: begin
        if (rst_dsp_n === 1'b1 && dsp_edges >= order_release_edge && index >= 0) begin
          order_mode = ORDER_TRACK;
        end else if ((pair[107:76] !== CONTROL_RESET_SET && last_control(pair[107:76]) < 0)
                     || last_command(pair[75:0]) < 0) begin
          order_episodes = order_episodes + 1;
          fail_check("8 order at clk_dsp", {order_text(pair), ", around the clk_dsp reset"});
          order_mode = ORDER_LOST;
        end else if (rst_dsp_n === 1'b1 && dsp_edges >= order_release_edge + LOAD_LIMIT) begin
          order_episodes = order_episodes + 1;
          fail_check("8 order at clk_dsp", $sformatf("%s, at edge r + %0d after rst_dsp_n rose at %0.1f ns, expected the host's set in force by r + %0d",
                                                     order_text(pair), dsp_edges - order_release_edge, dsp_rise,
                                                     LOAD_LIMIT));
          order_mode = ORDER_LOST;
        end
      end
      default: begin
      end
    endcase
    if (order_mode == ORDER_TRACK && index > 0) begin
      repeat (index) begin
        void'(order_states.pop_front());
        void'(order_addresses.pop_front());
        void'(order_values.pop_front());
      end
      order_first = order_first + index;
    end
  endtask

  always @(negedge clk_dsp) begin
    if (order_mode != ORDER_OFF) begin
      order_check({dut.dsp_control_set, dut.dsp_command_set});
    end
  end

  always @(negedge rst_dsp_n) begin
    if (order_mode != ORDER_OFF) begin
      order_mode = ORDER_RESET;
    end
  end

  always @(posedge rst_dsp_n) begin
    order_release_edge = dsp_edges + 1;
  end

  // Check 2, at the macro pins. Rule 8 posts only row writes, so every
  // read is the evaluator's. A read after BURST_GAP quiet edges is taken
  // as the start of an evaluation, which only steers the stimulus.
  task automatic record_check(input int bank, input logic enable, input logic write, input logic [8:0] address);
    logic [9:0] row;
    int         record;
    if (enable !== 1'b1) begin
      return;
    end
    row    = {bank[0], address};
    record = int'(row[9:5]);
    if (write === 1'b1) begin
      if (record != int'(order_registers[2][4:0])) begin
        record_guard[record]   = 1'b1;
        guard_reported[record] = 1'b0;
        guard_row[record]      = row;
        guard_active[record]   = int'(order_registers[2][4:0]);
        guard_written[record]  = $realtime;
      end
      return;
    end

    evaluator_reads = evaluator_reads + 1;
    if (dsp_edges - last_read_edge > BURST_GAP) begin
      start_times[evaluation_starts % 16] = $realtime;
      evaluation_starts = evaluation_starts + 1;
    end
    last_read_edge = dsp_edges;
    if (record_guard[record] && !guard_reported[record]) begin
      guard_reported[record] = 1'b1;
      record_failures        = record_failures + 1;
      fail_check("8 record at the macros",
                 $sformatf("evaluator read of row 0x%03h at %0.1f ns falls in record %0d, whose row 0x%03h reached its macro at %0.1f ns with ACTIVE_RECORD = %0d written, and the host has not published record %0d again",
                           row, $realtime, record, guard_row[record], guard_written[record], guard_active[record],
                           record));
    end
  endtask

  always @(posedge clk_dsp) begin
    dsp_edge_time = $realtime;
    if (rule == 8) begin
      record_check(0, dut.u_model_table.g_bank[0].u_sram.u_macro.A_MEN,
                   dut.u_model_table.g_bank[0].u_sram.u_macro.A_WEN,
                   dut.u_model_table.g_bank[0].u_sram.u_macro.A_ADDR);
      record_check(1, dut.u_model_table.g_bank[1].u_sram.u_macro.A_MEN,
                   dut.u_model_table.g_bank[1].u_sram.u_macro.A_WEN,
                   dut.u_model_table.g_bank[1].u_sram.u_macro.A_ADDR);
    end
  end

  // A strict write, logged at the drive point after its edge 1. The
  // request stays up for the caller.
  task automatic order_write(input logic [11:0] address, input logic [31:0] data);
    realtime first_edge;
    int      ack_edge;
    first_edge = $realtime - DRIVE_DELAY + 2.0 * REG_HALF;
    raise(1'b1, address, data);
    ack_edge = -1;
    for (int count = 0; count < 8; count++) begin
      step();
      if (count == 1) begin
        log_write(address, data);
      end
      if (ack_sampled === 1'b1) begin
        ack_edge = count;
        break;
      end
    end
    holding  = 1'b0;
    accesses = accesses + 1;
    if (ack_edge != ACK_EDGE) begin
      fail($sformatf("%s first high at edge %0.1f ns: %s, expected edge %0d", access_text(1'b1, address, data),
                     first_edge, ack_text(ack_edge, 8), ACK_EDGE));
    end
  endtask

  task automatic spaced_write(input logic [11:0] address, input logic [31:0] data);
    order_write(address, data);
    drop();
    idle(SPACING);
  endtask

  task automatic await_tag();
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_register(ADDR_STATUS, status);
    while (status[0] !== order_registers[7][0] && polls < POLL_LIMIT) begin
      read_register(ADDR_STATUS, status);
      polls = polls + 1;
    end
    if (status[0] !== order_registers[7][0]) begin
      fail($sformatf("row command with TAG %0d never shown complete, TABLE_DONE_TAG still %0d after %0d STATUS reads",
                     order_registers[7][0], status[0], polls + 1));
    end
  endtask

  task automatic order_row_write(input logic [9:0] row, input logic [63:0] data);
    order_write(ADDR_TABLE_ADDR, {22'd0, row});
    order_write(ADDR_TABLE_WDATA_LO, data[31:0]);
    order_write(ADDR_TABLE_WDATA_HI, data[63:32]);
    order_write(ADDR_TABLE_CMD, {30'd0, 1'b1, ~order_registers[7][0]});
    drop();
    idle(SPACING);
    await_tag();
  endtask

  // The copies must show the host's last write by SETTLE_EDGES edges
  // after its edge 1
  task automatic order_settle();
    while (reg_edges < order_log_edge + SETTLE_EDGES) begin
      step();
    end
    if (order_mode == ORDER_LOST) begin
      fail_check("8 order at clk_dsp", $sformatf("clk_dsp copies match no host state from write %0d on at %0.1f ns, %0d edges after %s took effect",
                                                 order_first, $realtime, reg_edges - order_log_edge,
                                                 write_text(order_states.size() - 1)));
    end else if (order_mode == ORDER_TRACK && order_states.size() > 1) begin
      order_episodes = order_episodes + 1;
      fail_check("8 order at clk_dsp", $sformatf("clk_dsp copies still hold the state after write %0d at %0.1f ns, %0d edges after %s took effect",
                                                 order_first, $realtime, reg_edges - order_log_edge,
                                                 write_text(order_states.size() - 1)));
      order_mode = ORDER_LOST;
    end
  endtask

  task automatic await_starts(input int count, input string after);
    int target;
    int edges;
    target = evaluation_starts + count;
    edges  = 0;
    while (evaluation_starts < target && edges < START_LIMIT) begin
      step();
      edges = edges + 1;
    end
    if (evaluation_starts < target) begin
      fail($sformatf("%0d of %0d evaluations started within %0d clk_reg edges after %s",
                     count - (target - evaluation_starts), count, START_LIMIT, after));
    end
  endtask

  // The second evaluation after an epoch is the first one on the commit
  // cadence
  task automatic start_model(input string after);
    while (reg_edges < order_log_edge + SETTLE_EDGES) begin
      step();
    end
    repeat (pick(0, 35)) begin
      @(posedge clk_dsp);
    end
    epoch_request = 1'b1;
    await_starts(2, {"the epoch that follows ", after});
  endtask

  int         records [2];
  int         published     = 0;
  int         switches      = 0;
  int         distance_hits [DISTANCES];
  int         distance_outside = 0;

  task automatic rule8_setup();
    rule8_text = "set-up";
    trial      = "8 set-up";
    order_restart();
    records[0] = pick(0, 31);
    records[1] = pick(0, 30);
    if (records[1] >= records[0]) begin
      records[1] = records[1] + 1;
    end
    foreach (records[which]) begin
      foreach (EVALUATED_ROWS[index]) begin
        order_row_write(10'(32 * records[which] + EVALUATED_ROWS[index]), {draw(), draw()});
      end
    end
    spaced_write(ADDR_ACTIVE_RECORD, 32'(records[0]));
    spaced_write(ADDR_INTERVAL_FRAMES, 32'd8);
    spaced_write(ADDR_CTRL, 32'd1);
    samples_on = 1'b1;
    start_model("MODEL_ENABLE set");
  endtask

  // rst_dsp_n alone, released in clk_dsp cycle slot (0 to 5) of the
  // clk_reg cycle before edge s, with s at residue of the six-cycle round
  // counted from the power-up release. The residue sets the phase of the
  // restarted control crossing against the command crossing.
  task automatic rule8_reset(input int group, input int residue, input int slot);
    realtime edge_now;
    realtime fall_at;
    realtime earliest;
    realtime rise_at;
    int      target_edge;
    idle(pick(0, 5));
    edge_now    = real'(reg_edge_ps) / 1000.0;
    fall_at     = $realtime + pick_ns(0.1, 48.9);
    earliest    = fall_at + pick_ns(200.0, 300.0);
    target_edge = reg_edges + int'($ceil((earliest - edge_now) / (2.0 * REG_HALF))) + 1;
    while ((target_edge - order_round_edge) % 6 != residue) begin
      target_edge = target_edge + 1;
    end
    rise_at = edge_now + real'(target_edge - reg_edges - 1) * 2.0 * REG_HALF
              + real'(slot) * (DSP_HIGH + DSP_LOW) + pick_ns(0.1, 8.2);
    start_resets(1'b1, 1'b0, fall_at, rise_at - fall_at, 0.0);
    rule8_text = $sformatf("group %0d, rst_dsp_n low from %0.1f ns to %0.1f ns", group, fall_at, release_at);
    trial      = {"8 ", rule8_text};
    wait_until(release_at);
    idle(SPACING);
    wait_ready("the clk_dsp reset");
    start_model("the clk_dsp reset");
  endtask

  // Writes of one trial, TABLE_CMD last
  function automatic string writes_text(input logic [11:0] addresses [$]);
    string text;
    text = name_of(addresses[0]);
    for (int index = 1; index < addresses.size(); index++) begin
      text = {text, " ", name_of(addresses[index])};
    end
    return text;
  endfunction

  function automatic logic [31:0] extra_value(input logic [11:0] address);
    logic [31:0] value;
    case (address)
      ADDR_CTRL: return 32'd0;
      // Every value up to 8 acts as 8, so the interval stays as it is
      ADDR_INTERVAL_FRAMES: begin
        do begin
          value = 32'(pick(1, 8));
        end while (value == order_registers[1]);
        return value;
      end
      default: begin
        do begin
          value = 32'(pick(0, 1023));
        end while (value == order_registers[3]);
        return value;
      end
    endcase
  endfunction

  // Edge 0 of the ACTIVE_RECORD write goes to residue of the six-cycle
  // round, after ahead other writes, and the next evaluation starts
  // offset to offset - 25 ns after it. The samples held back to move that
  // evaluation must come at least PAUSE_LEAD ahead of it, ahead of the
  // frame that times its commit.
  task automatic place_switch(input int residue, input real offset, input int ahead);
    realtime edge_now;
    realtime next_start;
    realtime target;
    int      edge_number;
    edge_now   = real'(reg_edge_ps) / 1000.0;
    next_start = start_times[(evaluation_starts - 1) % 16];
    while (next_start < $realtime + PAUSE_LEAD
           || next_start - offset < edge_now + real'(1 + 4 * ahead) * 2.0 * REG_HALF) begin
      next_start = next_start + INTERVAL_NS;
    end
    target      = next_start - offset;
    edge_number = reg_edges + int'($ceil((target - edge_now) / (2.0 * REG_HALF)));
    while ((edge_number - order_round_edge) % 6 != residue) begin
      edge_number = edge_number + 1;
    end
    samples_held = int'($floor((edge_now + real'(edge_number - reg_edges) * 2.0 * REG_HALF - target) / SAMPLE_NS));
    idle(edge_number - reg_edges - 1 - 4 * ahead);
  endtask

  // A race trial has the shape that fails on two independent crossings:
  // the row registers, ACTIVE_RECORD and TABLE_CMD back to back. A sweep
  // trial draws its shape.
  task automatic rule8_trial(input int group, input int number, input int residue, input real offset,
                             input bit sweep);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [63:0] data;
    logic [9:0]  row;
    logic [11:0] extra;
    realtime     switch_edge;
    int          outgoing;
    int          incoming;
    int          active_at;
    int          place;
    int          gap;
    int          first_start;
    int          measured;

    outgoing = records[published];
    incoming = records[1 - published];
    row      = 10'(32 * outgoing + EVALUATED_ROWS[pick(0, 18)]);
    data     = {draw(), draw()};

    addresses = '{ADDR_TABLE_ADDR, ADDR_TABLE_WDATA_LO, ADDR_TABLE_WDATA_HI};
    values    = '{{22'd0, row}, data[31:0], data[63:32]};
    active_at = 3;
    extra     = 12'hfff;
    gap       = 0;
    if (sweep) begin
      active_at = pick(0, 2) == 0 ? pick(0, 2) : 3;
      case (pick(0, 9))
        4, 5:    extra = ADDR_THRESHOLD;
        6, 7:    extra = ADDR_INTERVAL_FRAMES;
        8, 9:    extra = ADDR_CTRL;
        default: extra = 12'hfff;
      endcase
      gap = pick(0, 4);
      gap = gap < 2 ? 0 : gap - 1;
    end
    addresses.insert(active_at, ADDR_ACTIVE_RECORD);
    values.insert(active_at, 32'(incoming));
    if (extra != 12'hfff) begin
      place = pick(0, 4);
      addresses.insert(place, extra);
      values.insert(place, extra_value(extra));
      if (place <= active_at) begin
        active_at = active_at + 1;
      end
    end
    addresses.push_back(ADDR_TABLE_CMD);
    values.push_back({30'd0, 1'b1, ~order_registers[7][0]});

    rule8_text = $sformatf("group %0d trial %0d, ACTIVE_RECORD %0d to %0d with row write of row 0x%03h = 0x%016h, writes %s, TABLE_CMD %0d idle edges after the write before it, switch at residue %0d, %0.0f ns before an evaluation",
                           group, number, outgoing, incoming, row, data, writes_text(addresses), gap, residue,
                           offset);
    trial      = {"8 ", rule8_text};
    place_switch(residue, offset, active_at);

    first_start = evaluation_starts;
    switch_edge = 0.0;
    foreach (addresses[index]) begin
      if (addresses[index] == ADDR_TABLE_CMD && gap > 0) begin
        drop();
        idle(gap);
      end
      if (addresses[index] == ADDR_ACTIVE_RECORD) begin
        switch_edge = $realtime - DRIVE_DELAY + 2.0 * REG_HALF;
        first_start = evaluation_starts;
      end
      order_write(addresses[index], values[index]);
    end
    drop();
    idle(SPACING);
    await_tag();
    published = 1 - published;
    switches  = switches + 1;

    // MODEL_ENABLE was cleared for the row command
    if (extra == ADDR_CTRL) begin
      spaced_write(ADDR_CTRL, 32'd1);
      order_settle();
      start_model("MODEL_ENABLE set again");
      return;
    end

    // Distance to the first evaluation that starts after the switch edge
    if (evaluation_starts > first_start && start_times[first_start % 16] < switch_edge) begin
      first_start = first_start + 1;
    end
    if (evaluation_starts <= first_start) begin
      await_starts(first_start + 1 - evaluation_starts, "the switch");
    end
    if (evaluation_starts > first_start) begin
      measured = int'($floor((start_times[first_start % 16] - switch_edge) / (2.0 * REG_HALF)));
      if (measured >= 0 && measured < DISTANCES) begin
        distance_hits[measured]++;
      end else begin
        distance_outside++;
      end
    end
    order_settle();
  endtask

  task automatic run_rule8();
    int  plan_residues [$];
    real plan_offsets [$];
    bit  plan_sweeps [$];
    int  reads_before;
    int  distance_base;
    int  residue_base;
    int  other;
    int  covered;
    int  fewest;
    int  most;
    order_round_edge = dsp_release_edge;
    rule8_setup();
    distance_base = pick(0, DISTANCES - 1);
    residue_base  = pick(0, 5);
    for (int group = 0; group < GROUPS; group++) begin
      if (group > 0) begin
        rule8_reset(group, (residue_base + group) % 6, pick(0, 5));
      end

      // Race trials at every residue and offset, sweep trials at every
      // distance over two groups, in a drawn order
      plan_residues.delete();
      plan_offsets.delete();
      plan_sweeps.delete();
      for (int residue = 0; residue < 6; residue++) begin
        for (int step = 0; step < RACE_OFFSETS; step++) begin
          plan_residues.push_back(residue);
          plan_offsets.push_back(RACE_FIRST + real'(step) * SAMPLE_NS);
          plan_sweeps.push_back(1'b0);
        end
      end
      for (int number = 0; number < SWEEP_TRIALS; number++) begin
        plan_residues.push_back(pick(0, 5));
        plan_offsets.push_back(real'((distance_base + 5 * number + 12 * (group % 2)) % DISTANCES) * 2.0 * REG_HALF + 45.0);
        plan_sweeps.push_back(1'b1);
      end
      for (int index = plan_sweeps.size() - 1; index > 0; index--) begin
        int  residue;
        real offset;
        bit  sweep;
        other   = pick(0, index);
        residue = plan_residues[index];
        offset  = plan_offsets[index];
        sweep   = plan_sweeps[index];
        plan_residues[index] = plan_residues[other];
        plan_offsets[index]  = plan_offsets[other];
        plan_sweeps[index]   = plan_sweeps[other];
        plan_residues[other] = residue;
        plan_offsets[other]  = offset;
        plan_sweeps[other]   = sweep;
      end

      reads_before = evaluator_reads;
      foreach (plan_sweeps[number]) begin
        rule8_trial(group, number, plan_residues[number], plan_offsets[number], plan_sweeps[number]);
      end
      if (evaluator_reads == reads_before) begin
        rule8_text = $sformatf("group %0d", group);
        fail_check("8 record at the macros", $sformatf("no evaluator read in the %0d trials of the group",
                                                       plan_sweeps.size()));
      end
    end
    order_mode = ORDER_OFF;

    covered = 0;
    fewest  = 1000;
    most    = 0;
    foreach (distance_hits[index]) begin
      covered = covered + int'(distance_hits[index] > 0);
      fewest  = distance_hits[index] < fewest ? distance_hits[index] : fewest;
      most    = distance_hits[index] > most ? distance_hits[index] : most;
    end
    note($sformatf("%0d switches in %0d groups, %0d evaluator reads, %0d evaluations; switch 0 to %0d cycles before an evaluation: %0d of %0d distances, %0d to %0d each, %0d outside; %0d order and %0d record failures",
                   switches, GROUPS, evaluator_reads, evaluation_starts, DISTANCES - 1, covered, DISTANCES, fewest,
                   most, distance_outside, order_episodes, record_failures));
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  int  seed = 1;
  real reg_phase;
  real power_up;
  real reg_stretch = 0.0;
  real stretch_now = 0.0;

  initial begin
    if (!$value$plusargs("rule=%d", rule) || rule < 1 || rule > 8) begin
      $display("RULE %0d FAIL no +rule=1 to 8 given", rule);
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9) ^ (32'(rule) << 24);
    repeat (8) begin
      void'(draw());
    end
    reg_phase = pick_ns(0.0, 49.999);
    power_up  = pick_ns(200.0, 300.0);
    $display("RULE %0d INFO seed %0d, clk_reg phase %0.3f ns, clk_dsp 8.333 ns, clk_reg 50 ns", rule, seed, reg_phase);

    // Clocks
    clk_dsp = 1'b0;
    clk_reg = 1'b0;
    fork
      forever begin
        #(DSP_LOW) clk_dsp = 1'b1;
        #(DSP_HIGH) clk_dsp = 1'b0;
      end
      // A stretch set during a high phase lengthens the next low phase
      begin
        #(reg_phase);
        forever begin
          stretch_now = reg_stretch;
          reg_stretch = 0.0;
          #(REG_HALF + stretch_now);
          clk_reg = ~clk_reg;
        end
      end
    join_none

    // Power-up with both resets low
    rst_dsp_n = 1'b0;
    rst_reg_n = 1'b0;
    drop();
    #(power_up);
    rst_dsp_n = 1'b1;
    rst_reg_n = 1'b1;
    step();
    wait_ready("power-up");

    case (rule)
      1: run_rule1();
      2: run_rule2();
      3: run_rule3();
      4: run_rule4();
      5: run_rule5();
      6: run_rule6();
      7: run_rule7();
      default: run_rule8();
    endcase

    if (failures == 0) begin
      $display("RULE %0d PASS", rule);
    end else begin
      $display("RULE %0d FAIL %0d checks", rule, failures);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("RULE %0d FAIL watchdog at %0.1f ns in %s", rule, $realtime, trial);
    $finish;
  end

endmodule
