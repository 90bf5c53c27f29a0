module bin_power #(
  parameter int BIN_ENGINES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         acc_valid,
  input  logic [1:0]                   acc_lane,
  input  logic                         acc_last,
  input  logic [BIN_ENGINES-1:0][43:0] acc_i,
  input  logic [BIN_ENGINES-1:0][43:0] acc_q,
  input  logic [4:0]                   power_shift,
  input  logic                         pwr_polarity,
  input  logic [3:0]                   pwr_update,
  output logic                         pos_csb0_n,
  output logic                         neg_csb0_n,
  output logic                         web0_n,
  output logic [7:0]                   addr0,
  output logic [31:0]                  din0,
  output logic                         pwr_valid,
  output logic [1:0]                   pwr_lane,
  output logic [1:0]                   pwr_slot,
  output logic [31:0]                  pwr_value,
  output logic                         pwr_done
);

  localparam int WIDTH = 48;
  localparam int ROWS = 46;

  // rows of a 24-bit unsigned square
  // row j holds a_j a_k for k > j at 2^(j+k+1), and the diagonal term a_j at 2^(2j) in its free low bits
  // the last diagonal term a_23 goes in the free top of row 0
  function automatic logic [22:0][WIDTH-1:0] square_rows(input logic [23:0] magnitude);
    logic [WIDTH-1:0] row;
    for (int index = 0; index < 23; index++) begin
      row = (magnitude[index] ? WIDTH'(magnitude >> (index + 1)) : '0) << (2 * index + 2);
      row[2 * index] = magnitude[index];
      if (index == 0) begin
        row[46] = magnitude[23];
      end
      square_rows[index] = row;
    end
  endfunction

  // carry-save reduction to two rows
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] work;
    logic [ROWS-1:0][WIDTH-1:0] reduced;
    int count;
    int kept;
    work = rows;
    count = ROWS;
    while (count > 2) begin
      reduced = '0;
      kept = 0;
      for (int group = 0; group < count / 3; group++) begin
        reduced[kept] = work[3 * group] ^ work[3 * group + 1] ^ work[3 * group + 2];
        reduced[kept + 1] = ((work[3 * group] & work[3 * group + 1]) | (work[3 * group] & work[3 * group + 2]) | (work[3 * group + 1] & work[3 * group + 2])) << 1;
        kept += 2;
      end
      for (int row = 3 * (count / 3); row < count; row++) begin
        reduced[kept] = work[row];
        kept++;
      end
      work = reduced;
      count = kept;
    end
    compress = {work[1], work[0]};
  endfunction

  logic                         capture;
  logic [3:0]                   lane_clk;
  logic [3:0][BIN_ENGINES-1:0][23:0] held_i;
  logic [3:0][BIN_ENGINES-1:0][23:0] held_q;

  logic [1:0]       window_left;
  logic             window_open;
  logic             job_active;
  logic [3:0]       pending;
  logic [1:0]       walk_lane;
  logic [1:0]       walk_slot;
  logic             walk_valid;
  logic             walk_lane_done;
  logic [BIN_ENGINES-1:0][23:0] lane_held_i;
  logic [BIN_ENGINES-1:0][23:0] lane_held_q;
  logic [23:0]      pick_i;
  logic [23:0]      pick_q;

  logic             magnitude_valid;
  logic [1:0]       magnitude_lane;
  logic [1:0]       magnitude_slot;
  logic [23:0]      magnitude_i;
  logic [23:0]      magnitude_q;

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [1:0][WIDTH-1:0]      pair;

  logic             square_valid;
  logic [1:0]       square_lane;
  logic [1:0]       square_slot;
  logic [1:0][WIDTH-1:0] square_pair;

  logic             sum_valid;
  logic [1:0]       sum_lane;
  logic [1:0]       sum_slot;
  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] shifted;

  assign capture = acc_valid && acc_last;

  // capture banks, one per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [BIN_ENGINES-1:0][23:0] bank_i;
    logic [BIN_ENGINES-1:0][23:0] bank_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(capture && (acc_lane == 2'(lane))),
      .scan_en(scan_en),
      .gclk(lane_clk[lane])
    );

    for (genvar slot = 0; slot < BIN_ENGINES; slot++) begin : g_slot
      always_ff @(posedge lane_clk[lane]) begin
        bank_i[slot] <= acc_i[slot][43:20];
        bank_q[slot] <= acc_q[slot][43:20];
      end
    end

    assign held_i[lane] = bank_i;
    assign held_q[lane] = bank_q;
  end

  // collection of one dwell end
  // the lanes' last samples come in consecutive cycles in lane order, so a lane that has not arrived by its
  // slot is inactive, and window_left counts the slots still to come after the latest capture
  assign window_open = capture || (window_left != 2'd0);
  assign walk_valid = (pending != 4'd0);
  assign walk_lane_done = (walk_slot == 2'(BIN_ENGINES - 1));

  always_comb begin
    walk_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (pending[lane]) begin
        walk_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_left <= 2'd0;
      job_active <= 1'b0;
      pending <= 4'd0;
      walk_slot <= 2'd0;
      pwr_done <= 1'b0;
    end else begin
      if (capture) begin
        window_left <= 2'd3 - acc_lane;
      end else if (window_left != 2'd0) begin
        window_left <= window_left - 2'd1;
      end

      if (walk_valid && walk_lane_done) begin
        pending[walk_lane] <= 1'b0;
      end
      if (capture) begin
        pending[acc_lane] <= 1'b1;
      end

      if (walk_valid) begin
        walk_slot <= walk_lane_done ? 2'd0 : walk_slot + 2'd1;
      end

      pwr_done <= job_active && !pwr_done && !window_open && !walk_valid && !magnitude_valid && !square_valid && !sum_valid;
      if (capture) begin
        job_active <= 1'b1;
      end else if (pwr_done) begin
        job_active <= 1'b0;
      end
    end
  end

  // operand select and magnitude
  assign lane_held_i = held_i[walk_lane];
  assign lane_held_q = held_q[walk_lane];

  always_comb begin
    pick_i = lane_held_i[0];
    pick_q = lane_held_q[0];
    for (int slot = 1; slot < BIN_ENGINES; slot++) begin
      if (walk_slot == 2'(slot)) begin
        pick_i = lane_held_i[slot];
        pick_q = lane_held_q[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_lane <= walk_lane;
    magnitude_slot <= walk_slot;
    magnitude_i <= pick_i[23] ? -pick_i : pick_i;
    magnitude_q <= pick_q[23] ? -pick_q : pick_q;
  end

  // squares in carry-save form
  assign rows = {square_rows(magnitude_q), square_rows(magnitude_i)};
  assign pair = compress(rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_lane <= magnitude_lane;
    square_slot <= magnitude_slot;
    square_pair <= pair;
  end

  // sum of squares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_lane <= square_lane;
    sum_slot <= square_slot;
    sum <= square_pair[0] + square_pair[1];
  end

  // scale, saturate and write
  assign shifted = sum >> power_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_valid <= 1'b0;
      pos_csb0_n <= 1'b1;
      neg_csb0_n <= 1'b1;
    end else begin
      pwr_valid <= sum_valid;
      pos_csb0_n <= !(sum_valid && !pwr_polarity);
      neg_csb0_n <= !(sum_valid && pwr_polarity);
    end
  end

  always_ff @(posedge clk) begin
    addr0 <= {pwr_update, sum_lane, sum_slot};
    din0 <= (shifted[WIDTH-1:32] != '0) ? 32'hffff_ffff : shifted[31:0];
  end

  assign web0_n = 1'b0;
  assign pwr_lane = addr0[3:2];
  assign pwr_slot = addr0[1:0];
  assign pwr_value = din0;

endmodule
