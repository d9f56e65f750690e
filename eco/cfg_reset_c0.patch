--- a/rtl/axil_regfile.sv
+++ b/rtl/axil_regfile.sv
@@ -91,15 +91,21 @@
 
     // The ready outputs include the synchronized reset so that a request held
     // from the release is taken on the third configuration clock edge. The pin
-    // itself also gates every handshake, so the port stops as soon as the reset
-    // falls and not two edges later.
-    assign s_axil_awready = cfg_rst_pin_n & cfg_rst_n & ~write_address_full;
-    assign s_axil_wready = cfg_rst_pin_n & cfg_rst_n & ~write_data_full;
+    // also gates the ready and valid outputs, so the port stops as soon as the
+    // reset falls and not two edges later. The handshakes inside leave the pin
+    // out: no register but the synchronizer's first stage samples it.
+    logic write_address_ready;
+    logic write_data_ready;
+
+    assign write_address_ready = cfg_rst_n & ~write_address_full;
+    assign write_data_ready = cfg_rst_n & ~write_data_full;
+    assign s_axil_awready = cfg_rst_pin_n & write_address_ready;
+    assign s_axil_wready = cfg_rst_pin_n & write_data_ready;
     assign s_axil_bvalid = cfg_rst_pin_n & response_valid;
 
-    assign write_address_take = s_axil_awvalid & s_axil_awready;
-    assign write_data_take = s_axil_wvalid & s_axil_wready;
-    assign write_response_take = s_axil_bvalid & s_axil_bready;
+    assign write_address_take = s_axil_awvalid & write_address_ready;
+    assign write_data_take = s_axil_wvalid & write_data_ready;
+    assign write_response_take = response_valid & s_axil_bready;
 
     always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
         if (!cfg_rst_n) begin
@@ -162,7 +168,26 @@
     logic write_reply_error;
     logic write_error;
 
-    assign write_start = write_address_full & write_data_full & ~response_valid & ~command_valid;
+    // A write acts on the third cfg_clk edge after the later of its two
+    // handshakes. When the pin falls at or before that handshake, the
+    // synchronized reset clears the register file after the second edge at the
+    // latest, so a request that the falling pin may have caught never acts.
+    logic       write_held;
+    logic [1:0] write_wait;
+
+    assign write_held = write_address_full & write_data_full;
+
+    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
+        if (!cfg_rst_n) begin
+            write_wait <= 2'b00;
+        end else if (!write_held || write_response_take) begin
+            write_wait <= 2'b00;
+        end else begin
+            write_wait <= {write_wait[0], 1'b1};
+        end
+    end
+
+    assign write_start = write_held & write_wait[1] & ~response_valid & ~command_valid;
 
     assign write_to_command = write_address == COMMAND_WORD;
     assign write_to_status = write_address == STATUS_WORD;
@@ -382,23 +407,33 @@
     // READ DECODE
     logic        read_take;
     logic        read_to_window;
-    logic        read_window_start;
+    logic        window_request;
+    logic [2:0]  window_wait;
+    logic        window_start;
+    logic        window_refused;
     logic        window_finish;
     logic        read_reply;
     logic [31:0] read_value;
     logic        read_error;
+    logic        read_address_ready;
     logic        window_read_clk;
     logic        read_data_clk;
 
-    assign s_axil_arready = cfg_rst_pin_n & cfg_rst_n & ~read_valid & ~window_pending;
+    assign read_address_ready = cfg_rst_n & ~read_valid & ~window_pending & ~(|window_wait);
+    assign s_axil_arready = cfg_rst_pin_n & read_address_ready;
     assign s_axil_rvalid = cfg_rst_pin_n & read_valid;
-    assign read_take = s_axil_arvalid & s_axil_arready;
+    assign read_take = s_axil_arvalid & read_address_ready;
 
-    // Window bins 1536 to 2047 have no memory behind them
+    // Window bins 1536 to 2047 have no memory behind them. A window read goes
+    // to the core on the third cfg_clk edge after its address handshake, for
+    // the reason given at the write decode; a register read has no effect but
+    // its answer, which the pin holds back from the port.
     assign read_to_window = s_axil_araddr[15];
-    assign read_window_start = read_take & read_to_window & ~core_in_reset & (s_axil_araddr[12:11] != 2'b11);
+    assign window_request = read_take & read_to_window & (s_axil_araddr[12:11] != 2'b11);
+    assign window_start = window_wait[2] & ~core_in_reset;
+    assign window_refused = window_wait[2] & core_in_reset;
     assign window_finish = window_pending & (window_done | core_in_reset);
-    assign read_reply = (read_take & ~read_window_start) | window_finish;
+    assign read_reply = (read_take & ~window_request) | window_refused | window_finish;
 
     always_comb begin
         read_value = 32'd0;
@@ -441,8 +476,16 @@
     // WINDOW READ
     always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
         if (!cfg_rst_n) begin
+            window_wait <= 3'b000;
+        end else begin
+            window_wait <= {window_wait[1:0], window_request};
+        end
+    end
+
+    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
+        if (!cfg_rst_n) begin
             window_pending <= 1'b0;
-        end else if (read_window_start) begin
+        end else if (window_start) begin
             window_pending <= 1'b1;
         end else if (window_finish) begin
             window_pending <= 1'b0;
@@ -451,7 +494,7 @@
 
     clock_gate u_window_read_gate (
         .clk         (cfg_clk),
-        .enable      (read_window_start),
+        .enable      (window_request),
         .test_enable (scan_en),
         .gclk        (window_read_clk)
     );
@@ -467,23 +510,26 @@
             read_valid <= 1'b0;
         end else if (read_reply) begin
             read_valid <= 1'b1;
-        end else if (s_axil_rvalid & s_axil_rready) begin
+        end else if (read_valid & s_axil_rready) begin
             read_valid <= 1'b0;
         end
     end
 
-    // A window read in flight when the core reset arrives ends with SLVERR
+    // A window read that the core reset meets ends with SLVERR
     logic read_reply_error;
 
     clock_gate u_read_data_gate (
         .clk         (cfg_clk),
-        .enable      (window_finish | read_take),
+        .enable      (window_refused | window_finish | read_take),
         .test_enable (scan_en),
         .gclk        (read_data_clk)
     );
 
     always_ff @(posedge read_data_clk) begin
-        if (window_finish) begin
+        if (window_refused) begin
+            s_axil_rdata     <= 32'd0;
+            read_reply_error <= 1'b1;
+        end else if (window_finish) begin
             s_axil_rdata     <= window_done ? window_data : 32'd0;
             read_reply_error <= ~window_done;
         end else begin
