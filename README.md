# Mesquite-PFCWD

Mesquite-PFCWD is the pause-storm watchdog and lossless transmit buffer of an
800G NIC with eight 100G ports, built in ASAP7 at 850 MHz. It stores each
port's transmit packets in eight priority queues, holds a queue while the link
partner pauses its priority with priority flow control (802.1Qbb), and drops a
queue whose pause lasts too long, so that the port's other priorities keep
flowing. On receive it passes the MAC stream to the host and removes PFC
frames. The block is one top (`mesquite_top`) with 17 SRAMs and eight copies
of one hardened port partition (`mesquite_port`).

![Placed top: eight partitions along the south edge, a data bank above each](doc/images/mesquite_top_placed.png)

**Status: trial netlist. Not signed off.** Both levels are synthesized and
placed; clock trees, routing, GDS and the full sign-off run are open (see
[Open items](#open-items)).

## Targets and measured results

Figures come from commit `b882cc2`: runs 001 to 006 in [runs/](runs/), and the testbench figures of the clean-checkout CI run of that commit (`make check`, 7 steps passed in about 30 minutes). A
placed figure is at the slow corner with OCV and uncertainty, ideal clocks,
scan flops and clock gates in.

| target | specification | measured | run |
|---|---|---|---|
| partition cells (synthesis) | 24,000 planned, ceiling 48,000 | 15,548 at `CROSSING_DEPTH` = 12 (12,898 to 15,493 over depths 6 to 12) | 001 |
| top own cells (synthesis) | 16,000 planned, ceiling 32,000 x 1.5 | 40,725, 14,959 of them flops (plan to be corrected) | 003 |
| partition utilization | 58% | 58.1%, die 100.0 x 65.9 um | 002 |
| top die, channels | about 880 x 190 um, channels at most 10 um | 880 x 190 um, channels 8.0 um | 006 |
| partition setup WNS, placed | >= -59 ps core, >= -64 ps port | +134.1 ps core, +83.7 ps port, +984.9 ps ring | 002 |
| top setup WNS, placed | >= -59 ps core, >= -64 ps port | +110.3 ps core, +295.4 ps port (worst), +584.8 ps ring | 006 |
| hold at every corner | >= 0 | not yet repaired (before the clock tree): top core -9.1 ps at FF | 006 |
| SLVT share | at most 35% a level | 0.0% partition, 1.6% top | 002, 006 |
| scan chains | 4 a partition, top by flop count, at most 2,000 flops | 4 a partition (at most 1,507); 8 at the top (at most 1,870) | 002, 006 |
| transmit throughput | 128 bits per port cycle | 128.000 (lowest port, workload) | bench, CI |
| receive throughput | 128 bits per port cycle | 128.000 | bench, CI |
| reclaim rate | at most 2.0 core cycles a cell | 2.000 | bench, CI |
| rate at the data-bank-limited lengths | below 128 by the specification | 116.075 at 80 bytes | bench, CI |
| receive latency | at most 3 port + 5 core cycles | 7.26 ns, the planned 2 port + 4 core cycles (partition unit bench); at most 8.16 ns pins to `host_rx` including the top register | bench |
| coverage | 90% lines and branches | 99.7% lines, 99.0% branches | CI |
| mutants | 26 of 30, 14 of 20 control | 24 of 30, 16 of 20 (open) | CI |
| equivalence, placed partition to RTL | proved | proved, scan held off | CI |
| insertion delay, skew, IR drop, DRC, LVS, hold-buffer area | see the specification | not run yet | |

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: levels, clocks, memories, the queue protocol, pipelines, floorplan |
| [doc/interface.rst](doc/interface.rst) | every port and register, frame formats, reset outcomes, what happens where requests meet |
| [doc/integration.rst](doc/integration.rst) | integration notes |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [model/README.rst](model/README.rst) | the protocol model checks and the reference model |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

You need the installed tools listed in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD-flow-scripts with the ASAP7 platform, and the `signoff`
command, which is the project's sign-off. The test command is

    make check

It runs what CI runs: lint, the reference model's tests, sign-off's design,
testbench and mutant checks, the partition through global placement, the
equivalence proof of the placed partition, the early constraint sign-off of
both levels and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs every run |
| `make model` | the Murphi model checks (needs the `rumur` package; outside CI) |
| `make port-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of a level |
| `make equiv-port` | proves the placed partition equal to its RTL |
| `make signoff-early` | `signoff run --early` on both placed levels |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |

Everything is built under `build/`, which you can make a link to a cache
folder.

## Open items

The design is **not signed off**. What stands open:

- Clock trees, hold repair, routing, GDS, parasitics and the whole `signoff run` at both levels have not been run, so setup and hold at every corner with extracted parasitics, insertion delay and skew, IR drop, DRC, LVS, hold-buffer area and the Vt report are open.
- Mutants: 24 of 30 caught against 26 (`signoff/pending`). Survivors 1 and 95 are reachable from the pins and need sharper tests; the others need a proof or an exclusion with its reason.
- The testbench runs take 50 to 54 s against the aim of 40 s, which slows gate-level simulation and mutants.
- Sizes: no crossing depth brings the partition near its planned 24,000 cells (one FIFO entry costs about 400 cells, not 600), and the top's own logic is 2.5 times its planned 16,000 cells; the plan's figures need correcting, with no logic added or cut.
- The top's MAC port buffers are placed in the 8 um channels, because the partitions sit on the core edge; this may crowd routing.
- The partition's timing views are written with `test_mode` at 0, so they carry no arcs for its `scan_out` pins; the top's shift timing of partition chains rests on the partition's own run.
- The early constraint check of the unmatched-constraint fault depends on the timer's warning codes in the flow logs.
- Review case S5 (partition power as a load in the top's IR-drop analysis) and R7, R9's four-state reset check wait for the first full pass.
- Unit benches in `tests/unit/` are developer tests and do not run in CI.
