`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime SHIFT_NS = 40.0;
  localparam int SIGNATURE = 64;
  localparam int TAIL = 64;
  localparam int DEPTH = 8192;

  // settings
  logic [CHAINS-1:0] reg_clk_chains = '0;
  int                max_length = 2500;
  int                scan_flops = -1;
  logic              capture;

  // ports
  logic              clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  ebsd_hough dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pix_tdata   (8'd0),
    .pix_tvalid  (1'b0),
    .pix_tuser   (1'b0),
    .pix_tlast   (1'b0),
    .pix_tready  (),
    .band_tdata  (),
    .band_tvalid (),
    .band_tlast  (),
    .band_tready (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  hough_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .part_id    (2'd0),
    .cfg_valid  (1'b0),
    .cfg_addr   (4'd0),
    .cfg_data   (24'd0),
    .grp_valid  (1'b0),
    .grp_last   (1'b0),
    .grp_data   (71'd0),
    .grp_credit (),
    .pk_valid   (),
    .pk_done    (),
    .pk_data    (),
    .pk_credit  (1'b0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // pattern
  // Only the head, which marks the chain length, is random bit by bit. After
  // it the level changes on about one cycle in 256, because the run time is
  // set by the logic behind the toggling flops: a busy pattern makes the
  // top's run about three times longer.
  logic [31:0]       state [CHAINS];
  logic [CHAINS-1:0] level;
  int                cycles;

  task automatic seed_pattern(input int seed);
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 * (seed * CHAINS + chain + 1);
    level = '0;
  endtask

  task automatic next_bit(input int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    if (cycles < SIGNATURE ? value[0] : value[7:0] == 8'd0)
      level[chain] = ~level[chain];
  endtask

  // shift record of the latest pass
  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];

  // The inputs change at the start of a cycle and the outputs are sampled a
  // quarter later, so a chain of N flops gives back a bit after exactly N
  // cycles. clk pulses in the second quarter and reg_clk in the third, so
  // the two domains never switch together.
  task automatic shift_cycle(input logic pulse_clk, input logic pulse_reg_clk);
    for (int chain = 0; chain < CHAINS; chain++)
      next_bit(chain);
    sent[cycles] = level;
    scan_in = level;
    #(SHIFT_NS / 4);
    seen[cycles] = scan_out;
    cycles++;
    clk = pulse_clk;
    #(SHIFT_NS / 4);
    clk = 1'b0;
    reg_clk = pulse_reg_clk;
    #(SHIFT_NS / 4);
    reg_clk = 1'b0;
    #(SHIFT_NS / 4);
  endtask

  // Shifts until every watched chain has given back the head of its own
  // pattern and TAIL bits more, or until the limit.
  task automatic shift(input int limit, input logic pulse_clk, input logic pulse_reg_clk, input int seed,
                       input logic [CHAINS-1:0] watch);
    logic [SIGNATURE-1:0] window [CHAINS];
    logic [SIGNATURE-1:0] head [CHAINS];
    logic [CHAINS-1:0]    found;
    int                   last_found;
    seed_pattern(seed);
    cycles = 0;
    found = ~watch;
    last_found = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      window[chain] = 'x;
    while (cycles < limit && !(&found && cycles >= last_found + TAIL)) begin
      shift_cycle(pulse_clk, pulse_reg_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        window[chain] = {seen[cycles - 1][chain], window[chain][SIGNATURE-1:1]};
        if (cycles == SIGNATURE)
          for (int cycle = 0; cycle < SIGNATURE; cycle++)
            head[chain][cycle] = sent[cycle][chain];
        if (found[chain] || cycles < SIGNATURE)
          continue;
        if (window[chain] === head[chain]) begin
          found[chain] = 1'b1;
          last_found = cycles;
        end
      end
    end
  endtask

  // first cycle at which scan_out[out_chain] starts to repeat scan_in[in_chain]
  function automatic int find_delay(int out_chain, int in_chain);
    logic [SIGNATURE-1:0] head;
    logic [SIGNATURE-1:0] window;
    for (int cycle = 0; cycle < SIGNATURE && cycle < cycles; cycle++) begin
      head[cycle] = sent[cycle][in_chain];
      window[cycle] = seen[cycle][out_chain];
    end
    for (int cycle = 0; cycle + SIGNATURE <= cycles; cycle++) begin
      if (window === head)
        return cycle;
      if (cycle + SIGNATURE < cycles)
        window = {seen[cycle + SIGNATURE][out_chain], window[SIGNATURE-1:1]};
    end
    return -1;
  endfunction

  // Icarus misreads $isunknown on a bit of an array word inside an
  // automatic task, so the bit is copied out first.
  task automatic count_errors(input int chain, input int delay, output int errors, output int unknown);
    logic value;
    errors = 0;
    unknown = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      value = seen[cycle][chain];
      if ($isunknown(value))
        unknown++;
      else if (value !== sent[cycle - delay][chain])
        errors++;
    end
  endtask

  // results per chain
  int    length [CHAINS];
  string domain [CHAINS];
  logic  failed [CHAINS];
  string reason [CHAINS];

  task automatic fail(input int chain, input string message);
    if (!failed[chain]) begin
      failed[chain] = 1'b1;
      reason[chain] = message;
    end
  endtask

  // chain contents before the capture, in unload order
  logic [CHAINS-1:0] loaded [DEPTH];

  task automatic measure(input string clock);
    int delay;
    int errors;
    int unknown;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (domain[chain] != "")
        continue;
      delay = find_delay(chain, chain);
      if (delay < 0)
        continue;
      count_errors(chain, delay, errors, unknown);
      if (delay == 0)
        fail(chain, "follows scan_in with no flop between");
      else if (errors > 0 || unknown > 0)
        fail(chain, $sformatf("%0d wrong and %0d X bits after %0d %s cycles", errors, unknown, delay, clock));
      length[chain] = delay;
      domain[chain] = clock;
      for (int cycle = 0; cycle < delay; cycle++)
        loaded[cycle][chain] = sent[cycles - delay + cycle][chain];
    end
  endtask

  // what came out instead, for a chain that never gave its pattern back
  task automatic explain(input int chain);
    int   delay;
    int   ones;
    int   unknown;
    logic value;
    for (int other = 0; other < CHAINS; other++) begin
      if (other == chain)
        continue;
      delay = find_delay(chain, other);
      if (delay >= 0) begin
        fail(chain, $sformatf("gives back the pattern of scan_in[%0d] after %0d cycles", other, delay));
        return;
      end
    end
    ones = 0;
    unknown = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      value = seen[cycle][chain];
      if ($isunknown(value))
        unknown++;
      else if (value)
        ones++;
    end
    if (unknown == cycles)
      fail(chain, "stays X");
    else if (ones == 0 && unknown == 0)
      fail(chain, "stays 0");
    else if (ones == cycles)
      fail(chain, "stays 1");
    else
      fail(chain, $sformatf("does not give back its pattern within %0d cycles (max_length %0d), %0d X bits",
                            cycles, max_length, unknown));
  endtask

  // capture
  // The captured bits are only counted, since nothing here predicts them. X
  // is expected where a register takes an SRAM output that was never read.
  int changed [CHAINS];
  int captured_unknown [CHAINS];

  task automatic capture_and_unload(input int limit);
    logic [CHAINS-1:0] watch;
    int                errors;
    int                unknown;
    logic              value;

    scan_en = 1'b0;
    #(SHIFT_NS / 4);
    clk = 1'b1;
    #(SHIFT_NS / 4);
    clk = 1'b0;
    reg_clk = 1'b1;
    #(SHIFT_NS / 4);
    reg_clk = 1'b0;
    #(SHIFT_NS / 4);
    scan_en = 1'b1;

    // unload while a new pattern goes in
    for (int chain = 0; chain < CHAINS; chain++)
      watch[chain] = !failed[chain];
    shift(limit, 1'b1, 1'b1, 3, watch);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed[chain])
        continue;
      changed[chain] = 0;
      captured_unknown[chain] = 0;
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        value = seen[cycle][chain];
        if ($isunknown(value))
          captured_unknown[chain]++;
        else if (value !== loaded[cycle][chain])
          changed[chain]++;
      end
      count_errors(chain, length[chain], errors, unknown);
      if (errors > 0 || unknown > 0)
        fail(chain, $sformatf("%0d wrong and %0d X bits in the unload after capture", errors, unknown));
    end
  endtask

  initial begin
    logic [CHAINS-1:0] unplaced;
    string             expected;
    int                limit;
    int                total;
    int                failures;

    void'($value$plusargs("reg_clk_chains=%h", reg_clk_chains));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    capture = !$test$plusargs("no_capture");
    limit = max_length + SIGNATURE + TAIL;
    if (limit > DEPTH)
      $fatal(1, "max_length %0d is above the record depth", max_length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      domain[chain] = "";
      failed[chain] = 1'b0;
      changed[chain] = 0;
      captured_unknown[chain] = 0;
    end

    // shift on each clock alone
    shift(limit, 1'b1, 1'b0, 1, ~reg_clk_chains);
    measure("clk");
    $display("shifted %0d cycles on clk", cycles);
`ifdef TOP_LEVEL
    for (int chain = 0; chain < CHAINS; chain++)
      unplaced[chain] = domain[chain] == "";
    shift(limit, 1'b0, 1'b1, 2, unplaced);
    measure("reg_clk");
    $display("shifted %0d cycles on reg_clk", cycles);
`endif

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (reg_clk_chains[chain])
        expected = "reg_clk";
      else
        expected = "clk";
      if (domain[chain] == "")
        explain(chain);
      else if (domain[chain] != expected)
        fail(chain, $sformatf("shifts on %s, not %s", domain[chain], expected));
    end

    if (capture) begin
      capture_and_unload(limit);
      $display("captured once, then shifted %0d cycles on both clocks", cycles);
    end

    // report
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain];
      if (failed[chain]) begin
        failures++;
        $display("SCAN SHIFT FAIL chain %0d: scan_out[%0d] %s", chain, chain, reason[chain]);
      end else if (capture) begin
        $display("SCAN SHIFT PASS chain %0d: %0d flops on %s, capture changed %0d bits, %0d X",
                 chain, length[chain], domain[chain], changed[chain], captured_unknown[chain]);
      end else begin
        $display("SCAN SHIFT PASS chain %0d: %0d flops on %s", chain, length[chain], domain[chain]);
      end
    end
    if (scan_flops < 0) begin
      failures++;
      $display("SCAN SHIFT FAIL: scan flop count of the netlist not given");
    end else if (total != scan_flops) begin
      failures++;
      $display("SCAN SHIFT FAIL: %0d flops on chains, %0d scan flops in the netlist", total, scan_flops);
    end else begin
      $display("%0d flops on %0d chains, every scan flop of the netlist", total, CHAINS);
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d findings", failures);
    $finish;
  end

endmodule
