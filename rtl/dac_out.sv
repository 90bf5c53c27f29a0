module dac_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  prod_data,
  input  logic         prod_valid,
  input  logic         prod_group,
  output logic [191:0] dac_data,
  output logic         dac_valid
);

  logic [95:0] group_a;

  always_ff @(posedge clk) begin
    if (prod_valid && !prod_group) begin
      group_a <= prod_data;
    end
  end

  // pin register, paths 0-3 from group A and 4-7 from group B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_data <= '0;
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= prod_valid && prod_group;
      if (prod_valid && prod_group) begin
        dac_data <= {prod_data, group_a};
      end
    end
  end

endmodule
