// Passive reference model of ttp: predicts and checks every port of the design from the pins alone,
// and on the RTL the coefficient latency at the reconstruction register

module ttp_scoreboard
  import ttp_tb_pkg::*;
(
  input logic        core_clk,
  input logic        ctrl_edge,
  input logic        core_rst_n,
  input logic        ctrl_rst_n,
  input logic        px_valid,
  input logic        px_sol,
  input logic        px_xoff,
  input logic [23:0] px_data,
  input logic        res_tvalid,
  input logic        res_tready,
  input logic        res_tlast,
  input logic [31:0] res_tdata,
  input logic [13:0] axil_awaddr,
  input logic        axil_awvalid,
  input logic        axil_awready,
  input logic [31:0] axil_wdata,
  input logic [3:0]  axil_wstrb,
  input logic        axil_wvalid,
  input logic        axil_wready,
  input logic [1:0]  axil_bresp,
  input logic        axil_bvalid,
  input logic        axil_bready,
  input logic [13:0] axil_araddr,
  input logic        axil_arvalid,
  input logic        axil_arready,
  input logic [31:0] axil_rdata,
  input logic [1:0]  axil_rresp,
  input logic        axil_rvalid,
  input logic        axil_rready
);

  // Timing allowances where the specification leaves the cycle open
  localparam int LINE_PERIOD = 520;
  localparam int GROUP_WINDOW = 64;
  localparam int FLUSH_SLACK = 16;
  localparam int COMPUTE_DELAY = 24;
  localparam int STATUS_LAG = 8;
  localparam int CHECK_DELAY = 120;
  localparam int HISTORY = 4096;
  localparam int COEFFICIENT_LATENCY = 7;
  localparam int LATE_WINDOW = 16;

  localparam int UNDECIDED = 0;
  localparam int KEPT = 1;
  localparam int DROPPED = 2;

  localparam int AXI_IDLE = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_READ = 2;

  typedef struct packed {
    logic [127:0] words;
    longint       first;
    longint       last;
    int           state;
    int           popped;
    int           least_held;
    int           most_held;
    longint       pass_start;
  } expected_group_t;

  typedef struct packed {
    logic [47:0] coefficients;
    logic [7:0]  number;
    longint      due;
    bit          held_before;
  } latency_check_t;

  typedef struct packed {
    logic [13:0] address;
    logic [31:0] value;
    longint      first;
    longint      last;
  } read_check_t;

  longint cycle = 0;
  bit verbose = 0;
  bit trace = 0;

  // Reset tracking
  bit core_pin_1 = 1;
  bit core_pin_2 = 1;
  bit core_reset_now = 0;
  bit core_reset_prev = 0;
  bit core_live = 0;
  bit ctrl_pin_1 = 1;
  bit ctrl_pin_2 = 1;
  bit ctrl_reset_now = 0;
  bit ctrl_reset_prev = 0;
  bit ctrl_live = 0;
  longint core_resets = 0;
  longint ctrl_resets = 0;

  // Settings
  bit enable = 0;
  logic [31:0] shifts = SHIFTS_RESET;
  logic [31:0] weights = WEIGHTS_RESET;
  longint settings_written = -1000;

  // Status and counters
  logic [15:0] accepted = 0;
  logic [15:0] dropped = 0;
  logic [15:0] lost = 0;
  bit framing = 0;
  bit overflow = 0;
  bit refused = 0;
  int unsigned refusals_seen = 0;
  logic [7:0] line_number = 0;
  int idle_now = 1;

  // Line in reception
  bit receiving = 0;
  bit awaiting_end = 0;
  int beats = 0;
  line_array_t arriving;
  bit arriving_xoff = 0;
  logic [7:0] arriving_number = 0;
  logic [31:0] arriving_shifts = 0;
  logic [31:0] arriving_weights = 0;

  // Stored line
  bit stored_valid = 0;
  line_array_t stored_pixels;
  coefficient_array_t stored_coefficient;
  bit stored_xoff = 0;
  logic [7:0] stored_number = 0;
  logic [31:0] stored_shifts = 0;
  logic [31:0] stored_weights = 0;

  // Pass
  longint pass_start = -100000;
  bit pass_flush = 0;
  bit pass_has_line = 0;
  bit compute_pending = 0;
  longint compute_due = 0;
  bit update_active = 0;
  basis_array_t update_before;
  longint group_seen = -1;
  line_array_t pass_pixels;
  coefficient_array_t pass_coefficient;
  bit pass_xoff = 0;
  logic [7:0] pass_number = 0;
  logic [31:0] pass_shifts = 0;
  logic [31:0] pass_weights = 0;

  // Basis
  basis_array_t basis;
  basis_array_t projection_basis;
  basis_array_t alternative;
  bit known [COMPONENTS][WORDS];
  bit uncertain [COMPONENTS][WORDS];
  int uncertain_count = 0;

  // Results
  expected_group_t groups [$];
  bit previous_tvalid = 0;
  bit previous_tready = 0;
  bit previous_tlast = 0;
  logic [31:0] previous_tdata = 0;
  longint words_checked = 0;
  longint groups_checked = 0;
  longint groups_dropped = 0;
  longint group_times [$];
  bit group_flush_flags [$];

  // Histories for reads of core-domain registers
  logic [15:0] accepted_history [HISTORY];
  logic [15:0] dropped_history [HISTORY];
  logic [15:0] lost_history [HISTORY];
  bit framing_history [HISTORY];
  bit overflow_history [HISTORY];
  bit drop_open_history [HISTORY];
  int idle_history [HISTORY];
  bit busy_history [HISTORY];
  bit maybe_busy_history [HISTORY];
  read_check_t read_checks [$];
  longint reads_checked = 0;

  // Coefficient latency
  latency_check_t latency_checks [$];
  longint last_beat_cycle = 0;
  longint latency_lines = 0;
  longint latency_checked = 0;
  longint latency_changed = 0;
  longint latency_cancelled = 0;

  // AXI4-Lite
  int axi_state = AXI_IDLE;
  logic [13:0] axi_address = 0;
  logic [31:0] axi_data = 0;
  logic [3:0] axi_strobes = 0;
  longint axi_started = 0;
  bit response_open = 0;
  logic [1:0] expected_response = 0;
  logic [31:0] expected_data = 0;
  bit expected_refused = 0;
  bit previous_bvalid = 0;
  bit previous_bready = 0;
  logic [1:0] previous_bresp = 0;
  bit previous_rvalid = 0;
  bit previous_rready = 0;
  logic [1:0] previous_rresp = 0;
  logic [31:0] previous_rdata = 0;
  bit previous_write_pending = 0;
  bit previous_read_pending = 0;
  longint axi_writes = 0;
  longint axi_reads = 0;

  initial begin
    if ($test$plusargs("verbose"))
      verbose = 1;
    if ($test$plusargs("trace"))
      trace = 1;
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++) begin
        basis[k][j] = 0;
        projection_basis[k][j] = 0;
        update_before[k][j] = 0;
        alternative[k][j] = 0;
        known[k][j] = 0;
        uncertain[k][j] = 0;
      end
    for (int j = 0; j < WORDS; j++) begin
      arriving[j] = 0;
      stored_pixels[j] = 0;
      pass_pixels[j] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      stored_coefficient[k] = 0;
      pass_coefficient[k] = 0;
    end
    for (int t = 0; t < HISTORY; t++) begin
      accepted_history[t] = 0;
      dropped_history[t] = 0;
      lost_history[t] = 0;
      framing_history[t] = 0;
      overflow_history[t] = 0;
      drop_open_history[t] = 0;
      idle_history[t] = 2;
      busy_history[t] = 0;
      maybe_busy_history[t] = 0;
    end
  end

  function automatic int slot(longint time_index);
    return int'(time_index % HISTORY);
  endfunction

  // Ambiguity in the stimulus is a testbench fault, never a design fault
  function automatic void stimulus_fault(string text);
    fail($sformatf("testbench stimulus is ambiguous: %s", text));
  endfunction

  // Core domain

  function automatic void core_reset_state();
    receiving = 0;
    awaiting_end = 0;
    beats = 0;
    stored_valid = 0;
    pass_start = -100000;
    pass_flush = 0;
    pass_has_line = 0;
    compute_pending = 0;
    group_seen = -1;
    groups.delete();
    latency_cancelled += latency_checks.size();
    latency_checks.delete();
    accepted = 0;
    dropped = 0;
    lost = 0;
    framing = 0;
    overflow = 0;
    line_number = 0;
  endfunction

  // A core reset during an updating pass leaves an unknown number of words written
  function automatic void apply_partial_update();
    longint written_early;
    longint written_late;
    for (int j = 0; j < WORDS; j++) begin
      written_early = pass_start + j + 3;
      written_late = pass_start + j + 13 + (pass_flush ? FLUSH_SLACK : 0);
      for (int k = 0; k < COMPONENTS; k++) begin
        if (written_late < cycle || basis[k][j] == update_before[k][j])
          continue;
        if (written_early < cycle) begin
          if (!uncertain[k][j])
            uncertain_count++;
          uncertain[k][j] = 1;
          alternative[k][j] = basis[k][j];
        end
        basis[k][j] = update_before[k][j];
      end
    end
  endfunction

  function automatic void core_reset_event();
    residual_array_t residual;
    if (compute_pending && pass_has_line && pass_xoff) begin
      update_before = basis;
      reconstruct(pass_pixels, pass_coefficient, basis, int'(pass_shifts[12:8]), residual);
      update(basis, pass_coefficient, residual, int'(pass_shifts[20:16]));
      update_active = 1;
    end
    if (update_active)
      apply_partial_update();
    update_active = 0;
    core_reset_state();
    core_resets++;
  endfunction

  function automatic void line_dropped(string reason);
    dropped++;
    framing = 1;
    if (verbose)
      $display("model %0d: line dropped (%s)", cycle, reason);
  endfunction

  function automatic void line_complete();
    stored_valid = 1;
    stored_pixels = arriving;
    project(arriving, projection_basis, int'(arriving_shifts[4:0]), stored_coefficient);
    stored_xoff = arriving_xoff;
    stored_number = arriving_number;
    stored_shifts = arriving_shifts;
    stored_weights = arriving_weights;
    accepted++;
    expect_coefficients();
    if (verbose)
      $display("model %0d: line %0d stored, c = %0d %0d %0d", cycle, arriving_number,
               stored_coefficient[0], stored_coefficient[1], stored_coefficient[2]);
  endfunction

  function automatic void start_pass(bit flush);
    pass_start = cycle;
    pass_flush = flush;
    pass_has_line = stored_valid;
    pass_pixels = stored_pixels;
    pass_coefficient = stored_coefficient;
    pass_xoff = stored_xoff;
    pass_number = stored_number;
    pass_shifts = stored_shifts;
    pass_weights = stored_weights;
    stored_valid = 0;
    compute_pending = 1;
    compute_due = cycle + COMPUTE_DELAY + (flush ? FLUSH_SLACK : 0);
    group_seen = -1;
    if (verbose)
      $display("model %0d: %s pass starts%s", cycle, flush ? "flush" : "line",
               pass_has_line ? $sformatf(", reconstructs line %0d", pass_number) : "");
  endfunction

  // Reconstruction, update and result group of a pass, done once every granted basis access is known
  function automatic void compute_pass();
    residual_array_t residual;
    int peak;
    int edge_value;
    int position;
    expected_group_t group;
    compute_pending = 0;
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++) begin
        if (uncertain[k][j])
          stimulus_fault($sformatf("pass reads basis %0d word %0d, which is not known", k, j));
        else if (!known[k][j])
          stimulus_fault($sformatf("pass reads basis %0d word %0d, which was never written", k, j));
        if (uncertain[k][j] || !known[k][j])
          return;
      end
    projection_basis = basis;
    if (!pass_has_line)
      return;
    reconstruct(pass_pixels, pass_coefficient, basis, int'(pass_shifts[12:8]), residual);
    find_edge(residual, pass_weights, peak, edge_value, position);
    group.words[31:0] = {pass_number, 6'b0, pass_flush, pass_xoff, edge_value[15:0]};
    group.words[63:32] = peak;
    group.words[95:64] = coefficient_pair(pass_coefficient[0], pass_coefficient[1]);
    group.words[127:96] = coefficient_pair(pass_coefficient[2], pass_coefficient[3]);
    group.first = pass_start + 512;
    group.last = pass_start + 512 + GROUP_WINDOW + (pass_flush ? FLUSH_SLACK : 0);
    group.state = UNDECIDED;
    group.popped = 0;
    group.least_held = 1000;
    group.most_held = -1;
    group.pass_start = pass_start;
    groups.push_back(group);
    if (pass_xoff) begin
      update_before = basis;
      update(basis, pass_coefficient, residual, int'(pass_shifts[20:16]));
      update_active = 1;
    end
    if (verbose)
      $display("model %0d: group of line %0d: m %0d peak %0d edge %0d words %h %h %h %h", cycle, pass_number, position,
               peak, edge_value, group.words[31:0], group.words[63:32], group.words[95:64], group.words[127:96]);
  endfunction

  function automatic int words_held_before(int index);
    int held;
    held = 0;
    for (int i = 0; i < index; i++)
      if (groups[i].state == KEPT)
        held += 4 - groups[i].popped;
    return held;
  endfunction

  // Result stream, with the pre-edge values of this edge
  function automatic void check_results();
    int head;
    logic [31:0] expected_word;
    head = -1;
    if (core_reset_prev) begin
      if (res_tvalid)
        fail("res_tvalid high during the core reset");
    end else begin
      if (previous_tvalid && !previous_tready) begin
        if (!res_tvalid)
          fail("res_tvalid fell before res_tready");
        else if (res_tdata !== previous_tdata || res_tlast !== previous_tlast)
          fail($sformatf("result word changed while stalled: %h to %h", previous_tdata, res_tdata));
      end
      for (int i = 0; i < groups.size(); i++)
        if (groups[i].state != DROPPED) begin
          head = i;
          break;
        end
      if (res_tvalid) begin
        if (head < 0 || groups[head].first > cycle) begin
          fail($sformatf("result word %h with no group due", res_tdata));
        end else begin
          expected_word = groups[head].words[32*groups[head].popped +: 32];
          if (res_tdata !== expected_word || res_tlast !== (groups[head].popped == 3))
            fail($sformatf("result word %0d of line %0d: got %h last %b, expected %h last %b", groups[head].popped,
                           groups[head].words[31:24], res_tdata, res_tlast, expected_word, groups[head].popped == 3));
          if (groups[head].state == UNDECIDED)
            groups[head].state = KEPT;
          if (groups[head].popped == 0 && group_seen < 0 && groups[head].pass_start == pass_start && head == 0 && !previous_tvalid) begin
            group_seen = cycle;
            for (longint t = pass_start + 512; t <= cycle - 4; t++)
              idle_history[slot(t)] = 0;
          end
          if (res_tready) begin
            words_checked++;
            if (groups[head].popped == 0) begin
              group_times.push_back(cycle);
              group_flush_flags.push_back(groups[head].words[17]);
            end
            groups[head].popped++;
            if (groups[head].popped == 4) begin
              groups_checked++;
              groups.delete(head);
            end
          end
        end
      end else if (head >= 0) begin
        if (groups[head].popped > 0)
          fail("res_tvalid low inside a result group");
        else if (groups[head].state == KEPT && groups[head].last < cycle)
          fail($sformatf("result group of line %0d overdue", groups[head].words[31:24]));
      end
    end
    previous_tvalid = res_tvalid;
    previous_tready = res_tready;
    previous_tdata = res_tdata;
    previous_tlast = res_tlast;
  endfunction

  // Whole-group drop decisions, from the words held while each group can be written
  function automatic void decide_groups();
    int held;
    for (int i = 0; i < groups.size(); i++) begin
      if (groups[i].state == DROPPED || groups[i].first > cycle || groups[i].last < cycle - 1)
        continue;
      held = words_held_before(i);
      if (held < groups[i].least_held)
        groups[i].least_held = held;
      if (held > groups[i].most_held)
        groups[i].most_held = held;
      if (groups[i].last == cycle) begin
        if (groups[i].state == KEPT && groups[i].least_held > 12)
          fail($sformatf("group of line %0d written with fewer than 4 entries free", groups[i].words[31:24]));
        if (groups[i].state == UNDECIDED) begin
          if (groups[i].most_held <= 12) begin
            groups[i].state = KEPT;
          end else if (groups[i].least_held > 12) begin
            groups[i].state = DROPPED;
            lost++;
            overflow = 1;
            groups_dropped++;
            for (longint t = groups[i].first; t < cycle; t++)
              drop_open_history[slot(t)] = 1;
            if (verbose)
              $display("model %0d: group of line %0d dropped", cycle, groups[i].words[31:24]);
          end else begin
            stimulus_fault($sformatf("FIFO held %0d to %0d words while a group was due", groups[i].least_held,
                                     groups[i].most_held));
            groups[i].state = KEPT;
          end
        end
      end
    end
    while (groups.size() > 0 && groups[0].state == DROPPED)
      groups.delete(0);
  endfunction

  function automatic void take_pixels();
    bit valid;
    bit start;
    logic [7:0] number;
    valid = px_valid;
    start = px_sol;
    if (awaiting_end) begin
      awaiting_end = 0;
      if (valid && !start) begin
        line_dropped("513th beat");
        return;
      end
      line_complete();
    end
    if (receiving) begin
      if (!valid) begin
        receiving = 0;
        line_dropped("short line");
      end else if (start) begin
        if (!enable)
          stimulus_fault("px_sol with ENABLE clear in mid-line");
        receiving = 0;
        line_dropped("px_sol in mid-line");
      end else begin
        arriving[beats] = px_data;
        beats++;
        if (beats == WORDS) begin
          last_beat_cycle = cycle;
          receiving = 0;
          awaiting_end = 1;
        end
        return;
      end
    end
    if (!(valid && start && enable))
      return;
    if (settings_written >= cycle - 4 && settings_written < cycle)
      stimulus_fault("setting written in the cycles before a px_sol");
    number = line_number;
    line_number++;
    if (pass_flush && cycle - pass_start >= LINE_PERIOD && cycle - pass_start < LINE_PERIOD + FLUSH_SLACK)
      stimulus_fault("px_sol too close to a flush pass");
    if (cycle - pass_start < LINE_PERIOD) begin
      line_dropped($sformatf("px_sol %0d cycles after the pass start", cycle - pass_start));
      return;
    end
    start_pass(0);
    receiving = 1;
    beats = 1;
    arriving[0] = px_data;
    arriving_xoff = px_xoff;
    arriving_number = number;
    arriving_shifts = shifts;
    arriving_weights = weights;
  endfunction

  function automatic void core_status();
    longint busy_end;
    longint drain_end;
    bit busy;
    bit maybe_busy;
    busy_end = pass_start + (pass_has_line ? 516 : 511);
    busy = cycle > pass_start + (pass_flush ? FLUSH_SLACK : 0) && cycle <= busy_end;
    drain_end = pass_start + 512 + (pass_has_line ? GROUP_WINDOW : 16) + (pass_flush ? FLUSH_SLACK : 0);
    maybe_busy = cycle >= pass_start - 1 && cycle <= drain_end || px_valid && px_sol;
    busy_history[slot(cycle)] = busy && !core_reset_now;
    maybe_busy_history[slot(cycle)] = maybe_busy && !core_reset_now;
    if (core_reset_now)
      idle_now = 1;
    else if (stored_valid || receiving || awaiting_end || compute_pending || busy)
      idle_now = 0;
    else if (cycle <= busy_end)
      idle_now = 0;
    else if (pass_has_line && group_seen >= 0)
      idle_now = cycle >= group_seen + 6 ? 1 : 2;
    else if (cycle <= drain_end)
      idle_now = 2;
    else
      idle_now = 1;
    accepted_history[slot(cycle)] = accepted;
    dropped_history[slot(cycle)] = dropped;
    lost_history[slot(cycle)] = lost;
    framing_history[slot(cycle)] = framing;
    overflow_history[slot(cycle)] = overflow;
    drop_open_history[slot(cycle)] = 0;
    idle_history[slot(cycle)] = idle_now;
  endfunction

  function automatic void core_step();
    core_reset_prev = core_reset_now;
    core_reset_now = !core_pin_2;
    core_pin_2 = core_pin_1;
    core_pin_1 = core_rst_n;
    if (!core_live) begin
      if (!core_reset_now)
        return;
      core_live = 1;
      core_reset_event();
      core_status();
      return;
    end
    if (update_active && (group_seen >= 0 || cycle > pass_start + 540 + (pass_flush ? FLUSH_SLACK : 0)))
      update_active = 0;
    check_results();
    if (core_reset_now) begin
      if (!core_reset_prev)
        core_reset_event();
      core_status();
      return;
    end
    take_pixels();
    if (!enable && stored_valid && !receiving && !awaiting_end && !compute_pending && cycle - pass_start >= LINE_PERIOD)
      start_pass(1);
    if (compute_pending && cycle >= compute_due)
      compute_pass();
    decide_groups();
    core_status();
  endfunction

  // Control domain

  function automatic bit basis_target(logic [13:0] address, output int component, output int word);
    logic [13:0] offset;
    offset = address - BASIS;
    component = int'(offset[13:11]);
    word = int'(offset[10:2]);
    return address >= BASIS && component < COMPONENTS;
  endfunction

  function automatic bit register_known(logic [13:0] address);
    logic [13:0] offset;
    offset = {address[13:2], 2'b00};
    return offset <= INFO;
  endfunction

  function automatic void control_reset_event();
    int component;
    int word;
    if (axi_state == AXI_WRITE && !response_open && basis_target(axi_address, component, word)) begin
      if (!uncertain[component][word])
        uncertain_count++;
      uncertain[component][word] = 1;
      alternative[component][word] = merge_strobes(basis[component][word], axi_data, axi_strobes);
      if (verbose)
        $display("model %0d: basis %0d word %0d uncertain after a control reset", cycle, component, word);
    end
    axi_state = AXI_IDLE;
    response_open = 0;
    enable = 0;
    shifts = SHIFTS_RESET;
    weights = WEIGHTS_RESET;
    ctrl_resets++;
  endfunction

  function automatic void take_write();
    logic [13:0] offset;
    int component;
    int word;
    offset = {axil_awaddr[13:2], 2'b00};
    axi_state = AXI_WRITE;
    axi_address = axil_awaddr;
    axi_data = axil_wdata;
    axi_strobes = axil_wstrb;
    axi_started = cycle;
    response_open = 0;
    expected_response = OKAY;
    axi_writes++;
    if (basis_target(axil_awaddr, component, word))
      return;
    if (!register_known(axil_awaddr)) begin
      expected_response = DECERR;
      return;
    end
    case (offset)
      CONTROL: begin
        if (axil_wstrb[0])
          enable = axil_wdata[0];
        settings_written = cycle;
      end
      SHIFTS: begin
        shifts = merge_strobes(shifts, axil_wdata, axil_wstrb) & SHIFTS_MASK;
        settings_written = cycle;
      end
      WEIGHTS: begin
        weights = merge_strobes(weights, axil_wdata, axil_wstrb);
        settings_written = cycle;
      end
      STATUS: begin
        if (axil_wstrb[0] && axil_wdata[1])
          framing = 0;
        if (axil_wstrb[0] && axil_wdata[2])
          overflow = 0;
        if (axil_wstrb[0] && axil_wdata[3])
          refused = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void take_read();
    logic [13:0] offset;
    int component;
    int word;
    offset = {axil_araddr[13:2], 2'b00};
    axi_state = AXI_READ;
    axi_address = axil_araddr;
    axi_started = cycle;
    response_open = 0;
    expected_response = OKAY;
    expected_data = 0;
    expected_refused = refused;
    axi_reads++;
    if (basis_target(axil_araddr, component, word))
      return;
    if (!register_known(axil_araddr)) begin
      expected_response = DECERR;
      return;
    end
    case (offset)
      CONTROL: expected_data = {31'b0, enable};
      SHIFTS: expected_data = shifts;
      WEIGHTS: expected_data = weights;
      INFO: expected_data = INFO_VALUE;
      default: ;
    endcase
  endfunction

  // BASIS_REFUSED is set by the edge that raises the SLVERR response, seen here one control
  // cycle later. A core reset at this edge has cleared it again.
  function automatic void note_refusal();
    if (!core_reset_now)
      refused = 1;
  endfunction

  // Basis access answers depend on whether a pass or drain ran while the core could see the request
  function automatic void basis_response(logic [1:0] response, logic [31:0] data, bit write);
    int component;
    int word;
    bit okay_allowed;
    bit error_allowed;
    logic [31:0] written;
    okay_allowed = 0;
    error_allowed = 0;
    void'(basis_target(axi_address, component, word));
    if (response == SLVERR)
      note_refusal();
    for (longint t = axi_started; t <= cycle; t++) begin
      if (!busy_history[slot(t)])
        okay_allowed = 1;
      if (maybe_busy_history[slot(t)])
        error_allowed = 1;
    end
    if (response == OKAY && okay_allowed) begin
      if (write) begin
        written = merge_strobes(basis[component][word], axi_data, axi_strobes);
        if (uncertain[component][word] || !known[component][word]) begin
          if (axi_strobes != 4'hF)
            stimulus_fault($sformatf("partial write to unknown basis %0d word %0d", component, word));
          if (uncertain[component][word])
            uncertain_count--;
        end
        basis[component][word] = written;
        known[component][word] = 1;
        uncertain[component][word] = 0;
      end else if (uncertain[component][word]) begin
        if (data !== basis[component][word] && data !== alternative[component][word])
          fail($sformatf("basis %0d word %0d reads %h, neither %h nor %h", component, word, data,
                         basis[component][word], alternative[component][word]));
        basis[component][word] = data;
        uncertain[component][word] = 0;
        uncertain_count--;
      end else if (!known[component][word]) begin
        basis[component][word] = data;
        known[component][word] = 1;
      end else if (data !== basis[component][word]) begin
        fail($sformatf("basis %0d word %0d reads %h, expected %h", component, word, data, basis[component][word]));
      end
    end else if (response == SLVERR && error_allowed) begin
      if (!write && data !== 0)
        fail($sformatf("refused basis read returned data %h", data));
    end else begin
      fail($sformatf("basis %s of %h answered %b; allowed: %s%s", write ? "write" : "read", axi_address, response,
                     okay_allowed ? "OKAY " : "", error_allowed ? "SLVERR" : ""));
    end
  endfunction

  function automatic void write_response();
    int component;
    int word;
    if (basis_target(axi_address, component, word)) begin
      basis_response(axil_bresp, 0, 1);
    end else if (axil_bresp !== expected_response) begin
      fail($sformatf("write of %h answered %b, expected %b", axi_address, axil_bresp, expected_response));
    end
  endfunction

  function automatic void read_response();
    int component;
    int word;
    logic [13:0] offset;
    read_check_t check;
    offset = {axi_address[13:2], 2'b00};
    if (basis_target(axi_address, component, word)) begin
      basis_response(axil_rresp, axil_rdata, 0);
      return;
    end
    if (axil_rresp !== expected_response) begin
      fail($sformatf("read of %h answered %b, expected %b", axi_address, axil_rresp, expected_response));
      return;
    end
    if (offset == STATUS && axil_rdata[3] !== expected_refused)
      fail($sformatf("STATUS read %h: BASIS_REFUSED is %b, expected %b", axil_rdata, axil_rdata[3], expected_refused));
    if (offset == STATUS || offset == LINES_ACCEPTED || offset == LINES_DROPPED || offset == GROUPS_LOST) begin
      check.address = offset;
      check.value = axil_rdata;
      check.first = axi_started - STATUS_LAG;
      check.last = cycle;
      read_checks.push_back(check);
    end else if (axil_rdata !== expected_data) begin
      fail($sformatf("read of %h gave %h, expected %h", axi_address, axil_rdata, expected_data));
    end
  endfunction

  function automatic void ctrl_step();
    bit write_taken;
    bit read_taken;
    if (trace && (axil_awvalid || axil_wvalid || axil_arvalid || axil_bvalid || axil_rvalid || axil_awready || axil_arready))
      $display("axi %0d: aw %b%b %h w %b%b %h b %b%b %b ar %b%b %h r %b%b %b %h", cycle, axil_awvalid, axil_awready,
               axil_awaddr, axil_wvalid, axil_wready, axil_wdata, axil_bvalid, axil_bready, axil_bresp, axil_arvalid,
               axil_arready, axil_araddr, axil_rvalid, axil_rready, axil_rresp, axil_rdata);
    ctrl_reset_prev = ctrl_reset_now;
    ctrl_reset_now = !ctrl_pin_2;
    ctrl_pin_2 = ctrl_pin_1;
    ctrl_pin_1 = ctrl_rst_n;
    if (!ctrl_live) begin
      if (!ctrl_reset_now)
        return;
      ctrl_live = 1;
      control_reset_event();
      return;
    end
    if (ctrl_reset_prev) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail("AXI4-Lite ready or valid high during the control reset");
    end else begin
      if (axil_awready !== axil_wready)
        fail("axil_awready and axil_wready differ");
      if (axil_awready && !(axil_awvalid && axil_wvalid))
        fail("axil_awready high without both write valids");
      if (axil_arready && !axil_arvalid)
        fail("axil_arready high without axil_arvalid");
      if (previous_bvalid && !previous_bready && (!axil_bvalid || axil_bresp !== previous_bresp))
        fail("write response changed before axil_bready");
      if (previous_rvalid && !previous_rready && (!axil_rvalid || axil_rresp !== previous_rresp || axil_rdata !== previous_rdata))
        fail("read response changed before axil_rready");
    end
    previous_bvalid = axil_bvalid;
    previous_bready = axil_bready;
    previous_bresp = axil_bresp;
    previous_rvalid = axil_rvalid;
    previous_rready = axil_rready;
    previous_rresp = axil_rresp;
    previous_rdata = axil_rdata;
    if (ctrl_reset_now) begin
      if (!ctrl_reset_prev) begin
        if (!response_open && (axil_bvalid && axil_bresp == SLVERR || axil_rvalid && axil_rresp == SLVERR))
          note_refusal();
        control_reset_event();
      end
      previous_write_pending = 0;
      previous_read_pending = 0;
      return;
    end

    // Responses
    if (axil_bvalid) begin
      if (axi_state != AXI_WRITE) begin
        fail("axil_bvalid with no write outstanding");
      end else begin
        if (!response_open)
          write_response();
        response_open = 1;
        if (axil_bready)
          axi_state = AXI_IDLE;
      end
    end
    if (axil_rvalid) begin
      if (axi_state != AXI_READ || axil_bvalid) begin
        fail("axil_rvalid with no read outstanding");
      end else begin
        if (!response_open)
          read_response();
        response_open = 1;
        if (axil_rready)
          axi_state = AXI_IDLE;
      end
    end

    // Requests
    write_taken = axil_awvalid && axil_awready && axil_wvalid && axil_wready;
    read_taken = axil_arvalid && axil_arready;
    if (write_taken && read_taken)
      fail("write and read taken in the same cycle");
    if ((write_taken || read_taken) && axi_state != AXI_IDLE && !(response_open && (axil_bvalid && axil_bready || axil_rvalid && axil_rready)))
      fail("request taken while a transaction is outstanding");
    if (read_taken && previous_write_pending && previous_read_pending && axil_awvalid && axil_wvalid)
      fail("read taken ahead of a pending write");
    if (write_taken)
      take_write();
    else if (read_taken)
      take_read();
    previous_write_pending = axil_awvalid && axil_wvalid && !write_taken;
    previous_read_pending = axil_arvalid && !read_taken;
  endfunction

  // Deferred checks of core-domain registers against the model's history
  function automatic void run_read_checks(bit all);
    read_check_t check;
    bit found_low;
    bit found_high;
    bit framing_ok;
    bit overflow_ok;
    bit idle_ok;
    bit count_ok;
    logic [15:0] value;
    while (read_checks.size() > 0 && (all || read_checks[0].last + CHECK_DELAY <= cycle)) begin
      check = read_checks.pop_front();
      reads_checked++;
      framing_ok = 0;
      overflow_ok = 0;
      idle_ok = 0;
      count_ok = 0;
      value = check.value[15:0];
      for (longint t = check.first; t <= check.last; t++) begin
        if (t < 0)
          continue;
        case (check.address)
          STATUS: begin
            if (idle_history[slot(t)] == 2 || idle_history[slot(t)] == int'(check.value[0]))
              idle_ok = 1;
            if (framing_history[slot(t)] == check.value[1])
              framing_ok = 1;
            if (overflow_history[slot(t)] == check.value[2] || drop_open_history[slot(t)] && check.value[2])
              overflow_ok = 1;
          end
          LINES_ACCEPTED: count_ok |= accepted_history[slot(t)] == value;
          LINES_DROPPED: count_ok |= dropped_history[slot(t)] == value;
          GROUPS_LOST: count_ok |= lost_history[slot(t)] == value || drop_open_history[slot(t)] && lost_history[slot(t)] + 1 == value;
          default: ;
        endcase
      end
      if (check.address == STATUS) begin
        if (!(idle_ok && framing_ok && overflow_ok) || check.value[31:4] != 0)
          fail($sformatf("STATUS read %h at %0d: IDLE %s, FRAMING_ERROR %s, RESULT_OVERFLOW %s", check.value, check.last,
                         idle_ok ? "ok" : "wrong", framing_ok ? "ok" : "wrong", overflow_ok ? "ok" : "wrong"));
      end else if (!count_ok || check.value[31:16] != 0) begin
        fail($sformatf("counter %h read %0d at %0d; model had %0d at that time", check.address, check.value, check.last,
                       check.address == LINES_ACCEPTED ? accepted_history[slot(check.last)] :
                       check.address == LINES_DROPPED ? dropped_history[slot(check.last)] : lost_history[slot(check.last)]));
      end
    end
  endfunction

  // Coefficient latency at the reconstruction register

  function automatic void expect_coefficients();
    latency_check_t check;
    latency_lines++;
    if (coefficient_probes == 0)
      return;
    check.coefficients = 0;
    for (int k = 0; k < COMPONENTS; k++)
      check.coefficients[12*k +: 12] = 12'(stored_coefficient[k]);
    check.number = arriving_number;
    check.due = last_beat_cycle + COEFFICIENT_LATENCY - 1;
    check.held_before = 0;
    latency_checks.push_back(check);
  endfunction

  // Called between edges, so the register shows what the last edge loaded
  function automatic void check_latency();
    latency_check_t check;
    bit held;
    longint cycles_taken;
    check = latency_checks[0];
    held = recon_coefficient_copy[0] === check.coefficients && recon_coefficient_copy[1] === check.coefficients;
    if (cycle == check.due - 1)
      latency_checks[0].held_before = held;
    if (cycle < check.due)
      return;
    cycles_taken = cycle - check.due + COEFFICIENT_LATENCY;
    if (held && cycle == check.due) begin
      latency_checked++;
      if (!check.held_before)
        latency_changed++;
    end else if (held) begin
      fail($sformatf("coefficients %h of line %0d reached the reconstruction register %0d cycles after the last beat, over the limit of %0d",
                     check.coefficients[12*COMPONENTS-1:0], check.number, cycles_taken, COEFFICIENT_LATENCY));
    end else if (cycles_taken < COEFFICIENT_LATENCY + LATE_WINDOW) begin
      return;
    end else begin
      fail($sformatf("coefficients %h of line %0d not at the reconstruction register within %0d cycles of the last beat; lanes hold %h and %h",
                     check.coefficients[12*COMPONENTS-1:0], check.number, cycles_taken, recon_coefficient_copy[0][12*COMPONENTS-1:0],
                     recon_coefficient_copy[1][12*COMPONENTS-1:0]));
    end
    void'(latency_checks.pop_front());
  endfunction

  always @(negedge core_clk)
    if (latency_checks.size() > 0)
      check_latency();

  always @(posedge core_clk) begin
    cycle++;
    core_step();
    if (ctrl_edge && core_reset_now)
      refused = 0;
    if (refusals_forced != refusals_seen) begin
      refusals_seen = refusals_forced;
      refused = 1;
    end
    if (ctrl_edge)
      ctrl_step();
    run_read_checks(0);
  end

  // Queries from the test sequences

  function automatic bit settled();
    return groups.size() == 0 && !compute_pending && read_checks.size() == 0;
  endfunction

  function automatic bit undecided();
    foreach (groups[i])
      if (groups[i].state == UNDECIDED)
        return 1;
    return 0;
  endfunction

  function automatic bit is_uncertain(int component, int word);
    return uncertain[component][word];
  endfunction

  function automatic logic [31:0] basis_word(int component, int word);
    return basis[component][word];
  endfunction

  function automatic logic [7:0] next_line_number();
    return line_number;
  endfunction

  function automatic bit line_stored();
    return stored_valid;
  endfunction

  function automatic void final_check();
    run_read_checks(1);
    if (groups.size() != 0)
      fail($sformatf("%0d result groups expected but never seen, first of line %0d", groups.size(), groups[0].words[31:24]));
    if (compute_pending)
      fail("a pass was still pending at the end of the test");
    if (coefficient_probes == 0) begin
      $display("coefficient latency: not checked, since no probe is bound at the reconstruction register (a netlist or a flattened design); %0d lines stored",
               latency_lines);
    end else begin
      if (coefficient_probes > 1)
        fail($sformatf("coefficient latency: %0d probes are bound, expected one", coefficient_probes));
      if (latency_checks.size() != 0)
        fail($sformatf("coefficient latency: %0d lines still unchecked at the end of the test", latency_checks.size()));
      if (latency_changed == 0)
        fail($sformatf("coefficient latency: no line of %0d stored changed the register, so the latency went untested", latency_lines));
      $display("coefficient latency: %0d lines checked of %0d stored, %0d of them changed the register, %0d cancelled by a core reset",
               latency_checked, latency_lines, latency_changed, latency_cancelled);
    end
    $display("scoreboard: %0d groups and %0d words checked, %0d groups dropped, %0d AXI writes, %0d reads, %0d status reads",
             groups_checked, words_checked, groups_dropped, axi_writes, axi_reads, reads_checked);
  endfunction

endmodule
