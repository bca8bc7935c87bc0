.. =============================================================================
.. 14_release_2_0.rst : sign-off and release of release 2.0
.. =============================================================================

##########################################################
Runs 16, S10, S10d, S10e and R3: sign-off of release 2.0
##########################################################

1 Pins of release 1.0
=====================

Run 15, the first layout with every gate, had its pins placed by the pin
placer in the order of its cells, as 1.0's flow does, and its abstract moved
346 of 356 pins along their edges.

.. code-block:: text

   pin apb_paddr[0]: INPUT SIGNAL 1 shapes, against INPUT SIGNAL 1 shapes
   PINS FAIL 346 differences from build/reference/bru_1.0.lef

The reference is the abstract of release 1.0, built again from commit
4925761 with ``make build/bru/views/bru.lef``; it equals the one of 1.0's
release run. The flow now places the 354 signal pins at the places of that
abstract (``flow/bru/pin_positions.tcl``, written by
``scripts/pin_positions.py``). Run 16 then gave the pins, outline and
obstructions of 1.0, with only the pins' antenna data new.

.. code-block:: text

   PINS PASS outline 4251.84 x 1077.3 um and 356 pins (466 shapes) equal to build/reference/bru_1.0.lef

The fixed pins also moved the placement. Setup slack rose from +0.766 ns
(run S9 on run 15, whose worst path ran from the completion count into the
context SRAM's address through two delay cells) to +1.188 ns, and the clock
skew fell from 0.328 ns to 0.194 ns.

2 Sign-off
==========

Run S10 ran every group but DRC on run 16 with ``--record``. S10d ran DRC
alone on the same GDS, with the kit's extra rule sets, which a release of
this size leaves out; a shutdown of the machine stopped it unfinished, and
S10e ran it again on the GDS of run 16r, a rebuild of run 16 from a later
commit (5.8 minutes), whose ``eco.def`` and ``final.gds`` equal those of
run 16 and R3 byte for byte (SHA-256 ``d346d181b13e…``). It found no
marker in 862 rules, in 9,786 s, most of it in the first extra rule set:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9786 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, ... (the kit's)
           note: density was not checked

The figures of S10 are listed below against those of revision 1.1.

==============================  ==============  ==============
Figure                          1.1 (R2)        2.0 (S10, R3)
==============================  ==============  ==============
Power at the workload           56.62 mW        32.06 mW
Setup slack, func / shift       +0.988 ns /     +1.188 ns /
                                +1.409 ns       +1.223 ns
Hold slack                      +0.083 ns       +0.076 ns
Clock skew                      0.222 ns        0.194 ns
Clock pin slew, typical         110 ps          104 ps
IR drop                         0.061%          0.043%
Cells after synthesis           54,885          49,485
Placed cells                    69,872          64,896
Utilization, routed             54.9%           53.9%
Mutants, all / control          26 of 30 /      26 of 30 /
                                20 of 20        15 of 20
Coverage, lines / branches      99.3% / 99.2%   99.4% / 98.7%
==============================  ==============  ==============

3 Release run
=============

Run R3 cloned commit 66f87d2 into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--release`` (22.9 minutes). It rebuilt the block to GDS, whose
``eco.def`` and ``final.gds`` equal those of run 16 byte for byte (SHA-256
``ff0d8b03a457…`` and ``d346d181b13e…``), and ended as below.

.. code-block:: text

   SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS 8 chains hold all 12796 scan flops and return a pattern of 1873 bits
   XCHECK PASS no control output unknown in 1271 core_clk and 440 pclk cycles after reset
   SLOTS PASS highest occupancy 2, bound 5, 1 of 1 runs passed
   LOCKSTEP PASS 26 of 26 runs passed against bdd785e
   UTILIZATION PASS cells and macros fill 53.9% of the core (start 52%, bound 51.0% to 57.4%)
   GRADE PASS 2 of 2 grade results within limits

The power goal of 33.67 mW passed among the goals (6 of 6), and the record
check held the run's figures to those of S10 (19 of 19).

4 Views
=======

The views were built from the database of run 16 with ``make views
POWER_RUN=build/signoff/s10`` and read back with ``make check-views``.

.. code-block:: text

   VIEWS PASS 13 views present
   ABSTRACT PASS outline, 356 pins and 6 obstructed layers match build/bru/eco.def
   Largest difference +0.0088 ns: clock to output, late of m_axis_tdata[56] at slow_1p08V_125C
   MODELS PASS 3 corners and 2 modes within tolerance

5 Cases for two survivors
=========================

Mutants 95 and 108 survived the twelve locked runs (run record 13, section
4). Two new runs of the locked testbench answer them, with cases from
``tests/mutant_cases/gen_mutant_cases.py`` (test plan, section 3), named in
the sign-off configuration as an extra bench. ``reset_full`` asserts a core
reset while every cell of the store is taken, so the free map is empty and
a ``free_any`` that is not reset stays low and hands every later packet the
same cell. ``late_format_slot5`` fills the slot file to slot 5 with labelled
starts and then sends a continuation one word too long to each context, so
that the late format correction falls on the context in slot 5. Each run
was first seen to fail on a copy of the RTL with its own mutant made by
hand, and to pass on the other, in under 0.4 s:

.. code-block:: text

   reset_full, free_any not reset:        BENCH FAIL mismatch: egress packet 0 word 0
   late_format_slot5, slot 5 clear at 0:  BENCH FAIL mismatch: APB read of 0x110 gave 00000001, expected 00000000

Run M1 ran the bench, coverage, gate-level and mutant groups on the
layout of run 16 with the extra bench, and caught both drawn mutants there:

.. code-block:: text

   95,control,caught,bru_tb.test=reset_full,rtl/bru_cell_mgr.sv:197: u_datapath.u_cell_mgr.free_any is never reset
   108,control,caught,bru_tb.test=late_format_slot5,"rtl/bru_ctx_pipe.sv:1237: 'info3.slot == SLOT_BITS'(i)' stuck at 0, ...
   PASS  mutants      2 of 2 items passed, 509 s
           note: control: 75.0% by the design's own bench alone, which is what binds at a release

The control draw rose from 15 to 17 of 20, and the draw over all modules
stayed at 26 of 30. The sign-off command leaves an extra bench out at a
release, so the release figure stays 15 of 20. Coverage stayed at 99.4% of
lines and 98.7% of branches, and the gate-level runs, which take the
twelve runs only, passed 24 of 24.

6 What was not checked
======================

The release's own DRC ran the main and well rule sets only, and the extra
rule sets ran outside it in S10e. The kit's density rules were not run, and
the SRAM macros were checked as black boxes. The lockstep check compares the
ports with the baseline RTL of commit bdd785e, not with the netlists of 1.1.
