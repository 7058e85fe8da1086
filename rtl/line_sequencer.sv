// Pass control for the line pipeline. An accepted px_sol, or a flush of the stored line once
// ENABLE is clear, starts a pass of 512 addresses, and the next start waits until the counter
// has run 520 cycles. The framing checks follow the beats at the pins, so the stored line and
// its copies are settled before the next start. Stage tags, gate enables and status live here.
module line_sequencer #(
  parameter int COMPONENTS = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            px_valid,
  input  logic                            px_sol,
  input  logic                            sol,
  input  logic                            xoff,

  input  logic                            enable,
  input  logic [4:0]                      proj_shift,
  input  logic [4:0]                      recon_shift,
  input  logic [4:0]                      rate,
  input  logic [31:0]                     weights,
  input  logic                            clear_framing,
  input  logic                            clear_overflow,

  output logic                            start,
  output logic                            port_enable,
  output logic [8:0]                      address,
  output logic                            write_bank,
  output logic                            busy,
  output logic                            datapath_enable,
  output logic                            update_enable,

  output logic                            accumulate,
  output logic                            accumulate_first,
  output logic                            coefficient_ready,
  output logic                            coefficient_load,
  output logic                            residual_valid,
  output logic                            residual_first,
  output logic                            update_write,

  output logic [4:0]                      line_proj_shift,
  output logic [4:0]                      pass_recon_shift,
  output logic [4:0]                      pass_rate,
  output logic [31:0]                     pass_weights,

  input  logic [COMPONENTS-1:0][11:0]     coefficients,
  output logic [47:0]                     record_coefficients,
  output logic [7:0]                      record_line,
  output logic [1:0]                      record_flags,

  input  logic                            fit_busy,
  input  logic                            group_lost,

  output logic                            status_idle,
  output logic                            status_framing,
  output logic                            status_overflow,
  output logic [15:0]                     lines_accepted,
  output logic [15:0]                     lines_dropped,
  output logic [15:0]                     groups_lost
);

  logic [9:0]  count;
  logic        running;
  logic        ready;
  logic        line_start;
  logic        flush_start;
  logic        refused;

  logic        receiving;
  logic        expect_beat;
  logic        beat_ok;
  logic        last_beat_sampled;
  logic        line_whole;
  logic        line_stored;
  logic        line_failed;
  logic        stored;

  logic [7:1]  stage_valid;
  logic        pass_stored;
  logic        update_pass;

  logic [4:0]  line_recon_shift;
  logic [4:0]  line_rate;
  logic [31:0] line_weights;
  logic        line_xoff;
  logic [7:0]  line_label;
  logic [7:0]  line_number;

  logic [4:0]  sampled_proj_shift;
  logic [4:0]  sampled_recon_shift;
  logic [4:0]  sampled_rate;
  logic [31:0] sampled_weights;

  logic        framing_error;
  logic        result_overflow;
  logic        clear_framing_seen;
  logic        clear_overflow_seen;

  logic        settings_load;
  logic        settings_clk;
  logic        line_clk;
  logic        pass_clk;
  logic        accepted_load;
  logic        dropped_load;
  logic        lost_load;
  logic        accepted_clk;
  logic        dropped_clk;
  logic        lost_clk;

  // pass start and spacing
  assign ready = !running;
  assign line_start = sol && ready;
  assign flush_start = !sol && !enable && stored && ready;
  assign refused = sol && !ready;
  assign start = line_start || flush_start;

  // The counter runs from 1 at the first address to 519 and then rests at 0, so a start is
  // allowed exactly 520 cycles after the previous one. Its low bits are the SRAM address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 10'd0;
    end else if (start) begin
      count <= 10'd1;
    end else if (count == 10'd519) begin
      count <= 10'd0;
    end else if (running) begin
      count <= count + 10'd1;
    end
  end

  // A flag for count != 0, so that the clock-gate enables and the SRAM enables, which see
  // an early clock, need no compare of the counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start || (running && count != 10'd519);
    end
  end

  assign address = count[8:0];
  assign port_enable = start || (running && !count[9]);
  assign busy = start || running || fit_busy;

  // Framing, from the pins. Beat j + 1 is at the pins while the counter holds j.
  assign expect_beat = line_start || receiving;
  assign beat_ok = px_valid && !px_sol;
  assign line_whole = last_beat_sampled && !beat_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      last_beat_sampled <= 1'b0;
      line_failed <= 1'b0;
      line_stored <= 1'b0;
    end else begin
      receiving <= expect_beat && beat_ok && count != 10'd510;
      last_beat_sampled <= expect_beat && beat_ok && count == 10'd510;
      line_failed <= (expect_beat && !beat_ok) || (last_beat_sampled && beat_ok);
      line_stored <= line_whole;
    end
  end

  // stored line and ping-pong bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 1'b0;
      write_bank <= 1'b0;
    end else if (line_whole) begin
      stored <= 1'b1;
      write_bank <= !write_bank;
    end else if (start) begin
      stored <= 1'b0;
    end
  end

  // Settings as they stood at the edge that registered px_sol. The start is decided one edge
  // later, and a control reset or write may change the settings at that edge. Only a line
  // start reads them, so they load only with a px_sol beat at the pins.
  assign settings_load = px_valid && px_sol;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_load),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    sampled_proj_shift <= proj_shift;
    sampled_recon_shift <= recon_shift;
    sampled_rate <= rate;
    sampled_weights <= weights;
  end

  // settings copy of the arriving line
  clock_gate u_line_gate (
    .clk(clk),
    .enable(line_start),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_proj_shift <= sampled_proj_shift;
    line_recon_shift <= sampled_recon_shift;
    line_rate <= sampled_rate;
    line_weights <= sampled_weights;
    line_xoff <= xoff;
    line_label <= line_number;
  end

  // Copy of the stored line for the pass that reconstructs it. The arriving copy above still
  // holds the stored line's values at the start edge, because a start is its only writer.
  clock_gate u_pass_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_recon_shift <= line_recon_shift;
    pass_rate <= line_rate;
    pass_weights <= line_weights;
    record_line <= line_label;
    record_flags <= {flush_start, line_xoff};
  end

  for (genvar k = 0; k < 4; k++) begin : g_record
    if (k < COMPONENTS) begin : g_present
      always_ff @(posedge pass_clk) begin
        record_coefficients[12*k +: 12] <= coefficients[k];
      end
    end else begin : g_absent
      assign record_coefficients[12*k +: 12] = 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_stored <= 1'b0;
      update_pass <= 1'b0;
    end else if (start) begin
      pass_stored <= stored;
      update_pass <= stored && line_xoff;
    end else if (count == 10'd519) begin
      update_pass <= 1'b0;
    end
  end

  // stage tags, stage n holds address j after edge n
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], port_enable};
    end
  end

  // Passes are at least eight idle cycles apart, so first and last are found from neighbours.
  assign accumulate = stage_valid[3];
  assign accumulate_first = stage_valid[3] && !stage_valid[4];
  assign coefficient_ready = stage_valid[4] && !stage_valid[3];
  assign coefficient_load = stage_valid[5] && !stage_valid[4];
  assign residual_valid = stage_valid[5] && pass_stored;
  assign residual_first = stage_valid[5] && !stage_valid[6] && pass_stored;
  assign update_write = stage_valid[7] && update_pass;

  // Clock-gate enables. The datapath gate also stays open in reset so that its flops clear.
  assign datapath_enable = busy || !rst_n;
  assign update_enable = (start && stored && line_xoff) || update_pass;

  // line number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_number <= 8'd0;
    end else begin
      line_number <= line_number + 8'(sol);
    end
  end

  // Status counters, each on its own gate. The gates also open in reset so that the
  // counters clear, and a counter adds nothing on an edge without an event.
  assign accepted_load = line_stored || !rst_n;
  assign dropped_load = line_failed || refused || !rst_n;
  assign lost_load = group_lost || !rst_n;

  clock_gate u_accepted_gate (
    .clk(clk),
    .enable(accepted_load),
    .scan_en(scan_en),
    .gated_clk(accepted_clk)
  );

  clock_gate u_dropped_gate (
    .clk(clk),
    .enable(dropped_load),
    .scan_en(scan_en),
    .gated_clk(dropped_clk)
  );

  clock_gate u_lost_gate (
    .clk(clk),
    .enable(lost_load),
    .scan_en(scan_en),
    .gated_clk(lost_clk)
  );

  always_ff @(posedge accepted_clk) begin
    if (!rst_n) begin
      lines_accepted <= 16'd0;
    end else begin
      lines_accepted <= lines_accepted + 16'(line_stored);
    end
  end

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      lines_dropped <= 16'd0;
    end else begin
      lines_dropped <= lines_dropped + 16'(line_failed) + 16'(refused);
    end
  end

  always_ff @(posedge lost_clk) begin
    if (!rst_n) begin
      groups_lost <= 16'd0;
    end else begin
      groups_lost <= groups_lost + 16'(group_lost);
    end
  end

  // Sticky status, set wins over clear. A W1C clear comes from the control clock and is high
  // for two core edges; it acts on the first of them only, so that an event at either edge
  // leaves the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_framing_seen <= 1'b0;
      clear_overflow_seen <= 1'b0;
      framing_error <= 1'b0;
      result_overflow <= 1'b0;
    end else begin
      clear_framing_seen <= clear_framing;
      clear_overflow_seen <= clear_overflow;
      framing_error <= (framing_error && !(clear_framing && !clear_framing_seen)) || line_failed || refused;
      result_overflow <= (result_overflow && !(clear_overflow && !clear_overflow_seen)) || group_lost;
    end
  end

  assign status_idle = !busy && !stored;
  assign status_framing = framing_error;
  assign status_overflow = result_overflow;

endmodule
