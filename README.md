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

The design is not signed off. Both levels are routed to GDS, with a hold
and slew ECO on the top, and `signoff run` has run in full at both levels
(S3 partition, S4 top in `runs/`). The partition is open only on
clock-pin slew at 4 of 3,620 pins. The top meets setup and hold at every
corner in both modes on the partition's views, and misses port-register
skew, the static IR drop, data-pin slew on 9 pins and clock-pin slew on
one pin. Flat timing ran but is not valid (unannotated nets). Every miss
stands in `signoff/pending` with its figure. The RTL is frozen at commit
`6694fb0` (see below); the layouts were built from the synthesis of commit
`ae3364b`, and the freeze changes no logic. Paths that touch an SRAM rest
on the kit's typical-only SRAM views, so those timing and power figures
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 11.7 symbols per cycle | 11.709 (lowest port) | S3, S4 bench `test=workload` |
| Timing, partition, both modes, SS/TT/FF | 941 ps, no setup or hold miss | setup +6.0 ps (SS), hold +0.013 ps (FF) | S3 |
| Timing, top on the partition's views | 941 ps, no miss | setup +19.4 ps (SS), hold +1.7 ps (FF), 36 of 36 items | S4 |
| Flat timing across the levels | no miss | not valid: 175,155 drivers unannotated | own, S3 and S4 outputs |
| Port-register skew, top | 5% of the period (47 ps) | 70 to 79 ps, 179 of 944 registers over | S4 |
| Clock-pin slew | at most 60 ps at TT | 65.0 ps at 4 partition pins, 65.0 ps at 1 top pin | S3, S4 |
| Data-pin slew, top | Liberty's 0.32 ns | 0.587 ns at 9 pins (SS) | S4 |
| Partition utilization | 56% on the final routed partition | 50.3% (6,411 of 12,736 um2) | R7 |
| Partition outline at 56% | 1.6:1 | 86.40 x 137.97 um die from R7's area (built: 91.0 x 145.5 um) | R7 |
| Channels between partitions | at most 10 um | 9.792 um, no cell in them | R10, own |
| SLVT share | at most 28% of cells | 7.8% partition, 0.3% top, 7.0% all levels | R7, R10, own |
| Static IR drop, partition | at most 0.8% | 0.67% (4.7 mV) | S3 |
| Static IR drop, top, from the bumps | at most 1.6% | 3.49% (24.4 mV) VDD, 2.57% (18 mV) VSS | S4 |
| Power at TT, steady window | | 31.9 mW a partition, 145.9 mW the top with its four partitions | S3, S4 |
| Coverage | 90% of lines and branches | 97.5% and 94.9% (partition), 98.2% and 96.5% (top) | S3, S4, `make ci` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | S3, S4, `make ci` |
| Crossings, gate-level runs, equivalence | pass | pass at both levels | S3, S4 |
| DRC, LVS, antennas | no class beyond a stock block's | pass at both levels (the kit has no antenna rules) | S3, S4 |
| Scan flush | every chain | 12 of 12 (partition), 56 of 56 (top) on the routed netlists | own |
| Four-state reset | no control output unknown | none at either level | own |

## RTL freeze

The RTL is frozen at commit `6694fb0`. The first full pass called for two
RTL changes, both from sign-off, and neither changes the logic:

- The gate-level runs start from random register values, and the bench's
  assertions in `burst_ctrl`, `dispatcher`, `gearbox` and `report_buffer`
  fired before the first reset had reached the registers (24 of 24 runs
  failed, S1). Each check now waits for the first reset, under
  `ifndef SYNTHESIS`.
- Sign-off's RTL reader inferred a memory with a write clock per port
  from three unpacked dispatch register arrays of `btr_top` and could not
  map it (`rtl` stopped with an error). They are packed arrays now.

The routed layouts of both levels were built from the synthesis of
commit `ae3364b`. The synthesized netlists of the frozen RTL differ only in
cell numbering and mapping, and sign-off proves the final netlists
against the frozen RTL (`equiv`, `rtl`).

The partition's routed area is 6,411 um2 (run R7), so 56% utilization
gives a core of 84.24 x 135.81 um (11,440.6 um2) and a die of
86.40 x 137.97 um (11,921 um2), against the 91.0 x 145.5 um die built.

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
| `doc/` | the specification, the interface, the review table and the test plan |
| `runs/` | the run table and a record of each deciding run |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- the top's clock tree spreads its registers over 350 ps, so port-register
  skew misses at every corner and hold took 8,900 buffers
- the top's static drop from the bumps is above 1.6%, worst at the
  partitions' supply pins; the grid over the partitions needs more straps
  and vias
- clock-pin slew at 4 partition pins and 1 top pin, and data-pin slew at 9
  top pins
- partition utilization 50.3% against 56%; the partition must be rebuilt
  on the 86.40 x 137.97 um outline
- flat timing is not valid until the SPEF names match the netlists
