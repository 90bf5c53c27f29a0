module amp_bank (
  input  logic              core_clk,
  input  logic [191:0]      dac_data,
  output logic [3:0]        rx_clk,
  output logic [3:0][31:0]  lane_data
);
  import rutile_tb_pkg::*;

  localparam int HISTORY = 32768;
  localparam int LOOP_DELAY = 16;
  localparam int MARGIN = 2;

  realtime core_period = 13.02ns;
  bit started = 1'b0;

  // amplifier paths and the output network
  real gain_i[8];
  real gain_q[8];
  int network_i[8][8];
  int network_q[8][8];

  // lane controls, set by the testbench
  realtime phase[4];
  int skew[4];
  bit stopped[4];
  int fast_words[4];
  int slow_words[4];
  bit drop_marker[4];
  bit extra_marker[4];

  // what was sent: sample m of lane l at m mod HISTORY
  int sample_count = 0;
  int port_i[4][HISTORY];
  int port_q[4][HISTORY];
  int word_i[4][HISTORY];
  int word_q[4][HISTORY];
  realtime launch_time[4][HISTORY];
  int launched[4];
  longint lane_edges[4];

  initial begin
    rx_clk = '0;
    lane_data = '0;
    for (int l = 0; l < 4; l++) begin
      phase[l] = 0;
      skew[l] = 0;
      stopped[l] = 1'b0;
      fast_words[l] = 0;
      slow_words[l] = 0;
      drop_marker[l] = 1'b0;
      extra_marker[l] = 1'b0;
      launched[l] = -1000000;
      lane_edges[l] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      gain_i[p] = 1.0;
      gain_q[p] = 0.0;
    end
    build_network();
  end

  // H column b is the network's answer to a unit beam b
  function automatic void build_network();
    for (int b = 0; b < 8; b++) begin
      int x_i[8];
      int x_q[8];
      int y_i[8];
      int y_q[8];
      for (int e = 0; e < 8; e++) begin
        x_i[e] = (e == b) ? 1 : 0;
        x_q[e] = 0;
      end
      hybrid(x_i, x_q, y_i, y_q);
      for (int p = 0; p < 8; p++) begin
        network_i[p][b] = y_i[p];
        network_q[p][b] = y_q[p];
      end
    end
  endfunction

  function automatic void draw_gains();
    for (int p = 0; p < 8; p++) begin
      real magnitude = 1.0 + random_real(-0.1, 0.1);
      real angle = random_real(-0.1, 0.1);
      gain_i[p] = magnitude * $cos(angle);
      gain_q[p] = magnitude * $sin(angle);
    end
  endfunction

  // lane value of port l: round(H^H a), which is 8 o_l
  function automatic void ports_from_dac(input logic [191:0] bus, output int out_i[4], output int out_q[4]);
    int v_i[8];
    int v_q[8];
    real a_i[8];
    real a_q[8];
    unpack_bus(bus, v_i, v_q);
    for (int p = 0; p < 8; p++) begin
      a_i[p] = gain_i[p] * v_i[p] - gain_q[p] * v_q[p];
      a_q[p] = gain_i[p] * v_q[p] + gain_q[p] * v_i[p];
    end
    for (int l = 0; l < 4; l++) begin
      real sum_i = 0.0;
      real sum_q = 0.0;
      for (int p = 0; p < 8; p++) begin
        sum_i += network_i[p][l] * a_i[p] + network_q[p][l] * a_q[p];
        sum_q += network_i[p][l] * a_q[p] - network_q[p][l] * a_i[p];
      end
      out_i[l] = saturate(longint'($floor(sum_i + 0.5)), 15);
      out_q[l] = saturate(longint'($floor(sum_q + 0.5)), 15);
    end
  endfunction

  // coupled ports, one sample per frame from the DAC pins
  initial begin
    int cycle = 0;
    wait (started);
    forever begin
      @(negedge core_clk);
      if (cycle % FRAME == 0) begin
        int out_i[4];
        int out_q[4];
        ports_from_dac(dac_data, out_i, out_q);
        for (int l = 0; l < 4; l++) begin
          port_i[l][sample_count % HISTORY] = out_i[l];
          port_q[l][sample_count % HISTORY] = out_q[l];
        end
        sample_count++;
      end
      cycle++;
    end
  end

  // one sender per lane, on its own recovered clock
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      realtime period;
      wait (started);
      period = FRAME * core_period;
      #(phase[lane]);
      forever begin
        realtime high;
        realtime change;
        int m;
        int source;
        logic [31:0] word;
        while (stopped[lane])
          #(period);
        rx_clk[lane] = 1'b1;
        lane_edges[lane]++;

        // sample m leaves skew words late and carries the port 16 samples back
        m = sample_count - skew[lane] - MARGIN;
        source = m - (LOOP_DELAY - MARGIN);
        word = '0;
        if (source >= 0) begin
          word[29:15] = 15'(port_i[lane][source % HISTORY]);
          word[14:0] = 15'(port_q[lane][source % HISTORY]);
        end
        if (m >= 0 && m % WINDOW == 0) begin
          word[31] = !drop_marker[lane];
          drop_marker[lane] = 1'b0;
        end else if (extra_marker[lane]) begin
          word[31] = 1'b1;
          extra_marker[lane] = 1'b0;
        end
        if (m >= 0) begin
          word_i[lane][m % HISTORY] = signed_field(32'(word[29:15]), 15);
          word_q[lane][m % HISTORY] = signed_field(32'(word[14:0]), 15);
          launch_time[lane][m % HISTORY] = $realtime;
          launched[lane] = m;
        end

        // the old word is unstable from 1.5 ns, the new one settles by 23 ns
        if (fast_words[lane] > 0) begin
          period = (FRAME - 1) * core_period;
          fast_words[lane]--;
        end else if (slow_words[lane] > 0) begin
          period = (FRAME + 1) * core_period;
          slow_words[lane]--;
        end else begin
          period = FRAME * core_period;
        end
        high = period / 2;
        change = random_real(1.5, 23.0) * 1ns;
        if (change > period - 2ns)
          change = period - 2ns;
        #(1.5ns);
        lane_data[lane] = next_random();
        if (change <= high) begin
          #(change - 1.5ns);
          lane_data[lane] = word;
          #(high - change);
          rx_clk[lane] = 1'b0;
          #(period - high);
        end else begin
          #(high - 1.5ns);
          rx_clk[lane] = 1'b0;
          #(change - high);
          lane_data[lane] = word;
          #(period - change);
        end
      end
    end
  end

endmodule
