.. =============================================================================
.. 13_clock_gating.rst : layout trials of the clock gating of release 2.0
.. =============================================================================

################################################################
Runs 10 to 15, P1 to P6, B14 to B16: clock gating of release 2.0
################################################################

1 Power, unit by unit
=====================

The gates of the plan (BRU design specification, section 12) went in unit by
unit, the context pipeline first. Each step was laid out with the flow of the
baseline and measured by the sign-off power group alone (``--only power``,
typical corner, activity of the workload run), with the locked bench passing
12 of 12 runs on its RTL.

=====  ======  ========================================  ========  ========  =========  ========
Run    Power   RTL                                       mW        Saving    WNS (ns)   Overflow
=====  ======  ========================================  ========  ========  =========  ========
9      P0      baseline (bdd785e)                        57.23     —         +0.973     4 tracks
10     P1      context pipeline, 20 gates                47.38     9.85      +0.942     n/r
11     P2      egress, output stages, rings, 50 gates    39.09     8.29      +1.015     12 tracks
12     P3      banks, ingress, parser, cell manager,     33.00     6.09      +1.119     1 track
               records, 16 gates, bank masks held high
13     P4      label lookup and registers, 6 gates       32.16     0.84      +1.248     4 tracks
14     P5      gates placed among their registers        32.45     −0.29     +1.121     7 tracks
15     P6      bank masks as in 1.1 (section 3)          32.44     0.01      +0.518     1 track
=====  ======  ========================================  ========  ========  =========  ========

The slack is the flow's own at the slow corner with the grade's derates. The
context pipeline alone saved more than its rows of the first estimate (7.49
mW), because the leaf buffers of the gated registers went quiet as well,
which led to the corrected estimate of 33.83 mW. Every step routed with no
violation.

2 Gates among their registers
=============================

In run 13 the placer put each gate where its enable and clock nets pulled it,
at a median of 81 um from the centre of its registers, and at the far end of
groups that span two SRAMs or the band. Run 14 moves every gate to the median
of the registers on its output before legalization. Sign-off timed both
layouts (``--only clocks,slack,electrical``, runs T13 and T14).

=========================================  ========  ========
Figure (slow corner unless named)          Run 13    Run 14
=========================================  ========  ========
Mean register clock arrival (ns)           2.446     2.059
Clock skew (ns)                            0.240     0.300
Port register skew (ns)                    0.103     0.165
Clock pin slew at typical (ps)             107.0     110.9
Setup slack (ns)                           +1.116    +1.123
Hold slack, fast corner (ns)               +0.063    +0.065
Power (mW)                                 32.16     32.45
=========================================  ========  ========

With the gates among their registers the gated branches start there and the
tree is 0.39 ns shorter on average, so less of it carries the late derate
and the integrator balances less latency, for 0.06 ns more skew, within the
clock check's bounds, and 0.29 mW on the longer free branches to the gates.
The placement was kept.

3 Enable paths
==============

The final stage lists the worst enable path of every gate at the slow corner
with the grade's derates. In run 15 all 366 gates are timed and the worst
enable slack is +1.295 ns, on the slot gates of the context pipeline, whose
enables come from the completion count through ``slot_ok``, the parser's
fragment valid and the slot lookup. The ready inputs reach their gates with
over 2 ns to spare (``dsc_rsp_ready`` +2.079 ns). No enable path needed a
fix.

.. code-block:: text

   [INFO FLW-0076] 366 of 366 clock gate enables timed at the slow corner, worst slack 1.295 ns
   1.295     u_datapath.u_complete.count[1]$_DFF_PP0_/Q   u_datapath.u_ctx_pipe.g_slot[6].u_cg.u_cell/GATE
   2.079     dsc_rsp_ready                                u_rings.u_response.u_cg_skid.u_cell/GATE

The setup slack of run 15 fell to +0.518 ns on a path of the same start,
through the context SRAM's address, which carries two delay cells (1.57 ns)
that hold repair put in front of the SRAM's early clock. The path met timing
and was left as it is.

4 Mutants
=========

Run B14 drew the mutants on the gated RTL with the bank masks held high and
caught 25 of 30 over all modules, below the bar of 26. Besides the four
survivors of 1.0, mutant 6 inverted ``!sram_wen`` in the mask of byte lane 7
of bank 3, which writes that lane in every write of the bank. Lane 7 lies
outside a write's mask only in the second part of a rotated word, or past a
packet's end, and the first part of the next word writes it again before the
egress can read it, so no input can show the fault at the ports. With the
same fault forced on lane 6 every bench run but five fails. Because the hold
saved only 0.16 mW and its logic can never be tested, it was dropped. Run
B15 then caught 26 of 30 and 15 of 20 in control logic.

The survivors of B15 are listed below.

====  ========================================================  ===============================================
No.   Mutant                                                    Why no port-level test of the bench sees it
====  ========================================================  ===============================================
11    ``bru_apb``: ``!request`` stuck at 1 in the start         as mutant 12 of 1.0
16    completion queue entry 11: gate clock inverted            as in 1.0
22    label SRAM ``A_REN`` stuck at 1                           as in 1.0
28    ``info5.slot`` bit stuck in the slot pin count            as in 1.0, acts on slot 6 only
94    slot 6: data load inverted                                slot 6 is never taken (runs B6, check-slots)
103   slot 6: index load compare inverted                       slot 6 is never taken
105   slot 6: gate enable term stuck at 0                       slot 6 is never taken
108   slot 5: late-format clear stuck at 0                      no run puts a late format error in slot 5, which
                                                                only the slot stress reaches
95    ``free_any`` without its reset                            the mutant runs start every flip-flop at 1,
                                                                and with ``free_any`` at 1 the map works; from
                                                                a start at 0 the bench fails
====  ========================================================  ===============================================

Mutant 108 could be caught by a new case, a late format error on the sixth
context in flight, and mutant 95 only by a start state that the bench can't
set. The locked bench holds its twelve runs, the most that the sign-off
command takes, so such a case would count only as an extra bench, which a
release leaves out. Both stay counted as survivors at the release.

Run M1 (run record 14, section 5) later caught both with two new runs of the
locked bench in an extra bench. Mutant 95 proved reachable without a special
start state, by a core reset while every cell of the store is taken.

5 Lockstep
==========

Run B16 is ``make check-lockstep`` on the RTL of commit c3f6783: 26 of 26
runs, every output port equal to the baseline's in every cycle, in 20 s.
Before that commit it failed 15 of 26 runs, because the label unit's new
gates had no scan enable connection in the working tree, so their latches
went unknown and loaded the compare tag a cycle early. With
``--inject-fault`` it fails all 26 runs at the flipped bit.

6 What was not checked
======================

The trial power runs P1 to P4 used the placer's own gate positions, and the
plan's estimate rests on the workload alone. The lockstep check compares
ports, not the registers that now hold, and its random traffic does not aim
at single cycles. Mutants 95 and 108 had no case until run M1.
