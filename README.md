# BRU: return-link burst reassembly and switching block

The BRU rebuilds packets from the return-link encapsulation (RLE) fragments of
64 terminals of a regenerative DVB-RCS2 payload processor, checks their length
and CRC-32 or sequence number, looks up the downlink beam and class of each
packet's label, and streams the packets out with a descriptor per packet in 32
per-beam rings. It is built in IHP SG13G2 at 115 MHz for a 15-year space
mission, as one flat level `bru` on a 4:1 strip with eight SRAM macros. The
payload processor places four copies. Revision 1.1 is a metal-only ECO of
release 1.0 on its spare cells: AGE_PERIOD resets to 2^23 cycles, so that
contexts age from every core reset, every write of it restarts the tick
count, and ID reads the new revision.

![Routed BRU, run 8f, commit 6580bdf](doc/images/bru_routed.png)

**Status: signed off, released as 1.0 and as 1.1.** The release run R1 of
commit 4925761, `make signoff SIGNOFF_ARGS=--release` from a clean checkout
into an empty build folder, rebuilt the block to GDS and ended with
`SIGNOFF PASS bru: 30 passed`, with nothing open, and the project's own
checks after it passed (see [Release 1.0](#release-10)). The release run R2
of commit badd833 did the same for both layouts and ended with `SIGNOFF PASS`
for `bru` and for `bru_eco1`, revision 1.1 (see [Release 1.1](#release-11)).

RTL freeze was declared at commit ebc9930. One RTL change followed, at commit
296297c, for the failing bench case `errors` 15: the end of a sequence packet
whose fragments carried no ALPDU byte moved the expected sequence number. The
layout is run 8f (commit 6580bdf), in the outline of RTL freeze, with 132
groups of spare cells. The figures below come from run R1 unless a row names
another run. Runs S7 and R1 gave the same layout, byte for byte, and the
same figures. DRC with the kit's extra rule sets, which a release of this
size leaves out, is run S7d on the same GDS, which found no marker either
(see [runs/](runs/README.rst)).

## Targets and results of release 1.0

The targets of the statement of work are listed against the measured results.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, slow corner, OCV + aging derate, extracted | 115 MHz (8.6956 ns) | WNS +0.988 ns (func), +1.409 ns (shift) | R1 | met |
| Hold, slow and fast corners, both modes | >= 0 with 50 ps uncertainty | +0.083 ns in both modes (fast corner) | R1 | met |
| pclk | 40 MHz, asynchronous | timed in `func`, crossings 9 of 9, bounded at 8.0 ns | R1 | met |
| Scan shift | 20 MHz, eight chains | shift mode timed; chains 7 x 1,807 to 1,808 and 133 flip-flops shifted in simulation | R1, `make check-scan` | met |
| Ingress words per cycle | >= 1.0 | 1.0 | bench `workload` | met |
| Egress words per cycle | >= 1.0 | 1.0 | bench `workload` | met |
| Cycles per fragment | <= 2.0 | 2.0 | bench `frag_rate` | met |
| End fragment to first egress word | <= 14 cycles | 14 | bench `latency` | met |
| Maximum transition, capacitance, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | no violation (`electrical` 19 of 19) | R1 | met |
| Static IR drop | 3% per rail | 0.061% VDD, 0.046% VSS, fed at the block's TopMetal1 pins | R1 | met |
| DC current on the grid (grade result 1) | half the LEF limits | worst grid segment 25.8% of the halved limit (Metal1); cell and macro pin stubs at most 52.5%, judged at minimum width | R1, `make grade-report` | met |
| Clock trunks (grade result 2) | Metal4 and Metal5, double width | 729 trunk nets, Metal4 64.4 mm and Metal5 86.5 mm, all 0.40 um | R1, `make check-trunks` | met |
| DRC, LVS | no marker, no waiver | DRC 0 markers in the main and well rule sets (R1) and with the six extra rule sets (S7d, 862 rules, 5,904 s); density rules not run, no metal fill in the block; LVS 12 of 12 | R1, S7d | met |
| Utilization | 52% start | 52% sized, 54.9% routed | R1, `make check-utilization` | met |
| Outline | die at most 4,590,000 um2 (RTL freeze) | 4251.84 um x 1077.30 um, 4,580,507 um2 | R1 | met |
| Cells | about 55,000 (plan, after the first synthesis); ceiling 64,000 | 55,044 after synthesis; 69,872 placed, with tie, clock tree, repair and 792 spare cells | R1 | met |
| Write-buffer depth | 2 to 6, planned 4 | 3 (least depth that holds the figures) | run B1 | set |
| Equivalence | proved | placed netlist EQUIVALENT (CI); final netlist `equiv` and `rtl` pass | R1 | met |
| Gate-level simulation | every run, random starts | 24 of 24 | R1 | met |
| Coverage | 90% lines and branches | 99.1% lines, 99.0% branches | R1 | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30; control 20 of 20 | R1 | met |

The cell count is 1.7 times the first estimate of 32,000, mostly in the
context pipeline with its seven-slot forwarding file, the completion queue of
128 entries and aging; [runs/01_trial_placement.rst](runs/01_trial_placement.rst)
has the breakdown. The block is one flat level, so flat timing across a
hierarchy does not apply.

## Closed and open

Closed: specification and interface ([doc/](doc/index.rst)), the design
review table with every finding's covering test
([doc/design_review.rst](doc/design_review.rst)), Murphi models of the
fragment protocol, the context pipeline and its slot file (`make model`),
reference model, RTL, testbench with the four figures met and every case
passing, constraints by mode with the space grade derived from the kit,
synthesis, floorplan, power grid, scan, spare cells, placement, clock tree,
routing and GDS, the hand-off views with their read-back (`make views`,
`make check-views`), and both grade results.

Closed for revision 1.1: the latency trial of release 1.0, the reset period
of AGE_PERIOD and its derivation, the restart of the tick count on every
write, the revision in ID, the ECO patch and its bench, the metal-only ECO
stage, its sign-off with the frozen check, its views and their read-back.

Open:

- The written flag of revision 1.1 is off the scan chains, and scan capture
  can set it, so pattern generation must pulse `core_rst_n` before capture or
  mask its paths (integration notes, section 11.1).
- Some timing of the new aging behaviour is not tested: a write of
  AGE_PERIOD in the cycle of a tick or during a pass, and the first tick
  after reset closer than within about 1,500 cycles of 2^23.
- Global routing ends 3 tracks over the derated capacity, one track on each
  of 3 gcell edges that still have free tracks. Detailed routing ends with 0
  violations. The attempts are runs 5 to 5e, 8d and 8e
  ([runs/06_global_route.rst](runs/06_global_route.rst)): every one that
  reached fewer tracks cost the clock trunk grade or setup slack.
- Four mutants survive, inside the bar. Three change nothing that a legal
  stimulus can see at the ports, as argued in
  [runs/03_mutation.rst](runs/03_mutation.rst). The fourth acts on context
  slot 6, which no legal input takes: the slot model proves at most five of
  the seven slots busy, and `make check-slots` sees five at most
  ([runs/07_context_slots.rst](runs/07_context_slots.rst)). Six slots would
  serve every legal input, about 600 to 700 cells fewer, which is left for an
  area change after release.
- The block carries no metal fill, and the kit's density rules were not run.
  Every layer is below the kit's minimum density (measured with
  `make density`), so fill over the block is the chip's, as the integration
  notes say.
- The hand-off views have known limits, given in the integration notes: the
  SPEF corners scale capacitance only (the kit's extraction rules are
  nominal), the timing models keep the `scan_out` arcs, their late
  clock-to-output is pessimistic by a share of the wire delay once the top
  derates them (up to 11.3 ps), and the fast models rest on the SRAMs' -55 C
  view and are estimates on SRAM paths.

## Release 1.1

Revision 1.1 changes three things, each at the registers (BRU interface
specification, sections 6.4 and 7.1):

- AGE_PERIOD resets to 0x00800000, 2^23 cycles or 72.9 ms, so that a context
  left by its terminal is expired from every core reset on, without software.
  The period lies 7.3 times above the 10 ms that the return link may leave
  between fragments of one packet, and two periods lie 4.8 times below the
  0.70 s in which packets lost at the full start rate would fill the store.
- Every write of AGE_PERIOD restarts the tick count. Release 1.0 restarted it
  only while the ticks were stopped, which held for every first write while
  the reset value was 0, but not once the count runs from reset.
- ID reads 0x42520101, minor revision 1.

It is made as a metal-only ECO on the routed database of 1.0
([runs/11_revision_1_1.rst](runs/11_revision_1_1.rst)). The RTL, model,
testbench and case changes are the patch `eco/bru_eco1.patch`, which make
applies to a copy in `build/eco1/src`, so that 1.0 still builds byte for
byte. The layout stage, `flow/lib/eco_spares.tcl` with the change in
`flow/bru/eco1.tcl`, takes the nearest free spare cells, moves pins on
Metal1 to Metal5, and reroutes the touched nets. Its sign-off configuration
`signoff/bru_eco1.toml` holds the base layers, pins, outline and the layers
above Metal5 to the database of 1.0, and bounds the cells added and removed
at 0. The spare cells used are listed below.

| Group | Cells | Function in 1.1 |
|---|---|---|
| 15 | `dff`, `nor2`, `inv` | AGE_PERIOD written since the core reset, and its next state |
| 15 | `mux2` | bit 23 of AGE_PERIOD as read, 1 until written |
| 18 | `mux2` | bit 23 of the period that the tick count loads |
| 19, 23 | `mux2` | the two tick count terms held at 0 in a write, which reload the count |
| 27 | `mux2` | the count-one term of the tick, held at 0 in a write |
| 11 | `nor2`, `inv` | bit 0 of ID, set on a read of ID |

Ten of the 660 spare cells are used, and 650 stay free (130 inverters, 132
NAND2, 130 NOR2, 127 MUX2 and 131 flip-flops). The written flag is the only
new register. It is off the scan chains, as the integration notes say
(section 11). The latency trial seen at release 1.0, in which a full PPDU
took 23 cycles against 22, was traced to the hold of the input while the
store is low, not an RTL fault
([runs/10_latency_trial.rst](runs/10_latency_trial.rst)). The specification
now gives the latencies under that hold, and the case is latency case 3 of
the revision's bench.

![Nets and spare cells of the revision 1.1 ECO around the aging unit](doc/images/bru_eco1.png)

The picture shows the new nets of the ECO (yellow) and the spare cells they
join (green), around the tick count and AGE_PERIOD, with the ID spare group
at the far west.

The targets are those of release 1.0 and are listed below against revision
1.1, with the ECO's own goals. Figures come from run R2 unless a row names
another run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, slow corner, OCV + aging derate, extracted | 115 MHz (8.6956 ns) | WNS +0.988 ns (func), +1.409 ns (shift), as 1.0 | R2 | met |
| Hold, slow and fast corners, both modes | >= 0 with 50 ps uncertainty | +0.083 ns in both modes (fast corner), as 1.0 | R2 | met |
| Maximum transition, capacitance, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | no violation (`electrical` 19 of 19) | R2 | met |
| Clock slew at the typical corner | 150 ps | within it, clock pins of the new flip-flop included (`clocks` 16 of 16) | R2 | met |
| Static IR drop | 3% per rail | 0.061%, fed at the block's TopMetal1 pins | R2 | met |
| DC current on the grid, clock trunks (grade results) | half the LEF limits; Metal4 and Metal5, double width | both within limits | R2, `make signoff` | met |
| Throughput and latency figures | 1.0, 1.0, 2.0 and 14 cycles | 1.0, 1.0, 2.0 and 14 | bench of 1.1 | met |
| DRC, LVS | no marker, no waiver | DRC 0 markers in the main and well rule sets (R2); six extra rule sets 0 markers (S8d, 5,954 s); LVS 12 of 12 | R2, S8d | met |
| Equivalence | proved | final netlist `equiv` against the synthesis of the patched RTL, and `rtl`, pass | R2 | met |
| Gate-level simulation, coverage, mutants | every run; 90%; 26 of 30 and 14 of 20 | gate level 24 of 24; coverage 99.3% lines, 99.2% branches; mutants 26 of 30, control 20 of 20 | R2 | met |
| Reset period of AGE_PERIOD | first tick 2^23 cycles after reset; 0 stops aging | `aging_default` passes (`make check-aging-default`) | R2 | met |
| Cells added, removed (ECO goals) | at most 0 | 0 and 0; none resized or moved | R2 | met |
| Nets rerouted (ECO goal, recorded) | no bound | 98 | R2 | recorded |
| Frozen layers | base layers, pins, outline, TopVia1 to TopMetal2 unchanged | 7 of 7 | R2 | met |

Release 1.1 is commit badd833. The release run R2 cloned it into an empty
folder and ran `make signoff SIGNOFF_ARGS=--release` (47.7 minutes), which
rebuilt release 1.0 to GDS, signed it off, applied the patch, synthesized the
copy, ran the ECO on the routed database of 1.0 and signed the revision off,
each followed by the own checks:

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bru_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SCAN PASS 8 chains hold all 12788 scan flops and return a pattern of 1872 bits
    XCHECK PASS no control output unknown in 1271 core_clk and 440 pclk cycles after reset
    SLOTS PASS highest occupancy 2, bound 5, 1 of 1 runs passed
    UTILIZATION PASS cells and macros fill 54.9% of the core (start 52%, bound 51.0% to 57.4%)
    GRADE PASS 2 of 2 grade results within limits

Both layouts of R2 equal, byte for byte, those that the integration notes
and run S8 were measured on (1.0's `eco.def` with SHA-256 `696d1d2facf2…`,
1.1's `eco1.def` with `fca5d899ea07…`). Later commits change documents and
run records, add checks to the ECO stage that leave its database the same
byte for byte, draw the ECO picture, and narrow the stamp of the copy's
synthesis. The extra DRC rule sets, which a release of this size leaves out,
were run on the same GDS in run S8d. The views of 1.1 are built with
`make views REVISION=1.1` and read back with `make check-views REVISION=1.1`
(integration notes, section 11.2).

## Release 1.0

Release 1.0 is commit 4925761. Later commits change documents and run
records, and restructure three own scripts and the case generator without
changing their output. No RTL, constraint, flow or bench file changed. The
release run R1 cloned that commit into an empty folder, with `build/` empty,
and ran `make signoff SIGNOFF_ARGS=--release` (23.6 minutes),
which synthesized and laid out the block and ran every sign-off group at the
release bars, then the own checks:

    SIGNOFF PASS bru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SCAN PASS 8 chains hold all 12788 scan flops and return a pattern of 1872 bits
    XCHECK PASS no control output unknown in 1271 core_clk and 440 pclk cycles after reset
    UTILIZATION PASS cells and macros fill 54.9% of the core
    GRADE PASS 2 of 2 grade results within limits

The record check held the run's figures to those of run S7 (19 of 19), and
the layout equalled S7's byte for byte. At a release of over 10,000 cells the
sign-off command leaves out the kit's extra DRC rule sets, so they were run on
the same GDS in run S7d. The hand-off views were then built from the release
database with `make views` and read back with `make check-views`; they are
built, not committed. What is delivered is listed below.

| View | File under `build/bru/views/` |
|---|---|
| GDS, as sign-off judged it | `bru.gds` |
| Abstract | `bru.lef` |
| Netlist | `bru.v` |
| Parasitics, per corner | `bru_slow_1p08V_125C.spef`, `bru_typ_1p20V_25C.spef`, `bru_fast_1p32V_m40C.spef` |
| Timing models at the grade, per corner | `bru_slow_1p08V_125C.lib`, `bru_typ_1p20V_25C.lib`, `bru_fast_1p32V_m40C.lib` |
| Constraints of both modes | `bru_func.sdc`, `bru_shift.sdc` |
| Grade setup script | `grade/bru_grade.tcl` |
| Grade report, both grade results | `grade_results.txt` |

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
chain, and checks that no control output is unknown after reset. For revision 1.1
it runs the `lock`, `design`, `bench`, `coverage` and `mutants` groups on the
patched copy, its four-state reset check and its reset-period case. It
prints one `N passed, N failed` line.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off and then the checks that the sign-off command doesn't make
(scan shift on the final netlist, four-state reset, utilization, grade
results), and then does the same for revision 1.1: the patched copy, its
synthesis, the ECO on the routed database of 1.0, its GDS, the sign-off of
`signoff/bru_eco1.toml` and the same checks, with the reset-period case
(`make check-aging-default`) as well. `make signoff SIGNOFF_ARGS=--release`
applies the release bars to both.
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
[doc/integration.rst](doc/integration.rst), section 10). With `REVISION=1.1`,
`views` and `check-views` take the layout of revision 1.1 and write to
`build/eco1/views/`. The revision's own targets are `eco1-src` (the patched
copy), `eco1-synth`, `eco1` (the ECO stage) and `eco1-gds`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
The ECO copy needs `patch`. Only a `SIGNOFF PASS` of `signoff run
signoff/bru.toml` signs release 1.0 off, and of `signoff run
signoff/bru_eco1.toml` revision 1.1.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the patch of revision 1.1 and the script that writes the design file of its copy |
| `tb/`, `tests/cases/` | testbench, slot monitor and the generated cases |
| `model/` | Python reference model |
| `murphi/` | Murphi models |
| `constraints/` | SDC by mode, generated grade file |
| `grade/` | grade setup script |
| `flow/` | Tcl flow library and the block's setup, floorplan, pins, grid, spare cell, placement, clock, route and ECO files |
| `scripts/` | own checks (floorplan and scan, scan shift, utilization, DC current, clock trunks, grade report, view read-back, density) |
| `signoff/` | sign-off configurations of 1.0 and 1.1, their shared settings, specification limits, open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, review, test plan, models |
| `runs/` | runs table and records |
