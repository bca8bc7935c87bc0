.. =============================================================================
.. 06_global_route.rst : global route overflow trials on the ECO layout
.. =============================================================================

######################################################
Runs 5 to 5e, 8d and 8e: global route overflow trials
######################################################

1 Starting point
================

Global routing of the run 4 layout (commit ebc9930, rebuilt unchanged at
5dbccb1) ends 6 tracks over the derated capacity on 6 gcell edges. Each edge
is one track over, every one still has free tracks, and no area needs more
than detailed routing can fill, so the router stops its rounds there. Detailed
routing ends with 0 violations.

.. code-block:: text

   Overflow: 6 tracks on 6 gcell edges, 0 edges short of tracks.
   6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   Tightest area (3081.6, 547.2) (3110.4, 576.0) um: 86% of what detailed routing can fill

Five of the edges are Metal2 edges inside clusters of ``sg13g2_a22oi_1`` and
``sg13g2_nand4_1`` cells, which build the wide read multiplexers of the
context file and the completion queue (11,706 and 884 instances). Their pins
crowd Metal2 where many abut. The sixth is crossed by gated clock leaves of
the completion queue.

2 Trials
========

Each trial was judged at global route and then routed. The results are listed
below (slack at the slow corner after routing and repair, hold the worst of
both corners).

=====  ==================================================  ========  =======  ========  ============================================
Run    Change from run 4                                   Overflow  WNS      Hold      Outcome
=====  ==================================================  ========  =======  ========  ============================================
4      none                                                6 tracks  +0.880   +0.100    kept
5      one site of padding each side of a22oi_1, nand4_1   1 track   +0.849   +0.100    last edge crossed by queue clock leaves
5a     run 5, placement density 0.60 to 0.55               2 tracks  +0.772   +0.100    worse, longer wires
5b     run 5, clock leaves on Metal3 to Metal5             0         +0.864   +0.100    clock trunk grade check fails
5c     run 5, clock leaves on Metal3 and Metal4            2 tracks  +0.865   +0.100    worse
5d     routability-driven timing placement                 6 tracks  +0.880   +0.100    no change
=====  ==================================================  ========  =======  ========  ============================================

Run 5d asked the timing-driven global placement to look at routes as well.
Its routability phase never started, and the layout came out the same as
run 4's, down to the congestion report byte for byte.

Run 5b went on through the hold ECO (4 delay cells) to GDS, and the slack,
electrical, routing, antenna, placement, structure, clocks, parasitics,
corners and macros groups of sign-off passed on it (setup +0.890 ns, hold
+0.069 ns). The clock trunk check failed, however:

.. code-block:: text

   FAIL: 2 trunk wires off Metal4 and Metal5 or below double width
     clknet_0_u_egress_u_queue__00073_: 0.18 um on Metal5 at 0.200 um
     clknet_0_u_egress_u_queue__00073_: 0.02 um on Metal5 at 0.200 um

With the leaves on Metal5, two queue trunks run on neighbouring Metal5 tracks
(y = 497.28 um and 497.70 um), and the router joins one of them to its next
track by a wrong-way jog at single width. Rerouting that net alone on the
routed database gave the same jog.

Run 5e took up the two causes together on the layout of commit cde7dfa.
It kept the padding of run 5 and moved only the completion queue's clock
leaves off Metal2 (637 leaf nets whose sinks all lie in ``u_egress.u_queue``
on Metal3 to Metal5), while every other leaf stayed on Metal2 to Metal5. In
run 5b every leaf of the block had been moved up beside the trunks when two
queue trunks met on neighbouring Metal5 tracks, so run 5e moved only the
leaves that cross the crowded edge. The result at global route is listed
below beside runs 4 and 5.

=====  ==========================================  ========  ================  ==============
Run    Change from run 4                           Overflow  Tightest area     WNS at groute
=====  ==========================================  ========  ================  ==============
4      none                                        6 tracks  86%               +0.838
5      padding of a22oi_1 and nand4_1              1 track   n/r               n/r
5e     run 5, queue leaves on Metal3 to Metal5     1 track   77%               +0.854
=====  ==========================================  ========  ================  ==============

.. code-block:: text

   [INFO FLW-0032] 637 queue leaf nets
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (3081.6, 676.8) (3110.4, 705.6) um: 77% of what detailed routing can fill

The queue leaves left the crowded edge. Detailed routing ended with 0
violations, and the trunk check passed on the routed DEF (687 trunk nets on
Metal4 and Metal5 at 0.40 um, the 3.8 um that the router narrowed all at
pins). One horizontal
edge at (3110.4, 655.2) um stayed one track over. It is crossed by the
core_clk trunk ``clknet_1_0_0_core_clk`` and by egress and datapath signal
nets, so the overflow moved from the queue's leaves to a trunk that must
keep its rule. Setup after routing was +0.853 ns and hold +0.100 ns, 0.027 ns
of setup below the layout it would replace, as in run 5. Run 5e was routed
but not taken through the hold ECO or sign-off.

Run 8d made the same change on the layout of run 8c, which carries the
spare cells and hangs each SRAM read port's clock pin two buffers up its
branch (see :doc:`08_layout_fixes`). That layout had ended 10 tracks over
the derated capacity, with 0.165 ns more setup slack than run 4, so the
padding's cost could be borne there.

.. code-block:: text

   [INFO FLW-0030] 672 clock trunk nets, 1178 leaf nets, 631 queue leaf nets
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (3081.6, 662.4) (3110.4, 691.2) um: 81% of what detailed routing can fill

The overflow fell from 10 to 2 tracks. Both edges lie among context file
and completion queue signals, one of them crossed by a queue trunk and a
queue leaf. Setup went from +1.045 ns to +1.028 ns, hold stayed at
+0.100 ns, the router ended with 0 violations, and the trunk check passed.

3 Decision
==========

The layout stays that of run 4. Padding alone (run 5) leaves one edge one
track over with free tracks, costs 0.03 ns of setup slack, changes no sign-off
result, and would need a new whole sign-off run. The zero of run 5b costs the clock trunk grade. Run 5e
keeps the grade but ends at the same single track as run 5, now on a trunk's
edge, for the same loss of setup slack, so it was not kept on that layout.
On the layout of run 8c the same change holds slack, hold and the trunk
grade and takes the overflow from 10 to 2 tracks, so it is kept there
(run 8d).

Run 8e rebuilt run 8d at the Makefile's eight layout threads, with the
sequence fix of commit 296297c in the RTL. There the queue leaves on Metal3
to Metal5 pushed the queue trunk ``clknet_0_u_egress_u_queue__00061_`` into
a jog through the columns of supply vias under a TopMetal1 strap, and the
router narrowed 5.9 um of it to the default width, so the trunk check
failed. With the queue leaves on Metal3 and Metal4 only (run 8e1), a core_clk trunk was
narrowed instead. With the queue leaves on Metal2 to Metal5 like every other
leaf, and the multiplexer padding kept, the trunk check passed and global
routing ended 3 tracks over the derated capacity, so the queue leaves' own
layers were dropped and the padding kept (commit 37b0aa9).

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   PASS: every trunk wire lies on Metal4 or Metal5 at double width

The overflow does not reach 0 and stays listed as open, with runs 5 to 5e,
8d and 8e as its attempts. Each edge left over still has free tracks, and
the router ends with 0 violations.
