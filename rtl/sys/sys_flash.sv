// SPI flash controller

module sys_flash #(
  parameter int BUSY_LIMIT_LOG2 = 29
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,

  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wpn,
  output logic        flash_holdn
);

  import regmap_pkg::*;

  localparam logic [7:0] OP_READ           = 8'h03;
  localparam logic [7:0] OP_STATUS         = 8'h05;
  localparam logic [7:0] OP_WRITE_ENABLE   = 8'h06;
  localparam logic [7:0] OP_SECTOR_ERASE   = 8'hD8;
  localparam logic [7:0] OP_PAGE_PROGRAM   = 8'h02;
  localparam int         GAP_CYCLES        = 16;

  typedef enum logic [2:0] {
    COMMAND_READ, COMMAND_STATUS, COMMAND_ERASE, COMMAND_PROGRAM, COMMAND_CRC
  } command_t;

  typedef enum logic [2:0] {
    STEP_IDLE, STEP_READY, STEP_ENABLE, STEP_ENABLE_CHECK, STEP_MAIN, STEP_DONE
  } step_t;

  // Register the request
  logic        request, write;
  logic [15:0] address;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request    <= 1'b0;
      write      <= 1'b0;
      address    <= '0;
      write_data <= '0;
    end else begin
      request    <= reg_req;
      write      <= reg_we;
      address    <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Page buffer
  logic [31:0] buffer [64];
  logic        buffer_write;
  logic [5:0]  buffer_write_word, buffer_read_word;
  logic [31:0] buffer_write_data, buffer_data, buffer_word;

  always_ff @(posedge clk) begin
    if (buffer_write) buffer[buffer_write_word] <= buffer_write_data;
    buffer_data <= buffer[buffer_read_word];
    buffer_word <= buffer_data;
  end

  // Decode the registered request
  logic        busy;
  logic [23:0] flash_address;
  logic [24:0] crc_length;
  logic        select_command, select_status, select_address, select_length, select_crc, select_buffer;
  logic        known, read_only;
  logic [4:0]  command_bits;
  logic        command_single, command_refused, crc_range_bad;
  logic        start;
  command_t    command_next;

  always_comb begin
    select_command = address == ADDR_FLASH_COMMAND;
    select_status  = address == ADDR_FLASH_STATUS;
    select_address = address == ADDR_FLASH_ADDRESS;
    select_length  = address == ADDR_FLASH_LENGTH;
    select_crc     = address == ADDR_FLASH_CRC;
    select_buffer  = address[15:6] == ADDR_FLASH_BUFFER[15:6];
    known          = select_command || select_status || select_address || select_length || select_crc
                     || select_buffer;
    read_only      = select_status || select_crc;

    command_bits   = write_data[4:0];
    command_single = command_bits != '0 && (command_bits & (command_bits - 1'b1)) == '0 && write_data[31:5] == '0;
    command_next   = COMMAND_READ;
    if (command_bits[1]) command_next = COMMAND_STATUS;
    if (command_bits[2]) command_next = COMMAND_ERASE;
    if (command_bits[3]) command_next = COMMAND_PROGRAM;
    if (command_bits[4]) command_next = COMMAND_CRC;

    // Refuse writes outside the primary region, and regions that run past the top of the flash
    command_refused = 1'b0;
    if (command_bits[2] || command_bits[3])
      command_refused = flash_address[23:22] != 2'b00;
    if (command_bits[4])
      command_refused = crc_range_bad;

    start = request && write && select_command && !busy && command_single && !command_refused;
  end

  // Check the CRC region a cycle ahead
  // The range check did not meet 125 MHz in the command decode. A command comes at least three
  // cycles after the write that changed the address or the length, so the registered flag is current.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) crc_range_bad <= 1'b0;
    else     crc_range_bad <= crc_length == '0 || {1'b0, flash_address} + crc_length > 25'h1000000;
  end

  // Answer four cycles after the request
  // The block RAM output is registered once more before it is used, because its clock-to-output
  // delay left no room for the read multiplexer at the sys clock.
  logic        answer, answer_error, answer_buffer;
  logic        answer_late, answer_late_error, answer_late_buffer;
  logic [31:0] answer_data, answer_late_data;
  logic [7:0]  status_register;
  logic        failed, refused;
  logic [31:0] crc_result;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      answer             <= 1'b0;
      answer_error       <= 1'b0;
      answer_buffer      <= 1'b0;
      answer_data        <= '0;
      answer_late        <= 1'b0;
      answer_late_error  <= 1'b0;
      answer_late_buffer <= 1'b0;
      answer_late_data   <= '0;
    end else begin
      answer        <= request;
      answer_buffer <= request && !write && select_buffer;
      answer_error  <= request && (!known || (write && read_only) || (select_buffer && busy)
                                   || (write && select_command && write_data != '0
                                       && (busy || !command_single || command_refused)));
      answer_data   <= '0;
      if (request && !write) begin
        if (select_status)  answer_data <= {16'd0, status_register, 5'd0, refused, failed, busy};
        if (select_address) answer_data <= {8'd0, flash_address};
        if (select_length)  answer_data <= {7'd0, crc_length};
        if (select_crc)     answer_data <= crc_result;
      end
      answer_late        <= answer;
      answer_late_error  <= answer_error;
      answer_late_buffer <= answer_buffer;
      answer_late_data   <= answer_data;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      reg_err   <= 1'b0;
    end else begin
      reg_ack   <= answer_late;
      reg_err   <= answer_late && answer_late_error;
      reg_rdata <= !answer_late || answer_late_error ? '0 : answer_late_buffer ? buffer_word : answer_late_data;
    end
  end

  // Transfer engine
  // Every transfer starts with a 32-bit header word, so data words of page transfers fall on
  // word boundaries. MISO is sampled on the edge that drops MCLK, one MCLK period after the
  // flash launched the bit on the falling edge before, so a read byte belongs to the slot after
  // the one in which the flash drove it.
  typedef enum logic [1:0] {TRANSFER_IDLE, TRANSFER_SHIFT, TRANSFER_GAP} transfer_t;

  transfer_t   transfer;
  logic        transfer_start, transfer_done;
  logic [31:0] transfer_header;
  logic [27:0] transfer_pulses;
  logic [27:0] pulses_left;
  logic        last_pulse;
  logic [1:0]  phase;
  logic [4:0]  word_bit;
  logic [22:0] word_index;
  logic [31:0] transmit, receive_next;
  logic [30:0] receive;
  logic [4:0]  gap;
  logic        mclk;
  logic [31:0] crc;
  command_t    command;
  step_t       step;

  assign receive_next = {receive[30:0], flash_miso};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      transfer        <= TRANSFER_IDLE;
      transfer_done   <= 1'b0;
      flash_csn       <= 1'b1;
      flash_mosi      <= 1'b0;
      mclk            <= 1'b0;
      pulses_left     <= '0;
      last_pulse      <= 1'b0;
      phase           <= '0;
      word_bit        <= '0;
      word_index      <= '0;
      transmit        <= '0;
      receive         <= '0;
      gap             <= '0;
      crc             <= '1;
      status_register <= '0;
    end else begin
      transfer_done <= 1'b0;
      case (transfer)
        TRANSFER_IDLE:
          if (transfer_start) begin
            transfer    <= TRANSFER_SHIFT;
            flash_csn   <= 1'b0;
            flash_mosi  <= transfer_header[31];
            transmit    <= {transfer_header[30:0], 1'b0};
            pulses_left <= transfer_pulses;
            last_pulse  <= transfer_pulses == 28'd1;
            phase       <= '0;
            word_bit    <= '0;
            word_index  <= '0;
            crc         <= '1;
          end

        TRANSFER_SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == 2'd1) mclk <= 1'b1;
          if (phase == 2'd3) begin
            mclk        <= 1'b0;
            receive     <= receive_next[30:0];
            pulses_left <= pulses_left - 1'b1;
            last_pulse  <= pulses_left == 28'd2;
            word_bit    <= word_bit + 1'b1;

            // Shift out the next bit, reloading from the buffer at word boundaries
            if (word_bit == 5'd31) begin
              word_index <= word_index + 1'b1;
              transmit   <= command == COMMAND_PROGRAM && step == STEP_MAIN ? {buffer_word[30:0], 1'b0} : '0;
              flash_mosi <= command == COMMAND_PROGRAM && step == STEP_MAIN && buffer_word[31];
            end else begin
              transmit   <= {transmit[30:0], 1'b0};
              flash_mosi <= transmit[31];
            end

            // Fold each data byte into the CRC
            if (word_bit[2:0] == 3'd7 && word_index != '0) crc <= crc_byte(crc, receive_next[7:0]);

            // Mark the last pulse a pulse ahead, to keep the count compare off the shift enables
            if (last_pulse) begin
              transfer <= TRANSFER_GAP;
              gap      <= '0;
              if (transfer_header[31:24] == OP_STATUS) status_register <= receive_next[7:0];
            end
          end
        end

        TRANSFER_GAP: begin
          flash_csn  <= 1'b1;
          flash_mosi <= 1'b0;
          gap        <= gap + 1'b1;
          if (gap == 5'(GAP_CYCLES - 1)) begin
            transfer      <= TRANSFER_IDLE;
            transfer_done <= 1'b1;
          end
        end

        default: transfer <= TRANSFER_IDLE;
      endcase
    end
  end

  // Drive MCLK through the configuration clock access cell
  USRMCLK mclock (
    .USRMCLKI(mclk),
    .USRMCLKTS(1'b0)
  );

  assign flash_wpn   = 1'b1;
  assign flash_holdn = 1'b1;

  // Buffer ports: the engine while busy, the register bus otherwise
  always_comb begin
    buffer_read_word  = busy ? word_index[5:0] : address[5:0];
    buffer_write      = 1'b0;
    buffer_write_word = address[5:0];
    buffer_write_data = write_data;
    if (!busy && request && write && select_buffer) buffer_write = 1'b1;
    if (busy && command == COMMAND_READ && step == STEP_MAIN && transfer == TRANSFER_SHIFT && phase == 2'd3
        && word_bit == 5'd31 && word_index != '0) begin
      buffer_write      = 1'b1;
      buffer_write_word = 6'(word_index - 1'b1);
      buffer_write_data = receive_next;
    end
  end

  // Command steps
  // Every command except the status read first waits until the flash is idle, because an erase
  // or program from before a sys reset may still be running and the flash would ignore the new
  // command. A write enable is confirmed by reading WEL back before the erase or program is sent.
  logic [BUSY_LIMIT_LOG2:0] wait_cycles;
  logic                     launch;
  logic [23:0]              command_address;
  logic [24:0]              command_length;
  command_t                 launch_command;
  logic                     write_command;
  logic [7:0]               main_opcode;
  logic [27:0]              main_pulses;

  // Launch an accepted command a cycle after its decode
  // This keeps the decode off the wide fan-out of the command start. The next request comes at
  // least three cycles later, so busy is set in time to refuse it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      launch         <= 1'b0;
      launch_command <= COMMAND_READ;
    end else begin
      launch         <= start;
      launch_command <= command_next;
    end
  end

  // Choose the main transfer
  always_comb begin
    write_command = command == COMMAND_ERASE || command == COMMAND_PROGRAM;
    case (command)
      COMMAND_ERASE:   main_opcode = OP_SECTOR_ERASE;
      COMMAND_PROGRAM: main_opcode = OP_PAGE_PROGRAM;
      default:         main_opcode = OP_READ;
    endcase
    case (command)
      COMMAND_ERASE: main_pulses = 28'd32;
      COMMAND_CRC:   main_pulses = 28'd32 + {command_length, 3'd0};
      default:       main_pulses = 28'd32 + 28'd2048;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      step            <= STEP_IDLE;
      command         <= COMMAND_READ;
      busy            <= 1'b0;
      failed          <= 1'b0;
      refused         <= 1'b0;
      flash_address   <= RESET_FLASH_ADDRESS[23:0];
      crc_length      <= RESET_FLASH_LENGTH[24:0];
      command_address <= '0;
      command_length  <= '0;
      crc_result      <= RESET_FLASH_CRC;
      transfer_start  <= 1'b0;
      transfer_header <= '0;
      transfer_pulses <= '0;
      wait_cycles     <= '0;
    end else begin
      transfer_start <= 1'b0;

      // Apply register writes
      if (request && write && select_address) flash_address <= write_data[23:0];
      if (request && write && select_length)  crc_length <= write_data[24:0];
      if (request && write && select_command && !busy && command_single) refused <= command_refused;

      // Keep the address and length of the command, so that later writes cannot move it
      if (launch) begin
        command         <= launch_command;
        command_address <= flash_address;
        command_length  <= crc_length;
        busy            <= 1'b1;
        failed          <= 1'b0;
        wait_cycles     <= '0;
        transfer_start  <= 1'b1;
        transfer_header <= {OP_STATUS, 24'd0};
        transfer_pulses <= 28'd16;
        if (launch_command == COMMAND_STATUS) step <= STEP_MAIN;
        else                                  step <= STEP_READY;
      end

      if (step == STEP_READY || step == STEP_DONE) wait_cycles <= wait_cycles + 1'b1;

      if (transfer_done) begin
        case (step)
          STEP_READY, STEP_DONE:
            if (!status_register[0]) begin
              if (step == STEP_DONE) begin
                step <= STEP_IDLE;
                busy <= 1'b0;
              end else if (write_command) begin
                step            <= STEP_ENABLE;
                transfer_start  <= 1'b1;
                transfer_header <= {OP_WRITE_ENABLE, 24'd0};
                transfer_pulses <= 28'd8;
              end else begin
                step            <= STEP_MAIN;
                transfer_start  <= 1'b1;
                transfer_header <= {main_opcode, command == COMMAND_CRC ? command_address
                                                                         : {command_address[23:8], 8'd0}};
                transfer_pulses <= main_pulses;
              end
            end else if (wait_cycles[BUSY_LIMIT_LOG2]) begin
              step   <= STEP_IDLE;
              busy   <= 1'b0;
              failed <= 1'b1;
            end else begin
              transfer_start  <= 1'b1;
              transfer_header <= {OP_STATUS, 24'd0};
              transfer_pulses <= 28'd16;
            end

          STEP_ENABLE: begin
            step            <= STEP_ENABLE_CHECK;
            transfer_start  <= 1'b1;
            transfer_header <= {OP_STATUS, 24'd0};
            transfer_pulses <= 28'd16;
          end

          STEP_ENABLE_CHECK:
            if (status_register[1:0] == 2'b10) begin
              step            <= STEP_MAIN;
              transfer_start  <= 1'b1;
              transfer_header <= {main_opcode, command == COMMAND_ERASE ? {command_address[23:16], 16'd0}
                                                                         : {command_address[23:8], 8'd0}};
              transfer_pulses <= main_pulses;
            end else begin
              step   <= STEP_IDLE;
              busy   <= 1'b0;
              failed <= 1'b1;
            end

          STEP_MAIN:
            if (write_command) begin
              step            <= STEP_DONE;
              wait_cycles     <= '0;
              transfer_start  <= 1'b1;
              transfer_header <= {OP_STATUS, 24'd0};
              transfer_pulses <= 28'd16;
            end else begin
              if (command == COMMAND_CRC) crc_result <= ~crc;
              step <= STEP_IDLE;
              busy <= 1'b0;
            end

          default: step <= STEP_IDLE;
        endcase
      end
    end
  end

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] next;
    next = value;
    for (int i = 0; i < 8; i++) next = (next[0] ^ data[i]) ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

endmodule
