module register_port (
  input  wire        host_clk,
  input  wire        host_rst_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         request,
  output reg         request_write,
  output reg  [11:0] request_addr,
  output reg  [31:0] request_wdata,
  input  wire        acknowledge,
  input  wire [31:0] read_data
);

  wire acknowledge_seen;

  sync_bit u_acknowledge_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // host side state
  reg host_ready;
  reg request_held;

  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_ready   <= 1'b0;
      request_held <= 1'b0;
    end else begin
      host_ready   <= 1'b1;
      request_held <= reg_req;
    end
  end

  // A new request is taken only out of reset and with the last access closed, and the
  // request to the clk side falls as soon as its acknowledge is seen. A clk reset after the
  // acknowledge then finds the request low and cannot execute and acknowledge it again.
  wire take = host_ready & ~request & ~reg_ack & reg_req;

  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n)
      request <= 1'b0;
    else
      request <= take | (request & ~acknowledge_seen);
  end

  // The fields have no reset and load only with a new request, so neither a host reset
  // nor the bus in reset changes them while the clk side may still sample them.
  always @(posedge host_clk) begin
    if (take) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // reg_ack is held until the host has dropped reg_req and the clk side's acknowledge has
  // fallen, which it does once the clk side has seen the request fall or has been reset
  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= (request & acknowledge_seen) | (reg_ack & (request_held | acknowledge_seen));
      if (request & acknowledge_seen)
        reg_rdata <= read_data;
    end
  end

endmodule
