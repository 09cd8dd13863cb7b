// Scan shift and reset from the shifted state

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int LONGEST = 500;
  localparam int SEGMENT = LONGEST + 12;
  localparam int STEPS = 4 * SEGMENT;
  localparam int PORTS = 16;
  localparam int MACROS = 20;
  localparam int FIFOS = 4;
  localparam int WORDS = 128;
  localparam int RESET_EDGES = 64;
  localparam int SETTLE_EDGES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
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
  logic         presetn = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b1;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

  rcs dut (.*);

  // read from the chain table
  logic [17:0] chain_words [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          on_pclk [CHAINS];

  // bits in and out of each chain
  bit   [STEPS-1:0] sent [CHAINS];
  logic [STEPS-1:0] seen [CHAINS];

  int passes = 0;
  int failures = 0;
  int problems = 0;

  function automatic bit [31:0] next_random(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  function automatic int mismatches(int chain, int delay, bit flip, int from);
    int count = 0;
    for (int step = from; step < STEPS; step++) begin
      if (seen[chain][step] !== (sent[chain][step - delay + 1] ^ flip)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string stuck_value(int chain);
    logic value = seen[chain][STEPS-1];
    for (int step = LONGEST + 8; step < STEPS; step++) begin
      if (seen[chain][step] !== value) begin
        return "";
      end
    end
    return $sformatf("scan_out stays at %b", value);
  endfunction

  function automatic void fail(string message);
    $display("FAIL %s", message);
    problems++;
  endfunction

  // fill the streams: zeros, ones, random
  task automatic fill_streams(bit [31:0] seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = seed ^ (32'h9e37_79b9 * (chain + 1));
      if (state == 0) begin
        state = 32'h1;
      end
      for (int step = 0; step < STEPS; step++) begin
        state = next_random(state);
        sent[chain][step] = step < SEGMENT ? 1'b0 : step < 2 * SEGMENT ? 1'b1 : state[0];
      end
    end
  endtask

  // step clk, then pclk 2 ns later
  task automatic shift_step(int step);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][step];
    end
    #2 clk = 1'b1;
    #2 pclk = 1'b1;
    #3;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][step] = scan_out[chain];
    end
    clk = 1'b0;
    pclk = 1'b0;
    #3;
  endtask

  task automatic judge_chain(int chain);
    int bad = mismatches(chain, length[chain], inverted[chain], length[chain] - 1);
    string label = $sformatf("chain %0d (%s, %0d flops, %s)", chain, on_pclk[chain] ? "pclk" : "clk",
                             length[chain], inverted[chain] ? "inverted" : "not inverted");
    if (bad == 0) begin
      $display("ok   %s: %0d bits out as sent", label, STEPS - length[chain] + 1);
      passes++;
      return;
    end
    for (int delay = 1; delay <= LONGEST + 9; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        if (mismatches(chain, delay, flip[0], LONGEST + 8) == 0) begin
          fail($sformatf("%s: %0d bits wrong; the stream comes out after %0d edges, %s", label, bad,
                         delay, flip ? "inverted" : "not inverted"));
          failures++;
          return;
        end
      end
    end
    begin
      string stuck = stuck_value(chain);
      fail($sformatf("%s: %0d bits wrong; no delay up to %0d edges fits%s", label, bad, LONGEST + 9,
                     stuck == "" ? "" : {", ", stuck}));
      failures++;
    end
  endtask

  // run the functional clocks after the shift
  bit free_clocks = 1'b0;

  always begin
    wait (free_clocks);
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  always begin
    wait (free_clocks);
    #5 pclk = 1'b1;
    #5 pclk = 1'b0;
  end

  // Count core edges from the fall of rst_n. The gated outputs are checked from the third edge,
  // by which the synchronized reset holds them low, and the registered outputs and macro writes
  // from the fourth, the first to follow registers cleared by the reset.
  bit watching = 1'b0;
  int core_edges = 0;
  int rel_seen = 0;
  int handles_seen = 0;
  int unknown_seen = 0;
  int credits [PORTS];
  bit swept [MACROS][WORDS];
  int swept_words [MACROS];
  int bad_writes [MACROS];
  int late_writes [MACROS];

  always @(posedge clk) begin
    if (watching) begin
      core_edges++;
      if (core_edges >= 3) begin
        if ($isunknown({cmp_credit, rep_ready, rel_valid}) || (core_edges >= 4 && $isunknown({rep_handles, scan_out}))) begin
          if (unknown_seen++ < 4) begin
            $display("FAIL edge %0d: unknown control output: cmp_credit %b rep_ready %b rep_handles %h rel_valid %b scan_out %h",
                     core_edges, cmp_credit, rep_ready, rep_handles, rel_valid, scan_out);
          end
        end
        if (rel_valid !== 1'b0) begin
          if (rel_seen++ < 4) begin
            $display("FAIL edge %0d: rel_valid %b, rel_data %h", core_edges, rel_valid, rel_data);
          end
        end
        for (int port = 0; port < PORTS; port++) begin
          credits[port] += cmp_credit[port] === 1'b1;
        end
      end
      if (core_edges >= 4 && rep_handles !== 24'd0) begin
        if (handles_seen++ < 4) begin
          $display("FAIL edge %0d: rep_handles %h", core_edges, rep_handles);
        end
      end
    end
  end

  task automatic watch_write(int index, logic enable, logic [6:0] address, logic [63:0] data, logic [63:0] mask);
    if (!watching || core_edges < 4) begin
      return;
    end
    if (enable === 1'b0) begin
      return;
    end
    if (index < FIFOS || enable !== 1'b1 || $isunknown(address) || (data & mask) !== 64'd0
        || mask !== {64{1'b1}}) begin
      if (bad_writes[index]++ < 2) begin
        $display("FAIL edge %0d: macro %0d write enable %b address %h data %h mask %h", core_edges,
                 index, enable, address, data, mask);
      end
      return;
    end
    if (swept_words[index] == WORDS) begin
      late_writes[index]++;
      return;
    end
    if (!swept[index][address]) begin
      swept[index][address] = 1'b1;
      swept_words[index]++;
    end
  endtask

  // Macros 0 to 3 hold the token FIFOs, 4 to 11 the child tables and 12 to 19 the parent tables.
  `define WATCH(index, instance) \
    always @(posedge clk) watch_write(index, dut.instance .wen_in, dut.instance .waddr_in, \
                                      dut.instance .wdata_in, dut.instance .wmask_in);

  `WATCH(0, \u_cmp_group_0/u_fifo/u_macro )
  `WATCH(1, \u_cmp_group_1/u_fifo/u_macro )
  `WATCH(2, \u_cmp_group_2/u_fifo/u_macro )
  `WATCH(3, \u_cmp_group_3/u_fifo/u_macro )
  `WATCH(4, \u_child_bank_0/u_sram/u_macro )
  `WATCH(5, \u_child_bank_1/u_sram/u_macro )
  `WATCH(6, \u_child_bank_2/u_sram/u_macro )
  `WATCH(7, \u_child_bank_3/u_sram/u_macro )
  `WATCH(8, \u_child_bank_4/u_sram/u_macro )
  `WATCH(9, \u_child_bank_5/u_sram/u_macro )
  `WATCH(10, \u_child_bank_6/u_sram/u_macro )
  `WATCH(11, \u_child_bank_7/u_sram/u_macro )
  `WATCH(12, \u_parent_bank_0/u_sram/u_macro )
  `WATCH(13, \u_parent_bank_1/u_sram/u_macro )
  `WATCH(14, \u_parent_bank_2/u_sram/u_macro )
  `WATCH(15, \u_parent_bank_3/u_sram/u_macro )
  `WATCH(16, \u_parent_bank_4/u_sram/u_macro )
  `WATCH(17, \u_parent_bank_5/u_sram/u_macro )
  `WATCH(18, \u_parent_bank_6/u_sram/u_macro )
  `WATCH(19, \u_parent_bank_7/u_sram/u_macro )

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b0;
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

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error === 1'b0 && (data & mask) === value) begin
      $display("ok   %s reads %h", name, data);
    end else begin
      fail($sformatf("%s reads %h with pslverr %b, expected %h under mask %h", name, data, error, value, mask));
    end
  endtask

  task automatic check_reset();
    int bad = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (credits[port] != 4) begin
        fail($sformatf("port %0d got %0d credits after the reset, expected 4", port, credits[port]));
      end
    end
    for (int index = FIFOS; index < MACROS; index++) begin
      if (swept_words[index] != WORDS) begin
        fail($sformatf("macro %0d: sweep wrote %0d of %0d words", index, swept_words[index], WORDS));
      end
      if (late_writes[index] != 0) begin
        fail($sformatf("macro %0d: %0d writes after its sweep", index, late_writes[index]));
      end
    end
    for (int index = 0; index < MACROS; index++) begin
      bad += bad_writes[index];
    end
    if (bad != 0) fail($sformatf("%0d writes other than the sweep", bad));
    if (rel_seen != 0) fail($sformatf("rel_valid high at %0d edges", rel_seen));
    if (handles_seen != 0) fail($sformatf("rep_handles not zero at %0d edges", handles_seen));
    if (unknown_seen != 0) fail($sformatf("control outputs unknown at %0d edges", unknown_seen));
    if (rep_ready !== 1'b1) fail($sformatf("rep_ready is %b after the sweep", rep_ready));
    if (scan_out !== 24'd0) begin
      $display("note scan_out reads %h in functional use", scan_out);
    end
  endtask

  string chains_file;
  int unsigned seed = 1;
  int reset_problems;

  initial begin
    // read the chain table
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "no chain table: give +chains=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    $readmemh(chains_file, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][15:0] == 0 || chain_words[chain][15:0] > LONGEST) begin
        $fatal(1, "chain table %s: bad entry %h for chain %0d", chains_file, chain_words[chain], chain);
      end
      length[chain] = chain_words[chain][15:0];
      inverted[chain] = chain_words[chain][16];
      on_pclk[chain] = chain_words[chain][17];
    end
    fill_streams(seed);

    // Raise scan_en again while the clocks are low. A clock gate's latch is evaluated only on a
    // change of its inputs, and behind a clock tree none may come before the first edge, which
    // would then pass an unknown clock to its registers.
    scan_en = 1'b0;
    #1 scan_en = 1'b1;
    #2;

    // shift with scan_en high
    $display("shift: %0d edges on each clock, 10 ns apart: %0d zeros, %0d ones, %0d random bits",
             STEPS, SEGMENT, SEGMENT, 2 * SEGMENT);
    for (int step = 0; step < STEPS; step++) begin
      shift_step(step);
      if ((step + 1) % SEGMENT == 0) begin
        $display("shift: %0d edges done", step + 1);
      end
    end

    // compare each chain's output with its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_chain(chain);
    end

    // apply both resets with scan_en low
    $display("reset: scan_en low, rst_n and presetn low for %0d core edges", RESET_EDGES);
    reset_problems = problems;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    watching = 1'b1;
    free_clocks = 1'b1;
    repeat (RESET_EDGES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_EDGES) @(posedge clk);
    $display("reset: %0d core edges after the release", SETTLE_EDGES);

    // read the registers over APB
    expect_register("STATUS", 12'h004, 32'h1, 32'h1);
    expect_register("ERR_FLAGS", 12'h00c, 32'h1ff, 32'h0);
    expect_register("ERR_COUNT", 12'h010, 32'hffff, 32'h0);
    for (int bank = 0; bank < 8; bank++) begin
      expect_register($sformatf("FREE_COUNT %0d", bank), 12'(12'h040 + 4 * bank), 32'h1ff, 32'd256);
    end

    // judge the reset
    check_reset();
    if (problems == reset_problems) begin
      passes++;
      $display("ok   reset from the shifted state: no table write but the sweep, no rel_valid, 4 credits a port");
    end else begin
      failures++;
      $display("FAIL reset from the shifted state");
    end

    $display("scan shift: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "scan shift: time limit reached");
  end

endmodule
