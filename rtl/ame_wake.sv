// ===========================================================================
// ame_wake.sv : idle count and core clock enable
// ===========================================================================

module ame_wake (
    input  logic clk,
    input  logic rst,
    input  logic desc_valid,
    input  logic desc_ready,
    input  logic ref_valid,
    input  logic org_valid,
    input  logic core_busy,
    input  logic crossing_busy,
    output logic awake,
    output logic desc_held
);

    // -----------------------------------------------------------------------
    // Port valids
    // -----------------------------------------------------------------------

    // Registered first, so that each input budget ends at a flop of its own.
    logic desc_seen;
    logic ref_seen;
    logic org_seen;

    always_ff @(posedge clk) begin
        desc_seen <= desc_valid;
        ref_seen  <= ref_valid;
        org_seen  <= org_valid;
    end

    // -----------------------------------------------------------------------
    // Descriptor taken during sleep
    // -----------------------------------------------------------------------

    // The port keeps its ready while the core sleeps. A descriptor taken
    // then is held for the core, which accepts it on its first edge.
    always_ff @(posedge clk) begin
        if (rst) begin
            desc_held <= 1'b0;
        end else if (awake) begin
            desc_held <= 1'b0;
        end else if (desc_valid && desc_ready) begin
            desc_held <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Idle count
    // -----------------------------------------------------------------------

    logic       idle;
    logic [3:0] idle_cycles;

    assign idle = ~(desc_seen | ref_seen | org_seen | desc_held | core_busy | crossing_busy);

    // awake clears at the end of the 16th idle cycle in a row
    always_ff @(posedge clk) begin
        if (rst) begin
            awake       <= 1'b1;
            idle_cycles <= 4'd0;
        end else if (!idle) begin
            awake       <= 1'b1;
            idle_cycles <= 4'd0;
        end else if (awake) begin
            awake       <= (idle_cycles != 4'd15);
            idle_cycles <= idle_cycles + 4'd1;
        end
    end

endmodule
