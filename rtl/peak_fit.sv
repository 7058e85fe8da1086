// Peak search and three-point fit over the filtered line y[7..1023], two values per cycle.
// The search keeps the first largest y with both neighbours; a right neighbour in the next
// pair is filled in one cycle later. When the last pair is seen, the line's record is taken
// and a one-bit-per-cycle divider forms the fractional edge, so the divider runs on into
// the next line's pass while that line's search starts afresh.
module peak_fit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               line_start,
  input  logic               filter_valid,
  input  logic               filter_first,
  input  logic signed [23:0] filter_even,
  input  logic signed [23:0] filter_odd,
  input  logic [47:0]        record_coefficients,
  input  logic [7:0]         record_line,
  input  logic [1:0]         record_flags,
  output logic               group_valid,
  output logic [127:0]       group_words,
  output logic               busy
);

  logic [8:0]         pair;
  logic               search_step;
  logic               search_start;
  logic               search_end;
  logic               choose_even;
  logic               take;
  logic signed [23:0] previous_odd;
  logic signed [23:0] peak;
  logic signed [23:0] left;
  logic signed [23:0] right;
  logic [9:0]         peak_index;
  logic               right_pending;
  logic               searching;

  logic               dividing;
  logic [2:0]         step;
  logic signed [25:0] rise;
  logic signed [25:0] fall;
  logic               boundary;
  logic               flat_right;
  logic [24:0]        divisor;
  logic [24:0]        remainder;
  logic [25:0]        doubled;
  logic [25:0]        trial;
  logic [9:0]         edge_whole;
  logic [5:0]         edge_fraction;
  logic signed [23:0] peak_value;
  logic [47:0]        coefficients;
  logic [7:0]         line;
  logic [1:0]         flags;
  logic               record_clk;
  logic               divider_clk;

  // pair index, counted from pair 1
  always_ff @(posedge clk) begin
    if (filter_first) begin
      pair <= 9'd1;
    end else if (filter_valid) begin
      pair <= pair + 9'd1;
    end
  end

  // Pair 3 carries y[6] and y[7]; y[6] is outside the search, so the pair loads y[7] as the
  // starting maximum. Ties go to the even lane and never replace the maximum found first.
  assign search_step = filter_valid && !filter_first && pair >= 9'd3;
  assign search_start = search_step && pair == 9'd3;
  assign search_end = search_step && pair == 9'd511;
  assign choose_even = !search_start && filter_even >= filter_odd;
  assign take = search_start || (choose_even ? filter_even > peak : filter_odd > peak);

  // running maximum with neighbours
  always_ff @(posedge clk) begin
    if (search_step) begin
      previous_odd <= filter_odd;
      if (take) begin
        peak <= choose_even ? filter_even : filter_odd;
        left <= choose_even ? previous_odd : filter_even;
        peak_index <= {pair, !choose_even};
      end
      if (take || right_pending) begin
        right <= take ? filter_odd : filter_even;
      end
      right_pending <= take && !choose_even;
    end
  end

  // line record, taken as the search ends
  clock_gate u_record_gate (
    .clk(clk),
    .enable(search_end),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    coefficients <= record_coefficients;
    line <= record_line;
    flags <= record_flags;
  end

  // divider sequence: step 0 sets up, steps 1 to 6 give one edge bit each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      dividing <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      searching <= line_start || (searching && !search_end);
      dividing <= search_end || (dividing && !group_valid);
      group_valid <= dividing && step == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (search_end) begin
      step <= 3'd0;
    end else if (dividing) begin
      step <= step + 3'd1;
    end
  end

  assign busy = searching || dividing;

  // Fit setup. With a = y[m] - y[m-1] > 0 and b = y[m] - y[m+1] >= 0 the offset is
  // floor(64*d) = floor(64*a / (a+b)) - 32, a non-negative quotient of at most 64. The
  // bit of weight 64 is set only when b = 0, and a boundary peak uses a = 1, a+b = 2 to give d = 0.
  assign rise = 26'(peak) - 26'(left);
  assign fall = 26'(peak) - 26'(right);
  assign boundary = peak_index == 10'd7 || peak_index == 10'd1023;
  assign flat_right = fall == 26'sd0;

  // Restoring division, one quotient bit a cycle. The doubled remainder stays below twice the
  // divisor, so the 26-bit difference cannot wrap and its top bit is the sign.
  assign doubled = {remainder, 1'b0};
  assign trial = doubled - {1'b0, divisor};

  clock_gate u_divider_gate (
    .clk(clk),
    .enable(dividing),
    .scan_en(scan_en),
    .gated_clk(divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (step == 3'd0) begin
      peak_value <= peak;
      if (boundary) begin
        divisor <= 25'd2;
        remainder <= 25'd1;
        edge_whole <= peak_index - 10'd4;
      end else begin
        divisor <= 25'(rise + fall);
        remainder <= flat_right ? 25'd0 : 25'(rise);
        edge_whole <= peak_index - (flat_right ? 10'd3 : 10'd4);
      end
    end else begin
      remainder <= trial[25] ? doubled[24:0] : trial[24:0];
      edge_fraction <= {edge_fraction[4:0], !trial[25]};
    end
  end

  // result group
  assign group_words[15:0] = {edge_whole, edge_fraction};
  assign group_words[17:16] = flags;
  assign group_words[23:18] = 6'd0;
  assign group_words[31:24] = line;
  assign group_words[63:32] = 32'(peak_value);
  for (genvar k = 0; k < 4; k++) begin : g_coefficient
    assign group_words[64 + 16*k +: 16] = 16'($signed(coefficients[12*k +: 12]));
  end

endmodule
