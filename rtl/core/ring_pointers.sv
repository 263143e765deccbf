module ring_pointers
  import preagg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // spill writer
  input  logic [3:0]  write_partition,
  output logic [14:0] write_slot,
  output logic        write_full,
  input  logic        write_advance,

  // drain scheduler
  input  logic [3:0]  scan_partition,
  output logic [15:0] scan_block,
  output logic [15:0] scan_blocks,

  input  logic        schedule_valid,
  input  logic [3:0]  schedule_partition,
  input  logic [3:0]  schedule_blocks,

  input  logic        free_valid,
  input  logic [3:0]  free_partition,
  input  logic [3:0]  free_blocks,

  output logic        peak_increment
);

  // Pointers carry a wrap bit above the 15-bit slot number. They are kept
  // in distributed RAM, one copy per read address, and read as zero until
  // first written after a reset, because the RAM itself is not cleared.
  logic [15:0] write_copy_writer [PARTITIONS];
  logic [15:0] write_copy_scan [PARTITIONS];
  logic [15:0] read_copy_scan [PARTITIONS];
  logic [15:0] read_copy_schedule [PARTITIONS];
  logic [15:0] free_copy_writer [PARTITIONS];
  logic [15:0] free_copy_free [PARTITIONS];
  logic [15:0] free_copy_peak [PARTITIONS];
  logic [15:0] write_written, read_written, free_written;

  logic [15:0] write_at_writer, write_at_scan, read_at_scan, free_at_writer;
  logic [15:0] free_at_peak;
  logic [15:0] write_next;

  // The scan moves on by one partition every cycle, so the written flags of
  // the next partition are registered a cycle ahead, with this cycle's
  // pointer updates forwarded.
  logic [3:0]  scan_next;
  logic        scan_write_written, scan_read_written;

  assign scan_next = scan_partition + 4'd1;

  // A read pointer is read, added and written to its copies in three
  // cycles. The scan comes back to a partition only every 16 cycles, and the
  // next frame of the partition is scheduled from a later scan.
  logic        read_step, read_pending;
  logic [3:0]  read_step_partition, read_pending_partition;
  logic [3:0]  read_step_blocks;
  logic [15:0] read_step_pointer, read_pending_pointer;
  logic        read_step_written;

  // A free is read, added and written in three cycles, which the scheduler
  // allows by freeing at most every third cycle. Until then the ring looks
  // fuller, which is safe.
  logic        free_step, free_pending;
  logic [3:0]  free_step_partition, free_pending_partition;
  logic [3:0]  free_step_blocks;
  logic [15:0] free_step_pointer, free_pending_pointer;
  logic        free_step_written;

  // the partition being written stays put from its check to its last beat
  logic [15:0] write_advanced;

  // peak fill, from the pointers after the cycle of a block write
  logic [3:0]  peak_partition;
  logic [15:0] peak, held_write, held_free, held;
  logic [4:0]  peak_steps;

  // full check
  logic [15:0] check_write, check_free;

  assign write_at_writer = write_written[write_partition] ? write_copy_writer[write_partition] : '0;
  assign write_at_scan = scan_write_written ? write_copy_scan[scan_partition] : '0;
  assign read_at_scan = scan_read_written ? read_copy_scan[scan_partition] : '0;
  assign free_at_writer = free_written[write_partition] ? free_copy_writer[write_partition] : '0;
  assign free_at_peak = free_written[peak_partition] ? free_copy_peak[peak_partition] : '0;

  assign write_next = write_advanced;

  assign write_slot = write_at_writer[14:0];

  always_ff @(posedge clk) begin
    if (write_advance) begin
      write_copy_writer[write_partition] <= write_next;
      write_copy_scan[write_partition] <= write_next;
    end
    if (read_pending) begin
      read_copy_scan[read_pending_partition] <= read_pending_pointer;
      read_copy_schedule[read_pending_partition] <= read_pending_pointer;
    end
    if (free_pending) begin
      free_copy_writer[free_pending_partition] <= free_pending_pointer;
      free_copy_free[free_pending_partition] <= free_pending_pointer;
      free_copy_peak[free_pending_partition] <= free_pending_pointer;
    end
  end

  always_ff @(posedge clk) begin
    read_step_partition <= schedule_partition;
    read_step_blocks <= schedule_blocks;
    read_step_pointer <= read_copy_schedule[schedule_partition];
    read_step_written <= read_written[schedule_partition];
    read_pending_partition <= read_step_partition;
    read_pending_pointer <= (read_step_written ? read_step_pointer : '0) + 16'(read_step_blocks);
    free_step_partition <= free_partition;
    free_step_blocks <= free_blocks;
    free_step_pointer <= free_copy_free[free_partition];
    free_step_written <= free_written[free_partition];
    free_pending_partition <= free_step_partition;
    free_pending_pointer <= (free_step_written ? free_step_pointer : '0) + 16'(free_step_blocks);

    write_advanced <= check_write + 16'd1;
    check_write <= write_at_writer;
    check_free <= free_at_writer;

    // A free is in the copies three cycles after it arrives, so the free
    // pointer is read three cycles after the block write, when it holds
    // exactly the frees up to that write.
    if (write_advance) begin
      held_write <= write_next;
      peak_partition <= write_partition;
    end
    if (peak_steps[2]) held_free <= free_at_peak;
    held <= held_write - held_free;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_written <= '0;
      read_written <= '0;
      free_written <= '0;
      read_step <= 1'b0;
      read_pending <= 1'b0;
      free_step <= 1'b0;
      free_pending <= 1'b0;
      scan_write_written <= 1'b0;
      scan_read_written <= 1'b0;
      write_full <= 1'b0;
      scan_block <= '0;
      scan_blocks <= '0;
      peak_steps <= '0;
      peak <= '0;
      peak_increment <= 1'b0;
    end else begin
      scan_write_written <= write_written[scan_next] || (write_advance && write_partition == scan_next);
      scan_read_written <= read_written[scan_next] || (read_pending && read_pending_partition == scan_next);

      // the scan answers a cycle after its partition is presented
      scan_block <= read_at_scan;
      scan_blocks <= write_at_scan - read_at_scan;

      // the writer looks at the full flag three cycles after it picks a partition
      write_full <= check_write[14:0] == check_free[14:0] && check_write[15] != check_free[15];

      peak_steps <= {peak_steps[3:0], write_advance};
      peak_increment <= 1'b0;
      if (peak_steps[4] && held > peak) begin
        peak <= peak + 16'd1;
        peak_increment <= 1'b1;
      end

      if (write_advance) write_written[write_partition] <= 1'b1;
      read_step <= schedule_valid;
      read_pending <= read_step;
      if (read_pending) read_written[read_pending_partition] <= 1'b1;
      free_step <= free_valid;
      free_pending <= free_step;
      if (free_pending) free_written[free_pending_partition] <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // the written flags of the scan rely on its step of one partition a cycle
  logic [3:0] scan_before;
  logic       scan_started;

  always_ff @(posedge clk) begin
    scan_before <= scan_partition;
    scan_started <= !reset;
    if (!reset && scan_started && scan_partition != scan_before + 4'd1)
      $error("ring_pointers: scan stepped from partition %0d to %0d", scan_before, scan_partition);
    if (!reset && free_valid && (free_step || free_pending)) $error("ring_pointers: frees less than three cycles apart");
    if (!reset && schedule_valid && ((read_step && schedule_partition == read_step_partition) ||
                                     (read_pending && schedule_partition == read_pending_partition)))
      $error("ring_pointers: partition %0d scheduled again within two cycles", schedule_partition);
  end
`endif

endmodule
