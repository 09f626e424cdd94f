# Mesquite-PFCWD

Mesquite-PFCWD is the pause-storm watchdog and lossless transmit buffer of an
800G NIC with eight 100G ports, built in ASAP7 at 850 MHz. It stores each
port's transmit packets in eight priority queues, holds a queue while the link
partner pauses its priority with priority flow control (802.1Qbb), and drops a
queue whose pause lasts too long, so that the port's other priorities keep
flowing. On receive it passes the MAC stream to the host and removes PFC
frames. The block is one top (`mesquite_top`) with 17 SRAMs and eight copies
of one hardened port partition (`mesquite_port`).

![Routed top of release 1.6: eight partitions along the south edge, a data bank above each](doc/images/mesquite_top_routed.png)

**Status: release 1.6, at commit `904631b` (run 026), is signed off. Releases
1.5 (`5059a90`, run 025), 1.4 (`f08aedc`, run 024), 1.3 (`636e70f`, run
023), 1.2 (`8c8d24f`, run 022), 1.1 (`573a790`, run 021) and 1.0
(`8272455`, run 019) stay signed off at their commits.**

Release 1.6 mends gaps inside a packet on `mac_txN` while a reclaim walk runs
on the same port. The transmit read engine's link reads and frees now go
before the reclaim walker's, at the link bank's read port and at the free
store, and the walker reads the next cell from the entry returned in the
same cycle and frees through a four-entry FIFO, so it makes up the slots
that the engine takes. The free store frees a walked cell only while three
places stay open for the engine. The top is laid out anew from that RTL; the
partition's RTL and layout are release 1.5's. The testbench's run `storm`
now also holds `reclaim_gaps`, which fails on release 1.5's RTL and passes
now, and its same-port order check no longer reads a torn status sample.

One `make signoff` from a clean checkout of `904631b` (a fresh clone beside
the specification's lock folder, empty build folder and home) ended
`SIGNOFF PASS` for the partition and the top, the lock compared by each, and
every project check passed: flat timing, hold at the typical corner,
hold-cell area, threshold mix, clock trees, scan shift of all 40 chains and
the four-state reset check. The record of that run and of the repair's
tests is
[runs/024-release-1.6-reclaim-gaps.rst](runs/024-release-1.6-reclaim-gaps.rst).
`make handoff` built the hand-off set from the same layouts, its
stand-alone constraints timing within 0.001 ps of the source constraints.
What stays open is listed under [Open items](#open-items).

## Targets and measured results

Every figure comes from the release run at `904631b` (run 026):
`make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` in a
clean clone, which ran `signoff run` on the partition and then on the top,
and then `make timing-checks`, `make scan-shift-port scan-shift-top
SCAN_STAGE=final` and `make reset-check`; or, where the run column says so,
from `make area-report`, `make skew-windows` and `make depth-sweep` in a
working copy whose routed levels have the DEF checksums of run 026, or from
release 1.4's run where the run column names it. Setup and hold are worst slack with OCV derates and uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | partition +144.2 / +288.0 / +323.2 ps; top +45.6 / +260.8 / +349.1 ps | 026 |
| setup, shift, SS / TT / FF | >= 0 | partition +4513.2 / +4580.3 / +4615.6 ps; top +3542.5 / +4301.1 / +4459.5 ps | 026 |
| hold, func, SS / TT / FF | >= 0 | partition +27.4 / +13.3 / +8.0 ps; top +45.6 / +30.5 / +16.4 ps | 026 |
| hold, shift, SS / TT / FF | >= 0 | partition +24.6 / +9.7 / +4.1 ps; top +47.0 / +30.5 / +16.5 ps | 026 |
| flat timing across the hierarchy (own check) | >= 0 | passes in both modes at SS, TT and FF (func SS setup +27.1 ps, func FF hold +8.9 ps, shift FF hold +8.9 ps) | 026 |
| hold at the typical corner (own check) | >= 0, both modes | partition +14.4 ps func, +10.4 ps shift; top with the partition's view +30.2 ps func, +30.2 ps shift; flat +20.7 ps func, +20.7 ps shift | 026 |
| `core_clk` insertion, top pin to any sink | at most 600 ps | 515.1 ps at SS (late derate included), 323.7 ps at FF; partition alone 218.0 ps | 026 |
| port clock insertion | at most 350 ps | 269.5 ps at SS; partition alone 191.3 ps | 026 |
| `ring_clk` insertion | at most 600 ps | 467.7 ps at SS; partition alone 171.0 ps | 026 |
| skew | 80 ps in a partition domain, 100 ps `core_clk` across levels | partition domains at most 14.9 ps; `core_clk` 47.8 ps at SS, 44.7 ps at FF | 026 |
| hold-cell area | under 8% partition, 10% top | 5.91% partition (2,581 cells); 8.46% top (12,940 cells, 0.50% of the area padding memory inputs) | 026, area report |
| SLVT | at most 35% of cells a level | partition 2.10% of cells (3.05% of area); top 4.44% of cells (3.21% of area) | 026, area report |
| utilization | 58% in the partition | 58.3% at floorplan; 65.1% of the core after routing | 026 |
| outlines and channels | at most 6,600 um2 partition, 167,200 um2 top; channels at most 10 um | 100.008 x 65.88 um (6,588.5 um2); 880 x 190 um (167,200 um2); channels 8.0 um | 026 |
| static IR drop | 3% a rail: 1.0% partition, 2.0% top | partition 0.157%; top 1.626% | 026 |
| DRC, LVS, routing | clean | partition: 0 DRC violations on 36 of 77 windows, LVS and routing pass; top: 0 violations on 335 of 1,672 windows, LVS and routing pass | 026 |
| scan | full scan, chains of at most 2,000 flops | 4 chains a partition of 1,800 flops, 8 at the top (1,919 to 1,926); all 40 shift in simulation on the routed netlists | 026 |
| reset | no control output unknown after reset | four-state check passes in all 11 release orders | 026 |
| reset uses (own check) | a reset synchronizer's output clears every register it reaches | 0 findings at the partition and at the top | `make reset-uses` (CI) |
| transmit and receive throughput | 128 bits per port cycle | 128 and 128 on every port in the workload run | 026 |
| full rate at every crossing depth | 128 bits per port cycle at `CROSSING_DEPTH` 6 to 12 | 128.000 at each depth: the workload's transmit and receive, and streams of 64, 96, 128 and 192 bytes, on release 1.4's RTL; not run again for release 1.6 | depth sweep, 024 |
| reclaim rate | at most 2.0 core cycles a cell, every port enqueuing | 1.866 in the bench of both sign-off runs | 026 |
| coverage | 90% lines and branches | partition 100% lines, 99.59% branches; top 100% lines, 99.82% branches | 026 |
| mutants | 85% of all, 70% of control | partition 100% (90% of control); top 90% (85% of control) | 026 |
| power (no target) | | partition 4.00 mW on the workload run's activity at TT; top 157.6 mW with each partition counted at a fixed 5.81 mW (the top's sign-off configuration, from release 1.0's partition run) and the SRAMs at the specification's figures (see Open items) | 026 |
| cells | 24,000 a partition, 16,000 top own (estimates) | partition 15,719 synthesized, 20,444 routed; top own 43,702 synthesized, 87,994 routed | 026 |

The top's timing reads each partition through its timing view, and every
figure that involves an SRAM rests on the SRAMs' typical-only views and is an
estimate (see [doc/integration.rst](doc/integration.rst)).

Reports of the routed levels: the threshold mix and hold-cell area of each
level (`make area-report`, `build/reports/area.rst`), and the clock skew
windows (`make skew-windows`, `build/reports/skew_windows.rst`), both run on
a working copy whose routed DEFs are run 026's. The skew
windows show room for a scheduled clock arrival in place of the hold cells
at 2,199 top registers, which would spare 2,068 of the top's 12,940 hold
cells (129.4 um2), and at 22 partition registers (26 of 2,581 cells). The
MAC inputs of the partition have no room: their windows end 281.9 ps
(median) short of the 307.8 ps that their hold cells give. No schedule has
been applied.

`make handoff`, run in the same working copy, wrote the hand-off set of 35
files to `build/handoff`, and the stand-alone constraints of all 12 level,
mode and corner runs timed within 0.001 ps of the source constraints
(largest difference 0.000 ps).

The layout records are in [runs/](runs/).

## Earlier releases

Releases 1.0 to 1.5 stay buildable and signed off at their commits; their
records hold their figures. Release 1.5 ([runs/023-release-1.5.rst](runs/023-release-1.5.rst),
run 025 at `5059a90`) corrects three statements of the documents and
rebuilt release 1.4's layouts byte for byte. Release 1.4
([runs/022-release-1.4-transmit-reset-repair.rst](runs/022-release-1.4-transmit-reset-repair.rst),
run 024 at `f08aedc`) mends five transmit and reset faults in the RTL of
both levels (a port reset loses at most four packets, the data bank read
takes every slot that its pace allows, a core reset with ready low still
ends the cut packet, each domain sees another's reset only through a
synchronizer of its own, and a write during a core reset is left unserved),
takes release 1.1's storm-start change into the RTL and lays both levels
out anew; the storm-start ECO's files stay in the tree outside the build and
CI and run at `636e70f` ([eco/README.rst](eco/README.rst)). Release 1.0 ([runs/015-release-1.0.rst](runs/015-release-1.0.rst),
run 019 at `8272455`) is the first layout of both levels. Release 1.1
([runs/017-release-1.1.rst](runs/017-release-1.1.rst), run 021 at
`573a790`) adds the sticky storm-started status (`IRQ_STATUS` bit 2) and its
interrupt enable (`CONTROL` bit 3) as a functional ECO on release 1.0's
routed top ([runs/016-storm-start-eco.rst](runs/016-storm-start-eco.rst)).
Release 1.2 ([runs/020-release-1.2.rst](runs/020-release-1.2.rst), run 022
at `8c8d24f`) corrects the interface specification and the specification.
Release 1.3 ([runs/021-release-1.3.rst](runs/021-release-1.3.rst), run 023
at `636e70f`) measures the reclaim rate with every port enqueuing, 1.998
cycles a cell. The `make signoff` of releases 1.1 to 1.3 rebuilds release
1.0's layouts byte for byte, patches the top with the ECO and signs off both
tops.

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
| `build/reports/` | made by `make area-report` and `make skew-windows`: threshold mix and hold-cell area, clock skew windows |
| `build/handoff/` | made by `make handoff`: the hand-off set with its own README |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
Verilator, KLayout, OpenROAD-flow-scripts with the ASAP7 platform, and the
`signoff` command, which is the project's sign-off. The test command is

    make check

It runs what CI runs, in two chains side by side: lint, the reference model's
tests, sign-off's design, testbench, coverage and mutant checks, the
four-state reset check with its bad case, the reset-use check of both levels
with its bad case, and the bad cases of the own timing checks; then the
partition through placement, the equivalence proof of the placed partition,
the scan shift simulation of the placed partition and its bad cases, the
early constraint sign-off of both placed levels (which routes the partition
for the top's views) and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs the whole `signoff run` of the partition and then of the top (`SIGNOFF_JOBS` parallel jobs; `SIGNOFF_FLAGS=--record` records their figures), and then the project's own checks of the routed levels, every one of them even when one fails; `make -j2 signoff` lays out the top beside the partition's run. Run it alone on the machine: under a load of 20 on 15 cores a gate simulation of the partition ran out of its 20 minutes |
| `make port-final`, `make top-final` | a level from synthesis to GDS; `LEVEL-cts`, `-grt`, `-route` stop earlier |
| `make views` | the top's hand-off views: GDS, abstract, a Liberty view for each mode and corner, netlist, SPEF and the SDC of each mode |
| `make handoff` | the hand-off set of both levels in `build/handoff`, with stand-alone constraints; `handoff-sdc-check` compares them with the source constraints and `handoff-sdc-bad` shows that comparison failing |
| `make area-report` | the threshold mix and hold-cell area of both levels in `build/reports/area.rst` |
| `make timing-checks` | flat timing, hold at the typical corner by level and flat (`typical-hold`), hold-cell area with the part at macro inputs, Vt mix and clock tree of the routed levels; `timing-checks-cases` shows each failing on a bad input |
| `make skew-windows` | the clock skew window of every register of the routed partition and flat top (ASAP and ALAP arrivals) and the hold cells that a scheduled arrival could spare, in `build/reports/skew_windows.rst`; `skew-windows-bad` shows it failing on bad inputs |
| `make scan-shift-port`, `make scan-shift-top` | the shift simulation of every chain (`SCAN_STAGE=final` for the routed netlists) |
| `make reset-check` | the four-state reset check in every release order |
| `make reset-uses` | follows each reset synchronizer's output to the registers and ports it reaches, at both levels, and fails on any that it does not clear; `reset-uses-bad` shows it failing on a bad case |
| `make bench` | builds the testbench in Verilator and runs every run |
| `make depth-sweep` | the workload and streams of 64, 96, 128 and 192 bytes at every `CROSSING_DEPTH` from 6 to 12, each on a copy of the RTL with that depth; fails on any transmit or receive figure under 128 bits a port cycle |
| `make model` | the Murphi model checks (needs the `rumur` package; outside CI) |
| `make images` | the layout pictures in `doc/images/` |

Everything is built under `build/`, which you can make a link to a cache
folder. Each step reruns when the content of its inputs changes. The
storm-start ECO's rules of releases 1.1 to 1.3 (`eco/eco.mk`,
`tools/eco.mk`) are not read by this Makefile; see
[eco/README.rst](eco/README.rst).

## RTL freeze

The RTL was frozen at commit `29df5b4`, after the four-state reset check
found the drain command's registers unknown after reset and they were given
a reset. The changes that followed are listed here, each with its reason in
its commits.

At commit `4ae8099`, from sign-off reports:

- the test-mode bypass of `reset_sync` and the select of `clock_mux` are an
  inverter and an AO22 instantiated from the kit and kept through synthesis:
  the top's crossing check of run 009 found the raw `rst_core_n` reaching
  3,015 core registers in functional mode through the consensus term of the
  gate that synthesis had built for the bypass;
- each port clock mux takes the core tree as its scan clock: in run 009 the
  scan clock reached the port muxes through a chain of data buffers, and
  shift hold failed at the MAC outputs (-40 ps) and at `mac_txN_ready`
  (-25 ps), and in flat timing at -209 ps.

For release 1.4, from failing bench tests and the reset-use check: the
storm-start change of release 1.1 taken from its ECO patch, and the repair
of the five transmit and reset faults listed under Earlier releases (the
commits from `023802d` to `f08aedc`). For release 1.6, from a failing bench
test: the arbitration of the top's transmit columns, where the engine goes
first and the reclaim walker makes up its slots (`f97debc` and `0bfbfe6`). The partition's floorplan aims at
58.5% utilization, so that its 15,719 cells keep the outline of every
release: the partition's die 100.008 x 65.88 um with its core at (1.08,
1.08) to (98.928, 64.8), and the top's die 880 x 190 um with its core at
(2.16, 2.16) to (877.824, 187.92), the partitions 4.86 um above the core's
south edge.

## Open items

Release 1.6 is signed off, and releases 1.0 to 1.5 stay signed off at their
commits (see the top of this file).

Items of releases 1.4 to 1.6:

- The top's mutant draw in run 026 caught 27 of 30 (90%) and 17 of 20
  control mutants (85%), and left six survivors, the same six as in
  releases 1.1 to 1.5: the threshold crossing's pending flag and the history
  writer's bank write enable stuck at 1, an inverted bit of a receive FIFO's
  read pointer synchronizer, two free chain count bits stuck at 0 and the
  reporting crossing's capture stuck at 1. Record 018 argues them
  unreachable or within the specification's latency bounds; none is
  proved. The partition's draw left two control survivors (a watchdog count
  bit of queue 5 and the threshold crossing's hold register loaded every
  cycle).
- The bench's twelve runs took 62 s at each level in run 026, against the
  aim of 40 s; run `storm` now also holds `reclaim_gaps` (about 5 s more),
  and other jobs ran beside that run. Putting the eight port clocks in one
  phase cut the runs in an earlier trial; that setting has not been taken.
- The engine's free is never refused, so its data read never waits for the
  free store: the specification's Free cells section gives the reason, and
  an assertion in the read engine held in every bench run of a build with
  assertions enabled. It is not proved.
- The reclaim rate moves with the phase of the traffic to the walks, so the
  bench starts its rate traffic at a fixed cycle. On release 1.6's RTL it
  read 1.859 to 1.883 over seeds 1 to 4 and 1.862 to 1.871 over ten
  traffic starts in a probe build; on an intermediate RTL a start one ring
  frame later read 2.008 (record 024).
- In a trial with 56 queues in storm at once, each reclaim took about 136
  core cycles, paced by the victim selector's history reads; the
  specification gives no bound for that case.
- The testbench prints error times in picoseconds under the label ns.
- `make depth-sweep` was not run on release 1.6's RTL.
- `storm_start` times its set-and-clear trials by stretching one low phase
  of the ring clock, which only that run does.
- A storm that starts and ends within a clear's 16 ring cycles of crossing
  is lost with reclaim disabled (review row E2); software reads bit 0 again
  32 ring cycles after each clear.
- The power figures (partition 4.00 mW, top 157.6 mW) take their
  activity from the whole workload run, which since release 1.4 also holds
  the long packet pairs with host gaps on one port (21 us simulated instead
  of 9 us). Its average activity is lower, so these figures are no measure
  of power at full rate on every port; release 1.0's partition read
  5.81 mW. The top's figure and its drop count each partition at that
  fixed 5.81 mW, not at the partition's 4.00 mW.

What remains open from release 1.0:

- Scheduled skew is analysed (`make skew-windows`) but not applied in the
  clock tree step.
- The memories' clock pins take their clock between 32.8 ps before and
  46.8 ps after the earliest register at the slow corner (run 026), as their own leaf buffers stay RVT under the
  top's LVT tree; no check limits that lead.
- Sizes: no crossing depth brings the partition near its planned 24,000
  cells, and the top's own logic is 2.5 times its planned 16,000 cells; the
  plan's figures need correcting, with no logic added or cut.
- The DRC check runs the deck on 335 of the top's 1,672 windows (the
  sign-off command's sample); the partition's on 36 of its 77 windows.
- Unit benches in `tests/unit/` are developer tests and do not run in CI.
- No locked limit was found to misstate the requirements.
