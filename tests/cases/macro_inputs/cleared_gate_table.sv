// ----------------------------------------------------------------------
// cleared_gate_table.sv
// Table-reset write flag gated from a port-reset load flop
// ----------------------------------------------------------------------

module cleared_gate_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic        strobe,
  input  logic [8:0]  row,
  input  logic [63:0] command_wdata,
  output logic        strobe_seen,
  output logic [63:0] read_data
);

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  logic [1:0] reset_stages;
  logic [1:0] port_stages;
  logic [1:0] host_stages;
  logic       table_rst_n;
  logic       port_rst_n;
  logic       host_rst_n;

  always_ff @(posedge clk) begin
    reset_stages <= {reset_stages[0], rst_n};
  end

  assign table_rst_n = scan_mode ? rst_n : reset_stages[1];

  // Cleared straight from the port, so this reset asserts at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_stages <= 2'b00;
    end else begin
      port_stages <= {port_stages[0], 1'b1};
    end
  end

  assign port_rst_n = scan_mode ? rst_n : port_stages[1];

  // Host reset, which a DSP reset leaves alone
  always_ff @(posedge clk) begin
    host_stages <= {host_stages[0], reg_rst_n};
  end

  assign host_rst_n = scan_mode ? reg_rst_n : host_stages[1];

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= strobe;
    end
  end

  // --------------------------------------------------------------------
  // Command registers
  // --------------------------------------------------------------------

  logic       pending;
  logic       held_write;
  logic       write_load;
  logic       write_clk;
  logic       row_load;
  logic       row_clk;
  logic [8:0] held_row;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= request;
    end
  end

  // A reset can drop the write gate's enable inside a cycle, but the
  // table reset clears held_write two edges later
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      write_load <= 1'b0;
    end else begin
      write_load <= request;
    end
  end

  sg13g2_slgcp_1 u_write_gate (
    .GCLK (write_clk),
    .GATE (write_load),
    .CLK  (clk),
    .SCE  (scan_en)
  );

  always_ff @(posedge write_clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      held_write <= 1'b0;
    end else begin
      held_write <= write;
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      row_load <= 1'b0;
    end else begin
      row_load <= request;
    end
  end

  sg13g2_slgcp_1 u_row_gate (
    .GCLK (row_clk),
    .GATE (row_load),
    .CLK  (clk),
    .SCE  (scan_en)
  );

  // Only the host reset clears the row copy
  always_ff @(posedge row_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      held_row <= '0;
    end else begin
      held_row <= row;
    end
  end

  // --------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------

  logic        bank_enable;
  logic        bank_write;
  logic [8:0]  bank_address;
  logic [63:0] held_wdata;

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      bank_enable <= 1'b0;
      bank_write  <= 1'b0;
    end else begin
      bank_enable <= pending;
      bank_write  <= pending & held_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= held_row;
    held_wdata   <= command_wdata;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (bank_enable),
    .A_WEN       (bank_write),
    .A_REN       (~bank_write),
    .A_ADDR      (bank_address),
    .A_DIN       (held_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
