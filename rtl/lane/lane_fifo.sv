// Lane FIFO from sclk to core

module lane_fifo #(
  parameter int WIDTH = 24
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             overflow,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read,
  output logic             valid,
  output logic             more,
  output logic [WIDTH-1:0] read_data
);

  // Count in gray code alone. The RAM address is the low four bits of the
  // binary count with the low three taken from the gray code, which gives
  // every one of 16 successive counts its own word.
  function automatic logic [4:0] gray_step(input logic [4:0] gray);
    logic odd, low_clear;
    odd       = ^gray;
    low_clear = odd && !gray[1] && !gray[0];
    return {gray[4] ^ (low_clear && !gray[2] && (gray[3] || gray[4])),
            gray[3] ^ (low_clear && gray[2]),
            gray[2] ^ (odd && gray[1] && !gray[0]),
            gray[1] ^ (odd && gray[0]),
            gray[0] ^ !odd};
  endfunction

  function automatic logic [3:0] gray_address(input logic [4:0] gray);
    return {gray[4] ^ gray[3], gray[2:0]};
  endfunction

  logic [WIDTH-1:0] memory [16];
  logic [4:0] write_gray, read_gray;
  (* async_reg = "true" *) logic [4:0] read_gray_1, read_gray_2;
  (* async_reg = "true" *) logic [4:0] write_gray_1, write_gray_2;
  logic       full;

  // Write
  assign full = write_gray == {~read_gray_2[4:3], read_gray_2[2:0]};

  always_ff @(posedge write_clk)
    if (write && !full) memory[gray_address(write_gray)] <= write_data;

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) begin
      write_gray  <= 5'd0;
      read_gray_1 <= 5'd0;
      read_gray_2 <= 5'd0;
      overflow    <= 1'b0;
    end else begin
      read_gray_1 <= read_gray;
      read_gray_2 <= read_gray_1;
      if (write && full) overflow <= 1'b1;
      if (write && !full) write_gray <= gray_step(write_gray);
    end
  end

  // Read through a head register, so that the word and its valid flag leave
  // this side from flip-flops. The head is loaded from the RAM when it is
  // empty or being read. more compares the pointer registers alone and tells
  // the reader whether a head that it reads now is replaced at once.
  logic load;

  assign more = read_gray != write_gray_2;
  assign load = more && (!valid || read);

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) begin
      read_gray    <= 5'd0;
      write_gray_1 <= 5'd0;
      write_gray_2 <= 5'd0;
      valid        <= 1'b0;
    end else begin
      write_gray_1 <= write_gray;
      write_gray_2 <= write_gray_1;
      if (load) begin
        read_gray <= gray_step(read_gray);
        valid     <= 1'b1;
      end else if (read) begin
        valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk)
    if (load) read_data <= memory[gray_address(read_gray)];

endmodule
