module revision_tie #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // Each bit has a tie cell of either polarity, and only one drives it. A
  // metal change sets a new revision by moving the bit to the other cell.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (REVISION[bit_index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_high (
        .H (revision[bit_index])
      );
      TIELOx1_ASAP7_75t_R u_low (
        .L ()
      );
    end else begin : g_low
      TIEHIx1_ASAP7_75t_R u_high (
        .H ()
      );
      TIELOx1_ASAP7_75t_R u_low (
        .L (revision[bit_index])
      );
    end
  end

endmodule
