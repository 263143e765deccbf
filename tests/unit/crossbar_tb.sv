`timescale 1ns / 1ps

module crossbar_tb;
  import unit_check::*;
  import preagg_pkg::*;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  hold = 1'b0;
  logic [PORTS-1:0]      in_valid = '0;
  logic [PORTS-1:0]      in_ready;
  row_t [PORTS-1:0]      in_row = '0;
  logic [PARTITIONS-1:0] out_valid;
  logic [PARTITIONS-1:0] out_ready = '0;
  row_t [PARTITIONS-1:0] out_row;
  logic [PORTS-1:0]      port_idle;

  crossbar dut (.*);

  always #5 clk = ~clk;

  // traffic patterns
  localparam int UNIFORM = 0;
  localparam int HOT = 1;
  localparam int ONE_GROUP = 2;
  localparam int SPREAD = 3;
  localparam int SKEWED = 4;

  int pattern = UNIFORM;
  int valid_percent = 70;
  int ready_percent = 70;
  int hot_partition = 5;
  int ready_percent_list[3] = '{100, 60, 25};

  // measure carries {port, number}, so every row is known at the output
  row_t   expected[PORTS][PARTITIONS][$];
  int     next_number[PORTS];
  longint inside_count[PORTS];
  longint idle_low_since[PORTS];
  longint empty_since[PORTS];
  longint grants[PORTS];
  longint edges = 0;
  longint rows_in = 0;
  longint rows_out = 0;
  int     reset_cycles = 0;
  int     reset_edges = 0;

  // the crossbar acts on hold +hold_delay= cycles after it changes, 1 by
  // default, and hold_history[k] is hold as sampled k edges ago
  int         hold_delay = 1;
  logic [7:0] hold_history = '0;
  bit         random_hold = 1'b0;
  int         hold_left = 0;
  longint     hold_pulses = 0;
  longint     rows_before_seen = 0;
  longint     last_reset_rises = 0;
  longint     last_reset_falls = 0;

  // slot model
  // A port keeps at most two rows for the four partitions of a group. A row
  // has left its slot at the edge before it first shows at an output, so the
  // slots of each edge are settled at the next one.
  localparam int GROUPS = PARTITIONS / 4;

  localparam int EMPTY_PUSH = 0;
  localparam int ONE_PUSH = 1;
  localparam int ONE_POP = 2;
  localparam int ONE_PUSH_POP = 3;
  localparam int FULL_POP_SAME = 4;
  localparam int FULL_POP_OTHER = 5;
  localparam int FULL_POP_REFUSED = 6;
  localparam int FULL_REFUSED = 7;
  localparam int HOLD_POP = 8;
  localparam int HOLD_REFUSED = 9;
  localparam int RESET_ONE = 10;
  localparam int RESET_FULL = 11;
  localparam int RESET_HOLD = 12;
  localparam int CASES = 13;

  string case_name[CASES] = '{
    "empty, push",
    "one row, push",
    "one row, pop",
    "one row, push and pop",
    "full, pop, both rows to one partition",
    "full, pop, rows to two partitions",
    "full, pop, row offered and refused",
    "full, no pop, row offered and refused",
    "pop while hold is seen",
    "row refused by hold with room",
    "reset with one row",
    "reset with two rows",
    "hold high in the last reset cycle"
  };

  row_t                  slot[PORTS][GROUPS][$];
  longint                slot_cases[PORTS][GROUPS][CASES];
  bit                    edge_known = 1'b0;
  bit                    reset_before = 1'b0;
  bit                    hold_before = 1'b0;
  logic [PORTS-1:0]      pushed_before = '0;
  logic [PORTS-1:0]      offered_before = '0;
  row_t [PORTS-1:0]      in_row_before = '0;
  logic [PARTITIONS-1:0] out_valid_before = '0;
  logic [PARTITIONS-1:0] out_ready_before = '0;

  // the partition bits of a row at an output come from its position
  function automatic bit same_row(input row_t a, input row_t b);
    return a.hash[31:4] == b.hash[31:4] && a.measure == b.measure && a.weight == b.weight;
  endfunction

  task automatic follow_slots(input bit in_reset, input bit hold_seen);
    int   popped[PORTS][GROUPS];
    row_t arrival;
    int   port;
    int   group;
    int   place;
    int   rows;
    bit   pushed;
    bit   refused;
    bit   due;

    if (edge_known && reset_before) begin
      foreach (slot[p, g]) begin
        if (slot[p][g].size() == 1) slot_cases[p][g][RESET_ONE]++;
        if (slot[p][g].size() == 2) slot_cases[p][g][RESET_FULL]++;
        slot[p][g].delete();
      end
    end else if (edge_known) begin
      foreach (popped[p, g]) popped[p][g] = -1;

      // rows loaded into the partition registers at the edge before
      for (int q = 0; q < PARTITIONS; q++) begin
        if (out_valid[q] === 1'b1 && !(out_valid_before[q] && !out_ready_before[q])) begin
          arrival = out_row[q];
          port = int'(arrival.measure[31:30]);
          group = q / 4;
          place = -1;
          for (int i = 0; i < slot[port][group].size(); i++)
            if (place < 0 && same_row(slot[port][group][i], arrival)) place = i;
          if (place < 0) begin
            fail($sformatf("partition %0d: row %h of port %0d was not waiting in its slot", q, arrival, port));
          end else begin
            if (place > 0)
              fail($sformatf("partition %0d: row %h of port %0d left before the older row of its slot", q, arrival, port));
            if (slot[port][group][place].hash[3:0] != 4'(q))
              fail($sformatf("row %h of port %0d for partition %0d left at partition %0d", arrival, port,
                             slot[port][group][place].hash[3:0], q));
            if (popped[port][group] >= 0)
              fail($sformatf("two rows left the slot of port %0d at group %0d in one cycle", port, group));
            else
              popped[port][group] = place;
          end
        end
      end

      // a free partition register takes a row that waits at the head of a slot
      for (int q = 0; q < PARTITIONS; q++) begin
        due = 1'b0;
        for (int p = 0; p < PORTS; p++)
          if (slot[p][q / 4].size() > 0 && slot[p][q / 4][0].hash[3:0] == 4'(q)) due = 1'b1;
        if (due && (!out_valid_before[q] || out_ready_before[q]) &&
            (out_valid[q] !== 1'b1 || (out_valid_before[q] && !out_ready_before[q])))
          fail($sformatf("partition %0d took no row while free with a row at the head of a slot", q));
      end

      // cases reached, then the edge applied to the slots
      foreach (slot[p, g]) begin
        rows = slot[p][g].size();
        pushed = pushed_before[p] && in_row_before[p].hash[3:2] == 2'(g);
        refused = offered_before[p] && in_row_before[p].hash[3:2] == 2'(g) && !pushed;
        case (rows)
          0: if (pushed) slot_cases[p][g][EMPTY_PUSH]++;
          1: begin
            if (pushed && popped[p][g] >= 0) slot_cases[p][g][ONE_PUSH_POP]++;
            else if (pushed) slot_cases[p][g][ONE_PUSH]++;
            else if (popped[p][g] >= 0) slot_cases[p][g][ONE_POP]++;
          end
          default: begin
            if (popped[p][g] >= 0 && slot[p][g][0].hash[3:0] == slot[p][g][1].hash[3:0]) slot_cases[p][g][FULL_POP_SAME]++;
            if (popped[p][g] >= 0 && slot[p][g][0].hash[3:0] != slot[p][g][1].hash[3:0]) slot_cases[p][g][FULL_POP_OTHER]++;
            if (popped[p][g] >= 0 && refused) slot_cases[p][g][FULL_POP_REFUSED]++;
            if (popped[p][g] < 0 && refused) slot_cases[p][g][FULL_REFUSED]++;
          end
        endcase
        if (hold_before && popped[p][g] >= 0) slot_cases[p][g][HOLD_POP]++;
        if (hold_before && refused && rows < 2) slot_cases[p][g][HOLD_REFUSED]++;

        if (popped[p][g] >= 0) slot[p][g].delete(popped[p][g]);
        if (pushed) slot[p][g].push_back(in_row_before[p]);
        if (slot[p][g].size() > 2)
          fail($sformatf("port %0d keeps %0d rows for group %0d", p, slot[p][g].size(), g));
      end
    end

    // a port takes a row whenever the slot of its group has room
    if (!in_reset) begin
      if (reset_before && hold_history[1] && !hold_history[2]) last_reset_rises++;
      if (reset_before && !hold_history[1] && hold_history[2]) last_reset_falls++;
      for (int p = 0; p < PORTS; p++) begin
        group = int'(in_row[p].hash[3:2]);
        if (reset_before && hold_history[1]) slot_cases[p][group][RESET_HOLD]++;
        if (in_ready[p] !== (!hold_seen && slot[p][group].size() < 2))
          fail($sformatf("port %0d in_ready %b with %0d rows in its slot at group %0d and hold delayed by %0d %b", p,
                         in_ready[p], slot[p][group].size(), group, hold_delay, hold_seen));
      end
    end

    edge_known = 1'b1;
    reset_before = in_reset;
    hold_before = hold_seen;
    pushed_before = in_reset ? '0 : in_valid & in_ready;
    offered_before = in_reset ? '0 : in_valid;
    in_row_before = in_row;
    out_valid_before = out_valid;
    out_ready_before = out_ready;
  endtask

  // every case on every slot
  task automatic report_slots();
    int     reached;
    longint fewest;
    longint total;
    bit     missing;
    for (int c = 0; c < CASES; c++) begin
      reached = 0;
      fewest = -1;
      total = 0;
      missing = 1'b0;
      foreach (slot_cases[p, g]) begin
        total += slot_cases[p][g][c];
        if (slot_cases[p][g][c] > 0) reached++;
        if (fewest < 0 || slot_cases[p][g][c] < fewest) fewest = slot_cases[p][g][c];
        if (slot_cases[p][g][c] == 0 && !missing) begin
          fail($sformatf("slot case \"%s\" never reached at port %0d, group %0d", case_name[c], p, g));
          missing = 1'b1;
        end
      end
      $display("crossbar_tb: slot case %-38s %0d of %0d slots, fewest %0d, total %0d", case_name[c], reached,
               PORTS * GROUPS, fewest, total);
    end
  endtask

  function automatic logic [3:0] pick_partition(input int port);
    case (pattern)
      HOT: return 4'(hot_partition);
      ONE_GROUP: return 4'(port);
      SPREAD: return 4'(4 * port + 1);
      SKEWED: return chance(50) ? 4'(hot_partition) : 4'($urandom);
      default: return 4'($urandom);
    endcase
  endfunction

  function automatic row_t make_row(input int port);
    row_t value;
    value.hash = {28'($urandom), pick_partition(port)};
    value.measure = {2'(port), 30'(next_number[port])};
    value.weight = 16'($urandom);
    return value;
  endfunction

  always @(posedge clk) begin
    bit   in_reset;
    bit   hold_seen;
    row_t head;
    int   port;

    edges++;
    in_reset = reset;
    hold_history = {hold_history[6:0], hold};
    hold_seen = hold_history[hold_delay];
    step_hold(reset_cycles > 0);
    if (reset_cycles > 0) begin
      reset <= 1'b1;
      reset_cycles--;
    end else begin
      reset <= 1'b0;
    end

    follow_slots(in_reset, hold_seen);

    if (in_reset) begin
      reset_edges++;
      if (reset_edges > 1 && in_ready !== '0) fail("in_ready high while in reset");
      if (reset_edges > 1 && out_valid !== '0) fail("out_valid high while in reset");
      foreach (expected[p, q]) expected[p][q].delete();
      foreach (inside_count[p]) inside_count[p] = 0;
      foreach (empty_since[p]) empty_since[p] = edges;
      in_valid <= '0;
      for (int p = 0; p < PORTS; p++) in_row[p] <= make_row(p);
      out_ready <= '0;
    end else begin
      reset_edges = 0;

      // in_ready against the delayed hold
      for (int p = 0; p < PORTS; p++) begin
        if (hold_seen && in_ready[p] !== 1'b0)
          fail($sformatf("port %0d in_ready high while hold delayed by %0d is high (hold at the last eight edges %b, newest right)", p,
                         hold_delay, hold_history));
        if (!hold_seen && inside_count[p] == 0 && in_ready[p] !== 1'b1)
          fail($sformatf("port %0d in_ready low with none of its rows inside and hold delayed by %0d low (hold at the last eight edges %b, newest right)",
                         p, hold_delay, hold_history));
      end

      // rows in
      for (int p = 0; p < PORTS; p++)
        if (in_valid[p] && in_ready[p]) begin
          if (hold_seen) fail($sformatf("port %0d row taken while hold", p));
          if (hold_history[0]) rows_before_seen++;
          expected[p][in_row[p].hash[3:0]].push_back(in_row[p]);
          inside_count[p]++;
          next_number[p]++;
          rows_in++;
        end

      // rows out, each at its partition and in order per port
      for (int q = 0; q < PARTITIONS; q++)
        if (out_valid[q] && out_ready[q]) begin
          port = out_row[q].measure[31:30];
          rows_out++;
          if (out_row[q].hash[3:0] != 4'(q)) begin
            fail($sformatf("row %h out at partition %0d", out_row[q], q));
          end else if (expected[port][q].size() == 0) begin
            fail($sformatf("row %h at partition %0d that port %0d never sent", out_row[q], q, port));
          end else begin
            head = expected[port][q].pop_front();
            if (out_row[q] !== head)
              fail($sformatf("partition %0d: row %h out where %h of port %0d was due", q, out_row[q], head, port));
            inside_count[port]--;
            grants[port]++;
          end
        end

      // idle low while a row of the port is inside, high soon after it leaves
      for (int p = 0; p < PORTS; p++) begin
        if (port_idle[p] !== 1'b1) begin
          if (port_idle[p] !== 1'b0) fail($sformatf("port_idle[%0d] unknown", p));
        end
        if (inside_count[p] > 0) empty_since[p] = -1;
        else if (empty_since[p] < 0) empty_since[p] = edges;
      end
    end

    if (!in_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        logic pending;
        pending = in_valid[p] && !in_ready[p];
        if (!pending) begin
          in_valid[p] <= chance(valid_percent);
          in_row[p] <= make_row(p);
        end
      end
      for (int q = 0; q < PARTITIONS; q++) out_ready[q] <= chance(ready_percent);
    end
  end

  // random hold, pulses of one cycle included
  // Hold is drawn afresh for every reset cycle, because pulses of tens of
  // cycles would seldom change it in the last cycle of a short reset. It is
  // stepped from the main clock block, which alone knows the next reset.
  task automatic step_hold(input bit reset_next);
    if (!random_hold) return;
    if (reset_next) begin
      hold <= chance(50);
      hold_left = random_range(0, 3);
    end else if (hold_left > 0) begin
      hold_left--;
    end else if (hold) begin
      hold <= 1'b0;
      hold_left = chance(30) ? 0 : random_range(1, 40);
    end else begin
      hold <= 1'b1;
      hold_pulses++;
      case (random_range(0, 3))
        0: hold_left = 0;
        1: hold_left = random_range(1, 3);
        default: hold_left = random_range(4, 60);
      endcase
    end
  endtask

  task automatic stop_hold();
    random_hold = 1'b0;
    @(posedge clk);
    hold <= 1'b0;
    hold_left = 0;
    run(8);
  endtask

  // rows inside are counted from the edge that takes them to the edge that
  // hands them on, and port_idle is sampled at the same edges
  longint inside_before[PORTS];
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!reset && inside_before[p] > 0 && port_idle[p] === 1'b1)
        fail($sformatf("port_idle[%0d] high with %0d of its rows inside", p, inside_before[p]));
      if (!reset && inside_before[p] == 0 && empty_since[p] >= 0 && edges - empty_since[p] > 4 &&
          port_idle[p] !== 1'b1)
        fail($sformatf("port_idle[%0d] low %0d cycles after its last row left", p, edges - empty_since[p]));
    end
    #1;
    foreach (inside_before[p]) inside_before[p] = inside_count[p];
  end

  for (genvar p = 0; p < PORTS; p++) begin : input_checks
    stream_check #(.WIDTH(80), .NAME($sformatf("in[%0d]", p))) in_check (
      .clk(clk), .source_reset(reset), .sink_reset(reset), .exempt(1'b0),
      .valid(in_valid[p]), .ready(in_ready[p]), .data(in_row[p]));
  end
  for (genvar q = 0; q < PARTITIONS; q++) begin : output_checks
    stream_check #(.WIDTH(80), .NAME($sformatf("out[%0d]", q))) out_check (
      .clk(clk), .source_reset(reset), .sink_reset(reset), .exempt(1'b0),
      .valid(out_valid[q]), .ready(out_ready[q]), .data(out_row[q]));
  end

  task automatic run(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string name);
    valid_percent = 0;
    ready_percent = 100;
    run(40);
    foreach (expected[p, q])
      if (expected[p][q].size() != 0) begin
        fail($sformatf("%s: %0d rows of port %0d never reached partition %0d", name, expected[p][q].size(), p, q));
        break;
      end
    if (port_idle !== '1) fail($sformatf("%s: port_idle %b with the crossbar empty", name, port_idle));
  endtask

  task automatic reset_now(input int cycles);
    reset_cycles = cycles;
    run(cycles + 2);
  endtask

  initial begin
    int     seed;
    longint rows_before;
    longint grants_before[PORTS];
    longint window;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("hold_delay=%d", hold_delay) && (hold_delay < 0 || hold_delay > 7)) begin
      fail($sformatf("hold_delay %0d outside 0 to 7", hold_delay));
      finish("crossbar");
    end

    reset_now(4);

    foreach (empty_since[p]) empty_since[p] = -1;

    // random traffic with random back-pressure
    pattern = UNIFORM;
    run(5000);
    pattern = SKEWED;
    run(5000);
    pattern = ONE_GROUP;
    run(3000);
    drain("random");

    // four ports to four partitions, nothing held back: one row per port per cycle
    pattern = SPREAD;
    valid_percent = 100;
    ready_percent = 100;
    run(20);
    rows_before = rows_in;
    run(1000);
    if (rows_in - rows_before < 4 * 950)
      fail($sformatf("spread: %0d rows in 1000 cycles, four ports", rows_in - rows_before));
    pattern = ONE_GROUP;
    run(20);
    rows_before = rows_in;
    run(1000);
    if (rows_in - rows_before < 4 * 950)
      fail($sformatf("one group: %0d rows in 1000 cycles, four ports", rows_in - rows_before));
    drain("full rate");

    // every port to one partition: each gets its quarter
    foreach (ready_percent_list[i]) begin
      pattern = HOT;
      hot_partition = random_range(0, 15);
      valid_percent = 100;
      ready_percent = ready_percent_list[i];
      run(50);
      foreach (grants[p]) grants_before[p] = grants[p];
      run(2000);
      window = 0;
      foreach (grants[p]) window += grants[p] - grants_before[p];
      if (window < 12 * ready_percent_list[i])
        fail($sformatf("hot partition took only %0d rows in 2000 cycles", window));
      foreach (grants[p])
        if (grants[p] - grants_before[p] < window / 4 - 2)
          fail($sformatf("hot partition: port %0d got %0d of %0d grants", p, grants[p] - grants_before[p], window));
      drain("hot partition");
    end

    // hold closes the inputs and lets the rows inside leave
    pattern = UNIFORM;
    valid_percent = 80;
    ready_percent = 50;
    repeat (5) begin
      run(random_range(50, 500));
      hold <= 1'b1;
      ready_percent = 100;
      run(40);
      if (port_idle !== '1) fail($sformatf("port_idle %b after 40 cycles of hold", port_idle));
      ready_percent = 50;
      run(random_range(0, 100));
      hold <= 1'b0;
    end
    drain("hold");

    // hold toggled at random against random traffic, including pulses of one
    // cycle, with hold low again before the drain
    foreach (ready_percent_list[i]) begin
      pattern = i == 1 ? HOT : UNIFORM;
      valid_percent = 90;
      ready_percent = ready_percent_list[i];
      random_hold = 1'b1;
      run(4000);
      stop_hold();
      drain("random hold");
    end

    // resets in mid-traffic, hold at random through them
    valid_percent = 80;
    ready_percent = 60;
    random_hold = 1'b1;
    repeat (10) begin
      pattern = random_range(0, 4);
      run(random_range(20, 600));
      reset_now(random_range(1, 6));
      run(random_range(50, 400));
    end
    stop_hold();
    drain("resets");

    // short resets with the slots filled by slow outputs
    valid_percent = 95;
    ready_percent = 20;
    random_hold = 1'b1;
    repeat (400) begin
      pattern = chance(50) ? UNIFORM : SKEWED;
      run(random_range(10, 120));
      reset_now(random_range(1, 3));
    end
    stop_hold();
    drain("resets with full slots");

    report_slots();
    if (last_reset_rises == 0 || last_reset_falls == 0)
      fail($sformatf("hold rose in the last reset cycle %0d times and fell %0d times", last_reset_rises,
                     last_reset_falls));
    $display("crossbar_tb: hold delayed by %0d, %0d random hold pulses, %0d rows taken while hold was high and not yet seen",
             hold_delay, hold_pulses, rows_before_seen);
    $display("crossbar_tb: hold rose in the last reset cycle %0d times and fell %0d times", last_reset_rises,
             last_reset_falls);
    $display("crossbar_tb: %0d rows in, %0d out", rows_in, rows_out);
    finish("crossbar");
  end

  initial begin
    #10ms;
    fail("time-out");
    finish("crossbar");
  end

endmodule
