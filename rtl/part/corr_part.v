module corr_part #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire [1:0]  part_index,
  input  wire [35:0] smp_in,
  output wire [35:0] smp_out,
  input  wire [7:0]  code_in,
  output wire [7:0]  code_out,
  input  wire [30:0] ctl_in,
  output wire [30:0] ctl_out,
  input  wire [16:0] phase_in,
  output wire [16:0] phase_out,
  input  wire [32:0] dump_in,
  output wire [32:0] dump_out,
  input  wire [32:0] peak_in,
  output wire [32:0] peak_out,
  input  wire [48:0] rd_in,
  output wire [48:0] rd_out
);

  // chains are stitched by the flow
  assign scan_out = 2'b00;

  wire rst_local_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_local_n)
  );

  // downlink
  wire [1:0]  index;
  wire [39:0] own_sums;
  wire [1:0]  own_code;
  wire [30:0] own_ctl;
  wire [15:0] phase;

  downlink_stage u_downlink (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .part_index (part_index),
    .smp_in     (smp_in),
    .code_in    (code_in),
    .ctl_in     (ctl_in),
    .phase_in   (phase_in),
    .smp_out    (smp_out),
    .code_out   (code_out),
    .ctl_out    (ctl_out),
    .phase_out  (phase_out),
    .index      (index),
    .own_sums   (own_sums),
    .own_code   (own_code),
    .own_ctl    (own_ctl),
    .phase      (phase)
  );

  // control bus fields
  wire       seg_start   = own_ctl[0];
  wire       dump        = own_ctl[1];
  wire       dump_write  = own_ctl[2];
  wire       dump_first  = own_ctl[3];
  wire       dump_last   = own_ctl[4];
  wire [3:0] dump_pixel  = own_ctl[8:5];
  wire       dump_bank   = own_ctl[9];
  wire       track_valid = own_ctl[10];
  wire [1:0] track_part  = own_ctl[12:11];
  wire [4:0] track_lag   = own_ctl[17:13];
  wire       rd_req      = own_ctl[18];
  wire [1:0] rd_part     = own_ctl[20:19];
  wire [4:0] rd_lag      = own_ctl[25:21];
  wire [3:0] rd_pixel    = own_ctl[29:26];
  wire       rd_bank     = own_ctl[30];

  // despread
  wire [LAGS*32-1:0] acc;

  lag_array #(
    .LAGS (LAGS)
  ) u_lags (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .test_mode (test_mode),
    .own_sums  (own_sums),
    .own_code  (own_code),
    .seg_start (seg_start),
    .dump      (dump),
    .acc       (acc)
  );

  // dump bank and segment flags
  wire [4:0]  bank_lag;
  wire [31:0] bank_word;
  wire [31:0] track_word;
  wire        dump_pulse;
  wire        seg_write;
  wire        seg_first;
  wire        seg_last;
  wire [3:0]  seg_pixel;
  wire        seg_bank;
  wire [15:0] seg_phase;

  dump_bank #(
    .LAGS (LAGS)
  ) u_dump (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .test_mode  (test_mode),
    .load       (dump),
    .acc        (acc),
    .dump_write (dump_write),
    .dump_first (dump_first),
    .dump_last  (dump_last),
    .dump_pixel (dump_pixel),
    .dump_bank  (dump_bank),
    .phase      (phase),
    .track_lag  (track_lag),
    .read_lag   (bank_lag),
    .track_word (track_word),
    .read_word  (bank_word),
    .dump_pulse (dump_pulse),
    .seg_write  (seg_write),
    .seg_first  (seg_first),
    .seg_last   (seg_last),
    .seg_pixel  (seg_pixel),
    .seg_bank   (seg_bank),
    .seg_phase  (seg_phase)
  );

  // rotation
  wire        look_valid;
  wire        look_first;
  wire [3:0]  look_pixel;
  wire        look_bank;
  wire [4:0]  look_lag;
  wire        rot_valid;
  wire        rot_first;
  wire        rot_last;
  wire [3:0]  rot_pixel;
  wire        rot_bank;
  wire [4:0]  rot_lag;
  wire [17:0] rot_i;
  wire [17:0] rot_q;

  rotator #(
    .LAGS (LAGS)
  ) u_rotator (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .start      (dump_pulse),
    .seg_write  (seg_write),
    .seg_first  (seg_first),
    .seg_last   (seg_last),
    .seg_pixel  (seg_pixel),
    .seg_bank   (seg_bank),
    .seg_phase  (seg_phase),
    .bank_word  (bank_word),
    .bank_lag   (bank_lag),
    .look_valid (look_valid),
    .look_first (look_first),
    .look_pixel (look_pixel),
    .look_bank  (look_bank),
    .look_lag   (look_lag),
    .out_valid  (rot_valid),
    .out_first  (rot_first),
    .out_last   (rot_last),
    .out_pixel  (rot_pixel),
    .out_bank   (rot_bank),
    .out_lag    (rot_lag),
    .out_i      (rot_i),
    .out_q      (rot_q)
  );

  // profile banks
  wire        written_last;
  wire [4:0]  written_lag;
  wire [47:0] written_word;
  wire        answer_valid;
  wire [47:0] answer;

  profile_bank #(
    .LAGS (LAGS)
  ) u_profile (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .index        (index),
    .look_valid   (look_valid),
    .look_first   (look_first),
    .look_pixel   (look_pixel),
    .look_bank    (look_bank),
    .look_lag     (look_lag),
    .rot_valid    (rot_valid),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .rot_pixel    (rot_pixel),
    .rot_bank     (rot_bank),
    .rot_lag      (rot_lag),
    .rot_i        (rot_i),
    .rot_q        (rot_q),
    .rd_req       (rd_req),
    .rd_part      (rd_part),
    .rd_lag       (rd_lag),
    .rd_pixel     (rd_pixel),
    .rd_bank      (rd_bank),
    .written_last (written_last),
    .written_lag  (written_lag),
    .written_word (written_word),
    .answer_valid (answer_valid),
    .answer       (answer)
  );

  // peak
  wire        peak_ready;
  wire [4:0]  peak_lag;
  wire [24:0] peak_magnitude;

  peak_track #(
    .LAGS (LAGS)
  ) u_peak (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .word_last      (written_last),
    .word_lag       (written_lag),
    .word           (written_word),
    .ready          (peak_ready),
    .peak_lag       (peak_lag),
    .peak_magnitude (peak_magnitude)
  );

  // uplink
  uplink_stage u_uplink (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .index          (index),
    .dump_in        (dump_in),
    .peak_in        (peak_in),
    .rd_in          (rd_in),
    .dump_out       (dump_out),
    .peak_out       (peak_out),
    .rd_out         (rd_out),
    .dump           (dump),
    .track_valid    (track_valid),
    .track_part     (track_part),
    .track_word     (track_word),
    .peak_ready     (peak_ready),
    .peak_lag       (peak_lag),
    .peak_magnitude (peak_magnitude),
    .answer_valid   (answer_valid),
    .answer         (answer)
  );

endmodule
