module crossbar
  import preagg_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        hold,

  input  logic [PORTS-1:0]            in_valid,
  output logic [PORTS-1:0]            in_ready,
  input  row_t [PORTS-1:0]            in_row,

  output logic [PARTITIONS-1:0]       out_valid,
  input  logic [PARTITIONS-1:0]       out_ready,
  output row_t [PARTITIONS-1:0]       out_row,

  output logic [PORTS-1:0]            port_idle
);

  localparam int GROUPS = PARTITIONS / 4;

  // round robin over four requests, the one after the last grant first
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] distance;
    logic       blocked;
    for (int p = 0; p < 4; p++) begin
      distance = 2'(p + 4 - int'(last));
      blocked = 1'b0;
      for (int k = 1; k < 4; k++) begin
        if ((distance == 2'd0 || k < int'(distance)) && request[(p + 4 - k) % 4]) blocked = 1'b1;
      end
      grant[p] = request[p] && !blocked;
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) index = 2'(i);
    end
    return index;
  endfunction

  // port slots
  // Each port has a two-entry queue at every group, so a port row crosses
  // the die in its own cycle and the slot can still take a row per cycle.
  // The entries are written by the push alone and the head is chosen by a
  // read pointer, which keeps the grants off the row register enables. The
  // request keeps the head's partition one-hot and zero when empty, which is
  // the request vector of the arbiters as a plain register.
  logic [PORTS-1:0][GROUPS-1:0][3:0] slot_request;
  logic [PORTS-1:0][GROUPS-1:0]      slot_full;
  logic [PORTS-1:0][GROUPS-1:0]      slot_open;
  row_t [PORTS-1:0][GROUPS-1:0]      slot_head;
  logic [PORTS-1:0][GROUPS-1:0]      slot_push, slot_pop;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [1:0] group;
    logic [3:0] lane;

    assign group = in_row[p].hash[3:2];
    assign lane = 4'b0001 << in_row[p].hash[1:0];
    assign in_ready[p] = !reset && slot_open[p][group];

    for (genvar g = 0; g < GROUPS; g++) begin : g_slot
      row_t [1:0]      entry;
      logic [1:0][3:0] entry_lane;
      logic            write_pointer, read_pointer;
      logic            head_valid;
      logic            full_next;

      // The push repeats in_ready for its own group rather than taking it, so
      // that the slot enables see only this group's open flag and not the
      // other groups' flags through the port's group select.
      assign head_valid = slot_request[p][g] != '0;
      assign slot_push[p][g] = in_valid[p] && group == 2'(g) && !reset && slot_open[p][g];
      assign slot_head[p][g] = entry[read_pointer];

      always_comb begin
        full_next = slot_full[p][g];
        if (reset) full_next = 1'b0;
        else if (slot_push[p][g] && head_valid && !slot_pop[p][g]) full_next = 1'b1;
        else if (slot_pop[p][g]) full_next = 1'b0;
      end

      always_ff @(posedge clk) begin
        slot_full[p][g] <= full_next;

        if (reset) begin
          slot_request[p][g] <= '0;
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
        end else begin
          if (slot_pop[p][g] && slot_full[p][g]) slot_request[p][g] <= entry_lane[!read_pointer];
          else if (slot_push[p][g] && (slot_pop[p][g] || !head_valid)) slot_request[p][g] <= lane;
          else if (slot_pop[p][g]) slot_request[p][g] <= '0;

          if (slot_push[p][g]) write_pointer <= !write_pointer;
          if (slot_pop[p][g]) read_pointer <= !read_pointer;
        end
      end

      // open flag
      // The flag registers !hold and !full_next, so a port's ready selects
      // among flip-flops that can be placed by the port, and the crossbar
      // closes and opens one cycle after hold. It loads !hold in reset too,
      // which keeps it exact in the first cycle after a reset. The next full
      // flag is written out because synthesis then takes the pop in the last
      // LUT, one level less than through full_next.
      (* keep *)
      always_ff @(posedge clk)
        slot_open[p][g] <= !hold && (reset || slot_pop[p][g] || !(slot_full[p][g] || slot_push[p][g] && head_valid));

      always_ff @(posedge clk) begin
        if (slot_push[p][g]) begin
          entry[write_pointer] <= in_row[p];
          entry_lane[write_pointer] <= lane;
        end
      end
    end
  end

  // partition registers
  // The partition register takes a row whenever it is empty or being
  // emptied. The buffer behind it gives a registered ready, so that path
  // stays within the group.
  logic [PARTITIONS-1:0]            part_valid;
  row_t [PARTITIONS-1:0]            part_row;
  logic [PARTITIONS-1:0][1:0]       part_port;
  logic [PARTITIONS-1:0][1:0]       last_grant;
  logic [PARTITIONS-1:0][PORTS-1:0] grant;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar j = 0; j < 4; j++) begin : g_lane
      localparam int Q = 4 * g + j;
      logic [PORTS-1:0] request;
      logic             load;
      row_t [PORTS-1:0] candidate;
      row_t             chosen;

      for (genvar p = 0; p < PORTS; p++) begin : g_request
        assign request[p] = slot_request[p][g][j];
        assign candidate[p] = grant[Q][p] ? slot_head[p][g] : row_t'(0);
      end

      assign load = !part_valid[Q] || out_ready[Q];
      assign grant[Q] = load ? round_robin(request, last_grant[Q]) : 4'b0000;

      assign chosen = candidate[0] | candidate[1] | candidate[2] | candidate[3];

      always_ff @(posedge clk) begin
        if (reset) begin
          part_valid[Q] <= 1'b0;
          last_grant[Q] <= 2'd3;
        end else if (load) begin
          part_valid[Q] <= grant[Q] != '0;
          if (grant[Q] != '0) last_grant[Q] <= encode(grant[Q]);
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          part_row[Q] <= chosen;
          part_port[Q] <= encode(grant[Q]);
        end
      end

      assign out_valid[Q] = part_valid[Q];
      // the partition bits are implied by position, which lets synthesis drop them upstream
      assign out_row[Q] = {part_row[Q].hash[31:4], 4'(Q), part_row[Q].measure, part_row[Q].weight};
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_pop
      assign slot_pop[p][g] = grant[4*g][p] | grant[4*g+1][p] | grant[4*g+2][p] | grant[4*g+3][p];
    end
  end

  // port idle
  // A row is inside from the edge that takes it, so the rows being taken
  // count as well. The flag can stay low one cycle after the last row left.
  for (genvar p = 0; p < PORTS; p++) begin : g_idle
    logic [PARTITIONS-1:0] holds_row;
    logic [GROUPS-1:0]     slot_busy;

    for (genvar q = 0; q < PARTITIONS; q++) begin : g_partition
      assign holds_row[q] = part_valid[q] && part_port[q] == 2'(p);
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign slot_busy[g] = slot_push[p][g] || slot_request[p][g] != '0;
    end

    always_ff @(posedge clk) begin
      if (reset) port_idle[p] <= 1'b0;
      else port_idle[p] <= slot_busy == '0 && holds_row == '0;
    end
  end

`ifndef SYNTHESIS
  logic hold_last;

  always_ff @(posedge clk) begin
    hold_last <= hold;
    for (int p = 0; p < PORTS; p++) begin
      if (!reset && (slot_push[p] != '0) != (in_valid[p] && in_ready[p]))
        $error("crossbar: port %0d pushes %b with handshake %b", p, slot_push[p], in_valid[p] && in_ready[p]);
      if (!reset && slot_open[p] !== ({GROUPS{!hold_last}} & ~slot_full[p]))
        $error("crossbar: port %0d open flags %b with full flags %b one cycle after hold was %b",
               p, slot_open[p], slot_full[p], hold_last);
    end
  end
`endif

endmodule
