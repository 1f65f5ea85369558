module grp_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grp_valid,
  input  logic [70:0] grp_data,
  input  logic        grp_last,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [23:0] cfg_data,
  output logic        grp_credit,

  input  logic        clear_done,

  output logic        head_valid,
  output logic        head_config,
  output logic        head_last,
  output logic [70:0] head_data,
  input  logic        head_pop,

  input  logic        test_enable,
  input  logic        check_enable
);

  localparam int DEPTH = 4;

  // pin registers
  logic        grp_valid_q;
  logic [70:0] grp_data_q;
  logic        grp_last_q;
  logic        cfg_valid_q;
  logic [3:0]  cfg_addr_q;
  logic [23:0] cfg_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      grp_valid_q <= grp_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    grp_data_q <= grp_data;
    grp_last_q <= grp_last;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // beat storage
  logic [DEPTH-1:0][70:0] entry_data;
  logic [DEPTH-1:0]       entry_config;
  logic [DEPTH-1:0]       entry_last;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             occupancy;
  logic                   push;

  assign push = grp_valid_q | cfg_valid_q;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_config[k] <= cfg_valid_q;
      entry_last[k] <= grp_last_q & ~cfg_valid_q;
      if (cfg_valid_q)
        entry_data[k] <= {43'd0, cfg_addr_q, cfg_data_q};
      else
        entry_data[k] <= grp_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (head_pop)
        read_pointer <= read_pointer + 2'd1;
      occupancy <= occupancy + {2'd0, push} - {2'd0, head_pop};
    end
  end

  assign head_valid = occupancy != 3'd0;
  assign head_config = entry_config[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_data = entry_data[read_pointer];

  // credit return
  logic       initial_credits_sent;
  logic [2:0] credits_owed;
  logic       credit_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initial_credits_sent <= 1'b0;
      credits_owed <= 3'd0;
      grp_credit <= 1'b0;
    end else begin
      if (clear_done && !initial_credits_sent)
        initial_credits_sent <= 1'b1;
      credits_owed <= credits_owed
                      + ((clear_done && !initial_credits_sent) ? 3'd4 : 3'd0)
                      + {2'd0, head_pop}
                      - {2'd0, credit_out};
      grp_credit <= credit_out;
    end
  end

  assign credit_out = credits_owed != 3'd0;

  // the sender holds at most four credits, so the storage never overflows
  assert property (@(posedge clk) !check_enable || !push || occupancy < 3'(DEPTH))
    else $error("grp_fifo: beat arrived with the storage full");

endmodule
