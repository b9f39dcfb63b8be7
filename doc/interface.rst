=====================================
Appenzell-BTB interface specification
=====================================

This is what the fetch unit, the branch unit and software see of ``btb``. The
pipeline behind it is in the design specification (``doc/spec.rst``). Every
core-side port is sampled or driven on the rising edge of ``clk``, and the APB
port on the rising edge of ``pclk``.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget (ps)
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,067 ps (937.5 ps in speed grade C0)
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``lkp_valid``
     - in
     - 1
     - 375
     - a lookup is offered
   * - ``lkp_ready``
     - out
     - 1
     - 425
     - a port lookup is accepted when both are high
   * - ``lkp_addr``
     - in
     - 48
     - 375
     - fetch address; only bits 17:2 are used, because the tables are
       indexed and tagged by them and the region comes from the table
   * - ``lkp_restart``
     - in
     - 1
     - 375
     - the lookup is a restart after a misprediction
   * - ``lkp_restart_qtag``
     - in
     - 5
     - 375
     - queue tag of the mispredicted prediction
   * - ``lkp_restart_taken``
     - in
     - 1
     - 375
     - the mispredicted branch was taken (``lkp_addr`` is its target)
   * - ``pred_valid``
     - out
     - 1
     - 425
     - a prediction is delivered
   * - ``pred_hit``
     - out
     - 1
     - 425
     - a taken branch to ``pred_target`` is predicted
   * - ``pred_target``
     - out
     - 48
     - 425
     - predicted target, zero when ``pred_hit`` is low; bits 1:0 are zero
   * - ``pred_qtag``
     - out
     - 5
     - 425
     - queue tag of the prediction
   * - ``upd_valid``
     - in
     - 1
     - 535
     - a resolved fetch block is offered
   * - ``upd_ready``
     - out
     - 1
     - 535
     - an update is accepted when both are high
   * - ``upd_qtag``
     - in
     - 5
     - 535
     - queue tag of the prediction being resolved
   * - ``upd_taken``
     - in
     - 1
     - 535
     - the fetch block had a taken branch
   * - ``upd_target``
     - in
     - 48
     - 535
     - that branch's target; bits 1:0 are not used
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - 4500
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - 4500
     - byte address; bits 1:0 are not used
   * - ``apb_pwdata``
     - in
     - 32
     - 4500
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - 4500
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - 4500
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - 4500
     - access failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - shift mode when high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - scan chains 0 to 7 (chain 7 on ``pclk``)

Input budgets are input delays and output budgets are output delays, against
the mean clock arrival at the registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loads 5 fF. Every output has a defined
value in every cycle after its domain's reset.

Speed grade C0 has revision B0's ports and behaviour cycle for cycle, with
``clk`` at 937.5 ps. Its budgets are 330 ps for the ``lkp_*`` inputs, 375 ps
for ``lkp_ready`` and the ``pred_*`` outputs, and 470 ps for the ``upd_*``
ports. The APB and scan budgets are as above.

Lookup and prediction
=====================

A port lookup is accepted in a cycle in which ``lkp_valid`` and ``lkp_ready``
are both high. ``lkp_ready`` comes from a flip-flop and does not depend on
``lkp_valid``. The fetch side may change or withdraw a lookup that has not been
accepted, in any cycle. Once it has a restart, it must present that restart and
nothing else until it is accepted.

Every lookup is delivered exactly two cycles after its S1 cycle, unless it is
cancelled. A port lookup accepted in cycle A has ``pred_valid`` high in cycle
A+2. When that prediction hits:

- ``lkp_ready`` is low in A+2, because the block starts the lookup of
  ``pred_target`` itself in A+2, if ``lkp_valid`` is high and a credit is free.
  Otherwise that target lookup is held, and ``lkp_ready`` stays low, until
  both hold. A target lookup never starts, and a held one is dropped, in a
  cycle in which ``lkp_valid`` and ``lkp_restart`` are both high.
- The port lookup accepted in A+1, if any, was on the fall-through path. It is
  cancelled and never delivered.
- The prediction after a hit is therefore always the prediction of its target,
  delivered two cycles after the target lookup started.

Predictions are delivered in the order in which their lookups started, with
queue tags that count up by one (modulo 32) from one delivered prediction to
the next, restarts aside. Port and target lookups start only while at most 30
predictions would be outstanding, and the last credit is kept for a restart,
so at most 31 are outstanding. A prediction
is outstanding from its delivery until the engine issues its update, and a
restart drops outstanding predictions younger than the one it names. An
accepted update can wait in the engine's two-entry input buffer, so up to two
predictions whose updates the port has accepted can still hold credits.

Latency, from the cycle in which a lookup is accepted to the cycle in which its
prediction is delivered, is 2 cycles for every lookup.

``lkp_ready`` is also low while the sweep runs, in a cycle given to a forced
table write or a forced array read, and when the credit check fails. A forced
write comes when enough writes are pending, or when writes have waited 32
cycles without a drain.

Restart
=======

A restart is a port lookup with ``lkp_restart`` high. ``lkp_restart_qtag``
names the mispredicted prediction N, and ``lkp_restart_taken`` says whether its
branch was taken, in which case ``lkp_addr`` is that branch's target. The
restart lookup itself is delivered two cycles later, like any lookup. A
restart costs no table cycle.

A restart drops every prediction younger than N, which includes a prediction
delivered in the restart's own cycle and every lookup in flight. The branch
unit sends no update for a dropped prediction. The prediction N itself stays
outstanding. N must be outstanding, or be the prediction whose update was
accepted last. Until the first update after a reset, tag 31, the entry just
before the head, counts as the one whose update was accepted last. A restart
that names any other tag drops every outstanding prediction and sets
``ERR.RESTART``. A restart that names the prediction whose update was accepted
last is accepted even with 31 predictions outstanding, because it drops them
all.

Update
======

The branch unit sends exactly one update for each delivered prediction that no
restart dropped, in the order of delivery. An update is accepted in a cycle in
which ``upd_valid`` and ``upd_ready`` are both high. ``upd_ready`` comes from a
flip-flop. ``upd_taken`` says whether the fetch block had a taken branch and
``upd_target`` is its target. The branch unit never holds an update back to
wait for a restart. The branch unit may change or withdraw an update that
has not been accepted.

An update acts only when the queue is not empty and ``upd_qtag`` equals the
oldest outstanding prediction. Any other update is accepted, writes nothing and
sets ``ERR.UPDATE_TAG``. The engine decides by itself whether the prediction
was right.

Registers
=========

Registers are 32 bits wide at word addresses. Unlisted bits read as zero and
ignore writes. A write to a read-only register completes with no effect and no
error, and ``SNAPSHOT`` reads as zero. An access starts in its first cycle with
``apb_psel`` high. An error flag raised in the same cycle as a write that clears
it stays set. An access to an address that is not listed completes at once
with ``apb_pslverr`` high. APB-domain registers complete in the first access
cycle. Core-domain registers complete once the core has acknowledged, several
``pclk`` cycles later.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - APB
     - RW
     - 0x3
     - [0] ``PREDICT_EN``, [1] ``ALLOC_EN``, [2] reserved in revision A0,
       ``REGION_BLOCK`` in revision B0, [3] reserved before revision D1,
       ``ALT_DISABLE`` in revisions D1 and E0
   * - 0x004
     - ``STATUS``
     - APB
     - RO
     - 0x1
     - [0] ``CORE_RESET``, [1] ``INIT_DONE``
   * - 0x008
     - ``ERR``
     - core
     - RW1C
     - 0
     - [0] ``UPDATE_TAG``, [1] ``RESTART``, [2] ``REGION_MULTI``
   * - 0x00C
     - ``LEVELS``
     - core
     - RO
     - 0
     - [4:0] queue occupancy, [12:8] write-queue occupancy
   * - 0x010
     - ``SNAPSHOT``
     - core
     - WO
     - 
     - any write copies the six counters below into their read registers
   * - 0x014
     - ``CYCLES``
     - core
     - RO
     - 0
     - core cycles since the core reset was released
   * - 0x018
     - ``LOOKUPS``
     - core
     - RO
     - 0
     - S1 starts: port, restart and target lookups
   * - 0x01C
     - ``HITS``
     - core
     - RO
     - 0
     - cycles with ``pred_valid`` and ``pred_hit`` high
   * - 0x020
     - ``WRITES``
     - core
     - RO
     - 0
     - table write slots (the sweep is not counted)
   * - 0x024
     - ``RESTARTS``
     - core
     - RO
     - 0
     - accepted restarts
   * - 0x028
     - ``UPDATES``
     - core
     - RO
     - 0
     - accepted updates
   * - 0x030
     - ``ARRAY_SEL``
     - core
     - RW
     - 0
     - [7:0] index, [8] way, [11:9] table, [12] region entry
   * - 0x034
     - ``ARRAY_DATA0``
     - core
     - RO
     - 0
     - table word bits 31:0, or region [29:0] base, [30] referenced, [31] valid
   * - 0x038
     - ``ARRAY_DATA1``
     - core
     - RO
     - 0
     - table word bits 33:32 in [1:0]

``CTRL`` reaches the core through a two-flop synchronizer a bit. Each lookup
takes ``PREDICT_EN`` as the core sees it in its S2 cycle, with the latency of
``REGION_BLOCK``. In revision A0, bit 2 reads as zero and ignores writes.

In revision B0, bit 2 is ``REGION_BLOCK``, read and written like the other
two and reset to 0 by ``presetn``. While the core sees it set, an update whose
target is in no region entry allocates no region and no table entry and
replaces no target, and its other provider writes go ahead. Updates into
regions that are held act as before. The core sees a write before the write
completes. The rule and its latency in core cycles are given in the design
specification, under Region block and Registers and APB.

In revision D1, bit 3 is ``ALT_DISABLE``, read and written like the other
three and reset to 0 by ``presetn``. While the core sees it set, every lookup
delivers the provider's target, as in revision A0. The use-alternate counter
goes on training under its usual rule, and once the bit is cleared the
delivery follows the counter's bit 3 as it then stands. The core sees a write
before the write completes, with the same latency as ``REGION_BLOCK`` (design
specification, Revision D1).

Revision E0 has D1's registers, reset values and behaviour, ports and
timing at speed grade C0, in a smaller outline (design specification,
Revision E0).

Revision F0 has E0's ports, timing, registers and reset values, with half the
table capacity (design specification, Revision F0). What software and the
fetch unit see change as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - E0
     - F0
   * - Table sets, entry width
     - 256, 34 bits
     - 128, 32 bits (valid 31, tag 30:25, confidence 24:23, useful 22,
       offset 21:6, pointer 5:0)
   * - Region entries
     - 128
     - 64
   * - ``ARRAY_SEL`` for a table
     - [7:0] index, [8] way, [11:9] table
     - [6:0] index, [7] ignored, [8] way, [11:9] table
   * - ``ARRAY_SEL`` for a region entry
     - [6:0] entry
     - [5:0] entry; entries 64 to 127 read as zero and take a slot like any
       array read
   * - ``ARRAY_DATA0``, ``ARRAY_DATA1``
     - entry bits 31:0, entry bits 33:32
     - the 32-bit entry, 0
   * - ``WRITES``
     - table write slots
     - table writes on the write ports, one a cycle at most
   * - ``lkp_ready`` low
     - sweep, target, forced write, forced array read, credit
     - sweep, target, forced array read, credit
   * - Sweep after core reset
     - 256 cycles
     - 128 cycles

In F0 a table write never takes a lookup cycle, and a target lookup starts
whenever ``lkp_valid`` is high and a credit below the restart's is free,
whatever ``lkp_restart`` is. A restart offered in that cycle is accepted in
the next Port slot and cancels the target lookup. If a forced slot comes
first, the target's prediction is delivered and the restart drops it, so it
gets no update.

Revision F1 has F0's ports, timing, registers, reset values and predictions
(design specification, Revision F1). The one change at the ports is that
``lkp_ready`` can be low in a forced write slot. When the write queue's head
has waited for the same-word rule in three cycles in a row, ``lkp_ready`` is
low in the second cycle after them, or in the first later cycle that a target
lookup does not take, and the head is written then if it was not before. The
block sees that write one cycle late, so the next such cycle has
``lkp_ready`` low as well and writes the next queued write, if any. A lookup
stream that reads the head's word in every cycle therefore holds a
queued write for four cycles at most, or five if a target lookup falls in the
fifth, and ``upd_ready`` comes back within the queue's drain. A fetch unit
that honours ``lkp_ready`` needs no change. ``WRITES`` counts the write in the
forced slot like any other. A forced write slot is a forced slot for a
restart offered in a target lookup's cycle (above).

E0 and F1 are built with four port fixes: a restart that names the prediction
whose update was accepted last is accepted at any count, a forced array read
comes before a forced write, the core's answer to an APB access stays as given
across a core reset, and an update that needs a new region takes the entry
that second chance picks without waiting for the region table's hand. Revisions A0, ECO 1, B0,
C0, D0, D1 and F0, and E0 and F1 as released up to release 1.5, keep the
earlier rules (design specification, Revisions without the port fixes).

``STATUS.CORE_RESET`` and ``STATUS.INIT_DONE`` are the APB side's synchronized
copies, so they can be read while the core is in reset.

The counters are 32 bits and wrap. Each counts the events of every core cycle
since the core reset was released, sweep cycles included, and reads as zero
after a core reset. A write to ``SNAPSHOT`` acts in one core cycle s, and the
read registers then hold the counts of all cycles before s. So ``CYCLES`` reads
s, the number of the snapshot's cycle counted from zero at the first cycle after
release. The read registers keep their values until the next snapshot.

A write to ``ARRAY_SEL`` starts an array read and completes when the data has
been captured into ``ARRAY_DATA0`` and ``ARRAY_DATA1``. With bit 12 set,
``ARRAY_SEL[6:0]`` selects a region entry. A table and way that do not exist
(table 5 to 7) read as zero and take a slot like any array read.

While the APB side's synchronized copies (``STATUS``) show the core in reset
or initializing, a core-domain access completes at once with ``apb_pslverr``
high, a read returns zero and a write has no effect. An access that they let
through while the core is in reset or initializing waits for the core and
completes with ``apb_pslverr`` high. An access that is waiting on the core
when the core enters reset completes with ``apb_pslverr`` high, or with the
answer that the core gave before its reset.

Colliding requests
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A lookup and a queued write to the same table entry
     - The lookup reads the macro and does not see the queued write until it
       drains. Writes to one entry merge in the queue, the newest word winning.
   * - A restart and a delivery in the same cycle
     - The delivered prediction is dropped. It is not queued and gets no
       update. Its tag can be given again to a later prediction.
   * - An update and a restart naming the same prediction
     - The order is free. If the update comes first, the entry is freed and
       its checkpoint stays readable in the spare queue slot, so the restart
       still repairs the history. If the restart comes first, the update acts
       normally once its entry is the oldest.
   * - An update's metadata read and a restart in the same cycle
     - The restart reads first, and the update issues in a later cycle.
   * - A forced write and a due target lookup
     - The target lookup goes first. Forced writes take only cycles that
       would otherwise be offered to a port lookup.
   * - An APB array read and lookup traffic
     - The read takes a cycle with no lookup. After waiting 16 cycles it takes
       a cycle by force, with ``lkp_ready`` low, ahead of any forced write. A
       region read returns the entry
       as it stood at the start of that cycle, and a table read returns the
       word as last drained.
   * - Two updates one after the other into one new region
     - The second sees the first's region allocation and uses the same pointer.
   * - An update into a region replaced in the cycle before
     - The replaced entry is masked out of its search, unless the new base
       is its own.
   * - A referenced bit set by an update while the hand clears it
     - The bit ends set and the hand moves on.
   * - A write of ``CTRL.REGION_BLOCK`` and updates in flight (revision B0)
     - Each decision takes the bit as the core sees it in the decision's
       cycle. An update accepted before the write may still allocate a
       region, and none decided after the write completes does.
   * - Two updates one after the other into one new region, with
       ``CTRL.REGION_BLOCK`` set between their decisions (revision B0)
     - The first allocates the region. The second finds it and uses the same
       pointer.
   * - A write of ``CTRL.ALT_DISABLE`` and lookups in flight (revisions D1 and E0)
     - Each lookup takes the bit as the core sees it in the lookup's S2
       cycle. A lookup accepted before the write completes may still see the
       old value, and every lookup accepted after it sees the new one.

Resets
======

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted, alone, in mid-traffic
     - ``lkp_ready``, ``upd_ready`` and ``pred_valid`` fall at once. No
       transfer completes at that edge or later. Every outstanding prediction
       is forgotten, and the queue, write queue, history, region table,
       counters and error flags are cleared. ``CTRL`` is kept. ``pred_hit``
       and ``pred_target`` clear at the first ``clk`` edge of the reset. A
       core-domain APB access in progress completes with ``apb_pslverr``
       high, or with the answer that the core gave before its reset.
   * - ``rst_n`` released
     - Two ``clk`` edges later the sweep starts. After 256 cycles (128 in
       revision F0)
       ``STATUS.INIT_DONE`` rises (on the APB side a few ``pclk`` cycles
       later) and ``lkp_ready`` and ``upd_ready`` rise. A lookup or update
       offered in that first ready cycle is accepted. The fetch and branch
       units discard every queue tag from before the reset, and the fetch
       unit begins with a plain lookup. An update that names a tag from
       before the reset is judged like any update: it sets
       ``ERR.UPDATE_TAG`` unless the tag happens to be the oldest outstanding
       prediction, whose update it then is. A restart that names one is
       handled like any restart: unless the entry is live it drops every
       outstanding prediction and sets ``ERR.RESTART``, so the queue never
       counts entries that were not written.
   * - ``presetn`` asserted, alone
     - ``apb_pready`` falls at once. ``CTRL`` returns to 0x3. The core keeps
       running, and a core-domain access in progress is finished by the core
       and its result discarded.
   * - ``rst_n`` asserted alone with ``CTRL.REGION_BLOCK`` set (revision B0)
     - ``CTRL`` is kept, and bit 2 reads 1 during and after the reset. The
       core's synchronized copy is cleared and takes the bit again at the
       edges that end cycles 0 and 1, so it blocks from cycle 2, before any
       update can be accepted.
   * - ``presetn`` asserted alone with ``CTRL.REGION_BLOCK`` set (revision B0)
     - Bit 2 returns to 0 with the rest of ``CTRL``, at the first ``pclk``
       edge of the reset, and the first access after the reset reads 0x3. The
       core allocates regions again within the synchronizer's latency.
   * - ``rst_n`` asserted alone with ``CTRL.ALT_DISABLE`` set (revisions D1 and E0)
     - ``CTRL`` is kept, and bit 3 reads 1 during and after the reset. The
       synchronized copy is cleared and takes the bit again at the edges that
       end cycles 0 and 1, so it acts from cycle 2, before any lookup can be
       accepted. The use-alternate counter restarts at 8 with the core.
   * - ``presetn`` asserted alone with ``CTRL.ALT_DISABLE`` set (revisions D1 and E0)
     - Bit 3 returns to 0 with the rest of ``CTRL``, at the first ``pclk``
       edge of the reset, and the first access after the reset reads 0x3. The
       tables and the counter are kept, and delivery follows the counter's
       bit 3 again within the synchronizer's latency.
   * - ``presetn`` released
     - The first access is served normally. A core-domain access waits two
       ``pclk`` cycles for the synchronized core state, and until the core has
       dropped its acknowledge of any earlier request. A ``STATUS`` read in
       those two cycles returns 0x1. An array read abandoned by the reset is
       finished by the core without an acknowledge.

The shortest reset is one rising edge of its clock with the reset low and the
clock running. The synchronizer then keeps its domain in reset for two more
edges after release.
