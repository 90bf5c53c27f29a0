`timescale 1ns / 1ps

module rutile_mpa_fourstate_tb;

  localparam real CORE_PERIOD = 13.02;
  localparam real RX_PERIOD = 52.08;
  // minimum reset length, and the four cfg cycles in which every reset has cleared its registers
  localparam real RESET_LENGTH = 208.32;
  localparam real RESET_ACTED = 104.16;
  localparam int RUN_CYCLES = 300;
  localparam int RUN_CYCLES_ALONE = 120;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] rx_clk = 4'h0;

  // rising cfg edges fall on rising core edges
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // recovered clocks at fixed, unrelated phases
  real rx_phase [4] = '{3.7, 17.3, 29.9, 44.1};

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(rx_phase[lane]);
      forever begin
        rx_clk[lane] = 1'b1;
        #(RX_PERIOD / 2);
        rx_clk[lane] = 1'b0;
        #(RX_PERIOD / 2);
      end
    end
  end

  // resets, all held from time zero
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'h0;

  // idle inputs
  logic [191:0] beam_data = '0;
  logic beam_valid = 1'b0;
  logic [3:0][31:0] lane_data = '0;
  logic [15:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_bready = 1'b1;
  logic [15:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_rready = 1'b1;

  // outputs
  logic [191:0] dac_data;
  logic dac_valid;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic irq;
  logic [10:0] scan_out;

  rutile_mpa dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst0_n   (rx_rst_n[0]),
    .rx_rst1_n   (rx_rst_n[1]),
    .rx_rst2_n   (rx_rst_n[2]),
    .rx_rst3_n   (rx_rst_n[3]),
    .beam_data   (beam_data),
    .beam_valid  (beam_valid),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (11'h000),
    .scan_out    (scan_out)
  );

  // control outputs
  wire [27:0] control = {dac_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                         axi_rvalid, axi_rresp, irq, scan_out};

  bit checking = 1'b0;
  int checks = 0;
  int unknown = 0;

  // registers must start unknown, as they would without a reset, or the check shows nothing
  bit start_unknown = 1'b0;

  initial begin
    #1;
    start_unknown = (dac_valid === 1'bx) && (axi_bvalid === 1'bx) && (axi_rvalid === 1'bx);
  end

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      if (^control === 1'bx) begin
        unknown++;
        if (unknown <= 10)
          $display("FOURSTATE unknown at %0.2f ns: dac_valid %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b irq %b scan_out %b",
                   $realtime, dac_valid, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                   axi_rvalid, axi_rresp, irq, scan_out);
      end
    end
  end

  // one reset alone at its minimum length, between edges of every clock
  task automatic pulse(input int which);
    @(negedge core_clk);
    #(CORE_PERIOD / 4);
    case (which)
      0: core_rst_n = 1'b0;
      1: cfg_rst_n = 1'b0;
      default: rx_rst_n[which - 2] = 1'b0;
    endcase
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 4'hf;
  endtask

  string reset_name [6] = '{"core_rst_n", "cfg_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"};

  initial begin
    // every reset together from the unknown start
    #(RESET_ACTED);
    checking = 1'b1;
    #(RESET_LENGTH - RESET_ACTED);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_rst_n = 4'hf;
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("FOURSTATE all resets together: %0d checks, %0d unknown", checks, unknown);

    // then each reset alone
    for (int which = 0; which < 6; which++) begin
      pulse(which);
      repeat (RUN_CYCLES_ALONE) @(posedge core_clk);
      $display("FOURSTATE %s alone: %0d checks, %0d unknown", reset_name[which], checks, unknown);
    end

    if (!start_unknown)
      $display("FOURSTATE FAIL: the registers did not start unknown");
    else if (checks < RUN_CYCLES + 6 * RUN_CYCLES_ALONE)
      $display("FOURSTATE FAIL: only %0d checks made", checks);
    else if (unknown != 0)
      $display("FOURSTATE FAIL: %0d of %0d checked core cycles had an unknown control output", unknown, checks);
    else
      $display("FOURSTATE PASS: %0d core cycles checked, no control output unknown", checks);
    $finish;
  end

  // watchdog
  initial begin
    #50000;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
