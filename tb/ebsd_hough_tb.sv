module ebsd_hough_tb;

  localparam int PATTERN_PIXELS = 5184;
  localparam int MASKED_PIXELS = 4060;
  localparam int PIXEL_DEPTH = 1 << 17;
  localparam int REG_DEPTH = 1024;
  localparam int BAND_DEPTH = 1 << 13;
  localparam int PATTERN_LIMIT = 4096;
  localparam int ERROR_LIMIT = 8;
  localparam int CLEAR_CYCLES = 512;
  localparam real REG_HALF_HIGH_NS = 16.667;
  localparam real REG_HALF_LOW_NS = 16.666;
  localparam real REG_PERIOD_NS = 33.333;
  localparam real MIN_RESET_NS = 4 * 33.333;

  localparam logic [11:0] PIXEL_END = 12'h800;
  localparam logic [11:0] PIXEL_NONE = 12'hFFF;
  localparam logic [63:0] WORD_END = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] REG_NONE = 64'hFFFF_FFFF_FFFF_FFFE;
  localparam logic [63:0] BAND_NONE = 64'h000F_0000_0000_0000;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_PEAK_FLOOR = 8'h03;
  localparam logic [7:0] ADDR_KERNEL0 = 8'h04;
  localparam logic [7:0] ADDR_KERNEL8 = 8'h0C;
  localparam logic [7:0] ADDR_PATTERNS = 8'h10;
  localparam logic [7:0] ADDR_VOTES = 8'h11;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h12;
  localparam logic [7:0] ADDR_CYCLES = 8'h13;
  localparam logic [7:0] ADDR_COUNT_CLEAR = 8'h14;
  localparam logic [7:0] ADDR_ID = 8'h1F;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_FILL = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_REG = 1;
  localparam int RESET_BOTH = 2;

  // ports
  logic        clk;
  logic        rst_n;
  logic [7:0]  pix_tdata;
  logic        pix_tvalid;
  logic        pix_tuser;
  logic        pix_tlast;
  logic        pix_tready;
  logic [63:0] band_tdata;
  logic        band_tvalid;
  logic        band_tlast;
  logic        band_tready;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  ebsd_hough dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tuser   (pix_tuser),
    .pix_tlast   (pix_tlast),
    .pix_tready  (pix_tready),
    .band_tdata  (band_tdata),
    .band_tvalid (band_tvalid),
    .band_tlast  (band_tlast),
    .band_tready (band_tready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int checker_errors;

  port_checker u_checker (
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .band_tdata  (band_tdata),
    .band_tvalid (band_tvalid),
    .band_tlast  (band_tlast),
    .band_tready (band_tready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .errors      (checker_errors)
  );

  // clocks
  real period_ns = 8.5;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.5;
    forever begin
      #(period_ns / 2);
      clk = ~clk;
    end
  end

  // reg_clk starts at an odd offset and stays asynchronous to clk
  initial begin
    reg_clk = 0;
    #7.123;
    forever begin
      reg_clk = 1;
      #(REG_HALF_HIGH_NS);
      reg_clk = 0;
      #(REG_HALF_LOW_NS);
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return random_word() % 1000 < unsigned'(per_mille);
  endfunction

  // verdict
  string test_name = "workload";
  int bench_errors = 0;
  longint watchdog_cycles = 0;

  function automatic void fail(input string text);
    bench_errors++;
    $display("BENCH ERROR %0t ps: %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("%0t ps: %s", $realtime, text);
  endfunction

  int reset_steps = 0;
  int writes_kept = 0;
  int writes_lost = 0;

  task automatic finish_run();
    repeat (4) @(posedge clk);
    note($sformatf("run %s: %0d patterns checked against the model, %0d reset steps, writes in flight kept %0d and lost %0d",
                   test_name, patterns_checked, reset_steps, writes_kept, writes_lost));
    if (bench_errors + checker_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", bench_errors + checker_errors, test_name);
    $finish;
  endtask

  always @(posedge clk) begin
    if (bench_errors + checker_errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: error limit reached in run %s", test_name);
      $finish;
    end
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
      $display("BENCH ERROR watchdog: run %s still going after %0d cycles (pixels %0d, patterns opened %0d, closed %0d, sent %0d)",
               test_name, cycle, pixels_accepted, patterns_opened, patterns_closed, patterns_done);
      $display("BENCH FAIL: watchdog in run %s", test_name);
      $finish;
    end
  end

  // case files
  logic [11:0] case_pixels [PIXEL_DEPTH];
  logic [63:0] case_regs [REG_DEPTH];
  logic [63:0] case_bands [BAND_DEPTH];
  string case_name = "";
  int pixel_count = 0;
  int reg_count = 0;
  int case_patterns = 0;
  bit case_ends_closed = 0;
  bit case_regs_at_start = 0;

  task automatic load_case(input string name);
    string folder;
    int opened;
    int length;
    bit open;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_pixels[i])
      case_pixels[i] = PIXEL_NONE;
    foreach (case_regs[i])
      case_regs[i] = REG_NONE;
    foreach (case_bands[i])
      case_bands[i] = BAND_NONE;
    $readmemh({folder, "pixels.hex"}, case_pixels);
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "bands.hex"}, case_bands);

    pixel_count = -1;
    for (int i = 0; i < PIXEL_DEPTH; i++) begin
      if (case_pixels[i] == PIXEL_END) begin
        pixel_count = i;
        break;
      end
      if (case_pixels[i][11]) begin
        fail($sformatf("case %s: pixels.hex line %0d is %h, not a pixel", name, i, case_pixels[i]));
        break;
      end
    end
    if (pixel_count <= 0)
      fail($sformatf("case %s: pixels.hex is missing, empty, unterminated or longer than %0d words", name, PIXEL_DEPTH));

    reg_count = -1;
    for (int i = 0; i < REG_DEPTH; i++) begin
      if (case_regs[i] == WORD_END) begin
        reg_count = i;
        break;
      end
      if (case_regs[i] == REG_NONE)
        break;
    end
    if (reg_count < 0)
      fail($sformatf("case %s: regs.hex is missing or unterminated", name));
    case_regs_at_start = 1;
    for (int i = 0; i < reg_count; i++) begin
      if (case_regs[i][63:40] != 0)
        case_regs_at_start = 0;
      if (i > 0 && case_regs[i][63:40] < case_regs[i - 1][63:40])
        fail($sformatf("case %s: regs.hex line %0d is out of pixel order", name, i));
    end

    case_patterns = -1;
    for (int i = 0; i < BAND_DEPTH; i++) begin
      if (case_bands[i] == WORD_END) begin
        if (i % 12 != 0)
          fail($sformatf("case %s: bands.hex holds %0d beats, not a multiple of 12", name, i));
        case_patterns = i / 12;
        break;
      end
      if (case_bands[i] == BAND_NONE)
        break;
      if (case_bands[i][63:52] != (i / 12) % 4096 || case_bands[i][51:48] != i % 12)
        fail($sformatf("case %s: bands.hex line %0d (%h) has the wrong pattern or rank", name, i, case_bands[i]));
    end
    if (case_patterns < 0)
      fail($sformatf("case %s: bands.hex is missing or unterminated", name));

    // the framing rules over the whole file, to compare with the model's pattern count
    opened = 0;
    length = 0;
    open = 0;
    for (int i = 0; i < pixel_count; i++) begin
      if (!open && case_pixels[i][9]) begin
        open = 1;
        length = 0;
        opened++;
      end
      if (open) begin
        length++;
        if (length == PATTERN_PIXELS)
          open = 0;
      end
    end
    case_ends_closed = !open;
    if (opened - (open ? 1 : 0) != case_patterns)
      fail($sformatf("case %s: the pixels close %0d patterns by the framing rules, bands.hex holds %0d",
                     name, opened - (open ? 1 : 0), case_patterns));
    if (bench_errors > 0) begin
      $display("BENCH FAIL: case %s cannot be used", name);
      $finish;
    end
    note($sformatf("case %s: %0d pixels, %0d register writes, %0d patterns", name, pixel_count, reg_count, case_patterns));
  endtask

  // register map
  logic [31:0] shadow [32];
  int lanes = 0;

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_CTRL:      return 32'h0000_0001;
      ADDR_THRESHOLD: return 32'h0000_0040;
      8'h03:          return 32'h0000_0400;
      8'h04:          return 32'd8;
      8'h05:          return 32'd6;
      8'h06:          return 32'd3;
      8'h07:          return 32'd2;
      8'h08:          return 32'd1;
      8'h09:          return 32'd0;
      8'h0A:          return 32'hFFFF_FFFB;
      8'h0B:          return 32'hFFFF_FFFC;
      8'h0C:          return 32'hFFFF_FFFE;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic bit writable(input logic [7:0] address);
    return address == ADDR_CTRL || (address >= ADDR_THRESHOLD && address <= ADDR_KERNEL8);
  endfunction

  function automatic bit mapped(input logic [7:0] address);
    return address <= ADDR_KERNEL8 || (address >= ADDR_PATTERNS && address <= ADDR_COUNT_CLEAR) || address == ADDR_ID;
  endfunction

  function automatic logic [31:0] stored_value(input logic [7:0] address, input logic [31:0] data);
    if (address == ADDR_CTRL)
      return data & 32'h1;
    if (address == ADDR_THRESHOLD)
      return data & 32'hFF;
    if (address == ADDR_PEAK_FLOOR)
      return data & 32'hFF_FFFF;
    if (address >= ADDR_KERNEL0 && address <= ADDR_KERNEL8)
      return {{24{data[7]}}, data[7:0]};
    return 32'h0;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 32; i++)
      shadow[i] = reset_value(8'(i));
  endfunction

  // pattern bookkeeping, cleared by every core reset
  bit          frame_open = 0;
  int          frame_count = 0;
  int          patterns_opened = 0;
  int          patterns_closed = 0;
  int          patterns_done = 0;
  int          patterns_checked = 0;
  int          patterns_at_clear = 0;
  int          beat_index = 0;
  longint      frame_errors_expected = 0;
  longint      pixels_accepted = 0;
  logic [7:0]  frame_pixels [PATTERN_PIXELS];
  bit          pattern_checked [PATTERN_LIMIT];
  int          pattern_file [PATTERN_LIMIT];
  int          pattern_threshold [PATTERN_LIMIT];
  int          pattern_votes [PATTERN_LIMIT];
  longint      twelfth_cycle [PATTERN_LIMIT];
  bit          scoreboard_armed = 0;

  function automatic int pixel_at(input int x, input int y);
    int cx;
    int cy;

    cx = x < 0 ? 0 : (x > 71 ? 71 : x);
    cy = y < 0 ? 0 : (y > 71 ? 71 : y);
    return int'(frame_pixels[cy * 72 + cx]);
  endfunction

  function automatic int count_votes(input int threshold, output int masked);
    int votes;
    int gx;
    int gy;
    int magnitude;

    votes = 0;
    masked = 0;
    for (int y = 0; y < 72; y++)
      for (int x = 0; x < 72; x++)
        if ((2 * x - 71) * (2 * x - 71) + (2 * y - 71) * (2 * y - 71) <= 5184) begin
          masked++;
          gx = pixel_at(x + 1, y - 1) + 2 * pixel_at(x + 1, y) + pixel_at(x + 1, y + 1)
             - pixel_at(x - 1, y - 1) - 2 * pixel_at(x - 1, y) - pixel_at(x - 1, y + 1);
          gy = pixel_at(x - 1, y + 1) + 2 * pixel_at(x, y + 1) + pixel_at(x + 1, y + 1)
             - pixel_at(x - 1, y - 1) - 2 * pixel_at(x, y - 1) - pixel_at(x + 1, y - 1);
          magnitude = (gx < 0 ? -gx : gx) + (gy < 0 ? -gy : gy);
          if (magnitude > 255)
            magnitude = 255;
          if (magnitude >= threshold)
            votes++;
        end
    return votes;
  endfunction

  // pixel source state
  int     source = SOURCE_IDLE;
  int     case_position = 0;
  int     case_passes_left = 0;
  int     case_passes = 1;
  int     case_pattern_cursor = 0;
  int     regs_next = 0;
  int     stream_epoch = 0;
  bit     presented_from_case = 0;
  bit     hold_start = 0;
  bit     writer_enabled = 1;
  int     gap_per_mille = 0;
  int     long_gap_per_million = 0;
  longint gap_until = 0;
  int     random_valid_per_mille = 700;
  longint first_accept_cycle = -1;

  function automatic void accept_pixel(input logic [11:0] word, input bit from_case);
    bit offending;
    int number;
    int masked;

    offending = 0;
    if (!frame_open) begin
      if (!word[9]) begin
        offending = 1;
      end else begin
        number = patterns_opened % PATTERN_LIMIT;
        frame_open = 1;
        frame_count = 0;
        pattern_checked[number] = from_case;
        pattern_file[number] = from_case ? case_pattern_cursor : -1;
        pattern_threshold[number] = int'(shadow[ADDR_THRESHOLD][7:0]);
        if (from_case)
          case_pattern_cursor++;
        patterns_opened++;
      end
    end else if (word[9]) begin
      offending = 1;
    end

    if (frame_open) begin
      frame_pixels[frame_count] = word[7:0];
      if ((frame_count == PATTERN_PIXELS - 1) != word[8])
        offending = 1;
      frame_count++;
      if (frame_count == PATTERN_PIXELS) begin
        frame_open = 0;
        number = patterns_closed % PATTERN_LIMIT;
        pattern_votes[number] = count_votes(pattern_threshold[number], masked);
        patterns_closed++;
      end
    end

    if (offending && frame_errors_expected < 64'hFFFF_FFFF)
      frame_errors_expected++;
  endfunction

  function automatic bit write_due(input int position);
    return regs_next < reg_count && int'(case_regs[regs_next][63:40]) <= position;
  endfunction

  function automatic bit gap_now();
    if (cycle < gap_until)
      return 1;
    if (long_gap_per_million > 0 && random_word() % 1_000_000 < unsigned'(long_gap_per_million)) begin
      gap_until = cycle + random_range(2000, 12000);
      return 1;
    end
    return gap_per_mille > 0 && chance(gap_per_mille);
  endfunction

  function automatic void present(input logic [11:0] word);
    pix_tvalid <= 1;
    pix_tuser <= word[9];
    pix_tlast <= word[8];
    pix_tdata <= word[7:0];
  endfunction

  function automatic void present_next();
    logic [11:0] word;

    pix_tvalid <= 0;
    presented_from_case = 0;
    case (source)
      SOURCE_CASE: begin
        if (case_position >= pixel_count && case_passes_left > 1) begin
          case_passes_left--;
          case_position = 0;
          case_pattern_cursor = 0;
          regs_next = 0;
        end
        if (case_position < pixel_count && !write_due(case_position)) begin
          word = case_pixels[case_position];
          if (!(hold_start && !frame_open && word[9]) && !gap_now()) begin
            present(word);
            presented_from_case = 1;
          end
        end
      end
      SOURCE_RANDOM: begin
        if (chance(random_valid_per_mille))
          present({2'b00, chance(1), chance(1), 5'b0, 3'(random_word())});
      end
      SOURCE_FILL: begin
        if (frame_open)
          present({2'b00, 1'b0, frame_count == PATTERN_PIXELS - 1, 8'h00});
        else
          source = SOURCE_IDLE;
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk) begin
    bit taken;

    taken = rst_n && pix_tvalid && pix_tready;
    if (taken && scoreboard_armed) begin
      accept_pixel({2'b00, pix_tuser, pix_tlast, pix_tdata}, presented_from_case);
      pixels_accepted++;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
    end
    if (taken && presented_from_case)
      case_position++;
    if (!pix_tvalid || taken || !rst_n)
      present_next();
  end

  // band_tready
  int     band_ready_per_mille = 1000;
  int     band_stall_per_million = 0;
  int     band_stall_min = 1000;
  int     band_stall_max = 10000;
  longint band_stall_until = 0;
  int     band_force = -1;
  int     band_hold_min = 0;
  int     band_hold_max = 0;
  int     band_hold_pattern = -1;

  always @(posedge clk) begin
    // each result waits a random time at its first beat, so the sorter backs up into the partitions
    if (band_hold_max > 0 && rst_n && band_tvalid && band_tdata[51:48] == 0 && band_hold_pattern != int'(band_tdata[63:52])) begin
      band_hold_pattern = int'(band_tdata[63:52]);
      band_stall_until = cycle + random_range(band_hold_min, band_hold_max);
    end

    if (band_force >= 0)
      band_tready <= band_force[0];
    else if (cycle < band_stall_until)
      band_tready <= 0;
    else if (band_stall_per_million > 0 && random_word() % 1_000_000 < unsigned'(band_stall_per_million)) begin
      band_stall_until = cycle + random_range(band_stall_min, band_stall_max);
      band_tready <= 0;
    end else
      band_tready <= chance(band_ready_per_mille);
  end

  // band scoreboard
  function automatic string band_text(input logic [63:0] beat);
    return $sformatf("%h (pattern %0d rank %0d theta %0d bin %0d valid %0d strength %0d)", beat, beat[63:52], beat[51:48],
                     beat[47:40], $signed(beat[39:32]), beat[31], beat[27:0]);
  endfunction

  always @(posedge clk) begin
    int          number;
    int          line;
    logic [63:0] expected;

    if (rst_n && band_tvalid && band_tready && scoreboard_armed) begin
      number = patterns_done % PATTERN_LIMIT;
      if (patterns_done >= patterns_closed) begin
        fail($sformatf("beat %s for pattern %0d, which has not closed since reset", band_text(band_tdata), patterns_done));
      end else if (pattern_checked[number]) begin
        line = pattern_file[number] * 12 + beat_index;
        if (pattern_file[number] >= case_patterns) begin
          fail($sformatf("beat %s of file pattern %0d, beyond the %0d patterns of bands.hex",
                         band_text(band_tdata), pattern_file[number], case_patterns));
        end else begin
          expected = case_bands[line];
          expected[63:52] = 12'(patterns_done);
          if (band_tdata != expected)
            fail($sformatf("case %s pattern %0d beat %0d: got %s, expected %s", case_name, patterns_done, beat_index,
                           band_text(band_tdata), band_text(expected)));
        end
      end
      if (beat_index == 11) begin
        twelfth_cycle[number] = cycle;
        if (pattern_checked[number])
          patterns_checked++;
        patterns_done++;
        beat_index = 0;
      end else begin
        beat_index++;
      end
    end
  end

  // register host
  bit     reg_lock = 0;
  int     host_generation = 0;
  real    ack_seen_ns = 0.0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit acked,
                            input bit raise_now = 0, input int timeout = 1000, input bit quiet = 0);
    int generation;
    int waited;

    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1;
    acked = 0;
    rdata = '0;
    while (!reg_rst_n)
      @(posedge reg_clk);
    generation = host_generation;
    if (!raise_now)
      @(posedge reg_clk);
    if (generation == host_generation) begin
      reg_we <= write;
      reg_addr <= address;
      reg_wdata <= data;
      reg_req <= 1;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (generation != host_generation)
          break;
        if (reg_ack) begin
          acked = 1;
          rdata = reg_rdata;
          ack_seen_ns = $realtime;
          reg_req <= 0;
          break;
        end
        waited++;
        if (waited > timeout) begin
          if (!quiet)
            fail($sformatf("no reg_ack within %0d reg_clk cycles for %s of address %h", timeout, write ? "a write" : "a read", address));
          reg_req <= 0;
          break;
        end
      end
      if (acked) begin
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (generation != host_generation || !reg_ack)
            break;
          waited++;
          if (waited > timeout) begin
            if (!quiet)
              fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", timeout));
            break;
          end
        end
      end
    end
    reg_lock = 0;
  endtask

  function automatic void note_write(input logic [7:0] address, input logic [31:0] data);
    if (writable(address))
      shadow[address] = stored_value(address, data);
    if (address == ADDR_COUNT_CLEAR && data[0]) begin
      frame_errors_expected = 0;
      patterns_at_clear = patterns_done;
    end
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;

    reg_access(1, address, data, rdata, acked);
    if (acked)
      note_write(address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    bit acked;

    reg_access(0, address, 32'h0, rdata, acked);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit acked;

    reg_access(0, address, 32'h0, rdata, acked);
    if (acked && rdata != expected)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, rdata, expected));
  endtask

  task automatic check_id();
    logic [31:0] rdata;

    reg_read(ADDR_ID, rdata);
    if (rdata[31:16] != 16'h4854 || rdata[15:4] != 0 || rdata[3:0] < 2 || rdata[3:0] > 4)
      fail($sformatf("ID reads %h, expected 4854000L with LANES 2 to 4", rdata));
    else if (lanes == 0) begin
      lanes = int'(rdata[3:0]);
      note($sformatf("ID %h, LANES %0d", rdata, lanes));
    end
  endtask

  // case register writes, each completed before the pixel at its index
  initial begin
    logic [63:0] word;
    logic [31:0] rdata;
    bit          acked;
    int          epoch;

    forever begin
      @(posedge reg_clk);
      if (writer_enabled && source == SOURCE_CASE && rst_n && reg_rst_n && !reg_lock && write_due(case_position)) begin
        word = case_regs[regs_next];
        epoch = stream_epoch;
        reg_access(1, word[39:32], word[31:0], rdata, acked);
        if (acked && epoch == stream_epoch) begin
          note_write(word[39:32], word[31:0]);
          regs_next++;
        end
      end
    end
  end

  // resets
  function automatic void restart_stream();
    case_position = 0;
    case_pattern_cursor = 0;
    case_passes_left = case_passes;
    regs_next = 0;
    stream_epoch++;
  endfunction

  function automatic void core_reset_state();
    frame_open = 0;
    frame_count = 0;
    patterns_opened = 0;
    patterns_closed = 0;
    patterns_done = 0;
    patterns_at_clear = 0;
    beat_index = 0;
    frame_errors_expected = 0;
    first_accept_cycle = -1;
    band_hold_pattern = -1;
    shadow_reset();
    scoreboard_armed = 1;
    if (source == SOURCE_CASE)
      restart_stream();
    else
      source = SOURCE_IDLE;
  endfunction

  task automatic assert_reset(input int kind);
    if (kind != RESET_REG) begin
      rst_n = 0;
      core_reset_state();
    end
    if (kind != RESET_CORE) begin
      reg_rst_n = 0;
      reg_req <= 0;
      host_generation++;
    end
  endtask

  task automatic release_reset(input int kind);
    if (kind != RESET_REG)
      rst_n = 1;
    if (kind != RESET_CORE)
      reg_rst_n = 1;
  endtask

  task automatic pulse_reset(input int kind, input real length_ns);
    assert_reset(kind);
    #(length_ns);
    release_reset(kind);
  endtask

  task automatic power_up_reset();
    #1.3;
    assert_reset(RESET_BOTH);
    #(5 * REG_PERIOD_NS + 2.9);
    reg_rst_n = 1;
    #(11.3);
    rst_n = 1;
  endtask

  task automatic wait_ready();
    logic [31:0] rdata;
    int polls;

    polls = 0;
    do begin
      reg_read(ADDR_STATUS, rdata);
      polls++;
      if (polls > 400) begin
        fail("STATUS.READY not set 400 reads after reset");
        break;
      end
    end while (!rdata[1]);
  endtask

  // stream control
  task automatic start_case(input int passes);
    case_passes = passes;
    restart_stream();
    source = SOURCE_CASE;
  endtask

  task automatic wait_stream_end();
    wait (source == SOURCE_CASE && case_position >= pixel_count && case_passes_left <= 1 && !pix_tvalid);
  endtask

  task automatic wait_results();
    wait (patterns_done >= patterns_closed);
    repeat (300) @(posedge clk);
    if (patterns_done != patterns_closed)
      fail($sformatf("%0d patterns sent, %0d closed", patterns_done, patterns_closed));
  endtask

  // the case writer is parked too, because a pass that wraps repeats the case's own writes
  task automatic hold_pattern_starts();
    hold_start = 1;
    writer_enabled = 0;
    @(posedge clk);
    wait (!(pix_tvalid && pix_tuser && !frame_open));
    wait (!reg_lock);
    @(posedge clk);
  endtask

  task automatic release_pattern_starts();
    writer_enabled = 1;
    hold_start = 0;
  endtask

  task automatic stop_stream();
    if (source == SOURCE_CASE) begin
      case_passes_left = 1;
      wait_stream_end();
      source = SOURCE_IDLE;
    end
    wait_results();
  endtask

  task automatic check_counters(input bit with_cycles);
    int done;

    done = patterns_done - patterns_at_clear;
    expect_read(ADDR_PATTERNS, 32'(done), "PATTERNS");
    if (patterns_closed > 0)
      expect_read(ADDR_VOTES, 32'(pattern_votes[(patterns_closed - 1) % PATTERN_LIMIT]), "VOTES");
    expect_read(ADDR_FRAME_ERRORS, 32'(frame_errors_expected), "FRAME_ERRORS");
    if (with_cycles && done >= 2)
      expect_read(ADDR_CYCLES, 32'(twelfth_cycle[(patterns_done - 1) % PATTERN_LIMIT] - twelfth_cycle[(patterns_done - 2) % PATTERN_LIMIT]), "CYCLES");
  endtask

  task automatic check_case_complete(input int passes);
    if (patterns_checked != case_patterns * passes)
      fail($sformatf("case %s: %0d patterns checked against bands.hex, expected %0d", case_name, patterns_checked, case_patterns * passes));
  endtask

  task automatic print_throughput();
    int last;
    int masked;
    longint interval;

    last = patterns_done - 1;
    if (patterns_done < 2) begin
      fail("fewer than two patterns sent, no pattern interval to measure");
    end else begin
      interval = twelfth_cycle[last % PATTERN_LIMIT] - twelfth_cycle[(last - 1) % PATTERN_LIMIT];
      $display("FIGURE pattern_cycles %0d", interval);
      $display("FIGURE voting_share_pct %0.2f", 100.0 * pattern_votes[last % PATTERN_LIMIT] / MASKED_PIXELS);
      note($sformatf("case %s: pattern %0d took %0d cycles with %0d voting pixels", case_name, last, interval,
                     pattern_votes[last % PATTERN_LIMIT]));
    end
  endtask

  // runs
  task automatic run_stream(input string name, input int least_patterns, input bit figure);
    int passes;

    load_case(name);
    passes = 1;
    if (case_patterns > 0 && case_patterns < least_patterns) begin
      passes = (least_patterns + case_patterns - 1) / case_patterns;
      if (!case_ends_closed || !case_regs_at_start)
        fail($sformatf("case %s cannot be repeated: it ends inside a pattern or writes registers mid-stream", name));
    end
    power_up_reset();
    check_id();
    wait_ready();
    start_case(passes);
    wait_stream_end();
    wait_results();
    check_case_complete(passes);
    if (figure)
      print_throughput();
    check_counters(1);
  endtask

  task automatic run_backpressure();
    load_case("workload");
    gap_per_mille = 300;
    long_gap_per_million = 60;
    band_ready_per_mille = 500;
    band_stall_per_million = 100;
    band_stall_min = 500;
    band_stall_max = 6000;
    band_force = 0;
    power_up_reset();
    wait_ready();
    start_case(1);

    // results back up into the partitions while the second pattern votes
    wait (patterns_closed >= 2);
    repeat (8000) @(posedge clk);
    band_force = -1;

    wait_stream_end();
    wait_results();
    check_case_complete(1);
    check_counters(1);
  endtask

  task automatic run_conflict();
    band_ready_per_mille = 400;
    band_stall_per_million = 500;
    band_stall_min = 200;
    band_stall_max = 3000;

    load_case("conflict");
    power_up_reset();
    wait_ready();
    start_case(1);
    wait_stream_end();
    wait_results();
    check_case_complete(1);
    check_counters(0);

    source = SOURCE_IDLE;
    load_case("ties");
    #(3.1);
    pulse_reset(RESET_BOTH, 5 * REG_PERIOD_NS);
    wait_ready();
    patterns_checked = 0;
    start_case(1);
    wait_stream_end();
    wait_results();
    check_case_complete(1);
    check_counters(0);

    // partition sweeps stopped by a held result and resumed at a random cycle
    source = SOURCE_IDLE;
    load_case("suppression");
    band_ready_per_mille = 1000;
    band_stall_per_million = 0;
    band_hold_min = 6000;
    band_hold_max = 12000;
    #(2.3);
    pulse_reset(RESET_BOTH, 5 * REG_PERIOD_NS);
    wait_ready();
    patterns_checked = 0;
    start_case(1);
    wait_stream_end();
    wait_results();
    check_case_complete(1);
    check_counters(0);
    band_hold_max = 0;
  endtask

  task automatic run_regs();
    logic [31:0] rdata;
    logic [31:0] counters [4];
    logic [31:0] expected;
    logic [31:0] values [4];
    longint      since;

    load_case("regs");
    power_up_reset();
    check_id();
    wait_ready();

    // reset values of the whole address space
    for (int address = 0; address < 256; address++) begin
      if (address == ADDR_ID)
        check_id();
      else if (address == ADDR_STATUS)
        expect_read(ADDR_STATUS, 32'h2, "STATUS after the clear");
      else
        expect_read(8'(address), reset_value(8'(address)), "reset value");
    end

    // every bit of every writable register
    values[0] = 32'hFFFF_FFFF;
    values[1] = 32'h0000_0000;
    values[2] = 32'hA5A5_A5A5;
    values[3] = 32'h5A5A_5A5A;
    for (int address = 0; address <= ADDR_KERNEL8; address++) begin
      if (!writable(8'(address)))
        continue;
      foreach (values[i]) begin
        reg_write(8'(address), values[i]);
        expect_read(8'(address), stored_value(8'(address), values[i]), "write and read back");
      end
      reg_write(8'(address), reset_value(8'(address)));
      expect_read(8'(address), reset_value(8'(address)), "restored value");
    end

    // read-only registers ignore writes
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_PATTERNS, 32'hFFFF_FFFF);
    reg_write(ADDR_VOTES, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF);
    reg_write(ADDR_CYCLES, 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h2, "STATUS after a write");
    for (int address = ADDR_PATTERNS; address <= ADDR_COUNT_CLEAR; address++)
      expect_read(8'(address), 32'h0, "read-only register after a write");
    check_id();

    // the case, with its own writes, and ENABLE dropped mid-pattern
    start_case(1);
    wait (patterns_opened >= 1 && frame_count >= 2000);
    expect_read(ADDR_STATUS, 32'h3, "STATUS while a pattern is open");
    reg_write(ADDR_CTRL, 32'h0);
    since = pixels_accepted;
    repeat (400) @(posedge clk);
    if (pixels_accepted > since + 8)
      fail($sformatf("%0d pixels taken after CTRL.ENABLE was cleared", pixels_accepted - since));
    since = pixels_accepted;
    repeat (200) @(posedge clk);
    if (pixels_accepted != since)
      fail("pixels taken while CTRL.ENABLE is 0");
    reg_write(ADDR_CTRL, 32'h1);
    wait_stream_end();
    wait_results();
    check_case_complete(1);
    check_counters(1);
    expect_read(ADDR_STATUS, 32'h2, "STATUS after the last band");

    // writes to unmapped addresses alias nothing
    reg_read(ADDR_PATTERNS, counters[0]);
    reg_read(ADDR_VOTES, counters[1]);
    reg_read(ADDR_FRAME_ERRORS, counters[2]);
    reg_read(ADDR_CYCLES, counters[3]);
    for (int address = 0; address < 256; address++)
      if (!mapped(8'(address)))
        reg_write(8'(address), 32'hFFFF_FFFF);
    for (int address = 0; address < 256; address++) begin
      if (!mapped(8'(address)))
        expect_read(8'(address), 32'h0, "unmapped address after a write");
      else if (writable(8'(address)))
        expect_read(8'(address), shadow[address], "register after writes to unmapped addresses");
    end
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_PATTERNS + 8'(i), counters[i], "counter after writes to unmapped addresses");

    // COUNT_CLEAR acts on bit 0 only
    reg_write(ADDR_COUNT_CLEAR, 32'hFFFF_FFFE);
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_PATTERNS + 8'(i), counters[i], "counter after COUNT_CLEAR with bit 0 low");
    reg_write(ADDR_COUNT_CLEAR, 32'h1);
    for (int address = ADDR_PATTERNS; address <= ADDR_COUNT_CLEAR; address++)
      expect_read(8'(address), 32'h0, "counter after COUNT_CLEAR");
    check_id();
  endtask

  task automatic run_reset_core();
    logic [31:0] rdata;
    bit          acked;
    longint      release_cycle;
    longint      ready_cycle;

    load_case(sparse_case);
    if (!case_ends_closed || !case_regs_at_start)
      fail($sformatf("case %s cannot be repeated", sparse_case));
    power_up_reset();
    wait_ready();
    start_case(4);

    // first result half taken, then held, while the next pattern streams in
    wait (patterns_done == 0 && beat_index == 5);
    band_force = 0;
    wait (patterns_opened >= 2 && frame_count >= 1500 && band_tvalid);
    reg_write(ADDR_THRESHOLD, 32'h77);
    reg_write(ADDR_PEAK_FLOOR, 32'h12_3456);
    reg_write(ADDR_KERNEL0, 32'h11);
    reg_write(ADDR_KERNEL8, 32'h22);
    wait (pix_tvalid && frame_count >= 1600);
    @(posedge clk);
    #(1.7);

    // the open pattern and the held result are lost
    band_force = 1;
    writer_enabled = 0;
    pulse_reset(RESET_CORE, 6 * REG_PERIOD_NS + 0.9);
    release_cycle = cycle;

    reg_access(0, ADDR_STATUS, 32'h0, rdata, acked, 1);
    if (!acked || rdata != 32'h0)
      fail($sformatf("first access after rst_n: STATUS reads %h (acked %0d), expected 0 during the clear", rdata, acked));
    expect_read(ADDR_THRESHOLD, reset_value(ADDR_THRESHOLD), "THRESHOLD after rst_n");
    expect_read(ADDR_PEAK_FLOOR, reset_value(ADDR_PEAK_FLOOR), "PEAK_FLOOR after rst_n");
    expect_read(ADDR_KERNEL0, reset_value(ADDR_KERNEL0), "KERNEL0 after rst_n");
    expect_read(ADDR_KERNEL8, reset_value(ADDR_KERNEL8), "KERNEL8 after rst_n");
    expect_read(ADDR_PATTERNS, 32'h0, "PATTERNS after rst_n");
    writer_enabled = 1;
    ready_cycle = -1;
    do begin
      reg_read(ADDR_STATUS, rdata);
      if (rdata[1] && ready_cycle < 0)
        ready_cycle = cycle;
    end while (!rdata[1] && cycle < release_cycle + 4000);
    if (ready_cycle < 0)
      fail("STATUS.READY not set 4000 cycles after rst_n");
    if (first_accept_cycle >= 0 && first_accept_cycle < release_cycle + CLEAR_CYCLES)
      fail($sformatf("first pixel taken %0d cycles after rst_n, before the clear", first_accept_cycle - release_cycle));
    note($sformatf("after rst_n: READY seen %0d cycles, first pixel taken %0d cycles after release",
                   ready_cycle - release_cycle, first_accept_cycle - release_cycle));

    // a full pattern after the reset
    case_passes_left = 1;
    wait_stream_end();
    wait_results();
    check_case_complete(1);
    check_counters(0);
  endtask

  // reg_rst_n in each reg_clk cycle of an access, with pixel traffic running
  task automatic register_reset_step(input int kind, input int offset, input bit in_clk_cycles,
                                     input bit write, input logic [23:0] value, input real length_ns);
    logic [31:0] rdata;
    logic [31:0] first_rdata;
    logic [31:0] final_value;
    logic [31:0] old_value;
    bit          acked;
    bit          first_acked;
    bit          first_tried;
    real         reset_ns;
    string       where;

    old_value = shadow[ADDR_PEAK_FLOOR];
    where = $sformatf("%s reset %0d %s into a %s", kind == RESET_CORE ? "rst_n" : (kind == RESET_REG ? "reg_rst_n" : "both"),
                      offset, in_clk_cycles ? "clk cycles" : "reg_clk cycles", write ? "write" : "read");
    first_tried = 0;
    first_acked = 0;
    reset_ns = 0.0;
    fork
      reg_access(write, ADDR_PEAK_FLOOR, {8'h00, value}, rdata, acked, 0, 3000);
      begin
        wait (reg_req);
        if (in_clk_cycles) begin
          repeat (offset) @(posedge clk);
          #(1.7);
        end else begin
          repeat (offset) @(posedge reg_clk);
          #(9.1);
        end
        reset_ns = $realtime;
        pulse_reset(kind, length_ns);
        // an access in the first cycle after the release, when the host is free
        if (!reg_lock) begin
          first_tried = 1;
          reg_access(0, ADDR_ID, 32'h0, first_rdata, first_acked, 1);
        end
      end
    join

    if (first_tried && (!first_acked || first_rdata[31:16] != 16'h4854))
      fail($sformatf("%s: first access after the release read ID %h, acked %0d", where, first_rdata, first_acked));
    if (kind == RESET_CORE && !acked)
      fail($sformatf("%s: the access saw no reg_ack", where));
    if (acked && ack_seen_ns < reset_ns && kind != RESET_CORE && !write && rdata != old_value)
      fail($sformatf("%s: read acknowledged before the reset returned %h, expected %h", where, rdata, old_value));
    if (acked && kind != RESET_REG && write && ack_seen_ns < reset_ns)
      old_value = reset_value(ADDR_PEAK_FLOOR);
    if (acked && kind == RESET_CORE && !write && rdata != old_value && rdata != reset_value(ADDR_PEAK_FLOOR))
      fail($sformatf("%s: read returned %h, neither %h before the reset nor the reset value", where, rdata, old_value));

    reg_read(ADDR_PEAK_FLOOR, final_value);
    if (kind == RESET_REG) begin
      if (write && acked && ack_seen_ns < reset_ns && final_value != {8'h00, value})
        fail($sformatf("%s: acknowledged write lost, PEAK_FLOOR %h", where, final_value));
      else if (write && final_value != old_value && final_value != {8'h00, value})
        fail($sformatf("%s: PEAK_FLOOR %h, neither the old %h nor the written %h", where, final_value, old_value, value));
      else if (!write && final_value != old_value)
        fail($sformatf("%s: PEAK_FLOOR changed by a read to %h", where, final_value));
    end else begin
      if (write && acked && ack_seen_ns < reset_ns && final_value != reset_value(ADDR_PEAK_FLOOR))
        fail($sformatf("%s: a write acknowledged before the core reset survived it, PEAK_FLOOR %h", where, final_value));
      else if (write && final_value != reset_value(ADDR_PEAK_FLOOR) && final_value != {8'h00, value})
        fail($sformatf("%s: PEAK_FLOOR %h, neither the reset value nor the written %h", where, final_value, value));
      else if (!write && final_value != reset_value(ADDR_PEAK_FLOOR))
        fail($sformatf("%s: PEAK_FLOOR %h after a read, expected the reset value", where, final_value));
      if (kind == RESET_BOTH && final_value == {8'h00, value})
        note($sformatf("%s: the write was performed after both resets", where));
    end
    if (write) begin
      if (final_value == {8'h00, value})
        writes_kept++;
      else
        writes_lost++;
    end
    reset_steps++;
    shadow[ADDR_PEAK_FLOOR] = final_value;
  endtask

  task automatic handshake_length(output int reg_cycles, output int clk_cycles);
    logic [31:0] rdata;
    bit acked;
    longint start_cycle;
    int start_edges;

    reg_cycles = 0;
    clk_cycles = 0;
    fork
      reg_access(0, ADDR_ID, 32'h0, rdata, acked);
      begin
        wait (reg_req);
        start_cycle = cycle;
        while (reg_req || reg_ack) begin
          @(posedge reg_clk);
          reg_cycles++;
        end
        clk_cycles = int'(cycle - start_cycle);
      end
    join
    note($sformatf("a register access takes %0d reg_clk cycles, %0d clk cycles", reg_cycles, clk_cycles));
  endtask

  task automatic run_reset_reg();
    int reg_cycles;
    int clk_cycles;
    logic [31:0] rdata;
    int step;

    load_case(sparse_case);
    if (!case_ends_closed || !case_regs_at_start)
      fail($sformatf("case %s cannot be repeated", sparse_case));
    power_up_reset();
    wait_ready();
    handshake_length(reg_cycles, clk_cycles);
    start_case(1000);
    wait (patterns_opened >= 1 && frame_count >= 100);

    step = 0;
    for (int offset = 0; offset <= reg_cycles + 1; offset++)
      for (int parity = 1; parity <= 2; parity++)
        for (int write = 1; write >= 0; write--) begin
          hold_pattern_starts();
          repeat (parity)
            check_id();
          register_reset_step(RESET_REG, offset, 0, write[0], 24'hA50000 + 24'(step), 5 * REG_PERIOD_NS + 3.3);
          reg_write(ADDR_PEAK_FLOOR, case_floor());
          expect_read(ADDR_PEAK_FLOOR, case_floor(), "PEAK_FLOOR restored");
          release_pattern_starts();
          step++;
        end

    // let the traffic finish and check it
    case_passes_left = 1;
    wait_stream_end();
    wait_results();
    if (patterns_checked != patterns_closed)
      fail($sformatf("%0d of %0d patterns checked", patterns_checked, patterns_closed));
    check_counters(0);
  endtask

  function automatic logic [31:0] case_floor();
    logic [31:0] value;

    value = reset_value(ADDR_PEAK_FLOOR);
    for (int i = 0; i < reg_count; i++)
      if (case_regs[i][39:32] == ADDR_PEAK_FLOOR)
        value = stored_value(ADDR_PEAK_FLOOR, case_regs[i][31:0]);
    return value;
  endfunction

  // random stimulus on every port, legal at the ports
  bit random_host = 0;

  initial begin
    logic [31:0] rdata;
    bit          acked;
    int          pick;
    logic [7:0]  address;
    logic [31:0] data;

    forever begin
      @(posedge reg_clk);
      if (random_host && !reg_lock && chance(300)) begin
        pick = random_range(0, 9);
        address = 8'(random_word());
        data = random_word();
        if (pick < 5)
          reg_access(0, address, 32'h0, rdata, acked, 0, 200, 1);
        else begin
          if (pick == 5)
            address = ADDR_PEAK_FLOOR;
          else if (pick == 6)
            address = ADDR_KERNEL0 + 8'(random_range(0, 8));
          else if (pick == 7) begin
            address = ADDR_THRESHOLD;
            data[7:6] = 2'b11;
          end else if (pick == 8)
            address = ADDR_COUNT_CLEAR;
          else if (mapped(address))
            address = 8'h80;
          reg_access(1, address, data, rdata, acked, 0, 200, 1);
          if (acked)
            note_write(address, data);
        end
      end
    end
  end

  task automatic random_phase(input int least, input int most);
    if (scoreboard_armed)
      stop_stream();
    source = SOURCE_RANDOM;
    band_force = -1;
    band_ready_per_mille = 600;
    random_host = 1;
    repeat (random_range(least, most)) @(posedge clk);
    random_host = 0;
    source = SOURCE_IDLE;
    wait (!reg_lock);
    @(posedge clk);
    #(random_range(0, 8000) / 1000.0);
  endtask

  task automatic restore_registers();
    for (int address = 0; address <= ADDR_KERNEL8; address++)
      if (writable(8'(address)))
        reg_write(8'(address), reset_value(8'(address)));
  endtask

  task automatic check_reset_values(input string what);
    for (int address = 0; address <= ADDR_KERNEL8; address++)
      if (writable(8'(address)))
        expect_read(8'(address), reset_value(8'(address)), what);
  endtask

  task automatic checked_pattern_after(input string what);
    int previous;

    previous = patterns_checked;
    if (source != SOURCE_CASE)
      start_case(1000);
    wait (patterns_checked > previous);
  endtask

  // rst_n while a result is on its way from the partitions to the sorter
  task automatic reset_in_result(input int steps);
    logic [31:0] rdata;
    bit          acked;
    longint      closed_at;
    longint      delay;

    if (source != SOURCE_CASE)
      start_case(1000);
    pulse_reset(RESET_CORE, MIN_RESET_NS);
    wait (patterns_closed >= 1);
    closed_at = cycle;
    wait (band_tvalid);
    delay = cycle - closed_at;
    note($sformatf("first beat %0d cycles after the pattern closed", delay));

    for (int step = 0; step < steps; step++) begin
      pulse_reset(RESET_CORE, MIN_RESET_NS);
      reg_access(0, ADDR_ID, 32'h0, rdata, acked, 1);
      if (!acked || rdata[31:16] != 16'h4854)
        fail($sformatf("first access after rst_n with a result in flight read ID %h, acked %0d", rdata, acked));
      wait (patterns_closed >= 1);
      repeat (random_range(int'(delay / 2), int'(delay) + 11))
        @(posedge clk);
      #(random_range(100, 8000) / 1000.0);
      reset_steps++;
    end

    // the last result is lost too, then a whole one
    pulse_reset(RESET_CORE, MIN_RESET_NS);
    check_reset_values("after rst_n with a result in flight");
    checked_pattern_after("rst_n with a result in flight");
  endtask

  // a second reset while the first one's synchronizers or clear are still running
  task automatic reset_twice(input int kind, input int gap_cycles);
    logic [31:0] rdata;
    bit          acked;
    string       what;

    what = $sformatf("%s twice, %0d %s apart", kind == RESET_CORE ? "rst_n" : (kind == RESET_REG ? "reg_rst_n" : "both resets"),
                     gap_cycles, kind == RESET_REG ? "reg_clk cycles" : "clk cycles");
    pulse_reset(kind, MIN_RESET_NS);
    if (kind == RESET_REG)
      repeat (gap_cycles)
        @(posedge reg_clk);
    else
      repeat (gap_cycles)
        @(posedge clk);
    #(random_range(100, 4000) / 1000.0);
    pulse_reset(kind, MIN_RESET_NS);

    reg_access(0, ADDR_ID, 32'h0, rdata, acked, 1);
    if (!acked || rdata[31:16] != 16'h4854)
      fail($sformatf("%s: first access after the release read ID %h, acked %0d", what, rdata, acked));
    if (kind == RESET_REG)
      expect_read(ADDR_PEAK_FLOOR, shadow[ADDR_PEAK_FLOOR], what);
    else
      check_reset_values(what);
    reset_steps++;
  endtask

  // one side leaves reset while the other is still held
  task automatic staggered_release(input bit register_first, input int held_cycles);
    logic [31:0] rdata;
    bit          acked;
    logic [31:0] value;
    real         released_ns;

    value = 32'h0030_0000 + 32'(held_cycles);
    assert_reset(RESET_BOTH);
    #(MIN_RESET_NS);

    if (register_first) begin
      // a write raised while rst_n is still held can only be performed after the core leaves reset
      release_reset(RESET_REG);
      released_ns = 0.0;
      fork
        reg_access(1, ADDR_PEAK_FLOOR, value, rdata, acked, 1);
        begin
          repeat (held_cycles)
            @(posedge reg_clk);
          #(random_range(100, 30000) / 1000.0);
          release_reset(RESET_CORE);
          released_ns = $realtime;
        end
      join
      if (!acked)
        fail($sformatf("a write raised %0d reg_clk cycles before rst_n was released saw no reg_ack", held_cycles));
      else if (ack_seen_ns < released_ns)
        fail("a write raised while rst_n was held was acknowledged before its release");
      else
        note_write(ADDR_PEAK_FLOOR, value);
      expect_read(ADDR_PEAK_FLOOR, value, "a write raised while rst_n was held");
    end else begin
      release_reset(RESET_CORE);
      repeat (held_cycles)
        @(posedge clk);
      #(random_range(100, 8000) / 1000.0);
      release_reset(RESET_REG);
      reg_access(0, ADDR_ID, 32'h0, rdata, acked, 1);
      if (!acked || rdata[31:16] != 16'h4854)
        fail($sformatf("reg_rst_n released %0d clk cycles after rst_n: first access read ID %h, acked %0d", held_cycles, rdata, acked));
      expect_read(ADDR_PEAK_FLOOR, reset_value(ADDR_PEAK_FLOOR), "PEAK_FLOOR after both resets");
    end

    reg_write(ADDR_PEAK_FLOOR, reset_value(ADDR_PEAK_FLOOR));
    reset_steps++;
  endtask

  task automatic run_reset_min();
    int reg_cycles;
    int clk_cycles;
    int kind;
    int offset;
    int gaps [6] = '{0, 1, 2, 3, -1, -1};
    logic [31:0] rdata;
    bit acked;

    load_case(sparse_case);
    if (!case_ends_closed || !case_regs_at_start)
      fail($sformatf("case %s cannot be repeated", sparse_case));

    // from the random state of power-up, no reset yet
    // The design's own assertions watch state that only a reset defines,
    // so they are off until the first reset has been applied.
    scoreboard_armed = 0;
    $assertoff;
    random_phase(200, 3000);
    pulse_reset(RESET_BOTH, MIN_RESET_NS);
    $asserton;
    reg_access(0, ADDR_ID, 32'h0, rdata, acked, 1);
    if (!acked || rdata[31:16] != 16'h4854)
      fail($sformatf("first access after both resets at power-up read ID %h, acked %0d", rdata, acked));
    check_reset_values("after both resets at power-up");
    handshake_length(reg_cycles, clk_cycles);
    band_ready_per_mille = 1000;
    checked_pattern_after("both resets at power-up");

    // core reset alone from random traffic
    random_phase(200, 3000);
    pulse_reset(RESET_CORE, MIN_RESET_NS);
    reg_access(0, ADDR_ID, 32'h0, rdata, acked, 1);
    if (!acked || rdata[31:16] != 16'h4854)
      fail($sformatf("first access after rst_n read ID %h, acked %0d", rdata, acked));
    check_reset_values("after rst_n");
    band_ready_per_mille = 1000;
    checked_pattern_after("rst_n");

    // register reset alone from random traffic
    random_phase(200, 3000);
    pulse_reset(RESET_REG, MIN_RESET_NS);
    reg_access(0, ADDR_ID, 32'h0, rdata, acked, 1);
    if (!acked || rdata[31:16] != 16'h4854)
      fail($sformatf("first access after reg_rst_n read ID %h, acked %0d", rdata, acked));
    band_ready_per_mille = 1000;
    source = SOURCE_FILL;
    wait (source == SOURCE_IDLE);
    restore_registers();
    checked_pattern_after("reg_rst_n");

    // each clk cycle of a register transfer, with each reset
    for (int step = 0; step < 3 * (clk_cycles + 2); step++) begin
      offset = step / 3;
      kind = step % 3;
      hold_pattern_starts();
      register_reset_step(kind, offset, 1, step % 2 == 0, 24'h5A0000 + 24'(step), MIN_RESET_NS);
      if (kind == RESET_REG) begin
        reg_write(ADDR_PEAK_FLOOR, case_floor());
        expect_read(ADDR_PEAK_FLOOR, case_floor(), "PEAK_FLOOR restored");
      end else begin
        reg_write(ADDR_PEAK_FLOOR, reset_value(ADDR_PEAK_FLOOR));
        check_reset_values($sformatf("after a reset %0d clk cycles into a transfer", offset));
      end
      release_pattern_starts();
      checked_pattern_after("a reset in a transfer");
    end

    // peaks and beats in flight
    reset_in_result(6);

    // back-to-back resets, inside the synchronizers and inside the clear
    foreach (gaps[i])
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
        reset_twice(kind, gaps[i] >= 0 ? gaps[i] : random_range(4, CLEAR_CYCLES + 40));
    checked_pattern_after("back-to-back resets");

    // staggered releases
    for (int held = 1; held <= 4; held++) begin
      staggered_release(1, held);
      staggered_release(0, random_range(1, 3 * held));
    end
    checked_pattern_after("staggered releases");
    stop_stream();
  endtask

  string sparse_case = "conflict";

  // main
  initial begin
    int seed;
    int masked;

    rst_n = 1;
    reg_rst_n = 1;
    pix_tvalid = 0;
    pix_tuser = 0;
    pix_tlast = 0;
    pix_tdata = 0;
    band_tready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    shadow_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 32'h2545_F491;
    void'($value$plusargs("sparse=%s", sparse_case));
    void'(count_votes(0, masked));
    if (masked != MASKED_PIXELS)
      fail($sformatf("the bench's mask holds %0d pixels", masked));

    case (test_name)
      "workload": begin
        watchdog_cycles = 400_000;
        run_stream("workload", 3, 1);
      end
      "allvote": begin
        watchdog_cycles = 300_000;
        run_stream("allvote", 2, 1);
      end
      "strided": begin
        watchdog_cycles = 300_000;
        run_stream("strided", 2, 1);
      end
      "framing": begin
        watchdog_cycles = 400_000;
        run_stream("framing", 1, 0);
      end
      "wrap": begin
        watchdog_cycles = 400_000;
        run_stream("wrap", 1, 0);
      end
      "regs": begin
        watchdog_cycles = 500_000;
        run_regs();
      end
      "backpressure": begin
        watchdog_cycles = 800_000;
        run_backpressure();
      end
      "conflict": begin
        watchdog_cycles = 800_000;
        run_conflict();
      end
      "reset_core": begin
        watchdog_cycles = 400_000;
        run_reset_core();
      end
      "reset_reg": begin
        watchdog_cycles = 400_000;
        run_reset_reg();
      end
      "reset_min": begin
        watchdog_cycles = 2_500_000;
        run_reset_min();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
