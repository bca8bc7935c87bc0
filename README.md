# BRU: return-link burst reassembly and switching block

The BRU rebuilds packets from the return-link encapsulation (RLE) fragments of
64 terminals of a regenerative DVB-RCS2 payload processor, checks their length
and CRC-32 or sequence number, looks up the downlink beam and class of each
packet's label, and streams the packets out with a descriptor per packet in 32
per-beam rings. It is built in IHP SG13G2 at 115 MHz for a 15-year space
mission, as one flat level `bru` on a 4:1 strip with eight SRAM macros. The
payload processor places four copies. Release 2.0 is a respin of revision 1.1
with new base layers: the same function at the ports and registers, ID
0x42520200, and clock gating that cuts the power at the workload from
56.62 mW to 32.06 mW.

![Routed BRU, release 2.0, run 16, commit 0c2a934](doc/images/bru_routed.png)

**Status: signed off, released as 2.0.** The release run R3 of commit
66f87d2, `make signoff SIGNOFF_ARGS=--release` from a clean checkout into an
empty build folder, rebuilt the block to GDS and ended with
`SIGNOFF PASS bru: 30 passed`, with the power goal met and nothing open, and
every own check after it passed (see [Release 2.0](#release-20)). Releases
1.0 (commit 4925761) and 1.1 (commit badd833) were signed off before and
rebuild from their commits. The tools that the build needs are named in
[tools/README.rst](tools/README.rst), and only a `SIGNOFF PASS` of the
installed `signoff` command signs the block off.

## Targets and results of release 2.0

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
| Maximum transition, capacitance, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | no violation (`electrical` 19 of 19) | S10 | met |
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

## Closed and open

Closed for release 2.0: the fold of revision 1.1 into the tree, the power
breakdown of the baseline ([runs/12_power_breakdown.rst](runs/12_power_breakdown.rst)),
the gating plan and its estimate ([doc/spec.rst](doc/spec.rst), section 12),
its review ([doc/design_review.rst](doc/design_review.rst), section 3), the
gated RTL unit by unit with the measured saving of each step
([runs/13_clock_gating.rst](runs/13_clock_gating.rst)), the lockstep check
against the function of 1.1, the layout with the gates placed among their
registers, the pins of 1.0 kept, the sign-off of the layout (S10), the
release run from a clean checkout (R3), the kit's extra DRC rule sets on the
release GDS (S10e), and two new runs that catch mutants 95 and 108 (M1).

Open:

- The locked testbench opens its cases in `build/eco1/src/tests/cases`, where
  revision 1.1 generated them, so `make cases` copies `tests/cases` there. The
  locked slot stress case still expects the ID of 1.0, so `make check-slots`
  generates it afresh into that copy.
- Nine mutants survive the twelve locked runs, inside both bars: the four
  of 1.0, three on the seventh context slot, which no legal input takes, one
  on a late format error in the sixth slot, and the free map's `free_any`
  without its reset (run record 13, section 4). The first two kinds are
  argued unreachable at the ports. Two new runs of the locked testbench,
  `reset_full` and `late_format_slot5` from `tests/mutant_cases`, catch the
  last two (run M1, control 17 of 20), but the sign-off command leaves such
  an extra bench out at a release, so the release counts 15 of 20.
- Holding the bank masks high while no write is made was planned and dropped:
  it saved 0.16 mW and its logic could not be tested at the ports. Merging
  the two parts of a rotated word into one bank write would save about a
  third of the bank power, but changes the write path (specification,
  section 12.4).
- Global routing ends 6 tracks over the derated capacity, on 6 gcell edges,
  with 0 violations after detailed routing. The block carries no metal fill,
  and the kit's density rules were not run, so fill over the block is the
  chip's.
- The hand-off views have the known limits given in the integration notes:
  the SPEF corners scale capacitance only, the timing models keep the
  `scan_out` arcs, and the fast models rest on the SRAMs' -55 C view.

## Release 2.0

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
and add the two runs of `tests/mutant_cases` as an extra bench, which the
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
that release 2.0's pins are compared with. Its figures are in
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
and scan targets and to its utilization, shifts a pattern through every scan
chain, checks that no control output is unknown after reset, and runs the
reset-period case of AGE_PERIOD. It prints one `N passed, N failed` line.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off and then the checks that the sign-off command doesn't make:
scan shift on the final netlist, four-state reset, the reset-period case,
the lockstep simulation against the baseline RTL (which takes commit bdd785e
from the git history), utilization and the grade results.
`make signoff SIGNOFF_ARGS=--release` applies the release bars.
Other targets: `synth`, `floorplan`, `global`, `place`, `cts`, `route`,
`final`, `gds`, `picture`, `equiv`, `grade` (the space grade from the kit),
`grade-report`, `check-trunks`, `check-slots` (context slot occupancy over
every testbench run and a stress run, outside CI), and `model` (the Murphi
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
and `make check-lockstep` runs the lockstep simulation alone.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
Only a `SIGNOFF PASS` of `signoff run signoff/bru.toml` signs the block off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/`, `tests/mutant_cases/` | testbench, slot monitor, the generated cases, and the cases of two runs beyond the locked twelve |
| `model/` | Python reference model |
| `murphi/` | Murphi models |
| `constraints/` | SDC by mode, generated grade file |
| `grade/` | grade setup script |
| `flow/` | Tcl flow library and the block's setup, floorplan, pins, grid, spare cell, placement, clock, route and ECO files |
| `scripts/` | own checks (floorplan and scan, scan shift, utilization, DC current, clock trunks, grade report, view read-back, abstract pins, density) and the power breakdown and gating plan |
| `signoff/` | sign-off configuration, its shared settings, specification limits, open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, review, test plan, models |
| `runs/` | runs table and records |
