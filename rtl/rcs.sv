// Glarus-RCS scoreboard top
module rcs #(
  parameter int CONFLICT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  cmp_valid,
  input  logic [511:0] cmp_token,
  output logic [15:0]  cmp_credit,

  input  logic         rep_valid,
  input  logic [63:0]  rep_data,
  output logic         rep_ready,
  output logic [23:0]  rep_handles,

  output logic         rel_valid,
  output logic [27:0]  rel_data,
  input  logic         rel_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // Scan chains are stitched after placement; the RTL leaves scan_in unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // Resets and the running flag

  logic reset;
  logic apb_reset;
  logic running;

  rcs_reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  rcs_reset_sync u_apb_reset_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .reset (apb_reset)
  );

  logic [7:0] child_swept;
  logic [7:0] parent_swept;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
    end else begin
      running <= (&child_swept) & (&parent_swept);
    end
  end

  // Completion groups and the completion crossbar

  logic [15:0]  credit_raw;
  logic [3:0]   lane_valid;
  logic [43:0]  lane_handle;
  logic [15:0]  lane_port;
  logic [3:0]   lane_grant;
  logic [3:0]   err_token;
  logic [15:0]  err_credit;

  rcs_cmp_group #(
    .GROUP (0)
  ) u_cmp_group_0 (
    .clk         (clk),
    .reset       (reset),
    .running     (running),
    .cmp_valid   (cmp_valid[3:0]),
    .cmp_token   (cmp_token[127:0]),
    .cmp_credit  (credit_raw[3:0]),
    .lane_valid  (lane_valid[0]),
    .lane_handle (lane_handle[10:0]),
    .lane_port   (lane_port[3:0]),
    .lane_grant  (lane_grant[0]),
    .err_token   (err_token[0]),
    .err_credit  (err_credit[3:0])
  );

  rcs_cmp_group #(
    .GROUP (1)
  ) u_cmp_group_1 (
    .clk         (clk),
    .reset       (reset),
    .running     (running),
    .cmp_valid   (cmp_valid[7:4]),
    .cmp_token   (cmp_token[255:128]),
    .cmp_credit  (credit_raw[7:4]),
    .lane_valid  (lane_valid[1]),
    .lane_handle (lane_handle[21:11]),
    .lane_port   (lane_port[7:4]),
    .lane_grant  (lane_grant[1]),
    .err_token   (err_token[1]),
    .err_credit  (err_credit[7:4])
  );

  rcs_cmp_group #(
    .GROUP (2)
  ) u_cmp_group_2 (
    .clk         (clk),
    .reset       (reset),
    .running     (running),
    .cmp_valid   (cmp_valid[11:8]),
    .cmp_token   (cmp_token[383:256]),
    .cmp_credit  (credit_raw[11:8]),
    .lane_valid  (lane_valid[2]),
    .lane_handle (lane_handle[32:22]),
    .lane_port   (lane_port[11:8]),
    .lane_grant  (lane_grant[2]),
    .err_token   (err_token[2]),
    .err_credit  (err_credit[11:8])
  );

  rcs_cmp_group #(
    .GROUP (3)
  ) u_cmp_group_3 (
    .clk         (clk),
    .reset       (reset),
    .running     (running),
    .cmp_valid   (cmp_valid[15:12]),
    .cmp_token   (cmp_token[511:384]),
    .cmp_credit  (credit_raw[15:12]),
    .lane_valid  (lane_valid[3]),
    .lane_handle (lane_handle[43:33]),
    .lane_port   (lane_port[15:12]),
    .lane_grant  (lane_grant[3]),
    .err_token   (err_token[3]),
    .err_credit  (err_credit[15:12])
  );

  logic [31:0]  child_room;
  logic [31:0]  tok_push;
  logic [31:0]  tok_entry;
  logic [15:0]  tok_port;

  rcs_cmp_xbar u_cmp_xbar (
    .clk         (clk),
    .reset       (reset),
    .lane_valid  (lane_valid),
    .lane_handle (lane_handle),
    .lane_port   (lane_port),
    .lane_grant  (lane_grant),
    .bank_room   (child_room),
    .bank_push   (tok_push),
    .op_entry    (tok_entry),
    .op_port     (tok_port)
  );

  // Child banks

  logic [7:0]   alloc;
  logic [10:0]  alloc_parent;
  logic [127:0] alloc_bitmap;
  logic [7:0]   alloc_bad_parity;
  logic [63:0]  hand_entry;
  logic [23:0]  hand_count;
  logic [7:0]   done_valid;
  logic [87:0]  done_parent;
  logic [7:0]   done_error;
  logic [7:0]   done_grant;
  logic [7:0]   err_child_invalid;
  logic [7:0]   err_port_clear;
  logic [7:0]   err_child_parity;
  logic [7:0]   completed;
  logic [7:0]   popped;
  logic [71:0]  free_count;

  rcs_child_bank #(
    .BANK           (0),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_child_bank_0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .swept            (child_swept[0]),
    .tok_push         (tok_push[3:0]),
    .tok_entry        (tok_entry),
    .tok_port         (tok_port),
    .room             (child_room[3:0]),
    .alloc            (alloc[0]),
    .alloc_parent     (alloc_parent),
    .alloc_bitmap     (alloc_bitmap[15:0]),
    .alloc_bad_parity (alloc_bad_parity[0]),
    .hand_entry       (hand_entry[7:0]),
    .hand_count       (hand_count[2:0]),
    .done_valid       (done_valid[0]),
    .done_parent      (done_parent[10:0]),
    .done_error       (done_error[0]),
    .done_grant       (done_grant[0]),
    .err_invalid      (err_child_invalid[0]),
    .err_port_clear   (err_port_clear[0]),
    .err_parity       (err_child_parity[0]),
    .completed        (completed[0]),
    .popped           (popped[0]),
    .free_count       (free_count[8:0])
  );

  rcs_child_bank #(
    .BANK           (1),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_child_bank_1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .swept            (child_swept[1]),
    .tok_push         (tok_push[7:4]),
    .tok_entry        (tok_entry),
    .tok_port         (tok_port),
    .room             (child_room[7:4]),
    .alloc            (alloc[1]),
    .alloc_parent     (alloc_parent),
    .alloc_bitmap     (alloc_bitmap[31:16]),
    .alloc_bad_parity (alloc_bad_parity[1]),
    .hand_entry       (hand_entry[15:8]),
    .hand_count       (hand_count[5:3]),
    .done_valid       (done_valid[1]),
    .done_parent      (done_parent[21:11]),
    .done_error       (done_error[1]),
    .done_grant       (done_grant[1]),
    .err_invalid      (err_child_invalid[1]),
    .err_port_clear   (err_port_clear[1]),
    .err_parity       (err_child_parity[1]),
    .completed        (completed[1]),
    .popped           (popped[1]),
    .free_count       (free_count[17:9])
  );

  rcs_child_bank #(
    .BANK           (2),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_child_bank_2 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .swept            (child_swept[2]),
    .tok_push         (tok_push[11:8]),
    .tok_entry        (tok_entry),
    .tok_port         (tok_port),
    .room             (child_room[11:8]),
    .alloc            (alloc[2]),
    .alloc_parent     (alloc_parent),
    .alloc_bitmap     (alloc_bitmap[47:32]),
    .alloc_bad_parity (alloc_bad_parity[2]),
    .hand_entry       (hand_entry[23:16]),
    .hand_count       (hand_count[8:6]),
    .done_valid       (done_valid[2]),
    .done_parent      (done_parent[32:22]),
    .done_error       (done_error[2]),
    .done_grant       (done_grant[2]),
    .err_invalid      (err_child_invalid[2]),
    .err_port_clear   (err_port_clear[2]),
    .err_parity       (err_child_parity[2]),
    .completed        (completed[2]),
    .popped           (popped[2]),
    .free_count       (free_count[26:18])
  );

  rcs_child_bank #(
    .BANK           (3),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_child_bank_3 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .swept            (child_swept[3]),
    .tok_push         (tok_push[15:12]),
    .tok_entry        (tok_entry),
    .tok_port         (tok_port),
    .room             (child_room[15:12]),
    .alloc            (alloc[3]),
    .alloc_parent     (alloc_parent),
    .alloc_bitmap     (alloc_bitmap[63:48]),
    .alloc_bad_parity (alloc_bad_parity[3]),
    .hand_entry       (hand_entry[31:24]),
    .hand_count       (hand_count[11:9]),
    .done_valid       (done_valid[3]),
    .done_parent      (done_parent[43:33]),
    .done_error       (done_error[3]),
    .done_grant       (done_grant[3]),
    .err_invalid      (err_child_invalid[3]),
    .err_port_clear   (err_port_clear[3]),
    .err_parity       (err_child_parity[3]),
    .completed        (completed[3]),
    .popped           (popped[3]),
    .free_count       (free_count[35:27])
  );

  rcs_child_bank #(
    .BANK           (4),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_child_bank_4 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .swept            (child_swept[4]),
    .tok_push         (tok_push[19:16]),
    .tok_entry        (tok_entry),
    .tok_port         (tok_port),
    .room             (child_room[19:16]),
    .alloc            (alloc[4]),
    .alloc_parent     (alloc_parent),
    .alloc_bitmap     (alloc_bitmap[79:64]),
    .alloc_bad_parity (alloc_bad_parity[4]),
    .hand_entry       (hand_entry[39:32]),
    .hand_count       (hand_count[14:12]),
    .done_valid       (done_valid[4]),
    .done_parent      (done_parent[54:44]),
    .done_error       (done_error[4]),
    .done_grant       (done_grant[4]),
    .err_invalid      (err_child_invalid[4]),
    .err_port_clear   (err_port_clear[4]),
    .err_parity       (err_child_parity[4]),
    .completed        (completed[4]),
    .popped           (popped[4]),
    .free_count       (free_count[44:36])
  );

  rcs_child_bank #(
    .BANK           (5),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_child_bank_5 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .swept            (child_swept[5]),
    .tok_push         (tok_push[23:20]),
    .tok_entry        (tok_entry),
    .tok_port         (tok_port),
    .room             (child_room[23:20]),
    .alloc            (alloc[5]),
    .alloc_parent     (alloc_parent),
    .alloc_bitmap     (alloc_bitmap[95:80]),
    .alloc_bad_parity (alloc_bad_parity[5]),
    .hand_entry       (hand_entry[47:40]),
    .hand_count       (hand_count[17:15]),
    .done_valid       (done_valid[5]),
    .done_parent      (done_parent[65:55]),
    .done_error       (done_error[5]),
    .done_grant       (done_grant[5]),
    .err_invalid      (err_child_invalid[5]),
    .err_port_clear   (err_port_clear[5]),
    .err_parity       (err_child_parity[5]),
    .completed        (completed[5]),
    .popped           (popped[5]),
    .free_count       (free_count[53:45])
  );

  rcs_child_bank #(
    .BANK           (6),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_child_bank_6 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .swept            (child_swept[6]),
    .tok_push         (tok_push[27:24]),
    .tok_entry        (tok_entry),
    .tok_port         (tok_port),
    .room             (child_room[27:24]),
    .alloc            (alloc[6]),
    .alloc_parent     (alloc_parent),
    .alloc_bitmap     (alloc_bitmap[111:96]),
    .alloc_bad_parity (alloc_bad_parity[6]),
    .hand_entry       (hand_entry[55:48]),
    .hand_count       (hand_count[20:18]),
    .done_valid       (done_valid[6]),
    .done_parent      (done_parent[76:66]),
    .done_error       (done_error[6]),
    .done_grant       (done_grant[6]),
    .err_invalid      (err_child_invalid[6]),
    .err_port_clear   (err_port_clear[6]),
    .err_parity       (err_child_parity[6]),
    .completed        (completed[6]),
    .popped           (popped[6]),
    .free_count       (free_count[62:54])
  );

  rcs_child_bank #(
    .BANK           (7),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_child_bank_7 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .swept            (child_swept[7]),
    .tok_push         (tok_push[31:28]),
    .tok_entry        (tok_entry),
    .tok_port         (tok_port),
    .room             (child_room[31:28]),
    .alloc            (alloc[7]),
    .alloc_parent     (alloc_parent),
    .alloc_bitmap     (alloc_bitmap[127:112]),
    .alloc_bad_parity (alloc_bad_parity[7]),
    .hand_entry       (hand_entry[63:56]),
    .hand_count       (hand_count[23:21]),
    .done_valid       (done_valid[7]),
    .done_parent      (done_parent[87:77]),
    .done_error       (done_error[7]),
    .done_grant       (done_grant[7]),
    .err_invalid      (err_child_invalid[7]),
    .err_port_clear   (err_port_clear[7]),
    .err_parity       (err_child_parity[7]),
    .completed        (completed[7]),
    .popped           (popped[7]),
    .free_count       (free_count[71:63])
  );

  // Chain crossbar and parent banks

  logic [31:0]  parent_room;
  logic [15:0]  dec_push;
  logic [127:0] dec_entry;
  logic [15:0]  dec_error;

  rcs_chain_xbar u_chain_xbar (
    .clk         (clk),
    .reset       (reset),
    .done_valid  (done_valid),
    .done_parent (done_parent),
    .done_error  (done_error),
    .done_grant  (done_grant),
    .parent_room (parent_room),
    .dec_push    (dec_push),
    .dec_entry   (dec_entry),
    .dec_error   (dec_error)
  );

  logic [7:0]   create;
  logic [7:0]   create_entry;
  logic [5:0]   create_count;
  logic [11:0]  create_head;
  logic [2:0]   create_queue;
  logic         create_bad_parity;
  logic [7:0]   buf_valid;
  logic [223:0] buf_data;
  logic [7:0]   buf_grant;
  logic [7:0]   err_parent_invalid;
  logic [7:0]   err_parent_zero;
  logic [7:0]   err_parent_parity;

  rcs_parent_bank #(
    .BANK           (0),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_parent_bank_0 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .swept             (parent_swept[0]),
    .create            (create[0]),
    .create_entry      (create_entry),
    .create_count      (create_count),
    .create_head       (create_head),
    .create_queue      (create_queue),
    .create_bad_parity (create_bad_parity),
    .dec_push          (dec_push[1:0]),
    .dec_entry         (dec_entry[15:0]),
    .dec_error         (dec_error[1:0]),
    .room              (parent_room[3:0]),
    .rel_valid         (buf_valid[0]),
    .rel_data          (buf_data[27:0]),
    .rel_grant         (buf_grant[0]),
    .err_invalid       (err_parent_invalid[0]),
    .err_zero          (err_parent_zero[0]),
    .err_parity        (err_parent_parity[0])
  );

  rcs_parent_bank #(
    .BANK           (1),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_parent_bank_1 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .swept             (parent_swept[1]),
    .create            (create[1]),
    .create_entry      (create_entry),
    .create_count      (create_count),
    .create_head       (create_head),
    .create_queue      (create_queue),
    .create_bad_parity (create_bad_parity),
    .dec_push          (dec_push[3:2]),
    .dec_entry         (dec_entry[31:16]),
    .dec_error         (dec_error[3:2]),
    .room              (parent_room[7:4]),
    .rel_valid         (buf_valid[1]),
    .rel_data          (buf_data[55:28]),
    .rel_grant         (buf_grant[1]),
    .err_invalid       (err_parent_invalid[1]),
    .err_zero          (err_parent_zero[1]),
    .err_parity        (err_parent_parity[1])
  );

  rcs_parent_bank #(
    .BANK           (2),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_parent_bank_2 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .swept             (parent_swept[2]),
    .create            (create[2]),
    .create_entry      (create_entry),
    .create_count      (create_count),
    .create_head       (create_head),
    .create_queue      (create_queue),
    .create_bad_parity (create_bad_parity),
    .dec_push          (dec_push[5:4]),
    .dec_entry         (dec_entry[47:32]),
    .dec_error         (dec_error[5:4]),
    .room              (parent_room[11:8]),
    .rel_valid         (buf_valid[2]),
    .rel_data          (buf_data[83:56]),
    .rel_grant         (buf_grant[2]),
    .err_invalid       (err_parent_invalid[2]),
    .err_zero          (err_parent_zero[2]),
    .err_parity        (err_parent_parity[2])
  );

  rcs_parent_bank #(
    .BANK           (3),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_parent_bank_3 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .swept             (parent_swept[3]),
    .create            (create[3]),
    .create_entry      (create_entry),
    .create_count      (create_count),
    .create_head       (create_head),
    .create_queue      (create_queue),
    .create_bad_parity (create_bad_parity),
    .dec_push          (dec_push[7:6]),
    .dec_entry         (dec_entry[63:48]),
    .dec_error         (dec_error[7:6]),
    .room              (parent_room[15:12]),
    .rel_valid         (buf_valid[3]),
    .rel_data          (buf_data[111:84]),
    .rel_grant         (buf_grant[3]),
    .err_invalid       (err_parent_invalid[3]),
    .err_zero          (err_parent_zero[3]),
    .err_parity        (err_parent_parity[3])
  );

  rcs_parent_bank #(
    .BANK           (4),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_parent_bank_4 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .swept             (parent_swept[4]),
    .create            (create[4]),
    .create_entry      (create_entry),
    .create_count      (create_count),
    .create_head       (create_head),
    .create_queue      (create_queue),
    .create_bad_parity (create_bad_parity),
    .dec_push          (dec_push[9:8]),
    .dec_entry         (dec_entry[79:64]),
    .dec_error         (dec_error[9:8]),
    .room              (parent_room[19:16]),
    .rel_valid         (buf_valid[4]),
    .rel_data          (buf_data[139:112]),
    .rel_grant         (buf_grant[4]),
    .err_invalid       (err_parent_invalid[4]),
    .err_zero          (err_parent_zero[4]),
    .err_parity        (err_parent_parity[4])
  );

  rcs_parent_bank #(
    .BANK           (5),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_parent_bank_5 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .swept             (parent_swept[5]),
    .create            (create[5]),
    .create_entry      (create_entry),
    .create_count      (create_count),
    .create_head       (create_head),
    .create_queue      (create_queue),
    .create_bad_parity (create_bad_parity),
    .dec_push          (dec_push[11:10]),
    .dec_entry         (dec_entry[95:80]),
    .dec_error         (dec_error[11:10]),
    .room              (parent_room[23:20]),
    .rel_valid         (buf_valid[5]),
    .rel_data          (buf_data[167:140]),
    .rel_grant         (buf_grant[5]),
    .err_invalid       (err_parent_invalid[5]),
    .err_zero          (err_parent_zero[5]),
    .err_parity        (err_parent_parity[5])
  );

  rcs_parent_bank #(
    .BANK           (6),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_parent_bank_6 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .swept             (parent_swept[6]),
    .create            (create[6]),
    .create_entry      (create_entry),
    .create_count      (create_count),
    .create_head       (create_head),
    .create_queue      (create_queue),
    .create_bad_parity (create_bad_parity),
    .dec_push          (dec_push[13:12]),
    .dec_entry         (dec_entry[111:96]),
    .dec_error         (dec_error[13:12]),
    .room              (parent_room[27:24]),
    .rel_valid         (buf_valid[6]),
    .rel_data          (buf_data[195:168]),
    .rel_grant         (buf_grant[6]),
    .err_invalid       (err_parent_invalid[6]),
    .err_zero          (err_parent_zero[6]),
    .err_parity        (err_parent_parity[6])
  );

  rcs_parent_bank #(
    .BANK           (7),
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_parent_bank_7 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .swept             (parent_swept[7]),
    .create            (create[7]),
    .create_entry      (create_entry),
    .create_count      (create_count),
    .create_head       (create_head),
    .create_queue      (create_queue),
    .create_bad_parity (create_bad_parity),
    .dec_push          (dec_push[15:14]),
    .dec_entry         (dec_entry[127:112]),
    .dec_error         (dec_error[15:14]),
    .room              (parent_room[31:28]),
    .rel_valid         (buf_valid[7]),
    .rel_data          (buf_data[223:196]),
    .rel_grant         (buf_grant[7]),
    .err_invalid       (err_parent_invalid[7]),
    .err_zero          (err_parent_zero[7]),
    .err_parity        (err_parent_parity[7])
  );

  // Release arbiter

  logic rel_valid_raw;
  logic released;

  rcs_release_arb u_release_arb (
    .clk       (clk),
    .reset     (reset),
    .buf_valid (buf_valid),
    .buf_data  (buf_data),
    .buf_grant (buf_grant),
    .rel_valid (rel_valid_raw),
    .rel_data  (rel_data),
    .rel_ready (rel_ready),
    .released  (released)
  );

  // Replication intake

  logic       rep_ready_raw;
  logic       inject_child;
  logic       inject_parent;
  logic       inject_child_used;
  logic       inject_parent_used;
  logic       err_empty;
  logic [1:0] created;

  rcs_rep_intake u_rep_intake (
    .clk                (clk),
    .reset              (reset),
    .running            (running),
    .rep_valid          (rep_valid),
    .rep_data           (rep_data),
    .rep_ready          (rep_ready_raw),
    .rep_handles        (rep_handles),
    .hand_entry         (hand_entry),
    .hand_count         (hand_count),
    .alloc              (alloc),
    .alloc_parent       (alloc_parent),
    .alloc_bitmap       (alloc_bitmap),
    .alloc_bad_parity   (alloc_bad_parity),
    .create             (create),
    .create_entry       (create_entry),
    .create_count       (create_count),
    .create_head        (create_head),
    .create_queue       (create_queue),
    .create_bad_parity  (create_bad_parity),
    .inject_child       (inject_child),
    .inject_parent      (inject_parent),
    .inject_child_used  (inject_child_used),
    .inject_parent_used (inject_parent_used),
    .err_empty          (err_empty),
    .created            (created)
  );

  // APB registers

  rcs_apb_regs u_apb_regs (
    .pclk               (pclk),
    .apb_reset          (apb_reset),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .reset              (reset),
    .running            (running),
    .conflict_depth     (4'(CONFLICT_DEPTH)),
    .err_token          (err_token),
    .err_credit         (err_credit),
    .err_child_invalid  (err_child_invalid),
    .err_port_clear     (err_port_clear),
    .err_child_parity   (err_child_parity),
    .err_parent_invalid (err_parent_invalid),
    .err_parent_zero    (err_parent_zero),
    .err_parent_parity  (err_parent_parity),
    .err_empty          (err_empty),
    .completed          (completed),
    .popped             (popped),
    .released           (released),
    .created            (created),
    .free_count         (free_count),
    .inject_child       (inject_child),
    .inject_parent      (inject_parent),
    .inject_child_used  (inject_child_used),
    .inject_parent_used (inject_parent_used)
  );

  // Outputs gated with the synchronized core reset

  assign cmp_credit = credit_raw & {16{~reset}};
  assign rep_ready = rep_ready_raw & ~reset;
  assign rel_valid = rel_valid_raw & ~reset;
  assign scan_out = 24'd0;

endmodule
