# Four-state run after reset

The four-state run (*sabalan-preagg verification*, section "Four-state run") now fails unless the core
leaves reset, carries 48 rows through a flush and the drain to the transmit pins, and reads back the
port status and error counters. Each image is run with the receive clocks running from time 0
(`four_state_V`) and held low until 40 µs (`four_state_held_V`). It was run on the RTL of commit 3073d39
and on copies of RTL in the build folder, which are not committed:

* sequencer mended: 3073d39 with `clock_reset.sv` also clearing `seen_core`, `seen_sdram` and `seen_tx`
  while `register_reset`, `sdram_reset_q` or `tx_reset` is asserted.
* sequencer mended and event start values: as above, and `events` in `mac_receive.sv` and
  `mac_transmit.sv` gets the start value 0 that `toggles` already has.
* sequencer and receive side mended: commit 113345f, which holds the sequencer mend of commit 53b72e5,
  with the receive-side RTL of commits 4ff4854 and 701f022 applied.
* sequencer and receive side mended, event start values: as above, with `events` given the start value 0
  in both MACs.

The last copy is the RTL that was then committed (commit 40d554b), where `make -k -j3 fourstate` gives the
same result (below).

```
make -k -j3 fourstate                  # worktree on 3073d39, second, third and fourth copy
tb/fourstate/run_fourstate.sh A        # first copy
tb/fourstate/run_fourstate.sh G        # third copy, and with the start value in mac_transmit only
```

| RTL | Receive clocks running | Receive clocks held | `make -k -j3 fourstate` |
|---|---|---|---|
| 3073d39 | FAIL in A, B and G, core still in reset | FAIL in A, B and G, no reply | 68 s, planted check passed in 16 s |
| sequencer mended | FAIL in A, unknown bytes in the reply to the counter read | FAIL in A, no reply | not run (A alone 120 s) |
| sequencer mended, event start values | PASS in A, B and G | FAIL in A, B and G, no reply | 119 s, planted check passed in 17 s |
| sequencer and receive side mended | FAIL in A, B and G, unknown bytes in the reply to the counter read | FAIL in A, B and G, as running | 160 s with other runs on the machine, planted check passed in 15 s |
| sequencer and receive side mended, event start values | PASS in A, B and G | PASS in A, B and G | 180 s, planted check passed in 19 s |

## Core reset

On 3073d39 `CORE_VARIANT` answers status 2 to every read from the first at about 2 µs to the limit at
105 µs, in all three images:

```
FAIL four_state_A: the core is still in reset (CORE_VARIANT answers status 2)
FAIL four_state_B: the core is still in reset (CORE_VARIANT answers status 2)
FAIL four_state_G: the core is still in reset (CORE_VARIANT answers status 2)
```

The seen counters keep their unknown start values, so the group sequencer never leaves `GROUP_ASSERT`.
Clearing them with the domain reset of their clock is enough for the core to leave reset in all three
images.

## Port counters

With the sequencer mended, variant A takes the rows, flushes and drains exactly (20 drain frames with 8 records,
an end of run from every partition, a marker from every port, and the sums of every key equal to the
rows sent). The last request reads the port counters, and its reply leaves port 0 with unknown data:

```
ERROR at 256973.000 ns: unknown control output 1111110011110001xxxx0000000000000101110000...
ERROR at 259282.000 ns: port 0: frame of type 0800, 346 bytes, unknown from byte 58
FAIL four_state_A: unknown control output 1111110011110001xxxx0000000000000101110000...
```

Every counter read that crosses from rx_clk or tx_clk is unknown on all four ports (offsets 0x06 to 0x0B
and 0x0E), while `CLOCK_LOSS_EVENTS` and `RX_FIFO_PEAK` read correctly. The event toggles in
`mac_receive` and `mac_transmit` start at 0 and are never reset, but the `events` registers that feed
them have no start value. The first rx_clk or tx_clk edge therefore xors an unknown into every toggle,
and nothing clears it. On the device both registers start at 0 from configuration, which, as with the
sequencer's counters, nothing stated or checked. Giving `events` a start value of 0 in the copy lets the
running case pass in A, B and G:

```
39 control replies, 20 drain frames with 8 records, runs ended 1111111111111111, markers from ports 1111
PASS four_state_reset
```

The golden image answers 4 requests and sends no drain frame.

## Held receive clocks

In the held case no request on port 0 is answered, on 3073d39 and on the first two copies:

```
FAIL four_state_held_A: no reply to the read of ID
FAIL four_state_held_B: no reply to the read of ID
FAIL four_state_held_G: no reply to the read of ID
```

A probe of the first copy read `paused_tx` unknown on all four ports at 30, 50 and 90 µs, while
`rx_enabled` and `port_up` were 1 from 50 µs. The transmit side holds every reply behind that unknown
PAUSE state, the receive-side registers that were cleared only on an rx_clk edge. The transmit pins stay known, so the case fails on the
missing reply. It passes once the receive side is mended (below).

## Receive side mended

With the sequencer and the receive side mended the held case is answered, and both cases of every image fail only at the
counter read. In the held case the first unknown byte is `TX_PAUSE_FRAMES` of port 0 (byte 98 of the reply), so the
receive counters are now known and only the transmit toggles are unknown. With the start value in
`mac_transmit` alone, the held case of G passes and the running case still fails from byte 58
(`RX_FCS_ERRORS`). A probe of that copy shows why. The receive clocks run from time 0, and the
`rx_reset` of port 0 reads unknown at 10 ns, low from 20 to 100 ns and asserted from 110 ns. The first
rx_clk edge at 4 ns already xors the unknown start value of `events` into the toggles, and the clear
without a clock of the receive-side mend cannot act before `rx_reset` asserts. With the start value in both MACs
every case passes:

```
fourstate-G: PASS four_state_G
fourstate-G: PASS four_state_held_G
check fourstate-planted passed in 19s
check fourstate-B passed in 162s
check fourstate-A passed in 180s
```

A and B each answer 39 requests with the clocks running and 37 with them held, and drain 20 frames with
8 records. `make -k -j3 fourstate` took 180 s of wall time, of which each variant spends about 90 s per
case.

## Checks seen to fail

| Check | Bad input | Report |
|---|---|---|
| core leaves reset | RTL of 3073d39 | `the core is still in reset (CORE_VARIANT answers status 2)` |
| unknown output and unknown frame byte | sequencer copy | `port 0: frame of type 0800, 346 bytes, unknown from byte 58` |
| only replies and drain frames | an ARP request for port 0 added to a copy of the bench | `port 0: unexpected frame of type 0806 to 020000000001` |
| per-key sums | one key expected once more in a copy of the bench | `key 00014b91 drained as count 6 ..., expected 7 ...` |
| markers, ends of run, sums | frames of port 3 ignored in a copy of the bench | `markers seen from ports 0111 only` |
| planted check | run without `+FORCE_UNKNOWN` on 3073d39 | exit 1, no report of an unknown control output |

## On the committed RTL

Commit 40d554b gives `events` the start value 0 in both MACs, after the sequencer and receive-side mends
were merged. `make -k -j3 fourstate` on it, with five other runs on the machine:

```
check fourstate-G passed in 24s
check fourstate-planted passed in 14s
check fourstate-A passed in 144s
check fourstate-B passed in 156s
```

## Open

* The run drains 8 records. Eviction before a flush, soft resets, clock loss and a receive reset with a
  stopped clock are not part of it (the top-level suites cover the last).
