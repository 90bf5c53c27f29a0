module hybrid_net (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] in_data,
  input  logic         in_valid,
  output logic [239:0] out_data,
  output logic         out_valid,
  output logic         out_load
);

  logic [7:0][11:0] in_i;
  logic [7:0][11:0] in_q;
  logic [7:0][12:0] sum0_i;
  logic [7:0][12:0] sum0_q;
  logic [7:0][12:0] stage0_i;
  logic [7:0][12:0] stage0_q;
  logic [7:0][13:0] sum1_i;
  logic [7:0][13:0] sum1_q;
  logic [7:0][13:0] stage1_i;
  logic [7:0][13:0] stage1_q;
  logic [7:0][14:0] sum2_i;
  logic [7:0][14:0] sum2_q;
  logic [7:0][14:0] stage2_i;
  logic [7:0][14:0] stage2_q;
  logic             valid0;
  logic             valid1;
  logic             gclk0;
  logic             gclk1;
  logic             gclk2;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      in_i[b] = in_data[24*b+12 +: 12];
      in_q[b] = in_data[24*b +: 12];
    end
  end

  // pairs (a, a+4): y_a = x_a + j x_b, y_b = j x_a + x_b, with j (I + jQ) = -Q + jI
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      sum0_i[a] = 13'(signed'(in_i[a])) - 13'(signed'(in_q[a+4]));
      sum0_q[a] = 13'(signed'(in_q[a])) + 13'(signed'(in_i[a+4]));
      sum0_i[a+4] = 13'(signed'(in_i[a+4])) - 13'(signed'(in_q[a]));
      sum0_q[a+4] = 13'(signed'(in_q[a+4])) + 13'(signed'(in_i[a]));
    end
  end

  // pairs (a, a+2)
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      if (a % 4 < 2) begin
        sum1_i[a] = 14'(signed'(stage0_i[a])) - 14'(signed'(stage0_q[a+2]));
        sum1_q[a] = 14'(signed'(stage0_q[a])) + 14'(signed'(stage0_i[a+2]));
      end else begin
        sum1_i[a] = 14'(signed'(stage0_i[a])) - 14'(signed'(stage0_q[a-2]));
        sum1_q[a] = 14'(signed'(stage0_q[a])) + 14'(signed'(stage0_i[a-2]));
      end
    end
  end

  // pairs (a, a+1)
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      if (a % 2 == 0) begin
        sum2_i[a] = 15'(signed'(stage1_i[a])) - 15'(signed'(stage1_q[a+1]));
        sum2_q[a] = 15'(signed'(stage1_q[a])) + 15'(signed'(stage1_i[a+1]));
      end else begin
        sum2_i[a] = 15'(signed'(stage1_i[a])) - 15'(signed'(stage1_q[a-1]));
        sum2_q[a] = 15'(signed'(stage1_q[a])) + 15'(signed'(stage1_i[a-1]));
      end
    end
  end

  // stage registers, clocked only when a vector moves
  clock_gate u_gate0 (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(gclk0)
  );

  clock_gate u_gate1 (
    .clk(clk),
    .enable(valid0),
    .scan_en(scan_en),
    .gclk(gclk1)
  );

  clock_gate u_gate2 (
    .clk(clk),
    .enable(valid1),
    .scan_en(scan_en),
    .gclk(gclk2)
  );

  always_ff @(posedge gclk0) begin
    stage0_i <= sum0_i;
    stage0_q <= sum0_q;
  end

  always_ff @(posedge gclk1) begin
    stage1_i <= sum1_i;
    stage1_q <= sum1_q;
  end

  always_ff @(posedge gclk2) begin
    stage2_i <= sum2_i;
    stage2_q <= sum2_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid0 <= in_valid;
      valid1 <= valid0;
      out_valid <= valid1;
    end
  end

  assign out_load = valid1;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      out_data[30*p+15 +: 15] = stage2_i[p];
      out_data[30*p +: 15] = stage2_q[p];
    end
  end

endmodule
