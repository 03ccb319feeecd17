// Hold check design

module hold_check (
    input  logic clock,
    input  logic data,
    output logic early,
    output logic late
);
    (* keep *) logic [3:0] delayed_clock;
    logic stage_one, stage_two, stage_three, stage_four, stage_five, stage_six;

    // delay a copy of the clock through four fabric LUTs
    LUT4 #(.INIT(16'hAAAA)) delay_0 (.A(clock), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed_clock[0]));
    LUT4 #(.INIT(16'hAAAA)) delay_1 (.A(delayed_clock[0]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed_clock[1]));
    LUT4 #(.INIT(16'hAAAA)) delay_2 (.A(delayed_clock[1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed_clock[2]));
    LUT4 #(.INIT(16'hAAAA)) delay_3 (.A(delayed_clock[2]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed_clock[3]));

    // capture on the delayed clock
    always_ff @(posedge clock) stage_one <= data;
    always_ff @(posedge delayed_clock[3]) stage_two <= stage_one;
    always_ff @(posedge delayed_clock[3]) stage_three <= stage_two;

    // launch on the delayed clock
    always_ff @(posedge clock) stage_four <= stage_three;
    always_ff @(posedge clock) stage_five <= stage_four;
    always_ff @(posedge clock) stage_six <= stage_five ^ stage_one;

    assign early = stage_three;
    assign late = stage_six;
endmodule
