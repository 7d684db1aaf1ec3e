// ===========================================================================
// ame_apb.sv : APB registers and clock-domain crossings
// ===========================================================================

module ame_apb (
    input  logic        pclk,
    input  logic        prst,
    input  logic        port_prst,
    input  logic        clk,
    input  logic        core_clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        cfg_valid,
    output logic [1:0]  cfg_iterations,
    output logic [15:0] cfg_threshold,
    input  logic [15:0] stat_cu_count,
    input  logic [7:0]  stat_error_count,
    output logic        crossing_busy
);

    localparam logic [23:0] ID_VALUE         = 24'h414D_45;
    localparam logic [7:0]  REVISION         = 8'h01;
    localparam logic [1:0]  ITERATIONS_RESET = 2'd3;
    localparam logic [15:0] THRESHOLD_RESET  = 16'h0040;

    // -----------------------------------------------------------------------
    // Revision byte
    // -----------------------------------------------------------------------

    logic [7:0] revision;

    ame_revision #(
        .VALUE (REVISION)
    ) u_revision (
        .revision (revision)
    );

    // -----------------------------------------------------------------------
    // Register decode
    // -----------------------------------------------------------------------

    logic       access;
    logic [9:0] index;
    logic       select_ctrl;
    logic       select_threshold;
    logic       select_cu_count;
    logic       select_error_count;
    logic       select_id;
    logic       mapped;
    logic       writable;
    logic       write_ctrl;
    logic       write_threshold;

    assign access             = apb_psel & apb_penable;
    assign index              = apb_paddr[11:2];
    assign select_ctrl        = (index == 10'd0);
    assign select_threshold   = (index == 10'd1);
    assign select_cu_count    = (index == 10'd2);
    assign select_error_count = (index == 10'd3);
    assign select_id          = (index == 10'd4);
    assign mapped             = select_ctrl | select_threshold | select_cu_count | select_error_count | select_id;
    assign writable           = select_ctrl | select_threshold;
    assign write_ctrl         = access & apb_pwrite & select_ctrl;
    assign write_threshold    = access & apb_pwrite & select_threshold;

    // byte lanes and upper write bits are not decoded
    logic unused_bits;

    assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:16]};

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    logic [1:0]  iterations;
    logic [15:0] threshold;
    logic [15:0] cu_count_copy;
    logic [7:0]  error_count_copy;

    always_ff @(posedge pclk) begin
        if (prst) begin
            iterations <= ITERATIONS_RESET;
            threshold  <= THRESHOLD_RESET;
        end else begin
            if (write_ctrl) begin
                iterations <= apb_pwdata[1:0];
            end
            if (write_threshold) begin
                threshold <= apb_pwdata[15:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read data and response
    // -----------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (select_ctrl) begin
            read_value = {30'd0, iterations};
        end
        if (select_threshold) begin
            read_value = {16'd0, threshold};
        end
        if (select_cu_count) begin
            read_value = {16'd0, cu_count_copy};
        end
        if (select_error_count) begin
            read_value = {24'd0, error_count_copy};
        end
        if (select_id) begin
            read_value = {ID_VALUE, revision};
        end
    end

    assign apb_prdata  = (access & ~apb_pwrite) ? read_value : 32'd0;
    assign apb_pslverr = access & (~mapped | (apb_pwrite & ~writable));
    // no wait states, except that an access waits while the reset releases
    assign apb_pready  = ~port_prst;

    // -----------------------------------------------------------------------
    // Configuration crossing to the core
    // -----------------------------------------------------------------------

    // A transfer runs only when a write or either reset asks for one, so an
    // idle block sees no crossing traffic. The core's wanted level asks for
    // the configuration again after a core reset alone.
    logic        config_request;
    logic        config_acknowledge;
    logic        config_acknowledge_seen;
    logic        config_request_seen;
    logic        config_wanted;
    logic        config_wanted_seen;
    logic        config_pending;
    logic        config_send;
    logic        config_arrival;
    logic [1:0]  hold_iterations;
    logic [15:0] hold_threshold;

    ame_sync u_config_acknowledge_sync (
        .clk (pclk),
        .rst (prst),
        .d   (config_acknowledge),
        .q   (config_acknowledge_seen)
    );

    ame_sync u_config_wanted_sync (
        .clk (pclk),
        .rst (prst),
        .d   (config_wanted),
        .q   (config_wanted_seen)
    );

    assign config_send = (config_pending | config_wanted_seen) & (config_acknowledge_seen == config_request);

    always_ff @(posedge pclk) begin
        if (prst) begin
            config_pending  <= 1'b1;
            config_request  <= 1'b0;
            hold_iterations <= ITERATIONS_RESET;
            hold_threshold  <= THRESHOLD_RESET;
        end else begin
            config_pending <= (config_pending & ~config_send) | write_ctrl | write_threshold;
            if (config_send) begin
                config_request  <= ~config_request;
                hold_iterations <= iterations;
                hold_threshold  <= threshold;
            end
        end
    end

    ame_sync u_config_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (config_request),
        .q   (config_request_seen)
    );

    assign config_arrival = (config_request_seen != config_acknowledge);

    always_ff @(posedge clk) begin
        if (rst) begin
            config_acknowledge <= 1'b0;
            config_wanted      <= 1'b1;
            cfg_valid          <= 1'b0;
        end else if (config_arrival) begin
            config_acknowledge <= config_request_seen;
            config_wanted      <= 1'b0;
            cfg_valid          <= 1'b1;
        end
    end

    // the holding register is stable from request to acknowledge
    logic gclk_config;

    ame_clock_gate u_cg_config (
        .clk         (clk),
        .enable      (config_arrival | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_config)
    );

    always_ff @(posedge gclk_config) begin
        if (rst) begin
            cfg_iterations <= ITERATIONS_RESET;
            cfg_threshold  <= THRESHOLD_RESET;
        end else begin
            cfg_iterations <= hold_iterations;
            cfg_threshold  <= hold_threshold;
        end
    end

    // -----------------------------------------------------------------------
    // Status crossing to the APB side
    // -----------------------------------------------------------------------

    // The core sends its counts when they change, after its own reset and
    // when the APB side's wanted level asks for them after an APB reset.
    logic        status_quiet;
    logic [5:0]  status_quiet_count;
    logic        status_request;
    logic        status_acknowledge;
    logic        status_acknowledge_seen;
    logic        status_request_seen;
    logic        status_wanted;
    logic        status_wanted_seen;
    logic        status_due;
    logic        status_changed;
    logic        status_send;
    logic        status_arrival;
    logic [15:0] hold_cu_count;
    logic [7:0]  hold_error_count;

    ame_sync u_status_acknowledge_sync (
        .clk (clk),
        .rst (rst),
        .d   (status_acknowledge),
        .q   (status_acknowledge_seen)
    );

    ame_sync u_status_wanted_sync (
        .clk (clk),
        .rst (rst),
        .d   (status_wanted),
        .q   (status_wanted_seen)
    );

    // A core reset clears the request and the acknowledge synchronizer
    // whatever the APB side holds, and a request from before the reset may
    // still be on its way. Nothing is sent for 63 cycles after the reset,
    // over five pclk periods, by which time the APB side has answered the
    // cleared request and its acknowledge has come back, so the first
    // transfer is a real one. The count runs on the core clock, which the
    // unsent status keeps awake.
    always_ff @(posedge core_clk) begin
        if (rst) begin
            status_quiet_count <= 6'd0;
        end else if (!status_quiet) begin
            status_quiet_count <= status_quiet_count + 6'd1;
        end
    end

    assign status_quiet   = &status_quiet_count;
    assign status_changed = (hold_cu_count != stat_cu_count) | (hold_error_count != stat_error_count);
    assign status_send    = (status_due | status_changed | status_wanted_seen) & status_quiet
                          & (status_acknowledge_seen == status_request);

    always_ff @(posedge clk) begin
        if (rst) begin
            status_request <= 1'b0;
            status_due     <= 1'b1;
        end else if (status_send) begin
            status_request <= ~status_request;
            status_due     <= 1'b0;
        end
    end

    logic gclk_status;

    ame_clock_gate u_cg_status (
        .clk         (clk),
        .enable      (status_send | rst),
        .test_enable (scan_en),
        .gated_clk   (gclk_status)
    );

    always_ff @(posedge gclk_status) begin
        if (rst) begin
            hold_cu_count    <= 16'd0;
            hold_error_count <= 8'd0;
        end else begin
            hold_cu_count    <= stat_cu_count;
            hold_error_count <= stat_error_count;
        end
    end

    ame_sync u_status_request_sync (
        .clk (pclk),
        .rst (prst),
        .d   (status_request),
        .q   (status_request_seen)
    );

    assign status_arrival = (status_request_seen != status_acknowledge);

    always_ff @(posedge pclk) begin
        if (prst) begin
            status_acknowledge <= 1'b0;
            status_wanted      <= 1'b1;
            cu_count_copy      <= 16'd0;
            error_count_copy   <= 8'd0;
        end else if (status_arrival) begin
            status_acknowledge <= status_request_seen;
            status_wanted      <= 1'b0;
            cu_count_copy      <= hold_cu_count;
            error_count_copy   <= hold_error_count;
        end
    end

    // -----------------------------------------------------------------------
    // Core activity
    // -----------------------------------------------------------------------

    // The core stays awake while a transfer is asked for or open on its side.
    assign crossing_busy = config_arrival | config_wanted
                         | status_due | status_changed | status_wanted_seen
                         | (status_acknowledge_seen != status_request);

endmodule
