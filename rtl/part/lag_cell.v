module lag_cell (
  input  wire        clk,
  input  wire        restart,
  input  wire        code_a,
  input  wire        code_b,
  input  wire [9:0]  sum_i,
  input  wire [9:0]  diff_i,
  input  wire [9:0]  sum_q,
  input  wire [9:0]  diff_q,
  output reg  [15:0] acc_i,
  output reg  [15:0] acc_q
);

  // add a negative term as its complement with code_a as carry in, so the four terms share one adder
  wire       mixed  = code_a ^ code_b;
  wire [9:0] term_i = (mixed ? diff_i : sum_i) ^ {10{code_a}};
  wire [9:0] term_q = (mixed ? diff_q : sum_q) ^ {10{code_a}};

  wire [15:0] base_i = restart ? 16'd0 : acc_i;
  wire [15:0] base_q = restart ? 16'd0 : acc_q;
  wire [16:0] next_i = {base_i, 1'b1} + {{6{term_i[9]}}, term_i, code_a};
  wire [16:0] next_q = {base_q, 1'b1} + {{6{term_q[9]}}, term_q, code_a};

  always @(posedge clk) begin
    acc_i <= next_i[16:1];
    acc_q <= next_q[16:1];
  end

endmodule
