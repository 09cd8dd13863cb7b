// Release arbiter
module rcs_release_arb (
  input  logic         clk,
  input  logic         reset,
  input  logic [7:0]   buf_valid,
  input  logic [223:0] buf_data,
  output logic [7:0]   buf_grant,
  output logic         rel_valid,
  output logic [27:0]  rel_data,
  input  logic         rel_ready,
  output logic         released
);

  function automatic logic [7:0] rr_pick(input logic [7:0] req, input logic [2:0] start);
    logic [7:0] grant;
    logic [2:0] idx;
    logic found;
    grant = 8'd0;
    found = 1'b0;
    for (int k = 0; k < 8; k++) begin
      idx = start + 3'(k);
      if (!found && req[idx]) begin
        grant[idx] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] idx;
    idx = 3'd0;
    for (int i = 0; i < 8; i++) begin
      idx = idx | ({3{onehot[i]}} & 3'(i));
    end
    return idx;
  endfunction

  logic        rel_valid_q;
  logic [27:0] rel_data_q;
  logic        rel_skid_valid;
  logic [27:0] rel_skid_data;
  logic [2:0]  start;
  logic        rel_released;

  logic [7:0]  req;
  logic [7:0]  grant;
  logic        g_any;
  logic [27:0] g_data;
  logic        load;

  assign req = rel_skid_valid ? 8'd0 : buf_valid;
  assign grant = rr_pick(req, start);
  assign g_any = |req;

  always_comb begin
    g_data = 28'd0;
    for (int b = 0; b < 8; b++) begin
      g_data = g_data | ({28{grant[b]}} & buf_data[28*b +: 28]);
    end
  end

  assign load = ~rel_valid_q | rel_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid_q <= 1'b0;
      rel_data_q <= 28'd0;
      rel_skid_valid <= 1'b0;
      rel_skid_data <= 28'd0;
      start <= 3'd0;
      rel_released <= 1'b0;
    end else begin
      rel_released <= rel_valid_q & rel_ready;
      if (load) begin
        rel_valid_q <= rel_skid_valid | g_any;
        rel_data_q <= rel_skid_valid ? rel_skid_data : g_data;
      end
      rel_skid_valid <= rel_skid_valid ? ~load : (g_any & ~load);
      if (!rel_skid_valid) begin
        rel_skid_data <= g_data;
      end
      if (g_any) begin
        start <= encode8(grant) + 3'd1;
      end
    end
  end

  assign buf_grant = grant;
  assign rel_valid = rel_valid_q;
  assign rel_data = rel_data_q;
  assign released = rel_released;

  a_skid_grant : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    rel_skid_valid |-> (grant == 8'd0));
  a_skid_full : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    rel_skid_valid |-> rel_valid_q);

endmodule
