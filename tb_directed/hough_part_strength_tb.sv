module hough_part_strength_tb;

  localparam logic [1:0] PART = 2'd1;
  localparam int COLUMNS = 51;
  localparam int BINS = 76;
  localparam int PATTERNS = 2;
  localparam int PEAK_SLOTS = 8;
  localparam int PEAK_LIMIT = 256;
  localparam int BEAT_LIMIT = 256;
  localparam int WATCHDOG_CYCLES = 60_000;
  localparam int ERROR_LIMIT = 8;
  localparam real PI = 3.14159265358979323846;

  // the first pattern's peaks lie above 2^23 and below 2^24, so bit 23 of every
  // strength is set
  localparam logic [23:0] STRONG_FLOOR = 24'h80_0000;
  localparam logic [27:0] STRONG_LIMIT = 28'h100_0000;

  real period_ns = 8.5;
  logic clk;
  logic rst_n;
  longint cycle = 0;
  int errors = 0;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.5;
    forever begin
      #(period_ns / 2);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH ERROR %0t ps: %s", $realtime, text);
  endfunction

  logic        grp_valid = 0;
  logic [70:0] grp_data = '0;
  logic        grp_last = 0;
  logic        cfg_valid = 0;
  logic [3:0]  cfg_addr = '0;
  logic [23:0] cfg_data = '0;
  logic        grp_credit;
  logic        pk_valid;
  logic [42:0] pk_data;
  logic        pk_done;
  logic        pk_credit = 0;
  logic [3:0]  scan_out;

  hough_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .part_id    (PART),
    .grp_valid  (grp_valid),
    .grp_data   (grp_data),
    .grp_last   (grp_last),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .grp_credit (grp_credit),
    .pk_valid   (pk_valid),
    .pk_data    (pk_data),
    .pk_done    (pk_done),
    .pk_credit  (pk_credit),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // two full mask rows at weight 255
  localparam int LINE_ROWS = 2;
  localparam int LINE_ROW [LINE_ROWS] = '{20, 35};

  function automatic bit masked(input int x, input int y);
    return (2 * x - 71) * (2 * x - 71) + (2 * y - 71) * (2 * y - 71) <= 5184;
  endfunction

  // expected accumulator, filter and peaks
  int     count [COLUMNS][BINS];
  longint filtered [COLUMNS][BINS];

  function automatic int table_cosine(input int angle);
    return int'($floor($cos(angle * PI / 180.0) * 16384.0 + 0.5));
  endfunction

  function automatic int table_sine(input int angle);
    return int'($floor($sin(angle * PI / 180.0) * 16384.0 + 0.5));
  endfunction

  function automatic void vote(input int x, input int y, input int weight);
    int u;
    int v;
    int global_angle;
    int angle;
    int product;
    int bin;

    u = 2 * x - 71;
    v = 2 * y - 71;
    for (int c = 0; c < COLUMNS; c++) begin
      global_angle = 45 * int'(PART) - 3 + c;
      angle = global_angle < 0 ? global_angle + 180 : global_angle >= 180 ? global_angle - 180 : global_angle;
      product = u * table_cosine(angle) + v * table_sine(angle);
      bin = product >>> 15;
      if (angle != global_angle)
        bin = -1 - bin;
      if (bin < -38 || bin > 37)
        fail($sformatf("model: pixel (%0d, %0d) votes outside the stored bins at column %0d", x, y, c));
      else
        count[c][bin + 38] = count[c][bin + 38] + weight > 65535 ? 65535 : count[c][bin + 38] + weight;
    end
  endfunction

  function automatic longint stored(input int c, input int b);
    if (c < 0 || c >= COLUMNS || b < -38 || b > 37)
      return 0;
    return longint'(count[c][b + 38]);
  endfunction

  function automatic longint value(input int c, input int b);
    return filtered[c][b + 38];
  endfunction

  function automatic bit beats(input int c, input int b, input int other_c, input int other_b);
    if (value(c, b) != value(other_c, other_b))
      return value(c, b) > value(other_c, other_b);
    if (c != other_c)
      return c < other_c;
    return b < other_b;
  endfunction

  // expected peaks and stream beats
  logic [42:0] expected [PATTERNS][PEAK_LIMIT];
  int          expected_count [PATTERNS];
  logic [7:0]  kernel [PATTERNS][9];
  logic [23:0] floor_value [PATTERNS];

  logic [100:0] beat [BEAT_LIMIT];
  int           beat_count = 0;

  function automatic void add_config(input int address, input logic [23:0] data);
    beat[beat_count] = {1'b1, 4'(address), data, 1'b0, 71'd0};
    beat_count++;
  endfunction

  function automatic void add_group(input logic [3:0] mask, input int y, input int x [4], input int weight [4], input bit last);
    logic [70:0] data;

    data = '0;
    data[3:0] = mask;
    data[10:4] = 7'(y);
    for (int k = 0; k < 4; k++) begin
      data[11 + 15 * k +: 7] = mask[k] ? 7'(x[k]) : 7'd0;
      data[18 + 15 * k +: 8] = mask[k] ? 8'(weight[k]) : 8'd0;
    end
    beat[beat_count] = {1'b0, 4'd0, 24'd0, last, data};
    beat_count++;
  endfunction

  function automatic void build_pattern(input int number);
    int        x [4];
    int        weight [4];
    logic [3:0] mask;
    int        first_x;
    int        row;
    bit        voting;
    logic [42:0] peak;
    bit        alive;

    for (int i = 0; i < 9; i++)
      add_config(i, {16'd0, kernel[number][i]});
    add_config(9, floor_value[number]);

    foreach (count[c, b])
      count[c][b] = 0;

    // group packing in raster order
    mask = '0;
    first_x = 0;
    row = 0;
    for (int y = 0; y < 72; y++) begin
      for (int px = 0; px < 72; px++) begin
        voting = 0;
        for (int r = 0; r < LINE_ROWS; r++)
          voting |= y == LINE_ROW[r] && masked(px, y);
        if (!voting)
          continue;
        if (mask != '0 && (y != row || px >= first_x + 8)) begin
          add_group(mask, row, x, weight, 0);
          mask = '0;
        end
        if (mask == '0) begin
          first_x = px;
          row = y;
          x = '{default: 0};
          weight = '{default: 0};
        end
        for (int k = 0; k < 4; k++) begin
          if (!mask[k]) begin
            mask[k] = 1;
            x[k] = px;
            weight[k] = 255;
            break;
          end
        end
        vote(px, y, 255);
        if (mask == 4'hF) begin
          add_group(mask, row, x, weight, 0);
          mask = '0;
        end
      end
      if (mask != '0) begin
        add_group(mask, row, x, weight, 0);
        mask = '0;
      end
    end
    x = '{default: 0};
    weight = '{default: 0};
    add_group(4'd0, 71, x, weight, 1);

    for (int c = 2; c <= 48; c++) begin
      for (int b = -38; b <= 37; b++) begin
        filtered[c][b + 38] = 0;
        for (int dt = -2; dt <= 2; dt++)
          for (int db = -2; db <= 2; db++)
            filtered[c][b + 38] += longint'($signed(kernel[number][3 * (db < 0 ? -db : db) + (dt < 0 ? -dt : dt)]))
                                 * stored(c + dt, b + db);
      end
    end

    expected_count[number] = 0;
    for (int c = 3; c <= 47; c++) begin
      for (int b = -37; b <= 36; b++) begin
        alive = value(c, b) > longint'(floor_value[number]);
        for (int dt = -1; dt <= 1; dt++)
          for (int db = -1; db <= 1; db++)
            if (dt != 0 || db != 0)
              alive &= beats(c, b, c + dt, b + db);
        if (alive) begin
          peak = {8'(45 * int'(PART) - 3 + c), 7'(b), 28'(value(c, b))};
          expected[number][expected_count[number]] = peak;
          expected_count[number]++;
        end
      end
    end
  endfunction

  // group stream, one beat against each returned credit
  int  group_credits = 0;
  int  sent = 0;
  bit  released = 0;

  always @(posedge clk) begin
    grp_valid <= 0;
    grp_last <= 0;
    cfg_valid <= 0;
    if (rst_n && released) begin
      if (grp_credit)
        group_credits++;
      if (group_credits > 4)
        fail($sformatf("%0d group credits returned, the FIFO holds 4", group_credits));
      if (group_credits > 0 && sent < beat_count) begin
        cfg_valid <= beat[sent][100];
        cfg_addr <= beat[sent][99:96];
        cfg_data <= beat[sent][95:72];
        grp_last <= beat[sent][71];
        grp_valid <= !beat[sent][100];
        grp_data <= beat[sent][70:0];
        group_credits--;
        sent++;
      end
    end
  end

  // peak stream, eight slots returned after reset, then one a beat and at most one
  // every credit_gap cycles, so that a slow sink backs up the sweep
  logic [42:0] got [PEAK_LIMIT];
  int          got_count = 0;
  int          patterns_done = 0;
  int          owed = PEAK_SLOTS;
  int          granted = 0;
  int          received = 0;
  int          credit_gap = 1;

  initial
    if (!$value$plusargs("credit_gap=%d", credit_gap) || credit_gap < 1)
      credit_gap = 1;

  function automatic string peak_text(input logic [42:0] word);
    return $sformatf("theta %0d bin %0d strength %0d (%h)", word[42:35], $signed(word[34:28]), word[27:0], word);
  endfunction

  function automatic void check_pattern(input int number);
    bit found;
    bit used [PEAK_LIMIT];

    if (got_count != expected_count[number])
      fail($sformatf("pattern %0d: %0d peaks, expected %0d", number, got_count, expected_count[number]));
    used = '{default: 0};
    for (int i = 0; i < got_count; i++) begin
      found = 0;
      for (int j = 0; j < expected_count[number] && !found; j++) begin
        if (!used[j] && got[i] == expected[number][j]) begin
          used[j] = 1;
          found = 1;
        end
      end
      if (!found)
        fail($sformatf("pattern %0d: unexpected peak %s", number, peak_text(got[i])));
    end
    for (int j = 0; j < expected_count[number]; j++)
      if (!used[j])
        fail($sformatf("pattern %0d: missing peak %s", number, peak_text(expected[number][j])));
    $display("pattern %0d: %0d peaks, expected %0d", number, got_count, expected_count[number]);
  endfunction

  always @(posedge clk) begin
    pk_credit <= 0;
    if (rst_n && released) begin
      if (pk_valid && pk_done)
        fail("pk_valid and pk_done together");
      if (pk_valid || pk_done) begin
        received++;
        owed++;
        if (received > granted)
          fail($sformatf("peak beat %0d sent against %0d credits", received, granted));
      end
      if (pk_valid) begin
        if (got_count < PEAK_LIMIT)
          got[got_count] = pk_data;
        got_count++;
      end
      if (pk_done) begin
        if (patterns_done < PATTERNS)
          check_pattern(patterns_done);
        else
          fail("pk_done after the last pattern");
        patterns_done++;
        got_count = 0;
      end
      if (owed > 0 && cycle % credit_gap == 0) begin
        pk_credit <= 1;
        owed--;
        granted++;
      end
    end
  end

  // main
  initial begin
    // largest kernel
    for (int i = 0; i < 9; i++)
      kernel[0][i] = 8'sd127;
    floor_value[0] = STRONG_FLOOR;

    // register defaults
    kernel[1] = '{8'd8, 8'd6, 8'd3, 8'd2, 8'd1, 8'd0, 8'hFB, 8'hFC, 8'hFE};
    floor_value[1] = 24'h00_0400;

    for (int n = 0; n < PATTERNS; n++)
      build_pattern(n);

    if (expected_count[0] == 0)
      fail("case: the first pattern has no peak");
    for (int j = 0; j < expected_count[0]; j++)
      if (expected[0][j][27:0] >= STRONG_LIMIT)
        fail($sformatf("case: peak %s is not below 2^24", peak_text(expected[0][j])));
    $display("%0d beats, %0d and %0d peaks expected", beat_count, expected_count[0], expected_count[1]);

    rst_n = 0;
    repeat (20) @(posedge clk);
    #(1.3);
    rst_n = 1;
    released = 1;
    fork
      wait (patterns_done == PATTERNS);
      wait (errors >= ERROR_LIMIT);
      begin
        while (cycle < WATCHDOG_CYCLES)
          @(posedge clk);
        fail($sformatf("watchdog: %0d of %0d patterns done after %0d cycles", patterns_done, PATTERNS, WATCHDOG_CYCLES));
      end
    join_any
    repeat (100) @(posedge clk);
    if (sent != beat_count)
      fail($sformatf("%0d of %0d beats sent", sent, beat_count));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
