// Shared types, error reporting and the bit-exact arithmetic of the testbench

package ttp_tb_pkg;

  localparam int COMPONENTS = 3;
  localparam int WORDS = 512;
  localparam int PIXELS = 1024;

  // Register map
  localparam logic [13:0] CONTROL = 14'h000;
  localparam logic [13:0] SHIFTS = 14'h004;
  localparam logic [13:0] WEIGHTS = 14'h008;
  localparam logic [13:0] STATUS = 14'h00C;
  localparam logic [13:0] LINES_ACCEPTED = 14'h010;
  localparam logic [13:0] LINES_DROPPED = 14'h014;
  localparam logic [13:0] GROUPS_LOST = 14'h018;
  localparam logic [13:0] INFO = 14'h01C;
  localparam logic [13:0] BASIS = 14'h1000;

  localparam int REVISION = 1;
  localparam logic [31:0] INFO_VALUE = {24'd0, 4'(REVISION), 4'(COMPONENTS)};
  localparam logic [31:0] BASIS_REFUSED = 32'h8;

  localparam logic [31:0] SHIFTS_RESET = 32'h0010_0909;
  localparam logic [31:0] WEIGHTS_RESET = 32'h0101_0101;
  localparam logic [31:0] SHIFTS_MASK = 32'h001F_1F1F;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef logic [31:0] basis_array_t [COMPONENTS][WORDS];
  typedef logic [23:0] line_array_t [WORDS];
  typedef int residual_array_t [PIXELS];
  typedef int coefficient_array_t [4];

  // Error reporting
  int unsigned errors = 0;
  int unsigned error_limit = 12;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %t: %s", $realtime, text);
    if (errors >= error_limit) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Reconstruction coefficient register, copied by ttp_coefficient_probe
  int unsigned coefficient_probes = 0;
  logic [1:0][47:0] recon_coefficient_copy;

  // Refusal forced into the cycle of a BASIS_REFUSED clear by ttp_refusal_probe
  int unsigned refusal_probes = 0;
  bit refusal_armed = 0;
  int unsigned refusals_forced = 0;

  function automatic logic [13:0] basis_address(int component, int word);
    return BASIS + 14'(component * 14'h800) + 14'(word * 4);
  endfunction

  // Number formats
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int pixel(line_array_t line, int index);
    logic [23:0] beat;
    beat = line[index / 2];
    return (index % 2 == 1) ? int'(beat[23:12]) : int'(beat[11:0]);
  endfunction

  function automatic int basis_full(logic [31:0] word, int index);
    logic [15:0] half;
    half = (index % 2 == 1) ? word[31:16] : word[15:0];
    return int'($signed(half));
  endfunction

  function automatic int basis_top(logic [31:0] word, int index);
    logic [15:0] half;
    logic [9:0] top;
    half = (index % 2 == 1) ? word[31:16] : word[15:0];
    top = half[15:6];
    return int'($signed(top));
  endfunction

  function automatic logic [31:0] merge_strobes(logic [31:0] old_word, logic [31:0] new_word, logic [3:0] strobes);
    logic [31:0] result;
    result = old_word;
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (strobes[byte_index])
        result[8*byte_index +: 8] = new_word[8*byte_index +: 8];
    return result;
  endfunction

  // Projection of an arriving line
  function automatic void project(input line_array_t line, input basis_array_t basis, input int shift,
                                  output coefficient_array_t coefficient);
    longint sum;
    for (int k = 0; k < 4; k++)
      coefficient[k] = 0;
    for (int k = 0; k < COMPONENTS; k++) begin
      sum = 0;
      for (int i = 0; i < PIXELS; i++)
        sum += longint'(pixel(line, i)) * longint'(basis_top(basis[k][i / 2], i));
      coefficient[k] = int'(saturate(round_shift(sum, shift), 12));
    end
  endfunction

  // Residual of a stored line
  function automatic void reconstruct(input line_array_t line, input coefficient_array_t coefficient,
                                      input basis_array_t basis, input int shift, output residual_array_t residual);
    longint sum;
    for (int i = 0; i < PIXELS; i++) begin
      sum = 0;
      for (int k = 0; k < COMPONENTS; k++)
        sum += longint'(coefficient[k]) * longint'(basis_top(basis[k][i / 2], i));
      residual[i] = int'(saturate(longint'(pixel(line, i)) - round_shift(sum, shift), 13));
    end
  endfunction

  // Subspace update
  function automatic void update(inout basis_array_t basis, input coefficient_array_t coefficient,
                                 input residual_array_t residual, input int rate);
    longint low;
    longint high;
    for (int k = 0; k < COMPONENTS; k++)
      for (int j = 0; j < WORDS; j++) begin
        low = saturate(basis_full(basis[k][j], 2*j) + round_shift(longint'(coefficient[k]) * residual[2*j], rate), 16);
        high = saturate(basis_full(basis[k][j], 2*j + 1) + round_shift(longint'(coefficient[k]) * residual[2*j + 1], rate), 16);
        basis[k][j] = {high[15:0], low[15:0]};
      end
  endfunction

  // Matched filter, first maximum and parabolic fit
  function automatic void find_edge(input residual_array_t residual, input logic [31:0] weights,
                                    output int peak, output int edge_value, output int position);
    int y [PIXELS];
    int weight [4];
    longint numerator;
    longint denominator;
    longint fraction;
    for (int j = 0; j < 4; j++)
      weight[j] = int'($signed(weights[8*j +: 8]));
    for (int i = 0; i < PIXELS; i++)
      y[i] = 0;
    for (int i = 7; i < PIXELS; i++)
      for (int j = 0; j < 4; j++)
        y[i] += weight[j] * (residual[i - j] - residual[i - 7 + j]);
    position = 7;
    for (int i = 8; i < PIXELS; i++)
      if (y[i] > y[position])
        position = i;
    peak = y[position];
    fraction = 0;
    if (position != 7 && position != PIXELS - 1) begin
      numerator = longint'(y[position - 1]) - longint'(y[position + 1]);
      denominator = 2 * (longint'(y[position - 1]) - 2 * longint'(y[position]) + longint'(y[position + 1]));
      fraction = floor_divide(64 * numerator, denominator);
    end
    edge_value = 64 * position - 224 + int'(fraction);
  endfunction

  function automatic logic [31:0] coefficient_pair(int low, int high);
    logic [15:0] low_word;
    logic [15:0] high_word;
    low_word = 16'(low);
    high_word = 16'(high);
    return {high_word, low_word};
  endfunction

endpackage
