// Completion crossbar
module rcs_cmp_xbar (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  lane_valid,
  input  logic [43:0] lane_handle,
  input  logic [15:0] lane_port,
  output logic [3:0]  lane_grant,
  input  logic [31:0] bank_room,
  output logic [31:0] bank_push,
  output logic [31:0] op_entry,
  output logic [15:0] op_port
);

  // first[i]: lane i is at or after this cycle's starting lane; the start
  // moves up by one each cycle. The highest lane always is.
  logic [2:0] first_q;
  logic [3:0] first;

  assign first = {1'b1, first_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q <= 3'h7;
    end else if (first_q == 3'd0) begin
      first_q <= 3'h7;
    end else begin
      first_q <= {first_q[1:0], 1'b0};
    end
  end

  // Room of each bank as a thermometer: room_ge[b][k] = room of bank b > k.
  logic [7:0][3:0] room_ge;

  for (genvar b = 0; b < 8; b++) begin : g_room
    for (genvar k = 0; k < 4; k++) begin : g_ge
      assign room_ge[b][k] = bank_room[4*b +: 4] > 4'(k);
    end
  end

  // Lane l requests bank b.
  logic [7:0][3:0] req;

  for (genvar b = 0; b < 8; b++) begin : g_req
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign req[b][l] = lane_valid[l] & (lane_handle[11*l +: 3] == 3'(b));
    end
  end

  // Per bank and lane: the lanes that request the same bank and come earlier
  // in this cycle's order; the lane is granted while they leave room
  // (room > number ahead). Decoding the bank first keeps the path to the
  // banks' push inputs short.
  logic [3:0][7:0] push;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [3:0] ahead;
      logic       ge1;
      logic       ge2;
      logic       ge3;

      for (genvar m = 0; m < 4; m++) begin : g_other
        if (m == l) begin : g_self
          assign ahead[m] = 1'b0;
        end else if (m < l) begin : g_low
          assign ahead[m] = req[b][m] & (first[m] | ~first[l]);
        end else begin : g_high
          assign ahead[m] = req[b][m] & (first[m] & ~first[l]);
        end
      end

      // At least one, two or three of the other three lanes are ahead.
      assign ge1 = |ahead;
      assign ge2 = (ahead[0] & ahead[1]) | (ahead[0] & ahead[2]) | (ahead[0] & ahead[3])
                 | (ahead[1] & ahead[2]) | (ahead[1] & ahead[3]) | (ahead[2] & ahead[3]);
      assign ge3 = (ahead[0] & ahead[1] & ahead[2]) | (ahead[0] & ahead[1] & ahead[3])
                 | (ahead[0] & ahead[2] & ahead[3]) | (ahead[1] & ahead[2] & ahead[3]);

      assign push[l][b] = req[b][l] & room_ge[b][0] & (~ge1 | room_ge[b][1]) & (~ge2 | room_ge[b][2]) & (~ge3 | room_ge[b][3]);
      assign bank_push[4*b + l] = push[l][b];
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_grant[l] = |push[l];
    assign op_entry[8*l +: 8] = lane_handle[11*l + 3 +: 8];
  end

  assign op_port = lane_port;

  // The grants to a bank never exceed its room.
  for (genvar b = 0; b < 8; b++) begin : g_check
    a_room : assert property (@(posedge clk) disable iff (reset !== 1'b0)
      $countones(bank_push[4*b +: 4]) <= int'(bank_room[4*b +: 4]));
  end

endmodule
