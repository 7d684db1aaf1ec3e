// ===========================================================================
// ame_sbvec.sv : affine subblock vectors and window clamp
// ===========================================================================

module ame_sbvec (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        job_valid,
    input  logic [10:0] job_tag,
    input  logic [47:0] job_mv,
    input  logic        cu_wcode,
    input  logic        cu_hcode,

    output logic        vec_valid,
    output logic [10:0] vec_tag,
    output logic [6:0]  vec_ix,
    output logic [5:0]  vec_iy,
    output logic [3:0]  vec_fx,
    output logic [3:0]  vec_fy
);

    // ------------------------------------------------------------ clock gates

    logic enable_first;
    logic enable_second;
    logic gclk_first;
    logic gclk_second;
    logic valid_first;

    assign enable_first  = job_valid | rst;
    assign enable_second = valid_first | rst;

    ame_clock_gate u_cg_first (
        .clk         (clk),
        .enable      (enable_first),
        .test_enable (scan_en),
        .gated_clk   (gclk_first)
    );

    ame_clock_gate u_cg_second (
        .clk         (clk),
        .enable      (enable_second),
        .test_enable (scan_en),
        .gated_clk   (gclk_second)
    );

    // ------------------------------------------------------------ first stage

    logic signed [11:0] mv0x;
    logic signed [11:0] mv0y;
    logic signed [11:0] mv1x;
    logic signed [11:0] mv1y;
    logic [5:0]         sb;
    logic [2:0]         column;
    logic [2:0]         row;
    logic [3:0]         odd_column;
    logic [3:0]         odd_row;
    logic signed [12:0] dx;
    logic signed [12:0] dy;

    assign mv0x = job_mv[11:0];
    assign mv0y = job_mv[23:12];
    assign mv1x = job_mv[35:24];
    assign mv1y = job_mv[47:36];
    assign sb   = job_tag[6:1];

    // subblock column and row in the CU
    assign column = cu_wcode ? sb[2:0] : {1'b0, sb[1:0]};
    assign row    = cu_wcode ? sb[5:3] : sb[4:2];

    // The centre 4i + 2 is twice an odd number, so the products use 2i + 1
    // and the factor 2 joins the shift by 7 - log2(W).
    assign odd_column = {column, 1'b1};
    assign odd_row    = {row, 1'b1};

    assign dx = 13'(mv1x) - 13'(mv0x);
    assign dy = 13'(mv1y) - 13'(mv0y);

    logic signed [17:0] slope_x;
    logic signed [17:0] slope_y;
    logic signed [11:0] base_x;
    logic signed [11:0] base_y;
    logic [6:0]         origin_x;
    logic [6:0]         origin_y;
    logic               wide;
    logic [10:0]        tag_first;

    always_ff @(posedge gclk_first) begin
        slope_x   <= 18'(dx) * 18'(signed'({1'b0, odd_column})) - 18'(dy) * 18'(signed'({1'b0, odd_row}));
        slope_y   <= 18'(dy) * 18'(signed'({1'b0, odd_column})) + 18'(dx) * 18'(signed'({1'b0, odd_row}));
        base_x    <= mv0x;
        base_y    <= mv0y;
        origin_x  <= (cu_wcode ? 7'd32 : 7'd40) + {2'b00, column, 2'b00};
        origin_y  <= (cu_hcode ? 7'd16 : 7'd24) + {2'b00, row, 2'b00};
        wide      <= cu_wcode;
        tag_first <= job_tag;
    end

    // ------------------------------------------------------------ second stage

    // Vector in 1/2048 sample. The shift by 7 rounds half-way values toward
    // zero, so the rounding constant is 64 less the vector's sign, and the
    // window origin, a multiple of 2048, joins the sum after the sign is taken.
    logic signed [22:0] vector_x;
    logic signed [22:0] vector_y;
    logic signed [22:0] sum_x;
    logic signed [22:0] sum_y;
    logic signed [15:0] position_x;
    logic signed [15:0] position_y;

    always_comb begin
        if (wide) begin
            vector_x = (23'(base_x) <<< 7) + (23'(slope_x) <<< 3);
            vector_y = (23'(base_y) <<< 7) + (23'(slope_y) <<< 3);
        end else begin
            vector_x = (23'(base_x) <<< 7) + (23'(slope_x) <<< 4);
            vector_y = (23'(base_y) <<< 7) + (23'(slope_y) <<< 4);
        end
    end

    assign sum_x = vector_x + 23'sd63 + 23'(vector_x[22]) + 23'(signed'({1'b0, origin_x, 11'd0}));
    assign sum_y = vector_y + 23'sd63 + 23'(vector_y[22]) + 23'(signed'({1'b0, origin_y, 11'd0}));

    assign position_x = 16'(sum_x >>> 7);
    assign position_y = 16'(sum_y >>> 7);

    logic [10:0] clamped_x;
    logic [9:0]  clamped_y;

    always_comb begin
        if (position_x < 16'sd32) begin
            clamped_x = 11'd32;
        end else if (position_x > 16'sd1424) begin
            clamped_x = 11'd1424;
        end else begin
            clamped_x = position_x[10:0];
        end

        if (position_y < 16'sd32) begin
            clamped_y = 10'd32;
        end else if (position_y > 16'sd912) begin
            clamped_y = 10'd912;
        end else begin
            clamped_y = position_y[9:0];
        end
    end

    always_ff @(posedge gclk_second) begin
        vec_tag <= tag_first;
        vec_ix  <= clamped_x[10:4];
        vec_fx  <= clamped_x[3:0];
        vec_iy  <= clamped_y[9:4];
        vec_fy  <= clamped_y[3:0];
    end

    // ------------------------------------------------------------ valid

    logic valid_second;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_first  <= 1'b0;
            valid_second <= 1'b0;
        end else begin
            valid_first  <= job_valid;
            valid_second <= valid_first;
        end
    end

    assign vec_valid = valid_second;

endmodule
