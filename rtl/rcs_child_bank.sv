// Child bank engine
module rcs_child_bank #(
    parameter int BANK           = 0,
    parameter int CONFLICT_DEPTH = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    output logic        swept,
    input  logic [3:0]  tok_push,
    input  logic [31:0] tok_entry,
    input  logic [15:0] tok_port,
    output logic [3:0]  room,
    input  logic        alloc,
    input  logic [10:0] alloc_parent,
    input  logic [15:0] alloc_bitmap,
    input  logic        alloc_bad_parity,
    output logic [7:0]  hand_entry,
    output logic [2:0]  hand_count,
    output logic        done_valid,
    output logic [10:0] done_parent,
    output logic        done_error,
    input  logic        done_grant,
    output logic        err_invalid,
    output logic        err_port_clear,
    output logic        err_parity,
    output logic        completed,
    output logic        popped,
    output logic [8:0]  free_count
);

  localparam int LANES = 4;
  localparam int PTR_W = $clog2(CONFLICT_DEPTH);

  // Declarations
  logic        gclk;
  logic        gate_enable;

  logic        sram_read_enable;
  logic [6:0]  sram_read_address;
  logic [63:0] sram_read_data;
  logic        sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;

  // sweep
  logic [6:0]  sweep_addr_q;
  logic        sweep_active;

  // conflict queue (token operations)
  logic [7:0]       cq_entry_q [CONFLICT_DEPTH];
  logic [3:0]       cq_port_q  [CONFLICT_DEPTH];
  logic [PTR_W-1:0] cq_rd_q;
  logic [PTR_W-1:0] cq_wr_q;
  logic [3:0]       cq_count_q;
  logic [3:0]       cq_count_next;
  logic             cq_nonempty;
  logic [7:0]       cq_head_entry;
  logic [3:0]       cq_head_port;
  logic [2:0]       tok_offset [LANES];
  logic [2:0]       tok_total;
  logic [PTR_W-1:0] tok_slot [LANES];

  // create register
  logic        cr_valid_q;
  logic [7:0]  cr_entry_q;
  logic [10:0] cr_parent_q;
  logic [15:0] cr_bitmap_q;
  logic        cr_bad_q;
  logic        create_parity;
  logic [31:0] create_word;

  // free-handle buffer, four entries, slot 0 is the head (hand_entry)
  logic [7:0]  hand_q [1:3];
  logic [2:0]  hand_count_next;
  logic [1:0]  hand_push_slot;
  logic        hand_full;
  logic        hand_push;
  logic [7:0]  hand_push_entry;
  logic        wb_push;
  logic        nu_push;

  // never-used counter and free list
  logic [8:0]  nu_ptr_q;
  logic [8:0]  nu_ptr_next;
  logic [7:0]  free_head_q;
  logic [8:0]  list_len_q;
  logic [8:0]  list_len_next;
  logic        pop_wanted;
  logic        refill_wanted;
  logic [31:0] link_word;

  // child-done buffer, slot 0 is the output (done_valid, done_parent, done_error)
  logic        done1_valid_q;
  logic [10:0] done1_parent_q;
  logic        done1_error_q;
  logic        done_push;
  logic        done_to_slot0;
  logic        done_has_room;

  // issue
  logic        issue_create;
  logic        issue_token;
  logic        issue_pop;
  logic [7:0]  issue_entry;

  // stage 2
  logic        s2_create_q;
  logic        s2_token_q;
  logic        s2_pop_q;
  logic        s2_valid;
  logic [7:0]  s2_entry_q;
  logic        s2_fwd_q;
  logic [15:0] s2_onehot_q;
  logic [31:0] s2_cword_q;
  logic [31:0] res_q;
  logic [31:0] res_next;
  logic [31:0] read_half;
  logic [31:0] d;
  logic        read_parity_ok_lo;
  logic        read_parity_ok_hi;
  logic        read_parity_ok;
  logic        res_parity_ok_q;
  logic        res_parity_ok_next;
  logic        d_parity_ok;
  logic        d_valid;
  logic        port_hit;
  logic [15:0] cleared_bitmap;
  logic        bitmap_empty;
  logic        tok_live;
  logic        tok_clear;
  logic        tok_port_clear;
  logic        tok_free;
  logic        free_to_list;
  logic        free_to_buf;
  logic        pop_good;
  logic        pop_bad;
  logic        s2_write;
  logic [31:0] write_word;
  logic        tok_hit;
  logic        tok_miss;
  logic        tok_empty;
  logic [63:0] write_mask_half;
  logic [8:0]  free_count_kept;
  logic [8:0]  free_count_freed;
  logic [8:0]  free_count_dropped;
  logic        pulse_any;

  // Clock gate and table macro
  rcs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gclk)
  );

  rcs_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (sram_read_enable),
      .read_address  (sram_read_address),
      .read_data     (sram_read_data),
      .write_enable  (sram_write_enable),
      .write_address (sram_write_address),
      .write_data    (sram_write_data),
      .write_mask    (sram_write_mask)
  );

  // Table sweep after reset: word i written zero with the full mask, i = 0..127
  // While reset is high the counter holds at word 0, so word 0 is rewritten
  // with zero: harmless, and it keeps reset off the macro write port.
  assign sweep_active = !swept;

  always_ff @(posedge gclk) begin
    if (reset) begin
      sweep_addr_q <= 7'd0;
      swept <= 1'b0;
    end else if (!swept) begin
      sweep_addr_q <= sweep_addr_q + 7'd1;
      swept <= sweep_addr_q == 7'd127;
    end
  end

  // Conflict queue: up to four pushes per edge in lane order, one pop
  function automatic logic [PTR_W-1:0] ptr_add(input logic [PTR_W-1:0] base, input logic [2:0] offset);
    logic [4:0] sum;
    sum = 5'(base) + 5'(offset);
    if (sum >= 5'(CONFLICT_DEPTH)) begin
      sum = sum - 5'(CONFLICT_DEPTH);
    end
    return sum[PTR_W-1:0];
  endfunction

  assign tok_offset[0] = 3'd0;
  assign tok_offset[1] = 3'(tok_push[0]);
  assign tok_offset[2] = 3'(tok_push[0]) + 3'(tok_push[1]);
  assign tok_offset[3] = 3'(tok_push[0]) + 3'(tok_push[1]) + 3'(tok_push[2]);
  assign tok_total = tok_offset[3] + 3'(tok_push[3]);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tok_slot[l] = ptr_add(cq_wr_q, tok_offset[l]);
    end
  end

  assign cq_nonempty = cq_count_q != 4'd0;
  assign cq_head_entry = cq_entry_q[cq_rd_q];
  assign cq_head_port = cq_port_q[cq_rd_q];
  assign cq_count_next = cq_count_q + 4'(tok_total) - 4'(issue_token);

  always_ff @(posedge gclk) begin
    if (reset) begin
      for (int i = 0; i < CONFLICT_DEPTH; i++) begin
        cq_entry_q[i] <= 8'd0;
        cq_port_q[i] <= 4'd0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (tok_push[l]) begin
          cq_entry_q[tok_slot[l]] <= tok_entry[8*l +: 8];
          cq_port_q[tok_slot[l]] <= tok_port[4*l +: 4];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      cq_rd_q <= '0;
      cq_wr_q <= '0;
      cq_count_q <= 4'd0;
      room <= 4'd0;
    end else begin
      cq_wr_q <= ptr_add(cq_wr_q, tok_total);
      if (issue_token) begin
        cq_rd_q <= ptr_add(cq_rd_q, 3'd1);
      end
      cq_count_q <= cq_count_next;
      room <= 4'(CONFLICT_DEPTH) - cq_count_next;
    end
  end

  // Create register: loaded by an allocation. Once the bank has swept, a
  // create issues in the cycle after it is loaded, ahead of every other
  // operation, so the register is free again at the next allocation.
  always_ff @(posedge gclk) begin
    if (reset) begin
      cr_valid_q <= 1'b0;
      cr_entry_q <= 8'd0;
      cr_parent_q <= 11'd0;
      cr_bitmap_q <= 16'd0;
      cr_bad_q <= 1'b0;
    end else begin
      cr_valid_q <= alloc | (cr_valid_q & !issue_create);
      if (alloc) begin
        cr_entry_q <= hand_entry;
        cr_parent_q <= alloc_parent;
        cr_bitmap_q <= alloc_bitmap;
        cr_bad_q <= alloc_bad_parity;
      end
    end
  end

  // whole entry of the create: valid, bitmap, parent, error
  // clear and even parity (inverted when the create carries bad parity)
  assign create_parity = ^{cr_bitmap_q, cr_parent_q} ^ 1'b1 ^ cr_bad_q;
  assign create_word = {2'b00, 1'b0, create_parity, 1'b1, cr_bitmap_q, cr_parent_q};

  // Issue
  // A token operation needs a child-done slot for itself and for a token
  // operation in flight: done count + in-flight token <= 1.
  assign done_has_room = !done1_valid_q && !(done_valid && s2_token_q);
  // A pop needs the counter used up, a list, a buffer of at most one handle,
  // and no token operation or pop in flight.
  assign pop_wanted = nu_ptr_q[8] && (list_len_q != 9'd0) && (hand_count <= 3'd1);

  assign issue_create = swept && cr_valid_q;
  assign issue_token = swept && !cr_valid_q && cq_nonempty && done_has_room;
  assign issue_pop = swept && !issue_create && !issue_token && pop_wanted && !s2_token_q && !s2_pop_q;

  always_comb begin
    issue_entry = free_head_q;
    if (issue_token) begin
      issue_entry = cq_head_entry;
    end
    if (issue_create) begin
      issue_entry = cr_entry_q;
    end
  end

  assign sram_read_enable = issue_token | issue_pop;
  assign sram_read_address = issue_token ? cq_head_entry[7:1] : free_head_q[7:1];

  always_ff @(posedge gclk) begin
    if (reset) begin
      s2_create_q <= 1'b0;
      s2_token_q <= 1'b0;
      s2_pop_q <= 1'b0;
      s2_entry_q <= 8'd0;
      s2_fwd_q <= 1'b0;
      s2_onehot_q <= 16'd0;
      s2_cword_q <= 32'd0;
    end else begin
      s2_create_q <= issue_create;
      s2_token_q <= issue_token;
      s2_pop_q <= issue_pop;
      s2_entry_q <= issue_entry;
      s2_fwd_q <= s2_valid && (s2_entry_q == issue_entry);
      s2_onehot_q <= 16'd1 << cq_head_port;
      s2_cword_q <= create_word;
    end
  end

  // Stage 2: forward, check, modify, write back
  assign s2_valid = s2_create_q | s2_token_q | s2_pop_q;
  assign read_half = s2_entry_q[0] ? sram_read_data[63:32] : sram_read_data[31:0];
  assign d = s2_fwd_q ? res_q : read_half;

  // Parity check without the select muxes in front of the XOR trees: both
  // halves of the macro word are checked in parallel, and the forwarded result
  // carries its own registered parity flag.
  assign read_parity_ok_lo = ~^sram_read_data[31:0];
  assign read_parity_ok_hi = ~^sram_read_data[63:32];
  assign read_parity_ok = s2_entry_q[0] ? read_parity_ok_hi : read_parity_ok_lo;
  assign d_parity_ok = s2_fwd_q ? res_parity_ok_q : read_parity_ok;
  assign d_valid = d[27];
  assign port_hit = |(d[26:11] & s2_onehot_q);
  assign cleared_bitmap = d[26:11] & ~s2_onehot_q;
  assign bitmap_empty = cleared_bitmap == 16'd0;

  assign tok_live = s2_token_q && d_parity_ok && d_valid;
  assign tok_clear = tok_live && port_hit;
  assign tok_port_clear = tok_live && !port_hit;
  assign tok_free = tok_clear && bitmap_empty;
  assign hand_full = hand_count == 3'd4;
  assign free_to_list = tok_free && hand_full;
  assign free_to_buf = tok_free && !hand_full;
  assign pop_good = s2_pop_q && d_parity_ok;
  assign pop_bad = s2_pop_q && !d_parity_ok;

  // a freed entry linked onto the list holds the current head and its parity
  assign link_word = {3'b000, ^free_head_q, 20'd0, free_head_q};

  // Write data.  Its selects assume that the entry passed its checks (parity,
  // valid): those only gate the write enable and the result register, which
  // keeps the read entry when nothing is written.  Parity is updated
  // incrementally: clearing one bitmap bit flips it, setting a clear error bit
  // flips it.
  assign tok_hit = s2_token_q && port_hit;
  assign tok_miss = s2_token_q && !port_hit;
  assign tok_empty = tok_hit && bitmap_empty;

  always_comb begin
    write_word = s2_cword_q;
    if (tok_miss) begin
      write_word = {d[31:30], 1'b1, d[28] ^ ~d[29], d[27:0]};
    end
    if (tok_hit) begin
      write_word = {d[31:29], ~d[28], d[27], cleared_bitmap, d[10:0]};
    end
    if (tok_empty && !hand_full) begin
      write_word = 32'd0;
    end
    if (tok_empty && hand_full) begin
      write_word = link_word;
    end
    if (s2_pop_q) begin
      write_word = 32'd0;
    end
  end

  assign s2_write = s2_create_q | tok_live | pop_good;
  assign res_next = s2_write ? write_word : d;

  assign sram_write_enable = sweep_active | s2_write;
  assign sram_write_address = sweep_active ? sweep_addr_q : s2_entry_q[7:1];
  assign sram_write_data = sweep_active ? 64'd0 : {write_word, write_word};
  assign write_mask_half = s2_entry_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign sram_write_mask = sweep_active ? {64{1'b1}} : write_mask_half;

  // A written result has good parity, except a create's with parity injected;
  // an unwritten one is the entry as read.
  assign res_parity_ok_next = s2_create_q ? ~^s2_cword_q : d_parity_ok;

  always_ff @(posedge gclk) begin
    if (reset) begin
      res_q <= 32'd0;
      res_parity_ok_q <= 1'b1;
    end else if (s2_valid) begin
      res_q <= res_next;
      res_parity_ok_q <= res_parity_ok_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (reset) begin
      err_parity <= 1'b0;
      err_invalid <= 1'b0;
      err_port_clear <= 1'b0;
      completed <= 1'b0;
      popped <= 1'b0;
    end else begin
      err_parity <= (s2_token_q | s2_pop_q) && !d_parity_ok;
      err_invalid <= s2_token_q && d_parity_ok && !d_valid;
      err_port_clear <= tok_port_clear;
      completed <= tok_clear;
      popped <= s2_pop_q;
    end
  end

  // Child-done buffer
  assign done_push = tok_free;
  assign done_to_slot0 = !done_valid || (done_grant && !done1_valid_q);

  always_ff @(posedge gclk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_parent <= 11'd0;
      done_error <= 1'b0;
      done1_valid_q <= 1'b0;
      done1_parent_q <= 11'd0;
      done1_error_q <= 1'b0;
    end else begin
      if (done_grant) begin
        done_valid <= done1_valid_q;
        done_parent <= done1_parent_q;
        done_error <= done1_error_q;
        done1_valid_q <= 1'b0;
      end
      if (done_push && done_to_slot0) begin
        done_valid <= 1'b1;
        done_parent <= d[10:0];
        done_error <= d[29];
      end
      if (done_push && !done_to_slot0) begin
        done1_valid_q <= 1'b1;
        done1_parent_q <= d[10:0];
        done1_error_q <= d[29];
      end
    end
  end

  // Free-handle buffer, never-used counter, free list
  // one push per edge: a write-back (freed entry or a pop's result) first, else
  // the never-used counter while the buffer has room
  assign wb_push = free_to_buf | pop_good;
  assign nu_push = !wb_push && !nu_ptr_q[8] && !hand_full;
  assign hand_push = wb_push | nu_push;
  assign hand_push_entry = wb_push ? s2_entry_q : nu_ptr_q[7:0];
  assign hand_push_slot = 2'(hand_count - 3'(alloc));
  assign hand_count_next = hand_count + 3'(hand_push) - 3'(alloc);
  assign nu_ptr_next = nu_ptr_q + 9'(nu_push);

  always_ff @(posedge gclk) begin
    if (reset) begin
      hand_entry <= 8'd0;
      for (int i = 1; i < 4; i++) begin
        hand_q[i] <= 8'd0;
      end
      hand_count <= 3'd0;
      nu_ptr_q <= 9'd0;
    end else begin
      if (alloc) begin
        hand_entry <= hand_q[1];
        hand_q[1] <= hand_q[2];
        hand_q[2] <= hand_q[3];
      end
      if (hand_push && hand_push_slot == 2'd0) begin
        hand_entry <= hand_push_entry;
      end
      for (int i = 1; i < 4; i++) begin
        if (hand_push && hand_push_slot == 2'(i)) begin
          hand_q[i] <= hand_push_entry;
        end
      end
      hand_count <= hand_count_next;
      nu_ptr_q <= nu_ptr_next;
    end
  end

  always_comb begin
    list_len_next = list_len_q;
    if (free_to_list) begin
      list_len_next = list_len_q + 9'd1;
    end
    if (pop_good) begin
      list_len_next = list_len_q - 9'd1;
    end
    if (pop_bad) begin
      list_len_next = 9'd0;
    end
  end

  // free_count = never used + buffer + list.  A counter refill and a good pop
  // move an entry between those terms; an allocation takes one, a freed child
  // adds one, a pop with bad parity drops the list.  The candidates are formed
  // early and the stage-2 outcome selects among them.
  assign free_count_kept = free_count - 9'(alloc);
  assign free_count_freed = free_count_kept + 9'd1;
  assign free_count_dropped = free_count_kept - list_len_q;

  always_ff @(posedge gclk) begin
    if (reset) begin
      free_head_q <= 8'd0;
      list_len_q <= 9'd0;
      free_count <= 9'd256;
    end else begin
      if (free_to_list) begin
        free_head_q <= s2_entry_q;
      end
      if (pop_good) begin
        free_head_q <= d[7:0];
      end
      list_len_q <= list_len_next;
      free_count <= free_count_kept;
      if (tok_free) begin
        free_count <= free_count_freed;
      end
      if (pop_bad) begin
        free_count <= free_count_dropped;
      end
    end
  end

  // Clock gate enable
  assign refill_wanted = (!nu_ptr_q[8] && !hand_full) || pop_wanted;
  assign pulse_any = err_invalid | err_port_clear | err_parity | completed | popped;
  assign gate_enable = reset | !swept | (|tok_push) | alloc | cq_nonempty | cr_valid_q | done_valid | s2_valid | refill_wanted | pulse_any;

  // Assertions (checked once the sweep after a reset has ended)
  logic check_on;
  assign check_on = swept && !reset;

  always @(posedge clk) begin
    if (check_on) begin
      a_tok_room : assert ($countones(tok_push) <= int'(room))
        else $error("rcs_child_bank %0d: tokens pushed beyond the conflict queue room", BANK);
      a_alloc : assert (!alloc || (hand_count != 3'd0))
        else $error("rcs_child_bank %0d: allocation without a handle", BANK);
      a_create_free : assert (!alloc || !cr_valid_q || issue_create)
        else $error("rcs_child_bank %0d: allocation while the create register holds a create", BANK);
      a_done_grant : assert (!done_grant || done_valid)
        else $error("rcs_child_bank %0d: child-done grant without a child-done", BANK);
      a_done_overflow : assert (!done_push || !done1_valid_q || done_grant)
        else $error("rcs_child_bank %0d: child-done buffer overflow", BANK);
      a_hand_overflow : assert (!hand_push || (hand_count != 3'd4) || alloc)
        else $error("rcs_child_bank %0d: free-handle buffer overflow", BANK);
      a_one_issue : assert ($onehot0({issue_create, issue_token, issue_pop}))
        else $error("rcs_child_bank %0d: two operations issued in one cycle", BANK);
      a_one_pop : assert (!issue_pop || (!s2_pop_q && !s2_token_q))
        else $error("rcs_child_bank %0d: pop issued behind a pop or a token operation", BANK);
      a_counts : assert ((hand_count <= 3'd4) && (int'(cq_count_q) <= CONFLICT_DEPTH) && (list_len_q <= 9'd256))
        else $error("rcs_child_bank %0d: queue count out of range", BANK);
      a_free_count : assert ((free_count == (9'd256 - nu_ptr_q) + 9'(hand_count) + list_len_q) && (free_count <= 9'd256))
        else $error("rcs_child_bank %0d: free count inconsistent", BANK);
    end
  end

endmodule
