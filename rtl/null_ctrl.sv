module null_ctrl #(
  parameter int BIN_ENGINES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                run,
  input  logic [5:0]                          dither_step,
  input  logic [9:0]                          settle_count,
  input  logic [5:0]                          step_shift,
  input  logic [7:0]                          step_max,
  input  logic [4:0]                          power_shift,
  input  logic [3:0][BIN_ENGINES-1:0][8:0]    bin_index,
  input  logic [7:0][9:0]                     weight_set_i,
  input  logic [7:0][9:0]                     weight_set_q,
  input  logic                                weight_load,
  output logic                                weight_load_done,
  input  logic                                frame_tick,
  input  logic                                aligned,
  input  logic                                align_start,
  input  logic                                align_lost,
  input  logic [3:0]                          lane_active,
  output logic                                apply,
  output logic                                tag_start,
  output logic                                tag_last,
  input  logic                                pwr_valid,
  input  logic [1:0]                          pwr_lane,
  input  logic [1:0]                          pwr_slot,
  input  logic [31:0]                         pwr_value,
  input  logic                                pwr_done,
  output logic                                pwr_polarity,
  output logic [4:0]                          pwr_update,
  output logic [4:0]                          pwr_shift,
  output logic [7:0][9:0]                     weight_i,
  output logic [7:0][9:0]                     weight_q,
  output logic [7:0]                          dither_up_i,
  output logic [7:0]                          dither_up_q,
  output logic [5:0]                          dither_amp,
  output logic [7:0][9:0]                     step_i,
  output logic [7:0][9:0]                     step_q,
  output logic                                log_write,
  output logic [4:0]                          log_update,
  input  logic                                log_busy,
  output logic                                running,
  output logic                                polarity,
  output logic [15:0]                         update_count,
  output logic                                update_done
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    PLUS,
    MINUS
  } phase_t;

  phase_t                             phase;
  logic [10:0]                        frame_count;
  logic [10:0]                        frame_next;
  logic                               in_last;
  logic                               abandon;
  logic                               arm_now;
  logic                               start_plus;
  logic                               enter_plus;
  logic                               collect_now;
  logic                               take_load;
  logic                               pending;
  logic [15:0]                        signs;
  logic [15:0]                        dither_sign;
  logic                               minus;
  logic [3:0][BIN_ENGINES-1:0][8:0]   bin_copy;

  // settings of the pair in progress, and of the pair being updated
  logic [5:0]                         pair_amp;
  logic [10:0]                        pair_last;
  logic [5:0]                         pair_shift;
  logic [7:0]                         pair_max;
  logic [4:0]                         pair_power;
  logic [5:0]                         update_shift;
  logic [7:0]                         update_max;
  logic [8:0]                         update_limit;

  logic                               collect;
  logic                               take_power;
  logic                               term_valid;
  logic signed [37:0]                 term;
  logic signed [37:0]                 difference;
  logic signed [37:0]                 shifted;
  logic                               launch;
  logic signed [8:0]                  level;
  logic signed [8:0]                  level_next;
  logic                               level_valid;
  logic signed [4:0]                  balance_i;
  logic signed [4:0]                  balance_q;
  logic signed [4:0]                  next_balance_i;
  logic signed [4:0]                  next_balance_q;
  logic signed [12:0]                 total_i;
  logic signed [12:0]                 total_q;
  logic signed [12:0]                 sum_i;
  logic signed [12:0]                 sum_q;
  logic signed [9:0]                  mean_i;
  logic signed [9:0]                  mean_q;
  logic [2:0]                         carry_i;
  logic [2:0]                         carry_q;
  logic [2:0]                         carry_next_i;
  logic [2:0]                         carry_next_q;
  logic                               mean_valid;
  logic                               step_valid;
  logic signed [9:0]                  raw_step [16];
  logic [7:0][9:0]                    new_step_i;
  logic [7:0][9:0]                    new_step_q;
  logic [7:0][9:0]                    new_weight_i;
  logic [7:0][9:0]                    new_weight_q;

  dither_lfsr u_lfsr (
    .clk(clk),
    .rst_n(rst_n),
    .advance(arm_now),
    .signs(signs)
  );

  // dwell sequence; a power stream still open at the next dwell end was never answered, so the
  // update is dropped and the loop restarts
  assign abandon = phase != IDLE && (!run || !aligned || align_lost || (collect_now && collect));
  assign arm_now = frame_tick && !abandon && ((phase == IDLE && run && aligned) || (phase == MINUS && tag_last));
  assign start_plus = phase == ARMED || (phase == MINUS && in_last);
  assign enter_plus = frame_tick && !abandon && start_plus;
  assign frame_next = (start_plus || (phase == PLUS && in_last)) ? 11'd0 : frame_count + 11'd1;
  assign collect_now = frame_tick && (phase == PLUS || phase == MINUS) && frame_next == pair_last;
  assign pending = (collect && pwr_polarity) || launch || level_valid || mean_valid || step_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      phase <= IDLE;
      frame_count <= '0;
      in_last <= 1'b0;
      tag_start <= 1'b0;
      tag_last <= 1'b0;
      apply <= 1'b0;
    end else begin
      apply <= enter_plus;
      if (frame_tick) begin
        in_last <= tag_last;
        tag_start <= arm_now && !align_start && bin_index != bin_copy;
        tag_last <= collect_now;
        frame_count <= frame_next;
        if (enter_plus) begin
          phase <= PLUS;
        end else if (phase == PLUS && in_last) begin
          phase <= MINUS;
        end else if (arm_now && phase == IDLE) begin
          phase <= ARMED;
        end
      end
    end
  end

  // an alignment restarts every engine with the live bin indices, so the copy takes them as well
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_copy <= '0;
    end else if (arm_now || (frame_tick && align_start)) begin
      bin_copy <= bin_index;
    end
  end

  // settings are sampled one frame before the plus dwell, so the fill restart can be tagged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_amp <= '0;
      pair_last <= '0;
      pair_shift <= '0;
      pair_max <= '0;
      pair_power <= '0;
      update_shift <= '0;
      update_max <= '0;
      update_limit <= '0;
    end else if (arm_now) begin
      pair_amp <= dither_step;
      pair_last <= {1'b0, settle_count} + 11'd510;
      pair_shift <= step_shift;
      pair_max <= step_max;
      pair_power <= power_shift;
      update_shift <= pair_shift;
      update_max <= pair_max;
      update_limit <= 9'd511 - {3'd0, pair_amp};
    end
  end

  // power stream of each dwell, plus terms added and minus terms subtracted
  assign take_power = collect && pwr_valid && lane_active[pwr_lane] && int'(pwr_slot) < BIN_ENGINES;

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      collect <= 1'b0;
      launch <= 1'b0;
    end else begin
      launch <= collect && pwr_done && pwr_polarity;
      if (collect_now) begin
        collect <= 1'b1;
      end else if (pwr_done || (arm_now && take_load)) begin
        collect <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_polarity <= 1'b0;
      pwr_update <= '0;
      pwr_shift <= '0;
    end else if (collect_now) begin
      pwr_polarity <= phase == MINUS;
      pwr_update <= update_count[4:0];
      if (phase == PLUS) begin
        pwr_shift <= pair_power;
      end
    end
  end

  // each power is signed and registered ahead of the accumulator to keep the lane select out of the adder path.
  // The last power of a dwell is still added before launch reads the difference.
  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= take_power;
    end
  end

  always_ff @(posedge clk) begin
    if (take_power) begin
      term <= pwr_polarity ? -signed'({6'd0, pwr_value}) : signed'({6'd0, pwr_value});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference <= '0;
    end else if (collect_now && phase == PLUS) begin
      difference <= '0;
    end else if (term_valid) begin
      difference <= difference + term;
    end
  end

  // scaled and limited step
  assign shifted = difference >>> update_shift;

  always_comb begin
    if (shifted > signed'({30'd0, update_max})) begin
      level_next = signed'({1'b0, update_max});
    end else if (shifted < -signed'({30'd0, update_max})) begin
      level_next = -signed'({1'b0, update_max});
    end else begin
      level_next = shifted[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      level <= level_next;
    end
  end

  // raw step of part i is -L for a plus sign and +L otherwise
  always_comb begin
    for (int part = 0; part < 16; part++) begin
      if (dither_sign[part]) begin
        raw_step[part] = -10'(level);
      end else begin
        raw_step[part] = 10'(level);
      end
    end
  end

  // zero-mean step, remainder carried to the next update; the sum of the raw steps is L times
  // the count of minus signs less the count of plus signs
  always_comb begin
    next_balance_i = 5'sd8;
    next_balance_q = 5'sd8;
    for (int path = 0; path < 8; path++) begin
      next_balance_i = next_balance_i - {3'd0, signs[2*path], 1'b0};
      next_balance_q = next_balance_q - {3'd0, signs[2*path+1], 1'b0};
    end
  end

  always_comb begin
    total_i = level * balance_i;
    total_q = level * balance_q;
    sum_i = total_i + 13'(carry_i);
    sum_q = total_q + 13'(carry_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      mean_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      mean_valid <= level_valid;
      step_valid <= mean_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      mean_i <= 10'(sum_i >>> 3);
      mean_q <= 10'(sum_q >>> 3);
      carry_next_i <= sum_i[2:0];
      carry_next_q <= sum_q[2:0];
    end
  end

  // clamped weights
  function automatic logic [9:0] limited(input logic [9:0] weight, input logic [9:0] step, input logic [8:0] limit);
    logic signed [10:0] sum;
    logic signed [10:0] bound;
    sum = 11'(signed'(weight)) + 11'(signed'(step));
    bound = signed'({2'd0, limit});
    if (sum > bound) begin
      return bound[9:0];
    end else if (sum < -bound) begin
      return 10'(-bound);
    end else begin
      return sum[9:0];
    end
  endfunction

  always_comb begin
    for (int path = 0; path < 8; path++) begin
      new_step_i[path] = raw_step[2*path] - mean_i;
      new_step_q[path] = raw_step[2*path+1] - mean_q;
      new_weight_i[path] = limited(weight_i[path], step_i[path], update_limit);
      new_weight_q[path] = limited(weight_q[path], step_q[path], update_limit);
    end
  end

  // weight loads wait for the log to read the stored weights
  assign take_load = weight_load && !weight_load_done && !log_write && !log_busy && (phase == IDLE || arm_now);

  // stored weights, signs and dither
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int path = 0; path < 8; path++) begin
        weight_i[path] <= 10'd256;
        weight_q[path] <= 10'd0;
      end
      dither_sign <= '0;
      balance_i <= 5'sd8;
      balance_q <= 5'sd8;
      dither_amp <= '0;
      minus <= 1'b0;
      carry_i <= '0;
      carry_q <= '0;
    end else if (abandon) begin
      dither_amp <= '0;
      minus <= 1'b0;
    end else if (take_load) begin
      weight_i <= weight_set_i;
      weight_q <= weight_set_q;
    end else if (step_valid) begin
      weight_i <= new_weight_i;
      weight_q <= new_weight_q;
      carry_i <= carry_next_i;
      carry_q <= carry_next_q;
      dither_sign <= signs;
      balance_i <= next_balance_i;
      balance_q <= next_balance_q;
      dither_amp <= pair_amp;
      minus <= 1'b0;
    end else if (enter_plus && !pending) begin
      dither_sign <= signs;
      balance_i <= next_balance_i;
      balance_q <= next_balance_q;
      dither_amp <= pair_amp;
      minus <= 1'b0;
    end else if (frame_tick && phase == PLUS && in_last) begin
      minus <= 1'b1;
    end
  end

  always_comb begin
    for (int path = 0; path < 8; path++) begin
      dither_up_i[path] = dither_sign[2*path] ^ minus;
      dither_up_q[path] = dither_sign[2*path+1] ^ minus;
    end
  end

  always_ff @(posedge clk) begin
    if (mean_valid) begin
      step_i <= new_step_i;
      step_q <= new_step_q;
    end
  end

  // update record and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_count <= '0;
      update_done <= 1'b0;
      log_write <= 1'b0;
      log_update <= '0;
      weight_load_done <= 1'b0;
    end else begin
      update_done <= step_valid && !abandon;
      log_write <= step_valid && !abandon;
      weight_load_done <= take_load;
      if (step_valid && !abandon) begin
        update_count <= update_count + 16'd1;
        log_update <= update_count[4:0];
      end
    end
  end

  assign running = phase != IDLE;
  assign polarity = phase == MINUS;

endmodule
