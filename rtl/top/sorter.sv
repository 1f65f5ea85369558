module sorter #(
  parameter bit GATED_ENTRIES = 1'b1
) (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             test_enable,
  input  logic             rst_n,
  input  logic [3:0]       pk_valid,
  input  logic [3:0][42:0] pk_data,
  input  logic [3:0]       pk_done,
  output logic [3:0]       pk_credit,
  output logic             clock_enable,
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,
  input  logic             beat_ready
);

  localparam int ENTRIES = 12;

  // peak FIFOs, one slot per credit
  logic [3:0]       fifo_not_empty;
  logic [3:0][43:0] fifo_head;
  logic [3:0]       fifo_pop;

  for (genvar p = 0; p < 4; p++) begin : g_stream
    stream_fifo #(
      .WIDTH         (44),
      .DEPTH         (8),
      .GATED_ENTRIES (GATED_ENTRIES)
    ) u_fifo (
      .clk         (clk),
      .free_clk    (free_clk),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .push        (pk_valid[p] || pk_done[p]),
      .push_data   ({pk_done[p], pk_data[p]}),
      .pop         (fifo_pop[p]),
      .head_data   (fifo_head[p]),
      .not_empty   (fifo_not_empty[p])
    );
  end

  // credits owed to each partition, eight initial ones after reset
  logic [3:0][3:0] credits_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_owed <= {4{4'd8}};
      pk_credit <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        credits_owed[p] <= credits_owed[p] + {3'd0, fifo_pop[p]} - {3'd0, credits_owed[p] != 4'd0};
        pk_credit[p] <= credits_owed[p] != 4'd0;
      end
    end
  end

  // round-robin pick, a stream stops at its done marker
  logic [3:0] stream_done;
  logic [1:0] next_stream;
  logic [3:0] eligible;
  logic       any_eligible;
  logic [1:0] chosen;
  logic       emitting;
  logic       candidate_valid;
  logic       insert_valid;
  logic       pick;

  assign eligible = fifo_not_empty & ~stream_done;

  always_comb begin
    any_eligible = 1'b0;
    chosen = next_stream;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[2'(next_stream + 2'(i))]) begin
        any_eligible = 1'b1;
        chosen = 2'(next_stream + 2'(i));
      end
    end
  end

  assign pick = !emitting && !candidate_valid && !insert_valid && any_eligible;

  always_comb begin
    fifo_pop = '0;
    fifo_pop[chosen] = pick;
  end

  logic [43:0] picked;

  assign picked = fifo_head[chosen];

  // candidate, compare and insert take one cycle each
  logic [42:0] candidate;
  logic [42:0] inserted;
  logic [ENTRIES-1:0] better;

  logic [ENTRIES-1:0]       list_valid;
  logic [ENTRIES-1:0][42:0] list_entry;

  function automatic logic [42:0] rank_key(input logic [42:0] peak);
    return {peak[27:0], ~peak[42:35], ~{~peak[34], peak[33:28]}};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_stream <= '0;
      stream_done <= '0;
      candidate_valid <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      candidate_valid <= pick && !picked[43];
      insert_valid <= candidate_valid;
      if (pick) begin
        next_stream <= chosen + 2'd1;
        if (picked[43]) begin
          stream_done[chosen] <= 1'b1;
        end
      end
      if (beat_valid && beat_ready && beat_last) begin
        stream_done <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      candidate <= picked[42:0];
    end
    if (candidate_valid) begin
      inserted <= candidate;
      for (int i = 0; i < ENTRIES; i++) begin
        better[i] <= !list_valid[i] || rank_key(candidate) > rank_key(list_entry[i]);
      end
    end
  end

  // insertion list, strongest first, shifted out after the last done marker
  logic [3:0]         rank;
  logic [11:0]        pattern;
  logic [ENTRIES-1:0] valid_above;

  assign emitting = &stream_done && !candidate_valid && !insert_valid;

  // an insert moves the valid marks down one place, as it moves the entries
  assign valid_above = {list_valid[ENTRIES-2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      rank <= '0;
      pattern <= '0;
    end else if (insert_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (better[i]) begin
          list_valid[i] <= valid_above[i];
        end
      end
    end else if (beat_valid && beat_ready) begin
      list_valid <= {1'b0, list_valid[ENTRIES-1:1]};
      if (beat_last) begin
        rank <= '0;
        pattern <= pattern + 12'd1;
      end else begin
        rank <= rank + 4'd1;
      end
    end
  end

  logic [ENTRIES-1:0]       better_above;
  logic [ENTRIES-1:0][42:0] entry_above;
  logic [ENTRIES-1:0][42:0] entry_below;

  assign better_above = {better[ENTRIES-2:0], 1'b0};
  assign entry_above = {list_entry[ENTRIES-2:0], inserted};
  assign entry_below = {43'd0, list_entry[ENTRIES-1:1]};

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (better[i]) begin
          list_entry[i] <= better_above[i] ? entry_above[i] : inserted;
        end
      end
    end else if (beat_valid && beat_ready) begin
      list_entry <= entry_below;
    end
  end

  // band beat
  logic [42:0] head;

  assign head = list_valid[0] ? list_entry[0] : 43'd0;
  assign beat_valid = emitting;
  assign beat_last = rank == 4'd11;
  assign beat_data = {pattern, rank, head[42:35], head[34], head[34:28], list_valid[0], 3'd0, head[27:0]};

  // the clock also runs in reset, because a simulation that starts with rst_n low
  // gives these flops no reset edge and the gate would stay closed
  assign clock_enable = !rst_n || emitting || candidate_valid || insert_valid || any_eligible
                        || (|pk_valid) || (|pk_done) || (|credits_owed) || (|pk_credit);

endmodule
