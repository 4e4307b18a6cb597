module readout #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        drain_start,
  input  wire        drain_bank,
  input  wire [3:0]  drain_count,
  output wire        drain_done,
  output wire        busy,
  output wire        queued,
  input  wire [48:0] rd_bus,
  output reg  [12:0] request,
  output wire        prof_valid,
  input  wire        prof_ready,
  output wire [63:0] prof_data
);

  localparam [4:0] LAST_LAG    = LAGS - 1;
  localparam [6:0] LAST_GLOBAL = 4 * LAGS - 1;

  // drain requests, pixel by pixel in global lag order
  reg       active;
  reg       bank;
  reg [3:0] count;
  reg [3:0] pixel;
  reg [1:0] part;
  reg [4:0] lag;
  reg [4:0] places_used;
  reg [4:0] outstanding;

  wire last_request = (pixel == count - 4'd1) & (part == 2'd3) & (lag == LAST_LAG);
  wire issue        = active & (places_used != 5'd16);

  assign drain_done = issue & last_request;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= 1'b0;
      bank    <= 1'b0;
      count   <= 4'd0;
      pixel   <= 4'd0;
      part    <= 2'd0;
      lag     <= 5'd0;
      request <= 13'd0;
    end else begin
      request[0] <= issue;
      if (drain_start) begin
        active <= 1'b1;
        bank   <= drain_bank;
        count  <= drain_count;
        pixel  <= 4'd0;
        part   <= 2'd0;
        lag    <= 5'd0;
      end else if (issue) begin
        request[12:1] <= {bank, pixel, lag, part};
        if (last_request)
          active <= 1'b0;
        if (lag == LAST_LAG) begin
          lag  <= 5'd0;
          part <= part + 2'd1;
          if (part == 2'd3)
            pixel <= pixel + 4'd1;
        end else begin
          lag <= lag + 5'd1;
        end
      end
    end
  end

  // answers come back in request order, 12 cycles after the launch
  reg        answer_valid;
  reg [47:0] answer_word;
  reg [3:0]  beat_pixel;
  reg [6:0]  beat_lag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      answer_valid <= 1'b0;
    else
      answer_valid <= rd_bus[48];
  end

  always @(posedge clk) begin
    answer_word <= rd_bus[47:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pixel <= 4'd0;
      beat_lag   <= 7'd0;
    end else if (drain_start) begin
      beat_pixel <= 4'd0;
      beat_lag   <= 7'd0;
    end else if (answer_valid) begin
      if (beat_lag == LAST_GLOBAL) begin
        beat_lag   <= 7'd0;
        beat_pixel <= beat_pixel + 4'd1;
      end else begin
        beat_lag <= beat_lag + 7'd1;
      end
    end
  end

  wire        beat_last = (beat_pixel == count - 4'd1) & (beat_lag == LAST_GLOBAL);
  wire [63:0] beat      = {beat_last, count, beat_pixel, beat_lag, answer_word};

  // 16-beat FIFO, one clock gate per entry
  reg  [4:0]    write_pointer;
  reg  [4:0]    read_pointer;
  wire [1023:0] entries;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : fifo
      wire       entry_clk;
      reg [63:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (answer_valid & (write_pointer[3:0] == i)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= beat;
      end

      assign entries[64 * i +: 64] = entry;
    end
  endgenerate

  // port registers, front word and skid word
  reg        ready_seen;
  reg        offered;
  reg        front_valid;
  reg [63:0] front_word;
  reg        skid_valid;
  reg [63:0] skid_word;

  // prof_ready only loads ready_seen, so a transfer is known one edge late. From the edge
  // that takes the front word, the port shows the skid word, which already follows it.
  wire taken = ready_seen & offered;

  assign prof_valid = taken ? skid_valid : front_valid;
  assign prof_data  = taken ? skid_word : front_word;

  wire        stored = write_pointer != read_pointer;
  wire        pop    = stored & (taken | ~skid_valid);
  wire [63:0] head   = entries[64 * read_pointer[3:0] +: 64];

  assign busy   = active | (outstanding != 5'd0);
  assign queued = stored | prof_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      places_used   <= 5'd0;
      outstanding   <= 5'd0;
    end else begin
      if (answer_valid)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
      places_used <= places_used + {4'd0, issue} - {4'd0, pop};
      outstanding <= outstanding + {4'd0, issue} - {4'd0, answer_valid};
    end
  end

  // stream
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen  <= 1'b0;
      offered     <= 1'b0;
      front_valid <= 1'b0;
      front_word  <= 64'd0;
      skid_valid  <= 1'b0;
      skid_word   <= 64'd0;
    end else begin
      ready_seen <= prof_ready;
      offered    <= prof_valid;

      if (taken & skid_valid) begin
        front_word <= skid_word;
        skid_valid <= stored;
        if (stored)
          skid_word <= head;
      end else if (taken | !front_valid) begin
        front_valid <= stored;
        if (stored)
          front_word <= head;
      end else if (!skid_valid) begin
        skid_valid <= stored;
        if (stored)
          skid_word <= head;
      end
    end
  end

endmodule
