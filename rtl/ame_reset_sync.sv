// ===========================================================================
// ame_reset_sync.sv : reset synchronizer with test bypass
// ===========================================================================

module ame_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic rst,
    output logic port_rst
);

    logic meta;
    logic held;

    // asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            meta <= 1'b1;
            held <= 1'b1;
        end else begin
            meta <= 1'b0;
            held <= meta;
        end
    end

    // test bypass: the port asserts the reset at once, release follows the
    // synchronizer. The kept AND is constant 0 outside test, so timing and
    // crossing analysis see the raw reset stop there.
    (* keep *) logic bypass;

    assign bypass = test_mode & ~reset_n;
    assign rst = bypass | held;

    // Ports are gated by the synchronizer alone. The bypass would put a
    // combinational path from the reset pin to every ready output.
    assign port_rst = held;

endmodule
