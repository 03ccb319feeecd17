// Fixed-latency decision output

module decision_output
  import jet_pkg::*;
  import regmap_pkg::*;
(
  // core side
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                decision_valid,
  input  logic [14:0]         decision_word,
  input  logic [STAMP_W-1:0]  decision_stamp,
  input  logic                decision_stamp_valid,
  input  logic [4:0]          decision_tag,
  input  logic                decision_hold,
  output logic                decision_taken,
  output logic [31:0]         lost_count,

  // bx side
  input  logic                bx_clk,
  input  logic                bx_rst,
  input  logic                fifo_reset_request,
  input  logic [11:0]         bx_count,
  input  logic                busy,
  output logic [15:0]         decision_port,
  output logic                late,

  // bx side towards the event buffer
  output logic [7:0]          accept_latency,
  output logic                driven_valid,
  output logic [4:0]          driven_tag,
  output logic [15:0]         driven_word,
  output logic                dropped_valid,
  output logic [4:0]          dropped_tag,

  // bx register bus
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [15:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,
  output logic                reg_err
);

  localparam int ENTRY_W = 5 + 15 + STAMP_W + 1;

  // Crossings from the compare to the pins: the release register, then the
  // ODDRX1F register. The pins change at the bx edge that starts the target.
  localparam int OUTPUT_DELAY = 2;

  // Hold each side in reset while either domain is in reset
  // The request is a sys register that is set while core or bx is requested to reset, so
  // that both sides are cleared at once.
  (* async_reg = "true" *) logic [2:0] write_reset_chain;
  (* async_reg = "true" *) logic [2:0] read_reset_chain;
  logic write_rst, read_rst;

  always_ff @(posedge core_clk or posedge fifo_reset_request) begin
    if (fifo_reset_request) write_reset_chain <= '1;
    else                    write_reset_chain <= {write_reset_chain[1:0], 1'b0};
  end

  always_ff @(posedge bx_clk or posedge fifo_reset_request) begin
    if (fifo_reset_request) read_reset_chain <= '1;
    else                    read_reset_chain <= {read_reset_chain[1:0], 1'b0};
  end

  assign write_rst = write_reset_chain[2];
  assign read_rst  = read_reset_chain[2];

  // pass decisions through four entries with Gray pointers
  logic [ENTRY_W-1:0] fifo_entry [0:3];
  logic [2:0] write_binary, write_gray, read_binary, read_gray;
  (* async_reg = "true" *) logic [2:0] read_gray_meta, read_gray_at_write;
  (* async_reg = "true" *) logic [2:0] write_gray_meta, write_gray_at_read;
  logic full, empty, push, pop;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  assign full = write_gray == {~read_gray_at_write[2:1], read_gray_at_write[0]};
  assign push = decision_valid && !full && !write_rst && !decision_hold;
  assign decision_taken = push;

  // Bring the bx reset into core on its own
  (* async_reg = "true" *) logic [2:0] bx_reset_chain;
  logic bx_reset_core;

  always_ff @(posedge core_clk or posedge bx_rst) begin
    if (bx_rst) bx_reset_chain <= '1;
    else        bx_reset_chain <= {bx_reset_chain[1:0], 1'b0};
  end

  assign bx_reset_core = bx_reset_chain[2];

  // Frames already stamped when bx was reset reach the FIFO after it, with
  // stamps in the old crossing count. Write every decision as unstamped from
  // a bx reset up to and including the first one that arrives unstamped,
  // which is the first frame the deskew saw after the reset. That decision
  // ends the rule even when the FIFO refuses it.
  logic stale;

  always_ff @(posedge core_clk or posedge bx_reset_core) begin
    if (bx_reset_core)                                stale <= 1'b1;
    else if (decision_valid && !decision_stamp_valid) stale <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (push)
      fifo_entry[write_binary[1:0]] <= {decision_tag, decision_word, decision_stamp,
                                        decision_stamp_valid && !stale};
  end

  always_ff @(posedge core_clk or posedge write_rst) begin
    if (write_rst) begin
      write_binary       <= '0;
      write_gray         <= '0;
      read_gray_meta     <= '0;
      read_gray_at_write <= '0;
    end else begin
      read_gray_meta     <= read_gray;
      read_gray_at_write <= read_gray_meta;
      if (push) begin
        write_binary <= write_binary + 3'd1;
        write_gray   <= to_gray(write_binary + 3'd1);
      end
    end
  end

  // Count decisions refused on a full FIFO or in reset, and add the entries
  // a reset from the bx side removes. That reset clears the pointers
  // asynchronously, so the occupancy is taken as the largest of the last
  // four cycles, which can count one decision that left just before it.
  // Each cycle records the occupancy after its own write, because a reset
  // that starts just after the write edge clears the pointer before the
  // next edge could see the entry.
  logic [2:0] read_binary_at_write, occupancy, occupancy_largest;
  logic [2:0] occupancy_history [0:3];
  (* async_reg = "true" *) logic [1:0] reset_sync;
  logic       reset_seen;

  assign read_binary_at_write = {read_gray_at_write[2], ^read_gray_at_write[2:1], ^read_gray_at_write};
  assign occupancy            = write_binary - read_binary_at_write;

  always_comb begin
    occupancy_largest = '0;
    for (int i = 0; i < 4; i++)
      if (occupancy_history[i] > occupancy_largest)
        occupancy_largest = occupancy_history[i];
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      lost_count <= '0;
      reset_sync <= '0;
      reset_seen <= 1'b0;
      for (int i = 0; i < 4; i++)
        occupancy_history[i] <= '0;
    end else begin
      reset_sync <= {reset_sync[0], write_rst};
      reset_seen <= reset_sync[1];
      occupancy_history[0] <= occupancy + 3'(push);
      for (int i = 1; i < 4; i++)
        occupancy_history[i] <= occupancy_history[i-1];
      lost_count <= lost_count + 32'(decision_valid && !push)
                    + ((reset_sync[1] && !reset_seen) ? 32'(occupancy_largest) : 32'd0);
    end
  end

  always_ff @(posedge bx_clk or posedge read_rst) begin
    if (read_rst) begin
      read_binary        <= '0;
      read_gray          <= '0;
      write_gray_meta    <= '0;
      write_gray_at_read <= '0;
    end else begin
      write_gray_meta    <= write_gray;
      write_gray_at_read <= write_gray_meta;
      if (pop) begin
        read_binary <= read_binary + 3'd1;
        read_gray   <= to_gray(read_binary + 3'd1);
      end
    end
  end

  assign empty = read_gray == write_gray_at_read;

  // compare the head's target crossing with the crossing now in the pipeline
  logic [4:0]         head_tag;
  logic [14:0]        head_word;
  logic [STAMP_W-1:0] head_stamp;
  logic               head_stamp_valid;
  logic [12:0]        target_sum, now_sum;
  logic [11:0]        target, now_ahead;
  logic [12:0]        distance_raw;
  logic [11:0]        distance;
  logic               release_now, late_now;

  assign {head_tag, head_word, head_stamp, head_stamp_valid} = fifo_entry[read_binary[1:0]];

  assign target_sum = 13'(head_stamp) + 13'(LATENCY_CROSSINGS);
  assign target     = (target_sum >= 13'(ORBIT_CROSSINGS)) ? 12'(target_sum - 13'(ORBIT_CROSSINGS))
                                                           : target_sum[11:0];
  assign now_sum    = 13'(bx_count) + 13'(OUTPUT_DELAY);
  assign now_ahead  = (now_sum >= 13'(ORBIT_CROSSINGS)) ? 12'(now_sum - 13'(ORBIT_CROSSINGS))
                                                        : now_sum[11:0];

  // measure the distance to the target, modulo one orbit
  assign distance_raw = 13'(target) - 13'(now_ahead);
  assign distance     = distance_raw[12] ? 12'(distance_raw + 13'(ORBIT_CROSSINGS)) : distance_raw[11:0];

  // treat a distance of half an orbit or more as a passed target
  logic unstamped_now;

  assign unstamped_now = !empty && !head_stamp_valid;
  assign release_now   = !empty && head_stamp_valid && distance == '0;
  assign late_now      = !empty && head_stamp_valid && distance >= 12'(ORBIT_CROSSINGS / 2);
  assign pop           = release_now || late_now || unstamped_now;

  // register the release, then again in the I/O cell
  logic [1:0]  busy_sync;
  logic [15:0] port_word;

  always_ff @(posedge bx_clk or posedge bx_rst) begin
    if (bx_rst) begin
      busy_sync <= '0;
      port_word <= '0;
    end else begin
      busy_sync <= {busy_sync[0], busy};
      port_word <= {busy_sync[1], release_now ? head_word : 15'd0};
    end
  end

  // report each decision to the event buffer as it enters the release register
  always_ff @(posedge bx_clk or posedge bx_rst) begin
    if (bx_rst) begin
      driven_valid  <= 1'b0;
      dropped_valid <= 1'b0;
    end else begin
      driven_valid  <= release_now;
      dropped_valid <= late_now || unstamped_now;
    end
  end

  always_ff @(posedge bx_clk) begin
    driven_tag  <= head_tag;
    driven_word <= {busy_sync[1], head_word};
    dropped_tag <= head_tag;
  end

  // The I/O register is cleared by the bx reset itself, so the pins show
  // zero even when the bunch clock has stopped.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pin
    ODDRX1F pin_register (
      .SCLK (bx_clk),
      .RST  (bx_rst),
      .D0   (port_word[bit_index]),
      .D1   (port_word[bit_index]),
      .Q    (decision_port[bit_index])
    );
  end

  // count and flag, kept through a core reset
  logic        late_sticky, unstamped_sticky;
  logic [31:0] late_count, released_count, unstamped_count;

  always_ff @(posedge bx_clk or posedge bx_rst) begin
    if (bx_rst) begin
      late             <= 1'b0;
      late_sticky      <= 1'b0;
      unstamped_sticky <= 1'b0;
      late_count       <= '0;
      released_count   <= '0;
      unstamped_count  <= '0;
    end else begin
      late <= late_now;

      if (reg_req && reg_we && reg_addr == ADDR_DEC_CLEAR) begin
        if (reg_wdata[0]) late_sticky      <= 1'b0;
        if (reg_wdata[1]) unstamped_sticky <= 1'b0;
        if (reg_wdata[2]) begin
          late_count      <= '0;
          released_count  <= '0;
          unstamped_count <= '0;
        end
      end

      if (late_now) begin
        late_sticky <= 1'b1;
        late_count  <= late_count + 32'd1;
      end
      if (release_now)
        released_count <= released_count + 32'd1;
      if (unstamped_now) begin
        unstamped_sticky <= 1'b1;
        unstamped_count  <= unstamped_count + 32'd1;
      end
    end
  end

  // answer the register bus in the next cycle
  // refuse an accept latency outside 1 to 128
  logic latency_write, latency_in_range;

  assign latency_write    = reg_req && reg_we && reg_addr == ADDR_DEC_ACCEPT_LATENCY;
  assign latency_in_range = reg_wdata >= 32'd1 && reg_wdata <= 32'd128;

  // Keep the accept latency through a bx reset
  // It takes its reset value only at configuration, so that neither a bx reset nor a loss of
  // the bunch clock changes it. The bridge gives no request while bx is in reset.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] latency_setting = 8'(RESET_DEC_ACCEPT_LATENCY);
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge bx_clk)
    if (latency_write && latency_in_range)
      latency_setting <= reg_wdata[7:0];

  assign accept_latency = latency_setting;

  always_ff @(posedge bx_clk or posedge bx_rst) begin
    if (bx_rst) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      if (reg_req) begin
        case (reg_addr)
          ADDR_DEC_STATUS:    reg_err <= reg_we;
          ADDR_DEC_CLEAR:     reg_err <= 1'b0;
          ADDR_DEC_LATE:      reg_err <= reg_we;
          ADDR_DEC_DRIVEN:    reg_err <= reg_we;
          ADDR_DEC_UNSTAMPED: reg_err <= reg_we;
          ADDR_DEC_ACCEPT_LATENCY: reg_err <= reg_we && !latency_in_range;
          default:            reg_err <= 1'b1;
        endcase
        case (reg_addr)
          ADDR_DEC_STATUS:    reg_rdata <= {28'd0, !empty, busy_sync[1], unstamped_sticky, late_sticky};
          ADDR_DEC_LATE:      reg_rdata <= late_count;
          ADDR_DEC_DRIVEN:    reg_rdata <= released_count;
          ADDR_DEC_UNSTAMPED: reg_rdata <= unstamped_count;
          ADDR_DEC_ACCEPT_LATENCY: reg_rdata <= {24'd0, accept_latency};
          default:            reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
