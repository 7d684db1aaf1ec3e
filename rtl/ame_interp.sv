// ===========================================================================
// ame_interp.sv : separable interpolator with its gradient ring
// ===========================================================================

module ame_interp #(
    parameter int INTERP_WIDTH = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        row_valid,
    input  logic [10:0] row_tag,
    input  logic [3:0]  row_idx,
    input  logic [89:0] row_s,
    input  logic [3:0]  row_fx,
    input  logic [3:0]  row_fy,
    input  logic        row_pass,

    output logic        pv_valid,
    output logic [10:0] pv_tag,
    output logic [1:0]  pv_row,
    output logic [63:0] pv_pred,
    output logic [9:0]  pv_left,
    output logic [9:0]  pv_right,
    output logic [39:0] pv_ring
);

    // ------------------------------------------------------------ control

    logic       pass_row;
    logic       first_valid;
    logic [3:0] first_row;
    logic       first_pass;
    logic [3:0] second_row;
    logic       second_pass;
    logic       vertical_next;
    logic       vertical_active;
    logic       vertical_first;
    logic       third_valid;
    logic [1:0] third_row;
    logic       third_pass;
    logic       fourth_valid;
    logic [1:0] fourth_row;
    logic       fourth_pass;
    logic       gclk_first;
    logic       gclk_second;
    logic       gclk_third;
    logic       gclk_fourth;

    ame_clock_gate u_cg_first (
        .clk         (clk),
        .enable      (row_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_first)
    );

    ame_clock_gate u_cg_second (
        .clk         (clk),
        .enable      (first_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_second)
    );

    ame_clock_gate u_cg_third (
        .clk         (clk),
        .enable      (vertical_active | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_third)
    );

    ame_clock_gate u_cg_fourth (
        .clk         (clk),
        .enable      (third_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_fourth)
    );

    always_ff @(posedge clk) begin
        pass_row <= row_pass;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            first_valid     <= 1'b0;
            vertical_active <= 1'b0;
            vertical_first  <= 1'b0;
            third_valid     <= 1'b0;
            fourth_valid    <= 1'b0;
        end else begin
            first_valid     <= row_valid;
            vertical_active <= vertical_next;
            vertical_first  <= first_valid & (first_row == 4'd5);
            third_valid     <= vertical_active;
            fourth_valid    <= third_valid;
        end
    end

    assign vertical_next = first_valid & (first_row >= 4'd5);

    always_ff @(posedge gclk_first) begin
        first_row  <= row_idx;
        first_pass <= pass_row;
    end

    always_ff @(posedge gclk_second) begin
        second_row  <= first_row;
        second_pass <= first_pass;
    end

    always_ff @(posedge gclk_third) begin
        third_row  <= 2'(second_row - 4'd5);
        third_pass <= second_pass;
    end

    // reset, as it selects the ring samples
    always_ff @(posedge gclk_fourth) begin
        fourth_pass <= third_pass;
        if (rst) begin
            fourth_row <= 2'd0;
        end else begin
            fourth_row <= third_row;
        end
    end

    // ------------------------------------------------------------ columns

    logic [15:0] pred [INTERP_WIDTH];

    for (genvar c = 0; c < INTERP_WIDTH; c++) begin : g_column
        logic [59:0] samples_first;
        logic [59:0] samples_second;

        if (INTERP_WIDTH == 2) begin : g_two_pass
            assign samples_first  = row_s[10 * c +: 60];
            assign samples_second = row_s[10 * (c + 2) +: 60];
        end else begin : g_one_pass
            assign samples_first  = row_s[10 * c +: 60];
            assign samples_second = row_s[10 * c +: 60];
        end

        ame_interp_column u_column (
            .clk             (clk),
            .rst             (rst),
            .scan_en         (scan_en),
            .fx_next         (row_fx),
            .fy_next         (row_fy),
            .pass_next       ((INTERP_WIDTH == 2) ? row_pass : 1'b0),
            .row_enable      (row_valid),
            .shift_enable    (first_valid),
            .vertical_next   (vertical_next),
            .pred_enable     (third_valid),
            .samples_first   (samples_first),
            .samples_second  (samples_second),
            .pred            (pred[c])
        );
    end

    // ------------------------------------------------------------ output rows

    if (INTERP_WIDTH == 2) begin : g_two_columns
        // Columns 0 and 1 of the first pass wait for columns 2 and 3.
        logic [31:0] held [4];
        logic        gclk_held;

        ame_clock_gate u_cg_held (
            .clk         (clk),
            .enable      (fourth_valid | rst),
            .test_enable (scan_en),
            .gated_clk   (gclk_held)
        );

        always_ff @(posedge gclk_held) begin
            held[0] <= {pred[1], pred[0]};
            for (int k = 1; k < 4; k++) begin
                held[k] <= held[k - 1];
            end
        end

        assign pv_valid = fourth_valid & fourth_pass;
        assign pv_pred  = {pred[1], pred[0], held[3]};
    end else begin : g_four_columns
        logic unused_pass;

        assign unused_pass = fourth_pass;
        assign pv_valid    = fourth_valid;
        assign pv_pred     = {pred[3], pred[2], pred[1], pred[0]};
    end

    assign pv_row = fourth_row;

    // ------------------------------------------------------------ tag

    logic gclk_tag;

    ame_clock_gate u_cg_tag (
        .clk         (clk),
        .enable      (vertical_first | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_tag)
    );

    always_ff @(posedge gclk_tag) begin
        pv_tag <= row_tag;
    end

    // ------------------------------------------------------------ ring samples

    // next_row[k] is set in the cycle that row k is at the input
    logic [6:1]  next_row;
    logic [39:0] ring_top;
    logic [39:0] ring_bottom;
    logic [19:0] side;
    logic        gclk_ring_top;
    logic        gclk_ring_bottom;

    always_ff @(posedge clk) begin
        if (rst) begin
            next_row <= '0;
        end else begin
            for (int k = 1; k <= 6; k++) begin
                next_row[k] <= row_valid & (row_idx == 4'(k - 1));
            end
        end
    end

    ame_clock_gate u_cg_ring_top (
        .clk         (clk),
        .enable      (next_row[1] | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_ring_top)
    );

    ame_clock_gate u_cg_ring_bottom (
        .clk         (clk),
        .enable      (next_row[6] | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_ring_bottom)
    );

    always_ff @(posedge gclk_ring_top) begin
        ring_top <= row_s[59:20];
    end

    always_ff @(posedge gclk_ring_bottom) begin
        ring_bottom <= row_s[59:20];
    end

    // samples 1 and 6 of rows 2 to 5
    logic [19:0] side_row2;
    logic [19:0] side_row3;
    logic [19:0] side_row4;
    logic [19:0] side_row5;
    logic        gclk_side_row2;
    logic        gclk_side_row3;
    logic        gclk_side_row4;
    logic        gclk_side_row5;

    ame_clock_gate u_cg_side_row2 (
        .clk         (clk),
        .enable      (next_row[2] | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_side_row2)
    );

    ame_clock_gate u_cg_side_row3 (
        .clk         (clk),
        .enable      (next_row[3] | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_side_row3)
    );

    ame_clock_gate u_cg_side_row4 (
        .clk         (clk),
        .enable      (next_row[4] | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_side_row4)
    );

    ame_clock_gate u_cg_side_row5 (
        .clk         (clk),
        .enable      (next_row[5] | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_side_row5)
    );

    always_ff @(posedge gclk_side_row2) begin
        side_row2 <= {row_s[69:60], row_s[19:10]};
    end

    always_ff @(posedge gclk_side_row3) begin
        side_row3 <= {row_s[69:60], row_s[19:10]};
    end

    always_ff @(posedge gclk_side_row4) begin
        side_row4 <= {row_s[69:60], row_s[19:10]};
    end

    always_ff @(posedge gclk_side_row5) begin
        side_row5 <= {row_s[69:60], row_s[19:10]};
    end

    always_comb begin
        case (fourth_row)
            2'd0:    side = side_row2;
            2'd1:    side = side_row3;
            2'd2:    side = side_row4;
            default: side = side_row5;
        endcase
    end

    assign pv_left  = side[9:0];
    assign pv_right = side[19:10];
    assign pv_ring  = fourth_row[0] ? ring_bottom : ring_top;

endmodule
