.. =============================================================================
.. 10_latency_trial.rst : full PPDU latency with the store low
.. =============================================================================

##############################################
Run B8: full PPDU latency with the store low
##############################################

1 Trial
=======

At release 1.0 a variant of case 9 of ``labels`` was seen to fail once and
was not kept. It sent about 100 labelled starts that stay open, instead of
25, among 400 two-word PPDUs with a lookup each, against chained label table
writes and read-backs. One full PPDU with a label then took 23 cycles from
the handshake of its last word to its first egress word, where the BRU
interface specification (section 10) gives 22.

The variant is rebuilt by ``tests/cases/gen_latency_trial.py``, which writes
case ``latency_trial`` with the case builder of ``gen_cases.py``. With
``--open-starts 100 --short-ends 0 --tail 0 --name lt_trial`` it is the
trial, and it fails in the simulator and in Verilator on the release RTL
(commit 78e3be3, RTL as at 4925761) as the trial did:

.. code-block:: text

   lt_trial full_ppdu_to_sop_cycles 23.000
   error: full PPDU latency 23 above 22 (cycle 3304, 28732000)
   BENCH FAIL full PPDU latency 23 above 22

Of its 25 full PPDUs that find their label, 22 leave after 15 cycles, 2
after 16 and one after 23. Every run below used a copy of the testbench in
the build folder that prints the latency of each packet and has both
latency limits raised to 60 cycles, to let a run go on to its end.

2 Cause
=======

The slow packet is held at the input while the store is low. Each open
start holds one cell, so once about 97 are open fewer than 32 cells are
neither taken nor reserved (``avail_low``). The parser then keeps the first
word of every start or full PPDU until the end or full PPDU before it has
been dealt with (``reserve_hold``, the hold of section 1.2). The skid buffer
has already taken the second word of a two-word PPDU by then, and the hold
falls after the handshake from which the latency counts.

The events of the slow packet (Y) and of the full PPDU before it (X, a label
miss) are listed below, in the testbench's core_clk cycles.

=====  ===========================================================================
Cycle  Event
=====  ===========================================================================
2904   X parsed (``header_take``) with ``avail`` at 30 and ``avail_low`` set
2905   last word of X parsed, ``ends_open`` at 1 and ``reserve_hold`` high
2906   last word of Y taken at the port, where the latency starts, while the first
       word of Y waits in the ingress register, and lookup of X sent (``lkp_valid``)
2911   lookup of X answers (``res_valid``, 5 cycles), record of X written in the
       same cycle and marked pending, ``ends_open`` falls after it
2912   ``result_ready`` of the tag set, ``entry_pending`` still 1
2913   ``entry_pending`` falls, record of X leaves (``miss_append``)
2914   ``record_count`` at 0, ``reserve_hold`` falls, Y parsed
2916   lookup of Y sent
2921   lookup of Y answers, record of Y written
2923   record of Y leaves
2924   ``cq_valid``
2929   ``m_axis_tvalid``, 23 cycles after 2906
=====  ===========================================================================

From its parsing on, Y takes the 15 cycles of the other full PPDUs. The 8
cycles from 2906 to 2913 are the hold. A full PPDU with a label has 7 cycles
of room under its limit, and the last cycle of the hold, 2913, is the one
over. In that cycle the result of X is already in, but its record is still
pending, because ``bru_complete`` marks a record pending when its result
arrives in the same cycle and clears ``entry_pending`` only from the
registered ``result_ready``. The hold then follows the registered
``record_count`` one cycle later.

The lookups kept their time, and the table accesses played no part. The
same packet takes 23 cycles with no table access at all. In the default case
run with ``--table-rows 24``, every one of 592 lookups answered 5 cycles after
``lkp_valid``, the longest table wait was 36 cycles before its grant, 28 of
the 86 grants came in cycles that the hold had left free, and the 24 holds
of the input for a table access raised no figure.

3 Other shapes
==============

The hold is the same for every start or full PPDU of one or two words that
follows an end or full PPDU closely. A full PPDU with a label is dealt with
10 cycles after its first word is parsed, which is 9 or 10 cycles after its
last word. The lookup is sent 2 cycles after the first word, answers 5
cycles later, the record leaves 2 cycles after that, and the hold falls one
cycle later. An end PPDU is dealt with 8 cycles after its last word. A PPDU
of one word waits in the skid buffer while a held one-word PPDU sits in the
ingress register, and then waits for its own hold as well. An end PPDU of
one word can be taken in the same way, and its record then also waits for
the record before it, because packets complete in order.

The default case ``latency_trial`` has all these shapes. It opens 116
starts, sends 96 more PPDUs after the last start, in which the found full
PPDUs have two words, one word, or one word behind two one-word misses, and
ends 16 packets by one-word end PPDUs, each behind a one-word miss that waits
behind another. A scratch generator, not kept, sent 800 PPDUs of every kind
and of one or two words at random over 12 seeds with the store low. Both
reached the same worst figures, which match the count above. The results are
listed below (latency in cycles).

====================================================  ==========  ======  =====  =====
Case and generator options                            Store low   Table   Worst  Worst
                                                                  access  full   end
====================================================  ==========  ======  =====  =====
``labels`` case 9, committed (25 starts)              no          yes     16     none
trial, ``--open-starts 100 --short-ends 0 --tail 0``  at the end  yes     23     none
the same with ``--table-rows 0``                      at the end  no      23     none
the same with ``--open-starts 25``                    no          yes     16     none
``--open-starts 95 --short-ends 0``                   in bursts   yes     25     none
default                                               yes         yes     34     25
default with ``--table-rows 0``                       yes         no      34     25
default with ``--table-rows 24 --table-delay 300``    yes         yes     34     25
default with ``--seed`` 1 and 2                       yes         yes     34     25
default with ``--open-starts 40``                     no          yes     18     17
random mix, 12 seeds of 800 PPDUs                     yes         no      34     25
====================================================  ==========  ======  =====  =====

In the default case the 11 found full PPDUs that are held take 23 cycles
(two words behind two words), 24 (one word behind two words) and 34 (one
word behind two one-word misses), and all 16 one-word ends take 25. A
full PPDU of three words is parsed before its last word is taken, and took
14 cycles in the same position. Without the low store, a one-word PPDU right
behind another still waits for the one-word hold and for the record ahead,
which gives the 17 and 18 cycles of ``--open-starts 40``. Every run ended in
``BENCH PASS`` with the limits raised, and the delivered data, descriptors
and counters all matched the model.

4 Decision
==========

This is not a fault of the RTL. The lookup met its limit, the table accesses
did not delay the packet, and the RTL holds the input exactly as section 1.2
of the BRU interface specification states. That hold keeps a start or full
PPDU from reserving cells before the packets ahead have returned theirs, as
the result rule of section 3.2 needs. Section 10, however, defines an
uncontended PPDU only by the egress stream, bank collisions, expiry and
table accesses. It therefore covers the trial without its table accesses,
where 23 cycles break its 22. It also covers one-word end PPDUs, which reach
25 cycles with the store low and 17 without, against the figure of 14.

Section 10 of the BRU interface specification now names an earlier PPDU
still in the block among the contention, and gives the latencies under the
holds of section 1.2 in a table of its own: 24 cycles for a two-word full
PPDU with a label, 25 for one word, 34 for one word behind a held one-word
full PPDU, and 25 for a one-word end PPDU behind a held one-word PPDU. The
figures assume the lookup time of this design, and each cycle that a lookup
takes beyond it, up to the limit of 8, lengthens every hold by one.

Two shapes that the table also covers were measured afterwards on the
testbench of revision 1.1, by ``tests/cases/gen_latency_shapes.py`` (run
after ``make eco1-src``, then ``+test=latency_shapes``): a found two-word
full PPDU behind two one-word misses took 24 cycles at most, and a two-word
end PPDU behind two one-word misses 15.

The release testbench holds every window to the fixed limits of 14 and 22
and is frozen with release 1.0, so the case is kept in the bench of revision
1.1, where a latency window's command may carry its own limit. There it is
case 3 of the latency run, without the table accesses, which played no part,
and with one window for each shape, each held to its figure of section 10
(measured 23, 24, 34 and 25 cycles against 24, 25, 34 and 25).

5 RTL change not taken
======================

A copy of ``bru_complete.sv`` in the build folder took the label result
straight from ``res_valid`` when its tag matched, both for a record written
in that cycle and for a pending record, and a record no longer waits for
``result_ready``. It saves one cycle on each wait for a lookup, whether for
the packet's own or for that of a packet before it. The figures it
gave in the default case are listed below.

====================================  ==========  ==============
Figure                                Release     Changed copy
====================================  ==========  ==============
Full PPDU, not held                   15          14
Full PPDU, two words, held            23          21
Full PPDU, one word behind two words  24          22
Full PPDU, one word behind one word   34          31
One-word end behind a held PPDU       25          23
====================================  ==========  ==============

The copy passed ``labels``, ``latency`` and ``frag_rate``, but it does not
bring the one-word shapes within 22 or 14 cycles, and it adds the tag
compare on ``res_valid`` to the record flags. It was not synthesized and is
not proposed.

6 Not checked
=============

The bounds of 34 and 25 cycles come from the count in section 3 and from
simulation of the case and of 12 random seeds. No model proves them. The
random mix did not keep the egress stream idle at every moment, but its
worst figures match the count. The case was not run in the sign-off bench,
against the mutants or at gate level, since its files are not part of
``design.json``. With them present, ``signoff run signoff/bru.toml --only
bench`` still passed its 16 items. The release testbench cannot measure the
case to its end, because its latency limits are fixed. Lookups at the
8-cycle limit still cannot be forced from the ports.


7 Scripts retired
=================

``tests/cases/gen_latency_trial.py`` built on the case builder of 1.0 and
``gen_latency_shapes.py`` on that of the 1.1 copy in the build folder. Release
2.0 folds 1.1 into the tree, where neither builder stands as they expected,
and latency case 3 of the bench keeps the finding, so both scripts were
removed from the tree. They run as described above in a checkout of commit
badd833.
