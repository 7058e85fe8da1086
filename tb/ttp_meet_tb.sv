// Pin-level testbench of requests that meet at one edge (sticky clears, withdrawn transfers)
//
// Every case aims at a stated edge and fails if the design answers at another one, so it
// cannot pass by missing its target. The basis is left as it powers up, because the sticky
// bits, the counters and the handshakes do not depend on it.

module ttp_meet_tb;
  import ttp_tb_pkg::*;

  logic        core_clk = 0;
  logic        ctrl_clk = 0;
  logic        core_rst_n = 0;
  logic        ctrl_rst_n = 0;
  logic        px_valid = 0;
  logic        px_sol = 0;
  logic        px_xoff = 0;
  logic [23:0] px_data = 0;
  logic        res_tvalid;
  logic        res_tready = 0;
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
  logic        axil_bready = 0;
  logic [13:0] axil_araddr = 0;
  logic        axil_arvalid = 0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  ttp dut (
    .core_clk    (core_clk),
    .ctrl_clk    (ctrl_clk),
    .core_rst_n  (core_rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .px_valid    (px_valid),
    .px_sol      (px_sol),
    .px_xoff     (px_xoff),
    .px_data     (px_data),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tlast   (res_tlast),
    .res_tdata   (res_tdata),
    .axil_awaddr (axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata  (axil_wdata),
    .axil_wstrb  (axil_wstrb),
    .axil_wvalid (axil_wvalid),
    .axil_wready (axil_wready),
    .axil_bresp  (axil_bresp),
    .axil_bvalid (axil_bvalid),
    .axil_bready (axil_bready),
    .axil_araddr (axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata  (axil_rdata),
    .axil_rresp  (axil_rresp),
    .axil_rvalid (axil_rvalid),
    .axil_rready (axil_rready),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks: ctrl_clk is core_clk divided by two with its rising edges on the odd core edges.
  // edge_count is the index of the latest core edge; inputs change a quarter period after it.
  real period = 7.692;
  real skew = 1.923;
  longint edge_count = 0;
  bit ctrl_phase = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 7.692;
    skew = period / 4.0;
    forever begin
      #(period / 2.0);
      edge_count = edge_count + 1;
      core_clk = 1;
      ctrl_clk = ctrl_phase;
      #(period / 2.0);
      core_clk = 0;
      ctrl_phase = !ctrl_phase;
    end
  end

  function automatic bit is_ctrl_edge(longint index);
    return index % 2 == 1;
  endfunction

  task automatic next_cycle();
    @(posedge core_clk);
    #(skew);
  endtask

  task automatic next_ctrl();
    @(posedge ctrl_clk);
    #(skew);
  endtask

  // Returns a quarter period after edge index - 1, so that what is driven now is registered
  // at edge index.
  task automatic drive_for(longint index);
    if (edge_count >= index)
      fail($sformatf("bench timing: edge %0d is already past at edge %0d", index, edge_count));
    while (edge_count < index - 1)
      next_cycle();
  endtask

  // Responses as seen an eighth of a period after each edge: the edge that raised them
  longint bvalid_rise = -1;
  longint rvalid_rise = -1;
  bit bvalid_seen = 0;
  bit rvalid_seen = 0;
  bit forbid_response = 0;

  initial
    forever begin
      @(posedge core_clk);
      #(skew / 2.0);
      if (axil_bvalid && !bvalid_seen)
        bvalid_rise = edge_count;
      if (axil_rvalid && !rvalid_seen)
        rvalid_rise = edge_count;
      if (forbid_response && (axil_bvalid || axil_rvalid))
        fail($sformatf("response to a withdrawn request at edge %0d (bvalid %0b, rvalid %0b)",
                       edge_count, axil_bvalid, axil_rvalid));
      bvalid_seen = axil_bvalid;
      rvalid_seen = axil_rvalid;
    end

  // Watchdog
  initial begin
    #(period * 40000.0);
    fail("watchdog: the run did not end in 40,000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  // AXI4-Lite manager
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int count;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobes;
    axil_awvalid = 1;
    axil_wvalid = 1;
    count = 0;
    do begin
      next_ctrl();
      count++;
    end while (!axil_awready && count < 100);
    next_ctrl();
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 1;
    count = 0;
    while (!axil_bvalid && count < 100) begin
      next_ctrl();
      count++;
    end
    response = axil_bresp;
    if (!axil_bvalid) begin
      fail($sformatf("no write response for address 0x%04x", address));
      response = 2'bxx;
    end
    next_ctrl();
    axil_bready = 0;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
    int count;
    axil_araddr = address;
    axil_arvalid = 1;
    count = 0;
    do begin
      next_ctrl();
      count++;
    end while (!axil_arready && count < 100);
    next_ctrl();
    axil_arvalid = 0;
    axil_rready = 1;
    count = 0;
    while (!axil_rvalid && count < 100) begin
      next_ctrl();
      count++;
    end
    data = axil_rdata;
    response = axil_rresp;
    if (!axil_rvalid) begin
      fail($sformatf("no read response for address 0x%04x", address));
      data = 'x;
      response = 2'bxx;
    end
    next_ctrl();
    axil_rready = 0;
  endtask

  task automatic write_ok(input logic [13:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write of 0x%04x answered %0b", address, response));
  endtask

  task automatic read_ok(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%04x answered %0b", address, response));
  endtask

  // A STATUS write whose axil_bvalid is to rise at edge target (a ctrl_clk edge). A register
  // write is answered one ctrl_clk cycle after its handshake, so the valids are put up for the
  // ctrl_clk edge target - 4; the bench checks the edge that raised the response.
  task automatic status_clear_at(input logic [31:0] bits, input longint target);
    int count;
    if (!is_ctrl_edge(target))
      fail($sformatf("bench timing: edge %0d is no ctrl_clk edge", target));
    drive_for(target - 4);
    axil_awaddr = STATUS;
    axil_wdata = bits;
    axil_wstrb = 4'hF;
    axil_awvalid = 1;
    axil_wvalid = 1;
    axil_bready = 1;
    next_ctrl();
    if (!axil_awready)
      fail($sformatf("slave not ready at edge %0d for a clear aimed at edge %0d", edge_count, target));
    next_ctrl();
    axil_awvalid = 0;
    axil_wvalid = 0;
    count = 0;
    while (!axil_bvalid && count < 10) begin
      next_ctrl();
      count++;
    end
    if (bvalid_rise != target)
      fail($sformatf("bench timing: STATUS clear answered at edge %0d, aimed at edge %0d", bvalid_rise, target));
    if (axil_bresp !== OKAY)
      fail($sformatf("STATUS clear answered %0b", axil_bresp));
    next_ctrl();
    axil_bready = 0;
  endtask

  // Pixel stream
  task automatic send_line(input longint start);
    drive_for(start);
    for (int j = 0; j < WORDS; j++) begin
      px_valid = 1;
      px_sol = (j == 0);
      px_xoff = (j == 0) ? 1'b1 : 1'($urandom);
      px_data = 24'($urandom);
      next_cycle();
    end
    px_valid = 0;
    px_sol = 0;
  endtask

  // One beat with px_sol, registered at edge index
  task automatic send_sol(input longint index);
    drive_for(index);
    px_valid = 1;
    px_sol = 1;
    px_data = 24'($urandom);
    next_cycle();
    px_valid = 0;
    px_sol = 0;
  endtask

  task automatic reset_both();
    core_rst_n = 0;
    ctrl_rst_n = 0;
    repeat (8)
      next_ctrl();
    core_rst_n = 1;
    ctrl_rst_n = 1;
    repeat (4)
      next_ctrl();
  endtask

  task automatic expect_bit(input string name, input int index, input logic expected, input string when);
    logic [31:0] status;
    read_ok(STATUS, status);
    if (status[index] !== expected)
      fail($sformatf("%s reads %0b after %s, expected %0b", name, status[index], when, expected));
    else
      $display("edge %0d: %s reads %0b after %s", edge_count, name, status[index], when);
  endtask

  task automatic expect_count(input logic [13:0] address, input string name, input int expected);
    logic [31:0] value;
    read_ok(address, value);
    if (value !== 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // Start edge of a line: a ctrl_clk edge, so that S + 514 and S + 528 are ctrl_clk edges too
  function automatic longint line_edge(longint after);
    return is_ctrl_edge(after) ? after : after + 1;
  endfunction

  // FRAMING_ERROR (STATUS bit 1). Line k starts at S_k = S_0 + 520 k and is received whole;
  // a px_sol registered at S_k + event_offset is refused. The clear's response rises at
  // S_k + clear_offset. Expected: the bit stays set when the event's edge registers the
  // refusal no earlier than the clear's response, else it reads 0.
  task automatic test_clear_framing();
    int event_offset [5] = '{514, 514, 514, 515, 515};
    int clear_offset [5] = '{512, 514, 516, 514, 516};
    logic expected [5] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
    longint first;
    res_tready = 1;
    write_ok(CONTROL, 32'h1);
    first = line_edge(edge_count + 40);
    fork
      for (int k = 0; k <= 5; k++) begin
        send_line(first + 520 * k);
        if (k < 5)
          send_sol(first + 520 * k + event_offset[k]);
      end
      for (int k = 0; k < 5; k++) begin
        status_clear_at(32'h2, first + 520 * k + clear_offset[k]);
        expect_bit("FRAMING_ERROR", 1, expected[k],
                   $sformatf("a refused px_sol at S + %0d and a clear answered at S + %0d",
                             event_offset[k], clear_offset[k]));
        expect_count(LINES_DROPPED, "LINES_DROPPED", k + 1);
      end
    join
    repeat (600)
      next_cycle();
    expect_count(LINES_ACCEPTED, "LINES_ACCEPTED", 6);
    expect_count(LINES_DROPPED, "LINES_DROPPED", 5);
  endtask

  // RESULT_OVERFLOW (STATUS bit 2). res_tready stays low, so the groups of lines 0 to 3 fill
  // the 16-word FIFO and the group of every later line is dropped in the cycle that ends at
  // edge S + 528 of the pass that reconstructs it: X_d = S_(5+d) + 528 for the d-th drop.
  task automatic test_clear_overflow();
    int clear_offset [3] = '{-2, 0, 2};
    logic expected [3] = '{1'b1, 1'b1, 1'b0};
    longint first;
    res_tready = 0;
    write_ok(CONTROL, 32'h1);
    first = line_edge(edge_count + 40);
    fork
      for (int k = 0; k <= 7; k++)
        send_line(first + 520 * k);
      begin
        drive_for(first + 520 * 5 + 450);
        expect_bit("RESULT_OVERFLOW", 2, 1'b0, "four groups in the FIFO");
        expect_count(GROUPS_LOST, "GROUPS_LOST", 0);
        for (int d = 0; d < 3; d++) begin
          status_clear_at(32'h4, first + 520 * (5 + d) + 528 + clear_offset[d]);
          expect_bit("RESULT_OVERFLOW", 2, expected[d],
                     $sformatf("a group dropped at edge X and a clear answered at X %s %0d",
                               clear_offset[d] < 0 ? "-" : "+", clear_offset[d] < 0 ? -clear_offset[d] : clear_offset[d]));
          expect_count(GROUPS_LOST, "GROUPS_LOST", d + 1);
        end
      end
    join
    if (res_tvalid !== 1'b1)
      fail("res_tvalid low with a full FIFO");
  endtask

  // A request taken up to the slave's ready and then withdrawn by a master that ctrl_rst_n
  // resets: between the edge that raised the ready and the next one, the pin falls with the
  // valids, and it is held for 4 ctrl_clk cycles. No response may follow.
  task automatic withdrawn_write(input logic [13:0] address, input logic [31:0] data);
    int count;
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1;
    axil_wvalid = 1;
    count = 0;
    do begin
      next_ctrl();
      count++;
    end while (!axil_awready && count < 100);
    if (!axil_awready)
      fail("write never made ready");
    // between the edge that raised the ready and the next: the master's reset
    forbid_response = 1;
    ctrl_rst_n = 0;
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = 1;
    repeat (4)
      next_ctrl();
    ctrl_rst_n = 1;
    repeat (8)
      next_ctrl();
    forbid_response = 0;
    axil_bready = 0;
    $display("edge %0d: write of 0x%04x withdrawn in a control reset", edge_count, address);
  endtask

  task automatic withdrawn_read(input logic [13:0] address);
    int count;
    axil_araddr = address;
    axil_arvalid = 1;
    count = 0;
    do begin
      next_ctrl();
      count++;
    end while (!axil_arready && count < 100);
    if (!axil_arready)
      fail("read never made ready");
    forbid_response = 1;
    ctrl_rst_n = 0;
    axil_arvalid = 0;
    axil_rready = 1;
    repeat (4)
      next_ctrl();
    ctrl_rst_n = 1;
    repeat (8)
      next_ctrl();
    forbid_response = 0;
    axil_rready = 0;
    $display("edge %0d: read of 0x%04x withdrawn in a control reset", edge_count, address);
  endtask

  task automatic test_withdrawn();
    logic [13:0] word_address;
    logic [31:0] value;
    longint start;
    word_address = basis_address(1, 37);
    // a basis word with known data, stream idle and ENABLE clear, so no pass runs
    write_ok(word_address, 32'h1234_5678);
    read_ok(word_address, value);
    if (value !== 32'h1234_5678)
      fail($sformatf("basis word reads 0x%08x before the withdrawn write", value));
    withdrawn_write(word_address, 32'hCAFE_F00D);
    read_ok(word_address, value);
    if (value !== 32'h1234_5678)
      fail($sformatf("basis word reads 0x%08x after a withdrawn write, expected 0x12345678", value));
    withdrawn_read(word_address);
    withdrawn_read(STATUS);
    // FRAMING_ERROR set by a line cut short, then a withdrawn W1C write of it
    write_ok(CONTROL, 32'h1);
    start = line_edge(edge_count + 10);
    drive_for(start);
    for (int j = 0; j < 20; j++) begin
      px_valid = 1;
      px_sol = (j == 0);
      px_data = 24'($urandom);
      next_cycle();
    end
    px_valid = 0;
    px_sol = 0;
    repeat (600)
      next_cycle();
    expect_bit("FRAMING_ERROR", 1, 1'b1, "a line cut short");
    withdrawn_write(STATUS, 32'h2);
    expect_bit("FRAMING_ERROR", 1, 1'b1, "a withdrawn W1C write");
    // the same write, carried out, clears it
    write_ok(STATUS, 32'h2);
    expect_bit("FRAMING_ERROR", 1, 1'b0, "a W1C write");
    // the slave still works, with a basis write carried out after the control reset
    write_ok(word_address, 32'hCAFE_F00D);
    read_ok(word_address, value);
    if (value !== 32'hCAFE_F00D)
      fail($sformatf("basis word reads 0x%08x after a write, expected 0xcafef00d", value));
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "clear_framing";
    reset_both();
    case (test)
      "clear_framing": test_clear_framing();
      "clear_overflow": test_clear_overflow();
      "withdrawn": test_withdrawn();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (4)
      next_ctrl();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
