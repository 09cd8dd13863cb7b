// Chain crossbar
module rcs_chain_xbar (
  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   done_valid,
  input  logic [87:0]  done_parent,
  input  logic [7:0]   done_error,
  output logic [7:0]   done_grant,
  input  logic [31:0]  parent_room,
  output logic [15:0]  dec_push,
  output logic [127:0] dec_entry,
  output logic [15:0]  dec_error
);

  // first[i]: child bank i is at or after this cycle's starting one; the
  // start moves up by one each cycle. The highest child bank always is.
  logic [6:0] first_q;
  logic [7:0] first;

  assign first = {1'b1, first_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q <= 7'h7F;
    end else if (first_q == 7'd0) begin
      first_q <= 7'h7F;
    end else begin
      first_q <= {first_q[5:0], 1'b0};
    end
  end

  // Room of each parent bank: at least one and at least two free slots.
  logic [7:0] room_ge1;
  logic [7:0] room_ge2;

  for (genvar p = 0; p < 8; p++) begin : g_room
    assign room_ge1[p] = parent_room[4*p +: 4] != 4'd0;
    assign room_ge2[p] = parent_room[4*p +: 4] >= 4'd2;
  end

  logic [7:0][2:0] bank;
  logic [7:0]      slot;

  for (genvar c = 0; c < 8; c++) begin : g_bank
    assign bank[c] = done_parent[11*c +: 3];
  end

  for (genvar c = 0; c < 8; c++) begin : g_child
    logic [7:0] ahead;
    logic       ge1;
    logic       ge2;

    // Child banks that address the same parent bank and come earlier in this
    // cycle's order.
    for (genvar m = 0; m < 8; m++) begin : g_other
      if (m == c) begin : g_self
        assign ahead[m] = 1'b0;
      end else if (m < c) begin : g_low
        assign ahead[m] = done_valid[m] & (bank[m] == bank[c]) & (first[m] | ~first[c]);
      end else begin : g_high
        assign ahead[m] = done_valid[m] & (bank[m] == bank[c]) & (first[m] & ~first[c]);
      end
    end

    // At least one, and at least two, ahead.
    always_comb begin
      ge2 = 1'b0;
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          ge2 = ge2 | (ahead[i] & ahead[j]);
        end
      end
    end
    assign ge1 = |ahead;

    assign done_grant[c] = done_valid[c] & ~ge2 & (ge1 ? room_ge2[bank[c]] : room_ge1[bank[c]]);
    assign slot[c] = ge1;
  end

  // The pushes into each parent bank come straight from the number of child
  // banks that address it, which keeps the path to the banks' conflict queue
  // counts short; the grants above pick the same child banks.
  for (genvar p = 0; p < 8; p++) begin : g_push
    logic [7:0] req;
    logic       req_ge2;

    for (genvar c = 0; c < 8; c++) begin : g_req
      assign req[c] = done_valid[c] & (bank[c] == 3'(p));
    end

    always_comb begin
      req_ge2 = 1'b0;
      for (int i = 0; i < 8; i++) begin
        for (int j = i + 1; j < 8; j++) begin
          req_ge2 = req_ge2 | (req[i] & req[j]);
        end
      end
    end

    assign dec_push[2*p] = (|req) & room_ge1[p];
    assign dec_push[2*p + 1] = req_ge2 & room_ge2[p];
  end

  for (genvar p = 0; p < 8; p++) begin : g_parent
    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic [7:0] sel;
      logic [7:0] entry;
      for (genvar c = 0; c < 8; c++) begin : g_sel
        assign sel[c] = done_grant[c] & (bank[c] == 3'(p)) & (slot[c] == 1'(s));
      end
      always_comb begin
        entry = 8'd0;
        for (int c = 0; c < 8; c++) begin
          entry = entry | ({8{sel[c]}} & done_parent[11*c + 3 +: 8]);
        end
      end
      assign dec_entry[16*p + 8*s +: 8] = entry;
      assign dec_error[2*p + s] = |(sel & done_error);

      // One child bank a slot, and the one that the push counts.
      a_one_slot : assert property (@(posedge clk) disable iff (reset !== 1'b0)
        $onehot0(sel) && (dec_push[2*p + s] == (sel != 8'd0)));
    end

    // Slot 1 only beside slot 0, and never beyond the parent bank's room.
    a_slot_order : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      dec_push[2*p + 1] |-> dec_push[2*p]);
    a_slot_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $countones(dec_push[2*p +: 2]) <= int'(parent_room[4*p +: 4]));
  end

  a_grants : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $countones(done_grant) == $countones(dec_push));

endmodule
