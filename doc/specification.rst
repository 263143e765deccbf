=============================
sabalan-preagg specification
=============================

The card pre-aggregates database rows for a host that runs GROUP BY. Rows arrive
as UDP datagrams on four gigabit Ethernet ports. Each row carries a 32-bit key, a
32-bit measure and a 16-bit weight. A hash of the key selects one of 16
partitions, and each partition folds repeated keys in a direct-mapped combining
cache of 512 lines. Lines that are evicted, or flushed at the end of a query,
become partial results. The partials are written to SDRAM as one run per
partition and sent back to the host over the same four ports, and the host merges
each partition's run on its own.

Two images are built from one SystemVerilog source on the LFE5U-85F (grade 8,
CABGA756). The top-level parameter ``VARIANT`` selects the accumulators.

=======  ===========  =======================================  ========================
Variant  ``VARIANT``  Accumulator 0 (``acc0``)                 Accumulator 1 (``acc1``)
=======  ===========  =======================================  ========================
golden   0            none (stand-in core that consumes rows)  none
A        1            SUM(measure), signed                     SUM(weight), unsigned
B        2            SUM(measure × weight), signed            SUM(measure²), unsigned
=======  ===========  =======================================  ========================

Every line also keeps COUNT, the number of rows folded into it. The shell holds
the four RGMII MACs with UDP/IP and ARP, the two SDRAM controllers, the register
block with its control port, and the clocks and resets. It is synthesized once,
placed once and is identical in the golden image and both variants. The core
holds the row parsers, the partition crossbar and buffers, the caches, the
eviction arbiter, the spill path and the drain.

The signals at the pins, the register map and the frames seen on the wire are
listed in the interface document (*sabalan-preagg interface*). This document
fixes the formats, the rates and the behaviour behind them.

Targets
=======

=============================  =================  ======================================================================
Target                         Value              Basis
=============================  =================  ======================================================================
ref_clk                        25 MHz             board oscillator, PLL reference
rx_clk[0..3]                   125 MHz ±100 ppm   PHY receive clocks, timed at 125.0125 MHz
tx_clk                         125 MHz            PLL CLKOP
sdram_clk                      125 MHz            PLL CLKOS
Forwarded SDRAM clock          125 MHz            sdram_clk inverted in an ODDRX1F, phase from the SDRAM budget
core_clk                       93.75 MHz          PLL CLKOS2
Row rate without PAUSE         47.8 M rows/s      four ports of full frames, whenever at least 70% of rows hit
SDRAM efficiency               at least 75%       on a saturated mix of block writes and reads (see `SDRAM efficiency`_)
Logic, block RAM, multipliers  within the device  counted in `Resources`_
User I/O                       173 of 365         CABGA756 in the Trellis database for LFE5U-85F
Timing                         every clock met    setup and hold, on the committed seed and at least one of three others
=============================  =================  ======================================================================

The I/O count was taken from the package table of
``/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json``. Its CABGA756
entry lists 365 balls with a PIO, by bank: 56 (bank 0), 48 (1), 48 (2), 64 (3),
24 (4), 64 (6), 48 (7) and 13 (8). Bank 8 shares its balls with the
configuration port. The pinout uses banks 0, 2, 3, 4, 6 and 7 and never bank 8.
It has 8 pins on bank 0 for the clock, reset, PROGRAMN and LEDs, 12 per RGMII
port, 3 for MDIO and the PHY reset, and 57 per SDRAM channel.

Data formats
============

Every field is big-endian on the wire. Bit 31 of a 32-bit field is the most
significant bit of its first byte. In the core, byte streams are carried in
32-bit words whose first byte is in bits [31:24].

Data frame
----------

A data frame is Ethernet II carrying IPv4 with IHL 5, MF 0 and fragment offset 0,
and UDP to the port's ``DATA_UDP_PORT`` (default 0x5AB0). A UDP checksum of 0
means none, and any other value is checked. The UDP payload is a 16-bit sequence
count followed by N rows of 10 bytes, with 0 ≤ N ≤ 147.

====================  ========  ============================================
Payload bytes         Field     Encoding
====================  ========  ============================================
0-1                   sequence  sequence count chosen by the host, any value
2 + 10i to 5 + 10i    key       row i, 32 bits unsigned
6 + 10i to 9 + 10i    measure   row i, 32 bits two's complement
10 + 10i to 11 + 10i  weight    row i, 16 bits unsigned
====================  ========  ============================================

The payload length must be 2 + 10N with N ≤ 147, which allows 2 to 1,472 bytes.
Any other length is a format error, and the frame is discarded whole and counted.
A full frame occupies 8 + 14 + 20 + 8 + 1,472 + 4 + 12 = 1,538 bytes of wire time
(preamble, Ethernet header, IPv4, UDP, payload, FCS and inter-frame gap). Frames
with no row or one row are padded to the 64-byte Ethernet minimum and occupy 84
bytes of wire time.

A frame with N = 0 is an *end frame*. It carries no row and only advances the
port's ``SEQUENCE`` register (see `Flush`_). The card stores the sequence count
but never checks it for gaps. The host detects a lost data frame from the
``SEQUENCE`` and ``ROWS`` registers of the port.

Internal row and key hash
-------------------------

The parser replaces the key by h = H(key) and emits the 80-bit internal row
``row_t`` = {hash[31:0], measure[31:0], weight[15:0]}. Fields of the hash select
the place of the row.

=========  ==========  ==========================================
Hash bits  Field       Use
=========  ==========  ==========================================
[3:0]      partition   one of 16 partitions
[12:4]     line index  one of 512 lines of that partition's cache
[31:13]    tag         19 bits stored in the line
=========  ==========  ==========================================

H is a bijection on 32-bit words built from odd multipliers, xor-shifts and
constant adds, with no multiplier cell. Because H is invertible, the tag, line
index and partition together restore the key, so a line stores no key. The
forward and inverse steps, all modulo 2^32, are given below. They are the steps
of ``hash_forward`` and ``hash_inverse`` in ``rtl/common/preagg_pkg.sv``, where
the forward hash is split into three pipeline steps (a, b, c) of two operations
each and the inverse undoes them in the order c, b, a.

====  =====================  ============================================
Step  Forward (key to hash)  Inverse (hash to key), applied bottom to top
====  =====================  ============================================
1     x = key + 0x3C6EF372   key = y − 0x3C6EF372
2     x ^= x >> 16           y = y ^ (y >> 16)
3     x += x << 9 (x × 513)  y = y × 0xF803FE01
4     x ^= x >> 13           y = y ^ (y >> 13) ^ (y >> 26)
5     x += x << 5 (x × 33)   y = y × 0x3E0F83E1
6     x ^= x >> 11           y = y ^ (y >> 11) ^ (y >> 22)
7     hash = x + 0x5A827999  y = hash − 0x5A827999
====  =====================  ============================================

The two constants are the inverses of 513 and 33 modulo 2^32
(513 × 0xF803FE01 and 33 × 0x3E0F83E1 are both 1 modulo 2^32). The RTL forms the
products as alternating shift sums, y − (y << 9) + (y << 18) − (y << 27) and
y − (y << 5) + (y << 10) − … + (y << 30), which equal the same constants and need
no multiplier.

``scripts/hash_check.py`` checks the inverse over every 32-bit key and measures
the spread. It printed the following figures ("lines used" counts distinct
(partition, line) pairs out of 8,192, against the 5,179 that a random function
would fill).

=================  ==================  ==========  =====================
Keys (8,192 each)  Rows per partition  Lines used  Most keys on one line
=================  ==================  ==========  =====================
0 to 8,191         492 to 536          5,173       6
stride 16          485 to 533          5,120       7
stride 512         480 to 537          5,168       7
stride 8,192       458 to 567          5,205       8
stride 65,536      483 to 558          5,167       7
stride 2^19        469 to 552          5,174       6
=================  ==================  ==========  =====================

The inverse failed on none of the 2^32 keys. Dense and strided key sets therefore
behave like random keys, and no stride maps a key set onto a few partitions.
H is not a keyed hash, so a chosen key set can still put many keys on one line.
Such conflicts lower the hit rate and are covered by PAUSE like any other miss.
A check against the package gives the same values in simulation and in Python.

======  ==========  ==========  ==========  ==========
key     0x00000000  0x00000001  0x12345678  0xFFFFFFFF
======  ==========  ==========  ==========  ==========
H(key)  0xB6463685  0xB644EACD  0x85DC3898  0xB6456EFF
======  ==========  ==========  ==========  ==========

Cache line
----------

A line (``line_t``) is 180 bits, stored as five 36-bit words in five RAMs.

=========  =====  ===============================
Bits       Field  Meaning
=========  =====  ===============================
[179]      valid  line holds a key
[178:160]  tag    hash[31:13]
[159:128]  count  rows folded, unsigned
[127:64]   acc0   accumulator 0, two's complement
[63:0]     acc1   accumulator 1, unsigned
=========  =====  ===============================

A row whose tag matches a valid line is a *hit* and is added to it. Any other row
is a *miss*. A miss on a valid line evicts the old line as a victim and starts a
new line with count 1 and the row's own values. A miss on an invalid line evicts
nothing. A hit takes one core_clk cycle, and a miss takes two.

Victim and partial
------------------

A victim (``victim_t``, 192 bits) leaves the cache as {hash[31:0], count[31:0],
acc0[63:0], acc1[63:0]}, with hash = {tag, line index, partition}. The spill
writer turns it into a partial (``partial_t``, 192 bits, 24 bytes) by replacing
the hash with key = H⁻¹(hash). In SDRAM and on the wire a partial is three 64-bit
words.

====  =====  =========================
Word  Bytes  Content
====  =====  =========================
0     0-7    key [63:32], count [31:0]
1     8-15   acc0
2     16-23  acc1
====  =====  =========================

A partial with count 0 is an empty slot. It never leaves the card.

SDRAM blocks and rings
----------------------

The two channels, each a 16M × 32 SDR SDRAM (assumed part, 4 banks of 8,192 rows
of 512 columns), run in lockstep as one memory of 16M 64-bit words (128 MB).
Channel 0 carries bits [31:0] and channel 1 bits [63:32], so every access loads
both channels equally whatever the keys. The word address is 24 bits.

============  ===========  ==================
Address bits  Field        SDRAM mapping
============  ===========  ==================
[23:20]       partition    row address [12:9]
[19:11]       slot [14:6]  row address [8:0]
[10:7]        slot [5:2]   column [8:5]
[6:5]         slot [1:0]   bank [1:0]
[4:0]         word         column [4:0]
============  ===========  ==================

Each partition owns a ring of 32,768 slots. A slot holds one block of eight
partials in its first 24 words (192 bytes), and words 24 to 31 are unused, so a
block never crosses an SDRAM row. The ring therefore holds 262,144 partials per
partition and uses 96 MB of the 128 MB. Consecutive slots of a ring lie in
banks 0, 1, 2, 3 in turn, so a ring read never meets its own bank twice in a row.
Ring pointers exist only in sdram_clk. A block that is only partly filled at a
flush is padded with count-0 partials before it is written. A full ring holds
back the spill writer, and the eviction queues and the caches then stall behind
it. At the partial rate of 70% combining, one ring fills in 18 ms if every
partial goes to one partition and the drain is held, and in 0.29 s if partials
spread over all 16.

The block interface carries one 24-beat write or one 24-word read per request,
with the address of the first word (word [4:0] = 0).

Drain frame
-----------

A drain frame is UDP from the port's own MAC and IP address and from source port
``DATA_UDP_PORT``, to ``HOST_MAC``, ``HOST_IP`` and ``HOST_UDP_PORT``, with UDP
checksum 0. The payload is a 16-byte header followed by R partials, with
0 ≤ R ≤ 56, so at most 16 + 56 × 24 = 1,360 bytes. Fifty-six partials are seven
whole blocks of eight. The 1,472-byte UDP payload would hold 60, but a frame of
60 covers 7.5 blocks, and the block it shares with the next frame would be read
from SDRAM twice.

========  ============  =======================================================================================================
Bytes     Field         Content
========  ============  =======================================================================================================
0-3       sequence      count of drain frames sent by this port since the last core reset, from 0, markers and resends included
4-5       epoch         value of ``EPOCH`` while the partials were collected
6         flags         bit 7 end of run, bit 6 end-of-flush marker, bits 5:2 zero, bits 1:0 variant (0 golden, 1 A, 2 B)
7         partition     bits 3:0, bits 7:4 zero
8-9       records       R
10-11     flush number  completed flushes since the last core reset when the run began, so the first run after a reset is 0
12-15     run offset    index of the first record within the partition's run
16 + 24j  record j      partial j (key, count, acc0, acc1)
========  ============  =======================================================================================================

The *run* of a partition holds every partial of that partition drained between
the end of the previous flush (or the core reset) and the end of the current
flush, evictions included. Run offsets restart at 0 for every run. The last frame
of a run has flag bit 7 set, and its run offset + R is the run's total, so an
empty run sends one end-of-run frame with R = 0 and offset 0. A *marker* frame
has R = 0, flag bit 6, partition 0 and offset 0. A marker has flag bit 7 clear
and carries the epoch and flush number of the flush that it ends. Its sequence
field is the final count of its port for that flush.

Control frame
-------------

A control frame is UDP to ``CONTROL_UDP_PORT`` (default 0x5AB1). Its payload is a
request id (2 bytes), an op count N (2 bytes, 1 ≤ N ≤ 64) and N ops of 8 bytes,
4 + 8N bytes in all. Any other length or op count is a format error.

========  =======  ================================================================================================================
Op bytes  Field    Content
========  =======  ================================================================================================================
0         opcode   0 read, 1 write
1         status   0 in a request. In a reply 0 ok, 1 unknown address or opcode, 2 busy (the logic behind the register is in reset)
2-3       address  16-bit register word address
4-7       data     value to write. In a reply the value read or the value written, 0 when the status is not 0
========  =======  ================================================================================================================

The reply has the same layout and request id and goes out of the port that
received the request, to the request's source MAC, IP address and UDP port, from
``CONTROL_UDP_PORT``. Ops execute in order, and every op of a request is answered
in one reply, at most 516 payload bytes.

Operation
=========

Receive path
------------

Each receive MAC takes RGMII through IDDRX1F cells in its PHY's receive clock,
checks the FCS, the IPv4 header and a non-zero UDP checksum, answers ARP for its
own IP address, honours received PAUSE frames and steers UDP by destination port.
Data payload is written, four bytes a word, into a receive frame FIFO of
2,048 × 36 bits (8,192 payload bytes). Before commit the MAC checks that the UDP
length matches the received bytes and has the form 2 + 10N with N ≤ 147, so a
jumbo data frame fails as a format error. A frame that passes is committed by one
entry (start and length) in a 64-entry descriptor FIFO about six rx_clk edges
after its last FCS byte, and a frame that fails is rolled back, so the core never
sees a byte of a discarded frame. A data frame for which the FIFO has no room is
dropped whole and counted in ``RX_DROPPED``, which the XOFF marks prevent at
their reset values (see `Flow control`_). The descriptor pointer is a Gray count
that moves one step per frame.

A control request is held whole in a store of one RAM in rx_clk until its FCS is
known and then passes to the register block. A reply is held whole in a store of
one RAM in tx_clk before it is sent. A port that is disabled, or whose receive
side has no copy of its configuration yet, drops every frame it receives.

Register block and ports
------------------------

The register block holds every shell register that the host reads back. Each MAC
port holds its own counters, its receive FIFO peak and a core_clk copy of its
configuration, from which its receive and transmit copies are taken. The block
and the four ports are joined by narrow buses in core_clk.

=================  ==================  =====  ==============================================================================
Signal             Direction           Width  Content
=================  ==================  =====  ==============================================================================
``config_write``   block to ports      41     valid, all ports, port, register index and value of every accepted shell write
``status_select``  block to ports      4      word to read: counters 0 to 11 in register order, 12 the FIFO peak
``status_word``    each port to block  32     the selected word, registered in the port
``port_flags``     each port to block  4      up, paused, XOFF and configured, read together in ``PORT_STATUS``
=================  ==================  =====  ==============================================================================

A write is put on ``config_write`` by the edge that loads its register and is
registered again at each port (``port_registers``), so the port's copy changes
two core_clk cycles after the register. A port takes the writes of its own port
registers and of the global fields and ignores ``SCRATCH``, ``SOFT_RESET`` and
``REBOOT``. Both copies have the same reset values (``config_reset`` in
``shell_pkg``) and the same reset, ``register_reset``, which each port takes
through a ``reset_copy`` of its own one cycle later. Only power-on, the pin and
loss of PLL lock assert it, and no receive, transmit or core reset touches
either copy, so the two are equal whenever no write is in flight. A simulation
assertion in the shell checks this for every port in every cycle.

A read of a port counter or of ``RX_FIFO_PEAK`` commits two core_clk cycles
later than a read of any other shell register. The select is registered in the
block, the port's counter bank reads the count into its output register, the
port registers the chosen word, and the block registers it as the value of the
op.

Parser and crossbar
-------------------

The parser of each port starts a frame only when its descriptor is visible, so
the whole payload is already in the FIFO. It checks the length again before the
first row, hashes every key and emits one row per core_clk cycle. Each partition
has a round-robin 4:1 arbiter in front of a partition buffer of 512 × 80 bits
(three RAMs). When the last row of a frame, or an end frame, has entered its
partition buffers, the parser writes the frame's sequence count into
``SEQUENCE[p]``.

Combining cache
---------------

Each partition has one read-modify-write pipeline over its 512 × 180 line RAM.

=====  ================================  ====================================================================
Stage  Contents                          Work
=====  ================================  ====================================================================
A      row or walker operation accepted  line read issued
R      operation, RAM output             bypass selects, tag check against the operations in flight
C      operation, line registered        youngest line chosen, tag compare, guard, count and low halves added
L      count and low halves, carries     high halves added, line written, victim pushed
H      line written one cycle ago        bypass source
G      line written two cycles ago       bypass source
=====  ================================  ====================================================================

A line is read in A and written at the end of L, three cycles later, so an
operation needs the results of the three operations ahead of it. For distance 1
the count and low halves come from L into the adder of C and the high halves from
H into the adder of L. Distances 2 and 3 are served from H and G, youngest first.
G is needed because a RAM read in the cycle of a write to the same line returns
an undefined line. Hit or miss against an operation in flight is decided from
that operation alone, because a row always leaves its own tag valid and a flush
or erase operation always leaves the line invalid. The 64-bit sums are split
into 32-bit halves with a registered carry.

After a miss the input is held for one cycle, so a miss costs the second cycle
of the rate budget. Correctness does not depend on this bubble. Victims wait in
an eviction queue of eight places in LUT RAM followed by an output register. A
row or walker operation (flush or erase) takes a credit for one place when it is
accepted, and the credit returns when the operation leaves L without a victim or
when its victim leaves the cache, so the operations in flight never produce more
victims than there are places.

The guard decides on the youngest complete line, which is the line before the
operation at distance 1, so it is at most one add stale (see `Overflow rules`_).
When the operation at distance 1 started a new line on the same index, the guard
is skipped, because that line holds a single addend.

After a core reset the walker sends one erase operation per line through the
pipeline. An erase ignores the RAM data and never evicts, and rows are refused
until the last of the 512 has entered, 512 core_clk cycles after the reset ends.

In variant B five MULT18X18D per cache form the products between A and R. The
measure is split into a signed high half h and an unsigned low half l of 16
bits. Measure × weight takes two multipliers (h × weight and l × weight).
Measure² = h² × 2^32 + 2hl × 2^16 + l² takes three, because the cross product
appears twice and is formed once and added shifted left by 17.

Eviction and spill
------------------

The eviction arbiter takes victims from the 16 queues in round-robin order, one
every two core_clk cycles. Its ready to each cache is the grant register itself,
because that wire crosses the die. A grant is made only while the arbiter's
two-entry output queue is sure to have room in the next cycle, so every grant is
a transfer and the spill side's ready never reaches the caches. The spill writer takes one victim every three core_clk
cycles, restores the key and passes the partial through an asynchronous FIFO
into sdram_clk, where partials are staged per partition in blocks of eight (two
RAMs for all 16 partitions). Each full block is written to its partition's ring.
The key restore never stalls. Up to eight victims wait in LUT RAM for their keys
and their three FIFO words. The spill writer's ready is a register that drops
once seven are in flight, so that a victim taken in the cycle in which it falls
still finds a place. The flush token enters the same FIFO, and only in a cycle in which
no victim is offered and none is in flight, so it follows every partial of its
run.

Drain
-----

The drain scheduler in sdram_clk builds frames of seven blocks from a partition
that holds at least 56 partials. Frames hold seven blocks, 56 records, except
that a frame which takes the padded last block of a flush holds fewer, and the
end-of-run frame then carries R = 0. During a flush it also
takes the remainder of every ring, which ends the partition's run. A run starts
on a block boundary, because the flush pads the last block, so no block holds
partials of two frames. A block is read from SDRAM once when its frame is first
built, and once more for every rebuild of a lost frame (below). Empty slots are skipped, so every record sent has
a count of at least 1.

Each port has a frame buffer of two slots (two RAMs of 512 × 36, used as
512 × 64 bits, 4,096 bytes), written in sdram_clk and read in tx_clk. A frame
goes to a port whose receive clock is alive, which is not held by received PAUSE
and whose next slot is free, and the slots of a port are filled and sent strictly
in turn. The 168 words of a frame's blocks arrive at one word per sdram_clk
cycle, so a frame is in place 1.34 µs after its reads begin. The port starts a
frame only when its whole payload is in the slot, so a frame never underruns,
and all four ports send at once. The transmit MAC serves PAUSE first, then ARP
replies, control replies and drain frames.

A port reads its buffer on every tx_clk cycle from a registered address, and
the word passes the block RAM output register and one more register before the
port takes it. Word 0 of a frame is therefore taken at the fifth tx_clk edge
after the frame starts, and the first byte is offered at the sixth. Each later
word can be taken from the fifth edge after the word before it, while a word
lasts eight bytes at the port, so the read never holds the port back.

A sent frame stays in its slot for a confirmation window of 4 µs after its last
byte. If ``port_up_tx`` of its port is low at any time between the frame's first
byte and the end of the window, the frame counts as lost, and otherwise it is
confirmed. A frame whose port is down when its turn comes is given back unsent
and counts as lost as well. Ring blocks are freed only for confirmed frames, in
the order in which the frames were first built. A lost frame is rebuilt from the ring with the same
partition, epoch, flush number, run offset, flags and records, and is sent on
another port that is up, under that port's next sequence count. It returns to
the port that lost it only when no other port is up, and it waits while no port
is up.

The markers of a flush are built only once every frame of the flush has been
confirmed and retired, so no resend can follow a marker, and markers are never
resent. The flush is complete for the core when the last marker has been handed
to its port.

The window is sized from the loss it must see. A frame's last bit can still be
inside the PHY and cable up to 1 µs after it leaves the MAC (assumed, as in the
PAUSE budget), and the PHY stops RXC within 1 µs of the loss of link (assumed).
The watchdog marks the port down 64 core_clk cycles (683 ns) after the last
receive clock edge, and the level reaches tx_clk within three more cycles
(24 ns). The loss is therefore seen by 2.74 µs after the frame, which leaves
1.26 µs of the window. A receive clock that runs on for more than 2.26 µs after
the pull lets the window close (see `Known limitations`_). The window costs no
rate, because a full frame lasts 1,426 bytes of wire time (11.41 µs). While one
slot waits out its window, the other is sending, and the first is free and
refilled 5.34 µs after its frame ends, long before the second frame ends.

The host merges records by (epoch, flush number, partition, run offset) and
ignores a frame whose (flush number, partition, run offset) it has already
received. A run is complete when its records cover every offset from 0 to the
run's total. A gap in a port's sequence count that a resend has covered is not a
loss.

Rates
=====

The table derives the steady-state rates at 1 Gb/s line rate. A *hit fraction*
of 70% means that HITS / (HITS + MISSES) = 0.7, guard evictions counting as
misses.

====================================================================  ==========================================================
Quantity                                                              Figure
====================================================================  ==========================================================
Full data frame on the wire                                           1,538 bytes
Data frames per port                                                  125 MB/s ÷ 1,538 = 81,274 /s
Rows per port                                                         81,274 × 147 = 11.95 M/s
Rows, four ports                                                      47.79 M/s
One partition taking every row at 70% hits (a miss costs two cycles)  47.79 × (0.7 + 0.3 × 2) = 62.1 M cycles/s of 93.75 M (66%)
Highest miss fraction one partition absorbs at full rate              93.75 ÷ 47.79 − 1 = 0.96
Eviction arbiter, one victim every two core_clk cycles                46.9 M victims/s
Spill writer, one victim every three core_clk cycles                  31.25 M partials/s
Partials at 70% hits, written to SDRAM                                0.3 × 47.79 = 14.34 M/s, 344 MB/s
Drain reads, seven blocks per frame of 56 records                     344 MB/s
SDRAM traffic at 70% hits                                             688 MB/s of 1,000 MB/s peak, 48 bytes per partial
SDRAM at 70% efficiency (the requirements' figure)                    700 MB/s, margin (700 − 688) ÷ 700 = 1.7%
SDRAM at 75% efficiency (the controller's design target)              750 MB/s, margin (750 − 688) ÷ 750 = 8.2%
Drain frame on the wire (1,360 + 8 + 20 + 14 + 4 + 20)                1,426 bytes, 87,658 frames/s per port
Drain capacity, four ports                                            4 × 87,658 × 56 = 19.64 M partials/s
Drain capacity, three ports                                           14.73 M partials/s (2.7% above 14.34 M)
====================================================================  ==========================================================

With four ports sending, the SDRAM is the limit that binds first. The traffic
of 70% hits needs an efficiency of 68.8%, which is within the requirements' 70%
and the controller's design target of 75%. When one port is held by received
PAUSE, the drain on the other three is the tighter limit (2.7%).

Offered traffic
---------------

Line rate is the row rate of the table, 11.947 M rows/s per port and
47.79 M rows/s for four ports, reached with full data frames sent back to back
at 125 MHz. In the full-rate run of the testbench the host offers exactly that
on every port, with the clocks set apart as far as Ethernet allows. Each
Ethernet transmit clock must be within ±100 ppm, and the card's tx_clk is
derived from its oscillator, so a host port 100 ppm fast against a card
100 ppm slow is the largest offset the card can see.

==========================  ===================================================
Host model                  Full-rate run
==========================  ===================================================
Frame                       data frame of 147 rows, 1,514 bytes and FCS
Preamble                    seven bytes of 0x55 and the SFD
Interframe gap              12 byte times after every frame
Wire time per frame         1,538 bytes
Host port clocks            125 MHz + 100 ppm on all four ports
Card oscillator (ref_clk)   25 MHz − 100 ppm
Offered rate                11.9485 M rows/s per port, line rate + 100 ppm
==========================  ===================================================

The card must take every row without sending PAUSE while at least 70% of the
rows hit. Because the receive path cannot hold the sender back except by
PAUSE, a card that fell behind would fill its FIFO and send PAUSE.

Flow control
------------

PAUSE is decided per port from the receive FIFO fill, counted in the receive
clock from the write side and including the frame still arriving. The table
bounds the bytes that can still arrive once the decision is taken.

========================================================================================  ==================
Contribution                                                                              Bytes of wire time
========================================================================================  ==================
Own transmit frame in progress (largest standard frame, the card's own largest is 1,426)  1,538
PAUSE frame with preamble and gap                                                         84
PHY, cable and PHY latency both ways (assumed 1 µs each way)                              250
Partner reaction, 1,024 bit times (IEEE 802.3, Annex 31B)                                 128
Partner frame in progress                                                                 1,538
Total                                                                                     3,538
========================================================================================  ==================

Every frame has at least 66 bytes of wire overhead beyond its payload, so the
FIFO never grows faster than the wire, even with payloads rounded up to whole
words. With ``XOFF_BYTES`` at 4,608 the fill stays below 4,608 + 3,538 = 8,146 of
8,192 bytes, a margin of 46 bytes that covers the decision and its crossing into
tx_clk (about five cycles, five bytes).

The descriptor FIFO has 64 entries and needs its own threshold, because short
frames fill it before the bytes reach a mark. With frames of 84 bytes the partner
frame in progress is 84 bytes too, so the frames that end after the decision fit
in 1,538 + 84 + 250 + 128 + 84 = 2,084 byte times, which is at most
⌊2,084 ÷ 84⌋ + 1 = 25 frames. With ``XOFF_FRAMES`` at 24 the fill stays at or
below 49 of 64, a margin of 15 entries.

================  ======  =======================================================================================================
Register          Reset   Rule
================  ======  =======================================================================================================
``XOFF_BYTES``    4,608   PAUSE with ``PAUSE_QUANTA`` is sent when the byte fill is at or above it, must not be 0
``XOFF_FRAMES``   24      PAUSE with ``PAUSE_QUANTA`` is sent when the descriptor fill is at or above it, must not be 0
``XON_BYTES``     2,048   PAUSE with quanta 0 is sent when the byte fill is below it and the descriptor fill below ``XON_FRAMES``
``XON_FRAMES``    8       as above
``PAUSE_QUANTA``  0xFFFF  65,535 × 512 bit times = 33.6 ms
================  ======  =======================================================================================================

An XOFF mark of 0 is reached by an empty FIFO, so it pauses every port until a
board reset, because a host that obeys PAUSE can never send the request that
restores the mark.

A frame leaves the descriptor fill once its last word has been read from the
FIFO. Up to six words wait in registers ahead of the parser, so while the core
is held the fill can lag the committed frames by as many whole frames as fit in
six words (two frames of one row). With the core held by a flush and one-row
frames arriving, the PAUSE therefore follows the commit of frame
``XOFF_FRAMES`` + 2.

While a port sends XOFF (``PORT_STATUS`` bits [11:8]) the PAUSE is repeated
before the time it carries runs out, for as long as either fill stays at or above
its low mark. The thresholds are registers, and the margins above hold only for
the reset values or for lower XOFF marks. A partition that stalls holds its ports
at the head of their FIFOs, the FIFOs fill and raise PAUSE, and no row is ever
dropped for lack of space.

SDRAM efficiency
----------------

The traffic of 70% hits needs 68.8% of the SDRAM's peak data rate (see
`Rates`_), and the controller is designed for at least 75%. Its timing, the
assumed part and its efficiency estimate are derived in *Interface timing
budgets*, section "Data-bus efficiency". Blocks are opened and closed with
auto-precharge, consecutive slots of a ring lie in different banks, and up to
four blocks are served in one direction before the bus turns. The controller's
own testbench, with two timing-checking SDRAM models, measured the data bus on a
saturated mix of equal block writes and reads:

====================================================  ==========
Mix                                                   Efficiency
====================================================  ==========
random write banks, drain reads of consecutive slots  93.1%
random write and read banks                           91.3%
====================================================  ==========

The full-rate run of the top-level testbench measures the efficiency on the
card's own traffic.

Resources
---------

RAM counts are in 512 × 36 blocks (DP16KD used as PDPW16KD).

======================================  =====  =========  ==========  =====
Unit                                    Count  RAMs each  RAMs        Part
======================================  =====  =========  ==========  =====
Receive frame FIFO, 2,048 × 36          4      4          16          shell
Control request store and reply store   4      2          8           shell
Register block, op and result buffers   1      2          2           shell
SDRAM lockstep controller               1      2          2           shell
Partition buffer, 512 × 80              16     3          48          core
Cache lines, 512 × 180                  16     5          80          core
Spill staging, 16 blocks of 192 bytes   1      2          2           core
Drain buffer, two frame slots per port  4      2          8           core
Core counters, two copies of 56 × 32    1      2          2           core
Total                                                     168 of 208
======================================  =====  =========  ==========  =====

The requirements estimate 148 blocks. The design adds 4 because the receive FIFO
has a power-of-two depth (four blocks per port rather than three), 8 for the
control stores, which hold a whole request in rx_clk until its FCS is known and a
whole reply in tx_clk, 2 for the register block, 2 for the spill staging, 8
for the drain buffers and 2 for the core counters, and it saves 6 in the SDRAM
controller. The floorplan
document counts the RAM sites left outside the shell regions for the core.

Variant B uses five MULT18X18D per cache (see `Combining cache`_), 80 of 156 in
all, and variant A none.

The logic figures below come from out-of-context runs of each unit (placed and
routed alone, grade 8). "Cells" counts the slice LUTs after packing, which
include carry halves and LUT RAM, and "LUT4" counts the LUT4 cells after
synthesis, which leave them out. The sum therefore mixes the two and lacks the
partition buffers, the flush control and the clock and reset block. The core
registers figure is that of ``runs/ooc_core_registers.md`` (commit 88acc27), and
the MAC port figure that of commit bbd7b39 in ``runs/ooc_mac_port.md``. The figures of the
placed images are kept with the run records in ``runs/``.

===========================================  =====  =====  =======  ================
Unit                                         Count  Each   Measure  Total
===========================================  =====  =====  =======  ================
MAC port (mac_port)                          4      3,375  cells    13,500
Register block                               1      2,345  LUT4     2,345
SDRAM lockstep, two channels                 1      1,680  LUT4     1,680
Row parser                                   4      277    LUT4     1,108
Crossbar                                     1      5,511  LUT4     5,511
Eviction arbiter                             1      2,399  LUT4     2,399
Core registers                               1      1,627  cells    1,627
Combining cache, variant A                   16     1,414  cells    22,624
Combining cache, variant B                   16     1,520  cells    24,320
Spill writer, rings and drain (spill_drain)  1      5,150  cells    5,150
Sum, variant A                                                      55,944 of 83,640
Sum, variant B                                                      57,640 of 83,640
===========================================  =====  =====  =======  ================

Overflow rules
==============

A line is evicted before a row is added when the add could overflow. The
decision is taken on stored top bits before the add, and the row that triggers it
is a miss: the old line leaves as a victim and the row starts a new line. Each
such miss is counted in ``GUARD_EVICTIONS[q]`` and in ``MISSES[q]``. The guard
leaves room for two maximal addends, so the line that it reads, which can be one
add stale (see `Combining cache`_), still decides safely. A k-induction proof on
the RTL at full width checks the guards (see `Protocol models`_).

=======  ==========================  =============================================================================================================================
Variant  Guard (evict when)          Arithmetic
=======  ==========================  =============================================================================================================================
A, B     count ≥ COUNT_LIMIT − 2     the count never exceeds COUNT_LIMIT − 1, so never wraps
A        none on acc0, acc1          \|acc0\| ≤ (2^32 − 1) × 2^31 < 2^63 and acc1 ≤ (2^32 − 1)(2^16 − 1) < 2^48
B        acc0 bits 63 and 62 differ  an addend is at most 2^31 × 65,535 < 2^47 in size, so a line inside [−2^62, 2^62) plus two addends stays inside [−2^63, 2^63)
B        acc1 bit 63 set             an addend is at most 2^62 (measure −2^31), so a line below 2^63 plus two addends stays below 2^64
=======  ==========================  =============================================================================================================================

``COUNT_LIMIT`` is the parameter of the core (default 0xFFFFFFFF, read back in
the register of that name). The testbench sets a small value so that count
evictions occur in short runs. A key's total over all its partials can exceed
32 and 64 bits, so the host merges in at least 64 bits for the count and 128 bits
for the sums.

Rate of guard evictions in variant B
------------------------------------

A guard miss turns a hit into a miss, so it adds to the partial rate. For a line
whose rows all have \|measure\| = M, acc1 reaches 2^63 after L = ⌈2^63 ÷ M²⌉
rows, and the next row evicts it. Over any stream at most one row in L is a
guard miss, and only rows that would otherwise hit can be, so the miss fraction
at 70% hits is at most 0.3 + 0.7 ÷ L. A line is evicted by whichever guard trips
first, and the acc0 guard needs more than 2^62 ÷ (2^31 × 65,535) = 32,768 rows,
so within the range below both guards allow at least L rows per line.

Each partial costs 48 bytes of SDRAM traffic (see `Rates`_). At 75%
efficiency the SDRAM carries 750 ÷ 48 = 15.63 M partials/s against 47.79 M
rows/s, a miss fraction of 0.3270. Hence 0.7 ÷ L ≤ 0.0270, L ≥ 26 and
M² < 2^63 ÷ 25. The same steps give L ≥ 136 at exactly 70% efficiency and L ≥ 8
at 91%, the lower figure of the controller's own testbench.

=======================  ======  ==================  ===========================
\|measure\|              L       Misses at 70% hits  Result
=======================  ======  ==================  ===========================
≤ 261,383,385 (2^27.96)  ≥ 136   ≤ 0.3051            line rate at 70% efficiency
≤ 607,400,099 (2^29.18)  ≥ 26    ≤ 0.3269            line rate at 75% efficiency
≤ 1,147,878,293          ≥ 8     ≤ 0.3875            line rate at 91% efficiency
2^31 − 1                 3 or 4  0.475 to 0.533      PAUSE
2^31 (measure −2^31)     2 or 3  0.533 to 0.65       PAUSE
=======================  ======  ==================  ===========================

Variant B therefore holds line rate at 70% hits at the design efficiency for
every \|measure\| up to 607,400,099, whatever the weights. Because the guard
reads a line that can be one add stale, a line can hold L + 1 rows, which only
lowers the miss fraction. A single hot key with measure −2^31 gives 2^62 per
row, so its line holds two or three rows: 15.9 to 23.9 M partials/s and 765 to
1,147 MB/s of SDRAM traffic, above the 700 MB/s of the requirements' efficiency,
which must raise PAUSE and lose nothing. (With measure −2^31 + 1 the line holds
three or four rows, 11.9 to 15.9 M partials/s.) Variant A has no accumulator guard,
and its count guard acts once in 2^32 − 3 rows.

Flush
=====

A flush is a barrier between queries. The host sends an end frame on every port
after its last data frame and repeats it until ``SEQUENCE[p]`` shows its sequence
count with bit 16 set. The register advances only after every row of that frame
and of all earlier frames of the port has entered a partition buffer, so an end
frame closes a port even when the last data frame was lost. The host then writes
1 to ``FLUSH``. The core:

1. closes the crossbar to new rows at once, even in the middle of a frame, and
   the parsers start no new frame,
2. lets every partition buffer and cache pipeline empty,
3. runs the walker of every cache, one flush operation per line through the same
   pipeline, so forwarding orders it behind the rows ahead of it,
4. waits until the eviction queues and the arbiter are empty, and sends a flush
   token into the spill FIFO behind the last partial,
5. has the sdram_clk side, on the token, write every partly filled block
   (padded) and drain every ring, which sends one end-of-run frame per partition
   and then one marker frame per port that is up (see `Drain`_),
6. once the last marker has been handed to its port, reopens the crossbar, sets
   ``FLUSH`` bit 1, clears bit 0 and increments ``FLUSH_COUNT``.

Rows that arrive during a flush wait in the receive FIFOs and belong to the next
run, and a frame whose rows were still being taken when the crossbar closed is
split between the two runs. Run offsets restart at 0 for the next run. The flush
is complete for the host when ``FLUSH`` bit 1 is set and a marker has arrived
from every port that was up.

Each parser acts on its own registered copy of the flush control's hold, and the
crossbar on the open flag that each port keeps for each group, which registers
hold together with the slot's next full flag. The crossbar therefore closes and
reopens, and the parsers stop
and resume starting frames, exactly one core_clk cycle after the flush control
raises or lowers hold, and every port can still hand one row to the crossbar in
that first cycle. Such a row belongs to the run being flushed. The wait of step 2
ends only when no port has had a row in the crossbar and every partition buffer
has been empty for eight cycles in a row. A row taken in the first cycle clears
that condition two cycles later, before the count can reach eight, so the flush
always waits for it.

Clock loss
==========

A pulled cable stops its PHY's receive clock and is not a reset. A core_clk
watchdog marks the port down when it sees no receive clock edge for 64 core_clk
cycles (683 ns), clears its bit in ``PORT_STATUS`` [3:0] and counts one
``CLOCK_LOSS_EVENTS``. The watchdog also sends the loss as a toggle into rx_clk.
The frame in progress is aborted with the first byte after the clock returns and
is counted in ``RX_CUT_FRAMES``, also when its FCS then fails. A frame whose last
FCS byte arrived before the clock stopped, but which had not yet committed, is
held in the receive pipeline and, when the clock returns, is classified as usual
if its FCS is good and counted in ``RX_CUT_FRAMES`` if not. A receive reset
before the clock returns discards the cut frame without a count. Frames already
committed stay in the FIFO and are processed. The drain stops choosing a down
port and resends any frame of it still inside its window (see `Drain`_). The
other ports and the core continue at full rate. When edges return the port is
marked up again, the receive MAC waits for the next preamble, and the port
rejoins without a reset. If the receive side is in reset when its clock stops, it
stays in reset until the clock returns, and the core side reads an empty FIFO
meanwhile.

Clocks
======

===============  ================  =================================================  ========================================================
Clock            Frequency         Source                                             Contents
===============  ================  =================================================  ========================================================
ref_clk          25 MHz            oscillator on ball B3 (ULC_GPLL1T_IN, bank 0)      PLL reference, reset sequencer
rx_clk[0..3]     125 MHz ±100 ppm  PHY RXC on PCLKT7_0, PCLKT7_1, PCLKT6_0, PCLKT6_1  receive MAC, FIFO write side
tx_clk           125 MHz           EHXPLLL CLKOP                                      transmit MACs, drain frame buffers
sdram_clk        125 MHz           EHXPLLL CLKOS                                      SDRAM controllers, spill staging, rings, drain scheduler
SDRAM clock out  125 MHz           sdram_clk inverted in the ODDRX1F of its pin       forwarded to both SDRAM channels
core_clk         93.75 MHz         EHXPLLL CLKOS2                                     parsers, crossbar, caches, eviction, registers, control
===============  ================  =================================================  ========================================================

The PLL runs its VCO at 750 MHz: 25 MHz × 5 (feedback from CLKOP) × 6 (CLKOP
divider). The dividers are 6 for CLKOP and CLKOS and 8 for CLKOS2. The
core clock of 93.75 MHz gives one partition 1.96 cycles per row at full line
rate, so a partition can take every row of the four ports with up to 96% misses,
and it is loaded 66% at 70% hits.
There is no fabric-divided clock, and slow interfaces such as MDC run on clock
enables. Each of the eight clocks above except the forwarded one drives block
RAM or PLL inputs as well as flip-flops, so it needs one of the eight global
networks of the LFE5U-85F that reach fabric inputs. A ninth PLL output for the
SDRAM clock would take one of them first and leave core_clk on general routing,
which is why the SDRAM clock is formed from sdram_clk in the pin's ODDRX1F. Every domain is asynchronous to every other, the PLL outputs included.

=================  =================  ========================================  =============================================================================
From               To                 What                                      Method
=================  =================  ========================================  =============================================================================
rx_clk[p]          core_clk           data payload                              frame FIFO, descriptor FIFO with one Gray step per frame
core_clk           rx_clk[p]          FIFO read pointer                         Gray count over a power-of-two depth
rx_clk[p]          core_clk           frame events, clock alive                 toggle synchronizer, counters and watchdog in core_clk
core_clk           rx_clk[p]          clock lost                                toggle from the watchdog, never reset
rx_clk[p]          core_clk           control requests                          request stored whole in rx_clk, then a small asynchronous FIFO
rx_clk[p]          core_clk           receive FIFO peak                         four-phase handshake
rx_clk[p]          tx_clk             ARP request, received PAUSE               four-phase handshake
rx_clk[p]          tx_clk             XOFF level                                level synchronizer
core_clk           tx_clk             control replies                           small asynchronous FIFO, reply stored whole in tx_clk
core_clk           rx_clk[p], tx_clk  configuration                             four-phase handshake repeated without pause
core_clk           tx_clk             port up (``port_up_tx``)                  level synchronizer
core_clk           sdram_clk          port up                                   level synchronizer
tx_clk             sdram_clk          held by received PAUSE                    level synchronizer
core_clk           sdram_clk          partials, flush token                     asynchronous FIFO
sdram_clk          core_clk           flush complete                            toggle synchronizer
core_clk           sdram_clk          epoch                                     level synchronizer, value changes only while the core reset is asserted
sdram_clk          tx_clk             drain frames                              frame slots written in sdram_clk and read in tx_clk, handover toggle per slot
sdram_clk          tx_clk             frame length, resend flag                 held beside the handover toggle
tx_clk             sdram_clk          slot released, frame lost, frame started  release toggle per slot, flags held beside it
sdram_clk, tx_clk  core_clk           drain counters                            Gray counters
core_clk           ref_clk            soft reset request                        held bits with toggle handshake, close requests merge
ref_clk            core_clk           reset group busy                          level synchronizer
sdram_clk          core_clk           SDRAM calibration result                  held beside the calibrated level, taken once after its synchronizer
every domain       core_clk           other status and counters                 toggle events, Gray counters or level synchronizers
=================  =================  ========================================  =============================================================================

A register read never waits on another clock. The routed delay of every
crossing, and the skew within every Gray bus, is bounded by the shorter of the
two clock periods. A value held beside a toggle is registered in the edge that
flips the toggle and does not change until the other side has answered, and the
reader takes it only after the toggle has passed two synchronizer stages, so the
bound keeps it stable when read. The SDRAM calibration result is held in the
same way, loaded in the edge that raises its level and kept until the next
calibration ends. The epoch is held for the whole core reset, which outlasts its
synchronizer. The configuration handshake restarts by itself, so a destination
that leaves reset has a fresh copy within about 10 of its cycles.

Resets
======

Every domain has its own reset. The sources are PLL lock, the ``reset_n`` pin
and the ``SOFT_RESET`` register. Power-on, the pin and loss of PLL lock reset
every domain and the shell registers, and set ``EPOCH`` to 0.

A *core reset* is one reset group in three clocks (``core_reset``,
``core_sdram_reset``, ``core_tx_reset``). The reset block asserts the three
together and releases them only after each has been seen asserted in its own
clock for at least 16 cycles, so every toggle handshake and FIFO inside the
group restarts from idle at both ends. A core reset invalidates every line
(after the reset the walker of each cache erases all 512 lines in 5.5 µs, see
`Combining cache`_) and clears the eviction queues, the spill staging, the ring
pointers, the drain buffers and the receive FIFOs, whose read sides lie in
core_clk and whose write sides follow by the joint reset. Every reset that loses
rows or partials is a core reset plus the domain's own reset, and it increments
``EPOCH`` when it asserts. No partial from before it drains under the new epoch.

================  =========================================================  ===================================================================  =====================================================================
Soft reset        Logic reset                                                Lost                                                                 Untouched
================  =========================================================  ===================================================================  =====================================================================
bit p, rx_clk[p]  port p receive MAC and FIFO write side, plus a core reset  every row and partial in the card, every frame in the receive FIFOs  other receive MACs, transmit MACs, SDRAM controllers, shell registers
bit 4, tx_clk     all four transmit MACs, plus a core reset                  as above, drain buffers, queued control and ARP replies              receive MACs, SDRAM controllers, shell registers
bit 5, sdram_clk  both SDRAM controllers, plus a core reset                  as above, ring contents and reads in flight                          MACs, shell registers
bit 6, core       the core reset group only                                  every row and partial in the card, every frame in the receive FIFOs  MACs, SDRAM controllers, shell registers
================  =========================================================  ===================================================================  =====================================================================

During a core reset the receive MACs keep running and drop data frames while
their FIFO is in reset (counted in ``RX_DROPPED``). A register access to the core
returns status 2, and the shell registers answer normally. A MAC domain that
leaves reset takes the next copy of its configuration (see `Clocks`_), and the
port stays unconfigured (``PORT_STATUS`` [15:12] low) until the copy has
arrived.

Resets that reach only part of a running domain (the core group inside core_clk,
sdram_clk and tx_clk) are synchronized in assertion and release. Every boundary
between the part in reset and running logic is held idle (ready and valid low)
for the whole reset. The SDRAM controller returns no data for a read accepted
before a ``core_sdram_reset`` and abandons a block write whose 24 beats have not
all arrived. The rx_clk[p] reset asserts asynchronously, because the clock may be
stopped, and releases through two stages in rx_clk[p]. It clears every receive
register that another clock reads at once, without an rx_clk[p] edge. A receive
reset taken while the clock is stopped is seen on only the two edges of its
release, so every receive register that could carry an older value past them is
cleared by it as well. No port accepts a transfer
while the logic behind it is in reset, and the caches take no row while their
walker erases the lines. A transfer offered in the first cycle after a reset is
held by back-pressure and completes once the port is ready.

Each unit takes its reset from a register of its own (``reset_copy``), which
is placed among the unit's flip-flops and follows the source one cycle later.
Without it the core reset would drive about 3,700 flip-flops across the die,
and the register and transmit resets of the shell about 2,700 and 1,700. The
copies of one domain all lag by exactly one cycle, so the order in which units
enter and leave reset is unchanged, and the lag lies well inside the 16 cycles
for which the group is held. The reset sequencer and the spill FIFO between
core_clk and sdram_clk take the source. So do the valids of the streams that
leave the spill and drain logic, so that none of them is offered in the first
cycle of a reset. The register that drives the SDRAM read data valid into the
core is cleared by the copy, by the source and by the value that the source
will take on the next edge, so it is already low in the first cycle of a core
reset and the boundary still runs from a flip-flop.

A crossing whose two ends lie in different reset domains restarts from a reset of
either end. Every small FIFO is the common asynchronous FIFO, whose sides reset
jointly. Each side asks the other to reset until it has seen it in reset, and
the request flags are set by a side's own reset even while its clock is stopped.
The receive frame FIFO follows the same rule with its own handshake. Its read
side clears its Gray pointers only once it sees the write side's acknowledge,
and the write side clears its own only while it sees the request. The write side
takes no word and reports every fill as 0 until three rx_clk cycles after it has
joined. The fills are therefore right whichever of the request and pointer
synchronizers settles first, and however the bits of a pointer settle. A four-phase
handshake of the MAC returns to idle from a reset of either end, and a
destination reset in the middle of a transfer can take the held word once more,
which is harmless for every word that crosses this way. The event toggles of
the MAC are never reset, so a reset of one end never reads as an event at the
other. They and the event registers ahead of them start from 0, the value the
flip-flops take at configuration, because a receive clock can run before the
first receive reset asserts.

Counters
========

Every counter is 32 bits, counts up by one and wraps at 2^32. Port counters live
in their MAC port in core_clk and are reset only with the shell registers. Core counters
are cleared by every core reset.

The twelve counters of each port and the 56 core counters from ``ROWS[p]`` to
``GUARD_EVICTIONS[q]`` are kept in RAM (``counter_bank``), those of a port in
LUT RAM and those of the core in block RAM. One adder per bank visits the
counters in turn and adds the events that each has collected since its last
visit. A read of a port counter can therefore miss the events of the last 16
core_clk cycles before its request, and a read of one of these core counters
those of the last 60 (the number of counters in the bank plus four). A count is
exact once its events have stopped for that long. Each counter can collect 15
events between visits in a port and 127 in the core, more than the toggle
synchronizers of a port or the core's event inputs can deliver in one round. After a reset the bank writes every counter
once, and every count reads 0 until that clear round has ended.

======================  ==========  ===========================================================================================================================================
Counter                 Cleared by  Counts
======================  ==========  ===========================================================================================================================================
``RX_DATA_FRAMES``      shell       data frames committed to the FIFO, end frames included
``RX_CONTROL_FRAMES``   shell       control requests passed to the register block
``RX_FCS_ERRORS``       shell       frames of any kind with a bad FCS, runts and frames with RX_ER included
``RX_FORMAT_ERRORS``    shell       IPv4 frames to the port MAC with a bad IPv4 header, and frames to the port's IP address with a bad UDP checksum, UDP length or payload form
``RX_CUT_FRAMES``       shell       frames cut by receive clock loss
``RX_DROPPED``          shell       any other frame not taken (see *sabalan-preagg interface*, "Receive classification")
``RX_PAUSE_FRAMES``     shell       PAUSE frames received
``TX_PAUSE_FRAMES``     shell       PAUSE frames sent, zero quanta included
``TX_DRAIN_FRAMES``     shell       drain frames sent, markers and resends included
``TX_CONTROL_FRAMES``   shell       control replies sent
``ARP_REPLIES``         shell       ARP replies sent
``CLOCK_LOSS_EVENTS``   shell       transitions from up to down
``RX_FIFO_PEAK``        shell       highest receive FIFO fill in bytes (not a count, never wraps)
``FLUSH_COUNT``         core        completed flushes
``ROWS[p]``             core        rows from port p taken by the crossbar
``PARSER_DISCARDS[p]``  core        frames refused by the parser's length check
``HITS[q]``             core        rows that hit in partition q
``MISSES[q]``           core        rows that missed in partition q, guard evictions included
``GUARD_EVICTIONS[q]``  core        rows of partition q that evicted a line by an overflow guard
``PARTIALS_SPILLED``    core        partials passed into sdram_clk, padding excluded
``PARTIALS_DRAINED``    core        records of drain frames, counted when their frame is first built
``DRAIN_FRAMES``        core        drain frames started on a port, markers and resends included
``DRAIN_RESENDS``       core        lost drain frames started again on a port
``RING_PEAK_BLOCKS``    core        highest fill in blocks of any ring (a level, never wraps)
======================  ==========  ===========================================================================================================================================

Each frame counts in exactly one receive counter. A frame with a bad FCS counts
only in ``RX_FCS_ERRORS`` and a cut frame only in ``RX_CUT_FRAMES``. After a
completed flush with no core reset in between, ``PARTIALS_DRAINED`` equals
``PARTIALS_SPILLED``, and the sum of ``ROWS[p]`` equals the sum of ``HITS[q]``
and ``MISSES[q]`` when they are read at least 60 core_clk cycles after the last
row was taken.

Protocol models
===============

Two Murphi models, checked with rumur, fix the protocols of the drain and of
the cache pipeline. A k-induction proof checks the cache guards on the RTL at
full width, a PDR proof checks the eviction arbiter at its ports, and another
checks the SDRAM read data valid of the shell. ``make model`` runs all five and
builds every planted fault of the two models and of the arbiter and read data
valid proofs, each of which must be reported as an error. It is not
part of CI, and every run must end within five minutes. Verifier times below are for three
threads, and generating and compiling a model takes another 20 to 25 s. The
counterexample traces and the history of each model are in the run records
(``runs/``).

===========================  ==========================================================================  =====================  =============  ========
Model                        Scope                                                                       States                 Verifier time  Result
===========================  ==========================================================================  =====================  =============  ========
``model/drain_protocol.m``   eviction, flush token, spill, rings, drain scheduler, transmit ports, host  830,862                24 s           no error
``model/cache_pipeline.m``   one partition's cache pipeline, cycle by cycle                              2,258,240              83 s           no error
``model/cache_guard.sby``    guards of ``combining_cache`` at full width                                 k-induction, depth 12  2 s per task   proved
``model/evict_arbiter.sby``  ``evict_arbiter`` at its ports: grants, held output, order, wait, empty      PDR                    52 s           proved
``model/read_valid.sby``     read data valid of ``shell`` against the gate it replaced, reset structure   PDR, BMC to 24 steps   1 s per task   proved
===========================  ==========================================================================  =====================  =============  ========

Drain protocol model
--------------------

Every process is an explicit state machine, and a message that arrives in a
state that does not expect it is an error. The model has the smallest size at
which requests collide. It has two partitions, two ports of two frame slots
each, blocks of two partials, rings of two blocks and frames of three partials,
so that two frames share a block. The product's frames are seven whole blocks
and never share one, so the model covers a harder case than the product has,
and fault 5 below plants a fault in a rule that the product no longer needs. It runs
two flushes, one receive clock loss, a core reset and one more flush. One
partition ends its first run with a full ring and its second run empty.

=========  ======================================================================================================================================================================================
Property   Check
=========  ======================================================================================================================================================================================
Ownership  every evicted partial has exactly one owner (victim port, spill FIFO, staging or the held part of its ring), or a copy on the wire or at the host once its block is freed
Data       when the model is quiet after the last flush, the host holds every partial of every run of the current epoch and nothing else
Order      each record carries the offset of its index in the run, none lies beyond the run total, two totals of one run agree, and no frame of a flush starts on a port after that port's marker
Deadlock   every state but the quiet end state has a transition
=========  ======================================================================================================================================================================================

=====  =================================================  =========================================================================
Fault  Planted fault                                      Caught as
=====  =================================================  =========================================================================
1      ring blocks freed when the frame is handed over    ownership, the partials of a frame still in its slot have no owner
2      markers built once every frame is scheduled        a frame given back unsent by a down port is resent behind the marker
3      flush token passes an offered victim               a partial after the flush token
4      the slots of a port sent in any order              a marker waiting on a paused port is overtaken by the next flush's marker
5      a block shared by two frames freed with the first  the end-of-run frame reads the freed block (undefined value)
=====  =================================================  =========================================================================

Fault 4 was first found in the design itself, where the scheduler took the
lowest free slot and the transmit side sent whichever slot was ready. The model
fixed the rules of `Eviction and spill`_ and `Drain`_ that the faults break:
slots filled and sent in turn, the flush token only in a cycle without an offered
victim, blocks freed after the window in build order and a shared block with the
second frame, markers only after every frame is retired and never resent, a frame
of a down port given back unsent, and resends rebuilt from the ring.

The model leaves out PAUSE, so a port that holds a frame for a long time is not
covered, although the free choice of port covers a port that is never chosen.
Sequence counts are replaced by the order in which frames start on a port, the
window is folded into the sending state, and the wire holds one frame. A run
with two frames on the wire passed with 7,623,306 states in 297 s, too slow for
the limit. Building a frame is one step, so SDRAM latency, read batching, pointer
widths, the ring wrap and the 16-entry frame table are outside the model. The
core reset is atomic in its three clocks, and the joint reset of the FIFOs and
synchronizers is left to their own tests. Counters, the epoch crossing and
count-0 victims are not modelled.

Cache pipeline model
--------------------

One firing of the rule "cycle" is one core_clk cycle. It takes the inputs of the
cycle and computes every register of the next from the present ones, with the
stages and bypass selects of the RTL (see `Combining cache`_). A second rule
applies a core reset in any state, and the RAM starts undefined. The model has
two lines, three keys (two of them on one line), one accumulator of 4 bits in
halves of 2, addends of 3 and 4, a count from 0 to 5 with ``COUNT_LIMIT`` 5 and
three eviction places. The largest addend is a quarter of the range, as
measure² is of a 64-bit sum, and the three places let three operations be in
flight, so every pair of bypass distances meets in one compare.

==================  ==============================================================================================================
Property            Check
==================  ==============================================================================================================
Ownership and data  a ghost sum per key (rows fed minus victims pushed) equals the key's line whenever the pipeline is empty
No overflow         no add carries out of the high half, and no count leaves its range
Order               when flush_busy falls, every line is invalid and every row accepted before flush_start has left in a victim
Credits             free credits, operations in A to L and victims held add up to the queue size, and no victim meets a full queue
Reset               after a core reset in any state, stale lines are erased before a row can use them
Deadlock            with no rows and the victim sink ready, the cache is idle with an empty queue within 24 cycles
Defined values      no stage reads a field of an idle stage, of an invalid line or of a RAM read that met a write
==================  ==============================================================================================================

Every cover point was reached, among them guard evictions on the count and on
the top bit, a guard one add stale, hits forwarded from H and from G, a miss of
a line forwarded from distance 1, a carry into the high half and a RAM read that
met a write. Each planted fault is caught as a read of an undefined value, which
in the RTL would lose the data below. With the reset walker in front, each fault
fails on the first row taken after the walk.

=====  ================================  ============================================================================================
Fault  Planted fault                     Counterexample with rows only
=====  ================================  ============================================================================================
1      no bypass from G                  a row reads its line in the cycle in which the row three ahead writes it
2      no bypass from H                  rows K2, K1 (other line), K2 in three cycles, and the third takes the empty line as its base
3      no self-forward of the high half  K1 then K0 on the same line, and the victim of K1 would lose its high half
=====  ================================  ============================================================================================

The model decided that the line is written from the high-half adder at the end
of L rather than from a register after it, so that the bypass covers three
distances instead of four, and that the guard is skipped behind an operation
that started a new line on the same index, because a row behind a guard eviction
would otherwise evict the new line again. It showed that the miss bubble is not
needed for correctness. The reset walker, first a write port beside the
pipeline, now sends its erase operations through it, which removed a write-data
multiplexer from the RTL. The model leaves out the data width, which the guard
proof covers, the multipliers, the contents and order of the eviction queue, a
match at distances 1, 2 and 3 in one compare (which needs four places, while
every pair occurs), ``flush_start`` during a flush or with a row offered, and
the hit, miss and guard event outputs.

Guard proof
-----------

``model/cache_guard.sby`` binds ``model/cache_guard_check.sv`` into
``combining_cache`` and proves by k-induction with yices, ``COUNT_LIMIT`` at
2^32 − 1, that no count wraps (task count_a) and that in variant B neither
SUM(measure²) carries out of 64 bits nor SUM(measure × weight) overflows (task
guards_b). The multipliers are cut at the C-stage addend registers and replaced
by free values within the range of the products, so they are covered by
simulation only. The line RAM is the real one with arbitrary contents. The base
case spans 12 cycles after reset, which the erase walk fills, so the proof rests
on the induction step. A count guard at ``COUNT_LIMIT`` or ``COUNT_LIMIT`` − 1,
a guard skipped whenever the operation at distance 1 is on the same line, no
guard on the top bits, and no guard on SUM(measure²) each make the induction
fail. These faults are not part of ``make model``.

Read data valid proof
---------------------

``model/read_valid.sby`` binds ``model/read_valid_check.sv`` into ``shell``.
The MACs, the register block, the SDRAM lockstep and the PLL are cut out, so
their outputs and every clock are free (multiclock). From the
configuration values on, PDR proves in every step that ``mem_read_data_valid``
is low while ``core_sdram_reset`` is asserted and that it equals the register
and gate that it replaced, applied to the same ``memory_reset`` and
``core_sdram_reset``. A BMC run of 24 steps checks the same, and a cover run
reaches a beat in the cycle before a core reset and a beat after one.

The proof takes every register as sampling a settled value, so it cannot show
two registers that sample ``sdram_reset`` in its asserting cycle and disagree.
The script therefore also checks that exactly two registers take
``sdram_reset`` through logic, its own register in ``clock_reset`` and
``u_controller_reset_copy``, and that both are plain flip-flops without an
asynchronous set (see *sabalan-preagg clocks and resets*, "Resets").

=====  ===========================================================  ===========================================
Fault  Planted                                                      Found by
=====  ===========================================================  ===========================================
1      next value of ``core_sdram_reset`` left out of the clear     both assertions, BMC step 3
2      ``sdram_reset`` taken by the group register directly         structure check (three registers take it)
3      ``sdram_reset_q`` set by ``sdram_reset`` without a clock     structure check (one plain flip-flop)
=====  ===========================================================  ===========================================

With faults 2 and 3 the proof itself still passes.

Release checks
==============

==================================================  ===========================================================================================================================================================================
Check                                               Criterion
==================================================  ===========================================================================================================================================================================
Lint, short top-level tests, synthesis and packing  pass in CI for both variants, aimed at 20 minutes
Top-level testbench                                 self-checking against the reference model, with short frames, stalls, errors, resets and drifting clocks, and an AXI4-Stream monitor on every internal stream in every test
Cases of the reference model                        hot key, all-distinct keys with PAUSE, accumulator overflow, receive clock lost mid-frame and bad FCS equal the reference in both variants
Resets                                              each domain reset alone in mid-traffic, and an access offered in the first cycle after each reset ends, which completes
Full-length rate runs (Verilator)                   47.8 M rows/s at 70% hits without PAUSE, SDRAM data beats per clock reported, and the variant B full-scale case raising PAUSE and equal to the reference
Timing (nextpnr)                                    every clock met, hold included, on the committed seed and on at least one of three others, all four reported, with no allow-fail or allow-unconstrained option
Pins                                                every port has its ball and I/O standard, 173 of 365, identical in every image
Clock crossings                                     every crossing listed, synchronized and bounded in the routed delays
External interfaces                                 a timing budget for RGMII and SDRAM, assumed figures marked
Coverage                                            the testbench covers 90% of RTL lines
Netlist smoke test                                  passes on the synthesized netlist
Four-state run (Icarus)                             no unknown control output after reset
Shell placement                                     every shell cell at the same place in the routed golden, A and B images
Bitstreams                                          golden, A and B pack, and the flash image assembles
Protocol models                                     ``make model`` runs both models, the guard, arbiter and read data valid proofs and their planted faults, each run within five minutes
Mutation table                                      CI catches every planted fault, at least three, one in constraints or flow settings
Full-size runs                                      from a clean checkout, with figures and a record of each deciding run in ``runs/``
Known issues                                        every missed target, failing test and unbuilt part listed with its reason
==================================================  ===========================================================================================================================================================================

Known limitations
=================

The confirmation window of the drain rests on the assumption that a PHY stops
RXC within 1 µs of the loss of link. A PHY that keeps RXC running for longer
than the window's margin (see `Drain`_) lets the window of a frame in flight
close, and the ring frees its partials. The host then sees the loss as a gap in
the port's sequence count and as missing run offsets of the partition.

A channel whose read capture calibration does not find its pattern runs on
capture clock 9. ``SDRAM_STATUS`` reports it, but the card keeps running, and
the host must act on it (see *sabalan-preagg interface*, "SDRAM status").

Fallback to the golden image after a failed load cannot be tried without a board.
