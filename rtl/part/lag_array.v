module lag_array #(
  parameter LAGS = 24
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               test_mode,
  input  wire [39:0]        own_sums,
  input  wire [1:0]         own_code,
  input  wire               seg_start,
  input  wire               dump,
  output wire [LAGS*32-1:0] acc
);

  // segment window
  reg seg_open;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seg_open <= 1'b0;
    else if (seg_start)
      seg_open <= 1'b1;
    else if (dump)
      seg_open <= 1'b0;
  end

  wire acc_clk;

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (seg_start | (seg_open & ~dump)),
    .test_enable (test_mode),
    .gated_clk   (acc_clk)
  );

  // code history, newest chip in bit 0
  reg  [LAGS-2:0] history;
  wire [LAGS:0]   chips = {history, own_code[0], own_code[1]};

  always @(posedge clk) begin
    history <= {history[LAGS-4:0], own_code[0], own_code[1]};
  end

  // shared sums of the chip pair
  wire [9:0] sum_i  = own_sums[9:0];
  wire [9:0] diff_i = own_sums[19:10];
  wire [9:0] sum_q  = own_sums[29:20];
  wire [9:0] diff_q = own_sums[39:30];

  // lag l takes chip n - l for chip A and n + 1 - l for chip B
  genvar lag;
  generate
    for (lag = 0; lag < LAGS; lag = lag + 1) begin : g_lag
      lag_cell u_cell (
        .clk     (acc_clk),
        .restart (seg_start),
        .code_a  (chips[lag + 1]),
        .code_b  (chips[lag]),
        .sum_i   (sum_i),
        .diff_i  (diff_i),
        .sum_q   (sum_q),
        .diff_q  (diff_q),
        .acc_i   (acc[32 * lag +: 16]),
        .acc_q   (acc[32 * lag + 16 +: 16])
      );
    end
  endgenerate

endmodule
