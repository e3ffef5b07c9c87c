// ----------------------------------------------------------------------
// delay_buffer.sv
// Two-bank coarse-delay frame buffer with pin registers
// ----------------------------------------------------------------------

module delay_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         memory_read,
  input  logic         memory_write,
  input  logic [8:0]   memory_address,
  input  logic         write_load,
  input  logic [127:0] write_data,

  output logic [127:0] read_data
);

  // --------------------------------------------------------------------
  // Read return timing
  // --------------------------------------------------------------------

  logic read_issued;
  logic read_returning;
  logic data_clk;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      read_issued    <= memory_read;
      read_returning <= read_issued;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // The macro holds DOUT between reads, so the capture bank needs no
  // load enable and is still correct with the gate open.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_returning),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  // --------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        pin_enable;
    logic        pin_write;
    logic [8:0]  pin_address;
    logic [63:0] pin_data;
    logic [63:0] macro_data;
    logic [63:0] captured;

    // Pin registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_enable  <= 1'b0;
        pin_write   <= 1'b0;
        pin_address <= '0;
      end else begin
        pin_enable <= memory_read | memory_write;
        pin_write  <= memory_write;
        if (memory_read || memory_write) begin
          pin_address <= memory_address;
        end
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_data <= '0;
      end else if (write_load) begin
        pin_data <= write_data[64 * bank +: 64];
      end
    end

    sram_512x64 u_memory (
      .clk        (clk),
      .enable     (pin_enable),
      .write      (pin_write),
      .address    (pin_address),
      .write_data (pin_data),
      .read_data  (macro_data)
    );

    // Capture registers at the macro edge
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= macro_data;
      end
    end

    assign read_data[64 * bank +: 64] = captured;
  end

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  read_write_exclusive: assert property (
    @(posedge clk) disable iff (!rst_n) !(memory_read && memory_write)
  );

endmodule
