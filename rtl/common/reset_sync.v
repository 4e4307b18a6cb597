module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // pass the reset straight through in test mode, so scan shift never resets the domain
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
