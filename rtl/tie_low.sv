// Tie-low cell

module tie_low (
  output logic low
);

  TIELOx1_ASAP7_75t_R u_cell (
    .L (low)
  );

endmodule
