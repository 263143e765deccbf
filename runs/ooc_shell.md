# Out-of-context timing of the SDRAM lockstep and the register block

The two shell units that carry most of their own logic were placed and routed
alone on the LFE5U-85F (grade 8, CABGA756), seed 1. An sdram_clk unit runs at
125 MHz in the image, so alone it must reach 167 MHz. The register block runs
in core_clk (93.75 MHz) and must reach 125 MHz alone.

```
yosys -p "read_slang /usr/local/share/yosys/ecp5/cells_bb.v bb.v rtl/common/sdp_ram.sv rtl/shell/sdram_controller.sv \
          rtl/shell/sdram_lockstep.sv --top sdram_lockstep; synth_ecp5 -nowidelut -top sdram_lockstep; \
          setattr -unset syn_useioff t:TRELLIS_FF; delete t:ODDRX1F t:TRELLIS_IO; write_json lockstep.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 167 --json lockstep.json --seed 1

yosys -p "read_slang rtl/shell/shell_pkg.sv rtl/common/sdp_ram.sv rtl/common/sync_bits.sv rtl/shell/register_block.sv \
          --top register_block; synth_ecp5 -nowidelut -top register_block; write_json register.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 --json register.json --seed 1
```

Here bb.v declares the `BB` buffer as a black box. Out of context there are no
pads, so the I/O register attribute is removed (nextpnr stops with an error on
a `syn_useioff` flip-flop it cannot place in an I/O cell), and the forwarding
ODDRX1F and the DQ buffers are deleted. The I/O registers are then timed as
fabric flip-flops.

## Results

| Unit | Target | Fmax (routed) | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|
| sdram_lockstep (two channels) | 167 MHz | 172.50 MHz | 1,680 | 99 | 1,899 | 2 |
| register_block | 125 MHz | 151.19 MHz | 2,345 | 25 | 880 | 1 |
| register_block with the narrow port buses (commit 1d84103) | 125 MHz | 132.29 MHz | 1,201 | 34 | 869 | 2 |

```
Info: Max frequency for clock 'clk': 172.50 MHz (PASS at 167.00 MHz)    sdram_lockstep
Info: Max frequency for clock 'clk': 151.19 MHz (PASS at 125.00 MHz)    register_block
```

## SDRAM lockstep: path by path

The first version reached 124 MHz. Each run below removed the path that the
previous one reported, without changing the cycle behaviour, which the
controller's unit simulation confirmed after every step (same command stream,
same efficiency).

| Step | Fmax | Critical path reported |
|---|---|---|
| first version | 124.15 MHz | head entry, bank state lookup, activate decision, data-bus timers |
| bank ready flag registered, timers loaded from the column decision | 134.50 MHz | read head, eight 19-bit block compares and order subtractions, flag |
| heads registered before the compare | 153.75 MHz | beat counter, first-beat strobe, order counter with two adders |
| room flags registered from the next pointers, one adder | 162.31 MHz | registered read head order, order subtraction, OR over slots |
| compares in a stage of their own | 159.57 MHz | write buffer block RAM (4.26 ns clock to out), LUT, write data register |
| one more register after the write buffer (write data three cycles after the request) | 175.56 MHz | passes |
| DQ through an instantiated BB | 162.58 MHz | data-bus timer, column decision, block queue shift |
| data-bus ready flags registered | 144.07 MHz | column decision, activation, queue shift into the head |
| queue update split by case, arrival placed from registers only | 172.38 MHz | passes, worst path from the read queue tail to the offer register (5.80 ns) |
| second block activated only behind a valid head | 169.12 MHz | passes |

The last row fixes a fault in the block queue: an emptied head kept its open
flag, so the second block could be activated in the cycle it was promoted, and
the activation would have been lost. The hazard compare is now three stages
long (head registered, compared, combined). The issue logic decides only when
both flags were computed for the current heads, so the deeper pipeline costs
nothing while a block is moving on the bus. The longer write data latency
moved the calibrated capture cycle from 8 to 9, which the calibration finds by
itself.

## SDRAM lockstep: paths between the channels

In the image each controller is placed beside its own pins, and the pins of
the two channels are on two edges of the die, 50 rows or more apart. The
full-size run of variant A (commit 9d5a55f) reached 97.30 MHz in sdram_clk
with 94 failing endpoints, all on paths that left one controller on a long
wire and then went through the shared handshake, the beat counter and its
carry chain, or back into the other controller.

```
sdram_clk: 10.28 ns (2.00 logic, 8.28 routing)
  from u_shell.u_sdram.channel1.running_TRELLIS_FF_Q (120, 33)
  to   u_shell.u_sdram.discard_beats_TRELLIS_FF_Q_5 (124, 56)
  longest net u_shell.u_sdram.channel_running[1] 2.89 ns (120, 33) -> (120, 87)
```

Every signal that leaves a controller now reaches a flip-flop of the lockstep
logic through at most one LUT4 and no carry:

- `running` and `block_ready` are registers in the controller, and the lockstep
  logic registers the AND of the two channels (`both_running`, `ready_seen`).
- A block is given to both controllers by a registered `issue` pulse, which
  they take without a handshake, so each block still enters both channels in
  the same cycle.
- Returned beats and their data are registered before they are counted, which
  adds one cycle of read latency. The discard count after a core reset is
  formed from the registered beats and the registered issue, so it stays
  exact.
- The write data request only enables the data counters, and the write room
  flag uses the data pointer as it stands. A slot is then seen free one cycle
  after its last word was requested.

The issue decision uses `ready_seen`, which describes the controllers one
cycle before the decision and two cycles before the block arrives.
`block_ready` is therefore formed from the controller's next state, and it
falls two cycles (`REFRESH_LEAD`) before a refresh becomes pending. A second
entry becomes busy only by taking a block, and the lockstep logic never issues
again within two cycles of an issue, so a high flag still holds when the block
arrives. Issues are at least three cycles apart, well inside the 24 cycles
that a block occupies the data bus. A simulation assertion in the controller checks every
block against the acceptance condition of the handshake (running, no refresh
pending, second entry free). It fires with a lead of one cycle.

The calibration used to enter RUN in the cycle after it found the pattern, so
two channels with different capture clocks entered RUN one cycle apart and
their refresh counters stayed one cycle apart. After a refresh on an idle
queue they then opened the next block one cycle apart, and channel 1 wrote
and returned the neighbouring beat. RUN now starts at the end of the search
window whatever capture clock was found. A second assertion, in the lockstep
logic, checks that both channels request write data and return read data in
the same cycles, and a third that no beat returns while none is counted.

| Run (seed 1) | Before (ef6864a) | After |
|---|---|---|
| sdram_lockstep alone, 167 MHz | 180.05 MHz | 172.50 MHz |
| controllers held in two boxes, 125 MHz | 107.02 MHz | 174.19 MHz |
| paths from a controller register with more than one LUT4 or a carry | 991 of 1,091 | 0 of 89 |
| LUT4 / CCU2C / FF | 1,694 / 99 / 1,827 | 1,680 / 99 / 1,899 |

The second row is the command above with `--freq 125` and a pre-place script
that holds every controller register, and the controller LUTs that feed only
it, in a box (x 96-118, y 84-95 for channel 0, x 120-126, y 22-45 for
channel 1). The centres of the boxes are 56 rows apart, and the lockstep
logic is left free. The path counts are taken from the synthesized netlist by
following every register of a controller through LUT4 and CCU2C cells to the
next register outside it. The worst paths before and after are:

```
before, boxes  9.34 ns  channel0.second_TRELLIS_FF_Q_6 (110, 86) -> handshake (107, 25)
                        -> channel0.head_TRELLIS_FF_Q_5 (112, 85), 8.05 ns routing
after, boxes   5.74 ns  issue_TRELLIS_FF_Q (110, 30) -> issue_pointer_next -> write_room_TRELLIS_FF_Q
after, alone   5.80 ns  write_buffer.memory.0.1.DOB8 (4.26 ns clock to out) -> buffer_word_late_TRELLIS_FF_Q_63
```

The 180.05 MHz of the tree before the change is above the 169.12 MHz of the
last step in the path-by-path table because of the commits since that run.
The drop to 172.50 MHz alone is the block RAM output path, which the
placement of this run put 17 rows from its register.

A lockstep testbench, which is not kept in the repository, drives
sdram_lockstep with two of the testbench SDRAM models. It writes and reads
random blocks of a pool of 48, changes the traffic mix every 4,500 to 9,000
cycles and asserts a core reset at a third of these changes. Every returned
word and last flag is compared, and the commands of the two channels must
match in every cycle. Each run lasts 300,000 cycles.

| Board delay of channel 1 | Capture clocks | Before (seeds 1-5) | After (seeds 1-5) |
|---|---|---|---|
| 4.75 ns, as channel 0 | 9 and 9 | 5 pass | 5 pass |
| 10.5 ns | 9 and 10 | 5 fail (4 with wrong words, 1 with refreshes one cycle apart) | 5 pass |

With both sources always ready, random blocks of a pool of 512 and no core
reset, the data bus carried a beat in 88.1, 87.8 and 87.8 % of the cycles
before the change and in 88.1, 87.8 and 87.9 % after it (seeds 1 to 3,
170,000 cycles each). The later issue and the earlier refresh hold cost no
measurable bandwidth.

## SDRAM I/O registers without reset

The full-size run of variant A on the RTL of commit 144bfc5 (`runs/pnr_a.md`)
failed sdram_clk by 0.22 ns on seven DQ enable registers of channel 0. Every
enable register loaded `reset || !stage_four.drive` through one LUT that
synthesis shared among the 32 pins of the channel, and the reset came from the
controller reset copy at (55, 5), whose net took 5.80 ns to reach the pins.
The command, bank and address registers had the same reset on their LSR
input, and the DQM registers through a LUT of their own. The enable registers
also came up at 0 (`REGSET` RESET), so DQ was driven from configuration until
the first clock edge of the reset.

The I/O registers now have no reset and no clock enable. The command, bank and
address registers load stage four of the command pipeline, the DQM registers a
register that holds `phase == INIT_WAIT` one clock ahead, and the DQ enable
registers one of four registers per channel, one per byte lane, that hold the
enable one stage ahead and release DQ in reset. In normal operation every pin
keeps its timing against the write data and the other pins. On entry into a
controller reset the pins take their reset values one clock later than
before, together, so the command and the beat due in the first clock of the
reset still leave. Every I/O register and its source start at the reset value
from configuration. `make synth` now runs `scripts/check_io_registers.py` on
the shell netlist:

```
before (commit 6ae1a32)
problem: sdram0_dq[4]: u_sdram.channel0.dq_pin[4].tristate_q_TRELLIS_FF_Q DI comes from LUT4 u_sdram.channel0.dq_pin[0].tristate_q_TRELLIS_FF_Q_DI_LUT4_Z
...
46 control and 64 DQ enable registers checked, constant outputs: sdram0_cke[0] sdram1_cke[0], 174 problems
after
46 control and 64 DQ enable registers checked, constant outputs: sdram0_cke[0] sdram1_cke[0], 0 problems
```

The lockstep alone was run out of context as in the first section. Out of
context the reset is a port and is not timed, and the I/O registers are fabric
flip-flops, so this run cannot see the path that failed. Its two critical
paths (the write buffer's block RAM output before, the issue logic into
channel 0's block queue after) do not touch the changed logic, and the
difference between them is one of placement.

The path itself was timed in a small in-context run. A wrapper, which is not
kept in the repository, feeds the request ports of `sdram_lockstep` from a
64-bit LFSR and folds its outputs into one pin. The SDRAM pins are at their
sites from `constraints/sabalan.lpf`, the clock enters on ball B3 with a
125 MHz constraint, and the controller reset copy is bound to
X55/Y5/SLICEA.FF0, where the full-size run placed it, by a pre-place script
that sets its `BEL` attribute. The memory reset copy is free.

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json pins.json --lpf pins.lpf --pre-place bind_reset.py \
             --seed 1 --timing-allow-fail --report report.json --detailed-timing-report
```

| Run (seed 1) | Before (commit 6ae1a32) | After |
|---|---|---|
| sdram_lockstep alone, out of context, 167 MHz | 172.50 MHz | 182.45 MHz |
| SDRAM pair with its pins, reset copy at (55, 5), 125 MHz | 118.25 MHz | 143.86 MHz |
| Latest arrival at a DQ enable register (TSDATA0) | 7.91 ns | 2.44 ns |
| Latest arrival at a command, address or DQM register (TXDATA0) | 8.36 ns | 2.96 ns |
| Latest arrival at a DQ output register (TXDATA0), logic unchanged | 4.08 ns | 3.62 ns |
| LUT4 / CCU2C / FF, lockstep alone | 1,680 / 99 / 1,899 | 1,705 / 99 / 1,907 |
| LUT4 / CCU2C / FF, shell | 13,996 / 1,728 / 17,305 | 14,043 / 1,728 / 17,313 |

The arrivals are taken from the detailed net timings of the run with pins and
do not include the setup time of the I/O register. Its critical paths are:

```
before  8.46 ns  u_controller_reset_copy (55,5) -> 5.47 ns -> channel0.control_pin[1].q_TRELLIS_FF_Q_DI_LUT4_Z (124,59)
                 -> 2.32 ns -> sdram0_dqm[3]$tr_io$IOL.TXDATA0 (126,89)
after   6.95 ns  u_controller_reset_copy (55,5) -> 5.45 ns -> channel0.stage_one_TRELLIS_FF_Q_1_LSR_LUT4_Z (119,61)
                 -> 0.64 ns -> channel0.stage_one_TRELLIS_FF_Q_15.LSR (117,59)
```

Each channel gains four lane registers and the DQM register and loses the
enable flag of stage four, which nothing reads now. The extra LUT4 come from
the DQM register's next value and from the choices of ABC.

The SDRAM unit benches (`sdram_lockstep`, `sdram_lockstep_skew`,
`clock_reset`) pass, and so do the 46 points of `make sdram-window`, the nine
checks of `make lint` and the four-state run of the golden image.
`make netlist-smoke-golden` (`JOBS=2`) passes on the netlist of the new RTL in
9 min, with both channels initialised against the timing-checked models from
the configuration values of the netlist. The golden core moves no data through
the SDRAM. The four-state runs and the netlist runs of A and B were not run,
because the netlist runs take 31 and 39 minutes (`runs/netlist_smoke.md`).

With the enable register planted one clock late (`tristate_q` behind an extra
flip-flop), both lockstep benches fail at the first calibration
(`capture 9 and 9, failed 11`), because the first beat of the pattern is no
longer driven. With the lane registers planted to drive DQ while the
controller is in reset, `sdram_lockstep` still passes. No bench here checks
that DQ is released in reset.

The change was not placed and routed at full size, so the 120.24 MHz of
sdram_clk in variant A has not been measured again. In the run with pins the
controller reset now limits the pair through the LSR of the pipeline stages,
with 1.05 ns of slack at 125 MHz, and a full-size placement may leave less. A
reset copy per channel beside its pins would take that path apart as well.
That the device loads `REGSET` into the I/O registers at configuration with
`GSR` disabled is assumed and was not tried on a board.

## Register block

The first run, with a 64-bit operation buffer in two block RAMs and a register
copy of each port's configuration, reached 144.61 MHz with 2,375 LUT4 and
1,427 flip-flops. Storing each operation as two 32-bit words in one block RAM
and taking the configuration straight from the registers left the read
multiplexer (18 shell registers and 17 per port, 86 sources of 32 bits) as the
critical path and as most of the LUTs: 151.19 MHz, 2,345 LUT4, 880 flip-flops.
The estimate for registers, counters, clocks and resets together is 2,000
LUTs, so this unit alone is above it.

## Register block with the narrow port buses

On the full-size placement of variant A the buses between the register block
and the four MAC ports carried 46,756 of half-perimeter wire
(`runs/pnr_full_size.md`, seventh series). Every port's twelve counters, FIFO
peak and flags ran to the block in parallel (1,596 nets), and the block drove
289 bits of configuration to each port (513 nets). The block now sends a 4-bit
select and takes back one registered 32-bit word per port, and it sends every
accepted shell write on a 41-bit write bus to all ports. Each port keeps its
own core_clk copy of its configuration in `port_registers`, from which its
receive and transmit copies are taken as before. The four flags per port stay
single wires. A counter read commits two core_clk cycles later.

The first netlist of the change let yosys merge registers with equal inputs.
The input registers of the four ports became one set whose outputs crossed the
die into each port's decode, and the block's write bus was merged with the
shell's registers of the core register port, which hold the same address and
data. The three register sets now carry `keep`, which costs 128 flip-flops in
the ports and 41 in the block and the shell.

Before is the tree at commit 6ae1a32 and after is commit 1d84103. The register
block alone was run with the command above at 125 MHz on seeds 1 to 3. The
shell figures come from `make synth`, and `mac_port` was synthesized with the
plain `synth_ecp5 -top mac_port` of `runs/ooc_mac_port.md`.

| Run | Before | After |
|---|---|---|
| register_block, LUT4 / CCU2C / FF after synthesis | 2,477 / 41 / 824 | 1,201 / 34 / 869 |
| register_block, TRELLIS_COMB after packing | 2,687 | 1,389 |
| register_block, Fmax on seeds 1 / 2 / 3 (MHz) | 132.17 / 138.66 / 139.78 | 132.29 / 133.53 / 133.94 |
| mac_port alone, LUT4 / FF after synthesis | 2,352 / 3,366 | 2,648 / 3,714 |
| shell (`build/flow/synth/shell.stat`), LUT4 / CCU2C / FF | 13,996 / 1,728 / 17,305 | 14,018 / 1,721 / 18,742 |

The read multiplexer of the block no longer holds the counters, so its LUTs
halve, and each port gains a 13-way word multiplexer and the write decode of
its copy. The shell gains 1,437 flip-flops, nearly all of them the four copies
of the configuration (289 bits each), the ports' input registers and the
returned words. On seeds 1 and 3 before the change and on seeds 1 and 2 after
it, the block's worst path runs from the slot records (`slot_ops`) through the
reply logic, which the change did not touch. Before the change on seed 2 it was
the read multiplexer into `shell_value`, and after it on seed 3 the write
decode into `PORT_MAC_LOW`. The 151.19 MHz of the first table came from an
older tree.

```
after, seed 1  7.56 ns  slot_ops.1.1_RAD_TRELLIS_FF_Q_1 -> slot_full_TRELLIS_FF_Q (2.41 ns logic, 5.14 ns routing)
before, seed 2 7.21 ns  op_address_TRELLIS_FF_Q -> shell_value_TRELLIS_FF_Q_22 (2.03 ns logic, 5.18 ns routing)
```

The wire was measured on the golden image (shell and stand-in core), which
places in about seven minutes on one thread. Both netlists came from `make
synth` and were placed with the committed constraints, the static placer,
seed 1, `--threads 1`, no regions and `--no-route` (449 s before, 414 s
after), and were read with `scripts/net_wire.py` under the prefix `u_shell`.

| Nets of the golden placement | Before (nets / wire) | After (nets / wire) |
|---|---|---|
| block to ports and back (`port_config`, `port_status`, or `config_write`, `status_select`, `status_word`, `port_flags`) | 2,112 / 18,864 | 185 / 2,565 |
| port input registers to the copy and the word multiplexer | none | 168 / 5,529 |
| configuration copy in the ports to the handshake registers | none | 1,092 / 8,914 |
| receive and transmit handshake registers and copies | 3,080 / 19,367 | 3,080 / 11,238 |
| all nets of `u_shell.port` | 32,397 / 115,317 | 33,462 / 100,132 |
| all nets of `u_shell` | 38,650 / 130,726 | 40,086 / 115,845 |

The buses between the block and the ports shrink from 18,864 to 2,565, but
the copies in the ports and their input registers add 14,443 of wire inside
the ports, because each port is spread over a large area in this placement.
The handshake registers, now fed from inside their port, draw together, so
the shell's wire falls by 11% in all. The placement's own estimate of core_clk
rose from 93.89 to 97.48 MHz, on one seed and without routing.

Not checked here: A and B were not placed at full size on the new RTL, so the
46,756 of A's placement has not been measured again, and the golden image
places the shell differently from A. `mac_port` was not placed and routed alone, so
its core_clk timing with the copy and the word multiplexer is not measured.
Out of context the buses between the block and the ports are unconstrained
ports and are not timed.

## SDRAM data-bus efficiency

The controller's unit simulation, which is not kept in the repository (two
timing-checking SDRAM models, board delays of 4.5 ns out and 0.5 ns back,
forwarded clock 3.83 ns late) measured the data bus on a saturated mix of
equal block writes and reads. The first batching logic decided before the flag
of the other direction had settled and so alternated one write with one read.
After the fix it keeps up to four blocks per direction.

| Mix | Batching | Efficiency |
|---|---|---|
| random write banks, drain reads of consecutive slots | alternating | 87.4 % |
| random write banks, drain reads of consecutive slots | up to 4 | 93.1 % |
| random write and read banks | up to 4 | 91.3 % |

Refresh costs about 1.2 points of this. The longest interval between two
refreshes was 927 clocks (7.4 us).

## Golden image with the final shell

The golden image (shell and the stand-in core, one flat synthesis with
`synth_ecp5` and no `-iopad`, the committed pin constraints, seed 1) packed
every SDRAM I/O register into its I/O cell (137 IOLOGIC and 21 SIOLOGIC, 114
of them on the SDRAM pins), placed the PLL at EHXPLL_UL next to the reference
clock ball, and met every clock.

```
Info: Max frequency for clock              '$glbnet$sdram_clk': 156.59 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$tx_clk': 146.26 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$core_clk': 129.37 MHz (PASS at 93.76 MHz)
Info: Max frequency for clock '$glbnet$phy1_rxc$TRELLIS_IO_IN': 155.62 MHz (PASS at 125.00 MHz)
```

It used 18,076 TRELLIS_COMB, 15,394 flip-flops and 21 DP16KD. This was not
the project flow, which synthesizes the shell on its own and locks its
placement.

## Not checked here

The I/O registers, the forwarded clock and the DQ buffers are not timed out of
context, and nextpnr-ecp5 does not time paths to pins at all; the SDRAM
interface budget covers them with assumed figures. Only seed 1 was run for
each unit, and the golden image was not run on other seeds.

The change to the channel paths was not placed and routed at full size, so
the 97.30 MHz of variant A has not been measured again. The boxes of the
second table stand in for the pins, and the placement of the lockstep logic
between them was left to nextpnr. The SDRAM models of the top-level testbench
have equal board delays, so only the lockstep testbench above covers channels
with different capture clocks.
