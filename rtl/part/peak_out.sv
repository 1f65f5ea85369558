module peak_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        peak_valid,
  input  logic [42:0] peak_data,
  input  logic        sweep_done,
  output logic        space_ok,
  output logic        pattern_done,

  output logic        pk_valid,
  output logic [42:0] pk_data,
  output logic        pk_done,
  input  logic        pk_credit,

  input  logic        test_enable,
  input  logic        check_enable
);

  localparam int DEPTH = 4;

  // a pair of sweep reads can leave up to seven peaks in flight, plus one cycle of lag
  localparam logic [4:0] RESERVE = 5'd9;

  logic pk_credit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pk_credit_q <= 1'b0;
    else
      pk_credit_q <= pk_credit;
  end

  // peak storage, the top bit marks the done beat
  logic [DEPTH-1:0][43:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             occupancy;
  logic [3:0]             credits;
  logic                   done_pending;
  logic                   push_done;
  logic                   push;
  logic                   pop;

  assign push_done = done_pending && !peak_valid && occupancy != 3'(DEPTH);
  assign push = peak_valid || push_done;
  assign pop = occupancy != 3'd0 && credits != 4'd0;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[k] <= peak_valid ? {1'b0, peak_data} : {1'b1, 43'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
      credits <= 4'd0;
      done_pending <= 1'b0;
      pattern_done <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      occupancy <= occupancy + {2'd0, push} - {2'd0, pop};
      credits <= credits + {3'd0, pk_credit_q} - {3'd0, pop};
      if (sweep_done)
        done_pending <= 1'b1;
      else if (push_done)
        done_pending <= 1'b0;
      pattern_done <= push_done;
    end
  end

  // output registers
  // The entry at the read pointer, by a continuous assignment: Icarus
  // Verilog cannot index the entries, written by one process each, with a
  // variable inside a process.
  logic [43:0] head;
  assign head = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_done <= 1'b0;
    end else begin
      pk_valid <= pop && !head[43];
      pk_done <= pop && head[43];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      pk_data <= head[42:0];
  end

  logic [4:0] space;
  assign space = 5'(DEPTH) - {2'd0, occupancy} + {1'b0, credits};
  assign space_ok = space >= RESERVE;

  assert property (@(posedge clk) !check_enable || !push || occupancy != 3'(DEPTH) || pop)
    else $error("peak_out: peak arrived with the storage full");

endmodule
