module rutile_mpa #(
  parameter int BIN_ENGINES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst0_n,
  input  logic         rx_rst1_n,
  input  logic         rx_rst2_n,
  input  logic         rx_rst3_n,
  input  logic [191:0] beam_data,
  input  logic         beam_valid,
  output logic [191:0] dac_data,
  output logic         dac_valid,
  input  logic [31:0]  lane0_data,
  input  logic [31:0]  lane1_data,
  input  logic [31:0]  lane2_data,
  input  logic [31:0]  lane3_data,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic rx_reset0_n;
  logic rx_reset1_n;
  logic rx_reset2_n;
  logic rx_reset3_n;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_reset_n)
  );

  reset_sync u_rx_reset_sync0 (
    .clk(rx_clk0),
    .rst_in_n(rx_rst0_n),
    .test_mode(test_mode),
    .rst_out_n(rx_reset0_n)
  );

  reset_sync u_rx_reset_sync1 (
    .clk(rx_clk1),
    .rst_in_n(rx_rst1_n),
    .test_mode(test_mode),
    .rst_out_n(rx_reset1_n)
  );

  reset_sync u_rx_reset_sync2 (
    .clk(rx_clk2),
    .rst_in_n(rx_rst2_n),
    .test_mode(test_mode),
    .rst_out_n(rx_reset2_n)
  );

  reset_sync u_rx_reset_sync3 (
    .clk(rx_clk3),
    .rst_in_n(rx_rst3_n),
    .test_mode(test_mode),
    .rst_out_n(rx_reset3_n)
  );

  // configuration
  logic        rd_valid;
  logic [15:2] rd_addr;
  logic        rd_done;
  logic        rd_err;
  logic [31:0] rd_data;
  logic        wr_valid;
  logic [15:2] wr_addr;
  logic [31:0] wr_data;
  logic        wr_done;
  logic        wr_err;
  logic        bridge_valid;
  logic        bridge_write;
  logic [3:0]  bridge_target;
  logic [8:0]  bridge_index;
  logic [10:0] bridge_wdata;
  logic        bridge_done;
  logic        bridge_err;
  logic [31:0] bridge_rdata;
  logic [10:0] errors;
  logic        load_pending;
  logic        load_ack;
  logic        run;
  logic [3:0]  lane_enable;
  logic [5:0]  dither_step;
  logic [9:0]  settle_count;
  logic [5:0]  step_shift;
  logic [7:0]  step_max;
  logic [4:0]  power_shift;
  logic [3:0][BIN_ENGINES-1:0][8:0] bin_index;
  logic [7:0][9:0] weight_set_i;
  logic [7:0][9:0] weight_set_q;

  axi_slave u_axi_slave (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .axi_awaddr(axi_awaddr[15:2]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr[15:2]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_done(rd_done),
    .rd_err(rd_err),
    .rd_data(rd_data),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_done(wr_done),
    .wr_err(wr_err)
  );

  cfg_regs #(
    .BIN_ENGINES(BIN_ENGINES)
  ) u_cfg_regs (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_done(rd_done),
    .rd_err(rd_err),
    .rd_data(rd_data),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_done(wr_done),
    .wr_err(wr_err),
    .bridge_valid(bridge_valid),
    .bridge_write(bridge_write),
    .bridge_target(bridge_target),
    .bridge_index(bridge_index),
    .bridge_wdata(bridge_wdata),
    .bridge_done(bridge_done),
    .bridge_err(bridge_err),
    .bridge_rdata(bridge_rdata),
    .errors(errors),
    .load_ack(load_ack),
    .load_pending(load_pending),
    .run(run),
    .lane_enable(lane_enable),
    .dither_step(dither_step),
    .settle_count(settle_count),
    .step_shift(step_shift),
    .step_max(step_max),
    .power_shift(power_shift),
    .bin_index(bin_index),
    .weight_set_i(weight_set_i),
    .weight_set_q(weight_set_q),
    .irq(irq)
  );

  // memory read port, windows 0 to 3, bin powers, update log
  logic [7:0]       mem_csb_n;
  logic [8:0]       mem_addr;
  logic [7:0][31:0] mem_rdata;

  // transmit path
  logic [191:0] vec_data;
  logic         vec_valid;
  logic         cadence_err;
  logic [239:0] net_data;
  logic         net_valid;
  logic         net_load;
  logic [95:0]  prod_data;
  logic         prod_valid;
  logic         prod_group;
  logic [7:0][9:0] weight_i;
  logic [7:0][9:0] weight_q;
  logic [7:0]   dither_up_i;
  logic [7:0]   dither_up_q;
  logic [5:0]   dither_amp;

  beam_in u_beam_in (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .beam_data(beam_data),
    .beam_valid(beam_valid),
    .vec_data(vec_data),
    .vec_valid(vec_valid),
    .cadence_err(cadence_err)
  );

  hybrid_net u_hybrid_net (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_data(vec_data),
    .in_valid(vec_valid),
    .out_data(net_data),
    .out_valid(net_valid),
    .out_load(net_load)
  );

  weight_mult u_weight_mult (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .weight_i(weight_i),
    .weight_q(weight_q),
    .dither_up_i(dither_up_i),
    .dither_up_q(dither_up_q),
    .dither_amp(dither_amp),
    .vec_data(net_data),
    .vec_valid(net_valid),
    .vec_load(net_load),
    .prod_data(prod_data),
    .prod_valid(prod_valid),
    .prod_group(prod_group)
  );

  dac_out u_dac_out (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .prod_data(prod_data),
    .prod_valid(prod_valid),
    .prod_group(prod_group),
    .dac_data(dac_data),
    .dac_valid(dac_valid)
  );

  // monitor lanes
  logic [3:0]       wr_rst_n;
  logic [3:0]       wr_valid_lane;
  logic [3:0][30:0] wr_word;
  logic [3:0][4:0]  fill;
  logic [3:0][30:0] head;
  logic [3:0]       fifo_slip;
  logic [3:0]       pop;
  logic [3:0]       lane_active;

  lane_capture u_lane_capture0 (
    .rx_clk(rx_clk0),
    .rx_rst_n(rx_reset0_n),
    .scan_en(scan_en),
    .core_rst_n(core_reset_n),
    .lane_enable(lane_active[0]),
    .lane_data(lane0_data),
    .wr_rst_n(wr_rst_n[0]),
    .wr_valid(wr_valid_lane[0]),
    .wr_word(wr_word[0])
  );

  lane_capture u_lane_capture1 (
    .rx_clk(rx_clk1),
    .rx_rst_n(rx_reset1_n),
    .scan_en(scan_en),
    .core_rst_n(core_reset_n),
    .lane_enable(lane_active[1]),
    .lane_data(lane1_data),
    .wr_rst_n(wr_rst_n[1]),
    .wr_valid(wr_valid_lane[1]),
    .wr_word(wr_word[1])
  );

  lane_capture u_lane_capture2 (
    .rx_clk(rx_clk2),
    .rx_rst_n(rx_reset2_n),
    .scan_en(scan_en),
    .core_rst_n(core_reset_n),
    .lane_enable(lane_active[2]),
    .lane_data(lane2_data),
    .wr_rst_n(wr_rst_n[2]),
    .wr_valid(wr_valid_lane[2]),
    .wr_word(wr_word[2])
  );

  lane_capture u_lane_capture3 (
    .rx_clk(rx_clk3),
    .rx_rst_n(rx_reset3_n),
    .scan_en(scan_en),
    .core_rst_n(core_reset_n),
    .lane_enable(lane_active[3]),
    .lane_data(lane3_data),
    .wr_rst_n(wr_rst_n[3]),
    .wr_valid(wr_valid_lane[3]),
    .wr_word(wr_word[3])
  );

  lane_fifo u_lane_fifo0 (
    .rx_clk(rx_clk0),
    .wr_rst_n(wr_rst_n[0]),
    .wr_valid(wr_valid_lane[0]),
    .wr_word(wr_word[0]),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_rst_n(rx_reset0_n),
    .pop(pop[0]),
    .fill(fill[0]),
    .head(head[0]),
    .slip(fifo_slip[0])
  );

  lane_fifo u_lane_fifo1 (
    .rx_clk(rx_clk1),
    .wr_rst_n(wr_rst_n[1]),
    .wr_valid(wr_valid_lane[1]),
    .wr_word(wr_word[1]),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_rst_n(rx_reset1_n),
    .pop(pop[1]),
    .fill(fill[1]),
    .head(head[1]),
    .slip(fifo_slip[1])
  );

  lane_fifo u_lane_fifo2 (
    .rx_clk(rx_clk2),
    .wr_rst_n(wr_rst_n[2]),
    .wr_valid(wr_valid_lane[2]),
    .wr_word(wr_word[2]),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_rst_n(rx_reset2_n),
    .pop(pop[2]),
    .fill(fill[2]),
    .head(head[2]),
    .slip(fifo_slip[2])
  );

  lane_fifo u_lane_fifo3 (
    .rx_clk(rx_clk3),
    .wr_rst_n(wr_rst_n[3]),
    .wr_valid(wr_valid_lane[3]),
    .wr_word(wr_word[3]),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .rx_rst_n(rx_reset3_n),
    .pop(pop[3]),
    .fill(fill[3]),
    .head(head[3]),
    .slip(fifo_slip[3])
  );

  // deskew
  logic        apply;
  logic        tag_start;
  logic        tag_last;
  logic        smp_valid;
  logic [1:0]  smp_lane;
  logic [8:0]  smp_index;
  logic [14:0] smp_i;
  logic [14:0] smp_q;
  logic        smp_start;
  logic        smp_last;
  logic        frame_tick;
  logic        aligned;
  logic        align_start;
  logic        align_lost;
  logic [3:0]  slip;
  logic [3:0]  marker_err;

  lane_deskew u_lane_deskew (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .lane_enable(lane_enable),
    .apply(apply),
    .tag_start(tag_start),
    .tag_last(tag_last),
    .fill(fill),
    .head(head),
    .fifo_slip(fifo_slip),
    .pop(pop),
    .smp_valid(smp_valid),
    .smp_lane(smp_lane),
    .smp_index(smp_index),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_start(smp_start),
    .smp_last(smp_last),
    .frame_tick(frame_tick),
    .aligned(aligned),
    .align_start(align_start),
    .align_lost(align_lost),
    .lane_active(lane_active),
    .slip(slip),
    .marker_err(marker_err)
  );

  // window memories
  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic        start;
    logic        last;
    logic [14:0] new_i;
    logic [14:0] new_q;
    logic [14:0] old_i;
    logic [14:0] old_q;
  } window_sample_t;

  logic [3:0]       win_csb0_n;
  logic [3:0]       win_web0_n;
  logic [3:0][8:0]  win_addr0;
  logic [3:0][31:0] win_din0;
  logic [3:0][31:0] win_dout0;
  window_sample_t [3:0] window;
  window_sample_t   stream;

  window_store #(
    .LANE(0)
  ) u_window_store0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_lane(smp_lane),
    .smp_index(smp_index),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_start(smp_start),
    .smp_last(smp_last),
    .csb0_n(win_csb0_n[0]),
    .web0_n(win_web0_n[0]),
    .addr0(win_addr0[0]),
    .din0(win_din0[0]),
    .dout0(win_dout0[0]),
    .win_valid(window[0].valid),
    .win_lane(window[0].lane),
    .win_start(window[0].start),
    .win_last(window[0].last),
    .win_new_i(window[0].new_i),
    .win_new_q(window[0].new_q),
    .win_old_i(window[0].old_i),
    .win_old_q(window[0].old_q)
  );

  sram_512x32 u_win0 (
    .clk(core_clk),
    .csb0_n(win_csb0_n[0]),
    .web0_n(win_web0_n[0]),
    .addr0(win_addr0[0]),
    .din0(win_din0[0]),
    .dout0(win_dout0[0]),
    .csb1_n(mem_csb_n[0]),
    .addr1(mem_addr),
    .dout1(mem_rdata[0])
  );

  window_store #(
    .LANE(1)
  ) u_window_store1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_lane(smp_lane),
    .smp_index(smp_index),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_start(smp_start),
    .smp_last(smp_last),
    .csb0_n(win_csb0_n[1]),
    .web0_n(win_web0_n[1]),
    .addr0(win_addr0[1]),
    .din0(win_din0[1]),
    .dout0(win_dout0[1]),
    .win_valid(window[1].valid),
    .win_lane(window[1].lane),
    .win_start(window[1].start),
    .win_last(window[1].last),
    .win_new_i(window[1].new_i),
    .win_new_q(window[1].new_q),
    .win_old_i(window[1].old_i),
    .win_old_q(window[1].old_q)
  );

  sram_512x32 u_win1 (
    .clk(core_clk),
    .csb0_n(win_csb0_n[1]),
    .web0_n(win_web0_n[1]),
    .addr0(win_addr0[1]),
    .din0(win_din0[1]),
    .dout0(win_dout0[1]),
    .csb1_n(mem_csb_n[1]),
    .addr1(mem_addr),
    .dout1(mem_rdata[1])
  );

  window_store #(
    .LANE(2)
  ) u_window_store2 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_lane(smp_lane),
    .smp_index(smp_index),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_start(smp_start),
    .smp_last(smp_last),
    .csb0_n(win_csb0_n[2]),
    .web0_n(win_web0_n[2]),
    .addr0(win_addr0[2]),
    .din0(win_din0[2]),
    .dout0(win_dout0[2]),
    .win_valid(window[2].valid),
    .win_lane(window[2].lane),
    .win_start(window[2].start),
    .win_last(window[2].last),
    .win_new_i(window[2].new_i),
    .win_new_q(window[2].new_q),
    .win_old_i(window[2].old_i),
    .win_old_q(window[2].old_q)
  );

  sram_512x32 u_win2 (
    .clk(core_clk),
    .csb0_n(win_csb0_n[2]),
    .web0_n(win_web0_n[2]),
    .addr0(win_addr0[2]),
    .din0(win_din0[2]),
    .dout0(win_dout0[2]),
    .csb1_n(mem_csb_n[2]),
    .addr1(mem_addr),
    .dout1(mem_rdata[2])
  );

  window_store #(
    .LANE(3)
  ) u_window_store3 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_lane(smp_lane),
    .smp_index(smp_index),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_start(smp_start),
    .smp_last(smp_last),
    .csb0_n(win_csb0_n[3]),
    .web0_n(win_web0_n[3]),
    .addr0(win_addr0[3]),
    .din0(win_din0[3]),
    .dout0(win_dout0[3]),
    .win_valid(window[3].valid),
    .win_lane(window[3].lane),
    .win_start(window[3].start),
    .win_last(window[3].last),
    .win_new_i(window[3].new_i),
    .win_new_q(window[3].new_q),
    .win_old_i(window[3].old_i),
    .win_old_q(window[3].old_q)
  );

  sram_512x32 u_win3 (
    .clk(core_clk),
    .csb0_n(win_csb0_n[3]),
    .web0_n(win_web0_n[3]),
    .addr0(win_addr0[3]),
    .din0(win_din0[3]),
    .dout0(win_dout0[3]),
    .csb1_n(mem_csb_n[3]),
    .addr1(mem_addr),
    .dout1(mem_rdata[3])
  );

  // each store drives zeros between its own samples, so the four streams merge by OR
  assign stream = window[0] | window[1] | window[2] | window[3];

  // bin engines
  logic        acc_valid;
  logic [1:0]  acc_lane;
  logic        acc_last;
  logic [BIN_ENGINES-1:0][43:0] acc_i;
  logic [BIN_ENGINES-1:0][43:0] acc_q;

  for (genvar engine = 0; engine < BIN_ENGINES; engine++) begin : g_engine
    logic [3:0][8:0] engine_bin_index;
    logic            engine_valid;
    logic [1:0]      engine_lane;
    logic            engine_last;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign engine_bin_index[lane] = bin_index[lane][engine];
    end

    bin_engine u_bin_engine (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .win_valid(stream.valid),
      .win_lane(stream.lane),
      .win_start(stream.start),
      .win_last(stream.last),
      .win_new_i(stream.new_i),
      .win_new_q(stream.new_q),
      .win_old_i(stream.old_i),
      .win_old_q(stream.old_q),
      .bin_index(engine_bin_index),
      .acc_valid(engine_valid),
      .acc_lane(engine_lane),
      .acc_last(engine_last),
      .acc_i(acc_i[engine]),
      .acc_q(acc_q[engine])
    );

    // the engines run in step, so engine 0 supplies the shared sample tags
    if (engine == 0) begin : g_tags
      assign acc_valid = engine_valid;
      assign acc_lane = engine_lane;
      assign acc_last = engine_last;
    end
  end

  // bin powers
  logic        pwr_valid;
  logic [1:0]  pwr_lane;
  logic [1:0]  pwr_slot;
  logic [31:0] pwr_value;
  logic        pwr_done;
  logic        pwr_polarity;
  logic [4:0]  pwr_update;
  logic [4:0]  pwr_shift;
  logic        pos_csb0_n;
  logic        neg_csb0_n;
  logic        bin_web0_n;
  logic [7:0]  bin_addr0;
  logic [31:0] bin_din0;

  bin_power #(
    .BIN_ENGINES(BIN_ENGINES)
  ) u_bin_power (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .acc_valid(acc_valid),
    .acc_lane(acc_lane),
    .acc_last(acc_last),
    .acc_i(acc_i),
    .acc_q(acc_q),
    .power_shift(pwr_shift),
    .pwr_polarity(pwr_polarity),
    .pwr_update(pwr_update[3:0]),
    .pos_csb0_n(pos_csb0_n),
    .neg_csb0_n(neg_csb0_n),
    .web0_n(bin_web0_n),
    .addr0(bin_addr0),
    .din0(bin_din0),
    .pwr_valid(pwr_valid),
    .pwr_lane(pwr_lane),
    .pwr_slot(pwr_slot),
    .pwr_value(pwr_value),
    .pwr_done(pwr_done)
  );

  sram_256x32 u_bin_pos (
    .clk(core_clk),
    .csb0_n(pos_csb0_n),
    .web0_n(bin_web0_n),
    .addr0(bin_addr0),
    .din0(bin_din0),
    .dout0(),
    .csb1_n(mem_csb_n[4]),
    .addr1(mem_addr[7:0]),
    .dout1(mem_rdata[4])
  );

  sram_256x32 u_bin_neg (
    .clk(core_clk),
    .csb0_n(neg_csb0_n),
    .web0_n(bin_web0_n),
    .addr0(bin_addr0),
    .din0(bin_din0),
    .dout0(),
    .csb1_n(mem_csb_n[5]),
    .addr1(mem_addr[7:0]),
    .dout1(mem_rdata[5])
  );

  // nulling loop
  logic        weight_load;
  logic        weight_load_done;
  logic [7:0][9:0] step_i;
  logic [7:0][9:0] step_q;
  logic        log_write;
  logic [4:0]  log_update;
  logic        log_busy;
  logic        running;
  logic        polarity;
  logic [15:0] update_count;
  logic        update_done;
  logic        log_csb0_n;
  logic        log_web0_n;
  logic [7:0]  log_addr0;
  logic [31:0] weight_din0;
  logic [31:0] step_din0;

  null_ctrl #(
    .BIN_ENGINES(BIN_ENGINES)
  ) u_null_ctrl (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .run(run),
    .dither_step(dither_step),
    .settle_count(settle_count),
    .step_shift(step_shift),
    .step_max(step_max),
    .power_shift(power_shift),
    .bin_index(bin_index),
    .weight_set_i(weight_set_i),
    .weight_set_q(weight_set_q),
    .weight_load(weight_load),
    .weight_load_done(weight_load_done),
    .frame_tick(frame_tick),
    .aligned(aligned),
    .align_start(align_start),
    .align_lost(align_lost),
    .lane_active(lane_active),
    .apply(apply),
    .tag_start(tag_start),
    .tag_last(tag_last),
    .pwr_valid(pwr_valid),
    .pwr_lane(pwr_lane),
    .pwr_slot(pwr_slot),
    .pwr_value(pwr_value),
    .pwr_done(pwr_done),
    .pwr_polarity(pwr_polarity),
    .pwr_update(pwr_update),
    .pwr_shift(pwr_shift),
    .weight_i(weight_i),
    .weight_q(weight_q),
    .dither_up_i(dither_up_i),
    .dither_up_q(dither_up_q),
    .dither_amp(dither_amp),
    .step_i(step_i),
    .step_q(step_q),
    .log_write(log_write),
    .log_update(log_update),
    .log_busy(log_busy),
    .running(running),
    .polarity(polarity),
    .update_count(update_count),
    .update_done(update_done)
  );

  update_log u_update_log (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .log_write(log_write),
    .log_update(log_update),
    .weight_i(weight_i),
    .weight_q(weight_q),
    .step_i(step_i),
    .step_q(step_q),
    .busy(log_busy),
    .log_csb0_n(log_csb0_n),
    .log_web0_n(log_web0_n),
    .log_addr0(log_addr0),
    .weight_din0(weight_din0),
    .step_din0(step_din0)
  );

  sram_256x32 u_log_weight (
    .clk(core_clk),
    .csb0_n(log_csb0_n),
    .web0_n(log_web0_n),
    .addr0(log_addr0),
    .din0(weight_din0),
    .dout0(),
    .csb1_n(mem_csb_n[6]),
    .addr1(mem_addr[7:0]),
    .dout1(mem_rdata[6])
  );

  sram_256x32 u_log_step (
    .clk(core_clk),
    .csb0_n(log_csb0_n),
    .web0_n(log_web0_n),
    .addr0(log_addr0),
    .din0(step_din0),
    .dout0(),
    .csb1_n(mem_csb_n[7]),
    .addr1(mem_addr[7:0]),
    .dout1(mem_rdata[7])
  );

  // status and memory read-out
  cfg_bridge u_cfg_bridge (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .bridge_valid(bridge_valid),
    .bridge_write(bridge_write),
    .bridge_target(bridge_target),
    .bridge_index(bridge_index),
    .bridge_wdata(bridge_wdata),
    .bridge_done(bridge_done),
    .bridge_err(bridge_err),
    .bridge_rdata(bridge_rdata),
    .errors(errors),
    .load_pending(load_pending),
    .load_ack(load_ack),
    .weight_load(weight_load),
    .weight_loaded(weight_load_done),
    .aligned(aligned),
    .loop_running(running),
    .polarity(polarity),
    .lane_active(lane_active),
    .slip(slip),
    .marker_err(marker_err),
    .cadence_err(cadence_err),
    .update_done(update_done),
    .align_lost(align_lost),
    .update_count(update_count),
    .weight_i(weight_i),
    .weight_q(weight_q),
    .mem_csb_n(mem_csb_n),
    .mem_addr(mem_addr),
    .mem_rdata(mem_rdata)
  );

endmodule
