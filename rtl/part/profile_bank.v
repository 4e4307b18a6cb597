module profile_bank #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  index,
  input  wire        look_valid,
  input  wire        look_first,
  input  wire [3:0]  look_pixel,
  input  wire        look_bank,
  input  wire [4:0]  look_lag,
  input  wire        rot_valid,
  input  wire        rot_first,
  input  wire        rot_last,
  input  wire [3:0]  rot_pixel,
  input  wire        rot_bank,
  input  wire [4:0]  rot_lag,
  input  wire [17:0] rot_i,
  input  wire [17:0] rot_q,
  input  wire        rd_req,
  input  wire [1:0]  rd_part,
  input  wire [4:0]  rd_lag,
  input  wire [3:0]  rd_pixel,
  input  wire        rd_bank,
  output reg         written_last,
  output reg  [4:0]  written_lag,
  output wire [47:0] written_word,
  output wire        answer_valid,
  output wire [47:0] answer
);

  localparam [7:0] LAG_COUNT = LAGS[7:0];

  function [7:0] address;
    input [3:0] pixel;
    input [4:0] lag;
    begin
      address = {4'd0, pixel} * LAG_COUNT + {3'd0, lag};
    end
  endfunction

  function [23:0] saturate;
    input [23:0] stored;
    input [17:0] partial;
    reg   [24:0] total;
    begin
      total = {stored[23], stored} + {{7{partial[17]}}, partial};
      if (total[24] != total[23])
        saturate = {total[24], {23{~total[24]}}};
      else
        saturate = total[23:0];
    end
  endfunction

  // drain request, 3 - p cycles late in partition p
  wire [10:0] drain_now = {rd_req & (rd_part == index), rd_bank, rd_pixel, rd_lag};
  reg  [10:0] drain_d1;
  reg  [10:0] drain_d2;
  reg  [10:0] drain_d3;
  reg  [10:0] drain;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_d1 <= 11'd0;
      drain_d2 <= 11'd0;
      drain_d3 <= 11'd0;
    end else begin
      drain_d1 <= drain_now;
      drain_d2 <= drain_d1;
      drain_d3 <= drain_d2;
    end
  end

  always @(*) begin
    case (index)
      2'd0: drain = drain_d3;
      2'd1: drain = drain_d2;
      2'd2: drain = drain_d1;
      default: drain = drain_now;
    endcase
  end

  wire       drain_valid   = drain[10];
  wire       drain_bank    = drain[9];
  wire [7:0] drain_address = address(drain[8:5], drain[4:0]);
  wire [7:0] look_address  = address(look_pixel, look_lag);
  wire [7:0] rot_address   = address(rot_pixel, rot_lag);

  // macro pins
  reg  [47:0] wdata_q;
  wire [95:0] stored_both;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_ram
      localparam [0:0] BANK = b;

      wire rmw_read   = look_valid & ~look_first & (look_bank == BANK);
      wire rmw_write  = rot_valid & (rot_bank == BANK);
      wire drain_read = drain_valid & (drain_bank == BANK);

      // At LAGS 32 a dump 65 cycles after a writing one reads its lag 0 in the cycle of the
      // previous segment's last write. The read goes first and the write a cycle later, which
      // no other access of the bank can take.
      wire write_meets_read = rmw_write & rmw_read;
      reg  write_held;
      reg  [7:0] held_address;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          write_held <= 1'b0;
        else
          write_held <= write_meets_read;
      end

      always @(posedge clk) begin
        if (write_meets_read)
          held_address <= rot_address;
      end

      reg         enable_q;
      reg         write_q;
      reg  [7:0]  addr_q;
      reg  [47:0] rdata_q;
      wire [47:0] rdata;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
          write_q  <= 1'b0;
          addr_q   <= 8'd0;
        end else begin
          enable_q <= rmw_read | rmw_write | drain_read | write_held;
          write_q  <= (rmw_write & ~rmw_read) | write_held;
          if (write_held)
            addr_q <= held_address;
          else if (rmw_write & ~rmw_read)
            addr_q <= rot_address;
          else if (rmw_read)
            addr_q <= look_address;
          else if (drain_read)
            addr_q <= drain_address;
        end
      end

      profile_ram u_ram (
        .clk          (clk),
        .chip_enable  (enable_q),
        .write_enable (write_q),
        .addr         (addr_q),
        .wdata        (wdata_q),
        .rdata        (rdata)
      );

      always @(posedge clk) begin
        rdata_q <= rdata;
      end

      assign stored_both[48 * b +: 48] = rdata_q;
    end
  endgenerate

  // read-modify-write
  wire [47:0] stored = rot_bank ? stored_both[95:48] : stored_both[47:0];
  wire [47:0] fresh  = {{6{rot_q[17]}}, rot_q, {6{rot_i[17]}}, rot_i};
  wire [47:0] summed = {saturate(stored[47:24], rot_q), saturate(stored[23:0], rot_i)};

  always @(posedge clk) begin
    if (rot_valid)
      wdata_q <= rot_first ? fresh : summed;
  end

  assign written_word = wdata_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_last <= 1'b0;
      written_lag  <= 5'd0;
    end else begin
      written_last <= rot_valid & rot_last;
      written_lag  <= rot_lag;
    end
  end

  // drain answer
  reg [1:0] answer_d1;
  reg [1:0] answer_d2;
  reg [1:0] answer_d3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_d1 <= 2'd0;
      answer_d2 <= 2'd0;
      answer_d3 <= 2'd0;
    end else begin
      answer_d1 <= {drain_valid, drain_bank};
      answer_d2 <= answer_d1;
      answer_d3 <= answer_d2;
    end
  end

  assign answer_valid = answer_d3[1];
  assign answer       = answer_d3[0] ? stored_both[95:48] : stored_both[47:0];

endmodule
