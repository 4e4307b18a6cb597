module dump_bank #(
  parameter LAGS = 24
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               test_mode,
  input  wire               load,
  input  wire [LAGS*32-1:0] acc,
  input  wire               dump_write,
  input  wire               dump_first,
  input  wire               dump_last,
  input  wire [3:0]         dump_pixel,
  input  wire               dump_bank,
  input  wire [15:0]        phase,
  input  wire [4:0]         track_lag,
  input  wire [4:0]         read_lag,
  output wire [31:0]        track_word,
  output wire [31:0]        read_word,
  output reg                dump_pulse,
  output reg                seg_write,
  output reg                seg_first,
  output reg                seg_last,
  output reg  [3:0]         seg_pixel,
  output reg                seg_bank,
  output reg  [15:0]        seg_phase
);

  wire bank_clk;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  // completed accumulators
  reg [LAGS*32-1:0] bank;

  always @(posedge bank_clk) begin
    bank      <= acc;
    seg_phase <= phase;
  end

  // segment flags
  always @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_write <= 1'b0;
      seg_first <= 1'b0;
      seg_last  <= 1'b0;
      seg_pixel <= 4'd0;
      seg_bank  <= 1'b0;
    end else begin
      seg_write <= dump_write;
      seg_first <= dump_first;
      seg_last  <= dump_last;
      seg_pixel <= dump_pixel;
      seg_bank  <= dump_bank;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dump_pulse <= 1'b0;
    else
      dump_pulse <= load;
  end

  // take the tracking lag from the accumulators, because partition 3 sends it on the dump edge itself
  assign track_word = acc[{track_lag, 5'd0} +: 32];
  assign read_word  = bank[{read_lag, 5'd0} +: 32];

endmodule
