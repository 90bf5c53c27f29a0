module sram_1rw1r_model #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk0,
  input  logic                  csb0,
  input  logic                  web0,
  input  logic [3:0]            wmask0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [31:0]           din0,
  output logic [31:0]           dout0,
  input  logic                  clk1,
  input  logic                  csb1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [31:0]           dout1
);

  logic [31:0] mem [0:(1 << ADDR_WIDTH) - 1];

  logic                  csb0_q;
  logic                  web0_q;
  logic [3:0]            wmask0_q;
  logic [ADDR_WIDTH-1:0] addr0_q;
  logic [31:0]           din0_q;
  logic [31:0]           before_q;
  logic                  csb1_q;
  logic [ADDR_WIDTH-1:0] addr1_q;

  // inputs are registered at the rising edge, as in the macro
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    before_q <= mem[addr0];
  end

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // write and read in the low phase
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int lane = 0; lane < 4; lane++)
        if (wmask0_q[lane])
          mem[addr0_q][8 * lane +: 8] <= din0_q[8 * lane +: 8];
    end
    if (!csb0_q && web0_q)
      dout0 <= mem[addr0_q];
  end

  // the macro leaves port 1 undefined when it reads the word that port 0 writes; a two-state simulation cannot
  // show an unknown, so the word returned is random and differs from both the old and the new content
  always @(negedge clk1) begin
    if (!csb1_q) begin
      if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
        logic [31:0] garbage;
        garbage = $urandom;
        while (garbage == before_q || garbage == din0_q)
          garbage = $urandom;
        dout1 <= garbage;
      end else begin
        dout1 <= mem[addr1_q];
      end
    end
  end

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  sram_1rw1r_model #(
    .ADDR_WIDTH(9)
  ) u_model (
    .clk0(clk0),
    .csb0(csb0),
    .web0(web0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(din0),
    .dout0(dout0),
    .clk1(clk1),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(dout1)
  );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  sram_1rw1r_model #(
    .ADDR_WIDTH(8)
  ) u_model (
    .clk0(clk0),
    .csb0(csb0),
    .web0(web0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(din0),
    .dout0(dout0),
    .clk1(clk1),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(dout1)
  );

endmodule
