module rotator #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        seg_write,
  input  wire        seg_first,
  input  wire        seg_last,
  input  wire [3:0]  seg_pixel,
  input  wire        seg_bank,
  input  wire [15:0] seg_phase,
  input  wire [31:0] bank_word,
  output wire [4:0]  bank_lag,
  output wire        look_valid,
  output wire        look_first,
  output wire [3:0]  look_pixel,
  output wire        look_bank,
  output wire [4:0]  look_lag,
  output wire        out_valid,
  output wire        out_first,
  output wire        out_last,
  output wire [3:0]  out_pixel,
  output wire        out_bank,
  output wire [4:0]  out_lag,
  output wire [17:0] out_i,
  output wire [17:0] out_q
);

  function [15:0] atan_step;
    input [3:0] step;
    begin
      case (step)
        4'd0: atan_step = 16'd8192;
        4'd1: atan_step = 16'd4836;
        4'd2: atan_step = 16'd2555;
        4'd3: atan_step = 16'd1297;
        4'd4: atan_step = 16'd651;
        4'd5: atan_step = 16'd326;
        4'd6: atan_step = 16'd163;
        4'd7: atan_step = 16'd81;
        4'd8: atan_step = 16'd41;
        4'd9: atan_step = 16'd20;
        4'd10: atan_step = 16'd10;
        default: atan_step = 16'd5;
      endcase
    end
  endfunction

  function [20:0] add_or_sub;
    input [20:0] base;
    input [20:0] delta;
    input        subtract;
    reg   [21:0] total;
    begin
      total      = {base, 1'b1} + {delta ^ {21{subtract}}, subtract};
      add_or_sub = total[21:1];
    end
  endfunction

  // a lag enters on every second cycle (a load cycle)
  localparam [5:0] LAST_FEED = 2 * LAGS[5:0] - 6'd2;

  reg       feed_busy;
  reg [5:0] feed_count;
  reg       load_cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_busy  <= 1'b0;
      feed_count <= 6'd0;
      load_cycle <= 1'b0;
    end else if (start) begin
      feed_busy  <= seg_write;
      feed_count <= 6'd0;
      load_cycle <= 1'b1;
    end else begin
      load_cycle <= ~load_cycle;
      if (feed_busy) begin
        feed_busy  <= feed_count != LAST_FEED;
        feed_count <= feed_count + 6'd1;
      end
    end
  end

  assign bank_lag = feed_count[5:1];

  // quadrant and residual of the segment phase
  wire [1:0]  quadrant = seg_phase[15:14] + {1'b0, seg_phase[13]};
  wire [15:0] residual = {{2{seg_phase[13]}}, seg_phase[13:0]};

  // compute two direction bits on each of the first six load cycles, so they change
  // just after the previous segment's last lag has used them
  reg  [15:0] angle;
  reg  [11:0] direction;
  wire        angle_step    = feed_busy & load_cycle & (feed_count <= 6'd10);
  wire [15:0] atan_even     = atan_step({feed_count[3:1], 1'b0});
  wire [15:0] atan_odd      = atan_step({feed_count[3:1], 1'b1});
  wire        positive_even = ~angle[15];
  wire [15:0] angle_mid     = positive_even ? angle - atan_even : angle + atan_even;
  wire        positive_odd  = ~angle_mid[15];
  wire [15:0] angle_next    = positive_odd ? angle_mid - atan_odd : angle_mid + atan_odd;

  always @(posedge clk) begin
    if (start)
      angle <= 16'd0 - residual;
    else if (angle_step)
      angle <= angle_next;
  end

  integer pair;

  always @(posedge clk) begin
    for (pair = 0; pair < 6; pair = pair + 1)
      if (angle_step && feed_count[3:1] == pair)
        direction[2 * pair +: 2] <= {positive_odd, positive_even};
  end

  // quadrant pre-rotation, then times four
  wire [16:0] word_i   = {bank_word[15], bank_word[15:0]};
  wire [16:0] word_q   = {bank_word[31], bank_word[31:16]};
  wire [16:0] pick_x   = quadrant[0] ? word_q : word_i;
  wire [16:0] pick_y   = quadrant[0] ? word_i : word_q;
  wire [16:0] turned_x = quadrant[1] ? 17'd0 - pick_x : pick_x;
  wire [16:0] turned_y = (quadrant[0] ^ quadrant[1]) ? 17'd0 - pick_y : pick_y;

  // Stage k holds a lag for two cycles. It does iteration 2k in place 2k + 1 cycles after the
  // lag entered and iteration 2k + 1 into stage k + 1 a cycle later. Each stage is timed from
  // the entry of its own lag, because a dump an odd number of cycles after the last one moves
  // the load cycles while the previous segment's last lags are still in the stages.
  wire        lag_enter = load_cycle & feed_busy;
  reg  [12:0] entered;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entered <= 13'd0;
    else
      entered <= {entered[11:0], lag_enter};
  end

  wire [21*7-1:0] stage_x;
  wire [21*7-1:0] stage_y;
  wire [21*6-1:0] step_x;
  wire [21*6-1:0] step_y;

  reg [20:0] first_x;
  reg [20:0] first_y;

  always @(posedge clk) begin
    if (load_cycle) begin
      first_x <= {{2{turned_x[16]}}, turned_x, 2'b00};
      first_y <= {{2{turned_y[16]}}, turned_y, 2'b00};
    end else begin
      first_x <= step_x[20:0];
      first_y <= step_y[20:0];
    end
  end

  assign stage_x[20:0] = first_x;
  assign stage_y[20:0] = first_y;

  genvar k;
  generate
    for (k = 0; k < 6; k = k + 1) begin : g_stage
      wire signed [20:0] x         = stage_x[21 * k +: 21];
      wire signed [20:0] y         = stage_y[21 * k +: 21];
      wire               pass      = entered[2 * k + 1];
      wire               positive  = pass ? direction[2 * k + 1] : direction[2 * k];
      wire        [20:0] x_shifted = pass ? x >>> (2 * k + 1) : x >>> (2 * k);
      wire        [20:0] y_shifted = pass ? y >>> (2 * k + 1) : y >>> (2 * k);

      assign step_x[21 * k +: 21] = add_or_sub(x, y_shifted, positive);
      assign step_y[21 * k +: 21] = add_or_sub(y, x_shifted, ~positive);

      reg [20:0] next_x;
      reg [20:0] next_y;

      if (k < 5) begin : g_hold
        always @(posedge clk) begin
          if (pass) begin
            next_x <= step_x[21 * k +: 21];
            next_y <= step_y[21 * k +: 21];
          end else begin
            next_x <= step_x[21 * (k + 1) +: 21];
            next_y <= step_y[21 * (k + 1) +: 21];
          end
        end
      end else begin : g_last
        always @(posedge clk) begin
          next_x <= step_x[21 * k +: 21];
          next_y <= step_y[21 * k +: 21];
        end
      end

      assign stage_x[21 * (k + 1) +: 21] = next_x;
      assign stage_y[21 * (k + 1) +: 21] = next_y;
    end
  endgenerate

  // lag tags move with the data
  wire [11:0] feed_tag = {seg_first, seg_last, seg_pixel, seg_bank, bank_lag};
  reg  [11:0] tag_pipe [0:6];
  integer     t;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (t = 0; t < 7; t = t + 1)
        tag_pipe[t] <= 12'd0;
    end else begin
      if (load_cycle)
        tag_pipe[0] <= feed_tag;
      for (t = 1; t < 7; t = t + 1)
        if (entered[2 * t - 1])
          tag_pipe[t] <= tag_pipe[t - 1];
    end
  end

  // issue the read two load cycles ahead of the result and the write one cycle after it
  wire [11:0] look_tag = tag_pipe[4];
  wire [11:0] out_tag  = tag_pipe[6];

  assign look_valid = entered[9];
  assign look_first = look_tag[11];
  assign look_pixel = look_tag[9:6];
  assign look_bank  = look_tag[5];
  assign look_lag   = look_tag[4:0];

  assign out_valid = entered[12];
  assign out_first = out_tag[11];
  assign out_last  = out_tag[10];
  assign out_pixel = out_tag[9:6];
  assign out_bank  = out_tag[5];
  assign out_lag   = out_tag[4:0];

  assign out_i = stage_x[21 * 6 + 2 +: 18];
  assign out_q = stage_y[21 * 6 + 2 +: 18];

endmodule
