module cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bridge_valid,
  input  logic        bridge_write,
  input  logic [3:0]  bridge_target,
  input  logic [8:0]  bridge_index,
  input  logic [10:0] bridge_wdata,
  output logic        bridge_done,
  output logic        bridge_err,
  output logic [31:0] bridge_rdata,
  output logic [10:0] errors,
  input  logic        load_pending,
  output logic        load_ack,
  output logic        weight_load,
  input  logic        weight_loaded,
  input  logic        aligned,
  input  logic        loop_running,
  input  logic        polarity,
  input  logic [3:0]  lane_active,
  input  logic [3:0]  slip,
  input  logic [3:0]  marker_err,
  input  logic        cadence_err,
  input  logic        update_done,
  input  logic        align_lost,
  input  logic [15:0] update_count,
  input  logic [7:0][9:0] weight_i,
  input  logic [7:0][9:0] weight_q,
  output logic [7:0]  mem_csb_n,
  output logic [8:0]  mem_addr,
  input  logic [7:0][31:0] mem_rdata
);

  localparam logic [3:0] TARGET_STATUS = 4'h0;
  localparam logic [3:0] TARGET_ERRORS = 4'h1;
  localparam logic [3:0] TARGET_UPDATES = 4'h2;
  localparam logic [3:0] TARGET_WEIGHT = 4'h3;

  // the two halves use a four-phase handshake of flop outputs, and request, response and sticky bits hold for at
  // least one cfg cycle, so a core edge between two cfg edges never hides a change
  logic request;
  logic request_write;
  logic [3:0] request_target;
  logic [8:0] request_index;
  logic [10:0] request_wdata;
  logic core_ready;
  logic ack;
  logic [31:0] response;

  // cfg side
  logic start;

  assign start = bridge_valid & ~request & ~ack & core_ready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      if (ack | ~core_ready) begin
        request <= 1'b0;
      end
    end else if (start) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      request_write <= bridge_write;
      request_target <= bridge_target;
      request_index <= bridge_index;
      request_wdata <= bridge_wdata;
    end
  end

  assign bridge_done = request ? (ack | ~core_ready) : (bridge_valid & ~core_ready);
  assign bridge_err = ~core_ready;
  assign bridge_rdata = response;

  // core side sequence
  typedef enum logic [2:0] {
    IDLE,
    ADDRESS,
    MACRO,
    CAPTURE,
    HOLD
  } stage_t;

  stage_t stage;
  logic [3:0] target;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      stage <= IDLE;
      ack <= 1'b0;
      mem_csb_n <= '1;
    end else begin
      core_ready <= 1'b1;
      mem_csb_n <= '1;
      if (!request) begin
        stage <= IDLE;
        ack <= 1'b0;
      end else begin
        case (stage)
          IDLE: begin
            stage <= ADDRESS;
            if (request_target[3]) begin
              mem_csb_n[request_target[2:0]] <= 1'b0;
            end
          end
          ADDRESS: stage <= MACRO;
          MACRO: stage <= CAPTURE;
          CAPTURE: begin
            stage <= HOLD;
            ack <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage == IDLE && request) begin
      target <= request_target;
      mem_addr <= request_index;
    end
  end

  // read data
  logic capture;
  logic response_clk;
  logic [2:0] path;
  logic [31:0] selected;
  logic [7:0][31:0] weight_words;

  assign capture = (stage == CAPTURE) & request;

  for (genvar index = 0; index < 8; index++) begin : g_weight_word
    assign weight_words[index] = {{6{weight_i[index][9]}}, weight_i[index], {6{weight_q[index][9]}}, weight_q[index]};
  end
  assign path = mem_addr[2:0];

  always_comb begin
    selected = '0;
    case (target)
      TARGET_STATUS: selected = {24'b0, lane_active, 1'b0, polarity, loop_running, aligned};
      TARGET_ERRORS: selected = {21'b0, errors};
      TARGET_UPDATES: selected = {16'b0, update_count};
      TARGET_WEIGHT: selected = weight_words[path];
      default: begin
        if (target[3]) begin
          selected = mem_rdata[target[2:0]];
        end
      end
    endcase
  end

  clock_gate u_response_gate (
    .clk(core_clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= selected;
  end

  // sticky errors
  // a pulse in the same cycle as its W1C clear wins, so no event is lost
  logic [10:0] clear;
  logic [10:0] events;

  assign clear = (stage == IDLE && request && request_write) ? request_wdata : '0;
  assign events = {align_lost, update_done, cadence_err, marker_err, slip};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~clear) | events;
    end
  end

  // weight load handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_ack <= 1'b0;
    end else begin
      load_ack <= load_pending & (load_ack | weight_loaded);
    end
  end

  assign weight_load = load_pending & ~load_ack;

endmodule
