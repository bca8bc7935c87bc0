.. =============================================================================
.. integration.rst : notes for placing the BRU in the payload processor
.. =============================================================================

########################
BRU integration notes
########################

The BRU is delivered as one hardened block, ``bru``, which the payload
processor places four times, once per group of uplink beams. Each copy sits
in a strip between the burst demodulator bank to its north and the downlink
packet memory and scheduler to its south, with APB, clocks and scan on its
west edge. Ports, registers and behaviour are specified in :doc:`interface`,
and the floorplan in :doc:`spec`, section 6.

Every figure of sections 1 to 12 was measured on the layout of release 2.0,
layout run 16 of commit 0c2a934, after the hold ECO and with the spare cells
(``eco.def`` with SHA-256 ``ff0d8b03a457…``, ``final.gds`` with
``d346d181b13e…``), and the power figures come from sign-off run S10 on that
layout. Section 13 gives the figures of release 3.0 where they differ. Each table names
the make target that prints it in the form given here, and section 10 lists
the commands in order.


1 Abstract
==========

The abstract (``bru.lef``) is a LEF view of the routed block after the hold
ECO. Its outline is the die of the block's DEF, and the core lies 7.68 um
inside it at the west and east edges and 7.56 um at the north and south
edges. Both are listed below, with coordinates from the lower left corner of
the die.

=====  ========================  ==================================
Area   Size                      Lower left, upper right
=====  ========================  ==================================
Die    4251.84 um x 1077.30 um   (0, 0), (4251.84, 1077.30)
Core   4236.48 um x 1062.18 um   (7.68, 7.56), (4244.16, 1069.74)
=====  ========================  ==================================

The ingress stream enters on the north edge, the egress stream and the
descriptor port leave on the south edge, and APB, clocks, resets and the
test ports enter on the west edge. The north and south pins lie over the I/O
channel between the context and label SRAMs and the bank SRAMs, which runs
from x = 1517.7 um to 1867.7 um. The 354 signal pins are listed by edge and
layer below (``make check-abstract``).

=====  =====  =========  ==========================
Edge   Pins   Layer      Pin centres (um)
=====  =====  =========  ==========================
North     81  Metal4     x = 1558.6 to 1726.6
South    170  Metal4     x = 1567.2 to 1827.4
West     103  Metal3     y = 267.5 to 836.2
=====  =====  =========  ==========================

Signals use Metal1 to Metal5 inside the block, and the grid uses Metal1,
Metal5 and TopMetal1. The abstract obstructs each layer from Metal1 to
TopMetal1 with one rectangle over the whole outline, and the pin shapes lie
inside these rectangles. The chip therefore crosses the block on TopMetal2 only, which
the block leaves free. Every input pin carries its gate area and the
cumulative antenna ratios reached inside the block, and every output pin its
diffusion area, so antennas across the edge can be checked at the chip.


2 Supplies and power
====================

2.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS, which also feed the
SRAMs' array supply. The supply pins are the block's TopMetal1 straps, which
run north and south across the core. They are listed below
(``make check-abstract``).

======  ======  =========  ==========  ==========  ======================  ====================
Net     Straps  Layer      Width (um)  Pitch (um)  Centres x (um)          Extent y (um)
======  ======  =========  ==========  ==========  ======================  ====================
VDD         56  TopMetal1  3.28        75.60       27.84 to 4185.84        7.34 to 1070.37
VSS         56  TopMetal1  3.28        75.60       21.28 to 4179.28        6.93 to 1069.96
======  ======  =========  ==========  ==========  ======================  ====================

The chip's TopMetal2 grid runs east and west over the block and joins the
straps with TopVia2 wherever a chip strap crosses a block strap of its own
net. Every one of the 112 straps must be joined, because the block's drop
below was computed with each strap held at the supply.

2.2 Power at the workload
-------------------------

Power was measured by sign-off's power group (run S10) on the final netlist,
with the activity of the testbench's sustained workload (``+test=workload``,
112.1 us), in the functional mode at the typical corner and with extracted
parasitics. Glitch power is left out, because the activity comes from a run
without cell delays. The figures are listed below by component and by group
(``make power-table``).

===================  ===========
Component            Power (mW)
===================  ===========
Internal                   25.32
Switching                   6.73
Leakage                     0.02
Total                      32.06
===================  ===========

===================  ===========
Group                Power (mW)
===================  ===========
Clock network               5.38
Registers                  10.84
Logic                       4.22
SRAM macros                11.61
===================  ===========

At 1.20 V this is a mean current of 26.7 mA on each rail.

2.3 IR drop
-----------

The specification limits the static IR drop to 3% on each rail, counted from
the chip's supply to the cells. The drops of the chip's grid and of the block
add, so the limit is shared. The block's own drop at the workload, fed at
all of its TopMetal1 straps, and the share of the limit left to the chip
above the straps are listed below (``make power-table``).

=====  =========  =========  ========================
Rail   Drop (mV)  Drop (%)   Left to the chip (%)
=====  =========  =========  ========================
VDD        0.511     0.043      2.957
VSS        0.428     0.036      2.964
=====  =========  =========  ========================

The chip's share includes the drop along the block's TopMetal1 straps
between the chip's TopVia2 rows, which the block's figure does not contain.
DC current in the block's grid is held within half of the technology LEF
limits (grade result 1 in the grade report).


3 Clocks
========

``core_clk`` (115 MHz) and ``pclk`` (40 MHz) are asynchronous to each other,
and the block contains every synchronizer between them. Both enter at the
west edge, and no clock is divided or generated inside the block.

The insertion delay from each clock pin to the clock pins of the block's
registers and SRAMs is listed below by corner (``make check-views``). The
derated figures carry the space grade's derates and are the ones contained
in the model's arcs. The nominal figures carry none and are the model's
minimum and maximum clock tree paths, which a clock tree builder at the top
balances against. The spread is the difference between the latest and the
earliest clock pin.

================  ========  ====================  ======  ====================  ======
Corner            Clock     Derated (ns)          Spread  Nominal (ns)          Spread
================  ========  ====================  ======  ====================  ======
slow_1p08V_125C   core_clk  1.417 to 2.433        1.016   1.491 to 2.217        0.726
slow_1p08V_125C   pclk      0.415 to 0.505        0.090   0.437 to 0.460        0.023
typ_1p20V_25C     core_clk  0.890 to 1.501        0.612   0.936 to 1.370        0.434
typ_1p20V_25C     pclk      0.275 to 0.335        0.060   0.289 to 0.305        0.016
fast_1p32V_m40C   core_clk  0.583 to 0.935        0.352   0.614 to 0.891        0.277
fast_1p32V_m40C   pclk      0.191 to 0.223        0.032   0.201 to 0.212        0.011
================  ========  ====================  ======  ====================  ======

The earliest core_clk pins are SRAM clock pins, which the clock tree serves
one or two buffers early so that their read data reach the capture
registers in time. The slow and fast rows are estimates, because the parasitics of
those corners scale capacitance only (section 6.2), and the fast rows take
the SRAMs' clock pin loads from their -55 C view. The clock pin slew was
0.1 ns.


4 Resets
========

``core_rst_n`` is synchronised to core_clk on assertion as well as on
release, so core_clk must run while it is low, and it must be held low for
at least three core_clk cycles. ``preset_n`` acts at once on assertion and is
released synchronously to pclk. Each reset may be applied alone, and the
other domain runs on. At power-up the sequence is as follows:

1. Both clocks run, with ``scan_en`` and ``test_mode`` at 0.
2. ``core_rst_n`` and ``preset_n`` are held low together, ``core_rst_n`` for
   at least three core_clk cycles, then released.
3. The core leaves reset three core_clk cycles after its pin rises and
   writes its 512 contexts in 512 cycles. STATUS.INIT_DONE is then set, and
   until then an APB access to the core ends with ``apb_pslverr``.
4. Software writes every row of the label table, valid or not, and sets
   AGE_PERIOD, before terminals send labelled traffic.

Three consequences of a core reset concern the neighbours:

* The downlink packet memory must be reset with the core domain of every BRU
  that feeds it, because a packet leaving on the egress stream is cut without
  ``m_axis_tlast``.
* The first stream packet on the ingress stream after a core reset is
  discarded, because the block cannot tell whether the source was in the
  middle of a packet.
* The label table keeps its contents through both resets. After power-up its
  contents are random, so the table must be written before use, because the
  block has no enable that would hold traffic back.

After a core reset, release 2.0 ages contexts without software, as revision
1.1 did. The first tick comes 2\ :sup:`23` cycles (72.9 ms at 115 MHz) after
the core leaves reset, and a context left by its terminal is expired between
72.9 ms and 145.9 ms after its last fragment. A return link whose gaps
between the fragments of one packet can exceed 10 ms needs a longer period,
written in step 4 above (BRU interface specification, section 7.1). In
revision 1.0 aging is off after a core reset (AGE_PERIOD = 0) until software
sets the tick period again.


5 Constraints at the top
========================

5.1 Port budgets
----------------

The block is closed against the external delays listed below, in the
functional mode at the slow corner with the space-grade derates. Each delay
counts from the clock edge at a register near the mean insertion delay of its
clock (section 6.4), not from the block's clock pin, and the chip must
deliver inputs and take outputs within the rest of the period. The mean
arrival at the registers of release 3.2 after the clock pin is listed below
by corner, from the sign-off sessions of run S19 with the grade's derates.
A chip that budgets its neighbours from the clock pin must add it to every
output delay and take it from every input hold margin.

================  ============  ============
Corner            core_clk      pclk
================  ============  ============
slow_1p08V_125C   2.609 ns      0.481 ns
typ_1p20V_25C     1.629 ns      0.306 ns
fast_1p32V_m40C   1.061 ns      0.206 ns
================  ============  ============

=================  ==========  =========  ==========  ======================
Interface          Clock       Input      Output      Neighbour
=================  ==========  =========  ==========  ======================
Ingress stream     core_clk    3.5 ns     3.5 ns      burst demodulator bank
Egress stream      core_clk    3.9 ns     3.9 ns      downlink packet memory
Descriptor port    core_clk    4.3 ns     4.3 ns      downlink scheduler
APB                pclk        11.0 ns    11.0 ns     processor bus
Scan, shift mode   both        10.0 ns    10.0 ns     chip test controller
=================  ==========  =========  ==========  ======================

The budgets assume that every input is driven by an ``sg13g2_buf_4`` and that
every output drives 20 fF. Every output comes from a flip-flop. Every input
goes straight to a flip-flop or to the enable of the clock gate in front of
it, except ``m_axis_tready`` and ``dsc_rsp_ready``, which drive only load
enables and clock gates (BRU interface specification, section 1.1).

5.2 Timing the block by its model
---------------------------------

When the top times the block by its timing model, it must carry the
following:

* The clocks of section 3 with the block's uncertainty, 0.26 ns for setup
  and 0.05 ns for hold, on every path through the block's pins. The model's
  arcs carry no uncertainty.
* The grade setup script of the views, applied to the whole chip, the
  block's instance included. Its derates fall on cell and net delays and
  never on timing checks, so they derate the model's clock-to-output arcs,
  which are written without derate, and leave its setup and hold arcs,
  which carry the block's own, as they are.
* core_clk and pclk as asynchronous clocks, each crossing between them
  bounded as inside the block (``set_max_delay 8.0 -ignore_clock_latency``
  and ``set_false_path -hold``), never cut by clock groups.
* The resets bounded in the same way from their source to ``core_rst_n``
  and ``preset_n``, with hold cut. The model turns these pins into ordinary
  setup arcs against the clock pin (at the slow corner, -1.251 ns for
  ``core_rst_n`` and +0.047 ns for ``preset_n``), which the bound replaces.
* In the functional mode, ``scan_en`` and ``test_mode`` held at 0 by case
  analysis and a false path to the chip's destinations of ``scan_out``. The
  model keeps clock-to-output arcs on ``scan_out``, because the block's own
  false path to those pins does not reach the model.

The model covers the functional mode only. Scan shift at the chip must be
timed flat, with the block's netlist and parasitics, or held to the shift
budgets of section 5.1.


6 Hand-off views
================

The hand-off views are built from the repository by ``make views`` from the
routed layout after the hold ECO, which they leave unchanged, and are written
to ``build/bru/views/``. ``make views`` also runs sign-off's power and IR
groups into ``build/signoff/power/``, for the grid currents that the grade
report reads. The README gives the sign-off state of the layout. The views
are listed below.

==================  ===========================  ==========================================
View                File                         Content
==================  ===========================  ==========================================
GDS                 ``bru.gds``                  routed block, merged with the kit's cell
                                                 and SRAM layouts, the file that sign-off
                                                 judged
LEF                 ``bru.lef``                  abstract (section 1)
Netlist             ``bru.v``                    routed netlist with the scan chains
SPEF                ``bru_<corner>.spef``        extracted parasitics of each corner
Liberty             ``bru_<corner>.lib``         timing model of each corner at the space
                                                 grade
SDC                 ``bru_func.sdc``,            constraints of the functional and scan
                    ``bru_shift.sdc``            shift modes
Grade setup script  ``grade/bru_grade.tcl``      derates and limits of the space grade,
                                                 derived from the installed kit, with the
                                                 clock trunk rule and halved DC limits
                                                 beside it
Grade report        ``grade_results.txt``        DC current on the grid against the halved
                                                 limits, and the layer and width of every
                                                 clock trunk
==================  ===========================  ==========================================

The corners are those of sign-off. They are listed below with the
extraction corner of their SPEF and the grade's derates.

===================  =======  ===========================  ============
Corner               RC       Late derate (cells, nets)    Early derate
===================  =======  ===========================  ============
slow_1p08V_125C      max      1.10, 1.05                   0.95
typ_1p20V_25C        nominal  1.10, 1.05                   0.95
fast_1p32V_m40C      min      1.05, 1.05                   0.95
===================  =======  ===========================  ============

The kit has no fast view of its SRAMs at -40 C, so the fast corner pairs the
fast_1p32V_m40C cells with the SRAMs' fast_1p32V_m55C view. Every fast-corner
figure on a path through an SRAM, in the model as in the block, is therefore
an estimate.

6.1 Netlist
-----------

``bru.v`` is written without supply connections and serves simulation and
timing. It contains 64,904 instances, among them the 12,796 scan flip-flops
of the eight chains, the 366 clock gates, the eight SRAM macros, the six
delay cells of the hold ECO and the 696 cells of the spare groups (section
8.1), and no antenna diode. The 162,105 filler cells have no pins and are
left out. A netlist for LVS at the chip must add the VDD and VSS ports.

6.2 Parasitics
--------------

The extraction rules of the flow are nominal only. Each corner's file is
extracted with them, and the unit line of the file (``*C_UNIT``) carries the
corner's factor on every capacitance: 1.12 at rc max, 1.00 at nominal and
0.88 at rc min. This is the spread of the kit's max and min rule sets, and
sign-off applies the same factors. Resistance is the same at every corner,
so every figure of the slow and fast corners that rests on these files is an
estimate.

Each file holds 64,913 nets. The 32 read outputs of port A of
``u_dsc_ram`` have a driver and no load, and so no wire (section 8.2).

6.3 Timing models
-----------------

Each corner's model is written in a layout session of its own, with only
that corner's libraries and parasitics loaded, from the functional
constraints with the corner's derates but without the ``sg13g2_buf_4`` that
the constraints put on every input, because the top times its own drivers.

The setup and hold arcs contain the block's clock trees, derates and
parasitics. The clock-to-output arcs contain the clock trees and parasitics
but no derate, and so do the minimum and maximum clock tree paths of each
clock pin. The top's grade derates complete them (section 5.2). The clock
uncertainty is not in the arcs and counts only in the minimum period of each
clock (7.828 ns for core_clk at the slow corner, which is the period less
the worst internal slack).

``scan_en`` and ``test_mode`` are held at 0, so they and ``scan_in`` have no
arcs. ``scan_out`` keeps its clock-to-output arcs, because exceptions given
with ``-to`` or ``-through`` are left out of the model. The resets have a
setup arc and no hold arc. Each clock-to-output arc is written twice, with
the early delays in the group that has an ``sdf_cond``, so a timer takes the
early group for hold and the late group for setup.

6.4 Constraints
---------------

``bru_func.sdc`` and ``bru_shift.sdc`` are written by the timer after it has
read the committed constraints of each mode on the slow corner's parasitics.
They are not copies, because the committed files source the sign-off
command's port budget procedures and two files beside them, and choose the
register that the port budgets count from while they are read. The written
files stand alone. They hold the clocks and their uncertainty, the case
analysis of the mode, the port delays, drivers and loads of section 5.1, the
slow corner's derates and limits, and the exceptions. The reasons for the
exceptions are given in the committed files only.

The port delays count from the clock pin of one register near the mean
insertion delay of each tree. These are
``u_egress.u_queue.g_entry[75].value[10]$_DFF_P_`` for core_clk and
``u_rst_apb.stage[0]$_DFF_PN0_`` for pclk.

6.5 Read-back of the views
--------------------------

``make check-views`` reads every view back in a session of its own, after
``make views``, and fails on a missing view, a line that it cannot read, a
pin or arc that one side lacks, or a difference beyond tolerance. It checks
the following:

* Every view is present, and ``bru.gds`` is the GDS that sign-off reads.
* The abstract matches the routed DEF in outline, in every pin's name,
  direction, layer, shapes and edge, in the supply pins, and in the
  obstructions, which cover every layer that the layout wires and leave
  TopMetal2 free. Shapes must agree to the DEF's database unit.
* Each corner's timing model, read alone in a top of its own with the grade
  setup script as in section 5.2, gives the same port setup and hold,
  clock-to-output and clock tree paths as the block timed on the final
  netlist and that corner's SPEF, with the model's constraints, zero port
  delays and no uncertainty. Each edge of each port is compared.
* Each mode's written constraints, read alone on the final netlist and the
  slow corner's SPEF, give the same worst setup and hold slack as the
  committed constraints.

The largest difference of each quantity is listed below by corner, as the
model's figure less the block's. The derated late clock-to-output is longer
in the model by a share of each output path's wire delay, because the top's
cell derate of 1.10 also falls on the wires inside the block, which the
block derates by 1.05 only. It is held only from below, and the same arcs
are compared again with the derates removed on both sides, where they must
agree.

======================  =====  ================  ================  ================  ================
Quantity                 Arcs  Tolerance (ns)    slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
======================  =====  ================  ================  ================  ================
Input setup               273  -0.005 to +0.005  -0.0002           -0.0002           -0.0002
Input hold                270  -0.005 to +0.005  +0.0001           -0.0001           +0.0001
Clock to output, late     394  -0.005 or more    +0.0088           +0.0072           +0.0006
Late, without derates     394  -0.005 to +0.005  +0.0014           +0.0006           +0.0006
Clock to output, early    394  -0.005 to +0.005  -0.0029           -0.0016           -0.0010
Clock tree, minimum         2  -0.005 to +0.005  +0.0000           -0.0001           +0.0001
Clock tree, maximum         2  -0.005 to +0.005  +0.0000           +0.0000           +0.0000
======================  =====  ================  ================  ================  ================

The largest difference is +8.8 ps, on the derated late clock-to-output of
``m_axis_tdata[56]`` at the slow corner, which is pessimism on the top's
side. Without derates the largest is +1.4 ps. The 144 model arcs on
``scan_out`` have no functional path in the block and are not compared.
Without the grade setup script the model's late clock-to-output falls short
of the block's by the derate (on the layout of run 4, ``m_axis_tvalid`` at
the slow corner read 3.405 ns against the block's 3.739 ns). The comparison is
made at one input slew (0.1 ns) and one load (20 fF), so a fault in a table
entry away from that point is not seen.

The worst slack of each mode's constraints is listed below, committed and as
written, on the final netlist and the slow corner's SPEF.

=====  ==================  ==================  ==================  ==================
Mode   Setup, committed    Setup, written      Hold, committed     Hold, written
=====  ==================  ==================  ==================  ==================
func            +0.867 ns           +0.867 ns           +0.294 ns           +0.294 ns
shift           +1.179 ns           +1.179 ns           +0.219 ns           +0.219 ns
=====  ==================  ==================  ==================  ==================

These slacks differ from sign-off's (+1.188 ns and +1.223 ns for setup),
which come from parasitics that sign-off extracts itself. Sign-off's figures
are the ones that judge the block.


7 Test
======

Every flip-flop is a scan flip-flop, in eight chains stitched by placement
in lanes that run east and west in turn, so that each chain starts and ends
at the west edge. Chain 7 holds the pclk domain and chains 0 to 6 the core
domain, so no chain crosses a domain. Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` without inversion. The chains are listed below with their
ends (``make scan-chains``).

=====  ==========  ======================================================  ======================================================
Chain  Registers   First register (next to scan_in)                        Last register (drives scan_out)
=====  ==========  ======================================================  ======================================================
0           1809   u_datapath.u_ctx_pipe.g_slot[5].image[112]$_DFFE_PP_    u_rings.u_response.out_data[14]$_DFF_PP0_
1           1809   u_datapath.u_ctx_pipe.g_slot[4].image[99]$_DFFE_PP_     u_datapath.u_ctx_pipe.g_slot[0].image[111]$_DFFE_PP_
2           1809   u_datapath.u_ctx_pipe.g_slot[5].image[108]$_DFFE_PP_    u_datapath.u_ctx_pipe.g_slot[4].image[98]$_DFFE_PP_
3           1809   u_regs.g_counter[8].value[29]$_DFFE_PP0P_               u_datapath.u_ctx_pipe.g_slot[5].image[65]$_DFFE_PP_
4           1809   u_regs.g_counter[9].value[30]$_DFFE_PP0P_               u_regs.g_counter[7].value[30]$_DFFE_PP0P_
5           1809   u_regs.u_request_sync.meta$_DFF_PP0_                    u_regs.g_counter[9].value[31]$_DFFE_PP0P_
6           1809   u_datapath.u_parser.first_word[15]$_DFF_P_              u_datapath.u_ctx_pipe.read_image[16]$_DFF_P_
7            133   u_apb.data_q[24]$_DFF_P_                                u_apb.fresh$_DFFE_PP1P_
=====  ==========  ======================================================  ======================================================

The full order of each chain is that of the final netlist, in which each
register's scan input is driven by the one before it. Scan shift follows
this protocol:

1. ``core_rst_n`` and ``preset_n`` are held high (inactive) throughout test.
2. ``test_mode`` is set to 1. It bypasses both reset synchronizers, so the
   reset pins then reach the flip-flops directly.
3. ``scan_en`` is set to 1, which selects the scan input of every flip-flop
   and opens every clock gate (``sg13g2_slgcp_1``, scan enable pin).
4. Both clocks shift at 20 MHz or less. One load of the longest chain takes
   1,809 cycles, 90.45 us at 20 MHz.
5. To leave test, ``scan_en`` and then ``test_mode`` return to 0, and both
   domains are reset as in section 4 before functional use.

All eight chains shift a pattern through in simulation on the final
netlist. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 has no
constraints of its own and was not timed.


8 Spare cells and unused outputs
================================

8.1 Spare cells
---------------

The block carries spare cells for metal-only changes after hand-off. They
are placed in groups with the other cells, before the first legalization,
and each group holds the cells listed below.

==============  ==================  ==========================================
Cell            Instance            Inputs
==============  ==================  ==========================================
Inverter        ``spare_N_inv``     ``A`` tied low
NAND2           ``spare_N_nand2``   ``A``, ``B`` tied low
NOR2            ``spare_N_nor2``    ``A``, ``B`` tied low
MUX2            ``spare_N_mux2``    ``A0``, ``A1``, ``S`` tied low
Flip-flop       ``spare_N_dff``     ``D``, ``CLK``, ``RESET_B`` tied low
Tie cell        ``spare_N_tie``     drives the net ``spare_N_low``
==============  ==================  ==========================================

The masters are ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_mux2_1``, ``sg13g2_dfrbp_1`` and ``sg13g2_tielo``, and ``N`` runs
from 0 to 115. The 116 groups hold 580 spare cells, 1% of the 58,181 cells
before repair, and 116 tie cells. Every output is left open. The flip-flops
are plain and belong to no scan chain, and with their clock pins tied they
belong to no clock tree either. The gates and tie cells are under
dont_touch in the layout database.

The groups stand on a square lattice of 154 um laid over the logic band
between the SRAM rows and over the I/O channel, both found from the placed
macros and their 40 um halos. Each group is placed in one row, and
legalization spreads its cells' origins over at most 31.7 um by 18.9 um.
The groups by region are listed below, with the region bounds at the halo
edges.

=======================================  ======
Region                                   Groups
=======================================  ======
Band, context section (x < 1557.7 um)    40
I/O channel, north of the band           4
I/O channel, within the band             8
I/O channel, south of the band           4
Band, bank section                       40
Band, east of the banks (x > 3516.6 um)  20
=======================================  ======

A change that uses a spare cell cuts its inputs from the tie net on the
metal layers and connects them anew. The reset pin of a spare flip-flop is
tied low, which holds the cell in reset, and must be connected as well.

8.2 Unused outputs
------------------

The outputs below are left unloaded by design. All other driven nets of the
block have a load.

=====================================  ======  =============================================
Output                                 Count   Reason
=====================================  ======  =============================================
``u_dsc_ram.u_macro/A_DOUT[31:0]``     32      port A of the descriptor ring SRAM only writes
Outputs of the spare cells             696     spare cells (section 8.1), no net
=====================================  ======  =============================================


9 Fill and density
==================

The GDS holds filler cells in every free site but no metal fill, so the
kit's density rules were not run at sign-off. The block's metal density,
measured on the final GDS against the kit's rules, is listed below
(``make density``). The global rules hold for the whole chip, and the window
rules for every window of 800 um by 800 um, stepped by 400 um.

=========  ========  ===========  ============  ===========  ================  ======
Layer      Global    Rule bounds  Window min    Window max   Window bounds     State
=========  ========  ===========  ============  ===========  ================  ======
Metal1        26.0%  35% to 60%          23.1%        28.4%  25% to 75%        missed
Metal2        14.8%  35% to 60%           6.8%        16.8%  25% to 75%        missed
Metal3        17.4%  35% to 60%           7.5%        21.2%  25% to 75%        missed
Metal4        15.4%  35% to 60%           5.6%        16.8%  25% to 75%        missed
Metal5        25.3%  35% to 60%          13.7%        27.6%  25% to 75%        missed
TopMetal1      8.5%  25% to 70%              -            -  -                 missed
TopMetal2      0.0%  25% to 70%              -            -  -                 missed
=========  ========  ===========  ============  ===========  ================  ======

Every window over the block misses the kit's minimum on Metal2 to Metal4,
and some windows miss it on Metal1 and Metal5, so the chip must add fill
inside the block's outline. The abstract obstructs
Metal1 to TopMetal1 over the whole outline, so a fill step that works from
the chip's DEF and the abstract leaves the outline empty on those layers.
The fill over the block must therefore be generated on the merged chip GDS,
with the block's own shapes in view, keeping the kit's fill spacing to them,
and the density rules run on that GDS. TopMetal2 over the block belongs to
the chip and is filled with the rest of the chip. Fill inside the block
changes its parasitics slightly, and the block was timed without it.


10 Figures and what was not checked
===================================

The figures of these notes are printed, in the form given, by the commands
below, run in this order on a clean checkout. ``make views`` needs the
layout of ``make gds`` and runs sign-off's power and IR groups.

==================================  ===========================================
Command                             Tables
==================================  ===========================================
``make gds``                        (layout and GDS)
``make views``                      (views, power and IR run, grade report)
``make check-abstract``             sections 1 and 2.1
``make power-table``                sections 2.2 and 2.3
``make check-views``                sections 3 and 6.5
``make scan-chains``                section 7
``make density``                    section 9
``make compare-pins``               section 12.1
==================================  ===========================================

For release 2.0 the tables of sections 2.2 and 2.3 were printed with
``make power-table POWER_RUN=build/signoff/s10``, which reads the report and
IR drop of sign-off run S10, and the grade report of the views read the grid
currents of the same run.

For release 3.0 the same commands print the tables of section 13 from
layout run 24, with ``make power-table POWER_RUN=build/signoff/bru`` after
sign-off run S17, and ``make compare-pins`` gives section 13.1.

The following were not checked for the hand-off:

* The timing models are compared with the block at one input slew and one
  load only. The antenna data of the abstract are not compared with the
  layout.
* The block was not timed flat inside the chip, and no chip-level timing
  with the model was run.
* The IR drop assumes that every TopMetal1 strap is held at the supply. The
  chip's TopVia2 rows and the drop along the straps between them are the
  chip's to check.
* Capture in test mode was not timed (section 7).
* Metal density was measured but the kit's density rules were not run, and
  the block was not timed with fill.


11 Revision 1.1
===============

Revision 1.1 is commit badd833. It was a metal-only ECO of release 1.0,
which connected ten of its spare cells by a change of Metal1 to Metal5 and
Via1 to Via4 alone, so its cells, pins, outline and abstract were those of
1.0. At the registers, ID read 0x42520101, AGE_PERIOD reset to 0x00800000
instead of 0, and every write of AGE_PERIOD restarted the tick count (BRU
interface specification, section 6.4). Its views are built in a checkout of
that commit with ``make views REVISION=1.1``, which writes them into
``build/eco1/views/``.

Release 2.0 holds the change of 1.1 in its RTL. AGE_PERIOD takes its reset
value in ordinary scan flip-flops, so the written flag of 1.1, a spare
flip-flop outside the scan chains, is gone, and with it the precaution that
it needed in scan capture.


12 Release 2.0
==============

Release 2.0 is a respin of revision 1.1 with new base layers. Its function
at the ports and registers is that of 1.1, and ID reads 0x42520200 (MAJOR 2,
MINOR 0). It adds 93 clock gates to the 273 of 1.1, 366 in all, in front of
5,246 registers that take a new value in few cycles, which cuts the power at
the workload by 43%. The figures of sections 1 to 10 are those of 2.0, and
this section compares them with the earlier releases.

12.1 Pins, outline and supplies
-------------------------------

The outline, macro placement, power grid and pin places are those of
release 1.0. ``make compare-pins`` holds the abstract to the abstract of
release 1.0, built from commit 4925761, and gave the line below.

.. code-block:: text

   PINS PASS outline 4251.84 x 1077.3 um and 356 pins (466 shapes) equal to build/reference/bru_1.0.lef

The 356 pins are the 354 signal pins of section 1 and the two supply pins,
whose 112 TopMetal1 straps (section 2.1) are unchanged. The obstructions
cover Metal1 to TopMetal1 over the whole outline, as in 1.0. The chip's
floorplan, its TopMetal2 grid and the routes to the block's pins therefore
need no change. The abstract differs from that of 1.0 only in the antenna
data of its pins, which follow the new routing inside the block, so the
antenna check at the chip must read the abstract of 2.0.

12.2 Power and IR drop
----------------------

The power and IR drop at the workload are listed below against revision
1.1, both from sign-off at the typical corner.

================================  ==========  ==========
Figure                              1.1 (R2)   2.0 (S10)
================================  ==========  ==========
Clock network (mW)                     11.01        5.38
Registers (mW)                         29.74       10.84
Logic (mW)                              4.26        4.22
SRAM macros (mW)                       11.62       11.61
Total (mW)                             56.62       32.06
Mean current on each rail (mA)          47.2        26.7
IR drop, VDD (%)                       0.061       0.043
================================  ==========  ==========

The saving lies in the registers and the clock network. The logic and the
SRAMs draw what they drew in 1.1. The share of the IR-drop limit left to the
chip above the straps grows from 2.939% to 2.957% on VDD.

12.3 Clock insertion delay
--------------------------

Each clock gate adds a cell to the clock path of its registers, and the
clock tree was built anew on the new placement. The insertion delay of 2.0
is listed below by corner against that of release 1.0 (run 8f), derated and
nominal as in section 3.

================  ========  ===================  ===================  ===================  ===================
Corner            Clock     Derated, 1.0 (ns)    Derated, 2.0 (ns)    Nominal, 1.0 (ns)    Nominal, 2.0 (ns)
================  ========  ===================  ===================  ===================  ===================
slow_1p08V_125C   core_clk  1.261 to 2.218       1.417 to 2.433       1.327 to 2.023       1.491 to 2.217
slow_1p08V_125C   pclk      0.396 to 0.478       0.415 to 0.505       0.417 to 0.435       0.437 to 0.460
typ_1p20V_25C     core_clk  0.809 to 1.381       0.890 to 1.501       0.852 to 1.261       0.936 to 1.370
typ_1p20V_25C     pclk      0.264 to 0.319       0.275 to 0.335       0.278 to 0.291       0.289 to 0.305
fast_1p32V_m40C   core_clk  0.537 to 0.866       0.583 to 0.935       0.566 to 0.825       0.614 to 0.891
fast_1p32V_m40C   pclk      0.186 to 0.215       0.191 to 0.223       0.195 to 0.205       0.201 to 0.212
================  ========  ===================  ===================  ===================  ===================

At the slow corner the nominal core_clk tree is 0.16 ns longer at its
earliest pin and 0.19 ns longer at its latest, and its spread grows from
0.695 ns to 0.726 ns. pclk has no new gate and moves by at most 0.03 ns with
the new placement. The SRAM clock pins are still the earliest. A clock tree
builder at the top that balances against the model's clock tree paths takes
the new figures from the models of 2.0. A chip tree that was balanced by
hand against the figures of 1.0 must deliver core_clk to the block about
0.2 ns earlier at the slow corner, relative to the neighbours' registers,
because the port budgets count from a register near the mean insertion
(section 6.4), whose arrival moved by about as much (1.963 ns in run R2 of
1.1, 2.148 ns in run S10).

12.4 Timing models and parasitics
---------------------------------

The netlist of 2.0 differs from that of 1.0 in its cells and in most of its
instance and net names, so its SPEF and timing models fit only that netlist,
and the views of 1.0 or 1.1 must not be mixed with those of 2.0. For the
chip the views change as follows:

* The models have the pins and arcs of 1.0: 273 input setup arcs, 270 input
  hold arcs and 394 clock-to-output arcs, of which 144 are on ``scan_out``.
* Their clock tree paths carry the insertion of section 12.3, and every arc
  moves with it. The clock-to-output arcs grow and the input setup arcs fall
  by about the added insertion at the register concerned, together with the
  change of its own path.
* The minimum period of core_clk at the slow corner is 7.828 ns (7.670 ns in
  1.0). The reset arcs at the slow corner are -1.251 ns for ``core_rst_n``
  and +0.047 ns for ``preset_n`` (-1.105 ns and +0.113 ns in 1.0).
* The port budgets of section 5.1 and the port constraints of the written
  SDC are unchanged. Sign-off meets them in both modes at every corner, with
  a least output setup slack of +2.898 ns at the slow corner
  (``dsc_nonempty[0]``), and the core_clk port registers lie within
  0.095 ns of the mean insertion (at most 0.5 ns).
* Each SPEF holds 64,913 nets (69,800 in 1.0), with the corner factors of
  section 6.2.

12.5 Scan chains
----------------

The chains keep their ports, domains and lanes. Their order follows the new
netlist and placement, so test patterns must be generated from the netlist
of 2.0. The lengths of 2.0 are listed below against those of release 1.0.

==========  ==========  ==========
Chain            1.0         2.0
==========  ==========  ==========
0                1,807       1,809
1 to 6           1,808       1,809
7                  133         133
All             12,788      12,796
==========  ==========  ==========

12.6 Spare cells
----------------

The spare cells were placed anew by the plan of section 8.1: about 1% of the
cells before repair, in groups of one cell of each kind with their own tie
cell, on a lattice over the logic band and the I/O channel. Release 2.0 has
fewer cells, so it has fewer groups on a wider lattice. The figures are
listed below against release 1.0.

=======================  ==========  ==========
Figure                   1.0         2.0
=======================  ==========  ==========
Groups                   132         116
Spare cells              660         580
Tie cells                132         116
Lattice pitch            140 um      154 um
=======================  ==========  ==========

Revision 1.1 used ten of the spare cells of 1.0. Every spare cell of 2.0 is
free. The names ``spare_N_*`` denote other cells at other places than in
1.0, so no ECO written for 1.0 or 1.1 applies to 2.0.

12.7 Views of release 2.0
-------------------------

The views of 2.0 are written by ``make views`` from layout run 16 into
``build/bru/views/``, as section 6 describes. ``make check-views`` read them
back and gave the lines below.

.. code-block:: text

   VIEWS PASS 13 views present
   ABSTRACT PASS outline, 356 pins and 6 obstructed layers match build/bru/eco.def
   Largest difference +0.0088 ns: clock to output, late of m_axis_tdata[56] at slow_1p08V_125C
   MODELS PASS 3 corners and 2 modes within tolerance

The grade report of the views passed both grade results with the grid
currents of sign-off run S10 (``GRADE PASS 2 of 2 grade results within
limits``). Its worst DC current on a grid wire or via is 24.4% of the halved
limit.


13 Release 3.0
==============

Release 3.0 is a respin of release 2.0 with new base layers and less cell
area. Its function at the ports and registers is that of 2.0, and ID reads
0x42520300 (MAJOR 3, MINOR 0). The context pipeline holds six slots instead
of seven, which no input can tell apart (:doc:`interface`, section 6.4).
The tie cells are shared, the scan enable reaches its pins through a tree
that the flow builds, and the chains are stitched again by clock leaf after
the clock tree (:doc:`spec`, section 13). Synthesis runs at its highest
effort, placement and repair give spare setup slack back as area, the band
under each TopMetal1 strap is filled to at most 40%, and long nets into the
SRAM inputs carry a diode. The completion queue entries hold the offset of
the last byte in the tail cell instead of the length (:doc:`spec`, section
13.8). Sections 1 to 12 give the figures of 2.0. This section gives those
of 3.0 where they differ (release commit cd34698, signed off by release
run R8), measured on layout run 24 of commit e9c62e1
(``eco.def`` with SHA-256 ``cfdef404f8bb…``, ``final.gds`` with
``b4177362e481…``), with the power and IR drop of sign-off run S17 on that
layout.

13.1 Pins, outline and supplies
-------------------------------

The outline, macro placement, power grid and pin places are those of
release 1.0, as in 2.0. ``make compare-pins`` holds the abstract to that of
release 1.0, built from commit 4925761, and gave the line below.

.. code-block:: text

   PINS PASS outline 4251.84 x 1077.3 um and 356 pins (466 shapes) equal to build/reference/bru_1.0.lef

The abstract differs from those of 1.0 and 2.0 only in the antenna data of
its pins, so the chip's antenna check must read the abstract of 3.0. The
chip's floorplan, its TopMetal2 grid and the routes to the block's pins need
no change.

13.2 Power and IR drop
----------------------

The power and IR drop at the workload are listed below against release
2.0, both from sign-off at the typical corner (``make power-table
POWER_RUN=build/signoff/bru`` after S17).

================================  ==========  ==========
Figure                             2.0 (S10)   3.0 (S17)
================================  ==========  ==========
Clock network (mW)                      5.38        5.68
Registers (mW)                         10.84       10.94
Logic (mW)                              4.22        4.10
SRAM macros (mW)                       11.61       11.61
Total (mW)                             32.06       32.33
Mean current on each rail (mA)          26.7        26.9
IR drop, VDD (%)                       0.043       0.054
IR drop, VSS (%)                         n/r       0.045
================================  ==========  ==========

The power stays within 2.0's goal of 33.67 mW. The share of the IR-drop
limit left to the chip above the straps is 2.946% on VDD and 2.955% on
VSS.

13.3 Clock insertion delay
--------------------------

The clock tree was built anew, with its leaves aimed at a slew of 0.22 ns
at the slow corner (:doc:`spec`, section 13.6), the bank SRAMs' clock pins
one level further up their branch, and smaller cells where setup slack was
spare. The insertion delay of 3.0 is
listed below by corner against that of 2.0, derated and nominal as in
section 3 (``make check-views``).

================  ========  ===================  ===================  ===================  ===================
Corner            Clock     Derated, 2.0 (ns)    Derated, 3.0 (ns)    Nominal, 2.0 (ns)    Nominal, 3.0 (ns)
================  ========  ===================  ===================  ===================  ===================
slow_1p08V_125C   core_clk  1.417 to 2.433       1.667 to 2.868       1.491 to 2.217       1.755 to 2.614
slow_1p08V_125C   pclk      0.415 to 0.505       0.372 to 0.447       0.437 to 0.460       0.392 to 0.406
typ_1p20V_25C     core_clk  0.890 to 1.501       1.037 to 1.758       0.936 to 1.370       1.092 to 1.605
typ_1p20V_25C     pclk      0.275 to 0.335       0.249 to 0.299       0.289 to 0.305       0.262 to 0.272
fast_1p32V_m40C   core_clk  0.583 to 0.935       0.672 to 1.074       0.614 to 0.891       0.707 to 1.022
fast_1p32V_m40C   pclk      0.191 to 0.223       0.175 to 0.201       0.201 to 0.212       0.185 to 0.192
================  ========  ===================  ===================  ===================  ===================

At the slow corner the nominal core_clk tree ends 0.40 ns later at its
latest pin, and its spread grows from 0.726 ns to 0.859 ns, because the
slower leaves add delay at the registers while the SRAM clock pins stay
early. The mean arrival at the registers, which the port budgets count from
(section 6.4), moves from 2.148 ns (S10) to 2.422 ns (S17), and the port
registers lie within 0.154 ns of it (at most 0.5 ns). A chip tree that
balances against the model's clock tree paths takes the new figures from
the models of 3.0. One balanced by hand against the figures of 2.0 must
deliver core_clk to the block about 0.27 ns earlier at the slow corner,
relative to the neighbours' registers. The clock pin slew at the typical
corner is 136 ps (104 ps in 2.0), within the limit of 150 ps. pclk arrives
about 0.05 ns earlier.

13.4 Timing models and parasitics
---------------------------------

The netlist of 3.0 differs from that of 2.0 in its cells and in most of its
instance and net names, so its SPEF and timing models fit only that netlist,
and the views of earlier releases must not be mixed with those of 3.0. For
the chip the views change as follows:

* The models have the pins of 1.0 and 2.0. Their clock tree paths carry the
  insertion of section 13.3, and every arc moves with it.
* The minimum period of core_clk at the slow corner is 8.149 ns, because
  layout gave spare setup slack back as area; the block meets 8.6956 ns with
  0.547 ns to spare in the model's session and 0.915 ns in sign-off. The
  reset arcs at the slow corner are -1.709 ns for ``core_rst_n`` and
  +0.098 ns for ``preset_n`` (-1.251 ns and +0.047 ns in 2.0).
* The port budgets of section 5.1 and the port constraints of the written
  SDC are unchanged. Sign-off meets them in both modes at every corner.
* Each SPEF holds 59,495 nets (64,913 in 2.0), with the corner factors of
  section 6.2.

13.5 Scan chains and scan enable
--------------------------------

The chains keep their ports, domains and protocol (section 7), but are no
longer stitched by place alone: after the clock tree, the flow stitches each
chain again through the same registers, leaf by leaf of the clock tree, so
that consecutive registers mostly share a clock leaf. Test patterns must be
generated from the netlist of 3.0. The lengths are listed below against
those of 2.0, with the ends of 3.0 (``make scan-chains``).

=====  ==========  ==========  ======================================================  ======================================================
Chain  2.0         3.0         First register of 3.0 (next to scan_in)                 Last register of 3.0 (drives scan_out)
=====  ==========  ==========  ======================================================  ======================================================
0           1,809       1,699  u_datapath.u_ctx_pipe.g_slot[1].image[110]$_DFFE_PP_    u_datapath.u_ctx_pipe.read_image[72]$_DFF_P_
1           1,809       1,699  u_datapath.u_ctx_pipe.g_slot[0].image[99]$_DFFE_PP_     u_datapath.u_ctx_pipe.g_slot[2].image[120]$_DFFE_PP_
2           1,809       1,699  u_datapath.u_ctx_pipe.g_slot[5].image[100]$_DFFE_PP_    u_datapath.u_ctx_pipe.g_slot[3].image[98]$_DFFE_PP_
3           1,809       1,700  u_datapath.u_ctx_pipe.read_image[46]$_DFF_P_            u_regs.g_counter[9].value[20]$_DFFE_PN0P_
4           1,809       1,699  u_datapath.u_ctx_pipe.read_image[59]$_DFF_P_            u_regs.g_counter[9].value[7]$_DFFE_PN0P_
5           1,809       1,699  u_regs.g_counter[0].value[13]$_DFFE_PN0P_               u_regs.read_data[30]$_DFF_P_
6           1,809       1,700  u_datapath.u_ctx_pipe.read_image[0]$_DFF_P_             u_regs.read_data[2]$_DFF_P_
7             133         133  u_apb.data_q[9]$_DFF_P_                                 u_apb.pready$_DFF_PN0_
All        12,796      12,028
=====  ==========  ==========  ======================================================  ======================================================

One load of the longest chain takes 1,700 cycles, 85.0 us at 20 MHz.
``scan_en`` now reaches its 12,394 pins through a tree of four levels that
the flow builds from the loads up (1,791 cells, depth 12 from the port at
most). The final layout stage times it at the functional period with 2.0 ns
of input delay: its latest arrival at the slow corner is 6.129 ns, with a
worst slew of 0.424 ns at an enable pin. In the protocol of section 7 it
changes only between shift and capture, at least 10 ns after a shift clock
edge, so it is settled well before the next edge at 20 MHz.

13.6 Spare cells
----------------

The spare cells follow the plan of section 8.1 on the new cell count. The
figures are listed below against release 2.0.

=======================  ==========  ==========
Figure                   2.0         3.0
=======================  ==========  ==========
Groups                   116         110
Spare cells              580         550
Tie cells                116         110
Lattice pitch            154 um      158 um
=======================  ==========  ==========

``N`` of ``spare_N_*`` runs from 0 to 109. Every spare cell of 3.0 is free,
and no ECO written for an earlier release applies to 3.0.

13.7 Views of release 3.0
-------------------------

The views of 3.0 are written by ``make views`` from layout run 24 into
``build/bru/views/``, as section 6 describes. ``make check-views`` read them
back and gave the lines below.

.. code-block:: text

   VIEWS PASS 13 views present
   ABSTRACT PASS outline, 356 pins and 6 obstructed layers match build/bru/eco.def
   Largest difference +0.0092 ns: clock to output, late of m_axis_tvalid at slow_1p08V_125C
   MODELS PASS 3 corners and 2 modes within tolerance

The grade report of the views passed both grade results with the grid
currents of the views' own power and IR run, which gave the figures of S17
(``GRADE PASS 2 of 2 grade results within limits``). Its worst DC
current on a grid wire or via is 39.8% of the halved limit, on a Metal1
rail of VSS.

13.8 Fill and density
---------------------

The GDS of 3.0, like that of 2.0, holds filler cells but no metal fill, and
misses the kit's density minimums on every metal layer (``make density``),
so the fill over the block stays the chip's, as section 9 describes.

=========  ========  ===========  ============  ===========  ================  ======
Layer      Global    Rule bounds  Window min    Window max   Window bounds     State
=========  ========  ===========  ============  ===========  ================  ======
Metal1        25.4%  35% to 60%          20.8%        27.6%  25% to 75%        missed
Metal2        14.9%  35% to 60%           6.5%        16.5%  25% to 75%        missed
Metal3        17.9%  35% to 60%           6.8%        21.3%  25% to 75%        missed
Metal4        15.4%  35% to 60%           4.4%        16.6%  25% to 75%        missed
Metal5        25.4%  35% to 60%          13.1%        27.8%  25% to 75%        missed
TopMetal1      8.5%  25% to 70%              -            -  -                 missed
TopMetal2      0.0%  25% to 70%              -            -  -                 missed
=========  ========  ===========  ============  ===========  ================  ======


14 Release 3.1
==============

Release 3.1 mends four faults of release 3.0 at the ports, with new base
layers (:doc:`interface`, section 6.4). A stream packet of fewer than two
bytes counts DROP_FORMAT and reaches no context, a full PPDU without label
keeps the default route taken with its first word, every kind of two-word
fragment is taken at one every two cycles, and a stream packet a multiple
of 4,096 bytes too long is malformed. ID still reads 0x42520300, so
software cannot tell 3.1 from 3.0 by ID. This section gives the figures of
3.1 where they differ from those of section 13, measured on layout run 25 of
commit f5d7d6e (``eco.def`` with SHA-256 ``fbf7caa1583b…``, ``final.gds``
with ``93cd759c5e51…``), with the power and IR drop of sign-off run S18 on
that layout.

14.1 Pins, outline and supplies
-------------------------------

The outline, macro placement, power grid and pin places are those of
release 1.0, and ``make compare-pins`` against the abstract of 1.0, built
again from commit 4925761, gave the line below. The chip's floorplan, its
TopMetal2 grid and the routes to the block's pins need no change, but the
chip's antenna check must read the abstract of 3.1.

.. code-block:: text

   PINS PASS outline 4251.84 x 1077.3 um and 356 pins (466 shapes) equal to build/reference/bru_1.0.lef

14.2 Power and IR drop
----------------------

The power and IR drop at the workload are listed below against release
3.0, both from sign-off at the typical corner.

================================  ==========  ==========
Figure                             3.0 (S17)   3.1 (S18)
================================  ==========  ==========
Total (mW)                             32.33       31.79
IR drop, VDD (%)                       0.054       0.052
IR drop, VSS (%)                       0.045       0.064
================================  ==========  ==========

14.3 Clock insertion delay
--------------------------

The insertion delay of 3.1 is listed below by corner, derated and nominal as
in section 3 (``make check-views``). The mean arrival at the registers,
which the port budgets count from, is given in section 5.1.

================  ========  ====================  ======  ====================  ======
Corner            Clock     Derated (ns)          Spread  Nominal (ns)          Spread
================  ========  ====================  ======  ====================  ======
slow_1p08V_125C   core_clk  1.406 to 2.658        1.252   1.480 to 2.423        0.943
slow_1p08V_125C   pclk      0.372 to 0.449        0.077   0.391 to 0.408        0.017
typ_1p20V_25C     core_clk  0.875 to 1.639        0.764   0.921 to 1.496        0.575
typ_1p20V_25C     pclk      0.248 to 0.299        0.051   0.261 to 0.272        0.011
fast_1p32V_m40C   core_clk  0.563 to 1.011        0.448   0.593 to 0.963        0.370
fast_1p32V_m40C   pclk      0.174 to 0.201        0.027   0.184 to 0.192        0.008
================  ========  ====================  ======  ====================  ======

14.4 Timing models, parasitics and views
----------------------------------------

The netlist of 3.1 differs from that of 3.0 in its cells and names, so its
SPEF and timing models fit only that netlist. Each SPEF holds 59,604 nets.
The constraints of each mode, committed and as written, leave +0.326 ns of
setup and +0.240 ns of hold in the model's session at the slow corner
(``make check-views``), which read the views back:

.. code-block:: text

   VIEWS PASS 13 views present
   ABSTRACT PASS outline, 356 pins and 6 obstructed layers match build/bru/eco.def
   Largest difference +0.0082 ns: clock to output, late of dsc_nonempty[1] at slow_1p08V_125C
   MODELS PASS 3 corners and 2 modes within tolerance

14.5 Scan chains and spare cells
--------------------------------

The chains keep their ports, domains and protocol, and hold 12,092 scan
registers, 64 more than in 3.0. Their ends are listed below (``make
scan-chains``). Test patterns must be generated from the netlist of 3.1.

=====  ==========  ======================================================  ======================================================
Chain  Registers   First register (next to scan_in)                        Last register (drives scan_out)
=====  ==========  ======================================================  ======================================================
0           1,708  u_datapath.u_ctx_pipe.g_slot[2].image[113]$_DFFE_PP_    u_rings.u_response.out_data[10]$_DFF_PN0_
1           1,708  u_datapath.u_aging.live[278]$_DFFE_PN0P_                u_datapath.u_ctx_pipe.read_image[74]$_DFF_P_
2           1,709  u_datapath.u_aging.live[201]$_DFFE_PN0P_                u_datapath.u_aging.live[138]$_DFFE_PN0P_
3           1,708  u_datapath.u_aging.live[249]$_DFFE_PN0P_                u_datapath.u_aging.live[78]$_DFFE_PN0P_
4           1,709  u_regs.g_counter[6].value[15]$_DFFE_PN0P_               u_datapath.u_aging.live[90]$_DFFE_PN0P_
5           1,708  u_regs.g_counter[1].value[21]$_DFFE_PN0P_               u_regs.read_data[23]$_DFF_P_
6           1,709  u_datapath.u_ctx_pipe.g_slot[5].image[31]$_DFFE_PP_     u_datapath.u_ctx_pipe.read_image[9]$_DFF_P_
7             133  u_apb.data_q[21]$_DFF_P_                                u_apb.fresh$_DFFE_PN1P_
=====  ==========  ======================================================  ======================================================

The spare cells follow the plan of section 8.1 on the new cell count: 114
groups of five cells at a pitch of 157 um, 14 of them in the I/O channel.
Every spare cell of 3.1 is free, and no ECO written for an earlier release
applies to 3.1.


15 Release 3.2
==============

Release 3.2 keeps the function, synthesized netlist, placement, outline and
pins of release 3.1 and rebuilds its clock tree, with the tree's cells at most
1,000 um apart (:doc:`spec`, section 6.6), so that every pin of the clock
network meets the 0.4 ns limit on clock nets at every corner. ID still reads
0x42520300. This section gives the figures of 3.2 where they differ from
those of section 14, measured on layout run 26 of commit 5718b1e
(``eco.def`` with SHA-256 ``03377e2d5cda…``, ``final.gds`` with
``c9b6094f977c…``), with the power and IR drop of sign-off run S19 on that
layout.

15.1 Pins, outline and supplies
-------------------------------

``make compare-pins`` against the abstract of release 1.0, built again from
commit 4925761, gave the line below. The chip's floorplan, its TopMetal2
grid and the routes to the block's pins need no change.

.. code-block:: text

   PINS PASS outline 4251.84 x 1077.3 um and 356 pins (466 shapes) equal to build/reference/bru_1.0.lef

15.2 Power and IR drop
----------------------

The power and IR drop at the workload are listed below against release
3.1, both from sign-off at the typical corner. The clock network takes
5.45 mW of the 31.86 mW.

================================  ==========  ==========
Figure                             3.1 (S18)   3.2 (S19)
================================  ==========  ==========
Total (mW)                             31.79       31.86
IR drop, VDD (%)                       0.052       0.044
IR drop, VSS (%)                       0.064       0.044
================================  ==========  ==========

15.3 Clock insertion delay
--------------------------

The tree of 3.2 is two levels deeper than that of 3.1, and its registers are
clocked about 0.23 ns later at the slow corner. The insertion delay is
listed below by corner, derated and nominal as in section 3 (``make
check-views``), and the mean arrival at the registers, which the port
budgets count from, is given in section 5.1.

================  ========  ====================  ======  ====================  ======
Corner            Clock     Derated (ns)          Spread  Nominal (ns)          Spread
================  ========  ====================  ======  ====================  ======
slow_1p08V_125C   core_clk  1.725 to 3.086        1.361   1.816 to 2.810        0.995
slow_1p08V_125C   pclk      0.393 to 0.472        0.079   0.414 to 0.429        0.015
typ_1p20V_25C     core_clk  1.049 to 1.880        0.830   1.105 to 1.713        0.609
typ_1p20V_25C     pclk      0.261 to 0.313        0.052   0.275 to 0.285        0.010
fast_1p32V_m40C   core_clk  0.663 to 1.138        0.474   0.698 to 1.084        0.385
fast_1p32V_m40C   pclk      0.182 to 0.211        0.028   0.192 to 0.201        0.008
================  ========  ====================  ======  ====================  ======

15.4 Timing models, parasitics and views
----------------------------------------

The netlist of 3.2 holds the cells of 3.1 and the clock and hold cells of
its own tree, so its SPEF and timing models fit only that netlist. Each SPEF
holds 59,943 nets. The constraints of each mode, committed and as written,
leave +0.251 ns of setup and +0.223 ns of hold in the model's session at the
slow corner. ``make check-views`` read the views back and failed on the
timing models:

.. code-block:: text

   VIEWS PASS 13 views present
   ABSTRACT PASS outline, 356 pins and 6 obstructed layers match build/bru/eco.def
   Largest difference +0.0067 ns: clock to output, late of m_axis_tdata[55] at slow_1p08V_125C
   MODELS FAIL 42 faults in 3 corners

The 42 faults are early clock-to-output arcs of the slow corner's model,
which come up to 6.5 ps earlier than the block's own timing (at most 5 ps is
allowed), on ``m_axis_*`` and ``dsc_nonempty`` outputs. The typical and
fast models are within 2 ps. Timed once more without derates on either side,
outside the check, the early arcs still differ by up to 6.9 ps while the
late ones agree within 0.9 ps, so the difference lies in the model's early
arcs themselves and not in the derates. An early arc that is too early makes
the chip's hold check of that output pessimistic by the difference, so the
model is on the safe side, but it does not meet its tolerance, and why the
model writer gives these arcs early was not found.

15.5 Scan chains and spare cells
--------------------------------

The chains keep their ports, domains, protocol and 12,092 scan registers.
They are stitched again by clock leaf after the tree, so some ends differ
from 3.1's. Their ends are listed below (``make scan-chains``). Test
patterns must be generated from the netlist of 3.2.

=====  ==========  ======================================================  ======================================================
Chain  Registers   First register (next to scan_in)                        Last register (drives scan_out)
=====  ==========  ======================================================  ======================================================
0           1,708  u_datapath.u_ctx_pipe.g_slot[2].image[113]$_DFFE_PP_    u_rings.u_response.out_data[9]$_DFF_PN0_
1           1,708  u_datapath.u_aging.live[278]$_DFFE_PN0P_                u_datapath.u_ctx_pipe.read_image[74]$_DFF_P_
2           1,709  u_datapath.u_aging.live[201]$_DFFE_PN0P_                u_datapath.u_aging.live[138]$_DFFE_PN0P_
3           1,708  u_datapath.u_aging.live[249]$_DFFE_PN0P_                u_datapath.u_aging.live[78]$_DFFE_PN0P_
4           1,709  u_regs.g_counter[6].value[15]$_DFFE_PN0P_               u_datapath.u_aging.live[90]$_DFFE_PN0P_
5           1,708  u_regs.g_counter[1].value[20]$_DFFE_PN0P_               u_regs.read_data[8]$_DFF_P_
6           1,709  u_label.row[26]$_DFF_P_                                 u_datapath.u_ctx_pipe.read_image[9]$_DFF_P_
7             133  u_apb.data_q[31]$_DFF_P_                                u_apb.prdata[19]$_DFFE_PN0P_
=====  ==========  ======================================================  ======================================================

The spare cells and their places are those of 3.1 and every one is free.

