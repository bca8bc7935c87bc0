.. =============================================================================
.. testplan.rst : runs and directed cases of the BRU testbench
.. =============================================================================

##################
BRU test plan
##################

The BRU is verified at its ports by one self-checking testbench, ``bru_tb``,
against a reference model written from the BRU interface specification. The
model is a Python program that takes fragments in arrival order and gives the
delivered packets, descriptors, counters and drops. A generator drives the
model through each run and writes the stimulus and the expected results to
``tests/cases``. The testbench reads them with ``$readmemh``, drives every port
of the design, and compares every egress word, every descriptor response and
every counter read with the model. Nothing is compared against the RTL's own
internal state.


1 Files
=======

The files that make up the testbench are listed below.

===============================  ==================================================================
File                             Content
===============================  ==================================================================
model/bru_model.py               reference model, CRC-32, label key and hashes, fragment builders
tests/cases/gen_cases.py         generator of the case files of the twelve runs and aging_default
tests/cases/gen_mutant_cases.py  generator of the case files of the four mutant runs (section 3)
tests/cases/gen_port_cases.py    generator of the case files of the five port runs (section 3)
tests/cases/gen_slot_stress.py   generator of the slot stress case (section 4.9)
tests/cases/NAME.cmd.hex         script: APB accesses, releases of fragments, waits, resets, pops
tests/cases/NAME.in.hex          ingress words with terminal ID, a mark on each completing word and the
                                 banks each word writes
tests/cases/NAME.out.hex         expected egress words with ``tdest`` and ``tuser``
tests/cases/NAME.pkt.hex         expected descriptor of each delivered packet
tb/bru_tb.sv                     testbench top ``bru_tb``, with the design as ``dut``
===============================  ==================================================================

The case files are generated, and each opens with a line naming its
generator. Each generator is run from the repository root and prints the
expected counters of its runs. ``make ci-generated`` runs all four and fails
if a case file then differs from the committed one or is not committed.


2 Testbench
===========

2.1 Clocks and resets
---------------------

core_clk runs at the period given by ``+period_ns`` (8.6956 ns by default) and
pclk at 25 ns, with start offsets that give the two clocks no common edge
pattern. Every run starts with both resets asserted. ``preset_n`` is released
first and ``core_rst_n`` eight core_clk cycles later, both between clock
edges. The testbench then polls STATUS until INIT_DONE is set. The first poll
must end with ``apb_pslverr``, because it falls within the initialisation.
``scan_en`` is held at 0. ``test_mode`` is 0 but in the test-mode cases of the
reset runs, which set it while both reset pins are high.

Stimulus is driven on the falling edge of each clock and the ports are sampled
on the rising edge, so the testbench and the design never race.

2.2 Ports
---------

The ports are driven and checked as listed below.

=================  ==============================================================================
Port               Driven and checked
=================  ==============================================================================
Ingress stream     words released by the script, back to back unless a gap or random idle cycles
                   between words are asked for, a word once offered is held until taken, ``tkeep``
                   all ones but on the last word, whose unused lanes carry noise, ``tuser``
                   constant over a stream packet but in formats 4, holds of body words timed
                   against the egress stream in bank_collision 2
Egress stream      sink always ready, held low or ready at random, as the script sets it, every
                   word compared (data under ``tkeep``, ``tkeep``, ``tlast``, ``tdest``, ``tuser``),
                   valid and data must hold until taken
Descriptor port    pops from the script, pops in every cycle across a commit, or automatic pops of
                   settled rings, every response compared in order (``dsc_rsp_empty`` and data),
                   response held until taken,
                   ``dsc_nonempty`` compared with the committed count two cycles after each
                   change, ``dsc_req_ready`` high while ``dsc_rsp_ready`` has been high 8 cycles
APB                APB3 transfers with wait states, idle between transfers or back to back, read
                   data and ``apb_pslverr`` compared, data 0 with every error, all outputs 0 while
                   ``preset_n`` is low, registers polled until they hold the expected value, wait
                   states of every transfer held to the table of the interface specification
                   (section 6.3), and those of ID and unmapped accesses to exactly 1, or 3 when
                   the setup phase comes in the pclk cycle in which ``preset_n`` rises
Resets             ``s_axis_tready``, ``m_axis_tvalid``, ``dsc_req_ready`` and ``dsc_rsp_valid``
                   low from the third core_clk edge after ``core_rst_n`` falls (the first in test
                   mode), and low until ``s_axis_tready`` and ``dsc_req_ready`` are both high at
                   the 517th edge after it rises (the 514th in test mode)
=================  ==============================================================================

The testbench keeps its own copy of the 32 rings. A descriptor enters it at the
last-word handshake of its packet, and a pop takes the head at its request
handshake, so the expected response is known without timing assumptions. The
automatic pops only take a head that was committed three or more cycles
earlier, which the interface specification (section 9) guarantees is seen. A
pop accepted in the cycle of a commit to its ring, or in the next, may see the
descriptor or return empty. Such a pop, and every later pop of its ring, is
judged when its response comes, against the ring as it stood at the pop, and
``dsc_nonempty`` of that ring is not compared until then.

2.3 Outcomes fixed by construction
----------------------------------

Where an outcome could depend on timing, the case is built so that it cannot:

* Cells are only counted as free after the sink has been ready and the
  egress stream has drained, or when an estimate with the fastest ingress and a
  slow egress keeps the store below 110 cells.
* The model frees the cells of a packet as it completes, and the design as
  egress reads them. A start or full PPDU that would get its cells only if
  egress had already freed those of the packets before it is therefore sent
  only after the egress stream has drained.
* A ring is only filled while nothing pops it. With pops running, the run
  fails if any ring reaches 13 entries.
* Age periods of 1,000 to 3,000 cycles are far above the pass, and a context
  is left quiet for over two periods plus 700 cycles to expire, or touched
  every half period or less to survive. A pass is counted as 512 cycles and
  66 more for each context that it expires, where the input is idle, and a
  third longer where a fragment header comes every four cycles (aging 12),
  since the pass pauses in the cycle after each header. With a period of 100
  only a context whose fragments come back to back is expected to survive. When all
  512 contexts expire together, the pass may take up to 34,300 cycles, so the
  script polls the EXPIRED counter instead of waiting a fixed time.
* A core reset is asserted at word 5 of a stream packet of at least 300
  bytes, so the source is always in mid-packet. Packets delivered before it
  must be a prefix of the expected ones, the last of them possibly cut.
* After every core reset the first stream packet is discarded, so each run
  opens with a well-formed full PPDU that would be delivered if it were not.

2.4 Verdict
-----------

A run ends with ``BENCH PASS`` only when every fragment was sent, every
expected packet and response was seen, and no check failed. The first
mismatch ends the run with ``BENCH FAIL`` and the reason, and so does a polled
register that does not reach its value within the cycles the script allows.
A miss of a size stated in the specification, such as the number of responses
that can wait, is printed when seen and fails the run at its end, so that the
data checks run on. Each wait has a stall limit of 20,000 cycles, and the run
a limit of 300,000 cycles, which only the long aging run raises (section 4.7).


3 Runs
======

The twelve runs and what each covers are listed below. The sign-off command
runs each as ``+test=NAME``.

================  ============================================================================
Run               Coverage
================  ============================================================================
workload          sustained random mix of full, start, continuation and end PPDUs over 64
                  terminals and all fragment IDs, source always valid, sink always ready,
                  pops running, FIGURE in_words_per_cycle and out_words_per_cycle, activity
frag_rate         two-word fragments: one context back to back across cell boundaries, start
                  followed at once by its end, A, B, A interleave, FIGURE frag_cycles
latency           end PPDUs one at a time, FIGURE eop_to_sop_cycles, full PPDUs with and
                  without a label, one- and two-word PPDUs held while the store is low
formats           every label type, protocol form and trailer, with and without PTYPE_COMP,
                  every last-word byte count in and out, one-word fragments, terminal ID
                  from the first word, CTRL written during packets, register map, APB
                  transfers back to back
errors            lost start, continuation and end, CRC and sequence errors, length excess and
                  short, idle contexts, malformed PPDUs, label misses, random loss and damage,
                  trailer split at every position, fragments after an overrunning end
store_full        store fully reserved, loss with the store full, completion queue of 128
                  behind a held sink, long packet with short ones completing behind it,
                  both ready inputs toggling at random, a cell taken from a chain in the
                  cycle it is aborted, chains of interleaved packets, returns after misses,
                  reservations left open until the store is full under a random sink
rings             pop of a reserved ring, ring full with packets in flight, response side held
                  low, every ring, empty pops, ``dsc_nonempty``, pops racing commits
aging             expiry of a quiet context, survival of a touched one, ticks inside long
                  fragments, many contexts over many ticks, restart of the tick count, every
                  one of the 512 contexts expiring and surviving, expiry of packets opened at
                  the full fragment rate and the sequence state kept through it, a period
                  rewritten while the count runs, ticks stopped by a write of 0
labels            three labels on one way-0 set, colliding pairs, way 0 priority, misses,
                  aliasing, a moved label, table accesses at the full lookup rate within their
                  bound of wait states, lookups answering after the packet is stored
core_reset        core reset alone in mid-traffic, twice, and once in test mode, APB during
                  reset and initialisation, accesses in the first cycle after reset, the edge
                  at which the ready outputs rise, label table kept, ID and AGE_PERIOD after
                  reset
apb_reset         six APB resets at different points of a table write, with core traffic
                  running, and four in test mode, APB access in the first cycle after each
                  reset with its wait states, AGE_PERIOD kept by the core
bank_collision    egress draining a backlog while long packets come in, four phase offsets,
                  in and out words per cycle held at 1.0, and one-word packets holding egress
                  on bank 0 until the write buffer fills and holds ingress
================  ============================================================================

Revision 1.1 kept these twelve runs, with its testbench, cases and model as
an ECO patch applied to a copy in the build folder. Release 2.0 took the
testbench and cases of 1.1 into the tree, but its testbench still read them
from a copy in the build folder. From release 3.0 the testbench reads its
cases from ``tests/cases``, where the generators write them, and they expect
the ID of 3.0. Cases and checks that came with revision 1.1 are marked (1.1)
below.

Four more runs of the same testbench answer mutants that the twelve runs
leave alive. Their cases are generated by ``tests/cases/gen_mutant_cases.py``
beside the others. The sign-off command takes at most twelve runs in the
design's bench, so the sign-off configuration names these four as an extra
bench, with the five port runs described below. The command runs the extra
bench in its coverage and mutant checks, but not at a release, which judges
the twelve runs alone. The lockstep and slot checks take every run of the
extra bench from that configuration (sections 4.8 and 4.9). The mutant runs
are listed below.

=================  ============================================================================
Run                Coverage
=================  ============================================================================
reset_full         every cell of the store taken behind a held sink, three full PPDUs
                   dropped for want of cells, a core reset in the third of them with the free
                   map empty, and multi-cell packets after the reset
late_format_slot5  sixteen labelled starts back to back, which fill the slot file up to slot
                   5, a continuation one word longer than its length field on each of their
                   contexts, so that the late format correction clears the context in slot
                   5, then the ends, which must be dropped as idle, and new packets, with
                   two-word starts in the first round and one-word starts in the second
aging_long_period  AGE_PERIOD written 0x00010400, which sets both 16-bit halves of the tick
                   count, then a context opened and left quiet for 6,000 cycles, far inside
                   the first period: EXPIRED reads 0 and the end completes the packet
ring_drop          ring 12 filled to 16 entries without pops, packets of 1, 2, 3, 4, 9, 16, 31
                   and 32 cells dropped at that ring, then the ring popped and the store
                   filled exactly behind a held sink, and one more one-cell packet dropped
                   for want of cells
=================  ============================================================================

Each fails on the mutant it answers and passes on the others (run record 14,
section 5, for the first two). A run of ``reset_full`` with only 20 fill
packets, so that the store is not full at the reset, passes on its mutant,
which shows that the empty free map is what the case needs.

``aging_long_period`` answers a mutant first drawn in release 3.0, where the
test of the tick count's upper half is stuck at 1, so the count ticks whenever
its lower half reaches 1. The twelve runs pass on it, because every period of
65,536 cycles or more that they hold, the reset period included, is rewritten
or the run ends before its lower half first counts down to 1.
``aging_long_period`` fails on it at its EXPIRED read (1 for 0). The three
mutants of 2.0 on the seventh context slot went with the slot, and so did the
mutant of the pin count that acted on that slot alone.

``ring_drop`` checks the release of a packet dropped at a full ring. Case 2
of ``rings`` drops two packets of three cells, but no later case of the
twelve runs needs the whole store, so they pass on a release walk that frees only the head
cell. On that change ``ring_drop`` leaves 90 cells taken and fails at the
counter read of its case 3 (DROP_NOCELL 9 for 1). A walk that goes one cell
past the tail adds one cell too many to the count of free cells at each
drop, so the last one-cell packet is let in and the run fails at the same
read (0 for 1). The twelve runs and the other three mutant runs pass on both
changes.

Five port runs check faults found at the ports of release 3.0 against the
interface specification. Their cases are generated by
``tests/cases/gen_port_cases.py``, and the model needed no change for them.
The runs are listed below with the fault that each one fails on.

===============  ============================================================  ===================================
Run              Coverage                                                      Fault on release 3.0
===============  ============================================================  ===================================
short_stream     a stream packet of one byte (``tkeep`` 0x01) or none (0x00)   the context named by lane 1 is
                 whose byte 0 is that of a continuation, end, start or full    aborted (DROP_FORMAT and the packet
                 PPDU and whose unused lane 1 holds the fragment ID of a live  lost, DROP_IDLE twice), against
                 packet of the same terminal, sent between its start and its   section 3.1, "a stream packet too
                 continuation, for fragment IDs 0 to 7: DROP_FORMAT only, and  short to carry a fragment ID
                 the packet is delivered                                       affects no context"
ctrl_full_write  CTRL = 0x00010300, then a full PPDU without label of          the packet leaves with beam 28 and
                 PPDU_Length 2,047 (257 words) with CTRL written 0x00021C00    class 2, against section 4.1
                 20, 80, 140 and 200 words after its first word: beam 3 and
                 class 1
kind_rate        frag_cycles and in_words_per_cycle windows over runs of one   the rate of several kinds is below
                 kind of two-word fragment, with and without label, over       one fragment every two cycles,
                 start and end pairs, start, continuation and end triples,     against section 10 (this RTL too)
                 and a mix (section 4.10)
long_stream      full PPDUs of PPDU_Length 5 followed by 4,096, 8,192 and      the full PPDU leaves as a 5-byte
                 12,288 bytes more, and start, continuation and end PPDUs of   packet, the start restarts its
                 PPDU_Length 4 and 4,096 bytes more between the fragments of   context and the continuation and
                 a live packet: DROP_FORMAT, the context aborted and IDLE,     end are taken into the live packet,
                 the rest of the packet DROP_IDLE, a new packet delivered      against sections 2.1 and 3.1
held_collision   bank_collision 2 with a first stored word held in bank 0: a   ingress is held after 2 words for
                 start PPDU with 9 to 12 bytes of header and head, a full      bank 0, where the write buffer
                 PPDU with a 6-byte label and a protocol type, and             holds 3, against section 9
                 continuations and an end beginning packet word 4 or 20,
                 each against 90 one-word packets leaving
===============  ============================================================  ===================================

On release 3.0 ``short_stream`` fails at its first counter read (DELIVERED 0
for 1), ``ctrl_full_write`` at the first egress word (``tdest`` 28 for 3), and
``long_stream`` at the first egress word of case 1, the 5-byte packet. Run
alone, every case of ``ctrl_full_write`` and ``long_stream`` fails, and so do
the six cases of ``short_stream`` whose byte 0 is not that of a full PPDU.
Cases 4 and 8, with byte 0 = 0xC0, pass on release 3.0, since a full PPDU
reaches no context. The three runs pass on this RTL. ``kind_rate`` fails on
release 3.0 at its case 4 (section 4.10) and passes on this RTL.

The bank marks of ``held_collision`` follow section 9 of the interface
specification. The generator moves the bank-0 mark of a word whose stored
bytes lie only in the high part of the rotation, and which is not its
fragment's last, onto the next word, because the two are written together.
The run passes on this RTL. With the marks of the other runs, which leave
the mark in place, every phase fails on this RTL with 4 words for bank 0.


4 Directed cases
================

Each run prints ``case N`` as its case N begins. The cases are listed below
by run.

4.1 workload, frag_rate and latency
-----------------------------------

The cases of the rate runs are listed below.

=============  ==================================================================================
Case           Content
=============  ==================================================================================
workload 1     9,200 ingress words of about 200 packets, up to six packets open at a time, up to
               1,500 bytes, and full PPDUs of up to 1,400 bytes
frag_rate 1    two packets of one context in back-to-back two-word fragments across three cell
               boundaries, one boundary exactly on a fragment boundary
frag_rate 2    eight two-word starts each followed at once by its two-word end
frag_rate 3    A start, B start, A continuation, then B and A alternating to their ends, all
               two-word, for B of another terminal and of the same terminal
frag_rate 4    over 300 two-word fragments of about 40 packets and 30 full PPDUs, interleaved
frag_rate 5    labelled two-word starts of 48 contexts back to back, then their ends
latency 1      30 packets ended by an end PPDU, each alone on idle streams
latency 2      16 full PPDUs, each alone, a third without label
latency 3      (1.1) 116 labelled starts left open among 512 full PPDUs back to back, one in 16
               found, so that fewer than 32 cells are free, then three windows of full PPDUs
               whose found one has two words, one word, or one word behind two one-word misses,
               held to 24, 25 and 34 cycles, then 16 one-word ends, each behind two one-word
               misses, held to 25 cycles
=============  ==================================================================================

4.2 formats and errors
----------------------

The cases of the format and error runs are listed below.

=============  ==================================================================================
Case           Content
=============  ==================================================================================
formats 1      label types 6, 3 and none, protocol type suppressed, IPv4, IPv6 and other, CRC-32
               and sequence trailers, full PPDUs, with PTYPE_COMP 0 and 1
formats 2      full PPDUs of 1 to 24 bytes and packets of 21 to 36 bytes, every ``tkeep`` form
formats 3      one-word start, continuations and end of one context back to back
formats 4      two packets whose words after the first carry another terminal ID in
               ``tuser``: the ID of the first word is used
formats 5      CTRL written while four packets are in progress, PTYPE_COMP and the default
               route changed each time: every packet keeps the values taken at its start
formats 6      register map: CTRL reserved bits read 0, AGE_PERIOD all 32 bits, writes to ID
               and STATUS ignored, unmapped and unaligned reads and writes end in
               ``apb_pslverr`` with data 0 and no effect
formats 7      15 APB transfers back to back, each setup phase in the pclk cycle after the
               last transfer ended, mixing ID, CTRL, AGE_PERIOD, counter and unmapped accesses
errors 1       first sequence packets of a context after reset, two fragments each, end of
               packet 0 and start of packet 1 lost: nothing is checked and the mix is delivered
errors 2       lost start, lost continuation and lost end, each followed by a good packet
errors 3       CRC-32 error, sequence error, then a good sequence packet
errors 4       packets 7 and 8 of one fragment ID in equal fragments, end of 7 and start of 8
               lost: the mixed packet is a CHECK drop, and packets 9 and 10 pass
errors 5       continuation past Total_Length, then the rest swallowed, end short of it
errors 6       continuation and end on idle contexts, start on a live context, start on a
               discarded context
errors 7       stream longer and shorter than PPDU_Length, label type 3, PDU length 0, in full,
               start and continuation PPDUs, a one-byte stream packet and a three-byte start
errors 8       label misses of a full PPDU and a fragmented packet
errors 9       ends with wrong numbers on a discarded context, on an idle context and in a
               malformed end PPDU leave the expected number alone
errors 10      a good sequence packet, then one with a wrong number whose end also fails the
               length check (LENGTH only), then one with that number plus 1, which passes
errors 11      5,000 words of interleaved packets on eight contexts and full PPDUs, with 10% of
               fragments lost and 4% damaged in a payload byte or the trailer, and the source
               idle before 10% of its words
errors 12      end PPDU shorter than its CRC-32 trailer: the trailer may be split, so it is a
               LENGTH drop and the real end that follows is DROP_IDLE
errors 13      CRC-32 trailer split at each of the 15 sets of boundaries inside it and just
               before it, up to four one-byte fragments, two of them with a CRC error, and a
               sequence number alone in a one-byte end PPDU and with one PDU byte
errors 14      end PPDU past Total_Length (LENGTH), then a continuation and an end of the same
               context, both DROP_IDLE, then a good packet
errors 15      sequence packets whose start, continuation and end carry no ALPDU byte: a
               LENGTH drop that leaves the sequence state, first on a context never numbered
               (the next packet is not checked), then after a CRC-32 packet on a numbered
               context (the next number passes)
=============  ==================================================================================

4.3 store_full and rings
------------------------

The cases of the store and ring runs are listed below.

=============  ==================================================================================
Case           Content
=============  ==================================================================================
store_full 1   sink held low, 128 cells reserved exactly, NOCELL of a start (rest swallowed),
               of a full PPDU that does not fit and of one after the store is full
store_full 2   with the store full, packet A loses its end and the next packet B its start, B's
               continuation fits A's total and B's end exceeds it: one LENGTH drop, nothing
               delivered, and A's four cells are taken again by a four-cell packet
store_full 3   128 one-cell packets wait behind a held sink and a 129th is a NOCELL drop
store_full 4   a 1,500-byte packet followed by 31 small full PPDUs, with the sink held low,
               ready 30% of cycles and always ready: none lost
store_full 5   ``m_axis_tready`` high in 70% of cycles and ``dsc_rsp_ready`` in 50%, with
               4,000 words of interleaved traffic, 12 idle cycles after each stream packet and
               the source idle before 20% of its words
store_full 6   every cell taken behind a held sink, then a seven-word continuation whose stream
               is shorter (or longer) than its PPDU_Length aborts its packet at the last word,
               and a start follows at once: its first cell is one of the aborted chain
store_full 7   four packets of 32 cells in fragments of exactly one cell, taken in turn, so
               that every cell is followed in its chain by one that was not the next free cell
store_full 8   ten label misses in a row (full PPDUs and fragmented packets), then 128 cells
               reserved exactly behind a held sink and one more full PPDU is a NOCELL drop
store_full 9   three rounds of four packets holding 20 cells each, all restarted back to back
               (ABORT_RESTART), so that three chains queue behind the one being returned,
               then 128 cells reserved exactly and one more full PPDU is a NOCELL drop
store_full 10  120 bursts of 3 to 14 labelled starts of short packets, in half of them each
               start followed by the end of the next context, so that those ends are DROP_IDLE
               and reservations stay open until the store is full: about 270 NOCELL drops,
               restarts of open contexts and their LENGTH and CHECK drops, with the sink ready
               in 60% of cycles and ``dsc_rsp_ready`` in 50%
rings 1        packet for ring 3 reserved behind a held sink: two pops return empty and
               ``dsc_nonempty[3]`` stays 0 until its last word is taken
rings 2        ring 5 at 15, then three packets behind a held sink: one committed, two
               DROP_RING, 17 pops give 16 descriptors and one empty
rings 3        ring 5 takes packets again after the pops
rings 4        13 and 6 pops with ``dsc_rsp_ready`` held low: seven accepted, none lost
rings 5        one packet per ring, popped in reverse order, then empty pops
rings 6        pops of one ring in every cycle from the first word of a packet for it until
               after its last-word handshake, for packets of one to four words, four of them
               behind an older descriptor: pops in the commit cycle and the next see the
               descriptor or return empty, later ones see it, and the run fails if no pop
               fell in either cycle
=============  ==================================================================================

4.4 aging and labels
--------------------

The cases of the aging and label runs are listed below.

=============  ==================================================================================
Case           Content
=============  ==================================================================================
aging 1        AGE_PERIOD 2,000: a context touched every 1,000 cycles completes, one quiet for
               nearly five periods expires and its end is a DROP_IDLE
aging 2        12 packets of 3,600 to 4,000 bytes in 2,000-byte fragments span several ticks and
               all complete, while a quiet context expires
aging 3        four packets of 32 cells behind a held sink: every cell of the expired packets
               is free again
aging 4        AGE_PERIOD 1,200: eight contexts touched every 400 cycles over ten fragments
aging 5        AGE_PERIOD 100, far below the pass time: six packets of one context in long
               back-to-back fragments all complete, and a quiet context expires
aging 6        AGE_PERIOD written 3,000 after the ticks have stopped: a context started just
               after the write survives 1.8 periods, one quiet for 2.5 periods expires
aging 7        AGE_PERIOD 2,400: a start on every one of the 512 contexts in random order, 128
               LIVE and 384 NOCELL (DISCARD), all expire (EXPIRED polled to 512), and their
               ends are DROP_IDLE
aging 8        AGE_PERIOD 2,400: every context, in two halves of 256, sends five two-word
               fragments in sweeps with two idle cycles after each fragment, so it is touched
               every 1,024 cycles: none expires, 128 packets per half are delivered
aging 9        AGE_PERIOD 2,400: 16 contexts complete a first sequence packet, then 40
               contexts send labelled two-word starts back to back and 20 of them a two-word
               continuation, so that many contexts are in the pipeline at once, and none is
               ended: all 40 expire (EXPIRED polled), the 60 fragments that follow are
               DROP_IDLE, and a new packet on each context passes, except four sequence
               packets whose number is wrong (CHECK)
aging 10       (1.1) AGE_PERIOD 3,000, rewritten 2,800 after 2,000 cycles: a context opened
               just after the rewrite survives 1.8 periods of 2,800, so the count restarted
               from the write, and one opened just before it expires
aging 11       (1.1) AGE_PERIOD 1,000, then 0 half a period after a context opens: the
               context is still LIVE ten periods later and its packet is delivered
aging 12       (1.1) AGE_PERIOD 3,000: every one of the 512 contexts opens in one sweep
               (128 LIVE, 384 DISCARD) and sends five more two-word fragments in five more
               sweeps, with two idle cycles after each fragment, so it is touched every 2,048
               cycles and is open at three passes or more: none expires, and the 128 packets
               are delivered
labels 1       three 6-byte labels on one way-0 set and two 3-byte labels on another, all
               loaded and found, in full and fragmented packets
labels 2       one tag in both ways with different routes: way 0 wins
labels 3       misses on empty rows, on a row with another tag and on an invalid entry
labels 4       a 6-byte label never loaded whose tag equals a loaded one hits
labels 5       a label moved to its way-1 row, new row written first
labels 6       24 APB row writes during 160 back-to-back lookups, then a read-back
labels 7       2,000 two-word full PPDUs, each with a lookup and most of them misses, while 12
               row writes, each followed at once by its read-back, cross the table: every
               access completes because the input is held
labels 8       one-word full PPDUs with 3-byte labels, found and missing, whose lookup answers
               after the packet is stored
labels 9       400 two-word PPDUs back to back, each with a lookup (25 starts, 25 full PPDUs
               found and the rest missing), against 32 chained row writes and read-backs:
               every table access within 24 wait states, and every full PPDU's first word
               within its limit of 22 cycles
=============  ==================================================================================

4.5 Resets and bank collisions
------------------------------

The cases of the remaining runs are listed below.

=================  ==============================================================================
Case               Content
=================  ==============================================================================
core_reset 1       AGE_PERIOD written, backlog at the sink, then a core reset at word 5 of a
                   long fragment with the egress stream busy, during reset ID reads, a counter
                   read ends in ``apb_pslverr``, in the first cycle after release a table write
                   ends in ``apb_pslverr`` without effect, the ID read that follows does not
                   (1.1), and a pop waits for ready, the first access after initialisation
                   reads AGE_PERIOD at its reset value (1.1), counters and CTRL read 0, the
                   tail of the cut packet is discarded, new traffic passes, and every loaded
                   row reads back
core_reset 2       as case 1 with the sink ready at random, and a table write in flight when the
                   reset comes, which is done whole or not at all
core_reset 3       as case 1 with ``test_mode`` at 1: control outputs low at the first edge after
                   the pin falls, ready outputs high at the 514th edge after it rises, ID read
                   in the first cycle after release (1.1)
apb_reset 1        six resets of pclk, from 3 to 140 ns into a table write, with 80 packets
                   flowing, the ID read in the first cycle after each after exactly 3 wait
                   states, AGE_PERIOD read next as the core holds it, at its reset value and
                   from the fourth reset on at 0x00A00000 (1.1), the row holding its old or new
                   value, and CTRL unchanged
apb_reset 2        four resets of pclk in test mode, from 5 to 121 ns into a table write, a CTRL
                   read or the ID read in the first cycle after each, the ID read after 1 wait
                   state, then AGE_PERIOD (1.1)
bank_collision 1   a backlog of five 1,200 to 1,400-byte packets drains while five 3,000 to
                   3,900-byte packets come in, at four phase offsets, both rates measured over
                   600 cycles
bank_collision 2   a backlog of 90 one-word packets spread over 32 rings drains while a
                   1,600-byte continuation comes in, at four alignments of its payload to the
                   words of the store, see below
=================  ==============================================================================


4.6 Proof of a bank collision
-----------------------------

In bank_collision 2 every held word is a body word of a continuation PPDU, no
packet completes or is aborted from the end of the backlog to the end of the
continuation, and no table access or age tick is pending. By the interface
specification (section 1.2) only a full write buffer can then hold ingress.
Each backlog packet is one word long, and every packet begins in bank 0, so
while they leave back to back egress reads bank 0 in every cycle and no write
to bank 0 drains. The generator marks each ingress word with the banks that
its bytes go to. The run fails unless, for each alignment:

* ingress is held for three cycles or more on a body word,
* one-word packets have left in each of the eight cycles or more before the
  hold began, so that the streams met on bank 0,
* exactly ``WB_DEPTH`` = 3 words for bank 0 were taken ahead of the last eight
  words taken, which are still on their way to the banks when the hold
  begins, and
* the hold ends within the last four cycles of the run of one-word packets.


4.7 Long aging run
------------------

The reset period of AGE_PERIOD, 2\ :sup:`23` cycles, is too long for the
40-second bench, so its case ``aging_default`` (1.1) is generated with the
others but is not one of the twelve runs. ``make check-aging-default`` runs
it alone in the simulator, with the slot monitor of ``make check-slots``
bound in, which takes under a minute, and ``make signoff`` and CI run it
after the sign-off and the bench. The case raises its cycle limit to
4 x 2\ :sup:`23` + 200,000. Its waits are counted from the release of the last core reset. The
cases are listed below.

=================  ==============================================================================
Case               Content
=================  ==============================================================================
aging_default 1    AGE_PERIOD read at its reset value, then contexts opened after initialisation,
                   1,500 cycles before 2\ :sup:`23` and 1,000 cycles after the longest pass that
                   starts there: EXPIRED reads 0 after that pass and again 1,000 cycles before
                   2 x 2\ :sup:`23`, then reaches 2 within 2,144 cycles, and of the three ends
                   two are DROP_IDLE and one is delivered
aging_default 2    a core reset, AGE_PERIOD written 0 as the first access after initialisation,
                   then a context opened and left quiet: EXPIRED reads 0 at 2 x 2\ :sup:`23` +
                   2,512 cycles after the release, and the packet is delivered
=================  ==============================================================================

The run takes 33.6 million core_clk cycles, about a minute in the simulator
(49 s in a run of ``make check-aging-default``), and about 9 minutes in Verilator on
one thread, built as the sign-off bench builds it, where it was also seen to
pass.


4.8 Lockstep against the reference release
------------------------------------------

Release 3.0 had to keep the function of release 2.0 at the ports and
registers, so its RTL was also checked against that of 2.0 itself. Release
3.1 changes the function at the ports on purpose, so ``make signoff`` no
longer runs this check. Against release 3.0, 16 of 34 runs are equal, and
``short_stream``, ``ctrl_full_write``, ``long_stream`` and every random run
differ where the port fixes act.
``make check-lockstep`` takes the RTL of release 2.0 (commit 66f87d2) from
the history, runs it beside the RTL of the tree on the same inputs, and
compares every output port at every falling edge of core_clk, and the APB
outputs on pclk, as four-state values. Both copies start with the same label
table. The runs are listed below.

=====================  ========================================================================
Runs                   Stimulus
=====================  ========================================================================
12 bench runs          the twelve runs of ``bru_tb`` with their cases
9 extra runs           the mutant runs and the port runs of the extra bench (section 3)
14 random runs         ``tools/lockstep/random_tb.sv``, seeds 11 to 24, 50,000 or 80,000 cycles
                       each: interleaved fragments with good and bad CRC and sequence
                       trailers, full PPDUs, malformed and stray fragments, bursts of short
                       PPDUs, stalls of both streams, core and APB resets in mid-traffic, test
                       mode in four seeds, label table, CTRL, AGE_PERIOD and counter accesses
=====================  ========================================================================

The two releases read different IDs, 0x42520200 and 0x42520300, which the
check is given. ``apb_prdata`` holds the data of the last read, so the check
accepts exactly that pair of values from the cycle in which an ID read
returns until the next read returns, and counts those pclk cycles in its
result line. Any other difference fails the run, and the check passes only
when all pass. With
``--inject-fault`` the new copy flips one data bit of the last egress word of
each packet, and every run fails, as it must. Every run also fails when the
new copy reads a third ID, and in each random run the mismatches then equal
the pclk cycles accepted on the real RTL.

Release 2.0 was checked in the same way against its own baseline (commit
bdd785e, the function of 1.1 with the ID of 2.0), where its 26 runs passed.
That check failed once on the gated RTL, when the label unit's gates were
left without their scan enable connection.


4.9 Context slot occupancy
--------------------------

``make check-slots`` runs the twelve runs of the design's bench, the eight
runs of the extra bench (section 3), which it takes from the sign-off
configuration, and the stress case ``slot_stress`` in the simulator, with the slot monitor
``tb/slots/bru_slot_monitor.sv`` bound into the context pipeline. The
monitor counts in every cycle the slots that hold a context which the victim
choice cannot yet take again. A run fails when more than five are busy or
when it ends without ``BENCH PASS``. ``make signoff`` runs the same check,
and the aging_default case under the same monitor (section 4.7). The stress
case, which is not a run of the sign-off bench, sends 120 bursts of 3 to 14
labelled starts of short packets, 60% of them one word long. In half of the
bursts each start is followed by its end, and in the others every start comes
first and the ends follow in random order. Idle cycles and table reads hold
the input now and then.


4.10 Port runs
--------------

The cases of the port runs are listed below.

====================  ============================================================================
Case                  Content
====================  ============================================================================
short_stream 1-8      a start of 10 ALPDU bytes on {20, ID} (Total_Length 30, CRC-32, label type
                      2, T = 1), a one-word stream packet with byte 0 = 0x00, 0x40, 0x80 and 0xC0
                      in turn and byte 1 = ID, ``tkeep`` 0x01 in cases 1 to 4 and 0x00 in cases 5
                      to 8, then the continuation and end, for IDs 3, 0, 5, 7, 1, 6, 2 and 4, with
                      every counter read after each case
ctrl_full_write 1-4   the full PPDU of 257 words with CTRL written 20, 80, 140 and 200 words after
                      its first word, CTRL set back to 0x00010300 after each
long_stream 1-3       full PPDUs (bytes 0 and 1 = 0xC0, 0x2D) of 5 + 4,096, 8,192 and 12,288
                      bytes, the last word with ``tkeep`` 0x7F, each followed by a good full PPDU
long_stream 4-6       a live packet on {12, 6}, a malformed start (Total_Length 30), continuation
                      or end of PPDU_Length 4 with 4,096 bytes more, the continuation and end of
                      the live packet (DROP_IDLE), then a new packet on the context
held_collision 1      starts of 2,900 ALPDU bytes with a 3-byte label and a 2-byte protocol type,
                      or a 6-byte label and none, one or two bytes of protocol type (9 to 12
                      bytes of header and head), each against 90 one-word packets leaving
held_collision 2      full PPDUs of 1,900 bytes with a 6-byte label and a 2-byte or compressed
                      protocol type (10 and 9 bytes), likewise
held_collision 3      continuations of 1,600 bytes after starts of 32 and 160 stored bytes, and
                      an end after a start of 32, likewise
====================  ============================================================================

Each window of ``kind_rate`` is a case. The source is valid in every cycle,
the sink is ready and the rings are popped as they fill. The fragment window
spans the case, and the ingress window inside it leaves out its first and last
four words. Both print their figures with the run's name in front. On this
RTL every window gives 2.000 and 1.000. The figures of release 3.0 are
listed below, measured with one window at a time, the others left
unmeasured. Cases 1 to 5 carry no
label, cases 6 to 10 carry a 3-byte or 6-byte label, and the other cases
alternate or mix both.

=======  ============================================================  =========  ==================
Case     Fragments                                                     Count      Figures
=======  ============================================================  =========  ==================
1, 6     starts of three-fragment packets                              80         2.000, 1.000
2, 7     continuations of those packets                                80         2.000, 1.000
3        ends of those packets                                         80         2.000, 1.000
8        ends of those packets                                         80         fails, 1.000
4        ends of packets whose start carried only the ALPDU head       80         fails, 0.796
9        as case 4, with label                                         80         fails, 0.844
5        full PPDUs                                                    300        fails, 0.672
10       full PPDUs                                                    300        fails, 0.813
11       each start followed at once by its end                        300        2.000, 1.000
12       each start followed at once by its continuation and end       300        2.000, 1.000
13       24 triples, 24 pairs and 100 full PPDUs interleaved           220        fails, 0.911
=======  ============================================================  =========  ==================

The figures are frag_cycles and in_words_per_cycle. A fragment window that
fails stops at the first cycle without a handshake and prints no figure
(section 7). In case 8 that held cycle falls among the four words at either
end, outside the ingress window. Since the run stops at its first failing
window, the whole run prints the figures of cases 1 to 3 and fails at case 4.


5 Review findings and model counterexamples
===========================================

The runs and cases that cover the findings of the design review are listed
below. Findings 6 and 12 concern the layout and timing and have no case here.

=========  ================================================================================
Finding    Run and case
=========  ================================================================================
1          frag_rate 1 and frag_rate 2
2          formats 1
3          rings 1, rings 2 and rings 6
4          aging 2 and aging 5
5          errors 2, errors 5 and errors 11, store_full 2, aging 3
7          workload 1 (out_words_per_cycle), rings 4, store_full 5
8          rings 4
9          labels 1, labels 4, labels 6, labels 7 and labels 9
10         apb_reset 1
11         core_reset 1 to core_reset 3, apb_reset 1 and apb_reset 2
13         bank_collision 1 (throughput at the chosen ``WB_DEPTH``) and bank_collision 2
           (the write buffer fills to ``WB_DEPTH`` and holds ingress)
14         aging 1 and aging 4
15         frag_rate 3
16         errors 1, errors 3, errors 4, errors 9, errors 10 and errors 15
17         store_full 3 and store_full 4
18         labels 1
19         core_reset 2
20         errors, formats, labels and latency runs, which fail without the two loads,
           lockstep check
21         aging run, which fails without the expiry, lockstep check
23, 26,    lockstep check (section 4.8)
27, 29
30         core_reset 1 and apb_reset 1 (ID read), ``make check-slots``
=========  ================================================================================

Findings 22, 24, 25 and 28 concern the estimate and the documents and have
no case here.

Each counterexample of the protocol models (BRU protocol models, section 3)
is covered by the case listed below.

===========================  ===================================================================
Variant                      Run and case
===========================  ===================================================================
length_at_end_only           store_full 2
sequence_reset_by_start      errors 4
first_sequence_checked       errors 1
no_aging                     aging 1 and aging 3
no_older_forward             frag_rate 3
data_from_header             frag_rate 1
expiry_outside               aging 2 and aging 5
touched_cleared_at_tick      aging 4
label_after_writeback        frag_rate 2, at the lookup latency that the design has
===========================  ===================================================================


6 Figures
=========

The figures are measured at the ports, in core_clk cycles, as listed below.

==========================  =================================================================
Figure                      Measured as
==========================  =================================================================
in_words_per_cycle          ingress handshakes over cycles in a window in which the source is
                            valid in every cycle (the run fails if it is not)
out_words_per_cycle         egress handshakes over the cycles with the sink ready in which a
                            completed packet waits, that is 14 cycles after its end PPDU (22
                            after a full PPDU) and until its last word is taken
frag_cycles                 cycles from the first to the last word of a run of two-word
                            fragments, over the number of fragments
eop_to_sop_cycles           largest count of core_clk edges from the handshake of an end
                            PPDU's last word to the first edge at which its packet's first
                            egress word is valid
==========================  =================================================================

The workload run prints the first two, frag_rate the third and latency the
fourth, as ``FIGURE name value``. Any figure past its limit fails its run.
The latency run also prints the latency of full PPDUs, held to 22 cycles, and
the bank_collision run prints its rates with the run's name in front. In
revision 1.1 the command that opens a latency window can give it another
limit, which latency 3 takes from the table of latencies under the input
holds in the interface specification (section 10). Those windows print
their worst latency with the run's name in front, so the figure stays that
of case 1. The windows of ``kind_rate`` print theirs in the same form, so the
sign-off figures stay those of the twelve runs.


7 Limits of the testbench
=========================

The following are not checked:

* The rate of a fragment window that falls below one word a cycle. The
  window counts a cycle in which a word is held as a cycle in which the
  source was idle, and fails with that reason before it prints frag_cycles.
  ``kind_rate`` therefore measures in_words_per_cycle inside each of its
  windows as well.
* The contents of the store when the egress stream holds more than 15 words
  of a stalled packet. The store_full cases assume that a packet of four
  cells held at the sink keeps all of its cells.
* Which outcome a pop racing a commit of the same ring takes, which the
  specification leaves free. Both are accepted, and the design was seen to
  return empty in the commit cycle and the descriptor in the next.
* Scan shift, which is simulated by a script of its own.
* A stream packet of whole words followed by a last word with no byte
  enabled, which the interface specification (section 1.2) makes malformed.
  The model takes a stream packet as its bytes and would take such a packet
  as good, and only the one-word form is sent (short_stream 5 to 8).
* Whether the rate cases of bank_collision 1 collide, which depends on the
  phase of the two streams inside the design. Case 2 is shown to.
* A label lookup answering at its 8-cycle limit, which cannot be forced from
  the ports. Lookups are run at the full rate against table accesses in
  labels 9, where every full PPDU still leaves within 22 cycles.
* Logic that acts only in scan shift, since the testbench holds ``scan_en``
  low.
* Core accesses that end in fewer wait states than their bound, so a change
  that only removes wait states from them passes.
* That the context slot file never holds the input. Release 3.0 has six
  slots, so a sixth busy slot would hold the input for want of a free one,
  which the testbench sees only as a lower rate. The slot model finds at most
  five slots busy in any cycle over every legal input, and the slot monitor
  (``make check-slots``) sees five at most and no cycle without a free slot in
  every run.
* The exact cycle of a tick. The first tick after a core reset is placed
  within about 1,500 cycles of 2\ :sup:`23` (aging_default 1), and the first
  tick after a rewrite of the period at 0.8 periods or more after the write
  (aging 10). A write in the very cycle of a tick is not aimed at.
* That a pass in progress completes when 0 is written. Aging 11 writes 0
  away from any tick. A write of 0 stops the ticks in revision 1.0 as well,
  so aging 11 does not tell the revisions apart.
* The latencies under the input holds with table accesses or at the
  8-cycle lookup limit. Latency 3 has no table access, and its figures rest
  on the 6-cycle lookup of this design.
* That late_format_slot5 still reaches slot 5. Which context lands there
  depends on the lookup latency and the write-back timing of this RTL, and
  the case checks the ports only, so a change of that timing could move the
  late format error off slot 5 while the run still passes. The two rounds
  reach slot 5 by different routes as a margin.
* The long run aging_default in the sign-off bench, against the mutants or at
  gate level, since it is not one of the twelve runs.
* That the gated registers of release 2.0 hold values nobody reads, other
  than through the ports. The lockstep check compares ports, not registers,
  and its random testbench does not aim at single cycles such as a freeze in
  the cycle of an expiry.


8 Misses
========

No run fails on the design. On release 3.0, ``kind_rate`` fails at case 4
with in_words_per_cycle 0.796 (152 words in 191 cycles), and cases 5, 8, 9,
10 and 13 fail as well when run alone (section 4.10). Case
``errors`` 15 failed until the sequence end was gated by a nonzero received length: after an empty sequence packet on
a context never numbered, the next packet was a CHECK drop, because the
design took the context's last stored byte as the received number.

No case of revision 1.1 fails on its RTL. On the RTL of revision 1.0 every
run of 1.1 fails at its first ID read, as it should. With the expected ID set
back to 0x42520100, the runs of 1.1 on the RTL of 1.0 give the results
below.

==============  ==========================================================
Run             Result on the RTL of revision 1.0
==============  ==========================================================
core_reset      fails at the AGE_PERIOD read after initialisation (0)
apb_reset       fails at the AGE_PERIOD read after the first APB reset (0)
aging           fails in case 10, where the new context expires early
aging_default   fails at the AGE_PERIOD read that opens it (0)
latency         passes, since the holds did not change
==============  ==========================================================
