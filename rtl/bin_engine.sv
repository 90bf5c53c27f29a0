module bin_engine (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            win_valid,
  input  logic [1:0]      win_lane,
  input  logic            win_start,
  input  logic            win_last,
  input  logic [14:0]     win_new_i,
  input  logic [14:0]     win_new_q,
  input  logic [14:0]     win_old_i,
  input  logic [14:0]     win_old_q,
  input  logic [3:0][8:0] bin_index,
  output logic            acc_valid,
  output logic [1:0]      acc_lane,
  output logic            acc_last,
  output logic [43:0]     acc_i,
  output logic [43:0]     acc_q
);

  localparam int WIDTH = 44;
  localparam int ROWS = 17;

  // radix-4 booth digits {negative, two, one}
  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] multiplier);
    logic [16:0] padded;
    logic high;
    logic middle;
    logic low;
    logic two;
    logic one;
    padded = {multiplier, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      high = padded[2 * digit + 2];
      middle = padded[2 * digit + 1];
      low = padded[2 * digit];
      two = (high & ~middle & ~low) | (~high & middle & low);
      one = middle ^ low;
      booth_digits[digit] = {high, two, one};
    end
  endfunction

  // negating every digit negates the multiplier
  function automatic logic [7:0][2:0] negate_digits(input logic [7:0][2:0] digits);
    logic [2:0] code;
    for (int digit = 0; digit < 8; digit++) begin
      code = digits[digit];
      negate_digits[digit] = {~code[2], code[1:0]};
    end
  endfunction

  // rows of a booth product
  // every row is a 19-bit signed term with its sign bit inverted, which adds 2^(18+2j) to row j, and the
  // correction row takes these offsets off again for both products
  // a negative digit takes the complement of the term, and the missing +1 goes in the free low bits of the next
  // row, or in the correction row after the last digit
  function automatic logic [7:0][WIDTH-1:0] booth_rows(input logic [7:0][2:0] digits, input logic [17:0] multiplicand);
    logic [18:0] single;
    logic [18:0] double;
    logic [2:0] code;
    logic previous_negative;
    logic [18:0] term;
    logic [WIDTH-1:0] row;
    single = {multiplicand[17], multiplicand};
    double = {multiplicand, 1'b0};
    previous_negative = 1'b0;
    for (int digit = 0; digit < 8; digit++) begin
      code = digits[digit];
      term = ({19{code[0]}} & single) | ({19{code[1]}} & double);
      term = term ^ {19{code[2]}};
      row = WIDTH'({~term[18], term[17:0]}) << (2 * digit);
      if (digit > 0) begin
        row[2 * digit - 2] = previous_negative;
      end
      booth_rows[digit] = row;
      previous_negative = code[2];
    end
  endfunction

  function automatic logic [WIDTH-1:0] correction_row(input logic first_negative, input logic second_negative);
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < 8; digit++) begin
      offset = offset - (WIDTH'(2) << (18 + 2 * digit));
    end
    correction_row = offset + (WIDTH'({first_negative & second_negative, first_negative ^ second_negative}) << 14);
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

  logic [3:0]       lane_clk;
  logic [3:0][8:0]  phase;
  logic [3:0][8:0]  bin_step;
  logic [8:0]       use_phase;
  logic [8:0]       use_step;

  logic             diff_valid;
  logic [1:0]       diff_lane;
  logic             diff_start;
  logic             diff_last;
  logic [8:0]       diff_phase;
  logic [15:0]      diff_i;
  logic [15:0]      diff_q;

  logic             twiddle_valid;
  logic [1:0]       twiddle_lane;
  logic             twiddle_start;
  logic             twiddle_last;
  logic [7:0][2:0]  twiddle_digits_i;
  logic [7:0][2:0]  twiddle_digits_q;
  logic [17:0]      cosine;
  logic [17:0]      sine;

  logic [ROWS-1:0][WIDTH-1:0] real_rows;
  logic [ROWS-1:0][WIDTH-1:0] imag_rows;
  logic [1:0][WIDTH-1:0]      real_pair;
  logic [1:0][WIDTH-1:0]      imag_pair;

  logic             product_valid;
  logic [1:0]       product_lane;
  logic             product_start;
  logic             product_last;
  logic [1:0][WIDTH-1:0] product_real;
  logic [1:0][WIDTH-1:0] product_imag;

  logic [3:0][WIDTH-1:0] ring_i;
  logic [3:0][WIDTH-1:0] ring_q;
  logic [WIDTH-1:0] base_i;
  logic [WIDTH-1:0] base_q;

  // phase of each lane
  assign use_phase = win_start ? 9'd0 : phase[win_lane];
  assign use_step = win_start ? bin_index[win_lane] : bin_step[win_lane];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_gate u_gate (
      .clk(clk),
      .enable(win_valid && (win_lane == 2'(lane))),
      .scan_en(scan_en),
      .gclk(lane_clk[lane])
    );

    logic [8:0] next_phase;
    logic [8:0] step;

    always_ff @(posedge lane_clk[lane]) begin
      next_phase <= use_phase + use_step;
      step <= use_step;
    end

    assign phase[lane] = next_phase;
    assign bin_step[lane] = step;
  end

  // difference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    diff_lane <= win_lane;
    diff_start <= win_start;
    diff_last <= win_last;
    diff_phase <= use_phase;
    diff_i <= {win_new_i[14], win_new_i} - {win_old_i[14], win_old_i};
    diff_q <= {win_new_q[14], win_new_q} - {win_old_q[14], win_old_q};
  end

  // twiddle look-up
  twiddle_rom u_twiddle_rom (
    .clk(clk),
    .phase(diff_phase),
    .cosine(cosine),
    .sine(sine)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_valid <= 1'b0;
    end else begin
      twiddle_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_lane <= diff_lane;
    twiddle_start <= diff_start;
    twiddle_last <= diff_last;
    twiddle_digits_i <= booth_digits(diff_i);
    twiddle_digits_q <= booth_digits(diff_q);
  end

  // products in carry-save form
  // re = dI cos + dQ sin and im = dQ cos - dI sin, exact to 44 bits
  assign real_rows = {correction_row(twiddle_digits_i[7][2], twiddle_digits_q[7][2]), booth_rows(twiddle_digits_q, sine), booth_rows(twiddle_digits_i, cosine)};
  assign imag_rows = {correction_row(twiddle_digits_q[7][2], ~twiddle_digits_i[7][2]), booth_rows(negate_digits(twiddle_digits_i), sine), booth_rows(twiddle_digits_q, cosine)};
  assign real_pair = compress(real_rows);
  assign imag_pair = compress(imag_rows);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= twiddle_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_lane <= twiddle_lane;
    product_start <= twiddle_start;
    product_last <= twiddle_last;
    product_real <= real_pair;
    product_imag <= imag_pair;
  end

  // accumulate
  // a lane's state circulates through the four ring registers and meets the lane's next sample at the adder
  // slots without a sample pass the state round unchanged
  assign base_i = product_start ? '0 : ring_i[3];
  assign base_q = product_start ? '0 : ring_q[3];

  always_ff @(posedge clk) begin
    if (product_valid) begin
      ring_i[0] <= base_i + product_real[0] + product_real[1];
      ring_q[0] <= base_q + product_imag[0] + product_imag[1];
    end else begin
      ring_i[0] <= ring_i[3];
      ring_q[0] <= ring_q[3];
    end
    ring_i[3:1] <= ring_i[2:0];
    ring_q[3:1] <= ring_q[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_lane <= product_lane;
    acc_last <= product_last;
  end

  assign acc_i = ring_i[0];
  assign acc_q = ring_q[0];

endmodule
