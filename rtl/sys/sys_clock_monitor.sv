// Clock monitors

module sys_clock_monitor #(
  parameter int WINDOW_LOG2 = 13,
  parameter int GAP_LIMIT   = 15
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        bunch_clock,
  input  logic        core_clk,
  input  logic        rx_clk,

  input  logic [15:0] bunch_low,
  input  logic [15:0] bunch_high,

  output logic        bunch_present,
  output logic [15:0] bunch_count,
  output logic [15:0] core_count,
  output logic [15:0] rx_count
);

  // Count gray codes in the measured domains
  // The counters follow the sys reset, not their own domain, so that a held domain is still measured.
  logic       core_monitor_rst, rx_monitor_rst;
  logic [3:0] core_binary, core_gray;
  logic [3:0] rx_binary, rx_gray;

  sys_reset_sync core_reset (.clk(core_clk), .reset_request(rst), .rst(core_monitor_rst));
  sys_reset_sync rx_reset   (.clk(rx_clk),   .reset_request(rst), .rst(rx_monitor_rst));

  always_ff @(posedge core_clk or posedge core_monitor_rst) begin
    if (core_monitor_rst) begin
      core_binary <= '0;
      core_gray   <= '0;
    end else begin
      core_binary <= core_binary + 1'b1;
      core_gray   <= (core_binary + 1'b1) ^ ((core_binary + 1'b1) >> 1);
    end
  end

  always_ff @(posedge rx_clk or posedge rx_monitor_rst) begin
    if (rx_monitor_rst) begin
      rx_binary <= '0;
      rx_gray   <= '0;
    end else begin
      rx_binary <= rx_binary + 1'b1;
      rx_gray   <= (rx_binary + 1'b1) ^ ((rx_binary + 1'b1) >> 1);
    end
  end

  logic [3:0] core_gray_sync, rx_gray_sync;
  sys_sync_bit #(.WIDTH(4)) core_sync (.clk(clk), .rst(rst), .d(core_gray), .q(core_gray_sync));
  sys_sync_bit #(.WIDTH(4)) rx_sync   (.clk(clk), .rst(rst), .d(rx_gray),   .q(rx_gray_sync));

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Sample the bunch clock pin
  (* async_reg = "true" *) logic [2:0] bunch_samples;
  logic       bunch_edge;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) bunch_samples <= '0;
    else     bunch_samples <= {bunch_samples[1:0], bunch_clock};
  end

  assign bunch_edge = bunch_samples[1] && !bunch_samples[2];

  // Flag a missing edge within GAP_LIMIT cycles
  logic [4:0] gap;
  logic       gap_now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                        gap <= 5'(GAP_LIMIT);
    else if (bunch_edge)            gap <= '0;
    else if (gap != 5'(GAP_LIMIT))  gap <= gap + 1'b1;
  end

  assign gap_now = gap == 5'(GAP_LIMIT);

  // Accumulate over one window
  logic [WINDOW_LOG2-1:0] window;
  logic [15:0]            bunch_edges, core_cycles, rx_cycles;
  logic [3:0]             core_now, rx_now;
  logic [3:0]             core_last, rx_last;
  logic [3:0]             core_delta, rx_delta;
  logic                   window_gap;
  logic                   window_done;
  logic                   window_clean;

  // Keep the differences four bits wide, so that the counter wrap cancels
  assign core_delta = core_now - core_last;
  assign rx_delta   = rx_now - rx_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window        <= '0;
      bunch_edges   <= '0;
      core_cycles   <= '0;
      rx_cycles     <= '0;
      core_now      <= '0;
      rx_now        <= '0;
      core_last     <= '0;
      rx_last       <= '0;
      window_gap    <= 1'b1;
      window_done   <= 1'b0;
      window_clean  <= 1'b0;
      bunch_count   <= '0;
      core_count    <= '0;
      rx_count      <= '0;
      bunch_present <= 1'b0;
    end else begin
      window      <= window + 1'b1;
      window_done <= &window;
      core_now    <= gray_to_binary(core_gray_sync);
      rx_now      <= gray_to_binary(rx_gray_sync);
      core_last   <= core_now;
      rx_last     <= rx_now;

      if (&window) begin
        bunch_count  <= bunch_edges + 16'(bunch_edge);
        core_count   <= core_cycles + 16'(core_delta);
        rx_count     <= rx_cycles + 16'(rx_delta);
        bunch_edges  <= '0;
        core_cycles  <= '0;
        rx_cycles    <= '0;
        window_clean <= !window_gap && !gap_now;
        window_gap   <= gap_now;
      end else begin
        bunch_edges <= bunch_edges + 16'(bunch_edge);
        core_cycles <= core_cycles + 16'(core_delta);
        rx_cycles   <= rx_cycles + 16'(rx_delta);
        window_gap  <= window_gap || gap_now;
      end

      // Drop presence at once on a gap, raise it only after a clean window in range
      if (gap_now)          bunch_present <= 1'b0;
      else if (window_done) bunch_present <= window_clean && bunch_count >= bunch_low &&
                                             bunch_count <= bunch_high;
    end
  end

endmodule
