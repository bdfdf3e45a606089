// ============================================================================
// evm_tb_pkg.sv   testbench register map, case reader and record checks
// ============================================================================

`timescale 1ns/1ps

package evm_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CTRL            = 12'h004;
  localparam bit [11:0] REG_WINDOW          = 12'h008;
  localparam bit [11:0] REG_DETECT          = 12'h00C;
  localparam bit [11:0] REG_LOOPS           = 12'h010;
  localparam bit [11:0] REG_MASK            = 12'h014;
  localparam bit [11:0] REG_IRQ_ENABLE      = 12'h018;
  localparam bit [11:0] REG_STATUS          = 12'h01C;
  localparam bit [11:0] REG_PACKETS         = 12'h020;
  localparam bit [11:0] REG_SKIPPED         = 12'h024;
  localparam bit [11:0] REG_HEADER_ERRORS   = 12'h028;
  localparam bit [11:0] REG_DROPPED         = 12'h02C;
  localparam bit [11:0] REG_SUMS_CYCLES     = 12'h030;
  localparam bit [11:0] REG_SOLVE_CYCLES    = 12'h034;
  localparam bit [11:0] REG_RESIDUAL_CYCLES = 12'h038;
  localparam bit [11:0] REG_LAG             = 12'h03C;
  localparam bit [11:0] REG_RESULT0         = 12'h040;
  localparam bit [11:0] REG_LAST            = 12'h074;

  localparam int RECORD_WORDS = 14;

  localparam bit [31:0] STATUS_EVENTS    = 32'h0000_000F;
  localparam bit [31:0] STATUS_BUSY_BITS = 32'h0000_0300;

  // RW registers in address order
  localparam int RW_COUNT = 6;
  localparam bit [11:0] RW_ADDRESS [RW_COUNT] = '{REG_CTRL, REG_WINDOW, REG_DETECT,
                                                  REG_LOOPS, REG_MASK, REG_IRQ_ENABLE};
  localparam bit [31:0] RW_RESET   [RW_COUNT] = '{32'h0000_0003, 32'h0100_1000, 32'h0064_0040,
                                                  32'h0000_93A4, 32'h0000_0100, 32'h0000_0000};
  localparam bit [31:0] RW_FIELDS  [RW_COUNT] = '{32'h0000_0003, 32'h0FFF_1FFF, 32'h00FF_FFFF,
                                                  32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_000F};

  function automatic int rw_index(bit [11:0] address);
    for (int i = 0; i < RW_COUNT; i++)
      if (RW_ADDRESS[i] == {address[11:2], 2'b00})
        return i;
    return -1;
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    return {address[11:2], 2'b00} <= REG_LAST;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic bit [11:0] register_address(string name);
    case (name)
      "CTRL":       return REG_CTRL;
      "WINDOW":     return REG_WINDOW;
      "DETECT":     return REG_DETECT;
      "LOOPS":      return REG_LOOPS;
      "MASK":       return REG_MASK;
      "IRQ_ENABLE": return REG_IRQ_ENABLE;
      default:      return 12'hFFF;
    endcase
  endfunction

  function automatic bit [11:0] counter_address(string name);
    case (name)
      "PACKETS":       return REG_PACKETS;
      "SKIPPED":       return REG_SKIPPED;
      "HEADER_ERRORS": return REG_HEADER_ERRORS;
      "DROPPED":       return REG_DROPPED;
      default:         return 12'hFFF;
    endcase
  endfunction

  typedef enum int {ACCESS_OK, ACCESS_ERROR, ACCESS_ABANDONED} access_result_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_NEVER} ready_mode_t;

  typedef bit [31:0] record_t [RECORD_WORDS];


  // Cycles allowed after the last sample for the last record, and idle
  // cycles before the counters are read
  localparam int TAIL_CYCLES   = 40000;
  localparam int SETTLE_CYCLES = 3000;

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  // Helpers live in classes because a simulator that inlines every task and
  // function at each call would otherwise grow the bench past a fast build.
  class verdict;
    static int unsigned failures   = 0;
    static int unsigned checks     = 0;
    static bit          keep_going = 0;

    // With +keep_going every failure is printed and the run ends failed at
    // its end, which gives the whole list when a new RTL drop is first run.
    static function void fail(string reason);
      failures++;
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
      if (!keep_going)
        $fatal(1, "%s", reason);
    endfunction

    static function void expect_true(bit condition, string reason);
      checks++;
      if (!condition)
        fail(reason);
    endfunction
  endclass

  function automatic void fail(string reason);
    verdict::fail(reason);
  endfunction

  function automatic void expect_true(bit condition, string reason);
    verdict::expect_true(condition, reason);
  endfunction

  // --------------------------------------------------------------------------
  // APB requests
  // --------------------------------------------------------------------------

  class apb_request;
    bit             write;
    bit [11:0]      address;
    bit [31:0]      data;
    bit [3:0]       strobe;
    int             release_edge;
    bit [31:0]      read_data;
    access_result_t result;
    bit             done;
  endclass

  // Callers post requests here, and the one server process of apb_master
  // carries them out in order, so accesses from several threads never mix.
  // A request posted at a reset release with release_edge N has its setup
  // phase sampled by the N-th apb_clk edge after the release.
  class apb_port;
    static apb_request pending [$];
    static event       posted;
    static event       completed;
    static bit         serving = 0;

    static task access(input  bit             write,
                       input  bit [11:0]      address,
                       input  bit [31:0]      data,
                       input  bit [3:0]       strobe,
                       input  int             release_edge,
                       output bit [31:0]      read_data,
                       output access_result_t result);
      apb_request request;
      request = new;
      request.write        = write;
      request.address      = address;
      request.data         = data;
      request.strobe       = strobe;
      request.release_edge = release_edge;
      if (release_edge > 0 && (serving || pending.size() != 0))
        fail("APB access at release requested while the bus is busy");
      pending.push_back(request);
      ->posted;
      while (!request.done)
        @(completed);
      read_data = request.read_data;
      result    = request.result;
    endtask

    static task read(input bit [11:0] address, output bit [31:0] data);
      access_result_t result;
      access(0, address, 0, 4'b0000, 0, data, result);
      if (result != ACCESS_OK)
        fail($sformatf("APB read of %03h did not complete normally (%s)", address, result.name()));
    endtask

    static task write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe);
      access_result_t result;
      bit [31:0]      unused;
      access(1, address, data, strobe, 0, unused, result);
      if (result != ACCESS_OK)
        fail($sformatf("APB write of %03h did not complete normally (%s)", address, result.name()));
    endtask
  endclass

  // --------------------------------------------------------------------------
  // Reset timing
  // --------------------------------------------------------------------------

  // Clock edges fall on whole picoseconds from 1 ps, so a time can be moved
  // clear of both clocks before a reset changes at it.
  class clock_plan;
    static longint core_half_ps = 4132;
    static longint apb_phase_ps = 0;

    static function bit clear_of(longint time_ps, longint start_ps, longint half_ps);
      longint offset;
      offset = (time_ps - start_ps) % half_ps;
      if (offset < 0)
        offset += half_ps;
      return offset >= 400 && half_ps - offset >= 400;
    endfunction

    static function realtime clear_time(realtime at);
      longint time_ps;
      time_ps = longint'(at * 1000.0 + 0.5);
      while (!clear_of(time_ps, 1, core_half_ps) || !clear_of(time_ps, 1 + apb_phase_ps, 10000))
        time_ps += 100;
      return time_ps / 1000.0;
    endfunction
  endclass

  function automatic bit known_field(string name);
    case (name)
      "chips", "rate", "short", "iq_measured", "mask_measured", "amplitude_lsb",
      "iq_gain_imbalance", "quadrature_error_rad", "carrier_leakage",
      "frequency_error_hz", "chip_clock_error_ppb", "evm_rms", "evm_peak", "peak_chip",
      "mask_m22", "mask_m11", "mask_p11", "mask_p22":
        return 1;
      default:
        return 0;
    endcase
  endfunction


  class expected_field;
    string name;
    real   value;
    real   tolerance;
  endclass

  class expected_record;
    int            packet;
    bit            optional;
    expected_field fields[$];
  endclass

  class packet_info;
    int    index;
    int    first_sample;
    int    last_sample;
    int    rate_x10;
    bit    short_preamble;
    int    gap_cycles = -1;
  endclass

  // --------------------------------------------------------------------------
  // Record words to physical values
  // --------------------------------------------------------------------------

  class record_check;

    static function real unsigned_real(bit [31:0] word);
      longint wide;
      wide = longint'({32'b0, word});
      return real'(wide);
    endfunction

    static function real signed_real(bit [31:0] word);
      int value;
      value = int'(word);
      return real'(value);
    endfunction

    static function real field_value(record_t words, string name);
      case (name)
        "chips":                return real'(int'(words[0][12:0]));
        "rate":                 case (words[0][14:13])
                                  2'd0:    return 1.0;
                                  2'd1:    return 2.0;
                                  2'd2:    return 5.5;
                                  default: return 11.0;
                                endcase
        "short":                return real'(int'(words[0][15]));
        "iq_measured":          return real'(int'(words[0][16]));
        "mask_measured":        return real'(int'(words[0][17]));
        "amplitude_lsb":        return real'(int'(words[1][15:0])) / 16.0;
        "iq_gain_imbalance":    return signed_real(words[2]) / 65536.0;
        "quadrature_error_rad": return signed_real(words[3]) / 65536.0;
        "carrier_leakage":      return unsigned_real(words[4]) / 4294967296.0;
        "frequency_error_hz":   return signed_real(words[5]);
        "chip_clock_error_ppb": return signed_real(words[6]);
        "evm_rms":              return unsigned_real(words[7]) / 65536.0;
        "evm_peak":             return unsigned_real(words[8]) / 65536.0;
        "peak_chip":            return real'(int'(words[9][12:0]));
        "mask_m22":             return unsigned_real(words[10]) / 4294967296.0;
        "mask_m11":             return unsigned_real(words[11]) / 4294967296.0;
        "mask_p11":             return unsigned_real(words[12]) / 4294967296.0;
        "mask_p22":             return unsigned_real(words[13]) / 4294967296.0;
        default:                return 0.0;
      endcase
    endfunction

    static function string as_text(record_t words);
      string text;
      text = "";
      for (int i = 0; i < RECORD_WORDS; i++)
        text = {text, $sformatf(" %08h", words[i])};
      return text;
    endfunction

    static function int sequence_number(record_t words);
      return int'(words[0][31:24]);
    endfunction

    // Rules of the record format that hold for every record
    static function void format(record_t words, string source);
      int chips;
      chips = int'(words[0][12:0]);
      expect_true(words[0][23:18] == 0, {source, ": word 0 bits 23:18 not 0:", as_text(words)});
      expect_true(words[1][31:16] == 0, {source, ": word 1 bits 31:16 not 0:", as_text(words)});
      expect_true(words[9][31:13] == 0, {source, ": word 9 bits 31:13 not 0:", as_text(words)});
      expect_true(chips >= 64 && chips <= 4096, {source, ": window chips outside 64 to 4,096:", as_text(words)});
      expect_true(int'(words[9][12:0]) < chips, {source, ": peak chip beyond the window:", as_text(words)});
      if (!words[0][16])
        expect_true(words[2] == 0 && words[3] == 0, {source, ": IQ terms not measured but words 2 and 3 not 0:", as_text(words)});
      if (!words[0][17])
        expect_true(words[10] == 0 && words[11] == 0 && words[12] == 0 && words[13] == 0,
                    {source, ": mask not measured but words 10 to 13 not 0:", as_text(words)});
    endfunction

    static function void against_model(record_t words, expected_record expected, string source);
      real   got;
      real   error;
      string text;
      expect_true(expected.fields.size() > 0, $sformatf("%s: record of packet %0d has no fields to compare", source, expected.packet));
      foreach (expected.fields[i]) begin
        got   = field_value(words, expected.fields[i].name);
        error = got - expected.fields[i].value;
        if (error < 0.0)
          error = -error;
        text = $sformatf("%s: packet %0d %s is %g, model %g, tolerance %g:%s", source, expected.packet,
                         expected.fields[i].name, got, expected.fields[i].value, expected.fields[i].tolerance,
                         as_text(words));
        expect_true(error <= expected.fields[i].tolerance, text);
      end
    endfunction

    static function bit fits(record_t words, expected_record expected);
      real error;
      foreach (expected.fields[i]) begin
        error = field_value(words, expected.fields[i].name) - expected.fields[i].value;
        if (error > expected.fields[i].tolerance || -error > expected.fields[i].tolerance)
          return 0;
      end
      return 1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register shadow
  // --------------------------------------------------------------------------

  // A write abandoned by apb_rst_n may or may not be executed, so the
  // register keeps two candidates until it is read back.
  class register_shadow;
    bit [31:0] value  [RW_COUNT];
    bit [31:0] other  [RW_COUNT];
    bit        either [RW_COUNT];
    bit [3:0]  status_cleared;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < RW_COUNT; i++) begin
        value[i]  = RW_RESET[i];
        other[i]  = RW_RESET[i];
        either[i] = 0;
      end
      status_cleared = 0;
    endfunction

    function void note(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, access_result_t result);
      int        index;
      bit [31:0] mask;
      if ({address[11:2], 2'b00} == REG_STATUS && result != ACCESS_ERROR)
        status_cleared |= data[3:0] & {4{strobe[0]}};
      index = rw_index(address);
      if (index < 0 || result == ACCESS_ERROR)
        return;
      mask = strobe_mask(strobe) & RW_FIELDS[index];
      if (result == ACCESS_OK) begin
        value[index] = (value[index] & ~mask) | (data & mask);
        other[index] = (other[index] & ~mask) | (data & mask);
      end else begin
        if (either[index])
          fail("two abandoned writes to one register without a read between");
        other[index]  = (value[index] & ~mask) | (data & mask);
        either[index] = 1;
      end
    endfunction

    function void compare(int index, bit [31:0] read_value, string when);
      if (either[index]) begin
        expect_true(read_value == value[index] || read_value == other[index],
                    $sformatf("%s: register %03h reads %08h, expected %08h or %08h", when, RW_ADDRESS[index],
                              read_value, value[index], other[index]));
        value[index]  = read_value;
        other[index]  = read_value;
        either[index] = 0;
      end else begin
        expect_true(read_value == value[index], $sformatf("%s: register %03h reads %08h, expected %08h", when,
                                                          RW_ADDRESS[index], read_value, value[index]));
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Test case
  // --------------------------------------------------------------------------

  class test_case;
    string          name;
    string          folder;
    int             sample_count = -1;
    string          config_names[$];
    bit [31:0]      config_values[$];
    packet_info     packets[$];
    expected_record records[$];
    int             skipped[$];
    int             counters[string];
    int             counter_minimums[string];
    bit             if_measured[int];
    bit             no_start[int];

    function new(string case_name);
      name   = case_name;
      folder = {"tests/cases/", case_name};
    endfunction

    function automatic packet_info find_packet(int index);
      foreach (packets[i])
        if (packets[i].index == index)
          return packets[i];
      return null;
    endfunction

    // Keeps packets first to last alone, with the counters they give, and
    // returns the samples from halfway through the gap before them to
    // halfway through the gap after them.
    function automatic bit select_packets(int first, int last, output int first_sample, output int last_sample);
      expected_record kept[$];
      int             kept_skips[$];
      int             in_range;
      packet_info     previous;
      packet_info     start;
      packet_info     finish;
      packet_info     following;
      start  = find_packet(first);
      finish = find_packet(last);
      previous = find_packet(first - 1);
      following = find_packet(last + 1);
      if (start == null || finish == null) begin
        fail($sformatf("%s has no packets %0d to %0d", name, first, last));
        return 0;
      end
      first_sample = (previous == null) ? 0 : (previous.last_sample + start.first_sample) / 2;
      last_sample  = (following == null) ? sample_count - 1 : (finish.last_sample + following.first_sample) / 2;
      foreach (records[i])
        if (records[i].packet >= first && records[i].packet <= last)
          kept.push_back(records[i]);
      foreach (skipped[i])
        if (skipped[i] >= first && skipped[i] <= last)
          kept_skips.push_back(skipped[i]);
      in_range = 0;
      foreach (packets[i])
        if (packets[i].index >= first && packets[i].index <= last)
          in_range++;
      records = kept;
      skipped = kept_skips;
      counters.delete();
      counter_minimums.delete();
      counters["HEADER_ERRORS"] = in_range - records.size() - skipped.size();
      counters["DROPPED"]       = 0;
      return 1;
    endfunction

    // Records are formed in packet order, so the n-th record statement by
    // packet number is the record with sequence number n.
    function automatic void sort_records();
      records.sort(r) with (r.packet);
    endfunction

    function automatic bit load();
      string          path;
      string          line;
      string          keyword;
      string          word;
      int             file;
      int             line_number;
      int             value;
      int             number;
      bit             ok;
      bit [31:0]      hex;
      packet_info     packet;
      expected_record record;
      expected_field  field;

      path = {folder, "/expected.txt"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail({"cannot open ", path});
        return 0;
      end

      line_number = 0;
      record = null;
      while ($fgets(line, file) > 0) begin
        line_number++;
        keyword = "";
        if ($sscanf(line, "%s", keyword) < 1 || keyword.len() == 0 || keyword.substr(0, 0) == "#")
          continue;

        ok = 0;
        case (keyword)
          "samples": begin
            ok = $sscanf(line, "%s %d", keyword, value) == 2 && value > 0;
            sample_count = value;
          end
          "config": begin
            ok = $sscanf(line, "%s %s %h", keyword, word, hex) == 3 && register_address(word) != 12'hFFF;
            config_names.push_back(word);
            config_values.push_back(hex);
          end
          "packet": begin
            packet = new;
            ok = $sscanf(line, "%s %d %d %d %d %s", keyword, packet.index, packet.first_sample,
                         packet.last_sample, packet.rate_x10, word) == 6 && (word == "long" || word == "short");
            packet.short_preamble = (word == "short");
            packets.push_back(packet);
          end
          "record": begin
            ok = record == null;
            record = new;
            ok = ok && $sscanf(line, "%s %d", keyword, record.packet) == 2;
            record.optional = if_measured.exists(record.packet);
          end
          "field": begin
            field = new;
            ok = record != null && $sscanf(line, "%s %s %f %f", keyword, field.name, field.value,
                                           field.tolerance) == 4 && known_field(field.name);
            if (ok)
              record.fields.push_back(field);
          end
          "end": begin
            ok = record != null;
            if (ok)
              records.push_back(record);
            record = null;
          end
          "skipped": begin
            ok = $sscanf(line, "%s %d", keyword, value) == 2;
            skipped.push_back(value);
          end
          "counter": begin
            ok = $sscanf(line, "%s %s %d", keyword, word, value) == 3 && counter_address(word) != 12'hFFF;
            counters[word] = value;
          end
          "counter_min": begin
            ok = $sscanf(line, "%s %s %d", keyword, word, value) == 3 && counter_address(word) != 12'hFFF;
            counter_minimums[word] = value;
          end
          "gap": begin
            ok = $sscanf(line, "%s %d %d", keyword, value, number) == 3 && find_packet(value) != null;
            if (ok)
              find_packet(value).gap_cycles = number;
          end
          "if_measured": begin
            ok = $sscanf(line, "%s %d", keyword, value) == 2;
            if_measured[value] = 1;
          end
          "no_start": begin
            ok = $sscanf(line, "%s %d", keyword, value) == 2 && find_packet(value) != null;
            no_start[value] = 1;
          end
          default: ok = 0;
        endcase

        // A statement that did not parse leaves the case unusable
        if (!ok) begin
          $fclose(file);
          fail($sformatf("%s line %0d not understood: %s", path, line_number, line));
          return 0;
        end
      end
      $fclose(file);

      if (record != null) begin
        fail({path, ": record without end"});
        return 0;
      end
      if (sample_count <= 0) begin
        fail({path, ": no samples statement"});
        return 0;
      end
      sort_records();
      return 1;
    endfunction

    function automatic int required_records();
      int count;
      count = 0;
      foreach (records[i])
        if (!records[i].optional)
          count++;
      return count;
    endfunction

    // Records come in packet order. A packet marked if_measured has a record
    // only when its lag stayed under the limit, so it is taken when the
    // records left over need it, or else when the record fits it.
    int matched_packet [$];

    function automatic int match(record_t received [$], string source);
      int e;
      int left_received;
      int left_required;
      int left_optional;
      int measured_optional;
      e = 0;
      measured_optional = 0;
      matched_packet.delete();
      foreach (received[r]) begin
        expect_true(record_check::sequence_number(received[r]) == r % 256,
                    $sformatf("%s record %0d has sequence number %0d", source, r,
                              record_check::sequence_number(received[r])));
        while (e < records.size() && records[e].optional) begin
          left_received = received.size() - r;
          left_required = 0;
          left_optional = 0;
          for (int i = e; i < records.size(); i++)
            if (records[i].optional)
              left_optional++;
            else
              left_required++;
          if (left_received > left_required &&
              (left_received == left_required + left_optional || record_check::fits(received[r], records[e])))
            break;
          e++;
        end
        if (e >= records.size()) begin
          fail($sformatf("%s record %0d has no packet left in the case:%s", source, r,
                         record_check::as_text(received[r])));
          matched_packet.push_back(-1);
          continue;
        end
        matched_packet.push_back(records[e].packet);
        if (records[e].optional)
          measured_optional++;
        record_check::against_model(received[r], records[e], source);
        e++;
      end
      while (e < records.size()) begin
        expect_true(records[e].optional, $sformatf("no %s record for packet %0d", source, records[e].packet));
        e++;
      end
      return measured_optional;
    endfunction

    // Counters and STATUS at the end of a case. The port either drained
    // every record or held the first one throughout.
    function automatic void judge_end(record_t received [$], bit port_drained, int values [string],
                                      bit [31:0] status, bit [3:0] status_cleared);
      int    measured_optional;
      int    optional_count;
      int    packets;
      int    skipped;
      int    header_errors;
      int    dropped;
      string counter;

      measured_optional = match(received, port_drained ? "port" : "APB");
      optional_count    = records.size() - required_records();
      packets           = values["PACKETS"];
      skipped           = values["SKIPPED"];
      header_errors     = values["HEADER_ERRORS"];
      dropped           = values["DROPPED"];
      $display("counters: PACKETS %0d SKIPPED %0d HEADER_ERRORS %0d DROPPED %0d, %0d of %0d optional records",
               packets, skipped, header_errors, dropped, measured_optional, optional_count);

      expect_true(received.size() > 0 || counters.num() > 0, {name, ": nothing to compare"});
      expect_true(packets == received.size(), $sformatf("PACKETS is %0d, %0d records arrived", packets, received.size()));
      expect_true(skipped == skipped_count() + optional_count - measured_optional,
                  $sformatf("SKIPPED is %0d, the case skips %0d packets and %0d of %0d optional ones were measured",
                            skipped, skipped_count(), measured_optional, optional_count));
      if (counters.first(counter) != 0)
        do
          if (counter != "DROPPED" || port_drained)
            expect_true(values[counter] == counters[counter],
                        $sformatf("%s is %0d, model %0d", counter, values[counter], counters[counter]));
        while (counters.next(counter) != 0);
      if (counter_minimums.first(counter) != 0)
        do
          expect_true(values[counter] >= counter_minimums[counter],
                      $sformatf("%s is %0d, model at least %0d", counter, values[counter], counter_minimums[counter]));
        while (counter_minimums.next(counter) != 0);
      if (!port_drained)
        expect_true(dropped == (packets > 0 ? packets - 1 : 0),
                    $sformatf("DROPPED is %0d with %0d records and the port held", dropped, packets));

      expect_true(status[9:8] == 0, $sformatf("STATUS is %08h with the stream idle", status));
      expect_true(((status[3:0] ^ {dropped > 0, header_errors > 0, skipped > 0, packets > 0}) & ~status_cleared) == 0,
                  $sformatf("STATUS is %08h with PACKETS %0d SKIPPED %0d HEADER_ERRORS %0d DROPPED %0d", status,
                            packets, skipped, header_errors, dropped));
    endfunction

    function automatic int skipped_count();
      return skipped.size();
    endfunction

    // Each measured packet's LAG against the wait rule of the chip buffer,
    // L(B) = max(D, L(A) + (T - G) x 8/11), with T taken from SUMS_CYCLES and
    // SOLVE_CYCLES of packet A and up to 176 cycles of write latency on top.
    // The margin covers the chip by which the analyzer's chip 0 can differ
    // from the model's at both ends, and the drift of the lag with the chip
    // clock over a packet. D is held to its bound of 528 samples without a
    // margin, because every case packet has four agreeing symbols after its
    // crossing, and one more symbol would add 88 samples.
    function automatic void judge_lag(int start_index [$], int start_lag [$], int sums [$], int solves [$]);
      localparam int  DETECTION_MAX = 528;
      localparam int  WRITE_LATENCY = 176;
      localparam int  MARGIN        = 24;
      localparam int  LAG_LIMIT     = 2040;
      int         lag_of [int];
      int         record_of [int];
      int         best;
      int         distance;
      int         target;
      int         lag_a;
      int         r;
      real        low;
      real        high;
      string      outcome;
      packet_info packet;

      // A started packet's lag lies below the limit
      foreach (start_lag[s])
        expect_true(start_lag[s] < LAG_LIMIT, $sformatf("measurement start at sample %0d with LAG %0d",
                                                        start_index[s], start_lag[s]));

      // A packet detected past the lag limit never starts, so no start is
      // seen from its first sample to the next packet's
      foreach (no_start[p]) begin
        packet = find_packet(p);
        foreach (start_index[s])
          if (start_index[s] >= packet.first_sample
              && (find_packet(p + 1) == null || start_index[s] < find_packet(p + 1).first_sample))
            fail($sformatf("packet %0d started a measurement, seen at sample %0d with LAG %0d", p,
                           start_index[s], start_lag[s]));
      end

      foreach (start_index[s]) begin
        target = start_index[s] - start_lag[s];
        best   = -1;
        foreach (packets[k]) begin
          distance = packets[k].first_sample - target;
          if (distance < 0)
            distance = -distance;
          if (distance <= 300)
            best = packets[k].index;
        end
        if (best >= 0)
          lag_of[best] = start_lag[s];
      end
      foreach (matched_packet[i])
        if (matched_packet[i] >= 0)
          record_of[matched_packet[i]] = i;

      foreach (matched_packet[i]) begin
        if (matched_packet[i] < 0)
          continue;
        packet = find_packet(matched_packet[i]);
        if (!lag_of.exists(packet.index)) begin
          fail($sformatf("no measurement start seen for packet %0d", packet.index));
          continue;
        end
        if (packet.gap_cycles < 0 || !record_of.exists(packet.index - 1) || !lag_of.exists(packet.index - 1)) begin
          low  = 0.0;
          high = DETECTION_MAX;
        end else begin
          r     = record_of[packet.index - 1];
          lag_a = lag_of[packet.index - 1];
          low   = lag_a + real'(sums[r] + solves[r] - packet.gap_cycles) * 8.0 / 11.0 - MARGIN;
          high  = lag_a + real'(sums[r] + solves[r] + WRITE_LATENCY - packet.gap_cycles) * 8.0 / 11.0 + MARGIN;
          if (high < DETECTION_MAX)
            high = DETECTION_MAX;
          if (low < 0.0)
            low = 0.0;
        end
        $display("packet %0d: LAG %0d samples, rule %0.0f to %0.0f", packet.index, lag_of[packet.index], low, high);
        expect_true(lag_of[packet.index] >= low && lag_of[packet.index] <= high,
                    $sformatf("packet %0d has LAG %0d, the wait rule gives %0.0f to %0.0f", packet.index,
                              lag_of[packet.index], low, high));
      end

      // A packet that the case's bounds leave open is measured or skipped
      // by the lag limit, with the T that the analyzer showed
      foreach (if_measured[p]) begin
        packet = find_packet(p);
        if (packet == null || packet.gap_cycles < 0 || !record_of.exists(p - 1) || !lag_of.exists(p - 1)) begin
          $display("packet %0d: lag limit not judged, packet %0d has no record or LAG", p, p - 1);
          continue;
        end
        r     = record_of[p - 1];
        lag_a = lag_of[p - 1];
        low   = lag_a + real'(sums[r] + solves[r] - packet.gap_cycles) * 8.0 / 11.0 - MARGIN;
        high  = lag_a + real'(sums[r] + solves[r] + WRITE_LATENCY - packet.gap_cycles) * 8.0 / 11.0 + MARGIN;
        outcome = record_of.exists(p) ? "measured" : "skipped";
        $display("packet %0d: lag %0.0f to %0.0f samples by the wait rule, %s", p, low, high, outcome);
        if (low >= LAG_LIMIT)
          expect_true(!record_of.exists(p), $sformatf("packet %0d measured with a lag of at least %0.0f samples", p, low));
        if (high < LAG_LIMIT)
          expect_true(record_of.exists(p), $sformatf("packet %0d skipped with a lag of at most %0.0f samples", p, high));
      end
    endfunction
  endclass

endpackage
