module downlink_stage (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  part_index,
  input  wire [35:0] smp_in,
  input  wire [7:0]  code_in,
  input  wire [30:0] ctl_in,
  input  wire [16:0] phase_in,
  output wire [35:0] smp_out,
  output wire [7:0]  code_out,
  output wire [30:0] ctl_out,
  output wire [16:0] phase_out,
  output wire [1:0]  index,
  output wire [39:0] own_sums,
  output wire [1:0]  own_code,
  output wire [30:0] own_ctl,
  output wire [15:0] phase
);

  // entry registers
  reg [1:0]  index_q;
  reg [35:0] smp_q;
  reg [7:0]  code_q;
  reg [30:0] ctl_q;
  reg [16:0] phase_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= 2'd0;
      smp_q   <= 36'd0;
      code_q  <= 8'd0;
      ctl_q   <= 31'd0;
      phase_q <= 17'd0;
    end else begin
      index_q <= part_index;
      smp_q   <= smp_in;
      code_q  <= code_in;
      ctl_q   <= ctl_in;
      phase_q <= phase_in;
    end
  end

  assign index     = index_q;
  assign smp_out   = smp_q;
  assign code_out  = {2'b00, code_q[7:2]};
  assign ctl_out   = ctl_q;
  assign phase_out = phase_q;

  // pair sums, formed ahead of the equalizer so that its static select
  // does not lead into the adders of the lag array
  wire [9:0] i_a = {smp_q[8], smp_q[8:0]};
  wire [9:0] q_a = {smp_q[17], smp_q[17:9]};
  wire [9:0] i_b = {smp_q[26], smp_q[26:18]};
  wire [9:0] q_b = {smp_q[35], smp_q[35:27]};

  wire [39:0] sums_now = {q_a - q_b, q_a + q_b, i_a - i_b, i_a + i_b};

  // equalizer delay line
  wire [31:0] control_now = {phase_q[16], ctl_q};
  wire [57:0] data_now    = {phase_q[15:0], code_q[1:0], sums_now};

  reg [31:0] control_d1;
  reg [31:0] control_d2;
  reg [31:0] control_d3;
  reg [57:0] data_d1;
  reg [57:0] data_d2;
  reg [57:0] data_d3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_d1 <= 32'd0;
      control_d2 <= 32'd0;
      control_d3 <= 32'd0;
    end else begin
      control_d1 <= control_now;
      control_d2 <= control_d1;
      control_d3 <= control_d2;
    end
  end

  always @(posedge clk) begin
    data_d1 <= data_now;
    data_d2 <= data_d1;
    data_d3 <= data_d2;
  end

  // partition p takes its copy 3 - p cycles late
  reg [31:0] control_eq;
  reg [57:0] data_eq;

  always @(*) begin
    case (index_q)
      2'd0: control_eq = control_d3;
      2'd1: control_eq = control_d2;
      2'd2: control_eq = control_d1;
      default: control_eq = control_now;
    endcase
    case (index_q)
      2'd0: data_eq = data_d3;
      2'd1: data_eq = data_d2;
      2'd2: data_eq = data_d1;
      default: data_eq = data_now;
    endcase
  end

  assign own_sums = data_eq[39:0];
  assign own_code = data_eq[41:40];
  assign own_ctl  = control_eq[30:0];

  // phase in force
  // The top holds the phase on the bus between updates, so the equalized
  // copy is the phase register and the strobe needs no load enable here.
  assign phase = data_eq[57:42];

endmodule
