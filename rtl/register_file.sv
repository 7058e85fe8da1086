// AXI4-Lite register slave on the control clock: settings, status, counters and basis access.
// One transaction runs at a time, and its phase is held in the handshake flops themselves
// (ready, request, response valid). The address is decoded a cycle after it is taken, and a
// basis word is reached through a four-phase request to the core that holds address and data.
// STATUS.BASIS_REFUSED is the one status bit held here: it records a basis access that ended
// with SLVERR, and the core reset clears it, as it clears the rest of STATUS (change 1.2).
module register_file #(
  parameter int COMPONENTS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // the core's synchronized reset, which clears STATUS.BASIS_REFUSED
  input  logic        core_rst_n,

  // Address bits 1:0 are ignored, as every register and basis word is a whole 32-bit word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [13:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        enable,
  output logic [4:0]  proj_shift,
  output logic [4:0]  recon_shift,
  output logic [4:0]  rate,
  output logic [31:0] weights,
  output logic        clear_framing,
  output logic        clear_overflow,
  output logic        basis_req,
  output logic        basis_write,
  output logic [1:0]  basis_component,
  output logic [8:0]  basis_word,
  output logic [31:0] basis_wdata,
  output logic [3:0]  basis_strb,
  input  logic        basis_ack,
  input  logic        basis_err,
  input  logic [31:0] basis_rdata,
  input  logic        status_idle,
  input  logic        status_framing,
  input  logic        status_overflow,
  input  logic [15:0] lines_accepted,
  input  logic [15:0] lines_dropped,
  input  logic [15:0] groups_lost,
  input  logic [3:0]  revision
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic        write_ready;
  logic        write_taken;
  logic        read_taken;
  logic        execute;
  logic        slave_idle;
  logic [13:2] address;
  logic [1:0]  response;
  logic        register_hit;
  logic        basis_hit;
  logic [2:0]  region;
  logic [31:0] register_data;
  logic        basis_refused;
  logic        refusal_ends;
  logic        clear_refused;
  logic        access_load;
  logic        access_clk;
  logic        register_write;
  logic        settings_load;
  logic        settings_clk;
  logic        response_load;
  logic        response_clk;

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;
  assign axil_bresp = response;
  assign axil_rresp = response;

  // Transaction phase. A transfer takes place only at an edge where its valids and its ready
  // are high together: a master in reset drops its valids before the slave's own reset acts,
  // and such a withdrawn request is neither carried out nor answered.
  assign write_taken = write_ready && axil_awvalid && axil_wvalid;
  assign read_taken = axil_arready && axil_arvalid;
  assign slave_idle = !(write_ready || axil_arready || execute || basis_req || axil_bvalid || axil_rvalid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      axil_arready <= 1'b0;
      execute <= 1'b0;
      basis_req <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      write_ready <= slave_idle && axil_awvalid && axil_wvalid;
      axil_arready <= slave_idle && axil_arvalid && !(axil_awvalid && axil_wvalid);
      execute <= write_taken || read_taken || (execute && basis_hit && basis_ack);
      basis_req <= (execute && basis_hit && !basis_ack) || (basis_req && !basis_ack);
      axil_bvalid <= (basis_write && ((execute && !basis_hit) || (basis_req && basis_ack))) || (axil_bvalid && !axil_bready);
      axil_rvalid <= (!basis_write && ((execute && !basis_hit) || (basis_req && basis_ack))) || (axil_rvalid && !axil_rready);
    end
  end

  // Address, data, strobes and direction have no reset and change only when a transaction
  // is taken, so they stay put while a basis request is up, a control reset included.
  // Register writes use the same data and strobes.
  assign access_load = write_taken || read_taken;

  clock_gate u_access_gate (
    .clk(clk),
    .enable(access_load),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (write_ready) begin
      address <= axil_awaddr[13:2];
      basis_wdata <= axil_wdata;
      basis_strb <= axil_wstrb;
      basis_write <= 1'b1;
    end else begin
      address <= axil_araddr[13:2];
      basis_write <= 1'b0;
    end
  end

  // Basis component k sits at 0x1000 + k*0x800, so address bits 13:11 run from 2 for
  // component 0 to 5 for component 3, and bits 13 and 11 give k directly.
  assign region = address[13:11];
  assign register_hit = address[13:5] == 9'd0;
  assign basis_hit = region >= 3'd2 && 32'(region) < COMPONENTS + 2;
  assign basis_component = {address[13], address[11]};
  assign basis_word = address[10:2];

  // register read data
  always_comb begin
    case (address[4:2])
      3'd0: register_data = {31'd0, enable};
      3'd1: register_data = {11'd0, rate, 3'd0, recon_shift, 3'd0, proj_shift};
      3'd2: register_data = weights;
      3'd3: register_data = {28'd0, basis_refused, status_overflow, status_framing, status_idle};
      3'd4: register_data = {16'd0, lines_accepted};
      3'd5: register_data = {16'd0, lines_dropped};
      3'd6: register_data = {16'd0, groups_lost};
      default: register_data = {24'd0, revision, 4'(COMPONENTS)};
    endcase
  end

  // responses
  assign response_load = (execute && !basis_hit) || (basis_req && basis_ack);

  clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (execute && !basis_hit) begin
      response <= register_hit ? OKAY : DECERR;
      axil_rdata <= register_hit ? register_data : 32'd0;
    end else begin
      response <= basis_err ? SLVERR : OKAY;
      axil_rdata <= basis_err ? 32'd0 : basis_rdata;
    end
  end

  // Settings, written byte by byte. The gate also opens in reset so that they take their
  // reset values.
  assign register_write = execute && basis_write && register_hit;
  assign settings_load = register_write || !rst_n;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_load),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      proj_shift <= 5'd9;
      recon_shift <= 5'd9;
      rate <= 5'd16;
      weights <= 32'h0101_0101;
    end else begin
      if (address[4:2] == 3'd0 && basis_strb[0]) begin
        enable <= basis_wdata[0];
      end
      if (address[4:2] == 3'd1) begin
        if (basis_strb[0]) begin
          proj_shift <= basis_wdata[4:0];
        end
        if (basis_strb[1]) begin
          recon_shift <= basis_wdata[12:8];
        end
        if (basis_strb[2]) begin
          rate <= basis_wdata[20:16];
        end
      end
      if (address[4:2] == 3'd2) begin
        for (int b = 0; b < 4; b++) begin
          if (basis_strb[b]) begin
            weights[8*b +: 8] <= basis_wdata[8*b +: 8];
          end
        end
      end
    end
  end

  // STATUS.BASIS_REFUSED: set when a basis access ends with SLVERR, that is, when the core
  // refused it because a pass or drain was running; a granted access and a DECERR leave it.
  // W1C with axil_wstrb[0]; a refusal in the cycle of a clear wins, as for the other sticky bits.
  assign refusal_ends = basis_req && basis_ack && basis_err;
  assign clear_refused = execute && basis_write && register_hit && address[4:2] == 3'd3 && basis_strb[0] && basis_wdata[3];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      basis_refused <= 1'b0;
    end else begin
      basis_refused <= (basis_refused && !clear_refused) || refusal_ends;
    end
  end

  // Status clears, one control cycle each (two core edges); the core acts on the first edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_framing <= 1'b0;
      clear_overflow <= 1'b0;
    end else begin
      clear_framing <= execute && basis_write && register_hit && address[4:2] == 3'd3 && basis_strb[0] && basis_wdata[1];
      clear_overflow <= execute && basis_write && register_hit && address[4:2] == 3'd3 && basis_strb[0] && basis_wdata[2];
    end
  end

endmodule
