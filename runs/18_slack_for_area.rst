.. =============================================================================
.. 18_slack_for_area.rst : fourth area attempt of release 3.0
.. =============================================================================

############################################################################
Runs 20a to 23, S13 to S16e, S15a, S16a, R5 and R6: slack given back as area
############################################################################

1 Cause
=======

Layout run 19 met setup with 1.066 ns to spare at the final stage (+1.017 ns
in sign-off), a ninth of the period, while its cell area missed the goal by
30,117 um\ :sup:`2`. Two sources of that spare time were found. Synthesis
judged the clock missed by 0.44 ns on its own layout estimate, so it kept
the default effort's netlist, and the layout tool's timed placement and
setup repair priced period against area at their defaults, which buy speed
beyond the clock. The repair tables of run 19 show it: at the clock stage,
setup repair started at +0.167 ns and sized 2,605 cells up and 1,459 down to
reach +0.895 ns.

The rest of the repair area is electrical. Of the 1,003 nets of the
synthesized netlist over the fanout limit of eight, the signal nets need at
least 4,225 buffers (30,700 um\ :sup:`2` of ``sg13g2_buf_1``), tie nets and
clock nets aside. Without the placer's buffers, 699 nets of at most eight
loads still break the 0.8 ns slew limit at the slow corner, at a median
spread of 352 um.

2 Trials
========

The synthesis trials are listed below. Each ran on the RTL of 3.0 with the
script of commit 64badc5 and one change; the area is the synthesis estimate
with the SRAMs, and every trial kept 12,666 registers but the last.

==============================================  =======  ============  ========
Change                                          Cells    Area (um2)    Change
==============================================  =======  ============  ========
none (run 19)                                   49,158   2,093,989     0
``-effort high``                                48,453   2,087,958     -6,031
``-effort max``                                 48,358   2,087,122     -6,867
``-goal area``                                  49,040   2,093,113     -877
layout estimate: wire loads at half             49,003   2,091,259     -2,731
layout estimate: aim at 1.1 of the period       49,342   2,096,864     +2,875
layout estimate: no clock tree latency          49,157   2,094,223     +233
layout estimate: derate -0.1, crowded pins 1    49,158   2,093,989     0
registers not kept (12,590 registers)           48,550   2,086,076     -7,913
==============================================  =======  ============  ========

The highest effort was taken. Registers that are not kept cannot be paired
by the sign-off RTL check, so that trial was not.

The layout trials are listed below, judged at the clock stage by its
design area with the macros and its worst setup slack, and at global route
by the overflow. Trials 20a to 20c ran on the netlist of run 19, 20d to 20h
on the netlist of the highest effort, and 20i on the placement of run 20.

=====  ======================================================  ==========  ======  ========  =========================================
Run    Change                                                  Area (um2)  WNS     Overflow  Outcome
=====  ======================================================  ==========  ======  ========  =========================================
19     none                                                    2,390,419   +0.943  24        reference
20a    ``repair_timing -recover_power 100`` after setup        2,387,177   +0.604  n/r       -3,242, left for 20c
       repair, 0.3 ns kept
20b    timed placement without its own buffers                 2,386,555   +1.039  n/r       placement repair put in 8,493 buffers
20c    spare slack given back as area in timed placement       2,382,841   +0.295  n/r       -7,578; 20a on top was taken back by
       and setup repair                                                                      the repair (RSZ-9930)
20d    20c, synthesis at the highest effort                    2,378,825   +0.666  8         -11,594
20e    20d, placement density 0.55                             2,376,606   +0.264  9         overflow no lower
20f    20d, routability-driven placement at 1.0 of the tracks  2,378,825   +0.666  8         the same DEF as 20d
20g    20d, routability-driven placement at 0.8 of the tracks  2,376,594   +0.459  6         taken, run 20
20h    20d, routability-driven placement at 0.7 of the tracks  2,380,239   +0.252  8         dropped
20i    run 20, buffers on nets of at most eight loads removed  2,375,788   n/r     n/r       repair put 1,647 back in 1,465 nets
       (2,434, 19,568 um2), then repaired                                                    (655 over the slew limit, 430 too close
                                                                                             to it for routing); -794, dropped
=====  ======================================================  ==========  ======  ========  =========================================

Trial 20i shows that the buffers on short nets are mostly there for slew at
the slow corner, not for timing. Two more global routes of run 20, without
timing weights and with a second route on the first, ended 6 tracks over as
well.

3 Layout runs 20 and 21
=======================

Run 20 is the layout of commit 99f5701: synthesis at the highest effort,
the hook ``slack_for_area.tcl`` in every layout stage, and placement that
spreads cells where routes would fill more than 0.8 of the tracks. Its cell
area is 1,247,467 um\ :sup:`2`. Its clock trunks failed the trunk check:
the router narrowed ``clknet_leaf_31_core_clk`` to 0.2 um for 0.2 um on
Metal5 beside the landing of a VSS via stack, where the rule's spacing of
0.24 um met 0.22 um (DRT-9920).

.. code-block:: text

   FAIL: 2 trunk wires off Metal4 and Metal5 or below double width
     clknet_leaf_31_core_clk: 0.18 um on Metal5 at 0.200 um
     clknet_leaf_31_core_clk: 0.02 um on Metal5 at 0.200 um

Run 21, commit 7210aa6, routes each trunk that is narrowed away from its
pins again, with the narrowed piece and the rule's width and spacing around
it blocked on its layer. One round took the one net and left none. The
cells and places are those of run 20, and its final stage reports:

.. code-block:: text

   [INFO FLW-0031] global route: 6 tracks over derated capacity, 0.0% of the die over what detailed routing can fill
   [INFO FLW-0032] narrowed trunks, round 1: 1 nets routed again, 0 narrowed pieces left
   [INFO FLW-0077] 902 hold cells, 0 within 1.0 ns of the setup limit, worst setup slack through one 1.542 ns
   [INFO FLW-0078] scan_en: latest arrival 6.275 ns, setup slack 1.295 ns, hold slack 2.330 ns, worst slew at an enable pin 0.418 ns
   [INFO FLW-0061] 7 delay cells: eco_hold22324 eco_hold22325 eco_hold22326 eco_hold22327 eco_hold22328 eco_hold22329 eco_hold22330

=================  ========  ========  ========  ========
Corner, check      Setup     Hold      TNS       Failing
=================  ========  ========  ========  ========
slow               +0.614    +0.246    0         0
fast               +3.339    +0.100    0         0
=================  ========  ========  ========  ========

The trunk check then passes (every trunk wire on Metal4 or Metal5 at
0.400 um), the router's DRC report of the final stage is empty, and a second
build of run 21 in another folder gave the same ``eco.def`` and
``final.gds`` byte for byte.

The kinds of cell area of run 21 are listed below against runs 16 (2.0) and
19, by ``scripts/cell_breakdown.py`` on the final DEF and the synthesized
netlist.

==================================  ==========  ==========  ==========  =========
Kind                                2.0 (16)    Run 19      Run 21      21 - 19
==================================  ==========  ==========  ==========  =========
Flip-flops                          813,201     805,350     805,269     -81
Synthesized logic                   294,759     286,523     282,044     -4,479
Repair buffers                      52,772      53,831      54,310      +479
Clock tree                          28,169      34,203      29,319      -4,884
Hold cells                          25,605      10,906      10,901      -5
Tie cells                           19,908      10,908      10,807      -101
Scan enable tree                    17,990      16,591      14,519      -2,072
Spare cells                         11,365      11,169      11,169      0
Clock gates                         11,289      11,258      11,258      0
Trees of wide registers             9,217       9,357       8,568       -789
Other repair                        8,767       8,431       6,367       -2,064
Port buffers                        2,945       2,775       2,936       +161
Total                               1,295,988   1,261,307   1,247,467   -13,840
==================================  ==========  ==========  ==========  =========

Run 21 is 3.7% below 2.0 and 16,277 um\ :sup:`2` over the goal of
1,231,190 um\ :sup:`2`. The logic fell with the highest effort, the clock
tree and the scan enable tree with smaller cells where slack was spare, and
the repair buffers stayed. The tree has 2,513 cells, 1,311 of them
``sg13g2_buf_2``, with a skew of 192 ps by the tree builder.

4 Overflow and run 22
=====================

Global routing of run 21 ends 6 tracks over the derated capacity on 6 gcell
edges, the figure of 2.0, against 24 in run 19. Each edge is one track over
on vertical tracks. Five of them lie under the TopMetal1 straps of the grid,
whose via stacks leave a derated capacity of 7 tracks where 17 is usual:
three at x of 1,303 to 1,318 um, one at 1,462 um and one at 2,815 um. The
sixth, at 2,506 um, has 17. The router ends its rounds because every such
edge still has free tracks, and neither a route without timing weights nor a
second route on the first lowered it.

The cells under the straps bring pins that need those tracks. Trials 22a to
22c put a partial placement blockage on a band 1 um wider than each of the
112 TopMetal1 straps on either side, before the timed placement, and are
listed below at the clock stage and global route.

=====  ==========================  ==========  ======  ========  ==============================
Run    Band filled to at most      Area (um2)  WNS     Overflow  Outcome
=====  ==========================  ==========  ======  ========  ==============================
21     no band                     2,376,594   +0.459  6         reference
22a    30%                         2,380,814   +0.408  0         +4,220 um2
22b    60%                         2,383,098   +0.371  6         overflow stays
22c    40%                         2,376,501   +0.464  0         taken, run 22
=====  ==========================  ==========  ======  ========  ==============================

Run 22, commit 9d34764, is run 21 with the bands at 40%. Its final stage
reports:

.. code-block:: text

   [INFO FLW-0034] 112 bands under TopMetal1 straps filled to at most 40%
   [INFO FLW-0031] global route: 0 tracks over derated capacity, 0.0% of the die over what detailed routing can fill
   [INFO FLW-0077] 820 hold cells, 0 within 1.0 ns of the setup limit, worst setup slack through one 1.503 ns
   [INFO FLW-0078] scan_en: latest arrival 6.192 ns, setup slack 1.438 ns, hold slack 2.270 ns, worst slew at an enable pin 0.417 ns
   [INFO FLW-0061] 7 delay cells: eco_hold22917 eco_hold22918 eco_hold22919 eco_hold22920 eco_hold22921 eco_hold22922 eco_hold22923

=================  ========  ========  ========  ========
Corner, check      Setup     Hold      TNS       Failing
=================  ========  ========  ========  ========
slow               +0.599    +0.234    0         0
fast               +3.266    +0.101    0         0
=================  ========  ========  ========  ========

Global routing ends with no gcell edge over the derated capacity, the
router narrowed no trunk away from its pins, the final stage's DRC report
is empty, and the trunk check passes. The cell area is 1,246,950
um\ :sup:`2`, 517 less than run 21. Its spare cells form 116 groups for
57,583 cells (114 in run 21), at a lattice pitch of 155 um.

5 Antenna and run 23
====================

Run S15 ran every group but DRC on run 22 and failed the antenna check on
one net, which the layout's own antenna check had passed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 134 s
           fail nets: 1 nets break an antenna rule: net19815 on Metal2 at u_ctx_ram0.u_macro/A_ADDR[3] (ratio 244.17, at most 200.00)

The net carries bit 3 of the context SRAMs' address, 689 um of wire from one
``sg13g2_buf_8`` to both context SRAMs. The SRAM's abstract gives the pin's
gate area (0.20085 um\ :sup:`2`) on Metal3 while the pin lies on Metal2 with
10.63 um\ :sup:`2` of its own metal there. The layout tool's check counts
the net from Metal3 on (ratio 22.19 there), so its repair saw nothing;
sign-off counts Metal2 too. The gate allows 200 times its area,
40.2 um\ :sup:`2`, so 29.5 um\ :sup:`2` of routed Metal2, 148 um at its
width of 0.2 um.

Run 23, commit 86512f8, puts an ``sg13g2_antennanp`` beside each SRAM input
whose net spans 150 um or more, before global routing, and legalizes it:

.. code-block:: text

   [INFO FLW-0035] 184 diodes at SRAM inputs whose nets span 150 um or more
   [INFO FLW-0031] global route: 0 tracks over derated capacity, 0.0% of the die over what detailed routing can fill
   [INFO FLW-0077] 818 hold cells, 0 within 1.0 ns of the setup limit, worst setup slack through one 1.529 ns
   [INFO FLW-0078] scan_en: latest arrival 6.224 ns, setup slack 1.404 ns, hold slack 2.279 ns, worst slew at an enable pin 0.422 ns
   [INFO FLW-0061] 7 delay cells: eco_hold22924 eco_hold22925 eco_hold22926 eco_hold22927 eco_hold22928 eco_hold22929 eco_hold22930

=================  ========  ========  ========  ========
Corner, check      Setup     Hold      TNS       Failing
=================  ========  ========  ========  ========
slow               +0.553    +0.216    0         0
fast               +3.285    +0.101    0         0
=================  ========  ========  ========  ========

A trial build of the same commit in another folder gave the same
``eco.def`` and ``final.gds`` byte for byte, and the sign-off antenna
check passed on it before the commit. Run 23 is the layout of release 3.0.
Its kinds of cell area are listed below against runs 16 (2.0) and 21.

==================================  ==========  ==========  ==========  =========
Kind                                2.0 (16)    Run 21      Run 23      23 - 16
==================================  ==========  ==========  ==========  =========
Flip-flops                          813,201     805,269     805,234     -7,967
Synthesized logic                   294,759     282,044     281,411     -13,348
Repair buffers                      52,772      54,310      55,708      +2,936
Clock tree                          28,169      29,319      28,911      +742
Hold cells                          25,605      10,901      8,041       -17,564
Tie cells                           19,908      10,807      11,111      -8,797
Scan enable tree                    17,990      14,519      14,689      -3,301
Spare cells                         11,365      11,169      11,365      0
Clock gates                         11,289      11,258      11,258      -31
Trees of wide registers             9,217       8,568       8,375       -842
Other repair and diodes             8,767       6,367       8,497       -270
Port buffers                        2,945       2,936       3,355       +410
Total                               1,295,988   1,247,467   1,247,955   -48,033
==================================  ==========  ==========  ==========  =========

Run 23 is 3.7% below 2.0 and 16,765 um\ :sup:`2` over the goal of
1,231,190 um\ :sup:`2`. The diodes take 1,002 um\ :sup:`2`, and the hold
cells fell by 2,860 um\ :sup:`2` against run 21 with the new placement.

6 Sign-off
==========

Runs S13 to S16 ran every group but DRC with ``--record`` on runs 20 to
23, so ``runs/signoff.csv`` holds the figures of S16. S13 and S14 passed
every group but the goals; run 20's trunk fault lies outside sign-off, in
the grade's trunk check. S15 failed the antenna check on run 22 (section
5). S16 ended as below.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 110 s
   PASS  mutants      2 of 2 items passed
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          12 of 12 items passed, 1142 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF PARTIAL bru (not signed off): 27 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

The figures of S14 and S16 are listed below against those of S12 on run 19.

==============================  ==============  ==============  ==============
Figure                          Run 19 (S12)    Run 21 (S14)    Run 23 (S16)
==============================  ==============  ==============  ==============
Cell area                       1,261,307 um2   1,247,467 um2   1,247,955 um2
Cells after synthesis, placed   49,150, 60,951  48,350, 60,367  48,350, 60,573
Power at the workload           32.17 mW        31.69 mW        31.58 mW
Setup slack, func               +1.017 ns       +0.579 ns       +0.788 ns
Setup slack, shift              +1.990 ns       +1.333 ns       +0.860 ns
Hold slack                      +0.085 ns       +0.064 ns       +0.051 ns
Mean core_clk arrival, slow     2.526 ns        2.543 ns        2.613 ns
Clock skew                      0.281 ns        0.302 ns        0.330 ns
Clock pin slew, typical         138 ps          137 ps          135 ps
IR drop, worst rail             0.063%          0.051%          0.066%
Utilization, routed             53.2%           52.9%           52.9%
Wire length                     4.482 m         4.319 m         4.463 m
Mutants, all / control          27 of 30,       27 of 30,       27 of 30,
                                20 of 20        20 of 20        20 of 20
Coverage, lines / branches      99.4%, 98.7%    99.4%, 98.7%    99.4%, 98.7%
==============================  ==============  ==============  ==============

In S16 the worst setup path runs in the context pipeline, from ``info5[51]``
to a slot image (+0.788 ns), and the shift mode's from ``core_rst_n`` to a
clock gate's enable. Hold is worst at the fast corner on a context SRAM's
write data (+0.051 ns). The power fell by 0.59 mW against run 19, most of it
in the logic (3.72 against 4.07 mW) and the clock network (5.36 against
5.58 mW). Run S16e ran DRC with the kit's extra rule sets on the GDS of run
23, rebuilt byte for byte in another folder (``final.gds`` with SHA-256
``5e93a57f2ddd…``), and found no marker in 862 rules (32 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1922 s
   SIGNOFF PARTIAL bru (not signed off): 1 passed; not run: lock, design, ...

7 Release runs
==============

Run R5 cloned commit 067a169, which holds the figures of S14, into an
empty folder and ran ``make signoff SIGNOFF_ARGS=--release`` on run 21
(36.2 minutes), with the same ``eco.def`` and ``final.gds`` as run 21 byte
for byte (SHA-256 ``33f77581…`` and ``6d995773…``). It ended
``SIGNOFF FAIL bru (not signed off): 29 passed; failed: goals``, with DRC 3
of 3 and LVS 12 of 12, and every own check passed.

Run R6 cloned commit 615cfe5, which holds the figures of S16, into an
empty folder and ran ``make signoff SIGNOFF_ARGS=--release`` on run 23
(about 20 minutes, beside the rebuild of run 23 for S16e). It rebuilt the
same ``eco.def`` and ``final.gds`` as run 23 byte for byte (SHA-256 ``6eb3a96675a2…`` and
``5e93a57f2ddd…``) and ended as R5 did:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 882 s
   PASS  drc          3 of 3 items passed, 909 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail cell_area_um2: 1.248e+06 (at most 1.2312e+06) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL bru (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Four later rebuilds gave the same ``eco.def`` and ``final.gds`` byte for
byte: 23s at commit 8ef4ce0, which corrected the route stage's comment on
the diode rule and stopped its tie search at the first tie driver; 23t at
commit 528db21, from an empty build folder (3.2 minutes from synthesis); and
23u at commit de80c6f, which dropped the rule's exemption for nets driven by
a tie cell, from 23t's clock-tree database on. On that database none of the
1,353 tied SRAM inputs has a net spanning more than 127 um, because a shared
tie serves pins within a 100 um box and sits among them, so the exemption
never applied; 23u also places the diodes with the flow's own
``pin_location``. 23v rebuilt commit 054cb03, which holds 23u's flow, from a
clean clone and an empty build folder. 23x rebuilt commit 70a40f0, which names the
supply strap layer once in the block's settings for the power grid and the
placement bands, from the floorplan stage on in 2.8 minutes, and gave the
same floorplan, placed, clock-tree and routed DEF files, ``eco.def`` and
``final.gds`` byte for byte.

23y rebuilt commit d93c661 from an empty build folder with ``make views
check-views`` at eight threads: synthesis to GDS in 4.3 minutes, with the
same ``eco.def`` and ``final.gds`` byte for byte (SHA-256 ``6eb3a96675a2…``
and ``5e93a57f2ddd…``), and the views and their read-back in 11.3 minutes in
all. It confirms that each corner's timing model is written and read back in
a session that loads only that corner's libraries and parasitics, because a
session with several corners loaded gives the fast model the slow corner's
clock-to-output and hides hold misses at the chip. The fast model's nominal
core_clk insertion delay is 0.700 to 1.070 ns, against 1.780 to 2.753 ns in
the slow one, and every model agrees with the block timed at its own corner:

.. code-block:: text

   Largest difference +0.0100 ns: clock to output, late of m_axis_tvalid at slow_1p08V_125C
   MODELS PASS 3 corners and 2 modes within tolerance

Every own check after it passed: ``SCAN PASS`` (8 chains, 12,666 scan
flops), ``XCHECK PASS`` (four-state reset), ``SLOTS PASS`` over 16 of 16
runs and the aging-default run, ``LOCKSTEP PASS 29 of 29`` against
66f87d2, ``UTILIZATION PASS`` (52.9%), the floorplan check and
``GRADE PASS 2 of 2``.

The CI rehearsals B20 (commit 067a169), B21 (commit d8f1c52, which
records R6) and B22 (commit 501140e, the last change to the route stage's
comments) ran ``.ci/run`` on clean clones with only ``PATH`` set and an
empty home folder; each passed its 10 targets, in 10.7, 6.6 and 5.8
minutes. B23 (commit 054cb03, after the route stage's inputs gained
``fanout_trees.tcl``) passed its 10 in 6.1 minutes, beside the rebuild 23v.
B24 (commit 22112b3, after the antenna check of section 8) and B25 (commit
e8c0f0b, a comment in the Makefile) passed their 10 in 6.4 and 6.7 minutes,
B26 (commit 116df0b, after the Makefile named the kit's deck folder
once) in 6.9 minutes, and B27 (commit dd63cf1, after the block's settings
named the supply strap layer once and rebuild 23x) in 6.9 minutes.

8 Antenna ratios of the GDS by metal level
==========================================

The layout's own antenna check and sign-off's both read the SRAMs'
abstract, and the kit's antenna deck, which reads the GDS, asks once over a
whole net whether a diode is joined, so it passes a net whose driver is
joined only by a higher metal. ``make check-antenna-gds`` (commit edfdf5c)
runs a copy of the kit's deck, written at run time, in which a net's ratio
at each level counts as protected only where a diode of more than
0.16 um\ :sup:`2` is joined by the metals up to that level, on the merged
GDS with the SRAMs' full layouts. Each run first proves the copy on three
layouts that the script draws, a 0.13 um\ :sup:`2` gate on a Metal2 plate
of 1,000 um\ :sup:`2`: without a diode it marks every level from Metal2
up, with a diode joined on Metal1 nothing, and with a diode joined only
through Metal3 the same six rules as without, where the kit's own deck,
run on the same layout, gave no marker. A missing report, a rule missing
from it or a marker of an unknown rule fails the check; its first run
failed so, on a report path that the deck resolved against another folder.
After S16a, the rules that must be reported became those of every
level up to TopMetal2, where they had stopped at Metal5: S16a's report and the
three controls' reports still read with all 31 rules, and a copy of S16a's
report without ``Ant.b_TopMetal2`` fails with ``rules missing``. At commit
f615d36 the controls are drawn on the layers that the kit's deck reads,
taken from its ``get_polygons`` lines, where the layer numbers had been
typed into the script: the three layouts hold the same shapes on the same
layers as before, and a copy of the deck without its Metal3 line fails with
``no drawing layer for metal3`` before any run. S16b then ran the check
whole on run 23's GDS. After S16b the script draws all three layouts before
the first run and names the layers it lacks from the shapes it draws, so the
list of layers is written once; the layouts are unchanged, the deck without
Metal3 still fails before any run, and the controls with the low-diode
layout as the block passed in 11 seconds. S16b was not repeated.

=====  ===============================  =========================  ==========  =============================
Run    GDS                              Result                     Time        Note
=====  ===============================  =========================  ==========  =============================
S15a   run 22, rebuilt as 22r at        0 markers in 31 rules      18.1 min    six threads, beside S16a
       9d34764 (SHA-256
       ``7045675c4a61…``)
S16a   run 23, rebuilt as 23w at        0 markers in 31 rules,     17.8 min    eight threads, the make
       258e41b (SHA-256                 controls as expected                   target at commit edfdf5c
       ``5e93a57f2ddd…``)
S16b   run 23, rebuilt as 23y at        0 markers in 31 rules,     14.1 min    eight threads, the make
       d93c661 (SHA-256                 controls as expected                   target's command at commit
       ``5e93a57f2ddd…``)                                                      f615d36, beside a CI rehearsal
=====  ===============================  =========================  ==========  =============================

.. code-block:: text

   control control_bare: markers on Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   control control_low_diode: markers on no rule
   control control_high_diode: markers on Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
   PASS: 0 antenna markers in 31 rules on build/bru/final.gds

Rebuild 22r ran from an empty folder in 3.5 minutes and gave run 22's
figures at the final stage (setup +0.599 ns, hold +0.101 ns, design area
2,377,820 um\ :sup:`2`, overflow 0, an empty DRC report); run 22's files
had no recorded hash to compare with. Rebuild 23w ran in a build folder
last built at an earlier commit, whose route stamp no longer matched the
route stage's inputs, so it redid the route stage and those after it, and
gave run 23's ``eco.def`` and ``final.gds`` byte for byte.

S15a finds no marker on run 22, whose net ``net19815`` sign-off's check
failed at a ratio of 244 (section 5). That agrees with the SRAM's abstract,
which gives the pin's gate area on Metal3, that is, the pin's Metal2 joins
the SRAM's gates only through Metal3, by when the driver's diffusion is
joined; the net was not traced inside the SRAM to show it. The diodes of run
23 answer sign-off's reading of the abstract, which stays the binding check,
and the deck finds no net of either GDS over the rule at any level. S15a was run by the
script of commit edfdf5c on run 22's GDS, without the controls; the first
trial on run 22, by the same edits of the deck made by hand, gave the same
result in 20.6 minutes.

9 Not checked
=============

The kit's extra DRC rule sets ran outside the release, in S16e; S14e and
S15e were stopped when a new layout replaced theirs. The kit's density rules
were not run, and the block carries no fill. The model minimum period of
8.418 ns and the setup slack of +0.788 ns are the price of the area given
back; a later change that needs time in the context pipeline or the cell
manager must buy it back. The diode rule at the SRAM inputs rests on their
nets' span before routing; a shorter net with a long Metal2 detour would not
get one, and only sign-off's antenna check, which reads the abstract, and
``make check-antenna-gds`` (section 8), which reads the SRAMs' layouts,
would find it.

The route stage finds narrowed trunk pieces with its own Tcl copy of the
rule of ``scripts/check_clock_trunks.py``, because it must decide inside the
layout session. The access length of 5 um is set twice, as
``trunk_access`` in the block's route settings and as the check's default
``--access-um``, and the stage counts a piece as near its cell when the
piece's box reaches within 5 um of the cell's box, where the check asks it
of the piece's ends. The stage can therefore pass a piece that the check
fails; ``make check-trunks`` is what judges, and it passed on run 23.
