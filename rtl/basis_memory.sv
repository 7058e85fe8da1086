// Basis store, one two-port SRAM per component. Port A reads word j for every pass address
// and is captured straight from DOUT at edge 2. Port B writes the updated words back, or
// serves a register access from the control domain when no pass or drain is running. An
// access is granted only when no px_sol is at the pins, so it ends before a pass can read.
module basis_memory #(
  parameter int COMPONENTS = 3
) (
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        port_enable,
  input  logic [8:0]                  address,
  output logic [COMPONENTS-1:0][31:0] basis,

  input  logic                        start,
  input  logic                        update_write,
  input  logic [COMPONENTS-1:0][31:0] updated_basis,

  input  logic                        busy,
  input  logic                        sol_arriving,
  input  logic                        basis_req,
  input  logic                        basis_write,
  input  logic [1:0]                  basis_component,
  input  logic [8:0]                  basis_word,
  input  logic [31:0]                 basis_wdata,
  input  logic [3:0]                  basis_strb,
  output logic                        basis_ack,
  output logic                        basis_err,
  output logic [31:0]                 basis_rdata
);

  logic [COMPONENTS-1:0][31:0] a_read_data;
  logic [COMPONENTS-1:0][31:0] b_read_data;
  logic [COMPONENTS-1:0][31:0] b_capture;
  logic [COMPONENTS-1:0][31:0] b_write_data;
  logic [31:0]                 b_write_mask;
  logic [31:0]                 strobe_mask;

  logic [COMPONENTS-1:0]       b_enable;
  logic                        b_write;
  logic                        b_read;
  logic [8:0]                  b_address;
  logic                        updating;

  logic                        request;
  logic                        grant;
  logic                        refuse;
  logic                        access;
  logic                        access_done;
  logic [31:0]                 selected;
  logic                        capture_clk;

  for (genvar k = 0; k < COMPONENTS; k++) begin : g_component
    sram_tp_512x32 u_sram (
      .clk(clk),
      .a_enable(port_enable),
      .a_write(1'b0),
      .a_read(1'b1),
      .a_address(address),
      .a_write_data(32'd0),
      .a_write_mask(32'd0),
      .a_read_data(a_read_data[k]),
      .b_enable(b_enable[k]),
      .b_write(b_write),
      .b_read(b_read),
      .b_address(b_address),
      .b_write_data(b_write_data[k]),
      .b_write_mask(b_write_mask),
      .b_read_data(b_read_data[k])
    );

    assign b_write_data[k] = access ? basis_wdata : updated_basis[k];
  end

  // port A capture, edge 2
  always_ff @(posedge gated_clk) begin
    basis <= a_read_data;
  end

  // access handshake
  assign request = basis_req && !basis_ack && !access && !access_done;
  assign grant = request && !busy && !sol_arriving;
  assign refuse = request && busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      access_done <= 1'b0;
      basis_ack <= 1'b0;
      basis_err <= 1'b0;
    end else begin
      access <= grant;
      access_done <= access;
      if (refuse) begin
        basis_ack <= 1'b1;
        basis_err <= 1'b1;
      end else if (access_done) begin
        basis_ack <= basis_req;
        basis_err <= 1'b0;
      end else if (!basis_req) begin
        basis_ack <= 1'b0;
        basis_err <= 1'b0;
      end
    end
  end

  // port B controls, an access or the update write of edge 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_enable <= '0;
      b_write <= 1'b0;
      b_read <= 1'b0;
      updating <= 1'b0;
    end else begin
      for (int k = 0; k < COMPONENTS; k++) begin
        b_enable[k] <= grant ? basis_component == 2'(k) : update_write;
      end
      b_write <= grant ? basis_write : update_write;
      b_read <= grant && !basis_write;
      updating <= update_write;
    end
  end

  // The update writes addresses 0 to 511 in order, so the write address is a counter. The
  // access address loads without the px_sol test of the grant, which keeps the pins off this
  // far register. A load that is not granted is never used, since no port B enable follows
  // and the next grant or pass start loads the address again.
  always_ff @(posedge clk) begin
    if (request && !busy) begin
      b_address <= basis_word;
    end else if (start) begin
      b_address <= 9'd0;
    end else if (updating) begin
      b_address <= b_address + 9'd1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_strobe
    assign strobe_mask[8*i +: 8] = {8{basis_strb[i]}};
  end

  assign b_write_mask = access ? strobe_mask : '1;

  // Port B read data, captured straight from DOUT at the edge after the access. DOUT holds
  // between reads, so the captured word stays valid until the request falls.
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(access_done),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    b_capture <= b_read_data;
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < COMPONENTS; k++) begin
      if (basis_component == 2'(k)) begin
        selected = b_capture[k];
      end
    end
  end

  assign basis_rdata = basis_err ? 32'd0 : selected;

endmodule
