// Credit overruns on their way to the error counters when the core enters reset
//
// Every port sends a token at every edge without regard to its credit, so that ports overrun
// their credit at the edge at which rst_n is first sampled low, the one before the core enters
// reset (interface, Resets). Those errors are still on their way to ERR_FLAGS and ERR_COUNT when
// the core enters reset and must be lost with it, so that both read zero once it runs again
// (interface, First error: an error still on its way to the count is lost with the reset). A
// first flood without a reset shows that the same overruns are counted when no reset comes: each
// sets ERR_FLAGS bit 1 and counts one, and each token taken with a credit names a child that is
// not live and counts error 2.

`timescale 1ns/1ps

module rcs_reset_overrun_tb;

  localparam int PORTS = 16;
  localparam int HANDLES = 2048;
  localparam int CREDITS = 4;
  localparam int TRIALS = 8;
  localparam int FLOOD_EDGES = 24;
  localparam int HOME_TIMEOUT_EDGES = 2000;
  localparam int DRAIN_EDGES = 400;
  localparam int APB_TIMEOUT_PCLK = 50;
  localparam real PCLK_PERIOD = 10.0;

  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_ERR_FLAGS = 12'h00C;
  localparam bit [11:0] REG_ERR_COUNT = 12'h010;
  localparam bit [31:0] FLAG_CREDIT = 32'h002;
  localparam bit [31:0] FLAG_CHILD = 32'h004;

  // ports of the block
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
  logic         rel_ready = 1'b1;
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

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  int unsigned     seed = 1;
  real             period_ns = 1.111;
  longint unsigned rng_state;
  int              failures = 0;
  longint          edge_count = 0;

  // The senders: credits held, tokens sent with and without a credit, the edges for which they
  // still hold no credit after rst_n rises, and the ports whose token overran its credit at the
  // first edge at which rst_n was sampled low.
  localparam int DOWN_EDGES = 3;
  bit        flood = 1'b0;
  int        credits [PORTS];
  int        overruns = 0;
  int        taken = 0;
  bit        reset_seen = 1'b0;
  int        down_edges = 0;
  bit [15:0] entry_overruns = '0;
  longint    entry_edge = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL edge %0d: %s", edge_count, message);
  endfunction

  // Draw the next pseudo-random number (splitmix64).
  function automatic longint unsigned next_random();
    longint unsigned z;
    rng_state += 64'h9e3779b97f4a7c15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // A token of good format from a port to a child handle.
  function automatic bit [31:0] token_word(int port, int handle);
    bit [31:0] token = {1'b0, 16'h0, 4'(port), 11'(handle)};
    token[31] = ^token[30:0];
    return token;
  endfunction

  function automatic bit credits_home();
    for (int port = 0; port < PORTS; port++) if (credits[port] != CREDITS) return 1'b0;
    return 1'b1;
  endfunction

  // Follow the credits at every edge and drive the tokens of the next cycle. From the first edge
  // at which rst_n is sampled low the senders clear their credits and send nothing (interface,
  // Resets), and they take no credit until the core has left reset, at the second edge after
  // rst_n rises; a credit that the block returns at the edge at which it enters reset is
  // forgotten with the reset, and the four credits of the restart come after the sweep.
  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0) begin
      if (!reset_seen) begin
        entry_edge = edge_count;
        entry_overruns = '0;
        for (int port = 0; port < PORTS; port++)
          if (cmp_valid[port] && credits[port] == 0) entry_overruns[port] = 1'b1;
      end
      reset_seen = 1'b1;
      down_edges = DOWN_EDGES;
      for (int port = 0; port < PORTS; port++) credits[port] = 0;
    end else if (down_edges > 0) begin
      reset_seen = 1'b0;
      down_edges--;
      if (cmp_credit !== '0 && down_edges < DOWN_EDGES - 1)
        fail($sformatf("cmp_credit %h while the core is in reset", cmp_credit));
    end else begin
      reset_seen = 1'b0;
      if ($isunknown(cmp_credit)) fail($sformatf("cmp_credit unknown: %h", cmp_credit));
      for (int port = 0; port < PORTS; port++) begin
        if (cmp_valid[port]) begin
          if (credits[port] > 0) begin
            credits[port]--;
            taken++;
          end else begin
            overruns++;
          end
        end
        if (cmp_credit[port] === 1'b1) credits[port]++;
        if (credits[port] > CREDITS) begin
          fail($sformatf("port %0d holds %0d credits", port, credits[port]));
          credits[port] = CREDITS;
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      cmp_valid[port] <= flood && rst_n === 1'b1 && down_edges == 0;
      cmp_token[32 * port +: 32] <= token_word(port, int'(next_random() % HANDLES));
    end
  end

  // One APB access, setup phase at a pclk edge, ended at the edge at which apb_pready is high.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit refused);
    int waits = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT_PCLK);
    read_data = apb_prdata;
    refused = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("access to 0x%03h not ended after %0d pclk cycles", address, waits));
      refused = 1'b1;
    end else if ($isunknown({apb_pslverr, apb_prdata})) begin
      fail($sformatf("access to 0x%03h ended with unknown data %h or pslverr %b", address, apb_prdata,
                     apb_pslverr));
      refused = 1'b1;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Read a register and compare it with the value it must hold.
  task automatic expect_register(input bit [11:0] address, input string name, input bit [31:0] expected);
    bit [31:0] value;
    bit        refused;
    apb_access(1'b0, address, 32'h0, value, refused);
    if (refused) fail($sformatf("read of %s ended with apb_pslverr", name));
    else if (value != expected) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
    else $display("%s reads 0x%08h", name, value);
  endtask

  // Wait for every port to hold its four credits again, then for the block to drain.
  task automatic wait_home();
    longint start = edge_count;
    while (!credits_home()) begin
      @(posedge clk);
      if (edge_count - start > HOME_TIMEOUT_EDGES) begin
        fail($sformatf("credits not home %0d edges after the flood", HOME_TIMEOUT_EDGES));
        return;
      end
    end
    repeat (DRAIN_EDGES) @(posedge clk);
  endtask

  // A flood with no reset: every overrun and every token taken is counted.
  task automatic counted_flood();
    bit [31:0] value;
    bit        refused;
    overruns = 0;
    taken = 0;
    flood = 1'b1;
    repeat (FLOOD_EDGES) @(posedge clk);
    flood = 1'b0;
    wait_home();
    $display("flood without reset: %0d tokens overran their credit, %0d were taken", overruns, taken);
    if (overruns == 0) fail("no token overran its credit in the flood without reset");
    expect_register(REG_ERR_FLAGS, "ERR_FLAGS", (overruns != 0 ? FLAG_CREDIT : 0) | (taken != 0 ? FLAG_CHILD : 0));
    expect_register(REG_ERR_COUNT, "ERR_COUNT", 32'(overruns + taken));
    apb_access(1'b1, REG_ERR_FLAGS, 32'h1FF, value, refused);
    if (refused) fail("write of ERR_FLAGS ended with apb_pslverr");
    expect_register(REG_ERR_FLAGS, "ERR_FLAGS", 32'h0);
    expect_register(REG_ERR_COUNT, "ERR_COUNT", 32'h0);
  endtask

  // A flood into a core reset: rst_n falls lead edges into the flood, at a phase of the clk
  // period, and stays low for cycles edges.
  task automatic flood_into_reset(int lead, int cycles, real phase);
    bit [31:0] value;
    bit        refused;
    flood = 1'b1;
    repeat (lead) @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    flood = 1'b0;
    #(phase * period_ns);
    rst_n = 1'b1;
    wait_home();
    $display("flood into a %0d-cycle reset, rst_n low from edge %0d: ports %04h overran their credit at that edge",
             cycles, entry_edge, entry_overruns);
    if (entry_overruns == '0) fail("no token overran its credit at the edge at which rst_n was first sampled low");
    apb_access(1'b0, REG_STATUS, 32'h0, value, refused);
    if (refused || value[0] !== 1'b1) fail($sformatf("STATUS reads 0x%08h, pslverr %b, once the credits are home", value, refused));
    expect_register(REG_ERR_FLAGS, "ERR_FLAGS", 32'h0);
    expect_register(REG_ERR_COUNT, "ERR_COUNT", 32'h0);
  endtask

  initial begin
    real limit_ns;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = 64'(seed) * 64'h2545f4914f6cdd1d + 64'h1234_5678;
    limit_ns = 400_000.0;
    $display("credit overruns into a core reset: seed %0d, clk period %0.4f ns", seed, period_ns);
    for (int port = 0; port < PORTS; port++) credits[port] = 0;

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(limit_ns);
        $display("BENCH FAIL: watchdog at %0.1f ns, edge %0d", limit_ns, edge_count);
        $error("watchdog expired");
        $finish;
      end
    join_none

    // Hold both resets, then release them between edges.
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    wait_home();
    expect_register(REG_ERR_FLAGS, "ERR_FLAGS", 32'h0);
    expect_register(REG_ERR_COUNT, "ERR_COUNT", 32'h0);

    counted_flood();
    for (int trial = 0; trial < TRIALS; trial++)
      flood_into_reset(6 + (trial * 5) % 13, 1 + trial % 4, 0.15 + 0.09 * trial);
    counted_flood();

    if (failures != 0) begin
      $display("BENCH FAIL: %0d failures", failures);
      $error("%0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
