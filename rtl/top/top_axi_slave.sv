// ---------------------------------------------------------------------------
// top_axi_slave.sv : AXI4-Lite slave, one access at a time
// ---------------------------------------------------------------------------
module top_axi_slave (
  input  logic        aclk,
  input  logic        aclk_rst_n,
  input  logic        clk_reset_active,
  input  logic        clk_busy,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        command_valid,
  output logic        command_write,
  output logic [15:0] command_addr,
  output logic [31:0] command_wdata,
  output logic [3:0]  command_wstrb,
  output logic        response_taken,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        awvalid_q;
  logic [15:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [15:0] araddr_q;

  logic        awready_last;
  logic        wready_last;
  logic        arready_last;

  logic        access_write;
  logic        access_read;
  logic        have_aw;
  logic        have_w;
  logic        have_ar;
  logic        issued;
  logic        responded;
  logic        abort;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        idle;
  logic        allowed;
  logic        start_write;
  logic        start_read;
  logic        collected;
  logic        failing;
  logic        issue;
  logic        respond;
  logic        respond_error;
  logic        access_end;

  // port registers
  always_ff @(posedge aclk) begin
    awvalid_q <= s_axi_awvalid;
    awaddr_q  <= s_axi_awaddr;
    wvalid_q  <= s_axi_wvalid;
    wdata_q   <= s_axi_wdata;
    wstrb_q   <= s_axi_wstrb;
    arvalid_q <= s_axi_arvalid;
    araddr_q  <= s_axi_araddr;
  end

  // Ready is raised for one cycle at a time, because the registered valid
  // shows a handshake only one cycle after it happened.
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      awready_last <= 1'b0;
      wready_last  <= 1'b0;
      arready_last <= 1'b0;
    end else begin
      awready_last <= s_axi_awready;
      wready_last  <= s_axi_wready;
      arready_last <= s_axi_arready;
    end
  end

  assign aw_fire = awvalid_q && awready_last;
  assign w_fire  = wvalid_q && wready_last;
  assign ar_fire = arvalid_q && arready_last;

  // access control
  assign idle          = !access_write && !access_read;
  assign allowed       = !clk_reset_active && !clk_busy;
  assign start_write   = idle && allowed && (awvalid_q || wvalid_q);
  assign start_read    = idle && allowed && !awvalid_q && !wvalid_q && arvalid_q;
  assign collected     = (access_write && have_aw && have_w) || (access_read && have_ar);
  assign failing       = abort || clk_reset_active;
  assign issue         = collected && !issued && !responded && !failing;
  assign respond       = !responded && ((collected && !issued && failing) || (issued && (failing || response_valid)));
  assign respond_error = failing || response_error;
  assign access_end    = responded && !s_axi_bvalid && !s_axi_rvalid;

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= allowed && !s_axi_awready && !aw_fire && (start_write || (access_write && !have_aw));
      s_axi_wready  <= allowed && !s_axi_wready && !w_fire && (start_write || (access_write && !have_w));
      s_axi_arready <= allowed && !s_axi_arready && !ar_fire && (start_read || (access_read && !have_ar));
    end
  end

  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      access_write <= 1'b0;
      access_read  <= 1'b0;
      have_aw      <= 1'b0;
      have_w       <= 1'b0;
      have_ar      <= 1'b0;
      issued       <= 1'b0;
      responded    <= 1'b0;
      abort        <= 1'b0;
    end else if (access_end) begin
      access_write <= 1'b0;
      access_read  <= 1'b0;
      have_aw      <= 1'b0;
      have_w       <= 1'b0;
      have_ar      <= 1'b0;
      issued       <= 1'b0;
      responded    <= 1'b0;
      abort        <= 1'b0;
    end else begin
      if (start_write) begin
        access_write <= 1'b1;
      end
      if (start_read) begin
        access_read <= 1'b1;
      end
      if (aw_fire) begin
        have_aw <= 1'b1;
      end
      if (w_fire) begin
        have_w <= 1'b1;
      end
      if (ar_fire) begin
        have_ar <= 1'b1;
      end
      if (issue) begin
        issued <= 1'b1;
      end
      if (respond) begin
        responded <= 1'b1;
      end
      if (!idle && !responded && clk_reset_active) begin
        abort <= 1'b1;
      end
    end
  end

  // command to the clk side
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      command_valid  <= 1'b0;
      response_taken <= 1'b0;
    end else begin
      command_valid  <= issue;
      response_taken <= respond && !failing;
    end
  end

  always_ff @(posedge aclk) begin
    if (start_write || start_read) begin
      command_write <= start_write;
    end
    if (aw_fire) begin
      command_addr <= awaddr_q;
    end
    if (ar_fire) begin
      command_addr <= araddr_q;
    end
    if (w_fire) begin
      command_wdata <= wdata_q;
      command_wstrb <= wstrb_q;
    end
  end

  // Each response valid drops on the ready pin directly, since a registered
  // ready would repeat the response for one cycle.
  always_ff @(posedge aclk) begin
    if (!aclk_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (respond && access_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (respond && access_read) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (respond) begin
      s_axi_bresp <= respond_error ? SLVERR : OKAY;
      s_axi_rresp <= respond_error ? SLVERR : OKAY;
      s_axi_rdata <= failing ? 32'd0 : response_rdata;
    end
  end

endmodule
