# BRU: return-link burst reassembly and switching block

The BRU rebuilds packets from the return-link encapsulation (RLE) fragments of
64 terminals of a regenerative DVB-RCS2 payload processor, checks their length
and CRC-32 or sequence number, looks up the downlink beam and class of each
packet's label, and streams the packets out with a descriptor per packet in 32
per-beam rings. It is built in IHP SG13G2 at 115 MHz for a 15-year space
mission, as one flat level `bru` on a 4:1 strip with eight SRAM macros. The
payload processor places four copies.

![Routed BRU, commit ebc9930](doc/images/bru_routed.png)

**Status: not signed off.** The block is routed, and a whole sign-off run in
both modes finished every group but DRC, which was still running when these
figures were written. RTL freeze is declared at commit ebc9930. The figures
below come from the whole sign-off run S1 on commit 91a2b90, from run S2 on
the layout rebuilt from commit ebc9930, and from run S3 on that layout after
the hold ECO (see [runs/](runs/README.rst)). The open items are listed under
Closed and open below, and the failing checks with their figures in
`signoff/pending`.

## Targets and results

The targets of the statement of work are listed against the measured results.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, slow corner, OCV + aging derate, extracted | 115 MHz (8.6956 ns) | WNS +0.913 ns (S1), +0.824 ns (S2, S3) | S1 to S3 | met |
| Hold, slow and fast corners, both modes | >= 0 with 50 ps uncertainty | func +0.033 ns at fast; shift -0.046 ns before the ECO, +0.033 ns after | S2, S3 | met after the ECO |
| pclk | 40 MHz, asynchronous | timed in `func`, crossings bounded at 8.0 ns | S1 | met |
| Scan shift | 20 MHz, eight chains | shift mode timed; chains 7 x 1,808 to 1,809 and 133 flushed in simulation | S1, `make check-scan` | met |
| Ingress words per cycle | >= 1.0 | 1.0 | bench `workload` | met |
| Egress words per cycle | >= 1.0 | 1.0 | bench `workload` | met |
| Cycles per fragment | <= 2.0 | 2.0 | bench `frag_rate` | met |
| End fragment to first egress word | <= 14 cycles | 14 | bench `latency` | met |
| Maximum transition, capacitance, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | no violation (`electrical` 19 of 19) | S1, S2 | met |
| Static IR drop | 3% per rail | 0.04% VDD, 0.06% VSS, fed at the block's TopMetal1 pins | S1 | met |
| DC current on the grid (grade result 1) | half the LEF limits | worst 19.9% of the halved limit (Metal1) | S1, `make grade-report` | met |
| Clock trunks (grade result 2) | Metal4 and Metal5, double width | 698 trunk nets, Metal4 60.9 mm and Metal5 76.5 mm, all 0.40 um | S1, `make grade-report` | met |
| DRC, LVS | no marker, no waiver | LVS 12 of 12; DRC: the main front- and back-end decks, wells and five of six extra rule sets found 0 markers, one extra rule set was still running at landing | S1 | open: DRC not finished |
| Utilization | 52% start | 52% sized, 54.4% routed | run 3 | met |
| Cells | about 32,000 (plan estimate); ceiling 64,000 | 54,817 after synthesis | run 2 | over the plan's estimate, under the ceiling |
| Write-buffer depth | 2 to 6, planned 4 | 3 (least depth that holds the figures) | run B1 | set |
| Equivalence | proved | placed netlist EQUIVALENT (CI); final netlist `equiv` and `rtl` pass | S1, S2 | met |
| Gate-level simulation | every run, random starts | 24 of 24 after the label-tag fix | S2 | met |
| Coverage | 90% lines and branches | passes | S1 | met |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30; control 20 of 20 | S1 | open, in `signoff/pending` |

The cell count is 1.7 times the plan's estimate, mostly in the context
pipeline (12,710 cells), the completion queue of 128 entries (7,819) and aging
(6,654); [runs/01_trial_placement.rst](runs/01_trial_placement.rst) has the
breakdown. The outline is sized from the measured area, 4.25 mm by 1.08 mm.
The block is one flat level, so flat timing across a hierarchy does not
apply.

## Closed and open

Closed: specification and interface ([doc/](doc/index.rst)), the design
review table with every finding's covering test
([doc/design_review.rst](doc/design_review.rst)), Murphi models of the
fragment protocol and the context pipeline (`make model`), reference model,
RTL (frozen at ebc9930), testbench with the four figures met, constraints by
mode with the space grade derived from the kit, synthesis, floorplan, power
grid, scan, placement, clock tree, routing and GDS, and both grade results.

Open: the mutation score (25 of 30, in `signoff/pending`), the last extra
DRC rule set of run S1, which had not finished when this was written, so S1
has no verdict, and a whole
sign-off run on the final layout (commit ebc9930 with the ECO): DRC, LVS, the
grid, IR drop and the scan shift simulation were last run on the layout of
commit 91a2b90.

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
chain, and checks that no control output is unknown after reset. It prints one
`N passed, N failed` line.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off and then the checks that the sign-off command doesn't make
(scan shift on the final netlist, four-state reset, utilization, grade
results). Other targets: `synth`, `floorplan`, `global`, `place`, `cts`,
`route`, `final`, `gds`, `picture`, `equiv`, `grade` (the space grade from
the kit), `grade-report`, `check-trunks`, and `model` (the Murphi models,
outside CI; needs Debian's `rumur`). `make -j4 views` writes the hand-off
views from the routed layout into `build/bru/views/`: the abstract, the
netlist, SPEF and Liberty for each corner, and the SDC of both modes (see
[doc/integration.rst](doc/integration.rst), section 6).

Tools needed: the `signoff` command (the project's sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP
SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform in `$FLOW_HOME`.
Only a `SIGNOFF PASS` of `signoff run signoff/bru.toml` signs the block off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbench and its generated cases |
| `model/` | Python reference model |
| `murphi/` | Murphi models |
| `constraints/` | SDC by mode, generated grade file |
| `grade/` | grade setup script |
| `flow/` | Tcl flow library and the block's setup, floorplan, pins, grid, placement, clock and route files |
| `scripts/` | own checks (floorplan and scan, scan shift, utilization, DC current, clock trunks, grade report) |
| `signoff/` | sign-off configuration, specification limits, open items |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, review, test plan, models |
| `runs/` | runs table and records |
