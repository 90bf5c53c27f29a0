module cfg_regs #(
  parameter int BIN_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic [15:2] rd_addr,
  output logic        rd_done,
  output logic        rd_err,
  output logic [31:0] rd_data,
  input  logic        wr_valid,
  input  logic [15:2] wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_done,
  output logic        wr_err,
  output logic        bridge_valid,
  output logic        bridge_write,
  output logic [3:0]  bridge_target,
  output logic [8:0]  bridge_index,
  output logic [10:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_err,
  input  logic [31:0] bridge_rdata,
  input  logic [10:0] errors,
  input  logic        load_ack,
  output logic        load_pending,
  output logic        run,
  output logic [3:0]  lane_enable,
  output logic [5:0]  dither_step,
  output logic [9:0]  settle_count,
  output logic [5:0]  step_shift,
  output logic [7:0]  step_max,
  output logic [4:0]  power_shift,
  output logic [3:0][BIN_ENGINES-1:0][8:0] bin_index,
  output logic [7:0][9:0] weight_set_i,
  output logic [7:0][9:0] weight_set_q,
  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h524D_5041;

  localparam logic [13:0] ID_WORD = 14'h0000;
  localparam logic [13:0] CTRL_WORD = 14'h0001;
  localparam logic [13:0] DITHER_WORD = 14'h0002;
  localparam logic [13:0] SETTLE_WORD = 14'h0003;
  localparam logic [13:0] STEP_WORD = 14'h0004;
  localparam logic [13:0] POWER_WORD = 14'h0005;
  localparam logic [13:0] IRQ_ENABLE_WORD = 14'h0006;
  localparam logic [13:0] STATUS_WORD = 14'h0008;
  localparam logic [13:0] ERRORS_WORD = 14'h0009;
  localparam logic [13:0] UPDATES_WORD = 14'h000A;
  localparam logic [9:0] BIN_INDEX_BLOCK = 10'h001;
  localparam logic [10:0] WEIGHT_SET_BLOCK = 11'h004;
  localparam logic [10:0] WEIGHT_BLOCK = 11'h006;

  localparam logic [3:0] TARGET_STATUS = 4'h0;
  localparam logic [3:0] TARGET_ERRORS = 4'h1;
  localparam logic [3:0] TARGET_UPDATES = 4'h2;
  localparam logic [3:0] TARGET_WEIGHT = 4'h3;

  localparam logic [5:0] DITHER_RESET = 6'd4;
  localparam logic [9:0] SETTLE_RESET = 10'd64;
  localparam logic [5:0] STEP_SHIFT_RESET = 6'd21;
  localparam logic [7:0] STEP_MAX_RESET = 8'd8;
  localparam logic [9:0] WEIGHT_I_RESET = 10'sd256;

  // core-domain targets behind the bridge
  typedef struct packed {
    logic       hit;
    logic [3:0] target;
    logic [8:0] index;
  } core_decode_t;

  function automatic core_decode_t decode_core(input logic [15:2] addr);
    core_decode_t result;
    result.hit = 1'b0;
    result.target = TARGET_STATUS;
    result.index = addr[10:2];
    if (addr[15:12] == 4'h1 || addr[15:12] == 4'h2) begin
      result.hit = 1'b1;
      result.target = {2'b10, addr[13], addr[11]};
    end else if (addr[15:12] == 4'h3) begin
      result.hit = 1'b1;
      result.target = {2'b11, addr[11:10]};
      result.index = {1'b0, addr[9:2]};
    end else if (addr[15:2] == STATUS_WORD) begin
      result.hit = 1'b1;
      result.target = TARGET_STATUS;
    end else if (addr[15:2] == ERRORS_WORD) begin
      result.hit = 1'b1;
      result.target = TARGET_ERRORS;
    end else if (addr[15:2] == UPDATES_WORD) begin
      result.hit = 1'b1;
      result.target = TARGET_UPDATES;
    end else if (addr[15:5] == WEIGHT_BLOCK) begin
      result.hit = 1'b1;
      result.target = TARGET_WEIGHT;
    end
    return result;
  endfunction

  core_decode_t rd_core;
  core_decode_t wr_core;
  logic rd_bridge;
  logic wr_bridge;

  assign rd_core = decode_core(rd_addr);
  assign wr_core = decode_core(wr_addr);
  assign rd_bridge = rd_core.hit;
  assign wr_bridge = wr_core.hit & (wr_core.target == TARGET_ERRORS);

  // cfg register decode
  logic [2:0] rd_path;
  logic [1:0] wr_lane;
  logic [1:0] wr_slot;
  logic [2:0] wr_path;
  logic rd_bin_index;
  logic rd_weight_set;
  logic wr_bin_index;
  logic wr_weight_set;

  assign rd_path = rd_addr[4:2];
  assign wr_lane = wr_addr[5:4];
  assign wr_slot = wr_addr[3:2];
  assign wr_path = wr_addr[4:2];
  assign rd_bin_index = rd_addr[15:6] == BIN_INDEX_BLOCK;
  assign rd_weight_set = rd_addr[15:5] == WEIGHT_SET_BLOCK;
  assign wr_bin_index = wr_addr[15:6] == BIN_INDEX_BLOCK;
  assign wr_weight_set = wr_addr[15:5] == WEIGHT_SET_BLOCK;

  logic [10:0] irq_enable;
  logic load_again;
  logic load_visible;
  logic [31:0] cfg_rdata;
  logic cfg_read_hit;
  logic cfg_write_hit;
  logic settings_hit;
  logic [15:0][8:0] bin_index_words;
  logic [7:0][31:0] weight_set_words;

  assign load_visible = (load_pending & ~load_ack) | load_again;

  always_comb begin
    cfg_rdata = '0;
    cfg_read_hit = 1'b1;
    case (rd_addr)
      ID_WORD: cfg_rdata = ID_VALUE;
      CTRL_WORD: cfg_rdata = {24'b0, lane_enable, 2'b0, load_visible, run};
      DITHER_WORD: cfg_rdata = {26'b0, dither_step};
      SETTLE_WORD: cfg_rdata = {22'b0, settle_count};
      STEP_WORD: cfg_rdata = {16'b0, step_max, 2'b0, step_shift};
      POWER_WORD: cfg_rdata = {27'b0, power_shift};
      IRQ_ENABLE_WORD: cfg_rdata = {21'b0, irq_enable};
      default: begin
        if (rd_bin_index) begin
          cfg_rdata = {23'b0, bin_index_words[rd_addr[5:2]]};
        end else if (rd_weight_set) begin
          cfg_rdata = weight_set_words[rd_path];
        end else begin
          cfg_read_hit = 1'b0;
        end
      end
    endcase
  end

  assign settings_hit = (wr_addr >= CTRL_WORD) & (wr_addr <= IRQ_ENABLE_WORD);
  assign cfg_write_hit = settings_hit | wr_bin_index | wr_weight_set;

  // bridge arbitration, reads first
  logic bridge_busy;
  logic bridge_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_busy <= 1'b0;
      bridge_read <= 1'b0;
    end else if (bridge_busy) begin
      if (bridge_done) begin
        bridge_busy <= 1'b0;
      end
    end else if (rd_valid & rd_bridge) begin
      bridge_busy <= 1'b1;
      bridge_read <= 1'b1;
    end else if (wr_valid & wr_bridge) begin
      bridge_busy <= 1'b1;
      bridge_read <= 1'b0;
    end
  end

  assign bridge_valid = bridge_busy;
  assign bridge_write = ~bridge_read;
  assign bridge_target = bridge_read ? rd_core.target : wr_core.target;
  assign bridge_index = bridge_read ? rd_core.index : wr_core.index;
  assign bridge_wdata = wr_data[10:0];

  // responses
  logic bridge_read_done;
  logic bridge_write_done;

  assign bridge_read_done = bridge_busy & bridge_read & bridge_done;
  assign bridge_write_done = bridge_busy & ~bridge_read & bridge_done;
  assign rd_done = (rd_valid & ~rd_bridge) | bridge_read_done;
  assign rd_err = rd_bridge ? bridge_err : ~cfg_read_hit;
  assign rd_data = rd_bridge ? bridge_rdata : cfg_rdata;
  assign wr_done = (wr_valid & ~wr_bridge) | bridge_write_done;
  assign wr_err = wr_bridge ? bridge_err : ~cfg_write_hit;

  // register bank
  // every gate also opens in reset, or the synchronous reset of its flops never sees a clock edge
  logic settings_write;
  logic settings_clk;

  assign settings_write = wr_valid & settings_hit;

  clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_write | ~rst_n),
    .scan_en(scan_en),
    .gclk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      lane_enable <= 4'hF;
      dither_step <= DITHER_RESET;
      settle_count <= SETTLE_RESET;
      step_shift <= STEP_SHIFT_RESET;
      step_max <= STEP_MAX_RESET;
      power_shift <= '0;
      irq_enable <= '0;
    end else begin
      case (wr_addr)
        CTRL_WORD: begin
          run <= wr_data[0];
          lane_enable <= wr_data[7:4];
        end
        DITHER_WORD: dither_step <= wr_data[5:0];
        SETTLE_WORD: settle_count <= wr_data[9:0];
        STEP_WORD: begin
          step_shift <= wr_data[5:0];
          step_max <= wr_data[15:8];
        end
        POWER_WORD: power_shift <= wr_data[4:0];
        IRQ_ENABLE_WORD: irq_enable <= wr_data[10:0];
        default: ;
      endcase
    end
  end

  // bin indices, one gate per word
  // slots at or above BIN_ENGINES have no register, so writes there are dropped with OKAY
  for (genvar lane = 0; lane < 4; lane++) begin : g_bin_lane
    for (genvar slot = 0; slot < BIN_ENGINES; slot++) begin : g_bin_slot
      logic word_write;
      logic word_clk;
      logic [8:0] value;

      assign word_write = wr_valid & wr_bin_index & (wr_lane == lane) & (wr_slot == slot);

      clock_gate u_gate (
        .clk(clk),
        .enable(word_write | ~rst_n),
        .scan_en(scan_en),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= wr_data[8:0];
        end
      end

      assign bin_index[lane][slot] = value;
      assign bin_index_words[4 * lane + slot] = value;
    end

    for (genvar slot = BIN_ENGINES; slot < 4; slot++) begin : g_bin_absent
      assign bin_index_words[4 * lane + slot] = '0;
    end
  end

  // weight set, one gate per path
  for (genvar path = 0; path < 8; path++) begin : g_weight_set
    logic word_write;
    logic word_clk;
    logic [9:0] value_i;
    logic [9:0] value_q;

    assign word_write = wr_valid & wr_weight_set & (wr_path == path);

    clock_gate u_gate (
      .clk(clk),
      .enable(word_write | ~rst_n),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        value_i <= WEIGHT_I_RESET;
        value_q <= '0;
      end else begin
        value_i <= wr_data[25:16];
        value_q <= wr_data[9:0];
      end
    end

    assign weight_set_i[path] = value_i;
    assign weight_set_q[path] = value_q;
    assign weight_set_words[path] = {{6{value_i[9]}}, value_i, {6{value_q[9]}}, value_q};
  end

  // weight load request
  // a request written while the core still shows the previous load as taken waits in load_again, because the
  // core drops load_ack only after it sees load_pending low
  logic load_write;

  assign load_write = wr_valid & (wr_addr == CTRL_WORD) & wr_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_again <= 1'b0;
    end else if (load_ack) begin
      load_pending <= 1'b0;
      if (load_write) begin
        load_again <= 1'b1;
      end
    end else if (load_write | load_again) begin
      load_pending <= 1'b1;
      load_again <= 1'b0;
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(errors & irq_enable);
    end
  end

endmodule
