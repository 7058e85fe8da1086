// Pixel stream input register and the two stages that align a beat with its basis word
module pixel_input (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        px_valid,
  input  logic        px_sol,
  input  logic        px_xoff,
  input  logic [23:0] px_data,
  input  logic        enable,
  output logic        sol,
  output logic        xoff,
  output logic [23:0] pixels,
  output logic [23:0] aligned_pixels
);

  logic [23:0] delayed_pixels;

  // input register, edge 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol <= 1'b0;
    end else begin
      sol <= px_valid && px_sol && enable;
    end
  end

  always_ff @(posedge clk) begin
    xoff <= px_xoff;
    pixels <= px_data;
  end

  // edges 1 and 2, beside the basis read
  always_ff @(posedge gated_clk) begin
    delayed_pixels <= pixels;
    aligned_pixels <= delayed_pixels;
  end

endmodule
