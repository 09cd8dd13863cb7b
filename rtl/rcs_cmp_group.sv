// Completion group
module rcs_cmp_group #(
  parameter int GROUP = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         running,
  input  logic [3:0]   cmp_valid,
  input  logic [127:0] cmp_token,
  output logic [3:0]   cmp_credit,
  output logic         lane_valid,
  output logic [10:0]  lane_handle,
  output logic [3:0]   lane_port,
  input  logic         lane_grant,
  output logic         err_token,
  output logic [3:0]   err_credit
);

  // Round robin pick: the first requester at or after start.
  function automatic logic [3:0] rr_pick(input logic [3:0] req, input logic [1:0] start);
    logic [3:0] grant;
    logic [1:0] idx;
    logic found;
    grant = 4'b0000;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      idx = start + 2'(k);
      if (!found && req[idx]) begin
        grant[idx] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    logic [1:0] idx;
    idx = 2'd0;
    for (int i = 0; i < 4; i++) begin
      idx = idx | ({2{onehot[i]}} & 2'(i));
    end
    return idx;
  endfunction

  // State

  // Staging slots, a ring of four per port.
  logic [3:0][3:0][31:0] st_data;
  logic [3:0][1:0]       st_wp;
  logic [3:0][1:0]       st_rp;
  logic [3:0][2:0]       st_cnt;

  // Credits: staged + held + owed + credit_q (a credit on its way) = 4.
  logic [3:0][2:0]       held;
  logic [3:0][2:0]       owed;
  logic [3:0]            credit_q;
  logic [3:0]            err_credit_q;

  // FIFO pointers in tokens and the count of queued tokens, per port.
  logic [3:0][5:0]       wptr;
  logic [3:0][5:0]       rptr;
  logic [3:0][6:0]       fcnt;

  // Round robin starts of the write and read arbiters.
  logic [1:0]            wr_start;
  logic [1:0]            rd_start;

  // The read in flight: issued at the last edge, its data is on read_data now.
  logic                  rd_valid;
  logic [1:0]            rd_port;
  logic                  rd_two;
  logic                  rd_half;

  // Lane buffer: entry 0 is the head. Each entry holds {port, handle}.
  logic [3:0][14:0]      lane_q;
  logic [2:0]            lane_cnt;
  logic                  lane_valid_q;

  // Token format errors not yet reported (a read can find two in one cycle).
  logic [1:0]            err_pend;
  logic                  err_token_q;

  // Staging and credits

  logic [3:0]            accept;
  logic [3:0]            credit_go;
  logic [3:0][31:0]      head0;
  logic [3:0][31:0]      head1;
  logic [3:0][1:0]       w_cnt;
  logic [3:0][1:0]       r_cnt;

  for (genvar q = 0; q < 4; q++) begin : g_port
    logic [1:0] rp_next_slot;

    // A token is taken while the sender holds a credit; else it is dropped
    // as a credit overrun. held > 0 implies a free staging slot.
    assign accept[q] = cmp_valid[q] & (held[q] != 3'd0);
    assign credit_go[q] = running & (owed[q] != 3'd0);
    assign rp_next_slot = st_rp[q] + 2'd1;
    assign head0[q] = st_data[q][st_rp[q]];
    assign head1[q] = st_data[q][rp_next_slot];

    // Staging slot data: the slot at the write pointer loads the pins while it
    // is free, so the load enable comes from registers only.
    for (genvar s = 0; s < 4; s++) begin : g_slot
      always_ff @(posedge clk) begin
        if (reset) begin
          st_data[q][s] <= 32'd0;
        end else if ((st_cnt[q] != 3'd4) && (st_wp[q] == 2'(s))) begin
          st_data[q][s] <= cmp_token[32*q +: 32];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        st_wp[q] <= 2'd0;
        st_rp[q] <= 2'd0;
        st_cnt[q] <= 3'd0;
        held[q] <= 3'd0;
        owed[q] <= 3'd4;
        credit_q[q] <= 1'b0;
        err_credit_q[q] <= 1'b0;
        wptr[q] <= 6'd0;
        rptr[q] <= 6'd0;
        fcnt[q] <= 7'd0;
      end else begin
        st_wp[q] <= st_wp[q] + {1'b0, accept[q]};
        st_rp[q] <= st_rp[q] + w_cnt[q];
        st_cnt[q] <= st_cnt[q] + {2'b00, accept[q]} - {1'b0, w_cnt[q]};
        held[q] <= held[q] + {2'b00, credit_q[q]} - {2'b00, accept[q]};
        owed[q] <= owed[q] - {2'b00, credit_go[q]} + {1'b0, w_cnt[q]};
        credit_q[q] <= credit_go[q];
        err_credit_q[q] <= cmp_valid[q] & (held[q] == 3'd0);
        wptr[q] <= wptr[q] + {4'd0, w_cnt[q]};
        rptr[q] <= rptr[q] + {4'd0, r_cnt[q]};
        fcnt[q] <= fcnt[q] + {5'd0, w_cnt[q]} - {5'd0, r_cnt[q]};
      end
    end
  end

  assign cmp_credit = credit_q;
  assign err_credit = err_credit_q;

  // FIFO write arbiter: one port a cycle, round robin among the ports with a
  // staged token and FIFO room. A full word when two tokens are staged and the
  // write pointer is even, else one half word under the mask.

  logic [3:0]  w_req;
  logic [3:0]  w_two_ok;
  logic [3:0]  w_grant;
  logic [1:0]  w_sel;
  logic        w_any;
  logic        w_two;
  logic [5:0]  w_ptr;
  logic [31:0] w_tok_a;
  logic [31:0] w_tok_b;
  logic [63:0] fifo_wdata;
  logic [63:0] fifo_wmask;
  logic [6:0]  fifo_waddr;

  for (genvar q = 0; q < 4; q++) begin : g_wreq
    assign w_req[q] = (st_cnt[q] != 3'd0) & (fcnt[q] != 7'd64);
    assign w_two_ok[q] = (st_cnt[q] >= 3'd2) & ~wptr[q][0] & (fcnt[q] <= 7'd62);
    assign w_cnt[q] = w_grant[q] ? (w_two_ok[q] ? 2'd2 : 2'd1) : 2'd0;
  end

  assign w_grant = rr_pick(w_req, wr_start);
  assign w_sel = encode4(w_grant);
  assign w_any = |w_req;
  assign w_two = w_two_ok[w_sel];
  assign w_ptr = wptr[w_sel];
  assign w_tok_a = head0[w_sel];
  assign w_tok_b = head1[w_sel];
  assign fifo_waddr = {w_sel, w_ptr[5:1]};
  assign fifo_wdata = w_ptr[0] ? {w_tok_a, w_tok_a} : {w_tok_b, w_tok_a};
  assign fifo_wmask = w_two ? {64{1'b1}} : (w_ptr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}});

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_start <= 2'd0;
    end else if (w_any) begin
      wr_start <= w_sel + 2'd1;
    end
  end

  // FIFO read arbiter: one port a cycle, round robin among the ports with
  // queued tokens (written at earlier edges). A read issues only while the lane
  // buffer plus the read in flight hold two tokens or fewer, and while no token
  // format error waits to be reported (r_room, a register loaded with that
  // condition on the next cycle's state).

  logic [2:0]  rd_inflight;
  logic        r_room;
  logic        r_room_next;
  logic [3:0]  r_req;
  logic [3:0]  r_two_ok;
  logic [3:0]  r_grant;
  logic [1:0]  r_sel;
  logic        r_any;
  logic        r_two;
  logic [5:0]  r_ptr;
  logic [6:0]  fifo_raddr;
  logic [63:0] fifo_rdata;

  assign rd_inflight = rd_valid ? (rd_two ? 3'd2 : 3'd1) : 3'd0;

  for (genvar q = 0; q < 4; q++) begin : g_rreq
    assign r_req[q] = r_room & (fcnt[q] != 7'd0);
    assign r_two_ok[q] = ~rptr[q][0] & (fcnt[q] >= 7'd2);
    assign r_cnt[q] = r_grant[q] ? (r_two_ok[q] ? 2'd2 : 2'd1) : 2'd0;
  end

  assign r_grant = rr_pick(r_req, rd_start);
  assign r_sel = encode4(r_grant);
  assign r_any = |r_req;
  assign r_ptr = rptr[r_sel];
  assign r_two = r_two_ok[r_sel];
  assign fifo_raddr = {r_sel, r_ptr[5:1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_start <= 2'd0;
      rd_valid <= 1'b0;
      rd_port <= 2'd0;
      rd_two <= 1'b0;
      rd_half <= 1'b0;
    end else begin
      if (r_any) begin
        rd_start <= r_sel + 2'd1;
      end
      rd_valid <= r_any;
      rd_port <= r_sel;
      rd_two <= r_two;
      rd_half <= r_ptr[0];
    end
  end

  rcs_sram_128x64 u_fifo (
    .clk           (clk),
    .read_enable   (r_any),
    .read_address  (fifo_raddr),
    .read_data     (fifo_rdata),
    .write_enable  (w_any),
    .write_address (fifo_waddr),
    .write_data    (fifo_wdata),
    .write_mask    (fifo_wmask)
  );

  // Token check and lane buffer

  logic [31:0] tok_lo;
  logic [31:0] tok_hi;
  logic [3:0]  exp_port;
  logic        ok_lo;
  logic        ok_hi;
  logic        first_hi;
  logic        good0;
  logic        good1;
  logic [1:0]  n_in;
  logic [1:0]  n_bad;
  logic [14:0] ins0;
  logic [14:0] ins1;
  logic        pop;
  logic [2:0]  base;
  logic [2:0]  lane_cnt_next;
  logic [3:0][14:0] lane_next;
  logic [2:0]  err_total;

  // Both halves of the word are checked; the read takes the low half first in
  // a two-token read, else the half at its read pointer.
  assign tok_lo = fifo_rdata[31:0];
  assign tok_hi = fifo_rdata[63:32];
  assign exp_port = {2'(GROUP), rd_port};
  assign ok_lo = ~(^tok_lo) & (tok_lo[14:11] == exp_port);
  assign ok_hi = ~(^tok_hi) & (tok_hi[14:11] == exp_port);
  assign first_hi = ~rd_two & rd_half;
  assign good0 = rd_valid & (first_hi ? ok_hi : ok_lo);
  assign good1 = rd_valid & rd_two & ok_hi;
  assign n_in = {1'b0, good0} + {1'b0, good1};
  assign n_bad = rd_inflight[1:0] - n_in;
  assign ins0 = (good0 & ~first_hi) ? tok_lo[14:0] : tok_hi[14:0];
  assign ins1 = tok_hi[14:0];

  assign pop = lane_grant & lane_valid_q;
  assign base = lane_cnt - {2'b00, pop};
  assign lane_cnt_next = base + {1'b0, n_in};

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [14:0] shifted;
    if (i < 3) begin : g_mid
      assign shifted = pop ? lane_q[i+1] : lane_q[i];
    end else begin : g_top
      assign shifted = pop ? 15'd0 : lane_q[i];
    end
    always_comb begin
      if ((n_in != 2'd0) && (base == 3'(i))) begin
        lane_next[i] = ins0;
      end else if ((n_in == 2'd2) && ((base + 3'd1) == 3'(i))) begin
        lane_next[i] = ins1;
      end else begin
        lane_next[i] = shifted;
      end
    end
  end

  assign err_total = {1'b0, err_pend} + {1'b0, n_bad};

  logic [1:0] err_pend_next;
  logic [2:0] rd_inflight_next;

  assign err_pend_next = 2'(err_total - {2'b00, err_total != 3'd0});
  assign rd_inflight_next = r_any ? (r_two ? 3'd2 : 3'd1) : 3'd0;
  assign r_room_next = ((lane_cnt_next + rd_inflight_next) <= 3'd2) & (err_pend_next == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_q <= '0;
      lane_cnt <= 3'd0;
      lane_valid_q <= 1'b0;
      err_pend <= 2'd0;
      err_token_q <= 1'b0;
      r_room <= 1'b1;
    end else begin
      lane_q <= lane_next;
      lane_cnt <= lane_cnt_next;
      lane_valid_q <= lane_cnt_next != 3'd0;
      err_token_q <= err_total != 3'd0;
      err_pend <= err_pend_next;
      r_room <= r_room_next;
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_handle = lane_q[0][10:0];
  assign lane_port = lane_q[0][14:11];
  assign err_token = err_token_q;

  // Assertions

  for (genvar q = 0; q < 4; q++) begin : g_check
    a_credit_sum : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      ({1'b0, st_cnt[q]} + {1'b0, held[q]} + {1'b0, owed[q]} + {3'b000, credit_q[q]}) == 4'd4);
    a_fifo_count : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      (fcnt[q] <= 7'd64) && (fcnt[q][5:0] == 6'(wptr[q] - rptr[q])));
  end

  a_read_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    r_room == (((lane_cnt + rd_inflight) <= 3'd2) && (err_pend == 2'd0)));
  a_lane_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    lane_cnt_next <= 3'd4);
  a_err_bound : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    err_total <= 3'd3);
  a_grant_valid : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    lane_grant |-> lane_valid_q);

endmodule
