// Glarus-RCS top-level testbench

`timescale 1ns/1ps

module rcs_tb;

  import rcs_model_pkg::*;

  // ports of the block
  logic         clk;
  logic         rst_n;
  logic [15:0]  cmp_valid;
  logic [511:0] cmp_token;
  logic [15:0]  cmp_credit;
  logic         rep_valid;
  logic [63:0]  rep_data;
  logic         rep_ready;
  logic [23:0]  rep_handles;
  logic         rel_valid;
  logic [27:0]  rel_data;
  logic         rel_ready;
  logic         pclk;
  logic         presetn;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  rcs dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmp_valid   (cmp_valid),
    .cmp_token   (cmp_token),
    .cmp_credit  (cmp_credit),
    .rep_valid   (rep_valid),
    .rep_data    (rep_data),
    .rep_ready   (rep_ready),
    .rep_handles (rep_handles),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_ready   (rel_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  localparam int QUIET_EDGES = 40;
  localparam real PCLK_PERIOD = 10.037;
  localparam int EDGE_RING = 4096;

  // release modes of the buffer manager
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HELD_LOW = 3;

  // run options
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         clk_half_ns;
  real         pclk_start_ns;
  real         watchdog_ns;

  rcs_model    model;
  rcs_random   rng;

  int          failures;
  int          warnings;
  longint      edge_count;
  realtime     edge_time;
  realtime     edge_times [EDGE_RING];
  event        cycle_done;

  // core reset as the bench sees it
  int          reset_low_edges;
  int          reset_high_edges;
  bit          core_down;
  bit          reset_entered;
  longint      reset_enter_edge;
  realtime     reset_enter_time;
  longint      reset_exit_edge;
  longint      sweep_end_edge;

  // egress ports
  typedef struct {
    bit [10:0] handle;
    longint    ready;
  } owed_t;

  typedef struct {
    longint    at;
    bit [31:0] word;
    bit        forced;
  } directed_t;

  owed_t       owed_q [PORTS][$];
  directed_t   directed_q [PORTS][$];
  bit          tokens_enabled;
  int          token_gap_percent;
  int          reserved_percent;
  int          fabric_delay_max;
  bit [15:0]   drive_valid;
  bit [511:0]  drive_token;
  bit [15:0]   drive_credited;
  int          directed_late;
  longint      tokens_accepted;
  longint      window_tokens;
  bit          window_open;

  // ingress
  typedef struct {
    bit [63:0] data;
    bit        complete;
  } request_t;

  request_t    request_q [$];
  request_t    presented;
  bit          presenting;
  bit          drive_rep_valid;
  bit [63:0]   drive_rep_data;
  bit          requests_enabled;
  int          request_gap_percent;
  int          count_min;
  int          count_max;
  int          pair_percent;
  int          bitmap_percent;
  int          zero_first_percent;
  bit          single_port;
  int          parent_bank;
  int          open_parent;
  int          open_left;
  int          open_total;
  bit          open_first;
  bit [11:0]   open_head;
  bit [2:0]    open_queue;
  longint      handshake_edge_q [$];
  bit          handshake_complete_q [$];
  bit          parent_used [HANDLES];
  int          parents_used;
  bit [10:0]   children_of [HANDLES][$];
  bit [10:0]   held_q [$];
  bit          hold_request_in_reset;
  request_t    reset_request;
  bit          drop_request_at_entry;
  bit          reuse_armed [HANDLES];
  request_t    reuse_request [HANDLES];
  longint      reuse_release_edge [HANDLES];
  longint      handshakes;
  longint      last_handshake_edge;
  bit          ready_watch;
  longint      ready_low_seen;
  bit          quiet_ignores_request;
  longint      last_credit_edge;
  bit          outputs_known;

  // buffer manager
  int          release_mode;
  int          release_percent;
  int          stretch_low_min;
  int          stretch_low_max;
  int          stretch_high_min;
  int          stretch_high_max;
  int          stretch_left;
  bit          stretch_ready;
  bit          drive_rel_ready;
  bit          release_stalled;
  bit [27:0]   stalled_data;
  longint      releases_taken;
  longint      valid_since;
  longint      valid_latency;

  // model counters at each edge, for reads under traffic
  bit [31:0]   cmp_history [EDGE_RING];
  bit [31:0]   rel_history [EDGE_RING];
  bit [31:0]   child_history [EDGE_RING];

  // entries live before the last core reset, and parents created just before it
  bit [10:0]   stale_child [$];
  int          stale_port [$];
  bit [10:0]   stale_parent [$];
  bit [10:0]   recent_parent [$];

  // credit restart after a core reset
  int          restart_pulses [PORTS];
  longint      restart_edge [PORTS];

  // Tokens that may still wait in each group's FIFOs. A group's lane takes at most one token
  // per cycle, so the block cannot be quiet before this estimate has drained.
  int          group_backlog [PORTS / 4];

  // activity
  longint      last_activity;
  int          zero_credit_edges;
  int          zero_credit_best;

  // APB master
  bit          apb_start;
  bit [11:0]   apb_want_address;
  bit          apb_want_write;
  bit [31:0]   apb_want_data;
  int          apb_phase;
  int          apb_waits;
  int          apb_low_edges;
  realtime     apb_setup_time;
  realtime     apb_end_time;
  bit [31:0]   apb_got_data;
  bit          apb_got_error;
  bit          apb_got_dropped;
  bit          apb_hold_in_reset;
  int          apb_completed;
  bit          drive_psel;
  bit          drive_penable;
  bit          drive_pwrite;
  bit [11:0]   drive_paddr;
  bit [31:0]   drive_pwdata;

  // report failures

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("ERROR [%0.3f ns, edge %0d] %s", $realtime, edge_count, text);
    if (failures == 40)
      $display("ERROR further failures are counted but not printed");
  endfunction

  function automatic void warn(string text);
    warnings++;
    if (warnings <= 20)
      $display("WARNING [%0.3f ns, edge %0d] %s", $realtime, edge_count, text);
  endfunction

  function automatic void end_run();
    if (failures == 0) begin
      $display("%s: %0d releases, %0d handshakes, %0d tokens, %0d errors provoked, %0d edges",
               test_name, model.total_releases, model.total_handshakes, model.total_tokens,
               error_total(), edge_count);
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $error("%s failed", test_name);
    $finish;
  endfunction

  function automatic int error_total();
    int total = 0;
    for (int kind = 0; kind < ERROR_KINDS; kind++) total += model.err_total[kind];
    return total;
  endfunction

  // read options and drive the clocks

  initial begin
    test_name = "smoke";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half_ns = period_ns / 2.0;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + test_name[i];
    rng = new(seed);
    model = new();
    pclk_start_ns = 2.0 + rng.below(7000) / 1000.0;
    $display("%s: seed %0d, clk period %0.4f ns, pclk period 10.037 ns starting at %0.3f ns",
             test_name, seed, period_ns, pclk_start_ns);
  end

  initial begin
    clk = 1'b0;
    #0.25;
    forever #(clk_half_ns) clk = ~clk;
  end

  // The pclk period is 37 ps longer than 10 ns so that its phase against clk slides through
  // a whole clk period every 30 pclk cycles. At exactly 10 ns the two clocks stay nearly locked.
  initial begin
    pclk = 1'b0;
    #0.01;
    #(pclk_start_ns);
    forever begin
      #5.018 pclk = 1'b1;
      #5.019 pclk = 1'b0;
    end
  end

  initial begin
    watchdog_ns = 60_000.0;
    #1;
    case (test_name)
      "smoke": watchdog_ns = 10_000.0;
      "latency": watchdog_ns = 10_000.0;
      "hazard": watchdog_ns = 20_000.0;
      "ready_stream": watchdog_ns = 15_000.0;
      "workload": watchdog_ns = 40_000.0;
      "hammer": watchdog_ns = 150_000.0;
      "apb_reset": watchdog_ns = 40_000.0;
      "errors": watchdog_ns = 80_000.0;
      "backpressure": watchdog_ns = 60_000.0;
      "registers": watchdog_ns = 60_000.0;
      "freelist": watchdog_ns = 120_000.0;
      "core_reset": watchdog_ns = 200_000.0;
      default: watchdog_ns = 60_000.0;
    endcase
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    dump_state();
    end_run();
  end

  // sample at the rising clk edge, drive at the falling one

  always @(posedge clk) begin
    core_edge();
    -> cycle_done;
  end

  always @(negedge clk) begin
    cmp_valid <= drive_valid;
    cmp_token <= drive_token;
    rep_valid <= drive_rep_valid;
    rep_data <= drive_rep_data;
    rel_ready <= drive_rel_ready;
  end

  function automatic void core_edge();
    bit        hold_low;
    bit [15:0] credit_s;
    bit        ready_s;
    bit [23:0] handles_s;
    bit        release_s;
    bit [27:0] release_data_s;
    string     message;

    edge_count++;
    edge_time = $realtime;
    edge_times[edge_count % EDGE_RING] = $realtime;

    // follow the core reset through its synchronizer
    if (rst_n !== 1'b1) begin
      reset_high_edges = 0;
      reset_low_edges++;
      if (reset_low_edges == 1) begin
        core_down = 1;
        reset_entered = 0;
        neighbours_reset();
      end
      if (reset_low_edges == 2) begin
        reset_entered = 1;
        reset_enter_edge = edge_count;
        reset_enter_time = $realtime;

        // drop a request that was taken at this edge
        if (drop_request_at_entry && presenting) begin
          presenting = 0;
          parent_used[presented.data[63:53]] = 0;
          parents_used--;
          stale_parent.push_back(presented.data[63:53]);
        end
      end
    end else begin
      reset_low_edges = 0;
      if (core_down) begin
        reset_high_edges++;

        // a pulse of one period enters reset at the edge after it
        if (reset_high_edges == 1 && !reset_entered) begin
          reset_entered = 1;
          reset_enter_edge = edge_count;
          reset_enter_time = $realtime;
        end
        if (reset_high_edges == 2) begin
          reset_exit_edge = edge_count;
          sweep_end_edge = edge_count + SWEEP_CYCLES;
        end
        if (reset_high_edges > 2 && edge_count > sweep_end_edge) core_down = 0;
      end
    end
    hold_low = core_down && reset_entered && edge_count != reset_enter_edge;

    // check outputs low in reset and sweep
    if (hold_low) begin
      if (cmp_credit !== 16'h0 || rep_ready !== 1'b0 || rel_valid !== 1'b0)
        fail($sformatf("transfer offered in reset or sweep: cmp_credit %h rep_ready %b rel_valid %b",
                       cmp_credit, rep_ready, rel_valid));
      if (edge_count > reset_enter_edge + 2 && rep_handles !== 24'h0)
        fail($sformatf("rep_handles %h in reset or sweep", rep_handles));
    end
    if (hold_low) outputs_known = 1;
    if (outputs_known && scan_out !== 24'h0)
      fail($sformatf("scan_out %h in functional use", scan_out));

    if (!core_down) begin
      if ($isunknown({cmp_credit, rep_ready, rep_handles, rel_valid}))
        fail("unknown value on a core output");
      if (rel_valid === 1'b1 && $isunknown(rel_data)) fail("unknown rel_data");
      credit_s = cmp_credit;
      ready_s = rep_ready;
      handles_s = rep_handles;
      release_s = rel_valid;
      release_data_s = rel_data;

      // count returned credits
      for (int port = 0; port < PORTS; port++) begin
        if (!credit_s[port]) continue;
        message = model.credit_returned(port);
        if (message != "") fail(message);
        if (restart_pulses[port] < CREDITS) begin
          if (restart_pulses[port] != 0 && edge_count != restart_edge[port] + 1)
            fail($sformatf("port %0d got its restart credits %0d edges apart", port,
                           edge_count - restart_edge[port]));
          restart_pulses[port]++;
          restart_edge[port] = edge_count;
        end
        last_activity = edge_count;
        last_credit_edge = edge_count;
      end

      // check the handles of edge k-2
      message = model.handles(edge_count, handles_s);
      if (message != "") fail({"rep_handles:", message});
      if (handshake_edge_q.size() != 0 && handshake_edge_q[0] == edge_count - 2) begin
        bit complete;
        void'(handshake_edge_q.pop_front());
        complete = handshake_complete_q.pop_front();
        for (int i = 0; i < model.new_handle.size(); i++) begin
          bit [10:0] handle = model.new_handle[i];
          children_of[model.new_parent[i]].push_back(handle);
          if (complete) owe_child(handle, model.new_bitmap[i]);
          else held_q.push_back(handle);
        end
      end

      // take the request handshake
      if (drive_rep_valid && ready_s) begin
        model.request(edge_count, drive_rep_data);
        if (drive_rep_data[52:47] != 0) begin
          recent_parent.push_back(drive_rep_data[63:53]);
          if (recent_parent.size() > 16) void'(recent_parent.pop_front());
        end
        handshake_edge_q.push_back(edge_count);
        handshake_complete_q.push_back(presented.complete);
        presenting = 0;
        handshakes++;
        last_handshake_edge = edge_count;
        last_activity = edge_count;
      end
      if (ready_watch && !ready_s) ready_low_seen++;

      // apply sampled tokens
      foreach (group_backlog[group])
        if (group_backlog[group] > 0) group_backlog[group]--;
      for (int port = 0; port < PORTS; port++) begin
        if (!drive_valid[port]) continue;
        model.token(edge_count, port, drive_token[32*port +: 32], drive_credited[port]);
        if (drive_credited[port]) begin
          tokens_accepted++;
          group_backlog[port / 4]++;
          if (window_open) window_tokens++;
        end
        last_activity = edge_count;
      end

      // check the release
      if (release_s && release_stalled && release_data_s != stalled_data)
        fail($sformatf("rel_data changed from %h to %h while stalled", stalled_data, release_data_s));
      if (release_stalled && !release_s)
        fail($sformatf("rel_valid fell without a handover of %h", stalled_data));
      if (release_s && !release_stalled) valid_since = edge_count;
      if (release_s && drive_rel_ready) begin
        bit [10:0] parent = release_data_s[25:15];
        message = model.release_taken(edge_count, release_data_s);
        valid_latency = model.last_latency - (edge_count - valid_since);
        if (message != "") fail(message);
        else begin
          releases_taken++;
          if (parent_used[parent]) begin
            parent_used[parent] = 0;
            parents_used--;
          end
          if (reuse_armed[parent]) begin
            reuse_armed[parent] = 0;
            reuse_release_edge[parent] = edge_count;
            parent_used[parent] = 1;
            parents_used++;
            children_of[parent].delete();
            request_q.push_front(reuse_request[parent]);
          end
        end
        last_activity = edge_count;
      end
      release_stalled = release_s && !drive_rel_ready;
      stalled_data = release_data_s;

      // watch for every port at zero credit
      zero_credit_edges++;
      for (int port = 0; port < PORTS; port++)
        if (model.credits_held[port] != 0) zero_credit_edges = 0;
      if (zero_credit_edges > zero_credit_best) zero_credit_best = zero_credit_edges;
    end

    cmp_history[edge_count % EDGE_RING] = model.cmp_count;
    rel_history[edge_count % EDGE_RING] = model.rel_count;
    child_history[edge_count % EDGE_RING] = model.child_count;

    plan_tokens();
    plan_request();
    plan_release();
  endfunction

  // forget what a core reset forgets
  function automatic void neighbours_reset();
    stale_child.delete();
    stale_port.delete();
    stale_parent = recent_parent;
    recent_parent.delete();

    // probe the parent of a request that may have been taken at this edge
    if (presenting && presented.data[52:47] != 0) stale_parent.push_back(presented.data[63:53]);

    for (int h = 0; h < HANDLES; h++) begin
      if (model.child_live[h] && !model.child_bad[h] && stale_child.size() < 64) begin
        for (int port = 0; port < PORTS; port++)
          if (model.child_bitmap[h][port]) begin
            stale_child.push_back(h);
            stale_port.push_back(port);
            break;
          end
      end
      if (model.parent_live[h] && stale_parent.size() < 32) stale_parent.push_back(h);
    end
    model.reset();
    for (int port = 0; port < PORTS; port++) begin
      owed_q[port].delete();
      directed_q[port].delete();
    end
    held_q.delete();
    request_q.delete();
    handshake_edge_q.delete();
    for (int port = 0; port < PORTS; port++) restart_pulses[port] = 0;
    handshake_complete_q.delete();
    presenting = 0;
    open_left = 0;
    release_stalled = 0;
    foreach (group_backlog[group]) group_backlog[group] = 0;
    for (int h = 0; h < HANDLES; h++) begin
      parent_used[h] = 0;
      reuse_armed[h] = 0;
    end
    parents_used = 0;
    if (hold_request_in_reset) begin
      presented = reset_request;
      presenting = 1;
      parent_used[reset_request.data[63:53]] = 1;
      parents_used = 1;
      children_of[reset_request.data[63:53]].delete();
    end
  endfunction

  function automatic void owe_child(bit [10:0] handle, bit [15:0] bitmap);
    for (int port = 0; port < PORTS; port++) begin
      owed_t entry;
      if (!bitmap[port]) continue;
      entry.handle = handle;
      entry.ready = edge_count + rng.range(0, fabric_delay_max);
      owed_q[port].push_back(entry);
    end
  endfunction

  function automatic void plan_tokens();
    drive_valid = 0;
    drive_credited = 0;
    for (int port = 0; port < PORTS; port++) begin
      bit        send = 0;
      bit        has_credit = !core_down && model.credits_held[port] > 0;
      bit [31:0] word;
      if (directed_q[port].size() != 0 && directed_q[port][0].at <= edge_count + 1) begin
        if (directed_q[port][0].forced || has_credit) begin
          if (directed_q[port][0].at < edge_count + 1) directed_late++;
          word = directed_q[port][0].word;
          send = 1;
          void'(directed_q[port].pop_front());
        end
      end else if (tokens_enabled && has_credit && owed_q[port].size() != 0 &&
                   owed_q[port][0].ready <= edge_count + 1 && !rng.chance(token_gap_percent)) begin
        word = token_word(owed_q[port][0].handle, port);
        if (rng.chance(reserved_percent)) begin
          word[30:15] = rng.next();
          word[31] = ^word[30:0];
        end
        send = 1;
        void'(owed_q[port].pop_front());
      end
      if (!send) continue;
      drive_valid[port] = 1;
      drive_token[32*port +: 32] = word;
      drive_credited[port] = has_credit;
      if (has_credit) model.credit_used(port);
    end
  endfunction

  function automatic void plan_request();
    request_t request;
    if (!presenting && !core_down) begin
      if (request_q.size() != 0) begin
        presented = request_q.pop_front();
        presenting = 1;
      end else if ((requests_enabled || open_left > 0) && !rng.chance(request_gap_percent)) begin
        if (generate_request(request)) begin
          presented = request;
          presenting = 1;
        end
      end
    end
    drive_rep_valid = presenting;
    if (presenting) drive_rep_data = presented.data;
  endfunction

  function automatic void plan_release();
    case (release_mode)
      READY_ALWAYS: drive_rel_ready = 1;
      READY_RANDOM: drive_rel_ready = rng.chance(release_percent);
      READY_STRETCH: begin
        if (stretch_left <= 0) begin
          stretch_ready = !stretch_ready;
          stretch_left = stretch_ready ? rng.range(stretch_high_min, stretch_high_max)
                                       : rng.range(stretch_low_min, stretch_low_max);
        end
        stretch_left--;
        drive_rel_ready = stretch_ready;
      end
      default: drive_rel_ready = 0;
    endcase
  endfunction

  // build requests

  function automatic int pick_parent(int bank, int half = -1);
    int handle;
    for (int tries = 0; tries < 64; tries++) begin
      handle = rng.below(HANDLES);
      if (bank >= 0) handle = (handle & ~7) | bank;
      if (half >= 0) handle = (handle & ~8) | (half << 3);
      if (!parent_used[handle]) begin
        parent_used[handle] = 1;
        parents_used++;
        children_of[handle].delete();
        return handle;
      end
    end
    for (int i = 0; i < HANDLES; i++) begin
      handle = i;
      if (bank >= 0 && (handle & 7) != bank) continue;
      if (half >= 0 && (handle >> 3 & 1) != half) continue;
      if (!parent_used[handle]) begin
        parent_used[handle] = 1;
        parents_used++;
        children_of[handle].delete();
        return handle;
      end
    end
    return -1;
  endfunction

  // pick two parents sharing a word
  function automatic int pick_parent_pair();
    for (int tries = 0; tries < 4096; tries++) begin
      int handle = rng.below(HANDLES) & ~8;
      if (parent_used[handle] || parent_used[handle | 8]) continue;
      parent_used[handle] = 1;
      parent_used[handle | 8] = 1;
      parents_used += 2;
      return handle;
    end
    return -1;
  endfunction

  function automatic bit [15:0] next_bitmap();
    if (single_port) return 16'h1 << rng.below(PORTS);
    return rng.bitmap(bitmap_percent);
  endfunction

  function automatic bit generate_request(output request_t request);
    bit [15:0] bitmap0 = 0;
    bit [15:0] bitmap1 = 0;
    int        children;
    if (open_left == 0) begin
      int parent = pick_parent(parent_bank);
      if (parent < 0) return 0;
      open_parent = parent;
      open_total = rng.range(count_min, count_max);
      open_left = open_total;
      open_first = 1;
      open_head = rng.next();
      open_queue = rng.next();
    end
    children = (open_left >= 2 && rng.chance(pair_percent)) ? 2 : 1;
    if (open_first && rng.chance(zero_first_percent)) children = 0;
    if (children == 2) begin
      bitmap0 = next_bitmap();
      bitmap1 = next_bitmap();
    end else if (children == 1) begin
      if (rng.chance(50)) bitmap0 = next_bitmap();
      else bitmap1 = next_bitmap();
    end
    request.data = request_word(open_parent, open_first ? open_total : 0, open_queue, open_head,
                                bitmap1, bitmap0);
    request.complete = 1;
    open_first = 0;
    open_left -= children;
    return 1;
  endfunction

  // queue the requests of one parent
  function automatic void queue_parent(int parent, bit [15:0] bitmaps [$], bit complete, int pairs);
    bit [11:0] head = rng.next();
    bit [2:0]  queue = rng.next();
    int        count = bitmaps.size();
    int        index = 0;
    bit        first = 1;
    request_t  request;
    children_of[parent].delete();
    while (index < count) begin
      bit [15:0] bitmap0 = 0;
      bit [15:0] bitmap1 = 0;
      int        take = (count - index >= 2 && rng.chance(pairs)) ? 2 : 1;
      if (take == 2) begin
        bitmap0 = bitmaps[index];
        bitmap1 = bitmaps[index + 1];
      end else if (rng.chance(50)) bitmap0 = bitmaps[index];
      else bitmap1 = bitmaps[index];
      request.data = request_word(parent, first ? count : 0, queue, head, bitmap1, bitmap0);
      request.complete = complete;
      request_q.push_back(request);
      first = 0;
      index += take;
    end
  endfunction

  function automatic void queue_empty_request();
    request_t request;
    request.data = request_word(rng.next(), 6'd0, rng.next(), rng.next(), 16'h0, 16'h0);
    request.complete = 1;
    request_q.push_back(request);
  endfunction

  function automatic void send_token(int port, bit [10:0] handle, longint at);
    directed_t entry;
    entry.at = at;
    entry.word = token_word(handle, port);
    entry.forced = 0;
    directed_q[port].push_back(entry);
  endfunction

  function automatic void send_raw(int port, bit [31:0] word, longint at, bit forced);
    directed_t entry;
    entry.at = at;
    entry.word = word;
    entry.forced = forced;
    directed_q[port].push_back(entry);
  endfunction

  // hand held children to the ports
  function automatic int release_held(bit [7:0] banks, int limit);
    bit [10:0] keep [$];
    int        moved = 0;
    foreach (held_q[i]) begin
      bit [10:0] handle = held_q[i];
      if (banks[handle[2:0]] && moved < limit && model.child_live[handle]) begin
        owe_child(handle, model.child_bitmap[handle]);
        moved++;
      end else if (model.child_live[handle]) keep.push_back(handle);
    end
    held_q = keep;
    return moved;
  endfunction

  function automatic void forget_held(bit [10:0] handle);
    foreach (held_q[i])
      if (held_q[i] == handle) begin
        held_q.delete(i);
        return;
      end
  endfunction

  // wait for the block

  task automatic wait_edges(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic bit is_quiet();
    if (core_down || handshake_edge_q.size() != 0 || drive_valid != 0) return 0;
    if (!quiet_ignores_request && (presenting || request_q.size() != 0)) return 0;
    if (requests_enabled || open_left != 0) return 0;
    if (model.releases_due != 0 || release_stalled || rel_valid === 1'b1) return 0;
    for (int port = 0; port < PORTS; port++)
      if (owed_q[port].size() != 0 || directed_q[port].size() != 0) return 0;
    foreach (group_backlog[group]) if (group_backlog[group] != 0) return 0;
    return edge_count - last_activity >= QUIET_EDGES;
  endfunction

  task automatic wait_quiet(int limit = 100_000);
    longint start = edge_count;
    while (!is_quiet()) begin
      @(cycle_done);
      if (edge_count - start > limit) begin
        fail($sformatf("block not quiet after %0d edges", limit));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_children(int parent, int count, int limit = 2000);
    longint start = edge_count;
    while (children_of[parent].size() < count) begin
      @(cycle_done);
      if (edge_count - start > limit) begin
        fail($sformatf("parent 0x%03h got %0d of %0d child handles", parent,
                       children_of[parent].size(), count));
        return;
      end
    end
  endtask

  task automatic wait_released(int parent, int limit = 5000);
    longint start = edge_count;
    while (model.parent_live[parent] || model.release_due[parent]) begin
      @(cycle_done);
      if (edge_count - start > limit) begin
        fail($sformatf("parent 0x%03h never released", parent));
        return;
      end
    end
  endtask

  task automatic wait_running(int limit = 2000);
    longint start = edge_count;
    bit     full;
    do begin
      @(cycle_done);
      full = !core_down;
      for (int port = 0; port < PORTS; port++)
        if (model.credits_held[port] != CREDITS) full = 0;
      if (edge_count - start > limit) begin
        fail("credits never came back after the core reset");
        return;
      end
    end while (!full);

    // let the running flag cross to the APB side
    repeat (4) @(posedge pclk);
  endtask

  function automatic void dump_state();
    int owed = 0;
    int directed = 0;
    for (int port = 0; port < PORTS; port++) begin
      owed += owed_q[port].size();
      directed += directed_q[port].size();
    end
    $display("state: %0d releases due, %0d live children, %0d owed and %0d directed tokens, %0d requests queued, presenting %0d, rel_valid %b, rel_ready %b",
             model.releases_due, model.children_live, owed, directed, request_q.size(),
             presenting, rel_valid, rel_ready);
    for (int port = 0; port < PORTS; port++)
      if (model.credits_held[port] != CREDITS || owed_q[port].size() != 0)
        $display("state: port %0d holds %0d credits, owes %0d tokens", port,
                 model.credits_held[port], owed_q[port].size());
  endfunction

  // sample APB at the rising pclk edge, drive at the falling one

  always @(posedge pclk) apb_sample();

  always @(negedge pclk) begin
    if (presetn === 1'b1 && apb_phase == 0 && apb_start) begin
      apb_start = 0;
      apb_phase = 1;
      drive_psel = 1;
      drive_penable = 0;
      drive_paddr = apb_want_address;
      drive_pwrite = apb_want_write;
      drive_pwdata = apb_want_write ? apb_want_data : rng.next();
    end else if (apb_phase == 2) begin
      drive_penable = 1;
    end else if (apb_phase == 0) begin
      drive_psel = 0;
      drive_penable = 0;
      drive_paddr = rng.next();
      drive_pwrite = rng.next();
      drive_pwdata = rng.next();
    end
    apb_psel <= drive_psel;
    apb_penable <= drive_penable;
    apb_paddr <= drive_paddr;
    apb_pwrite <= drive_pwrite;
    apb_pwdata <= drive_pwdata;
  end

  function automatic void apb_sample();
    if (presetn !== 1'b1) begin
      apb_low_edges++;
      if (apb_low_edges >= 4 && apb_pready !== 1'b0) fail("apb_pready high while presetn is low");
      if (apb_hold_in_reset) return;
      if (apb_phase != 0) begin
        apb_got_dropped = 1;
        apb_got_error = 0;
        apb_got_data = 0;
        apb_end_time = $realtime;
        apb_phase = 0;
        apb_completed++;
      end
      drive_psel = 0;
      drive_penable = 0;
      return;
    end
    apb_low_edges = 0;
    if (apb_phase == 1) begin
      apb_phase = 2;
      apb_setup_time = $realtime;
      apb_waits = 0;
    end else if (apb_phase == 2) begin
      if ($isunknown(apb_pready)) fail("unknown apb_pready");
      if (apb_pready === 1'b1) begin
        if ($isunknown({apb_pslverr, apb_prdata})) fail("unknown apb_prdata or apb_pslverr");
        apb_got_data = apb_prdata;
        apb_got_error = apb_pslverr;
        apb_got_dropped = 0;
        apb_end_time = $realtime;
        if (apb_got_error && apb_got_data != 0)
          fail($sformatf("apb_prdata %h with apb_pslverr", apb_got_data));
        apb_phase = 0;
        apb_completed++;
      end else if (++apb_waits > 100) begin
        fail($sformatf("APB access to 0x%03h never ended", drive_paddr));
        apb_got_error = 1;
        apb_got_dropped = 1;
        apb_got_data = 0;
        apb_phase = 0;
        apb_completed++;
      end
    end
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit refused, output bit dropped);
    int ticket;
    wait (apb_phase == 0 && !apb_start);
    apb_want_write = write;
    apb_want_address = address;
    apb_want_data = data;
    ticket = apb_completed + 1;
    apb_start = 1;
    wait (apb_completed >= ticket);
    read_data = apb_got_data;
    refused = apb_got_error;
    dropped = apb_got_dropped;
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] value,
                               output bit refused);
    bit dropped;
    apb_access(0, address, 0, value, refused, dropped);
    if (dropped) fail($sformatf("read of %s dropped", register_name(address)));
    else if (!refused) model.read_served(address, value);
  endtask

  // compare a quiet read with the model
  task automatic check_register(input bit [11:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    bit        refused;
    bit        expect_refused;
    bit        checked;
    model.predict_read(address, expected, expect_refused, checked);
    read_register(address, value, refused);
    if (refused != expect_refused)
      fail($sformatf("read of %s: pslverr %0d, expected %0d", register_name(address), refused,
                     expect_refused));
    else if (!refused && checked && value != expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(address), value, expected));
    if (!refused && {address[11:2], 2'b00} == REG_STATUS) begin
      if ((value & ~32'h0000_0F01) != 0 || value[0] != 1'b1 || value[11:8] == 0)
        fail($sformatf("STATUS reads 0x%08h", value));
    end
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] value;
    bit        refused;
    bit        dropped;
    apb_access(1, address, data, value, refused, dropped);
    if (dropped) fail($sformatf("write of %s dropped", register_name(address)));
    else if (refused != model.write_refused(address))
      fail($sformatf("write of 0x%08h to %s: pslverr %0d, expected %0d", data,
                     register_name(address), refused, model.write_refused(address)));
    if (!dropped && !refused) model.write_served(address, data);
  endtask

  // Read a counter while traffic runs and bound it by the model's counts around the access.
  // A token is counted only when it clears its bit, and it can wait that long in its port's
  // staging slots and FIFO, a lane buffer and a conflict queue, so CMP_COUNT may trail the
  // tokens sampled by as many as those hold. A child is counted within a few edges of its
  // handshake and a release at its handover.
  bit [31:0] last_counter_read [3];

  task automatic check_counter_live(input bit [11:0] address, input int which);
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    bit        refused;
    longint    first;
    longint    last;
    int        held;
    read_register(address, value, refused);
    if (refused) begin
      fail($sformatf("read of %s refused", register_name(address)));
      return;
    end
    first = edge_after(apb_setup_time);
    last = edge_after(apb_end_time) - 1;
    held = PORTS * (CREDITS + 64) + 4 * 4 + BANKS * (model.conflict_depth + 2);
    case (which)
      0: begin
        low = cmp_history[first % EDGE_RING] - held;
        if (cmp_history[first % EDGE_RING] < held) low = 0;
        high = cmp_history[last % EDGE_RING];
      end
      1: begin
        low = rel_history[(first - 2) % EDGE_RING];
        high = rel_history[last % EDGE_RING];
      end
      default: begin
        low = child_history[(first - 8) % EDGE_RING];
        high = child_history[last % EDGE_RING];
      end
    endcase
    if (value < low || value > high)
      fail($sformatf("%s reads %0d under traffic, outside %0d to %0d", register_name(address), value,
                     low, high));
    if (value < last_counter_read[which])
      fail($sformatf("%s went back from %0d to %0d", register_name(address),
                     last_counter_read[which], value));
    last_counter_read[which] = value;
  endtask

  // Read CMP_COUNT and ERR_COUNT until the block has counted every token sampled. When every
  // lane feeds one bank, the ports' FIFOs hold tokens long after the bench sees the block
  // quiet, and a later token of another port may overtake them.
  task automatic wait_counted(int limit = 400);
    bit [31:0] value;
    bit        refused;
    longint    counted = 0;
    longint    due = model.err_count;
    int        reads = 0;
    while (1) begin
      read_register(REG_ERR_COUNT, value, refused);
      counted += value;
      read_register(REG_CMP_COUNT, value, refused);
      reads++;
      if (counted >= due && value == model.cmp_count) break;
      if (reads >= limit) begin
        fail($sformatf("CMP_COUNT %0d and %0d errors counted after %0d reads, expected %0d and %0d",
                       value, counted, reads, model.cmp_count, due));
        break;
      end
    end
    if (counted > due) fail($sformatf("%0d errors counted, expected %0d", counted, due));
  endtask

  task automatic check_errors();
    check_register(REG_ERR_FLAGS);
    check_register(REG_ERR_COUNT);
  endtask

  task automatic check_free_counts();
    for (int bank = 0; bank < BANKS; bank++) check_register(REG_FREE_COUNT + 4 * bank);
  endtask

  // POP_COUNT from one quiet read to the next rises by at least the free-list reads that the
  // handles handed out again in between needed (Registers, POP_COUNT).
  task automatic check_pop_count();
    bit [31:0] value;
    bit        refused;
    int        floor = model.pop_floor();
    read_register(REG_POP_COUNT, value, refused);
    if (refused) fail("read of POP_COUNT refused");
    else if (value - model.pop_mark < floor)
      fail($sformatf("POP_COUNT rose by %0d since its last quiet read, at least %0d expected",
                     value - model.pop_mark, floor));
    else $display("pops: POP_COUNT rose by %0d, at least %0d expected", value - model.pop_mark, floor);
    if (!refused) model.mark_pops(value);
  endtask

  task automatic check_all_registers();
    check_register(REG_ID);
    check_register(REG_STATUS);
    check_register(REG_INJECT);
    check_register(REG_ERR_FLAGS);
    check_register(REG_ERR_COUNT);
    check_register(REG_CMP_COUNT);
    check_register(REG_REL_COUNT);
    check_register(REG_CHILD_COUNT);
    check_free_counts();
    check_pop_count();
  endtask

  function automatic void check_credits_home();
    for (int port = 0; port < PORTS; port++)
      if (model.credits_held[port] != CREDITS)
        fail($sformatf("port %0d holds %0d credits when quiet", port, model.credits_held[port]));
  endfunction

  // pulse the resets

  // step away from clk edges
  task automatic off_clock_edge();
    realtime since = $realtime - edge_time;
    if (since < 0.08) #(0.12);
    else if (period_ns - since < 0.08) #(0.2);
  endtask

  // Pulse rst_n for whole clk periods. Tokens asked for are sampled in the first cycle after
  // rst_n rises, while the core is still in reset, and must be ignored.
  task automatic pulse_core_reset(int cycles, real phase, bit tokens_after);
    @(cycle_done);
    #(phase * period_ns);
    rst_n = 1'b0;
    repeat (cycles - 1) @(cycle_done);
    if (tokens_after) begin
      for (int port = 0; port < PORTS; port += 5)
        send_raw(port, token_word(rng.below(HANDLES), port), edge_count + 2, 1);
    end
    @(cycle_done);
    #(phase * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 24'h0;
    repeat (3) @(posedge pclk);
    #(1.3 + rng.below(8));
    presetn = 1'b1;
    wait_edges(4);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_running();
    $display("%s: core running at edge %0d, credits back %0d edges after the reset ended",
             test_name, edge_count, edge_count - reset_exit_edge);
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 24'h0;
    failures = 0;
    warnings = 0;
    edge_count = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    core_down = 1;
    reset_entered = 0;
    tokens_enabled = 1;
    token_gap_percent = 0;
    reserved_percent = 0;
    fabric_delay_max = 0;
    drive_valid = 0;
    drive_token = 0;
    drive_credited = 0;
    directed_late = 0;
    tokens_accepted = 0;
    quiet_ignores_request = 0;
    last_credit_edge = 0;
    outputs_known = 0;
    window_tokens = 0;
    window_open = 0;
    presenting = 0;
    drive_rep_valid = 0;
    drive_rep_data = 0;
    requests_enabled = 0;
    request_gap_percent = 0;
    count_min = 1;
    count_max = 4;
    pair_percent = 60;
    bitmap_percent = 25;
    zero_first_percent = 5;
    single_port = 0;
    parent_bank = -1;
    open_left = 0;
    parents_used = 0;
    hold_request_in_reset = 0;
    drop_request_at_entry = 0;
    handshakes = 0;
    ready_watch = 0;
    ready_low_seen = 0;
    release_mode = READY_ALWAYS;
    release_percent = 50;
    stretch_left = 0;
    stretch_ready = 1;
    drive_rel_ready = 1;
    release_stalled = 0;
    releases_taken = 0;
    last_activity = 0;
    zero_credit_edges = 0;
    zero_credit_best = 0;
    apb_start = 0;
    apb_phase = 0;
    apb_low_edges = 0;
    apb_completed = 0;
    apb_hold_in_reset = 0;
    drive_psel = 0;
    drive_penable = 0;
    drive_pwrite = 0;
    drive_paddr = 0;
    drive_pwdata = 0;
    for (int h = 0; h < HANDLES; h++) begin
      parent_used[h] = 0;
      reuse_armed[h] = 0;
    end
    cmp_valid = 0;
    cmp_token = 0;
    rep_valid = 0;
    rep_data = 0;
    rel_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    #2;
    start_up();
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "latency": test_latency();
      "hazard": test_hazard();
      "hammer": test_hammer();
      "backpressure": test_backpressure();
      "freelist": test_freelist();
      "ready_stream": test_ready_stream();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "errors": test_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_checks();
    end_run();
  end

  // drain and compare every register
  task automatic finish_checks();
    requests_enabled = 0;
    release_mode = READY_ALWAYS;
    wait_quiet();
    check_credits_home();
    check_all_registers();
    if (model.children_live != 0)
      $display("%s: %0d children left live by design of the run", test_name, model.children_live);
  endtask

  // run smoke

  task automatic test_smoke();
    $display("smoke: ID and STATUS");
    check_register(REG_ID);
    check_register(REG_STATUS);
    $display("smoke: eight parents with one to four children each");
    for (int i = 0; i < 8; i++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      int        count = rng.range(1, 4);
      for (int c = 0; c < count; c++) bitmaps.push_back(rng.bitmap(20));
      queue_parent(parent, bitmaps, 1, 50);
    end
    token_gap_percent = 30;
    fabric_delay_max = 6;
    wait_quiet();
    $display("smoke: %0d releases checked", releases_taken);
  endtask

  // run the workload

  task automatic test_workload();
    longint warm_children = 3072;
    longint window_edges = 4000;
    longint start;
    longint rate;
    bit [31:0] pops;
    bit [31:0] children;
    bit        refused;

    count_min = 1;
    count_max = 8;
    pair_percent = 100;
    bitmap_percent = 25;
    zero_first_percent = 0;
    token_gap_percent = 0;
    fabric_delay_max = 0;
    request_gap_percent = 0;
    release_mode = READY_ALWAYS;
    requests_enabled = 1;
    $display("workload: full offered rate until %0d children are created", warm_children);
    start = edge_count;
    while (model.total_children < warm_children) begin
      wait_edges(500);
      $display("workload: edge %0d, %0d children created, %0d live, %0d tokens accepted",
               edge_count, model.total_children, model.children_live, tokens_accepted);
      if (edge_count - start > 20000) begin
        fail("workload never reached its warm-up");
        break;
      end
    end
    $display("workload: measuring over %0d edges", window_edges);
    window_tokens = 0;
    window_open = 1;
    start = edge_count;
    wait_edges(window_edges);
    window_open = 0;
    rate = window_tokens * 1000 / window_edges;
    $display("workload: %0d tokens in %0d edges, %0d children created in all", window_tokens,
             window_edges, model.total_children);
    $display("FIGURE completions_per_kcycle %0d", rate);
    requests_enabled = 0;
    $display("workload: draining");
    wait_quiet();
    read_register(REG_POP_COUNT, pops, refused);
    read_register(REG_CHILD_COUNT, children, refused);
    $display("workload: POP_COUNT %0d, CHILD_COUNT %0d, %0.3f pops per allocation", pops, children,
             children == 0 ? 0.0 : real'(pops) / real'(children));
    $display("workload: %0d handles returned again, the closest %0d edges after their last token",
             model.reuse_count, model.reuse_closest);
    check_free_counts();
  endtask

  // measure release latency

  task automatic test_latency();
    int ports [8] = '{0, 5, 10, 15, 3, 12, 6, 9};
    longint worst = 0;
    foreach (ports[trial]) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      longint    at;
      bitmaps.push_back(16'h1 << ports[trial]);
      queue_parent(parent, bitmaps, 0, 0);
      wait_children(parent, 1);
      wait_quiet();

      // hold rel_ready low in the last two trials
      if (trial >= 6) release_mode = READY_HELD_LOW;
      at = edge_count + 3;
      send_token(ports[trial], children_of[parent][0], at);
      if (trial >= 6) begin
        wait_edges(30);
        release_mode = READY_ALWAYS;
      end
      wait_released(parent);
      $display("latency: port %0d, child 0x%03h, parent 0x%03h, rel_ready %s: token at edge %0d, rel_valid sampled %0d edges later",
               ports[trial], children_of[parent][0], parent, trial >= 6 ? "low" : "high", at,
               valid_latency);
      if (valid_latency > worst) worst = valid_latency;
    end
    $display("FIGURE release_latency_cycles %0d", worst);
    if (worst > 14) fail($sformatf("release latency %0d is over the limit of 14", worst));
    else if (worst != 11) warn($sformatf("release latency %0d, where 11 is specified", worst));
    if (directed_late != 0) fail("a latency token left later than planned");
  endtask

  // provoke hazards

  // send two tokens to one child
  task automatic hazard_child_pair(int first_port, int second_port, int distance);
    bit [15:0] bitmaps [$];
    int        parent = pick_parent(-1);
    longint    at;
    bitmaps.push_back((16'h1 << first_port) | (16'h1 << second_port));
    queue_parent(parent, bitmaps, 0, 0);
    wait_children(parent, 1);
    wait_edges(12);
    at = edge_count + 4;
    send_token(first_port, children_of[parent][0], at);
    send_token(second_port, children_of[parent][0], at + distance);
    wait_released(parent);
  endtask

  // complete two children of one parent
  task automatic hazard_decrements(int first_port, int second_port, int distance);
    bit [15:0] bitmaps [$];
    int        parent = pick_parent(-1);
    longint    at;
    bitmaps.push_back(16'h1 << first_port);
    bitmaps.push_back(16'h1 << second_port);
    queue_parent(parent, bitmaps, 0, 100);
    wait_children(parent, 2);
    wait_edges(12);
    at = edge_count + 4;
    send_token(first_port, children_of[parent][0], at);
    send_token(second_port, children_of[parent][1], at + distance);
    wait_released(parent);
  endtask

  task automatic test_hazard();
    int        pairs [4][2] = '{'{0, 4}, '{1, 2}, '{7, 13}, '{9, 10}};
    bit [10:0] siblings [$];
    int        parents [$];
    longint    at;
    release_mode = READY_ALWAYS;

    $display("hazard: two tokens to one child at distances 0 to 5");
    for (int distance = 0; distance <= 5; distance++)
      foreach (pairs[i]) hazard_child_pair(pairs[i][0], pairs[i][1], distance);

    $display("hazard: three tokens to one child at distances 0 to 4");
    for (int distance = 0; distance <= 4; distance++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      bitmaps.push_back(16'b0010_0001_0000_1000);
      queue_parent(parent, bitmaps, 0, 0);
      wait_children(parent, 1);
      wait_edges(12);
      at = edge_count + 4;
      send_token(3, children_of[parent][0], at);
      send_token(8, children_of[parent][0], at + distance);
      send_token(13, children_of[parent][0], at + 2 * distance);
      wait_released(parent);
    end

    $display("hazard: sixteen tokens to one child, all at once and one per edge");
    for (int spread = 0; spread <= 1; spread++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      bitmaps.push_back(16'hFFFF);
      queue_parent(parent, bitmaps, 0, 0);
      wait_children(parent, 1);
      wait_edges(12);
      at = edge_count + 4;
      for (int port = 0; port < PORTS; port++)
        send_token(port, children_of[parent][0], at + spread * port);
      wait_released(parent);
    end

    $display("hazard: decrements of one parent at distances 0 to 5");
    for (int distance = 0; distance <= 5; distance++)
      foreach (pairs[i]) hazard_decrements(pairs[i][0], pairs[i][1], distance);

    $display("hazard: three children of one parent completing in one cycle");
    for (int round = 0; round < 4; round++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      bitmaps.push_back(16'h0004);
      bitmaps.push_back(16'h0040);
      bitmaps.push_back(16'h0800);
      queue_parent(parent, bitmaps, 0, 100);
      wait_children(parent, 3);
      wait_edges(12);
      at = edge_count + 4;
      send_token(2, children_of[parent][0], at);
      send_token(6, children_of[parent][1], at);
      send_token(11, children_of[parent][2], at + round % 2);
      wait_released(parent);
    end

    $display("hazard: parents sharing a table word, decrements at distances 0 to 4");
    for (int distance = 0; distance <= 4; distance++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent_pair();
      int        partner = parent | 8;
      bitmaps.push_back(16'h0001 << (distance + 1));
      queue_parent(parent, bitmaps, 0, 0);
      bitmaps.delete();
      bitmaps.push_back(16'h0100 << (distance % 8));
      queue_parent(partner, bitmaps, 0, 0);
      wait_children(parent, 1);
      wait_children(partner, 1);
      wait_edges(12);
      at = edge_count + 4;
      send_token(distance + 1, children_of[parent][0], at);
      send_token(8 + distance % 8, children_of[partner][0], at + distance);
      wait_released(parent);
      wait_released(partner);
    end

    $display("hazard: children sharing a table word");
    for (int i = 0; i < 24; i++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      bitmaps.push_back(16'b0000_0001_0000_0001 << (i % 8));
      bitmaps.push_back(16'b0000_0001_0000_0001 << ((i + 3) % 8));
      queue_parent(parent, bitmaps, 0, 100);
      parents.push_back(parent);
    end
    foreach (parents[i]) wait_children(parents[i], 2);
    wait_edges(12);
    foreach (held_q[i]) begin
      bit [10:0] handle = held_q[i];
      if (handle[3] == 1'b0 && model.child_live[handle | 11'h8]) siblings.push_back(handle);
    end
    $display("hazard: %0d pairs of children share a word", siblings.size());
    if (siblings.size() < 5) warn("fewer than five sibling pairs for the word hazard");
    foreach (siblings[i]) begin
      bit [10:0] low = siblings[i];
      bit [10:0] high = siblings[i] | 11'h8;
      int        distance = i % 5;
      int        low_port [$];
      int        high_port [$];
      for (int port = 0; port < PORTS; port++) begin
        if (model.child_bitmap[low][port]) low_port.push_back(port);
        if (model.child_bitmap[high][port]) high_port.push_back(port);
      end
      if (low_port.size() != 2 || high_port.size() != 2) continue;
      at = edge_count + 4;
      send_token(low_port[0], low, at);
      send_token(high_port[0], high, at + distance);
      send_token(low_port[1], low, at + 12);
      send_token(high_port[1], high, at + 12 + distance);
      wait_edges(30);
    end
    void'(release_held(8'hFF, HANDLES));
    wait_quiet();

    $display("hazard: a create right behind the release of the same parent");
    for (int round = 0; round < 6; round++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      int        port = round * 3 % PORTS;
      request_t  again;
      bitmaps.push_back(16'h1 << port);
      queue_parent(parent, bitmaps, 0, 0);
      wait_children(parent, 1);
      wait_edges(12);
      again.data = request_word(parent, 6'd2, rng.next(), rng.next(), 16'h1 << ((port + 7) % PORTS),
                                16'h1 << ((port + 1) % PORTS));
      again.complete = 1;
      reuse_request[parent] = again;
      reuse_armed[parent] = 1;
      reuse_release_edge[parent] = 0;
      send_token(port, children_of[parent][0], edge_count + 4);
      for (int limit = 0; limit < 2000 && reuse_release_edge[parent] == 0; limit++) @(cycle_done);
      if (reuse_release_edge[parent] == 0) fail($sformatf("parent 0x%03h not released", parent));
      wait_edges(3);
      if (last_handshake_edge != reuse_release_edge[parent] + 1)
        fail($sformatf("create of parent 0x%03h taken at edge %0d, release seen at %0d", parent,
                       last_handshake_edge, reuse_release_edge[parent]));
      wait_released(parent);
    end

    wait_quiet();
    if (directed_late != 0)
      warn($sformatf("%0d hazard tokens left later than planned", directed_late));
    check_errors();
  endtask

  // hammer the banks

  // queue one parent of single-port children
  function automatic int hammer_parent(int bank, int count, int first_port);
    bit [15:0] bitmaps [$];
    int        parent = pick_parent(bank);
    for (int c = 0; c < count; c++) bitmaps.push_back(16'h1 << ((first_port + c) % PORTS));
    queue_parent(parent, bitmaps, 0, 100);
    return parent;
  endfunction

  // send every token of the given parents
  task automatic hammer_burst(int parents [$]);
    longint at = edge_count + 4;
    int     sent [PORTS];
    foreach (sent[port]) sent[port] = 0;
    for (int i = 0; i < parents.size(); i++) begin
      for (int c = 0; c < children_of[parents[i]].size(); c++) begin
        bit [10:0] handle = children_of[parents[i]][c];
        for (int port = 0; port < PORTS; port++) begin
          if (!model.child_bitmap[handle][port]) continue;
          send_token(port, handle, at + sent[port]);
          sent[port]++;
        end
      end
    end
    foreach (parents[i]) wait_released(parents[i], 20000);
  endtask

  // draw one port from each group, or three ports with bit 2 set
  function automatic bit [15:0] wave_bitmap(bit high_only);
    bit [15:0] bitmap = 0;
    if (!high_only) begin
      for (int group = 0; group < 4; group++) bitmap[4 * group + rng.below(4)] = 1'b1;
      return bitmap;
    end
    bitmap[4 + rng.below(4)] = 1'b1;
    bitmap[12 + rng.below(4)] = 1'b1;
    while ($countones(bitmap) < 3) bitmap[(rng.chance(50) ? 4 : 12) + rng.below(4)] = 1'b1;
    return bitmap;
  endfunction

  // Send the held children of one child bank in waves of one token per lane. A run of two to
  // four back-to-back waves meets an empty conflict queue with four lanes at once and then
  // fills it, so that lanes wait for room, and the pause after it lets the bank drain. Every
  // third child with two ports of bit 2 gets a second token from one of them while another of
  // its ports is held back, so the repeat must find its bit clear whatever the order between
  // ports.
  task automatic hammer_waves(int bank, output int tokens, output int repeats);
    bit [10:0] stream [PORTS][$];
    bit [10:0] late_child [$];
    int        late_port [$];
    int        next_port [4];
    int        candidates = 0;
    int        run_left = 0;
    int        run_tokens = 0;
    longint    at;
    tokens = 0;
    repeats = 0;

    // build each port's stream
    foreach (held_q[i]) begin
      bit [10:0] handle = held_q[i];
      bit [15:0] bitmap = model.child_bitmap[handle];
      int        high [$];
      int        others [$];
      int        repeated;
      int        held;
      if (handle[2:0] != bank || !model.child_live[handle]) continue;
      for (int port = 0; port < PORTS; port++) if (bitmap[port] && port[2]) high.push_back(port);
      if (high.size() >= 2) candidates++;
      if (high.size() < 2 || candidates % 3 != 1) begin
        for (int port = 0; port < PORTS; port++) if (bitmap[port]) stream[port].push_back(handle);
        continue;
      end
      repeated = high[rng.below(high.size())];
      for (int port = 0; port < PORTS; port++) if (bitmap[port] && port != repeated) others.push_back(port);
      held = others[rng.below(others.size())];
      for (int port = 0; port < PORTS; port++) begin
        if (!bitmap[port] || port == held) continue;
        stream[port].push_back(handle);
        if (port == repeated) stream[port].push_back(handle);
      end
      late_child.push_back(handle);
      late_port.push_back(held);
      repeats++;
    end

    // send one token per lane in each wave
    foreach (next_port[group]) next_port[group] = 0;
    at = edge_count + 4;
    while (1) begin
      bit sent = 0;
      for (int group = 0; group < 4; group++) begin
        for (int step = 0; step < 4; step++) begin
          int port = 4 * group + (next_port[group] + step) % 4;
          if (stream[port].size() == 0) continue;
          send_token(port, stream[port].pop_front(), at);
          next_port[group] = (port + 1) % 4;
          tokens++;
          sent = 1;
          break;
        end
      end
      if (!sent) break;
      run_tokens += 4;
      if (run_left > 0) begin
        run_left--;
        at++;
      end else begin
        run_left = rng.range(1, 3);
        at += 2 * run_tokens + rng.range(0, 8);
        run_tokens = 0;
      end
    end
    wait_quiet();
    wait_counted();

    // complete the children with a repeat
    at = edge_count + 4;
    foreach (late_child[i]) send_token(late_port[i], late_child[i], at + i);
    wait_quiet();
  endtask

  // make a child of all sixteen ports in one child bank, and complete the others made beside it
  task automatic child_in_bank(int bank, output bit [10:0] child, output int parent);
    int parents [$];
    for (int tries = 0; tries < 8; tries++) begin
      parents.delete();
      for (int i = 0; i < 8; i++) begin
        bit [15:0] bitmaps [$];
        parents.push_back(pick_parent(4));
        bitmaps.push_back(16'hFFFF);
        queue_parent(parents[i], bitmaps, 0, 0);
      end
      foreach (parents[i]) wait_children(parents[i], 1);
      parent = -1;
      foreach (parents[i]) begin
        bit [10:0] handle = children_of[parents[i]][0];
        forget_held(handle);
        if (handle[2:0] == bank && parent < 0) begin
          child = handle;
          parent = parents[i];
        end else owe_child(handle, 16'hFFFF);
      end
      if (parent >= 0) return;
    end
    fail($sformatf("no child landed in child bank %0d", bank));
  endtask

  // Stall one child bank. With rel_ready held low, children of parents in parent bank 0 complete
  // until the release path and that bank's conflict queue are full and child-done entries wait
  // in the child banks. Two children of the stalled bank then complete, and with its child-done
  // buffer full it issues no token operation until rel_ready rises. Further children that land
  // in it are left for later.
  task automatic stall_child_bank(int bank, ref bit [10:0] spare [$]);
    int        parents [$];
    bit [10:0] blockers [$];
    int        fillers = 0;
    release_mode = READY_HELD_LOW;
    while (fillers < 16 || blockers.size() < 2) begin
      parents.delete();
      for (int i = 0; i < 8; i++) begin
        bit [15:0] bitmaps [$];
        parents.push_back(pick_parent(0));
        bitmaps.push_back(16'h1 << rng.below(PORTS));
        queue_parent(parents[i], bitmaps, 0, 0);
      end
      foreach (parents[i]) wait_children(parents[i], 1);
      foreach (parents[i]) begin
        bit [10:0] handle = children_of[parents[i]][0];
        forget_held(handle);
        if (handle[2:0] != bank) begin
          owe_child(handle, model.child_bitmap[handle]);
          fillers++;
        end else if (blockers.size() < 2) blockers.push_back(handle);
        else spare.push_back(handle);
      end
    end
    wait_edges(40);
    foreach (blockers[i]) begin
      owe_child(blockers[i], model.child_bitmap[blockers[i]]);
      wait_edges(16);
    end
  endtask

  // Send tokens of one child in a stalled bank from the groups of each step, one step an edge.
  // Its conflict queue, which nothing drains, meets the last step with less room than there are
  // lanes in it. The first step goes at an edge count equal to phase modulo four, so that the four
  // phases meet the lanes in every order of a rotation that repeats every four cycles.
  task automatic fill_stalled_bank(int bank, bit [3:0] steps [3], int phase);
    bit [10:0] spare [$];
    bit [10:0] victim;
    int        parent;
    longint    at;
    child_in_bank(bank, victim, parent);
    stall_child_bank(bank, spare);
    at = edge_count + 4;
    at += (phase - at % 4 + 4) % 4;
    for (int step = 0; step < 3; step++)
      for (int group = 0; group < 4; group++)
        if (steps[step][group]) send_token(4 * group + step, victim, at + step);
    wait_edges(30);
    release_mode = READY_ALWAYS;
    wait_quiet();
    owe_child(victim, model.child_bitmap[victim]);
    foreach (spare[i]) owe_child(spare[i], model.child_bitmap[spare[i]]);
    wait_released(parent);
  endtask

  task automatic test_hammer();
    int counts [4] = '{63, 62, 33, 63};
    int parents [$];
    release_mode = READY_ALWAYS;

    $display("hammer: one parent of N children completing together");
    foreach (counts[i]) begin
      parents.delete();
      parents.push_back(hammer_parent(-1, counts[i], i));
      wait_children(parents[0], counts[i]);
      wait_edges(10);
      hammer_burst(parents);
      $display("hammer: N = %0d released once", counts[i]);
    end

    $display("hammer: four parents of 63 children in parent bank 3");
    parents.delete();
    for (int i = 0; i < 4; i++) parents.push_back(hammer_parent(3, 63, i * 4));
    foreach (parents[i]) wait_children(parents[i], 63);
    wait_edges(10);
    hammer_burst(parents);

    $display("hammer: 240 parents in parent bank 5, ready always then random");
    for (int round = 0; round < 2; round++) begin
      parents.delete();
      release_mode = round == 0 ? READY_ALWAYS : READY_RANDOM;
      release_percent = 40;
      for (int i = 0; i < 240; i++) parents.push_back(hammer_parent(5, 1 + i % 2, i));
      foreach (parents[i]) wait_children(parents[i], 1 + i % 2);
      wait_edges(10);
      hammer_burst(parents);
      $display("hammer: round %0d, %0d releases so far", round, releases_taken);
    end

    $display("hammer: all lanes into one child bank at a time");
    parents.delete();
    for (int i = 0; i < 400; i++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      bitmaps.push_back(16'h1 << rng.below(PORTS));
      bitmaps.push_back(16'h1 << rng.below(PORTS));
      queue_parent(parent, bitmaps, 0, 100);
      parents.push_back(parent);
    end
    foreach (parents[i]) wait_children(parents[i], 2);
    wait_edges(10);
    for (int bank = 0; bank < BANKS; bank++) begin
      longint at = edge_count + 4;
      int     sent [PORTS];
      int     count = 0;
      foreach (sent[port]) sent[port] = 0;
      foreach (held_q[i]) begin
        bit [10:0] handle = held_q[i];
        if (handle[2:0] != bank || !model.child_live[handle]) continue;
        for (int port = 0; port < PORTS; port++) begin
          if (!model.child_bitmap[handle][port]) continue;
          send_token(port, handle, at + sent[port]);
          sent[port]++;
          count++;
        end
      end
      wait_quiet();
      $display("hammer: %0d tokens into child bank %0d", count, bank);
    end
    void'(release_held(8'hFF, HANDLES));
    wait_quiet();

    $display("hammer: waves into each child bank while lanes wait for conflict-queue room");
    parents.delete();
    for (int i = 0; i < 240; i++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(-1);
      bitmaps.push_back(wave_bitmap(rng.chance(50)));
      bitmaps.push_back(wave_bitmap(rng.chance(50)));
      queue_parent(parent, bitmaps, 0, 100);
      parents.push_back(parent);
    end
    foreach (parents[i]) wait_children(parents[i], 2);
    wait_edges(10);
    for (int bank = 0; bank < BANKS; bank++) begin
      int tokens;
      int repeats;
      hammer_waves(bank, tokens, repeats);
      $display("hammer: %0d tokens in waves into child bank %0d, %0d children with a repeat",
               tokens, bank, repeats);
    end
    foreach (parents[i]) wait_released(parents[i]);
    check_errors();
    check_register(REG_CMP_COUNT);
    check_free_counts();
    void'(release_held(8'hFF, HANDLES));
    wait_quiet();

    // One lane, then four, then four again into room for three. Then two lanes and four, and
    // three lanes into room for two, leaving out each lane in turn.
    $display("hammer: lanes fill a stalled child bank, in every phase of the lane rotation");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int phase = 0; phase < 4; phase++) begin
        bit [3:0] steps [3];
        steps = '{4'b0001, 4'b1111, 4'b1111};
        fill_stalled_bank(bank, steps, phase);
        for (int left = 0; left < 4; left++) begin
          steps = '{4'b0011, 4'b1111, 4'b1111 & ~(4'b0001 << left)};
          fill_stalled_bank(bank, steps, phase);
        end
      end
      $display("hammer: child bank %0d filled while stalled, %0d releases so far", bank,
               releases_taken);
    end
    wait_quiet();
    check_errors();
    check_register(REG_CMP_COUNT);

    $display("hammer: random traffic on parent bank 6 alone");
    release_mode = READY_RANDOM;
    release_percent = 70;
    parent_bank = 6;
    count_min = 1;
    count_max = 63;
    pair_percent = 80;
    bitmap_percent = 15;
    requests_enabled = 1;
    wait_edges(3000);
    requests_enabled = 0;
    parent_bank = -1;
    wait_quiet();
    check_errors();
  endtask

  // hold rel_ready low

  task automatic test_backpressure();
    longint start;
    int     parents [$];
    count_min = 1;
    count_max = 6;
    pair_percent = 70;
    bitmap_percent = 20;
    zero_first_percent = 10;
    request_gap_percent = 10;
    token_gap_percent = 5;
    fabric_delay_max = 4;
    release_mode = READY_STRETCH;
    stretch_low_min = 300;
    stretch_low_max = 1500;
    stretch_high_min = 20;
    stretch_high_max = 200;
    stretch_ready = 1;
    stretch_left = 0;
    requests_enabled = 1;
    $display("backpressure: long rel_ready low stretches");
    start = edge_count;
    while (edge_count - start < 12000) begin
      wait_edges(2000);
      $display("backpressure: edge %0d, %0d releases, %0d live children, longest zero-credit stretch %0d edges",
               edge_count, releases_taken, model.children_live, zero_credit_best);
    end
    $display("backpressure: random rel_ready, 30 percent high");
    release_mode = READY_RANDOM;
    release_percent = 30;
    wait_edges(3000);
    requests_enabled = 0;
    wait_edges(200);
    release_mode = READY_ALWAYS;
    wait_quiet();
    $display("backpressure: every port at zero credit for up to %0d edges", zero_credit_best);
    if (zero_credit_best < 50)
      fail("the ports never ran out of credit, so the queues were never full");

    // Stall releases until parent bank 0's release buffer and output registers are full, then
    // send back-to-back first requests for new parents of that bank. Each must be created.
    $display("backpressure: back-to-back creates into parent bank 0 while its releases stall");
    release_mode = READY_HELD_LOW;
    for (int i = 0; i < 6; i++) parents.push_back(hammer_parent(0, 1, i));
    foreach (parents[i]) wait_children(parents[i], 1);
    start = edge_count + 4;
    foreach (parents[i]) begin
      bit [10:0] handle = children_of[parents[i]][0];
      send_token(i, handle, start + i);
    end
    wait_edges(60);
    if (!rel_valid)
      fail("no release waits at the port, so parent bank 0 was never stalled");
    for (int i = 0; i < 24; i++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(0);
      bitmaps.push_back(16'h1 << (i % PORTS));
      queue_parent(parent, bitmaps, 1, 100);
      parents.push_back(parent);
    end
    foreach (parents[i]) wait_children(parents[i], 1, 4000);
    $display("backpressure: %0d parents of bank 0 created behind a stalled release", parents.size());
    release_mode = READY_ALWAYS;
    foreach (parents[i]) wait_released(parents[i], 20000);
    wait_quiet();
    check_errors();
  endtask

  // cycle the free lists

  // fill the banks with held children
  task automatic freelist_fill();
    longint start = edge_count;
    while (1) begin
      bit [15:0] bitmaps [$];
      int        parent;
      if (request_q.size() < 2 && !presenting) begin
        parent = pick_parent(-1);
        bitmaps.push_back(16'h1 << rng.below(PORTS));
        bitmaps.push_back(16'h1 << rng.below(PORTS));
        queue_parent(parent, bitmaps, 0, 100);
      end
      @(cycle_done);
      if (edge_count - (last_handshake_edge > start ? last_handshake_edge : start) > 300) break;
    end
  endtask

  task automatic freelist_quiet_check(string label);
    wait_quiet();
    $display("freelist: %s, %0d live children, bank 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d",
             label, model.children_live, model.bank_live[0], model.bank_live[1],
             model.bank_live[2], model.bank_live[3], model.bank_live[4], model.bank_live[5],
             model.bank_live[6], model.bank_live[7]);
    check_free_counts();
    check_pop_count();
  endtask

  // Hand a waiting request the last free handles while tokens for those handles arrive. With
  // fewer than four banks holding a handle the request waits, so free one child in each bank
  // until three hold a handle, stream tokens for every free handle from ports of one group, and
  // free a child in a fourth bank. The bitmaps of the request leave the streaming ports out, so a
  // token that reaches an entry after its create counts error 3 and one before it error 2.
  task automatic stale_tokens_across_creates();
    bit [7:0] hit = 0;
    for (int round = 0; round < 12 && hit != 8'hFF; round++) begin
      bit [10:0] target [$];
      bit [7:0]  streamed = 0;
      bit [15:0] busy;
      int        parent;
      int        trigger = -1;
      longint    at;

      // keep one request waiting
      if (!presenting && request_q.size() == 0) begin
        bit [15:0] bitmaps [$];
        parent = pick_parent(-1);
        bitmaps.push_back(16'h0001 << round % 4);
        bitmaps.push_back(16'h0100 << round % 4);
        queue_parent(parent, bitmaps, 0, 100);
      end
      while (!presenting) @(cycle_done);
      parent = presented.data[63:53];
      busy = presented.data[15:0] | presented.data[31:16];

      // free one child a bank until three banks hold a handle, banks not yet hit first
      for (int h = 0; h < HANDLES; h++)
        if (!model.child_live[h] && model.bank_live[h % BANKS] != BANK_ENTRIES) begin
          target.push_back(h);
          streamed[h % BANKS] = 1;
        end
      for (int pass = 0; pass < 2; pass++)
        foreach (held_q[i]) begin
          bit [10:0] handle = held_q[i];
          if ($countones(streamed) >= 3) break;
          if (streamed[handle[2:0]] || hit[handle[2:0]] != pass || !model.child_live[handle])
            continue;
          owe_child(handle, model.child_bitmap[handle]);
          target.push_back(handle);
          streamed[handle[2:0]] = 1;
        end
      foreach (held_q[i])
        if (!streamed[held_q[i][2:0]] && model.child_live[held_q[i]] &&
            (trigger < 0 || hit[held_q[i][2:0]]))
          trigger = held_q[i];
      if ($countones(streamed) != 3 || target.size() > 4 || trigger < 0) begin
        warn($sformatf("round %0d: %0d banks hold %0d free handles, no request can be made to wait",
                       round, $countones(streamed), target.size()));
        break;
      end
      busy |= model.child_bitmap[trigger];
      foreach (target[i]) forget_held(target[i]);
      forget_held(trigger);
      quiet_ignores_request = 1;
      wait_quiet();

      // stream tokens from two ports of one group for each handle, then free the trigger child
      at = edge_count + 4;
      foreach (target[i]) begin
        int ports = 0;
        for (int port = 4 * i; port < 4 * i + 4 && ports < 2; port++) begin
          if (busy[port]) continue;
          for (int n = 0; n < 100; n++) send_token(port, target[i], at + n);
          ports++;
        end
      end
      for (int port = 0; port < PORTS; port++)
        if (model.child_bitmap[trigger][port]) send_token(port, trigger, at + 30);
      wait_edges(140);
      quiet_ignores_request = 0;
      wait_quiet();
      if (children_of[parent].size() != 2)
        fail($sformatf("round %0d: waiting request not taken", round));
      foreach (children_of[parent][c])
        if (streamed[children_of[parent][c][2:0]]) hit[children_of[parent][c][2:0]] = 1;
      $display("freelist: round %0d, handles of banks %08b streamed, children made in banks %0d and %0d",
               round, streamed, children_of[parent][0][2:0], children_of[parent][1][2:0]);
    end
    if (hit != 8'hFF) warn($sformatf("creates behind streamed tokens in banks %08b only", hit));
    check_errors();
  endtask

  task automatic test_freelist();
    longint start;
    bit [31:0] pops;
    bit        refused;
    release_mode = READY_ALWAYS;
    single_port = 1;
    count_min = 2;
    count_max = 2;
    pair_percent = 100;

    $display("freelist: fill the child banks until rep_ready stays low");
    freelist_fill();
    $display("freelist: request waiting with %0d children live", model.children_live);
    if (model.children_live < HANDLES - 64) fail("fill stopped early");
    if (!presenting) fail("no request left waiting for resources");
    quiet_ignores_request = 1;
    freelist_quiet_check("full");
    quiet_ignores_request = 0;

    $display("freelist: tokens for the last free handles while a waiting request takes them");
    stale_tokens_across_creates();

    $display("freelist: free banks 0 to 3 and allocate back to back from them");
    void'(release_held(8'h0F, HANDLES));
    requests_enabled = 1;
    start = edge_count;
    while (edge_count - start < 6000) begin
      wait_edges(1000);
      $display("freelist: edge %0d, %0d children created, %0d live", edge_count,
               model.total_children, model.children_live);
    end
    requests_enabled = 0;
    freelist_quiet_check("banks 0 to 3 cycled");

    $display("freelist: refill and cycle banks 1, 4, 6 and 7, then 0, 2, 5 and 7");
    for (int round = 0; round < 2; round++) begin
      bit [7:0] banks = round == 0 ? 8'b1101_0010 : 8'b1010_0101;
      freelist_fill();
      quiet_ignores_request = 1;
      freelist_quiet_check("refilled");
      quiet_ignores_request = 0;
      void'(release_held(banks, HANDLES));
      requests_enabled = 1;
      wait_edges(2500);
      requests_enabled = 0;
      freelist_quiet_check($sformatf("banks %08b cycled", banks));
    end

    $display("freelist: free half of banks 4 to 7");
    void'(release_held(8'hF0, 500));
    freelist_quiet_check("half of banks 4 to 7 free");

    $display("freelist: reuse right behind the last token");
    requests_enabled = 1;
    void'(release_held(8'hF0, 300));
    wait_edges(2000);
    requests_enabled = 0;
    freelist_quiet_check("mixed");

    $display("freelist: free everything");
    void'(release_held(8'hFF, HANDLES));
    freelist_quiet_check("all children done");

    // Leave four banks with entries on their free lists alone, drain their handle buffers by
    // creates while non-final tokens keep them busy, and stop. Each bank must refill its buffer
    // from its list with no further traffic, or rep_ready stays low.
    for (int half = 0; half < 2; half++) begin
      bit [7:0] banks = half == 0 ? 8'h0F : 8'hF0;
      int       partial [$];
      $display("freelist: stop traffic while handle buffers of banks %08b wait on their free lists",
               banks);
      freelist_fill();
      quiet_ignores_request = 1;
      wait_quiet();
      quiet_ignores_request = 0;
      void'(release_held(banks, 240));
      wait_quiet();
      for (int round = 0; round < 16; round++) begin
        int fresh [$];
        foreach (partial[i]) begin
          foreach (children_of[partial[i]][c]) begin
            bit [10:0] handle = children_of[partial[i]][c];
            bit [15:0] bitmap = model.child_bitmap[handle];
            bit [15:0] lowest = bitmap & (~bitmap + 16'd1);
            if (model.child_live[handle] && $countones(bitmap) > 1) owe_child(handle, lowest);
          end
        end
        for (int i = 0; i < 6; i++) begin
          bit [15:0] bitmaps [$];
          int        parent = pick_parent(-1);
          bitmaps.push_back(16'h3 << (2 * rng.below(8)));
          bitmaps.push_back(16'h3 << (2 * rng.below(8)));
          queue_parent(parent, bitmaps, 0, 100);
          fresh.push_back(parent);
        end
        foreach (fresh[i]) wait_children(fresh[i], 2);
        wait_edges(300);
        if (!rep_ready)
          fail($sformatf("round %0d: rep_ready stayed low with free entries in banks %08b", round,
                         banks));
        partial = fresh;
      end
      wait_quiet();
      void'(release_held(8'hFF, HANDLES));
      wait_quiet();
    end
    freelist_quiet_check("all children done again");
    read_register(REG_POP_COUNT, pops, refused);
    $display("freelist: POP_COUNT %0d for %0d children created", pops, model.total_children);
    $display("freelist: %0d handles returned again, the closest %0d edges after their last token",
             model.reuse_count, model.reuse_closest);
    if (pops == 0) fail("no free-list read happened");
    for (int bank = 0; bank < BANKS; bank++)
      if (model.bank_live[bank] != 0) fail("children left live at the end");
  endtask

  // stream requests

  task automatic test_ready_stream();
    longint first;
    longint handshakes_before;
    longint children_before;
    release_mode = READY_ALWAYS;
    single_port = 1;
    count_min = 2;
    count_max = 2;
    pair_percent = 100;
    zero_first_percent = 0;
    token_gap_percent = 0;
    fabric_delay_max = 0;
    request_gap_percent = 0;
    wait_quiet();
    $display("ready_stream: rep_valid high for 2000 edges of two-child requests");
    requests_enabled = 1;
    while (!drive_rep_valid) @(cycle_done);
    handshakes_before = handshakes;
    children_before = model.total_children;
    first = edge_count + 1;
    ready_low_seen = 0;
    ready_watch = 1;
    wait_edges(1999);
    requests_enabled = 0;
    wait_edges(1);
    ready_watch = 0;
    if (handshakes - handshakes_before != 2000)
      fail($sformatf("%0d handshakes in 2000 edges", handshakes - handshakes_before));
    wait_edges(4);
    $display("ready_stream: %0d handshakes from edge %0d, rep_ready low at %0d edges, %0d children",
             handshakes - handshakes_before, first, ready_low_seen,
             model.total_children - children_before);
    if (model.total_children - children_before != 4000)
      fail($sformatf("%0d valid handles for 2000 requests", model.total_children - children_before));
    wait_quiet();
  endtask

  // pulse the core reset

  // find the first clk edge after a time
  function automatic longint edge_after(realtime at);
    for (longint e = edge_count - EDGE_RING + 2; e <= edge_count; e++) begin
      if (e < 1) continue;
      if (edge_times[e % EDGE_RING] > at) return e;
    end
    return edge_count + 1;
  endfunction

  // After a core reset every entry is invalid. Send tokens to children and children to parents
  // that were live or created just before it, or to every handle of the given banks, and
  // expect only errors 2 and 5.
  task automatic probe_stale_entries(bit every_child, bit [7:0] parent_banks);
    int        tokens = 0;
    int        orphans = 0;
    longint    at;
    request_t  orphan;
    bit [10:0] probed [$];
    wait_quiet();
    at = edge_count + 4;
    if (every_child) begin
      for (int h = 0; h < HANDLES; h++) begin
        if (model.child_live[h]) continue;
        send_token(h % PORTS, h, at + h / PORTS);
        tokens++;
      end
    end else begin
      foreach (stale_child[i]) begin
        if (model.child_live[stale_child[i]]) continue;
        send_token(stale_port[i], stale_child[i], at + i);
        tokens++;
      end
    end
    wait_quiet();
    check_errors();
    for (int h = 0; h < HANDLES; h++) if (parent_banks[h % BANKS]) stale_parent.push_back(h);
    foreach (stale_parent[i]) begin
      bit [10:0] parent = stale_parent[i];
      if (parent_used[parent] || model.parent_live[parent]) continue;
      parent_used[parent] = 1;
      parents_used++;
      probed.push_back(parent);
      orphan.data = request_word(parent, 6'd0, 3'd0, 12'h0, 16'h0, 16'h1 << (i % PORTS));
      orphan.complete = 1;
      request_q.push_back(orphan);
      orphans++;
    end
    wait_quiet();
    check_errors();

    // hand the probed parents back, since the block never created them
    foreach (probed[i]) begin
      parent_used[probed[i]] = 0;
      parents_used--;
    end
    $display("core_reset: %0d tokens to old children and %0d children of old parents after the reset",
             tokens, orphans);
  endtask

  // Reset the core while one request per cycle creates a parent in the given bank, so that
  // the bank's create register is busy at the reset edge.
  task automatic core_reset_during_creates(int bank);
    single_port = 1;
    count_min = 1;
    count_max = 1;
    zero_first_percent = 0;
    parent_bank = bank;
    request_gap_percent = 0;
    token_gap_percent = 0;
    fabric_delay_max = 0;
    release_mode = READY_ALWAYS;
    requests_enabled = 1;
    wait_edges(rng.range(60, 90));
    pulse_core_reset(2 + bank % 3, 0.2 + 0.07 * bank, 0);
    requests_enabled = 0;
    parent_bank = -1;
    wait_running();
    probe_stale_entries(1, 8'h00);
  endtask

  // Reset the core while one request per cycle creates a parent of two full-bitmap children
  // in one parent bank, with the last handshake lead edges before the core enters reset. At
  // lead 0 the request is still presented at that edge, so the block takes it as it enters
  // reset. After the sweep every child and every parent of that bank must be free, and the
  // parents of the last requests, created again, must count and release as fresh entries.
  task automatic core_reset_behind_request(int lead, real phase, int bank, int cycles);
    bit [10:0] again [$];
    int        fresh [$];
    parent_bank = bank;
    count_min = 2;
    count_max = 2;
    pair_percent = 100;
    zero_first_percent = 0;
    bitmap_percent = 100;
    single_port = 0;
    request_gap_percent = 0;
    token_gap_percent = 0;
    fabric_delay_max = 0;
    release_mode = READY_ALWAYS;
    requests_enabled = 1;
    wait_edges(rng.range(30, 60));

    // present one more request into the reset at lead 0
    if (lead == 0) begin
      int parent = pick_parent(bank);
      reset_request.data = request_word(parent, 6'd2, rng.next(), rng.next(), 16'hFFFF, 16'hFFFF);
      reset_request.complete = 1;
      hold_request_in_reset = 1;
      drop_request_at_entry = 1;
    end

    // stop the stream lead edges before the core enters reset
    @(cycle_done);
    if (lead > 0) begin
      requests_enabled = 0;
      repeat (lead - 1) @(cycle_done);
    end
    #(phase * period_ns);
    rst_n = 1'b0;
    requests_enabled = 0;
    repeat (cycles) @(cycle_done);
    #(phase * period_ns);
    rst_n = 1'b1;
    hold_request_in_reset = 0;
    drop_request_at_entry = 0;
    parent_bank = -1;
    bitmap_percent = 30;
    wait_running();
    $display("core_reset: last request %0d edges before the core entered reset at edge %0d, parent bank %0d",
             lead, reset_enter_edge, bank);

    again = stale_parent;
    probe_stale_entries(1, 8'h1 << bank);

    // create the parents of the last requests again
    foreach (again[i]) begin
      bit [15:0] bitmaps [$];
      int        parent = again[i];
      if (parent_used[parent]) continue;
      parent_used[parent] = 1;
      parents_used++;
      repeat (rng.range(1, 3)) bitmaps.push_back(rng.bitmap(30));
      queue_parent(parent, bitmaps, 1, 50);
      fresh.push_back(parent);
    end
    foreach (fresh[i]) wait_released(fresh[i]);
    wait_quiet();
    check_credits_home();
    check_all_registers();
    $display("core_reset: %0d parents created again and released", fresh.size());
  endtask

  task automatic core_reset_mid_traffic(int cycles, real phase, bit full_rate);
    bit [31:0] value;
    bit        refused;
    bit        dropped;
    int        refusals = 0;
    realtime   running_time;
    $display("core_reset: traffic with rst_n pulsed for %0d cycles", cycles);
    count_min = 1;
    count_max = full_rate ? 2 : 8;
    pair_percent = full_rate ? 100 : 70;
    bitmap_percent = 30;
    single_port = full_rate;
    token_gap_percent = full_rate ? 0 : 20;
    request_gap_percent = 0;
    fabric_delay_max = full_rate ? 0 : 8;
    release_mode = full_rate ? READY_ALWAYS : READY_RANDOM;
    release_percent = 60;
    requests_enabled = 1;
    wait_edges(rng.range(600, 1200));
    if (!full_rate) begin
      release_mode = READY_HELD_LOW;
      wait_edges(40);
    end
    $display("core_reset: at reset %0d releases due, %0d live children, presenting %0d",
             model.releases_due, model.children_live, presenting);
    if (model.releases_due == 0 || !presenting) warn("reset came with no release or request pending");
    reset_request.data = request_word(11'd0, 6'd1, 3'd2, 12'h5A5, 16'h0, 16'h0001);
    reset_request.complete = 1;
    hold_request_in_reset = 1;
    release_mode = READY_RANDOM;
    requests_enabled = 0;
    pulse_core_reset(cycles, phase, 1);
    hold_request_in_reset = 0;

    // access right after the reset ends
    while (reset_high_edges < 2) @(cycle_done);
    apb_access(0, REG_STATUS, 0, value, refused, dropped);
    if (!refused) fail($sformatf("STATUS read during the sweep served with 0x%08h", value));
    while (refused) begin
      refusals++;
      apb_access(0, REG_STATUS, 0, value, refused, dropped);
      if (refusals > 100) begin
        fail("STATUS never served after the core reset");
        break;
      end
    end
    running_time = edge_times[sweep_end_edge % EDGE_RING];
    $display("core_reset: %0d refused reads, STATUS 0x%08h served at %0.1f ns, sweep ended %0.1f ns",
             refusals, value, apb_end_time, running_time);
    if (value[0] != 1'b1) fail("STATUS served without running");
    if (apb_end_time < running_time) fail("APB access served before the sweep had ended");
    wait_running();

    $display("core_reset: tokens and request of the first cycle after reset were ignored");
    requests_enabled = 0;
    release_mode = READY_ALWAYS;
    wait_quiet();
    check_credits_home();
    check_all_registers();
    probe_stale_entries(1, cycles == 3 ? 8'hFF : 8'h00);

    // Stream requests for 400 edges. Without backpressure rep_ready stays high, so any
    // resource lost over the reset shows here.
    $display("core_reset: one request per cycle for 400 edges");
    single_port = 1;
    count_min = 2;
    count_max = 2;
    pair_percent = 100;
    zero_first_percent = 0;
    token_gap_percent = 0;
    fabric_delay_max = 0;
    requests_enabled = 1;
    while (!drive_rep_valid) @(cycle_done);
    ready_low_seen = 0;
    ready_watch = 1;
    wait_edges(400);
    ready_watch = 0;
    requests_enabled = 0;
    if (ready_low_seen != 0) fail($sformatf("rep_ready low at %0d edges after the reset", ready_low_seen));
    single_port = 0;
    zero_first_percent = 5;
    wait_quiet();

    $display("core_reset: traffic again on the old handles");
    requests_enabled = 1;
    release_mode = READY_RANDOM;
    wait_edges(1500);
    requests_enabled = 0;
    release_mode = READY_ALWAYS;
    wait_quiet();
    check_all_registers();
  endtask

  // Pulse rst_n for one period, in even trials while children complete under traffic, and in odd
  // trials into bursts of tokens with bad parity on two ports of every group, a few edges later
  // in each trial, while the groups hold format errors. Completions and errors on their way to
  // the counters must be lost with the reset, and every count must read zero after it.
  task automatic core_reset_one_cycle(int trial);
    longint at;
    if (trial % 2 == 0) begin
      count_min = 1;
      count_max = 4;
      pair_percent = 80;
      bitmap_percent = 30;
      single_port = 0;
      zero_first_percent = 0;
      token_gap_percent = 0;
      request_gap_percent = 0;
      fabric_delay_max = 2;
      release_mode = READY_RANDOM;
      release_percent = 70;
      requests_enabled = 1;
      wait_edges(rng.range(200, 400));
    end else begin
      at = edge_count + 4;
      for (int n = 0; n < 9; n++)
        for (int group = 0; group < 4; group++)
          for (int port = 4 * group + 1; port < 4 * group + 3; port++)
            send_raw(port, token_word(rng.below(HANDLES), port) ^ 32'h8000_0000, at + n, 0);
      wait_edges(3 + trial);
    end
    pulse_core_reset(1, 0.1 + 0.05 * trial, 0);
    requests_enabled = 0;
    release_mode = READY_ALWAYS;
    wait_running();
    $display("core_reset: one-cycle reset %0d entered at edge %0d", trial, reset_enter_edge);
    check_all_registers();
  endtask

  // cross one APB access with a core reset
  task automatic core_reset_across_access(bit write, int cycles, real offset_ns, int trial);
    bit [31:0] value;
    bit        refused;
    bit        dropped;
    realtime   start;
    longint    enter;
    longint    latest_request;
    bit        must_refuse;
    bit        must_serve;
    int        count = 1 + trial % 7;

    // set a known ERR_COUNT
    for (int i = 0; i < count; i++) queue_empty_request();
    wait_quiet();
    repeat (6) @(posedge pclk);
    start = $realtime;
    fork
      begin
        repeat (4) @(posedge pclk);
        apb_access(write, write ? REG_INJECT : REG_ERR_COUNT, 32'h3, value, refused, dropped);
      end
      begin
        #(5 * PCLK_PERIOD + offset_ns);
        off_clock_edge();
        rst_n = 1'b0;
        #(cycles * period_ns);
        off_clock_edge();
        rst_n = 1'b1;
      end
    join
    enter = reset_enter_edge;
    if (apb_setup_time - (start + 5 * PCLK_PERIOD) > 0.01 || apb_setup_time - (start + 5 * PCLK_PERIOD) < -0.01)
      fail($sformatf("setup edge at %0.3f ns, planned %0.3f ns", apb_setup_time,
                     start + 5 * PCLK_PERIOD));

    // The request rises at the setup edge or the access edge, crosses two registers and is
    // taken at the third clk edge after that.
    latest_request = edge_after(apb_setup_time + PCLK_PERIOD) + 2;
    must_refuse = enter <= edge_after(apb_setup_time) + 1;
    must_serve = enter > latest_request;
    $display("core_reset: %s, %0d-cycle reset entered %0.1f ns after setup, %s: pslverr %0d, data 0x%0h, ended %0.1f ns after setup",
             write ? "INJECT write" : "ERR_COUNT read", cycles, reset_enter_time - apb_setup_time,
             must_refuse ? "refusal due" : must_serve ? "answer due" : "either outcome",
             refused, value, apb_end_time - apb_setup_time);
    if (must_refuse) refusals_due++;
    else if (must_serve) answers_due++;
    else either_outcome++;
    if (refused && reset_enter_time - apb_setup_time > latest_refusal)
      latest_refusal = reset_enter_time - apb_setup_time;
    if (!refused && reset_enter_time - apb_setup_time < earliest_answer)
      earliest_answer = reset_enter_time - apb_setup_time;
    if (dropped) fail("access dropped by a core reset");
    if (must_refuse && !refused) fail("access served although the core was in reset before it could be taken");
    if (must_serve && refused) fail("access refused although the core answered before its reset");
    if (!write && !refused && value != count)
      fail($sformatf("ERR_COUNT read returned %0d, expected %0d", value, count));
    if (refused && apb_end_time > reset_enter_time + 60.0)
      fail($sformatf("refusal came %0.1f ns after the core entered reset",
                     apb_end_time - reset_enter_time));
    if (refused && reset_enter_time + 3 * PCLK_PERIOD < apb_setup_time &&
        apb_end_time > apb_setup_time + PCLK_PERIOD + 0.5)
      fail("access that started while the core was down did not end at once");
    wait_running();
    check_register(REG_INJECT);
    check_register(REG_ERR_COUNT);
  endtask

  int  refusals_due;
  int  answers_due;
  int  either_outcome;
  real latest_refusal;
  real earliest_answer;

  task automatic test_core_reset();
    int  lengths [6] = '{2, 3, 5, 9, 17, 40};
    real offsets [18] = '{-35.0, -20.0, -8.0, -3.0, -1.5, -0.5, 0.3, 1.0, 1.7, 2.5, 4.0, 6.0, 9.5,
                          13.0, 17.5, 23.0, 31.0, 45.0};

    core_reset_mid_traffic(3, 0.3, 0);
    core_reset_mid_traffic(40, 0.7, 0);
    core_reset_mid_traffic(2, 0.45, 1);
    core_reset_mid_traffic(7, 0.6, 1);

    $display("core_reset: resets while each parent bank takes creates");
    for (int bank = 0; bank < BANKS; bank++) core_reset_during_creates(bank);

    $display("core_reset: resets with the last request 0 to 3 edges before the core enters reset");
    for (int trial = 0; trial < 8; trial++)
      core_reset_behind_request(trial % 4, 0.12 + 0.11 * trial, (3 * trial + 1) % BANKS, 2 + trial % 3);
    single_port = 0;
    count_max = 8;
    zero_first_percent = 5;

    $display("core_reset: resets of one cycle under traffic and token format errors");
    for (int trial = 0; trial < 16; trial++) core_reset_one_cycle(trial);

    $display("core_reset: resets of 2 to 40 cycles across an APB write and an ERR_COUNT read");
    requests_enabled = 0;
    release_mode = READY_ALWAYS;
    refusals_due = 0;
    answers_due = 0;
    either_outcome = 0;
    latest_refusal = -1000.0;
    earliest_answer = 1000.0;
    for (int trial = 0; trial < 36; trial++)
      core_reset_across_access(trial % 2 == 0, lengths[trial % 6], offsets[trial / 2] + 0.37 * (trial % 3),
                               trial);
    $display("core_reset: %0d trials with a refusal due, %0d with an answer due, %0d either way",
             refusals_due, answers_due, either_outcome);

    // A reset far longer than an access must end the access soon after it enters, not after it.
    $display("core_reset: resets of 2,000 cycles across a write and a read");
    core_reset_across_access(1, 2000, 0.3, 36);
    core_reset_across_access(0, 2000, 1.0, 37);

    // Whether the core answered before its reset depends on one instant, so the outcomes
    // must split at one entry time, give or take the clk edge that the phase picks.
    $display("core_reset: refused up to %0.2f ns after setup, answered from %0.2f ns", latest_refusal,
             earliest_answer);
    if (latest_refusal > earliest_answer + period_ns)
      fail("refusals and answers do not split at one point of the access");
  endtask

  // pulse the APB reset

  task automatic apb_reset_during(bit write, bit [11:0] address, int wait_pclk, int low_pclk,
                                  real offset_ns);
    bit [31:0] value;
    bit        refused;
    bit        dropped;
    longint    releases_before;
    longint    tokens_before;
    fork
      apb_access(write, address, 32'h0, value, refused, dropped);
      begin
        wait (apb_phase != 0);
        repeat (wait_pclk) @(posedge pclk);
        #(offset_ns);
        presetn = 1'b0;
      end
    join
    releases_before = releases_taken;
    tokens_before = tokens_accepted;
    $display("apb_reset: %s of %s %s, presetn low for %0d pclk cycles",
             write ? "write" : "read", register_name(address), dropped ? "dropped" : "ended", low_pclk);
    if (!dropped && !refused && !write && address == REG_ID && value != ID_VALUE)
      fail("ID read wrong around an APB reset");
    repeat (low_pclk) @(posedge pclk);
    #(1.0);
    fork
      apb_access(0, REG_ID, 0, value, refused, dropped);
      begin
        #(0.5);
        presetn = 1'b1;
      end
    join
    if (dropped || refused || value != ID_VALUE)
      fail($sformatf("first access after presetn rose: pslverr %0d, data 0x%08h", refused, value));
    if (releases_taken == releases_before && tokens_accepted == tokens_before)
      warn("no core activity seen across the APB reset");
    $display("apb_reset: %0d releases and %0d tokens during the APB reset",
             releases_taken - releases_before, tokens_accepted - tokens_before);
    check_counter_live(REG_REL_COUNT, 1);
    check_counter_live(REG_CMP_COUNT, 0);
  endtask

  task automatic test_apb_reset();
    bit [11:0] addresses [4] = '{REG_CMP_COUNT, REG_ID, REG_REL_COUNT, REG_STATUS};
    count_min = 1;
    count_max = 6;
    bitmap_percent = 25;
    token_gap_percent = 10;
    release_mode = READY_RANDOM;
    release_percent = 80;
    requests_enabled = 1;
    foreach (last_counter_read[i]) last_counter_read[i] = 0;
    wait_edges(300);
    for (int trial = 0; trial < 10; trial++) begin
      apb_reset_during(trial == 5, trial == 5 ? REG_ERR_FLAGS : addresses[trial % 4],
                       trial < 6 ? trial % 4 : 5 + trial % 3, 1 + trial % 5, 0.5 + 1.1 * trial);
      wait_edges(rng.range(50, 200));
    end
    // Drop INJECT writes by presetn. The core made such a write whole or not at all.
    $display("apb_reset: INJECT writes dropped right after their setup edge");
    requests_enabled = 0;
    release_mode = READY_ALWAYS;
    wait_quiet();
    for (int trial = 0; trial < 8; trial++) begin
      bit [31:0] value;
      bit        refused;
      bit        dropped;
      bit [1:0]  written = 1 + trial % 3;
      fork
        apb_access(1, REG_INJECT, written, value, refused, dropped);
        begin
          wait (apb_phase == 2);
          #(0.3 + 3.7 * trial);
          presetn = 1'b0;
        end
      join
      repeat (2) @(posedge pclk);
      #(1.0);
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
      read_register(REG_INJECT, value, refused);
      $display("apb_reset: write of %0d to INJECT %s, INJECT then reads %0d", written,
               dropped ? "dropped" : "ended", value);
      if (refused || (value != 0 && value != written))
        fail($sformatf("INJECT reads %0d after a dropped write of %0d", value, written));
      model.inject_child = value[0];
      model.inject_parent = value[1];
      write_register(REG_INJECT, 32'h0);
    end

    // A master may hold its access phase into presetn. The slave must keep apb_pready low from
    // the fourth low edge on, whatever the master drives, and serve the next access normally.
    $display("apb_reset: presetn low while the master holds an access phase");
    for (int trial = 0; trial < 4; trial++) begin
      bit [31:0] value;
      bit        refused;
      bit        dropped;
      fork
        apb_access(0, REG_ID, 0, value, refused, dropped);
        begin
          wait (apb_phase == 2);
          #(0.5 + 2.4 * trial);
          apb_hold_in_reset = 1;
          presetn = 1'b0;
          repeat (12) @(posedge pclk);
          apb_hold_in_reset = 0;
        end
      join
      repeat (2) @(posedge pclk);
      #(1.0);
      presetn = 1'b1;
      $display("apb_reset: access phase held through 12 pclk edges of presetn, read of ID %s",
               dropped ? "dropped" : "ended");
      check_register(REG_ID);
    end

    $display("apb_reset: presetn pulsed while idle");
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(2.0);
    presetn = 1'b1;
    requests_enabled = 0;
    release_mode = READY_ALWAYS;
    wait_quiet();
    check_all_registers();
  endtask

  // access the registers

  task automatic test_registers();
    bit [11:0] unmapped [10] = '{12'h024, 12'h028, 12'h030, 12'h03C, 12'h060, 12'h07C, 12'h080,
                                 12'h400, 12'h800, 12'hFFC};
    bit [11:0] read_only [6] = '{REG_ID, REG_STATUS, REG_CMP_COUNT, REG_REL_COUNT,
                                 REG_CHILD_COUNT, REG_POP_COUNT};
    bit [31:0] value;
    bit        refused;
    bit [15:0] bitmaps [$];
    int        parent;

    $display("registers: reset values");
    check_all_registers();
    read_register(REG_POP_COUNT, value, refused);
    if (refused || value != 0) fail($sformatf("POP_COUNT 0x%08h after reset", value));

    $display("registers: address bits 1 and 0 are ignored");
    for (int low = 1; low < 4; low++) check_register(REG_ID + low);
    check_register(REG_FREE_COUNT + 12'h01F);

    $display("registers: unmapped addresses");
    foreach (unmapped[i]) begin
      check_register(unmapped[i]);
      write_register(unmapped[i], 32'hFFFF_FFFF);
    end

    $display("registers: writes to read-only registers");
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF);
    for (int bank = 0; bank < BANKS; bank++) write_register(REG_FREE_COUNT + 4 * bank, 32'h0);
    check_all_registers();

    $display("registers: INJECT read and write");
    write_register(REG_INJECT, 32'hFFFF_FFFF);
    check_register(REG_INJECT);
    write_register(REG_INJECT, 32'h0000_0001);
    check_register(REG_INJECT);
    write_register(REG_INJECT, 32'h0000_0002);
    check_register(REG_INJECT);
    write_register(REG_INJECT, 32'h0);
    check_register(REG_INJECT);

    $display("registers: counters under traffic");
    count_min = 1;
    count_max = 5;
    bitmap_percent = 30;
    reserved_percent = 10;
    token_gap_percent = 20;
    release_mode = READY_RANDOM;
    release_percent = 70;
    requests_enabled = 1;
    wait_edges(300);
    foreach (last_counter_read[i]) last_counter_read[i] = 0;
    for (int i = 0; i < 18; i++) begin
      bit [11:0] counters [3] = '{REG_CMP_COUNT, REG_REL_COUNT, REG_CHILD_COUNT};
      check_counter_live(counters[i % 3], i % 3);
    end
    requests_enabled = 0;
    release_mode = READY_ALWAYS;
    wait_quiet();
    check_all_registers();

    $display("registers: FREE_COUNT with held children");
    for (int i = 0; i < 20; i++) begin
      bitmaps.delete();
      parent = pick_parent(-1);
      bitmaps.push_back(16'h1 << i % 16);
      bitmaps.push_back(16'h3 << i % 15);
      queue_parent(parent, bitmaps, 0, 50);
    end
    wait_quiet();
    check_free_counts();
    void'(release_held(8'hFF, HANDLES));
    wait_quiet();
    check_free_counts();

    $display("registers: ERR_FLAGS write-one-to-clear and ERR_COUNT read-to-clear");
    queue_empty_request();
    queue_empty_request();
    wait_quiet();
    send_token(4, 11'h7F3, edge_count + 4);
    wait_quiet();
    check_register(REG_ERR_FLAGS);
    write_register(REG_ERR_FLAGS, 32'h0000_0004);
    check_register(REG_ERR_FLAGS);
    write_register(REG_ERR_FLAGS, 32'hFFFF_FFFF);
    check_register(REG_ERR_FLAGS);
    check_register(REG_ERR_COUNT);
    check_register(REG_ERR_COUNT);

    $display("registers: ERR_COUNT and ERR_FLAGS read and cleared under a stream of errors");
    error_stream();

    $display("registers: child parity injection");
    inject_child_parity(1);
    $display("registers: parent parity injection");
    inject_parent_parity(-1, 1);
    check_all_registers();
  endtask

  // Send one empty request per cycle while ERR_COUNT is read and ERR_FLAGS cleared. Each
  // error must be counted by one read, and the flag must stay set after the clear.
  task automatic error_stream();
    bit [31:0] value;
    bit        refused;
    longint    counted = 0;
    int        reads = 0;
    int        made = model.err_total[ERR_EMPTY];
    for (int i = 0; i < 3000; i++) queue_empty_request();
    wait_edges(100);
    write_register(REG_ERR_FLAGS, 32'h100);
    while (request_q.size() > 200) begin
      read_register(REG_ERR_COUNT, value, refused);
      counted += value;
      reads++;
    end
    wait_quiet();
    read_register(REG_ERR_COUNT, value, refused);
    counted += value;
    made = model.err_total[ERR_EMPTY] - made;
    $display("registers: %0d empty requests, %0d errors counted over %0d reads", made, counted, reads + 1);
    if (counted != made) fail($sformatf("ERR_COUNT reads add up to %0d for %0d errors", counted, made));
    model.err_count = 0;
    model.err_flags[ERR_EMPTY] = 1;
    check_errors();
    write_register(REG_ERR_FLAGS, 32'h1FF);
  endtask

  // inject bad child parity
  task automatic inject_child_parity(bit thorough);
    bit [15:0] bitmaps [$];
    int        parent;
    int        earlier = model.err_total[ERR_CHILD_PARITY];
    write_register(REG_INJECT, 32'h1);
    if (thorough) check_register(REG_INJECT);
    parent = pick_parent(-1);
    bitmaps.push_back(16'h0840);
    queue_parent(parent, bitmaps, 1, 0);
    wait_quiet();
    if (model.err_total[ERR_CHILD_PARITY] != earlier + 2) fail("child parity errors not modelled");
    if (!model.parent_live[parent]) fail("parent with a bad child was released");
    if (thorough) begin
      check_register(REG_INJECT);
      check_errors();
      check_free_counts();
    end
  endtask

  // Make a child with bad parity and create children behind it until one lands in its bank.
  // Its tokens from ports 6 and 11 then reach the bank together or one edge apart, so that the
  // second one meets the first one's result, and a token from port 1 follows from the table.
  task automatic child_parity_pair(int distance);
    bit [15:0] bitmaps [$];
    int        parent;
    bit [10:0] child;
    longint    at;
    int        earlier = model.err_total[ERR_CHILD_PARITY];
    write_register(REG_INJECT, 32'h1);
    parent = pick_parent(-1);
    bitmaps.push_back(16'h0840);
    queue_parent(parent, bitmaps, 0, 0);
    wait_children(parent, 1);
    child = children_of[parent][0];
    for (int tries = 0; tries < 8; tries++) begin
      int other = pick_parent(-1);
      bit landed = 0;
      bitmaps.delete();
      bitmaps.push_back(16'h1 << rng.below(PORTS));
      bitmaps.push_back(16'h1 << rng.below(PORTS));
      queue_parent(other, bitmaps, 1, 100);
      wait_children(other, 2);
      foreach (children_of[other][c]) if (children_of[other][c][2:0] == child[2:0]) landed = 1;
      if (landed) break;
    end
    wait_quiet();
    at = edge_count + 4;
    send_token(6, child, at);
    send_token(11, child, at + distance);
    send_token(1, child, at + 4);
    wait_quiet();
    forget_held(child);
    if (model.err_total[ERR_CHILD_PARITY] != earlier + 3) fail("child parity errors not modelled");
    if (!model.parent_live[parent]) fail("parent with a bad child was released");
  endtask

  // inject bad parent parity
  task automatic inject_parent_parity(int bank, bit thorough, int half = -1);
    bit [15:0] bitmaps [$];
    int        parent;
    int        earlier = model.err_total[ERR_PARENT_PARITY];
    write_register(REG_INJECT, 32'h2);
    parent = pick_parent(bank, half);
    bitmaps.push_back(16'h0003);
    bitmaps.push_back(16'h0100);
    queue_parent(parent, bitmaps, 1, 100);
    wait_quiet();
    if (model.err_total[ERR_PARENT_PARITY] != earlier + 2) fail("parent parity errors not modelled");
    if (thorough) begin
      check_register(REG_INJECT);
      check_errors();
    end
  endtask

  // provoke errors

  // stall the block with rel_ready low
  task automatic errors_stall();
    longint start;
    longint quiet_credit;
    release_mode = READY_HELD_LOW;
    for (int i = 0; i < 200; i++) begin
      bit [15:0] bitmaps [$];
      int        parent = pick_parent(0);
      bitmaps.push_back(16'hFFFF);
      queue_parent(parent, bitmaps, 1, 0);
    end
    start = edge_count;
    quiet_credit = edge_count;
    while (edge_count - quiet_credit < 200) begin
      @(cycle_done);
      if (last_credit_edge > quiet_credit) quiet_credit = last_credit_edge;
      if (request_q.size() != 0 || presenting) quiet_credit = edge_count;
      if (edge_count - start > 20000) begin
        fail("the block never stalled");
        dump_state();
        return;
      end
    end
    for (int port = 0; port < PORTS; port++)
      if (model.credits_held[port] != 0)
        fail($sformatf("port %0d still holds %0d credits in the stall", port,
                       model.credits_held[port]));
    $display("errors: stalled at edge %0d with %0d releases due", edge_count, model.releases_due);
  endtask

  task automatic test_errors();
    bit [15:0] bitmaps [$];
    int        parent;
    bit [10:0] child;
    longint    at;
    request_t  orphan;

    $display("errors: stall the block with rel_ready low");
    errors_stall();

    $display("errors: credit overrun on one port");
    send_raw(0, token_word(owed_q[0].size() != 0 ? owed_q[0][0].handle : 11'h0, 0),
             edge_count + 4, 1);
    wait_edges(60);
    check_errors();

    $display("errors: credit overruns on three ports in one cycle");
    at = edge_count + 4;
    send_raw(1, token_word(11'h001, 1), at, 1);
    send_raw(5, token_word(11'h005, 5), at, 1);
    send_raw(9, token_word(11'h009, 9), at, 1);
    wait_edges(60);
    check_errors();
    write_register(REG_ERR_FLAGS, 32'h2);
    check_errors();

    $display("errors: ERR_COUNT held at 0xFFFF");
    at = edge_count + 4;
    for (int cycle = 0; cycle < 4200; cycle++)
      for (int port = 0; port < PORTS; port++)
        send_raw(port, token_word(rng.below(HANDLES), port), at + cycle, 1);
    wait_edges(4300);
    check_errors();
    check_errors();

    $display("errors: release the stall");
    release_mode = READY_ALWAYS;
    wait_quiet();
    check_credits_home();
    check_errors();

    $display("errors: token with bad parity, then with a wrong port field");
    parent = pick_parent(-1);
    bitmaps.delete();
    bitmaps.push_back(16'h0088);
    queue_parent(parent, bitmaps, 0, 0);
    wait_children(parent, 1);
    child = children_of[parent][0];
    send_raw(3, token_word(child, 3) ^ 32'h8000_0000, edge_count + 4, 0);
    wait_quiet();
    check_credits_home();
    check_errors();
    send_raw(7, token_word(child, 3), edge_count + 4, 0);
    send_raw(3, token_word(child, 5), edge_count + 6, 0);
    wait_quiet();
    check_credits_home();
    check_errors();
    send_token(3, child, edge_count + 4);
    send_token(7, child, edge_count + 4);
    wait_released(parent);

    $display("errors: tokens with reserved bits set are taken");
    parent = pick_parent(-1);
    bitmaps.delete();
    bitmaps.push_back(16'h1010);
    queue_parent(parent, bitmaps, 0, 0);
    wait_children(parent, 1);
    begin
      bit [31:0] word = token_word(children_of[parent][0], 4);
      word[30:15] = 16'hA5C3;
      word[31] = ^word[30:0];
      send_raw(4, word, edge_count + 4, 0);
      word = token_word(children_of[parent][0], 12);
      word[30:15] = 16'hFFFF;
      word[31] = ^word[30:0];
      send_raw(12, word, edge_count + 6, 0);
    end
    wait_released(parent);
    wait_quiet();
    check_errors();

    // Two ports that send together leave two tokens queued for each, which the group reads at
    // once, so it reports one format error and holds the other.
    $display("errors: bursts of tokens with bad parity on two ports of each group");
    for (int group = 0; group < 4; group++) begin
      at = edge_count + 4;
      for (int n = 0; n < 9; n++)
        for (int port = 4 * group + 1; port < 4 * group + 3; port++)
          send_raw(port, token_word(rng.below(HANDLES), port) ^ 32'h8000_0000, at + n, 0);
      wait_quiet();
      check_credits_home();
      check_errors();
    end

    $display("errors: token to a child that is not live");
    wait_quiet();
    send_token(6, child, edge_count + 4);
    for (int h = 0; h < HANDLES; h += 97)
      if (!model.child_live[h]) begin
        send_token(h % PORTS, h, edge_count + 6);
        break;
      end
    wait_quiet();
    check_errors();

    $display("errors: duplicate token, the release carries the error bit");
    parent = pick_parent(-1);
    bitmaps.delete();
    bitmaps.push_back(16'h0210);
    bitmaps.push_back(16'h0001);
    queue_parent(parent, bitmaps, 0, 100);
    wait_children(parent, 2);
    child = children_of[parent][0];
    send_token(4, child, edge_count + 4);
    send_token(4, child, edge_count + 20);
    wait_edges(40);
    send_token(9, child, edge_count + 4);
    send_token(0, children_of[parent][1], edge_count + 8);
    wait_released(parent);
    if (!model.release_data[parent][26]) fail("model release lacks the error bit");
    wait_quiet();
    check_errors();

    $display("errors: child parity in both word halves of every child bank");
    for (int tries = 0; tries < 96; tries++) begin
      bit [15:0] places = 0;
      for (int h = 0; h < HANDLES; h++) if (model.child_bad[h]) places[h % 16] = 1;
      if (places == 16'hFFFF) break;
      if (tries == 0) inject_child_parity(1);
      else child_parity_pair(tries % 2);
    end
    for (int place = 0; place < 16; place++) begin
      bit found = 0;
      for (int h = place; h < HANDLES; h += 16) if (model.child_bad[h]) found = 1;
      if (!found)
        warn($sformatf("no child with bad parity landed in bank %0d, word half %0d", place % 8,
                       place / 8));
    end
    check_errors();
    check_free_counts();

    $display("errors: parent not valid");
    parent = pick_parent(-1);
    orphan.data = request_word(parent, 6'd0, 3'd1, 12'h0F0, 16'h0, 16'h0400);
    orphan.complete = 1;
    request_q.push_back(orphan);
    wait_quiet();
    check_errors();

    $display("errors: parent parity in both word halves of every parent bank");
    for (int bank = 0; bank < BANKS; bank++)
      for (int half = 0; half < 2; half++) inject_parent_parity(bank, bank == 0 && half == 0, half);
    check_errors();

    $display("errors: empty requests");
    for (int i = 0; i < 3; i++) queue_empty_request();
    wait_quiet();
    check_errors();
    check_free_counts();
    $display("errors: count zero (error 6) cannot be reached from the ports and is not provoked");
    for (int kind = 0; kind < ERROR_KINDS; kind++)
      $display("errors: %0d x %s", model.err_total[kind], error_name(kind));
  endtask

endmodule
