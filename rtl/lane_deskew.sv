module lane_deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_enable,
  input  logic             apply,
  input  logic             tag_start,
  input  logic             tag_last,
  input  logic [3:0][4:0]  fill,
  input  logic [3:0][30:0] head,
  input  logic [3:0]       fifo_slip,
  output logic [3:0]       pop,
  output logic             smp_valid,
  output logic [1:0]       smp_lane,
  output logic [8:0]       smp_index,
  output logic [14:0]      smp_i,
  output logic [14:0]      smp_q,
  output logic             smp_start,
  output logic             smp_last,
  output logic             frame_tick,
  output logic             aligned,
  output logic             align_start,
  output logic             align_lost,
  output logic [3:0]       lane_active,
  output logic [3:0]       slip,
  output logic [3:0]       marker_err
);

  // a held marker with 8 words behind it: a 6-word lane spread, one word of recovered clock phase and the slower
  // pointer crossing on the latest lane took 7 words to the cycle
  localparam logic [4:0] HOLD_FILL = 5'd9;
  // the latest lane keeps one word in hand once aligned
  localparam logic [4:0] READY_FILL = 5'd2;
  // a marker is never held past this fill, even when every lane holds one, to avoid overflow
  // behind a lane whose clock stopped just after its marker
  localparam logic [4:0] STOP_FILL = 5'd12;

  logic [1:0] slot;
  logic [8:0] index;
  logic       first_frame;
  logic       frame_start;
  logic       frame_last;

  logic [3:0] present;
  logic [3:0] at_marker;
  logic [3:0] ready;
  logic [3:0] drop;
  logic [3:0] hunt;
  logic [3:0] slot_hit;
  logic [3:0] underflow;
  logic [3:0] marker_bad;
  logic [3:0] lost;
  logic       all_held;
  logic       align_now;
  logic       realign;
  logic       lose;
  logic       emit;
  logic       start_now;
  logic       last_now;
  logic [29:0] slot_word;

  // lane status
  for (genvar lane = 0; lane < 4; lane++) begin : g_status
    assign present[lane] = fill[lane] != 5'd0;
    assign at_marker[lane] = present[lane] && head[lane][30];
    assign ready[lane] = at_marker[lane] && fill[lane] >= READY_FILL;
    assign slot_hit[lane] = aligned && lane_active[lane] && slot == 2'(lane);
    assign underflow[lane] = slot_hit[lane] && !present[lane];
    assign marker_bad[lane] = slot_hit[lane] && present[lane] && (head[lane][30] != (index == 9'd0));
    assign lost[lane] = underflow[lane] || marker_bad[lane] || (aligned && lane_active[lane] && fifo_slip[lane]);
  end

  // a marker counts as held from the cycle it reaches the head, so the earliest lane keeps its marker
  // when the latest one arrives in the same cycle as the hold limit
  assign all_held = lane_active != 4'd0 && (at_marker | ~lane_active) == 4'hf;
  assign align_now = !aligned && all_held && (ready | ~lane_active) == 4'hf && lane_enable == lane_active;
  assign realign = aligned && apply && lane_enable != lane_active;
  assign lose = |lost;
  assign emit = |slot_hit && !lose && !realign;

  // hunt, hold and read
  for (genvar lane = 0; lane < 4; lane++) begin : g_pop
    assign drop[lane] = at_marker[lane] && ((fill[lane] >= HOLD_FILL && !all_held) || fill[lane] >= STOP_FILL);
    assign hunt[lane] = (present[lane] && !head[lane][30]) || drop[lane];
    // a disabled lane is emptied, so it returns without stale words
    assign pop[lane] = !lane_active[lane] ? present[lane] : aligned ? slot_hit[lane] : hunt[lane];
  end

  assign slot_word = slot[1] ? (slot[0] ? head[3][29:0] : head[2][29:0]) : (slot[0] ? head[1][29:0] : head[0][29:0]);

  // lane set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active <= '0;
    end else if (!aligned || apply) begin
      lane_active <= lane_enable;
    end
  end

  // alignment and frame count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (align_now) begin
      aligned <= 1'b1;
    end else if (lose || realign) begin
      aligned <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      slot <= '0;
      index <= '0;
    end else begin
      slot <= slot + 2'd1;
      index <= index + {8'd0, slot == 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_tick <= 1'b0;
    end else begin
      frame_tick <= align_now || (aligned && slot == 2'd3 && !lose && !realign);
    end
  end

  // frame tags
  assign start_now = frame_tick ? first_frame || tag_start : frame_start;
  assign last_now = frame_tick ? tag_last : frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_frame <= 1'b0;
    end else if (align_now) begin
      first_frame <= 1'b1;
    end else if (frame_tick) begin
      first_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_last <= 1'b0;
    end else if (frame_tick) begin
      frame_start <= start_now;
      frame_last <= last_now;
    end
  end

  // sample stream: the read stage stays beside the lane buffers, and the output register gives the hop to the
  // four window stores a cycle of its own
  logic        rd_valid;
  logic [1:0]  rd_lane;
  logic [8:0]  rd_index;
  logic [14:0] rd_i;
  logic [14:0] rd_q;
  logic        rd_start;
  logic        rd_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !emit) begin
      rd_valid <= 1'b0;
      rd_lane <= '0;
      rd_index <= '0;
      rd_i <= '0;
      rd_q <= '0;
      rd_start <= 1'b0;
      rd_last <= 1'b0;
    end else begin
      rd_valid <= 1'b1;
      rd_lane <= slot;
      rd_index <= index;
      rd_i <= slot_word[29:15];
      rd_q <= slot_word[14:0];
      rd_start <= start_now;
      rd_last <= last_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_lane <= '0;
      smp_index <= '0;
      smp_i <= '0;
      smp_q <= '0;
      smp_start <= 1'b0;
      smp_last <= 1'b0;
    end else begin
      smp_valid <= rd_valid;
      smp_lane <= rd_lane;
      smp_index <= rd_index;
      smp_i <= rd_i;
      smp_q <= rd_q;
      smp_start <= rd_start;
      smp_last <= rd_last;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_start <= 1'b0;
      align_lost <= 1'b0;
      slip <= '0;
      marker_err <= '0;
    end else begin
      align_start <= align_now;
      align_lost <= lose;
      slip <= fifo_slip | underflow;
      marker_err <= marker_bad;
    end
  end

endmodule
