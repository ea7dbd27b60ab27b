# Pahrump-warp

Pahrump-warp is the mesh-warp engine of a 1080p projector geometry-correction
chip. It reads a tiled 1920x1080 source frame over a 64-bit AXI4 read master,
resamples it through a 63x37 control-point mesh with Catmull-Rom
interpolation and a bilinear filter, and streams the warped frame out as
32-bit AXI4-Stream pixels, one a cycle, at 50 frames a second. It is a flat
block in IHP SG13G2 with seven SRAM macros, to be signed off at a 110 MHz core
clock, with a 115 MHz revision by timing ECO on the routed database.

![Routed layout](doc/images/routed.png)

The picture is the final 110 MHz layout of release 1.3 (run release-5 at commit b7b89b3, drawn
by the final stage, `flow/layout_image.py`): the four cache banks in two rows with the cache band between them, the
code stores and the row buffer along the south edge. The 115 MHz revision differs from it in 196
cells.

![Spare-cell groups](doc/images/spares.png)

The 103 groups of spare cells over the same layout (drawn from run release-4's database, which
release-5 built again byte for byte, by `make spare-image` with `flow/spare_image.py`), each
drawn as a 24 um square, larger than the group itself.

![Fill on Metal4](doc/images/fill_metal4.png)

A 200 x 150 um window of release 1.1's filled 110 MHz GDS on Metal4 (x 900 to 1,100 um, y 700
to 850 um; run release-2, drawn by `make fill-image` with `flow/fill_image.py`): wires grey, fill
blue, clock wires red and slow-path wires yellow, which the fill kept 2 um from; an SRAM's pins
at the top left. Releases 1.2 and 1.3 keep Metal4 fill 6 um from the slow-path wires.

## Targets and results

**Release 1.3, the base with the reset mends, is signed off on both revisions.** Run release-5,
`make signoff` on a fresh clone of commit b7b89b3 with an empty build folder (226 minutes),
built both revisions to their filled GDS and gave SIGNOFF PASS in both whole runs: signoff-22
for the 110 MHz revision (`signoff/pahrump_warp.toml`) and signoff-23 for the 115 MHz revision
(`signoff/pahrump_warp_115.toml`). Every own check of the run passed, each beside its bad input:
the kit's density deck on both revisions, the timing bound with fill, electromigration, the spare
check, scan shift, four-state and start states, and the base digests of both revisions against
the recorded ones. The figures below are from release-5 and its sign-off runs unless the cell
names another run. Releases 1.2, 1.1 and 1.0 are kept under Release below.

| Target | Requirement | 110 MHz (signoff-22) | 115 MHz (signoff-23) |
|---|---|---|---|
| Core clock, setup | slow corner 1.08 V 125 C, extracted, both modes | +0.178 ns, TNS 0 | +0.127 ns, TNS 0 |
| Setup and hold with the fill | met, fill as grounded metal (own bound) | setup +0.129 ns, hold +0.044 ns | setup +0.024 ns, hold +0.038 ns (release 1.2: +0.004 ns) |
| Hold | every mode and corner | +0.034 ns (fast corner) | +0.030 ns |
| ECO size | at most 4% of the instances | n/a | 196 instances, 0.25% in sign-off's count; no spare changed |
| Frozen layout | RTL, macros, pins, grid, clock tree kept | n/a | sign-off's frozen and equivalence checks pass |
| Spare cells | 1% to 3% of the standard cells, every cell within 150 um of each kind | 103 groups of 19 cells, 23,360 um2, every standard cell within 150 um of each kind (`make check-spares`) | the same 1,957 cells, equal in master, place, orientation, status and ties |
| Sustained rate | 0.95 pixels a cycle | 0.996 (996 a kilocycle; 939 on the steep keystone) | 0.996 (996; 939 steep), the bench at 8.6957 ns |
| Size | about 32,000 cells (an estimate before any RTL) | 47,851 logic cells at the first synthesis, the planned size in `doc/spec.rst` (the tile cache's 64-slot table, fill queues and replay buffer are flip-flops; 32 slots would save 10% and miss the rate); 47,811 logic cells and 99,506 in sign-off's synthesis count of the mended RTL | the same netlist |
| Outline | fixed at freeze, at most 3,500,000 um2 | 2,118.72 x 1,644.30 um (3,483,811 um2), 56.80% at the floorplan with the spares, 56.08% without | the same |
| Clock tree | 150 ps slew at typical, fanout 8, port registers within 0.5 ns of the mean | 103 ps worst slew (`spare_g101_sdfrbpq_1_0`), fanout met, port skew 0.475 ns | 103 ps, port skew 0.474 ns, pass |
| SRAM outputs | 64 fF | worst 57.65 fF | worst 57.65 fF |
| Electrical | Liberty limits | no pin over (worst slew 0.564 ns on an SRAM data input, limit 0.595) | pass |
| Static IR drop | 3% per rail | 0.211% VDD, 0.128% VSS | 0.220% VDD, 0.133% VSS |
| Routing, antennas | no short, open or rule fault | pass | pass |
| DRC, LVS | clean, on the filled GDS | 0 violations of 862 KLayout rules, LVS pass | pass |
| Density | the kit's global and window rules on the block's layers | every layer within its limits (`make report-density`), Metal2 closest at 35.23% against 35%; TopMetal2 is the top level's. Sign-off's density option is off in both configurations, since it is written for a filled chip and would hold the block to the TopMetal2 minimum | every layer within its limits, Metal2 35.60% |
| Electromigration | the LEF's average current-density limits | grid worst 21.4% of the limit (Metal1 rail), clock nets worst 28.9% at 115 MHz (`make check-em`) | grid 22.4%, clock 28.9% |
| Power | recorded | 38.4 mW on the workload | 40.0 mW |
| Coverage | 90% of lines and branches | 99.36% and 98.98% | pass |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 70.0%; every survivor is killed by a unit bench or the long run (`doc/verification.rst`) | 96.7% and 70.0%, the same seven survivors |
| DR-9 decoder loop | meets 115 MHz | n/a | +0.255 ns at 8.6957 ns, worst tile-cache path +0.127 ns (`make report-paths`) |
| Scan | 8 chains on clk, 1 on reg_clk, shift in simulation | 8 x 961 or 962 flops with the 103 spare flops, and 82 on reg_clk, all shift (`make -C tests/scan check` on the final netlist) | the same on the 115 MHz netlist |
| No unknown control output after reset | four-state simulation on `rtl/` | pass (`make -C tests/xprop check`) | the same RTL |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record: release 1.3 in
[runs/release_5.rst](runs/release_5.rst) and the runs before it in
[runs/release_4.rst](runs/release_4.rst), release 1.2 and its
recording run in [runs/release_3.rst](runs/release_3.rst), release 1.1 in
[runs/release_2.rst](runs/release_2.rst), its fill in [runs/fill.rst](runs/fill.rst), the
timing with fill in [runs/fill_timing.rst](runs/fill_timing.rst), electromigration in
[runs/electromigration.rst](runs/electromigration.rst), the ECO stage's fixes in
[runs/eco_stage_faults.rst](runs/eco_stage_faults.rst), release 1.0 in
[runs/release_1.rst](runs/release_1.rst), the third pass,
its closure round, its sign-off and the 115 MHz round in
[runs/calibrated_pass.rst](runs/calibrated_pass.rst), the estimate correlation in
[runs/estimate_correlation.rst](runs/estimate_correlation.rst), the first pass in
[runs/first_full_pass.rst](runs/first_full_pass.rst). The run folders named here
(`build/...`) are scratch and are not committed; `runs/signoff.csv` holds both runs' figures
(written with `--record` by release-4's signoff-20 and signoff-21, and matched by release-5's
signoff-22 and signoff-23), and `runs/base_digest_110.txt` and `runs/base_digest_115.txt` the
base digests that release-4 gave and release-5 matched.

## Status

Closed:

* Specification, interface, integration notes, review table and reference model; the whole
  RTL with all seven macros, frozen at 3631ef1 with one change after the freeze (326a376,
  resets and Icarus-clean selects for the failing four-state check).
* The testbench with twelve runs, unit benches that kill every former surviving mutant,
  check all long codes (DR-8) and place the upload grant against frame start (R2-3), resets at
  their 200 ns minimum, start-state runs from all ones and random states.
* The 110 MHz revision: calibrated wire model, the fixed outline, the rebuilt clock tree and
  one closure round of the post-route ECO stage, signed off (SIGNOFF PASS, signoff-10, signoff-12,
  signoff-14 with fill, and signoff-18 on the base with spares).
* The post-route ECO stage (`eco/eco_round.tcl`): sizing first, new nets estimated, only
  touched nets rerouted, every unchanged clock net held (FIXED, with a copy of its shapes that
  the router sees), changed cells moved off held clock wires, the real wires checked in a
  session of its own, and a record that compares every wire and fails on a changed clock net
  (`make eco-check-bad`).
* The 115 MHz revision by one ECO round: 12 instances in releases 1.0 and 1.1, 17 on the base
  with spares, no clock net changed, signed off (SIGNOFF PASS, signoff-11, signoff-13, signoff-15
  with fill and signoff-19 with spares); DR-9 read on it. Its mutant check first failed its baseline
  (signoff-9) on a race between the bench's frame start and the block at the clock edge, which
  the bench now avoids by driving that pulse 1 ns after the edge (a87d444).
* Hand-off views of both revisions (`make views`, `make views REVISION=115`) and the own
  checks (`make own-checks`: scan shift on both final netlists, four-state, start states,
  utilization, clock latency and skew, frozen layout), each seen failing on its bad input.
* Release 1.0: `make signoff` from a clean checkout of commit f54fc18 (release-1).
* Fill and density: `flow/fill.py` fills Activ, Metal1 to Metal5 and TopMetal1 in the GDS step
  that both revisions share, from the kit's filler rules, and keeps 2 um from clock wires and
  from data nets under 0.3 ns of slack at 115 MHz (6 um on Metal4 and Metal5), and 0.5 um
  from other wires; every database, LEF, netlist and SPEF stays unfilled. The kit's density deck passes on every layer that the block owns on both revisions
  (`make report-density`, one reports folder each, failing on any marker of the block's layers
  and seen to fail on the GDS without fill). The GDS carries the kit's nofill marks for the top
  level ([doc/integration.rst](doc/integration.rst), Fill).
* Timing with the fill: `make report-fill-timing` extracts each revision with its fill as
  grounded metal, checks that the extraction sees it, and times both modes at both corners;
  both revisions are met (release-5: 110 MHz setup +0.129 ns, hold +0.044 ns; 115 MHz setup
  +0.024 ns, hold +0.038 ns).
* Electromigration: `make check-em` holds every VDD and VSS segment and via, and every clock
  net at 115 MHz, to the LEF's average current-density limits; nothing is over (release-5: worst 22.4% and 28.9%).
* The ECO stage's faults: the closure round holds every clock net through the antenna repair
  (release-2's round: no clock net to the second route), and its rounds follow content stamps.
* Release 1.1: `make signoff` from a clean checkout of 952f72b (release-2), both revisions
  SIGNOFF PASS on their filled GDS (signoff-14, signoff-15).
* The global-route stage repeats from build to build: it runs its repairs and the antenna
  repair on one thread, whose incremental pin-access updates otherwise ordered access points and
  their lists of pins differently in each build. Two builds gave byte-identical `grt.odb` files,
  and the route stage on it the `route.odb` of both releases (grt-det-3,
  [runs/eco_stage_faults.rst](runs/eco_stage_faults.rst)). Release-5's `grt.odb` differed from
  release-4's in 28 bytes of the file, with the same instances, nets, pins and route guides, and
  the detailed route on it wrote the same `route_main.odb` ([runs/release_5.rst](runs/release_5.rst)).
* Release 1.2: `make signoff` from a clean checkout of 2e59f88 (release-3), both revisions
  SIGNOFF PASS on their filled GDS with the spare cells in (signoff-18, signoff-19), after the
  recording run record-3 wrote `runs/signoff.csv` and the base digests.
* Spare cells: 103 fixed groups of 19 cells from the floorplan on (`flow/spares.tcl`,
  `flow/spare_groups.txt` from `make spare-plan`), spare flops stitched into the chains between
  ungated flops, gates, ties and tie nets held from every repair. `make check-spares` lists every
  group, the count, area and reach of each kind, and fails on a floating input, a driven output,
  a spare moved or resized between the revisions, a missing group, a gated spare flop and a scan
  hop through anything but buffers and delay cells.
* Base digest: `make base-digest check-base-digest` (both revisions) gives each instance's
  master, place and orientation and the base layers of the filled GDS as SHA-256 digests;
  release-3 gave record-3's digests; release 1.3's digests were recorded from release-4, and
  release-5, a second build from a clean checkout, matched them on both revisions.
* Clock-skew sources and repair cells of each revision (`make report-skew-sources`).
* `make signoff` runs the timing bound with fill after both sign-off runs, with their figures
  beside it.
* The reset mends (24928e7): `STALL_COUNT` reads zero after a reset, `m_axi_rready` is low while
  the core is in reset, and `reg_ack` changes only at `reg_clk` edges and agrees with what the
  host sampled; each with a test in the top-level or `reg_bridge` bench that failed on release
  1.2's RTL, and the interface's reset rules stated for the mended design.
* Release 1.3: `make signoff` from a clean checkout of b7b89b3 (release-5), both revisions
  SIGNOFF PASS on their filled GDS (signoff-22, signoff-23) and every own check passing, the base
  digests equal to those recorded from release-4. The clock gates stand beside their subtrees'
  roots (c3e3096), the fill guard is 0.3 ns (c1a404f), the 115 MHz round repairs against
  8.5457 ns in one round (1ea8c6b), and an ECO measurement is reused only at the period it was
  made at (b7b89b3).

Open (`signoff/pending` is empty; these are the project's own):

* Margins that the new layout left thin: Metal2 density 35.23% against 35% at 110 MHz, and
  the port registers' clock within 0.475 ns of the mean against 0.5 ns (signoff-22). The
  registers' clock skew is 1.339 ns, against 0.980 ns in release 1.2; the skew-source report
  splits it into spread in the ungated tree and gated registers, but the growth was not traced
  to its cause.
* A second 115 MHz round on a round's result stops in `repair_design` (RSZ-0074), so the
  revision has one round.
* No metal-only change has been made on the spares yet, so their use (cutting a tie, routing to
  a spare, the base digest of the changed layout) has not been exercised.
* The estimate at global route against extraction on the current flow (corr-3, route-6):
  0.074 ns optimistic at the worst setup slack, but more than the 0.1 ns asked for on 3 of the
  20 worst setup endpoints (up to 0.163 ns) and 8 of the 20 worst hold endpoints (up to
  0.172 ns, scan-data pins of three slots); it was about 0.3 ns at corr-2. The closure round
  repairs what is left on the extraction.
* Whole-frame behaviour is tested by a long run outside the signed-off bench (`make test-long`).
* The fill's own space check uses each layer's fill gap, 0.8 um on Metal4 and 1.6 um on
  Metal5, not the kit's 0.42 um filler space (MnFil.b), so it drops more pieces than the rules
  need (280 and 3,881 at fill-6).

## Release

### Release 1.3

Release 1.3 is commit b7b89b3 and replaces release 1.2 for tape-out. It mends three faults in how
the core reset meets the ports (24928e7): `STALL_COUNT` read 1 after every core reset,
`m_axi_rready` was high while the core was in reset, and `reg_ack` fell between `reg_clk` edges on
`rst_n` while the register bridge recorded from a separate sample whether the host had seen it.
Each mend has a test that failed on release 1.2's RTL ([runs/release_4.rst](runs/release_4.rst)).
The netlist change was built as a new layout of the 110 MHz revision and a new 115 MHz round,
not as a metal-only change on the spares, so the base digests were recorded again.

Run release-5 is `make signoff` on a fresh clone of b7b89b3 with an empty build folder, without
`--record`, so that each sign-off run compared its figures with `runs/signoff.csv` and the own
checks compared the base digests with the recorded ones ([runs/release_5.rst](runs/release_5.rst)):

| Revision | Configuration | Sign-off run | Verdict | Density | Fill timing | Base digest |
|---|---|---|---|---|---|---|
| 110 MHz | `signoff/pahrump_warp.toml` | signoff-22 | SIGNOFF PASS (30 passed) | DENSITY PASS | setup +0.129 ns, hold +0.044 ns | `6b922846...`, equal to the record |
| 115 MHz | `signoff/pahrump_warp_115.toml` | signoff-23 | SIGNOFF PASS (31 passed) | DENSITY PASS | setup +0.024 ns, hold +0.038 ns | `b6dcdb1d...`, equal to the record |

The figures in `runs/signoff.csv` and the base digests in `runs/base_digest_110.txt` and
`runs/base_digest_115.txt` were written by run release-4 ([runs/release_4.rst](runs/release_4.rst)),
and release-5 built the same final databases byte for byte. Changes since release 1.2:

* RTL: `stream_out` resets its stall register to ready, a flop that the core reset clears gates
  `m_axi_rready`, and `reg_ack` is the `reg_clk` register `ack_q`, which the core reset reaches
  only through its two-flop synchronizer. The register side's asynchronous copy of the core
  reset and `shown_q` are gone, so the `reg_clk` chain has 82 flops.
* The clock-tree stage moves a clock gate that lies more than 50 um from its subtree's root beside
  the root (c3e3096).
* Fill keeps 2 um (6 um on Metal4 and Metal5) from data nets under 0.3 ns of slack at 115 MHz
  (c1a404f).
* The 115 MHz round repairs against 8.5457 ns, 0.15 ns inside the period, in one round (1ea8c6b).
* The ECO round reuses a measurement only when it was made from the same database, constraints
  and period (b7b89b3).
* Macros and their places, pins, outline, power grid, blockages and the spare plan are those of
  release 1.2. No ECO script or patch of release 1.2 went out of use: the closure and 115 MHz
  rounds run the same stage, and no metal-only change was made.

### Release 1.2

Release 1.2 is commit 2e59f88, the tape-out release until release 1.3, built from the RTL before the reset mends. Run release-3 (`make
signoff` on a fresh clone of it with an empty build folder, 166 minutes) built both revisions
with the spare cells to their filled GDS, the decoder-loop report, the views with their spare
lists, the density report of each, ran the whole sign-off of each on its filled GDS, then the
timing bound with fill of each beside sign-off's figures, and the own checks, electromigration,
the spare check and the base digest included:

| Revision | Configuration | Sign-off run | Verdict | Density | Fill timing | Base digest |
|---|---|---|---|---|---|---|
| 110 MHz | `signoff/pahrump_warp.toml` | signoff-18 | SIGNOFF PASS (30 passed) | DENSITY PASS | setup +0.117 ns, hold +0.029 ns | `a579e4c6...` equal to record-3's |
| 115 MHz | `signoff/pahrump_warp_115.toml` | signoff-19 | SIGNOFF PASS (31 passed) | DENSITY PASS | setup +0.004 ns, hold +0.029 ns | `93554250...` equal to record-3's |

Every own check passed and failed on its bad input. The record is
[runs/release_3.rst](runs/release_3.rst). Before it, run record-3 (`make signoff
SIGNOFF_RECORD=--record` on 6584bab) wrote both sign-off runs' figures (signoff-16, signoff-17)
to `runs/signoff.csv` and gave the base digests in `runs/`; release-3 ran without `--record`, and
its `record` check held it to those figures. Record-3's own target failed on the 115 MHz bound
with fill (-0.015 ns) and on two spare flops that the antenna repair had left unfixed; commits
f08017c (fill keep-outs) and 2e59f88 (spares fixed again after each antenna repair) mended
both without changing the base. Changes since release 1.1:

* 103 spare-cell groups of 19 cells each (a scan flop with reset, two NAND2, two NOR2, two
  inverters, a 2:1 multiplexer, an XOR2, an AOI21, an OAI21, a `sg13g2_buf_4`, an antenna diode,
  a delay cell, a tie-high and four tie-lows), 23,360 um2 or 2.11% of the standard cells,
  placed and fixed at the floorplan, so that every standard cell lies within 150 um of a spare of
  each kind. Utilization at the floorplan is 56.63% (55.91% without them); the outline is
  unchanged. The 103 spare flops lengthen the chains to 961 and 962 flops.
* Placement, scan, clock tree, routing and both ECO rounds were built again. The closure round
  touched 43 instances and the 115 MHz round 17 (0.022%, no spare changed), each derived again
  by the unchanged stage from the new base's own timing. Setup is +0.151 and +0.025 ns (release
  1.1: +0.176 and +0.062 ns), and the registers' clock skew 0.980 ns (1.058 ns).
* Metal fill keeps every data net under 0.5 ns of slack at 115 MHz 2 um away, and 6 um on
  Metal4 and Metal5 (3 um on the layers above and below), which took the 115 MHz bound with
  fill from -0.015 to +0.004 ns.
* The spare check, the base digest and the clock-skew report are in `make own-checks`, the
  views list every spare with its place, and the timing bound with fill runs after both sign-off
  runs.
* RTL, macros and their places, pins, outline, power grid and blockages are those of release 1.1.

### Release 1.1

Release 1.1 is commit 952f72b, the tape-out release until release 1.2. Run release-2 (`make signoff` on a fresh clone of it with an
empty build folder, 176 minutes) built both revisions to their filled GDS, the decoder-loop
report, the views, the density report and the timing bound with fill of each, ran the whole
sign-off of each on its filled GDS, and the own checks, electromigration included:

| Revision | Configuration | Sign-off run | Verdict | Density | Fill timing |
|---|---|---|---|---|---|
| 110 MHz | `signoff/pahrump_warp.toml` | signoff-14 | SIGNOFF PASS (30 passed) | DENSITY PASS | setup +0.119 ns, hold +0.024 ns |
| 115 MHz | `signoff/pahrump_warp_115.toml` | signoff-15 | SIGNOFF PASS (31 passed) | DENSITY PASS | setup +0.021 ns, hold +0.025 ns |

Every own check passed and failed on its bad input. The record is
[runs/release_2.rst](runs/release_2.rst). Changes since release 1.0:

* Fill in the GDS step of both revisions (`flow/fill.py`, `flow/fill_guard.py`,
  `flow/fill_nets.tcl`), with the kit's nofill marks for the top level; the GDS view of each
  revision is the filled GDS, and the LEF, netlist and SPEF views are unchanged in kind.
* `make report-density` per revision in its own folder, failing on any marker of the block's
  layers; `make report-fill-timing`; `make check-em`; all three run by `make signoff` or
  `make own-checks`, each with its failing input.
* The ECO stage holds every clock net as special during the antenna repair, and its rounds follow
  content stamps. The closure round's database differs from release 1.0's in 23 wires and the
  115 MHz round's in 28; both rounds touch the same instances as before (131 and 12), and
  sign-off's setup is within a picosecond of release 1.0's (+0.176 and +0.062 ns).
* RTL, macros, pins, power grid, clock tree and the 115 MHz ECO size are those of release 1.0
  (sign-off's frozen check and `make check-frozen` pass).

Commits after 952f72b add records and documents and the fill picture (`make fill-image`, which
`make signoff` does not run), and put the global-route stage's repairs on one thread so that
`grt.odb` repeats; the route stage on that `grt.odb` wrote a `route.odb` byte-identical to
release-2's (grt-det-3). The later stages read it with unchanged scripts and repeated byte for
byte between release-1, the ECO-stage runs and release-2, so they should build the released
databases again, but no whole `make signoff` was run on that commit.

### Release 1.0

Release 1.0 is commit f54fc18. Run release-1 (`make signoff` on a fresh clone of
it with an empty build folder, 158 minutes) built both revisions, the decoder-loop report and
the views of both, and ran the whole sign-off of each and the own checks:

| Revision | Configuration | Sign-off run | Verdict |
|---|---|---|---|
| 110 MHz | `signoff/pahrump_warp.toml` | signoff-12 | SIGNOFF PASS (30 passed) |
| 115 MHz | `signoff/pahrump_warp_115.toml` | signoff-13 | SIGNOFF PASS (31 passed) |

Every own check passed and failed on its bad input. The record is
[runs/release_1.rst](runs/release_1.rst). It has no fill, so the kit's density rules fail on
every layer but GatPoly (density-1); release 1.1 replaces it for tape-out. The open items under
Status are the project's own; none of them is an item that sign-off judges.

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
| `make report-density` | The kit's density deck on the final filled GDS, each layer's density and the markers by rule, failing on any marker of a layer the block owns (`REVISION=115` for that revision; about 7 minutes at 3 threads) |
| `make report-fill-timing` | Setup and hold of a revision with its fill as grounded metal, beside the same extraction without fill (about 5 minutes at 4 threads) |
| `make check-em` | Electromigration of the supply grid from sign-off's IR currents, and of the clock nets at 115 MHz |
| `make own-checks` | Scan shift, four-state and start-state simulations, frozen layout, utilization and clock reports, electromigration of both revisions, and the failing inputs of these and of the density and fill-timing reports |
| `make signoff` | Both revisions from a clean checkout to their filled GDS, the decoder-loop report, their views, the density report of each, both whole sign-off runs, then the timing bound with fill of each beside sign-off's figures, and the own checks with electromigration, the spare check and the base digest (166 minutes in release-3, the last run from one clean checkout; the flow pinned at 10 threads, the 115 MHz round at 8, each sign-off run at 7 jobs; `SIGNOFF_RECORD=--record` writes `runs/signoff.csv` for a new base) |
| `make fill-image` | Picture of one window of the filled 110 MHz GDS on one layer (`FILL_IMAGE_LAYER`, `FILL_IMAGE_WINDOW` in um) into `build/flow/filled_LAYER.png`; reads the GDS as it is and builds nothing |
| `make spare-plan` | Places the spare-cell groups on the floorplan's free rows and writes `flow/spare_groups.txt` |
| `make check-spares` | The spare groups of both final databases: places, cells, ties, scan hops, reach of each kind, and the two revisions against each other (`check-spares-bad` for its failing inputs) |
| `make base-digest check-base-digest` | Digest of a revision's base (instances and the base layers of the filled GDS) and its comparison with `runs/base_digest_REVISION.txt` (`REVISION=115` for that revision) |
| `make report-skew-sources` | Where the registers' clock skew comes from, the SRAM clock pins, and the count and area of hold and delay cells (`REVISION=115` for that revision) |
| `make spare-image` | Picture of the spare groups over the final 110 MHz layout into `build/flow/spares.png` |
| `make ci` | Tests, coverage, the flow through placement, early sign-off and the floorplan check, as CI runs it (`.ci/run` from a clean checkout with an empty HOME: 10.1 minutes at 8 threads at 2b885f8, 15.9 minutes at a87d444 beside two sign-off runs, 12.7 minutes at 1c8a438, 11.8 minutes at d60222a beside the flow of a release run, 13.1 minutes at 7f690d2 beside two global-route runs, 12.1 minutes at 5cd2e89, 10 minutes at 6584bab and at 75c8d16 beside a release run, 8 minutes at 9a1ed77, 11 minutes at 9bd66ef beside a release run; all passed) |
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
