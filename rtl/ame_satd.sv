// ===========================================================================
// ame_satd.sv : 4x4 Hadamard SATD of each iteration
// ===========================================================================

module ame_satd (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        rr_valid,
    input  logic [10:0] rr_tag,
    input  logic [1:0]  rr_row,
    input  logic [43:0] rr_res,

    output logic        satd_valid,
    output logic [23:0] satd_value
);

    // -----------------------------------------------------------------------
    // Input row
    // -----------------------------------------------------------------------

    logic        row_take;
    logic        row_valid;
    logic [1:0]  row_index;
    logic        row_first;
    logic        row_last;
    logic [43:0] row_res;
    logic        active;

    // residual rows come only with the last list of a subblock
    assign row_take = rr_valid & rr_tag[9];

    always_ff @(posedge clk) begin
        if (rst) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= row_take;
        end
    end

    always_ff @(posedge clk) begin
        if (row_take) begin
            row_index <= rr_row;
            row_first <= rr_tag[7] & (rr_row == 2'd0);
            row_last  <= rr_tag[8] & (rr_row == 2'd3);
            row_res   <= rr_res;
        end
    end

    // active from the first row of an iteration until its result
    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (row_take) begin
            active <= 1'b1;
        end else if (satd_valid) begin
            active <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------

    logic enable_block;
    logic enable_sum;
    logic enable_total;
    logic clk_block;
    logic clk_sum;
    logic clk_total;
    logic block_done;
    logic sum_valid;

    assign enable_block = row_valid | rst;
    assign enable_sum   = block_done | rst;
    assign enable_total = sum_valid | rst;

    ame_clock_gate u_cg_block (
        .clk         (clk),
        .enable      (enable_block),
        .test_enable (scan_en),
        .gated_clk   (clk_block)
    );

    ame_clock_gate u_cg_sum (
        .clk         (clk),
        .enable      (enable_sum),
        .test_enable (scan_en),
        .gated_clk   (clk_sum)
    );

    ame_clock_gate u_cg_total (
        .clk         (clk),
        .enable      (enable_total),
        .test_enable (scan_en),
        .gated_clk   (clk_total)
    );

    // -----------------------------------------------------------------------
    // Row transform and column accumulation
    // -----------------------------------------------------------------------

    logic signed [10:0] sample [4];
    logic signed [12:0] row_coefficient [4];
    logic signed [14:0] block [4][4];
    logic               block_first;
    logic               block_last;

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            sample[x] = active ? $signed(row_res[11 * x +: 11]) : 11'sd0;
        end
        row_coefficient[0] = 13'(sample[0]) + 13'(sample[1]) + 13'(sample[2]) + 13'(sample[3]);
        row_coefficient[1] = 13'(sample[0]) - 13'(sample[1]) + 13'(sample[2]) - 13'(sample[3]);
        row_coefficient[2] = 13'(sample[0]) + 13'(sample[1]) - 13'(sample[2]) - 13'(sample[3]);
        row_coefficient[3] = 13'(sample[0]) - 13'(sample[1]) - 13'(sample[2]) + 13'(sample[3]);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            block_done <= 1'b0;
        end else begin
            block_done <= row_valid & (row_index == 2'd3);
        end
    end

    // Row y enters every column sum u with the sign of Hd[u][y]. The clock
    // gates hold this and the later stages between loads.
    always_ff @(posedge clk_block) begin
        for (int u = 0; u < 4; u++) begin
            for (int x = 0; x < 4; x++) begin
                if (row_index == 2'd0) begin
                    block[u][x] <= 15'(row_coefficient[x]);
                end else if (^(2'(u) & row_index)) begin
                    block[u][x] <= block[u][x] - 15'(row_coefficient[x]);
                end else begin
                    block[u][x] <= block[u][x] + 15'(row_coefficient[x]);
                end
            end
        end
        if (row_index == 2'd0) begin
            block_first <= row_first;
        end
        block_last <= row_last;
    end

    // -----------------------------------------------------------------------
    // Absolute sum of one subblock, in two halves
    // -----------------------------------------------------------------------

    logic [16:0] half_sum [2];
    logic [16:0] sum_half [2];
    logic        sum_first;
    logic        sum_last;
    logic [14:0] magnitude [4][4];

    always_comb begin
        for (int half = 0; half < 2; half++) begin
            half_sum[half] = 17'd0;
            for (int u = 2 * half; u < 2 * half + 2; u++) begin
                for (int x = 0; x < 4; x++) begin
                    magnitude[u][x] = block[u][x][14] ? 15'(-block[u][x]) : 15'(block[u][x]);
                    half_sum[half]  = half_sum[half] + 17'(magnitude[u][x]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= block_done;
        end
    end

    always_ff @(posedge clk_sum) begin
        sum_half  <= half_sum;
        sum_first <= block_first;
        sum_last  <= block_last;
    end

    // -----------------------------------------------------------------------
    // Iteration total
    // -----------------------------------------------------------------------

    // Every coefficient has the parity of the block sum, so each subblock's
    // magnitude sum is even. The total is kept at twice the SATD and halved
    // at the output, which is exact.
    logic [24:0] total;

    always_ff @(posedge clk) begin
        if (rst) begin
            satd_valid <= 1'b0;
        end else begin
            satd_valid <= sum_valid & sum_last;
        end
    end

    always_ff @(posedge clk_total) begin
        if (sum_first) begin
            total <= 25'(sum_half[0]) + 25'(sum_half[1]);
        end else begin
            total <= total + 25'(sum_half[0]) + 25'(sum_half[1]);
        end
    end

    assign satd_value = total[24:1];

    logic unused_tag;

    assign unused_tag = ^{rr_tag[10], rr_tag[6:0], total[0]};

endmodule
