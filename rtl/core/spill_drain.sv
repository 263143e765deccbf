module spill_drain
  import preagg_pkg::*;
#(
  parameter int VARIANT = 1
) (
  // core_clk
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  victim_valid,
  output logic                  victim_ready,
  input  victim_t               victim,
  input  logic                  flush_start,
  output logic                  flush_done,
  input  logic [15:0]           epoch,
  output logic [31:0]           partials_spilled,
  output logic [31:0]           partials_drained,
  output logic [31:0]           drain_frames,
  output logic [31:0]           drain_resends,
  output logic [31:0]           ring_peak_blocks,

  // sdram_clk
  input  logic                  sdram_clk,
  input  logic                  core_sdram_reset,
  output logic                  mem_write_valid,
  input  logic                  mem_write_ready,
  output logic [23:0]           mem_write_address,
  output logic [63:0]           mem_write_data,
  output logic                  mem_write_last,
  output logic                  mem_read_valid,
  input  logic                  mem_read_ready,
  output logic [23:0]           mem_read_address,
  input  logic                  mem_read_data_valid,
  input  logic [63:0]           mem_read_data,
  input  logic                  mem_read_data_last,
  input  logic [3:0]            port_up,
  input  logic [3:0]            port_paused,

  // tx_clk
  input  logic                  tx_clk,
  input  logic                  core_tx_reset,
  input  logic [3:0]            port_up_tx,
  output logic [3:0]            drain_valid,
  input  logic [3:0]            drain_ready,
  output logic [3:0][7:0]       drain_data,
  output logic [3:0]            drain_last,
  output logic [3:0][10:0]      drain_length
);

  // Local reset copies. The spill fifo keeps the direct resets of its joint
  // reset, and the valid of every outgoing stream clears on the direct reset.
  logic unhash_reset, count_reset, stage_reset, rings_reset, scheduler_reset, tx_count_reset;

  reset_copy unhash_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(unhash_reset));
  reset_copy count_copy (.clk(core_clk), .reset_in(core_reset), .reset_out(count_reset));
  reset_copy stage_copy (.clk(sdram_clk), .reset_in(core_sdram_reset), .reset_out(stage_reset));
  reset_copy rings_copy (.clk(sdram_clk), .reset_in(core_sdram_reset), .reset_out(rings_reset));
  reset_copy scheduler_copy (.clk(sdram_clk), .reset_in(core_sdram_reset), .reset_out(scheduler_reset));
  reset_copy tx_count_copy (.clk(tx_clk), .reset_in(core_tx_reset), .reset_out(tx_count_reset));

  // core_clk: keys restored, partials and the flush token into sdram_clk
  logic        spill_valid, spill_ready;
  logic [84:0] spill_data;

  spill_unhash unhash (
    .clk(core_clk),
    .reset(unhash_reset),
    .victim_valid(victim_valid),
    .victim_ready(victim_ready),
    .victim(victim),
    .flush_start(flush_start),
    .word_valid(spill_valid),
    .word_ready(spill_ready),
    .word_data(spill_data),
    .partials_spilled(partials_spilled)
  );

  logic        stage_valid, stage_ready;
  logic [84:0] stage_data;

  async_fifo #(.WIDTH(85), .DEPTH_LOG2(4)) spill_fifo (
    .write_clk(core_clk),
    .write_reset(core_reset),
    .write_valid(spill_valid),
    .write_ready(spill_ready),
    .write_data(spill_data),
    .read_clk(sdram_clk),
    .read_reset(core_sdram_reset),
    .read_valid(stage_valid),
    .read_ready(stage_ready),
    .read_data(stage_data)
  );

  // sdram_clk: staging, rings and the drain scheduler
  logic [3:0]  ring_partition;
  logic [14:0] ring_slot;
  logic        ring_full, ring_advance;
  logic        flush_padded, flush_clear, flush_done_toggle;

  spill_stage stage (
    .clk(sdram_clk),
    .reset(stage_reset),
    .stream_reset(core_sdram_reset),
    .word_valid(stage_valid),
    .word_ready(stage_ready),
    .word_data(stage_data),
    .ring_partition(ring_partition),
    .ring_slot(ring_slot),
    .ring_full(ring_full),
    .ring_advance(ring_advance),
    .mem_write_valid(mem_write_valid),
    .mem_write_ready(mem_write_ready),
    .mem_write_address(mem_write_address),
    .mem_write_data(mem_write_data),
    .mem_write_last(mem_write_last),
    .flush_padded(flush_padded),
    .flush_clear(flush_clear)
  );

  logic [3:0]  scan_partition;
  logic [15:0] scan_block, scan_blocks;
  logic        schedule_valid, free_valid, peak_increment;
  logic [3:0]  schedule_partition, schedule_blocks, free_partition, free_blocks;

  ring_pointers rings (
    .clk(sdram_clk),
    .reset(rings_reset),
    .write_partition(ring_partition),
    .write_slot(ring_slot),
    .write_full(ring_full),
    .write_advance(ring_advance),
    .scan_partition(scan_partition),
    .scan_block(scan_block),
    .scan_blocks(scan_blocks),
    .schedule_valid(schedule_valid),
    .schedule_partition(schedule_partition),
    .schedule_blocks(schedule_blocks),
    .free_valid(free_valid),
    .free_partition(free_partition),
    .free_blocks(free_blocks),
    .peak_increment(peak_increment)
  );

  // epoch changes only inside the core reset, which outlasts the synchronizer
  logic [15:0] epoch_sdram;

  sync_bits #(.WIDTH(16)) epoch_sync (.clk(sdram_clk), .reset(1'b0), .d(epoch), .q(epoch_sdram));

  logic [3:0]            buffer_write_enable;
  logic [8:0]            buffer_write_address;
  logic [63:0]           buffer_write_data;
  logic [7:0]            handover_toggle, handover_resend;
  logic [7:0][10:0]      handover_length;
  logic [7:0]            release_toggle, release_toggle_sdram, release_lost, release_started;
  logic                  drained_increment;

  sync_bits #(.WIDTH(8)) release_sync (
    .clk(sdram_clk), .reset(scheduler_reset), .d(release_toggle), .q(release_toggle_sdram)
  );

  drain_scheduler #(.VARIANT(VARIANT)) scheduler (
    .clk(sdram_clk),
    .reset(scheduler_reset),
    .stream_reset(core_sdram_reset),
    .port_up(port_up),
    .port_paused(port_paused),
    .epoch(epoch_sdram),
    .flush_padded(flush_padded),
    .flush_clear(flush_clear),
    .flush_done_toggle(flush_done_toggle),
    .scan_partition(scan_partition),
    .scan_block(scan_block),
    .scan_blocks(scan_blocks),
    .schedule_valid(schedule_valid),
    .schedule_partition(schedule_partition),
    .schedule_blocks(schedule_blocks),
    .free_valid(free_valid),
    .free_partition(free_partition),
    .free_blocks(free_blocks),
    .mem_read_valid(mem_read_valid),
    .mem_read_ready(mem_read_ready),
    .mem_read_address(mem_read_address),
    .mem_read_data_valid(mem_read_data_valid),
    .mem_read_data(mem_read_data),
    .mem_read_data_last(mem_read_data_last),
    .buffer_write_enable(buffer_write_enable),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data(buffer_write_data),
    .handover_toggle(handover_toggle),
    .handover_length(handover_length),
    .handover_resend(handover_resend),
    .release_toggle(release_toggle_sdram),
    .release_lost(release_lost),
    .release_started(release_started),
    .drained_increment(drained_increment)
  );

  // tx_clk: one frame buffer of two slots per port, read on every cycle
  // through the block RAM output register
  logic [3:0] frame_started, resend_started;

  for (genvar p = 0; p < PORTS; p++) begin : ports
    logic        port_reset;
    logic [8:0]  read_address;
    logic [63:0] read_data;

    sdp_ram_registered #(.WIDTH(64)) buffer (
      .write_clk(sdram_clk),
      .write_enable(buffer_write_enable[p]),
      .write_address(buffer_write_address),
      .write_data(buffer_write_data),
      .read_clk(tx_clk),
      .read_address(read_address),
      .read_data(read_data)
    );

    reset_copy port_copy (.clk(tx_clk), .reset_in(core_tx_reset), .reset_out(port_reset));

    drain_port port (
      .clk(tx_clk),
      .reset(port_reset),
      .stream_reset(core_tx_reset),
      .port_up(port_up_tx[p]),
      .handover_toggle(handover_toggle[2*p +: 2]),
      .handover_length(handover_length[2*p +: 2]),
      .handover_resend(handover_resend[2*p +: 2]),
      .release_toggle(release_toggle[2*p +: 2]),
      .release_lost(release_lost[2*p +: 2]),
      .release_started(release_started[2*p +: 2]),
      .buffer_read_address(read_address),
      .buffer_read_data(read_data),
      .drain_valid(drain_valid[p]),
      .drain_ready(drain_ready[p]),
      .drain_data(drain_data[p]),
      .drain_last(drain_last[p]),
      .drain_length(drain_length[p]),
      .frame_started(frame_started[p]),
      .resend_started(resend_started[p])
    );
  end

  // frame events of the four ports, one count step per cycle
  logic [3:0] frames_pending, resends_pending;
  logic [3:0] frames_served, resends_served;

  assign frames_served = frames_pending & -frames_pending;
  assign resends_served = resends_pending & -resends_pending;

  always_ff @(posedge tx_clk) begin
    if (tx_count_reset) begin
      frames_pending <= '0;
      resends_pending <= '0;
    end else begin
      frames_pending <= (frames_pending & ~frames_served) | frame_started;
      resends_pending <= (resends_pending & ~resends_served) | resend_started;
    end
  end

  // counters into core_clk
  drain_count_sync drained_count (
    .source_clk(sdram_clk), .source_reset(scheduler_reset), .increment(drained_increment),
    .destination_clk(core_clk), .destination_reset(count_reset), .count(partials_drained)
  );

  drain_count_sync peak_count (
    .source_clk(sdram_clk), .source_reset(rings_reset), .increment(peak_increment),
    .destination_clk(core_clk), .destination_reset(count_reset), .count(ring_peak_blocks)
  );

  drain_count_sync frame_count (
    .source_clk(tx_clk), .source_reset(tx_count_reset), .increment(frames_served != '0),
    .destination_clk(core_clk), .destination_reset(count_reset), .count(drain_frames)
  );

  drain_count_sync resend_count (
    .source_clk(tx_clk), .source_reset(tx_count_reset), .increment(resends_served != '0),
    .destination_clk(core_clk), .destination_reset(count_reset), .count(drain_resends)
  );

  // flush_done
  logic flush_done_synced, flush_done_seen;

  sync_bits #(.WIDTH(1)) flush_done_sync (
    .clk(core_clk), .reset(unhash_reset), .d(flush_done_toggle), .q(flush_done_synced)
  );

  always_ff @(posedge core_clk) begin
    if (unhash_reset) begin
      flush_done_seen <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_done_seen <= flush_done_synced;
      flush_done <= flush_done_synced != flush_done_seen;
    end
  end

endmodule
