=====================
Design review record
=====================

The architecture plan was reviewed before design work by reviewers who had no
part in it. Each finding below was worked as a concrete failing case. The fix
is already part of the design specification. The last column names the
testbench run (``+test=NAME``) or the flow run that covers the row, and the
stage by which it is due: (1) the placed trial netlist, (2) the first pass to
GDS and sign-off, (3) revision B0, (4) speed grade C0 and release 1.1,
(5) revisions D0 and D1 and release 1.2, (6) revision E0 and release 1.3,
(7) revision F0 and release 1.4, (8) revision F1 and release 1.5, (9) the
port fixes and their mends in E0 and F1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An update waits in a one-entry input register because a restart holds
       the metadata read port. ``upd_ready``, registered a cycle earlier, is
       still high, a second update overwrites the first, and its queue entry
       is never freed.
     - serious
     - Two-entry input buffer, ``upd_ready`` registered from "at most one
       held".
     - ``restarts``: a restart in the cycle after an update, with updates
       back to back (1)
   * - 2
     - With lookups offered every cycle, writes drain only by force. Updates
       on consecutive cycles make two writes each, and an 8-entry write queue
       reaches 9 or 10.
     - serious
     - 16-entry write queue, two entries reserved per accepted update, forced
       drain at occupancy plus reservations of 10, decision stall.
     - ``write_pressure``, with the occupancy checked against the model every
       cycle (1)
   * - 3
     - With 31 entries outstanding, target lookups start without a credit,
       overwrite the head entry and reuse its tag. Lookups in S1 and S2 are
       not counted, and target lookups run on after fetch stops offering.
     - serious
     - One credit check for every S1 start, counting S1 and S2. At most 31
       outstanding. A target lookup starts only with ``lkp_valid`` and a
       credit. A pending restart is presented alone.
     - ``queue_full``: a taken loop with a stalled branch unit, a full queue
       followed by a restart, no tag reused while outstanding (1)
   * - 4
     - The throughput figure subtracted restart and array-read cycles,
       counted a write in a restart cycle twice and read over 100%.
     - serious
     - A restart costs no table slot. Each slot counts once. The figure is
       lookups over window cycles less write slots, with no array reads in
       the window, and the write count is bounded by the model's.
     - ``workload``: ``lookup_rate_pct`` with restarts in the traffic (1)
   * - 5
     - Two updates one cycle apart into one new region allocate the base
       twice. An update that matched an entry replaced in the cycle before
       writes a stale pointer.
     - serious
     - The decision ahead is bypassed into the registered search, matches
       are priority-encoded, a double match sets an error flag.
     - ``regions``: two updates into one new region, an update into a region
       replaced the cycle before (1)
   * - 6
     - The table macro has no write mask and the engine never reads the
       tables, so a non-provider way's useful bit is never cleared and the
       longer tables freeze after a phase change. ECO 1's mux, driven through
       the same one-hot, forms a loop.
     - serious
     - Useful bits age by a 1-in-8 overwrite. Provider and delivered selects
       are kept apart. The metadata stores the delivered target, two reserved
       bits for ECO 1 and the T0 useful bits.
     - ``phase_change``: allocation into T1 to T4 resumes (1). On the ECO 1
       RTL, ``use_alternate``: the target that a newly allocated provider
       with an alternate delivers while the counter is trained from 8 down
       to 0, up to 15 and down to 7 (2)
   * - 7
     - ECO 1's mux after provider choice adds about 300 ps to S2, and B0
       would miss setup with macros, pins and tree frozen.
     - serious
     - The weak-provider test is a second priority chain beside provider
       choice, S2 keeps 150 ps of slack, and ECO 1 is tried on the placed
       A0 database before RTL freeze.
     - ECO 1 trial on the placed A0 database, with its S2 slack (2)
   * - 8
     - S3a with a binary pointer needs about 660 ps against 580.
     - serious
     - Each way's pointer is decoded to one-hot in S2, and the provider's
       one-hot pointer is registered beside the region entries.
     - Placed timing of S3a at the slow corner (1)
   * - 9
     - An L with equal 81 um arms holds at most 11 upright macros, the region
       table needs 2,200 um2 of cells, and rows under 14 um beside a macro
       get no taps.
     - serious
     - Floorplan drawn with coordinates before the outline is fixed, facing
       pairs across pin channels of 14 um or more, taps by script, region
       zone sized from its cell area.
     - Floorplan check and the early tap rule in CI (1)
   * - 10
     - Gate enables are held low by reset, so flops behind per-entry clock
       gates never see the synchronous reset and the first search returns X.
     - serious
     - Every clock-gate enable is forced on in reset.
     - Four-state reset simulation, ``core_reset`` (1)
   * - 11
     - ``rst_n`` falls mid-cycle with ``lkp_valid`` high. The registered
       ``lkp_ready`` stays high to the edge and the transfer is lost. The same
       holds for ``upd_ready`` and ``apb_pready``.
     - serious
     - The synchronizer's asserted state forces the ready outputs and
       ``pred_valid`` low at once. The shortest reset is specified.
     - ``core_reset`` and ``apb_reset``: each reset alone in mid-traffic and
       an access in the first cycle after it (1)
   * - 12
     - After a core reset an update with a pre-reset tag reads an unwritten
       metadata word and moves the head past the tail.
     - serious
     - An update acts only with the queue not empty and its tag at the head.
       Otherwise it sets an error flag.
     - ``stale_tag``, also after a core reset (1)
   * - 13
     - Hold at the fast corner needs 60 to 110 ps on each of 648 macro
       inputs, 2,000 to 3,200 buffers.
     - minor
     - Budgeted, with SRAM clock pins on the register tree.
     - Fast-corner hold after the clock tree (2)
   * - 14
     - The S1 budget left out the SRAM's address setup and the hold buffers.
     - minor
     - Recomputed to 580 ps.
     - Placed timing of S1 (1)
   * - 15
     - A prediction delivered in the cycle of a restart had no defined fate.
     - minor
     - It is dropped and gets no update.
     - ``restarts``: restart in a delivery cycle (1)
   * - 16
     - ECO 2 as a gate on region allocation alone writes table entries that
       point at an unrelated region.
     - minor
     - The bit also cancels the table allocation or target replacement that
       needed the region, and holds the hand and referenced bits.
     - ECO 2 testbench with the bit set, with the ECO
   * - 17
     - Many predictions of one entry in flight each write confidence c+1, and
       a provider rewrite can overwrite a newer allocation.
     - minor
     - Writes to one table, way and index merge, the newest winning.
     - ``taken_chains``: a tight loop with many predictions in flight (1)
   * - 18
     - The initialization bit could never be read as 0, because core-side
       reads fail during initialization.
     - minor
     - Initialization and core-reset bits come from the APB side's
       synchronized copies.
     - ``apb_regs``: status read during the sweep (1)
   * - 19
     - Under the usual valid/ready rule, a lookup offered in the target
       lookup's cycle is accepted a cycle later on the wrong path.
     - minor
     - The fetch side may change or withdraw an unaccepted lookup.
     - Testbench protocol checker, every run (1)
   * - 20
     - Latency was not defined from a point on the port.
     - minor
     - From the cycle of acceptance to the cycle of delivery, 2 for every
       lookup.
     - ``workload``: ``latency_cycles`` (1)

   * - 21
     - The queue holds 31 predictions, all younger than a mispredicted one
       whose update has already come, and a target lookup is held for a credit.
       Any freed credit goes to the target, ``lkp_ready`` stays low, the
       restart is never accepted and no update can come.
     - serious
     - A target lookup does not start, and a held one is dropped, while a
       restart is offered. Port and target lookups stop at 30 outstanding,
       and the 31st credit is kept for a restart that was offered and not
       accepted.
     - ``queue_full``: a restart after its entry's update, with the queue full
       of wrong-path predictions and a target held (1). ``restart_credit``:
       17 directed orders of updates, restarts and held targets at the credit
       limit, each restart accepted within 40 cycles (2)
   * - 22
     - With a lookup offered in every cycle, writes drain only at 10 pending.
       A program whose mispredictions leave fewer than 10 writes queued never
       drains them and never learns.
     - serious
     - A forced write also comes after 32 cycles without a drain.
     - ``taken_chains``: continuous fetch with a single mispredicted branch,
       which must start to hit (1)

   * - 23
     - ECO 1 as planned (second chain, alternate select and target compare all
       added by the ECO) on the placed A0 database: 366 cells added against
       the limit of 150, and S2 falls from +81.6 to -557.8 ps before repair.
       The two 23-bit target selects and the compare for bit 91 alone take
       233 of those cells. A0's S2 slack is 81.6 ps, not the 150 ps the plan
       keeps.
     - serious
     - A0 builds the alternate table, the newly-allocated flag and ten
       registered table-pair target compares, and writes bits 90 and 91 from
       them. The delivered select and these nets are kept through synthesis,
       and the target select is paired by table as a kept tree. ECO 1 is then
       the counter, its training and one mux level, and bit 91 keeps its
       exact meaning.
     - ECO 1 trials, ``runs/eco1_trial.rst``: third trial, 89 cells added,
       none moved, S2 +43.0 ps after a held repair (2). ``make sim-meta``:
       every metadata write, bits 90 and 91 included, against the model (2)
   * - 24
     - ``rst_n`` alone is pulsed while a branch with tag 17 is unresolved,
       and the fetch unit then presents a restart naming 17. Setting the tail
       to 18 without a check would make 18 unwritten entries look
       outstanding, and the queue would block after 13 more lookups.
     - serious
     - A restart whose entry is neither outstanding nor the one just before
       the head empties the queue and sets ``ERR.RESTART``. The interface
       also says that the fetch and branch units discard every tag from
       before a core reset.
     - ``reset_restart``: a restart and an update naming tags from before a
       core reset, in four rounds, then normal traffic (2)
   * - 25
     - ECO 1 trains the use-alternate counter on right deliveries alone, up
       for the alternate and down for the provider. The provider of a newly
       allocated entry is delivered only below 8, so from its reset value the
       counter can only rise, bit 3 never clears, and the provider is never
       delivered however often it is right.
     - serious
     - A wrong delivery counts for the target that was not delivered, so the
       counter falls when the delivered alternate misses and rises when the
       delivered provider misses.
     - ``use_alternate`` on the ECO 1 RTL, which fails at its second branch
       without the fix (2)
   * - 26
     - ECO 2 with the hand and the referenced bits held, as row 16 planned.
       The bit must then reach the region table too, and the regions used
       while it is set keep the referenced bits they had before, so when it
       is cleared the next allocations can replace regions in use.
     - minor
     - In revision B0 the bit acts in the decision alone. An update whose
       region is not found is decided as with ``CTRL.ALLOC_EN`` clear, and
       the hand and referenced bits go on as in revision A0. The bit reaches
       the core two ``clk`` edges after its ``pclk`` edge, is kept over a core
       reset and cleared by an APB reset.
     - ``region_block`` (in the ``regions`` run): the bit set and cleared in
       mid-traffic, and two updates into one new region decided in the cycles
       around the first one in which the core sees the bit.
       ``region_block_resets`` (in the ``apb_reset`` run): each reset alone
       with the bit set, and an access in the first cycle after each. Both on
       the B0 bench, with the ECO
   * - 27
     - Coverage is left out of CI once the RTL is frozen, so a change of the
       bench that stops reaching some RTL lands unseen.
     - minor
     - The CI function check runs sign-off's coverage beside the bench and
       the mutants.
     - ``make function`` in CI (3)
   * - 28
     - A mutant of A0's alternate chain survives, because only metadata bits
       that A0's update engine never reads show it.
     - minor
     - None in A0. With ECO 1 in, the alternate is delivered, and the
       patched bench sees the mutant at the ports.
     - The mutant check of ECO 1 and B0 (3)
   * - 29
     - Two mutants of the region search survive. They need two valid region
       entries with one base, which allocation must never make, and nothing
       checks that it never does.
     - minor
     - The reference model checks every region allocation against the valid
       entries, in every run. The two mutants stay listed.
     - Every bench run, and ``make sim-region-bad``, which must fail (3)
   * - 30
     - The routed S2 room for ECO 1 is under the 150 ps that the plan keeps,
       so ECO 1 may not close on the routed database.
     - serious
     - ECO 1 is closed on the routed A0 database at SS with extracted
       parasitics, its cells placed by their loads and sized, with no
       constraint relaxed.
     - ``make eco1`` and the whole sign-off of ECO 1 (3)
   * - 31
     - Global routing of A0 leaves 53 edges one track over the router's
       reserve, and an ECO's incremental routing can add overflow and DRC
       markers.
     - minor
     - Each ECO record gives the routed DRC count and the edges over the
       reserve.
     - ``runs/eco_route.rst`` (3)
   * - 32
     - At 937.5 ps B0's routed layout would miss by up to 103 ps: the update
       decision, S2 and the update search are short, and B0's 47.6 ps of
       port register skew is over the new bar of 46.9 ps.
     - serious
     - C0 is built afresh from synthesis at 937.5 ps in the same outline,
       and a routed ECO stage gives more drive to the clock gates whose
       registers arrive late.
     - The whole sign-off of C0 (4)
   * - 33
     - The router's 224 markers at the notch's pins are explained but were
       never read from the layout, so a real short there would go unseen.
     - minor
     - Each marker was read against the die's edge and the GDS, and none is
       a shape error.
     - ``runs/c0.rst``, Router markers at the notch, and sign-off's DRC (4)
   * - 34
     - The ECO stages raised the edges over the router's reserve from 53 to
       98 and 89, so detailed routing starts on a congested guide.
     - minor
     - C0 reaches detailed routing with no edge over the reserve, and its
       ECO routes only the nets of the cells it swaps.
     - ``runs/c0.rst``, Global routing overflow (4)
   * - 35
     - The hand-off timing views give B0 +14.8 ps of setup at SS where
       sign-off gives +27.0 ps, so an integrator times the block wrongly.
     - serious
     - The views take their parasitics from an extraction of the DEF with
       the kit's via resistances, as sign-off does, and their constraints
       are written for each mode and corner.
     - ``make handoff``, which fails on a difference over 2 ps, and
       ``make handoff-check-bad``, which must fail (4)

   * - 36
     - Two region-search mutants (the hand compare and the multi-match tree)
       have survived since release 1.0, on the argument that no traffic
       makes two valid region entries with one base. ``ERR.REGION_MULTI``
       exists to report exactly that, so its logic has never been seen to
       work.
     - serious
     - A test plants one base in several region entries and in the model's
       copy, then checks ``ERR.REGION_MULTI``, the lowest-index choice and
       the hand compare.
     - ``region_multi``, an extra bench of D0 and D1, which catches both
       mutants (``runs/region_search.rst``) (5)
   * - 37
     - C0's port-register skew was mended by giving two clock gates more
       drive on the routed database. A rebuild from synthesis would miss the
       bar again, because the tree builder still leaves a small gate copy
       driving two buffer levels.
     - minor
     - The clock tree hook sizes every clock gate and copy for a 50 ps
       output edge at the slow corner before timing repair.
     - D0's sign-off port skew, with no routed ECO stage (``runs/d0.rst``)
       (5)
   * - 38
     - C0 reached no edge over the router's reserve only with placement
       settings found over 14 global routing runs at 4 threads, while the
       run record puts the cause at the supply stacks in the region table's
       zone.
     - minor
     - Inside the zone each M7 strap feeds every other rail of its net,
       alternating between straps, which halves the tracks the stacks take.
     - ``make zone-gcells`` on C0 and D0, and D0's global routing with no
       edge over the reserve at 4 threads, spares in (``runs/d0.rst``) (5)
   * - 39
     - No revision carries spare cells, so every late change, however
       small, needs new base masks.
     - serious
     - D0 carries 38 groups of spare cells on a written plan, and D1 adds
       ``CTRL.ALT_DISABLE`` from them alone.
     - ``make d0-spares``, ``d0-spares-placed`` and ``d0-spares-bad``; D1's
       sign-off with its frozen table (base layers held); ``make d1-masks``
       (5)
   * - 40
     - At A0's notch shares and the 85.3 um left arm that two table pairs
       and the S1 space need, the lower arm of a 10% smaller box is 64.9 um
       high, so a zone spanning it runs near 62%, and near 80% with a notch
       of a quarter. D0 routed with no edge over the reserve only at 42%.
     - serious
     - The notch is the smallest on the row grid that reaches 22% of the
       box, which gives the lower arm all the height the box allows, and the
       zone takes the whole strip between the table rows (51.9%). The notch
       corner measures of row 44 and every third rail stack in the zone give
       the routing room. S3a's budget is redone from E0's placed wires.
     - E0's global routing at 4 and 8 threads, no edge over the reserve;
       S3a placed and routed (``runs/e0.rst``, design specification, S3a in
       revision E0) (6)
   * - 41
     - Only ``die_area_um2`` is locked, and the floorplan check held E0 to
       its own settings, so a rectangle, an L with a 10% notch or
       ``pred_*`` on the top edge would pass.
     - serious
     - The check holds E0 to fixed figures: an L with its notch at the top
       right, 22% to 28% of the box, a box of at most 23,680 um2, every
       interface on its A0 edge in A0's order along the edge.
     - ``make e0-check-floorplan`` and ``e0-check-floorplan-bad`` (rectangle,
       notch corner, box, notch share, pin edge, pin order, zone over a
       channel, missing reference) (6)
   * - 42
     - At a 46% start the cells and macros need a box of about 27,000 um2,
       above A0's, and a check kept at 46% fails every correct E0.
     - serious
     - E0's start follows from its box goal, 51%, written in the
       specification as E0's figure. The outline script stops if the L it
       draws differs from it by more than a point, and the check holds E0 to
       51% and A0 to D1 to 46%.
     - ``make e0-check-floorplan``, ``check-floorplan-e0``; ``make
       check-scripts`` (the 46% case) (6)
   * - 43
     - If E0's 8-thread run changed a shared thread setting, D0 would rebuild
       at 8 threads and could leave edges over the reserve.
     - minor
     - Each revision pins its own thread count (``E0_CORES``, ``D0_CORES``),
       and the 8-thread runs use scratch flow variants.
     - Release 1.3's clean ``make signoff``, with A0 to D1 at their release
       1.2 figures (6)
   * - 44
     - D0's last edges over the reserve at A0's densities lay at the notch's
       inside corner, where the notch edge and the 57 ``lkp_*`` pins cut the
       gcells to 14 to 20 tracks. In a smaller L the corner is also the
       centre of the zone.
     - serious
     - Notch pins 10 um clear of the corner on two layers per edge, the
       prediction output buffers under their pins, and a 50% partial
       blockage within 8 um of the corner during global placement.
     - ``make zone-gcells`` on D0 and E0 (corner section), E0's global
       routing at 4 and 8 threads (``runs/e0.rst``) (6)
   * - 45
     - The grid has M7 straps under the M9 straps, about 8% of M7's tracks,
       while the requirements name M8 and M9 for the grid, and they take
       vertical tracks at the corner.
     - minor
     - E0's grid plan keeps them, because they are the only layer between
       the rails and the M8 straps that crosses the rails, and counts them
       and the zone's stacks in the corner's track budget.
     - ``make zone-gcells`` on D0 and E0 (6)
   * - 46
     - 535 ps of 1,067 ps is 470.1 ps of 937.5 ps, and C0's limits call 470
       the stricter side.
     - minor
     - E0's limits keep C0's 470 ps, so that a top built for C0 takes E0,
       and say that it is taken as 470. C0's released limits stay.
     - none needed (6)

   * - 47
     - A restart offered in a target cycle drops the target. In E0 that slot
       went to a queued write, which the lookup-rate figure subtracts. In F0
       writes have their own port and nothing is subtracted, so with about
       200 restarts in the window the figure reads near 99.94 against the
       required 100.
     - serious
     - The target starts whenever its credit check passes, and the restart,
       accepted in the next cycle, cancels it. A target starts on the port
       check only, so the 31st credit stays with the restart.
     - ``workload`` on F0: lookup rate exactly 100 with nothing subtracted,
       target drops in the window at zero, restarts offered in target
       cycles counted (7)
   * - 48
     - With the read port enabled every cycle on S1's indices, the sweep
       collides with the read or waits for it. A fetch unit holding
       ``lkp_addr`` through reset keeps the indices fixed, so the sweep
       waits forever.
     - serious
     - The read port is enabled only in cycles that start a lookup or an
       array read, and the same-word wait applies only then.
     - ``reset_held_address`` on F0 (7)
   * - 49
     - The same-word compare (S1 index against the head write's index and
       table) behind the hash feeds the write enables and the write queue's
       drain, about 100 ps more on paths that had +72 ps in C0.
     - serious
     - The head's index is combined with its table's history fold from
       registers, so the compare runs on pc bits beside the hash, and the
       queue's next count is formed with and without the drain.
     - Per-stage placed timing of F0 at SS (``scripts/stage_budget.tcl``;
       specification, Revision F0, Timing budget) and F0's sign-off (7)
   * - 50
     - Write data staged a cycle ahead: a decision merges into the head in
       the cycle the staging register takes it, and the merge is lost when
       the head pops.
     - serious
     - F0 stages no write: the write pins are driven from the head's
       registers and the entry leaves at the edge that writes it, so a
       merge into a draining head is appended.
     - ``consecutive_merge`` on F0, read back through the array read (7)
   * - 51
     - F0 held E0's 51% start while the requirements fix 46% and F0's
       limits carry no area goal, so the figure had no stated reason.
     - serious as found; a missing reason
     - F0 is built for the cost-down die, which takes E0's proven density;
       the specification gives the reason and 46% stays A0's to D1's.
     - ``make f0-check-floorplan`` (51% start) (7)
   * - 52
     - The write port adds 136 inputs per macro, 680 in all; the block has
       928 macro inputs against 648. The register file's pins are 3.7 times
       as dense as the 256x34 SRAM's.
     - minor
     - Numbers corrected, and the channel derived from the pin escape and
       the hold buffers.
     - F0's hold at FF in sign-off, its hold buffers on macro inputs and
       global routing at the pin edges (``runs/f0.rst``) (7)
   * - 53
     - The kit's Verilog for the 128x64 register file is a single-port
       model that matches neither its LEF nor its Liberty.
     - minor
     - The project's own model from the Liberty pins, with an active-high
       write mask and an error on a read and a write of one word in one
       cycle.
     - F0's bench on its RTL and netlists in sign-off (7)
   * - 54
     - The Liberty charges energy on every edge of both clocks, about
       5.9 mW per register file with both clocks free-running, and sign-off
       adds the stated 3.41 mW to it.
     - minor
     - Each table's write clock is gated to its write cycles and its read
       clock by its read enable; the power record splits macro and cell
       power.
     - F0's sign-off power (``runs/f0.rst``) (7)
   * - 55
     - A forced cycle that skips the head's table and masks its hit breaks
       the select. A skipped T2, whose read clock is gated, still shows the
       head's word from the cycle before. With ``table_hit[2]`` masked, T2
       way 0 and T0 way 1 both select, and ``pred_target`` is the OR of two
       offsets and up to four region bases. Masking ``way_hit`` instead
       loads a 28-load S2 net with an x1 spare.
     - serious
     - No table is skipped and no hit is masked. The forced cycle is a
       write slot in which no lookup starts, so S2 is untouched.
     - ``bounded_wait`` on F1, every prediction checked against the model (8)
   * - 56
     - The write enable's margin is not the drain's. The drain to the
       queue's registers had +16.7 ps at placement, and a counter and force
       bit fed from ``write_pop`` put two or three spare gates behind the
       same-word compare, which can take the drain negative.
     - serious
     - The wait is counted from registers (a copy of the head pointer's
       bit 0 and two age flops), and the force enters only the D inputs of
       ``lkp_ready`` and the lookup-allowed flop. Nothing is added behind
       the compare, the write enables or the drain.
     - F1's sign-off timing, and the changed paths' routed slack in the run
       record (``runs/f1.rst``) (8)
   * - 57
     - A single skip flop with the head's table masks the wrong table: the
       head pops at the end of the forced cycle, so in S2
       ``write_head_table`` names the next entry (T4 set 3 instead of T2
       set 9). T4's real hit is dropped and T2's stale word still provides.
     - serious
     - No skip bit. The case does not arise with a forced write slot.
     - ``bounded_wait`` on F1 (8)
   * - 58
     - A skipped table's useful bits go into the metadata from the macro's
       held output, the previous cycle's set. A lookup of T2 set 40 in the
       forced cycle stores set 9's useful bits, and its mispredicted update
       overwrites a useful way that the model keeps.
     - serious
     - No table is skipped, so every metadata field is read from the
       lookup's own set.
     - ``bounded_wait`` on F1, with the updates of the streams' branches
       checked against the model (8)
   * - 59
     - Gating the whole read enable in the forced cycle also stops a forced
       array read that falls in that cycle, and ``ARRAY_DATA0`` returns the
       head's word for another set.
     - serious
     - The forced write slot starts no lookup and leaves the read port to a
       pending array read. An array read of the head's word holds the head
       one more cycle, and the next slot is forced again.
     - ``forced_write_array`` on F1 (8)
   * - 60
     - The reference model held the head only for an array read in a
       forced array slot, while F0's RTL also holds it for an array read of
       the head's word in an open Port slot. No F0 test reached either
       case.
     - minor
     - The bench adds both, and the model follows the RTL.
     - ``held_array`` on F1 (8)
   * - 61
     - The spare flops have only an inverted output, so a counter needs
       inverters beside its logic.
     - minor
     - Counted in the spare budget: each flop takes the complement of its
       next value on D, and the logic uses QN directly.
     - F1's spare list (``make f1-spares``, ``runs/f1.rst``) (8)
   * - 62
     - A restart takes the 31st credit while the branch unit holds its
       updates, and the fetch unit then restarts at the prediction updated
       last. The offered restart passes the check only at 30, so it waits for
       good.
     - serious
     - An offered restart that names the entry just before the head passes
       at any count, because it drops every outstanding prediction.
     - ``restart_last`` on E0, ``restart_last_full`` on F1 (9)
   * - 63
     - Taken chains whose updates each make one provider write keep the
       write queue at the forced threshold, so forced writes take every slot
       that a target leaves and an array read never completes.
     - serious
     - The forced array read comes before the forced write.
     - ``array_under_writes`` on E0 (9)
   * - 64
     - A core reset after the APB side's synchronizer has caught the
       acknowledge clears the core's answer, and the access completes with
       OKAY and zero data.
     - serious
     - The answer registers have no reset, so the access completes with the
       answer as given.
     - ``core_reset_late`` on E0, ``reset_late_answer`` on F1 (9)
   * - 65
     - Each allocation sets a referenced bit, so under region churn the hand
       finds no free entry for up to ``REGION_ENTRIES`` cycles, the engine
       stalls, and lookups stop on the credit limit.
     - serious
     - An allocation takes the hand entry whatever its referenced bit, and
       the engine never waits for the hand.
     - ``region_churn`` on E0 and F1 (9)
   * - 66
     - Row 65's fix takes the hand entry whatever its referenced bit, so a
       burst of new regions replaces referenced entries while invalid or
       unreferenced ones are left, which is not second chance.
     - serious
     - The hand rests on the entry that the next allocation takes. When that
       entry is taken it moves in the same cycle to the first free entry
       after it, found from registers, and clears the referenced bits that it
       passes, so the engine still never waits for it.
     - ``second_chance`` on E0 and F1 (9)
   * - 67
     - After a core reset the core takes the APB side's request, still high,
       as a new one and answers it again, so the answer kept by row 64's fix
       can change while the APB side samples it.
     - serious
     - After a core reset the core takes a request only once its settled
       synchronizer has shown the request low.
     - ``reset_answer_hold`` with the answer probe on E0 and F1
       (``make sim-e0-answer-hold sim-f1-answer-hold``) (9)

Rows 21 and 22 came up while the reference model was written, row 23 in the
ECO 1 trial, row 24 in a second reading of the plan after its review,
row 25 in the ECO 1 testbench, row 26 when ECO 2 was designed, rows 27
to 31 in a review of the frozen A0, row 32 from C0's timing budget, rows
33 to 35 in a review of release 1.0, rows 36 to 39 in a review of
release 1.1, rows 40 to 46 in a review of the area-recovery plan,
rows 47 to 54 in a review of the derivative with register-file tables,
rows 55 to 61 in a review of the plan for the metal-only ECO on it, and rows
62 to 67 from failing cases found at the ports of E0's and F1's RTL. The
fixes of rows 21 to 23 change the architecture and are worked through the
same way, with the failing case first. The specification's restart rule
already covered row 24, and only the interface's reset rule was added. Row
26 replaces the last part of row 16's fix, row 66 the first part of row 65's,
and row 67 completes row 64's.

Not taken: keeping the 32 history checkpoints in flip-flops (about 2,000
cells) to repair the history before the restart lookup. The restart lookup and
the one after it are hashed with the unrepaired history, which costs a little
accuracy on those two lookups and no table slot. A restart that bypasses the
credit check entirely was not taken either. Row 21 shows that presenting a
pending restart alone does not keep the queue free of deadlock by itself, and
the kept 31st credit mends that without letting the queue overflow.
