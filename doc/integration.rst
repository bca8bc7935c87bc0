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

Signals use Metal1 to Metal5 inside the block, and TopMetal2 is left free
for the chip. The abstract obstructs each layer from Metal1 to TopMetal1
with one rectangle over the whole outline, and the pin shapes lie inside
these rectangles. The chip therefore crosses the block on TopMetal2 only.
The supply pins are the block's TopMetal1 straps, 56 for VDD and 56 for VSS,
each 3.28 um wide and repeated every 75.6 um, which run north and south
across the core. The chip's TopVia2 can reach them anywhere along the strip.
Every input pin carries its gate area and the cumulative antenna ratios
reached inside the block, and every output pin its diffusion area, so
antennas across the edge can be checked at the chip.

The 354 signal pins lie on the outline by edge as listed below. Every signal
pin of an interface lies on the edge that faces the neighbour it connects to.

=====  =====================================  =====  ======  ==========================
Edge   Interfaces                             Pins   Layer   Pin centres
=====  =====================================  =====  ======  ==========================
North  ingress stream                         81     Metal4  x = 1558.6 um to 1635.4 um
South  egress stream, descriptor port         170    Metal4  x = 1558.6 um to 1827.4 um
West   APB, clocks, resets, scan              103    Metal3  y = 295.3 um to 836.2 um
=====  =====================================  =====  ======  ==========================

The north and south pins lie over the I/O channel between the context and
label SRAMs and the bank SRAMs, which runs from x = 1517.7 um to 1867.7 um.
The abstract was read back and compared with the DEF. Its outline and all 356
pins, VDD and VSS included, match shape for shape.


2 Supplies
==========

The block has one supply, VDD, and one ground, VSS, which also feed the
SRAMs' array supply. The static IR drop inside the block is held below 3% per
rail, measured from the TopMetal1 supply pins. The chip's own grid adds its
drop above those pins, so the chip must budget its share of the drop to the
cells of the block on top of the block's 3%. DC current in the block's grid is
held within half of the technology LEF limits.


3 Clocks and resets
===================

``core_clk`` (115 MHz) and ``pclk`` (40 MHz) are asynchronous to each other,
and the block contains every synchronizer between them. Both enter at the
west edge, and no clock is divided or generated inside the block.

``core_rst_n`` is synchronised to core_clk on assertion as well as on
release, so core_clk must run while it is low, and it must be held low for at
least three core_clk cycles. The core reacts three cycles after the pin in
either direction, then initialises for 512 cycles before it accepts traffic.
``preset_n`` acts at once on assertion and is released synchronously to pclk.
Each reset may be applied alone, and the other domain runs on.

Three consequences of a core reset concern the neighbours:

* The downlink packet memory must be reset with the core domain of every BRU
  that feeds it, because a packet leaving on the egress stream is cut without
  ``m_axis_tlast``.
* The first stream packet on the ingress stream after a core reset is
  discarded, because the block cannot tell whether the source was in the
  middle of a packet.
* The label table keeps its contents through both resets. After power-up its
  contents are random, and software must write every row, valid or not,
  before terminals send labelled traffic, because the block has no enable
  that would hold traffic back.

After a core reset, aging is off (AGE_PERIOD = 0), and software sets the tick
period again.


4 Port budgets
==============

The block is closed against the external delays listed below, in the
functional mode at the slow corner with the space-grade derates. The chip must
deliver inputs and take outputs within the rest of the period.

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
goes straight to a flip-flop, except ``m_axis_tready`` and ``dsc_rsp_ready``,
which drive only load enables. Crossings between the clocks are bounded at
8.0 ns inside the block.


5 Test
======

The block has eight scan chains, on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chain 7 holds the pclk domain and chains 0 to 6 the core domain. Scan shift
runs both clocks at 20 MHz with ``scan_en`` and ``test_mode`` at 1, and
``test_mode`` bypasses both reset synchronizers. In the functional mode the
chip must tie ``scan_en`` and ``test_mode`` to 0.


6 Deliverables
==============

The hand-off views are built from the repository by its Makefile and are
listed below. ``make gds`` merges the GDS and ``make views`` writes the
abstract, netlist, parasitics, timing models and constraints. Both read the
routed layout after the hold ECO and leave it unchanged. The README gives
the sign-off state of that layout.

==================  ===========================  ==========================================
View                File                         Content
==================  ===========================  ==========================================
GDS                 ``final.gds``                routed block, merged with the kit's cell
                                                 and SRAM layouts
LEF                 ``bru.lef``                  abstract (section 1)
Netlist             ``bru.v``                    routed netlist with the scan chains
SPEF                ``bru_<corner>.spef``        extracted parasitics of each corner
Liberty             ``bru_<corner>.lib``         timing model of each corner at the space
                                                 grade
SDC                 ``bru_func.sdc``,            constraints of the functional and scan
                    ``bru_shift.sdc``            shift modes
Grade setup script  ``grade/derive_grade.py``    derives the space grade from the
                                                 installed kit
Grade report        ``grade_results.txt``        DC current on the grid against the halved
                                                 limits, and the layer and width of every
                                                 clock trunk (``make grade-report``)
==================  ===========================  ==========================================

The GDS is written to ``build/bru/``, the grade report to
``build/bru/reports/`` and the other views to ``build/bru/views/``.

The GDS holds filler cells in every free site but no metal fill. The kit's
density rules were therefore not run on the block, and the chip's fill must
cover the block's outline on every metal layer before density is checked.

The corners are those of sign-off. They are listed below with the
extraction corner of their SPEF and the grade's derates in their timing
model.

===================  =======  ===========================  ============
Corner               RC       Late derate (cells, nets)    Early derate
===================  =======  ===========================  ============
slow_1p08V_125C      max      1.10, 1.05                   0.95
typ_1p20V_25C        nominal  1.10, 1.05                   0.95
fast_1p32V_m40C      min      1.05, 1.05                   0.95
===================  =======  ===========================  ============

The kit has no fast view of its SRAMs at -40 C, so the fast corner pairs the
fast_1p32V_m40C cells with the SRAMs' fast_1p32V_m55C view. The fast timing
model is therefore an estimate on every path through an SRAM.

6.1 Netlist
-----------

``bru.v`` is written without supply connections and serves simulation and
timing. It contains 68,633 instances, among them the 12,788 scan flip-flops
of the eight chains, the eight SRAM macros, the six delay cells of the hold
ECO, two antenna diodes and the 768 cells of the spare groups (section
7.1). The 163,398 filler cells have no pins and are left out. A netlist for
LVS at the chip must add the VDD and VSS ports.

6.2 Parasitics
--------------

The extraction rules of the flow are nominal only. Each corner's file is
extracted with them, and the unit line of the file (``*C_UNIT``) carries
the corner's factor on every capacitance: 1.12 at rc max, 1.00 at nominal
and 0.88 at rc min. This is the spread of the kit's max and min rule sets,
and sign-off applies the same factors. Resistance is the same at every
corner.

Each file holds 68,580 nets. The 32 read outputs of port A of
``u_dsc_ram`` have a driver and no load, and so no wire (section 7.2).

6.3 Timing models
-----------------

Each corner's model is written in a layout session of its own, with only
that corner's libraries and parasitics loaded. The models are written from
the functional constraints with the corner's derates, but without the
``sg13g2_buf_4`` that the constraints put on every input, because the top
times its own drivers.

The arcs contain the block's clock trees, the derates and the corner's
parasitics. The clock uncertainty is not in the arcs and counts only in the
minimum period of each clock (7.675 ns for core_clk at the slow corner,
which is the period less the worst internal slack). The top must therefore
apply its own uncertainty to the paths through the block's pins, and must
leave the block out of its own derates, which the arcs already carry. Each
clock pin has a minimum and a maximum clock tree path. These give the
insertion delay that the top's clock tree must allow for.

The models cover the functional mode only. ``scan_en`` and ``test_mode`` are
held at 0, so they and ``scan_in`` have no arcs. ``scan_out`` keeps its
clock-to-output arcs, because exceptions given with ``-to`` or ``-through``
are left out of the model, the false path to ``scan_out`` among them.
``core_rst_n`` and ``preset_n`` have a setup arc and no hold arc. Each
clock-to-output arc is written twice, with the early delays in the group
that has an ``sdf_cond``, so a timer takes the early group for hold and the
late group for setup.

The table below was read on the layout of run 4, before the spare cells
were added, and was not read again since. Its arcs were read from each model
in OpenSTA at an input slew of 0.1 ns and a load of 20 fF. The clocks were
propagated for the first three columns, so that the insertion delay counts,
and ideal for the last, which the timer then reports as the macro clock tree
delay. Every figure is smaller at the fast corner than at the slow one.

================  =================  ==============  =============  ==================
Corner            core_clk to        s_axis_tvalid   s_axis_tvalid  core_clk tree,
                  m_axis_tvalid      setup           hold           min to max
================  =================  ==============  =============  ==================
slow_1p08V_125C   3.405 ns           0.905 ns        1.377 ns       1.687 to 2.080 ns
typ_1p20V_25C     2.086 ns           0.566 ns        0.871 ns       1.060 to 1.282 ns
fast_1p32V_m40C   1.324 ns           0.324 ns        0.532 ns       0.698 to 0.833 ns
================  =================  ==============  =============  ==================

6.4 Constraints
---------------

``bru_func.sdc`` and ``bru_shift.sdc`` are written by the timer after it has
read the committed constraints of each mode on the slow corner's parasitics.
They are not copies, because the committed files source the sign-off
command's port budget procedures and two files beside them, and choose the
register that the port budgets count from while they are read. The written
files stand alone. They hold the clocks and their uncertainty, the case
analysis of the mode, the port delays, drivers and loads of section 4, the
slow corner's derates and limits, and the exceptions. The reasons for the
exceptions are given in the committed files only.

The port delays count from the clock pin of one register near the mean
insertion delay of each tree. These are
``u_rings.committed[11][4]$_DFF_PP0_`` for core_clk and
``u_apb.data_q[23]$_DFF_P_`` for pclk. Read alone with the netlist and
the slow corner's SPEF in OpenSTA, ``bru_func.sdc`` gave a worst setup slack
of +1.026 ns and a worst hold slack of +0.278 ns, and ``bru_shift.sdc`` gave
+2.749 ns and +0.227 ns.


7 Spare cells and unused outputs
================================

7.1 Spare cells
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
from 0 to 127. The 128 groups hold 640 spare cells, 1% of the cells before
repair, and 128 tie cells. Every output is left open. The flip-flops are
plain and belong to no scan chain, and with their clock pins tied they
belong to no clock tree either. The gates and tie cells are under
dont_touch in the layout database.

The groups stand on a square lattice of 141 um laid over the logic band
between the SRAM rows and over the I/O channel, both found from the placed
macros and their 40 um halos. Each group is placed in one row, and
legalization spreads its cells over at most 25.4 um by 15.1 um. The groups
by region are listed below.

=======================================  ======
Region                                   Groups
=======================================  ======
Band, context section (x < 1517.7 um)    44
I/O channel, north of the band           4
I/O channel, within the band             8
I/O channel, south of the band           4
Band, bank section                       45
Band, east of the banks (x > 3476 um)    23
=======================================  ======

A change that uses a spare cell cuts its inputs from the tie net on the
metal layers and connects them anew. The reset pin of a spare flip-flop is
tied low, which holds the cell in reset, and must be connected as well.

7.2 Unused outputs
------------------

The outputs below are left unloaded by design. All other driven nets of the
block have a load.

=====================================  ======  =============================================
Output                                 Count   Reason
=====================================  ======  =============================================
``u_dsc_ram.u_macro/A_DOUT[31:0]``     32      port A of the descriptor ring SRAM only writes
Outputs of the spare cells             768     spare cells (section 7.1), no net
=====================================  ======  =============================================

