// ===========================================================================
// ame_reset_x_tb.sv : four-state check of control outputs after reset
// ===========================================================================
// Control outputs are desc_ready, ref_ready, org_ready and res_valid on clk,
// and apb_pready, apb_pslverr and apb_prdata on pclk. The testbench never
// reads, so apb_prdata must be 0 and known throughout. Three instances start
// from all-X: both resets together and then each alone, the core reset alone
// with presetn never asserted, and the APB reset alone with rst_n never
// asserted. A reset alone is held to the control outputs of its own domain,
// since the other domain is never reset.

`timescale 1ns/1ps

module ame_reset_x_case #(
    parameter int SEQUENCE = 0
) (
    input  logic clk,
    input  logic pclk,
    output int   errors,
    output logic done
);

    localparam int BOTH       = 0;
    localparam int CORE_ALONE = 1;
    localparam int APB_ALONE  = 2;

    localparam bit JUDGE_CORE = (SEQUENCE != APB_ALONE);
    localparam bit JUDGE_APB  = (SEQUENCE != CORE_ALONE);

    // resets from time zero, each as its sequence needs
    logic rst_n   = (SEQUENCE == APB_ALONE);
    logic presetn = (SEQUENCE == CORE_ALONE);

    // inputs held idle, data left unknown
    logic [127:0] desc_data;
    logic [127:0] ref_data;
    logic [40:0]  org_data;
    logic [31:0]  apb_pwdata;
    logic [11:0]  apb_paddr;
    logic         res_ready = 1'b0;

    logic         desc_ready;
    logic         ref_ready;
    logic         org_ready;
    logic         res_valid;
    logic [127:0] res_data;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [15:0]  scan_out;

    ame_top dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .presetn     (presetn),
        .desc_valid  (1'b0),
        .desc_ready  (desc_ready),
        .desc_data   (desc_data),
        .ref_valid   (1'b0),
        .ref_ready   (ref_ready),
        .ref_data    (ref_data),
        .org_valid   (1'b0),
        .org_ready   (org_ready),
        .org_data    (org_data),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (16'h0000),
        .scan_out    (scan_out)
    );

    // -----------------------------------------------------------------------
    // Sampling
    // -----------------------------------------------------------------------

    localparam string NAME = (SEQUENCE == BOTH)       ? "both resets"
                           : (SEQUENCE == CORE_ALONE) ? "core reset alone"
                           :                            "APB reset alone";

    task automatic watch(input int cycles, input string phase);
        string seen;
        repeat (cycles) begin
            @(negedge clk);
            if ((JUDGE_CORE && $isunknown({desc_ready, ref_ready, org_ready, res_valid}))
                || (JUDGE_APB && $isunknown({apb_pready, apb_pslverr, apb_prdata}))) begin
                seen = "";
                if (JUDGE_CORE)
                    seen = $sformatf("desc_ready %b ref_ready %b org_ready %b res_valid %b ",
                                     desc_ready, ref_ready, org_ready, res_valid);
                if (JUDGE_APB)
                    seen = {seen, $sformatf("apb_pready %b apb_pslverr %b apb_prdata %h",
                                            apb_pready, apb_pslverr, apb_prdata)};
                if (errors < 10)
                    $display("RESET_X: %s, %s at %0.3f ns: %s", NAME, phase, $realtime, seen);
                errors++;
            end
        end
    endtask

    // Release the reset under test, then keep res_ready low for a while, so
    // that a result register without reset cannot be cleared by a ready from
    // outside.
    task automatic release_and_watch();
        if (SEQUENCE != APB_ALONE)
            rst_n = 1'b1;
        if (SEQUENCE != CORE_ALONE)
            presetn = 1'b1;
        watch(100, "after the reset, res_ready low");
        res_ready = 1'b1;
        watch(100, "after the reset, res_ready high");
        if (JUDGE_CORE && $isunknown(res_data)) begin
            $display("RESET_X: %s, res_data unknown after the reset", NAME);
            errors++;
        end
    endtask

    // -----------------------------------------------------------------------
    // Sequences
    // -----------------------------------------------------------------------

    initial begin
        errors = 0;
        done = 1'b0;
        desc_data = 'x;
        ref_data = 'x;
        org_data = 'x;
        apb_paddr = 'x;
        apb_pwdata = 'x;

        // The core instance in APB_ALONE never leaves its unknown state, so
        // its assertions are off. Its outputs are not judged.
        if (SEQUENCE == APB_ALONE)
            $assertoff(0, dut);

        repeat (4) @(posedge pclk);
        watch(8, "reset asserted");
        release_and_watch();

        if (SEQUENCE == BOTH) begin
            // The block has slept for well over 100 cycles by now, so the
            // core reset must open the core gate by itself.
            rst_n = 1'b0;
            watch(8, "core reset asserted during sleep");
            rst_n = 1'b1;
            watch(100, "after the core reset");

            @(negedge pclk);
            presetn = 1'b0;
            repeat (2) @(negedge pclk);
            watch(2, "APB reset asserted during sleep");
            presetn = 1'b1;
            watch(100, "after the APB reset");
        end
        done = 1'b1;
    end

endmodule


module ame_reset_x_tb;

    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #0.4445 clk = ~clk;
    always #5.0 pclk = ~pclk;

    int   errors [3];
    logic done [3];

    ame_reset_x_case #(.SEQUENCE(0)) u_both (.clk(clk), .pclk(pclk), .errors(errors[0]), .done(done[0]));
    ame_reset_x_case #(.SEQUENCE(1)) u_core (.clk(clk), .pclk(pclk), .errors(errors[1]), .done(done[1]));
    ame_reset_x_case #(.SEQUENCE(2)) u_apb  (.clk(clk), .pclk(pclk), .errors(errors[2]), .done(done[2]));

    initial begin
        wait (done[0] && done[1] && done[2]);
        if (errors.sum() == 0) begin
            $display("RESET_X PASS");
        end else begin
            $display("RESET_X FAIL: %0d unknown samples (both resets %0d, core reset alone %0d, APB reset alone %0d)",
                     errors.sum(), errors[0], errors[1], errors[2]);
            $error("control outputs unknown after reset");
        end
        $finish;
    end

endmodule
