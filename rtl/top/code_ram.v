module code_ram (
  input  wire        clk,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  input  wire [63:0] mask,
  output wire [63:0] rdata
);

  // A_REN is tied high, so a write is a write-through. The caller never
  // uses the read data of a bank that can be written.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (chip_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
