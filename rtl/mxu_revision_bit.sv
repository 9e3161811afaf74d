// Metal revision bit

module mxu_revision_bit (
  output logic value
);

  // Tie low in a cell of its own, so that a metal change can move the net to
  // a spare tie-high cell.
  TIELOx1_ASAP7_75t_R tie (
    .L (value)
  );

endmodule
