`timescale 1ns/1ps

module latency_tb;

  localparam real CLK_NS  = 7.518;
  localparam real HOST_NS = 20.0;

  reg         clk = 0;
  reg         host_clk = 0;
  reg         rst_n = 0;
  reg         host_rst_n = 0;
  reg         adc_sync = 0;
  reg  [63:0] adc_data = 0;
  reg         reg_req = 0;
  reg         reg_write = 0;
  reg  [11:0] reg_addr = 0;
  reg  [31:0] reg_wdata = 0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        prof_valid;
  wire [63:0] prof_data;
  wire [3:0]  scan_out;

  corr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_sync   (adc_sync),
    .adc_data   (adc_data),
    .prof_valid (prof_valid),
    .prof_ready (1'b1),
    .prof_data  (prof_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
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

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(HOST_NS / 2) host_clk = ~host_clk;
  end

  // host accesses
  task automatic write_register(input [11:0] address, input [31:0] data);
    @(posedge host_clk);
    reg_write <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge host_clk);
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge host_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // probes
  wire [15:0] acc [0:3];
  wire [15:0] phase [0:3];
  wire        dump_seen;

`ifdef NETLIST
  // Netlists keep the register names, and scripts/latency.sh writes the same probes on the flops'
  // outputs. The equalized phase of partition p is the delay stage 3 - p, or the entry register for P3.
  `include "latency_probes.svh"
`else
  assign dump_seen = dut.u_part0.u_downlink.own_ctl[1];

  assign acc[0]   = dut.u_part0.u_lags.acc[15:0];
  assign acc[1]   = dut.u_part1.u_lags.acc[15:0];
  assign acc[2]   = dut.u_part2.u_lags.acc[15:0];
  assign acc[3]   = dut.u_part3.u_lags.acc[15:0];
  assign phase[0] = dut.u_part0.u_downlink.phase;
  assign phase[1] = dut.u_part1.u_downlink.phase;
  assign phase[2] = dut.u_part2.u_downlink.phase;
  assign phase[3] = dut.u_part3.u_downlink.phase;
`endif

  integer cycle = 0;
  integer sync_cycle = -1;
  integer impulse_cycle = -1;
  integer segment_end = -1;
  integer adc_latency [0:3];
  integer phase_edge [0:3];
  integer phase_latency = -1;
  integer measured_end = -1;
  integer expect_adc = 8;
  integer expect_phase = 15;
  reg [15:0] phase_before [0:3];
  integer part;
  integer errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the edge that adds a segment's last chips is the edge whose equalized word carries dump
  always @(posedge clk) begin
    #0.1;
    if (dump_seen)
      segment_end = cycle;
    for (part = 0; part < 4; part = part + 1) begin
      if (impulse_cycle >= 0 && adc_latency[part] < 0 && acc[part] !== 16'd0)
        adc_latency[part] = cycle - impulse_cycle + 1;
      if (phase_edge[part] < 0 && sync_cycle >= 0 && phase[part] !== phase_before[part])
        phase_edge[part] = cycle;
    end
  end

  // stimulus, driven on falling edges so that edge k captures word k
  integer word;
  initial begin
    for (part = 0; part < 4; part = part + 1) begin
      adc_latency[part] = -1;
      phase_edge[part] = -1;
    end
    if ($value$plusargs("expect_adc=%d", expect_adc))
      $display("expecting %0d cycles from the ADC pins", expect_adc);
    if ($value$plusargs("expect_phase=%d", expect_phase))
      $display("expecting %0d cycles from segment end to phase", expect_phase);

    repeat (6) @(posedge host_clk);
    rst_n = 1;
    host_rst_n = 1;
    repeat (4) @(posedge host_clk);

    // code bank 1, two words of +1 chips, in force from the run start
    write_register(12'h800 | (1 << 9) | 0, 32'd0);
    write_register(12'h800 | (1 << 9) | 1, 32'd0);
    write_register(12'h800 | (1 << 9) | 2, 32'd0);
    write_register(12'h800 | (1 << 9) | 3, 32'd0);
    write_register(12'h006, 32'h100);

    // four segments a pixel, one-segment code, gains of one
    write_register(12'h002, 32'h0000_0003);
    write_register(12'h003, 32'd0);
    write_register(12'h001, 32'h3);
    for (part = 0; part < 4; part = part + 1)
      phase_before[part] = phase[part];

    // a sync every code period, one impulse in segment 6, the third of pixel 1
    @(negedge clk);
    for (word = 0; word < 700; word = word + 1) begin
      adc_sync = (word % 64) == 0;
      adc_data = (word == 470) ? 64'd100 : 64'd0;
      if (word == 0)
        sync_cycle = cycle + 1;
      if (word == 470)
        impulse_cycle = cycle + 1;
      @(negedge clk);
      if (phase_edge[0] >= 0 && phase_latency < 0) begin
        phase_latency = phase_edge[0] - segment_end;
        measured_end = segment_end;
      end
    end

    for (part = 0; part < 4; part = part + 1) begin
      $display("partition %0d: ADC to accumulators %0d cycles, phase changed at edge %0d", part, adc_latency[part], phase_edge[part]);
      if (adc_latency[part] != expect_adc)
        errors = errors + 1;
      if (phase_edge[part] != phase_edge[0] || phase_edge[part] < 0)
        errors = errors + 1;
    end
    $display("segment end at edge %0d, new phase in all four %0d cycles later", measured_end, phase_latency);
    if (phase_latency != expect_phase)
      errors = errors + 1;
    $display("FIGURE adc_to_accumulators %0d", adc_latency[0]);
    $display("FIGURE segment_end_to_phase %0d", phase_latency);
    if (errors == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %0d mismatches", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
