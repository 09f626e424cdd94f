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

**Status: first full pass. Not signed off.** Both levels are routed to GDS
and have been through whole sign-off runs in both modes at every corner
(run 010 in [runs/](runs/)). The partition's run ends `SIGNOFF OPEN` with
25 checks passed and its mutant check open; the top's run is given under
[Open items](#open-items). What fails stands in
[signoff/pending](signoff/pending). **RTL freeze** was declared at commit
`29df5b4`; one change followed it, at `4ae8099`, with its reason from the
sign-off reports (see [RTL freeze](#rtl-freeze)).

## Targets and measured results

The layout figures come from commit `b1a4d17`: the partition as laid out
in run 010 and the top as laid out in run 013 (`make top-final`), with the
whole sign-off run of each level and `make timing-checks` on that layout
(run 010 in [runs/](runs/)). Bench, coverage and mutant figures come from
those whole runs. Setup is read at the slow corner and hold at the fast
one, with OCV and uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| partition cells (synthesis) | 24,000 planned, ceiling 48,000 | 15,530 at `CROSSING_DEPTH` = 12 | 001, 010 |
| top own cells (synthesis) | 16,000 planned, ceiling 32,000 x 1.5 | 41,043, 14,959 of them flops (plan to be corrected) | 003, 010 |
| partition outline | 58% utilization | die 100.008 x 65.88 um, core 97.848 x 63.72 um | 010 |
| top outline | about 880 x 190 um, channels at most 10 um | die 880 x 190 um, core 875.664 x 185.76 um, channels 8.0 um | 010 |
| partition routed cells | | 20,041 (3,936.7 um2), 2,486 of them hold cells | 010 |
| top routed cells | | 87,777 (11,792.9 um2), 13,308 of them hold cells | 013 |
| setup, both modes, every corner | >= 0 | partition +92 ps, top +89 ps (sign-off, worst of both modes) | 010, 013 |
| hold, both modes, every corner | >= 0 | partition +9.7 ps, top +12.4 ps (sign-off, worst of both modes) | 010, 013 |
| flat timing across the hierarchy | >= 0 | shift passes at every corner; func hold passes; func setup -3.3 ps at 11 endpoints from `mac_txN_ready` (open) | 013 |
| hold-cell area | at most 8% partition, 10% top | 6.10% partition, 8.93% top | 010, 013 |
| SLVT share | at most 35% a level | 0.96% partition, 4.03% top | 010, 013 |
| insertion delay | at most 600 ps core and ring, 350 ps port clocks | partition alone at most 249.9 ps; flat at the slow corner `core_clk` 662.6 ps and `ring_clk` 735.9 ps (open), 367.9 and 435.0 ps at the fast corner; port clocks at most 301.8 ps | 013 |
| clock skew | at most 80 ps in a partition domain, 100 ps core across levels | partition at most 28.0 ps (own check; sign-off's skew items pass); `core_clk` register skew across the levels 94.5 ps slow, 50.9 ps fast; memory clock pins, scheduled ahead by design (R7), are counted apart | 013 |
| IR drop | 1.0% partition, 2.0% top | partition 0.19%; top 1.63% on VDD and 1.45% on VSS, each partition counted at 4.94 mW (an estimate: the memories' and partitions' power is what their Liberty and the configuration state) | 010, 013 |
| DRC, LVS, routing | clean | partition: DRC, LVS and routing pass; top: LVS and routing pass, DRC fails V6 spacing in the grid's via stacks (open, fix at `b005f51` not yet checked) | 010, 013 |
| scan chains | 4 a partition, top by flop count, at most 2,000 flops | 4 a partition; 8 at the top; all 40 shift in simulation on the routed netlists (`make scan-shift-port scan-shift-top SCAN_STAGE=final`) | 010, 013 |
| four-state reset check | no control output unknown after reset | passes in 11 release orders (CI at `b1a4d17`) | reset check |
| transmit throughput | 128 bits per port cycle | 128 (lowest port, workload) | 010 |
| receive throughput | 128 bits per port cycle | 128 | 010 |
| reclaim rate | at most 2.0 core cycles a cell | 2 | 010 |
| rate at the data-bank-limited lengths | below 128 by the specification | 116.075 at 80 bytes | 010 |
| coverage | 90% lines and branches | partition 100% lines, 99.55% branches (all ten runs); top 99.83% lines, 99.60% branches | 010, 013 |
| mutants | 85% of all, 70% of control | partition 25 of 30 (open), 16 of 20 control; top 26 of 30, 17 of 20 control | 010, 013 |
| power | | partition 5.02 mW on the workload at the typical corner; top 159.2 mW on the workload at the typical corner, the partitions at 4.94 mW each (an estimate, with the memories' power from the specification's figures) | 010, 013 |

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
| `make timing-checks` | flat timing, hold at the typical corner by level and flat (`typical-hold`), hold-cell area with the part at macro inputs, Vt mix and clock tree of the routed levels; `timing-checks-cases` shows each failing on a bad input |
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

The design is **not signed off**. What stands open, by class:

Function:

- The partition's mutant check catches 25 of 30 mutants against the 26 that
  85% needs (16 of 20 in control logic, which passes), with all ten bench
  runs listed. The five survivors in the partition: the core-status
  request synchronizer's first stage inverted, `u_watchdog.pending[7]`
  stuck at 0 in the send condition, `u_queue_state.chain_queue[1]`
  inverted in a compare, bit 12 of the receive frame counter stuck at 0,
  and `u_queue_state.leave_ready[3]` stuck at 1. No bench run pauses only
  priority 7 on port 0 or counts 4,096 frames; these need better tests.
  Control survivors: a watchdog count bit of queue 5, the receive
  forwarding flag set at a frame's end (seen only with an illegal MAC
  stream), the threshold crossing's hold register loaded every cycle, and
  the ring reset synchronizer's first stage unreset.
- The bench runs take 61 s against the aim of 40 s.
- Mutant survivors at the top of the function run at `e3c9c63` (19, 20, 23,
  25, 93, 100, 109) were argued unobservable or equivalent, not proved.

Timing and clocks:

- Flat timing across the hierarchy misses setup by up to 3.3 ps at 11
  endpoints at the slow corner, each from `mac_txN_ready` through the top's
  port buffer and one hold cell into the partition's ready fan-out, behind
  the partition's own hold padding of the MAC inputs. The top's sign-off,
  which reads the partition's timing view, passes these paths.
- Flat insertion at the slow corner is 662.6 ps on `core_clk` and 735.9 ps
  on `ring_clk` against 600. The figure moves from layout to layout (ring
  646.8 ps in run 010 with the same settings); a tree of low-threshold
  buffers (run 011) cut `core_clk` to 607.1 ps but raised skew and hold
  cells, and was taken back.

Project:

- The top's levels check fails while the partition's mutant check does.
- Sizes: no crossing depth brings the partition near its planned 24,000
  cells, and the top's own logic is 2.5 times its planned 16,000 cells; the
  plan's figures need correcting, with no logic added or cut.
- The top's configuration gives each partition 4.94 mW from run 009; the
  partition's run 010 reads 5.02 mW.
- Unit benches in `tests/unit/` are developer tests and do not run in CI.

The top's whole run of run 013 (`signoff run signoff/mesquite_top.toml -j 8
--record` at `be5d095`, whose top inputs equal `b1a4d17`'s) ended
`SIGNOFF FAIL mesquite_top (not signed off): 25 passed; failed: drc, clocks,
constrained; open: levels`. Crossings, equivalence, RTL, bench, coverage,
mutants, gate-level simulation, slack, electrical, power, IR, LVS, routing,
macros and the constraint checks passed. What failed:

- drc: 48,853 V6 spacing markers in the via stacks from the rails to the M7
  straps. Commit `b005f51` spaces those cuts; a layout with it (run 014)
  passes slack and electrical, but no DRC run of it has finished.
- clocks: clock slew 99.1 ps against 60 at 19 pins of one leaf net of the
  core tree (`u_col1.u_link_unit.forward_entry`), at the typical corner.
- constrained: in shift, the partitions' 32 scan outputs are unconstrained
  at the top, since the partition's timing views are written with
  `test_mode` low, which gates the scan outputs; the partition's own run
  times them, and the views need a shift-mode arc.
- levels stays open while the partition's mutant check fails.

The figures and sign-off results above are those of `b1a4d17`; the grid
change at `b005f51` is the only layout change after it.

Each failing sign-off item stands in [signoff/pending](signoff/pending) with
its figure.
