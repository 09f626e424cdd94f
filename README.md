# Mesquite-PFCWD

Mesquite-PFCWD is the pause-storm watchdog and lossless transmit buffer of an
800G NIC with eight 100G ports, built in ASAP7 at 850 MHz. It stores each
port's transmit packets in eight priority queues, holds a queue while the link
partner pauses its priority with priority flow control (802.1Qbb), and drops a
queue whose pause lasts too long, so that the port's other priorities keep
flowing. On receive it passes the MAC stream to the host and removes PFC
frames. The block is one top (`mesquite_top`) with 17 SRAMs and eight copies
of one hardened port partition (`mesquite_port`).

![Routed top: eight partitions along the south edge, a data bank above each](doc/images/mesquite_top_routed.png)

**Status: first full pass. Not signed off.** Both levels are routed to GDS and
have been through whole sign-off runs in both modes at every corner; the items
that fail stand in [signoff/pending](signoff/pending) and under
[Open items](#open-items). **RTL freeze** is declared at commit `29df5b4`
(see [RTL freeze](#rtl-freeze)).

## Targets and measured results

The layout figures come from the flow of commit `7ddc5ea`, laid out by
`make top-final`, and from the whole sign-off run of each level and the
project's own checks of that layout (run 009 in [runs/](runs/)). Bench
figures come from the testbench at commit `e3c9c63` (the sign-off bench,
coverage and mutant checks of that commit). Setup is
read at the slow corner and hold at the fast one, with OCV and uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| partition cells (synthesis) | 24,000 planned, ceiling 48,000 | 15,541 at `CROSSING_DEPTH` = 12 | 001, 009 |
| top own cells (synthesis) | 16,000 planned, ceiling 32,000 x 1.5 | 40,889, 14,959 of them flops (plan to be corrected) | 003, 009 |
| partition outline | 58% utilization | die 100.008 x 65.88 um, core 97.848 x 63.72 um | 009 |
| top outline | about 880 x 190 um, channels at most 10 um | die 880 x 190 um, core 875.664 x 185.76 um, channels 8.0 um | 009 |
| partition routed cells | | 19,929 (3,915.5 um2), 2,378 of them hold cells | 009 |
| top routed cells | | 92,525 (12,182.2 um2), 17,686 of them hold cells | 009 |
| setup, both modes, every corner | >= 0 | partition: +128 ps func (SS), +4.50 ns shift; top: met in func, see the open items for shift | 009 |
| hold, both modes, every corner | >= 0 | partition: +6.6 ps func (FF); -20 ps at one scan input in shift; top: -45 ps at 148 MAC outputs and -25 ps at 20 endpoints in shift (open) | 009 |
| flat timing across the hierarchy | >= 0 | func passes at the slow, fast and typical corners; shift hold -209 ps (open) | 009 |
| hold-cell area | at most 8% partition, 10% top | 5.83% partition, 11.35% top (open) | 009 |
| SLVT share | at most 35% a level | SLVT 0.54% partition, 3.86% top | 009 |
| insertion delay | at most 600 ps core and ring, 350 ps port clocks | partition alone at most 243 ps; flat, core_clk 710.5 ps and ring_clk 874.8 ps (open), port clocks within 350 ps | 009 |
| clock skew | at most 80 ps in a partition domain, 100 ps core across levels | partition 48 ps (sign-off); core_clk across levels 213.9 ps slow, 100.8 ps fast (open) | 009 |
| IR drop | 1.0% partition, 2.0% top | partition 0.17% (1.16 mV); top 2.62% on VDD and 2.31% on VSS with the partitions counted at 0 W (open) | 009 |
| DRC, LVS, routing | clean | partition: DRC, LVS and routing pass; top: LVS passes, router clean | 009 |
| scan chains | 4 a partition, top by flop count, at most 2,000 flops | 4 a partition (at most 1,794); 8 at the top (at most 1,870); all 40 shift in simulation on the routed netlists | 009 |
| four-state reset check | no control output unknown after reset | passes in 11 release orders | reset check |
| transmit throughput | 128 bits per port cycle | 128.000 (lowest port, workload) | bench |
| receive throughput | 128 bits per port cycle | 128.000 | bench |
| reclaim rate | at most 2.0 core cycles a cell | 2.000 | bench |
| rate at the data-bank-limited lengths | below 128 by the specification | 116.075 at 80 bytes | bench |
| coverage | 90% lines and branches | top: 99.8% lines, 99.6% branches; partition: 83.9% and 81.0% on the workload run alone (open) | 009 |
| mutants | 26 of 30, 14 of 20 control | top: 26 of 30, 17 of 20 (run function at `e3c9c63`); partition: 16 of 30, 8 of 20 on the workload run alone (open) | 009 |
| power | | partition 4.94 mW on the workload at the typical corner; top's run counted each partition at 0 W | 009 |

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: levels, clocks, memories, the queue protocol, pipelines, floorplan |
| [doc/interface.rst](doc/interface.rst) | every port and register, frame formats, reset outcomes, what happens where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [model/README.rst](model/README.rst) | the protocol model checks and the reference model |
| [tests/reset/README.rst](tests/reset/README.rst) | the four-state reset check |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
Verilator, KLayout, OpenROAD-flow-scripts with the ASAP7 platform, and the
`signoff` command, which is the project's sign-off. The test command is

    make check

It runs what CI runs, in two chains side by side: lint, the reference model's
tests, sign-off's design, testbench, coverage and mutant checks, and the
four-state reset check with its bad case; then the partition through
placement, the equivalence proof of the placed partition, the scan shift
simulation of the placed partition and its bad cases, the early constraint
sign-off of both placed levels (which routes the partition for the top's
views) and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs the whole `signoff run` of the partition and then of the top, and the project's own checks |
| `make port-final`, `make top-final` | a level from synthesis to GDS; `LEVEL-cts`, `-grt`, `-route` stop earlier |
| `make timing-checks` | flat timing, hold-cell area, Vt mix and clock tree of the routed levels; `timing-checks-cases` shows each failing on a bad input |
| `make scan-shift-port`, `make scan-shift-top` | the shift simulation of every chain (`SCAN_STAGE=final` for the routed netlists) |
| `make reset-check` | the four-state reset check in every release order |
| `make bench` | builds the testbench in Verilator and runs every run |
| `make model` | the Murphi model checks (needs the `rumur` package; outside CI) |
| `make images` | the layout pictures in `doc/images/` |

Everything is built under `build/`, which you can make a link to a cache
folder. Each step reruns when the content of its inputs changes.

## RTL freeze

The RTL is frozen at commit `29df5b4`, after the last change that these runs
called for: the four-state reset check found the drain command's registers
unknown after reset, and they were given a reset. From here an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. The outlines at freeze are those of the table above: the partition's
die 100.008 x 65.88 um with its core at (1.08, 1.08) to (98.928, 64.8), and
the top's die 880 x 190 um with its core at (2.16, 2.16) to
(877.824, 187.92), the partitions 4.86 um above the core's south edge.

## Open items

The design is **not signed off**. What stands open, by class:

Function:

- The partition's own run judges coverage and mutants on the workload run
  alone, the one run its design lists: 83.9% of lines and 81.0% of branches,
  16 of 30 mutants. Its ten bench runs together reach 100% and 99.6%; listing
  them would make the partition's gate-level simulation repeat all ten on
  both netlists, which needs a faster bench first.
- The bench runs take 61 s against the aim of 40 s.
- Mutant survivors at the top (19, 20, 23, 25, 93, 100, 109) were argued
  unobservable or equivalent, not proved: 25, 93 and 109 equivalent by a
  counting argument, 20 unreachable while the core clock is faster than the
  port clock, 19 only with an illegal MAC stream, 23 and 100 only as latency
  within what the specification leaves open.
- `rtl/watchdog.sv:71` (the 16-bit pause count saturating, about 79 ms of
  pause) and `rtl/reclaim_walker.sv:70` are not covered.

Logic:

- The raw core reset reaches a core register through the gate into which
  synthesis merged the test-mode bypass of the reset synchronizer, so the
  crossing check fails; which register it reaches changes with each
  synthesis. A kept mux cell for the bypass is the fix, and an RTL change.

Timing and clocks:

- Shift mode at the top: 148 MAC outputs miss output hold by up to 45 ps and
  20 `mac_txN_ready` paths miss hold by up to 25 ps, because the port trees,
  reached through the root muxes under the partitions, clock early against
  the mean arrival of `scan_clk`. Flat timing shows the same at -209 ps.
- The partition misses shift hold by 20 ps at `scan_in[3]`, whose first flop
  is on the port tree; the flow checks scan inputs against `core_clk` only.
- The top's trees are long and uneven: flat insertion 710.5 ps on `core_clk`
  and 874.8 ps on `ring_clk` against 600, `core_clk` skew across the levels
  213.9 ps against 100, with the gated host receive registers and register
  crossings last. The top's hold cells (11.35% of its area against 10%)
  follow from that spread.
- `port_clk_0` to `port_clk_7` reach their root mux unbuffered, which the
  electrical check fails; the flow takes down the builder's inverter pair at
  the pin and should leave one buffer there.
- The top's IR drop is 2.62% on VDD and 2.31% on VSS against 2%, worst at
  the link bank of column 4, and that run counted each partition at 0 W,
  because the partition's timing views carry no power (review case S5). The
  top's configuration now gives each partition the 4.94 mW of its own run;
  no whole run of the top has used that figure yet.
- The top's whole sign-off run of run 009 had not reached its DRC, gate-level
  simulation, mutant, clock and constraint checks when this README was
  written; run 009 lists what it had reached.

Project:

- No row of `runs/signoff.csv` exists yet, so sign-off's `record` check fails
  at both levels.
- Sizes: no crossing depth brings the partition near its planned 24,000
  cells, and the top's own logic is 2.5 times its planned 16,000 cells; the
  plan's figures need correcting, with no logic added or cut.
- The scan shift simulation runs in Verilator, not in the simulator the team
  uses for the reset check; a run of it there was not tried.
- Unit benches in `tests/unit/` are developer tests and do not run in CI.

Each failing sign-off item stands in [signoff/pending](signoff/pending) with
its figure.
