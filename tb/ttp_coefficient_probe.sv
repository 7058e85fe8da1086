// Copy of the reconstruction's coefficient register for the scoreboard's latency check

module ttp_coefficient_probe
  import ttp_tb_pkg::*;
#(
  parameter int LANE_COMPONENTS = COMPONENTS
) (
  input logic [1:0][LANE_COMPONENTS-1:0][11:0] recon_coefficient
);

  initial
    coefficient_probes++;

  always_comb
    for (int lane = 0; lane < 2; lane++)
      recon_coefficient_copy[lane] = 48'(recon_coefficient[lane]);

endmodule

// A netlist or a flattened design holds no instance of reconstruction, so the probe and the latency check exist only on the RTL.
bind reconstruction ttp_coefficient_probe #(.LANE_COMPONENTS(COMPONENTS)) coefficient_probe (
  .recon_coefficient(recon_coefficient)
);
