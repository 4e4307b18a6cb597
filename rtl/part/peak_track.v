module peak_track #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        word_last,
  input  wire [4:0]  word_lag,
  input  wire [47:0] word,
  output reg         ready,
  output reg  [4:0]  peak_lag,
  output reg  [24:0] peak_magnitude
);

  localparam [5:0] LAG_COUNT = LAGS[5:0];

  // magnitude
  wire [23:0] abs_i = word[23] ? 24'd0 - word[23:0] : word[23:0];
  wire [23:0] abs_q = word[47] ? 24'd0 - word[47:24] : word[47:24];

  reg        magnitude_valid;
  reg [4:0]  magnitude_lag;
  reg [24:0] magnitude;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_lag   <= 5'd0;
    end else begin
      magnitude_valid <= word_last;
      magnitude_lag   <= word_lag;
    end
  end

  always @(posedge clk) begin
    magnitude <= {1'b0, abs_i} + {1'b0, abs_q};
  end

  // running maximum, the lowest lag on ties
  reg  [24:0] best_magnitude;
  reg  [4:0]  best_lag;
  wire        better = (magnitude_lag == 5'd0) | (magnitude > best_magnitude);
  wire        closing = magnitude_valid & ({1'b0, magnitude_lag} == LAG_COUNT - 6'd1);

  always @(posedge clk) begin
    if (magnitude_valid & better) begin
      best_magnitude <= magnitude;
      best_lag       <= magnitude_lag;
    end
  end

  always @(posedge clk) begin
    if (closing) begin
      peak_lag       <= better ? magnitude_lag : best_lag;
      peak_magnitude <= better ? magnitude : best_magnitude;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= closing;
  end

endmodule
