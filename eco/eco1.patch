Functional ECO 1 (release 1.3): one outcome for an arrival and a grant of
one full queue in one slot. voq_bank judges an arrival full on the
occupancy read, before the grant's decrement, so it is dropped whether the
bank reads it before the grant or merged with it. The testbench gains the
run full_collision, several deep queue stores and a MIX_COUNT model.
Applied by make to a copy of rtl/ and tb/ (patch -p1).

--- a/rtl/voq_bank.sv
+++ b/rtl/voq_bank.sv
@@ -289,10 +289,12 @@
   assign found_empty   = update_grant ? occupancy == 14'd1 : occupancy == 14'd0;
   assign queue_profile = found_empty ? update_profile : update_entry.profile;
 
-  // grant, then arrival
+  // Grant, then arrival. The full test reads the occupancy before the grant,
+  // so an arrival at a full queue is dropped whether the bank reads it before
+  // the grant or merged with it.
   assign release_xoff  = update_grant && update_entry.xoff && granted_occupancy <= xon_level;
   assign granted_xoff  = update_entry.xoff && !release_xoff;
-  assign dropped       = update_arrival && granted_occupancy == OCCUPANCY_FULL;
+  assign dropped       = update_arrival && occupancy == OCCUPANCY_FULL;
   assign accepted      = update_arrival && !dropped;
   assign new_occupancy = accepted ? granted_occupancy + 14'd1 : granted_occupancy;
   assign assert_xoff   = accepted && !granted_xoff && new_occupancy >= xoff_level;
--- a/tb/inkberry_arb_tb.sv
+++ b/tb/inkberry_arb_tb.sv
@@ -15,6 +15,7 @@
   localparam int MAX_XOFF  = 32768;
   localparam int SB_DEPTH  = 64;
   localparam int DEEP      = 16384;
+  localparam int DEEP_QUEUES = 16;
   localparam int FRAMES    = 1024;
   localparam int WATCHED   = 256;
   localparam int HYPS      = 8;
@@ -197,14 +198,16 @@
   int          sb_cnt [QUEUES];
   int          sb_head [QUEUES];
   logic [14:0] sb_seq [QUEUES][SB_DEPTH];
-  int          deep_queue;
-  logic [14:0] deep_seq [DEEP];
+  int          deep_index [QUEUES];
+  int          deep_n;
+  logic [14:0] deep_seq [DEEP_QUEUES][DEEP];
   bit          sb_snap [QUEUES];
   logic [3:0]  sb_prof [QUEUES];
   bit          sb_granted [QUEUES];
   int          sb_total;
   int          sb_grants;
   int          sb_drops;
+  int          sb_mixed;
   bit          pend_v [PORTS];
   logic [23:0] pend_w [PORTS];
 
@@ -480,6 +483,8 @@
       sb_grants = 0;
     else if (a == A_DROPS)
       sb_drops = 0;
+    else if (a == A_MIXED)
+      sb_mixed = 0;
   endfunction
 
   // ----------------------------------------------------------------------
@@ -540,6 +545,7 @@
     sb_total  = 0;
     sb_grants = 0;
     sb_drops  = 0;
+    sb_mixed  = 0;
     hw_n      = 0;
   endfunction
 
@@ -883,21 +889,34 @@
     end
   endfunction
 
-  // One queue can be filled to the full occupancy, so it keeps its cells
-  // in a store of its own.
+  // Queues that are filled to the full occupancy keep their cells in
+  // stores of their own. A queue must be empty when it gets one.
+  function automatic void deep_store(int q);
+    if (deep_index[q] >= 0)
+      return;
+    if (deep_n >= DEEP_QUEUES) begin
+      fail("bench: too many deep queues");
+      return;
+    end
+    deep_index[q] = deep_n;
+    deep_n++;
+  endfunction
+
   function automatic int sb_depth(int q);
-    return (q == deep_queue) ? DEEP : SB_DEPTH;
+    return (deep_index[q] >= 0) ? DEEP : SB_DEPTH;
   endfunction
 
   function automatic logic [14:0] sb_cell(int q, int k);
-    if (q == deep_queue)
-      return deep_seq[(sb_head[q] + k) % DEEP];
+    if (deep_index[q] >= 0)
+      return deep_seq[deep_index[q]][(sb_head[q] + k) % DEEP];
     return sb_seq[q][(sb_head[q] + k) % SB_DEPTH];
   endfunction
 
   function automatic void sb_arrive(int i, logic [23:0] word);
     int q;
     q = i * PORTS + int'(word[4:0]);
+    if (sb_cnt[q] > 0 && {word[5], word[8:6]} != sb_prof[q])
+      sb_mixed++;
     if (sb_cnt[q] >= FULL) begin
       sb_drops++;
       return;
@@ -906,8 +925,8 @@
       fail("bench: queue model overflow");
       return;
     end
-    if (q == deep_queue)
-      deep_seq[(sb_head[q] + sb_cnt[q]) % DEEP] = word[23:9];
+    if (deep_index[q] >= 0)
+      deep_seq[deep_index[q]][(sb_head[q] + sb_cnt[q]) % DEEP] = word[23:9];
     else
       sb_seq[q][(sb_head[q] + sb_cnt[q]) % SB_DEPTH] = word[23:9];
     hy_event(q, 1'b1, 1'b0, int'({word[5], word[8:6]}), ccyc + 21, 0);
@@ -2633,7 +2652,7 @@
     q = FULL_INPUT * PORTS + FULL_OUTPUT;
     if (sb_cnt[q] != 0)
       fail("bench: the queue to fill is not empty");
-    deep_queue = q;
+    deep_store(q);
     reg_write(A_CTRL, 32'h0);
     sb_mode = MODE_NONE;
     reg_write(A_DROPS, 32'h0);
@@ -2680,6 +2699,390 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Full-queue collisions
+  // ----------------------------------------------------------------------
+  // Inputs 16 to 31 (banks 4 to 7) fill queue (i, i) to 16383 cells, all in
+  // one fill with matching off. The calendar then holds every input in every
+  // slot but four round slots. In a round slot each full queue is held,
+  // reserved (final at edge 2) or left to packet matching, where blocker m
+  // (inputs 1, 5 and 9) holds cells for every target output and takes its
+  // own output in iteration m, so the free full queues are matched in
+  // iteration depth. Arrivals to the full queues in the round slot reach
+  // their banks before the grant read or merged with it. The counters are
+  // read before the granted queues get their cell back, because a kept
+  // arrival and a dropped refill would give the same totals.
+  //
+  // Edge 2 never carries a grant read, so the lowest waiting arrival of a
+  // bank is read there and position 0 is never merged. An arrival still
+  // waiting when its own queue's grant is read merges with that read, so no
+  // arrival is read after the grant of its queue in the same slot.
+  localparam int TARGET_FIRST    = 16;
+  localparam int TARGETS         = 16;
+  localparam int ROUNDS          = 4;
+  localparam int COLLIDE_PROFILE = 1;
+  localparam int OTHER_PROFILE   = 9;
+  localparam int COLLIDE_BLOCKER [3]    = '{1, 5, 9};
+  localparam int COLLIDE_INDEX [ROUNDS] = '{36, 100, 164, 228};
+  localparam int COLLIDE_DEPTH [ROUNDS] = '{4, 3, 2, 1};
+
+  int cl_before [4][8];
+  int cl_merged [4];
+  int cl_collisions;
+
+  // banks 4 to 7, positions 0 to 3
+  // grants: c calendar, p packet, - held; arrivals: a same profile, m other kind
+  function automatic string collide_plan(int r, bit arrivals);
+    case (r)
+      0:       return arrivals ? "aaaa aaaa -aaa -aa-" : "cccc pppp pcpp ccpp";
+      1:       return arrivals ? "-aa- a--a ---a --aa" : "cppp p-cp pppc pppp";
+      2:       return arrivals ? "a--- aaaa --a- -a-a" : "pccc pppp ppp- -ppp";
+      default: return arrivals ? "maaa aama aaaa aaaa" : "cccc cccc cccc cccc";
+    endcase
+  endfunction
+
+  function automatic byte plan_mode(int r, bit arrivals, int t);
+    string plan;
+    plan = collide_plan(r, arrivals);
+    return plan[5 * (t / 4) + t % 4];
+  endfunction
+
+  // the output that blocker m accepts in round r
+  function automatic int blocker_output(int m, int r);
+    return (m == 0) ? r : 11 + m;
+  endfunction
+
+  function automatic bit collide_owned(int input_port, int output_port);
+    if (input_port >= TARGET_FIRST)
+      return output_port == input_port;
+    return output_port < 3 || output_port == 12 || output_port == 13 || output_port >= TARGET_FIRST;
+  endfunction
+
+  // Round -1 is the entry that holds every input.
+  function automatic logic [191:0] collide_entry(int r);
+    logic [191:0] entry;
+    bit [31:0]    taken;
+    int           held [PORTS];
+    int           n_held;
+    int           depth;
+    int           i;
+    byte          mode;
+    bit           found;
+    entry  = '0;
+    taken  = '0;
+    n_held = 0;
+    depth  = (r < 0) ? 0 : COLLIDE_DEPTH[r];
+    for (int m = 0; m < 3; m++)
+      if (m < depth - 1) begin
+        taken[blocker_output(m, r)] = 1'b1;
+      end else begin
+        held[n_held] = COLLIDE_BLOCKER[m];
+        n_held++;
+      end
+    for (int t = 0; t < TARGETS; t++) begin
+      i    = TARGET_FIRST + t;
+      mode = (r < 0) ? "-" : plan_mode(r, 1'b0, t);
+      if (mode == "c")
+        entry[6*i +: 6] = {1'b1, 5'(i)};
+      if (mode != "-") begin
+        taken[i] = 1'b1;
+      end else begin
+        held[n_held] = i;
+        n_held++;
+      end
+    end
+
+    // A held input is reserved for an output where it has no cell, so the
+    // reservation grants nothing.
+    for (int k = 0; k < n_held; k++) begin
+      found = 1'b0;
+      for (int o = 3; o < PORTS && !found; o++)
+        if (!taken[o] && o != 12 && o != 13 && !collide_owned(held[k], o)) begin
+          entry[6*o +: 6] = {1'b1, 5'(held[k])};
+          taken[o] = 1'b1;
+          found = 1'b1;
+        end
+      if (!found)
+        fail($sformatf("bench: no output left to hold input %0d in round %0d", held[k], r));
+    end
+    return entry;
+  endfunction
+
+  task automatic commit_entry(logic [191:0] entry, int first, int last, bit skip_rounds);
+    bit skip;
+    for (int w = 0; w < 6; w++)
+      reg_write(A_CAL_DATA + 10'(w), entry[32*w +: 32]);
+    for (int k = first; k <= last; k++) begin
+      skip = 1'b0;
+      for (int r = 0; r < ROUNDS; r++)
+        if (skip_rounds && COLLIDE_INDEX[r] == k)
+          skip = 1'b1;
+      if (!skip) begin
+        reg_write(A_CAL_INDEX, 32'(k));
+        reg_write(A_CAL_COMMIT, 32'h0);
+      end
+    end
+  endtask
+
+  // Reads of one bank in one slot: grant reads from the edge after the pair
+  // is final, grants first and lowest input first; arrival reads fill the
+  // other edges from edge 2, lowest input first. A grant read takes a
+  // waiting arrival of its own queue along.
+  function automatic void bank_reads(int final_edge [4], bit arrive [4], output int grant_edge [4],
+                                     output int arrive_edge [4], output bit merged [4]);
+    int p;
+    for (int k = 0; k < 4; k++) begin
+      grant_edge[k]  = -1;
+      arrive_edge[k] = -1;
+      merged[k]      = 1'b0;
+    end
+    for (int e = 2; e <= 12; e++) begin
+      p = -1;
+      for (int k = 3; k >= 0; k--)
+        if (final_edge[k] > 0 && final_edge[k] < e && grant_edge[k] < 0)
+          p = k;
+      if (p >= 0) begin
+        grant_edge[p] = e;
+        if (arrive[p] && arrive_edge[p] < 0) begin
+          arrive_edge[p] = e;
+          merged[p]      = 1'b1;
+        end
+        continue;
+      end
+      for (int k = 3; k >= 0; k--)
+        if (arrive[k] && arrive_edge[k] < 0)
+          p = k;
+      if (p >= 0)
+        arrive_edge[p] = e;
+    end
+  endfunction
+
+  // Blocker cells spent by the last round are sent again, and the arrivals
+  // meet the round slot.
+  task automatic collide_schedule(int r, int slot);
+    int  i;
+    int  q;
+    int  out;
+    byte mode;
+    if (slot_abs > slot - 6)
+      fail($sformatf("bench: collision round %0d set up in slot %0d, too close to slot %0d", r, slot_abs, slot));
+    for (int m = 0; m < COLLIDE_DEPTH[r] - 1; m++) begin
+      out = blocker_output(m, r);
+      q   = COLLIDE_BLOCKER[m] * PORTS + out;
+      if (sb_cnt[q] == 0)
+        dr_add(slot_abs + 2, COLLIDE_BLOCKER[m], out, 0);
+    end
+    for (int t = 0; t < TARGETS; t++) begin
+      i    = TARGET_FIRST + t;
+      mode = plan_mode(r, 1'b1, t);
+      if (mode != "-")
+        dr_add(slot, i, i, (mode == "m") ? OTHER_PROFILE : COLLIDE_PROFILE);
+    end
+  endtask
+
+  // every full queue granted in the round gets one cell back
+  task automatic collide_refill(int r);
+    int slot;
+    slot = slot_abs + 2;
+    for (int t = 0; t < TARGETS; t++)
+      if (plan_mode(r, 1'b0, t) != "-")
+        dr_add(slot, TARGET_FIRST + t, TARGET_FIRST + t, COLLIDE_PROFILE);
+    while (slot_abs < slot + 1)
+      @(posedge core_clk);
+  endtask
+
+  function automatic int grant_entry(int s, int input_port);
+    for (int k = 0; k < gl_n; k++)
+      if (gl_slot[k] == s && gl_input[k] == input_port)
+        return k;
+    return -1;
+  endfunction
+
+  function automatic void expect_round_grant(int r, int s, int input_port, bit kind, int output_port, int cycle);
+    int k;
+    k = grant_entry(s, input_port);
+    if (k < 0)
+      fail($sformatf("collision round %0d slot %0d: no grant to input %0d, expected output %0d in cycle %0d",
+                     r, s, input_port, output_port, cycle % 10));
+    else if (gl_word[k][20] != kind || int'(gl_word[k][19:15]) != output_port || gl_cycle[k] != cycle)
+      fail($sformatf("collision round %0d slot %0d: grant %h to input %0d in cycle %0d, expected kind %0d output %0d in cycle %0d",
+                     r, s, gl_word[k], input_port, gl_cycle[k] % 10, kind, output_port, cycle % 10));
+  endfunction
+
+  function automatic void collide_check(int r, int s);
+    int    final_edge [4];
+    bit    arrive [4];
+    int    grant_edge [4];
+    int    arrive_edge [4];
+    bit    merged [4];
+    int    expected;
+    int    seen;
+    int    i;
+    byte   mode;
+    string line;
+    expected = 0;
+    line     = "";
+    for (int b = 0; b < 4; b++) begin
+      for (int p = 0; p < 4; p++) begin
+        mode          = plan_mode(r, 1'b0, 4 * b + p);
+        final_edge[p] = (mode == "c") ? 2 : ((mode == "p") ? COLLIDE_DEPTH[r] + 1 : 0);
+        arrive[p]     = plan_mode(r, 1'b1, 4 * b + p) != "-";
+      end
+      bank_reads(final_edge, arrive, grant_edge, arrive_edge, merged);
+      for (int p = 0; p < 4; p++) begin
+        if (final_edge[p] == 0)
+          continue;
+        i = TARGET_FIRST + 4 * b + p;
+        expect_round_grant(r, s, i, final_edge[p] == 2, i, grant_edge[p] + 1);
+        expected++;
+        if (!arrive[p])
+          continue;
+        cl_collisions++;
+        if (merged[p]) begin
+          cl_merged[p]++;
+          line = {line, $sformatf(" %0d:m%0d", i, grant_edge[p])};
+        end else begin
+          cl_before[p][grant_edge[p] - arrive_edge[p]]++;
+          line = {line, $sformatf(" %0d:%0d-%0d", i, arrive_edge[p], grant_edge[p])};
+        end
+      end
+    end
+    for (int m = 0; m < COLLIDE_DEPTH[r] - 1; m++) begin
+      expect_round_grant(r, s, COLLIDE_BLOCKER[m], 1'b0, blocker_output(m, r), m + 4);
+      expected++;
+    end
+    seen = 0;
+    for (int k = 0; k < gl_n; k++)
+      if (gl_slot[k] == s)
+        seen++;
+      else
+        fail($sformatf("collision round %0d: grant %h to input %0d in slot %0d, outside the round slot %0d",
+                       r, gl_word[k], gl_input[k], gl_slot[k], s));
+    if (seen != expected)
+      fail($sformatf("collision round %0d slot %0d: %0d grants, expected %0d", r, s, seen, expected));
+    $display("collision round %0d, iteration %0d, input:arrival-grant read edges%0s", r, COLLIDE_DEPTH[r], line);
+  endfunction
+
+  task automatic test_full_collision();
+    int base;
+    int first;
+    int slot;
+    int n;
+    watchdog_ns = $realtime + 250000.0;
+    wait_run();
+
+    // A core reset puts the round-robin pointers at 0, which the blockers
+    // rely on. Only first-iteration accepts move them, and here only the
+    // first blocker's. Traffic of an earlier run in the same simulation
+    // stops first, and the reset empties its queues.
+    tg_on = 1'b0;
+    dr_n  = 0;
+    wait_slots(2);
+    core_reset_drive(1'b0);
+    repeat (20)
+      @(posedge core_clk);
+    core_reset_drive(1'b1);
+    wait_run();
+    dr_n    = 0;
+    gl_n    = 0;
+    sb_mode = MODE_NONE;
+    reg_write(A_CTRL, 32'h0);
+    reg_write(A_QUEUE_XOFF + 10'(COLLIDE_PROFILE), 32'(FULL));
+    reg_write(A_QUEUE_XON + 10'(COLLIDE_PROFILE), 32'(FULL - 1));
+    for (int k = 0; k < 4; k++) begin
+      cl_merged[k] = 0;
+      for (int d = 0; d < 8; d++)
+        cl_before[k][d] = 0;
+    end
+    cl_collisions = 0;
+
+    // fill with blocker cells alongside
+    for (int i = TARGET_FIRST; i < PORTS; i++) begin
+      deep_store(i * PORTS + i);
+      tg_class[i] = 3'(COLLIDE_PROFILE);
+    end
+    first    = slot_abs + 2;
+    tg_mask  = 32'hffff_0000;
+    tg_alt   = '0;
+    tg_fixed = 1'b1;
+    tg_shift = 0;
+    tg_first = first;
+    tg_last  = first + FULL - 1;
+    tg_on    = 1'b1;
+    for (int m = 0; m < 3; m++) begin
+      n = 0;
+      for (int o = 0; o < PORTS; o++)
+        if ((m == 0 && o == 0) || (m < 2 && o == 12) || o == 13 || o >= TARGET_FIRST) begin
+          dr_add(first + n, COLLIDE_BLOCKER[m], o, 0);
+          n++;
+        end
+    end
+
+    // calendar for the rounds, swapped in while the fill runs
+    commit_entry(collide_entry(-1), 0, 255, 1'b1);
+    for (int r = 0; r < ROUNDS; r++)
+      commit_entry(collide_entry(r), COLLIDE_INDEX[r], COLLIDE_INDEX[r], 1'b0);
+    while (slot_abs % 256 >= 245)
+      @(posedge core_clk);
+    reg_write(A_CAL_SWAP, 32'h1);
+    if (cal_swap_at >= tg_last)
+      fail("bench: calendar swap after the end of the fill");
+    while (slot_abs < tg_last + 3)
+      @(posedge core_clk);
+    tg_on = 1'b0;
+    expect_reg(A_TOTAL, 32'(sb_total), "TOTAL_OCCUPANCY after the fill");
+    expect_reg(A_DROPS, 32'h0, "DROP_COUNT after the fill");
+
+    // matching on from early in a calendar cycle
+    while (slot_abs % 256 != 2)
+      @(posedge core_clk);
+    base    = slot_abs - 2;
+    sb_mode = MODE_EXACT;
+    reg_write(A_CTRL, 32'h1);
+    collide_schedule(0, base + COLLIDE_INDEX[0]);
+    for (int r = 0; r < ROUNDS; r++) begin
+      slot = base + COLLIDE_INDEX[r];
+      while (slot_abs < slot - 1)
+        @(posedge core_clk);
+      gl_n  = 0;
+      gl_on = 1'b1;
+      while (slot_abs < slot + 2)
+        @(posedge core_clk);
+      gl_on = 1'b0;
+      collide_check(r, slot);
+
+      // Matching must be off before the round slots come round again.
+      if (r == ROUNDS - 1) begin
+        reg_write(A_CTRL, 32'h0);
+        if (slot_abs >= base + 256 + COLLIDE_INDEX[0] - 1)
+          fail("bench: matching still on when the round slots came round again");
+        sb_mode = MODE_NONE;
+      end
+      expect_reg(A_DROPS, 32'(sb_drops), $sformatf("DROP_COUNT after collision round %0d", r));
+      expect_reg(A_MIXED, 32'(sb_mixed), $sformatf("MIX_COUNT after collision round %0d", r));
+      expect_reg(A_TOTAL, 32'(sb_total), $sformatf("TOTAL_OCCUPANCY after collision round %0d", r));
+      expect_reg(A_GRANTS, 32'(sb_grants), $sformatf("GRANT_COUNT after collision round %0d", r));
+      collide_refill(r);
+      if (r + 1 < ROUNDS)
+        collide_schedule(r + 1, base + COLLIDE_INDEX[r + 1]);
+    end
+    wait_slots(2);
+
+    // every order that the bank schedule allows
+    for (int p = 0; p < 4; p++) begin
+      for (int d = 1; d <= 4; d++)
+        if (cl_before[p][d] == 0)
+          fail($sformatf("bench: no collision at position %0d with the grant read %0d edges after the arrival", p, d));
+      if (p > 0 && cl_merged[p] == 0)
+        fail($sformatf("bench: no collision merged at position %0d", p));
+    end
+    $display("collisions: %0d, %0d drops, %0d grants, %0d cells queued", cl_collisions, sb_drops, sb_grants, sb_total);
+    expect_reg(A_DROPS, 32'(sb_drops), "DROP_COUNT at the end");
+    expect_reg(A_MIXED, 32'(sb_mixed), "MIX_COUNT at the end");
+    expect_reg(A_GRANTS, 32'(sb_grants), "GRANT_COUNT at the end");
+    expect_reg(A_TOTAL, 32'(sb_total), "TOTAL_OCCUPANCY at the end");
+  endtask
+
+  // ----------------------------------------------------------------------
   // Register ring
   // ----------------------------------------------------------------------
   function automatic bit [9:0] pick_addr(bit write);
@@ -3152,7 +3555,9 @@
     tg_first   = 0;
     tg_last    = FAR;
     dr_n       = 0;
-    deep_queue = -1;
+    deep_n     = 0;
+    for (int q = 0; q < QUEUES; q++)
+      deep_index[q] = -1;
     gl_on      = 1'b0;
     gl_n       = 0;
     core_state_clear();
@@ -3221,6 +3626,8 @@
         test_mixed_profile();
       "full_queue":
         test_full_queue();
+      "full_collision":
+        test_full_collision();
       default: begin
         fail($sformatf("unknown test '%0s'", name));
         finish_bench();
