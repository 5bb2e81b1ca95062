// Register file

module hst_regfile
  import hst_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  request,
  output logic                  acknowledge,
  input  logic [9:0]            bus_address,
  input  logic [31:0]           bus_wdata,
  input  logic [3:0]            bus_strobe,
  input  logic                  bus_write,
  output logic [31:0]           read_data,
  input  logic                  ready,
  input  logic                  busy,
  input  logic [5:0]            frame,
  input  logic                  late_event,
  input  logic                  sat_event,
  input  logic [3:0][23:0]      hits,
  input  logic [15:0]           late_count,
  output logic                  run,
  output logic                  once_request,
  output logic                  late_clear,
  output logic [15:0]           window,
  output logic [5:0]            guard,
  output logic [5:0]            latency,
  output logic [23:0]           threshold,
  output logic [8:0]            blank,
  output logic [TAPS-1:0][7:0]  taps,
  output logic [15:0][15:0]     offsets,
  output logic [15:0][15:0]     gains
);

  localparam logic [31:0] ID_VALUE = 32'h4853_5401;

  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_WINDOW     = 10'h003;
  localparam logic [9:0] ADDR_GUARD      = 10'h004;
  localparam logic [9:0] ADDR_LATENCY    = 10'h005;
  localparam logic [9:0] ADDR_THRESHOLD  = 10'h006;
  localparam logic [9:0] ADDR_LATE_COUNT = 10'h007;
  localparam logic [9:0] ADDR_BLANK      = 10'h00C;
  localparam logic [9:0] ADDR_TAPS       = 10'h010;
  localparam logic [9:0] ADDR_OFFSET     = 10'h020;
  localparam logic [9:0] ADDR_GAIN       = 10'h030;

  localparam logic [5:0] GUARD_LIMIT = 6'd32;

  logic            request_sync;
  logic            execute;
  logic [3:0]      write_byte;
  logic            late;
  logic            sat;
  logic            late_release;
  logic            sat_release;
  logic [2:0][31:0] tap_words;
  logic [31:0]     read_value;
  logic            read_clk;

  // execute each request once
  hst_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign execute    = request_sync && !acknowledge;
  assign write_byte = bus_strobe & {4{execute && bus_write}};

  // decode the request pulses
  assign once_request = write_byte[0] && bus_address == ADDR_CTRL && bus_wdata[1];
  assign late_clear   = |write_byte && bus_address == ADDR_LATE_COUNT;

  // write control and short fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run     <= 1'b0;
      guard   <= 6'd16;
      latency <= 6'd32;
    end else if (write_byte[0]) begin
      if (bus_address == ADDR_CTRL) begin
        run <= bus_wdata[0];
      end
      if (bus_address == ADDR_GUARD) begin
        guard <= (bus_wdata[5:0] > GUARD_LIMIT) ? GUARD_LIMIT : bus_wdata[5:0];
      end
      if (bus_address == ADDR_LATENCY) begin
        latency <= bus_wdata[5:0];
      end
    end
  end

  // keep sticky status, a set wins over a clear
  assign late_release = write_byte[2] && bus_address == ADDR_STATUS && bus_wdata[16];
  assign sat_release  = write_byte[2] && bus_address == ADDR_STATUS && bus_wdata[17];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
      sat  <= 1'b0;
    end else begin
      late <= late_event || (late && !late_release);
      sat  <= sat_event || (sat && !sat_release);
    end
  end

  // store window and threshold bytes
  for (genvar b = 0; b < 2; b++) begin : g_window
    hst_config_byte #(
      .RESET (b == 1 ? 8'h01 : 8'h00)
    ) u_byte (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_byte[b] && bus_address == ADDR_WINDOW),
      .d       (bus_wdata[8 * b +: 8]),
      .q       (window[8 * b +: 8])
    );
  end

  for (genvar b = 0; b < 3; b++) begin : g_threshold
    hst_config_byte #(
      .RESET (b == 0 ? 8'h40 : 8'h00)
    ) u_byte (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_byte[b] && bus_address == ADDR_THRESHOLD),
      .d       (bus_wdata[8 * b +: 8]),
      .q       (threshold[8 * b +: 8])
    );
  end

  // Store BLANK in plain flops, so that the change brings no clock gate of
  // its own into the released top's clock tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank <= '0;
    end else begin
      if (write_byte[0] && bus_address == ADDR_BLANK) begin
        blank[7:0] <= bus_wdata[7:0];
      end
      if (write_byte[1] && bus_address == ADDR_BLANK) begin
        blank[8] <= bus_wdata[8];
      end
    end
  end

  // store the taps, a triangle at reset
  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    hst_config_byte #(
      .RESET (8'((i + 1 < TAPS - i) ? i + 1 : TAPS - i))
    ) u_byte (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write_byte[i % 4] && bus_address == ADDR_TAPS + 10'(i / 4)),
      .d       (bus_wdata[8 * (i % 4) +: 8]),
      .q       (taps[i])
    );
  end

  // pack the taps into words
  for (genvar w = 0; w < 3; w++) begin : g_tap_word
    for (genvar b = 0; b < 4; b++) begin : g_byte
      if (4 * w + b < TAPS) begin : g_used
        assign tap_words[w][8 * b +: 8] = taps[4 * w + b];
      end else begin : g_unused
        assign tap_words[w][8 * b +: 8] = '0;
      end
    end
  end

  // store the calibration banks
  for (genvar z = 0; z < 16; z++) begin : g_zone
    for (genvar b = 0; b < 2; b++) begin : g_byte
      hst_config_byte #(
        .RESET (8'h00)
      ) u_offset (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_byte[b] && bus_address == ADDR_OFFSET + 10'(z)),
        .d       (bus_wdata[8 * b +: 8]),
        .q       (offsets[z][8 * b +: 8])
      );

      hst_config_byte #(
        .RESET (b == 1 ? 8'h01 : 8'h00)
      ) u_gain (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (write_byte[b] && bus_address == ADDR_GAIN + 10'(z)),
        .d       (bus_wdata[8 * b +: 8]),
        .q       (gains[z][8 * b +: 8])
      );
    end
  end

  // select the read value, zero where unmapped
  always_comb begin
    read_value = '0;
    case (bus_address)
      10'h000:         read_value = ID_VALUE;
      ADDR_CTRL:       read_value = {31'b0, run};
      ADDR_STATUS:     read_value = {14'b0, sat, late, 2'b0, frame, 6'b0, busy, ready};
      ADDR_WINDOW:     read_value = {16'b0, window};
      ADDR_GUARD:      read_value = {26'b0, guard};
      ADDR_LATENCY:    read_value = {26'b0, latency};
      ADDR_THRESHOLD:  read_value = {8'b0, threshold};
      ADDR_LATE_COUNT: read_value = {16'b0, late_count};
      ADDR_BLANK:      read_value = {23'b0, blank};
      default: begin
        if (bus_address[9:2] == 8'h02) begin
          read_value = {8'b0, hits[bus_address[1:0]]};
        end
        if (bus_address[9:2] == 8'h04 && bus_address[1:0] != 2'd3) begin
          read_value = tap_words[bus_address[1:0]];
        end
        if (bus_address[9:4] == 6'h02) begin
          read_value = {16'b0, offsets[bus_address[3:0]]};
        end
        if (bus_address[9:4] == 6'h03) begin
          read_value = {16'b0, gains[bus_address[3:0]]};
        end
      end
    endcase
  end

  // hold the read value for the pclk side
  hst_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (execute),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
