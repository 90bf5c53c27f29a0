module beam_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] beam_data,
  input  logic         beam_valid,
  output logic [191:0] vec_data,
  output logic         vec_valid,
  output logic         cadence_err
);

  logic accept;

  // a vector directly behind an accepted one breaks the two-cycle cadence and is dropped
  assign accept = rst_n && beam_valid && !vec_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      vec_data <= beam_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      cadence_err <= 1'b0;
    end else begin
      vec_valid <= accept;
      cadence_err <= beam_valid && vec_valid;
    end
  end

endmodule
