// ===========================================================================
// ame_bipred.sv : gradients, bi-prediction, residual and records
// ===========================================================================

module ame_bipred (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         cu_bi,

    input  logic         pv_valid,
    input  logic [10:0]  pv_tag,
    input  logic [1:0]   pv_row,
    input  logic [63:0]  pv_pred,
    input  logic [9:0]   pv_left,
    input  logic [9:0]   pv_right,
    input  logic [39:0]  pv_ring,

    output logic         org_rd_en,
    output logic [7:0]   org_rd_addr,
    input  logic [39:0]  org_rd_data,
    output logic         org_last_read,

    output logic         rec_we,
    output logic         rec_side,
    output logic         rec_we_a,
    output logic         rec_we_b,
    output logic [7:0]   rec_addr,
    output logic [255:0] rec_wdata,
    output logic         rec_sb_done,
    output logic [10:0]  rec_sb_tag,

    output logic         rr_valid,
    output logic [10:0]  rr_tag,
    output logic [1:0]   rr_row,
    output logic [43:0]  rr_res
);

    // Rows of a job arrive in cycles d to d + 3. The gradient gy of row v
    // is formed in cycle d + v + 1 and the record of row v in d + v + 2,
    // once its original row is read. Row 3's gy waits a cycle for the
    // bottom ring, so the four records leave one a cycle.

    // ------------------------------------------------------------ helpers

    function automatic logic [9:0] gradient (input logic [15:0] ahead, input logic [15:0] behind);
        logic signed [16:0] difference;
        logic signed [11:0] scaled;
        difference = 17'(signed'(ahead)) - 17'(signed'(behind));
        scaled     = 12'(difference >>> 5);
        if (scaled > 12'sd511) begin
            return 10'h1ff;
        end else if (scaled < -12'sd512) begin
            return 10'h200;
        end else begin
            return scaled[9:0];
        end
    endfunction

    function automatic logic [15:0] ring_value (input logic [9:0] sample);
        return {2'b00, sample, 4'b0000};
    endfunction

    // ------------------------------------------------------------ job state

    logic        rows_tail;
    logic        bottom_next;
    logic        gy_step;
    logic        record_step;
    logic        hold_step;
    logic        history_enable;
    logic [10:0] tag;
    logic        last_list;
    logic        gclk_tag;
    logic        gclk_history;
    logic        gclk_bottom;
    logic        gclk_gy;
    logic        gclk_record;
    logic        gclk_hold;

    assign history_enable = pv_valid | rows_tail;
    assign last_list      = tag[9];

    always_ff @(posedge clk) begin
        if (rst) begin
            rows_tail     <= 1'b0;
            bottom_next   <= 1'b0;
            gy_step       <= 1'b0;
            record_step   <= 1'b0;
            hold_step     <= 1'b0;
            org_last_read <= 1'b0;
        end else begin
            rows_tail     <= pv_valid & (pv_row == 2'd3);
            bottom_next   <= pv_valid & (pv_row == 2'd0);
            gy_step       <= pv_valid;
            record_step   <= gy_step & last_list;
            hold_step     <= gy_step & cu_bi;
            org_last_read <= pv_valid & (pv_row == 2'd3) & pv_tag[10] & pv_tag[9] & pv_tag[8];
        end
    end

    ame_clock_gate u_cg_tag (
        .clk         (clk),
        .enable      (pv_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_tag)
    );

    ame_clock_gate u_cg_history (
        .clk         (clk),
        .enable      (history_enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_history)
    );

    ame_clock_gate u_cg_bottom (
        .clk         (clk),
        .enable      (bottom_next | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_bottom)
    );

    ame_clock_gate u_cg_gy (
        .clk         (clk),
        .enable      (gy_step | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_gy)
    );

    ame_clock_gate u_cg_record (
        .clk         (clk),
        .enable      (record_step | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_record)
    );

    ame_clock_gate u_cg_hold (
        .clk         (clk),
        .enable      (hold_step | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_hold)
    );

    always_ff @(posedge gclk_tag) begin
        tag <= pv_tag;
    end

    // ------------------------------------------------------------ original read

    assign org_rd_en   = pv_valid & pv_tag[9];
    assign org_rd_addr = {pv_tag[6:1], pv_row};

    // ------------------------------------------------------------ row history

    // history_near holds row k - 1 and history_far row k - 2 in cycle d + k;
    // the top ring takes the place of row -1.
    logic [63:0] history_near;
    logic [63:0] history_far;
    logic [19:0] side_near;
    logic [19:0] side_far;
    logic [1:0]  row_near;
    logic [1:0]  row_far;
    logic [63:0] top_ring;
    logic [63:0] bottom_ring;

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            top_ring[16 * x +: 16] = ring_value(pv_ring[10 * x +: 10]);
        end
    end

    always_ff @(posedge gclk_history) begin
        history_near <= pv_pred;
        history_far  <= (pv_valid && pv_row == 2'd0) ? top_ring : history_near;
        side_near    <= {pv_right, pv_left};
        side_far     <= side_near;
        row_near     <= pv_row;
        row_far      <= row_near;
    end

    always_ff @(posedge gclk_bottom) begin
        for (int x = 0; x < 4; x++) begin
            bottom_ring[16 * x +: 16] <= ring_value(pv_ring[10 * x +: 10]);
        end
    end

    // ------------------------------------------------------------ vertical gradient

    logic [63:0] gy_ahead;
    logic [39:0] gy_row;

    assign gy_ahead = rows_tail ? bottom_ring : pv_pred;

    always_ff @(posedge gclk_gy) begin
        for (int x = 0; x < 4; x++) begin
            gy_row[10 * x +: 10] <= gradient(gy_ahead[16 * x +: 16], history_far[16 * x +: 16]);
        end
    end

    // ------------------------------------------------------------ list 0 hold

    // Four rows of list 0 (prediction, gx, gy) shift in during the list-0
    // job and out during the list-1 job; held[3] is the row being recorded.
    logic [143:0] held [4];
    logic [39:0]  gx_row;

    always_ff @(posedge gclk_hold) begin
        held[0] <= {history_far, gx_row, gy_row};
        for (int k = 1; k < 4; k++) begin
            held[k] <= held[k - 1];
        end
    end

    // ------------------------------------------------------------ record

    logic [63:0]  partner;
    logic [43:0]  res_row;
    logic [39:0]  pred_row;
    logic [243:0] record;

    assign partner = cu_bi ? held[3][143:80] : history_far;

    // row of E with its two side samples
    logic [15:0] extended [6];

    always_comb begin
        extended[0] = ring_value(side_far[9:0]);
        extended[5] = ring_value(side_far[19:10]);
        for (int x = 0; x < 4; x++) begin
            extended[x + 1] = history_far[16 * x +: 16];
        end
    end

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            logic signed [16:0] total;
            logic signed [11:0] rounded;
            logic [9:0]         pred;

            gx_row[10 * x +: 10] = gradient(extended[x + 2], extended[x]);

            // (P0 + P1 + 16) >> 5, or (P0 + 8) >> 4 with the row added to itself
            total   = 17'(signed'(history_far[16 * x +: 16])) + 17'(signed'(partner[16 * x +: 16])) + 17'sd16;
            rounded = 12'(total >>> 5);
            if (rounded < 12'sd0) begin
                pred = 10'd0;
            end else if (rounded > 12'sd1023) begin
                pred = 10'd1023;
            end else begin
                pred = rounded[9:0];
            end

            pred_row[10 * x +: 10] = pred;
            res_row[11 * x +: 11]  = {1'b0, org_rd_data[10 * x +: 10]} - {1'b0, pred};
        end
    end

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            if (cu_bi) begin
                record[61 * x +: 61] = {gy_row[10 * x +: 10], gx_row[10 * x +: 10],
                                        held[3][10 * x +: 10], held[3][40 + 10 * x +: 10],
                                        res_row[11 * x +: 11], pred_row[10 * x +: 10]};
            end else begin
                record[61 * x +: 61] = {20'd0,
                                        gy_row[10 * x +: 10], gx_row[10 * x +: 10],
                                        res_row[11 * x +: 11], pred_row[10 * x +: 10]};
            end
        end
    end

    logic [243:0] record_word;
    logic [1:0]   record_row;
    logic         record_valid;

    always_ff @(posedge gclk_record) begin
        record_word <= record;
        record_row  <= row_far;
    end

    // Each side's write enable is also kept as a register of its own, since
    // it opens that side's macro clock gate.
    logic record_side_next;

    assign record_side_next = pv_valid ? pv_tag[1] : tag[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            record_valid <= 1'b0;
            rec_we_a     <= 1'b0;
            rec_we_b     <= 1'b0;
            rec_sb_done  <= 1'b0;
        end else begin
            record_valid <= record_step;
            rec_we_a     <= record_step & ~record_side_next;
            rec_we_b     <= record_step & record_side_next;
            rec_sb_done  <= record_valid & (record_row == 2'd3);
        end
    end

    assign rec_we      = record_valid;
    assign rec_side    = tag[1];
    assign rec_addr    = {1'b0, tag[6:2], record_row};
    assign rec_wdata   = {12'd0, record_word};
    assign rec_sb_tag  = tag;

    // ------------------------------------------------------------ residual rows

    assign rr_valid = record_valid;
    assign rr_tag   = tag;
    assign rr_row   = record_row;

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            rr_res[11 * x +: 11] = record_word[61 * x + 10 +: 11];
        end
    end

endmodule
