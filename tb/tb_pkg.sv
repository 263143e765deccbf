`timescale 1ns / 1ps

package tb_pkg;

  typedef byte unsigned bytes_t[$];

  typedef struct packed {
    logic [31:0] key;
    logic [31:0] measure;
    logic [15:0] weight;
  } host_row_t;

  // per key result, sums kept in 128 bits
  typedef struct packed {
    logic [127:0] count;
    logic [127:0] sum0;
    logic [127:0] sum1;
  } aggregate_t;

  typedef aggregate_t aggregate_map_t[int unsigned];

  // frame handed to a PHY model for the card, without preamble and FCS
  class wire_frame;
    bytes_t data;
    bit     bad_fcs = 1'b0;
    bit     mac_control = 1'b0;
    int     cut_after = -1;
    int     stop_after = -1;
    real    cut_time = 0.0;
    int     gap_bytes = 12;
    bit     sent = 1'b0;
    realtime end_time;
  endclass

  // frame taken from the card by a PHY model, FCS removed
  class card_frame;
    bytes_t  data;
    bit      fcs_ok;
    bit      coding_error;
    int      port;
    realtime end_time;
  endclass

  // frame seen on a receive wire: times of its first and last byte, idle byte times since the frame
  // before, bytes up to the SFD, and the UDP destination port and payload length (-1 if not UDP)
  typedef struct {
    realtime start_time;
    realtime end_time;
    int      idle_before;
    int      preamble;
    int      udp_port;
    int      payload;
  } wire_record_t;

  // frame whose last word the core took from a receive FIFO
  typedef struct {
    realtime time_taken;
    int      rows;
  } intake_record_t;

  logic      pin_reset_n = 1'b0;
  real       ref_ppm = 0.0;

  // programn as seen at the board, and whether a test has asked for a reboot
  logic      programn_level = 1'b1;
  bit        reboot_expected = 1'b0;

  // boundary observations, kept by the probes bound into the core
  realtime   core_reset_released = 0.0;
  int        core_resets_seen = 0;
  int        first_register_cycles = -1;
  int        core_reset_cycles = 0;
  int        first_rx_ready_cycles = -1;
  int        mem_reads_outstanding = 0;
  int        sdram_reinit_requests = 0;
  int        sdram_data_beats [2] = '{0, 0};
  int        sdram_edges [2] = '{0, 0};
  bit        sdram_ready = 1'b0;

  // link state, one entry per port
  real       ppm [4] = '{0.0, 0.0, 0.0, 0.0};
  bit        clock_stopped [4] = '{0, 0, 0, 0};
  bit        cable_pulled [4] = '{0, 0, 0, 0};
  real       tx_sample_delay = 2.0;

  // receive FIFO join skew, applied by tb_top on every port
  typedef enum int {JOIN_UNSKEWED, JOIN_REQUEST_LATE, JOIN_POINTERS_LATE, JOIN_BITS_APART} join_skew_t;
  join_skew_t join_skew = JOIN_UNSKEWED;
  int        join_skew_cycles [4] = '{0, 0, 0, 0};
  int        join_skew_mismatches [4] = '{0, 0, 0, 0};
  int        fifo_overfills [4] = '{0, 0, 0, 0};

  wire_frame to_card [4][$];
  card_frame from_card [4][$];

  // statistics kept by the PHY models
  int        frames_to_card [4] = '{0, 0, 0, 0};
  int        frames_from_card [4] = '{0, 0, 0, 0};
  int        pause_frames_from_card [4] = '{0, 0, 0, 0};
  realtime   paused_until [4] = '{0.0, 0.0, 0.0, 0.0};
  bit        card_transmitting [4] = '{0, 0, 0, 0};
  int        most_ports_transmitting = 0;
  wire_record_t   wire_log [4][$];
  intake_record_t intake_log [4][$];

  function automatic int unsigned crc32(const ref bytes_t data, input int first = 0, input int count = -1);
    int unsigned crc;
    int last;
    crc = 32'hFFFF_FFFF;
    last = (count < 0) ? data.size() : first + count;
    for (int i = first; i < last; i++) begin
      crc = crc ^ data[i];
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

endpackage
