`timescale 1ns / 1ps

// Directed bench of the register port under a reset of one side alone
// (Interface, section Resets). It wires the two reset synchronizers, the
// register bridge and the register file as ebsd_hough does, and runs
// accesses on both clocks at their specified rates.
//
// Each trial is one access, a write of PEAK_FLOOR or a read of THRESHOLD,
// with rst_n or reg_rst_n asserted alone for 4 reg_clk periods and 1 ns at
// an offset from the reg_clk edge that raises the request. The offsets step
// by 1.7 ns from 0 to 400 ns, which covers the access, its four-phase
// return and two reg_clk periods more, at about five phases of every clk
// period and twenty of every reg_clk period. In a trial with reg_rst_n the
// host either lowers reg_req while the reset is asserted or holds it
// through the reset, in alternate trials.
//
// Probes: access, the register file's write enables (write, count_clear)
// and the core acknowledge's enable (access) may change only at a rising
// clk edge or when the core's own reset is asserted; start, which loads the
// holding registers and host_request, and finish, which loads the read
// data, only at a rising reg_clk edge or when the host side's own reset is
// asserted. The bench drives reg_req, reg_we, reg_addr and reg_wdata at
// rising reg_clk edges, as a synchronous host does.
//
// Outcomes checked after each trial, by reads through the port:
//   rst_n alone: exactly one reg_ack; reg_ack low from the second reg_clk
//     edge after rst_n falls until the core is out of reset (before that
//     edge the host side has not yet seen the reset, and may still raise
//     reg_ack for an access that the core performed); a write leaves PEAK_FLOOR at the
//     written value (performed after the core reset) or at its reset value
//     (performed before, then cleared); a read returns THRESHOLD's value
//     from before the reset or its reset value; no other register changes
//     (the previous access, a write of 0 to CTRL, is not performed again).
//   reg_rst_n alone: reg_ack stays low throughout the reset; an access
//     acknowledged before the reset was performed; one whose request is
//     held through the reset is acknowledged once after the release and
//     performed; one whose request is lowered in the reset leaves
//     PEAK_FLOOR at its old or its new value, whole; no other register
//     changes; the first access after the reset is taken normally.
//
// The last line is BRIDGE PASS, or BRIDGE FAIL with the count of misses.
module reg_bridge_resets_tb;

  localparam real CLK_HALF_NS = 4.2517;   // 117.6 MHz
  localparam real REG_HALF_NS = 16.6667;  // 30 MHz
  localparam real STEP_NS = 1.7;
  localparam real SPAN_NS = 400.0;
  localparam real RESET_NS = 8 * REG_HALF_NS + 1.0;
  localparam int ACCESS_LIMIT = 200;      // reg_clk edges for one access
  localparam int REPORT_LIMIT = 20;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] THRESHOLD = 8'h02;
  localparam logic [7:0] PEAK_FLOOR = 8'h03;
  localparam logic [7:0] KERNEL0 = 8'h04;
  localparam logic [31:0] CTRL_RESET = 32'h1;
  localparam logic [31:0] THRESHOLD_RESET = 32'h40;
  localparam logic [31:0] FLOOR_RESET = 32'h400;
  localparam logic [31:0] KERNEL0_RESET = 32'h8;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic core_rst_n;
  logic host_rst_n;
  logic access;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic enable;
  logic [7:0] pattern_threshold;
  logic [8:0][7:0] pattern_kernel;
  logic [23:0] pattern_floor;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_host_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n_out (host_rst_n)
  );

  reg_bridge u_reg_bridge (
    .reg_clk        (reg_clk),
    .reg_rst_n      (host_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  regs #(
    .LANES (4'd4)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .enable            (enable),
    .partitions_ready  (1'b1),
    .pattern_open      (1'b0),
    .pattern_threshold (pattern_threshold),
    .pattern_kernel    (pattern_kernel),
    .pattern_floor     (pattern_floor),
    .frame_error       (1'b0),
    .votes_done        (1'b0),
    .votes_total       (13'd0),
    .band_done         (1'b0)
  );

  // clocks; each rising edge's time is noted before the edge
  realtime clk_rise = -1.0;
  realtime reg_clk_rise = -1.0;

  initial begin
    forever begin
      #(CLK_HALF_NS);
      clk_rise = $realtime;
      clk = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(REG_HALF_NS);
      reg_clk_rise = $realtime;
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
    end
  end

  int misses = 0;
  bit probing = 1'b0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $display("BRIDGE MISS at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // times at which each reset was last asserted, noted before the pin falls
  realtime core_reset_fall = -1.0;
  realtime host_reset_fall = -1.0;

  int probe_misses[string];

  task automatic probe(input string name, input realtime last_edge, input realtime own_reset);
    if (probing && $realtime != last_edge && $realtime != own_reset) begin
      if (probe_misses.exists(name)) probe_misses[name]++;
      else probe_misses[name] = 1;
      miss($sformatf("%s changed %0.3f ns after its clock's rising edge, away from the edge and from its own reset", name, $realtime - last_edge));
    end
  endtask

  always @(u_reg_bridge.access) probe("access", clk_rise, core_reset_fall);
  always @(u_regs.write) probe("u_regs.write", clk_rise, core_reset_fall);
  always @(u_regs.count_clear) probe("u_regs.count_clear", clk_rise, core_reset_fall);
  always @(u_reg_bridge.start) probe("start", reg_clk_rise, host_reset_fall);
  always @(u_reg_bridge.finish) probe("finish", reg_clk_rise, host_reset_fall);

  // acknowledges; ack_blocked is set from the second reg_clk edge after
  // rst_n falls until the core's synchronized reset is released
  int acks = 0;
  bit ack_blocked = 1'b0;

  always @(posedge core_rst_n) ack_blocked = 1'b0;

  always @(posedge reg_ack) begin
    acks++;
    if (probing && !reg_rst_n) begin
      miss("reg_ack rose while reg_rst_n is asserted");
    end
    if (probing && ack_blocked) begin
      miss("reg_ack rose after the host side saw the core reset and before the core left it");
    end
  end

  always @(posedge reg_clk) begin
    if (probing && !reg_rst_n && reg_ack) begin
      miss("reg_ack high while reg_rst_n is asserted");
    end
  end

  // host side
  bit host_in_reset = 1'b0;
  bit drop_in_reset = 1'b0;

  // one access: the request is held until reg_ack is seen, then lowered until
  // reg_ack falls; with drop_in_reset the host lowers it in its own reset
  // and gives up. seen is 1 if the host saw reg_ack.
  task automatic host_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit seen);
    int edges;
    seen = 1'b0;
    read_data = 32'd0;
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    edges = 0;
    forever begin
      @(posedge reg_clk);
      edges++;
      if (host_in_reset && drop_in_reset) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack) begin
        seen = 1'b1;
        read_data = reg_rdata;
        reg_req <= 1'b0;
        break;
      end
      if (edges > ACCESS_LIMIT) begin
        miss($sformatf("no reg_ack within %0d reg_clk edges for address 0x%02h", ACCESS_LIMIT, address));
        reg_req <= 1'b0;
        return;
      end
    end
    edges = 0;
    forever begin
      @(posedge reg_clk);
      edges++;
      if (!reg_ack) break;
      if (edges > ACCESS_LIMIT) begin
        miss($sformatf("reg_ack stays high %0d reg_clk edges after reg_req fell", ACCESS_LIMIT));
        return;
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit seen;
    host_access(1'b1, address, data, unused, seen);
    if (!seen) begin
      miss($sformatf("write of 0x%02h not acknowledged", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit seen;
    host_access(1'b0, address, 32'd0, value, seen);
    if (!seen) begin
      miss($sformatf("read of 0x%02h not acknowledged (%s)", address, what));
    end else if (value !== expected) begin
      miss($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (%s)", address, value, expected, what));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit seen;
    host_access(1'b0, address, 32'd0, value, seen);
    if (!seen) begin
      miss($sformatf("read of 0x%02h not acknowledged", address));
    end
  endtask

  // resets, asserted at the offset after the request's reg_clk edge
  task automatic assert_core_reset(input realtime offset);
    #(offset);
    core_reset_fall = $realtime;
    rst_n = 1'b0;
    // reg_ack is low from the second reg_clk edge on
    repeat (2) @(posedge reg_clk);
    #0.01;
    ack_blocked = 1'b1;
    if (reg_ack) begin
      miss("reg_ack still high after the second reg_clk edge of rst_n");
    end
    #(RESET_NS - ($realtime - core_reset_fall));
    rst_n = 1'b1;
  endtask

  task automatic assert_host_reset(input realtime offset);
    #(offset);
    host_reset_fall = $realtime;
    host_in_reset = 1'b1;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
    host_in_reset = 1'b0;
  endtask

  // both sides idle: the core out of reset and seen alive by the host
  task automatic settle;
    repeat (12) @(posedge reg_clk);
  endtask

  int trials = 0;
  int core_write_before = 0;
  int core_write_after = 0;
  int core_read_before = 0;
  int core_read_after = 0;
  int host_write_old = 0;
  int host_write_new = 0;
  int host_held = 0;

  // a write of PEAK_FLOOR with rst_n asserted alone
  task automatic core_write_trial(input int index, input realtime offset);
    logic [31:0] old_floor;
    logic [31:0] new_floor;
    logic [31:0] unused;
    logic [31:0] floor_value;
    bit seen;
    int acks_before;
    old_floor = 32'h0F0F0F ^ 32'(index);
    new_floor = 32'hF0F0F0 ^ 32'(index);
    write_register(THRESHOLD, 32'h5A);
    write_register(PEAK_FLOOR, old_floor);
    acks_before = acks;
    fork
      host_access(1'b1, PEAK_FLOOR, new_floor, unused, seen);
      begin
        @(posedge reg_clk);
        assert_core_reset(offset);
      end
    join
    settle();
    if (acks - acks_before != 1) begin
      miss($sformatf("core reset at %0.1f ns into a write: %0d acknowledges", offset, acks - acks_before));
    end
    read_register(PEAK_FLOOR, floor_value);
    if (floor_value === new_floor) begin
      core_write_after++;
    end else if (floor_value === FLOOR_RESET) begin
      core_write_before++;
    end else begin
      miss($sformatf("core reset at %0.1f ns into a write of 0x%06h: PEAK_FLOOR reads 0x%06h (old 0x%06h)",
                     offset, new_floor, floor_value, old_floor));
    end
    expect_register(CTRL, CTRL_RESET, "core reset during a write");
    expect_register(THRESHOLD, THRESHOLD_RESET, "core reset during a write");
    expect_register(KERNEL0, KERNEL0_RESET, "core reset during a write");
  endtask

  // a read of THRESHOLD after a write of 0 to CTRL, with rst_n asserted alone
  task automatic core_read_trial(input int index, input realtime offset);
    logic [31:0] old_threshold;
    logic [31:0] value;
    bit seen;
    int acks_before;
    old_threshold = 32'(8'hA5 ^ 8'(index));
    if (old_threshold == THRESHOLD_RESET) old_threshold = 32'hC3;
    write_register(THRESHOLD, old_threshold);
    write_register(CTRL, 32'h0);
    acks_before = acks;
    fork
      host_access(1'b0, THRESHOLD, 32'd0, value, seen);
      begin
        @(posedge reg_clk);
        assert_core_reset(offset);
      end
    join
    settle();
    if (acks - acks_before != 1 || !seen) begin
      miss($sformatf("core reset at %0.1f ns into a read: %0d acknowledges", offset, acks - acks_before));
    end else if (value === old_threshold) begin
      core_read_before++;
    end else if (value === THRESHOLD_RESET) begin
      core_read_after++;
    end else begin
      miss($sformatf("core reset at %0.1f ns into a read of THRESHOLD: 0x%08h (before 0x%02h)", offset, value, old_threshold));
    end
    expect_register(CTRL, CTRL_RESET, "core reset during a read after a write of CTRL");
    expect_register(THRESHOLD, THRESHOLD_RESET, "core reset during a read");
    expect_register(PEAK_FLOOR, FLOOR_RESET, "core reset during a read");
  endtask

  // a write of PEAK_FLOOR with reg_rst_n asserted alone
  task automatic host_write_trial(input int index, input realtime offset, input bit drop);
    logic [31:0] old_floor;
    logic [31:0] new_floor;
    logic [31:0] unused;
    logic [31:0] floor_value;
    logic [31:0] threshold_value;
    bit seen;
    realtime reset_at;
    old_floor = 32'h3C3C3C ^ 32'(index);
    new_floor = 32'hC3C3C3 ^ 32'(index);
    write_register(PEAK_FLOOR, old_floor);
    read_register(THRESHOLD, threshold_value);
    drop_in_reset = drop;
    fork
      host_access(1'b1, PEAK_FLOOR, new_floor, unused, seen);
      begin
        @(posedge reg_clk);
        assert_host_reset(offset);
      end
    join
    drop_in_reset = 1'b0;
    settle();
    read_register(PEAK_FLOOR, floor_value);
    if (floor_value === new_floor) begin
      host_write_new++;
    end else if (floor_value === old_floor && !seen) begin
      host_write_old++;
    end else begin
      miss($sformatf("host reset at %0.1f ns into a write of 0x%06h (%s, %s): PEAK_FLOOR reads 0x%06h (old 0x%06h)",
                     offset, new_floor, drop ? "request lowered" : "request held",
                     seen ? "acknowledged" : "not acknowledged", floor_value, old_floor));
    end
    if (!drop && !seen) begin
      miss($sformatf("host reset at %0.1f ns into a write with the request held: no acknowledge after the release", offset));
    end
    if (!drop) host_held++;
    expect_register(THRESHOLD, threshold_value, "host reset during a write");
    expect_register(CTRL, CTRL_RESET, "host reset during a write");
    // the first access after the reset is taken normally
    write_register(PEAK_FLOOR, 32'h00A0A0 ^ 32'(index));
    expect_register(PEAK_FLOOR, 32'h00A0A0 ^ 32'(index), "first write after a host reset");
  endtask

  // a read of THRESHOLD after a write of 0 to KERNEL0, with reg_rst_n asserted alone
  task automatic host_read_trial(input int index, input realtime offset, input bit drop);
    logic [31:0] threshold_value;
    logic [31:0] value;
    bit seen;
    threshold_value = 32'(8'h69 ^ 8'(index));
    write_register(THRESHOLD, threshold_value);
    write_register(KERNEL0, 32'h0);
    drop_in_reset = drop;
    fork
      host_access(1'b0, THRESHOLD, 32'd0, value, seen);
      begin
        @(posedge reg_clk);
        assert_host_reset(offset);
      end
    join
    drop_in_reset = 1'b0;
    settle();
    if (seen && value !== threshold_value) begin
      miss($sformatf("host reset at %0.1f ns into a read of THRESHOLD: 0x%08h, expected 0x%02h", offset, value, threshold_value));
    end
    if (!drop && !seen) begin
      miss($sformatf("host reset at %0.1f ns into a read with the request held: no acknowledge after the release", offset));
    end
    expect_register(THRESHOLD, threshold_value, "host reset during a read");
    expect_register(KERNEL0, 32'h0, "host reset during a read after a write of KERNEL0");
    write_register(KERNEL0, KERNEL0_RESET);
  endtask

  initial begin
    realtime offset;
    int index;
    #(RESET_NS + 5.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    settle();
    probing = 1'b1;
    expect_register(PEAK_FLOOR, FLOOR_RESET, "after power-on reset");
    index = 0;
    for (offset = 0.0; offset <= SPAN_NS; offset += STEP_NS) begin
      core_write_trial(index, offset);
      core_read_trial(index, offset);
      host_write_trial(index, offset, index % 2 == 0);
      host_read_trial(index, offset, index % 2 == 1);
      trials += 4;
      index++;
    end
    probing = 1'b0;
    $display("BRIDGE trials %0d: core reset, write after %0d before %0d, read before %0d after %0d; host reset, write new %0d old %0d, requests held %0d",
             trials, core_write_after, core_write_before, core_read_before, core_read_after,
             host_write_new, host_write_old, host_held);
    foreach (probe_misses[name]) begin
      $display("BRIDGE probe %s: %0d changes away from its clock's edge", name, probe_misses[name]);
    end
    if (misses == 0) begin
      $display("BRIDGE PASS");
    end else begin
      $display("BRIDGE FAIL %0d misses", misses);
    end
    $finish;
  end

endmodule
