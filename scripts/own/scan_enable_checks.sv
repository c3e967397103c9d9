// -----------------------------------------------------------------------------
// scan_enable_checks.sv : scan enable changes against one shift clock
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

// The functional constraints bound scan_en's paths by MARGIN and cut their
// hold checks. That holds only while scan_en changes with the clock low, at
// least MARGIN after its last rising edge and at least MARGIN before its next.
module scan_enable_checks #(
  parameter string   CLOCK  = "clk",
  parameter realtime MARGIN = 5.0
) (
  input logic clock,
  input logic scan_en
);

  realtime changed     = 0.0;
  realtime rose        = 0.0;
  bit      has_changed = 1'b0;
  bit      has_risen   = 1'b0;
  int      rises       = 0;
  int      falls       = 0;
  int      violations  = 0;

  // Each change
  always @(scan_en) begin
    if ($realtime > 0.0) begin
      if (scan_en === 1'b1) begin
        rises++;
      end else if (scan_en === 1'b0) begin
        falls++;
      end
      scan_enable_after_edge: assert (!has_risen || $realtime - rose >= MARGIN)
        else begin
          violations++;
          $error("scan_en changed to %b %0.3f ns after %s rose", scan_en, $realtime - rose, CLOCK);
        end
      changed     = $realtime;
      has_changed = 1'b1;
    end
  end

  // Each rising edge
  always @(posedge clock) begin
    scan_enable_before_edge: assert (!has_changed || $realtime - changed >= MARGIN)
      else begin
        violations++;
        $error("%s rose %0.3f ns after scan_en changed", CLOCK, $realtime - changed);
      end
    scan_enable_known: assert (!$isunknown(scan_en))
      else begin
        violations++;
        $error("scan_en is %b as %s rises", scan_en, CLOCK);
      end
    rose      = $realtime;
    has_risen = 1'b1;
  end

  // Each falling edge
  // A change in the same time step as the fall counts as made with the clock
  // low, whichever of the two the simulator takes first.
  always @(negedge clock) begin
    scan_enable_clock_low: assert (!(has_changed && has_risen && changed > rose && changed < $realtime))
      else begin
        violations++;
        $error("scan_en changed %0.3f ns after %s rose, with the clock high", changed - rose, CLOCK);
      end
  end

  task automatic report();
    $display("SCAN ENABLE %s rising %0d falling %0d violations %0d margin %0.3f", CLOCK, rises, falls, violations,
             MARGIN);
  endtask

endmodule
