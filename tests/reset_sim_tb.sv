// Reset from an unknown state

`timescale 1ns/1ps

module reset_sim_tb;

  localparam int PORTS = 16;
  localparam int RESET_EDGES = 64;
  localparam int SETTLE_EDGES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  cmp_valid = '0;
  logic [511:0] cmp_token = '0;
  wire  [15:0]  cmp_credit;
  logic         rep_valid = 1'b0;
  logic [63:0]  rep_data = '0;
  wire          rep_ready;
  wire  [23:0]  rep_handles;
  wire          rel_valid;
  wire  [27:0]  rel_data;
  logic         rel_ready = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

  rcs dut (.*);

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  always #5 pclk = ~pclk;

  int core_edges = 0;
  int apb_edges = 0;
  int passes = 0;
  int failures = 0;
  int unknown_core = 0;
  int unknown_apb = 0;
  int early_handshake = 0;
  int unknown_rel_data = 0;
  int unknown_prdata = 0;
  int credits [PORTS];
  bit released = 1'b0;

  function automatic void check(bit good, string message);
    if (good) begin
      $display("ok   %s", message);
      passes++;
    end else begin
      $display("FAIL %s", message);
      failures++;
    end
  endfunction

  // Sample as the neighbours do, at the edge. By the third edge of each clock the two synchronizer
  // registers hold the reset, which gates cmp_credit, rep_ready and rel_valid low, and the
  // registers clear at that edge, so the other outputs are checked from the fourth.
  always @(posedge clk) begin
    core_edges++;
    if (core_edges >= 3) begin
      if ($isunknown({cmp_credit, rep_ready, rel_valid}) || (core_edges >= 4 && $isunknown({rep_handles, scan_out[22:0]}))) begin
        if (unknown_core++ < 4) begin
          $display("FAIL core edge %0d: cmp_credit %b rep_ready %b rep_handles %h rel_valid %b scan_out[22:0] %h",
                   core_edges, cmp_credit, rep_ready, rep_handles, rel_valid, scan_out[22:0]);
        end
      end
      if (!released && {cmp_credit, rep_ready, rel_valid} !== '0) begin
        early_handshake++;
      end
      if (core_edges >= 4 && $isunknown(rel_data)) begin
        unknown_rel_data++;
      end
      for (int port = 0; port < PORTS; port++) begin
        credits[port] += cmp_credit[port] === 1'b1;
      end
    end
  end

  always @(posedge pclk) begin
    apb_edges++;
    if (apb_edges >= 4) begin
      if ($isunknown({apb_pready, apb_pslverr, scan_out[23]})) begin
        if (unknown_apb++ < 4) begin
          $display("FAIL apb edge %0d: apb_pready %b apb_pslverr %b scan_out[23] %b", apb_edges, apb_pready,
                   apb_pslverr, scan_out[23]);
        end
      end
      if ($isunknown(apb_prdata)) begin
        unknown_prdata++;
      end
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_paddr = address;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 40) begin
      @(negedge pclk);
      waited++;
    end
    data = apb_prdata;
    error = apb_pready !== 1'b1 ? 1'bx : apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          short_ports;

    // both resets from time 0, every register and macro word unknown
    $display("reset: rst_n and presetn low for %0d core edges from an unknown state", RESET_EDGES);
    repeat (RESET_EDGES) @(posedge clk);
    check(unknown_core == 0 && early_handshake == 0,
          $sformatf("core outputs known and handshakes low in reset (to edge %0d)", RESET_EDGES));
    check(unknown_apb == 0, $sformatf("apb_pready, apb_pslverr and scan_out[23] known in reset (%0d pclk edges)", apb_edges));
    #0.2;
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;

    $display("reset: released, running for %0d core edges", SETTLE_EDGES);
    repeat (SETTLE_EDGES) @(posedge clk);
    check(unknown_core == 0, $sformatf("cmp_credit, rep_ready, rep_handles, rel_valid and scan_out[22:0] known at all %0d edges",
                                       core_edges - 3));
    check(rep_handles === 24'd0, $sformatf("rep_handles zero with no request (%h)", rep_handles));
    check(rel_valid === 1'b0, $sformatf("rel_valid low with no traffic (%b)", rel_valid));
    check(rep_ready === 1'b1, $sformatf("rep_ready high after the sweep (%b)", rep_ready));
    check(scan_out === 24'd0, $sformatf("scan_out low in functional use (%h)", scan_out));
    short_ports = 0;
    for (int port = 0; port < PORTS; port++) begin
      short_ports += credits[port] != 4;
    end
    check(short_ports == 0, $sformatf("4 credits returned to each port (%0d ports otherwise)", short_ports));

    apb_read(12'h004, data, error);
    check(error === 1'b0 && data[0] === 1'b1, $sformatf("STATUS reads %h, running, pslverr %b", data, error));
    apb_read(12'h00c, data, error);
    check(error === 1'b0 && data === 32'd0, $sformatf("ERR_FLAGS reads %h, pslverr %b", data, error));
    check(unknown_apb == 0, "apb_pready, apb_pslverr and scan_out[23] known after the reset");

    // The interface defines rel_data only while rel_valid is high, and apb_prdata only as an
    // access ends, so unknown values there are reported and not counted.
    $display("note rel_data unknown at %0d of %0d core edges", unknown_rel_data, core_edges - 3);
    $display("note apb_prdata unknown at %0d of %0d pclk edges", unknown_prdata, apb_edges - 3);
    $display("reset sim: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "reset sim failed");
    end
    $finish;
  end

  // Keep the RTL's assertions off until the synchronized reset is known after the second core
  // edge: before it their disable condition is unknown, and they fire on unknown operands.
  initial begin
    $assertoff;
    repeat (2) @(posedge clk);
    #0.1;
    $asserton;
  end

  initial begin
    #5us;
    $fatal(1, "reset sim: time limit reached");
  end

endmodule
