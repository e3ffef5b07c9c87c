// ----------------------------------------------------------------------
// good_table.sv
// Table bank without asynchronous resets
// ----------------------------------------------------------------------

module good_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic        evaluator_hit,
  input  logic [8:0]  evaluator_row,
  input  logic [8:0]  held_addr,
  input  logic [63:0] command_wdata,
  output logic [63:0] read_data
);

  logic        bank_enable;
  logic        bank_write;
  logic [8:0]  bank_address;
  logic [63:0] held_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
      bank_write  <= 1'b0;
    end else begin
      bank_enable <= request;
      bank_write  <= request & write;
    end
  end

  always_ff @(posedge clk) begin
    held_wdata <= command_wdata;
  end

  always_ff @(posedge clk) begin
    bank_address <= evaluator_hit ? evaluator_row : held_addr;
  end

  // The mux in front of A_ADDR makes the check look through logic
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (bank_enable),
    .A_WEN       (bank_write),
    .A_REN       (~bank_write),
    .A_ADDR      (bank_enable ? bank_address : 9'd0),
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
