--- a/tb/rcs_model.sv
+++ b/tb/rcs_model.sv
@@ -18,6 +18,12 @@
   // Free handles that a child bank holds ready to hand out (Registers, POP_COUNT).
   localparam int HAND_BUFFER = 4;
 
+  // Errors made this many edges after the first one may still be counted before it, since the
+  // error paths differ in depth. Errors of one kind through separate lanes and banks keep their
+  // order once they are a few edges apart.
+  localparam int FIRST_WINDOW = 40;
+  localparam int FIRST_SLACK = 20;
+
   // error bits
   localparam int ERR_FORMAT = 0;
   localparam int ERR_OVERRUN = 1;
@@ -39,6 +45,7 @@
   localparam bit [11:0] REG_REL_COUNT = 12'h018;
   localparam bit [11:0] REG_CHILD_COUNT = 12'h01C;
   localparam bit [11:0] REG_POP_COUNT = 12'h020;
+  localparam bit [11:0] REG_ERR_FIRST = 12'h024;
   localparam bit [11:0] REG_FREE_COUNT = 12'h040;
 
   localparam bit [31:0] ID_VALUE = 32'h5243_5301;
@@ -72,6 +79,7 @@
       REG_REL_COUNT: return "REL_COUNT";
       REG_CHILD_COUNT: return "CHILD_COUNT";
       REG_POP_COUNT: return "POP_COUNT";
+      REG_ERR_FIRST: return "ERR_FIRST";
       default: return $sformatf("unmapped 0x%03h", address);
     endcase
   endfunction
@@ -93,6 +101,29 @@
     return word;
   endfunction
 
+  // build an ERR_FIRST value
+  function automatic bit [31:0] first_word(int kind, bit [10:0] source);
+    bit [31:0] word = 0;
+    word[31] = 1'b1;
+    word[19:16] = kind;
+    word[10:0] = kind <= ERR_OVERRUN ? {7'd0, source[3:0]} : source;
+    return word;
+  endfunction
+
+  function automatic string first_text(bit [31:0] word);
+    if (!word[31]) return $sformatf("0x%08h (none)", word);
+    return $sformatf("0x%08h (%s, source 0x%03h)", word, error_name(word[19:16]), word[10:0]);
+  endfunction
+
+  // check a read of ERR_FIRST against the values the block may hold
+  function automatic string first_mismatch(bit [31:0] value, bit [31:0] choices [$]);
+    string text;
+    if (value inside {choices}) return "";
+    text = $sformatf("ERR_FIRST reads %s, expected %s", first_text(value), first_text(choices[0]));
+    for (int i = 1; i < choices.size(); i++) text = {text, " or ", first_text(choices[i])};
+    return text;
+  endfunction
+
   // build a replication request
   function automatic bit [63:0] request_word(bit [10:0] parent, bit [5:0] count,
                                               bit [2:0] queue, bit [11:0] head,
@@ -190,6 +221,15 @@
     bit        inject_parent;
     int        conflict_depth;
 
+    // errors since ERR_FIRST was last read, from the first on for FIRST_WINDOW edges
+    bit        first_valid;
+    longint    first_edge;
+    bit [31:0] first_value;
+    int        first_path;
+    bit [31:0] candidate_value [$];
+    longint    candidate_edge [$];
+    int        candidate_path [$];
+
     // totals since the start of the run
     longint    total_children;
     longint    total_handshakes;
@@ -254,6 +294,15 @@
       child_count = 0;
       inject_child = 0;
       inject_parent = 0;
+      clear_first();
+    endfunction
+
+    function void clear_first();
+      first_valid = 0;
+      first_value = 0;
+      candidate_value.delete();
+      candidate_edge.delete();
+      candidate_path.delete();
     endfunction
 
     // The least number of free-list reads since the mark: each bank's handles handed out again,
@@ -274,10 +323,62 @@
       end
     endfunction
 
-    function void add_error(int kind);
+    // The path of a token error is its port group times 8 plus its child bank. Requests have
+    // path -1.
+    function void add_error(longint now, int kind, bit [10:0] source, int path);
+      bit [31:0] value = first_word(kind, source);
       err_flags[kind] = 1'b1;
       if (err_count < 16'hFFFF) err_count++;
       err_total[kind]++;
+      if (first_valid && now - first_edge > FIRST_WINDOW) return;
+      candidate_value.push_back(value);
+      candidate_edge.push_back(now);
+      candidate_path.push_back(path);
+      if (!first_valid || (now == first_edge && ranks_before(value, first_value))) begin
+        first_valid = 1;
+        first_edge = now;
+        first_value = value;
+        first_path = path;
+      end
+    endfunction
+
+    // rank two errors counted at one edge
+    function bit ranks_before(bit [31:0] value, bit [31:0] other);
+      if (value[19:16] != other[19:16]) return value[19:16] < other[19:16];
+      if (value[19:16] <= ERR_OVERRUN) return value[3:0] < other[3:0];
+      if (value[19:16] <= ERR_PARENT_PARITY) return value[2:0] < other[2:0];
+      return 0;
+    endfunction
+
+    // Tell whether an error made at the first error's edge or later is surely counted after it,
+    // or ranked behind it at one edge.
+    function bit surely_after(int index);
+      bit [31:0] value = candidate_value[index];
+      int        path = candidate_path[index];
+      longint    distance = candidate_edge[index] - first_edge;
+      int        kind = first_value[19:16];
+      if (value == first_value) return 1;
+      if (value[19:16] != kind) return 0;
+      if (kind == ERR_OVERRUN) return 1;
+      if (kind == ERR_FORMAT) return distance > 0 || path / 8 != first_path / 8;
+      if (kind == ERR_EMPTY) return distance > 0;
+      if (distance >= FIRST_SLACK) return 1;
+      if (distance != 0) return 0;
+      return path / 8 != first_path / 8 && path % 8 != first_path % 8 &&
+             value[2:0] != first_value[2:0];
+    endfunction
+
+    // ERR_FIRST values that the block may hold
+    function void first_choices(ref bit [31:0] choices [$]);
+      choices.delete();
+      if (!first_valid) begin
+        choices.push_back(0);
+        return;
+      end
+      choices.push_back(first_value);
+      foreach (candidate_value[i])
+        if (!surely_after(i) && !(candidate_value[i] inside {choices}))
+          choices.push_back(candidate_value[i]);
     endfunction
 
     // take a request at its handshake
@@ -285,7 +386,7 @@
       bit [10:0] parent = data[63:53];
       bit [5:0]  count = data[52:47];
       total_handshakes++;
-      if (count == 0 && data[31:0] == 0) add_error(ERR_EMPTY);
+      if (count == 0 && data[31:0] == 0) add_error(now, ERR_EMPTY, parent, -1);
       if (count != 0) begin
         parent_live[parent] = 1;
         parent_count[parent] = count;
@@ -372,24 +473,25 @@
     // apply one sampled token
     function void token(longint now, int port, bit [31:0] word, bit credited);
       bit [10:0] handle = word[10:0];
+      int        path = port / 4 * 8 + handle[2:0];
       if (!credited) begin
-        add_error(ERR_OVERRUN);
+        add_error(now, ERR_OVERRUN, port, port / 4 * 8);
         return;
       end
       if (^word != 0 || word[14:11] != port) begin
-        add_error(ERR_FORMAT);
+        add_error(now, ERR_FORMAT, port, port / 4 * 8);
         return;
       end
       if (!child_live[handle]) begin
-        add_error(ERR_CHILD_INVALID);
+        add_error(now, ERR_CHILD_INVALID, handle, path);
         return;
       end
       if (child_bad[handle]) begin
-        add_error(ERR_CHILD_PARITY);
+        add_error(now, ERR_CHILD_PARITY, handle, path);
         return;
       end
       if (!child_bitmap[handle][port]) begin
-        add_error(ERR_PORT_CLEAR);
+        add_error(now, ERR_PORT_CLEAR, handle, path);
         child_error[handle] = 1;
         return;
       end
@@ -402,20 +504,20 @@
       freed[handle[2:0]]++;
       bank_live[handle[2:0]]--;
       children_live--;
-      decrement(now, child_parent[handle], child_error[handle]);
+      decrement(now, child_parent[handle], child_error[handle], path);
     endfunction
 
-    function void decrement(longint now, bit [10:0] parent, bit error);
+    function void decrement(longint now, bit [10:0] parent, bit error, int path);
       if (!parent_live[parent]) begin
-        add_error(ERR_PARENT_INVALID);
+        add_error(now, ERR_PARENT_INVALID, parent, path);
         return;
       end
       if (parent_bad[parent]) begin
-        add_error(ERR_PARENT_PARITY);
+        add_error(now, ERR_PARENT_PARITY, parent, path);
         return;
       end
       if (parent_count[parent] == 0) begin
-        add_error(ERR_PARENT_ZERO);
+        add_error(now, ERR_PARENT_ZERO, parent, path);
         return;
       end
       parent_count[parent]--;
@@ -487,6 +589,7 @@
         REG_REL_COUNT: value = rel_count;
         REG_CHILD_COUNT: value = child_count;
         REG_POP_COUNT: checked = 0;
+        REG_ERR_FIRST: value = first_value;
         default: refused = 1;
       endcase
     endfunction
@@ -495,6 +598,7 @@
     function void read_served(bit [11:0] address, bit [31:0] value);
       bit [11:0] word = {address[11:2], 2'b00};
       if (word == REG_ERR_COUNT) err_count = 0;
+      if (word == REG_ERR_FIRST) clear_first();
       if (word == REG_STATUS && conflict_depth < 0) conflict_depth = value[11:8];
     endfunction
 
--- a/tb/rcs_tb.sv
+++ b/tb/rcs_tb.sv
@@ -764,6 +764,19 @@
     request_q.push_back(request);
   endfunction
 
+  function automatic bit [10:0] last_queued_parent();
+    return request_q[request_q.size() - 1].data[63:53];
+  endfunction
+
+  // pick a child handle of a bank that is not live
+  function automatic bit [10:0] idle_child(int bank);
+    for (int tries = 0; tries < 256; tries++) begin
+      bit [10:0] handle = (rng.below(HANDLES) & ~7) | bank;
+      if (!model.child_live[handle]) return handle;
+    end
+    return bank;
+  endfunction
+
   function automatic void send_token(int port, bit [10:0] handle, longint at);
     directed_t entry;
     entry.at = at;
@@ -993,12 +1006,18 @@
     bit        refused;
     bit        expect_refused;
     bit        checked;
+    bit [31:0] choices [$];
+    bit        first = {address[11:2], 2'b00} == REG_ERR_FIRST;
     model.predict_read(address, expected, expect_refused, checked);
+    if (first) model.first_choices(choices);
     read_register(address, value, refused);
     if (refused != expect_refused)
       fail($sformatf("read of %s: pslverr %0d, expected %0d", register_name(address), refused,
                      expect_refused));
-    else if (!refused && checked && value != expected)
+    else if (!refused && first) begin
+      string text = first_mismatch(value, choices);
+      if (text != "") fail(text);
+    end else if (!refused && checked && value != expected)
       fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(address), value, expected));
     if (!refused && {address[11:2], 2'b00} == REG_STATUS) begin
       if ((value & ~32'h0000_0F01) != 0 || value[0] != 1'b1 || value[11:8] == 0)
@@ -1092,6 +1111,19 @@
   task automatic check_errors();
     check_register(REG_ERR_FLAGS);
     check_register(REG_ERR_COUNT);
+    check_register(REG_ERR_FIRST);
+  endtask
+
+  // read ERR_FIRST where the model expects exactly one value
+  task automatic check_first(int kind, bit [10:0] source);
+    bit [31:0] choices [$];
+    bit [31:0] expected = first_word(kind, source);
+    model.first_choices(choices);
+    $display("%s: ERR_FIRST due %s", test_name, first_text(expected));
+    if (choices.size() != 1 || choices[0] != expected)
+      fail($sformatf("model holds %0d choices for ERR_FIRST, the first %s, where %s is due",
+                     choices.size(), first_text(choices[0]), first_text(expected)));
+    check_register(REG_ERR_FIRST);
   endtask
 
   task automatic check_free_counts();
@@ -1119,6 +1151,7 @@
     check_register(REG_INJECT);
     check_register(REG_ERR_FLAGS);
     check_register(REG_ERR_COUNT);
+    check_register(REG_ERR_FIRST);
     check_register(REG_CMP_COUNT);
     check_register(REG_REL_COUNT);
     check_register(REG_CHILD_COUNT);
@@ -2406,7 +2439,7 @@
     $display("core_reset: %0d parents created again and released", fresh.size());
   endtask
 
-  task automatic core_reset_mid_traffic(int cycles, real phase, bit full_rate);
+  task automatic core_reset_mid_traffic(int cycles, real phase, bit full_rate, bit [11:0] probe);
     bit [31:0] value;
     bit        refused;
     bit        dropped;
@@ -2425,6 +2458,17 @@
     release_percent = 60;
     requests_enabled = 1;
     wait_edges(rng.range(600, 1200));
+
+    // read one error under traffic and leave a second one in ERR_FIRST
+    for (int round = 0; round < 2; round++) begin
+      int        made = model.err_total[ERR_EMPTY];
+      bit [10:0] empty_parent;
+      queue_empty_request();
+      empty_parent = last_queued_parent();
+      while (model.err_total[ERR_EMPTY] == made) @(cycle_done);
+      wait_edges(20);
+      if (round == 0) check_first(ERR_EMPTY, empty_parent);
+    end
     if (!full_rate) begin
       release_mode = READY_HELD_LOW;
       wait_edges(40);
@@ -2442,21 +2486,25 @@
 
     // access right after the reset ends
     while (reset_high_edges < 2) @(cycle_done);
-    apb_access(0, REG_STATUS, 0, value, refused, dropped);
-    if (!refused) fail($sformatf("STATUS read during the sweep served with 0x%08h", value));
+    apb_access(0, probe, 0, value, refused, dropped);
+    if (!refused)
+      fail($sformatf("%s read during the sweep served with 0x%08h", register_name(probe), value));
     while (refused) begin
       refusals++;
-      apb_access(0, REG_STATUS, 0, value, refused, dropped);
+      apb_access(0, probe, 0, value, refused, dropped);
       if (refusals > 100) begin
-        fail("STATUS never served after the core reset");
+        fail($sformatf("%s never served after the core reset", register_name(probe)));
         break;
       end
     end
     running_time = edge_times[sweep_end_edge % EDGE_RING];
-    $display("core_reset: %0d refused reads, STATUS 0x%08h served at %0.1f ns, sweep ended %0.1f ns",
-             refusals, value, apb_end_time, running_time);
-    if (value[0] != 1'b1) fail("STATUS served without running");
+    $display("core_reset: %0d refused reads, %s 0x%08h served at %0.1f ns, sweep ended %0.1f ns",
+             refusals, register_name(probe), value, apb_end_time, running_time);
+    if (probe == REG_STATUS && value[0] != 1'b1) fail("STATUS served without running");
+    if (probe == REG_ERR_FIRST && value != 0)
+      fail($sformatf("ERR_FIRST reads %s after the core reset", first_text(value)));
     if (apb_end_time < running_time) fail("APB access served before the sweep had ended");
+    if (probe != REG_STATUS) check_register(REG_STATUS);
     wait_running();
 
     $display("core_reset: tokens and request of the first cycle after reset were ignored");
@@ -2614,10 +2662,10 @@
     real offsets [18] = '{-35.0, -20.0, -8.0, -3.0, -1.5, -0.5, 0.3, 1.0, 1.7, 2.5, 4.0, 6.0, 9.5,
                           13.0, 17.5, 23.0, 31.0, 45.0};
 
-    core_reset_mid_traffic(3, 0.3, 0);
-    core_reset_mid_traffic(40, 0.7, 0);
-    core_reset_mid_traffic(2, 0.45, 1);
-    core_reset_mid_traffic(7, 0.6, 1);
+    core_reset_mid_traffic(3, 0.3, 0, REG_STATUS);
+    core_reset_mid_traffic(40, 0.7, 0, REG_ERR_FIRST);
+    core_reset_mid_traffic(2, 0.45, 1, REG_ERR_FIRST);
+    core_reset_mid_traffic(7, 0.6, 1, REG_STATUS);
 
     $display("core_reset: resets while each parent bank takes creates");
     for (int bank = 0; bank < BANKS; bank++) core_reset_during_creates(bank);
@@ -2790,14 +2838,16 @@
   // access the registers
 
   task automatic test_registers();
-    bit [11:0] unmapped [10] = '{12'h024, 12'h028, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h080,
+    bit [11:0] unmapped [10] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h080,
                                  12'h400, 12'h800, 12'hFFC};
-    bit [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_CMP_COUNT, REG_REL_COUNT,
-                                 REG_CHILD_COUNT, REG_POP_COUNT};
+    bit [11:0] read_only [7] = '{REG_ID, REG_STATUS, REG_CMP_COUNT, REG_REL_COUNT,
+                                 REG_CHILD_COUNT, REG_POP_COUNT, REG_ERR_FIRST};
     bit [31:0] value;
     bit        refused;
     bit [15:0] bitmaps [$];
     int        parent;
+    bit [10:0] empty_parent;
+    bit [10:0] handle;
 
     $display("registers: reset values");
     check_all_registers();
@@ -2865,6 +2915,7 @@
 
     $display("registers: ERR_FLAGS write-one-to-clear and ERR_COUNT read-to-clear");
     queue_empty_request();
+    empty_parent = last_queued_parent();
     queue_empty_request();
     wait_quiet();
     send_token(4, 11'h7F3, edge_count + 4);
@@ -2877,6 +2928,62 @@
     check_register(REG_ERR_COUNT);
     check_register(REG_ERR_COUNT);
 
+    $display("registers: ERR_FIRST kept by those accesses and by refused writes");
+    write_register(REG_ERR_FIRST, 32'hFFFF_FFFF);
+    write_register(REG_ERR_FIRST, 32'h0);
+    check_first(ERR_EMPTY, empty_parent);
+    check_register(REG_ERR_FIRST);
+    check_register(REG_ERR_FIRST + 3);
+
+    $display("registers: ERR_FIRST read leaves ERR_COUNT and ERR_FLAGS");
+    handle = idle_child(6);
+    send_token(9, handle, edge_count + 4);
+    wait_quiet();
+    check_first(ERR_CHILD_INVALID, handle);
+    check_register(REG_ERR_COUNT);
+    check_register(REG_ERR_FLAGS);
+
+    $display("registers: ERR_FIRST across an APB reset");
+    queue_empty_request();
+    empty_parent = last_queued_parent();
+    wait_quiet();
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #(2.0);
+    presetn = 1'b1;
+    check_first(ERR_EMPTY, empty_parent);
+    check_errors();
+
+    $display("registers: empty request followed at the next edge by a full request");
+    for (int round = 0; round < 4; round++) begin
+      longint    taken;
+      longint    earlier = handshakes;
+      int        full = pick_parent(round);
+      request_t  request;
+      queue_empty_request();
+      empty_parent = last_queued_parent();
+      if (empty_parent == full) begin
+        empty_parent = ~empty_parent;
+        request_q[request_q.size() - 1].data[63:53] = empty_parent;
+      end
+      request.data = request_word(full, 6'd2, 3'd5, 12'hA5C ^ round, 16'h1 << round,
+                                  16'h0100 << round);
+      request.complete = 1;
+      request_q.push_back(request);
+      while (handshakes == earlier) @(cycle_done);
+      taken = last_handshake_edge;
+      while (handshakes == earlier + 1) @(cycle_done);
+      if (last_handshake_edge != taken + 1)
+        fail($sformatf("requests taken at edges %0d and %0d, not at consecutive edges", taken,
+                       last_handshake_edge));
+      wait_quiet();
+      check_first(ERR_EMPTY, empty_parent);
+    end
+    check_errors();
+
+    $display("registers: ERR_FIRST read in the cycles around an error");
+    first_sweep();
+
     $display("registers: ERR_COUNT and ERR_FLAGS read and cleared under a stream of errors");
     error_stream();
 
@@ -2887,6 +2994,53 @@
     check_all_registers();
   endtask
 
+  // Make one empty request during each read of ERR_FIRST, lead edges after the read starts, so
+  // that the core counts it before, at or after the edge at which it takes the read. A second
+  // read then collects it if the first did not. Each error must be read exactly once.
+  task automatic first_sweep();
+    bit [31:0] value;
+    bit [31:0] again;
+    bit        refused;
+    bit        dropped;
+    int        early = 0;
+    int        late = 0;
+    int        turn = -1;
+    for (int pass = 0; pass < 3; pass++) begin
+      for (int lead = 0; lead < 40; lead++) begin
+        request_t  request;
+        bit [10:0] parent = {pass[1:0], 3'd0, lead[5:0]} + 11'h101;
+        bit [31:0] expected = first_word(ERR_EMPTY, parent);
+        request.data = request_word(parent, 6'd0, 3'd0, 12'h0, 16'h0, 16'h0);
+        request.complete = 1;
+        #(1.3 * pass);
+        fork
+          apb_access(0, REG_ERR_FIRST, 0, value, refused, dropped);
+          begin
+            wait_edges(lead);
+            request_q.push_back(request);
+          end
+        join
+        while (presenting || request_q.size() != 0) @(cycle_done);
+        wait_edges(12);
+        apb_access(0, REG_ERR_FIRST, 0, again, refused, dropped);
+        if (value == expected && again == 0) early++;
+        else if (value == 0 && again == expected) begin
+          if (turn < 0) turn = lead;
+          late++;
+        end else
+          fail($sformatf("empty request %0d edges into the read: ERR_FIRST reads %s, then %s, for %s",
+                         lead, first_text(value), first_text(again), first_text(expected)));
+      end
+      $display("registers: sweep %0d, error read by the next read from %0d edges into the read on",
+               pass, turn);
+      turn = -1;
+    end
+    $display("registers: %0d errors read by their own read, %0d by the next", early, late);
+    if (early == 0 || late == 0) fail("the errors never crossed the edge at which the core takes the read");
+    model.clear_first();
+    check_errors();
+  endtask
+
   // Send one empty request per cycle while ERR_COUNT is read and ERR_FLAGS cleared. Each
   // error must be counted by one read, and the flag must stay set after the clear.
   task automatic error_stream();
@@ -2992,6 +3146,158 @@
 
   // provoke errors
 
+  // Complete one child of a parent in parent bank 6 and one of a parent in bank 1 at one edge,
+  // the second from the higher port. The parents are never created, or are created with bad
+  // parity.
+  task automatic parents_in_two_banks(bit bad);
+    int        high;
+    int        low;
+    bit [10:0] high_child;
+    bit [10:0] low_child;
+    longint    at;
+    for (int tries = 0; tries < 8; tries++) begin
+      bit [15:0] bitmaps [$];
+      request_t  orphan;
+      high = pick_parent(6);
+      low = pick_parent(1);
+      bitmaps.push_back(16'h0004);
+      if (bad) begin
+        write_register(REG_INJECT, 32'h2);
+        queue_parent(high, bitmaps, 0, 0);
+        wait_children(high, 1);
+        bitmaps.delete();
+        bitmaps.push_back(16'h2000);
+        write_register(REG_INJECT, 32'h2);
+        queue_parent(low, bitmaps, 0, 0);
+        wait_children(low, 1);
+      end else begin
+        orphan.data = request_word(high, 6'd0, 3'd0, 12'h0, 16'h0, 16'h0004);
+        orphan.complete = 0;
+        request_q.push_back(orphan);
+        orphan.data = request_word(low, 6'd0, 3'd0, 12'h0, 16'h2000, 16'h0);
+        request_q.push_back(orphan);
+        wait_children(high, 1);
+        wait_children(low, 1);
+      end
+      high_child = children_of[high][0];
+      low_child = children_of[low][0];
+      if (high_child[2:0] != low_child[2:0]) break;
+      $display("errors: both children in child bank %0d, trying again", low_child[2:0]);
+      void'(release_held(8'hFF, HANDLES));
+      wait_quiet();
+      check_errors();
+    end
+    wait_quiet();
+    at = edge_count + 4;
+    send_token(2, high_child, at);
+    send_token(13, low_child, at);
+    wait_quiet();
+    check_first(bad ? ERR_PARENT_PARITY : ERR_PARENT_INVALID, low);
+    check_errors();
+  endtask
+
+  // Send bursts of tokens with bad parity on one or two ports of a group while ERR_FIRST is read
+  // back to back. A port that sends in consecutive cycles has two tokens queued at once, which
+  // the group reads together, so it reports one format error and holds the other for the next
+  // edge. The burst starts 8 edges later in each round, across the length of one APB read, so
+  // that some read clears ERR_FIRST between the two.
+  task automatic format_bursts(int first_port, int second_port, int count, int rounds);
+    int        ports [$];
+    bit [31:0] allowed [$];
+    bit [31:0] value;
+    bit        refused;
+    bit        dropped;
+    int        sent;
+    int        valid = 0;
+    int        reads = 0;
+    ports.push_back(first_port);
+    if (second_port >= 0) ports.push_back(second_port);
+    sent = count * ports.size();
+    foreach (ports[i]) allowed.push_back(first_word(ERR_FORMAT, ports[i]));
+    wait_quiet();
+    check_errors();
+    for (int round = 0; round < rounds; round++) begin
+      bit done = 0;
+      fork
+        begin
+          wait_edges(8 * round);
+          foreach (ports[i])
+            for (int n = 0; n < count; n++)
+              send_raw(ports[i], token_word(rng.below(HANDLES), ports[i]) ^ 32'h8000_0000,
+                       edge_count + 1, 0);
+          wait_quiet();
+          done = 1;
+        end
+        while (!done) begin
+          apb_access(0, REG_ERR_FIRST, 0, value, refused, dropped);
+          reads++;
+          if (value[31]) valid++;
+          if (refused || dropped || (value != 0 && !(value inside {allowed})))
+            fail($sformatf("ERR_FIRST reads %s in a burst of format errors from port %0d",
+                           first_text(value), first_port));
+        end
+      join
+
+      // collect the last error and the count
+      apb_access(0, REG_ERR_FIRST, 0, value, refused, dropped);
+      reads++;
+      if (value[31]) valid++;
+      if (value != 0 && !(value inside {allowed}))
+        fail($sformatf("ERR_FIRST reads %s after a burst of format errors", first_text(value)));
+      model.clear_first();
+      read_register(REG_ERR_COUNT, value, refused);
+      if (value != sent)
+        fail($sformatf("ERR_COUNT reads %0d after a burst of %0d format errors", value, sent));
+    end
+    check_credits_home();
+    $display("errors: %0d bursts of %0d format errors on %0d port(s) from %0d, %0d of %0d ERR_FIRST reads valid",
+             rounds, sent, ports.size(), first_port, valid, reads);
+    check_errors();
+  endtask
+
+  // Send one empty request per cycle and tokens with bad parity from two ports of every group,
+  // more than the groups can report, while ERR_FIRST is read back to back. Each read leaves
+  // ERR_FIRST with the first error counted at the edge at which the core took it. With their
+  // FIFOs backed up the groups report a format error at nearly every edge, beside error 8, and
+  // error 0 must rank first there.
+  task automatic format_beside_empty();
+    int        ports [8] = '{1, 2, 5, 6, 9, 10, 13, 14};
+    bit [31:0] allowed [$];
+    bit [31:0] value;
+    bit        refused;
+    bit        dropped;
+    int        format_reads = 0;
+    int        empty_reads = 0;
+    longint    at;
+    wait_quiet();
+    check_errors();
+    foreach (ports[i]) allowed.push_back(first_word(ERR_FORMAT, ports[i]));
+    for (int i = 0; i < 600; i++) queue_empty_request();
+    at = edge_count + 4;
+    for (int n = 0; n < 300; n++)
+      foreach (ports[i])
+        send_raw(ports[i], token_word(rng.below(HANDLES), ports[i]) ^ 32'h8000_0000, at + n, 0);
+    wait_edges(60);
+    for (int read = 0; read < 10; read++) begin
+      apb_access(0, REG_ERR_FIRST, 0, value, refused, dropped);
+      if (refused || dropped) fail("ERR_FIRST read refused or dropped beside empty requests");
+      else if (read == 0) continue;
+      else if (value inside {allowed}) format_reads++;
+      else if (value[31] && value[19:16] == ERR_EMPTY && (value & 32'h7FF0_F800) == 0) empty_reads++;
+      else fail($sformatf("ERR_FIRST reads %s beside empty requests", first_text(value)));
+    end
+    $display("errors: ERR_FIRST took a format error at %0d reads and an empty request at %0d",
+             format_reads, empty_reads);
+    if (format_reads == 0) fail("ERR_FIRST never ranked a format error ahead of an empty request");
+
+    // collect the last error once every error has been counted
+    wait_quiet();
+    wait_counted();
+    apb_access(0, REG_ERR_FIRST, 0, value, refused, dropped);
+    model.clear_first();
+    check_errors();
+  endtask
+
   // stall the block with rel_ready low
   task automatic errors_stall();
     longint start;
@@ -3044,16 +3350,36 @@
     send_raw(5, token_word(11'h005, 5), at, 1);
     send_raw(9, token_word(11'h009, 9), at, 1);
     wait_edges(60);
+    check_first(ERR_OVERRUN, 1);
     check_errors();
     write_register(REG_ERR_FLAGS, 32'h2);
     check_errors();
 
+    $display("errors: credit overruns, the lower port in the higher group");
+    at = edge_count + 4;
+    send_raw(13, token_word(11'h00D, 13), at, 1);
+    send_raw(6, token_word(11'h006, 6), at, 1);
+    send_raw(14, token_word(11'h00E, 14), at, 1);
+    wait_edges(60);
+    check_first(ERR_OVERRUN, 6);
+    check_errors();
+
+    $display("errors: credit overrun on a high port one edge ahead of a lower port");
+    at = edge_count + 4;
+    send_raw(11, token_word(11'h00B, 11), at, 1);
+    send_raw(2, token_word(11'h002, 2), at + 1, 1);
+    send_raw(0, token_word(11'h000, 0), at + 2, 1);
+    wait_edges(60);
+    check_first(ERR_OVERRUN, 11);
+    check_errors();
+
     $display("errors: ERR_COUNT held at 0xFFFF");
     at = edge_count + 4;
     for (int cycle = 0; cycle < 4200; cycle++)
       for (int port = 0; port < PORTS; port++)
         send_raw(port, token_word(rng.below(HANDLES), port), at + cycle, 1);
     wait_edges(4300);
+    check_first(ERR_OVERRUN, 0);
     check_errors();
     check_errors();
 
@@ -3073,16 +3399,83 @@
     send_raw(3, token_word(child, 3) ^ 32'h8000_0000, edge_count + 4, 0);
     wait_quiet();
     check_credits_home();
+    check_first(ERR_FORMAT, 3);
     check_errors();
     send_raw(7, token_word(child, 3), edge_count + 4, 0);
     send_raw(3, token_word(child, 5), edge_count + 6, 0);
     wait_quiet();
     check_credits_home();
+    check_first(ERR_FORMAT, 7);
+    check_errors();
+
+    $display("errors: format errors on two groups at one edge, the lower port in the higher group");
+    at = edge_count + 4;
+    send_raw(14, token_word(child, 14) ^ 32'h0001_0000, at, 0);
+    send_raw(9, token_word(child, 1), at, 0);
+    send_raw(2, token_word(child, 2) ^ 32'h8000_0000, at + 1, 0);
+    wait_quiet();
+    check_credits_home();
+    check_first(ERR_FORMAT, 9);
+    check_errors();
+
+    // One group reports one format error per edge and holds the others, in an order between
+    // ports of one edge that is left free.
+    $display("errors: format errors on three ports of one group at one edge");
+    at = edge_count + 4;
+    for (int port = 8; port < 11; port++) send_raw(port, token_word(child, port) ^ 32'h8000_0000, at, 0);
+    wait_quiet();
+    check_credits_home();
     check_errors();
     send_token(3, child, edge_count + 4);
     send_token(7, child, edge_count + 4);
     wait_released(parent);
 
+    $display("errors: bursts of format errors on one port of each group");
+    format_bursts(1, -1, 9, 6);
+    format_bursts(6, -1, 9, 6);
+    format_bursts(11, -1, 9, 6);
+    format_bursts(13, -1, 9, 6);
+    $display("errors: bursts of format errors on two ports of one group, in groups 0 and 3");
+    format_bursts(1, 2, 8, 6);
+    format_bursts(12, 15, 8, 6);
+
+    $display("errors: format errors beside a stream of empty requests while ERR_FIRST is read");
+    format_beside_empty();
+
+    $display("errors: token from a port whose bit is clear to a child with bad parity");
+    wait_quiet();
+    check_errors();
+    write_register(REG_ERR_FLAGS, 32'h1FF);
+    for (int round = 0; round < 2; round++) begin
+      bit [31:0] value;
+      bit        refused;
+      int        owner = round == 0 ? 5 : 14;
+      int        other = round == 0 ? 12 : 1;
+      parent = pick_parent(-1);
+      bitmaps.delete();
+      bitmaps.push_back(16'h1 << owner);
+      write_register(REG_INJECT, 32'h1);
+      queue_parent(parent, bitmaps, 0, 0);
+      wait_children(parent, 1);
+      child = children_of[parent][0];
+      send_token(other, child, edge_count + 4);
+      wait_quiet();
+
+      // keep the child away from later release_held calls
+      foreach (held_q[i])
+        if (held_q[i] == child) begin
+          held_q.delete(i);
+          break;
+        end
+      read_register(REG_ERR_COUNT, value, refused);
+      if (value != 1) fail($sformatf("ERR_COUNT reads %0d for one token, expected 1", value));
+      read_register(REG_ERR_FLAGS, value, refused);
+      if (value != 32'h10) fail($sformatf("ERR_FLAGS reads 0x%03h, expected 0x010", value));
+      check_first(ERR_CHILD_PARITY, child);
+      write_register(REG_ERR_FLAGS, 32'h1FF);
+      check_errors();
+    end
+
     $display("errors: tokens with reserved bits set are taken");
     parent = pick_parent(-1);
     bitmaps.delete();
@@ -3127,6 +3520,19 @@
     wait_quiet();
     check_errors();
 
+    $display("errors: tokens to children that are not live in two banks at one edge");
+    begin
+      bit [10:0] high = idle_child(5);
+      bit [10:0] low = idle_child(2);
+      at = edge_count + 4;
+      send_token(1, high, at);
+      send_token(14, low, at);
+      send_token(4, idle_child(0), at + FIRST_SLACK);
+      wait_quiet();
+      check_first(ERR_CHILD_INVALID, low);
+      check_errors();
+    end
+
     $display("errors: duplicate token, the release carries the error bit");
     parent = pick_parent(-1);
     bitmaps.delete();
@@ -3143,6 +3549,7 @@
     wait_released(parent);
     if (!model.release_data[parent][26]) fail("model release lacks the error bit");
     wait_quiet();
+    check_first(ERR_PORT_CLEAR, child);
     check_errors();
 
     $display("errors: child parity in both word halves of every child bank");
@@ -3169,6 +3576,7 @@
     orphan.complete = 1;
     request_q.push_back(orphan);
     wait_quiet();
+    check_first(ERR_PARENT_INVALID, parent);
     check_errors();
 
     $display("errors: parent parity in both word halves of every parent bank");
@@ -3176,9 +3584,18 @@
       for (int half = 0; half < 2; half++) inject_parent_parity(bank, bank == 0 && half == 0, half);
     check_errors();
 
+    $display("errors: children of parents that are not live complete in two parent banks at one edge");
+    parents_in_two_banks(0);
+    $display("errors: children of parents with bad parity complete in two parent banks at one edge");
+    parents_in_two_banks(1);
+
     $display("errors: empty requests");
-    for (int i = 0; i < 3; i++) queue_empty_request();
+    for (int i = 0; i < 3; i++) begin
+      queue_empty_request();
+      if (i == 0) parent = last_queued_parent();
+    end
     wait_quiet();
+    check_first(ERR_EMPTY, parent);
     check_errors();
     check_free_counts();
     $display("errors: count zero (error 6) cannot be reached from the ports and is not provoked");
