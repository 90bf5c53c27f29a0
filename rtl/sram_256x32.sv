module sram_256x32 (
  input  logic        clk,
  input  logic        csb0_n,
  input  logic        web0_n,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1_n,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        collision;
  logic        read0;
  logic        read1;
  logic        collided;
  logic [31:0] written;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(csb0_n),
    .web0(web0_n),
    .wmask0(4'b1111),
    .addr0(addr0),
    .din0(din0),
    .dout0(macro_dout0),
    .clk1(clk),
    .csb1(csb1_n),
    .addr1(addr1),
    .dout1(macro_dout1)
  );

  // the macro leaves port 1 undefined when it reads the word that port 0 writes, so the new word is kept here
  assign collision = !csb0_n && !web0_n && !csb1_n && (addr0 == addr1);

  always_ff @(posedge clk) begin
    read0 <= !csb0_n && web0_n;
    read1 <= !csb1_n;
    collided <= collision;
  end

  always_ff @(posedge clk) begin
    if (collision) begin
      written <= din0;
    end
  end

  // read data follow the falling edge and are taken at the next rising edge
  always_ff @(posedge clk) begin
    if (read0) begin
      dout0 <= macro_dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (read1) begin
      dout1 <= collided ? written : macro_dout1;
    end
  end

endmodule
