# Maglichen-GSE charge spread engine (`gse`)

Maglichen-GSE is the Gaussian-split Ewald charge spread and potential
interpolation engine of the molecular dynamics node. It spreads particle
charges onto a local 8 x 8 x 16 grid held in eight `fakeregfile_128x64`
SRAMs, and interpolates grid potentials back to particles as energy and
gradient records. It is hardened as one flat block in ASAP7 at 1.0 GHz,
with two lanes and an AHB-Lite register slave on a 500 MHz fabric clock.

![Routed layout](doc/layout.png)

## Targets and results

The block is **signed off**: run S4, `make ci` on a fresh checkout of commit
d24fbdb, ended in SIGNOFF PASS (27 checks passed, none failed, seven with
nothing to judge), and every own check passed after it. The layout is
unchanged at the README's commit. Runs are listed in
[runs/runs.rst](runs/runs.rst), and run S4's record is
[runs/S4.rst](runs/S4.rst).

| Target | Limit | Measured in run S4 | Status |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +33.8 ps (func), +460 ps (shift) | met |
| Hold at every corner, both modes | slack >= 0 | +6.1 ps at FF, +14.7 ps at SS | met |
| Interpolate latency, fixed | at most 24 + 64/L = 56 cycles | 50 cycles for every particle (sign-off goals) | met |
| Throughput | one particle each 64/L = 32 cycles | 32 cycles (sign-off goals) | met |
| Accumulate loop in one cycle beside each macro | one cycle | one cycle in every bank, +91.1 ps or more, sum registers 7.2 to 8.7 um from the macro | met |
| Lane stages | at least 700 ps each | 809 to 908 ps on routed wires | met |
| SLVT share | at most 28% of cells | 6.6% of 55,442 cells | met |
| Outline and start utilization | about 5:2, 53% | 223.13 x 88.56 um core (2.52 to 1), 227.45 x 92.88 um die, 52.99% | met |
| Signal routing | M1 to M7, power on M8 and M9 | signals M2 to M7, supply pins on M8 and M9, router and DRC clean | met |
| Static IR drop, SRAMs at 6 mW | at most 3% per rail | VDD 1.18%, VSS 1.18% | met |
| Placed cells | about 50,000 | 55,442 placed, 49,482 synthesized, at two lanes | met |

## Status

Closed: the specification and interface description, the reference model,
the RTL at two lanes, the self-checking testbench (16 runs in the
simulator, 12 in sign-off, 99.5% line and 99.0% branch coverage, 93.3% of
mutants caught), constraints for both modes, the flow from synthesis to GDS
with its hand-off views, and sign-off in both modes at every corner. The
five cases of the second review of the plan each have a directed run; four
were faults and are fixed, and one was sound (see the design review
document). The equivalence proof of the placed netlist against the RTL
passes. The own checks pass: lane stage use, the accumulate loop beside
each macro, the clock report with the SRAM clock lead, the SLVT share, the
floorplan and scan check, the scan shift through every chain of the final
netlist (and its failure on a cut chain), and the four-state reset check.

The RTL was frozen at commit 694716e, reopened for the second review's
cases, and is frozen again at commit be37ecf. A change to `rtl/` after it
reopens the whole sign-off.

Nothing stands in [signoff/pending](signoff/pending). Known and left as
they are:

- Three mutants survive, judged unobservable: the grid port's busy term,
  which only shifts an idle cycle that the specification does not fix, a
  recoding flag whose change cancels in the row sum, and the grid port's
  `delivering` flag, whose loss the unload FIFO's slots absorb.
- Stages 2 and 6 of both lanes and stage 5 of lane 1 take 884 to 908 ps,
  above the plan's ceiling of 880 ps. The limit of the specification is the
  floor of 700 ps, which holds.
- Power and IR drop are estimates, because the SRAM has only a typical view
  and no power model beyond its Liberty and the 6 mW that the specification
  gives.
- The SRAM clock pins lead their bank flops by 17 to 27 ps at FF, as
  planned, but by 41 to 67 ps at SS.
- The held AHB access relies on the master driving IDLE while `hresetn` is
  low, as the interface description requires.

## Use

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Verilator, Tcl and
KLayout's Python module (`$PYTHON_EXE`). The design tools that run
synthesis, layout, simulation and equivalence, with their versions and the
step each runs, are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench at four and eight lanes in the simulator, the flow from
synthesis through detailed placement with its gates (unconstrained
endpoint, constraint that matches nothing, illegal macro, unconnected
supply), the equivalence proof of the placed netlist against the RTL, the
early sign-off of the placed DEF, and the floorplan and scan check.

The whole sign-off runs outside CI, on every layout that looks closed and at
each release:

    make signoff SIGNOFF_FLAGS=--record

It builds the block to GDS and the hand-off views, runs every sign-off
check in both modes at every corner, compares the main figures with the
recorded ones in `runs/signoff.csv` within 2%, and then runs the project's
own checks. Its figures go into `runs/`.

Other targets:

| Target | Builds or checks |
|---|---|
| `make synth` | the synthesized netlist, `build/synth/gse.v` |
| `make place` | floorplan, scan, placement, `build/pnr/5_detail_place.def` |
| `make final` | GDS, DEF, LEF, netlist, SPEF, Liberty at SS and FF, SDC of each mode, in `build/final/` |
| `make signoff` | `make final`, the whole sign-off run and the project's own checks; `SIGNOFF_FLAGS=--record` records its figures |
| `make function_checks` | the sign-off command's lock, design, bench, coverage and mutant checks alone |
| `make accumulate_loop` | the loop of every bank on routed timing |
| `make clock_report_routed` | skew, insertion delay and the SRAM clock lead on the routed tree |
| `make sim_scan`, `make sim_scan_broken` | scan shift through every chain of the final netlist, and of a copy with one chain cut |
| `make equiv` | the equivalence proof of the placed netlist against the RTL |
| `make stage_use`, `make stage_use_routed` | lane stage use on placed or routed timing |
| `make check_floorplan` | floorplan, pin, macro and scan targets on the placed design |
| `make vt_share` | SLVT share of the final netlist |
| `make sim`, `make sim_xcheck` | bench runs and the four-state reset check in the simulator |
| `make sim_lanes` | every bench run and the four-state check at four and at eight lanes |

`build/` is meant to be a link to a folder outside the checkout.

## Documents

- [doc/spec.rst](doc/spec.rst): the block specification, with the
  pipeline, floorplan, clocking and sizing.
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes.
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage.
- [doc/integration.rst](doc/integration.rst): views, clocks, port budgets, power and test for integration.
- [runs/cloning.rst](runs/cloning.rst): registers cloned from placed timing, and the transport fan-out.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records.
