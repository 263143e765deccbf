`timescale 1ns / 1ps

module drain_count_sync_tb
  import unit_check::*;
#(
  parameter real SOURCE_PERIOD = 8.0,
  parameter real DESTINATION_PERIOD = 10.667
);

  // Destination edges an increment may take to reach count, from the source
  // edge that takes it: one in which the first synchronizer stage may still
  // miss it, the two stages, and the decode, step and sum registers.
  localparam int LAG_EDGES = 6;

  logic        source_clk = 1'b0;
  logic        source_reset = 1'b1;
  logic        increment = 1'b0;
  logic        destination_clk = 1'b0;
  logic        destination_reset = 1'b1;
  logic [31:0] count;

  drain_count_sync dut (.*);

  // clocks with jitter, so the phases drift
  int jitter_permille = 30;

  initial forever begin
    #(jittered(SOURCE_PERIOD / 2.0, jitter_permille));
    source_clk = ~source_clk;
  end

  initial begin
    #1.3;
    forever begin
      #(jittered(DESTINATION_PERIOD / 2.0, jitter_permille));
      destination_clk = ~destination_clk;
    end
  end

  // increments not yet seen in count, by the time of their source edge
  realtime pending[$];
  longint  taken = 0;
  longint  appeared = 0;
  bit      resetting = 1'b1;

  // source_clk: increments at a percentage, or in runs with gaps between
  int      increment_percent = 0;
  bit      in_runs = 1'b0;
  int      run_low = 1;
  int      run_high = 1;
  int      gap_low = 0;
  int      gap_high = 0;
  int      run_left = 0;
  int      gap_left = 0;
  longint  source_edges = 0;

  always @(posedge source_clk) begin
    source_edges++;
    if (!source_reset && increment) begin
      taken++;
      pending.push_back($realtime);
    end

    if (in_runs) begin
      if (run_left > 0) begin
        increment <= 1'b1;
        run_left--;
      end else if (gap_left > 0) begin
        increment <= 1'b0;
        gap_left--;
      end else begin
        increment <= 1'b1;
        run_left = random_range(run_low, run_high) - 1;
        gap_left = random_range(gap_low, gap_high);
      end
    end else begin
      increment <= chance(increment_percent);
    end
  end

  // destination_clk: count against the increments taken before each edge
  realtime edge_times[$];
  longint  destination_edges = 0;
  int      reset_edges = 0;
  int      largest_lag = 0;
  longint  double_steps = 0;
  longint  taken_before = 0;

  function automatic int edges_after(input realtime time_taken);
    int edges = 0;
    foreach (edge_times[i]) if (edge_times[i] > time_taken) edges++;
    return edges;
  endfunction

  always @(posedge destination_clk) begin
    realtime previous;
    longint  due;
    int      lag;
    destination_edges++;

    if (destination_reset) begin
      reset_edges++;
      if (reset_edges > 1 && count !== '0) fail($sformatf("count %0d during a destination reset", count));
      edge_times.delete();
    end else begin
      reset_edges = 0;
      if (!resetting && edge_times.size() > 0) begin
        // count was set at the edge before
        previous = edge_times[$];
        due = appeared;
        foreach (pending[i]) if (pending[i] <= previous) due++;
        if ($isunknown(count) || longint'(count) > due)
          fail($sformatf("count %0d above the %0d increments taken by the edge that set it", count, due));
        while (pending.size() > 0 && appeared < longint'(count)) begin
          lag = edges_after(pending[0]);
          if (lag > largest_lag) largest_lag = lag;
          void'(pending.pop_front());
          appeared++;
        end
        if (pending.size() > 0 && edges_after(pending[0]) >= LAG_EDGES)
          fail($sformatf("count %0d: increment %0d of %0d, taken at %0t ps, missing after %0d destination edges",
                         count, appeared + 1, taken, pending[0], edges_after(pending[0])));
      end
      if (taken - taken_before > 1) double_steps++;
      edge_times.push_back($realtime);
      if (edge_times.size() > LAG_EDGES + 2) void'(edge_times.pop_front());
    end
    taken_before = taken;
  end

  // stimulus
  task automatic source_cycles(input int cycles);
    repeat (cycles) @(posedge source_clk);
  endtask

  task automatic destination_cycles(input int cycles);
    repeat (cycles) @(posedge destination_clk);
  endtask

  task automatic random_increments(input int percent);
    in_runs = 1'b0;
    increment_percent = percent;
  endtask

  task automatic runs(input int low, input int high, input int gap_from, input int gap_to);
    run_low = low;
    run_high = high;
    gap_low = gap_from;
    gap_high = gap_to;
    run_left = 0;
    gap_left = 0;
    in_runs = 1'b1;
  endtask

  // increments stop, and count must equal them LAG_EDGES destination edges later
  task automatic settle(input string name);
    random_increments(0);
    source_cycles(2);
    destination_cycles(LAG_EDGES + 2);
    if (longint'(count) != taken) fail($sformatf("%s: count %0d after the increments stopped, %0d taken", name, count, taken));
    $display("%s: %0d increments counted", name, taken);
  endtask

  // both resets to one level, the source side later by -skew cycles or the
  // destination side later by skew
  task automatic drive_resets(input logic level, input int skew);
    fork
      begin
        if (skew < 0) source_cycles(-skew);
        @(posedge source_clk) source_reset <= level;
      end
      begin
        if (skew > 0) destination_cycles(skew);
        @(posedge destination_clk) destination_reset <= level;
      end
    join
  endtask

  // a core reset, asserted close together on both sides and held at least 16 cycles on each
  task automatic core_reset(input int assert_skew);
    resetting = 1'b1;
    drive_resets(1'b1, assert_skew);
    source_cycles(1);
    pending.delete();
    taken = 0;
    appeared = 0;
    destination_cycles(random_range(16, 40));
    source_cycles(16);
    drive_resets(1'b0, random_range(-2, 2));
    destination_cycles(1);
    resetting = 1'b0;
  endtask

  initial begin
    int seed;
    int percents[6];
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    percents = '{5, 30, 50, 80, 95, 100};

    source_cycles(4);
    core_reset(0);
    destination_cycles(4);

    // random increments
    foreach (percents[i]) begin
      random_increments(percents[i]);
      source_cycles(5000);
      settle($sformatf("increments at %0d%%", percents[i]));
    end

    // runs of consecutive increments
    runs(1, 40, 0, 3);
    source_cycles(20000);
    settle("runs of 1 to 40 with gaps of 0 to 3");
    runs(100, 1000, 1, 50);
    source_cycles(20000);
    settle("runs of 100 to 1000");
    runs(1, 1, 1, 1);
    source_cycles(5000);
    settle("every other cycle");
    repeat (300) begin
      runs(1, 20, 0, 2);
      source_cycles(random_range(1, 40));
      random_increments(0);
      source_cycles(random_range(0, 12));
    end
    settle("short bursts");

    // core resets in mid-traffic, the count starts again from zero
    for (int i = 0; i < 40; i++) begin
      if (i % 2 == 0) random_increments(random_range(20, 100));
      else runs(1, 30, 0, 4);
      source_cycles(random_range(50, 2000));
      core_reset(random_range(-2, 2));
      source_cycles(random_range(50, 2000));
      settle($sformatf("after core reset %0d", i + 1));
    end

    $display("largest lag %0d destination edges, %0d destination edges after two or more increments",
             largest_lag, double_steps);
    finish("drain_count_sync");
  end

  initial begin
    #100ms;
    fail("time-out");
    finish("drain_count_sync");
  end

endmodule
