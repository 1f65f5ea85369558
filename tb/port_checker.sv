module port_checker (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        pix_tvalid,
  input  logic        pix_tready,
  input  logic [63:0] band_tdata,
  input  logic        band_tvalid,
  input  logic        band_tlast,
  input  logic        band_tready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors
);

  localparam int CLEAR_CYCLES = 512;

  initial errors = 0;

  function automatic void fail(input string check, input string text);
    errors++;
    $display("BENCH ERROR %0t ps assertion %s: %s", $realtime, check, text);
  endfunction

  // core clock side
  bit          core_armed = 0;
  int          since_release = 0;
  bit          beat_waiting = 0;
  logic [63:0] waiting_data = '0;
  logic        waiting_last = 0;
  int          beat_index = 0;
  int          pattern_number = 0;
  bit          empty_seen = 0;
  logic [27:0] last_strength = '0;
  logic [7:0]  last_theta = '0;
  int          last_bin = 0;

  function automatic void check_beat();
    logic [27:0] strength;
    logic [7:0]  theta;
    int          bin;

    strength = band_tdata[27:0];
    theta = band_tdata[47:40];
    bin = $signed(band_tdata[39:32]);

    if (band_tdata[51:48] != beat_index[3:0])
      fail("band_rank", $sformatf("rank %0d on beat %0d of a pattern", band_tdata[51:48], beat_index));
    if (band_tlast != (beat_index == 11))
      fail("band_last", $sformatf("band_tlast %0d on beat %0d of a pattern", band_tlast, beat_index));
    if (band_tdata[63:52] != pattern_number[11:0])
      fail("band_pattern", $sformatf("pattern field %0d, expected %0d", band_tdata[63:52], pattern_number % 4096));
    if (band_tdata[30:28] != 0)
      fail("band_reserved", $sformatf("reserved bits %0d in beat %h", band_tdata[30:28], band_tdata));

    if (!band_tdata[31]) begin
      if (band_tdata[27:0] != 0 || band_tdata[47:32] != 0)
        fail("band_empty", $sformatf("empty beat %h carries a band", band_tdata));
      empty_seen = 1;
    end else begin
      if (empty_seen)
        fail("band_order", $sformatf("band %h after an empty beat", band_tdata));
      if (theta > 179)
        fail("band_range", $sformatf("theta %0d in beat %h", theta, band_tdata));
      if (bin < -37 || bin > 36)
        fail("band_range", $sformatf("bin %0d in beat %h", bin, band_tdata));
      if (strength == 0)
        fail("band_range", $sformatf("zero strength in band %h", band_tdata));
      if (beat_index > 0 && !empty_seen) begin
        if (!(last_strength > strength || (last_strength == strength
              && (last_theta < theta || (last_theta == theta && last_bin < bin)))))
          fail("band_order", $sformatf("beat %h does not rank below the one before it", band_tdata));
      end
      last_strength = strength;
      last_theta = theta;
      last_bin = bin;
    end

    if (beat_index == 11) begin
      beat_index = 0;
      pattern_number++;
      empty_seen = 0;
    end else begin
      beat_index++;
    end
  endfunction

  // outputs are judged from the second edge in reset, because a flop whose
  // reset starts low sees no reset edge and keeps its start value until then
  bit reset_edge_seen = 0;

  always @(posedge clk) begin
    if (rst_n)
      reset_edge_seen = 0;
    if (!rst_n) begin
      core_armed = 1;
      if (reset_edge_seen && pix_tready)
        fail("reset_quiet", "pix_tready high while rst_n is low");
      if (reset_edge_seen && band_tvalid)
        fail("reset_quiet", "band_tvalid high while rst_n is low");
      reset_edge_seen = 1;
      since_release = 0;
      beat_waiting = 0;
      beat_index = 0;
      pattern_number = 0;
      empty_seen = 0;
    end else if (core_armed) begin
      if (since_release < CLEAR_CYCLES) begin
        since_release++;
        if (pix_tready)
          fail("clear_wait", $sformatf("pix_tready high %0d cycles after rst_n rose, before the accumulator clear", since_release));
      end

      if ($isunknown({pix_tready, band_tvalid}))
        fail("no_x", "pix_tready or band_tvalid unknown after reset");
      if (band_tvalid && $isunknown({band_tdata, band_tlast}))
        fail("no_x", "band beat unknown while band_tvalid is high");

      if (beat_waiting) begin
        if (!band_tvalid)
          fail("band_hold", $sformatf("beat %h withdrawn before it was taken", waiting_data));
        else if (band_tdata != waiting_data || band_tlast != waiting_last)
          fail("band_hold", $sformatf("beat %h changed to %h before it was taken", waiting_data, band_tdata));
      end
      beat_waiting = band_tvalid && !band_tready;
      waiting_data = band_tdata;
      waiting_last = band_tlast;

      if (band_tvalid && band_tready)
        check_beat();
    end
  end

  // once a reset has acted, the ports fall with the pin and not at the next edge
  always @(negedge rst_n)
    if (core_armed) begin
      #0.01;
      if (pix_tready || band_tvalid)
        fail("reset_quiet", $sformatf("pix_tready %0d band_tvalid %0d just after rst_n fell", pix_tready, band_tvalid));
    end

  always @(negedge reg_rst_n)
    if (host_armed) begin
      #0.01;
      if (reg_ack)
        fail("ack_reset", "reg_ack high just after reg_rst_n fell");
    end

  // register clock side
  bit          host_armed = 0;
  bit          core_reset_seen = 0;
  bit          reg_reset_seen = 0;
  int          core_reset_edges = 0;
  int          since_core_reset = 100;
  logic        request_before = 0;
  logic        ack_before = 0;
  logic [31:0] rdata_before = '0;
  logic        read_acked = 0;

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      core_reset_seen = 1;
      core_reset_edges++;
      since_core_reset = 0;
    end else begin
      core_reset_edges = 0;
      if (since_core_reset < 100)
        since_core_reset++;
    end
    if (!reg_rst_n)
      reg_reset_seen = 1;
    host_armed = core_reset_seen && reg_reset_seen;

    if (host_armed) begin
      if (!reg_rst_n && reg_ack)
        fail("ack_reset", "reg_ack high while reg_rst_n is low");
      // the core reset reaches the reg_clk side through a two-stage synchronizer
      if (core_reset_edges >= 3 && reg_ack)
        fail("ack_reset", $sformatf("reg_ack high %0d reg_clk edges into rst_n", core_reset_edges));
      if ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata)))
        fail("no_x", "reg_ack or reg_rdata unknown after reset");

      if (reg_ack && !ack_before && !request_before)
        fail("ack_rise", "reg_ack rose without reg_req");
      if (!reg_ack && ack_before && request_before && reg_rst_n && since_core_reset > 3)
        fail("ack_fall", "reg_ack fell while reg_req was still high");
      if (reg_ack && ack_before && read_acked && reg_rdata != rdata_before)
        fail("rdata_stable", $sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
    end

    if (reg_ack && !ack_before)
      read_acked = !reg_we;
    request_before = reg_req;
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

endmodule
