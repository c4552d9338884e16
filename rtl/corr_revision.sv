// each bit comes from a tie cell of its own, and the flow places a spare tie of the other value beside it, so that a
// change of metal alone can set any revision
module corr_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] VALUE = 8'h03;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (revision[bit_index])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (revision[bit_index])
      );
    end
  end

endmodule
