module conv_engine (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic               space_ok,
  input  logic signed [7:0]  kernel [9],

  output logic [3:0]         sweep_valid,
  output logic [8:0]         sweep_address [4],
  input  logic [31:0]        read_data [4],

  output logic               issue_valid,
  output logic               issue_phase,
  output logic [6:0]         issue_row,
  output logic [8:0]         issue_pair_base,

  output logic               filtered_valid,
  output logic signed [29:0] filtered_value,
  output logic [5:0]         filtered_column,
  output logic [6:0]         filtered_row,

  output logic               busy
);

  localparam logic [6:0] LAST_ROW = 7'd75;
  localparam logic [4:0] LAST_PAIR = 5'd25;

  // sweep position: output row, theta pair, and which half of the pair's reads
  logic       active;
  logic [6:0] row;
  logic [4:0] pair;
  logic [8:0] pair_base;
  logic       phase;
  logic       issue;

  // a pair is only started while the peak path can take every peak it may produce
  assign issue = active && (phase || space_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 7'd0;
      pair <= 5'd0;
      pair_base <= 9'd0;
      phase <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      row <= 7'd0;
      pair <= 5'd0;
      pair_base <= 9'd0;
      phase <= 1'b0;
    end else if (issue) begin
      phase <= ~phase;
      if (phase) begin
        if (pair == LAST_PAIR) begin
          pair <= 5'd0;
          pair_base <= 9'd0;
          row <= row + 7'd1;
          if (row == LAST_ROW)
            active <= 1'b0;
        end else begin
          pair <= pair + 5'd1;
          pair_base <= pair_base + 9'd19;
        end
      end
    end
  end

  // bank addresses: bins row-2 .. row+1 first, then row+2
  logic [3:0]        read_valid;
  logic [8:0]        read_address [4];
  logic [1:0]        distance [4];
  logic signed [8:0] bin [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      distance[k] = 2'(k) - row[1:0];
      if (phase)
        bin[k] = 9'(row) + 9'sd2;
      else if (distance[k] == 2'd2)
        bin[k] = 9'(row) - 9'sd2;
      else if (distance[k] == 2'd3)
        bin[k] = 9'(row) - 9'sd1;
      else
        bin[k] = 9'(row) + 9'(distance[k]);
      read_valid[k] = issue && bin[k] >= 9'sd0 && bin[k] <= 9'sd75 && bin[k][1:0] == 2'(k);
      read_address[k] = pair_base + 9'(bin[k][6:2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 4'd0;
      issue_valid <= 1'b0;
    end else begin
      sweep_valid <= read_valid;
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      sweep_address[k] <= read_address[k];
    issue_phase <= phase;
    issue_row <= row;
    issue_pair_base <= pair_base;
  end

  // read return, two cycles after the address
  logic       valid_1;
  logic       phase_1;
  logic [6:0] row_1;
  logic [4:0] pair_1;
  logic [4:0] issue_pair;
  logic       valid_2;
  logic       phase_2;
  logic [6:0] row_2;
  logic [4:0] pair_2;

  always_ff @(posedge clk) begin
    issue_pair <= pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= issue_valid;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    phase_1 <= issue_phase;
    row_1 <= issue_row;
    pair_1 <= issue_pair;
    phase_2 <= phase_1;
    row_2 <= row_1;
    pair_2 <= pair_1;
  end

  // column assembly
  logic [31:0] saved_word;
  logic [31:0] word_minus2;
  logic [31:0] word_minus1;
  logic [31:0] word_centre;
  logic [31:0] word_plus1;
  logic [31:0] word_plus2;
  logic [1:0]  bank_minus2;
  logic [1:0]  bank_minus1;
  logic [1:0]  bank_centre;
  logic [1:0]  bank_plus1;

  assign bank_centre = row_2[1:0];
  assign bank_minus1 = row_2[1:0] - 2'd1;
  assign bank_minus2 = row_2[1:0] - 2'd2;
  assign bank_plus1 = row_2[1:0] + 2'd1;

  logic saved_clk;

  clock_gate u_saved_gate (
    .clk         (free_clk),
    .enable      (valid_2 && !phase_2),
    .test_enable (test_enable),
    .gated_clk   (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_word <= row_2 >= 7'd2 ? read_data[bank_minus2] : 32'd0;
  end

  // bins outside -38..37 read as zero
  assign word_minus2 = saved_word;
  assign word_minus1 = row_2 >= 7'd1 ? read_data[bank_minus1] : 32'd0;
  assign word_centre = read_data[bank_centre];
  assign word_plus1 = row_2 <= 7'd74 ? read_data[bank_plus1] : 32'd0;
  assign word_plus2 = row_2 <= 7'd73 ? read_data[bank_minus2] : 32'd0;

  // vertical pre-add of the symmetric taps
  logic [15:0] odd_centre;
  logic [16:0] odd_near;
  logic [16:0] odd_far;
  logic        odd_pending;

  logic        taps_valid;
  logic [5:0]  taps_column;
  logic [6:0]  taps_row;
  logic [15:0] taps_centre;
  logic [16:0] taps_near;
  logic [16:0] taps_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      taps_valid <= (valid_2 && phase_2) || odd_pending;
      odd_pending <= valid_2 && phase_2;
    end
  end

  // the row and the odd sums keep the even column's condition, because the gate opens
  // again for the odd column and they must hold through that load
  logic taps_clk;

  clock_gate u_taps_gate (
    .clk         (free_clk),
    .enable      ((valid_2 && phase_2) || odd_pending),
    .test_enable (test_enable),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (valid_2 && phase_2) begin
      taps_column <= {pair_2, 1'b0};
      taps_row <= row_2;
      taps_centre <= word_centre[15:0];
      taps_near <= {1'b0, word_minus1[15:0]} + {1'b0, word_plus1[15:0]};
      taps_far <= {1'b0, word_minus2[15:0]} + {1'b0, word_plus2[15:0]};
      odd_centre <= word_centre[31:16];
      odd_near <= {1'b0, word_minus1[31:16]} + {1'b0, word_plus1[31:16]};
      odd_far <= {1'b0, word_minus2[31:16]} + {1'b0, word_plus2[31:16]};
    end else begin
      taps_column <= taps_column | 6'd1;
      taps_centre <= odd_centre;
      taps_near <= odd_near;
      taps_far <= odd_far;
    end
  end

  // kernel columns, products split at bit 9 of the taps
  logic signed [19:0] low_sum [3];
  logic signed [19:0] high_sum [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      low_sum[i] = kernel[i] * $signed({1'b0, taps_centre[8:0]})
                 + kernel[3 + i] * $signed({1'b0, taps_near[8:0]})
                 + kernel[6 + i] * $signed({1'b0, taps_far[8:0]});
      high_sum[i] = kernel[i] * $signed({1'b0, 1'b0, taps_centre[15:9]})
                  + kernel[3 + i] * $signed({1'b0, taps_near[16:9]})
                  + kernel[6 + i] * $signed({1'b0, taps_far[16:9]});
    end
  end

  logic               product_valid;
  logic [5:0]         product_column;
  logic [6:0]         product_row;
  logic signed [19:0] product_low [3];
  logic signed [19:0] product_high [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= taps_valid;
  end

  logic product_clk;

  clock_gate u_product_gate (
    .clk         (free_clk),
    .enable      (taps_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_column <= taps_column;
    product_row <= taps_row;
    for (int i = 0; i < 3; i++) begin
      product_low[i] <= low_sum[i];
      product_high[i] <= high_sum[i];
    end
  end

  // column sums and the delay line along theta
  logic               column_fresh;
  logic [5:0]         column_index;
  logic [6:0]         column_row;
  logic signed [27:0] column_sum [3];
  logic signed [27:0] centre_delay [2];
  logic signed [27:0] near_delay [3];
  logic signed [27:0] far_delay [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      column_fresh <= 1'b0;
    else
      column_fresh <= product_valid;
  end

  logic column_clk;

  clock_gate u_column_gate (
    .clk         (free_clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int i = 0; i < 3; i++)
      column_sum[i] <= (28'(product_high[i]) <<< 9) + 28'(product_low[i]);
    column_index <= product_column;
    column_row <= product_row;
    centre_delay[0] <= column_sum[0];
    centre_delay[1] <= centre_delay[0];
    near_delay[0] <= column_sum[1];
    near_delay[1] <= near_delay[0];
    near_delay[2] <= near_delay[1];
    far_delay[0] <= column_sum[2];
    far_delay[1] <= far_delay[0];
    far_delay[2] <= far_delay[1];
    far_delay[3] <= far_delay[2];
  end

  // F(c) once column c+2 is in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      filtered_valid <= 1'b0;
    else
      filtered_valid <= column_fresh && column_index >= 6'd4 && column_index <= 6'd50;
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (free_clk),
    .enable      (column_fresh),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    filtered_value <= 30'(centre_delay[1]) + 30'(near_delay[0]) + 30'(near_delay[2])
                    + 30'(column_sum[2]) + 30'(far_delay[3]);
    filtered_column <= column_index - 6'd2;
    filtered_row <= column_row;
  end

  assign busy = active | issue_valid | valid_1 | valid_2 | odd_pending | taps_valid
              | product_valid | column_fresh | filtered_valid;

endmodule
