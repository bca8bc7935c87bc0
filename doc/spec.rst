.. =============================================================================
.. spec.rst : design specification and plan of the BRU
.. =============================================================================

############################
BRU design specification
############################

The BRU is the return-link burst reassembly and switching block of a
regenerative DVB-RCS2 payload processor. It takes RLE fragments from the 64
terminals of one group of uplink beams, rebuilds their packets in a common
cell store, checks them, looks up the downlink beam and class of each, and
streams the packets out with a descriptor per packet in 32 per-beam rings.
The payload processor carries four of these blocks. The BRU is built in IHP
SG13G2 at 115 MHz for a 15-year space mission, and is hardened as one flat
level named ``bru``, so that the chip places four copies of one abstract. A
second level would add boundary budgets without any reuse inside the block.

What is seen at the ports and registers is specified in :doc:`interface`. The
findings of the design review and their fixes are in :doc:`design_review`,
and the integration notes in :doc:`integration`.


1 Summary
=========

The main figures of the block are listed below. Figures marked as estimates
depend on the first synthesis and layout, which replace them.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Process                            IHP SG13G2, 1.08 V to 1.32 V
Core clock                         115 MHz (8.6956 ns)
APB clock                          40 MHz, asynchronous to the core clock
Ingress and egress                 64 bits, one word per cycle, 7.36 Gb/s each
Fragment rate                      one fragment every two cycles
Latency, end PPDU to first word    14 cycles at most, uncontended
Terminals, contexts                64, 512
Packet store                       128 cells of 128 bytes (16 KiB)
Descriptor rings                   32 of 16 entries
Label table                        512 entries, two-way set associative
SRAM macros                        8 (1.131 mm\ :sup:`2`)
Standard cells                     54,817 (first synthesis, WB_DEPTH = 3)
Core                               4.24 mm x 1.06 mm (sized at RTL freeze)
Utilization                        52% of the core, cells and macros
=================================  ==========================================

The traffic of one group of beams is about 5 Gb/s of decoded bursts, so each
stream has about 47% of headroom.


2 Units and pipeline
====================

2.1 Units
---------

The top level ``bru`` holds the units and the eight SRAM wrappers listed
below. The SRAMs sit at the top level so that the floorplan finds them by
instance name.

==============  ===================  ========================================================
Instance        Module               Function
==============  ===================  ========================================================
u_datapath      bru_datapath         ingress skid, parser, context pipeline, CRC-32, aging,
                                     cell manager, link table, aligner, bank slices
u_egress        bru_egress           completion queue, egress reader, output stage
u_label         bru_label            two-way lookup and table access
u_rings         bru_dsc_rings        ring heads and counts, response FIFO, descriptor port
u_regs          bru_regs             core-side registers, counters, APB request decode
u_apb           bru_apb              APB3 slave on pclk and the crossing to the core
u_rst_core      bru_reset_sync_core  core reset synchronizer and label table block
u_rst_apb       bru_reset_sync       pclk reset synchronizer
u_ctx_ram0/1    bru_sram_512x64      context store, bits 63:0 and 127:64
u_bank0..3_ram  bru_sram_512x64      cell store, one bank each
u_lbl_ram       bru_sram_512x32      label table
u_dsc_ram       bru_sram_2p_512x32   descriptor rings, port A writes, port B reads
==============  ===================  ========================================================

Every SRAM wrapper ties the BIST inputs inactive and ``A_DLY`` to 1.

2.2 Ingress and parser
----------------------

The ingress register feeds the parser through a two-word skid buffer, which
lets ``s_axis_tready`` come from a flip-flop. The parser decodes the PPDU
header, checks the PPDU length against ``tlast`` and ``tkeep``, extracts the
label, and shifts the payload so that its first byte is in lane 0. Two bytes
of state carry over between words. A one-word fragment holds the input for one
extra cycle, so that no fragment takes less than two cycles. A stream packet
of fewer than two bytes has no fragment ID, so it is taken as a malformed full
PPDU and reaches no context. The word index of a stream packet saturates at
511, above the longest legal packet of 257 words, so an overlong packet never
matches its expected last index. After a core reset the parser discards the
words up to and including the first ``tlast``.

2.3 Context pipeline
--------------------

The context index is {terminal ID, fragment ID}. Every fragment other than a
full PPDU reads its 128-bit context the cycle after its header is decoded, and
the data is captured at the SRAM pins in register R. A context has header
fields (state, received and total length, flags) and data fields (running
CRC, head and tail cell, byte offset, label result, sequence number), and the
two are handled in two phases.

In the header phase, the cycle after R, the length add, the compare with the
total length and the state update are computed from R through a forwarding
mux into the update register U. This is the two-cycle context loop, and it
must close at the slow corner with the aging derate. The received length is
compared with the total length at every fragment, so the first excess aborts
the packet and no cell is ever taken beyond the reservation.

In the data phase the payload, delayed to meet the context, passes the CRC and
the aligner, and the data fields are kept in a data-phase image register that
is updated as cells are taken, words are folded and the label result arrives.

Fragments of one context can follow each other at the full rate, back to back
or interleaved with others (A, B, A). The forwarding mux therefore compares the
index with every fragment in flight that has not yet written back. Header
fields come from U of the matching fragment, data fields from its final
data-phase image, and the newest match wins. A start reloads every field
except the sequence number and its valid flag, which are preserved through
starts, aborts and expiry.

The RTL holds the contexts in flight in a file of six slots, each with the
context's index and newest image, and the forwarding takes the newest match
from it. A slot is free again once its image is written back. Release 2.0
had seven slots, and release 3.0 has six because at most five are ever busy
and a new fragment needs only one more free in the cycle before
(section 13.4).

The context is written back, all 128 bits, after the fragment's last word is
folded and its label result has arrived. The write passes a one-entry write
buffer that yields to reads and can drain and refill in one cycle. Reads come
at most once every two cycles, so a write waits at most two cycles, and a read
whose index matches the buffer takes its value.

At an end PPDU the pipeline checks the received length against the total
length, then the CRC or the sequence number, then the label result. It passes
the packet to the completion queue or aborts it. A start on a live context
aborts the old packet first.

2.4 CRC-32
----------

The running CRC-32 (polynomial 0x04C11DB7) folds one 64-bit word per cycle.
Each of its 32 next-state bits is the XOR of at most 96 inputs (32 state bits
and 64 data bits), which is seven levels of two-input XOR. The last word of a
fragment folds only its valid bytes, selected by a byte count. The CRC is fed
from the first ALPDU byte, protocol type and label included, while the aligner
starts after them, and the CRC state passes from fragment to fragment through
the context's data fields.

2.5 Aging
---------

Two bitmaps of 512 flip-flops mark each context as live and as touched. A
fragment sets touched as it enters the pipeline. The tick period is set over
APB, and each tick starts a pass over all contexts. The pass expires a live
context only if its touched bit is 0, and otherwise clears the bit. Touched
bits are not cleared at the tick, because a tick that cleared them would let
the pass that follows expire almost every live context.

An expiry enters the context pipeline as a pseudo-fragment, so it is ordered
with real fragments, and it is decided when it enters from live and touched as
they stand then. A context in the header or data phase is skipped. An expiry
takes an idle read slot, and holds the input for two cycles only if none
comes within 64 cycles.

Revision 1.1 resets the tick period to 2\ :sup:`23` cycles. The AGE_PERIOD
register still resets to 0, and a flag set by its first write selects bit 23
of the period until then. The count reloads from the period's next value,
the register's data input, so a write restarts the count in its own cycle,
and a tick due in that cycle is dropped (BRU interface specification,
sections 6.4 and 7.1).

2.6 Cell manager and aligner
----------------------------

A start or full PPDU reserves all the cells that its PDU length needs, from a
count of free and unreserved cells. If too few are free the packet is dropped
whole, so the store never blocks ingress. Cells are taken from a 128-bit free
bitmap as the data crosses each 128-byte boundary, never beyond the
reservation, and a link table of 128 x 7 bits chains them. A map of 128 tail
marks beside it marks the last cell of every chain: a taken cell is marked,
and the cell that it is linked behind loses its mark in the same cycle.
Aborted chains are returned one cell per cycle, and egress releases each cell
after its last word, so two releases can meet in one cycle.

The aligner rotates the payload to the packet's byte offset. When the offset
spills, a fragment's payload covers one word more than its input, so the
aligner emits up to two words per cycle with byte masks. Word k of cell c is
held in bank k mod 4 at row 4c + k div 4, so two consecutive words never meet
in one bank.

A stream word whose stored bytes all fall in its high part (the lower lanes
of a packet word that the next stream word continues) and that is not the
last of its fragment holds that part in a 56-bit register. The next word of
the fragment writes it together with its own low part, which belongs to the
same bank, cell and row, as one masked write. Only the word that stores a
fragment's first bytes can be held so. It is held at every start and full
PPDU whose PDU does not begin at lane 0 of a stream word, and at every other
fragment whose first stored bytes fill no packet word to its last lane. Every packet begins at word 0 of
a cell in bank 0, so without it a two-word packet would write bank 0 twice and
egress read it once, three accesses of one single-port bank in the two cycles
of a fragment. In the body of a fragment every stream word still writes each
bank that it carries bytes for.

2.7 Data store and write buffers
--------------------------------

Each bank slice holds its SRAM, a write buffer of ``WB_DEPTH`` entries
(address, data and byte mask, 81 bits) and the read capture register. Egress
reads always win the bank, and a buffered write drains in any cycle without a
read. Ingress is held when a buffer that the next words need is full. A
completed packet is released to egress only when every write buffer has
drained past its last write (the write fence), so a read never meets a pending
write.

The depth sets how long the two streams can collide on one bank before
ingress is held. Egress reads rotate through the banks one word per cycle and
stay on one bank only across packet boundaries, because every packet starts at
word 0 of a cell in bank 0. A run of one-word packets therefore keeps egress
on bank 0 in every cycle. Ingress writes rotate through the banks as well. A
stream word writes at most two banks, and when the payload is rotated each
packet word is written in two parts by consecutive stream words, so a bank
takes two writes in consecutive cycles once in every four words of a
fragment, and more where several short fragments meet on one bank. On
average ingress writes one bank at most once every two cycles. The
buffer of a bank that egress reads without a break thus fills at about half
an entry per cycle, and ``WB_DEPTH`` entries hold between 2 x ``WB_DEPTH`` - 2
and 2 x ``WB_DEPTH`` cycles of collision. The collision lengths and the
estimated change in cells are listed below.

========  =====================  ==================
WB_DEPTH  Collision before hold  Change in cells
========  =====================  ==================
2         2 to 4 cycles          -1,300
3         4 to 6 cycles          -650 (chosen depth)
4         6 to 8 cycles          0 (planned depth)
6         10 to 12 cycles        +1,300
========  =====================  ==================

Outside such runs each bank is read at most one cycle in four, so a buffer
drains within three cycles. The depth is set within its range at the first
synthesis (section 9).

2.8 Label lookup
----------------

The label table is two-way set associative over the rows of ``u_lbl_ram``,
with a different hash of the 24-bit tag for each way, so that three labels
that share a set in one way can still be placed. A lookup reads both rows in
the two cycles that each fragment gives, and returns results in request order
within 8 cycles. A table entry is {valid, beam, class, tag}. The key, the
hashes and the aliasing of 6-byte labels are specified in :doc:`interface`,
section 4. APB accesses to the table take free SRAM cycles, and when lookups
leave none for 32 cycles the label unit raises ``lkp_hold``, which holds the
input for one fragment slot.

2.9 Egress and descriptor rings
-------------------------------

Completed packets wait in a completion queue of 128 entries, one per cell, so
the store always fills before the queue and one long packet held at the
egress sink cannot make the queue overflow. Each entry holds the head cell,
the offset of the last byte in the tail cell ((PDU length - 1) mod 128), beam,
class and protocol code (23 bits). The egress reader reserves a slot in the
beam's ring, or drops the packet if the ring is full, then reads one word per
cycle along the cell chain and frees each cell after its last word. The
packet ends at word (offset div 8) of the cell with the tail mark, and a
packet dropped at a full ring is released along the chain up to that cell.
An output FIFO covers the two-cycle read latency under ``m_axis_tready``,
and a two-entry output stage lets that input drive only load enables. The
descriptor's length is counted at the output, as 8 times the words delivered
before ``tlast`` plus the lanes of the last word.

Each ring has a head, a committed count and a reserved count in flip-flops.
Pops and ``dsc_nonempty`` use the committed count, the full test uses the sum,
and each ``tlast`` handshake moves one entry from reserved to committed and
writes the descriptor through port A of ``u_dsc_ram``. A pop reads port B into
a response FIFO of five entries ahead of a two-entry output stage, and
``dsc_req_ready`` follows the free entries of both. A slot is never read in the cycle it is written.

2.10 APB and registers
----------------------

The APB slave runs on pclk and reaches the core registers, counters and label
table through a four-phase request and acknowledge handshake with two-flop
synchronizers. Address, data and direction are held without reset and loaded
one pclk cycle before the request rises. Only the request and acknowledge
flip-flops are reset. The ID register is answered on the pclk side. The
register map is given in :doc:`interface`, section 6.

2.11 Latency budget
-------------------

The latency from the handshake of an end PPDU's last word to the first egress
word is at most 14 cycles without contention. The datapath must push the
packet into the completion queue (``cq_valid``) within 9 cycles of that
handshake, and egress must raise ``m_axis_tvalid`` within 5 cycles of
``cq_valid``. The stages within each unit are allotted as listed below.

==============  ==================================================  ======
Unit            Stage                                               Cycles
==============  ==================================================  ======
datapath        ingress register, skid buffer and parser            2
datapath        data phase, CRC fold and aligner of the last word   2
datapath        end decision: length, CRC or sequence, label        1
datapath        write buffer and bank write                         2
datapath        write fence and completion queue push               2
egress          completion queue pop and ring reservation           1
egress          first read request                                  1
egress          bank read and capture at the SRAM pins              2
egress          output stage to ``m_axis_tvalid``                   1
total                                                               14
==============  ==================================================  ======

A full PPDU with a label waits for its lookup, which may take 8 cycles after
the request, so its latency is bounded at 22 cycles instead.


3 Memories
==========

All eight SRAMs are macros of the kit's SRAM library. They are listed below
with their read access time at the slow corner (slow_1p08V_125C, largest
value of the Liberty table) and that time under the 10% late derate of the
space grade.

==============  ================================  ===============  ========  =======
Instance        Macro                             Size (um)        Access    Aged
==============  ================================  ===============  ========  =======
u_ctx_ram0/1    RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  6.73 ns   7.40 ns
u_bank0..3_ram  RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  6.73 ns   7.40 ns
u_lbl_ram       RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  6.69 ns   7.36 ns
u_dsc_ram       RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  6.86 ns   7.55 ns
==============  ================================  ===============  ========  =======

Port B of ``u_dsc_ram`` is the tightest path of the block. Of the 8.70 ns
period, 0.26 ns goes to setup uncertainty, and the aged access of 7.55 ns
leaves 0.89 ns. The capture flip-flop's setup at the slow corner, with the
SRAM's sharp output edge, takes about 0.13 to 0.2 ns of that, and the rest
covers the wire from the pin. Every SRAM output is therefore captured by a
flip-flop placed at its pins, with no logic in between, and the SRAM clock
pins are given an early arrival by the clock tree.

The kit's only fast SRAM view is fast_1p32V_m55C, while the fast cell library
is fast_1p32V_m40C. The fast corner pairs the two, and every flow step selects
SRAM views by corner role, not by corner name, so that the SRAM hold arcs are
timed at the fast corner.


4 Clocks, resets and modes
==========================

4.1 Clocks and modes
--------------------

There are two clocks and two modes, listed below.

======  ========================  ============================  ===============================
Mode    core_clk                  pclk                          Held
======  ========================  ============================  ===============================
func    8.6956 ns (115 MHz)       25 ns (40 MHz), asynchronous  scan_en = 0, test_mode = 0
shift   50 ns (20 MHz)            50 ns (20 MHz)                scan_en = 1, test_mode = 1
======  ========================  ============================  ===============================

Uncertainty is 0.26 ns for setup and 0.05 ns for hold in both modes. Every
crossing between the clocks and every asynchronous input is bounded by a
maximum delay of 8.0 ns, with hold cut. The only crossings are the APB
handshake with its held data and the reset synchronizers.

4.2 Resets
----------

Each domain has its own reset synchronizer, bypassed in ``test_mode``. The
core reset is synchronised on assertion as well as on release, and the core
flip-flops see it three core_clk edges after the pin. A flip-flop without
reset blocks the enables of ``u_lbl_ram`` at least one cycle before the other
core flip-flops are reset, because an asynchronous reset could otherwise
disturb a table write in progress. The label table is not cleared by any
reset. The pclk reset is asynchronous on assertion and synchronous on release.
What each reset does, and the first access after it, are specified in
:doc:`interface`, section 8.


5 Data path sizes
=================

The main sizes of the data path are listed below.

===============================  ===================================================
Item                             Size
===============================  ===================================================
Stream word                      64 bits, 8 byte lanes
Context                          128 bits, in u_ctx_ram0 and u_ctx_ram1 together
Cell                             128 bytes, 16 words, one word in each bank per row
Bank                             512 rows x 64 bits, byte-masked writes
Store                            128 cells, 16 KiB, rows 4c to 4c + 3 of every bank
Link table                       128 x 7 bits, flip-flops
Free bitmap                      128 bits
Tail marks                       128 bits
Aging bitmaps                    2 x 512 bits
Write buffer entry               81 bits (address 9, data 64, byte mask 8)
Completion queue                 128 x 23 bits
Label table                      512 x 32 bits, 2 ways x 256 sets
Descriptor rings                 32 x 16 x 32 bits, row = {beam, slot}
Counters                         11 x 32 bits
Largest PDU                      4,094 bytes in 32 cells (Total_Length 4095)
===============================  ===================================================


6 Floorplan
===========

6.1 Outline
-----------

The outline is a 4:1 strip between the burst demodulator bank on the north
edge and the downlink packet memory on the south edge. It is sized so that
cells and macros fill 52% of the core. Until the first full pass measures the
cell area, the area is estimated as below, with 63.5 um\ :sup:`2` for each
scan flip-flop (``sg13g2_sdfrbpq_1``) and an average of 10 um\ :sup:`2` for
each other cell.

===========================================  ===========================
Item                                         Value
===========================================  ===========================
SRAM area (six 512x64, one 512x32, one 2P)   1.131 mm\ :sup:`2`
Flip-flops (estimate)                        9,800, 0.622 mm\ :sup:`2`
Other cells (estimate)                       27,400, 0.274 mm\ :sup:`2`
Cell area (estimate)                         0.897 mm\ :sup:`2`
Core area at 52%                             3.90 mm\ :sup:`2`
Core width, 4:1                              8,230 sites of 0.48 um, 3950.40 um
Core height                                  262 rows of 3.78 um, 990.36 um
Utilization of that core                     51.9%
Die, with margins of 7.68 um and 7.56 um     3965.76 um x 1005.48 um
===========================================  ===========================

The macro rows set a lower bound on the width. The context section needs
1,509.97 um in the south row (784.48 um for CTX1, a 40 um gap and 685.49 um
for DSC), the banks need 1,608.96 um (two macros of 784.48 um and a 40 um
gap), and the I/O channel needs 350 um, halos included, for the 170 south
pins. That is 3,468.93 um, below the 3,950.40 um that the area asks for. The
remaining 481 um go to the I/O channel, which carries both streams and holds
the parser, CRC, aligner and egress output. The floorplan script computes the
outline in the same way from the synthesized netlist, with the scan
flip-flops counted at their own size, and the die adds a margin of 16 sites
east and west and two rows north and south. From the netlist of the frozen
RTL it gives a core of 8,826 sites by 281 rows (4236.48 um x 1062.18 um) and
a die of 4251.84 um x 1077.30 um.

6.2 Macros
----------

The SRAMs stand in two rows along the long edges with their pins facing the
central band. Every signal pin of these macros is on the bottom edge, so the
north row is placed R0 and the south row MX. The placements at the estimated
outline are listed below, as lower-left corners in micrometres from the
core's lower-left corner. The north row is moved down to the row grid.

==============  =====  ======  ========  ========  ===========
Instance        Row    Orient  x         y         East edge
==============  =====  ======  ========  ========  ===========
u_ctx_ram0      north  R0      0.00      797.58    784.48
u_lbl_ram       north  R0      824.48    797.58    1241.12
u_bank0_ram     north  R0      2341.44   797.58    3125.92
u_bank1_ram     north  R0      3165.92   797.58    3950.40
u_ctx_ram1      south  MX      0.00      0.00      784.48
u_dsc_ram       south  MX      824.48    0.00      1509.97
u_bank2_ram     south  MX      2341.44   0.00      3125.92
u_bank3_ram     south  MX      3165.92   0.00      3950.40
==============  =====  ======  ========  ========  ===========

The context SRAMs face each other at the west end with the context pipeline
between them, and the label and descriptor SRAMs follow them. The I/O channel
runs from 1,509.97 um to 2,341.44 um (831 um) in the south row, and from
1,241.12 um in the north row. The banks face each other in pairs east of the
channel, with their write buffers and read registers at their pins. Every
macro has a halo of 40 um, which the rows are cut to.

6.3 Rows and band
-----------------

Standard-cell rows fill the core outside the macros and halos. The central
band between the halos is 526.2 um high (138 whole rows), and 497.8 um (130
whole rows) opposite ``u_dsc_ram``, which is the tallest macro. Metal5 runs east and west,
Metal4 and TopMetal1 north and south. Signals route on Metal1 to Metal5, and
TopMetal2 is left to the chip. The macros block Metal1 to Metal4, so no signal
crosses an SRAM from north to south, and north-south traffic passes only
through the I/O channel and the 40 um gaps between macros.

6.4 Pins
--------

The pins are placed by edge as listed below.

=====  =====================================  =====  ========  ==========================
Edge   Interfaces                             Pins   Layer     Span
=====  =====================================  =====  ========  ==========================
North  ingress stream                         81     Metal4    I/O channel inside halos
South  egress stream, descriptor port         170    Metal4    I/O channel inside halos
West   APB, clocks, resets, test              103    Metal3    central band inside halos
=====  =====================================  =====  ========  ==========================

The channel inside its halos is 751 um wide, and the band on the west edge
498 um high. At three Metal4 tracks a pin (1.44 um) the south pins need
245 um, and at six Metal3 tracks (2.52 um) the west pins need 260 um.

Release 1.0 placed the pins within these spans in the order of its cell
placement. Release 2.0 keeps every pin at the place that 1.0 gave it, read
from 1.0's abstract, so that the abstracts of both releases have the same
pins.

6.5 Power grid
--------------

The grid uses Metal1 rails along the rows, Metal5 straps running east and
west, which also cross and connect the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), and TopMetal1 straps running north and south, which
carry the block's supply pins. The grid script starts from the straps listed
below. Their widths are to be confirmed by the first power analysis, which
has not been run, for a static IR drop below 3% per rail (32 mV at 1.08 V)
and for DC current within half of the technology LEF limits (section 7).

=========  ===========  ========  ========  =====================================
Layer      Direction    Width     Pitch     Use
=========  ===========  ========  ========  =====================================
Metal1     east-west    0.44 um   row       rails along the cell rows
Metal5     east-west    2.20 um   37.80 um  core straps, 30 um of each pitch free
Metal5     east-west    4.00 um   15.00 um  over the SRAMs, to their Metal4 pins
TopMetal1  north-south  3.28 um   75.60 um  straps and block supply pins
=========  ===========  ========  ========  =====================================

The Metal5 straps over the SRAMs are closer because ``VDD!`` covers only the
lowest 38.8 um of each macro.

6.6 Clock distribution
----------------------

Both clocks enter at the west edge. The core_clk trunk runs on Metal5 east
along the band and branches on Metal4 north and south towards the SRAM rows,
at double width, on tracks that the Metal5 straps leave free. The cells of the
tree stand at most 1,000 um apart, so that every trunk net stays within the
0.4 ns limit on clock nets of section 7 at the slow corner, which the tree
builder's own wire estimate does not ensure. The SRAM clock pins are given an
early arrival for the read paths of section 3. The pclk tree is local to the
APB slave at the west end.

The known congestion risk of the floorplan is Metal5, where the grid straps,
the clock trunk, the bank crossbar and the 64-bit streams between the long
edges all compete. The wide channel and the double-width trunks on tracks
left free by the straps are the plan's answer, to be checked at the first
global route.


7 Space grade
=============

The kit's defaults are not qualified for a 15-year mission. The grade setup
script derives the grade from the installed kit, and it only tightens what the
kit provides. Its settings are listed below.

=============================  ============================================================
Item                           Grade
=============================  ============================================================
Aging                          5% late derate on top of 5% OCV
Slow corner derate             late 1.10 on cells, 1.05 on nets, early 0.95 on both
Typical corner derate          as the slow corner
Fast corner derate             late 1.05, early 0.95, unaged (hold)
Maximum transition             0.8 ns on data nets, 0.4 ns on clock nets
Maximum fanout                 the kit's limit, 8
Clock trunks                   Metal4 and Metal5, 0.40 um (twice the LEF width of 0.20 um)
DC current                     half of the technology LEF limits
=============================  ============================================================

The halved DC current limits are listed below, in the LEF's units (mA per um
of width for wires, the LEF's cut unit for vias).

=================  ==========  ==========
Layer              LEF         Grade
=================  ==========  ==========
Metal1             1.0         0.5
Metal2 to Metal5   2.0         1.0
TopMetal1          15.0        7.5
Via1 to Via4       0.4         0.2
TopVia1            1.4         0.7
=================  ==========  ==========

Two grade results are measured and reported: DC current on the power grid
against these limits, and the layer and width of every clock trunk.


8 Test
======

Every flip-flop is a scan flip-flop, in eight chains stitched by placement.
Chain 7 holds the pclk domain and chains 0 to 6 the core domain, so no chain
crosses a domain. At the estimate of section 6.1 the core chains hold about
1,400 flip-flops each and chain 7 a few hundred, so one load takes about
70 us at 20 MHz (estimate). The clock gates are ``sg13g2_slgcp_1`` with
``scan_en`` on the scan enable. Revision 1.1 had 273 of them, in front of the
write buffers, the link table, the aging bitmaps, the completion queue
entries and the counters, and release 2.0 adds the 93 of section 12. In
the RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread, because the
chains are stitched after placement.


9 Cell budget
=============

The estimate by unit is listed below at ``WB_DEPTH`` = 4, where one step of
depth is about 650 cells. The completion queue of 128 entries replaces the
queue of eight in the egress line, and is itself an estimate until synthesis:
3,584 storage flip-flops, 128 clock gates, a 28-bit read mux of 128 ways
(about 1,200 cells) and its pointers, about 5,000 cells against about 400 for
eight entries.

=====================================================  ==============
Unit                                                   Cells
=====================================================  ==============
Ingress and parser                                     2,900
Context pipeline and CRC-32                            8,000
Aging bitmaps and expiry                               3,600
Aligner and cell manager                               5,300
Data store, four bank slices                           4,400
Label lookup                                           800
Egress, completion queue (128) and descriptor rings    8,600
APB, crossing, registers and counters                  2,800
Reset, tie-offs (common tie cells) and wrappers        800
Total                                                  37,200
=====================================================  ==============

The first synthesis replaced these figures. The measured count by unit at
``WB_DEPTH`` = 3 is listed below (runs 2 and B1 of the runs table).

=====================================================  ==============
Unit                                                   Cells
=====================================================  ==============
Datapath (``u_datapath``), of which                    32,888
  context pipeline, CRC-32 and aligner                 12,710
Egress and completion queue (``u_egress``)             12,002
Descriptor rings (``u_rings``)                         3,801
Registers and counters (``u_regs``)                    2,471
Label lookup and APB (``u_label``, ``u_apb``)          786
SRAM wrappers, top level and resets                    2,869
Total                                                  54,817
=====================================================  ==============

``WB_DEPTH`` was then set within its range of 2 to 6 to come nearest 32,000
cells, at no depth below the least that holds the throughput figures. At a
depth of 2 the workload accepted 0.998 words per cycle, so the depth is 3.
The block is 1.7 times the plan's estimate, because the context pipeline
keeps every in-flight context in a file of slots with its own forwarding
(seven at this synthesis, six from release 3.0), the completion queue has 128
entries, and aging decodes its two 512-bit bitmaps in flip-flops. It stays
within the ceiling of 64,000 cells.


10 Figures
==========

The testbench measures the throughput and latency figures whose limits are
given in :doc:`interface`, section 10. They are printed as below.

=============================  ==============================
Figure                         Run
=============================  ==============================
FIGURE in_words_per_cycle      ``+test=workload``
FIGURE out_words_per_cycle     ``+test=workload``
FIGURE frag_cycles             ``+test=frag_rate``
FIGURE eop_to_sop_cycles       ``+test=latency``
=============================  ==============================

The workload run is also the source of switching activity for power.


11 Protocol models
==================

The reassembly protocol and the context pipeline that reads and writes it are
model-checked in Murphi at the smallest size at which requests collide. The
message model follows one terminal on two fragment IDs, with loss, restarts,
expiry and egress, and checks cell ownership, the sequence rule and the
completion queue. The pipeline model follows the context pipeline cycle by
cycle for two contexts, with the forwarding stated above, for fragments of
one context back to back and interleaved and for an expiry racing a fragment.
The slot model follows the file of in-flight contexts, with every stall that
can hold a slot, and bounds its occupancy at five busy slots of the six.
What each model checks, what it leaves out and what it found are given in
:doc:`models`. ``make model`` runs them outside CI.


12 Power and clock gating
=========================

12.1 Power at the workload
--------------------------

Revision 1.1 draws 56.62 mW at the workload (sign-off run R2, typical corner)
and the baseline of release 2.0, which is 1.1 with AGE_PERIOD written plainly,
draws 57.23 mW (run P0). The breakdown of the baseline is recorded in the
run record of the power breakdown and summarized below by kind.

=====================================  ========  =======
Kind                                   mW        Share
=====================================  ========  =======
Flip-flops, 5,827 free on core_clk     28.20     49%
Flip-flops, 6,828 behind gates         1.40      2%
Flip-flops on pclk                     0.22      0%
Clock network (root, trunks, leaves)   11.44     20%
SRAM macros                            11.61     20%
Other logic                            4.35      8%
=====================================  ========  =======

A free flip-flop draws 4.84 uW and a gated one 0.21 uW, most of it on the
clock pin, and the leaf buffers of the free clock add 1.10 uW for each free
flip-flop against 0.04 uW behind a gate. Release 2.0 therefore gates every
register group that takes a new value in few cycles.

12.2 Gates
----------

Every gate is a ``bru_clock_gate`` with ``scan_en`` on its test enable, so a
shift opens every gate. One gate serves one enable group, the registers that
load under one condition or under the conditions of one register file entry.
Where a gate covers several conditions, the registers keep their own load
conditions inside it (the slot file, CTRL and AGE_PERIOD, the label results).
The enable is the load condition that the RTL of 1.1 already had, or, for
the groups of section 12.3, the valid of the stage that feeds it or a read in
the cycle before.

A gate draws 1.74 uW on its own and its enable logic about 8 uW, and a gated
register that stays closed saves about 5.7 uW a flip-flop with its leaf
buffers, so a gate pays for itself where n(1 − d) is 1.7 or more for n
flip-flops at duty d. A
group is gated where it has at least 24 flip-flops and its estimated saving is
at least 0.08 mW. Counters and state registers are left on the free clock by
choice, because they load in most cycles or in few bits: 581 flip-flops in 149
groups of 24 or fewer, which draw 2.75 mW in all. The pclk domain stays free
as well, because its largest group would save 0.05 mW.

The gates are listed below, generated by ``scripts/gating_plan.py``. The
duty is the share of cycles at the workload in which the group takes a new
value (duty run D1), or for an SRAM capture the share of cycles after a read.
The saving is the group's power in run P0 plus its leaf share, times
(1 − d), less the power of the same registers behind a closed gate, the gate
and its enable.

================  ==============  =====  =====  =====  =========  =========  ================================================
Unit              Gate            Gates  Flops  Duty   Before mW  Saving mW  Enable
================  ==============  =====  =====  =====  =========  =========  ================================================
context pipeline  slot            7      980    0.048  4.455      4.978      index, header, clear, data, reload or label load
context pipeline  read            1      128    0.013  0.567      0.660      context read a cycle before
context pipeline  stage1          1      51     0.031  0.207      0.235      fragment or expiry taken
context pipeline  stage2          1      111    0.031  0.454      0.525      stage 1 valid
context pipeline  info3           1      83     0.031  0.352      0.402      stage 2 valid
context pipeline  info4           1      98     0.031  0.415      0.476      first word in stage 3
context pipeline  info5           1      47     0.031  0.198      0.222      first word in stage 4
context pipeline  info6           1      32     0.031  0.137      0.150      first word in stage 5
context pipeline  word1 to word4  4      284    0.715  1.974      0.586      word valid of the stage before
context pipeline  stage5          1      205    0.715  1.306      0.409      word valid in stage 4
context pipeline  stage6          1      258    0.715  1.466      0.468      word valid in stage 5
bank slices       capture         4      256    0.175  1.207      1.138      bank read a cycle before
ingress           main            1      79     0.715  0.518      0.156      word taken into the main register
ingress           skid            1      79     0.000  0.405      0.462      word taken into the skid register
parser            first           1      64     0.031  0.261      0.298      fragment header taken
parser            label           1      48     0.009  0.192      0.223      lookup sent
cell manager      free            1      264    0.099  1.254      1.323      cell taken from the map or released
cell manager      chain           1      60     0.000  0.294      0.335      chain queued
completion        entry           4      280    0.016  1.134      1.321      record written or its label result taken
completion        result          1      64     0.009  0.245      0.289      label result returned
completion        queue           1      28     0.016  0.116      0.129      record popped
egress            packet          1      45     0.017  0.187      0.213      packet waiting while the reader is free
egress            side            2      92     0.033  0.403      0.448      stage before loaded a cycle before
egress            commit          1      37     0.016  0.156      0.175      tlast handshake
egress            queue head      1      28     0.016  0.115      0.128      head register load
egress output     store           3      330    0.000  1.615      1.865      FIFO entry written
egress output     skid            1      110    0.000  0.554      0.637      skid entry written
egress output     output          1      110    0.686  0.626      0.215      output register load
rings             ring            32     480    0.031  2.283      2.297      reserve, commit or pop of the ring
rings             write           1      41     0.016  0.171      0.194      descriptor commit
rings             capture         1      32     0.016  0.135      0.150      port B read a cycle before
response output   store           5      165    0.000  0.804      0.895      FIFO entry written
response output   skid            1      33     0.000  0.161      0.179      skid entry written
response output   output          1      33     0.016  0.139      0.155      output register load
label lookup      row             1      32     0.025  0.159      0.171      label table read a cycle before
label lookup      key             1      40     0.009  0.153      0.177      lookup request
label lookup      compare         1      24     0.009  0.092      0.102      second row read
registers         access          1      43     0.004  0.190      0.217      APB request taken
registers         read            1      32     0.000  0.155      0.172      register or table read done
registers         config          1      40     0.000  0.196      0.221      write of CTRL or AGE_PERIOD
All                               93     5,246                    23.396
================  ==============  =====  =====  =====  =========  =========  ================================================

The slot gate's duty is that of the whole slot file, so its estimate is low.
The 273 gates of 1.1 stay as they are.

The table is the plan of release 2.0, whose slot file had seven slots, and
is kept as drawn from runs P0 and D1. The script now takes the number of slot
gates from the RTL, one a slot, so release 3.0 has six slot gates and 92
gates in all (section 13.4).

A gate in front of flip-flops with an asynchronous reset value is also open
while the core reset is asserted. The reset acts on the flip-flops without a
clock, but a simulation that starts with the reset already low sees no
falling edge, and such flip-flops would then keep their start values, as the
free map and AGE_PERIOD did in the first trial. With the gate open, every
clock edge in reset loads the reset values, as it did on the free clock.

12.3 Registers that now hold
----------------------------

Where a gate's enable is an existing load condition, no register changes when
it loads, only how its clock arrives. The groups below loaded in every cycle
in 1.1 and now keep their old value in the cycles that the enable leaves out.
None of them is read in those cycles, for the reasons given.

=============================  ==========================================================================
Group                          Why the held value is never read
=============================  ==========================================================================
SRAM captures                  ``read_image``, the bank ``read_capture``, ``b_capture`` of the rings and
                               the label ``row``. Every SRAM changes its output only on a read, because no
                               write has its read enable. A capture that loads in the cycle after each
                               read therefore holds the value that 1.1 captured, in every cycle.
Stage 2 group                  ``stage2``, the slot header copy and its sums are read by the header phase
                               and by ``info3``, both qualified by ``stage2_valid``, and ``live_valid``
                               and the reserve and return counts are zero without it.
``word1`` to ``word4``,        Each stage is read only by the next stage's registers, which load under its
stage 5 and stage 6 groups     valid one cycle later, and by the loads of the fragment images, which
                               require the word's valid and first flag. Bank pushes, takes, releases,
                               records and events are qualified by ``stage5_go`` or ``stage6_go``, and
                               ``link_valid`` is used by the cell manager only with ``take_valid``.
Ingress main register          Read by the parser while ``word_valid`` is set. An expiry injected with the
                               register empty reads the data, lengths and flags too, but the expiry path
                               uses none of them.
``free_first``,                Read for a take from the map, which needs ``free_any``. With the map empty
``free_select``                ``take_cell`` still shows ``free_first``, but no take happens without a
                               source. Every cycle that sets ``free_any`` or moves the first free cell takes
                               a cell from the map or releases one, which opens the gate.
Egress ``packet``              Read only while ``active`` is set, and ``active`` is set only by a start,
                               in a cycle in which a packet waits and the reader is free.
=============================  ==========================================================================

The egress sideband registers carry the packet fields one and two cycles
behind the packet registers. Their gates open in the cycle after the stage
before them loads, so they hold exactly the values that 1.1 gave them.

The equivalence checks prove the netlist equal to the RTL of 2.0, not to 1.1.
That the holds change nothing at the ports is shown by a lockstep simulation,
which runs the baseline RTL and the gated RTL side by side on the testbench's
cases and on random traffic with resets, stalls and table accesses, and
compares every output port in every cycle (:doc:`testplan`). In a four-state
simulation an unknown gate enable gives an unknown clock edge where 1.1's
multiplexer held the value, so such a run must preload the label table.

12.4 SRAM accesses
------------------

Each macro is enabled only for an access, so the access counts below are
what the function asks of it at the workload.

==============  ============  ==========================================================
Macro           Accesses      Against the function
==============  ============  ==========================================================
Banks 0 to 3    0.48 to 0.52  Reads 0.17 a bank, one per egress word. Writes 0.32 to 0.34
                a cycle       a bank, about twice the ingress words, because a fragment
                              whose offset is not a multiple of eight bytes writes every
                              stored word in two parts.
Context         0.031         Reads 0.013, one for each fragment that misses the slot file,
                              and write-backs 0.018, 0.57 for each fragment, when a dirty
                              slot is released. The initialisation pass after each reset
                              adds 512 writes.
Label table     0.025         Two rows for each labelled start, and table accesses.
Descriptors     0.016 a port  One write and one read for each delivered packet.
==============  ============  ==========================================================

The bank mask pins draw 1.68 mW, because the mask follows the pushed word's
byte mask whether or not a write is made. Holding the mask high while no
write is made changes no write, but most writes are partial words, so the
mask pins toggle only 9.4% less in simulation, about 0.16 mW. The hold was
tried and dropped: a fault in its logic on lane 7 only rewrites a byte that
the next part of the word writes again before any read, so it can never be
seen at the ports, and its mutant fell below the mutation bar. Holding the
data pins would need a register a bank and is not done. Merging the two parts of a word before the write would save about a
third of the bank power, but it changes the write path and the write fence,
which is an architecture change left out of this release.

12.5 Estimate and bound
-----------------------

The gates save an estimated 23.40 mW, so release 2.0 is estimated at
33.83 mW at the workload, 40% below revision 1.1. That is below the release's
bound of 50.9 mW, 10% under 1.1. The goal held at sign-off is 33.67 mW, the
estimate made while the bank masks were still held high, which is kept
rather than relaxed now that the hold is dropped.

The 132 spare flip-flops have their clock pins tied like their other inputs,
so they draw only leakage (0.5 nW each) and stay off the clock tree. An ECO
that takes one connects its clock pin to the nearest leaf, as revision 1.1
did.


13 Area of release 3.0
======================

Release 3.0 keeps the function of 2.0 at the ports and registers, its power,
its outline, macros and pins, and removes cells that the function does not
need, each at its cause. The cell area of 2.0 is 1,295,988 um\ :sup:`2`
(sign-off run S10), and its breakdown by kind and cause is recorded in run
record 15. The goal is 5% less, at most 1,231,190 um\ :sup:`2`, or the
estimate of section 13.7 where that is lower.

13.1 Cell area of release 2.0
-----------------------------

The kinds are found from the connectivity of the routed DEF by
``scripts/cell_breakdown.py``. They are listed below without fillers and
macros, as sign-off counts the cell area.

=====================================  ======  ==============  ======
Kind                                   Cells   um\ :sup:`2`    Share
=====================================  ======  ==============  ======
Flip-flops (all scan)                  12,796  813,201         62.7%
Synthesized logic, by unit             31,057  294,759         22.7%
Repair buffers                         7,198   52,772          4.1%
Clock tree                             2,618   28,169          2.2%
Hold cells                             2,416   25,605          2.0%
Tie cells                              2,743   19,908          1.5%
Scan enable tree                       2,384   17,990          1.4%
Spare cells                            696     11,365          0.9%
Clock gates                            366     11,289          0.9%
Trees of wide registers                1,261   9,217           0.7%
Other repair (fanout, slew, rebuilt)   1,011   8,767           0.7%
Port buffers                           350     2,945           0.2%
Total                                  64,896  1,295,988       100%
=====================================  ======  ==============  ======

The repair buffers hold the trees of the nets over the fanout limit of eight
(the selects of the wide read multiplexers and the records of the completion
queue) and the buffers that placement puts on long and late nets.

13.2 Tie cells
--------------

Every flip-flop of the kit has a reset pin, so each flip-flop without reset
needs a constant 1 on it (9,555 pins), and the SRAM wrappers tie their BIST,
mask and delay inputs (about 1,350 pins). Release 2.0 gave every load its own
tie cell and let repair merge neighbours, which left 1,492 tie cells with a
single load, among them one for each tied SRAM pin.

A tie cell holds its output through one transistor and has no timing in its
Liberty view. Its recovery after a disturbance was simulated at the slow
corner with the kit's transistor models. The table below gives the largest
load that recovers within the data slew limit of 0.8 ns and within 0.4 ns.

=====================  ===============  ===============  ==============
Cell                   Output           0.8 ns           0.4 ns
=====================  ===============  ===============  ==============
``sg13g2_tiehi``       2.4 kOhm         88 fF            44 fF
``sg13g2_tielo``       1.2 kOhm         136 fF           66 fF
=====================  ===============  ===============  ==============

A reset pin loads 4.83 fF and an SRAM mask pin 2.64 fF, and a signal wire
0.18 fF per um. The SRAM pins set the tighter bound, because their own slew
limit is 0.595 ns, which a ``sg13g2_tiehi`` meets up to about 65 fF. The
flow therefore groups the loads of each kind by the places of the pins
themselves, eight at most (the fanout limit) within a box of 100 um half
perimeter, and places one tie cell in the middle of each group. A group of
eight reset pins then takes at most about 75 fF, and one of eight SRAM pins
along the macro's edge, with its tie cell beyond the 40 um halo, about
46 fF. The tie cells and their nets are kept from repair, which would
otherwise give each SRAM pin a tie cell again. Layout run 18 has 1,494 tie
cells, 1,254 of them with eight loads, in 10,843 um\ :sup:`2`.

13.3 Scan enable distribution
-----------------------------

``scan_en`` drives the scan enable of all flip-flops and the test enable of
the clock gates, 13,015 pins in release 3.0. In the test protocol it changes
only between shift and capture, at least 10 ns after a clock edge (the shift
mode's input delay) and at most 50 ns before the next, so its tree has about
39 ns at the slow corner and no hold concern beyond its own delay. Release
2.0 left the tree to repair, which timed the port at the functional period
and built 2,384 buffers and inverters in chains up to 21 deep.

The tree is now built by the flow after placement, level by level from the
loads up, each buffer driving the eight loads of one group (the fanout
limit). The groups and buffers of each level are listed below.

=====  ======================  ================  ==========  ========
Level  Loads                   Group span        Buffer      Buffers
=====  ======================  ================  ==========  ========
1      enable pins             150 um            ``buf_1``   ~1,650
2      level 1 buffers         600 um            ``buf_2``   ~210
3      level 2 buffers         1,500 um          ``buf_8``   ~27
4      level 3 buffers         3,000 um          ``buf_16``  ~4
=====  ======================  ================  ==========  ========

The port's own net joins the top buffers along the strip and is left to
repair, which buffers it for slew. The nets of the levels below are kept
from repair, and their buffers may be sized. Sign-off holds ``scan_en``
constant in both modes, so the final layout stage times the tree at the
functional period with 2.0 ns of input delay, which is much tighter than
the shift protocol, and stops on a negative slack or on a slew over 0.8 ns at
any enable pin. Layout run 18 has 1,894 cells in the tree, 15,355
um\ :sup:`2`, with a setup slack of 1.866 ns and a worst slew of 0.423 ns.

13.4 Context slots
------------------

The slot file of the context pipeline has seven slots, and at most five are
ever busy. The slot model shows that six serve every legal input (section 11
and :doc:`models`), and the slot check holds every bench run and the stress
case to five busy slots. The seventh slot holds 146 flip-flops with their
forwarding and write-back logic, so release 3.0 has six. Synthesis gives 762
cells and 13,036 um\ :sup:`2` less, with the same select width (three bits)
and no slower path, and layout 146 scan flip-flops (9,290 um\ :sup:`2`) and
about 800 cells of logic less. No input can tell six slots from seven.

With the seventh slot, four surviving mutants of 2.0's draw disappear, all
on its logic (94, 103 and 105, which no input can reach, and 28). The sixth
slot, now the last, is reached by the stress case and by
``late_format_slot5``.

13.5 Hold padding
-----------------

Hold padding has two causes in 2.0. Most of it (1,277 of 2,416 cells) sits on
the shift paths of the scan chains, between registers on different leaves of
the clock tree, because the chains were stitched by place before the tree
existed. Most of the rest meets the SRAMs' hold times of up to 0.41 ns at the
fast corner on their write data, masks and addresses (829 cells).

After the tree is built, the flow stitches each chain again through the same
registers, leaf by leaf of the clock tree in the serpentine order of the
leaves. Consecutive registers on one leaf see the same edge, so their shift
path needs no padding, and only the changes of leaf remain (about 2,900
against 8,655). The bank SRAMs' clock pins move one level further up their
branch, so that their write data and masks, which come from the write
buffers, meet the macro's hold time. Their read paths gain the same time,
and their write paths keep over 1.2 ns of setup slack (run record 16). The
context SRAMs stay where they are, because their address and write-back
paths bind setup. With the leaves' slew aim of section 13.6, layout run 18
has 628 hold cells in 5,714 um\ :sup:`2`.

In 2.0 the worst setup path, from the completion count to the address of
``u_ctx_ram1``, carried a delay cell of 1.03 ns that hold repair had put on the
part that it shares with the short paths from the address registers. With
the hold margin and the 50 ps uncertainty unchanged, the final layout stage
reports the setup slack through every hold cell and stops if one lies within
1 ns of the limit. In run 18 the closest has 2.287 ns.

13.6 Other kinds
----------------

The clock tree (2.2%) drives eight sinks a leaf, the fanout limit. Its
builder aimed at 185 ps of slew wherever the rows had room, and the shared
tie cells gave it room: the tree grew to 34,855 um\ :sup:`2` in layout run
17. The leaves now aim at 0.22 ns at the slow corner, inside the sign-off
limit of 150 ps at the typical corner (the slow corner's slew was 1.69 times
the typical one in 2.0), and the tree of run 18 takes 27,835 um\ :sup:`2`.

The repair buffers (4.1%) were tried three ways without a saving: balanced
trees of the flow's own for every net over the fanout limit, which repair
then rebuilt or which cost 15,000 um\ :sup:`2` more when kept; placement
that gives spare slack back as area; and placement without timing, which adds
its buffers later instead. Synthesis at its high effort saved
5,900 um\ :sup:`2` of logic and was first not taken further; the fourth
attempt takes the highest effort (run record 18). The flip-flops (62.7%)
are the kit's smallest scan flip-flop, and the spare cells and clock gates
stay as planned.

13.7 Estimate and result
------------------------

The saving of each change is listed below against 2.0, as estimated before
the layout and as measured in layout runs 18, 19 and 23. Run 19's synthesis
keeps the synchronizers' borders, which run 18's did not (run record 17,
section 1), and its placement, clock tree and hold cells differ from run
18's. Run 23 is the layout of release 3.0: synthesis at its highest effort,
spare setup slack given back as area in placement and repair, bands under
the supply straps filled to at most 40%, and diodes at the SRAM inputs of
long nets (run record 18).

=====================================  ==========  ==========  ==========  ==========
Change                                 Estimate    Run 18      Run 19      Run 23
=====================================  ==========  ==========  ==========  ==========
Shared tie cells                       -9,100      -9,065      -9,000      -8,797
Scan enable tree                       -3,300      -2,635      -1,399      -3,301
Six context slots                      -13,000     -16,216     -16,087     -21,315
Chains by clock leaf, bank SRAM clock  -11,000     -19,891     -14,699     -17,564
Clock tree                             +3,700      -334        +6,034      +742
Repair, ports, gates, spares           0           -1,185      +466        +2,203
Release 3.0                            1,263,300   1,246,662   1,261,307   1,247,955
=====================================  ==========  ==========  ==========  ==========

The six slots' line counts their flip-flops and logic, and in run 23 also
the highest synthesis effort (5,112 um\ :sup:`2` of logic less than run 19).
The hold line gained from the leaves' slew aim as well. Run 18 is 3.8% below
2.0, run 19 2.7% and run 23 3.7%, short of the goal of 1,231,190
um\ :sup:`2` by 15,472, 30,117 and 16,765 um\ :sup:`2`. Runs 19 and 23
meet the plan's estimate. Between runs 18 and 19 the clock tree (6,368
um\ :sup:`2`) and the hold cells (5,192 um\ :sup:`2`) differ; run 23 took
5,292 um\ :sup:`2` off run 19's tree and 1,902 off the scan enable tree by
smaller cells where slack was spare. After these four changes the goal was
still open, with the repair buffers, which the fanout limit and the slow
corner's slew limit call for, and the clock tree as its limits. The change
of section 13.8 meets it in layout run 24.

13.8 Completion queue entries
-----------------------------

After run 23 the flip-flops were 64.5% of the cell area, and the largest
group of them was the completion queue: 128 entries of 28 bits and a head
register, 3,627 flip-flops. Each entry held the packet's 12-bit length only
to find the last word and to fill the descriptor. The entry now holds the
offset of the last byte in the tail cell (7 bits), the cell manager marks
the tail cell of every chain (section 2.6), and the descriptor's length is
counted at the output (section 2.9). The completion records drop the same
five bits, and the length leaves the packet register, the word sideband and
the output FIFO. Nothing changes at the ports or registers.

The synthesis figures by unit are listed below, before and after the change,
at the highest effort.

==================================  ==========  ==========  ==========  ==========
Unit                                Flip-flops  Flip-flops  Area        Area
                                    before      after       before      after
==================================  ==========  ==========  ==========  ==========
Completion queue                    3,627       2,982       220,886     182,729
Cell manager, with the tail marks   1,296       1,424       107,808     117,663
Completion records                  397         372         33,832      32,229
Rest of egress                      818         722         49,008      47,268
Whole block                         12,666      12,028      956,138     924,433
==================================  ==========  ==========  ==========  ==========

The estimate of the saving is the synthesis area, 31,705 um\ :sup:`2`, and
the scan swap of the 638 flip-flops that go (14.52 um\ :sup:`2` each, the
difference between ``sg13g2_sdfrbpq_1`` and ``sg13g2_dfrbpq_1``), 9,261
um\ :sup:`2`, so 40,966 um\ :sup:`2` in all, and 1,206,989 um\ :sup:`2`
for release 3.0 against run 23. The goal stays the 5% bound, because the
plan's estimate of section 13.7, 1,263,300 um\ :sup:`2`, is higher.

Layout run 24 places 1,202,708 um\ :sup:`2`, 45,247 less than run 23, 7.2%
below 2.0 and 28,482 um\ :sup:`2` under the goal. Its kinds of cell area
are listed below against run 23, by ``scripts/cell_breakdown.py``.

==================================  ==========  ==========  ==========
Kind                                Run 23      Run 24      Change
==================================  ==========  ==========  ==========
Flip-flops                          805,234     764,828     -40,406
Synthesized logic                   281,411     283,802     +2,391
Repair buffers                      55,708      53,951      -1,757
Clock tree                          28,911      24,623      -4,288
Hold cells                          8,041       10,656      +2,615
Tie cells                           11,111      10,357      -754
Scan enable tree                    14,689      13,748      -941
Spare cells                         11,365      10,778      -587
Clock gates                         11,258      11,289      +31
Trees of wide registers             8,375       7,980       -395
Other repair and diodes             8,497       7,510       -987
Port buffers                        3,355       3,186       -169
Total                               1,247,955   1,202,708   -45,247
==================================  ==========  ==========  ==========

The flip-flops fell by the 638 of the change. The placement differs from
run 23's, so the clock tree, the hold cells and the repair moved by a few
thousand um\ :sup:`2` each, partly against each other.
