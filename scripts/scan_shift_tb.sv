`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 1;
  parameter int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  integer length [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [31:0] pattern [CHAINS];
  integer checked [CHAINS];
  integer errors [CHAINS];
  integer longest;
  integer cycles;
  integer failed;
  string length_file;

  always #20 scan_clk = ~scan_clk;

  // every clock port runs from the one scan clock, resets held off
  rutile_mpa dut (
    .core_clk(scan_clk),
    .cfg_clk(scan_clk),
    .rx_clk0(scan_clk),
    .rx_clk1(scan_clk),
    .rx_clk2(scan_clk),
    .rx_clk3(scan_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .rx_rst0_n(1'b1),
    .rx_rst1_n(1'b1),
    .rx_rst2_n(1'b1),
    .rx_rst3_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "SCAN SHIFT FAILED: no +lengths file");
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
    end
    $readmemh(length_file, length);
    if ($bits(dut.scan_out) != CHAINS || $bits(dut.scan_in) != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAILED: the netlist has %0d scan outputs, the chain list %0d chains", $bits(dut.scan_out), CHAINS);
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        $fatal(1, "SCAN SHIFT FAILED: chain %0d has no length in %s", k, length_file);
      end
      longest = length[k] > longest ? length[k] : longest;
      pattern[k] = 32'h1 + 32'h9e37_79b9 * (k + 1);
      checked[k] = 0;
      errors[k] = 0;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN SHIFT FAILED: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end

    // bit e enters at edge e and reaches scan_out after edge e + length - 1
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[k] = pattern[k][0] ? (pattern[k] >> 1) ^ 32'h8020_0003 : pattern[k] >> 1;
        sent[k][edge_count] = pattern[k][0];
        scan_in[k] = pattern[k][0];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count >= length[k] - 1) begin
          checked[k]++;
          if (scan_out[k] !== sent[k][edge_count - length[k] + 1]) begin
            if (errors[k] < 4) begin
              $display("chain %0d: scan_out is %b after edge %0d, expected %b", k, scan_out[k], edge_count,
                       sent[k][edge_count - length[k] + 1]);
            end
            errors[k]++;
          end
        end
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", k, length[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] != cycles - length[k] + 1) begin
        failed++;
      end
    end
    if (failed) begin
      $fatal(1, "SCAN SHIFT FAILED: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASSED: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule

// The SRAMs lie on no chain, so their outputs only need a known value during shift.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule
