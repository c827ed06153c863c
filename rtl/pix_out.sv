module pix_out #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        res_valid_in,
  input  logic [47:0] res_data_in,

  output logic [47:0] pix_data,
  output logic        pix_valid,
  input  logic        pix_ready,

  output logic        pix_push,
  output logic [5:0]  fifo_free
);

  localparam int PTR = $clog2(DEPTH);

  logic [DEPTH-1:0][47:0] store;
  logic [PTR-1:0] write_ptr;
  logic [PTR-1:0] read_ptr;
  logic [5:0]     count;

  logic           push;
  logic           pop;
  logic [PTR-1:0] write_after;
  logic [PTR-1:0] read_after;
  logic [PTR-1:0] read_next;
  logic [5:0]     count_next;

  // The sequencer starts a generation only when every result in flight has
  // room, so no result meets a full FIFO. One that did would be dropped.
  assign pop         = pix_valid & pix_ready;
  assign push        = res_valid_in & (count != 6'(DEPTH));
  assign write_after = (write_ptr == PTR'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign read_after  = (read_ptr == PTR'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
  assign read_next   = pop ? read_after : read_ptr;
  assign count_next  = count + {5'd0, push} - {5'd0, pop};

  // entries, each on its own gated clock
  // Each entry is a named flop group of its own, since registers on
  // different gated clocks in one array would be read as a memory.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [47:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_ptr == PTR'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= res_data_in;
    end

    assign store[e] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= 6'd0;
      pix_valid <= 1'b0;
      pix_push  <= 1'b0;
      fifo_free <= 6'(DEPTH);
    end else begin
      if (push) begin
        write_ptr <= write_after;
      end
      read_ptr  <= read_next;
      count     <= count_next;
      pix_valid <= (count_next != 6'd0);
      pix_push  <= push;
      fifo_free <= 6'(DEPTH) - count_next;
    end
  end

  // output register, a copy of the head entry
  // Both next heads are formed before pix_ready arrives, which then only
  // selects between them.
  logic [47:0] head_pop;
  logic [47:0] head_hold;

  assign head_pop  = (write_ptr == read_after) ? res_data_in : store[read_after];
  assign head_hold = (count == 6'd0) ? res_data_in : pix_data;

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_data <= head_pop;
    end else begin
      pix_data <= head_hold;
    end
  end

  always_ff @(posedge clk) begin
    assert (!(res_valid_in && !push));
  end

endmodule
