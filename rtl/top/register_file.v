module register_file #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        request,
  input  wire        request_write,
  input  wire [11:0] request_addr,
  input  wire [31:0] request_wdata,
  output reg         acknowledge,
  output reg  [31:0] read_data,
  output reg         run,
  output reg         loop_enable,
  output reg  [7:0]  pixel_segments,
  output reg  [6:0]  code_segments,
  output reg  [3:0]  kp_shift,
  output reg  [3:0]  ki_shift,
  output reg  [24:0] threshold,
  output wire        phase_write,
  output wire        swap_request,
  output wire        dropped_clear,
  output wire        ram_write,
  input  wire        ram_done,
  input  wire        sync_error_set,
  input  wire        running,
  input  wire        armed,
  input  wire        draining,
  input  wire        code_active,
  input  wire        code_pending,
  input  wire [15:0] phase,
  input  wire [23:0] frequency,
  input  wire [31:0] dropped,
  input  wire [31:0] pixels,
  input  wire [31:0] peak
);

  localparam [7:0] ID_LAGS = LAGS;

  localparam IDLE = 2'd0;
  localparam WAIT = 2'd1;
  localparam DONE = 2'd2;
  localparam LOAD = 2'd3;

  wire request_seen;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The host side loads the fields with the request and holds them until its next request.
  // They are sampled only on execute.
  reg  [1:0] state;
  wire       execute = (state == IDLE) & request_seen;
  wire       writing = execute & request_write;

  wire is_id        = request_addr == 12'h000;
  wire is_ctrl      = request_addr == 12'h001;
  wire is_config    = request_addr == 12'h002;
  wire is_threshold = request_addr == 12'h003;
  wire is_phase     = request_addr == 12'h004;
  wire is_frequency = request_addr == 12'h005;
  wire is_code      = request_addr == 12'h006;
  wire is_status    = request_addr == 12'h007;
  wire is_dropped   = request_addr == 12'h008;
  wire is_pixels    = request_addr == 12'h009;
  wire is_peak      = request_addr == 12'h00A;
  wire is_window    = request_addr[11:10] == 2'b10;

  // from the swap request on, the pending bank counts as active
  wire refused = (request_addr[9] == code_active) | code_pending;

  assign phase_write   = writing & is_phase;
  assign swap_request  = writing & is_code & request_wdata[8];
  assign dropped_clear = writing & is_dropped;
  assign ram_write     = writing & is_window & ~refused;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (state == DONE) & request_seen;
      case (state)
        IDLE:
          if (ram_write)
            state <= WAIT;
          else if (request_seen)
            state <= LOAD;
        WAIT:
          if (ram_done)
            state <= DONE;
        LOAD:
          state <= DONE;
        default:
          if (!request_seen)
            state <= IDLE;
      endcase
    end
  end

  // registers
  reg sync_error;
  reg write_refused;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run            <= 1'b0;
      loop_enable    <= 1'b0;
      pixel_segments <= 8'h02;
      code_segments  <= 7'h7F;
      kp_shift       <= 4'h2;
      ki_shift       <= 4'h6;
      threshold      <= 25'd0;
    end else if (writing) begin
      if (is_ctrl) begin
        run         <= request_wdata[0];
        loop_enable <= request_wdata[1];
      end
      if (is_config) begin
        pixel_segments <= request_wdata[7:0];
        code_segments  <= request_wdata[14:8];
        kp_shift       <= request_wdata[19:16];
        ki_shift       <= request_wdata[23:20];
      end
      if (is_threshold)
        threshold <= request_wdata[24:0];
    end
  end

  // a flag set in the cycle of its clear stays set
  wire clear_sync_error    = writing & is_status & request_wdata[0];
  wire clear_write_refused = writing & is_status & request_wdata[1];
  wire refusal             = writing & is_window & refused;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_error    <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      sync_error    <= sync_error_set | (sync_error & ~clear_sync_error);
      write_refused <= refusal | (write_refused & ~clear_write_refused);
    end
  end

  // read select
  // The address is decoded into these registers on execute, and read_data is loaded a cycle
  // later from them alone, so the request fields never reach the read multiplexer.
  reg [10:0] read_select;
  reg        read_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 11'd0;
      read_load   <= 1'b0;
    end else begin
      read_load <= execute;
      if (execute)
        read_select <= request_write ? 11'd0 :
                       {is_peak, is_pixels, is_dropped, is_status, is_code, is_frequency,
                        is_phase, is_threshold, is_config, is_ctrl, is_id};
    end
  end

  // read data, no reset so that a clk reset never clears an answer
  wire [31:0] read_value =
      ({32{read_select[0]}}  & {24'h434F52, ID_LAGS})
    | ({32{read_select[1]}}  & {30'd0, loop_enable, run})
    | ({32{read_select[2]}}  & {8'd0, ki_shift, kp_shift, 1'b0, code_segments, pixel_segments})
    | ({32{read_select[3]}}  & {7'd0, threshold})
    | ({32{read_select[4]}}  & {16'd0, phase})
    | ({32{read_select[5]}}  & {{8{frequency[23]}}, frequency})
    | ({32{read_select[6]}}  & {30'd0, code_pending, code_active})
    | ({32{read_select[7]}}  & {27'd0, draining, armed, running, write_refused, sync_error})
    | ({32{read_select[8]}}  & dropped)
    | ({32{read_select[9]}}  & pixels)
    | ({32{read_select[10]}} & peak);

  always @(posedge clk) begin
    if (read_load)
      read_data <= read_value;
  end

`ifndef SYNTHESIS
  // request field checker
  // The max delay on the request fields holds only if they have not changed within the last
  // two clk edges at execute, and never change while the request is high (the host side loads
  // them only with a new request). Both are asserted here, in simulation only.
  wire [44:0] request_fields = {request_write, request_addr, request_wdata};

  reg  [44:0] fields_before = 45'd0;
  reg         request_before = 1'b0;
  realtime    request_rise = 0.0;
  realtime    field_change = 0.0;
  realtime    clk_edge [0:1];
  integer     execute_checks = 0;
  integer     change_checks = 0;

  initial begin
    clk_edge[0] = 0.0;
    clk_edge[1] = 0.0;
  end

  // The fields may load at the host_clk edge that raises the request, so a change counts only
  // after the time step of the rise, whichever of the two the simulator updates first.
  always @(request or request_fields) begin
    if (request === 1'b1 && request_before !== 1'b1)
      request_rise = $realtime;
    request_before = request;
    if (request_fields !== fields_before) begin
      change_checks = change_checks + 1;
      request_fields_stable_while_requested: assert (request !== 1'b1 || $realtime == request_rise)
        else $error("request fields changed while the request was high");
      field_change = $realtime;
      fields_before = request_fields;
    end
  end

  always @(posedge clk) begin
    if (execute) begin
      execute_checks = execute_checks + 1;
      request_fields_settled_at_execute: assert (field_change <= clk_edge[1])
        else $error("request fields sampled within two clk edges of their change");
    end
    clk_edge[1] = clk_edge[0];
    clk_edge[0] = $realtime;
  end

  final
    $display("request field checks: %0d executes, %0d field changes", execute_checks, change_checks);
`endif

endmodule
