// ============================================================================
// evm_harness.sv   clocks, resets, port agents and case checks
// ============================================================================

`timescale 1ns/1ps

module evm_harness
  import evm_tb_pkg::*;
(
  output logic         core_clk,
  output logic         core_rst_n,
  output logic [11:0]  smp_i,
  output logic [11:0]  smp_q,
  output logic         smp_valid,
  output logic [127:0] xin_data,
  output logic         xin_valid,
  input  logic [127:0] xout_data,
  input  logic         xout_valid,
  input  logic [31:0]  res_data,
  input  logic         res_valid,
  output logic         res_ready,
  output logic         apb_clk,
  output logic         apb_rst_n,
  output logic [11:0]  apb_paddr,
  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [31:0]  apb_pwdata,
  output logic [3:0]   apb_pstrb,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  input  logic         apb_irq,
  output logic         scan_en,
  output logic         scan_mode,
  output logic [7:0]   scan_in,
  input  logic [7:0]   scan_out
);

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam realtime SPEC_CORE_PERIOD = 8.264;
  localparam realtime APB_PERIOD       = 20.0;
  localparam realtime CORE_RESET_MIN   = 160.0;
  localparam realtime APB_RESET_MIN    = 80.0;

  realtime core_period = SPEC_CORE_PERIOD;
  int      seed        = 1;
  string   test_name   = "rates";

  longint  core_half_ps;
  longint  apb_phase_ps;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    verdict::keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    core_half_ps = longint'(core_period * 500.0 + 0.5);
    apb_phase_ps = (longint'(seed) * 7919) % 20000;
    clock_plan::core_half_ps = core_half_ps;
    clock_plan::apb_phase_ps = apb_phase_ps;
    u_sink.core_period   = core_period;
    u_apb.timing_checked = core_period > SPEC_CORE_PERIOD * 0.99 && core_period < SPEC_CORE_PERIOD * 1.01;
    u_samples.choose_pattern();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // apb_clk starts at a phase set by the seed, so each run meets the
  // asynchronous crossings at other relative phases.
  initial begin
    core_clk = 0;
    #0.001;
    forever #(core_half_ps / 1000.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 0;
    #0.001;
    #(apb_phase_ps / 1000.0);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  function automatic realtime clear_time(realtime at);
    return clock_plan::clear_time(at);
  endfunction

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_clk);
  endtask

  // ==========================================================================
  // Port agents
  // ==========================================================================

  initial begin
    scan_en   = 0;
    scan_mode = 0;
    scan_in   = 0;
  end

  apb_master u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .core_rst_n  (core_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  sample_driver u_samples (
    .core_clk  (core_clk),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid)
  );

  result_sink u_sink (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready)
  );

  crossing_checker u_crossing (
    .core_clk   (core_clk),
    .xin_data   (xin_data),
    .xin_valid  (xin_valid),
    .xout_data  (xout_data),
    .xout_valid (xout_valid)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  initial begin
    core_rst_n = 0;
    apb_rst_n  = 0;
  end

  int core_resets = 0;
  int apb_resets  = 0;

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_resets++;
  endtask

  task automatic assert_apb_reset();
    apb_rst_n = 0;
    apb_resets++;
  endtask

  task automatic release_core_reset();
    wait_until(clear_time($realtime));
    core_rst_n = 1;
  endtask

  task automatic release_apb_reset();
    wait_until(clear_time($realtime));
    apb_rst_n = 1;
  endtask

  task automatic release_both_resets();
    wait_until(clear_time($realtime));
    core_rst_n = 1;
    apb_rst_n  = 1;
  endtask

  // The flag needs 4 apb_clk edges after the core's release, one more
  // gives margin before the next access must complete normally.
  task automatic power_on();
    wait_until(clear_time(300.0));
    apb_rst_n = 1;
    wait_until(clear_time(340.0));
    core_rst_n = 1;
    apb_cycles(6);
    shadow.reset();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  register_shadow shadow = new;

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'b1111);
    apb_port::write(address, data, strobe);
    shadow.note(address, data, strobe, ACCESS_OK);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    apb_port::read(address, data);
  endtask

  task automatic check_id();
    bit [31:0] value;
    read_register(REG_ID, value);
    expect_true(value[31:8] == 24'h0B1101 && value[7:0] >= 3 && value[7:0] <= 5,
                $sformatf("ID reads %08h", value));
  endtask

  task automatic check_registers(string when);
    bit [31:0] value;
    for (int i = 0; i < RW_COUNT; i++) begin
      read_register(RW_ADDRESS[i], value);
      shadow.compare(i, value, when);
    end
    check_id();
  endtask

  // ==========================================================================
  // Case and records
  // ==========================================================================

  test_case tc;
  bit       model_checked = 0;
  int       port_base     = 0;
  record_t  apb_records [$];

  task automatic load_case(string name);
    tc = new(name);
    // Nothing in a run means anything without its case
    if (!tc.load())
      $fatal(1, "case %s not loaded", name);
    u_samples.load({tc.folder, "/samples.hex"}, tc.sample_count);
    apply_level();
  endtask

  // The case is played at another input level when +level is given. The
  // chip amplitude scales with the level, and every other result is a
  // ratio, so it stays as the model gives it. Tolerances stay in LSB,
  // because the fixed-point part of the amplitude error does not scale.
  function automatic void apply_level();
    real level;
    level = 1.0;
    void'($value$plusargs("level=%f", level));
    expect_true(level > 0.0 && level <= 1.0, $sformatf("input level %g outside 0 to 1", level));
    if (level == 1.0)
      return;
    foreach (tc.records[i])
      foreach (tc.records[i].fields[j])
        if (tc.records[i].fields[j].name == "amplitude_lsb")
          tc.records[i].fields[j].value *= level;
    u_samples.level = level;
    $display("case %s at input level %g", tc.name, level);
  endfunction

  // Chips 128 to 255 elect the carrier loop's main diagonal by majority.
  // The analyzer's chip 0 lies 11 +- 1 chips ahead of the first transmitted
  // chip, so its chip 128 is transmitted chip 116, 117 or 118. Those three
  // chips of every packet are turned onto the other diagonal, and the first
  // votes then go against a majority that must still win. Only windows from
  // chip 256 on are played this way, so no compared chip is touched.
  localparam int VOTE_CHIP_FIRST = 116;
  localparam int VOTE_CHIP_LAST  = 118;

  function automatic void turn_vote_chips();
    foreach (tc.config_names[i])
      if (tc.config_names[i] == "WINDOW")
        expect_true(tc.config_values[i][27:16] >= 12'd256,
                    $sformatf("%s starts its windows at chip %0d, before the vote ends", tc.name,
                              tc.config_values[i][27:16]));
    expect_true(tc.packets.size() > 0, $sformatf("%s has no packet whose vote could be tested", tc.name));
    foreach (tc.packets[i]) begin
      u_samples.turn_first.push_back(tc.packets[i].first_sample + 8 * VOTE_CHIP_FIRST - 4);
      u_samples.turn_last.push_back(tc.packets[i].first_sample + 8 * VOTE_CHIP_LAST + 3);
    end
  endfunction

  task automatic configure_case();
    foreach (tc.config_names[i])
      write_register(register_address(tc.config_names[i]), tc.config_values[i]);
  endtask

  // Records are compared with the model from here on. It follows a core
  // reset, so sequence numbers count from 0 with the case.
  task automatic begin_model_check();
    model_checked = 1;
    port_base     = u_sink.records.size();
    apb_records.delete();
    start_index.delete();
    start_lag.delete();
    record_sums.delete();
    record_solves.delete();
    lag_watch = 1;
    fork
      watch_lag();
    join_none
    #0;
  endtask

  // --------------------------------------------------------------------------
  // Measurement starts
  // --------------------------------------------------------------------------

  // STATUS.MEASURING is polled. At each rise LAG is read, and after each
  // record the cycle registers, which hold that window's passes until the
  // next window's sums pass ends.
  bit lag_watch   = 0;
  bit lag_running = 0;
  int start_index   [$];
  int start_lag     [$];
  int record_sums   [$];
  int record_solves [$];

  task automatic watch_lag();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] solve_value;
    bit        measuring;
    int        seen;
    int        count;
    lag_running = 1;
    measuring   = 0;
    seen        = 0;
    while (lag_watch) begin
      read_register(REG_STATUS, status);
      if (status[9] && !measuring) begin
        read_register(REG_LAG, value);
        start_index.push_back(u_samples.index);
        start_lag.push_back(int'(value));
        if ($test$plusargs("print_starts"))
          $display("measurement start seen at sample %0d, %0.0f ns, LAG %0d", u_samples.index, $realtime, value);
      end
      measuring = status[9];
      count = (port_record_count() > apb_records.size()) ? port_record_count() : apb_records.size();
      if (count > seen) begin
        read_register(REG_SUMS_CYCLES, value);
        read_register(REG_SOLVE_CYCLES, solve_value);
        while (seen < count) begin
          record_sums.push_back(int'(value));
          record_solves.push_back(int'(solve_value));
          seen++;
        end
      end
    end
    lag_running = 0;
  endtask

  task automatic stop_lag_watch();
    lag_watch = 0;
    while (lag_running)
      @(posedge apb_clk);
  endtask

  function automatic int port_record_count();
    return u_sink.records.size() - port_base;
  endfunction

  int play_first = 0;
  int play_last  = -1;

  task automatic play_case();
    u_samples.play(play_first, (play_last < 0) ? tc.sample_count - 1 : play_last);
    u_samples.wait_done();
  endtask

  // Records of the last packet still come after its last sample
  task automatic wait_records(bit via_apb, int cycles);
    int count;
    for (int i = 0; i < cycles; i += 64) begin
      count = via_apb ? apb_records.size() : port_record_count();
      if (count >= tc.records.size())
        break;
      core_cycles(64);
    end
  endtask

  // ==========================================================================
  // Results over APB
  // ==========================================================================

  bit polling      = 0;
  bit poll_running = 0;

  task automatic read_result_registers(output record_t words);
    bit [31:0] first;
    bit [31:0] again;
    for (int attempt = 0; attempt < 4; attempt++) begin
      read_register(REG_RESULT0, first);
      words[0] = first;
      for (int i = 1; i < RECORD_WORDS; i++)
        read_register(REG_RESULT0 + 12'(4 * i), words[i]);
      read_register(REG_RESULT0, again);
      if (again == first)
        return;
    end
    fail("RESULT0 changed during four reads of the result registers in a row");
  endtask

  // Clears STATUS.RESULT before reading, so a record that is formed during
  // the read sets it again and is not missed.
  task automatic poll_results();
    bit [31:0] status;
    record_t   words;
    poll_running = 1;
    while (polling) begin
      read_register(REG_STATUS, status);
      if (status[0]) begin
        write_register(REG_STATUS, 32'h1, 4'b0001);
        read_result_registers(words);
        record_check::format(words, $sformatf("APB record %0d", record_check::sequence_number(words)));
        apb_records.push_back(words);
      end
      apb_cycles($urandom_range(20, 0));
    end
    poll_running = 0;
  endtask

  task automatic start_polling();
    polling = 1;
    fork
      poll_results();
    join_none
    #0;
  endtask

  task automatic stop_polling();
    polling = 0;
    while (poll_running)
      @(posedge apb_clk);
  endtask

  // ==========================================================================
  // End of case
  // ==========================================================================

  function automatic bit same_record(record_t first, record_t second);
    for (int i = 0; i < RECORD_WORDS; i++)
      if (first[i] != second[i])
        return 0;
    return 1;
  endfunction

  task automatic read_counter(string name, output int value);
    bit [31:0] word;
    read_register(counter_address(name), word);
    value = int'(word);
  endtask

  localparam string COUNTER_NAMES [4] = '{"PACKETS", "SKIPPED", "HEADER_ERRORS", "DROPPED"};

  task automatic check_case_end(bit port_drained);
    int        values [string];
    int        count;
    bit [31:0] status;
    record_t   words;
    record_t   received [$];

    expect_true(model_checked, "case ended without a model check");
    stop_lag_watch();
    if (port_drained)
      for (int i = port_base; i < u_sink.records.size(); i++)
        received.push_back(u_sink.records[i]);
    else
      received = apb_records;
    foreach (COUNTER_NAMES[i]) begin
      read_counter(COUNTER_NAMES[i], count);
      values[COUNTER_NAMES[i]] = count;
    end
    read_register(REG_STATUS, status);
    if ($test$plusargs("print_records"))
      foreach (received[i])
        $display("record %0d:%s", i, record_check::as_text(received[i]));
    tc.judge_end(received, port_drained, values, status, shadow.status_cleared);
    tc.judge_lag(start_index, start_lag, record_sums, record_solves);

    // The APB copy of the last record equals what the port delivered
    if (port_drained && received.size() > 0 && values["DROPPED"] == 0) begin
      read_result_registers(words);
      expect_true(same_record(words, received[received.size() - 1]),
                  {"RESULT registers differ from the last port record:", record_check::as_text(words)});
    end
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  // Long enough for the whole case at 8 samples in 11 cycles, the last
  // packet's fit and the end checks, and short enough to stop a hang.
  task automatic start_case(string name, ready_mode_t mode, realtime extra_ns = 0.0);
    u_sink.ready_mode = mode;
    load_case(name);
    arm_watchdog((real'(tc.sample_count) * 11.0 / 8.0 + 2.0 * TAIL_CYCLES) * core_period
                         + extra_ns + 20000.0);
    power_on();
    check_id();
    configure_case();
    begin_model_check();
  endtask

  task automatic run_model_case(string name, ready_mode_t mode);
    start_case(name, mode);
    play_case();
    wait_records(0, TAIL_CYCLES);
    core_cycles(SETTLE_CYCLES);
    check_case_end(1);
  endtask

  // Run time of a case from start to end checks, for the watchdog
  function automatic realtime case_time(test_case other);
    return (real'(other.sample_count) * 11.0 / 8.0 + 2.0 * TAIL_CYCLES + SETTLE_CYCLES) * core_period + 20000.0;
  endfunction

  // Core reset of minimum length between the parts of a run
  task automatic restart_core();
    assert_core_reset();
    #(CORE_RESET_MIN);
    release_core_reset();
    apb_cycles(6);
    shadow.reset();
  endtask

  // Another case in the same run, from a core reset of minimum length
  task automatic run_next_case(string name, ready_mode_t mode);
    restart_core();
    u_sink.ready_mode = mode;
    load_case(name);
    check_id();
    configure_case();
    begin_model_check();
    play_case();
    wait_records(0, TAIL_CYCLES);
    core_cycles(SETTLE_CYCLES);
    check_case_end(1);
  endtask

  // ==========================================================================
  // Watchdog and verdict
  // ==========================================================================

  // A test that follows another in the same run arms its own limit, which
  // replaces the one before.
  int watchdog_armed = 0;

  task automatic arm_watchdog(realtime limit_ns);
    int armed;
    watchdog_armed++;
    armed = watchdog_armed;
    fork
      begin
        #(limit_ns);
        if (armed == watchdog_armed) begin
          fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
          $fatal(1, "watchdog");
        end
      end
    join_none
  endtask

  task automatic finish_run();
    expect_true(u_crossing.cycles > 100, "crossing compared in too few cycles");
    $display("summary: %0d checks, crossing %0d cycles %0d beats, APB %0d okay %0d error %0d abandoned, port %0d records %0d cut, resets core %0d apb %0d",
             verdict::checks, u_crossing.cycles, u_crossing.beats, u_apb.count_ok, u_apb.count_error, u_apb.count_abandoned,
             u_sink.records.size(), u_sink.abandoned, core_resets, apb_resets);
    if (verdict::failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d checks failed", verdict::failures);
      $fatal(1, "%0d checks failed", verdict::failures);
    end
  endtask

endmodule
