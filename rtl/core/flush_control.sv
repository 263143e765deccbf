module flush_control
  import preagg_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic [31:0]           flush_count,

  output logic                  hold,
  input  logic [PORTS-1:0]      port_idle,
  input  logic [PARTITIONS-1:0] buffer_empty,

  output logic [PARTITIONS-1:0] cache_flush_start,
  input  logic [PARTITIONS-1:0] cache_flush_busy,
  input  logic [PARTITIONS-1:0] victim_pending,
  input  logic                  arbiter_empty,

  output logic                  spill_flush_start,
  input  logic                  spill_flush_done
);

  // A wait ends only when its condition has held for QUIET_CYCLES in a row.
  // This covers the cycles before flush_busy rises after flush_start and a
  // victim that reaches victim_valid a few cycles after flush_busy falls.
  // It also covers the row that the crossbar can take in the cycle after hold
  // rises, because its open flags see hold one cycle late. That row clears
  // rows_landed two cycles later, when quiet has counted to two at most.
  // The spill side is taken as done on a rising edge of flush_done, which
  // works for a pulse and for a level that start clears.
  localparam int QUIET_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    WALK,
    SPILL,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  quiet;
  logic        waited;
  logic        rows_landed;
  logic        caches_drained;
  logic        spill_done_last;
  logic        spill_done_seen;

  assign waited = quiet == 4'(QUIET_CYCLES);

  // condition registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_landed <= 1'b0;
      caches_drained <= 1'b0;
      spill_done_last <= 1'b1;
      spill_done_seen <= 1'b0;
    end else begin
      rows_landed <= port_idle == '1 && buffer_empty == '1;
      caches_drained <= cache_flush_busy == '0 && victim_pending == '0 && arbiter_empty;
      spill_done_last <= spill_flush_done;
      if (state != SPILL) spill_done_seen <= 1'b0;
      else if (spill_flush_done && !spill_done_last) spill_done_seen <= 1'b1;
    end
  end

  // hold and busy
  // Both registers have the same next state and are kept so that synthesis
  // does not merge them, which would put the register block on the net that
  // feeds the crossbar open flags and the parser copies of hold.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) hold <= 1'b0;
    else if (state == IDLE && start) hold <= 1'b1;
    else if (state == FINISH) hold <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) busy <= 1'b0;
    else if (state == IDLE && start) busy <= 1'b1;
    else if (state == FINISH) busy <= 1'b0;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      flush_count <= '0;
      quiet <= '0;
      cache_flush_start <= '0;
      spill_flush_start <= 1'b0;
    end else begin
      cache_flush_start <= '0;
      spill_flush_start <= 1'b0;
      if (state == CLOSE ? !rows_landed : state == WALK ? !caches_drained : 1'b1) quiet <= '0;
      else if (!waited) quiet <= quiet + 4'd1;

      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            state <= CLOSE;
          end
        end

        CLOSE: begin
          if (waited) begin
            cache_flush_start <= '1;
            quiet <= '0;
            state <= WALK;
          end
        end

        WALK: begin
          if (waited) begin
            spill_flush_start <= 1'b1;
            quiet <= '0;
            state <= SPILL;
          end
        end

        SPILL: begin
          if (spill_done_seen) state <= FINISH;
        end

        FINISH: begin
          done <= 1'b1;
          flush_count <= flush_count + 32'd1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
