.. =============================================================================
.. 09_release.rst : sign-off of the release layout and release 1.0
.. =============================================================================

####################################################
Runs S7, S7d and R1: release layout and release 1.0
####################################################

1 Run S7, every group but DRC and the mutants
=============================================

Run S7 ran the sign-off command on the layout of run 8f (commit 6580bdf),
which carries the sequence fix, the spare cells and the frozen outline, with
every group but DRC and the mutants, both modes and three corners, and with
``--record``::

    signoff run signoff/bru.toml --only lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,record --record --out build/signoff/s7 -j 8

All 27 groups passed in 18 minutes, and the command wrote the run's main
figures to ``runs/signoff.csv`` (commit f9fc597). The report's last lines
were:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 742 s
   PASS  lvs          12 of 12 items passed, 1089 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL bru (not signed off): 27 passed; not applicable: record; not run: mutants, frozen, drc, rebuilt, levels, faults

The worst slack of each mode and corner is listed below, in ns.

=====  ================  ========  ======
Mode   Corner            Setup     Hold
=====  ================  ========  ======
func   slow_1p08V_125C   +0.988    +0.261
func   typ_1p20V_25C     +2.404    +0.161
func   fast_1p32V_m40C   +3.064    +0.083
shift  slow_1p08V_125C   +1.409    +0.262
shift  typ_1p20V_25C     +3.978    +0.161
shift  fast_1p32V_m40C   +5.538    +0.083
=====  ================  ========  ======

The main figures against run S5, on the layout of RTL freeze, are listed
below.

========================  ============  ============
Figure                    S5            S7
========================  ============  ============
Setup slack (ns)          +0.824        +0.988
Hold slack (ns)           +0.033        +0.083
Power (mW)                57.16         56.60
Static IR drop, worse     0.051%        0.061%
Synthesized cells         54,729        55,044
Placed cells              69,126        69,872
Cell area (um2)           1,321,330     1,338,840
Wire length (mm)          4,259         4,442
Die (um)                  4251.84 x     4251.84 x
                          1077.30       1077.30
========================  ============  ============

The notes of the run are those of S5: the RTL comparison is not a full proof
(283 of 40,733 compare points rest on 20,000 random cycles), the equivalence
and RTL comparisons hold ``scan_en`` and ``test_mode`` at 0 and leave
``scan_out`` out, the crossing of ``core_rst_n`` in shift mode is taken as
listed, routing held the trunk rule's nets to the LEF's spacing, power has
no glitch power, and the SRAMs are black boxes in LVS.

The own checks on the same layout passed: the floorplan and scan check on
the ECO DEF (132 spare flip-flops, all off the chains), the scan shift
simulation of the final netlist through all eight chains, utilization 54.9%, both grade results (worst grid segment 25.8% of the
halved DC limit, pin stubs at most 52.5%, 729 trunk nets on Metal4 and
Metal5 at 0.40 um), and the view read-back of ``make check-views``.


2 Run S7d, DRC with the extra rule sets
=======================================

Run S7d ran the DRC group alone on the GDS of run 8f (``final.gds``
08585ffbf7dd…, the GDS of R1 as well), outside a release, so that the kit's
six extra rule sets ran beside the main and well rule sets::

    signoff run signoff/bru.toml --only drc --out build/signoff/s7drc -j 4

It found no marker in 862 rules and took 5,904 s, most of it in the first
extra rule set, which runs on one core:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5904 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, ... (the kit's)
           note: density was not checked

3 Run R1, release 1.0
=====================

Release 1.0 is commit 4925761. Run R1 cloned it into an empty folder, with
an empty build folder, and ran the whole sign-off at the release bars, with
nothing open and ``signoff/pending`` empty::

    make signoff SIGNOFF_ARGS=--release

The make target synthesized the block, laid it out to GDS with the hold ECO
and ran ``signoff run signoff/bru.toml --release``, then the own checks. It
took 23.6 minutes. The layout equalled that of run S7 byte for byte
(``eco.def`` 696d1d2facf2…, ``final.gds`` 08585ffbf7dd…), and so did every
figure: setup +0.988 ns (func) and +1.409 ns (shift), hold +0.083 ns, 56.60
mW, static IR drop 0.061%, coverage 99.1% of lines and 99.0% of branches,
mutants 26 of 30 and 20 of 20. The report's last lines were:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 400 s
   PASS  lvs          12 of 12 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1170 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that ``make signoff`` runs after the command passed:

.. code-block:: text

   SCAN PASS 8 chains hold all 12788 scan flops and return a pattern of 1872 bits
   XCHECK PASS no control output unknown in 1271 core_clk and 440 pclk cycles after reset
   UTILIZATION PASS cells and macros fill 54.9% of the core (start 52%, bound 51.0% to 57.4%)
   GRADE PASS 2 of 2 grade results within limits

The run's notes are those of S7, and two more: at a release of over 10,000
cells the command leaves out the kit's extra DRC rule sets, which run S7d
covers (section 2), and density was not checked, because the block carries no metal
fill.

4 Hand-off views of the release
===============================

In the same clone, ``make -j4 views IR_DIR=build/signoff/bru/ir`` wrote the
views from the release database, with the grade report read from the
release run's grid currents, and ``make check-views``, ``make
check-abstract``, ``make density`` and ``make check-trunks`` read them back.
All passed:

.. code-block:: text

   VIEWS PASS 13 views present
   ABSTRACT PASS outline, 356 pins and 6 obstructed layers match build/bru/eco.def
   MODELS PASS 3 corners and 2 modes within tolerance
   PASS: every trunk wire lies on Metal4 or Metal5 at double width

The abstract, netlist, SPEF, timing models and constraints equalled those
that the integration notes were measured on, byte for byte. The grade report
differs only in the paths of the current files it read. ``make density``
measured every metal layer below the kit's minimum density, as the block
carries no fill (BRU integration notes, section 9). ``make check-slots`` ran the
slot monitor over the twelve bench runs and the stress run on the release
RTL and found at most five busy slots:

.. code-block:: text

   SLOTS PASS highest occupancy 5, bound 5, 13 of 13 runs passed
