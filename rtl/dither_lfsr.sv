module dither_lfsr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  output logic [15:0] signs
);

  // Galois form, right shift, taps 16, 14, 13 and 5
  localparam logic [15:0] TAPS = 16'hb010;
  localparam logic [15:0] SEED = 16'hace1;

  logic [15:0] state;
  logic [15:0] next_state;
  logic [15:0] next_signs;

  always_comb begin
    next_state = state;
    for (int step = 0; step < 16; step++) begin
      next_signs[step] = next_state[0];
      next_state = next_state >> 1;
      if (next_signs[step]) begin
        next_state = next_state ^ TAPS;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEED;
      signs <= '0;
    end else if (advance) begin
      state <= next_state;
      signs <= next_signs;
    end
  end

endmodule
