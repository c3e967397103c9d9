// -----------------------------------------------------------------------------
// scan_enable_near_edge.sv : scan enable changes close to clock edges
// -----------------------------------------------------------------------------
// Stands in for the module of the same name in the scan check's failure
// demonstration. Scan enable rises 1 ns before a rising edge and falls 0.5 ns
// after one, while the clocks are high.
`timescale 1ns/1ps

module scan_enable_timing (
  output logic scan_en
);

  initial scan_en = 1'b0;

  task automatic change(input logic value);
    #10.0;
    if (value) begin
      scan_en <= #4.0 value;
    end else begin
      scan_en <= #5.5 value;
    end
  endtask

endmodule
