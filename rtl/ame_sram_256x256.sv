// ===========================================================================
// ame_sram_256x256.sv : wrapper of one 256x256 single-port macro
// ===========================================================================

module ame_sram_256x256 (
    input  logic         clk,
    input  logic         test_enable,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);

    // The macro is clocked only on edges that it samples with ce high, so ce
    // must come straight from a register to meet the gate's early clock.
    logic macro_clk;

    ame_clock_gate u_cg_macro (
        .clk         (clk),
        .enable      (ce),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_256x256 u_ram (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

    // -----------------------------------------------------------------------
    // Assertions
    // -----------------------------------------------------------------------

    // The macro must see exactly the edges on which ce or the test enable is
    // high. Each edge's count is compared at the next edge, so that neither
    // clock races the other, and an edge whose enable is unknown is skipped.
    int unsigned macro_edges;
    int unsigned macro_edges_seen;
    logic        edge_expected;

    always_ff @(posedge macro_clk) begin
        macro_edges <= macro_edges + 1;
    end

    always_ff @(posedge clk) begin
        assert ($isunknown(edge_expected) || ((macro_edges - macro_edges_seen) == 32'(edge_expected)))
            else $error("ame_sram_256x256: %0d macro clock edges in a cycle with enable %b",
                        macro_edges - macro_edges_seen, edge_expected);
        macro_edges_seen <= macro_edges;
        edge_expected    <= ce | test_enable;
    end

endmodule
