.. =============================================================================
.. 11_revision_1_1.rst : metal-only ECO of revision 1.1
.. =============================================================================

###############################################
Runs E1s to E1d, S8 to S8e and R2: revision 1.1
###############################################

1 Change
========

Revision 1.1 reads ID 0x42520101 and resets AGE_PERIOD to 2\ :sup:`23`
cycles, so that contexts age from every core reset without software (BRU
interface specification, sections 6.4 and 7.1). With a period running from
reset, the first write of software lands on a running count. Release 1.0
restarted the count on a write only while the ticks were stopped, which the
specification's rule that a write restarts the count did not say and no case
met, because every case wrote the period over a stopped count. The
revision therefore also restarts the count on every write.

The RTL change is the patch ``eco/bru_eco1.patch``, written so that the
layout's netlist can be proved against its synthesis register by register.
AGE_PERIOD keeps its 32 flip-flops, which stay 0 until written, and a new
flag records the first write since the core reset. Only bit 23 of the
period as read depends on the flag. The count reloads from the period's
next value, which equals the register outside a write, so that a write
restarts the count in its own cycle without a second register.

2 Netlist edit
==============

The edit is written in ``flow/bru/eco1.tcl`` on the routed database of 1.0.
Most of it follows from the RTL directly: the flag and its next state, the
two multiplexers of bit 23, one per reading, and the set term of ID's bit 0,
which is the term that already loads the other set bits of ID. The restart
needed more care. The count's load logic has 156 nets between the 64
register outputs that it reads and the 32 count flip-flops, and the control
that selects the period is spread over buffered copies. A random simulation
of that logic, bit-parallel with the kit's cell functions, tried every pair
and triple of its control nets held at 0 or 1, and found that holding two
terms at 0 loads the period into all 32 bits: the upper half not zero
(``u_datapath.u_aging._01136_``) and the lower half above one
(``_01149_``). The first of them also reaches the tick through
``_01152_``, whose load at the tick is held at 0 as well, which drops a tick
due in the write's cycle, as the patched RTL states. The scratch script of
that search was not kept. The sign-off command's equivalence check proves
the result against the synthesis of the patched RTL.

The stage takes the nearest free spare cell of each kind, checks each
anchor's function before it moves a pin (the load multiplexer of bit 23, the
32 gates of the count that read the period, the three count terms by the
registers they read, the tick gate by the registers it feeds, the six set
bits of ID), and reroutes the touched nets incrementally with the block's
route settings. The check of the count terms was seen to fail once, when it
ran after the first two terms were already held, because the third term
then read the write strobe as well:

.. code-block:: text

   FLOW CHECK FAILED: ECO: u_datapath.u_aging._01152_ does not read the count registers u_datapath.u_aging.count_* alone

That run, E1d, stopped before routing. The checks now run before any pin
moves, and the stage wrote the same database, byte for byte, with and
without them.

The flow's own equivalence checker was also run on the ECO netlist against
the patched RTL, once with the hints of the copy's synthesis and once with
those of 1.0's, and ended undecided both times:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Its target was dropped, and the proof rests on the sign-off command's
``equiv`` check.
The final edit uses ten spare cells, and the router ends every run below in
under 15 seconds with no violation.

3 Trials
========

Run E1s stopped at its first pin move, because the spare groups' tie nets
are under dont_touch (ODB-0372). The stage now lifts dont_touch from the tie
net of each spare it takes and sets it again after the edits. Run E1, the
first complete layout, took the clock leaves by name, and one of them,
``clknet_leaf_1_core_clk``, drives a leaf buffer and a clock gate, not
registers. Leaves are now taken from the clock nets that feed registers
alone. Its partial sign-off, S8a, proved the edit equal to the patched
synthesis (``equiv`` 6 of 6) and failed ``frozen`` on every routing layer,
because the ``layers`` key names the layers held, not those changed:

.. code-block:: text

   FAIL  frozen       3 of 12 items passed, 158 s
           fail layer/Metal1: 27 changes: _3641_ (Via1_XY new at 619.68 769.44), ...

Run E1a used a second spare flip-flop for the restart, one cycle after the
write. Every core_clk leaf near the register had its eight sinks, and the
nearest leaf with room was 140 um to 300 um away. Both flip-flops hung on
it, and the clock check failed at the typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 349 s
           fail slew/func/typ_1p20V_25C: 175.63 ps (at most 150), spare_11_dff/CLK; 7 of 12790 pins over

Its partial sign-off was S8b. Run E1b dropped the restart register for the next-period load of section 1
and took the one flip-flop from the spare group nearest the leaf's driver
(24 um). The three held terms took the inverted strobe at the root of its
buffer tree, a ``sg13g2_nand2b_1``, and its three new loads about 200 um away
broke the slew limit in its partial sign-off, S8c:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 174 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst spare_18_mux2/S 0.937 ns (at most 0.8)

Run E1c, the kept one (commit f366ee3), takes for each new load the copy of
the strobe of the right polarity in the strobe's buffer tree that is nearest
and has room under the fanout limit, and gives the held terms the spare
groups nearest to the count. Its partial sign-off, S8e, passed all 16
groups it ran (logic, layout and timing, frozen included). Run E1r, a trial that routed the touched nets on Metal1
to Metal3 alone, to keep Metal4 and Metal5 as in 1.0, started detailed
routing at 70,702 violations and still had one after 4 minutes, and was
dropped.

4 Sign-off
==========

The sign-off command's ``[frozen]`` table holds unchanged every layer that
its ``layers`` key lists. The configuration therefore lists TopVia1,
TopMetal1, TopVia2 and TopMetal2, above the ECO's routing, and its reason
names the layers that the ECO routes on, Metal1 to Metal5 with Via1 to
Via4, which the table leaves free.

Run S8 ran every group but DRC on the layout of E1c with ``--record``, which
wrote the revision's figures to ``runs/signoff.csv``. Every group but the
mutants passed, in 19 minutes. Its report.json gives cells_added,
cells_removed, cells_resized and cells_moved as 0, and the last lines were:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 370 s
   FAIL  mutants      1 of 2 items passed, 642 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  lvs          12 of 12 items passed, 1125 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 98, with no bound
   SIGNOFF FAIL bru_eco1 (not signed off): 28 passed; failed: mutants; not applicable: rebuilt, levels, faults, record; not run: drc

The mutants caught 25 of 30, against 26 needed. Four survivors are those of
release 1.0 (12, 16, 22 and 28, :doc:`03_mutation`), and a fifth, drawn anew
because the patch moved the draw, holds the touched bit of context 481 at 0
(``u_touched_decoder.select[481]``). No aging case had that context LIVE and
idle at a visit, so case 12 of the aging run was added, which keeps all 512
contexts open and touched across three visits. With the mutant forced into a
copy of the RTL, the aging run then fails in case 12:

.. code-block:: text

   error: mismatch: egress packet 387 word 0: got data 4cff17ab3a2ddef5 keep ff last 0 dest 1 user 387, expected data 4814e80fd10aeb0c keep ff last 0 dest 1 user 387

The mutants of a CI run on a clean clone of commit 090119e (run B11) then
caught 26 of 30 over all modules and 20 of 20 in control logic, which
passes. Run B9 is the first run of the revision's bench: its 12 runs passed
in 4.6 s on the patched RTL, ``aging_default`` passed in 519 s in Verilator,
and on the 1.0 RTL the new cases failed, at the first ID read and, with the
expected ID set back, at AGE_PERIOD after reset and in aging case 10. The figures of S8 against
release 1.0 (run R1) are listed below.

========================  ============  ============
Figure                    1.0 (R1)      1.1 (S8)
========================  ============  ============
Setup slack (ns)          +0.988        +0.988
Hold slack (ns)           +0.083        +0.083
Power (mW)                56.60         56.62
Static IR drop, worse     0.061%        0.061%
Synthesized cells         55,044        54,885
Placed cells              69,872        69,872
Wire length (mm)          4,442         4,445
Cells added, removed      n/a           0, 0
Nets rerouted             n/a           98
========================  ============  ============

Synthesis of the patched RTL gives fewer cells than that of 1.0 because the
period's read and the count now share logic, but the layout keeps every
cell of 1.0, since only the spare cells change function.

Run S8d ran the DRC group alone on the same GDS, outside ``--release``, so
that the kit's six extra rule sets ran too, which a release of over 10,000
cells leaves out. It found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5954 s
   SIGNOFF PARTIAL bru_eco1 (not signed off): 1 passed; not run: lock, design, ...

5 Release run R2
================

Run R2 cloned commit badd833 into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--release``, which rebuilt release 1.0 from its sources, signed
it off, made the ECO and signed revision 1.1 off, in 47.7 minutes. Both
layouts equalled those of runs R1 and S8, byte for byte, and every check
passed:

.. code-block:: text

   SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 388 s
   PASS  drc          3 of 3 items passed, 1282 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bru_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SLOTS PASS highest occupancy 2, bound 5, 1 of 1 runs passed
   GRADE PASS 2 of 2 grade results within limits

Its mutants caught 26 of 30 over all modules and 20 of 20 in control logic,
and coverage reached 99.3% of the lines and 99.2% of the branches.

6 Not checked
=============

The edit's timing was read only at sign-off, and the ECO stage's own
reports time the slow corner without the grade's derates. The written flag
is off the scan chains, and scan capture can set it
(:doc:`../doc/integration`, section 11.1). The flow's own equivalence
checker ends undecided on the ECO netlist, so its proof rests on the
sign-off command's ``equiv`` check alone. No case writes AGE_PERIOD in the
cycle of a tick or during a pass, so the count-one term held in a write is
covered by the equivalence proof and not by the bench. The spare cells left
were not checked for their use in a later change.
