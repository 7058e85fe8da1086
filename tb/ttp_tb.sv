// Self-checking top-level testbench of ttp

module ttp_tb;
  import ttp_tb_pkg::*;

  // Ports of the design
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

  // Clocks: ctrl_clk is core_clk divided by two, rising edges aligned
  real period = 8.547;
  real skew = 2.0;
  logic ctrl_edge = 1;
  longint tb_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.547;
    skew = period / 4.0;
    forever begin
      #(period / 2.0);
      core_clk = 1;
      ctrl_clk = ctrl_edge;
      #(period / 2.0);
      core_clk = 0;
      ctrl_edge = !ctrl_edge;
    end
  end

  always @(posedge core_clk)
    tb_cycle <= tb_cycle + 1;

  ttp_scoreboard scoreboard (
    .core_clk    (core_clk),
    .ctrl_edge   (ctrl_edge),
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
    .axil_rready (axil_rready)
  );

  // Result words as the receiver takes them
  logic [31:0] result_words [$];
  longint result_times [$];

  always @(posedge core_clk)
    if (res_tvalid && res_tready) begin
      result_words.push_back(res_tdata);
      result_times.push_back(tb_cycle + 1);
    end

  // Cycle steps: inputs change a quarter period after a rising edge
  task automatic next_cycle();
    @(posedge core_clk);
    #(skew);
  endtask

  task automatic next_ctrl();
    @(posedge ctrl_clk);
    #(skew);
  endtask

  // Drive for the edge with this index
  task automatic wait_edge(longint edge_index);
    while (tb_cycle < edge_index - 1)
      next_cycle();
  endtask

  task automatic cycles(int count);
    repeat (count)
      next_cycle();
  endtask

  function automatic void note(string text);
    $display("cycle %0d: %s", tb_cycle, text);
  endfunction

  // Pixel stream
  longint line_start = 0;

  // px_sol and px_xoff carry nothing while px_valid is low, so they toggle at random there
  task automatic drive_idle();
    px_valid = 0;
    px_sol = 1'($urandom);
    px_xoff = 1'($urandom);
    px_data = 24'($urandom);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      next_cycle();
      drive_idle();
    end
  endtask

  // A line of length beats, with a second px_sol at beat restart (none if negative), then gap idle cycles
  task automatic send_line(input line_array_t pixels, input bit xoff, input int gap, input int length = WORDS,
                           input int restart = -1);
    for (int j = 0; j < length; j++) begin
      next_cycle();
      px_valid = 1;
      px_sol = (j == 0 || j == restart);
      px_xoff = (j == 0) ? xoff : 1'($urandom);
      px_data = pixels[j % WORDS];
      if (j == 0)
        line_start = tb_cycle + 1;
    end
    idle_cycles(gap);
  endtask

  // AXI4-Lite manager
  bit axi_busy = 0;
  bit axi_aborted = 0;
  int ready_delay = 0;
  int valid_skew = 0;
  int write_latency = 0;
  int axi_timeout = 3000;

  task automatic axi_acquire();
    while (axi_busy)
      next_cycle();
    axi_busy = 1;
    axi_aborted = 0;
  endtask

  task automatic axi_release();
    axi_busy = 0;
  endtask

  // The slave enters its reset two edges after the pin, so the valids stay up until then
  task automatic hold_through_reset();
    repeat (3)
      next_ctrl();
  endtask

  function automatic bit reset_seen(bit through_reset);
    return !through_reset && !ctrl_rst_n;
  endfunction

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input bit through_reset = 0);
    int address_delay;
    int data_delay;
    int count;
    int delay;
    bit taken;
    axi_acquire();
    response = 2'bxx;
    address_delay = 0;
    data_delay = 0;
    if (valid_skew > 0) begin
      if ($urandom_range(0, 1) == 1)
        address_delay = $urandom_range(0, valid_skew);
      else
        data_delay = $urandom_range(0, valid_skew);
    end
    count = 0;
    taken = 0;
    while (!taken) begin
      if (count >= address_delay) begin
        axil_awvalid = 1;
        axil_awaddr = address;
      end
      if (count >= data_delay) begin
        axil_wvalid = 1;
        axil_wdata = data;
        axil_wstrb = strobes;
      end
      taken = axil_awvalid && axil_awready && axil_wvalid && axil_wready;
      next_ctrl();
      count++;
      if (reset_seen(through_reset) || count > axi_timeout) begin
        if (count > axi_timeout)
          fail($sformatf("write of %h not taken", address));
        hold_through_reset();
        axi_aborted = 1;
        break;
      end
    end
    if (taken && count <= address_delay + 1 + 8 && address_delay == 0 && data_delay == 0)
      write_latency = count;
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_awaddr = 14'($urandom);
    axil_wdata = $urandom;
    axil_wstrb = 4'($urandom);
    delay = ready_delay > 0 ? $urandom_range(0, ready_delay) : 0;
    axil_bready = delay == 0;
    count = 0;
    while (!axi_aborted) begin
      taken = axil_bvalid && axil_bready;
      if (taken)
        response = axil_bresp;
      if (axil_bvalid && delay > 0)
        delay--;
      next_ctrl();
      count++;
      if (taken)
        break;
      axil_bready = delay == 0;
      if (reset_seen(through_reset) || count > axi_timeout) begin
        if (count > axi_timeout)
          fail($sformatf("write of %h got no response", address));
        axi_aborted = 1;
      end
    end
    axil_bready = ready_delay == 0;
    axi_release();
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit through_reset = 0);
    int count;
    int delay;
    bit taken;
    axi_acquire();
    response = 2'bxx;
    data = 0;
    axil_arvalid = 1;
    axil_araddr = address;
    count = 0;
    taken = 0;
    while (!taken) begin
      taken = axil_arvalid && axil_arready;
      next_ctrl();
      count++;
      if (reset_seen(through_reset) || count > axi_timeout) begin
        if (count > axi_timeout)
          fail($sformatf("read of %h not taken", address));
        hold_through_reset();
        axi_aborted = 1;
        break;
      end
    end
    axil_arvalid = 0;
    axil_araddr = 14'($urandom);
    delay = ready_delay > 0 ? $urandom_range(0, ready_delay) : 0;
    axil_rready = delay == 0;
    count = 0;
    while (!axi_aborted) begin
      taken = axil_rvalid && axil_rready;
      if (taken) begin
        response = axil_rresp;
        data = axil_rdata;
      end
      if (axil_rvalid && delay > 0)
        delay--;
      next_ctrl();
      count++;
      if (taken)
        break;
      axil_rready = delay == 0;
      if (reset_seen(through_reset) || count > axi_timeout) begin
        if (count > axi_timeout)
          fail($sformatf("read of %h got no response", address));
        axi_aborted = 1;
      end
    end
    axil_rready = ready_delay == 0;
    axi_release();
  endtask

  // Write and read presented in the same cycle
  task automatic axi_write_and_read(input logic [13:0] write_address, input logic [31:0] data,
                                    input logic [13:0] read_address, output logic [1:0] write_response,
                                    output logic [31:0] read_data, output logic [1:0] read_response);
    longint write_edge;
    longint read_edge;
    longint write_done;
    longint read_done;
    int count;
    axi_acquire();
    write_edge = 0;
    read_edge = 0;
    write_done = 0;
    read_done = 0;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 0;
    axil_awvalid = 1;
    axil_awaddr = write_address;
    axil_wvalid = 1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_arvalid = 1;
    axil_araddr = read_address;
    axil_bready = 1;
    axil_rready = 1;
    count = 0;
    while ((write_done == 0 || read_done == 0) && count < axi_timeout) begin
      if (axil_awvalid && axil_awready)
        write_edge = tb_cycle + 2;
      if (axil_arvalid && axil_arready)
        read_edge = tb_cycle + 2;
      if (axil_bvalid && write_done == 0) begin
        write_done = tb_cycle + 2;
        write_response = axil_bresp;
      end
      if (axil_rvalid && read_done == 0) begin
        read_done = tb_cycle + 2;
        read_response = axil_rresp;
        read_data = axil_rdata;
      end
      next_ctrl();
      count++;
      if (write_edge != 0) begin
        axil_awvalid = 0;
        axil_wvalid = 0;
      end
      if (read_edge != 0)
        axil_arvalid = 0;
    end
    if (count >= axi_timeout)
      fail("simultaneous write and read did not complete");
    if (!(write_edge != 0 && read_edge > write_edge && read_done > write_done))
      fail($sformatf("simultaneous write and read: write taken at %0d, read at %0d; the write must go first",
                     write_edge, read_edge));
    axil_bready = ready_delay == 0;
    axil_rready = ready_delay == 0;
    axi_release();
  endtask

  // Register helpers
  task automatic write_register(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
  endtask

  task automatic read_register(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY || (data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h (%b), expected %h under mask %h", what, address, data, response,
                     expected, mask));
  endtask

  task automatic expect_response(input logic [1:0] got, input logic [1:0] expected, input string what);
    if (got !== expected)
      fail($sformatf("%s: response %b, expected %b", what, got, expected));
  endtask

  task automatic set_enable(input bit value);
    write_register(CONTROL, {31'b0, value});
  endtask

  task automatic write_settings(input int project_shift, input int reconstruct_shift, input int rate,
                                input logic [31:0] weight_word);
    write_register(SHIFTS, {11'b0, 5'(rate), 3'b0, 5'(reconstruct_shift), 3'b0, 5'(project_shift)});
    write_register(WEIGHTS, weight_word);
  endtask

  task automatic expect_counters(input int lines_accepted, input int lines_dropped, input int groups_lost,
                                 input string what);
    expect_register(LINES_ACCEPTED, 32'(lines_accepted), 32'hFFFF, {what, ", lines accepted"});
    expect_register(LINES_DROPPED, 32'(lines_dropped), 32'hFFFF, {what, ", lines dropped"});
    expect_register(GROUPS_LOST, 32'(groups_lost), 32'hFFFF, {what, ", groups lost"});
  endtask

  task automatic wait_idle(input int limit, input string what);
    logic [31:0] status;
    longint started;
    started = tb_cycle;
    status = 0;
    while (status[0] !== 1'b1) begin
      read_register(STATUS, status);
      if (tb_cycle - started > limit) begin
        fail($sformatf("%s: STATUS.IDLE not set within %0d cycles", what, limit));
        break;
      end
    end
  endtask

  task automatic wait_settled(input int limit, input string what);
    longint started;
    started = tb_cycle;
    while (!scoreboard.settled()) begin
      next_cycle();
      if (tb_cycle - started > limit) begin
        fail($sformatf("%s: results not settled within %0d cycles", what, limit));
        break;
      end
    end
  endtask

  // Resets: pins change between edges, so a reset of N cycles is seen at exactly N edges of its clock
  task automatic power_up();
    core_rst_n = 0;
    ctrl_rst_n = 0;
    drive_idle();
    res_tready = 1;
    axil_bready = 1;
    axil_rready = 1;
    repeat (10)
      next_cycle();
    while (ctrl_edge == 1)
      next_cycle();
    core_rst_n = 1;
    ctrl_rst_n = 1;
    repeat (6)
      next_cycle();
  endtask

  task automatic pulse_core_reset(input int length);
    core_rst_n = 0;
    repeat (length)
      next_cycle();
    core_rst_n = 1;
  endtask

  task automatic pulse_control_reset(input int length);
    if (tb_cycle % 2 == 0)
      next_cycle();
    ctrl_rst_n = 0;
    repeat (length)
      next_ctrl();
    ctrl_rst_n = 1;
  endtask

  // Stimulus: a basis of slow cosines at about 1/32 full scale, and lines built on it
  basis_array_t basis_image;

  task automatic make_basis(input int style);
    int value [2];
    real angle;
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++) begin
        for (int half = 0; half < 2; half++) begin
          angle = 3.14159265358979 * real'(k) * (real'(2*j + half) + 0.5) / real'(PIXELS);
          case (style)
            0: value[half] = (k == 0) ? 1024 : int'(1448.0 * $cos(angle));
            1: value[half] = int'($urandom_range(0, 16383)) - 8192;
            default: value[half] = ($urandom_range(0, 1) == 1) ? 32767 - int'($urandom_range(0, 3)) :
                                                                  -32768 + int'($urandom_range(0, 3));
          endcase
          value[half] = (value[half] & ~63) | int'($urandom_range(0, 63));
        end
        basis_image[k][j] = {16'(value[1]), 16'(value[0])};
      end
  endtask

  task automatic load_basis();
    logic [1:0] response;
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++) begin
        axi_write(basis_address(k, j), basis_image[k][j], 4'hF, response);
        if (response !== OKAY) begin
          fail($sformatf("basis load of %0d/%0d answered %b", k, j, response));
          return;
        end
      end
  endtask

  function automatic void make_line(output line_array_t line, input int offset, input int amplitude1,
                                    input int amplitude2, input int edge_at, input int height, input int noise);
    int value [2];
    int index;
    for (int j = 0; j < WORDS; j++) begin
      for (int half = 0; half < 2; half++) begin
        index = 2*j + half;
        value[half] = offset + (amplitude1 * basis_top(basis_image[1][j], index)) / 16
                      + (amplitude2 * basis_top(basis_image[2][j], index)) / 16;
        if (index >= edge_at)
          value[half] += height;
        if (noise > 0)
          value[half] += int'($urandom_range(0, 2 * noise)) - noise;
        if (value[half] < 0)
          value[half] = 0;
        if (value[half] > 4095)
          value[half] = 4095;
      end
      line[j] = {12'(value[1]), 12'(value[0])};
    end
  endfunction

  function automatic void random_line(output line_array_t line);
    make_line(line, $urandom_range(300, 1200), int'($urandom_range(0, 400)) - 200, int'($urandom_range(0, 400)) - 200,
              $urandom_range(20, 1000), $urandom_range(50, 400), $urandom_range(0, 20));
  endfunction

  function automatic void flat_line(output line_array_t line, input int level);
    for (int j = 0; j < WORDS; j++)
      line[j] = {12'(level), 12'(level)};
  endfunction

  // Typical settings: total shift 18 matches a basis whose top bits have a squared norm of 2^18
  task automatic typical_settings();
    write_settings(13, 5, 10, 32'h1020_3040);
  endtask

  task automatic read_basis_words(input int count);
    logic [31:0] data;
    logic [1:0] response;
    int k;
    int j;
    for (int n = 0; n < count; n++) begin
      k = n % COMPONENTS;
      j = (n < 3 * 8) ? n / 3 : $urandom_range(0, WORDS - 1);
      axi_read(basis_address(k, j), data, response);
      expect_response(response, OKAY, "basis read while idle");
    end
  endtask

  task automatic read_basis_all();
    logic [31:0] data;
    logic [1:0] response;
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++) begin
        axi_read(basis_address(k, j), data, response);
        expect_response(response, OKAY, "basis read-back");
      end
  endtask

  task automatic resolve_uncertain_words();
    logic [31:0] data;
    logic [1:0] response;
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++)
        if (scoreboard.is_uncertain(k, j))
          axi_read(basis_address(k, j), data, response);
  endtask

  // Sustained workload: back-to-back lines at 520 cycles, X-ray off and on mixed
  task automatic test_workload();
    line_array_t line;
    int count;
    longint first_time;
    longint last_time;
    int line_cycles;
    power_up();
    make_basis(0);
    load_basis();
    typical_settings();
    set_enable(1);
    result_words.delete();
    result_times.delete();
    for (int n = 0; n < 24; n++) begin
      random_line(line);
      send_line(line, (n % 3 == 0) || ($urandom_range(0, 1) == 1), 8);
    end
    set_enable(0);
    wait_idle(3000, "workload flush");
    wait_settled(3000, "workload");
    expect_counters(24, 0, 0, "workload");
    expect_register(STATUS, 32'h1, 32'h7, "workload status");
    if (result_words.size() != 24 * 4)
      fail($sformatf("workload: %0d result words, expected %0d", result_words.size(), 24 * 4));
    count = 0;
    first_time = 0;
    last_time = 0;
    for (int i = 0; i + 3 < result_words.size(); i += 4)
      if (!result_words[i][17]) begin
        if (count == 0)
          first_time = result_times[i];
        last_time = result_times[i];
        count++;
      end
    if (count < 16) begin
      fail($sformatf("workload: only %0d result groups from line passes", count));
    end else begin
      line_cycles = int'((last_time - first_time + longint'(count - 2)) / longint'(count - 1));
      $display("FIGURE line_cycles %0d", line_cycles);
      if (line_cycles > 520)
        fail($sformatf("workload: %0d core cycles per line, more than 520", line_cycles));
    end
    read_basis_words(48);
  endtask

  // Vector cases from the reference model
  localparam int MAX_LINES = 256;
  logic [32:0] vector_params [4];
  logic [32:0] vector_basis_init [COMPONENTS * WORDS + 1];
  logic [24:0] vector_lines [MAX_LINES * WORDS + 1];
  logic [32:0] vector_control [MAX_LINES + 1];
  logic [32:0] vector_shifts [MAX_LINES + 1];
  logic [32:0] vector_weights [MAX_LINES + 1];
  logic [32:0] vector_expected [MAX_LINES * 4 + 1];
  logic [32:0] vector_basis_final [COMPONENTS * WORDS + 1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic test_vectors();
    string case_name;
    string folder;
    string names [8];
    int line_count;
    int group_count;
    int entries;
    line_array_t line;
    logic [31:0] data;
    logic [1:0] response;
    int mismatches;
    names = '{"params.hex", "basis_init.hex", "lines.hex", "control.hex", "shifts.hex", "weights.hex", "expected.hex",
              "basis_final.hex"};
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("vectors: no +case given");
      return;
    end
    folder = {"tests/cases/", case_name, "/"};
    foreach (names[i])
      if (!file_exists({folder, names[i]})) begin
        fail($sformatf("vectors: %s%s is missing", folder, names[i]));
        return;
      end

    note("Sentinel bits above each word's width show how far each file reached");
    foreach (vector_params[i]) vector_params[i] = {1'b1, 32'b0};
    foreach (vector_basis_init[i]) vector_basis_init[i] = {1'b1, 32'b0};
    foreach (vector_lines[i]) vector_lines[i] = {1'b1, 24'b0};
    foreach (vector_control[i]) vector_control[i] = {1'b1, 32'b0};
    foreach (vector_shifts[i]) vector_shifts[i] = {1'b1, 32'b0};
    foreach (vector_weights[i]) vector_weights[i] = {1'b1, 32'b0};
    foreach (vector_expected[i]) vector_expected[i] = {1'b1, 32'b0};
    foreach (vector_basis_final[i]) vector_basis_final[i] = {1'b1, 32'b0};
    $readmemh({folder, "params.hex"}, vector_params);
    if (vector_params[0][32] || vector_params[1][32] || vector_params[2][32]) begin
      fail("vectors: params.hex holds fewer than 3 words");
      return;
    end
    line_count = int'(vector_params[0][31:0]);
    group_count = int'(vector_params[1][31:0]);
    if (vector_params[2][31:0] != COMPONENTS || line_count < 1 || line_count > MAX_LINES || group_count > MAX_LINES) begin
      fail($sformatf("vectors: params %0d lines, %0d groups, %0d components not usable", line_count, group_count,
                     vector_params[2][31:0]));
      return;
    end
    $readmemh({folder, "basis_init.hex"}, vector_basis_init);
    $readmemh({folder, "lines.hex"}, vector_lines);
    $readmemh({folder, "control.hex"}, vector_control);
    $readmemh({folder, "shifts.hex"}, vector_shifts);
    $readmemh({folder, "weights.hex"}, vector_weights);
    $readmemh({folder, "expected.hex"}, vector_expected);
    $readmemh({folder, "basis_final.hex"}, vector_basis_final);
    if (vector_basis_init[COMPONENTS * WORDS - 1][32] || !vector_basis_init[COMPONENTS * WORDS][32])
      fail("vectors: basis_init.hex does not hold exactly COMPONENTS*512 words");
    if (vector_lines[line_count * WORDS - 1][24] || !vector_lines[line_count * WORDS][24])
      fail("vectors: lines.hex does not hold exactly L*512 words");
    if (vector_control[line_count - 1][32] || !vector_control[line_count][32])
      fail("vectors: control.hex does not hold exactly L words");
    if (vector_shifts[line_count - 1][32] || vector_weights[line_count - 1][32])
      fail("vectors: shifts.hex or weights.hex holds fewer than L words");
    if (group_count > 0 && vector_expected[group_count * 4 - 1][32] || !vector_expected[group_count * 4][32])
      fail("vectors: expected.hex does not hold exactly G*4 words");
    if (vector_basis_final[COMPONENTS * WORDS - 1][32] || !vector_basis_final[COMPONENTS * WORDS][32])
      fail("vectors: basis_final.hex does not hold exactly COMPONENTS*512 words");
    for (int n = 0; n < line_count; n++)
      if (vector_control[n][31:16] < 8)
        fail($sformatf("vectors: line %0d is followed by %0d idle cycles", n, vector_control[n][31:16]));
    if (errors != 0)
      return;

    power_up();
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++)
        basis_image[k][j] = vector_basis_init[k * WORDS + j][31:0];
    load_basis();
    write_register(SHIFTS, vector_shifts[0][31:0]);
    write_register(WEIGHTS, vector_weights[0][31:0]);
    set_enable(1);
    result_words.delete();
    for (int n = 0; n < line_count; n++) begin
      for (int j = 0; j < WORDS; j++)
        line[j] = vector_lines[n * WORDS + j][23:0];
      fork
        send_line(line, vector_control[n][0], int'(vector_control[n][31:16]));
        begin
          cycles(64);
          if (n + 1 < line_count && vector_shifts[n + 1] != vector_shifts[n])
            write_register(SHIFTS, vector_shifts[n + 1][31:0]);
          if (n + 1 < line_count && vector_weights[n + 1] != vector_weights[n])
            write_register(WEIGHTS, vector_weights[n + 1][31:0]);
        end
      join
    end
    set_enable(0);
    wait_idle(4000, "vectors flush");
    wait_settled(4000, "vectors");
    if (result_words.size() != group_count * 4)
      fail($sformatf("vectors %s: %0d result words, the reference model gives %0d", case_name, result_words.size(),
                     group_count * 4));
    mismatches = 0;
    for (int i = 0; i < result_words.size() && i < group_count * 4; i++)
      if (result_words[i] !== vector_expected[i][31:0]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("vectors %s: result word %0d (group %0d) is %h, the reference model gives %h", case_name, i,
                         i / 4, result_words[i], vector_expected[i][31:0]));
      end
    mismatches = 0;
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++) begin
        axi_read(basis_address(k, j), data, response);
        if (response !== OKAY || data !== vector_basis_final[k * WORDS + j][31:0]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("vectors %s: basis %0d word %0d reads %h (%b), the reference model gives %h", case_name, k, j,
                           data, response, vector_basis_final[k * WORDS + j][31:0]));
        end
      end
    $display("vectors %s: %0d lines, %0d groups compared with the reference model", case_name, line_count, group_count);
  endtask

  // Framing errors, refused px_sol, stray beats and line numbers
  task automatic stray_beats(input int count);
    repeat (count) begin
      next_cycle();
      px_valid = 1;
      px_sol = 0;
      px_xoff = 1'($urandom);
      px_data = 24'($urandom);
    end
  endtask

  task automatic test_framing();
    line_array_t line;
    int accepted;
    int dropped;
    longint start;
    power_up();
    make_basis(0);
    load_basis();
    typical_settings();
    set_enable(1);
    accepted = 0;
    dropped = 0;

    note("A short line followed 8 cycles later by a px_sol, then the same with the px_sol 520 cycles after the start");
    random_line(line);
    send_line(line, 1, 8);
    accepted++;
    random_line(line);
    send_line(line, 1, 8, 300);
    start = line_start;
    random_line(line);
    send_line(line, 0, 8);
    if (line_start != start + 308)
      fail("framing: testbench timing of the short-line case is off");
    dropped += 2;
    expect_counters(accepted, dropped, 0, "short line then px_sol at 308 cycles");
    random_line(line);
    send_line(line, 1, 8);
    accepted++;
    random_line(line);
    send_line(line, 0, 220, 300);
    start = line_start;
    random_line(line);
    send_line(line, 1, 8);
    if (line_start != start + 520)
      fail("framing: testbench timing of the second short-line case is off");
    dropped++;
    accepted++;
    expect_counters(accepted, dropped, 0, "short line then px_sol at 520 cycles");

    note("px_sol in mid-line: the line and the px_sol both count");
    random_line(line);
    send_line(line, 0, 8, WORDS, 200);
    dropped += 2;
    random_line(line);
    send_line(line, 1, 8);
    accepted++;

    note("513th beat");
    random_line(line);
    send_line(line, 0, 7, WORDS + 1);
    dropped++;
    random_line(line);
    send_line(line, 1, 0);
    accepted++;

    note("px_sol right after beat 512");
    random_line(line);
    send_line(line, 0, 8);
    dropped++;
    random_line(line);
    send_line(line, 0, 8);
    accepted++;
    expect_counters(accepted, dropped, 0, "mid-line px_sol, 513th beat, early px_sol");

    note("Early px_sol 0 to 7 cycles after an X-ray-off line; the stored line stays");
    for (int gap = 0; gap < 8; gap++) begin
      random_line(line);
      send_line(line, 1, gap);
      accepted++;
      random_line(line);
      send_line(line, $urandom_range(0, 1), 8);
      dropped++;
    end

    note("Refused px_sol interrupted by an accepted one exactly 520 cycles after the pass start");
    random_line(line);
    send_line(line, 1, 3);
    start = line_start;
    random_line(line);
    send_line(line, 0, 0, 5);
    dropped++;
    random_line(line);
    send_line(line, 0, 3);
    if (line_start != start + 520)
      fail("framing: testbench timing of the interrupted case is off");
    accepted += 2;

    note("Stray beats outside any line");
    stray_beats(40);
    idle_cycles(10);
    random_line(line);
    fork
      send_line(line, 1, 8);
      begin
        cycles(100);
        expect_register(STATUS, 32'h2, 32'h6, "sticky FRAMING_ERROR");
        write_register(STATUS, 32'h2);
        expect_register(STATUS, 32'h0, 32'h6, "FRAMING_ERROR after write 1 to clear");
        write_register(STATUS, 32'h0);
        write_register(STATUS, 32'hFFFF_FFF9);
        expect_register(STATUS, 32'h0, 32'h7, "STATUS after writes that clear nothing");
      end
    join
    accepted++;
    expect_counters(accepted, dropped, 0, "after stray beats");

    note("ENABLE cleared before a px_sol: the line is ignored and the stored line is flushed");
    random_line(line);
    fork
      send_line(line, 0, 8);
      begin
        cycles(150);
        set_enable(0);
      end
    join
    accepted++;
    random_line(line);
    send_line(line, 1, 8);
    wait_idle(2000, "flush after ENABLE clear");
    expect_counters(accepted, dropped, 0, "line with ENABLE clear");
    set_enable(1);
    idle_cycles(40);
    random_line(line);
    send_line(line, 1, 8);
    accepted++;

    note("A burst of px_sol advances the line number past a wrap");
    next_cycle();
    px_valid = 1;
    px_sol = 1;
    px_data = 24'($urandom);
    start = tb_cycle + 1;
    repeat (299) begin
      next_cycle();
      px_data = 24'($urandom);
    end
    idle_cycles(240);
    dropped += 300;
    random_line(line);
    send_line(line, 0, 8);
    accepted++;
    random_line(line);
    send_line(line, 1, 8);
    accepted++;
    expect_register(STATUS, 32'h2, 32'h6, "FRAMING_ERROR set again");

    set_enable(0);
    wait_idle(2000, "framing end");
    wait_settled(2000, "framing");
    expect_counters(accepted, dropped, 0, "framing end");
  endtask

  // Result FIFO back-pressure and whole-group drops
  bit tready_random = 0;
  int tready_percent = 50;

  task automatic tready_driver();
    while (tready_random) begin
      res_tready = $urandom_range(1, 100) <= tready_percent;
      next_cycle();
    end
  endtask

  task automatic pop_words(input int count);
    while (count > 0) begin
      res_tready = 1;
      if (res_tvalid)
        count--;
      next_cycle();
    end
    res_tready = 0;
  endtask

  task automatic wait_decided();
    while (scoreboard.undecided())
      next_cycle();
  endtask

  task automatic drain_results(input int percent, input int words, input string what);
    longint started;
    wait_decided();
    started = tb_cycle;
    tready_percent = percent;
    tready_random = 1;
    fork
      tready_driver();
    join_none
    while (result_words.size() < words && tb_cycle - started < 5000)
      next_cycle();
    tready_random = 0;
    next_cycle();
    res_tready = 0;
    if (result_words.size() != words)
      fail($sformatf("%s: %0d result words taken, expected %0d", what, result_words.size(), words));
  endtask

  task automatic test_backpressure();
    line_array_t line;
    logic [31:0] data;
    logic [1:0] response;
    power_up();
    make_basis(0);
    load_basis();
    typical_settings();
    set_enable(1);

    note("Four groups held, then the flush group is dropped and IDLE still rises");
    res_tready = 0;
    result_words.delete();
    for (int n = 0; n < 5; n++) begin
      random_line(line);
      send_line(line, n % 2, 8);
    end
    idle_cycles(100);
    expect_counters(5, 0, 0, "16 words held");
    set_enable(0);
    wait_idle(2500, "flush with a full FIFO");
    expect_register(GROUPS_LOST, 32'h1, 32'hFFFF, "flush group dropped");
    expect_register(STATUS, 32'h5, 32'h7, "RESULT_OVERFLOW after the drop");
    axi_write(basis_address(1, 100), 32'h1234_5678, 4'hF, response);
    expect_response(response, OKAY, "basis write with a full FIFO");
    axi_read(basis_address(1, 100), data, response);
    expect_response(response, OKAY, "basis read with a full FIFO");
    if (data !== 32'h1234_5678)
      fail($sformatf("basis read-back %h after a write of 12345678", data));
    axi_write(basis_address(1, 100), basis_image[1][100], 4'hF, response);
    drain_results(30, 16, "release of 16 held words");
    write_register(STATUS, 32'h4);
    expect_register(STATUS, 32'h1, 32'h7, "RESULT_OVERFLOW cleared");

    note("13 words held drops a group, 12 held keeps it");
    result_words.delete();
    set_enable(1);
    for (int n = 0; n < 5; n++) begin
      random_line(line);
      send_line(line, 1, 8);
    end
    random_line(line);
    fork
      send_line(line, 0, 8);
      begin
        cycles(200);
        pop_words(3);
      end
    join
    idle_cycles(100);
    expect_register(GROUPS_LOST, 32'h2, 32'hFFFF, "group dropped with 13 words held");
    random_line(line);
    fork
      send_line(line, 1, 8);
      begin
        cycles(200);
        pop_words(1);
      end
    join
    idle_cycles(100);
    expect_register(GROUPS_LOST, 32'h2, 32'hFFFF, "group kept with 12 words held");
    set_enable(0);
    wait_idle(2500, "second flush with a full FIFO");
    expect_register(GROUPS_LOST, 32'h3, 32'hFFFF, "second flush group dropped");
    drain_results(60, 20, "release of the second batch");

    note("Random res_tready under a stream of lines");
    result_words.delete();
    set_enable(1);
    tready_percent = 40;
    tready_random = 1;
    fork
      tready_driver();
    join_none
    for (int n = 0; n < 8; n++) begin
      random_line(line);
      send_line(line, $urandom_range(0, 1), 8 + $urandom_range(0, 1) * $urandom_range(0, 30));
    end
    set_enable(0);
    wait_idle(2500, "random res_tready");
    wait_settled(3000, "random res_tready");
    tready_random = 0;
    next_cycle();
    res_tready = 1;
    if (result_words.size() != 32)
      fail($sformatf("random res_tready: %0d words, expected 32", result_words.size()));
    expect_counters(20, 0, 3, "back-pressure end");
  endtask

  // Register access, strobes, responses and basis access rules
  task automatic test_registers();
    line_array_t line;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [13:0] address;
    logic [13:0] undecoded [10];
    longint start;
    power_up();

    note("Reset values");
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reset value");
    expect_register(SHIFTS, SHIFTS_RESET, 32'hFFFF_FFFF, "SHIFTS reset value");
    expect_register(WEIGHTS, WEIGHTS_RESET, 32'hFFFF_FFFF, "WEIGHTS reset value");
    expect_register(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS reset value");
    expect_counters(0, 0, 0, "reset values");
    expect_register(INFO, INFO_VALUE, 32'hFFFF_FFFF, "INFO, REVISION and COMPONENTS");

    note("Read-write registers and byte strobes");
    write_register(SHIFTS, 32'hFFFF_FFFF);
    expect_register(SHIFTS, SHIFTS_MASK, 32'hFFFF_FFFF, "SHIFTS unused bits");
    write_register(SHIFTS, 32'h0);
    expect_register(SHIFTS, 32'h0, 32'hFFFF_FFFF, "SHIFTS cleared");
    for (int strobes = 0; strobes < 16; strobes++) begin
      write_register(SHIFTS, $urandom, 4'(strobes));
      read_register(SHIFTS, data);
      write_register(WEIGHTS, $urandom, 4'(strobes));
      read_register(WEIGHTS, data);
      write_register(CONTROL, 32'hFFFF_FFFF, 4'(strobes));
      read_register(CONTROL, data);
      write_register(CONTROL, 32'h0, 4'(strobes));
      read_register(CONTROL, data);
    end
    write_register(CONTROL, 32'h0);

    note("Read-only registers ignore writes");
    for (int i = 0; i < 5; i++) begin
      address = (i == 0) ? STATUS : (i == 1) ? LINES_ACCEPTED : (i == 2) ? LINES_DROPPED : (i == 3) ? GROUPS_LOST : INFO;
      axi_write(address, (i == 0) ? 32'hFFFF_FFF9 : 32'hFFFF_FFFF, 4'hF, response);
      expect_response(response, OKAY, "write to a read-only register");
    end
    expect_register(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after writes");
    expect_counters(0, 0, 0, "counters after writes");
    expect_register(INFO, INFO_VALUE, 32'hFFFF_FFFF, "INFO after a write");

    note("Undecoded offsets");
    make_basis(1);
    load_basis();
    undecoded = '{14'h020, 14'h024, 14'h100, 14'h7FC, 14'h800, 14'hFFC, 14'h2800, 14'h2FFC, 14'h3000, 14'h3FFC};
    foreach (undecoded[i]) begin
      axi_write(undecoded[i], $urandom, 4'hF, response);
      expect_response(response, DECERR, $sformatf("write to %h", undecoded[i]));
      axi_read(undecoded[i], data, response);
      expect_response(response, DECERR, $sformatf("read of %h", undecoded[i]));
      if (data !== 0)
        fail($sformatf("read of undecoded %h returned %h", undecoded[i], data));
    end
    read_register(SHIFTS, data);
    read_basis_words(6);
    expect_register(STATUS, 32'h0, BASIS_REFUSED, "BASIS_REFUSED after DECERR and granted basis accesses");

    note("Low address bits are ignored");
    write_register(SHIFTS + 14'h2, 32'h0003_0405);
    expect_register(SHIFTS + 14'h1, 32'h0003_0405, 32'hFFFF_FFFF, "SHIFTS at offset 5");
    read_register(WEIGHTS + 14'h3, data);
    axi_write(basis_address(2, 9) + 14'h3, 32'hCAFE_F00D, 4'hF, response);
    axi_read(basis_address(2, 9) + 14'h1, data, response);
    if (data !== 32'hCAFE_F00D)
      fail($sformatf("basis word at an unaligned address reads %h", data));

    note("Basis words with byte strobes, every component");
    for (int k = 0; k < COMPONENTS; k++)
      for (int i = 0; i < 4; i++) begin
        address = basis_address(k, (i == 0) ? 0 : (i == 1) ? 511 : (i == 2) ? 77 : 300);
        for (int strobes = 1; strobes < 16; strobes += 3) begin
          axi_write(address, $urandom, 4'(strobes), response);
          expect_response(response, OKAY, "basis write while idle");
          axi_read(address, data, response);
        end
      end

    note("A write and a read in the same cycle: the write goes first");
    value = 32'h000A_0B0C;
    axi_write_and_read(SHIFTS, value, SHIFTS, write_response, data, response);
    if (data !== value)
      fail($sformatf("simultaneous write and read of SHIFTS: read %h, written %h", data, value));
    value = $urandom;
    axi_write_and_read(basis_address(1, 33), value, basis_address(1, 33), write_response, data, response);
    if (data !== value || write_response !== OKAY || response !== OKAY)
      fail($sformatf("simultaneous write and read of a basis word: read %h, written %h", data, value));

    note("Skewed valids and slow ready on the responses");
    valid_skew = 3;
    ready_delay = 4;
    for (int n = 0; n < 48; n++) begin
      case ($urandom_range(0, 5))
        0: write_register(SHIFTS, $urandom, 4'($urandom_range(1, 15)));
        1: write_register(WEIGHTS, $urandom);
        2: read_register(WEIGHTS, data);
        3: axi_write(basis_address($urandom_range(0, 2), $urandom_range(0, 511)), $urandom, 4'hF, response);
        4: axi_read(basis_address($urandom_range(0, 2), $urandom_range(0, 511)), data, response);
        default: read_register(14'($urandom_range(0, 7) * 4), data);
      endcase
    end
    valid_skew = 0;
    ready_delay = 0;
    axil_bready = 1;
    axil_rready = 1;

    note("A read waits while a write response is held");
    axi_acquire();
    axil_awvalid = 1;
    axil_awaddr = WEIGHTS;
    axil_wvalid = 1;
    axil_wdata = 32'h0507_0911;
    axil_wstrb = 4'hF;
    axil_bready = 0;
    while (!(axil_awready && axil_wready))
      next_ctrl();
    next_ctrl();
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 1;
    axil_araddr = WEIGHTS;
    repeat (6)
      next_ctrl();
    if (!axil_bvalid)
      fail("write response not held while axil_bready is low");
    axil_bready = 1;
    while (!(axil_arvalid && axil_arready))
      next_ctrl();
    next_ctrl();
    axil_arvalid = 0;
    while (!axil_rvalid)
      next_ctrl();
    if (axil_rdata !== 32'h0507_0911)
      fail($sformatf("read after a held write response gave %h", axil_rdata));
    next_ctrl();
    axi_release();

    note("Basis access around lines with ENABLE set");
    make_basis(0);
    load_basis();
    typical_settings();
    set_enable(1);
    random_line(line);
    fork
      send_line(line, 1, 8);
      begin
        cycles(100);
        axi_write(basis_address(0, 5), 32'hDEAD_BEEF, 4'hF, response);
        expect_response(response, SLVERR, "basis write during a pass");
        expect_register(STATUS, BASIS_REFUSED, BASIS_REFUSED, "BASIS_REFUSED after a refused write");
        write_register(STATUS, BASIS_REFUSED);
        expect_register(STATUS, 32'h0, BASIS_REFUSED, "BASIS_REFUSED after write 1 to clear");
        axi_read(basis_address(0, 5), data, response);
        expect_response(response, SLVERR, "basis read during a pass");
        expect_register(STATUS, BASIS_REFUSED, BASIS_REFUSED, "BASIS_REFUSED after a refused read");

        note("BASIS_REFUSED needs a 1 in byte 0 to clear");
        write_register(STATUS, 32'hFFFF_FFFF, 4'b1110);
        expect_register(STATUS, BASIS_REFUSED, BASIS_REFUSED, "BASIS_REFUSED after a clear without byte 0");
        write_register(STATUS, 32'hFFFF_FFF7);
        expect_register(STATUS, BASIS_REFUSED, BASIS_REFUSED, "BASIS_REFUSED after a write of 0");
        write_register(STATUS, BASIS_REFUSED, 4'b0001);
        expect_register(STATUS, 32'h0, BASIS_REFUSED, "BASIS_REFUSED after a clear of byte 0 alone");

        note("A refusal in the cycle of a clear of BASIS_REFUSED");
        if (refusal_probes == 0) begin
          note("not checked, since no refusal probe is bound at the register file");
        end else begin
          axi_write(basis_address(1, 6), 32'h1234_5678, 4'hF, response);
          expect_response(response, SLVERR, "basis write during a pass");
          refusal_armed = 1;
          write_register(STATUS, BASIS_REFUSED);
          if (refusal_armed) begin
            fail("the refusal probe saw no clear of BASIS_REFUSED");
            refusal_armed = 0;
          end
          expect_register(STATUS, BASIS_REFUSED, BASIS_REFUSED, "BASIS_REFUSED after a clear met by a refusal");
        end
        write_register(STATUS, BASIS_REFUSED);
      end
    join
    random_line(line);
    send_line(line, 1, 300);
    axi_write(basis_address(2, 40), basis_image[2][40] ^ 32'h0040_0040, 4'hF, response);
    expect_response(response, OKAY, "basis write between lines with ENABLE set");
    axi_read(basis_address(2, 40), data, response);
    expect_response(response, OKAY, "basis read between lines with ENABLE set");
    expect_register(STATUS, 32'h0, 32'h1 | BASIS_REFUSED, "IDLE with a line stored, BASIS_REFUSED after granted accesses");

    note("Basis writes to word 0 with the px_sol moved one cycle at a time across the request");
    for (int offset = 0; offset < 24; offset++) begin
      random_line(line);
      if (tb_cycle % 2 == 0)
        next_cycle();
      start = tb_cycle + 2 + offset;
      fork
        begin
          idle_cycles(offset);
          send_line(line, offset % 3 != 0, 60);
        end
        begin
          axi_write(basis_address(offset % 3, 0), basis_image[offset % 3][0] ^ 32'h3000_5000, 4'hF, response);
          wait_edge(start + 506 + offset % 12);
          axi_read(basis_address(1, offset), data, response);
        end
      join
    end
    set_enable(0);
    wait_idle(2000, "registers end");
    read_basis_words(60);

    note("BASIS_REFUSED is kept by the control reset and cleared by the core reset");
    write_register(STATUS, 32'hE);
    set_enable(1);
    random_line(line);
    fork
      send_line(line, 0, 8);
      begin
        cycles(100);
        axi_read(basis_address(2, 300), data, response);
        expect_response(response, SLVERR, "basis read during a pass");
      end
    join
    set_enable(0);
    wait_idle(2000, "flush before the resets");
    expect_register(STATUS, BASIS_REFUSED | 32'h1, 32'hFFFF_FFFF, "STATUS before the resets");
    pulse_control_reset(4);
    expect_register(STATUS, BASIS_REFUSED | 32'h1, 32'hFFFF_FFFF, "STATUS after a control reset");
    pulse_core_reset(4);
    expect_register(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a core reset");
  endtask

  // Flush on ENABLE clear
  task automatic test_flush();
    line_array_t line;
    logic [31:0] data;
    logic [1:0] response;
    longint start;
    longint target;
    int position;
    power_up();
    make_basis(0);
    load_basis();
    typical_settings();
    set_enable(1);

    note("The stream stops after an X-ray-off line, then ENABLE is cleared");
    random_line(line);
    send_line(line, 0, 8);
    random_line(line);
    send_line(line, 1, 8);
    start = line_start;
    set_enable(0);
    wait_idle(2000, "flush after the stream stops");
    if (tb_cycle > start + 520 + 512 + 160)
      fail($sformatf("IDLE %0d cycles after the last line's start", tb_cycle - start));
    wait_settled(1000, "flush group");
    axi_write(basis_address(0, 17), 32'h0BAD_CAFE, 4'hF, response);
    expect_response(response, OKAY, "basis write after the flush");
    axi_read(basis_address(0, 17), data, response);
    if (response !== OKAY || data !== 32'h0BAD_CAFE)
      fail($sformatf("basis read-back after the flush: %h (%b)", data, response));
    read_basis_all();

    note("ENABLE cleared in each cycle from beat 503 of an X-ray-off line to its last idle cycle");
    if (write_latency < 1)
      fail("no write latency measured");
    for (int k = 0; k < 18; k++) begin
      set_enable(1);
      idle_cycles(40);
      target = tb_cycle + 2 + 520 + 502 + k;
      if (target % 2 == 0)
        idle_cycles(1);
      random_line(line);
      fork
        begin
          send_line(line, $urandom_range(0, 1), 8);
          random_line(line);
          send_line(line, 1, 8);
        end
        begin
          wait_edge(tb_cycle + 2 + 520 + 502 + k - 2 * write_latency + 1);
          set_enable(0);
        end
      join
      wait_idle(2000, "flush from the idle gap");
      for (int j = 0; j < 3; j++)
        for (int c = 0; c < COMPONENTS; c++)
          axi_read(basis_address(c, j), data, response);
    end
    read_basis_all();

    note("Peaks at m = 1021, 1022 and 1023 back to back, then ENABLE cleared");
    write_settings(13, 5, 12, 32'h1020_3040);
    set_enable(1);
    idle_cycles(40);
    for (int n = 0; n < 4; n++) begin
      position = (n == 0) ? 500 : 1018 + n - 1;
      make_line(line, 200, 40, -30, position, 1500, 0);
      send_line(line, n == 1, 8);
    end
    set_enable(0);
    wait_idle(2000, "flush after peaks at the end of the line");
    wait_settled(1000, "peaks at the end of the line");
  endtask

  // Settings copies, rounding extremes and update timing
  task automatic send_with_settings(input line_array_t line, input bit xoff, input int gap, input int project_shift,
                                    input int reconstruct_shift, input int rate, input logic [31:0] weight_word);
    fork
      send_line(line, xoff, gap);
      begin
        cycles(200);
        write_settings(project_shift, reconstruct_shift, rate, weight_word);
      end
    join
  endtask

  task automatic test_settings();
    line_array_t line;
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] saved [24];
    int combinations [9][3];
    power_up();
    make_basis(0);
    load_basis();
    typical_settings();
    set_enable(1);

    note("Every setting changed in mid-line, then a control reset during an X-ray-off line");
    random_line(line);
    send_with_settings(line, 1, 8, 12, 6, 9, 32'h0A14_1E28);
    random_line(line);
    send_with_settings(line, 1, 8, 14, 4, 11, 32'hF008_1020);
    random_line(line);
    send_with_settings(line, 0, 8, 13, 5, 7, 32'h2030_4050);
    random_line(line);
    fork
      send_line(line, 1, 8);
      begin
        cycles(300);
        pulse_control_reset(4);
      end
    join
    wait_idle(2000, "flush after a control reset");
    expect_register(CONTROL, 32'h0, 32'h1, "ENABLE after a control reset");
    expect_register(SHIFTS, SHIFTS_RESET, 32'hFFFF_FFFF, "SHIFTS after a control reset");
    expect_register(WEIGHTS, WEIGHTS_RESET, 32'hFFFF_FFFF, "WEIGHTS after a control reset");
    read_basis_words(30);

    note("Rounding at the extremes of every shift, on a full-scale basis");
    make_basis(2);
    load_basis();
    combinations = '{'{0, 0, 0}, '{1, 1, 1}, '{31, 31, 31}, '{20, 24, 24}, '{21, 25, 25}, '{22, 23, 26},
                     '{30, 30, 30}, '{9, 9, 2}, '{32'd0, 32'd31, 32'd0}};
    write_settings(combinations[0][0], combinations[0][1], combinations[0][2], 32'h7F80_017F);
    set_enable(1);
    for (int n = 0; n < 9; n++) begin
      case (n % 4)
        0: flat_line(line, 4095);
        1: flat_line(line, 0);
        2: random_line(line);
        default: for (int j = 0; j < WORDS; j++) line[j] = 24'($urandom);
      endcase
      if (n < 8)
        send_with_settings(line, n != 3, 8, combinations[n + 1][0], combinations[n + 1][1], combinations[n + 1][2],
                           $urandom);
      else
        send_line(line, 1, 8);
    end
    set_enable(0);
    wait_idle(2000, "rounding extremes");

    note("RATE 31 leaves the basis unchanged");
    for (int i = 0; i < 24; i++)
      axi_read(basis_address(i % 3, i * 21), saved[i], response);
    write_settings(13, 5, 31, 32'h1020_3040);
    set_enable(1);
    for (int n = 0; n < 3; n++) begin
      for (int j = 0; j < WORDS; j++) line[j] = 24'($urandom);
      send_line(line, 1, 8);
    end
    set_enable(0);
    wait_idle(2000, "RATE 31");
    for (int i = 0; i < 24; i++) begin
      axi_read(basis_address(i % 3, i * 21), data, response);
      if (data !== saved[i])
        fail($sformatf("RATE 31 changed basis %0d word %0d from %h to %h", i % 3, i * 21, saved[i], data));
    end

    note("A single bright pixel gives four equal filter outputs, so the peak's right neighbour ties");
    make_basis(0);
    load_basis();
    write_settings(13, 5, 10, WEIGHTS_RESET);
    set_enable(1);
    flat_line(line, 0);
    line[300][11:0] = 12'd4095;
    send_line(line, 0, 8);
    line[300] = 0;
    line[401][23:12] = 12'd3000;
    send_with_settings(line, 0, 8, 13, 5, 10, 32'h1020_3040);

    note("X-ray off and on in the order on, off, on, off, off");
    for (int n = 0; n < 6; n++) begin
      make_line(line, 300 + 150 * n, 100 - 40 * n, 30 * n - 60, 200 + 100 * n, 300, 8);
      send_line(line, n == 1 || n == 3 || n == 4, 8);
    end

    note("20 lines at exactly 8 idle cycles with alternating flags, then at 521 and 600 cycles");
    for (int n = 0; n < 32; n++) begin
      random_line(line);
      send_line(line, n % 2, n < 20 ? 8 : n < 26 ? 9 : 88);
    end

    note("Off, on, on at RATE 0 and at RATE 8");
    for (int i = 0; i < 2; i++) begin
      set_enable(0);
      wait_idle(2000, "before the update-timing lines");
      write_settings(13, 5, i == 0 ? 0 : 8, 32'h1020_3040);
      set_enable(1);
      for (int n = 0; n < 3; n++) begin
        random_line(line);
        send_line(line, n == 0, 8);
      end
    end
    set_enable(0);
    wait_idle(2000, "settings end");
    read_basis_all();
  endtask

  // Resets of each domain alone and together
  bit slow_receiver = 0;

  task automatic slow_receiver_driver();
    while (slow_receiver) begin
      res_tready = tb_cycle % 3 == 0;
      next_cycle();
    end
  endtask

  task automatic test_resets();
    line_array_t line;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    longint edge_index;
    int component;
    int word;

    note("Random start: the design runs unreset on random inputs, then both resets at their minimum length");
    core_rst_n = 1;
    ctrl_rst_n = 1;
    repeat (40) begin
      next_cycle();
      px_valid = 1'($urandom);
      px_sol = 1'($urandom);
      px_xoff = 1'($urandom);
      px_data = 24'($urandom);
      res_tready = 1'($urandom);
      axil_awvalid = 1'($urandom);
      axil_awaddr = 14'($urandom);
      axil_wvalid = 1'($urandom);
      axil_wdata = $urandom;
      axil_wstrb = 4'($urandom);
      axil_bready = 1'($urandom);
      axil_arvalid = 1'($urandom);
      axil_araddr = 14'($urandom);
      axil_rready = 1'($urandom);
    end
    if (tb_cycle % 2 == 0)
      next_cycle();
    core_rst_n = 0;
    ctrl_rst_n = 0;
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;
    axil_bready = 1;
    axil_rready = 1;
    res_tready = 1;
    fork
      begin
        repeat (4)
          next_cycle();
        core_rst_n = 1;
      end
      begin
        repeat (4)
          next_ctrl();
        ctrl_rst_n = 1;
      end
      begin
        for (int i = 0; i < 6; i++) begin
          next_cycle();
          px_valid = 1;
          px_sol = i % 2 == 0;
          px_data = 24'($urandom);
        end
        next_cycle();
        drive_idle();
      end
      begin
        next_ctrl();
        next_ctrl();
        axi_write_and_read(SHIFTS, 32'h0011_0C0D, SHIFTS, write_response, data, response);
      end
    join
    expect_response(write_response, OKAY, "write held through the control reset");
    if (data !== 32'h0011_0C0D)
      fail($sformatf("read held through the control reset gave %h", data));
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset from a random state");
    expect_register(WEIGHTS, WEIGHTS_RESET, 32'hFFFF_FFFF, "WEIGHTS after reset from a random state");
    expect_register(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after reset from a random state");
    expect_counters(0, 0, 0, "after reset from a random state");

    make_basis(0);
    load_basis();
    typical_settings();
    set_enable(1);

    note("Core reset alone in mid-line, with a px_sol in the first cycle after it ends");
    random_line(line);
    send_line(line, 0, 8);
    random_line(line);
    send_line(line, 0, 0, 200);
    core_rst_n = 0;
    for (int i = 0; i < 4; i++) begin
      next_cycle();
      px_valid = 1;
      px_sol = i == 1;
      px_data = line[200 + i];
    end
    core_rst_n = 1;
    px_sol = 0;
    next_cycle();
    random_line(line);
    send_line(line, 0, 8);
    random_line(line);
    send_line(line, 1, 8);
    expect_register(LINES_ACCEPTED, 32'h2, 32'hFFFF, "lines after a core reset");
    expect_register(SHIFTS, 32'h000A_050D, 32'hFFFF_FFFF, "SHIFTS kept through a core reset");
    expect_register(CONTROL, 32'h1, 32'hFFFF_FFFF, "ENABLE kept through a core reset");

    note("Core reset during an updating pass");
    random_line(line);
    fork
      send_line(line, 0, 8);
      begin
        cycles(250);
        pulse_core_reset(4);
      end
    join
    resolve_uncertain_words();

    note("Control reset alone in mid-line, with a read presented during it");
    random_line(line);
    send_line(line, 0, 8);
    random_line(line);
    fork
      send_line(line, 1, 8);
      begin
        cycles(200);
        if (tb_cycle % 2 == 0)
          next_cycle();
        ctrl_rst_n = 0;
        repeat (3)
          next_ctrl();
        fork
          begin
            next_ctrl();
            ctrl_rst_n = 1;
          end
          axi_read(SHIFTS, data, response, 1);
        join
        if (response !== OKAY || data !== SHIFTS_RESET)
          fail($sformatf("read presented during the control reset: %h (%b)", data, response));
      end
    join
    expect_register(LINES_ACCEPTED, 32'h2, 32'hFFFF, "counters kept through a control reset");
    wait_idle(2000, "flush after a control reset");

    note("Each reset in each cycle of a basis write and read");
    for (int which = 0; which < 4; which++)
      for (int offset = 0; offset < 14; offset += (which >= 2) ? 2 : 1) begin
        component = offset % COMPONENTS;
        word = 100 + offset + 20 * which;
        value = $urandom;
        if (tb_cycle % 2 == 0)
          next_cycle();
        fork
          begin
            if (which % 2 == 0)
              axi_write(basis_address(component, word), value, 4'hF, response);
            else
              axi_read(basis_address(component, word), data, response);
          end
          begin
            cycles(offset);
            if (which < 2)
              pulse_core_reset(4);
            else
              pulse_control_reset(4);
          end
        join
        if (which < 2 && response !== OKAY)
          fail($sformatf("basis access answered %b after a core reset in its cycle %0d", response, offset));
        idle_cycles(5);
        axi_read(basis_address(component, word), data, response);
        if (which == 0 && data !== value)
          fail($sformatf("basis write lost in a core reset in its cycle %0d: %h", offset, data));
      end

    note("Core reset in each cycle of a result group");
    typical_settings();
    set_enable(1);
    idle_cycles(20);
    for (int offset = 0; offset < 10; offset++) begin
      random_line(line);
      send_line(line, 0, 8);
      random_line(line);
      send_line(line, 1, 8);
      slow_receiver = 1;
      fork
        slow_receiver_driver();
      join_none
      while (!res_tvalid)
        next_cycle();
      cycles(offset);
      pulse_core_reset(4);
      idle_cycles(6);
      slow_receiver = 0;
      next_cycle();
      res_tready = 1;
    end
    for (int n = 0; n < 2; n++) begin
      random_line(line);
      send_line(line, n, 8);
    end
    set_enable(0);
    wait_idle(2000, "after resets in a result group");
    wait_settled(1000, "after resets in a result group");

    note("Both resets together in mid-line with a group held in the FIFO");
    set_enable(1);
    idle_cycles(20);
    res_tready = 0;
    for (int n = 0; n < 2; n++) begin
      random_line(line);
      send_line(line, 0, 8);
    end
    random_line(line);
    fork
      send_line(line, 0, 8);
      begin
        cycles(200);
        if (tb_cycle % 2 == 0)
          next_cycle();
        core_rst_n = 0;
        ctrl_rst_n = 0;
        repeat (4)
          next_cycle();
        core_rst_n = 1;
        repeat (4)
          next_cycle();
        ctrl_rst_n = 1;
      end
    join
    res_tready = 1;
    expect_register(STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after both resets");
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after both resets");
    expect_counters(0, 0, 0, "after both resets");

    note("Control reset around a px_sol: the line takes the old settings whole, or is not taken");
    for (int offset = -3; offset <= 2; offset++) begin
      write_settings(12, 6, 9, 32'h0C18_2430);
      set_enable(1);
      idle_cycles(40);
      if ((tb_cycle + 522 + offset) % 2 == 0)
        idle_cycles(1);
      edge_index = tb_cycle + 522 + offset;
      note($sformatf("control reset %0d cycles after the px_sol", offset));
      fork
        begin
          random_line(line);
          send_line(line, 1, 8);
          random_line(line);
          send_line(line, 1, 8);
        end
        begin
          wait_edge(edge_index - 5);
          ctrl_rst_n = 0;
          repeat (4)
            next_ctrl();
          ctrl_rst_n = 1;
        end
      join
      wait_idle(2000, "control reset around a px_sol");
    end
  endtask

  // Constrained-random mix of everything above
  task automatic random_settings();
    write_settings($urandom_range(8, 16), $urandom_range(2, 8), $urandom_range(6, 14), $urandom);
  endtask

  task automatic test_random();
    line_array_t line;
    logic [31:0] data;
    logic [1:0] response;
    int action;
    power_up();
    make_basis(0);
    load_basis();
    typical_settings();
    set_enable(1);
    tready_percent = 100;
    tready_random = 1;
    fork
      tready_driver();
    join_none
    for (int n = 0; n < 96; n++) begin
      action = $urandom_range(0, 99);
      random_line(line);
      if (action < 8) begin
        send_line(line, 1'($urandom), $urandom_range(8, 600), $urandom_range(1, 511));
      end else if (action < 14) begin
        send_line(line, 1'($urandom), 8, WORDS, $urandom_range(1, 511));
      end else if (action < 18) begin
        send_line(line, 1'($urandom), 8, WORDS + $urandom_range(1, 3));
      end else if (action < 24) begin
        send_line(line, 1, $urandom_range(0, 7));
      end else if (action < 28) begin
        stray_beats($urandom_range(1, 60));
        idle_cycles($urandom_range(1, 20));
      end else if (action < 40) begin
        fork
          send_line(line, 1'($urandom), 8);
          begin
            cycles($urandom_range(40, 440));
            random_settings();
          end
        join
      end else if (action < 50) begin
        fork
          send_line(line, 1'($urandom), 8 + $urandom_range(0, 1) * $urandom_range(0, 200));
          begin
            cycles($urandom_range(0, 700));
            if ($urandom_range(0, 1) == 1)
              axi_write(basis_address($urandom_range(0, 2), $urandom_range(0, 511)), $urandom & 32'h03FF_03FF,
                        4'($urandom_range(1, 15)), response);
            else
              axi_read(basis_address($urandom_range(0, 2), $urandom_range(0, 511)), data, response);
          end
        join
      end else if (action < 54) begin
        fork
          send_line(line, 1'($urandom), 8);
          begin
            cycles(200);
            write_register(STATUS, {29'b0, 2'($urandom), 1'b0});
            read_register(STATUS, data);
          end
        join
      end else if (action < 58) begin
        set_enable(0);
        wait_idle(3000, "random ENABLE clear");
        read_register(LINES_DROPPED, data);
        set_enable(1);
        idle_cycles(30);
      end else if (action < 66) begin
        fork
          send_line(line, 1'($urandom), 8);
          begin
            cycles(100);
            case ($urandom_range(0, 2))
              0: tready_percent = 100;
              1: tready_percent = $urandom_range(30, 90);
              default: tready_percent = 0;
            endcase
          end
        join
      end else begin
        send_line(line, 1'($urandom), 8 + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : 0));
      end
    end
    tready_percent = 100;
    set_enable(0);
    wait_idle(3000, "random end");
    wait_settled(3000, "random end");
    tready_random = 0;
    next_cycle();
    res_tready = 1;
    read_register(LINES_ACCEPTED, data);
    read_register(LINES_DROPPED, data);
    read_register(GROUPS_LOST, data);
    read_basis_words(64);
  endtask


  // Test selection
  string test_name = "";
  int seed = 1;
  longint watchdog_cycles = 400000;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      void'($urandom(1));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "vectors": test_vectors();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "flush": test_flush();
      "settings": test_settings();
      "resets": test_resets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin
    #1;
    #(real'(watchdog_cycles) * period);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_test();
    res_tready = 1;
    wait_settled(20000, "end of test");
    idle_cycles(200);
    scoreboard.final_check();
    $display("test %s: %0d core cycles, %0d errors", test_name, tb_cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
