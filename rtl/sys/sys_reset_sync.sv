// Reset synchronizer

module sys_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_request,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // Assert at once, release on the clock
  // Keep every instance, so that synthesis does not merge those with one request into one net.
  (* keep *) always_ff @(posedge clk or posedge reset_request) begin
    if (reset_request) chain <= '1;
    else               chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
