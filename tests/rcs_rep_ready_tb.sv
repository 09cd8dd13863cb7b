// Request readiness under full load

`timescale 1ns/1ps

module rcs_rep_ready_tb;

  localparam int PORTS = 16;
  localparam int HANDLES = 2048;
  localparam int CREDITS = 4;
  localparam int LIVE_TARGET = 1100;
  localparam int WARM_EDGES = 3000;
  localparam int WINDOW_EDGES = 100_000;
  localparam int BLOCK_EDGES = 1000;
  localparam int BLOCK_MIN_RELEASES = 250;
  localparam int BLOCK_MIN_CHILDREN = 250;
  localparam int RUN_TIMEOUT_EDGES = 1000;
  localparam int DRAIN_TIMEOUT_EDGES = 20_000;
  localparam int PRINT_LIMIT = 50;

  // ports of the block
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  cmp_valid = '0;
  logic [511:0] cmp_token = '0;
  wire  [15:0]  cmp_credit;
  logic         rep_valid = 1'b0;
  logic [63:0]  rep_data = '0;
  wire          rep_ready;
  wire  [23:0]  rep_handles;
  wire          rel_valid;
  wire  [27:0]  rel_data;
  logic         rel_ready = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

  rcs dut (.*);

  always #5 pclk = ~pclk;

  typedef struct {
    int        due;
    bit [15:0] bitmap0;
    bit [15:0] bitmap1;
    int        parent;
  } request_t;

  int unsigned     seed = 1;
  real             period_ns = 1.111;
  longint unsigned rng_state;

  // phases of the run
  bit started = 1'b0;
  bit running = 1'b0;
  bit requests_on = 1'b0;
  bit done = 1'b0;
  int edge_count = 0;
  int running_edge = 0;
  int failures = 0;

  // sender state: credits, requests in flight and the request on the port
  int       credits [PORTS];
  request_t inflight [$];
  request_t pending;
  bit       pending_valid = 1'b0;

  // scoreboard of children: bits still owed, and per port the children that owe it a token; a
  // child owes tokens from the edge at which its request is accepted until its last token is sent
  bit [15:0] child_owed [HANDLES];
  int        child_parent [HANDLES];
  bit        child_owing [HANDLES];
  int        port_list [PORTS][HANDLES];
  int        port_len [PORTS];
  int        owing_children = 0;

  // scoreboard of parents: children in all, children still owing tokens, head pointer, queue and
  // free pool; the children of a parent whose release has not been taken are held, and ingress
  // keeps the held children near LIVE_TARGET
  bit        parent_live [HANDLES];
  int        parent_count [HANDLES];
  int        parent_unfinished [HANDLES];
  bit [11:0] parent_head [HANDLES];
  bit [2:0]  parent_queue [HANDLES];
  int        parent_free [HANDLES];
  int        parent_free_len = 0;
  int        live_parents = 0;
  int        held_children = 0;

  // counts over the run and the window
  longint tokens_sent = 0;
  longint children_created = 0;
  longint releases_taken = 0;
  longint window_tokens = 0;
  longint window_children = 0;
  longint window_releases = 0;
  longint window_held_sum = 0;
  int     ready_low = 0;
  int     block_releases = 0;
  int     block_children = 0;
  int     block_min_releases = -1;
  int     drain_start = 0;

  // Count a failure and print the first ones.
  function automatic void fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT) $display("FAIL edge %0d: %s", edge_count, message);
    if (failures == PRINT_LIMIT) $display("further failures are counted only");
  endfunction

  // Tell whether an edge is in the sampled window.
  function automatic bit in_window(int at);
    return running && at - running_edge > WARM_EDGES && at - running_edge <= WARM_EDGES + WINDOW_EDGES;
  endfunction

  // Draw the next pseudo-random number (splitmix64).
  function automatic longint unsigned next_random();
    longint unsigned z;
    rng_state += 64'h9e3779b97f4a7c15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // Draw a number from 0 to n - 1.
  function automatic int below(int n);
    return int'(next_random() % longint'(n));
  endfunction

  // Draw a bitmap with four distinct ports set.
  function automatic bit [15:0] four_ports();
    bit [15:0] bitmap = '0;
    int        set = 0;
    while (set < 4) begin
      int port = below(PORTS);
      if (!bitmap[port]) begin
        bitmap[port] = 1'b1;
        set++;
      end
    end
    return bitmap;
  endfunction

  // Build a request for a new parent with one or two children.
  task automatic build_request();
    int        slot = below(parent_free_len);
    int        parent = parent_free[slot];
    bit [15:0] bitmap0 = '0;
    bit [15:0] bitmap1 = '0;
    int        count;
    bit [11:0] head = 12'(next_random());
    bit [2:0]  queue = 3'(next_random());
    parent_free[slot] = parent_free[parent_free_len - 1];
    parent_free_len--;
    if (below(2) == 0) begin
      bitmap0 = four_ports();
      bitmap1 = four_ports();
      count = 2;
    end else if (below(2) == 0) begin
      bitmap0 = four_ports();
      count = 1;
    end else begin
      bitmap1 = four_ports();
      count = 1;
    end
    parent_live[parent] = 1'b1;
    parent_unfinished[parent] = count;
    parent_count[parent] = count;
    parent_head[parent] = head;
    parent_queue[parent] = queue;
    live_parents++;
    pending.bitmap0 = bitmap0;
    pending.bitmap1 = bitmap1;
    pending.parent = parent;
    pending_valid = 1'b1;
    rep_data <= {11'(parent), 6'(count), queue, head, bitmap1, bitmap0};
    rep_valid <= 1'b1;
  endtask

  // Enter a child whose handle came back, and the ports that owe it tokens.
  function automatic void add_child(int handle, bit [15:0] bitmap, int parent);
    if (child_owing[handle]) begin
      fail($sformatf("child handle 0x%03h returned while its child still owes bitmap %04h",
                     handle, child_owed[handle]));
    end
    child_owed[handle] = bitmap;
    child_parent[handle] = parent;
    child_owing[handle] = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (bitmap[port]) begin
        port_list[port][port_len[port]] = handle;
        port_len[port]++;
      end
    end
    children_created++;
    block_children++;
    if (in_window(edge_count)) window_children++;
  endfunction

  // Check the handles of the request accepted two edges before.
  function automatic void take_handles();
    bit        valid0 = rep_handles[11];
    bit        valid1 = rep_handles[23];
    int        handle0 = int'(rep_handles[10:0]);
    int        handle1 = int'(rep_handles[22:12]);
    request_t  request;
    if ($isunknown(rep_handles)) begin
      fail($sformatf("rep_handles unknown: %h", rep_handles));
      if (inflight.size() != 0 && inflight[0].due == edge_count) void'(inflight.pop_front());
      return;
    end
    if (inflight.size() == 0 || inflight[0].due != edge_count) begin
      if (rep_handles != '0) fail($sformatf("rep_handles %06h with no request due", rep_handles));
      return;
    end
    request = inflight.pop_front();
    if (valid0 != (request.bitmap0 != '0) || valid1 != (request.bitmap1 != '0)) begin
      fail($sformatf("rep_handles %06h for bitmaps %04h %04h of parent 0x%03h", rep_handles,
                     request.bitmap0, request.bitmap1, request.parent));
    end
    if ((!valid0 && handle0 != 0) || (!valid1 && handle1 != 0)) begin
      fail($sformatf("rep_handles %06h: a handle without its valid bit is not zero", rep_handles));
    end
    if (valid0 && valid1 && handle0[2:0] == handle1[2:0]) begin
      fail($sformatf("rep_handles %06h: both children in bank %0d", rep_handles, handle0[2:0]));
    end
    if (valid0 && request.bitmap0 != '0) add_child(handle0, request.bitmap0, request.parent);
    if (valid1 && request.bitmap1 != '0) add_child(handle1, request.bitmap1, request.parent);
  endfunction

  // Check a release that the buffer manager takes at this edge.
  function automatic void take_release();
    int parent = int'(rel_data[25:15]);
    if ($isunknown(rel_data)) begin
      fail($sformatf("rel_data unknown: %h", rel_data));
      return;
    end
    if (^rel_data != 1'b0) fail($sformatf("release %07h has bad parity", rel_data));
    if (rel_data[26]) fail($sformatf("release %07h carries the error bit", rel_data));
    if (!parent_live[parent]) begin
      fail($sformatf("release %07h names parent 0x%03h, which is not live", rel_data, parent));
      return;
    end
    if (parent_unfinished[parent] != 0) begin
      fail($sformatf("release of parent 0x%03h with %0d children still owed tokens", parent,
                     parent_unfinished[parent]));
    end
    if (rel_data[11:0] != parent_head[parent] || rel_data[14:12] != parent_queue[parent]) begin
      fail($sformatf("release %07h of parent 0x%03h, head %03h and queue %0d sent", rel_data, parent,
                     parent_head[parent], parent_queue[parent]));
    end
    parent_live[parent] = 1'b0;
    parent_free[parent_free_len] = parent;
    parent_free_len++;
    live_parents--;
    held_children -= parent_count[parent];
    releases_taken++;
    block_releases++;
    if (in_window(edge_count)) window_releases++;
  endfunction

  // Pick the tokens of the next cycle, one per port that holds a credit and owes one.
  task automatic send_tokens();
    bit [15:0]  valid = '0;
    bit [511:0] tokens = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (credits[port] > 0 && port_len[port] > 0) begin
        int        slot = below(port_len[port]);
        int        handle = port_list[port][slot];
        bit [31:0] token;
        port_len[port]--;
        port_list[port][slot] = port_list[port][port_len[port]];
        child_owed[handle][port] = 1'b0;
        if (child_owed[handle] == '0) begin
          child_owing[handle] = 1'b0;
          owing_children--;
          parent_unfinished[child_parent[handle]]--;
        end
        token = {1'b0, 16'h0, 4'(port), 11'(handle)};
        token[31] = ^token[30:0];
        valid[port] = 1'b1;
        tokens[32 * port +: 32] = token;
        tokens_sent++;
        if (in_window(edge_count + 1)) window_tokens++;
      end
    end
    cmp_valid <= valid;
    cmp_token <= tokens;
  endtask

  // Run the ports at every edge once the reset has been released.
  always @(posedge clk) begin
    if (started) begin
      int since;
      edge_count++;

      // Count the credits: the token of this cycle takes one, cmp_credit returns one.
      for (int port = 0; port < PORTS; port++) begin
        credits[port] += int'(cmp_credit[port] === 1'b1) - int'(cmp_valid[port]);
        if (credits[port] > CREDITS) begin
          fail($sformatf("port %0d holds %0d credits", port, credits[port]));
          credits[port] = CREDITS;
        end
      end
      if ($isunknown(cmp_credit)) fail($sformatf("cmp_credit unknown: %h", cmp_credit));

      // Wait for the table sweep to end, shown by rep_ready rising.
      if (!running && rep_ready === 1'b1) begin
        running = 1'b1;
        running_edge = edge_count;
        requests_on = 1'b1;
        $display("running from edge %0d", edge_count);
      end
      since = running ? edge_count - running_edge : 0;

      // Take the request if it is accepted at this edge.
      if (rep_valid && rep_ready === 1'b1) begin
        pending.due = edge_count + 2;
        inflight.push_back(pending);
        owing_children += int'(pending.bitmap0 != '0) + int'(pending.bitmap1 != '0);
        held_children += int'(pending.bitmap0 != '0) + int'(pending.bitmap1 != '0);
        pending_valid = 1'b0;
      end

      take_handles();
      if (rel_valid === 1'b1 && rel_ready) take_release();
      else if (rel_valid !== 1'b0) fail($sformatf("rel_valid is %b", rel_valid));

      // Sample rep_ready in the window.
      if (in_window(edge_count)) begin
        window_held_sum += longint'(held_children);
        if (rep_ready !== 1'b1) begin
          ready_low++;
          $display("rep_ready low at edge %0d (edge %0d of the window), %0d children held", edge_count,
                   since - WARM_EDGES, held_children);
        end
        if ((since - WARM_EDGES) % BLOCK_EDGES == 0) begin
          if (block_releases < BLOCK_MIN_RELEASES || block_children < BLOCK_MIN_CHILDREN) begin
            fail($sformatf("%0d releases and %0d children created in the %0d edges up to this one",
                           block_releases, block_children, BLOCK_EDGES));
          end
          if (block_min_releases < 0 || block_releases < block_min_releases) begin
            block_min_releases = block_releases;
          end
        end
        if ((since - WARM_EDGES) % 20_000 == 0) begin
          $display("window edge %0d: %0d held, %0d owing, %0d parents, %0d created, %0d released, %0d low",
                   since - WARM_EDGES, held_children, owing_children, live_parents, window_children,
                   window_releases, ready_low);
        end
      end
      if (running && since % BLOCK_EDGES == 0) begin
        block_releases = 0;
        block_children = 0;
      end
      if (!running && edge_count > RUN_TIMEOUT_EDGES && !done) begin
        fail($sformatf("rep_ready did not rise within %0d edges of the reset", RUN_TIMEOUT_EDGES));
        done = 1'b1;
      end

      // Stop the requests after the window and drain every child.
      if (running && since == WARM_EDGES + WINDOW_EDGES) begin
        requests_on = 1'b0;
        drain_start = edge_count;
      end
      if (drain_start != 0 && !done && !pending_valid) begin
        bit full;
        full = 1'b1;
        for (int port = 0; port < PORTS; port++) full &= credits[port] == CREDITS;
        if (owing_children == 0 && live_parents == 0 && inflight.size() == 0 && full) begin
          $display("drained in %0d edges", edge_count - drain_start);
          done = 1'b1;
        end else if (edge_count - drain_start > DRAIN_TIMEOUT_EDGES) begin
          fail($sformatf("not drained after %0d edges: %0d children owing tokens, %0d parents live",
                         DRAIN_TIMEOUT_EDGES, owing_children, live_parents));
          done = 1'b1;
        end
      end

      // Drive the tokens and the request of the next cycle.
      send_tokens();
      if (!pending_valid) begin
        if (requests_on && held_children < LIVE_TARGET && parent_free_len > 0) build_request();
        else begin
          rep_valid <= 1'b0;
          rep_data <= '0;
        end
      end
    end
  end

  initial begin
    real limit_ns;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 64'(seed) * 64'h2545f4914f6cdd1d + 64'h1234_5678;
    limit_ns = (RUN_TIMEOUT_EDGES + WARM_EDGES + WINDOW_EDGES + DRAIN_TIMEOUT_EDGES + 5000) * period_ns
               + 1000.0;
    $display("rep_ready under load: seed %0d, clk period %0.4f ns, %0d edges of warm-up, %0d sampled",
             seed, period_ns, WARM_EDGES, WINDOW_EDGES);

    // Start the core clock and the watchdog.
    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(limit_ns);
        $display("BENCH FAIL: watchdog at %0.1f ns, edge %0d", limit_ns, edge_count);
        $error("watchdog expired");
        $finish;
      end
    join_none

    // Fill the pools: every parent handle free, no child owed.
    for (int handle = 0; handle < HANDLES; handle++) begin
      parent_free[handle] = handle;
      parent_live[handle] = 1'b0;
      child_owing[handle] = 1'b0;
      child_owed[handle] = '0;
    end
    parent_free_len = HANDLES;
    for (int port = 0; port < PORTS; port++) begin
      credits[port] = 0;
      port_len[port] = 0;
    end

    // Hold both resets, then release them between edges.
    repeat (3) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // Run until the window has been sampled and the block has drained.
    wait (done);
    repeat (2) @(posedge clk);

    // Report the window.
    $display("window: %0d edges, %0d tokens, %0d children created, %0d releases, %0.1f held on average",
             WINDOW_EDGES, window_tokens, window_children, window_releases,
             real'(window_held_sum) / real'(WINDOW_EDGES));
    $display("window: fewest releases in %0d edges %0d", BLOCK_EDGES, block_min_releases);
    $display("run: %0d tokens, %0d children created, %0d releases", tokens_sent, children_created,
             releases_taken);
    $display("rep_ready low at %0d of %0d sampled edges", ready_low, WINDOW_EDGES);
    if (ready_low != 0) begin
      failures++;
      $display("FAIL rep_ready low at %0d sampled edges", ready_low);
    end
    if (window_releases == 0) begin
      failures++;
      $display("FAIL no release in the window");
    end
    if (failures != 0) begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("%0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
