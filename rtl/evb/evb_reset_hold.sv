// Handover reset of one domain

module evb_reset_hold #(
  parameter int PARTNERS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [PARTNERS-1:0] partner_hold,
  input  logic [PARTNERS-1:0] partner_sees,
  output logic                hold,
  output logic [PARTNERS-1:0] sees_partner
);

  // see each partner's reset, and its sight of ours
  logic [PARTNERS-1:0] acknowledged;

  sys_sync_bit #(.WIDTH(PARTNERS)) hold_crossing (
    .clk(clk), .rst(rst), .d(partner_hold), .q(sees_partner)
  );

  sys_sync_bit #(.WIDTH(PARTNERS)) sight_crossing (
    .clk(clk), .rst(rst), .d(partner_sees), .q(acknowledged)
  );

  // Leave the reset only once every partner has seen it or is in reset
  // itself. A partner in reset needs no answer, because its own reset
  // clears what it would have dropped.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                    hold <= 1'b1;
    else if (&(acknowledged | sees_partner))    hold <= 1'b0;
  end

endmodule
