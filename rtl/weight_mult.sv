module weight_mult (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0][9:0] weight_i,
  input  logic [7:0][9:0] weight_q,
  input  logic [7:0]      dither_up_i,
  input  logic [7:0]      dither_up_q,
  input  logic [5:0]      dither_amp,
  input  logic [239:0]    vec_data,
  input  logic            vec_valid,
  input  logic            vec_load,
  output logic [95:0]     prod_data,
  output logic            prod_valid,
  output logic            prod_group
);

  logic [7:0][9:0]  transport_i;
  logic [7:0][9:0]  transport_q;
  logic [7:0]       transport_up_i;
  logic [7:0]       transport_up_q;
  logic [5:0]       transport_amp;
  logic [7:0][9:0]  effective_i;
  logic [7:0][9:0]  effective_q;
  logic [7:0][9:0]  column_i;
  logic [7:0][9:0]  column_q;
  logic [7:0][9:0]  multiplier_i;
  logic [7:0][9:0]  multiplier_q;
  logic             group_b;
  logic             operand_enable;
  logic             operand_valid;
  logic             operand_group;
  logic [3:0][14:0] select_i;
  logic [3:0][14:0] select_q;
  logic [3:0][9:0]  select_weight_i;
  logic [3:0][9:0]  select_weight_q;
  logic [3:0][14:0] operand_i;
  logic [3:0][14:0] operand_q;
  logic [3:0][9:0]  factor_i;
  logic [3:0][9:0]  factor_q;
  logic signed [25:0] sum_i [4];
  logic signed [25:0] sum_q [4];
  logic [3:0][25:0] product_i;
  logic [3:0][25:0] product_q;
  logic             gclk_weight;
  logic             gclk_operand;
  logic             gclk_product;

  // transport, first stage
  always_ff @(posedge clk) begin
    transport_i <= weight_i;
    transport_q <= weight_q;
    transport_up_i <= dither_up_i;
    transport_up_q <= dither_up_q;
    transport_amp <= dither_amp;
  end

  // dithered weights saturate at the 10-bit rails
  function automatic logic [9:0] dithered(input logic [9:0] weight, input logic up, input logic [5:0] amp);
    logic signed [10:0] sum;
    sum = 11'(signed'(weight));
    if (up) begin
      sum = sum + 11'(amp);
    end else begin
      sum = sum - 11'(amp);
    end
    if (sum > 11'sd511) begin
      return 10'h1ff;
    end else if (sum < -11'sd512) begin
      return 10'h200;
    end else begin
      return sum[9:0];
    end
  endfunction

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      effective_i[p] = dithered(transport_i[p], transport_up_i[p], transport_amp);
      effective_q[p] = dithered(transport_q[p], transport_up_q[p], transport_amp);
    end
  end

  // transport, second stage
  always_ff @(posedge clk) begin
    column_i <= effective_i;
    column_q <= effective_q;
  end

  // the weight register loads with the vector, so both groups of one vector use one set
  clock_gate u_gate_weight (
    .clk(clk),
    .enable(vec_load),
    .scan_en(scan_en),
    .gclk(gclk_weight)
  );

  always_ff @(posedge gclk_weight) begin
    multiplier_i <= column_i;
    multiplier_q <= column_q;
  end

  // group A in the vec_valid cycle, group B in the next
  assign operand_enable = vec_valid || group_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_b <= 1'b0;
      operand_valid <= 1'b0;
      operand_group <= 1'b0;
      prod_valid <= 1'b0;
      prod_group <= 1'b0;
    end else begin
      group_b <= vec_valid;
      operand_valid <= operand_enable;
      operand_group <= group_b;
      prod_valid <= operand_valid;
      prod_group <= operand_group;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (group_b) begin
        select_i[m] = vec_data[30*(m+4)+15 +: 15];
        select_q[m] = vec_data[30*(m+4) +: 15];
        select_weight_i[m] = multiplier_i[m+4];
        select_weight_q[m] = multiplier_q[m+4];
      end else begin
        select_i[m] = vec_data[30*m+15 +: 15];
        select_q[m] = vec_data[30*m +: 15];
        select_weight_i[m] = multiplier_i[m];
        select_weight_q[m] = multiplier_q[m];
      end
    end
  end

  // operands of the four multipliers, one group per cycle
  clock_gate u_gate_operand (
    .clk(clk),
    .enable(operand_enable),
    .scan_en(scan_en),
    .gclk(gclk_operand)
  );

  always_ff @(posedge gclk_operand) begin
    operand_i <= select_i;
    operand_q <= select_q;
    factor_i <= select_weight_i;
    factor_q <= select_weight_q;
  end

  // complex products, each part summed in one tree
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      sum_i[m] = signed'(operand_i[m]) * signed'(factor_i[m]) - signed'(operand_q[m]) * signed'(factor_q[m]);
      sum_q[m] = signed'(operand_i[m]) * signed'(factor_q[m]) + signed'(operand_q[m]) * signed'(factor_i[m]);
    end
  end

  clock_gate u_gate_product (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gclk(gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    for (int m = 0; m < 4; m++) begin
      product_i[m] <= sum_i[m];
      product_q[m] <= sum_q[m];
    end
  end

  // round half up at bit 11, then saturate to 12 bits
  function automatic logic [11:0] scaled(input logic signed [25:0] value);
    logic signed [25:0] rounded;
    rounded = (value + 26'sd1024) >>> 11;
    if (rounded > 26'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -26'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // dac_out registers the scaled results
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      prod_data[24*m+12 +: 12] = scaled(signed'(product_i[m]));
      prod_data[24*m +: 12] = scaled(signed'(product_q[m]));
    end
  end

endmodule
