# Pahrump-warp

Pahrump-warp is the mesh-warp engine of a 1080p projector geometry-correction
chip. It reads a tiled 1920x1080 source frame over a 64-bit AXI4 read master,
resamples it through a 63x37 control-point mesh with Catmull-Rom
interpolation and a bilinear filter, and streams the warped frame out as
32-bit AXI4-Stream pixels, one a cycle, at 50 frames a second. It is a flat
block in IHP SG13G2 with seven SRAM macros, to be signed off at a 110 MHz core
clock, with a 115 MHz revision by timing ECO on the routed database.

![Routed layout](doc/images/routed.png)

The picture is the routed design of the third pass (runs route-5 and closure-1, drawn by
the final stage of commit b42f556): the four cache banks in two rows with the cache band
between them, the code stores and the row buffer along the south edge.

## Targets and results

The design is **not signed off**. The 110 MHz revision of the third pass is routed to GDS
with the calibrated wire model, the rebuilt clock tree and a post-route closure round. Its
database of commit b42f556 was read by `signoff run --only slack,clocks,electrical,routing,antenna,equiv`
(run signoff-5): setup and hold pass, antennas and equivalence pass, and routing fails with
6 Metal2 shorts that the closure round made between clock and signal wires. The cause is
found (the round held the clock wires FIXED, which the router does not see) and the ECO stage
rewritten, but its first run on route-5 (closure-2, commit e9e8dd4) had not finished routing
when these figures were taken, so the routed database of record is still closure-1's. The
whole run (DRC, LVS, IR, power and the rest) has not been made on this layout, and the
figures of those checks below are from signoff-2, the first pass. The RTL is frozen at 3631ef1, with one change after freeze
(326a376, resets and Icarus-clean selects, for the failing four-state check).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 110 MHz, slow corner 1.08 V 125 C, extracted | setup WNS +0.143 ns, TNS 0, met in both modes (-0.014 ns on 3 endpoints before the closure round) | signoff-5; signoff-4 |
| Hold | every mode and corner | +0.032 ns at the fast corner, met (-0.035 ns on 6 endpoints before the closure round) | signoff-5; signoff-4 |
| ECO clock | 115 MHz by ECO on the routed database | round 1 on the closure-1 database: extracted -0.240 ns at start, +0.055 ns after 11 instances (0.02%); +0.043 ns with the locked 0.2727 ns uncertainty; decoder loop (DR-9) +0.382 ns; not signed off | eco115-1, `make report-paths` |
| Sustained rate | 0.95 pixels a cycle, 64 slots, 60-cycle memory | 0.996 (996 a kilocycle) | bench `workload`, RTL 326a376 |
| Size | about 32,000 cells (an estimate before any RTL) | 47,851 logic cells at the first synthesis, the planned size in `doc/spec.rst` (the tile cache's 64-slot table, fill queues and replay buffer are flip-flops; 32 slots would save 10% and miss the rate) | trial-64 |
| Outline | fixed at freeze, at most 3,500,000 um2 | 2,118.72 x 1,644.30 um die (3,483,810 um2), 55.9% at the floorplan | place-5 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met (floorplan check) | place-5 |
| Clock tree | 150 ps slew at typical, fanout 8 | 389 ps on 3 of 7,672 pins (one pre-leaf net across the bank 2 row); fanout met; port-register skew 0.533 ns on 36 of 1,154 (0.5 allowed) | signoff-4 |
| SRAM outputs | 64 fF | worst 64.39 fF on one pin (352 capture registers placed at their pins) | signoff-4 |
| Electrical | Liberty limits | 3 SRAM inputs over slew (worst 0.625 ns against 0.595) | signoff-4, closure-1 |
| Static IR drop | 3% per rail | 0.15% VDD, 0.11% VSS (first pass) | signoff-2 |
| Routing | no short or rule fault | 6 Metal2 shorts between clock and signal wires after the closure round; the rewritten round stood at 18 in the router's count, unfinished | signoff-5; closure-2 |
| DRC, LVS | clean | clean on the first pass; not run on the third | signoff-2 |
| Coverage | 90% of lines and branches | 99.34% and 98.94% | signoff-2 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 70.0%; every former survivor is killed by a unit bench (`doc/verification.rst`) | mutants-3, `make test-unit` |
| Scan | 8 chains on clk, 1 on reg_clk | 8 x 948 or 949 flops and 85 (first pass database) | `make -C tests/scan check` |
| No unknown control output after reset | four-state simulation on `rtl/` | pass | `make -C tests/xprop check`, RTL 326a376 |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record: the estimate
correlation in [runs/estimate_correlation.rst](runs/estimate_correlation.rst), the third
pass in [runs/calibrated_pass.rst](runs/calibrated_pass.rst), the first pass and its two
whole sign-off runs in [runs/first_full_pass.rst](runs/first_full_pass.rst).

## Status

Closed:

* Specification, interface, integration notes (pins and budgets by edge, clocks, resets,
  feed points and IR share, scan, programming order), review table and reference model.
* The whole RTL with all seven macros; the testbench with twelve runs, unit benches that
  kill every former surviving mutant, check all long codes (DR-8) and place the upload
  grant against frame start (R2-3), resets at their 200 ns minimum, and start-state runs
  from all ones and random states (`make -C tests/start check`).
* Four-state simulation on `rtl/` itself (326a376).
* Calibrated wire model for every estimate (per-layer figures fitted to sign-off's
  extraction; the platform's Metal5 capacitance was half the real one), and the flow's
  own extraction brought to sign-off's corner scaling.
* Outline fixed at the freeze figures with a 55% to 57% utilization gate; SRAM capture
  registers placed at their pins.
* Clock tree: gated subtrees rebuilt by place, fanout 8 on every clock net, one tap buffer
  for each SRAM clock pin, no dummy loads.
* A post-route ECO stage (`eco/eco_round.tcl`) that sizes first, gives new nets
  parasitics from estimates, reroutes only touched nets and holds every unchanged clock net
  as a special net while the router runs, so that the router can neither take it up nor
  route over it; its record compares every wire before and after and was seen failing on a
  bad round (`make eco-check-bad`). The 110 MHz flow ends with one closure round of it,
  with edits of its own for clock edges, port-register skew and SRAM pins
  (`eco/closure_edits.tcl`).
* The 115 MHz mode keeps the locked 0.2727 ns setup uncertainty (3% of 8.6957 ns would be
  0.261 ns); the ECO plan is in `doc/spec.rst`.
* Hand-off views with each corner's SPEF scaled as sign-off does, each Liberty view in a
  session of its own, one SDC a mode, and a view set per revision.
* Own checks, each seen to fail on a bad input: scan shift, four-state, start states,
  utilization, clock latency and skew, floorplan, and the frozen-layout comparison for the
  ECO (`make check-frozen`).

Open (each sign-off miss with its figure is in `signoff/pending`):

* Whole sign-off of the third pass, and so SIGNOFF PASS, has not been run; neither revision
  is signed off and there is no release.
* Routing: 6 Metal2 shorts from closure-1, whose detailed route held the clock wires FIXED
  (`runs/calibrated_pass.rst`). The rewritten stage's first closure run (closure-2) stood at
  18 Metal2 shorts in the router's count and had not finished; which wires they join has not
  been read. The same stage serves the 115 MHz rounds.
* Clock slew (3 pins, 389 ps at typical), port-register skew (0.533 ns on the fill queue's
  data registers), three SRAM input slews and one SRAM output at 64.39 fF: the closure
  round's edits address each (five registers, 47 fanout-1 buffers, twelve SRAM pins), but no
  routed database with them exists yet.
* The 115 MHz revision: one round ran on the closure-1 database (+0.043 ns at the locked
  uncertainty, 11 instances), but on a layout with shorts and with FIXED clock wires; no
  round on a clean 110 MHz database, no sign-off of either kind, and DR-9 has been read only
  on that round. An RTL stage on the prefetcher's tag paths (`check_bank_addr` to
  `u_prefetch.tile_x`, the worst at 115 MHz) was not attempted.
* The estimate is still up to 0.3 ns optimistic on the worst paths at global route (coupling
  varies 20% from net to net), against the 0.1 ns asked for; the 1 ns slew limit at global
  route is the fix made for it and has not been measured on a routed database.
* Whole-frame behaviour is tested by a long run outside the signed-off bench (`make test-long`).

## Using the repository

Tools: the `signoff` command installed on the machine (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Rumur for the
protocol models. The PDK is IHP SG13G2 at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | The test command: reference model tests, unit benches with their mutants, then `signoff run` of lock, design, bench and mutants |
| `make coverage` | `signoff run` of line and branch coverage |
| `make place` | ORFS synthesis, then the own floorplan, grid, scan and placement stages into `build/flow` |
| `make final` | The rest of the flow to `build/flow/6_final.odb` and `6_final.gds` |
| `make eco-115` | The 115 MHz ECO rounds on the 110 MHz database, each checked by `signoff --only equiv,frozen`, into `build/flow_115` |
| `make eco-check-bad` | The ECO record on a copy with one cell in twenty moved and a clock wire removed, which must fail |
| `make report-paths` | The decoder loop (DR-9) and the worst tile-cache paths of the last 115 MHz round at 8.6957 ns |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlist and one SDC a mode into `build/flow/views` (`REVISION=115`: `build/flow_115/views`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make own-checks` | Scan shift and four-state simulations, utilization and clock reports, each with its failing input |
| `make signoff` | Both revisions from a clean checkout to GDS, their views, both whole sign-off runs and the own checks (hours) |
| `make ci` | Tests, coverage, the flow through placement, early sign-off and the floorplan check, as CI runs it (`.ci/run`, 20.8 minutes at 8 threads from a clean checkout of 4f61f44 with an empty HOME) |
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
| `eco/` | The post-route ECO round, its record and the closure round's edits |
| `scripts/` | Floorplan check, utilization and clock reports, feed points |
| `signoff/` | Sign-off configurations of both revisions, locked limits, open items |
| `designs/` | Design description of the 115 MHz revision |
| `doc/` | Specification, interface, integration notes, design review, verification |
| `runs/` | Run table, records and `signoff.csv` |
