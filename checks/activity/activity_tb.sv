`timescale 1ns/1ps

module activity_tb;

  corr_tb bench ();

  string saif_path = "activity.saif";
  string window = "integrations";
  int    first_integration = 0;
  int    integration = -1;
  bit    dumping = 1'b0;
  int    integration_end;

  initial begin
    void'($value$plusargs("saif=%s", saif_path));
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("first=%d", first_integration));
    if (window != "integrations" && window != "reset") begin
      $display("ACTIVITY FAIL: unknown window %s", window);
      $finish;
    end
  end

  task automatic start_dump(input string reason);
    dumping = 1'b1;
    $display("ACTIVITY START %.3f ns cycle %0d %s", $realtime, bench.cycle_now, reason);
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
  endtask

  // an integration starts where a step load carries the first step of a running integration
  always @(posedge bench.cclk) begin
    if (window == "integrations" && bench.dut.u_timer.step_load && bench.dut.u_timer.first && bench.dut.u_timer.run) begin
      integration++;
      integration_end = bench.cycle_now + 256 * int'(bench.dut.u_timer.int_steps);
      $display("ACTIVITY INTEGRATION %0d cycle %0d to %0d", integration, bench.cycle_now, integration_end);

      // the window closes before the first integration that the run does not finish
      if (dumping && integration_end > bench.end_cycle) begin
        $display("ACTIVITY END %.3f ns cycle %0d integrations %0d to %0d", $realtime, bench.cycle_now,
                 first_integration, integration - 1);
        $finish;
      end

      if (integration >= first_integration && !dumping) begin
        if (integration_end > bench.end_cycle) begin
          $display("ACTIVITY FAIL: the run ends before integration %0d does", integration);
          $finish;
        end
        start_dump($sformatf("integration %0d", integration));
      end
    end
  end

  // the trace starts when the first reset lets go, so reset values count as the values held
  always @(posedge bench.crst_n or posedge bench.frst_n) begin
    if (window == "reset" && !dumping && $realtime > 0.0)
      start_dump("first reset release");
  end

endmodule
