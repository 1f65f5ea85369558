module nms (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [1:0]         part_id,
  input  logic [23:0]        peak_floor,

  input  logic               filtered_valid,
  input  logic signed [29:0] filtered_value,
  input  logic [5:0]         filtered_column,
  input  logic [6:0]         filtered_row,

  output logic               peak_valid,
  output logic [42:0]        peak_data,
  output logic               done,
  output logic               busy
);

  localparam int ROW_LENGTH = 47;

  // values at or below the floor are raised to it, which keeps every comparison with a
  // candidate unchanged and lets the row buffer hold 28 unsigned bits
  logic       above;
  logic       cell_valid;
  logic [27:0] cell_value;
  logic       cell_above;
  logic [5:0] cell_column;
  logic [6:0] cell_row;

  assign above = filtered_value > $signed({6'd0, peak_floor});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cell_valid <= 1'b0;
    else
      cell_valid <= filtered_valid;
  end

  always_ff @(posedge clk) begin
    if (filtered_valid) begin
      cell_value <= above ? filtered_value[27:0] : {4'd0, peak_floor};
      cell_above <= above;
      cell_column <= filtered_column;
      cell_row <= filtered_row;
    end
  end

  // previous row and the cell just before, each with a survivor flag
  logic [ROW_LENGTH-1:0][27:0] line_value;
  logic [ROW_LENGTH-1:0]       line_alive;
  logic [27:0] left_value;
  logic        left_alive;

  // entry 0 is (c, b-1), entry 1 is (c+1, b-1), the last entry is (c-1, b) and the
  // left register is (c-1, b-1); the lower column or, in one column, the lower bin wins a tie
  logic beats_left;
  logic beats_above;
  logic beats_above_right;
  logic beats_previous;
  logic cell_alive;

  assign beats_left = cell_value > left_value;
  assign beats_above = cell_value > line_value[0];
  assign beats_above_right = cell_value >= line_value[1];
  assign beats_previous = cell_value > line_value[ROW_LENGTH - 1];
  assign cell_alive = cell_above && beats_left && beats_above && beats_above_right && beats_previous;

  // row store, shifted once per cell
  logic store_clk;

  clock_gate u_store_gate (
    .clk         (free_clk),
    .enable      (cell_valid),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    left_value <= line_value[0];
    left_alive <= line_alive[0] && !beats_above;
    line_value[0] <= line_value[1];
    line_alive[0] <= line_alive[1] && !beats_above_right;
    for (int i = 1; i < ROW_LENGTH - 2; i++) begin
      line_value[i] <= line_value[i + 1];
      line_alive[i] <= line_alive[i + 1];
    end
    line_value[ROW_LENGTH - 2] <= line_value[ROW_LENGTH - 1];
    line_alive[ROW_LENGTH - 2] <= line_alive[ROW_LENGTH - 1] && !beats_previous;
    line_value[ROW_LENGTH - 1] <= cell_value;
    line_alive[ROW_LENGTH - 1] <= cell_alive;
  end

  // (c-1, b-1) has seen its last neighbour
  logic       decided;
  logic [7:0] peak_theta;
  logic [6:0] peak_bin;

  assign decided = cell_valid && left_alive && !beats_left
                && cell_column >= 6'd4 && cell_row >= 7'd2;
  assign peak_theta = 8'(part_id) * 8'd45 + 8'(cell_column) - 8'd4;
  assign peak_bin = cell_row - 7'd39;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      peak_valid <= decided;
      done <= cell_valid && cell_column == 6'd48 && cell_row == 7'd75;
    end
  end

  always_ff @(posedge clk) begin
    if (decided)
      peak_data <= {peak_theta, peak_bin, left_value};
  end

  assign busy = cell_valid | peak_valid | done;

endmodule
