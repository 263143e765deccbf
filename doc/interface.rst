=========================
sabalan-preagg interface
=========================

The card is seen from outside through its pins, through the frames on its four
Ethernet ports and through the register map reached by control frames. Formats
that this document does not repeat (data rows, partials, the drain header and
the control op) are fixed in the *sabalan-preagg specification*, section
"Data formats".

Board ports
===========

The pinout, the I/O standards and the shell's placement are identical in the
golden image and in both variants. The PHYs are on the left side at 2.5 V and the
SDRAMs on the right and bottom sides at 3.3 V. Bank 8 is not used. Every SDRAM
input and output except the constant CKE uses the I/O register, and RGMII uses
IDDRX1F, ODDRX1F and DELAYG cells. The four PHY ports and the two SDRAM
channels are alike, and the ball, bank and I/O standard of every pin are given
in the plan below, which is generated from the constraint file.

===============  =====  =====  ======================================================================================
Port             Dir    Width  Function
===============  =====  =====  ======================================================================================
ref_clk          in     1      25 MHz reference for the PLL
reset_n          in     1      board reset, low resets every domain
programn         out    1      low loads the next configuration image (PROGRAMN)
led[4:0]         out    5      [3:0] port up, [4] PLL locked
phyP_rxc         in     1      RGMII receive clock of PHY P (P = 0 to 3), rx_clk[P]
phyP_rx_ctl      in     1      RGMII receive control, both edges
phyP_rxd[3:0]    in     4      RGMII receive data, both edges
phyP_txc         out    1      RGMII transmit clock, 125 MHz from tx_clk
phyP_tx_ctl      out    1      RGMII transmit control, both edges
phyP_txd[3:0]    out    4      RGMII transmit data, both edges
mdc              out    1      PHY management clock, held low because the management interface is not used
mdio             inout  1      PHY management data, never driven
phy_reset_n      out    1      PHY reset, low from the ``reset_n`` pin until 10 ms after it is released
sdramC_clk       out    1      clock of SDRAM channel C (C = 0, 1), 125 MHz, sdram_clk inverted
sdramC_cke       out    1      clock enable
sdramC_cs_n      out    1      chip select
sdramC_ras_n     out    1      row address strobe
sdramC_cas_n     out    1      column address strobe
sdramC_we_n      out    1      write enable
sdramC_ba[1:0]   out    2      bank address
sdramC_a[12:0]   out    13     row and column address
sdramC_dq[31:0]  inout  32     data, bits [31:0] of the 64-bit memory word on channel 0 and bits [63:32] on channel 1
sdramC_dqm[3:0]  out    4      byte masks
===============  =====  =====  ======================================================================================

From configuration and while an SDRAM controller is in reset, its channel's pins
hold INHIBIT (``cs_n`` high) with CKE and every DQM high and DQ released. They
take these values one sdram_clk cycle after the controller enters reset, so a
command and a data beat due in that cycle still leave, and a write burst cut
short is masked from the next cycle on.

.. include:: pins.rst

Register map
============

Registers are 32 bits wide at 16-bit word addresses. The shell registers
(0x000 to 0x3FF) lie in the register block in core_clk and are reset only by
power-on, the ``reset_n`` pin and PLL lock. The core registers (0x400 to 0x7FF)
lie in the core, which sees the address minus 0x400 on its 10-bit register port.
Bits beyond a field's width are ignored on write and read as 0.

Shell registers
---------------

=====  ====================  ======  ==========  ============================================================================================================
Addr   Name                  Access  Reset       Meaning
=====  ====================  ======  ==========  ============================================================================================================
0x000  ``ID``                RO      0x5AB10001  design identifier
0x001  ``VARIANT``           RO      image       0 golden, 1 A, 2 B, driven by the core as a constant
0x002  ``SOFT_RESET``        W       0           bit p resets rx_clk[p] (p = 0 to 3), bit 4 tx_clk, bit 5 sdram_clk, bit 6 the core, self-clearing, reads 0
0x003  ``EPOCH``             RO      0           [15:0] reset epoch, incremented when a core reset asserts
0x004  ``REBOOT``            W       0           writing 0x5AB0B007 drives ``programn`` low and loads the next image, reads 0
0x005  ``PORT_STATUS``       RO      0           [3:0] receive clock alive, [7:4] held by received PAUSE, [11:8] sending XOFF, [15:12] enabled and configured
0x006  ``DATA_UDP_PORT``     RW      0x5AB0      [15:0] UDP port of data frames, source port of drain frames
0x007  ``CONTROL_UDP_PORT``  RW      0x5AB1      [15:0] UDP port of control frames and replies
0x008  ``HOST_MAC_HIGH``     RW      0x0200      [15:0] host MAC bytes 0 and 1
0x009  ``HOST_MAC_LOW``      RW      0x00000001  host MAC bytes 2 to 5 (reset MAC 02-00-00-00-00-01)
0x00A  ``HOST_IP``           RW      0xC0A80A01  destination IP of drain frames (192.168.10.1)
0x00B  ``HOST_UDP_PORT``     RW      0x5AB2      [15:0] destination UDP port of drain frames
0x00C  ``XOFF_BYTES``        RW      4608        [15:0] receive FIFO fill in bytes at which PAUSE is sent, must not be 0
0x00D  ``XON_BYTES``         RW      2048        [15:0] fill below which PAUSE with quanta 0 is sent
0x00E  ``XOFF_FRAMES``       RW      24          [7:0] descriptor fill at which PAUSE is sent, must not be 0
0x00F  ``XON_FRAMES``        RW      8           [7:0] descriptor fill below which PAUSE with quanta 0 is sent
0x010  ``PAUSE_QUANTA``      RW      0xFFFF      [15:0] quanta of every PAUSE sent for XOFF
0x011  ``SCRATCH``           RW      0           [31:0] no function
0x012  ``SDRAM_STATUS``      RO      0           read capture calibration of the SDRAM channels (see `SDRAM status`_)
=====  ====================  ======  ==========  ============================================================================================================

A mark of 0 in ``XOFF_BYTES`` or ``XOFF_FRAMES`` is reached by an empty FIFO,
so it pauses every port until a board reset, because a host that obeys PAUSE
can never send the request that restores the mark.


Each port p has a block of 32 registers at 0x100 + 0x20p (0x100, 0x120, 0x140,
0x160). Counters are 32 bits and wrap at 2^32.

======  =====================  ======  ==============  =====================================================================
Offset  Name                   Access  Reset           Meaning
======  =====================  ======  ==============  =====================================================================
0x00    ``PORT_MAC_HIGH``      RW      0x025A          [15:0] port MAC bytes 0 and 1
0x01    ``PORT_MAC_LOW``       RW      0xB0000000 + p  port MAC bytes 2 to 5 (reset MAC 02-5A-B0-00-00-0p)
0x02    ``PORT_IP``            RW      0xC0A80A10 + p  port IP address (192.168.10.16 + p)
0x03    ``PORT_ENABLE``        RW      1               [0] port takes frames
0x04    ``RX_DATA_FRAMES``     RO      0               data frames committed to the FIFO, end frames included
0x05    ``RX_CONTROL_FRAMES``  RO      0               control requests passed to the register block
0x06    ``RX_FCS_ERRORS``      RO      0               frames with a bad FCS, runts and frames with RX_ER
0x07    ``RX_FORMAT_ERRORS``   RO      0               bad IPv4 header, UDP checksum, UDP length or payload form
0x08    ``RX_CUT_FRAMES``      RO      0               frames cut by receive clock loss
0x09    ``RX_DROPPED``         RO      0               frames not taken for any other reason (see `Receive classification`_)
0x0A    ``RX_PAUSE_FRAMES``    RO      0               PAUSE frames received
0x0B    ``TX_PAUSE_FRAMES``    RO      0               PAUSE frames sent, zero quanta included
0x0C    ``TX_DRAIN_FRAMES``    RO      0               drain frames sent, markers and resends included
0x0D    ``TX_CONTROL_FRAMES``  RO      0               control replies sent
0x0E    ``ARP_REPLIES``        RO      0               ARP replies sent
0x0F    ``CLOCK_LOSS_EVENTS``  RO      0               changes of the port from up to down
0x10    ``RX_FIFO_PEAK``       RO      0               [15:0] highest receive FIFO fill in bytes
======  =====================  ======  ==============  =====================================================================


A later change of the configuration registers reaches the receive and transmit
sides of a port within 1 µs. A port that is disabled, or whose receive side
holds no copy of the configuration yet, drops every frame it receives, ARP,
PAUSE and control frames included, and counts it in ``RX_DROPPED``. It still
sends the drain frames handed to it. A disabled port can therefore be enabled
again only through another port, and with every port disabled only a board reset
restores access. ``PORT_STATUS`` [15:12] shows a port configured once both its
receive and transmit sides hold a copy.

SDRAM status
------------

Each SDRAM channel calibrates its read capture clock after every sdram_clk
reset (power-on, the pin, PLL lock and ``SOFT_RESET`` bit 5). It writes a known
pattern and searches capture clocks 6 to 11 for it, and a channel that does not
find it uses capture clock 9. Both channels start normal operation at the end
of the search, whatever capture clocks they found, so they refresh and take
blocks in the same clock. ``SDRAM_STATUS`` shows the outcome once both
channels have finished, about 200 µs after the reset ends. Until then, and from
the start of the next sdram_clk reset, the register reads 0. Its fields change
together, so a read never returns a mix of two calibrations.

=======  ================  =====  ==========================================================================
Bits     Field             Reset  Meaning
=======  ================  =====  ==========================================================================
0        ``CALIBRATED``    0      both channels have finished calibration since the last sdram_clk reset
1        ``FAILED_0``      0      channel 0 did not find the pattern and uses capture clock 9
2        ``FAILED_1``      0      channel 1 did not find the pattern and uses capture clock 9
7:3                        0      reads 0
11:8     ``CAPTURE_0``     0      capture clock of channel 0 (6 to 11)
15:12    ``CAPTURE_1``     0      capture clock of channel 1 (6 to 11)
31:16                      0      reads 0
=======  ================  =====  ==========================================================================

A calibrated card with both channels found reads 0x0000_9901 when the pattern
appears at capture clock 9 on both.

A host should read ``SDRAM_STATUS`` after power-on and after every reset that
includes sdram_clk, and wait for ``CALIBRATED`` before it relies on the drain.
Rows may be sent earlier, because evictions are held until the SDRAM runs. When
``FAILED_0`` or ``FAILED_1`` is set, partials read back from that channel may
be corrupt, so the host must discard every drain frame of the current epoch and
write ``SOFT_RESET`` bit 5 to calibrate again. This is a core reset, so the rows
and partials of the epoch are lost and ``EPOCH`` rises. If a channel fails again,
the card must not be used for data, because the fault lies in the SDRAM, its
clock or the board.

Core registers
--------------

=========  ======================  ======  =========  ==================================================================================================
Addr       Name                    Access  Reset      Meaning
=========  ======================  ======  =========  ==================================================================================================
0x400      ``CORE_VARIANT``        RO      image      as ``VARIANT``
0x401      ``FLUSH``               RW      0          write 1 starts a flush, read [0] busy, [1] done since the last start
0x402      ``FLUSH_COUNT``         RO      0          completed flushes since the core reset
0x403      ``COUNT_LIMIT``         RO      parameter  the ``COUNT_LIMIT`` parameter of the core
0x404 + p  ``SEQUENCE[p]``         RO      0          [16] a frame of port p has completed since the reset, [15:0] sequence count of the last such frame
0x408 + p  ``ROWS[p]``             RO      0          rows of port p taken by the crossbar
0x40C + p  ``PARSER_DISCARDS[p]``  RO      0          frames of port p refused by the parser's length check
0x410      ``KEY_FILTER_LOW``      RW      0          reserved for the key-range filter, writes are taken and reads return 0
0x411      ``KEY_FILTER_HIGH``     RW      0          reserved, as above
0x412      ``KEY_FILTER_ENABLE``   RW      0          reserved, as above
0x440 + q  ``HITS[q]``             RO      0          rows that hit in partition q (q = 0 to 15)
0x450 + q  ``MISSES[q]``           RO      0          rows that missed in partition q, guard evictions included
0x460 + q  ``GUARD_EVICTIONS[q]``  RO      0          rows of partition q that evicted a line by an overflow guard
0x480      ``PARTIALS_SPILLED``    RO      0          partials passed into sdram_clk, padding excluded
0x481      ``PARTIALS_DRAINED``    RO      0          records of drain frames, counted when their frame is first built
0x482      ``DRAIN_FRAMES``        RO      0          drain frames started on a port, markers and resends included
0x483      ``DRAIN_RESENDS``       RO      0          lost drain frames started again on a port
0x484      ``RING_PEAK_BLOCKS``    RO      0          highest fill in blocks of any partition's ring
=========  ======================  ======  =========  ==================================================================================================

The golden image has only ``CORE_VARIANT``, ``SEQUENCE[p]`` and ``ROWS[p]``,
and every other core address answers status 1.


Every core reset returns the core registers to their reset values.

Access rules
------------

===============================================  =====================================================================================================
Access                                           Result
===============================================  =====================================================================================================
read or write of an address not listed           status 1, no effect, data 0
opcode other than 0 or 1                         status 1, no effect, data 0
write to a read-only register                    status 0, no effect, data is the value written
read of a write-only register                    status 0, data 0
any core register during a core reset            status 2, no effect, data 0
shell register during any reset                  status 0, normal access
``FLUSH`` written with bit 0 clear               status 0, no effect
``REBOOT`` written with another value            status 0, no effect
``SOFT_RESET`` or ``REBOOT`` written             takes effect after the last op of the request, and its reply can be lost (see `Concurrent requests`_)
payload length not 4 + 8N, or N outside 1 to 64  no reply, counted in ``RX_FORMAT_ERRORS``
===============================================  =====================================================================================================

A request cut short by a reset of its port reaches the register block malformed
and is dropped there without a reply or a count.

The register block serves one request at a time and executes its ops in order,
each after the previous one has completed. A core register answers 3 core_clk
cycles after its request, and a core that enters reset during an access answers
status 2. A read returns the value at the time of the op and never waits for
another clock.

Frames
======

Every frame is Ethernet II with FCS and without VLAN tag, at most 1,518 bytes from
destination address to FCS. Frames that the card sends shorter than 64 bytes are
padded with zeros, and the source MAC of every frame sent is the port's own. The
IPv4 headers that the card sends have the fields below, and the UDP checksum of
every frame it sends is 0.

======================  ===============================
IPv4 field              Value sent
======================  ===============================
version, IHL            4, 5
DSCP, ECN               0
total length            20 + UDP length
identification          0
flags, fragment offset  DF set, offset 0 (0x4000)
TTL                     64
protocol                17 (UDP)
header checksum         computed
source address          ``PORT_IP`` of the sending port
======================  ===============================


Frames received
---------------

===========  =============================  ============================================  ==================================================================
Frame        Destination MAC                Type and addressing                           Payload
===========  =============================  ============================================  ==================================================================
data         port MAC                       IPv4 to port IP, UDP to ``DATA_UDP_PORT``     sequence and N rows, 1 ≤ N ≤ 147, 2 + 10N bytes
end frame    port MAC                       as data                                       sequence only, 2 bytes (N = 0)
control      port MAC                       IPv4 to port IP, UDP to ``CONTROL_UDP_PORT``  request id, op count N, N ops, 4 + 8N bytes
ARP request  broadcast or port MAC          type 0x0806                                   htype 1, ptype 0x0800, hlen 6, plen 4, oper 1, target IP = port IP
PAUSE        01-80-C2-00-00-01 or port MAC  type 0x8808                                   opcode 0x0001, 16-bit quanta
===========  =============================  ============================================  ==================================================================


A received IPv4 header must have version 4, IHL 5, MF 0, fragment offset 0, a
total length that fits the frame and a valid checksum. The DF bit, the
identification, the TTL and the source addresses are not checked, and padding
after the IPv4 total length is ignored. The UDP length must equal the IPv4 total
length minus 20, and a non-zero UDP checksum must be correct.

Frames sent
-----------

=============  =========================  ====================================================================  =====================================================================
Frame          Destination MAC            Type and addressing                                                   Payload
=============  =========================  ====================================================================  =====================================================================
drain          ``HOST_MAC``               IPv4 to ``HOST_IP``, UDP from ``DATA_UDP_PORT`` to ``HOST_UDP_PORT``  16-byte header and 0 to 56 partials, at most 1,360 bytes
marker         ``HOST_MAC``               as drain                                                              16-byte header, R = 0, flag bit 6, partition 0, run offset 0
control reply  source MAC of the request  IPv4 and UDP from ``CONTROL_UDP_PORT`` back to the request's source   request id, N and N answered ops, 4 + 8N bytes
ARP reply      sender MAC of the request  type 0x0806                                                           oper 2, sender the port MAC and IP, target the requester's MAC and IP
PAUSE          01-80-C2-00-00-01          type 0x8808                                                           opcode 0x0001, quanta ``PAUSE_QUANTA`` (XOFF) or 0 (XON)
=============  =========================  ====================================================================  =====================================================================


A transmit port serves PAUSE first, then ARP replies, control replies and drain
frames, and never breaks off a frame. A received PAUSE holds the ARP replies,
control replies and drain frames of that port for quanta × 512 bit times from its
reception. A later PAUSE restarts the time, and quanta 0 ends it. The card's own
PAUSE frames are never held. While ``PORT_STATUS`` shows the port sending XOFF,
the PAUSE is repeated before its time runs out.

Receive classification
----------------------

Each received frame counts in exactly one counter of its port, and the first
rule that applies decides.

====  ==================================================================================  =========================
Rule  Condition                                                                           Counter
====  ==================================================================================  =========================
1     receive clock lost before the frame ended, unless its last FCS byte had arrived     ``RX_CUT_FRAMES``
      and the FCS is good
2     FCS wrong, frame shorter than 64 bytes, or RX_ER during the frame                   ``RX_FCS_ERRORS``
3     port disabled, or its receive side holds no copy of the configuration yet           ``RX_DROPPED``
4     type 0x8808 with opcode 1 to the PAUSE address or the port MAC                      ``RX_PAUSE_FRAMES``
5     type 0x0806 request for the port IP, to broadcast or the port MAC                   ``ARP_REPLIES`` when sent
6     any other frame that is not IPv4 to the port MAC, ARP for another address included  ``RX_DROPPED``
7     IPv4 header wrong                                                                   ``RX_FORMAT_ERRORS``
8     destination IP not the port's, or protocol not 17                                   ``RX_DROPPED``
9     UDP port neither the data nor the control port                                      ``RX_DROPPED``
10    UDP length, UDP checksum or payload form wrong                                      ``RX_FORMAT_ERRORS``
11    data frame while the FIFO is in reset or has no room for the whole frame            ``RX_DROPPED``
12    control request while the request store is full or in reset                         ``RX_DROPPED``
13    data frame committed                                                                ``RX_DATA_FRAMES``
14    control request passed on                                                           ``RX_CONTROL_FRAMES``
====  ==================================================================================  =========================

With the reset XOFF marks the receive FIFO does not overflow (see the
specification, "Flow control"), so at those marks rule 11 applies only while the
FIFO is in reset. A frame that arrives while the whole receive side of its port
is in reset is not seen and counts nowhere.

Concurrent requests
===================

Where requests meet on one address or resource, the outcome, or the freedom of
order, is as follows.

===============================================  ==================================================================================================================================================================================================
Case                                             Outcome
===============================================  ==================================================================================================================================================================================================
one key on four ports in one cycle               the four rows go to one partition, whose arbiter serves the ports round robin, so the order of folding is free and the sums are exact
``FLUSH`` while rows arrive                      rows of frames not yet shown in ``SEQUENCE[p]`` may land in this run or the next, and one frame may be split between the two, so the host must wait for ``SEQUENCE[p]`` before it writes ``FLUSH``
``FLUSH`` written while a flush is busy          the write is ignored (status 0), the running flush continues, ``FLUSH_COUNT`` rises once and bit 1 stays clear until that flush ends
two ports writing one register                   requests are served round robin over the ports, one whole request at a time, and the register keeps the value of the request served last
a read while another port writes                 the read returns the value from before or after the whole other request
drain frames of one partition on several ports   the order of arrival is free, and the host orders the records by run offset and ignores a repeated (flush number, partition, run offset)
resend after a clock loss                        the frame may arrive twice, and the copies differ only in the sequence field
control request during a core reset              core registers answer status 2 and shell registers answer normally
control request during a reset of its own port   a request already in the request store has been counted in ``RX_CONTROL_FRAMES`` and is lost without a reply unless the register block has taken all of it, a request that arrives during the reset counts nowhere, and one that arrives before the receive side holds its configuration again counts in ``RX_DROPPED`` (``mac_receive``, ``mac_request_store``, ``register_block``)
control request while tx_clk is in reset         the reply waits until the transmit side leaves reset and is then sent, and a reply queued when the reset asserted is lost
request that writes ``SOFT_RESET``               the reply can be lost when the reset includes tx_clk (bit 4). A reply still in the register block is then sent again from its start, and one already in the port's reply FIFO or reply store is lost. Receive and core resets leave the reply path alone (``register_block``, ``mac_transmit``). The host confirms the reset by reading ``EPOCH``
two ``SOFT_RESET`` writes under 330 ns apart     their bits join one core reset and ``EPOCH`` rises once (the limit is 1,250 ns when the first write names any of bits 5:0)
``SOFT_RESET`` write over 430 ns after another   it gets a core reset of its own, after the first if that still runs, and ``EPOCH`` rises twice (1,350 ns when the first write names any of bits 5:0). Between the limits either can occur
``SOFT_RESET`` written during a core reset       core registers answer status 2 from the write until every requested core reset has ended, with no gap between two resets
two ``SOFT_RESET`` writes in one request         their bits join into one reset after the last op of the request, and ``EPOCH`` rises once (``register_block``)
``SOFT_RESET`` and ``REBOOT`` in one request     both take effect in the same core_clk cycle after the last op, and ``programn`` goes low one cycle later (``register_block``, ``shell``)
core reset during a flush                        the flush is abandoned and no marker of it follows. ``FLUSH`` and ``FLUSH_COUNT`` read 0 once the core answers again, frames of the flush not yet sent are lost, and a drain frame on the wire ends with a bad FCS and is not counted in ``TX_DRAIN_FRAMES``. Frames already sent carry the old ``EPOCH`` (``flush_control``, ``drain_scheduler``, ``mac_transmit``)
``FLUSH`` while drain frames are under way       frames built before the flush keep their flush number and run offsets and belong to the run being flushed, the flush adds the remainder of every ring, and the markers follow only after every frame of the flush has been confirmed (``drain_scheduler``)
every port down during a flush                   the frames of the flush wait until a port is up, and ``FLUSH`` stays busy. A port that is down when the markers are built, or that goes down before its marker has been sent, gets no marker (``drain_scheduler``)
more requests than the register block holds      the register block holds four requests, each from its intake to the end of its reply. Later requests wait in their port's request store, and a request that arrives while that store has less room than a largest request (528 bytes with its addresses, of 1,024) is dropped and counted in ``RX_DROPPED`` (``register_block``, ``mac_request_store``, ``mac_receive``)
replies for a port held by received PAUSE        replies leave the register block in request order. The first reply for the paused port waits in its reply store, a second one stops the reply path of the register block, and the replies of every port then wait until the pause ends (``register_block``, ``mac_transmit``)
address or UDP port register written mid-frame   the receive and transmit sides check and build a frame from their configuration copy as it stands at each byte, so a frame under way when the new copy arrives can meet a mix of old and new values, and a frame sent across a ``PORT_IP`` change can carry a wrong IPv4 header checksum. The reply to the request that writes ``CONTROL_UDP_PORT`` or the port's own address can leave with either value (``mac_receive``, ``mac_transmit``, ``mac_handshake``)
a MAC address written as two registers           frames built or checked between the two writes, even two ops of one request, can use the new half of the address with the old other half (``port_registers``, ``mac_handshake``)
``DATA_UDP_PORT`` equal to ``CONTROL_UDP_PORT``  every frame to that UDP port is handled as a data frame, so control requests no longer reach the register block on any port, and only a board reset restores access (``mac_receive``)
read of a counter whose source clock is stopped  returns the last value received and never waits
read while a counter crosses clocks              returns the old or the new value, never a mix
partials of one key in several runs or frames    each partial is exact for its own rows, and the host adds every partial of the key
end frame on a port that is down                 not received, so ``SEQUENCE[p]`` does not show it until the host repeats it after the port is up again
===============================================  ==================================================================================================================================================================================================

Configuration flash
===================

The FPGA loads its configuration from a 128 Mbit SPI flash. The flash image
``flash.bin`` of ``make release`` holds the three bitstreams and a jump stream,
and each bitstream names the address of the image that the FPGA loads when
``programn`` is driven low.

========  ===============  =======================  ==========
Address   Size in bytes    Contents                 Next image
========  ===============  =======================  ==========
0x000000  4,194,304        variant A                0x800000
0x400000  4,194,304        golden image             0x000000
0x800000  4,194,304        variant B                0x000000
0xC00000  4,194,048        erased
0xFFFF00  256              jump stream to 0x400000
========  ===============  =======================  ==========

A bitstream starts with 256 bytes of 0xFF and the header of its bitstream file,
and the FPGA skips both until it finds the preamble. Every bitstream has
multi-boot enabled (``CTRL0`` bit 20) and carries the IDCODE of the LFE5U-85F,
0x41113043. The next image is held in the 8-bit ``BOOTADDR`` word of the
bitstream, which gives address bits 23:16, so every image starts on a 64 KB
boundary within the first 16 MB.

ecpmulti writes the bitstreams uncompressed. An image then takes 13,294 frames
of 142 bytes, each followed by a 2-byte CRC and one dummy byte (1,927,630
bytes), 2,318 bytes for each block RAM with initial contents, at most 208
(482,144 bytes), and 347 bytes of lead-in and commands. The largest image is
therefore 2,410,121 bytes, which leaves 1,784,183 bytes of its slot erased.

Boot sequence
-------------

At power-up the FPGA loads variant A from address 0. Writing 0x5AB0B007 to
``REBOOT`` drives ``programn`` low after the last op of its request, and the FPGA
then loads the next image of the running one. A and B load each other, and the
golden image loads A. No image names the golden image as its next, so the golden
image runs only after a failed load.

When a load fails, on a CRC error for example, the FPGA reads the jump stream
in the last 256 bytes of the flash and loads the golden image at 0x400000. This
rests on the ECP5 dual-boot scheme as ecpmulti writes it for the flash size set
in ``flow/settings.mk``, so the board's flash must be a 128 Mbit part. A
fallback after a failed load cannot be tried without a board.

The bitstreams set no configuration clock (``CTRL0`` bits 7:0 are 0, the setting
that ecppack names 2.4 MHz). At that rate a load of 15.4 to 19.3 Mbit takes
about 6.4 to 8 s, during which no port answers. This figure is derived and was
not measured.

Selecting a variant
-------------------

A reboot ends the running query and loses every row and partial held in the
card, and every register starts again from its reset value. The host writes
``REBOOT`` in a request of its own, because the reply can be lost. It then waits
for the card to answer again, configures the ports and reads ``VARIANT``.

=============  =========  ==============  ========================  ========================
Running image  VARIANT    CORE_VARIANT    REBOOT writes to reach A  REBOOT writes to reach B
=============  =========  ==============  ========================  ========================
golden         0          0               1                         2
A              1          1               0                         1
B              2          2               1                         0
=============  =========  ==============  ========================  ========================

``VARIANT`` reading 0 after a reboot means that the load of the image named as
next failed and the golden image took over. The golden image answers the control
port and takes data frames but drains nothing, and it should be left only after
the failed image has been written to the flash again.
