module ebsd_hough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  output logic        pix_tready,
  output logic [63:0] band_tdata,
  output logic        band_tvalid,
  output logic        band_tlast,
  input  logic        band_tready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  // lane count of hough_part, reported in ID
  localparam logic [3:0] LANES = 4'd4;
  localparam int PIXEL_SLOTS = 8;

  // FIFO entries on hold multiplexers
  // Behind their own gates the entries clocked up to 0.6 ns after the
  // sorter's registers once routed, past the flat skew limit, because the
  // tree builder balances each entry gate as a zero-latency sink.
  localparam bit GATED_PIXEL_ENTRIES = 1'b0;
  localparam bit GATED_PEAK_ENTRIES = 1'b0;

  // clock gates are open in scan
  logic gate_test_enable;

  assign gate_test_enable = scan_en || test_mode;

  // resets
  logic core_rst_n;
  logic host_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_host_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

  // register port
  logic            access;
  logic            access_write;
  logic [7:0]      access_address;
  logic [31:0]     access_wdata;
  logic [31:0]     access_rdata;
  logic            enable;
  logic            partitions_ready;
  logic            pattern_open;
  logic [7:0]      pattern_threshold;
  logic [8:0][7:0] pattern_kernel;
  logic [23:0]     pattern_floor;
  logic            frame_error;
  logic            votes_done;
  logic [12:0]     votes_total;
  logic            band_done;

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

  assign band_done = band_tvalid && band_tready && band_tlast;

  regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .enable            (enable),
    .partitions_ready  (partitions_ready),
    .pattern_open      (pattern_open),
    .pattern_threshold (pattern_threshold),
    .pattern_kernel    (pattern_kernel),
    .pattern_floor     (pattern_floor),
    .frame_error       (frame_error),
    .votes_done        (votes_done),
    .votes_total       (votes_total),
    .band_done         (band_done)
  );

  // front end
  logic       slot_drop;
  logic       slot_pop;
  logic       step_valid;
  logic       step_start;
  logic [7:0] step_pixel;
  logic [6:0] step_x;
  logic [6:0] step_y;

  pix_in #(
    .SLOTS (PIXEL_SLOTS)
  ) u_pix_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tuser        (pix_tuser),
    .pix_tlast        (pix_tlast),
    .pix_tready       (pix_tready),
    .enable           (enable),
    .partitions_ready (partitions_ready),
    .slot_drop        (slot_drop),
    .slot_pop         (slot_pop),
    .pattern_open     (pattern_open),
    .frame_error      (frame_error),
    .step_valid       (step_valid),
    .step_start       (step_start),
    .step_pixel       (step_pixel),
    .step_x           (step_x),
    .step_y           (step_y)
  );

  logic        read_enable;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic [15:0] write_mask;

  line_buffer u_line_buffer (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  logic       sobel_step;
  logic       sobel_start;
  logic       sobel_valid;
  logic [6:0] sobel_x;
  logic [6:0] sobel_y;
  logic [7:0] sobel_magnitude;

  sobel u_sobel (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .step_valid    (step_valid),
    .step_start    (step_start),
    .step_pixel    (step_pixel),
    .step_x        (step_x),
    .step_y        (step_y),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .out_step      (sobel_step),
    .out_start     (sobel_start),
    .out_valid     (sobel_valid),
    .out_x         (sobel_x),
    .out_y         (sobel_y),
    .out_magnitude (sobel_magnitude)
  );

  logic        entry_push;
  logic [23:0] entry_data;

  mask_threshold u_mask_threshold (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pattern_threshold (pattern_threshold),
    .in_step           (sobel_step),
    .in_start          (sobel_start),
    .in_valid          (sobel_valid),
    .in_x              (sobel_x),
    .in_y              (sobel_y),
    .in_magnitude      (sobel_magnitude),
    .entry_push        (entry_push),
    .entry_data        (entry_data),
    .entry_drop        (slot_drop),
    .votes_done        (votes_done),
    .votes_total       (votes_total)
  );

  logic        entry_valid;
  logic [23:0] entry_head;

  stream_fifo #(
    .WIDTH         (24),
    .DEPTH         (PIXEL_SLOTS),
    .GATED_ENTRIES (GATED_PIXEL_ENTRIES)
  ) u_pixel_fifo (
    .clk         (clk),
    .free_clk    (clk),
    .test_enable (gate_test_enable),
    .rst_n       (core_rst_n),
    .push        (entry_push),
    .push_data   (entry_data),
    .pop         (slot_pop),
    .head_data   (entry_head),
    .not_empty   (entry_valid)
  );

  logic        item_valid;
  logic        item_start;
  logic        item_last;
  logic [70:0] item_group;
  logic        item_take;

  compactor u_compactor (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .entry_valid (entry_valid),
    .entry_data  (entry_head),
    .entry_pop   (slot_pop),
    .item_valid  (item_valid),
    .item_start  (item_start),
    .item_last   (item_last),
    .item_group  (item_group),
    .item_take   (item_take)
  );

  // group stream to the partitions
  logic [3:0]       grp_valid;
  logic [3:0][70:0] grp_data;
  logic [3:0]       grp_last;
  logic [3:0]       cfg_valid;
  logic [3:0][3:0]  cfg_addr;
  logic [3:0][23:0] cfg_data;
  logic [3:0]       grp_credit;

  broadcast u_broadcast (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .item_valid       (item_valid),
    .item_start       (item_start),
    .item_last        (item_last),
    .item_group       (item_group),
    .item_take        (item_take),
    .pattern_kernel   (pattern_kernel),
    .pattern_floor    (pattern_floor),
    .partitions_ready (partitions_ready),
    .grp_valid        (grp_valid),
    .grp_data         (grp_data),
    .grp_last         (grp_last),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .grp_credit       (grp_credit)
  );

  // partitions
  logic [3:0]       part_pk_valid;
  logic [3:0][42:0] part_pk_data;
  logic [3:0]       part_pk_done;
  logic [3:0]       part_pk_credit;

  hough_part u_part0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd0),
    .grp_valid  (grp_valid[0]),
    .grp_data   (grp_data[0]),
    .grp_last   (grp_last[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_data   (cfg_data[0]),
    .grp_credit (grp_credit[0]),
    .pk_valid   (part_pk_valid[0]),
    .pk_data    (part_pk_data[0]),
    .pk_done    (part_pk_done[0]),
    .pk_credit  (part_pk_credit[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  hough_part u_part1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd1),
    .grp_valid  (grp_valid[1]),
    .grp_data   (grp_data[1]),
    .grp_last   (grp_last[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_data   (cfg_data[1]),
    .grp_credit (grp_credit[1]),
    .pk_valid   (part_pk_valid[1]),
    .pk_data    (part_pk_data[1]),
    .pk_done    (part_pk_done[1]),
    .pk_credit  (part_pk_credit[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  hough_part u_part2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd2),
    .grp_valid  (grp_valid[2]),
    .grp_data   (grp_data[2]),
    .grp_last   (grp_last[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_data   (cfg_data[2]),
    .grp_credit (grp_credit[2]),
    .pk_valid   (part_pk_valid[2]),
    .pk_data    (part_pk_data[2]),
    .pk_done    (part_pk_done[2]),
    .pk_credit  (part_pk_credit[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  hough_part u_part3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd3),
    .grp_valid  (grp_valid[3]),
    .grp_data   (grp_data[3]),
    .grp_last   (grp_last[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_data   (cfg_data[3]),
    .grp_credit (grp_credit[3]),
    .pk_valid   (part_pk_valid[3]),
    .pk_data    (part_pk_data[3]),
    .pk_done    (part_pk_done[3]),
    .pk_credit  (part_pk_credit[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  assign scan_out[18:16] = 3'b000;

  // peaks back to the sorter
  logic [3:0]       pk_valid;
  logic [3:0][42:0] pk_data;
  logic [3:0]       pk_done;
  logic [3:0]       pk_credit;

  peak_return u_peak_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .part_pk_valid  (part_pk_valid),
    .part_pk_data   (part_pk_data),
    .part_pk_done   (part_pk_done),
    .part_pk_credit (part_pk_credit),
    .pk_valid       (pk_valid),
    .pk_data        (pk_data),
    .pk_done        (pk_done),
    .pk_credit      (pk_credit)
  );

  logic        sorter_clk;
  logic        sorter_clock_enable;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_ready;

  clock_gate u_sorter_gate (
    .clk         (clk),
    .enable      (sorter_clock_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (sorter_clk)
  );

  sorter #(
    .GATED_ENTRIES (GATED_PEAK_ENTRIES)
  ) u_sorter (
    .clk          (sorter_clk),
    .free_clk     (clk),
    .test_enable  (gate_test_enable),
    .rst_n        (core_rst_n),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_done      (pk_done),
    .pk_credit    (pk_credit),
    .clock_enable (sorter_clock_enable),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready)
  );

  band_out u_band_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready),
    .band_tdata  (band_tdata),
    .band_tvalid (band_tvalid),
    .band_tlast  (band_tlast),
    .band_tready (band_tready)
  );

endmodule
