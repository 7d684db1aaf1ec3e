// ===========================================================================
// fakeram7_256x256.sv : simulation model of the 256x256 macro
// ===========================================================================

module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] mem [0:255];

    // Each simulation names the macros that it elaborated.
    initial $display("MACRO fakeram7_256x256 %m");

    // A write replaces the word, unlike the kit model, which ORs it in.
    // The read port holds its last data through writes and idle cycles.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
