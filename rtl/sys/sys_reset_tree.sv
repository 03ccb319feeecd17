// Reset tree

module sys_reset_tree #(
  parameter int BRANCHES = 8
) (
  input  logic                clk,
  input  logic                rst,
  output logic [BRANCHES-1:0] branch_rst
);

  // Keep one register pair per branch. Synthesis would otherwise merge the
  // identical registers into one and rebuild the fan-out that spans the die.
  for (genvar i = 0; i < BRANCHES; i++) begin : branch
    logic near, far;

    // Assert at once from the root, release one clock later
    (* keep *) always_ff @(posedge clk or posedge rst) begin
      if (rst) near <= 1'b1;
      else     near <= 1'b0;
    end

    // Repeat next to the branch's own logic
    (* keep *) always_ff @(posedge clk or posedge near) begin
      if (near) far <= 1'b1;
      else      far <= 1'b0;
    end

    assign branch_rst[i] = far;
  end

endmodule
