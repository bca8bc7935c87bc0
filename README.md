# BRU: return-link burst reassembly and switching block

The BRU rebuilds packets from the return-link encapsulation (RLE) fragments of
64 terminals of a regenerative DVB-RCS2 payload processor, checks their length
and CRC-32 or sequence number, looks up the downlink beam and class of each
packet's label, and streams the packets out with a descriptor per packet in 32
per-beam rings. It is built in IHP SG13G2 at 115 MHz for a 15-year space
mission, as one flat level `bru` on a 4:1 strip with eight SRAM macros. The
payload processor places four copies.

![Routed BRU, commit ebc9930](doc/images/bru_routed.png)

**Status: not signed off; sign-off verdict OPEN.** The whole sign-off run S5
(`make signoff SIGNOFF_ARGS=--record` from an empty build at commit fc987ec,
both modes, three corners, DRC with the extra rules) passed all 28 groups
that apply on the final layout, which is commit ebc9930's with its hold ECO.
The one item left open is the mutation score, 25 of 30 against 26, listed in
`signoff/pending`. The run before it, S4 at commit 5dbccb1, gave the same
figures and failed only because the figures file `runs/signoff.csv` had not
yet been written. RTL freeze is declared at commit ebc9930. Unless a row
names another run, the figures below come from S5 (see
[runs/](runs/README.rst)). Every later build of the flow, up to the commit
of this README, gave the same eco.def and GDS byte for byte.

## Targets and results

The targets of the statement of work are listed against the measured results.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| core_clk setup, slow corner, OCV + aging derate, extracted | 115 MHz (8.6956 ns) | WNS +0.824 ns (func), +1.489 ns (shift) | S5 | met |
| Hold, slow and fast corners, both modes | >= 0 with 50 ps uncertainty | func +0.033 ns, shift +0.033 ns (fast corner); shift was -0.046 ns before the hold ECO (S2) | S5 | met |
| pclk | 40 MHz, asynchronous | timed in `func`, crossings 9 of 9, bounded at 8.0 ns | S5 | met |
| Scan shift | 20 MHz, eight chains | shift mode timed; chains 7 x 1,807 to 1,808 and 133 flip-flops shifted in simulation | S5, `make check-scan` | met |
| Ingress words per cycle | >= 1.0 | 1.0 | bench `workload` | met |
| Egress words per cycle | >= 1.0 | 1.0 | bench `workload` | met |
| Cycles per fragment | <= 2.0 | 2.0 | bench `frag_rate` | met |
| End fragment to first egress word | <= 14 cycles | 14 | bench `latency` | met |
| Maximum transition, capacitance, fanout | 0.8 ns data, 0.4 ns clock, fanout 8 | no violation (`electrical` 19 of 19) | S5 | met |
| Static IR drop | 3% per rail | 0.051% VDD, 0.038% VSS, fed at the block's TopMetal1 pins | S5 | met |
| DC current on the grid (grade result 1) | half the LEF limits | worst grid segment 18.1% of the halved limit (Metal1); cell and macro pin stubs at most 43.9%, judged at minimum width | S5, `make grade-report` | met |
| Clock trunks (grade result 2) | Metal4 and Metal5, double width | 932 trunk nets, Metal4 64.7 mm and Metal5 78.4 mm, all 0.40 um | S5, `make grade-report` | met |
| DRC, LVS | no marker, no waiver | DRC 0 markers (main, well and extra rule sets; density rules not run, no metal fill in the block); LVS 12 of 12 | S5 | met |
| Utilization | 52% start | 52% sized, 54.5% routed | S5, `make check-utilization` | met |
| Cells | about 32,000 (plan estimate); ceiling 64,000 | 54,729 after synthesis (54,817 in run 2, before the last RTL fixes); 69,126 placed, with tie, clock tree and repair cells | S5 | over the plan's estimate, under the ceiling |
| Write-buffer depth | 2 to 6, planned 4 | 3 (least depth that holds the figures) | run B1 | set |
| Equivalence | proved | placed netlist EQUIVALENT (CI); final netlist `equiv` and `rtl` pass | S5 | met |
| Gate-level simulation | every run, random starts | 24 of 24 | S5, B4 | met |
| Coverage | 90% lines and branches | 99.1% lines, 98.6% branches | S5, B4 | met |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30; control 20 of 20 | S5, B4 | open, in `signoff/pending` |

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
grid, scan, placement, clock tree, routing and GDS, the hand-off views
(`make views`), and both grade results.

Open:

- The mutation score, 25 of 30 against 26 (in `signoff/pending`). The five
  survivors change nothing that a legal stimulus can see at the ports.
- Global routing ends 6 tracks over the derated capacity, one track on each
  of 6 gcell edges that still have free tracks. Detailed routing ends with 0
  violations. The trials of
  [runs/06_global_route.rst](runs/06_global_route.rst) reached 0 only at the
  cost of the clock trunk grade.
- The block carries no metal fill, and the kit's density rules were not run.
  Fill and density are left to the chip.
- The hand-off views have known limits, given in the integration notes: the
  SPEF corners scale capacitance only (the kit's extraction rules are
  nominal), the timing models keep the `scan_out` arcs, and the fast models
  rest on the SRAMs' -55 C view and are estimates on SRAM paths.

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
