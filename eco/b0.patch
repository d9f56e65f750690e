diff --git a/constraints/func.sdc b/constraints/func.sdc
index 01418f1..f9e4028 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -42,10 +42,8 @@ set_timing_derate -cell_delay -late 1.10 $sram_lib_cell
 set_max_transition 1.0 [current_design]
 
 # UNWRAP LOOP
-# The metal-only revision puts a spare gate into the reseed select of this one-cycle loop, so every path into the
-# registers that the select feeds (the tracker's slope, step and discontinuity) is held 1.5 ns inside the period.
-set_max_delay 8.115 -to [get_cells {gen_lane*.u_lane.u_dsp.u_tracker.u_slope.taps* gen_lane*.u_lane.u_dsp.u_tracker.step*
-    gen_lane*.u_lane.u_dsp.u_tracker.discontinuity*}]
+# The 1.5 ns that A0 held back on the tracker's registers behind the reseed select is spent by the hold-off mux of
+# B0, so the loop is timed to the core period like every other path.
 
 # PORT BUDGETS
 source /opt/signoff/sdc.tcl
diff --git a/design.json b/design.json
index 9b5aad1..c260665 100644
--- a/design.json
+++ b/design.json
@@ -75,8 +75,8 @@
       "+test=reset_core",
       "+test=reset_cfg",
       "+test=reset_min",
-      "+test=tracker +seed=3",
-      "+test=gauge",
+      "+test=holdoff +seed=3",
+      "+test=saturation",
       "+test=commit",
       "+test=scan +seed=4"
     ]
diff --git a/doc/interface.rst b/doc/interface.rst
index 8ae2893..c8fbf4d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -316,7 +316,7 @@ At n = 0 the tracker starts with V(0) = 0, step(0) = 0 and no discontinuity. For
 1. D = wrap16(phi(n) - phi(n-1)), the measured phase step.
 2. e = wrap16(D - V(n-1)), the error against the prediction.
 3. The error is over the threshold when ``abs(e) > T``. The comparison is exact for every e from -32768 to 32767 and every T from 0 to 65535, so ``abs(-32768)`` = 32768 is over every T below 32768 and no e is over a T of 32768 or more.
-4. A discontinuity is flagged when the error is over the threshold or low(n) is set.
+4. A discontinuity is flagged when low(n) is set, or when the error is over the threshold and bin n-1 of the same core and region was not a reseed (see Revision B0). Bin 0 is never a reseed.
 5. With a discontinuity the tracker reseeds from the spectral shift: V(n) = sigma(n) and step(n) = sigma(n). Otherwise V(n) = wrap16(V(n-1) + (e >>> k)) and step(n) = V(n-1) + e, a 17-bit value that is not wrapped.
 
 The unwrapped phase is U(n) = U(n-1) + step(n) modulo 2^22, with U(0) = 0. Between two reseeds U differs from the true unwrapped phase by a constant, so only differences that span no reseed are meaningful, and the discontinuity flag marks the others.
@@ -366,7 +366,7 @@ The map covers 16-bit byte addresses. Every register is 32 bits wide and word al
      - ``STATUS``
      - RO, write clears
      - 0
-     - [0] core in reset, [1] capture armed, [2] capture done, [3] framing
+     - [0] core in reset, [1] capture armed, [2] capture done, [3] framing, [4] saturated
    * - 0x0010
      - ``THRESHOLD``
      - RW
@@ -414,7 +414,7 @@ The register file sees the core reset through a register copy and judges a write
 ``STATUS``
 ~~~~~~~~~~
 
-Bit 0 is 1 while the register file's copy of the core reset is asserted (see ``COMMAND``). Bit 1 is 1 from an accepted capture command until the first beat of the capture region is accepted. Bit 2 is set when a capture region has written its last bin. A capture region that a new region start interrupts writes the bins it received and does not set bit 2. Bit 3 is set when a beat is discarded or a region starts inside another. Bits 2 and 3 stay set until any write to ``STATUS``, which clears them with OKAY. A set in the same core cycle as the clear wins. Either reset clears them. A read gives every bit as it stood when the read address was taken.
+Bit 0 is 1 while the register file's copy of the core reset is asserted (see ``COMMAND``). Bit 1 is 1 from an accepted capture command until the first beat of the capture region is accepted. Bit 2 is set when a capture region has written its last bin. A capture region that a new region start interrupts writes the bins it received and does not set bit 2. Bit 3 is set when a beat is discarded or a region starts inside another. Bit 4 is the saturation flag of revision B0. Bits 2, 3 and 4 stay set until any write to ``STATUS``, which clears them with OKAY. A set in the same core cycle as the clear wins. Either reset clears them. A read gives every bit as it stood when the read address was taken.
 
 Bits 2 and 3 are set, and a captured word is written, when the beat that causes them leaves the input buffer. While ``m_strain_tready`` is held high this happens within 64 core cycles of the beat's handshake, not counting the cycles in which ``s_bin_tready`` is low. Back-pressure on the strain stream can delay it further.
 
@@ -456,3 +456,18 @@ Sizing parameter
 ----------------
 
 ``LANES`` is 4 or 2. At 2, lane 0 serves cores 0 and 1 and lane 1 serves cores 2 and 3, one core in each cycle, and the block accepts one beat every second cycle. Outputs are the same at both settings. ``LANES`` = 3 stops elaboration, because four cores do not divide over three lanes and three lanes would run at the half rate of two. Each lane holds three 512x32 memories per core it serves, so both settings use twelve.
+
+Revision B0
+-----------
+
+Revision B0 is the metal-only respin of A0. It changes the tracker and ``STATUS`` as below and nothing else that can be seen at the ports or registers.
+
+Reseed hold-off
+~~~~~~~~~~~~~~~
+
+In the bin after a reseed the tracker ignores the error threshold, so the error of that bin cannot reseed again. A low amplitude still does, and the bin after that one is held off in turn. The hold-off follows each core's own bins, so at ``LANES`` = 2 the bin of the other core between them does not count. Idle cycles and output stalls between the two bins change nothing. A region start clears it, because bin 0 is never a reseed.
+
+Saturation flag
+~~~~~~~~~~~~~~~
+
+``STATUS`` bit 4 is set in the core cycle in which a strain beat with any clipped flag (TUSER bit 4c+3) enters the output FIFO. A beat enters the FIFO after its input beat has been accepted and no later than the first cycle in which it is offered on ``m_strain``, so a beat that waits under back-pressure sets the bit once. A write to ``STATUS`` clears bit 4 in one core cycle, and a beat that enters the FIFO in that same cycle leaves it set. Either reset clears it.
diff --git a/model/gen_cases.py b/model/gen_cases.py
index e9e3492..12a2bc6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -20,6 +20,9 @@ BACK_TO_BACK = 2
 
 README = "Generated by model/gen_cases.py; do not edit.\n"
 
+# The B0 stepping ignores the threshold in the bin after a reseed.
+HOLDOFF = True
+
 
 def settings(threshold=0x2000, floor=0x100, gauge_length=8, scale=0x1000, gain=3):
     return Settings(threshold=threshold, floor=floor, gauge=gauge_length - 1,
@@ -55,7 +58,7 @@ class Case:
             self.beats.append(Beat(region, 0, 0, pack_bins(bins[:, index])))
 
     def write(self, root):
-        result = run_stream(self.beats, self.settings)
+        result = run_stream(self.beats, self.settings, holdoff=HOLDOFF)
         folder = Path(root) / self.name
         folder.mkdir(parents=True, exist_ok=True)
 
@@ -232,7 +235,7 @@ def craft(signal, events, region_settings):
     bins = fiber.to_bins(signal)
     flat = np.tile([FLAT, 0], (len(bins), 1))
     for position, target in sorted(events):
-        prefix = process_core(bins[:position], flat[:position], region_settings)
+        prefix = process_core(bins[:position], flat[:position], region_settings, HOLDOFF)
         previous = prefix.window[position - 1]
         leaving = bins[position - 16] if position >= 16 else np.zeros(2, dtype=np.int64)
         angle = wrap16(int(prefix.phase[position - 1]) + int(prefix.track.slope[position - 1])
@@ -254,7 +257,7 @@ def craft(signal, events, region_settings):
         best = np.argmin(np.where(usable, distance, np.inf))
         bins[position] = (new_i[best], new_q[best])
 
-    check = process_core(bins, flat, region_settings)
+    check = process_core(bins, flat, region_settings, HOLDOFF)
     for position, target in events:
         assert check.track.error[position] == target
     return bins
@@ -343,6 +346,18 @@ def case_tracker():
         (ramp(count, 9000, strong), []),
     ]))
 
+    # reseeds followed by an error over the threshold, held off for one bin
+    run = settings(threshold=8192, floor=0x100, gauge_length=4, scale=0x1000, gain=3)
+    pairs = [event for start in range(24, 184, 32) for event in ((start, 9000), (start + 1, -9000))]
+    triples = [event for start in range(40, 184, 32)
+               for event in ((start, -9000), (start + 1, 9000), (start + 2, 9000))]
+    regions.append((run, [
+        (ramp(count, 0, small), pairs),
+        (ramp(count, 400, small), triples),
+        (ramp(count, -300, small), triples),
+        (ramp(count, 0, small), pairs),
+    ]))
+
     flat = np.tile(np.array([FLAT, 0]), (CORES, count, 1))
     case.region(flat, capture_of(regions[0][0]))
     for run, plans in regions:
@@ -396,8 +411,32 @@ def case_gauge():
     return case
 
 
+# SATURATION CASE
+
+SATURATION_BINS = 80
+CLIP_BIN = 50
+
+
+def case_saturation():
+    # With a slope of 1900 a gauge of 16 bins spans 30400, just inside the clamp at full scale. A phase step of
+    # 3000 more at one bin, taken back at the next, clips that bin's strain value alone.
+    case = Case("saturation")
+    count = SATURATION_BINS
+    run = settings(threshold=0x2000, floor=0x100, gauge_length=16, scale=0xFFFF, gain=0)
+    steady = ramp(count, 1900, 8000.0)
+    clipped = [(CLIP_BIN, 3000), (CLIP_BIN + 1, -6000)]
+
+    flat = np.tile(np.array([FLAT, 0]), (CORES, count, 1))
+    case.region(flat, capture_of(run))
+    case.region(tracker_region(run, [(steady, clipped)] * CORES), run)
+    for core in range(CORES):
+        plans = [(steady, clipped if other == core else []) for other in range(CORES)]
+        case.region(tracker_region(run, plans), run)
+    return case
+
+
 CASES = [case_workload, case_basic, case_boundary, case_regions, case_tracker,
-         case_gauge, case_short]
+         case_gauge, case_short, case_saturation]
 
 
 def main():
diff --git a/rtl/axil_regfile.sv b/rtl/axil_regfile.sv
index 659a690..a573cef 100644
--- a/rtl/axil_regfile.sv
+++ b/rtl/axil_regfile.sv
@@ -40,6 +40,7 @@ module axil_regfile #(
     input  logic        capture_armed,      // core domain
     input  logic        status_done,        // core domain
     input  logic        status_framing,     // core domain
+    input  logic        status_saturated,   // core domain
 
     output logic        window_pending,
     output logic [1:0]  window_core,
@@ -339,7 +340,7 @@ module axil_regfile #(
                     read_value = 32'd0;
                 end
                 STATUS_WORD[12:0]: begin
-                    read_value = {28'd0, status_framing, status_done, capture_armed, core_in_reset};
+                    read_value = {27'd0, status_saturated, status_framing, status_done, capture_armed, core_in_reset};
                 end
                 THRESHOLD_WORD[12:0]: begin
                     read_value = {16'd0, staging_threshold};
diff --git a/rtl/egress.sv b/rtl/egress.sv
index 3f2ae83..83dd022 100644
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -12,6 +12,7 @@ module egress #(
     input  logic [LANES-1:0][15:0] lane_strain,
     input  logic [LANES-1:0][3:0]  lane_flags,
     output logic                   advance,
+    output logic                   strain_clipped,   // a clipped beat enters the FIFO
 
     output logic [63:0]            m_strain_tdata,
     output logic                   m_strain_tvalid,
@@ -109,6 +110,10 @@ module egress #(
 
     assign push_data = {spine_last, flags, strain};
 
+    // SATURATION
+    // The clipped flags are taken with the FIFO write, so a beat held by back-pressure sets STATUS once.
+    assign strain_clipped = push & (flags[3] | flags[7] | flags[11] | flags[15]);
+
     // OUTPUT FIFO
     logic                 fifo_valid;
     logic [WIDTH-1:0]     fifo_data;
diff --git a/rtl/hub.sv b/rtl/hub.sv
index b574606..8149d17 100644
--- a/rtl/hub.sv
+++ b/rtl/hub.sv
@@ -36,6 +36,7 @@ module hub #(
     input  logic        capture_armed,
     input  logic        capture_done,
     input  logic        framing_error,
+    input  logic        strain_clipped,
     output logic        win_req_valid,
     output logic [1:0]  win_req_core,
     output logic [10:0] win_req_bin,
@@ -90,6 +91,7 @@ module hub #(
     logic [2:0]  committed_gain;
     logic        status_done;
     logic        status_framing;
+    logic        status_saturated;
     logic        window_pending;
     logic [1:0]  window_core;
     logic [10:0] window_bin;
@@ -133,6 +135,7 @@ module hub #(
         .capture_armed       (capture_armed),
         .status_done         (status_done),
         .status_framing      (status_framing),
+        .status_saturated    (status_saturated),
         .window_pending      (window_pending),
         .window_core         (window_core),
         .window_bin          (window_bin),
@@ -174,14 +177,16 @@ module hub #(
     );
 
     status_register u_status (
-        .clk            (clk),
-        .rst_n          (core_rst_n),
-        .cfg_rst_core_n (cfg_rst_core_n),
-        .clear          (status_clear),
-        .capture_done   (capture_done),
-        .framing_error  (framing_error),
-        .status_done    (status_done),
-        .status_framing (status_framing)
+        .clk              (clk),
+        .rst_n            (core_rst_n),
+        .cfg_rst_core_n   (cfg_rst_core_n),
+        .clear            (status_clear),
+        .capture_done     (capture_done),
+        .framing_error    (framing_error),
+        .strain_clipped   (strain_clipped),
+        .status_done      (status_done),
+        .status_framing   (status_framing),
+        .status_saturated (status_saturated)
     );
 
     window_request u_window (
diff --git a/rtl/paarl_se.sv b/rtl/paarl_se.sv
index ca288a9..bc52622 100644
--- a/rtl/paarl_se.sv
+++ b/rtl/paarl_se.sv
@@ -62,6 +62,7 @@ module paarl_se #(
     logic        capture_armed;
     logic        capture_done;
     logic        framing_error;
+    logic        strain_clipped;
     logic        win_req_valid;
     logic [1:0]  win_req_core;
     logic [10:0] win_req_bin;
@@ -103,6 +104,7 @@ module paarl_se #(
         .capture_armed  (capture_armed),
         .capture_done   (capture_done),
         .framing_error  (framing_error),
+        .strain_clipped (strain_clipped),
         .win_req_valid  (win_req_valid),
         .win_req_core   (win_req_core),
         .win_req_bin    (win_req_bin),
@@ -231,6 +233,7 @@ module paarl_se #(
         .lane_strain     (lane_strain),
         .lane_flags      (lane_flags),
         .advance         (advance),
+        .strain_clipped  (strain_clipped),
         .m_strain_tdata  (m_strain_tdata),
         .m_strain_tvalid (m_strain_tvalid),
         .m_strain_tready (m_strain_tready),
diff --git a/rtl/status_register.sv b/rtl/status_register.sv
index 79a5abd..331b6f9 100644
--- a/rtl/status_register.sv
+++ b/rtl/status_register.sv
@@ -6,8 +6,10 @@ module status_register (
     input  logic clear,              // one core-cycle pulse
     input  logic capture_done,
     input  logic framing_error,
+    input  logic strain_clipped,     // a clipped strain beat enters the output FIFO
     output logic status_done,
-    output logic status_framing
+    output logic status_framing,
+    output logic status_saturated
 );
 
     logic clear_all;
@@ -18,12 +20,18 @@ module status_register (
     // SET WINS OVER CLEAR
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            status_done    <= 1'b0;
-            status_framing <= 1'b0;
+            status_done      <= 1'b0;
+            status_framing   <= 1'b0;
+            status_saturated <= 1'b0;
         end else begin
-            status_done    <= capture_done | (status_done & ~clear_all);
-            status_framing <= framing_error | (status_framing & ~clear_all);
+            status_done      <= capture_done | (status_done & ~clear_all);
+            status_framing   <= framing_error | (status_framing & ~clear_all);
+            status_saturated <= strain_clipped | (status_saturated & ~clear_all);
         end
     end
 
+`ifndef SYNTHESIS
+    assert property (@(posedge clk) disable iff (!rst_n) strain_clipped |=> status_saturated);
+`endif
+
 endmodule
diff --git a/rtl/unwrap_tracker.sv b/rtl/unwrap_tracker.sv
index 96dd522..fbeaffc 100644
--- a/rtl/unwrap_tracker.sv
+++ b/rtl/unwrap_tracker.sv
@@ -36,6 +36,8 @@ module unwrap_tracker #(
     logic [1:0]             lower_window;
     logic [1:0]             upper_window;
     logic                   over;
+    logic [CORES-1:0]       holdoff_taps;   // holdoff_taps[CORES-1] belongs to the entering beat's core
+    logic                   holdoff;        // the core's last bin reseeded
     logic                   reseed;
     logic                   load_seed;
 
@@ -79,9 +81,21 @@ module unwrap_tracker #(
     assign over = ~threshold[15] & (lower_window == upper_window + 2'd1);
 
     // RESEED SELECT
-    assign reseed = over | low;
+    // In the bin after a reseed only a low amplitude reseeds again. The hold-off bit is loaded on the tracker's
+    // gated clock, so a stall or a bubble between the two bins leaves it set.
+    assign holdoff = holdoff_taps[CORES-1];
+    assign reseed = (over & ~holdoff) | low;
     assign load_seed = first | reseed;
 
+    delay_line #(
+        .WIDTH (1),
+        .DEPTH (CORES)
+    ) u_holdoff (
+        .clk  (loop_clk),
+        .d    (reseed & ~first),
+        .taps (holdoff_taps)
+    );
+
     // SLOPE UPDATE
     // V + (e >>> k) is formed as V + (~V >> k) + (wrap16(D + 1) >>> k) + c, where c is the carry out of the
     // low k bits of wrap16(D + 1) - V. When e wraps, 2^(16-k) comes off the shifted term, so both sums are
@@ -152,6 +166,8 @@ module unwrap_tracker #(
 
     assert property (@(posedge clk) disable iff (scan_mode) advance && valid && !first |->
                      over == (error_size > 17'(threshold)) && slope_track == track_check);
+    assert property (@(posedge clk) disable iff (scan_mode) advance && valid && !first && holdoff |->
+                     reseed == low);
 `endif
 
 endmodule
diff --git a/tb/paarl_se_tb.sv b/tb/paarl_se_tb.sv
index b496a24..151190c 100644
--- a/tb/paarl_se_tb.sv
+++ b/tb/paarl_se_tb.sv
@@ -212,6 +212,8 @@ module paarl_se_tb;
   int           beat_bin    [MAX_BEATS];    // bin index, -1 when the beat is discarded
   bit           beat_capture[MAX_BEATS];
   bit           beat_framing[MAX_BEATS];    // the beat sets the framing bit
+  bit           beat_clipped[MAX_BEATS];    // some strain value of the beat is clipped
+  int           out_input   [MAX_BEATS];    // input beat of each output beat
 
   function automatic int beat_region(int index);
     return int'(in_words[index][143:136]);
@@ -319,6 +321,7 @@ module paarl_se_tb;
         beat_framing[i] = 1'b1;
       end
       beat_bin[i] = in_region ? bin : -1;
+      beat_clipped[i] = 1'b0;
       beat_capture[i] = in_region && kind == 1;
       if (in_region && kind == 0) begin
         if (out_index >= out_total || int'(out_words[out_index][95:88]) != beat_region(i)
@@ -326,6 +329,8 @@ module paarl_se_tb;
           fail($sformatf("case %s: input beat %0d (bin %0d) does not match output beat %0d under the framing rules", name, i, bin, out_index));
           return;
         end
+        out_input[out_index] = i;
+        beat_clipped[i] = (out_words[out_index][79:64] & 16'h8888) != 0;
         out_index++;
       end
       if (in_region && (in_words[i][129] || bin == LAST_BIN))
@@ -376,6 +381,87 @@ module paarl_se_tb;
   logic [15:0] offered_user;
   logic        offered_tlast;
 
+  // SATURATION FLAG
+  // STATUS bit 4 is set when a clipped beat enters the output FIFO, which happens after its input beat is
+  // accepted and no later than the first cycle in which it is offered. A clear falls between the last handshake
+  // of its write and the response. A read must give 1 when a clipped beat accepted after the last clear's
+  // response was offered before the read's address handshake, and 0 when every clipped beat so far was offered
+  // before the clear was taken. Reads between the two bounds are counted as open.
+  bit     saturation_checks = 1'b0;
+  int     sending_index = 0;
+  longint clip_accept_edge [MAX_BEATS];
+  bit     clip_offered     [MAX_BEATS];
+  int     clips_pending = 0;               // clipped beats accepted and not yet offered
+  longint clip_offer_edge = -1;            // last first offer of a clipped beat
+  bit     saturation_sure = 1'b0;          // a clipped beat that followed the last clear was offered
+  longint clear_taken_edge = 0;
+  longint clear_done_edge = 0;
+  longint status_write_edge = 0;
+  bit     status_write_open = 1'b0;
+  bit     read_must_set = 1'b0;
+  bit     read_must_clear = 1'b0;
+  int     saturation_open_reads = 0;
+
+  function automatic void saturation_clear_now();
+    saturation_sure = 1'b0;
+    clear_taken_edge = edge_number;
+    clear_done_edge = edge_number;
+  endfunction
+
+  function automatic void saturation_monitor();
+    int head;
+    if (!rst_n) begin
+      clips_pending = 0;
+      clip_offer_edge = -1;
+      saturation_clear_now();
+      return;
+    end
+    if (!cfg_rst_n)
+      saturation_clear_now();
+    if (bin_hs && beat_clipped[sending_index]) begin
+      clip_accept_edge[sending_index] = edge_number;
+      clip_offered[sending_index] = 1'b0;
+      clips_pending++;
+    end
+    if (strain_valid_seen && expected_queue.size() != 0) begin
+      head = out_input[expected_queue[0]];
+      if (beat_clipped[head] && !clip_offered[head]) begin
+        clip_offered[head] = 1'b1;
+        clips_pending--;
+        clip_offer_edge = edge_number;
+        if (clip_accept_edge[head] > clear_done_edge)
+          saturation_sure = 1'b1;
+      end
+    end
+    if (aw_hs && s_axil_awaddr[15:2] == ADDR_STATUS[15:2]) begin
+      status_write_open = 1'b1;
+      status_write_edge = edge_number;
+    end
+    if (w_hs && status_write_open)
+      status_write_edge = edge_number;
+    if (b_hs && status_write_open) begin
+      status_write_open = 1'b0;
+      saturation_sure = 1'b0;
+      clear_taken_edge = status_write_edge;
+      clear_done_edge = edge_number;
+    end
+    if (ar_hs) begin
+      read_must_set = saturation_sure;
+      read_must_clear = clips_pending == 0 && clip_offer_edge < clear_taken_edge;
+    end
+  endfunction
+
+  function automatic void saturation_check(logic value);
+    if (!saturation_checks)
+      return;
+    if (read_must_set && value !== 1'b1)
+      fail("STATUS bit 4 is clear although a clipped beat that followed the last clear was offered");
+    else if (read_must_clear && value !== 1'b0)
+      fail("STATUS bit 4 is set although every clipped beat was offered before the last clear");
+    else if (!read_must_set && !read_must_clear)
+      saturation_open_reads++;
+  endfunction
+
   always @(sample_tick) begin : monitor
     edge_number = cycle + 1;
     bin_ready_seen = s_bin_tready === 1'b1;
@@ -439,6 +525,7 @@ module paarl_se_tb;
         else if (m_strain_tdata !== offered_data || m_strain_tuser !== offered_user || m_strain_tlast !== offered_tlast)
           fail("strain beat changed while it waited for m_strain_tready");
       end
+      saturation_monitor();
       if (strain_hs)
         check_strain_beat();
     end
@@ -814,6 +901,7 @@ module paarl_se_tb;
   task automatic note_status(logic [31:0] status);
     if (status[2])
       capture_done_seen = 1'b1;
+    saturation_check(status[4]);
   endtask
 
   task automatic read_status(output logic [31:0] status);
@@ -1002,6 +1090,7 @@ module paarl_se_tb;
     accepted = 1'b0;
     if (source_abort)
       return;
+    sending_index = index;
     s_bin_tdata = in_words[index][127:0];
     s_bin_tuser = in_words[index][128];
     s_bin_tlast = in_words[index][129];
@@ -1387,7 +1476,7 @@ module paarl_se_tb;
     for (int n = 1; n < count; n++) begin
       measured = int'(wrap_signed(phase[n] - phase[n - 1], 16));
       error = int'(wrap_signed(measured - slope, 16));
-      reseed[n] = (error < 0 ? -error : error) > int'(values[0][15:0]) || low[n];
+      reseed[n] = ((error < 0 ? -error : error) > int'(values[0][15:0]) && !reseed[n - 1]) || low[n];
       if (reseed[n]) begin
         step = shift[n];
         slope = shift[n];
@@ -1456,15 +1545,18 @@ module paarl_se_tb;
       beat_bin[in_total] = n;
       beat_capture[in_total] = kind == 1;
       beat_framing[in_total] = 1'b0;
-      in_total++;
+      beat_clipped[in_total] = 1'b0;
       if (kind == 0) begin
         for (int core = 0; core < 4; core++) begin
           data[core * 16 +: 16] = 16'(model_strain[core][n]);
           user[core * 4 +: 4] = model_flags[core][n];
         end
         out_words[out_total] = {8'(region), 7'd0, n == count - 1, user, data};
+        out_input[out_total] = in_total;
+        beat_clipped[in_total] = (user & 16'h8888) != 0;
         out_total++;
       end
+      in_total++;
     end
     region_total++;
   endtask
@@ -2457,6 +2549,144 @@ module paarl_se_tb;
     wait_drain(1000, 64);
   endtask
 
+  // B0 RESEED HOLD-OFF
+  // Every beat follows one or two idle cycles and the sink takes half the beats at random, so each reseed of the
+  // case meets bubbles and stalls before the core's next bin reaches the tracker.
+  task automatic run_holdoff();
+    load_case("tracker");
+    watchdog_cycles = 30000;
+    power_up(24, 12);
+    check_id();
+    for (int i = 0; i < in_total; i++)
+      gap_before[i] = 1 + i % 2;
+    sink_ready_percent = 50;
+    sink_mode = SINK_RANDOM;
+    play_regions(0, region_total - 1);
+    sink_mode = SINK_READY;
+    wait_drain(4000, 64);
+  endtask
+
+  // B0 SATURATION FLAG
+  localparam int SWEEP_SPAN = 96;         // core cycles over which the clear is moved past the clipped beat
+
+  function automatic int clipped_beat(int region);
+    for (int i = in_first[region]; i < in_first[region] + in_count[region]; i++)
+      if (beat_clipped[i])
+        return i;
+    return -1;
+  endfunction
+
+  task automatic clear_status();
+    write_expect(ADDR_STATUS, 32'h0, OKAY);
+  endtask
+
+  task automatic run_saturation();
+    logic [31:0] status;
+    int clip_index;
+    bit previous;
+    int falls;
+    int open_before;
+
+    load_case("gauge");
+    watchdog_cycles = 60000;
+    power_up(24, 12);
+    check_id();
+    saturation_checks = 1'b1;
+    read_status(status);
+
+    // Gauge regions, with a read and a clear after each
+    for (int r = 0; r < region_total; r++) begin
+      play_region(r, finished_flag);
+      wait_captures();
+      wait_drain(4000, 16);
+      read_status(status);
+      clear_status();
+      read_status(status);
+    end
+
+    // Full-scale regions of the gauge run, whose core 2 clips
+    run_full_scale();
+    read_status(status);
+    clear_status();
+    read_status(status);
+
+    // One lane clipping alone sets the flag
+    load_case("saturation");
+    clear_region_configs();
+    play_region(0, finished_flag);
+    wait_captures();
+    for (int r = 2; r < region_total; r++) begin
+      clear_status();
+      read_status(status);
+      play_region(r, finished_flag);
+      wait_drain(4000, 16);
+      read_status(status);
+      if (status[4] !== 1'b1)
+        fail($sformatf("STATUS bit 4 not set by the clip of region %0d", r));
+    end
+
+    // A clipped beat held at the FIFO head by back-pressure sets the flag once, so a clear while it waits holds
+    clip_index = clipped_beat(1);
+    clear_status();
+    sink_mode = SINK_MANUAL;
+    m_strain_tready = 1'b0;
+    fork
+      play_region(1, finished_flag);
+    join_none
+    forever begin
+      @(drive_tick);
+      if (expected_queue.size() != 0 && out_input[expected_queue[0]] == clip_index) begin
+        m_strain_tready = 1'b0;
+        if (strain_valid_seen)
+          break;
+      end else begin
+        m_strain_tready = 1'b1;
+      end
+    end
+    clk_cycles(100);
+    read_status(status);
+    if (status[4] !== 1'b1)
+      fail("STATUS bit 4 not set by a clipped beat waiting at the output");
+    clear_status();
+    read_status(status);
+    sink_mode = SINK_READY;
+    wait (!source_running);
+    wait_drain(4000, 16);
+    read_status(status);
+    if (status[4] !== 1'b0)
+      fail("STATUS bit 4 set again by a clipped beat that waited through a clear");
+
+    // The clear is moved across the clipped beat's FIFO write one core cycle at a time, over both phases of
+    // cfg_clk, so that one trial puts both in the same core cycle. The flag must fall from 1 to 0 once.
+    open_before = saturation_open_reads;
+    for (int phase = 0; phase < 2; phase++) begin
+      previous = 1'b1;
+      falls = 0;
+      for (int offset = 0; offset <= SWEEP_SPAN; offset += 2) begin
+        clear_status();
+        gap_before[in_first[1]] = phase;
+        fork
+          play_region(1, finished_flag);
+          begin
+            wait (clip_accept_edge[clip_index] > clear_done_edge);
+            clk_cycles(offset);
+            clear_status();
+          end
+        join
+        wait_drain(4000, 16);
+        read_status(status);
+        if (status[4] === 1'b1 && !previous)
+          fail($sformatf("STATUS bit 4 set again with the clear %0d cycles after the clipped beat", offset));
+        if (status[4] !== previous)
+          falls++;
+        previous = status[4];
+      end
+      if (falls != 1)
+        fail($sformatf("STATUS bit 4 changed %0d times over the sweep of phase %0d, expected one fall", falls, phase));
+    end
+    $display("saturation sweep: %0d reads between the bounds", saturation_open_reads - open_before);
+  endtask
+
   initial begin : main
     int seed;
     void'($value$plusargs("test=%s", test_name));
@@ -2469,6 +2699,8 @@ module paarl_se_tb;
       random_state = 1;
     case (test_name)
       "workload":     run_workload();
+      "holdoff":      run_holdoff();
+      "saturation":   run_saturation();
       "backpressure": run_backpressure();
       "sram_stall":   run_sram_stall();
       "regions":      run_regions();
