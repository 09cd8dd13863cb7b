// Counted events into a core reset

`timescale 1ns/1ps

module rcs_reset_events_tb;

  localparam int PORTS = 16;
  localparam int HANDLES = 2048;
  localparam int CREDITS = 4;
  localparam int TRIALS = 4;
  localparam int ENTRY_EDGES = 8;
  localparam int HISTORY = 64;
  localparam int DOWN_EDGES = 3;
  localparam int HOME_TIMEOUT_EDGES = 4000;
  localparam int DRAIN_EDGES = 400;
  localparam int STATUS_POLLS = 40;
  localparam int APB_TIMEOUT_PCLK = 50;
  localparam real PCLK_PERIOD = 10.0;
  localparam int FILL_CHILDREN = 1900;
  localparam int PRINT_LIMIT = 50;

  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_INJECT = 12'h008;
  localparam bit [11:0] REG_ERR_FLAGS = 12'h00C;
  localparam bit [11:0] REG_ERR_COUNT = 12'h010;
  localparam bit [11:0] REG_CMP_COUNT = 12'h014;
  localparam bit [11:0] REG_REL_COUNT = 12'h018;
  localparam bit [11:0] REG_CHILD_COUNT = 12'h01C;
  localparam bit [11:0] REG_POP_COUNT = 12'h020;
  localparam bit [11:0] REG_ERR_FIRST = 12'h024;

  // kinds of trial, each a stream of one counted event
  typedef enum int {
    K_OVERRUN, K_FORMAT, K_CHILD_INVALID, K_PORT_CLEAR, K_CHILD_PARITY, K_PARENT_INVALID, K_PARENT_PARITY,
    K_EMPTY, K_TRAFFIC, K_RELEASE, K_FREE_LIST
  } kind_t;
  localparam int KINDS = 11;

  // request and token stimulus
  typedef enum int {R_NONE, R_NEW, R_ADD, R_BARE, R_EMPTY} req_mode_t;
  typedef enum int {T_NONE, T_OWED, T_FLOOD, T_BAD_FORMAT, T_NOT_LIVE, T_TARGET} tok_mode_t;
  // use of a request's returned handles
  typedef enum int {H_OWED, H_TARGET, H_NONE} purpose_t;

  typedef struct {
    longint    due;
    bit [15:0] bitmap0;
    bit [15:0] bitmap1;
    int        parent;
    int        count;
    purpose_t  purpose;
  } request_t;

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

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  int unsigned     seed = 1;
  real             period_ns = 1.111;
  bit              err_first = 1'b0;
  longint unsigned rng_state;
  int              failures = 0;
  longint          edge_count = 0;

  // stimulus settings
  req_mode_t req_mode = R_NONE;
  tok_mode_t tok_mode = T_NONE;
  purpose_t  req_purpose = H_OWED;
  int        req_children = 2;
  int        req_budget = 0;
  int        live_cap = 600;
  bit [15:0] bitmap_ports = 16'hFFFF;
  bit [15:0] tok_ports = 16'hFFFF;
  bit        hold_releases = 1'b0;
  bit        hold_entry = 1'b0;
  int        add_parents [$];

  // sender state
  int        credits [PORTS];
  bit        reset_seen = 1'b0;
  bit        late_stop = 1'b0;
  bit        entry_due = 1'b0;
  longint    low_edge = 0;
  int        down_edges = 0;
  request_t  inflight [$];
  request_t  pending;
  bit        pending_valid = 1'b0;

  // children owing tokens, and targets for tokens that clear no bit
  bit [15:0] child_owed [HANDLES];
  int        child_parent [HANDLES];
  bit        child_owing [HANDLES];
  int        port_list [PORTS][HANDLES];
  int        port_len [PORTS];
  int        owing_children = 0;
  int        live_children = 0;
  int        targets [$];

  // parents awaiting release, and free parent handles
  bit        parent_live [HANDLES];
  int        parent_unfinished [HANDLES];
  int        parent_pool [$];
  int        live_parents = 0;

  // counts since the last reset
  int n_requests = 0;
  int n_empty = 0;
  int n_children = 0;
  int n_bits = 0;
  int n_completed = 0;
  int n_releases = 0;
  int n_format = 0;
  int n_not_live = 0;
  int n_target = 0;
  int n_overrun = 0;

  // port events of the last HISTORY edges
  int     h_requests [HISTORY];
  int     h_tokens [HISTORY];
  int     h_bits [HISTORY];
  int     h_completed [HISTORY];
  int     h_releases [HISTORY];
  int     h_overruns [HISTORY];
  int     h_waiting [HISTORY];
  longint entry_edge = 0;

  // token on each port in the current cycle
  typedef enum int {S_NONE, S_BIT, S_LAST, S_FLOOD, S_FORMAT, S_NOT_LIVE, S_TARGET} sent_t;
  sent_t sent [PORTS];

  function automatic void fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT) $display("FAIL edge %0d: %s", edge_count, message);
    if (failures == PRINT_LIMIT) $display("further failures are counted only");
  endfunction

  // draw a number, splitmix64
  function automatic longint unsigned next_random();
    longint unsigned z;
    rng_state += 64'h9e3779b97f4a7c15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int below(int n);
    return int'(next_random() % longint'(n));
  endfunction

  // build a good token
  function automatic bit [31:0] token_word(int port, int handle);
    bit [31:0] token = {1'b0, 16'h0, 4'(port), 11'(handle)};
    token[31] = ^token[30:0];
    return token;
  endfunction

  // draw a bitmap of one or two ports
  function automatic bit [15:0] draw_bitmap();
    bit [15:0] bitmap = '0;
    int        want = 1 + below(2);
    int        tries = 0;
    while ($countones(bitmap) < want && tries < 64) begin
      int port = below(PORTS);
      if (bitmap_ports[port]) bitmap[port] = 1'b1;
      tries++;
    end
    if (bitmap == '0) bitmap = bitmap_ports & -bitmap_ports;
    return bitmap;
  endfunction

  function automatic bit credits_home();
    for (int port = 0; port < PORTS; port++) if (credits[port] != CREDITS) return 1'b0;
    return 1'b1;
  endfunction

  // forget everything, as the neighbours do in a core reset
  function automatic void forget_all();
    for (int handle = 0; handle < HANDLES; handle++) begin
      child_owed[handle] = '0;
      child_owing[handle] = 1'b0;
      parent_live[handle] = 1'b0;
      parent_unfinished[handle] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      port_len[port] = 0;
      credits[port] = 0;
      sent[port] = S_NONE;
    end
    parent_pool.delete();
    for (int handle = 24; handle < HANDLES; handle++) parent_pool.push_back(handle);
    inflight.delete();
    targets.delete();
    pending_valid = 1'b0;
    owing_children = 0;
    live_children = 0;
    live_parents = 0;
    n_requests = 0;
    n_empty = 0;
    n_children = 0;
    n_bits = 0;
    n_completed = 0;
    n_releases = 0;
    n_format = 0;
    n_not_live = 0;
    n_target = 0;
    n_overrun = 0;
  endfunction

  // enter a returned child
  function automatic void add_child(int handle, bit [15:0] bitmap, int parent, purpose_t purpose);
    n_children++;
    live_children++;
    if (purpose == H_TARGET) begin
      targets.push_back(handle);
      return;
    end
    if (child_owing[handle]) fail($sformatf("child handle 0x%03h returned while its child is live", handle));
    child_owed[handle] = bitmap;
    child_parent[handle] = parent;
    child_owing[handle] = 1'b1;
    owing_children++;
    for (int port = 0; port < PORTS; port++) begin
      if (bitmap[port]) begin
        port_list[port][port_len[port]] = handle;
        port_len[port]++;
      end
    end
  endfunction

  // take the handles of the request two edges back
  function automatic void take_handles();
    request_t request;
    if (inflight.size() == 0 || inflight[0].due != edge_count) begin
      if (rep_handles !== '0) fail($sformatf("rep_handles %06h with no request due", rep_handles));
      return;
    end
    request = inflight.pop_front();
    if ($isunknown(rep_handles)) begin
      fail($sformatf("rep_handles unknown: %h", rep_handles));
      return;
    end
    if (rep_handles[11] != (request.bitmap0 != '0) || rep_handles[23] != (request.bitmap1 != '0)) begin
      fail($sformatf("rep_handles %06h for bitmaps %04h %04h", rep_handles, request.bitmap0, request.bitmap1));
      return;
    end
    if (rep_handles[11]) add_child(int'(rep_handles[10:0]), request.bitmap0, request.parent, request.purpose);
    if (rep_handles[23]) add_child(int'(rep_handles[22:12]), request.bitmap1, request.parent, request.purpose);
  endfunction

  // take a release
  function automatic void take_release();
    int parent = int'(rel_data[25:15]);
    if ($isunknown(rel_data)) begin
      fail($sformatf("rel_data unknown: %h", rel_data));
      return;
    end
    if (!parent_live[parent] || parent_unfinished[parent] != 0) begin
      fail($sformatf("release %07h of parent 0x%03h, which has no release due (live %0b, %0d children owe tokens)",
                     rel_data, parent, parent_live[parent], parent_unfinished[parent]));
      return;
    end
    parent_live[parent] = 1'b0;
    parent_pool.push_back(parent);
    live_parents--;
    n_releases++;
  endfunction

  // build the next request
  task automatic build_request();
    bit [15:0] bitmap0 = '0;
    bit [15:0] bitmap1 = '0;
    int        parent;
    int        count = 0;
    if (req_mode == R_EMPTY) begin
      parent = below(HANDLES);
    end else if (req_mode == R_BARE) begin
      parent = add_parents.pop_front();
      count = 1;
    end else if (req_mode == R_ADD) begin
      parent = add_parents[below(add_parents.size())];
    end else begin
      int slot = below(parent_pool.size());
      parent = parent_pool[slot];
      parent_pool.delete(slot);
    end
    if (req_mode != R_EMPTY && req_mode != R_BARE) begin
      bitmap0 = draw_bitmap();
      if (req_children == 2) bitmap1 = draw_bitmap();
    end
    if (req_mode == R_NEW) begin
      count = req_children;
      if (req_purpose == H_OWED) begin
        parent_live[parent] = 1'b1;
        parent_unfinished[parent] = count;
        live_parents++;
      end
    end
    pending.bitmap0 = bitmap0;
    pending.bitmap1 = bitmap1;
    pending.parent = parent;
    pending.count = count;
    pending.purpose = req_purpose;
    pending_valid = 1'b1;
    rep_data <= {11'(parent), 6'(count), 3'(next_random()), 12'(next_random()), bitmap1, bitmap0};
    rep_valid <= 1'b1;
  endtask

  // pick the next tokens
  task automatic send_tokens();
    bit [15:0]  valid = '0;
    bit [511:0] tokens = '0;
    for (int port = 0; port < PORTS; port++) begin
      bit [31:0] token;
      int        handle = -1;
      sent[port] = S_NONE;
      if (!tok_ports[port] || (credits[port] == 0 && tok_mode != T_FLOOD)) continue;
      case (tok_mode)
        T_OWED: if (port_len[port] > 0) begin
          int slot = below(port_len[port]);
          handle = port_list[port][slot];
          port_len[port]--;
          port_list[port][slot] = port_list[port][port_len[port]];
          child_owed[handle][port] = 1'b0;
          sent[port] = S_BIT;
          if (child_owed[handle] == '0) begin
            child_owing[handle] = 1'b0;
            owing_children--;
            live_children--;
            if (parent_live[child_parent[handle]]) parent_unfinished[child_parent[handle]]--;
            sent[port] = S_LAST;
          end
          token = token_word(port, handle);
        end
        T_FLOOD: begin
          handle = below(HANDLES);
          token = token_word(port, handle);
          sent[port] = S_FLOOD;
        end
        T_BAD_FORMAT: begin
          handle = below(HANDLES);
          token = token_word(port, handle) ^ 32'h8000_0000;
          sent[port] = S_FORMAT;
        end
        T_NOT_LIVE: begin
          handle = below(HANDLES);
          token = token_word(port, handle);
          sent[port] = S_NOT_LIVE;
        end
        T_TARGET: if (targets.size() > 0) begin
          handle = targets[below(targets.size())];
          token = token_word(port, handle);
          sent[port] = S_TARGET;
        end
        default: ;
      endcase
      if (handle >= 0) begin
        valid[port] = 1'b1;
        tokens[32 * port +: 32] = token;
      end
    end
    cmp_valid <= valid;
    cmp_token <= tokens;
  endtask

  // follow the ports and drive the next cycle
  always @(posedge clk) begin
    int slot;
    bit enter;
    edge_count++;
    slot = int'(edge_count % HISTORY);
    h_requests[slot] = 0;
    h_tokens[slot] = 0;
    h_bits[slot] = 0;
    h_completed[slot] = 0;
    h_releases[slot] = 0;
    h_overruns[slot] = 0;
    h_waiting[slot] = int'(rel_valid === 1'b1 && !rel_ready);

    // Stop the senders at the first edge with rst_n low, or with late_stop at the next one, where
    // the core enters reset, since a neighbour may still send in that cycle.
    enter = 1'b0;
    if (!reset_seen) begin
      if (entry_due) begin
        enter = 1'b1;
        entry_due = 1'b0;
      end else if (rst_n === 1'b0) begin
        low_edge = edge_count;
        if (late_stop) entry_due = 1'b1;
        else enter = 1'b1;
      end
    end

    // Drive rel_ready here, not from the trials, so that the block and the bench see the same
    // value at every edge.
    rel_ready <= !hold_releases;
    if (enter || reset_seen) begin
      // count the last transfers
      if (enter) begin
        entry_edge = edge_count;
        for (int port = 0; port < PORTS; port++) begin
          if (cmp_valid[port]) begin
            if (sent[port] inside {S_FLOOD, S_FORMAT, S_NOT_LIVE, S_TARGET}) h_tokens[slot]++;
            if (sent[port] == S_FLOOD && credits[port] == 0) h_overruns[slot]++;
            if (sent[port] inside {S_BIT, S_LAST}) h_bits[slot]++;
            if (sent[port] == S_LAST) h_completed[slot]++;
          end
        end
        if (pending_valid && rep_valid && rep_ready === 1'b1) h_requests[slot]++;
        if (rel_valid === 1'b1 && rel_ready) h_releases[slot]++;
      end
      // check the outputs from the second edge in reset to the end of the sweep
      if (edge_count >= low_edge + 3 && (rep_handles !== '0 || rel_valid !== 1'b0 || rep_ready !== 1'b0))
        fail($sformatf("rep_handles %06h, rel_valid %b, rep_ready %b in reset", rep_handles, rel_valid, rep_ready));
      if (enter || rst_n === 1'b0) begin
        reset_seen = 1'b1;
        down_edges = DOWN_EDGES;
        forget_all();
      end else if (down_edges > 0) begin
        down_edges--;
        if (cmp_credit !== '0 && down_edges < DOWN_EDGES - 1)
          fail($sformatf("cmp_credit %h while the core is in reset", cmp_credit));
        if (down_edges == 0) reset_seen = 1'b0;
      end
      cmp_valid <= '0;
      cmp_token <= '0;
      rep_valid <= 1'b0;
      rep_data <= '0;
    end else begin
      // take credits and tokens
      if ($isunknown(cmp_credit)) fail($sformatf("cmp_credit unknown: %h", cmp_credit));
      for (int port = 0; port < PORTS; port++) begin
        if (cmp_valid[port] && sent[port] == S_FLOOD) begin
          h_tokens[slot]++;
          if (credits[port] == 0) begin
            n_overrun++;
            h_overruns[slot]++;
          end else begin
            credits[port]--;
            n_not_live++;
          end
        end else if (cmp_valid[port]) begin
          if (credits[port] == 0) fail($sformatf("port %0d sent a token without a credit", port));
          else credits[port]--;
          case (sent[port])
            S_BIT: begin n_bits++; h_bits[slot]++; end
            S_LAST: begin n_bits++; n_completed++; h_bits[slot]++; h_completed[slot]++; end
            S_FORMAT: begin n_format++; h_tokens[slot]++; end
            S_NOT_LIVE: begin n_not_live++; h_tokens[slot]++; end
            S_TARGET: begin n_target++; h_tokens[slot]++; end
            default: ;
          endcase
        end
        if (cmp_credit[port] === 1'b1) credits[port]++;
        if (credits[port] > CREDITS) begin
          fail($sformatf("port %0d holds %0d credits", port, credits[port]));
          credits[port] = CREDITS;
        end
      end

      // take the request
      if (pending_valid && rep_valid && rep_ready === 1'b1) begin
        pending.due = edge_count + 2;
        if (pending.bitmap0 != '0 || pending.bitmap1 != '0) inflight.push_back(pending);
        else if (pending.count == 0) n_empty++;
        n_requests++;
        h_requests[slot]++;
        pending_valid = 1'b0;
        if (req_budget > 0) req_budget--;
      end
      take_handles();
      if (rel_valid === 1'b1 && rel_ready) begin
        take_release();
        h_releases[slot]++;
      end

      // drive the next cycle
      send_tokens();
      if (!pending_valid) begin
        if (req_mode != R_NONE && req_budget != 0 &&
            (req_mode == R_EMPTY || live_children + 2 * (inflight.size() + 1) <= live_cap) &&
            (req_mode != R_NEW || parent_pool.size() > 0)) begin
          build_request();
        end else begin
          rep_valid <= 1'b0;
          rep_data <= '0;
        end
      end
    end
  end

  // run one APB access
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit refused);
    int waits = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT_PCLK);
    read_data = apb_prdata;
    refused = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("access to 0x%03h not ended after %0d pclk cycles", address, waits));
      refused = 1'b1;
    end else if ($isunknown({apb_pslverr, apb_prdata})) begin
      fail($sformatf("access to 0x%03h ended with unknown data %h or pslverr %b", address, apb_prdata,
                     apb_pslverr));
      refused = 1'b1;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic read_register(input bit [11:0] address, input string name, output bit [31:0] value);
    bit refused;
    apb_access(1'b0, address, 32'h0, value, refused);
    if (refused) begin
      fail($sformatf("read of %s ended with apb_pslverr or unknown data", name));
      value = 32'hDEAD_BEEF;
    end
  endtask

  task automatic expect_register(input bit [11:0] address, input string name, input bit [31:0] expected);
    bit [31:0] value;
    read_register(address, name, value);
    if (value != expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic write_register(input bit [11:0] address, input string name, input bit [31:0] data);
    bit [31:0] value;
    bit        refused;
    apb_access(1'b1, address, data, value, refused);
    if (refused) fail($sformatf("write of %s ended with apb_pslverr", name));
  endtask

  // check ERR_FIRST, or its refusal in release 1.0
  task automatic expect_first(input bit valid, input int error);
    bit [31:0] value;
    bit        refused;
    apb_access(1'b0, REG_ERR_FIRST, 32'h0, value, refused);
    if (!err_first) begin
      if (!refused || value != 0) fail($sformatf("ERR_FIRST not refused: 0x%08h, pslverr %b", value, refused));
    end else if (refused) begin
      fail("read of ERR_FIRST ended with apb_pslverr");
    end else if (!valid && value != 0) begin
      fail($sformatf("ERR_FIRST reads 0x%08h, expected 0x00000000", value));
    end else if (valid && error < 0 && (!value[31] || !(value[19:16] inside {4'd1, 4'd2}))) begin
      fail($sformatf("ERR_FIRST reads 0x%08h, expected valid with error 1 or 2", value));
    end else if (valid && error >= 0 && (!value[31] || value[19:16] != 4'(error))) begin
      fail($sformatf("ERR_FIRST reads 0x%08h, expected valid with error %0d", value, error));
    end
  endtask

  // check that every count reads zero
  task automatic expect_zero();
    expect_register(REG_INJECT, "INJECT", 32'h0);
    expect_register(REG_ERR_FLAGS, "ERR_FLAGS", 32'h0);
    expect_register(REG_ERR_COUNT, "ERR_COUNT", 32'h0);
    expect_register(REG_CMP_COUNT, "CMP_COUNT", 32'h0);
    expect_register(REG_REL_COUNT, "REL_COUNT", 32'h0);
    expect_register(REG_CHILD_COUNT, "CHILD_COUNT", 32'h0);
    expect_register(REG_POP_COUNT, "POP_COUNT", 32'h0);
    expect_first(1'b0, 0);
  endtask

  function automatic void stimulus_off();
    req_mode = R_NONE;
    tok_mode = T_NONE;
    req_budget = 0;
  endfunction

  // wait for the sweep and the credits
  task automatic wait_running();
    bit [31:0] value;
    bit        refused;
    longint    start;
    int        polls = 0;
    do begin
      apb_access(1'b0, REG_STATUS, 32'h0, value, refused);
      polls++;
    end while ((refused || value[0] !== 1'b1) && polls < STATUS_POLLS);
    if (refused || value[0] !== 1'b1) fail($sformatf("STATUS[0] not high after %0d reads", polls));
    start = edge_count;
    while (!credits_home() && edge_count - start < HOME_TIMEOUT_EDGES) @(posedge clk);
    if (!credits_home()) fail("credits not home after the sweep");
  endtask

  // reset with only INJECT set
  task automatic quiet_reset();
    stimulus_off();
    repeat (DRAIN_EDGES) @(posedge clk);
    write_register(REG_INJECT, "INJECT", 32'h3);
    expect_register(REG_INJECT, "INJECT", 32'h3);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_running();
  endtask

  // drain the ports
  task automatic drain();
    longint start = edge_count;
    req_mode = R_NONE;
    tok_mode = T_OWED;
    while ((pending_valid || inflight.size() != 0 || owing_children != 0 || live_parents != 0 || !credits_home())
           && edge_count - start < HOME_TIMEOUT_EDGES) @(posedge clk);
    if (edge_count - start >= HOME_TIMEOUT_EDGES)
      fail($sformatf("not drained: %0d children owe tokens, %0d releases due", owing_children, live_parents));
    tok_mode = T_NONE;
    repeat (DRAIN_EDGES) @(posedge clk);
  endtask

  task automatic wait_requests();
    longint start = edge_count;
    while ((req_budget != 0 || pending_valid || inflight.size() != 0) && edge_count - start < HOME_TIMEOUT_EDGES)
      @(posedge clk);
    if (edge_count - start >= HOME_TIMEOUT_EDGES) fail("requests not taken");
  endtask

  // prepare a fresh block for a kind
  task automatic setup(kind_t kind);
    stimulus_off();
    bitmap_ports = 16'hFFFF;
    tok_ports = 16'hFFFF;
    req_purpose = H_OWED;
    req_children = 2;
    live_cap = 600;
    add_parents.delete();
    case (kind)
      K_PORT_CLEAR: begin
        // live children owing only port 15, which never sends
        bitmap_ports = 16'h8000;
        req_purpose = H_TARGET;
        req_mode = R_NEW;
        req_budget = 16;
        wait_requests();
        stimulus_off();
        tok_ports = 16'h7FFF;
      end
      K_CHILD_PARITY: begin
        // children with bad parity
        for (int i = 0; i < 8; i++) begin
          write_register(REG_INJECT, "INJECT", 32'h1);
          bitmap_ports = 16'h0001;
          req_purpose = H_TARGET;
          req_children = 1;
          req_mode = R_ADD;
          add_parents.delete();
          add_parents.push_back(16 + i);
          req_budget = 1;
          wait_requests();
          stimulus_off();
          expect_register(REG_INJECT, "INJECT", 32'h0);
        end
        add_parents.delete();
        bitmap_ports = 16'hFFFF;
        req_children = 2;
      end
      K_PARENT_PARITY: begin
        // parents 0 to 7 with bad parity
        for (int parent = 0; parent < 8; parent++) begin
          write_register(REG_INJECT, "INJECT", 32'h2);
          add_parents.delete();
          add_parents.push_back(parent);
          req_mode = R_BARE;
          req_budget = 1;
          wait_requests();
          stimulus_off();
          expect_register(REG_INJECT, "INJECT", 32'h0);
        end
        add_parents.delete();
        for (int parent = 0; parent < 8; parent++) add_parents.push_back(parent);
      end
      K_PARENT_INVALID: begin
        // parents 8 to 15, never created
        for (int parent = 8; parent < 16; parent++) add_parents.push_back(parent);
      end
      K_RELEASE: begin
        // release backlog behind rel_ready low
        hold_releases = 1'b1;
        req_mode = R_NEW;
        req_children = 1;
        req_budget = 64;
        tok_mode = T_OWED;
        wait_requests();
        repeat (200) @(posedge clk);
        req_children = 2;
      end
      K_FREE_LIST: begin
        // Use and free nearly every handle, so that later creates must read the free lists
        // once the unused entries run out.
        longint start;
        bitmap_ports = 16'hFFFF;
        live_cap = HANDLES;
        req_mode = R_NEW;
        req_budget = FILL_CHILDREN / 2;
        start = edge_count;
        while (req_budget != 0 && edge_count - start < HOME_TIMEOUT_EDGES) @(posedge clk);
        if (req_budget != 0) fail($sformatf("fill: %0d requests not taken", req_budget));
        req_budget = 0;
        tok_mode = T_OWED;
        drain();
        live_cap = 600;
      end
      default: ;
    endcase
  endtask

  // start a kind's stimulus
  function automatic void start_stimulus(kind_t kind);
    case (kind)
      K_OVERRUN: tok_mode = T_FLOOD;
      K_FORMAT: tok_mode = T_BAD_FORMAT;
      K_CHILD_INVALID: tok_mode = T_NOT_LIVE;
      K_PORT_CLEAR, K_CHILD_PARITY: tok_mode = T_TARGET;
      K_PARENT_INVALID, K_PARENT_PARITY: begin
        req_purpose = H_OWED;
        req_mode = R_ADD;
        req_budget = -1;
        tok_mode = T_OWED;
      end
      K_EMPTY: begin
        req_mode = R_EMPTY;
        req_budget = -1;
      end
      K_TRAFFIC, K_RELEASE: begin
        hold_releases = hold_entry;
        req_mode = R_NEW;
        req_budget = -1;
        tok_mode = T_OWED;
      end
      K_FREE_LIST: begin
        req_mode = R_NEW;
        req_budget = -1;
      end
      default: ;
    endcase
  endfunction

  // Check that the kind's events reached the ports at each of the last ENTRY_EDGES edges before
  // the senders stopped, so that every stage to the registers held one at the reset.
  function automatic void check_entry(kind_t kind, string name);
    for (int back = 0; back < ENTRY_EDGES; back++) begin
      int slot = int'((entry_edge - back) % HISTORY);
      bit seen;
      case (kind)
        K_OVERRUN: seen = h_overruns[slot] > 0;
        K_FORMAT, K_CHILD_INVALID, K_PORT_CLEAR, K_CHILD_PARITY: seen = h_tokens[slot] > 0;
        K_PARENT_INVALID, K_PARENT_PARITY: seen = h_completed[slot] > 0;
        K_EMPTY, K_FREE_LIST: seen = h_requests[slot] > 0;
        K_TRAFFIC: seen = h_requests[slot] > 0 && h_bits[slot] > 0 && h_completed[slot] > 0;
        K_RELEASE: seen = hold_entry ? h_waiting[slot] > 0 : h_releases[slot] > 0;
        default: seen = 1'b0;
      endcase
      if (!seen) fail($sformatf("%s: no event at edge %0d, %0d before the senders stopped (requests %0d, tokens %0d, overruns %0d, bits %0d, completions %0d, releases %0d)",
                                name, entry_edge - back, back, h_requests[slot], h_tokens[slot], h_overruns[slot],
                                h_bits[slot], h_completed[slot], h_releases[slot]));
    end
  endfunction

  // run a kind without reset and check its counts
  task automatic counted_run(kind_t kind, string name, int lead);
    bit [31:0] flags;
    int        error;
    int        errors;
    bit [31:0] pops;
    setup(kind);
    start_stimulus(kind);
    repeat (lead) @(posedge clk);
    drain();
    case (kind)
      K_OVERRUN: begin
        flags = (n_overrun != 0 ? 32'h002 : 32'h0) | (n_not_live != 0 ? 32'h004 : 32'h0);
        error = -1;
        errors = n_overrun + n_not_live;
        if (n_overrun == 0) fail($sformatf("%s: no token overran its credit in the counted run", name));
      end
      K_FORMAT: begin flags = 32'h001; error = 0; errors = n_format; end
      K_CHILD_INVALID: begin flags = 32'h004; error = 2; errors = n_not_live; end
      K_PORT_CLEAR: begin flags = 32'h008; error = 3; errors = n_target; end
      K_CHILD_PARITY: begin flags = 32'h010; error = 4; errors = n_target; end
      K_PARENT_INVALID: begin flags = 32'h020; error = 5; errors = n_completed; end
      K_PARENT_PARITY: begin flags = 32'h080; error = 7; errors = n_completed; end
      K_EMPTY: begin flags = 32'h100; error = 8; errors = n_empty; end
      default: begin flags = 32'h000; error = 0; errors = 0; end
    endcase
    $display("%s, counted: %0d requests, %0d children, %0d bits cleared, %0d children completed, %0d releases, %0d errors (%0d overruns)",
             name, n_requests, n_children, n_bits, n_completed, n_releases, errors, n_overrun);
    if (flags != 0 && errors == 0) fail($sformatf("%s: the counted run made no error", name));
    expect_register(REG_ERR_FLAGS, "ERR_FLAGS", flags);
    expect_register(REG_ERR_COUNT, "ERR_COUNT", 32'(errors));
    expect_register(REG_CMP_COUNT, "CMP_COUNT", 32'(n_bits));
    expect_register(REG_REL_COUNT, "REL_COUNT", 32'(n_releases));
    expect_register(REG_CHILD_COUNT, "CHILD_COUNT", 32'(n_children));
    read_register(REG_POP_COUNT, "POP_COUNT", pops);
    $display("%s, counted: POP_COUNT reads %0d", name, pops);
    if (kind == K_FREE_LIST && pops == 0) fail($sformatf("%s: no free-list read in the counted run", name));
    expect_first(flags != 0, error);
    write_register(REG_ERR_FLAGS, "ERR_FLAGS", 32'h1FF);
    quiet_reset();
    expect_zero();
  endtask

  // run a kind into a core reset and check that the counts read zero
  task automatic reset_trial(kind_t kind, string name, int lead, int cycles, real phase, bit late, bit hold);
    setup(kind);
    late_stop = late;
    hold_entry = hold;
    start_stimulus(kind);
    repeat (lead) @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    stimulus_off();
    #(phase * period_ns);
    rst_n = 1'b1;
    check_entry(kind, name);
    hold_releases = 1'b0;
    wait_running();
    late_stop = 1'b0;
    hold_entry = 1'b0;
    $display("%s: senders stopped at edge %0d, %s, rst_n low for %0d cycles, %0d edges into the stimulus%s", name,
             entry_edge, late ? "the core's entry into reset" : "the first with rst_n sampled low", cycles, lead,
             hold ? ", releases held" : "");
    expect_zero();
  endtask

  initial begin
    real   limit_ns;
    kind_t kind;
    string names [KINDS] = '{"overrun", "format", "child_invalid", "port_clear", "child_parity", "parent_invalid",
                             "parent_parity", "empty", "traffic", "release", "free_list"};
    int    leads [KINDS] = '{24, 40, 40, 40, 40, 60, 60, 40, 200, 10, 200};
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("err_first=%d", err_first));
    rng_state = 64'(seed) * 64'h2545f4914f6cdd1d + 64'h1234_5678;
    limit_ns = 2_000_000.0;
    $display("counted events into a core reset: seed %0d, clk period %0.4f ns, ERR_FIRST %s", seed, period_ns,
             err_first ? "present" : "refused");
    forget_all();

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

    // release both resets
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_running();
    expect_zero();

    for (int k = 0; k < KINDS; k++) begin
      kind = kind_t'(k);
      counted_run(kind, names[k], leads[k]);
      for (int trial = 0; trial < TRIALS; trial++)
        reset_trial(kind, names[k], leads[k] + trial % 3, 1 + trial % 4, 0.15 + 0.2 * trial, trial % 2 == 1,
                    kind == K_RELEASE && trial >= 2);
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
