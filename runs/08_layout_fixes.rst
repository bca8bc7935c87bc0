.. =============================================================================
.. 08_layout_fixes.rst : unloaded clock buffers, spare cells, SRAM clock lead
.. =============================================================================

##########################################################
Runs 8 to 8d: unloaded clock buffers, spare cells
##########################################################

1 Starting point
================

Run 8 rebuilt the layout of commit cde7dfa from an empty build folder with
six layout threads. It gave the figures of run 4 (setup +0.880 ns, 6 tracks
of overflow, 2,452,220 um2, 69,126 cells). Its ECO database held 41 driven
nets without a load, the 41 that the integration notes had listed for the
hand-off SPEF.

2 Causes and fixes
==================

2.1 Unloaded clock leaf buffers
-------------------------------

Each stage's database was searched for nets with a driver and no load. The
placed database held only the 32 read outputs of port A of ``u_dsc_ram``.
The clock stage added nine, and the route and ECO stages added none.

.. code-block:: text

   UNLOADED clknet_leaf_83_core_clk CLOCK <- clkbuf_leaf_83_core_clk/X (sg13g2_buf_1)
   UNLOADED clknet_leaf_544_core_clk CLOCK <- clkbuf_leaf_544_core_clk/X (sg13g2_buf_1)
   ...
   UNLOADED total 41

The tree builder gives each of the nine SRAM clock pins (one per macro, two
on ``u_dsc_ram``) a leaf buffer of its own. The clock stage then moves each
pin up its branch, and the buffer it leaves drives nothing. The stage now
removes such a buffer with its net (message FLW-0023). The ECO database of
run 8d holds 32 driven nets without a load, all of them port A read outputs
of ``u_dsc_ram``, which only writes.

2.2 Spare cells
---------------

The placement stage adds 128 groups of spare cells before its first
legalization (BRU integration notes, section 7). They add 768 cells.

2.3 SRAM clock lead
-------------------

With the spare cells in, setup fell from +0.880 ns to +0.802 ns (run 8a).
The worst path was the port B capture of ``u_dsc_ram``, whose clock pin,
moved one buffer up its branch, still arrived 0.14 ns after the capture
flip-flop on extracted wires.

.. code-block:: text

   1.864 ^ u_dsc_ram.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   9.150 ^ u_dsc_ram.u_macro/B_DOUT[6] (RM_IHPSG13_2P_512x32_c2_bm_bist)
  10.416 ^ u_rings.b_capture[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.802   slack (MET)

On placement estimates the same pin arrived 0.21 ns before its capture
flip-flops (1.886 ns against 2.092 ns), so the estimates make the capture
branch slower than the routed trunks do. Read ports now move two nets with
room up their branch, and the write-only port A of ``u_dsc_ram`` one.
Setup rose to +1.043 ns (run 8b), and hold repair after the tree added 684
buffers instead of 975. On the extracted wires of run 8d the pin arrives at
1.551 ns and the capture flip-flop at 1.624 ns. The worst path of run 8d is
a read of ``u_bank0_ram`` (+1.028 ns), and the port B capture follows at
+1.074 ns.

2.4 Trunk narrowed away from a pin
----------------------------------

Run 8b failed the clock trunk check on one queue trunk:

.. code-block:: text

   FAIL: 2 trunk wires off Metal4 and Metal5 or below double width
     clknet_0_u_egress_u_queue__00104_: 1.12 um on Metal5 at 0.200 um
     clknet_0_u_egress_u_queue__00104_: 0.10 um on Metal5 at 0.200 um

The router had narrowed a wrong-way Metal5 jog next to the trunk's driver
to the default width, 6.2 um from the cell, just beyond the 5 um that the
check allows for pin access. The router narrows a rule's wire where it
cannot keep the rule's spacing near a pin, so the clock stage now keeps two
free sites on each side of the 2,470 cells that drive clock nets (run 8c).
The check passes on runs 8c and 8d. The router still narrows 8.8 um of wire
on six trunks in run 8c and 6.4 um on four in run 8d, all within reach of
their pins (7.8 um on five in run 8b), so the padding is not shown to lower
the narrowing in general. A trial that routed
without timing instead narrowed the same 7.8 um and lost 0.17 ns of setup.

2.5 Overflow
------------

The spare cells raised the overflow from 6 tracks to between 4 and 11,
depending on the tree. Run 8d added the padding of the read multiplexer
cells and moved the completion queue's clock leaves off Metal2, which took
it to 2 tracks (:doc:`06_global_route`).

3 Results
=========

The figures of each run are listed below. Setup and hold come from the
flow's final reports (slow corner, and the worse of both corners for hold),
overflow from global routing against the derated capacity, DRC from the
router, and area from the final database. Cells exclude macros and fillers.

=====  ========  ==========================  ======  =====  ======  ========  ===  =========  =====  ======
Run    Commit    Change                      WNS     TNS    Hold    Overflow  DRC  Area       Util.  Cells
=====  ========  ==========================  ======  =====  ======  ========  ===  =========  =====  ======
8      cde7dfa   none                        +0.880  0      +0.100  6         0    2,452,220  54%    69,126
8a     (trial)   spares, leaf buffers        +0.802  0      +0.100  11        0    2,462,727  55%    n/r
8b     494158a   8a, SRAM clocks two levels  +1.043  0      +0.100  4         0    2,458,031  55%    68,814
8c     0c92e0f   8b, tree buffers padded     +1.045  0      +0.100  10        0    2,458,122  55%    68,954
8d     73b083f   8c, multiplexers padded,    +1.028  0      +0.100  2         0    2,459,668  55%    68,625
                 queue leaves off Metal2
=====  ========  ==========================  ======  =====  ======  ========  ===  =========  =====  ======

Sign-off's slack group gave +1.089 ns of setup (func, slow) and +0.071 ns
of hold on run 8b, and +1.105 ns and +0.062 ns on run 8c, against
+0.824 ns and +0.033 ns in run S5. The figures of run 8d are those of
section 4. Cells and macros fill 54.7% of the core in run 8d (54.5% in
run 8), and the die is unchanged at 4251.84 um by 1077.30 um.

4 Checks run and not run
========================

On run 8d, ``make check-trunks``, the floorplan and scan check on the ECO
DEF (spare flip-flops off the chains, inputs tied), ``make ci-floorplan``,
``make ci-utilization``, ``make ci-scan``, ``make ci-equiv`` and
``make ci-early`` passed. The sign-off groups run
on it are listed below.

==============================================  ==============================================
Groups (``--only``)                             Result
==============================================  ==============================================
slack, electrical, clocks                       pass: setup +1.031 ns (func, slow) and +2.729
                                                ns (shift, slow), hold +0.053 ns (func and
                                                shift, fast), electrical 19 of 19, clocks 16
                                                of 16
placement, routing, antenna, structure, equiv   pass: placement 3 of 3, routing 6 of 6,
                                                antenna 1 of 1, structure 6 of 6, equivalence
                                                6 of 6
power, ir                                       pass: 56.93 mW, static IR drop 0.058% of the
                                                supply on the worse rail
==============================================  ==============================================

Both grade results passed on run 8d (``make grade-report`` on the current
files of the power and IR groups). The worst grid segment carries 21.0% of
the halved DC limit (Metal1, 18.1% in run S5), the worst pin stub 45.4%
(43.9%), and every clock trunk lies on Metal4 and Metal5 at 0.40 um.

The structure and equivalence checks passed with the spare cells in, and
the configuration needed no entry for them. The spare cells' outputs are
left without a net. The routing check notes that it held the trunks to the
LEF's spacing, not to the trunk rule's. The views were written from run 8d
(``make views``). Their SPEF holds 68,580 nets, and the scan shift
simulation of their netlist, spare flip-flops included, shifted its pattern
through all eight chains (12,788 flip-flops).

The overflow of 2 tracks lies on edges that still have free tracks and
stays listed as open with the trials of :doc:`06_global_route`. The whole
sign-off run (DRC, LVS, gate-level simulation, crossings, the bench groups)
was not repeated on run 8d, and the arcs listed in the
integration notes (section 6.3) were not read again on it. Runs 8 to 8d used
six layout threads, where the Makefile's default is eight, and the layout
was not built at eight threads.


5 Runs 8e and 8f: eight threads, the sequence fix and the frozen outline
========================================================================

Runs 8 to 8d were built with six layout threads. Run 8e rebuilt run 8d at
the Makefile's eight threads with the sequence fix of commit 296297c in the
RTL. The router then narrowed 5.9 um of the queue trunk
``clknet_0_u_egress_u_queue__00061_`` in a jog through the supply via columns
under a TopMetal1 strap, 35 um from any of its pins, and the trunk check
failed:

.. code-block:: text

   clknet_0_u_egress_u_queue__00061_: 1.92 um on Metal5 at 0.200 um
   clknet_0_u_egress_u_queue__00061_: 1.68 um on Metal4 at 0.200 um
   FAIL: 4 trunk wires off Metal4 and Metal5 or below double width

The Metal5 pads of those vias stand 3.78 um apart in each column, and the
trunk changed tracks between them. The queue leaves, which run 8d had moved
to Metal3 to Metal5, crowd Metal4 and Metal5 around the queue's trunks. With
the queue leaves on Metal3 and Metal4 only (run 8e1, setup +0.844 ns, 3
tracks), a core_clk trunk was narrowed instead. With them back on Metal2 to Metal5 like every other leaf, the
check passed and the overflow stayed at 3 tracks, so the queue leaves' own
layers were dropped (run 8e2, commit 37b0aa9, :doc:`06_global_route`).

That layout's die had grown to 4254.24 um by 1077.30 um, because the
floorplan sized the core from the synthesized area, which the sequence fix
changed. The floorplan now keeps the core of RTL freeze and stops if a
netlist would need 2% more core at 52% (commit 6580bdf). Run 8f1, with the
core set to 4000.32 um by 1062.18 um, stopped at the floorplan with
FLW-0006 as it must. Run 8f is that
layout, the one signed off. The figures are listed below.

=====  ========  ==============================  ======  =====  ======  ========  ===  =========  =====  ======
Run    Commit    Change                          WNS     TNS    Hold    Overflow  DRC  Area       Util.  Cells
=====  ========  ==============================  ======  =====  ======  ========  ===  =========  =====  ======
8e     (trial)   8d at 8 threads, sequence fix   +0.843  0      +0.100  3         0    2,470,342  55%    69,633
8e2    37b0aa9   queue leaves with the others    +0.847  0      +0.100  3         0    n/r        55%    69,633
8f     6580bdf   frozen outline                  +1.030  0      +0.100  3         0    2,469,727  55%    69,872
=====  ========  ==============================  ======  =====  ======  ========  ===  =========  =====  ======

Sign-off groups on the layout of commit 37b0aa9 (run S6, every group but
DRC and the mutants) passed, with setup +0.845 ns (func) and +0.806 ns
(shift) at the slow corner and hold +0.085 ns at the fast corner, LVS 12 of
12. That layout was replaced by run 8f before it was recorded.
