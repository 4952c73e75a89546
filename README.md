# Temagami-BTR

Temagami-BTR is the upstream burst timing recovery of a four-port 50G-PON
OLT receiver. Each port takes 24 seven-bit ADC samples per core cycle,
estimates the symbol phase of each burst from its preamble with a
square-law spectral-line estimator, resamples the burst with a 12-lane cubic
Farrow interpolator and tracks drift with a Mueller-Muller loop. Soft symbols
are packed into 64-bit words for the FEC decoder. A per-ONU table keeps each
ONU's locked frequency and phase for its next burst.

The block is built in ASAP7 at 1.0625 GHz as one hardened partition,
`btr_port`, placed four times under the top, `btr_top`, with 23 SRAMs in
all. The RTL is SystemVerilog and the flow is our own Yosys and OpenROAD Tcl
driven by make.

![btr_top routed, release 1.2](runs/images/btr_top_eco2_route.png)

## Status

Release 1.2 is an ECO on release 1.1's routed databases. It closes review
finding R4-4: a ring frame sent in the first ring cycle after `rst_ring_n`
rises was lost when the pin rose in the first half of a ring cycle, while
the integration notes promise that it is taken. The ring domain's reset
synchronizer at each level now takes its second stage at the falling edge
of `clk_ring`, so every ring node leaves reset half a cycle earlier (plan,
Ring reset release). The same ECO adds clusters of spare cells at both
levels for later metal-only fixes, and fixes five tree pins of the top's
own `clk_core` trunk that were far over 60 ps of slew at SS. The RTL and
bench changes are patches in `eco2/`, applied after release 1.1's in
`eco/`, the ECO is one scripted stage at each level (`flow/eco2.tcl`) with a
metal-only restitch after it (`flow/eco2_scan.tcl`, below), and
the levels are signed off as `btr_port_eco2` and `btr_top_eco2`.

Release 1.2 was first delivered as commit `56c79c6`. `make signoff` on a
fresh clone of it, from an empty build folder and in an empty environment,
rebuilt release 1.0's levels, applied release 1.1's and 1.2's ECOs and gave
SIGNOFF PASS at `btr_port_eco2` (30 checks) and `btr_top_eco2` (32 checks)
with every check of our own passing, exit 0 in 3 h 55 m (R24 in `runs/`).
`signoff run --release` passes on both levels of that build (S19, S20).
Every stage output of R24 is the same as on the development build where the
ECOs were made (R22, R23), and every sign-off figure equals S17's and
S18's. The shift constraints of those runs held `scan_en` at 1.

Shift mode now leaves `scan_en` free and times it on the clock of every
chain that it enables, with the plan's budget of half the 10 ns period, at
both levels and in every sign-off configuration, and
`scripts/scan_enable.py` checks that every sink of `scan_en` has a setup
and a hold path within that budget. On release 1.2's layouts the ring
reset synchronizer's falling-edge second stage missed it at each level,
since it took `scan_en` half a period after the edge from which the budget
counts (S21, S22, run record `runs/r14_scan_enable.rst`). A metal-only
stage on release 1.2's routed databases (`flow/eco2_scan.tcl`) now takes
that flop off `scan_en`: its SE pin is tied high from a spare tie cell, its
SI pin takes its own D net, and the ring chain is restitched around it. No
cell is added or moved, and seven nets are routed again at each level
(R27, `runs/r15_scan_restitch.rst`).

Release 1.2 with the restitch is commit `76b4a0c`. `make signoff` at that
commit, on R27's build folder, found every stage up to date and gave
SIGNOFF PASS at `btr_port_eco2` (30 checks, S30) and `btr_top_eco2` (32
checks, S31), with all 12 checks of our own passing, `scan_en` and flat
timing among them, exit 0 in 47 m 38 s (R28). `signoff run --release`
passes on both levels of that build (S32, S33). The restitch has not been
built from an empty build folder. R25 built every stage from empty at
commit `3cf9878`, and R27 reran release 1.2's ECO stages and all after them,
whose edge ECO gave the same tables and report as R25's. The table gives
R28's figures, and those of the earlier runs named where the restitch does
not touch them.

| Target | Specification | Release 1.2 | Run |
|---|---|---|---|
| Ring frame in the first ring cycle after `rst_ring_n` rises | taken, whichever half of the cycle the pin rose in (interface, Requests that meet) | taken: bench `test=resets_mid` (frame 0 at MAC edge 456) and 28 ring reset events in `test=reset_min +cross=ring` fail on 1.1 and pass on 1.2 | S17, S18 bench |
| Start phase of a weak return, loop-timed ONU | within 1/8 symbol for returns up to 680 frames (85 ms) later (plan, Frame reference; review finding R4-3) | within 0.008 symbol in the model's table, as release 1.1 | model |
| Throughput per port | at least 11.7 symbols per cycle | 11.709 (lowest port) | S17 bench `test=workload` |
| Timing, partition, both modes, SS/TT/FF | 941 ps, no setup or hold miss | func: setup +12.8 ps (SS), hold +5.2 ps (FF); shift: setup +3,902.5 ps (SS), hold +5.2 ps (FF) | S30 |
| Timing, top on the partition's views | 941 ps, no miss | func: setup +37.6 ps (SS), hold +5.5 ps (FF) (release 1.1: +33.7 and +5.5 ps); shift: setup +3,568.6 ps (SS), hold +5.5 ps (FF) | S31 |
| `scan_en` to the scan flops' and clock gates' enables, shift mode | half the 10 ns period on each chain's clock, setup and hold, every sink | every sink. Partition: 3,682 sinks, setup +3,888.2 ps (SS), hold +23.5 ps (FF). Top: 2,357 sinks, +3,582.5 ps (SS, `u_port1/scan_en`), +28.7 ps (FF). The falling-edge ring reset flops are not sinks: their SE pins are tied high (R27). Releases 1.0 and 1.1 meet it at every sink | own (R28) |
| Port-register skew, top | 5% of the period (47.05 ps) | func: 38.4 ps (SS), 31.8 ps (TT), 27.3 ps (FF), none over (release 1.1: 40.9 ps at SS); shift: 38.4 ps (SS) against 500 ps | S31 |
| Clock-pin slew, top | at most 60 ps at TT | 42.7 ps, none over | S31 |
| `clk_core` trunk pins of the top | not checked by sign-off | 53 ps or less at SS in the trace session (release 1.1: 130 to 165 ps at five pins) | R23 |
| Data-pin slew, top | Liberty's 0.32 ns | 0.270 ns at SS, none over | S31 |
| Top die area | at most 76,500 um2 | 75,431 um2 (385.344 x 195.75 um), unchanged | S31 |
| Static IR drop, top, from the bumps | at most 1.6% | 1.33% (9.33 mV) VDD, 1.30% (9.08 mV) VSS | S31 |
| Top and partition drop at 1.25 times the power | at most 21 mV | 17.08 mV VDD, 16.57 mV VSS (top 9.33 and 9.08 mV plus partition 4.33 and 4.18 mV, times 1.25) | own (R28) |
| Flat timing across the levels | no miss | func: setup +15.4 ps (SS), hold +5.2 ps (FF); shift: setup +3,495.5 ps (SS), hold +5.2 ps (FF); 0 drivers unannotated; the tied-low clock pins of the spare flops are left out | own (R28) |
| DRC, routing, LVS, top | no class beyond a stock block's | 0 DRC markers, 0 routing faults, LVS pass | S31 |
| Frozen layout, ECO against release 1.1 | pins, pin order, outline, placement, clock tree kept but for the listed cells | partition: 197 added (spares), 1 resized (the ring reset flop), 0 moved, 63 nets rerouted; top: 323 added (spares and nine trunk buffers), 5 resized (the ring reset flop and four trunk buffers, three of them moved up to 1.4 um), 0 removed, 103 nets rerouted | S30, S31 |
| Gate-level runs, crossings, equivalence, top | pass | pass | S31 |
| Spare cells | for metal-only fixes | 15 clusters (211 cells) in the partition, 24 (337 cells) at the top; one `TIEHIx1` at each level ties the ring reset flop's SE (R27) | R22, R23, R27 |
| Top hold cells | a few hundred | 2,369 `HB4xp67` delay cells (missed in release 1.0; three attempts recorded) | R17g |
| Channels between partitions | at most 10 um | 9.792 um, no cell in them | own (R28) |
| SLVT share | at most 28% of cells | 6.51% partition, 0.71% top, 6.02% all levels | own (R28) |
| Scan flush | every chain | 12 of 12 (partition, the ring chain through 81 shifts for 82 flops), 56 of 56 (top) | own (R28) |
| Four-state reset | no control output unknown | none at either level | own (R28) |
| Clock-pin slew, partition | at most 60 ps at TT | 27.0 ps, none over | S30 |
| Port-register skew, partition | 5% of the period (47.05 ps) | func: 23.5 ps (SS), 17.5 ps (TT), 15.8 ps (FF); shift, where every scan flop is a port register: 46.2 ps (SS) against 500 ps | S30 |
| Partition utilization | 56% on the final routed partition | 56.69% (6,434.0 of 11,349.7 um2), spares included | own (R28) |
| Partition die area | at most 11,921 um2 | 11,827 um2 (86.40 x 136.89 um), unchanged | S30 |
| Static IR drop, partition | at most 0.8% | 0.62% (4.33 mV) VDD, 0.60% (4.18 mV) VSS | S30 |
| Power at TT, steady window | | 31.4 mW a partition, 141.4 mW the top with its four partitions | S30, S31 |
| Coverage | 90% of lines and branches | 97.6% and 95.1% (partition), 98.3% and 96.6% (top) | S30, S31 |
| Mutants | 85% of all, 70% of control | 90% and 85% (partition), 100% and 95% (top) | S30, S31 |
| Crossings, gate-level runs, equivalence, DRC, LVS, frozen, partition | pass | pass | S30 |

Release 1.1 is commit `2f84e76`: `make signoff` on a fresh clone of it
rebuilt release 1.0 and both ECOs from an empty build folder and gave
SIGNOFF PASS at all four levels with every check of our own (R21 in
`runs/`), and `signoff run --release` passes on both of its levels (S15,
S16). `make signoff-earlier` repeats that run with the current
constraints and checks. At commit `578d67e`, on R25's databases, it gave
SIGNOFF PASS at all four levels of releases 1.0 and 1.1 with all 24 checks
of our own passing, `scan_en` included, exit 0 (R26). R21's figures are in
the run record `runs/r11_release_1_1_run.rst`. Flat timing on release 1.1 read
hold +4.6 ps at FF in R21, and +4.3 ps on two other machines, this one
included (R26); the cause is not found (below, Open items).

Release 1.0 is commit `4ed3ccb`, signed off as S9 and S12, and rebuilt
from an empty build folder with its figures exactly (R18). Its targets are
in the run records `runs/r09_release.rst` and `runs/r10_release_1_1.rst`.

## RTL freeze

Release 1.2 changes the RTL only as the patch `eco2/rtl.patch`, applied
after release 1.1's patches to a copy in `build/eco2/src`: the ring
domain's synchronizer of `rst_ring_n` at both levels is the new module
`reset_sync_falling`, whose second stage takes the falling edge. The miter
of release 1.1's and 1.2's netlists (`flow/eco2_compare.tcl`,
`scripts/eco_edges.py`) finds no register whose next state changed and one
register at each level whose clock is inverted. The change was reviewed
from the requirements and the plan alone (R5-1 to R5-6 in
`doc/design_review.rst`).

Release 1.0's RTL in `rtl/` is frozen. Release 1.1 changes it only as
the patch `eco/rtl.patch`, applied to a copy in `build/eco/src`: the frame
reference of `burst_ctrl` and the loop's reference in `timing_loop` get 8
bits of fraction and no longer restart at a frame start (48 registers
changed, 25 added, proved by `flow/eco_compare.tcl`). The change was
reviewed from the requirements and the plan alone (R4-1 to R4-3 in
`doc/design_review.rst`).

Before release 1.0 the RTL was frozen at commit `6694fb0` and changed once,
at commit `29d2d34`: a same-ONU burst at a guard under 12 cycles, the peak
workload's case, started from the table as it was before the running
burst ended, because its start values are taken before that burst's end
values come. It now starts from the loop's live phase and frequency (review
finding R3-1, bench case `test=returning` at guards of 4, 8, 11 and 12).
The change was reviewed from the requirements and the plan alone (R3-2 to
R3-6, `doc/design_review.rst`), and release 1.1 closes R3-2. The earlier changes
after the first freeze (bench assertions that wait for the first reset,
packed dispatch arrays) change no logic.

## Use

The project needs the installed tools of the machine: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, and the `signoff` command, which is the
project's sign-off. The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels of release 1.0, `--only lock,design,bench` of both levels of releases 1.1 and 1.2, `signoff run --early` at both levels, and the partition flow through global placement with its floorplan check |
| `make port`, `make top` | release 1.0's level from synthesis through scan, floorplan, power grid, placement, clock tree, routing and fill to GDS, with its views |
| `make eco`, `make top-eco` | release 1.1: the patched copy (`make eco-src`), its synthesis, the changed registers, the ECO on release 1.0's routed partition and its finish and views (`build/btr_port_eco`); then the top's ECO on release 1.0's routed top with those views (`build/btr_top_eco`). Both need `make port top` first |
| `make port-eco2`, `make top-eco2` | release 1.2: the patched copy (`make eco2-src`), both levels' synthesis and miter against release 1.1 (`make eco2-registers`), the ECO with the spare cells on release 1.1's routed partition (`build/btr_port_eco2/edge`), the scan restitch on that routed database, its finish and views (`build/btr_port_eco2`); then the same at the top, whose ECO also fixes the trunk, on release 1.1's routed top (`build/btr_top_eco2`). Both need release 1.1's levels first |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, each mode's SDC and timing reports of each mode at each corner, of release 1.0 in `build/handoff/btr_port` and `btr_top`, of release 1.1 in `build/handoff/btr_port_eco` and `btr_top_eco`, and of release 1.2 in `build/handoff/btr_port_eco2` and `btr_top_eco2` with the spare cell tables |
| `make signoff` | rebuilds release 1.0's levels, applies release 1.1's and 1.2's ECOs, then runs `signoff run` on release 1.2's two configurations and the checks of our own (scan flush, four-state reset, layout targets, IR budget, flat timing, paths from `scan_en`) at its levels; fails if any fails |
| `make signoff-earlier` | the same for release 1.0's and 1.1's four configurations, as release 1.1's run R21 did |
| `python3 model/gen_cases.py` | regenerates release 1.0's cases in `tests/cases` from the reference model; `--release 1.1 --out DIR --patch eco/cases.patch` writes release 1.1's, and `--release 1.2 --out DIR --patch eco2/cases.patch` release 1.2's |
| `python3 model/start_phase.py` | the start-phase table of the plan (Frame reference), in `model/` |

`build/` holds every result and is not committed.

### Rebuilds

Make rebuilds by content, not by file dates. Every stage depends on a stamp
in the `.stamps` folder of its level, which holds the hash of each file that
the stage reads (RTL, scripts, constraints and the earlier outputs) and the
command line that it runs with, thread count and environment included. The
stamp is rewritten only when one of these changes, so a fresh checkout or a
touched file reruns nothing. Each output's hash is kept beside it
(`final.odb.sha`) and the next stage reads that hash, so a stage that
rebuilds to the same content leaves the stages after it as they are. Yosys
gives the same netlist for a comment change, for example. Every session of
the top loads the partition's LEF and Liberty views, so a change to them
reruns the top from its floorplan.

The thread count is fixed per stage and level in the Makefile
(`THREADS_btr_port`, `THREADS_btr_top`), at 8 for the flow stages and 4 for
the views and reports, which run beside other stages. Changing one reruns
that stage and the stages after it.

The levels build side by side with `make -j3`. The top is synthesized beside
the partition's flow, the partition's views are written in one session per
corner and mode, and the top's floorplan waits for the partition's LEF and
Liberty views. `make signoff` builds this way, and runs the partition's
sign-off and checks while the top is placed and routed (`JOBS`, 3 by
default).

`make -n` lists the stages whose own inputs changed, and writes their
stamps. The stages after them show up once the earlier outputs are rebuilt
and found to differ. The stamps hold the paths of the tools and of
`$FLOW_HOME`, not their content, so after a tool or platform update the
levels must be cleaned (`make clean-port clean-top`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the stimulus generator and the case generator |
| `tests/` | generated cases and unit benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | analysis and checks in Python |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | the specification, the interface, the review table, the test plan, the power grid, the integration notes and the hand-off manifest |
| `runs/` | the run table and a record of each deciding run |

## Open items

`signoff/pending` is empty. These remain open, each recorded in `runs/`:

- the SDC views that the flow writes list the two SRAM derates in either
  order from one session to the next (R24). The constraints are the same,
  but the files are not equal byte for byte between builds
- builds of the same commits differ slightly between machines from release
  1.1's partition on. Release 1.1's flat hold at FF (`scan_in[18]` into
  `u_port0/u_control/pend_values[28]_reg/SI`) read +4.6 ps in R21 and in
  two more builds on the machine where releases 1.1 and 1.2 were made, and
  +4.3 ps on another machine and in R26 on this one. R25 on this machine
  gives release 1.0's levels and release 1.1's top with their recorded
  timing figures, but its release 1.1 and 1.2 partitions differ from the
  signed-off builds by 0.003 to 0.004 ps of setup slack, 0.2 ps of port
  skew and 1 um of wire. The old builds' files are not on this machine, so
  the first stage that differs was not found (run records
  `runs/r12_release_1_2.rst`, `runs/r14_scan_enable.rst`)
- the top's hold repair takes 2,369 `HB4xp67` delay cells where a few
  hundred were aimed for. The ADC and soft-symbol inputs carry no minimum
  input delay against the mean clock arrival, and at FF the check's 5%
  on-chip variation on a 300 ps insertion delay takes about 30 ps of each.
  Three attempts are recorded: the stock tree's settings (R12), the top's
  own trunk (R14, R15: 8,925 to 5,348 buffers) and delay cells (R17: 2,585
  inserted, 2,369 left after routing)
- the router reads release 1.0's 14 widened channel nets at their rule's
  width and reports markers on the unchanged top; the top's ECOs keep
  their wires (R20, R23). It read 19 after release 1.2's ECO and 20 after
  the restitch, the added one on the widened net `net2344` (R27)
- review finding R5-1: with `rst_core_n` and `rst_ring_n` released
  together the first ring frame may come back with the error bit, which
  the interface allows; the bench's four joint releases all came back
  without it, so that outcome was allowed but not seen
- one clock-gate mutant of the partition was set aside by the mutant run
  rather than proved equivalent, as in release 1.0
