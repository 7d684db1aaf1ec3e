// ===========================================================================
// ame_interp_column.sv : one column of the 6-tap affine filter
// ===========================================================================

module ame_interp_column (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // phases and pass of the row in the next cycle
    input  logic [3:0]  fx_next,
    input  logic [3:0]  fy_next,
    input  logic        pass_next,

    // stage enables, each a register one cycle ahead of its stage, but the
    // vertical one, which this column registers itself
    input  logic        row_enable,
    input  logic        shift_enable,
    input  logic        vertical_next,
    input  logic        pred_enable,

    input  logic [59:0] samples_first,
    input  logic [59:0] samples_second,
    output logic [15:0] pred
);

    // ------------------------------------------------------------ coefficients

    localparam logic signed [7:0] FILTER [16][6] = '{
        '{   8'sd0,    8'sd0,   8'sd64,    8'sd0,    8'sd0,    8'sd0},
        '{   8'sd1,   -8'sd3,   8'sd63,    8'sd4,   -8'sd2,    8'sd1},
        '{   8'sd1,   -8'sd5,   8'sd62,    8'sd8,   -8'sd3,    8'sd1},
        '{   8'sd2,   -8'sd8,   8'sd60,   8'sd13,   -8'sd4,    8'sd1},
        '{   8'sd3,  -8'sd10,   8'sd58,   8'sd17,   -8'sd5,    8'sd1},
        '{   8'sd3,  -8'sd11,   8'sd52,   8'sd26,   -8'sd8,    8'sd2},
        '{   8'sd2,   -8'sd9,   8'sd47,   8'sd31,  -8'sd10,    8'sd3},
        '{   8'sd3,  -8'sd11,   8'sd45,   8'sd34,  -8'sd10,    8'sd3},
        '{   8'sd3,  -8'sd11,   8'sd40,   8'sd40,  -8'sd11,    8'sd3},
        '{   8'sd3,  -8'sd10,   8'sd34,   8'sd45,  -8'sd11,    8'sd3},
        '{   8'sd3,  -8'sd10,   8'sd31,   8'sd47,   -8'sd9,    8'sd2},
        '{   8'sd2,   -8'sd8,   8'sd26,   8'sd52,  -8'sd11,    8'sd3},
        '{   8'sd1,   -8'sd5,   8'sd17,   8'sd58,  -8'sd10,    8'sd3},
        '{   8'sd1,   -8'sd4,   8'sd13,   8'sd60,   -8'sd8,    8'sd2},
        '{   8'sd1,   -8'sd3,    8'sd8,   8'sd62,   -8'sd5,    8'sd1},
        '{   8'sd1,   -8'sd2,    8'sd4,   8'sd63,   -8'sd3,    8'sd1}
    };

    // A centre coefficient is two positive and two negative shifted terms,
    // one-hot within each group:
    // high {64, 32, 16}, low {16, 8, 2}, minus high {8, 4, 2}, minus low {4, 2, 1}.
    function automatic logic [11:0] centre_select (input logic signed [7:0] coefficient);
        case (coefficient)
            8'sd64:  return 12'b100_000_000_000;
            8'sd63:  return 12'b100_000_000_001;
            8'sd62:  return 12'b100_000_000_010;
            8'sd60:  return 12'b100_000_000_100;
            8'sd58:  return 12'b100_000_010_010;
            8'sd52:  return 12'b100_000_100_100;
            8'sd47:  return 12'b010_100_000_001;
            8'sd45:  return 12'b010_100_001_001;
            8'sd40:  return 12'b010_010_000_000;
            8'sd34:  return 12'b010_001_000_000;
            8'sd31:  return 12'b010_000_000_001;
            8'sd26:  return 12'b010_000_010_010;
            8'sd17:  return 12'b001_001_000_001;
            8'sd13:  return 12'b001_000_001_001;
            8'sd8:   return 12'b000_010_000_000;
            8'sd4:   return 12'b000_010_000_100;
            default: return 12'b000_000_000_000;
        endcase
    endfunction

    // Select bits of one phase, decoded a cycle ahead of their use:
    //   [1:0]   tap 0, the coefficient itself (0 to 3)
    //   [5:2]   tap 1, its magnitude (0 to 11; bits 3 and 2 never both set)
    //   [17:6]  tap 2, centre select
    //   [29:18] tap 3, centre select
    //   [33:30] tap 4, its magnitude
    //   [35:34] tap 5, the coefficient
    //   [39:36] number of negative rows, each of which needs a +1
    function automatic logic [39:0] phase_select (input logic [3:0] phase);
        logic [1:0]  outer_left;
        logic [3:0]  inner_left;
        logic [11:0] centre_left;
        logic [11:0] centre_right;
        logic [3:0]  inner_right;
        logic [1:0]  outer_right;
        logic [3:0]  negatives;

        outer_left   = FILTER[phase][0][1:0];
        inner_left   = 4'(-FILTER[phase][1]);
        centre_left  = centre_select(FILTER[phase][2]);
        centre_right = centre_select(FILTER[phase][3]);
        inner_right  = 4'(-FILTER[phase][4]);
        outer_right  = FILTER[phase][5][1:0];

        negatives = 4'(inner_left[3] | inner_left[2]) + 4'(inner_left[1]) + 4'(inner_left[0])
                  + 4'(|centre_left[5:3]) + 4'(|centre_left[2:0])
                  + 4'(|centre_right[5:3]) + 4'(|centre_right[2:0])
                  + 4'(inner_right[3] | inner_right[2]) + 4'(inner_right[1]) + 4'(inner_right[0]);

        return {negatives, outer_right, inner_right, centre_right, centre_left, inner_left, outer_left};
    endfunction

    // Three taps as nine rows of selected, shifted samples. A negative row
    // is the complement, and its +1 is counted in the select.
    function automatic void three_taps (
        input  logic [15:0] outer_sample,
        input  logic [15:0] inner_sample,
        input  logic [15:0] centre_sample,
        input  logic [1:0]  outer_bits,
        input  logic [3:0]  inner_bits,
        input  logic [11:0] centre_bits,
        output logic [21:0] rows [9]
    );
        logic [21:0] outer;
        logic [21:0] inner;
        logic [21:0] centre;

        outer  = 22'(signed'(outer_sample));
        inner  = 22'(signed'(inner_sample));
        centre = 22'(signed'(centre_sample));

        // positive rows
        rows[0] = {22{outer_bits[0]}} & outer;
        rows[1] = {22{outer_bits[1]}} & (outer << 1);
        rows[2] = ({22{centre_bits[11]}} & (centre << 6))
                | ({22{centre_bits[10]}} & (centre << 5))
                | ({22{centre_bits[9]}}  & (centre << 4));
        rows[3] = ({22{centre_bits[8]}}  & (centre << 4))
                | ({22{centre_bits[7]}}  & (centre << 3))
                | ({22{centre_bits[6]}}  & (centre << 1));

        // negative rows
        rows[4] = ({22{inner_bits[3]}} & ~(inner << 3))
                | ({22{inner_bits[2]}} & ~(inner << 2));
        rows[5] = {22{inner_bits[1]}} & ~(inner << 1);
        rows[6] = {22{inner_bits[0]}} & ~inner;
        rows[7] = ({22{centre_bits[5]}} & ~(centre << 3))
                | ({22{centre_bits[4]}} & ~(centre << 2))
                | ({22{centre_bits[3]}} & ~(centre << 1));
        rows[8] = ({22{centre_bits[2]}} & ~(centre << 2))
                | ({22{centre_bits[1]}} & ~(centre << 1))
                | ({22{centre_bits[0]}} & ~centre);
    endfunction

    // Six taps reduced to three rows: the 18 rows and the count of +1s go
    // through five full-adder levels, 19 to 13, 9, 6, 4 and 3 rows. The last
    // level and the carry chain follow the register, so that each stage
    // keeps about half of the depth.
    function automatic logic [65:0] six_taps (
        input logic [15:0] sample [6],
        input logic [39:0] select
    );
        logic [21:0] rows [19];
        logic [21:0] left [9];
        logic [21:0] right [9];
        int          count;
        int          next;
        logic [21:0] a;
        logic [21:0] b;
        logic [21:0] c;

        three_taps(sample[0], sample[1], sample[2], select[1:0], select[5:2], select[17:6], left);
        three_taps(sample[5], sample[4], sample[3], select[35:34], select[33:30], select[29:18], right);

        for (int k = 0; k < 9; k++) begin
            rows[k]     = left[k];
            rows[k + 9] = right[k];
        end
        rows[18] = 22'(select[39:36]);

        count = 19;
        while (count > 3) begin
            next = 0;
            for (int k = 0; k + 2 < count; k += 3) begin
                a = rows[k];
                b = rows[k + 1];
                c = rows[k + 2];
                rows[next]     = a ^ b ^ c;
                rows[next + 1] = ((a & b) | (a & c) | (b & c)) << 1;
                next = next + 2;
            end
            for (int k = count - count % 3; k < count; k++) begin
                rows[next] = rows[k];
                next = next + 1;
            end
            count = next;
        end

        return {rows[2], rows[1], rows[0]};
    endfunction

    // ------------------------------------------------------------ clock gates

    // Each column has its own copy of the vertical enable, which drives 96
    // operand masks here, so synthesis must not join the copies.
    (* keep *) logic vertical_enable;

    always_ff @(posedge clk) begin
        if (rst) begin
            vertical_enable <= 1'b0;
        end else begin
            vertical_enable <= vertical_next;
        end
    end

    logic gclk_row;
    logic gclk_shift;
    logic gclk_vertical;
    logic gclk_pred;

    ame_clock_gate u_cg_row (
        .clk         (clk),
        .enable      (row_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_row)
    );

    ame_clock_gate u_cg_shift (
        .clk         (clk),
        .enable      (shift_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_shift)
    );

    ame_clock_gate u_cg_vertical (
        .clk         (clk),
        .enable      (vertical_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_vertical)
    );

    ame_clock_gate u_cg_pred (
        .clk         (clk),
        .enable      (pred_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_pred)
    );

    // ------------------------------------------------------------ selects

    // The horizontal select follows the phase of the next row and loads
    // only when that phase changes.
    logic [3:0]  fx;
    logic [3:0]  fy_row;
    logic        pass;
    logic [39:0] horizontal_select;
    logic        gclk_select;

    always_ff @(posedge clk) begin
        fx     <= fx_next;
        fy_row <= fy_next;
        pass   <= pass_next;
    end

    ame_clock_gate u_cg_select (
        .clk         (clk),
        .enable      ((fx_next != fx) | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_select)
    );

    always_ff @(posedge gclk_select) begin
        horizontal_select <= phase_select(fx_next);
    end

    // ------------------------------------------------------------ horizontal

    logic [59:0] samples;
    logic [15:0] sample [6];
    logic [65:0] horizontal;
    logic [17:0] horizontal_rows [3];
    logic [3:0]  fy_partial;

    // The filter input register ahead of this stage is clock gated, so the
    // horizontal operands already hold their last value while idle.
    assign samples = pass ? samples_second : samples_first;

    always_comb begin
        for (int t = 0; t < 6; t++) begin
            sample[t] = {6'd0, samples[10 * t +: 10]};
        end
    end

    assign horizontal = six_taps(sample, horizontal_select);

    always_ff @(posedge gclk_row) begin
        for (int k = 0; k < 3; k++) begin
            horizontal_rows[k] <= horizontal[22 * k +: 18];
        end
        fy_partial <= fy_row;
    end

    // ------------------------------------------------------------ row history

    // history[0] is the newest row and feeds tap 5
    logic [17:0] horizontal_total;
    logic [15:0] history [6];
    logic [39:0] vertical_select;

    assign horizontal_total = horizontal_rows[0] + horizontal_rows[1] + horizontal_rows[2];

    always_ff @(posedge gclk_shift) begin
        history[0] <= 16'(horizontal_total >> 2);
        for (int k = 1; k < 6; k++) begin
            history[k] <= history[k - 1];
        end
        vertical_select <= phase_select(fy_partial);
    end

    // ------------------------------------------------------------ vertical

    // Rows 0 to 4 only fill the history, so the operands are masked then as
    // well as while idle. The kept net stops synthesis from moving the mask
    // behind the adders.
    (* keep *) logic [95:0] masked;
    logic [15:0] tap [6];
    logic [65:0] vertical;
    logic [21:0] vertical_rows [3];
    logic [21:0] vertical_total;

    always_comb begin
        for (int t = 0; t < 6; t++) begin
            masked[16 * t +: 16] = history[5 - t] & {16{vertical_enable}};
        end
    end

    always_comb begin
        for (int t = 0; t < 6; t++) begin
            tap[t] = masked[16 * t +: 16];
        end
    end

    assign vertical = six_taps(tap, vertical_select);

    always_ff @(posedge gclk_vertical) begin
        for (int k = 0; k < 3; k++) begin
            vertical_rows[k] <= vertical[22 * k +: 22];
        end
    end

    assign vertical_total = vertical_rows[0] + vertical_rows[1] + vertical_rows[2];

    always_ff @(posedge gclk_pred) begin
        pred <= 16'(vertical_total >> 6);
    end

endmodule
