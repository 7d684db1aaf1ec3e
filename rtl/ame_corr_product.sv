// ===========================================================================
// ame_corr_product.sv : signed product in carry-save form
// ===========================================================================

module ame_corr_product #(
    parameter int A_WIDTH   = 10,
    parameter int B_WIDTH   = 11,
    parameter bit SQUARE    = 1'b0,
    parameter int OUT_WIDTH = SQUARE ? 2 * A_WIDTH : A_WIDTH + B_WIDTH
) (
    input  logic [A_WIDTH-1:0]   a,
    input  logic [B_WIDTH-1:0]   b,
    output logic [OUT_WIDTH-1:0] sum,
    output logic [OUT_WIDTH-1:0] carry
);

    // The partial products are unsigned bits with the negative sign terms
    // inverted, so sum + carry is the product plus a fixed offset that
    // ame_corr takes out. No carry leaves the top column, because every
    // row is non-negative and the total stays below 2^OUT_WIDTH.

    // -----------------------------------------------------------------------
    // Partial-product placement
    // -----------------------------------------------------------------------

    // Bits are packed down each column, so the array is only as tall as
    // its tallest column (the square keeps half its products).
    function automatic int max0(input int value);
        return (value > 0) ? value : 0;
    endfunction

    function automatic int diagonal(input int column);
        return (SQUARE && (column % 2 == 0) && (column / 2 < A_WIDTH)) ? 1 : 0;
    endfunction

    function automatic int first_row(input int column);
        return SQUARE ? max0(column - A_WIDTH) : max0(column - A_WIDTH + 1);
    endfunction

    function automatic int height(input int column);
        int last;
        if (SQUARE) begin
            last = (column >= 2) ? (column - 2) / 2 : -1;
            return diagonal(column) + max0(last - first_row(column) + 1);
        end
        last = (column < B_WIDTH - 1) ? column : B_WIDTH - 1;
        return max0(last - first_row(column) + 1);
    endfunction

    function automatic int row_count();
        int tallest;
        tallest = 0;
        for (int column = 0; column < OUT_WIDTH; column++) begin
            if (height(column) > tallest) begin
                tallest = height(column);
            end
        end
        return tallest;
    endfunction

    localparam int ROWS = row_count();

    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = (count / 3) * 2 + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(level);

        logic [OUT_WIDTH-1:0] rows [COUNT];

        if (level == 0) begin : g_partial
            for (genvar row = 0; row < ROWS; row++) begin : g_row
                for (genvar column = 0; column < OUT_WIDTH; column++) begin : g_column
                    if (row >= height(column)) begin : g_empty
                        assign rows[row][column] = 1'b0;
                    end else if (SQUARE && (row < diagonal(column))) begin : g_diagonal
                        assign rows[row][column] = a[column / 2];
                    end else if (SQUARE) begin : g_cross
                        localparam int I = first_row(column) + row - diagonal(column);
                        localparam int J = column - 1 - I;

                        assign rows[row][column] = (a[I] & a[J]) ^ (J == A_WIDTH - 1);
                    end else begin : g_product
                        localparam int J = first_row(column) + row;
                        localparam int I = column - J;

                        assign rows[row][column] = (a[I] & b[J]) ^ ((I == A_WIDTH - 1) != (J == B_WIDTH - 1));
                    end
                end
            end

        end else begin : g_reduce

            // ---------------------------------------------------------------
            // Three-to-two reduction
            // ---------------------------------------------------------------

            localparam int ABOVE  = rows_after(level - 1);
            localparam int GROUPS = ABOVE / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [OUT_WIDTH-1:0] x;
                logic [OUT_WIDTH-1:0] y;
                logic [OUT_WIDTH-1:0] z;
                logic [OUT_WIDTH-2:0] majority;

                assign x        = g_level[level - 1].rows[3 * group];
                assign y        = g_level[level - 1].rows[3 * group + 1];
                assign z        = g_level[level - 1].rows[3 * group + 2];
                assign majority = (x[OUT_WIDTH-2:0] & y[OUT_WIDTH-2:0])
                                | (x[OUT_WIDTH-2:0] & z[OUT_WIDTH-2:0])
                                | (y[OUT_WIDTH-2:0] & z[OUT_WIDTH-2:0]);

                assign rows[2 * group]     = x ^ y ^ z;
                assign rows[2 * group + 1] = {majority, 1'b0};
            end

            for (genvar row = 3 * GROUPS; row < ABOVE; row++) begin : g_pass
                assign rows[row - GROUPS] = g_level[level - 1].rows[row];
            end

        end
    end

    assign sum   = g_level[LEVELS].rows[0];
    assign carry = g_level[LEVELS].rows[1];

    logic unused_top;

    if (SQUARE) begin : g_unused
        assign unused_top = ^b;
    end else begin : g_used
        assign unused_top = 1'b0;
    end

endmodule
