===========================
sabalan-preagg verification
===========================

The top-level testbench runs the board top ``sabalan_top`` in Verilator 5 with
``--timing``. Everything outside the FPGA is modelled at its pins: four RGMII PHYs,
two SDR SDRAM channels and a host that sends rows, reads registers, collects the
drain and merges it. A reference model computes the exact GROUP BY of every row
the host delivered intact, and the merge must equal it key for key. Stream
monitors are bound to every internal stream in every test.

Testbench
=========

=====================  ===========================  ==============================================================================
Part                   File                         Function
=====================  ===========================  ==============================================================================
ECP5 cells             ``tb/ecp5_sim/``             behavioural EHXPLLL, IDDRX1F, ODDRX1F, DELAYG and BB, the cells the RTL instantiates
PHY                    ``tb/rgmii_phy.sv``          one per port, own drifting clock, sends frames to the card, records them at its pins, decodes the card's frames
SDRAM                  ``tb/sdram_model.sv``        one per channel, 16M × 32, CAS latency 3, sparse memory, timing checks
Host                   ``tb/host.sv``               frames, register access, drain collection, run checks and merge
Reference              ``tb/reference.sv``          exact GROUP BY with 128-bit sums
Stream monitor         ``tb/axis_monitor.sv``       AXI4-Stream rules on one stream
Monitor binding        ``tb/monitor_binds.sv``      ``bind`` of monitors and reset probes to the core and shell modules
Block-read check       ``tb/drain_read_check.sv``   every ring block read once per write, bound to the core's memory ports
Line rate              ``tb/line_rate.sv``          line rate of a port, offered and taken rates from the frame records
Reset watch            ``tb/reset_watch.sv``        times of soft resets, core resets, ``core_busy``, core register requests and SDRAM initialisations
Tests                  ``tb/test_suite.sv``,        test sequences, chosen by ``+TEST=``
                       ``tb/tests/*.svh``
Top                    ``tb/tb_top.sv``,            board top, models and the test runner
                       ``tb/test_runner.sv``
Test list              ``tests/cases/``             tests, variants and seeds of the suite and of the full-rate runs
=====================  ===========================  ==============================================================================

One build is made per variant. Variant A is built with ``COUNT_LIMIT`` = 40 so
that count evictions occur in short runs, variant B with the default limit, and
the golden image (``G``) runs the smoke test and the ``VARIANT`` test.

Clocks and cells
----------------

The PLL model measures the period of CLKI and derives every output from the
dividers: the VCO runs at CLKI ÷ CLKI_DIV × CLKFB_DIV × (divider of the feedback
output), each output at VCO ÷ its divider. An output is delayed against the
feedback output by (CPHASE + FPHASE/8) VCO periods minus those of the feedback
output. LOCK rises 5 µs after the outputs start, and RST or STDBY stops them.

IDDRX1F samples D on the rising edge and on the following falling edge and
presents both at the next rising edge (Q0 the earlier). ODDRX1F takes D0 and D1
at the rising edge and drives D0 for the high half of SCLK and D1 for the low
half. DELAYG passes its input on after 100 ps whatever the tap setting. The taps
compensate the insertion delay of the receive clock network, which the
simulation does not have either, so both are left out. BB drives its pad when T
is low and always returns the pad's value.

RGMII
-----

Each PHY has its own 125 MHz clock with a drift of up to ±100 ppm (plusarg
``+PPM=a,b,c,d``), and the board oscillator can be offset in the same way
(``+REF_PPM``, 0 by default). RXC is centred in the data: RXD and RX_CTL change a quarter
period before each RXC edge. The low nibble and RX_DV are on the rising edge, the
high nibble and RX_DV xor RX_ER on the falling edge. A frame can carry a wrong
FCS, can be cut after a given number of bytes with the clock stopped for a given
time, or can stop the clock a given number of cycles after its last FCS byte.
The PHY samples the card's TXD and TX_CTL 2 ns after each TXC edge, as a PHY with
its transmit delay enabled, and checks the FCS of every frame it receives. It
honours received PAUSE for quanta × 512 bit times, holding every frame except the
host's own PAUSE frames. A stopped clock holds RXC low. A pulled cable stops RXC
and drops everything the card transmits. The plusarg ``+RXC_START_US=a,b,c,d``
holds each port's RXC low from power-up until its time, as a PHY held in reset
by the card, and the PHY then fails the test on any frame from the card before
its clock has run. ``+RX_START_VALUES`` starts the receive-side registers that
other clocks read away from their reset values, which stands for the start
values that nothing states and which Verilator would otherwise set to 0.

Every PHY also records each frame on its own receive pins, from RX_DV at the
rising RXC edges and the bytes of both edges: the time of its first and last
byte, the idle byte times before it, the bytes up to the SFD, and its UDP
destination port and payload length. A probe bound to the core records the time
at which the core takes the last word of each frame from a receive FIFO and the
rows given by the frame's length.

SDRAM
-----

The model decodes the commands at the forwarded clock and fails the test on any
breach of the figures below, which are those assumed for the part.

==================================  ==================================================================
Check                               Limit
==================================  ==================================================================
power-up wait                       100 µs of NOP or INHIBIT before PRECHARGE ALL
initialisation                      PRECHARGE ALL, then two AUTO REFRESH and LOAD MODE REGISTER
mode register                       CAS latency 3, sequential bursts, no reserved bit
ACTIVE to READ or WRITE (tRCD)      18 ns
PRECHARGE to ACTIVE (tRP)           18 ns, also before AUTO REFRESH and LOAD MODE REGISTER
ACTIVE to PRECHARGE (tRAS)          42 ns minimum, 100 µs maximum
ACTIVE to ACTIVE, one bank (tRC)    60 ns
ACTIVE to ACTIVE, two banks (tRRD)  12 ns
write recovery (tWR)                2 clocks from the last write data to PRECHARGE
AUTO REFRESH period (tRFC)          60 ns to any command
mode register to command (tMRD)     2 clocks
refresh rate                        never more than 8 refreshes behind one per 7.8125 µs
illegal commands                    READ or WRITE to an idle bank, ACTIVE to an open bank, refresh with a bank open, commands during auto precharge
bus contention                      WRITE while unmasked read data is on DQ
pins                                setup 1.5 ns and hold 0.8 ns of command, address, DQM and write data
==================================  ==================================================================

Read data for an edge is driven from tAC = 5.4 ns after the previous edge and held
until tOH = 2.5 ns after its own edge. Between tOH and tAC the model drives the
inverted word (an unknown in Icarus), so a capture outside the window corrupts
the data. The read window is moved by 4.75 ns, the output delay of the forwarded
clock (3.5 to 5 ns assumed) plus 0.5 ns of trace back, because the simulated pins
have no I/O delay. In variant A, channel 1's window is moved by 11.0 ns instead
(parameter ``SDRAM1_BOARD_DELAY`` of ``tb_top``), so its calibration settles on
capture clock 10 while channel 0 stays on 9 and every suite test of A runs the
two channels one capture clock apart. Variant B keeps both at 4.75 ns, because
its failed-calibration test falls back to capture clock 9 on channel 1. After a
soft reset of sdram_clk the model accepts a second
initialisation that follows the full power-up wait, and its contents are lost.

The plusarg ``+SDRAM_FAIL_CALIBRATION=<mask>`` makes the read capture
calibration fail on the channels whose bit is set (bit 0 for channel 0, bit 1
for channel 1). The model then inverts the data of the first READ after each
initialisation, which is the calibration read. With
``+SDRAM_FAIL_CALIBRATION_COUNT=<n>`` only the first n initialisations fail, so
a retry through ``SOFT_RESET`` bit 5 can pass. At 4.75 ns the read window
matches capture clock 9, so data still reads back correctly after the fallback.

The board delay D of a model instance is the parameter ``BOARD_DELAY``. A
testbench can also set the variable ``board_delay`` of the instance before the
first READ, which the board delay sweep does.

Read window and board delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulated pins have no output delay and the forwarded clock trails sdram_clk
by φ = T/2 = 4.0 ns, so a READ that leaves its I/O register at edge k is taken
by the model at 8k + 4.0 ns. At CAS latency 3 its first word is driven inverted
from 8k + 2T + φ + tOH + D = 8k + 22.5 ns + D and true from

    8k + 2T + φ + tAC + D = 8k + 25.4 ns + D

until

    8k + 3T + φ + tOH + D = 8k + 30.5 ns + D,

and every later word follows one period behind. The DQ input register takes the
first word at edge k + j when 25.4 + D < 8j < 30.5 + D. The READ decision lies
five clocks of command pipeline before edge k, so capture clock c = j + 5 is
found when

    8(c − 5) − 30.5 ns < D < 8(c − 5) − 25.4 ns.

The true part of a word lasts T − (tAC − tOH) = 5.1 ns, so at most one clock
samples inside it for any D, and in the other 2.9 ns of each period none does.
A channel then finds no pattern, reports its failure bit and runs on capture
clock 9. In the model the design therefore tolerates every D with D mod 8 ns
between 1.5 and 6.6 ns. The assumed board (3.5 to 5 ns of output delay and
0.5 ns of trace back) gives D from 4.0 to 5.5 ns, inside the range of clock 9.

===========================  ================================  ==================================
Board delay D                Calibration                       Note
===========================  ================================  ==================================
−6.5 to −1.4 ns              capture clock 8                   the model needs D above −tOH = −2.5 ns
−1.4 to 1.5 ns               fails, capture clock 9
1.5 to 6.6 ns                capture clock 9                   4.75 ns is the testbench's value
6.6 to 9.5 ns                fails, capture clock 9
9.5 to 14.6 ns               capture clock 10                  mixed traffic only up to 12.0 ns
14.6 to 17.5 ns              fails, capture clock 9
17.5 to 22.6 ns              capture clock 11                  no mixed traffic
22.6 ns and above            fails, capture clock 9            clock 12 from 25.5 ns lies outside the search
===========================  ================================  ==================================

Clocks 6 and 7 would need D below −17.4 and −9.4 ns, which the model cannot
represent. The limit of 12.0 ns for mixed traffic comes from the turnaround and
not from the capture. The last word of a READ is driven until
8k + 10T + φ + tOH + D = 8k + 86.5 ns + D, and the first word of a WRITE 12
clocks after it must be stable from tIS before the model's edge at 8k + 100 ns,
which leaves D ≤ 12.0 ns because the simulated FPGA outputs have no delay.

Board delay sweep
~~~~~~~~~~~~~~~~~

``tests/unit/sdram_window.sh`` (``make sdram-window``, check
``sweep-sdram-window`` in CI) builds ``tests/unit/sdram_window_tb.sv`` once in
Verilator, the lockstep pair with one model per channel, and runs it for every
point of ``tests/cases/sdram_window.txt``. A point gives both board delays and
the predicted capture clock and failure bit of each channel, taken from the table
above. One channel is swept with the other at 4.75 ns, channel 1 and then
channel 0, at 0.1 ns on either side of every boundary from −1.4 to 25.5 ns and
at 0.25, 7.5, 9.0, 11.0 and 20.0 ns. Three more points put both channels in
failure (7.5 and 0.25 ns) or two and three clocks apart (11.0 and 1.6 ns, −1.5
and 20.0 ns). A point passes when

* the pair is calibrated within 220 µs of the reset, ``calibration`` equals the
  prediction and stays unchanged to the end,
* eight blocks, one in each of eight partitions and two in every bank, are
  written and then read back, and every word of each half equals the word that
  the predicted capture clock samples from the model at that delay: the true
  word on a channel that found its clock, and on a failed channel the word of
  the burst, true or inverted, that capture clock 9 takes (a word whose source
  lies outside the block is not compared),
* both channels show the same command pins in every clock, every read returns
  within 1,500 clocks with ``mem_read_data_last`` on its 24th word, ready is
  low until ``running`` and neither model reports a violation.

A point also fails if its delay puts a capture edge within 0.01 ns of an edge of
the model's window, or if it predicts a found clock that does not sample inside
the window. No WRITE follows a READ, so points above 12.0 ns are not stopped by
the turnaround. The runner fails when the table is missing or has a line it
cannot parse, when the build fails, and on a time-out of 60 s per point, and
``SDRAM_WINDOW_TABLE`` runs it on another table.

The run of ``make sdram-window`` on the RTL of commit 3c4b2ed passed all 46
points in 49 s on one core (about 37 s of it the build). Every channel reported the
predicted clock and failure bit, and the failed channels read back their data
exactly as capture clock 9 samples it, shifted by up to three words and inverted
where clock 9 falls in the inverted part.

Host
----

The host builds Ethernet II, IPv4 and UDP frames with a header checksum and, on
three frames in four, a UDP checksum. Data frames carry a 16-bit sequence count
and rows, end frames carry the count alone. Register reads and writes go out as
control frames of up to 64 ops through one port, and the reply is checked for its
addresses, ports, id, op count and statuses. The host answers ARP requests for
its address and counts PAUSE frames from the card.

Every frame from the card must have a good FCS and well-formed headers. A drain
frame must come from the port's MAC and IP and the data port, go to the host's
MAC, IP and port with UDP checksum 0, and carry R ≤ 56 records in 16 + 24R
bytes, the variant in its flags and the current epoch. Outside a flush, a frame
that neither ends its run nor is a marker must hold exactly 56 records, seven
whole blocks. From a write of ``FLUSH`` to the first marker or core reset that
follows it the size is not checked, because a frame can then take the padded
last block of a ring without ending the run and leave the end of the run to an
empty frame. Per port, its sequence count must rise by one; a gap is reported
with the partition and run offsets it leaves missing, and a repeated or falling
count is an error. At a flush, the host ignores a repeated (flush number,
partition, run offset) after checking that the copy has the same records,
requires every partition's run to cover its offsets from 0 to the end-of-run
total without gap or overlap, requires a marker on every port that is up, and
checks that every record has a count from 1 to ``COUNT_LIMIT`` − 1 and belongs
to the frame's partition. The records are then merged per key in 128 bits and
compared with the reference, and the first eight differing keys are printed.

After every flush without a core reset in between, the sum of ``ROWS[p]`` must
equal the rows delivered since the core reset and the sum of ``HITS`` and
``MISSES``, and ``PARTIALS_SPILLED`` must equal ``PARTIALS_DRAINED``. Before a flush
the host polls ``SEQUENCE[p]`` and ``ROWS[p]`` and sends the end frame again when
neither has moved for 100 µs, not counting the time before the SDRAM has finished
its initialisation, when evictions are held. A repeat after an intact last frame
means a stalled port and is an error.

Reference
---------

The reference adds each row of every data frame that the PHY sent whole with a
good FCS and a valid format: COUNT, and per variant SUM(measure) and SUM(weight),
or SUM(measure × weight) and SUM(measure²), all in 128 bits. Frames that a reset
may have lost are settled from the card's own counters: the rows that count in
the new epoch are the run of whole frames that ends at ``SEQUENCE[p]`` and sums
to ``ROWS[p]``, and no such run is an error.

Stream monitors
---------------

A monitor checks at every clock edge that a valid transfer is neither withdrawn
nor changed before its handshake, that valid and ready are not unknown after
reset, and that no transfer is accepted while the sink is in reset. A breach
fails the test, except while the source is in reset.

========================================  ===========================================================================
Module                                    Streams
========================================  ===========================================================================
``preagg_core``, ``golden_core``          ``rx_*`` of the four ports, ``drain_*`` of the four ports, ``mem_write_*``, ``mem_read_*``
``mac_port``                              ``rx_*``, ``control_request_*``, ``control_reply_*``, ``drain_*``
``row_parser``                            ``rx_*``, ``row_*``
``crossbar``                              four inputs, sixteen outputs
``partition_buffer``                      input and output
``combining_cache``                       rows in, victims out
``evict_arbiter``                         sixteen victim inputs, output
``spill_drain``                           victims in, ``mem_write_*``, ``mem_read_*``, ``drain_*``
========================================  ===========================================================================

The core checks the flush barrier itself in simulation. A row may enter the
crossbar while the flush control holds it closed only in the first cycle of the
hold, no row may enter after the close wait has ended, and no row may be left
between the crossbar and the caches when the walkers start. The parsers check that
each copy of the hold follows it by one cycle, and the crossbar that each open
flag equals the hold of the previous cycle and the slot's full flag combined. A breach stops
the simulation, which fails the test. The unit benches ``crossbar`` and
``crossbar_random_start`` check the same one-cycle delay at the crossbar's ports.
They toggle ``hold`` at random through resets of one to six cycles, and
``in_ready`` in the first cycle after a reset must follow the hold of the last
reset cycle (``tests/unit/README.md``).

Two probes are bound to the core as well. One fails the test on a register
request during ``core_reset`` and measures the core_clk cycles from the end of a
core reset to the first register access. The other counts block reads in flight
and fails on read data that arrives with none outstanding, during
``core_sdram_reset`` or after a reset that dropped the read.

Drain block-read check
----------------------

The drain block-read check is bound to the core beside the probes and follows
its memory ports in sdram_clk. A block counts as written when the last of its 24
write beats is taken, so a write cut short by a reset does not count, and a read
counts when its request is taken. A read fails the test when its block has not
been written since the last ``core_sdram_reset``, or when the block has already
been read since it was last written. Every block address must have word bits 4:0
at 0. ``core_sdram_reset`` clears the record of every block.

A lost frame is rebuilt from the ring, whether its receive clock stopped inside
the confirmation window or it was given back unsent by a down port. Its blocks
may therefore be read again once a port has gone down (a falling edge of
``port_up``) after their previous read or up to 2 µs before it. The 2 µs cover
the time from the choice of a port to the last block read of the frame. A flush
pads the last block of a run and writes it before the read, so a flush never
reads a block twice.

Configuration copies
--------------------

An assertion in the shell compares, at every core_clk edge, the core_clk copy of
the configuration in each MAC port with the shell registers of the register
block. It is skipped while ``register_reset`` or the port's copy of it is
asserted, and while a write is on ``config_write`` or in the port's input
register. A difference fails the test. The assertion is compiled into every
RTL build of the testbench, but the suite writes only ``PORT_IP`` of port 2 and
``HOST_UDP_PORT`` (test_dr09_config_resend), so the other fields are compared
only at their reset values. The unit bench ``register_bus`` writes every field
and reads every port counter through the register block and the port logic
alone (``tests/unit/README.md``).

Reset watch
-----------

A reset watch is bound to the shell and to each SDRAM model. It records the
time and bits of every ``soft_reset`` pulse that the register block sends to the
reset block, the edges of ``core_reset`` and ``core_busy``, every register
request to the core and the end of every SDRAM initialisation. It checks nothing
itself, and the tests of ``SDRAM_STATUS`` and of ``SOFT_RESET`` pairs judge its
records.

Receive FIFO join skew
----------------------

The write side of each receive frame FIFO takes the join request of the read
side through ``request_sync`` and the two Gray read pointers through the 19-bit
``read_pointer_sync``. On the device either synchronizer can settle one rx_clk
cycle after the other, and bits of one Gray word that change together can
settle a cycle apart. In simulation they always settle on the same edge. The
``tb_pkg`` variable ``join_skew``, set by a test, delays one of them by exactly
one rx_clk cycle on every port.

======================  ===============================================================================
Value                   Delayed by one rx_clk cycle
======================  ===============================================================================
``JOIN_UNSKEWED``       nothing (the default)
``JOIN_REQUEST_LATE``   ``request_seen``
``JOIN_POINTERS_LATE``  ``read_gray_seen`` and ``frame_read_gray_seen``
``JOIN_BITS_APART``     bits 0, 2, 4 and so on of ``read_gray_seen`` and of ``frame_read_gray_seen``
======================  ===============================================================================

``tb_top`` rebuilds the last stage of each synchronizer from its ``stage``
register in the FIFO's write clock and reset, adds one register and forces the
synchronizer's output net to the delayed copy. The copy is never taken from the
forced net, because Verilator merges that net with the synchronizer's output.
Once a clocked reset has cleared both, every cycle in which a net differs from
its copy is counted in ``join_skew_mismatches``, every cycle in which the skew
changes an output in ``join_skew_cycles``, and every cycle with a fill above
2,048 words or 64 frames in ``fifo_overfills``. The netlist build has none of
this.

Tests
=====

Every test starts from the board reset, waits until the card answers and every
port is up and configured, and ends with its own line ``PASS name`` or
``FAIL name: reason``. A test fails on the first error of any checker, on a
time limit in simulated time and on a wall-clock limit in the suite script.

================================  ========================  =================================================================================================
Test                              Covers                    Sequence and criteria
================================  ========================  =================================================================================================
test_hot_key                      reference case            one key in every row of every port; merge equal, hits and misses add up to the rows
test_distinct_pause               reference case            every row a new key, all in one partition, so the partition and the SDRAM fall behind; PAUSE sent and honoured, no frame dropped, merge equal
test_overflow                     reference case, DR-12     variant A: three keys far past ``COUNT_LIMIT``; variant B: measures of −2^31 and 2^31 − 1 at full weight; guard evictions counted, merge equal
test_clock_loss                   reference case, DR-13     port 1 cut in mid-frame for 3 µs, port 3 stopped between frames; one cut frame and one clock loss counted, merge equal
test_bad_fcs                      reference case            two data frames and one control frame with a bad FCS per port; ``RX_FCS_ERRORS`` and ``RX_DATA_FRAMES`` exact, merge equal
test_flush_mid_traffic            flush                     eight rounds of four frames per port, with ``FLUSH`` written 4 to 34 µs into the traffic and then again after the end frames; each round merges equal over its two flushes, markers after every frame of their flush, counters exact
mixed_70                          rates, ARP                ARP answered on every port, then a pool of keys giving about 70% hits, full and short frames, gaps, drifting clocks; hit ratio 60 to 80%, merge equal
test_reset_rx                     resets, DR-14             soft reset of rx_clk[2] in mid-traffic
test_reset_tx                     resets, DR-14             soft reset of tx_clk while drain frames are on the wire
test_reset_sdram                  resets, DR-14             soft reset of sdram_clk while drain frames are on the wire
test_reset_core                   resets, DR-14             soft reset of the core in mid-traffic
test_sdram_status                 SDRAM status              ``SDRAM_STATUS`` from card ready, read only, unchanged by a query (see below)
test_sdram_calibration_fail       SDRAM status, resets      failed calibration of channel 0 (A) or 1 (B), then recovery through ``SOFT_RESET`` bit 5 (see below)
test_soft_reset_core_pair         resets                    two writes of ``SOFT_RESET`` bit 6 that merge or split (see below)
test_soft_reset_domain_pair       resets                    two writes that start with bit 3, merging or splitting at the longer limits (see below)
test_port_registers               register map, MAC ports   every configuration register written and read back, every counter of every port moved and read, new port addresses and UDP ports in use from the next frame (see below)
test_port_counters_board_reset    port counters, resets     every crossing counter of every port at an odd count, then ``SOFT_RESET`` and the board reset; counts kept over ``SOFT_RESET``, 0 after the board reset, exact afterwards (see below)
test_dr01_forwarding              DR-01                     hits on one line with 0 to 3 rows between them, K1 K2 K1 patterns, behind a full partition buffer, then an immediate flush; ``HITS`` exact, merge equal
test_dr03_evict_credit            DR-03                     128 lines filled in every partition, the drain held by PAUSE from the host during the walk; merge equal, monitors
test_dr04_reorder_loss            DR-04                     port 1's frames held back until the other ports have finished and its last one dropped; the host must name the partition, offsets and sequence gap
test_dr05_fifo_wrap               DR-05                     14 full frames and 80 one-row frames per port at ±100 ppm; every FIFO wraps in bytes and descriptors, merge equal
test_dr06_commit_loss             DR-06                     clock stops 0 to 399 cycles after a good FCS and at five points inside frames; each frame counted once, committed from 16 cycles on, merge equal
test_dr07_drain_clock_loss        DR-07                     port 2's receive clock stopped right after a drain frame and in mid-frame, transmit side up; duplicates ignored, ``DRAIN_RESENDS`` ≥ 2, merge equal
test_dr08_core_reset_lines        DR-08                     lines filled, core reset in mid-traffic, the same keys sent again; merge equal to the new epoch only
test_dr09_config_resend           DR-09                     ``PORT_IP`` of port 2 and ``HOST_UDP_PORT`` written once, then twice, each followed by rx_clk[2] and tx_clk resets; traffic to the new address and drain to the new port
test_dr10_lengths                 DR-10, DR-21              payloads of 0, 1, 11, 13 and 1,475 bytes, UDP lengths off by −10, −1, 2 and 10, and IPv4 and UDP lengths shorter than the frame; no row from a malformed frame, each one counted, padding ignored. Then IPv4 packets of 9,000 bytes between good frames, 897 rows on port 1 and 1,121 ``SCRATCH`` writes on port 3; each counts once in ``RX_FORMAT_ERRORS`` and nowhere else, at most one XOFF and XON pair, no reply, ``SCRATCH`` unchanged, later frames taken, merge equal
test_dr13_drain_resend            DR-13                     as DR-07 with the cable pulled, so the frames are lost and must come again on another port
test_dr14_epoch_reset             DR-14                     rows in the caches, then rx_clk[3], tx_clk and sdram_clk resets in turn, each followed by a flush that must drain nothing
test_dr15_end_frame               DR-15                     port 1's last data frame and port 3's first end frame cut; end frames repeated until ``SEQUENCE[p]`` shows them
test_dr16_handshake_reset         DR-16                     core resets 0, 0.7 and 3.1 µs after the third drain frame; no old frame sent again, next query equal
test_dr17_partial_reset           DR-17                     core and sdram_clk resets while block reads are in flight; no late read data, next query equal
test_golden_smoke                 golden image              registers, ARP, data frames taken, SDRAM initialised against the model
test_variant_reboot               register map, flash       golden, A and B: ``VARIANT`` and ``CORE_VARIANT`` name the image and ignore a write; ``REBOOT`` written with 0x5AB0B006 and 0 leaves ``programn`` high, the key drives it low within 10 µs, and after a board reset in place of the load ``programn`` is high and ``VARIANT`` reads the same
test_drain_core_reset             resets, drain             a flush of empty runs, with a core reset timed to end inside the header of port 3's first drain frame; that frame leaves with a bad FCS, the first drain frame of every port after the reset carries sequence 0, and the next flush (12 rows per port) delivers every run and merges equal
test_ipv4_header                  frames                    three reads of ``ID``, ARP on every port and, in A and B, a flush with drain frames and markers; every IPv4 frame taken from the pins has bytes 18 to 21 at 00 00 40 00 (identification 0, DF) and a correct header checksum
test_rx_clock_still_at_power_up   resets, clock loss        every RXC held low from power-up until 60, 120, 180 and 250 µs, with the receive-side registers that other clocks read started away from their reset values (``+RX_START_VALUES``); no frame from a port before its RXC runs, ``PORT_STATUS`` 0xF00F, port counters exact and ``RX_FIFO_PEAK`` 0 before any frame, then 100 rows per port merge equal and ARP is answered
test_rx_reset_clock_stopped       resets, clock loss        port 2 takes a 100-row frame, its RXC stops, ``SOFT_RESET`` bit 2 is written through port 0 3 µs later and RXC restarts 20 µs after that; ``RX_FIFO_PEAK`` at most 8,192 and unchanged, no PAUSE, counters exact, next query equal
test_rx_join_request_late         resets, receive FIFO      two core resets with ``join_skew`` at ``JOIN_REQUEST_LATE`` (see below)
test_rx_join_pointers_late        resets, receive FIFO      as above with ``JOIN_POINTERS_LATE``
test_rx_join_bits_apart           resets, receive FIFO      as above with ``JOIN_BITS_APART``
================================  ========================  =================================================================================================

The reset tests run the same sequence. A query is sent (for tx_clk and sdram_clk
the card is also flushing it), further frames are in flight on every port, and
the soft reset is written. For tx_clk and sdram_clk no marker may have arrived
before the reset, so the reset falls inside the drain. The register port sends its control frames back to
back while the other ports send none: a lead of 32 core register reads, the
``SOFT_RESET`` write, and four probes of seven core register reads and one read
of ``EPOCH``. The register block serves one request at a time, so the reset
request and the first probes arrive before the lead is done, and from the reset
until after its release a probe read is always waiting for the core. Requests
that arrive as each port's traffic allows can all be answered before the reset,
which then goes unseen. Once the probes are answered, every port whose receive side
stayed up sends one more probe. The lead must answer 0 throughout. Within each
probe the statuses must run 0, then 2 while the core is in reset, then 0 with
correct data, at least one read must answer 2, ``EPOCH`` must answer 0, no reply
may be lost unless the reset includes tx_clk, and the first access after the
release must reach the core within 8 core_clk cycles. The plusarg
``+PROBE_DIAGNOSTIC`` prints these register-path failures instead of failing, so
that the rest of a reset test can be seen while that path is being fixed. The
suite never sets it. ``EPOCH`` must advance by one, every port must come back
configured, ``FLUSH_COUNT`` must read 0, drain sequence counts restart at 0 and
no frame of the old epoch may arrive after the reset. The rows that arrived after
the release are settled as described under Reference, and the query is sent again
and must merge equal.

Receive FIFO join
-----------------

The three join tests run one sequence with their own value of ``join_skew``,
set before the first frame. The sequence takes two passes, each ending in a
core reset (``SOFT_RESET`` = 0x40) written through a port that carries no data
in that pass.

====  ============================================  ====================  =============
Pass  XOFF marks                                    Frames on ports 0..3  Register port
====  ============================================  ====================  =============
1     reset values                                  1, 3, 4, 0            3
2     ``XOFF_BYTES`` 0xFFFF, ``XOFF_FRAMES`` 0xFF   0, 2, 1, 3            0
====  ============================================  ====================  =============

Each frame carries 147 rows. The core must take every frame before the peaks
are read. After the reset every port must come back configured with ``EPOCH``
one higher, and 30 µs after the reset ``RX_FIFO_PEAK`` must read as before on
every port, ``TX_PAUSE_FRAMES`` must read 0 and no PHY may have seen a PAUSE
frame. Then 294 rows on every port must merge equal, with ``RX_DROPPED`` and
``TX_PAUSE_FRAMES`` at 0 and ``RX_FIFO_PEAK`` at most 8,192. No fill may exceed
the FIFO at any time. At the end every port must have had an output changed by
the skew, and no net may differ from its copy.

A request that arrives late leaves a fill equal to the words written since the
last join, which moves the peak only when it exceeds the highest fill so far,
so most ports take several frames. At the reset marks a wrong fill can raise
XOFF and send PAUSE, and at the raised marks it shows only in the peak. The fill
checks of ``rx_frame_fifo`` are ``$error`` statements, which end the run at
Verilator's default error limit of 1. The suite script reports such a run as
failed, without a reason of its own, and ``fifo_overfills`` keeps the check if
the limit is raised.

SDRAM status
------------

Both SDRAM tests poll ``SDRAM_STATUS`` every 2 µs until a calibration shows.
Before that the register must read 0, and a non-zero value is taken as a new
calibration only once both SDRAM models have finished an initialisation since
the reset. A new value must have ``CALIBRATED`` set, the expected failure bits,
capture clocks from 6 to 11, capture clock 9 on a failed channel and 0 in bits
7:3 and 31:16, and it must read the same three more times. Across a reset the
previous value may be read only before the first 0, and never once the models
have been initialised again.

test_sdram_status starts at card ready, about 28 µs after the board reset, and
must read 0 at least once before the calibration. Writes of 0xFFFF_FFFF, 0 and
0x0000_6606 must answer status 0 with the written data and leave the value as it
was, and a query must merge equal without changing it.

test_sdram_calibration_fail runs with ``+SDRAM_FAIL_CALIBRATION=1`` in variant A
and ``=2`` in variant B, each with ``+SDRAM_FAIL_CALIBRATION_COUNT=1``, and expects
the failure bit of exactly the named channel. A query is then sent, and
``SOFT_RESET`` bit 5 is written while its frames are in flight. The register must
return to 0, show a calibration without failure, and ``EPOCH`` must rise by one.
The rows are settled as described under Reference, and the query sent again must
merge equal.

SOFT_RESET pairs
----------------

Each case sends a query in full, then two ``SOFT_RESET`` writes, each in a
request of its own, on ports that carry no other frame at that moment. The
spacing of the writes is taken from the register block's reset output. A case
whose spacing misses its range, or whose second write must land during the first
core reset and does not, fails as a fault of the stimulus. The ranges are the
limits of the concurrent-requests table in the *sabalan-preagg interface*.

===========================  =========  ========================================================================  ================================  ===========
Test                         Bits       Sent                                                                      Spacing                           Core resets
===========================  =========  ========================================================================  ================================  ===========
test_soft_reset_core_pair    6, then 6  ports 0 and 1 at once                                                     267 ns                            1
test_soft_reset_core_pair    6, then 6  ports 0 and 1 at once, a ``CORE_VARIANT`` read ahead of the second write  491 ns, during the first reset    2
test_soft_reset_core_pair    6, then 6  port 0, one frame after the other                                         about 1,070 ns                    2
test_soft_reset_domain_pair  3, then 6  port 0, one frame after the other                                         672 ns                            1
test_soft_reset_domain_pair  3, then 3  port 0, 88 idle bytes more between the frames                             1,376 ns, during the first reset  2
test_soft_reset_domain_pair  3, then 3  port 0, 200 idle bytes more between the frames                            about 2,020 ns                    2
===========================  =========  ========================================================================  ================================  ===========

Probe requests of one ``CORE_VARIANT`` read, four in flight, run on the other
ports (2 and 3, or 1 to 3 when both writes share port 0, or 1 and 2 when rx_clk[3]
is reset). A request of one op is the shortest that the register block takes in,
so a probe can follow the second write within about 260 ns. In the cases where
the writes must stay close, the probes start late enough not to come between
them.

``EPOCH`` must rise by the number of core resets in the table, and the core must
see exactly that many. A write is served by its own core reset, or by the only
one when the writes merge. ``core_busy`` must stay high from one core_clk cycle
after each write until the core reset that serves it has ended, and no register
request may reach the core in that time. Every request must be answered, a busy
read must carry data 0, an answered read must carry the variant, and at least
one read must answer busy, except in the merged core case. A read ahead of a second write that lands during the
first reset must answer busy. Once both writes have been answered, a probe port
must not answer busy after it has answered ok, and must end with ok. The rows are
then settled as described under Reference, and the query sent again must merge
equal.

Port registers
--------------

test_port_registers first reads every shell configuration register, ``ID``,
``VARIANT``, ``EPOCH`` and the write-only registers, and the four configuration
registers of every port, and compares them with the reset values of the
register map. Reads of 0x013, 0x0FF, 0x180 and of offsets 0x11 and 0x1F of every
port block must answer status 1 with data 0. A port's block is always read
through the next port, so the request does not count on the port it reads.

Each port then receives the frames below, and its counters must rise by
exactly the counts given. The totals of these counters at the end differ from
one another, so two of them swapped in the map are seen.

==============================================================================================  ======================
Frames on every port                                                                            Counter and rise
==============================================================================================  ======================
a frame cut by a 3 µs clock stop after 700 bytes                                                ``RX_CUT_FRAMES`` 1
that stop and a 3 µs stop after a good frame                                                    ``CLOCK_LOSS_EVENTS`` 2
a data frame and a control request with a bad FCS, a 44-byte runt                               ``RX_FCS_ERRORS`` 3
bad IPv4 checksum, bad UDP checksum, UDP length 2 too long, a control request of 2 ops with 1   ``RX_FORMAT_ERRORS`` 4
ARP for another IP, EtherType 0x88B5, IPv4 to another IP, UDP port 0x1234                       ``RX_DROPPED`` 4
three PAUSE to 01-80-C2-00-00-01 and two to the port MAC, quanta 0                              ``RX_PAUSE_FRAMES`` 5
five ARP requests for the port IP to broadcast and four to the port MAC                         ``ARP_REPLIES`` 9
==============================================================================================  ======================

Five data frames of 147, 8, 15, 22 and 29 rows go with them. Every global and
per-port configuration register is then written with a value of its own, with
bits set above its field, and read back in the same request, which must return
the field alone. A port's MAC, IP and ``PORT_ENABLE`` are written through the
next port, so that no reply is in flight on the port whose MAC changes. The
reply to the write of ``CONTROL_UDP_PORT`` may leave from the old or the new
UDP port, so that write goes alone and the host takes a reply from either. One
microsecond after the last reply, each port must answer an ARP request for its
new IP and take a data frame and a control request to its new MAC, IP and UDP
ports, while an ARP request for the old IP, data frames to the old IP, to the old
MAC and to the old data port, a control request to the old control port and a
PAUSE to the old MAC are dropped (``RX_DROPPED`` 6 more, ``RX_PAUSE_FRAMES`` and
``ARP_REPLIES`` one more each). Each port is then disabled through the next port.
``PORT_STATUS`` must show it unconfigured, and a data frame, an ARP request, a
PAUSE and a control request to it are dropped (``RX_DROPPED`` 4 more) until it is
enabled again. A query through all four ports must then merge equal, with the
drain sent to the new host MAC, IP and UDP port.

At the end every counter of every port is read once more.
``RX_DATA_FRAMES``, ``RX_CONTROL_FRAMES``, ``TX_CONTROL_FRAMES``,
``TX_PAUSE_FRAMES`` and ``TX_DRAIN_FRAMES`` must rise by the frames the host
sent or received on the port, and ``ARP_REPLIES`` must also equal the replies
the host received. ``RX_FIFO_PEAK`` must lie between 1,472 bytes (the frame of
147 rows, which is held whole until it is committed) and the 8,192 bytes of the
FIFO. Every request taken is answered, so ``RX_CONTROL_FRAMES`` and
``TX_CONTROL_FRAMES`` always rise together and a swap of those two is not seen.
The card sends no PAUSE in this test, so ``TX_PAUSE_FRAMES`` is compared at 0.
On the RTL of commit 6ae1a32 the test took 515 µs of simulated time and 10 s in
variant A, and 512 µs and 9 s in variant B. Two copies of that RTL fail it in
variant A: one in which ``ARP_REPLIES`` reads the ``RX_PAUSE_FRAMES`` counter
(port 0 ``ARP_REPLIES`` rose by 6, expected 10), and one whose receive side
keeps the reset ``CONTROL_UDP_PORT`` (no reply through the new UDP port).

The counter bank behind the port and core counters is checked alone, for its
lag bound, clear round and reset, by the unit benches ``counter_bank`` and
``counter_bank_core`` (``tests/unit/README.md``).

Port counters across resets
---------------------------

The events of eleven port counters, ``RX_DATA_FRAMES`` to ``ARP_REPLIES``,
cross from rx_clk or tx_clk into core_clk as toggles, which are never reset.
``CLOCK_LOSS_EVENTS`` is counted in core_clk itself. test_port_counters_board_reset
takes these counters through the two resets that the specification allows for
them. ``SOFT_RESET`` must leave them as they are, and the board reset must
clear them.

With ``XOFF_FRAMES`` at 1, ``XON_BYTES`` at 0 and ``PAUSE_QUANTA`` at 0, each
port first receives one frame of every kind: a frame cut by a 3 µs clock stop,
a data frame, a data frame with a bad FCS, one with a bad IPv4 checksum, one to
UDP port 0x1234, a PAUSE of zero quanta, an ARP request for the port and a
control request. The first data frame raises XOFF, so the port sends one PAUSE
of zero quanta, which does not hold the PHY, and no XON follows. A flush is then
run while the host holds ports 1 to 3 with PAUSE, so port 0 sends the 16 ends of
run and its own marker, and the other three markers follow the release. The
flush must merge equal.

``SOFT_RESET`` is written with bits 1 to 3 and 6 through port 0 and, 20 µs
later, with bits 0 and 4 through port 1. ``EPOCH`` must rise by 2, and
``FLUSH_COUNT``, ``PARTIALS_SPILLED``, ``PARTIALS_DRAINED``, ``DRAIN_FRAMES``,
``DRAIN_RESENDS``, ``RING_PEAK_BLOCKS`` and ``ROWS[p]`` must read 0. Every port
counter must equal its value before the writes plus the frames that the host
sent or received on the port since. The reply to the second write can be lost,
and when the host has not seen it, ``TX_CONTROL_FRAMES`` of port 1 may be one
higher.

The test then sends one more frame of each kind whose count is even. A PAUSE is
added by a data frame while ``XOFF_FRAMES`` is still 1, and ``XOFF_FRAMES`` is
set back to 24 before the other frames. All eleven counts of every port must
then be odd, or the test fails as a fault of the stimulus. After 10 µs without
traffic, ``reset_n`` is held low for 500 ns and nothing is sent for the next
40 µs. Once the card answers, the core registers above and the counters of every
port must read 0, except ``RX_CONTROL_FRAMES`` and ``TX_CONTROL_FRAMES``, which
count the host's requests since the reset. ``RX_FIFO_PEAK`` must read 0 as well.
The marks are written again, one frame of every kind is sent on every port, a
query is flushed and must merge equal, and every counter must have risen by
exactly the frames that the host sent or received.

A port's block is read through the next port, and its expected counts are
formed just before that read. The test prints every wrong count and fails once
at the end. The PHY models ignore ``phy_reset_n``, so the receive clocks keep
running through the board reset.

On the RTL of commit b1e038c the test fails in both variants, with 44 counts
wrong (``+SEED=125``, 922 µs simulated, about 9 s). Right after the board reset
each of the eleven crossing counters of every port reads one more than the
host's count, for example port 0 ``RX_DATA_FRAMES`` 1 and ``RX_CONTROL_FRAMES``
3 where 0 and 2 are expected, while ``CLOCK_LOSS_EVENTS`` and ``RX_FIFO_PEAK``
read 0. The counts over ``SOFT_RESET`` and the rises after the board reset are
exact. In a copy of that RTL whose ``mac_port`` takes the toggles through a
synchronizer without reset, the test passed in variant A. In a copy whose
toggle sources are reset by the receive and transmit resets instead, it failed
at ``SOFT_RESET`` with 29 counts wrong, the first port 0 ``RX_FCS_ERRORS`` 2
where 1 is expected. The test is listed in ``tests/known_misses.txt`` for both
variants until the RTL is corrected.

Full-rate runs
--------------

Two long runs are outside CI (``make -C tb VARIANT=A fullrate``, and ``B``).
test_dr02_drain_rate (DR-02) offers line rate as the specification's host model
sets it (*sabalan-preagg specification*, "Offered traffic"), 163 back-to-back
full frames on every port (``+PPM=100,100,100,100 +REF_PPM=-100`` in the test
list). Of the rows, 81% in A and 84% in B are drawn from a pool of 1,536 keys and
the rest are new keys. Variant B draws more from the pool because its guard
evictions of full-scale measures count as misses. The run reports, per port:

* the data frames, their rows, the gaps before them and their preambles, from
  the PHY's records;
* the offered rate, the rows of every frame but the last over the time from the
  start of the first frame to the start of the last;
* the taken rate, the rows of every frame but the first over the time between
  the core taking the last word of the first frame and of the last;
* the time from each frame's last byte on the wire to its last word taken.

It also reports the sums of the four ports, the hit ratio, the PAUSE frames from
the card, the most ports sending drain frames at once and the SDRAM data beats
per clock from time 0 to the end of the traffic. The run fails when a port sends
a data frame of fewer than 147 rows or a gap of more than 12 byte times, when it
offers less than line rate, when the rows taken on a port differ from the rows it offered,
when the hit ratio is outside 70 to 75%, when the card sends PAUSE, when fewer
than four ports drain at once or when the merge differs from the reference.

test_dr12_b_fullscale (DR-12) sends a hot key at measure −2^31 at line rate for
1 ms in variant B, which must raise PAUSE, take every row offered and merge
equal. It reports the same figures, and its offered rate includes the time the
host is held by PAUSE.

Self-tests
==========

``tb/selftest/run_selftests.sh`` shows every checker failing on bad input and
passing on good input.

====================  =============================================================================================
Bench                 Cases
====================  =============================================================================================
SDRAM model           a legal sequence with data read back, and one breach each of tRCD, tRAS, tRP, tWR, tRFC, refresh rate, power-up wait, READ to an idle bank, bus contention and hold
Stream monitor        a legal stream, a withdrawn valid, changed data, a transfer into a sink in reset, and (in Icarus) an unknown valid
Drain block-read      a legal sequence in which a frame is read again after a port loss and a rewritten block is read again; a block read twice, a block never written, a block written before a ``core_sdram_reset`` and a second read long after a loss must be reported
Line rate             20 full frames at +100 ppm from the PHY model with an ARP request among them must give 12-byte gaps, 8-byte preambles and the rate of the clock; one gap of 13 byte times, one frame of 146 rows and a clock 1 ppm slow must be reported
Host and reference    drain frames of 56 records built from the reference itself, passed through the host's frame parser, in both variants, with a duplicate frame and with 48-record frames inside a flush must match; a dropped record, a dropped frame, a changed sum, frames of 60 records and a 48-record frame outside a flush that does not end its run must be reported
====================  =============================================================================================

Four-state run
==============

``tb/fourstate/run_fourstate.sh`` runs the board top of each image in Icarus,
where every register and RAM word without a reset or start value begins
unknown. The host talks to port 0 only, and the other receive lines stay idle.
Each SDRAM model keeps a dense window of 2^22 words, enough for the first
blocks of all 16 rings, and an unwritten word reads as unknown. From 1 µs after
``reset_n`` rises to the end of the run, every control output (``programn``,
``led``, MDC, PHY reset, RGMII transmit pins and every SDRAM output except DQ)
is sampled each nanosecond and must never be unknown.

The run takes these steps through port 0:

1. It reads ``ID`` and ``CORE_VARIANT`` in one request, every 5 µs until the
   core answers status 0. A core that still answers status 2 after 100 µs fails
   the run.
2. It sends one data frame of 48 rows on 8 keys and an end frame, and waits
   until ``SEQUENCE[0]`` shows the end frame. ``ROWS[0]`` must read 48.
3. In A and B it waits for ``CALIBRATED`` in ``SDRAM_STATUS``, writes ``FLUSH``
   and polls it until it reads 2 and a marker has arrived from every port.
   The golden image drains nothing and takes no flush.
4. It reads ``PORT_STATUS``, which must be 0xF00F, and the counters
   ``RX_FCS_ERRORS`` to ``TX_PAUSE_FRAMES``, ``ARP_REPLIES`` and
   ``CLOCK_LOSS_EVENTS`` of every port, which must be 0. ``RX_FIFO_PEAK`` must
   not exceed 8,192 on port 0 and must be 0 on the others.

Every frame on the four transmit pins is decoded. It must have a preamble, no
unknown byte and a correct FCS, and it must be a control reply on port 0 or a
drain frame, because the bench sends no ARP request or PAUSE. A drain frame
must carry the ``EPOCH`` read before the flush, flush number 0, the image's
variant in its flags and 16 + 24R payload bytes, and the sequence field of each
port must count from 0. Each partition must end its run once, each port must
send one marker, and the records must sum, key by key, to exactly the count,
``acc0`` and ``acc1`` of the rows sent. Any drain frame from the golden image
fails the run.

Each image is run in two cases, which the script reports on lines of their own.

========================  ==========================================================================================
Case                      Receive clocks
========================  ==========================================================================================
``four_state_V``          running from time 0
``four_state_held_V``     held low until 40 µs, as from PHYs in reset, while the domain resets end at about 15.4 µs
========================  ==========================================================================================

A run ends 20 µs after its first error, and a run that has not finished by
600 µs fails. The plusarg ``+FORCE_UNKNOWN`` forces ``led[4]`` unknown 1 µs
after checking starts. ``make fourstate-planted`` passes only when both cases of
the golden image fail with an unknown control output as their first report.

Flash image
===========

``scripts/check_flash.py`` reads a flash image back without ecpmulti or ecppack.
It parses the command stream of each bitstream from the preamble to
``PROGRAM_DONE``, checks the CRC of every frame and of every block RAM, and
decompresses the frames of a compressed input. Each image must start within
4 KB of its address (see *sabalan-preagg interface*, "Configuration flash"),
carry the IDCODE that the Trellis database gives for the LFE5U-85F, have
multi-boot enabled in ``CTRL0`` and name its next image in ``BOOTADDR``. The
``BOOTADDR`` bits are taken from the Trellis database. Every image given with
``--image`` must match its input bitstream frame for frame, block RAM contents,
IDCODE, USERCODE and ``CTRL0`` included, with ``BOOTADDR`` and the multi-boot
bit left out. The last 256 bytes must hold one jump command to the golden image,
and every other byte of the flash must be 0xFF. The check ends with status 1 on
a problem and 2 when it cannot run.

``make release`` runs it on ``flash.bin`` and writes its table to
``runs/release/flash.txt``. In CI, ``make flash-check`` builds three small
designs from ``tests/cases/flash_case.v``, one per image with a block RAM of its
own contents, assembles them with the release rule and checks the result. The
check must then end with status 1 on the same image with variant B moved up by
64 KB (``--plant b-address``), with the jump aimed at variant B (``--plant
jump-target``) and on the image of a single ecpmulti run with ``--golden``,
which puts the golden image between A and B in the chain of next images.

Netlist run
===========

``make netlist-smoke`` runs one test of the top-level testbench on the
synthesized board top of each image (``build/flow/synth/top_<image>.json`` from
``make synth``, which it makes first if needed). Yosys writes the netlist as
Verilog with its top renamed ``sabalan_netlist``, and ``tb/netlist/sabalan_top.sv``
places it behind the ports and parameters that ``tb_top`` instantiates. The PHY,
SDRAM and host models, the reference and every check of the host are those of
the RTL run. ``tb/monitor_binds.sv`` is left out because the modules it binds to
do not exist in a flat netlist, so no stream monitor or reset probe runs. For
the same reason the netlist build leaves out the ``+RX_START_VALUES`` start
values, the receive FIFO join skew and the watch of the transmit MAC's state
that times ``test_drain_core_reset``; that test fails on a netlist with this
reason.

=====================================  ====================================================================
Cells                                  Model
=====================================  ====================================================================
LUT4, CCU2C, TRELLIS_FF,               yosys, ``common_sim.vh`` and ``ccu2c_sim.vh`` in the ``ecp5``
TRELLIS_DPR16X4                        folder of ``yosys-config --datdir``
EHXPLLL, IDDRX1F, ODDRX1F, DELAYG, BB  ``tb/ecp5_sim/``, as in the RTL run
DP16KD                                 ``tb/netlist/DP16KD.sv``
MULT18X18D                             ``tb/netlist/MULT18X18D.sv``
=====================================  ====================================================================

Yosys ships DP16KD and MULT18X18D as black boxes only. The two models cover the
settings that synthesis produces here: block RAM with both ports 9 bits wide
and read before write without output registers, or 36 bits written on port A
and read on port B with or without the output register (the drain frame buffers
use it), and the multiplier without registers. Any other setting,
initial contents or a shift input stops the simulation. ``cells_sim.v`` itself
is not read, because it declares DP16KD as an empty module and brings its own
BB through ``cells_io.vh``. The define ``NO_INCLUDES`` keeps ``common_sim.vh``
from including ``cells_ff.vh`` and ``cells_io.vh``. Synthesis turns the BB cells
of the SDRAM data pins into TRELLIS_IO, which are changed back to BB when the
netlist is written, because Verilator rejects the tristate test inside the
yosys model of TRELLIS_IO. The script fails if a pad is not bidirectional or if
a generic yosys cell is left.

The netlists carry the parameters of the products, so variant A runs with the
default ``COUNT_LIMIT`` and no count eviction occurs. Flip-flops start at their
set or reset value (``REGSET``), as after configuration, and not at 0. The tests
are listed in ``tests/cases/netlist_tests.txt``.

======  =================  ===================================  ==========  =======  =====
Image   Test               Plusargs                             Simulated   Build    Run
======  =================  ===================================  ==========  =======  =====
golden  test_golden_smoke  ``+SEED=301``                        238 µs      6 min    2 min
A       mixed_70           ``+SEED=110 +PPM=-100,100,-60,80``   394 µs      23 min   7 min
                           ``+FRAMES=1``
B       mixed_70           as A                                 400 µs      30 min   9 min
======  =================  ===================================  ==========  =======  =====

The hot-key test is shorter, but with the default ``COUNT_LIMIT`` it leaves a
single partial to drain, so mixed_70 with one frame per port is used. It drains
some 140 partials and checks the hit ratio and the merge against the reference.
Most of the build time is Verilator's conversion of the flat netlist, which runs
on one thread (4 min for the golden image, 16 to 17 min for A and B). The C++ is
compiled at ``-O0``, because at the default ``-Os`` the golden build was still
compiling after nine minutes. The golden image was built with three C++ jobs, A
with two and B with one.

A run fails when the netlist is missing, when yosys or Verilator fails, on the
wall-clock limit (``NETLIST_TIME_LIMIT``, 3,600 s by default) and on any result
other than ``PASS``. The three images take about an hour one after another, so
the run is part of ``make release`` and not of CI. The logs are under
``build/tb/netlist/<image>/``.

Routed image checks
===================

``make release`` checks the I/O registers and the clock crossings of each image
on the committed seed with ``make routed-checks``, which reads the routed
netlist, the routed configuration and the timing report of the run
(``--write``, ``--textcfg`` and ``--report`` with ``--detailed-timing-report``).
Each check then runs once more on a fault planted in memory, and the target
fails if that run passes or does not name the fault. The lists are written to
``runs/release/io_cells_<image>.txt`` and ``runs/release/crossings_<image>.txt``.

I/O registers
-------------

``scripts/check_io_cells.py`` finds the I/O cell (IOLOGIC, or SIOLOGIC on the
top and bottom edges) at the site of each pin's pad and requires the register
below in it. Every register must be clocked by the listed clock, have its reset
tied low and no clock enable, and connect to its own pad. The command, address,
mask and enable registers must load from a flip-flop in the fabric. The mode
and start value (``REGSET``) are read again from the tile of the configuration
that holds the I/O cell and must agree with the netlist.

=================================================  =============  ==========  =====================
Pins of each channel or port                       Register       Clock       Start value or inputs
=================================================  =============  ==========  =====================
``sdram<c>_cs_n``, ``ras_n``, ``cas_n``, ``we_n``  output         sdram_clk   SET (INHIBIT)
``sdram<c>_ba``, ``sdram<c>_a``                    output         sdram_clk   RESET
``sdram<c>_dqm``                                   output         sdram_clk   SET
``sdram<c>_dq``                                    input          sdram_clk
``sdram<c>_dq``                                    output         sdram_clk
``sdram<c>_dq``                                    output enable  sdram_clk   SET (released)
``sdram<c>_clk``                                   DDR output     sdram_clk   D0 low, D1 high
``phy<p>_rx_ctl``, ``phy<p>_rxd``                  DDR input      phy<p>_rxc
``phy<p>_txc``                                     DDR output     tx_clk      D0 high, D1 low
``phy<p>_tx_ctl``, ``phy<p>_txd``                  DDR output     tx_clk
=================================================  =============  ==========  =====================

These are 284 registers. ``sdram<c>_cke`` has no register and must be tied
high. The list gives the site of every register and the delay taps of every
receive pin. ``--plant fabric`` takes the output register of ``sdram0_cs_n`` out
of its I/O cell and drives the pad from a flip-flop in the slice beside it, and
``--plant start`` makes the enable register of ``sdram1_dq[31]`` start at RESET,
so that the pin would drive the bus after configuration.

Clock crossings
---------------

``scripts/check_crossings.py`` takes every register input whose arrival in the
report is launched by another clock as a crossing. Pins are not clocks here,
because the I/O registers above take them. A crossing is classified by the
source file and the name of the cell it enters, with the rules of
``flow/crossings.csv``:

===================  ==========  ===================================  ======================================
Class                Entered at  Driver                               Further rule
===================  ==========  ===================================  ======================================
synchronizer         DI, M       a register, or one LUT with one      the first stage feeds only a second
                                 input from the other clock           stage in the same clock
reset synchronizer   DI, M, LSR  any                                  an LSR input must be asynchronous
held data (shell)    DI, M       as for a synchronizer                settled before its strobe (below)
held data (drain)    DI, M       any                                  settled before its strobe (below)
toggle synchronizer  DI, M       as for a synchronizer                as for a synchronizer
===================  ==========  ===================================  ======================================

The drain's frame length and flags pass a slot select and a subtractor in the
reading clock, which is safe because they do not change while the slot is full.
A crossing that no rule matches, or a register input that is reached from more
than one clock through one net, is unlisted, because the report names only the
first launching clock of a net.

Every crossing must arrive within the shorter of its two clock periods, and so
must the worst path of each clock pair in the report. The skew of each
synchronizer instance, which includes every Gray pointer, is its latest arrival
less its earliest and has the same bound. The bits of held data must arrive no
later than the earliest arrival of their strobe plus one period of the reading
clock, which is the edge at which the strobe leaves the second stage. The strobe
is the synchronizer named in the rule, found beside the held register or
(``../``) one level above it. The arrivals are nextpnr's, from the launching
edge without clock network delay.

``--plant unlisted`` clocks the first register that no rule matches, in name
order, from another clock, and ``--plant unbounded`` moves one bit of a Gray
write pointer to 0.5 ns past its bound.

The contents of memories written in one clock and read in another (the receive
frame FIFO, the small FIFOs and the drain frame buffers) have no timing arc in
nextpnr and are not crossings here. They rest on the pointers and toggles that
qualify them, which are.

Shell boundary
==============

``make boundary`` reads the port list of the synthesized shell and, in the
board top of each image, the cell that drives every bit of a shell port that
joins the core and the cells that take it on the other side. A bit that does
not run from a flip-flop to flip-flops must match a line of
``tests/cases/boundary_nets.txt`` (port, kind of driver, kinds of receiving
cell), and a line that matches no bit of any image fails as well. The check
then runs once more with a LUT planted after one shell flip-flop that feeds a
core flip-flop in each image, and it must report all three. CI runs both.

Coverage
========

``make -C tb VARIANT=A coverage`` (and ``B``) builds with ``--coverage-line`` and
runs the CI tests, and ``make -C tb coverage-report`` merges the data of both
variants and prints the line coverage of every RTL file. The release needs 90%
of the RTL lines, and the report fails below that or without data. A test that
fails ends with ``$fatal`` and writes no data, so the figure then covers the
passing tests only.

Release run
===========

``make release-sim`` runs the simulation checks of a release one after another:
the full-rate runs of A and B, the coverage runs of both variants with the
report of each variant and the merged report, the netlist runs of the three
images (after the synthesis they need), the four-state run with its forced
unknown, and ``make model``. Every part runs even when an earlier one failed.
Each check is recorded by ``scripts/run_check.sh`` in
``build/flow/release-sim/results`` and ``logs`` rather than among the CI
results, so that a result left by CI cannot stand in for a check that did not
run. The coverage data of earlier runs is removed first for the same reason.

``scripts/release_sim_summary.py`` then writes
``build/flow/release-sim/summary.txt``. A check passes only if it exited 0 and
its figures were read from logs written during the run. A figure that cannot be
read fails the check.

==================================================  ==================================================================
Check                                               Figures
==================================================  ==================================================================
``fullrate-A``, ``fullrate-B``                      for each test of the variant in the full-rate list: offered and
                                                    taken rate, rows taken, hit ratio, PAUSE frames, most ports
                                                    draining at once, and merged keys equal to the reference keys
``coverage-A``, ``coverage-B``                      every CI test of the variant passed
``coverage-report-A``, ``-B``, ``coverage-report``  percent of RTL lines with the report's own verdict on the minimum,
                                                    and data of exactly as many tests as the CI list holds for the
                                                    variants
``netlist-smoke-golden``, ``-a``, ``-b``            build and run time, and for mixed_70 the merge and the combined
                                                    share
``fourstate-A``, ``-B``, ``-G``                     the PASS line of the variant
``fourstate-planted``                               the report of the forced unknown
``model``                                           no error and the state count of each Murphi model, every planted
                                                    fault of ``model/Makefile`` caught, and every proof and cover task
                                                    passed
==================================================  ==================================================================

The summary gives each part with its time, the sum of its checks, and ends with
``N passed, N failed`` over the 15 checks. The target fails if any of them
failed. The test count matters more than the minimum, because one CI test alone
covers more than 90% of the lines of variant A (92.5% for test_hot_key).

``make release-sim-planted`` runs the summary again on copies of the last run,
each with one fault: the rate line removed from the DR-02 log of A, the report of
A made from the data of test_variant_reboot alone (76.4%), and the DR-12 log of
B dated before the run. It passes only if the summary fails each planted check
with its problem.

Running
=======

=================================================  =======================================================
Command                                            Result
=================================================  =======================================================
``make -C tb VARIANT=A test NAME=test_hot_key``    one test; ``ARGS=`` passes plusargs
``tb/run_suite.sh A``                              every CI test of a variant, six at once, with a summary
``make -C tb VARIANT=B fullrate``                  the full-rate runs of a variant
``make -C tb selftest``                            the checker self-tests
``make -C tb fourstate``                           the Icarus runs of A, B and the golden image
``make -C tb VARIANT=A coverage``                  coverage data of a variant
``make netlist-smoke``                             the netlist runs of the three images, one after another
``make release-sim``                               every simulation check of a release, with one summary
``make sdram-window``                              the board delay sweep of the SDRAM pair
``tests/unit/run_units.sh counter_bank``           the unit bench of a MAC port's counter bank
``tests/unit/run_units.sh counter_bank_core``      the same bench on the core's bank of 56 counters
=================================================  =======================================================

Logs are kept under ``build/tb/logs/``. The suite prints one line per test and
``N passed, N failed``, and exits non-zero on any failure, a missing build or a
time-out.

Not covered
===========

* The accumulator guard of SUM(measure × weight) in variant B needs more than
  32,768 rows on one line and is not reached in simulation; a formal property
  covers it.
* "An access in the first cycle after a reset" is reached through the pins. For
  the register port the distance is measured and bounded by 8 core_clk cycles.
  For a receive port the PHY keeps sending back-to-back frames through the reset,
  so a frame starts within one frame time of the release, not in its first cycle.
* I/O timing is not simulated. The SDRAM read window is shifted by a fixed board
  delay, the receive clock network delay and the DELAYG taps are both left out,
  and the setup and hold checks at the SDRAM pins see zero output delay.
* The SDRAM cannot stall, so DR-03 holds the drain with PAUSE from the host
  rather than stopping the memory.
* In the merged case of two core writes no probe can answer busy. The second
  write and a probe behind it each take 24 core_clk cycles to come in, and the
  probe then waits 8 cycles for busy to end, which is longer than the merged
  reset lasts (about 555 ns from the first write). ``core_busy`` is checked there
  instead.
* The failed calibration is tried on one channel per variant, and a failure of
  both channels at once is not in the suite.
* MDIO and the golden fallback are not exercised. ``programn`` must stay high
  in every test but test_variant_reboot, in which a board reset stands in for
  the load of the next image, so the image that the flash holds at the next
  address is not reached in simulation.
* The Verilator runs start every flip-flop at 0, as configuration does on the
  device; unknown values are checked only in the four-state run.
* Only test_flush_mid_traffic takes rows in the first cycle of a flush. The
  other tests write ``FLUSH`` after the end frames, when no row is on its way
  to the crossbar. The flush barrier is checked by simulation alone and is not
  proved.
