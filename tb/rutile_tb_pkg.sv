package rutile_tb_pkg;

  // register map
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0004;
  localparam logic [15:0] ADDR_DITHER     = 16'h0008;
  localparam logic [15:0] ADDR_SETTLE     = 16'h000C;
  localparam logic [15:0] ADDR_STEP       = 16'h0010;
  localparam logic [15:0] ADDR_POWER      = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0018;
  localparam logic [15:0] ADDR_STATUS     = 16'h0020;
  localparam logic [15:0] ADDR_ERRORS     = 16'h0024;
  localparam logic [15:0] ADDR_UPDATES    = 16'h0028;
  localparam logic [15:0] ADDR_BIN_INDEX  = 16'h0040;
  localparam logic [15:0] ADDR_WEIGHT_SET = 16'h0080;
  localparam logic [15:0] ADDR_WEIGHT     = 16'h00C0;
  localparam logic [15:0] ADDR_WINDOW     = 16'h1000;
  localparam logic [15:0] ADDR_BIN_POS    = 16'h3000;
  localparam logic [15:0] ADDR_BIN_NEG    = 16'h3400;
  localparam logic [15:0] ADDR_LOG_WEIGHT = 16'h3800;
  localparam logic [15:0] ADDR_LOG_STEP   = 16'h3C00;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h524D5041;

  // ERRORS bits
  localparam int ERR_MARKER = 4;
  localparam int ERR_ALIGN  = 10;

  localparam int BIN_ENGINES   = 1;
  localparam int WEIGHT_TO_DAC = 4;
  localparam int BEAM_TO_DAC   = 8;
  localparam int FRAME         = 4;
  localparam int WINDOW        = 512;
  localparam int UNITY         = 256;

  // reset values of the loop settings, which the runs also write
  localparam int LOOP_DITHER = 4;
  localparam int LOOP_SHIFT  = 21;
  localparam int LOOP_MAX    = 8;
  localparam int LOOP_SETTLE = 64;

  // beam tones and bins
  localparam int TONE_AMPLITUDE = 1000;

  function automatic int beam_bin(int beam);
    return 40 + 56 * beam;
  endfunction

  function automatic int tracked_beam(int lane, int slot);
    int offset[3] = '{1, 4, 6};
    return (lane + offset[slot]) % 8;
  endfunction

  // failure reporting
  int error_count = 0;
  bit stopping = 1'b0;

  function automatic void error(string message);
    if (stopping)
      return;
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= 12) begin
      $display("BENCH FAIL: too many errors");
      stopping = 1'b1;
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    if (stopping)
      return;
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    stopping = 1'b1;
    $finish;
  endfunction

  // deterministic generator, so a run does not depend on how the simulator seeds $urandom
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    repeat (8) void'(next_random());
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(next_random()) / 4294967296.0);
  endfunction

  // arithmetic
  function automatic int saturate(longint value, int bits);
    longint top = (longint'(1) <<< (bits - 1)) - 1;
    longint bottom = -(longint'(1) <<< (bits - 1));
    if (value > top)
      return int'(top);
    if (value < bottom)
      return int'(bottom);
    return int'(value);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int signed_field(logic [31:0] word, int bits);
    logic [31:0] mask = (32'd1 << bits) - 1;
    logic [31:0] value = word & mask;
    if (value[bits - 1])
      return int'(value) - (1 << bits);
    return int'(value);
  endfunction

  function automatic logic [31:0] weight_word(int part_i, int part_q);
    logic [15:0] upper = 16'(part_i);
    logic [15:0] lower = 16'(part_q);
    return {upper, lower};
  endfunction

  // hybrid network
  function automatic void hybrid(input int x_i[8], input int x_q[8], output int y_i[8], output int y_q[8]);
    int a_i[8];
    int a_q[8];
    a_i = x_i;
    a_q = x_q;
    for (int stage = 0; stage < 3; stage++) begin
      int span = 4 >> stage;
      int b_i[8];
      int b_q[8];
      b_i = a_i;
      b_q = a_q;
      for (int a = 0; a < 8; a++) begin
        if ((a & span) == 0) begin
          int b = a + span;
          b_i[a] = a_i[a] - a_q[b];
          b_q[a] = a_q[a] + a_i[b];
          b_i[b] = a_i[b] - a_q[a];
          b_q[b] = a_q[b] + a_i[a];
        end
      end
      a_i = b_i;
      a_q = b_q;
    end
    y_i = a_i;
    y_q = a_q;
  endfunction

  function automatic int round_product(longint value);
    return saturate((value + 1024) >>> 11, 12);
  endfunction

  // effective weights of parts 2p (I) and 2p+1 (Q), with sign bit 1 for +1
  function automatic void effective(input int weight[16], input bit sign[16], input int d, input bit minus,
                                    output int result[16]);
    for (int part = 0; part < 16; part++) begin
      int delta = (sign[part] ^ minus) ? d : -d;
      result[part] = saturate(weight[part] + delta, 10);
    end
  endfunction

  function automatic logic [191:0] transmit(input int path_i[8], input int path_q[8], input int weight[16]);
    logic [191:0] bus = '0;
    for (int p = 0; p < 8; p++) begin
      longint re = longint'(path_i[p]) * weight[2 * p] - longint'(path_q[p]) * weight[2 * p + 1];
      longint im = longint'(path_i[p]) * weight[2 * p + 1] + longint'(path_q[p]) * weight[2 * p];
      bus[24 * p + 12 +: 12] = 12'(round_product(re));
      bus[24 * p +: 12] = 12'(round_product(im));
    end
    return bus;
  endfunction

  function automatic logic [191:0] pack_bus(input int part_i[8], input int part_q[8]);
    logic [191:0] bus = '0;
    for (int p = 0; p < 8; p++) begin
      bus[24 * p + 12 +: 12] = 12'(part_i[p]);
      bus[24 * p +: 12] = 12'(part_q[p]);
    end
    return bus;
  endfunction

  function automatic void unpack_bus(input logic [191:0] bus, output int part_i[8], output int part_q[8]);
    for (int p = 0; p < 8; p++) begin
      part_i[p] = signed_field(32'(bus[24 * p + 12 +: 12]), 12);
      part_q[p] = signed_field(32'(bus[24 * p +: 12]), 12);
    end
  endfunction

  // dither signs
  function automatic void lfsr_advance(input logic [15:0] state, output logic [15:0] next, output bit sign[16]);
    next = state;
    for (int step = 0; step < 16; step++) begin
      bit out = next[0];
      next = next >> 1;
      if (out)
        next ^= 16'hB010;
      sign[step] = out;
    end
  endfunction

  // update rule, with outputs only because Verilator does not copy an inout argument back in every context
  function automatic void update_weights(input int weight[16], input bit sign[16], input longint difference,
                                         input int d, input int shift, input int limit,
                                         input int carry_i, input int carry_q, output int result[16],
                                         output int next_carry_i, output int next_carry_q, output int step[16]);
    longint scaled = difference >>> shift;
    int level = int'((scaled > limit) ? limit : (scaled < -limit) ? -limit : scaled);
    int raw[16];
    int sum_i = carry_i;
    int sum_q = carry_q;
    int mean_i;
    int mean_q;
    for (int part = 0; part < 16; part++)
      raw[part] = sign[part] ? -level : level;
    for (int p = 0; p < 8; p++) begin
      sum_i += raw[2 * p];
      sum_q += raw[2 * p + 1];
    end
    mean_i = sum_i >>> 3;
    mean_q = sum_q >>> 3;
    next_carry_i = sum_i - 8 * mean_i;
    next_carry_q = sum_q - 8 * mean_q;
    for (int p = 0; p < 8; p++) begin
      step[2 * p] = raw[2 * p] - mean_i;
      step[2 * p + 1] = raw[2 * p + 1] - mean_q;
    end
    for (int part = 0; part < 16; part++)
      result[part] = clamp(weight[part] + step[part], -(511 - d), 511 - d);
  endfunction

  // twiddle, built from the quarter-wave tables as the engine builds it
  function automatic void twiddle(input int phase, output longint cosine, output longint sine);
    int quadrant = (phase >> 7) & 3;
    int r = phase & 127;
    longint c = longint'($floor(131071.0 * $cos(2.0 * 3.14159265358979323846 * r / 512.0) + 0.5));
    longint s = longint'($floor(131071.0 * $sin(2.0 * 3.14159265358979323846 * r / 512.0) + 0.5));
    case (quadrant)
      0: begin cosine = c;  sine = s;  end
      1: begin cosine = -s; sine = c;  end
      2: begin cosine = -c; sine = -s; end
      default: begin cosine = s; sine = -c; end
    endcase
  endfunction

  function automatic longint unsigned bin_power(longint acc_i, longint acc_q, int shift);
    longint top_i = acc_i >>> 20;
    longint top_q = acc_q >>> 20;
    longint unsigned power = longint'(top_i * top_i + top_q * top_q) >> shift;
    return (power > 64'hFFFF_FFFF) ? 64'hFFFF_FFFF : power;
  endfunction

endpackage
