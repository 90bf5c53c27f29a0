module lane_capture (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        lane_enable,
  input  logic [31:0] lane_data,
  output logic        wr_rst_n,
  output logic        wr_valid,
  output logic [30:0] wr_word
);

  logic core_run;
  logic enabled;
  logic capture_clk;

  // core controls
  sync_2ff #(
    .WIDTH(1)
  ) u_core_rst_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(core_rst_n),
    .q(core_run)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(lane_enable),
    .q(enabled)
  );

  // the write side stays clear while the core is in reset, so both pointers restart together
  assign wr_rst_n = rx_rst_n && core_run;

  // pin register
  clock_gate u_capture_gate (
    .clk(rx_clk),
    .enable(enabled),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    wr_word <= {lane_data[31], lane_data[29:0]};
  end

  always_ff @(posedge rx_clk) begin
    if (!wr_rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= enabled;
    end
  end

endmodule
