--- a/rtl/rcs.sv
+++ b/rtl/rcs.sv
@@ -74,6 +74,7 @@
   logic [15:0]  lane_port;
   logic [3:0]   lane_grant;
   logic [3:0]   err_token;
+  logic [7:0]   err_token_port;
   logic [15:0]  err_credit;
 
   rcs_cmp_group #(
@@ -90,6 +91,7 @@
     .lane_port   (lane_port[3:0]),
     .lane_grant  (lane_grant[0]),
     .err_token   (err_token[0]),
+    .err_token_port (err_token_port[1:0]),
     .err_credit  (err_credit[3:0])
   );
 
@@ -107,6 +109,7 @@
     .lane_port   (lane_port[7:4]),
     .lane_grant  (lane_grant[1]),
     .err_token   (err_token[1]),
+    .err_token_port (err_token_port[3:2]),
     .err_credit  (err_credit[7:4])
   );
 
@@ -124,6 +127,7 @@
     .lane_port   (lane_port[11:8]),
     .lane_grant  (lane_grant[2]),
     .err_token   (err_token[2]),
+    .err_token_port (err_token_port[5:4]),
     .err_credit  (err_credit[11:8])
   );
 
@@ -141,6 +145,7 @@
     .lane_port   (lane_port[15:12]),
     .lane_grant  (lane_grant[3]),
     .err_token   (err_token[3]),
+    .err_token_port (err_token_port[7:6]),
     .err_credit  (err_credit[15:12])
   );
 
@@ -177,6 +182,7 @@
   logic [7:0]   err_child_invalid;
   logic [7:0]   err_port_clear;
   logic [7:0]   err_child_parity;
+  logic [63:0]  err_child_entry;
   logic [7:0]   completed;
   logic [7:0]   popped;
   logic [71:0]  free_count;
@@ -206,6 +212,7 @@
     .err_invalid      (err_child_invalid[0]),
     .err_port_clear   (err_port_clear[0]),
     .err_parity       (err_child_parity[0]),
+    .err_entry        (err_child_entry[7:0]),
     .completed        (completed[0]),
     .popped           (popped[0]),
     .free_count       (free_count[8:0])
@@ -236,6 +243,7 @@
     .err_invalid      (err_child_invalid[1]),
     .err_port_clear   (err_port_clear[1]),
     .err_parity       (err_child_parity[1]),
+    .err_entry        (err_child_entry[15:8]),
     .completed        (completed[1]),
     .popped           (popped[1]),
     .free_count       (free_count[17:9])
@@ -266,6 +274,7 @@
     .err_invalid      (err_child_invalid[2]),
     .err_port_clear   (err_port_clear[2]),
     .err_parity       (err_child_parity[2]),
+    .err_entry        (err_child_entry[23:16]),
     .completed        (completed[2]),
     .popped           (popped[2]),
     .free_count       (free_count[26:18])
@@ -296,6 +305,7 @@
     .err_invalid      (err_child_invalid[3]),
     .err_port_clear   (err_port_clear[3]),
     .err_parity       (err_child_parity[3]),
+    .err_entry        (err_child_entry[31:24]),
     .completed        (completed[3]),
     .popped           (popped[3]),
     .free_count       (free_count[35:27])
@@ -326,6 +336,7 @@
     .err_invalid      (err_child_invalid[4]),
     .err_port_clear   (err_port_clear[4]),
     .err_parity       (err_child_parity[4]),
+    .err_entry        (err_child_entry[39:32]),
     .completed        (completed[4]),
     .popped           (popped[4]),
     .free_count       (free_count[44:36])
@@ -356,6 +367,7 @@
     .err_invalid      (err_child_invalid[5]),
     .err_port_clear   (err_port_clear[5]),
     .err_parity       (err_child_parity[5]),
+    .err_entry        (err_child_entry[47:40]),
     .completed        (completed[5]),
     .popped           (popped[5]),
     .free_count       (free_count[53:45])
@@ -386,6 +398,7 @@
     .err_invalid      (err_child_invalid[6]),
     .err_port_clear   (err_port_clear[6]),
     .err_parity       (err_child_parity[6]),
+    .err_entry        (err_child_entry[55:48]),
     .completed        (completed[6]),
     .popped           (popped[6]),
     .free_count       (free_count[62:54])
@@ -416,6 +429,7 @@
     .err_invalid      (err_child_invalid[7]),
     .err_port_clear   (err_port_clear[7]),
     .err_parity       (err_child_parity[7]),
+    .err_entry        (err_child_entry[63:56]),
     .completed        (completed[7]),
     .popped           (popped[7]),
     .free_count       (free_count[71:63])
@@ -453,6 +467,7 @@
   logic [7:0]   err_parent_invalid;
   logic [7:0]   err_parent_zero;
   logic [7:0]   err_parent_parity;
+  logic [63:0]  err_parent_entry;
 
   rcs_parent_bank #(
     .BANK           (0),
@@ -477,7 +492,8 @@
     .rel_grant         (buf_grant[0]),
     .err_invalid       (err_parent_invalid[0]),
     .err_zero          (err_parent_zero[0]),
-    .err_parity        (err_parent_parity[0])
+    .err_parity        (err_parent_parity[0]),
+    .err_entry         (err_parent_entry[7:0])
   );
 
   rcs_parent_bank #(
@@ -503,7 +519,8 @@
     .rel_grant         (buf_grant[1]),
     .err_invalid       (err_parent_invalid[1]),
     .err_zero          (err_parent_zero[1]),
-    .err_parity        (err_parent_parity[1])
+    .err_parity        (err_parent_parity[1]),
+    .err_entry         (err_parent_entry[15:8])
   );
 
   rcs_parent_bank #(
@@ -529,7 +546,8 @@
     .rel_grant         (buf_grant[2]),
     .err_invalid       (err_parent_invalid[2]),
     .err_zero          (err_parent_zero[2]),
-    .err_parity        (err_parent_parity[2])
+    .err_parity        (err_parent_parity[2]),
+    .err_entry         (err_parent_entry[23:16])
   );
 
   rcs_parent_bank #(
@@ -555,7 +573,8 @@
     .rel_grant         (buf_grant[3]),
     .err_invalid       (err_parent_invalid[3]),
     .err_zero          (err_parent_zero[3]),
-    .err_parity        (err_parent_parity[3])
+    .err_parity        (err_parent_parity[3]),
+    .err_entry         (err_parent_entry[31:24])
   );
 
   rcs_parent_bank #(
@@ -581,7 +600,8 @@
     .rel_grant         (buf_grant[4]),
     .err_invalid       (err_parent_invalid[4]),
     .err_zero          (err_parent_zero[4]),
-    .err_parity        (err_parent_parity[4])
+    .err_parity        (err_parent_parity[4]),
+    .err_entry         (err_parent_entry[39:32])
   );
 
   rcs_parent_bank #(
@@ -607,7 +627,8 @@
     .rel_grant         (buf_grant[5]),
     .err_invalid       (err_parent_invalid[5]),
     .err_zero          (err_parent_zero[5]),
-    .err_parity        (err_parent_parity[5])
+    .err_parity        (err_parent_parity[5]),
+    .err_entry         (err_parent_entry[47:40])
   );
 
   rcs_parent_bank #(
@@ -633,7 +654,8 @@
     .rel_grant         (buf_grant[6]),
     .err_invalid       (err_parent_invalid[6]),
     .err_zero          (err_parent_zero[6]),
-    .err_parity        (err_parent_parity[6])
+    .err_parity        (err_parent_parity[6]),
+    .err_entry         (err_parent_entry[55:48])
   );
 
   rcs_parent_bank #(
@@ -659,7 +681,8 @@
     .rel_grant         (buf_grant[7]),
     .err_invalid       (err_parent_invalid[7]),
     .err_zero          (err_parent_zero[7]),
-    .err_parity        (err_parent_parity[7])
+    .err_parity        (err_parent_parity[7]),
+    .err_entry         (err_parent_entry[63:56])
   );
 
   // Release arbiter
@@ -743,6 +766,10 @@
     .err_parent_zero    (err_parent_zero),
     .err_parent_parity  (err_parent_parity),
     .err_empty          (err_empty),
+    .err_token_port     (err_token_port),
+    .err_child_entry    (err_child_entry),
+    .err_parent_entry   (err_parent_entry),
+    .err_empty_parent   (alloc_parent),
     .completed          (completed),
     .popped             (popped),
     .released           (released),
--- a/rtl/rcs_apb_regs.sv
+++ b/rtl/rcs_apb_regs.sv
@@ -27,6 +27,10 @@
   input  logic [7:0]  err_parent_zero,
   input  logic [7:0]  err_parent_parity,
   input  logic        err_empty,
+  input  logic [7:0]  err_token_port,
+  input  logic [63:0] err_child_entry,
+  input  logic [63:0] err_parent_entry,
+  input  logic [10:0] err_empty_parent,
   input  logic [7:0]  completed,
   input  logic [7:0]  popped,
   input  logic        released,
@@ -49,6 +53,7 @@
   localparam logic [9:0] A_REL_COUNT   = 10'h006;
   localparam logic [9:0] A_CHILD_COUNT = 10'h007;
   localparam logic [9:0] A_POP_COUNT   = 10'h008;
+  localparam logic [9:0] A_ERR_FIRST   = 10'h009;
   localparam logic [9:0] A_FREE_COUNT  = 10'h010;
 
   function automatic logic [3:0] ones8(input logic [7:0] v);
@@ -78,6 +83,39 @@
     return n;
   endfunction
 
+  function automatic logic [1:0] lowest4(input logic [3:0] v);
+    logic [1:0] index;
+    index = 2'd0;
+    for (int i = 3; i >= 0; i--) begin
+      if (v[i]) begin
+        index = 2'(i);
+      end
+    end
+    return index;
+  endfunction
+
+  function automatic logic [2:0] lowest8(input logic [7:0] v);
+    logic [2:0] index;
+    index = 3'd0;
+    for (int i = 7; i >= 0; i--) begin
+      if (v[i]) begin
+        index = 3'(i);
+      end
+    end
+    return index;
+  endfunction
+
+  function automatic logic [3:0] lowest16(input logic [15:0] v);
+    logic [3:0] index;
+    index = 4'd0;
+    for (int i = 15; i >= 0; i--) begin
+      if (v[i]) begin
+        index = 4'(i);
+      end
+    end
+    return index;
+  endfunction
+
   // pclk side
 
   logic        c_ack;
@@ -256,6 +294,77 @@
     end
   end
 
+  // clk side: the first error of the cycle, beside the event registers. Errors
+  // rank by number, then by the lowest port or bank. Error and source are zero
+  // when there is none.
+
+  logic [8:0]       hit_kinds;
+  logic [10:0]      hit_source [9];
+  logic [3:0]       hit_error;
+  logic             hit_valid;
+  logic [1:0]       token_group;
+  logic [2:0]       child_bank [3];
+  logic [2:0]       parent_bank [3];
+  logic [7:0]       child_hits [3];
+  logic [7:0]       parent_hits [3];
+
+  assign hit_kinds = {err_empty, |err_parent_parity, |err_parent_zero, |err_parent_invalid,
+                      |err_child_parity, |err_port_clear, |err_child_invalid, |err_credit, |err_token};
+  assign child_hits[0] = err_child_invalid;
+  assign child_hits[1] = err_port_clear;
+  assign child_hits[2] = err_child_parity;
+  assign parent_hits[0] = err_parent_invalid;
+  assign parent_hits[1] = err_parent_zero;
+  assign parent_hits[2] = err_parent_parity;
+
+  assign token_group = lowest4(err_token);
+  assign hit_source[0] = {7'd0, token_group, err_token_port[2*token_group +: 2]};
+  assign hit_source[1] = {7'd0, lowest16(err_credit)};
+  for (genvar k = 0; k < 3; k++) begin : g_hit_bank
+    assign child_bank[k] = lowest8(child_hits[k]);
+    assign parent_bank[k] = lowest8(parent_hits[k]);
+    assign hit_source[2+k] = {err_child_entry[8*child_bank[k] +: 8], child_bank[k]};
+    assign hit_source[5+k] = {err_parent_entry[8*parent_bank[k] +: 8], parent_bank[k]};
+  end
+  assign hit_source[8] = err_empty_parent;
+
+  always_comb begin
+    hit_error = 4'd0;
+    for (int k = 8; k >= 0; k--) begin
+      if (hit_kinds[k]) begin
+        hit_error = 4'(k);
+      end
+    end
+  end
+
+  assign hit_valid = |hit_kinds;
+
+  // The first error's registers follow the event and count stages. Only the
+  // valid bits need a reset, since error and source are zero without them.
+  logic        e_first_valid;
+  logic [3:0]  e_first_error;
+  logic [10:0] e_first_source;
+  logic        n_first_valid;
+  logic [3:0]  n_first_error;
+  logic [10:0] n_first_source;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      e_first_valid <= 1'b0;
+      n_first_valid <= 1'b0;
+    end else begin
+      e_first_valid <= hit_valid;
+      n_first_valid <= e_first_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    e_first_error <= hit_error;
+    e_first_source <= hit_valid ? hit_source[hit_error] : 11'd0;
+    n_first_error <= e_first_error;
+    n_first_source <= e_first_source;
+  end
+
   logic [8:0] err_kinds;
 
   assign err_kinds = {e_empty, |e_parent_parity, |e_parent_zero, |e_parent_invalid,
@@ -305,6 +414,9 @@
   logic [31:0] rel_count;
   logic [31:0] child_count;
   logic [31:0] pop_count;
+  logic        err_first_valid;
+  logic [3:0]  err_first_error;
+  logic [10:0] err_first_source;
 
   // Decode of the held address.
   logic [7:0]  free_sel;
@@ -317,7 +429,7 @@
   logic [31:0] read_value;
 
   assign is_free = p_addr[9:3] == A_FREE_COUNT[9:3];
-  assign readable = (p_addr <= A_POP_COUNT) | is_free;
+  assign readable = (p_addr <= A_ERR_FIRST) | is_free;
   assign writable = (p_addr == A_INJECT) | (p_addr == A_ERR_FLAGS);
   assign allowed = running & (p_write ? writable : readable);
   assign do_write = take & allowed & p_write;
@@ -339,6 +451,7 @@
       A_REL_COUNT:   read_value = rel_count;
       A_CHILD_COUNT: read_value = child_count;
       A_POP_COUNT:   read_value = pop_count;
+      A_ERR_FIRST:   read_value = {err_first_valid, 11'd0, err_first_error, 5'd0, err_first_source};
       default:       read_value = 32'd0;
     endcase
     for (int b = 0; b < 8; b++) begin
@@ -357,10 +470,12 @@
     c_ack <= take | (c_ack & req_c);
   end
 
+  logic        clear_first;
   logic        clear_count;
   logic [16:0] err_sum;
 
   assign clear_count = do_read & (p_addr == A_ERR_COUNT);
+  assign clear_first = do_read & (p_addr == A_ERR_FIRST);
   assign err_sum = {1'b0, err_count} + {10'd0, n_err};
 
   always_ff @(posedge clk) begin
@@ -372,6 +487,9 @@
       rel_count <= 32'd0;
       child_count <= 32'd0;
       pop_count <= 32'd0;
+      err_first_valid <= 1'b0;
+      err_first_error <= 4'd0;
+      err_first_source <= 11'd0;
     end else begin
       if (do_write && (p_addr == A_INJECT)) begin
         inject_q <= p_wdata[1:0];
@@ -394,6 +512,11 @@
       rel_count <= rel_count + {31'd0, n_rel};
       child_count <= child_count + {30'd0, n_child};
       pop_count <= pop_count + {28'd0, n_pop};
+      if (clear_first || !err_first_valid) begin
+        err_first_valid <= n_first_valid;
+        err_first_error <= n_first_error;
+        err_first_source <= n_first_source;
+      end
     end
   end
 
--- a/rtl/rcs_child_bank.sv
+++ b/rtl/rcs_child_bank.sv
@@ -24,6 +24,7 @@
     output logic        err_invalid,
     output logic        err_port_clear,
     output logic        err_parity,
+    output logic [7:0]  err_entry,
     output logic        completed,
     output logic        popped,
     output logic [8:0]  free_count
@@ -408,6 +409,12 @@
     end
   end
 
+  // Entry of the operation whose error is reported now. It loads with every
+  // operation and is read only beside an error, so it has no reset.
+  always_ff @(posedge gclk) begin
+    err_entry <= s2_entry_q;
+  end
+
   // Child-done buffer
   assign done_push = tok_free;
   assign done_to_slot0 = !done_valid || (done_grant && !done1_valid_q);
--- a/rtl/rcs_cmp_group.sv
+++ b/rtl/rcs_cmp_group.sv
@@ -13,6 +13,7 @@
   output logic [3:0]   lane_port,
   input  logic         lane_grant,
   output logic         err_token,
+  output logic [1:0]   err_token_port,
   output logic [3:0]   err_credit
 );
 
@@ -80,6 +81,11 @@
   logic [1:0]            err_pend;
   logic                  err_token_q;
 
+  // Ports of the token format errors: the one reported now, and those still
+  // waiting, oldest first.
+  logic [1:0]            err_port_q;
+  logic [1:0][1:0]       pend_port_q;
+
   // Staging and credits
 
   logic [3:0]            accept;
@@ -336,6 +342,17 @@
   assign lane_port = lane_q[0][14:11];
   assign err_token = err_token_q;
 
+  // Queue the read's port behind the errors still waiting, and report the
+  // oldest. These registers load in every cycle and are read only beside a
+  // reported error, so they have no reset.
+  always_ff @(posedge clk) begin
+    err_port_q <= (err_pend != 2'd0) ? pend_port_q[0] : rd_port;
+    pend_port_q[0] <= (err_pend == 2'd2) ? pend_port_q[1] : rd_port;
+    pend_port_q[1] <= rd_port;
+  end
+
+  assign err_token_port = err_port_q;
+
   // Assertions
 
   for (genvar q = 0; q < 4; q++) begin : g_check
--- a/rtl/rcs_parent_bank.sv
+++ b/rtl/rcs_parent_bank.sv
@@ -22,7 +22,8 @@
     input  logic        rel_grant,
     output logic        err_invalid,
     output logic        err_zero,
-    output logic        err_parity
+    output logic        err_parity,
+    output logic [7:0]  err_entry
 );
 
   localparam int SLOTS = 2;
@@ -338,6 +339,12 @@
     end
   end
 
+  // Entry of the operation whose error is reported now. It loads with every
+  // operation and is read only beside an error, so it has no reset.
+  always_ff @(posedge gclk) begin
+    err_entry <= s2_entry_q;
+  end
+
   // Release buffer
   assign rel_parity = ^d[20:6] ^ s2_hpar_q ^ error_new;
   assign rel_push = dec_release;
