module phase_loop #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        segment_end,
  input  wire        segment_first,
  input  wire        loop_enable,
  input  wire [3:0]  kp_shift,
  input  wire [3:0]  ki_shift,
  input  wire [32:0] dump_bus,
  input  wire [32:0] peak_bus,
  input  wire [24:0] threshold,
  input  wire        pixel_start,
  input  wire        phase_write,
  input  wire [15:0] phase_wdata,
  output reg  [16:0] phase_launch,
  output reg  [23:0] frequency,
  output reg         track_ok,
  output reg  [1:0]  track_part,
  output reg  [4:0]  track_lag,
  output reg  [31:0] peak
);

  // One vectoring iteration, {x, y, z}. |y| after iteration i is below
  // 1.65 x 4 x 46341 x sin(atan(2^-i)), so y is kept in y_bits only, which
  // shortens the carry chains. x needs all 20 bits.
  function [55:0] vector_step;
    input signed [19:0] x;
    input signed [19:0] y;
    input        [15:0] z;
    input        [3:0]  shift;
    input        [15:0] angle;
    input        [4:0]  y_bits;
    reg   signed [19:0] y_next;
    begin
      if (y[19]) begin
        y_next      = y + (x >>> shift);
        vector_step = {x - (y >>> shift), (y_next <<< (5'd20 - y_bits)) >>> (5'd20 - y_bits), z - angle};
      end else begin
        y_next      = y - (x >>> shift);
        vector_step = {x + (y >>> shift), (y_next <<< (5'd20 - y_bits)) >>> (5'd20 - y_bits), z + angle};
      end
    end
  endfunction

  // a + b + c + d + e + f + g for bits e to g, in two carry-save levels and
  // one adder
  function [19:0] carry_save_add;
    input [19:0] a;
    input [19:0] b;
    input [19:0] c;
    input [19:0] d;
    input        e;
    input        f;
    input        g;
    reg   [19:0] sum;
    reg   [19:0] carry;
    reg   [19:0] majority;
    begin
      sum      = a ^ b ^ c;
      majority = (a & b) | (a & c) | (b & c);
      carry    = {majority[18:0], e};

      majority = (sum & carry) | (sum & d) | (carry & d);
      sum      = sum ^ carry ^ d;
      carry    = {majority[18:0], f};

      carry_save_add = sum + carry + g;
    end
  endfunction

  // Both iterations of a stage, {x, y, z}, for stages that run two. The
  // second iteration is formed for either sign of the first y, straight from
  // the registered x and y, and that sign picks one at the end. y_bits is
  // that of the second iteration and must not exceed 19 - shift.
  function [55:0] vector_pair;
    input signed [19:0] x;
    input signed [19:0] y;
    input        [15:0] z;
    input        [3:0]  shift;
    input        [15:0] angle_first;
    input        [15:0] angle_second;
    input        [4:0]  y_bits;
    reg          [4:0]  next;
    reg          [4:0]  width;
    reg                 negative;
    reg                 positive;
    reg   signed [19:0] x_shifted;
    reg   signed [19:0] y_shifted;
    reg          [19:0] x_term;
    reg          [19:0] y_term;
    reg          [19:0] y_first;
    reg          [19:0] low_mask;
    reg          [19:0] y_mask;
    reg                 x_carry;
    reg                 y_carry;
    reg          [19:0] x_upper;
    reg          [19:0] x_term_upper;
    reg          [19:0] y_upper;
    reg          [19:0] y_term_upper;
    reg                 sign_sum;
    reg          [19:0] y_upper_down;
    reg          [19:0] y_upper_up;
    reg   signed [19:0] y_down;
    reg   signed [19:0] y_up;
    reg          [55:0] down;
    reg          [55:0] up;
    begin
      next     = shift + 4'd1;
      width    = y_bits - next;
      negative = y[19];
      positive = ~y[19];

      // first iteration as x + x_term + negative and y + y_term + positive
      x_shifted = x >>> shift;
      y_shifted = y >>> shift;
      x_term    = y_shifted ^ {20{negative}};
      y_term    = x_shifted ^ {20{positive}};
      y_first   = y + y_term + positive;

      // carries into bit next of both sums
      low_mask = ~(20'hfffff << next);
      x_carry  = ((x & low_mask) + (x_term & low_mask) + negative) >> next;
      y_carry  = ((y & low_mask) + (y_term & low_mask) + positive) >> next;

      // x1 >>> next is x_upper + x_term_upper + x_carry in the bits y keeps
      x_upper      = x >> next;
      x_term_upper = x_term >> next;

      // y1 >>> next is y_upper + y_term_upper + y_carry with the sign of y1
      // in place of bit width and up. Bit width of that sum is the carry into
      // the sign bit of y1, which equals sign_sum ^ sign, so for either sign
      // the correction depends on sign_sum alone and fills the top of y_upper.
      y_mask       = ~(20'hfffff << y_bits);
      y_upper      = (y & y_mask) >> next;
      y_term_upper = (y_term & y_mask) >> next;
      sign_sum     = y[y_bits] ^ y_term[y_bits];
      y_upper_down = y_upper | (20'hfffff << (width + 5'd1)) | ({19'd0, sign_sum} << width);
      y_upper_up   = y_upper | ({20{sign_sum}} << width);

      // second iteration, y1 negative
      y_down = carry_save_add(y, y_term, x_upper, x_term_upper, positive, x_carry, 1'b0);
      down   = {carry_save_add(x, x_term, ~y_upper_down, ~y_term_upper, negative, ~y_carry, 1'b1),
                (y_down <<< next) >>> next,
                z + (negative ? 16'd0 - angle_first - angle_second : angle_first - angle_second)};

      // second iteration, y1 positive or zero
      y_up = carry_save_add(y, y_term, ~x_upper, ~x_term_upper, positive, ~x_carry, 1'b1);
      up   = {carry_save_add(x, x_term, y_upper_up, y_term_upper, negative, y_carry, 1'b0),
              (y_up <<< next) >>> next,
              z + (negative ? angle_second - angle_first : angle_first + angle_second)};

      // The select is and-or rather than a mux, because yosys share and
      // opt_share can fold a mux over two adders into one adder behind a
      // mux, which puts the sign back in front of the carry chain.
      vector_pair = ({56{y_first[y_bits]}} & down) | ({56{~y_first[y_bits]}} & up);
    end
  endfunction

  reg [15:0] offset;
  reg        offset_valid;

  // The partitions latch the phase launched before the dump, so z starts
  // from minus that phase and minus the pixel offset. The last z is then
  // the error less the offset.
  reg [15:0] z_base;
  reg [3:0]  countdown;
  reg        update_enable;

  always @(posedge clk) begin
    if (segment_end)
      z_base <= 16'd0 - phase_launch[15:0] - offset;
  end

  // the new phase is launched 15 cycles after the dump
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown     <= 4'd0;
      update_enable <= 1'b0;
    end else if (segment_end) begin
      countdown     <= 4'd15;
      update_enable <= loop_enable;
    end else if (countdown != 4'd0) begin
      countdown <= countdown - 4'd1;
    end
  end

  // dump receive
  reg        dump_valid;
  reg [31:0] dump_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dump_valid <= 1'b0;
    else
      dump_valid <= dump_bus[32];
  end

  always @(posedge clk) begin
    dump_word <= dump_bus[31:0];
  end

  // stage 1: fold and iteration 0
  wire        fold   = dump_word[15];
  wire [16:0] fold_i = fold ? 17'd0 - {dump_word[15], dump_word[15:0]} : {dump_word[15], dump_word[15:0]};
  wire [16:0] fold_q = fold ? 17'd0 - {dump_word[31], dump_word[31:16]} : {dump_word[31], dump_word[31:16]};
  wire [55:0] step0  = vector_step({fold_i[16], fold_i, 2'b00}, {fold_q[16], fold_q, 2'b00}, z_base ^ {fold, 15'd0}, 4'd0, 16'd8192, 5'd19);

  // stage 2: iterations 1 and 2
  reg  [55:0] stage1;
  wire [55:0] step2 = vector_pair(stage1[55:36], stage1[35:16], stage1[15:0], 4'd1, 16'd4836, 16'd2555, 5'd18);

  // stage 3: iterations 3 and 4
  reg  [55:0] stage2;
  wire [55:0] step4 = vector_pair(stage2[55:36], stage2[35:16], stage2[15:0], 4'd3, 16'd1297, 16'd651, 5'd16);

  // stage 4: iterations 5 and 6
  reg  [55:0] stage3;
  wire [55:0] step6 = vector_pair(stage3[55:36], stage3[35:16], stage3[15:0], 4'd5, 16'd326, 16'd163, 5'd14);

  // Stage 5: iterations 7 and 8, of which only z is kept. The four sums
  // of the last two angles are formed at once and picked by the late
  // direction bits.
  reg  [55:0] stage4;
  wire [55:0] step7 = vector_step(stage4[55:36], stage4[35:16], stage4[15:0], 4'd7, 16'd81, 5'd13);

  wire [1:0] down = {stage4[35], step7[35]};
  reg [15:0] step8;

  always @(*) begin
    case (down)
      2'b00: step8 = stage4[15:0] + 16'd122;
      2'b01: step8 = stage4[15:0] + 16'd40;
      2'b10: step8 = stage4[15:0] - 16'd40;
      default: step8 = stage4[15:0] - 16'd122;
    endcase
  end

  reg [15:0] stage5;
  reg [15:0] error;
  reg [4:0]  tracked;

  // the offset segment and untracked segments feed an error of 0
  always @(posedge clk) begin
    stage1 <= step0;
    stage2 <= step2;
    stage3 <= step4;
    stage4 <= step6;
    stage5 <= step8;
    error  <= (tracked[3] & offset_valid) ? step8 : 16'd0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tracked <= 5'd0;
    else
      tracked <= {tracked[3:0], dump_valid};
  end

  // error, offset and loop filter
  wire               update        = update_enable & (countdown == 4'd1);
  wire               first_track   = tracked[4] & ~offset_valid;
  wire signed [23:0] error_scaled  = {error, 8'd0};
  wire signed [23:0] integral_step = error_scaled >>> ki_shift;
  wire signed [15:0] error_signed  = error;
  wire signed [15:0] direct_step   = error_signed >>> kp_shift;
  wire        [23:0] frequency_new = frequency + integral_step;

  // the new phase is summed in one carry-save tree, without waiting for
  // the new integrator
  wire [23:0] phase_sum = {phase_launch[15:0], 8'd0} + frequency + integral_step + {direct_step, 8'd0};
  wire [15:0] phase_new = phase_sum[23:8];

  // a PHASE write wins over an update in the same cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_launch <= 17'd0;
      frequency    <= 24'd0;
      offset       <= 16'd0;
      offset_valid <= 1'b0;
    end else begin
      phase_launch[16] <= phase_write | update;
      if (phase_write) begin
        phase_launch[15:0] <= phase_wdata;
        frequency          <= 24'd0;
        offset             <= 16'd0;
        offset_valid       <= 1'b0;
      end else if (update) begin
        phase_launch[15:0] <= phase_new;
        frequency          <= frequency_new;
        if (first_track) begin
          offset       <= stage5;
          offset_valid <= 1'b1;
        end
      end
      if (segment_end & segment_first) begin
        offset       <= 16'd0;
        offset_valid <= 1'b0;
      end
      if (start) begin
        frequency    <= 24'd0;
        offset       <= 16'd0;
        offset_valid <= 1'b0;
      end
    end
  end

  // peak receive and threshold compare
  reg        peak_valid;
  reg [31:0] peak_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peak_valid <= 1'b0;
    else
      peak_valid <= peak_bus[32];
  end

  always @(posedge clk) begin
    peak_word <= peak_bus[31:0];
  end

  localparam [6:0] LAG_COUNT = LAGS;

  wire [6:0] peak_global = {5'd0, peak_word[31:30]} * LAG_COUNT + {2'd0, peak_word[29:25]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_ok   <= 1'b0;
      track_part <= 2'd0;
      track_lag  <= 5'd0;
      peak       <= 32'd0;
    end else if (peak_valid) begin
      track_ok   <= peak_word[24:0] >= threshold;
      track_part <= peak_word[31:30];
      track_lag  <= peak_word[29:25];
      peak       <= {peak_global, peak_word[24:0]};
    end else if (pixel_start) begin
      track_ok <= 1'b0;
    end
  end

endmodule
