Design review
=============

Before any design work the plan was reviewed against the requirements. The
review worked concrete cases through the plan step by step, recomputed its
budgets (area and pin counts, timing across boundaries and corners, clocks
and power) and kept only the faults it could show with a failing case. A
second review of the plan added rows R2-1 to R2-4, and one reading review each
of the plans for releases 1.1 and 1.2 added rows R11-1 to R11-5 and R12-1 to
R12-5. Each row gives the failing
case, its severity, the fix that went into the specification or the reason
for none, and the bench run, model check or flow run that covers it. Bench
runs are named by their ``+test=`` plusarg (:doc:`verification`). Budgets
that the review recomputed and found sound, such as the SRAM read path and
the pin counts per edge, have no row.

The column "Status" is for the current RTL (commit 326a376). Bench results
are from ``signoff run --only bench``, the long run and the unit benches
(``make -C tests/unit test``) on that RTL. Checks that need a netlist or
layout come from the whole sign-off runs signoff-10 (110 MHz) and signoff-11
(115 MHz) on the layout of RTL 326a376, and from signoff-2 (RTL 3631ef1)
where a row names it. A row stays
open until every test or run that covers it has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 17 10

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - With slot = (tx + 13 ty) mod 64, tile (x, ty + 5) shares a slot with
       (x + 1, ty). At 15% keystone every patch boundary then waits for a
       fill (0.59 pixels a cycle in the reviewers' model).
     - high
     - Slot = (tx + 12 ty) mod 64. Five tile rows by twelve columns are
       distinct, and a sixth row aliases a tile four columns back, which the
       stream has passed. A multiplier of 10 was also proposed and rejected,
       since it aliases (x, ty + 1) with (x + 10, ty) inside the live set.
     - bench ``steep`` (six tile rows per patch row), ``workload``
     - closed: both pass (``steep`` 939 and ``workload`` 996 pixels a
       kilocycle)
   * - DR-2
     - A 4:1 zoom-out rotated by 4.5 degrees puts two tiles of one line on
       one slot. With "never evict a slot a queued request needs" the only
       useful fill is forbidden and the frame never ends.
     - high
     - Only the prefetcher respects pins. A demand miss at the head may
       always evict, younger requests refetch, and replay waits on the
       tile's present state.
     - Murphi ``slot_protocol`` and ``tag_pipeline``, bench ``rotzoom``
     - closed: both models pass, ``rotzoom`` passes (3,316 misses)
   * - DR-3
     - A core reset with four bursts outstanding leaves 128 beats owed, and
       every later fill takes the data of the burst four earlier.
     - high
     - ``rst_n`` is also ARESETn of the read path, the interconnect is reset
       with it, and the bench's memory model drops owed beats at reset.
     - bench ``reset_core``, frame after a mid-burst reset checked pixel
       for pixel
     - closed: passes
   * - DR-4
     - A read's acknowledge in the register-side synchronizer when
       ``rst_n`` falls rises 15 ns into the core reset with reset data. With
       ``reg_rst_n`` after the request crossed, reset held registers commit
       a write of 0 to address 0.
     - high
     - Each side clears its handshake on either reset, the held address,
       data and read data have no reset, and each reset's minimum length
       (200 ns) covers the round trip.
     - bench ``reset_core``, ``reset_register``, ``reset_both``, each reset
       asserted in every cycle of a transfer and an access right after it
     - closed: all three pass
   * - DR-5
     - A frame leaves 0.16 ms before the next ``frame_start`` and an upload
       takes at least 0.29 ms. A frame start during an upload would decode
       a half-written store.
     - medium
     - Output stops during an upload. A ``frame_start`` then counts as
       skipped, and output resumes at the first one after the commit.
     - bench ``control``
     - closed: passes
   * - DR-6
     - Plain deltas from the row above cost 12 to 13 bits an even code at
       15% keystone, and the store overflows at 17%.
     - medium
     - Even points after the first code the change of their delta from the
       row above along the row (13,490 bits at 15%, 16,584 at 30%).
     - reference model bit table (:doc:`mesh_bits`), bench ``steep``
     - closed: the model table gives 16,500 bits for ``steep``, and the
       bench passes
   * - DR-7
     - A one-block prefetch lead lands fills 30 to 40 cycles late at 25%
       keystone (0.908 pixels a cycle). The fill budget of 0.63 beats a
       pixel holds only at unit scale.
     - medium
     - The prefetcher runs two blocks (16 lines) ahead, and the budget is
       0.88 beats a pixel at a source step of 1.2.
     - bench ``workload`` (rate figure), ``steep``
     - closed: both pass (5 misses in the workload)
   * - DR-8
     - A 64-bit decoder window sees only 33 bits of a code starting at bit
       31, and a 35-bit code from a fold reads its sign wrong.
     - medium
     - A 96-bit window of three words, one read of each store a cycle.
     - bench ``codes`` (35-bit codes at every bit offset in rows 0 to 3), model
       round trip of every case, unit bench ``mesh_codec`` (every code at the
       decoder's output)
     - closed: ``codes`` passes, and ``mesh_codec`` passes all seven cases,
       which checks the long codes of all 63 columns
   * - DR-9
     - With one word per store the window stalls at every word boundary
       (about 0.82 codes a cycle). The loop was budgeted at the whole
       period.
     - medium
     - The 96-bit window with the next word read ahead, and a loop budget of
       8.0 ns un-derated.
     - bench ``codes`` (``DECODE_CYCLES`` at most 504 + 16), placed
       slow-corner timing of the loop
     - closed. ``codes`` passes (510 cycles). ``make report-paths`` read the
       loop at 8.6957 ns on the final 115 MHz database (eco115-2): +0.382 ns at
       the slow corner, extracted, with the locked 0.2727 ns of uncertainty; the
       worst tile-cache path there is +0.062 ns
   * - R2-1
     - ``SRC_BASE`` written during frame N for frame N+1 tears frame N, and
       tags that hold only tile coordinates keep showing the first picture
       when a mesh stays inside resident tiles.
     - high
     - ``SRC_BASE`` is latched at an accepted frame start, and the cache
       lets outstanding fills finish and invalidates slots, pins and held
       words before the frame's first lookup.
     - bench ``control`` (frame keeps its base), long run (next frame
       takes the new base)
     - closed: ``control`` passes, and the long run passes outside
       sign-off
   * - R2-2
     - The other side's reset, taken through an asynchronously asserting
       ``reset_sync``, can clear the core's request in mid-cycle while
       ``reg_file`` loads, so some register bits load and others do not.
     - high
     - Each side takes the other side's reset port through a two-flop
       synchronizer as data and uses it as a synchronous clear. Only a
       side's own reset clears its flops asynchronously.
     - bench ``reset_register``, ``reset_core``; crossings check in sign-off
     - closed: both bench runs pass, and the crossings check passed in
       signoff-2 (83 crossings, none unlisted, both resets as listed)
   * - R2-3
     - An upload can meet a running frame, since the host cannot see
       ``frame_start``, and the plan defined no outcome.
     - medium
     - An upload request is granted only with no frame in progress, mesh
       writes without the grant are acknowledged, ignored and flagged, and a
       frame accepted in the same cycle wins.
     - bench ``control``, unit bench ``frame_control`` (frame start 3
       cycles before to 3 cycles after the write)
     - closed: both pass. The frame wins up to the cycle of the write, and
       a frame start one cycle later is skipped
   * - R2-4
     - A core reset while the acknowledge is on its way back leaves the
       register side's request up, and the write is either performed twice
       or never acknowledged.
     - medium
     - The register side drops its request while the core is in reset, and
       issues the still-held access once more after release. A write done
       before the reset is lost with it and repeated.
     - bench ``reset_core``
     - closed: passes since the bridge fix
   * - R11-1
     - Fill made by the 110 MHz final stage would go into its database,
       which the 115 MHz round starts from, so the round's moved cells and
       rerouted nets would land on stale fill, and that revision has no
       final stage of its own.
     - high
     - Fill goes into the GDS alone, in the GDS step that both revisions
       share (``flow/fill.py``). Every database stays unfilled.
     - both whole sign-off runs on the filled GDS (routing, DRC, LVS),
       ``[frozen]`` and ``make check-frozen`` on the unfilled databases
     - closed: in release-2 both whole sign-off runs read the filled GDS and passed, DRC and LVS included (signoff-14, signoff-15), and the 115 MHz run's frozen check and ``make check-frozen`` passed on the unfilled databases. Before it, a trial fill broke the filler width and space rules (MnFil.a1, MnFil.b) on some pieces (drc-fill-1), which the fill now drops (drc-fill-2)
   * - R11-2
     - Grounded fill in the extraction bounds setup but not hold or skew.
       Fill beside a capture branch of the tree makes hold worse (0.031 ns
       of margin at 115 MHz), and the port-register window would not be
       read again.
     - high
     - Fill keeps 2.0 um from every clock wire and 1.0 um on the layers
       next to it (0.5 um from data wires). The bound's extraction reports
       the largest change on any clock net, and hold at both corners.
     - the timing run with fill of each revision (``make report-fill-timing``)
     - closed: in release-2 the bound passed on both revisions, 115 MHz setup +0.021 ns and hold +0.025 ns with fill, 110 MHz +0.119 ns and +0.024 ns, the largest clock-net rise 9.0%, the core clock's skew 0.004 ns larger at the slow corner (ft-4, ft-5)
   * - R11-3
     - Electromigration misses would be fixed with wider straps or a
       stronger tree, which the freeze after the netlist forbids and
       ``make check-frozen`` would fail.
     - high
     - Grid and tree are not changed. A miss is listed with its figure,
       place, cause and the fix for a later base.
     - ``make check-em`` of both revisions (em-1)
     - closed: no segment over its limit, grid worst 24.6%, clock nets
       worst 30.7% (em-1); in release-2 grid worst 23.5% (110 MHz) and
       24.6% (115 MHz), clock nets 30.7%
   * - R11-4
     - ``make report-density REVISION=115`` wrote over the 110 MHz report,
       and the report failed only when the deck did not run, so a density
       miss left ``make signoff`` green.
     - medium
     - Each revision has its own reports folder, and the report fails on
       any marker of a layer that the block owns.
     - the density report of each revision in the release run, and its run
       on the GDS without fill, which must fail (``make report-density-bad``)
     - closed: in release-2 each revision's report (its own folder) gave DENSITY PASS, and ``make report-density-bad`` failed on the GDS without fill with 88 markers, as it must
   * - R11-5
     - The kit's fill scripts fill only inside a seal ring, and their
       TopMetal switch turns TopMetal1 and TopMetal2 off together, while
       TopMetal1 needs fill and TopMetal2 is the top level's.
     - medium
     - The block's own fill from the kit's filler rules, citing them.
     - the density report
     - closed: every layer of the block within the kit's limits, globally and in every window, on both revisions in release-2, with no fill on TopMetal2
   * - R12-1
     - The release run's sign-off runs go without ``--record``, so their
       ``record`` check holds them within 2% to ``runs/signoff.csv``, which
       holds release 1.1's figures. The new base moves the 115 MHz round's
       size, the cell area, the endpoint count and the power, and both
       revisions would fail.
     - high
     - Both whole sign-off runs on the new base are recorded first and the
       file is committed. The release run from a clean checkout of that
       commit then runs without ``--record``.
     - the recording runs and the release run
     - closed: record-3's sign-off runs (signoff-16, signoff-17) wrote the file at f08017c,
       and release-3's runs (signoff-18, signoff-19) passed their ``record`` check against it
   * - R12-2
     - The flow repairs shift-mode hold with scan enable free, so a spare
       flop stitched to a gated flop gets a delay cell on its output, and a
       check that allows only the next scan input fails. Protecting the hop
       instead fails sign-off's shift hold at the fast corner.
     - high
     - A spare flop reaches one scan input or ``scan_out`` through buffers
       and delay cells, which the check lists. No repair touches the spare
       gates or their tie nets. Spare flops are stitched between ungated
       flops where the strip has them.
     - ``make check-spares`` and both sign-off runs
     - closed: in release-3 the check passes on both revisions and lists 4 buffers or delay
       cells on the 103 scan hops, and both sign-off runs pass shift-mode hold
   * - R12-3
     - A metal-only change routes new nets up to 150 um to spares. The ECO
       stage mends antenna misses with new diode cells and hold misses with
       new delay cells, both in Activ, so the base-layer check of that change
       fails.
     - high
     - Each group holds an antenna diode and a delay cell. The integration
       notes say that a metal-only change mends an antenna miss by a spare
       diode or a change of layer and a hold miss by spare delay cells.
     - the spare check's list of kinds, then the base-layer check of the
       metal-only change
     - open: every group holds the diode and the delay cell, and every standard cell lies
       within 148.3 um of each kind (release-3); no metal-only change has been made yet, so
       the base-layer check of one has not run
   * - R12-4
     - The rebuilt 115 MHz revision could come out below zero with fill
       after three attempts, and the plan let the release go on and still
       replace 1.1, which passed everything.
     - medium
     - Release 1.2 replaces 1.1 for tape-out only when it passes all that
       1.1 passed. Otherwise it is released as not signed off, each miss
       stands in ``signoff/pending``, and 1.1 stays the tape-out release.
     - the release record and the README
     - closed: release-3 passed everything that release-2 passed, so release 1.2 replaces
       1.1 for tape-out
   * - R12-5
     - The next job rebuilds the base with make and applies its change to
       that rebuild, so its base-layer check compares against the rebuild,
       not the masks. A cell that drifts between builds passes it, and no
       whole run has been made since the global-route stage went to one
       thread.
     - medium
     - A digest of each revision's base (every instance's master, place and
       orientation, and the device layers of the filled GDS) goes into the
       release record and the integration notes, and must be equal in the
       recording and release runs.
     - the two runs' digests (``make check-base-digest``)
     - closed: release-3's digests of both revisions equal record-3's, committed in
       ``runs/base_digest_110.txt`` and ``runs/base_digest_115.txt``
