module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // assertion and release both pass the two stages
  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(rst_in_n),
    .q(synced_n)
  );

  // scan bypass
  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
