// Glarus-RCS reference model

package rcs_model_pkg;

  localparam int PORTS = 16;
  localparam int BANKS = 8;
  localparam int HANDLES = 2048;
  localparam int BANK_ENTRIES = 256;
  localparam int CREDITS = 4;
  localparam int ERROR_KINDS = 9;
  localparam int SWEEP_CYCLES = 128;

  // Reuse distance of a child handle. The last token sampled at edge t frees the entry
  // at its write-back, edge t+6, and the handle register that returns it again loads
  // at edge t+7 at the earliest, so the sender cannot see it before edge t+8.
  localparam int REUSE_EDGES = 8;

  // Free handles that a child bank holds ready to hand out (Registers, POP_COUNT).
  localparam int HAND_BUFFER = 4;

  // error bits
  localparam int ERR_FORMAT = 0;
  localparam int ERR_OVERRUN = 1;
  localparam int ERR_CHILD_INVALID = 2;
  localparam int ERR_PORT_CLEAR = 3;
  localparam int ERR_CHILD_PARITY = 4;
  localparam int ERR_PARENT_INVALID = 5;
  localparam int ERR_PARENT_ZERO = 6;
  localparam int ERR_PARENT_PARITY = 7;
  localparam int ERR_EMPTY = 8;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_INJECT = 12'h008;
  localparam bit [11:0] REG_ERR_FLAGS = 12'h00C;
  localparam bit [11:0] REG_ERR_COUNT = 12'h010;
  localparam bit [11:0] REG_CMP_COUNT = 12'h014;
  localparam bit [11:0] REG_REL_COUNT = 12'h018;
  localparam bit [11:0] REG_CHILD_COUNT = 12'h01C;
  localparam bit [11:0] REG_POP_COUNT = 12'h020;
  localparam bit [11:0] REG_FREE_COUNT = 12'h040;

  localparam bit [31:0] ID_VALUE = 32'h5243_5301;

  function automatic string error_name(int kind);
    case (kind)
      ERR_FORMAT: return "token format";
      ERR_OVERRUN: return "credit overrun";
      ERR_CHILD_INVALID: return "child not valid";
      ERR_PORT_CLEAR: return "port bit clear";
      ERR_CHILD_PARITY: return "child parity";
      ERR_PARENT_INVALID: return "parent not valid";
      ERR_PARENT_ZERO: return "parent count zero";
      ERR_PARENT_PARITY: return "parent parity";
      ERR_EMPTY: return "empty request";
      default: return "unknown";
    endcase
  endfunction

  function automatic string register_name(bit [11:0] address);
    bit [11:0] word = {address[11:2], 2'b00};
    if (word >= REG_FREE_COUNT && word < REG_FREE_COUNT + 12'h020)
      return $sformatf("FREE_COUNT%0d", (word - REG_FREE_COUNT) >> 2);
    case (word)
      REG_ID: return "ID";
      REG_STATUS: return "STATUS";
      REG_INJECT: return "INJECT";
      REG_ERR_FLAGS: return "ERR_FLAGS";
      REG_ERR_COUNT: return "ERR_COUNT";
      REG_CMP_COUNT: return "CMP_COUNT";
      REG_REL_COUNT: return "REL_COUNT";
      REG_CHILD_COUNT: return "CHILD_COUNT";
      REG_POP_COUNT: return "POP_COUNT";
      default: return $sformatf("unmapped 0x%03h", address);
    endcase
  endfunction

  // build a token with even parity
  function automatic bit [31:0] token_word(bit [10:0] child, bit [3:0] port);
    bit [31:0] word;
    word = {1'b0, 16'd0, port, child};
    word[31] = ^word[30:0];
    return word;
  endfunction

  // build a release with even parity
  function automatic bit [27:0] release_word(bit [11:0] head, bit [2:0] queue,
                                              bit [10:0] parent, bit error);
    bit [27:0] word;
    word = {1'b0, error, parent, queue, head};
    word[27] = ^word[26:0];
    return word;
  endfunction

  // build a replication request
  function automatic bit [63:0] request_word(bit [10:0] parent, bit [5:0] count,
                                              bit [2:0] queue, bit [11:0] head,
                                              bit [15:0] bitmap1, bit [15:0] bitmap0);
    return {parent, count, queue, head, bitmap1, bitmap0};
  endfunction

  // Draw from a local xorshift so that a seed repeats in every simulator.
  class rcs_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5678;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // draw a nonzero bitmap
    function bit [15:0] bitmap(int percent);
      bit [15:0] value;
      for (int port = 0; port < PORTS; port++)
        value[port] = chance(percent);
      if (value == 0) value[below(PORTS)] = 1'b1;
      return value;
    endfunction
  endclass

  class rcs_model;

    // child table
    bit        child_live [HANDLES];
    bit [15:0] child_bitmap [HANDLES];
    bit [10:0] child_parent [HANDLES];
    bit        child_error [HANDLES];
    bit        child_bad [HANDLES];
    longint    child_freed [HANDLES];
    int        bank_live [BANKS];
    int        children_live;

    // parent table
    bit        parent_live [HANDLES];
    int        parent_count [HANDLES];
    bit [11:0] parent_head [HANDLES];
    bit [2:0]  parent_queue [HANDLES];
    bit        parent_error [HANDLES];
    bit        parent_bad [HANDLES];

    // releases owed to the buffer manager
    bit        release_due [HANDLES];
    bit [27:0] release_data [HANDLES];
    longint    release_edge [HANDLES];
    int        releases_due;
    longint    last_latency;

    // handshakes waiting for their handles
    longint    request_edge [$];
    bit [63:0] request_data [$];

    // children returned at the last handle check
    bit [10:0] new_handle [$];
    bit [15:0] new_bitmap [$];
    bit [10:0] new_parent [$];

    // credits held by each sender
    int        credits_held [PORTS];

    // registers
    bit [8:0]  err_flags;
    int        err_count;
    int        err_total [ERROR_KINDS];
    bit [31:0] cmp_count;
    bit [31:0] rel_count;
    bit [31:0] child_count;
    bit        inject_child;
    bit        inject_parent;
    int        conflict_depth;

    // totals since the start of the run
    longint    total_children;
    longint    total_handshakes;
    longint    total_releases;
    longint    total_tokens;
    longint    reuse_count;
    longint    reuse_closest;

    // Free-list reads. A handle that its bank handed out before since the core reset comes back
    // from the bank's buffer of four, which only a freed child or a free-list read refills with
    // such a handle. Counted from the last mark, which is taken at a quiet point.
    bit        handed [HANDLES];
    int        rehanded [BANKS];
    int        freed [BANKS];
    bit [31:0] pop_mark;

    function new();
      conflict_depth = -1;
      total_children = 0;
      total_handshakes = 0;
      total_releases = 0;
      total_tokens = 0;
      reuse_count = 0;
      reuse_closest = 1_000_000;
      reset();
    endfunction

    // forget every entry
    function void reset();
      for (int h = 0; h < HANDLES; h++) begin
        child_live[h] = 0;
        child_bitmap[h] = 0;
        child_parent[h] = 0;
        child_error[h] = 0;
        child_bad[h] = 0;
        child_freed[h] = -1000;
        parent_live[h] = 0;
        parent_count[h] = 0;
        parent_head[h] = 0;
        parent_queue[h] = 0;
        parent_error[h] = 0;
        parent_bad[h] = 0;
        release_due[h] = 0;
        release_data[h] = 0;
        release_edge[h] = 0;
      end
      for (int h = 0; h < HANDLES; h++) handed[h] = 0;
      for (int b = 0; b < BANKS; b++) bank_live[b] = 0;
      mark_pops(0);
      for (int p = 0; p < PORTS; p++) credits_held[p] = 0;
      children_live = 0;
      releases_due = 0;
      request_edge.delete();
      request_data.delete();
      new_handle.delete();
      new_bitmap.delete();
      new_parent.delete();
      err_flags = 0;
      err_count = 0;
      cmp_count = 0;
      rel_count = 0;
      child_count = 0;
      inject_child = 0;
      inject_parent = 0;
    endfunction

    // The least number of free-list reads since the mark: each bank's handles handed out again,
    // less the four that its buffer may have held at the mark and the children freed since.
    function int pop_floor();
      int floor = 0;
      for (int b = 0; b < BANKS; b++)
        if (rehanded[b] > HAND_BUFFER + freed[b]) floor += rehanded[b] - HAND_BUFFER - freed[b];
      return floor;
    endfunction

    // Mark POP_COUNT as read at a quiet point.
    function void mark_pops(bit [31:0] count);
      pop_mark = count;
      for (int b = 0; b < BANKS; b++) begin
        rehanded[b] = 0;
        freed[b] = 0;
      end
    endfunction

    function void add_error(int kind);
      err_flags[kind] = 1'b1;
      if (err_count < 16'hFFFF) err_count++;
      err_total[kind]++;
    endfunction

    // take a request at its handshake
    function void request(longint now, bit [63:0] data);
      bit [10:0] parent = data[63:53];
      bit [5:0]  count = data[52:47];
      total_handshakes++;
      if (count == 0 && data[31:0] == 0) add_error(ERR_EMPTY);
      if (count != 0) begin
        parent_live[parent] = 1;
        parent_count[parent] = count;
        parent_head[parent] = data[43:32];
        parent_queue[parent] = data[46:44];
        parent_error[parent] = 0;
        parent_bad[parent] = inject_parent;
        inject_parent = 0;
      end
      request_edge.push_back(now);
      request_data.push_back(data);
    endfunction

    // check rep_handles and create children
    function string handles(longint now, bit [23:0] word);
      string     message = "";
      bit [63:0] data;
      bit [15:0] bitmap;
      bit [10:0] handle;
      bit        valid;
      new_handle.delete();
      new_bitmap.delete();
      new_parent.delete();
      while (request_edge.size() != 0 && request_edge[0] < now - 2) begin
        message = {message, $sformatf(" handles of the handshake at edge %0d never checked;",
                                      request_edge[0])};
        void'(request_edge.pop_front());
        void'(request_data.pop_front());
      end
      if (request_edge.size() == 0 || request_edge[0] != now - 2) begin
        if (word != 0)
          message = {message, $sformatf(" rep_handles 0x%06h with no handshake two edges before;",
                                        word)};
        return message;
      end
      void'(request_edge.pop_front());
      data = request_data.pop_front();
      for (int slot = 0; slot < 2; slot++) begin
        bitmap = slot == 0 ? data[15:0] : data[31:16];
        handle = slot == 0 ? word[10:0] : word[22:12];
        valid = slot == 0 ? word[11] : word[23];
        if (bitmap == 0) begin
          if (valid || handle != 0)
            message = {message, $sformatf(" child %0d returned 0x%03h valid %0d for a zero bitmap;",
                                          slot, handle, valid)};
          continue;
        end
        if (!valid) begin
          message = {message, $sformatf(" child %0d not valid for bitmap 0x%04h;", slot, bitmap)};
          continue;
        end
        if (!child_live[handle] && child_freed[handle] >= 0) begin
          reuse_count++;
          if (now - child_freed[handle] < reuse_closest) reuse_closest = now - child_freed[handle];
        end
        if (child_live[handle])
          message = {message, $sformatf(" handle 0x%03h returned while live;", handle)};
        else if (now - child_freed[handle] < REUSE_EDGES)
          message = {message, $sformatf(" handle 0x%03h returned %0d edges after its last token;",
                                        handle, now - child_freed[handle])};
        if (slot == 1 && data[15:0] != 0 && word[11] && word[2:0] == word[14:12])
          message = {message, $sformatf(" both children in bank %0d;", word[2:0])};
        if (handed[handle]) rehanded[handle[2:0]]++;
        handed[handle] = 1;
        if (!child_live[handle]) begin
          child_live[handle] = 1;
          bank_live[handle[2:0]]++;
          children_live++;
        end
        child_bitmap[handle] = bitmap;
        child_parent[handle] = data[63:53];
        child_error[handle] = 0;
        child_bad[handle] = inject_child;
        inject_child = 0;
        child_count++;
        total_children++;
        new_handle.push_back(handle);
        new_bitmap.push_back(bitmap);
        new_parent.push_back(data[63:53]);
      end
      return message;
    endfunction

    // apply one sampled token
    function void token(longint now, int port, bit [31:0] word, bit credited);
      bit [10:0] handle = word[10:0];
      if (!credited) begin
        add_error(ERR_OVERRUN);
        return;
      end
      if (^word != 0 || word[14:11] != port) begin
        add_error(ERR_FORMAT);
        return;
      end
      if (!child_live[handle]) begin
        add_error(ERR_CHILD_INVALID);
        return;
      end
      if (child_bad[handle]) begin
        add_error(ERR_CHILD_PARITY);
        return;
      end
      if (!child_bitmap[handle][port]) begin
        add_error(ERR_PORT_CLEAR);
        child_error[handle] = 1;
        return;
      end
      child_bitmap[handle][port] = 0;
      cmp_count++;
      total_tokens++;
      if (child_bitmap[handle] != 0) return;
      child_live[handle] = 0;
      child_freed[handle] = now;
      freed[handle[2:0]]++;
      bank_live[handle[2:0]]--;
      children_live--;
      decrement(now, child_parent[handle], child_error[handle]);
    endfunction

    function void decrement(longint now, bit [10:0] parent, bit error);
      if (!parent_live[parent]) begin
        add_error(ERR_PARENT_INVALID);
        return;
      end
      if (parent_bad[parent]) begin
        add_error(ERR_PARENT_PARITY);
        return;
      end
      if (parent_count[parent] == 0) begin
        add_error(ERR_PARENT_ZERO);
        return;
      end
      parent_count[parent]--;
      parent_error[parent] |= error;
      if (parent_count[parent] != 0) return;
      parent_live[parent] = 0;
      release_due[parent] = 1;
      release_data[parent] = release_word(parent_head[parent], parent_queue[parent], parent,
                                          parent_error[parent]);
      release_edge[parent] = now;
      releases_due++;
    endfunction

    // check a handed-over release
    function string release_taken(longint now, bit [27:0] word);
      bit [10:0] parent = word[25:15];
      total_releases++;
      if (^word != 0) return $sformatf("release 0x%07h has bad parity", word);
      if (!release_due[parent]) begin
        if (parent_live[parent])
          return $sformatf("release 0x%07h of parent 0x%03h with %0d children still owed",
                           word, parent, parent_count[parent]);
        return $sformatf("release 0x%07h of parent 0x%03h that is not due", word, parent);
      end
      if (word != release_data[parent])
        return $sformatf("release of parent 0x%03h is 0x%07h, expected 0x%07h",
                         parent, word, release_data[parent]);
      release_due[parent] = 0;
      releases_due--;
      rel_count++;
      last_latency = now - release_edge[parent];
      return "";
    endfunction

    // count credits
    function string credit_returned(int port);
      credits_held[port]++;
      if (credits_held[port] > CREDITS)
        return $sformatf("port %0d holds %0d credits", port, credits_held[port]);
      return "";
    endfunction

    function void credit_used(int port);
      credits_held[port]--;
    endfunction

    // Predict a register read. Counters and FREE_COUNT hold exactly only while the block is quiet.
    function void predict_read(bit [11:0] address, output bit [31:0] value, output bit refused,
                               output bit checked);
      bit [11:0] word = {address[11:2], 2'b00};
      value = 0;
      refused = 0;
      checked = 1;
      if (word >= REG_FREE_COUNT && word < REG_FREE_COUNT + 12'h020) begin
        value = BANK_ENTRIES - bank_live[(word - REG_FREE_COUNT) >> 2];
        return;
      end
      case (word)
        REG_ID: value = ID_VALUE;
        REG_STATUS: begin
          value = 32'h1;
          if (conflict_depth >= 0) value[11:8] = conflict_depth[3:0];
          else checked = 0;
        end
        REG_INJECT: value = {30'd0, inject_parent, inject_child};
        REG_ERR_FLAGS: value = {23'd0, err_flags};
        REG_ERR_COUNT: value = err_count;
        REG_CMP_COUNT: value = cmp_count;
        REG_REL_COUNT: value = rel_count;
        REG_CHILD_COUNT: value = child_count;
        REG_POP_COUNT: checked = 0;
        default: refused = 1;
      endcase
    endfunction

    // apply a served read
    function void read_served(bit [11:0] address, bit [31:0] value);
      bit [11:0] word = {address[11:2], 2'b00};
      if (word == REG_ERR_COUNT) err_count = 0;
      if (word == REG_STATUS && conflict_depth < 0) conflict_depth = value[11:8];
    endfunction

    function bit write_refused(bit [11:0] address);
      bit [11:0] word = {address[11:2], 2'b00};
      return !(word == REG_INJECT || word == REG_ERR_FLAGS);
    endfunction

    // apply a served write
    function void write_served(bit [11:0] address, bit [31:0] data);
      bit [11:0] word = {address[11:2], 2'b00};
      if (word == REG_INJECT) begin
        inject_child = data[0];
        inject_parent = data[1];
      end
      if (word == REG_ERR_FLAGS) err_flags = err_flags & ~data[8:0];
    endfunction

  endclass

endpackage
