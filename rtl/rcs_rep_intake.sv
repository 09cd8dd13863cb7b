// Replication intake
module rcs_rep_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         running,
  input  logic         rep_valid,
  input  logic [63:0]  rep_data,
  output logic         rep_ready,
  output logic [23:0]  rep_handles,
  input  logic [63:0]  hand_entry,
  input  logic [23:0]  hand_count,
  output logic [7:0]   alloc,
  output logic [10:0]  alloc_parent,
  output logic [127:0] alloc_bitmap,
  output logic [7:0]   alloc_bad_parity,
  output logic [7:0]   create,
  output logic [7:0]   create_entry,
  output logic [5:0]   create_count,
  output logic [11:0]  create_head,
  output logic [2:0]   create_queue,
  output logic         create_bad_parity,
  input  logic         inject_child,
  input  logic         inject_parent,
  output logic         inject_child_used,
  output logic         inject_parent_used,
  output logic         err_empty,
  output logic [1:0]   created
);

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] idx;
    idx = 3'd0;
    for (int i = 0; i < 8; i++) begin
      idx = idx | ({3{onehot[i]}} & 3'(i));
    end
    return idx;
  endfunction

  // Request register

  logic        rep_ready_q;
  logic        req_valid;
  logic [63:0] req_data;
  logic [7:0]  from;
  logic [23:0] handles_q;

  // The data register loads while rep_ready is high, so its load enable comes
  // from a register; it is used only when req_valid says that it was taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      req_data <= 64'd0;
    end else begin
      req_valid <= rep_valid & rep_ready_q;
      if (rep_ready_q) begin
        req_data <= rep_data;
      end
    end
  end

  logic [15:0] bitmap0;
  logic [15:0] bitmap1;
  logic [11:0] head;
  logic [2:0]  queue;
  logic [5:0]  count;
  logic [10:0] parent;
  logic        need0;
  logic        need1;
  logic        make_parent;

  assign bitmap0 = req_data[15:0];
  assign bitmap1 = req_data[31:16];
  assign head = req_data[43:32];
  assign queue = req_data[46:44];
  assign count = req_data[52:47];
  assign parent = req_data[63:53];
  assign need0 = req_valid & (bitmap0 != 16'd0);
  assign need1 = req_valid & (bitmap1 != 16'd0);
  assign make_parent = req_valid & (count != 6'd0);

  // Allocation

  logic [7:0]       eligible;
  logic [7:0]       fragile;
  logic [7:0]       first;
  logic [7:0]       second;
  logic [7:0]       alloc0;
  logic [7:0]       alloc1;
  logic [2:0]       bank0;
  logic [2:0]       bank1;
  logic [7:0]       entry0;
  logic [7:0]       entry1;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [7:0] ahead;
    logic       ge1;
    logic       ge2;

    // A bank's create register is always free for an allocation, since its
    // create issues in the cycle after it is loaded.
    assign eligible[b] = hand_count[3*b +: 3] != 3'd0;
    // An allocation leaves the bank without a handle.
    assign fragile[b] = hand_count[3*b +: 3] == 3'd1;

    // Eligible banks that come before this one, from the pointer on: bank m
    // comes before bank b when (m < b) ? (from[m] | ~from[b]) : (from[m] & ~from[b]).
    for (genvar m = 0; m < 8; m++) begin : g_other
      if (m == b) begin : g_self
        assign ahead[m] = 1'b0;
      end else if (m < b) begin : g_low
        assign ahead[m] = eligible[m] & (from[m] | ~from[b]);
      end else begin : g_high
        assign ahead[m] = eligible[m] & (from[m] & ~from[b]);
      end
    end

    always_comb begin
      ge2 = 1'b0;
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          ge2 = ge2 | (ahead[i] & ahead[j]);
        end
      end
    end
    assign ge1 = |ahead;

    assign first[b] = eligible[b] & ~ge1;
    assign second[b] = eligible[b] & ge1 & ~ge2;
  end

  assign alloc0 = need0 ? first : 8'd0;
  assign alloc1 = need1 ? second : 8'd0;
  assign bank0 = encode8(first);
  assign bank1 = encode8(second);
  assign entry0 = hand_entry[8*bank0 +: 8];
  assign entry1 = hand_entry[8*bank1 +: 8];

  // Parity injection: the first child created after the flag is set, and the
  // first parent.
  logic bad0;
  logic bad1;
  logic bad_parent;

  assign bad0 = inject_child & need0;
  assign bad1 = inject_child & ~need0 & need1;
  assign bad_parent = inject_parent & make_parent;

  assign alloc = alloc0 | alloc1;
  assign alloc_parent = parent;
  for (genvar b = 0; b < 8; b++) begin : g_alloc
    assign alloc_bitmap[16*b +: 16] = first[b] ? bitmap0 : bitmap1;
    assign alloc_bad_parity[b] = (alloc0[b] & bad0) | (alloc1[b] & bad1);
  end

  for (genvar p = 0; p < 8; p++) begin : g_create
    assign create[p] = make_parent & (parent[2:0] == 3'(p));
  end
  assign create_entry = parent[10:3];
  assign create_count = count;
  assign create_head = head;
  assign create_queue = queue;
  assign create_bad_parity = bad_parent;

  assign inject_child_used = bad0 | bad1;
  assign inject_parent_used = bad_parent;
  assign err_empty = req_valid & ~need0 & ~need1 & ~make_parent;
  assign created = {need1, need0};

  // rep_ready, handles and the pointer

  logic [7:0] eligible_after;
  logic [3:0] n_after;
  logic       ready_next;

  assign eligible_after = eligible & ~(alloc & fragile);

  always_comb begin
    n_after = 4'd0;
    for (int b = 0; b < 8; b++) begin
      n_after = n_after + {3'd0, eligible_after[b]};
    end
  end

  assign ready_next = running & (n_after >= 4'd4);

  // The pointer moves to the bank after the last one allocated: the banks
  // above it come first. (No bank above bank 7 leaves all low, which orders
  // the banks as all high does, from bank 0.)
  logic [7:0] from_after0;
  logic [7:0] from_after1;

  for (genvar b = 0; b < 8; b++) begin : g_from
    assign from_after0[b] = |(first & 8'((9'd1 << b) - 9'd1));
    assign from_after1[b] = |(second & 8'((9'd1 << b) - 9'd1));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rep_ready_q <= 1'b0;
      handles_q <= 24'd0;
      from <= 8'hFF;
    end else begin
      rep_ready_q <= ready_next;
      handles_q <= {need1, need1 ? {entry1, bank1} : 11'd0, need0, need0 ? {entry0, bank0} : 11'd0};
      if (need1) begin
        from <= from_after1;
      end else if (need0) begin
        from <= from_after0;
      end
    end
  end

  assign rep_ready = rep_ready_q;
  assign rep_handles = handles_q;

  // Assertions: an accepted request always finds its banks.

  a_child0_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    need0 |-> (first != 8'd0));
  a_child1_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    need1 |-> (second != 8'd0));
  a_distinct : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (alloc0 & alloc1) == 8'd0);

endmodule
