// Scan shift through the eight chains of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;

  logic       clock = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;

  wire        res_tvalid;
  wire        res_tlast;
  wire [31:0] res_tdata;
  wire        axil_awready;
  wire        axil_wready;
  wire [1:0]  axil_bresp;
  wire        axil_bvalid;
  wire        axil_arready;
  wire [31:0] axil_rdata;
  wire [1:0]  axil_rresp;
  wire        axil_rvalid;

  ttp dut (
    .px_valid(1'b0),
    .px_sol(1'b0),
    .px_xoff(1'b0),
    .px_data(24'd0),
    .res_tvalid(res_tvalid),
    .res_tready(1'b0),
    .res_tlast(res_tlast),
    .res_tdata(res_tdata),
    .axil_awaddr(14'd0),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_araddr(14'd0),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b0),
    .core_clk(clock),
    .ctrl_clk(clock),
    .core_rst_n(1'b1),
    .ctrl_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clock pins from the tester, in phase
  always #(SHIFT_PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  logic [CHAINS-1:0] inverted = 0;
  int longest = 0;
  int seed;

  // sent[n] holds the bits that edge n shifts in
  logic [7:0] sent [$];
  int errors = 0;
  int compared [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
    end
    void'($value$plusargs("inverted=%h", inverted));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Random bits in, then each chain's output compared from its own length on
    for (int n = 1; n <= longest + PATTERN_BITS; n++) begin
      scan_in = $urandom;
      sent.push_back(scan_in);
      @(posedge clock);
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain] && n < length[chain] + PATTERN_BITS) begin
          logic [7:0] word;
          logic expected;
          word = sent[n - length[chain]];
          expected = word[chain] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("SCAN MISMATCH chain %0d after edge %0d: scan_out %b, expected %b (bit shifted in at edge %0d)",
                       chain, n, scan_out[chain], expected, n - length[chain] + 1);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
    if (errors != 0)
      $display("SCAN FAIL: %0d mismatches", errors);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
