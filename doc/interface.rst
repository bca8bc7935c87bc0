.. =============================================================================
.. interface.rst : ports, registers and behaviour of the BRU
.. =============================================================================

############################
BRU interface specification
############################

The BRU takes return-link encapsulation (RLE) fragments from 64 logged-on
terminals on a 64-bit stream, rebuilds their packets in a store of 128 cells,
checks each packet's length and its CRC-32 or sequence number, looks up the
downlink beam and class of its label, and sends the packet out on a second
64-bit stream. A descriptor of every packet sent is placed in one of 32
per-beam rings, which the downlink scheduler pops over the descriptor port.
Software loads the label table and reads the counters over APB.

This document gives what can be seen at the ports and registers. The internal
structure, budgets and floorplan are in the BRU design specification, and the
protocol models in :doc:`models`.


1 Ports
=======

1.1 Interfaces
--------------

Every port belongs to one interface, and the interface sets its clock, its
edge of the outline and its timing budget. The table below lists them. The
budget is the external input delay and output delay, in nanoseconds after the
clock edge, that the block must meet in the functional mode.

Cycles are counted on the clock of the port. An output that changes N cycles
after a handshake changes with the Nth rising edge of its clock after the edge
on which the handshake completes.

=====================  =====  ==========  ============  ============
Interface              Edge   Clock       Input         Output
=====================  =====  ==========  ============  ============
Ingress stream         North  core_clk    3.5 ns        3.5 ns
Egress stream          South  core_clk    3.9 ns        3.9 ns
Descriptor port        South  core_clk    4.3 ns        4.3 ns
APB                    West   pclk        11.0 ns       11.0 ns
Clocks and resets      West   none        asynchronous  none
Test                   West   both        shift only    shift only
=====================  =====  ==========  ============  ============

Every port is driven by an ``sg13g2_buf_4`` and loads its neighbour with
20 fF. Every output comes from a flip-flop. Every input goes straight to a
flip-flop or to the enable of the clock gate in front of it (``s_axis_tvalid``
opens the gates of the ingress register and skid entry), except
``m_axis_tready`` and ``dsc_rsp_ready``, which drive the load enables and clock
gates of a two-entry output stage, and ``m_axis_tready`` also the gate of the
descriptor commit register. In the scan shift mode every port has 10 ns of
input and output delay at 20 MHz.

1.2 Ingress stream
------------------

The ingress stream is an AXI4-Stream slave. One stream packet carries exactly
one PPDU, first byte in lane 0 (``s_axis_tdata[7:0]``). Its ports are listed
below.

=================  =====  =====  ==================================================
Port               Dir    Bits   Function
=================  =====  =====  ==================================================
s_axis_tdata       in     64     PPDU bytes, byte n of a word in bits 8n+7 to 8n
s_axis_tkeep       in     8      byte enables, used on the last word only
s_axis_tlast       in     1      last word of the PPDU
s_axis_tvalid      in     1      word valid
s_axis_tready      out    1      word accepted when valid and ready are both 1
s_axis_tuser       in     6      terminal ID, taken from the first word
=================  =====  =====  ==================================================

The source must hold ``tkeep`` at all ones on every word but the last, and on
the last word the enabled bytes must be contiguous from lane 0. A stream
packet whose last word has no byte enabled is malformed (FORMAT). Other
patterns are outside this specification. ``s_axis_tready`` is registered and
backed by a two-word skid buffer, and the source must accept that it falls at
any time. It is low while the core domain is in reset or initialising, and
otherwise falls only for the causes listed below. The first word of a stream
packet carries the PPDU header, and the later words are its body.

==============================================  ==============  ====================================
Cause                                           Words held      Until
==============================================  ==============  ====================================
a write buffer that the next words need is      every word      the buffer has room
full (section 9)
four completed packets wait for their label     every word      one of them has left
result or for their writes to drain
three aborted packets wait to return their      every word      one chain has been returned
cells
the label unit holds the input for a table      first word      one fragment slot (two cycles)
access (section 6.3)
an expiry has waited 64 cycles for an idle      first word      two cycles
slot (section 7)
the stream packet before was one word long      first word      one cycle
fewer than 32 cells are neither taken nor       first word of   an end PPDU or a completed packet
reserved, and an end PPDU or a completed        a start or      in progress has been dealt with
packet is in progress                           full PPDU
==============================================  ==============  ====================================

The one-word rule keeps every fragment at two cycles or more.

1.3 Egress stream
-----------------

The egress stream is an AXI4-Stream master that carries each delivered packet's
PDU, byte 0 in lane 0. Its ports are listed below.

=================  =====  =====  ==================================================
Port               Dir    Bits   Function
=================  =====  =====  ==================================================
m_axis_tdata       out    64     PDU bytes, byte n of a word in bits 8n+7 to 8n
m_axis_tkeep       out    8      all ones except on the last word
m_axis_tlast       out    1      last word of the packet
m_axis_tvalid      out    1      word valid
m_axis_tready      in     1      word taken when valid and ready are both 1
m_axis_tdest       out    5      downlink beam, constant over the packet
m_axis_tuser       out    16     packet number, constant over the packet
=================  =====  =====  ==================================================

On the last word ``m_axis_tkeep`` holds ((length - 1) mod 8) + 1 ones from
lane 0, where length is the PDU length in bytes. Once ``m_axis_tvalid`` is
high it stays high, with all other outputs stable, until the word is taken.

1.4 Descriptor port
-------------------

The descriptor port has a request channel, on which the scheduler pops a
ring, and a response channel, which returns the popped descriptor. Both
follow the valid and ready rule of AXI4-Stream. The ports are listed below.

=================  =====  =====  ==================================================
Port               Dir    Bits   Function
=================  =====  =====  ==================================================
dsc_req_valid      in     1      pop request valid
dsc_req_ready      out    1      pop request accepted when valid and ready are 1
dsc_req_beam       in     5      ring to pop
dsc_rsp_valid      out    1      response valid
dsc_rsp_ready      in     1      response taken when valid and ready are both 1
dsc_rsp_data       out    32     descriptor (section 5.2), 0 when empty
dsc_rsp_empty      out    1      the ring held no committed descriptor
dsc_nonempty       out    32     bit b is 1 while ring b holds a committed entry
=================  =====  =====  ==================================================

1.5 APB
-------

The APB port is an APB3 slave on pclk with wait states and error
response. Its ports are listed below.

=================  =====  =====  ==================================================
Port               Dir    Bits   Function
=================  =====  =====  ==================================================
apb_psel           in     1      select
apb_penable        in     1      access phase
apb_pwrite         in     1      1 for a write
apb_paddr          in     12     byte address, word aligned (section 6.1)
apb_pwdata         in     32     write data
apb_prdata         out    32     read data, valid with apb_pready
apb_pready         out    1      transfer ends, high for one pclk cycle
apb_pslverr        out    1      error response, valid with apb_pready
=================  =====  =====  ==================================================

1.6 Clocks, resets and test
---------------------------

The remaining ports are listed below.

=================  =====  =====  ==================================================
Port               Dir    Bits   Function
=================  =====  =====  ==================================================
core_clk           in     1      core clock, 115 MHz (8.6956 ns)
core_rst_n         in     1      core domain reset, active low, asynchronous
pclk               in     1      APB clock, 40 MHz (25 ns), asynchronous to core_clk
preset_n           in     1      APB domain reset, active low, asynchronous
scan_en            in     1      scan enable, 0 in the functional mode
test_mode          in     1      bypasses the reset synchronizers (section 8.4)
scan_in            in     8      scan chain inputs, chain 7 on pclk
scan_out           out    8      scan chain outputs, no functional data
=================  =====  =====  ==================================================

pclk may stop between APB transfers. In the scan shift mode both clocks run
at 20 MHz with ``scan_en`` and ``test_mode`` at 1.


2 Fragment format
=================

2.1 PPDU header
---------------

The fragment format follows the RLE clause of ETSI EN 301 545-2. Bytes are
numbered in stream order from 0. The header is two bytes, or four for a start
PPDU, and its fields are listed below.

=========  ======  =================  ==============================================
Byte       Bits    Field              Meaning
=========  ======  =================  ==============================================
0          7       S                  start indicator
0          6       E                  end indicator
0, 1       10:0    PPDU_Length        {byte0[5:0], byte1[7:3]}, bytes after header
1          2:0     fragment ID        when S and E are not both 1
1          2:1     label type         full PPDU (S = 1, E = 1) only
1          0       T                  full PPDU only, 1 suppresses the protocol type
2          7       use CRC            start PPDU, 1 for CRC-32, 0 for sequence number
2, 3       11:0    Total_Length       start PPDU, {byte2[6:0], byte3[7:3]}
3          2:1     label type         start PPDU only
3          0       T                  start PPDU only
=========  ======  =================  ==============================================

S and E give the PPDU kind: start (1, 0), continuation (0, 0), end (0, 1) and
full (1, 1). PPDU_Length counts the bytes after the header, which is two bytes
long, or four for a start PPDU. The stream packet must hold exactly the header
and PPDU_Length bytes, counted with the last word's ``tkeep``. A stream packet
too short to hold its header, or of the wrong length, is malformed
(FORMAT).

2.2 ALPDU
---------

The PPDU payloads of one packet, joined in order, form its ALPDU. The ALPDU of
a full PPDU is its payload. The ALPDU is built as below.

===============  ==============================================================
Part             Size
===============  ==============================================================
Protocol type    0 bytes when T = 1, else 2 bytes, or 1 byte when CTRL.PTYPE_COMP = 1
Label            6 bytes for label type 0, 3 for type 1, none for type 2
PDU              the stored and delivered packet
Trailer          fragmented ALPDU only, CRC-32 (4 bytes) or sequence number (1 byte)
===============  ==============================================================

Label type 3 is malformed (FORMAT). A full PPDU carries no trailer and no
Total_Length. The label is read with its first byte as the most significant.
The protocol type maps to the descriptor's protocol code as listed below.

========================================  ====
Protocol type                             Code
========================================  ====
0x0800, or 0x0D when compressed           0
0x86DD, or 0x11 when compressed           1
any other value                           2
suppressed (T = 1)                        3
========================================  ====

2.3 Lengths
-----------

Total_Length counts the whole ALPDU, trailer included, and is at most 4095.
The PDU length of a fragmented packet is Total_Length less the protocol type,
label and trailer sizes. The PDU length of a full PPDU is PPDU_Length less the
protocol type and label sizes. A PDU length of 0 or less is malformed
(FORMAT). A start PPDU must carry the protocol type and label whole, and one
that ends inside them is malformed (FORMAT). Past them a fragment boundary may
fall anywhere in the ALPDU, the trailer included, so the trailer is the last 4 bytes (or last byte) of the reassembled
ALPDU, whichever fragments carried them. The received length of a packet is
the sum of the PPDU_Length values of its fragments. The descriptor length is the PDU length.

2.4 CRC-32 and sequence number
------------------------------

The CRC-32 uses polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final XOR (check value 0x0376E6E7 for the ASCII string
"123456789"). It covers every ALPDU byte before the trailer, protocol type and
label included, and the trailer carries it most significant byte first.

The sequence number is kept per context as an 8-bit expected value and a valid
flag. Both are preserved through starts, aborts and expiry, and only the
context initialisation after a core reset clears the valid flag. At an end
PPDU of a LIVE context whose start chose the sequence trailer, the received
number (the last byte of the ALPDU) is compared with the expected value if
the flag is set, and a difference is a CHECK drop. The expected value then
becomes the received number plus 1 (mod 256) and the flag is set, even after a
mismatch and whatever the other checks found. End PPDUs on IDLE or DISCARD
contexts and malformed end PPDUs leave the sequence state unchanged. So does
the end of a packet whose fragments carried no ALPDU byte at all, which has
no received number. Such a packet is always a LENGTH drop, because its
Total_Length is at least 2.

2.5 Worked example
------------------

Terminal 9 sends a 10-byte IPv4 PDU (bytes 0x00 to 0x09) as fragment ID 5,
with a 2-byte protocol type 0x0800, the 3-byte label 0xC0FFEE and a CRC-32
trailer, in a start PPDU of 8 ALPDU bytes and an end PPDU of 11. The ALPDU is
19 bytes long and its CRC-32 over the first 15 bytes is 0xCD1ACB37. The stream
words are listed below, with ``s_axis_tuser`` = 9.

=======  =======================  =====  =====  ==========================================
PPDU     tdata                    tkeep  tlast  Bytes in stream order
=======  =======================  =====  =====  ==========================================
start    0xFFC000089A804580       0xFF   0      80 45 80 9A 08 00 C0 FF
start    0x00000000020100EE       0x0F   1      EE 00 01 02
end      0x0807060504035D40       0xFF   0      40 5D 03 04 05 06 07 08
end      0x00000037CB1ACD09       0x1F   1      09 CD 1A CB 37
=======  =======================  =====  =====  ==========================================

Unused lanes of a last word are shown as 0 here, and the block ignores them.
With CTRL.PTYPE_COMP = 0 and a table entry for 0xC0FFEE with beam 5 and
class 1 (section 4.2), the packet leaves as two words (0x0706050403020100 and
0x0000000000000908 with ``tkeep`` 0x03), ``tdest`` = 5, and its descriptor is
0x0000400A when it is the first packet after reset.

A full PPDU with T = 1, label type 2 and the 5-byte PDU A0 to A4 is the single
word 0x00A4A3A2A1A02DC0 with ``tkeep`` 0x7F. It takes the default route and
protocol code 3.


3 Reassembly
============

3.1 Contexts
------------

A packet in progress is kept in a context, indexed by {terminal ID, fragment
ID}, which gives 512 contexts. A full PPDU needs no context. A context is in
one of three states: IDLE, LIVE (a packet is being stored) or DISCARD (the
rest of a dropped packet is swallowed). Every context is IDLE after the
initialisation that follows a core reset. The fragments act on a context as
listed below.

=============  =======  ==================================================================
PPDU           State    Action
=============  =======  ==================================================================
start          IDLE     cells reserved and LIVE, or NOCELL drop and DISCARD if too few are free
start          LIVE     old packet aborted (ABORT_RESTART), then as on IDLE
start          DISCARD  as on IDLE, nothing counted for the swallowed packet
continuation   IDLE     fragment dropped (DROP_IDLE)
continuation   LIVE     payload stored, length checked
continuation   DISCARD  swallowed, nothing counted
end            IDLE     fragment dropped (DROP_IDLE)
end            LIVE     payload stored, packet checked and completed or dropped, IDLE
end            DISCARD  swallowed, nothing counted, IDLE
malformed      any      packet aborted, FORMAT, IDLE
=============  =======  ==================================================================

The received length is compared with Total_Length at every fragment. The first
fragment that takes it past Total_Length drops the packet (LENGTH), frees its
cells and leaves the context in DISCARD, or IDLE if it was the end. At the end
PPDU the received length must equal Total_Length, then the CRC-32 or sequence
number must match, then the label must have been found. A full PPDU reserves
cells, is looked up and stored, and completes at once.

A malformed fragment is not treated as a start even when S = 1. It aborts the
packet of its context, frees the cells and is counted as FORMAT only. A stream
packet too short to carry a fragment ID affects no context.

3.2 Result rule
---------------

Every outcome seen at the ports and registers is as if the fragments were
processed whole, one at a time, in the order in which their last words were
accepted. This holds at the full fragment rate, for fragments of one context
back to back and for fragments of one context interleaved with others (A, B,
A). Packets leave on the egress stream in the order in which their end PPDUs
(or full PPDUs) were accepted, less the packets that are dropped.

3.3 Cells
---------

The store holds 128 cells of 128 bytes. A start or full PPDU reserves
ceil(PDU length / 128) cells against the count of cells that are neither
taken nor reserved. If too few are left the packet is dropped whole (NOCELL),
so the store never blocks the ingress stream. A packet never takes more cells
than it reserved. The cells of a dropped, aborted or expired packet are
freed, and those of a delivered or ring-dropped packet are freed as egress
reads or skips them.

3.4 Drops and counters
----------------------

Every event below has a 32-bit saturating counter (section 6). A packet that
is dropped counts exactly one cause. At an end PPDU the causes rank FORMAT,
LENGTH, CHECK, LABEL. At a full PPDU they rank FORMAT, NOCELL, LABEL. At a
start they rank FORMAT, LENGTH, NOCELL. A start counts NOCELL when too few
cells are free, and its label miss is counted only
at its end, if the packet gets there.

=====  =================  =======  ===========================================================
Bit    Event              Address  Counted when
=====  =================  =======  ===========================================================
0      FRAG               0x100    a stream packet is parsed (after the discard that follows reset)
1      DELIVERED          0x104    a packet's last word is taken on the egress stream
2      DROP_FORMAT        0x108    a fragment is malformed (section 2)
3      DROP_LENGTH        0x10C    received length exceeds Total_Length, or differs at the end
4      DROP_CHECK         0x110    CRC-32 or sequence number mismatch
5      DROP_IDLE          0x114    a continuation or end PPDU meets an IDLE context
6      DROP_NOCELL        0x118    too few free cells at a start or full PPDU
7      DROP_LABEL         0x11C    the label is not in the table
8      DROP_RING          0x120    the beam's ring is full when egress starts the packet
9      ABORT_RESTART      0x124    a start PPDU meets a LIVE context
10     EXPIRED            0x128    aging expires a LIVE or DISCARD context
=====  =================  =======  ===========================================================

A counter follows its events with a delay, so a read that meets an event in
flight returns the count before or after it (order free). With no other
traffic in the block the delays are as follows. A drop other than LABEL and
RING, and ABORT_RESTART, are counted with the 10th rising edge of core_clk
after the acceptance of the fragment's last word, so a full PPDU's NOCELL,
for example, is counted after its last word and not at its parse. FRAG is
counted after the fragment's first word is parsed. DELIVERED is counted with
the 3rd edge after the last-word handshake on the egress stream. DROP_LABEL
is counted when the packet completes, after its lookup and its write fence,
13 edges after the last word of an end PPDU. DROP_RING is counted when egress
takes the packet from the completion queue (section 5.1), after every packet
ahead of it. EXPIRED is counted when the expiry's pseudo-fragment leaves the
context pipeline. Holds of the ingress stream (section 1.2) and fragments
ahead in the pipeline add to these delays. A read that starts once no word
has been accepted for 16 cycles, no packet waits for egress or is on the
egress stream, and no aging pass is in progress returns every event exactly.


4 Label lookup
==============

4.1 Route
---------

A start or full PPDU with a label is looked up in the label table, and the
entry found gives the packet's beam and class. A PPDU without a label (type 2)
takes CTRL.DEFAULT_BEAM and CTRL.DEFAULT_CLASS. The label, the default route
and CTRL.PTYPE_COMP are taken when the start or full PPDU is parsed, and later
register writes do not change a packet in progress.

4.2 Table entry
---------------

The table has 512 rows of 32 bits in two ways of 256 sets. Row r is way
r div 256, set r mod 256. An entry is laid out as below.

=======  ======  =========================================================
Bits     Field   Meaning
=======  ======  =========================================================
31       VALID   entry in use
30:26    BEAM    downlink beam, 0 to 31
25:24    CLASS   class of service
23:0     TAG     key of the label (section 4.3)
=======  ======  =========================================================

4.3 Key and hash functions
--------------------------

Let L be the label, with its first byte most significant. The key is a 24-bit
tag.

* 6-byte label: TAG = L[47:24] XOR L[23:0].
* 3-byte label: TAG = L[23:0].

Each way has its own hash of the tag, with rotl(x, n) a rotation left of the
byte x by n bits.

* set0 = TAG[7:0] XOR TAG[15:8] XOR TAG[23:16]
* set1 = TAG[7:0] XOR rotl(TAG[15:8], 1) XOR rotl(TAG[23:16], 2) XOR 0x5A

A lookup reads row set0 of way 0 and row set1 of way 1, which are rows set0
and 256 + set1. It hits on a row that is valid and whose TAG equals the key,
and way 0 wins if both hit. A miss drops the packet (LABEL). Software may
place each label in either of its two rows, and may move a label to its other
row to make room.

The worked example below uses one label of each size.

.. list-table:: Worked example of the key and hash functions
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - 6-byte label 0x0A1B2C3D4E5F
     - 3-byte label 0xC0FFEE
   * - TAG
     - 0x0A1B2C XOR 0x3D4E5F = 0x375573
     - 0xC0FFEE
   * - TAG[23:16], TAG[15:8], TAG[7:0]
     - 0x37, 0x55, 0x73
     - 0xC0, 0xFF, 0xEE
   * - set0
     - 0x73 XOR 0x55 XOR 0x37 = 0x11
     - 0xEE XOR 0xFF XOR 0xC0 = 0xD1
   * - rotl(TAG[15:8], 1), rotl(TAG[23:16], 2)
     - 0xAA, 0xDC
     - 0xFF, 0x03
   * - set1
     - 0x73 XOR 0xAA XOR 0xDC XOR 0x5A = 0x5F
     - 0xEE XOR 0xFF XOR 0x03 XOR 0x5A = 0x48
   * - Way 0 row and APB address
     - 17, 0x844
     - 209, 0xB44
   * - Way 1 row and APB address
     - 351, 0xD7C
     - 328, 0xD20
   * - Entry for the route given
     - 0xC6375573 (beam 17, class 2)
     - 0x95C0FFEE (beam 5, class 1)

4.4 Aliasing
------------

A 3-byte label is identified exactly among 3-byte labels. Because the entry
holds 24 tag bits and no label size, a lookup of either size hits any valid
entry with the same TAG. A 6-byte label that was never loaded therefore hits
a loaded entry when its folded TAG equals that entry's TAG. For labels that
are uniformly random, this happens with probability N / 2^24 for N loaded
entries, at most 3.1e-5 for a full table and 3.8e-6 for 64 entries.
Software should not load 3-byte and 6-byte labels whose tags are equal.


5 Egress and descriptors
========================

5.1 Egress order
----------------

Completed packets wait in a completion queue of 128 entries, one per cell, so
the store fills before the queue and the queue never overflows. The egress
reader takes them in completion order. For each it reserves a slot in the
beam's ring. If the ring already holds 16 committed and reserved entries the
packet is dropped (DROP_RING) and its cells freed, without any word on the
egress stream. Otherwise the packet is sent and given the next packet number.
Packet numbers count packets given a ring slot, start at 0 after a core reset
and wrap at 16 bits.

The reader runs up to five words ahead of the words taken on the egress
stream, three in its output FIFO and two in the output stage. It reserves a
packet's ring slot, or drops the packet, when it takes the packet from the
completion queue, and it frees each cell when it reads the cell's last word.

5.2 Descriptor format
---------------------

The descriptor is written to the ring when the packet's last word is taken on
the egress stream. Its fields are listed below.

=======  =============  ===========================================
Bits     Field          Meaning
=======  =============  ===========================================
31:16    PACKET         packet number, as on m_axis_tuser
15:14    CLASS          class from the label entry or default route
13:12    PROTOCOL       protocol code (section 2.2)
11:0     LENGTH         PDU length in bytes
=======  =============  ===========================================

5.3 Rings and pops
------------------

Each ring has 16 slots, a head, a committed count and a reserved count.
A slot is reserved when egress starts a packet and committed when its last
word is taken. Pops and ``dsc_nonempty`` use the committed count, and the full
test uses the sum of both counts, so a pop never returns a slot that is
reserved but not yet written.

A pop is one handshake on the request channel. It returns the head
descriptor, advances the head and lowers the committed count, or it returns
``dsc_rsp_empty`` = 1 with data 0 and changes nothing when the ring's
committed count is 0. Responses come in request order, exactly one per pop.
With no response waiting, the response is valid four cycles after the
request's handshake. Up to seven responses can wait, five in the response
FIFO and two in the output stage, and ``dsc_req_ready`` is high only while
there is room for every pop accepted so far, so ``dsc_rsp_ready`` may be held
low for any time without loss. With ``dsc_rsp_ready`` held low from reset,
exactly seven pops are accepted. While
``dsc_rsp_ready`` is high the port accepts a pop in every cycle.

``dsc_nonempty[b]`` is registered and follows ring b's committed count. It
rises one cycle after the last-word handshake of a packet for ring b, and falls
one cycle after the handshake of the pop that takes the ring's last entry.


6 Registers
===========

6.1 Map
-------

The registers are 32 bits wide at byte addresses on APB. The map is listed
below, and unlisted addresses are unmapped. An address whose two low bits are
not zero is unmapped too.

=============  ============  ======  ===========  ==========================================
Address        Name          Access  Reset        Content
=============  ============  ======  ===========  ==========================================
0x000          ID            RO      0x42520300   block identity and revision, answered on pclk
0x004          CTRL          RW      0x00000000   parsing and default route (section 6.2)
0x008          AGE_PERIOD    RW      0x00800000   tick period in core_clk cycles, 0 = off (section 7.1)
0x00C          STATUS        RO      0x00000000   initialisation (section 6.2)
0x100..0x128   counters      RO/WC   0x00000000   one per event (section 3.4)
0x800..0xFFC   label table   RW      not reset    row (address - 0x800) / 4 (section 4.2)
=============  ============  ======  ===========  ==========================================

6.2 Fields
----------

The fields of ID, CTRL and STATUS are listed below. Bits not listed read 0
and ignore writes. AGE_PERIOD is one 32-bit field.

========  =======  =============  ======  =====  ===================================================
Register  Bits     Field          Access  Reset  Meaning
========  =======  =============  ======  =====  ===================================================
ID        31:16    BLOCK          RO      4252   block code, "BR" in ASCII
ID        15:8     MAJOR          RO      03     major revision (section 6.4)
ID        7:0      MINOR          RO      00     minor revision (section 6.4)
CTRL      0        PTYPE_COMP     RW      0      1: protocol type is 1 byte when not suppressed
CTRL      12:8     DEFAULT_BEAM   RW      0      beam of PPDUs without label
CTRL      17:16    DEFAULT_CLASS  RW      0      class of PPDUs without label
STATUS    0        INIT_DONE      RO      0      1 once the context initialisation is over
STATUS    15:8     FREE_CELLS     RO      0      not provided, reads 0
========  =======  =============  ======  =====  ===================================================

This release does not provide STATUS.FREE_CELLS, which reads 0.

6.3 Access rules
----------------

An access to ID, or to an unmapped or unaligned address, is answered on pclk
after exactly one wait state. Every other register is held in the core domain
and reached through a request and acknowledge handshake between the clocks,
so its number of wait states varies with the phase of the clocks, within the
bounds below.

=======================================================  ===========
Access                                                   Wait states
=======================================================  ===========
ID, unmapped or unaligned address                        exactly 1
CTRL, AGE_PERIOD, STATUS or a counter                    at most 9
a row of the label table                                 at most 24
first core access after an APB reset                     16 more
=======================================================  ===========

The pclk side takes two cycles to raise the request, up to one more while
the acknowledge of the access before falls, up to three to see the
acknowledge through its synchronizer and one to give ``apb_pready``. The core
side takes up to three core_clk cycles to see the request and two to answer a
register. A table access takes six cycles besides its wait for a free cycle
of the table. Lookups can withhold that cycle for at most 32 core_clk cycles,
then the input is held for one fragment slot and the lookups already started
take up to four more, so the wait is at most 36 cycles. The core side of a
table access is thus at most 45 core_clk cycles (391 ns, 16 pclk cycles),
and the access at most 2 + 1 + 16 + 3 + 1 = 23 wait states, rounded up to 24.
A table access is never granted between the two reads of a lookup, so a
table access never delays a lookup, and the lookup limit of 8 cycles holds
while accesses wait. An APB reset can abandon a table access that the core
still finishes, and the first core access after it waits for that access as
well. The first access after an APB reset is also subject to section 8.2.

Accesses end as listed below.

=================================================  =======  ===============================
Access                                             pslverr  Effect
=================================================  =======  ===============================
read ID                                            0        prdata = 0x42520300
write ID or STATUS                                 0        none
read any other mapped register or row              0        prdata = value
write CTRL, AGE_PERIOD or a table row              0        whole register or row written
write a counter                                    0        counter cleared, data ignored
unmapped address                                   1        none, prdata = 0
any but ID during core reset or initialisation     1        none, prdata = 0
=================================================  =======  ===============================

Counters saturate at 0xFFFFFFFF. A write to AGE_PERIOD restarts the tick
count from the value written, whatever the count had reached, so the first
tick comes AGE_PERIOD cycles after the write. A write of 0 stops the ticks.

6.4 Revisions
-------------

The revisions differ at the ports and registers only in the values below.
Revision 1.1 is made from 1.0 by a change of the metal layers alone. Release
2.0 has new base layers, with the function of 1.1 and its own clock gating.
Release 3.0 has the function of 2.0 in less area. Its context pipeline holds
six slots instead of seven, and no input can tell the two apart, because no
input keeps more than five of them busy. Release 3.1 mends four faults of 3.0
at the ports: a stream packet of fewer than two bytes aborted the packet of
the context named by its unused lane, a full PPDU without label took CTRL as
it stood at its last word, two-word fragments that begin a packet were taken
at one every three cycles, and a stream packet a multiple of 4,096 bytes too
long was taken as good. Its ID is that of 3.0, so software cannot tell the
two apart by ID.

========  ==========  =================  ===================================================
Revision  ID          AGE_PERIOD reset   Tick count
========  ==========  =================  ===================================================
1.0       0x42520100  0x00000000         a write restarts it only while the ticks are stopped
1.1       0x42520101  0x00800000         every write restarts it
2.0       0x42520200  0x00800000         every write restarts it
3.0       0x42520300  0x00800000         every write restarts it
3.1       0x42520300  0x00800000         every write restarts it
========  ==========  =================  ===================================================


7 Aging
=======

Each context has a touched bit, set whenever one of its fragments enters the
context pipeline. With AGE_PERIOD = P nonzero, a tick is given every P
core_clk cycles and starts a pass that visits every context once. At its
visit a LIVE or DISCARD context with touched = 0 expires. Its packet is
aborted, its cells are freed, EXPIRED is counted and the context becomes
IDLE. Any other context has its touched bit cleared. Touched bits are never
cleared at the tick itself. A context with a fragment in the context pipeline
at its visit is skipped, and keeps its touched bit. A fragment and a visit of
one context in the same cycle leave touched set, so the fragment wins.

A context is thus expired at a visit when no fragment of it has entered since
its previous visit, that is between one and two periods after its last
fragment. A pass visits one context a cycle, but none in the cycle after a
fragment header is taken, so it takes at most 512 cycles on an idle input and
1,024 at the full fragment rate. Each context that it expires adds up to 66
cycles, because an expiry enters the context pipeline as a pseudo-fragment
in an idle slot and holds the ingress stream for two cycles only when no
slot comes within 64 cycles. The order of visits within a pass is free. A
tick that comes during a pass starts the next pass when the current one ends,
and a third tick in that time is lost. P should therefore be well above the
pass time. Setting P to 0 stops the ticks, and a pass in progress completes,
as does a pass that a tick has already queued behind it.

7.1 Default period
------------------

AGE_PERIOD resets to 2\ :sup:`23` = 8,388,608 cycles (72.9 ms at 115 MHz), so
aging runs from every core reset without software. The tick count starts as
the core leaves reset, and the first tick comes 2\ :sup:`23` cycles later. A
packet whose fragments stop is then expired between 72.9 ms and 145.9 ms after
its last fragment, plus one pass of at most 0.31 ms.

The period is chosen between two bounds. The return link is taken to leave at
most 10 ms between two bursts of a terminal that has a packet in progress, so
no gap between fragments of one packet that the block must tolerate exceeds
10 ms (1.15 million cycles). The shortest expiry, one period, is 7.3 times
that gap. At the full start rate of one start every two cycles (57.5 million
a second) and a packet loss ratio of 10\ :sup:`-7`, 5.75 packets a second lose
their end. Each holds up to 32 cells, so four of them can fill the 128-cell
store, in 0.70 s on average. The longest expiry, two periods, is 4.8 times
shorter. A return link with longer gaps or more loss needs its own period,
written over APB. If every packet lost its end, 128 starts would fill the
store in 256 cycles, far below any period, which is why a start that finds too
few cells is dropped rather than holding the ingress stream (section 3.3).


8 Resets
========

8.1 Core reset
--------------

``core_rst_n`` is synchronised to core_clk for both assertion and release, and
core_clk must run while it is low. The core flip-flops are reset three
core_clk edges after the pin falls and leave reset three edges after it
rises, so the pin must be held low for at least three cycles. The label
table's enables are blocked one cycle before the core flip-flops are reset
and stay blocked until one cycle before they leave reset, so the table is
never written by a reset.

A core reset alone does the following:

* ``s_axis_tready``, ``m_axis_tvalid``, ``dsc_req_ready`` and ``dsc_rsp_valid``
  fall within three cycles of the pin's fall and stay low through reset and
  initialisation.
* Packets in progress, completed packets not yet sent, the packet on the
  egress stream and responses not yet taken are lost. The packet on the egress
  stream is cut without ``m_axis_tlast``.
* Contexts, cells, rings, packet numbers, counters, CTRL and AGE_PERIOD return
  to their reset values, and the sequence valid flags are cleared.
* The label table keeps its contents.
* The pclk domain runs on, and an APB access to anything but ID ends with
  ``apb_pslverr`` = 1 and no effect.

After release, an initialisation pass writes all 512 contexts to IDLE in 512
cycles and then sets STATUS.INIT_DONE. ``s_axis_tready`` and ``dsc_req_ready``
rise with the 516th rising edge of core_clk after ``core_rst_n`` rises (three
edges to leave reset, 512 of initialisation and one to raise them), so the
first word and the first pop are taken at the 517th. Because the source may
be in the middle of a stream packet, the ingress words accepted from then on are discarded up
to and including the first one with ``s_axis_tlast``, and they are not
counted. The first stream packet after every core reset is therefore lost,
even when the source starts it cleanly.

8.2 APB reset
-------------

``preset_n`` is asserted asynchronously and released synchronously to pclk.
The pclk domain leaves reset with the second rising edge of pclk after
``preset_n`` rises, so the third edge is the first that it acts on. A transfer
whose setup phase is sampled before then is answered as if it had been
sampled at that third edge. An ID read whose setup phase follows at once, in
the pclk cycle in which ``preset_n`` rises, thus ends after exactly 3 wait
states, against 1 at any other time. A reset of the pclk domain alone leaves
the core running. An APB transfer in flight is abandoned, and the handshake
between the clocks returns to idle on both sides. The address, data and
direction held for the core have no reset and are loaded a pclk cycle before
the request rises, so an abandoned write is done whole or not at all. While ``preset_n`` is low ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0, and the APB requester must not start
a transfer.

8.3 First access after each reset
---------------------------------

The first accesses after each reset ends are listed below.

==================  ===========================  ==============================================
Reset               Access                       Outcome
==================  ===========================  ==============================================
core                s_axis word                  accepted once ready rises, discarded through tlast
core                next stream packet           parsed normally
core                descriptor pop               accepted once ready rises, returns empty
core                APB to core before           pslverr = 1, no effect
                    INIT_DONE
core                APB after INIT_DONE          normal, counters read 0, table unchanged
APB                 APB in the first cycle       normal, ID read after exactly 3 wait states,
                                                 a core access also waits for an abandoned one
APB                 core streams                 unaffected
==================  ===========================  ==============================================


8.4 Test mode
-------------

With ``test_mode`` at 1 and ``scan_en`` at 0 the block runs as in the
functional mode, but both reset synchronizers are bypassed, so each reset
pin acts directly on its own domain. The effects of each pin are listed below.

============  ===============================================  ==============================================
Pin           Falls                                            Rises
============  ===============================================  ==============================================
core_rst_n    core flip-flops reset at once, the four control  core leaves reset at once, ready outputs rise
              outputs of section 8.1 low before the next edge  with the 513th rising edge of core_clk
preset_n      pclk flip-flops reset at once, as in the         pclk domain leaves reset at once, the first
              functional mode                                  ID read ends after 1 wait state
============  ===============================================  ==============================================

The label table's enables are blocked as ``core_rst_n`` falls and freed as it
rises, so the table is kept. Everything else is as in sections 8.1 to 8.3.
Each pin must rise away from the rising edges of its clock, and
``test_mode`` may change only while both reset pins are high.


9 Meeting requests
==================

Wherever two requests can meet on one address or resource, the outcome is
given below, or the order is stated to be free. The result rule of section
3.2 covers every case that concerns packet contents.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Fragments of one context back to back at the full rate
     - As if processed whole in arrival order. The second fragment sees the
       first one's length, CRC, cells, offset and label result.
   * - Fragments A, B, A interleaved at the full rate
     - As if processed whole in arrival order. The newest fragment of the
       same context in flight is the one seen.
   * - A start immediately followed by its end
     - The end sees the start's cells and label result, whenever the lookup
       answers.
   * - Ingress write and egress read on one bank
     - The egress read wins. The write waits in the bank's write buffer of
       ``WB_DEPTH`` = 3 entries and is done in the next cycle without a read.
       Data are never lost or reordered.
   * - Write buffer full
     - ``s_axis_tready`` falls until the buffer has room. Ingress is only
       delayed.
   * - One-word packets leaving back to back while a long PPDU comes in
     - Every packet begins at word 0 of a cell, and PDU word k of a packet is
       held in bank k mod 4, so egress reads bank 0 in every cycle of such a
       run. Ingress writes to bank 0 then wait in its buffer, and
       ``s_axis_tready`` falls on a body word once exactly ``WB_DEPTH`` words
       for bank 0 have been taken ahead of the last eight words taken,
       counting the word taken with the edge that lowers it. The last eight
       are still on their way to the banks. A word for bank 0 is one that
       carries bytes of a packet word in bank 0, except that the word that
       stores a fragment's first bytes counts with the fragment's next word
       when those bytes lie in the lower lanes of one packet word, the next
       word continues that packet word, and more words follow,
       because the two are written together (section 10). Such a word can be
       the second or third of a start or full PPDU whose header, protocol
       type and label fill its first word or more. ``s_axis_tready`` stays low until egress reads leave
       bank 0, and rises within the last four cycles of the run.
   * - Packet completion and pending writes
     - A packet enters the completion queue only after every write buffer has
       drained past its last write, so egress never reads a word still in a
       buffer.
   * - Cell freed by egress and taken by ingress
     - The cell can be taken again at once. The egress read of its last word
       is requested before the release and wins its bank against any later
       write, so it always returns the old data.
   * - Start or full PPDU and egress freeing cells
     - The reservation counts only the cells that egress has freed by the
       time the PPDU is parsed. A packet waiting for egress or on the egress
       stream still holds its cells, so when too few are left the outcome
       (cells reserved or NOCELL) depends on how far egress has got, which
       ``m_axis_tready`` sets (order free). The hold of section 1.2 waits for
       end PPDUs and completed packets in progress, but not for egress.
   * - Descriptor commit and pop of the same ring
     - A pop accepted two or more cycles after the last-word handshake of the
       packet sees its descriptor. A pop accepted in the same or the next
       cycle may see it or return empty (order free), and never returns stale
       data.
   * - Ring reservation and pop of the same ring
     - A slot freed by a pop can be reserved from the next cycle. A
       reservation of a full ring in the same cycle as the pop may still drop
       the packet (order free).
   * - APB table write and a lookup of the same row
     - A lookup reads both of its rows in back-to-back cycles and a table
       access never comes between them. A start or full PPDU whose first word
       is accepted after ``apb_pready`` of the write sees the new row. A
       fragment in flight during the write may see either row (order free),
       never a mix. To move a label, write its new row before clearing the
       old one, so that every lookup hits one of them.
   * - APB table accesses at the full start rate
     - When lookups leave the table no free cycle for 32 cycles, the input is
       held for one fragment slot, so the APB access always completes, within
       24 wait states (section 6.3). Lookups keep their limit of 8 cycles.
   * - CTRL written while a packet is in progress
     - The packet keeps the values taken at its start or full PPDU. A start in
       flight during the write may take either value (order free).
   * - Counter event and clearing write in the same core_clk cycle
     - The write wins and that event is not counted. An event in any other
       cycle is counted.
   * - Counter read and event in the same core_clk cycle
     - The read returns the value before or after the event (order free).
   * - Several events of one kind
     - The block gives at most one event of each kind in a cycle, so counts
       are exact.
   * - Expiry visit and a fragment of the same context
     - A fragment that enters in the same cycle as the visit, or earlier, keeps
       the context (touched wins). A context with a fragment in flight is
       skipped. A fragment that enters after the expiry meets an IDLE context
       and is dropped (DROP_IDLE), or opens a new packet if it is a start.
   * - Age tick during a pass
     - The next pass starts when the current one ends.
   * - Core reset with traffic on every port
     - Section 8.1. Transfers taken in the three cycles before the reset
       reaches the core are lost with the rest of the state.
   * - Core reset during an APB access to the core
     - The access ends with ``apb_pslverr`` = 1. A table write that had
       reached the table is done whole, otherwise not at all (order free).
   * - APB reset during an APB access
     - Section 8.2. The core access is done whole or not at all.


10 Throughput and latency
=========================

The block accepts one ingress word per cycle, gives one egress word per cycle
while packets wait and the sink is ready, and accepts a new fragment every two
cycles. That is 7.36 Gb/s each way at 115 MHz. The testbench measures the
figures below over steady-state windows.

==========================  ======  =========================================================
Figure                      Limit   Measured as
==========================  ======  =========================================================
in_words_per_cycle          >= 1.0  ingress words accepted per cycle, source always valid
out_words_per_cycle         >= 1.0  egress words per cycle while a packet waits, sink ready
frag_cycles                 <= 2.0  cycles per fragment in a run of two-word fragments
eop_to_sop_cycles           <= 14   worst cycles from the handshake of an end PPDU's last
                                    word to the first egress word with tvalid, uncontended
==========================  ======  =========================================================

Every kind of two-word fragment (start, continuation, end or full PPDU,
with or without label) is accepted at one fragment every two cycles. A
fragment whose first stored bytes lie in the lower lanes of one packet word,
as those of every start and full PPDU do in word 0 of bank 0 unless the PDU
begins at lane 0 of a stream word, writes that packet word once, together
with the bytes of the next stream word, so a short packet costs each bank one
write and one egress read.

Uncontended means an idle egress stream with the sink ready, no bank
collision, no expiry, no table access and no earlier PPDU still in the block.
The latency limit applies to end PPDUs, whose label was looked up at their
start, and to full PPDUs without a label. A full PPDU with a label waits for its lookup, up to 8 cycles after the
request, so its latency may reach 22 cycles.

The latency counts from the last word of a PPDU, which the skid buffer can
take while the first word is still held. A PPDU of one or two words that
closely follows others can therefore wait for the holds of section 1.2 and
for the packets ahead, which complete in order. The hold while the store is
low is the longest. The first word of a start or full PPDU is then parsed
only once the end or full PPDU before it has been dealt with, up to 10 cycles
after the last word of that PPDU was parsed, and a one-word PPDU behind a held
one-word PPDU waits for both holds. A PPDU of three words or more is parsed
before its last word is taken and keeps the limits above. The longest
latencies under the holds are listed below.

==================  =====  ==============================================  ======
PPDU                Words  PPDU before it                                  Cycles
==================  =====  ==============================================  ======
full, with label    2      any                                             24
full, with label    1      any but the one below                           25
full, with label    1      a one-word full PPDU held by the low store      34
end                 1, 2   a one-word start or full PPDU held by the       25
                           low store
==================  =====  ==============================================  ======

These figures assume the lookup time of this design, 6 cycles from the
request. Each cycle more, up to the limit of 8, lengthens every hold by one.
