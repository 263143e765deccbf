`timescale 1ns / 1ps

package tests_pkg;
  import tb_pkg::*;
  import net_pkg::*;
  import tb_report::*;
  import host_pkg::*;
  import reset_watch_pkg::*;
  import line_rate_pkg::*;

  class test_suite;
    host_model   host;
    int          variant;
    logic [31:0] count_limit;

    function new(input int variant_id, input logic [31:0] limit);
      variant = variant_id;
      count_limit = limit;
      host = new(variant_id);
    endfunction

    int      frames_per_port;
    logic [31:0] count_limit_read;

    // row generation
    function logic [31:0] random_measure();
      int unsigned pick;
      pick = host.random_below(16);
      if (pick == 0) return 32'h8000_0000;
      if (pick == 1) return 32'h7FFF_FFFF;
      if (pick == 2) return 32'hFFFF_FFFF;
      if (pick < 8) return 32'(host.random_below(2000)) - 32'd1000;
      return host.random_next();
    endfunction

    function logic [15:0] random_weight();
      int unsigned pick;
      pick = host.random_below(8);
      if (pick == 0) return 16'hFFFF;
      if (pick == 1) return 16'h0000;
      return 16'(host.random_next());
    endfunction

    function host_row_t random_row(input logic [31:0] key);
      return host.make_row(key, random_measure(), random_weight());
    endfunction

    // rows drawn from a pool of keys, so about 1 - pool / rows of them hit
    function void pool_rows(ref host_row_t rows[$], input int count, input int pool, input logic [31:0] base);
      for (int i = 0; i < count; i++) rows.push_back(random_row(base + 32'(host.random_below(pool)) * 32'h9E37_79B9));
    endfunction

    // split rows into frames of at most per_frame rows on one port
    task send_rows(input int port, input host_row_t rows[$], input int per_frame = 147, input int gap = 12);
      host_row_t frame_rows[$];
      foreach (rows[i]) begin
        frame_rows.push_back(rows[i]);
        if (frame_rows.size() == per_frame || i == rows.size() - 1) begin
          host.send_data(port, frame_rows, gap);
          frame_rows = {};
        end
      end
    endtask

    // end frame on every listed port until its sequence shows, then flush and compare
    task finish_query(input logic [3:0] ports = 4'hF, input logic [3:0] up_ports = 4'hF);
      host_row_t none[$];
      for (int p = 0; p < 4; p++) if (ports[p]) host.send_data(p, none);
      host.wait_sequences();
      if (errors != 0) return;
      host.flush_and_check(up_ports);
      if (errors != 0) return;
      check_counters();
      host.next_query();
    endtask

    // counters after a flush without a core reset in between
    task check_counters();
      logic [31:0] value;
      logic [31:0] spilled, drained;
      longint rows_counted, combined;
      rows_counted = 0;
      combined = 0;
      for (int p = 0; p < 4; p++) begin
        host.read_register(REG_ROWS + 16'(p), value);
        rows_counted += value;
      end
      for (int q = 0; q < 16; q++) begin
        host.read_register(REG_HITS + 16'(q), value);
        combined += value;
        host.read_register(REG_MISSES + 16'(q), value);
        combined += value;
      end
      host.read_register(REG_PARTIALS_SPILLED, spilled);
      host.read_register(REG_PARTIALS_DRAINED, drained);
      if (rows_counted != host.rows_delivered)
        error($sformatf("ROWS add up to %0d, %0d rows were delivered since the core reset", rows_counted, host.rows_delivered));
      if (combined != rows_counted)
        error($sformatf("HITS and MISSES add up to %0d, ROWS to %0d", combined, rows_counted));
      if (spilled != drained)
        error($sformatf("PARTIALS_SPILLED %0d and PARTIALS_DRAINED %0d differ after a flush", spilled, drained));
    endtask

    task expect_port_counter(input int port, input logic [15:0] offset, input int expected, input string what);
      logic [31:0] value;
      host.read_register(port_register(port, offset), value);
      if (value != expected) error($sformatf("port %0d %s reads %0d, expected %0d", port, what, value, expected));
    endtask

    task read_sum(input logic [15:0] base, input int count, output longint total);
      logic [31:0] value;
      total = 0;
      for (int i = 0; i < count; i++) begin
        host.read_register(base + 16'(i), value);
        total += value;
      end
    endtask

    `include "tests/basic.svh"
    `include "tests/resets.svh"
    `include "tests/review.svh"
    `include "tests/fullrate.svh"
    `include "tests/status.svh"
    `include "tests/ports.svh"
    `include "tests/counters.svh"
    `include "tests/receive.svh"
    `include "tests/transmit.svh"

    task run_test(input string name);
      case (name)
        "test_hot_key": test_hot_key();
        "test_distinct_pause": test_distinct_pause();
        "test_overflow": test_overflow();
        "test_clock_loss": test_clock_loss();
        "test_bad_fcs": test_bad_fcs();
        "test_flush_mid_traffic": test_flush_mid_traffic();
        "test_reset_rx": test_reset_rx();
        "test_reset_tx": test_reset_tx();
        "test_reset_sdram": test_reset_sdram();
        "test_reset_core": test_reset_core();
        "mixed_70": mixed_70();
        "test_sdram_status": test_sdram_status();
        "test_sdram_calibration_fail": test_sdram_calibration_fail();
        "test_soft_reset_core_pair": test_soft_reset_core_pair();
        "test_soft_reset_domain_pair": test_soft_reset_domain_pair();
        "test_port_registers": test_port_registers();
        "test_port_counters_board_reset": test_port_counters_board_reset();
        "test_golden_smoke": test_golden_smoke();
        "test_variant_reboot": test_variant_reboot();
        "test_dr01_forwarding": test_dr01_forwarding();
        "test_dr03_evict_credit": test_dr03_evict_credit();
        "test_dr04_reorder_loss": test_dr04_reorder_loss();
        "test_dr05_fifo_wrap": test_dr05_fifo_wrap();
        "test_dr06_commit_loss": test_dr06_commit_loss();
        "test_dr07_drain_clock_loss": test_dr07_drain_clock_loss();
        "test_dr08_core_reset_lines": test_dr08_core_reset_lines();
        "test_dr09_config_resend": test_dr09_config_resend();
        "test_dr10_lengths": test_dr10_lengths();
        "test_dr13_drain_resend": test_dr13_drain_resend();
        "test_dr14_epoch_reset": test_dr14_epoch_reset();
        "test_dr15_end_frame": test_dr15_end_frame();
        "test_dr16_handshake_reset": test_dr16_handshake_reset();
        "test_dr17_partial_reset": test_dr17_partial_reset();
        "test_dr02_drain_rate": test_dr02_drain_rate();
        "test_dr12_b_fullscale": test_dr12_b_fullscale();
        "test_rx_clock_still_at_power_up": test_rx_clock_still_at_power_up();
        "test_rx_reset_clock_stopped": test_rx_reset_clock_stopped();
        "test_rx_join_request_late": test_rx_join_request_late();
        "test_rx_join_pointers_late": test_rx_join_pointers_late();
        "test_rx_join_bits_apart": test_rx_join_bits_apart();
        "test_drain_core_reset": test_drain_core_reset();
        "test_ipv4_header": test_ipv4_header();
        default: error($sformatf("unknown test %s", name));
      endcase
    endtask

    // board reset, clocks, then the card must answer
    task start_card();
      pin_reset_n = 1'b0;
      #500;
      pin_reset_n = 1'b1;
      host.wait_ready();
      if (errors != 0 || variant == 0) return;
      host.read_register(REG_COUNT_LIMIT, count_limit_read);
      host.partial_count_limit = count_limit - 1;
      if (count_limit_read != count_limit) error($sformatf("COUNT_LIMIT reads %h, the build sets %h", count_limit_read, count_limit));
    endtask
  endclass

endpackage
