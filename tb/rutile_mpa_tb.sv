module rutile_mpa_tb;
  import rutile_tb_pkg::*;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 13.02;
  realtime period = 13.02ns;

  localparam realtime RESET_LENGTH = 208.32ns;
  localparam int NEVER = 2147483647;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'h0;
  logic [3:0] rx_clk;

  // ports
  logic [191:0] beam_data = '0;
  logic beam_valid = 1'b0;
  logic [191:0] dac_data;
  logic dac_valid;
  logic [3:0][31:0] lane_data;
  logic [15:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [15:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic irq;
  logic [10:0] scan_out;

  rutile_mpa dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst0_n   (rx_rst_n[0]),
    .rx_rst1_n   (rx_rst_n[1]),
    .rx_rst2_n   (rx_rst_n[2]),
    .rx_rst3_n   (rx_rst_n[3]),
    .beam_data   (beam_data),
    .beam_valid  (beam_valid),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (11'h000),
    .scan_out    (scan_out)
  );

  axi_master u_axi (
    .clk     (cfg_clk),
    .rst_n   (cfg_rst_n),
    .awaddr  (axi_awaddr),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  amp_bank u_bank (
    .core_clk  (core_clk),
    .dac_data  (dac_data),
    .rx_clk    (rx_clk),
    .lane_data (lane_data)
  );

  // one process drives both clocks, so every cfg rising edge is a core rising edge
  bit clocks_on = 1'b0;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  initial begin
    bit cfg_high = 1'b0;
    wait (clocks_on);
    forever begin
      #(period / 2);
      core_clk = 1'b1;
      cfg_high = !cfg_high;
      cfg_clk = cfg_high;
      #(period / 2);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // reset windows, counted in edges of the domain's clock after the port moves
  typedef enum int {RUNNING, MAYBE, HELD} reset_state_e;

  longint core_fall = -100;
  longint core_rise = -90;
  longint cfg_fall = -100;
  longint cfg_rise = -90;

  function automatic reset_state_e window(longint edge_index, longint fall, longint rise);
    if (edge_index < fall)
      return RUNNING;
    if (rise <= fall || edge_index < rise)
      return (edge_index >= fall + 3) ? HELD : MAYBE;
    if (edge_index <= rise + 1)
      return HELD;
    if (edge_index == rise + 2)
      return MAYBE;
    return RUNNING;
  endfunction

  function automatic reset_state_e core_state(longint edge_index);
    return window(edge_index, core_fall, core_rise);
  endfunction

  function automatic reset_state_e cfg_state(longint edge_index);
    return window(edge_index, cfg_fall, cfg_rise);
  endfunction

  // reset drivers, which move the ports between clock edges
  task automatic core_reset_pulse(realtime length);
    @(negedge core_clk);
    #(period / 4);
    core_rst_n = 1'b0;
    core_fall = core_cycle + 1;
    core_rise = core_fall - 1;
    core_reset_seen();
    #(length);
    core_rst_n = 1'b1;
    core_rise = core_cycle + 1;
  endtask

  task automatic cfg_reset_pulse(realtime length);
    @(negedge core_clk);
    #(period / 4);
    cfg_rst_n = 1'b0;
    cfg_fall = cfg_cycle + 1;
    cfg_rise = cfg_fall - 1;
    cfg_reset_seen();
    #(length);
    cfg_rst_n = 1'b1;
    cfg_rise = cfg_cycle + 1;
  endtask

  task automatic rx_reset_pulse(int lane, realtime length);
    rx_rst_n[lane] = 1'b0;
    lane_restarted(lane);
    #(length);
    rx_rst_n[lane] = 1'b1;
  endtask

  // no handshake, response or interrupt while the cfg side is held in reset
  always @(negedge cfg_clk) begin
    #(period / 2);
    if (clocks_on && cfg_state(cfg_cycle) == HELD
        && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq} !== 6'b000000)
      error($sformatf("AXI ready, valid or irq high during the cfg reset (%b)",
                      {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq}));
  end

  // beam source

  typedef enum int {BEAM_OFF, BEAM_TONE} beam_mode_e;

  typedef struct packed {
    longint due;
    bit optional;
    logic [239:0] path;
  } dac_entry_t;

  beam_mode_e beam_mode = BEAM_OFF;
  bit beam_parity = 1'b0;
  int beam_extra = 0;
  int beam_skip = 0;
  real tone_phase[8];
  int tone_i[8][1024];
  int tone_q[8][1024];
  dac_entry_t dac_queue[$];
  longint last_accept = -10;

  function automatic void build_tones();
    for (int b = 0; b < 8; b++) begin
      tone_phase[b] = random_real(0.0, 6.283185307179586);
      for (int m = 0; m < 1024; m++) begin
        real angle = 6.283185307179586 * beam_bin(b) * m / 1024.0 + tone_phase[b];
        tone_i[b][m] = int'($floor(TONE_AMPLITUDE * $cos(angle) + 0.5));
        tone_q[b][m] = int'($floor(TONE_AMPLITUDE * $sin(angle) + 0.5));
      end
    end
  endfunction

  function automatic logic [191:0] tone_vector(longint vector_index);
    int part_i[8];
    int part_q[8];
    for (int b = 0; b < 8; b++) begin
      part_i[b] = tone_i[b][int'(vector_index % 1024)];
      part_q[b] = tone_q[b][int'(vector_index % 1024)];
    end
    return pack_bus(part_i, part_q);
  endfunction

  function automatic logic [239:0] network_output(logic [191:0] bus);
    int x_i[8];
    int x_q[8];
    int y_i[8];
    int y_q[8];
    logic [239:0] packed_path = '0;
    unpack_bus(bus, x_i, x_q);
    hybrid(x_i, x_q, y_i, y_q);
    for (int p = 0; p < 8; p++) begin
      packed_path[30 * p + 15 +: 15] = 15'(y_i[p]);
      packed_path[30 * p +: 15] = 15'(y_q[p]);
    end
    return packed_path;
  endfunction

  always @(negedge core_clk) begin
    automatic longint next_edge = core_cycle + 1;
    automatic bit valid = 1'b0;
    automatic logic [191:0] data = beam_data;
    if (beam_mode != BEAM_OFF) begin
      valid = (next_edge[0] == beam_parity);
      if (beam_skip > 0 && valid) begin
        valid = 1'b0;
        beam_skip--;
      end else if (beam_extra > 0 && !valid && last_accept == core_cycle) begin
        valid = 1'b1;
        beam_extra--;
      end
      if (valid)
        data = tone_vector(next_edge / 2);
      else
        data = next_random() % 2 ? {6{next_random()}} : data;
    end
    beam_valid <= valid;
    beam_data <= data;

    if (valid) begin
      automatic reset_state_e state = core_state(next_edge);
      if (state != HELD && last_accept != core_cycle) begin
        dac_entry_t entry;
        entry.due = core_cycle + BEAM_TO_DAC;
        entry.optional = (state == MAYBE);
        entry.path = network_output(data);
        dac_queue.push_back(entry);
        if (state == RUNNING)
          last_accept = next_edge;
      end
    end
  end

  // weight states seen at the DAC pins

  typedef enum int {STATE_OFF, STATE_PLUS, STATE_MINUS, STATE_LOAD} state_kind_e;

  typedef struct {
    state_kind_e kind;
    int weight[16];
    bit skippable;
  } weight_state_t;

  weight_state_t current;
  weight_state_t pending[$];

  longint dac_vectors = 0;
  longint window_start = 64'h7FFF_FFFF_FFFF;
  longint window_end = 64'h7FFF_FFFF_FFFF;
  longint window_vectors = 0;
  logic [191:0] last_dac = '0;
  bit last_running = 1'b0;

  function automatic void set_current(state_kind_e kind, int weight[16]);
    current.kind = kind;
    current.weight = weight;
    current.skippable = 1'b0;
  endfunction

  function automatic void push_state(state_kind_e kind, int weight[16]);
    weight_state_t entry;
    if ((pending.size() == 0 && current.weight == weight) || (pending.size() > 0 && pending[$].weight == weight))
      return;
    entry.kind = kind;
    entry.weight = weight;
    entry.skippable = 1'b0;
    pending.push_back(entry);
  endfunction

  function automatic string show_weights(int weight[16]);
    string text = "";
    for (int part = 0; part < 16; part++)
      text = {text, $sformatf(" %0d", weight[part])};
    return text;
  endfunction

  function automatic void check_vector(dac_entry_t entry, logic [191:0] seen, realtime edge_time);
    int path_i[8];
    int path_q[8];
    int found = -1;
    for (int p = 0; p < 8; p++) begin
      path_i[p] = signed_field(32'(entry.path[30 * p + 15 +: 15]), 15);
      path_q[p] = signed_field(32'(entry.path[30 * p +: 15]), 15);
    end
    if (transmit(path_i, path_q, current.weight) == seen)
      return;
    for (int j = 0; j < pending.size(); j++) begin
      if (transmit(path_i, path_q, pending[j].weight) == seen) begin
        found = j;
        break;
      end
      if (!pending[j].skippable)
        break;
    end
    if (found >= 0) begin
      weight_state_t next = pending[found];
      repeat (found + 1)
        void'(pending.pop_front());
      current = next;
      state_seen(next.kind, edge_time);
      return;
    end
    if (try_start(path_i, path_q, seen, edge_time))
      return;
    error($sformatf("DAC vector 0x%048h matches no expected weights: it shows about%s, expected%s%s", seen,
                    apparent_text(path_i, path_q, seen), show_weights(current.weight),
                    (pending.size() > 0) ? {" or", show_weights(pending[0].weight)} : ""));
  endfunction

  // weights that would give the vector seen, for the report
  function automatic void apparent(input int path_i[8], input int path_q[8], input logic [191:0] seen,
                                   output int result[16]);
    int out_i[8];
    int out_q[8];
    unpack_bus(seen, out_i, out_q);
    for (int p = 0; p < 8; p++) begin
      real magnitude = real'(path_i[p]) * path_i[p] + real'(path_q[p]) * path_q[p];
      if (magnitude == 0.0)
        magnitude = 1.0;
      result[2 * p] = int'($floor(2048.0 * (real'(out_i[p]) * path_i[p] + real'(out_q[p]) * path_q[p]) / magnitude + 0.5));
      result[2 * p + 1] = int'($floor(2048.0 * (real'(out_q[p]) * path_i[p] - real'(out_i[p]) * path_q[p]) / magnitude + 0.5));
    end
  endfunction

  function automatic string apparent_text(input int path_i[8], input int path_q[8], input logic [191:0] seen);
    int result[16];
    apparent(path_i, path_q, seen, result);
    return show_weights(result);
  endfunction

  always @(negedge core_clk) begin
    automatic longint k = core_cycle;
    automatic reset_state_e state = core_state(k);
    automatic realtime edge_time = $realtime - period / 2;
    if (clocks_on && k > 2) begin
      if (state == HELD && (dac_valid !== 1'b0 || dac_data !== '0))
        error($sformatf("dac_valid %b dac_data 0x%048h during core reset", dac_valid, dac_data));
      if (state == HELD) begin
        dac_queue.delete();
        if (!model_in_reset)
          model_core_reset();
      end

      while (dac_queue.size() > 0 && dac_queue[0].due < k) begin
        if (!dac_queue[0].optional)
          error($sformatf("no DAC vector at cycle %0d for the beam vector accepted 8 cycles earlier", dac_queue[0].due));
        void'(dac_queue.pop_front());
      end

      if (dac_valid === 1'b1) begin
        dac_vectors++;
        if (k >= window_start && k < window_end)
          window_vectors++;
        if (dac_queue.size() > 0 && dac_queue[0].due == k) begin
          if (state == RUNNING)
            check_vector(dac_queue[0], dac_data, edge_time);
          void'(dac_queue.pop_front());
        end else if (state == RUNNING) begin
          error($sformatf("dac_valid without a beam vector 8 cycles earlier (cycle %0d)", k));
        end
      end else begin
        if (dac_valid !== 1'b0)
          error($sformatf("dac_valid is %b", dac_valid));
        if (dac_queue.size() > 0 && dac_queue[0].due == k) begin
          if (!dac_queue[0].optional)
            error($sformatf("no DAC vector at cycle %0d for the beam vector accepted 8 cycles earlier", k));
          void'(dac_queue.pop_front());
        end
        if (state == RUNNING && last_running && dac_data !== last_dac)
          error("dac_data changed without dac_valid");
      end
      last_dac = dac_data;
      last_running = (state == RUNNING);
    end
  end

  // configuration as written, and as the core will sample it

  bit cfg_run;
  bit cfg_load;
  logic [3:0] cfg_lanes;
  int cfg_dither;
  int cfg_settle;
  int cfg_shift;
  int cfg_max;
  int cfg_power_shift;
  logic [10:0] cfg_irq_enable;
  int cfg_bins[4][4];
  int cfg_weight_set[16];

  function automatic void cfg_defaults();
    cfg_run = 1'b0;
    cfg_load = 1'b0;
    cfg_lanes = 4'hF;
    cfg_dither = LOOP_DITHER;
    cfg_settle = LOOP_SETTLE;
    cfg_shift = LOOP_SHIFT;
    cfg_max = LOOP_MAX;
    cfg_power_shift = 0;
    cfg_irq_enable = '0;
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 4; s++)
        cfg_bins[l][s] = 0;
    for (int p = 0; p < 8; p++) begin
      cfg_weight_set[2 * p] = UNITY;
      cfg_weight_set[2 * p + 1] = 0;
    end
  endfunction

  function automatic logic [31:0] cfg_expected(logic [15:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return {24'h0, cfg_lanes, 2'b00, cfg_load, cfg_run};
      ADDR_DITHER: return 32'(cfg_dither);
      ADDR_SETTLE: return 32'(cfg_settle);
      ADDR_STEP: return {16'h0, 8'(cfg_max), 2'b00, 6'(cfg_shift)};
      ADDR_POWER: return 32'(cfg_power_shift);
      ADDR_IRQ_ENABLE: return 32'(cfg_irq_enable);
      default: begin
        if (address >= ADDR_BIN_INDEX && address < ADDR_WEIGHT_SET) begin
          int index = (address - ADDR_BIN_INDEX) / 4;
          return 32'(cfg_bins[index / 4][index % 4]);
        end
        if (address >= ADDR_WEIGHT_SET && address < ADDR_WEIGHT_SET + 32) begin
          int p = (address - ADDR_WEIGHT_SET) / 4;
          return weight_word(cfg_weight_set[2 * p], cfg_weight_set[2 * p + 1]);
        end
        return 32'hDEAD_BEEF;
      end
    endcase
  endfunction

  function automatic bit is_cfg_register(logic [15:0] address);
    return address <= ADDR_IRQ_ENABLE || (address >= ADDR_BIN_INDEX && address < ADDR_WEIGHT_SET + 32);
  endfunction

  // nulling loop model

  typedef enum int {LOOP_OFF, LOOP_PLUS, LOOP_MINUS} loop_phase_e;

  int weight[16];
  int carry_i = 0;
  int carry_q = 0;
  logic [15:0] lfsr = 16'hACE1;
  int updates = 0;
  loop_phase_e loop_phase = LOOP_OFF;
  bit placed = 1'b0;
  bit minus_pushed = 1'b0;
  longint start_frame = 0;
  longint alignment_frame = 0;
  bit sign[16];
  int start_slack = 0;
  bit model_in_reset = 1'b0;

  // settings of the running pair
  int pair_dither;
  int pair_settle;
  int pair_shift;
  int pair_max;
  int pair_power_shift;
  logic [3:0] active = 4'hF;
  int bins_used[4][3];
  longint fill_start[4];
  bit fill_pending = 1'b0;

  // alignment epoch and the frame reference at the DAC
  bit lanes_aligned = 1'b0;
  bit reference_valid = 1'b0;
  longint reference_frame = 0;
  longint reference_cycle = 0;
  longint start_cycle = 0;
  bit first_minus = 1'b0;
  longint last_end = 0;
  bit latency_armed = 1'b0;

  // results
  longint unsigned power_plus[4][3];
  longint unsigned power_minus[4][3];
  longint unsigned expect_bin_pos[16][4][3];
  longint unsigned expect_bin_neg[16][4][3];
  logic [31:0] expect_log_weight[32][8];
  logic [31:0] expect_log_step[32][8];
  real leakage[$];
  real wanted[$][4];
  real latency[$];
  int sum_reference_i = 8 * UNITY;
  int sum_reference_q = 0;
  bit limit_reached = 1'b0;

  function automatic void model_core_reset();
    model_in_reset = 1'b1;
    for (int p = 0; p < 8; p++) begin
      weight[2 * p] = UNITY;
      weight[2 * p + 1] = 0;
    end
    carry_i = 0;
    carry_q = 0;
    lfsr = 16'hACE1;
    updates = 0;
    loop_phase = LOOP_OFF;
    placed = 1'b0;
    lanes_aligned = 1'b0;
    reference_valid = 1'b0;
    latency_armed = 1'b0;
    sum_reference_i = 8 * UNITY;
    sum_reference_q = 0;
    pending.delete();
    set_current(STATE_OFF, weight);
  endfunction

  function automatic void model_stop(bit alignment_lost);
    if (loop_phase != LOOP_OFF) begin
      foreach (pending[j])
        pending[j].skippable = 1'b1;
      push_state(STATE_OFF, weight);
      loop_phase = LOOP_OFF;
      placed = 1'b0;
      latency_armed = 1'b0;
    end
    if (alignment_lost) begin
      lanes_aligned = 1'b0;
      reference_valid = 1'b0;
    end
  endfunction

  function automatic void core_reset_seen();
    model_in_reset = 1'b0;
    foreach (dac_queue[j])
      dac_queue[j].optional = 1'b1;
  endfunction

  function automatic void cfg_reset_seen();
    cfg_defaults();
    model_stop(1'b0);
  endfunction

  function automatic void lane_restarted(int lane);
    if (active[lane] && lanes_aligned)
      model_stop(1'b1);
  endfunction

  function automatic realtime latest_launch(longint m);
    realtime latest = 0;
    for (int l = 0; l < 4; l++)
      if (active[l] && u_bank.launch_time[l][m % u_bank.HISTORY] > latest)
        latest = u_bank.launch_time[l][m % u_bank.HISTORY];
    return latest;
  endfunction

  function automatic longint lowest_launched();
    longint lowest = 64'h7FFF_FFFF_FFFF;
    for (int l = 0; l < 4; l++)
      if (active[l] && u_bank.launched[l] < lowest)
        lowest = u_bank.launched[l];
    return lowest;
  endfunction

  // accumulator of the modulated sliding DFT over the window ending at sample last
  function automatic void bin_sum(input int lane, input int bin, input longint first, input longint last,
                                  input longint phase_origin, output longint acc_i, output longint acc_q);
    acc_i = 0;
    acc_q = 0;
    for (longint m = first; m <= last; m++) begin
      longint cosine;
      longint sine;
      longint x_i = u_bank.word_i[lane][m % u_bank.HISTORY];
      longint x_q = u_bank.word_q[lane][m % u_bank.HISTORY];
      twiddle(int'((bin * (m - phase_origin)) % WINDOW), cosine, sine);
      acc_i += x_i * cosine + x_q * sine;
      acc_q += x_q * cosine - x_i * sine;
    end
  endfunction

  function automatic void dwell_powers(input longint last, output longint unsigned power[4][3]);
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 3; s++)
        power[l][s] = 0;
    for (int l = 0; l < 4; l++) begin
      if (active[l]) begin
        longint first = last - (WINDOW - 1);
        if (first < fill_start[l])
          first = fill_start[l];
        for (int s = 0; s < BIN_ENGINES; s++) begin
          longint acc_i;
          longint acc_q;
          bin_sum(l, bins_used[l][s], first, last, fill_start[l], acc_i, acc_q);
          power[l][s] = bin_power(acc_i, acc_q, pair_power_shift);
        end
      end
    end
  endfunction

  function automatic void wanted_levels(input longint last, output real level[4]);
    for (int l = 0; l < 4; l++) begin
      longint acc_i;
      longint acc_q;
      bin_sum(l, beam_bin(l), last - (WINDOW - 1), last, 0, acc_i, acc_q);
      level[l] = real'(acc_i) * real'(acc_i) + real'(acc_q) * real'(acc_q);
    end
  endfunction

  function automatic void sample_settings();
    pair_dither = cfg_dither;
    pair_settle = cfg_settle;
    pair_shift = cfg_shift;
    pair_max = cfg_max;
    pair_power_shift = cfg_power_shift;
  endfunction

  function automatic bit bins_changed();
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < BIN_ENGINES; s++)
        if (bins_used[l][s] != cfg_bins[l][s])
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_bins(longint frame);
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 3; s++)
        bins_used[l][s] = (s < BIN_ENGINES) ? cfg_bins[l][s] : 0;
      fill_start[l] = frame;
    end
  endfunction

  function automatic void dithered(input bit minus, output int result[16]);
    effective(weight, sign, pair_dither, minus, result);
  endfunction

  // the loop starts when the DAC first shows dithered weights
  function automatic bit try_start(input int path_i[8], input int path_q[8], input logic [191:0] seen,
                                   input realtime edge_time);
    logic [15:0] state = lfsr;
    if (!cfg_run || loop_phase != LOOP_OFF || pending.size() > 0)
      return 1'b0;
    for (int draw = 0; draw <= start_slack; draw++) begin
      bit candidate[16];
      int result[16];
      lfsr_advance(state, state, candidate);
      effective(weight, candidate, cfg_dither, 1'b0, result);
      if (transmit(path_i, path_q, result) == seen) begin
        lfsr = state;
        sign = candidate;
        start_slack = 0;
        loop_started(result, edge_time);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void loop_started(int result[16], realtime edge_time);
    longint k = core_cycle;
    sample_settings();
    set_current(STATE_PLUS, result);
    loop_phase = LOOP_PLUS;
    minus_pushed = 1'b0;
    latency_armed = 1'b0;
    if (!lanes_aligned) begin
      longint frame = -1;
      realtime distance = 0;
      active = cfg_lanes;
      for (longint m = (lowest_launched() / WINDOW) * WINDOW; m >= 0 && m > lowest_launched() - 4 * WINDOW; m -= WINDOW) begin
        if (latest_launch(m) < edge_time) begin
          frame = m;
          distance = edge_time - latest_launch(m);
          break;
        end
      end
      if (frame < 0 || distance > 60 * period) begin
        error($sformatf("loop started %0.1f cycles after the nearest marker launch, not at an alignment", distance / period));
        return;
      end
      lanes_aligned = 1'b1;
      reference_valid = 1'b0;
      placed = 1'b1;
      start_frame = frame + 1;
      alignment_frame = frame;
      start_cycle = k;
      first_minus = 1'b1;
      take_bins(frame);
      $display("note %0.1f ns: loop started at alignment frame %0d, %0.1f cycles after the marker launch on the latest lane",
               $realtime, frame, distance / period);
    end else begin
      placed = 1'b0;
      first_minus = 1'b0;
      fill_pending = bins_changed();
      if (cfg_lanes != active)
        error("lane set changed while aligned: the bench does not model that realignment");
      begin
        int minus[16];
        dithered(1'b1, minus);
        push_state(STATE_MINUS, minus);
        minus_pushed = 1'b1;
      end
      $display("note %0.1f ns: loop started while aligned", $realtime);
    end
  endfunction

  function automatic void state_seen(state_kind_e kind, realtime edge_time);
    longint k = core_cycle;
    if (kind == STATE_MINUS) begin
      longint frame;
      if (!placed) begin
        longint offset;
        if (!reference_valid) begin
          error("minus dwell after a start while aligned, with no earlier dwell to place it");
          return;
        end
        offset = k - reference_cycle;
        frame = reference_frame + (offset + 2) / FRAME;
        if (offset - FRAME * (frame - reference_frame) > 1 || offset - FRAME * (frame - reference_frame) < -1)
          error($sformatf("minus dwell at cycle %0d falls between frames", k));
        start_frame = frame - pair_settle - WINDOW;
        placed = 1'b1;
        if (fill_pending)
          take_bins(start_frame);
        fill_pending = 1'b0;
      end else begin
        frame = start_frame + pair_settle + WINDOW;
        if (first_minus) begin
          longint gap = k - start_cycle - FRAME * (pair_settle + WINDOW);
          if (gap > 3 || gap < -3)
            error($sformatf("first minus dwell %0d cycles off the settle + 512 frames after the start", gap));
        end else if (reference_valid) begin
          longint gap = k - reference_cycle - FRAME * (frame - reference_frame);
          if (gap > 1 || gap < -1)
            error($sformatf("minus dwell %0d cycles off its frame (dwell length)", gap));
        end
      end
      first_minus = 1'b0;
      reference_valid = 1'b1;
      reference_frame = frame;
      reference_cycle = k;
    end
    if (kind == STATE_PLUS && latency_armed) begin
      real cycles = (edge_time - latest_launch(last_end)) / period - WEIGHT_TO_DAC;
      latency.push_back(cycles);
      latency_armed = 1'b0;
    end
  endfunction

  // dwell boundaries follow the lane launches, ahead of the block
  always @(negedge core_clk) begin
    if (loop_phase != LOOP_OFF && placed) begin
      automatic longint lowest = lowest_launched();
      automatic longint minus_frame = start_frame + pair_settle + WINDOW;
      automatic longint end_frame = minus_frame + pair_settle + WINDOW - 1;
      if (loop_phase == LOOP_PLUS && lowest >= minus_frame + 1) begin
        real level[4];
        dwell_powers(minus_frame - 1, power_plus);
        wanted_levels(minus_frame - 1, level);
        wanted.push_back(level);
        if (!minus_pushed) begin
          int minus[16];
          dithered(1'b1, minus);
          push_state(STATE_MINUS, minus);
        end
        minus_pushed = 1'b0;
        loop_phase = LOOP_MINUS;
      end else if (loop_phase == LOOP_MINUS && lowest >= end_frame + 1) begin
        dwell_powers(end_frame, power_minus);
        finish_update(end_frame);
      end
    end
  end

  function automatic void finish_update(longint end_frame);
    longint difference = 0;
    real total = 0;
    int step[16];
    int plus[16];
    int slot = updates % 32;
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < BIN_ENGINES; s++) begin
        if (active[l]) begin
          difference += longint'(power_plus[l][s]) - longint'(power_minus[l][s]);
          total += real'(power_plus[l][s]) + real'(power_minus[l][s]);
        end
        expect_bin_pos[updates % 16][l][s] = power_plus[l][s];
        expect_bin_neg[updates % 16][l][s] = power_minus[l][s];
      end
    end
    leakage.push_back(total / 2.0);
    if (cfg_load)
      error("weight load requested while the loop runs: the bench does not model it");
    begin
      int result[16];
      int next_i;
      int next_q;
      update_weights(weight, sign, difference, pair_dither, pair_shift, pair_max, carry_i, carry_q, result,
                     next_i, next_q, step);
      weight = result;
      carry_i = next_i;
      carry_q = next_q;
    end
    for (int part = 0; part < 16; part++)
      if (weight[part] == 511 - pair_dither || weight[part] == -(511 - pair_dither))
        limit_reached = 1'b1;
    for (int p = 0; p < 8; p++) begin
      expect_log_weight[slot][p] = weight_word(weight[2 * p], weight[2 * p + 1]);
      expect_log_step[slot][p] = weight_word(step[2 * p], step[2 * p + 1]);
    end
    updates++;

    // next pair, back to back
    last_end = end_frame;
    latency_armed = 1'b1;
    start_frame = end_frame + 1;
    sample_settings();
    if (cfg_lanes != active)
      error("lane set changed at a plus dwell: the bench does not model that realignment");
    if (bins_changed())
      take_bins(start_frame);
    begin
      logic [15:0] next;
      bit drawn[16];
      lfsr_advance(lfsr, next, drawn);
      lfsr = next;
      sign = drawn;
    end
    dithered(1'b0, plus);
    push_state(STATE_PLUS, plus);
    loop_phase = LOOP_PLUS;
    minus_pushed = 1'b0;
  endfunction

  // register access with the model kept in step

  function automatic void written(logic [15:0] address, logic [31:0] value);
    case (address)
      ADDR_CTRL: begin
        bit was_running = cfg_run;
        cfg_run = value[0];
        cfg_lanes = value[7:4];
        if (value[1]) begin
          if (loop_phase == LOOP_OFF) begin
            weight = cfg_weight_set;
            sum_reference_i = 0;
            sum_reference_q = 0;
            for (int p = 0; p < 8; p++) begin
              sum_reference_i += weight[2 * p];
              sum_reference_q += weight[2 * p + 1];
            end
            push_state(STATE_LOAD, weight);
          end else begin
            cfg_load = 1'b1;
          end
        end
        if (was_running && !cfg_run)
          model_stop(1'b0);
      end
      ADDR_DITHER: cfg_dither = int'(value[5:0]);
      ADDR_SETTLE: cfg_settle = int'(value[9:0]);
      ADDR_STEP: begin
        cfg_shift = int'(value[5:0]);
        cfg_max = int'(value[15:8]);
      end
      ADDR_POWER: cfg_power_shift = int'(value[4:0]);
      ADDR_IRQ_ENABLE: cfg_irq_enable = value[10:0];
      default: begin
        if (address >= ADDR_BIN_INDEX && address < ADDR_WEIGHT_SET) begin
          int index = (address - ADDR_BIN_INDEX) / 4;
          if (index % 4 < BIN_ENGINES)
            cfg_bins[index / 4][index % 4] = int'(value[8:0]);
        end
        if (address >= ADDR_WEIGHT_SET && address < ADDR_WEIGHT_SET + 32) begin
          int p = (address - ADDR_WEIGHT_SET) / 4;
          cfg_weight_set[2 * p] = signed_field(32'(value[25:16]), 10);
          cfg_weight_set[2 * p + 1] = signed_field(32'(value[9:0]), 10);
        end
      end
    endcase
  endfunction

  function automatic bit mapped(logic [15:0] address);
    return address <= ADDR_IRQ_ENABLE || (address >= ADDR_STATUS && address <= ADDR_UPDATES)
           || (address >= ADDR_BIN_INDEX && address < ADDR_WEIGHT + 32) || (address >= ADDR_WINDOW && address < 16'h4000);
  endfunction

  // answered by the cfg side alone, at the first edge
  function automatic bit answered_by_cfg(logic [15:0] address, bit write);
    if (!mapped(address) || is_cfg_register(address))
      return 1'b1;
    return write && address != ADDR_ERRORS;
  endfunction

  function automatic bit core_quiet();
    return core_rst_n && core_cycle > core_rise + 12;
  endfunction

  function automatic bit core_held();
    return !core_rst_n && core_cycle > core_fall + 4;
  endfunction

  // response edge, counted from the handshake, from the table of the interface document
  function automatic void check_answer(logic [15:0] address, bit write, longint latency, logic [1:0] response,
                                       bit quiet, bit held, bit other_idle);
    string what = write ? "write" : "read";
    if (u_axi.backpressure)
      return;
    if (answered_by_cfg(address, write)) begin
      if (latency != 1)
        error($sformatf("AXI %s of 0x%04h answered at edge %0d, expected the first", what, address, latency));
    end else if (quiet && response == OKAY) begin
      if (latency < 5 || latency > 10 || (other_idle && latency != 5))
        error($sformatf("AXI %s of 0x%04h answered at edge %0d, expected the fifth%s", what, address, latency,
                        other_idle ? "" : " to tenth"));
    end else if (held) begin
      if (response != SLVERR || latency != 2)
        error($sformatf("AXI %s of 0x%04h in core reset: response %b at edge %0d, expected SLVERR at the second",
                        what, address, response, latency));
    end
  endfunction

  task automatic serve_write(logic [15:0] address, logic [31:0] value, logic [1:0] expected, int order);
    logic [1:0] response;
    bit abandoned;
    bit quiet = core_quiet();
    bit held = core_held();
    bit other_idle = !u_axi.read_busy;
    u_axi.write(address, value, order, response, abandoned);
    if (abandoned) begin
      error($sformatf("AXI write of 0x%04h abandoned", address));
      return;
    end
    check_answer(address, 1'b1, u_axi.write_valid_edge - u_axi.write_handshake, response, quiet && core_quiet(),
                 held && !core_rst_n, other_idle && !u_axi.read_busy);
    if (response != expected)
      error($sformatf("AXI write of 0x%04h: response %b, expected %b", address, response, expected));
    if (response == OKAY)
      written(address, value);
  endtask

  task automatic serve_read(logic [15:0] address, output logic [31:0] value, input logic [1:0] expected);
    logic [1:0] response;
    bit abandoned;
    bit quiet = core_quiet();
    bit held = core_held();
    bit other_idle = !u_axi.write_busy;
    u_axi.read(address, value, response, abandoned);
    if (!abandoned)
      check_answer(address, 1'b0, u_axi.read_valid_edge - u_axi.read_handshake, response, quiet && core_quiet(),
                   held && !core_rst_n, other_idle && !u_axi.write_busy);
    if (abandoned)
      error($sformatf("AXI read of 0x%04h abandoned", address));
    else if (response != expected)
      error($sformatf("AXI read of 0x%04h: response %b, expected %b", address, response, expected));
  endtask

  // one process per channel makes the accesses, so each call in the runs stays small
  bit host_read_request = 1'b0;
  bit host_read_done = 1'b0;
  bit host_read_busy = 1'b0;
  logic [15:0] host_read_address = '0;
  logic [31:0] host_read_value = '0;
  logic [1:0] host_read_expected = OKAY;
  bit host_write_request = 1'b0;
  bit host_write_done = 1'b0;
  bit host_write_busy = 1'b0;
  logic [15:0] host_write_address = '0;
  logic [31:0] host_write_value = '0;
  logic [1:0] host_write_expected = OKAY;
  int host_write_order = 0;

  initial forever begin
    logic [31:0] value;
    wait (host_read_request);
    host_read_request = 1'b0;
    serve_read(host_read_address, value, host_read_expected);
    host_read_value = value;
    host_read_done = 1'b1;
  end

  initial forever begin
    wait (host_write_request);
    host_write_request = 1'b0;
    serve_write(host_write_address, host_write_value, host_write_expected, host_write_order);
    host_write_done = 1'b1;
  end

  task automatic read_register(logic [15:0] address, output logic [31:0] value, input logic [1:0] expected = OKAY);
    while (host_read_busy)
      @(negedge core_clk);
    host_read_busy = 1'b1;
    host_read_address = address;
    host_read_expected = expected;
    host_read_done = 1'b0;
    host_read_request = 1'b1;
    wait (host_read_done);
    value = host_read_value;
    host_read_busy = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value, logic [1:0] expected = OKAY,
                                int order = 0);
    while (host_write_busy)
      @(negedge core_clk);
    host_write_busy = 1'b1;
    host_write_address = address;
    host_write_value = value;
    host_write_expected = expected;
    host_write_order = order;
    host_write_done = 1'b0;
    host_write_request = 1'b1;
    wait (host_write_done);
    host_write_busy = 1'b0;
  endtask

  task automatic check_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      error($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
  endtask

  task automatic clear_errors();
    write_register(ADDR_ERRORS, 32'h7FF);
  endtask

  task automatic loop_settings(int dither = LOOP_DITHER);
    write_register(ADDR_DITHER, dither);
    write_register(ADDR_SETTLE, LOOP_SETTLE);
    write_register(ADDR_STEP, (LOOP_MAX << 8) | LOOP_SHIFT);
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < BIN_ENGINES; s++)
        write_register(ADDR_BIN_INDEX + 4 * (4 * l + s), beam_bin(tracked_beam(l, s)));
  endtask

  task automatic set_ctrl(bit run, logic [3:0] lanes, bit load = 1'b0);
    write_register(ADDR_CTRL, {24'h0, lanes, 2'b00, load, run});
  endtask

  // waiting on the loop

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  task automatic wait_updates(int count, int limit_cycles);
    int target = updates + count;
    int waited = 0;
    while (updates < target) begin
      @(negedge core_clk);
      if (++waited > limit_cycles)
        fatal($sformatf("%0d updates expected within %0d cycles, %0d made", count, limit_cycles, updates + count - target));
    end
  endtask

  task automatic wait_loop_start(int limit_cycles);
    int waited = 0;
    while (loop_phase == LOOP_OFF) begin
      @(negedge core_clk);
      if (++waited > limit_cycles) begin
        logic [31:0] status;
        logic [31:0] errors;
        read_register(ADDR_STATUS, status);
        read_register(ADDR_ERRORS, errors);
        fatal($sformatf("the loop did not start within %0d cycles (STATUS 0x%08h, ERRORS 0x%08h, %0d DAC vectors)", limit_cycles,
                        status, errors, dac_vectors));
      end
    end
  endtask

  // middle of a dwell of the given polarity, far from both ends
  task automatic wait_mid_dwell(bit minus);
    int waited = 0;
    forever begin
      @(negedge core_clk);
      if (loop_phase == (minus ? LOOP_MINUS : LOOP_PLUS) && placed) begin
        longint first = minus ? start_frame + pair_settle + WINDOW : start_frame;
        longint position = u_bank.sample_count - first;
        if (position > 150 && position < 300)
          break;
      end
      if (++waited > 20000)
        fatal("no dwell reached its middle");
    end
  endtask

  // updates made by the block match the model: weights, log and bin powers
  task automatic check_update(int u);
    logic [31:0] value;
    for (int l = 0; l < 4; l++) begin
      if (active[l]) begin
        for (int s = 0; s < BIN_ENGINES; s++) begin
          logic [15:0] offset = 16'(4 * (16 * (u % 16) + 4 * l + s));
          read_register(ADDR_BIN_POS + offset, value);
          if (value != 32'(expect_bin_pos[u % 16][l][s]))
            error($sformatf("BIN_POS pair %0d lane %0d slot %0d: 0x%08h, expected 0x%08h", u, l, s, value, expect_bin_pos[u % 16][l][s]));
          read_register(ADDR_BIN_NEG + offset, value);
          if (value != 32'(expect_bin_neg[u % 16][l][s]))
            error($sformatf("BIN_NEG pair %0d lane %0d slot %0d: 0x%08h, expected 0x%08h", u, l, s, value, expect_bin_neg[u % 16][l][s]));
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      logic [15:0] offset = 16'(4 * (8 * (u % 32) + p));
      read_register(ADDR_LOG_WEIGHT + offset, value);
      if (value != expect_log_weight[u % 32][p])
        error($sformatf("LOG_WEIGHT update %0d path %0d: 0x%08h, expected 0x%08h", u, p, value, expect_log_weight[u % 32][p]));
      read_register(ADDR_LOG_STEP + offset, value);
      if (value != expect_log_step[u % 32][p])
        error($sformatf("LOG_STEP update %0d path %0d: 0x%08h, expected 0x%08h", u, p, value, expect_log_step[u % 32][p]));
    end
  endtask

  task automatic check_weights();
    for (int p = 0; p < 8; p++)
      check_register(ADDR_WEIGHT + 16'(4 * p), weight_word(weight[2 * p], weight[2 * p + 1]));
  endtask

  task automatic check_status(bit aligned, bit running, logic [3:0] lanes);
    logic [31:0] value;
    read_register(ADDR_STATUS, value);
    if (value[0] != aligned || value[1] != running || value[7:4] != lanes)
      error($sformatf("STATUS 0x%08h: expected aligned %0b running %0b lanes %h", value, aligned, running, lanes));
  endtask

  // polarity, read well inside a dwell
  task automatic check_polarity(bit minus);
    logic [31:0] value;
    wait_mid_dwell(minus);
    read_register(ADDR_STATUS, value);
    if (value[2:0] != {minus, 2'b11})
      error($sformatf("STATUS 0x%08h in a %s dwell", value, minus ? "minus" : "plus"));
  endtask

  task automatic check_errors(logic [10:0] expected, logic [10:0] mask = 11'h7FF);
    logic [31:0] value;
    read_register(ADDR_ERRORS, value);
    if ((value[10:0] & mask) != (expected & mask))
      error($sformatf("ERRORS 0x%03h, expected 0x%03h under mask 0x%03h", value[10:0], expected, mask));
  endtask

  // bring-up

  task automatic start_bench();
    string phases;
    cfg_defaults();
    model_core_reset();
    model_in_reset = 1'b0;
    for (int part = 0; part < 16; part++)
      sign[part] = 1'b0;
    for (int l = 0; l < 4; l++) begin
      fill_start[l] = 0;
      for (int s = 0; s < 3; s++)
        bins_used[l][s] = 0;
    end
    u_axi.quarter = period / 2;
    u_bank.core_period = period;
    u_bank.draw_gains();
    build_tones();
    for (int l = 0; l < 4; l++)
      u_bank.phase[l] = lane_phase();
    if ($value$plusargs("phases=%s", phases)) begin
      real given[4];
      if ($sscanf(phases, "%f,%f,%f,%f", given[0], given[1], given[2], given[3]) != 4)
        fatal($sformatf("+phases=%s: four phases in ns expected", phases));
      for (int l = 0; l < 4; l++)
        u_bank.phase[l] = given[l] * 1ns;
    end
    clocks_on = 1'b1;
    u_bank.started = 1'b1;
    core_fall = 0;
    core_rise = NEVER;
    cfg_fall = 0;
    cfg_rise = NEVER;
  endtask

  // rx edges keep clear of every core edge, so the sender's view of the DAC is never a race
  function automatic realtime lane_phase();
    realtime half = period / 2;
    realtime offset = random_real(0.3, real'(half / 1ns) - 0.3) * 1ns;
    return offset + half * random_range(0, 7);
  endfunction

  // the lanes stay in reset until the run has armed the loop, so that they cannot align before run is set
  task automatic release_resets();
    #(RESET_LENGTH + 10ns);
    @(negedge core_clk);
    #(period / 4);
    core_rst_n = 1'b1;
    core_rise = core_cycle + 1;
    cfg_rst_n = 1'b1;
    cfg_rise = cfg_cycle + 1;
    wait_cycles(8);
  endtask

  task automatic release_lanes();
    @(negedge core_clk);
    #(period / 4);
    rx_rst_n = 4'hF;
  endtask

  task automatic set_skews(int first, int second, int third, int fourth);
    u_bank.skew[0] = first;
    u_bank.skew[1] = second;
    u_bank.skew[2] = third;
    u_bank.skew[3] = fourth;
  endtask

  task automatic random_skews();
    int order[4] = '{0, 1, 2, 3};
    for (int l = 3; l > 0; l--) begin
      int j = random_range(0, l);
      int keep = order[l];
      order[l] = order[j];
      order[j] = keep;
    end
    u_bank.skew[order[0]] = 0;
    u_bank.skew[order[1]] = 6;
    u_bank.skew[order[2]] = random_range(0, 6);
    u_bank.skew[order[3]] = random_range(0, 6);
    $display("note: lane skews %0d %0d %0d %0d words, phases %0.2f %0.2f %0.2f %0.2f ns",
             u_bank.skew[0], u_bank.skew[1], u_bank.skew[2], u_bank.skew[3],
             u_bank.phase[0], u_bank.phase[1], u_bank.phase[2], u_bank.phase[3]);
  endtask

  task automatic start_loop(bit run = 1'b1);
    loop_settings();
    set_ctrl(run, 4'hF);
  endtask

  // steps shared by the runs

  task automatic wait_launch(int lane, longint m);
    int waited = 0;
    while (u_bank.launched[lane] < m) begin
      @(negedge core_clk);
      if (++waited > 40000)
        fatal($sformatf("lane %0d never sent sample %0d", lane, m));
    end
  endtask

  function automatic longint next_marker(int lane, longint ahead);
    longint m = u_bank.launched[lane] + ahead;
    return ((m + WINDOW - 1) / WINDOW) * WINDOW;
  endfunction

  // time at which lane l launches sample m, from a launch already made
  function automatic realtime predicted_launch(int lane, longint m);
    longint known = u_bank.launched[lane];
    return u_bank.launch_time[lane][known % u_bank.HISTORY] + (m - known) * FRAME * period;
  endfunction

  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic core_reset_now(realtime length);
    core_rst_n = 1'b0;
    core_fall = core_cycle + 1;
    core_rise = core_fall - 1;
    core_reset_seen();
    #(length);
    core_rst_n = 1'b1;
    core_rise = core_cycle + 1;
  endtask

  task automatic cfg_reset_now(realtime length);
    cfg_rst_n = 1'b0;
    cfg_fall = cfg_cycle + 1;
    cfg_rise = cfg_fall - 1;
    cfg_reset_seen();
    #(length);
    cfg_rst_n = 1'b1;
    cfg_rise = cfg_cycle + 1;
  endtask

  task automatic checked_update(int limit_cycles = 12000);
    wait_updates(1, limit_cycles);
    wait_cycles(150);
    check_update(updates - 1);
  endtask

  task automatic expect_alignment_frame(longint first, longint second);
    if (alignment_frame != first && alignment_frame != second)
      error($sformatf("lanes aligned at frame %0d, expected %0d%s", alignment_frame, first,
                      (second != first) ? $sformatf(" or %0d", second) : ""));
  endtask

  function automatic real decibel(real ratio);
    return 10.0 * $log10(ratio);
  endfunction

  // background register traffic, as a host polls the block
  bit polling = 1'b0;

  task automatic poll_status();
    logic [31:0] value;
    while (polling) begin
      read_register(ADDR_STATUS, value);
      read_register(ADDR_UPDATES, value);
      wait_cycles(random_range(100, 400));
    end
  endtask

  // workload: sustained traffic with the loop running

  task automatic test_workload();
    real figure;
    watchdog_cycles = 30000;
    random_skews();
    beam_mode = BEAM_TONE;
    start_loop();
    release_lanes();
    wait_loop_start(6000);
    check_status(1'b1, 1'b1, 4'hF);
    polling = 1'b1;
    fork
      poll_status();
    join_none
    window_start = core_cycle + 64;
    repeat (3)
      checked_update();
    check_polarity(1'b1);
    check_polarity(1'b0);
    window_end = core_cycle;
    polling = 1'b0;
    check_weights();
    check_errors(11'h000, 11'h4FF);
    figure = 1000.0 * window_vectors / (window_end - window_start);
    $display("FIGURE dac_vectors_per_kcycle %0.1f", figure);
    if (figure < 499.0)
      error($sformatf("%0.1f DAC vectors per 1000 cycles with a beam vector every other cycle", figure));
  endtask

  // acceptance: skews 0 to 6, random phases, leakage falls over ten updates

  task automatic test_acceptance();
    real worst = 0;
    real fall;
    int sum_i = 0;
    int sum_q = 0;
    logic [31:0] value;
    watchdog_cycles = 62000;
    random_skews();
    beam_mode = BEAM_TONE;
    start_loop();
    release_lanes();
    wait_loop_start(6000);
    repeat (11)
      checked_update();
    check_status(1'b1, 1'b1, 4'hF);
    check_errors(11'h000, 11'h4FF);

    // leakage, pair 10 against pair 0
    for (int u = 0; u < leakage.size(); u++)
      $display("note: pair %0d leakage %0.1f dB", u, decibel(leakage[u]));
    fall = decibel(leakage[10] / leakage[0]);
    $display("note: leakage changed by %0.2f dB over ten updates", fall);
    if (fall > -1.0)
      error($sformatf("leakage fell by only %0.2f dB over ten updates", -fall));

    // the wanted beams keep their level
    for (int l = 0; l < 4; l++) begin
      real change = decibel(wanted[wanted.size() - 1][l] / wanted[0][l]);
      if (change > 1.0 || change < -1.0)
        error($sformatf("wanted beam of port %0d moved by %0.2f dB", l, change));
    end

    // the weight sums hold within the carried remainder
    for (int p = 0; p < 8; p++) begin
      read_register(ADDR_WEIGHT + 16'(4 * p), value);
      sum_i += signed_field(32'(value[31:16]), 16);
      sum_q += signed_field(32'(value[15:0]), 16);
    end
    if (!limit_reached && (sum_i - sum_reference_i > 7 || sum_i - sum_reference_i < -7
                           || sum_q - sum_reference_q > 7 || sum_q - sum_reference_q < -7))
      error($sformatf("weight sums %0d and %0d, expected within 7 of %0d and %0d", sum_i, sum_q,
                      sum_reference_i, sum_reference_q));
    check_weights();

    foreach (latency[j])
      if (latency[j] > worst)
        worst = latency[j];
    $display("FIGURE update_latency_cycles %0.2f", worst);
  endtask

  // deskew: start swept across the marker spread

  task automatic deskew_trial(int offset);
    int earliest = 0;
    longint marker;
    realtime release_time;
    longint first;
    longint second;
    bit before_all = 1'b1;
    bit after_one = 1'b0;
    for (int l = 1; l < 4; l++)
      if (predicted_launch(l, 0) < predicted_launch(earliest, 0))
        earliest = l;

    // the core leaves reset offset words after the earliest lane sent marker M
    marker = next_marker(earliest, 40);
    release_time = predicted_launch(earliest, marker) + offset * FRAME * period;
    wait_until(release_time - RESET_LENGTH);
    core_reset_now(RESET_LENGTH);

    // a lane whose marker left before the release cannot hold it, and one well after it must
    for (int l = 0; l < 4; l++) begin
      real margin = (predicted_launch(l, marker) - release_time) / (FRAME * period);
      if (margin < 0.5)
        after_one = 1'b1;
      if (margin < 6.0)
        before_all = 1'b0;
    end
    first = after_one ? marker + WINDOW : marker;
    second = (after_one || before_all) ? first : marker + WINDOW;
    wait_loop_start(3 * WINDOW * FRAME);
    $display("note: start %0d words after the first marker: aligned at frame %0d, marker %0d", offset, alignment_frame, marker);
    expect_alignment_frame(first, second);
    wait_cycles(100 * FRAME);
    check_status(1'b1, 1'b1, 4'hF);
    check_errors(11'h000, 11'h4FF);
  endtask

  task automatic test_deskew();
    string skews = "0246";
    void'($value$plusargs("skews=%s", skews));
    if (skews.len() != 4)
      fatal($sformatf("+skews=%s: four digits expected", skews));
    watchdog_cycles = 48000;
    for (int l = 0; l < 4; l++)
      u_bank.skew[l] = skews[l] - "0";
    $display("note: lane skews %s words", skews);
    beam_mode = BEAM_TONE;
    start_loop();
    release_lanes();
    wait_loop_start(6000);
    for (int offset = -8; offset <= 7; offset += (offset < -1) ? 7 : 1)
      deskew_trial(offset);
  endtask

  // deskew hold limit: the latest lane is moved later one core cycle at a time until the lanes miss the marker

  task automatic margin_trial(output bit aligned);
    int earliest = 0;
    longint marker;
    logic [31:0] status;
    for (int l = 1; l < 4; l++)
      if (predicted_launch(l, 0) < predicted_launch(earliest, 0))
        earliest = l;
    marker = next_marker(earliest, 40);
    wait_until(predicted_launch(earliest, marker) - 16 * FRAME * period - RESET_LENGTH);
    core_reset_now(RESET_LENGTH);
    for (int l = 0; l < 4; l++)
      wait_launch(l, marker + 12);
    read_register(ADDR_STATUS, status);
    aligned = status[0];
    if (aligned) begin
      wait_loop_start(100 * FRAME);
      expect_alignment_frame(marker, marker);
    end
  endtask

  // time from the core edge at which the sender's sample counter last stepped to the latest launch of a lane
  function automatic realtime word_offset(int lane);
    realtime since = u_bank.launch_time[lane][u_bank.launched[lane] % u_bank.HISTORY] - period;
    return since - $floor(since / (FRAME * period)) * FRAME * period;
  endfunction

  task automatic test_deskew_margin();
    string skews = "0006";
    int late = 0;
    int spare = -1;
    watchdog_cycles = 60000;
    void'($value$plusargs("skews=%s", skews));
    if (skews.len() != 4)
      fatal($sformatf("+skews=%s: four digits expected", skews));
    for (int l = 0; l < 4; l++) begin
      u_bank.skew[l] = skews[l] - "0";
      if (u_bank.skew[l] > u_bank.skew[late])
        late = l;
    end
    $display("note: lane skews %s words, phases %0.2f %0.2f %0.2f %0.2f ns", skews,
             u_bank.phase[0], u_bank.phase[1], u_bank.phase[2], u_bank.phase[3]);
    beam_mode = BEAM_TONE;
    start_loop();
    release_lanes();
    wait_loop_start(6000);

    for (int extra = 0; extra <= 3; extra++) begin
      bit aligned;
      realtime spread = predicted_launch(late, 0) - predicted_launch((late + 1) % 4, 0);
      for (int l = 0; l < 4; l++)
        if (l != late && predicted_launch(late, 0) - predicted_launch(l, 0) > spread)
          spread = predicted_launch(late, 0) - predicted_launch(l, 0);
      margin_trial(aligned);
      $display("note: lane %0d %0d core cycles later than the given phase, %0.2f words behind the earliest lane: %0s",
               late, extra, spread / (FRAME * period), aligned ? "aligned at the marker" : "missed the marker");
      if (!aligned)
        break;
      spare = extra;

      // one core cycle later; a word that now comes after the next sample is ready takes one more word of skew
      wait_launch(late, u_bank.launched[late] + 1);
      if (word_offset(late) > (FRAME - 1) * period)
        u_bank.skew[late]++;
      u_bank.slow_words[late] = 1;
      wait_cycles(4 * FRAME);
    end
    $display("FIGURE deskew_hold_margin_cycles %0d", spare);
    if (spare < 1)
      error($sformatf("the lanes align with %0d core cycles to spare before the deskew hold limit, at least 1 expected", spare));
  endtask

  // resets

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0] response;
    bit abandoned;
    int lane;
    longint marker;
    realtime release_time;
    watchdog_cycles = 62000;
    random_skews();
    beam_mode = BEAM_TONE;
    start_loop();
    release_lanes();
    wait_loop_start(6000);
    checked_update();

    // core reset alone, in mid-dwell, at its minimum length
    wait_mid_dwell(1'b0);
    fork
      core_reset_pulse(RESET_LENGTH);
      begin
        wait_cycles(6);
        read_register(ADDR_BIN_POS, value, SLVERR);
        check_register(ADDR_DITHER, LOOP_DITHER);
      end
    join

    // an access in the first cycle after the release: either answer within four cycles, normal from the fifth
    u_axi.read(ADDR_UPDATES, value, response, abandoned);
    if (response != OKAY && response != SLVERR)
      error("core read after the core reset: no answer");
    wait_until((core_rise + 6) * period);
    check_register(ADDR_UPDATES, 0);
    check_weights();
    check_register(ADDR_CTRL, {24'h0, 4'hF, 4'h1});
    wait_loop_start(3 * WINDOW * FRAME);
    checked_update();

    // cfg reset alone: the core keeps its weights and its alignment
    wait_mid_dwell(1'b1);
    cfg_reset_pulse(RESET_LENGTH);
    u_axi.read(ADDR_DITHER, value, response, abandoned);
    if (abandoned || response != OKAY || value != LOOP_DITHER)
      error($sformatf("first read after the cfg reset: 0x%08h response %b", value, response));
    if (u_axi.read_handshake != cfg_rise + 2 && u_axi.read_handshake != cfg_rise + 3)
      error($sformatf("first read after the cfg reset taken at cfg edge %0d after the release",
                      u_axi.read_handshake - cfg_rise + 1));
    for (logic [15:0] address = 0; address <= ADDR_IRQ_ENABLE; address += 4)
      if (address != 16'h001C)
        check_register(address, cfg_expected(address));
    check_weights();
    check_status(1'b1, 1'b0, 4'hF);
    check_errors(11'h000, 11'h4FF);
    check_register(ADDR_UPDATES, updates);
    start_loop();
    wait_loop_start(3 * FRAME * WINDOW);
    checked_update();

    // rx reset alone, released so that the marker is the first word after it
    lane = random_range(0, 3);
    wait_mid_dwell(1'b0);
    marker = next_marker(lane, 40);
    release_time = predicted_launch(lane, marker) - 2 * period;
    wait_until(release_time - RESET_LENGTH);
    rx_reset_pulse(lane, RESET_LENGTH);
    wait_cycles(40);
    check_errors((11'h1 << ERR_ALIGN) | (11'h1 << lane), 11'h40F);
    clear_errors();
    wait_loop_start(3 * FRAME * WINDOW);
    expect_alignment_frame(marker, marker + WINDOW);
    checked_update();
    check_errors(11'h000, 11'h4FF);

    // every reset together, from a random point in the traffic but far enough ahead of a marker that run is
    // written again before the lanes can align
    wait_cycles(random_range(0, 900));
    while (WINDOW - u_bank.launched[0] % WINDOW < 60 || WINDOW - u_bank.launched[0] % WINDOW > 400)
      wait_cycles(FRAME);
    begin
      realtime when[6];
      realtime length[6];
      for (int r = 0; r < 6; r++) begin
        when[r] = random_real(0.0, 100.0) * 1ns;
        length[r] = RESET_LENGTH + random_real(0.0, 60.0) * 1ns;
      end
      fork
        begin
          #(when[0]);
          core_reset_now(length[0]);
        end
        begin
          #(when[1]);
          cfg_reset_now(length[1]);
        end
        begin
          #(when[2]);
          rx_reset_pulse(0, length[2]);
        end
        begin
          #(when[3]);
          rx_reset_pulse(1, length[3]);
        end
        begin
          #(when[4]);
          rx_reset_pulse(2, length[4]);
        end
        begin
          #(when[5]);
          rx_reset_pulse(3, length[5]);
        end
      join
    end
    for (logic [15:0] address = 0; address <= ADDR_IRQ_ENABLE; address += 4)
      if (address != 16'h001C)
        check_register(address, cfg_expected(address));
    start_loop();
    wait_cycles(8);
    check_register(ADDR_UPDATES, 0);
    check_weights();
    wait_loop_start(3 * FRAME * WINDOW);
    checked_update();

    // an rx reset that falls in each core cycle of a lane word, so at every point of the pointer crossing
    lane = random_range(0, 3);
    for (int offset = 0; offset < FRAME; offset++) begin
      wait_mid_dwell(1'b0);
      wait_launch(lane, u_bank.launched[lane] + 1);
      wait_until(u_bank.launch_time[lane][u_bank.launched[lane] % u_bank.HISTORY] + offset * period + period / 4);
      rx_reset_pulse(lane, RESET_LENGTH);
      wait_loop_start(3 * FRAME * WINDOW);
      wait_cycles(40 * FRAME);
      check_status(1'b1, 1'b1, 4'hF);
      check_errors((11'h1 << ERR_ALIGN) | (11'h1 << lane), 11'h4FF);
      clear_errors();
    end
    checked_update();
    check_errors(11'h000, 11'h4FF);

    // resets in each cycle of a transfer between the clocks
    set_ctrl(1'b0, 4'hF);
    sweep_core_reset();
    sweep_cfg_reset();
    check_register(ADDR_ID, ID_VALUE);
  endtask

  // the core enters reset at each cycle of an AXI read or write of the core side
  task automatic sweep_core_reset();
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] value;
      logic [1:0] response;
      bit abandoned;
      bit write = offset % 2;
      longint previous = write ? u_axi.write_handshake : u_axi.read_handshake;
      fork
        if (write)
          u_axi.write(ADDR_ERRORS, 32'h7FF, 0, response, abandoned);
        else
          u_axi.read(ADDR_WINDOW + 16'(4 * offset), value, response, abandoned);
        begin
          wait ((write ? u_axi.write_handshake : u_axi.read_handshake) != previous);
          @(posedge cfg_clk);
          repeat (offset)
            @(posedge core_clk);
          #(period / 4);
          core_reset_now(RESET_LENGTH);
        end
      join
      begin
        longint answer = 2 * (write ? u_axi.write_valid_edge : u_axi.read_valid_edge) - 1;
        if (abandoned || (response != OKAY && response != SLVERR))
          error($sformatf("core reset %0d cycles into a transfer: no answer", offset));
        else if (response == OKAY && answer >= core_fall + 4)
          error($sformatf("core reset %0d cycles into a transfer: OKAY at core edge %0d after the reset fell", offset,
                          answer - core_fall + 1));
        else if (response == SLVERR && answer < core_fall + 1)
          error($sformatf("core reset %0d cycles into a transfer: SLVERR before the reset", offset));
      end
      if (!write && response == OKAY && value[31:30] != 2'b00)
        error($sformatf("core reset %0d cycles into a read: window word 0x%08h", offset, value));
      wait_until((core_rise + 6) * period);
      check_register(ADDR_WEIGHT, weight_word(UNITY, 0));
    end
  endtask

  // the cfg side enters reset at each cycle of a core read, and the core side must be left idle
  task automatic sweep_cfg_reset();
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] value;
      logic [1:0] response;
      bit abandoned;
      longint previous = u_axi.read_handshake;
      fork
        u_axi.read(ADDR_WINDOW + 16'(4 * offset), value, response, abandoned);
        begin
          wait (u_axi.read_handshake != previous);
          @(posedge cfg_clk);
          repeat (offset)
            @(posedge core_clk);
          #(period / 4);
          cfg_reset_now(RESET_LENGTH);
        end
      join
      wait_cycles(8);
      check_register(ADDR_ID, ID_VALUE);
      check_register(ADDR_WEIGHT, weight_word(UNITY, 0));
      read_register(ADDR_WINDOW + 16'(4 * offset), value);
      if (value[31:30] != 2'b00)
        error($sformatf("window word 0x%08h after a cfg reset", value));
    end
  endtask

  // registers, memories and reported errors

  logic [727:0] transmit_cases[256];
  logic [31:0] lfsr_cases[256];
  logic [575:0] update_cases[256];
  logic [39:0] twiddle_cases[512];

  function automatic int packed_part(logic [79:0] field, int index);
    return signed_field(32'(field[10 * index +: 10]), 10);
  endfunction

  // the bench's own reference against the vectors of the reference model
  task automatic check_reference();
    int count = 0;
    logic [15:0] state = 16'hACE1;
    foreach (transmit_cases[j])
      transmit_cases[j] = '1;
    foreach (lfsr_cases[j])
      lfsr_cases[j] = '1;
    foreach (update_cases[j])
      update_cases[j] = '1;
    foreach (twiddle_cases[j])
      twiddle_cases[j] = '1;
    $readmemh("tests/cases/transmit.hex", transmit_cases);
    $readmemh("tests/cases/lfsr.hex", lfsr_cases);
    $readmemh("tests/cases/update.hex", update_cases);
    $readmemh("tests/cases/twiddle_full.hex", twiddle_cases);

    foreach (transmit_cases[j]) begin
      logic [727:0] record = transmit_cases[j];
      int beam_i[8];
      int beam_q[8];
      int path_i[8];
      int path_q[8];
      int w[16];
      int e[16];
      if (record === '1)
        continue;
      count++;
      unpack_bus(record[727:536], beam_i, beam_q);
      hybrid(beam_i, beam_q, path_i, path_q);
      for (int p = 0; p < 8; p++) begin
        int d = int'(record[359:352]);
        w[2 * p] = packed_part(record[535:456], p);
        w[2 * p + 1] = packed_part(record[455:376], p);
        e[2 * p] = saturate(w[2 * p] + (record[368 + p] ? d : -d), 10);
        e[2 * p + 1] = saturate(w[2 * p + 1] + (record[360 + p] ? d : -d), 10);
        if (e[2 * p] != packed_part(record[351:272], p) || e[2 * p + 1] != packed_part(record[271:192], p))
          error($sformatf("transmit case %0d: effective weight of path %0d differs from the model", j, p));
      end
      if (transmit(path_i, path_q, e) != record[191:0])
        error($sformatf("transmit case %0d: DAC vector differs from the model", j));
    end

    foreach (lfsr_cases[j]) begin
      bit s[16];
      if (lfsr_cases[j] === '1)
        continue;
      count++;
      lfsr_advance(state, state, s);
      for (int part = 0; part < 16; part++)
        if (s[part] != lfsr_cases[j][16 + part])
          error($sformatf("LFSR case %0d: sign %0d differs from the model", j, part));
      if (state != lfsr_cases[j][15:0])
        error($sformatf("LFSR case %0d: state 0x%04h, model 0x%04h", j, state, lfsr_cases[j][15:0]));
    end

    foreach (update_cases[j]) begin
      logic [575:0] record = update_cases[j];
      int w[16];
      int step[16];
      bit s[16];
      int c_i;
      int c_q;
      if (record === '1)
        continue;
      count++;
      for (int p = 0; p < 8; p++) begin
        w[2 * p] = packed_part(record[575:496], p);
        w[2 * p + 1] = packed_part(record[495:416], p);
      end
      for (int part = 0; part < 16; part++)
        s[part] = record[400 + part];
      c_i = int'(record[335:332]);
      c_q = int'(record[331:328]);
      begin
        int result[16];
        update_weights(w, s, longint'($signed(record[399:360])), int'(record[359:352]), int'(record[351:344]),
                       int'(record[343:336]), c_i, c_q, result, c_i, c_q, step);
        w = result;
      end
      for (int p = 0; p < 8; p++) begin
        if (w[2 * p] != packed_part(record[327:248], p) || w[2 * p + 1] != packed_part(record[247:168], p))
          error($sformatf("update case %0d: weight of path %0d differs from the model", j, p));
        if (step[2 * p] != packed_part(record[167:88], p) || step[2 * p + 1] != packed_part(record[87:8], p))
          error($sformatf("update case %0d: step of path %0d differs from the model", j, p));
      end
      if (c_i != int'(record[7:4]) || c_q != int'(record[3:0]))
        error($sformatf("update case %0d: carries differ from the model", j));
    end

    foreach (twiddle_cases[j]) begin
      longint cosine;
      longint sine;
      if (twiddle_cases[j] === '1)
        continue;
      count++;
      twiddle(j, cosine, sine);
      if (cosine != signed_field(32'(twiddle_cases[j][39:20]), 20) || sine != signed_field(32'(twiddle_cases[j][19:0]), 20))
        error($sformatf("twiddle %0d differs from the model", j));
    end
    if (count < 1200)
      error($sformatf("only %0d reference cases read from tests/cases", count));
    $display("note: %0d reference cases of the model agree with the bench", count);
  endtask

  task automatic check_register_map();
    logic [31:0] value;
    logic [15:0] unmapped[10] = '{16'h001C, 16'h002C, 16'h0030, 16'h003C, 16'h00A0, 16'h00BC, 16'h00E0,
                                  16'h0FFC, 16'h4000, 16'hFFFC};
    logic [15:0] read_only[8] = '{ADDR_ID, ADDR_STATUS, ADDR_UPDATES, ADDR_WEIGHT + 16'h4, ADDR_WINDOW + 16'h804,
                                  ADDR_BIN_POS + 16'h8, ADDR_LOG_WEIGHT, ADDR_LOG_STEP + 16'h3FC};

    // reset values
    for (logic [15:0] address = 0; address <= ADDR_IRQ_ENABLE; address += 4)
      if (address != 16'h001C)
        check_register(address, cfg_expected(address));
    for (int index = 0; index < 16; index++)
      check_register(ADDR_BIN_INDEX + 16'(4 * index), 0);
    for (int p = 0; p < 8; p++) begin
      check_register(ADDR_WEIGHT_SET + 16'(4 * p), 32'h0100_0000);
      check_register(ADDR_WEIGHT + 16'(4 * p), 32'h0100_0000);
    end
    check_register(ADDR_STATUS, 0, 32'hFFFF_FF0F);
    check_register(ADDR_ERRORS, 0);
    check_register(ADDR_UPDATES, 0);

    // address bits 1:0 are ignored
    for (int low = 1; low < 4; low++)
      check_register(ADDR_ID + 16'(low), ID_VALUE);

    // unmapped
    foreach (unmapped[j]) begin
      read_register(unmapped[j], value, SLVERR);
      write_register(unmapped[j], 32'hFFFF_FFFF, SLVERR);
    end

    // read-only
    foreach (read_only[j]) begin
      logic [31:0] previous;
      read_register(read_only[j], previous);
      write_register(read_only[j], ~previous, SLVERR);
      check_register(read_only[j], previous, (read_only[j] == ADDR_STATUS) ? 32'hFFFF_FFF8 : 32'hFFFF_FFFF);
    end

    // read and write, and the unused bits
    for (int pattern = 0; pattern < 3; pattern++) begin
      logic [31:0] data = (pattern == 0) ? 32'hFFFF_FFFF : (pattern == 1) ? 32'hAAAA_5555 : 32'h5555_AAAA;
      logic [15:0] registers[5] = '{ADDR_DITHER, ADDR_SETTLE, ADDR_STEP, ADDR_POWER, ADDR_IRQ_ENABLE};
      foreach (registers[r]) begin
        write_register(registers[r], data, OKAY, pattern);
        check_register(registers[r], cfg_expected(registers[r]));
      end
      for (int index = 0; index < 16; index++) begin
        write_register(ADDR_BIN_INDEX + 16'(4 * index), data ^ index);
        check_register(ADDR_BIN_INDEX + 16'(4 * index), cfg_expected(ADDR_BIN_INDEX + 16'(4 * index)));
      end
      for (int p = 0; p < 8; p++) begin
        write_register(ADDR_WEIGHT_SET + 16'(4 * p), data ^ (p << 17));
        check_register(ADDR_WEIGHT_SET + 16'(4 * p), cfg_expected(ADDR_WEIGHT_SET + 16'(4 * p)));
      end
      write_register(ADDR_CTRL, data & 32'hFFFF_FF0C | 32'h0000_00F0);
      check_register(ADDR_CTRL, 32'h0000_00F0);
    end

    // errors can only be cleared
    write_register(ADDR_ERRORS, 32'hFFFF_FFFF);
    check_register(ADDR_ERRORS, 0);

    // restore
    write_register(ADDR_DITHER, LOOP_DITHER);
    write_register(ADDR_SETTLE, LOOP_SETTLE);
    write_register(ADDR_STEP, (LOOP_MAX << 8) | LOOP_SHIFT);
    write_register(ADDR_POWER, 0);
    write_register(ADDR_IRQ_ENABLE, 0);
    for (int index = 0; index < 16; index++)
      write_register(ADDR_BIN_INDEX + 16'(4 * index), 0);
    for (int p = 0; p < 8; p++)
      write_register(ADDR_WEIGHT_SET + 16'(4 * p), 32'h0100_0000);
  endtask

  // address and data in each order, answer times, and a read meeting a write on one register
  task automatic check_handshakes();
    for (int order = 0; order < 3; order++) begin
      write_register(ADDR_SETTLE, 100 + order, OKAY, order);
      if (u_axi.write_answer - u_axi.write_handshake > 2)
        error($sformatf("cfg write answered %0d cfg cycles after its handshake", u_axi.write_answer - u_axi.write_handshake));
      check_register(ADDR_SETTLE, 100 + order);
      if (u_axi.read_answer - u_axi.read_handshake > 2)
        error($sformatf("cfg read answered %0d cfg cycles after its handshake", u_axi.read_answer - u_axi.read_handshake));
    end
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] value;
      logic [31:0] old_value = cfg_expected(ADDR_SETTLE);
      logic [31:0] new_value = 200 + trial;
      fork
        read_register(ADDR_SETTLE, value);
        write_register(ADDR_SETTLE, new_value, OKAY, trial % 3);
      join
      if (u_axi.read_handshake <= u_axi.write_handshake && value != old_value)
        error($sformatf("read taken with the write returned 0x%08h, expected the old 0x%08h", value, old_value));
      if (u_axi.read_handshake > u_axi.write_handshake && value != new_value)
        error($sformatf("read taken after the write returned 0x%08h, expected the new 0x%08h", value, new_value));
    end
    write_register(ADDR_SETTLE, 64);
    begin
      logic [31:0] value;
      read_register(ADDR_WEIGHT, value);
      if (u_axi.read_answer - u_axi.read_handshake > 16)
        error($sformatf("core read answered %0d cfg cycles after its handshake", u_axi.read_answer - u_axi.read_handshake));
    end
  endtask

  // one window word against the samples sent, old or new while the writer is near
  task automatic check_window_word(int lane, int address, output bit recent);
    logic [31:0] value;
    read_register(ADDR_WINDOW + 16'(2048 * lane + 4 * address), value);
    check_window_value(lane, address, value, recent);
  endtask

  // a window word just read, against the samples sent
  function automatic void check_window_value(int lane, int address, logic [31:0] value, output bit recent);
    realtime answer = $realtime;
    longint newest;
    logic [31:0] new_word;
    logic [31:0] old_word;
    newest = lowest_launched() - ((lowest_launched() - address) % WINDOW);
    while (latest_launch(newest) > answer)
      newest -= WINDOW;
    new_word = {2'b00, 15'(u_bank.word_i[lane][newest % u_bank.HISTORY]),
                15'(u_bank.word_q[lane][newest % u_bank.HISTORY])};
    old_word = {2'b00, 15'(u_bank.word_i[lane][(newest - WINDOW) % u_bank.HISTORY]),
                15'(u_bank.word_q[lane][(newest - WINDOW) % u_bank.HISTORY])};
    recent = (answer - latest_launch(newest)) < 40 * period;
    if (value != new_word && !(recent && value == old_word))
      error($sformatf("WINDOW[%0d][%0d] 0x%08h: expected sample %0d 0x%08h%s", lane, address, value, newest,
                      new_word, recent ? $sformatf(" or the old 0x%08h", old_word) : ""));
  endfunction

  // window read-out that meets the writer
  task automatic sweep_window(int lane);
    int meetings = 0;
    longint writer = u_bank.launched[lane];
    int first = int'((writer + 6) % WINDOW);
    for (int j = 0; j < 40; j++) begin
      bit recent;
      check_window_word(lane, (first + j) % WINDOW, recent);
      if (recent)
        meetings++;
    end
    if (meetings == 0)
      error("the window read-out never met the writer");
    $display("note: window read-out of lane %0d met the writer on %0d words", lane, meetings);
  endtask

  // each address bit at 1 and at 0 in every window
  task automatic window_address_bits();
    for (int lane = 0; lane < 4; lane++) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        bit recent;
        check_window_word(lane, 1 << bit_index, recent);
        check_window_word(lane, 9'h1FF ^ (1 << bit_index), recent);
      end
    end
  endtask

  task automatic test_config();
    watchdog_cycles = 62000;
    check_reference();
    check_register_map();
    check_handshakes();

    // loop running, then the window read-out
    random_skews();
    beam_mode = BEAM_TONE;
    write_register(ADDR_IRQ_ENABLE, 32'h200);
    start_loop();
    release_lanes();
    wait_loop_start(6000);
    checked_update();
    if (irq !== 1'b1)
      error("irq low with update done enabled and set");
    write_register(ADDR_IRQ_ENABLE, 32'h000);
    clear_errors();
    wait_cycles(6);
    if (irq !== 1'b0)
      error("irq still high after its enable was cleared");
    sweep_window(random_range(0, 3));
    window_address_bits();

    // bin index, power scaling and step changed in mid-dwell: the fill restarts at the next pair
    // an odd bin on lane 3 walks the phase through all 512 twiddles, and a short step shift drives the level
    // into its step_max limit
    wait_mid_dwell(1'b1);
    write_register(ADDR_BIN_INDEX + 16'(4 * (4 * 0 + 0)), beam_bin(0));
    write_register(ADDR_BIN_INDEX + 16'(4 * (4 * 2 + 1)), 17);
    write_register(ADDR_BIN_INDEX + 16'(4 * (4 * 3 + 0)), 97);
    write_register(ADDR_POWER, 2);
    write_register(ADDR_STEP, (LOOP_MAX << 8) | 8);
    checked_update();
    checked_update();
    loop_settings();
    write_register(ADDR_POWER, 0);
    checked_update();

    // weights at both rails, loaded with the loop stopped
    wait_mid_dwell(1'b0);
    set_ctrl(1'b0, 4'hF);
    for (int p = 0; p < 8; p++)
      write_register(ADDR_WEIGHT_SET + 16'(4 * p), (p % 2) ? 32'hFE00_01FF : 32'h01FF_FE00);
    set_ctrl(1'b0, 4'hF, 1'b1);
    wait_cycles(40);
    check_register(ADDR_CTRL, 32'h0000_00F0);
    check_weights();
    set_ctrl(1'b1, 4'hF);
    wait_loop_start(100);
    checked_update();
    check_weights();

    // back to unity
    wait_mid_dwell(1'b0);
    set_ctrl(1'b0, 4'hF);
    for (int p = 0; p < 8; p++)
      write_register(ADDR_WEIGHT_SET + 16'(4 * p), 32'h0100_0000);
    set_ctrl(1'b0, 4'hF, 1'b1);
    wait_cycles(40);
    check_weights();

    // beam cadence error and gap, with the interrupt
    clear_errors();
    write_register(ADDR_IRQ_ENABLE, 32'h100);
    beam_extra = 1;
    wait_cycles(20);
    beam_skip = 3;
    wait_cycles(20);
    if (irq !== 1'b1)
      error("irq low after a cadence error");
    check_errors(11'h100, 11'h1FF);
    write_register(ADDR_ERRORS, 32'h100);
    wait_cycles(4);
    if (irq !== 1'b0)
      error("irq still high two cfg cycles after the cadence bit was cleared");
    check_errors(11'h000, 11'h100);
    write_register(ADDR_IRQ_ENABLE, 32'h000);

    // marker dropped on lane 1
    set_ctrl(1'b1, 4'hF);
    wait_loop_start(100);
    marker_fault(1, 1'b1);
    check_errors((11'h1 << ERR_ALIGN) | (11'h1 << (ERR_MARKER + 1)), 11'h4F0);

    // a bit written with 0 stays set
    write_register(ADDR_ERRORS, 32'h1 << (ERR_MARKER + 1));
    check_errors(11'h1 << ERR_ALIGN, 11'h4F0);
    clear_errors();

    // marker where none belongs on lane 2
    wait_loop_start(3 * FRAME * WINDOW);
    marker_fault(2, 1'b0);
    check_errors((11'h1 << ERR_ALIGN) | (11'h1 << (ERR_MARKER + 2)), 11'h4F0);
    clear_errors();

    // lane 3 runs fast until its buffer overflows, with no marker among the repeated words
    wait_loop_start(3 * FRAME * WINDOW);
    wait_mid_dwell(1'b0);
    if (u_bank.launched[3] % WINDOW < 10 || u_bank.launched[3] % WINDOW > 440)
      wait_cycles(30 * FRAME);
    u_bank.fast_words[3] = 80;
    model_stop(1'b1);
    wait_cycles(80 * 3 + 40);
    check_errors((11'h1 << ERR_ALIGN) | 11'h8, 11'h408);
    clear_errors();
    wait_loop_start(3 * FRAME * WINDOW);
    checked_update();
    check_errors(11'h000, 11'h4FF);
  endtask

  // a marker dropped or added on one lane, away from the dwell ends
  task automatic marker_fault(int lane, bit drop);
    longint marker = next_marker(lane, 8);
    longint target = drop ? marker : marker + 100;
    while (loop_phase != LOOP_OFF && placed && ((target - start_frame) % (pair_settle + WINDOW) < 30
                                               || (target - start_frame) % (pair_settle + WINDOW) > pair_settle + WINDOW - 30)) begin
      marker += WINDOW;
      target += WINDOW;
    end
    wait_launch(lane, target - 2);
    if (drop)
      u_bank.drop_marker[lane] = 1'b1;
    else
      u_bank.extra_marker[lane] = 1'b1;
    wait_launch(lane, target);
    model_stop(1'b1);
    wait_cycles(60);
  endtask

  // a lane restart abandons the update

  task automatic check_abandoned(int u, logic [31:0] log_before[8]);
    logic [31:0] value;
    check_register(ADDR_UPDATES, u);
    for (int p = 0; p < 8; p++) begin
      read_register(ADDR_LOG_WEIGHT + 16'(4 * (8 * (u % 32) + p)), value);
      if (value != log_before[p])
        error($sformatf("abandoned update %0d wrote the weight log of path %0d", u, p));
    end
    check_weights();
  endtask

  task automatic read_log(int u, output logic [31:0] log_words[8]);
    for (int p = 0; p < 8; p++)
      read_register(ADDR_LOG_WEIGHT + 16'(4 * (8 * (u % 32) + p)), log_words[p]);
  endtask

  task automatic test_restart();
    logic [31:0] log_before[8];
    watchdog_cycles = 40000;
    random_skews();
    beam_mode = BEAM_TONE;
    start_loop();
    release_lanes();
    wait_loop_start(6000);
    checked_update();

    // rx reset of lane 2 in a plus dwell
    wait_mid_dwell(1'b0);
    read_log(updates, log_before);
    rx_reset_pulse(2, RESET_LENGTH);
    wait_cycles(40);
    check_errors((11'h1 << ERR_ALIGN) | 11'h4, 11'h404);
    check_abandoned(updates, log_before);
    clear_errors();
    wait_loop_start(3 * FRAME * WINDOW);
    checked_update();

    // lane 1 stops for 24 words in a minus dwell, so its buffer runs dry
    wait_mid_dwell(1'b1);
    read_log(updates, log_before);
    u_bank.stopped[1] = 1'b1;
    model_stop(1'b1);
    wait_cycles(24 * FRAME);
    u_bank.stopped[1] = 1'b0;
    check_errors((11'h1 << ERR_ALIGN) | 11'h2, 11'h402);
    check_abandoned(updates, log_before);
    clear_errors();
    wait_loop_start(3 * FRAME * WINDOW);
    checked_update();
    check_errors(11'h000, 11'h4FF);
  endtask

  // one lane's recovered clock stops

  task automatic test_lane_failure();
    watchdog_cycles = 40000;
    random_skews();
    beam_mode = BEAM_TONE;
    start_loop();
    release_lanes();
    wait_loop_start(6000);
    checked_update();

    // lane 2 fails, and the other three realign once it is disabled
    wait_mid_dwell(1'b0);
    u_bank.stopped[2] = 1'b1;
    model_stop(1'b1);
    wait_cycles(600);
    check_errors((11'h1 << ERR_ALIGN) | 11'h4, 11'h404);
    check_status(1'b0, 1'b0, 4'hF);
    set_ctrl(1'b1, 4'hB);
    clear_errors();
    wait_loop_start(3 * FRAME * WINDOW);
    check_status(1'b1, 1'b1, 4'hB);
    checked_update();
    checked_update();
    check_errors(11'h000, 11'h4FF);

    // lane 2 returns: reset with its clock running, then enabled while another lane restarts
    u_bank.stopped[2] = 1'b0;
    wait_cycles(8 * FRAME);
    rx_reset_pulse(2, RESET_LENGTH);
    wait_mid_dwell(1'b0);
    set_ctrl(1'b1, 4'hF);
    rx_reset_pulse(0, RESET_LENGTH);
    clear_errors();
    wait_loop_start(3 * FRAME * WINDOW);
    check_status(1'b1, 1'b1, 4'hF);
    checked_update();
    check_errors(11'h000, 11'h4FF);
    enable_after_marker();
  endtask

  // Lane 0 is enabled in the core cycle after its marker was taken at the pins, so that word is never written and
  // the lanes must meet at the next marker. Lanes 1 to 3 trail lane 0 by five to six words, so the enable reaches
  // them before their markers do.
  task automatic enable_after_marker();
    realtime word = FRAME * period;
    longint reference = u_bank.launched[0] + 40;
    longint marker;

    // every lane disabled, which takes effect once an rx reset has dropped the alignment
    set_ctrl(1'b0, 4'h0);
    rx_reset_pulse(1, RESET_LENGTH);
    wait_cycles(20 * FRAME);
    check_status(1'b0, 1'b0, 4'h0);
    clear_errors();

    // trailing lanes
    for (int lane = 1; lane < 4; lane++) begin
      real behind = (predicted_launch(lane, reference) - predicted_launch(0, reference)) / word;
      u_bank.skew[lane] += 5 - int'($floor(behind));
    end
    wait_cycles(8 * FRAME);
    for (int lane = 1; lane < 4; lane++) begin
      real behind = (predicted_launch(lane, reference) - predicted_launch(0, reference)) / word;
      if (behind < 5.0 || behind >= 6.0)
        fatal($sformatf("lane %0d is %0.2f words behind lane 0, not 5 to 6", lane, behind));
    end

    marker = next_marker(0, 20);
    wait_until(predicted_launch(0, marker) + word + 0.6 * period);
    set_ctrl(1'b1, 4'hF);
    wait_loop_start(3 * FRAME * WINDOW);
    expect_alignment_frame(marker + WINDOW, marker + WINDOW);
    checked_update();
    check_errors(11'h000, 11'h4FF);
  endtask


  // memory read-outs that meet the writer in the same cycle

  // index of the first core edge after t; core edge k is at (k + 0.5) periods
  function automatic longint edge_after(realtime t);
    return longint'($floor(t / period - 0.5)) + 1;
  endfunction

  // an AXI read whose address handshake falls on core edge 'target', which must be a cfg edge (even)
  task automatic read_at_edge(longint target, logic [15:0] address, output logic [31:0] value);
    if (target % 2 != 0 || target - 1 <= core_cycle)
      fatal($sformatf("read planned for core edge %0d at cycle %0d", target, core_cycle));
    wait_until((target - 1) * period + period / 8);
    read_register(address, value);
    if (2 * (u_axi.read_handshake - 1) != target)
      error($sformatf("read of 0x%04h taken at core edge %0d, planned for %0d", address, 2 * (u_axi.read_handshake - 1), target));
  endtask

  // A window word is written a fixed number of core edges after its launch, and port 1 is read a fixed number of
  // edges after the handshake. Neither delay is seen at the pins, so every gap between launch and handshake is
  // tried once, and a window whose writer falls on cfg edges is met in the same cycle by one of the reads.
  task automatic window_collisions(int lane);
    int tried = 0;
    for (int gap = 4; gap <= 64; gap++) begin
      longint known = u_bank.launched[lane];
      longint base = edge_after(u_bank.launch_time[lane][known % u_bank.HISTORY]);
      longint m = known;
      longint target = base + gap;
      logic [31:0] value;
      bit recent;
      if (target % 2 != 0)
        continue;
      while (target < core_cycle + 4) begin
        target += FRAME;
        m++;
      end
      read_at_edge(target, ADDR_WINDOW + 16'(2048 * lane + 4 * (m % WINDOW)), value);
      check_window_value(lane, int'(m % WINDOW), value, recent);
      tried++;
    end
    $display("note: window %0d read at %0d gaps to its writer", lane, tried);
  endtask

  // bin and log words being written
  typedef enum int {MEMORY_BIN_POS, MEMORY_BIN_NEG, MEMORY_LOG_WEIGHT, MEMORY_LOG_STEP} memory_kind_e;

  function automatic logic [15:0] memory_address(memory_kind_e kind, int u, int word);
    case (kind)
      MEMORY_BIN_POS: return ADDR_BIN_POS + 16'(4 * (16 * (u % 16) + 4 * word));
      MEMORY_BIN_NEG: return ADDR_BIN_NEG + 16'(4 * (16 * (u % 16) + 4 * word));
      MEMORY_LOG_WEIGHT: return ADDR_LOG_WEIGHT + 16'(4 * (8 * (u % 32) + word));
      default: return ADDR_LOG_STEP + 16'(4 * (8 * (u % 32) + word));
    endcase
  endfunction

  function automatic logic [31:0] memory_expected(memory_kind_e kind, int u, int word);
    case (kind)
      MEMORY_BIN_POS: return 32'(power_plus[word][0]);
      MEMORY_BIN_NEG: return 32'(power_minus[word][0]);
      MEMORY_LOG_WEIGHT: return expect_log_weight[u % 32][word];
      default: return expect_log_step[u % 32][word];
    endcase
  endfunction

  // The bin powers of lanes 0 to 3 are written on four edges in a row after the last sample of a dwell, and the
  // eight log words of an update on eight. The read aims at one of two neighbouring words, whichever puts the
  // handshake on a cfg edge, after a read of both words before the write.
  task automatic memory_collision(memory_kind_e kind, int u, longint last, int gap);
    int first = (kind == MEMORY_BIN_POS || kind == MEMORY_BIN_NEG) ? 1 : 3;
    logic [31:0] previous[2];
    logic [31:0] value;
    logic [31:0] expected;
    longint reference;
    longint target;
    int word;
    for (int j = 0; j < 2; j++)
      read_register(memory_address(kind, u, first + j), previous[j]);
    for (int l = 0; l < 4; l++)
      if (active[l])
        wait_launch(l, last);
    reference = edge_after(latest_launch(last));
    word = first + int'((reference + gap + first) % 2);
    target = reference + gap + word;
    read_at_edge(target, memory_address(kind, u, word), value);
    expected = memory_expected(kind, u, word);
    if (value != expected && value != previous[word - first])
      error($sformatf("%s word %0d of pair %0d read %0d edges after the dwell: 0x%08h, expected 0x%08h or the old 0x%08h",
                      kind.name(), word, u, target - reference, value, expected, previous[word - first]));
  endtask

  // edges from the latest launch of a dwell's last sample to the handshake of a read that meets the write of the
  // first bin power, or of the first log word after a minus dwell; set from the pipeline depths of the RTL, and a
  // read that misses its write by a cycle still passes, so only the forwarding mutants show that these meet
  localparam int BIN_GAP = 25;
  localparam int LOG_GAP = 36;

  // core edge of the launch of sample 0, extrapolated from the latest launch of a lane
  function automatic longint launch_origin(int lane);
    longint m = u_bank.launched[lane];
    return edge_after(u_bank.launch_time[lane][m % u_bank.HISTORY]) - FRAME * m;
  endfunction

  task automatic test_memories();
    longint origin[4];
    watchdog_cycles = 80000;
    random_skews();
    beam_mode = BEAM_TONE;
    loop_settings();
    write_register(ADDR_SETTLE, 16);
    set_ctrl(1'b1, 4'hF);
    release_lanes();
    wait_loop_start(6000);

    // bin and log memories, one planned gap at each dwell end
    for (int trial = 0; trial < 6; trial++) begin
      int u;
      longint plus_last;
      longint minus_last;
      wait_mid_dwell(1'b0);
      u = updates;
      plus_last = start_frame + pair_settle + WINDOW - 1;
      minus_last = plus_last + pair_settle + WINDOW;
      memory_collision(MEMORY_BIN_POS, u, plus_last, BIN_GAP);
      if (trial % 2 == 0)
        memory_collision(MEMORY_BIN_NEG, u, minus_last, BIN_GAP);
      else
        memory_collision((trial % 4 == 1) ? MEMORY_LOG_WEIGHT : MEMORY_LOG_STEP, u, minus_last, LOG_GAP);
    end
    wait_cycles(150);
    check_update(updates - 1);

    // window memories, once every word holds a sample of this alignment, in two alignments one core cycle apart
    // so that every window has its writer on cfg edges in one of them
    wait_launch(0, alignment_frame + WINDOW + 8);
    for (int lane = 0; lane < 4; lane++)
      window_collisions(lane);
    for (int lane = 0; lane < 4; lane++) begin
      origin[lane] = launch_origin(lane);
      u_bank.fast_words[lane] = 1;
    end
    wait_cycles(4 * FRAME);
    for (int lane = 0; lane < 4; lane++)
      if (launch_origin(lane) != origin[lane] - 1)
        fatal($sformatf("lane %0d moved by %0d core cycles, not one earlier", lane, launch_origin(lane) - origin[lane]));
    rx_reset_pulse(0, RESET_LENGTH);
    wait_loop_start(3 * FRAME * WINDOW);
    clear_errors();
    wait_launch(0, alignment_frame + WINDOW + 8);
    for (int lane = 0; lane < 4; lane++)
      window_collisions(lane);
    check_errors(11'h000, 11'h4FF);
  endtask

  // run

  longint watchdog_cycles = 80000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period = period_ns * 1ns;
    seed_random(seed);
    $display("note: test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);
    start_bench();
    release_resets();
    case (test_name)
      "workload": test_workload();
      "acceptance": test_acceptance();
      "deskew": test_deskew();
      "resets": test_resets();
      "config": test_config();
      "restart": test_restart();
      "lanefail": test_lane_failure();
      "memories": test_memories();
      "deskew_margin": test_deskew_margin();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    beam_mode = BEAM_OFF;
    wait_cycles(40);
    if (dac_queue.size() > 0)
      error($sformatf("%0d beam vectors still wait for the DAC", dac_queue.size()));
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("note: %0d DAC vectors checked, %0d updates in the last epoch", dac_vectors, updates);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    wait (clocks_on);
    forever begin
      @(negedge core_clk);
      if (core_cycle > watchdog_cycles)
        fatal($sformatf("watchdog: %0d core cycles", watchdog_cycles));
    end
  end

endmodule
