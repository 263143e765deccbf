`timescale 1ns / 1ps

module clock_reset_tb;
  import unit_check::*;

  localparam logic [6:0] CORE = 7'h40;
  localparam logic [6:0] TX = 7'h10;
  localparam logic [6:0] SDRAM = 7'h20;

  // A second write closer than MERGE_NS to the first joins its reset, and one
  // later than SEPARATE_NS gives a reset of its own. Between the two the
  // clock phases decide. The DOMAIN figures apply when the first write holds
  // any of bits 5:0.
  localparam real CORE_MERGE_NS = 330.0;
  localparam real CORE_SEPARATE_NS = 430.0;
  localparam real DOMAIN_MERGE_NS = 1250.0;
  localparam real DOMAIN_SEPARATE_NS = 1350.0;

  logic        ref_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        tx_clk, sdram_clk, core_clk, pll_locked;
  logic [6:0]  soft_reset = 7'd0;
  logic        register_reset, tx_reset, sdram_reset;
  logic [3:0]  rx_reset;
  logic        core_reset, core_sdram_reset, core_sdram_reset_next, core_tx_reset, core_busy;
  logic [15:0] epoch;
  logic        phy_reset_n;

  clock_reset dut (.*);

  always #20 ref_clk = !ref_clk;

  // The shell's read data valid register takes core_sdram_reset_next beside
  // the core_sdram_reset register, so it must change only on an sdram_clk
  // edge, never when sdram_reset asserts between edges.
  realtime sdram_edge = 0;
  int      sdram_resets_between = 0;

  always @(posedge sdram_clk) sdram_edge = $realtime;
  always @(posedge sdram_reset) if ($realtime != sdram_edge) sdram_resets_between++;

  always @(core_sdram_reset_next)
    if ($realtime != sdram_edge) fail($sformatf("core_sdram_reset_next changed at %0t, between sdram_clk edges", $realtime));

  // trial bookkeeping, all in core_clk
  longint cycle = 0;
  longint last_write_cycle = 0;
  bit     trial_open = 1'b0;
  bit     busy_fell = 1'b0;
  int     resets_in_trial = 0;
  longint release_cycle = 0;
  int     epoch_steps_in_trial = 0;
  bit     core_reset_before = 1'b0;
  logic [15:0] epoch_before = 16'd0;
  logic [6:0] domains_due = 7'd0;
  logic [6:0] domains_seen = 7'd0;

  always @(posedge core_clk) begin
    cycle++;
    if (soft_reset != 7'd0) begin
      last_write_cycle = cycle;
      busy_fell = 1'b0;
    end
    if (!register_reset) begin
      if (core_reset && !core_reset_before) begin
        resets_in_trial++;
        if (trial_open && busy_fell)
          fail($sformatf("core reset began %0d cycles after the last write, with busy already low",
                         cycle - last_write_cycle));
      end
      if (epoch != epoch_before) begin
        epoch_steps_in_trial += int'(16'(epoch - epoch_before));
        if (!core_reset) fail("EPOCH changed outside a core reset");
      end
      if (!core_reset && core_reset_before) release_cycle = cycle;
      if (core_reset && !core_busy) fail("busy low during a core reset");
      if (trial_open && cycle > last_write_cycle && !core_busy && !busy_fell) begin
        busy_fell = 1'b1;
        if (release_cycle > last_write_cycle && cycle - release_cycle > 2)
          fail($sformatf("busy fell %0d cycles after the core reset ended", cycle - release_cycle));
      end
      if (trial_open && busy_fell && core_busy && cycle > last_write_cycle) begin
        fail($sformatf("busy rose again %0d cycles after the last write", cycle - last_write_cycle));
        busy_fell = 1'b0;
      end
    end
    core_reset_before = core_reset;
    epoch_before = epoch;
  end

  // domain resets asked for since the trial began
  always @(posedge ref_clk) domains_seen |= {1'b0, sdram_reset, tx_reset, rx_reset};

  task automatic write_soft_reset(input logic [6:0] bits);
    @(posedge core_clk);
    soft_reset <= bits;
    domains_due |= bits & 7'h3F;
    @(posedge core_clk);
    soft_reset <= 7'd0;
  endtask

  task automatic wait_quiet();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 400) begin
      @(posedge core_clk);
      quiet = core_busy ? 0 : quiet + 1;
      waited++;
      if (waited > 20000) begin
        fail("busy stuck high");
        return;
      end
    end
  endtask

  function automatic logic [6:0] random_bits(input bit core_only);
    logic [6:0] bits;
    if (core_only) return CORE;
    bits = 7'($urandom) & 7'h7F;
    return bits == 7'd0 ? CORE : bits;
  endfunction

  real gap_ns;
  int  merged_largest_core = -1;
  int  separate_smallest_core = 100000;
  int  merged_largest_domain = -1;
  int  separate_smallest_domain = 100000;

  // one trial: a first write, a second one gap cycles later, then quiet
  task automatic trial(input logic [6:0] first, input logic [6:0] second, input int gap, input int third_gap);
    real first_time;
    real second_time;
    logic [6:0] domains;
    int expected_low;
    int expected_high;

    trial_open = 1'b1;
    busy_fell = 1'b1;
    resets_in_trial = 0;
    epoch_steps_in_trial = 0;
    domains_due = 7'd0;
    domains_seen = 7'd0;

    write_soft_reset(first);
    first_time = $realtime;
    repeat (gap - 1) @(posedge core_clk);
    write_soft_reset(second);
    second_time = $realtime;
    if (third_gap > 0) begin
      repeat (third_gap - 1) @(posedge core_clk);
      write_soft_reset(random_bits(1'b0));
    end
    wait_quiet();
    trial_open = 1'b0;

    if (resets_in_trial == 0) fail("no core reset after a write");
    if (epoch_steps_in_trial != resets_in_trial)
      fail($sformatf("EPOCH rose by %0d over %0d core resets", epoch_steps_in_trial, resets_in_trial));
    domains = domains_due & ~domains_seen;
    if (domains != 7'd0) fail($sformatf("domain resets %b asked for and never asserted", domains));

    if (third_gap > 0) return;
    gap_ns = second_time - first_time;
    if (resets_in_trial > 2) fail($sformatf("%0d core resets for two writes", resets_in_trial));
    if ((first & 7'h3F) == 7'd0) begin
      if (resets_in_trial == 1 && int'(gap_ns) > merged_largest_core) merged_largest_core = int'(gap_ns);
      if (resets_in_trial == 2 && int'(gap_ns) < separate_smallest_core) separate_smallest_core = int'(gap_ns);
      expected_low = gap_ns < CORE_MERGE_NS ? 1 : gap_ns > CORE_SEPARATE_NS ? 2 : 1;
      expected_high = gap_ns < CORE_MERGE_NS ? 1 : gap_ns > CORE_SEPARATE_NS ? 2 : 2;
    end else begin
      if (resets_in_trial == 1 && int'(gap_ns) > merged_largest_domain) merged_largest_domain = int'(gap_ns);
      if (resets_in_trial == 2 && int'(gap_ns) < separate_smallest_domain) separate_smallest_domain = int'(gap_ns);
      expected_low = gap_ns < DOMAIN_MERGE_NS ? 1 : gap_ns > DOMAIN_SEPARATE_NS ? 2 : 1;
      expected_high = gap_ns < DOMAIN_MERGE_NS ? 1 : gap_ns > DOMAIN_SEPARATE_NS ? 2 : 2;
    end
    if (resets_in_trial < expected_low || resets_in_trial > expected_high)
      fail($sformatf("writes %b and %b %0.1f ns apart gave %0d core resets", first, second, gap_ns, resets_in_trial));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #1000;
    reset_n = 1'b1;
    wait (pll_locked === 1'b1);
    @(negedge register_reset);
    wait_quiet();

    // second core reset written at every gap up to 2 us
    for (int gap = 1; gap <= 190; gap++) trial(CORE, CORE, gap, 0);

    // a domain reset first, then any bits
    for (int gap = 1; gap <= 190; gap += 2) trial(random_bits(1'b0) | TX, random_bits(1'b0), gap, 0);
    for (int gap = 2; gap <= 190; gap += 2) trial(random_bits(1'b0) | SDRAM, random_bits(1'b1), gap, 0);

    // three writes at random gaps
    for (int n = 0; n < 100; n++)
      trial(random_bits(chance(50)), random_bits(chance(50)), random_range(1, 150), random_range(1, 150));

    $display("core reset first: joined up to %0d ns, separate from %0d ns", merged_largest_core, separate_smallest_core);
    $display("domain reset first: joined up to %0d ns, separate from %0d ns", merged_largest_domain,
             separate_smallest_domain);
    $display("sdram_reset asserted %0d times between sdram_clk edges", sdram_resets_between);
    if (sdram_resets_between == 0) fail("sdram_reset never asserted between sdram_clk edges");
    finish("clock_reset");
  end

  initial begin
    #10ms;
    fail("timed out");
    finish("clock_reset");
  end

endmodule
