.. =============================================================================
.. 06_global_route.rst : global route overflow trials on the ECO layout
.. =============================================================================

###########################################
Runs 5 to 5d: global route overflow trials
###########################################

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

3 Decision
==========

The layout stays that of run 4. Padding alone (run 5) leaves one edge one
track over with free tracks, costs 0.03 ns of setup slack, changes no sign-off
result, and would need a new whole sign-off run. The zero of run 5b costs the clock trunk grade. The
overflow of run 4 stays listed as open in the README.
