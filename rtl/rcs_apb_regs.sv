// APB registers
module rcs_apb_regs (
  input  logic        pclk,
  input  logic        apb_reset,
  // Address bits 1 and 0 are ignored, and only bits 8 to 0 of the write data
  // are ever written.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        reset,
  input  logic        running,
  input  logic [3:0]  conflict_depth,
  input  logic [3:0]  err_token,
  input  logic [15:0] err_credit,
  input  logic [7:0]  err_child_invalid,
  input  logic [7:0]  err_port_clear,
  input  logic [7:0]  err_child_parity,
  input  logic [7:0]  err_parent_invalid,
  input  logic [7:0]  err_parent_zero,
  input  logic [7:0]  err_parent_parity,
  input  logic        err_empty,
  input  logic [7:0]  completed,
  input  logic [7:0]  popped,
  input  logic        released,
  input  logic [1:0]  created,
  input  logic [71:0] free_count,
  output logic        inject_child,
  output logic        inject_parent,
  input  logic        inject_child_used,
  input  logic        inject_parent_used
);

  localparam logic [31:0] ID_VALUE = 32'h5243_5301;

  localparam logic [9:0] A_ID          = 10'h000;
  localparam logic [9:0] A_STATUS      = 10'h001;
  localparam logic [9:0] A_INJECT      = 10'h002;
  localparam logic [9:0] A_ERR_FLAGS   = 10'h003;
  localparam logic [9:0] A_ERR_COUNT   = 10'h004;
  localparam logic [9:0] A_CMP_COUNT   = 10'h005;
  localparam logic [9:0] A_REL_COUNT   = 10'h006;
  localparam logic [9:0] A_CHILD_COUNT = 10'h007;
  localparam logic [9:0] A_POP_COUNT   = 10'h008;
  localparam logic [9:0] A_FREE_COUNT  = 10'h010;

  function automatic logic [3:0] ones8(input logic [7:0] v);
    logic [3:0] n;
    n = 4'd0;
    for (int i = 0; i < 8; i++) begin
      n = n + {3'd0, v[i]};
    end
    return n;
  endfunction

  function automatic logic [4:0] ones16(input logic [15:0] v);
    logic [4:0] n;
    n = 5'd0;
    for (int i = 0; i < 16; i++) begin
      n = n + {4'd0, v[i]};
    end
    return n;
  endfunction

  function automatic logic [4:0] ones24(input logic [23:0] v);
    logic [4:0] n;
    n = 5'd0;
    for (int i = 0; i < 24; i++) begin
      n = n + {4'd0, v[i]};
    end
    return n;
  endfunction

  // pclk side

  logic        c_ack;
  logic        c_refused;
  logic [31:0] c_rdata;

  logic        running_p;
  logic        ack_p;

  rcs_sync u_running_sync (
    .clk (pclk),
    .d   (running),
    .q   (running_p)
  );

  rcs_sync u_ack_sync (
    .clk (pclk),
    .d   (c_ack),
    .q   (ack_p)
  );

  logic        p_busy;
  logic        p_req;
  logic [9:0]  p_addr;
  logic        p_write;
  logic [8:0]  p_wdata;
  logic        p_ready;
  logic        p_err;
  logic [31:0] p_rdata;
  logic        p_start;
  logic        p_abandon;
  logic        ack_low;
  logic        ack_idle;

  // A waiting access goes on while the master holds its access phase. A master
  // that leaves it (only an APB reset on the master's side does so before
  // pready) has abandoned the access: the request is dropped and no pready is
  // given to it, so that a stale answer never ends the master's next access.
  assign p_abandon = p_busy & ~(apb_psel & apb_penable);

  // An access starts when the slave is selected and is not ending an access in
  // this cycle: while it holds none (in either phase, so that an access whose
  // setup phase fell into an APB reset is still served), or at a setup phase
  // that abandons the access it holds.
  assign p_start = apb_psel & ~p_ready & (~p_busy | ~apb_penable);

  // The request rises only after the synchronized acknowledge has been low at
  // two edges in a row since the last request was dropped without its answer
  // (by an APB reset or an abandoned access). The acknowledge of such a request
  // can rise just after it was dropped; it is then seen high before a new
  // request rises, and is never taken for the answer to the new one.
  assign ack_idle = ~ack_p & ack_low;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      p_busy <= 1'b0;
      p_req <= 1'b0;
      p_addr <= 10'd0;
      p_write <= 1'b0;
      p_wdata <= 9'd0;
      p_ready <= 1'b0;
      p_err <= 1'b0;
      p_rdata <= 32'd0;
      ack_low <= 1'b0;
    end else begin
      ack_low <= ~ack_p & ~p_abandon;
      p_ready <= 1'b0;
      p_err <= 1'b0;
      p_rdata <= 32'd0;
      if (p_start) begin
        p_addr <= apb_paddr[11:2];
        p_write <= apb_pwrite;
        p_wdata <= apb_pwdata[8:0];
        if (!running_p) begin
          p_ready <= 1'b1;
          p_err <= 1'b1;
          p_req <= 1'b0;
          p_busy <= 1'b0;
        end else begin
          p_busy <= 1'b1;
          p_req <= ack_idle & ~p_busy;
        end
      end else if (p_abandon) begin
        p_req <= 1'b0;
        p_busy <= 1'b0;
      end else if (p_busy) begin
        if (p_req && ack_p) begin
          p_ready <= 1'b1;
          p_err <= c_refused;
          p_rdata <= c_refused ? 32'd0 : c_rdata;
          p_req <= 1'b0;
          p_busy <= 1'b0;
        end else if (!running_p) begin
          p_ready <= 1'b1;
          p_err <= 1'b1;
          p_req <= 1'b0;
          p_busy <= 1'b0;
        end else if (ack_idle) begin
          p_req <= 1'b1;
        end
      end
    end
  end

  assign apb_pready = p_ready;
  assign apb_pslverr = p_err;
  assign apb_prdata = p_rdata;

  // clk side: handshake

  logic req_c;
  logic req_seen;
  logic take;

  rcs_sync u_req_sync (
    .clk (clk),
    .d   (p_req),
    .q   (req_c)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_c;
    end
  end

  assign take = req_c & ~req_seen & ~reset;

  // clk side: event registers, registered once before they are counted

  logic [3:0]  e_token;
  logic [15:0] e_credit;
  logic [7:0]  e_child_invalid;
  logic [7:0]  e_port_clear;
  logic [7:0]  e_child_parity;
  logic [7:0]  e_parent_invalid;
  logic [7:0]  e_parent_zero;
  logic [7:0]  e_parent_parity;
  logic        e_empty;
  logic [7:0]  e_completed;
  logic [7:0]  e_popped;
  logic        e_released;
  logic [1:0]  e_created;

  always_ff @(posedge clk) begin
    if (reset) begin
      e_token <= 4'd0;
      e_credit <= 16'd0;
      e_child_invalid <= 8'd0;
      e_port_clear <= 8'd0;
      e_child_parity <= 8'd0;
      e_parent_invalid <= 8'd0;
      e_parent_zero <= 8'd0;
      e_parent_parity <= 8'd0;
      e_empty <= 1'b0;
      e_completed <= 8'd0;
      e_popped <= 8'd0;
      e_released <= 1'b0;
      e_created <= 2'd0;
    end else begin
      e_token <= err_token;
      e_credit <= err_credit;
      e_child_invalid <= err_child_invalid;
      e_port_clear <= err_port_clear;
      e_child_parity <= err_child_parity;
      e_parent_invalid <= err_parent_invalid;
      e_parent_zero <= err_parent_zero;
      e_parent_parity <= err_parent_parity;
      e_empty <= err_empty;
      e_completed <= completed;
      e_popped <= popped;
      e_released <= released;
      e_created <= created;
    end
  end

  logic [8:0] err_kinds;

  assign err_kinds = {e_empty, |e_parent_parity, |e_parent_zero, |e_parent_invalid,
                      |e_child_parity, |e_port_clear, |e_child_invalid, |e_credit, |e_token};

  // Second stage: counts of this cycle's events.
  logic [2:0] n_err_a;
  logic [4:0] n_err_b;
  logic [4:0] n_err_c;
  logic [4:0] n_err_d;
  logic [6:0] n_err;
  logic [3:0] n_cmp;
  logic [3:0] n_pop;
  logic       n_rel;
  logic [1:0] n_child;

  always_ff @(posedge clk) begin
    if (reset) begin
      n_err_a <= 3'd0;
      n_err_b <= 5'd0;
      n_err_c <= 5'd0;
      n_err_d <= 5'd0;
      n_err <= 7'd0;
      n_cmp <= 4'd0;
      n_pop <= 4'd0;
      n_rel <= 1'b0;
      n_child <= 2'd0;
    end else begin
      n_err_a <= 3'(ones8({3'd0, e_empty, e_token}));
      n_err_b <= ones16(e_credit);
      n_err_c <= ones24({e_child_invalid, e_port_clear, e_child_parity});
      n_err_d <= ones24({e_parent_invalid, e_parent_zero, e_parent_parity});
      n_err <= {4'd0, n_err_a} + {2'd0, n_err_b} + {2'd0, n_err_c} + {2'd0, n_err_d};
      n_cmp <= ones8(e_completed);
      n_pop <= ones8(e_popped);
      n_rel <= e_released;
      n_child <= {1'b0, e_created[0]} + {1'b0, e_created[1]};
    end
  end

  // clk side: registers

  logic [1:0]  inject_q;
  logic [8:0]  err_flags;
  logic [15:0] err_count;
  logic [31:0] cmp_count;
  logic [31:0] rel_count;
  logic [31:0] child_count;
  logic [31:0] pop_count;

  // Decode of the held address.
  logic [7:0]  free_sel;
  logic        is_free;
  logic        readable;
  logic        writable;
  logic        allowed;
  logic        do_write;
  logic        do_read;
  logic [31:0] read_value;

  assign is_free = p_addr[9:3] == A_FREE_COUNT[9:3];
  assign readable = (p_addr <= A_POP_COUNT) | is_free;
  assign writable = (p_addr == A_INJECT) | (p_addr == A_ERR_FLAGS);
  assign allowed = running & (p_write ? writable : readable);
  assign do_write = take & allowed & p_write;
  assign do_read = take & allowed & ~p_write;

  for (genvar b = 0; b < 8; b++) begin : g_free_sel
    assign free_sel[b] = is_free & (p_addr[2:0] == 3'(b));
  end

  always_comb begin
    read_value = 32'd0;
    case (p_addr)
      A_ID:          read_value = ID_VALUE;
      A_STATUS:      read_value = {20'd0, conflict_depth, 7'd0, running};
      A_INJECT:      read_value = {30'd0, inject_q};
      A_ERR_FLAGS:   read_value = {23'd0, err_flags};
      A_ERR_COUNT:   read_value = {16'd0, err_count};
      A_CMP_COUNT:   read_value = cmp_count;
      A_REL_COUNT:   read_value = rel_count;
      A_CHILD_COUNT: read_value = child_count;
      A_POP_COUNT:   read_value = pop_count;
      default:       read_value = 32'd0;
    endcase
    for (int b = 0; b < 8; b++) begin
      if (free_sel[b]) begin
        read_value = {23'd0, free_count[9*b +: 9]};
      end
    end
  end

  // Answer registers and acknowledge: not reset.
  always_ff @(posedge clk) begin
    if (take) begin
      c_refused <= ~allowed;
      c_rdata <= (allowed & ~p_write) ? read_value : 32'd0;
    end
    c_ack <= take | (c_ack & req_c);
  end

  logic        clear_count;
  logic [16:0] err_sum;

  assign clear_count = do_read & (p_addr == A_ERR_COUNT);
  assign err_sum = {1'b0, err_count} + {10'd0, n_err};

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_q <= 2'd0;
      err_flags <= 9'd0;
      err_count <= 16'd0;
      cmp_count <= 32'd0;
      rel_count <= 32'd0;
      child_count <= 32'd0;
      pop_count <= 32'd0;
    end else begin
      if (do_write && (p_addr == A_INJECT)) begin
        inject_q <= p_wdata[1:0];
      end else begin
        inject_q <= inject_q & ~{inject_parent_used, inject_child_used};
      end
      if (do_write && (p_addr == A_ERR_FLAGS)) begin
        err_flags <= (err_flags & ~p_wdata[8:0]) | err_kinds;
      end else begin
        err_flags <= err_flags | err_kinds;
      end
      if (clear_count) begin
        err_count <= {9'd0, n_err};
      end else if (err_sum[16]) begin
        err_count <= 16'hFFFF;
      end else begin
        err_count <= err_sum[15:0];
      end
      cmp_count <= cmp_count + {28'd0, n_cmp};
      rel_count <= rel_count + {31'd0, n_rel};
      child_count <= child_count + {30'd0, n_child};
      pop_count <= pop_count + {28'd0, n_pop};
    end
  end

  assign inject_child = inject_q[0];
  assign inject_parent = inject_q[1];

  // Assertions

  a_ack_falls : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (c_ack && !req_c) |=> !c_ack);
  a_one_take : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    take |-> !c_ack);

endmodule
