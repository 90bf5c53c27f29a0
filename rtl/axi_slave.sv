module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:2] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:2] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        rd_valid,
  output logic [15:2] rd_addr,
  input  logic        rd_done,
  input  logic        rd_err,
  input  logic [31:0] rd_data,
  output logic        wr_valid,
  output logic [15:2] wr_addr,
  output logic [31:0] wr_data,
  input  logic        wr_done,
  input  logic        wr_err
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic awready;
  logic wready;
  logic arready;

  // ready drops with the synchronized reset itself, one edge before the flops clear, so that no transfer is
  // taken by the edge that resets the holding registers
  assign axi_awready = awready & rst_n;
  assign axi_wready = wready & rst_n;
  assign axi_arready = arready & rst_n;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign b_fire = axi_bvalid & axi_bready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign r_fire = axi_rvalid & axi_rready;

  // write channel
  assign aw_held_next = (aw_held | aw_fire) & ~b_fire;
  assign w_held_next = (w_held | w_fire) & ~b_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      awready <= ~aw_held_next;
      wready <= ~w_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      wr_addr <= axi_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (w_fire) begin
      wr_data <= axi_wdata;
    end
  end

  assign wr_valid = aw_held & w_held & ~axi_bvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (wr_done) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= wr_err ? RESP_SLVERR : RESP_OKAY;
    end else if (b_fire) begin
      axi_bvalid <= 1'b0;
    end
  end

  // read channel
  assign ar_held_next = (ar_held | ar_fire) & ~r_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      arready <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      arready <= ~ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_fire) begin
      rd_addr <= axi_araddr;
    end
  end

  assign rd_valid = ar_held & ~axi_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else if (rd_done) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= rd_err ? RESP_SLVERR : RESP_OKAY;
      axi_rdata <= rd_err ? '0 : rd_data;
    end else if (r_fire) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
