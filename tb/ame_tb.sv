// ===========================================================================
// ame_tb.sv : Meaford-AME self-checking top-level testbench
// ===========================================================================

`timescale 1ns / 1ps

module ame_tb;

  // ------------------------------------------------------------------ sizes
  localparam int MAX_CUS    = 64;
  localparam int MAX_REF    = 32768;
  localparam int MAX_ORG    = 8192;
  localparam int MAX_EVENTS = 256;

  // ------------------------------------------------------------------ registers
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h004;
  localparam logic [11:0] ADDR_CU_COUNT    = 12'h008;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ID          = 12'h010;
  localparam logic [31:0] ID_VALUE         = 32'h414D_4501;
  localparam logic [31:0] CFG_DEFAULT      = 32'h0003_0040;

  // ------------------------------------------------------------------ timing
  localparam real PCLK_HALF_NS     = 5.0;
  localparam real PCLK_PHASE_NS    = 3.217;
  localparam int  CROSSING_PCLK    = 40;
  localparam int  RESET_TAKE_EDGES = 6;
  localparam int  STALL_CYCLES     = 30000;
  localparam int  ERROR_LIMIT      = 10;

  // The status copies may trail the result port by one full handshake round
  // trip plus one crossing (about six pclk and three clk cycles). Reads are
  // checked against every count seen in this window, with some margin.
  localparam real STATUS_LAG_NS = 100.0;

  // ------------------------------------------------------------------ ports
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         ref_valid;
  logic         ref_ready;
  logic [127:0] ref_data;
  logic         org_valid;
  logic         org_ready;
  logic [40:0]  org_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ame_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .org_valid   (org_valid),
    .org_ready   (org_ready),
    .org_data    (org_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------ run state
  string   test_name;
  string   case_dir;
  bit      verbose;
  real     period_ns;
  longint  cycle;
  int      errors;
  bit      run_over;
  longint  watchdog_cycles;
  longint  last_progress;

  // ------------------------------------------------------------------ vectors
  logic [31:0]  count_mem [0:2];
  logic [127:0] desc_mem  [0:MAX_CUS-1];
  logic [31:0]  cfg_mem   [0:MAX_CUS-1];
  logic [127:0] ref_mem   [0:MAX_REF-1];
  logic [43:0]  org_mem   [0:MAX_ORG-1];
  logic [63:0]  offs_mem  [0:MAX_CUS-1];
  logic [127:0] res_mem   [0:MAX_CUS-1];

  int cu_total;
  int ref_total;
  int org_total;
  int ref_start [0:MAX_CUS];
  int org_start [0:MAX_CUS];

  // ------------------------------------------------------------------ messages
  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (run_over)
      return;
    errors++;
    $display("ERROR at %s: %s", now_ns(), message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void fail_now(input string message);
    if (run_over)
      return;
    errors++;
    $display("ERROR at %s: %s", now_ns(), message);
    finish_run();
  endfunction

  function automatic void note(input string message);
    if (verbose && !run_over)
      $display("%s: %s", now_ns(), message);
  endfunction

  // ------------------------------------------------------------------ descriptor fields
  function automatic int cu_width(input int cu);
    return desc_mem[cu][26] ? 32 : 16;
  endfunction

  function automatic int cu_height(input int cu);
    return desc_mem[cu][27] ? 32 : 16;
  endfunction

  function automatic bit cu_bi(input int cu);
    return desc_mem[cu][28];
  endfunction

  function automatic int cu_iterations(input int cu);
    int count;
    count = int'(cfg_mem[cu][17:16]);
    return (count == 0) ? 1 : count;
  endfunction

  // Cycles a CU spends iterating at the planned rate
  function automatic int iteration_estimate(input int cu);
    int subblocks;
    subblocks = cu_width(cu) * cu_height(cu) / 16;
    return cu_iterations(cu) * subblocks * (cu_bi(cu) ? 18 : 9) + (cu_iterations(cu) - 1) * 57;
  endfunction

  // ------------------------------------------------------------------ result fields
  function automatic string result_text(input logic [127:0] value);
    return $sformatf("l0 (%0d,%0d)(%0d,%0d) l1 (%0d,%0d)(%0d,%0d) satd %0d iterations %0d best %0d error %0d bi %0d",
                     $signed(value[11:0]), $signed(value[23:12]), $signed(value[35:24]), $signed(value[47:36]),
                     $signed(value[59:48]), $signed(value[71:60]), $signed(value[83:72]), $signed(value[95:84]),
                     value[119:96], value[121:120], value[123:122], value[124], value[125]);
  endfunction

  function automatic string result_mismatch(input logic [127:0] want, input logic [127:0] got);
    string text;
    string names [14];
    int    low   [14];
    int    high  [14];
    names = '{"list 0 mv0x", "list 0 mv0y", "list 0 mv1x", "list 0 mv1y",
              "list 1 mv0x", "list 1 mv0y", "list 1 mv1x", "list 1 mv1y",
              "satd", "iterations", "best index", "error", "bi", "bits 127:126"};
    low   = '{0, 12, 24, 36, 48, 60, 72, 84, 96, 120, 122, 124, 125, 126};
    high  = '{11, 23, 35, 47, 59, 71, 83, 95, 119, 121, 123, 124, 125, 127};
    text  = "";
    for (int f = 0; f < 14; f++) begin
      logic [127:0] mask;
      mask = ((128'd1 << (high[f] - low[f] + 1)) - 128'd1) << low[f];
      if (((want ^ got) & mask) != '0 || $isunknown(got & mask))
        text = {text, $sformatf(" %s: expected 0x%0h, got 0x%0h;", names[f],
                                (want & mask) >> low[f], (got & mask) >> low[f])};
    end
    return text;
  endfunction

  // ------------------------------------------------------------------ random numbers
  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ------------------------------------------------------------------ vector loading
  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string dir;
    string names [7];
    names = '{"count", "desc", "cfg", "ref", "org", "offs", "res"};
    dir   = {case_dir, "/", test_name};
    foreach (names[n])
      if (!file_readable({dir, "/", names[n], ".hex"})) begin
        fail_now($sformatf("cannot read %s/%s.hex", dir, names[n]));
        return;
      end

    $readmemh({dir, "/count.hex"}, count_mem);
    $readmemh({dir, "/desc.hex"}, desc_mem);
    $readmemh({dir, "/cfg.hex"}, cfg_mem);
    $readmemh({dir, "/ref.hex"}, ref_mem);
    $readmemh({dir, "/org.hex"}, org_mem);
    $readmemh({dir, "/offs.hex"}, offs_mem);
    $readmemh({dir, "/res.hex"}, res_mem);

    cu_total  = int'(count_mem[0]);
    ref_total = int'(count_mem[1]);
    org_total = int'(count_mem[2]);
    if (cu_total < 1 || cu_total > MAX_CUS || ref_total > MAX_REF || org_total > MAX_ORG) begin
      fail_now($sformatf("%s/count.hex out of range: %0d CUs, %0d reference and %0d original words",
                         dir, cu_total, ref_total, org_total));
      return;
    end

    for (int cu = 0; cu < cu_total; cu++) begin
      ref_start[cu] = int'(offs_mem[cu][63:32]);
      org_start[cu] = int'(offs_mem[cu][31:0]);
    end
    ref_start[cu_total] = ref_total;
    org_start[cu_total] = org_total;
    for (int cu = 0; cu < cu_total; cu++)
      if (ref_start[cu] >= ref_start[cu + 1] || org_start[cu] >= org_start[cu + 1]) begin
        fail_now($sformatf("%s/offs.hex: CU %0d has no words", dir, cu));
        return;
      end
  endtask

  // ------------------------------------------------------------------ clocks
  initial begin : core_clock
    int  period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    #(low_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  // pclk_hold stops the APB clock low at the end of its current cycle
  bit pclk_hold;

  initial begin : apb_clock
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      if (pclk_hold)
        wait (!pclk_hold);
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // Counted on the falling edge so that every rising-edge process reads
  // the same value.
  always @(negedge clk)
    cycle <= cycle + 1;

  longint pclk_cycle;
  always @(negedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // ------------------------------------------------------------------ streaming ports
  // Inputs change on the falling edge of clk and transfers are sampled on
  // the rising edge. Verilator applies a timed process's non-blocking write
  // before the clocked logic of the same edge, so nothing is driven at a
  // rising edge.

  // ------------------------------------------------------------------ descriptors
  int      desc_next;
  int      desc_until;
  int      desc_interval;
  int      desc_gap_max;
  bit      desc_fire;
  longint  desc_earliest;
  longint  offer_cycle [0:MAX_CUS-1];
  longint  taken_cycle [0:MAX_CUS-1];
  realtime offer_time  [0:MAX_CUS-1];
  int      expect_q    [$];
  logic [31:0] cfg_now;
  int unsigned desc_random;

  always @(posedge clk) begin : desc_monitor
    if (rst_n && !run_over && desc_valid === 1'b1 && desc_ready === 1'b1) begin
      desc_fire = 1'b1;
      taken_cycle[desc_next] = cycle;
      expect_q.push_back(desc_next);
      last_progress = cycle;
      note($sformatf("descriptor %0d taken", desc_next));
      desc_earliest = cycle;
      if (desc_interval > 0)
        desc_earliest = offer_cycle[desc_next] + desc_interval;
      if (desc_gap_max > 0) begin
        desc_random   = xorshift(desc_random);
        desc_earliest = cycle + longint'(desc_random % desc_gap_max);
      end
      desc_next++;
    end
  end

  always @(negedge clk) begin : desc_driver
    if (!rst_n) begin
      desc_valid = 1'b0;
      desc_fire  = 1'b0;
    end else if (!run_over && (desc_valid !== 1'b1 || desc_fire)) begin
      desc_fire = 1'b0;
      if (desc_next < desc_until && cycle >= desc_earliest && cfg_mem[desc_next] == cfg_now) begin
        desc_valid             = 1'b1;
        desc_data              = desc_mem[desc_next];
        offer_cycle[desc_next] = cycle;
        offer_time[desc_next]  = $realtime;
      end else begin
        desc_valid = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ fills
  int ref_cu;
  int ref_pos;
  int org_cu;
  int org_pos;
  int ref_count [0:MAX_CUS-1];
  int org_count [0:MAX_CUS-1];
  bit ref_fire;
  bit org_fire;
  bit fill_gaps;
  int unsigned ref_random;
  int unsigned org_random;

  function automatic bit fills_done(input int cu);
    return ref_pos >= ref_start[cu + 1] && org_pos >= org_start[cu + 1];
  endfunction

  function automatic bit descriptor_before(input int cu);
    return taken_cycle[cu] >= 0 && taken_cycle[cu] < cycle;
  endfunction

  always @(posedge clk) begin : ref_monitor
    if (rst_n && !run_over && ref_valid === 1'b1 && ref_ready === 1'b1) begin
      ref_fire = 1'b1;
      if (!descriptor_before(ref_cu))
        fail($sformatf("reference word %0d of CU %0d taken before its descriptor",
                       ref_pos - ref_start[ref_cu], ref_cu));
      ref_count[ref_cu]++;
      ref_pos++;
      last_progress = cycle;
      while (ref_cu < cu_total && ref_pos >= ref_start[ref_cu + 1])
        ref_cu++;
    end
  end

  always @(negedge clk) begin : ref_driver
    if (!rst_n) begin
      ref_valid = 1'b0;
      ref_fire  = 1'b0;
    end else if (!run_over && (ref_valid !== 1'b1 || ref_fire)) begin
      ref_fire   = 1'b0;
      ref_random = xorshift(ref_random);
      if (ref_cu < desc_until && ref_pos < ref_total && !(fill_gaps && ref_random % 5 == 0)) begin
        ref_valid = 1'b1;
        ref_data  = ref_mem[ref_pos];
      end else begin
        ref_valid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin : org_monitor
    if (rst_n && !run_over && org_valid === 1'b1 && org_ready === 1'b1) begin
      org_fire = 1'b1;
      if (!descriptor_before(org_cu))
        fail($sformatf("original word %0d of CU %0d taken before its descriptor",
                       org_pos - org_start[org_cu], org_cu));
      org_count[org_cu]++;
      org_pos++;
      last_progress = cycle;
      while (org_cu < cu_total && org_pos >= org_start[org_cu + 1])
        org_cu++;
    end
  end

  always @(negedge clk) begin : org_driver
    if (!rst_n) begin
      org_valid = 1'b0;
      org_fire  = 1'b0;
    end else if (!run_over && (org_valid !== 1'b1 || org_fire)) begin
      org_fire   = 1'b0;
      org_random = xorshift(org_random);
      if (org_cu < desc_until && org_pos < org_total && !(fill_gaps && org_random % 5 == 0)) begin
        org_valid = 1'b1;
        org_data  = org_mem[org_pos][40:0];
      end else begin
        org_valid = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------ result ready
  // 0 always ready, 1 long random stalls, 2 short random stalls
  int          ready_mode;
  bit          ready_phase;
  longint      ready_phase_end;
  int unsigned ready_random;

  always @(negedge clk) begin : ready_driver
    ready_random = xorshift(ready_random);
    case (ready_mode)
      1: begin
        if (cycle >= ready_phase_end) begin
          ready_phase     = !ready_phase;
          ready_phase_end = cycle + longint'(ready_phase ? 1 + ready_random % 200 : 300 + ready_random % 3700);
        end
        res_ready = ready_phase;
      end
      2:       res_ready = (ready_random % 4 != 0);
      default: res_ready = 1'b1;
    endcase
  end

  // ------------------------------------------------------------------ status history
  // Result and error counts since the last core reset, as the result port
  // shows them, for checking CU_COUNT and ERROR_COUNT.
  realtime event_time   [0:MAX_EVENTS-1];
  int      event_cus    [0:MAX_EVENTS-1];
  int      event_errors [0:MAX_EVENTS-1];
  bit      event_shown  [0:MAX_EVENTS-1];
  bit      event_shown_error [0:MAX_EVENTS-1];
  int      event_total;
  int      count_cus;
  int      count_errors;
  realtime status_loose_until;
  int      status_stale_cus;
  int      status_stale_errors;

  function automatic void log_counts(input bit shown, input bit shown_error);
    if (event_total >= MAX_EVENTS)
      return;
    event_time[event_total]        = $realtime;
    event_cus[event_total]         = count_cus;
    event_errors[event_total]      = count_errors;
    event_shown[event_total]       = shown;
    event_shown_error[event_total] = shown_error;
    event_total++;
  endfunction

  // Checks a status read at time now against every count the result port
  // showed within the lag. A result held by res_ready low may already be
  // counted. Right after either reset any value up to the current count is
  // taken, because the copy may still be 0 or stale.
  function automatic void check_status(input string name, input logic [31:0] value, input bit error_count);
    int      low;
    int      high;
    int      seen;
    int      field_bits;
    realtime from_time;
    from_time  = $realtime - STATUS_LAG_NS;
    field_bits = error_count ? 8 : 16;
    low        = 1 << 30;
    high       = 0;
    for (int e = 0; e < event_total; e++) begin
      if (event_time[e] > $realtime)
        break;
      if (e + 1 < event_total && event_time[e + 1] <= from_time)
        continue;
      seen = error_count ? event_errors[e] : event_cus[e];
      if (seen % (1 << field_bits) < low)
        low = seen % (1 << field_bits);
      seen += error_count ? int'(event_shown_error[e]) : int'(event_shown[e]);
      if (seen % (1 << field_bits) > high)
        high = seen % (1 << field_bits);
    end
    if ($realtime < status_loose_until) begin
      low = 0;
      seen = (error_count ? status_stale_errors : status_stale_cus) % (1 << field_bits);
      if (seen > high)
        high = seen;
    end
    if ($isunknown(value) || (value >> field_bits) != 0 || int'(value) < low || int'(value) > high)
      fail($sformatf("%s read 0x%0h, expected %0d to %0d from the results seen", name, value, low, high));
  endfunction

  // ------------------------------------------------------------------ result monitor
  int           results_checked;
  int           abandoned;
  bit           abandoned_cu [0:MAX_CUS-1];
  longint       result_cycle [0:MAX_CUS-1];
  realtime      result_time  [0:MAX_CUS-1];
  logic [127:0] res_last;
  logic [127:0] res_waiting;
  bit           res_pending;
  bit           core_live;
  int           core_grace;
  int           core_reset_edges;
  int           core_release_edges;

  task automatic take_result(input logic [127:0] value);
    int    cu;
    string text;
    if (expect_q.size() == 0) begin
      fail($sformatf("result with no descriptor outstanding: %s", result_text(value)));
      return;
    end
    cu = expect_q.pop_front();
    result_cycle[cu] = cycle;
    result_time[cu]  = $realtime;
    results_checked++;
    last_progress = cycle;
    count_cus++;
    if (value[124] === 1'b1)
      count_errors++;
    log_counts(1'b0, 1'b0);
    text = result_mismatch(res_mem[cu], value);
    if (text != "")
      fail($sformatf("CU %0d result mismatch:%s\n  expected %s\n  got      %s", cu, text,
                     result_text(res_mem[cu]), result_text(value)));
    if (verbose)
      $display("%s: CU %0d %0dx%0d %s: %s", now_ns(), cu, cu_width(cu), cu_height(cu),
               cu_bi(cu) ? "bi" : "uni", result_text(value));
  endtask

  always @(posedge clk) begin : core_monitor
    bit was_pending;
    if (!rst_n) begin
      if (core_reset_edges >= core_grace && !run_over) begin
        if (desc_ready !== 1'b0 || ref_ready !== 1'b0 || org_ready !== 1'b0 || res_valid !== 1'b0)
          fail($sformatf("core reset asserted but desc_ready %b ref_ready %b org_ready %b res_valid %b",
                         desc_ready, ref_ready, org_ready, res_valid));
      end
      core_reset_edges++;
      core_release_edges = 0;
      res_last    = '0;
      res_pending = 1'b0;
    end else if (core_live && !run_over) begin
      if ($isunknown({desc_ready, ref_ready, org_ready, res_valid}))
        fail($sformatf("unknown handshake output: desc_ready %b ref_ready %b org_ready %b res_valid %b",
                       desc_ready, ref_ready, org_ready, res_valid));

      // with no CU in the block the waiting slot is empty
      if (core_release_edges >= RESET_TAKE_EDGES && expect_q.size() == 0 && desc_ready !== 1'b1)
        fail("desc_ready low with no CU in the block");
      core_release_edges++;
      was_pending = res_pending;
      if (res_pending) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before the result was taken");
        else if (res_data !== res_waiting)
          fail($sformatf("res_data changed while waiting for res_ready: 0x%h then 0x%h", res_waiting, res_data));
      end
      res_pending = 1'b0;
      if (res_valid === 1'b1) begin
        if (res_ready === 1'b1) begin
          take_result(res_data);
          res_last = res_data;
        end else begin
          if (!was_pending)
            log_counts(1'b1, res_data[124] === 1'b1);
          res_pending = 1'b1;
          res_waiting = res_data;
        end
      end else if (res_data !== res_last) begin
        fail($sformatf("res_data 0x%h while res_valid is low, expected the last result 0x%h", res_data, res_last));
        res_last = res_data;
      end
    end
  end

  // ------------------------------------------------------------------ APB monitor
  // apb_pready may stay low while the reset synchronizer releases, for up
  // to APB_RELEASE_EDGES edges after presetn rises; from then on it is 1.
  localparam int APB_RELEASE_EDGES = 3;

  bit apb_live;
  int apb_grace;
  int apb_reset_edges;
  int apb_release_edges;

  always @(posedge pclk) begin : apb_monitor
    if (!presetn) begin
      if (apb_reset_edges >= apb_grace && apb_pslverr !== 1'b0 && !run_over)
        fail($sformatf("apb_pslverr %b while presetn is asserted", apb_pslverr));
      apb_reset_edges++;
      apb_release_edges = 0;
    end else if (apb_live && !run_over) begin
      if (apb_release_edges >= APB_RELEASE_EDGES && apb_pready !== 1'b1)
        fail($sformatf("apb_pready %b, expected 1", apb_pready));
      if (!(apb_psel && apb_penable) && apb_pslverr !== 1'b0)
        fail($sformatf("apb_pslverr %b outside the access phase", apb_pslverr));
      apb_release_edges++;
    end
  end

  // ------------------------------------------------------------------ watchdog
  function automatic string port_state();
    return $sformatf("desc %0d valid %b ready %b, reference word %0d valid %b ready %b, original word %0d valid %b ready %b, res_valid %b res_ready %b",
                     desc_next, desc_valid, desc_ready, ref_pos, ref_valid, ref_ready,
                     org_pos, org_valid, org_ready, res_valid, res_ready);
  endfunction

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (!run_over && watchdog_cycles > 0 && cycle > watchdog_cycles)
        fail_now($sformatf("watchdog: run still going after %0d cycles, %0d of %0d CUs done; %s",
                           cycle, results_checked + abandoned, cu_total, port_state()));
      if (!run_over && (expect_q.size() > 0 || desc_valid === 1'b1) && cycle - last_progress > STALL_CYCLES)
        fail_now($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d CUs done; %s",
                           STALL_CYCLES, results_checked + abandoned, cu_total, port_state()));
    end
  end

  // ------------------------------------------------------------------ APB access
  logic [1:0]  reg_ctrl;
  logic [15:0] reg_threshold;

  // Drives on falling pclk edges, samples the access phase on the rising
  // edge that ends it and returns with the bus idle half a cycle later.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready %b in the access phase at 0x%03h", apb_pready, address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB write of 0x%0h to 0x%03h: pslverr %b, expected %b", wdata, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, input bit expect_error, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (error !== expect_error)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] rdata;
    apb_read(address, 1'b0, rdata);
    if (rdata !== want)
      fail($sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h", address, rdata, want));
  endtask

  task automatic apb_expect_error(input logic [11:0] address);
    logic [31:0] rdata;
    apb_read(address, 1'b1, rdata);
    if (rdata !== 32'h0)
      fail($sformatf("APB read of unmapped 0x%03h returned 0x%08h, expected 0", address, rdata));
  endtask

  task automatic apb_expect_status(input logic [11:0] address);
    logic [31:0] rdata;
    apb_read(address, 1'b0, rdata);
    if (address == ADDR_CU_COUNT)
      check_status("CU_COUNT", rdata, 1'b0);
    else
      check_status("ERROR_COUNT", rdata, 1'b1);
  endtask

  task automatic expect_config();
    apb_expect(ADDR_CTRL, {30'h0, reg_ctrl});
    apb_expect(ADDR_THRESHOLD, {16'h0, reg_threshold});
  endtask

  // ------------------------------------------------------------------ APB thread
  bit          traffic_on;
  bit          apb_stop;
  bit          apb_done;
  bit          apb_reset_request;
  bit          apb_reset_done;
  bit          apb_hold_request;
  bit          apb_hold_done;
  bit          register_test_request;
  bit          register_test_done;
  longint      next_traffic;
  int unsigned apb_random;

  function automatic bit block_idle();
    return expect_q.size() == 0 && desc_valid !== 1'b1;
  endfunction

  // Programs the configuration of the next CU with the block idle and waits
  // for the crossing before the descriptor may go.
  task automatic program_config(input logic [31:0] cfg);
    note($sformatf("programming CTRL %0d THRESHOLD 0x%04h", cfg[17:16], cfg[15:0]));
    if (reg_ctrl != cfg[17:16]) begin
      apb_write(ADDR_CTRL, {30'h0, cfg[17:16]}, 1'b0);
      reg_ctrl = cfg[17:16];
    end
    if (reg_threshold != cfg[15:0]) begin
      apb_write(ADDR_THRESHOLD, {16'h0, cfg[15:0]}, 1'b0);
      reg_threshold = cfg[15:0];
    end
    expect_config();
    repeat (CROSSING_PCLK) @(posedge pclk);
    cfg_now = cfg;
  endtask

  function automatic int unsigned apb_choice(input int unsigned range);
    apb_random = xorshift(apb_random);
    return apb_random % range;
  endfunction

  task automatic random_access();
    logic [11:0] unmapped [8];
    logic [11:0] read_only [3];
    unmapped  = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    read_only = '{ADDR_CU_COUNT, ADDR_ERROR_COUNT, ADDR_ID};
    case (apb_choice(8))
      0:       apb_expect(ADDR_ID, ID_VALUE);
      1:       apb_expect_status(ADDR_CU_COUNT);
      2:       apb_expect_status(ADDR_ERROR_COUNT);
      3:       expect_config();
      4:       apb_expect_error(unmapped[apb_choice(8)]);
      5:       apb_write(read_only[apb_choice(3)], apb_choice(32'hFFFF_FFFF), 1'b1);
      6:       apb_write(unmapped[apb_choice(8)], apb_choice(32'hFFFF_FFFF), 1'b1);
      default: apb_expect_status(ADDR_CU_COUNT);
    endcase
  endtask

  // Read and write behaviour of every register. Runs with the block idle and
  // leaves the configuration as it found it.
  task automatic register_test();
    note("register test");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
    apb_expect(ADDR_CTRL, 32'h0000_0003);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFC, 1'b0);
    apb_expect(ADDR_CTRL, 32'h0000_0000);
    apb_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
    apb_expect(ADDR_CTRL, 32'h0000_0001);
    apb_write(ADDR_CTRL, 32'h0000_0002, 1'b0);
    apb_expect(ADDR_CTRL, 32'h0000_0002);
    apb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF, 1'b0);
    apb_expect(ADDR_THRESHOLD, 32'h0000_FFFF);
    apb_write(ADDR_THRESHOLD, 32'hA5A5_0000, 1'b0);
    apb_expect(ADDR_THRESHOLD, 32'h0000_0000);
    apb_write(ADDR_THRESHOLD, 32'h0000_5A5A, 1'b0);
    apb_expect(ADDR_THRESHOLD, 32'h0000_5A5A);

    // byte offsets within a word select the same register
    apb_expect(12'h006, 32'h0000_5A5A);
    apb_expect(12'h013, ID_VALUE);
    apb_expect(12'h001, 32'h0000_0002);

    // read-only and unmapped addresses
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_CU_COUNT, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_ERROR_COUNT, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect_status(ADDR_CU_COUNT);
    apb_expect_status(ADDR_ERROR_COUNT);
    apb_expect_error(12'h014);
    apb_expect_error(12'h800);
    apb_expect_error(12'hFFC);
    apb_write(12'h014, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h404, 32'h0000_0001, 1'b1);
    apb_expect(ADDR_CTRL, 32'h0000_0002);
    apb_expect(ADDR_THRESHOLD, 32'h0000_5A5A);

    apb_write(ADDR_CTRL, {30'h0, reg_ctrl}, 1'b0);
    apb_write(ADDR_THRESHOLD, {16'h0, reg_threshold}, 1'b0);
    expect_config();
    repeat (CROSSING_PCLK) @(posedge pclk);
  endtask

  // presetn alone, then an access in the first pclk cycle after it ends.
  // The registers return to their defaults; a write and read-back follow to
  // show that the slave is live again.
  task automatic apb_reset_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    apb_grace = 0;
    apb_reset_edges = 0;
    note("presetn asserted");
    repeat (5) @(negedge pclk);
    reg_ctrl       = 2'd3;
    reg_threshold  = 16'h0040;
    cfg_now        = CFG_DEFAULT;
    presetn        = 1'b1;
    status_stale_cus    = 0;
    status_stale_errors = 0;
    status_loose_until  = $realtime + STATUS_LAG_NS;
    note("presetn released");
    @(posedge pclk);
    apb_expect(ADDR_THRESHOLD, 32'h0000_0040);
    apb_expect(ADDR_CTRL, 32'h0000_0003);
    apb_write(ADDR_THRESHOLD, 32'h0000_1234, 1'b0);
    apb_expect(ADDR_THRESHOLD, 32'h0000_1234);
    apb_write(ADDR_THRESHOLD, 32'h0000_0040, 1'b0);
    apb_expect(ADDR_THRESHOLD, 32'h0000_0040);
  endtask

  // presetn asserted, then pclk stopped low in the reset, so that no
  // configuration can cross until pclk_hold is cleared. presetn is released
  // in the first pclk cycle after the clock restarts.
  task automatic apb_hold();
    @(negedge pclk);
    presetn = 1'b0;
    apb_grace = 0;
    apb_reset_edges = 0;
    note("presetn asserted");
    repeat (5) @(negedge pclk);
    reg_ctrl      = 2'd3;
    reg_threshold = 16'h0040;
    cfg_now       = CFG_DEFAULT;
    pclk_hold     = 1'b1;
    note("pclk stopped");
    wait (!pclk_hold);
    @(negedge pclk);
    presetn             = 1'b1;
    status_stale_cus    = 0;
    status_stale_errors = 0;
    status_loose_until  = $realtime + STATUS_LAG_NS;
    note("pclk running, presetn released");
  endtask

  task automatic apb_thread();
    while (!apb_stop && !run_over) begin
      @(posedge pclk);
      if (apb_reset_request && !apb_reset_done) begin
        apb_reset_pulse();
        apb_reset_done = 1'b1;
      end else if (apb_hold_request && !apb_hold_done) begin
        apb_hold();
        apb_hold_done = 1'b1;
      end else if (register_test_request && !register_test_done) begin
        register_test();
        register_test_done = 1'b1;
      end else if (desc_next < desc_until && cfg_mem[desc_next] != cfg_now) begin
        if (block_idle())
          program_config(cfg_mem[desc_next]);
      end else if (traffic_on && pclk_cycle >= next_traffic) begin
        random_access();
        next_traffic = pclk_cycle + 8 + apb_choice(40);
      end
    end
    apb_done = 1'b1;
  endtask

  // ------------------------------------------------------------------ control helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_results(input int count);
    while (results_checked + abandoned < count && !run_over)
      @(negedge clk);
  endtask

  task automatic wait_fills(input int cu);
    while (!fills_done(cu) && !run_over)
      @(negedge clk);
  endtask

  // Called at the falling edge of the release, where the descriptor driver
  // may already offer. The offer must be taken within a few cycles, which
  // allows for the reset synchronizer.
  task automatic check_first_take(input int cu);
    longint release_cycle;
    release_cycle = cycle;
    @(negedge clk);
    if (cu >= desc_until || offer_cycle[cu] < release_cycle || offer_cycle[cu] > release_cycle + 1) begin
      note("no descriptor offered in the first cycle after the core reset");
      return;
    end
    repeat (RESET_TAKE_EDGES - 1) @(negedge clk);
    if (taken_cycle[cu] < 0)
      fail($sformatf("descriptor %0d offered in the first cycle after the core reset not taken within %0d cycles",
                     cu, RESET_TAKE_EDGES));
    else
      note($sformatf("descriptor %0d taken %0d cycles after the core reset", cu, taken_cycle[cu] - release_cycle));
  endtask

  // rst_n alone, low for low_cycles. Every CU in flight and the waiting
  // descriptor are dropped; the streams restart at CU restart_cu.
  task automatic core_reset_pulse(input int restart_cu, input int new_until, input int low_cycles);
    @(negedge clk);
    rst_n            = 1'b0;
    core_grace       = 0;
    core_reset_edges = 0;
    while (expect_q.size() > 0) begin
      int cu;
      cu = expect_q.pop_front();
      abandoned_cu[cu] = 1'b1;
      abandoned++;
      note($sformatf("CU %0d abandoned by the core reset", cu));
    end
    status_stale_cus    = count_cus;
    status_stale_errors = count_errors;
    status_loose_until  = $realtime + 1.0e9;
    count_cus    = 0;
    count_errors = 0;
    log_counts(1'b0, 1'b0);
    note("rst_n asserted");
    wait_cycles(low_cycles);

    for (int cu = restart_cu; cu < cu_total; cu++) begin
      if (abandoned_cu[cu]) begin
        abandoned_cu[cu] = 1'b0;
        abandoned--;
      end
      taken_cycle[cu] = -1;
      ref_count[cu]   = 0;
      org_count[cu]   = 0;
    end
    desc_next     = restart_cu;
    desc_until    = new_until;
    desc_earliest = 0;
    ref_cu        = restart_cu;
    ref_pos       = ref_start[restart_cu];
    org_cu        = restart_cu;
    org_pos       = org_start[restart_cu];
    rst_n         = 1'b1;
    status_loose_until = $realtime + STATUS_LAG_NS + 20 * period_ns;
    note("rst_n released");
    check_first_take(restart_cu);
  endtask

  // ------------------------------------------------------------------ bench state
  task automatic init_bench();
    rst_n       = 1'b1;
    presetn     = 1'b1;
    desc_valid  = 1'b0;
    desc_data   = '0;
    ref_valid   = 1'b0;
    ref_data    = '0;
    org_valid   = 1'b0;
    org_data    = '0;
    res_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;

    cycle           = 0;
    pclk_cycle      = 0;
    errors          = 0;
    run_over        = 1'b0;
    watchdog_cycles = 0;
    last_progress   = 0;

    desc_next     = 0;
    desc_until    = 0;
    desc_interval = 0;
    desc_gap_max  = 0;
    desc_earliest = 0;
    desc_fire     = 1'b0;
    desc_random   = 32'h1357_9BDF;
    cfg_now       = CFG_DEFAULT;
    expect_q.delete();
    for (int cu = 0; cu < MAX_CUS; cu++) begin
      offer_cycle[cu]  = -1;
      taken_cycle[cu]  = -1;
      offer_time[cu]   = 0.0;
      ref_count[cu]    = 0;
      org_count[cu]    = 0;
      abandoned_cu[cu] = 1'b0;
      result_cycle[cu] = -1;
      result_time[cu]  = 0.0;
    end

    ref_cu     = 0;
    ref_pos    = 0;
    org_cu     = 0;
    org_pos    = 0;
    ref_fire   = 1'b0;
    org_fire   = 1'b0;
    fill_gaps  = 1'b0;
    ref_random = 32'h2468_ACE1;
    org_random = 32'h0F1E_2D3C;

    ready_mode      = 0;
    ready_phase     = 1'b1;
    ready_phase_end = 0;
    ready_random    = 32'h5A5A_1234;

    event_total        = 0;
    count_cus          = 0;
    count_errors       = 0;
    status_loose_until  = 0.0;
    status_stale_cus    = 0;
    status_stale_errors = 0;
    log_counts(1'b0, 1'b0);

    results_checked  = 0;
    abandoned        = 0;
    res_last         = '0;
    res_waiting      = '0;
    res_pending      = 1'b0;
    core_live        = 1'b0;
    core_grace       = 2;
    core_reset_edges = 0;
    core_release_edges = 0;
    apb_live         = 1'b0;
    apb_grace        = 2;
    apb_reset_edges  = 0;
    apb_release_edges = 0;

    reg_ctrl              = 2'd3;
    reg_threshold         = 16'h0040;
    traffic_on            = 1'b0;
    apb_stop              = 1'b0;
    apb_done              = 1'b0;
    apb_reset_request     = 1'b0;
    apb_reset_done        = 1'b0;
    apb_hold_request      = 1'b0;
    apb_hold_done         = 1'b0;
    pclk_hold             = 1'b0;
    register_test_request = 1'b0;
    register_test_done    = 1'b0;
    next_traffic          = 0;
    apb_random            = 32'hC0FF_EE11;
  endtask

  // Both resets from time zero. The core side offers its first descriptor in
  // the first cycle after rst_n ends, and the APB side reads the reset values
  // starting in the first pclk cycle after presetn ends.
  task automatic power_on();
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
        core_live = 1'b1;
        last_progress = cycle;
        check_first_take(0);
      end
      begin
        repeat (4) @(negedge pclk);
        presetn  = 1'b1;
        apb_live = 1'b1;
        @(posedge pclk);
        apb_expect(ADDR_CTRL, 32'h0000_0003);
        apb_expect(ADDR_THRESHOLD, 32'h0000_0040);
        apb_expect_status(ADDR_CU_COUNT);
        apb_expect_status(ADDR_ERROR_COUNT);
        apb_expect(ADDR_ID, ID_VALUE);
      end
    join
  endtask

  // Ends every run: all results in, no word left, counts settled.
  task automatic close_run();
    wait_results(cu_total);
    apb_stop = 1'b1;
    while (!apb_done && !run_over)
      @(posedge pclk);
    @(posedge pclk);
    repeat (CROSSING_PCLK) @(posedge pclk);
    apb_expect(ADDR_CU_COUNT, {16'h0, 16'(count_cus)});
    apb_expect(ADDR_ERROR_COUNT, {24'h0, 8'(count_errors)});
    expect_config();
    if (ref_pos != ref_total || org_pos != org_total)
      fail($sformatf("words left over: %0d of %0d reference and %0d of %0d original words taken",
                     ref_pos, ref_total, org_pos, org_total));
    if (expect_q.size() != 0)
      fail($sformatf("%0d results missing", expect_q.size()));
    if (verbose)
      $display("%s: %0d results checked, %0d CUs abandoned", now_ns(), results_checked, abandoned);
  endtask

  function automatic longint rounded(input real value);
    return longint'(value + 0.5);
  endfunction

  // ------------------------------------------------------------------ runs
  task automatic run_workload();
    longint span;
    desc_until = cu_total;
    wait_results(cu_total);
    if (run_over)
      return;
    span = result_cycle[cu_total - 1] - result_cycle[0];
    if (cu_total > 1)
      $display("FIGURE cu_cycles %0d", rounded(real'(span) / (cu_total - 1)));
    $display("FIGURE load_from_ns %0d", rounded(result_time[0]));
    $display("FIGURE load_to_ns %0d", rounded(result_time[cu_total - 1]));
  endtask

  task automatic run_idle();
    realtime idle_from;
    realtime idle_to;
    desc_until = cu_total;
    wait_results(cu_total);
    apb_stop = 1'b1;
    wait_cycles(200);
    idle_from = $realtime;
    wait_cycles(6000);
    idle_to = $realtime;
    if (run_over)
      return;
    $display("FIGURE idle_from_ns %0d", rounded(idle_from));
    $display("FIGURE idle_to_ns %0d", rounded(idle_to));
  endtask

  task automatic run_partial();
    int last;
    desc_interval = 9200;
    desc_until    = cu_total;
    last          = (cu_total > 5) ? 5 : cu_total - 1;
    wait_results(cu_total);
    if (run_over || last < 1)
      return;
    $display("FIGURE partial_from_ns %0d", rounded(offer_time[1]));
    $display("FIGURE partial_to_ns %0d", rounded(offer_time[last]));
  endtask

  task automatic run_core_reset();
    int wait_iter;
    traffic_on = 1'b1;
    desc_until = 1;
    wait_results(1);

    // during CU 1's reference fill
    desc_until = 2;
    while (ref_count[1] < 300 && !run_over)
      @(negedge clk);
    core_reset_pulse(2, 4, 20);

    // during CU 3's iterations, with CU 4 waiting
    wait_fills(3);
    desc_until = 5;
    wait_iter  = iteration_estimate(3) / 2;
    wait_cycles(wait_iter < 100 ? 100 : wait_iter);
    if (result_cycle[3] >= 0)
      note("CU 3 finished before its reset; the reset lands on a later CU");
    core_reset_pulse(4, 6, 20);
    while (result_cycle[5] < 0 && !run_over)
      @(negedge clk);

    reset_sweep();
    stopped_apb_clock();
  endtask

  // One-cycle rst_n pulses, one at each cycle from the first reference read
  // of CU 7's last subblock to the end of its interpolation, each followed
  // at once by CUs 6 and 7 again. CU 7 is a uni 16x16 CU with one iteration,
  // so by the throughput budget of the block specification its last
  // subblock is read 141 to 149 cycles after the last fill word, and leaves
  // the three fetch and four interpolator stages by cycle 156.
  localparam int SWEEP_FIRST = 141;
  localparam int SWEEP_LAST  = 156;

  task automatic reset_sweep();
    longint fill_end;
    desc_until = 8;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST && !run_over; offset++) begin
      wait_fills(7);
      fill_end = cycle;
      while (cycle < fill_end + offset && !run_over)
        @(negedge clk);
      if (result_cycle[6] < 0)
        fail("CU 6 has no result before the reset into CU 7");
      note($sformatf("rst_n pulse %0d cycles after CU 7's last fill word", offset));
      core_reset_pulse(6, 8, 1);
      result_cycle[6] = -1;
    end
    while (result_cycle[7] < 0 && !run_over)
      @(negedge clk);
  endtask

  // pclk stopped in the APB reset across a core reset: CU 8 is taken and
  // filled, but no configuration can cross, so it must not iterate until
  // pclk runs again.
  task automatic stopped_apb_clock();
    apb_hold_request = 1'b1;
    while (!pclk_hold && !run_over)
      @(negedge clk);
    core_reset_pulse(8, 9, 20);
    wait_fills(8);
    wait_cycles(iteration_estimate(8) + 1000);
    if (result_cycle[8] >= 0)
      fail("CU 8 returned a result while pclk was stopped in the APB reset, before any configuration crossed");
    pclk_hold = 1'b0;
    while (result_cycle[8] < 0 && !run_over)
      @(negedge clk);
  endtask

  task automatic run_apb_reset();
    traffic_on = 1'b1;
    register_test_request = 1'b1;
    while (!register_test_done && !run_over)
      @(negedge clk);
    desc_until = (cu_total < 3) ? cu_total : 3;
    if (cu_total < 4)
      return;

    // while CU 2 iterates
    wait_fills(2);
    wait_cycles(50);
    if (result_cycle[2] >= 0)
      note("CU 2 finished before presetn; the reset no longer meets its iterations");
    apb_reset_request = 1'b1;
    while (!apb_reset_done && !run_over)
      @(negedge clk);

    wait_results(3);
    repeat (CROSSING_PCLK) @(posedge pclk);
    @(negedge clk);
    desc_until = cu_total;
  endtask

  task automatic run_generic();
    desc_until = cu_total;
  endtask

  task automatic run_config();
    traffic_on = 1'b1;
    register_test_request = 1'b1;
    while (!register_test_done && !run_over)
      @(negedge clk);
    desc_until = cu_total;
  endtask

  // ------------------------------------------------------------------ main
  task automatic configure_run();
    watchdog_cycles = 60000 + longint'(cu_total) * 20000;
    case (test_name)
      "workload", "idle", "sizes", "edges", "content", "fill_errors", "random":
        desc_until = cu_total;
      "partial": begin
        desc_until      = cu_total;
        desc_interval   = 9200;
        watchdog_cycles = watchdog_cycles + longint'(cu_total) * 9200;
      end
      "backpressure": begin
        desc_until      = cu_total;
        ready_mode      = 1;
        watchdog_cycles = watchdog_cycles + longint'(cu_total) * 20000;
      end
      "core_reset":
        desc_until = 1;
      "apb_reset", "config":
        desc_until = 0;
      default:
        fail_now($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "random") begin
      fill_gaps    = 1'b1;
      ready_mode   = 2;
      desc_gap_max = 400;
    end
    if (test_name != "workload" && test_name != "idle" && test_name != "partial")
      traffic_on = 1'b1;
  endtask

  initial begin : main
    init_bench();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    load_vectors();
    if (!run_over)
      configure_run();
    if (!run_over) begin
      note($sformatf("test %s: %0d CUs, %0d reference and %0d original words",
                     test_name, cu_total, ref_total, org_total));
      power_on();
      fork
        apb_thread();
      join_none
      case (test_name)
        "workload":   run_workload();
        "idle":       run_idle();
        "partial":    run_partial();
        "core_reset": run_core_reset();
        "apb_reset":  run_apb_reset();
        "config":     run_config();
        default:      run_generic();
      endcase
      close_run();
    end
    finish_run();
  end

endmodule
