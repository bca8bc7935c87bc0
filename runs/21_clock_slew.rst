.. =============================================================================
.. 21_clock_slew.rst : clock network transition of release 3.2
.. =============================================================================

##############################################################
Runs 26a, 26b, 26, S19 and R11: clock network transition
##############################################################

1 Fault
=======

The constraints hold clock paths to 0.4 ns of transition (``set_max_transition
-clock_path``), the specification's limit on clock nets. On layout run 25 of
release 3.1, four pins of the core_clk tree exceeded it at the slow corner
in both modes. Sign-off's electrical check passed them, because it holds
every pin to the 0.8 ns data limit and reports the worst data pin:

.. code-block:: text

   slew/func/slow_1p08V_125C  pass  0 pins over; worst u_datapath._1623_/A2 0.7303 ns (at most 0.8)

The new own check ``make check-clock-slew`` times sign-off's layout and
parasitics with sign-off's Liberty views in each mode and corner, and holds
every pin of the clock network to 0.4 ns. It fails on the sign-off data
(E26) of run 25, rebuilt at commit 720b3d4 as run 25r with the ``eco.def``
of 3.1 (SHA-256 ``fbf7caa1583b…``):

.. code-block:: text

   FAIL  clock slew func/slow_1p08V_125C: 4 of 17577 clock pins over; worst clkbuf_leaf_0_core_clk/A 0.4776 ns (at most 0.4)
         clkbuf_leaf_0_core_clk/A 0.4776 ns
         clkbuf_3_1__f_core_clk/A 0.4510 ns
         clkbuf_3_0__f_core_clk/A 0.4246 ns
         clkbuf_leaf_1_core_clk/A 0.4205 ns
   PASS  clock slew func/typ_1p20V_25C: 0 of 17577 clock pins over; worst clkbuf_leaf_0_core_clk/A 0.3530 ns (at most 0.4)
   PASS  clock slew func/fast_1p32V_m40C: 0 of 17577 clock pins over; worst clkbuf_leaf_0_core_clk/A 0.2792 ns (at most 0.4)

The shift mode gives the same pins and figures.

2 Cause
=======

All four pins are loads of one net of the core_clk tree,
``clknet_2_0__f_core_clk``. Its driver, an ``sg13g2_buf_8`` at x = 2,238 um,
fed three ``sg13g2_buf_16`` and one ``sg13g2_buf_8`` between x = 838 um and
x = 3,617 um, a span of 3,210 um along the strip. The driver's own output
reached 0.359 ns, and the wire added the rest. The worst pin on any other
net was the port A clock of ``u_dsc_ram``, at 0.333 ns.

The tree builder sizes the tree on its own wire estimate, which is low for
the routed double-width trunks. It put the net at 0.357 ns, within the
limit, where the router's extraction at nominal capacitance gave 0.398 ns
and sign-off's slow corner, whose capacitance is 1.12 times nominal, gave
0.478 ns.

3 Fix
=====

The tree is built with its cells at most 1,000 um apart
(``trunk_span`` in the block's clock script, ``-distance_between_buffers``
in the tree builder's call). On run 25 a ``sg13g2_buf_16`` drove a 1,254 um
trunk net with six buffer loads at 0.19 ns and a 1,683 um net with one load
at 0.23 ns, at the slow corner on sign-off's parasitics, so 1,000 um leaves
the trunks well inside the limit without a deeper tree than needed.

Two trials were built from run 25's placement outside make:

- 26a, the clock stage alone, with a clock-path limit of 0.30 ns set in
  the tree builder's session. The builder took it for the whole tree and
  built a different one, two levels shallower at its root, on which the
  early SRAM clocks of the block's clock script moved the clock pin of
  ``u_ctx_ram1`` onto a net that its estimate put at 0.733 ns. It was not
  taken further.
- 26b, the span of 1,000 um, through routing and the hold ECO, with the
  clock stage at seven threads. Sign-off's electrical group passed on it
  (Q26), and the own check gave a worst clock pin of 0.298 ns. Run 26, the
  same change built by make with eight threads at every stage, gave the
  same ``eco.def`` byte for byte.

4 Layout
========

Run 26 rebuilt release 3.1's synthesis and placement unchanged and the
stages from the clock tree on, at eight threads, in 1.8 minutes. The tree
of core_clk is listed below by the tree builder's own report.

==========================  ==============  ==============
Figure                      Run 25          Run 26
==========================  ==============  ==============
Clock buffers, core_clk     2,359           2,390
Path depth                  8 to 11         10 to 13
Latency (estimate)          2.133 to        2.247 to
                            2.328 ns        2.439 ns
Hold cells                  568             809
Setup, slow (flow)          +0.575 ns       +0.523 ns
Hold, fast (flow)           +0.101 ns       +0.100 ns
==========================  ==============  ==============

Sign-off's slack, clocks, electrical, parasitics and corners groups passed
on run 26 (Q26a, 3.2 minutes) with the setup and hold of S19 below, before
the whole run was started.

The deeper tree moves the registers about 0.23 ns later at the slow corner,
and the hold repair took 241 more cells. Global routing ended with
no overflow and the router's DRC report is empty. ``eco.def`` has SHA-256
``03377e2d5cda…`` and ``final.gds`` ``c9b6094f977c…``.

On sign-off's parasitics the worst clock network pin is now
``clkbuf_leaf_0_u_rings__0029_/A`` at 0.298 ns, an inverter on a gated
branch, and the worst trunk net is ``clknet_3_0_0_core_clk`` at 0.256 ns:

.. code-block:: text

   PASS  clock slew func/slow_1p08V_125C: 0 of 17647 clock pins over; worst clkbuf_leaf_0_u_rings__0029_/A 0.2979 ns (at most 0.4)
   PASS  clock slew func/typ_1p20V_25C: 0 of 17647 clock pins over; worst clkbuf_leaf_0_u_rings__0029_/A 0.1843 ns (at most 0.4)
   PASS  clock slew func/fast_1p32V_m40C: 0 of 17647 clock pins over; worst u_bank2_ram.u_macro/A_CLK 0.1456 ns (at most 0.4)

5 Sign-off
==========

S19 ran ``make signoff SIGNOFF_ARGS=--record`` on run 26 at commit 5718b1e
(35 minutes), which renewed ``runs/signoff.csv``. Every group passed, DRC
with the kit's extra rule sets included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1776 s
   PASS  lvs          12 of 12 items passed, 741 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are listed below against those of S18 on run 25.

==========================================  ==============  ==============
Figure                                      S18 (3.1)       S19 (3.2)
==========================================  ==============  ==============
Worst clock network pin, slow corner        0.478 ns        0.298 ns
Cell area                                   1,212,364 um2   1,210,800 um2
Placed cells                                59,790          60,127
Setup slack, func / shift                   +0.725 ns /     +0.715 ns /
                                            +1.177 ns       +1.253 ns
Hold slack                                  +0.082 ns       +0.077 ns
Power at the workload                       31.79 mW        31.86 mW
IR drop, VDD / VSS                          0.052% /        0.044% /
                                            0.064%          0.044%
Mean register clock arrival, slow           2.376 ns        2.609 ns
Clock skew                                  0.321 ns        0.320 ns
Clock pin slew, typical                     131 ps          139 ps
Wire length                                 4.383 m         4.385 m
==========================================  ==============  ==============

The own checks that ``make signoff`` runs after the command all passed, the
clock network check among them (section 4):

.. code-block:: text

   SCAN PASS 8 chains hold all 12092 scan flops and return a pattern of 1773 bits
   XCHECK PASS no control output unknown in 1271 core_clk and 440 pclk cycles after reset
   SLOTS PASS highest occupancy 5, bound 5, 22 of 22 runs passed
   SLOTS PASS highest occupancy 2, bound 5, 1 of 1 runs passed
   UTILIZATION PASS cells and macros fill 52.0% of the core (start 52%, bound 51.0% to 57.4%)
   floorplan check passed
   GRADE PASS 2 of 2 grade results within limits

6 Views
=======

``make views`` built the hand-off views from run 26, ``make
compare-pins`` found the outline and all 356 pins equal to those of release
1.0 (rebuilt from commit 4925761 as run 8fu), and ``make scan-chains``
listed the chains (integration notes, section 15). No spare cell output of
``eco.def`` drives a load, so every spare cell is free, as in 3.1. ``make
check-views``
failed on the timing models of the slow corner:

.. code-block:: text

   Clock to output, early    394  -0.005 to +0.005  -0.0065           -0.0019           -0.0013
   MODELS FAIL 42 faults in 3 corners

The 42 early clock-to-output arcs of ``m_axis_*`` and ``dsc_nonempty`` come
up to 6.5 ps earlier in the model than in the block's own timing, where run
25's stayed within 5 ps. Sessions of the check with an early figure added
and the derates removed on both sides, run once outside make, gave up to
6.9 ps early against 0.9 ps late, so the difference lies in the model
writer's early arcs and not in the derates. It is on the safe side for the
chip's hold checks, but it is over the check's tolerance, and why the
writer gives these arcs early was not found, so the fault stands as an open
item.

7 CI and release run
====================

CI ran on a clean clone of commit cf9fe15 with only ``PATH`` and an empty
home folder (B37), with 10 of 10 targets in 6.6 minutes. The GDS antenna
check by metal level (``make check-antenna-gds``, S19b) found 0 markers in
31 rules on the GDS of run 26, after its three controls gave the markers
expected, in 20.5 minutes.

R11 cloned commit cf9fe15, which holds the figures of S19, into an empty
folder and ran ``make signoff SIGNOFF_ARGS=--release`` (23.0 minutes). It
rebuilt layout run 26 byte for byte (``eco.def`` ``03377e2d5cda…``,
``final.gds`` ``c9b6094f977c…``), gave the figures of S19 with DRC 3 of 3
and LVS 12 of 12, and ended:

.. code-block:: text

   SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check that ``make signoff`` runs passed again, as in S19.

Commit f260a69 later changed a comment of the block's clock script, which
reruns the layout from the clock stage; that rebuild, run 26r, gave the
``eco.def`` and ``final.gds`` of run 26 byte for byte.

8 Not checked
=============

No layout stage measures the clock network's transition on extracted wires
at the slow corner's capacitance, so a tree that misses the limit is found
only by ``make check-clock-slew`` after sign-off. The check takes the 0.4 ns
limit from the Makefile and the corners' roles from its own list, beside
the same figures in the grade's constraints and the views' settings. Trial
26a was built from scripts outside the repository and cannot be rebuilt
from it; trial 26b gave run 26's layout. The kit's density rules were not
run, and the block carries no fill, as in 3.1.
