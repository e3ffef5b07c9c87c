// ----------------------------------------------------------------------
// model_table.sv
// Delay-model table, host commands and evaluator reads
// ----------------------------------------------------------------------

module model_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_rst_n,
  input  logic        scan_en,

  input  logic        command_tag,
  input  logic        command_write,
  input  logic [9:0]  command_addr,
  input  logic [63:0] command_wdata,
  output logic        done_tag,
  output logic [63:0] read_result,

  input  logic        evaluator_read,
  input  logic [9:0]  evaluator_row,
  input  logic        evaluator_lock,
  input  logic        evaluator_bank,
  output logic [63:0] evaluator_data
);

  // --------------------------------------------------------------------
  // Command capture
  // --------------------------------------------------------------------

  logic        command_rst_n;
  logic        pending;
  logic [2:0]  in_flight;
  logic        new_command;
  logic        command_gated_clk;
  logic        held_tag;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [63:0] held_wdata;

  // A command is posted while TAG differs from the last completed one.
  // Both tags and the arguments are cleared only by the host reset, so a
  // DSP reset alone drops a command in flight, and the command is posted
  // again after the release and only then completes.
  assign new_command = (command_tag != done_tag) & ~pending & (in_flight == 3'b000);

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (new_command),
    .test_enable (scan_en),
    .gated_clk   (command_gated_clk)
  );

  always_ff @(posedge command_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag   <= 1'b0;
      held_write <= 1'b0;
      held_addr  <= '0;
    end else begin
      held_tag   <= command_tag;
      held_write <= command_write;
      held_addr  <= command_addr;
    end
  end

  // Drives the macros' data inputs, so it has no reset
  always_ff @(posedge command_gated_clk) begin
    held_wdata <= command_wdata;
  end

  // --------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------

  // The evaluator always wins. A command to the locked bank waits until
  // the lock ends.
  logic       grant;
  logic [1:0] evaluator_hit;
  logic [1:0] host_hit;

  always_comb begin
    evaluator_hit = '0;
    host_hit      = '0;
    if (evaluator_read) begin
      evaluator_hit[evaluator_row[9]] = 1'b1;
    end
    grant = pending
          & ~(evaluator_lock & (evaluator_bank == held_addr[9]))
          & ~evaluator_hit[held_addr[9]];
    if (grant) begin
      host_hit[held_addr[9]] = 1'b1;
    end
  end

  assign command_rst_n = rst_n & host_rst_n;

  always_ff @(posedge clk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      pending   <= 1'b0;
      in_flight <= '0;
    end else begin
      if (new_command) begin
        pending <= 1'b1;
      end else if (grant) begin
        pending <= 1'b0;
      end

      in_flight <= {in_flight[1:0], grant};
    end
  end

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      done_tag <= 1'b0;
    end else if (in_flight[2]) begin
      done_tag <= held_tag;
    end
  end

  // --------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------

  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [8:0] bank_address [2];
  logic [1:0] bank_reading;
  logic [1:0] capture_clk;
  logic [63:0] bank_read_data [2];
  logic [63:0] bank_capture [2];

  // A bank reads its address only with its enable, so both addresses load
  // only while the evaluator reads or a command waits, which covers
  // every access.
  logic address_clk;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (evaluator_read | pending),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // The flops in front of the macros have no asynchronous reset, so a
  // reset assertion never changes a macro input inside a cycle and a
  // write at the macro edge happens whole or not at all.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b]  <= 1'b0;
      end else begin
        bank_enable[b] <= evaluator_hit[b] | host_hit[b];
        bank_write[b]  <= host_hit[b] & held_write;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_reading[b] <= 1'b0;
      end else begin
        bank_reading[b] <= bank_enable[b] & ~bank_write[b];
      end
    end

    always_ff @(posedge address_clk) begin
      bank_address[b] <= evaluator_hit[b] ? evaluator_row[8:0] : held_addr[8:0];
    end

    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (held_wdata),
      .read_data  (bank_read_data[b])
    );

    // Read data settles late in the cycle after the macro edge, so it
    // goes straight into a flop with no logic in front.
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (bank_reading[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[b])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[b]) begin
      captured <= bank_read_data[b];
    end

    assign bank_capture[b] = captured;
  end

  assign evaluator_data = bank_capture[evaluator_bank];

  // --------------------------------------------------------------------
  // Host read result
  // --------------------------------------------------------------------

  logic result_gated_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (in_flight[2] & ~held_write),
    .test_enable (scan_en),
    .gated_clk   (result_gated_clk)
  );

  // Kept through a DSP reset alone, like done_tag
  always_ff @(posedge result_gated_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_result <= '0;
    end else begin
      read_result <= bank_capture[held_addr[9]];
    end
  end

endmodule
