// Line points inside a function

module function_case (
  input logic clk
);

  function automatic logic [3:0] pick(input logic [1:0] index);
    case (index)
      2'd0:    return 4'd1;
      2'd1:    return 4'd2;
      default: return 4'd3;
    endcase
  endfunction

  logic [1:0] count = '0;
  logic [3:0] registered;
  logic [3:0] wired;
  int         cycles = 0;

  assign wired = pick(count);

  // Call the function every cycle with every index
  always_ff @(posedge clk) begin
    count      <= count + 1'b1;
    registered <= pick(count);
  end

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles == 20) $finish;
  end

endmodule
