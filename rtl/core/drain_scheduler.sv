module drain_scheduler
  import preagg_pkg::*;
#(
  parameter int VARIANT = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  stream_reset,

  input  logic [3:0]            port_up,
  input  logic [3:0]            port_paused,
  input  logic [15:0]           epoch,

  input  logic                  flush_padded,
  output logic                  flush_clear,
  output logic                  flush_done_toggle,

  // ring pointers
  output logic [3:0]            scan_partition,
  input  logic [15:0]           scan_block,
  input  logic [15:0]           scan_blocks,
  output logic                  schedule_valid,
  output logic [3:0]            schedule_partition,
  output logic [3:0]            schedule_blocks,
  output logic                  free_valid,
  output logic [3:0]            free_partition,
  output logic [3:0]            free_blocks,

  output logic                  mem_read_valid,
  input  logic                  mem_read_ready,
  output logic [23:0]           mem_read_address,
  input  logic                  mem_read_data_valid,
  input  logic [63:0]           mem_read_data,
  input  logic                  mem_read_data_last,

  // frame buffers, written here and read in tx_clk
  output logic [3:0]            buffer_write_enable,
  output logic [8:0]            buffer_write_address,
  output logic [63:0]           buffer_write_data,

  // slot handover and release
  // slots are numbered {port, slot}
  output logic [7:0]            handover_toggle,
  output logic [7:0][10:0]      handover_length,
  output logic [7:0]            handover_resend,
  input  logic [7:0]            release_toggle,
  input  logic [7:0]            release_lost,
  input  logic [7:0]            release_started,

  output logic                  drained_increment
);

  localparam int TABLE = 16;
  localparam int FRAME_BLOCKS = DRAIN_RECORDS / BLOCK_PARTIALS;

  // Frames start and end on block boundaries, so a block is read and freed
  // with one frame only and no read position inside a block is kept.
  if (DRAIN_RECORDS % BLOCK_PARTIALS != 0) begin : whole_blocks
    $error("drain_scheduler: DRAIN_RECORDS must be a multiple of BLOCK_PARTIALS");
  end

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] SENT = 2'd1;
  localparam logic [1:0] LOST = 2'd2;
  localparam logic [1:0] CONFIRMED = 2'd3;
  typedef enum logic [1:0] { NORMAL, DRAINING, MARKING } phase_t;
  typedef enum logic [1:0] { IDLE, READ, HEADER0, HEADER1 } job_state_t;

  typedef struct packed {
    logic [3:0]  partition;
    logic [15:0] block;
    logic [3:0]  blocks;
    logic [31:0] offset;
    logic        end_of_run;
  } frame_t;

  phase_t      phase;
  logic [15:0] flush_number;
  logic [15:0] finished;
  logic [3:0]  marker_due;

  // frame table, in the order frames were first built
  frame_t       frames [TABLE];
  logic [TABLE-1:0][1:0] frame_state;
  logic [TABLE-1:0][1:0] lost_port;
  logic [15:0]  sent_once;
  logic [3:0]   retire_partition [TABLE];
  logic [3:0]   retire_blocks [TABLE];
  logic [3:0]   table_head;
  logic [4:0]   table_count;
  logic [3:0]   table_tail;
  logic [TABLE-1:0] head_select, tail_select;
  logic         drained;

  // slots as seen from here
  logic [7:0] busy;
  logic [7:0] slot_marker;
  logic [7:0][3:0] slot_descriptor;
  logic [3:0] fill_slot;
  logic [7:0] release_seen;

  // run offsets, zero until the first frame of the run
  logic [31:0] run_offset [PARTITIONS];
  logic [15:0] run_offset_valid;

  // job
  job_state_t  job_state;
  logic [1:0]  job_port;
  logic        job_slot;
  logic [3:0]  job_partition;
  logic [15:0] job_block;
  logic [31:0] job_offset;
  logic        job_end_of_run;
  logic        job_marker;
  logic        job_new;
  logic        job_resend;
  logic [3:0]  job_descriptor;
  logic [3:0]  job_blocks;
  logic [3:0]  job_issued;
  logic [3:0]  job_received;
  logic [6:0]  job_records;
  logic [10:0] job_length;
  logic [1:0]  job_word;
  logic        job_keep;
  logic [7:0]  job_write_word;

  // Candidate partition, three cycles behind the scan. A new job starts at
  // the earliest five cycles after the one before, so a candidate seen then
  // was read after the pointer update of that job. The finished flag of a
  // partition is looked up a cycle early. It is set only by a job of that
  // partition, which starts from its candidate, and the scan comes back to
  // the partition 16 cycles later, long after the flag has settled.
  logic [3:0]  scanned_partition, counted_partition;
  logic [15:0] counted_block;
  logic        counted_frame, counted_last, counted_finished;
  logic [3:0]  counted_blocks;
  logic        candidate_valid;
  logic [3:0]  candidate_partition;
  logic [15:0] candidate_block;
  logic [3:0]  candidate_blocks;
  logic        candidate_end_of_run;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_partition <= '0;
      scanned_partition <= '0;
      counted_partition <= '0;
      counted_block <= '0;
      counted_frame <= 1'b0;
      counted_last <= 1'b0;
      counted_finished <= 1'b0;
      counted_blocks <= '0;
      candidate_valid <= 1'b0;
      candidate_partition <= '0;
      candidate_block <= '0;
      candidate_blocks <= '0;
      candidate_end_of_run <= 1'b0;
    end else begin
      scan_partition <= scan_partition + 4'd1;
      scanned_partition <= scan_partition;
      counted_partition <= scanned_partition;
      counted_block <= scan_block;
      counted_frame <= scan_blocks >= 16'(FRAME_BLOCKS);
      counted_last <= scan_blocks <= 16'(FRAME_BLOCKS);
      counted_finished <= finished[scanned_partition];
      counted_blocks <= scan_blocks[3:0];
      candidate_partition <= counted_partition;
      candidate_block <= counted_block;
      if (phase == DRAINING && !counted_finished) begin
        candidate_valid <= 1'b1;
        candidate_end_of_run <= counted_last;
        candidate_blocks <= counted_last ? counted_blocks : 4'(FRAME_BLOCKS);
      end else begin
        candidate_valid <= phase == NORMAL && counted_frame;
        candidate_end_of_run <= 1'b0;
        candidate_blocks <= 4'(FRAME_BLOCKS);
      end
    end
  end

  // Oldest-first is not needed for a resend, the lowest lost entry is
  // taken. Lost entries are found two cycles after their state changes,
  // which is still before the earliest next job start five cycles after a
  // resend.
  logic [TABLE-1:0] lost;
  logic [3:0]       lost_group_any;
  logic [3:0][1:0]  lost_group_index, lost_group_port;
  logic [1:0]       lost_group;
  logic             lost_any;
  logic [3:0]       lost_first;
  logic [1:0]       lost_first_port;

  for (genvar g = 0; g < 4; g++) begin : lost_groups
    assign lost_group_any[g] = lost[4*g +: 4] != 4'd0;
    assign lost_group_index[g] = lost[4*g] ? 2'd0 : lost[4*g + 1] ? 2'd1 : lost[4*g + 2] ? 2'd2 : 2'd3;
    assign lost_group_port[g] = lost[4*g] ? lost_port[4*g] : lost[4*g + 1] ? lost_port[4*g + 1] :
                                lost[4*g + 2] ? lost_port[4*g + 2] : lost_port[4*g + 3];
  end

  assign lost_group = lost_group_any[0] ? 2'd0 : lost_group_any[1] ? 2'd1 : lost_group_any[2] ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      lost <= '0;
      lost_any <= 1'b0;
      lost_first <= '0;
      lost_first_port <= '0;
    end else begin
      for (int d = 0; d < TABLE; d++) lost[d] <= frame_state[d] == LOST;
      lost_any <= lost_group_any != '0;
      lost_first <= {lost_group, lost_group_index[lost_group]};
      lost_first_port <= lost_group_port[lost_group];
    end
  end

  // ports that can take a frame now
  logic [3:0] port_free, eligible, resend_ports, marker_ports;
  logic [1:0] port_rotate;
  logic [1:0] new_choice, resend_choice, marker_choice;
  logic       new_choice_valid, resend_choice_valid, marker_choice_valid;
  logic [3:0] others_up;

  always_comb begin
    for (int q = 0; q < PORTS; q++) port_free[q] = !busy[{2'(q), fill_slot[q]}];
    eligible = port_free & port_up & ~port_paused;

    // a resend goes to another port unless no other port is up
    others_up = port_up & ~(4'b1 << lost_first_port);
    resend_ports = others_up != '0 ? eligible & ~(4'b1 << lost_first_port) : eligible;
    marker_ports = marker_due & port_free;

    new_choice = port_rotate;
    new_choice_valid = 1'b0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (eligible[2'(port_rotate + 2'(i))]) begin
        new_choice = 2'(port_rotate + 2'(i));
        new_choice_valid = 1'b1;
      end
    end
    resend_choice = '0;
    resend_choice_valid = 1'b0;
    marker_choice = '0;
    marker_choice_valid = 1'b0;
    for (int q = PORTS - 1; q >= 0; q--) begin
      if (resend_ports[q]) begin
        resend_choice = 2'(q);
        resend_choice_valid = 1'b1;
      end
      if (marker_ports[q]) begin
        marker_choice = 2'(q);
        marker_choice_valid = 1'b1;
      end
    end
  end

  // Release of a slot, one per cycle. The slots are visited in turn, so a
  // release waits at most eight cycles, and the slot looked at is never the
  // one whose release is being applied, which keeps the pick to a few LUTs.
  // It is chosen a cycle before the slot is freed, and its frame table entry
  // is updated a cycle after that.
  logic       release_any;
  logic [2:0] release_index, release_scan;
  // one-hot copy of the slot number, so the pick needs no decoder
  logic [7:0] release_visit;
  logic       applied_valid, applied_lost, applied_started;
  logic [1:0] applied_port;
  logic [3:0] applied_descriptor;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_scan <= '0;
      release_visit <= 8'd1;
      release_any <= 1'b0;
      release_index <= '0;
    end else begin
      release_scan <= release_scan + 3'd1;
      release_visit <= {release_visit[6:0], release_visit[7]};
      release_any <= ((release_toggle ^ release_seen) & release_visit) != '0;
      release_index <= release_scan;
    end
  end

  always_ff @(posedge clk) begin
    applied_lost <= release_lost[release_index];
    applied_started <= release_started[release_index];
    applied_port <= release_index[2:1];
    applied_descriptor <= slot_descriptor[release_index];
    if (reset) applied_valid <= 1'b0;
    else applied_valid <= release_any && !slot_marker[release_index];
  end

  // Port choices are registered, and a job starts only in the second cycle
  // of IDLE, when they reflect the slot filled by the job before.
  logic [1:0] new_port, resend_port, marker_port;
  logic       new_port_valid, resend_port_valid, marker_port_valid;
  logic [3:0] resend_descriptor;
  logic       settled;
  logic       start_resend, start_marker, start_new;

  always_ff @(posedge clk) begin
    if (reset) begin
      new_port <= '0;
      resend_port <= '0;
      marker_port <= '0;
      new_port_valid <= 1'b0;
      resend_port_valid <= 1'b0;
      marker_port_valid <= 1'b0;
      resend_descriptor <= '0;
      settled <= 1'b0;
    end else begin
      new_port <= new_choice;
      resend_port <= resend_choice;
      marker_port <= marker_choice;
      new_port_valid <= new_choice_valid;
      resend_port_valid <= lost_any && resend_choice_valid;
      resend_descriptor <= lost_first;
      marker_port_valid <= marker_choice_valid;
      settled <= job_state == IDLE && !start_resend && !start_marker && !start_new;
    end
  end

  logic retire;
  logic marking_done;
  frame_t resend_frame;
  logic [31:0] candidate_offset;

  logic        run_offset_write;
  logic [31:0] run_offset_data;

  assign resend_frame = frames[resend_descriptor];
  assign run_offset_write = job_state == HEADER1 && job_new;
  assign run_offset_data = job_offset + 32'(job_records);

  // The run offset of the candidate is read a cycle early, from the counted
  // partition, into a register that follows the offset table. At full size
  // the scan pipeline follows the rings and sits about 60 columns from the
  // table, so the route is taken in the cycle before and the register ends
  // it by the table. The register takes what the table and its valid flags
  // hold after this cycle's edge: a header write of the same partition is
  // forwarded, and the flags are cleared by a reset and at the end of
  // marking. A header write never comes with the end of marking, which waits
  // for IDLE.
  always_ff @(posedge clk) begin
    if (reset) candidate_offset <= 32'd0;
    else if (run_offset_write && job_partition == counted_partition) candidate_offset <= run_offset_data;
    else if (marking_done) candidate_offset <= 32'd0;
    else candidate_offset <= run_offset_valid[counted_partition] ? run_offset[counted_partition] : 32'd0;
  end

  // Settled implies IDLE. A candidate of a finished partition is never
  // valid, because the next job starts after the scan has seen the flag.
  assign start_resend = settled && resend_port_valid;
  assign start_marker = settled && !resend_port_valid && phase == MARKING && marker_port_valid;
  assign start_new = settled && !resend_port_valid && !(phase == MARKING && marker_port_valid) && candidate_valid &&
                     new_port_valid && table_count != 5'(TABLE);
  // The head entry is looked at a cycle ahead, and retires are three cycles
  // apart for the ring pointers, which take that long to apply a free.
  logic retire_ready, retired;

  assign retire = retire_ready;
  assign marking_done = phase == MARKING && marker_due == '0 && job_state == IDLE;
  assign flush_clear = marking_done;

  assign mem_read_valid = job_state == READ && job_issued != job_blocks && !stream_reset;
  assign mem_read_address = {job_partition, 15'(job_block + 16'(job_issued)), 5'd0};

  // frame writes into the buffer of the port
  logic        keep_now;
  logic [7:0]  flags;
  logic [3:0]  write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  assign keep_now = mem_read_data[31:0] != 32'd0;
  assign flags = {job_end_of_run, job_marker, 4'd0, 2'(VARIANT)};

  always_comb begin
    write_enable = '0;
    write_address = {job_slot, job_write_word};
    write_data = mem_read_data;
    case (job_state)
      READ: begin
        if (mem_read_data_valid && (job_word == 2'd0 ? keep_now : job_keep))
          write_enable[job_port] = 1'b1;
      end
      HEADER0: begin
        write_enable[job_port] = 1'b1;
        write_address = {job_slot, 8'd0};
        write_data = {32'd0, epoch, flags, 4'd0, job_partition};
      end
      HEADER1: begin
        write_enable[job_port] = 1'b1;
        write_address = {job_slot, 8'd1};
        write_data = {9'd0, job_records, flush_number, job_offset};
      end
      default: ;
    endcase
  end

  // Buffer writes land a cycle late, and the slot toggles that announce a
  // frame follow their internal copy a cycle later to stay behind them.
  logic [7:0] handover_internal;

  always_ff @(posedge clk) begin
    buffer_write_address <= write_address;
    buffer_write_data <= write_data;
    if (reset) begin
      buffer_write_enable <= '0;
      handover_toggle <= '0;
    end else begin
      buffer_write_enable <= write_enable;
      handover_toggle <= handover_internal;
    end
  end

  always_ff @(posedge clk) begin
    if (start_new) begin
      frames[table_tail] <= {candidate_partition, candidate_block, candidate_blocks, candidate_offset,
                             candidate_end_of_run};
      retire_partition[table_tail] <= candidate_partition;
      retire_blocks[table_tail] <= candidate_blocks;
    end
    if (run_offset_write) run_offset[job_partition] <= run_offset_data;
  end


  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= NORMAL;
      flush_number <= '0;
      finished <= '0;
      marker_due <= '0;
      flush_done_toggle <= 1'b0;
      frame_state <= '0;
      lost_port <= '0;
      sent_once <= '0;
      table_head <= '0;
      table_count <= '0;
      table_tail <= '0;
      head_select <= TABLE'(1);
      tail_select <= TABLE'(1);
      drained <= 1'b0;
      retire_ready <= 1'b0;
      retired <= 1'b0;
      busy <= '0;
      slot_marker <= '0;
      slot_descriptor <= '0;
      fill_slot <= '0;
      release_seen <= '0;
      handover_internal <= '0;
      handover_length <= '0;
      handover_resend <= '0;
      run_offset_valid <= '0;
      port_rotate <= '0;
      job_state <= IDLE;
      job_port <= '0;
      job_slot <= 1'b0;
      job_partition <= '0;
      job_block <= '0;
      job_offset <= '0;
      job_end_of_run <= 1'b0;
      job_marker <= 1'b0;
      job_new <= 1'b0;
      job_resend <= 1'b0;
      job_descriptor <= '0;
      job_blocks <= '0;
      job_issued <= '0;
      job_received <= '0;
      job_records <= '0;
      job_length <= 11'd16;
      job_word <= '0;
      job_keep <= 1'b0;
      job_write_word <= '0;
      schedule_valid <= 1'b0;
      schedule_partition <= '0;
      schedule_blocks <= '0;
      free_valid <= 1'b0;
      free_partition <= '0;
      free_blocks <= '0;
      drained_increment <= 1'b0;
    end else begin
      schedule_valid <= 1'b0;
      free_valid <= 1'b0;
      drained_increment <= 1'b0;

      // flush sequence
      case (phase)
        NORMAL: if (flush_padded) phase <= DRAINING;
        DRAINING: begin
          // nothing can start once every run is finished, so the test may be a cycle old
          drained <= finished == '1 && table_count == '0 && job_state == IDLE;
          if (drained) begin
            drained <= 1'b0;
            phase <= MARKING;
            marker_due <= port_up;
          end
        end
        default: begin
          marker_due <= marker_due & port_up;
          if (marking_done) begin
            phase <= NORMAL;
            flush_done_toggle <= !flush_done_toggle;
            flush_number <= flush_number + 16'd1;
            finished <= '0;
            run_offset_valid <= '0;
          end
        end
      endcase

      // releases from the transmit side
      if (release_any) begin
        release_seen[release_index] <= !release_seen[release_index];
        busy[release_index] <= 1'b0;
      end
      if (applied_valid) begin
        frame_state[applied_descriptor] <= applied_lost ? LOST : CONFIRMED;
        if (applied_lost && applied_started) lost_port[applied_descriptor] <= applied_port;
        if (applied_started) sent_once[applied_descriptor] <= 1'b1;
      end

      // retire in table order
      if (retire) begin
        for (int d = 0; d < TABLE; d++) begin
          if (head_select[d]) begin
            frame_state[d] <= FREE;
            sent_once[d] <= 1'b0;
          end
        end
        head_select <= {head_select[TABLE-2:0], head_select[TABLE-1]};
        table_head <= table_head + 4'd1;
        free_valid <= 1'b1;
        free_partition <= retire_partition[table_head];
        free_blocks <= retire_blocks[table_head];
      end
      table_count <= table_count + 5'(start_new) - 5'(retire);
      if (start_new) begin
        table_tail <= table_tail + 4'd1;
        tail_select <= {tail_select[TABLE-2:0], tail_select[TABLE-1]};
      end
      retired <= retire;
      retire_ready <= !retire && !retired && table_count != '0 && frame_state[table_head] == CONFIRMED;

      // Job counters are cleared in IDLE, which comes before every job
      // start, so the start decision stays off their inputs.
      if (job_state == IDLE) begin
        job_issued <= '0;
        job_received <= '0;
        job_records <= '0;
        job_length <= 11'd16;
        job_word <= '0;
        job_keep <= 1'b0;
        job_write_word <= 8'd2;
      end

      // job start
      if (start_resend || start_marker || start_new) job_state <= READ;
      if (start_resend) begin
        frame_state[resend_descriptor] <= SENT;
        job_port <= resend_port;
        job_slot <= fill_slot[resend_port];
        job_partition <= resend_frame.partition;
        job_block <= resend_frame.block;
        job_offset <= resend_frame.offset;
        job_end_of_run <= resend_frame.end_of_run;
        job_marker <= 1'b0;
        job_new <= 1'b0;
        job_resend <= sent_once[resend_descriptor];
        job_descriptor <= resend_descriptor;
        job_blocks <= resend_frame.blocks;
      end
      if (start_marker) begin
        marker_due[marker_port] <= 1'b0;
        job_port <= marker_port;
        job_slot <= fill_slot[marker_port];
        job_partition <= '0;
        job_block <= '0;
        job_offset <= '0;
        job_end_of_run <= 1'b0;
        job_marker <= 1'b1;
        job_new <= 1'b0;
        job_resend <= 1'b0;
        job_blocks <= '0;
      end
      if (start_new) begin
        for (int d = 0; d < TABLE; d++) begin
          if (tail_select[d]) begin
            frame_state[d] <= SENT;
            lost_port[d] <= new_port;
          end
        end
        port_rotate <= new_port + 2'd1;
        if (candidate_end_of_run) finished[candidate_partition] <= 1'b1;
        job_port <= new_port;
        job_slot <= fill_slot[new_port];
        job_partition <= candidate_partition;
        job_block <= candidate_block;
        job_offset <= candidate_offset;
        job_end_of_run <= candidate_end_of_run;
        job_marker <= 1'b0;
        job_new <= 1'b1;
        job_resend <= 1'b0;
        job_descriptor <= table_tail;
        job_blocks <= candidate_blocks;
        schedule_valid <= 1'b1;
        schedule_partition <= candidate_partition;
        schedule_blocks <= candidate_blocks;
      end

      // block reads and the partials kept from them
      if (job_state == READ) begin
        if (mem_read_valid && mem_read_ready) job_issued <= job_issued + 4'd1;
        if (mem_read_data_valid) begin
          if (job_word == 2'd0) job_keep <= keep_now;
          if (job_word == 2'd0 ? keep_now : job_keep) job_write_word <= job_write_word + 8'd1;
          if (job_word == 2'd2) begin
            job_word <= '0;
            if (job_keep) begin
              // the frame length follows the record count, 24 bytes a record
              job_records <= job_records + 7'd1;
              job_length <= job_length + 11'd24;
              if (job_new) drained_increment <= 1'b1;
            end
          end else begin
            job_word <= job_word + 2'd1;
          end
          if (mem_read_data_last) begin
            job_received <= job_received + 4'd1;
            job_word <= '0;
          end
        end
        if (job_received == job_blocks) job_state <= HEADER0;
      end

      if (job_state == HEADER0) job_state <= HEADER1;

      // handover to the transmit side
      if (job_state == HEADER1) begin
        job_state <= IDLE;
        busy[{job_port, job_slot}] <= 1'b1;
        slot_marker[{job_port, job_slot}] <= job_marker;
        slot_descriptor[{job_port, job_slot}] <= job_descriptor;
        handover_length[{job_port, job_slot}] <= job_length;
        handover_resend[{job_port, job_slot}] <= job_resend;
        handover_internal[{job_port, job_slot}] <= !handover_internal[{job_port, job_slot}];
        fill_slot[job_port] <= !fill_slot[job_port];
        if (job_new) run_offset_valid[job_partition] <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // the conditions that the job start relies on without testing them
  always_ff @(posedge clk) begin
    if (!reset && candidate_offset !== (run_offset_valid[candidate_partition] ? run_offset[candidate_partition] : 32'd0))
      $error("drain_scheduler: run offset %0d of partition %0d read early does not match the table",
             candidate_offset, candidate_partition);
    if (!reset && release_visit != 8'd1 << release_scan)
      $error("drain_scheduler: release visit %b does not match slot %0d", release_visit, release_scan);
    if (!reset && start_resend && frame_state[resend_descriptor] != LOST)
      $error("drain_scheduler: resend of table entry %0d, which is not lost", resend_descriptor);
    if (!reset && settled && job_state != IDLE) $error("drain_scheduler: settled outside IDLE");
    if (!reset && start_new && phase == DRAINING && finished[candidate_partition])
      $error("drain_scheduler: new job for a finished partition");
    if (!reset && job_state == HEADER1 && job_length != 11'd16 + 11'(job_records) * 11'd24)
      $error("drain_scheduler: frame length %0d does not match %0d records", job_length, job_records);
    if (!reset && phase == DRAINING && counted_finished != finished[counted_partition])
      $error("drain_scheduler: finished flag of partition %0d looked up too early", counted_partition);
  end
`endif

endmodule
