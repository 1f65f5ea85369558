module bank_write_checker (
  input logic        clk,
  input logic        write_enable,
  input logic [31:0] write_mask,
  input logic [31:0] write_data
);

  // a vote writes one count under its half mask, a clear writes the whole word with zeros
  always @(posedge clk)
    if (write_enable)
      assert (write_mask == 32'h0000_FFFF || write_mask == 32'hFFFF_0000 || (write_mask == 32'hFFFF_FFFF && write_data == 32'h0))
        else $error("%m: port A writes %h under mask %h", write_data, write_mask);

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist bank_write_checker u_bank_write_checker (
  .clk          (A_CLK),
  .write_enable (A_MEN && A_WEN),
  .write_mask   (A_BM),
  .write_data   (A_DIN)
);
