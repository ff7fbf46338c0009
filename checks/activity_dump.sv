// Activity of the bench's design
`timescale 1ns/1ps

module activity_dump;

  // Dump the design under the bench when a file is named
  initial begin
    string file;
    if ($value$plusargs("activity=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, georgette_ide_tb.dut);
    end
  end

endmodule

bind georgette_ide_tb activity_dump u_activity_dump ();
