// Projection of the arriving line onto each basis component. Every beat gives two products
// per component (pixel times b[15:6]), which are summed into a 33-bit accumulator. The
// accumulator starts from the rounding half of PROJ_SHIFT, so after the last beat the
// coefficient needs only the arithmetic shift and the 12-bit saturation.
module projection #(
  parameter int COMPONENTS = 3
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [23:0]                 pixels,
  input  logic [COMPONENTS-1:0][31:0] basis,
  input  logic                        accumulate,
  input  logic                        accumulate_first,
  input  logic                        coefficient_ready,
  input  logic [4:0]                  shift,
  output logic [COMPONENTS-1:0][11:0] coefficients
);

  logic signed [21:0] product [COMPONENTS][2];
  logic signed [32:0] sum [COMPONENTS];
  logic signed [32:0] shifted [COMPONENTS];
  logic signed [32:0] half;
  logic               coefficient_clk;

  // products, edge 3
  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        product[k][lane] <= 22'($signed({1'b0, pixels[12*lane +: 12]}) * $signed(basis[k][16*lane+6 +: 10]));
      end
    end
  end

  // accumulation, edge 4
  // The rounding half is registered, since the line's shift settles two edges before the
  // first accumulation and its decode would otherwise lead the accumulator's carry chain.
  always_ff @(posedge clk) begin
    half <= shift == 5'd0 ? 33'sd0 : 33'sd1 <<< (shift - 5'd1);
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        sum[k] <= (accumulate_first ? half : sum[k]) + 33'(product[k][0]) + 33'(product[k][1]);
      end
    end
  end

  // shift and saturate, edge 5
  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      shifted[k] = sum[k] >>> shift;
    end
  end

  clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(coefficient_ready),
    .scan_en(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      if (shifted[k][32:11] == {22{shifted[k][32]}}) begin
        coefficients[k] <= shifted[k][11:0];
      end else begin
        coefficients[k] <= shifted[k][32] ? 12'h800 : 12'h7FF;
      end
    end
  end

endmodule
