.. =============================================================================
.. README.rst : table of layout and verification runs
.. =============================================================================

####
Runs
####

Every layout run of the block is listed below, newest last. Slack is at the
slow corner (slow_1p08V_125C) with the grade's derates and 0.26 ns of setup
uncertainty. Until the clock tree is built the clocks are ideal, and hold is
not reported. From run 3 on, hold is the worst of the slow and fast corners
(fast, unaged) and overflow is global routing's excess over the derated
capacity. DRC is the router's count after detailed routing. Area is the
placed design area, macros included, and n/r means not recorded. Runs 5e
and 8 to 8d were built with six layout threads, and every other run with the
Makefile's eight. Runs E1s to E1d are the metal-only ECO of revision 1.1
on the routed database of run 8f, which keeps its cells and places, so their
area is run 8f's and they have no global route of their own. E1s and E1d
stopped at a check before routing. Later builds of the ECO, and the release
run R2's rebuild of both layouts, gave the databases of runs 8f and E1c byte
for byte and are not listed. Run 4a is run 4's flow on the sequence fix, before the
spare cells, and run 8f1 a trial of the frozen outline's stop with a core
too small for the netlist. Run 3a is the first routed layout, before the tie-cell,
port-buffer and scan-port hold fixes that run 3 carries. Run 4's overflow
was read on its rebuild at commit 5dbccb1, and the areas of runs 5 to 5e at
global route. Each CI run repeats run 2's flow through global placement on
its own commit, and the builds behind runs S4 and S5 and the checks of later
flow changes rebuilt run 4 byte for byte; those repeats are not listed.
Run 9 is the baseline of release 2.0 and runs 10 to 15 its clock gating,
each on the flow of the baseline but for the gate placement that run 14
tried and run 15 keeps. Runs 17a to 17g are trials of the area recovery of
release 3.0 on the netlist of 2.0, and runs 17 to 19 its layouts of the
six-slot netlist; run 19 is the layout of S12 and R4, 19r its rebuild on
a fresh machine, byte for byte, and 8fr a rebuild of release 1.0 for its
abstract, the pin reference of 3.0. Runs 20a to 20i are trials of the
fourth area attempt, judged at the clock stage or at global route, whose
area and slack they give, and runs 20 and 21 its layouts. Runs 22a to 22c
are trials of bands under the supply straps for the global-route overflow,
run 22 their layout, and run 23, with diodes at the long SRAM inputs, the
layout of release 3.0; 23r rebuilt it byte for byte on a fresh machine for
S16e, beside the rebuild inside R6, and 23s to 23v rebuilt it byte for
byte as the route stage's diode rule was mended. 22r rebuilt run 22 from
an empty folder for the GDS antenna check S15a, with run 22's figures (its
files' hashes had not been recorded), 23w rebuilt run 23 byte for byte
from the route stage on for S16a, and 23x byte for byte from the floorplan
stage on after the supply strap layer was named once in the block's
settings. 23y rebuilt it byte for byte from an empty build folder, with the
views and their read-back. Run 24 is the layout of the fifth area
attempt, the completion queue entries without the length, and the layout
of release 3.0. 8fs rebuilt release 1.0 for the abstract that run 24's
pins are compared with, and 23z rebuilt run 23 byte for byte at commit
a9dae4a for the power group P10. Run 25a is the layout of three of the four port
fixes of release 3.1, before the held first word, run 25 the layout of
release 3.1, and 8ft rebuilt release 1.0 for the abstract that run 25's
pins are compared with. From run 17a on, the area is the cell area without fillers
plus the macros' 1,130,886 um2, as the final stage reports it.

=====  ==========  ========  ===================  ========  =======  ======  =========  =====  =============  =====  ==================================
Run    Date        Commit    Stage reached        WNS (ns)  TNS      Hold    Overflow   DRC    Area (um2)     Util.  Record
=====  ==========  ========  ===================  ========  =======  ======  =========  =====  =============  =====  ==================================
1      2026-12-20  (trial)   detailed placement   +0.841    0        n/a     n/a        n/a    not kept       53%    :doc:`01_trial_placement`
2      2026-12-20  a8ce907   detailed placement   +0.842    0        n/a     n/a        n/a    2,399,511      53%    :doc:`01_trial_placement`
3a     2026-12-20  (trial)   GDS, sign-off parts  n/r       n/r      -0.144  n/r        0      n/r            n/r    :doc:`04_routing`
3      2026-12-20  e47bae2   GDS                  +0.885    0        +0.100  4 tracks   0      2,450,169      54%    :doc:`04_routing`
4      2026-12-20  ebc9930   hold ECO, GDS        +0.880    0        +0.100  6 tracks   0      2,452,220      54%    :doc:`05_signoff`
5      2026-12-20  (trial)   route                +0.849    0        +0.100  1 track    0      2,445,198      54%    :doc:`06_global_route`
5a     2026-12-20  (trial)   route                +0.772    0        +0.100  2 tracks   0      2,447,851      54%    :doc:`06_global_route`
5b     2026-12-20  a0c57d3   hold ECO, GDS        +0.864    0        +0.100  0          0      2,445,198      54%    :doc:`06_global_route`
5c     2026-12-20  (trial)   route                +0.865    0        +0.100  2 tracks   0      2,445,198      54%    :doc:`06_global_route`
5d     2026-12-20  (trial)   route                +0.880    0        +0.100  6 tracks   0      2,450,237      54%    :doc:`06_global_route`
5e     2026-12-21  (trial)   route                +0.853    0        +0.100  1 track    0      2,445,198      54%    :doc:`06_global_route`
4a     2026-12-21  296297c   hold ECO, GDS        +0.990    0        n/r     6 tracks   n/r    n/r            n/r    :doc:`03_mutation`
8      2026-12-21  cde7dfa   hold ECO, GDS        +0.880    0        +0.100  6 tracks   0      2,452,220      54%    :doc:`08_layout_fixes`
8a     2026-12-21  (trial)   hold ECO, GDS        +0.802    0        +0.100  11 tracks  0      2,462,727      55%    :doc:`08_layout_fixes`
8b     2026-12-21  494158a   hold ECO, GDS        +1.043    0        +0.100  4 tracks   0      2,458,031      55%    :doc:`08_layout_fixes`
8c     2026-12-21  0c92e0f   hold ECO, GDS        +1.045    0        +0.100  10 tracks  0      2,458,122      55%    :doc:`08_layout_fixes`
8d     2026-12-21  73b083f   hold ECO, GDS        +1.028    0        +0.100  2 tracks   0      2,459,668      55%    :doc:`08_layout_fixes`
8e     2026-12-21  (trial)   hold ECO, GDS        +0.843    0        +0.100  3 tracks   0      2,470,342      55%    :doc:`08_layout_fixes`
8e1    2026-12-21  (trial)   hold ECO, GDS        +0.844    0        n/r     3 tracks   n/r    n/r            n/r    :doc:`08_layout_fixes`
8e2    2026-12-21  37b0aa9   hold ECO, GDS        +0.847    0        +0.100  3 tracks   0      n/r            55%    :doc:`08_layout_fixes`
8f     2026-12-21  6580bdf   hold ECO, GDS        +1.030    0        +0.100  3 tracks   0      2,469,727      55%    :doc:`08_layout_fixes`
8f1    2026-12-21  (trial)   floorplan, stopped   n/a       n/a      n/a     n/a        n/a    n/a            n/a    :doc:`08_layout_fixes`
E1s    2026-12-21  (trial)   ECO on 8f, stopped   n/a       n/a      n/a     n/a        n/a    2,469,727      55%    :doc:`11_revision_1_1`
E1     2026-12-21  (trial)   ECO on 8f, GDS       n/r       n/r      n/r     n/a        0      2,469,727      55%    :doc:`11_revision_1_1`
E1a    2026-12-21  (trial)   ECO on 8f, GDS       +0.988    0        +0.083  n/a        0      2,469,727      55%    :doc:`11_revision_1_1`
E1b    2026-12-21  (trial)   ECO on 8f, GDS       +0.988    0        +0.083  n/a        0      2,469,727      55%    :doc:`11_revision_1_1`
E1r    2026-12-21  (trial)   ECO on 8f, route     n/r       n/r      n/r     n/a        1      2,469,727      55%    :doc:`11_revision_1_1`
E1c    2026-12-21  f366ee3   ECO on 8f, GDS       +0.988    0        +0.083  n/a        0      2,469,727      55%    :doc:`11_revision_1_1`
E1d    2026-12-21  (trial)   ECO on 8f, stopped   n/a       n/a      n/a     n/a        n/a    2,469,727      55%    :doc:`11_revision_1_1`
9      2026-12-21  bdd785e   hold ECO, GDS        +0.973    0        +0.100  4 tracks   0      n/r            n/r    :doc:`12_power_breakdown`
10     2026-12-21  91e476e   hold ECO, GDS        +0.942    0        +0.100  n/r        0      n/r            n/r    :doc:`13_clock_gating`
11     2026-12-21  bcdc3cc   hold ECO, GDS        +1.015    0        +0.100  12 tracks  0      2,441,174      54%    :doc:`13_clock_gating`
12     2026-12-21  0a4e301   hold ECO, GDS        +1.119    0        +0.100  1 track    0      2,428,157      54%    :doc:`13_clock_gating`
13     2026-12-21  c3f6783   hold ECO, GDS        +1.248    0        +0.100  4 tracks   0      2,434,299      54%    :doc:`13_clock_gating`
14     2026-12-21  (trial)   hold ECO, GDS        +1.121    0        +0.100  7 tracks   0      2,436,269      54%    :doc:`13_clock_gating`
15     2026-12-21  f8dc20c   hold ECO, GDS        +0.518    0        +0.100  1 track    0      2,429,888      54%    :doc:`13_clock_gating`
16     2026-12-21  0c2a934   hold ECO, GDS        +1.117    0        +0.100  6 tracks   0      2,426,874      54%    :doc:`14_release_2_0`
16r    2026-12-21  64b1ba1   hold ECO, GDS,       +1.117    0        +0.100  6 tracks   0      2,426,874      54%    :doc:`14_release_2_0`
                             rebuild of 16
17a    2026-12-21  (trial)   detailed placement   +0.761    0        n/a     n/a        n/a    2,368,601      53%    :doc:`16_area_recovery`
17b    2026-12-21  (trial)   detailed placement   +0.849    0        n/a     n/a        n/a    2,374,917      53%    :doc:`16_area_recovery`
17c    2026-12-21  (trial)   hold ECO             n/r       0        +0.100  6 tracks   0      2,429,040      54%    :doc:`16_area_recovery`
17d    2026-12-21  (trial)   hold ECO             +0.788    0        +0.100  6 tracks   0      2,406,934      53%    :doc:`16_area_recovery`
17e    2026-12-21  (trial)   clock tree, stopped  n/r       n/r      n/a     n/a        n/a    2,384,334      53%    :doc:`16_area_recovery`
17f    2026-12-21  (trial)   route, stopped       +0.847    0        n/r     7 tracks   n/r    2,406,190      53%    :doc:`16_area_recovery`
17g    2026-12-21  (trial)   hold ECO             +0.773    0        +0.100  6 tracks   0      2,404,767      53%    :doc:`16_area_recovery`
17     2026-12-21  0393b18   hold ECO, GDS        +1.101    0        +0.100  18 tracks  0      2,386,979      53%    :doc:`16_area_recovery`
18     2026-12-21  bb45b05   hold ECO, GDS        +1.151    0        +0.101  15 tracks  0      2,377,548      53%    :doc:`16_area_recovery`
19     2026-12-21  35f9117   hold ECO, GDS        +1.066    0        +0.100  24 tracks  0      2,392,227      53%    :doc:`17_release_3_0`
19r    2026-12-21  1653b00   hold ECO, GDS,       +1.066    0        +0.100  24 tracks  0      2,392,227      53%    :doc:`17_release_3_0`
                             rebuild of 19
8fr    2026-12-21  4925761   hold ECO, abstract,  +1.030    0        n/r     n/r        n/r    n/r            n/r    :doc:`17_release_3_0`
                             rebuild of 8f (1.0)
20a    2026-12-22  (trial)   clock tree           +0.604    0        n/r     n/a        n/a    2,387,177      53%    :doc:`18_slack_for_area`
20b    2026-12-22  (trial)   clock tree           +1.039    0        n/r     n/a        n/a    2,386,555      53%    :doc:`18_slack_for_area`
20c    2026-12-22  (trial)   clock tree           +0.295    0        n/r     n/a        n/a    2,382,841      53%    :doc:`18_slack_for_area`
20d    2026-12-22  (trial)   global route         +0.666    0        n/r     8 tracks   n/a    2,378,825      53%    :doc:`18_slack_for_area`
20e    2026-12-22  (trial)   global route         +0.264    0        n/r     9 tracks   n/a    2,376,606      53%    :doc:`18_slack_for_area`
20f    2026-12-22  (trial)   global route         +0.666    0        n/r     8 tracks   n/a    2,378,825      53%    :doc:`18_slack_for_area`
20g    2026-12-22  (trial)   global route         +0.459    0        n/r     6 tracks   n/a    2,376,594      53%    :doc:`18_slack_for_area`
20h    2026-12-22  (trial)   global route         +0.252    0        n/r     8 tracks   n/a    2,380,239      53%    :doc:`18_slack_for_area`
20i    2026-12-22  (trial)   clock tree           n/r       n/r      n/r     n/a        n/a    2,375,788      53%    :doc:`18_slack_for_area`
20     2026-12-22  99f5701   hold ECO, GDS        +0.614    0        +0.100  6 tracks   0      2,378,337      53%    :doc:`18_slack_for_area`
21     2026-12-22  7210aa6   hold ECO, GDS        +0.614    0        +0.100  6 tracks   0      2,378,337      53%    :doc:`18_slack_for_area`
22a    2026-12-22  (trial)   global route         +0.408    0        n/r     0          n/a    2,380,814      53%    :doc:`18_slack_for_area`
22b    2026-12-22  (trial)   global route         +0.371    0        n/r     6 tracks   n/a    2,383,098      53%    :doc:`18_slack_for_area`
22c    2026-12-22  (trial)   global route         +0.464    0        n/r     0          n/a    2,376,501      53%    :doc:`18_slack_for_area`
22     2026-12-22  9d34764   hold ECO, GDS        +0.599    0        +0.101  0          0      2,377,820      53%    :doc:`18_slack_for_area`
23     2026-12-22  86512f8   hold ECO, GDS        +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
23r    2026-12-22  615cfe5   hold ECO, GDS,       +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
                             rebuild of 23
23s    2026-12-22  8ef4ce0   hold ECO, GDS,       +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
                             rebuild of 23
23t    2026-12-22  528db21   hold ECO, GDS,       +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
                             rebuild of 23
23u    2026-12-22  de80c6f   hold ECO, GDS,       +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
                             rebuild of 23
23v    2026-12-22  054cb03   hold ECO, GDS,       +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
                             rebuild of 23
22r    2026-12-22  9d34764   hold ECO, GDS,       +0.599    0        +0.101  0          0      2,377,820      53%    :doc:`18_slack_for_area`
                             rebuild of 22
23w    2026-12-22  258e41b   route to GDS,        +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
                             rebuild of 23
23x    2026-12-22  70a40f0   floorplan to GDS,    +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
                             rebuild of 23
23y    2026-12-22  d93c661   synthesis to views,  +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`18_slack_for_area`
                             rebuild of 23
24     2026-12-22  e9c62e1   hold ECO, GDS        +0.770    0        +0.101  0          0      2,333,578      52%    :doc:`19_queue_entries`
8fs    2026-12-22  4925761   hold ECO, abstract,  +1.030    0        n/r     n/r        n/r    n/r            n/r    :doc:`19_queue_entries`
                             rebuild of 8f (1.0)
23z    2026-12-22  a9dae4a   synthesis to GDS,    +0.553    0        +0.101  0          0      2,378,825      53%    :doc:`19_queue_entries`
                             rebuild of 23
25a    2026-12-23  2504f96   synthesis to GDS,    +0.579    0        +0.100  0          0      2,346,946      52%    :doc:`20_port_fixes`
                             three port fixes
25     2026-12-23  f5d7d6e   synthesis to GDS     +0.575    0        +0.100  0          0      2,343,250      52%    :doc:`20_port_fixes`
8ft    2026-12-23  4925761   hold ECO, abstract,  +1.030    0        n/r     n/r        n/r    n/r            n/r    :doc:`20_port_fixes`
                             rebuild of 8f (1.0)
25r    2026-12-24  720b3d4   synthesis to GDS,    +0.575    0        +0.100  0          0      2,343,250      52%    :doc:`21_clock_slew`
                             rebuild of 25
26a    2026-12-24  (trial)   clock tree only,     n/r       n/r      n/r     n/r        n/r    n/r            n/r    :doc:`21_clock_slew`
                             clock-path limit
                             0.30 ns in the tree
                             builder's session
26b    2026-12-24  (trial)   clock tree to hold   +0.523    0        +0.100  0          0      2,341,686      52%    :doc:`21_clock_slew`
                             ECO, trunk span
                             1,000 um, clock
                             stage at seven
                             threads
26     2026-12-24  5718b1e   clock tree to GDS    +0.523    0        +0.100  0          0      2,341,686      52%    :doc:`21_clock_slew`
26r    2026-12-24  f260a69   clock tree to GDS,   +0.523    0        +0.100  0          0      2,341,686      52%    :doc:`21_clock_slew`
                             rebuild of 26 after
                             a comment change
8fu    2026-12-24  4925761   hold ECO, abstract,  n/r       n/r      n/r     n/r        n/r    n/r            n/r    :doc:`21_clock_slew`
                             rebuild of 8f (1.0)
=====  ==========  ========  ===================  ========  =======  ======  =========  =====  =============  =====  ==================================

Runs of the testbench that decided something are listed below.

=====  ==========  ========  ==========================  ============================================  ==================================
Run    Date        Commit    Check                       Result                                        Record
=====  ==========  ========  ==========================  ============================================  ==================================
B1     2026-12-20  ca32c64   bench at WB_DEPTH 2 and 3   2 fails the figures, 3 passes                 :doc:`02_write_buffer_depth`
B2     2026-12-20  a8ce907   mutants                     18 of 30 caught over all modules (26 needed)  :doc:`03_mutation`
B3     2026-12-20  b7b8e5d   mutants                     25 of 30 over all, 20 of 20 control           :doc:`03_mutation`
B4     2026-12-20  f616c81   bench, coverage, mutants,   25 of 30 over all, 20 of 20 control; bench,   :doc:`05_signoff`
                             gate level                  coverage and gate level pass
B5     2026-12-21  b3be1b7   bench, coverage, mutants    26 of 30 over all, 20 of 20 control;          :doc:`03_mutation`
                                                         coverage 99.1% lines, 99.0% branches
B6     2026-12-21  5f30daa   slot occupancy, model,      at most 5 of 7 slots busy, slot 6 never       :doc:`07_context_slots`
                             monitor, stress run         taken; a bound of 4 fails as it must
B7     2026-12-21  296297c   bench, coverage, mutants,   every run passes after the sequence fix;      :doc:`03_mutation`
                             gate level                  26 of 30, 20 of 20; gate level 24 of 24
B8     2026-12-21  78e3be3   latency trial, release      23 cycles for a full PPDU under the store-    :doc:`10_latency_trial`
                             testbench                   low hold, not an RTL fault; up to 34
B9     2026-12-21  ba55930   bench of 1.1, 12 runs and   every run passes, 4.6 s; aging_default        :doc:`11_revision_1_1`
                             aging_default               passes; the new cases fail on the 1.0 RTL
B10    2026-12-21  a090d84   aging 12, mutant 29         fails with the mutant forced in, passes       :doc:`11_revision_1_1`
                                                         without it
B11    2026-12-21  090119e   CI on a clean clone         10 of 10 targets; 1.1 mutants 26 of 30,       :doc:`11_revision_1_1`
                                                         20 of 20 control
B12    2026-12-21  9bfe773   latency shapes, 1.1         two-word full behind held one-word PPDUs      :doc:`10_latency_trial`
                             testbench                   24 cycles, two-word end 15
B13    2026-12-21  bdd785e   bench of the 2.0 baseline   12 of 12 runs pass, LOCK PASS;                :doc:`12_power_breakdown`
                                                         aging_default and four-state reset pass
D1     2026-12-21  bdd785e   load duty at the workload   304 groups, 12,863 cycles                     :doc:`12_power_breakdown`
B14    2026-12-21  (trial)   mutants, masks held high    25 of 30 (bar 26), 15 of 20 control; lane 7   :doc:`13_clock_gating`
                                                         mask fault unseen at the ports
B15    2026-12-21  e260e63   mutants                     26 of 30, 15 of 20 control                    :doc:`13_clock_gating`
B16    2026-12-21  c3f6783   lockstep against bdd785e    26 of 26 runs equal at every port; all 26     :doc:`13_clock_gating`
                                                         fail with an injected fault
B17    2026-12-21  d828e2b   CI on a clean clone, only   10 of 10 targets, 7.0 minutes                 :doc:`17_release_3_0`
                             PATH, empty HOME
B18    2026-12-21  63ddd8c   lockstep and slot checks    lockstep 29 of 29 equal at every port, 0 of   :doc:`17_release_3_0`
                             with the extra bench        29 with the injected fault; slots 16 of 16
B19    2026-12-21  e269058   CI on a clean clone, only   10 of 10 targets, 8.7 minutes                 :doc:`17_release_3_0`
                             PATH, empty HOME
B20    2026-12-22  067a169   CI on a clean clone, only   10 of 10 targets, 10.7 minutes beside R5      :doc:`18_slack_for_area`
                             PATH, empty HOME            and S14e
B21    2026-12-22  d8f1c52   CI on a clean clone, only   10 of 10 targets, 6.6 minutes                 :doc:`18_slack_for_area`
                             PATH, empty HOME
B22    2026-12-22  501140e   CI on a clean clone, only   10 of 10 targets, 5.8 minutes                 :doc:`18_slack_for_area`
                             PATH, empty HOME
B23    2026-12-22  054cb03   CI on a clean clone, only   10 of 10 targets, 6.1 minutes beside 23v      :doc:`18_slack_for_area`
                             PATH, empty HOME
B24    2026-12-22  22112b3   CI on a clean clone, only   10 of 10 targets, 6.4 minutes                 :doc:`18_slack_for_area`
                             PATH, empty HOME
B25    2026-12-22  e8c0f0b   CI on a clean clone, only   10 of 10 targets, 6.7 minutes                 :doc:`18_slack_for_area`
                             PATH, empty HOME
B26    2026-12-22  116df0b   CI on a clean clone, only   10 of 10 targets, 6.9 minutes                 :doc:`18_slack_for_area`
                             PATH, empty HOME
B27    2026-12-22  dd63cf1   CI on a clean clone, only   10 of 10 targets, 6.9 minutes                 :doc:`18_slack_for_area`
                             PATH, empty HOME
B28    2026-12-22  e143adf   ring_drop, release walks    fails on walks that stop after the head or    :doc:`19_queue_entries`
                             changed by hand             one cell late (and, on e9c62e1, one cell
                                                         early); the twelve runs pass on each
B29    2026-12-22  e9c62e1   bench, coverage, mutants    16 of 16; 99.4% lines, 98.8% branches;        :doc:`19_queue_entries`
                             on the queue entries        26 of 30, 18 of 20 as before
B30    2026-12-22  59ae0ba   CI on a clean clone, only   8 of 10 targets, 11.6 minutes; the placed     :doc:`19_queue_entries`
                             PATH, empty HOME            design's utilization (50.9%) failed twice
B31    2026-12-22  cd34698   CI on a clean clone, only   10 of 10 targets, 11.9 minutes beside R8;     :doc:`19_queue_entries`
                             PATH, empty HOME            placed utilization open as listed
B32    2026-12-22  2d249e2   CI on a clean clone, only   10 of 10 targets, 9.9 minutes                 :doc:`19_queue_entries`
                             PATH, empty HOME
B34    2026-12-23  f24ef68   CI on a clean clone, PATH,  10 of 10 targets, 16.2 minutes beside S18     :doc:`20_port_fixes`
                             PDK_ROOT, FLOW_HOME, empty
                             HOME
B35    2026-12-23  1aabeb5   CI on a clean clone, only   10 of 10 targets, 11.3 minutes                :doc:`20_port_fixes`
                             PATH, empty HOME
B36    2026-12-23  694765f   CI on a clean clone, only   10 of 10 targets, 5.3 minutes                 :doc:`20_port_fixes`
                             PATH, empty HOME
B37    2026-12-24  cf9fe15   CI on a clean clone, only   10 of 10 targets, 6.6 minutes beside R11      :doc:`21_clock_slew`
                             PATH, empty HOME
B38    2026-12-24  3d00666   CI on a clean clone, only   10 of 10 targets, 6.2 minutes                 :doc:`21_clock_slew`
                             PATH, empty HOME
=====  ==========  ========  ==========================  ============================================  ==================================

Sign-off runs are listed below. S1, S4 and S5 are whole runs in both modes. S2
reran the groups that the last RTL fixes touch, on the layout rebuilt from
that commit, and S3 the layout groups on the ECO layout. S6 and S7 ran every
group but DRC and the mutants, S7 with ``--record``, so ``signoff.csv`` in
this folder holds the main figures of S7 as the sign-off command wrote them,
and later runs are held to them. R1 is the release run of release 1.0, a
whole run from a clean checkout at the release bars. S8, S8d and R2 are the
runs of revision 1.1: S8a to S8c and S8e ran some groups on the ECO's trial
layouts, S8 recorded its figures under ``bru_eco1``, S8d ran the
DRC rule sets that a release leaves out, and R2 is the release run of both
configurations from a clean checkout. P0 to P6 ran the power group alone on
the layouts of release 2.0's clock gating, T13 and T14 the clock, slack and
electrical groups, S9 and S10 every group but DRC, S9d, S10d and S10e the DRC rule
sets, R3 is the release run of release 2.0, and M1 ran the function
groups with the two cases that answer surviving mutants. S11 and S12 ran
every group but DRC on layout runs 18 and 19 of release 3.0, S12e the DRC
rule sets on run 19, P7 the power and IR groups of the views of run 19, and
R4 is the release run of release 3.0 on run 19. S13 and S14 ran every group
but DRC on layout runs 20 and 21, P8 the power and IR groups of the views
of run 21, and R5 is the release run of release 3.0 on run 21. S15 and S16
ran every group but DRC on runs 22 and 23, S16e the DRC rule sets on run
23, P9 the power and IR groups of the views of run 23, and R6 is the
release run of release 3.0 on run 23. S15a and S16a are the project's own
antenna check by metal level on the GDS of runs 22 and 23
(``make check-antenna-gds``), outside sign-off, and S16b repeats it on run
23 with the controls drawn on the layers that the kit's deck reads. S17t
ran every group on layout run 24 before its pending row and recorded
figures were renewed, S17 every group but DRC on run 24 with ``--record``,
and S17b the antenna check by metal level on its GDS. R7, a release run on
the commit that records S17, was stopped when that commit failed CI, and
R8 is the release run of release 3.0. P10 ran the power group on run 23,
rebuilt as 23z, for a split of the power by unit against run 24. S18 ran
every group on layout run 25 of release 3.1 with ``--record``, the extra DRC
rule sets included. R9, a release run with ``--record`` on the commit before
S18's figures were recorded, was stopped after its layout, and R10 is the
release run of release 3.1. E26 ran the electrical group on layout run 25,
rebuilt, for the clock network check's first run, Q26 the same on trial
26b, Q26a the timing groups on run 26, and S19 every group on run 26 with
``--record``, S19b the antenna check by metal level on its GDS, and R11 is
the release run of release 3.2.

====  ==========  =======  ====================  ==========  ==============  ===============================  =========================
Run   Date        Commit   Groups                Setup slow  Hold (worst)    Failed                           Record
====  ==========  =======  ====================  ==========  ==============  ===============================  =========================
S1    2026-12-20  91a2b90  all, both modes       +0.913      +0.012 (shift)  crossings, gatesim, mutants;     :doc:`05_signoff`
                                                                             DRC not finished
S2    2026-12-20  ebc9930  function, logic,      +0.824      -0.046 (shift)  slack (shift hold, scan_in)      :doc:`05_signoff`
                           timing, layout part
S3    2026-12-20  ebc9930  slack, routing,       +0.824      +0.033 (func)   none                             :doc:`05_signoff`
                           placement, antenna,
                           electrical, on ECO
S4    2026-12-20  5dbccb1  all, both modes       +0.824      +0.033 (func)   record (no runs/signoff.csv);    :doc:`05_signoff`
                                                                             mutants open
S5    2026-12-21  fc987ec  all, both modes,      +0.824      +0.033 (func)   none; mutants open (OPEN)        :doc:`05_signoff`
                           --record
S6    2026-12-21  37b0aa9  all but DRC and       +0.845      +0.085 (func)   none; layout replaced by 8f      :doc:`08_layout_fixes`
                           mutants, both modes
S7    2026-12-21  6580bdf  all but DRC and       +0.988      +0.083 (func)   none; figures recorded           :doc:`09_release`
                           mutants, --record
S7d   2026-12-21  6580bdf  DRC with the extra    n/a         n/a             none; 0 markers                  :doc:`09_release`
                           rule sets
R1    2026-12-21  4925761  all, both modes,      +0.988      +0.083 (func)   none; SIGNOFF PASS               :doc:`09_release`
                           --release, clean
                           checkout
S8a   2026-12-21  (trial)  1.1 on E1: frozen,    n/a         n/a             frozen (the layers key holds     :doc:`11_revision_1_1`
                           equiv, structure                                  the layers it lists)
S8b   2026-12-21  (trial)  1.1 on E1a: logic,    +0.988      +0.083 (func)   clocks (slew 175.6 ps at typ)    :doc:`11_revision_1_1`
                           layout, timing
S8c   2026-12-21  (trial)  1.1 on E1b: logic,    +0.988      +0.083 (func)   electrical (slew 0.937 ns);      :doc:`11_revision_1_1`
                           layout, timing                                    stopped after frozen
S8e   2026-12-21  (trial)  1.1 on E1c: logic,    +0.988      +0.083 (func)   none; 16 groups passed           :doc:`11_revision_1_1`
                           layout, timing
S8    2026-12-21  f366ee3  1.1, all but DRC,     +0.988      +0.083 (func)   mutants 25 of 30; figures        :doc:`11_revision_1_1`
                           --record                                          recorded
S8d   2026-12-21  f366ee3  1.1, DRC with the     n/a         n/a             none; 0 markers                  :doc:`11_revision_1_1`
                           extra rule sets
R2    2026-12-21  badd833  1.0 and 1.1, all,     +0.988      +0.083 (func)   none; SIGNOFF PASS for both      :doc:`11_revision_1_1`
                           --release, clean
                           checkout
P0    2026-12-21  bdd785e  power, on run 9       n/a         n/a             none; 57.23 mW                   :doc:`12_power_breakdown`
P1    2026-12-21  91e476e  power, on run 10      n/a         n/a             none; 47.38 mW                   :doc:`13_clock_gating`
P2    2026-12-21  bcdc3cc  power, on run 11      n/a         n/a             none; 39.09 mW                   :doc:`13_clock_gating`
P3    2026-12-21  0a4e301  power, on run 12      n/a         n/a             none; 33.00 mW                   :doc:`13_clock_gating`
P4    2026-12-21  c3f6783  power, on run 13      n/a         n/a             none; 32.16 mW                   :doc:`13_clock_gating`
T13   2026-12-21  c3f6783  clocks, slack,        +1.116      +0.063 (func)   none                             :doc:`13_clock_gating`
                           electrical, run 13
P5    2026-12-21  (trial)  power, on run 14      n/a         n/a             none; 32.45 mW                   :doc:`13_clock_gating`
T14   2026-12-21  (trial)  clocks, slack,        +1.123      +0.065 (func)   none                             :doc:`13_clock_gating`
                           electrical, run 14
P6    2026-12-21  f8dc20c  power, on run 15      n/a         n/a             none; 32.44 mW                   :doc:`13_clock_gating`
S9    2026-12-21  f8dc20c  all but DRC, run 15,  +0.766      +0.076 (func)   none; figures recorded, then     :doc:`14_release_2_0`
                           --record                                          replaced by S10
S9d   2026-12-21  f8dc20c  DRC with the extra    n/a         n/a             stopped when run 16 replaced     :doc:`14_release_2_0`
                           rule sets, run 15                                 run 15
S10   2026-12-21  0c2a934  all but DRC, run 16,  +1.188      +0.076 (func)   none; figures recorded           :doc:`14_release_2_0`
                           --record
S10d  2026-12-21  0c2a934  DRC with the extra    n/a         n/a             stopped by a shutdown of the     :doc:`14_release_2_0`
                           rule sets, run 16                                 machine, unfinished
S10e  2026-12-21  64b1ba1  DRC with the extra    n/a         n/a             none; 0 markers in 862 rules     :doc:`14_release_2_0`
                           rule sets, run 16
                           rebuilt
R3    2026-12-21  66f87d2  all, --release,       +1.188      +0.076 (func)   none; SIGNOFF PASS               :doc:`14_release_2_0`
                           clean checkout
M1    2026-12-21  0161134  bench, coverage,      n/a         n/a             none; mutants 26 of 30,          :doc:`14_release_2_0`
                           gatesim, mutants,                                 control 17 of 20
                           with the extra bench
P7    2026-12-21  e553884  power, ir, on run 19  n/a         n/a             none; 32.17 mW (views)           :doc:`17_release_3_0`
S11   2026-12-21  bb45b05  all but DRC, run 18,  +1.385      +0.077 (func)   crossings (core_rst_n at         :doc:`17_release_3_0`
                           --record                                          3,190 pins); cell area open
S12   2026-12-21  35f9117  all but DRC, run 19,  +1.017      +0.085 (func)   none; cell area open;            :doc:`17_release_3_0`
                           --record                                          figures recorded
S12e  2026-12-21  35f9117  DRC with the extra    n/a         n/a             none; 0 markers in 862 rules     :doc:`17_release_3_0`
                           rule sets, run 19
R4    2026-12-21  e755479  all, --release,       +1.017      +0.085 (func)   goals (cell area, open at        :doc:`17_release_3_0`
                           clean checkout                                    the release bars); own checks
                                                                             pass
S13   2026-12-22  99f5701  all but DRC, run 20,  +0.579      +0.064 (func)   none; cell area open; trunk      :doc:`18_slack_for_area`
                           --record                                          check failed outside sign-off
S14   2026-12-22  7210aa6  all but DRC, run 21,  +0.579      +0.064 (func)   none; cell area open;            :doc:`18_slack_for_area`
                           --record                                          figures recorded
S14e  2026-12-22  7210aa6  DRC with the extra    n/a         n/a             stopped when run 22 replaced     :doc:`18_slack_for_area`
                           rule sets, run 21                                 run 21
P8    2026-12-22  7210aa6  power, ir, on run 21  n/a         n/a             none; 31.69 mW (views)           :doc:`18_slack_for_area`
R5    2026-12-22  067a169  all, --release,       +0.579      +0.064 (func)   goals (cell area, open at        :doc:`18_slack_for_area`
                           clean checkout                                    the release bars); own checks
                                                                             pass
S15   2026-12-22  9d34764  all but DRC, run 22,  +0.858      +0.065 (func)   antenna (one SRAM address net    :doc:`18_slack_for_area`
                           --record                                          at 244 times its gate area)
S15e  2026-12-22  9d34764  DRC with the extra    n/a         n/a             stopped when run 23 replaced     :doc:`18_slack_for_area`
                           rule sets, run 22                                 run 22
S15a  2026-12-22  edfdf5c  antenna by metal      n/a         n/a             none; 0 markers in 31 rules      :doc:`18_slack_for_area`
                           level on the GDS of                               (sign-off's check, on the SRAM
                           run 22 (9d34764)                                  abstract, failed one net)
S16   2026-12-22  86512f8  all but DRC, run 23,  +0.788      +0.051 (func)   none; cell area open;            :doc:`18_slack_for_area`
                           --record                                          figures recorded
P9    2026-12-22  86512f8  power, ir, on run 23  n/a         n/a             none; 31.58 mW (views)           :doc:`18_slack_for_area`
S16e  2026-12-22  86512f8  DRC with the extra    n/a         n/a             none; 0 markers in 862 rules     :doc:`18_slack_for_area`
                           rule sets, run 23
S16a  2026-12-22  edfdf5c  antenna by metal      n/a         n/a             none; 0 markers in 31 rules,     :doc:`18_slack_for_area`
                           level on the GDS of                               three controls as expected
                           run 23
S16b  2026-12-22  f615d36  antenna by metal      n/a         n/a             none; 0 markers in 31 rules,     :doc:`18_slack_for_area`
                           level on the GDS of                               controls drawn on the deck's
                           run 23                                            layers, as expected
R6    2026-12-22  615cfe5  all, --release,       +0.788      +0.051 (func)   goals (cell area, open at        :doc:`18_slack_for_area`
                           clean checkout                                    the release bars); own checks
                                                                             pass
S17t  2026-12-22  (trial)  all, run 24, before   +0.915      +0.083 (shift)  goals (pending row of the cell   :doc:`19_queue_entries`
                           the pending row and                               area to remove), record (old
                           record were renewed                               figures); DRC 3 of 3
S17   2026-12-22  e9c62e1  all but DRC, run 24,  +0.915      +0.083 (shift)  none; cell area met; figures     :doc:`19_queue_entries`
                           --record                                          recorded
S17b  2026-12-22  e9c62e1  antenna by metal      n/a         n/a             none; 0 markers in 31 rules,     :doc:`19_queue_entries`
                           level on the GDS of                               three controls as expected
                           run 24
R7    2026-12-22  59ae0ba  all, --release,       n/a         n/a             stopped when B30 failed; run 24  :doc:`19_queue_entries`
                           clean checkout                                    rebuilt byte for byte
R8    2026-12-22  cd34698  all, --release,       +0.915      +0.083 (shift)  none; SIGNOFF PASS; own checks   :doc:`19_queue_entries`
                           clean checkout                                    pass
P10   2026-12-22  a9dae4a  power, on run 23      n/a         n/a             none; 31.58 mW, as S16           :doc:`19_queue_entries`
                           (rebuild 23z)
S18   2026-12-23  f24ef68  all, run 25,          +0.725      +0.082 (fast)   none; SIGNOFF PASS with the      :doc:`20_port_fixes`
                           --record                                          extra DRC rule sets; figures
                                                                             recorded
S18b  2026-12-23  83cea59  antenna by metal      n/a         n/a             none; 0 markers in 31 rules,     :doc:`20_port_fixes`
                           level on the GDS of                               three controls as expected
                           run 25
R9    2026-12-23  1aabeb5  all, --release,       n/a         n/a             stopped in sign-off, since       :doc:`20_port_fixes`
                           --record, clean                                   its commit held the figures of
                           checkout                                          3.0
R10   2026-12-23  a15285c  all, --release,       +0.725      +0.082 (fast)   none; SIGNOFF PASS; own checks   :doc:`20_port_fixes`
                           clean checkout                                    pass; run 25 rebuilt byte for
                                                                             byte
E26   2026-12-24  720b3d4  electrical, on run    n/a         n/a             none; own clock network check    :doc:`21_clock_slew`
                           25 rebuilt                                        fails, 4 pins over 0.4 ns
Q26   2026-12-24  (trial)  electrical, on run    n/a         n/a             none; own clock network check    :doc:`21_clock_slew`
                           26b                                               passes, worst 0.298 ns
Q26a  2026-12-24  5718b1e  slack, clocks,        +0.715      +0.077 (fast)   none; own clock network check    :doc:`21_clock_slew`
                           electrical,                                       passes, worst 0.298 ns
                           parasitics, corners,
                           on run 26
S19   2026-12-24  5718b1e  all, run 26,          +0.715      +0.077 (fast)   none; SIGNOFF PASS with the      :doc:`21_clock_slew`
                           --record                                          extra DRC rule sets; figures
                                                                             recorded
S19b  2026-12-24  cf9fe15  antenna by metal      n/a         n/a             none; 0 markers in 31 rules,     :doc:`21_clock_slew`
                           level on the GDS of                               three controls as expected
                           run 26
R11   2026-12-24  cf9fe15  all, --release,       +0.715      +0.077 (fast)   none; SIGNOFF PASS; own checks   :doc:`21_clock_slew`
                           clean checkout                                    pass; run 26 rebuilt byte for
                                                                             byte
====  ==========  =======  ====================  ==========  ==============  ===============================  =========================
