.. =============================================================================
.. 12_power_breakdown.rst : power by unit and register group at the workload
.. =============================================================================

##############################################################
Runs P0 and D1: power breakdown of the baseline of release 2.0
##############################################################

1 Runs
======

Run 9 laid out the baseline of release 2.0 (commit bdd785e), which is
revision 1.1 with AGE_PERIOD written plainly and ID 0x42520200. Run P0 is
the sign-off power group on that layout (``--only power``), at the typical
corner with the activity of the workload run, and run D1 is the load duty of
every register group over the same run in the simulator. The tables below
come from ``make power-breakdown`` on P0 and ``make check-duty`` (D1). The
same breakdown of revision 1.1's release run R2 gives 56.62 mW and differs
from P0 by under 0.1 mW in every row but the clock network (10.54 mW there,
11.44 mW here), which a new synthesis and tree move.

.. code-block:: text

   figures: power_mw=57.226
   The total differs from report.json by +0.0000 %.
   DUTY PASS 304 groups mapped, 1 skipped (spare_*_dff), 12863 core_clk and 4475 pclk cycles

2 Power by kind
===============

The block's power at the workload is split below by kind of cell.

=====================================  ========  =======
Kind                                   P0 (mW)   Share
=====================================  ========  =======
Flip-flops, 5,827 free on core_clk     28.20     49%
Flip-flops, 6,828 behind gates         1.40      2%
Flip-flops on pclk (133)               0.22      0%
Clock network                          11.44     20%
SRAM macros                            11.61     20%
Other logic and buffers                4.35      8%
Total                                  57.23     100%
=====================================  ========  =======

A free flip-flop draws 4.84 uW and a gated one 0.21 uW. The 273 gates of
1.1 serve the write buffers, the link table, the aging bitmaps, the
completion queue entries and the counters, and leave 5,827 flip-flops on the
free clock.

3 Power by unit
===============

The units are listed below by power.

===========================  ======  ==========  ========
Unit                         Cells   Flip-flops  mW
===========================  ======  ==========  ========
Context pipeline             12,008  2,347       12.682
Clock tree                   2,221   0           10.962
Bank SRAMs (four)            1,611   0           11.597
Egress output stage          2,428   562         3.031
Bank slices (four)           3,600   1,308       2.859
Rings                        2,584   577         2.697
Cell manager                 4,191   1,296       2.224
Repair buffers               13,068  0           2.206
Completion records           1,685   397         1.608
Response output stage        1,035   246         1.180
Egress reader                1,347   254         1.135
Ingress                      592     161         0.989
Parser                       882     156         0.697
Registers                    2,202   484         0.635
Label lookup                 412     127         0.558
Completion queue             7,136   3,627       0.508
Aging                        6,080   1,089       0.447
Other                        —       —           1.211
===========================  ======  ==========  ========

4 Largest register groups
=========================

The groups that draw most are listed below with their duty, the share of
cycles in which the group takes a new value (D1). All are on core_clk.

=======================================  =====  ========  ======  =====
Register group                           Flops  mW        Duty    Gated
=======================================  =====  ========  ======  =====
``u_ctx_pipe.slot_image``                896    4.088     0.048   no
``u_egress.u_output.store``              330    1.615     0.000   no
``g_bank.u_bank.read_capture``           256    1.207     0.686   no
``g_bank.u_bank.entry_data``             768    0.891     0.338   yes
``u_rings.u_response.store``             165    0.804     0.000   no
``u_rings.committed``                    160    0.780     0.031   no
``u_rings.used``                         160    0.778     0.031   no
``u_egress.u_output.out_data``           110    0.626     0.686   no
``u_cell_mgr.free_select``               128    0.621     0.051   no
``u_cell_mgr.free_map``                  128    0.598     0.099   no
``u_rings.head``                         128    0.568     0.016   no
``u_ctx_pipe.read_image``                128    0.567     0.009   no
``u_egress.u_output.skid_data``          110    0.554     0.000   no
``u_ctx_pipe.word1`` to ``word5``        351    2.506     0.715   no
``u_ingress.word_data``                  64     0.453     0.715   no
``u_ctx_pipe.rotated6``                  64     0.454     0.715   no
=======================================  =====  ========  ======  =====

The largest is the context pipeline's slot file, which changes in 5% of the
cycles and is clocked in all of them. The output stages' FIFOs and skid
entries never load at the workload, because the sink is always ready, and
the ring counters load only at a reserve, commit or pop. The word pipeline
loads with 72% of the cycles, which is the ingress rate. The bank captures
change with 69% of the cycles as a group, but each bank is read in only 17%.

5 Clock network
===============

The clock network is split below by level.

=========  ==================================  =====  ========
Clock      Level                               Cells  mW
=========  ==================================  =====  ========
core_clk   root and trunks                     215    4.121
core_clk   leaves on the free clock            741    6.409
core_clk   gates                               273    0.476
core_clk   buffers behind gates                1,243  0.304
pclk       root, trunks and leaves             22     0.127
=========  ==================================  =====  ========

The leaves on the free clock draw 1.1 uW for each free flip-flop, while the
1,243 buffers behind the gates draw 0.3 mW in all.

6 SRAM accesses
===============

The accesses of each macro a cycle are the static probability of its enable
pin. The pin figures are the input power of the typical Liberty.

==============  ========  ========  ========  ========  =========
Macro           mW        Enable    Writes    Reads     Mask pins
==============  ========  ========  ========  ========  =========
Bank 0          2.977     0.516     0.340     0.177     0.436 mW
Bank 1          2.876     0.505     0.332     0.173     0.425 mW
Bank 2          2.793     0.495     0.326     0.170     0.416 mW
Bank 3          2.695     0.483     0.317     0.166     0.407 mW
Context 0, 1    0.128     0.072     0.059     0.013     0
Label table     0.140     0.025     0.006     0.019     0
Descriptors     0.006     0.016     0.016     0.016     0
==============  ========  ========  ========  ========  =========

Each bank is read once for every egress word, 0.17 a bank and cycle, but
written about twice for every stored word, because a fragment whose offset is
not a multiple of eight bytes writes each word in two parts. The mask pins
follow the byte mask of the pushed word whether or not a write is made, and
draw 1.68 mW of the 11.61. The context SRAMs are written back after the
header phase, the data phase and the label result of a fragment, about twice
for every fragment, which costs under 0.1 mW.

7 What was not checked
======================

The duty of D1 is the change rate of each group, which is a lower bound on
the duty of its enable, since a register can load its own value. The pin
figures take every pin as toggling independently of the others. Only the
workload run was measured.
