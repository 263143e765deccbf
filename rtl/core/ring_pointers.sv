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
  logic [15:0] write_written, read_written, free_written;

  logic [15:0] write_at_writer, write_at_scan, read_at_scan, read_at_schedule, free_at_writer, free_at_free;
  logic [15:0] write_next, read_next, free_next;
  logic [15:0] peak, held_write, held_free, held;
  logic        held_check, peak_check;

  assign write_at_writer = write_written[write_partition] ? write_copy_writer[write_partition] : '0;
  assign write_at_scan = write_written[scan_partition] ? write_copy_scan[scan_partition] : '0;
  assign read_at_scan = read_written[scan_partition] ? read_copy_scan[scan_partition] : '0;
  assign read_at_schedule = read_written[schedule_partition] ? read_copy_schedule[schedule_partition] : '0;
  assign free_at_writer = free_written[write_partition] ? free_copy_writer[write_partition] : '0;
  assign free_at_free = free_written[free_partition] ? free_copy_free[free_partition] : '0;

  assign write_next = write_at_writer + 16'd1;
  assign read_next = read_at_schedule + 16'(schedule_blocks);
  assign free_next = free_at_free + 16'(free_blocks);

  assign write_slot = write_at_writer[14:0];



  always_ff @(posedge clk) begin
    if (write_advance) begin
      write_copy_writer[write_partition] <= write_next;
      write_copy_scan[write_partition] <= write_next;
    end
    if (schedule_valid) begin
      read_copy_scan[schedule_partition] <= read_next;
      read_copy_schedule[schedule_partition] <= read_next;
    end
    if (free_valid) begin
      free_copy_writer[free_partition] <= free_next;
      free_copy_free[free_partition] <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_written <= '0;
      read_written <= '0;
      free_written <= '0;
      write_full <= 1'b0;
      scan_block <= '0;
      scan_blocks <= '0;
      held_write <= '0;
      held_free <= '0;
      held <= '0;
      held_check <= 1'b0;
      peak_check <= 1'b0;
      peak <= '0;
      peak_increment <= 1'b0;
    end else begin
      // the scan answers a cycle after its partition is presented
      scan_block <= read_at_scan;
      scan_blocks <= write_at_scan - read_at_scan;

      // the writer looks at the full flag two cycles after it picks a partition
      write_full <= write_at_writer[14:0] == free_at_writer[14:0] && write_at_writer[15] != free_at_writer[15];

      // peak fill, a few cycles behind the block writes
      held_check <= write_advance;
      held_write <= write_next;
      held_free <= (free_valid && free_partition == write_partition) ? free_next : free_at_writer;
      peak_check <= held_check;
      held <= held_write - held_free;
      peak_increment <= 1'b0;
      if (peak_check && held > peak) begin
        peak <= peak + 16'd1;
        peak_increment <= 1'b1;
      end

      if (write_advance) write_written[write_partition] <= 1'b1;
      if (schedule_valid) read_written[schedule_partition] <= 1'b1;
      if (free_valid) free_written[free_partition] <= 1'b1;
    end
  end

endmodule
