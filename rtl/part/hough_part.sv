module hough_part #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,

  input  logic        grp_valid,
  input  logic [70:0] grp_data,
  input  logic        grp_last,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  output logic        grp_credit,

  output logic        pk_valid,
  output logic [42:0] pk_data,
  output logic        pk_done,
  input  logic        pk_credit,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // reset, test and index
  logic       part_rst_n;
  logic       test_enable;
  logic [1:0] part_id_q;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (part_rst_n)
  );

  // assertions also read the input reset, because a run that starts in reset gives the local
  // synchronizer no reset edge and its output keeps its start value until the first clock
  logic running;
  logic check_enable;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  assign check_enable = running && rst_n;

  assign test_enable = scan_en | test_mode;

  always_ff @(posedge clk) begin
    part_id_q <= part_id;
  end

  // the chains are stitched by the flow
  assign scan_out = 4'd0;

  // group stream
  logic        head_valid;
  logic        head_config;
  logic        head_last;
  logic [70:0] head_data;
  logic        head_pop;
  logic        reset_clear_done;

  grp_fifo u_grp_fifo (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .grp_valid    (grp_valid),
    .grp_data     (grp_data),
    .grp_last     (grp_last),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .grp_credit   (grp_credit),
    .clear_done   (reset_clear_done),
    .head_valid   (head_valid),
    .head_config  (head_config),
    .head_last    (head_last),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .test_enable  (test_enable),
    .check_enable (check_enable)
  );

  // configuration
  logic              config_write;
  logic [3:0]        config_address;
  logic [23:0]       config_data;
  logic signed [7:0] kernel [9];
  logic [23:0]       peak_floor;

  part_config u_part_config (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .write_enable  (config_write),
    .write_address (config_address),
    .write_data    (config_data),
    .kernel        (kernel),
    .peak_floor    (peak_floor)
  );

  // pass assembly
  logic                   pass_ready;
  logic signed [7:0]      pass_u [LANES];
  logic signed [7:0]      pass_v [LANES];
  logic [7:0]             pass_weight [LANES];
  logic [LANES-1:0]       pass_valid;
  logic                   pass_take;
  logic                   final_taken;
  logic                   pattern_done;

  pass_gather #(.LANES(LANES)) u_pass_gather (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .head_valid     (head_valid),
    .head_config    (head_config),
    .head_last      (head_last),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .config_write   (config_write),
    .config_address (config_address),
    .config_data    (config_data),
    .pass_ready     (pass_ready),
    .pass_u         (pass_u),
    .pass_v         (pass_v),
    .pass_weight    (pass_weight),
    .pass_valid     (pass_valid),
    .pass_take      (pass_take),
    .final_taken    (final_taken),
    .pattern_done   (pattern_done)
  );

  // lane clock, also running in reset because a run that starts with the reset low gives
  // the flops behind the gate no reset edge, and a closed gate would keep their start values
  logic lane_clk;
  logic theta_busy;
  logic stall;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (!part_rst_n | pass_ready | theta_busy),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // theta steps and table
  logic signed [15:0] cosine_e0;
  logic signed [15:0] sine_e0;
  logic               wrap_e1;
  logic               valid_e2;
  logic [5:0]         column_e2;
  logic               half_e2;
  logic [8:0]         pair_base_e2;
  logic               parity_e2;

  theta_seq u_theta_seq (
    .clk          (lane_clk),
    .rst_n        (part_rst_n),
    .part_id      (part_id_q),
    .advance      (!stall),
    .pass_ready   (pass_ready),
    .pass_take    (pass_take),
    .cosine_e0    (cosine_e0),
    .sine_e0      (sine_e0),
    .wrap_e1      (wrap_e1),
    .valid_e2     (valid_e2),
    .column_e2    (column_e2),
    .half_e2      (half_e2),
    .pair_base_e2 (pair_base_e2),
    .parity_e2    (parity_e2),
    .busy         (theta_busy)
  );

  // vote lanes
  logic [6:0]       lane_bin_e2 [LANES];
  logic [LANES-1:0] lane_valid_e2;
  logic [7:0]       lane_weight_e2 [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    vote_lane u_vote_lane (
      .clk           (lane_clk),
      .advance       (!stall),
      .load          (pass_take),
      .pixel_u       (pass_u[i]),
      .pixel_v       (pass_v[i]),
      .pixel_weight  (pass_weight[i]),
      .pixel_valid   (pass_valid[i]),
      .cosine_e0     (cosine_e0),
      .sine_e0       (sine_e0),
      .wrap_e1       (wrap_e1),
      .bin_index_e2  (lane_bin_e2[i]),
      .vote_valid_e2 (lane_valid_e2[i]),
      .weight_e2     (lane_weight_e2[i])
    );
  end

  // bank arbitration
  logic       arbiter_busy;
  logic [3:0] vote_valid;
  logic [8:0] vote_address [4];
  logic       vote_half [4];
  logic [9:0] vote_weight [4];
  logic [5:0] vote_column [4];
  logic       vote_parity [4];

  bank_arbiter #(.LANES(LANES)) u_bank_arbiter (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .valid_e2       (valid_e2),
    .column_e2      (column_e2),
    .half_e2        (half_e2),
    .pair_base_e2   (pair_base_e2),
    .parity_e2      (parity_e2),
    .lane_bin_e2    (lane_bin_e2),
    .lane_valid_e2  (lane_valid_e2),
    .lane_weight_e2 (lane_weight_e2),
    .stall          (stall),
    .busy           (arbiter_busy),
    .bank_valid     (vote_valid),
    .bank_address   (vote_address),
    .bank_half      (vote_half),
    .bank_weight    (vote_weight),
    .bank_column    (vote_column),
    .bank_parity    (vote_parity)
  );

  // sweep clock, also running in reset
  logic sweep_clk;
  logic sweep_start;
  logic conv_busy;
  logic nms_busy;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (!part_rst_n | sweep_start | conv_busy | nms_busy),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  // accumulator banks
  logic [3:0]  sweep_valid;
  logic [8:0]  sweep_address [4];
  logic [31:0] read_data [4];
  logic [3:0]  clear_valid;
  logic [8:0]  clear_address;
  logic [3:0]  bank_busy;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    acc_bank u_acc_bank (
      .clk           (clk),
      .rst_n         (part_rst_n),
      .vote_valid    (vote_valid[k]),
      .vote_address  (vote_address[k]),
      .vote_half     (vote_half[k]),
      .vote_weight   (vote_weight[k]),
      .sweep_valid   (sweep_valid[k]),
      .sweep_address (sweep_address[k]),
      .clear_valid   (clear_valid[k]),
      .clear_address (clear_address),
      .read_data     (read_data[k]),
      .busy          (bank_busy[k]),
      .check_enable  (check_enable)
    );
  end

  // convolution sweep
  logic               space_ok;
  logic               issue_valid;
  logic               issue_phase;
  logic [6:0]         issue_row;
  logic [8:0]         issue_pair_base;
  logic               filtered_valid;
  logic signed [29:0] filtered_value;
  logic [5:0]         filtered_column;
  logic [6:0]         filtered_row;

  conv_engine u_conv_engine (
    .clk             (sweep_clk),
    .free_clk        (clk),
    .rst_n           (part_rst_n),
    .test_enable     (test_enable),
    .start           (sweep_start),
    .space_ok        (space_ok),
    .kernel          (kernel),
    .sweep_valid     (sweep_valid),
    .sweep_address   (sweep_address),
    .read_data       (read_data),
    .issue_valid     (issue_valid),
    .issue_phase     (issue_phase),
    .issue_row       (issue_row),
    .issue_pair_base (issue_pair_base),
    .filtered_valid  (filtered_valid),
    .filtered_value  (filtered_value),
    .filtered_column (filtered_column),
    .filtered_row    (filtered_row),
    .busy            (conv_busy)
  );

  acc_clear u_acc_clear (
    .clk              (clk),
    .rst_n            (part_rst_n),
    .issue_valid      (issue_valid),
    .issue_phase      (issue_phase),
    .issue_row        (issue_row),
    .issue_pair_base  (issue_pair_base),
    .clear_valid      (clear_valid),
    .clear_address    (clear_address),
    .reset_clear_done (reset_clear_done)
  );

  // suppression and peak stream
  logic        peak_valid;
  logic [42:0] peak_data;
  logic        sweep_done;

  nms u_nms (
    .clk             (sweep_clk),
    .free_clk        (clk),
    .rst_n           (part_rst_n),
    .test_enable     (test_enable),
    .part_id         (part_id_q),
    .peak_floor      (peak_floor),
    .filtered_valid  (filtered_valid),
    .filtered_value  (filtered_value),
    .filtered_column (filtered_column),
    .filtered_row    (filtered_row),
    .peak_valid      (peak_valid),
    .peak_data       (peak_data),
    .done            (sweep_done),
    .busy            (nms_busy)
  );

  peak_out u_peak_out (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .peak_valid   (peak_valid),
    .peak_data    (peak_data),
    .sweep_done   (sweep_done),
    .space_ok     (space_ok),
    .pattern_done (pattern_done),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_done      (pk_done),
    .pk_credit    (pk_credit),
    .test_enable  (test_enable),
    .check_enable (check_enable)
  );

  // pattern sequence: votes, drain, sweep
  logic votes_final;
  logic sweep_started;
  logic vote_busy;

  assign vote_busy = theta_busy | arbiter_busy | (bank_busy != 4'd0);

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      votes_final <= 1'b0;
      sweep_started <= 1'b0;
      sweep_start <= 1'b0;
    end else begin
      sweep_start <= votes_final && !sweep_started && !sweep_start && !vote_busy;
      if (final_taken)
        votes_final <= 1'b1;
      else if (pattern_done)
        votes_final <= 1'b0;
      if (sweep_start)
        sweep_started <= 1'b1;
      else if (pattern_done)
        sweep_started <= 1'b0;
    end
  end

  // vote latency: a pass is accepted when the lanes load its pixels, and every vote of
  // its column k must present its read within 9 + k cycles, not counting stall cycles
  logic       pass_parity;
  logic [7:0] vote_age [2];

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      pass_parity <= 1'b0;
      vote_age[0] <= 8'hFF;
      vote_age[1] <= 8'hFF;
    end else begin
      if (pass_take)
        pass_parity <= ~pass_parity;
      for (int q = 0; q < 2; q++) begin
        if (pass_take && 1'(q) == !pass_parity)
          vote_age[q] <= 8'd0;
        else if (!stall && vote_age[q] != 8'hFF)
          vote_age[q] <= vote_age[q] + 8'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_latency
    assert property (@(posedge clk)
                     !check_enable || !vote_valid[k] || vote_age[vote_parity[k]] <= 8'd9 + 8'(vote_column[k]))
      else $error("hough_part: vote of column %0d reached bank %0d late", vote_column[k], k);
  end

endmodule
