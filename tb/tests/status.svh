  localparam logic [15:0] REG_SDRAM_STATUS = 16'h012;

  // SDRAM_STATUS

  function string sdram_status_fault(input logic [31:0] value, input logic [1:0] failed);
    string fault;
    fault = "";
    if (!value[0]) fault = {fault, " CALIBRATED clear;"};
    if (value[2:1] != failed) fault = {fault, $sformatf(" failure bits %b, expected %b;", value[2:1], failed)};
    if (value[7:3] != 0 || value[31:16] != 0) fault = {fault, " bits that read 0 are set;"};
    for (int c = 0; c < 2; c++) begin
      int capture;
      capture = value[8 + 4 * c +: 4];
      if (capture < 6 || capture > 11) fault = {fault, $sformatf(" channel %0d capture clock %0d outside 6 to 11;", c, capture)};
      else if (failed[c] && capture != 9) fault = {fault, $sformatf(" channel %0d failed but uses capture clock %0d;", c, capture)};
    end
    return fault;
  endfunction

  function bit sdram_initialised_between(input realtime earliest, input realtime latest);
    for (int c = 0; c < 2; c++) begin
      bit found;
      found = 1'b0;
      foreach (sdram_initialised[c][i]) if (sdram_initialised[c][i] > earliest && sdram_initialised[c][i] < latest) found = 1'b1;
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Poll until a new calibration shows. The previous value may be read only before the first 0,
  // and never once both models have been initialised again. The new value may appear only after
  // both models have finished an initialisation since the reset.
  task poll_sdram_status(input logic [1:0] failed, input logic [31:0] previous, input realtime reset_time,
                         output logic [31:0] value, input realtime limit = 1000000.0);
    logic [31:0] reading;
    realtime sent;
    int zeros;
    bit old_allowed;

    value = 0;
    zeros = 0;
    old_allowed = previous != 0;
    forever begin
      sent = $realtime;
      host.read_register(REG_SDRAM_STATUS, reading);
      if (errors != 0) return;

      if (reading == 0) begin
        zeros++;
        old_allowed = 1'b0;
      end else if (old_allowed && reading == previous) begin
        if (sdram_initialised_between(reset_time, sent))
          error($sformatf("SDRAM_STATUS still reads %h after the SDRAM was initialised again", reading));
      end else begin
        string fault;
        if (previous != 0 && zeros == 0)
          error($sformatf("SDRAM_STATUS went from %h to %h without reading 0", previous, reading));
        if (!sdram_initialised_between(reset_time, $realtime))
          error($sformatf("SDRAM_STATUS reads %h before both SDRAM channels were initialised", reading));
        fault = sdram_status_fault(reading, failed);
        if (fault != "") error($sformatf("SDRAM_STATUS reads %h:%s", reading, fault));
        value = reading;
        break;
      end

      if ($realtime - reset_time > limit) begin
        error($sformatf("SDRAM_STATUS reads %h %0.1f us after the reset", reading, ($realtime - reset_time) / 1000.0));
        return;
      end
      #2000;
    end
    if (zeros == 0) error($sformatf("SDRAM_STATUS never read 0 before the calibration showed %h", value));
    $display("%0.1f us: SDRAM_STATUS %h after %0d reads of 0", $realtime / 1000.0, value, zeros);

    repeat (3) begin
      #5000;
      host.expect_register(REG_SDRAM_STATUS, value, "SDRAM_STATUS once calibrated");
    end
  endtask

  task wait_configured();
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      host.read_register(REG_PORT_STATUS, status);
      if (errors != 0) return;
      if (status[3:0] == 4'hF && status[15:12] == 4'hF) break;
      if ($realtime - start > 600000.0) begin
        error($sformatf("PORT_STATUS %h after the reset", status));
        return;
      end
      #5000;
    end
  endtask

  task test_sdram_status();
    logic [31:0] status;
    logic [31:0] written [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_6606};

    poll_sdram_status(2'b00, 32'd0, 0.0, status);
    if (errors != 0) return;

    // read only
    foreach (written[i]) begin
      host.write_register(REG_SDRAM_STATUS, written[i]);
      host.expect_register(REG_SDRAM_STATUS, status, $sformatf("SDRAM_STATUS after writing %h", written[i]));
    end

    make_query(147 * 3, 300, 32'h2100_0000);
    send_query();
    finish_query();
    host.expect_register(REG_SDRAM_STATUS, status, "SDRAM_STATUS after a flush");
  endtask

  // The model fails the calibration of the channels in +SDRAM_FAIL_CALIBRATION, and with
  // +SDRAM_FAIL_CALIBRATION_COUNT=1 the calibration after SOFT_RESET bit 5 passes.
  task test_sdram_calibration_fail();
    int mask;
    logic [31:0] failed_status, status;
    logic [31:0] epoch_before, epoch_after;
    realtime written;

    if (!$value$plusargs("SDRAM_FAIL_CALIBRATION=%d", mask)) mask = 0;
    if (mask[1:0] == 2'b00) begin
      error("test_sdram_calibration_fail needs +SDRAM_FAIL_CALIBRATION naming a channel");
      return;
    end
    poll_sdram_status(mask[1:0], 32'd0, 0.0, failed_status);
    if (errors != 0) return;

    // rows of the failed epoch, lost by the recalibration
    make_query(147 * 3, 400, 32'h2200_0000);
    send_query();
    #8000;

    host.read_register(REG_EPOCH, epoch_before);
    sdram_reinit_requests++;
    #100;
    host.tolerate_bad_frames_until = $realtime + 400000.0;
    host.write_register(REG_SOFT_RESET, {25'd0, RESET_SDRAM});
    written = $realtime;
    poll_sdram_status(2'b00, failed_status, written, status);
    if (errors != 0) return;

    wait_configured();
    host.read_register(REG_EPOCH, epoch_after);
    if (epoch_after[15:0] != epoch_before[15:0] + 16'd1)
      error($sformatf("EPOCH went from %0d to %0d over the recalibration", epoch_before, epoch_after));
    if (errors != 0) return;

    host.new_epoch(epoch_after[15:0]);
    reconcile_after_reset();
    if (errors != 0) return;
    send_query();
    finish_query();
  endtask
