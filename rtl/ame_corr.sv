// ===========================================================================
// ame_corr.sv : gradient-residual correlation accumulators
// ===========================================================================

module ame_corr (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         rec_sb_done,
    input  logic [10:0]  rec_sb_tag,
    input  logic         cu_bi,
    input  logic         cu_wcode,
    input  logic         cu_hcode,

    output logic         rec_re,
    output logic         rec_rside,
    output logic         rec_re_a,
    output logic         rec_re_b,
    output logic [7:0]   rec_raddr,
    input  logic [255:0] rec_rdata,

    output logic         acc_valid,
    output logic [319:0] acc_c,
    output logic [319:0] acc_e
);

    localparam int PIXEL_BITS = 61;

    // -----------------------------------------------------------------------
    // Product offsets
    // -----------------------------------------------------------------------

    // Sum plus carry of each product exceeds the product by the weight of
    // its inverted sign terms. Every accumulator starts from minus that
    // offset times the pixels it will take, so the sums come out exact.
    function automatic logic [39:0] product_offset(input int a_width, input int b_width, input bit square);
        logic [39:0] offset;
        offset = '0;
        if (square) begin
            for (int i = 0; i < a_width - 1; i++) begin
                offset = offset + (40'd1 << (i + a_width));
            end
        end else begin
            for (int j = 0; j < b_width - 1; j++) begin
                offset = offset + (40'd1 << (a_width - 1 + j));
            end
            for (int i = 0; i < a_width - 1; i++) begin
                offset = offset + (40'd1 << (i + b_width - 1));
            end
        end
        return offset;
    endfunction

    localparam logic [39:0] OFFSET_GRADIENT_RES = product_offset(10, 11, 1'b0);
    localparam logic [39:0] OFFSET_TERM_RES     = product_offset(16, 11, 1'b0);
    localparam logic [39:0] OFFSET_GRADIENT_SQ  = product_offset(10, 10, 1'b1);
    localparam logic [39:0] OFFSET_TERM_SQ      = product_offset(16, 16, 1'b1);

    // -----------------------------------------------------------------------
    // Record reads
    // -----------------------------------------------------------------------

    logic       start;
    logic       reading;
    logic [3:0] count;
    logic [3:0] last_count;
    logic [4:0] read_pair;
    logic [2:0] read_column;
    logic [2:0] read_row;
    logic       read_first;
    logic       read_last;
    logic [5:0] tag_sb;

    // the final iteration has no update, so its records are not read
    assign start      = rec_sb_done & ~rec_sb_tag[10];
    assign tag_sb     = rec_sb_tag[6:1];
    assign last_count = cu_bi ? 4'd15 : 4'd7;

    // Each side's read enable is also kept as a register of its own, since
    // it opens that side's macro clock gate.
    always_ff @(posedge clk) begin
        if (rst) begin
            reading  <= 1'b0;
            rec_re_a <= 1'b0;
            rec_re_b <= 1'b0;
        end else if (start) begin
            reading  <= 1'b1;
            rec_re_a <= ~tag_sb[0];
            rec_re_b <= tag_sb[0];
        end else if (count == last_count) begin
            reading  <= 1'b0;
            rec_re_a <= 1'b0;
            rec_re_b <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            count       <= 4'd0;
            rec_rside   <= tag_sb[0];
            read_pair   <= tag_sb[5:1];
            read_column <= cu_wcode ? tag_sb[2:0] : {1'b0, tag_sb[1:0]};
            read_row    <= cu_wcode ? tag_sb[5:3] : tag_sb[4:2];
            read_first  <= rec_sb_tag[7];
            read_last   <= rec_sb_tag[8];
        end else if (reading) begin
            count <= count + 4'd1;
        end
    end

    logic [1:0] read_line;
    logic [1:0] read_select_0;
    logic [1:0] read_select_1;

    // bi takes one pixel a cycle, uni an even and an odd pixel
    assign read_line     = cu_bi ? count[3:2] : count[2:1];
    assign read_select_0 = cu_bi ? count[1:0] : {count[0], 1'b0};
    assign read_select_1 = cu_bi ? count[1:0] : {count[0], 1'b1};

    // The macro output holds only for the cycle after a read, so a word is
    // read again for every pixel it supplies. This saves a 256-bit capture
    // register, and the side stays free of writes for the whole read.
    assign rec_re    = reading;
    assign rec_raddr = {1'b0, read_pair, read_line};

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------

    logic meta_valid;
    logic pixel_valid;
    logic term_valid;
    logic product_valid;
    logic fold;
    logic fold_uni;
    logic clk_meta;
    logic clk_pixel;
    logic clk_term;
    logic clk_product [2];
    logic clk_accumulate [2];

    ame_clock_gate u_cg_meta (
        .clk         (clk),
        .enable      (reading | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_meta)
    );

    ame_clock_gate u_cg_pixel (
        .clk         (clk),
        .enable      (meta_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_pixel)
    );

    ame_clock_gate u_cg_term (
        .clk         (clk),
        .enable      (pixel_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_term)
    );

    for (genvar lane = 0; lane < 2; lane++) begin : g_gate
        ame_clock_gate u_cg_product (
            .clk         (clk),
            .enable      (term_valid | rst),
            .test_enable (scan_en),
            .gated_clk   (clk_product[lane])
        );

        ame_clock_gate u_cg_accumulate (
            .clk         (clk),
            .enable      (product_valid | fold_uni | rst),
            .test_enable (scan_en),
            .gated_clk   (clk_accumulate[lane])
        );
    end

    // -----------------------------------------------------------------------
    // Stage valids
    // -----------------------------------------------------------------------

    logic meta_last;
    logic pixel_last;
    logic term_last;
    logic product_last;
    logic active;

    always_ff @(posedge clk) begin
        if (rst) begin
            meta_valid    <= 1'b0;
            pixel_valid   <= 1'b0;
            term_valid    <= 1'b0;
            product_valid <= 1'b0;
            fold          <= 1'b0;
            fold_uni      <= 1'b0;
            acc_valid     <= 1'b0;
        end else begin
            meta_valid    <= reading;
            pixel_valid   <= meta_valid;
            term_valid    <= pixel_valid;
            product_valid <= term_valid;
            fold          <= product_valid & product_last;
            fold_uni      <= product_valid & product_last & ~cu_bi;
            acc_valid     <= fold;
        end
    end

    // operand mask, open from the first record read to the fold
    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (fold) begin
            active <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Read context, aligned with the macro output
    // -----------------------------------------------------------------------

    logic [1:0] meta_select_0;
    logic [1:0] meta_select_1;
    logic [1:0] meta_line;
    logic [2:0] meta_column;
    logic [2:0] meta_row;
    logic       meta_clear;

    always_ff @(posedge clk_meta) begin
        meta_select_0 <= read_select_0;
        meta_select_1 <= read_select_1;
        meta_line     <= read_line;
        meta_column   <= read_column;
        meta_row      <= read_row;
        meta_clear    <= read_first & (count == 4'd0);
        meta_last     <= read_last & (count == last_count);
    end

    // -----------------------------------------------------------------------
    // Pixel select and positions
    // -----------------------------------------------------------------------

    logic [PIXEL_BITS-1:0] pixel_0;
    logic [PIXEL_BITS-1:0] pixel_1;
    logic [4:0]            column_0;
    logic [4:0]            column_1;
    logic [4:0]            line;

    assign pixel_0  = rec_rdata[PIXEL_BITS * meta_select_0 +: PIXEL_BITS];
    assign pixel_1  = rec_rdata[PIXEL_BITS * meta_select_1 +: PIXEL_BITS];
    assign column_0 = {meta_column, meta_select_0};
    assign column_1 = {meta_column, meta_select_1};
    assign line     = {meta_row, meta_line};

    // list and last-list bits and the record's prediction are not needed
    logic unused_bits;

    assign unused_bits = ^{rec_sb_tag[9], rec_sb_tag[0], pixel_0[60:41], pixel_0[9:0], pixel_1[9:0]};

    logic [9:0]  pixel_gx [2];
    logic [9:0]  pixel_gy [2];
    logic [10:0] pixel_res [2];
    logic [4:0]  pixel_x [2];
    logic [4:0]  pixel_y;
    logic        pixel_clear;

    // positions from the CU centre, 5-bit two's complement
    always_ff @(posedge clk_pixel) begin
        pixel_gx[0]  <= pixel_0[30:21];
        pixel_gy[0]  <= pixel_0[40:31];
        pixel_res[0] <= pixel_0[20:10];
        pixel_gx[1]  <= cu_bi ? pixel_1[50:41] : pixel_1[30:21];
        pixel_gy[1]  <= cu_bi ? pixel_1[60:51] : pixel_1[40:31];
        pixel_res[1] <= pixel_1[20:10];
        pixel_x[0]   <= column_0 - (cu_wcode ? 5'd16 : 5'd8);
        pixel_x[1]   <= column_1 - (cu_wcode ? 5'd16 : 5'd8);
        pixel_y      <= line - (cu_hcode ? 5'd16 : 5'd8);
        pixel_clear  <= meta_clear;
        pixel_last   <= meta_last;
    end

    // -----------------------------------------------------------------------
    // Model terms
    // -----------------------------------------------------------------------

    logic signed [9:0]  term_gx [2];
    logic signed [9:0]  term_gy [2];
    logic signed [10:0] term_res [2];
    logic signed [15:0] term_t2 [2];
    logic signed [15:0] term_t3 [2];
    logic               term_clear;

    always_ff @(posedge clk_term) begin
        for (int lane = 0; lane < 2; lane++) begin
            term_gx[lane]  <= pixel_gx[lane];
            term_gy[lane]  <= pixel_gy[lane];
            term_res[lane] <= pixel_res[lane];
            term_t2[lane]  <= 16'($signed(pixel_gx[lane]) * $signed(pixel_x[lane]))
                            + 16'($signed(pixel_gy[lane]) * $signed(pixel_y));
            term_t3[lane]  <= 16'($signed(pixel_gy[lane]) * $signed(pixel_x[lane]))
                            - 16'($signed(pixel_gx[lane]) * $signed(pixel_y));
        end
        term_clear <= pixel_clear;
        term_last  <= pixel_last;
    end

    // -----------------------------------------------------------------------
    // Products and accumulators, one lane per list
    // -----------------------------------------------------------------------

    logic        product_clear;
    logic [3:0]  pixel_shift;
    logic [39:0] start_value [8];

    always_ff @(posedge clk_product[0]) begin
        product_clear <= term_clear;
        product_last  <= term_last;
    end

    // pixels a lane takes in one iteration, as a power of two
    assign pixel_shift = 4'd7 + 4'(cu_wcode) + 4'(cu_hcode) + 4'(cu_bi);

    assign start_value[0] = -(OFFSET_GRADIENT_RES << pixel_shift);
    assign start_value[1] = -(OFFSET_GRADIENT_RES << pixel_shift);
    assign start_value[2] = -(OFFSET_TERM_RES << pixel_shift);
    assign start_value[3] = -(OFFSET_TERM_RES << pixel_shift);
    assign start_value[4] = -(OFFSET_GRADIENT_SQ << pixel_shift);
    assign start_value[5] = -(OFFSET_GRADIENT_SQ << pixel_shift);
    assign start_value[6] = -(OFFSET_TERM_SQ << pixel_shift);
    assign start_value[7] = -(OFFSET_TERM_SQ << pixel_shift);

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic [9:0]  gx;
        logic [9:0]  gy;
        logic [10:0] res;
        logic [15:0] t2;
        logic [15:0] t3;

        assign gx  = active ? term_gx[lane] : 10'd0;
        assign gy  = active ? term_gy[lane] : 10'd0;
        assign res = active ? term_res[lane] : 11'd0;
        assign t2  = active ? term_t2[lane] : 16'd0;
        assign t3  = active ? term_t3[lane] : 16'd0;

        // k = 0..3 correlations with the residual, 4..7 energies
        for (genvar k = 0; k < 8; k++) begin : g_term
            localparam bit SQUARE  = (k >= 4);
            localparam int A_WIDTH = (k % 4 < 2) ? 10 : 16;
            localparam int WIDTH   = SQUARE ? 2 * A_WIDTH : A_WIDTH + 11;

            logic [A_WIDTH-1:0] operand;
            logic [WIDTH-1:0]   sum;
            logic [WIDTH-1:0]   carry;
            logic [WIDTH-1:0]   sum_q;
            logic [WIDTH-1:1]   carry_q;
            logic [39:0]        value;

            if (k % 4 == 0) begin : g_gx
                assign operand = gx;
            end else if (k % 4 == 1) begin : g_gy
                assign operand = gy;
            end else if (k % 4 == 2) begin : g_t2
                assign operand = t2;
            end else begin : g_t3
                assign operand = t3;
            end

            ame_corr_product #(
                .A_WIDTH (A_WIDTH),
                .B_WIDTH (11),
                .SQUARE  (SQUARE)
            ) u_product (
                .a     (operand),
                .b     (res),
                .sum   (sum),
                .carry (carry)
            );

            // carry bit 0 is always zero and is not stored
            always_ff @(posedge clk_product[lane]) begin
                sum_q   <= sum;
                carry_q <= carry[WIDTH-1:1];
            end

            logic [39:0] base;
            logic [39:0] addend;
            logic [39:0] carry_in;
            logic        unused_carry;

            assign unused_carry = carry[0];
            assign base         = product_clear ? start_value[k] : value;

            // In uni mode the fold adds lane 1 into lane 0 through the
            // accumulate adder and then clears lane 1. The clock gate holds
            // the sums between loads, so the registers have no enable.
            if (lane == 0) begin : g_fold
                assign addend   = fold_uni ? g_lane[1].g_term[k].value : 40'(sum_q);
                assign carry_in = fold_uni ? 40'd0 : 40'({carry_q, 1'b0});

                always_ff @(posedge clk_accumulate[lane]) begin
                    value <= base + addend + carry_in;
                end
            end else begin : g_plain
                assign addend   = 40'(sum_q);
                assign carry_in = 40'({carry_q, 1'b0});

                always_ff @(posedge clk_accumulate[lane]) begin
                    value <= fold_uni ? 40'd0 : base + addend + carry_in;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Results
    // -----------------------------------------------------------------------

    for (genvar lane = 0; lane < 2; lane++) begin : g_result
        for (genvar k = 0; k < 4; k++) begin : g_k
            assign acc_c[40 * (4 * lane + k) +: 40] = g_lane[lane].g_term[k].value;
            assign acc_e[40 * (4 * lane + k) +: 40] = g_lane[lane].g_term[k + 4].value;
        end
    end

    // -----------------------------------------------------------------------
    // Assertions
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(start && reading))
                else $error("ame_corr: subblock done while the previous one is still read");
        end
    end

endmodule
