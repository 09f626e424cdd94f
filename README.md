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

**Status: release 1.3, at commit `636e70f` (run 023), is signed off, and
releases 1.2 (`8c8d24f`, run 022), 1.1 (`573a790`, run 021) and 1.0
(`8272455`, run 019) stay signed off.** Release 1.3 measures the reclaim
rate as the requirement states it: every port enqueues at full rate while
the victim's segment is walked, and the figure is the slope over eight walks
of 16 to 200 cells (record
[runs/019-reclaim-rate-all-ports.rst](runs/019-reclaim-rate-all-ports.rst)).
Its design and layouts are release 1.1's. One `make signoff` from a clean
checkout of `636e70f` (a fresh clone beside the specification's lock folder,
empty build folder and home) ended `SIGNOFF PASS` for the partition, the
released top and the ECO's top (`signoff/mesquite_top_storm_start.toml`),
the lock compared by each, with the routed levels byte for byte those of
release 1.1, a reclaim rate of 1.998 cycles a cell in each run's bench, and
every project check passed on both tops (record
[runs/021-release-1.3.rst](runs/021-release-1.3.rst)). Release 1.2 corrects
the interface specification and the specification where they left open or
misstated what the design does (record
[runs/020-release-1.2.rst](runs/020-release-1.2.rst)). Release 1.1 adds a
sticky storm-started status (`IRQ_STATUS` bit 2) and its interrupt enable
(`CONTROL` bit 3) to the top, as a functional ECO on release 1.0's routed
top; the partition and the ports are unchanged (record
[runs/017-release-1.1.rst](runs/017-release-1.1.rst)). A repair of transmit
and reset faults is in progress and parked as patches in
[repair/transmit-resets/](repair/transmit-resets/README.rst), outside the
build and CI (see [Open items](#open-items)).

Release 1.0: one `make signoff` from a clean checkout of `8272455` (a fresh
clone, empty build folder and home) ended `SIGNOFF PASS` at both levels, and
every project check passed: flat timing, hold at the typical corner,
hold-cell area, threshold mix, clock trees, scan shift of all 40 chains and
the four-state reset check. The record of that run is
[runs/015-release-1.0.rst](runs/015-release-1.0.rst). `make handoff` then
built every hand-off view in the same clone, its stand-alone constraints
timing within 0.001 ps of the source constraints. What stays open is listed
under [Open items](#open-items).
**RTL freeze** was declared at commit `29df5b4`; one change followed it, at
`4ae8099`, with its reason from the sign-off reports (see
[RTL freeze](#rtl-freeze)). The RTL has not changed since; the storm-start
change of release 1.1 is a patch in `eco/storm_start/` that make applies to a
copy.

## Targets and measured results

Every figure but the reclaim rate comes from the release run at `8272455`
(run 019); the reclaim rate comes from release 1.3's run at `636e70f` (run
023): `make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean
clone, which ran
`signoff run` on the partition and then on the top, and then `make
timing-checks`, `make scan-shift-port scan-shift-top SCAN_STAGE=final` and
`make reset-check`. `make skew-windows` and `make area-report` were run on
the same layout in a working copy whose routed levels have the same DEF
checksums. Setup and hold are worst slack with OCV derates and
uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | partition +80.1 / +295.3 / +325.2 ps; top +120.5 / +269.8 / +353.8 ps | 019 |
| setup, shift, SS / TT / FF | >= 0 | partition +4534.8 / +4589.1 / +4617.3 ps; top +3635.3 / +4260.8 / +4369.3 ps | 019 |
| hold, func, SS / TT / FF | >= 0 | partition +24.5 / +11.6 / +7.2 ps; top +41.1 / +26.1 / +14.5 ps | 019 |
| hold, shift, SS / TT / FF | >= 0 | partition +24.7 / +10.5 / +6.3 ps; top +41.1 / +26.1 / +14.5 ps | 019 |
| flat timing across the hierarchy (own check) | >= 0 | passes in both modes at SS, TT and FF (func SS setup +46.3 ps, func FF hold +8.9 ps) | 019 |
| hold at the typical corner (own check) | >= 0, both modes | partition +12.1 ps func, +11.1 ps shift; top with the partition's view +25.6 ps in both modes; flat passes in both modes | 019 |
| `core_clk` insertion, top pin to any sink | at most 600 ps | 503.3 ps at SS (late derate included), 310.8 ps at FF; partition alone 198.8 ps | 019 |
| port clock insertion | at most 350 ps | 272.6 ps at SS; partition alone 197.1 ps | 019 |
| `ring_clk` insertion | at most 600 ps | 416.5 ps at SS; partition alone 188.6 ps | 019 |
| skew | 80 ps in a partition domain, 100 ps `core_clk` across levels | partition domains at most 17.0 ps; `core_clk` 43.1 ps at SS, 35.8 ps at FF | 019 |
| hold-cell area | under 8% partition, 10% top | 6.14% partition (2,654 cells); 7.80% top (11,390 cells, 0.38% of the area at macro inputs) | 019 |
| SLVT | at most 35% of cells a level | partition 2.75% of cells (3.55% of area); top 5.99% of cells (4.03% of area) | 019 |
| utilization | 58% in the partition | 58% at floorplan; 64.7% of the core after routing | 019 |
| outlines and channels | at most 6,600 um2 partition, 167,200 um2 top; channels at most 10 um | 100.008 x 65.88 um (6,588.5 um2); 880 x 190 um (167,200 um2); channels 8.0 um | 019 |
| static IR drop | 3% a rail: 1.0% partition, 2.0% top | partition 0.199%; top 1.628% | 019 |
| DRC, LVS, routing | clean | partition: 0 DRC violations on 36 of 77 windows, LVS and routing pass; top: 0 violations on 335 of 1,672 windows, LVS and routing pass | 019 |
| scan | full scan, chains of at most 2,000 flops | 4 chains a partition (1,793 to 1,794 flops), 8 at the top (1,863 to 1,870); all 40 shift in simulation on the routed netlists | 019 |
| reset | no control output unknown after reset | four-state check passes in all 11 release orders | 019 |
| transmit and receive throughput | 128 bits per port cycle | 128 and 128 (lowest port, workload) | 019 |
| reclaim rate | at most 2.0 core cycles a cell, every port enqueuing | 1.998 in the bench of each of the three sign-off runs (1.997 to 2.000 in bench runs at `ba359d2` over four seeds and six port clock phase steps, [record](runs/019-reclaim-rate-all-ports.rst)) | 023 |
| coverage | 90% lines and branches | partition 100% lines, 99.55% branches; top 99.83% lines, 99.60% branches | 019 |
| mutants | 85% of all, 70% of control | partition 100% (80% of control); top 86.7% (85% of control) | 019 |
| power (no target) | | partition 5.81 mW on its workload at TT; top 166.6 mW with the partitions at 5.81 mW, the SRAMs at the specification's figures | 019 |
| cells | 24,000 a partition, 16,000 top own (estimates) | partition 15,530 synthesized, 20,368 routed; top own 86,106 routed | 019 |

The top's timing reads each partition through its timing view, and every
figure that involves an SRAM rests on the SRAMs' typical-only views and is an
estimate (see [doc/integration.rst](doc/integration.rst)).

Reports of the routed levels: the threshold mix and hold-cell area of each
level (`make area-report`, `build/reports/area.rst`), and the clock skew
windows (`make skew-windows`, `build/reports/skew_windows.rst`). On run 019
the skew windows show room for a scheduled clock arrival in place of the hold
cells at 1,581 top registers, which would spare 1,394 of the top's 11,390
hold cells (87.1 um2), and at 43 partition registers (50 of 2,654 cells).
The MAC inputs of the partition have no room: their windows end 290.9 ps
(median) short of the 327.6 ps that their hold cells give. No schedule has
been applied.

The layout records are in [runs/](runs/): the shift hold repair
([runs/013-shift-hold-repair.rst](runs/013-shift-hold-repair.rst)) and the
top's LVT clock tree
([runs/014-top-clock-tree-lvt.rst](runs/014-top-clock-tree-lvt.rst)) closed
the last two open items of run 016.

## Release 1.1

The ECO of release 1.1 is a patch on a copy of the released RTL and bench
(`eco/storm_start/`), a synthesis of the patched RTL with the release's
settings, and a scripted stage on run 019's routed top
(`flow/eco_top.tcl`): 160 gates and 15 scan flops taken in, 52 dead gates
swept, 11 hold buffers added on the change's nets, no released cell moved
or resized. Its record is
[runs/016-storm-start-eco.rst](runs/016-storm-start-eco.rst). Every figure
of both tops below comes from the release run at `573a790` (run 021):
`make -j2 signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` in a
clean clone, which rebuilt run 019's routed top and run 020's ECO top byte
for byte (same DEF checksums) and gave release 1.0's top the same figures
as its own release run. Release 1.2's run at `8c8d24f` (run 022) rebuilt
the same DEFs and gave every figure again but the ECO's mutant draw, and
release 1.3's run at `636e70f` (run 023) rebuilt them again and gave every
figure of run 022 but the reclaim rate. Release 1.0's figures are those of
run 019.

| target | specification | release 1.0 top (run 019) | release 1.1 to 1.3 top (runs 021 to 023) |
|---|---|---|---|
| setup, func, SS / TT / FF | >= 0 | +120.5 / +269.8 / +353.8 ps | +120.5 / +269.8 / +353.8 ps |
| setup, shift, SS / TT / FF | >= 0 | +3635.3 / +4260.8 / +4369.3 ps | +3635.9 / +4261.5 / +4369.9 ps |
| hold, func and shift, SS / TT / FF | >= 0 | +41.1 / +26.1 / +14.5 ps | +41.1 / +26.1 / +14.5 ps |
| flat timing (own check) | >= 0 | passes; func SS setup +46.3 ps, FF hold +8.9 ps | passes; func SS setup +46.3 ps, FF hold +8.9 ps |
| hold at TT (own check) | >= 0 | top with the partition's view +25.6 ps | top with the partition's view +25.6 ps; flat +18.7 ps |
| `core_clk` insertion and skew | 600 ps, 100 ps | 503.3 ps, 43.1 ps | 503.3 ps, 43.1 ps |
| hold-cell area | under 10% | 7.80% (11,390 cells) | 7.79% (11,401 cells) |
| SLVT | at most 35% of cells | 5.99% of cells | 5.99% of cells (4.02% of area) |
| static IR drop | 2.0% share | 1.628% | 1.628% |
| DRC, LVS, routing | clean | 0 on 335 of 1,672 windows; pass | 0 on 335 of 1,672 windows; pass |
| scan | chains of at most 2,000 | 8 top chains of 1,863 to 1,870 | 8 top chains of 1,870 to 1,877; all 40 shift on the routed netlists of both levels (run 022) |
| reset (own check) | no control output unknown | passes in 11 orders | passes in 11 orders on the patched RTL |
| throughput | 128 bits | 128 / 128 | 128 / 128 |
| coverage | 90% | 99.83% lines, 99.60% branches | 99.83% lines, 99.60% branches |
| mutants | 85% of all, 70% of control | 86.7%, 85% | run 021 86.7%, 85%; run 022 90%, 85% (`rx_stray` catches mutant 21; six survivors, all in released logic) |
| frozen against run 019 (ECO goals) | ports, pins, outline, placement, tree | -- | unchanged but for 15 flops added and 52 gates swept; 186 cells added, 0 moved, 0 resized, 531 nets rerouted |
| power (no target) | | 166.6 mW | 166.6 mW |
| cells | | 86,106 placed | 86,240 placed |

The project's timing checks now accept only tie cells and drivers without
loads among the drivers that the parasitics leave out, list them by kind,
and fail on any other (`make annotation-bad` shows it failing). Both tops
read 289 such drivers: 8 tie cells and 281 without loads (217 full-adder
carry outputs and 64 link bank read bits that nothing reads).

`make handoff` writes release 1.1's hand-off set to `build/handoff-1.1`
(the ECO's top with the partition of 1.0). Run in the release run's clone
at `573a790` after that run, it wrote 35 files to each set, and the stand-alone constraints of all 18 level, mode and
corner runs timed within 0.001 ps of the source constraints.
[doc/integration.rst](doc/integration.rst) describes both sets.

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
four-state reset check with its bad case, the bad cases of the own timing
checks, and the ECO's lint, cone check bad case and its design and bench on
the patched copy; then the partition through
placement, the equivalence proof of the placed partition, the scan shift
simulation of the placed partition and its bad cases, the early constraint
sign-off of both placed levels (which routes the partition for the top's
views) and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make signoff` | rebuilds both levels to GDS and the storm-start ECO on the released top, runs the whole `signoff run` of the partition (`SIGNOFF_JOBS` parallel jobs), then those of the released top and of the ECO's top side by side (`SIGNOFF_PAIR_JOBS`, 6 each; `SIGNOFF_FLAGS=--record` records their figures), and then the project's own checks of both tops, every one of them even when one fails; `make -j2 signoff` lays out the top and the ECO beside the partition's run. Run it alone on the machine: under a load of 20 on 15 cores a gate simulation of the partition ran out of its 20 minutes |
| `make eco-source`, `eco-bench` | the release's RTL and bench copied to `build/eco/storm_start/src` with the patches of `eco/storm_start/` applied, and the 12 runs of the ECO's bench on that copy; since the sign-off command allows a bench twelve runs, the run `storm_start` also holds `rx_stray`, after its own end checks and a reset of every domain |
| `make eco-cones` | synthesizes the patched RTL and finds the registers whose next state changed, by random words and a SAT sweep against the release's netlist; `eco-cones-bad` shows it failing on a bad input |
| `make eco-final` | the ECO on a copy of the released routed top (`flow/eco_top.tcl`), then the release's finish steps, in `build/eco/storm_start/final` |
| `make signoff-eco` | the whole `signoff run` of `signoff/mesquite_top_storm_start.toml`, which also checks the ECO's layout against the released one (`[frozen]`) |
| `make eco-timing-checks`, `eco-scan-shift`, `eco-reset-check` | the project's own checks on the ECO's top and patched RTL |
| `make port-final`, `make top-final` | a level from synthesis to GDS; `LEVEL-cts`, `-grt`, `-route` stop earlier |
| `make views` | the top's hand-off views: GDS, abstract, a Liberty view for each mode and corner, netlist, SPEF and the SDC of each mode |
| `make handoff` | the hand-off sets of both levels, release 1.0's in `build/handoff` and release 1.1's (the ECO's top) in `build/handoff-1.1`, with stand-alone constraints; `handoff-sdc-check` compares them with the source constraints and `handoff-sdc-bad` shows that comparison failing |
| `make area-report` | the threshold mix and hold-cell area of both levels in `build/reports/area.rst` |
| `make timing-checks` | flat timing, hold at the typical corner by level and flat (`typical-hold`), hold-cell area with the part at macro inputs, Vt mix and clock tree of the routed levels; `timing-checks-cases` shows each failing on a bad input |
| `make skew-windows` | the clock skew window of every register of the routed partition and flat top (ASAP and ALAP arrivals) and the hold cells that a scheduled arrival could spare, in `build/reports/skew_windows.rst`; `skew-windows-bad` shows it failing on bad inputs |
| `make scan-shift-port`, `make scan-shift-top` | the shift simulation of every chain (`SCAN_STAGE=final` for the routed netlists) |
| `make reset-check` | the four-state reset check in every release order |
| `make bench` | builds the testbench in Verilator and runs every run |
| `make model` | the Murphi model checks (needs the `rumur` package; outside CI) |
| `make images` | the layout pictures in `doc/images/` |

Everything is built under `build/`, which you can make a link to a cache
folder. Each step reruns when the content of its inputs changes.

## RTL freeze

The RTL was frozen at commit `29df5b4`, after the four-state reset check
found the drain command's registers unknown after reset and they were given
a reset. One change has followed, at commit `4ae8099`, each part with its
reason from a sign-off report:

- the test-mode bypass of `reset_sync` and the select of `clock_mux` are an
  inverter and an AO22 instantiated from the kit and kept through synthesis:
  the top's crossing check of run 009 found the raw `rst_core_n` reaching
  3,015 core registers in functional mode through the consensus term of the
  gate that synthesis had built for the bypass;
- each port clock mux takes the core tree as its scan clock: in run 009 the
  scan clock reached the port muxes through a chain of data buffers, and
  shift hold failed at the MAC outputs (-40 ps) and at `mac_txN_ready`
  (-25 ps), and in flat timing at -209 ps.

From here an RTL change needs a reason from a report, a review or a failing
test, written in its commit. The outlines are unchanged since freeze: the
partition's die 100.008 x 65.88 um with its core at (1.08, 1.08) to
(98.928, 64.8), and the top's die 880 x 190 um with its core at
(2.16, 2.16) to (877.824, 187.92), the partitions 4.86 um above the core's
south edge.

## Open items

Releases 1.0 to 1.3 are signed off (see the top of this file).

- Transmit and reset faults of release 1.1 (a port reset that loses more
  than four packets, gaps inside a packet, no closing beat after a core
  reset with the MAC stalled, reset synchronizer outputs used as data across
  domains, register writes lost in a core reset) are not yet mended in a
  release. The repair's RTL, tests, reset-use check and documents are parked
  as patches in [repair/transmit-resets/](repair/transmit-resets/README.rst),
  which also says what they pass and what is left: a new layout of both
  levels and its sign-off.

Items of 1.1:

- The ECO's mutant draw left seven survivors, all in released logic. Each
  is taken in [runs/018-eco-mutant-survivors.rst](runs/018-eco-mutant-survivors.rst):
  mutant 21 (a beat outside a frame parsed as PFC) now has a bench test of
  the ECO, `rx_stray`, held in the bench run `storm_start` (a bench has
  twelve runs at most), and the specification states the rule it tests; the
  six others are argued unreachable or within the specification's latency
  bounds, not proved. Release 1.2's whole run (run 022) counted the new
  test and caught mutant 21: 27 of 30 mutants (90%) and 17 of 20 control
  mutants (85%). Mutant 20 in the new read mux
  changes no output in the netlist that the draw mutates, as a small Yosys
  case shows (same record).
- The ECO's bench runs took 106 s in run 021 and 50 s in run 022 against
  the aim of 40 s.
- `storm_start` times its set-and-clear trials by stretching one low phase
  of the ring clock, which only that run does.
- A storm that starts and ends within a clear's 16 ring cycles of crossing
  is lost with reclaim disabled (review row E2); software reads bit 0 again
  32 ring cycles after each clear.

What remains open from release 1.0:

- Scheduled skew is analysed (`make skew-windows`) but not applied in the
  clock tree step; on run 019 it could spare 1,394 of the top's hold cells
  and 50 of the partition's, and the MAC inputs have no room.
- The bench runs took 63 s and 79 s in the release's whole runs, against the
  aim of 40 s. Putting the eight port clocks in one phase cut them to 29 s
  in an earlier trial; that setting has not been taken.
- Control-logic survivors at the partition (16 of 20 caught, which passes):
  a watchdog count bit of queue 5, the receive forwarding flag set at a
  frame's end (seen only with an illegal MAC stream), the threshold
  crossing's hold register loaded every cycle, and the ring reset
  synchronizer's first stage unreset. Survivors at the top are listed in its
  run's report (`build/signoff/mesquite_top/mutants`); they were argued
  unobservable or equivalent, not proved.
- The memories' clock pins take their clock between 31.4 ps before and
  30.8 ps after the earliest register at the slow corner, as their own leaf
  buffers stay RVT under the top's LVT tree; no check limits that lead.
- Sizes: no crossing depth brings the partition near its planned 24,000
  cells, and the top's own logic is 2.5 times its planned 16,000 cells; the
  plan's figures need correcting, with no logic added or cut.
- The DRC check runs the deck on 335 of the top's 1,672 windows (the
  sign-off command's sample); the partition's on 36 of its 77 windows.
- Unit benches in `tests/unit/` are developer tests and do not run in CI.
- No locked limit was found to misstate the requirements.
