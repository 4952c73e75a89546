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

![btr_top routed, release 1.1](runs/images/btr_top_eco_route.png)

## Status

Release 1.1 is an ECO on release 1.0's routed databases. It changes the
frame reference, against which the ONU table keeps each ONU's phase: it
now runs on across frame starts at the nominal symbol rate to 2^-24 of a
symbol, so a returning ONU with a weak preamble starts within 1/8 symbol
of its true phase in any later frame (plan, Frame reference; review
finding R3-2). Release 1.0's RTL, bench and stage scripts are unchanged.
The RTL and bench changes are patches in `eco/`, the ECO is a scripted
stage on each level (`flow/eco_function.tcl`, `flow/eco_top.tcl`), and
the ECO levels are signed off as `btr_port_eco` and `btr_top_eco`.

Release 1.1 is commit `2f84e76`. A fresh clone of it ran `make signoff`
from an empty build folder in 3 h 11 m (R21 in `runs/`): it rebuilt
release 1.0's levels, applied both ECOs and gave SIGNOFF PASS at all four
levels (`btr_port`, `btr_top`, `btr_port_eco`, `btr_top_eco`), with every
check of our own passing at each. `signoff run --release` gives SIGNOFF
PASS on both ECO levels of that build (S15, S16). Every figure equals the
recorded runs S13 and S14, which the table names.

| Target | Specification | Release 1.1 | Run |
|---|---|---|---|
| Start phase of a weak return, loop-timed ONU, any later frame | within 1/8 symbol (plan, Frame reference) | within 0.008 symbol in the model's table; bench `test=frame_edges` rows fail on 1.0 and pass on 1.1 | model, S13 and S14 bench |
| Throughput per port | at least 11.7 symbols per cycle | 11.709 (lowest port) | S13 bench `test=workload` |
| Timing, partition, both modes, SS/TT/FF | 941 ps, no setup or hold miss | setup +12.8 ps (SS), hold +5.2 ps (FF) | S13 |
| Timing, top on the partition's views | 941 ps, no miss | setup +33.7 ps (SS), hold +5.5 ps (FF) | S14 |
| Flat timing across the levels | no miss | setup +15.4 ps (SS), hold +4.6 ps (FF), both modes (release 1.0: +14.0 and +2.2 ps) | own, S13 and S14 |
| Port-register skew, top | 5% of the period (47.05 ps) | 40.9 ps (SS), 36.2 ps (TT), 32.7 ps (FF), none over | S14 |
| Clock-pin slew, top | at most 60 ps at TT | 42.7 ps, none over | S14 |
| Ring-clock slew at the partitions' pins, top | not checked by sign-off | 17 to 18 ps at SS (release 1.0: up to 218 ps) | R20 |
| Data-pin slew, top | Liberty's 0.32 ns | 0.270 ns at SS, none over | S14 |
| Top die area | at most 76,500 um2 | 75,431 um2 (385.344 x 195.75 um), unchanged | S14 |
| Static IR drop, top, from the bumps | at most 1.6% | 1.33% (9.33 mV) VDD, 1.30% (9.08 mV) VSS | S14 |
| Top and partition drop at 1.25 times the power | at most 21 mV | 17.08 mV VDD, 16.57 mV VSS (top 9.33 and 9.08 mV plus partition 4.33 and 4.18 mV, times 1.25) | own, S13 and S14 |
| DRC, top | no class beyond a stock block's | 0 markers (258 rules) | S14 |
| Frozen layout, ECO against release 1.0 | pins, pin order, outline, placement, clock tree kept but for the listed cells | partition: 266 added, 101 removed, 0 moved, 0 resized; top: 7 added, 0 removed, 0 moved, 0 resized, 11 nets rerouted | S13, S14 |
| Gate-level runs, crossings, equivalence, LVS, top | pass | pass | S14 |
| Top hold cells | a few hundred | 2,369 `HB4xp67` delay cells (missed in release 1.0; three attempts recorded) | R17g |
| Channels between partitions | at most 10 um | 9.792 um, no cell in them | R17g, own |
| SLVT share | at most 28% of cells | 6.54% partition, 0.68% top, 6.06% all levels | own |
| Scan flush | every chain | 12 of 12 (partition), 56 of 56 (top) | own |
| Four-state reset | no control output unknown | none at either ECO level | own |
| Clock-pin slew, partition | at most 60 ps at TT | 27.0 ps, none over | S13 |
| Port-register skew, partition | 5% of the period (47.05 ps) | 23.7 ps (SS), 17.7 ps (TT), 15.8 ps (FF) | S13 |
| Partition utilization | 56% on the final routed partition | 56.47% (6,409.1 of 11,349.7 um2) | own |
| Partition die area | at most 11,921 um2 | 11,827 um2 (86.40 x 136.89 um), unchanged | S13 |
| Static IR drop, partition | at most 0.8% | 0.62% (4.33 mV) VDD, 0.60% (4.18 mV) VSS | S13 |
| Power at TT, steady window | | 31.4 mW a partition, 141.3 mW the top with its four partitions | S13, S14 |
| Coverage | 90% of lines and branches | 97.5% and 95.1% (partition) | S13 |
| Mutants | 85% of all, 70% of control | 90% (27 of 30), 85% (17 of 20) (partition) | S13 |
| Crossings, gate-level runs, equivalence, DRC, LVS, frozen | pass | pass (partition) | S13 |

Release 1.0 is commit `4ed3ccb`. A fresh clone of commit `b4aa463`
(release 1.0 with the ECO levels' locked limits) rebuilt both levels from
an empty build folder with `make signoff` in 3 h 11 m and gave SIGNOFF PASS
at both levels with every check of our own passing and release 1.0's
figures exactly (R18 in `runs/`). Its targets, from runs S9 and S12:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 11.7 symbols per cycle | 11.709 (lowest port) | S9 bench `test=workload` |
| Timing, partition, both modes, SS/TT/FF | 941 ps, no setup or hold miss | setup +11.1 ps (SS), hold +5.2 ps (FF) | S9 |
| Timing, top on the partition's views | 941 ps, no miss | setup +14.0 ps (SS), hold +5.5 ps (FF), 36 of 36 items | S12 |
| Flat timing across the levels | no miss | setup +14.0 ps (SS), hold +2.2 ps (FF), both modes, 0 drivers unannotated (limit 10) | own, release run 2 (S9 and S12 layouts) |
| Port-register skew, top | 5% of the period (47.05 ps) | 40.8 ps (SS), 36.3 ps (TT), 32.8 ps (FF), none over | S12 |
| Clock-pin slew, top | at most 60 ps at TT | 42.7 ps, none over | S12 |
| Data-pin slew, top | Liberty's 0.32 ns | 0.270 ns at SS, none over | S12 |
| Top die area | at most 76,500 um2 | 75,431 um2 (385.344 x 195.75 um) | S12 |
| Static IR drop, top, from the bumps | at most 1.6% | 1.33% (9.30 mV) VDD, 1.29% (9.05 mV) VSS | S12 |
| Top and partition drop at 1.25 times the power | at most 21 mV | 17.04 mV VDD, 16.53 mV VSS (top 9.30 and 9.05 mV plus partition 4.33 and 4.18 mV, times 1.25) | own, S9 and S12 |
| DRC, top | no class beyond a stock block's | 0 markers (258 rules) | S12 |
| Gate-level runs, crossings, equivalence, LVS, top | pass | pass | S12 |
| Top hold cells | a few hundred | 2,369 `HB4xp67` delay cells (missed; three attempts recorded) | R17g |
| Channels between partitions | at most 10 um | 9.792 um, no cell in them | R17g, own |
| SLVT share | at most 28% of cells | 6.57% partition, 0.68% top, 6.08% all levels | R16, R17g, own, release run 2 |
| Scan flush | every chain | 12 of 12 (partition), 56 of 56 (top) | R16, R17g, own, release run 2 |
| Four-state reset | no control output unknown | none at either level | own |
| Clock-pin slew, partition | at most 60 ps at TT | 21.8 ps, none over | S9 |
| Port-register skew, partition | 5% of the period (47.05 ps) | 25.1 ps (SS), 18.7 ps (TT), 16.0 ps (FF) | S9 |
| Partition utilization | 56% on the final routed partition | 56.29% (6,388.5 of 11,349.7 um2) | R16, own |
| Partition die area | at most 11,921 um2 | 11,827 um2 (86.40 x 136.89 um) | S9 |
| Static IR drop, partition | at most 0.8% | 0.62% (4.33 mV) VDD, 0.60% (4.18 mV) VSS | S9 |
| Power at TT, steady window | | 31.3 mW a partition, 140.9 mW the top with its four partitions | S9, S12 |
| Coverage | 90% of lines and branches | 97.5% and 95.0% (partition) | S9 |
| Mutants | 85% of all, 70% of control | 86.7% (26 of 30), 85% (17 of 20) (partition) | S9 |
| Crossings, gate-level runs, equivalence, DRC, LVS | pass | pass (partition) | S9 |

## RTL freeze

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
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels of release 1.0, `--only lock,design,bench` of both ECO levels, `signoff run --early` at both levels, and the partition flow through global placement with its floorplan check |
| `make port`, `make top` | release 1.0's level from synthesis through scan, floorplan, power grid, placement, clock tree, routing and fill to GDS, with its views |
| `make eco`, `make top-eco` | release 1.1: the patched copy (`make eco-src`), its synthesis, the changed registers, the ECO on release 1.0's routed partition and its finish and views (`build/btr_port_eco`); then the top's ECO on release 1.0's routed top with those views (`build/btr_top_eco`). Both need `make port top` first |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, each mode's SDC and timing reports of each mode at each corner, of release 1.0 in `build/handoff/btr_port` and `btr_top` and of release 1.1 in `build/handoff/btr_port_eco` and `btr_top_eco` |
| `make signoff` | both levels of release 1.0 and both ECO levels to GDS, then `signoff run` on all four configurations and the checks of our own (scan flush, four-state reset, layout targets, IR budget, flat timing) at each; fails if any fails |
| `python3 model/gen_cases.py` | regenerates release 1.0's cases in `tests/cases` from the reference model; `--release 1.1 --out DIR --patch eco/cases.patch` writes release 1.1's |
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

- review finding R4-4: a ring frame sent in the first ring cycle after
  `rst_ring_n` rises is lost when the reset rises in the first half of a
  ring cycle, in release 1.0 and 1.1 alike; the interface says it is kept.
  The failing case is made by `gen_cases.py --release 1.1
  --resets-mid-first-mac 456 resets_mid` and is not one of the bench's 12
  runs, which the limits cap.
- the top's hold repair takes 2,369 `HB4xp67` delay cells where a few
  hundred were aimed for. The ADC and soft-symbol inputs carry no minimum
  input delay against the mean clock arrival, and at FF the check's 5%
  on-chip variation on a 300 ps insertion delay takes about 30 ps of each.
  Three attempts are recorded: the stock tree's settings (R12), the top's
  own trunk (R14, R15: 8,925 to 5,348 buffers) and delay cells (R17: 2,585
  inserted, 2,369 left after routing)
- port-register skew at the top: 40.9 ps (SS) against 47.05 ps, a margin of 6 ps, as in release 1.0: the band's deepest branch ends late, and release 1.0's ECO speeds up the two buffer levels above the port registers that arrive over 40 ps after the mean
- the top's own `clk_core` trunk has tree pins over 60 ps of slew at SS
  (`clk_core_strip0..3/A` 145 to 165 ps, `clk_core_west/A` 130 ps), which
  sign-off does not check (R20)
- the router reads release 1.0's 14 widened channel nets at their rule's
  width and reports 28 M2 spacing markers on the unchanged top; the top's
  ECO keeps their wires (R20)
- one clock-gate mutant of the partition was set aside by the mutant run
  rather than proved equivalent, as in release 1.0
