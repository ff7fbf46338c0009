// Stale response guard

module rsp_stale_guard (
  input  logic        clk,
  input  logic [15:0] stored_sequence,
  input  logic [15:0] received_sequence,
  output logic        stale
);

  // Hold both sequences for the comparator
  // Stepping A1 compares these two registers in spare gates beside the stale flag's loads and
  // drives the flag from the result instead of the stand-in register below, so both are kept.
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

  // Hold the flag low in A0
  // The flag comes from a register that holds 1 and drives the flag from its inverted output,
  // so that the layout can time the flag's loads from it as from the A1 comparator. A tie cell
  // would leave them untimed. A1 takes the flag off this register.
  logic stale_stand_in;

  always_ff @(posedge clk) begin
    stale_stand_in <= 1'b1;
  end

  assign stale = !stale_stand_in;

endmodule
