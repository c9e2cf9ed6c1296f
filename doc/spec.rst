==========================================
Sparrow-RRS Design Specification
==========================================

.. sectnum::

Design
======

Sparrow-RRS is the randomized row-swap engine of a server processor's DDR5
memory controller. It mitigates row hammer by moving heavily activated rows to
random places in their bank. One engine serves one rank, between the command
scheduler and the PHY interface, and it is built as one flat block, top module
``sparrow_rrs``, in ASAP7 at 1.0 GHz, with 13 SRAM macros. About 50,000 standard cells
were estimated, and trial synthesis corrected the plan to about 85,000 at
``HAZARD_DEPTH`` 18 (section 18.2).

The core clock ``clk`` is the DRAM clock at a 1:4 gear ratio, so one core
cycle is 4 DRAM clocks and carries 320 data bits of the 40-bit ECC
subchannel at 8,000 MT/s. The ports, the request format, the DRAM timing
rules, the registers and the outcome wherever requests meet are given in the
Sparrow-RRS Interface Specification, which this document does not repeat.

Normal operation
----------------

Every scheduler request passes the remap path and leaves on command slot 0 in
order, 5 cycles after acceptance when it waits nowhere. An ACT has its row
translated through the row indirection table (RIT). RD, WR and PRE take the
physical row that the bank's last forwarded ACT opened, held in a 32-entry bank
table. In parallel the activation tracker counts the ACTs of each logical row
in a keyed, hashed table.

When a row reaches the programmed threshold, the tracker queues a swap
request. The swap sequencer takes it, the partner selector draws a random
unremapped row in the same bank, and the RIT reserves room for both
directions of the pair. The pair is then claimed, and the sequencer copies the
two rows through the copy buffer in six segments with its own commands on
slot 1. Both RIT entries are committed after the last segment, and later ACTs
to either row open the other one.

An epoch is a programmed number of forwarded REFs, nominally one refresh
window. At each epoch flip the engine takes a fresh entropy value, rekeys the
tracker, reseeds the partner selector's LFSR and marks the current pairs as the
previous epoch's. The unswap walker restores those pairs on idle bus cycles
during the new epoch.

Units
=====

The following table lists the units, one module each.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Function
   * - Request input
     - ``rrs_req_in``
     - 2-entry skid buffer, registered ready, input holds
   * - Keyed hash
     - ``rrs_hash``, ``rrs_hash_inv``
     - 22-bit keyed bijection and its inverse, one cycle
   * - Activation tracker
     - ``rrs_tracker``
     - Set read-modify-write, replacement, same-set forwarding, write
       queues, threshold detection, sweep, clear walk
   * - Row indirection table
     - ``rrs_rit``
     - Two-choice hashed table, lookup, reservation, commit, removal
   * - Bank table
     - ``rrs_bank_table``
     - Open state and physical row of each of the 32 banks
   * - Hazard window
     - ``rrs_window``
     - Issue queue, outstanding count, hazard checks against claims and
       segments
   * - DRAM timing checker
     - ``rrs_timing``
     - Spacing and bank state for both slots, in nCK
   * - Partner selector
     - ``rrs_partner``
     - 64-bit LFSR, draws and rejection
   * - Swap sequencer
     - ``rrs_swap_seq``
     - Reservation, claim, segments, slot-1 commands, commit
   * - Copy buffer
     - ``rrs_copy_buf``
     - Read capture, buffer access, write data timing
   * - Unswap walker
     - ``rrs_unswap``
     - Scan of the RIT for previous-epoch pairs
   * - Epoch control
     - ``rrs_epoch``
     - REF count, flip, entropy pulls, key and seed
   * - Register bridge and file
     - ``rrs_reg_bridge``, ``rrs_regs``
     - Clock crossing and registers
   * - Memory BIST
     - ``rrs_mbist``
     - March C- on all 13 macros, compare, MISR
   * - Wrappers
     - ``rrs_sram_256x256``, ``rrs_sram_256x64``, ``rrs_clock_gate``,
       ``rrs_sync``, ``rrs_reset_sync``
     - Kit macros, clock gate, synchronizer, reset synchronizer

Remap path
==========

Stages
------

The remap path has six stages, given in the following table. A request
accepted at edge ``t`` is in C1 in the cycle after it and reaches the slot-0
output register C5 so that ``phy_cmd0_valid`` is high from edge t+5.

=====  ==================================================================
Stage  Work
=====  ==================================================================
C0     Skid buffer of 2 entries with registered ``sch_ready``. Holds (a)
       to (e) of the Interface Specification, section 5.4, act here.
C1     RIT hashes A and B of {bank, row}. An ACT is passed to tracker T1.
       A REF is counted for the epoch.
C2     Both candidate RIT sets read (hash A in macro 0 or 1, hash B in
       macro 2 or 3). Bank table read.
C3     16 tag compares and physical row selection. An ACT writes the
       bank table. A RD, WR or PRE takes its row from an ACT to the same
       bank in C4 (bypass), else from the table.
C4     Issue queue. The head leaves when the timing checker allows it.
C5     Slot-0 output register.
=====  ==================================================================

Requests that must wait for a claim or a segment wait in C0, before
translation, so no translation can go stale across a commit. Only ACTs read
the RIT, and hold (e) keeps two ACTs from entering C1 in consecutive cycles,
so at least every other cycle leaves both RIT macro pairs free for
maintenance.

Hazard window
-------------

The hazard window holds every request from C1 to issue, and every issued RD
and WR for ``hazard_cycles`` further cycles. It gives the outstanding count
for hold (d) and answers two questions for the sequencer: whether any request
to a given bank, and whether any request to a given row, is outstanding. A
window entry holds the request's command, bank and logical and physical rows.
It has ``HAZARD_DEPTH`` + 1 entries (section 18.1).

DRAM timing checker
-------------------

The checker keeps, for each bank, the nCK of the last ACT, RD, WR and PRE and
the open state, and for the rank the last four ACTs, the last RD and WR in
each bank group, and the last REF. Every time is the nCK at which the command
really left, 4t for slot 0 and 4t+2 for slot 1. A candidate is legal when
every spacing of the Interface Specification, section 7, is met against these
times. The slot-1 candidate is also checked against the slot-0 command of the
same cycle. The checker also gives, per bank, a flag for "closed with
``t_rp`` met", which the sequencer uses to start a segment. Its decisions are
combinational from registered candidates.

Keyed hash
==========

The hash is a 22-bit bijection of x = {bank[4:0], row[16:0]} under a 64-bit
key k. It is a three-round Feistel network on 11-bit halves. With L0 =
x[21:11] and R0 = x[10:0], round i (0, 1, 2) uses the round key
K_i = k[11i+10 : 11i] and computes::

    t       = R_i ^ K_i
    F       = t ^ (rotl11(t, 1) & rotl11(t, 2)) ^ rotl11(t, 5)
    L_(i+1) = R_i
    R_(i+1) = L_i ^ F

The result is y = {L3, R3}, and rotl11 rotates an 11-bit value left.
``rrs_hash_inv`` runs the rounds backwards. The three uses of the hash are the
following.

=============  ============================  ===========  =============
Use            Key                           Set          Tag
=============  ============================  ===========  =============
Tracker        Epoch key                     y[9:0]       y[21:10]
RIT hash A     64'h9E37_79B9_7F4A_7C15       y[8:0]       y[21:9]
RIT hash B     64'hC2B2_AE3D_27D4_EB4F       y[8:0]       y[21:9]
=============  ============================  ===========  =============

Because the hash is a bijection, the set index and tag together give back
{bank, row}. The RIT uses this to find a resident entry's other candidate set.

Activation tracker
==================

Organization
------------

The tracker holds 8,192 counters in four 256x256 macros. A tracker set is one
macro word of 8 ways, selected by set[9:8] (macro) and set[7:0] (address).
Way w occupies bits [32w+31 : 32w] as {epoch[31], tag[30:19], count[18:0]}.
A way is empty when its count is 0 or its epoch bit differs from the current
epoch bit.

Pipeline
--------

T1 hashes the logical {bank, row} of an ACT with the epoch key. T2 reads the
set word, unless the set is in T3, T4 or a write queue, in which case the
newest copy is forwarded instead. T3 is the single-cycle loop that applies the
update rules below and produces the new word. When the next cycle's update
hits the same set, the new word is forwarded into T3 with its increment and
way selection, in one cycle. T4 writes through a 2-entry write queue per
macro, which retires one write in a cycle without a read of that macro.

Update rules
------------

Each ACT updates its set by the following rules.

* A hit, a non-empty way with an equal tag, adds 1 to its count.
* A miss replaces the way with the lowest count (an empty way counts 0, and a
  tie goes to the lowest way index). The new entry takes the tag, the current
  epoch bit and the evicted count plus 1, so an empty way gives 1.
* When the new count reaches the threshold, {bank, row} is pushed into the
  4-entry swap request queue and the count is set to the lowest count among
  the other seven ways, where empty ways count 0.
* When the queue is full, the count stays at the threshold value and no
  request is made, so the row's next ACT raises the request again.
* A row already in the queue is not pushed again, and its count is set as if
  it had been pushed.

A replacing entry inherits the evicted count, so two rows that evict each
other in a full set keep climbing and reach the threshold. The count after a
request is the set's floor, so a row that stays hot is requested again after
at most ``threshold`` further ACTs.

Sweep and restore operations
----------------------------

After each epoch flip the tracker sweeps all 1,024 sets and sets the count of
every way whose epoch bit differs from the current one to 0. Without the
sweep, a set untouched for one epoch would read as valid again two epochs
later, with old counts under a discarded key. A sweep operation enters T1 in a
cycle without an ACT and only while its macro's write queue is empty, and
passes T2 to T4 like an update. The sweep visits set {k[1:0], k[9:2]} for
k = 0 to 1,023, so consecutive operations use different macros.

A restore operation enters T1 in a cycle without an ACT or a retried ACT
(section 5.5), ahead of the sweep. It carries the aggressor of a deferred swap
and sets that row's count to the threshold, as a hit or as a miss under the
replacement rule, without a push.
A restore whose read is cancelled by a full write queue enters again. The
deferred request has left the swap request queue, so the row's next ACT
raises its request again.

Write queue pressure
--------------------

A write queue that is full when T4 brings a write that it cannot merge
retires the entry of its first slot in that cycle, even over a T2 read of the
same macro, and the new write takes that slot. After an earlier overflow the
first slot holds the newer entry, so the queue is not kept in age order. The
order does not change the table: the two entries always hold different sets
(a write to a queued set merges), and a T2 read of a queued set takes the
entry from the queue, not from the macro. That read is cancelled, and the operation enters T1 again, so no ACT
is lost to a full queue. A cancelled restore stays pending, and a cancelled sweep
operation moves the sweep pointer back to its set.

The register after T2 still holds a cancelled ACT's {bank, row}, and the ACT
enters T1 again, hashed anew, in the next cycle without an ACT, ahead of
restore and sweep operations. An ACT that cannot enter at
once waits in one of two retry slots, and the older one enters first. Two
slots are enough because ACTs reach T1 at most every other cycle (hold (e) of
the Interface Specification) and a cancelled read leaves T4 without a write
four cycles later, so no write queue can cancel reads in more than four of
any eight cycles. A search over every sequence of ACTs, retries and cancels
that these two rules allow (``tb/unit/rrs_tracker_retry_bound.py``) finds at
most two cancelled ACTs waiting at once.

A retried ACT is counted after ACTs that reached T1 after it, so the updates of
one set can differ from the order of acceptance. A retried ACT is still
counted exactly once. While ACTs to distinct sets of one macro arrive in every other
cycle, that macro has no free cycle, and a retried ACT can wait until the
stream moves to other macros or ends. An ACT cancelled in the cycle of an
epoch flip is dropped with the other operations in T2 to T4, which were hashed
under the old key and belong to the epoch whose counts the flip discards. An
ACT that already waits is hashed with the new key when it enters T1 again, so
it is counted in the new epoch.

The retry logic is driven from registers and adds one selection in front of
the T1 hash. It adds no logic and no load to the path from the T2 set
register through the forwarding compare, the worst path of the block.

Clear walk
----------

At reset release and after MBIST, the clear walk writes 0 to all 256 words of
the four tracker macros and the four RIT macros in parallel, in 256 cycles.
``sch_ready`` is low until it ends.

Row indirection table
=====================

Organization
------------

The RIT holds 8,192 entries, so 4,096 pairs, in four 256x256 macros. Hash A
sets (512) live in macros 0 and 1, selected by set[8], and hash B sets in
macros 2 and 3. A set is one macro word of 8 ways, and way w occupies bits
[32w+31 : 32w] as {valid[31], epoch[30], tag[29:17], partner[16:0]}.

An entry maps the logical row X of bank b to the physical row ``partner``. It
lives in set hashA(b, X) or in set hashB(b, X), with the tag of that hash. A
swap of A and P writes both A to P and P to A, and an unswap removes both.
The epoch bit records the epoch of the commit. Lookup ignores it, and the
walker restores the entries whose bit differs from the current one.

Lookup
------

An ACT reads both candidate sets in C2, which are in different macro pairs
and so are read in parallel, and compares the 16 tags in C3. A hit gives the
partner row, and a miss leaves the row unchanged.

Maintenance
-----------

Reservation reads, commit and removal read-modify-writes, resident moves,
walker scans and partner checks use a macro only in a cycle in which the remap
path does not read it. Only one swap or unswap is in flight, so reserved ways
need no mark.

Placement and reservation
-------------------------

Before the claim, the RIT reserves a free way for each of the two new entries
in one of its candidate sets. An entry takes the candidate set with more free
ways, hash A on a tie, and the lowest free way in it. The aggressor's entry
is placed first, and the partner's entry is then placed with the aggressor's
way counted as taken.

When both candidate sets of an entry are full, the RIT looks for a chain of
at most two resident moves that frees a way in one of them. A resident's key
{bank, row} follows from the inverse hash of its set index and tag, and with
it the resident's other candidate set. Resident r1 of a candidate set moves to
its other set, either into a free way or into the way that resident r2 of that
set leaves when r2 moves to its own other set. The search is depth first and
follows these rules, in this order.

1. A first pass looks only for chains of one move, and a second pass for
   chains of one or two, so the shortest chain is taken.
2. Each pass searches the hash A candidate set and then the hash B set, and
   takes the residents of a set in way order.
3. For each resident the RIT reads its other set (a probe). A resident whose
   other set is a candidate set of the blocked entry is passed over without a
   read.
4. If the probed set has a free way, the chain ends there, in its lowest free
   way.
5. In the second pass a probed set without a free way is searched in turn,
   its residents probed by rules 3 and 4. When none is left the search returns
   to the candidate set, reading it again, and goes on with its next resident.
6. While the partner's entry is searched, the aggressor's reserved way counts
   as taken in every free-way test, of the search and of the moves.

The aggressor's entry and the partner's entry may use one chain each. An
entry is placed again by the rule above after its chain, and the aggressor's
reserved way is kept while the partner's entry chains. The moves are made
from the tail of the chain, so each one goes into a way that is free at that
moment. A move reads the source and destination sets again and checks that
the source way is valid, that the destination way is free and that the
entry's other set is the destination set. It then writes the entry into the
destination way with the destination hash's tag and the entry's own valid,
epoch and partner bits, reads the source set a third time and clears the
source way if it still holds the entry's tag. A lookup between any two
writes therefore finds every entry. A failed check before the write sets the
RIT's ``error`` flag and ends the reservation, and the swap is deferred. A
failed check before the clear sets the flag and leaves the source way as it
is.

A chain search makes at most 179 set reads: 16 probes in the first pass, 16
probes, 128 deeper probes and 16 returns in the second, and 3 reads of a
candidate set as its search starts (the first candidate set's word is held
from the placement attempt). The steps take the following cycles when the
macros are free. Every read and write waits at most one more cycle, because
an ACT passes C1 at most every other cycle.

================================  ======  ===================================
Step                              Cycles  Parts
================================  ======  ===================================
Acceptance                        1
Placement attempt                 4       hash, read, data register, compare
Probe                             6       pick, inverse hash, hash, read,
                                          data register, compare
Probe passed over (rule 3)        4       pick, inverse hash, hash, check
Return or candidate-set read      5       pick, read address, read, data
                                          register, compare
Move                              15      two reads, inverse hash, hash, two
                                          writes
================================  ======  ===================================

With the waits, a probe takes at most 7 cycles, a return 6 and a move 19.
A chain that ends on its last probe therefore takes at most
160 x 7 + 18 x 6 + 2 x 19 = 1,266 cycles, and a search that finds none at
most 160 x 7 + 19 x 6 + 1 = 1,235. A reservation with four placement attempts and two such chains
therefore ends within 1 + 4 x 5 + 2 x 1,266 = 2,553 cycles of its acceptance.
At ``t_rc`` (48 cycles) the aggressor can be activated at most 54 more times
while its reservation runs. The whole time from the threshold to the claim,
with the operations that can come before the reservation, is derived in
section 18.9. The longest reservation of the fill test (section
18.7) makes 351 set reads.

If no chain is found, the swap is deferred. Its request leaves the
swap request queue, a restore operation puts the aggressor's count back at
the threshold, DEFERRED counts up and STATUS.swap_deferred is set. The
walker's next pair then goes ahead of new swaps, and the deferral is cleared
when that unswap commits, when the walker has no pairs left or at a flip.
One unswap frees the two RIT entries of a pair, which may be the room that
the search lacked. New swaps go first again after it, so rows at the
threshold do not wait for the whole previous epoch's walk.

Swap sequencer
==============

Order of a swap
---------------

The sequencer takes the oldest request of the swap request queue while
CTRL.enable is 1, the first entropy value has arrived and no swap or unswap is
in flight. A swap of aggressor A of bank b proceeds in the following steps.

1. If A is remapped, its pair is unswapped first, and the swap of A follows
   that unswap whatever CTRL.enable then reads.
2. The partner selector draws P (section 8).
3. The RIT reserves ways for A to P and P to A (section 6.4).
4. The pair is claimed once no request to either row is outstanding. From the
   claim on, ACTs to either row wait in C0.
5. Six segments copy the rows (Interface Specification, section 6.1).
6. Both RIT entries are committed with the current epoch bit, and the pair is
   released. A new claim is never made in the cycle of a release.

Segments
--------

A segment starts only in a cycle in which the checker shows bank b closed
with ``t_rp`` met and no request to bank b is outstanding. From then until its
PRE leaves, every request to bank b waits in C0. Each segment issues an ACT,
64 or 128 CAS commands at increasing columns and a PRE, each as soon as the
checker allows it on slot 1. In segments 2 and 5 the first WR waits at least
``hazard_cycles`` after the last RD, because the buffer macros are single
port and every read beat must be written before write data are read. After
``seg_wait`` cycles without a start, ACTs to bank b are held (hold (c)) until
the segment starts.

An unswap of the pair (X, Y) runs the same six segments on physical rows X and
Y and then removes both entries.

Partner selector
================

The partner selector is a 64-bit Fibonacci LFSR with the polynomial
x^64 + x^63 + x^61 + x^60 + 1, which shifts one step in every cycle. It
shifts towards bit 63, and the new bit 0 is lfsr[63] ^ lfsr[62] ^ lfsr[60] ^
lfsr[59]. It is reseeded at each flip with the held entropy value rotated by
32 bits, and an all-zero seed is replaced by 1. A draw takes lfsr[16:0] as the candidate row
in bank b. The candidate is rejected when it is remapped (a RIT lookup in a
maintenance cycle), when it equals A or when it is a claimed row. After 16
rejected draws the swap is deferred.

Copy buffer
===========

The five 256x64 macros form 256 words of 320 bits, with macro k holding bits
[64k+63 : 64k]. A word is one beat. Read beats are written in arrival order
from the segment's base word. For an engine WR issued in cycle ``w``, the
buffer is read in cycle w + ``wr_lat`` - 2, the macro output is registered, and
the beat leaves the ``phy_wr_data`` register in cycle w + ``wr_lat``, which
sets the minimum ``wr_lat`` of 4. The read is scheduled by a shift register
of 253 stages, which serves every ``wr_lat`` from 4 to 255. Both ``phy_`` data
buses are registered at the pins.

Unswap walker and epoch
=======================

Walker
------

After a flip every valid entry of the previous epoch is to be restored. The
walker scans the RIT words in maintenance cycles and unswaps each pair it
finds, using the entry's partner to locate the other direction. It runs when
no swap request waits, and ahead of new swaps while a swap is deferred or when
the REFs left in the epoch fall below ``unswap_margin``. In those two cases no
new swap starts until STATUS.walker_busy falls, which includes the walker's
scan for its next pair and its last scan. STATUS.walker_busy is high while
previous-epoch entries remain.

The scan reads set index s of both hashes together, in increasing order, and
after a find it reads the same index again. Swaps that run while the walker
waits can move entries (section 6.4), and a move can carry a previous-epoch
entry into a set index below the scan position, which the scan has already
read. Such a move sets a flag, and a scan that reaches its end with the flag
set starts again from index 0 instead of ending the walk. The flag is cleared
whenever the scan starts.

Epoch control
-------------

Epoch control counts forwarded REFs in C1. After ``epoch_refs`` REFs, the flip
waits until the walker has finished, the sweep has ended, no swap or unswap is
in flight and the next entropy value is held. At the flip the epoch bit
toggles, the tracker key takes the held value, the LFSR takes it rotated by
32 bits, the sweep starts and a new pull starts. After reset the engine pulls
twice, and until the first value arrives the key is 0 and no swap starts.

Register bridge
===============

The ``clk_reg`` side registers ``reg_req``, ``reg_we``, ``reg_addr`` and
``reg_wdata``. The request level crosses to ``clk`` through ``rrs_sync``. The
``clk`` side performs the access once per request, holds the read data in a
register and raises a done level, which crosses back. ``reg_ack`` rises one
``clk_reg`` edge after done is seen, with ``reg_rdata`` loaded from the held
read data when done is seen. When ``reg_req`` falls, the ``clk`` side drops
done, and ``reg_ack`` falls after done is seen low. The address, write flag,
write data and read data are held stable by the handshake, so they cross as
qualified buses.

A core reset clears the ``clk`` side, so that side alone cannot tell whether
a request level that is still high has been served. Two rules make every
request take effect once:

* After a core reset, the ``clk`` side serves a request only once it has seen
  the request level low. A request that was acknowledged before the reset,
  with ``reg_req`` still high, is therefore not performed again.
* The ``clk_reg`` side sees the core reset through its own synchronizer.
  While it is seen, a request that has not been acknowledged is dropped, no
  new request is raised and no acknowledge is given. The request is raised
  again once the core reset is no longer seen, so the access is performed
  from the reset values and then acknowledged.

An access that the core performed just before the reset, with its done level
not yet seen on the ``clk_reg`` side, is performed again after the reset from
the reset values. Only that second access takes effect, because the reset
cleared the first.

A register reset alone clears the ``clk_reg`` side and its acknowledge, so a
``reg_req`` still high after it is taken as a new access, and a write is
performed a second time (Interface Specification, section 12.2). The second
write of 1 to a W1C bit of STATUS can clear a bit that was set between the
two accesses. The rules above do not cover this case, which stays open.

The entropy port works the other way. The ``clk`` side raises a pull level
that crosses to ``clk_reg``, where the 4-phase handshake runs on
``reg_ent_req`` and ``reg_ent_ack``. The data are captured into a ``clk_reg``
register, and a done level crosses back to ``clk``, where the data are taken.

Memory BIST
===========

``rrs_mbist`` runs March C- (10N operations, N = 256) on all 13 macros in
parallel at 1.0 GHz, with solid backgrounds. The element order, the start and
rejection rules and the result registers are given in the Interface
Specification, section 11. During the test the macros' wrappers take address,
write enable and data from the controller, and the raw read words go to one
comparator and one MISR per macro.

The MISR compacts each macro's read responses over time, after an XOR fold of
the word in space, the arrangement of a space compactor followed by a
time-domain MISR that is described in the thesis "Research on deterministic
BIST with low test cost" (abstract). The register is an LFSR-based signature
analyser in the sense of the paper "BIST technique of digital circuits based
on improved Tent chaotic sequence", section 1.2, which uses a CRC register
built from an LFSR for response analysis. The per-macro compare flag is the
pass or fail result. The signature adds a check that the read path and
compactor ran, because a fault-free macro always gives the same value.

Memories
========

All 13 macros are the kit's single-port fakeram views, each behind its own
wrapper. Their Liberty views hold a typical corner only, so every figure that
rests on them is an estimate. The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 14 22

   * - Use
     - Instances
     - Kit macro
     - Size (um)
     - Word
   * - Activation tracker
     - ``u_trk_ram0`` to ``u_trk_ram3``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 8 ways of {epoch, tag 12, count 19}
   * - Row indirection table
     - ``u_rit_ram0`` to ``u_rit_ram3``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 8 ways of {valid, epoch, tag 13, partner 17}
   * - Copy buffer
     - ``u_buf_ram0`` to ``u_buf_ram4``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 64 bits of a 320-bit beat

The typical view gives 218 ps clock to output and 50 ps setup and hold. With
the 10% derate that a typical-only view takes, the read is budgeted at 240 ps
(estimate). Every macro output is registered in the next stage. The views'
power tables are placeholders, so power and IR use the specification's macro
power instead (section 16.3).

Clocks, resets and modes
========================

Clocks
------

``clk`` has a 1.0 ns period and ``clk_reg`` a 5.0 ns period, and they are
asynchronous to each other. In scan shift both run at 10 ns. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in every mode.

Resets
------

Each reset asserts asynchronously at its pin and is released through
``rrs_reset_sync``, two stages of asynchronously cleared flops that are not
scanned, followed by two stages of pipelined synchronous distribution in plain
scan flops. ASAP7 scan flops have no asynchronous reset, so the core's
registers are reset synchronously. The outputs that must fall at once
(``sch_ready``, ``phy_cmd0_valid``, ``phy_cmd1_valid``, ``phy_wr_valid``,
``reg_ack`` and ``reg_ent_req``) are ANDed with the asynchronously cleared
synchronizer output of their domain. In ``test_mode`` the reset pins bypass
the synchronizers.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``clk_reg``
cycles for ``rst_reg_n``. ``rst_n`` must reach every ``clk`` flop through the
4 release stages, and core_reset_seen must be captured by a two-flop
synchronizer in the ``clk_reg`` domain, which needs up to 3 ``clk_reg`` edges
(15 ns). ``rst_reg_n`` must pass the 4 ``clk_reg`` release stages, and the
``clk`` side must see the bridge's request level fall. What each reset does
alone is stated in the Interface Specification, section 12.

Modes
-----

The sign-off modes are given in the following table, with the values held by
case analysis.

=========  ================================  ======================================
Mode       Clocks                            Held by case analysis
=========  ================================  ======================================
func       ``clk`` 1.0 ns, ``clk_reg`` 5 ns  ``test_mode`` 0, ``test_se`` 0
shift      ``clk`` and ``clk_reg`` at 10 ns  ``test_mode`` 1, ``test_se`` 1,
                                             ``rst_n`` 1, ``rst_reg_n`` 1
mbist      ``clk`` 1.0 ns, ``clk_reg`` 5 ns  ``test_mode`` 0, ``test_se`` 0,
                                             BIST active flag 1
=========  ================================  ======================================

The BIST active flag is the output of the register in ``rrs_mbist`` that
selects the macro inputs, enables the MBIST clock gates and holds
``sch_ready`` low. It changes at the core clock: a write of CTRL.mbist_start
or a rising edge of ``test_mbist`` raises it, and the end of the march drops
it. The func mode leaves it free, so it times the functional paths into the
macros, the controller's, and every path that the flag launches. The mbist
mode holds it at 1 and times the controller's paths alone.

Clock domain crossings
----------------------

Every crossing passes through an ``rrs_sync`` of two flops and is constrained
with a 1.0 ns ``set_max_delay``. The following table lists them.

=================================  ================  ===========================
Signal                             From, to          Kind
=================================  ================  ===========================
Register request level             ``clk_reg``,      Synchronized level
                                   ``clk``
Register done level                ``clk``,          Synchronized level
                                   ``clk_reg``
Address, write flag, write data    ``clk_reg``,      Qualified by request level
                                   ``clk``
Read data                          ``clk``,          Qualified by done level
                                   ``clk_reg``
Entropy pull level                 ``clk``,          Synchronized level
                                   ``clk_reg``
Entropy done level                 ``clk_reg``,      Synchronized level
                                   ``clk``
Entropy data                       ``clk_reg``,      Qualified by done level
                                   ``clk``
``test_mbist``                     pin, ``clk``      Synchronized, edge detected
``rst_n``                          pin, ``clk``      Reset synchronizer
Core reset seen                    ``clk``,          Synchronized level
                                   ``clk_reg``
``rst_reg_n``                      pin, ``clk_reg``  Reset synchronizer
=================================  ================  ===========================

Clock gating
------------

``rrs_clock_gate`` wraps ``ICGx1_ASAP7_75t_L`` with its SE pin on ``test_se``.
Gates are few and coarse. Each gates at least 64 flops, and there are about 30
of them, on the copy path data registers, the MBIST compare and MISR
registers, and the hazard window entry groups. Free leaves are delayed after
the tree to match gated ones.

Scan
----

Every flop is scanned except the reset synchronizers' first two stages. There
are 16 chains on ``clk`` and one on ``clk_reg``, each stitched by location
after placement and balanced within 2%. No chain ends on the first stage of a
synchronizer.

Floorplan
=========

Outline
-------

Utilization counts standard cells and macros over the core area. The macros
take 8 x 33.25 x 84.0 + 5 x 16.72 x 42.0 = 25,855 um2. The cells are estimated
at about 8,000 um2 in LVT (10,000 flops and 40,000 logic cells). At the
starting utilization of 54% the core is (25,855 + 8,000) / 0.54 = 62,695 um2.
A rectangle 1.2 times as wide as tall then measures sqrt(62,695 / 1.2) =
229 um high and 274 um wide. The outline is fixed from the first synthesis's
area and locked at RTL freeze.

Regions
-------

The floorplan follows the data flow from the north and east pins.
Coordinates are in um from the core's southwest corner and move with the
outline. The following table gives the regions.

================  =====================  =====================================================
Region            Place                  Contents
================  =====================  =====================================================
RIT               x 0 to 97, y 57 to     Two columns of two macros, west column mirrored,
                  229                    pins facing a 30 um channel with the remap stages,
                                         RIT logic and bank table
Tracker           x 97 to 194, y 57 to   The same arrangement, channel with the T3 loop and
                  229                    write queues
Window and        x 194 to 222           Hazard window, timing checker, swap sequencer
sequencer
Copy buffer       x 222 to 239, y 6 to   Five macros in a column, mirrored so the pins
                  224                    face east
Copy channel      x 239 to 274           PHY input and output registers, copy data path
South strip       x 0 to 194, y 0 to 57  Register bridge and file, epoch, partner, walker,
                                         MBIST controller, reset synchronizers
================  =====================  =====================================================

Macro orientation
-----------------

Macro pins are on M4, which runs horizontally, so macros are placed R0 or MY
and keep their pins on their vertical edges. In each macro column pair the
west column is MY and the east column R0, so the pins face the channel
between them. The copy buffer column is MY, so its pins face the copy channel.
Macros are placed by script from queries, with halos, and keep-outs cover
channel mouths where global routing shows overflow.

Pins
----

Pins are placed by edge as given in the following table. North and south
pins use the vertical layers M5 and M7, and east pins the horizontal layers M4
and M6.

==================  ==============  =====  ============================================
Edge                Group           Pins   Placement
==================  ==============  =====  ============================================
north               ``sch_``        82     Over the north ends of the RIT and tracker
                                           channels
east                ``phy_``        761    Along the whole edge, about 0.30 um apart on
                                           average over two layers
south               ``reg_``,       180    West part, under the south strip
                    ``reg_ent_``,
                    ``test_``
southwest corner    clocks,         4      ``clk``, ``clk_reg``, ``rst_n``,
                    resets                 ``rst_reg_n``
==================  ==============  =====  ============================================

Clock tree, power and IR
========================

Clock tree
----------

The clock enters at the southwest corner, and the flops' centroid lies
near (156, 94) um in the tracker channel, so every sink is reached through
a trunk of 240 um before the tree spreads. The tree is built in three parts
(``flow/tcl/clock_trunk.tcl``, before the tree builder, and
``flow/tcl/post_cts.tcl``, after it):

1. A trunk of two BUFx24 (SLVT) at 120 um spacing runs east along the south
   strip, clear of the macros, and north up the tracker channel to the
   root. Its stages have twice the spacing, and the default width, since
   the deck forbids wires at an even multiple of the minimum width.
2. The flops are grouped by region (the south strip below the table
   columns, the RIT and tracker columns, and the window, sequencer and copy
   path east of them), and a region longer than 90 um is cut in the middle
   of its long side, which gives ten groups. Each group has a tap buffer at
   its centre, fed over a repeater at the root and further repeaters at
   most 60 um apart, so the root's own net stays short, and the tree
   builder builds one tree below each tap with leaf clusters of at most 30
   flops within 40 um.
3. After the tree, a tap whose earliest sink lies more than 30 ps before the
   latest sink of all gets delay buffers ahead of it, but none that takes
   its own latest sink past that. Each leaf buffer or clock gate that
   drives only register and SRAM clock pins is then delayed in the same
   way. Taps and leaves are only ever delayed, so the latest sink before
   balancing sets the insertion delay.

Each clock gate is cloned to drive at most 24 flops within 30 um, so that
a gate stands at the level of a leaf buffer instead of heading a tree of its
own. The clones share the gate's enable and test enable. The SRAM clock
pins are taken off the tree before it is built and each is fed by a twin of
the nearest leaf buffer, placed at the SRAM's pin. An SRAM whose pin lies
more than 70 um from every leaf buffer (the two north RIT macros) gets a
tap of its own at the root instead, with a BUFx12 repeater every 60 um on
the way to its pin, and is balanced with the region taps.

The following table gives the budget at SS, with the stage delays read from
the global-route trials of run record c01 (T7 on the placement of the
frozen RTL, T10b on run r09's placement). The tree of the flow, T18,
reached its latest sink at 458.0 ps on the rising edge at global route on
run r17's placement, and ``make clock-tree``'s script, which takes the
falling edge too, read 491.6 ps of insertion delay and 101.7 ps of skew
there.

=====================================  ============  ==============  ==============
Item                                   Planned       Trial T7        Trial T10b
=====================================  ============  ==============  ==============
Trunk over 240 um                      130 ps        135 ps          117 ps
Tap at the root and its wire           35 ps         35 to 70 ps     35 to 85 ps
Tree below the tap, five levels        150 ps        160 to 190 ps   150 to 190 ps
Balancing delay on early taps          0 to 35 ps    0 to 60 ps      0 to 75 ps
Insertion delay, latest sink           330 ps        461 ps          407 ps
Skew                                   80 ps         95 ps           67 ps
Limit                                  350 ps        350 ps          350 ps
=====================================  ============  ==============  ==============

The trunk and the spread from the root to the farthest taps (about 130 um)
take 0.55 ps/um on M4 to M7 with BUFx24 repeaters at SS, so about 200 ps
of every path is set by the outline and the pin's corner, and the tree
below the taps must take no more than about 150 ps to meet the limit.
The trials miss the budget in the tree below the taps, whose five levels
take 30 to 40 ps each. Routed and extracted delays were about 10% below
the global-route estimate on runs r07 and r08. Skew is held within 80 ps,
and registers on port paths lie within 50 ps (5% of the period) of the
mean arrival. Insertion and skew at registers and SRAM clock pins are
measured by the project's script.

Power grid and bumps
--------------------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2
rails, M5 and M6 straps, sparse M7 straps, and a mesh of wide M8 and M9 straps
under the bumps, wider over the tracker and copy regions. Macros are joined
from M5 to their M4 supply pins.

Bumps sit at a 50 um pitch from (25, 25) um off the die's southwest corner,
which gives 5 rows and 5 or 6 columns on the planned outline. A bump is VDD where the sum of its
column and row indices is even and VSS elsewhere, so every column and row
holds both nets. A VDD and a VSS M9 strap therefore run side by side under
each bump column. Each bump has a 16 um square pad, and its feed points are
where its own net's M9 straps cross under the pad.

Static IR budget
----------------

The specification's limit is a static drop of 3% per rail at 1.25 times the
power-virus power. Static drop scales with current, so the limit is
3% / 1.25 = 2.4% per rail at the workload's own power, which is 16.8 mV at
0.70 V, at the typical corner. The limit applies to this block's grid from
the bumps down. Any drop above the bumps belongs to the level above.

The macros are taken at 2.5 mW per 256x256 macro and 1.0 mW per 256x64
macro, each accessed every cycle, 25 mW in all. The flow gives the sign-off
a run-time copy of each macro's Liberty view with the placeholder power
groups removed, so the macros draw exactly this power. The cells are expected
to add 25 to 50 mW, about 1 W/mm2 in all (estimate). The hot spot is expected
where the clock trunk, the tracker loop and the copy path meet, at the tracker
region's east side. The IR ECO on the routed, timing-closed database adds
straps and vias there and spreads clock buffers, and setup and hold stay met.

Timing budgets
==============

The budgets apply at SS, 0.63 V, 100 C, with 5% derates on cells and nets,
and are given in the following table.

==========================  ==============================================================
Item                        Budget
==========================  ==============================================================
Core cycle                  1000 ps less 30 ps uncertainty, about 850 ps of flop-to-flop
                            logic after derate
SRAM read                   240 ps clock to output after derate, registered at the next
                            flop (estimate)
Tracker T3 loop             About 800 ps with parallel increments, the longest core path
Scheduler in or out         400 ps outside, about 520 ps inside, first or last flop near
                            the pin
PHY in or out               500 ps outside, about 420 ps inside, registered at the pin
Register port               2.2 ns outside of 5.0 ns
Clock                       At most 350 ps insertion (about 280 ps planned), 80 ps skew,
                            port registers within 50 ps of the mean
Hold                        Met at FF with 8 ps uncertainty and 50 ps SRAM hold
                            (estimate)
==========================  ==============================================================

Placed timing at SS must be within 5% of the period (WNS no worse than
-50 ps) with scan flops, clock gates, derates and uncertainty in before
routing starts.

Sizes and margins
=================

Hazard depth
------------

At full rate a request is outstanding for 4 cycles in the pipeline, and a RD
or WR for ``hazard_cycles`` (24) more. RD and WR leave at most one every
c(t_ccd_s) = 2 cycles, where c(x) = ceil(x / 4). The full-rate occupancy is
therefore 4 + 24 / 2 = 16, and ``HAZARD_DEPTH`` must be at least 16.

The issue decision comes late in the cycle, so the input cannot see whether
a request leaves the window in the cycle in which another one enters it. The
window therefore has ``HAZARD_DEPTH`` + 1 entries, and hold (d) stops the
input only when all of them are taken. A full-rate occupancy of
``HAZARD_DEPTH`` then never reaches the hold.

The depth is set to 18, so full rate holds up to ``hazard_cycles`` 28 at
t_ccd_s 8 nCK. Every allowed depth gives more than the planned 50,000 cells,
and the workload's rate was the same at depths 18, 24 and 32 (run r01).

Cell count
----------

About 50,000 standard cells were estimated before synthesis (10,000 flops and
40,000 logic cells). Every allowed depth synthesizes to far more (run r01),
so the planned size is corrected to about 85,000 cells at ``HAZARD_DEPTH``
18. The following table gives the count of the whole block in the runs that
measured it. Run r08's count is sign-off's own figure (``synth_cells`` in
runs/signoff.csv), 13 cells below the flow's 85,391 for the same RTL in run
r04. The difference was not traced.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 14 12 20

   * - Run
     - RTL
     - ``HAZARD_DEPTH``
     - Cells
     - Flops
     - Source
   * - r01
     - c219b69 with unit edits
     - 32
     - 93,043
     - 15,671
     - Synthesis statistics
   * - r01
     - c219b69 with unit edits
     - 18
     - 85,845
     - 14,145
     - Synthesis statistics
   * - r03
     - ff98d69
     - 18
     - 85,391
     - not read
     - Synthesis
   * - r08
     - 26ec73a (frozen)
     - 18
     - 85,378
     - not read
     - Sign-off ``synth_cells``

The plan gave only the total, with no share for each unit. Run r01
synthesized the largest units alone at depth 32, and the following table
gives their counts with what makes each one large. The units were not
synthesized alone at depth 18. The depth sizes only the hazard window, so its
count at 18 is derived from run r01's two syntheses of the whole block, which
differ by 7,198 cells and 1,526 flops over 14 entries. The bit counts are
those of the registers declared in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Cells (run r01)
     - What makes it large
   * - Hazard window and DRAM timing checker (``rrs_window``, ``rrs_timing``)
     - 32,154 at depth 32, about 25,000 at depth 18 (derived)
     - Every entry holds the whole 80-bit request from acceptance and, for an
       issued RD or WR, a 31-bit hazard entry of bank, row and issue time,
       and every entry is compared in each cycle with the claimed rows and
       the segment's bank. The issue queue's head is an 80-bit selection
       over all entries. This gives about 510 cells and 110 flops an entry.
       The checker keeps 8-bit spacing counters for each of the 32 banks
       and 8 bank groups and decides both slots in every cycle, slot 1
       also against slot 0 of the same cycle.
   * - Activation tracker (``rrs_tracker``)
     - about 27,000, after buffering
     - The T2 to T4 stages register five 256-bit set words (the read word,
       two forwarded words, the updated word and the write word), and the
       write queues hold two 256-bit words for each macro, 3,328 bits in
       all. The single-cycle T3 loop compares 8 tags, increments 8 counts,
       selects the lowest of 8 counts and compares with the threshold in
       parallel, and forwards its 256-bit result, so the wide nets need
       many buffers.
   * - Row indirection table (``rrs_rit``)
     - about 11,000
     - Both candidate set words (2 x 256 bits) are registered and their 16
       tags compared in one stage. Maintenance adds a 256-bit edit word for
       read-modify-writes and two inverse hashes that find a resident's
       other set.
   * - Memory BIST (``rrs_mbist``)
     - 9,151
     - Each macro has a read register of its full width (8 x 256 + 5 x 64 =
       2,368 bits), a comparator of that width, an XOR fold and a 32-bit
       MISR, about 3,200 flops in all.

The four units take about 79,300 of the 93,043 cells at depth 32, and the
other units share the rest. At depth 18 every synthesis lies within 1% of
the corrected plan and below the specification's setting of 100,000 cells.
The final database of run r08 holds 102,677 cells without fill cells
(``make check-vt``), because the clock tree and the repairs add buffers,
among them 10,820 hold buffers after the tree.

Copy data and swap time
-----------------------

A swap moves 1,024 beats, which is 1,024 data cycles: 128 in each of
segments 1, 3, 4 and 6, and 256 in each of segments 2 and 5. The same-bank
spacing makes a whole swap much longer. From the Interface Specification,
section 13.13, it takes T_swap = 4,228 cycles at the reset timing, of which
1,024 carry data.

Swaps per epoch
---------------

A swap or an unswap (an operation) copies two rows of one bank. A row of the
40-bit subchannel holds 10 KB, which is 128 BL16 bursts of 80 bytes, each two
320-bit beats. An operation therefore issues 256 RD and 256 WR. The 10 KB copy
buffer holds one half row of each of the two rows, so the operation needs the
six row openings of section 18.3, each with one ACT and one PRE. All 512 CAS
commands go to one bank, so they are spaced by the same-bank-group spacings
``t_ccd_l`` and ``t_ccd_l_wr``, not by the burst length.

The following table gives the spacings that set the time of one operation at
the reset values, with c(x) = ceil(x / 4) converting nCK into core cycles.
Every engine command leaves on slot 1, so two of them that must be x nCK
apart are c(x) cycles apart.

================  =====  ======  ==============================================
Spacing           nCK    Cycles  Where it applies
================  =====  ======  ==============================================
``t_rcd``         64     16      ACT to the first CAS of every segment
``t_ccd_l``       20     5       RD to RD, 63 times in each of 4 segments
``t_ccd_l_wr``    40     10      WR to WR, 63 times in each of 4 segments
``t_rtp``         30     8       last RD to PRE, segments 1 and 4
``t_wrp``         192    48      last WR to PRE (CWL + BL/2 + ``t_wr``),
                                 segments 2, 3, 5 and 6
``t_rp``          64     16      PRE to the next segment's ACT
``t_rtw``         16     4       last RD to first WR, segments 2 and 5, where
                                 ``hazard_cycles`` (24) governs instead
================  =====  ======  ==============================================

``t_ras`` (32 cycles) never binds, because every segment keeps its row open
for at least 339 cycles. ``t_wtr_l`` and ``t_wtr_s`` (28 and 21 cycles) never
bind either, because a RD follows a WR to the same bank only in a later row
opening, at least c(t_wrp) + c(t_rp) + c(t_rcd) = 80 cycles after it. The
segments then take 355, 1,049 and 710 cycles, as in the Interface
Specification, section 13.13, and one operation takes T_swap = 4,228 cycles.
Of these, 3,780 are CAS spacing alone (252 x 5 + 252 x 10).

At the reset values an epoch is 8,192 REF intervals of 3,900 cycles, 31.9 M
cycles. Each REF keeps every bank closed for c(t_rfc) = 295 cycles, which
leaves 8,192 x 3,605 = 29.5 M cycles for segments. Every pair made in one
epoch is restored in the next, so in the steady state an epoch carries as many
unswaps as swaps. To reach 4,096 swaps per epoch the engine therefore needs
8,192 operations of at most 3,605 cycles each. One operation at a time gives 29.5 M / 4,228 = 6,984
operations per epoch, so about 3,490 swaps.

The rate model issues every slot-1 command at its earliest legal cycle under
the rules of the DRAM timing checker, lets a REF that falls due during a
segment wait for its PRE, and starts each operation at least ``t_rp`` after
the previous one's last PRE. Over one epoch it gives 6,983 operations, 3,492
swaps (``python3 model/rrs_rate.py epoch --scheme single``). Both figures
assume no competing traffic in the swapped bank, so the real rate is lower.

No change that keeps one operation in flight can reach 4,096 swaps per epoch,
because its CAS spacing within one bank group alone, 3,780 cycles, exceeds the
3,605 cycles available. Merging segments or shortening the buffer wait before
the first WR acts only on the remaining 448 cycles.

Two operations on banks of different bank groups can overlap, since a CAS to
another bank group needs only c(t_ccd_s) = 2 cycles. Within the 10 KB buffer
each operation then has 128 words, so its segments copy quarter rows of 32
bursts, twelve segments per operation. Both operations start each segment
together, so their RDs interleave, their WRs interleave, the data bus turns
round only where a single operation's would, and the first WR waits
``hazard_cycles`` after the last RD of both. The following table gives the
segment times from ``python3 model/rrs_rate.py segments``.

==============================  ====  ========  =====  ===================
Arrangement                     Read  Read and  Write  Whole
                                      write
==============================  ====  ========  =====  ===================
Half rows, one bank             355   1,049     710    4,228, 1 operation
Quarter rows, one bank          195   569       390    4,616, 1 operation
Quarter rows, two bank groups   197   573       392    4,648, 2 operations
==============================  ====  ========  =====  ===================

Over one epoch the rate model gives 12,756 operations, so 6,378 swaps per
epoch (``python3 model/rrs_rate.py epoch --scheme pair``), 56 % above 4,096.
The second operation is the oldest of the four waiting ones whose bank lies in
another bank group, and only 2 operations in the epoch found none and ran
alone. The engine's share of the data bus rises from 24 % to 44 %, and two
banks are held at a time, each for at most 557 cycles per segment instead of
1,033. An ACT to a claimed row then waits for both operations, so the longest
``sch_ready`` stall (section 18.8) grows from 4,228 to 4,648 cycles plus the
overhead.

The design as built keeps one operation in flight, so its limit of about 3,490
swaps per epoch against 4,096 stays listed. Two operations in flight change the
swap protocol (two claims, two reservations in the RIT, a queue that tags each
read beat with its operation), so the protocol models must be extended and the
change reviewed like any change of the architecture before its RTL is written.

Tracker sweep
-------------

The sweep needs 1,024 operations. ACTs reach the tracker at most every other
cycle (hold (e)), so at least half of the cycles are free, and the sweep ends
within about 2,048 cycles plus the pipeline when ACTs spread over the macros.
The shortest epoch is one REF interval, 3,900 cycles, which leaves about 1,850
cycles of margin. ACTs that all hit one macro can delay that macro's part, and
the flip waits for the sweep, so a late sweep delays the flip but never lets a
stale count revive.

MBIST
-----

March C- takes 10 x 256 = 2,560 cycles per test on every macro at once, and
the result is ready within 2,600 cycles of the start. The clear walk then
takes 256 cycles. Each macro's MISR takes 1,280 reads.

RIT capacity
------------

The RIT holds 8,192 entries in 1,024 sets of 8 ways, so 4,096 pairs at full
load. The reference model fills the RIT with swaps of random rows in random
banks until the first deferral, and counts the swaps held at that point.
Three placement rules were measured over the same 500 seeds with
``python3 model/rrs_ref.py fill --seeds 500 --jobs 3 --policy P``, and
move-chain also with ``--depth D`` for its longest chain. The following table
gives the swaps held and the cost of each rule in the RTL. The costs of the
rules that are not built are estimates.

=====================  =====  ======  =====  ========  ===========================
Policy P               Min    Median  Max    Load at   RTL cost
                                             min
=====================  =====  ======  =====  ========  ===========================
one-move               3,367  3,621   3,782  82.2 %    Frozen RTL
partner-room           3,588  3,929   4,023  87.6 %    About 10 cells
move-chain, depth 1    3,786  3,905   3,992  92.4 %    Not built
move-chain, depth 2    4,016  4,054   4,075  98.0 %    As built (section 6.4)
move-chain, depth 3    4,067  4,081   4,091  99.3 %    Not built
=====================  =====  ======  =====  ========  ===========================

One-move was the rule of the frozen RTL. A swap could move one resident, so
it was deferred when no resident of the blocked entry's candidate sets had
room in its other set, or when an entry was blocked again after the move.

Partner-room adds one rejection to the partner selector: a row whose two
candidate sets are both full is rejected like a remapped row, and the 16th
rejection defers the swap. The remapped check already reads both candidate
sets of each draw, so the rule needs only an AND of the 8 valid bits of each
word. The partner's entry then finds a free way without a move, and the one
move serves the aggressor. Near full load few rows pass, so the 16 draws run
out first. The rule also narrows the partner to rows whose RIT sets have room,
which is a bias that a user who knows the fixed RIT hash keys and the table's
occupancy can predict in part.

Move-chain is the rule of section 6.4, whose search runs one pass per depth
up to the longest chain. At depth 2 the fill test gives the following search
figures. A whole fill's searches take at most about 7 x 6,944 = 48,600
cycles, 0.2 % of an epoch's 29.5 M cycles.

==============================  ===============================
Figure                          Set reads
==============================  ===============================
Longest search of one chain     179, the most that rule allows
Longest reservation             351, of at most 358
Searches of a whole fill        3,994 median, 6,944 most
==============================  ===============================

The search runs before the claim, so no row is locked while it runs, and the
swap requests, unswaps and flip behind it wait. At depth 3 the fill test's
longest chain search reads 1,493 sets and its longest reservation 2,968,
about 21,000 cycles at 7 cycles a read, eight times the bound of section 6.4,
while the aggressor is not yet held.

The chain adds to ``rrs_rit`` a stack of three {table, set, way} entries, the
blocked entry's two candidate sets, a way cursor for each of the two levels,
flags for the pass, the level, the move and the direct set address, a pick
state, and probe, return and move-tag step codes in place of the one move's
search step. A synthesis of ``rrs_rit`` alone with Yosys and ABC on the LVT
cells at SS, with macros as black boxes and no buffering, gives 10,449 cells
and 1,248 flops against 9,817 and 1,180 for the frozen RTL, so the chain and
the walker's restart flag cost about 630 cells, under 1 % of the block
(estimate).

No rule reaches 4,096 at any seed. A full table needs each of the 1,024 sets
to be a candidate set of at least eight entries. With two random candidate
sets per entry, a set is a candidate of 16 entries on average (Poisson), and
about 10 sets fall below eight, so a table of random rows cannot be filled.

The swaps per epoch are the lower of the RIT capacity and the swap rate of
section 18.4. With one operation in flight the rate model gives 3,492 swaps
per epoch, below the RIT's minimum of 4,016, so the engine as built makes
3,492 swaps per epoch, 604 short of 4,096. With one-move the RIT's 3,367 was
the lower figure. Depth 3 would raise the RIT's minimum to 4,067 without
raising the swaps per epoch while one operation is in flight, and it makes
the longest reservation eight times longer, so it is kept only for the
arrangement of two operations in flight (section 18.4), whose rate of 6,378
swaps per epoch exceeds every RIT figure.

Longest stall
-------------

The longest ``sch_ready`` stall is one whole swap, 4,228 cycles plus at most
64 cycles of sequencer overhead at the reset timing, as derived in the
Interface Specification, section 13.13. It exceeds one REF interval.

Threshold to claim
------------------

A row that has reached the threshold is protected from its claim on,
because ACTs to either row of a claimed pair wait in C0 until the commit.
Before the claim the row can still be activated. The longest time from the
ACT that reaches the threshold to the claim is derived here for the
following conditions, which hold in normal operation.

* The swap request queue has a free entry when that ACT is counted.
* No swap is deferred and the walker is not urgent, with at least
  ``unswap_margin`` REFs left in the epoch, while the row waits.
* CTRL.enable stays 1.
* Every forwarded command is legal when it reaches the issue stage, and no
  forwarded request goes to the bank of a claimed pair, as in the full-rate
  conditions of the Interface Specification, section 5.5.

In the longest case the walker has just started an unswap with the queue
empty, and three other rows reach the threshold just before the row, which
takes the last of the four entries. The walker takes the engine only while
no request waits (section 10.1), so no other unswap comes between. Every row
ahead is already remapped, so its swap begins with the unswap of its old
pair (section 7.1). Every swap, the row's own included, has 15 partner
draws rejected before the 16th is taken, and the longest reservation of
section 6.4. The following table gives the stages at the reset timing, with
T_op = T_swap + 64 = 4,292 cycles for one operation from its claim to its
release (Interface Specification, section 13.13).

==============================================  =====  ======  =======
Stage                                           Count  Cycles  Total
==============================================  =====  ======  =======
ACT to the swap request queue (T1 to T4)        1      7       7
Operation in flight                             1      4,292   4,292
Selection and lookup of an aggressor            4      11      44
Unswap of a remapped row ahead                  3      4,292   12,876
Partner draw                                    64     10      640
Reservation                                     4      2,555   10,220
Claim of a row ahead                            3      3       9
Swap of a row ahead                             3      4,292   12,876
Claim of the row                                1      32      32
REF                                             12     296     3,552
Threshold to claim, W                                          44,548
==============================================  =====  ======  =======

A RIT lookup takes 7 cycles from its acceptance to ``op_done``, which are
the acceptance, hash, read with its one wait, data register, compare and
result cycles of the step table of section 6.4. A partner draw adds the
sequencer's draw, request and state cycles, 10 in all. The selection of a
request adds the sequencer's rest and idle cycles and its request cycle
to the aggressor's lookup, 11 in all. A reservation takes at most 2,553
cycles from its acceptance, and its request cycle and the state change of
the claim add 2. A claim takes 3 cycles, because the sequencer trusts the
registered pair check only from the second cycle of the lock. The row's
own claim is allowed 29 more for a RD or WR to its open row accepted just
before the lock (5 cycles to slot 0 and ``hazard_cycles``), and further
requests that the scheduler has queued to the row add the time they need
to leave. A REF that falls due during a segment waits for its
PRE and leaves ``t_rp`` after it, so the next segment's ACT waits
``t_rfc`` after the REF instead of ``t_rp`` after the PRE, which adds at
most c(t_rfc) + 1 = 296 cycles. At most floor(W / 3,900) + 1 = 12 REFs fall
due in W.

From the claim, segment 1 of the row's swap starts once its bank is closed
with ``t_rp`` met. A row that is activated at ``t_rc`` is closed by the
scheduler ``t_ras`` after its ACT, so the swap starts within c(t_rc) + 2 =
50 cycles of the claim, 44,598 cycles after the ACT that reached the
threshold. Two ACTs to one row are at least ``t_rc`` = ``t_ras`` + ``t_rp``
= 192 nCK (48 cycles) apart, and every ACT accepted before the claim has
left when the claim completes, so the row takes at most floor(W / 48) =
928 more ACTs. For a remapped row the first claim is that of its unswap,
which comes 11 cycles after its selection instead of 2,726. The row is then
free again from the unswap's release to the claim of its swap, for the
partner draws and the reservation, at most 2,718 cycles or 56 ACTs, and
those ACTs open its own physical row again.

``make claim-time`` (``tb/unit/run_claim_time.sh``, 124 seconds)
builds this case on the RTL of the request input, hazard window, timing
checker, tracker and sequencer, with a RIT model that gives every lookup 7
cycles, every reservation 2,553 and every commit or removal 17 (two
read-modify-writes by the step table, an estimate), and with the row
activated at ``t_rc`` and a REF every 3,900 cycles. The RIT itself is held to the
reservation bound by ``rrs_rit_tb`` (section 6.4). The following table
gives its figures.

==========================================  ========  =========
Figure                                      Measured  Bound
==========================================  ========  =========
Threshold to claim, cycles                  42,762    44,548
Threshold to segment 1, cycles              42,770    44,598
ACTs to the row after the threshold         732       928
REFs in the wait                            11        12
==========================================  ========  =========

Each operation took 4,551 to 4,555 cycles from its claim to its commit, a
whole swap, one REF and 28 to 32 cycles of segment starts, commit and
release. The run fails with each bound one below the measured figure.

Outside the conditions above no bound holds, for the following reasons.

* With the queue full, the row's count stays at the threshold and its next
  ACT raises the request again (section 5.3). Rows held this way take freed
  entries in the order of their next ACTs, so a stream of other rows at the
  threshold can take every freed entry first. In the same run with the
  queue filled just before the row crossed and six other held rows
  activated as soon as an entry was freed, five of them went ahead, and the
  row waited 79,147 cycles and took 1,342 more ACTs. Each row that goes
  ahead adds a swap and its partner draws, about 7,300 cycles.
* A deferred swap leaves the queue, and its row is raised again at its next
  ACT behind the queue. After a deferral one walker unswap goes ahead of new
  swaps (section 6.4), so each deferral adds one T_op to the wait, and a
  search that fails again defers the swap again.
* An urgent walker goes ahead of new swaps (section 10.1) in the same way.
* A forwarded command that waits at the issue stage for its timing holds
  back every engine ACT and CAS (Interface Specification, section 7.3). In
  the same run with every ACT and PRE of the rows offered 12 cycles before
  it could leave, the row waited 49,212 cycles and took 857 more ACTs, and
  with 40 cycles 71,030 cycles and 1,178 ACTs.
* A threshold ACT whose tracker read is cancelled is counted only when it
  enters T1 again (section 5.5).
* While CTRL.enable is 0 no operation starts, and with two ranks on one
  subchannel the other rank's operations come between (Interface
  Specification, section 14.5).

IR ECO margin
-------------

The IR ECO on the closed database must show a gain of its own, one that a
rebuild of that database could neither give nor hide. The worst static drop
of one design moves between builds: runs r07 and r08, with one grid script
and one workload but their own placements and clock trees, read VDD drops
of 2.634% and 2.554% at the workload's power. They lie 0.08 points apart, which is 0.10 points at
1.25 times the power. A smaller change cannot be told apart from a rebuild,
so the ECO's targets for each rail, at 1.25 times the power-virus power,
are the following.

- The worst drop after the ECO lies at least 0.10 points of the supply
  (0.7 mV) below the figure before it.
- The worst drop after the ECO is at most 2.90%, 0.10 points below the
  specification's 3%.

The second target sets the margin wherever the closed design lies within
0.10 points of the limit or over it. Run r08's VDD drop, 3.19% at 1.25 times
the power, would need a gain of 0.29 points. The ECO's sign-off
configuration holds both targets as goals, which sign-off judges on the
worse rail, and ``scripts/ir_compare.py`` holds each rail to them.

The ECO puts straps over every cell whose drop is at least 92% of its
rail's worst. At a worst drop of 1.9% at the workload's power, the cells
left out lie 0.15 points or more below it, more than the 0.08 points that
the first target asks at that power, so none of them is expected to keep
the rail's worst drop above its target.

Power-virus workload
====================

Traffic
-------

The testbench run ``+test=workload`` is the power virus. Its figure,
requests accepted per 1,000 cycles, is the goal ``bench_requests_per_kcycle``,
and the sign-off takes the activity for power and IR from the same run. The
workload runs at the reset timing of DDR5-8000 with a threshold of 24. After
a warm-up of 4,000 cycles it is measured over 20,000 cycles.

The ACTs go to the rows of four tracker sets, at most four rows in each bank,
so every set sees many more rows than it has ways and the counts climb
through inheritance. The testbench's tracker model predicts each swap
request, and a row is allowed to reach the threshold only while no request
is pending or while one is being copied. One request therefore always waits
behind the running copy, and swaps follow each other. A remapped row is never
allowed to reach the threshold, because its swap would start with an unswap.
Written data keep the alternating background of their beat, so a copied row
still inverts every bit from one beat to the next on the copy path.

Full-rate conditions
--------------------

The scheduler offers a request in every cycle, and each one is legal at the
nCK at which it leaves slot 0 at the minimum latency. It is timed against
its own commands, against the engine commands already shown on slot 1 and
against the engine commands that can still come before it. A request is
chosen 7 cycles before it leaves slot 0 and the last engine commands are
seen that late too, so the scheduler predicts the copy's next RD, WR and PRE
through those cycles, each at the earliest nCK that the engine's own
spacing and the forwarded commands allow. The conditions of the Interface
Specification, section 5.5, then hold, so no forwarded command waits at the
issue stage.

The following table gives the rates at the reset timing, with
c(x) = ceil(x / 4) converting nCK to cycles.

================================  ==========================  ====================================
Limit                             Value                       Consequence for the workload
================================  ==========================  ====================================
Four-activate window              t_faw = 40 nCK, 10 cycles   At most 4 ACTs in any 10 cycles,
                                                              engine ACTs included, 0.4 per cycle
ACT to ACT, other bank group      t_rrd_s = 8 nCK, 2 cycles   No two ACTs in consecutive cycles
ACT to ACT, same bank group       t_rrd_l = 20 nCK, 5 cycles  ACTs rotate over the 8 bank groups
One PRE for each ACT              0.4 per cycle               0.8 of the slot-0 cycles carry ACT
                                                              and PRE
Data commands                     1 - 0.8                     0.2 CAS per cycle
Data bus                          BL16 takes 8 nCK, 2 cycles  0.5 bursts per cycle at most
================================  ==========================  ====================================

The workload's CAS commands use 40% of the data bus. The copy takes its own
share on slot 1, and the forwarded CAS commands go where its spacing leaves
room, as given in the following table. An engine command in cycle u lies at
nCK 4u+2 and a forwarded one in cycle v at 4v.

=================  ===========================  ===================================  ========
Engine phase       Engine CAS                   Forwarded CAS                        Bus used
=================  ===========================  ===================================  ========
Read               RD every c(t_ccd_l) = 5      RD in cycle u+3 only, other bank     80%
                   cycles, 40% of the bus       group, 10 nCK after the engine's RD
                                                and 10 nCK before its next one
Write              WR every c(t_ccd_l_wr) =     WR in cycles u+3 to u+8, other bank  60% to
                   10 cycles, 20% of the bus    group, 2 cycles apart, 2 in 10       80%
                                                cycles (a third keeps the reserve
                                                of closable banks)
Between phases     none                         RD, up to one in every 2 cycles,     up to
                                                until t_rtw before the first engine  100%
                                                WR
=================  ===========================  ===================================  ========

A forwarded WR never meets an engine read phase and a forwarded RD never
follows an engine WR, because t_wtr_s (82 nCK) exceeds the spacing of the
engine's CAS commands. The forwarded WRs also stop t_wtr_l before the
earliest RD of the next segment, so they never delay the copy.

In a read phase every cycle is used, with 4 ACTs, 4 PREs and 2 RDs in each
10 cycles, so a cycle stays empty when no open bank may close. A WR keeps
its bank open for c(t_wrp) = 48 cycles, so a written bank is busy for
c(t_rcd) + c(t_wrp) + c(t_rp) = 80 cycles and any other for c(t_ras) + c(t_rp)
= 48 cycles. With half of the 0.4 ACTs per cycle followed by a WR, 0.2 x 80 +
0.2 x 48 = 25.6 banks are busy. Of the 32 banks, the running copy's bank and
the next swap's bank take no ACT or CAS, which leaves 30. The workload
therefore sends WRs to the youngest open bank and RDs and PREs to the
oldest, limits WRs to 2 in a four-activate window, and lifts that limit
while fewer than four open banks could close.

At the 0.2 CAS per cycle of a read or write phase about 4 + 24 x 0.2 = 9
requests are outstanding, and between phases at most 4 + 24 / 2 = 16, below
``HAZARD_DEPTH`` (section 18.1).

Engine ACTs
-----------

The cycle of a segment ACT follows the sequencer's own state and cannot be
predicted, and an engine ACT just before a forwarded ACT would make that one
illegal. The scheduler therefore sends no ACT from t_rp after the segment's
bank closed until it has seen the segment ACT, about 12 cycles at each
segment start, and fills those cycles with RDs and PREs. The next swap's
bank closes only 32 cycles after the running copy's last PRE, which
covers the commit and the next swap's partner draw and reservation, so its
first ACT follows the bank's PRE after little more than t_rp. The running
copy's bank and the next swap's bank take no ACT or CAS from the cycle in
which the swap request is predicted, so no request meets a running segment
or a claimed row.

Measured rate
-------------

The following table gives the workload's figures in the 20,000-cycle window
on the same RTL, from the sign-off bench run ``test=workload``. The earlier
workload timed its requests at acceptance against its own commands only, so
the engine's copy commands made some of them wait at the issue stage, and
every wait delayed the requests behind it. Its ACT count comes from a copy
of that testbench with one added print.

==========================  ========  ==================  ======  ======  ===========
Workload                    Requests  Per 1,000 cycles    ACTs    Copies  Empty cycles
==========================  ========  ==================  ======  ======  ===========
Timed at acceptance         8,202     410                 2,351   3       not counted
Timed at slot 0             19,982    999                 7,775   5       18
==========================  ========  ==================  ======  ======  ===========

A probe that printed every forwarded command shown later than the minimum
latency found none in the window. The 18 empty
cycles fall at the ends of write phases, where the RDs of the next phase are
still within t_wtr of the last WRs, the four-activate window is full and no
open bank may close yet. The goal of 1,000 is therefore missed by one
request in 1,000, and the miss stays listed with this figure.

Throughput
==========

Engine share of the rank
------------------------

Slot 0 carries forwarded commands only, so the engine takes no command slot
from the scheduler, and one request per cycle is the ceiling of slot 0
itself. Back-to-back swaps take the following shares at the reset timing.
The figures follow from the swap sequence of the Interface Specification,
sections 6.1 and 13.13, with T_swap = 4,228 cycles per swap and every engine
command at its own earliest cycle.

.. list-table::
   :header-rows: 1

   * - Resource
     - Engine per swap
     - Left for forwarded traffic
   * - Slot 0
     - none
     - 1 command per cycle
   * - Slot 1
     - 524 of 4,228 (12.4%)
     - not usable by the scheduler
   * - ACTs (4 per t_faw, 10 cycles)
     - 6 of 1,691
     - 1,685 per swap, 0.399 per cycle
   * - Data bus cycles
     - 1,024 of 4,228 (24.2%)
     - 2,392 (56.6%), 1,196 CAS commands, 0.283 per cycle

A BL16 burst holds the data bus for 8 nCK, 2 cycles. A forwarded CAS on slot
0 and an engine CAS on slot 1 are at least t_ccd_s + 2 = 10 nCK apart in
either order, so every engine CAS among forwarded CAS of the same direction
leaves 4 nCK of the bus idle. A forwarded command of the other direction
costs a turnaround: an engine WR keeps every forwarded RD away for t_wtr_s
(82 nCK), and a forwarded WR before an engine RD would push that RD out by
t_wtr_s, so only RDs fit in the engine's read runs. The forwarded CAS
commands that fit between two successive engine CAS commands, in bank groups
other than the engine's and without moving either engine command, are given
in the following table. The intervals between segments span the PRE, the
next ACT and t_rcd.

====================================  =====  =======  =========  ========
Interval between engine CAS commands  Count  Cycles   Forwarded  Total
====================================  =====  =======  =========  ========
RD to RD in a read run                252    5        1 RD       252
WR to WR in a write run               252    10       3 WR       756
RD to RD, segment 1 to 2, 4 to 5      2      40       18 RD      36
Last RD to first WR, segments 2, 5    2      24       9          18
WR to WR, segment 2 to 3, 5 to 6      2      80       38 WR      76
WR to RD, segment 3 to 4, 6 to 1      2      80       29         58
Per swap                              512    4,228               1,196
====================================  =====  =======  =========  ========

The WR-to-RD interval holds 29 commands in either direction, because the
turnaround t_wtr_s lies inside it wherever the direction changes. The rest of
the bus, 19.2% of the cycles, is lost to the slot offset and the turnarounds.

Highest request rate
--------------------

A stream of bank visits (ACT, k CAS, PRE) issues R = 2a + c requests per
cycle, with a ACTs and c CAS commands per cycle. Beside back-to-back swaps
a <= 0.399 and c <= 0.283, and R <= 1 from slot 0. The following table gives
the highest rate for the kinds of stream that matter here, without refresh.

.. list-table::
   :header-rows: 1

   * - Stream
     - Bound
     - Requests per 1,000 cycles
   * - Any visits, some without a CAS
     - 2 x 0.399 + 0.283 = 1.08, capped at 1
     - 1,000
   * - At least one CAS per ACT (a <= c)
     - 3 c
     - 848
   * - 1 or 2 CAS per ACT, 1.5 on average (the workload's mix)
     - 3.5 c / 1.5
     - 660
   * - The workload's own pacing while a copy runs (CAS 16 nCK apart, at
       most 3 ACTs per t_faw)
     - 3.5 x 0.25 / 1.5
     - 583

So 1,000 requests per 1,000 cycles beside back-to-back swaps is reachable,
but only by a stream of about 0.399 ACTs and 0.203 CAS commands per cycle
(about half the visits carry one CAS) whose CAS commands keep to the engine's
phases: RD during the engine's read runs and WR during its write runs, in
other bank groups, and in the cycles that the table above leaves free. The
31 banks outside the swap can carry it: a visit with a WR holds its bank for
c(t_rcd) + c(t_wrp) + c(t_rp) = 80 cycles, one without a CAS for 48, so about
0.48 ACTs per cycle fit. Note that the figure is the integer part of
1,000 times the requests over the 20,000-cycle window, so 1,000 needs a
request in every cycle of the window.

Engine issue rule
-----------------

A third attempt on the rate changed the slot-1 issue rule so that an
engine ACT, RD or WR leaves only where it pushes back no forwarded command
in C1 to C4, with a limited yield so that each swap still ends. With the
earlier workload the sign-off bench rose from 410 to 484 requests per 1,000
cycles. With the full-rate workload of section 19 the rule changes nothing
(999 before and after, ``sh tb/run.sh`` on both RTL versions), because that
stream already leaves the engine its cycles. The rule costs about 143 flops
and 5,500 gates in the hazard window (generic synthesis, estimate), so it
is not taken into the design.
