`timescale 1ns/1ps

module scan_shift_tb;

`ifdef PARTITION
  localparam CHAINS = 2;
`else
  localparam CHAINS = 4;
`endif
  localparam PATTERN = 128;

  reg               clk = 0;
  reg               host_clk = 0;
  reg  [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

`ifdef PARTITION
  corr_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .part_index (2'd0),
    .smp_in     (36'd0),
    .smp_out    (),
    .code_in    (8'd0),
    .code_out   (),
    .ctl_in     (31'd0),
    .ctl_out    (),
    .phase_in   (17'd0),
    .phase_out  (),
    .dump_in    (33'd0),
    .dump_out   (),
    .peak_in    (33'd0),
    .peak_out   (),
    .rd_in      (49'd0),
    .rd_out     ()
  );
`else
  corr_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .adc_sync   (1'b0),
    .adc_data   (64'd0),
    .prof_valid (),
    .prof_ready (1'b1),
    .prof_data  (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .host_clk   (host_clk),
    .host_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // both clocks at 40 ns, host_clk a quarter period later
  always #20 clk = ~clk;

  initial begin
    #10;
    forever #20 host_clk = ~host_clk;
  end

  // one pattern through each chain
  // After shift t the last flop of a chain of length L holds the bit that went in at shift
  // t - L + 1, so pattern[t - L] is expected on scan_out from t = L on.
  reg [CHAINS-1:0] done = 0;
  integer failures = 0;

  genvar c;
  generate
    for (c = 0; c < CHAINS; c = c + 1) begin : g_chain
      integer length = -1;
      integer inverted = 0;
      integer host = 0;
      integer shift;
      integer errors = 0;
      integer seed = 11 + c;
      reg [PATTERN-1:0] pattern;
      reg expected;
      wire chain_clk = host ? host_clk : clk;

      initial begin
        if (!$value$plusargs($sformatf("length%0d=%%d", c), length))
          $display("chain %0d: no +length%0d", c, c);
        void'($value$plusargs($sformatf("inverted%0d=%%d", c), inverted));
        void'($value$plusargs($sformatf("host%0d=%%d", c), host));
        pattern = {$random(seed), $random(seed), $random(seed), $random(seed)};
        if (length > 0) begin
          @(negedge chain_clk);
          scan_in[c] = pattern[0];
          for (shift = 1; shift < length + PATTERN; shift = shift + 1) begin
            @(negedge chain_clk);
            if (shift >= length) begin
              expected = pattern[shift - length] ^ (inverted != 0);
              if (scan_out[c] !== expected) begin
                errors = errors + 1;
                if (errors <= 5)
                  $display("chain %0d: shift %0d, scan_out %b, expected %b", c, shift, scan_out[c], expected);
              end
            end
            scan_in[c] = shift < PATTERN ? pattern[shift] : 1'b0;
          end
          $display("chain %0d: %0d flops, %0d of %0d pattern bits wrong after %0d shifts",
                   c, length, errors, PATTERN, length);
        end
        if (length <= 0 || errors != 0)
          failures = failures + 1;
        done[c] = 1'b1;
      end
    end
  endgenerate

  initial begin
    wait (&done);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

  initial begin
    #1000000;
    $display("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
