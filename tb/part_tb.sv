`timescale 1ns/1ps

module part_tb;

  localparam int MAX_EDGES = 20000;
  localparam int MAX_REPORTS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] part_index = 2'd0;
  logic [35:0] smp_in = '0;
  logic [7:0] code_in = '0;
  logic [30:0] ctl_in = '0;
  logic [16:0] phase_in = '0;
  logic [32:0] dump_in = '0;
  logic [32:0] peak_in = '0;
  logic [48:0] rd_in = '0;
  wire [1:0] scan_out;
  wire [35:0] smp_out;
  wire [7:0] code_out;
  wire [30:0] ctl_out;
  wire [16:0] phase_out;
  wire [32:0] dump_out;
  wire [32:0] peak_out;
  wire [48:0] rd_out;

  corr_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .part_index(part_index),
    .smp_in(smp_in),
    .smp_out(smp_out),
    .code_in(code_in),
    .code_out(code_out),
    .ctl_in(ctl_in),
    .ctl_out(ctl_out),
    .phase_in(phase_in),
    .phase_out(phase_out),
    .dump_in(dump_in),
    .dump_out(dump_out),
    .peak_in(peak_in),
    .peak_out(peak_out),
    .rd_in(rd_in),
    .rd_out(rd_out)
  );

  string test_name = "";
  int failures = 0;
  int edge_count = 0;

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, failures);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (edge %0d, t=%0t)", test_name, message, edge_count, $time);
    if (failures >= MAX_REPORTS) finish_run();
  endtask

  // clock

  real period = 7.518;
  bit clock_stopped = 1'b0;
  event rise;

  // a stopped clock stays low over the rising edges it leaves out
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      if (clk) clk = 1'b0;
      else begin
        clk = !clock_stopped;
        -> rise;
      end
    end
  end

  // comparison

  typedef logic [63:0] field_t;

  function automatic string bus_text(input string name, input field_t got, input field_t want);
    return $sformatf(" %s %h, expected %h;", name, got, want);
  endfunction

  task automatic expect_cleared();
    if (smp_out !== '0 || code_out !== '0 || ctl_out !== '0 || phase_out !== '0
        || dump_out !== '0 || peak_out !== '0 || rd_out !== '0)
      fail($sformatf("bus outputs not 0 as rst_n falls: %h %h %h %h %h %h %h",
                     smp_out, code_out, ctl_out, phase_out, dump_out, peak_out, rd_out));
  endtask

  task automatic compare(input field_t want [7]);
    string text = "";
    if (smp_out !== want[0][35:0]) text = {text, bus_text("smp_out", field_t'(smp_out), want[0])};
    if (code_out !== want[1][7:0]) text = {text, bus_text("code_out", field_t'(code_out), want[1])};
    if (ctl_out !== want[2][30:0]) text = {text, bus_text("ctl_out", field_t'(ctl_out), want[2])};
    if (phase_out !== want[3][16:0]) text = {text, bus_text("phase_out", field_t'(phase_out), want[3])};
    if (dump_out !== want[4][32:0]) text = {text, bus_text("dump_out", field_t'(dump_out), want[4])};
    if (peak_out !== want[5][32:0]) text = {text, bus_text("peak_out", field_t'(peak_out), want[5])};
    if (rd_out !== want[6][48:0]) text = {text, bus_text("rd_out", field_t'(rd_out), want[6])};
    if (text != "") fail(text.substr(1, text.len() - 2));
  endtask

  // vectors

  task automatic play(input string path);
    int file;
    int fields;
    int count;
    logic [31:0] mode;
    field_t inputs [7];
    field_t want [7];
    string header;
    int total = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    void'($fgets(header, file));
    void'($sscanf(header, "// %d", total));

    forever begin
      fields = $fscanf(file, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", count, mode,
                       inputs[0], inputs[1], inputs[2], inputs[3], inputs[4], inputs[5], inputs[6],
                       want[0], want[1], want[2], want[3], want[4], want[5], want[6]);
      if (fields != 16) break;

      repeat (count) begin
        test_mode = mode[1];
        part_index = mode[3:2];
        smp_in = inputs[0][35:0];
        code_in = inputs[1][7:0];
        ctl_in = inputs[2][30:0];
        phase_in = inputs[3][16:0];
        dump_in = inputs[4][32:0];
        peak_in = inputs[5][32:0];
        rd_in = inputs[6][48:0];

        // rst_n moves at its own moment between the edges
        if (rst_n !== mode[0]) begin
          #(period * (real'(mode[7:4]) / 16.0 - 0.05));
          rst_n = mode[0];
          if (mode[8]) begin
            #(period * 0.01);
            expect_cleared();
          end
        end

        clock_stopped = mode[9];
        @(rise);
        #(period * 0.05);
        compare(want);
        edge_count++;
      end
    end
    if (!$feof(file)) fail($sformatf("unreadable line after edge %0d of %s", edge_count, path));
    $fclose(file);
    if (edge_count != total || total == 0)
      fail($sformatf("%0d edges read from %s, which holds %0d", edge_count, path, total));
  endtask

  // main

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    path = {"tests/part_cases/", test_name};
    play({path, ".hex"});
    $display("FIGURE cycles %0d", edge_count);
    finish_run();
  end

  initial begin
    #1;
    #(period * MAX_EDGES);
    fail("watchdog");
    finish_run();
  end

endmodule
