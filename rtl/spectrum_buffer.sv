// Ping-pong line store: the pass writes the arriving beat into one SRAM and reads the
// stored line from the other at the same address. Both read ports are captured straight
// from DOUT, and the stored line's bank is chosen one stage later.
module spectrum_buffer (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        enable,
  input  logic        write_bank,
  input  logic [8:0]  address,
  input  logic [23:0] pixels,
  output logic [23:0] stored_pixels
);

  logic [1:0][31:0] read_data;
  logic [1:0][23:0] capture;
  logic             read_bank;
  logic             capture_bank;

  for (genvar n = 0; n < 2; n++) begin : g_bank
    sram_sp_512x32 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write_bank == 1'(n)),
      .read(write_bank != 1'(n)),
      .address(address),
      .write_data({8'd0, pixels}),
      .write_mask('1),
      .read_data(read_data[n])
    );
  end

  // edge 2 capture, edge 3 select
  always_ff @(posedge gated_clk) begin
    capture[0] <= read_data[0][23:0];
    capture[1] <= read_data[1][23:0];
    read_bank <= !write_bank;
    capture_bank <= read_bank;
    stored_pixels <= capture[capture_bank];
  end

endmodule
