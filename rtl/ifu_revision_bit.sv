// One bit of the metal revision in ID: a tie-high and a tie-low cell, of which VALUE picks one
module ifu_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_L u_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_L u_low (
    .L (low)
  );

  // The other cell's output stays open. A metal-only release flips the bit by moving this
  // connection to it, with no cell added or moved.
  if (VALUE) begin : g_high
    assign value = high;
  end else begin : g_low
    assign value = low;
  end

endmodule
