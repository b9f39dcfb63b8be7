=====================================
Appenzell-BTB design specification
=====================================

Appenzell-BTB predicts the target of the next taken branch for the big
application core's fetch unit. Each cycle it takes a 48-bit fetch address and
returns, two cycles later, a hit flag, a 48-bit target and a queue tag. Targets
are stored compressed: a table entry holds the low 16 bits of the target's word
address (address bits 17:2) and a 7-bit pointer into a table of region bases
(address bits 47:18). The block is one flat ASAP7 design, ``btb``, clocked at
937.5 MHz (1,067 ps) in revisions A0 and B0 and at 1,066.7 MHz (937.5 ps) in
speed grade C0 and in revisions D0, D1, E0 and F0, which are built on it.
Revision F0, a derivative for a cost-down die, holds half the table capacity
in register files with a 6-bit pointer (Revision F0).

This document is the plan of record. Ports, registers and the outcome of
colliding requests are in the interface specification (``doc/interface.rst``).

The RTL of revision A0 is frozen at commit 69b9343. From there on an RTL change
needs a reason from a report, a review or a failing test, and ECO 1, ECO 2,
D1's change, F0's derivative, F1's change and the port fixes of E0 and F1
come as patches on the frozen design.

Design parameters
=================

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Note
   * - ``REGION_ENTRIES``
     - 128
     - 64 to 128 allowed; the pointer stays 7 bits wide
   * - Tables
     - 5 (T0 base, T1 to T4 tagged)
     - two ways each, 256 entries a way
   * - Table macros
     - 10 x ``fakeram7_256x34``
     - one per way
   * - Metadata queue
     - 32 entries x 92 bits
     - 2 x ``fakeregfile_32x46``
   * - Outstanding predictions
     - 31 at most
     - one slot kept spare
   * - Write queue
     - 16 entries
     - forced drain at 10 (see below)
   * - Path history
     - 30 bits
     - lengths 4, 8, 16 and 30 for T1 to T4

Pipeline
========

The ten table macros do exactly one thing in each core cycle. We call that
cycle a table slot, and it is one of the following.

.. list-table::
   :header-rows: 1

   * - Slot
     - Macro pins
   * - Lookup (port, restart or target)
     - all ten read, each at its table's index
   * - Write
     - the macro of the oldest write-queue entry writes it, the others idle
   * - Array read
     - the selected macro reads (no macro for a region entry)
   * - Sweep
     - all ten write zero at the sweep index
   * - Idle
     - all ten idle (``ce_in`` low)

A lookup passes three stages.

S1, the slot cycle
  The fetch address bits 17:2 (``pc``) and the path history are hashed into
  five indices and four tags, and the slot arbiter drives the macros. The
  address comes from ``lkp_addr`` for a port or restart lookup, and from the
  offset of the prediction in S3 for a target lookup.

S2
  Each way compares its tag, the provider and alternate are chosen, the
  provider's offset is selected, and the provider's pointer is selected in
  one-hot form. Every way decodes its own pointer to one-hot in parallel with
  the tag compare, so the one-hot select is a plain AND-OR. On a hit the path
  history is pushed.

S3
  The registered one-hot pointer reads the region table and the target leaves
  on ``pred_target``. The lookup is written into the metadata queue at the
  tail. On a hit, the target's own lookup starts in this cycle.

So a lookup accepted in cycle A is delivered in cycle A+2, and on a hit the
target lookup runs S1 in cycle A+2. The taken loop is the macro read, the
compare, the provider choice, the offset select, the S2/S3 register, the hash
and the macro address. The region read is not in the loop, because the next
lookup hashes only the offset bits.

Cancellation
------------

A lookup in S2 is cancelled in a cycle in which the lookup in S3 is a hit,
because it was fetched on the fall-through path, or in which a restart is
accepted. A cancelled lookup does not push the history, is not delivered and
takes no queue entry. A target lookup is never cancelled by the hit that
started it, because that hit's fall-through lookup is the one in S2 at the
time.

Slot plan
---------

The kind of the next slot is decided at the end of each cycle and registered,
so ``lkp_ready`` comes straight from a flip-flop. The plan is the first of
these that applies.

#. Sweep, while the initialization sweep runs.
#. Target, when a target lookup is due: the lookup in S2 hits and is not
   cancelled, or a held target lookup did not start in this cycle and was not
   dropped. A restart accepted in this cycle clears any due or held target.
#. Forced array read, when an array read has waited 16 cycles. Every cycle
   in which a request is pending and not served counts, so the forced read
   takes the 17th cycle. A region read takes a slot too, with the macros
   idle.
#. Forced write, when the write queue, after this cycle's drain, holds at least
   one entry, and either its occupancy plus the entries reserved by updates is
   10 or more, or the queue has gone 32 cycles without a drain. Occupancy and
   reservations are taken at the start of the cycle, less this cycle's drain.
   The drain count is cleared at the end of a cycle with a drain or with an
   empty queue at its start, and otherwise counts up to 32, so the forced
   write takes the 33rd cycle.
#. Port.

``lkp_ready`` is high in a cycle only when its plan is Port and the credit
check (below) passed. In a cycle planned as Port, a lookup starts if
``lkp_valid`` and ``lkp_ready`` are high. Otherwise the slot goes to a pending array read, else
to the oldest write, else it idles. In a cycle planned as Target, the target
lookup starts if ``lkp_valid`` is high, ``lkp_restart`` is low and the credit
check passed. With ``lkp_valid`` and ``lkp_restart`` both high the target is
dropped, because the restart that the fetch side is waiting to present will
cancel it anyway. Otherwise the target is held with its offset and the
history. A slot with no lookup goes to an array read, a write or idle as
above. A forced write or a forced array read
takes its slot whatever ``lkp_valid`` is.

Because targets come before forced writes, a taken chain that hits every time
alternates target slots and Port slots, and forced writes take the Port slots.
So no target lookup waits for a write. The forced array read comes before the
forced write, because writes can arrive as fast as forced writes drain them,
and every slot that a target leaves would then be a forced write.

Credits
-------

Every start of S1 takes a queue credit. At the end of cycle t the block counts
the queue entries at the start of cycle t+1, plus one if a lookup started in
cycle t, plus one if the lookup in S2 in cycle t was not cancelled. The credit
check for cycle t+1 passes when that count is 29 or less, or when a restart
was offered in cycle t (``lkp_valid`` and ``lkp_restart`` high) and not
accepted, and either the count is 30 or the restart names the entry just
before the head. Updates that free entries in cycle t+1 are not counted.

So port and target lookups leave at most 30 predictions outstanding, and the
31st credit is kept for a restart. A restart that finds the count at 31 and
names an outstanding prediction waits only for updates of predictions older
than the one it names, which the branch unit never holds back. A restart that
names the prediction whose update was accepted last drops every outstanding
prediction, and the branch unit sends no update for any of them, so it passes
the check at any count. At most 31 predictions are outstanding, and a queue
tag is never reused while its entry is outstanding.

Tables
======

Each table has two ways of 256 entries, and both ways share the index. The
34-bit entry is the same in every table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - valid
   * - 32:26
     - tag
   * - 25:24
     - confidence
   * - 23
     - useful
   * - 22:7
     - target offset (target address bits 17:2)
   * - 6:0
     - region pointer

Hash
----

Let ``pc`` be address bits 17:2 (16 bits) and ``h`` the 30-bit history, with
bit 0 the newest. T1 to T4 use the newest ``L`` = 4, 8, 16 and 30 bits of it.
``fold8(h, L)`` is the XOR of the 8-bit slices of ``h[L-1:0]``, with the last
slice zero-extended, and ``fold7(h, L)`` the same with 7-bit slices.

.. list-table::
   :header-rows: 1

   * - Table
     - Index (8 bits)
     - Tag (7 bits)
   * - T0
     - ``pc[7:0]``
     - ``pc[14:8]``
   * - T1 to T4
     - ``pc[7:0] ^ pc[15:8] ^ fold8(h, L)``
     - ``pc[14:8] ^ fold7(h, L)``

Path history
------------

The history register is pushed in S2 by every hit that is not cancelled. A push
shifts the register left by two and brings in two bits of the delivered
target's offset: ``h' = {h[27:0], off[3]^off[1], off[2]^off[0]}``. Every lookup
is hashed with the register as it stands in its S1 cycle, and that value is its
checkpoint.

Provider and alternate
----------------------

A way hits when its entry is valid and its tag equals the lookup's tag for that
table. The provider is the hit in the highest-numbered table, with way 0 taken
on a double hit. The alternate is the hit in the highest table strictly below
the provider's, chosen the same way, so the provider's other way is never the
alternate. The prediction hits when a provider exists and prediction is enabled
(``CTRL.PREDICT_EN``). Each lookup takes ``PREDICT_EN`` as the core sees it in
its S2 cycle, with the latency of ``REGION_BLOCK``. With prediction disabled,
lookups still run and are queued as if delivered (the delivered select's
offset and pointer, and bit 90), so training goes on, but every prediction
misses. ``pred_hit`` is low and ``pred_target`` is zero in every cycle without
a delivered hit (after an assertion of ``rst_n``, from its first ``clk``
edge), and ``pred_qtag`` shows the tail in every cycle.

The delivered target is
``{region_base[pointer], offset, 2'b00}`` of the provider. ``pred_target`` is
zero when ``pred_hit`` is low.

ECO provisions
--------------

The RTL keeps two selects apart. The provider select gives the provider's
table, way, confidence and useful bit, which go to the metadata. The delivered
select is a one-hot over the ten ways that picks the offset, the pointer, the
history push and the target lookup. In this revision both come from the
provider chain.

Beside them, S2 builds what ECO 1 needs to deliver the alternate:

- the alternate select, a one-hot over the ten ways taken from the alternate
  table and way 0 of that table on a double hit
- a newly-allocated chain over the tables, which runs beside provider choice
  and flags a provider entry with its useful bit clear and confidence 0
- a target compare for every pair of tables, on the offset and pointer of the
  way each table would provide from, registered into S3 (10 flip-flops)

Bit 90 is written as "provider newly allocated with an alternate hit", and bit
91 as "provider and alternate offset and pointer equal". Both are 0 when there
is no alternate. Bit 91 is picked in S3 from the registered compares by the
provider and alternate tables of the metadata word, so it adds nothing to S2.
The update engine of this revision reads neither bit.

The delivered select, the alternate table one-hot and the newly-allocated
flag carry a keep attribute, so that synthesis leaves them as named nets
(``u_select.deliver_select[9:0]``, ``u_select.alternate_table[3:0]`` and
``u_select.new_with_alternate``) and merges no logic across them. ECO 1
connects at these nets. T4 is never the alternate, so its line of the
alternate table is a constant and has no net.

The constraints hold the paths from the table macros to metadata bits 90 and
79:76 to 620 ps, about the arrival of the provider select. In this revision
only those registers read the newly-allocated chain and the alternate table,
and without the bound synthesis builds them for area, which left the ECO 1
mux control about 150 ps behind the provider select in the trial.

ECO 1 then adds only the following:

- the 4-bit use-alternate counter in the update engine and its training, from
  bits 90 and 91, the provider's confidence and useful bit, the alternate
  table and whether the delivered target was right
- one 2:1 mux level in front of the delivered select, choosing the alternate
  select when bit 3 of the counter and the prebuilt bit 90 are both set

With ECO 1 in, bit 90 is written from the mux control, so it records that the
alternate was delivered. The training needs that, and the lookups whose
provider was newly allocated with an alternate are found from the provider's
fields instead. The target compare does not read the delivered select, so
bit 91 keeps its meaning.

ECO 1 in revision B0
--------------------

Revision B0 delivers the alternate hit's target in place of the provider's
when the provider entry is newly allocated (useful bit clear, confidence 0),
an alternate hit exists and bit 3 of the use-alternate counter is set. The
alternate's offset and pointer then give ``pred_target``, the history push and
the target lookup, and they are written into metadata bits 68:53 and 75:69.
Every other lookup delivers the provider's target as in A0. ``pred_hit``, the
latency and the provider fields of the metadata do not change, and no
register is added. Bit 90 is written as "alternate delivered", and bit 91
keeps its meaning.

The counter is 4 bits wide and sits in the update engine. It resets to 8 with
the core and saturates at 0 and 15. An update trains it when the update is
taken, its decision goes ahead, and its metadata shows a newly allocated
provider (bits 52:50 zero) with an alternate (bits 78:76 not 7) of another
target (bit 91 clear). The counter goes up when the delivered target was
right and bit 90 is set, or was wrong and bit 90 is clear, and down
otherwise. Only a right delivery shows which of the two targets was right, so
a wrong one counts for the target that was not delivered. The counter changes
at the end of the decision's cycle, and a lookup in S2 in that cycle still
uses the old value.

The decision rules do not change and take the delivered target from the
metadata. A right delivery of the alternate therefore raises the provider's
confidence, sets its useful bit and writes the alternate's offset and pointer
into the provider entry.

Region table
============

``REGION_ENTRIES`` entries, each a 30-bit base (address bits 47:18), a valid
bit and a referenced bit, in flip-flops. The base and valid bit of an entry sit
behind that entry's clock gate, which is enabled by a write to the entry and
during reset. The referenced bits are on the free-running clock.

Read port
  S3 reads by the registered one-hot pointer (an AND-OR over the entries).
  The base is returned whether the entry is valid or not.

Search port
  The update engine compares a target's bits 47:18 with every valid entry. The
  match vector is registered in the engine.

Write port
  One allocation a cycle, at the hand: base written, valid and referenced set.

Replacement is second chance. An entry is free when it is invalid or
unreferenced. The hand rests on the entry that the next allocation takes, which
is free unless every entry is referenced. When that entry is taken, by an
allocation or by an update that sets its referenced bit, the hand moves in the
same cycle to the first free entry after it (wrapping at ``REGION_ENTRIES``)
and clears the referenced bits of the entries that it passes. With no other
entry free, it clears every referenced bit and moves on by one. A set from an
update wins over the clear. In every other cycle the hand stays where it is.

The next entry is searched for in every cycle from the valid and referenced
flops and the hand alone, by two prefix-OR trees (one over the entries above
the hand, one over those below it) and a priority select. The decision only
chooses whether the hand takes the result, so a burst of new regions, one a
cycle, takes free entries in second-chance order and the update engine never
waits for the hand. A core reset puts the hand at entry 0.

Replacing a region leaves the tables' pointers to it in place. Their targets
are rebuilt with the new base until an update corrects them.

Metadata queue
==============

The queue has 32 entries in two ``fakeregfile_32x46`` macros read and written
on the core clock. S3 writes every delivered lookup at the tail, and the tail
index is the queue tag. The head is the oldest entry waiting for its update.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``pc`` of the lookup (address bits 17:2)
   * - 45:16
     - history checkpoint
   * - 48:46
     - provider table (0 to 4, 7 for none)
   * - 49
     - provider way
   * - 51:50
     - provider confidence
   * - 52
     - provider useful bit
   * - 68:53
     - delivered target offset
   * - 75:69
     - delivered region pointer
   * - 78:76
     - alternate table (0 to 4, 7 for none)
   * - 79
     - alternate way
   * - 87:80
     - useful bits of T1 to T4, bit ``80 + 2*(t-1) + w``
   * - 89:88
     - useful bits of T0 ways 0 and 1
   * - 90
     - provider newly allocated (useful bit clear, confidence 0) and an
       alternate hit
   * - 91
     - provider's and alternate's offset and pointer equal, 0 without an
       alternate

Bits 45:0 are held in ``u_ram_lo`` and bits 91:46 in ``u_ram_hi``. The useful
bits are taken from every way as read, valid or not. When the provider is none,
its confidence, useful bit, offset and pointer are written as zero.

The read port serves a restart first and the update engine second.

Restart
-------

A restart is a port lookup with ``lkp_restart`` high, accepted in cycle R. It
names a queue entry N by ``lkp_restart_qtag``.

- The restart lookup runs S1 in cycle R like any port lookup, hashed with the
  history register as it stands.
- In cycle R, entry N's checkpoint is read, the lookup in S2 is cancelled, a
  due or held target is cleared, and the lookup in S3 is delivered on the port
  but not written into the queue.
- At the end of R, the tail becomes N+1 when N is live, that is, when N is one
  of the outstanding entries or the entry just before the head. Otherwise the
  tail becomes the head, every outstanding entry is dropped, and ``ERR.RESTART``
  is set.
- Entry N counts as the entry just before the head also when no update has
  been accepted since reset. The history repair below is made for every
  restart, live or not.
- At the end of R+1, the history register is loaded with the repaired history
  ``taken ? {c[27:0], a[5]^a[3], a[4]^a[2]} : c``, where ``c`` is the
  checkpoint and ``a`` is ``lkp_addr`` of the restart, and the push of the
  lookup in S2 in R+1 (the restart lookup, unless a second restart cancelled
  it) is applied on top.

So a restart costs no table slot. A lookup accepted in R+1 is hashed with the
history from before the repair, and its checkpoint is that history.

Update engine
=============

The engine is a pipeline of an input buffer and three stages. An update moves
on at the end of a cycle, when the stage ahead is empty or moves on itself.

Input buffer
  Two entries. The ``upd_*`` inputs are registered into it. ``upd_ready`` is
  registered high when at most one entry is held at the start of the next
  cycle. Each accepted update reserves two write-queue entries.

U1, issue
  The oldest buffered update reads its metadata entry, unless a restart takes
  the read port in this cycle or U2 is full and does not move. The update acts
  only when the queue is not empty and ``upd_qtag`` equals the head. Then the
  head advances by one at the end of the cycle. Otherwise the update is
  dropped, its reservation is released and ``ERR.UPDATE_TAG`` is set.

U2, read and search
  The metadata word arrives from the macros (and is held in U2 if U2 cannot
  move). The target's bits 47:18 are compared with every region entry. The
  match vector is registered when the update moves to U3, together with the
  decision made in U3 in that same cycle, which the search did not see.

U3, decision
  The five indices and the four tags are recomputed from ``pc`` and the
  checkpoint by a second copy of the hash. The decision of the update ahead is
  bypassed into the match vector: if it allocated a region at index k, bit k of
  the match becomes whether the new base equals this target's base. The match
  is priority-encoded (lowest index), and more than one match sets
  ``ERR.REGION_MULTI``, for taken and not-taken updates alike.

The decision stalls when the write-queue occupancy at the start of the cycle
plus the writes it makes, merged or not, would exceed 16. Nothing else holds
it, and a decision that needs a new region takes the hand entry at once.

Decision rules
--------------

``found`` and ``m`` are the match and its index. The delivered target was right
when ``found``, ``m`` equals the stored pointer and the stored offset equals
target bits 17:2. The provider's word is rebuilt from the metadata and the
recomputed tag, since the tables are never read by the engine.

.. list-table::
   :header-rows: 1

   * - Case
     - Provider write
     - Allocation
   * - provider, taken, right
     - confidence up (saturating), useful set; written only if either changes
     - none
   * - provider, taken, wrong, confidence above 0
     - confidence down
     - yes
   * - provider, taken, wrong, confidence 0
     - offset and pointer replaced by the new target's, confidence 0
     - yes
   * - provider, not taken, confidence above 0
     - confidence down
     - none
   * - provider, not taken, confidence 0
     - entry invalidated (valid, confidence and useful cleared)
     - none
   * - no provider, taken
     - none
     - yes
   * - no provider, not taken
     - none
     - none

Allocation starts at T0 when there is no provider, and at the table above the
provider otherwise (none above T4). The first table from there up with a way
whose useful bit is clear takes the entry, way 0 first. When every candidate
way is useful, a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1, seed 0xACE1) is
drawn. If its low three bits are zero, way ``lfsr[3]`` of the first candidate
table is overwritten, so the useful bits age. The LFSR shifts right once after
each draw, with ``l[0]^l[2]^l[3]^l[5]`` entering bit 15. A draw happens only
when an allocation is called for, ``CTRL.ALLOC_EN`` is set, at least one
candidate table exists and every candidate way is useful. The new entry is valid, carries the recomputed tag, confidence 0, useful
clear, and the new target's offset and pointer.

The new target's pointer is ``m`` when ``found``, else a region is allocated at
the hand. A region is allocated only when a write that goes ahead uses the new
pointer (a table allocation or a target replacement). A target replacement
keeps the entry's useful bit, and an invalidation keeps its tag, offset and
pointer. A provider table number of 5 or 6 counts as no provider. Every taken update that finds its region sets that entry's
referenced bit. With ``CTRL.ALLOC_EN`` clear, no table entry or region is
allocated, and a target replacement that would need a new region leaves the
entry unchanged.

The provider write goes into the write queue before the allocation.

Region block
------------

In revision B0, ``CTRL.REGION_BLOCK`` (bit 2) keeps updates out of new
regions. While its synchronized copy is set, an update whose target region is
not found is decided as with ``CTRL.ALLOC_EN`` clear:

- no region and no table entry is allocated, and the LFSR is not drawn
- a target replacement leaves the entry unchanged, so a taken, wrong update of
  a provider at confidence 0 writes nothing
- the provider's other writes go ahead, that is, confidence down on a taken,
  wrong update at confidence above 0, and the not-taken writes

An update whose region is found is decided as in revision A0. It allocates
table entries, replaces targets and sets the region's referenced bit, and the
bypass counts here too, so an update that finds the region allocated by the
decision just ahead of it uses that region. A blocked update needs no region,
so it never waits for the hand entry. The hand and the referenced bits go on
as in revision A0, and no counter or error flag records a blocked update.
The bit only narrows the allocation enable of the decision, so a blocked
decision waits for nothing and cannot deadlock. With ``CTRL.ALLOC_EN`` clear
the bit changes nothing.

Revision D1
-----------

Revision D1 adds ``CTRL.ALT_DISABLE`` (bit 3), which turns off the alternate
delivery of ECO 1. While its synchronized copy is set, every lookup delivers
the provider's target as in revision A0. The provider's offset and pointer
then give ``pred_target``, the history push, the target lookup and metadata
bits 68:53 and 75:69, and bit 90 is written 0.

The use-alternate counter is not held. It trains on the same updates and under
the same rule as in revision B0, counting for the target that was delivered,
which is the provider's while the bit is set. Once the bit is cleared, delivery
follows the counter's bit 3 as it then stands.

The bit is a register of its own in the APB domain (``u_apb.alt_disable_q``),
reset to 0 by ``presetn``. It reaches the update engine through a two-flop
synchronizer (``u_core_regs.u_sync_alt_disable``) that is reset with the core.
There it gates only the branch of counter bit 3 that goes to the delivered
select (``u_update.use_alternate``, from ``u_update.use_alternate_q[3]``), with
one gate beside the counter. The provider select, the newly-allocated chain and
the delivered select keep their drivers, and no logic is added on them.

A write reaches the core with the latency of ``CTRL.REGION_BLOCK`` (Registers
and APB), counted to a lookup's S2 cycle instead of a decision. Every lookup in
S2 from the cycle that begins at the second ``clk`` edge after the write's
``pclk`` edge uses the new value, so the first one starts more than one and at
most two core cycles after the ``pclk`` edge, or three if the first flop goes
metastable. At D1's 937.5 ps that is at most 2.82 ns, and the write completes
on APB 10 ns after the same edge, so every lookup accepted after the write
completes sees the new value.

``CTRL`` is kept over a core reset. The synchronizer takes the kept bit again
at the edges that end cycles 0 and 1, so it acts from cycle 2, and the counter
restarts at 8. An APB reset clears the bit at the first ``pclk`` edge with the
reset asserted, and delivery follows the counter again within the latency
above.

Write queue
===========

Sixteen entries in age order, each a table, way, index and 34-bit word. A
write to the same table, way and index as an entry that remains after this
cycle's drain replaces that entry's word in place (the newest wins). Any other
write is appended. Writes drain oldest first, one a write slot.

A lookup reads the macros, so a write that is still queued is not seen by it.
Because the write queue merges, a tight loop with many predictions of one entry
in flight writes that entry once.

Depth and threshold
-------------------

The engine holds at most four updates past the port (two buffered, U2 and U3),
so at most 8 entries are reserved. The forced-drain threshold of 10 starts
draining while the queue is still well below 16, and the stall rule keeps the
queue from overflowing when updates need two writes each. The 32-cycle drain
timeout bounds how long a write waits when the fetch side offers a lookup in
every cycle and fewer than 10 writes are pending. Without it the tables would
never learn under continuous fetch.

Registers and APB
=================

The APB3 slave runs on ``pclk``. The control and status registers live in the
APB domain. Counters, error flags, queue levels and array reads live in the
core domain and are reached by a four-phase request and acknowledge with held
data. The register map is in the interface specification.

The core's answer (``response_rdata`` and ``response_error``) has no reset and
changes only when the core answers a request. The APB side holds its request
until the access completes, even across a core reset, so after a core reset the
core takes a request only once its settled request synchronizer has shown the
request low (``request_open_q``). A request that the core answered before the
reset is therefore never answered a second time, and the answer is steady from
the acknowledge until the APB side has completed the access, whether or not
the core is reset in between. The crossing of its 33 bits rests on that.

The APB side completes an access on the synchronized acknowledge. When its
synchronizer caught the acknowledge before a core reset cleared it, the access
completes with the answer as the core gave it. Otherwise the access completes
with ``apb_pslverr`` high once the APB side sees the core in reset or
initializing.

In revision B0, ``CTRL.REGION_BLOCK`` is a register of its own in the APB
domain (``u_apb.region_block_q``) and reaches the update engine through a
two-flop synchronizer (``u_core_regs.u_sync_region_block``), like the other
two bits. A write changes the register at the ``pclk`` edge that ends the
access's first cycle. The first flop takes the new value at the next ``clk``
edge, and every decision from the cycle that begins at the edge after that
uses it. So the first decision with the new value starts more than one and at
most two core cycles after the ``pclk`` edge, or three if the first flop goes
metastable. In ``func`` mode that is at most 3.2 ns, and the write completes
on APB 10 ns after the same edge, so every decision after the write completes
sees the new value.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - ``core_clk``
     - ``clk``
     - 1.067 ns
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - 10 ns

The clocks are asynchronous in both modes. ``rst_n`` resets the core domain and
``presetn`` the APB domain. Each is asserted asynchronously and released by a
two-flop synchronizer on its own clock. Every other flip-flop has a synchronous
reset, because the library has no scan flip-flop with an asynchronous reset,
except the core's answer to an APB access (below).
While a synchronizer's output is asserted it also forces ``lkp_ready``,
``upd_ready`` and ``pred_valid`` (core) or ``apb_pready`` (APB) low at once,
so no transfer completes at the edge where the logic resets. Every clock-gate
enable is forced on while its domain is in reset.

Cycle 0 of the core domain is the cycle that begins at the second rising edge
of ``clk`` after ``rst_n`` rises. The sweep writes zero into index 0 to 255 of
all ten macros, and into the 32 metadata entries, in cycles 0 to 255, one index
a cycle, and initialization is done
at the end of cycle 255. Both core valid/ready ports are not ready until then,
and can be ready from cycle 256.

In revision B0, ``CTRL`` is kept over a core reset, and the region block's
synchronizer is reset with the core. It takes the kept bit again at the two
edges that end cycles 0 and 1, so the bit is in effect from cycle 2, long
before an update can be accepted. An APB reset clears the bit at the first
``pclk`` edge with the reset asserted, and the core stops blocking within the
latency given under Registers and APB.

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high). Scan
is full, with 8 chains: chains 0 to 6 on ``core_clk`` and chain 7 on
``apb_clk``. Clock gates are ICG cells with their test enable on ``scan_en``.
SRAMs, clock gates and synchronizers sit behind wrappers.

Timing budget
=============

Slow corner (SS, 0.63 V, 100 C), 1,067 ps, 32 ps setup uncertainty and 5% OCV.
The SRAM has only a typical view, so its 218 ps clock-to-output is derated by
10% to 240 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (ps)
     - Plan (ps)
   * - S1: ``lkp_*`` pins, hash, arbiter, macro address
     - 1067 - 375 - 32 - 55 - OCV = 580
     - 350 + 90 hold buffers
   * - S2: macro read to the S2/S3 and pointer registers
     - 1067 - 32 - 20 - OCV = 965
     - 750, with 150 kept for ECO 1
   * - S3a: pointer register, region AND-OR, wire, ``pred_target``
     - 1067 - 425 - 32 - OCV = 580
     - 460
   * - S3b: offset register, hash, arbiter, macro address
     - 1067 - 32 - 55 - OCV = 930
     - 380 + 90 hold buffers
   * - Update search: 128 x 30-bit compare to the match register
     - about 965
     - 400

Hold at the fast corner needs the SRAM's 50 ps plus 8 ps uncertainty, port
skew and derates, 60 to 110 ps on each of the 648 macro inputs. That is 3 to 5
buffers an input (2,000 to 3,200 cells), and about 30 ps at the slow corner on
S1 and S3b.

Speed grade C0
--------------

Speed grade C0 is revision B0's function, A0 with ECO 1 and ECO 2, at a core
clock of 937.5 ps (1,066.7 MHz). It keeps B0's outline and pins and is built
afresh from synthesis. The latency stays at two cycles, and the taken loop
stays at two cycles too. The setup uncertainty (32 ps), the hold uncertainty
(8 ps), the 5% OCV and the 10% derate of the typical SRAM views are as in B0.
The port budgets shrink with the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - B0 (ps)
     - C0 (ps)
   * - ``lkp_*`` inputs
     - 375
     - 330
   * - ``lkp_*`` and ``pred_*`` outputs
     - 425
     - 375
   * - ``upd_*``
     - 535
     - 470

A path between registers therefore loses 129.5 ps of required time. An input
path loses 84.5 ps from ``lkp_*`` and 64.5 ps from ``upd_*``. An output path
loses 79.5 ps to ``lkp_*`` or ``pred_*`` and 64.5 ps to ``upd_ready``. The OCV
term of each C0 budget below is 5% of what the period leaves after the port
budget, uncertainty and setup, rounded up to 5 ps.

The skew bar at the port registers becomes 5% of the period, 46.9 ps. B0's
clock tree has 47.6 ps there, so C0 needs a tighter tree than B0 at those
registers.

The B0 column gives the worst setup slack of each stage at SS in functional
mode, from B0's sign-off at release 1.0. Sign-off reports only the worst start
of each endpoint, which hides S3b behind S1 at the macro address pins and the
port paths into the control registers behind the update decision. We
therefore timed each stage again by its start and end points, in a timing
session that reads the same database, parasitics and constraints as that
sign-off and gives the same worst slack (+27.0 ps). The C0 estimate is B0's
slack less the lost required time, with B0's layout unchanged, and a negative
estimate means the stage is short. Only setup at SS in functional mode was
timed, and hold at FF and the shift mode are left to C0's own sign-off. The
C0 routed column comes from the same timing session on C0's whole sign-off at
d3ffe1b.

.. list-table::
   :header-rows: 1

   * - Stage
     - C0 budget (ps)
     - B0's sign-off at release 1.0, SS (ps)
     - Required time at C0 (ps)
     - C0 estimate (ps)
     - C0 routed, SS (ps)
   * - S1: ``lkp_*`` pins, hash, arbiter, macro address, ``ce_in`` and ``we_in``
     - 937.5 - 330 - 32 - 55 - OCV = 490.5
     - +101.0
     - -84.5
     - +16.5
     - +72.2
   * - S1 control: ``lkp_*`` pins to the lookup control and write queue registers
     - 937.5 - 330 - 32 - 20 - OCV = 525.5
     - +59.0
     - -84.5
     - -25.5
     - +71.2
   * - S2: macro read to ``u_select.s3_*`` and ``u_history.history_q``
     - 937.5 - 32 - 20 - OCV = 840.5
     - +45.5
     - -129.5
     - -84.0
     - +68.9
   * - S3a: S3 registers, region AND-OR, ``pred_*`` and ``lkp_ready``
     - 937.5 - 375 - 32 - OCV = 500.5
     - +116.3
     - -79.5
     - +36.8
     - +99.5
   * - S3b: S3, history and lookup control registers, hash, arbiter, macro
       address
     - 937.5 - 32 - 55 - OCV = 805.5
     - +220.3
     - -129.5
     - +90.8
     - +167.6
   * - Update input: ``upd_*`` pins to the update engine's buffer
     - 937.5 - 470 - 32 - 20 - OCV = 390.5
     - +130.7
     - -64.5
     - +66.2
     - +94.2
   * - Update search: ``u_update.u2_*``, region match, U3 search registers
     - 937.5 - 32 - 20 - OCV = 840.5
     - +58.4
     - -129.5
     - -71.1
     - +74.0
   * - Update decision: ``u_update.u3_*`` to the write queue, region table,
       lookup control and update engine registers
     - 937.5 - 32 - 20 - OCV = 840.5
     - +27.0
     - -129.5
     - -102.5
     - +115.4

Four stages are short at C0 and two are tight. We plan each fix at its cause,
which B0's worst path of the stage shows.

S1, +16.5 ps
  The worst path runs from ``lkp_restart`` to ``addr_in[1]`` of T4 way 0.
  Five hold buffers take 176 ps of it at SS, and the last two (92 ps) stand
  right at the macro pin, so every start into that pin pays for them. We plan to move the
  hold delay off the pin onto the short branches that feed the arbiter, so
  that the restart path carries less of it. Hold at FF must stay met, and B0
  has at least +28.4 ps there on the macro address pins.

S1 control, -25.5 ps
  The worst path runs from ``lkp_restart`` to ``u_write_queue.count_q[4]``,
  and ``u_lookup_ctrl.lookup_allowed_q`` follows at +61.0 ps in B0. The
  restart decides whether the slot starts a lookup, which decides whether it
  drains a write, and the drain then passes the write queue's count adder
  (four adder cells). The started lookup reaches ``lookup_allowed_q`` through
  the credit adder in the same way. We plan RTL restructuring that keeps
  function, latency and throughput. The next count is formed from ``count_q``
  and the appends both with a drain and without one, the credit check is
  formed both with a started lookup and without one, and the late bit selects
  at the end.

S2, -84.0 ps
  Every table macro is short in S2 at C0, by 20.1 to 84.0 ps. On the worst
  path, from T0 way 0 to ``u_select.s3_pointer_select_q[8]``, the tag compare
  takes 253 ps after the 240 ps read, because its AND trees are x1 gates
  switching at 100 to 140 ps slew. ECO 1's patch drives the delivered select
  line ``u_select.deliver_select[0]`` from one NAND2x2 into 31 loads, which
  costs 75 ps at a 169 ps slew. We plan sizing and buffering with SLVT cells
  on the compare and on every delivered select line. SLVT is at 9.5% of cells
  against a 35% ceiling, which leaves room for them. T0's two macros are also
  clocked 36 ps later than the mean register arrival, and we plan to pull
  them to the mean as useful skew. S1 and S3b at T0 pay for it, and they keep
  +39.2 ps and +196.6 ps at C0. The macros then launch earlier, so hold of S2
  at FF must be kept.

S3a, +36.8 ps
  The worst path runs from ``u_select.s3_pointer_select_q[118]`` to
  ``pred_target[26]``. The pointer flop is an SDFHx1 that drives the 30 base
  bits of its entry. It takes 104 ps to its output at 97 ps slew and 145 ps
  more in two buffers, ahead of 222 ps of region AND-OR. We plan sizing and
  buffering of the 128 pointer flops, with a stronger flop and a balanced tree
  for each. Launching them earlier would take time from S2, which is short,
  so useful skew is not an option here.

Update search, -71.1 ps
  Every U3 search register is short at C0, from ``u_update.u3_found_q``
  (-18.0 ps) to ``u_update.u3_right_q`` (-71.1 ps). On the worst path, from
  ``u_update.u2_target_q[46]``, the search base reaches the 128 comparators
  through four buffer levels (228 ps), and the 30-bit compare ends in x1 OR
  gates (157 ps), so the match vector is ready 533 ps after the clock pin.
  Encoding the lowest match and comparing its index with the metadata's
  pointer take the last 376 ps. We plan RTL restructuring that keeps
  function, latency and throughput. The search base is registered in four
  copies, one for every 32 region entries, and ``u3_right_q`` is taken from
  the match vector at the pointer, decoded to one-hot beside the search, with
  a mask of the lower entries for the lowest-match rule. The metadata has
  +413.9 ps of slack at ``u3_right_q``, so the decode fits.

Update decision, -102.5 ps
  The worst path runs from ``u_update.u3_found_q`` to
  ``u_lookup_ctrl.lookup_allowed_q`` through 30 cells, five of them adder
  cells. The found flag sets the decision's write count, which an adder adds
  to the write queue's occupancy for the stall. The stall moves the metadata
  read request, and the request enters the queue occupancy and the credit
  count in lookup control. The same stall reaches the write queue's count
  (-87.0 ps at C0) and the region table. We plan RTL restructuring that keeps
  function, latency and throughput. The registered occupancy is compared with
  16, 15 and 14 at once and the write count picks the result, and the credit
  check is formed both with the read request and without it, so that the
  request selects at the end. The found flag's SDFHx1, which takes 109 ps to
  its output at 108 ps slew, is upsized as well.

C0 as built
~~~~~~~~~~~

The first C0 layout met every stage without the RTL restructuring, the
useful skew or the hold buffer moves planned above, so none of them was
made, and C0's RTL is B0's unchanged. Synthesis at 937.5 ps rebuilt the
whole of B0's RTL for the shorter clock, where B0's short paths had been
left by the ECO stages on A0's placement with the cells of the gate-level
patches in them. B0's update decision path held 30 cells, among them the
ECO 2 patch's, and C0's holds 21. SLVT cells went from 9.5% to 16.5% of
the standard cells. The worst stage is now S2 at +68.9 ps, and the port
registers' skew is 37.8 ps after the routed ECO stage gave two late clock
gates more drive (run record "Speed grade C0 at 937.5 ps", Sign-off and the
routed ECO).

Because no register was duplicated or moved, the equivalence of C0's RTL with
B0's is their identity, which ``make c0-rtl`` checks file by file, and the
equivalence checker proves C0's final netlist equal to that RTL.

S3a in revision E0
~~~~~~~~~~~~~~~~~~

In E0's smaller L the region table zone wraps the inside corner, and the
prediction pins run along the notch's horizontal edge from 10 um past the
corner, so S3a carries more wire than in D0. The budget stays C0's, 500.5 ps
from the S3 registers to ``pred_*`` and ``lkp_ready``, and is redone from
E0's placed wires (run record "Revision E0 in the smaller L", S3a).

.. list-table::
   :header-rows: 1

   * - S3a
     - D0
     - E0
   * - Placed, ideal clocks, before repair (ps)
     - -18.8
     - -76.1
   * - Routed, SS, hand-off views (ps)
     - +64.5 (D1)
     - +81.9

At placement E0's worst path drives 20 fF from a NAND2x1 at the end of the
region AND-OR to the output buffer under its pin, 57 ps worse than D0's
worst. The clock tree hook's repair sizes that driver, and the routed stage
keeps 81.9 ps of its budget, 17.4 ps more than D1 on D0's layout.

Size
====

The plan assumed about 50,000 cells. At full size, with ``REGION_ENTRIES`` at
its largest value of 128, the design synthesizes to 26,659 cells and 6,375
flip-flops (trial synthesis at commit 657aec3, ``make synth``), and the placed
netlist holds about 28,900 cells besides taps, with scan and repair buffers.
The region table is 15,100 of the synthesized cells. We keep 128 entries,
which is the upper end of the range the requirements accept, and correct the
planned size to about 30,000 cells before the clock tree and hold buffers.
The locked sign-off setting of 100,000 planned cells is a bound, not a target,
and nothing was added to reach a size.

Floorplan
=========

The outline is an L: a bounding box with its top-right corner cut away for the
fetch address unit. The core area is sized so that the standard cells of the
trial synthesis, scan included (4,695 um2), and the twelve macros (3,955 um2)
fill 46% of it, which gives 18,800 um2 of L core inside a 2.16 um margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Bounding box
     - 162.43 x 162.00
   * - Notch (no rows, cells, routing or grid)
     - x 91.15 to 162.43, y 75.60 to 162.00 (23% of the box)
   * - Left arm width, bottom arm height
     - 91.15, 75.60
   * - Core area of the L
     - 18,773 um2
   * - Pin channel between the two ways of a table
     - 17.28
   * - Table pair width (2 x 8.93 + 17.28)
     - 35.14

At RTL freeze the bounding box covers 26,314 um2. At the floorplan the
frozen design's standard cells, scan flops and taps included (4,794 um2), and
the macros (3,955 um2) fill 46.6% of the L core (``make place`` on 69b9343).

The ways of a table face each other across a pin channel, way 0 mirrored with
its pins on the right and way 1 upright with its pins on the left, so that
neighbouring pairs stand back to back. T0 and T1 stand along the top of the
left arm, leaving 15 um free beside the lookup pins for the S1 hash. T2 to T4
stand along the bottom of the lower arm, the last against the right edge. Both
rows open their channels towards the inside corner of the L, where the region
table sits in a fence at 60% density together with the one-hot pointer
register. The two metadata macros stand in the lower left, near the update
pins and the update engine.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``lkp_*``
     - the notch's vertical edge (x = 91.15)
   * - ``pred_*``
     - the notch's horizontal edge (y = 75.60)
   * - ``upd_*``, ``clk``, ``rst_n``
     - bottom
   * - ``apb_*``, ``pclk``, ``presetn``, ``scan_*``
     - left

Signals route on M1 to M7. The grid is M1 and M2 rails under an M7, M8 and M9
mesh, with short M5 and M6 straps over each macro to tap its M4 supply pins. Rows
narrower than 14 um beside a macro get taps by script.

Internal partition
==================

Each module is one file in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``btb``
     -
     - top level, wiring, port gating by reset
   * - ``btb_lookup_ctrl``
     - ``u_lookup_ctrl``
     - slot plan, ``lkp_ready``, credits, cancellation, held target, queue head
       and tail, restarts, sweep, array-read slots, macro pin muxes
   * - ``btb_hash``
     - ``u_hash``, ``u_update/u_hash``
     - index and tag hash
   * - ``btb_history``
     - ``u_history``
     - path history, push and restart repair
   * - ``btb_select``
     - ``u_select``
     - S2 compare and choice, one-hot pointer, S2/S3 registers, metadata word
   * - ``btb_region_table``
     - ``u_region``
     - region entries, read, search, allocation, hand
   * - ``btb_table_ram``
     - ``u_table_t<T>_w<W>``
     - wrapper of one ``fakeram7_256x34`` (``u_ram``)
   * - ``btb_meta_ram``
     - ``u_meta``
     - wrapper of two ``fakeregfile_32x46`` (``u_ram_lo``, ``u_ram_hi``)
   * - ``btb_update_engine``
     - ``u_update``
     - input buffer, U1 to U3, decision, LFSR
   * - ``btb_write_queue``
     - ``u_write_queue``
     - merging write queue and forced-drain request
   * - ``btb_apb``
     - ``u_apb``
     - APB slave, control and status, APB side of the crossing
   * - ``btb_core_regs``
     - ``u_core_regs``
     - core side of the crossing, counters, error flags, array reads
   * - ``btb_sync``
     - ``u_sync_*``
     - two-flop synchronizer
   * - ``btb_reset_sync``
     - ``u_core_reset``, ``u_apb_reset``
     - reset synchronizer
   * - ``btb_clock_gate``
     - ``u_gate*``
     - ICG wrapper (``ICGx1_ASAP7_75t_L``)

Signals between the lookup side and the update side, all on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``meta_read_request``, ``meta_read_qtag[4:0]``
     - engine, lookup control
     - U1 wants to issue this cycle
   * - ``meta_read_grant``
     - lookup control, engine
     - issued (no restart this cycle)
   * - ``meta_read_tag_ok``
     - lookup control, engine
     - queue not empty and the tag equals the head; the head advances
   * - ``meta_read_data[91:0]``
     - metadata macros, engine
     - the cycle after the grant
   * - ``region_search_base[29:0]``, ``region_match[N-1:0]``
     - engine, region table and back
     - search port
   * - ``region_hand[6:0]``, ``region_hand_free``
     - region table, engine
     - allocation place
   * - ``region_alloc``, ``region_alloc_base[29:0]``
     - engine, region table
     - allocate at the hand
   * - ``region_ref_set``, ``region_ref_index[6:0]``
     - engine, region table
     - set a referenced bit
   * - ``write_push[1:0]`` with table, way, index and word each
     - engine, write queue
     - up to two writes a decision, entry 0 first
   * - ``write_occupancy[4:0]``, ``write_reserved[4:0]``
     - write queue and engine
     - levels for the stall and the forced drain
   * - ``write_force_next``
     - write queue, lookup control
     - plan a forced write
   * - ``write_head_*``, ``write_pop``
     - write queue and lookup control
     - oldest entry and its drain
   * - ``array_read_request``, ``array_read_select[12:0]``, ``array_read_done``,
       ``array_read_data[33:0]``
     - core registers and lookup control
     - array reads
   * - ``event_*``, ``error_*``
     - to the core registers
     - counter events and error flags

ECO stages
==========

Revision B0 is built from the routed A0 database by two ECO stages, and
make rebuilds A0 from the frozen RTL and scripts first. ECO 1 starts from the
routed A0 database and ECO 2 from the routed ECO 1 database, which gives B0.
Each stage runs the same steps.

#. The stage's patch in ``eco/`` is applied to a copy of the RTL and bench of
   the revision before, and the copy is synthesized.
#. The routed netlist of the revision before is patched towards that
   synthesis (``scripts/eco_patch.py``). The patch reuses every net of the
   old netlist whose values match on two seeds of random patterns, takes the
   changed nets' new function into their loads, and copies only the logic
   that is missing. It is checked against the new synthesis on two more
   seeds.
#. A copy of the routed database takes the patched netlist. New cells are
   placed beside their loads and sized, the changed nets are routed again,
   and setup and hold are repaired on the routed wires. Fill goes back in and
   the GDS is written.

The clock tree cells, macros, pins and the M8 and M9 grid are not touched. A
new flop takes the clock leaf net and the scan link of an anchor flop of its
module, so it joins an existing leaf and the chain that the anchor is on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Anchor flops
     - New flops
   * - ECO 1
     - ``u_update.u3_first_tag_q[6]``
     - ``u_update.use_alternate_q[3:0]``, ``u_update.u2_meta_q[88:86]``,
       ``u_update.u3_train_q``, ``u_update.u3_alternate_used_q``
   * - ECO 2
     - ``u_apb.ctrl_q[1]``, ``u_core_regs.u_sync_allocate_enable.stage2_q``
     - ``u_apb.region_block_q``, ``u_core_regs.u_sync_region_block``
       (two stages)

Each stage may add at most 150 cells and move at most 400 cells of the
revision before. Its final netlist is proved equal to its patched RTL, and it
has its own sign-off configuration (``signoff/btb_eco1.toml``,
``signoff/btb_b0.toml``) with the same limits and a frozen table.

Spare cells
===========

Revision D0 is speed grade C0 rebuilt with spare cells in its base layers, so
that a late functional change costs only metal and via masks. The plan is
written from the block's regions and the changes that are most likely late: a
control bit with its synchronizer, a gate on an enable or a select, a fix in
the update engine's decision, and a register field that must be read back.

Cell mix
--------

Every group has the logic mix below. The APB group holds the cells of a new
APB register with its write mux, its read-back term and its hold repair.

.. list-table::
   :header-rows: 1

   * - Cell
     - Logic group
     - APB group
     - Use
   * - SDFHx1 on ``core_clk``
     - 2
     - 0
     - a register, a synchronizer stage
   * - SDFHx1 on ``apb_clk``
     - 0
     - 4
     - an APB register
   * - INVx2, BUFx2
     - 2, 1
     - 2, 4
     - polarity, drive across the block, hold repair
   * - NAND2x1, NOR2x1
     - 1, 1
     - 2, 2
     - gates, synchronous reset of a flop's D
   * - AOI22x1, OAI22x1
     - 1, 1
     - 1, 1
     - two-level terms; with inputs held they serve as NAND2 and NOR2
   * - XOR2x1, XNOR2x1
     - 1, 1
     - 1, 1
     - compares and parity
   * - AO22x1
     - 1
     - 2
     - 2:1 mux with an inverter on the select
   * - TIELOx1, TIEHIx1
     - 1, 1
     - 1, 1
     - hold the inputs low, and give an ECO a constant high

Every input of a group, the flops' D included, is held by its TIELO cell on
the net ``spare_GROUP_low``. Outputs are left open. The combinational spares
and tie cells are ``dont_touch``, so that repair and buffer removal leave
them. The flops are not, because the tree builder refuses a ``dont_touch``
sink. Instances are named ``spare_GROUP_ROLE_N``, with the roles ``flop``,
``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``xor2``,
``xnor2``, ``ao22``, ``tielo`` and ``tiehi``. An ECO script finds a spare by
role and place.

Amount and placement
--------------------

The groups are inserted after global placement, where the logic they serve
lies, by ``flow/spares.tcl`` under D0's flow variant alone.

#. The APB block, the update engine, and the select and lookup logic get a
   group in every 20 um tile where they have 12 or more named cells, at the
   centre of those cells. Flat synthesis keeps module names on registers, so
   the count follows their registers.
#. The APB group goes to the centre of the APB block's cells.
#. While any standard cell is more than 20 um from every group, a further
   group goes to the centre of the uncovered cells within 20 um of it.

A group that falls in the region table's zone joins the zone's fence, and
detailed placement legalizes the groups with the rest. In D0 this gives 38
groups (the APB group, 2 near the APB block, 8 at the update engine, 8 at the
select logic, 1 at lookup control and 18 cover groups), 540 cells and
75.5 um2, 1.4% of the standard-cell area. The utilization of the L is then
50.4% on the routed layout, against C0's 49.8%.

Clocking and scan of spare flops
--------------------------------

- Each spare flop joins the ungated root net of ``clk`` or ``pclk`` before the
  tree is built, never a clock gate's output. The tree builder balances it
  with the registers, and an ECO can use it for any register of its clock.
- Each spare flop is stitched into a scan chain by place, like every other
  flop, so that a flop that an ECO uses is still scanned. No spare ends a
  chain, because an ECO may make it a synchronizer's first stage. The
  ``apb_clk`` spares sit in the APB group and are on chain 7.
- ``make d0-spares-placed`` confirms on the placed layout that each spare flop
  is on the root net itself, and ``make d0-spares`` confirms on the final
  layout that its clock reaches the port through clock buffers and inverters
  only, that it is on one chain and not last, that every other spare has tied
  inputs and open outputs, and writes the spare list (instance, cell, place,
  clock, clock net, chain and position). The list is a hand-off item.

Clock gates and grid in D0
--------------------------

D0 also takes the two measures that C0 needed patches for to their cause.

Clock gate drive
  C0's first sign-off missed the 46.9 ps port-register skew bar because the
  tree builder left the smallest copy of a clock gate driving two buffer
  levels with a 108 ps edge. In D0 the clock tree hook gives every clock
  gate and copy the smallest drive whose output edge at the slow corner is
  within 50 ps (``ICG_SLEW_PS``), before timing repair. D0 then meets the bar
  with no routed upsizing and has no routed ECO stage.

Supply stacks over the region table zone
  Inside the zone, each M7 strap keeps the V2 to V6 stacks of every other
  rail of its net, alternating between the straps of one net
  (``flow/pdn_zone.tcl``). Each rail is still fed every 14.4 um, and each
  strap column blocks half the horizontal tracks it did. The static drop
  stays within 3%.

Metal-only ECO
==============

Revision D1 adds ``CTRL.ALT_DISABLE`` to D0 as a metal-only ECO. The RTL and
bench change is ``eco/eco3.patch`` on a copy of D0's RTL and bench, and the
layout change is a scripted stage on D0's final database that uses D0's spare
cells alone (``flow/d1_eco.tcl``).

#. Each cell of the change is the free spare of its kind nearest to the logic
   it joins, and the nets it taps are found by name in D0's routed netlist
   and checked by the kind of cell that drives them.
#. The spares' pins leave the tie net for their new nets, and the loads of
   the gated branch move to the gate's output. No cell is added, moved or
   resized, and the fill stays.
#. Only the touched nets are routed again, on M2 to M7, and the final report
   and GDS follow under the ``d1`` flow variant.

The spares used are:

- an ``apb_clk`` flop of the APB group as the register, which holds the bit
  inverted because SDFH has only QN, with an AO22 as its write mux and a
  NAND2 for the APB reset;
- a NAND2, an OAI22 held as a NAND2, a NOR2 and an AO22 that OR the bit into
  ``PRDATA`` bit 3's D with bit 2's CTRL read term;
- a BUFx2 beside the register that drives the crossing;
- two ``core_clk`` flops beside the use-alternate counter as the synchronizer,
  each with a NAND2 (one an OAI22) for the core reset;
- a NOR2 beside the counter's bit 3 flop, of that flop's QN and the
  synchronized bit, whose output takes over the counter bit's loads on the
  select side (the alternate use and its metadata bit). The counter's own
  logic keeps the ungated bit.

Sign-off's frozen check holds D1 to D0's base layers, ports, pins, pin order,
outline and clock tree, with M8, V7, V8 and M9 unchanged, and to no cell
added or moved. ``make d1-masks`` lists the layers whose GDS differs from
D0's, for the integration notes.

Revision E0
===========

E0 is the area-recovery base for a core that asks for a bounding box 10%
below A0's at the same speed and function. Its registers and behaviour are
D1's (Revision D1, Registers and APB), but for the port fixes, with
``CTRL.ALT_DISABLE`` written into
a copy of the RTL rather than wired from spares: make copies D1's patched
RTL and bench (``eco/eco1.patch``, ``eco/eco2.patch`` and ``eco/eco3.patch``
on the RTL, ``eco/region_search.patch`` on the bench) and applies
``e0/port_fixes.patch`` and ``e0/port_mends.patch``, which carry the port
fixes to the RTL and their tests to the bench (Revisions without the port
fixes). E0 adds no register.
E0 is built from synthesis under its own flow variant at speed
grade C0's clock and port budgets, with D0's spare-cell plan, clock gate
drive and thinned zone grid, at 4 threads. The testbench is D1's, with
``region_multi`` as an extra bench.

Outline
-------

The outline follows from the bounding box goal, 23,680 um2, and from the
macro rows, which fix both widths.

- The left arm takes two table pairs and the S1 space:
  2 x 35.14 + 15 = 85.28 um, 85.536 um on the 0.432 um site grid.
- The core is as wide as the lower row: three table pairs, the metadata pair
  and its two pin channels, 3 x 35.14 + 2 x 6.08 + 2 x 17.28 = 152.14 um,
  152.496 um on the grid. The die is 156.816 um wide with the 2.16 um margin.
- The height is the tallest on the 2.16 um row grid whose box stays within
  the goal: 23,680 / 156.816 - 4.32 = 146.7 um, so 144.72 um of core and
  149.04 um of die.
- The notch is the smallest on the row grid that reaches 22% of the box,
  which leaves the lower arm as tall as it can be: 66.96 x 77.76 um, 22.3%.

``flow/outline.tcl`` derives these from ``L_BOX_AREA``, ``NOTCH_SHARE`` and
the macro masters, and stops if the starting utilization that follows is not
E0's figure of 51% (``L_UTILIZATION``) within a point. A0 to D1 keep 46%.

.. list-table::
   :header-rows: 1

   * - Item
     - A0 to D1
     - E0
   * - Bounding box (um)
     - 162.43 x 162.00
     - 156.82 x 149.04
   * - Bounding box area (um2)
     - 26,314
     - 23,372
   * - Notch (um), share of the box
     - x 91.15 to 162.43, y 75.60 to 162.00, 23.4%
     - x 89.86 to 156.82, y 71.28 to 149.04, 22.3%
   * - Left arm width, lower arm height (um, die)
     - 91.15, 75.60
     - 89.86, 71.28
   * - Core area of the L (um2)
     - 18,773
     - 16,862
   * - Starting utilization
     - 46%
     - 51% (51.2%: 4,683 um2 of cells with scan, 3,955 um2 of macros)

The floorplan check holds E0 to these fixed figures rather than to E0's
settings: an L with its notch at the top right, a box of at most 23,680 um2,
a notch of 22% to 28% of the box, every interface on its A0 edge in A0's
order along the edge, and a starting utilization of 51%.

Macros
------

Lower left corners in um, on the die.

.. list-table::
   :header-rows: 1

   * - Macro
     - x, y
     - Orientation
   * - ``u_table_t0_w0``, ``u_table_t0_w1``
     - 2.160, 104.880 and 28.370, 104.880
     - MY, R0
   * - ``u_table_t1_w0``, ``u_table_t1_w1``
     - 37.300, 104.880 and 63.510, 104.880
     - MY, R0
   * - ``u_table_t2_w0``, ``u_table_t2_w1``
     - 49.236, 2.160 and 75.446, 2.160
     - MY, R0
   * - ``u_table_t3_w0``, ``u_table_t3_w1``
     - 84.376, 2.160 and 110.586, 2.160
     - MY, R0
   * - ``u_table_t4_w0``, ``u_table_t4_w1``
     - 119.516, 2.160 and 145.726, 2.160
     - MY, R0
   * - ``u_meta.u_ram_lo``, ``u_meta.u_ram_hi``
     - 19.440, 19.440 and 25.520, 19.440
     - R0, MY

The rows follow the data flow, as in A0.

- T0 and T1 stand along the top of the left arm, against its left edge. The
  lookup pins are on the notch's vertical edge beside them, and the 15.26 um
  between T1 and that edge holds the S1 hash, so the address path to every
  upper macro is short. Their channels open downward, towards the corner.
- T2 to T4 stand along the bottom of the lower arm against its right edge,
  with their channels open upward towards the corner, so that their read
  data reaches the select logic and the region table beside the corner.
- The metadata pair stands back to back midway between the left edge and T2,
  17.28 um above the bottom row, beside the update pins and the update
  engine that writes and reads it.

Region table zone
-----------------

The zone is the fence of D0's plan, placed 4.32 um from the table rows
(``ZONE_GAP``) so that it takes all of the strip between them: x 2.16 to
154.66 um and y 48.60 to 69.12 um below the corner, and x 2.16 to 87.70 um
and y 69.12 to 100.44 um above it, 5,808 um2 with 3,012 um2 of cells
(51.9%). No table channel opens into it, and the floorplan check holds that.
D0's zone is 6,862 um2 at 43.9%. With the notch at 22% the lower arm is as
tall as E0's box allows, and the strip between the rows is the largest the
zone can have. The routing margin that D0 found in a sparser zone comes in
E0 from the corner measures and the stack spacing below, judged at global
routing.

Notch corner
------------

With A0's densities D0's only edges over the router's reserve lay at the
notch's inside corner. In E0 the corner is also the centre of the zone, so
the cells that serve both of its arms gather there, and every wire from the
block above the corner to the lower arm or to the prediction pins turns it.
E0 takes these measures at the corner.

- The lookup and prediction pins keep 10 um clear of the inside corner
  (``NOTCH_CORNER_CLEARANCE``), and take two layers in turn, M4 and M6 on
  the vertical edge and M5 and M7 on the horizontal one.
- The prediction output buffers stand just inside the core under their pins
  (``flow/port_places.tcl``), so that the wires from the region AND-OR turn
  anywhere along the arm rather than in the margin under the notch's edge.
- During global placement a partial blockage holds the density to 50%
  within 16 um of the corner (``flow/corner.tcl``). It is made after the taps
  and removed before detailed placement, so that taps and fill cover every
  row.
- The 128 region entries' clock gates are held in a column 4.32 um inside
  the zone's left edge during global placement (``ENTRY_GATES``) and
  released before detailed placement. The valid, referenced and hand select
  bits follow their gates, so they stay where the zone spans both arms.
  Left free, the placer set that column at the far end of the lower band,
  and every entry's enable, match and clock wires then ran through the band
  right of the corner, the zone's narrowest part.
- Global placement fills the table channels to 30% at most
  (``CHANNEL_DENSITY``), as in F0.

With the port fixes' RTL, global routing leaves one gcell edge over the
reserve, by one track, at the inside corner's own gcell, at 4 threads and
bit for bit at 8 (``runs/port_fixes.rst``). E0 as released left none.

Grid
----

E0's grid is D0's with two changes. The M7 straps under the M9 straps stay:
the rails run on M1 and M2 and the M8 straps run the same way, so the M7
straps are the only layer between them that crosses the rails, and every
rail stack lands on one. Dropping them would need straps on M3 or M5 for
the stacks, which cost the lower layers more than M7 loses. Within 10 um of
the inside corner they take 1,460 of 8,133 M7 tracks (18%), and no corner
gcell is used beyond its capacity (``make zone-gcells``).

Inside the zone each M7 strap keeps the V2 to V6 stacks of every third rail
of its net (``ZONE_STACK_EVERY``), alternating between straps, so each rail
is fed every 21.6 um. The zone's last edge over the reserve lay in a stack
column. E0's bumps are A0's checkerboard moved 4 um down, so that the top
row and the row under the notch fit its die (``signoff/btb_e0_bumps.toml``,
written by ``scripts/bump_plan.py``). The static drop is 1.68% on VDD and
2.06% on VSS.

Spares and clock
----------------

D0's spare plan and rules apply, with groups inserted to cover every cell
within 18 um at global placement, so that legalization and repair leave each
cell within about 20 um of a group. E0 has 694 spare cells in 49 groups
(97.0 um2, 1.8% of the standard-cell area), and the spare check holds the
reach at 22 um on the placed and final layouts (worst 17.5 and 17.6 um). The
clock tree hook sizes the clock gates as in D0, and the port-register skew
is 27.3 ps at SS with no routed upsizing stage.

Revision F0
===========

F0 is a derivative for a cost-down die that asks for a smaller predictor at
the same clock and interface. It takes E0's function and flow and moves the
tables into other memories at half the capacity. Each table is one
``fakeregfile_128x64`` two-port register file (8.36 x 33.6 um) of 128 sets,
with both ways of a set side by side in one 64-bit word, way 0 in bits 31:0
and way 1 in bits 63:32. ``REGION_ENTRIES`` is 64, the low end of the
accepted range, so the region pointer is 6 bits wide. The metadata queue
keeps its two ``fakeregfile_32x46``. F0 runs at speed grade C0's 937.5 ps
with C0's port budgets, and its ports, names and widths are E0's. The
configuration is ``btb_f0``.

F0's RTL is E0's as released with one patch, ``f0/f0.patch``, which make
applies to a copy of D1's patched RTL and testbench (E0's before the port
fixes). ``rtl/`` and A0 to D1 are unchanged. F0 is
built from synthesis at 937.5 ps under its own flow variant, ``f0``
(``flow/config_f0.mk``, on top of E0's settings), at 4 threads
(``F0_CORES``). The
macro model ``macros/fakeregfile_128x64.v`` is the project's own, written
from the Liberty pins: the kit's Verilog for this macro is a single-port
model whose pins match neither its LEF nor its Liberty.

Entry, hash and metadata
------------------------

The entry is 32 bits in every table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:25
     - tag
   * - 24:23
     - confidence
   * - 22
     - useful
   * - 21:6
     - target offset (target address bits 17:2)
   * - 5:0
     - region pointer

The hash is E0's construction with a 7-bit index and a 6-bit tag.
``fold7(h, L)`` is the XOR of the 7-bit slices of ``h[L-1:0]`` and
``fold6(h, L)`` that of its 6-bit slices, the last slice zero-extended, with
``L`` = 4, 8, 16 and 30 for T1 to T4.

.. list-table::
   :header-rows: 1

   * - Table
     - Index (7 bits)
     - Tag (6 bits)
   * - T0
     - ``pc[6:0]``
     - ``pc[12:7]``
   * - T1 to T4
     - ``pc[6:0] ^ pc[13:7] ^ fold7(h, L)``
     - ``pc[12:7] ^ fold6(h, L)``

The metadata word keeps E0's field positions. The delivered region pointer
takes bits 74:69, and bit 75 is reserved and written 0. Bit 91 compares the
offsets and the 6-bit pointers.

Table ports
-----------

A table's read port is enabled only in a cycle that starts a lookup (port,
restart or target), when all five tables read at their own indices, or in an
array read of that table, when that one table reads. The read data is used
only in the next cycle. Every write goes through the write port, one way at a
time: the head of the write queue drives the write address, the 32-bit word
on both halves of the data and a write mask of ones on the head way's half.
A write never takes a lookup cycle, so there is no write slot, no forced write
and no drain timeout. The sweep writes zero into all five tables at once
through the write ports, at indices 0 to 127 in cycles 0 to 127, with every
read port off, so it never waits and initialization is done at the end of
cycle 127. The metadata entries are cleared by the same sweep, at the low five bits of
its index.

The write queue keeps its 16 entries and its merge rule, and drains its head
in every cycle that the same-word rule allows. ``WRITES`` counts the writes
made on the write port, one in each cycle that drains an entry.

Same-word rule
~~~~~~~~~~~~~~

No cycle reads and writes one word of one macro, because the macro's view
does not define the result. In a cycle in which the head's table reads at the
head's index, the head's write waits and is tried again in the next cycle. The
sweep never waits, because no read port is enabled while it runs, so a fetch
unit that holds ``lkp_addr`` through reset cannot stall it.

The compare must not sit behind the index hash, where it would feed the
macros' write enables and the queue's drain. The head's index is combined
with its table's history fold, both from registers, and compared with
``pc[6:0] ^ pc[13:7]`` (``pc[6:0]`` for T0), so it runs beside the hash. In an
array read cycle the head is compared with ``ARRAY_SEL``, all from registers.
The queue's next pointers and count are formed both with and without the
drain, and the drain only selects.

A write can wait more than one cycle if every lookup reads the head's word,
as in a tight loop whose fetch block and target both index that set. Merges
keep the queue from growing, so nothing deadlocks, but the entry is not
written until another set is read.

Write staging
~~~~~~~~~~~~~

F0 stages no write. The write pins are driven from the head's registers, and
the entry leaves the queue at the edge that writes it. A write that matches
the head in a cycle in which the head drains is appended as a new entry,
because the head does not remain after the drain. A write that matches a head
held by the same-word rule replaces its word, which the next cycle writes. So
a decision on the same entry in the cycle of its write is never lost.

Target lookup and lookup rate
-----------------------------

In E0 a target lookup was dropped in a cycle with ``lkp_valid`` and
``lkp_restart`` both high, and that slot went to a queued write. In F0 no
write needs the slot, so the target starts whenever ``lkp_valid`` is high and
its credit check passes, whatever ``lkp_restart`` is. A restart offered in
that cycle is accepted in the next Port slot and cancels the target lookup.
If a forced slot comes first, the target's prediction is delivered and the
restart drops it, so it gets no update. A target starts only on the port
check (29 or less), and the 31st credit stays with an offered restart,
because a target on the 31st credit would leave the restart waiting for
updates of younger predictions. A target that cannot start for its credit
while a restart is offered is dropped as in E0, and the restart is accepted
in the next Port slot. The slot plan is Sweep, Target, forced array read and
Port, in that order.

``lookup_rate_pct`` counts lookups over the window's cycles with nothing
subtracted, and must be exactly 100. The sustained workload offers restarts
in target cycles and counts target drops in the window, which must be zero.

Registers
---------

``ARRAY_SEL`` keeps its 13 bits. For a table, bits 6:0 select the set, bit 7
is ignored, bit 8 the way and bits 11:9 the table. For a region entry (bit 12
set), bits 5:0 select one of the 64 entries, and an index of 64 to 127 reads
as zero, like tables 5 to 7. ``ARRAY_DATA0`` returns the 32-bit entry of the
selected way, or the region entry as in E0 (base in 29:0, referenced in 30,
valid in 31). ``ARRAY_DATA1`` reads 0.

Clocks of the macros
--------------------

Each table's write clock is gated by an enable from registers: the head is
valid and belongs to the table, or the sweep runs. The write enable pin also
carries the same-word wait. Each table's read clock is gated by the table's
read enable, which S1's timing allows (below). Both gates are ICG cells with
``scan_en`` as their test enable, in the table's wrapper, and hang on the
register tree. Unlike the region table's gates they are not forced on in
reset, because the macros hold nothing that the reset loads. The metadata
macros stay on the core clock, hung on the register tree as in E0.

Size
----

F0's trial synthesis gives 18,132 cells and 4,156 flip-flops (``make
f0-synth``), against the plan's 19,000, within a fifth of it. E0's gives
26,644. The region table halves with 64 entries (7,745 cells in its zone,
against 15,450 in E0), and the entry, the write queue and the read data
narrow a little. The locked bound of 38,000 cells is twice the plan.

Timing budget
-------------

The budget is E0's (speed grade C0), redone from F0's placed wires at SS with
ideal clocks, before the tree and its repair (``scripts/stage_budget.tcl`` on
each placed DEF). The register file's clock-to-output is the 256x34 SRAM's
218 ps, so S2 keeps its budget.

.. list-table::
   :header-rows: 1

   * - Stage, worst setup slack at placement
     - E0
     - F0
   * - S1: ``lkp_*`` pins, hash, macro read pins
     - +58.9 ps
     - +170.2 ps
   * - S2: macro read to the S2/S3 registers
     - +16.4 ps
     - +67.3 ps
   * - S3a: S3 registers to ``pred_*`` and ``lkp_ready``
     - -76.1 ps
     - -9.8 ps
   * - S3b: S3 registers, hash, macro read pins
     - +124.1 ps
     - +342.8 ps
   * - Update search: match vector to the U3 registers
     - +59.5 ps
     - +2.3 ps
   * - Write enable: to the macros' write enables
     - +126.2 ps
     - +68.8 ps
   * - Write drain: to the write queue's registers
     - +20.6 ps
     - +16.7 ps

The same-word compare runs beside the hash, so the write enable and the
drain end on the lookup pins' late select rather than on the index, and
both keep a margin at placement. The taken loop fans the hash out to five
read addresses of 7 bits, and the region AND-OR is 64-way, so S1, S2, S3a
and S3b get shorter. The update search came out tighter than in E0, on the
path from the U2 target register through the 64-way compare to
``u_update.u3_right_q``, which the hook after the tree repairs. At sign-off
the worst setup path of the design is +48.2 ps and S3a keeps +73.5 ps (run
record "Revision F0 in its own L", Worst paths).

Outline
-------

F0 is built for the cost-down die, which takes E0's proven density, so its
starting utilization is E0's 51%, within a point, written here as F0's
figure. The requirements' 46% stays A0's to D1's. F0's limits fix no
bounding box: the outline follows from the macro rows and that utilization.

- The left arm takes one table pair and the S1 space:
  2 x 8.36 + 17.28 + 15 = 49.0 um, 49.248 um on the 0.432 um site grid.
- The cells with their scan twins (3,077.7 um2) and the seven macros
  (1,608.8 um2) at 51% need 9,188 um2 of L core.
- Of the L's on the grids whose notch is the smallest reaching 22% of the
  box and which start between 50.5% and 51%, the squarest is taken: a core
  box of 110.16 x 110.16 um (114.48 um square with the 2.16 um margin), a
  notch of 60.91 x 47.52 um (22.1% of the box) and a lower arm 62.64 um
  high. The L core is 9,240.7 um2 and the start 50.7%.
- The lower row, 3 x 8.36 + 6.08 + 2 x 17.28 = 65.72 um, leaves 44.48 um of
  the bottom edge for the update pins (at least ``UPDATE_SPAN``, 24 um).

``flow/outline.tcl`` derives these under ``L_SQUARE_BOX`` and stops if the
start differs from ``L_UTILIZATION`` by more than a point. The floorplan
check holds F0's fixed figures: an L with the notch at the top right, the
notch between 22% and 28% of the box, every interface on its A0 edge in
A0's order, and the 51% start.

.. list-table::
   :header-rows: 1

   * - Item
     - E0
     - F0
   * - Bounding box (um)
     - 156.82 x 149.04
     - 114.48 x 114.48
   * - Bounding box area (um2)
     - 23,372
     - 13,106
   * - Notch (um), share of the box
     - x 89.86 to 156.82, y 71.28 to 149.04, 22.3%
     - x 53.57 to 114.48, y 66.96 to 114.48, 22.1%
   * - Core area of the L (um2)
     - 16,862
     - 9,241
   * - Starting utilization
     - 51.2%
     - 50.7% (3,078 um2 of cells with scan, 1,609 um2 of macros)

Macros and channels
-------------------

Each register file has 210 signal pins on its left edge in M4, 24 nm squares
every 0.144 um, 3.7 times as dense as the 256x34 SRAM's, and its M4 supply
stripes start 24 nm inside that edge. A pin edge faces a channel, and two
tables face each other across one. The channel is derived from the pin
escape and the hold buffers.

- Pin escape. A channel between two register files takes 420 pin wires over
  30.2 um of each edge. They leave on M4 and turn onto M5 and M7 (vertical)
  to reach the mouth, and M5 alone gives 360 tracks in a 17.28 um channel.
- Hold buffers. The write port adds 136 inputs per macro (7 address, 64
  data, 64 mask and the enable) that need hold buffers at FF, 680 in all,
  and with the read ports and the metadata macros the block has 928 macro
  inputs against 648 in E0. At 2 to 3 buffers an input, a channel between
  two tables holds about 750 buffers, 65 um2 at 0.087 um2 each.
- Rows. A row piece under 14 um beside a macro has no tap and is removed,
  so a channel must leave 14 um of rows between the 1.08 um halos. At
  12.96 um the first floorplan had no rows in its channels (run record
  "Revision F0 in its own L"). At 17.28 um, E0's channel, each channel has
  15.12 um of rows, 508 um2 over a table's height, so the hold buffers fill
  it to about 13%, and global placement holds the rest of it to 30%
  (``CHANNEL_DENSITY``) so that the logic stays clear of the wires.

Lower left corners in um, on the die. Each macro is moved right by less than
an M5 pitch, until its pin column lies between two M5 tracks at least 4 nm
from each. Where an M5 track crossed the pins, the router dropped its vias
onto them and their M4 enclosures broke the spacing to the supply stripes
(408 markers at the pin edges of T1, T3 and T4 in the fourth floorplan).

.. list-table::
   :header-rows: 1

   * - Macro
     - x, y
     - Orientation
   * - ``u_table_t0.u_ram``, ``u_table_t1.u_ram``
     - 2.160, 78.720 and 27.808, 78.720
     - MY, R0
   * - ``u_table_t2.u_ram``, ``u_table_t3.u_ram``
     - 46.640, 2.160 and 72.264, 2.160
     - MY, R0
   * - ``u_table_t4.u_ram``
     - 80.624, 2.160
     - MY
   * - ``u_meta.u_ram_hi``, ``u_meta.u_ram_lo``
     - 106.240, 2.160 and 106.240, 18.960
     - R0, R0

The rows follow the data flow, as in E0.

- T0 and T1 stand along the top of the left arm against its left edge, with
  their channel open downward. The lookup pins are on the notch's vertical
  edge beside them, and the 15.24 um between T1 and that edge hold the S1
  hash.
- T2 and T3 face each other, and T4 faces the metadata halves, along the
  bottom of the lower arm against its right edge, with their channels open
  upward to the select logic and the region table at the corner. T3 and T4
  stand back to back.
- The metadata halves are stacked to a table's height against the right
  edge, with their pins facing T4. In the third floorplan they stood
  between T4 and T2, and the metadata grid's M6 straps every 2.16 um left
  one M6 track a gcell over them for the wires that crossed, which ran 6
  edges over the reserve.

Region table zone
-----------------

The zone is E0's fence at the inside corner, 4.32 um from the table rows:
x 2.16 to 112.32 um and y 39.96 to 64.80 um below the corner, and x 2.16 to
51.41 um and y 64.80 to 74.52 um above it, 3,215 um2 with 1,509 um2 of
cells (46.9%). No channel opens into it, and the floorplan check holds that.
E0's first corner measures carry over: the notch pins 10 um clear of the
corner on two layers each, the prediction output buffers under their pins,
and the 50% partial blockage within 8 um of the corner during global
placement. The entry gate column and the 16 um hold that E0 took with the
port fixes are not F0's.

Grid
----

F0 takes E0's grid plan: M1 and M2 rails under M7 straps and an M8 and M9
mesh, the zone's stacks thinned to every third rail, and every macro's M4
supply stripes tapped by M5 and M6 straps that drop to the M7 straps. The
register files take the table grid, the metadata halves the denser metadata
grid. The drop is held within 3% a rail at the stated macro power, 3.41 mW a
register file and 1.37 mW a metadata half.

F0's bump plan is E0's checkerboard of 16 um pads at E0's origin, clipped to
F0's L (``signoff/btb_f0_bumps.toml``, written by ``scripts/bump_plan.py``;
36 points on VDD and 39 on VSS). On F0's 114.48 um die only four columns of
pads fit, and the metadata halves in the lower right corner stand 30 um and
more from the nearest VDD pads. With E0's grid the drop was 3.59% on VDD at
``u_meta.u_ram_hi`` (run record "Revision F0 in its own L", runs 7 and 8). Other origins of the checkerboard
moved the worst point to T0 in the opposite corner, since the two corners are
98 um apart and the columns span 75 um. Two changes to the grid closed it:

- The metadata grid takes M7 straps of its own every 1.8 um down to its M6
  straps (``METADATA_M7_PITCH``), in place of the core grid's one pair
  across a half. Alone, that gave 3.23%.
- The M9 straps are 1.98 um wide instead of 1.2 about the same centres
  (``PDN_M9_WIDTH``), below the deck's 2 um maximum (M9.W.5). M8 and M9 carry
  no signals, so nothing else pays for it.

F0's drop is then 2.72% on VDD, at ``u_meta.u_ram_hi``, and 1.94% on VSS,
with the stated macro power.

Spares and clock
----------------

D0's spare plan and rules apply at F0's density, with groups inserted to
cover every cell within 18 um at global placement. F0 has 428 spare cells
in 30 groups (59.9 um2, 1.7% of the standard-cell area), and the spare check
holds the reach at 22 um on the placed and final layouts (worst 17.9 um on
both). The tree hook sizes the clock gates (36 drive steps, worst output
edge 50.0 ps at SS), and the register files' read and write gates are
sinks of the register tree like the region table's. The port-register skew
is 26.0 ps at SS, with no routed upsizing stage.

Revision F1
===========

F1 bounds the write queue's wait under F0's same-word rule. In F0 the head
waits while its table reads the head's word, and nothing bounds that wait. A
lookup stream that reads the head's word in every cycle keeps the head for
as long as it lasts: one fetch address repeated in the Port slots while its
taken chain takes the Target slots, or two addresses whose folds give one set
in the head's table. The writes behind the head queue up, and once the queue
is full ``upd_ready`` stays low, so the fetch side could hold the update port
for an unbounded time.

F1 is built from its own synthesis on F0's die: F0's outline, pins, pin
order, macro places and bump plan, so a top built for F0 takes F1 in the same
place. Its ports, registers, clocks, modes and macros are F0's, and its
configuration is ``btb_f1``, with F0's limits and bump plan. The RTL and
testbench changes are ``f1/f1.patch``, ``f1/port_fixes.patch`` and
``f1/port_mends.patch``, which make applies in turn to a copy of F0's patched
RTL and testbench (``make f1-rtl``). F1 has base layers of its own, because
the region table's search for the next free entry (Region table) takes some
550 cells, more than F0's 428 spare cells of mixed kinds could give a
metal-only change.

Forced write slot
-----------------

When the head has waited long enough, the next slot that is not a Target
slot is a forced write slot, as A0's forced write was. In that slot
``lkp_ready`` is low and no lookup starts, so the read port serves only a
pending array read, and the head's write goes. In the slot plan it comes
below Target and the forced array read and takes the place of a Port slot,
so the order is Sweep, Target, forced array read, forced write and Port. A
forced write slot is a Port slot with ``lkp_ready`` and the lookup-allowed
flop held low, so the plan register keeps its encoding and an open Port
slot's rules apply:
a pending array read takes the read port, and the head waits only if that
read is of the head's word in the head's table. In that case the head is held
for one more cycle, its age stays, and the next slot is forced again. A forced
array read slot (the array read's 16-cycle timeout) serves a forced write in
the same way.

Targets come first. A taken chain that hits every time alternates Target and
Port slots, so a forced write never holds a target and waits for at most one
Target slot.

No table is skipped and no hit is masked. Every prediction, the metadata
and every update are F0's, and the sweep, restarts, array reads, ECO 1,
``CTRL.REGION_BLOCK`` and ``CTRL.ALT_DISABLE`` are unchanged. The latency and
the port timing are F0's.

Wait bound
----------

The head's age is counted from registers, never from the same-word compare
or the drain, which end late in the cycle and feed the write enables and the
queue's registers. A copy of bit 0 of the head pointer shows a pop one cycle
late. ``head_kept`` is true in a cycle whose head is valid and whose pointer
equals the copy, that is, the head did not drain in the cycle before. Two
age flops hold ``head_kept`` of the last cycle and of the last two, and the
force is decided in a cycle whose ``head_kept`` and both age bits are true.

We set the bound at W = 4 cycles. F0's sustained workload holds a head for
one cycle at most (the longest wait that the F1 bench reports for the
workload run, in which nothing is forced), so the bound leaves three cycles
above the longest hold, and a forced slot costs the workload nothing. The
count's threshold is one lower than W because the copy sees a pop one cycle
late. For a head that reached the head by a pop in cycle *s*-1:

.. list-table::
   :header-rows: 1

   * - Waits of the head
     - What follows
   * - 2 or fewer
     - Nothing is forced.
   * - 3 (writes in *s*\ +3)
     - The force is decided in *s*\ +3, before the write of that cycle is
       known, so slot *s*\ +4 is forced and the next head, if any, writes in
       it.
   * - 4 or more
     - Slot *s*\ +4 is forced and the head writes in it, or in *s*\ +5 if
       *s*\ +4 is a Target slot. The head waits at most W = 4 cycles, or 5
       with a Target slot. The copy sees that write one cycle late, so the
       slot after it is forced as well and writes the next head, or nothing
       if the queue is empty.

A head pushed into an empty queue has ``head_kept`` true from its first
cycle, since no pop came before it, so it is forced one wait earlier. The
same one-cycle lag serves an array read of the head's word in a forced slot:
the head stays, and the next slot is forced again. A held head therefore
costs two lookup slots, and a head that leaves after three waits one, which
the bench counts (``bounded_wait``, ``bounded_wait_short``). The
queue is empty from reset's first edge, which clears the age at the second,
and the copy follows the pointer, so the three flops need no reset term.

Each head leaves within W + 2 = 6 cycles (four waits, a Target slot and
the forced slot), and a decision stalled on a full queue needs two free
entries, so ``upd_ready`` is back within 2 x 6 + 2 = 14 cycles, one to decide
and one to issue after the second entry frees. The bench holds that limit
with the queue filled behind held heads (``bounded_wait``), and a lone held
head never lets ``upd_ready`` fall, since at most W + 2 writes queue behind
it.

Lookup rate
-----------

``lookup_rate_pct`` keeps F0's count in a window without forced write slots
and must be exactly 100. The requirements allow cycles given to queued table
writes, so a window with forced slots subtracts them, as A0 to E0 subtracted
their write slots, and the bench reports their number. The sustained
workload gives no forced slot.

Timing
------

The force is counted from registers and enters only the D inputs of
``lkp_ready`` and of the lookup-allowed flop, where it is ANDed with their
early terms, away from the late credit count. Nothing is added behind the
same-word compare, the write enables, the drain or S2.

Layout
------

F1 takes F0's flow and settings under its own flow variant, with F0's core
box held (``L_CORE_BOX`` in ``flow/config_f1.mk``: 110.160 um square with
arms of 49.248 and 62.640 um), so the outline, pin places and macro places
come out as F0's, which the floorplan check holds against F0's placed layout
(``make f1-check-floorplan``). The L starts at 51.1%, against F0's 50.7%.
F0's spare plan places F1's own spare cells, and their list is F1's.

Port fixes in F1
----------------

F1's RTL takes ``f1/port_fixes.patch`` and ``f1/port_mends.patch`` after
``f1/f1.patch``: the credit rule, the kept APB answer, the request taken after
a core reset only once seen low, and second-chance replacement without a stall
(Credits, Registers and APB, Region table). F0's slot plan already puts the
forced array read first, so the slot plan order needs no change in F1. The
equivalence checker proves F1's synthesized, placed and final netlists equal
to F1's RTL (``make f1-synth-equivalence f1-place-equivalence
f1-equivalence``).

Revisions without the port fixes
================================

The credit rule, the order of the forced array read and the forced write, the
kept APB answer, the request taken after a core reset only once seen low, and
second-chance replacement without a stall, as given above, are built into E0
(``e0/port_fixes.patch`` and ``e0/port_mends.patch``) and F1
(``f1/port_fixes.patch`` and ``f1/port_mends.patch``). The revisions below
were released before them and are not rebuilt, so they keep the earlier rules.
E0 and F1 as released up to release 1.5 are among them.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Earlier rule
     - What the ports see
     - Revisions
   * - An offered restart passes the credit check only at a count of 30 or
       less.
     - Once a restart has taken the 31st credit and the branch unit holds its
       updates, a restart that names the prediction whose update was
       accepted last is never accepted, and lookups stop for good.
     - A0, ECO 1, B0, C0, D0, D1, F0, and E0 and F1 as released
   * - The forced write comes before the forced array read.
     - In a taken chain whose updates each make one provider write, forced
       writes take every slot that a target lookup leaves, and an APB array
       read does not complete while that traffic lasts.
     - A0, ECO 1, B0, C0, D0, D1, and E0 as released
   * - A core reset clears the core's answer to an APB access.
     - A core reset in the last two ``pclk`` cycles of a core-domain access
       completes it with ``apb_pslverr`` low and zero data.
     - A0, ECO 1, B0, C0, D0, D1, F0, and E0 and F1 as released
   * - An allocation waits for a free hand entry.
     - When new regions come faster than the hand frees entries, the update
       engine stalls for up to ``REGION_ENTRIES`` cycles, ``upd_ready``
       falls, and port lookups stop at 30 outstanding predictions.
     - A0, ECO 1, B0, C0, D0, D1, F0, and E0 and F1 as released
   * - After a core reset the core takes a request that is still high as a
       new one.
     - A core reset late in a core-domain access makes the core answer the
       same request again about six ``clk`` cycles after ``rst_n`` rises,
       with an error, so the answer can change while the APB side samples
       it and the access can complete with a word that mixes the two.
     - A0, ECO 1, B0, C0, D0, D1, F0, and E0 and F1 as released
