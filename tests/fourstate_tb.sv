// Four-state start of the netlist: no control output may stay unknown after reset
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 16;

  logic        core_clk = 0;
  logic        ctrl_clk = 0;
  logic        core_rst_n = 0;
  logic        ctrl_rst_n = 0;
  logic [13:0] axil_awaddr = 0;
  logic        axil_awvalid = 0;
  logic [31:0] axil_wdata = 0;
  logic        axil_wvalid = 0;
  logic [13:0] axil_araddr = 0;
  logic        axil_arvalid = 0;

  wire         res_tvalid;
  wire         res_tlast;
  wire [31:0]  res_tdata;
  wire         axil_awready;
  wire         axil_wready;
  wire [1:0]   axil_bresp;
  wire         axil_bvalid;
  wire         axil_arready;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire         axil_rvalid;
  wire [7:0]   scan_out;

  ttp dut (
    .px_valid(1'b0),
    .px_sol(1'b0),
    .px_xoff(1'b0),
    .px_data(24'd0),
    .res_tvalid(res_tvalid),
    .res_tready(1'b1),
    .res_tlast(res_tlast),
    .res_tdata(res_tdata),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(4'hF),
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CORE_PERIOD) ctrl_clk = ~ctrl_clk;

  // Control outputs, checked on both clock phases once both resets are released
  logic checking = 0;
  int unknown = 0;
  int samples = 0;

  wire [6:0] control = {res_tvalid, res_tlast, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};

  task automatic check(string phase);
    samples++;
    if ($isunknown(control) || (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        || (axil_rvalid === 1'b1 && $isunknown(axil_rresp))) begin
      unknown++;
      if (unknown <= 10)
        $display("UNKNOWN at %0.3f ns (%s): res_tvalid %b res_tlast %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                 $realtime, phase, res_tvalid, res_tlast, axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready,
                 axil_rvalid, axil_rresp);
    end
  endtask

  always @(posedge core_clk) if (checking) check("before the rising edge");
  always @(negedge core_clk) if (checking) check("mid-cycle");

  int responses = 0;
  always @(posedge ctrl_clk) if (checking && (axil_bvalid === 1'b1 || axil_rvalid === 1'b1)) responses++;

  // Resets at their minimum length, from time zero with no initialization
  initial begin
    #1 $display("at start: res_tvalid %b axil_bvalid %b axil_rvalid %b", res_tvalid, axil_bvalid, axil_rvalid);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        #1 core_rst_n = 1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ctrl_clk);
        #1 ctrl_rst_n = 1;
      end
    join
    checking = 1;
    $display("both resets released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge ctrl_clk);

    // One register write and one read, so that bresp and rresp are seen while valid
    #1;
    axil_awaddr = 14'h000;
    axil_wdata = 32'd0;
    axil_awvalid = 1;
    axil_wvalid = 1;
    for (int n = 0; n < 8; n++) begin
      @(posedge ctrl_clk);
      #1;
      if (axil_awready === 1'b1 && axil_wready === 1'b1)
        break;
    end
    @(posedge ctrl_clk);
    #1;
    axil_awvalid = 0;
    axil_wvalid = 0;
    repeat (4) @(posedge ctrl_clk);
    #1;
    axil_araddr = 14'h00C;
    axil_arvalid = 1;
    for (int n = 0; n < 8; n++) begin
      @(posedge ctrl_clk);
      #1;
      if (axil_arready === 1'b1)
        break;
    end
    @(posedge ctrl_clk);
    #1;
    axil_arvalid = 0;
    repeat (8) @(posedge ctrl_clk);

    $display("%0d samples after reset, %0d with an unknown control output, %0d response cycles", samples, unknown, responses);
    if (samples == 0)
      $display("FOURSTATE FAIL: nothing was checked");
    else if (responses == 0)
      $display("FOURSTATE FAIL: no write or read response came back");
    else if (unknown != 0)
      $display("FOURSTATE FAIL: control outputs unknown after reset");
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
