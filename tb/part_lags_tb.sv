`timescale 1ns/1ps

module part_lags_tb;

  localparam int LAGS = 32;
  localparam int MAX_EDGES = 20000;
  localparam int MAX_REPORTS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] part_index = 2'd0;
  logic [35:0] smp_in = '0;
  logic [7:0] code_in = '0;
  logic [30:0] ctl_in = '0;
  logic [16:0] phase_in = '0;
  wire [1:0] scan_out;
  wire [35:0] smp_out;
  wire [7:0] code_out;
  wire [30:0] ctl_out;
  wire [16:0] phase_out;
  wire [32:0] dump_out;
  wire [32:0] peak_out;
  wire [48:0] rd_out;

  corr_part #(.LAGS(LAGS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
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
    .dump_in(33'd0),
    .dump_out(dump_out),
    .peak_in(33'd0),
    .peak_out(peak_out),
    .rd_in(49'd0),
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
  event rise;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      clk = !clk;
      if (clk) -> rise;
    end
  end

  // pixel timing and echo

  localparam int RUN_EDGES = 312;
  localparam int FIRST_START = 40;
  localparam int FIRST_DUMP = 104;
  localparam int SECOND_START = 120;
  localparam int PHASE_TURN = 112;
  localparam int DRAIN_START = 264;
  localparam int REFERENCE_SPACING = 64;
  localparam int ECHO_LAG = 29;
  localparam int ECHO_I = 90;
  localparam int ECHO_Q = -60;
  localparam int NOISE = 120;
  localparam int PHASE_FIRST = 16'h5a3c;
  localparam int PHASE_SECOND = 16'hc817;
  localparam int ATAN [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  // samples go to zero one segment after the first dump, so a later second dump adds only zero
  // chips and every spacing has to drain the words of spacing 64
  localparam int SAMPLES_END = FIRST_DUMP + REFERENCE_SPACING;

  localparam logic [30:0] SEG_START = 31'd1 << 0;
  localparam logic [30:0] DUMP = 31'd1 << 1;
  localparam logic [30:0] DUMP_WRITE = 31'd1 << 2;
  localparam logic [30:0] DUMP_FIRST = 31'd1 << 3;
  localparam logic [30:0] DUMP_LAST = 31'd1 << 4;
  localparam logic [30:0] TRACK_VALID = 31'd1 << 10;
  localparam logic [30:0] RD_REQ = 31'd1 << 18;

  // edges counted from a control word's entry register, equalizer's 3 - p included. the own peak
  // follows the last write, so it leaves at 2 x LAGS + 23 - 2p, not at the 71 - 2p of LAGS 24.
  function automatic int peak_edge(input int part);
    return 3 - part + 2 * LAGS + 23 - 2 * part;
  endfunction

  function automatic int partial_edge(input int part);
    return 3 - part + 4 - part;
  endfunction

  function automatic int answer_edge(input int part);
    return 3 - part + 7 - part;
  endfunction

  // captured outputs

  typedef struct {
    int edge_index;
    logic [48:0] value;
  } capture_t;

  class Trace;
    capture_t peaks [$];
    capture_t partials [$];
    capture_t answers [$];
  endclass

  function automatic capture_t capture(input int edge_index, input logic [48:0] value);
    capture_t entry;
    entry.edge_index = edge_index;
    entry.value = value;
    return entry;
  endfunction

  // stimulus

  int chip_i [2 * RUN_EDGES];
  int chip_q [2 * RUN_EDGES];
  bit code_chip [2 * RUN_EDGES];
  logic [7:0] code_word [RUN_EDGES];
  int unsigned noise_state = 32'h2f6e1d35;

  function automatic int unsigned noise_next();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic int noise_sample();
    return int'(noise_next() % (2 * NOISE + 1)) - NOISE;
  endfunction

  task automatic make_stimulus();
    for (int cycle = 0; cycle < RUN_EDGES; cycle++) begin
      code_word[cycle] = 8'(noise_next());
      code_chip[2 * cycle] = code_word[cycle][0];
      code_chip[2 * cycle + 1] = code_word[cycle][1];
    end
    for (int chip = 0; chip < 2 * RUN_EDGES; chip++) begin
      int sign = (chip >= ECHO_LAG && code_chip[chip - ECHO_LAG]) ? -1 : 1;
      chip_i[chip] = 0;
      chip_q[chip] = 0;
      if (chip < 2 * SAMPLES_END) begin
        chip_i[chip] = sign * ECHO_I + noise_sample();
        chip_q[chip] = sign * ECHO_Q + noise_sample();
      end
    end
  endtask

  function automatic logic [35:0] sample_word(input int cycle);
    return {9'(chip_q[2 * cycle + 1]), 9'(chip_i[2 * cycle + 1]),
            9'(chip_q[2 * cycle]), 9'(chip_i[2 * cycle])};
  endfunction

  // reference model

  // static class methods: the simulator builds their loops once, not at every call
  class Model;
    static task rotate(input int part_i, input int part_q, input int phase,
                       output int out_i, output int out_q);
      int quadrant = ((phase + 8192) >> 14) % 4;
      int rest = phase - 16384 * quadrant;
      int x;
      int y;
      int z;
      int last_x;
      if (rest >= 32768) rest -= 65536;
      case (quadrant)
        0: begin x = part_i; y = part_q; end
        1: begin x = part_q; y = -part_i; end
        2: begin x = -part_i; y = -part_q; end
        default: begin x = -part_q; y = part_i; end
      endcase
      x *= 4;
      y *= 4;
      z = -rest;
      for (int i = 0; i < 12; i++) begin
        last_x = x;
        if (z >= 0) begin
          x = x - (y >>> i);
          y = y + (last_x >>> i);
          z -= ATAN[i];
        end else begin
          x = x + (y >>> i);
          y = y - (last_x >>> i);
          z += ATAN[i];
        end
      end
      out_i = x >>> 2;
      out_q = y >>> 2;
    endtask

    static task despread(input int start, input int stop,
                         output int part_i [LAGS], output int part_q [LAGS]);
      for (int lag = 0; lag < LAGS; lag++) begin
        part_i[lag] = 0;
        part_q[lag] = 0;
        for (int chip = 2 * start; chip < 2 * stop; chip++) begin
          part_i[lag] += code_chip[chip - lag] ? -chip_i[chip] : chip_i[chip];
          part_q[lag] += code_chip[chip - lag] ? -chip_q[chip] : chip_q[chip];
        end
      end
    endtask
  endclass

  function automatic int saturate(input int value);
    if (value > 8388607) return 8388607;
    if (value < -8388608) return -8388608;
    return value;
  endfunction

  function automatic int magnitude(input int word_i, input int word_q);
    return (word_i < 0 ? -word_i : word_i) + (word_q < 0 ? -word_q : word_q);
  endfunction

  function automatic logic [48:0] peak_word(input int part, input int word_i [LAGS],
                                            input int word_q [LAGS]);
    int best = 0;
    for (int lag = 1; lag < LAGS; lag++)
      if (magnitude(word_i[lag], word_q[lag]) > magnitude(word_i[best], word_q[best])) best = lag;
    return 49'({1'b1, 2'(part), 5'(best), 25'(magnitude(word_i[best], word_q[best]))});
  endfunction

  task automatic predict(input int part, input int spacing, input bit write, input bit track,
                         input bit turn, input Trace want);
    int second = FIRST_DUMP + spacing;
    int first_i [LAGS];
    int first_q [LAGS];
    int second_i [LAGS];
    int second_q [LAGS];
    int word_i [LAGS];
    int word_q [LAGS];
    int turned_i;
    int turned_q;

    Model::despread(FIRST_START, FIRST_DUMP, first_i, first_q);
    Model::despread(SECOND_START, second, second_i, second_q);
    for (int lag = 0; lag < LAGS; lag++) begin
      Model::rotate(first_i[lag], first_q[lag], PHASE_FIRST, word_i[lag], word_q[lag]);
      if (word_i[lag] == 0 || word_q[lag] == 0)
        fail($sformatf("stimulus leaves a zero word at lag %0d", lag));
    end
    want.peaks.push_back(capture(FIRST_DUMP + peak_edge(part), peak_word(part, word_i, word_q)));

    if (write) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        Model::rotate(second_i[lag], second_q[lag], turn ? PHASE_SECOND : PHASE_FIRST,
                      turned_i, turned_q);
        word_i[lag] = saturate(word_i[lag] + turned_i);
        word_q[lag] = saturate(word_q[lag] + turned_q);
      end
      want.peaks.push_back(capture(second + peak_edge(part), peak_word(part, word_i, word_q)));
    end

    if (track)
      want.partials.push_back(capture(second + partial_edge(part),
                                      {17'd1, 16'(second_q[ECHO_LAG]), 16'(second_i[ECHO_LAG])}));

    for (int lag = 0; lag < LAGS; lag++)
      want.answers.push_back(capture(DRAIN_START + lag + answer_edge(part),
                                     {1'b1, 24'(word_q[lag]), 24'(word_i[lag])}));
  endtask

  // one pixel from reset

  task automatic play_pixel(input int part, input int spacing, input bit write, input bit track,
                            input bit turn, input Trace got);
    int second = FIRST_DUMP + spacing;
    logic [30:0] word;
    logic [15:0] phase;

    rst_n = 1'b0;
    part_index = 2'(part);
    ctl_in = '0;
    repeat (2) begin
      @(rise);
      #(period * 0.05);
      edge_count++;
    end
    rst_n = 1'b1;

    for (int cycle = 0; cycle < RUN_EDGES; cycle++) begin
      word = '0;
      if (cycle == FIRST_START || cycle == SECOND_START) word |= SEG_START;
      if (cycle == FIRST_DUMP) word |= DUMP | DUMP_WRITE | DUMP_FIRST | DUMP_LAST;
      if (cycle == second) begin
        word |= DUMP;
        if (write) word |= DUMP_WRITE | DUMP_LAST;
        if (track) word |= TRACK_VALID | 31'(part) << 11 | 31'(ECHO_LAG) << 13;
      end
      if (cycle >= DRAIN_START && cycle < DRAIN_START + LAGS)
        word |= RD_REQ | 31'(part) << 19 | 31'(cycle - DRAIN_START) << 21;

      phase = (turn && cycle >= PHASE_TURN) ? 16'(PHASE_SECOND) : 16'(PHASE_FIRST);
      ctl_in = word;
      smp_in = sample_word(cycle);
      code_in = code_word[cycle];
      phase_in = {cycle == 0 || (turn && cycle == PHASE_TURN), phase};

      @(rise);
      #(period * 0.05);
      if (peak_out !== '0) got.peaks.push_back(capture(cycle, 49'(peak_out)));
      if (dump_out !== '0) got.partials.push_back(capture(cycle, 49'(dump_out)));
      if (rd_out !== '0) got.answers.push_back(capture(cycle, rd_out));
      edge_count++;
    end
  endtask

  // comparison

  function automatic bit same_captures(input capture_t got [$], input capture_t want [$]);
    if (got.size() != want.size()) return 1'b0;
    foreach (got[k])
      if (got[k].edge_index != want[k].edge_index || got[k].value !== want[k].value) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string captures_text(input capture_t entries [$]);
    string text = "";
    foreach (entries[k])
      text = {text, $sformatf(" %h at %0d", entries[k].value, entries[k].edge_index)};
    return entries.size() == 0 ? " none" : text;
  endfunction

  task automatic check_trace(input string label, input Trace got, input Trace want);
    string text = "";
    string lags = "";
    string example = "";
    int wrong = 0;

    if (got.answers.size() != want.answers.size())
      text = {text, $sformatf(" %0d answers, expected %0d;", got.answers.size(), want.answers.size())};
    for (int lag = 0; lag < got.answers.size() && lag < want.answers.size(); lag++)
      if (got.answers[lag].edge_index != want.answers[lag].edge_index
          || got.answers[lag].value !== want.answers[lag].value) begin
        wrong++;
        lags = {lags, $sformatf(" %0d", lag)};
        if (example == "")
          example = $sformatf(", lag %0d %h at %0d, expected %h at %0d", lag,
                              got.answers[lag].value, got.answers[lag].edge_index,
                              want.answers[lag].value, want.answers[lag].edge_index);
      end
    if (wrong != 0) text = {text, $sformatf(" %0d words wrong, lags%s%s;", wrong, lags, example)};

    if (!same_captures(got.peaks, want.peaks))
      text = {text, " peak_out", captures_text(got.peaks), ", expected",
              captures_text(want.peaks), ";"};
    if (!same_captures(got.partials, want.partials))
      text = {text, " dump_out", captures_text(got.partials), ", expected",
              captures_text(want.partials), ";"};

    if (text != "") fail({label, ":", text.substr(0, text.len() - 2)});
  endtask

  // the second dump's outputs move with it; the first dump's peak and the drain stay put
  task automatic shift_reference(input Trace reference, input int delay, input Trace want);
    foreach (reference.peaks[k])
      want.peaks.push_back(capture(reference.peaks[k].edge_index + (k > 0 ? delay : 0),
                                   reference.peaks[k].value));
    foreach (reference.partials[k])
      want.partials.push_back(capture(reference.partials[k].edge_index + delay,
                                      reference.partials[k].value));
    foreach (reference.answers[k]) want.answers.push_back(reference.answers[k]);
  endtask

  // runs

  typedef struct {
    string name;
    int part;
    bit write;
    bit track;
    bit turn;
    int spacing;
  } pixel_run_t;

  pixel_run_t pixel_runs [$];

  // each group starts with the reference spacing, which its later runs are checked against
  task automatic add_runs(input string name, input int part, input bit write, input bit track,
                          input bit turn, input int spacings [$]);
    pixel_run_t entry;
    entry.name = name;
    entry.part = part;
    entry.write = write;
    entry.track = track;
    entry.turn = turn;
    entry.spacing = REFERENCE_SPACING;
    pixel_runs.push_back(entry);
    foreach (spacings[k]) begin
      entry.spacing = spacings[k];
      pixel_runs.push_back(entry);
    end
  endtask

  task automatic run_spacing();
    Trace reference;
    Trace got;
    Trace want;
    string label;

    make_stimulus();

    add_runs("second dump without write", 0, 1'b0, 1'b0, 1'b0,
             '{65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77});
    add_runs("tracked second dump", 3, 1'b0, 1'b1, 1'b0, '{65, 67, 69, 71, 73, 75, 77});

    // at spacing 65 a writing second dump reads lag 0 as the first dump writes lag 31
    add_runs("second dump that writes", 1, 1'b1, 1'b0, 1'b0,
             '{65, 66, 67, 69, 70, 71, 73, 75, 76, 77});
    add_runs("second dump that writes at a new phase", 2, 1'b1, 1'b0, 1'b1,
             '{65, 67, 69, 71, 73, 75, 77});

    foreach (pixel_runs[k]) begin
      got = new;
      want = new;
      play_pixel(pixel_runs[k].part, pixel_runs[k].spacing, pixel_runs[k].write,
                 pixel_runs[k].track, pixel_runs[k].turn, got);
      label = $sformatf("%s at spacing %0d, partition %0d", pixel_runs[k].name,
                        pixel_runs[k].spacing, pixel_runs[k].part);
      if (pixel_runs[k].spacing == REFERENCE_SPACING) begin
        reference = got;
        predict(pixel_runs[k].part, pixel_runs[k].spacing, pixel_runs[k].write,
                pixel_runs[k].track, pixel_runs[k].turn, want);
        label = {label, ", against the model"};
      end else
        shift_reference(reference, pixel_runs[k].spacing - REFERENCE_SPACING, want);
      check_trace(label, got, want);
    end
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "spacing";
    if (test_name == "spacing") run_spacing();
    else fail({"no test named ", test_name});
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
