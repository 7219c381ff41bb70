diff --git a/tb/fec_tile_tb.sv b/tb/fec_tile_tb.sv
index ecbb060..ee9e7cb 100644
--- a/tb/fec_tile_tb.sv
+++ b/tb/fec_tile_tb.sv
@@ -14,6 +14,7 @@ module fec_tile_tb;
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_ENABLE = 10'h001;
   localparam logic [9:0] ADDR_LOCK = 10'h002;
+  localparam logic [9:0] ADDR_CONTROL = 10'h003;
   localparam int CORRECTED_CODEWORDS = 0;
   localparam int CORRECTED_SYMBOLS = 1;
   localparam int UNCORRECTABLE_CODEWORDS = 2;
@@ -53,15 +54,36 @@ module fec_tile_tb;
   logic [83:0] scan_in = '0;
   logic [83:0] scan_out;
 
+  // Inputs set by the run tasks reach the tile, and the bench's always blocks, 1 ps later. Verilator executes
+  // a <= in an initial block as =, so a value set just after a clock edge would otherwise be taken at that
+  // edge or at the next, depending on how Verilator orders each build's flops.
+  wire core_rst_n_delayed;
+  wire [7:0] rx_rst_n_delayed;
+  wire [7:0] tx_rst_n_delayed;
+  wire mgmt_rst_n_delayed;
+  wire reg_req_delayed;
+  wire reg_write_delayed;
+  wire [9:0] reg_addr_delayed;
+  wire [31:0] reg_wdata_delayed;
+
+  assign #0.001 core_rst_n_delayed = core_rst_n;
+  assign #0.001 rx_rst_n_delayed = rx_rst_n;
+  assign #0.001 tx_rst_n_delayed = tx_rst_n;
+  assign #0.001 mgmt_rst_n_delayed = mgmt_rst_n;
+  assign #0.001 reg_req_delayed = reg_req;
+  assign #0.001 reg_write_delayed = reg_write;
+  assign #0.001 reg_addr_delayed = reg_addr;
+  assign #0.001 reg_wdata_delayed = reg_wdata;
+
   fec_tile dut (
     .core_clk(core_clk),
-    .core_rst_n(core_rst_n),
+    .core_rst_n(core_rst_n_delayed),
     .rx_clk(rx_clk),
-    .rx_rst_n(rx_rst_n),
+    .rx_rst_n(rx_rst_n_delayed),
     .tx_clk(tx_clk),
-    .tx_rst_n(tx_rst_n),
+    .tx_rst_n(tx_rst_n_delayed),
     .mgmt_clk(mgmt_clk),
-    .mgmt_rst_n(mgmt_rst_n),
+    .mgmt_rst_n(mgmt_rst_n_delayed),
     .serdes_rx_data(serdes_rx_data),
     .serdes_tx_data(serdes_tx_data),
     .link_rx_valid(link_rx_valid),
@@ -70,10 +92,10 @@ module fec_tile_tb;
     .link_tx_valid(link_tx_valid),
     .link_tx_data(link_tx_data),
     .link_tx_ready(link_tx_ready),
-    .reg_req(reg_req),
-    .reg_write(reg_write),
-    .reg_addr(reg_addr),
-    .reg_wdata(reg_wdata),
+    .reg_req(reg_req_delayed),
+    .reg_write(reg_write_delayed),
+    .reg_addr(reg_addr_delayed),
+    .reg_wdata(reg_wdata_delayed),
     .reg_ack(reg_ack),
     .reg_rdata(reg_rdata),
     .scan_en(scan_en),
@@ -378,6 +400,7 @@ module fec_tile_tb;
   longint workload_times [$];
   int watch_index [8];
   logic [2:0] watch_status [8];
+  longint watch_b_cycle [8];
   real latency_ref = -1;
   real latency_min = 1e9;
   real latency_max = -1;
@@ -461,11 +484,12 @@ module fec_tile_tb;
     if (status == UNCORRECTABLE) n_blocks10[i]++;
     if (status == NOT_CHECKED) n_unchecked[i]++;
 
-    // A core reset may cut a codeword between its two blocks.
+    // A core reset may cut a codeword between its two blocks. A block A can still leave in the first cycles
+    // of the reset, so its block B may vanish until the reset ends.
     if (rx_partner_due[i] && rx_partner_may_vanish[i] && !(rx_partner_index[i] < rx_wire[i].size()
         && status == rx_partner_status[i] && rx_matches(i, rx_partner_index[i], data, status, t, 1)))
       rx_partner_due[i] = 0;
-    rx_partner_may_vanish[i] = 0;
+    if (core_rst_n_delayed) rx_partner_may_vanish[i] = 0;
 
     if (rx_partner_due[i]) begin
       rx_partner_due[i] = 0;
@@ -488,7 +512,9 @@ module fec_tile_tb;
     end else if (rx_ptr[i] < rx_wire[i].size() && rx_matches(i, rx_ptr[i], data, status, t)) begin
       k = rx_ptr[i];
     end else if (!rx_strict[i]) begin
-      limit = rx_ptr[i] + 800;
+      // A lock search at false offsets delivers blocks that match nothing for up to the 12000 cycles that
+      // the lock run allows, about 1,700 blocks.
+      limit = rx_ptr[i] + 2000;
       for (int m = rx_ptr[i] + 1; m < rx_wire[i].size() && m < limit; m++)
         if (rx_matches(i, m, data, status, t)) begin
           k = m;
@@ -531,6 +557,7 @@ module fec_tile_tb;
     rx_last_latency[i] = rx_strict[i] ? whole_latency(entry.time_ps) : 0;
     rx_ptr[i] = k + 1;
     if (k == watch_index[i]) watch_status[i] = {1'b0, status};
+    if (partner && k == watch_index[i] + 1) watch_b_cycle[i] = cycle;
     latency = cycles_between(entry.time_ps, t);
     if (entry.distinct) begin
       // runs counted before the latency was known may rest on a wrong pairing of repeated blocks
@@ -1001,10 +1028,10 @@ module fec_tile_tb;
     // the receiver reads a codeword cut by a transmit reset with the zeros that follow, and can correct it
     // when only its FEC field was lost, so the cut blocks are completed from the words that follow and
     // passed to the receive reference (mon_cut counts the blocks still to complete).
-    if (!core_rst_n) mon_cut[i] = 0;
-    if (mon_cut[i] == 0 && !mon_clear[i] && core_rst_n && !tx_rst_n[i] && word == 0 && mon_synced[i] && mon_count[i] > 0)
+    if (!core_rst_n_delayed) mon_cut[i] = 0;
+    if (mon_cut[i] == 0 && !mon_clear[i] && core_rst_n_delayed && !tx_rst_n_delayed[i] && word == 0 && mon_synced[i] && mon_count[i] > 0)
       mon_cut[i] = mon_next_b[i] ? 1 : 2;
-    if (mon_cut[i] == 0 && (mon_clear[i] || ((!tx_rst_n[i] || !core_rst_n) && word == 0))) begin
+    if (mon_cut[i] == 0 && (mon_clear[i] || ((!tx_rst_n_delayed[i] || !core_rst_n_delayed) && word == 0))) begin
       mon_clear[i] = 0;
       mon_count[i] = 0;
       mon_synced[i] = 0;
@@ -1207,7 +1234,7 @@ module fec_tile_tb;
 
     // link_rx
     always @(posedge core_clk) begin
-      tx_reset_age[i] <= tx_rst_n[i] ? 0 : tx_reset_age[i] + 1;
+      tx_reset_age[i] <= tx_rst_n_delayed[i] ? 0 : tx_reset_age[i] + 1;
       if (outputs_checked && $isunknown({link_rx_valid[i], link_tx_ready[i]})) fail($sformatf("phy %0d: unknown control output", i));
       if (!link_rx_valid[i] && rx_strict[i] && cycle - rx_last_valid[i] > 9) begin
         fail($sformatf("phy %0d: no link_rx block for %0d cycles while lock holds", i, cycle - rx_last_valid[i]));
@@ -1241,21 +1268,21 @@ module fec_tile_tb;
         tx_lost_check(i);
       end
       // link_tx_ready falls within 3 cycles of the reset leaving the core synchronizer (2 cycles)
-      if (!tx_rst_n[i] && tx_reset_age[i] >= 5 && link_tx_ready[i])
+      if (!tx_rst_n_delayed[i] && tx_reset_age[i] >= 5 && link_tx_ready[i])
         fail($sformatf("phy %0d: link_tx_ready high %0d cycles into a tx reset", i, tx_reset_age[i]));
-      if (!tx_rst_n[i] && tx_reset_age[i] >= 12 && serdes_tx_data[40 * i +: 40] != 0)
+      if (!tx_rst_n_delayed[i] && tx_reset_age[i] >= 12 && serdes_tx_data[40 * i +: 40] != 0)
         fail($sformatf("phy %0d: serdes_tx_data not 0 during tx reset", i));
     end
   end
 
   // PORTS DURING CORE RESET
   always @(posedge core_clk) begin
-    core_reset_age <= core_rst_n ? 0 : core_reset_age + 1;
-    if (!core_rst_n && core_reset_age >= 8) begin
+    core_reset_age <= core_rst_n_delayed ? 0 : core_reset_age + 1;
+    if (!core_rst_n_delayed && core_reset_age >= 8) begin
       if (link_rx_valid != 0) fail("link_rx_valid during core reset");
       if (link_tx_ready != 0) fail("link_tx_ready during core reset");
     end
-    if (!core_rst_n && core_reset_age >= 16 && serdes_tx_data != 0) fail("serdes_tx_data not 0 during core reset");
+    if (!core_rst_n_delayed && core_reset_age >= 16 && serdes_tx_data != 0) fail("serdes_tx_data not 0 during core reset");
     if (outputs_checked && $isunknown({reg_ack, link_rx_valid, link_tx_ready})) fail("unknown control output");
   end
 
@@ -1263,12 +1290,15 @@ module fec_tile_tb;
   int mgmt_reset_age = 0;
   longint reg_req_cycle;
   longint reg_ack_cycle;
+  longint reg_sample_cycle;           // cycle count at the mgmt_clk edge that takes reg_req
   bit reg_abort = 0;
+  bit clear_on_read = 0;              // CONTROL bit 0 as last written
+  longint counter_taken [8][5];       // counts carried off by clearing reads
 
   always @(posedge mgmt_clk) begin
-    mgmt_reset_age <= mgmt_rst_n ? 0 : mgmt_reset_age + 1;
+    mgmt_reset_age <= mgmt_rst_n_delayed ? 0 : mgmt_reset_age + 1;
     if (outputs_checked && test_name == "registers" && !reg_ack && reg_rdata != 0) fail($sformatf("reg_rdata 0x%08x while reg_ack is 0 (request %0d, address 0x%03x)", reg_rdata, reg_req, reg_addr));
-    if ((!mgmt_rst_n && mgmt_reset_age >= 3) || (!core_rst_n && core_reset_age >= 40)) begin
+    if ((!mgmt_rst_n_delayed && mgmt_reset_age >= 3) || (!core_rst_n_delayed && core_reset_age >= 40)) begin
       if (reg_ack) fail("reg_ack high during a reset");
       if (reg_rdata != 0) fail("reg_rdata not 0 during a reset");
     end
@@ -1290,6 +1320,7 @@ module fec_tile_tb;
     reg_req_cycle = cycle;
     do begin
       @(posedge mgmt_clk);
+      if (waited == 0) reg_sample_cycle = cycle;
       waited++;
     end while (!reg_ack && waited < limit && !reg_abort);
     if (reg_ack) begin
@@ -1311,6 +1342,15 @@ module fec_tile_tb;
     else if (!quiet && waited > 9) fail($sformatf("reg_ack fell %0d mgmt_clk cycles after reg_req", waited - 1));
   endtask
 
+  // For accesses that the test drives itself: wait for reg_ack to reach level, at most limit mgmt_clk cycles.
+  task automatic wait_acknowledge(input int limit, input bit level = 1);
+    int waited = 0;
+    while (reg_ack != level && waited < limit) begin
+      @(posedge mgmt_clk);
+      waited++;
+    end
+  endtask
+
   task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
     bit acked;
     reg_access(0, addr, '0, data, acked);
@@ -1332,6 +1372,26 @@ module fec_tile_tb;
     return 10'(16 + 8 * i + which);
   endfunction
 
+  task automatic write_control(input logic [31:0] data);
+    reg_store(ADDR_CONTROL, data);
+    clear_on_read = data[0];
+  endtask
+
+  // total is the count since the counter was last reset or written: what clearing reads took, plus the
+  // value read now.
+  task automatic read_counter(input int i, input int which, output logic [31:0] value, output longint total);
+    reg_read(counter_addr(i, which), value);
+    total = counter_taken[i][which] + value;
+    if (clear_on_read) counter_taken[i][which] = total;
+  endtask
+
+  task automatic expect_counter(input int i, input int which, input logic [31:0] want, input string what);
+    logic [31:0] value;
+    longint total;
+    read_counter(i, which, value, total);
+    if (value !== want) fail($sformatf("%s: phy %0d counter %0d reads %0d, expected %0d", what, i, which, value, want));
+  endtask
+
   task automatic write_enable(input logic [7:0] rx_mask, input logic [7:0] tx_mask);
     reg_store(ADDR_ENABLE, {16'b0, tx_mask, rx_mask});
     for (int i = 0; i < 8; i++) begin
@@ -1360,6 +1420,7 @@ module fec_tile_tb;
       n_drop_certain[i] = 0;
       n_expected10[i] = 0;
       corrected_times[i].delete();
+      for (int c = 0; c < 5; c++) counter_taken[i][c] = 0;
     end
   endfunction
 
@@ -1375,6 +1436,7 @@ module fec_tile_tb;
 
   function automatic void core_reset_released();
     clear_counts();
+    clear_on_read = 0;
     for (int i = 0; i < 8; i++) begin
       tx_sent_ptr[i] = tx_sent[i].size();
       tx_strict[i] = 1;
@@ -1555,11 +1617,12 @@ module fec_tile_tb;
 
   // COUNTERS
   task automatic check_counters(input logic [7:0] mask, input string what);
-    logic [31:0] value [5];
+    longint value [5];
+    logic [31:0] held;
     int codewords10;
     for (int i = 0; i < 8; i++) begin
       if (!mask[i]) continue;
-      for (int c = 0; c < 5; c++) reg_read(counter_addr(i, c), value[c]);
+      for (int c = 0; c < 5; c++) read_counter(i, c, held, value[c]);
       if (value[CORRECTED_CODEWORDS] != n_corrected[i])
         fail($sformatf("%s: phy %0d corrected codewords %0d, link_rx showed %0d", what, i, value[CORRECTED_CODEWORDS], n_corrected[i]));
       if (value[CORRECTED_SYMBOLS] != n_symbols[i])
@@ -1649,6 +1712,20 @@ module fec_tile_tb;
       fail($sformatf("counter read during increments gives %0d, outside %0d to %0d", value, lower, upper));
   endtask
 
+  // With CLEAR_ON_READ, a read counts the codewords delivered since the previous read's acknowledge plus 124
+  // cycles and up to its request, and none delivered before the previous request or more than 124 cycles
+  // after its own acknowledge.
+  task automatic check_cleared_bounds(input logic [31:0] value, input longint previous_request,
+                                      input longint previous_acknowledge, input longint request, input longint acknowledge);
+    int lower;
+    int upper;
+    while (cycle <= acknowledge + 124) @(posedge core_clk);
+    lower = count_before(0, request) - count_before(0, previous_acknowledge + 124);
+    upper = count_before(0, acknowledge + 124) - count_before(0, previous_request);
+    if (value < lower || value > upper)
+      fail($sformatf("clearing read during increments gives %0d, outside %0d to %0d", value, lower, upper));
+  endtask
+
   // RUN: TRAFFIC
   // Random traffic with 0 to 4 symbol errors on every phy; the encoder is off on phys 2 and 5 so that the
   // bench can place errors in any symbol and send header faults.
@@ -1656,6 +1733,9 @@ module fec_tile_tb;
     int weights [5] = '{40, 25, 20, 10, 5};
     logic [31:0] value;
     logic [31:0] previous = 0;
+    longint total;
+    longint earlier_request = -1000;
+    longint earlier_acknowledge = -1000;
     int lower;
     int upper;
     watchdog_cycles = 60000;
@@ -1685,6 +1765,29 @@ module fec_tile_tb;
     write_enable(8'hFF, 8'hDB);
     wait_cycles(300);
 
+    // clearing reads of every counter while traffic goes on, then plain reads again
+    for (int i = 0; i < 8; i++) begin
+      tx_gap_max[i] = 40;
+      queue_codewords(i, 60, weights, 0);
+      if (!tx_enable_cfg[i]) queue_header_faults(i);
+    end
+    write_control(1);
+    for (int pass = 0; pass < 2; pass++)
+      for (int i = 0; i < 8; i++)
+        for (int c = 0; c < 5; c++) begin
+          read_counter(i, c, value, total);
+          if (i == 0 && c == CORRECTED_CODEWORDS) begin
+            check_cleared_bounds(value, earlier_request, earlier_acknowledge, reg_req_cycle, reg_ack_cycle);
+            earlier_request = reg_req_cycle;
+            earlier_acknowledge = reg_ack_cycle;
+          end
+        end
+    write_control(0);
+    for (int i = 0; i < 8; i++) begin
+      read_counter(i, CORRECTED_CODEWORDS, value, total);
+      read_counter(i, CORRECTED_SYMBOLS, value, total);
+    end
+
     wait_drained(8'hFF, 10000, "traffic");
     check_counters(8'hFF, "traffic");
     for (int i = 0; i < 8; i++)
@@ -1744,7 +1847,8 @@ module fec_tile_tb;
       $display("workload: %0d corrected codewords delivered in %0d saturated cycles, %0.4f cycles each by the fit, %0.4f by the window",
                count, window_end - window_start, interval, real'(window_end - window_start) / real'(count));
       $display("FIGURE decode_interval_cycles %0.2f", interval);
-      if (real'(longint'(interval * 100.0 + 0.5)) / 100.0 > INTERVAL_LIMIT)
+      // The cast to longint already rounds to the nearest integer.
+      if (real'(longint'(interval * 100.0)) / 100.0 > INTERVAL_LIMIT)
         fail($sformatf("decode interval %0.2f cycles, over %0.2f", interval, INTERVAL_LIMIT));
     end
     for (int i = 0; i < 8; i++) begin
@@ -2358,8 +2462,10 @@ module fec_tile_tb;
     tx_rst_n = '0;
     core_reset_asserted();
     direct = '0;
+    // Blocks taken from the random start state are owed nothing, however long ago they were taken.
     for (int i = 0; i < 8; i++) begin
       tx_source[i].delete();
+      tx_sent_ptr[i] = tx_sent[i].size();
       tx_strict[i] = 1;
       mon_clear[i] = 1;
     end
@@ -2687,7 +2793,33 @@ module fec_tile_tb;
   localparam int FILL_STOPS [4] = '{50, 49, 51, 50};
   localparam logic [7:0] FILL_LATE_PHYS = 8'h1C;
 
-  task automatic late_fill();
+  // The same over three sets of late phys around phy 3, three stop lengths and three fill lengths, so
+  // that late records also reach the last free pool entries. A late drop there must change no other
+  // phy's verdicts or counts.
+  localparam logic [7:0] SWEEP_LATE_PHYS [3] = '{8'h1C, 8'h38, 8'h0E};
+  localparam int SWEEP_STOPS [3] = '{49, 50, 51};
+  localparam int SWEEP_CODEWORDS [3] = '{8, 10, 12};
+
+  typedef struct {
+    logic [7:0] late;
+    int stop;
+    int codewords;
+  } fill_trial_t;
+
+  task automatic stop_late_phys(input logic [7:0] late, input int trial, input int stop);
+    fork
+      if (late[0]) stop_after_tag(0, 4000 + 10 * trial + 0, stop);
+      if (late[1]) stop_after_tag(1, 4000 + 10 * trial + 1, stop);
+      if (late[2]) stop_after_tag(2, 4000 + 10 * trial + 2, stop);
+      if (late[3]) stop_after_tag(3, 4000 + 10 * trial + 3, stop);
+      if (late[4]) stop_after_tag(4, 4000 + 10 * trial + 4, stop);
+      if (late[5]) stop_after_tag(5, 4000 + 10 * trial + 5, stop);
+      if (late[6]) stop_after_tag(6, 4000 + 10 * trial + 6, stop);
+      if (late[7]) stop_after_tag(7, 4000 + 10 * trial + 7, stop);
+    join
+  endtask
+
+  task automatic late_fill(input fill_trial_t trials [$], input string what);
     int worst [5] = '{0, 0, 100, 0, 0};
     pair_t pair;
     logic [31:0] value;
@@ -2705,12 +2837,12 @@ module fec_tile_tb;
     end
     drops_allowed = 1;
 
-    for (int trial = 0; trial < 4; trial++) begin
+    foreach (trials[trial]) begin
       for (int i = 0; i < 8; i++) rx_disrupt(i, 600);
       wait_cycles(60);
       for (int i = 1; i < 8; i++) align_stream(0, i);
       for (int i = 0; i < 8; i++) begin
-        if (FILL_LATE_PHYS[i]) begin
+        if (trials[trial].late[i]) begin
           make_codeword(i, 0, 1, 0, pair.a, pair.b);
           pair.a = xor_symbol(pair.a, 5, rand_symbol(i));
           pair.b = xor_symbol(pair.b, 9, rand_symbol(i));
@@ -2719,30 +2851,27 @@ module fec_tile_tb;
           pair.tag = 4000 + 10 * trial + i;
           gen_queue[i].push_back(pair);
         end else begin
-          queue_generator(i, FILL_CODEWORDS, worst, gen_codewords[i] + 2, 0);
+          queue_generator(i, trials[trial].codewords, worst, gen_codewords[i] + 2, 0);
         end
       end
-      fork
-        stop_after_tag(2, 4000 + 10 * trial + 2, FILL_STOPS[trial]);
-        stop_after_tag(3, 4000 + 10 * trial + 3, FILL_STOPS[trial]);
-        stop_after_tag(4, 4000 + 10 * trial + 4, FILL_STOPS[trial]);
-      join
+      stop_late_phys(trials[trial].late, trial, trials[trial].stop);
 
       start = cycle;
       do begin
         @(posedge core_clk);
         waiting = 0;
-        for (int i = 2; i <= 4; i++) if (watch_status[i] == 3'b100) waiting = 1;
+        for (int i = 0; i < 8; i++) if (trials[trial].late[i] && watch_status[i] == 3'b100) waiting = 1;
       end while (waiting && cycle - start < 600);
-      for (int i = 2; i <= 4; i++) begin
+      for (int i = 0; i < 8; i++) begin
+        if (!trials[trial].late[i]) continue;
         if (watch_status[i] == {1'b0, CORRECTED}) late_corrected++;
         else if (watch_status[i] == {1'b0, UNCORRECTABLE}) late_dropped++;
-        else fail($sformatf("phy %0d: late codeword in a filling pool left %s", i,
+        else fail($sformatf("%s: phy %0d: late codeword in a filling pool left %s", what, i,
                             watch_status[i] == 3'b100 ? "never" : $sformatf("with status %02b", watch_status[i][1:0])));
       end
       wait_cycles(200);
     end
-    wait_drained(8'hFF, 4000, "rx_cut late fill");
+    wait_drained(8'hFF, 4000, $sformatf("rx_cut %s", what));
     drops_allowed = 0;
 
     // counters against link_rx
@@ -2750,23 +2879,23 @@ module fec_tile_tb;
       int shown = n_drop_certain[i] - dropped_before[i];
       reg_read(counter_addr(i, UNCORRECTABLE_CODEWORDS), value);
       if (value != earlier[i][UNCORRECTABLE_CODEWORDS])
-        fail($sformatf("phy %0d: %0d uncorrectable verdicts while the pool filled, every codeword had at most two errors",
-                       i, value - earlier[i][UNCORRECTABLE_CODEWORDS]));
+        fail($sformatf("%s: phy %0d: %0d uncorrectable verdicts while the pool filled, every codeword had at most two errors",
+                       what, i, value - earlier[i][UNCORRECTABLE_CODEWORDS]));
       reg_read(counter_addr(i, QUEUE_DROPS), value);
       if (value - earlier[i][QUEUE_DROPS] != shown)
-        fail($sformatf("phy %0d: %0d queue drops counted while the pool filled, %0d codewords left uncorrectable",
-                       i, value - earlier[i][QUEUE_DROPS], shown));
+        fail($sformatf("%s: phy %0d: %0d queue drops counted while the pool filled, %0d codewords left uncorrectable",
+                       what, i, value - earlier[i][QUEUE_DROPS], shown));
       drops_min[i] += shown;
       drops_max[i] += shown;
       lone_allowance[i] += shown;
       drops_seen += shown;
       reg_read(counter_addr(i, LOCK_LOSSES), value);
-      if (value != earlier[i][LOCK_LOSSES]) fail($sformatf("phy %0d: lock lost while the pool filled", i));
+      if (value != earlier[i][LOCK_LOSSES]) fail($sformatf("%s: phy %0d: lock lost while the pool filled", what, i));
     end
-    $display("rx_cut: late arrivals in a filling pool, %0d corrected and %0d dropped late, %0d queue drops in all",
-             late_corrected, late_dropped, drops_seen);
+    $display("rx_cut: %s, late arrivals in a filling pool, %0d corrected and %0d dropped late, %0d queue drops in all",
+             what, late_corrected, late_dropped, drops_seen);
     if (late_dropped == 0 || late_corrected == 0)
-      fail($sformatf("filling pool: %0d late arrivals corrected and %0d dropped, expected some of each", late_corrected, late_dropped));
+      fail($sformatf("%s: %0d late arrivals corrected and %0d dropped, expected some of each", what, late_corrected, late_dropped));
   endtask
 
   task automatic run_rx_cut();
@@ -2800,22 +2929,301 @@ module fec_tile_tb;
     join
     for (int i = 0; i < 8; i++) deadline_pair(i, (i + 1) % 8);
     late_burst();
-    late_fill();
+    begin
+      fill_trial_t trials [$];
+      foreach (FILL_STOPS[t]) trials.push_back('{FILL_LATE_PHYS, FILL_STOPS[t], FILL_CODEWORDS});
+      late_fill(trials, "late fill");
+      trials.delete();
+      foreach (SWEEP_LATE_PHYS[m])
+        foreach (SWEEP_STOPS[s])
+          foreach (SWEEP_CODEWORDS[c])
+            trials.push_back('{SWEEP_LATE_PHYS[m], SWEEP_STOPS[s], SWEEP_CODEWORDS[c]});
+      late_fill(trials, "late sweep");
+    end
     wait_drained(8'hFF, 4000, "rx_cut");
     check_counters(8'hFF, "rx_cut");
   endtask
 
+  // CLEARING READS AGAINST EVENTS
+  // Each trial sends one event codeword on a phy, or for a lock loss the last of a run of LOSS_COUNT
+  // header faults, and reads the counter once around the cycle in which the event is counted. x is the
+  // cycle at which the codeword's block B leaves on link_rx less the cycle count at the mgmt_clk edge that
+  // takes the request. Block B leaves exactly 130 cycles after its rxb_valid, and with one phy at work
+  // nothing waits in the queue or the engine, so the count follows rxb_valid by a fixed delay. The access
+  // follows the request's edge by a fixed delay through the synchronizer. The count cycle less the access
+  // cycle is therefore x less a constant K: a read returns the event below K and not from K on, and at
+  // x = K the event falls in the access cycle. The trials step x across that boundary and pass only when
+  // the reads that returned the event and those that did not lie exactly one cycle of x apart, so that
+  // trials at x = K were run.
+  // A clearing read of a saturated counter is not covered. Saturation takes 2^32 events, which no run
+  // reaches, and the bench does not preload a counter.
+  localparam real STOP_CYCLES = 1.778 / 0.941;   // core cycles by which one stopped rx_clk cycle delays a block
+  localparam int LATE_HOLD = 58;                  // rx_clk cycles that hold block B past its deadline
+  localparam int SWEEP_TRIALS = 20;
+
+  int sweep_tag = 6000;
+  real plan_sum [5];                              // calibration of x against the request edge, by counter
+  int plan_count [5];
+
+  function automatic real plan_offset(int which);
+    real sum = 0;
+    int count = 0;
+    if (plan_count[which] > 0) return plan_sum[which] / plan_count[which];
+    foreach (plan_count[c]) begin
+      sum += plan_sum[c];
+      count += plan_count[c];
+    end
+    return sum / count;
+  endfunction
+
+  // Corrected codewords get two errors, uncorrectable ones three, and queue drops one. A lock loss comes from
+  // zero-syndrome header faults, whose bad verdicts the partition gives in codeword order.
+  function automatic void event_codeword(int p, int which, output pair_t pair);
+    int weight = (which == CORRECTED_CODEWORDS || which == CORRECTED_SYMBOLS) ? 2 : ((which == QUEUE_DROPS) ? 1 : 3);
+    logic [1:0] status;
+    logic [149:0] fixed_a;
+    logic [149:0] fixed_b;
+    int found;
+    bit queued;
+    if (which == LOCK_LOSSES) begin
+      pair.a = random_block(p);
+      pair.b = random_block(p);
+      pair.a[1:0] = 2'b00;
+      encode(pair.a, pair.b, pair.a, pair.b);
+    end else begin
+      do begin
+        make_codeword(p, weight, 1, 0, pair.a, pair.b);
+        decode(pair.a, pair.b, status, fixed_a, fixed_b, found, queued);
+      end while (!header_valid(pair.a) || !header_valid(pair.b) || status != ((weight > 2) ? UNCORRECTABLE : CORRECTED));
+    end
+    pair.distinct = 1;
+    pair.not_before = 0;
+    pair.tag = 0;
+  endfunction
+
+  // held is the counter's value before the trial. A marker codeword two slots ahead of the event codeword
+  // times the plan. The rx_clk stop before the event codeword and the request edge are chosen to bring x
+  // nearest target, or, with early, as high as it goes. A queue drop also holds block B past its deadline.
+  task automatic clearing_trial(input int p, input int which, input real target, input bit early,
+                                inout logic [31:0] held, output int x, output bit took);
+    pair_t pair;
+    int increment = (which == CORRECTED_SYMBOLS) ? 2 : 1;
+    int codewords = (which == LOCK_LOSSES) ? LOSS_COUNT : 1;
+    int mark_tag = sweep_tag;
+    int event_tag = sweep_tag + 1;
+    int first;
+    int stop = 5;
+    real late = (which == QUEUE_DROPS) ? LATE_HOLD * STOP_CYCLES : 0.0;
+    real mark_ns;
+    real first_edge;
+    real chosen_edge;
+    real request_edge;
+    real predicted;
+    real miss = 1e9;
+    longint sampled = 0;
+    longint start;
+    logic [31:0] value;
+    logic [31:0] rest;
+    longint total;
+    sweep_tag += 2;
+
+    // event codeword on an even slot, so that its blocks keep one position in the 40-bit words
+    first = int'(gen_codewords[p]) + 3;
+    if ((first + codewords - 1) % 2 == 1) first++;
+    if (codewords == 1) begin
+      make_codeword(p, 0, 1, 0, pair.a, pair.b);
+      pair.distinct = 1;
+      pair.not_before = first - 2;
+      pair.tag = mark_tag;
+      gen_queue[p].push_back(pair);
+    end
+    for (int n = 0; n < codewords; n++) begin
+      event_codeword(p, which, pair);
+      pair.not_before = first;
+      if (n == codewords - 3) pair.tag = mark_tag;
+      if (n == codewords - 1) pair.tag = event_tag;
+      gen_queue[p].push_back(pair);
+    end
+    while (gen_tag_seen[p] != mark_tag) @(posedge core_clk);
+    mark_ns = real'(gen_tag_time[p]) / 1000.0;
+
+    // plan
+    first_edge = 2.5 + 10.0 * $ceil(($realtime + 12.0 - 2.5) / 10.0);
+    chosen_edge = first_edge;
+    if (!early)
+      for (int s = 0; s <= 5; s++)
+        for (int j = 0; j <= 24; j++) begin
+          request_edge = first_edge + 10.0 * j;
+          predicted = plan_offset(which) + late + STOP_CYCLES * s - (request_edge - mark_ns) / 0.941;
+          if ((predicted > target ? predicted - target : target - predicted) < miss) begin
+            miss = predicted > target ? predicted - target : target - predicted;
+            stop = s;
+            chosen_edge = request_edge;
+          end
+        end
+
+    fork
+      begin
+        if (stop > 0) begin
+          @(posedge tx_clk[p]);
+          #0.05;
+          rx_run[p] = 0;
+          repeat (stop) @(posedge tx_clk[p]);
+          rx_run[p] = 1;
+        end
+        while (gen_tag_seen[p] != event_tag) @(posedge core_clk);
+        watch_index[p] = gen_tag_index[p];
+        watch_status[p] = 3'b100;
+        watch_b_cycle[p] = -1;
+        if (which == QUEUE_DROPS) begin
+          @(posedge tx_clk[p]);
+          #0.05;
+          rx_run[p] = 0;
+          repeat (LATE_HOLD) @(posedge tx_clk[p]);
+          rx_run[p] = 1;
+        end
+      end
+      begin
+        #(chosen_edge - 11.0 - $realtime);
+        read_counter(p, which, value, total);
+        sampled = reg_sample_cycle;
+      end
+    join
+    start = cycle;
+    while (watch_b_cycle[p] < 0 && cycle - start < 1000) @(posedge core_clk);
+    if (watch_b_cycle[p] < 0) fail($sformatf("phy %0d: block B of an event codeword never left", p));
+    read_counter(p, which, rest, total);
+
+    // checks
+    x = int'(watch_b_cycle[p] - sampled);
+    took = value == held + 32'(increment);
+    if (value != held && !took)
+      fail($sformatf("phy %0d counter %0d: read at x = %0d gives %0d, expected %0d or %0d", p, which, x, value, held, held + increment));
+    if (clear_on_read && value + rest != 32'(increment))
+      fail($sformatf("phy %0d counter %0d: clearing read at x = %0d gives %0d and leaves %0d, for %0d counted", p, which, x,
+                     value, rest, increment));
+    if (!clear_on_read && rest != held + 32'(increment))
+      fail($sformatf("phy %0d counter %0d: plain read at x = %0d leaves %0d, expected %0d", p, which, x, rest, held + increment));
+    $display("clearing reads: phy %0d counter %0d, %0s read at x = %0d %0s the event", p, which, clear_on_read ? "clearing" : "plain", x,
+             took ? "returned" : "did not return");
+    held = clear_on_read ? 0 : rest;
+    plan_sum[which] += real'(x) - late - STOP_CYCLES * stop + (chosen_edge - mark_ns) / 0.941;
+    plan_count[which]++;
+  endtask
+
+  // The search closes in on the boundary from both sides until two trials at K and one at K - 1 have run,
+  // then makes two plain reads at K and K - 1. guess is the boundary of the last counter, and events the
+  // number of trials, one event each.
+  task automatic collision_sweep(input int p, input int which, inout int guess, output int events);
+    int took_most = -1000;                        // highest x of a read that returned the event
+    int kept_least = 1000;                        // lowest x of a read that did not
+    int step = (guess < 0) ? 16 : 4;
+    int at_boundary = 0;
+    int below_boundary = 0;
+    int trials = 0;
+    int x_seen [$];
+    int x;
+    bit took;
+    bit early;
+    real target;
+    logic [31:0] held = 0;
+    events = 0;
+
+    while (trials < SWEEP_TRIALS && !(took_most + 1 == kept_least && at_boundary >= 2 && below_boundary >= 1)) begin
+      early = 0;
+      if (trials == 0 && guess < 0) early = 1;
+      else if (trials == 0) target = guess;
+      else if (kept_least == 1000) target = took_most + step;
+      else if (took_most == -1000) target = kept_least - step;
+      else if (kept_least - took_most > 1) target = (took_most + kept_least) / 2.0;
+      else target = (at_boundary < 2) ? kept_least : kept_least - 1;
+      if (which == LOCK_LOSSES) wait_lock(8'(1 << p), 4000, "relock after a lock loss");
+      clearing_trial(p, which, target, early, held, x, took);
+      trials++;
+      events++;
+      x_seen.push_back(x);
+      if (took && x > took_most) took_most = x;
+      if (!took && x < kept_least) kept_least = x;
+      at_boundary = 0;
+      below_boundary = 0;
+      foreach (x_seen[n]) begin
+        if (x_seen[n] == kept_least) at_boundary++;
+        if (x_seen[n] == kept_least - 1) below_boundary++;
+      end
+      if (early && took) begin
+        fail($sformatf("phy %0d counter %0d: the earliest read (x = %0d) already returned the event", p, which, x));
+        break;
+      end
+    end
+    $display("clearing reads: phy %0d counter %0d, %0d trials, the event was returned up to x = %0d and not from x = %0d, %0d trials at x = %0d",
+             p, which, trials, took_most, kept_least, at_boundary, kept_least);
+    if (took_most + 1 != kept_least)
+      fail($sformatf("phy %0d counter %0d: reads returned the event up to x = %0d and not from x = %0d, so no trial is known to have its event in the access cycle",
+                     p, which, took_most, kept_least));
+    guess = kept_least;
+
+    // plain reads at the boundary
+    write_control(0);
+    for (int n = 0; n < 2; n++) begin
+      if (which == LOCK_LOSSES) wait_lock(8'(1 << p), 4000, "relock after a lock loss");
+      clearing_trial(p, which, kept_least - n, 0, held, x, took);
+      events++;
+    end
+    write_control(1);
+  endtask
+
+  // Corrected codewords on phy 0, corrected symbols (+2) on phy 1, uncorrectable verdicts on phy 2, queue
+  // drops on phy 3 and lock losses on phy 4, in direct drive, one counter at a time.
+  task automatic clearing_read_sweeps();
+    int guess = -1;
+    int events;
+
+    // The blocks stored in loopback never leave after the reset, so the receive check starts after them.
+    @(posedge core_clk);
+    core_rst_n <= 1'b0;
+    core_reset_asserted();
+    wait_cycles(16);
+    for (int i = 0; i < 8; i++) begin
+      rx_ptr[i] = rx_wire[i].size();
+      rx_partner_due[i] = 0;
+    end
+    start_direct("clearing reads");
+    write_control(1);
+    for (int i = 0; i < 5; i++) rx_disrupt(i, 1000000);
+    collision_sweep(0, CORRECTED_CODEWORDS, guess, events);
+    collision_sweep(1, CORRECTED_SYMBOLS, guess, events);
+    collision_sweep(2, UNCORRECTABLE_CODEWORDS, guess, events);
+    collision_sweep(3, QUEUE_DROPS, guess, events);
+    drops_min[3] = events;
+    drops_max[3] = events;
+    collision_sweep(4, LOCK_LOSSES, guess, events);
+    loss_min[4] = events;
+    loss_max[4] = events;
+    wait_lock(8'h10, 4000, "relock after a lock loss");
+
+    for (int i = 0; i < 5; i++) begin
+      rx_calm_after[i] = cycle + 300;
+      queue_generator(i, 4, '{100, 0, 0, 0, 0}, 0, 0);
+    end
+    wait_strict(8'hFF, 4000, "after the clearing reads");
+    wait_drained(8'hFF, 4000, "clearing reads");
+    check_counters(8'hFF, "clearing reads");
+  endtask
+
   // RUN: REGISTERS
   task automatic run_registers();
     logic [31:0] value;
-    logic [9:0] unmapped [9] = '{10'h003, 10'h00F, 10'h015, 10'h017, 10'h04D, 10'h050, 10'h0FF, 10'h200, 10'h3FF};
+    logic [9:0] unmapped [9] = '{10'h004, 10'h00F, 10'h015, 10'h017, 10'h04D, 10'h050, 10'h0FF, 10'h200, 10'h3FF};
+    logic [9:0] others [18] = '{ADDR_ID, ADDR_ENABLE, ADDR_LOCK, ADDR_CONTROL, 10'h004, 10'h00F, 10'h015, 10'h017, 10'h04D,
+                                10'h050, 10'h090, 10'h0CB, 10'h110, 10'h200, 10'h210, 10'h214, 10'h24C, 10'h3FF};
+    logic [31:0] want;
     longint clear_req;
     longint clear_ack;
     int lower;
     int upper;
     bit acked;
     longint release_cycle;
-    watchdog_cycles = 60000;
+    watchdog_cycles = 150000;
     start_loopback("registers");
     reg_expect(ADDR_LOCK, 32'h0000FFFF, "LOCK");
 
@@ -2830,6 +3238,14 @@ module fec_tile_tb;
     end
     reg_expect(ADDR_ENABLE, ENABLE_RESET, "ENABLE after unmapped writes");
     reg_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");
+
+    // CONTROL
+    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
+    write_control(32'hFFFFFFFF);
+    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL bits 31:1");
+    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL read again");
+    write_control(32'h2);
+    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a write of 2");
     write_enable(8'h5A, 8'hC3);
     reg_expect(ADDR_ENABLE, 32'h0000C35A, "ENABLE read back");
     write_enable(8'hFF, 8'hFF);
@@ -2869,6 +3285,129 @@ module fec_tile_tb;
     n_symbols[0] = 0;
     check_counters(8'hFF, "registers");
 
+    // reads of every other address with CLEAR_ON_READ set leave the counters as they are
+    for (int i = 0; i < 8; i++) begin
+      tx_gap_max[i] = 60;
+      queue_codewords(i, 4, '{0, 100, 0, 0, 0}, 0);
+      queue_codewords(i, 12, '{30, 25, 20, 15, 10}, 0);
+    end
+    wait_drained(8'hFF, 8000, "registers, errors on every phy");
+    write_control(1);
+    foreach (others[k]) begin
+      case (others[k])
+        ADDR_ID: want = ID_VALUE;
+        ADDR_ENABLE: want = ENABLE_RESET;
+        ADDR_LOCK: want = 32'h0000FFFF;
+        ADDR_CONTROL: want = 32'h1;
+        default: want = 32'h0;
+      endcase
+      reg_expect(others[k], want, "read with CLEAR_ON_READ set");
+    end
+    write_control(0);
+    check_counters(8'hFF, "counters after reads of other addresses");
+
+    // a write to CONTROL holds for the next read
+    write_control(1);
+    expect_counter(0, CORRECTED_CODEWORDS, n_corrected[0], "clearing read after a write of CONTROL");
+    expect_counter(0, CORRECTED_CODEWORDS, 0, "counter after a clearing read");
+    write_control(0);
+    expect_counter(0, CORRECTED_SYMBOLS, n_symbols[0], "plain read after a write of CONTROL");
+    expect_counter(0, CORRECTED_SYMBOLS, n_symbols[0], "counter after a plain read");
+
+    // mgmt reset in each mgmt cycle of a clearing read: the counter is cleared or kept, and counts on
+    write_control(1);
+    expect_counter(1, CORRECTED_CODEWORDS, n_corrected[1], "clearing read");
+    for (int k = 0; k < 8; k++) begin
+      queue_codewords(1, 2, '{0, 100, 0, 0, 0}, 0);
+      wait_drained(8'h02, 3000, "registers, mgmt reset during a clearing read");
+      fork
+        reg_access(0, counter_addr(1, CORRECTED_CODEWORDS), '0, value, acked, 0, 1);
+        begin
+          @(posedge mgmt_clk);
+          repeat (k) @(posedge mgmt_clk);
+          mgmt_rst_n <= 1'b0;
+          reg_abort = 1;
+          repeat (4) @(posedge mgmt_clk);
+          mgmt_rst_n <= 1'b1;
+        end
+      join
+      reg_abort = 0;
+      reg_read(counter_addr(1, CORRECTED_CODEWORDS), want);
+      $display("registers: mgmt reset %0d cycles into a clearing read, %0s, counter %0s", k,
+               acked ? "acknowledged" : "not acknowledged", (want == 0) ? "cleared" : "kept");
+      if (acked && (value != 2 || want != 0))
+        fail($sformatf("clearing read acknowledged before a mgmt reset %0d cycles in gives %0d and leaves %0d, expected 2 and 0", k, value, want));
+      if (!acked && want != 0 && want != 2)
+        fail($sformatf("mgmt reset %0d cycles into a clearing read of 2 leaves %0d", k, want));
+    end
+    counter_taken[1][CORRECTED_CODEWORDS] = n_corrected[1];
+    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after mgmt resets");
+
+    // a clearing read held over a mgmt reset is taken again after it
+    queue_codewords(1, 2, '{0, 100, 0, 0, 0}, 0);
+    wait_drained(8'h02, 3000, "registers, clearing read held over a mgmt reset");
+    @(posedge mgmt_clk);
+    reg_req <= 1'b1;
+    reg_write <= 1'b0;
+    reg_addr <= counter_addr(1, CORRECTED_CODEWORDS);
+    repeat (2) @(posedge mgmt_clk);
+    mgmt_rst_n <= 1'b0;
+    repeat (4) @(posedge mgmt_clk);
+    mgmt_rst_n <= 1'b1;
+    wait_acknowledge(40);
+    if (!reg_ack) fail("clearing read held over a mgmt reset never acknowledged");
+    else if (reg_rdata != 0 && reg_rdata != 2) fail($sformatf("clearing read of 2 held over a mgmt reset gives %0d", reg_rdata));
+    reg_req <= 1'b0;
+    wait_acknowledge(40, 0);
+    counter_taken[1][CORRECTED_CODEWORDS] = n_corrected[1];
+    expect_counter(1, CORRECTED_CODEWORDS, 0, "counter after a clearing read held over a mgmt reset");
+
+    // clearing read in the first cycle after a mgmt reset
+    queue_codewords(1, 2, '{0, 100, 0, 0, 0}, 0);
+    wait_drained(8'h02, 3000, "registers, clearing read after a mgmt reset");
+    @(posedge mgmt_clk);
+    mgmt_rst_n <= 1'b0;
+    repeat (6) @(posedge mgmt_clk);
+    mgmt_rst_n <= 1'b1;
+    reg_access(0, counter_addr(1, CORRECTED_CODEWORDS), '0, value, acked, 1, 0);
+    counter_taken[1][CORRECTED_CODEWORDS] += value;
+    if (value != 2) fail($sformatf("clearing read right after a mgmt reset gives %0d, expected 2", value));
+    expect_counter(1, CORRECTED_CODEWORDS, 0, "counter after a clearing read right after a mgmt reset");
+    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL over a mgmt reset");
+
+    // core reset in the cycles around the access of a clearing read held over it; the first one has 2 counted
+    queue_codewords(1, 2, '{0, 100, 0, 0, 0}, 0);
+    wait_drained(8'h02, 3000, "registers, core reset during a clearing read");
+    for (int k = 1; k <= 10; k += 3) begin
+      write_control(1);
+      @(posedge mgmt_clk);
+      reg_req <= 1'b1;
+      reg_write <= 1'b0;
+      reg_addr <= counter_addr(1, CORRECTED_CODEWORDS);
+      @(posedge mgmt_clk);
+      repeat (k) @(posedge core_clk);
+      core_rst_n <= 1'b0;
+      core_reset_asserted();
+      wait_cycles(60);
+      core_rst_n <= 1'b1;
+      core_reset_released();
+      wait_acknowledge(40);
+      if (!reg_ack) fail($sformatf("clearing read held over a core reset %0d cycles in never acknowledged", k));
+      else if (reg_rdata != 0) fail($sformatf("read held over a core reset %0d cycles in gives %0d, expected 0", k, reg_rdata));
+      reg_req <= 1'b0;
+      wait_acknowledge(40, 0);
+      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset during a clearing read");
+    end
+
+    // with CONTROL reset, reads no longer clear
+    wait_lock(8'hFF, 8000, "relock after core resets");
+    wait_strict(8'hFF, 4000, "traffic after core resets");
+    queue_codewords(1, 2, '{0, 100, 0, 0, 0}, 0);
+    wait_drained(8'h02, 3000, "registers, plain reads after a core reset");
+    expect_counter(1, CORRECTED_CODEWORDS, 2, "read after a core reset");
+    expect_counter(1, CORRECTED_CODEWORDS, 2, "second read after a core reset");
+    write_control(1);
+
     // a request raised during a mgmt reset waits for the end of the reset
     @(posedge mgmt_clk);
     mgmt_rst_n <= 1'b0;
@@ -2883,6 +3422,7 @@ module fec_tile_tb;
     join
     if (value != ID_VALUE) fail($sformatf("request held over a mgmt reset reads 0x%08x", value));
     if (reg_ack_cycle < release_cycle) fail("request acknowledged during a mgmt reset");
+    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL over a mgmt reset");
 
     // and during a core reset
     @(posedge core_clk);
@@ -2900,7 +3440,10 @@ module fec_tile_tb;
     join
     if (value != ENABLE_RESET) fail($sformatf("request held over a core reset reads ENABLE 0x%08x", value));
     if (reg_ack_cycle < release_cycle) fail("request acknowledged during a core reset");
+    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a core reset");
     check_counters(8'hFF, "registers after core reset");
+
+    clearing_read_sweeps();
   endtask
 
   // Every variable of the bench is set here, since a gate-level run starts them at random.
@@ -2916,6 +3459,13 @@ module fec_tile_tb;
     band_high = -1;
     band_count = 0;
     reg_ack_cycle = 0;
+    reg_sample_cycle = 0;
+    clear_on_read = 0;
+    sweep_tag = 6000;
+    foreach (plan_count[c]) begin
+      plan_sum[c] = 0;
+      plan_count[c] = 0;
+    end
     deadline_busy = 0;
     for (int i = 0; i < 8; i++) begin
       tx_sent_ptr[i] = 0;
@@ -2960,6 +3510,7 @@ module fec_tile_tb;
       drops_max[i] = 0;
       watch_index[i] = -1;
       watch_status[i] = 3'b100;
+      watch_b_cycle[i] = -1;
       mon_bits[i] = '0;
       mon_seen[i] = '0;
       mon_count[i] = 0;
