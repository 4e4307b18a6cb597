module sync_bit (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
