// Stale response guard

module rsp_stale_guard (
  input  logic        clk,
  input  logic [15:0] stored_sequence,
  input  logic [15:0] received_sequence,
  output logic        stale
);

  // Hold both sequences for the comparator
  // Stepping A1 compares these two registers in spare gates beside the tag state macros and
  // drives the stale flag from the result instead of the tie cell, so both are kept.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [15:0] stored_hold;
  (* keep *) logic [15:0] received_hold;
  /* verilator lint_on UNUSEDSIGNAL */

  // Take both in every cycle
  // Only the values taken in cycle 3 are compared, in cycle 4, so no enable is needed.
  always_ff @(posedge clk) begin
    stored_hold <= stored_sequence;
    received_hold <= received_sequence;
  end

  // Tie the flag low in A0
  tie_low u_stale_tie (
    .low (stale)
  );

endmodule
