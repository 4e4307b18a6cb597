`timescale 1ns/1ps

module fourstate_tb;

  reg         clk = 0;
  reg         host_clk = 0;
  reg         rst_n = 1'bx;
  reg         host_rst_n = 1'bx;
  reg  [63:0] adc_data = 64'bx;
  reg  [31:0] reg_wdata = 32'bx;
  reg  [11:0] reg_addr = 12'bx;
  wire        prof_valid;
  wire [63:0] prof_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0]  scan_out;

  corr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_sync   (1'b0),
    .adc_data   (adc_data),
    .prof_valid (prof_valid),
    .prof_ready (1'b1),
    .prof_data  (prof_data),
    .reg_req    (1'b0),
    .reg_write  (1'bx),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // Once the chains are stitched, each scan_out is driven by the last flop of its chain, which
  // need not have a reset and carries nothing in functional mode, so netlists leave them out.
`ifdef NETLIST
  localparam [1:0] SCAN_CHECKED = 2'b00;
`else
  localparam [1:0] SCAN_CHECKED = 2'b11;
`endif

  // each partition's control outputs as its neighbours see them
  wire [31:0] part_control [0:3];

  assign part_control[0] = {dut.u_part0.dump_out[32], dut.u_part0.peak_out[32], dut.u_part0.rd_out[48], dut.u_part0.phase_out[16], dut.u_part0.ctl_out[4:0], dut.u_part0.ctl_out[18], dut.u_part0.scan_out & SCAN_CHECKED};
  assign part_control[1] = {dut.u_part1.dump_out[32], dut.u_part1.peak_out[32], dut.u_part1.rd_out[48], dut.u_part1.phase_out[16], dut.u_part1.ctl_out[4:0], dut.u_part1.ctl_out[18], dut.u_part1.scan_out & SCAN_CHECKED};
  assign part_control[2] = {dut.u_part2.dump_out[32], dut.u_part2.peak_out[32], dut.u_part2.rd_out[48], dut.u_part2.phase_out[16], dut.u_part2.ctl_out[4:0], dut.u_part2.ctl_out[18], dut.u_part2.scan_out & SCAN_CHECKED};
  assign part_control[3] = {dut.u_part3.dump_out[32], dut.u_part3.peak_out[32], dut.u_part3.rd_out[48], dut.u_part3.phase_out[16], dut.u_part3.ctl_out[4:0], dut.u_part3.ctl_out[18], dut.u_part3.scan_out & SCAN_CHECKED};

  always #3.759 clk = ~clk;
  always #10 host_clk = ~host_clk;

  integer cycle;
  integer unknown = 0;
  integer part;

  initial begin
    #1;
    rst_n = 0;
    host_rst_n = 0;
    @(posedge host_clk);
    // checked from inside the reset on, since outputs must be known while it is asserted
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == 12) begin
        rst_n = 1;
        host_rst_n = 1;
      end
      if (^{prof_valid, reg_ack, scan_out & {2{SCAN_CHECKED}}} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("cycle %0d: top control output unknown: prof_valid %b reg_ack %b scan_out %b", cycle, prof_valid, reg_ack, scan_out);
      end
      for (part = 0; part < 4; part = part + 1)
        if (^part_control[part] === 1'bx) begin
          unknown = unknown + 1;
          if (unknown < 10)
            $display("cycle %0d: partition %0d control output unknown: %b", cycle, part, part_control[part]);
        end
    end
    if (unknown == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d unknown samples", unknown);
    $finish;
  end

endmodule
