module stream_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit GATED_ENTRIES = 1'b1
) (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             test_enable,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             not_empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  // entry gates take the free clock, because clk can itself be gated and a second
  // gate in series would lengthen the branch
  if (GATED_ENTRIES) begin : g_gated
    logic [DEPTH-1:0][WIDTH-1:0] entries;

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] entry;

      clock_gate u_gate (
        .clk         (free_clk),
        .enable      (push && write_pointer == POINTER_BITS'(k)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign entries[k] = entry;
    end

    assign head_data = entries[read_pointer];
  end else begin : g_multiplexed
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge clk) begin
      if (push) begin
        storage[write_pointer] <= push_data;
      end
    end

    assign head_data = storage[read_pointer];
  end

  assign not_empty = fill != '0;

  // checks also read the reset level, because a run that starts with the reset already
  // low gives the flops no reset edge before the first clock
  logic running;
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;
  end

  assign checking = running && rst_n;

  overflow : assert property (@(posedge clk) !checking || !(push && !pop && fill == DEPTH[POINTER_BITS:0]));
  underflow : assert property (@(posedge clk) !checking || !(pop && fill == '0));

endmodule
