// -----------------------------------------------------------------------------
// scan_enable_timing.sv : scan enable changes with the shift clocks stopped
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_enable_timing (
  output logic scan_en
);

  initial scan_en = 1'b0;

  // The shift test calls this with every clock low, right after a falling edge
  // or before the first rising one, and raises the next edge 5 ns after it
  // returns. The clocks stay stopped for one shift period, and scan_en changes
  // in its middle, 10 ns from the rising edges on either side.
  task automatic change(input logic value);
    #5.0;
    scan_en = value;
    #5.0;
  endtask

endmodule
