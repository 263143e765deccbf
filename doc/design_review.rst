=============================
sabalan-preagg design review
=============================

Every row below is a concrete case that the design failed when it was worked
through step by step, with the fix now in the design, or the reason for none,
and the test or run that covers it. Tests named here belong to the top-level
testbench, and those marked full-rate run outside CI.

Architecture
============

DR-01 to DR-17 were found in the architecture.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - Rows K1, K2, K1 reach one partition with K2 on another line. The third
       row reads its line before the first row's result is written, no bypass
       matches, and one row is lost. A flush operation right after a hit loses
       the hit the same way.
     - high
     - Every stage that holds an unwritten result forwards by line index into
       the compare stage, youngest first, for every distance up to the
       read-to-write latency.
     - test_dr01_forwarding
   * - DR-02
     - A single in-order drain builder sends 61 partials per 12.3 µs, about
       5 M partials/s, against 14.3 M/s at 70% hits, so the rings fill and PAUSE
       follows within a second.
     - high
     - Each transmit port has its own frame buffer and all four ports send at
       once (two frames per port since DR-13).
     - test_dr02_drain_rate (full-rate, outside CI)
   * - DR-03
     - With one eviction place free, two operations accepted in consecutive
       cycles both miss, and two victims meet one place.
     - medium
     - A row or flush operation reserves its eviction place when it is
       accepted.
     - test_dr03_evict_credit
   * - DR-04
     - A run split over two ports arrives short frame first, and a lost last
       frame on a port leaves no sequence gap, so the host cannot tell that the
       run is complete.
     - medium
     - Every frame carries its run offset, the end-of-run frame gives the run
       total, and each up port ends the flush with a marker carrying its final
       sequence count.
     - test_dr04_reorder_loss
   * - DR-05
     - A Gray pointer over a depth of 1,536 changes three bits when it wraps, and
       a sample taken during the change decodes far from either value.
     - high
     - The receive FIFO has a power-of-two depth (2,048 × 36), frames are
       published by a descriptor FIFO, and Gray bus skew is bounded by the
       shorter clock period.
     - test_dr05_fifo_wrap, crossing check on the routed report
   * - DR-06
     - A commit that walks one word per rx_clk cycle is cut by a pulled cable
       after a good FCS, and part of an intact frame is stranded.
     - high
     - Commit writes a single descriptor a few rx_clk edges after the FCS, a
       frame whose clock stops before then commits when it returns, and the
       parser starts a frame only when its descriptor is visible.
     - test_dr06_commit_loss
   * - DR-07
     - A drain frame in progress on a port whose cable is pulled is lost after
       the ring has released its partials.
     - medium
     - The drain stops choosing a port whose receive clock is lost, and the
       frame is resent as fixed in DR-13.
     - test_dr07_drain_clock_loss
   * - DR-08
     - A line keeps its count through a core reset, and the first resent row
       that hits it is added to the old value.
     - high
     - A core reset walks every line invalid with ready held low, clears the
       eviction queues, staging and rings, and advances the epoch.
     - test_dr08_core_reset_lines
   * - DR-09
     - After an even number of configuration writes the toggles are equal, so a
       domain that leaves reset keeps its reset address and drops every frame.
     - medium
     - The destination asks for a resend when it leaves reset, and the port
       stays disabled until the first copy arrives.
     - test_dr09_config_resend
   * - DR-10
     - A payload of 1,475 bytes with a good FCS emits 147 rows before the three
       extra bytes are seen.
     - medium
     - The MAC checks the UDP length and the form 2 + 10N before commit, and the
       parser checks the descriptor length before the first row.
     - test_dr10_lengths
   * - DR-11
     - The spill staging (16 blocks of 192 bytes) had no RAM in the budget,
       which left the core short of its reserved sites.
     - medium
     - Two RAMs for the staging and two per port for the drain, counted in the
       specification's resource table, with the core's RAM sites kept outside
       the shell regions.
     - unit runs, site count of the floorplan (``make floorplan``)
   * - DR-12
     - In variant B a hot key with measure −2^31 trips the acc1 guard every
       second row, and the partial rate is far above the SDRAM budget although
       every key repeats.
     - medium
     - A guard eviction counts as a miss, and the specification derives the
       measure range that holds line rate. Beyond it PAUSE holds the senders.
     - test_dr12_b_fullscale (full-rate, outside CI), test_overflow
   * - DR-13
     - A pulled cable loses the drain frame held by that port, and its partials
       have already left the ring.
     - high
     - A sent frame is held for a 4 µs confirmation window. If its port's
       receive clock is lost between the frame's start and the window's end,
       the frame goes again on another up port with the same partition and run
       offset, and the host ignores a repeated (flush number, partition, run
       offset). Two frame buffers (two RAMs) per port keep the rate. The PHY
       model drops transmit data while its cable is pulled.
     - test_dr13_drain_resend, test_clock_loss
   * - DR-14
     - A reset of rx_clk, tx_clk or sdram_clk advances the epoch but leaves old
       partials in the caches and rings, which then drain under the new epoch.
     - high
     - Every reset that loses rows or partials is a core reset (caches walked
       invalid, eviction queues, staging, rings and drain cleared) plus the
       domain's own reset, complete before any row is taken under the new
       epoch.
     - test_dr14_epoch_reset, test_reset_rx, test_reset_tx, test_reset_sdram,
       test_reset_core
   * - DR-15
     - The last data frame of a port is lost, so ``SEQUENCE[p]`` never shows it
       and the host can never write ``FLUSH``.
     - high
     - An end frame (N = 0) advances the sequence register once all earlier
       rows of its port are in partition buffers. The host repeats it until
       ``SEQUENCE[p]`` shows it and then writes ``FLUSH``.
     - test_dr15_end_frame
   * - DR-16
     - A reset reaches one end of a toggle handshake only, the other end still
       sees a pending toggle, and an old drain frame is sent again.
     - high
     - The core reset group is asserted in all three clocks together and
       released only after each member has seen it for 16 cycles, so every
       handshake in the group restarts idle at both ends. Asynchronous FIFOs
       follow the joint-reset rule.
     - test_dr16_handshake_reset
   * - DR-17
     - An asynchronous reset that reaches only part of a running domain is
       released in mid-cycle and corrupts the logic around it, and a read
       accepted before a ``core_sdram_reset`` returns data into the new epoch.
     - high
     - Partial resets are synchronized in assertion and release, boundaries to
       running logic stay idle (ready and valid low) for the whole reset, and
       the SDRAM controller drops the data of reads accepted before a
       ``core_sdram_reset`` and abandons an incomplete block write.
     - test_dr17_partial_reset

The cases of the reference model are covered by test_hot_key,
test_distinct_pause, test_overflow, test_clock_loss and test_bad_fcs in both
variants, and mixed_70 runs a mixed workload near 70% hits. The budgets that
were recomputed without a fault (frame and row rates, hot-partition load, SDRAM
traffic of the architecture, PAUSE headroom, pins per bank, clock pins and PLL
settings, record widths and the carry chain of the accumulate loop) are derived
in the specification.

Specification
=============

A second reading of the specification, made with only the requirements and the
specification, found DR-18 to DR-25.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-18
     - A soft reset of rx_clk[p] alone resets only the receive end of the
       port's control request FIFO and of its toggle pairs, while the core_clk
       ends keep a pointer or a pending toggle from before the reset.
     - high
     - Every small FIFO is the common asynchronous FIFO, whose sides reset
       jointly even with one clock stopped, and the receive frame FIFO has a
       joint reset of its own. The MAC crosses with four-phase handshakes that
       return to idle from a reset of either end, and its toggle sources are
       never reset.
     - test_reset_rx, test_dr09_config_resend, test_dr16_handshake_reset
   * - DR-19
     - A PHY keeps RXC running for 2.5 µs after its cable is pulled. The port
       stays up through the confirmation window of the frame in flight, the
       window closes, and the ring frees partials that the host never received.
     - high
     - None. The specification states the assumption that RXC stops within
       1 µs of the loss of link and derives the window's margin from it. A
       longer delay can lose a drain frame, which the host sees as a sequence
       gap and missing run offsets. Listed as a known limitation.
     - none, the PHY model stops RXC at once
   * - DR-20
     - A frame of 60 records covers 7.5 blocks. The drain reads eight whole
       blocks and skips the four partials of the neighbouring frame, so a block
       shared by two frames is read twice, and at 70% hits the SDRAM traffic
       exceeds what 70% efficiency gives.
     - medium
     - Frames hold at most 56 records, seven whole blocks, so every block is
       read once and 70% hits cost 688 MB/s, within the 700 MB/s of 70%
       efficiency. Drain capacity on three ports falls from 3.1% to 2.7% above
       the partials of 70% hits.
     - test_dr02_drain_rate (full-rate), the drain block-read check of the
       testbench, the controller's own testbench
   * - DR-21
     - A jumbo frame of 9,000 bytes meets no length cut-off in the receive MAC
       and runs into the end of the receive FIFO.
     - medium
     - A data frame for which the FIFO has no room is dropped whole and counted
       in ``RX_DROPPED``. A jumbo data frame also fails the payload form (at
       most 1,472 bytes) and is rolled back.
     - the MAC's own testbench (FIFO overflow), test_dr10_lengths with a
       9,000-byte data frame and a 9,000-byte control frame
   * - DR-22
     - Markers and the end of the flush follow once every frame of the flush is
       scheduled. A cable pulled inside the window of the last data frame sends
       that frame again after the markers, and the host closes the flush
       without it.
     - medium
     - Markers are built only once every frame of the flush is confirmed and
       retired, the flush ends when the last marker is handed over, and markers
       are never resent.
     - drain protocol model (planted fault 2). The top-level case is not yet in
       the suite.
   * - DR-23
     - The reset walker holds row ready low for 512 cycles after a core reset,
       so a row offered in the first cycle after the reset is not taken,
       against the rule that every port accepts a transfer in that cycle.
     - low
     - Not a fault of the design. The rule now reads that no transfer is
       accepted while the logic behind the port is in reset or walking its
       lines, and that a transfer offered in the first cycle after a reset is
       held by back-pressure and completes.
     - test_reset_core, test_dr08_core_reset_lines
   * - DR-24
     - The RAM budget has no place for the control request store in rx_clk and
       the reply store in tx_clk, one RAM each per port.
     - low
     - Six RAMs per MAC port (frame FIFO 4, request store 1, reply store 1),
       counted in the specification's resource table.
     - MAC unit run. The full image is not yet counted.
   * - DR-25
     - The crossing table leaves out the port-up level into tx_clk and
       sdram_clk, the received-PAUSE hold into sdram_clk, the flush command and
       its completion between core_clk and sdram_clk, and the clock-lost toggle
       into rx_clk.
     - low
     - Added to the table with their method, together with the values held
       beside the toggles of the drain and the epoch.
     - crossing check on the routed report

Drain frames of 56 records
==========================

The change of DR-20 to frames of seven whole blocks was read again with only the
requirements and the specification, and every figure it touches was
recomputed. The arithmetic agreed apart from two roundings, and the reading
found DR-26 to DR-29.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-26
     - Partition 3 sends run offset 56 (blocks 7 to 13) on port 1, which loses
       its receive clock inside the window. The frame is rebuilt and blocks 7
       to 13 are read again, against the sentence that every block is read
       once.
     - low
     - A block is read once when its frame is first built and once more for
       every rebuild of a lost frame.
     - drain block-read check (test_clock_loss, test_dr13_drain_resend)
   * - DR-27
     - A hot key of measure −2^31 in variant B. The guard reads a line that
       can be one add stale, so a line of back-to-back rows holds two or three
       rows, not two, and the SDRAM traffic is 765 to 1,147 MB/s rather than
       1,147. Below the controller's measured efficiency PAUSE would then not
       be needed.
     - medium
     - The specification gives the range, and the full-scale run must still
       raise PAUSE and merge equal. It raised PAUSE (8 frames) in the
       full-rate run.
     - test_dr12_b_fullscale (full-rate)
   * - DR-28
     - The release check asked for an SDRAM efficiency of 75% in the run at
       70% hits, whose traffic is 68.8% of the peak rate, so the check could
       not pass on a correct design.
     - low
     - Efficiency is a target on a saturated mix of block writes and reads,
       and the full-rate run reports its data beats per clock.
     - the controller's own testbench, test_dr02_drain_rate (full-rate)
   * - DR-29
     - With one port held by received PAUSE, three ports drain 14.73 M
       partials/s against 14.34 M, a margin of 2.7%, below the SDRAM margin of
       8.2% at 75% efficiency, so the SDRAM is not the first limit in that
       case.
     - low
     - The specification names the three-port drain as the tighter limit
       when one port is held.
     - none, arithmetic only

Crossbar slot of two entries
============================

The port slot of the crossbar was rebuilt for timing. Each slot now holds two
entries that only the push writes, at a write pointer, and a read pointer that
toggles on every pop selects the head. The request (the head's partition
one-hot) and the full flag are still updated on the pop. The change was read
against this specification and against the slot it replaced, one area at a time.
Every area has a row, also where the case worked through showed no fault, and
the severity is then "none". The runs named in the last column are those of
*Crossbar slot of two entries: equivalence and out-of-context timing*.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Case worked through
     - Severity
     - Fix
     - Test or run
   * - DR-30
     - Port 0 pushes row A and then row B into an empty slot, both for
       partition 5 or A for partition 5 and B for partition 6. When A is
       popped the read pointer must move to B, and the request must take B's
       partition from the other entry, so that rows of one port and partition
       keep their order.
     - none
     - None needed. Both pointers start at 0 and move once per push and once
       per pop, so the read pointer always selects the older entry, and a pop
       of a full slot reloads the request from the entry it does not point to.
     - unit bench ``crossbar`` (order per port and partition, older row of the
       slot first, cases of a full slot popped), equivalence run
   * - DR-31
     - A slot holds one row, and the arbiter pops it in the cycle in which the
       port pushes the next row of the same group.
     - none
     - None needed. The push writes the free entry, both pointers toggle, the
       read pointer then selects the new row and the request takes its
       partition from the push. Nothing is lost or duplicated.
     - unit bench ``crossbar`` (case "one row, push and pop", planted faults
       on the full flag and the request in that cycle), equivalence run
   * - DR-32
     - A core reset comes with one row in the slot, so the write pointer is
       one ahead of the read pointer, and the entries keep rows of the old
       epoch after it.
     - none
     - None needed. Both pointers, the request and the full flag return to 0
       at the same edge, and an old row is never granted because its request
       is zero.
     - unit bench ``crossbar`` (200 short resets with full slots, cases "reset
       with one row" and "reset with two rows", planted fault of a write
       pointer without reset), equivalence run
   * - DR-33
     - Hold rises while a slot is full and its head waits for a busy
       partition, and a row is offered in the first cycle of the hold.
     - none
     - None needed. The push still takes the group's hold copy, so the row of
       the first cycle is taken and later rows are refused, while pops
       continue and empty the slot.
     - unit bench ``crossbar`` (hold phases, cases "pop while hold is seen"
       and "row refused by hold with room"), test_flush_mid_traffic
   * - DR-34
     - A full slot is popped while the port offers a row for the same group.
       ``in_ready`` must stay low in that cycle and rise in the next, as the
       tail flag gave before, and ``port_idle`` must not rise early, because
       ``SEQUENCE[p]`` and the close wait of a flush depend on it.
     - none
     - None needed. The full flag follows the equations of the old tail flag,
       and ``port_idle`` is formed from the push and the request as before.
       ``in_ready``, ``out_valid``, ``out_row`` and ``port_idle`` equal those
       of the previous slot in every cycle.
     - equivalence run (PDR), unit bench ``crossbar`` (``in_ready`` against
       the slot model in every cycle, case "full, pop, row offered and
       refused"), test_dr15_end_frame
   * - DR-35
     - After power-up or a reset the entries hold random values or old rows,
       and the read pointer selects one of them in every cycle.
     - none
     - None needed. A head reaches a partition register only through a grant,
       which needs a nonzero request, and only a push that writes the entry
       sets the request. Unknown values are not simulated here, because the
       unit bench does not build in Icarus and the four-state run of the
       images sends no row through the crossbar.
     - unit bench ``crossbar_random_start`` (every register started from
       random values)
   * - DR-36
     - The slot keeps its fill twice, in the request and the full flag and in
       the two pointers. The write pointer must equal the read pointer exactly
       when the slot is empty or full, and a disagreement would show only as a
       wrong row at a partition.
     - low
     - Not changed. They agree because all four are reset together and follow
       the same push and pop. A simulation assertion in the crossbar that the
       write pointer equals the read pointer inverted by "request nonzero and
       not full", and that the full flag implies a nonzero request, would
       report a disagreement where it starts.
     - equivalence run (every reachable state), unit bench ``crossbar``
       (planted faults of both pointers)
   * - DR-37
     - The grants drove the clock enables of the 76-bit head and tail
       registers, which failed core_clk at full size. The row entries must now
       be enabled by the push alone, and the grants move to the read pointer,
       which selects the head on its way to the partition register.
     - none
     - None needed. In the netlist of the crossbar alone the entry enables
       come from ``in_valid``, the hash bits, reset, the hold copy, the full
       flag and the write pointer. The grants reach six flip-flops per slot
       (read pointer, full flag and request), and the worst path now ends at
       a partition register's data input. The block costs 96 flip-flops and
       151 LUTs more.
     - enable cone check and out-of-context place and route (151.13 MHz
       before, 175.07 MHz after, default seed). The full images were not
       routed.

Shell regions, lock and boundary
================================

The changes made for timing closure of the full images were read against this
specification, the interface and floorplan documents and the release flow: the
SDRAM request slices in the SDRAM region and that region widened to x 116, the
chain end cells of the shell lock and the placement check, and the buffer LUT
in front of a core flip-flop fed by a shell LUT. Every area has a row, also
where the case worked through showed no fault. The runs named in the last
column are those of *Shell regions, lock and boundary: review runs*.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Case worked through
     - Severity
     - Fix
     - Test or run
   * - DR-38
     - The SDRAM region now takes x 116 to 119 in rows 0 to 83. RAM sites lie at
       x 116 and 118 and multiplier sites at x 118 and 119, and the core
       needs 140 RAMs and, in variant B, 80 multipliers.
     - none
     - None needed. The new rectangles leave out every RAM and multiplier
       row, which hold no LUT sites, so the region still holds 4 RAM sites
       (x 120) and no multiplier. 170 RAM sites and all 156 multipliers
       remain outside the regions, and the core may also use the 10 RAM sites
       that the shell leaves free inside them.
     - ``make floorplan``
   * - DR-39
     - The floorplan check requires 146 RAM sites outside the regions, a
       margin of about 10% over a core of 134 RAMs. The core has 140 RAMs,
       for which the same margin is 154.
     - low
     - Not changed, because 170 sites remain. The limit should be raised to
       154 with the figure it is derived from.
     - ``make floorplan``
   * - DR-40
     - Both drain slices of a port fall to the register region. In the golden
       image they sit side by side (port 0 at x 38 to 44, rows 17 to 20), so
       the second slice adds a tx_clk cycle and shortens no path, and the
       route from the slice to the transmit MAC (mean x 10.7) takes up to
       3.88 ns.
     - low
     - Not changed. A rule that puts ``u_drain_slice`` in the MAC region
       beside its transmit MAC, with ``u_drain_skid`` left at the edge that
       faces the core, needs a new golden image.
     - none. The golden core drives constants into the drain ports, so no
       golden run times the core side.
   * - DR-41
     - Every other shell cell of the golden image on seed 1 was compared
       with the region of its rule and its clock. The flip-flops that follow
       their LUT into another region, 9 flip-flops of the register bus
       boundary at x 45 and 46 outside every region (known since the regions
       were first applied), and the 23 sdram_clk reset cells of
       ``u_clock_reset`` in the register region are the only exceptions. The
       port reset copies go to the register region by the last rule and are
       placed at its edge beside the MACs.
     - none
     - None needed. The port reset copies reach their 410 and 341 endpoints
       within 3.54 ns (tx_clk) and 4.01 ns (core_clk), and the golden image
       meets both clocks. The sdram_clk resets are DR-48.
     - golden image, seed 1, comparison of rule and site
   * - DR-42
     - A chain end cell of the packer is named after the shell carry cell it
       joins. Two end cells could join one shell cell, a chain could differ
       between the golden image and a variant, or an end cell could join a
       core cell.
     - none
     - None needed for these netlists. Each golden image has 644 end cells on
       shell chains, each joined to one shell cell, and 8 on core chains that
       are rightly left out, with 1,288 distinct names. No bit of the
       boundary reaches a shell carry cell, so the core cannot change a shell
       chain, and the locked runs of A and B found every chain name.
     - golden images, seeds 1 and 2, placement check on seed 2 against seed 1
   * - DR-43
     - If two end cells carried one name in the golden image and in a
       variant, the routed check kept one of them and did not compare the
       other. Planted in copies of the golden images, with the hidden end cell
       moved by a column, the check passed.
     - low
     - The routed reading of the chain end cells now fails on a repeated name.
     - the same planted fault, which now fails
   * - DR-44
     - The lock binds an end cell only when its name is in the golden list.
       A variant with an end cell that the golden image lacks leaves it
       unbound without an error, and only the routed check reports it (as
       extra) after a full run.
     - low
     - Not changed, because the lock script is an input of every release
       run. It should count such a cell as a shell cell without a site.
     - placement check (extra cell)
   * - DR-45
     - The placement check compares every cell named after the shell and
       every chain end cell. It cannot pass with one of them moved, which the
       planted move shows, but the global clock buffers and the shared
       constant drivers are not compared, and the routing of the shell is not
       fixed.
     - low
     - None. Each run's timing is checked on its own by the release timing
       check.
     - ``check_shell_placement.py --plant`` on the golden images (1 moved),
       two swapped end cells (2 moved), a moved global buffer (not reported)
   * - DR-46
     - The floorplan document said that the locked runs use HeAP, and it
       named neither the chain end cells nor the buffer LUT, while the flow
       settings place every run on the static placer.
     - low
     - The floorplan document now describes the flow as set. The known issue
       of the shell placement lock in the status still names HeAP.
     - none
   * - DR-47
     - Neither the specification nor the interface asks for a register on
       each side of every net between shell and core. Each stream has a skid
       buffer on each side, so in A and B 171 bits run from flip-flop to
       flip-flops and 378 run from a flip-flop into the other side's skid
       logic (receive and drain streams, memory ports and their readies).
     - none
     - None needed. Such a path is one route across the boundary and one
       level of the receiver's logic, and the packer never pairs the two
       sides, because the logic follows the flip-flop. A new bit driven by
       logic, a carry, LUT RAM or RAM would be paired across the boundary and
       left unplaced as in DR-48, so ``make boundary`` (not part of CI) lists
       every bit against ``tests/cases/boundary_nets.txt`` and reports a
       planted LUT in each image.
     - ``make boundary``
   * - DR-48
     - ``mem_read_data_valid`` leaves the shell through the gate LUT, which
       takes ``core_sdram_reset`` from its register at X43/Y21. In A and B
       the path runs from there to the gate at X117/Y31, through the core's
       buffer LUT to ``read_data_valid_q``, in one sdram_clk cycle. The route
       to the nearby memory reset copy alone takes 4.50 ns of 8 ns, and the
       golden image cannot time the path. The three core resets taken at
       their source also leave the register region.
     - medium
     - Made: ``clock_reset`` exports the data input of the
       ``core_sdram_reset`` register, and one register cleared by
       ``memory_reset``, ``core_sdram_reset`` or that next value replaces
       ``read_return_valid`` and the gate. The valid leaves a flip-flop, equals
       the gated valid in every cycle and is low in the first cycle of a core
       reset, and the long path ends inside the shell. ``sdram_reset`` passes
       one more sdram_clk register before both registers take it, because it
       asserts without a clock and they could otherwise differ in that cycle.
       ``core_sdram_reset`` now follows ``sdram_reset`` by two edges. The
       core is unchanged, and since no shell LUT feeds ``read_data_valid_q``
       the pre-pack script gives it no buffer LUT.
     - read_tracker in every test of G, A and B; ``model/read_valid.sby`` on
       the shell RTL (PDR, and a structure check of the registers that take
       ``sdram_reset``), which fails with the next value left out of the
       clear and with the extra register bypassed; the ``clock_reset`` unit
       bench (the next value moves only on an sdram_clk edge);
       ``make boundary`` with the ``mem_read_data_valid`` line removed

Core region and held data inputs
================================

The changes made for core_clk in the locked runs were read against this
specification, the floorplan document and the release flow: the core kept out
of the MAC and SDRAM regions, the RAM and multiplier sites in the MAC region's
columns closed to all core RAMs but the drain frame buffers and the register
bank, each partition's eight RAMs bound in the RAM row of its crossbar group,
and held data registers of the drain classed by the other clock of their
input. The flow scripts are inputs of runs in progress, so their faults carry
a proposed fix only. The runs named in the last column are those of *Core
region of the locked runs and held data inputs: review runs*.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Case worked through
     - Severity
     - Fix
     - Test or run
   * - DR-49
     - The golden runs on seeds 2 to 4 use the same pre-place script as A and
       B. The stand-in core has no partition, so ``bind_partition_rams``
       raises before placement, and nextpnr stops with status 125 and writes
       no netlist. The release target needs these runs, and the golden image
       is left with its committed seed alone.
     - high
     - Fixed in commit 44f9049: no partition RAM is bound when the netlist
       has none. The stand-in core is still held to the core sites on seeds 2
       to 4, which the golden image on seed 1 is not.
     - pre-place run of ``flow/lock_shell.py`` on a one-register design with
       an empty shell list (status 125); golden seeds 2 to 4 of the release
       run of commit 44f9049 place and route (status 0)
   * - DR-50
     - ``make floorplan`` counts 170 RAM and 156 multiplier sites outside
       the regions against its limits of 146 and 110, and passes. The locked
       runs give the core 144 RAM sites (142 once the register block's two
       RAMs are bound) and 108 multiplier sites, because the MAC and SDRAM
       regions and the 30 RAM and 48 multiplier sites left of x 37 are
       closed to it. Only the ten drain and register bank RAMs may use those
       30 sites. The flow is below both limits while the check passes.
     - medium
     - Made: ``flow/count_sites.py`` also counts the core sites of the
       locked runs (144 RAM, 108 multiplier) and fails below 130 RAMs and 80
       multipliers, the core's own need without a margin. The partition RAM
       binding still fails a run whose RAM row has fewer than 32 free sites.
     - site run of the core region; the count with a limit of 145 RAMs fails
   * - DR-51
     - In A on seed 1 of the first locked series, 10,309 core cells sat in
       the two closed regions, 6,482 of them in the SDRAM region (4,573 of
       partition logic). With both regions closed, the 40,945 core LUT cells
       of A fill 81% of the 50,364 free LUT sites of the core region (71%
       of the device before), and those of B about 83% on its ninth-series
       netlist. The static legaliser has stalled on region constraints at
       full size before, and B with partition boxes failed in it.
     - medium
     - None in the scripts. The runs under way show whether the placer
       legalises. If it stalls or core_clk fails from congestion, the SDRAM
       region can be opened to the core again, which gives back 5,676 free
       LUT sites (fill 73%), since the first locked series failed on cache
       logic in the MAC region only.
     - site run of the core region, A on seed 1 of the first locked series
   * - DR-52
     - Both variants now take the four-row layout, with crossbar group 3 in
       RAM row 82, 24 rows from multiplier row 58. With the sites left of
       x 37 closed, row 58 holds 36 multipliers, fewer than the 40 of groups
       2 and 3 in B, so at least four products travel from row 34. The sixth
       full-size series named this distance as the likeliest cause of B's
       slow routing, and B has used the three-row layout since, which no
       longer fits (at most 36 free RAM sites a row against 40 and 48).
     - medium
     - Made in commit ba04639 (DR-64): every multiplier of B is bound in the
       multiplier row nearest its partition's RAMs, row 58 shared by groups 2
       and 3 and reaching the five sites left of x 37 that it needs. The
       product paths of partitions 8 to 15 are read on the routed B runs.
     - site run of the core region
   * - DR-53
     - With the core out of the MAC and SDRAM regions, every boundary bit
       whose shell cell lies inside them leaves the region before it reaches
       the core. In A, 176 receive bits leave MAC region cells up to 9
       columns from its edge, and 180 memory port bits start or end at SDRAM
       region cells up to 8 columns in.
     - low
     - None needed for the region. These paths are timed in A and B only,
       as before, because the golden image times them up to its stand-in core
       or not at all (DR-40). Since DR-48 the core side of the read data
       valid is a flip-flop fed by a shell flip-flop.
     - boundary nets of A on seed 1 by region
   * - DR-54
     - ``flow/lock_shell.py`` reads ``CORE_REGION``, ``LOCK_CLASSES`` and
       ``LOCK_METHOD`` from the environment, and the stamp of a locked run
       holds none of them. A run made with ``CORE_REGION=0`` and a later run
       without it share one stamp, and make keeps the older netlist. The
       files of the stamp are complete, since ``flow/core_floorplan.py``
       reads only ``flow/partitions.py`` and ``flow/regions.py``.
     - low
     - Made in commit 418706e: the three settings are in the stamp text of
       the locked runs (``lock:`` with their values, empty when unset).
     - the stamp rule of the Makefile read
   * - DR-55
     - A chain end cell that joins a shell chain but is missing from the
       golden list (DR-44) is now constrained to the core region while its
       chain is bound in a shell region. The cluster then has no legal
       site, and the run fails in placement instead of the routed check.
     - low
     - Made in commit 418706e as DR-44 proposed: such a cell counts as a
       shell cell without a site, and the run stops before placement with
       the cell's name.
     - pre-place run of A with one chain end taken out of the golden list
       (status 125, the cell named) and with the full list (all 36,418
       shell cells bound)
   * - DR-56
     - The core constraint takes every cell of the six types that has no
       ``BEL`` attribute and no shell name. A flip-flop could be split from
       the LUT on its data input, a chain could cross the region edge, a
       partition RAM could land on a shell site, or the pattern for the west
       sites could miss its RAMs.
     - none
     - None needed. In A it takes 39,587 LUT cells, 34,817 flip-flops, 868
       LUT RAM write cells, the 12 RAMs that are not bound, the 1,356 packer
       carry cells of core chains and the two shared constant drivers. The
       ten RAMs of the west pattern are the eight drain frame buffers and
       the two register bank copies, and the two spill staging RAMs stay in
       the core region. No core LUT feeds a shell flip-flop (DR-47), the one
       shell LUT that feeds a core flip-flop has the buffer LUT, and a whole
       core chain stays in one region. The partition windows take x 42 to
       114 in all four rows, on no shell site, and leave 14 RAM sites and the
       30 west sites for the other 12 RAMs. The bel names have the form of
       the shell list (``X40/Y22/EBR0``), and tile 0/0 holds none of the six
       site types.
     - site run of the core region, cells of A on seed 1
   * - DR-57
     - The floorplan document says that the core may use the free sites
       inside the regions, that the release flow binds no partition RAM and
       that no flow applies a four-row layout with the shell regions. The
       README says that the release flow needs the regions only for the
       golden image. The locked runs now do each of these.
     - low
     - Proposed: the placement flow, site and partition layout sections of
       the floorplan document and the README rows are brought to the flow
       once DR-49 to DR-52 are settled.
     - none
   * - DR-58
     - A held data input is classed when its cone holds the capture clock
       and one other, and the select is not told from the held value. A
       register loaded under a select from the held clock itself passes when
       any register of the capture clock is also in the cone (its own value,
       where synthesis folds the enable into the data input). On a copy of A
       the select of ``resend_started`` in port 0 was taken from the
       scheduler's ``handover_toggle`` (sdram_clk) and its own output put on
       the free LUT input. nextpnr would still list two launch clocks there,
       and the check passed with 0 problems. Before commit 61321ab every such
       input was reported.
     - medium
     - Made: each held data rule of the drain names the registers of the
       other clock that its input may take (``held_sources`` in the crossing
       rules: ``handover_length`` and ``handover_resend`` for the drain
       ports, ``release_lost`` and ``release_started`` for the scheduler), and
       any other register of that clock in the cone is reported. The planted
       fault ``select`` clocks the select of such an input from the held data's
       clock.
     - the edited copy of A on seed 1 (0 problems before); ``--plant select``
       on A of the first locked series (23 problems), and in
       ``make routed-checks`` on A and B
   * - DR-59
     - The planted fault moved the first register of the capture clock in
       the cone to a third clock. In every drain input that register is the
       select (``send_slot``), the only one of its clock there, so the input
       took two clocks and was reported because the capture clock was gone.
       With the test for a second foreign clock taken out of ``held_mix``,
       ``make routed-checks-a`` still passed.
     - low
     - The plant now moves one of two held value registers of the other
       clock, so the input keeps its own clock and takes three. With the test
       taken out, ``make routed-checks-a`` now fails. The report is not timed
       again by the plant and still lists two launch clocks, where nextpnr
       would list three.
     - ``make routed-checks-a`` on a copy of A on seed 1, with and without
       the test
   * - DR-60
     - Two foreign clocks, a select from a third clock, a foreign clock at a
       rule whose driver is ``register``, a cone cut at six cells, and a
       report that names the capture clock. nextpnr lists one entry of an
       input for each launch clock that reaches it, and names the net by the
       launch clock of its first entry, which can be any of them.
     - none
     - None needed. An input is classed only when the report lists exactly
       two entries and the cone holds the capture clock and exactly one
       other, and the cone finds only registers that nextpnr counts too, so
       a cut cone or a third clock gives a report, not a pass. A
       ``register`` rule is never classed this way. A wrong class also loses
       the strobe of its held data, which must come from the same clock. The
       clock that the report names is not compared with the cone.
     - A on seed 1: 94 inputs classed, the report naming the held clock in
       each (sdram_clk 92, tx_clk 2)

Drain port boxes and bound multipliers
======================================

The floorplan change that followed the third locked series was read against
this specification, the floorplan document and the release flow: each drain
port's frame buffers bound next to its transmit MAC and its logic held to a
box beside them, B's multipliers bound in the multiplier row nearest each
partition's RAMs, router2 for B, and flip-flops following their DI driver
into its region. No full-size run was made for the review. The runs named in
the last column are those of *Drain port boxes, bound multipliers and router2:
review runs*. The boxes were dropped afterwards in commit cf63461, because
they kept the static placer's strict legaliser from finishing, so DR-66, DR-68
and DR-69 no longer apply.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Case worked through
     - Severity
     - Fix
     - Test or run
   * - DR-61
     - B's release runs route with router2. Every router2 run on a full-size
       image in the full-size record stalled (17,198 to 46,583 wires still
       overused after 6 to 22 iterations, falling by about 1% an iteration
       or rising again), and none has run on the new floorplan. router2
       gives up only after 1,000 iterations, about a week at the second
       series' rate, and the release rule has no time limit, so one stalled B
       run holds ``make release`` without a result.
       ``scripts/route_progress.py`` cannot read its log.
     - high
     - Made in commit ba04639: B routes with router1 again, and every release
       run fails after 330 minutes (``RELEASE_TIME_LIMIT``, in the settings
       but not in the stamp, since it does not change a finished run).
       router2 was not tried again on the new floorplan.
     - router2 runs of the second, fifth and eighth full-size series
   * - DR-62
     - The eight frame buffer RAMs are written in sdram_clk from one set of
       scheduler registers, each address bit driving eight RAMs and each data
       bit four. The RAMs are now fixed at x 4 to 35 in rows 22 and 82, and
       their data come from ``mem_read_data`` at x 116 to 124. That is 112
       columns in three sdram_clk cycles, the last of which must reach rows
       22 and 82 at once. sdram_clk failed on every seed of the third
       series.
     - medium
     - Made in commit a58f787 in part: the buffers take only RAM sites left
       of x 37 outside the shell regions, rows 46 (ports 0 and 1) and 82
       (ports 2 and 3), as in the third locked series, where no buffer
       write path failed. The write registers are still shared by the
       eight RAMs.
     - pre-place runs of A and B, and the routed slack at the buffer RAM
       inputs on the first locked runs
   * - DR-63
     - The buffer sort takes rows from the MAC centroid at full weight and
       columns at half weight, port by port. Ports 0 and 1 get the four free
       RAM sites of row 22 inside ``shell_mac``, which the floorplan keeps
       closed to the core, and port 1 is left with x 4 and 6, 31 to 33
       columns from its box. Its read address and read data then cross the
       MAC region, while the 15 free sites of row 46 stay unused. The choice
       is the same on every seed and in A and B.
     - medium
     - Made in commit a58f787 (DR-62): no buffer is bound in the MAC region,
       and every port's buffers are at x 28 to 35, 1 to 9 columns from its
       box. The pairs are still chosen port by port.
     - pre-place runs of A and B
   * - DR-64
     - In row 58, partitions 8 to 11 are bound first and 12 to 15 take the
       runs that are left. Partitions 13 and 14 get multipliers up to 27 and 30 columns
       from their RAM centre (all five of partition 14 right of its RAMs),
       and partition 15 gets none. With one free core site left in row 58,
       at least four of its products come from row 34 or 10, 48 rows or more
       from its RAMs, and the route there and back falls in one core_clk
       cycle before the product registers. DR-52 asked for the product paths
       to be read before binding.
     - medium
     - Made in commit ba04639: groups 2 and 3 take one window of 40 sites of
       row 58 in order of RAM centre, x 31 to 119, each partition within 19
       columns of its RAM centre, and in rows 10 and 34 each partition takes
       the run of five nearest its own RAMs (within 10 columns). All 80
       multipliers of B are bound.
     - pre-place run of B (75 of 80 bound) and the window worked on the
       site list of row 58
   * - DR-65
     - router2 has fewer timing heuristics than router1, according to the
       pull request that brought it into nextpnr, and its timing-driven
       rip-up is off unless ``router/tmg_ripup`` is set. Neither router
       repairs hold. B under router2 cannot be compared with A under router1,
       and a failing B figure cannot be put on either the placement or the
       router. In the router2 source that was read, the quadrant pass starts
       four threads whatever ``--threads`` says.
     - low
     - None needed while B routes with router1 (DR-61).
     - none
   * - DR-66
     - 24 carry chains of A (24 of B), six in each drain port, have their
       named cells in the port's box and the four carry cells that the packer
       adds at their ends in the core region. The legaliser tests every cell
       of a cluster against its own region and each box lies within the core
       region, so the chain is still placed in the box. DR-56 no longer
       holds, since a core chain can now span two regions.
     - low
     - Open. The chains are placed in the boxes, which lie within the core
       region.
     - pre-place runs of A and B
   * - DR-67
     - The floorplan document still describes ``DRAIN_OPEN``, says that the
       multipliers of B are not bound and that the free sites of the MAC
       region are closed to the core, and mentions neither the boxes nor the
       router of each image. The README still names ``DRAIN_OPEN`` in its
       stamp note and says that the drain ports may take MAC region sites.
       No RTL, flow, script, test or mutation file refers to ``DRAIN_OPEN``.
     - low
     - Made: the floorplan document describes the boxes, the buffer sites and
       the multiplier binding, and the README no longer names
       ``DRAIN_OPEN``.
     - ``git grep DRAIN_OPEN``
   * - DR-68
     - Boxes of ports 0 and 1 overlap in rows 15 to 23 and those of ports 2
       and 3 in rows 74 to 84, and the shell holds 435, 270, 0 and 21 of the
       LUT sites of boxes 0 to 3 in ``shell_registers``. The boxes keep 1,965
       to 2,400 free LUT sites each, and the two overlapping pairs 2,893 and
       3,019 for about 630 LUT cells, so no box is short of sites for its
       port. The printed box size counts every bel, shell sites included.
     - none
     - None needed. The printed size could give the free LUT and flip-flop
       sites instead.
     - pre-place runs of A and B
   * - DR-69
     - The rule that moves a flip-flop fed on DI into its LUT's region now
       applies to the core. It moved 86 flip-flops in A and in B, every one
       an ``out_data`` register of the core's drain slices, from the core
       region into the box of its port. None left a box and none was
       released.
     - none
     - None needed.
     - pre-place runs of A and B
   * - DR-70
     - The stamp of every release run now holds its router, and that of
       every locked run its closed regions, ``DRAIN_BOX`` and
       ``MULTIPLIER_BIND``, which are all the settings that the commit adds.
       The box and row constants sit in a stamped file. The golden stamp
       changed too, so its image and the shell list are built again first.
     - none
     - None needed for the new settings. ``CORE_REGION``, ``LOCK_CLASSES``
       and ``LOCK_METHOD`` followed in commit 418706e (DR-54).
     - the stamp rule of the Makefile read

Registered read data valid
==========================

The register that replaced the read data gate (DR-48) was read against this
specification and the clock and reset document before it was merged: the
valid at the core's port in the first cycle of each kind of core reset, beats
across a reset, every user of ``sdram_reset`` and ``core_sdram_reset``, the
release order, the proof and the unit bench. No place and route run was made
for the review. The function of the change holds, and the findings are in
its checks and its documents.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Case worked through
     - Severity
     - Fix
     - Test or run
   * - DR-71
     - The structure check of the read data valid proof counted the
       registers that take ``sdram_reset`` through logic but did not require
       them to sample it on a clock edge. With ``sdram_reset_q`` set by
       ``sdram_reset`` without a clock, ``core_sdram_reset_next`` changes
       between edges again, which is the case the extra register exists to
       prevent, and the proof, BMC and the count all still passed. Only the
       ``clock_reset`` unit bench failed, on its one power-on assertion.
     - low
     - Made. The script also requires both registers to be plain
       flip-flops, and that fault is fault 3 of the proof's planted faults.
     - ``make -C model read_valid_faults`` (fault 3 caught)
   * - DR-72
     - The clock and reset document gave the lead of the lockstep reset over
       ``memory_reset`` as two cycles in both directions. On assertion
       ``u_controller_reset_copy`` and ``sdram_reset_q`` each sample the
       asynchronous edge, so the lead is one to three cycles. Any lead of one
       cycle or more is harmless, because the lockstep clears its outputs and
       its read count by its own reset.
     - low
     - Made. The document gives both leads.
     - none (read)
   * - DR-73
     - The run record of the change gave the shell's LUT count after it as
       before it (12,191). A synthesis of the change gives 12,229 LUT4, and
       the one register remaps LUTs across the whole shell, so almost every
       name in the golden shell list changes.
     - low
     - Made in the run record.
     - synthesis of the shell before and after the change
   * - DR-74
     - The fix of DR-53 and the README still described the buffer LUT of
       ``read_data_valid_q`` and a longer DR-48 path.
     - low
     - Made.
     - none (read)

Golden floorplan of the MAC ports
=================================

The binding of each MAC port's six block RAMs in RAM rows 22 and 70 and the
split of ``shell_mac`` at RAM row 46 were read against the floorplan document,
the pin and bank plan and the golden runs of its run record before merging.
The branch was synthesized from a clean clone, which gave the netlists of
those runs exactly, ``make floorplan`` was run on it and on altered copies of
``flow/regions.py``, A and B were run through ``flow/lock_shell.py`` on the
new shell list and stopped before placement, the golden image was routed on
seed 1 with two threads, and ``scripts/port_span.py`` and
``scripts/check_timing.py`` were run on the stored routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Case worked through
     - Severity
     - Fix
     - Test or run
   * - DR-75
     - ``port_span.py --max-span 32`` passed on a seed-2 run that failed
       tx_clk at 114.80 MHz through port 0's ARP crossing, because the span
       of the middle 90% of a unit ignores a small far group, the crossing
       was not among the units, and the far-cell counts it printed had no
       limit. A renamed unit gave no group and passed. The run record said
       the limit separated failing runs from held ones.
     - medium
     - Made in part. The script covers the ARP crossing and fails on a port
       or unit without cells, and the record calls it a reading aid. The
       far-cell counts still have no limit, and no flow target runs it.
     - ``port_span.py`` on a renamed unit (fails)
   * - DR-76
     - The half of a port was derived from its RAM row, so the floorplan
       check passed with the RAM rows of ports 1 and 2 swapped and with a
       north half of rows 0 to 25, which holds none of the PHY pins of
       ports 0 and 1 and fewer LUT sites than their cells. Nothing checked
       that the halves cover the MAC region without overlap.
     - medium
     - Made. Each port's half is named in ``flow/regions.py``, and
       ``make floorplan`` fails when the port's RAM row or PHY pin rows (from
       the constraint file and the Trellis package table) lie outside it or
       when a MAC region site lies in no half or in both.
       ``flow/floorplan.py`` fails when a region or half holds more cells of
       a type than it has sites (the halves and the whole MAC region
       together too) and when a MAC port cell is left in the whole MAC
       region, and prints the fill of each.
     - ``make floorplan`` on swapped RAM rows, a north half of rows 0 to 25
       and overlapping halves (each fails); ``flow/floorplan.py`` with a
       north half of rows 18 to 24 (6,666 LUTs for 1,680 sites, fails). The
       stray port cell case was not planted.
   * - DR-77
     - A and B had never been placed on a golden shell of this flow, and
       every locked figure of A and B was taken on the shell it replaces.
       Stopped before placement, A and B lock 36,457 of 36,639 shell cells
       (182 constant LUTs not needed) and bind the partition RAMs, the drain
       frame buffers and B's multipliers without error.
     - medium
     - Open. A on seeds 1 to 4 and B on seed 1 were placed on the new shell
       with less wire than on the previous one, and none had finished
       routing when the runs were stopped. The README timing row is marked
       as taken on the previous shell.
     - tenth locked series (unfinished)
   * - DR-78
     - On the new shell the register block's RAMs sit at x 40 and 42 of row
       46, so crossbar group 1 of A spans x 37 to 114 with partition 4's
       RAMs on both sides of them, and the transmit MACs that choose the
       drain buffer rows moved. The floorplan document's partition window
       and drain buffer tables describe the earlier shell. Port 2's mean
       transmit row is one row past the tie between rows 46 and 82 in
       ``bind_drain_buffers``.
     - low
     - Made in the floorplan document from the locked runs of the new
       shell (partition windows of A and B, transmit MAC centres, buffer
       sites). The buffer row is still chosen by the mean transmit row,
       not by the port's half.
     - none
   * - DR-79
     - The documents said the port RAMs go to the RAM row nearest the PHY
       pins, but row 46 is nearest for every port. Rows 22 and 70 are the
       nearest inside the MAC region. Port 0's receive logic holds the
       smallest receive margin of the flow (phy0_rxc 127.42 MHz, seed 2).
     - low
     - Made in the floorplan document, the comment of ``flow/regions.py``
       and the run record. The phy0_rxc margin is listed in the README.
     - none (read)
   * - DR-80
     - The run record said the halves hold every port cell. The
       ``rx_reset_request`` flip-flops of ports 2 and 3 follow a register
       region LUT north of row 46 in every half run, and the ARP crossings
       are bounded by their halves without being held together.
     - low
     - Made in the run record. Why the legaliser moves the crossing
       flip-flops is not known.
     - port span of the half runs
   * - DR-81
     - Eight half runs were made from a working tree with uncommitted
       changes, the record gave wrong rows for the SDRAM write buffer RAMs,
       and no script checks the 131.25 MHz sdram_clk margin of the golden
       image.
     - low
     - Made in the record, where seeds 1 and 2 routed again from the
       committed flow with two threads give the same figures and, on seed 1,
       the same shell sites. ``make release`` now runs
       ``scripts/check_timing.py --minimum golden:sdram_clk=131.41``, the
       higher of 125 MHz x 1.05 = 131.25 MHz and the 131.41 MHz stated for
       the margin, and checks that a planted 1,000 MHz bar is reported.
     - golden seeds 1 and 2 of the tenth locked series, and
       ``check_timing.py`` with a 999 MHz bar on golden seeds 1 and 2 of the
       eleventh (fails)

Spill staging binding and registered block address
===================================================

The binding of the two spill staging RAMs in RAM row 22 (``bind_staging``)
and the registered block write address of the spill stage were read before
release runs used them, against the floorplan document, the spill and reset
sections of the specification, ``flow/lock_shell.py``, the closed regions and
blockers, the spill stage, rings, memory write slice and SDRAM lockstep RTL,
and the placement logs of the locked runs that bind the RAMs. The spill_drain
unit bench was run on the RTL and on four planted copies. No placement or
routing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-82
     - A renamed staging memory in A or B went back to the placer with only a
       printed line, the number of RAMs was not checked, and the two sites
       were the two easternmost free sites east of the MAC region, which
       need not be adjacent or next to the SDRAM region if the shell or the
       partition windows move.
     - medium
     - The binding now requires exactly two unbound staging RAMs in every
       image with partitions, and binds them to the easternmost run of two
       adjacent free sites of row 22 east of the partition windows (x 111),
       failing otherwise. ``make floorplan`` does not yet check that row 22
       keeps two such sites.
     - lock run alone on A (116/22 and 118/22), and with the pattern renamed
       and with 118/22 taken (both stop)
   * - DR-83
     - At 116/22 and 118/22 the RAMs sit 40 to 70 columns east of the writer
       state, rings and scheduler. The read enable and output reset come
       from the writer and the write slice's ready, so that route may cross
       the core and back within one cycle, and only the route from the RAM
       output (4.26 ns clock to output) is sure to get shorter. Sites 116/46
       and 118/46 lie nearer the middle of the write path.
     - medium
     - Read on the thirteenth series. No failing path ends at the staging
       RAMs, but the rings and the scheduler's scan pipeline followed them
       east while the scheduler's tables stayed west, and sdram_clk failed on
       that split in seven of nine runs. The run offset lookup now takes a
       kept copy of the candidate partition (commit f0180bc), not yet placed
       at full size.
     - thirteenth locked series
   * - DR-84
     - ``taken`` holds only the shell sites, and the partition, multiplier and
       buffer bindings do not add theirs, so the staging binding is safe only
       because it runs last and reads every bound cell itself.
     - low
     - The staging binding adds its sites to ``taken`` and fails on a staging
       RAM that is already bound. The other bindings are unchanged.
     - lock run alone on A
   * - DR-85
     - The floorplan document did not mention the staging binding, and
       DR-56 counts 12 RAMs left to the placer, now 10.
     - low
     - Made in the floorplan document (partition layouts and the table of
       core sites). DR-56 is left as read at the time.
     - none (read)
   * - DR-86
     - The assertion on the registered address compares it with the
       expression that feeds it, so a wrong ring slot passes it, and ``!=``
       lets an unknown address pass in a four-state simulator.
     - low
     - The assertion uses ``!==``. A wrong ring slot is caught by the bench's
       scoreboard (a planted copy with the assertion removed reported 25,371
       errors). The bench does not compare the first beat's address with its
       own count of blocks per partition.
     - spill_drain bench, planted copies
   * - DR-87
     - No unit bench reaches ``ring_full``. The rings hold 32,768 blocks and
       the bench peaks at 75, so the writer's ring-full stall runs only with a
       planted ten-block ring (22,727 full checks, no error).
     - low
     - Open. A ring capacity parameter of the bench is needed.
     - spill_drain bench with a planted ring size

Crossbar open flags
===================

The open flags that replaced the crossbar's hold copies were read before the
merge against the specification's crossbar, flush and reset sections, the
flush control, the parsers and their output slices, the flush barrier
assertions of the core, the equivalence proof and the unit bench. The proofs
against commits b1e038c and c6223f3 were run again at eight partitions with
their three planted faults, the two crossbar benches and the 12 crossbar
faults were run, four planted RTL copies were tried on the benches, and a
separate lockstep simulation compared the crossbars of commit c6223f3 and of
the change at 16 partitions. No placement was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-88
     - The flag's input comes from the group's arbiters (grant to pop, five
       LUT levels) and from the port's valid and hash through the push, and
       its output goes to the port's ready select and to the push enables of
       the slot's entries. It cannot sit near both, so the worst core_clk
       path may move to the flag input, as the first form of the flag did
       out of context (159.36 MHz). Group 3's slots are about 74 rows from
       port 0's output slice.
     - medium
     - On four seeds of A with the change core_clk is met (97.68 to 109.91
       MHz) and no worst path runs through the flags. Four seeds of A
       without it met core_clk as well, so the flags' share is not known.
     - thirteenth locked series
   * - DR-89
     - A flag set to 1 during reset whatever hold is would be wrong only in
       the first cycle after a reset whose last cycle had hold high. Both
       unit benches miss it, because their random hold is off during reset.
       In the product hold and the crossbar reset come from copies of one
       core reset of at least 16 cycles.
     - low
     - The equivalence proof holds this fault among its planted ones and
       finds it at step 1. A planted fault without the reset term is added to
       the unit faults (``crossbar_open_without_reset``, caught). The bench
       now draws hold at random in every reset cycle, must see it rise and
       fall in the last one, and fails on a flag set in reset with the
       crossbar's own assertion removed (``crossbar_open_in_reset``).
     - ``model/crossbar_equivalence/run.sh``, ``tests/unit/plant_faults.sh``
   * - DR-90
     - The open flag assertion used ``!=``, so an unknown flag passes in a
       four-state simulator.
     - low
     - It uses ``!==``.
     - unit benches ``crossbar`` and ``crossbar_random_start``
   * - DR-91
     - The proofs run at eight partitions, where ``hash[3]`` is tied and
       groups 2 and 3 of the ready select are never chosen. The flag equals
       the previous hold and the slot's full flag in each slot whatever the
       number of groups, so the claim carries by that argument, not by proof.
     - low
     - Open. A 2,000,000-cycle lockstep simulation at 16 partitions on two
       seeds gave no mismatch, and the miter at 16 partitions was stopped
       undecided after 15 minutes.
     - lockstep simulation (outside the repository)
   * - DR-92
     - The specification, the verification document, the flush control and
       parser comments, the README and DR-33 and DR-37 described the
       crossbar's hold copies, which are gone.
     - low
     - Made in the specification, the verification document, the comments
       and the README. DR-33 and DR-37 are left as read at the time, and
       their hold copy is now the open flag.
     - none (read)

Early run offset read
=====================

The run offset register of commit 3073d39 was read against the
specification's drain, drain frame and flush sections, the whole drain
scheduler and the spill_drain unit bench. The offset table and its valid flags
change in three ways only: a header write of a new job (HEADER1 with
``job_new``), the clear at ``marking_done`` and the scheduler reset.
``stream_reset`` only holds back block read requests, resend and marker jobs
write nothing, and a header write cannot come with the end of marking, which
needs IDLE. A one-step SAT check in Yosys, from any state and with free inputs,
proves that the register equals the table read of the candidate after every
clock edge, reset cycles and the first cycle after reset included, and fails on
both planted faults of the commit. The assertion uses ``!==`` and is off only
in reset. On seeds 1 to 20 the bench reaches the forward 6 to 19 times a run,
each time with a new value, and the end of marking 11 times a run, 6 to 8 of
them with a non-zero table value. The bench, a counting copy of the scheduler,
eight planted copies of the register logic (seven also with the assertion
removed) and the out-of-context flow on VARIANT 1 seeds 1 and 2 of the commit
and of its parent were run. Nothing was placed at full size, and the four-state run,
``make test``, drain-depth and lint were not run. The unit bench runs in
Verilator, which has no unknown values, and the four-state run sends no drain
frame, so no simulation has tested the ``!==``.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-93
     - The register ends the lookup, not the long route. Out of context on
       VARIANT 1 seed 1 the worst sdram_clk path (5.38 ns, 3.91 ns of it
       routing) runs from ``counted_partition`` through four LUT levels of
       the ``run_offset_valid`` select, which the netlist builds from
       flip-flops without wide multiplexers, then the valid gate and the
       forward select into ``candidate_offset``. At full size the route of
       about 5 ns from the scan pipeline to the table comes ahead of the same
       six levels, so sdram_clk can still fail on it.
     - medium
     - Open. Look the valid flag up a cycle earlier, from
       ``scanned_partition`` as the finished flag is, with a header write of
       that partition forwarded and the end of marking clearing it, so that
       only the LUT RAM read and one LUT follow the route. Only a placement
       of A at full size can show the gain.
     - ``scripts/ooc_spill_drain.sh``, VARIANT 1 seeds 1 and 2: sdram_clk
       185.80 and 174.34 MHz on 3073d39, 167.67 and 195.20 MHz on 09826a2;
       A at full size on a2f3a0e (release flow, fourteenth locked series):
       seed 1 fails sdram_clk at 117.29 MHz on this route through the
       forward of DR-94, seeds 2 to 4 meet it (128.19 to 130.53 MHz); on
       4bd2cb0 (fifteenth locked series) seed 1 fails it at 114.76 MHz on
       the same route, seed 3 at 121.82 MHz, and seeds 2 and 4 meet it
       (126.52 and 128.40 MHz)
   * - DR-94
     - The forward and the marking clear are never used. A header write comes
       in the last cycle of a job and the next job starts in the second IDLE
       cycle at the earliest, and in the cycle after ``marking_done`` the
       candidate is not valid. A wrong value in the cycle after either event
       reaches no frame and no job offset. On seeds 1 to 20 no job started in
       such a cycle. With the assertion removed, the planted copies
       ``drain_offset_write_not_forwarded``,
       ``drain_offset_kept_after_marking``,
       ``drain_offset_forward_wrong_partition`` and
       ``drain_offset_forward_old_value`` pass the bench. The forward adds
       the last LUT level of the path in DR-93.
     - low
     - Open. Drop the forward and the clear and compare the register with
       the table only when a new job starts. The SAT check proves that form
       at every job start. Four planted copies are added to the unit faults
       and caught: a forward tested against the candidate partition, a
       forward of the old offset, a table read without its valid flag and a
       read from the candidate partition. The last two are also caught with
       the assertion removed.
     - SAT check (outside the repository), counting copy on seeds 1 to 20,
       ``tests/unit/plant_faults.sh`` (6 of 6 offset faults caught)
   * - DR-95
     - A planted copy that forwards on every HEADER1, resends and markers
       included, is caught on seed 1 by one resend of the cable pull case and
       passes on seeds 4, 15 and 18. A resend or marker header meets the
       counted partition with another table value 0 to 4 times a run.
     - low
     - Open. Left out of the unit faults, because the catch depends on the
       seed. The forward it breaks is never used (DR-94).
     - planted copy on seeds 1 to 5, 15 and 18
   * - DR-96
     - The register's reset matters only after a reset of one cycle. In the
       first reset cycle the register is loaded from the table, and from the
       second on it reads cleared flags. A planted copy without the reset
       passes the bench, whose assertion is off in reset. The SAT check finds
       it after one reset cycle and not after two.
     - low
     - None. A core reset lasts at least 16 cycles. The planted copy is not
       added to the unit faults.
     - ``tests/unit/plant_faults.sh`` with the planted copy (missed), SAT
       check (outside the repository)
   * - DR-97
     - The bench's core reset in mid-traffic falls inside a job on seeds 11,
       15, 16 and 18 of 1 to 20 and never on seed 1, and no seed resets a job
       in HEADER1, where the table entry is written in reset while the valid
       flags clear. That case rests on reading and the SAT check.
     - low
     - Open. The bench can time a core reset to the header of a job.
     - counting copy on seeds 1 to 20

Receive frame FIFO join
=======================

The join handshake of ``rx_frame_fifo`` was read for every value that the
write side takes from both the join request and the Gray read pointers, which
cross through separate synchronizers. The common ``async_fifo`` was read for
the same pattern. Its write side uses the read pointer only for
``write_ready`` before it sees the read side's request, and whatever it
accepts there is discarded by the joint reset in either order. The top-level
join tests, the ``rx_frame_fifo`` unit bench with its synchronizer model, the
top-level suites of both variants and the golden image and the fifteenth
locked series of the release flow were run on the change. The MAC port was
not placed and routed out of context again.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-98
     - A core reset raised the join request and cleared the read side's Gray
       pointers in one core_clk edge, and the write side computed its fills
       in every cycle. With the pointers one rx_clk cycle late the fill was
       0 less the words read (``RX_FIFO_PEAK`` 14,912), with the request
       late it was the words written since the last join, and a lone PAUSE
       with quanta 0 could leave a port. The jump of the Gray pointer also
       changed many bits at once.
     - high
     - The read side clears its Gray pointers once it sees the acknowledge,
       and the write side holds its fills at 0 and ``write_usable`` low
       until three cycles after the join.
     - test_rx_join_request_late, test_rx_join_pointers_late,
       test_rx_join_bits_apart, unit bench ``rx_frame_fifo``
   * - DR-99
     - A read reset that ends while the read side still sees the
       acknowledge of the join just finished makes it join again on that
       acknowledge. The write side sees only a short request and never
       acknowledges, so the FIFO stays closed until the next reset. This
       needs a read reset of under about seven core_clk cycles, and the card
       gives at least 30 (core reset) or over 100 (receive reset).
     - low
     - Open. The top-level testbench fails any frame FIFO read reset under
       16 core_clk cycles.
     - unit bench ``rx_frame_fifo_short_resets`` (known miss)
