`timescale 1ns/1ps

module part_tb;

  localparam int LAGS = 24;
  localparam int MAX_EDGES = 4096;
  localparam int SEGMENT = 64;

  // control bus fields
  localparam int SEG_START = 0;
  localparam int DUMP = 1;
  localparam int DUMP_WRITE = 2;
  localparam int DUMP_FIRST = 3;
  localparam int DUMP_PIXEL = 5;
  localparam int DUMP_BANK = 9;
  localparam int TRACK_VALID = 10;
  localparam int TRACK_PART = 11;
  localparam int TRACK_LAG = 13;
  localparam int RD_REQ = 18;
  localparam int RD_PART = 19;
  localparam int RD_LAG = 21;
  localparam int RD_PIXEL = 26;
  localparam int RD_BANK = 30;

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
  bit failed = 1'b0;
  logic [31:0] prng = 32'h2545_F491;

  function automatic logic [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic int random_sample();
    return int'(random32() % 401) - 200;
  endfunction

  // $finish lets the calling process run on to its next wait, so report only the first failure
  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s (t=%0t)", test_name, message, $time);
    failed = 1'b1;
    $finish;
  endtask

  // clock and edge count

  real period = 7.518;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // stimulus log, indexed by chip (two chips for each capturing edge)

  logic signed [8:0] chip_i [2 * MAX_EDGES];
  logic signed [8:0] chip_q [2 * MAX_EDGES];
  logic chip_code [2 * MAX_EDGES];
  int last_capture = 0;

  function automatic logic [35:0] pack_samples(input int i_a, input int q_a, input int i_b, input int q_b);
    return {9'(q_b), 9'(i_b), 9'(q_a), 9'(i_a)};
  endfunction

  // inputs change at the falling edge and are taken at the next rising edge
  task automatic drive(input logic [35:0] samples, input logic [7:0] code, input logic [30:0] control);
    int chip;
    @(negedge clk);
    smp_in = samples;
    code_in = code;
    ctl_in = control;
    last_capture = edge_count + 1;
    if (last_capture >= MAX_EDGES) fail("run longer than the stimulus log");
    chip = 2 * last_capture;
    chip_i[chip] = samples[8:0];
    chip_q[chip] = samples[17:9];
    chip_i[chip + 1] = samples[26:18];
    chip_q[chip + 1] = samples[35:27];
    chip_code[chip] = code[0];
    chip_code[chip + 1] = code[1];
  endtask

  task automatic busy(input logic [30:0] control);
    drive(pack_samples(random_sample(), random_sample(), random_sample(), random_sample()),
          8'(random32()), control);
  endtask

  // uplink outputs, recorded at the falling edge after each rising edge

  logic [31:0] dump_word [MAX_EDGES];
  bit dump_seen [MAX_EDGES];
  logic [47:0] answer_word [MAX_EDGES];
  bit answer_seen [MAX_EDGES];

  always @(negedge clk) begin
    if (edge_count < MAX_EDGES) begin
      dump_seen[edge_count] = dump_out[32];
      dump_word[edge_count] = dump_out[31:0];
      answer_seen[edge_count] = rd_out[48];
      answer_word[edge_count] = rd_out[47:0];
    end
  end

  task automatic reset(input bit mode);
    @(negedge clk);
    rst_n = 1'b0;
    test_mode = mode;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // control words

  function automatic logic [30:0] dump_control(input int pixel, input bit bank);
    logic [30:0] control = '0;
    control[DUMP] = 1'b1;
    control[DUMP_WRITE] = 1'b1;
    control[DUMP_FIRST] = 1'b1;
    control[DUMP_PIXEL +: 4] = 4'(pixel);
    control[DUMP_BANK] = bank;
    return control;
  endfunction

  function automatic logic [30:0] track_control(input int lag);
    logic [30:0] control = '0;
    control[DUMP] = 1'b1;
    control[TRACK_VALID] = 1'b1;
    control[TRACK_PART +: 2] = part_index;
    control[TRACK_LAG +: 5] = 5'(lag);
    return control;
  endfunction

  function automatic logic [30:0] drain_control(input int lag, input int pixel, input bit bank);
    logic [30:0] control = '0;
    control[RD_REQ] = 1'b1;
    control[RD_PART +: 2] = part_index;
    control[RD_LAG +: 5] = 5'(lag);
    control[RD_PIXEL +: 4] = 4'(pixel);
    control[RD_BANK] = bank;
    return control;
  endfunction

  // reference partial and profile word

  function automatic int despread(input bit q_side, input int start, input int lag);
    int sum = 0;
    for (int chip = 2 * start; chip < 2 * start + 2 * SEGMENT; chip++) begin
      int value = q_side ? int'(chip_q[chip]) : int'(chip_i[chip]);
      sum += chip_code[chip - lag] ? -value : value;
    end
    return sum;
  endfunction

  function automatic logic [47:0] rotate(input int i_part, input int q_part, input logic [15:0] phase);
    int angle [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};
    int quadrant = ((int'(phase) + 8192) >> 14) % 4;
    logic signed [15:0] rest = phase - 16'(16384 * quadrant);
    int x, y, z, step_x, step_y;
    case (quadrant)
      0: begin x = i_part; y = q_part; end
      1: begin x = q_part; y = -i_part; end
      2: begin x = -i_part; y = -q_part; end
      default: begin x = -q_part; y = i_part; end
    endcase
    x = 4 * x;
    y = 4 * y;
    z = -int'(rest);
    for (int i = 0; i < 12; i++) begin
      step_x = x >>> i;
      step_y = y >>> i;
      if (z >= 0) begin
        x = x - step_y;
        y = y + step_x;
        z = z - angle[i];
      end else begin
        x = x + step_y;
        y = y - step_x;
        z = z + angle[i];
      end
    end
    return {24'(y >>> 2), 24'(x >>> 2)};
  endfunction

  function automatic logic [47:0] first_word(input int start, input int lag, input logic [15:0] phase);
    return rotate(despread(1'b0, start, lag), despread(1'b1, start, lag), phase);
  endfunction

  // resets

  logic [35:0] smp_taken = '0;
  logic [7:0] code_taken = '0;
  logic [30:0] ctl_taken = '0;
  logic [16:0] phase_taken = '0;
  logic [32:0] dump_taken = '0;
  logic [48:0] rd_taken = '0;
  bit traffic = 1'b0;

  always @(posedge clk) begin
    smp_taken <= smp_in;
    code_taken <= code_in;
    ctl_taken <= ctl_in;
    phase_taken <= phase_in;
    dump_taken <= dump_in;
    rd_taken <= rd_in;
  end

  // Every word is non-zero and every uplink word is valid. The control words never start a
  // segment, dump or request a drain, so the partition has no traffic of its own to merge.
  always @(negedge clk) begin
    if (traffic) begin
      logic [30:0] control;
      smp_in = {4'(random32()), random32()} | 36'h1;
      code_in = 8'(random32()) | 8'h04;
      control = 31'(random32()) | 31'h20;
      control[SEG_START] = 1'b0;
      control[DUMP] = 1'b0;
      control[RD_REQ] = 1'b0;
      ctl_in = control;
      phase_in = 17'(random32()) | 17'h1;
      dump_in = {1'b1, random32()};
      peak_in = {1'b1, random32()};
      rd_in = {1'b1, 16'(random32()), random32()};
    end
  end

  function automatic string bus_text();
    return $sformatf("smp_out %h code_out %h ctl_out %h phase_out %h dump_out %h peak_out %h rd_out %h",
                     smp_out, code_out, ctl_out, phase_out, dump_out, peak_out, rd_out);
  endfunction

  task automatic expect_cleared(input string where);
    if (smp_out !== '0 || code_out !== '0 || ctl_out !== '0 || phase_out !== '0
        || dump_out !== '0 || peak_out !== '0 || rd_out !== '0)
      fail($sformatf("%s: bus outputs not 0: %s", where, bus_text()));
  endtask

  // peak_out is left out, because the specification gives the peak merge no depth
  task automatic expect_forwarded(input string where);
    if (smp_out !== smp_taken || code_out !== {2'b00, code_taken[7:2]} || ctl_out !== ctl_taken
        || phase_out !== phase_taken || dump_out !== dump_taken || rd_out !== rd_taken)
      fail($sformatf("%s: bus outputs do not carry the inputs of the last edge: %s", where, bus_text()));
  endtask

  task automatic test_resets();
    real phases [5] = '{0.12, 0.31, 0.5, 0.69, 0.88};
    traffic = 1'b1;
    reset(1'b0);

    for (int trial = 0; trial < 10; trial++) begin
      bit mode = trial[0];
      real fall = phases[trial % 5];
      real rise = phases[(3 * trial + 1) % 5];
      int edge_before;
      int loads_at = mode ? 1 : 3;
      string label = $sformatf("trial %0d (test_mode %0b, fall %.2f, rise %.2f)", trial, mode, fall, rise);

      repeat (4) begin
        @(negedge clk);
        expect_forwarded({label, ", traffic"});
      end

      // assertion between edges
      @(posedge clk);
      #(fall * period);
      if (smp_out === '0 || code_out === '0 || ctl_out === '0 || phase_out === '0
          || dump_out === '0 || peak_out === '0 || rd_out === '0)
        fail($sformatf("%s: a bus output is 0 before rst_n falls: %s", label, bus_text()));
      edge_before = edge_count;
      rst_n = 1'b0;
      #0.1;
      if (edge_count != edge_before) fail("no time left before the next edge");
      expect_cleared({label, ", just after rst_n fell"});
      repeat (5) begin
        @(negedge clk);
        expect_cleared({label, ", rst_n low"});
      end
      test_mode = mode;

      // release, registers load on the first or third edge
      @(posedge clk);
      #(rise * period);
      rst_n = 1'b1;
      for (int k = 1; k <= 3; k++) begin
        @(posedge clk);
        @(negedge clk);
        if (k < loads_at) expect_cleared($sformatf("%s, edge %0d after release", label, k));
        else expect_forwarded($sformatf("%s, edge %0d after release", label, k));
      end
    end
    traffic = 1'b0;
  endtask

  // accumulator hold between a dump and the next segment start

  task automatic hold_case(input bit mode);
    localparam int GAP = 64;
    localparam int I_SUM = 5 + 7;
    localparam int Q_SUM = -3 + 11;
    logic [35:0] samples = pack_samples(5, -3, 7, 11);
    // taken 3 - p edges late, partial on dump_out 4 - p edges after the last chips are added
    int delay = 7 - 2 * int'(part_index);
    int first_dump, second_dump, count;
    logic [31:0] first, second, expected;
    string label = $sformatf("test_mode %0b", mode);

    reset(mode);
    repeat (8) drive(samples, 8'h00, '0);
    drive(samples, 8'h00, 31'(1 << SEG_START));
    repeat (SEGMENT - 1) drive(samples, 8'h00, '0);
    drive(samples, 8'h00, track_control(17));
    first_dump = last_capture;
    repeat (GAP - 1) drive(samples, 8'h00, '0);
    drive(samples, 8'h00, track_control(17));
    second_dump = last_capture;
    repeat (delay + 8) drive(samples, 8'h00, '0);

    count = 0;
    for (int e = first_dump - 8; e <= second_dump + delay + 4; e++) if (dump_seen[e]) count++;
    if (!dump_seen[first_dump + delay] || !dump_seen[second_dump + delay] || count != 2)
      fail($sformatf("%s: expected tracking partials %0d edges after each dump, saw %0d partials",
                     label, delay, count));
    first = dump_word[first_dump + delay];
    second = dump_word[second_dump + delay];

    expected = {16'(SEGMENT * Q_SUM), 16'(SEGMENT * I_SUM)};
    if (first !== expected)
      fail($sformatf("%s: first partial %h, expected %h", label, first, expected));

    if (!mode) begin
      if (second !== first)
        fail($sformatf("%s: partial after the hold %h, expected the same %h", label, second, first));
    end else begin
      expected = {16'((SEGMENT + GAP) * Q_SUM), 16'((SEGMENT + GAP) * I_SUM)};
      if (second === first || second !== expected)
        fail($sformatf("%s: partial after the open gap %h, expected %h", label, second, expected));
    end
    if (!failed) $display("%s: partials %h then %h", label, first, second);
  endtask

  task automatic test_hold();
    hold_case(1'b0);
    hold_case(1'b1);
  endtask

  // profile bank drain

  localparam logic [15:0] DRAIN_PHASE = 16'h6C35;

  int latency = 0;

  task automatic read_pixel(input int pixel, input logic [47:0] expected [LAGS], input string what);
    int first_request;
    busy(drain_control(0, pixel, 1'b0));
    first_request = last_capture;
    for (int lag = 1; lag < LAGS; lag++) busy(drain_control(lag, pixel, 1'b0));
    repeat (latency + 4) busy('0);
    for (int lag = 0; lag < LAGS; lag++) begin
      int at = first_request + lag + latency;
      if (!answer_seen[at] || answer_word[at] !== expected[lag])
        fail($sformatf("%s, lag %0d: answer %0b %h, expected %h", what, lag, answer_seen[at],
                       answer_word[at], expected[lag]));
    end
    for (int e = first_request; e < first_request + LAGS + latency + 3; e++)
      if (answer_seen[e] && (e < first_request + latency || e >= first_request + latency + LAGS))
        fail($sformatf("%s: answer with no request at edge %0d", what, e));
  endtask

  task automatic test_drain();
    logic [47:0] pixel0 [LAGS];
    logic [47:0] older [LAGS];
    logic [47:0] newer [LAGS];
    int older_start, pixel0_start, newer_start, request, dump_edge, differed, unknown, first_unknown;

    phase_in = {1'b0, DRAIN_PHASE};
    reset(1'b0);

    // pixel 1 then pixel 0 of bank 0, both first segments
    repeat (16) busy('0);
    busy(31'(1 << SEG_START));
    older_start = last_capture;
    repeat (SEGMENT - 1) busy('0);
    busy(dump_control(1, 1'b0) | 31'(1 << SEG_START));
    pixel0_start = last_capture;
    repeat (SEGMENT - 1) busy('0);
    busy(dump_control(0, 1'b0));
    repeat (120) busy('0);

    for (int lag = 0; lag < LAGS; lag++) begin
      older[lag] = first_word(older_start, lag, DRAIN_PHASE);
      pixel0[lag] = first_word(pixel0_start, lag, DRAIN_PHASE);
    end

    // latency of an idle bank
    busy(drain_control(5, 0, 1'b0));
    request = last_capture;
    repeat (20) busy('0);
    latency = 0;
    for (int e = request + 1; e <= request + 20; e++)
      if (answer_seen[e]) begin
        latency = e - request;
        break;
      end
    if (latency == 0) fail("no answer to a drain of an idle bank");
    if (!failed) $display("drain latency %0d edges from the capturing edge of the request", latency);

    // seen equalized 3 - p edges after the entry register, answered 7 - p edges after that
    if (latency != 10 - 2 * int'(part_index))
      fail($sformatf("drain answer %0d edges after the request, expected %0d", latency,
                     10 - 2 * int'(part_index)));
    if (answer_word[request + latency] !== pixel0[5])
      fail($sformatf("idle drain of lag 5: %h, expected %h", answer_word[request + latency], pixel0[5]));

    read_pixel(0, pixel0, "pixel 0");
    read_pixel(1, older, "pixel 1 before its rewrite");

    // pixel 1's new first segment, drained from its dump on
    repeat (12) busy('0);
    busy(31'(1 << SEG_START));
    newer_start = last_capture;
    repeat (SEGMENT - 1) busy('0);
    for (int lag = 0; lag < LAGS; lag++) newer[lag] = first_word(newer_start, lag, DRAIN_PHASE);

    foreach (pixel0[a])
      foreach (older[b])
        if (pixel0[a] == older[b] || pixel0[a] == newer[b] || older[a] == newer[b] || pixel0[a] == '0)
          fail("the stimulus gives two equal profile words");

    busy(dump_control(1, 1'b0) | drain_control(0, 0, 1'b0));
    dump_edge = last_capture;
    for (int n = 1; n < 150; n++) busy(drain_control(n % LAGS, 0, 1'b0));
    repeat (latency + 4) busy('0);

    differed = 0;
    unknown = 0;
    first_unknown = -1;
    for (int n = 0; n < 150; n++) begin
      int at = dump_edge + n + latency;
      bit known = 1'b0;
      if (!answer_seen[at]) fail($sformatf("no answer to drain %0d of the filling bank", n));
      if (answer_word[at] !== pixel0[n % LAGS]) begin
        differed++;
        foreach (newer[lag]) if (answer_word[at] === newer[lag]) known = 1'b1;
        if (!known) begin
          unknown++;
          if (first_unknown < 0) first_unknown = n;
        end
      end
    end
    if (!failed) $display("drains of the filling bank: %0d met another access, %0d of them returned no word being written",
                          differed, unknown);
    if (differed > LAGS)
      fail($sformatf("%0d drains of the filling bank met another access, at most %0d may", differed, LAGS));
    if (differed == 0) fail("no drain met a write, so the overlap was not tested");
    if (unknown > 0)
      fail($sformatf("drain %0d (lag %0d) returned %h, neither pixel 0's word %h nor a word being written",
                     first_unknown, first_unknown % LAGS, answer_word[dump_edge + first_unknown + latency],
                     pixel0[first_unknown % LAGS]));

    repeat (40) busy('0);
    read_pixel(1, newer, "pixel 1 after its rewrite");
    read_pixel(0, pixel0, "pixel 0 after pixel 1's rewrite");
  endtask

  // main

  initial begin
    int index;
    if (!$value$plusargs("test=%s", test_name)) test_name = "resets";
    case (test_name)
      "hold": part_index = 2'd3;
      default: part_index = 2'd0;
    endcase
    if ($value$plusargs("part=%d", index)) part_index = 2'(index);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    case (test_name)
      "resets": test_resets();
      "hold": test_hold();
      "drain": test_drain();
      default: fail("unknown test");
    endcase
    repeat (4) @(negedge clk);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #40us;
    fail("watchdog");
  end

endmodule
