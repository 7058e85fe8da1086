// Coefficient latency of one line, from its last beat to the reconstruction multipliers
`timescale 1ns/1ps

module latency_tb;

  localparam int COMPONENTS = 3;
  localparam int WORDS = 512;
  localparam real CORE_PERIOD = 7.692;
  localparam int TIMEOUT_CYCLES = 40;

  logic        core_clk = 0;
  logic        ctrl_clk = 0;
  logic        core_rst_n = 0;
  logic        ctrl_rst_n = 0;
  logic        px_valid = 0;
  logic        px_sol = 0;
  logic        px_xoff = 0;
  logic [23:0] px_data = 0;
  logic        res_tvalid;
  logic        res_tlast;
  logic [31:0] res_tdata;
  logic [13:0] axil_awaddr = 0;
  logic        axil_awvalid = 0;
  logic        axil_awready;
  logic [31:0] axil_wdata = 0;
  logic [3:0]  axil_wstrb = 0;
  logic        axil_wvalid = 0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic [13:0] axil_araddr = 0;
  logic        axil_arvalid = 0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic [7:0]  scan_out;

  ttp dut (
    .px_valid(px_valid),
    .px_sol(px_sol),
    .px_xoff(px_xoff),
    .px_data(px_data),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .res_tlast(res_tlast),
    .res_tdata(res_tdata),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b1),
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks with aligned rising edges
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CORE_PERIOD) ctrl_clk = ~ctrl_clk;

  longint edge_count = 0;
  always @(posedge core_clk) edge_count <= edge_count + 1;

  // Probes. A netlist keeps only register names, so scripts/coef_latency.py finds the
  // registers there and writes their outputs into latency_probes.svh.
`ifdef NETLIST
  wire [1:0][COMPONENTS-1:0][11:0] recon_coefficient;
  wire last_beat_sampled;
  `include "latency_probes.svh"
`else
  wire [1:0][COMPONENTS-1:0][11:0] recon_coefficient = dut.u_reconstruction.recon_coefficient;
  wire last_beat_sampled = dut.u_line_sequencer.last_beat_sampled;
`endif

  logic [31:0] params [3];
  logic [31:0] basis_words [COMPONENTS * WORDS];
  localparam int MOST_LINES = 256;

  logic [23:0] beats [WORDS * MOST_LINES];
  logic [31:0] shifts [MOST_LINES];
  logic [COMPONENTS-1:0][11:0] expected;
  string folder;
  int errors = 0;

  task automatic fail(string text);
    $display("LATENCY FAIL: %s", text);
    errors++;
  endtask

  task automatic axil_write(logic [13:0] address, logic [31:0] data);
    @(posedge ctrl_clk);
    #1;
    axil_awaddr = address;
    axil_awvalid = 1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1;

    // Ready is read after the edge that raised it, as a netlist may show it at that edge
    // already, and the valids stay up through the next edge, the handshake.
    do begin
      @(posedge ctrl_clk);
      #1;
    end while (!(axil_awready && axil_wready));
    @(posedge ctrl_clk);
    #1;
    axil_awvalid = 0;
    axil_wvalid = 0;
    while (!axil_bvalid) begin
      @(posedge ctrl_clk);
      #1;
    end
    if (axil_bresp != 2'b00)
      fail($sformatf("write of %h to %h answered %b", data, address, axil_bresp));
  endtask

  longint sample_edge;
  longint load_edge;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/sustained";
    if (!$value$plusargs("expected=%h", expected)) begin
      fail("no +expected coefficients given");
      $finish;
    end
    beats[WORDS - 1] = 'x;
    shifts[0] = 'x;
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/basis_init.hex"}, basis_words);
    $readmemh({folder, "/lines.hex"}, beats);
    $readmemh({folder, "/shifts.hex"}, shifts);
    if (params[2] !== COMPONENTS || params[0] > MOST_LINES || $isunknown(beats[WORDS - 1]) || $isunknown(shifts[0])) begin
      fail($sformatf("case %s is unreadable or not for %0d components", folder, COMPONENTS));
      $finish;
    end

    // Reset both domains for eight control cycles
    repeat (8) @(posedge ctrl_clk);
    #1;
    core_rst_n = 1;
    ctrl_rst_n = 1;
    repeat (8) @(posedge ctrl_clk);

    // Basis, settings, enable
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++)
        axil_write(14'h1000 + 14'(k * 'h800 + 4 * j), basis_words[k * WORDS + j]);
    axil_write(14'h004, shifts[0]);
    axil_write(14'h000, 32'd1);
    repeat (4) @(posedge ctrl_clk);

    // One line, beat j at the pins from just after one edge to the next
    for (int j = 0; j < WORDS; j++) begin
      @(posedge core_clk);
      #1;
      px_valid = 1;
      px_sol = j == 0;
      px_data = beats[j];
    end
    @(posedge core_clk);
    #1;
    sample_edge = edge_count;
    px_valid = 0;
    px_sol = 0;
    px_data = 0;
    if (last_beat_sampled !== 1'b1)
      fail($sformatf("last_beat_sampled is %b after edge %0d, which samples the last beat", last_beat_sampled, sample_edge));
    if (recon_coefficient[0] === expected || recon_coefficient[1] === expected)
      fail("the multipliers hold the expected coefficients before the line ends, so no load can be seen");

    // Coefficients at both lanes' multipliers
    load_edge = -1;
    for (int n = 1; n <= TIMEOUT_CYCLES && load_edge < 0; n++) begin
      @(posedge core_clk);
      #1;
      if (recon_coefficient[0] === expected && recon_coefficient[1] === expected)
        load_edge = edge_count;
    end

    if (load_edge < 0) begin
      fail($sformatf("coefficients %h never loaded within %0d cycles (lanes hold %h and %h)", expected, TIMEOUT_CYCLES,
                     recon_coefficient[0], recon_coefficient[1]));
    end else begin
      $display("coefficients %h loaded at edge %0d", expected, load_edge);
      $display("FIGURE latency_from_sampling_edge %0d", load_edge - sample_edge);
      $display("FIGURE latency_from_pins %0d", load_edge - sample_edge + 1);
    end
    if (errors == 0)
      $display("LATENCY DONE");
    $finish;
  end

endmodule
