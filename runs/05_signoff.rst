.. =============================================================================
.. 05_signoff.rst : whole sign-off runs and the RTL freeze
.. =============================================================================

##################################################
Runs S1 to S5: sign-off, and RTL freeze
##################################################

1 Run S1, whole sign-off
========================

Run S1 ran ``signoff run signoff/bru.toml`` on the routed layout of run 3
(commit 91a2b90), in both modes and at the three corners. Slack passed in
every mode and corner, as listed below (worst path of each, in ns).

=====  ================  ========  ======
Mode   Corner            Setup     Hold
=====  ================  ========  ======
func   slow_1p08V_125C   +0.913    +0.276
func   typ_1p20V_25C     +2.504    +0.152
func   fast_1p32V_m40C   +3.148    +0.077
shift  slow_1p08V_125C   +6.495    +0.070
shift  typ_1p20V_25C     +7.070    +0.012
shift  fast_1p32V_m40C   +7.404    +0.013
=====  ================  ========  ======

Placement, structure, grid, antenna, coverage, parasitics, equivalence,
electrical, corners, macros, clocks, constraints, exceptions, sdc, power,
static IR drop (0.04% on VDD, 0.06% on VSS), routing, the RTL comparison and
LVS passed (12 of 12). Both grade results passed on this layout: the worst grid segment
carries 19.9% of the halved DC limit (Metal1), and all 698 clock trunk nets
lie on Metal4 and Metal5 at 0.40 um.

DRC had not ended when these records were written, so S1 has no verdict.
The KLayout decks that had finished found no marker: the front-end and
back-end rules, the well rules, and five of the six extra rule sets (the
longest took 3,134 s). The sixth extra rule set had run for over an hour.

Three checks failed:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
           fail reset/preset_n: preset_n to u_apb.armed: stage 1 of 2 (u_apb.armed)
           must feed one flip-flop of its own clock and nothing else ...
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=store_full: fails from seed1, ones: BENCH FAIL mismatch:
           descriptor response 334: got empty 0 data 014c7014, expected ... 014c3014
   OPEN  mutants      1 of 2 items passed (25 of 30, pending)

2 Causes and fixes
==================

The APB reset synchronizer ANDed the raw ``preset_n`` into its output, so the
raw reset reached 80 flip-flops of the APB slave, not only the chain. The last
stage is cleared by the raw reset anyway, so functional mode now takes that
stage alone (commit fe9a2c0).

The gate-level failure was a real race, which the RTL run missed only because
the bench's random idle cycles fell differently. A start whose second word
came five or more cycles after its first found its label tag's ready flag
still set from the tag's previous use, and took that old beam and class. The
flag is now cleared from the labelled header until the lookup is sent (commit
ebc9930). Random-start RTL runs of store_full passed 56 of 60 seeds before the
fix and 60 of 60 after.

3 Run S2, after the fixes
=========================

The layout was rebuilt from commit ebc9930 with the same flow, and the groups
that the fixes touch were run again. Crossings (9 of 9), gate-level
simulation (24 of 24), equivalence, structure, electrical, placement, routing
and antennas passed. Setup at the slow corner is +0.824 ns and functional
hold at the fast corner +0.033 ns. Hold in shift mode now misses at the scan
inputs:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.008602 ns, scan_in[0] to
        u_datapath.u_ctx_pipe.read_image[69]$_DFF_P_/SCD; 1 of 26639 endpoints
   fail hold/shift/typ_1p20V_25C: -0.045646 ns; 3 endpoints, 0.0576 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.040551 ns; 5 endpoints, 0.0749 ns in all

The flow repairs hold in functional mode only, so the chain inputs' hold in
shift mode depends on where placement puts each chain's first flip-flop.

4 Run S3, hold ECO
==================

A scripted ECO stage (``make eco``: ``flow/lib/eco.tcl`` with the block's
settings in ``flow/bru/eco.tcl``) reads the routed database at the fast and
typical corners with the shift constraints, puts one
``sg13g2_dlygate4sd3_1`` before each scan-input hold endpoint under 0.03 ns,
places the new cells with every other cell locked and reroutes only the
touched nets. Six delay cells went in, and no existing cell moved. Run S3
then reran slack, routing, placement, antenna and electrical on the ECO
layout, which all passed. Shift hold before and after is listed below.

================  ========================  ============================
Corner            Before                    After (worst endpoint)
================  ========================  ============================
slow_1p08V_125C   -0.009 ns, 1 endpoint     +0.248 ns
typ_1p20V_25C     -0.046 ns, 3 endpoints    +0.139 ns
fast_1p32V_m40C   -0.041 ns, 5 endpoints    +0.033 ns (a functional path)
================  ========================  ============================

Setup in both modes and functional hold did not change. The router ended
with 0 violations. DRC, LVS, the grid, IR drop and the scan shift simulation
were not rerun on the ECO layout, and the ECO has no ``[frozen]``
configuration of its own, because it closes the block's own layout rather
than a change asked for after hand-off.

5 RTL freeze
============

RTL freeze is declared at commit ebc9930. Later RTL changes name the report,
review or failing test that asks for them.

6 Run S4, whole sign-off of the ECO layout
==========================================

Run S4 ran ``make signoff`` from an empty build folder at commit 5dbccb1,
which rebuilt the layout of commit ebc9930 with its hold ECO (the same
eco.def and GDS, byte for byte, as every later build of the flow up to this
record). All groups ran in both modes and at the three corners, DRC with the
extra rule sets included (5,446 s). The worst slack of each mode and corner
is listed below, in ns.

=====  ================  ========  ======
Mode   Corner            Setup     Hold
=====  ================  ========  ======
func   slow_1p08V_125C   +0.824    +0.305
func   typ_1p20V_25C     +2.521    +0.148
func   fast_1p32V_m40C   +3.146    +0.033
shift  slow_1p08V_125C   +1.489    +0.248
shift  typ_1p20V_25C     +3.988    +0.139
shift  fast_1p32V_m40C   +5.488    +0.033
=====  ================  ========  ======

Twenty-eight groups passed, among them DRC (0 markers in the main, well and
six extra rule sets), LVS (12 of 12), static IR drop (0.051% on VDD, 0.038%
on VSS), crossings (9 of 9), gate-level simulation (24 of 24), coverage
(99.1% lines, 98.6% branches), equivalence and the RTL comparison. The
mutation score stayed open at 25 of 30, as listed in ``signoff/pending``.
The verdict was FAIL, for one check only:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bru: run once with --record, and commit it
   SIGNOFF FAIL bru (not signed off): 28 passed; failed: record; open: mutants

The record check holds a run's main figures to ``runs/signoff.csv``, which
no run had written yet. ``make signoff`` now passes ``SIGNOFF_ARGS`` to the
command, and run S5 repeats the whole run with ``--record``.

DRC ran without the kit's density rules, which the configuration leaves
off, because the block carries no metal fill. The own checks after the run
passed: all eight chains shifted their pattern (7 x 1,807 to 1,808 and 133
flip-flops), no control output was unknown after reset, cells and macros fill
54.5% of the core, and both grade results are within limits (worst grid
segment 18.1% of the halved DC limit, worst pin stub at most 43.9% judged at
minimum width, 932 clock trunk nets on Metal4 and Metal5 at 0.40 um).

7 Run B4, bench groups after the new aging note
===============================================

The aging run gained a note that expires contexts opened at the full
fragment rate (commit f616c81). The bench, coverage, mutation and gate-level
groups were run again on that commit with the S4 layout. The bench (16 of
16), coverage and gate-level simulation (24 of 24) passed with the same
figures. The mutation draw was the same, and the score stayed 25 of 30: the
drawn fault on the slot pins acts on slot 6, which no run takes. A variant of the
same fault on slot 5, planted in a copy of the RTL, had passed every run
before the note and is caught by it.

8 Run S5, whole sign-off with the record
========================================

Run S5 repeated the whole run from an empty build folder with
``make signoff SIGNOFF_ARGS=--record`` at commit fc987ec, whose bench holds
the new aging note. The layout was again the same, byte for byte, and every
figure equalled S4's: setup +0.824 ns (func, slow) and +1.489 ns (shift,
slow), hold +0.033 ns in both modes at the fast corner, IR drop 0.051% and
0.038%, 0 DRC markers (5,890 s), LVS 12 of 12, coverage 99.1% and 98.6%,
57.2 mW. The command wrote the run's main figures to ``runs/signoff.csv``,
which is committed as it wrote it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5890 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bru (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The verdict is OPEN: everything that failed is on the pending list, which
holds the mutation score alone. The own checks after the run passed, with
the figures of S4.
