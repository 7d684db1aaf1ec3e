// ===========================================================================
// ame_update.sv : Gauss-Newton control-point update
// ===========================================================================

module ame_update (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         acc_valid,
    input  logic [319:0] acc_c,
    input  logic [319:0] acc_e,
    input  logic         cu_bi,
    input  logic         cu_wcode,
    input  logic         cu_hcode,
    input  logic [15:0]  cfg_threshold,
    input  logic [95:0]  cu_mv,

    output logic         upd_valid,
    output logic [95:0]  upd_mv
);

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    // The accumulators hold their sums until the next iteration, so the
    // dividers read them in place rather than capture them.
    logic       start;
    logic       setup;
    logic       stepping;
    logic [2:0] step_count;
    logic       sign_step;
    logic       finish;

    always_ff @(posedge clk) begin
        if (rst) begin
            start      <= 1'b0;
            setup      <= 1'b0;
            stepping   <= 1'b0;
            step_count <= 3'd0;
            sign_step  <= 1'b0;
            finish     <= 1'b0;
            upd_valid  <= 1'b0;
        end else begin
            start     <= acc_valid;
            setup     <= start;
            sign_step <= stepping & (step_count == 3'd1);
            finish    <= sign_step;
            upd_valid <= finish;
            if (setup) begin
                stepping   <= 1'b1;
                step_count <= 3'd7;
            end else if (stepping) begin
                stepping   <= (step_count != 3'd1);
                step_count <= step_count - 3'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------

    logic clk_divide [2];
    logic clk_result;

    for (genvar list = 0; list < 2; list++) begin : g_gate
        logic enable;

        if (list == 0) begin : g_first
            assign enable = start | setup | stepping | sign_step | rst;
        end else begin : g_second
            assign enable = ((start | setup | stepping | sign_step) & cu_bi) | rst;
        end

        ame_clock_gate u_cg_divide (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (clk_divide[list])
        );
    end

    ame_clock_gate u_cg_result (
        .clk         (clk),
        .enable      (finish | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_result)
    );

    // -----------------------------------------------------------------------
    // Dividers
    // -----------------------------------------------------------------------

    logic [3:0]        width_log;
    logic signed [7:0] step [2][4];

    assign width_log = cu_wcode ? 4'd5 : 4'd4;

    for (genvar list = 0; list < 2; list++) begin : g_list
        for (genvar k = 0; k < 4; k++) begin : g_divider
            logic [39:0] correlation;
            logic [39:0] energy;
            logic [39:0] magnitude;
            logic [3:0]  shift;
            logic [48:0] numerator;
            logic        zero_next;
            logic        saturate_next;

            logic [40:0] partial;
            logic [6:0]  low;
            logic        negative;
            logic        zero;
            logic        saturate;
            logic [41:0] shifted;
            logic [41:0] operand;
            logic [41:0] trial;

            // the magnitude waits one cycle in the partial remainder register
            assign correlation = acc_c[40 * (4 * list + k) +: 40];
            assign energy      = acc_e[40 * (4 * list + k) +: 40];
            assign magnitude   = correlation[39] ? -correlation : correlation;
            assign shift       = 4'd4 + ((k >= 2) ? width_log : 4'd0);
            assign numerator   = 49'(partial[39:0]) << shift;

            // a step is 0 at or below the energy threshold
            assign zero_next     = (energy[39:16] == 24'd0) && (energy[15:0] <= cfg_threshold);
            assign saturate_next = (numerator[48:7] >= 42'(energy));

            // Non-restoring division, one quotient bit a cycle. Quotients
            // of 128 and more saturate at once, so seven steps remain, and
            // the numerator bits below 2^7 shift out as quotient bits shift
            // in. A negative partial remainder stands for itself plus the
            // energy, so the next step adds the energy instead of
            // subtracting it, and each quotient bit equals that of restoring
            // division. The sign is known at the clock edge, which keeps the
            // restoring mux after the subtraction out of the 800 ps loop.
            assign shifted = {partial, low[6]};
            assign operand = partial[40] ? {2'b0, energy} : ~{2'b0, energy};
            assign trial   = shifted + operand + 42'(!partial[40]);

            // the partial remainder stays within plus and minus the energy,
            // so bit 41 repeats bit 40
            logic unused_trial;

            assign unused_trial = trial[41];

            logic [6:0] quotient;
            logic [7:0] signed_quotient;

            assign quotient        = zero ? 7'd0 : (saturate ? 7'd127 : low);
            assign signed_quotient = negative ? -{1'b0, quotient} : {1'b0, quotient};

            // After the last step the sign and low bits take the signed step.
            // The clock gate holds every register between these loads.
            always_ff @(posedge clk_divide[list]) begin
                if (start) begin
                    partial  <= {1'b0, magnitude};
                    negative <= correlation[39];
                    zero     <= zero_next;
                end else if (setup) begin
                    partial  <= {1'b0, numerator[46:7]};
                    low      <= numerator[6:0];
                    saturate <= saturate_next;
                end else if (stepping) begin
                    partial <= trial[40:0];
                    low     <= {low[5:0], ~trial[40]};
                end else begin
                    {negative, low} <= signed_quotient;
                end
            end

            assign step[list][k] = $signed({negative, low});
        end
    end

    // -----------------------------------------------------------------------
    // Control points
    // -----------------------------------------------------------------------

    logic [1:0] corner_shift;

    // translation steps act at the centre, moved to the top-left corner
    assign corner_shift = 2'd1 + 2'(cu_wcode) - 2'(cu_hcode);

    function automatic logic [11:0] clip12(input logic signed [13:0] value);
        if (value > 14'sd2047) begin
            return 12'h7FF;
        end else if (value < -14'sd2048) begin
            return 12'h800;
        end
        return value[11:0];
    endfunction

    logic [47:0] next_mv [2];

    for (genvar list = 0; list < 2; list++) begin : g_points
        logic signed [13:0] s0;
        logic signed [13:0] s1;
        logic signed [13:0] sa;
        logic signed [13:0] sb;
        logic signed [13:0] d0x;
        logic signed [13:0] d0y;
        logic signed [13:0] mv0x;
        logic signed [13:0] mv0y;
        logic signed [13:0] mv1x;
        logic signed [13:0] mv1y;

        assign s0   = 14'(step[list][0]);
        assign s1   = 14'(step[list][1]);
        assign sa   = 14'(step[list][2]);
        assign sb   = 14'(step[list][3]);
        assign d0x  = s0 - (sa >>> 1) + (sb >>> corner_shift);
        assign d0y  = s1 - (sb >>> 1) - (sa >>> corner_shift);
        assign mv0x = 14'($signed(cu_mv[48 * list +: 12]));
        assign mv0y = 14'($signed(cu_mv[48 * list + 12 +: 12]));
        assign mv1x = 14'($signed(cu_mv[48 * list + 24 +: 12]));
        assign mv1y = 14'($signed(cu_mv[48 * list + 36 +: 12]));

        assign next_mv[list] = {clip12(mv1y + d0y + sb), clip12(mv1x + d0x + sa),
                                clip12(mv0y + d0y), clip12(mv0x + d0x)};
    end

    // list 1 is not fetched in uni mode and keeps its zero control points
    always_ff @(posedge clk_result) begin
        if (rst) begin
            upd_mv <= 96'd0;
        end else begin
            upd_mv[47:0]  <= next_mv[0];
            upd_mv[95:48] <= cu_bi ? next_mv[1] : cu_mv[95:48];
        end
    end

    // -----------------------------------------------------------------------
    // Assertions
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst && (stepping || finish)) begin
            assert ($stable(acc_c) && $stable(acc_e))
                else $error("ame_update: accumulators changed during the division");
        end
    end

endmodule
