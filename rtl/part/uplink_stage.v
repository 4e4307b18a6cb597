module uplink_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  index,
  input  wire [32:0] dump_in,
  input  wire [32:0] peak_in,
  input  wire [48:0] rd_in,
  output wire [32:0] dump_out,
  output reg  [32:0] peak_out,
  output wire [48:0] rd_out,
  input  wire        dump,
  input  wire        track_valid,
  input  wire [1:0]  track_part,
  input  wire [31:0] track_word,
  input  wire        peak_ready,
  input  wire [4:0]  peak_lag,
  input  wire [24:0] peak_magnitude,
  input  wire        answer_valid,
  input  wire [47:0] answer
);

  // entry registers
  reg [32:0] dump_q;
  reg [32:0] peak_q;
  reg [48:0] rd_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_q <= 33'd0;
      peak_q <= 33'd0;
      rd_q   <= 49'd0;
    end else begin
      dump_q <= dump_in;
      peak_q <= peak_in;
      rd_q   <= rd_in;
    end
  end

  // tracking partial
  wire        send_now = dump & track_valid & (track_part == index);
  reg  [2:0]  send_d;
  reg         send_own;
  reg         dump_own_valid;
  reg  [31:0] dump_own_word;

  always @(*) begin
    case (index)
      2'd0: send_own = send_d[2];
      2'd1: send_own = send_d[1];
      2'd2: send_own = send_d[0];
      default: send_own = send_now;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_d         <= 3'd0;
      dump_own_valid <= 1'b0;
    end else begin
      send_d         <= {send_d[1:0], send_now};
      dump_own_valid <= send_own;
    end
  end

  always @(posedge clk) begin
    if (dump)
      dump_own_word <= track_word;
  end

  assign dump_out = dump_own_valid ? {1'b1, dump_own_word} : dump_q;

  // peak, two cycles a hop, so the own peak waits 2 x (3 - p) cycles to meet the one from the north
  reg [5:0] ready_d;
  reg       peak_own;

  always @(*) begin
    case (index)
      2'd0: peak_own = ready_d[5];
      2'd1: peak_own = ready_d[3];
      2'd2: peak_own = ready_d[1];
      default: peak_own = peak_ready;
    endcase
  end

  wire own_wins = peak_own & (~peak_q[32] | (peak_magnitude >= peak_q[24:0]));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_d  <= 6'd0;
      peak_out <= 33'd0;
    end else begin
      ready_d  <= {ready_d[4:0], peak_ready};
      peak_out <= own_wins ? {1'b1, index, peak_lag, peak_magnitude} : peak_q;
    end
  end

  // readout
  reg        rd_own_valid;
  reg [47:0] rd_own_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_own_valid <= 1'b0;
    else
      rd_own_valid <= answer_valid;
  end

  always @(posedge clk) begin
    rd_own_word <= answer;
  end

  assign rd_out = rd_own_valid ? {1'b1, rd_own_word} : rd_q;

endmodule
