=================================
sabalan-preagg clocks and resets
=================================

One PLL in the shell makes the three internal clocks from the 25 MHz board
oscillator, and each PHY supplies the receive clock of its own port. The reset
sequencer runs in ref_clk, the only clock that depends neither on the PLL nor on
a PHY. It gives each clock domain a reset and drives a core reset group that
spans core_clk, sdram_clk and tx_clk. PLL and sequencer are both in
``clock_reset``. The crossings between the domains, the VCO frequency and the
effect of each ``SOFT_RESET`` bit are given in the *sabalan-preagg
specification*, sections "Clocks" and "Resets".

Clocks
======

=========  ====================================  ================================  ========================================================================
Clock      Source                                Constraint                        Drives
=========  ====================================  ================================  ========================================================================
ref_clk    ball B3 (ULC_GPLL1T_IN)               ``FREQUENCY PORT`` 25 MHz         PLL reference, reset sequencer, ref_clk side of the soft reset
                                                                                   handshake, PHY reset counter
rx_clk[p]  ``phyP_rxc`` on PCLKT7_0, PCLKT7_1,   ``FREQUENCY PORT`` 125.0125 MHz   IDDRX1F cells of port p, receive MAC, write side of the frame FIFO,
           PCLKT6_0 and PCLKT6_1                                                   request store, receive configuration copy, watchdog heartbeat counter
tx_clk     EHXPLLL CLKOP, also the PLL feedback  ``FREQUENCY NET`` 125 MHz         ODDRX1F cells of the RGMII outputs, transmit MACs and their reply
                                                                                   stores, drain ports and the read side of the drain frame buffers, drain
                                                                                   frame counters
sdram_clk  EHXPLLL CLKOS                         ``FREQUENCY NET`` 125 MHz         SDRAM lockstep and both controllers with their I/O registers, ODDRX1F of
                                                                                   each SDRAM clock pin, memory port skid buffers, spill staging, rings,
                                                                                   drain scheduler, write side of the drain frame buffers
core_clk   EHXPLLL CLKOS2                        ``FREQUENCY NET`` 93.75 MHz       register block, port registers, counter banks and watchdogs, read side
                                                                                   of the frame FIFOs, core_clk side of the soft reset handshake, parsers,
                                                                                   crossbar, partition buffers, caches, eviction arbiter, key restore,
                                                                                   flush control, core registers
=========  ====================================  ================================  ========================================================================

Each receive clock enters on its PCLKT ball and drives a global network
directly (``rgmii_receive``). The constraint column is that of the constraint
file, and ``make constraints`` fails when it differs from the clock plan in
``flow/clocks.csv`` or the plan differs from the targets of the specification.
The receive clocks are timed at 125.0125 MHz, the top of their ±100 ppm. When ``make pnr`` routes a placed netlist, the receive
clock constraints have stayed on the pad nets, so ``flow/clock_constraints.py``
puts them on the global nets again before routing.

======  =========  =======  ============
Output  Net        Divider  CPHASE
======  =========  =======  ============
CLKOP   tx_clk     6        5
CLKOS   sdram_clk  6        5
CLKOS2  core_clk   8        7
CLKOS3  none       off
======  =========  =======  ============

The reference divider is 1 and the feedback divider 5, with feedback from
CLKOP. The reset and standby inputs of the PLL are tied low, and only its lock
output reaches the sequencer.

Two kinds of pin carry a clock to the board without a clock net of their own.

==============  ====================================================  =====================================================================
Pin             Formed by                                             Phase at the pin
==============  ====================================================  =====================================================================
``phyP_txc``    ODDRX1F in ``rgmii_transmit``, D0 = 1 and D1 = 0      rising edge with the data, and the PHY adds the quarter-period delay
``sdramC_clk``  ODDRX1F in ``sdram_controller``, D0 = 0 and D1 = 1    sdram_clk inverted, so its rising edge trails the outputs by 4.0 ns
==============  ====================================================  =====================================================================

Resets
======

The sequencer takes three sources:

* the ``reset_n`` pin, which passes a ``reset_sync`` in ref_clk and becomes
  ``pin_reset``,
* the PLL lock output, which passes two flip-flops in ref_clk,
* the ``SOFT_RESET`` bits, which the register block sends as a one-cycle pulse
  in core_clk after the last op of the request that wrote them.

``system_reset`` is asserted while ``pin_reset`` is asserted or the lock is low,
and it is released 256 ref_clk cycles (10.24 µs) after both have cleared. It is
the source of every domain reset and holds the core reset group asserted.

A ``reset_sync`` asserts at once without a clock and releases on the second
edge of its clock. A ``reset_sync_full`` passes its input through two
flip-flops in both directions. A ``reset_copy`` is one register that a unit
takes as its own reset, one cycle behind the source (see the specification,
"Resets").

====================  =========  ======================================  ====================================  ======================================================================
Reset                 Clock      Asserted by                             Synchronized by                       Clears
====================  =========  ======================================  ====================================  ======================================================================
``pin_reset``         ref_clk    ``reset_n`` low                         ``reset_sync``                        lock synchronizer, PHY reset counter, and it asserts ``system_reset``
``register_reset``    core_clk   ``system_reset``                        register in ref_clk, ``reset_sync``   shell registers and register block, core_clk side of the soft reset
                                                                                                               handshake, ``EPOCH`` (to 0), port configuration copies and counter
                                                                                                               banks (one ``reset_copy`` per port), watchdogs, LEDs and ``programn``,
                                                                                                               and it asserts ``core_reset``
``tx_reset``          tx_clk     ``system_reset``, ``SOFT_RESET`` bit 4  register in ref_clk, ``reset_sync``   transmit MACs with their reply stores (one ``reset_copy`` per port),
                                                                                                               transmit configuration copies, reply FIFOs, and it asserts
                                                                                                               ``core_tx_reset``
``sdram_reset``       sdram_clk  ``system_reset``, ``SOFT_RESET`` bit 5  register in ref_clk, ``reset_sync``   SDRAM lockstep and controllers with their calibration (through
                                                                                                               ``u_controller_reset_copy``), and it asserts ``core_sdram_reset``
``rx_reset[p]``       rx_clk[p]  ``system_reset``, ``SOFT_RESET`` bit p  register in ref_clk, ``reset_sync``   receive MAC, write side of the frame FIFO, request store and request
                                                                         in ``mac_port``                       FIFO, ARP and PAUSE crossings, receive configuration copy, receive
                                                                                                               FIFO peak in rx_clk
``core_reset``        core_clk   group request, ``register_reset``       ``reset_sync_full``, then a register  every core unit in core_clk, each through a ``reset_copy`` except the
                                                                         that adds the domain reset            spill FIFO, read side of the frame FIFOs, receive skid buffers, shell
                                                                                                               registers of the core register port
``core_sdram_reset``  sdram_clk  group request, ``sdram_reset``          as ``core_reset``, with one more      spill staging, rings, drain scheduler, memory port skid buffers
                                                                         register for ``sdram_reset``          (through ``u_memory_reset_copy``), requests queued in the lockstep,
                                                                                                               read data valid
``core_tx_reset``     tx_clk     group request, ``tx_reset``             as ``core_reset``                     drain ports, drain skid buffers, ``port_up_tx``, and it ends a drain
                                                                                                               frame on the wire with a bad FCS
====================  =========  ======================================  ====================================  ======================================================================

``sdram_reset`` passes one register in sdram_clk before it reaches the
``core_sdram_reset`` register, because the read data valid register of the
shell takes the input of that register as well. Both must see the same value in
the cycle in which ``sdram_reset`` asserts without a clock, or a read data beat
could be offered in the first cycle of the core reset. ``core_sdram_reset``
therefore asserts on the second sdram_clk edge after ``sdram_reset`` asserts,
and releases on the second edge after it releases, unless the group request
holds it. ``u_controller_reset_copy`` follows ``sdram_reset`` on the first
edge, so the reset of the lockstep and its controllers leads ``memory_reset``
by two cycles on release. On assertion the lead is one to three cycles,
because ``u_controller_reset_copy`` and ``sdram_reset_q`` each sample the
asynchronous edge and can resolve it in different cycles. Any lead of one
cycle or more is enough, because the lockstep clears its outputs and its read
count by its own reset.

The read side of a port's frame FIFO also follows ``rx_reset[p]``, taken from
the ref_clk register through a ``reset_sync_full`` in core_clk, so it clears
even while rx_clk[p] is stopped. The register block takes ``rx_reset[p]`` and
``tx_reset`` through two flip-flops in core_clk. It drops a request that a
receive reset cuts short, and it sends a reply that a transmit reset cuts short
again from its start.

A PHY in reset need not drive RXC, so rx_clk[p] can be stopped from
configuration until long after ``rx_reset[p]`` has fallen in ref_clk.
``rx_reset[p]`` therefore clears without a clock every rx_clk[p] register that
another clock reads. These are the requests of the ARP, PAUSE and FIFO peak
handshakes, the acknowledge of the configuration handshake, the event register
ahead of the toggles, the XOFF level, the enabled status, the FIFO peak, and the
join flags and descriptor Gray count of the frame FIFO. When the clock returns,
the reset is seen on only two edges, so the read pointers seen by the write side
of the frame FIFO, the fills taken from them and the cut-frame stages of the MAC
are cleared by it too.

``phy_reset_n`` is low while ``pin_reset`` is asserted and for 250,000 ref_clk
cycles (10 ms) after it clears. Loss of PLL lock and ``SOFT_RESET`` leave it
alone.

Soft reset handshake
--------------------

The core_clk side keeps the requested bits until ref_clk has answered. Bits
written while a request is in flight are collected and sent together with the
next one, so close requests merge rather than cancel. In ref_clk each of bits 0
to 5 holds its domain reset for 32 cycles (1.28 µs), and every request asserts
the core reset group.

The group sequencer in ref_clk has three states. In the assert state it holds
the group request high until each of the three clocks reports that it has held
its core reset for 16 of its own cycles, no domain reset is still being held
and no new request has arrived. Each count is held at 0 while its core reset is
low and while its clock's copy of ``system_reset`` is asserted. The second
condition is needed because the core resets are asserted from configuration and
never fall before the first release, so the count would otherwise start from
its configuration value. The copy is ``register_reset`` in core_clk and a
``reset_sync`` of the ``register_reset`` source in sdram_clk and tx_clk. In the
release state the sequencer waits until the three reports have fallen, that is
until every clock has left the core reset. A request that arrives in the
release or idle state is kept and starts a new group reset from the idle state.
A request that arrives in the assert state joins the running reset.

The register block sees ``core_busy`` from the ``SOFT_RESET`` pulse until the
last requested group reset has been released, without a gap between two
resets, and it answers core register ops with status 2 meanwhile. ``EPOCH``
counts the rising edges of ``core_reset``.

Release order
-------------

After power-on, a pin reset or a loss of PLL lock, the resets leave in this
order:

1. ``pin_reset`` releases on the second ref_clk edge after ``reset_n`` rises.
2. ``system_reset`` releases 256 ref_clk cycles after ``pin_reset`` has cleared
   and the lock has been seen high.
3. On the next ref_clk edge the registered sources of ``register_reset``,
   ``tx_reset``, ``sdram_reset`` and ``rx_reset[p]`` fall.
4. ``register_reset``, ``tx_reset`` and ``sdram_reset`` release on the second
   edge of their own clock, and ``rx_reset[p]`` on the second edge of
   rx_clk[p] once that clock runs. Each of core_clk, sdram_clk and tx_clk
   counts the 16 cycles of its core reset from the release of its copy of
   ``system_reset``, and the group request falls once the three reports have
   crossed into ref_clk, 8 ref_clk cycles (320 ns) after step 3.
5. ``core_reset``, ``core_sdram_reset`` and ``core_tx_reset`` release no
   earlier than the cycle after the domain reset that they include, so the core
   never runs while the shell logic of its clock is still in reset. Every
   ``reset_copy`` releases one cycle after its source.
6. The cache walkers then erase their 512 lines, and rows are refused until
   they finish. Each SDRAM controller runs its power-up wait and read capture
   calibration before it takes a block (see *sabalan-preagg interface*, "SDRAM
   status"). Each port drops received frames until its receive side holds a
   copy of the configuration.

After a ``SOFT_RESET`` write, steps 3 to 6 apply to the domains named in the
write and to the core group. The group is released no earlier than the domain
resets, and a core-only reset (bit 6) holds no domain reset.
