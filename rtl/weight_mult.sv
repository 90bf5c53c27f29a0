module weight_mult (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0][9:0] weight_i,
  input  logic [7:0][9:0] weight_q,
  input  logic [7:0]      dither_up_i,
  input  logic [7:0]      dither_up_q,
  input  logic [5:0]      dither_amp,
  input  logic [239:0]    vec_data,
  input  logic            vec_valid,
  input  logic            vec_load,
  output logic [95:0]     prod_data,
  output logic            prod_valid,
  output logic            prod_group
);

  localparam int WIDTH = 26;
  localparam int ROWS = 11;

  // radix-4 booth digits {negative, two, one} of a weight
  function automatic logic [4:0][2:0] booth_digits(input logic [9:0] weight);
    logic [10:0] padded;
    logic high;
    logic middle;
    logic low;
    padded = {weight, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      high = padded[2 * digit + 2];
      middle = padded[2 * digit + 1];
      low = padded[2 * digit];
      booth_digits[digit] = {high, (high & ~middle & ~low) | (~high & middle & low), middle ^ low};
    end
  endfunction

  // negating every digit negates the weight
  function automatic logic [4:0][2:0] negate_digits(input logic [4:0][2:0] digits);
    logic [2:0] code;
    for (int digit = 0; digit < 5; digit++) begin
      code = digits[digit];
      negate_digits[digit] = {~code[2], code[1:0]};
    end
  endfunction

  // rows of a booth product
  // every row is a 16-bit signed term with its sign bit inverted, which adds 2^(15+2j) to row j, and the
  // correction row takes these offsets off again for both products
  // a negative digit takes the complement of the term, and the missing +1 goes in the free low bits of the next
  // row, or in the correction row after the last digit
  function automatic logic [4:0][WIDTH-1:0] booth_rows(input logic [4:0][2:0] digits, input logic [14:0] multiplicand);
    logic [15:0] single;
    logic [15:0] double;
    logic [15:0] term;
    logic [WIDTH-1:0] row;
    logic previous_negative;
    logic [2:0] code;
    single = {multiplicand[14], multiplicand};
    double = {multiplicand, 1'b0};
    previous_negative = 1'b0;
    for (int digit = 0; digit < 5; digit++) begin
      code = digits[digit];
      term = ({16{code[0]}} & single) | ({16{code[1]}} & double);
      term = term ^ {16{code[2]}};
      row = WIDTH'({~term[15], term[14:0]}) << (2 * digit);
      if (digit > 0) begin
        row[2 * digit - 2] = previous_negative;
      end
      booth_rows[digit] = row;
      previous_negative = code[2];
    end
  endfunction

  // the correction row also adds the rounding half (2^10)
  function automatic logic [WIDTH-1:0] correction_row(input logic [4:0][2:0] first, input logic [4:0][2:0] second,
                                                       input logic second_inverted);
    logic [WIDTH-1:0] offset;
    logic first_negative;
    logic second_negative;
    first_negative = first[4][2];
    second_negative = second[4][2] ^ second_inverted;
    offset = WIDTH'(1) << 10;
    for (int digit = 0; digit < 5; digit++) begin
      offset = offset - (WIDTH'(2) << (15 + 2 * digit));
    end
    correction_row = offset + (WIDTH'({first_negative & second_negative, first_negative ^ second_negative}) << 8);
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

  logic [7:0][9:0]  transport_i;
  logic [7:0][9:0]  transport_q;
  logic [7:0]       transport_up_i;
  logic [7:0]       transport_up_q;
  logic [5:0]       transport_amp;
  logic [7:0][9:0]  effective_i;
  logic [7:0][9:0]  effective_q;
  logic [7:0][9:0]  column_i;
  logic [7:0][9:0]  column_q;
  logic [7:0][9:0]  multiplier_i;
  logic [7:0][9:0]  multiplier_q;
  logic             group_b;
  logic             operand_enable;
  logic             operand_valid;
  logic             operand_group;
  logic [3:0][14:0] select_i;
  logic [3:0][14:0] select_q;
  logic [3:0][9:0]  select_weight_i;
  logic [3:0][9:0]  select_weight_q;
  logic [3:0][14:0] operand_i;
  logic [3:0][14:0] operand_q;
  logic [3:0][4:0][2:0] digits_i;
  logic [3:0][4:0][2:0] digits_q;
  logic [3:0][ROWS-1:0][WIDTH-1:0] real_rows;
  logic [3:0][ROWS-1:0][WIDTH-1:0] imag_rows;
  logic [3:0][1:0][WIDTH-1:0] real_pair;
  logic [3:0][1:0][WIDTH-1:0] imag_pair;
  logic [3:0][1:0][WIDTH-1:0] product_i;
  logic [3:0][1:0][WIDTH-1:0] product_q;
  logic             gclk_weight;
  logic             gclk_operand;
  logic             gclk_product;

  // transport, first stage
  always_ff @(posedge clk) begin
    transport_i <= weight_i;
    transport_q <= weight_q;
    transport_up_i <= dither_up_i;
    transport_up_q <= dither_up_q;
    transport_amp <= dither_amp;
  end

  // dithered weights saturate at the 10-bit rails
  function automatic logic [9:0] dithered(input logic [9:0] weight, input logic up, input logic [5:0] amp);
    logic signed [10:0] sum;
    sum = 11'(signed'(weight));
    if (up) begin
      sum = sum + 11'(amp);
    end else begin
      sum = sum - 11'(amp);
    end
    if (sum > 11'sd511) begin
      return 10'h1ff;
    end else if (sum < -11'sd512) begin
      return 10'h200;
    end else begin
      return sum[9:0];
    end
  endfunction

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      effective_i[p] = dithered(transport_i[p], transport_up_i[p], transport_amp);
      effective_q[p] = dithered(transport_q[p], transport_up_q[p], transport_amp);
    end
  end

  // transport, second stage
  always_ff @(posedge clk) begin
    column_i <= effective_i;
    column_q <= effective_q;
  end

  // the weight register loads with the vector, so both groups of one vector use one set
  clock_gate u_gate_weight (
    .clk(clk),
    .enable(vec_load),
    .scan_en(scan_en),
    .gclk(gclk_weight)
  );

  always_ff @(posedge gclk_weight) begin
    multiplier_i <= column_i;
    multiplier_q <= column_q;
  end

  // group A in the vec_valid cycle, group B in the next
  assign operand_enable = vec_valid || group_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_b <= 1'b0;
      operand_valid <= 1'b0;
      operand_group <= 1'b0;
      prod_valid <= 1'b0;
      prod_group <= 1'b0;
    end else begin
      group_b <= vec_valid;
      operand_valid <= operand_enable;
      operand_group <= group_b;
      prod_valid <= operand_valid;
      prod_group <= operand_group;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (group_b) begin
        select_i[m] = vec_data[30*(m+4)+15 +: 15];
        select_q[m] = vec_data[30*(m+4) +: 15];
        select_weight_i[m] = multiplier_i[m+4];
        select_weight_q[m] = multiplier_q[m+4];
      end else begin
        select_i[m] = vec_data[30*m+15 +: 15];
        select_q[m] = vec_data[30*m +: 15];
        select_weight_i[m] = multiplier_i[m];
        select_weight_q[m] = multiplier_q[m];
      end
    end
  end

  // operands of the four multipliers, one group per cycle
  clock_gate u_gate_operand (
    .clk(clk),
    .enable(operand_enable),
    .scan_en(scan_en),
    .gclk(gclk_operand)
  );

  always_ff @(posedge gclk_operand) begin
    operand_i <= select_i;
    operand_q <= select_q;
    for (int m = 0; m < 4; m++) begin
      digits_i[m] <= booth_digits(select_weight_i[m]);
      digits_q[m] <= booth_digits(select_weight_q[m]);
    end
  end

  // complex products in carry-save form, re = aI eI - aQ eQ and im = aI eQ + aQ eI
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      real_rows[m] = {correction_row(digits_i[m], digits_q[m], 1'b1), booth_rows(negate_digits(digits_q[m]), operand_q[m]), booth_rows(digits_i[m], operand_i[m])};
      imag_rows[m] = {correction_row(digits_q[m], digits_i[m], 1'b0), booth_rows(digits_i[m], operand_q[m]), booth_rows(digits_q[m], operand_i[m])};
      real_pair[m] = compress(real_rows[m]);
      imag_pair[m] = compress(imag_rows[m]);
    end
  end

  clock_gate u_gate_product (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gclk(gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    product_i <= real_pair;
    product_q <= imag_pair;
  end

  // sum of the carry-save pair, already offset by half an output step, then the floor at bit 11 and
  // saturation to 12 bits
  function automatic logic [11:0] scaled(input logic [1:0][WIDTH-1:0] pair);
    logic signed [WIDTH-1:0] value;
    logic signed [WIDTH-12:0] rounded;
    value = signed'(pair[0] + pair[1]);
    rounded = value[WIDTH-1:11];
    if (rounded > 15'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -15'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // dac_out registers the scaled results
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      prod_data[24*m+12 +: 12] = scaled(product_i[m]);
      prod_data[24*m +: 12] = scaled(product_q[m]);
    end
  end

endmodule
