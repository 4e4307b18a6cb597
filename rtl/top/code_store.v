module code_store #(
  parameter LAGS = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire        running,
  input  wire [6:0]  code_segments,
  input  wire        swap_request,
  output reg         active,
  output reg         pending,
  output reg         ready,
  input  wire        write_start,
  input  wire        write_bank,
  input  wire [7:0]  write_word,
  input  wire        write_half,
  input  wire [31:0] write_data,
  output wire        write_done,
  output reg  [7:0]  code_launch
);

  localparam HISTORY = 3 * LAGS;

  // word position in the period
  reg  [4:0] phase;
  reg  [7:0] word;
  wire       last_word = word == {code_segments, 1'b1};
  wire [7:0] next_word = last_word ? 8'd0 : word + 8'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'd0;
      word  <= 8'd0;
    end else if (start) begin
      phase <= 5'd0;
      word  <= 8'd0;
    end else if (running) begin
      phase <= phase + 5'd1;
      if (phase == 5'd31)
        word <= next_word;
    end
  end

  // While idle, word 0 of the bank for the next run start is kept read.
  // A swap counts for that bank once it is 6 cycles old, so that with the
  // read latency it lands exactly 8 cycles after the request.
  reg  [2:0] swap_age;
  reg        fetch_valid;
  reg        fetch_bank;
  wire       swap_ripe = pending & (swap_age >= 3'd5);
  wire       idle_bank = active ^ swap_ripe;
  wire       idle_read = ~running & ~start & (~fetch_valid | (fetch_bank != idle_bank));

  // in a run the next word is read 8 cycles before it is loaded
  wire       run_read  = running & (phase == 5'd23);
  wire       read_now  = idle_read | run_read;
  wire       read_bank = run_read ? active ^ (pending & last_word) : idle_bank;
  wire [7:0] read_word = run_read ? next_word : 8'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_bank  <= 1'b0;
    end else if (running) begin
      fetch_valid <= 1'b0;
    end else if (idle_read) begin
      fetch_valid <= 1'b1;
      fetch_bank  <= idle_bank;
    end
  end

  // host writes take the port in a cycle without a read
  reg       write_wait;
  reg       hold_bank;
  reg [7:0] hold_word;

  assign write_done = write_wait & ~read_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_wait <= 1'b0;
    else if (write_start)
      write_wait <= 1'b1;
    else if (write_done)
      write_wait <= 1'b0;
  end

  // macro pin registers
  reg  [1:0]  ram_enable;
  reg         ram_write;
  reg  [7:0]  ram_addr;
  reg  [31:0] ram_wdata;
  reg         ram_mask_low;
  reg         ram_mask_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 2'b00;
      ram_write  <= 1'b0;
    end else if (read_now) begin
      ram_enable <= {read_bank, ~read_bank};
      ram_write  <= 1'b0;
    end else if (write_done) begin
      ram_enable <= {hold_bank, ~hold_bank};
      ram_write  <= 1'b1;
    end else begin
      ram_enable <= 2'b00;
      ram_write  <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_now)
      ram_addr <= read_word;
    else if (write_done)
      ram_addr <= hold_word;
  end

  always @(posedge clk) begin
    if (write_start) begin
      ram_wdata     <= write_data;
      ram_mask_low  <= ~write_half;
      ram_mask_high <= write_half;
      hold_word     <= write_word;
      hold_bank     <= write_bank;
    end
  end

  wire [63:0] bank0_rdata;
  wire [63:0] bank1_rdata;

  code_ram u_bank0 (
    .clk          (clk),
    .chip_enable  (ram_enable[0]),
    .write_enable (ram_write),
    .addr         (ram_addr),
    .wdata        ({ram_wdata, ram_wdata}),
    .mask         ({{32{ram_mask_high}}, {32{ram_mask_low}}}),
    .rdata        (bank0_rdata)
  );

  code_ram u_bank1 (
    .clk          (clk),
    .chip_enable  (ram_enable[1]),
    .write_enable (ram_write),
    .addr         (ram_addr),
    .wdata        ({ram_wdata, ram_wdata}),
    .mask         ({{32{ram_mask_high}}, {32{ram_mask_low}}}),
    .rdata        (bank1_rdata)
  );

  // The macro holds its output between reads, so the pin registers load
  // every cycle and keep the last word read until it is used.
  reg [63:0] bank0_word;
  reg [63:0] bank1_word;

  always @(posedge clk) begin
    bank0_word <= bank0_rdata;
    bank1_word <= bank1_rdata;
  end

  // which bank the pin registers hold, two cycles after the read
  reg issued;
  reg issued_bank;
  reg issued_idle;
  reg landing;
  reg landing_bank;
  reg landing_idle;
  reg data_bank;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued       <= 1'b0;
      issued_bank  <= 1'b0;
      issued_idle  <= 1'b0;
      landing      <= 1'b0;
      landing_bank <= 1'b0;
      landing_idle <= 1'b0;
      data_bank    <= 1'b0;
      ready        <= 1'b0;
    end else begin
      issued       <= read_now;
      issued_bank  <= read_bank;
      issued_idle  <= idle_read;
      landing      <= issued;
      landing_bank <= issued_bank;
      landing_idle <= issued_idle;
      if (landing)
        data_bank <= landing_bank;
      if (running | start)
        ready <= 1'b0;
      else if (landing & landing_idle)
        ready <= 1'b1;
    end
  end

  // bank in force and swap
  wire load = start | (running & (phase == 5'd31));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      pending  <= 1'b0;
      swap_age <= 3'd0;
    end else if (load & (data_bank != active)) begin
      active  <= data_bank;
      pending <= 1'b0;
    end else if (swap_request & ~pending) begin
      pending  <= 1'b1;
      swap_age <= 3'd0;
    end else if (pending & (swap_age != 3'd7)) begin
      swap_age <= swap_age + 3'd1;
    end
  end

  // chip shift register and delay line
  reg [63:0]        code_word;
  reg [HISTORY-1:0] history;

  always @(posedge clk) begin
    if (load)
      code_word <= data_bank ? bank1_word : bank0_word;
    else
      code_word <= {2'b00, code_word[63:2]};
    history <= {history[HISTORY-3:0], code_word[0], code_word[1]};
  end

  // slot k carries chips n - k * LAGS and n + 1 - k * LAGS
  always @(posedge clk) begin
    code_launch[1:0] <= code_word[1:0];
    code_launch[2]   <= history[LAGS - 1];
    code_launch[3]   <= history[LAGS - 2];
    code_launch[4]   <= history[2 * LAGS - 1];
    code_launch[5]   <= history[2 * LAGS - 2];
    code_launch[6]   <= history[3 * LAGS - 1];
    code_launch[7]   <= history[3 * LAGS - 2];
  end

endmodule
