// Readout packetizer

module sys_readout (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  input  logic        queue_valid,
  input  logic [3:0]  queue_slot,
  output logic        queue_take,
  output logic        release_valid,
  output logic [3:0]  release_slot,
  output logic [9:0]  jet_addr,
  input  logic [71:0] jet_data,
  output logic [13:0] map_addr,
  input  logic [35:0] map_data,

  output logic        ro_valid,
  output logic [7:0]  ro_data,
  output logic        ro_last,
  input  logic        ro_ready,
  output logic [10:0] ro_length,
  output logic [47:0] ro_host_mac,
  output logic [31:0] ro_host_ip,
  output logic [15:0] ro_host_port
);

  import regmap_pkg::*;

  localparam int HEADER_BYTES = 24;
  localparam int MAP_BYTES    = 768;
  localparam int MAP_PAIRS    = 86;

  // Settings
  logic        enable;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;
  logic [15:0] divider;
  logic        divider_written;

  // Counters
  logic [31:0] events_sent, events_unsent, packets_sent, event_number;

  // Register access, answered two cycles after the request
  logic        request, request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [31:0] read_value;
  logic        known, writable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
    end else begin
      request <= reg_req;
      if (reg_req) begin
        request_write <= reg_we;
        request_addr  <= reg_addr;
        request_data  <= reg_wdata;
      end
    end
  end

  always_comb begin
    read_value = '0;
    known      = 1'b1;
    writable   = 1'b1;
    case (request_addr)
      ADDR_READOUT_ENABLE:        read_value = {31'd0, enable};
      ADDR_READOUT_HOST_MAC_HIGH: read_value = {16'd0, host_mac[47:32]};
      ADDR_READOUT_HOST_MAC_LOW:  read_value = host_mac[31:0];
      ADDR_READOUT_HOST_IP:       read_value = host_ip;
      ADDR_READOUT_HOST_PORT:     read_value = {16'd0, host_port};
      ADDR_READOUT_MAP_DIVIDER:   read_value = {16'd0, divider};
      default: begin
        writable = 1'b0;
        case (request_addr)
          ADDR_READOUT_EVENTS_SENT:   read_value = events_sent;
          ADDR_READOUT_EVENTS_UNSENT: read_value = events_unsent;
          ADDR_READOUT_PACKETS_SENT:  read_value = packets_sent;
          ADDR_READOUT_EVENT_NUMBER:  read_value = event_number;
          default:                    known = 1'b0;
        endcase
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      reg_err         <= 1'b0;
      enable          <= RESET_READOUT_ENABLE[0];
      host_mac        <= {RESET_READOUT_HOST_MAC_HIGH[15:0], RESET_READOUT_HOST_MAC_LOW};
      host_ip         <= RESET_READOUT_HOST_IP;
      host_port       <= RESET_READOUT_HOST_PORT[15:0];
      divider         <= RESET_READOUT_MAP_DIVIDER[15:0];
      divider_written <= 1'b0;
    end else begin
      reg_ack         <= request;
      reg_rdata       <= '0;
      reg_err         <= 1'b0;
      divider_written <= 1'b0;
      if (request) begin
        if (!known || (request_write && !writable)) reg_err   <= 1'b1;
        else if (!request_write)                    reg_rdata <= read_value;
        if (known && request_write && writable) begin
          case (request_addr)
            ADDR_READOUT_ENABLE:        enable          <= request_data[0];
            ADDR_READOUT_HOST_MAC_HIGH: host_mac[47:32] <= request_data[15:0];
            ADDR_READOUT_HOST_MAC_LOW:  host_mac[31:0]  <= request_data;
            ADDR_READOUT_HOST_IP:       host_ip         <= request_data;
            ADDR_READOUT_HOST_PORT:     host_port       <= request_data[15:0];
            default: begin
              divider         <= request_data[15:0];
              divider_written <= 1'b1;
            end
          endcase
        end
      end
    end
  end

  // Event sequence
  typedef enum logic [2:0] {IDLE, INFO, SEND, FREE, DONE} state_t;
  state_t state;

  logic [3:0] slot;
  logic       has_maps;
  logic [2:0] part;
  logic       info_ready;

  // Find whether the event number is a multiple of the divider, bit-serially.
  // It restarts whenever the number or the divider changes, and no event is
  // taken until it is done, so the map choice always uses the values in force.
  logic        divide_start, divide_busy;
  logic [31:0] divide_number;
  logic [4:0]  divide_count;
  logic [15:0] remainder;
  logic [16:0] trial;

  assign trial = {remainder, divide_number[31]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      divide_busy   <= 1'b0;
      divide_number <= '0;
      divide_count  <= '0;
      remainder     <= '0;
    end else if (divide_start) begin
      divide_busy   <= 1'b1;
      divide_number <= event_number;
      divide_count  <= '0;
      remainder     <= '0;
    end else if (divide_busy) begin
      remainder     <= trial >= {1'b0, divider} ? 16'(trial - {1'b0, divider}) : trial[15:0];
      divide_number <= divide_number << 1;
      divide_count  <= divide_count + 1'b1;
      if (divide_count == 5'd31) divide_busy <= 1'b0;
    end
  end

  // Take the head of the queue once the map choice is settled
  assign queue_take = state == IDLE && queue_valid && !divide_start && !divide_busy;

  // Read requests and the tags that meet their data, jet words two cycles later and map words three
  typedef enum logic [2:0] {TAG_NONE, TAG_BUS, TAG_STAMP, TAG_JET, TAG_MAP_HIGH, TAG_MAP_LOW} tag_t;
  tag_t tag_0, tag_1, tag_2, tag_3;

  logic [71:0] info_bus;
  logic [71:47] info_stamp;
  logic [5:0]  jet_count;

  assign jet_count = info_stamp[55:50];

  // Payload unit FIFO, a jet record or a pair of map words each
  logic [71:0] units [4];
  logic [1:0]  unit_write, unit_read;
  logic [2:0]  unit_count, units_pending;
  logic [35:0] map_high;
  logic        unit_push, unit_pop;

  assign unit_push = tag_2 == TAG_JET || tag_3 == TAG_MAP_LOW;

  always_ff @(posedge clk) begin
    if (tag_3 == TAG_MAP_HIGH) map_high <= map_data;
    if (tag_2 == TAG_JET)      units[unit_write] <= {jet_data[63:0], 8'd0};
    if (tag_3 == TAG_MAP_LOW)  units[unit_write] <= {map_high, map_data};
    if (tag_2 == TAG_BUS)      info_bus   <= jet_data;
    if (tag_2 == TAG_STAMP)    info_stamp <= jet_data[71:47];
  end

  // Packet in progress
  logic [191:0] header;
  logic [10:0]  byte_index, last_index;
  logic         all_loaded;
  logic         is_map;
  logic [3:0]   unit_byte, unit_last;
  logic [6:0]   units_left;
  logic         issue_low;
  logic [8:0]   pair;
  logic [5:0]   jet_word;
  logic [7:0]   unit_value;
  logic         header_phase, can_load, loading, taken, packet_done;
  logic         final_part, next_setup;
  logic [2:0]   next_part;
  logic [1:0]   next_sector;
  logic [10:0]  next_payload;

  assign header_phase = byte_index < 11'(HEADER_BYTES);
  assign can_load     = !ro_valid || ro_ready;
  assign loading      = state == SEND && can_load && !all_loaded && (header_phase || unit_count != 0);
  assign taken        = ro_valid && ro_ready;
  assign packet_done  = taken && ro_last;
  assign unit_value   = units[unit_read][8'd71 - {unit_byte, 3'd0} -: 8];
  assign unit_last    = is_map ? 4'd8 : 4'd7;
  assign unit_pop     = loading && !header_phase && (unit_byte == unit_last || byte_index == last_index);

  // Start sectors on the pair of map words that holds their first tower
  function automatic logic [8:0] first_pair(input logic [1:0] index);
    case (index)
      2'd0:    return 9'd0;
      2'd1:    return 9'd85;
      2'd2:    return 9'd170;
      default: return 9'd256;
    endcase
  endfunction

  function automatic logic [3:0] first_byte(input logic [1:0] index);
    case (index)
      2'd1:    return 4'd3;
      2'd2:    return 4'd6;
      default: return 4'd0;
    endcase
  endfunction

  // Choose the next packet of the event
  assign final_part   = part == 3'd4 || (part == 3'd0 && !has_maps);
  assign next_setup   = (state == INFO && info_ready) || (state == SEND && packet_done && !final_part);
  assign next_part    = state == INFO ? 3'd0 : part + 1'b1;
  assign next_sector  = 2'(next_part - 3'd1);
  assign next_payload = next_part == 3'd0 ? {2'd0, jet_count, 3'd0} : 11'(MAP_BYTES);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      slot           <= '0;
      has_maps       <= 1'b0;
      part           <= '0;
      info_ready     <= 1'b0;
      divide_start   <= 1'b1;
      release_valid  <= 1'b0;
      release_slot   <= '0;
      tag_0          <= TAG_NONE;
      tag_1          <= TAG_NONE;
      tag_2          <= TAG_NONE;
      tag_3          <= TAG_NONE;
      jet_addr       <= '0;
      map_addr       <= '0;
      unit_write     <= '0;
      unit_read      <= '0;
      unit_count     <= '0;
      units_pending  <= '0;
      units_left     <= '0;
      issue_low      <= 1'b0;
      pair           <= '0;
      jet_word       <= '0;
      header         <= '0;
      byte_index     <= '0;
      last_index     <= '0;
      all_loaded     <= 1'b0;
      is_map         <= 1'b0;
      unit_byte      <= '0;
      ro_valid       <= 1'b0;
      ro_data        <= '0;
      ro_last        <= 1'b0;
      ro_length      <= '0;
      ro_host_mac    <= '0;
      ro_host_ip     <= '0;
      ro_host_port   <= '0;
      events_sent    <= '0;
      events_unsent  <= '0;
      packets_sent   <= '0;
      event_number   <= '0;
    end else begin
      release_valid <= 1'b0;
      divide_start  <= divider_written;
      tag_1         <= tag_0;
      tag_2         <= tag_1;
      tag_3         <= tag_2;
      tag_0         <= TAG_NONE;

      if (tag_2 == TAG_STAMP) info_ready <= 1'b1;

      // Fill the unit FIFO while it has room for every unit in flight
      if (state == SEND && issue_low) begin
        map_addr  <= {slot, pair, 1'b1};
        tag_0     <= TAG_MAP_LOW;
        issue_low <= 1'b0;
        pair      <= pair + 1'b1;
      end else if (state == SEND && units_left != 0 && unit_count + units_pending < 3'd4) begin
        units_left    <= units_left - 1'b1;
        units_pending <= units_pending + 1'b1 - 3'(unit_push);
        if (is_map) begin
          map_addr  <= {slot, pair, 1'b0};
          tag_0     <= TAG_MAP_HIGH;
          issue_low <= 1'b1;
        end else begin
          jet_addr <= {slot, jet_word};
          tag_0    <= TAG_JET;
          jet_word <= jet_word + 1'b1;
        end
      end else begin
        units_pending <= units_pending - 3'(unit_push);
      end

      if (unit_push) unit_write <= unit_write + 1'b1;
      if (unit_pop)  unit_read  <= unit_read + 1'b1;
      unit_count <= unit_count + 3'(unit_push) - 3'(unit_pop);

      // Load the next byte into the output register
      if (loading) begin
        ro_valid    <= 1'b1;
        ro_data     <= header_phase ? header[191:184] : unit_value;
        ro_last     <= byte_index == last_index;
        byte_index  <= byte_index + 1'b1;
        if (byte_index == last_index) all_loaded <= 1'b1;
        if (header_phase)             header     <= header << 8;
        else if (unit_pop)            unit_byte  <= '0;
        else                          unit_byte  <= unit_byte + 1'b1;
      end else if (taken) begin
        ro_valid <= 1'b0;
        ro_last  <= 1'b0;
      end

      if (packet_done) packets_sent <= packets_sent + 1'b1;

      case (state)
        IDLE: begin
          if (queue_take) begin
            slot       <= queue_slot;
            has_maps   <= divider != 16'd0 && remainder == 16'd0;
            part       <= '0;
            info_ready <= 1'b0;
            jet_addr   <= {queue_slot, 6'd56};
            tag_0      <= TAG_BUS;
            if (enable) state <= INFO;
            else        state <= FREE;
          end
        end

        INFO: begin
          if (tag_0 == TAG_BUS) begin
            jet_addr <= {slot, 6'd57};
            tag_0    <= TAG_STAMP;
          end
          if (info_ready) state <= SEND;
        end

        SEND: begin
          if (packet_done) begin
            if (final_part) state <= DONE;
            else            part  <= next_part;
          end
        end

        // Release the slot and count the event (FREE or DONE)
        default: begin
          release_valid <= 1'b1;
          release_slot  <= slot;
          event_number  <= event_number + 1'b1;
          divide_start  <= 1'b1;
          if (state == DONE) events_sent   <= events_sent + 1'b1;
          else               events_unsent <= events_unsent + 1'b1;
          state <= IDLE;
        end
      endcase

      // Set up each packet: header, length, destination and the first unit
      if (next_setup) begin
        header <= {next_part == 3'd0 ? 8'd1 : 8'd2,
                   next_part == 3'd0 ? 8'd0 : {6'd0, next_sector},
                   {5'd0, next_payload},
                   event_number,
                   {4'd0, info_bus[71:60]},
                   info_bus[59:44],
                   {4'd0, info_bus[43:32]},
                   info_stamp[71:56],
                   info_bus[31:0],
                   {2'd0, jet_count},
                   {4'd0, info_stamp[47], has_maps, info_stamp[48], info_stamp[49]},
                   16'd0};
        ro_length     <= 11'(HEADER_BYTES) + next_payload;
        last_index    <= 11'(HEADER_BYTES - 1) + next_payload;
        ro_host_mac   <= host_mac;
        ro_host_ip    <= host_ip;
        ro_host_port  <= host_port;
        byte_index    <= '0;
        all_loaded    <= 1'b0;
        is_map        <= next_part != 3'd0;
        units_left    <= next_part == 3'd0 ? {1'b0, jet_count} : 7'(MAP_PAIRS);
        pair          <= first_pair(next_sector);
        jet_word      <= '0;
        issue_low     <= 1'b0;
        unit_byte     <= next_part == 3'd0 ? 4'd0 : first_byte(next_sector);
        unit_write    <= '0;
        unit_read     <= '0;
        unit_count    <= '0;
        units_pending <= '0;
      end
    end
  end

endmodule
