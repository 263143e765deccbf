module combining_cache #(
  parameter int VARIANT = 1,
  parameter logic [31:0] COUNT_LIMIT = 32'hFFFF_FFFF
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [3:0]          partition,

  input  logic                row_valid,
  output logic                row_ready,
  input  preagg_pkg::row_t    row,

  input  logic                flush_start,
  output logic                flush_busy,

  output logic                victim_valid,
  input  logic                victim_ready,
  output preagg_pkg::victim_t victim,

  output logic                hit_event,
  output logic                miss_event,
  output logic                guard_event
);

  import preagg_pkg::*;

  localparam int QUEUE = 8;
  localparam logic [31:0] GUARD_COUNT = COUNT_LIMIT - 32'd2;
  localparam bit PRODUCTS = (VARIANT == 2);

  typedef struct packed {
    logic [18:0] tag;
    logic [8:0]  index;
    logic [31:0] count;
    logic [63:0] acc0;
    logic [63:0] acc1;
  } queued_t;

  // input side and walkers
  logic       bubble;
  logic [3:0] credits;
  logic       walk_active;
  logic       walk_erase;
  logic [8:0] walk_index;
  logic       flush_requested;
  logic       flushing;
  logic       flush_done;
  logic       input_open;
  logic       inject;
  logic       accept_row;
  logic       accept;

  assign input_open = !reset && !bubble && credits != 4'd0;
  assign row_ready = input_open && !walk_active && !flushing;
  assign inject = input_open && walk_active;
  assign accept_row = row_valid && row_ready;
  assign accept = accept_row || inject;
  assign flush_busy = flushing || flush_start;

  // stage A: operation registered, line read issued
  logic        a_valid;
  logic        a_flush;
  logic        a_erase;
  logic [8:0]  a_index;
  logic [18:0] a_tag;
  logic [31:0] a_measure;
  logic [15:0] a_weight;

  always_ff @(posedge clk) begin
    if (reset) a_valid <= 1'b0;
    else a_valid <= accept;
    a_flush <= !accept_row;
    a_erase <= walk_erase;
    a_index <= accept_row ? row.hash[12:4] : walk_index;
    a_tag <= row.hash[31:13];
    a_measure <= row.measure;
    a_weight <= row.weight;
  end

  line_t ram_line;
  line_t ram_write_line;
  logic  l_valid;
  logic [8:0] l_index;

  sdp_ram #(.WIDTH($bits(line_t)), .DEPTH(LINES)) u_lines (
    .write_clk(clk),
    .write_enable(l_valid),
    .write_address(l_index),
    .write_data(ram_write_line),
    .read_clk(clk),
    .read_enable(a_valid),
    .read_address(a_index),
    .read_data(ram_line)
  );

  // stage R: line leaves the RAM, products are summed
  logic        r_valid;
  logic        r_flush;
  logic        r_erase;
  logic [8:0]  r_index;
  logic [18:0] r_tag;

  always_ff @(posedge clk) begin
    if (reset) r_valid <= 1'b0;
    else r_valid <= a_valid;
    r_flush <= a_flush;
    r_erase <= a_erase;
    r_index <= a_index;
    r_tag <= a_tag;
  end

  logic [63:0] r_addend0;
  logic [63:0] r_addend1;

  if (PRODUCTS) begin : g_products
    // measure = high * 2^16 + low with a signed high half, so the square
    // needs three products (high * low counts twice)
    logic signed [16:0] high;
    logic signed [16:0] low;
    logic signed [16:0] weight;
    logic signed [31:0] high_weight;
    logic signed [31:0] low_weight;
    logic signed [31:0] high_high;
    logic signed [31:0] high_low;
    logic signed [31:0] low_low;
    logic [31:0] r_high_weight;
    logic [31:0] r_low_weight;
    logic [31:0] r_high_high;
    logic [31:0] r_high_low;
    logic [31:0] r_low_low;

    assign high = {a_measure[31], a_measure[31:16]};
    assign low = {1'b0, a_measure[15:0]};
    assign weight = {1'b0, a_weight};
    assign high_weight = high * weight;
    assign low_weight = low * weight;
    assign high_high = high * high;
    assign high_low = high * low;
    assign low_low = low * low;

    always_ff @(posedge clk) begin
      r_high_weight <= high_weight;
      r_low_weight <= low_weight;
      r_high_high <= high_high;
      r_high_low <= high_low;
      r_low_low <= low_low;
    end

    assign r_addend0 = {{16{r_high_weight[31]}}, r_high_weight, 16'd0} + {32'd0, r_low_weight};
    assign r_addend1 = {r_high_high, r_low_low} + {{15{r_high_low[31]}}, r_high_low, 17'd0};
  end else begin : g_sums
    logic [31:0] r_measure;
    logic [15:0] r_weight;

    always_ff @(posedge clk) begin
      r_measure <= a_measure;
      r_weight <= a_weight;
    end

    assign r_addend0 = {{32{r_measure[31]}}, r_measure};
    assign r_addend1 = {48'd0, r_weight};
  end

  // bypass selects for the operation entering C. A line is written three
  // cycles after it is read and a read in the cycle of the write returns
  // garbage, so the older operations at distances 1 to 3 are all matched.
  logic        c_valid;
  logic        c_flush;
  logic        c_erase;
  logic [8:0]  c_index;
  logic [18:0] c_tag;
  line_t       c_line;
  logic        c_d1;
  logic        c_select_h;
  logic        c_select_g;
  logic        c_inflight;
  logic        c_inflight_hit;
  logic [63:0] c_addend0;
  logic [63:0] c_addend1;

  logic        l_flush;
  logic [18:0] l_tag;
  logic        h_valid;
  logic [8:0]  h_index;
  line_t       h_line;
  logic        match1;
  logic        match2;
  logic        match3;
  logic        inflight_hit;

  assign match1 = c_valid && c_index == r_index;
  assign match2 = l_valid && l_index == r_index;
  assign match3 = h_valid && h_index == r_index;

  assign inflight_hit = match1 ? !c_flush && c_tag == r_tag
                      : match2 ? !l_flush && l_tag == r_tag
                      : h_line.valid && h_line.tag == r_tag;

  always_ff @(posedge clk) begin
    if (reset) c_valid <= 1'b0;
    else c_valid <= r_valid;
    c_flush <= r_flush;
    c_erase <= r_erase;
    c_index <= r_index;
    c_tag <= r_tag;
    c_line <= ram_line;
    c_d1 <= match1;
    c_select_h <= match2;
    c_select_g <= !match2 && match3;
    c_inflight <= match1 || match2 || match3;
    c_inflight_hit <= inflight_hit;
    c_addend0 <= r_addend0;
    c_addend1 <= r_addend1;
  end

  // stage C: youngest line, tag compare, guard, count and low halves
  logic        l_newline;
  logic [31:0] l_count;
  logic [31:0] l_low0;
  logic [31:0] l_low1;
  line_t       g_line;
  logic        h_near;
  logic        g_near;

  line_t       source;
  logic        near;
  logic        top;
  logic        tag_hit;
  logic        guard;
  logic        hit;
  logic        old_valid;
  logic [18:0] old_tag;
  logic [31:0] old_count;
  logic [31:0] old_low0;
  logic [31:0] old_low1;
  logic [31:0] count_sum;
  logic [32:0] low_sum0;
  logic [32:0] low_sum1;

  assign source = c_select_h ? h_line : c_select_g ? g_line : c_line;
  assign near = c_select_h ? h_near : c_select_g ? g_near : c_line.count >= GUARD_COUNT;
  assign top = PRODUCTS && ((source.acc0[63] ^ source.acc0[62]) || source.acc1[63]);
  assign tag_hit = !c_flush && (c_inflight ? c_inflight_hit : c_line.valid && c_line.tag == c_tag);

  // the source is one add stale when the operation at d1 hit the same line,
  // which the two-addend margin of the guard allows for
  assign guard = tag_hit && !(c_d1 && l_newline) && (near || top);
  assign hit = tag_hit && !guard;

  assign old_valid = c_d1 ? !l_flush : source.valid;
  assign old_tag = c_d1 ? l_tag : source.tag;
  assign old_count = c_d1 ? l_count : source.count;
  assign old_low0 = c_d1 ? l_low0 : source.acc0[31:0];
  assign old_low1 = c_d1 ? l_low1 : source.acc1[31:0];

  assign count_sum = old_count + 32'd1;
  assign low_sum0 = {1'b0, old_low0} + {1'b0, c_addend0[31:0]};
  assign low_sum1 = {1'b0, old_low1} + {1'b0, c_addend1[31:0]};

  logic        l_hit;
  logic        l_d1;
  logic        l_evict;
  logic        l_carry0;
  logic        l_carry1;
  logic [31:0] l_addend0_high;
  logic [31:0] l_addend1_high;
  logic [18:0] l_old_tag;
  logic [31:0] l_old_count;
  logic [31:0] l_old_low0;
  logic [31:0] l_old_low1;
  logic [31:0] l_old_high0;
  logic [31:0] l_old_high1;

  always_ff @(posedge clk) begin
    if (reset) l_valid <= 1'b0;
    else l_valid <= c_valid;
    l_flush <= c_flush;
    l_index <= c_index;
    l_tag <= c_tag;
    l_hit <= hit;
    l_newline <= !hit;
    l_d1 <= c_d1;
    l_evict <= !hit && old_valid && !(c_flush && c_erase);
    l_count <= hit ? count_sum : 32'd1;
    l_low0 <= hit ? low_sum0[31:0] : c_addend0[31:0];
    l_low1 <= hit ? low_sum1[31:0] : c_addend1[31:0];
    l_carry0 <= hit && low_sum0[32];
    l_carry1 <= hit && low_sum1[32];
    l_addend0_high <= c_addend0[63:32];
    l_addend1_high <= c_addend1[63:32];
    l_old_tag <= old_tag;
    l_old_count <= old_count;
    l_old_low0 <= old_low0;
    l_old_low1 <= old_low1;
    l_old_high0 <= source.acc0[63:32];
    l_old_high1 <= source.acc1[63:32];
  end

  // stage L: high halves, line write, victim
  logic [31:0] old_high0;
  logic [31:0] old_high1;
  logic [31:0] high_sum0;
  logic [31:0] high_sum1;
  logic        unused_carry0;
  logic        unused_carry1;
  logic        push;
  queued_t     pushed;

  assign old_high0 = l_d1 ? h_line.acc0[63:32] : l_old_high0;
  assign old_high1 = l_d1 ? h_line.acc1[63:32] : l_old_high1;

  // the low carry enters through the lowest bit, so each half is one chain
  assign {high_sum0, unused_carry0} = {l_hit ? old_high0 : 32'd0, 1'b1} + {l_addend0_high, l_carry0};
  assign {high_sum1, unused_carry1} = {l_hit ? old_high1 : 32'd0, 1'b1} + {l_addend1_high, l_carry1};

  assign ram_write_line = {!l_flush, l_tag, l_count, high_sum0, l_low0, high_sum1, l_low1};

  assign push = l_valid && l_evict;
  assign pushed = {l_old_tag, l_index, l_old_count, old_high0, l_old_low0, old_high1, l_old_low1};

  // stages H and G hold the lines written one and two cycles ago
  always_ff @(posedge clk) begin
    if (reset) h_valid <= 1'b0;
    else h_valid <= l_valid;
    h_index <= l_index;
    h_line <= ram_write_line;
    h_near <= l_count >= GUARD_COUNT;
    g_line <= h_line;
    g_near <= h_near;
  end

  // eviction queue
  // The queue uses all 16 words of its LUT RAMs, with the top address bit a
  // copy of the one below. A spare address input would be tied to the shared
  // ground net, which then runs to every cache across the die.
  //
  // The key, acc0 and acc1 fields are kept in three memories, each addressed
  // by its own copy of the pointers, so that no address net has to reach all
  // 47 LUT RAMs of the queue.
  localparam int PARTS = 3;

  logic [59:0] queue_key [2 * QUEUE];
  logic [63:0] queue_acc0 [2 * QUEUE];
  logic [63:0] queue_acc1 [2 * QUEUE];
  queued_t     queue_head;
  logic [2:0]  queue_write [PARTS];
  logic [2:0]  queue_read [PARTS];
  logic [3:0]  queue_fill;
  logic        load;
  logic        pop;
  logic        release_credit;

  assign queue_head = {queue_key[{queue_read[0][2], queue_read[0]}],
                       queue_acc0[{queue_read[1][2], queue_read[1]}],
                       queue_acc1[{queue_read[2][2], queue_read[2]}]};
  assign load = queue_fill != 4'd0 && (!victim_valid || victim_ready);
  assign pop = victim_valid && victim_ready;
  assign release_credit = l_valid && !l_evict;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_key[{queue_write[0][2], queue_write[0]}] <= {pushed.tag, pushed.index, pushed.count};
      queue_acc0[{queue_write[1][2], queue_write[1]}] <= pushed.acc0;
      queue_acc1[{queue_write[2][2], queue_write[2]}] <= pushed.acc1;
    end
  end

  // pointer copies, kept apart from each other by synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (reset) begin
        queue_write[part] <= 3'd0;
        queue_read[part] <= 3'd0;
      end else begin
        if (push) queue_write[part] <= queue_write[part] + 3'd1;
        if (load) queue_read[part] <= queue_read[part] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_fill <= 4'd0;
      victim_valid <= 1'b0;
      credits <= 4'(QUEUE);
    end else begin
      queue_fill <= queue_fill + 4'(push) - 4'(load);
      if (load) victim_valid <= 1'b1;
      else if (victim_ready) victim_valid <= 1'b0;
      credits <= credits - 4'(accept) + 4'(release_credit) + 4'(pop);
    end
    if (load) begin
      victim.hash <= {queue_head.tag, queue_head.index, partition};
      victim.count <= queue_head.count;
      victim.acc0 <= queue_head.acc0;
      victim.acc1 <= queue_head.acc1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int part = 1; part < PARTS; part++)
      if (queue_write[part] != queue_write[0] || queue_read[part] != queue_read[0])
        $error("combining_cache: queue pointer copy %0d differs", part);
  end
`endif

  // walkers: every line erased after reset, every line flushed on request
  assign flush_done = flushing && !flush_requested && !walk_active
                      && !(a_valid && a_flush) && !(r_valid && r_flush) && !(c_valid && c_flush);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_erase <= 1'b1;
      walk_index <= 9'd0;
      flush_requested <= 1'b0;
      flushing <= 1'b0;
    end else begin
      if (flush_done) flushing <= 1'b0;
      if (inject) begin
        walk_index <= walk_index + 9'd1;
        if (walk_index == 9'(LINES - 1)) walk_active <= 1'b0;
      end else if (flush_requested && !walk_active) begin
        walk_active <= 1'b1;
        walk_erase <= 1'b0;
        walk_index <= 9'd0;
        flush_requested <= 1'b0;
      end
      if (flush_start) begin
        flushing <= 1'b1;
        flush_requested <= 1'b1;
      end
    end
  end

  // events, a miss also holds the input for one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      bubble <= 1'b0;
      hit_event <= 1'b0;
      guard_event <= 1'b0;
    end else begin
      bubble <= c_valid && !c_flush && !hit;
      hit_event <= c_valid && !c_flush && hit;
      guard_event <= c_valid && guard;
    end
  end

  assign miss_event = bubble;

endmodule
