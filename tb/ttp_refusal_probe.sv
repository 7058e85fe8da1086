// Basis refusal forced into the cycle of a W1C clear of STATUS.BASIS_REFUSED

module ttp_refusal_probe
  import ttp_tb_pkg::*;
(
  input logic clk,
  input logic clear_refused,
  input logic basis_refused
);

  initial
    refusal_probes++;

  // The slave runs one transaction at a time, so a clear and a refusal never share a cycle
  // at the pins. When the bench arms the probe, the next clear gets a refusal forced in
  // from the falling edge before it to the falling edge after it, and the bit must stay set.
  always @(negedge clk)
    if (refusal_armed && clear_refused) begin
      force register_file.refusal_ends = 1'b1;
      @(negedge clk);
      release register_file.refusal_ends;
      refusal_armed = 0;
      refusals_forced++;
      if (basis_refused !== 1'b1)
        fail("STATUS.BASIS_REFUSED cleared by a W1C write in the cycle of a refusal");
    end

endmodule

// A netlist or a flattened design holds no instance of register_file, so the forced case exists only on the RTL.
bind register_file ttp_refusal_probe refusal_probe (
  .clk(clk),
  .clear_refused(clear_refused),
  .basis_refused(basis_refused)
);
