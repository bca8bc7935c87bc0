.. =============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. =============================================================================

##################
BRU design review
##################

The plan of the BRU was reviewed before design work by working concrete
cases through it and recomputing its budgets. Every fault that could be shown
with a failing case was fixed in the plan, and each fix is a design decision
of the block. A second review of the fixed plan found six more faults, which
were fixed in the same way. The clock gating of release 2.0 was reviewed on
its own (section 3), as were the area recovery of release 3.0 (section 4)
and its change to the completion queue entries (section 5).

Each finding is listed with its failing case, severity, fix and the test or
run that covers it. Bench runs are named by their plusargs with the case they
hold, and the case numbers within each run are listed in the test plan,
section 5.


1 First review
==============

The findings of the first review are listed below.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A two-word continuation of context X is followed at once by a two-word
       end of X. The end, forwarded only the header fields, writes into the
       old tail cell after the continuation has taken a new one, and the CRC
       still passes. A start followed at once by its end completes with a
       stale head cell and label result.
     - high
     - Header and data phases. Header fields forward from U, data fields from
       the final data-phase image of the fragment ahead, and a start reloads
       every field.
     - Pipeline model (``make model``). ``+test=frag_rate``, back-to-back
       two-word fragments of one context across a cell boundary, and a start
       followed at once by its end.
   * - 2
     - A start with a 2-byte protocol type, a 6-byte label and a CRC-32
       trailer fails the check, because only the stripped payload reached the
       CRC.
     - high
     - The CRC is fed from the first ALPDU byte, and the aligner starts after
       protocol type and label.
     - ``+test=formats``, every label type and protocol form with a CRC
       trailer, against the reference model.
   * - 3
     - A ring reserved at egress start shows as non-empty, the scheduler pops
       the slot before the descriptor is written, and the real descriptor is
       lost behind the head. With one count, two short packets overfill a ring.
     - high
     - Committed and reserved counts per ring. Pops and ``dsc_nonempty`` use
       the committed count, the full test uses the sum.
     - ``+test=rings``, a pop while ``m_axis_tready`` is held with one packet
       reserved, a ring filled to 16 with packets in flight, and pops in
       every cycle across the commit of a descriptor, which never return
       stale data.
   * - 4
     - An expiry of X is pending while a 200-word continuation of X is in the
       pipeline. The expiry frees the chain and marks X idle, and the later
       write-back makes X live again on freed cells.
     - high
     - An expiry is decided when it enters the pipeline, from live and
       touched as they stand, and contexts in the header or data phase are
       skipped.
     - Pipeline model, an expiry racing a fragment. ``+test=aging``, an age
       tick inside a long fragment.
   * - 5
     - Packet A loses its end and the next packet B on the same fragment ID
       loses its start. B's continuations extend A past its reservation, the
       free count underflows, and a packet with a valid reservation finds no
       cell.
     - high
     - The received length is checked against the total at every fragment
       and the first excess aborts. No cell is taken beyond the reservation.
     - Message model (``make model``) with loss. ``+test=errors``, lost end
       followed by lost start. ``+test=store_full``, loss with the store
       fully reserved.
   * - 6
     - With the north row mirrored and the south row in R0, about 1,560 SRAM
       signal pins face the die edges, out of reach of the band.
     - high
     - North row R0, south row MX.
     - Floorplan check in CI (macro orientation), and the layout picture.
   * - 7
     - A registered ``m_axis_tready`` behind registered outputs moves at most
       one word every two cycles, and ``dsc_rsp_ready`` likewise.
     - high
     - Both ready inputs drive the load enables of a two-entry output stage.
       ``s_axis_tready`` is registered with a two-word skid buffer.
     - ``+test=workload``, FIGURE out_words_per_cycle. Port budgets in
       sign-off timing.
   * - 8
     - Two pops in consecutive cycles and then ``dsc_rsp_ready`` held low
       lose a descriptor when the response latency is fixed.
     - medium
     - Response FIFO, with ``dsc_req_ready`` following its free entries.
     - ``+test=rings``, ``dsc_rsp_ready`` held low under pops.
   * - 9
     - With one row per 9-bit index, 64 labels collide with 98% probability
       and one of each pair always misses. A 6-byte label never loaded can
       hit.
     - medium
     - Two-way set associative table, both rows read per lookup. Aliasing of
       6-byte labels stated with its probability. APB gets a bounded wait.
     - ``+test=labels``, colliding label pairs in both ways, and APB table
       writes and reads against a lookup in every fragment slot, each within
       the 24 wait states that the specification derives for that load.
   * - 10
     - ``preset_n`` asserts 2 ns after the request rises. The core still sees
       the request and writes a cleared address and data into the label
       table.
     - medium
     - Address, data and direction are held without reset and loaded one
       cycle before the request. Only request and acknowledge are reset.
     - ``+test=apb_reset``, APB reset in mid-transfer, then a read-back of
       the table.
   * - 11
     - A core reset at word 5 of a 20-word fragment. After it, word 6 is parsed
       as a header and can open a context or deliver a packet without CRC. A
       packet leaving on egress is cut without ``tlast``.
     - medium
     - The parser discards words up to and including the first ``tlast``
       after reset. The integration notes require the downlink packet memory
       to be reset with the core domain.
     - ``+test=core_reset`` and ``+test=apb_reset``, each reset alone in
       mid-traffic and an access in the first cycle after it ends, in the
       functional mode and in test mode, with the edge at which the core's
       ready outputs rise and the wait states of the first APB access.
   * - 12
     - The kit's fast SRAM views are at -55 C, not -40 C, so a flow that picks
       views by corner name times no SRAM hold at the fast corner. The
       two-port macro's access is 6.86 ns (7.55 ns aged), not 6.7 ns.
     - medium
     - Views chosen by corner role. Port B capture of ``u_dsc_ram`` named as
       the tightest path.
     - The flow's corner set in CI. Sign-off timing at the fast corner with
       the SRAM hold arcs.
   * - 13
     - The wrappers tie 1,095 SRAM inputs, over their 800-cell line if each
       gets its own tie cell. The aging unit needs about 3,500 cells, not
       3,000.
     - medium
     - Common tie cells. Aging budget 3,600. ``WB_DEPTH`` never below the
       least depth that holds the throughput figures.
     - Cell count by unit at the first synthesis. ``+test=bank_collision``
       at the chosen depth, where one-word packets hold egress on bank 0 and
       the bench shows from the ports that the buffer fills to exactly
       ``WB_DEPTH`` words and holds ingress until egress leaves the bank.


2 Second review
===============

The findings of the second review are listed below.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Touched bits were cleared at every age tick, so the pass that followed
       found almost every live context untouched and expired it.
     - high
     - Touched bits are not cleared at the tick. The pass expires a live
       context only if touched is 0, and otherwise clears touched.
     - ``+test=aging``, active contexts survive many ticks, and a context
       without fragments expires.
   * - 15
     - Two-word fragments A, B, A of one context and another at the full
       rate. The second A forwards only from the fragment just ahead (B) and
       reads a stale context from the SRAM.
     - high
     - Forwarding from every fragment in flight that has not written back,
       newest match first. The write-back follows the label result.
     - Pipeline model. ``+test=frag_rate``, A, B, A interleave.
   * - 16
     - A start reloaded every context field, so the expected sequence number
       was lost at every start and the next check compared against a stale
       value.
     - high
     - The expected number and its valid flag are preserved through starts,
       aborts and expiry, set to the received number plus 1 after every
       checked end, and the flag is cleared only by reset.
     - ``+test=errors``, sequence error, a lost end and start pair, and an
       end with no ALPDU byte, which leaves the state.
   * - 17
     - An eight-entry completion queue overflows while one long packet is
       held at the egress sink and short packets complete behind it.
     - high
     - 128 entries, one per cell, so the store fills before the queue.
     - ``+test=store_full``, full completion queue behind a long-held egress
       sink.
   * - 18
     - Three labels that hash to one set cannot all be loaded, because both
       ways share the hash.
     - medium
     - A different hash for each way, so a label has two candidate rows.
     - ``+test=labels``, three labels on one way-0 set.
   * - 19
     - An asynchronous core reset can arrive in the middle of a label table
       write and corrupt a row, and the table is not cleared by reset.
     - high
     - Core reset assertion is synchronised, and a flip-flop without reset
       blocks the enables of ``u_lbl_ram`` at least one cycle before the other
       core flip-flops are reset.
     - ``+test=core_reset``, label table survives. Clock-domain crossing check
       in sign-off.


3 Review of the clock gating of release 2.0
===========================================

The gating plan of release 2.0 (:doc:`spec`, section 12) changes when
registers load, so it was reviewed in the same way against the statement of
work, the specification and the RTL of 1.1. The reviewer worked cycle-by-cycle
cases through the RTL and ran the gated RTL beside the RTL of 1.1 on the
bench cases and on random traffic. The findings are listed below.

.. list-table:: Findings of the review of release 2.0
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The slot gate's enable named four loads, but a slot also loads at the
       start reload of its first word in stage 5 and at the late-format
       clear. A gate built as written leaves ``slot_tag`` and the default
       route unloaded, and a start with a wrong ``tkeep`` on its last word
       stays LIVE after its reservation is returned.
     - medium
     - The enable lists all six loads, as the RTL has them.
     - ``+test=errors``, ``+test=labels``, ``+test=formats`` and the lockstep
       check, which fail with either term left out.
   * - 21
     - The stage 1 enable read "fragment header taken", but an expiry
       pseudo-fragment also loads stage 1. Without it an expiry repeats the
       fragment before it.
     - medium
     - The enable is ``advance && frag_valid``, fragment or expiry.
     - ``+test=aging`` and the lockstep check.
   * - 22
     - Holding the bank masks high was estimated to save 90% of their power,
       but 96% of the bank writes are partial words, so the mask toggles fall
       by only 9.4%.
     - medium
     - The estimate took the measured share, 0.16 mW. The hold was later
       dropped, because a fault in its logic cannot be seen at the ports.
     - Section 12.4, mutant 6 of run B14.
   * - 23
     - The plan said the equivalence checks prove the gate enables. They prove
       the netlist equal to the RTL of 2.0, not 2.0 equal to 1.1, and faults 20
       and 21 would pass them.
     - medium
     - A lockstep simulation of the baseline RTL beside the gated RTL, every
       output port compared in every cycle, on the bench cases and on random
       traffic with resets, stalls and table accesses.
     - ``make check-lockstep``, seen to fail on an injected fault.
   * - 24
     - The estimate left out the leaf buffers that the gates idle (the context
       pipeline's gates alone saved 2.5 mW more than estimated in trial run
       P1) and the enable logic (0.16 mW there).
     - low
     - Leaf buffers credited at 1.06 uW a free flip-flop from run P0, and 8 uW
       of enable logic a gate. The estimate moved from 37.27 to 33.67 mW.
     - Section 12.5. Sign-off power goal.
   * - 25
     - Groups above the stated line were left free (the label key and compare
       registers, the register access and read data, the egress sideband,
       the completion queue output), and the table counted eight completion
       records where the RTL has four.
     - low
     - The line is 24 flip-flops and 0.08 mW, counters and state registers
       are excluded by choice, and the table is generated from the plan that
       the RTL follows.
     - ``scripts/gating_plan.py``, section 12.2.
   * - 26
     - A gate that covers several load conditions (CTRL and AGE_PERIOD, eight
       label results) would load every register of the group at any of them
       if the registers lost their own conditions.
     - low
     - The registers keep their load conditions inside such a gate.
     - ``+test=apb_reset``, ``+test=labels``, lockstep check.
   * - 27
     - The reasons for three holds were incomplete: an expiry reads the empty
       ingress register, ``take_cell`` shows ``free_first`` with the map
       empty, and ``link_valid`` is not qualified.
     - low
     - Reasons reworded: the expiry uses none of those fields, no take
       happens without a source, and the link write needs ``take_valid``.
     - Section 12.3, lockstep check with expiries on an empty register.
   * - 28
     - The context SRAM counts mixed in the 512 writes of the initialisation
       pass, and said that the header phase writes back, which it never does.
     - low
     - Counts from the end of initialisation: 0.57 write-backs a fragment.
     - Section 12.4.
   * - 29
     - In a four-state simulation an unknown gate enable gives an unknown
       clock edge that loads X where 1.1's multiplexer held the value, so
       lookups of never-written label rows diverge from 1.1 in simulation.
     - low
     - Four-state comparisons preload the label table. Silicon is unaffected.
     - Lockstep check, four-state reset check.
   * - 30
     - The interface specification still said that every input but the two
       ready inputs goes straight to a flip-flop, the test section listed
       only the gates of 1.1, and ID still read 0x42520101. The slot stress
       case expected the ID of 1.0.
     - low
     - Interface section 1.1 names the inputs that reach gate enables, and
       the revision table has 2.0. The slot stress case in ``tests/cases``
       is held to its locked copy, so the slot check generates it afresh.
     - ``make check-slots``, ``+test=core_reset`` ID read.


4 Review of the area recovery of release 3.0
============================================

The plan of release 3.0 (specification, section 13) changes the architecture
in two places, the slot file of six slots and the scan enable distribution,
and was reviewed with the layout scripts that carry it out by a reviewer who
had no part in either. The cut to six slots was worked through at the full
fragment rate, with back-to-back and interleaved fragments of one context,
an expiry racing a fragment, a write-back held two cycles and a core reset,
and held at five busy slots in every case. The findings are listed below.

.. list-table:: Findings of the review of release 3.0
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The shared tie cells took each pin's place as the middle of its cell,
       so all 65 tied pins of a context SRAM stood at the macro's centre and
       were grouped by count alone. A group of eight bit-mask pins 80 um
       apart, with its tie cell moved out of the halo, comes to about 97 fF,
       over both the tie cell's 88 fF and the 65 fF that the pins' own slew
       limit of 0.595 ns allows.
     - high
     - Pins are placed by their own shapes, and a group spans at most 100 um
       (half perimeter), the bound set by the SRAM pins' limit, which also
       covers the reset pins.
     - Specification 13.2. Layout run 18: 1,494 tie cells, 1,254 of them with
       eight loads.
   * - 32
     - Every buffer of the scan enable tree was kept from repair, while its
       top net, a wire of over 3 mm, was left to repair, which must then
       buffer in front of kept loads.
     - high
     - Only the tree's nets below the port's net are kept. Its buffers can be
       sized, and repair buffers the port's net.
     - Layout runs 17 and 18 (no repair stop). The final stage's scan enable
       report.
   * - 33
     - Sign-off holds ``scan_en`` constant in both modes, so the tree's delay
       and slew are timed nowhere, and a level-3 group of a 1,500 um span on
       a ``sg13g2_buf_4`` can reach 0.8 ns of slew.
     - medium
     - The top levels take ``sg13g2_buf_8`` and ``sg13g2_buf_16``. The final
       stage times the tree at the functional period, which is tighter than
       the shift protocol, and stops on a negative slack or a slew over 0.8 ns
       at any enable pin. The integration notes give the window of
       ``scan_en``.
     - Final stage, FLW-0078 (run 18: setup slack 1.866 ns, hold 2.280 ns,
       worst slew 0.423 ns).
   * - 34
     - The climb limit of the early SRAM clocks was raised for every macro,
       so a context SRAM's pin could move four levels up and take that time
       from its address and write-back setup.
     - medium
     - Only the bank SRAMs look one level further. The context, label and
       descriptor SRAMs keep the limit of 2.0.
     - Clock stage log, FLW-0021 of each macro.
   * - 35
     - The bank clock's claim covered only write data from the write buffers,
       while direct writes, the bank selects from egress and the write
       enables also set up at the bank pins.
     - low
     - The run record gives the setup slack of every path into the bank
       SRAMs before and after.
     - Run record 16, section 3.
   * - 36
     - The plan's table did not add up to the total, the saving of the six
       slots was not on record, and two lines of the estimate were derived
       nowhere.
     - low
     - Section 13 now gives the measured breakdown of run record 15, the
       synthesis figures of the six slots and the measured saving of each
       change.
     - Run records 15 and 16.
   * - 37
     - The chains stitched again after the tree are checked only by the shift
       simulation, not by the chain check of CI, which runs on the placed
       layout alone.
     - low
     - ``make signoff`` runs the floorplan and chain check on the ECO
       database as well.
     - ``make signoff``.


5 Review of the completion queue entries of release 3.0
=======================================================

The fifth area change of release 3.0 (specification, sections 2.6, 2.9 and
13.8) drops the length from the completion queue entries. It changes the
architecture of the cell manager and egress, so it was reviewed against the
statement of work, the specification and the RTL by a reviewer who had no
part in it. The changed RTL was simulated beside the RTL of commit a9dae4a on
the same inputs, with every port, the descriptor commits, the free bitmap
and the free count compared in every cycle. The cases were the locked runs,
21 runs of the project's cases with other seeds and 11 cases written for the
review: one-cell packets, packets of exactly 16 words, packets ending at word
0 of a cell, packets of 128 x k bytes up to 31 cells and of 2,048 bytes and
more, a context started again while its last packet waited in the queue,
takes from the release walker and from chains aborted in the same cycle, a
label miss, 40 drops at a full ring of 1 to 31 cells, back-to-back one-word
packets, ``tlast`` held by ``m_axis_tready`` for 614 cycles, and a core reset
with packets queued. No difference was found, and no cell leaked or was
released twice. The findings are listed below.

.. list-table:: Findings of the review of the completion queue entries
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The specification still gave the entry as head cell, length, beam,
       class and protocol code of 28 bits, did not name the tail marks, and
       the queue's default width was still 28.
     - low
     - Sections 2.6, 2.9 and 5 give the tail marks and the entry of 23 bits,
       and the queue's default width is 23.
     - Specification, sections 2.6, 2.9 and 5.
   * - 39
     - No locked run checks where the release walk of a packet dropped at a
       full ring ends. A walk that stops after the head cell, one that stops
       one cell early and one that releases one cell past the tail all pass
       the fifteen runs, and so does the walk of the design before the
       change with its count forced to zero. No run drops a packet of one
       cell at a full ring.
     - medium
     - The extra run ``ring_drop`` drops packets of 1, 2, 3, 4, 9, 16, 31
       and 32 cells at a full ring and then fills the store to its last
       cell, so a leaked or doubly released cell changes the count of
       packets dropped for want of cells.
     - Extra bench, ``ring_drop`` (test plan, section 3).

6 Review of the held first word of release 3.1
==============================================

Release 3.1 holds the part of a stream word that only begins a packet word,
at the word that stores a fragment's first bytes, and writes it with the
next word's low part (specification, section 2.6). The change alters the
data store's write pattern, so it was reviewed against the statement of
work, the plan, the specification and the RTL by a reviewer who had no part
in it. The locked and extra runs were simulated at ``WB_DEPTH`` 3, and
``bank_collision`` with a stress case of the review's own at 2, 4 and 6. The
stress case held full PPDUs of 1 to 29 bytes with every header form,
continuations starting at every offset modulo 8 and at cell boundaries,
ends whose second word carries only the trailer, fragments of one context
back to back, source bubbles of 25 to 30% and a random sink, so that the
pipeline froze while a word was held. Holds came at every rotation from 1
to 7, and every hold was joined by a write. The freeze, expiry, cell
boundary, lane select, aborts, format and length errors, core reset and
write fence were worked through the RTL, and no fault was found in the data
path. The finding is listed below.

.. list-table:: Findings of the review of the held first word
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - A start PPDU with a 2-byte protocol type and a 3-byte label meets
       one-word packets leaving on bank 0. Its first stream word stores
       nothing and its second is held, so bank 0 is written once for the
       second and third words. The interface specification let only a
       fragment's first word count with the next one, so it put the hold
       one word for bank 0 too early (4 words counted at ``WB_DEPTH`` 3).
     - medium
     - The rule of section 9 names the word that stores a fragment's first
       bytes, which can be the second or third word of a start or full
       PPDU with a long head.
     - Interface specification, section 9; extra run ``held_collision``.
