module sequencer #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sync_seen,
  input  wire        run,
  input  wire        loop_enable,
  input  wire [7:0]  config_pixel_segments,
  input  wire [6:0]  config_code_segments,
  input  wire [3:0]  config_kp_shift,
  input  wire [3:0]  config_ki_shift,
  input  wire        code_ready,
  input  wire        track_ok,
  input  wire [1:0]  track_part,
  input  wire [4:0]  track_lag,
  input  wire        drain_done,
  input  wire        readout_busy,
  input  wire        dropped_clear,
  output wire        start,
  output reg         running,
  output wire        armed,
  output reg  [6:0]  code_segments,
  output reg  [3:0]  kp_shift,
  output reg  [3:0]  ki_shift,
  output wire        segment_end,
  output wire        segment_first,
  output wire        pixel_start,
  output reg  [17:0] control,
  output wire        drain_start,
  output wire        drain_bank,
  output wire [3:0]  drain_count,
  output wire        banks_closed,
  output wire        sync_error,
  output reg  [31:0] dropped,
  output reg  [31:0] pixels
);

  localparam [3:0] LAST_PIXEL = 256 / LAGS - 1;

  // the first drain request goes out 112 cycles after the last dump of the bank
  localparam SETTLE = 7'd110;

  reg       lead;
  reg [5:0] slot;
  reg [6:0] period_segment;
  reg [7:0] pixel_segments;
  reg       in_segment;
  reg [7:0] segment;
  reg       pixel_write;
  reg       pixel_bank;
  reg [3:0] pixel_index;
  reg       previous_write;

  // run start and sync check
  assign armed = run & ~running;
  assign start = armed & sync_seen & code_ready;

  wire boundary     = running & ~lead & (slot == 6'd0);
  wire last_segment = segment == pixel_segments;
  wire pixel_edge   = boundary & (~in_segment | last_segment);
  wire stop         = pixel_edge & ~run;
  wire sync_expect  = (slot == 6'd63) & (period_segment == code_segments);

  assign sync_error    = running & ~stop & (sync_seen != sync_expect);
  assign segment_end   = boundary & in_segment;
  assign segment_first = segment == 8'd0;
  assign pixel_start   = pixel_edge & run;

  // banks
  reg  [1:0] bank_busy;
  reg  [1:0] bank_closed;
  reg  [3:0] bank0_count;
  reg  [3:0] bank1_count;
  reg  [6:0] bank0_settle;
  reg  [6:0] bank1_settle;
  reg        head;
  reg        delivering;

  wire       complete  = pixel_edge & in_segment & pixel_write;
  wire       bank_full = pixel_index == LAST_PIXEL;
  wire       close     = complete & (bank_full | ~run);
  wire       keep_bank = complete & ~bank_full;
  wire [1:0] bank_free = ~bank_busy | ({head, ~head} & {2{drain_done}});
  wire       new_bank  = ~bank_free[0];
  wire       take_bank = pixel_start & ~keep_bank & (|bank_free);
  wire       drop      = pixel_start & ~keep_bank & ~(|bank_free);

  wire head_settled = head ? bank1_settle == SETTLE : bank0_settle == SETTLE;

  assign drain_start  = ~delivering & ~readout_busy & bank_closed[head] & head_settled;
  assign drain_bank   = head;
  assign drain_count  = head ? bank1_count : bank0_count;
  assign banks_closed = |bank_closed;

  // run, segment and pixel state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      lead           <= 1'b0;
      slot           <= 6'd0;
      period_segment <= 7'd0;
      pixel_segments <= 8'd0;
      code_segments  <= 7'd0;
      kp_shift       <= 4'd0;
      ki_shift       <= 4'd0;
      in_segment     <= 1'b0;
      segment        <= 8'd0;
      pixel_write    <= 1'b0;
      pixel_bank     <= 1'b0;
      pixel_index    <= 4'd0;
      previous_write <= 1'b0;
    end else if (start) begin
      running        <= 1'b1;
      lead           <= 1'b1;
      slot           <= 6'd0;
      period_segment <= 7'd0;
      pixel_segments <= config_pixel_segments;
      code_segments  <= config_code_segments;
      kp_shift       <= config_kp_shift;
      ki_shift       <= config_ki_shift;
      in_segment     <= 1'b0;
      segment        <= 8'd0;
      pixel_write    <= 1'b0;
      previous_write <= 1'b0;
    end else if (running) begin
      slot <= slot + 6'd1;
      if (slot == 6'd63) begin
        lead           <= 1'b0;
        period_segment <= (period_segment == code_segments) ? 7'd0 : period_segment + 7'd1;
      end
      if (boundary) begin
        in_segment <= ~stop;
        segment    <= pixel_edge ? 8'd0 : segment + 8'd1;
      end
      if (stop)
        running <= 1'b0;
      if (pixel_start) begin
        previous_write <= complete;
        pixel_write    <= keep_bank | take_bank;
        pixel_bank     <= keep_bank ? pixel_bank : new_bank;
        pixel_index    <= keep_bank ? pixel_index + 4'd1 : 4'd0;
      end
    end
  end

  // control word, launched with the chip pair in the chip register
  wire track = loop_enable & ~segment_first & previous_write & track_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      control <= 18'd0;
    else if (segment_end)
      control <= {track_lag, track_part, track, pixel_bank, pixel_index, last_segment, segment_first, pixel_write, 1'b1, ~stop};
    else
      control <= {17'd0, boundary & ~stop};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy    <= 2'b00;
      bank_closed  <= 2'b00;
      bank0_count  <= 4'd0;
      bank1_count  <= 4'd0;
      bank0_settle <= 7'd0;
      bank1_settle <= 7'd0;
      head         <= 1'b0;
      delivering   <= 1'b0;
    end else begin
      if (bank0_settle != SETTLE)
        bank0_settle <= bank0_settle + 7'd1;
      if (bank1_settle != SETTLE)
        bank1_settle <= bank1_settle + 7'd1;
      if (drain_start)
        delivering <= 1'b1;
      if (drain_done) begin
        delivering        <= 1'b0;
        bank_busy[head]   <= 1'b0;
        bank_closed[head] <= 1'b0;
        head              <= ~head;
      end
      if (take_bank)
        bank_busy[new_bank] <= 1'b1;
      if (close) begin
        bank_closed[pixel_bank] <= 1'b1;
        if (!bank_closed[~pixel_bank])
          head <= pixel_bank;
        if (pixel_bank) begin
          bank1_count  <= pixel_index + 4'd1;
          bank1_settle <= 7'd0;
        end else begin
          bank0_count  <= pixel_index + 4'd1;
          bank0_settle <= 7'd0;
        end
      end
    end
  end

  // counters
  // A completed or dropped pixel is counted one cycle later, from a register, so that the run and
  // bank logic does not reach the incrementers' carry chains. complete needs running and start
  // needs it clear, so a count still pending at a run start is one of the previous run. A drop
  // still pending at a clear of DROPPED is counted after the clear.
  reg counted;
  reg dropping;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped  <= 32'd0;
      pixels   <= 32'd0;
      counted  <= 1'b0;
      dropping <= 1'b0;
    end else begin
      dropping <= drop;
      if (dropped_clear)
        dropped <= {31'd0, dropping};
      else if (dropping)
        dropped <= dropped + 32'd1;
      counted <= complete;
      if (start)
        pixels <= 32'd0;
      else if (counted)
        pixels <= pixels + 32'd1;
    end
  end

endmodule
