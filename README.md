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

![btr_top routed](runs/images/btr_top_route.png)

## Status

The partition `btr_port` is signed off: `signoff run` gives SIGNOFF PASS
on the layout rebuilt on the 86.40 x 137.97 um outline (run S6). Its
utilization comes to 55.87% against 56% by our own check, so the outline
is to be shrunk once more (see Open items). The top `btr_top` is not
signed off. Its rebuild on the new partitions (R15, sign-off S8) passes
timing, port-register skew, clock and data slew, the static drop from the
bumps (1.42% VDD, 1.45% VSS against 1.6%), crossings, equivalence and the
gate-level runs, and flat timing across the levels passes in both modes.
DRC breaks M7.W.2: its 1.6 um M7 straps exceed the deck's 0.64 um. The
flow now sets 0.64 um straps at a 2.16 um pitch (1.1% to 1.2% in a trial
on the earlier placement, R13g), and the top is still to be rebuilt with
them. The figures below come from commit `904080d` (S8 ran on the
top built by it); the M7 change came after.

The RTL changed once after the first freeze, for the A-A live start (a
burst of the ONU that is still running, at a guard under 12 cycles, starts
from the loop's live phase and frequency; specification, ONU table). Both
levels were rebuilt from the synthesis of commit `29d2d34`, which holds
that change. Paths that touch an SRAM rest on the kit's typical-only SRAM
views, so those timing and power figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 11.7 symbols per cycle | 11.709 (lowest port) | S6 bench `test=workload` |
| Timing, partition, both modes, SS/TT/FF | 941 ps, no setup or hold miss | setup +11.7 ps (SS), hold +4.2 ps (FF) | S6 |
| Timing, top on the partition's views | 941 ps, no miss | setup +30.3 ps (SS), hold +3.6 ps (FF), 36 of 36 items | S8 |
| Flat timing across the levels | no miss | setup +11.9 ps (SS), hold +1.2 ps (FF), both modes, 0 drivers unannotated | own, S6 and S8 outputs |
| Port-register skew, top | 5% of the period (47 ps) | 29.8 ps (SS), 15.4 ps (TT), 9.4 ps (FF), none over | S8 |
| Clock-pin slew, top | at most 60 ps at TT | 39.4 ps, none over | S8 |
| Data-pin slew, top | Liberty's 0.32 ns | 0.289 ns at SS, none over | S8 |
| Top die area | at most 76,500 um2 | 75,847 um2 (385.344 x 196.83 um) | S8 |
| Static IR drop, top, from the bumps | at most 1.6% | 1.42% (9.94 mV) VDD, 1.45% (10.2 mV) VSS | S8 |
| Top and partition drop at 1.25 times the power | at most 21 mV | 17.7 mV VDD, 18.0 mV VSS (top 9.94 and 10.16 mV plus partition 4.21 mV, times 1.25) | own, S6 and S8 |
| DRC, top | no class beyond a stock block's | M7.W.2, 140 markers (M7 straps of 1.6 um) | S8 |
| Gate-level runs, crossings, equivalence, LVS, top | pass | pass | S8 |
| Channels between partitions | at most 10 um | 9.792 um, no cell in them | R14, own |
| SLVT share | at most 28% of cells | 6.2% partition, 0.44% top, 5.66% all levels | R11, R14, own |
| Scan flush | every chain | 12 of 12 (partition), 56 of 56 (top) | R11, R14, own |
| Four-state reset | no control output unknown | none at either level | own |
| Clock-pin slew, partition | at most 60 ps at TT | 22.5 ps, none over | S6 |
| Port-register skew, partition | 5% of the period (47 ps) | 19.9 ps (SS), 18.5 ps (FF) | S6 |
| Partition utilization | 56% on the final routed partition | 55.87% (6,391.9 of 11,440.6 um2) | R11, own |
| Partition die area | at most 11,921 um2 | 11,921 um2 (86.40 x 137.97 um) | S6 |
| Static IR drop, partition | at most 0.8% | 0.60% (4.21 mV) both rails | S6 |
| Power at TT, steady window | | 31.3 mW a partition, 142.0 mW the top with its four partitions | S6, S8 |
| Coverage | 90% of lines and branches | 97.5% and 95.0% (partition) | S6 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (partition) | S6 |
| Crossings, gate-level runs, equivalence, DRC, LVS | pass | pass (partition) | S6 |

## RTL freeze

The RTL was frozen at commit `6694fb0` and changed once since, at commit
`29d2d34`: a same-ONU burst at a guard under 12 cycles, the peak
workload's case, started from the table as it was before the running
burst ended, because its start values are taken before that burst's end
values come. It now starts from the loop's live phase and frequency (review
finding R3-1, bench case `test=returning` at guards of 4, 8, 11 and 12).
The change was reviewed from the requirements and the plan alone (R3-2 to
R3-6, `doc/design_review.rst`), and R3-2 stays open. The earlier changes
after the first freeze (bench assertions that wait for the first reset,
packed dispatch arrays) change no logic.

## Use

The project needs the installed tools of the machine: Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest, and the `signoff` command, which is the
project's sign-off. The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, `signoff run --early` at both levels, and the partition flow through global placement with its floorplan check |
| `make port`, `make top` | a level from synthesis through scan, floorplan, power grid, placement, clock tree, routing and fill to GDS, with its views |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and each mode's SDC of both levels, in `build/handoff` |
| `make signoff` | both levels to GDS, then `signoff run` at each level and the checks of our own (scan flush, four-state reset, layout targets, flat timing); fails if any fails |
| `python3 model/gen_cases.py` | regenerates the bench's cases in `tests/cases` from the reference model |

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

Every miss stands in `signoff/pending` with its figure:

- DRC M7.W.2 at the top: the top is to be rebuilt with the 0.64 um M7
  straps that the flow now sets
- partition utilization 55.87% against 56%; the next outline is
  86.40 x 137.43 um
- hold at the top still takes about 5,300 buffers, most of them on the ADC
  inputs, which carry no minimum input delay (runs R12 and R14)
- review finding R3-2 (A-A across a frame start with a weak preamble)
- the release run of `make signoff` from a clean checkout has not been made
