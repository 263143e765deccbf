`timescale 1ns / 1ps

module counter_bank_tb #(
  parameter int COUNTERS = 12,
  parameter int PENDING_BITS = 1
);
  import unit_check::*;

  localparam int ADDRESS_BITS = $clog2(COUNTERS);
  localparam int ADDRESSES = 2 ** ADDRESS_BITS;
  localparam int LAG = COUNTERS + 4;
  localparam int BURST_CYCLES = COUNTERS + 2;
  localparam int BURST_LIMIT = PENDING_BITS >= 31 ? 32'h7FFF_FFFF : (1 << PENDING_BITS) - 1;
  localparam longint WRAP = longint'(1) << 32;
  localparam string NAME = COUNTERS == 56 ? "counter_bank_core" : "counter_bank";

  logic                    clk = 1'b0;
  logic                    reset;
  logic [COUNTERS-1:0]     events;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [31:0]             read_data;

  counter_bank #(.COUNTERS(COUNTERS), .PENDING_BITS(PENDING_BITS)) dut (.*);

  always #5 clk = ~clk;

  // the bench drives through these, and a perturbation between edges shows
  // a read_data that follows an input without a register
  logic                    drive_reset = 1'b1;
  logic [COUNTERS-1:0]     drive_events = '0;
  logic [ADDRESS_BITS-1:0] drive_address = '0;
  bit                      perturb = 1'b0;

  assign reset = perturb ? ~drive_reset : drive_reset;
  assign events = perturb ? ~drive_events : drive_events;
  assign read_address = perturb ? ~drive_address : drive_address;

  // stimulus settings
  int                  event_percent = 0;
  int                  reset_event_percent = 50;
  int                  out_of_range_percent = 10;
  int                  reset_cycles = 4;
  logic [COUNTERS-1:0] clear_plan[int];
  int                  read_queue[$];

  // reference
  int     edge_number = 0;
  bit     started = 1'b0;
  longint count[COUNTERS];
  longint history[LAG+1][COUNTERS];
  int     last_reset_edge = 0;
  int     clear_left = 0;
  int     driven_since_reset = 0;
  int     recent[COUNTERS];
  logic [COUNTERS-1:0] counted_ring[BURST_CYCLES-1];

  // read set at the last edge, judged at this one
  bit     expect_valid = 1'b0;
  int     expect_address;
  bit     expect_zero;
  longint expect_low;
  longint expect_high;

  // tallies
  logic [COUNTERS-1:0] exact_seen = '0;
  longint reads_judged = 0;
  longint exact_reads = 0;
  longint zero_reads = 0;
  longint out_of_range_reads = 0;
  longint tight_reads = 0;
  longint events_counted = 0;
  longint clear_round_events = 0;
  longint reset_cycle_events = 0;
  longint resets = 0;
  int     sweeps = 0;

  initial begin
    foreach (count[i]) count[i] = 0;
    foreach (recent[i]) recent[i] = 0;
    foreach (counted_ring[i]) counted_ring[i] = '0;
    foreach (history[i, j]) history[i][j] = 0;
  end

  function automatic void judge(input logic [31:0] data);
    longint value = {32'b0, data};
    reads_judged++;

    if ($isunknown(data)) begin
      fail($sformatf("read_data unknown (%h) for address %0d", data, expect_address));
    end else if (expect_zero) begin
      zero_reads++;
      if (value != 0)
        fail($sformatf("address %0d read %0d in a reset or clear round cycle, 0 due", expect_address, value));
    end else if (expect_address >= COUNTERS) begin
      out_of_range_reads++;
      if (value != 0) fail($sformatf("out-of-range address %0d read %0d, 0 due", expect_address, value));
    end else if (value > expect_high) begin
      fail($sformatf("counter %0d read %0d, more than the %0d events counted", expect_address, value, expect_high));
    end else if (value < expect_low) begin
      if (expect_low == expect_high)
        fail($sformatf("counter %0d read %0d after a quiet period, exactly %0d due", expect_address, value,
                       expect_high));
      else
        fail($sformatf("counter %0d read %0d, at least %0d due (no more than the events of the last %0d cycles may be missing)",
                       expect_address, value, expect_low, LAG));
    end

    if (!expect_zero && expect_address < COUNTERS) begin
      if (expect_low == expect_high) begin
        exact_reads++;
        exact_seen[expect_address] = 1'b1;
      end else if (value == expect_low) begin
        tight_reads++;
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [COUNTERS-1:0] counted;
    logic [COUNTERS-1:0] next_events;
    logic [COUNTERS-1:0] allowed;
    bit                  next_reset;
    bit                  zero_due;
    int                  next_address;
    int                  slot;

    if (expect_valid) judge(read_data);

    // reference at this edge
    edge_number++;
    counted = reset ? '0 : events;
    zero_due = reset || clear_left > 0;
    if (reset) begin
      if (!started || last_reset_edge != edge_number - 1) resets++;
      started = 1'b1;
      foreach (count[i]) count[i] = 0;
      last_reset_edge = edge_number;
      clear_left = COUNTERS;
      reset_cycle_events += $countones(events);
    end else begin
      if (clear_left > 0) begin
        clear_round_events += $countones(events);
        clear_left--;
      end
      events_counted += $countones(events);
      foreach (count[i]) begin
        count[i] += counted[i];
        if (count[i] >= WRAP) fail($sformatf("counter %0d reached 2^32 in the reference, which does not model the wrap", i));
      end
    end
    foreach (count[i]) history[edge_number % (LAG + 1)][i] = count[i];

    // the read of this edge
    expect_valid = started;
    expect_address = int'(read_address);
    expect_zero = zero_due;
    if (zero_due || expect_address >= COUNTERS) begin
      expect_low = 0;
      expect_high = 0;
    end else begin
      expect_high = count[expect_address];
      if (edge_number - last_reset_edge >= LAG)
        expect_low = history[(edge_number - LAG) % (LAG + 1)][expect_address];
      else
        expect_low = 0;
    end

    // events counted over the last COUNTERS + 1 edges, for the pending limit
    slot = edge_number % (BURST_CYCLES - 1);
    foreach (recent[i]) recent[i] += int'(counted[i]) - int'(counted_ring[slot][i]);
    counted_ring[slot] = counted;
    foreach (allowed[i]) allowed[i] = recent[i] < BURST_LIMIT;

    // inputs for the next edge
    next_reset = reset_cycles > 0;
    if (reset_cycles > 0) reset_cycles--;
    driven_since_reset = next_reset ? 0 : driven_since_reset + 1;

    if (next_reset) begin
      foreach (next_events[i]) next_events[i] = chance(reset_event_percent);
    end else if (clear_plan.exists(driven_since_reset)) begin
      next_events = clear_plan[driven_since_reset];
      if ((next_events & ~allowed) != '0) fail("clear round plan breaks the pending limit (bench error)");
    end else begin
      foreach (next_events[i]) next_events[i] = chance(event_percent) && allowed[i];
    end

    if (read_queue.size() > 0) next_address = read_queue.pop_front();
    else if (ADDRESSES > COUNTERS && chance(out_of_range_percent)) next_address = random_range(COUNTERS, ADDRESSES - 1);
    else next_address = random_range(0, COUNTERS - 1);

    drive_reset <= next_reset;
    drive_events <= next_events;
    drive_address <= ADDRESS_BITS'(next_address);
  end

  // read_data must not move between edges
  always @(posedge clk) begin
    logic [31:0] held;
    #2;
    held = read_data;
    perturb = 1'b1;
    #1;
    if (read_data !== held) fail("read_data follows an input within the cycle (not registered)");
    perturb = 1'b0;
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // every counter read once after the events have stopped, then every address above
  task automatic sweep(input string name);
    int order[$];
    event_percent = 0;
    run(LAG + 1);
    exact_seen = '0;
    for (int i = 0; i < COUNTERS; i++) order.push_back(i);
    order.shuffle();
    foreach (order[i]) read_queue.push_back(order[i]);
    for (int address = COUNTERS; address < ADDRESSES; address++) read_queue.push_back(address);
    run(ADDRESSES + 3);
    if (exact_seen != '1) fail($sformatf("%s: counters %b not read exactly after the quiet period", name, ~exact_seen));
    sweeps++;
  endtask

  task automatic traffic(input string name, input int percent, input int cycles);
    event_percent = percent;
    run(cycles);
    sweep(name);
  endtask

  task automatic reset_now(input int cycles);
    reset_cycles = cycles;
    run(cycles + 1);
  endtask

  // events on a fixed plan in the clear round, every input event in the reset cycles
  task automatic clear_round(input string name, input int kind);
    int cycles;
    int offset;
    event_percent = 0;
    run(BURST_CYCLES + 2);

    clear_plan.delete();
    for (int cycle = 1; cycle <= COUNTERS; cycle++) clear_plan[cycle] = '0;
    offset = random_range(0, COUNTERS - 1);
    for (int i = 0; i < COUNTERS; i++) begin
      case (kind)
        0: clear_plan[1][i] = 1'b1;
        1: clear_plan[COUNTERS][i] = 1'b1;
        2: clear_plan[1 + i][i] = 1'b1;
        3: clear_plan[COUNTERS - i][i] = 1'b1;
        4: clear_plan[1 + (i + offset) % COUNTERS][i] = 1'b1;
        5: clear_plan[random_range(1, COUNTERS)][i] = 1'b1;
        default: for (int cycle = 1; cycle <= COUNTERS; cycle++) clear_plan[cycle][i] = chance(70);
      endcase
    end

    reset_event_percent = 100;
    cycles = random_range(1, 3);
    reset_cycles = cycles;
    run(cycles + COUNTERS + 4);
    clear_plan.delete();
    reset_event_percent = 50;
    sweep(name);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (ADDRESS_BITS < 1) fail("COUNTERS below 2 not supported by the bench");

    // events from the first reset cycle on
    event_percent = 50;
    run(8);
    sweep("first reset");

    traffic("every event allowed", 100, 200 * COUNTERS);
    traffic("half rate", 50, 200 * COUNTERS);
    traffic("sparse", 5, 200 * COUNTERS);

    clear_round("all in the first clear cycle", 0);
    clear_round("all in the last clear cycle", 1);
    clear_round("counter i in clear cycle i + 1", 2);
    clear_round("counter i in clear cycle COUNTERS - i", 3);
    repeat (4) clear_round("one per counter at a rotated cycle", 4);
    repeat (4) clear_round("one per counter at a random cycle", 5);
    if (BURST_LIMIT >= BURST_CYCLES) repeat (4) clear_round("random events in every clear cycle", 6);

    // resets in mid-traffic, some inside the clear round of the one before
    event_percent = 60;
    repeat (100) begin
      run(random_range(1, 3 * COUNTERS));
      reset_now(random_range(1, 4));
    end
    sweep("resets in traffic");

    traffic("every event allowed again", 100, 200 * COUNTERS);
    traffic("mixed rate", 30, 200 * COUNTERS);

    if (clear_round_events == 0) fail("no event in a clear round");
    if (reset_cycle_events == 0) fail("no event in a reset cycle");
    if (ADDRESSES > COUNTERS && out_of_range_reads == 0) fail("no out-of-range read");
    if (resets < 100) fail($sformatf("only %0d resets", resets));

    $display("%s_tb: COUNTERS %0d, PENDING_BITS %0d, %0d events counted (%0d in clear rounds, %0d in reset cycles not counted), %0d resets",
             NAME, COUNTERS, PENDING_BITS, events_counted, clear_round_events, reset_cycle_events, resets);
    $display("%s_tb: %0d reads judged, %0d exact, %0d at the lower bound, %0d zero in reset or clear round, %0d out of range, %0d sweeps",
             NAME, reads_judged, exact_reads, tight_reads, zero_reads, out_of_range_reads, sweeps);
    finish(NAME);
  end

  initial begin
    #20ms;
    fail("time-out");
    finish(NAME);
  end

endmodule
