// ============================================================================
// evm_analyzer_tb.sv   evm_analyzer self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module evm_analyzer_tb;

  import evm_tb_pkg::*;

  // ==========================================================================
  // Design and harness
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic [11:0]  smp_i;
  logic [11:0]  smp_q;
  logic         smp_valid;
  logic [127:0] xin_data;
  logic         xin_valid;
  logic [127:0] xout_data;
  logic         xout_valid;
  logic [31:0]  res_data;
  logic         res_valid;
  logic         res_ready;
  logic         apb_clk;
  logic         apb_rst_n;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  evm_harness harness (.*);

  evm_analyzer dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .xin_data    (xin_data),
    .xin_valid   (xin_valid),
    .xout_data   (xout_data),
    .xout_valid  (xout_valid),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit has_field(expected_record record, string name, output real value);
    foreach (record.fields[i])
      if (record.fields[i].name == name) begin
        value = record.fields[i].value;
        return 1;
      end
    return 0;
  endfunction

  // Records of the given packets lose their mask results: mask_measured is
  // 0 and the ratios, which must then be 0, are not compared.
  function automatic int drop_mask_results(int first, int last);
    expected_field kept [$];
    int            changed;
    changed = 0;
    foreach (harness.tc.records[i]) begin
      if (harness.tc.records[i].packet < first || harness.tc.records[i].packet > last)
        continue;
      kept.delete();
      foreach (harness.tc.records[i].fields[j])
        if (harness.tc.records[i].fields[j].name == "mask_measured") begin
          harness.tc.records[i].fields[j].value = 0.0;
          kept.push_back(harness.tc.records[i].fields[j]);
          changed++;
        end else if (harness.tc.records[i].fields[j].name.substr(0, 4) != "mask_") begin
          kept.push_back(harness.tc.records[i].fields[j]);
        end
      harness.tc.records[i].fields = kept;
    end
    return changed;
  endfunction

  // ==========================================================================
  // Timing loop
  // ==========================================================================

  // The packets of the impairments case with the largest chip-clock
  // offsets, alone, with a different valid pattern from the full case's run.
  // MASK.BLOCKS is sampled at detection, WINDOW and LOOPS at the start of a
  // measurement. All three are written with other values right after the
  // first packet is detected, which must keep the case's settings. After
  // that packet has ended WINDOW and LOOPS are written back and MASK.BLOCKS
  // as 0, so the last packet has no mask result. The frequency_step case
  // follows after a core reset, with the carrier stepped by 2.5 kHz 50 chips
  // ahead of each window of 64 chips, before the carrier loop has followed.
  // The detect_wrap case follows with detection peaks on both sides of the
  // end of the detector's symbol grid. The sweep_lag cases end the run with
  // packets whose first symbol after the crossing holds equal maxima that
  // are not adjacent, which must not delay the detection by a symbol.
  localparam string FREQUENCY_CASE = "frequency_step";
  localparam string WRAP_CASE      = "detect_wrap";
  localparam string LAG_CASES [2]  = '{"sweep_lag_a3a4", "sweep_lag_a4b5"};

  task automatic run_timing();
    real   value;
    real   largest;
    int    largest_packet;
    int    first_packet;
    int    last_packet;
    int    first_sample;
    int    last_sample;
    bit    found;
    bit [31:0] status;
    packet_info first;
    realtime   later_ns;

    harness.load_case(FREQUENCY_CASE);
    later_ns = harness.case_time(harness.tc);
    harness.load_case(WRAP_CASE);
    later_ns += harness.case_time(harness.tc);
    foreach (LAG_CASES[i]) begin
      harness.load_case(LAG_CASES[i]);
      later_ns += harness.case_time(harness.tc);
    end
    harness.u_sink.ready_mode = READY_ALWAYS;
    harness.load_case("impairments");
    largest = 0.0;
    largest_packet = -1;
    foreach (harness.tc.records[i])
      if (has_field(harness.tc.records[i], "chip_clock_error_ppb", value) && (value > largest || -value > largest)) begin
        largest        = (value < 0.0) ? -value : value;
        largest_packet = harness.tc.records[i].packet;
      end
    first_packet = 1;
    last_packet  = 2;
    void'($value$plusargs("first_packet=%d", first_packet));
    void'($value$plusargs("last_packet=%d", last_packet));
    expect_true(largest_packet >= first_packet && largest_packet <= last_packet,
                $sformatf("packets %0d to %0d leave out packet %0d with the largest chip-clock error",
                          first_packet, last_packet, largest_packet));
    if (!harness.tc.select_packets(first_packet, last_packet, first_sample, last_sample))
      return;
    foreach (harness.tc.records[i]) begin
      found = has_field(harness.tc.records[i], "chip_clock_error_ppb", value);
      expect_true(found, $sformatf("packet %0d has no chip-clock result to check", harness.tc.records[i].packet));
    end
    expect_true(first_packet < last_packet && drop_mask_results(last_packet, last_packet) == 1,
                $sformatf("packet %0d has no mask result to leave out", last_packet));
    harness.play_first = first_sample;
    harness.play_last  = last_sample;

    harness.arm_watchdog((real'(last_sample - first_sample) * 11.0 / 8.0 + 2.0 * TAIL_CYCLES) * harness.core_period
                         + 20000.0 + later_ns);
    harness.power_on();
    harness.check_id();
    harness.configure_case();
    harness.begin_model_check();
    fork
      harness.play_case();
    join_none
    #0;

    // MASK.BLOCKS written during the first packet, and before the second
    do
      harness.read_register(REG_STATUS, status);
    while (!status[9] && harness.u_samples.playing);
    expect_true(status[9], "first packet of the timing run was not measured");
    harness.write_register(REG_MASK, 32'h8);
    harness.write_register(REG_WINDOW, {4'h0, 12'd128, 3'b000, 13'd64});
    harness.write_register(REG_LOOPS, 32'h0);
    first = harness.tc.find_packet(first_packet);
    while (harness.u_samples.index < first.last_sample + 100)
      @(posedge core_clk);
    foreach (harness.tc.config_names[i])
      if (harness.tc.config_names[i] == "WINDOW" || harness.tc.config_names[i] == "LOOPS")
        harness.write_register(register_address(harness.tc.config_names[i]), harness.tc.config_values[i]);
    harness.write_register(REG_MASK, 32'h0);
    harness.u_samples.wait_done();
    harness.wait_records(0, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    harness.check_case_end(1);

    harness.play_first = 0;
    harness.play_last  = -1;
    harness.run_next_case(FREQUENCY_CASE, READY_RANDOM);
    harness.run_next_case(WRAP_CASE, READY_RANDOM);
    foreach (LAG_CASES[i])
      harness.run_next_case(LAG_CASES[i], READY_RANDOM);
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  // The residual pass of the first window is bracketed from the ports. It
  // starts SUMS_CYCLES + SOLVE_CYCLES after the sums pass starts, which is
  // no earlier than STATUS.BUSY rising, and it ends before word 0 of its
  // record reaches the result port.
  task automatic run_workload();
    bit [31:0] value;
    bit [31:0] id;
    realtime   idle_read   = 0.0;
    realtime   read_start;
    realtime   from_ns;
    realtime   to_ns;
    int        sums_count;
    int        solve_count;
    int        residual_count;
    int        index_to;
    int        index_from;
    packet_info next;

    harness.start_case("workload", READY_ALWAYS);
    harness.turn_vote_chips();
    harness.read_register(REG_ID, id);

    // WINDOW.LENGTH above 4,096 acts as 4,096
    expect_true(harness.shadow.value[1][12:0] == 13'd4096, "workload case does not measure 4,096 chips");
    harness.write_register(REG_WINDOW, {harness.shadow.value[1][31:13], 13'h1FFF});
    expect_true(harness.shadow.value[0][1] == 1, "workload runs with CTRL.MASK_EN at 0");
    expect_true(harness.tc.packets.size() >= 2, "workload case has no second packet");

    fork
      harness.play_case();
    join_none

    forever begin
      read_start = $realtime;
      harness.read_register(REG_STATUS, value);
      if (value[8])
        break;
      idle_read = read_start;
    end
    while (harness.u_sink.records.size() == 0)
      @(posedge core_clk);
    to_ns    = harness.u_sink.record_start[0];
    index_to = harness.u_samples.index - int'(($realtime - to_ns) / harness.core_period * 8.0 / 11.0);

    harness.read_register(REG_SUMS_CYCLES, value);
    sums_count = int'(value);
    harness.read_register(REG_SOLVE_CYCLES, value);
    solve_count = int'(value);
    harness.read_register(REG_RESIDUAL_CYCLES, value);
    residual_count = int'(value);
    from_ns    = idle_read + real'(sums_count + solve_count) * harness.core_period;
    index_from = index_to - int'((to_ns - from_ns) / harness.core_period * 8.0 / 11.0);

    expect_true(harness.u_sink.records[0][0][12:0] == 13'd4096, "first workload window is not 4,096 chips");
    expect_true(sums_count > 0 && solve_count > 0 && residual_count > 0,
                $sformatf("cycle registers read %0d %0d %0d", sums_count, solve_count, residual_count));
    expect_true(to_ns - from_ns >= real'(residual_count) * harness.core_period,
                $sformatf("peak window %0.1f to %0.1f ns is shorter than RESIDUAL_CYCLES %0d", from_ns, to_ns, residual_count));
    next = harness.tc.find_packet(harness.tc.records[0].packet + 1);
    expect_true(next != null && next.first_sample <= index_from && index_to <= next.last_sample,
                $sformatf("samples %0d to %0d streamed during the residual pass lie outside the next packet",
                          index_from, index_to));

    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE sums_cycles %0d", sums_count);
    $display("FIGURE solve_cycles %0d", solve_count);
    $display("FIGURE residual_cycles %0d", residual_count);
    $display("FIGURE peak_from_ns %0.3f", from_ns);
    $display("FIGURE peak_to_ns %0.3f", to_ns);

    harness.u_samples.wait_done();
    harness.wait_records(0, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    harness.check_case_end(1);
  endtask

  // ==========================================================================
  // Results over APB only
  // ==========================================================================

  task automatic run_apb_only();
    harness.start_case("packet_end", READY_NEVER);
    harness.start_polling();
    harness.play_case();
    harness.wait_records(1, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    harness.stop_polling();

    expect_true(harness.tc.records.size() >= 2, "APB-only case has fewer than two records, so nothing is dropped");
    expect_true(harness.u_sink.records.size() == 0, "a record left the port with res_ready at 0");
    expect_true(res_valid == 1, "result port does not hold the first record");
    expect_true(harness.apb_records.size() > 0, "no record read over APB");
    if (harness.apb_records.size() > 0)
      expect_true(res_data == harness.apb_records[0][0],
                  $sformatf("port holds %08h, word 0 of the first record is %08h", res_data, harness.apb_records[0][0]));
    harness.check_case_end(0);
  endtask

  // ==========================================================================
  // WINDOW.START below 128
  // ==========================================================================

  // START values below 128 act as 128, and WINDOW reads back as written.
  // The packet is played once for each START, every time from a core reset
  // released in the same slot of the valid pattern and started the same
  // number of cycles later, so each play meets the design in the same state.
  // Every record must then equal the one of START 128 word for word.
  localparam string     START_CASE        = "lanes_1001";
  localparam int        START_DELAY_CYCLES = 600;
  localparam bit [11:0] START_VALUES [4]  = '{12'd128, 12'd0, 12'd64, 12'd127};

  bit start_played = 0;

  function automatic realtime window_start_bound();
    return real'($size(START_VALUES)) * (real'(harness.tc.sample_count) * 11.0 / 8.0 + real'(START_DELAY_CYCLES)
                                         + real'(TAIL_CYCLES + SETTLE_CYCLES)) * harness.core_period;
  endfunction

  task automatic play_window_start(bit [11:0] start, output record_t words, output bit found);
    bit [31:0] window;
    bit [31:0] value;
    int        records;

    found = 0;
    foreach (harness.tc.config_names[i])
      if (harness.tc.config_names[i] == "WINDOW")
        window = {harness.tc.config_values[i][31:28], start, harness.tc.config_values[i][15:0]};

    // core reset released in slot 0 of the valid pattern
    harness.assert_core_reset();
    harness.core_cycles(32);
    do
      @(negedge core_clk);
    while (harness.u_samples.phase != 0);
    harness.release_core_reset();
    start_played = 0;
    fork
      begin
        harness.core_cycles(START_DELAY_CYCLES);
        @(negedge core_clk);
        start_played = 1;
        harness.u_samples.play(0, harness.tc.sample_count - 1);
      end
    join_none
    harness.apb_cycles(6);
    harness.shadow.reset();
    records = harness.u_sink.records.size();

    // case settings with START replaced
    harness.configure_case();
    harness.write_register(REG_WINDOW, window);
    harness.read_register(REG_WINDOW, value);
    expect_true(value == window, $sformatf("WINDOW written as %08h reads %08h", window, value));
    expect_true(!start_played, $sformatf("START %0d: settings not written before the packet", start));

    while (!start_played)
      @(posedge core_clk);
    harness.u_samples.wait_done();
    for (int i = 0; i < TAIL_CYCLES && harness.u_sink.records.size() == records; i += 64)
      harness.core_cycles(64);
    harness.core_cycles(SETTLE_CYCLES);

    harness.read_register(REG_PACKETS, value);
    expect_true(value == 1, $sformatf("START %0d: PACKETS is %0d after one packet", start, value));
    harness.read_register(REG_SKIPPED, value);
    expect_true(value == 0, $sformatf("START %0d: SKIPPED is %0d after one packet", start, value));
    harness.check_registers($sformatf("after the packet with START %0d", start));
    expect_true(harness.u_sink.records.size() == records + 1,
                $sformatf("START %0d: %0d records for one packet", start, harness.u_sink.records.size() - records));
    if (harness.u_sink.records.size() > records) begin
      words = harness.u_sink.records[records];
      found = 1;
    end
  endtask

  task automatic check_window_start();
    record_t reference;
    record_t words;
    bit      found;
    int      length;

    harness.load_case(START_CASE);
    harness.u_sink.ready_mode = READY_RANDOM;
    length = 0;
    foreach (harness.tc.config_names[i])
      if (harness.tc.config_names[i] == "WINDOW")
        length = int'(harness.tc.config_values[i][12:0]);
    expect_true(length >= 64 && length <= 4096, $sformatf("%s has no WINDOW.LENGTH to keep", START_CASE));

    play_window_start(START_VALUES[0], reference, found);
    if (!found)
      return;
    expect_true(int'(reference[0][12:0]) == length,
                $sformatf("START 128: window of %0d chips, expected %0d", reference[0][12:0], length));
    for (int k = 1; k < $size(START_VALUES); k++) begin
      play_window_start(START_VALUES[k], words, found);
      if (!found)
        continue;
      for (int i = 0; i < RECORD_WORDS; i++)
        expect_true(words[i] == reference[i],
                    $sformatf("START %0d: record word %0d is %08h, with START 128 %08h", START_VALUES[k], i, words[i],
                              reference[i]));
    end
    $display("WINDOW.START 0, 64 and 127 compared with 128 on %s:%s", START_CASE, record_check::as_text(reference));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic bit [31:0] reset_value(bit [11:0] address, bit [31:0] id);
    int index;
    index = rw_index(address);
    if (address == REG_ID)
      return id;
    if (index >= 0)
      return RW_RESET[index];
    return 0;
  endfunction

  task automatic check_all_registers(string when, bit [31:0] id, bit [31:0] read_only [int]);
    bit [31:0] value;
    bit [31:0] expected;
    for (int address = 0; address <= REG_LAST; address += 4) begin
      harness.read_register(12'(address), value);
      if (rw_index(12'(address)) >= 0)
        expected = harness.shadow.value[rw_index(12'(address))];
      else
        expected = read_only[address];
      expect_true(value == expected, $sformatf("%s: %03h reads %08h, expected %08h", when, address, value, expected));
    end
  endtask

  task automatic check_register_map();
    bit [31:0] value;
    bit [31:0] id;
    bit [31:0] data;
    bit [31:0] read_only [int];
    bit [11:0] address;
    bit [3:0]  strobe;
    bit [11:0] unmapped [$];

    // reset values
    harness.read_register(REG_ID, id);
    for (int a = 0; a <= REG_LAST; a += 4)
      read_only[a] = reset_value(12'(a), id);
    check_all_registers("after reset", id, read_only);

    // unmapped space and byte address bits
    unmapped = '{12'h078, 12'h07C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h404, 12'h7FC, 12'h800, 12'h81C, 12'hC04, 12'hFFC};
    repeat (4)
      unmapped.push_back(12'h078 + 12'($urandom_range(12'hF87, 0)));
    foreach (unmapped[i]) begin
      harness.read_register(unmapped[i], value);
      expect_true(value == 0, $sformatf("unmapped %03h reads %08h", unmapped[i], value));
    end
    for (int low = 1; low < 4; low++) begin
      harness.read_register(REG_DETECT + 12'(low), value);
      expect_true(value == harness.shadow.value[2], $sformatf("DETECT at byte offset %0d reads %08h", low, value));
    end

    // RW fields and byte strobes
    for (int i = 0; i < RW_COUNT; i++) begin
      harness.write_register(RW_ADDRESS[i], 32'hFFFF_FFFF);
      harness.check_registers("all ones");
      harness.write_register(RW_ADDRESS[i], 32'h0000_0000);
      harness.check_registers("all zeros");
      repeat (6) begin
        data    = $urandom;
        strobe  = 4'($urandom);
        address = RW_ADDRESS[i] + 12'($urandom_range(3, 0));
        harness.write_register(address, data, strobe);
        harness.check_registers($sformatf("strobe %04b", strobe));
      end
      harness.write_register(RW_ADDRESS[i], RW_RESET[i]);
    end

    // writes to read-only and unmapped addresses
    for (int a = 0; a <= REG_LAST; a += 4)
      if (rw_index(12'(a)) < 0 && a != int'(REG_STATUS))
        harness.write_register(12'(a), $urandom);
    harness.write_register(REG_STATUS, 32'hFFFF_FFF0);
    foreach (unmapped[i])
      harness.write_register(unmapped[i], $urandom);
    check_all_registers("after writes to read-only and unmapped addresses", id, read_only);
  endtask

  // Each pass clears STATUS and reads the counters around it. A counter
  // that moved after the clear must show its bit, and one that did not
  // move since before the clear must not.
  localparam bit [11:0] EVENT_COUNTERS [4] = '{REG_PACKETS, REG_SKIPPED, REG_HEADER_ERRORS, REG_DROPPED};

  bit [3:0] events_seen = 0;

  task automatic read_event_counters(output int counts [4]);
    bit [31:0] value;
    for (int b = 0; b < 4; b++) begin
      harness.read_register(EVENT_COUNTERS[b], value);
      counts[b] = int'(value);
    end
  endtask

  task automatic clear_status_pass();
    int        counts_before [4];
    int        counts_cleared [4];
    int        counts_later [4];
    bit [31:0] status_after_clear;
    bit [31:0] status_later;
    bit [31:0] enable;

    enable = harness.shadow.value[5];
    read_event_counters(counts_before);
    harness.write_register(REG_STATUS, 32'hF, 4'b0001);
    harness.read_register(REG_STATUS, status_after_clear);
    read_event_counters(counts_cleared);
    harness.apb_cycles($urandom_range(300, 0));
    read_event_counters(counts_later);
    harness.read_register(REG_STATUS, status_later);

    for (int b = 0; b < 4; b++) begin
      if (counts_cleared[b] == counts_before[b])
        expect_true(!status_after_clear[b], $sformatf("STATUS bit %0d set after its clear with no new event", b));
      if (counts_later[b] > counts_cleared[b])
        expect_true(status_later[b], $sformatf("STATUS bit %0d clear after an event that followed the clear", b));
      if (counts_later[b] == counts_before[b])
        expect_true(!status_later[b], $sformatf("STATUS bit %0d set with no event since the clear", b));
    end
    events_seen |= status_later[3:0];

    harness.apb_cycles(4);
    if ((status_later[3:0] & enable[3:0]) != 0)
      expect_true(apb_irq == 1, $sformatf("apb_irq is 0 with STATUS %08h and IRQ_ENABLE %08h", status_later, enable));
  endtask

  task automatic check_interrupts();
    bit [31:0] status;
    harness.write_register(REG_IRQ_ENABLE, 0);
    harness.apb_cycles(4);
    expect_true(apb_irq == 0, "apb_irq is 1 with IRQ_ENABLE at 0");
    harness.read_register(REG_STATUS, status);
    for (int b = 0; b < 4; b++)
      if (status[b]) begin
        harness.write_register(REG_IRQ_ENABLE, 32'(1) << b);
        harness.apb_cycles(4);
        expect_true(apb_irq == 1, $sformatf("apb_irq is 0 with STATUS bit %0d and its enable set", b));
        harness.write_register(REG_STATUS, 32'(1) << b, 4'b1110);
        harness.read_register(REG_STATUS, status);
        expect_true(status[b], $sformatf("STATUS bit %0d cleared by a write without its byte strobe", b));
        harness.write_register(REG_STATUS, 32'(1) << b, 4'b0001);
        harness.read_register(REG_STATUS, status);
        expect_true(!status[b], $sformatf("STATUS bit %0d not cleared by writing 1", b));
        harness.apb_cycles(4);
        expect_true(apb_irq == 0, $sformatf("apb_irq is 1 after STATUS bit %0d was cleared", b));
      end
    harness.write_register(REG_IRQ_ENABLE, 32'hF);
    harness.apb_cycles(4);
    expect_true(apb_irq == 0, "apb_irq is 1 with every STATUS bit clear");
  endtask

  task automatic run_registers();
    realtime start_ns;

    harness.load_case(START_CASE);
    start_ns = window_start_bound();
    harness.u_sink.ready_mode = READY_RANDOM;
    harness.load_case("header_error");
    harness.arm_watchdog((real'(harness.tc.sample_count) * 11.0 / 8.0 + 2.0 * TAIL_CYCLES) * harness.core_period
                         + 400000.0 + start_ns);
    harness.power_on();
    check_register_map();

    harness.configure_case();
    harness.write_register(REG_IRQ_ENABLE, 32'hF);
    harness.begin_model_check();
    fork
      harness.play_case();
    join_none
    #0;
    while (harness.u_samples.playing)
      clear_status_pass();
    for (int i = 0; i < 20; i++)
      clear_status_pass();
    harness.wait_records(0, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    expect_true(events_seen[0] && events_seen[2], $sformatf("STATUS showed only events %04b during the case", events_seen));
    harness.check_case_end(1);
    check_interrupts();
    check_window_start();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  typedef enum int {RESET_CORE, RESET_APB, RESET_BOTH} reset_kind_t;

  localparam int      HANDSHAKE_OFFSETS  = 26;
  localparam int      FLAG_RELEASE_EDGES = 4;
  localparam realtime APB_PERIOD         = 20.0;
  localparam realtime CORE_RESET_MIN     = 160.0;
  localparam realtime APB_RESET_MIN      = 80.0;

  bit looping = 0;

  task automatic loop_traffic();
    while (looping) begin
      harness.u_samples.play(0, harness.tc.sample_count - 1);
      while (looping && harness.u_samples.playing)
        @(posedge core_clk);
    end
    harness.u_samples.stop();
  endtask

  // Values that keep the analyzer finding packets and forming short windows
  function automatic bit [31:0] random_value(int index);
    case (index)
      0:       return ($urandom_range(3, 0) == 0) ? 32'h1 : 32'h3;
      1:       return {4'h0, 12'($urandom_range(300, 128)), 3'b000, 13'($urandom_range(700, 64))};
      2:       return {8'h0, 8'($urandom_range(140, 60)), 16'($urandom_range(512, 128))};
      3:       return {16'h0, 4'($urandom_range(11, 7)), 4'($urandom_range(5, 1)), 4'($urandom_range(14, 10)),
                       4'($urandom_range(6, 2))};
      4:       return 32'($urandom_range(512, 16));
      default: return 32'($urandom_range(15, 0));
    endcase
  endfunction

  task automatic random_activity();
    int        index;
    bit [31:0] value;
    repeat ($urandom_range(3, 0)) begin
      index = $urandom_range(RW_COUNT - 1, 0);
      case ($urandom_range(3, 0))
        0:       harness.write_register(RW_ADDRESS[index], random_value(index));
        1:       harness.write_register(REG_STATUS, $urandom, 4'($urandom));
        2:       harness.read_register(12'($urandom_range(REG_LAST, 0)), value);
        default: harness.read_register(RW_ADDRESS[index], value);
      endcase
    end
    #($urandom_range(1500, 0) * 1.0);
  endtask

  task automatic pulse(reset_kind_t kind, int variant);
    realtime start;
    start = $realtime;
    if (kind != RESET_APB)
      harness.assert_core_reset();
    if (kind != RESET_CORE)
      harness.assert_apb_reset();
    case (kind)
      RESET_CORE: begin
        harness.wait_until(start + CORE_RESET_MIN);
        harness.release_core_reset();
      end
      RESET_APB: begin
        harness.wait_until(start + APB_RESET_MIN);
        harness.release_apb_reset();
      end
      default: begin
        if (variant == 1) begin
          harness.wait_until(start + APB_RESET_MIN);
          harness.release_apb_reset();
          harness.wait_until(start + CORE_RESET_MIN);
          harness.release_core_reset();
        end else begin
          harness.wait_until(start + CORE_RESET_MIN);
          harness.release_both_resets();
        end
      end
    endcase
  endtask

  // One access is hit by the reset at the given core_clk cycle after its
  // setup phase starts, and another starts at the release, with its setup
  // phase sampled by the 1st to 5th apb_clk edge after it. It ends with
  // PSLVERR from the 1st to 4th edge and completes normally from the 5th.
  task automatic reset_during_access(reset_kind_t kind, bit write, int offset, int variant);
    int             index;
    bit [11:0]      address;
    bit [31:0]      data;
    bit [3:0]       strobe;
    bit [31:0]      read_data;
    access_result_t result;
    access_result_t first_result;
    bit             done;
    realtime        launch;
    bit             first_write;
    int             first_index;
    bit [31:0]      first_data;
    int             first_edge;
    access_result_t first_expected;

    random_activity();

    index   = $urandom_range(RW_COUNT - 1, 0);
    address = RW_ADDRESS[index];
    data    = random_value(index);
    strobe  = ($urandom_range(1, 0) == 0) ? 4'b1111 : 4'($urandom_range(15, 1));
    @(posedge apb_clk);
    launch = $realtime + APB_PERIOD;
    done   = 0;
    fork
      begin
        apb_port::access(write, address, data, strobe, 0, read_data, result);
        done = 1;
      end
    join_none
    harness.wait_until(harness.clear_time(launch + real'(offset) * harness.core_period + real'($urandom_range(800, 0)) / 1000.0));

    pulse(kind, variant);

    first_write    = 1'($urandom);
    first_index    = $urandom_range(RW_COUNT - 1, 0);
    first_data     = random_value(first_index);
    first_edge     = 1 + offset % (FLAG_RELEASE_EDGES + 1);
    first_expected = (first_edge > FLAG_RELEASE_EDGES) ? ACCESS_OK : ACCESS_ERROR;
    expect_true(done, $sformatf("APB access hit by the reset at cycle %0d was still open at the release", offset));
    apb_port::access(first_write, RW_ADDRESS[first_index], first_data, 4'b1111, first_edge, read_data,
                     first_result);
    while (!done)
      @(posedge apb_clk);

    expect_true(first_result == first_expected,
                $sformatf("access with its setup phase at edge %0d after the release of %s ended %s, expected %s",
                          first_edge, kind.name(), first_result.name(), first_expected.name()));

    // A write from the 5th edge on lands after the core reset
    if (write)
      harness.shadow.note(address, data, strobe, result);
    if (kind != RESET_APB)
      harness.shadow.reset();
    if (first_write)
      harness.shadow.note(RW_ADDRESS[first_index], first_data, 4'b1111, first_result);

    harness.apb_cycles(6);
    harness.check_registers($sformatf("%s reset at cycle %0d of a %s", kind.name(), offset, write ? "write" : "read"));
  endtask

  // A core reset while a record is on the port cuts it, and the next word
  // after the reset must start a new record.
  task automatic reset_during_record(reset_kind_t kind);
    int records;
    int abandoned;
    harness.write_register(REG_WINDOW, {4'h0, 12'd128, 3'b000, 13'($urandom_range(300, 64))});
    harness.u_sink.ready_mode    = READY_RANDOM;
    harness.u_sink.stall_percent = 80;
    for (int i = 0; i < 150000 && harness.u_sink.word_count < 3; i++)
      @(posedge core_clk);
    expect_true(harness.u_sink.word_count >= 3, "no record reached the port before the reset");
    records   = harness.u_sink.records.size();
    abandoned = harness.u_sink.abandoned;
    #($urandom_range(8000, 0) / 1000.0);
    pulse(kind, 0);
    harness.apb_cycles(8);
    if (kind == RESET_APB) begin
      for (int i = 0; i < 2000 && harness.u_sink.records.size() == records; i++)
        @(posedge core_clk);
      expect_true(harness.u_sink.records.size() == records + 1, "record on the port did not complete across apb_rst_n");
    end else begin
      expect_true(harness.u_sink.abandoned == abandoned + 1, "core_rst_n did not cut the record on the port");
      harness.shadow.reset();
    end
    harness.u_sink.stall_percent = 30;
    harness.check_registers("after the reset during a record");
  endtask

  // SOLVE_CYCLES takes its new value when the residual pass starts, and a
  // pass of 600 chips lasts about 200 cycles at 3 lanes. The reset is
  // asserted after two register reads (about 35 cycles) once the value has
  // changed, and STATUS must then still show BUSY with no new record.
  localparam int PASS_WINDOW = 600;

  task automatic reset_during_residual(reset_kind_t kind);
    bit [31:0] status;
    bit [31:0] solve_count;
    bit [31:0] previous;
    realtime   start_time;
    bit        started;
    bit        hit;
    int        attempts;

    // the case's settings, and a window that takes effect from the next packet
    harness.configure_case();
    harness.write_register(REG_WINDOW, {4'h0, 12'd128, 3'b000, 13'(PASS_WINDOW)});
    harness.read_register(REG_SOLVE_CYCLES, previous);
    hit      = 0;
    attempts = 0;
    while (!hit && attempts < 6) begin
      status = 0;
      for (int i = 0; i < 20000 && !status[8]; i++)
        harness.read_register(REG_STATUS, status);
      if (!status[8])
        break;
      attempts++;
      harness.write_register(REG_STATUS, 32'h1, 4'b0001);
      started = 0;
      while (!started && status[8]) begin
        harness.read_register(REG_SOLVE_CYCLES, solve_count);
        start_time = $realtime;
        started    = solve_count != previous;
        if (!started)
          harness.read_register(REG_STATUS, status);
      end
      previous = solve_count;
      if (started) begin
        harness.read_register(REG_STATUS, status);
        hit = status[8] && !status[0];
      end
    end
    expect_true(hit, $sformatf("no reset landed in a residual pass in %0d windows", attempts));
    looping = 0;
    harness.u_samples.stop();
    $display("%s reset in the residual pass of window %0d, %0.0f ns after SOLVE_CYCLES changed", kind.name(),
             attempts, $realtime - start_time);
    pulse(kind, 0);
  endtask

  task automatic run_resets(reset_kind_t kind);
    int variants;
    harness.u_sink.ready_mode = READY_RANDOM;
    harness.load_case("rates_short");
    harness.arm_watchdog((real'(harness.tc.sample_count) * 11.0 / 8.0 + 2.0 * TAIL_CYCLES) * 2.0 * harness.core_period
                         + 3.0e6);
    harness.power_on();
    harness.configure_case();

    // random state with traffic
    looping = 1;
    fork
      loop_traffic();
    join_none
    reset_during_record(kind);
    $display("reset during a record done at %0.0f ns", $realtime);
    variants = (kind == RESET_BOTH) ? 2 : 1;
    for (int write = 0; write < 2; write++)
      for (int variant = 0; variant < variants; variant++)
        for (int offset = 0; offset < HANDSHAKE_OFFSETS; offset++)
          reset_during_access(kind, write[0], offset, variant);
    $display("resets during APB handshakes done at %0.0f ns", $realtime);

    // Clean start and the whole case against the model. A core reset is
    // taken in a residual pass, so nothing of the cut pass may reach the
    // case's records.
    if (kind == RESET_APB) begin
      looping = 0;
      harness.u_samples.stop();
      pulse(RESET_BOTH, 0);
    end else begin
      reset_during_residual(kind);
    end
    harness.shadow.reset();
    harness.apb_cycles(6);
    harness.begin_model_check();
    harness.u_sink.ready_mode = READY_RANDOM;
    harness.configure_case();
    harness.play_case();
    harness.wait_records(0, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    harness.check_case_end(1);
  endtask

  // ==========================================================================
  // 1 Mb/s window after a missed SFD
  // ==========================================================================

  localparam int HEADER_WAIT_CYCLES = 4095;
  localparam int DETECTION_BOUND    = 528;
  // The detector sees a packet end about 200 cycles after its last sample,
  // and a STATUS read takes up to 20 cycles.
  localparam int END_LIMIT          = 400;
  // Cases played after the one_axis case, each from a core reset
  localparam string NOISY_CASE      = "low_snr";
  localparam string STEP_CASE       = "phase_step";
  localparam string NOISY_STEP_CASE = "noisy_step";
  localparam string SHORT_AXIS_CASE = "one_axis_short";

  // Packet 0 is first cut in its SYNC field, after its measurement has
  // started, so no header can come. The measurement must end and count a
  // skip 4,095 cycles after the packet left the pins, and the whole case
  // played next must then be measured. The low_snr case follows after a
  // core reset. Its Barker chips are often wrong alone but never after
  // despreading, so every header must decode and every window match. In
  // the phase_step case that follows, the carrier turns by a quarter between
  // the last two detection symbols. That turns one of the three squared
  // peak products by half a turn, so the coarse frequency holds only if the
  // detector sums all three. The noisy_step case repeats the step at a chip
  // SNR of 10 dB, where the carrier loop cannot pull in a coarse frequency
  // that far off. The one_axis_short case ends the run with two
  // 1 Mb/s windows of 82 chips, whose IQ terms must read as not measured.
  task automatic run_one_axis();
    packet_info packet;
    bit [31:0]  status;
    bit [31:0]  value;
    int         cut;
    realtime    cut_time;
    int         elapsed;
    realtime    later_ns;

    harness.load_case(NOISY_CASE);
    later_ns = harness.case_time(harness.tc);
    harness.load_case(STEP_CASE);
    later_ns += harness.case_time(harness.tc);
    harness.load_case(NOISY_STEP_CASE);
    later_ns += harness.case_time(harness.tc);
    harness.load_case(SHORT_AXIS_CASE);
    later_ns += harness.case_time(harness.tc);
    harness.u_sink.ready_mode = READY_ALWAYS;
    harness.load_case("one_axis");
    packet = harness.tc.find_packet(0);
    if (packet == null) begin
      fail("one_axis case has no packet 0");
      return;
    end
    cut = packet.first_sample + 2000;
    expect_true(cut < packet.last_sample, "one_axis packet is too short to cut in its SYNC field");
    harness.arm_watchdog((real'(harness.tc.sample_count + cut) * 11.0 / 8.0 + 2.0 * TAIL_CYCLES + HEADER_WAIT_CYCLES)
                         * harness.core_period + 20000.0 + later_ns);
    harness.power_on();
    harness.check_id();
    harness.configure_case();

    // cut packet
    harness.u_samples.play(0, cut);
    harness.u_samples.wait_done();
    cut_time = $realtime;
    harness.core_cycles(HEADER_WAIT_CYCLES - 100);
    harness.read_register(REG_STATUS, status);
    expect_true(status[9], $sformatf("STATUS is %08h, measurement ended before the header wait", status));

    // measurement ended and skipped
    do begin
      harness.read_register(REG_STATUS, status);
      elapsed = int'(($realtime - cut_time) / harness.core_period);
    end while (status[9] && elapsed < HEADER_WAIT_CYCLES + END_LIMIT);
    expect_true(!status[9], $sformatf("measurement of a packet with no SFD still running %0d cycles after it ended",
                                      elapsed));
    expect_true(status[1], $sformatf("STATUS is %08h after a packet with no SFD", status));
    harness.read_register(REG_SKIPPED, value);
    expect_true(value == 1, $sformatf("SKIPPED is %0d after a packet with no SFD", value));
    harness.read_register(REG_PACKETS, value);
    expect_true(value == 0, $sformatf("PACKETS is %0d after a packet with no SFD", value));
    expect_true(harness.u_sink.records.size() == 0, "record sent for a packet with no SFD");
    $display("packet cut at sample %0d, measurement ended within %0d cycles", cut, elapsed);

    // whole case after it
    harness.tc.skipped.push_back(-1);
    harness.tc.counters["SKIPPED"] = 1;
    harness.begin_model_check();
    harness.play_case();
    harness.wait_records(0, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    harness.check_case_end(1);
    foreach (harness.u_sink.records[i])
      expect_true(!harness.u_sink.records[i][0][16], "IQ terms reported as measured in a 1 Mb/s window");

    harness.run_next_case(NOISY_CASE, READY_RANDOM);
    harness.run_next_case(STEP_CASE, READY_RANDOM);
    harness.run_next_case(NOISY_STEP_CASE, READY_RANDOM);
    harness.run_next_case(SHORT_AXIS_CASE, READY_ALWAYS);
  endtask

  // ==========================================================================
  // Frames at SIFS, mask enable toggled while a packet waits
  // ==========================================================================

  // Packet 1 waits in the delay buffer while packet 0's window holds the
  // chip buffer. CTRL.MASK_EN is cleared late in packet 0 and set again
  // after packet 1's detection, before its measurement starts. Packet 0
  // loses its mask results, and packet 1 has none because the mask unit was
  // off at its detection. Every other result, and every later packet, stays
  // as the model gives it.
  task automatic run_sifs();
    packet_info     earlier;
    packet_info     packet;
    bit [31:0]      status;

    harness.u_sink.ready_mode = READY_RANDOM;
    harness.load_case("sifs");
    earlier = harness.tc.find_packet(0);
    packet  = harness.tc.find_packet(1);
    if (earlier == null || packet == null) begin
      fail("sifs case has no packets 0 and 1");
      return;
    end
    expect_true(drop_mask_results(0, 1) == 2, "sifs case has no mask results for packets 0 and 1");
    harness.arm_watchdog((real'(harness.tc.sample_count) * 11.0 / 8.0 + 2.0 * TAIL_CYCLES) * harness.core_period
                         + 20000.0);
    harness.power_on();
    harness.check_id();
    harness.configure_case();
    harness.begin_model_check();
    fork
      harness.play_case();
    join_none
    #0;

    // mask unit off late in packet 0
    while (harness.u_samples.index < earlier.last_sample - 2000)
      @(posedge core_clk);
    harness.write_register(REG_CTRL, 32'h1);
    harness.read_register(REG_STATUS, status);
    expect_true(status[9] && harness.u_samples.index < earlier.last_sample,
                $sformatf("STATUS is %08h, packet 0 not measured when CTRL.MASK_EN was cleared", status));

    // on again while packet 1 waits
    while (harness.u_samples.index < packet.first_sample + DETECTION_BOUND + 32)
      @(posedge core_clk);
    harness.read_register(REG_STATUS, status);
    expect_true(status[8] && !status[9], $sformatf("STATUS is %08h, packet 1 is not waiting", status));
    harness.write_register(REG_CTRL, 32'h3);
    harness.read_register(REG_STATUS, status);
    expect_true(status[8] && !status[9], $sformatf("STATUS is %08h, packet 1 started before CTRL.MASK_EN was set", status));
    harness.u_samples.wait_done();
    harness.wait_records(0, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    harness.check_case_end(1);
    expect_true(harness.tc.records.size() >= 2 && harness.tc.skipped.size() >= 1,
                "sifs case needs a measured frame at SIFS and a skipped one");
  endtask

  // ==========================================================================
  // Impairments, mask measurement abandoned in its divide phase
  // ==========================================================================

  // The mask ratios of a packet are divided one after another in the 310
  // cycles after its last block. CTRL.MASK_EN is cleared 160 cycles after
  // packet 2's last block, counted from the read that saw MEASURING rise,
  // which lies in that phase, and set again before packet 3 is detected.
  // Packet 2 then has no mask result, and packet 3, whose tones give each
  // offset its own ratio, must show all four in their places. The
  // leakage_short case follows after a core reset, with -15 dBc leakage in
  // windows of 64 chips, where the Gram entry that joins the leakage and
  // frequency terms weighs most against the frequency term. The
  // peak_outlier case follows with one chip of each window sent with an
  // error of about 56 + 56j LSB, the peak of its window, in every lane. The
  // low_level case ends the run with windows at 56 LSB a part whose chips
  // all have bit 3 of I + Q set, and whose slopes load lane 0 with many
  // chips of the same sign on the 1 - j diagonal.
  localparam int    ABANDONED_PACKET = 2;
  localparam int    ABANDON_OFFSET   = 160;
  localparam string LEAKAGE_CASE     = "leakage_short";
  localparam string OUTLIER_CASE     = "peak_outlier";
  localparam string LOW_LEVEL_CASE   = "low_level";

  task automatic run_impairments();
    packet_info     packet;
    packet_info     next;
    bit [31:0]      status;
    int             blocks;
    realtime        detection;
    realtime        later_ns;

    harness.load_case(LEAKAGE_CASE);
    later_ns = harness.case_time(harness.tc);
    harness.load_case(OUTLIER_CASE);
    later_ns += harness.case_time(harness.tc);
    harness.load_case(LOW_LEVEL_CASE);
    later_ns += harness.case_time(harness.tc);
    harness.u_sink.ready_mode = READY_RANDOM;
    harness.load_case("impairments");
    packet = harness.tc.find_packet(ABANDONED_PACKET);
    next   = harness.tc.find_packet(ABANDONED_PACKET + 1);
    if (packet == null || next == null) begin
      fail("impairments case has no packets 2 and 3");
      return;
    end
    expect_true(drop_mask_results(ABANDONED_PACKET, ABANDONED_PACKET) == 1,
                "impairments case has no mask result for packet 2");
    blocks = 0;
    foreach (harness.tc.config_names[i])
      if (harness.tc.config_names[i] == "MASK")
        blocks = int'(harness.tc.config_values[i][15:0]);
    expect_true(blocks > 0, "impairments case measures no mask blocks");
    harness.turn_vote_chips();

    harness.arm_watchdog((real'(harness.tc.sample_count) * 11.0 / 8.0 + 2.0 * TAIL_CYCLES) * harness.core_period
                         + 20000.0 + later_ns);
    harness.power_on();
    harness.check_id();
    harness.configure_case();
    harness.begin_model_check();
    fork
      harness.play_case();
    join_none
    #0;

    // detection of packet 2
    while (harness.u_samples.index < packet.first_sample)
      @(posedge core_clk);
    do
      harness.read_register(REG_STATUS, status);
    while (!status[9] && harness.u_samples.index < packet.last_sample);
    detection = $realtime;
    expect_true(status[9], "packet 2 of the impairments case was not measured");

    // mask unit off in the divide phase, on again before packet 3
    harness.wait_until(detection + (real'(blocks) * 64.0 * 11.0 / 8.0 + real'(ABANDON_OFFSET)) * harness.core_period);
    harness.write_register(REG_CTRL, 32'h1);
    harness.core_cycles(1000);
    harness.write_register(REG_CTRL, 32'h3);
    expect_true(harness.u_samples.index < next.first_sample, "CTRL.MASK_EN set again after packet 3 began");
    harness.u_samples.wait_done();
    harness.wait_records(0, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    harness.check_case_end(1);

    harness.run_next_case(LEAKAGE_CASE, READY_RANDOM);
    harness.run_next_case(OUTLIER_CASE, READY_RANDOM);
    harness.run_next_case(LOW_LEVEL_CASE, READY_RANDOM);
  endtask

  // ==========================================================================
  // Carrier loop over the whole window
  // ==========================================================================

  // Each case holds packets of one WINDOW setting, so the cases are played
  // one after another, each from a core reset. Leakage up to -15 dBc,
  // offsets up to 62 kHz and 25 ppm and windows of 1,024 to 4,096 chips
  // from chip 128 to 900 must all leave the carrier loop's residual phase
  // small enough for the model's tolerances. Two start cases add a quarter
  // turn of the carrier in SYNC at -15 dBc, after which the leakage
  // estimate must have settled by chip 128, and start_pull_in needs the
  // frequency pull-in of 49 to 60 kHz ended by chip 128 at every LOOPS
  // field one step lower. The sweep_clock cases hold settled 11 Mb/s
  // windows of about 3,000 chips at LOOPS 93B4h and 8294h, whose chip-clock
  // error must stay within its tolerance.
  localparam string CARRIER_CASES [12] = '{"carrier_leakage", "carrier_leakage_iq", "carrier_pull_in",
                                           "carrier_start", "carrier_mixed", "carrier_range", "carrier_early",
                                           "start_step_128", "start_turn", "start_pull_in",
                                           "sweep_clock_93b4", "sweep_clock_8294"};

  task automatic run_carrier_loop();
    string names [$];
    foreach (CARRIER_CASES[i])
      names.push_back(CARRIER_CASES[i]);
    run_case_list(names);
  endtask

  task automatic run_case_list(string names [$]);
    realtime total_ns;
    total_ns = 0.0;
    foreach (names[i]) begin
      harness.load_case(names[i]);
      total_ns += harness.case_time(harness.tc);
    end
    harness.arm_watchdog(total_ns + real'(names.size()) * 1000.0);
    harness.power_on();
    foreach (names[i]) begin
      if (i > 0)
        harness.restart_core();
      harness.u_sink.ready_mode = READY_RANDOM;
      harness.load_case(names[i]);
      $display("case %s from %0.0f ns", names[i], $realtime);
      harness.check_id();
      harness.configure_case();
      harness.begin_model_check();
      harness.play_case();
      harness.wait_records(0, TAIL_CYCLES);
      harness.core_cycles(SETTLE_CYCLES);
      harness.check_case_end(1);
    end
  endtask

  // ==========================================================================
  // Loop settling
  // ==========================================================================

  // Both loops must have settled by chip 128 when chip 0 lies about a third
  // of a chip off the chip centre, at the reset gains and with each LOOPS
  // field one step lower. Each case holds the packets of one WINDOW and
  // LOOPS setting. The start cases move chip 0 along the preamble with a
  // raised DETECT.POWER. The sweep_peak cases hold 2 Mb/s windows at LOOPS
  // A4B5h and 93A4h whose detection plateau lies off the chip centre, so
  // chip 0 lies up to 3.2 samples early at one parity of the sample count.
  // start_early puts chip 0 of an 11 Mb/s window 3.3 samples early at even
  // counts. It follows them, where its sample 0 meets an even count, so that
  // the cases before it keep their counts. The late_turn cases come after
  // it, for the same reason. Each turns the carrier by a quarter ahead of
  // SYNC symbol 9, 10 or 11 at the reset LOOPS value, so that the timing
  // loop takes an error without its pair late in the pull-in.
  localparam string LOOP_CASES [20] = '{"loops_reset", "loops_start", "loops_timing", "loops_carrier",
                                        "loops_lower", "loops_timing_kp", "loops_timing_ki", "loops_carrier_kp",
                                        "loops_carrier_ki", "start_peak", "start_gear", "start_gear_high",
                                        "sweep_peak_2494_a4b5", "sweep_peak_4083_a4b5", "sweep_peak_2494_93a4",
                                        "sweep_peak_4083_93a4", "start_early", "late_turn_88", "late_turn_110",
                                        "late_turn_99"};

  task automatic run_loop_settling();
    string names [$];
    foreach (LOOP_CASES[i])
      names.push_back(LOOP_CASES[i]);
    run_case_list(names);
  endtask

  // ==========================================================================
  // Core reset in the PSDU after a window
  // ==========================================================================

  // Packet 0's window ends at chip START + LENGTH - 1. The core is reset for
  // its minimum length when the chip RESET_AFTER_CHIPS later reaches the
  // timing loop, while the PSDU is still on the pins and the fit holds the
  // window. Chip k of a packet reaches the loop k chips after its
  // measurement starts, so the reset is timed from the STATUS read that saw
  // MEASURING rise, which can be up to two chips late. After the release
  // the case's settings are written again. Packet 0 must give no record,
  // what the detector finds of its rest must be skipped, and the next
  // packet must be measured as the model gives it. The late_detection case
  // follows after a core reset. Its first packet is detected past the lag
  // limit behind a noise burst, without a reset, and must be skipped too.
  // The late_wrap case ends the test. Its first packet is detected more
  // than 65,535 samples after its power crossing and must never start, so
  // no rise of MEASURING and no LAG of it may be seen.
  localparam string PENDING_CASE      = "reset_pending";
  localparam string LATE_CASE         = "late_detection";
  localparam string COUNT_WRAP_CASE   = "late_wrap";
  localparam int    RESET_AFTER_CHIPS = 27;

  task automatic run_reset_pending();
    packet_info cut;
    bit [31:0]  status;
    bit [31:0]  value;
    bit [31:0]  window;
    int         start_index;
    int         reset_index;
    int         reset_chip;
    int         psdu_index;
    realtime    later_ns;

    harness.load_case(LATE_CASE);
    later_ns = harness.case_time(harness.tc);
    harness.load_case(COUNT_WRAP_CASE);
    later_ns += harness.case_time(harness.tc);
    harness.u_sink.ready_mode = READY_RANDOM;
    harness.load_case(PENDING_CASE);
    cut = harness.tc.find_packet(0);
    if (cut == null) begin
      fail("reset_pending case has no packet 0");
      return;
    end
    window = 0;
    foreach (harness.tc.config_names[i])
      if (harness.tc.config_names[i] == "WINDOW")
        window = harness.tc.config_values[i];
    reset_chip = int'(window[27:16]) + int'(window[12:0]) - 1 + RESET_AFTER_CHIPS;
    harness.arm_watchdog(harness.case_time(harness.tc) + later_ns);
    harness.power_on();
    harness.check_id();
    harness.configure_case();
    fork
      harness.play_case();
    join_none
    #0;

    // measurement start of packet 0
    do
      harness.read_register(REG_STATUS, status);
    while (!status[9] && harness.u_samples.index < cut.last_sample);
    start_index = harness.u_samples.index;
    expect_true(status[9], "packet 0 of the reset_pending case was not measured");
    harness.read_register(REG_LAG, value);
    reset_index = start_index + 8 * reset_chip;
    // The long preamble and header hold 2,112 chips, and the analyzer's chip 0
    // lies about 11 chips ahead of the first transmitted one.
    psdu_index = start_index - int'(value) + 8 * (2112 + 11);
    $display("packet 0 measured from sample %0d with LAG %0d, core reset at sample %0d (chip %0d at the loop)",
             start_index - int'(value), value, reset_index, reset_chip);
    expect_true(reset_index > psdu_index && reset_index < cut.last_sample,
                $sformatf("core reset at sample %0d lies outside packet 0's PSDU (%0d to %0d)", reset_index,
                          psdu_index, cut.last_sample));

    // fit holds the window at the reset
    while (harness.u_samples.index < reset_index - 40)
      @(posedge core_clk);
    harness.read_register(REG_STATUS, status);
    expect_true(status[8] && !status[0], $sformatf("STATUS is %08h, the fit does not hold packet 0's window", status));
    while (harness.u_samples.index < reset_index)
      @(posedge core_clk);
    harness.assert_core_reset();
    #(CORE_RESET_MIN);
    harness.release_core_reset();
    $display("core reset of 160 ns released at %0.0f ns, sample %0d", $realtime, harness.u_samples.index);

    harness.apb_cycles(6);
    harness.shadow.reset();
    harness.configure_case();
    harness.begin_model_check();
    harness.u_samples.wait_done();
    harness.wait_records(0, TAIL_CYCLES);
    harness.core_cycles(SETTLE_CYCLES);
    harness.check_case_end(1);

    harness.run_next_case(LATE_CASE, READY_RANDOM);
    harness.run_next_case(COUNT_WRAP_CASE, READY_RANDOM);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "rates":       harness.run_model_case("rates", READY_ALWAYS);
      "rates_short": harness.run_model_case("rates_short", READY_RANDOM);
      "sifs":        run_sifs();
      "one_axis":    run_one_axis();
      "impairments": run_impairments();
      "case": begin
        string case_name;
        void'($value$plusargs("case=%s", case_name));
        harness.run_model_case(case_name, READY_ALWAYS);
      end
      "timing":      run_timing();
      "workload":    run_workload();
      "apb_only":    run_apb_only();
      "registers":   run_registers();
      "reset_core":  run_resets(RESET_CORE);
      "reset_apb":   run_resets(RESET_APB);
      "reset_both":  run_resets(RESET_BOTH);
      "carrier_loop":  run_carrier_loop();
      "loop_settling": run_loop_settling();
      "reset_pending": run_reset_pending();
      default:       fail({"unknown test ", name});
    endcase
  endtask

  // +then names more tests, separated by commas, that follow in the same
  // run, each after a core reset of minimum length.
  initial begin
    string chained;
    string name;
    #0.002;
    run_test(harness.test_name);
    if ($value$plusargs("then=%s", chained)) begin
      name = "";
      for (int i = 0; i <= chained.len(); i++)
        if (i == chained.len() || chained[i] == ",") begin
          $display("test %s from %0.0f ns", name, $realtime);
          harness.restart_core();
          run_test(name);
          name = "";
        end else begin
          name = {name, chained.substr(i, i)};
        end
    end
    harness.finish_run();
  end

endmodule
