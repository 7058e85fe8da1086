// Subspace update of the basis on passes whose stored line is X-ray off. Each basis value
// gains its component's coefficient times the pixel's residual, rounded by RATE and saturated
// to 16 bits, and the new word goes to port B at edge 8. The residual pair is registered again
// inside the array at edge 6, so the long wire from the reconstruction lanes and the multiplier
// sit in different cycles. The coefficients are copied at the start of the pass, since this
// array's clock runs only on update passes.
module basis_update #(
  parameter int COMPONENTS = 3
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [COMPONENTS-1:0][31:0] basis,
  input  logic signed [12:0]          residual_even,
  input  logic signed [12:0]          residual_odd,
  input  logic [COMPONENTS-1:0][11:0] coefficients,
  input  logic                        coefficient_load,
  input  logic [4:0]                  rate,
  output logic [COMPONENTS-1:0][31:0] updated_basis
);

  logic [1:0][COMPONENTS-1:0][11:0] update_coefficient;
  logic [COMPONENTS-1:0][31:0]      basis_delay [3:7];
  logic signed [24:0]               product [COMPONENTS][2];
  logic signed [25:0]               rounding [COMPONENTS][2];
  logic signed [26:0]               total [COMPONENTS][2];
  logic signed [12:0]               residual [2];
  logic signed [1:0][COMPONENTS-1:0][12:0] lane_residual;
  logic [1:0][COMPONENTS-1:0][4:0]  lane_rate;
  logic                             coefficient_clk;

  // coefficient copy at the pass start
  clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(coefficient_load),
    .scan_en(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    update_coefficient[0] <= coefficients;
    update_coefficient[1] <= coefficients;
  end

  // Local copies of RATE for each component-lane slice. The pass copy is stable from the pass
  // start, and the copies take the broadcast from the sequencer off the rounding path. Kept,
  // because merged into one they drive every slice's shifter across the band.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        lane_rate[lane][k] <= rate;
      end
    end
  end

  // RATE settles on the edge after a pass start and then holds for the whole pass, so
  // the rounding path from the lane copies is timed over two cycles (functional
  // constraints). The first word's rounding comes seven edges after a start.
  assert property (@(posedge clk) !coefficient_load && !$past(coefficient_load) |-> $stable(rate));

  // basis words held until the products are known, edges 3 to 7
  always_ff @(posedge clk) begin
    basis_delay[3] <= basis;
    basis_delay[4] <= basis_delay[3];
    basis_delay[5] <= basis_delay[4];
    basis_delay[6] <= basis_delay[5];
    basis_delay[7] <= basis_delay[6];
  end

  // Residual copy in each component-lane slice, edge 6. The copies are equal, and synthesis
  // would merge them into one register per lane that no placement can put near all three
  // slices, so the block is kept.
  assign residual[0] = residual_even;
  assign residual[1] = residual_odd;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        lane_residual[lane][k] <= residual[lane];
      end
    end
  end

  // products, edge 7
  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        product[k][lane] <= $signed(update_coefficient[lane][k]) * $signed(lane_residual[lane][k]);
      end
    end
  end

  // Rounding, addition and saturation, edge 8. Bit 0 of the shifted {product, 0} is the
  // rounding bit, which makes round(v, s) exact for every shift up to 31.
  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        rounding[k][lane] = $signed({product[k][lane], 1'b0}) >>> lane_rate[lane][k];
        total[k][lane] = 27'($signed(basis_delay[7][k][16*lane +: 16])) + 27'($signed(rounding[k][lane][25:1])) + 27'(rounding[k][lane][0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (total[k][lane][26:15] == {12{total[k][lane][26]}}) begin
          updated_basis[k][16*lane +: 16] <= total[k][lane][15:0];
        end else begin
          updated_basis[k][16*lane +: 16] <= total[k][lane][26] ? 16'h8000 : 16'h7FFF;
        end
      end
    end
  end

endmodule
