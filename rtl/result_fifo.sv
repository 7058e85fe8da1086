// Result FIFO of sixteen 32-bit words with an AXI4-Stream master port.
// Groups are stored whole in three four-word slots. The slot at the head is copied into a
// four-word output stage whose first word is the stream register, so the sixteen words
// include the output register. A group finding all three slots taken is dropped and
// reported, which is exactly the case of fewer than four free words.
module result_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         group_valid,
  input  logic [127:0] group_words,
  output logic         group_lost,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,
  output logic [31:0]  res_tdata
);

  logic [127:0] slot [3];
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [1:0]   slots_used;
  logic [31:0]  queued [1:3];
  logic [3:1]   queued_valid;
  logic         accept;
  logic         send;
  logic         refill;
  logic         slot_clk;
  logic         output_load;
  logic         output_clk;

  // Room is judged from the state at the start of the cycle, so a word leaving in the same
  // cycle does not make room for the group.
  assign accept = group_valid && slots_used != 2'd3;
  assign send = res_tvalid && res_tready;
  assign refill = slots_used != 2'd0 && (!res_tvalid || (send && !queued_valid[1]));

  // Group slots. The three slots share one gate because yosys keeps the array as a memory,
  // which it cannot map with a clock per slot.
  clock_gate u_slot_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (accept) begin
      slot[write_slot] <= group_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      slots_used <= 2'd0;
      group_lost <= 1'b0;
    end else begin
      if (accept) begin
        write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      end
      if (refill) begin
        read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
      end
      slots_used <= slots_used + 2'(accept) - 2'(refill);
      group_lost <= group_valid && !accept;
    end
  end

  // output stage
  assign output_load = refill || send;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (refill) begin
      res_tdata <= slot[read_slot][31:0];
      queued[1] <= slot[read_slot][63:32];
      queued[2] <= slot[read_slot][95:64];
      queued[3] <= slot[read_slot][127:96];
    end else begin
      res_tdata <= queued[1];
      queued[1] <= queued[2];
      queued[2] <= queued[3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      queued_valid <= '0;
    end else if (refill) begin
      res_tvalid <= 1'b1;
      res_tlast <= 1'b0;
      queued_valid <= 3'b111;
    end else if (send) begin
      res_tvalid <= queued_valid[1];
      res_tlast <= queued_valid[1] && !queued_valid[2];
      queued_valid <= {1'b0, queued_valid[3:2]};
    end
  end

endmodule
