module corr_top (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        adc_sync,
  input  wire [63:0] adc_data,
  output wire        prof_valid,
  input  wire        prof_ready,
  output wire [63:0] prof_data,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [11:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        host_clk,
  input  wire        host_rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // must equal the default of corr_part, which is not overridden
  localparam LAGS = 24;

  // resets
  wire rst_sync_n;
  wire host_rst_sync_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_in_n  (host_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_sync_n)
  );

  // register port
  wire        request;
  wire        request_write;
  wire [11:0] request_addr;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] read_data;

  register_port u_register_port (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_sync_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  wire        run;
  wire        loop_enable;
  wire [7:0]  config_pixel_segments;
  wire [6:0]  config_code_segments;
  wire [3:0]  config_kp_shift;
  wire [3:0]  config_ki_shift;
  wire [24:0] threshold;
  wire        phase_write;
  wire        swap_request;
  wire        dropped_clear;
  wire        ram_write;
  wire        ram_done;
  wire        sync_error;
  wire        running;
  wire        armed;
  wire        code_active;
  wire        code_pending;
  wire [16:0] phase_launch;
  wire [23:0] frequency;
  wire [31:0] dropped;
  wire [31:0] pixels;
  wire [31:0] peak;
  wire        banks_closed;
  wire        readout_busy;
  wire        readout_queued;

  register_file #(
    .LAGS (LAGS)
  ) u_register_file (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .run            (run),
    .loop_enable    (loop_enable),
    .pixel_segments (config_pixel_segments),
    .code_segments  (config_code_segments),
    .kp_shift       (config_kp_shift),
    .ki_shift       (config_ki_shift),
    .threshold      (threshold),
    .phase_write    (phase_write),
    .swap_request   (swap_request),
    .dropped_clear  (dropped_clear),
    .ram_write      (ram_write),
    .ram_done       (ram_done),
    .sync_error_set (sync_error),
    .running        (running),
    .armed          (armed),
    .draining       (banks_closed | readout_busy | readout_queued),
    .code_active    (code_active),
    .code_pending   (code_pending),
    .phase          (phase_launch[15:0]),
    .frequency      (frequency),
    .dropped        (dropped),
    .pixels         (pixels),
    .peak           (peak)
  );

  // ADC front end
  wire        sync_seen;
  wire [35:0] smp_launch;

  adc_frontend u_adc_frontend (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .adc_sync  (adc_sync),
    .adc_data  (adc_data),
    .sync_seen (sync_seen),
    .samples   (smp_launch)
  );

  // sequencer
  wire        start;
  wire        code_ready;
  wire        track_ok;
  wire [1:0]  track_part;
  wire [4:0]  track_lag;
  wire        drain_start;
  wire        drain_bank;
  wire [3:0]  drain_count;
  wire        drain_done;
  wire [6:0]  code_segments;
  wire [3:0]  kp_shift;
  wire [3:0]  ki_shift;
  wire        segment_end;
  wire        segment_first;
  wire        pixel_start;
  wire [17:0] segment_control;

  sequencer #(
    .LAGS (LAGS)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_sync_n),
    .sync_seen             (sync_seen),
    .run                   (run),
    .loop_enable           (loop_enable),
    .config_pixel_segments (config_pixel_segments),
    .config_code_segments  (config_code_segments),
    .config_kp_shift       (config_kp_shift),
    .config_ki_shift       (config_ki_shift),
    .code_ready            (code_ready),
    .track_ok              (track_ok),
    .track_part            (track_part),
    .track_lag             (track_lag),
    .drain_done            (drain_done),
    .readout_busy          (readout_busy),
    .dropped_clear         (dropped_clear),
    .start                 (start),
    .running               (running),
    .armed                 (armed),
    .code_segments         (code_segments),
    .kp_shift              (kp_shift),
    .ki_shift              (ki_shift),
    .segment_end           (segment_end),
    .segment_first         (segment_first),
    .pixel_start           (pixel_start),
    .control               (segment_control),
    .drain_start           (drain_start),
    .drain_bank            (drain_bank),
    .drain_count           (drain_count),
    .banks_closed          (banks_closed),
    .sync_error            (sync_error),
    .dropped               (dropped),
    .pixels                (pixels)
  );

  // code store
  wire [7:0] code_launch;

  code_store #(
    .LAGS (LAGS)
  ) u_code_store (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .start         (start),
    .running       (running),
    .code_segments (code_segments),
    .swap_request  (swap_request),
    .active        (code_active),
    .pending       (code_pending),
    .ready         (code_ready),
    .write_start   (ram_write),
    .write_bank    (request_addr[9]),
    .write_word    (request_addr[8:1]),
    .write_half    (request_addr[0]),
    .write_data    (request_wdata),
    .write_done    (ram_done),
    .code_launch   (code_launch)
  );

  // phase loop
  wire [32:0] dump_rx;
  wire [32:0] peak_rx;

  phase_loop #(
    .LAGS (LAGS)
  ) u_phase_loop (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .start         (start),
    .segment_end   (segment_end),
    .segment_first (segment_first),
    .loop_enable   (loop_enable),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .dump_bus      (dump_rx),
    .peak_bus      (peak_rx),
    .threshold     (threshold),
    .pixel_start   (pixel_start),
    .phase_write   (phase_write),
    .phase_wdata   (request_wdata[15:0]),
    .phase_launch  (phase_launch),
    .frequency     (frequency),
    .track_ok      (track_ok),
    .track_part    (track_part),
    .track_lag     (track_lag),
    .peak          (peak)
  );

  // readout
  wire [48:0] rd_rx;
  wire [12:0] drain_request;

  readout #(
    .LAGS (LAGS)
  ) u_readout (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_mode   (test_mode),
    .drain_start (drain_start),
    .drain_bank  (drain_bank),
    .drain_count (drain_count),
    .drain_done  (drain_done),
    .busy        (readout_busy),
    .queued      (readout_queued),
    .rd_bus      (rd_rx),
    .request     (drain_request),
    .prof_valid  (prof_valid),
    .prof_ready  (prof_ready),
    .prof_data   (prof_data)
  );

  // partitions, south to north
  wire [30:0] ctl_launch = {drain_request, segment_control};

  wire [35:0] smp_1;
  wire [35:0] smp_2;
  wire [35:0] smp_3;
  wire [7:0]  code_1;
  wire [7:0]  code_2;
  wire [7:0]  code_3;
  wire [30:0] ctl_1;
  wire [30:0] ctl_2;
  wire [30:0] ctl_3;
  wire [16:0] phase_1;
  wire [16:0] phase_2;
  wire [16:0] phase_3;
  wire [32:0] dump_1;
  wire [32:0] dump_2;
  wire [32:0] dump_3;
  wire [32:0] peak_1;
  wire [32:0] peak_2;
  wire [32:0] peak_3;
  wire [48:0] rd_1;
  wire [48:0] rd_2;
  wire [48:0] rd_3;
  wire [1:0]  chain_1;
  wire [1:0]  chain_2;
  wire [1:0]  chain_3;

  corr_part u_part0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (chain_1),
    .part_index (2'd0),
    .smp_in     (smp_launch),
    .smp_out    (smp_1),
    .code_in    (code_launch),
    .code_out   (code_1),
    .ctl_in     (ctl_launch),
    .ctl_out    (ctl_1),
    .phase_in   (phase_launch),
    .phase_out  (phase_1),
    .dump_in    (dump_1),
    .dump_out   (dump_rx),
    .peak_in    (peak_1),
    .peak_out   (peak_rx),
    .rd_in      (rd_1),
    .rd_out     (rd_rx)
  );

  corr_part u_part1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_1),
    .scan_out   (chain_2),
    .part_index (2'd1),
    .smp_in     (smp_1),
    .smp_out    (smp_2),
    .code_in    (code_1),
    .code_out   (code_2),
    .ctl_in     (ctl_1),
    .ctl_out    (ctl_2),
    .phase_in   (phase_1),
    .phase_out  (phase_2),
    .dump_in    (dump_2),
    .dump_out   (dump_1),
    .peak_in    (peak_2),
    .peak_out   (peak_1),
    .rd_in      (rd_2),
    .rd_out     (rd_1)
  );

  corr_part u_part2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_2),
    .scan_out   (chain_3),
    .part_index (2'd2),
    .smp_in     (smp_2),
    .smp_out    (smp_3),
    .code_in    (code_2),
    .code_out   (code_3),
    .ctl_in     (ctl_2),
    .ctl_out    (ctl_3),
    .phase_in   (phase_2),
    .phase_out  (phase_3),
    .dump_in    (dump_3),
    .dump_out   (dump_2),
    .peak_in    (peak_3),
    .peak_out   (peak_2),
    .rd_in      (rd_3),
    .rd_out     (rd_2)
  );

  // the north outputs of P3 are left open
  corr_part u_part3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (chain_3),
    .scan_out   (scan_out[1:0]),
    .part_index (2'd3),
    .smp_in     (smp_3),
    .smp_out    (),
    .code_in    (code_3),
    .code_out   (),
    .ctl_in     (ctl_3),
    .ctl_out    (),
    .phase_in   (phase_3),
    .phase_out  (),
    .dump_in    (33'd0),
    .dump_out   (dump_3),
    .peak_in    (33'd0),
    .peak_out   (peak_3),
    .rd_in      (49'd0),
    .rd_out     (rd_3)
  );

  // the flow stitches the chains of the top's own clk and host_clk flops
  assign scan_out[3:2] = 2'b00;

endmodule
