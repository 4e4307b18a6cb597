module profile_ram (
  input  wire        clk,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  addr,
  input  wire [47:0] wdata,
  output wire [47:0] rdata
);

  // tie read enable high, so no gate sits between the caller's registers and the macro pins.
  // a write is then a write-through, whose read data the caller never uses.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (chip_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

endmodule
