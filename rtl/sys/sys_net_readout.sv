// Readout datagram buffers

module sys_net_readout (
  input  logic        clk,
  input  logic        rst,

  input  logic        ro_valid,
  input  logic [7:0]  ro_data,
  input  logic        ro_last,
  output logic        ro_ready,
  input  logic [10:0] ro_length,
  input  logic [47:0] ro_host_mac,
  input  logic [31:0] ro_host_ip,
  input  logic [15:0] ro_host_port,

  output logic        queued,
  output logic [10:0] queued_length,
  output logic [25:0] queued_sum,
  output logic [47:0] queued_mac,
  output logic [31:0] queued_ip,
  output logic [15:0] queued_port,
  input  logic        take,
  input  logic        done,
  input  logic [10:0] read_addr,
  output logic [7:0]  read_data,

  output logic        discarded
);

  import sys_pkg::*;

  // Three buffers of 2 KB, filled and sent in turn
  // With two, a map part could only start to fill when the jet packet before it started to leave,
  // and the line stood idle for the rest of the fill. The third lets one fill while two wait.
  localparam int BUFFERS = 3;

  // Keep the memory 8 KB deep, so that each block RAM holds two bits of every buffer and no
  // multiplexer follows the slow block RAM output. At 6 KB it took a mux and missed 166 MHz.
  logic [7:0]  buffer_ram [4 * 2048];
  logic [BUFFERS-1:0] owned;
  logic [BUFFERS-1:0] waiting;
  logic [1:0]  write_pointer, take_pointer, free_pointer;
  logic [10:0] count;
  logic [10:0] remaining;
  logic [25:0] sum;
  logic [15:0] positioned;
  logic        full;
  logic        overflow;
  logic        first;
  logic        accepted;
  logic        finishing;
  logic        finish_keep;
  logic [10:0] finish_length;
  logic [25:0] finish_sum;

  logic [BUFFERS-1:0][10:0] stored_length;
  logic [BUFFERS-1:0][25:0] stored_sum;
  logic [BUFFERS-1:0][47:0] stored_mac;
  logic [BUFFERS-1:0][31:0] stored_ip;
  logic [BUFFERS-1:0][15:0] stored_port;

  function automatic logic [1:0] next_buffer(input logic [1:0] index);
    return index == 2'(BUFFERS - 1) ? 2'd0 : index + 1'b1;
  endfunction

  // Next buffer states
  logic               queue_now;
  logic [1:0]         write_pointer_next;
  logic [BUFFERS-1:0] owned_next;

  assign queue_now          = finishing && finish_keep;
  assign write_pointer_next = queue_now ? next_buffer(write_pointer) : write_pointer;

  always_comb begin
    owned_next = owned;
    if (queue_now) owned_next[write_pointer] = 1'b1;
    if (done)      owned_next[free_pointer]  = 1'b0;
  end

  assign accepted   = ro_valid && ro_ready;
  assign positioned = count[0] ? {8'd0, ro_data} : {ro_data, 8'd0};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ro_ready      <= 1'b0;
      owned         <= '0;
      waiting       <= '0;
      write_pointer <= '0;
      take_pointer  <= '0;
      free_pointer  <= '0;
      count         <= '0;
      remaining     <= '0;
      sum           <= '0;
      overflow      <= 1'b0;
      full          <= 1'b0;
      first         <= 1'b1;
      finishing     <= 1'b0;
      finish_keep   <= 1'b0;
      finish_length <= '0;
      finish_sum    <= '0;
      stored_length <= '0;
      stored_sum    <= '0;
      stored_mac    <= '0;
      stored_ip     <= '0;
      stored_port   <= '0;
      discarded     <= 1'b0;
    end else begin
      discarded     <= 1'b0;
      finishing     <= 1'b0;
      owned         <= owned_next;
      write_pointer <= write_pointer_next;

      // Refuse bytes in reset, while a datagram is being queued, and while the buffer to fill is still owned
      // Set the flag from the next state, so that the byte enables start at a flip-flop. It equals the
      // decode of the present state in every cycle.
      ro_ready <= !(accepted && ro_last) && !owned_next[write_pointer_next];

      // Fill, summing the payload as 16-bit words with the first byte high
      // The length is checked by counting ro_length down, so no adder feeds the decision.
      if (accepted) begin
        first     <= ro_last;
        remaining <= (first ? ro_length : remaining) - 1'b1;
        if (full) overflow <= 1'b1;
        else begin
          count <= count + 1'b1;
          full  <= count == 11'(UDP_PAYLOAD_BYTES - 1);
          sum   <= sum + 26'(positioned);
        end

        if (ro_last) begin
          count         <= '0;
          sum           <= '0;
          overflow      <= 1'b0;
          full          <= 1'b0;
          finishing     <= 1'b1;
          finish_keep   <= !overflow && !full && (first ? ro_length == 11'd1 : remaining == 11'd1);
          finish_length <= count + 1'b1;
          finish_sum    <= sum + 26'(positioned);
        end
      end

      // Queue the datagram, or discard it when it is too long or its length disagrees
      if (finishing) begin
        if (!finish_keep) discarded <= 1'b1;
        else begin
          waiting[write_pointer]       <= 1'b1;
          stored_length[write_pointer] <= finish_length;
          stored_sum[write_pointer]    <= finish_sum;
          stored_mac[write_pointer]    <= ro_host_mac;
          stored_ip[write_pointer]     <= ro_host_ip;
          stored_port[write_pointer]   <= ro_host_port;
        end
      end

      // Hand the oldest datagram to the transmitter, and free its buffer once it has been sent
      if (take) begin
        waiting[take_pointer] <= 1'b0;
        take_pointer          <= next_buffer(take_pointer);
      end
      if (done) free_pointer <= next_buffer(free_pointer);
    end
  end

  // The transmitter reads the oldest buffer still owned, which is the one on the line
  always_ff @(posedge clk) begin
    if (accepted && !full) buffer_ram[{write_pointer, count}] <= ro_data;
    read_data <= buffer_ram[{free_pointer, read_addr}];
  end

  assign queued        = waiting[take_pointer];
  assign queued_length = stored_length[take_pointer];
  assign queued_sum    = stored_sum[take_pointer];
  assign queued_mac    = stored_mac[take_pointer];
  assign queued_ip     = stored_ip[take_pointer];
  assign queued_port   = stored_port[take_pointer];

endmodule
