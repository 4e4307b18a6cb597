module adc_frontend (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        adc_sync,
  input  wire [63:0] adc_data,
  output reg         sync_seen,
  output reg  [35:0] samples
);

  // capture
  reg [63:0] adc_word;

  always @(posedge clk) begin
    adc_word <= adc_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sync_seen <= 1'b0;
    else
      sync_seen <= adc_sync;
  end

  // mixing by fs/4 is a sign and I/Q swap
  wire [8:0] x0 = {adc_word[7], adc_word[7:0]};
  wire [8:0] x1 = {adc_word[15], adc_word[15:8]};
  wire [8:0] x2 = {adc_word[23], adc_word[23:16]};
  wire [8:0] x3 = {adc_word[31], adc_word[31:24]};
  wire [8:0] x4 = {adc_word[39], adc_word[39:32]};
  wire [8:0] x5 = {adc_word[47], adc_word[47:40]};
  wire [8:0] x6 = {adc_word[55], adc_word[55:48]};
  wire [8:0] x7 = {adc_word[63], adc_word[63:56]};

  reg [35:0] chips;

  always @(posedge clk) begin
    chips[8:0]   <= x0 - x2;
    chips[17:9]  <= x3 - x1;
    chips[26:18] <= x4 - x6;
    chips[35:27] <= x7 - x5;
    samples      <= chips;
  end

endmodule
