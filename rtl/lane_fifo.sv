module lane_fifo (
  input  logic        rx_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [30:0] wr_word,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_rst_n,
  input  logic        pop,
  output logic [4:0]  fill,
  output logic [30:0] head,
  output logic        slip
);

  logic [30:0] storage [16];

  logic [4:0]  wr_ptr;
  logic [4:0]  wr_next;
  logic [4:0]  wr_gray;
  logic [4:0]  rd_gray_rx;
  logic        full;
  logic        slip_toggle;

  logic        rx_run;
  logic        rd_rst_n;
  logic [4:0]  wr_gray_core;
  logic [4:0]  wr_ptr_core;
  logic [4:0]  rd_ptr;
  logic [4:0]  rd_next;
  logic [4:0]  rd_gray;
  logic        slip_sync;
  logic        slip_seen;

  // write side
  sync_2ff #(
    .WIDTH(5)
  ) u_rd_ptr_sync (
    .clk(rx_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_rx)
  );

  // full when the gray pointers differ in exactly their two upper bits
  assign full = wr_gray == {~rd_gray_rx[4:3], rd_gray_rx[2:0]};
  assign wr_next = wr_ptr + 5'd1;

  always_ff @(posedge rx_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
      slip_toggle <= 1'b0;
    end else if (wr_valid && full) begin
      slip_toggle <= !slip_toggle;
    end else if (wr_valid) begin
      wr_ptr <= wr_next;
      wr_gray <= wr_next ^ (wr_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (wr_rst_n && wr_valid && !full) begin
      storage[wr_ptr[3:0]] <= wr_word;
    end
  end

  // read side clear
  sync_2ff #(
    .WIDTH(1)
  ) u_rx_rst_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(rx_rst_n),
    .q(rx_run)
  );

  assign rd_rst_n = core_rst_n && rx_run;

  // pointer and slip crossings
  sync_2ff #(
    .WIDTH(5)
  ) u_wr_ptr_sync (
    .clk(core_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_core)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_slip_sync (
    .clk(core_clk),
    .rst_n(rd_rst_n),
    .d(slip_toggle),
    .q(slip_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      wr_ptr_core[bit_index] = ^(wr_gray_core >> bit_index);
    end
  end

  // read side
  assign rd_next = rd_ptr + {4'd0, pop && fill != 5'd0};

  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      fill <= '0;
      slip_seen <= 1'b0;
      slip <= 1'b0;
    end else begin
      rd_ptr <= rd_next;
      rd_gray <= rd_next ^ (rd_next >> 1);
      fill <= wr_ptr_core - rd_next;
      slip_seen <= slip_sync;
      slip <= slip_sync ^ slip_seen;
    end
  end

  // a word is taken through the read mux only once the synchronized write pointer shows it
  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      head <= '0;
    end else if (wr_ptr_core != rd_next) begin
      head <= storage[rd_next[3:0]];
    end
  end

endmodule
