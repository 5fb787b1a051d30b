# Maglichen-GSE charge spread engine (`gse`)

Maglichen-GSE is the Gaussian-split Ewald charge spread and potential
interpolation engine of the molecular dynamics node. It spreads particle
charges onto a local 8 x 8 x 16 grid held in eight `fakeregfile_128x64`
SRAMs, and interpolates grid potentials back to particles as energy and
gradient records. It is hardened as one flat block in ASAP7 at 1.0 GHz,
with two lanes and an AHB-Lite register slave on a 500 MHz fabric clock.

![Routed layout](doc/layout.png)

## Targets and results

The block is **not signed off**. The figures below come from run S1, the run of
`make signoff` on commit 2b06c37, whose layout is unchanged at the
README's commit. Runs are listed in [runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, both modes | slack >= 0 | +32.6 ps at SS (func), +440 ps (shift) | met |
| Hold at SS and FF, both modes | slack >= 0 | +6.9 ps at FF, +21.0 ps at SS | met |
| Interpolate latency, fixed | at most 24 + 64/L = 56 cycles | 50 cycles for every particle (sign-off goals) | met |
| Throughput | one particle each 64/L = 32 cycles | 32 cycles (sign-off goals) | met |
| Accumulate loop in one cycle | one cycle | one cycle beside each macro, inside the setup slack above | met |
| Lane stages | at least 700 ps each | 811 to 909 ps on routed wires | met |
| SLVT share | at most 28% of cells | 8.5% of 55,211 cells | met |
| Outline and start utilization | about 5:2, 53% | 221.6 x 88.6 um core, 2.50 to 1, 52.98% | met |
| Signal routing | M1 to M7, power on M8 and M9 | signals M2 to M7, supply pins on M8 and M9, router clean | met |
| Static IR drop, SRAMs at 6 mW | at most 3% per rail | VDD 9.23%, VSS 5.15% | **open** |
| Placed cells | about 50,000 | 55,211 placed, 48,760 synthesized, at two lanes | met |

## Status

Closed: the specification and interface description, the reference model,
the full RTL at two lanes, the self-checking testbench (11 runs, coverage
and mutants pass), constraints for both modes, the flow from synthesis to
GDS with its hand-off views, the floorplan and scan check, the lane
stage-use check and the SLVT check. In run S1 the sign-off command passed
setup and hold in both modes at every corner, clocks, electrical, routing,
DRC, LVS, gate simulation, coverage, mutants, equivalence to the
synthesized netlist, the RTL check, power and the goals. The RTL is not yet
frozen.

Open, each listed in [signoff/pending](signoff/pending) with its figure:

- Static IR drop: 9.23% on VDD and 5.15% on VSS against 3%, at the SRAMs,
  whose current reaches their M4 stripes through narrow M5 and sparse M7
  straps.
- Equivalence of the placed netlist to the RTL: the proof stops undecided
  after 900 s on 384 compare points of the lane's stage-5 moment sums. The
  sign-off command's own RTL check passed on the final netlist, with 1,928
  of 30,940 points resting on 20,000 random cycles.

Not yet written: the scan shift simulation through every chain, the
register cloning record for the two-lane layout, and the check of the
accumulate loop's slack beside each macro.

## Use

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, OpenROAD, Verilator, Tcl and
KLayout's Python module (`$PYTHON_EXE`). The design tools that run
synthesis, layout, simulation and equivalence, with their versions and the
step each runs, are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks, synthesis and the flow through detailed placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the equivalence proof of the placed
netlist, the early sign-off run on the placed DEF and the floorplan and
scan check. An equivalence proof that does not pass is printed as open
while it stands in `signoff/pending`, and fails CI otherwise.

Other targets:

| Target | Builds or checks |
|---|---|
| `make synth` | the synthesized netlist, `build/synth/gse.v` |
| `make place` | floorplan, scan, placement, `build/pnr/5_detail_place.def` |
| `make final` | GDS, DEF, LEF, netlist, SPEF, Liberty at SS and FF, SDC of each mode, in `build/final/` |
| `make signoff` | `make final`, the whole sign-off run and the project's own checks |
| `make stage_use`, `make stage_use_routed` | lane stage use on placed or routed timing |
| `make check_floorplan` | floorplan, pin, macro and scan targets on the placed design |
| `make vt_share` | SLVT share of the final netlist |
| `make sim`, `make sim_xcheck` | bench runs and the four-state reset check in the simulator |

`build/` is meant to be a link to a folder outside the checkout.

## Documents

- [doc/spec.rst](doc/spec.rst): the block specification, with the
  pipeline, floorplan, clocking and sizing.
- [doc/interface.rst](doc/interface.rst): ports, registers and outcomes.
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage.
- [doc/integration.rst](doc/integration.rst): views, clocks, port budgets, power and test for integration.
- [runs/cloning.rst](runs/cloning.rst): registers cloned from placed timing.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and their records.
