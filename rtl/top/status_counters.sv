// ----------------------------------------------------------------------
// status_counters.sv
// Frame, saturation, strobe error and zero frame counts
// ----------------------------------------------------------------------

module status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_valid,
  input  logic [3:0]  saturation,
  input  logic        strobe_error,
  input  logic        zero_frame,

  output logic [31:0] frame_count,
  output logic [31:0] saturation_count,
  output logic [31:0] strobe_error_count,
  output logic [31:0] zero_frame_count
);

  logic       frame_seen;
  logic [3:0] saturation_seen;
  logic       strobe_error_seen;
  logic       zero_frame_seen;
  logic [2:0] saturation_sum;

  // --------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen        <= 1'b0;
      saturation_seen   <= '0;
      strobe_error_seen <= 1'b0;
      zero_frame_seen   <= 1'b0;
    end else begin
      frame_seen        <= frame_valid;
      saturation_seen   <= saturation;
      strobe_error_seen <= strobe_error;
      zero_frame_seen   <= zero_frame;
    end
  end

  assign saturation_sum = {2'd0, saturation_seen[0]}
                        + {2'd0, saturation_seen[1]}
                        + {2'd0, saturation_seen[2]}
                        + {2'd0, saturation_seen[3]};

  // A prefix adder, because the sum mapped as a ripple carry missed the
  // period once placed.
  logic [31:0] saturation_next;

  prefix_adder #(
    .WIDTH (32)
  ) u_saturation_adder (
    .a         (saturation_count),
    .b         ({29'd0, saturation_sum}),
    .carry_in  (1'b0),
    .sum       (saturation_next),
    .carry_out ()
  );

  // --------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------

  // One gate per counter, opened by its event
  logic frame_clk;
  logic saturation_clk;
  logic strobe_error_clk;
  logic zero_frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_seen),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  clock_gate u_saturation_gate (
    .clk         (clk),
    .enable      (saturation_seen != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (saturation_clk)
  );

  clock_gate u_strobe_error_gate (
    .clk         (clk),
    .enable      (strobe_error_seen),
    .test_enable (scan_en),
    .gated_clk   (strobe_error_clk)
  );

  clock_gate u_zero_frame_gate (
    .clk         (clk),
    .enable      (zero_frame_seen),
    .test_enable (scan_en),
    .gated_clk   (zero_frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  always_ff @(posedge saturation_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_count <= '0;
    end else begin
      saturation_count <= saturation_next;
    end
  end

  always_ff @(posedge strobe_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_error_count <= '0;
    end else begin
      strobe_error_count <= strobe_error_count + 32'd1;
    end
  end

  always_ff @(posedge zero_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_frame_count <= '0;
    end else begin
      zero_frame_count <= zero_frame_count + 32'd1;
    end
  end

endmodule
