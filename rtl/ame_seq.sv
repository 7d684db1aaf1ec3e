// ===========================================================================
// ame_seq.sv : CU intake, fill control, iterations and result
// ===========================================================================

module ame_seq #(
    parameter int INTERP_WIDTH = 4
) (
    input  logic         clk,
    input  logic         free_clk,
    input  logic         rst,
    input  logic         port_rst,
    input  logic         scan_en,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] desc_data,
    input  logic         desc_replay,

    output logic         ref_fill_start,
    output logic         ref_fill_bi,
    input  logic         ref_fill_done,
    input  logic         ref_fill_error,
    output logic         org_fill_start,
    output logic         org_fill_wcode,
    output logic         org_fill_hcode,
    input  logic         org_fill_done,
    input  logic         org_fill_error,
    input  logic         rd_idle,
    input  logic         org_last_read,

    output logic         job_valid,
    output logic [10:0]  job_tag,
    output logic [47:0]  job_mv,

    output logic         cu_wcode,
    output logic         cu_hcode,
    output logic         cu_bi,
    output logic [95:0]  cu_mv,
    output logic [15:0]  cu_threshold,

    input  logic         satd_valid,
    input  logic [23:0]  satd_value,
    input  logic         upd_valid,
    input  logic [95:0]  upd_mv,

    input  logic         cfg_valid,
    input  logic [1:0]   cfg_iterations,
    input  logic [15:0]  cfg_threshold,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,

    output logic [15:0]  stat_cu_count,
    output logic [7:0]   stat_error_count,
    output logic         busy
);

    localparam int          SPACING     = (INTERP_WIDTH == 2) ? 18 : 9;
    localparam logic [4:0]  SPACING_END = 5'(SPACING - 1);

    localparam logic [1:0] PHASE_FILL = 2'd0;
    localparam logic [1:0] PHASE_RUN  = 2'd1;
    localparam logic [1:0] PHASE_WAIT = 2'd2;
    localparam logic [1:0] PHASE_DONE = 2'd3;

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------

    logic        desc_ready_q;
    logic        slot_valid;
    logic        slot_wcode;
    logic        slot_hcode;
    logic        slot_bi;
    logic [95:0] slot_mv;
    logic        slot_ref_started;
    logic        slot_ref_done;
    logic        slot_ref_error;
    logic        slot_org_started;
    logic        slot_org_done;
    logic        slot_org_error;

    logic        current_valid;
    logic [1:0]  phase;
    logic        current_ref_done;
    logic        current_ref_error;
    logic        current_org_done;
    logic        current_org_error;
    logic        reads_over;
    logic        org_over;
    logic        final_issued;
    logic [1:0]  iteration;
    logic [1:0]  iteration_last;
    logic [5:0]  sb;
    logic        list;
    logic [4:0]  timer;
    logic        satd_seen;
    logic        upd_seen;

    logic [23:0] best_satd;
    logic [1:0]  best_index;
    logic [95:0] best_mv;

    logic        res_valid_q;
    logic [15:0] cu_count;
    logic [7:0]  error_count;

    // -----------------------------------------------------------------------
    // Clock gates
    // -----------------------------------------------------------------------

    logic enable_current;
    logic enable_best;
    logic enable_result;
    logic clk_slot;
    logic clk_current;
    logic clk_best;
    logic clk_result;

    // The slot is clocked from the free clock, so that a descriptor offered
    // while the core sleeps is still captured on the edge that takes it.
    ame_clock_gate u_cg_slot (
        .clk         (free_clk),
        .enable      ((desc_ready_q & ~desc_replay) | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_slot)
    );

    ame_clock_gate u_cg_current (
        .clk         (clk),
        .enable      (enable_current | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_current)
    );

    ame_clock_gate u_cg_best (
        .clk         (clk),
        .enable      (enable_best | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_best)
    );

    ame_clock_gate u_cg_result (
        .clk         (clk),
        .enable      (enable_result | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_result)
    );

    // -----------------------------------------------------------------------
    // Descriptor slot data
    // -----------------------------------------------------------------------

    logic accept;

    // A descriptor taken while the core slept is accepted again on the
    // core's first edge after the wake, from the data that the slot holds.
    assign desc_ready = desc_ready_q & ~port_rst & ~desc_replay;
    assign accept     = (desc_valid & desc_ready) | desc_replay;

    // loads every cycle while the slot is empty and no replay waits
    always_ff @(posedge clk_slot) begin
        slot_wcode     <= desc_data[26];
        slot_hcode     <= desc_data[27];
        slot_bi        <= desc_data[28];
        slot_mv[47:0]  <= desc_data[76:29];
        slot_mv[95:48] <= desc_data[28] ? desc_data[124:77] : 48'd0;
    end

    // -----------------------------------------------------------------------
    // Fill control
    // -----------------------------------------------------------------------

    logic current_error_ended;
    logic ref_to_slot;
    logic org_to_slot;
    logic ref_done_current;
    logic ref_done_slot;
    logic org_done_current;
    logic org_done_slot;

    // A CU's fills start while it waits in the slot, as soon as the CU
    // ahead no longer needs the macros. A stream in error leaves that CU
    // without reads once both of its streams have ended.
    assign current_error_ended = current_ref_done & current_org_done & (current_ref_error | current_org_error);

    assign ref_to_slot = slot_valid & ~slot_ref_started & (~current_valid | reads_over | current_error_ended);
    assign org_to_slot = slot_valid & ~slot_org_started & (~current_valid | org_over | current_error_ended);

    // a fill still open after the move ends on the current CU
    assign ref_done_current = ref_fill_done & current_valid & ~current_ref_done;
    assign ref_done_slot    = ref_fill_done & ~ref_done_current;
    assign org_done_current = org_fill_done & current_valid & ~current_org_done;
    assign org_done_slot    = org_fill_done & ~org_done_current;

    always_ff @(posedge clk) begin
        if (rst) begin
            ref_fill_start <= 1'b0;
            ref_fill_bi    <= 1'b0;
            org_fill_start <= 1'b0;
            org_fill_wcode <= 1'b0;
            org_fill_hcode <= 1'b0;
        end else begin
            ref_fill_start <= ref_to_slot;
            org_fill_start <= org_to_slot;
            if (ref_to_slot) begin
                ref_fill_bi <= slot_bi;
            end
            if (org_to_slot) begin
                org_fill_wcode <= slot_wcode;
                org_fill_hcode <= slot_hcode;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Iteration control
    // -----------------------------------------------------------------------

    logic       fills_done;
    logic       fills_error;
    logic       iteration_final;
    logic       satd_in;
    logic       upd_in;
    logic       first_start;
    logic       next_start;
    logic       start_iteration;
    logic       issue;
    logic [5:0] issue_sb;
    logic       issue_list;
    logic [5:0] sb_last;
    logic       issue_last_list;
    logic       issue_last_sb;
    logic       issue_end;
    logic       issue_final;
    logic       leave;
    logic       move;

    assign fills_done      = (current_ref_done | ref_done_current) & (current_org_done | org_done_current);
    assign fills_error     = current_ref_error | current_org_error | (ref_done_current & ref_fill_error) | (org_done_current & org_fill_error);
    assign iteration_final = (iteration == iteration_last);
    assign satd_in         = satd_seen | satd_valid;
    assign upd_in          = upd_seen | upd_valid;

    // no iteration before a configuration has crossed after reset
    assign first_start     = current_valid & (phase == PHASE_FILL) & fills_done & ~fills_error & cfg_valid;
    assign next_start      = current_valid & (phase == PHASE_WAIT) & (timer == 5'd0) & satd_in & upd_in & ~iteration_final;
    assign start_iteration = first_start | next_start;
    assign issue           = start_iteration | (current_valid & (phase == PHASE_RUN) & (timer == 5'd0));

    assign issue_sb        = start_iteration ? 6'd0 : sb;
    assign issue_list      = start_iteration ? 1'b0 : list;
    assign sb_last         = {cu_wcode & cu_hcode, cu_wcode | cu_hcode, 4'hF};
    assign issue_last_list = issue_list | ~cu_bi;
    assign issue_last_sb   = (issue_sb == sb_last);
    assign issue_end       = issue_last_sb & issue_last_list;

    // a starting iteration is final by the count that applies to it
    always_comb begin
        issue_final = iteration_final;
        if (first_start) begin
            issue_final = (cfg_iterations < 2'd2);
        end
        if (next_start) begin
            issue_final = (iteration + 2'd1 == iteration_last);
        end
    end

    // a result waits for an empty register, which keeps res_ready off the load
    assign leave = current_valid & (phase == PHASE_DONE) & ~res_valid_q;
    assign move  = slot_valid & ~current_valid;

    logic [1:0] phase_next;
    logic       current_valid_next;

    assign current_valid_next = move | (current_valid & ~leave);

    always_comb begin
        phase_next = phase;
        if (issue) begin
            phase_next = issue_end ? PHASE_WAIT : PHASE_RUN;
        end
        if ((current_valid & (phase == PHASE_FILL) & fills_done & fills_error)
            | (current_valid & (phase == PHASE_WAIT) & satd_in & iteration_final)) begin
            phase_next = PHASE_DONE;
        end
        if (leave) begin
            phase_next = PHASE_FILL;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            job_valid <= 1'b0;
            job_tag   <= 11'd0;
        end else begin
            job_valid <= issue;
            if (issue) begin
                job_tag <= {issue_final, issue_last_list, issue_last_sb, (issue_sb == 6'd0), issue_sb, issue_list};
            end
        end
    end

    assign job_mv = job_tag[0] ? cu_mv[95:48] : cu_mv[47:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            current_valid <= 1'b0;
            phase         <= PHASE_FILL;
            reads_over    <= 1'b0;
            org_over      <= 1'b0;
            final_issued  <= 1'b0;
            satd_seen     <= 1'b0;
            upd_seen      <= 1'b0;
            timer         <= 5'd0;
            sb            <= 6'd0;
            list          <= 1'b0;
        end else begin
            if (timer != 5'd0) begin
                timer <= timer - 5'd1;
            end

            if (satd_valid) begin
                satd_seen <= 1'b1;
            end
            if (upd_valid) begin
                upd_seen <= 1'b1;
            end

            if (org_last_read) begin
                org_over <= 1'b1;
            end
            if (final_issued & (timer == 5'd0) & rd_idle) begin
                reads_over <= 1'b1;
            end

            phase <= phase_next;

            if (issue) begin
                timer <= SPACING_END;
                if (issue_end) begin
                    final_issued <= issue_final;
                end
                if (issue_last_list) begin
                    sb   <= issue_sb + 6'd1;
                    list <= 1'b0;
                end else begin
                    sb   <= issue_sb;
                    list <= 1'b1;
                end
                if (start_iteration) begin
                    satd_seen <= 1'b0;
                    upd_seen  <= 1'b0;
                end
            end

            if (leave) begin
                current_valid <= 1'b0;
                reads_over    <= 1'b0;
                org_over      <= 1'b0;
                final_issued  <= 1'b0;
            end
            if (move) begin
                current_valid <= 1'b1;
            end
        end
    end

    // iteration count and threshold, sampled as the first iteration starts
    always_ff @(posedge clk) begin
        if (rst) begin
            iteration      <= 2'd0;
            iteration_last <= 2'd0;
            cu_threshold   <= 16'd0;
        end else if (first_start) begin
            iteration      <= 2'd0;
            iteration_last <= (cfg_iterations == 2'd0) ? 2'd0 : cfg_iterations - 2'd1;
            cu_threshold   <= cfg_threshold;
        end else if (next_start) begin
            iteration <= iteration + 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Slot and fill flags
    // -----------------------------------------------------------------------

    logic slot_ref_started_next;
    logic slot_ref_done_next;
    logic slot_ref_error_next;
    logic slot_org_started_next;
    logic slot_org_done_next;
    logic slot_org_error_next;
    logic slot_valid_next;

    assign slot_ref_started_next = slot_ref_started | ref_to_slot;
    assign slot_ref_done_next    = slot_ref_done | ref_done_slot;
    assign slot_ref_error_next   = slot_ref_error | (ref_done_slot & ref_fill_error);
    assign slot_org_started_next = slot_org_started | org_to_slot;
    assign slot_org_done_next    = slot_org_done | org_done_slot;
    assign slot_org_error_next   = slot_org_error | (org_done_slot & org_fill_error);
    assign slot_valid_next       = accept | (slot_valid & ~move);

    always_ff @(posedge clk) begin
        if (rst) begin
            desc_ready_q      <= 1'b1;
            slot_valid        <= 1'b0;
            slot_ref_started  <= 1'b0;
            slot_ref_done     <= 1'b0;
            slot_ref_error    <= 1'b0;
            slot_org_started  <= 1'b0;
            slot_org_done     <= 1'b0;
            slot_org_error    <= 1'b0;
            current_ref_done  <= 1'b0;
            current_ref_error <= 1'b0;
            current_org_done  <= 1'b0;
            current_org_error <= 1'b0;
        end else begin
            desc_ready_q <= ~slot_valid_next;
            slot_valid   <= slot_valid_next;

            if (move) begin
                current_ref_done  <= slot_ref_done_next;
                current_ref_error <= slot_ref_error_next;
                current_org_done  <= slot_org_done_next;
                current_org_error <= slot_org_error_next;
                slot_ref_started  <= 1'b0;
                slot_ref_done     <= 1'b0;
                slot_ref_error    <= 1'b0;
                slot_org_started  <= 1'b0;
                slot_org_done     <= 1'b0;
                slot_org_error    <= 1'b0;
            end else begin
                slot_ref_started <= slot_ref_started_next;
                slot_ref_done    <= slot_ref_done_next;
                slot_ref_error   <= slot_ref_error_next;
                slot_org_started <= slot_org_started_next;
                slot_org_done    <= slot_org_done_next;
                slot_org_error   <= slot_org_error_next;
                if (leave) begin
                    current_ref_done  <= 1'b0;
                    current_ref_error <= 1'b0;
                    current_org_done  <= 1'b0;
                    current_org_error <= 1'b0;
                end else begin
                    current_ref_done  <= current_ref_done | ref_done_current;
                    current_ref_error <= current_ref_error | (ref_done_current & ref_fill_error);
                    current_org_done  <= current_org_done | org_done_current;
                    current_org_error <= current_org_error | (org_done_current & org_fill_error);
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Current CU data
    // -----------------------------------------------------------------------

    // gate enables, registered one cycle ahead of the loads they open
    always_ff @(posedge clk) begin
        if (rst) begin
            enable_current <= 1'b0;
            enable_best    <= 1'b0;
            enable_result  <= 1'b0;
        end else begin
            enable_current <= (slot_valid_next & ~current_valid_next) | (current_valid_next & (phase_next == PHASE_WAIT));
            enable_best    <= current_valid_next & (phase_next == PHASE_WAIT);
            enable_result  <= current_valid_next & (phase_next == PHASE_DONE);
        end
    end

    always_ff @(posedge clk_current) begin
        if (move) begin
            cu_wcode <= slot_wcode;
            cu_hcode <= slot_hcode;
            cu_bi    <= slot_bi;
            cu_mv    <= slot_mv;
        end else if (next_start) begin
            cu_mv <= upd_mv;
        end
    end

    // -----------------------------------------------------------------------
    // Best iteration
    // -----------------------------------------------------------------------

    // the earlier iteration stays best on a tie
    always_ff @(posedge clk_best) begin
        if (satd_valid && ((iteration == 2'd0) || (satd_value < best_satd))) begin
            best_satd  <= satd_value;
            best_index <= iteration;
            best_mv    <= cu_mv;
        end
    end

    // -----------------------------------------------------------------------
    // Result
    // -----------------------------------------------------------------------

    logic [127:0] result;
    logic         result_error;

    assign result_error = current_ref_error | current_org_error;
    assign result       = result_error
                  ? {2'b00, cu_bi, 1'b1, 2'd0, 2'd0, 24'hFF_FFFF, cu_mv}
                  : {2'b00, cu_bi, 1'b0, best_index, iteration_last + 2'd1, best_satd, best_mv};

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid_q <= 1'b0;
        end else if (leave) begin
            res_valid_q <= 1'b1;
        end else if (res_ready) begin
            res_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_result) begin
        if (rst) begin
            res_data <= 128'd0;
        end else if (leave) begin
            res_data <= result;
        end
    end

    assign res_valid = res_valid_q & ~port_rst;

    // -----------------------------------------------------------------------
    // Status counts
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            cu_count    <= 16'd0;
            error_count <= 8'd0;
        end else if (res_valid_q & res_ready) begin
            cu_count    <= cu_count + 16'd1;
            error_count <= error_count + 8'(res_data[124]);
        end
    end

    assign stat_cu_count    = cu_count;
    assign stat_error_count = error_count;

    // a CU or a result is held
    assign busy = current_valid | slot_valid | res_valid_q;

    // -----------------------------------------------------------------------
    // Assertions
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!ref_done_slot || (slot_valid && slot_ref_started && !slot_ref_done))
                else $error("ame_seq: reference fill done without a fill in progress");
            assert (!org_done_slot || (slot_valid && slot_org_started && !slot_org_done))
                else $error("ame_seq: original fill done without a fill in progress");
        end
    end

    logic unused_desc;

    assign unused_desc = ^{desc_data[127:125], desc_data[25:0]};

endmodule
