.. =============================================================================
.. 07_context_slots.rst : occupancy of the context slot file
.. =============================================================================

#############################################
Run B6: occupancy of the context slot file
#############################################

1 Cause
=======

The context pipeline holds every context in flight in a file of
``SLOTS`` = 7 slots. Mutant 28 of the sign-off draw (the pin count of slot 6)
survived runs B3 and B4, because no testbench run takes slot 6. The question
was whether any legal input can. A slot is busy while it is pinned by a
fragment or expiry, dirty, or waiting for a label result. The victim register
takes the lowest slot that was free in the cycle before, so slot 6 is taken
only when slots 0 to 5 were all busy, and a file needs one slot more than the
most slots that are busy at once.

Egress and descriptor backpressure reach the context pipeline only as
freezes (a full write buffer, full completion records, a chain return), as
holds of the input while the store is low, and as starts dropped for a full
store, which leave no label result pending. A held descriptor response or
egress sink stalls no stage of the context pipeline directly.

2 Slot model
============

The Murphi model ``murphi/context_slots.m`` follows the slot file cycle by
cycle, with free choice of fragment length, label, hit or miss, ingress gaps,
input holds, freezes, expiries and core reset, as described in
BRU protocol models, section 3. ``make model THREADS=3`` gave the lines below.

.. code-block:: text

   context_slots            PASS   199786 states, 2206058 rules fired in 29s. (wall 29 s)
   occupancy_four           FOUND  invariant "context file occupancy over the limit" failed (10 steps)

The bound of five busy slots holds, and the bound of four fails on a trace of
ten steps: a one-word start with a label and four one-word fragments, each
decoded two cycles after the one before. With ``SLOTS`` = 6 the model
explores the same 199,786 states and ``slot_ok`` is never low when a header
could be taken. With ``SLOTS`` = 5 that check fails.

3 Slot monitor
==============

``make check-slots`` binds a monitor into ``bru_ctx_pipe`` and runs the
twelve testbench runs of ``design.json`` in the simulator, then the stress run
``slot_stress``. The monitor counts the busy slots in every cycle, asserts
the bound (``SLOT_LIMIT``, default 5) and prints the highest occupancy, the
highest slot pinned and the cycles without a free slot. The stress run
(``tests/cases/gen_slot_stress.py``) sends 120 bursts of 3 to 14 labelled
starts of short packets, many of one word, each followed by its end, with
ingress bubbles, label table reads that hold the input, and a random egress
sink and descriptor responder. The results on commit 06f45a5 are listed
below.

==============  ==================  ==================  ==================
Run             Highest occupancy   Highest slot        Cycles without a
                                    pinned              free slot
==============  ==================  ==================  ==================
workload        4                   3                   0
frag_rate       5                   5                   0
latency         1                   0                   0
formats         3                   2                   0
errors          4                   3                   0
store_full      4                   3                   0
rings           0                   none                0
aging           5                   5                   0
labels          1                   1                   0
core_reset      2                   1                   0
apb_reset       2                   1                   0
bank_collision  2                   1                   0
slot_stress     5                   5                   0
==============  ==================  ==================  ==================

The testbench already reaches the model's worst case of five busy slots, in
``frag_rate`` and ``aging``. The stress run reaches it too, and so did eight
other seeds of its generator, none beyond five. With ``SLOT_LIMIT=4`` the
check fails as it must:

.. code-block:: text

   frag_rate        occupancy 5  slot  5  no free slot     0 cycles  FAIL  ERROR: ...bru_slot_monitor.sv:54: SLOTS occupancy 5 over the bound 4 at 18832000
   aging            occupancy 5  slot  5  no free slot     0 cycles  FAIL  ERROR: ...bru_slot_monitor.sv:54: SLOTS occupancy 5 over the bound 4 at 588298000
   slot_stress      occupancy 5  slot  5  no free slot     0 cycles  FAIL  ERROR: ...bru_slot_monitor.sv:54: SLOTS occupancy 5 over the bound 4 at 14188000
   SLOTS FAIL highest occupancy 5, bound 4, 10 of 13 runs passed

4 Finding
=========

The highest occupancy of the context slot file over all legal inputs is five
busy slots, so slots 0 to 5 are the most ever taken and slot 6 is never
pinned. Mutant 28 therefore cannot be caught by any legal stimulus, and the score
stays at 25 of 30 in ``signoff/pending``. The RTL is frozen and is not
changed for this.

For an area change after release, six slots serve every legal input without
a hold of the input. Each slot holds 146 flip-flops (a 128-bit image, a 9-bit
index, a 3-bit pin count, a 3-bit tag, valid, dirty and pending). A trial
synthesis of a copy of the RTL with ``SLOTS`` = 6, which was not committed or
taken through layout, gave the counts below against ``make synth`` of the
frozen RTL (``build/bru/cells_by_unit.txt``).

===================  ============  ============  ==========
Item                 SLOTS = 7     SLOTS = 6     Change
===================  ============  ============  ==========
Context pipeline     12,686 cells  11,999 cells  -687
Its flip-flops       2,347         2,201         -146
Its area             209,880 um2   197,761 um2   -12,119 um2
Block, logic cells   54,729        54,144        -585
Block, flip-flops    12,788        12,642        -146
===================  ============  ============  ==========

The other units moved by up to 127 cells (``u_egress``) between the two
syntheses, so the estimate is 600 to 700 cells, 1.1% to 1.3% of the block.
Layout would save 140 tie cells more, one for each slot flip-flop without
reset. Synthesis estimated
the clock met by 0.01 ns with six slots against 0.05 ns with seven, so the
change needs its own timing closure.

5 First stress version
======================

A first version of the stress run paired starts with the ends of other
contexts. It left reservations open until 59 starts were dropped for a full
store, and failed the testbench's data check in two of eight seeds. The cause
is egress timing, and the design is right. The model frees a packet's cells
as the packet completes and the design as egress reads them, so under the
random sink a start that the model gave the store's last free cell found it
still held on the egress stream and was a NOCELL drop, an outcome that the
interface specification leaves to egress timing (section 9). The committed
run keeps every start with its own end.

That version was not kept, so it was rebuilt in a scratch copy of the
generator: half of the bursts send each start followed by the end of the next
context in the burst, and those ends meet IDLE contexts. The rebuild drops
188 to 343 starts for a full store and fails in all eight seeds, each at its
first mismatch in the same way. A probe bound into the context pipeline of a
scratch Verilator build printed the free count at each start. The table below
gives it for the start of the packet that the testbench expected at the first
mismatch, with the testbench's core_clk cycle of the start's header phase.

======  ===========  =======  =======  ===========  ============
Seed    Expected     Context  Cycle    Model free   Design free
        packet
======  ===========  =======  =======  ===========  ============
1       171          358      4495     1            0
2       196          102      4536     1            0
3       129          404      3779     1            0
4       210          43       4827     1            0
5       138          27       3935     1            0
6       334          52       6167     1            0
7       138          65       3874     1            0
8       391          167      6954     1            0
======  ===========  =======  =======  ===========  ============

In seed 5 packet 136, completed before that start, was still leaving on the
egress stream, and the next cell that egress freed (cell 93) came two cycles
after the start was dropped. The testbench then received packet 139 in the
place of packet 138. In seed 7 the design, one cell ahead once egress had
caught up, reserved a start that the model had dropped and whose end had
already been sent, so it dropped the next expected packet as well, and the
run stalled waiting for it.

The pairing is now case 10 of ``store_full``. Its generator lets egress drain
before any start or full PPDU whose outcome would depend on it, which is the
rule of the test plan (section 2.3). Run alone with the eight seeds of the
rebuild and its setup, the case passes in all of them, and in three of them
again with other seeds of the random sink.

The sign-off groups ``design``, ``bench`` and ``coverage`` pass with the case
at commit 34db46b, as before it. The case adds less than a second of
simulation and no coverage, as listed below.

==========================  ==============  ==============
Item                        Before case 10  With case 10
==========================  ==============  ==============
Bench runs passed           12 of 12        12 of 12
store_full fragments        890             3,060
store_full packets          528             990
store_full NOCELL drops     6               275
Lines covered               99.12%          99.12%
Branches covered            98.98%          98.98%
==========================  ==============  ==============

In the slot monitor ``store_full`` now reaches five busy slots and slot 5,
against four and slot 3 before, and never slot 6.


6 Not checked
=============

Case 10 of ``store_full`` was not run at gate level or against the
mutants.

The slot model checks the number of busy slots only. That a read finds the
newest image of its context among the slots and the write-back is checked by
the testbench and not by a model. The model lets freezes and hits come where
the RTL cannot, which can only raise its bound. The monitor ran in the
simulator with one seed per run, and not in the sign-off bench or at gate
level.
