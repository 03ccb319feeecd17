// Coverage dump of the top-level testbench
`timescale 1ps/1ps

module tb_coverage;

  import "DPI-C" function int tb_coverage_write(input string scenario);

  // Write this scenario's counts when the harness ends the run, pass or fail
  final begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "unnamed";
    if (tb_coverage_write(scenario) != 0)
      $display("tb_top: ERROR coverage data not written");
  end

endmodule

bind tb_top tb_coverage coverage ();
