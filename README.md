# Pahrump-warp

Pahrump-warp is the mesh-warp engine of a 1080p projector geometry-correction
chip. It reads a tiled 1920x1080 source frame over a 64-bit AXI4 read master,
resamples it through a 63x37 control-point mesh with Catmull-Rom
interpolation and a bilinear filter, and streams the warped frame out as
32-bit AXI4-Stream pixels, one a cycle, at 50 frames a second. It is a flat
block in IHP SG13G2 with seven SRAM macros, to be signed off at a 110 MHz core
clock, with a 115 MHz revision by timing ECO on the routed database.

![Routed layout](doc/images/routed.png)

The picture is the routed design of the second pass (run route-2, drawn by
the final stage of commit 9c2026b): the four cache banks in two rows with the
cache band between them, the code stores and the row buffer along the south
edge, and the Metal5 wiring of the cache band.

## Targets and results

The design is **not signed off**. The 110 MHz revision is routed to GDS and
`signoff run` has read it whole in both modes; what still fails is listed
below and in `signoff/pending`. The RTL is frozen at commit 3631ef1.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 110 MHz, slow corner 1.08 V 125 C, extracted | setup WNS -0.985 ns, 307 endpoints, TNS -92.77 ns (not met); the `ESTIMATE_RC=signoff` variant gives -0.668 ns on 8 endpoints (TNS -2.357 ns) and hold -0.169 ns | signoff-2; signoff-3, slack only |
| Hold | every mode and corner | -0.094 ns at the fast corner (13 endpoints), -0.012 ns at the slow corner (1) | signoff-2 |
| ECO clock | 115 MHz by ECO on the routed database | not run: waits for a 110 MHz database that meets timing | |
| Sustained rate | 0.95 pixels a cycle, 64 slots, 60-cycle memory | 0.996 (996 a kilocycle) | bench `workload`, signoff-2 |
| Steepest keystone rate | none stated | 0.939 | bench `steep`, signoff-2 |
| Size | about 32,000 cells | 47,851 logic cells at synthesis, 67,873 placed cells routed | trial-64, signoff-2 |
| Outline | about 1.3:1 at 56% starting utilization | 2,058.24 x 1,583.82 um, 55.9% at the floorplan, 61.2% routed | place-4, signoff-2 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (floorplan check, routing check) | place-4, signoff-2 |
| Clock tree | sharp edges, fanout 8 | 443 ps slew at typical on gated slot clocks (150 allowed); fanout 16 at the reg_clk root | signoff-2 |
| Static IR drop | 3% per rail | 0.15% VDD, 0.11% VSS, fed at the top level's TopMetal2 crossings | signoff-2 |
| Power | none stated | 37.9 mW on the workload at typical | signoff-2 |
| DRC | clean, kit deck with extra rules | clean | signoff-2 |
| LVS | clean | clean (signoff-1 found a VDD to VSS short in the grid, now cut in the final stage) | signoff-2 |
| Coverage | 90% of lines and branches | 99.34% and 98.94% | signoff-2 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 70.0% (7 survivors listed in `doc/verification.rst`) | signoff-2 |
| Equivalence, RTL match, gate simulation, crossings | pass | pass | signoff-2 |
| Scan | 8 chains on clk, 1 on reg_clk, every chain shifts | 8 x 948 or 949 flops and 85; flush and two patterns pass | `make -C tests/scan check`, signoff-2 database |
| No unknown control output after reset | four-state simulation | fails: `m_axis_tuser` and `m_axis_tlast` unknown; Icarus cannot elaborate five selects | `make -C tests/xprop check` |

Run signoff-2 is the whole `signoff run` (71 minutes) of the second pass's
routed database, built by the flow of commit 9c2026b from the RTL of
3631ef1, whose netlist equals that of 54effd9. It ended SIGNOFF FAIL because
`signoff/pending` was written during the run; its three failing checks, run
again with `--only` against the committed rows, give OPEN. Its figures are
recorded in `runs/signoff.csv`. Run signoff-1 read the same routing before
the shift SDC and grid fixes. Run signoff-3 read only slack, clocks and electrical limits
of the variant built with `make final ESTIMATE_RC=signoff` (commit c3c49f8).

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record. The
first pass to GDS and its sign-off are in
[runs/first_full_pass.rst](runs/first_full_pass.rst).

## Status

Closed:

* Specification with floorplan, grid and clock tree, interface, integration
  notes, review table and reference model (`doc/`, `model/`).
* Murphi models of the cache slot protocol (`make model`, about seven
  minutes, outside CI). They found two faults in the protocol as first
  planned, and the specification and RTL carry both fixes.
* The whole RTL at full size with all seven macros, and the testbench with
  twelve runs. Coverage is 99.34% of lines and 98.94% of branches, mutants
  96.7% and 70.0%, and coverage runs in CI.
* RTL freeze at commit 3631ef1. After it, an RTL change needs a reason from
  a report, a review finding or a failing test, named in its commit.
* The flow from synthesis to GDS in own stages (floorplan, grid, scan,
  placement, clock tree, global route, detailed route, final), each
  restartable, with content stamps so that a stage reruns only
  when its inputs change.
* Own checks: scan shift simulation of all nine chains, utilization, clock
  latency and skew, the floorplan and scan check, each seen to fail on a bad
  input. The hand-off views (`make views`, built from the database of
  signoff-2 in 4 minutes at 3 threads).

Open (each miss with its figure is in `signoff/pending`):

* Setup at 110 MHz: -0.985 ns after extraction. The flow's RC model reads
  the routed wires about 1 ns optimistic, so every repair trusted short
  wires. Sign-off's RC in the estimates brings it to -0.668 ns with hold at
  -0.169 ns; a post-route repair round made it worse and was taken out
  ([runs/first_full_pass.rst](runs/first_full_pass.rst)).
* Hold at the fast corner (-0.094 ns), slew on the gated slot clocks
  (443 ps), the register clock's root fanout (16), and 19 slew and 12 load
  misses on long nets.
* The 115 MHz ECO round (`eco/eco_115.tcl`, `signoff/pahrump_warp_115.toml`)
  is written and has not run on a database that meets timing.
* Four-state simulation: `m_axis_tuser` and `m_axis_tlast` are unknown after
  reset while `m_axis_tvalid` is low, and Icarus needs a rewritten copy of
  five selects in the cache RTL. The fix is an RTL change after freeze, with
  this failing test as its reason.
* Cell count: 47,851 logic cells against about 32,000 planned. 32 tile slots
  would save only 10% and cut the rate to 0.44 pixels a cycle, so the design
  keeps 64 ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
* The locked planned size (64,000 cells) is twice the requirements' figure.
* The RTL assertions of `mesh_decoder`, `reg_file` and `tile_cache_fill`
  fire in the first cycle from a random start, before reset.
* Whole-frame behaviour is tested only by a long run outside the signed-off
  bench (`make test-long`), since a frame is two million pixels.

## Using the repository

Tools: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Rumur for the
protocol models. The PDK is IHP SG13G2 at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | The test command: reference model tests, then `signoff run` of lock, design, bench and mutants |
| `make coverage` | `signoff run` of line and branch coverage |
| `make place` | ORFS synthesis, then the own floorplan, grid, scan and placement stages into `build/flow` |
| `make final` | The rest of the flow to `build/flow/6_final.odb` and `6_final.gds` |
| `make eco-115` | The 115 MHz ECO round on the 110 MHz database, into `build/flow_115` |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC into `build/flow/views` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make own-checks` | Scan shift and four-state simulations, utilization and clock reports, each with its failing input |
| `make signoff` | Both revisions from a clean checkout to GDS, their views, both whole sign-off runs and the own checks (hours) |
| `make ci` | Tests, coverage, the flow through placement, early sign-off and the floorplan check, as CI runs it (`.ci/run`, 14.5 minutes at 8 threads from a clean checkout of 1a85a08) |
| `make model` | The Murphi models of the cache protocol |
| `make cases` | Regenerates `tests/cases/` from the reference model |

`build/` is scratch and is never committed. Set `THREADS` to share the
machine (8 by default).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Self-checking testbench |
| `tests/` | Model cases, the long run, scan shift and four-state simulations |
| `model/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `eco/` | The 115 MHz ECO round |
| `scripts/` | Floorplan check, utilization and clock reports, feed points |
| `signoff/` | Sign-off configurations of both revisions, locked limits, open items |
| `designs/` | Design description of the 115 MHz revision |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Run table, records and `signoff.csv` |
