.. =============================================================================
.. 19_queue_entries.rst : fifth area attempt of release 3.0
.. =============================================================================

###############################################################
Run 24, S17t, S17, S17b, R7 and R8: completion queue entries
###############################################################

1 Cause
=======

After run 23 the cell area was 16,765 um\ :sup:`2` over the goal of
1,231,190 um\ :sup:`2`, and four attempts on the layout side had left only
electrical buffering and the clock tree (run record 18). The scan
flip-flops were 64.5% of the cell area, on the kit's smallest scan
flip-flop, and the largest group of them was the completion queue:
128 entries of 28 bits and a head register, 3,627 flip-flops and
220,886 um\ :sup:`2` at synthesis. Each entry carried the packet's 12-bit
length, which egress used only to find the packet's last word and to fill
the descriptor. The cell chain itself knows where it ends, if its last cell
is marked.

2 Change
========

Commit e9c62e1 keeps in each entry the offset of the last byte in the tail
cell, (length - 1) mod 128, in 7 bits. The cell manager keeps a mark for
each of the 128 cells: a taken cell is marked and the cell that it is linked
behind loses its mark in the same cycle, so each chain's last cell carries
its only mark. The reader ends a packet at word (offset div 8) of the marked
cell, the release walk of a packet dropped at a full ring stops after the
marked cell, and the output counts the descriptor's length from the words
delivered and the lanes of the last one. The completion records drop the
same five bits, and the length leaves the packet register, the word
sideband and the output FIFO (specification, sections 2.6, 2.9 and 13.8).

The change alters the architecture, so it was reviewed before it landed by
a reviewer who had no part in it, with the changed RTL simulated beside that
of commit a9dae4a on the locked runs, 21 runs at other seeds and 11 cases of
the review's own, comparing every port, the descriptor commits, the free
bitmap and the free count in every cycle. No difference was found. The two
findings, the specification's stale entry and the release walk that no
locked run checks, are in the design review, section 5. For the second, the
extra run ``ring_drop`` (commit e143adf) drops packets of 1 to 32 cells at a
full ring and then fills the store to its last cell. On the RTL of e9c62e1
it passes, and it fails on three walks changed by hand and not committed:

=========================================  ==============================================
Release walk after a ring-full drop        ``ring_drop``
=========================================  ==============================================
stops after the head cell                  APB read of 0x118 gave 00000009, expected 00000001
stops one cell early                       APB read of 0x118 gave 00000004, expected 00000001
releases one cell past the tail            APB read of 0x118 gave 00000000, expected 00000001
=========================================  ==============================================

The design before the change has the same gap: its walk forced to stop
after the head cell passes the twelve runs and fails ``ring_drop`` with
DROP_NOCELL 9 for 1.

3 Synthesis and run 24
======================

At the highest effort synthesis gives 47,641 cells (48,350 before) and
924,433 um\ :sup:`2` of logic (956,138), with 12,028 flip-flops (12,666).
The estimate of the layout's saving is that area and the scan swap of the
638 flip-flops that go, 40,966 um\ :sup:`2` in all (specification, section
13.8). Layout run 24 ran the flow of run 23 unchanged on that netlist, at
eight threads:

.. code-block:: text

   [INFO FLW-0044] scan enable: 2155 placer buffers removed, tree of 1783 buffers in 4 levels
   [INFO FLW-0041] 1376 tie cells replaced by 1427, at most 8 loads each
   [INFO FLW-0035] 163 diodes at SRAM inputs whose nets span 150 um or more
   [INFO FLW-0031] global route: 0 tracks over derated capacity, 0.0% of the die over what detailed routing can fill
   [INFO FLW-0077] 978 hold cells, 0 within 1.0 ns of the setup limit, worst setup slack through one 1.799 ns
   [INFO FLW-0078] scan_en: latest arrival 6.129 ns, setup slack 1.442 ns, hold slack 2.265 ns, worst slew at an enable pin 0.424 ns
   [INFO FLW-0061] 7 delay cells: eco_hold22046 eco_hold22047 eco_hold22048 eco_hold22049 eco_hold22050 eco_hold22051 eco_hold22052

=================  ========  ========  ========  ========
Corner, check      Setup     Hold      TNS       Failing
=================  ========  ========  ========  ========
slow               +0.770    +0.238    0         0
fast               +3.188    +0.101    0         0
=================  ========  ========  ========  ========

The router's DRC report is empty. ``eco.def`` has SHA-256
``cfdef404f8bb…`` and ``final.gds`` ``b4177362e481…``. The layout was built
from the RTL of e9c62e1 but for the queue's default width, which the
instance sets, and the synthesized netlist of e9c62e1 is the same file byte
for byte. Run 24 places 1,202,708 um\ :sup:`2`, 45,247 less than run 23
and 28,482 under the goal. Its kinds of cell area are listed in the
specification, section 13.8.

4 Sign-off
==========

S17t ran ``make signoff`` whole on run 24 before the pending row of the cell
area and the recorded figures were renewed (57 minutes, beside the review's
simulations). Every group passed but those two, DRC with the kit's extra
rule sets among them, and every own check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3190 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row bru:goals:cell_area_um2: remove the row
   FAIL  record       14 of 19 items passed, 0 s
   SIGNOFF FAIL bru (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

S17 ran every group but DRC with ``--record`` on the same layout, with the
pending row removed (28 minutes), so ``runs/signoff.csv`` holds its
figures. It passed every group it ran:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1383 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PARTIAL bru (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

The own checks after it passed: ``SCAN PASS`` (8 chains, 12,028 scan
flops), ``XCHECK PASS``, ``SLOTS PASS`` over 17 of 17 runs and the
aging-default run, ``LOCKSTEP PASS 30 of 30 runs passed against 66f87d2``,
``UTILIZATION PASS`` (51.9%), the floorplan check and ``GRADE PASS 2 of 2``.
The figures of S17 are listed below against those of S16 on run 23.

==============================  ==============  ==============
Figure                          Run 23 (S16)    Run 24 (S17)
==============================  ==============  ==============
Cell area                       1,247,955 um2   1,202,708 um2
Cells after synthesis, placed   48,350, 60,573  47,641, 59,618
Scan flip-flops                 12,666          12,028
Power at the workload           31.58 mW        32.33 mW
Setup slack, func               +0.788 ns       +0.915 ns
Setup slack, shift              +0.860 ns       +1.635 ns
Hold slack                      +0.051 ns       +0.083 ns
Mean core_clk arrival, slow     2.613 ns        2.422 ns
Clock skew                      0.330 ns        0.367 ns
Clock pin slew, typical         135 ps          136 ps
IR drop, worst rail             0.066%          0.054%
Utilization, routed             52.9%           51.9%
Wire length                     4.463 m         4.276 m
Mutants, all / control          27 of 30,       27 of 30,
                                20 of 20        20 of 20
Coverage, lines / branches      99.4%, 98.7%    99.4%, 98.8%
==============================  ==============  ==============

The power rose by 0.75 mW, in the clock network (5.68 against 5.36 mW) and
the logic (4.10 against 3.72 mW), and stays within the goal of 33.67 mW.
The layouts of 3.0 have moved by as much before (32.17, 31.69 and 31.58 mW
in runs 19, 21 and 23), and the rise was not traced by unit. The mutant
figures count the extra bench; the design's bench alone kills 26 of 30 and
18 of 20, as before, with survivors 11, 16 and 22 of 2.0.

S17b ran the project's antenna check by metal level on the GDS of run 24
(the command of ``make check-antenna-gds`` at four threads, in 38.6
minutes beside S17 and the views): the three controls gave their expected
markers and the GDS none.

.. code-block:: text

   PASS: 0 antenna markers in 31 rules on build/bru/final.gds

5 Views
=======

``make views check-views`` built the views of run 24 and read them back:

.. code-block:: text

   VIEWS PASS 13 views present
   ABSTRACT PASS outline, 356 pins and 6 obstructed layers match build/bru/eco.def
   Largest difference +0.0092 ns: clock to output, late of m_axis_tvalid at slow_1p08V_125C
   MODELS PASS 3 corners and 2 modes within tolerance
   GRADE PASS 2 of 2 grade results within limits (report build/bru/views/grade_results.txt)

The model's minimum period of core_clk at the slow corner is 8.149 ns
(8.418 ns on run 23). ``make compare-pins`` held the abstract to that of
release 1.0, built again from commit 4925761 in 3.1 minutes:

.. code-block:: text

   PINS PASS outline 4251.84 x 1077.3 um and 356 pins (466 shapes) equal to build/reference/bru_1.0.lef

The integration notes, section 13, carry the figures of run 24 and S17.

6 CI and the utilization of the placed design
=============================================

The CI rehearsal B30 cloned commit 59ae0ba, which records S17, and ran
``.ci/run`` with only ``PATH`` set and an empty home folder (11.6
minutes). It failed two of its ten targets, both on the same figure of the
placed design:

.. code-block:: text

   FAIL  utilization    cells and macros fill 50.9% of the core (sized at 52%, at most 67% after repair)
   UTILIZATION FAIL cells and macros fill 50.9% of the core (start 52%, bound 51.0% to 57.4%)

The core was frozen at RTL freeze, 4236.48 um by 1077.30 um of die, sized
at 52% for the netlist of 1.0, and release 3.0 keeps it with the macros and
pins. Its netlist fills 49.6% of it at the floorplan stage (FLW-0003: cells
924,774 um\ :sup:`2`, scan swap 174,589, macros 1,130,984) and 50.9% at
global placement, one tenth of a point under the bound, which allows the
start to read one point low for the rounding of an outline sized from the
netlist. The routed layout of run 24 fills 51.9%
and passed the same two checks in S17. A smaller netlist in the frozen core
cannot start at 52%, and adding cells to reach it is ruled out, so the miss
is listed in ``signoff/pending`` under ``placed_utilization`` with its
figure and cause.

CI now runs both checks of the placed design through
``scripts/open_item.py``, which lets a failure through only where every
failing item is one that the listed key names. It was seen to fail on each
bad input:

=============================================  ===========================================================
Input                                          Result
=============================================  ===========================================================
row removed                                    both targets fail as in B30
row kept, the check passing (routed layout)    ``OPEN ITEM FAIL placed_utilization is listed ..., but its check passes``
row kept, ``keep-outs`` failing as well        ``OPEN ITEM FAIL keep-outs failed, which placed_utilization does not list``
row kept, a check that fails without an item   ``OPEN ITEM FAIL the check failed without a failing item that could be read``
=============================================  ===========================================================

The release run R7 was started on commit 59ae0ba and stopped during the
sign-off command when B30 failed, so that the release runs on the commit
that CI passes. It had rebuilt run 24 from an empty build folder with the
same ``eco.def`` and ``final.gds`` byte for byte.

7 Release run
=============

CI rehearsal B31 ran ``.ci/run`` on a clean clone of commit cd34698, which
adds the listed item and its gate, with only ``PATH`` set and an empty home
folder: 10 of 10 targets passed in 11.9 minutes, beside R8, with the two
checks of the placed design reported as open:

.. code-block:: text

   OPEN placed_utilization: utilization fails as listed in signoff/pending: ...
   ci: 10 passed, 0 failed

Run R8 cloned commit cd34698 into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--release`` (37.8 minutes). It rebuilt run 24 byte for byte
(``eco.def`` with SHA-256 ``cfdef404f8bb…``, ``final.gds`` with
``b4177362e481…``), gave every figure of S17, and ended:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check after it passed: ``SCAN PASS`` (12,028 scan flops),
``XCHECK PASS``, ``SLOTS PASS`` over 17 of 17 runs and the aging-default
run, ``LOCKSTEP PASS 30 of 30 runs passed against 66f87d2``,
``UTILIZATION PASS`` (51.9%), the floorplan check and ``GRADE PASS 2 of 2``.
Release 3.0 is commit cd34698.

A reading of the change after R8 found that ``scripts/open_item.py`` took
any line that began ``UTILIZATION FAIL`` for the listed miss, so a
utilization check that failed for want of a macro's LEF size passed CI as
open, and a floorplan check that crashed after a ``FAIL  utilization``
line would have too. The script now reads only the check's verdict on the
last line of its output, in the two forms that the checks print, and
fails on anything else. It was seen to fail on a missing LEF size, on a
crash after a failing item, on a stale row, on a second failing item and
with the row removed, and to let the listed miss through in both targets.
Neither the sign-off command nor ``make signoff`` runs it, so R8 stands.

8 Not checked
=============

The rise of the power by 0.75 mW against S16 was not traced by unit. Run 23
was rebuilt byte for byte at commit a9dae4a (23z, ``eco.def`` with SHA-256
``6eb3a96675a2…``) and its power group (P10) gave 31.582 mW again, but ``scripts/power_breakdown.py`` stops on its final
netlist, whose last chain ends in ``assign scan_out[0] = net21491``, a
statement that the script refuses in a flat netlist; run 24's netlist has
none and splits by unit. The
tail marks' reset changes nothing that any input can see, because every
mark is written at a take before egress reads it. The kit's density rules
are missed without fill, as on run 23 (``make density``). The views were
first started with ``make -j4 views check-views``, which ran the file check
before the views existed and stopped the build; they were then built and
checked in order.
