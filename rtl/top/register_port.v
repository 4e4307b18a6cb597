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

  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  // The fields have no reset, so a host reset never changes them while
  // the clk side may still sample them.
  always @(posedge host_clk) begin
    if (!request) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  wire acknowledge_seen;

  sync_bit u_acknowledge_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      // Once given, the acknowledge is held until the host has dropped its
      // request, so a clk reset that clears the clk side's acknowledge early
      // can never end a transfer that the host still holds.
      reg_ack <= acknowledge_seen | (reg_ack & request);
      if (acknowledge_seen & ~reg_ack)
        reg_rdata <= read_data;
    end
  end

endmodule
