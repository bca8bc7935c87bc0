# BRU: return-link burst reassembly and switching block

The BRU rebuilds packets from the return-link encapsulation (RLE) fragments of
64 terminals of a regenerative DVB-RCS2 payload processor, checks their length
and CRC-32 or sequence number, looks up the downlink beam and class of each
packet's label, and streams the packets out with a descriptor per packet in 32
per-beam rings. It is built in IHP SG13G2 at 115 MHz for a 15-year space
mission, as one flat level `bru` on a 4:1 strip with eight SRAM macros. The
payload processor places four copies. Release 3.1 mends four faults of
release 3.0 at the ports, with new base layers: a stream packet of fewer
than two bytes no longer aborts a packet in progress, a full PPDU without
label keeps the default route taken at its first word, every kind of
two-word fragment is taken at one every two cycles, and a stream packet a
multiple of 4,096 bytes too long is malformed. Release 3.2 rebuilds the
clock tree of 3.1, whose longest trunk net exceeded the 0.4 ns limit on clock
nets at the slow corner, and keeps its function, synthesis and placement. The
ID stays 0x42520300, because the locked testbench of 3.0 reads that value.

![Routed BRU, release 3.2, layout run 26, commit 5718b1e](doc/images/bru_routed.png)

**Status: release 3.2 is signed off at commit cf9fe15.** Its release run
R11, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of that
commit, rebuilt layout run 26 byte for byte and ended `SIGNOFF PASS bru: 30
passed`, with the cell area and power goals met and every own check that
`make signoff` runs passing, the new clock network check among them.
Sign-off run S19 on the same layout recorded its figures and passed DRC with
the kit's extra rule sets, and [signoff/pending](signoff/pending) is empty.
Later commits change documents, run records and one comment of the clock
script, after which the layout rebuilt byte for byte (run 26r). Releases 1.0 (commit
4925761), 1.1 (commit badd833), 2.0 (commit 66f87d2), 3.0 (commit cd34698)
and 3.1 (commit a15285c) were signed off and rebuild from their commits. The
tools that the build needs are named in [tools/README.rst](tools/README.rst),
and only a `SIGNOFF PASS` of the installed `signoff` command signs the block
off.

## Targets and results of release 3.2

The targets of the statement of work and of the release are listed against
the measured results. Figures come from sign-off run S19 on layout run 26
(commit 5718b1e) unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Cell area (goal kept from 3.0) | at most 1,231,190 um2 | 1,210,800 um2, 20,390 under the goal (1,212,364 in 3.1) | S19 | met |
| Global-route overflow | no gcell edge over the derated capacity | 0 tracks; 0 violations after detailed routing | run 26 | met |
| ID | 0x42520300 | 0x42520300, as 3.0; the locked cases read it | S19 `bench` | met |
| core_clk setup, slow corner, OCV + aging derate, extracted | 115 MHz (8.6956 ns) | WNS +0.715 ns (func), +1.253 ns (shift) | S19 | met |
| Hold, slow and fast corners, both modes | >= 0 with 50 ps uncertainty | +0.077 ns (fast corner, shift), +0.081 ns (fast corner, func) | S19 | met |
| pclk | 40 MHz, asynchronous | timed in `func`, crossings bounded at 8.0 ns | S19 | met |
| Scan shift | 20 MHz, eight chains | shift mode timed; every chain shifted in simulation | S19 | met |
| Power at the workload (goal kept from 2.0) | at most 33.67 mW | 31.86 mW | S19 | met |
| Ingress, egress words per cycle | >= 1.0 | 1.0, 1.0 in `workload`; 1.0 in each of the 13 windows of `kind_rate` | bench | met |
| Cycles per fragment | <= 2.0 | 2.0 in `frag_rate` and in each window of `kind_rate` | bench | met |
| End fragment to first egress word | <= 14 cycles | 14 | bench `latency` | met |
| Maximum transition on data nets, capacitance, fanout | 0.8 ns, the Liberty limits, fanout 8 | no violation (`electrical` 19 of 19); worst data pin 0.730 ns | S19 | met |
| Maximum transition on clock nets | 0.4 ns at every corner, both modes | 0.298 ns at the slow corner, on all 17,647 pins of the clock network (`make check-clock-slew`, own check); 0.478 ns in 3.1 | S19 | met |
| Clock slew at the typical corner | 150 ps | 139 ps | S19 | met |
| Static IR drop | 3% per rail | 0.044% (VDD), 0.044% (VSS), fed at the block's TopMetal1 pins | S19 | met |
| DC current on the grid (grade result 1) | half the LEF limits | 799,499 wire segments and vias within them, worst 43.4% on a Metal1 rail | S19, grade report | met |
| Clock trunks (grade result 2) | Metal4 and Metal5, double width | every trunk wire on Metal4 or Metal5 at double width | S19, grade report | met |
| DRC, LVS | no marker, no waiver | DRC 3 of 3 with the kit's extra rule sets and LVS 12 of 12, on the GDS of run 26 | S19 | met |
| Antennas | no net over the rule | `antenna` 1 of 1; the kit's antenna deck with its diode test by metal level, on the GDS of run 26, 0 markers in 31 rules after its three controls (`make check-antenna-gds`, S19b) | S19, S19b | met |
| Utilization | 52% start | 51.1% placed (CI; placement as 3.1), 52.0% routed | S19, CI | met |
| Outline | die at most 4,590,000 um2 | 4251.84 um x 1077.30 um, 4,580,507 um2, as 1.0 | S19 | met |
| Abstract pins | equal to release 1.0's | outline and 356 pins equal | `make compare-pins` on run 26 | met |
| Cells | about 55,000, ceiling 64,000 after synthesis | 48,280 after synthesis (`size` 2 of 2); 60,127 placed | S19 | met |
| Equivalence | proved | placed netlist EQUIVALENT (CI); final netlist `equiv` and `rtl` pass | S19 | met |
| Gate-level simulation | every run, random starts | 24 of 24 | S19 | met |
| Coverage | 90% lines and branches | 99.4% lines, 98.8% branches | S19 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 with the extra bench | S19 | met |

## Closed and open

Closed for release 3.2: the clock network's transition at the slow corner
(`bru:electrical:slew/func/slow_1p08V_125C` and
`bru:electrical:slew/shift/slow_1p08V_125C` for the clock nets). Four pins
of one trunk net of 3.1 reached 0.478 ns against the 0.4 ns limit on clock
nets, and the tree is now built with its cells at most 1,000 um
apart (worst pin 0.298 ns). Sign-off's electrical check holds every pin to
the 0.8 ns data limit and does not apply the constraints' clock-path limit,
so it passed 3.1. The own check `make check-clock-slew` stands in for that
part, and `make signoff` runs it. The run record is
[runs/21_clock_slew.rst](runs/21_clock_slew.rst).

Closed for release 3.1: the four faults at the ports, each with an extra run
that fails on release 3.0 and passes on 3.1 (`short_stream`,
`ctrl_full_write`, `kind_rate` and `long_stream`), the held first word and
its review ([doc/design_review.rst](doc/design_review.rst), section 6) with
the extra run `held_collision` for its one finding, the windows of every
kind of two-word fragment, the CI gate of a listed utilization miss, which
now passes only the listed figure on its side of the bound, and then the
placed utilization itself (51.1%, so its pending row is removed), and the
eleven corrections of the interface specification and integration notes.
The run record is [runs/20_port_fixes.rst](runs/20_port_fixes.rst).

Open:

- ID reads 0x42520300 on releases 3.1 and 3.2 as on 3.0, because the
  locked cases of 3.0 read that value, so software cannot tell them apart by
  ID.
- Sign-off's electrical check does not hold clock network pins to the
  constraints' 0.4 ns clock-path limit. `make check-clock-slew` covers that
  limit on sign-off's own layout and parasitics, and no layout stage measures
  it, so a tree that misses it shows only at sign-off.
- The lockstep check against release 2.0 is no longer run by `make
  signoff`, because release 3.1 changes the function at the ports on
  purpose. Against release 3.0, 16 of 34 runs are equal, and every other
  run differs where a fix acts.
- At `WB_DEPTH` 2, the bottom of the statement of work's range, the runs
  `frag_rate`, `kind_rate` and `workload` miss their figures (down to 0.974
  words per cycle), as the plan records for that depth. The block is built at 3, where every
  figure is met, and the bank 0 accesses of a short packet fit two cycles at
  every depth from 2 to 6.
- The delays from a port transfer to its counter given in the interface
  specification (section 3.4) were measured at rest in simulation on a few
  isolated fragments, not derived from the RTL, and no run checks them.
- The rtl check of S19 passed with 257 of 38,552 compare points,
  bits of the running CRC, resting on 20,000 random cycles rather than a
  proof.
- No run sends a stream packet of whole words followed by a last word with
  no byte enabled, which the interface specification (section 1.2) makes
  malformed and the model cannot express (testplan, section 7).
- The nine extra runs of the locked testbench, `reset_full`,
  `late_format_slot5`, `aging_long_period`, `ring_drop` and the five port
  runs, stand as an extra bench in the sign-off configuration, because the
  design's bench takes no more runs than the locked twelve. A release counts
  the mutants without them.
- Survivors 11, 16 and 22 of the draw over all modules are those of 2.0,
  argued unreachable at the ports in run record 13, section 4.
- The SRAM input diodes rest on a span rule (150 um) derived from the SRAM's
  antenna data, because the layout tool's antenna check counts from Metal3
  where sign-off counts Metal2.
- The block carries no metal fill, and the kit's density rules were not
  run, so fill over the block is the chip's (integration notes, section 9).
- `make check-views` fails on the timing models of 3.2: 42 early
  clock-to-output arcs of the slow corner's model come up to 6.5 ps before
  the block's own timing, over the check's 5 ps tolerance, on the side that
  makes the chip's hold checks of those outputs pessimistic (integration
  notes, section 15.4). The difference stays without derates, so it lies
  in the model writer's early arcs; why was not found.
- The hand-off views have the known limits given in the integration notes:
  the SPEF corners scale capacitance only, the timing models keep the
  `scan_out` arcs, and the fast models rest on the SRAMs' -55 C view.

## Release 3.2

Release 3.2 changes only the clock tree of release 3.1 and the layout stages
after it. In 3.1 one buffer drove a 3,210 um trunk net of core_clk along the
strip, and four of its loads reached 0.42 to 0.48 ns at the slow corner on
sign-off's parasitics, because the tree builder's wire estimate is low for the
routed double-width trunks. The tree is now built with its cells at most
1,000 um apart ([doc/spec.rst](doc/spec.rst), section 6.6), which made it two
levels deeper and the registers' clock about 0.23 ns later at the slow
corner. The figures that changed are listed below.

| Figure | 3.1 (S18) | 3.2 (S19) |
|---|---|---|
| Worst clock network pin, slow corner | 0.478 ns | 0.298 ns |
| Clock buffers of core_clk, path depth | 2,359, 8 to 11 | 2,390, 10 to 13 |
| Mean register clock arrival, slow corner | 2.376 ns | 2.609 ns |
| Clock pin slew at the typical corner | 131 ps | 139 ps |
| Hold cells | 568 | 809 |
| Cell area | 1,212,364 um2 | 1,210,800 um2 |
| Placed cells | 59,790 | 60,127 |
| Setup slack, func / shift | +0.725 ns / +1.177 ns | +0.715 ns / +1.253 ns |
| Hold slack | +0.082 ns | +0.077 ns |
| Power at the workload | 31.79 mW | 31.86 mW |
| IR drop, VDD / VSS | 0.052% / 0.064% | 0.044% / 0.044% |

The later clock moves every port budget's reference, so the chip must take
the mean arrivals of 3.2 from the integration notes (section 5.1), which also
give the new insertion delays, models and chain ends (section 15).

Release 3.2 is commit cf9fe15. The release run R11 cloned that commit into
an empty folder and ran `make signoff SIGNOFF_ARGS=--release` (23.0
minutes). It rebuilt run 26 byte for byte (`eco.def` with SHA-256
`03377e2d5cda…`, `final.gds` with `c9b6094f977c…`), gave the figures of
S19, and ended:

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The scan shift of all eight chains, the four-state reset check, the slot
check, the utilization (52.0%), the floorplan check, both grade results and
the clock network check (worst pin 0.298 ns) passed after it. The views were
built from run 26 with `make views`, `make compare-pins` found the outline
and all 356 pins equal to those of 1.0, and `make check-views` failed on the
timing models as listed under Open.

## Release 3.1

### Targets and results of release 3.1

The targets of the statement of work and of the release are listed against
the measured results. Figures come from sign-off run S18 on layout run 25
(commit f5d7d6e, built at commit f24ef68) unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Cell area (goal kept from 3.0) | at most 1,231,190 um2 | 1,212,364 um2, 18,826 under the goal (1,202,708 in 3.0) | S18 | met |
| Global-route overflow | no gcell edge over the derated capacity | 0 tracks; 0 violations after detailed routing | run 25 | met |
| ID | 0x42520300 | 0x42520300, as 3.0; the locked cases read it | S18 `bench` | met |
| core_clk setup, slow corner, OCV + aging derate, extracted | 115 MHz (8.6956 ns) | WNS +0.725 ns (func), +1.177 ns (shift) | S18 | met |
| Hold, slow and fast corners, both modes | >= 0 with 50 ps uncertainty | +0.082 ns (fast corner, both modes) | S18 | met |
| pclk | 40 MHz, asynchronous | timed in `func`, crossings bounded at 8.0 ns | S18 | met |
| Scan shift | 20 MHz, eight chains | shift mode timed; every chain shifted in simulation | S18 | met |
| Power at the workload (goal kept from 2.0) | at most 33.67 mW | 31.79 mW | S18 | met |
| Ingress, egress words per cycle | >= 1.0 | 1.0, 1.0 in `workload`; 1.0 in each of the 13 windows of `kind_rate`, one per kind of two-word fragment | bench | met |
| Cycles per fragment | <= 2.0 | 2.0 in `frag_rate` and in each window of `kind_rate` (3.0 in 3.0 for two-word full PPDUs) | bench | met |
| End fragment to first egress word | <= 14 cycles | 14 | bench `latency` | met |
| Maximum transition, capacitance, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | no violation on data nets (`electrical` 19 of 19); on clock nets 0.478 ns at four pins of one trunk net at the slow corner, which `electrical` does not judge (`make check-clock-slew` on the sign-off data of run 25, rebuilt) | S18, run record 21 | **missed** (clock), mended in 3.2 |
| Clock slew at the typical corner | 150 ps | 131 ps | S18 | met |
| Static IR drop | 3% per rail | 0.052% (VDD), 0.064% (VSS), fed at the block's TopMetal1 pins | S18 | met |
| DC current on the grid (grade result 1) | half the LEF limits | 800,702 wire segments and vias within them, worst 49.3% on a Metal1 rail | S18, grade report | met |
| Clock trunks (grade result 2) | Metal4 and Metal5, double width | every trunk wire on Metal4 or Metal5 at double width | S18, grade report | met |
| DRC, LVS | no marker, no waiver | DRC 3 of 3 with the kit's extra rule sets and LVS 12 of 12, on the GDS of run 25 | S18 | met |
| Antennas | no net over the rule | `antenna` 1 of 1; the kit's antenna deck with its diode test by metal level, on the GDS of run 25, 0 markers in 31 rules after its three controls (`make check-antenna-gds`, S18b) | S18, S18b | met |
| Utilization | 52% start | 51.1% placed (CI), 52.1% routed | S18, CI | met |
| Outline | die at most 4,590,000 um2 | 4251.84 um x 1077.30 um, 4,580,507 um2, as 1.0 | S18 | met |
| Abstract pins | equal to release 1.0's | outline and 356 pins equal | `make compare-pins` on run 25 | met |
| Cells | about 55,000, ceiling 64,000 after synthesis | 48,280 after synthesis (`size` 2 of 2); 59,790 placed | S18 | met |
| Equivalence | proved | placed netlist EQUIVALENT (CI); final netlist `equiv` and `rtl` pass | S18 | met |
| Gate-level simulation | every run, random starts | 24 of 24 | S18 | met |
| Coverage | 90% lines and branches | 99.4% lines, 98.8% branches (99.4%, 98.6% by the design's bench alone) | S18 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 with the extra bench; 26 of 30 by the design's bench | S18 | met |

### Changes of release 3.1


Release 3.0 (commit cd34698) showed four faults at the ports, each against
a sentence of the interface specification or the statement of work. Release
3.1 mends each at its cause, and an extra run of the locked testbench fails
on 3.0 and passes on 3.1 for each
([runs/20_port_fixes.rst](runs/20_port_fixes.rst)):

| Fault of 3.0 | Cause and mend | Extra run |
|---|---|---|
| A stream packet of one byte or none aborted the packet of the context named by its unused lane | The parser took the kind and index from the first word whatever its length. It now takes such a packet as a malformed full PPDU, which reaches no context. | `short_stream` |
| A full PPDU without label took CTRL as it stood at its last word | Stage 6 loaded the default route with every word. It now loads it with the first word, as a start does. | `ctrl_full_write` |
| Two-word fragments that begin a packet were taken at one every three cycles (0.667 words per cycle) | Bank 0 was written twice and read once for every packet. The part of the word that stores a fragment's first bytes is now held when it only fills the lower lanes of a packet word, and written with the next word's bytes as one write. | `kind_rate`, `held_collision` |
| A stream packet 512 words too long was taken as good | The 9-bit word index wrapped. It now saturates. | `long_stream` |

The held write changes the data store's write pattern, so it was reviewed
before layout by a reviewer who had no part in it. The review worked the
freeze, cell boundaries, aborts, errors, resets and the write fence through
the RTL and a stress case at `WB_DEPTH` 2 to 6, found no fault in the data
path, and found the specification's rule for the write-buffer hold too
narrow, which `held_collision` now covers. The windows of `kind_rate`, one
per kind of two-word fragment with and without label, give 2.0 cycles per
fragment and 1.0 words per cycle on 3.1, where 3.0 missed in six of 13.

Synthesis gives 48,280 cells by sign-off's count, against 47,641 in 3.0, with 64 more
flip-flops for the held part. Layout run 25 ran the flow of 3.0 unchanged.
The figures of 3.1 are listed below against those of 3.0.

| Figure | 3.0 (S17) | 3.1 (S18) |
|---|---|---|
| Cell area | 1,202,708 um2 | 1,212,364 um2 |
| Cells after synthesis, placed | 47,641, 59,618 | 48,280, 59,790 |
| Scan flip-flops | 12,028 | 12,092 |
| Power at the workload | 32.33 mW | 31.79 mW |
| Setup slack, func / shift | +0.915 ns / +1.635 ns | +0.725 ns / +1.177 ns |
| Hold slack | +0.083 ns | +0.082 ns |
| Utilization, placed / routed | 50.9% / 51.9% | 51.1% / 52.1% |
| Global-route overflow | 0 | 0 |

The integration notes ([doc/integration.rst](doc/integration.rst), section
14) say what the chip sees change: the function at the ports, the netlist,
SPEF and models, the insertion delays, the chains' ends and the spare cells,
and section 5.1 now says from which register the port budgets count, with
its arrival at each corner. The interface specification also gives, since
3.1, the rule for a start that ends inside its head, how cycles after a
handshake are counted, when each counter counts, when egress reserves a
slot and frees a cell, and that pclk may stop between transfers.

Release 3.1 is commit a15285c. The release run R10 cloned that commit into
an empty folder and ran `make signoff SIGNOFF_ARGS=--release` (35.4
minutes). It rebuilt run 25 byte for byte (`eco.def` with SHA-256
`fbf7caa1583b…`, `final.gds` with `93cd759c5e51…`), gave the figures of
S18, and ended:

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The scan shift of all eight chains (12,092 scan flops), the four-state reset
check, the slot check over 22 runs and the aging-default run, the
utilization (52.1%), the floorplan check and both grade results passed
after it. The views were built from run 25 with `make views` and read back
with `make check-views` (VIEWS, ABSTRACT and MODELS PASS), and `make
compare-pins` found the outline and all 356 pins equal to those of 1.0.

## Release 3.0

### Targets and results of release 3.0

The targets of the statement of work and of release 3.0 are listed against
the measured results. Figures come from sign-off run S17 on layout run 24
(commit e9c62e1), which the release run R8 (commit cd34698) repeated
figure for figure, unless a row names another run. Later commits change
documents, run records and the CI gate `scripts/open_item.py`, which
neither the sign-off command nor `make signoff` reads.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Cell area (release goal) | at most 1,231,190 um2, 5% below 2.0's 1,295,990 um2 (the plan's estimate, 1,263,300 um2, is higher) | 1,202,708 um2, 7.2% below 2.0, 28,482 um2 under the goal (1,247,955 um2 in run 23, after four attempts on the layout side) | S17 | met |
| Global-route overflow | no gcell edge over the derated capacity | 0 tracks (24 on 21 edges in run 19, 6 in 2.0); 0 violations after detailed routing | run 24 | met |
| ID | 0x42520300 | 0x42520300; the locked cases read it | S17 `bench` | met |
| core_clk setup, slow corner, OCV + aging derate, extracted | 115 MHz (8.6956 ns) | WNS +0.915 ns (func), +1.635 ns (shift) | S17 | met |
| Hold, slow and fast corners, both modes | >= 0 with 50 ps uncertainty | +0.083 ns (fast corner, shift), +0.100 ns (fast corner, func) | S17 | met |
| pclk | 40 MHz, asynchronous | timed in `func`, crossings 9 of 9, bounded at 8.0 ns | S17 | met |
| Scan shift | 20 MHz, eight chains | shift mode timed; every chain shifted in simulation | S17 | met |
| Power at the workload (goal kept from 2.0) | at most 33.67 mW | 32.33 mW | S17 | met |
| Ingress, egress words per cycle | >= 1.0 | 1.0, 1.0 | bench `workload` | met |
| Cycles per fragment | <= 2.0 | 2.0 | bench `frag_rate` | met |
| End fragment to first egress word | <= 14 cycles | 14 | bench `latency` | met |
| Maximum transition, capacitance, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | no violation on data nets (`electrical` 19 of 19); clock nets not measured against 0.4 ns, because `electrical` does not judge them | S17 | met (data); clock not measured |
| Clock slew at the typical corner | 150 ps | 136 ps | S17 | met |
| Static IR drop | 3% per rail | 0.054% (VDD), 0.045% (VSS), fed at the block's TopMetal1 pins | S17 | met |
| DC current on the grid (grade result 1) | half the LEF limits | 795,580 wire segments and vias within them | S17, grade report | met |
| Clock trunks (grade result 2) | Metal4 and Metal5, double width | every trunk wire on Metal4 or Metal5 at double width | S17, grade report | met |
| DRC, LVS | no marker, no waiver | DRC 3 of 3 with the kit's extra rule sets (S17t) and LVS 12 of 12 (S17), on the GDS of run 24 | S17t, S17 | met |
| Antennas | no net over the rule | `antenna` 1 of 1; the kit's antenna deck with its diode test by metal level, on the GDS with the SRAMs' full layouts, 0 markers in 31 rules (`make check-antenna-gds`) | S17, S17b | met |
| Utilization | 52% start | core frozen at RTL freeze, sized at 52% for 1.0's netlist; 3.0's netlist fills 49.6% of it at the floorplan stage, 50.9% placed (under the CI check's bound of 51.0%), 51.9% routed | S17, B30 | **open** (placed) |
| Outline | die at most 4,590,000 um2 | 4251.84 um x 1077.30 um, 4,580,507 um2, as 1.0 | S17 | met |
| Abstract pins | equal to release 1.0's | outline and 356 pins equal | `make compare-pins` on run 24 | met |
| Cells | about 55,000, ceiling 64,000 after synthesis | 47,641 after synthesis (`size` 2 of 2); 59,618 placed | S17 | met |
| Equivalence | proved | placed netlist EQUIVALENT (CI); final netlist `equiv` 6 of 6 and `rtl` 7 of 7 | S17 | met |
| Function of 2.0 at the ports | unchanged | lockstep with the RTL of 2.0 (commit 66f87d2), 30 of 30 runs equal at every port, the ID read aside | S17 | met |
| Gate-level simulation | every run, random starts | 24 of 24 | S17 | met |
| Coverage | 90% lines and branches | 99.4% lines, 98.8% branches | S17 | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 by the design's bench; 27 of 30, 20 of 20 with the extra bench | S17 | met |

### Changes of release 3.0

Release 2.0 placed 64,896 cells in 1,295,990 um2 (S10), about 15,400 cells
more than synthesis gave, and run record 15 found their causes: a tie cell
for nearly every constant pin, a scan enable tree that repair built at the
functional period, a seventh context slot that no input takes, and hold
delay cells on the shift paths and the SRAMs' write data. Release 3.0 keeps
the function of 2.0 at the ports and registers, its power, outline, macros,
pins and spare-cell plan, and removes those cells at their cause
([doc/spec.rst](doc/spec.rst), section 13):

- Tie cells are shared by the places of their loads, eight at most within
  100 um, a bound derived from the tie cell's drive and the slew limits, and
  kept from repair.
- The scan enable tree is built by the flow from its 13,031 pins up, in four
  levels, and timed by the final stage.
- The context pipeline has six slots instead of seven, on the slot model's
  proof that six serve every legal input; the slot check holds every run
  and the stress case to five busy slots.
- The chains are stitched again by clock leaf after the clock tree, the
  bank SRAMs' clock pins sit one level further up their branch, and the
  clock leaves aim at 0.22 ns of slew, which cut the hold cells from 2,416
  to about 900.
- Synthesis keeps the synchronizers' borders, after run S11 found the core
  reset pin joined with its synchronized reset on run 18.
- Synthesis runs at its highest effort, and timed placement and setup
  repair give setup slack beyond the clock back as area, because run 19 met
  the clock with 1 ns to spare; placement also spreads cells where routes
  would fill more than 0.8 of the tracks (run record 18).
- The route stage routes again every clock trunk that the router narrowed
  away from its pins, after run 20's trunk beside a supply via failed the
  trunk check.
- The band under each TopMetal1 strap, whose via stacks leave 7 of 17
  vertical tracks, is filled to at most 40%, which ended the global-route
  overflow, and each SRAM input on a net of 150 um or more gets a diode,
  after run 22 failed the antenna check on one SRAM address net.
- The completion queue's 128 entries hold the offset of the last byte in
  the packet's tail cell instead of its length (23 bits instead of 28): the
  cell manager marks the tail cell of every chain, egress stops at the
  marked cell, and the descriptor's length is counted at the output. This
  fifth attempt, after four on the layout side left run 23 16,765 um2 over
  the goal, takes 638 scan flip-flops out and was reviewed before it landed
  ([runs/19_queue_entries.rst](runs/19_queue_entries.rst)).

The cell area by kind is listed below for 2.0 (run 16), run 23 and 3.0
(run 24), by `scripts/cell_breakdown.py` on each final DEF.

| Kind | 2.0 (run 16), um2 | Run 23, um2 | 3.0 (run 24), um2 | Change from 2.0 |
|---|---|---|---|---|
| Flip-flops | 813,201 | 805,234 | 764,828 | -48,373 |
| Synthesized logic | 294,759 | 281,411 | 283,802 | -10,957 |
| Repair buffers | 52,772 | 55,708 | 53,951 | +1,179 |
| Clock tree | 28,169 | 28,911 | 24,623 | -3,546 |
| Hold cells | 25,605 | 8,041 | 10,656 | -14,949 |
| Tie cells | 19,908 | 11,111 | 10,357 | -9,551 |
| Scan enable tree | 17,990 | 14,689 | 13,748 | -4,242 |
| Spare cells | 11,365 | 11,365 | 10,778 | -587 |
| Clock gates | 11,289 | 11,258 | 11,289 | 0 |
| Trees of wide registers | 9,217 | 8,375 | 7,980 | -1,237 |
| Other repair and diodes | 8,767 | 8,497 | 7,510 | -1,257 |
| Port buffers | 2,945 | 3,355 | 3,186 | +241 |
| Total | 1,295,988 | 1,247,955 | 1,202,708 | -93,280 |

The figures of 3.0 are listed below against those of 2.0 and of run 23.

| Figure | 2.0 (S10) | Run 23 (S16) | 3.0 (S17) |
|---|---|---|---|
| Cell area | 1,295,990 um2 | 1,247,955 um2 | 1,202,708 um2 |
| Cells after synthesis, placed | 49,485, 64,896 | 48,350, 60,573 | 47,641, 59,618 |
| Scan flip-flops | 12,796 | 12,666 | 12,028 |
| Power at the workload | 32.06 mW | 31.58 mW | 32.33 mW |
| Setup slack, func / shift | +1.188 ns / +1.223 ns | +0.788 ns / +0.860 ns | +0.915 ns / +1.635 ns |
| Hold slack | +0.076 ns | +0.051 ns | +0.083 ns |
| Mean register clock arrival, slow corner | 2.148 ns | 2.613 ns | 2.422 ns |
| Clock skew | 0.194 ns | 0.330 ns | 0.367 ns |
| Clock pin slew, typical corner | 104 ps | 135 ps | 136 ps |
| IR drop, worst rail | 0.043% | 0.066% | 0.054% |
| Utilization, routed | 53.9% | 52.9% | 51.9% |
| Wire length | 4.105 m | 4.463 m | 4.276 m |
| Global-route overflow | 6 tracks | 0 | 0 |
| Mutants, all / control, release count | 26 of 30, 15 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| Coverage, lines / branches | 99.4%, 98.7% | 99.4%, 98.7% | 99.4%, 98.8% |

Sign-off run S17 ran every group but DRC on run 24 with `--record`, and
passed each, the goals included; S17t, the same layout's whole run before
the pending row and the recorded figures were renewed, passed DRC 3 of 3
with the kit's extra rule sets:

    SIGNOFF PARTIAL bru (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc

Release 3.0 is commit cd34698. The release run R8 cloned that commit into
an empty folder and ran `make signoff SIGNOFF_ARGS=--release` (37.8
minutes). It rebuilt run 24 byte for byte (`eco.def` with SHA-256
`cfdef404f8bb…`, `final.gds` with `b4177362e481…`), gave the figures of
S17, with DRC 3 of 3 (main and well rule sets) and LVS 12 of 12, and ended:

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same command in a checkout of cd34698 rebuilds and signs it off.

The own checks that `make signoff` runs after the sign-off command passed
on S17 and again in R8: the scan shift of all eight chains (`SCAN PASS`, 12,028 scan
flops), the four-state reset check (`XCHECK PASS`), the slot check over 17
of 17 runs and the aging-default run (`SLOTS PASS`, at most five busy
slots), the lockstep check against 2.0 (`LOCKSTEP PASS 30 of 30`), the
utilization (51.9%), the floorplan check and both grade results (`GRADE
PASS 2 of 2`).

The views were built from run 24 with `make views` and read back with
`make check-views` (VIEWS, ABSTRACT and MODELS PASS), and `make
compare-pins` found the outline and all 356 pins equal to those of 1.0,
built again from commit 4925761. The integration notes
([doc/integration.rst](doc/integration.rst), section 13) say what the chip
sees change: the new ID, area, power and IR drop, a core_clk tree about
0.27 ns later at the slow corner, a model minimum period of 8.149 ns, and
the chains' new order.

Run 23 (commit 86512f8) was the layout of 3.0 before the fifth attempt. Its
sign-off run S16 passed every group but the goals, and the release run R6
(commit 615cfe5) rebuilt it byte for byte and ended `SIGNOFF FAIL bru (not
signed off): 29 passed; failed: goals`, on the cell area goal alone, with
every own check passing; run record 18 keeps them.
Layout run 19 (commit 35f9117) was the layout of 3.0 before the fourth area
attempt. Its sign-off run S12 passed every group but the goals, run S12e
found no marker with the kit's extra DRC rule sets, and the release run R4
(commit e755479) ended `SIGNOFF FAIL bru: 29 passed; failed: goals` with
every own check passing; run record 17 keeps them. Layout run 21 (commit
7210aa6) went the same way in S14 and the release run R5 (commit 067a169),
with 6 tracks of overflow; run record 18 keeps them.

The run records are
[runs/15_area_breakdown.rst](runs/15_area_breakdown.rst),
[runs/16_area_recovery.rst](runs/16_area_recovery.rst),
[runs/17_release_3_0.rst](runs/17_release_3_0.rst),
[runs/18_slack_for_area.rst](runs/18_slack_for_area.rst) and
[runs/19_queue_entries.rst](runs/19_queue_entries.rst).

## Release 2.0

### Targets and results of release 2.0

The targets of the statement of work are listed against the measured results
of release 2.0. Figures come from sign-off run S10 on layout run 16 (commit
0c2a934) unless a row names another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, slow corner, OCV + aging derate, extracted | 115 MHz (8.6956 ns) | WNS +1.188 ns (func), +1.223 ns (shift) | S10 | met |
| Hold, slow and fast corners, both modes | >= 0 with 50 ps uncertainty | +0.076 ns (fast corner) | S10 | met |
| pclk | 40 MHz, asynchronous | timed in `func`, crossings 9 of 9, bounded at 8.0 ns | S10 | met |
| Scan shift | 20 MHz, eight chains | shift mode timed; every chain shifted in simulation | S10, `make check-scan` | met |
| Power at the workload (release goal) | at most 33.67 mW, the plan's estimate, below 50.9 mW (1.1 less 10%) | 32.06 mW | S10 | met |
| Ingress, egress words per cycle | >= 1.0 | 1.0, 1.0 | bench `workload` | met |
| Cycles per fragment | <= 2.0 | 2.0 | bench `frag_rate` | met |
| End fragment to first egress word | <= 14 cycles | 14 | bench `latency` | met |
| Maximum transition, capacitance, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | no violation on data nets (`electrical` 19 of 19); clock nets not measured against 0.4 ns, because `electrical` does not judge them | S10 | met (data); clock not measured |
| Clock slew at the typical corner | 150 ps | 104 ps | S10 | met |
| Static IR drop | 3% per rail | 0.043%, fed at the block's TopMetal1 pins | S10 | met |
| DC current on the grid (grade result 1) | half the LEF limits | 854,455 wire segments and vias within them | R3, grade report | met |
| Clock trunks (grade result 2) | Metal4 and Metal5, double width | every trunk wire on Metal4 or Metal5 at 0.40 um | `make check-trunks` | met |
| DRC, LVS | no marker, no waiver | LVS 12 of 12 and DRC 3 of 3 (main and well rule sets) in R3; 862 rules with the kit's extra rule sets on the same GDS, no marker, in S10e | R3, S10e | met |
| Utilization | 52% start | 52% sized, 53.9% routed | S10 | met |
| Outline | die at most 4,590,000 um2 | 4251.84 um x 1077.30 um, 4,580,507 um2, as 1.0 | S10 | met |
| Abstract pins | equal to release 1.0's | outline and 356 pins equal | `make compare-pins` | met |
| Cells | about 55,000, ceiling 64,000 after synthesis | 49,485 after synthesis (`size` 2 of 2); 64,896 placed, with tie, clock tree, repair and spare cells | S10 | met |
| Equivalence | proved | placed netlist EQUIVALENT (CI); final netlist `equiv` and `rtl` pass | S10 | met |
| Function of 1.1 at the ports | unchanged | lockstep with the baseline RTL, 26 of 26 runs equal | `make check-lockstep` | met |
| Gate-level simulation | every run, random starts | 24 of 24 | S10 | met |
| Coverage | 90% lines and branches | 99.4% lines, 98.7% branches | S10 | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30; control 15 of 20 (17 of 20 with the two runs of `tests/mutant_cases`, M1) | S10, M1 | met |

### Changes of release 2.0

Release 1.1 drew 56.62 mW at the testbench's sustained workload (run R2),
and registers and clock were 72% of it: 5,827 of its 12,788 functional
flip-flops had no clock gate, among them the context pipeline's slot file,
which changes in 5% of the cycles and drew 4.46 mW. Release 2.0 keeps the
function of 1.1 and adds 93 clock gates, each behind the `bru_clock_gate`
wrapper with the scan enable on its test pin, in front of 5,246 flip-flops:
one per slot of the slot file and per entry of the output FIFOs, the
completion records and the 32 descriptor rings, and one per enable group
elsewhere. Registers that loaded in every cycle, the SRAM captures and the
pipeline's word and stage registers, now load only after a read or behind a
valid word. The plan estimated 33.83 mW, reviewed in eleven findings before
the RTL, and the gates went in unit by unit, the context pipeline first,
each step measured on its own layout.

The power by kind and by the largest register groups of 1.1 is listed below
for both releases.

| Group | Flip-flops | 1.1 (R2), mW | 2.0 (S10), mW |
|---|---|---|---|
| Context pipeline, all registers | 2,347 | 11.80 | 4.42 |
| of which the slot file | 980 | 4.46 | 0.07 |
| of which the word and stage registers | 579 | 3.84 | 3.20 |
| Egress output stage | 562 | 2.88 | 0.98 |
| Ring heads and counts | 480 | 2.28 | 0.01 |
| Free map of the cell manager | 264 | 1.25 | 0.13 |
| Bank read captures | 256 | 1.21 | 0.41 |
| Response output stage | 246 | 1.18 | 0.09 |
| Completion records | 284 | 1.15 | 0.04 |
| All flip-flops | 12,920 | 29.74 | 10.84 |
| Clock network | | 11.01 | 5.38 |
| SRAM macros | | 11.62 | 11.61 |
| Other logic | | 4.26 | 4.22 |
| Total | | 56.62 | 32.06 |

The gates added are listed below by unit.

| Unit | Gates | Flip-flops | In front of |
|---|---|---|---|
| Context pipeline | 20 | 2,277 | slot file (7), read capture, stage 1, stage 2, fragment images (4), word registers (4), stage 5, stage 6 |
| Bank slices | 4 | 256 | read captures |
| Ingress, parser | 4 | 270 | main register, skid entry, first word, lookup label |
| Cell manager | 2 | 324 | free map, chain queue |
| Completion records | 6 | 372 | four records, label results, queue output |
| Egress | 10 | 752 | packet, sideband (2), commit, queue head, output FIFO (3), skid entry, output register |
| Descriptor rings | 41 | 784 | rings (32), port A write, port B capture, response FIFO (5), skid entry, output register |
| Label lookup, registers | 6 | 211 | key, compare tag, row capture, APB access copy, read data, CTRL and AGE_PERIOD |
| All | 93 | 5,246 | |

The figures of 2.0 are listed below against those of 1.1.

| Figure | 1.1 (R2) | 2.0 (S10) |
|---|---|---|
| Power at the workload | 56.62 mW | 32.06 mW |
| Setup slack, slow corner | +0.988 ns | +1.188 ns |
| Hold slack | +0.083 ns | +0.076 ns |
| Mean register clock arrival, slow corner | 1.963 ns | 2.148 ns |
| Clock skew | 0.222 ns | 0.194 ns |
| Clock pin slew, typical corner | 110 ps | 104 ps |
| IR drop | 0.061% | 0.043% |
| Cells after synthesis, placed | 54,885, 69,872 | 49,485, 64,896 |
| Clock gates | 273 | 366 |
| Mutants, coverage | 26 of 30, 20 of 20; 99.3%, 99.2% | 26 of 30, 15 of 20; 99.4%, 98.7% |

Synthesis has 5,400 fewer cells, because a gated register needs no
load-enable multiplexer. The outline, macro placement, pins, power grid and
spare-cell plan are those of 1.0, and the abstract's outline and 356 pins
equal those of 1.0's (`make compare-pins` against the abstract built from
commit 4925761). Each clock gate is placed at the median of its registers,
which shortens the mean clock arrival by 0.39 ns against the placer's own
positions (run record 13).

Release 2.0 is commit 66f87d2. Later commits change documents and run records,
and add the two runs of `tests/mutant_cases` (now in `tests/cases`) as an
extra bench, which the
sign-off command leaves out at a release. The release run R3 cloned that
commit into an empty folder and ran `make signoff SIGNOFF_ARGS=--release`
(22.9 minutes), which synthesized and laid out the block and ran every
sign-off group at the release bars, then the own checks:

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS 8 chains hold all 12796 scan flops and return a pattern of 1873 bits
    XCHECK PASS no control output unknown in 1271 core_clk and 440 pclk cycles after reset
    SLOTS PASS highest occupancy 2, bound 5, 1 of 1 runs passed
    LOCKSTEP PASS 26 of 26 runs passed against bdd785e
    UTILIZATION PASS cells and macros fill 53.9% of the core (start 52%, bound 51.0% to 57.4%)
    GRADE PASS 2 of 2 grade results within limits

Its layout equals that of run 16, on which S10 recorded its figures, byte for
byte. At a release of over 10,000 cells the sign-off command leaves out the
kit's extra DRC rule sets, so run S10e ran them on the same GDS (SHA-256
`d346d181b13e…`, rebuilt from a later commit) and found no marker in 862
rules, in 9,786 s. Run S10d, its first try, was stopped by a shutdown of the
machine. The views were built from that layout with `make views` and read back
with `make check-views` (VIEWS, ABSTRACT and MODELS PASS), and `make
compare-pins` found the outline and all 356 pins equal to those of 1.0. The
integration notes ([doc/integration.rst](doc/integration.rst), section 12) say
what the chip sees change. The run records are
[runs/12_power_breakdown.rst](runs/12_power_breakdown.rst),
[runs/13_clock_gating.rst](runs/13_clock_gating.rst) and
[runs/14_release_2_0.rst](runs/14_release_2_0.rst).

## Release 1.1

Revision 1.1 (commit badd833) was a metal-only ECO of release 1.0 on its spare
cells: AGE_PERIOD resets to 2^23 cycles, every write of it restarts the tick
count, and ID reads 0x42520101. The release run R2 cloned that commit into an
empty folder and ran `make signoff SIGNOFF_ARGS=--release` (47.7 minutes),
which rebuilt release 1.0 to GDS, applied the patch `eco/bru_eco1.patch` to a
copy, ran the ECO stage on the routed database of 1.0 and signed both
layouts off:

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bru_eco1: 31 passed; not applicable: rebuilt, levels, faults

The same command in a checkout of badd833 rebuilds both, and
`make views REVISION=1.1` there writes the views of 1.1. Release 2.0 folds the
patch into the tree; the ECO patch, stage and configuration stay in that
commit. Its record is [runs/11_revision_1_1.rst](runs/11_revision_1_1.rst).

## Release 1.0

Release 1.0 is commit 4925761. The release run R1 cloned that commit into an
empty folder and ran `make signoff SIGNOFF_ARGS=--release` (23.6 minutes),
which synthesized and laid out the block and ran every sign-off group at the
release bars, then the own checks:

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same command in a checkout of 4925761 rebuilds it, and `make views` there
writes its views; `make build/bru/views/bru.lef` alone gives the abstract
that the pins of releases 2.0 and 3.0 are compared with. Its figures are in
[runs/09_release.rst](runs/09_release.rst) and `runs/signoff.csv` of that
commit.

## Building and testing

The test command, which CI runs on every landing, is:

    make ci

It checks that generated files equal their generators' output, runs the
sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups,
takes the RTL through synthesis, floorplan, scan and global placement (failing
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), proves that netlist equal to the RTL, runs
the early sign-off on the placed DEF, holds the placed design to the floorplan
and scan targets and to its utilization (a miss that `signoff/pending` lists
under `placed_utilization` would be let through only under the bound and
near the row's figure, and such a row fails once the check passes; no row
stands now), shifts a pattern through every scan
chain, checks that no control output is unknown after reset, and runs the
reset-period case of AGE_PERIOD. It prints one `N passed, N failed` line.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off and then the checks that the sign-off command doesn't make:
scan shift on the final netlist, four-state reset, the context slot check
over every testbench run, the extra bench's runs and the stress case, the
reset-period case, utilization, the floorplan and chain check of the final layout,
the grade results, and the transition at every pin of the clock network
against the 0.4 ns limit on clock nets, in both modes at the three corners
on sign-off's own layout and parasitics (`make check-clock-slew` alone).
`make signoff SIGNOFF_ARGS=--release` applies the release bars.
Other targets: `synth`, `floorplan`, `global`, `place`, `cts`, `route`,
`final`, `gds`, `picture`, `equiv`, `grade` (the space grade from the kit),
`grade-report`, `check-trunks`, `check-antenna-gds` (the kit's antenna deck
with its diode test made per metal level, on the GDS, after three drawn
controls; about 18 minutes, outside CI), `check-slots` (context slot occupancy over
every testbench run, the extra bench's runs and a stress run, outside CI), and `model` (the Murphi
models, outside CI; needs Debian's `rumur`). `make -j4 views` writes the
hand-off views from the routed layout into `build/bru/views/`: the GDS, the
abstract, the netlist, SPEF and Liberty for each corner, the SDC of both
modes, the grade setup script and the grade report. `make check-views` reads
them back against the layout, and `make check-abstract`, `power-table`,
`scan-chains` and `density` print the tables of the integration notes (see
[doc/integration.rst](doc/integration.rst), section 10). `make compare-pins`
holds the abstract's pins to those of release 1.0, `make power-breakdown`
splits a sign-off run's power by unit, register group, clock level and SRAM,
`make check-duty` counts each register group's load duty at the workload,
and `make check-lockstep` runs the lockstep simulation against the RTL of
release 2.0, which `make signoff` no longer runs since release 3.1 changes
the function at the ports.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
Only a `SIGNOFF PASS` of `signoff run signoff/bru.toml` signs the block off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and slot monitor; the locked cases, and the project's own cases with their generators: the slot stress case and the cases of the four extra runs |
| `model/` | Python reference model |
| `murphi/` | Murphi models |
| `constraints/` | SDC by mode, generated grade file |
| `grade/` | grade setup script |
| `flow/` | Tcl flow library and the block's setup, floorplan, pins, grid, spare cell, placement, clock, route and ECO files |
| `scripts/` | own checks (floorplan and scan, scan shift, utilization, DC current, clock trunks, antenna ratios of the GDS by metal level, grade report, view read-back, abstract pins, density) and the power breakdown and gating plan |
| `signoff/` | sign-off configuration, its shared settings, specification limits, open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, review, test plan, models |
| `runs/` | runs table and records |
