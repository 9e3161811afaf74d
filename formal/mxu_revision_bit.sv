// Metal revision bit for the proof

module mxu_revision_bit (
  output logic value
);

  // Read the tie cell as the constant it drives.
  assign value = 1'b0;

endmodule
