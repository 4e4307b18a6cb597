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
  wire [55:0] step1 = vector_step(stage1[55:36], stage1[35:16], stage1[15:0], 4'd1, 16'd4836, 5'd19);
  wire [55:0] step2 = vector_step(step1[55:36], step1[35:16], step1[15:0], 4'd2, 16'd2555, 5'd18);

  // stage 3: iterations 3 and 4
  reg  [55:0] stage2;
  wire [55:0] step3 = vector_step(stage2[55:36], stage2[35:16], stage2[15:0], 4'd3, 16'd1297, 5'd17);
  wire [55:0] step4 = vector_step(step3[55:36], step3[35:16], step3[15:0], 4'd4, 16'd651, 5'd16);

  // stage 4: iterations 5 and 6
  reg  [55:0] stage3;
  wire [55:0] step5 = vector_step(stage3[55:36], stage3[35:16], stage3[15:0], 4'd5, 16'd326, 5'd15);
  wire [55:0] step6 = vector_step(step5[55:36], step5[35:16], step5[15:0], 4'd6, 16'd163, 5'd14);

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
