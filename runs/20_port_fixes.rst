.. =============================================================================
.. 20_port_fixes.rst : port fixes of release 3.1
.. =============================================================================

##########################################################
Runs 25a, 25, S18 and R9: port fixes of release 3.1
##########################################################

1 Faults
========

Four faults of release 3.0 were seen at the ports, each against a sentence of
the interface specification or the statement of work. The extra runs named
below were written for them, and each fails on the RTL of release 3.0 and
passes on that of 3.1 (test plan, sections 3 and 4.10).

==========================================================  ================================  =================
Fault of release 3.0                                        Cause                             Extra run
==========================================================  ================================  =================
A stream packet of one byte or none aborts the packet of    the parser took the kind and       ``short_stream``
the context named by its unused lane 1                      index from the first word
                                                            whatever its length
A full PPDU without label takes the default route as CTRL   stage 6 loaded the default route   ``ctrl_full_write``
stands at its last word                                     with every word
Two-word full PPDUs, and ends that close a small packet,    bank 0 written twice and read      ``kind_rate``,
are taken at one every three cycles (0.667 words a cycle)   once for every packet              ``held_collision``
A stream packet 512 words too long is taken as good         the 9-bit word index wrapped       ``long_stream``
==========================================================  ================================  =================

2 Changes
=========

The parser takes a stream packet of fewer than two bytes as a malformed full
PPDU, which reaches no context, and its word index saturates (commit
f37b8b4). Stage 6 loads the default route of a full PPDU with its first word
only (1fd7dc3). The third fault comes from the data store: every packet
begins at word 0 of a cell, in bank 0, and when the PDU does not begin at
lane 0 of a stream word its first packet word was written in two parts, one
from each stream word, and egress read it as well. That is three accesses of
one single-port bank in the two cycles of a fragment, so the bank's buffer
filled and held the parser one cycle in three. Commit f5d7d6e holds the part
of the word that stores a fragment's first bytes when those bytes lie in the
lower lanes of a packet word that the next stream word continues, and writes
it with the next word's low part as one write (specification, section 2.6).
The body of a fragment keeps its write pattern, which the locked run
``bank_collision`` counts word by word.

The held write changes the data store's write pattern, so it was reviewed
before layout by a reviewer who had no part in it (design review, section
6). The one finding was in the interface specification's counting rule for
the write-buffer hold, which named only a fragment's first word, and the
extra run ``held_collision`` now covers that rule with starts, full PPDUs and
continuations whose held word lies in bank 0.

The windows of ``kind_rate`` before and after are listed below, as
frag_cycles and in_words_per_cycle at ``WB_DEPTH`` 3.

================================================  ==============  ==============
Run of two-word fragments                         Release 3.0     Release 3.1
================================================  ==============  ==============
starts, continuations, ends, with or without      2.000, 1.000    2.000, 1.000
label (cases 1 to 3, 6, 7)
ends of those packets with label (case 8)         fails, 1.000    2.000, 1.000
ends after a start of the ALPDU head alone        fails, 0.796    2.000, 1.000
full PPDUs without label                          fails, 0.672    2.000, 1.000
full PPDUs with label                             fails, 0.813    2.000, 1.000
mixed triples, pairs and full PPDUs               fails, 0.911    2.000, 1.000
================================================  ==============  ==============

3 Synthesis and layout
======================

Synthesis reports 48,288 cells and 2,062,667 um\ :sup:`2` (47,649 and
2,055,677 with the first two fixes alone), with 12,092 flip-flops, and the
sign-off command's size check counts 48,280 cells (47,641 in 3.0). The 64
flip-flops more than in 3.0 are the held part and its state. Run 25a laid
out the first three fixes and run 25 all four, with the flow of run 24 unchanged,
at eight threads, in 5.8 and 7.8 minutes:

.. code-block:: text

   [INFO FLW-0044] scan enable: 2371 placer buffers removed, tree of 1795 buffers in 4 levels
   [INFO FLW-0041] 1377 tie cells replaced by 1429, at most 8 loads each
   [INFO FLW-0035] 207 diodes at SRAM inputs whose nets span 150 um or more
   [INFO FLW-0031] global route: 0 tracks over derated capacity, 0.0% of the die over what detailed routing can fill
   [INFO FLW-0077] 568 hold cells, 0 within 1.0 ns of the setup limit, worst setup slack through one 1.946 ns

=================  ========  ========  ========  ========
Corner, check      Setup     Hold      TNS       Failing
=================  ========  ========  ========  ========
slow               +0.575    +0.199    0         0
fast               +3.302    +0.101    0         0
=================  ========  ========  ========  ========

The router's DRC report is empty. ``eco.def`` has SHA-256
``fbf7caa1583b…`` and ``final.gds`` ``93cd759c5e51…``. Run 25 places
1,212,364 um\ :sup:`2` of cells, 9,656 more than run 24 and 18,826 under the
goal of 1,231,190 um\ :sup:`2`. Run 25a placed 1,216,060 um\ :sup:`2` from a
netlist of nearly the size of 3.0's (47,649 cells by synthesis, 8 more than
sign-off counts for 3.0), so most of the change from run 24 comes from the
flow's response to a different netlist rather than from the fixes' own
cells. The placed design in CI fills 51.1% of the core (50.9% in 3.0), so
the pending row ``placed_utilization`` was removed. The abstract of run 25
has the outline and all 356 pins of release 1.0's, rebuilt from commit
4925761 as run 8ft (``make compare-pins``).

4 Sign-off
==========

S18 ran ``make signoff SIGNOFF_ARGS=--record`` on run 25 at commit f24ef68
(70 minutes beside the views, a CI rehearsal and the GDS antenna check),
which renewed ``runs/signoff.csv``. Every group passed, DRC with the kit's
extra rule sets included (4,197 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4197 s
   PASS  lvs          12 of 12 items passed, 1981 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are listed below against those of S17 on run 24.

=================================  ==============  ==============
Figure                             S17 (3.0)       S18 (3.1)
=================================  ==============  ==============
Cell area                          1,202,708 um2   1,212,364 um2
Setup slack, func / shift          +0.915 ns /     +0.725 ns /
                                   +1.635 ns       +1.177 ns
Hold slack                         +0.083 ns       +0.082 ns
Power at the workload              32.33 mW        31.79 mW
IR drop, VDD / VSS                 0.054% /        0.052% /
                                   0.045%          0.064%
Mean register clock arrival, slow  2.422 ns        2.376 ns
Clock skew                         0.367 ns        0.321 ns
Clock pin slew, typical            136 ps          131 ps
Wire length                        4.276 m         4.383 m
Coverage, lines / branches         99.4%, 98.8%    99.4%, 98.8%
Mutants, all / control             27 of 30,       27 of 30,
(with the extra bench)             20 of 20        20 of 20
=================================  ==============  ==============

The setup slack is 0.19 ns less than in S17, on the layout's own placement
of a larger netlist, and 0.73 ns remain at the slow corner with the aging
derate. The rtl check passed with 257 of 38,552 compare points, bits of the
context pipeline's running CRC, resting on 20,000 random cycles rather than
a proof, which the check notes and accepts.

The own checks that ``make signoff`` runs after the command all passed:

.. code-block:: text

   SCAN PASS 8 chains hold all 12092 scan flops and return a pattern of 1773 bits
   XCHECK PASS no control output unknown in 1271 core_clk and 440 pclk cycles after reset
   SLOTS PASS highest occupancy 5, bound 5, 22 of 22 runs passed
   SLOTS PASS highest occupancy 2, bound 5, 1 of 1 runs passed
   UTILIZATION PASS cells and macros fill 52.1% of the core (start 52%, bound 51.0% to 57.4%)
   floorplan check passed
   GRADE PASS 2 of 2 grade results within limits

The lockstep check against release 2.0 is no longer among them, because 3.1 changes the function at the ports on
purpose: against release 3.0, 16 of 34 runs are equal, and
``short_stream``, ``ctrl_full_write``, ``long_stream`` and every random run
differ where the fixes act.

5 CI and release run
====================

CI ran on clean clones: B34 at commit f24ef68, beside S18, and B35 at commit
1aabeb5 with only ``PATH`` and an empty home folder, each with 10 of 10
targets (11.3 minutes for B35). The later commits change documents, run
records and ``runs/signoff.csv``, which CI does not read.

R9, ``make signoff SIGNOFF_ARGS="--release --record"`` from a clean clone
of commit 1aabeb5, was stopped during sign-off, because that commit still
held the figures of 3.0 in ``runs/signoff.csv``, so a release run at it
without ``--record`` would fail the record check. R10 cloned commit a15285c,
which holds the figures of S18, into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--release`` (35.4 minutes). It rebuilt layout run 25 byte for
byte (``eco.def`` ``fbf7caa1583b…``, ``final.gds`` ``93cd759c5e51…``), gave
the figures of S18 with DRC 3 of 3 (main and well rule sets) and LVS 12 of
12, and ended:

.. code-block:: text

   SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check that ``make signoff`` runs passed again, as in S18.

6 Not checked
=============

The GDS antenna check by metal level (``make check-antenna-gds``, S18b)
found 0 markers in 31 rules on the GDS of run 25, after its three controls
gave the markers expected, in 35 minutes beside S18's own checks and R10.
The kit's density rules were not run, and the block carries no fill, as in
3.0. At ``WB_DEPTH`` 2 the runs ``frag_rate``, ``kind_rate`` and
``workload`` miss their figures (down to 0.974 words per cycle), as the plan
records for that depth, so the block is built at 3. No run checks that the ID differs from that of
3.0, because the locked cases read 0x42520300.
