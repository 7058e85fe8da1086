// Antisymmetric 8-tap matched filter on the residual line, two outputs per cycle.
// For pair k at the inputs, lane 0 forms y[2k] and lane 1 forms y[2k+1] from the arriving
// pair and the seven residuals before it. The tap differences r[i-j] - r[i-7+j] are taken
// first, so each lane needs four multipliers, and differences, products and sums are
// registered in turn: y for pair k leaves three edges after the pair arrives.
module edge_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [12:0] in_even,
  input  logic signed [12:0] in_odd,
  input  logic [31:0]        weights,
  output logic               line_start,
  output logic               filter_valid,
  output logic               filter_first,
  output logic signed [23:0] filter_even,
  output logic signed [23:0] filter_odd
);

  logic signed [7:0]  weight [4];
  logic signed [12:0] history_even [1:3];
  logic signed [12:0] history_odd [1:4];
  logic signed [13:0] even_difference [4];
  logic signed [13:0] odd_difference [4];
  logic signed [21:0] even_product [4];
  logic signed [21:0] odd_product [4];
  logic [1:0]         stage_valid;
  logic [1:0]         stage_first;
  logic               weight_clk;

  // The fit needs the line start itself, a cycle before the first difference is registered.
  assign line_start = in_first;

  // weights for the whole line
  clock_gate u_weight_gate (
    .clk(clk),
    .enable(in_first),
    .scan_en(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int j = 0; j < 4; j++) begin
      weight[j] <= weights[8*j +: 8];
    end
  end

  // residual history, pairs k-1 to k-4
  always_ff @(posedge clk) begin
    if (in_valid) begin
      history_even[1] <= in_even;
      history_odd[1] <= in_odd;
      for (int n = 2; n <= 3; n++) begin
        history_even[n] <= history_even[n-1];
      end
      for (int n = 2; n <= 4; n++) begin
        history_odd[n] <= history_odd[n-1];
      end
    end
  end

  // tap differences
  always_ff @(posedge clk) begin
    even_difference[0] <= in_even - history_odd[4];
    even_difference[1] <= history_odd[1] - history_even[3];
    even_difference[2] <= history_even[1] - history_odd[3];
    even_difference[3] <= history_odd[2] - history_even[2];
    odd_difference[0] <= in_odd - history_even[3];
    odd_difference[1] <= in_even - history_odd[3];
    odd_difference[2] <= history_odd[1] - history_even[2];
    odd_difference[3] <= history_even[1] - history_odd[2];
  end

  // products
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      even_product[j] <= even_difference[j] * weight[j];
      odd_product[j] <= odd_difference[j] * weight[j];
    end
  end

  // lane sums
  always_ff @(posedge clk) begin
    filter_even <= 24'(even_product[0]) + 24'(even_product[1]) + 24'(even_product[2]) + 24'(even_product[3]);
    filter_odd <= 24'(odd_product[0]) + 24'(odd_product[1]) + 24'(odd_product[2]) + 24'(odd_product[3]);
  end

  // pair flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      filter_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], in_valid};
      filter_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[0], in_first};
    filter_first <= stage_first[1];
  end

endmodule
