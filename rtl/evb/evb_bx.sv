// Event buffer, bx side

module evb_bx (
  input  logic        clk,
  input  logic        hold,
  input  logic        sees_core,
  input  logic        accept,
  output logic        accept_sample,
  input  logic [7:0]  accept_latency,

  // decisions as the decision output drives or drops them
  input  logic        driven_valid,
  input  logic [4:0]  driven_tag,
  input  logic [15:0] driven_word,
  input  logic        dropped_valid,
  input  logic [4:0]  dropped_tag,

  // verdicts towards core
  output logic        verdict_push,
  output logic [20:0] verdict_data,
  input  logic        verdict_full,

  // counts
  output logic        lost,
  output logic        unmatched,
  output logic        overflow
);

  // Sample the accept pin on the falling edge in the I/O cell. Q1 shows
  // the sample one rising edge later.
  logic accept_rising;

  IDDRX1F accept_register (
    .D    (accept),
    .SCLK (clk),
    .RST  (hold),
    .Q0   (accept_rising),
    .Q1   (accept_sample)
  );

  // Take each report into the decision crossing d, one cycle after
  // driven_valid, so that a window uses the latency in force in d. The
  // falling-edge sample of crossing d + A then appears A + 1 cycles later.
  logic        opened, opened_dropped;
  logic [4:0]  opened_tag;
  logic [15:0] opened_word;

  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      opened         <= 1'b0;
      opened_dropped <= 1'b0;
    end else begin
      opened         <= driven_valid || dropped_valid;
      opened_dropped <= dropped_valid;
    end
  end

  always_ff @(posedge clk) begin
    opened_tag  <= dropped_valid ? dropped_tag : driven_tag;
    opened_word <= driven_word;
  end

  // windows in decision order
  localparam int ENTRIES = 8;

  logic [7:0]  tick;
  logic        entry_valid [0:ENTRIES-1];
  logic        entry_ended [0:ENTRIES-1];
  logic        entry_accept [0:ENTRIES-1];
  logic [4:0]  entry_tag [0:ENTRIES-1];
  logic [15:0] entry_word [0:ENTRIES-1];
  logic [7:0]  entry_due [0:ENTRIES-1];
  logic [2:0]  head, tail;
  logic [3:0]  used;

  // give the sample to the oldest window that ends now
  logic       matched;
  logic [2:0] matched_entry;
  logic [ENTRIES-1:0] ending;

  always_comb begin
    matched       = 1'b0;
    matched_entry = '0;
    ending        = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      logic [2:0] index;
      index = head + 3'(k);
      if (4'(k) < used && entry_valid[index] && !entry_ended[index] && entry_due[index] == tick) begin
        ending[index] = 1'b1;
        if (!matched) begin
          matched       = 1'b1;
          matched_entry = index;
        end
      end
    end
  end

  // retire the oldest window once it has ended and its verdict has room
  logic retire, append;

  assign retire = used != '0 && entry_ended[head] && !(entry_tag[head][4] && verdict_full);
  assign append = opened;

  assign verdict_push = retire && entry_tag[head][4];
  assign verdict_data = {entry_tag[head][3:0], entry_accept[head], entry_word[head]};

  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      tick      <= '0;
      head      <= '0;
      tail      <= '0;
      used      <= '0;
      lost      <= 1'b0;
      unmatched <= 1'b0;
      overflow  <= 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        entry_valid[k] <= 1'b0;
        entry_ended[k] <= 1'b0;
      end
    end else begin
      tick      <= tick + 8'd1;
      lost      <= 1'b0;
      unmatched <= 1'b0;
      overflow  <= 1'b0;

      if (sees_core) begin
        // drop every window while core is in reset
        head <= '0;
        tail <= '0;
        used <= '0;
        for (int k = 0; k < ENTRIES; k++)
          entry_valid[k] <= 1'b0;
        unmatched <= accept_sample;
      end else begin
        // end the windows of this crossing
        for (int k = 0; k < ENTRIES; k++)
          if (ending[k]) begin
            entry_ended[k]  <= 1'b1;
            entry_accept[k] <= accept_sample && matched_entry == 3'(k);
          end
        if (accept_sample && !matched)
          unmatched <= 1'b1;
        if (accept_sample && matched && !entry_tag[matched_entry][4])
          lost <= 1'b1;

        if (retire) begin
          entry_valid[head] <= 1'b0;
          head <= head + 3'd1;
        end

        // open a window, or enter a dropped decision as ended with no accept
        if (append && used - 4'(retire) < 4'(ENTRIES)) begin
          entry_valid[tail]  <= 1'b1;
          entry_ended[tail]  <= opened_dropped;
          entry_accept[tail] <= 1'b0;
          entry_tag[tail]    <= opened_tag;
          entry_word[tail]   <= opened_word;
          entry_due[tail]    <= tick + accept_latency + 8'd1;
          tail <= tail + 3'd1;
        end else if (append) begin
          overflow <= 1'b1;
        end
        used <= used - 4'(retire) + 4'(append && used - 4'(retire) < 4'(ENTRIES));
      end
    end
  end

endmodule
