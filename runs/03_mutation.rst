.. =============================================================================
.. 03_mutation.rst : first mutation run of the testbench
.. =============================================================================

######################
Run B2: first mutants
######################

1 Result
========

The first mutation run of sign-off, on commit a8ce907, caught 18 of 30
mutants drawn over all modules, against 26 needed (2 others were proved
equivalent and 1 was set aside). The control-logic item passed. The check
took 289 s with four threads.

2 Survivors
===========

The survivors show where the bench does not look:

- aging of single contexts (the live or touched bit of contexts 72, 122, 185
  and 440 stuck), because the aging run expires only a few contexts;
- the completion records' reservation and label-result match;
- the label unit's input hold, because no run loads the table while
  lookups run at the full rate;
- the APB slave's start condition, and the reset synchronizer's test-mode
  bypass, which no functional run can reach.

Each gets a directed case. The score stays open in ``signoff/pending``
until a run meets the bar.

3 Second run
============

Run B3, on commit b7b8e5d, added directed cases: aging of all 512 contexts,
table accesses under lookups at the full rate, chained APB transfers, exact
store fills behind label misses and restarts, and trailers split at every
boundary. It caught 25 of 30 over all modules and 20 of 20 in control logic,
in 299 s. The bench's twelve runs take 5.4 s of simulation.

The five survivors change nothing that a legal stimulus can see at the
ports, as listed below. The all-modules item stays open in
``signoff/pending`` with them.

====  ====================================================  =========================================================
No.   Mutant                                                Why no port-level test sees it
====  ====================================================  =========================================================
12    ``bru_apb``: ``!request`` stuck at 1 in the start     a setup phase can't arrive while a request is pending
16    completion-queue entry 11: clock-gate clock inverted  the entry is written early, but read only after the
                                                            pointer has passed it
21    APB reset synchronizer: the test-mode bypass term     acts only with ``test_mode`` = 1, which no functional run
      (``test_mode`` inverted in B3, ``async_rst_n`` stuck  sets; in B3 it changed only the wait states of the first
      at 0 after commit fe9a2c0)                            access, which the specification does not fix
22    label SRAM ``A_REN`` stuck at 1                       no lookup compare or table read uses a write cycle's
                                                            output
28    seventh context slot never released                   at most six slots are ever busy at the full fragment rate
====  ====================================================  =========================================================


4 Run B5
========

Run B5, on commit b3be1b7, followed the new directed cases: each reset pin in
test mode, the wait states of APB accesses, a lookup in every fragment slot
against chained table accesses, pops racing commits and one-word packets
holding egress on bank 0. The command was::

    signoff run signoff/bru.toml --only design,bench,coverage,mutants --out build/signoff/bench -j 4

The report's lines were::

    PASS  bench        16 of 16 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 30 s
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    fail pending/all: nothing fails under the pending row bru:mutants:all: remove the row

The mutants check took 270 s with four threads, and the twelve runs took
5.2 s of simulation together. Coverage reached 99.12% of lines and 98.98% of
branches. The draw is the same as in B3, because neither the RTL nor the seed
changed.

The results before and after are listed below.

=====================  ============  ============
Item                   B3            B5
=====================  ============  ============
All modules            25 of 30      26 of 30
Control logic          20 of 20      20 of 20
Lines, branches        99.1%, 98.6%  99.1%, 99.0%
Simulation, 12 runs    5.4 s         5.2 s
=====================  ============  ============

Survivor 21, the APB synchronizer's bypass term with ``async_rst_n`` at 0,
is now caught by ``+test=apb_reset``. In test mode its first ID read after the
reset took 3 wait states where the specification now gives 1.

The three other survivors change nothing that a legal stimulus can see at
the ports. The reasons are listed below.

====  ====================================================  =========================================================
No.   Mutant                                                Why no legal stimulus at the ports can see it
====  ====================================================  =========================================================
12    ``bru_apb``: ``!request`` stuck at 1 in ``start``     ``start`` then also fires with ``request`` high and either
                                                            ``enable_q`` low or ``fresh`` high. ``fresh`` is cleared
                                                            by the first start after reset and ``request`` rises only
                                                            after a start, so the two never meet. ``enable_q`` low
                                                            with ``select_q`` high is a setup phase, which APB3 allows
                                                            only after ``apb_pready``, and ``request`` falls at the
                                                            edge that raises it. The request branch also has priority,
                                                            and a reload of the held words would copy the address,
                                                            direction and data that APB3 holds stable.
16    completion-queue entry 11: clock-gate clock inverted  The entry loads at the falling edge of the cycle in which
                                                            it is written, half a cycle early, with the same data from
                                                            flip-flops. It is read only when the read pointer is 11
                                                            and the write pointer is not, so in a later cycle, and the
                                                            queue never fills. A core reset restarts both pointers at
                                                            0, so the entry is written again before it is read.
22    label SRAM ``A_REN`` stuck at 1                       A write cycle then reads too, and ``A_DOUT`` shows the
                                                            word written. Its output register is used only in the
                                                            cycle after a lookup read or a table read, and a table
                                                            access is granted only in a cycle without a lookup read,
                                                            so no compare and no read response takes a write cycle's
                                                            output. ``apb_prdata`` is loaded only for reads.
28    seventh context slot never released                   see the BRU test plan, section 7
====  ====================================================  =========================================================

The score meets its bar, so the row ``bru:mutants:all`` was removed from
``signoff/pending``. Not checked in B5: the gate-level runs of the new cases
(``gatesim`` was not run) and the case of section 5 below, which came after
it. The flow was not rerun, because neither the RTL nor the constraints
changed.


5 After the sequence case
=========================

``errors`` case 15 (BRU test plan, section 8) fails on the design, as
expected, and the same command on commit 2828179 then gave::

    OPEN  bench        15 of 16 items passed, 24 s
            fail run/test=errors: BENCH FAIL mismatch: egress packet 163 word 0 ...
    OPEN  coverage     1 of 2 items passed, 23 s
            error run: run test=errors of bru_tb does not pass ...
    OPEN  mutants      0 of 1 items passed, 43 s
            error run: with no mutant on, run test=errors of bru_tb does not pass ...

Coverage and mutants need every run to pass, so neither can be measured
until the design keeps the sequence state at an end without ALPDU bytes. Both
stand in ``signoff/pending`` with their B5 figures, beside the failing run.
With the sequence end gated by a nonzero received length, in a copy of the
RTL outside the repository, all twelve runs passed.

The gate-level check was then run on the netlist of ``make synth`` at the
same commit (``--only gatesim``). From three random starts and from all ones,
eleven runs passed and ``errors`` failed at case 15 as on the RTL. The final
netlist was not simulated, because no layout was rebuilt for these changes.


6 Run B7, after the sequence fix
================================

Commit 296297c gates the sequence end by a nonzero received length
(``rtl/bru_ctx_pipe.sv``), the change that ``errors`` case 15 asks for. The
same command on that commit gave::

    PASS  design       14 of 14 items passed, 2 s
    FAIL  bench        16 of 17 items passed, 28 s
            fail pending/run/test=errors: nothing fails under the pending row bru:bench:run/test=errors: remove the row
    FAIL  mutants      2 of 3 items passed, 223 s
            fail pending/*: nothing fails under the pending row bru:mutants: remove the row

Every run passed, and the only failures were the three pending rows, which
were then removed. The four survivors are mutants 12, 16, 22 and 28 of
section 4. The figures
are listed below.

=====================  ============  ============
Item                   B5            B7
=====================  ============  ============
All modules            26 of 30      26 of 30
Control logic          20 of 20      20 of 20
Lines, branches        99.1%, 99.0%  99.1%, 99.0%
=====================  ============  ============

``--only gatesim`` on the netlists of a layout rebuilt from that commit (run
4a: run 4's flow, setup +0.990 ns at the flow's estimate, 6 tracks of
overflow) passed 24 of 24 runs (118 s), the new cases included.
