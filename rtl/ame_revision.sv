// ===========================================================================
// ame_revision.sv : revision byte from metal-programmable tie pairs
// ===========================================================================

module ame_revision #(
    parameter logic [7:0] VALUE = 8'h01
) (
    output logic [7:0] revision
);

    // Each bit has a TIEHI and a TIELO side by side, and only the one of
    // VALUE drives the bit. The other stays unconnected, so that a later
    // revision needs metal alone. Synthesis and the floorplan keep both.
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : bit_pair
        logic high;
        logic low;

        TIEHIx1_ASAP7_75t_L u_high (
            .H (high)
        );

        TIELOx1_ASAP7_75t_L u_low (
            .L (low)
        );

        assign revision[bit_index] = VALUE[bit_index] ? high : low;
    end

endmodule
