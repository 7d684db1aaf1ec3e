// ===========================================================================
// ame_fetch.sv : window and original fill, reference row fetch
// ===========================================================================

module ame_fetch #(
    parameter int INTERP_WIDTH = 4
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         port_rst,
    input  logic         scan_en,

    // reference fill
    input  logic         ref_fill_start,
    input  logic         ref_fill_bi,
    input  logic         ref_valid,
    input  logic [127:0] ref_data,
    output logic         ref_ready,
    output logic         ref_fill_done,
    output logic         ref_fill_error,

    // original fill
    input  logic         org_fill_start,
    input  logic         org_fill_wcode,
    input  logic         org_fill_hcode,
    input  logic         org_valid,
    input  logic [40:0]  org_data,
    output logic         org_ready,
    output logic         org_fill_done,
    output logic         org_fill_error,

    // subblock vectors
    input  logic         vec_valid,
    input  logic [10:0]  vec_tag,
    input  logic [6:0]   vec_ix,
    input  logic [5:0]   vec_iy,
    input  logic [3:0]   vec_fx,
    input  logic [3:0]   vec_fy,

    // aligned rows; row_fx, row_fy and row_pass lead the row by one cycle
    output logic         row_valid,
    output logic [10:0]  row_tag,
    output logic [3:0]   row_idx,
    output logic [89:0]  row_s,
    output logic [3:0]   row_fx,
    output logic [3:0]   row_fy,
    output logic         row_pass,
    output logic         rd_idle,

    // original rows for bi-prediction
    input  logic         org_rd_en,
    input  logic [7:0]   org_rd_addr,
    output logic [39:0]  org_rd_data,

    // reference macros
    output logic         ref_0_e_ce,
    output logic         ref_0_e_we,
    output logic [7:0]   ref_0_e_addr,
    output logic [127:0] ref_0_e_wdata,
    input  logic [127:0] ref_0_e_rdata,
    output logic         ref_0_o_ce,
    output logic         ref_0_o_we,
    output logic [7:0]   ref_0_o_addr,
    output logic [127:0] ref_0_o_wdata,
    input  logic [127:0] ref_0_o_rdata,
    output logic         ref_1_e_ce,
    output logic         ref_1_e_we,
    output logic [7:0]   ref_1_e_addr,
    output logic [127:0] ref_1_e_wdata,
    input  logic [127:0] ref_1_e_rdata,
    output logic         ref_1_o_ce,
    output logic         ref_1_o_we,
    output logic [7:0]   ref_1_o_addr,
    output logic [127:0] ref_1_o_wdata,
    input  logic [127:0] ref_1_o_rdata,

    // original macro
    output logic         org_ce,
    output logic         org_we,
    output logic [7:0]   org_addr,
    output logic [63:0]  org_wdata,
    input  logic [63:0]  org_rdata,

    output logic         fill_busy
);

    localparam int PASSES = (INTERP_WIDTH == 2) ? 2 : 1;

    // ====================================================================
    // Reference fill
    // ====================================================================

    logic        ref_filling;
    logic        ref_accept;
    logic [10:0] ref_expected;
    logic [10:0] ref_count;
    logic        ref_over;
    logic        ref_last;
    logic        ref_store;

    assign ref_accept = ref_valid & ref_filling & !rst;
    assign ref_last   = ref_data[121];
    assign ref_store  = ref_accept & (ref_count != ref_expected);
    assign ref_ready  = ref_filling & !port_rst;

    // Words past the expected count are taken and dropped, and the count
    // stops there, so any stream longer than expected ends in error.
    always_ff @(posedge clk) begin
        if (rst) begin
            ref_filling    <= 1'b0;
            ref_fill_done  <= 1'b0;
            ref_fill_error <= 1'b0;
        end else begin
            ref_fill_done  <= ref_accept & ref_last;
            ref_fill_error <= ref_accept & ref_last & (ref_over | (ref_count + 11'd1 != ref_expected));
            if (ref_fill_start) begin
                ref_filling <= 1'b1;
            end else if (ref_accept && ref_last) begin
                ref_filling <= 1'b0;
            end
        end
    end

    logic gclk_ref_count;

    ame_clock_gate u_cg_ref_count (
        .clk         (clk),
        .enable      (ref_filling | ref_fill_start | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_ref_count)
    );

    always_ff @(posedge gclk_ref_count) begin
        if (ref_fill_start) begin
            ref_count    <= 11'd0;
            ref_over     <= 1'b0;
            ref_expected <= ref_fill_bi ? 11'd1024 : 11'd512;
        end else if (ref_accept) begin
            if (ref_count != ref_expected) begin
                ref_count <= ref_count + 11'd1;
            end else begin
                ref_over <= 1'b1;
            end
        end
    end

    // ====================================================================
    // Reference read sequence
    // ====================================================================

    logic gclk_write;
    logic gclk_address;
    logic gclk_job;
    logic enable_write;
    logic enable_address;
    logic reading;

    assign enable_write   = ref_filling | rst;
    assign enable_address = ref_filling | reading | vec_valid | rst;

    ame_clock_gate u_cg_write (
        .clk         (clk),
        .enable      (enable_write),
        .test_enable (scan_en),
        .gated_clk   (gclk_write)
    );

    ame_clock_gate u_cg_address (
        .clk         (clk),
        .enable      (enable_address),
        .test_enable (scan_en),
        .gated_clk   (gclk_address)
    );

    ame_clock_gate u_cg_job (
        .clk         (clk),
        .enable      (vec_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_job)
    );

    // start word and offset of the nine samples in a row
    logic [6:0] start_column;
    logic [2:0] start_word;
    logic [3:0] start_offset;
    logic [5:0] start_row;
    logic [2:0] even_word;
    logic [7:0] start_even;
    logic [7:0] start_odd;

    assign start_column = vec_ix - 7'd2;
    assign start_row    = vec_iy - 6'd2;

    always_comb begin
        if (start_column >= 7'd84) begin
            start_word   = 3'd7;
            start_offset = 4'(start_column - 7'd84);
        end else if (start_column >= 7'd72) begin
            start_word   = 3'd6;
            start_offset = 4'(start_column - 7'd72);
        end else if (start_column >= 7'd60) begin
            start_word   = 3'd5;
            start_offset = 4'(start_column - 7'd60);
        end else if (start_column >= 7'd48) begin
            start_word   = 3'd4;
            start_offset = 4'(start_column - 7'd48);
        end else if (start_column >= 7'd36) begin
            start_word   = 3'd3;
            start_offset = 4'(start_column - 7'd36);
        end else if (start_column >= 7'd24) begin
            start_word   = 3'd2;
            start_offset = 4'(start_column - 7'd24);
        end else if (start_column >= 7'd12) begin
            start_word   = 3'd1;
            start_offset = 4'(start_column - 7'd12);
        end else begin
            start_word   = 3'd0;
            start_offset = start_column[3:0];
        end
    end

    // Word w of row y sits in bank w & 1 at 4y + (w >> 1). When the start
    // word is 7 the even bank reads the next row, whose samples are unused.
    assign even_word  = 3'(({1'b0, start_word} + 4'd1) >> 1);
    assign start_even = {start_row, 2'b00} + {5'd0, even_word};
    assign start_odd  = {start_row, 2'b00} + {6'd0, start_word[2:1]};

    // job fields
    logic        job_list;
    logic        job_swap;
    logic [3:0]  job_offset;
    logic [10:0] job_tag;
    logic [3:0]  job_fx;
    logic [3:0]  job_fy;

    always_ff @(posedge gclk_job) begin
        job_list   <= vec_tag[0];
        job_swap   <= start_word[0];
        job_offset <= start_offset;
        job_tag    <= vec_tag;
        job_fx     <= vec_fx;
        job_fy     <= vec_fy;
    end

    // row counter
    logic [3:0] read_row;
    logic       read_pass;
    logic       read_last;

    assign read_last = (read_row == 4'd8) && (read_pass == 1'(PASSES - 1));

    always_ff @(posedge clk) begin
        if (rst) begin
            reading   <= 1'b0;
            read_row  <= 4'd0;
            read_pass <= 1'b0;
        end else if (vec_valid) begin
            reading   <= 1'b1;
            read_row  <= 4'd0;
            read_pass <= 1'b0;
        end else if (reading) begin
            if (read_last) begin
                reading <= 1'b0;
            end else if (read_row == 4'd8) begin
                read_row  <= 4'd0;
                read_pass <= 1'b1;
            end else begin
                read_row <= read_row + 4'd1;
            end
        end
    end

    assign rd_idle = !reading & !vec_valid;

    // ====================================================================
    // Macro ports
    // ====================================================================

    logic [127:0] write_data;
    logic [7:0]   address_even;
    logic [7:0]   address_odd;
    logic [3:0]   macro_ce;
    logic [3:0]   macro_we;
    logic [3:0]   fill_select;

    // macro order: list 0 even, list 0 odd, list 1 even, list 1 odd
    assign fill_select = 4'b0001 << {ref_count[9], ref_count[0]};

    always_ff @(posedge gclk_write) begin
        write_data <= ref_data;
    end

    always_ff @(posedge gclk_address) begin
        if (ref_filling) begin
            address_even <= ref_count[8:1];
            address_odd  <= ref_count[8:1];
        end else if (vec_valid) begin
            address_even <= start_even;
            address_odd  <= start_odd;
        end else if (read_row == 4'd8) begin
            // back to row 0 for the second pass
            address_even <= address_even - 8'd32;
            address_odd  <= address_odd - 8'd32;
        end else begin
            address_even <= address_even + 8'd4;
            address_odd  <= address_odd + 8'd4;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            macro_ce <= 4'b0000;
            macro_we <= 4'b0000;
        end else if (ref_store) begin
            macro_ce <= fill_select;
            macro_we <= fill_select;
        end else if (vec_valid) begin
            macro_ce <= vec_tag[0] ? 4'b1100 : 4'b0011;
            macro_we <= 4'b0000;
        end else if (reading && !read_last) begin
            macro_ce <= macro_ce;
            macro_we <= 4'b0000;
        end else begin
            macro_ce <= 4'b0000;
            macro_we <= 4'b0000;
        end
    end

    assign ref_0_e_ce    = macro_ce[0];
    assign ref_0_o_ce    = macro_ce[1];
    assign ref_1_e_ce    = macro_ce[2];
    assign ref_1_o_ce    = macro_ce[3];
    assign ref_0_e_we    = macro_we[0];
    assign ref_0_o_we    = macro_we[1];
    assign ref_1_e_we    = macro_we[2];
    assign ref_1_o_we    = macro_we[3];
    assign ref_0_e_addr  = address_even;
    assign ref_0_o_addr  = address_odd;
    assign ref_1_e_addr  = address_even;
    assign ref_1_o_addr  = address_odd;
    assign ref_0_e_wdata = write_data;
    assign ref_0_o_wdata = write_data;
    assign ref_1_e_wdata = write_data;
    assign ref_1_o_wdata = write_data;

    // ====================================================================
    // Row pipeline: address, macro, capture, align, output
    // ====================================================================

    // address stage
    logic       address_valid;
    logic       address_first;
    logic [3:0] address_row;
    logic       address_pass;
    logic       address_list;
    logic       address_swap;
    logic [3:0] address_offset;

    always_ff @(posedge clk) begin
        if (rst) begin
            address_valid <= 1'b0;
        end else begin
            address_valid <= vec_valid | (reading & !read_last);
        end
    end

    always_ff @(posedge gclk_address) begin
        address_first  <= vec_valid;
        address_row    <= vec_valid ? 4'd0 : ((read_row == 4'd8) ? 4'd0 : read_row + 4'd1);
        address_pass   <= vec_valid ? 1'b0 : ((read_row == 4'd8) ? 1'b1 : read_pass);
        address_list   <= vec_valid ? vec_tag[0] : job_list;
        address_swap   <= vec_valid ? start_word[0] : job_swap;
        address_offset <= vec_valid ? start_offset : job_offset;
    end

    // macro stage
    logic       macro_valid;
    logic       macro_first;
    logic [3:0] macro_row;
    logic       macro_pass;
    logic       macro_list;
    logic       macro_swap;
    logic [3:0] macro_offset;
    logic       gclk_macro;

    ame_clock_gate u_cg_macro (
        .clk         (clk),
        .enable      (address_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_macro)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            macro_valid <= 1'b0;
        end else begin
            macro_valid <= address_valid;
        end
    end

    // The word selects are reset so that the alignment never chooses by x.
    always_ff @(posedge gclk_macro) begin
        macro_first <= address_first;
        macro_row   <= address_row;
        macro_pass  <= address_pass;
        if (rst) begin
            macro_list   <= 1'b0;
            macro_swap   <= 1'b0;
            macro_offset <= 4'd0;
        end else begin
            macro_list   <= address_list;
            macro_swap   <= address_swap;
            macro_offset <= address_offset;
        end
    end

    // capture stage: lower and upper word, shifted by whole groups of four
    logic [119:0] lower_word;
    logic [79:0]  upper_word;
    logic [199:0] pair;
    logic [119:0] coarse;
    logic [119:0] capture;
    logic         capture_valid;
    logic         capture_first;
    logic [3:0]   capture_row;
    logic         capture_pass;
    logic [1:0]   capture_offset;
    logic         gclk_capture;

    // the start word and the eight samples after it
    always_comb begin
        case ({macro_list, macro_swap})
            2'b00:   {upper_word, lower_word} = {ref_0_o_rdata[79:0], ref_0_e_rdata[119:0]};
            2'b01:   {upper_word, lower_word} = {ref_0_e_rdata[79:0], ref_0_o_rdata[119:0]};
            2'b10:   {upper_word, lower_word} = {ref_1_o_rdata[79:0], ref_1_e_rdata[119:0]};
            default: {upper_word, lower_word} = {ref_1_e_rdata[79:0], ref_1_o_rdata[119:0]};
        endcase
    end

    assign pair = {upper_word, lower_word};

    always_comb begin
        case (macro_offset[3:2])
            2'd0:    coarse = pair[119:0];
            2'd1:    coarse = pair[159:40];
            default: coarse = pair[199:80];
        endcase
    end

    ame_clock_gate u_cg_capture (
        .clk         (clk),
        .enable      (macro_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_capture)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= macro_valid;
        end
    end

    always_ff @(posedge gclk_capture) begin
        capture       <= coarse;
        capture_first <= macro_first;
        capture_row   <= macro_row;
        capture_pass  <= macro_pass;
        if (rst) begin
            capture_offset <= 2'd0;
        end else begin
            capture_offset <= macro_offset[1:0];
        end
    end

    // align stage
    logic [89:0]  fine;
    logic [89:0]  aligned;
    logic         aligned_valid;
    logic         aligned_first;
    logic [3:0]   aligned_row;
    logic         aligned_pass;
    logic [10:0]  aligned_tag;
    logic [3:0]   aligned_fx;
    logic [3:0]   aligned_fy;
    logic         gclk_align;
    logic         gclk_align_job;

    always_comb begin
        case (capture_offset)
            2'd0:    fine = capture[89:0];
            2'd1:    fine = capture[99:10];
            2'd2:    fine = capture[109:20];
            default: fine = capture[119:30];
        endcase
    end

    ame_clock_gate u_cg_align (
        .clk         (clk),
        .enable      (capture_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_align)
    );

    // The job registers move on when row 0 enters this stage, nine cycles
    // after they were loaded, because the next vector can already be in.
    ame_clock_gate u_cg_align_job (
        .clk         (clk),
        .enable      (capture_first | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_align_job)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= capture_valid;
        end
    end

    // The phases and the pass are reset because the interpolator loads its
    // selects whenever they change.
    always_ff @(posedge gclk_align) begin
        aligned       <= fine;
        aligned_first <= capture_first;
        aligned_row   <= capture_row;
        if (rst) begin
            aligned_pass <= 1'b0;
        end else begin
            aligned_pass <= capture_pass;
        end
    end

    always_ff @(posedge gclk_align_job) begin
        aligned_tag <= job_tag;
        if (rst) begin
            aligned_fx <= 4'd0;
            aligned_fy <= 4'd0;
        end else begin
            aligned_fx <= job_fx;
            aligned_fy <= job_fy;
        end
    end

    // output stage, the filter input
    logic output_valid;
    logic gclk_output;
    logic gclk_output_job;

    ame_clock_gate u_cg_output (
        .clk         (clk),
        .enable      (aligned_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_output)
    );

    ame_clock_gate u_cg_output_job (
        .clk         (clk),
        .enable      (aligned_first | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_output_job)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= aligned_valid;
        end
    end

    always_ff @(posedge gclk_output) begin
        row_s   <= aligned;
        row_idx <= aligned_row;
    end

    always_ff @(posedge gclk_output_job) begin
        row_tag <= aligned_tag;
    end

    assign row_valid = output_valid;
    assign row_fx    = aligned_fx;
    assign row_fy    = aligned_fy;
    assign row_pass  = aligned_pass;

    // ====================================================================
    // Original fill and read
    // ====================================================================

    logic        org_filling;
    logic        org_accept;
    logic [8:0]  org_expected;
    logic [8:0]  org_count;
    logic        org_over;
    logic        org_last;
    logic        org_store;
    logic        org_write;
    logic [7:0]  org_write_address;
    logic [39:0] org_write_data;
    logic        org_read_pending;
    logic        gclk_org_write;
    logic        gclk_org_read;

    assign org_accept = org_valid & org_filling & !rst;
    assign org_last   = org_data[40];
    assign org_store  = org_accept & (org_count != org_expected);
    assign org_ready  = org_filling & !port_rst;

    // either stream open
    assign fill_busy = ref_filling | org_filling;

    always_ff @(posedge clk) begin
        if (rst) begin
            org_filling    <= 1'b0;
            org_fill_done  <= 1'b0;
            org_fill_error <= 1'b0;
            org_write      <= 1'b0;
        end else begin
            org_fill_done  <= org_accept & org_last;
            org_fill_error <= org_accept & org_last & (org_over | (org_count + 9'd1 != org_expected));
            org_write      <= org_store;
            if (org_fill_start) begin
                org_filling <= 1'b1;
            end else if (org_accept && org_last) begin
                org_filling <= 1'b0;
            end
        end
    end

    logic gclk_org_count;

    ame_clock_gate u_cg_org_count (
        .clk         (clk),
        .enable      (org_filling | org_fill_start | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_org_count)
    );

    // 64 words for 16x16, 128 for 16x32 or 32x16, 256 for 32x32
    always_ff @(posedge gclk_org_count) begin
        if (org_fill_start) begin
            org_count    <= 9'd0;
            org_over     <= 1'b0;
            org_expected <= 9'd64 << ({1'b0, org_fill_wcode} + {1'b0, org_fill_hcode});
        end else if (org_accept) begin
            if (org_count != org_expected) begin
                org_count <= org_count + 9'd1;
            end else begin
                org_over <= 1'b1;
            end
        end
    end

    ame_clock_gate u_cg_org_write (
        .clk         (clk),
        .enable      (org_filling | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_org_write)
    );

    always_ff @(posedge gclk_org_write) begin
        org_write_data    <= org_data[39:0];
        org_write_address <= org_count[7:0];
    end

    // Bi-prediction drives the read address straight into the macro, and
    // the data is captured in the cycle after.
    assign org_ce    = org_write | org_rd_en;
    assign org_we    = org_write;
    assign org_addr  = org_write ? org_write_address : org_rd_addr;
    assign org_wdata = {24'd0, org_write_data};

    always_ff @(posedge clk) begin
        if (rst) begin
            org_read_pending <= 1'b0;
        end else begin
            org_read_pending <= org_rd_en;
        end
    end

    ame_clock_gate u_cg_org_read (
        .clk         (clk),
        .enable      (org_read_pending | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_org_read)
    );

    always_ff @(posedge gclk_org_read) begin
        org_rd_data <= org_rdata[39:0];
    end

    logic unused_bits;

    assign unused_bits = ^{org_rdata[63:40], ref_0_e_rdata[127:120], ref_0_o_rdata[127:120],
                           ref_1_e_rdata[127:120], ref_1_o_rdata[127:120]};

    // ====================================================================
    // Checks
    // ====================================================================

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(org_write && org_rd_en))
                else $error("original macro written and read in one cycle");
            assert (!(ref_store && (reading || vec_valid)))
                else $error("reference fill during a window read");
            assert (!(vec_valid && reading && !read_last))
                else $error("subblock vector while the previous one is read");
        end
    end

endmodule
