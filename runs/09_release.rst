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
