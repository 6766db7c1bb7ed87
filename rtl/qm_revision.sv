// Revision field of the ID register, from a pair of tie cells for each bit so that a metal change sets it.
module qm_revision
  import qm_pkg::*;
(
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[bit_index] = ID_VALUE[bit_index] ? high : low;
  end

endmodule
