diff -ruN a/rtl/bin_rotate.sv b/rtl/bin_rotate.sv
--- a/rtl/bin_rotate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/bin_rotate.sv	2026-12-25 08:27:02.549731984 +0000
@@ -0,0 +1,109 @@
+module bin_rotate (
+  input  logic                             cfg_clk,
+  input  logic                             cfg_rst_n,
+  input  logic                             core_clk,
+  input  logic                             core_rst_n,
+  input  logic                             wr_valid,
+  input  logic [15:2]                      wr_addr,
+  input  logic [8:0]                       wr_data,
+  input  logic [15:2]                      rd_addr,
+  output logic                             read_hit,
+  output logic [8:0]                       read_data,
+  output logic                             write_hit,
+  input  logic                             run,
+  input  logic                             commit,
+  output logic [2:0]                       step,
+  output logic                             rotate,
+  output logic [3:0][8:0]                  tracked_bin
+);
+
+  localparam logic [13:0] ROTATE_WORD = 14'h0007;
+  localparam logic [10:0] BEAM_BIN_BLOCK = 11'h005;
+
+  logic [7:0][8:0] beam_bin;
+
+  // decode
+  logic       write_rotate;
+  logic       write_beam_bin;
+  logic       read_rotate;
+  logic       read_beam_bin;
+  logic [7:0] beam_write;
+
+  assign write_rotate = wr_addr == ROTATE_WORD;
+  assign write_beam_bin = wr_addr[15:5] == BEAM_BIN_BLOCK;
+  assign read_rotate = rd_addr == ROTATE_WORD;
+  assign read_beam_bin = rd_addr[15:5] == BEAM_BIN_BLOCK;
+  assign write_hit = write_rotate | write_beam_bin;
+  assign read_hit = read_rotate | read_beam_bin;
+
+  always_comb begin
+    if (read_rotate) begin
+      read_data = {8'b0, rotate};
+    end else if (read_beam_bin) begin
+      read_data = beam_bin[rd_addr[4:2]];
+    end else begin
+      read_data = '0;
+    end
+  end
+
+  // registers
+  // plain enable flops, because a gate per word would put its flops a gate delay behind the rest of the cfg tree
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_rst_n) begin
+      rotate <= 1'b0;
+    end else if (wr_valid && write_rotate) begin
+      rotate <= wr_data[0];
+    end
+  end
+
+  for (genvar beam = 0; beam < 8; beam++) begin : g_beam_write
+    assign beam_write[beam] = wr_valid & write_beam_bin & (wr_addr[4:2] == beam);
+  end
+
+  always_ff @(posedge cfg_clk) begin
+    for (int beam = 0; beam < 8; beam++) begin
+      if (!cfg_rst_n) begin
+        beam_bin[beam] <= '0;
+      end else if (beam_write[beam]) begin
+        beam_bin[beam] <= wr_data;
+      end
+    end
+  end
+
+  // rotation step, advanced at each committed update
+  logic [2:0] next_step;
+
+  always_comb begin
+    if (!core_rst_n || !run || !rotate) begin
+      next_step = '0;
+    end else if (commit) begin
+      next_step = (step == 3'd6) ? 3'd0 : step + 3'd1;
+    end else begin
+      next_step = step;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    step <= next_step;
+  end
+
+  // beam tracked by each lane
+  // the selects are registered with the step, so that the mux of each lane is driven by flops alone and the
+  // engines' phase path, which takes the index, gets no decode in front of it
+  logic [3:0][2:0] tracked_beam;
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
+    logic [3:0] offset;
+    logic [2:0] pattern;
+
+    assign offset = {1'b0, next_step} + 4'(2 * lane);
+    assign pattern = 3'(offset % 4'd7) + 3'd1;
+
+    always_ff @(posedge core_clk) begin
+      tracked_beam[lane] <= 3'(lane) ^ pattern;
+    end
+
+    assign tracked_bin[lane] = beam_bin[tracked_beam[lane]];
+  end
+
+endmodule
diff -ruN a/rtl/cfg_bridge.sv b/rtl/cfg_bridge.sv
--- a/rtl/cfg_bridge.sv	2026-12-25 08:26:55.034472446 +0000
+++ b/rtl/cfg_bridge.sv	2026-12-25 08:26:55.040991869 +0000
@@ -31,7 +31,8 @@
   input  logic [7:0][9:0] weight_q,
   output logic [7:0]  mem_csb_n,
   output logic [8:0]  mem_addr,
-  input  logic [7:0][31:0] mem_rdata
+  input  logic [7:0][31:0] mem_rdata,
+  input  logic [2:0]  rotate_step
 );
 
   localparam logic [3:0] TARGET_STATUS = 4'h0;
@@ -148,7 +149,7 @@
   always_comb begin
     selected = '0;
     case (target)
-      TARGET_STATUS: selected = {24'b0, lane_active, 1'b0, polarity, loop_running, aligned};
+      TARGET_STATUS: selected = {21'b0, rotate_step, lane_active, 1'b0, polarity, loop_running, aligned};
       TARGET_ERRORS: selected = {21'b0, errors};
       TARGET_UPDATES: selected = {16'b0, update_count};
       TARGET_WEIGHT: selected = weight_words[path];
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-25 08:26:55.034517200 +0000
+++ b/rtl/cfg_regs.sv	2026-12-25 08:26:55.041275299 +0000
@@ -35,7 +35,10 @@
   output logic [3:0][BIN_ENGINES-1:0][8:0] bin_index,
   output logic [7:0][9:0] weight_set_i,
   output logic [7:0][9:0] weight_set_q,
-  output logic        irq
+  output logic        irq,
+  input  logic        rotate_read_hit,
+  input  logic [8:0]  rotate_read_data,
+  input  logic        rotate_write_hit
 );
 
   localparam logic [31:0] ID_VALUE = 32'h524D_5041;
@@ -129,6 +132,13 @@
   assign wr_bin_index = wr_addr[15:6] == BIN_INDEX_BLOCK;
   assign wr_weight_set = wr_addr[15:5] == WEIGHT_SET_BLOCK;
 
+  // rotation words, qualified by the request to keep their terms apart from the release 1.0 decode
+  logic rotate_read;
+  logic rotate_write;
+
+  assign rotate_read = rd_valid & rotate_read_hit;
+  assign rotate_write = wr_valid & rotate_write_hit;
+
   logic [10:0] irq_enable;
   logic load_again;
   logic load_visible;
@@ -157,6 +167,8 @@
           cfg_rdata = {23'b0, bin_index_words[rd_addr[5:2]]};
         end else if (rd_weight_set) begin
           cfg_rdata = weight_set_words[rd_path];
+        end else if (rotate_read) begin
+          cfg_rdata = {23'b0, rotate_read_data};
         end else begin
           cfg_read_hit = 1'b0;
         end
@@ -165,7 +177,7 @@
   end
 
   assign settings_hit = (wr_addr >= CTRL_WORD) & (wr_addr <= IRQ_ENABLE_WORD);
-  assign cfg_write_hit = settings_hit | wr_bin_index | wr_weight_set;
+  assign cfg_write_hit = settings_hit | wr_bin_index | wr_weight_set | rotate_write;
 
   // bridge arbitration, reads first
   logic bridge_busy;
diff -ruN a/rtl/null_ctrl.sv b/rtl/null_ctrl.sv
--- a/rtl/null_ctrl.sv	2026-12-25 08:26:55.034889005 +0000
+++ b/rtl/null_ctrl.sv	2026-12-25 08:26:55.041521550 +0000
@@ -43,7 +43,8 @@
   output logic                                running,
   output logic                                polarity,
   output logic [15:0]                         update_count,
-  output logic                                update_done
+  output logic                                update_done,
+  output logic                                update_commit
 );
 
   typedef enum logic [1:0] {
@@ -401,6 +402,8 @@
   end
 
   // update record and status
+  assign update_commit = step_valid && !abandon;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       update_count <= '0;
diff -ruN a/rtl/rutile_mpa.sv b/rtl/rutile_mpa.sv
--- a/rtl/rutile_mpa.sv	2026-12-25 08:26:55.034981519 +0000
+++ b/rtl/rutile_mpa.sv	2026-12-25 08:27:02.550498449 +0000
@@ -130,6 +130,9 @@
   logic [3:0][BIN_ENGINES-1:0][8:0] bin_index;
   logic [7:0][9:0] weight_set_i;
   logic [7:0][9:0] weight_set_q;
+  logic        rotate_read_hit;
+  logic [8:0]  rotate_read_data;
+  logic        rotate_write_hit;
 
   axi_slave u_axi_slave (
     .clk(cfg_clk),
@@ -199,9 +202,48 @@
     .bin_index(bin_index),
     .weight_set_i(weight_set_i),
     .weight_set_q(weight_set_q),
-    .irq(irq)
+    .irq(irq),
+    .rotate_read_hit(rotate_read_hit),
+    .rotate_read_data(rotate_read_data),
+    .rotate_write_hit(rotate_write_hit)
   );
 
+  // bin index rotation
+  logic        update_commit;
+  logic [2:0]  rotate_step;
+  logic [3:0][BIN_ENGINES-1:0][8:0] bin_used;
+
+  logic        rotate;
+  logic [3:0][8:0] tracked_bin;
+
+  bin_rotate u_bin_rotate (
+    .cfg_clk(cfg_clk),
+    .cfg_rst_n(cfg_reset_n),
+    .core_clk(core_clk),
+    .core_rst_n(core_reset_n),
+    .wr_valid(wr_valid),
+    .wr_addr(wr_addr),
+    .wr_data(wr_data[8:0]),
+    .rd_addr(rd_addr),
+    .read_hit(rotate_read_hit),
+    .read_data(rotate_read_data),
+    .write_hit(rotate_write_hit),
+    .run(run),
+    .commit(update_commit),
+    .step(rotate_step),
+    .rotate(rotate),
+    .tracked_bin(tracked_bin)
+  );
+
+  // index in use: slot 0 of each lane takes the tracked beam's bin while the rotation is on
+  for (genvar lane = 0; lane < 4; lane++) begin : g_index_in_use
+    assign bin_used[lane][0] = rotate ? tracked_bin[lane] : bin_index[lane][0];
+
+    for (genvar slot = 1; slot < BIN_ENGINES; slot++) begin : g_slot
+      assign bin_used[lane][slot] = bin_index[lane][slot];
+    end
+  end
+
   // memory read port, windows 0 to 3, bin powers, update log
   logic [7:0]       mem_csb_n;
   logic [8:0]       mem_addr;
@@ -627,7 +669,7 @@
     logic            engine_last;
 
     for (genvar lane = 0; lane < 4; lane++) begin : g_lane
-      assign engine_bin_index[lane] = bin_index[lane][engine];
+      assign engine_bin_index[lane] = bin_used[lane][engine];
     end
 
     bin_engine u_bin_engine (
@@ -752,7 +794,7 @@
     .step_shift(step_shift),
     .step_max(step_max),
     .power_shift(power_shift),
-    .bin_index(bin_index),
+    .bin_index(bin_used),
     .weight_set_i(weight_set_i),
     .weight_set_q(weight_set_q),
     .weight_load(weight_load),
@@ -786,7 +828,8 @@
     .running(running),
     .polarity(polarity),
     .update_count(update_count),
-    .update_done(update_done)
+    .update_done(update_done),
+    .update_commit(update_commit)
   );
 
   update_log u_update_log (
@@ -864,7 +907,8 @@
     .weight_q(weight_q),
     .mem_csb_n(mem_csb_n),
     .mem_addr(mem_addr),
-    .mem_rdata(mem_rdata)
+    .mem_rdata(mem_rdata),
+    .rotate_step(rotate_step)
   );
 
 endmodule
