// ===========================================================================
// ame_top.sv : Meaford-AME affine motion search block
// ===========================================================================

module ame_top #(
    parameter int INTERP_WIDTH = 4
) (
    input  logic         clk,
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         presetn,

    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] desc_data,

    input  logic         ref_valid,
    output logic         ref_ready,
    input  logic [127:0] ref_data,

    input  logic         org_valid,
    output logic         org_ready,
    input  logic [40:0]  org_data,

    output logic         res_valid,
    input  logic         res_ready,
    output logic [127:0] res_data,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    logic rst;
    logic prst;
    logic port_rst;
    logic port_prst;

    ame_reset_sync u_core_reset (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .rst       (rst),
        .port_rst  (port_rst)
    );

    ame_reset_sync u_apb_reset (
        .clk       (pclk),
        .reset_n   (presetn),
        .test_mode (test_mode),
        .rst       (prst),
        .port_rst  (port_prst)
    );

    // -----------------------------------------------------------------------
    // Core sleep gate
    // -----------------------------------------------------------------------

    // Every clk sink behind the ports takes core_clk. The reset synchronizer,
    // the wake logic, the core side of the crossings and the descriptor
    // slot's gate stay on clk.
    logic awake;
    logic core_busy;
    logic seq_busy;
    logic fill_busy;
    logic crossing_busy;
    logic core_clk;

    assign core_busy = seq_busy | fill_busy;

    logic desc_held;

    ame_wake u_wake (
        .clk           (clk),
        .rst           (rst),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .ref_valid     (ref_valid),
        .org_valid     (org_valid),
        .core_busy     (core_busy),
        .crossing_busy (crossing_busy),
        .awake         (awake),
        .desc_held     (desc_held)
    );

    ame_clock_gate u_cg_core (
        .clk         (clk),
        .enable      (awake | rst),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    // chains are stitched after synthesis
    assign scan_out = 16'd0;

    logic unused_scan;

    assign unused_scan = ^scan_in;

    // -----------------------------------------------------------------------
    // Interconnect
    // -----------------------------------------------------------------------

    logic         ref_fill_start;
    logic         ref_fill_bi;
    logic         ref_fill_done;
    logic         ref_fill_error;
    logic         org_fill_start;
    logic         org_fill_wcode;
    logic         org_fill_hcode;
    logic         org_fill_done;
    logic         org_fill_error;
    logic         rd_idle;
    logic         org_last_read;

    logic         job_valid;
    logic [10:0]  job_tag;
    logic [47:0]  job_mv;
    logic         cu_wcode;
    logic         cu_hcode;
    logic         cu_bi;
    logic [95:0]  cu_mv;
    logic [15:0]  cu_threshold;

    logic         vec_valid;
    logic [10:0]  vec_tag;
    logic [6:0]   vec_ix;
    logic [5:0]   vec_iy;
    logic [3:0]   vec_fx;
    logic [3:0]   vec_fy;

    logic         row_valid;
    logic [10:0]  row_tag;
    logic [3:0]   row_idx;
    logic [89:0]  row_s;
    logic [3:0]   row_fx;
    logic [3:0]   row_fy;
    logic         row_pass;

    logic         pv_valid;
    logic [10:0]  pv_tag;
    logic [1:0]   pv_row;
    logic [63:0]  pv_pred;
    logic [9:0]   pv_left;
    logic [9:0]   pv_right;
    logic [39:0]  pv_ring;

    logic         org_rd_en;
    logic [7:0]   org_rd_addr;
    logic [39:0]  org_rd_data;

    logic         rec_we;
    logic         rec_side;
    logic         rec_we_a;
    logic         rec_we_b;
    logic [7:0]   rec_addr;
    logic [255:0] rec_wdata;
    logic         rec_sb_done;
    logic [10:0]  rec_sb_tag;
    logic         rec_re;
    logic         rec_rside;
    logic         rec_re_a;
    logic         rec_re_b;
    logic [7:0]   rec_raddr;
    logic [255:0] rec_rdata;

    logic         rr_valid;
    logic [10:0]  rr_tag;
    logic [1:0]   rr_row;
    logic [43:0]  rr_res;

    logic         acc_valid;
    logic [319:0] acc_c;
    logic [319:0] acc_e;
    logic         upd_valid;
    logic [95:0]  upd_mv;
    logic         satd_valid;
    logic [23:0]  satd_value;

    logic         core_ref_ready;
    logic         core_org_ready;

    logic         cfg_valid;
    logic [1:0]   cfg_iterations;
    logic [15:0]  cfg_threshold;
    logic [15:0]  stat_cu_count;
    logic [7:0]   stat_error_count;

    // -----------------------------------------------------------------------
    // Sequencer and registers
    // -----------------------------------------------------------------------

    ame_seq #(
        .INTERP_WIDTH (INTERP_WIDTH)
    ) u_seq (
        .clk              (core_clk),
        .free_clk         (clk),
        .rst              (rst),
        .port_rst         (port_rst),
        .scan_en          (scan_en),
        .desc_valid       (desc_valid),
        .desc_ready       (desc_ready),
        .desc_data        (desc_data),
        .desc_replay      (desc_held),
        .ref_fill_start   (ref_fill_start),
        .ref_fill_bi      (ref_fill_bi),
        .ref_fill_done    (ref_fill_done),
        .ref_fill_error   (ref_fill_error),
        .org_fill_start   (org_fill_start),
        .org_fill_wcode   (org_fill_wcode),
        .org_fill_hcode   (org_fill_hcode),
        .org_fill_done    (org_fill_done),
        .org_fill_error   (org_fill_error),
        .rd_idle          (rd_idle),
        .org_last_read    (org_last_read),
        .job_valid        (job_valid),
        .job_tag          (job_tag),
        .job_mv           (job_mv),
        .cu_wcode         (cu_wcode),
        .cu_hcode         (cu_hcode),
        .cu_bi            (cu_bi),
        .cu_mv            (cu_mv),
        .cu_threshold     (cu_threshold),
        .satd_valid       (satd_valid),
        .satd_value       (satd_value),
        .upd_valid        (upd_valid),
        .upd_mv           (upd_mv),
        .cfg_valid        (cfg_valid),
        .cfg_iterations   (cfg_iterations),
        .cfg_threshold    (cfg_threshold),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .stat_cu_count    (stat_cu_count),
        .stat_error_count (stat_error_count),
        .busy             (seq_busy)
    );

    // The fill ports take no word while the core clock is stopped. The
    // descriptor port keeps its ready, and u_wake holds what it takes.
    assign ref_ready  = core_ref_ready & awake;
    assign org_ready  = core_org_ready & awake;

    ame_apb u_apb (
        .pclk             (pclk),
        .prst             (prst),
        .port_prst        (port_prst),
        .clk              (clk),
        .core_clk         (core_clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .cfg_valid        (cfg_valid),
        .cfg_iterations   (cfg_iterations),
        .cfg_threshold    (cfg_threshold),
        .stat_cu_count    (stat_cu_count),
        .stat_error_count (stat_error_count),
        .crossing_busy    (crossing_busy)
    );

    // -----------------------------------------------------------------------
    // Front end
    // -----------------------------------------------------------------------

    ame_sbvec u_sbvec (
        .clk       (core_clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .job_valid (job_valid),
        .job_tag   (job_tag),
        .job_mv    (job_mv),
        .cu_wcode  (cu_wcode),
        .cu_hcode  (cu_hcode),
        .vec_valid (vec_valid),
        .vec_tag   (vec_tag),
        .vec_ix    (vec_ix),
        .vec_iy    (vec_iy),
        .vec_fx    (vec_fx),
        .vec_fy    (vec_fy)
    );

    logic         ref_0_e_ce;
    logic         ref_0_e_we;
    logic [7:0]   ref_0_e_addr;
    logic [127:0] ref_0_e_wdata;
    logic [127:0] ref_0_e_rdata;
    logic         ref_0_o_ce;
    logic         ref_0_o_we;
    logic [7:0]   ref_0_o_addr;
    logic [127:0] ref_0_o_wdata;
    logic [127:0] ref_0_o_rdata;
    logic         ref_1_e_ce;
    logic         ref_1_e_we;
    logic [7:0]   ref_1_e_addr;
    logic [127:0] ref_1_e_wdata;
    logic [127:0] ref_1_e_rdata;
    logic         ref_1_o_ce;
    logic         ref_1_o_we;
    logic [7:0]   ref_1_o_addr;
    logic [127:0] ref_1_o_wdata;
    logic [127:0] ref_1_o_rdata;
    logic         org_ce;
    logic         org_we;
    logic [7:0]   org_addr;
    logic [63:0]  org_wdata;
    logic [63:0]  org_rdata;

    ame_fetch #(
        .INTERP_WIDTH (INTERP_WIDTH)
    ) u_fetch (
        .clk            (core_clk),
        .rst            (rst),
        .port_rst       (port_rst),
        .scan_en        (scan_en),
        .ref_fill_start (ref_fill_start),
        .ref_fill_bi    (ref_fill_bi),
        .ref_valid      (ref_valid),
        .ref_data       (ref_data),
        .ref_ready      (core_ref_ready),
        .ref_fill_done  (ref_fill_done),
        .ref_fill_error (ref_fill_error),
        .org_fill_start (org_fill_start),
        .org_fill_wcode (org_fill_wcode),
        .org_fill_hcode (org_fill_hcode),
        .org_valid      (org_valid),
        .org_data       (org_data),
        .org_ready      (core_org_ready),
        .org_fill_done  (org_fill_done),
        .org_fill_error (org_fill_error),
        .vec_valid      (vec_valid),
        .vec_tag        (vec_tag),
        .vec_ix         (vec_ix),
        .vec_iy         (vec_iy),
        .vec_fx         (vec_fx),
        .vec_fy         (vec_fy),
        .row_valid      (row_valid),
        .row_tag        (row_tag),
        .row_idx        (row_idx),
        .row_s          (row_s),
        .row_fx         (row_fx),
        .row_fy         (row_fy),
        .row_pass       (row_pass),
        .rd_idle        (rd_idle),
        .org_rd_en      (org_rd_en),
        .org_rd_addr    (org_rd_addr),
        .org_rd_data    (org_rd_data),
        .ref_0_e_ce     (ref_0_e_ce),
        .ref_0_e_we     (ref_0_e_we),
        .ref_0_e_addr   (ref_0_e_addr),
        .ref_0_e_wdata  (ref_0_e_wdata),
        .ref_0_e_rdata  (ref_0_e_rdata),
        .ref_0_o_ce     (ref_0_o_ce),
        .ref_0_o_we     (ref_0_o_we),
        .ref_0_o_addr   (ref_0_o_addr),
        .ref_0_o_wdata  (ref_0_o_wdata),
        .ref_0_o_rdata  (ref_0_o_rdata),
        .ref_1_e_ce     (ref_1_e_ce),
        .ref_1_e_we     (ref_1_e_we),
        .ref_1_e_addr   (ref_1_e_addr),
        .ref_1_e_wdata  (ref_1_e_wdata),
        .ref_1_e_rdata  (ref_1_e_rdata),
        .ref_1_o_ce     (ref_1_o_ce),
        .ref_1_o_we     (ref_1_o_we),
        .ref_1_o_addr   (ref_1_o_addr),
        .ref_1_o_wdata  (ref_1_o_wdata),
        .ref_1_o_rdata  (ref_1_o_rdata),
        .org_ce         (org_ce),
        .org_we         (org_we),
        .org_addr       (org_addr),
        .org_wdata      (org_wdata),
        .org_rdata      (org_rdata),
        .fill_busy      (fill_busy)
    );

    ame_interp #(
        .INTERP_WIDTH (INTERP_WIDTH)
    ) u_interp (
        .clk       (core_clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .row_valid (row_valid),
        .row_tag   (row_tag),
        .row_idx   (row_idx),
        .row_s     (row_s),
        .row_fx    (row_fx),
        .row_fy    (row_fy),
        .row_pass  (row_pass),
        .pv_valid  (pv_valid),
        .pv_tag    (pv_tag),
        .pv_row    (pv_row),
        .pv_pred   (pv_pred),
        .pv_left   (pv_left),
        .pv_right  (pv_right),
        .pv_ring   (pv_ring)
    );

    ame_bipred u_bipred (
        .clk           (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .cu_bi         (cu_bi),
        .pv_valid      (pv_valid),
        .pv_tag        (pv_tag),
        .pv_row        (pv_row),
        .pv_pred       (pv_pred),
        .pv_left       (pv_left),
        .pv_right      (pv_right),
        .pv_ring       (pv_ring),
        .org_rd_en     (org_rd_en),
        .org_rd_addr   (org_rd_addr),
        .org_rd_data   (org_rd_data),
        .org_last_read (org_last_read),
        .rec_we        (rec_we),
        .rec_side      (rec_side),
        .rec_we_a      (rec_we_a),
        .rec_we_b      (rec_we_b),
        .rec_addr      (rec_addr),
        .rec_wdata     (rec_wdata),
        .rec_sb_done   (rec_sb_done),
        .rec_sb_tag    (rec_sb_tag),
        .rr_valid      (rr_valid),
        .rr_tag        (rr_tag),
        .rr_row        (rr_row),
        .rr_res        (rr_res)
    );

    // -----------------------------------------------------------------------
    // Back end
    // -----------------------------------------------------------------------

    ame_corr u_corr (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .rec_sb_done (rec_sb_done),
        .rec_sb_tag  (rec_sb_tag),
        .cu_bi       (cu_bi),
        .cu_wcode    (cu_wcode),
        .cu_hcode    (cu_hcode),
        .rec_re      (rec_re),
        .rec_rside   (rec_rside),
        .rec_re_a    (rec_re_a),
        .rec_re_b    (rec_re_b),
        .rec_raddr   (rec_raddr),
        .rec_rdata   (rec_rdata),
        .acc_valid   (acc_valid),
        .acc_c       (acc_c),
        .acc_e       (acc_e)
    );

    ame_update u_update (
        .clk           (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .acc_valid     (acc_valid),
        .acc_c         (acc_c),
        .acc_e         (acc_e),
        .cu_bi         (cu_bi),
        .cu_wcode      (cu_wcode),
        .cu_hcode      (cu_hcode),
        .cfg_threshold (cu_threshold),
        .cu_mv         (cu_mv),
        .upd_valid     (upd_valid),
        .upd_mv        (upd_mv)
    );

    ame_satd u_satd (
        .clk        (core_clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .rr_valid   (rr_valid),
        .rr_tag     (rr_tag),
        .rr_row     (rr_row),
        .rr_res     (rr_res),
        .satd_valid (satd_valid),
        .satd_value (satd_value)
    );

    // -----------------------------------------------------------------------
    // Fill macros
    // -----------------------------------------------------------------------

    ame_sram_256x128 u_ref_l0_even (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (ref_0_e_ce),
        .we          (ref_0_e_we),
        .addr        (ref_0_e_addr),
        .wdata       (ref_0_e_wdata),
        .rdata       (ref_0_e_rdata)
    );

    ame_sram_256x128 u_ref_l0_odd (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (ref_0_o_ce),
        .we          (ref_0_o_we),
        .addr        (ref_0_o_addr),
        .wdata       (ref_0_o_wdata),
        .rdata       (ref_0_o_rdata)
    );

    ame_sram_256x128 u_ref_l1_even (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (ref_1_e_ce),
        .we          (ref_1_e_we),
        .addr        (ref_1_e_addr),
        .wdata       (ref_1_e_wdata),
        .rdata       (ref_1_e_rdata)
    );

    ame_sram_256x128 u_ref_l1_odd (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (ref_1_o_ce),
        .we          (ref_1_o_we),
        .addr        (ref_1_o_addr),
        .wdata       (ref_1_o_wdata),
        .rdata       (ref_1_o_rdata)
    );

    ame_sram_256x64 u_org (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (org_ce),
        .we          (org_we),
        .addr        (org_addr),
        .wdata       (org_wdata),
        .rdata       (org_rdata)
    );

    // -----------------------------------------------------------------------
    // Record store
    // -----------------------------------------------------------------------

    // side a holds even subblocks, side b odd ones
    logic         write_a;
    logic         write_b;
    logic         read_a;
    logic         read_b;
    logic [7:0]   addr_a;
    logic [7:0]   addr_b;
    logic         read_side_q;

    assign write_a = rec_we & ~rec_side;
    assign write_b = rec_we & rec_side;
    assign read_a  = rec_re & ~rec_rside;
    assign read_b  = rec_re & rec_rside;
    assign addr_a  = write_a ? rec_addr : rec_raddr;
    assign addr_b  = write_b ? rec_addr : rec_raddr;

`ifdef AME_WIDE_RECORD

    // one 256x256 macro per side
    logic [255:0] rdata_a;
    logic [255:0] rdata_b;

    ame_sram_256x256 u_rec_a (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (rec_we_a | rec_re_a),
        .we          (write_a),
        .addr        (addr_a),
        .wdata       (rec_wdata),
        .rdata       (rdata_a)
    );

    ame_sram_256x256 u_rec_b (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (rec_we_b | rec_re_b),
        .we          (write_b),
        .addr        (addr_b),
        .wdata       (rec_wdata),
        .rdata       (rdata_b)
    );

    assign rec_rdata = read_side_q ? rdata_b : rdata_a;

`else

    // a pair of 256x128 macros per side, lo holding bits 127:0
    logic [127:0] rdata_a_lo;
    logic [127:0] rdata_a_hi;
    logic [127:0] rdata_b_lo;
    logic [127:0] rdata_b_hi;

    ame_sram_256x128 u_rec_a_lo (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (rec_we_a | rec_re_a),
        .we          (write_a),
        .addr        (addr_a),
        .wdata       (rec_wdata[127:0]),
        .rdata       (rdata_a_lo)
    );

    ame_sram_256x128 u_rec_a_hi (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (rec_we_a | rec_re_a),
        .we          (write_a),
        .addr        (addr_a),
        .wdata       (rec_wdata[255:128]),
        .rdata       (rdata_a_hi)
    );

    ame_sram_256x128 u_rec_b_lo (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (rec_we_b | rec_re_b),
        .we          (write_b),
        .addr        (addr_b),
        .wdata       (rec_wdata[127:0]),
        .rdata       (rdata_b_lo)
    );

    ame_sram_256x128 u_rec_b_hi (
        .clk         (core_clk),
        .test_enable (scan_en),
        .ce          (rec_we_b | rec_re_b),
        .we          (write_b),
        .addr        (addr_b),
        .wdata       (rec_wdata[255:128]),
        .rdata       (rdata_b_hi)
    );

    assign rec_rdata = read_side_q ? {rdata_b_hi, rdata_b_lo} : {rdata_a_hi, rdata_a_lo};

`endif

    always_ff @(posedge core_clk) begin
        read_side_q <= rec_rside;
    end

    // -----------------------------------------------------------------------
    // Assertions
    // -----------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!rst) begin
            assert (!(write_a && read_a) && !(write_b && read_b))
                else $error("ame_top: a record side is read and written in one cycle");
            assert (((rec_we_a | rec_re_a) == (write_a | read_a)) && ((rec_we_b | rec_re_b) == (write_b | read_b)))
                else $error("ame_top: a record side's registered enable differs from its access");
        end
    end

    // The core never sleeps with a macro enabled, since the macro's gate
    // sits behind the core gate.
    logic macro_enabled;

    assign macro_enabled = ref_0_e_ce | ref_0_o_ce | ref_1_e_ce | ref_1_o_ce | org_ce
                         | rec_we_a | rec_we_b | rec_re_a | rec_re_b;

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (awake || !macro_enabled)
                else $error("ame_top: a macro is enabled while the core sleeps");
        end
    end

    // The last accumulate of an iteration comes two cycles ahead of
    // acc_valid, and the next iteration's first reference read must
    // follow it within 40 cycles. The count starts at acc_valid.
    logic       reference_read;
    logic       gap_open;
    logic [5:0] gap_cycles;

    assign reference_read = (ref_0_e_ce & ~ref_0_e_we) | (ref_0_o_ce & ~ref_0_o_we)
                          | (ref_1_e_ce & ~ref_1_e_we) | (ref_1_o_ce & ~ref_1_o_we);

    always_ff @(posedge core_clk) begin
        if (rst) begin
            gap_open   <= 1'b0;
            gap_cycles <= 6'd0;
        end else if (acc_valid) begin
            gap_open   <= 1'b1;
            gap_cycles <= 6'd3;
        end else begin
            gap_open   <= gap_open & ~reference_read;
            gap_cycles <= gap_cycles + 6'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!rst) begin
            assert (!(gap_open && (gap_cycles > 6'd40)))
                else $error("ame_top: no reference read within 40 cycles of the last accumulate");
        end
    end

endmodule
