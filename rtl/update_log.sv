module update_log (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            log_write,
  input  logic [4:0]      log_update,
  input  logic [7:0][9:0] weight_i,
  input  logic [7:0][9:0] weight_q,
  input  logic [7:0][9:0] step_i,
  input  logic [7:0][9:0] step_q,
  output logic            busy,
  output logic            log_csb0_n,
  output logic            log_web0_n,
  output logic [7:0]      log_addr0,
  output logic [31:0]     weight_din0,
  output logic [31:0]     step_din0
);

  logic [4:0] update;
  logic [2:0] path;
  logic [9:0] weight_word_i;
  logic [9:0] weight_word_q;
  logic [9:0] step_word_i;
  logic [9:0] step_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      update <= '0;
      path <= '0;
    end else if (log_write) begin
      busy <= 1'b1;
      update <= log_update;
      path <= '0;
    end else if (busy) begin
      busy <= path != 3'd7;
      path <= path + 3'd1;
    end
  end

  // one word of each memory per cycle, paths 0 to 7
  assign weight_word_i = weight_i[path];
  assign weight_word_q = weight_q[path];
  assign step_word_i = step_i[path];
  assign step_word_q = step_q[path];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_csb0_n <= 1'b1;
      log_web0_n <= 1'b1;
    end else begin
      log_csb0_n <= !busy;
      log_web0_n <= !busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_addr0 <= '0;
      weight_din0 <= '0;
      step_din0 <= '0;
    end else if (busy) begin
      log_addr0 <= {update, path};
      weight_din0 <= {{6{weight_word_i[9]}}, weight_word_i, {6{weight_word_q[9]}}, weight_word_q};
      step_din0 <= {{6{step_word_i[9]}}, step_word_i, {6{step_word_q[9]}}, step_word_q};
    end
  end

endmodule
