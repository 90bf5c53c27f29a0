module window_store #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [1:0]  smp_lane,
  input  logic [8:0]  smp_index,
  input  logic [14:0] smp_i,
  input  logic [14:0] smp_q,
  input  logic        smp_start,
  input  logic        smp_last,
  output logic        csb0_n,
  output logic        web0_n,
  output logic [8:0]  addr0,
  output logic [31:0] din0,
  input  logic [31:0] dout0,
  output logic        win_valid,
  output logic [1:0]  win_lane,
  output logic        win_start,
  output logic        win_last,
  output logic [14:0] win_new_i,
  output logic [14:0] win_new_q,
  output logic [14:0] win_old_i,
  output logic [14:0] win_old_q
);

  logic       hit;
  logic       sample_clk;
  logic       sample_start;
  logic       sample_last;
  logic       sample_filled;
  logic [8:0] fill_count;
  logic       filled;
  logic       read_cycle;
  logic       write_cycle;
  logic       data_cycle;

  assign hit = smp_valid && (smp_lane == 2'(LANE));

  // sample and address registers
  // these hold through the read, the write and the output cycle, so samples of one lane must come at least
  // three cycles apart (the deskew frame gives four)
  clock_gate u_gate (
    .clk(clk),
    .enable(hit),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    addr0 <= smp_index;
    din0 <= {2'b00, smp_i, smp_q};
    sample_start <= smp_start;
    sample_last <= smp_last;
    sample_filled <= filled && !smp_start;
  end

  // fill counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 9'd0;
      filled <= 1'b0;
    end else if (hit) begin
      if (smp_start) begin
        fill_count <= 9'd1;
        filled <= 1'b0;
      end else if (!filled) begin
        fill_count <= fill_count + 9'd1;
        filled <= (fill_count == 9'd511);
      end
    end
  end

  // read x[n-512], then write x[n] to the same word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      write_cycle <= 1'b0;
      data_cycle <= 1'b0;
      csb0_n <= 1'b1;
      web0_n <= 1'b1;
    end else begin
      read_cycle <= hit;
      write_cycle <= read_cycle;
      data_cycle <= write_cycle;
      csb0_n <= !(hit || read_cycle);
      web0_n <= !read_cycle;
    end
  end

  // output, zero between samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_lane <= 2'd0;
      win_start <= 1'b0;
      win_last <= 1'b0;
    end else begin
      win_valid <= data_cycle;
      win_lane <= data_cycle ? 2'(LANE) : 2'd0;
      win_start <= data_cycle && sample_start;
      win_last <= data_cycle && sample_last;
    end
  end

  always_ff @(posedge clk) begin
    win_new_i <= data_cycle ? din0[29:15] : 15'd0;
    win_new_q <= data_cycle ? din0[14:0] : 15'd0;
    win_old_i <= (data_cycle && sample_filled) ? dout0[29:15] : 15'd0;
    win_old_q <= (data_cycle && sample_filled) ? dout0[14:0] : 15'd0;
  end

endmodule
