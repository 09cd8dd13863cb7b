// Parent bank engine
module rcs_parent_bank #(
    parameter int BANK           = 0,
    parameter int CONFLICT_DEPTH = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    output logic        swept,
    input  logic        create,
    input  logic [7:0]  create_entry,
    input  logic [5:0]  create_count,
    input  logic [11:0] create_head,
    input  logic [2:0]  create_queue,
    input  logic        create_bad_parity,
    input  logic [1:0]  dec_push,
    input  logic [15:0] dec_entry,
    input  logic [1:0]  dec_error,
    output logic [3:0]  room,
    output logic        rel_valid,
    output logic [27:0] rel_data,
    input  logic        rel_grant,
    output logic        err_invalid,
    output logic        err_zero,
    output logic        err_parity
);

  localparam int SLOTS = 2;
  localparam int PTR_W = $clog2(CONFLICT_DEPTH);
  localparam logic [2:0] BANK_ID = 3'(BANK);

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
  logic [63:0] write_mask_half;

  // sweep
  logic [6:0]  sweep_addr_q;
  logic        sweep_active;

  // conflict queue (decrements)
  logic [7:0]       cq_entry_q [CONFLICT_DEPTH];
  logic             cq_error_q [CONFLICT_DEPTH];
  logic [PTR_W-1:0] cq_rd_q;
  logic [PTR_W-1:0] cq_wr_q;
  logic [3:0]       cq_count_q;
  logic [3:0]       cq_count_next;
  logic             cq_nonempty;
  logic [1:0]       dec_offset [SLOTS];
  logic [1:0]       dec_total;
  logic [PTR_W-1:0] dec_slot [SLOTS];

  // create register
  logic        cr_valid_q;
  logic [7:0]  cr_entry_q;
  logic [5:0]  cr_cnt_q;
  logic [11:0] cr_head_q;
  logic [2:0]  cr_queue_q;
  logic        cr_bad_q;
  logic        create_parity;
  logic [31:0] create_word;

  // release buffer, slot 0 is the output (rel_valid, rel_data)
  logic        rel1_valid_q;
  logic [27:0] rel1_data_q;
  logic        rel_push;
  logic [27:0] rel_push_data;
  logic        rel_to_slot0;
  logic        rel_has_room;

  // issue
  logic        issue_create;
  logic        issue_dec;
  logic [7:0]  issue_entry;

  // stage 2
  logic        s2_create_q;
  logic        s2_dec_q;
  logic        s2_valid;
  logic [7:0]  s2_entry_q;
  logic        s2_error_q;
  logic        s2_fwd_q;
  logic        s2_hpar_q;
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
  logic [5:0]  d_count;
  logic [5:0]  count_dec;
  logic        count_zero;
  logic        count_last;
  logic        error_new;
  logic        parity_new;
  logic        dec_live;
  logic        dec_ok;
  logic        dec_release;
  logic        rel_parity;
  logic        s2_write;
  logic [31:0] write_word;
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

  // Conflict queue: up to two pushes per edge, slot 0 first, one pop
  function automatic logic [PTR_W-1:0] ptr_add(input logic [PTR_W-1:0] base, input logic [1:0] offset);
    logic [4:0] sum;
    sum = 5'(base) + 5'(offset);
    if (sum >= 5'(CONFLICT_DEPTH)) begin
      sum = sum - 5'(CONFLICT_DEPTH);
    end
    return sum[PTR_W-1:0];
  endfunction

  assign dec_offset[0] = 2'd0;
  assign dec_offset[1] = 2'(dec_push[0]);
  assign dec_total = 2'(dec_push[0]) + 2'(dec_push[1]);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      dec_slot[s] = ptr_add(cq_wr_q, dec_offset[s]);
    end
  end

  assign cq_nonempty = cq_count_q != 4'd0;
  assign cq_count_next = cq_count_q + 4'(dec_total) - 4'(issue_dec);

  always_ff @(posedge gclk) begin
    if (reset) begin
      for (int i = 0; i < CONFLICT_DEPTH; i++) begin
        cq_entry_q[i] <= 8'd0;
        cq_error_q[i] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (dec_push[s]) begin
          cq_entry_q[dec_slot[s]] <= dec_entry[8*s +: 8];
          cq_error_q[dec_slot[s]] <= dec_error[s];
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
      cq_wr_q <= ptr_add(cq_wr_q, dec_total);
      if (issue_dec) begin
        cq_rd_q <= ptr_add(cq_rd_q, 2'd1);
      end
      cq_count_q <= cq_count_next;
      room <= 4'(CONFLICT_DEPTH) - cq_count_next;
    end
  end

  // Create register: loaded by a create from the intake. Once the bank has
  // swept, a create issues in the cycle after it is loaded, ahead of every
  // decrement, so the register is free again at the next create.
  always_ff @(posedge gclk) begin
    if (reset) begin
      cr_valid_q <= 1'b0;
      cr_entry_q <= 8'd0;
      cr_cnt_q <= 6'd0;
      cr_head_q <= 12'd0;
      cr_queue_q <= 3'd0;
      cr_bad_q <= 1'b0;
    end else begin
      cr_valid_q <= create | (cr_valid_q & !issue_create);
      if (create) begin
        cr_entry_q <= create_entry;
        cr_cnt_q <= create_count;
        cr_head_q <= create_head;
        cr_queue_q <= create_queue;
        cr_bad_q <= create_bad_parity;
      end
    end
  end

  // whole entry of the create: valid, count, head, queue,
  // error clear and even parity (inverted when the create carries bad parity)
  assign create_parity = ^{cr_queue_q, cr_head_q, cr_cnt_q} ^ 1'b1 ^ cr_bad_q;
  assign create_word = {8'd0, create_parity, 1'b0, 1'b1, cr_queue_q, cr_head_q, cr_cnt_q};

  // Issue
  // A decrement needs a release slot for itself and for a decrement in flight:
  // release count + in-flight decrement <= 1.
  assign rel_has_room = !rel1_valid_q && !(rel_valid && s2_dec_q);

  assign issue_create = swept && cr_valid_q;
  assign issue_dec = swept && !cr_valid_q && cq_nonempty && rel_has_room;
  assign issue_entry = issue_create ? cr_entry_q : cq_entry_q[cq_rd_q];

  assign sram_read_enable = issue_dec;
  assign sram_read_address = cq_entry_q[cq_rd_q][7:1];

  always_ff @(posedge gclk) begin
    if (reset) begin
      s2_create_q <= 1'b0;
      s2_dec_q <= 1'b0;
      s2_entry_q <= 8'd0;
      s2_error_q <= 1'b0;
      s2_fwd_q <= 1'b0;
      s2_hpar_q <= 1'b0;
      s2_cword_q <= 32'd0;
    end else begin
      s2_create_q <= issue_create;
      s2_dec_q <= issue_dec;
      s2_entry_q <= issue_entry;
      s2_error_q <= cq_error_q[cq_rd_q];
      s2_fwd_q <= s2_valid && (s2_entry_q == issue_entry);
      s2_hpar_q <= ^{issue_entry, BANK_ID};
      s2_cword_q <= create_word;
    end
  end

  // Stage 2: forward, check, decrement, write back
  assign s2_valid = s2_create_q | s2_dec_q;
  assign read_half = s2_entry_q[0] ? sram_read_data[63:32] : sram_read_data[31:0];
  assign d = s2_fwd_q ? res_q : read_half;

  // Parity check without the select muxes in front of the XOR trees: both
  // halves of the macro word are checked in parallel, and the forwarded result
  // carries its own registered parity flag.
  assign read_parity_ok_lo = ~^sram_read_data[31:0];
  assign read_parity_ok_hi = ~^sram_read_data[63:32];
  assign read_parity_ok = s2_entry_q[0] ? read_parity_ok_hi : read_parity_ok_lo;
  assign d_parity_ok = s2_fwd_q ? res_parity_ok_q : read_parity_ok;
  assign d_valid = d[21];
  assign d_count = d[5:0];
  assign count_dec = d_count - 6'd1;
  assign count_zero = d_count == 6'd0;
  assign count_last = d_count == 6'd1;
  assign error_new = d[22] | s2_error_q;
  // incremental parity: the decrement flips bits count ^ (count - 1), and a
  // newly set error bit flips one more
  assign parity_new = d[23] ^ (^(d_count ^ count_dec)) ^ (s2_error_q & ~d[22]);

  assign dec_live = s2_dec_q && d_parity_ok && d_valid;
  assign dec_ok = dec_live && !count_zero;
  assign dec_release = dec_ok && count_last;

  // Write data.  Its selects assume that the entry passed its checks (parity,
  // valid, count nonzero): those only gate the write enable and the result
  // register, which keeps the read entry when nothing is written.
  always_comb begin
    write_word = s2_cword_q;
    if (s2_dec_q) begin
      write_word = {d[31:24], parity_new, error_new, d[21:6], count_dec};
    end
    if (s2_dec_q && count_last) begin
      write_word = 32'd0;
    end
  end

  assign s2_write = s2_create_q | dec_ok;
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
      err_zero <= 1'b0;
    end else begin
      err_parity <= s2_dec_q && !d_parity_ok;
      err_invalid <= s2_dec_q && d_parity_ok && !d_valid;
      err_zero <= dec_live && count_zero;
    end
  end

  // Release buffer
  assign rel_parity = ^d[20:6] ^ s2_hpar_q ^ error_new;
  assign rel_push = dec_release;
  assign rel_push_data = {rel_parity, error_new, s2_entry_q, BANK_ID, d[20:18], d[17:6]};
  assign rel_to_slot0 = !rel_valid || (rel_grant && !rel1_valid_q);

  always_ff @(posedge gclk) begin
    if (reset) begin
      rel_valid <= 1'b0;
      rel_data <= 28'd0;
      rel1_valid_q <= 1'b0;
      rel1_data_q <= 28'd0;
    end else begin
      if (rel_grant) begin
        rel_valid <= rel1_valid_q;
        rel_data <= rel1_data_q;
        rel1_valid_q <= 1'b0;
      end
      if (rel_push && rel_to_slot0) begin
        rel_valid <= 1'b1;
        rel_data <= rel_push_data;
      end
      if (rel_push && !rel_to_slot0) begin
        rel1_valid_q <= 1'b1;
        rel1_data_q <= rel_push_data;
      end
    end
  end

  // Clock gate enable
  assign pulse_any = err_invalid | err_zero | err_parity;
  assign gate_enable = reset | !swept | create | (|dec_push) | cr_valid_q | cq_nonempty | rel_valid | s2_valid | pulse_any;

  // Assertions (checked once the sweep after a reset has ended)
  logic check_on;
  assign check_on = swept && !reset;

  always @(posedge clk) begin
    if (check_on) begin
      a_dec_room : assert ($countones(dec_push) <= int'(room))
        else $error("rcs_parent_bank %0d: decrements pushed beyond the conflict queue room", BANK);
      a_create_free : assert (!create || !cr_valid_q || issue_create)
        else $error("rcs_parent_bank %0d: create while the create register holds a create", BANK);
      a_rel_grant : assert (!rel_grant || rel_valid)
        else $error("rcs_parent_bank %0d: release grant without a release", BANK);
      a_rel_overflow : assert (!rel_push || !rel1_valid_q || rel_grant)
        else $error("rcs_parent_bank %0d: release buffer overflow", BANK);
      a_one_issue : assert (!(issue_create && issue_dec))
        else $error("rcs_parent_bank %0d: two operations issued in one cycle", BANK);
      a_counts : assert (int'(cq_count_q) <= CONFLICT_DEPTH)
        else $error("rcs_parent_bank %0d: queue count out of range", BANK);
    end
  end

endmodule
