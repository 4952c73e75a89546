=====================================================
R21: release 1.1 from an empty build folder
=====================================================

A fresh clone of commit ``2f84e76`` ran ``make signoff`` from an empty
build folder. The run rebuilt release 1.0's two levels, applied both ECOs
on the databases that it had just built, and ran ``signoff run`` on all
four configurations with the checks of our own. Wall time was 3 h 11 m
(18:47 to 21:58, 11,475 s) and the exit code was 0. Release 1.0's only
empty-folder run of its own (release run 1 at ``a682823``) had failed the
top, so this is the first run that builds every level of the product from
nothing and signs it off.

The command's verdicts, from the run's log::

    SIGNOFF PASS btr_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btr_port_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS btr_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS btr_top_eco: 32 passed; not applicable: antenna, faults

The partition's ECO configuration is signed off before the top's ECO run
starts, so the top's ``levels`` check read a passing partition verdict.
S14's only miss came from that order, and this run does not have it.
``record`` passed at all four levels (23 of 23 items at each).

Every check of our own passed, 20 of 20 in ``build/own/summary.txt``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 levels
     - Release 1.1 levels
   * - layout targets
     - utilization 56.29%, SLVT 6.57% and 6.08%, channels 9.792 um
     - utilization 56.47%, SLVT 6.54% and 6.06%, channels 9.792 um
   * - scan flush
     - 12 of 12, 56 of 56
     - 12 of 12, 56 of 56
   * - four-state reset
     - no control output unknown at either level
     - no control output unknown at either level
   * - IR budget at 1.25 times the power
     - 17.04 mV VDD, 16.53 mV VSS
     - 17.08 mV VDD, 16.57 mV VSS
   * - flat timing
     - setup +14.0 ps, hold +2.2 ps
     - setup +15.4 ps, hold +4.6 ps

Every figure in the four ``report.json`` files equals that of the earlier
runs (S9 and S12 for release 1.0, S13 and S14 for release 1.1). The only differences are the bench's own run times
(``rtl_simulation_s``). The databases are not equal bit for bit, because
OpenDB and GDS files carry their write times. The top's layout picture
from this run matches that of R20 (``images/btr_top_eco_route.png``).

The hand-off views of release 1.1 are in ``build/handoff/btr_port_eco``
and ``btr_top_eco``. Their LEF abstracts and SDC files are the same as
release 1.0's, byte for byte, so the ports and constraints are unchanged
for integration.

``signoff run --release`` on both ECO configurations, each into a folder
of its own (``build/signoff_release``), on this build:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
   * - S15
     - ``btr_port_eco``
     - SIGNOFF PASS, 31 checks
   * - S16
     - ``btr_top_eco``
     - SIGNOFF PASS, 32 checks

While R21 ran, ``--release`` of ``btr_top_eco`` on R18's folder, which
holds the S14 build, also gave SIGNOFF PASS (32 checks) with the same
figures.

What was not run: the failing case of review finding R4-4, which is not
one of the bench's 12 runs, and the ring bench with resets in the first
half of a ring cycle (see the review table).
