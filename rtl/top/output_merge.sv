// ----------------------------------------------------------------------
// output_merge.sv
// Frame word merge, output FIFO and drop rule
// ----------------------------------------------------------------------

module output_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   frame_valid,
  input  logic [127:0] frame_data,

  output logic         pkt_valid,
  output logic [31:0]  pkt_data,
  output logic [1:0]   pkt_slice,
  input  logic         pkt_ready,

  output logic [31:0]  drop_count
);

  localparam int          DEPTH      = 16;
  localparam logic [4:0]  DROP_ABOVE = 5'd12;

  // --------------------------------------------------------------------
  // Merge register
  // --------------------------------------------------------------------

  logic         merge_valid;
  logic         merge_clk;
  logic [127:0] merge_data;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (frame_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= frame_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= frame_valid[0];
    end
  end

  // --------------------------------------------------------------------
  // Drop decision and push sequence
  // --------------------------------------------------------------------

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  held;
  logic        pop;
  logic        drop;
  logic        pushing;
  logic [1:0]  push_slice;
  logic        push;
  logic [1:0]  push_index;
  logic [31:0] push_word;

  // The words held and their two drop thresholds are registered, so that
  // pkt_ready only selects between the thresholds in the drop cycle.
  logic [4:0] held_next;
  logic       above_limit;
  logic       above_limit_plus_one;

  assign pop       = pkt_valid & pkt_ready;
  assign drop      = merge_valid & (pop ? above_limit_plus_one : above_limit);
  assign held_next = held + {4'd0, push} - {4'd0, pop};

  // The queue gate opens on registered terms that cover every push and
  // pop, which keeps pkt_ready off its enable (nothing is stored while
  // pkt_valid is low). It is also open during reset, so the one-hot read
  // select loads its reset value in a two-state simulation that starts
  // with reset already low.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (pkt_valid | merge_valid | pushing | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      held                 <= '0;
      above_limit          <= 1'b0;
      above_limit_plus_one <= 1'b0;
    end else begin
      held                 <= held_next;
      above_limit          <= (held_next > DROP_ABOVE);
      above_limit_plus_one <= (held_next > DROP_ABOVE + 5'd1);
    end
  end

  assign push       = (merge_valid & ~drop) | pushing;
  assign push_index = merge_valid ? 2'd0 : push_slice;

  always_comb begin
    case (push_index)
      2'd0:    push_word = merge_data[31:0];
      2'd1:    push_word = merge_data[63:32];
      2'd2:    push_word = merge_data[95:64];
      default: push_word = merge_data[127:96];
    endcase
  end

  // The count follows one cycle after the decision, which keeps
  // pkt_ready out of the counter's carry path.
  logic dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushing    <= 1'b0;
      push_slice <= '0;
      dropped    <= 1'b0;
    end else begin
      if (merge_valid && !drop) begin
        pushing    <= 1'b1;
        push_slice <= 2'd1;
      end else if (pushing) begin
        pushing    <= (push_slice != 2'd3);
        push_slice <= push_slice + 2'd1;
      end

      dropped <= drop;
    end
  end

  logic drop_clk;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (dropped),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------

  // Every pushed word takes the next entry, also when it goes straight
  // to the head, so the low pointer bits always give the slice.
  logic [31:0]      entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= push_word;
    end

    assign entries[i] = word;
  end

  // --------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------

  // The entry select is kept one-hot beside the read pointer, which
  // shortens the path from the pointer through the read multiplexer.
  logic             stored;
  logic             load_head;
  logic [DEPTH-1:0] read_select;
  logic [31:0]      stored_word;

  assign stored    = (write_pointer != read_pointer);
  assign load_head = (~pkt_valid | pop) & (stored | push);

  always_comb begin
    stored_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_word = stored_word | (entries[i] & {32{read_select[i]}});
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_select   <= DEPTH'(1);
      pkt_valid     <= 1'b0;
      pkt_data      <= '0;
      pkt_slice     <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end

      if (load_head) begin
        read_pointer <= read_pointer + 4'd1;
        read_select  <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        pkt_valid    <= 1'b1;
        pkt_data     <= stored ? stored_word : push_word;
        pkt_slice    <= read_pointer[1:0];
      end else if (pop) begin
        pkt_valid <= 1'b0;
        pkt_data  <= '0;
        pkt_slice <= '0;
      end
    end
  end

  // --------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------

  a_slices_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    (frame_valid == {4{frame_valid[0]}}));

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !push || (held - {4'd0, pop} < 5'd16));

endmodule
