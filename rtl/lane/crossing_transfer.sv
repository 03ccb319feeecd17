// Crossing count transfer into sclk

module crossing_transfer
  import jet_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        strobe,
  input  logic        strobe_quarter,
  input  logic [11:0] bx_count,
  output logic [1:0]  word_phase,
  output logic [15:0] bit_time,
  output logic        done,
  output logic [3:0]  edge_position,
  output logic [7:0]  reruns
);

  localparam int ORBIT_BITS = ORBIT_CROSSINGS * 12;

  // Count the sclk cycle within a crossing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) word_phase <= 2'd0;
    else     word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 2'd1;
  end

  // Sample both strobes and the count on both sclk edges
  (* async_reg = "true" *) logic        rise_a, rise_b, fall_a, fall_b;
  (* async_reg = "true" *) logic [11:0] rise_count, fall_count;

  always_ff @(posedge clk) begin
    rise_a     <= strobe;
    rise_b     <= strobe_quarter;
    rise_count <= bx_count;
  end

  always_ff @(negedge clk) begin
    fall_a     <= strobe;
    fall_b     <= strobe_quarter;
    fall_count <= bx_count;
  end

  // Retime into the rising edge, two stages for every sample. Bit j of the
  // samples is the strobe level at point j of the cycle, 2.08 ns apart.
  (* async_reg = "true" *) logic [3:0]  samples_2;
  (* async_reg = "true" *) logic [11:0] rise_count_2, fall_count_2;
  logic [3:0]  samples_3;
  logic [11:0] rise_count_3, fall_count_3;
  logic [1:0]  phase_2, phase_3;
  logic        last_sample;

  always_ff @(posedge clk) begin
    samples_2    <= {fall_a, fall_b, rise_a, rise_b};
    samples_3    <= samples_2;
    rise_count_2 <= rise_count;
    fall_count_2 <= fall_count;
    rise_count_3 <= rise_count_2;
    fall_count_3 <= fall_count_2;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase_2     <= 2'd0;
      phase_3     <= 2'd0;
      last_sample <= 1'b0;
    end else begin
      phase_2     <= word_phase;
      phase_3     <= phase_2;
      last_sample <= samples_3[3];
    end
  end

  // Locate the strobe transition among the twelve points of a crossing
  logic        edge_found, edge_4;
  logic [1:0]  edge_point, phase_4;
  logic [3:0]  edge_at, edge_at_4;
  logic [11:0] rise_count_4, fall_count_4;

  always_comb begin
    edge_found = samples_3 != {4{last_sample}};
    edge_point = 2'd3;
    for (int j = 3; j >= 0; j--)
      if (samples_3[j] != last_sample) edge_point = 2'(j);
    edge_at = {phase_3, 2'b00} + {2'b00, edge_point};
  end

  // Register the located transition once more, so that the state machine
  // sees the data of the cycle three cycles back
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      edge_4       <= 1'b0;
      edge_at_4    <= 4'd0;
      phase_4      <= 2'd0;
      rise_count_4 <= 12'd0;
      fall_count_4 <= 12'd0;
    end else begin
      edge_4       <= edge_found;
      edge_at_4    <= edge_at;
      phase_4      <= phase_3;
      rise_count_4 <= rise_count_3;
      fall_count_4 <= fall_count_3;
    end
  end

  // Choose the first real sclk edge at least two points after the first
  // point that shows the new value. Points 1 and 3 of a cycle are the rising
  // and falling edges, and the offset is from the located point to the rising
  // edge of the capture cycle. The choice is stored with the located point.
  logic [3:0]        located;
  logic [4:0]        capture_sum;
  logic signed [2:0] offset_of;
  logic [3:0]        capture_point;
  logic [1:0]        capture_phase;
  logic              capture_fall;
  logic signed [2:0] capture_offset;

  always_comb begin
    case (edge_at_4[1:0])
      2'd0:    begin capture_sum = {1'b0, edge_at_4} + 5'd3; offset_of = 3'sd1; end
      2'd1:    begin capture_sum = {1'b0, edge_at_4} + 5'd2; offset_of = 3'sd0; end
      2'd2:    begin capture_sum = {1'b0, edge_at_4} + 5'd3; offset_of = 3'sd3; end
      default: begin capture_sum = {1'b0, edge_at_4} + 5'd2; offset_of = 3'sd2; end
    endcase
    if (capture_sum >= 5'd12) capture_sum = capture_sum - 5'd12;
  end

  assign capture_phase = capture_point[3:2];
  assign capture_fall  = capture_point[1];

  // Rerun when the first new point reaches the capture point or passes it
  logic [4:0] distance;
  logic       edge_moved;

  always_comb begin
    distance = {1'b0, capture_point} - {1'b0, edge_at_4};
    if (distance[4]) distance = distance + 5'd12;
    edge_moved = edge_4 && (distance == 5'd0 || distance > 5'd6);
  end

  // Take the count at the chosen edge
  logic [11:0] captured;
  logic        capture_cycle;

  assign captured      = capture_fall ? fall_count_4 : rise_count_4;
  assign capture_cycle = phase_4 == capture_phase;

  typedef enum logic [2:0] {SEARCH, LOAD, PRODUCT, SET, TRACK} state_t;
  state_t      state;
  logic        seen;
  logic [3:0]  previous;
  logic [11:0] expected, expected_next;
  logic [16:0] loaded_time;
  logic [1:0]  quiet;
  logic        rerun;

  // Check every crossing, and act on the result a cycle later. The strobe is
  // missing only after four quiet cycles, because a transition on the falling
  // sample point can be located one point later in the next cycle, which
  // leaves three quiet cycles between two good crossings.
  logic moved, missing, miscounted;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      moved      <= 1'b0;
      missing    <= 1'b0;
      miscounted <= 1'b0;
    end else begin
      moved      <= edge_moved;
      missing    <= !edge_4 && quiet == 2'd3;
      miscounted <= capture_cycle && captured != expected_next;
    end
  end

  assign rerun = state == TRACK && (moved || missing || miscounted);

  // Search, load and track. The bit time is written three cycles after the
  // capture cycle's data reach the state machine, for the cycle six cycles
  // after the capture cycle, so the loaded value is 24 bits later.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= SEARCH;
      seen           <= 1'b0;
      previous       <= 4'd0;
      located        <= 4'd0;
      capture_point  <= 4'd0;
      capture_offset <= 3'sd0;
      expected       <= 12'd0;
      expected_next  <= 12'd1;
      loaded_time    <= 17'd0;
      quiet          <= 2'd0;
      reruns         <= 8'd0;
      bit_time       <= 16'd0;
    end else begin
      bit_time      <= (bit_time >= 16'(ORBIT_BITS - 4)) ? bit_time - 16'(ORBIT_BITS - 4) : bit_time + 16'd4;
      quiet         <= edge_4 ? 2'd0 : (quiet == 2'd3 ? 2'd3 : quiet + 2'd1);
      expected_next <= (expected == 12'(ORBIT_CROSSINGS - 1)) ? 12'd0 : expected + 12'd1;

      case (state)
        SEARCH: begin
          if (edge_4) begin
            seen     <= 1'b1;
            previous <= edge_at_4;
            if (seen && edge_at_4 == previous) begin
              located        <= edge_at_4;
              capture_point  <= capture_sum[3:0];
              capture_offset <= offset_of;
              state          <= LOAD;
            end
          end
        end

        LOAD: begin
          if (capture_cycle) begin
            expected <= captured;
            state    <= PRODUCT;
          end
        end

        PRODUCT: begin
          loaded_time <= {2'b00, expected, 3'b000} + {3'b000, expected, 2'b00} + 17'd24 + 17'(signed'(capture_offset));
          state       <= SET;
        end

        SET: begin
          bit_time <= (loaded_time >= 17'(ORBIT_BITS)) ? 16'(loaded_time - 17'(ORBIT_BITS)) : loaded_time[15:0];
          state    <= TRACK;
        end

        default: begin
          if (capture_cycle) expected <= expected_next;
          if (rerun) begin
            state  <= SEARCH;
            seen   <= 1'b0;
            reruns <= (reruns == 8'hFF) ? reruns : reruns + 8'd1;
          end
        end
      endcase
    end
  end

  // Register the done flag, which fans out to every receiver of the side
  always_ff @(posedge clk or posedge rst) begin
    if (rst) done <= 1'b0;
    else     done <= state == TRACK;
  end

  assign edge_position = located;

endmodule
