// ============================================================================
// sample_driver.sv   case samples onto smp_*, 8 valid in 11
// ============================================================================

`timescale 1ns/1ps

module sample_driver
  import evm_tb_pkg::*;
(
  input  logic        core_clk,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_valid
);

  localparam int  CAPACITY = 1 << 20;
  localparam real PI       = 3.14159265358979;

  logic [23:0] samples [0:CAPACITY-1];
  int          sample_count = 0;

  // --------------------------------------------------------------------------
  // Valid pattern
  // --------------------------------------------------------------------------

  // Three idle slots in every 11 cycles, placed by the seed
  bit [10:0] pattern = 11'b111_1111_1000;
  int        phase   = 0;

  function automatic void choose_pattern();
    int slot;
    pattern = '1;
    for (int removed = 0; removed < 3; ) begin
      slot = $urandom_range(10, 0);
      if (pattern[slot]) begin
        pattern[slot] = 0;
        removed++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Input level
  // --------------------------------------------------------------------------

  // Samples are multiplied by level and rounded to the nearest integer, so
  // that a level of 1 plays the case exactly.
  real level = 1.0;

  function automatic logic [11:0] scaled(logic [11:0] value);
    int product;
    if (level == 1.0)
      return value;
    product = int'(real'(signed'(value)) * level);
    if (product > 2047)
      product = 2047;
    if (product < -2048)
      product = -2048;
    return 12'(product);
  endfunction

  // --------------------------------------------------------------------------
  // Quarter turns
  // --------------------------------------------------------------------------

  // Samples inside a range are turned by a quarter, which moves the chips
  // there onto the other diagonal. The turn rises and falls as a raised
  // cosine over TURN_RAMP samples on either side, because a step in phase
  // spreads power into the mask unit's offset bands.
  localparam int TURN_RAMP = 32;

  int turn_first [$];
  int turn_last  [$];

  function automatic real turn_angle(int sample);
    real fraction;
    foreach (turn_first[i]) begin
      if (sample >= turn_first[i] && sample <= turn_last[i])
        return 0.5 * PI;
      if (sample >= turn_first[i] - TURN_RAMP && sample < turn_first[i])
        fraction = real'(sample - turn_first[i] + TURN_RAMP) / real'(TURN_RAMP);
      else if (sample > turn_last[i] && sample <= turn_last[i] + TURN_RAMP)
        fraction = real'(turn_last[i] + TURN_RAMP - sample) / real'(TURN_RAMP);
      else
        continue;
      return 0.25 * PI * (1.0 - $cos(PI * fraction));
    end
    return 0.0;
  endfunction

  function automatic logic [11:0] limited(real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047)
      rounded = 2047;
    if (rounded < -2048)
      rounded = -2048;
    return 12'(rounded);
  endfunction

  task automatic drive(logic [11:0] i_value, logic [11:0] q_value, real angle);
    real i_real;
    real q_real;
    if (angle == 0.0) begin
      smp_i <= i_value;
      smp_q <= q_value;
      return;
    end
    i_real = real'(signed'(i_value));
    q_real = real'(signed'(q_value));
    smp_i <= limited(i_real * $cos(angle) - q_real * $sin(angle));
    smp_q <= limited(i_real * $sin(angle) + q_real * $cos(angle));
  endtask

  // --------------------------------------------------------------------------
  // Playback
  // --------------------------------------------------------------------------

  bit      playing     = 0;
  int      index       = 0;
  int      final_index = 0;
  longint  driven      = 0;

  // Entries next to the ends are preset, so a file of the wrong length shows
  task automatic load(string path, int count);
    if (count <= 0 || count >= CAPACITY) begin
      fail($sformatf("%s: %0d samples, outside the driver's 1 to %0d", path, count, CAPACITY - 1));
      return;
    end
    samples[count - 1] = 24'hBAD0BA;
    samples[count]     = 24'hBAD0BA;
    $readmemh(path, samples);
    sample_count = count;
    // Turned chips belong to the case they were placed for
    turn_first.delete();
    turn_last.delete();
    expect_true(samples[count - 1] !== 24'hBAD0BA, {path, " is shorter than its samples statement"});
    expect_true(samples[count] === 24'hBAD0BA, {path, " is longer than its samples statement"});
  endtask

  task automatic play(int first, int last);
    if (first < 0 || last >= sample_count || first > last) begin
      fail($sformatf("playback of samples %0d to %0d outside the case's %0d", first, last, sample_count));
      return;
    end
    index       = first;
    final_index = last;
    playing     = 1;
  endtask

  function automatic void stop();
    playing = 0;
  endfunction

  task automatic wait_done();
    while (playing)
      @(posedge core_clk);
  endtask

  initial begin
    smp_i     = 0;
    smp_q     = 0;
    smp_valid = 0;
  end

  always @(posedge core_clk) begin
    phase = (phase == 10) ? 0 : phase + 1;
    smp_valid <= pattern[phase];
    if (!pattern[phase]) begin
      smp_i <= 12'($urandom);
      smp_q <= 12'($urandom);
    end else if (playing) begin
      drive(scaled(samples[index][23:12]), scaled(samples[index][11:0]), turn_angle(index));
      driven++;
      if (index == final_index)
        playing = 0;
      else
        index++;
    end else begin
      smp_i <= 0;
      smp_q <= 0;
    end
  end

endmodule
