// Two-flop reset synchronizer, bypassed by scan_mode
module reset_sync (
  input  logic clk,
  input  logic pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= pin_n;
    second <= first;
  end

  assign rst_n = scan_mode ? pin_n : second;

endmodule
