`timescale 1ns/1ps

module corr_tb;

  localparam int LAGS = 24;
  localparam int NLAGS = 4 * LAGS;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_PIXELS = MAX_BEATS / NLAGS;
  localparam int MAX_EVENT_WORDS = 4096;
  localparam int MAX_TRACE_WORDS = 2048;
  localparam int MAX_GROUPS = 16;
  localparam int MAX_FAILURES = 12;
  localparam logic [31:0] MAGIC = 32'h434F5252;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] CONFIG = 12'h002;
  localparam logic [11:0] THRESHOLD = 12'h003;
  localparam logic [11:0] PHASE = 12'h004;
  localparam logic [11:0] FREQ = 12'h005;
  localparam logic [11:0] CODE = 12'h006;
  localparam logic [11:0] STATUS = 12'h007;
  localparam logic [11:0] DROPPED = 12'h008;
  localparam logic [11:0] PIXELS = 12'h009;
  localparam logic [11:0] PEAK = 12'h00A;
  localparam logic [11:0] CODE_RAM = 12'h800;

  localparam logic [31:0] ID_VALUE = {24'h434F52, 8'(LAGS)};
  localparam logic [31:0] CONFIG_RESET = 32'h0062_7F02;

  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int SWAP = 2;
  localparam int TRACE = 3;
  localparam int POLL = 4;
  localparam int HOST_RESET = 5;
  localparam int CLOCK_RESET = 6;
  localparam int SYNC_PULSE = 7;
  localparam int TEST_MODE = 8;

  localparam int READY_ALWAYS = 0;
  localparam int READY_HALF = 1;
  localparam int READY_LOW_UNTIL = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_SCHEDULE = 4;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic adc_sync = 1'b0;
  logic [63:0] adc_data = '0;
  logic prof_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire prof_valid;
  wire [63:0] prof_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] scan_out;

  corr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_sync(adc_sync),
    .adc_data(adc_data),
    .prof_valid(prof_valid),
    .prof_ready(prof_ready),
    .prof_data(prof_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .host_clk(host_clk),
    .host_rst_n(host_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  string test_name = "";
  string case_dir = "";
  string run_label = "";
  int failures = 0;
  int seed = 1;
  logic [31:0] prng = 32'h1;
  bit checks_on = 1'b0;

  function automatic logic [31:0] random32();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (t=%0t)", run_label, message, $time);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", run_label, failures);
      $finish;
    end
  endtask

  // clocks

  real clk_half = 3.759;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // host_clk starts 3.3 ns late so that its edges wander across the clk period
  initial begin
    #3.3;
    forever #10.0 host_clk = ~host_clk;
  end

  longint clk_count = 0;
  longint base = 0;

  realtime clk_rise = 0;

  always @(posedge clk) begin
    clk_count = clk_count + 1;
    clk_rise = $realtime;
  end

  function automatic longint cycle();
    return clk_count - base;
  endfunction

  // case data

  logic [67:0] adc_mem [MAX_WORDS];
  logic [63:0] expect_early [MAX_BEATS];
  logic [63:0] expect_late [MAX_BEATS];
  logic [31:0] param [32];
  logic [31:0] case_info [2];
  logic [31:0] setup_events [MAX_EVENT_WORDS];
  logic [31:0] run_events [MAX_EVENT_WORDS];
  logic [31:0] post_events [MAX_EVENT_WORDS];
  logic [31:0] pixel_info [4 * MAX_PIXELS];
  logic [31:0] trace [MAX_TRACE_WORDS];

  int adc_words = 0;
  int beat_total = 0;
  int pixel_total = 0;
  int pixel_cycles = 0;
  int ready_mode = READY_ALWAYS;
  longint ready_arg = 0;
  int trace_total = 0;
  bit has_alternative = 1'b0;
  int coherence_tolerance = 0;
  int coherence_first = 0;
  longint free_lo = 0;
  longint free_hi = 0;
  bit print_figure = 1'b0;
  logic [31:0] phase_initial = '0;
  int stall_at = 0;
  int stall_cycles = 0;

  task automatic load_run(input int index);
    string prefix;
    prefix = $sformatf("%s/r%0d_", case_dir, index);
    foreach (param[i]) param[i] = '0;
    $readmemh({prefix, "param.hex"}, param);
    if (param[0] !== MAGIC || param[17] !== 32'(index)) begin
      fail($sformatf("cannot read %sparam.hex (run the case generator)", prefix));
      $finish;
    end
    adc_words = int'(param[1]);
    beat_total = int'(param[2]);
    pixel_total = int'(param[3]);
    pixel_cycles = int'(param[4]);
    ready_mode = int'(param[5]);
    ready_arg = longint'(param[6]);
    trace_total = int'(param[10]);
    has_alternative = param[11][0];
    coherence_tolerance = int'(param[13]);
    coherence_first = int'(param[14]);
    free_lo = longint'(param[15]);
    free_hi = longint'(param[16]);
    print_figure = param[19][0];
    phase_initial = param[20];
    stall_at = int'(param[21]);
    stall_cycles = int'(param[22]);
    if (adc_words > MAX_WORDS || beat_total > MAX_BEATS || 8 * int'(param[8]) > MAX_EVENT_WORDS
        || 2 * trace_total > MAX_TRACE_WORDS) begin
      fail("case is larger than the bench arrays");
      $finish;
    end
    $readmemh({prefix, "adc.hex"}, adc_mem);
    $readmemh({prefix, "beats.hex"}, expect_early);
    if (has_alternative) $readmemh({prefix, "alt.hex"}, expect_late);
    $readmemh({prefix, "pix.hex"}, pixel_info);
    $readmemh({prefix, "trace.hex"}, trace);
    $readmemh({prefix, "setup.hex"}, setup_events);
    $readmemh({prefix, "events.hex"}, run_events);
    $readmemh({prefix, "post.hex"}, post_events);
  endtask

  // adc stream

  bit streaming = 1'b0;
  bit force_sync = 1'b0;
  bit stream_done = 1'b0;
  int adc_index = 0;

  always @(negedge clk) begin
    if (streaming) begin
      if (adc_index == 0) base = clk_count + 1;
      adc_sync = adc_mem[adc_index][64];
      adc_data = adc_mem[adc_index][63:0];
      adc_index++;
      if (adc_index == adc_words) begin
        streaming = 1'b0;
        stream_done = 1'b1;
      end
    end else begin
      adc_sync = force_sync;
      adc_data = {random32(), random32()};
    end
  end

  // profile stream

  bit expect_beats = 1'b0;
  int beat_count = 0;
  bit pixel_early_ok [MAX_PIXELS];
  bit pixel_late_ok [MAX_PIXELS];
  real pixel_measured [MAX_PIXELS];
  longint first_last_beat = -1;
  bit pending_beat = 1'b0;
  logic [63:0] pending_data = '0;
  int since_release = 0;
  int mismatch_reports = 0;
  int order_reports = 0;
  bit in_bank = 1'b0;

  function automatic string beat_text(input logic [63:0] value);
    return $sformatf("i=%0d q=%0d lag=%0d pixel=%0d count=%0d last=%0d",
                     $signed(value[23:0]), $signed(value[47:24]), value[54:48], value[58:55],
                     value[62:59], value[63]);
  endfunction

  function automatic int pixel_group(input int pixel);
    return int'($signed(pixel_info[4 * pixel + 1]));
  endfunction

  task automatic take_beat(input logic [63:0] value);
    int pixel;
    int lag;
    if (!expect_beats || beat_count >= beat_total) begin
      fail($sformatf("unexpected beat %0d at cycle %0d: %s", beat_count, cycle(), beat_text(value)));
      return;
    end
    pixel = beat_count / NLAGS;
    lag = beat_count % NLAGS;
    if (value[63:48] !== expect_early[beat_count][63:48] && order_reports < 6) begin
      order_reports++;
      fail($sformatf("beat %0d at cycle %0d is lost, repeated or out of order: expected %s, seen %s",
                     beat_count, cycle(), beat_text(expect_early[beat_count]), beat_text(value)));
    end
    if (value !== expect_early[beat_count]) begin
      pixel_early_ok[pixel] = 1'b0;
      if (pixel_group(pixel) < 0 && mismatch_reports < 6) begin
        mismatch_reports++;
        fail($sformatf("beat %0d (pixel %0d of the run) at cycle %0d: expected %s, seen %s",
                       beat_count, pixel_info[4 * pixel], cycle(),
                       beat_text(expect_early[beat_count]), beat_text(value)));
      end
    end
    if (has_alternative && value !== expect_late[beat_count]) pixel_late_ok[pixel] = 1'b0;
    if (lag == int'(pixel_info[4 * pixel + 2])) begin
      pixel_measured[pixel] = $sqrt($itor($signed(value[23:0])) ** 2 + $itor($signed(value[47:24])) ** 2);
    end
    if (value[63] && first_last_beat < 0) first_last_beat = cycle();
    beat_count++;
  endtask

  // skid coverage
  int skid_empty_taken = 0;
  int skid_refilled = 0;
  bit after_transfer = 1'b0;
  bit after_gap = 1'b0;

  longint first_delay = -1;

  function automatic longint pixel_end(input int pixel);
    return longint'(pixel_info[4 * pixel] + 1) * pixel_cycles;
  endfunction

  int stall_left = 0;
  bit stall_done = 1'b0;
  int gap_left = 0;
  int gap_next = 1;

  // a period of 1024 cycles: held high, toggled, low for single cycles at growing spacing,
  // a long stall, then high for single cycles
  function automatic logic scheduled_ready(input longint count);
    int phase = int'(count % 1024);
    if (phase < 256) return 1'b1;
    if (phase < 384) return phase[0];
    if (phase < 640) begin
      if (gap_left > 0) begin
        gap_left--;
        return 1'b1;
      end
      gap_next = gap_next % 7 + 1;
      gap_left = gap_next;
      return 1'b0;
    end
    if (phase < 940) return 1'b0;
    return phase % 3 == 0;
  endfunction

  // prof_ready for the coming edge, and the beat that edge will transfer
  always @(negedge clk) begin
    logic ready;
    int next_last;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_HALF: ready = clk_count[0];
      READY_LOW_UNTIL: ready = streaming || stream_done ? cycle() + 1 >= ready_arg : 1'b0;
      READY_SCHEDULE: ready = scheduled_ready(clk_count);
      default: ready = random32() % 256 < ready_arg;
    endcase

    // The last beat of a bank is held and taken at the edge that writes the next bank's first
    // word into the empty FIFO, two cycles before that word would reach an idle port. The skid
    // register is then empty when the transfer is seen. The delay from the end of a bank's last
    // pixel to its first beat is measured on the run's first bank.
    if (ready_mode == READY_SCHEDULE && prof_valid === 1'b1) begin
      if (beat_count == 0 && first_delay < 0)
        first_delay = cycle() - pixel_end(int'(prof_data[62:59]) - 1);
      next_last = beat_count / NLAGS + 256 / LAGS;
      if (next_last >= pixel_total) next_last = pixel_total - 1;
      if (prof_data[63] === 1'b1 && beat_count + 1 < beat_total && first_delay >= 0)
        ready = cycle() + 2 >= pixel_end(next_last) + first_delay;
    end

    if (stall_at > 0 && !stall_done && beat_count == stall_at) begin
      stall_left = stall_cycles;
      stall_done = 1'b1;
    end
    if (stall_left > 0) begin
      ready = 1'b0;
      stall_left--;
    end
    prof_ready = ready;
    if (checks_on) begin
      if (!rst_n || since_release > 0) begin
        if (prof_valid !== 1'b0) fail("prof_valid is not 0 in reset or in the cycle after its release");
        pending_beat = 1'b0;
        in_bank = 1'b0;
        after_transfer = 1'b0;
        after_gap = 1'b0;
      end else begin
        if (prof_valid !== 1'b0 && prof_valid !== 1'b1) fail("prof_valid is unknown");
        if (pending_beat && (prof_valid !== 1'b1 || prof_data !== pending_data))
          fail($sformatf("beat withdrawn or changed before transfer at cycle %0d", cycle()));
        if (in_bank && prof_valid !== 1'b1)
          fail($sformatf("prof_valid is 0 within a bank at cycle %0d, after %0d beats", cycle(), beat_count));
        in_bank = prof_valid === 1'b1 && !(ready && prof_data[63]);

        // an idle cycle right after a transfer, then a beat
        if (after_gap && prof_valid === 1'b1) skid_refilled++;
        after_gap = after_transfer && prof_valid !== 1'b1;
        if (after_gap) skid_empty_taken++;
        after_transfer = prof_valid === 1'b1 && ready;

        if (prof_valid === 1'b1 && ready) take_beat(prof_data);
        pending_beat = prof_valid === 1'b1 && !ready;
        pending_data = prof_data;
      end
      if (since_release > 0) since_release--;
    end
  end

  // register port

  realtime host_rise = 0;
  always @(posedge host_clk) host_rise = $realtime;

  always @(reg_ack or reg_rdata) begin
    if (checks_on && host_rst_n === 1'b1 && $realtime != host_rise)
      fail("reg_ack or reg_rdata changed away from a host_clk edge");
  end

  always @(posedge reg_ack) begin
    if (checks_on && host_rst_n === 1'b1 && reg_req !== 1'b1) fail("reg_ack rose with no request");
  end

  // The handshake is sampled 0.5 ns after each host_clk edge, when reg_ack has its new value and
  // reg_req still holds what the edge registered. An answer takes at least 4 cycles, for two
  // synchronizers and the clk side's three edges.
  localparam int ACK_RISE_MIN = 4;
  localparam int ACK_FALL_MIN = 1;

  int host_edge = 0;
  int request_edge = 0;
  int drop_edge = 0;
  bit request_held = 1'b0;
  bit ack_held = 1'b0;
  bit request_answered = 1'b0;
  int rise_min = 1000;
  int rise_max = 0;
  int fall_min = 1000;
  int fall_max = 0;

  always @(posedge host_clk) begin
    #0.5;
    host_edge++;
    if (host_rst_n !== 1'b1) begin
      request_held = 1'b0;
      ack_held = 1'b0;
      request_answered = 1'b0;
    end else begin
      if (reg_req === 1'b1 && !request_held) begin
        request_edge = host_edge;
        request_answered = 1'b0;
      end
      if (reg_req !== 1'b1 && request_held) drop_edge = host_edge;

      if (reg_ack === 1'b1 && !ack_held && reg_req === 1'b1) begin
        if (rise_min > host_edge - request_edge) rise_min = host_edge - request_edge;
        if (rise_max < host_edge - request_edge) rise_max = host_edge - request_edge;
        if (checks_on && request_answered)
          fail($sformatf("reg_ack rose a second time for the request registered %0d host_clk cycles before",
                         host_edge - request_edge));
        else if (checks_on && host_edge - request_edge < ACK_RISE_MIN)
          fail($sformatf("reg_ack rose %0d host_clk cycles after the request was registered, too soon to answer it",
                         host_edge - request_edge));
        request_answered = 1'b1;
      end

      if (reg_ack !== 1'b1 && ack_held) begin
        if (checks_on && reg_req === 1'b1) fail("reg_ack fell while reg_req was held");
        else begin
          if (fall_min > host_edge - drop_edge) fall_min = host_edge - drop_edge;
          if (fall_max < host_edge - drop_edge) fall_max = host_edge - drop_edge;
          if (checks_on && host_edge - drop_edge < ACK_FALL_MIN)
            fail($sformatf("reg_ack fell %0d host_clk cycles after the request was dropped", host_edge - drop_edge));
        end
      end

      request_held = reg_req === 1'b1;
      ack_held = reg_ack === 1'b1;
    end
  end

  always @(negedge host_clk) begin
    if (checks_on && host_rst_n === 1'b0 && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail("reg_ack or reg_rdata is not 0 in host reset");
  end

  // both resets act at once on assertion
  always @(negedge host_rst_n) begin
    #0.1;
    if (checks_on && (reg_ack !== 1'b0 || reg_rdata !== '0)) fail("reg_ack or reg_rdata did not clear as host_rst_n fell");
  end

  always @(negedge rst_n) begin
    #0.1;
    if (checks_on && prof_valid !== 1'b0) fail("prof_valid did not clear as rst_n fell");
  end

  longint access_capture = 0;
  longint access_ack = 0;
  realtime access_drop = 0;
  bit access_abandoned = 1'b0;

  task automatic host_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata);
    int wait_cycles;
    @(negedge host_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    access_abandoned = 1'b0;
    @(posedge host_clk);
    access_capture = cycle();
    wait_cycles = 0;
    rdata = '0;
    forever begin
      @(negedge host_clk);
      if (host_rst_n !== 1'b1) begin
        access_abandoned = 1'b1;
        reg_req = 1'b0;
        access_drop = $realtime;
        return;
      end
      if (reg_ack === 1'b1) break;
      wait_cycles++;
      if (wait_cycles == 400) begin
        fail($sformatf("no reg_ack for %s of 0x%03x", write ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    access_ack = cycle();
    reg_req = 1'b0;
    access_drop = $realtime;
    if (write && rdata !== '0) fail($sformatf("reg_rdata is 0x%08x after a write of 0x%03x", rdata, addr));
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && host_rst_n === 1'b1) begin
      @(negedge host_clk);
      wait_cycles++;
      if (wait_cycles == 400) begin
        fail($sformatf("reg_ack stays high after the request of 0x%03x fell", addr));
        return;
      end
    end
  endtask

  task automatic host_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, addr, data, ignored);
  endtask

  task automatic host_read(input logic [11:0] addr, output logic [31:0] data);
    host_access(1'b0, addr, '0, data);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value,
                             input logic [31:0] mask = '1);
    logic [31:0] data;
    host_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x under mask 0x%08x at cycle %0d",
                     addr, data, value, mask, cycle()));
  endtask

  // execution window of the last access on the clk side, from the edge that
  // captured the request to the synchronized request rising plus a few cycles
  function automatic longint window_lo();
    return access_capture + 1;
  endfunction

  function automatic longint window_hi();
    return access_capture + 6 < access_ack ? access_capture + 6 : access_ack;
  endfunction

  // resets

  // rst_n moves 1 ns after a rising edge, away from the falling edge at which the
  // beats are taken, so a reset never races the beat monitor
  task automatic clock_reset(input int cycles);
    @(posedge clk);
    #1.0 rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1.0 rst_n = 1'b1;
    since_release = 2;
  endtask

  task automatic host_reset(input int cycles);
    @(posedge host_clk);
    #5.0 host_rst_n = 1'b0;
    repeat (cycles) @(posedge host_clk);
    #5.0 host_rst_n = 1'b1;
  endtask

  task automatic power_up(input bit shortest);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    reg_req = 1'b0;
    prof_ready = 1'b0;
    fork
      begin
        repeat (shortest ? 5 : 12) @(posedge clk);
        #1.0 rst_n = 1'b1;
      end
      begin
        repeat (shortest ? 5 : 6) @(posedge host_clk);
        #5.0 host_rst_n = 1'b1;
      end
    join
    since_release = 2;
    checks_on = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // reset values of the clock domain
  task automatic expect_reset_values();
    expect_read(CTRL, 0);
    expect_read(CONFIG, CONFIG_RESET);
    expect_read(THRESHOLD, 0);
    expect_read(PHASE, 0);
    expect_read(FREQ, 0);
    expect_read(CODE, 0);
    expect_read(STATUS, 0);
    expect_read(DROPPED, 0);
    expect_read(PIXELS, 0);
    expect_read(PEAK, 0);
  endtask

  // events

  bit run_aborted = 1'b0;
  bit group_early_legal [MAX_GROUPS];
  bit group_late_legal [MAX_GROUPS];
  bit group_used [MAX_GROUPS];
  int trace_checked = 0;

  localparam int SETUP_LIST = 0;
  localparam int RUN_LIST = 1;
  localparam int POST_LIST = 2;

  function automatic logic [31:0] event_word(input int list, input int index);
    case (list)
      SETUP_LIST: return setup_events[index];
      RUN_LIST: return run_events[index];
      default: return post_events[index];
    endcase
  endfunction

  task automatic do_event(input int list, input int index);
    int kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] aux1;
    logic [31:0] aux2;
    logic [31:0] value;
    longint lo;
    longint hi;
    kind = int'(event_word(list, 8 * index + 1));
    addr = event_word(list, 8 * index + 2);
    data = event_word(list, 8 * index + 3);
    expected = event_word(list, 8 * index + 4);
    mask = event_word(list, 8 * index + 5);
    aux1 = event_word(list, 8 * index + 6);
    aux2 = event_word(list, 8 * index + 7);
    case (kind)
      WRITE: begin
        host_write(addr, data);
        lo = window_lo();
        hi = window_hi();
        if (aux2 != 0 && (lo < longint'(aux1) || hi > longint'(aux2)))
          fail($sformatf("write of 0x%03x executed in cycles %0d to %0d, outside %0d to %0d",
                         addr, lo, hi, aux1, aux2));
      end
      READ: expect_read(addr, expected, mask);
      SWAP: begin
        host_write(addr, data);
        lo = window_lo();
        hi = window_hi();
        group_used[aux1] = 1'b1;
        group_early_legal[aux1] = lo <= longint'(aux2);
        group_late_legal[aux1] = hi > longint'(aux2);
        $display("swap %0d executed in cycles %0d to %0d, cut-off %0d", aux1, lo, hi, aux2);
      end
      TRACE: begin
        int done;
        bit clear;
        host_read(addr, value);
        lo = window_lo();
        hi = window_hi();
        done = 0;
        clear = 1'b1;
        for (int s = 0; s < trace_total; s++) begin
          longint segment_end = 64 * (s + 2);
          if (segment_end + longint'(aux2) < lo) done = s + 1;
          else if (segment_end + longint'(aux1) <= hi) clear = 1'b0;
        end
        if (clear) begin
          if (done > 0) expected = trace[2 * (done - 1) + (addr == FREQ ? 1 : 0)];
          if (addr == PHASE) expected &= 32'hFFFF;
          trace_checked++;
          if (value !== expected)
            fail($sformatf("%s read in cycles %0d to %0d after %0d segment ends gave 0x%08x, model 0x%08x",
                           addr == PHASE ? "PHASE" : "FREQ", lo, hi, done, value, expected));
        end
      end
      POLL: begin
        int tries;
        tries = 0;
        do begin
          host_read(addr, value);
          tries++;
        end while ((value & mask) !== (expected & mask) && tries < 2000);
        if ((value & mask) !== (expected & mask))
          fail($sformatf("0x%03x never reached 0x%08x under mask 0x%08x", addr, expected, mask));
      end
      HOST_RESET: begin
        fork
          host_read(addr, value);
          begin
            @(posedge reg_req);
            repeat (int'(aux1)) @(posedge host_clk);
            #5.0 host_rst_n = 1'b0;
            repeat (int'(aux2)) @(posedge host_clk);
            #5.0 host_rst_n = 1'b1;
          end
        join
        if (!access_abandoned) fail("the access under host reset was not abandoned");
        expect_read(addr, expected, mask);
      end
      // the reset is left asserted for the test to release
      CLOCK_RESET: begin
        @(posedge clk);
        #1.0 rst_n = 1'b0;
        repeat (int'(aux2)) @(posedge clk);
        expect_beats = 1'b0;
        streaming = 1'b0;
        run_aborted = 1'b1;
        $display("%s: rst_n at cycle %0d after %0d beats", run_label, cycle(), beat_count);
      end
      SYNC_PULSE: begin
        @(posedge clk);
        #1.0 force_sync = 1'b1;
        @(posedge clk);
        #1.0 force_sync = 1'b0;
        repeat (8) @(posedge clk);
      end
      TEST_MODE: begin
        #1.0 test_mode = 1'b1;
        repeat (int'(aux2)) @(posedge clk);
        #1.0 test_mode = 1'b0;
      end
      default: fail($sformatf("unknown event kind %0d", kind));
    endcase
  endtask

  // runs

  task automatic run_case(input int index);
    longint limit;
    load_run(index);
    run_label = $sformatf("%s run %0d", test_name, index);
    for (int p = 0; p < MAX_PIXELS; p++) begin
      pixel_early_ok[p] = 1'b1;
      pixel_late_ok[p] = 1'b1;
      pixel_measured[p] = 0.0;
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_used[g] = 1'b0;
      group_early_legal[g] = 1'b0;
      group_late_legal[g] = 1'b0;
    end
    beat_count = 0;
    skid_empty_taken = 0;
    skid_refilled = 0;
    first_delay = -1;
    mismatch_reports = 0;
    order_reports = 0;
    first_last_beat = -1;
    trace_checked = 0;
    run_aborted = 1'b0;
    stall_done = 1'b0;

    for (int i = 0; i < int'(param[7]); i++) do_event(SETUP_LIST, i);

    expect_beats = 1'b1;
    stream_done = 1'b0;
    adc_index = 0;
    @(posedge clk);
    streaming = 1'b1;
    while (adc_index == 0) @(posedge clk);

    for (int i = 0; i < int'(param[8]) && !run_aborted; i++) begin
      while (cycle() < longint'(run_events[8 * i])) @(posedge clk);
      do_event(RUN_LIST, i);
    end
    if (run_aborted) return;

    // beats still queued when prof_ready stalls keep STATUS.draining up
    if (stall_at > 0) begin
      while (!stall_done && cycle() < longint'(adc_words) + 40 * longint'(beat_total)) @(posedge clk);
      repeat (20) @(posedge clk);
      if (stall_left > 40) expect_read(STATUS, 32'h10, 32'h1C);
      else fail("prof_ready stall ended before STATUS was read");
    end

    limit = longint'(adc_words) + 40 * longint'(beat_total) + 20000;
    while ((!stream_done || beat_count < beat_total) && cycle() < limit) @(posedge clk);
    if (beat_count < beat_total)
      fail($sformatf("only %0d of %0d beats arrived by cycle %0d", beat_count, beat_total, cycle()));
    for (int i = 0; i < int'(param[9]); i++) do_event(POST_LIST, i);
    repeat (64) @(posedge clk);
    expect_beats = 1'b0;
    $display("%s: %0d beats of %0d pixels checked, cycle %0d", run_label, beat_count, pixel_total, cycle());
    $display("%s: port idle after a transfer %0d times, %0d of them for exactly one cycle",
             run_label, skid_empty_taken, skid_refilled);
    if (ready_mode == READY_SCHEDULE && skid_refilled == 0)
      fail("no transfer was followed by exactly one idle cycle, so the skid register was never found empty with a word waiting");
    check_pixels();
  endtask

  task automatic check_pixels();
    int checked;
    int first;
    int last;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      bit early_ok;
      bit late_ok;
      bit any;
      early_ok = 1'b1;
      late_ok = 1'b1;
      any = 1'b0;
      for (int p = 0; p < pixel_total; p++) begin
        if (pixel_group(p) == g) begin
          any = 1'b1;
          early_ok &= pixel_early_ok[p];
          late_ok &= pixel_late_ok[p];
        end
      end
      if (!any) continue;
      if (!group_used[g]) fail($sformatf("swap %0d was never requested", g));
      else if (group_early_legal[g] && early_ok)
        $display("swap %0d took effect at the first period start", g);
      else if (group_late_legal[g] && late_ok)
        $display("swap %0d took effect one period later", g);
      else
        fail($sformatf("swap %0d: profiles match the early period %0d (legal %0d), the late one %0d (legal %0d)",
                       g, early_ok, group_early_legal[g], late_ok, group_late_legal[g]));
    end

    for (int p = coherence_first; coherence_tolerance > 0 && p < pixel_total; p++) begin
      real reference;
      reference = $itor(pixel_info[4 * p + 3]);
      if (pixel_measured[p] < reference * coherence_tolerance / 1000.0)
        fail($sformatf("pixel %0d peak magnitude %0.0f is below %0d/1000 of the coherent sum %0.0f",
                       pixel_info[4 * p], pixel_measured[p], coherence_tolerance, reference));
    end

    if (free_hi > 0 && (first_last_beat < free_lo || first_last_beat > free_hi))
      $display("note: the first bank ended at cycle %0d, outside %0d to %0d assumed for the drops",
               first_last_beat, free_lo, free_hi);

    if (trace_total > 0 && trace_checked == 0) fail("no PHASE or FREQ read fell in a quiet part of a segment");
    if (trace_total > 0) $display("%0d PHASE and FREQ reads checked against the trace", trace_checked);

    if (print_figure) begin
      checked = 0;
      first = -1;
      last = -1;
      for (int p = 0; p < pixel_total; p++) begin
        if (pixel_early_ok[p] && p < beat_count / NLAGS) begin
          checked++;
          if (first < 0) first = int'(pixel_info[4 * p]);
          last = int'(pixel_info[4 * p]);
        end
      end
      if (checked > 0)
        $display("FIGURE samples_per_cycle %0.3f",
                 8.0 * checked * pixel_cycles / ((last - first + 1) * pixel_cycles));
      else
        $display("FIGURE samples_per_cycle 0");
    end
  endtask

  task automatic read_case();
    foreach (case_info[i]) case_info[i] = '0;
    $readmemh({case_dir, "/case.hex"}, case_info);
    if (case_info[0] !== MAGIC) begin
      fail($sformatf("no case data in %s (run the case generator)", case_dir));
      $finish;
    end
  endtask

  // registers

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [10] = '{12'h00B, 12'h00F, 12'h010, 12'h0FF, 12'h101, 12'h102,
                                  12'h3FF, 12'h400, 12'h7FF, 12'hC00};
    run_label = "registers";
    expect_read(ID, ID_VALUE);
    expect_reset_values();

    host_write(CONFIG, '1);
    expect_read(CONFIG, 32'h00FF_7FFF);
    value = random32();
    host_write(CONFIG, value);
    expect_read(CONFIG, value & 32'h00FF_7FFF);
    host_write(THRESHOLD, '1);
    expect_read(THRESHOLD, 32'h01FF_FFFF);
    value = random32();
    host_write(THRESHOLD, value);
    expect_read(THRESHOLD, value & 32'h01FF_FFFF);
    host_write(PHASE, '1);
    expect_read(PHASE, 32'h0000_FFFF);
    value = random32();
    host_write(PHASE, value);
    expect_read(PHASE, value & 32'h0000_FFFF);
    expect_read(FREQ, 0);

    host_write(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 2);
    expect_read(STATUS, 0);
    host_write(CTRL, 1);
    expect_read(CTRL, 1);
    expect_read(STATUS, 32'h8);
    host_write(CTRL, 0);
    expect_read(CTRL, 0);
    expect_read(STATUS, 0);

    host_write(ID, '1);
    expect_read(ID, ID_VALUE);
    host_write(FREQ, '1);
    expect_read(FREQ, 0);
    host_write(PIXELS, '1);
    expect_read(PIXELS, 0);
    host_write(PEAK, '1);
    expect_read(PEAK, 0);
    host_write(CODE, 32'h0000_00FF);
    expect_read(CODE, 0);
    host_write(STATUS, '1);
    expect_read(STATUS, 0);
    host_write(DROPPED, '1);
    expect_read(DROPPED, 0);

    host_write(CONFIG, 32'h0012_3456);
    host_write(THRESHOLD, 32'h0000_0777);
    foreach (unmapped[i]) begin
      host_write(unmapped[i], random32() | 32'h1);
      expect_read(unmapped[i], 0);
    end
    expect_read(CTRL, 0);
    expect_read(CONFIG, 32'h0012_3456);
    expect_read(THRESHOLD, 32'h0000_0777);
    expect_read(CODE, 0);

    // bank 1 is writable and its window reads 0, bank 0 is in force and refuses writes
    host_write(CODE_RAM | 12'h200, 32'hDEAD_BEEF);
    expect_read(STATUS, 0);
    expect_read(CODE_RAM | 12'h200, 0);
    expect_read(CODE_RAM | 12'h3FF, 0);
    expect_read(CODE_RAM, 0);
    host_write(CODE_RAM | 12'h001, 32'h1234_5678);
    expect_read(STATUS, 32'h2);
    host_write(STATUS, 32'h1);
    expect_read(STATUS, 32'h2);
    host_write(STATUS, 32'h2);
    expect_read(STATUS, 0);
    host_write(CONFIG, CONFIG_RESET);
    host_write(THRESHOLD, 0);
    host_write(PHASE, 0);

    read_case();
    run_case(0);
    expect_read(CTRL, 0);
  endtask

  // resets

  logic [11:0] state_regs [3] = '{CONFIG, THRESHOLD, PHASE};
  logic [31:0] state_masks [3] = '{32'h00FF_7FFF, 32'h01FF_FFFF, 32'h0000_FFFF};

  task automatic random_state(output logic [31:0] values [3]);
    foreach (state_regs[i]) begin
      values[i] = random32() & state_masks[i];
      host_write(state_regs[i], values[i]);
    end
    host_write(CTRL, 1);
    expect_read(STATUS, 32'h8);
  endtask

  int sweep_definite = 0;
  int sweep_either = 0;

  // a read or write of THRESHOLD with rst_n pulsed at the given host cycle of the transfer
  task automatic transfer_under_clock_reset(input bit write, input int offset);
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] after;
    realtime asserted;
    realtime released;
    bit held;
    bit dropped;
    earlier = (random32() & 32'h01FF_FFFF) | 32'h1;
    written = (random32() & 32'h01FF_FFFF) | 32'h2;
    host_write(THRESHOLD, earlier);
    fork
      host_access(write, THRESHOLD, written, value);
      begin
        @(posedge reg_req);
        #(20.0 * offset + 15.0);
        asserted = $realtime;
        rst_n = 1'b0;
        #80.0;
        @(posedge clk);
        #1.0 rst_n = 1'b1;
        released = $realtime;
        since_release = 2;
      end
    join
    // the request was dropped before the reset, or held until the clk side left it
    dropped = access_drop + 10.0 < asserted;
    held = access_drop > released + 6 * 2 * clk_half;
    if (dropped || held) sweep_definite++;
    else sweep_either++;
    host_read(THRESHOLD, after);
    if (write) begin
      if (dropped && after !== 0) fail($sformatf("offset %0d: write done before the reset survived it", offset));
      if (held && after !== (written & 32'h01FF_FFFF))
        fail($sformatf("offset %0d: write held across the reset was not executed after it (0x%08x)", offset, after));
      if (!dropped && !held && after !== 0 && after !== (written & 32'h01FF_FFFF))
        fail($sformatf("offset %0d: THRESHOLD is 0x%08x after a write under reset", offset, after));
    end else begin
      if (dropped && value !== earlier) fail($sformatf("offset %0d: read before the reset gave 0x%08x", offset, value));
      if (held && value !== 0) fail($sformatf("offset %0d: read held across the reset gave 0x%08x", offset, value));
      if (!dropped && !held && value !== 0 && value !== earlier)
        fail($sformatf("offset %0d: read under reset gave 0x%08x", offset, value));
      if (after !== 0) fail($sformatf("offset %0d: THRESHOLD is 0x%08x after the reset", offset, after));
    end
  endtask

  // the same with host_rst_n, and an access right after it
  task automatic transfer_under_host_reset(input bit write, input int offset);
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] after;
    realtime raised;
    realtime asserted;
    bit abandoned;
    earlier = (random32() & 32'h01FF_FFFF) | 32'h1;
    written = (random32() & 32'h01FF_FFFF) | 32'h2;
    host_write(THRESHOLD, earlier);
    fork
      host_access(write, THRESHOLD, written, value);
      begin
        @(posedge reg_req);
        raised = $realtime;
        #(20.0 * offset + 5.0);
        asserted = $realtime;
        host_rst_n = 1'b0;
        repeat (5) @(posedge host_clk);
        #5.0 host_rst_n = 1'b1;
      end
    join
    abandoned = access_abandoned;
    host_read(THRESHOLD, after);
    if (!write || asserted < raised + 10.0 || asserted > raised + 10.0 + 4 * 2 * clk_half) sweep_definite++;
    else sweep_either++;
    if (write) begin
      // the host register takes the request 10 ns after it is raised
      if (asserted < raised + 10.0 && after !== earlier)
        fail($sformatf("offset %0d: write cut by host reset before it was registered was executed", offset));
      if (asserted > raised + 10.0 + 4 * 2 * clk_half && after !== (written & 32'h01FF_FFFF))
        fail($sformatf("offset %0d: write seen by the clk side was lost in host reset (0x%08x)", offset, after));
      if (after !== earlier && after !== (written & 32'h01FF_FFFF))
        fail($sformatf("offset %0d: THRESHOLD is 0x%08x after a write under host reset", offset, after));
    end else begin
      if (after !== earlier) fail($sformatf("offset %0d: THRESHOLD changed to 0x%08x by a read under host reset", offset, after));
      if (!abandoned && value !== earlier) fail($sformatf("offset %0d: read before host reset gave 0x%08x", offset, value));
    end
  endtask

  // A host that acts at its own clock edges, a cycle behind host_access: reg_req drops in the
  // cycle after reg_ack rises, and the next access starts in the cycle after reg_ack falls. It
  // returns at the negedge that sees reg_ack low, so that a following call raises reg_req at
  // the next edge.
  task automatic clocked_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                output logic [31:0] rdata, output realtime acked);
    logic seen;
    int wait_cycles;
    @(posedge host_clk);
    #1.0;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;

    wait_cycles = 0;
    do begin
      @(negedge host_clk);
      seen = reg_ack;
      rdata = reg_rdata;
      acked = $realtime - 10.0;
      @(posedge host_clk);
      #1.0;
      if (++wait_cycles == 400) begin
        fail($sformatf("no reg_ack for %s of 0x%03x", write ? "write" : "read", addr));
        break;
      end
    end while (seen !== 1'b1);
    reg_req = 1'b0;
    if (write && rdata !== '0) fail($sformatf("reg_rdata is 0x%08x after a write of 0x%03x", rdata, addr));

    wait_cycles = 0;
    do begin
      @(negedge host_clk);
      if (++wait_cycles == 400) begin
        fail($sformatf("reg_ack stays high after the request of 0x%03x fell", addr));
        break;
      end
    end while (reg_ack !== 1'b0);
  endtask

  // waits for the negedge after which clocked_access gets its request registered phase to
  // phase + 1/8 of a clk period before a clk edge
  task automatic align_request(input real phase);
    realtime lead;
    forever begin
      @(negedge host_clk);
      lead = $realtime + 30.0 - clk_rise;
      lead = 2 * clk_half - (lead - $floor(lead / (2 * clk_half)) * 2 * clk_half);
      if (lead >= phase * 2 * clk_half && lead < (phase + 0.125) * 2 * clk_half) break;
    end
  endtask

  // A write of THRESHOLD whose clk-side acknowledge is cut by rst_n offset clk cycles after it
  // rises, then reads from a clocked host. The write took effect before the reset cleared it. If
  // reg_ack came from that acknowledge, a second execution is allowed but not required; if the
  // acknowledge was lost, reg_ack answers a second execution.
  task automatic clock_reset_after_acknowledge(input int trial, input real offset, input real phase);
    logic [31:0] written;
    logic [31:0] ignored;
    logic [31:0] id;
    logic [31:0] after;
    realtime acked;
    realtime read_acked;
    realtime asserted;
    bit answered_before;
    written = (random32() & 32'h01FF_FFFF) | 32'h2;
    align_request(phase);
    fork
      begin
        clocked_access(1'b1, THRESHOLD, written, ignored, acked);
        clocked_access(1'b0, ID, '0, id, read_acked);
        clocked_access(1'b0, THRESHOLD, '0, after, read_acked);
      end
      // the clk side's acknowledge rises at the fifth clk edge after the host_clk edge that
      // registers the request: two synchronizer stages, then execute, read data and acknowledge
      begin
        @(posedge reg_req);
        @(posedge host_clk);
        repeat (5) @(posedge clk);
        #(offset * 2 * clk_half) rst_n = 1'b0;
        asserted = $realtime;
        #(8 * clk_half) rst_n = 1'b1;
        since_release = 2;
      end
    join

    // idle, so that a stale acknowledge shows up in this trial and not in the next
    repeat (10) @(posedge host_clk);

    // an acknowledge given before the reset reaches reg_ack within 40 ns of it, and one given
    // after it more than 100 ns later
    answered_before = acked < asserted + 60.0;
    if (answered_before) sweep_either++;
    else sweep_definite++;
    if (id !== ID_VALUE)
      fail($sformatf("trial %0d: read of ID after the cut acknowledge gave 0x%08x", trial, id));
    if (!answered_before && after !== written)
      fail($sformatf("trial %0d: THRESHOLD is 0x%08x, the write answered after the reset was not executed after it",
                     trial, after));
    if (after !== 0 && after !== written)
      fail($sformatf("trial %0d: THRESHOLD is 0x%08x after the cut acknowledge", trial, after));
  endtask

  // A write of THRESHOLD cut by host_rst_n delay ns after the edge that registered it, with the
  // bus in reset showing a write of CONFIG or all zeros, with or without reg_req. The write is done if a clk edge took the
  // request before the reset and not done if none did; a clk edge within 0.5 ns of either allows
  // both.
  task automatic host_reset_in_write(input int trial, input real delay, input logic [31:0] configured);
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] after;
    logic [31:0] config_after;
    realtime registered;
    realtime asserted;
    realtime latest;
    bit taken;
    bit missed;
    earlier = (random32() & 32'h01FF_FFFF) | 32'h1;
    written = (earlier ^ (random32() | 32'h1)) & 32'h01FF_FFFF;
    host_write(THRESHOLD, earlier);

    @(negedge host_clk);
    reg_write = 1'b1;
    reg_addr = THRESHOLD;
    reg_wdata = written;
    reg_req = 1'b1;
    @(posedge host_clk);
    registered = $realtime;
    #(delay);
    asserted = $realtime;
    latest = clk_rise;
    host_rst_n = 1'b0;

    // every other group of four trials also holds reg_req in reset, and drops it before the release
    reg_req = (trial / 4) % 2;
    case (trial % 4)
      0: {reg_write, reg_addr, reg_wdata} = {1'b1, CONFIG, 32'hxxxx_xxxx};
      1: {reg_write, reg_addr, reg_wdata} = {1'b1, CONFIG, 32'h0};
      2: {reg_write, reg_addr, reg_wdata} = {1'b1, CONFIG, random32()};
      default: {reg_write, reg_addr, reg_wdata} = '0;
    endcase
    #60.0 reg_req = 1'b0;
    #20.0 host_rst_n = 1'b1;
    host_read(THRESHOLD, after);
    host_read(CONFIG, config_after);

    taken = (latest >= registered + 0.5 && latest <= asserted - 0.5) || latest - 2 * clk_half >= registered + 0.5;
    missed = latest <= registered - 0.5 && latest + 2 * clk_half > asserted + 0.5;
    if (taken || missed) sweep_definite++;
    else sweep_either++;
    if (config_after !== configured) begin
      fail($sformatf("trial %0d: CONFIG is 0x%08x after host_rst_n in a write of THRESHOLD", trial, config_after));
      host_write(CONFIG, configured);
    end
    if (taken && after !== written)
      fail($sformatf("trial %0d: THRESHOLD is 0x%08x, the write taken by the clk side %.1f ns before host_rst_n was lost",
                     trial, after, asserted - latest));
    if (missed && after !== earlier)
      fail($sformatf("trial %0d: THRESHOLD is 0x%08x, the write cut before any clk edge was executed", trial, after));
    if (after !== earlier && after !== written)
      fail($sformatf("trial %0d: THRESHOLD is 0x%08x after host_rst_n in a write", trial, after));
  endtask

  // both resets, then an access raised in the first host_clk cycle after them, timed
  // in clk cycles from its capture to reg_ack
  task automatic first_access(input bit test, output longint latency);
    test_mode = test;
    fork
      clock_reset(4);
      host_reset(4);
    join
    host_write(THRESHOLD, 32'h0000_0C35);
    latency = access_ack - access_capture;
    expect_read(THRESHOLD, 32'h0000_0C35);
    test_mode = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] values [3];
    logic [31:0] data;
    longint func_latency;
    longint test_latency;
    realtime released;
    logic [31:0] configured;
    run_label = "resets";
    expect_read(ID, ID_VALUE);
    expect_reset_values();
    read_case();

    // rst_n in mid-traffic, then an access in the first cycle after it
    run_case(0);
    run_label = "resets after rst_n";
    @(posedge host_clk);
    #8.0 rst_n = 1'b1;
    since_release = 2;
    expect_read(CONFIG, CONFIG_RESET);
    expect_reset_values();

    // host_rst_n in mid-traffic
    run_case(1);

    run_label = "resets, rst_n during transfers";
    for (int offset = 0; offset < 10; offset++) transfer_under_clock_reset(1'b0, offset);
    for (int offset = 0; offset < 10; offset++) transfer_under_clock_reset(1'b1, offset);
    run_label = "resets, host_rst_n during transfers";
    for (int offset = 0; offset < 12; offset++) transfer_under_host_reset(1'b0, offset);
    for (int offset = 0; offset < 12; offset++) transfer_under_host_reset(1'b1, offset);
    run_label = "resets, rst_n after the acknowledge";
    for (int trial = 0; trial < 40; trial++)
      clock_reset_after_acknowledge(trial, 1.0 + (2.0 * trial + 1.0) / 40.0, (trial % 8) / 8.0);
    run_label = "resets, host_rst_n in a write";
    configured = random32() & 32'h00FF_7FFF;
    host_write(CONFIG, configured);
    for (int trial = 0; trial < 60; trial++) host_reset_in_write(trial, 0.2 + 19.6 * trial / 59.0, configured);
    $display("reset sweeps: %0d transfers with one legal outcome, %0d with either", sweep_definite, sweep_either);

    // a request raised in a long clk reset waits for its end
    run_label = "resets, request in rst_n";
    @(posedge clk);
    #1.0 rst_n = 1'b0;
    fork
      host_write(THRESHOLD, 32'h0000_0ABC);
      begin
        repeat (60) @(posedge clk);
        if (reg_ack !== 1'b0) fail("reg_ack given while the clk domain is in reset");
        #1.0 rst_n = 1'b1;
        since_release = 2;
      end
    join
    expect_read(THRESHOLD, 32'h0000_0ABC);

    // an access in the first clk cycle after rst_n
    @(posedge clk);
    #1.0 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(posedge host_clk);
    #8.0 rst_n = 1'b1;
    since_release = 2;
    host_write(PHASE, 32'h0000_1357);
    expect_read(PHASE, 32'h0000_1357);

    // test_mode without scan shift
    run_label = "resets, test_mode";
    first_access(1'b0, func_latency);
    first_access(1'b1, test_latency);
    $display("first access after both resets: %0d clk cycles in functional mode, %0d with test_mode",
             func_latency, test_latency);
    if (test_latency >= func_latency)
      fail("host_rst_n is not passed straight through with test_mode at 1");
    test_mode = 1'b1;
    random_state(values);
    @(posedge clk);
    #1.0 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(posedge host_clk);
    #8.0 rst_n = 1'b1;
    since_release = 2;
    host_write(PHASE, 32'h0000_2B4D);
    expect_read(PHASE, 32'h0000_2B4D);
    expect_read(CONFIG, CONFIG_RESET);
    expect_read(CTRL, 0);
    expect_read(STATUS, 0);
    test_mode = 1'b0;

    // minimum lengths, each alone and together
    run_label = "resets, minimum rst_n";
    random_state(values);
    clock_reset(4);
    expect_reset_values();
    run_label = "resets, minimum host_rst_n";
    random_state(values);
    host_reset(4);
    foreach (state_regs[i]) expect_read(state_regs[i], values[i]);
    expect_read(CTRL, 1);
    host_write(CTRL, 0);
    run_label = "resets, minimum together";
    random_state(values);
    fork
      clock_reset(4);
      host_reset(4);
    join
    expect_reset_values();

    run_case(2);

    // runs cut at many points, each followed by a checked run
    for (int k = 3; k < int'(case_info[1]); k++) begin
      run_case(k);
      if (run_aborted) begin
        @(posedge host_clk);
        #8.0 rst_n = 1'b1;
        since_release = 2;
      end
    end
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    if (prng == 0) prng = 32'h1;
    case_dir = {"tests/cases/", test_name};
    run_label = test_name;
    power_up(test_name == "resets");
    case (test_name)
      "registers": test_registers();
      "resets": test_resets();
      default: begin
        read_case();
        for (int k = 0; k < int'(case_info[1]); k++) begin
          run_case(k);
          if (run_aborted) begin
            @(posedge host_clk);
            #8.0 rst_n = 1'b1;
            since_release = 2;
          end
        end
      end
    endcase
    repeat (20) @(posedge clk);
    $display("register port: reg_ack rose %0d to %0d host_clk cycles after the request, fell %0d to %0d after its drop",
             rise_min, rise_max, fall_min, fall_max);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL %s: watchdog at %0t", run_label, $time);
    $finish;
  end

endmodule
