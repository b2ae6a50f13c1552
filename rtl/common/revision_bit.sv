// One bit of the IDCODE version, from a tie-high or a tie-low cell of the kit
module revision_bit #(
  parameter bit TieHigh = 1'b0
) (
  output logic value
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  // Both cells are built whichever one drives the bit, so that a metal
  // revision can move the bit's net from one to the other.
  TIEHIx1_ASAP7_75t_R u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_low (
    .L (low)
  );

  assign value = TieHigh ? high : low;

endmodule
