diff -ruN a/rtl/lacewing_mctx.sv b/rtl/lacewing_mctx.sv
--- a/rtl/lacewing_mctx.sv	2026-12-25 01:40:13.548133880 +0000
+++ b/rtl/lacewing_mctx.sv	2026-12-25 01:40:16.602158060 +0000
@@ -51,6 +51,7 @@
     logic [15:0] start_frac;
     logic        ts_bank;
     logic        strobe_dropped;
+    logic        word_drop;
 
     mctx_frame_seq u_frame_seq (
         .clk               (clk),
@@ -140,6 +141,7 @@
         .ts_bank         (ts_bank),
         .window_closed   (window_closed),
         .strobe_dropped  (strobe_dropped),
+        .word_drop       (word_drop),
         .carrier_en      (carrier_en),
         .out_gain        (out_gain),
         .ctx_apb_req     (ctx_apb_req),
@@ -183,7 +185,8 @@
         .bst_data          (bst_data),
         .sym_rd_req        (sym_rd_req),
         .sym_rd_addr       (sym_rd_addr),
-        .sym_rd_data       (sym_rd_data)
+        .sym_rd_data       (sym_rd_data),
+        .word_drop         (word_drop)
     );
 
     // GMSK modulator and context memory
diff -ruN a/rtl/mctx_burst_in.sv b/rtl/mctx_burst_in.sv
--- a/rtl/mctx_burst_in.sv	2026-12-25 01:40:13.548288109 +0000
+++ b/rtl/mctx_burst_in.sv	2026-12-25 02:36:37.095861038 +0000
@@ -15,7 +15,8 @@
     input  logic [31:0] bst_data,
     input  logic        sym_rd_req,
     input  logic [7:0]  sym_rd_addr,
-    output logic [31:0] sym_rd_data
+    output logic [31:0] sym_rd_data,
+    output logic        word_drop
 );
 
     localparam logic [3:0] LAST_SLOT_CYCLE = 4'd10;
@@ -24,6 +25,8 @@
 
     logic [3:0]  slot_cycle;
     logic        hold_valid;
+    logic        hold_tag;
+    logic        hold_live;
     logic [3:0]  hold_carrier;
     logic [31:0] hold_data;
     logic [2:0]  word_count [16];
@@ -45,12 +48,19 @@
         end
     end
 
-    // Decide the write
+    // Drop a held word that missed its timeslot
+    // The tag, not the window, qualifies the count: in the cycle of
+    // window_open_pulse the window reads open while the counts still hold
+    // the old timeslot's.
     assign hold_word = word_count[hold_carrier];
+    assign word_drop = hold_valid & hold_tag & (window_closed | (hold_word >= WORDS_PER_SLOT));
+    assign hold_live = hold_valid & ~word_drop;
+
+    // Decide the write
     assign accept    = bst_valid & bst_ready;
-    assign write     = hold_valid & (slot_cycle == WRITE_SLOT_CYCLE) & ~window_closed
+    assign write     = hold_live & (slot_cycle == WRITE_SLOT_CYCLE) & ~window_closed
                      & (hold_word < WORDS_PER_SLOT);
-    assign hold_next = accept | (hold_valid & ~write);
+    assign hold_next = accept | (hold_live & ~write);
 
     // Update ready and the holding flag
     always_ff @(posedge clk or negedge rst_n) begin
@@ -68,6 +78,19 @@
         end
     end
 
+    // Tag the held word with its timeslot
+    // A word accepted while the window is closed belongs to the next
+    // timeslot and joins it when the window opens. A strobe taken in the
+    // cycle of window_open_pulse closes the window again at once, and the
+    // word then keeps waiting.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            hold_tag <= 1'b0;
+        end else begin
+            hold_tag <= ~window_closed & (accept | hold_tag | window_open_pulse);
+        end
+    end
+
     // Hold the accepted word
     // These flops drive the buffer's write data, so they take no reset.
     always_ff @(posedge clk) begin
diff -ruN a/rtl/mctx_regs.sv b/rtl/mctx_regs.sv
--- a/rtl/mctx_regs.sv	2026-12-25 01:40:13.548753802 +0000
+++ b/rtl/mctx_regs.sv	2026-12-25 01:40:13.721033756 +0000
@@ -15,6 +15,7 @@
     input  logic        ts_bank,
     input  logic        window_closed,
     input  logic        strobe_dropped,
+    input  logic        word_drop,
     output logic [15:0] carrier_en,
     output logic [15:0] out_gain,
     output logic        ctx_apb_req,
@@ -100,11 +101,13 @@
     logic carrier_en_load;
     logic out_gain_load;
     logic status_clear;
+    logic drop_clear;
 
     assign reg_write       = decode & ~fault & reg_hit & access_write;
     assign carrier_en_load = reg_write & (reg_index == 2'd2);
     assign out_gain_load   = reg_write & (reg_index == 2'd3);
     assign status_clear    = reg_write & (reg_index == 2'd1) & access_wdata[2];
+    assign drop_clear      = reg_write & (reg_index == 2'd1) & access_wdata[4];
 
     // Configuration write check
     // The window and bank are judged at the grant edge. A refused write is
@@ -139,6 +142,7 @@
 
     // Read data and error
     logic        strobe_missed;
+    logic        word_dropped;
     logic [31:0] status_value;
     logic [31:0] reg_value;
     logic [31:0] mem_value;
@@ -146,7 +150,7 @@
     logic        mem_read_done;
     logic        mem_write_done;
 
-    assign status_value = {28'd0, running, strobe_missed, window_closed, ts_bank};
+    assign status_value = {27'd0, word_dropped, running, strobe_missed, window_closed, ts_bank};
 
     always_comb begin
         case (reg_index)
@@ -214,6 +218,15 @@
         end
     end
 
+    // Burst drop flag
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            word_dropped <= 1'b0;
+        end else begin
+            word_dropped <= word_drop | (word_dropped & ~drop_clear);
+        end
+    end
+
     // Gated register banks
     logic carrier_en_clk;
     logic out_gain_clk;
