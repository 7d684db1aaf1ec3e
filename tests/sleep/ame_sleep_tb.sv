// ===========================================================================
// ame_sleep_tb.sv : Meaford-AME sleep and wake testbench
// ===========================================================================

`timescale 1ns / 1ps

module ame_sleep_tb;

  // ------------------------------------------------------------------ sizes
  localparam int MAX_CUS    = 8;
  localparam int MAX_REF    = 8192;
  localparam int MAX_ORG    = 1024;
  localparam int MAX_INST   = 128;
  localparam int MAX_WORDS  = 1024;
  localparam int MAX_CYCLES = 327680;

  // ------------------------------------------------------------------ registers
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h004;
  localparam logic [11:0] ADDR_CU_COUNT    = 12'h008;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h00C;
  localparam logic [31:0] CFG_DEFAULT      = 32'h0003_0040;
  localparam logic [31:0] CFG_ONE          = 32'h0001_0040;

  // ------------------------------------------------------------------ timing
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_PHASE_NS = 3.217;
  localparam int  CROSSING_PCLK = 40;
  localparam int  APB_WAIT_MAX  = 2;
  localparam int  ERROR_LIMIT   = 10;
  localparam int  RUN_CYCLES    = 40000;

  // Sleep timing of the interface specification
  localparam int IDLE_CYCLES = 16;
  localparam int WAKE_CYCLES = 2;

  // Long enough for the status transfer of the last result's count, which
  // takes under 100 ns, and the 16 idle cycles after it
  localparam int SLEEP_SETTLE = 400;

  // CU whose one-word streams end it at once in error
  localparam int PROBE_CU = 6;

  // CUs of the update and rounding rules, in tests/cases/refine_rules
  localparam int REFINE_CU   = 0;
  localparam int HALF_WAY_CU = 1;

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
  string  test_name;
  string  case_dir;
  bit     verbose;
  real    period_ns;
  real    sample_ns;
  longint cycle;
  longint run_cycles;
  int     errors;
  bit     run_over;
  event   cycle_done;

  // ------------------------------------------------------------------ messages
  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "sleep test %s: %0d errors", test_name, errors);
    end
  endfunction

  function automatic void fail(input string message);
    if (run_over)
      return;
    errors++;
    $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void fail_now(input string message);
    if (run_over)
      return;
    errors++;
    $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    finish_run();
  endfunction

  function automatic void note(input string message);
    if (verbose && !run_over)
      $display("cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------ vectors
  logic [31:0]  count_mem [0:2];
  logic [127:0] desc_mem  [0:MAX_CUS-1];
  logic [31:0]  cfg_mem   [0:MAX_CUS-1];
  logic [127:0] ref_mem   [0:MAX_REF-1];
  logic [43:0]  org_mem   [0:MAX_ORG-1];
  logic [63:0]  offs_mem  [0:MAX_CUS-1];
  logic [127:0] res_mem   [0:MAX_CUS-1];
  logic [127:0] first_mem [0:MAX_CUS-1];

  int cu_total;
  int ref_start [0:MAX_CUS];
  int org_start [0:MAX_CUS];

  function automatic bit file_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit rules_test();
    return test_name == "bi_refine" || test_name == "half_way_vectors";
  endfunction

  // The sleep runs need the probe CU. The rules runs need their two CUs and
  // first.hex, the result of each CU's first iteration alone.
  task automatic load_vectors();
    string names [$];
    int    cus_needed;
    names = '{"count", "desc", "cfg", "ref", "org", "offs", "res"};
    cus_needed = PROBE_CU + 1;
    if (rules_test()) begin
      names.push_back("first");
      cus_needed = HALF_WAY_CU + 1;
    end
    foreach (names[n])
      if (!file_readable({case_dir, "/", names[n], ".hex"})) begin
        fail_now($sformatf("cannot read %s/%s.hex", case_dir, names[n]));
        return;
      end

    $readmemh({case_dir, "/count.hex"}, count_mem);
    $readmemh({case_dir, "/desc.hex"}, desc_mem);
    $readmemh({case_dir, "/cfg.hex"}, cfg_mem);
    $readmemh({case_dir, "/ref.hex"}, ref_mem);
    $readmemh({case_dir, "/org.hex"}, org_mem);
    $readmemh({case_dir, "/offs.hex"}, offs_mem);
    $readmemh({case_dir, "/res.hex"}, res_mem);
    if (rules_test())
      $readmemh({case_dir, "/first.hex"}, first_mem);

    cu_total = int'(count_mem[0]);
    if (cu_total < cus_needed || cu_total > MAX_CUS || count_mem[1] > MAX_REF || count_mem[2] > MAX_ORG) begin
      fail_now($sformatf("%s/count.hex out of range: %0d CUs, %0d reference and %0d original words",
                         case_dir, cu_total, count_mem[1], count_mem[2]));
      return;
    end
    for (int cu = 0; cu < cu_total; cu++) begin
      ref_start[cu] = int'(offs_mem[cu][63:32]);
      org_start[cu] = int'(offs_mem[cu][31:0]);
    end
    ref_start[cu_total] = int'(count_mem[1]);
    org_start[cu_total] = int'(count_mem[2]);
    for (int cu = 0; cu < cu_total; cu++)
      if (ref_start[cu + 1] - ref_start[cu] < 1 || ref_start[cu + 1] - ref_start[cu] > MAX_WORDS ||
          org_start[cu + 1] - org_start[cu] < 1 || org_start[cu + 1] - org_start[cu] > MAX_WORDS) begin
        fail_now($sformatf("%s/offs.hex: CU %0d has a stream out of range", case_dir, cu));
        return;
      end
  endtask

  // ------------------------------------------------------------------ result text
  function automatic string result_text(input logic [127:0] value);
    return $sformatf("l0 (%0d,%0d)(%0d,%0d) l1 (%0d,%0d)(%0d,%0d) satd %0d iterations %0d best %0d error %0d bi %0d",
                     $signed(value[11:0]), $signed(value[23:12]), $signed(value[35:24]), $signed(value[47:36]),
                     $signed(value[59:48]), $signed(value[71:60]), $signed(value[83:72]), $signed(value[95:84]),
                     value[119:96], value[121:120], value[123:122], value[124], value[125]);
  endfunction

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
    sample_ns = low_ns / 2.0;
    clk = 1'b0;
    #(low_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  real clk_rise_ns;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  initial begin : apb_clock
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // ------------------------------------------------------------------ CU instances
  // Every descriptor offered is an instance of a CU of the case. Its words
  // are offered from a given cycle, or from the cycle after its descriptor
  // is taken (AFTER_DESC). Instances go through each port in order.
  localparam longint AFTER_DESC = -1;

  int     inst_total;
  int     inst_cu         [0:MAX_INST-1];
  longint inst_desc_from  [0:MAX_INST-1];
  longint inst_ref_from   [0:MAX_INST-1];
  longint inst_org_from   [0:MAX_INST-1];
  longint inst_desc_offer [0:MAX_INST-1];
  longint inst_desc_cycle [0:MAX_INST-1];
  longint inst_res_first  [0:MAX_INST-1];
  longint inst_res_cycle  [0:MAX_INST-1];
  longint ref_at          [0:MAX_INST-1][0:MAX_WORDS-1];
  longint org_at          [0:MAX_INST-1][0:MAX_WORDS-1];

  logic [127:0] inst_result [0:MAX_INST-1];

  function automatic int ref_words(input int inst);
    return ref_start[inst_cu[inst] + 1] - ref_start[inst_cu[inst]];
  endfunction

  function automatic int org_words(input int inst);
    return org_start[inst_cu[inst] + 1] - org_start[inst_cu[inst]];
  endfunction

  function automatic int offer(input int cu, input longint desc_from, input longint ref_from,
                               input longint org_from);
    int inst;
    if (inst_total >= MAX_INST) begin
      fail_now("too many CU instances for one run");
      return 0;
    end
    inst = inst_total;
    inst_cu[inst]         = cu;
    inst_desc_from[inst]  = desc_from;
    inst_ref_from[inst]   = ref_from;
    inst_org_from[inst]   = org_from;
    inst_desc_offer[inst] = -1;
    inst_desc_cycle[inst] = -1;
    inst_res_first[inst]  = -1;
    inst_res_cycle[inst]  = -1;
    inst_total++;
    note($sformatf("instance %0d: CU %0d, descriptor from cycle %0d", inst, cu, desc_from));
    return inst;
  endfunction

  function automatic bit words_allowed(input int inst, input longint from);
    if (from == AFTER_DESC)
      return inst_desc_cycle[inst] >= 0 && inst_desc_cycle[inst] < cycle;
    return cycle >= from;
  endfunction

  // ------------------------------------------------------------------ port drivers
  // Inputs change on the falling edge of clk. Outputs are sampled a quarter
  // period later, before the rising edge that makes the transfer, so the
  // cycle of every transfer is known without races.
  int   desc_inst;
  int   ref_inst;
  int   ref_word;
  int   org_inst;
  int   org_word;
  bit   desc_fire;
  bit   ref_fire;
  bit   org_fire;
  logic res_ready_level;
  logic rst_n_level;

  function automatic void drive_ports();
    rst_n = rst_n_level;
    if (desc_fire) begin
      desc_valid = 1'b0;
      desc_fire  = 1'b0;
      desc_inst++;
    end
    if (ref_fire) begin
      ref_valid = 1'b0;
      ref_fire  = 1'b0;
      ref_word++;
      if (ref_word >= ref_words(ref_inst)) begin
        ref_inst++;
        ref_word = 0;
      end
    end
    if (org_fire) begin
      org_valid = 1'b0;
      org_fire  = 1'b0;
      org_word++;
      if (org_word >= org_words(org_inst)) begin
        org_inst++;
        org_word = 0;
      end
    end

    if (!rst_n) begin
      desc_valid = 1'b0;
      ref_valid  = 1'b0;
      org_valid  = 1'b0;
    end else begin
      if (desc_valid !== 1'b1 && desc_inst < inst_total && cycle >= inst_desc_from[desc_inst]) begin
        desc_valid = 1'b1;
        desc_data  = desc_mem[inst_cu[desc_inst]];
        inst_desc_offer[desc_inst] = cycle;
      end
      if (ref_valid !== 1'b1 && ref_inst < inst_total && words_allowed(ref_inst, inst_ref_from[ref_inst])) begin
        ref_valid = 1'b1;
        ref_data  = ref_mem[ref_start[inst_cu[ref_inst]] + ref_word];
      end
      if (org_valid !== 1'b1 && org_inst < inst_total && words_allowed(org_inst, inst_org_from[org_inst])) begin
        org_valid = 1'b1;
        org_data  = org_mem[org_start[inst_cu[org_inst]] + org_word][40:0];
      end
    end
    res_ready = res_ready_level;
  endfunction

  // ------------------------------------------------------------------ port monitor
  bit           hist_desc  [0:MAX_CYCLES-1];
  bit           hist_ref   [0:MAX_CYCLES-1];
  bit           hist_org   [0:MAX_CYCLES-1];
  bit           hist_res   [0:MAX_CYCLES-1];
  int           expect_q   [$];
  int           results;
  int           count_cus;
  int           count_errors;
  bit           core_live;
  bit           res_waiting;
  logic [127:0] res_held;
  longint       res_first;

  task automatic take_result(input logic [127:0] value);
    int inst;
    if (expect_q.size() == 0) begin
      fail($sformatf("result with no descriptor outstanding: %s", result_text(value)));
      return;
    end
    inst = expect_q.pop_front();
    inst_res_cycle[inst] = cycle;
    inst_result[inst]    = value;
    results++;
    count_cus++;
    if (value[124] === 1'b1)
      count_errors++;
    if (value !== res_mem[inst_cu[inst]])
      fail($sformatf("instance %0d (CU %0d) result mismatch\n  expected %s\n  got      %s", inst,
                     inst_cu[inst], result_text(res_mem[inst_cu[inst]]), result_text(value)));
    else
      note($sformatf("instance %0d (CU %0d) result taken: %s", inst, inst_cu[inst], result_text(value)));
  endtask

  task automatic sample_ports();
    if (cycle >= MAX_CYCLES) begin
      fail_now("cycle history full");
      return;
    end
    hist_desc[cycle] = desc_ready === 1'b1;
    hist_ref[cycle]  = ref_ready === 1'b1;
    hist_org[cycle]  = org_ready === 1'b1;
    hist_res[cycle]  = res_valid === 1'b1;

    if (!rst_n) begin
      if (cycle >= 2 && {desc_ready, ref_ready, org_ready, res_valid} !== 4'b0000)
        fail($sformatf("core reset asserted but desc_ready %b ref_ready %b org_ready %b res_valid %b",
                       desc_ready, ref_ready, org_ready, res_valid));
      res_waiting = 1'b0;
      return;
    end
    if (!core_live)
      return;
    if ($isunknown({desc_ready, ref_ready, org_ready, res_valid}))
      fail($sformatf("unknown handshake output: desc_ready %b ref_ready %b org_ready %b res_valid %b",
                     desc_ready, ref_ready, org_ready, res_valid));

    if (ref_ready === 1'b1 && !(ref_inst < inst_total && inst_desc_cycle[ref_inst] >= 0))
      fail("ref_ready high with no descriptor taken for the next reference word");
    if (org_ready === 1'b1 && !(org_inst < inst_total && inst_desc_cycle[org_inst] >= 0))
      fail("org_ready high with no descriptor taken for the next original word");

    if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
      desc_fire = 1'b1;
      inst_desc_cycle[desc_inst] = cycle;
      expect_q.push_back(desc_inst);
      note($sformatf("instance %0d descriptor taken", desc_inst));
    end

    if (ref_valid === 1'b1 && ref_ready === 1'b1) begin
      ref_fire = 1'b1;
      ref_at[ref_inst][ref_word] = cycle;
      if (inst_desc_cycle[ref_inst] < 0 || inst_desc_cycle[ref_inst] >= cycle)
        fail($sformatf("reference word %0d of instance %0d taken before its descriptor", ref_word, ref_inst));
    end

    if (org_valid === 1'b1 && org_ready === 1'b1) begin
      org_fire = 1'b1;
      org_at[org_inst][org_word] = cycle;
      if (inst_desc_cycle[org_inst] < 0 || inst_desc_cycle[org_inst] >= cycle)
        fail($sformatf("original word %0d of instance %0d taken before its descriptor", org_word, org_inst));
    end

    if (res_waiting) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before the result was taken");
      else if (res_data !== res_held)
        fail($sformatf("res_data changed while waiting for res_ready: 0x%h then 0x%h", res_held, res_data));
    end
    if (res_valid === 1'b1) begin
      if (!res_waiting) begin
        res_first = cycle;
        if (expect_q.size() > 0)
          inst_res_first[expect_q[0]] = cycle;
      end
      if (res_ready === 1'b1) begin
        res_waiting = 1'b0;
        take_result(res_data);
      end else begin
        res_waiting = 1'b1;
        res_held    = res_data;
      end
    end
  endtask

  initial begin : cycle_loop
    cycle = -1;
    forever begin
      @(negedge clk);
      cycle++;
      drive_ports();
      #(sample_ns);
      sample_ports();
      if (!run_over && cycle > run_cycles)
        fail_now($sformatf("watchdog: run still going after %0d cycles", run_cycles));
      -> cycle_done;
    end
  end

  // ------------------------------------------------------------------ waiting
  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target && !run_over)
      @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    wait_until(cycle + count);
  endtask

  task automatic wait_taken(input int inst);
    while (inst_desc_cycle[inst] < 0 && !run_over)
      @(cycle_done);
  endtask

  task automatic wait_result_valid(input int inst);
    while (inst_res_cycle[inst] < 0 && !(res_waiting && expect_q.size() > 0 && expect_q[0] == inst) && !run_over)
      @(cycle_done);
  endtask

  task automatic wait_result(input int inst);
    while (inst_res_cycle[inst] < 0 && !run_over)
      @(cycle_done);
  endtask

  // ------------------------------------------------------------------ timelines
  // A CU's timeline is every transfer and every ready level counted from the
  // cycle that takes its descriptor. Sleep may only delay it as a whole:
  // against an awake instance of a CU with the same streams, the timeline is
  // 'shift' cycles later from the first cycle after the descriptor. Before
  // that, both fill readies are low, and desc_ready is low while a held
  // descriptor waits for the core. With 'fill_only' the comparison ends at
  // the last fill word.
  function automatic void expect_shift(input int inst, input int awake, input int shift, input bit held,
                                       input bit fill_only, input string what);
    longint base;
    longint awake_base;
    longint span;
    base       = inst_desc_cycle[inst];
    awake_base = inst_desc_cycle[awake];
    if (ref_words(inst) != ref_words(awake) || org_words(inst) != org_words(awake) || base < 0 ||
        awake_base < 0 || (!fill_only && inst_res_first[awake] < 0) || (!fill_only && inst_res_first[inst] < 0)) begin
      fail($sformatf("%s: no timeline to compare", what));
      return;
    end

    for (int w = 0; w < ref_words(inst); w++)
      if (ref_at[inst][w] - base != ref_at[awake][w] - awake_base + shift) begin
        fail($sformatf("%s: reference word %0d taken %0d cycles after the descriptor, expected %0d (awake %0d, delay %0d)",
                       what, w, ref_at[inst][w] - base, ref_at[awake][w] - awake_base + shift,
                       ref_at[awake][w] - awake_base, shift));
        return;
      end
    for (int w = 0; w < org_words(inst); w++)
      if (org_at[inst][w] - base != org_at[awake][w] - awake_base + shift) begin
        fail($sformatf("%s: original word %0d taken %0d cycles after the descriptor, expected %0d (awake %0d, delay %0d)",
                       what, w, org_at[inst][w] - base, org_at[awake][w] - awake_base + shift,
                       org_at[awake][w] - awake_base, shift));
        return;
      end

    if (fill_only) begin
      span = ref_at[awake][ref_words(awake) - 1] - awake_base;
      if (org_at[awake][org_words(awake) - 1] - awake_base > span)
        span = org_at[awake][org_words(awake) - 1] - awake_base;
    end else begin
      span = inst_res_first[awake] - awake_base;
      if (inst_res_first[inst] - base != span + shift)
        fail($sformatf("%s: result valid %0d cycles after the descriptor, expected %0d (awake %0d, delay %0d)",
                       what, inst_res_first[inst] - base, span + shift, span, shift));
    end

    for (int offset = 1; offset <= shift; offset++) begin
      if (hist_ref[base + offset] || hist_org[base + offset])
        fail($sformatf("%s: %0d cycles after the descriptor, before the core takes it, ref_ready %0d org_ready %0d",
                       what, offset, hist_ref[base + offset], hist_org[base + offset]));
      if (held && hist_desc[base + offset])
        fail($sformatf("%s: desc_ready high %0d cycles after a descriptor taken during sleep, before the core takes it",
                       what, offset));
      if (!held && hist_desc[base + offset] != hist_desc[awake_base + offset])
        fail($sformatf("%s: desc_ready %0d %0d cycles after the descriptor, awake block %0d",
                       what, hist_desc[base + offset], offset, hist_desc[awake_base + offset]));
    end
    for (longint offset = shift + 1; offset <= span + shift; offset++)
      if (hist_desc[base + offset] != hist_desc[awake_base + offset - shift] ||
          hist_ref[base + offset] != hist_ref[awake_base + offset - shift] ||
          hist_org[base + offset] != hist_org[awake_base + offset - shift]) begin
        fail($sformatf("%s: %0d cycles after the descriptor desc_ready %0d ref_ready %0d org_ready %0d, expected %0d %0d %0d (awake, delay %0d)",
                       what, offset, hist_desc[base + offset], hist_ref[base + offset], hist_org[base + offset],
                       hist_desc[awake_base + offset - shift], hist_ref[awake_base + offset - shift],
                       hist_org[awake_base + offset - shift], shift));
        return;
      end
    note($sformatf("%s: timeline of instance %0d matches instance %0d %0d cycles later", what, inst, awake, shift));
  endfunction

  // Delay of the first reference word against the awake instance
  function automatic longint first_word_delay(input int inst, input int awake);
    return (ref_at[inst][0] - inst_desc_cycle[inst]) - (ref_at[awake][0] - inst_desc_cycle[awake]);
  endfunction

  // ------------------------------------------------------------------ APB access
  logic [31:0] cfg_now;
  longint      apb_cycle;
  real         apb_setup_ns;
  int          apb_probe_delay;
  int          apb_probe_inst;

  // Drives on falling pclk edges and samples just before the rising edge
  // that ends the access phase, waiting while apb_pready is low. The rising
  // edge that ends the setup phase is kept in apb_setup_ns. With
  // apb_probe_delay set, a probe CU is offered that many cycles after the
  // access phase.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable  = 1'b1;
    apb_setup_ns = $realtime - PCLK_HALF_NS;
    waits = 0;
    forever begin
      #(PCLK_HALF_NS - 1.0);
      if (apb_pready === 1'b1 || waits >= APB_WAIT_MAX)
        break;
      waits++;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready %b after %0d wait states at 0x%03h", apb_pready, waits, address));
    rdata     = apb_prdata;
    error     = apb_pslverr;
    apb_cycle = cycle;
    if (apb_probe_delay >= 0) begin
      apb_probe_inst  = offer(PROBE_CU, cycle + apb_probe_delay, AFTER_DESC, AFTER_DESC);
      apb_probe_delay = -1;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_access(1'b1, address, wdata, rdata, error, waits);
    if (error !== 1'b0)
      fail($sformatf("APB write of 0x%0h to 0x%03h: pslverr %b", wdata, address, error));
    if (waits != 0)
      fail($sformatf("APB write to 0x%03h waited %0d cycles", address, waits));
  endtask

  // Reads never wait, except in the reset release that 'may_wait' marks.
  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input bit may_wait);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_access(1'b0, address, 32'h0, rdata, error, waits);
    if (error !== 1'b0)
      fail($sformatf("APB read of 0x%03h: pslverr %b", address, error));
    if (waits != 0 && !may_wait)
      fail($sformatf("APB read of 0x%03h waited %0d cycles", address, waits));
    if (rdata !== want)
      fail($sformatf("APB read of 0x%03h returned 0x%08h, expected 0x%08h", address, rdata, want));
  endtask

  // CU_COUNT and ERROR_COUNT as the result port has shown them
  task automatic expect_counts();
    apb_expect(ADDR_CU_COUNT, 32'(count_cus % 65536), 1'b0);
    apb_expect(ADDR_ERROR_COUNT, 32'(count_errors % 256), 1'b0);
  endtask

  // Programs a configuration and waits for the crossing.
  task automatic program_config(input logic [31:0] cfg);
    if (cfg[17:16] != cfg_now[17:16])
      apb_write(ADDR_CTRL, {30'h0, cfg[17:16]});
    if (cfg[15:0] != cfg_now[15:0])
      apb_write(ADDR_THRESHOLD, {16'h0, cfg[15:0]});
    cfg_now = cfg;
    repeat (CROSSING_PCLK) @(posedge pclk);
    note($sformatf("configuration %08h", cfg));
  endtask

  task automatic wait_crossing();
    repeat (CROSSING_PCLK) @(posedge pclk);
    tick();
  endtask

  // ------------------------------------------------------------------ CU helpers
  function automatic void expect_cfg(input int cu);
    if (cu != PROBE_CU && cfg_mem[cu] != cfg_now)
      fail_now($sformatf("CU %0d needs configuration %08h, the block has %08h", cu, cfg_mem[cu], cfg_now));
  endfunction

  // A descriptor offered from cycle 'from' with its words after it and the
  // result taken at once. Returns in the cycle that takes the result.
  task automatic run_cu(input int cu, input longint from, output int inst);
    expect_cfg(cu);
    res_ready_level = 1'b1;
    inst = offer(cu, from, AFTER_DESC, AFTER_DESC);
    wait_result(inst);
  endtask

  // desc_ready stays high during sleep, so a descriptor is taken in the
  // cycle in which it is first offered.
  task automatic expect_taken_at_once(input int inst, input string what);
    wait_taken(inst);
    if (inst_desc_offer[inst] != inst_desc_from[inst])
      fail_now($sformatf("%s: descriptor offered in cycle %0d, not in cycle %0d as planned", what,
                         inst_desc_offer[inst], inst_desc_from[inst]));
    else if (inst_desc_cycle[inst] != inst_desc_offer[inst])
      fail($sformatf("%s: descriptor offered in cycle %0d taken in cycle %0d", what, inst_desc_offer[inst],
                     inst_desc_cycle[inst]));
  endtask

  // Checks the timeline of a probe by its delay: on time, one cycle late
  // (taken in the last awake cycle) or two (taken during sleep).
  function automatic int probe_delay_checked(input int inst, input int awake, input string what);
    longint late;
    late = first_word_delay(inst, awake);
    if (late < 0 || late > WAKE_CYCLES)
      fail($sformatf("%s: %0d cycles late against an awake block", what, late));
    else
      expect_shift(inst, awake, int'(late), late == WAKE_CYCLES, 1'b0, what);
    return int'(late);
  endfunction

  task automatic settle();
    wait_cycles(SLEEP_SETTLE);
  endtask

  // Cycles of 100 ns, the specification's bound on two status transfers
  function automatic int transfer_max();
    return int'(100.0 / period_ns) + 1;
  endfunction

  // ------------------------------------------------------------------ resets
  longint core_release;
  longint power_take;

  // Both resets from time zero. With 'first_cu' >= 0 its descriptor is
  // offered from the first cycle after rst_n rises, and the delay to the
  // cycle that takes it is kept for the core reset during sleep. The offer
  // is made in the core's branch, since presetn can rise several cycles
  // later (at 800 ps five), and an offer after both would start late.
  task automatic power_on(input int first_cu);
    int inst;
    #0.1;
    rst_n       = 1'b0;
    rst_n_level = 1'b0;
    presetn     = 1'b0;
    fork
      begin
        wait_until(40);
        rst_n_level = 1'b1;
        tick();
        core_release = cycle;
        core_live    = 1'b1;
        note("rst_n released");
        if (first_cu >= 0)
          inst = offer(first_cu, core_release + 1, AFTER_DESC, AFTER_DESC);
      end
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
        note("presetn released");
      end
    join
    if (first_cu >= 0) begin
      wait_taken(inst);
      power_take = inst_desc_cycle[inst] - core_release;
      note($sformatf("first descriptor taken %0d cycles after rst_n rose", power_take));
      wait_result(inst);
    end
    wait_crossing();
  endtask

  task automatic start_run();
    power_on(-1);
    program_config(CFG_ONE);
    settle();
  endtask

  // rst_n alone for 'low' cycles, with no CU in flight. rst_n changes on
  // the falling edge like the other inputs, and core_release is the cycle
  // in which it rises.
  task automatic core_reset_pulse(input int low);
    if (expect_q.size() != 0 || desc_inst != inst_total)
      fail_now("core reset with a CU in flight");
    rst_n_level = 1'b0;
    tick();
    note("rst_n asserted");
    wait_cycles(low);
    count_cus    = 0;
    count_errors = 0;
    rst_n_level  = 1'b1;
    tick();
    core_release = cycle;
    note("rst_n released");
  endtask

  // presetn alone, then an access in the first pclk cycle after it, which
  // may wait while the synchronizer releases. With 'probe' >= 0 a probe CU
  // is offered that many cycles after the release.
  task automatic apb_reset_pulse(input int probe);
    @(negedge pclk);
    presetn = 1'b0;
    note("presetn asserted");
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    cfg_now = CFG_DEFAULT;
    note("presetn released");
    if (probe >= 0)
      apb_probe_inst = offer(PROBE_CU, cycle + probe, AFTER_DESC, AFTER_DESC);
    @(posedge pclk);
    apb_expect(ADDR_CTRL, 32'h0000_0003, 1'b1);
    apb_expect(ADDR_THRESHOLD, 32'h0000_0040, 1'b0);
  endtask

  // ------------------------------------------------------------------ wake sweeps
  // A probe CU 12 to 72 cycles after each of six APB events during sleep.
  // A read leaves the core asleep, so every probe is two cycles late. A
  // write or an APB reset wakes the core for at least 16 cycles, so probes
  // 12 cycles apart find it awake at least once.
  localparam int SWEEP_READ  = 0;
  localparam int SWEEP_WRITE = 1;
  localparam int SWEEP_RESET = 2;

  task automatic wake_sweep(input int kind, input int awake, input string what);
    int    delay [6];
    int    inst;
    int    late;
    int    woken;
    string seen;
    delay = '{12, 24, 36, 48, 60, 72};
    woken = 0;
    seen  = "";
    foreach (delay[d]) begin
      case (kind)
        SWEEP_READ: begin
          apb_probe_delay = delay[d];
          apb_expect(d % 2 == 0 ? ADDR_CU_COUNT : ADDR_ERROR_COUNT,
                     d % 2 == 0 ? 32'(count_cus % 65536) : 32'(count_errors % 256), 1'b0);
        end
        SWEEP_WRITE: begin
          apb_probe_delay = delay[d];
          if (d % 2 == 0)
            apb_write(ADDR_CTRL, {30'h0, cfg_mem[5][17:16]});
          else
            apb_write(ADDR_THRESHOLD, {16'h0, cfg_mem[5][15:0]});
        end
        default:
          apb_reset_pulse(delay[d]);
      endcase
      inst = apb_probe_inst;
      wait_result(inst);
      late = probe_delay_checked(inst, awake, $sformatf("probe %0d cycles after %s", delay[d], what));
      seen = {seen, $sformatf(" %0d", late)};
      if (late == 0)
        woken++;
      if (kind == SWEEP_READ && late != WAKE_CYCLES)
        fail($sformatf("probe %0d cycles after %s during sleep %0d cycles late, expected %0d",
                       delay[d], what, late, WAKE_CYCLES));
      settle();
    end
    note($sformatf("probes after %s late by%s cycles", what, seen));
    if (kind != SWEEP_READ && woken == 0)
      fail($sformatf("no probe 12 to 72 cycles after %s during sleep found the core awake, late by%s cycles",
                     what, seen));
  endtask

  // ------------------------------------------------------------------ locked takes
  // pclk and clk line up again every pclk_ps / gcd(clk_ps, pclk_ps) cycles:
  // every 10,000 cycles at 889 ps and every 25 at 800 ps. Locked takes lie a
  // whole number of those apart, and at least LOCK_CYCLES, so that the CU
  // offered after a take has returned its result by the next one. Results
  // taken so start their count transfers at the same pclk phase, so each
  // transfer ends in the same cycle after its take and the block falls
  // asleep in the same cycle.
  localparam int LOCK_CYCLES = 10000;

  longint phase_cycles;
  longint locked_take;

  function automatic longint common_period();
    int clk_ps;
    int pclk_ps;
    int a;
    int b;
    int rest;
    clk_ps  = int'(period_ns * 1000.0);
    pclk_ps = int'(2.0 * PCLK_HALF_NS * 1000.0);
    a = clk_ps;
    b = pclk_ps;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return ((LOCK_CYCLES + pclk_ps / a - 1) / (pclk_ps / a)) * (pclk_ps / a);
  endfunction

  // Takes the held result one phase after the last locked take, offers 'cu'
  // 'delay' cycles after that take and holds its result in turn.
  task automatic locked_trial(input int cu, input int delay, output int inst);
    longint take;
    int     taken;
    take = locked_take + phase_cycles;
    if (!res_waiting || cycle >= take - 1) begin
      fail_now("no result held for a locked take");
      return;
    end
    wait_until(take - 1);
    res_ready_level = 1'b1;
    taken = results;
    inst  = offer(cu, take + delay, AFTER_DESC, AFTER_DESC);
    tick();
    res_ready_level = 1'b0;
    if (results != taken + 1)
      fail_now($sformatf("held result not taken in the locked cycle %0d", take));
    locked_take = take;
    wait_result_valid(inst);
  endtask

  // ------------------------------------------------------------------ runs
  // Cycles 1 to 16 after a result are awake, and so is cycle 17 while the
  // result's count crosses to the APB side. Once the count has crossed and
  // 16 idle cycles have passed, a descriptor is accepted two cycles late.
  task automatic run_idle_count();
    int warm;
    int awake;
    int inst;
    int previous;
    int taken_in [3];
    taken_in = '{1, 16, 17};
    start_run();
    run_cu(0, cycle + 1, warm);
    run_cu(PROBE_CU, cycle + 4, awake);

    previous = awake;
    foreach (taken_in[k]) begin
      run_cu(PROBE_CU, inst_res_cycle[previous] + taken_in[k], inst);
      expect_taken_at_once(inst, $sformatf("probe in cycle %0d", taken_in[k]));
      expect_shift(inst, awake, 0, 1'b0, 1'b0, $sformatf("probe taken in cycle %0d after the last result",
                                                          taken_in[k]));
      previous = inst;
    end

    run_cu(PROBE_CU, inst_res_cycle[previous] + IDLE_CYCLES + 1 + transfer_max(), inst);
    expect_taken_at_once(inst, "probe after the count has crossed");
    expect_shift(inst, awake, WAKE_CYCLES, 1'b1, 1'b0, "probe after the count has crossed");

    run_cu(1, inst_res_cycle[inst] + IDLE_CYCLES + 1 + transfer_max(), inst);
    settle();
  endtask

  // A sleeping block woken by each input port
  task automatic run_wake_ports();
    int     warm;
    int     awake;
    int     inst;
    longint from;
    start_run();
    run_cu(0, cycle + 1, warm);
    run_cu(1, cycle + 4, awake);
    settle();

    // descriptor first
    from = cycle + 1;
    inst = offer(1, from, AFTER_DESC, AFTER_DESC);
    expect_taken_at_once(inst, "descriptor first");
    wait_result(inst);
    expect_shift(inst, awake, WAKE_CYCLES, 1'b1, 1'b0, "descriptor first");
    settle();

    // a reference word first, the descriptor and original words a cycle later
    from = cycle + 1;
    inst = offer(1, from + 1, from, from + 1);
    expect_taken_at_once(inst, "reference word first");
    wait_result(inst);
    expect_shift(inst, awake, WAKE_CYCLES - 1, 1'b1, 1'b0, "reference word first");
    settle();

    // an original word first
    from = cycle + 1;
    inst = offer(1, from + 1, from + 1, from);
    expect_taken_at_once(inst, "original word first");
    wait_result(inst);
    expect_shift(inst, awake, WAKE_CYCLES - 1, 1'b1, 1'b0, "original word first");
    settle();
  endtask

  // The last awake cycle after a result, found by probes at locked takes.
  // A descriptor taken in it is accepted at once, the core misses the edge
  // that ends the next cycle, and the CU runs one cycle late. Probes
  // before it run on time and probes after it two cycles late.
  task automatic run_wake_edge();
    int warm;
    int awake_cu;
    int awake;
    int inst;
    int low;
    int high;
    int middle;
    int late [int];
    phase_cycles = common_period();
    if (phase_cycles > 20000)
      fail_now($sformatf("clk and pclk line up only every %0d cycles", phase_cycles));
    run_cycles = 14 * phase_cycles + 20000;
    start_run();
    run_cu(0, cycle + 1, warm);
    run_cu(1, cycle + 4, awake_cu);
    run_cu(PROBE_CU, cycle + 4, awake);

    res_ready_level = 1'b0;
    inst = offer(PROBE_CU, cycle + 4, AFTER_DESC, AFTER_DESC);
    wait_result_valid(inst);
    locked_take = cycle + 20 - phase_cycles;

    // cycle 16 is awake, cycle 17 after the count's transfer is asleep
    low = IDLE_CYCLES;
    locked_trial(PROBE_CU, low, inst);
    late[low] = probe_delay_checked(inst, awake, $sformatf("probe %0d cycles after a locked take", low));
    high = IDLE_CYCLES + 1 + transfer_max();
    if (late[low] == 0) begin
      locked_trial(PROBE_CU, high, inst);
      late[high] = probe_delay_checked(inst, awake, $sformatf("probe %0d cycles after a locked take", high));
      if (late[high] != WAKE_CYCLES)
        fail($sformatf("probe %0d cycles after the last result %0d cycles late, expected %0d",
                       high, late[high], WAKE_CYCLES));
      while (high - low > 1 && !run_over) begin
        middle = (low + high) / 2;
        locked_trial(PROBE_CU, middle, inst);
        late[middle] = probe_delay_checked(inst, awake, $sformatf("probe %0d cycles after a locked take",
                                                                  middle));
        if (late[middle] == 0)
          low = middle;
        else
          high = middle;
      end
    end else
      high = low;

    // 'high' is the first cycle with a late probe, the last awake cycle
    if (!late.exists(high + 1)) begin
      locked_trial(PROBE_CU, high + 1, inst);
      late[high + 1] = probe_delay_checked(inst, awake, $sformatf("probe %0d cycles after a locked take",
                                                                  high + 1));
    end
    note($sformatf("last awake cycle %0d after the locked take", high));
    if (late[high] != 1 || late[high + 1] != WAKE_CYCLES)
      fail($sformatf("probes %0d and %0d cycles after the last result late by %0d and %0d cycles, expected 1 and %0d",
                     high, high + 1, late[high], late[high + 1], WAKE_CYCLES));

    // a CU in the last awake cycle
    locked_trial(1, high, inst);
    expect_taken_at_once(inst, "CU in the last awake cycle");
    expect_shift(inst, awake_cu, 1, 1'b0, 1'b0, "CU in the last awake cycle");
    res_ready_level = 1'b1;
    wait_result(inst);
    settle();
  endtask

  // A result held for longer than 16 cycles keeps the block awake, and the
  // block sleeps once the results are taken.
  task automatic run_backpressure();
    int     warm;
    int     awake;
    int     probe;
    int     inst;
    longint first;
    longint held_until;
    start_run();
    run_cu(0, cycle + 1, warm);
    run_cu(PROBE_CU, cycle + 4, probe);

    res_ready_level = 1'b0;
    awake = offer(1, cycle + 4, AFTER_DESC, AFTER_DESC);
    wait_result_valid(awake);
    first = res_first;
    wait_cycles(100);

    inst = offer(1, cycle + 1, AFTER_DESC, AFTER_DESC);
    expect_taken_at_once(inst, "CU behind a held result");
    held_until = first + 1500;
    wait_until(held_until);
    for (longint at = first; at <= held_until; at++)
      if (!hist_res[at]) begin
        fail($sformatf("res_valid low in cycle %0d with the result held", at));
        break;
      end
    if (ref_inst <= inst || org_inst <= inst)
      fail("the CU behind the held result has not taken all its words");
    else
      expect_shift(inst, awake, 0, 1'b0, 1'b1, "CU behind a held result");

    res_ready_level = 1'b1;
    wait_result(inst);
    settle();
    run_cu(PROBE_CU, cycle + 1, inst);
    expect_shift(inst, probe, WAKE_CYCLES, 1'b1, 1'b0, "probe after the held results");
    settle();
  endtask

  // A core reset during sleep
  task automatic run_core_reset();
    int asleep;
    int awake;
    int inst;
    power_on(4);
    if (power_take < 1 || power_take > 4)
      fail($sformatf("first descriptor after power-on taken %0d cycles after rst_n rose", power_take));
    program_config(CFG_ONE);
    settle();
    run_cu(0, cycle + 1, asleep);
    run_cu(0, cycle + 4, awake);
    expect_shift(asleep, awake, WAKE_CYCLES, 1'b1, 1'b0, "CU before the core reset");
    settle();
    expect_counts();

    // a descriptor offered in the first cycle after the reset
    core_reset_pulse(20);
    inst = offer(0, core_release + 1, AFTER_DESC, AFTER_DESC);
    wait_taken(inst);
    if (inst_desc_cycle[inst] - core_release != power_take)
      fail($sformatf("descriptor after a core reset during sleep taken %0d cycles after rst_n rose, after power-on %0d",
                     inst_desc_cycle[inst] - core_release, power_take));
    wait_result(inst);
    expect_shift(inst, awake, 0, 1'b0, 1'b1, "CU after a core reset during sleep");
    settle();
    expect_counts();

    // no descriptor: awake while the configuration crosses, then asleep
    core_reset_pulse(20);
    run_cu(0, core_release + power_take + 12, inst);
    expect_shift(inst, awake, 0, 1'b0, 1'b1, "CU 12 cycles after a core reset");
    settle();
    core_reset_pulse(20);
    run_cu(0, core_release + SLEEP_SETTLE, inst);
    expect_shift(inst, awake, WAKE_CYCLES, 1'b1, 1'b0, "CU long after a core reset");
    settle();
    expect_counts();
  endtask

  // An APB reset during sleep
  task automatic run_apb_reset();
    int warm;
    int awake;
    int asleep;
    start_run();
    run_cu(0, cycle + 1, warm);
    run_cu(PROBE_CU, cycle + 4, awake);
    settle();

    wake_sweep(SWEEP_RESET, awake, "an APB reset");

    // the status copies refilled during sleep, and the defaults in the core
    expect_counts();
    run_cu(4, cycle + 1, asleep);
    run_cu(4, cycle + 4, awake);
    expect_shift(asleep, awake, WAKE_CYCLES, 1'b1, 1'b0, "CU after the APB reset");
    settle();
    expect_counts();
  endtask

  // APB reads and writes during sleep
  task automatic run_apb_sleep();
    int inst;
    int awake;
    start_run();
    run_cu(0, cycle + 1, inst);
    run_cu(3, cycle + 4, inst);
    run_cu(1, cycle + 4, inst);
    run_cu(PROBE_CU, cycle + 4, awake);
    settle();
    expect_counts();

    wake_sweep(SWEEP_READ, awake, "a read");
    wake_sweep(SWEEP_WRITE, awake, "a write");

    // a CU with the written configuration
    cfg_now = cfg_mem[5];
    apb_expect(ADDR_CTRL, {30'h0, cfg_now[17:16]}, 1'b0);
    apb_expect(ADDR_THRESHOLD, {16'h0, cfg_now[15:0]}, 1'b0);
    run_cu(5, cycle + 1, inst);
    settle();
    expect_counts();
  endtask

  // ------------------------------------------------------------------ short core resets
  // Core resets of 2 to 8 rising clk edges, each length at RESET_PHASES
  // positions of its end in the pclk period. A reset ends on the second
  // rising edge of clk after rst_n rises, and from COUNT_LAG_NS after that
  // both counts must read 0 until the next result. Each reset follows two
  // results with a count transfer each, so the counts read 2 and an even
  // number of transfers has passed since the last reset.
  localparam int  RESET_EDGES_MIN = 2;
  localparam int  RESET_EDGES_MAX = 8;
  localparam int  RESET_PHASES    = 8;
  localparam real COUNT_LAG_NS    = 100.0;
  localparam real COUNT_WATCH_NS  = 300.0;
  localparam int  COUNT_SPACING   = 300;

  // Time from the last rising edge of pclk to 'at_ns'
  function automatic real pclk_offset(input real at_ns);
    real since;
    since = at_ns - PCLK_PHASE_NS;
    return since - 2.0 * PCLK_HALF_NS * $floor(since / (2.0 * PCLK_HALF_NS));
  endfunction

  // A probe whose count change gets a status transfer of its own
  task automatic counted_probe();
    int inst;
    run_cu(PROBE_CU, cycle + 1, inst);
    wait_cycles(COUNT_SPACING);
  endtask

  // rst_n low for 'edges' rising edges, started so that the reset ends in
  // slot 'phase' of the pclk period. rst_n falls on the next falling edge,
  // so the end comes edges + 3 rising edges after the last one seen.
  task automatic phased_core_reset(input int edges, input int phase, output real reset_end);
    real slot;
    slot = 2.0 * PCLK_HALF_NS / RESET_PHASES;
    while (int'($floor(pclk_offset(clk_rise_ns + (edges + 3) * period_ns) / slot)) != phase && !run_over)
      tick();
    core_reset_pulse(edges - 1);
    @(posedge clk);
    @(posedge clk);
    reset_end = $realtime;
    note($sformatf("core reset of %0d edges ended %0.3f ns after a rising pclk edge", edges,
                   pclk_offset(reset_end)));
  endtask

  // Reads CU_COUNT or ERROR_COUNT after a reset that ended at 'reset_end'.
  // A read may return the count before the reset or 0 until COUNT_LAG_NS
  // after the end, judged at its setup edge, and only 0 from then on.
  task automatic read_reset_count(input logic [11:0] address, input int old_count, input real reset_end,
                                  inout int stale, inout string stale_text);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    real         after;
    string       name;
    if (address == ADDR_CU_COUNT)
      name = "CU_COUNT";
    else
      name = "ERROR_COUNT";
    apb_access(1'b0, address, 32'h0, rdata, error, waits);
    after = apb_setup_ns - reset_end;
    if (error !== 1'b0 || waits != 0)
      fail($sformatf("%s read after a core reset: pslverr %b, %0d wait states", name, error, waits));
    if (rdata !== 32'h0 && rdata !== 32'(old_count))
      fail($sformatf("%s read %0.1f ns after a core reset returned 0x%08h, neither 0 nor the %0d before it",
                     name, after, rdata, old_count));
    else if (rdata !== 32'h0 && after >= COUNT_LAG_NS) begin
      if (stale == 0)
        stale_text = $sformatf("%s read 0x%08h %0.1f ns after the end", name, rdata, after);
      stale++;
    end
  endtask

  task automatic run_short_core_reset();
    real   reset_end;
    real   offset;
    int    stale;
    int    failed;
    string stale_text;
    string missed;
    run_cycles = (RESET_EDGES_MAX - RESET_EDGES_MIN + 1) * RESET_PHASES * 2000 + 4000;
    power_on(-1);
    settle();

    for (int edges = RESET_EDGES_MIN; edges <= RESET_EDGES_MAX && !run_over; edges++) begin
      failed = 0;
      missed = "";
      for (int phase = 0; phase < RESET_PHASES && !run_over; phase++) begin
        counted_probe();
        counted_probe();
        expect_counts();

        phased_core_reset(edges, phase, reset_end);
        offset     = pclk_offset(reset_end);
        stale      = 0;
        stale_text = "";
        do begin
          read_reset_count(ADDR_CU_COUNT, 2, reset_end, stale, stale_text);
          read_reset_count(ADDR_ERROR_COUNT, 2, reset_end, stale, stale_text);
        end while ($realtime - reset_end < COUNT_WATCH_NS && !run_over);

        // still 0 once the core sleeps
        wait_cycles(COUNT_SPACING);
        read_reset_count(ADDR_CU_COUNT, 2, reset_end, stale, stale_text);
        read_reset_count(ADDR_ERROR_COUNT, 2, reset_end, stale, stale_text);

        if (stale > 0) begin
          failed++;
          missed = {missed, $sformatf("\n  end %0.3f ns after a rising pclk edge: %0d reads not 0, first %s",
                                      offset, stale, stale_text)};
        end
      end
      if (failed > 0)
        fail($sformatf("core reset of %0d edges: counts not 0 from %0.0f ns after its end at %0d of %0d phases%s",
                       edges, COUNT_LAG_NS, failed, RESET_PHASES, missed));
    end
  endtask

  // ------------------------------------------------------------------ update and rounding rules
  // A 32x32 bi CU that the update must refine: the SATD returned must be
  // below that of its own control points (first.hex). A bi-mode step twice
  // too large overshoots on this CU and leaves iteration 0 the best.
  task automatic run_bi_refine();
    int          inst;
    logic [23:0] first_satd;
    logic [23:0] satd;
    power_on(-1);
    run_cu(REFINE_CU, cycle + 1, inst);
    first_satd = first_mem[REFINE_CU][119:96];
    satd       = inst_result[inst][119:96];
    if (!run_over && !(satd < first_satd))
      fail($sformatf("bi CU returned SATD %0d from iteration %0d, not below the %0d of its own control points",
                     satd, inst_result[inst][123:122], first_satd));
  endtask

  // A 16x16 uni CU with every subblock vector half-way in both components.
  // Its original is predicted exactly when half-way values round toward
  // zero, and the whole result is compared with the model's.
  task automatic run_half_way_vectors();
    int inst;
    power_on(-1);
    run_cu(HALF_WAY_CU, cycle + 1, inst);
  endtask

  // ------------------------------------------------------------------ end of run
  task automatic close_run();
    if (expect_q.size() != 0)
      fail($sformatf("%0d results missing", expect_q.size()));
    if (desc_inst != inst_total || ref_inst != inst_total || org_inst != inst_total)
      fail($sformatf("transfers left: descriptor %0d, reference %0d, original %0d of %0d instances",
                     desc_inst, ref_inst, org_inst, inst_total));
    $display("sleep test %s: %0d results in %0d cycles", test_name, results, cycle);
  endtask

  // ------------------------------------------------------------------ main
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

    errors          = 0;
    run_over        = 1'b0;
    inst_total      = 0;
    desc_inst       = 0;
    ref_inst        = 0;
    ref_word        = 0;
    org_inst        = 0;
    org_word        = 0;
    desc_fire       = 1'b0;
    ref_fire        = 1'b0;
    org_fire        = 1'b0;
    res_ready_level = 1'b1;
    rst_n_level     = 1'b1;
    results         = 0;
    count_cus       = 0;
    count_errors    = 0;
    core_live       = 1'b0;
    res_waiting     = 1'b0;
    res_held        = '0;
    res_first       = -1;
    cfg_now         = CFG_DEFAULT;
    core_release    = -1;
    power_take      = -1;
    apb_cycle       = -1;
    apb_probe_delay = -1;
    apb_probe_inst  = -1;
    run_cycles      = RUN_CYCLES;
    phase_cycles    = 0;
    locked_take     = 0;
  endtask

  initial begin : main
    init_bench();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "idle_count";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = rules_test() ? "tests/cases/refine_rules" : "tests/cases/sleep_wake";
    load_vectors();
    if (!run_over) begin
      case (test_name)
        "idle_count":       run_idle_count();
        "wake_ports":       run_wake_ports();
        "wake_edge":        run_wake_edge();
        "backpressure":     run_backpressure();
        "core_reset":       run_core_reset();
        "apb_reset":        run_apb_reset();
        "apb_sleep":        run_apb_sleep();
        "short_core_reset": run_short_core_reset();
        "bi_refine":        run_bi_refine();
        "half_way_vectors": run_half_way_vectors();
        default:            fail_now($sformatf("unknown test %s", test_name));
      endcase
      close_run();
    end
    finish_run();
  end

endmodule
