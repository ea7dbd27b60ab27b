# Pahrump-warp

Pahrump-warp is the mesh-warp engine of a 1080p projector geometry-correction
chip. It reads a tiled 1920x1080 source frame over a 64-bit AXI4 read master,
resamples it through a 63x37 control-point mesh with Catmull-Rom
interpolation and a bilinear filter, and streams the warped frame out as
32-bit AXI4-Stream pixels, one a cycle, at 50 frames a second. It is a flat
block in IHP SG13G2 with seven SRAM macros, signed off at a 110 MHz core
clock, with a 115 MHz revision to follow by timing ECO.

![Placed layout](doc/images/placed.png)

The picture is the placed design of run place-2 (commit b4e70bf): the four
cache banks in two rows with the cache band between them, the code stores
and the row buffer along the south edge.

## Targets and results

The design is **not signed off**. It has been taken through placement, and
no clock tree, routing, GDS or whole sign-off run exists yet.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 110 MHz, slow corner 1.08 V 125 C | setup WNS +0.030 ns placed, ideal clocks, estimated parasitics | place-2, b4e70bf |
| ECO clock | 115 MHz by ECO on the routed database | ECO not run; the same netlist placed against 8.6957 ns met setup at +0.021 ns | place-3, 66c61fa |
| Sustained rate | 0.95 pixels a cycle, 64 slots, 60-cycle memory | 0.996 (996 a kilocycle) | bench `workload`, 54effd9 |
| Steepest keystone rate | none stated | 0.939 | bench `steep`, 54effd9 |
| Size | about 32,000 cells | 47,851 logic cells at synthesis | trial-64, 54effd9 |
| Outline | about 1.3:1 at 56% starting utilization | 2,058.24 x 1,583.82 um, 56.0% | place-2, b4e70bf |
| Hold | 50 ps uncertainty | -0.352 ns with ideal clocks, before the tree | place-2, b4e70bf |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | held by the floorplan check on the placed database | place-2, b4e70bf |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 70.0% (7 survivors listed in `doc/verification.rst`) | `signoff run --only mutants`, 6628f78 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Status

Closed:

* Specification, interface, review table and reference model (`doc/`,
  `model/`).
* Murphi models of the cache slot protocol (`make model`, about seven
  minutes, outside CI). They found two faults in the protocol as first
  planned, and the specification and RTL carry both fixes.
* The whole RTL at full size with all seven macros, and the testbench with
  twelve runs, which all pass (lock, design, bench and mutants pass in
  `signoff run`, commit 6628f78).
* Constraints by mode, and the flow through synthesis, floorplan, power grid,
  scan insertion and placement, with setup met at placement.

Open (each miss with its figure is in `signoff/pending`):

* Cell count: 47,851 logic cells against about 32,000 planned. 32 tile slots
  would save only 10% and cut the rate to 0.44 pixels a cycle, so the design
  keeps 64 ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
* The locked planned size (64,000 cells) is twice the requirements' figure.
* Clock tree, routing, GDS, the hand-off views, sign-off in every mode, the
  own scan and four-state simulations, coverage, RTL freeze and the 115 MHz
  ECO.
* Whole-frame behaviour is tested only by a long run outside the signed-off
  bench (`make test-long`), since a frame is two million pixels.

## Using the repository

Tools: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
Verilator, KLayout, Python 3 with pytest, and Rumur for the protocol models.
The PDK is IHP SG13G2 at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | The test command: reference model tests, then `signoff run` of lock, design, bench and mutants |
| `make place` | ORFS synthesis, then the own floorplan, power grid, scan and placement stages into `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make ci` | All of the above, as CI runs it (`.ci/run`, about 17 minutes at 8 threads from a clean checkout) |
| `make model` | The Murphi models of the cache protocol |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` is scratch and is never committed. Set `THREADS` to share the
machine (8 by default).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Self-checking testbench |
| `tests/cases/` | Meshes and expected pixels written by `model/gen_cases.py` |
| `model/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | The floorplan and scan check |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review, verification plan |
| `runs/` | Run table and records |
