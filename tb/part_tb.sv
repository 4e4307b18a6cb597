`timescale 1ns/1ps

module part_tb;

  localparam int MAX_EDGES = 20000;
  localparam int MAX_REPORTS = 8;
  localparam int ANY_WORDS = 8192;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  // drains that may meet a read-modify-write

  localparam int MAX_SETS = 1024;

  logic [47:0] any_data [ANY_WORDS];
  int any_start [MAX_SETS];
  int any_differed [MAX_SETS];
  int any_sets = 0;

  task automatic load_sets(input string path);
    int file = $fopen(path, "r");
    int at = 1;
    if (file == 0) return;
    $fclose(file);
    $readmemh(path, any_data);
    any_sets = int'(any_data[0]);
    if (any_sets > MAX_SETS) begin
      fail($sformatf("%0d sets in %s, at most %0d", any_sets, path, MAX_SETS));
      any_sets = 0;
    end
    for (int set = 0; set < any_sets; set++) begin
      any_start[set] = at;
      any_differed[set] = 0;
      at += 2 + int'(any_data[at + 1]);
    end
  endtask

  function automatic bit in_set(input int set, input logic [47:0] word);
    int at;
    if (set >= any_sets) return 1'b0;
    at = any_start[set];
    for (int k = 0; k < int'(any_data[at + 1]) && at + 2 + k < ANY_WORDS; k++)
      if (any_data[at + 2 + k] == word) return 1'b1;
    return 1'b0;
  endfunction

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

  task automatic compare(input logic [31:0] mode, input field_t want [7]);
    string text = "";
    bit rd_ok;
    if (smp_out !== want[0][35:0]) text = {text, bus_text("smp_out", field_t'(smp_out), want[0])};
    if (code_out !== want[1][7:0]) text = {text, bus_text("code_out", field_t'(code_out), want[1])};
    if (ctl_out !== want[2][30:0]) text = {text, bus_text("ctl_out", field_t'(ctl_out), want[2])};
    if (phase_out !== want[3][16:0]) text = {text, bus_text("phase_out", field_t'(phase_out), want[3])};
    if (dump_out !== want[4][32:0]) text = {text, bus_text("dump_out", field_t'(dump_out), want[4])};
    if (peak_out !== want[5][32:0]) text = {text, bus_text("peak_out", field_t'(peak_out), want[5])};
    rd_ok = rd_out === want[6][48:0];
    // kept nested, since Verilator may call in_set even after a false operand of &&
    if (!rd_ok && mode[9] && rd_out[48] === 1'b1) begin
      if (in_set(int'(mode[31:16]), rd_out[47:0])) begin
        rd_ok = 1'b1;
        if (!mode[10]) any_differed[mode[31:16]]++;
      end
    end
    if (!rd_ok) text = {text, bus_text("rd_out", field_t'(rd_out), want[6])};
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

        @(posedge clk);
        #(period * 0.05);
        compare(mode, want);
        edge_count++;
      end
    end
    if (!$feof(file)) fail($sformatf("unreadable line after edge %0d of %s", edge_count, path));
    $fclose(file);
    if (edge_count != total || total == 0)
      fail($sformatf("%0d edges read from %s, which holds %0d", edge_count, path, total));
  endtask

  task automatic check_sets();
    int total = 0;
    for (int set = 0; set < any_sets; set++) begin
      int limit = int'(any_data[any_start[set]]);
      if (any_differed[set] > limit)
        fail($sformatf("%0d drains met the read-modify-write of set %0d, at most %0d may",
                       any_differed[set], set, limit));
      total += any_differed[set];
    end
    if (any_sets > 0) begin
      $display("%0d drains of a filling bank returned the word of another access", total);
      if (total == 0) fail("no drain met a read-modify-write, so the overlap went untested");
    end
  endtask

  // main

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    path = {"tests/part_cases/", test_name};
    load_sets({path, "_any.hex"});
    play({path, ".hex"});
    check_sets();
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
