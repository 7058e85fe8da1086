// Reconstruction of the stored line from its coefficients and the basis word read for the
// arriving line. The component products are summed per pixel lane at edge 4, and at edge 5 the
// sum is rounded by RECON_SHIFT and subtracted from the stored pixel to give the residual.
// The coefficient copy at the multipliers takes the arriving line's coefficients one edge
// after the projection forms them.
module reconstruction #(
  parameter int COMPONENTS = 3
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [COMPONENTS-1:0][31:0] basis,
  input  logic [23:0]                 stored_pixels,
  input  logic [COMPONENTS-1:0][11:0] coefficients,
  input  logic                        coefficient_load,
  input  logic [4:0]                  shift,
  output logic signed [12:0]          residual_even,
  output logic signed [12:0]          residual_odd
);

  // one copy per pixel lane, each beside its own half of the basis SRAMs
  logic [1:0][COMPONENTS-1:0][11:0] recon_coefficient;

  logic signed [21:0] product [COMPONENTS][2];
  logic [23:0]        pixel_pair;
  logic signed [23:0] total [2];
  logic signed [23:0] sum [2];
  logic signed [24:0] rounding [2];
  logic signed [25:0] difference [2];
  logic signed [12:0] residual [2];
  logic [1:0][4:0]    lane_shift;
  logic               coefficient_clk;

  // coefficient copy, edge 6 after the last beat
  clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(coefficient_load),
    .scan_en(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    recon_coefficient[0] <= coefficients;
    recon_coefficient[1] <= coefficients;
  end

  // products, edge 3
  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        product[k][lane] <= $signed(recon_coefficient[lane][k]) * $signed(basis[k][16*lane+6 +: 10]);
      end
    end
  end

  // lane sums, edge 4
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      total[lane] = '0;
      for (int k = 0; k < COMPONENTS; k++) begin
        total[lane] = total[lane] + 24'(product[k][lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    pixel_pair <= stored_pixels;
    sum <= total;
  end

  // Local copies of RECON_SHIFT for each lane, loaded in the cycle after the pass copy, so the
  // broadcast from the sequencer stays off the rounding path. Kept, since synthesis merges
  // equal registers.
  (* keep *)
  always_ff @(posedge clk) begin
    lane_shift[0] <= shift;
    lane_shift[1] <= shift;
  end

  // Rounding and residual, edge 5. Shifting {sum, 0} leaves the rounding bit in bit 0, and a
  // shift past the width leaves only sign bits, which cancel: round(v, s) is exact up to 31.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rounding[lane] = $signed({sum[lane], 1'b0}) >>> lane_shift[lane];
      difference[lane] = 26'($signed({1'b0, pixel_pair[12*lane +: 12]})) - 26'($signed(rounding[lane][24:1])) - 26'(rounding[lane][0]);
      if (difference[lane][25:12] == {14{difference[lane][25]}}) begin
        residual[lane] = difference[lane][12:0];
      end else begin
        residual[lane] = difference[lane][25] ? 13'h1000 : 13'h0FFF;
      end
    end
  end

  always_ff @(posedge clk) begin
    residual_even <= residual[0];
    residual_odd <= residual[1];
  end

endmodule
