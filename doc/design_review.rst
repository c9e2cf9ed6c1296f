==========================================
Sparrow-RRS Design Review
==========================================

.. sectnum::

Findings
========

The following table gives each fault found by working concrete cases through
the architecture, with its severity, the fix or the reason for none, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Claim on an open bank
     - A whole-swap bank claim holds the scheduler's RD to a bank that the
       aggressor's ACT left open, and the PRE that would close it waits
       behind that RD, so the rank deadlocks.
     - serious
     - The bank is owned only during a copy segment, which starts with the
       bank closed, ``t_rp`` met and no request to it outstanding.
     - ``make model``. ``+test=swap`` sweeps an ACT, RD and PRE to the bank
       across the start of segment 1, decided on a PRE and on a RD's
       window, and the monitor checks in every run that no scheduler
       command reaches a segment's bank and that no segment starts within
       ``hazard_cycles`` of a RD or WR to its bank
   * - Forwarded commands not timed
     - A forwarded RD one cycle after an engine WR leaves 20 nCK after it,
       against a write-to-read spacing of over 68 nCK.
     - serious
     - One timing checker holds both slots from actual issue cycles.
       Forwarded latency is variable and the scheduler's data are matched by
       the tag in the pass-through field.
     - Protocol monitor in every run, ``+test=timing``
   * - RIT cannot take every swap
     - The commit finds no free way after the rows were copied, so the
       logical row reads its partner's data.
     - serious
     - Both ways are reserved before the claim, with at most one resident
       moved at the RTL freeze and a chain of up to two moves since (the
       move chain rows below). Otherwise the swap is deferred and the walker
       goes first.
     - Reference model fill test. ``+test=capacity`` checks each
       placement and the deferral point against the placement rules and
       activates the moved resident every other cycle during its move. Only
       one move occurs before the first deferral, so one phase of that
       sweep is covered
   * - Claim stops the input
     - A request to a claimed bank blocks the other 31 banks for a whole
       swap, about 26 requests per 1,000 cycles.
     - serious
     - Requests to the bank wait only while a segment runs. Only ACTs to the
       two claimed rows wait from claim to commit.
     - ``+test=swap`` sweeps an ACT to the aggressor across the claim, ACTs
       to both rows across the release and writes to both rows after
       segment 2, and the monitor checks in every run that no ACT to a
       locked row leaves during a copy. ``+test=workload`` measures the
       rate
   * - Window residency
     - With every request kept to ``hazard_cycles`` after issue, depth 16
       gives about 0.76 requests per cycle, and tWR in the window needs 51
       entries.
     - serious
     - ACT, PRE, PREA and REF leave at issue. RD and WR stay without tWR.
       The depth must be at least 18 at the reset timing.
     - ``+test=workload``, ``+test=latency``
   * - MBIST during traffic
     - A start with live pairs overwrites the RIT, and rows read each
       other's data.
     - serious
     - A start is taken only while idle after the clear walk and before the
       first request. Otherwise it is ignored with a sticky flag.
     - ``+test=mbist``
   * - Core reset alone
     - A request is accepted at the edge after ``rst_n`` falls and then
       erased, and a write burst stops half way.
     - serious
     - ``sch_ready`` and the PHY valids fall at once with the reset. The
       scheduler issues PREA and reinitializes the rank.
     - ``+test=reset_core``, ``+test=resets_min``
   * - Macro power counted twice
     - The kit's placeholder macro power and the specification's macro power
       add to 61.7 mW against 25 mW.
     - serious
     - The sign-off reads run-time macro views without the placeholder power
       groups (``make macro-lib``), so each macro draws only the
       specification's power. The M8 and M9 mesh gains a second pair
       of 2.0 um straps midway between bump rows and columns.
     - Sign-off ``power`` passes on run r07 (48.6 mW); ``ir`` fails, VDD
       2.634% and VSS 2.474% against 2.4%. With the denser mesh written
       onto a copy of r07, ``ir`` reads 2.107% and 1.802%
       (runs/r07_first_routed_gds.rst); open until a flow run builds it
   * - Gated clock branches
     - Balancing many gated branches breaks the 350 ps insertion limit, and
       leaving them unbalanced breaks the 80 ps skew.
     - serious
     - 38 coarse gates made SLVT, SLVT clock buffers and the SRAM clock pins
       moved onto register leaves, each SRAM with a buffer of its own. Free
       leaves are not delayed yet. On run r08's routed and extracted
       database ``clk`` misses both limits at every corner (491.7 ps and
       210.6 ps at SS).
     - ``make clock-tree`` on run r08 (runs/r08_clean_checkout.rst); still
       open
   * - Checkerboard bumps
     - Every bump column holds both nets, so one M9 strap cannot feed both.
     - minor
     - A VDD and a VSS M9 strap run side by side under each bump column.
     - ``make check-bumps`` on run r07's routed database, and sign-off ``ir``
       fed from those 120 points a rail on run r07
   * - Two ranks on one subchannel
     - Two engines on one shared bus each find their own command legal, so
       an engine RD and the other rank's forwarded RD overlap on the data
       bus.
     - serious
     - None in this block, which has no grant input. The Interface
       Specification, section 14, states what an arbiter outside must
       guarantee with the existing ports: one forwarded command per slot,
       engine commands only from the engine that holds CTRL.enable,
       rank-to-rank spacing, non-target termination and the hand-over of
       the grant. The case stays open until such an arbiter is built.
     - Nothing covers it yet
   * - Slot spacing in core cycles
     - An engine RD in slot 1 of cycle 0 and a forwarded RD in slot 0 of
       cycle 2 are 6 nCK apart, which a count in core cycles passes.
     - serious
     - The checker and the bench's monitor measure every spacing in nCK,
       with slot 1 at 4t+2.
     - ``+test=timing``, protocol monitor. ``+test=latency`` offers a RD
       one to four cycles after an ACT to the same bank and to another
       bank and checks the physical row
   * - Busy bank starves a claimed swap
     - Alternating ACTs to two other rows of the claimed bank keep it open
       whenever ``t_rp`` is met, so a segment starts only after a REF.
     - serious
     - After ``seg_wait`` cycles, ACTs to the bank wait until the segment
       starts, while RD, WR and PRE flow.
     - ``+test=swap`` alternates ACTs to two other rows of the claimed
       bank, each ``t_rp`` after the PRE, and bounds the swap by the whole
       swap time plus six times ``seg_wait`` and the bank's drain, plus 64
       cycles
   * - Replacement discards counts
     - Two rows that evict each other in a full set each restart at 1 and
       never reach the threshold.
     - serious
     - A replacing entry takes the evicted count plus 1, and a request sets
       the count to the lowest of the other ways.
     - Reference model. ``+test=latency`` alternates two rows in the last
       way of a set whose other seven ways stay below the threshold, and
       checks that the predicted row is swapped at the predicted ACT and
       not before
   * - Single epoch bit revives counts
     - A set untouched for one epoch reads as valid two epochs later, with
       old counts under a discarded key.
     - serious
     - The tracker sweeps every set after each flip, and the flip waits for
       the sweep.
     - ``+test=epoch`` fills a set one ACT short of the threshold, and after
       the second flip under the same key a row of that set must take the
       whole threshold again before it is swapped
   * - Stall of a whole swap
     - An ACT to a claimed row holds the input, REF included, until the
       commit, far longer than one segment.
     - serious
     - The longest stall is stated as one whole swap, 4,228 cycles at the
       reset timing. The scheduler's time-outs and refresh margin must cover
       it.
     - ``+test=stall`` holds an ACT to the aggressor from the claim and
       checks that ``sch_ready`` stays low for at least a whole swap and at
       most the whole swap, 64 cycles and the bank's drain
   * - Tracker ACT lost to a full write queue
     - ACTs to distinct sets of one tracker macro every other cycle, with a
       restore to the same macro between them, fill its write queue. The
       queue then retires an entry over the T2 read of the next ACT, the read
       is cancelled and that ACT is never counted.
     - serious
     - Changed after the RTL freeze. A cancelled ACT enters T1 again in the
       next cycle without an ACT, ahead of restore and sweep operations, and
       up to two wait in retry slots. Hold (e) and the missing write four
       cycles after each cancel keep the waiting ACTs at two or fewer.
     - ``tb/unit/run_directed.sh``: ``rrs_tracker_retry_tb`` runs that
       traffic on 64 sets with four seeds and checks every count, and
       ``rrs_tracker_retry_bound.py`` searches every cycle pattern of the
       two rules. ``+test=tracker_dropped_act`` reaches the case at the top
       through a deferred swap's restore read and checks that each row swaps
       at its predicted ACT; it failed on the RTL before the change.
       ``make unit``: ``rrs_tracker_tb`` predicts the T1 operation of every
       cycle by the retry rule, compares it with the read stage, counts the
       ACTs in that order and checks the table and the requests, with ACTs
       to distinct sets of one macro every other cycle and restores between
       them (389 reads cancelled, all retried). It fails on a copy of the
       tracker without the retry and on one that lets a restore enter ahead
       of a retried ACT. It also keeps each macro's write queue as a set
       list and requires a read to be cancelled exactly when the write
       cannot merge into a full queue (section 2, mutant 91)
   * - Register write repeated by a core reset
     - A write of 1 to STATUS bit 5 is acknowledged with ``reg_req`` still
       high, and a core reset follows. After it the core sees the request
       level high and its own done level cleared, so it performs the write
       again and clears STATUS.mbist_rejected, which was set in the first
       cycle after the reset.
     - serious
     - Changed after the RTL freeze. After a core reset the ``clk`` side
       serves a request only once it has seen the request level low. The
       ``clk_reg`` side drops an unacknowledged request while it sees the
       core reset and raises it again after, so that access is performed
       once, from the reset values. A register reset alone still performs a
       held write twice, which stays open.
     - ``tb/unit/run_directed.sh``: ``rrs_reg_w1c_tb`` moves a core reset
       through a held STATUS write in 0.7 ns steps at five clock phases,
       sets both W1C bits in the first cycle after each reset, and checks
       that a write acknowledged before the reset is not performed again
       and that none is performed twice after it. ``+test=reg_w1c_repeat``
       holds ``reg_req`` across a core reset for STATUS, CTRL and THRESHOLD
       writes and an MBIST start; it failed on the RTL before the change
   * - Move chain: walker scan passes a moved entry
     - The walker's scan keeps its position between the operations that
       run while it waits. With the scan at set 100, a previous-epoch pair
       has its two entries in hash A set 300 and hash B set 400, and their
       other sets are hash B set 50 and hash A set 60. Reservations of later
       swaps move both entries into those sets, the scan ends without
       finding them, ``walker_done`` rises and the flip follows. Both entries
       then carry the new epoch's bit, so the pair is restored one epoch
       late and STATUS.walker_busy is low while old entries remain. One move
       per swap can do this as built, and a chain of up to six moves per
       swap makes it common near full load.
     - serious
     - Changed after the RTL freeze. A move of an entry whose epoch bit
       differs from the current one, into a set below the scan position
       while the walker is busy, sets a flag. A scan end with the flag set
       restarts the scan instead of ending the walk.
     - ``make model``: ``rrs_walker.m`` takes the flip at the walker's scan
       end, and its mutant W1, the walker as built, fails with a
       previous-epoch entry at the flip. ``+test=epoch`` repeats that
       counterexample with two blocked swaps that move both entries of a
       previous-epoch pair below the scan while the walker waits at a third
       pair, and requires the pair restored once STATUS.walker_busy is low.
       It failed on the walker as built

   * - Move chain: time of a reservation
     - Each of the two new entries may use one chain, so a reservation reads
       up to 2 x 1,488 = 2,976 sets, 15,000 to 18,000 cycles with hold (e),
       not the 7,500 to 9,000 of section 18.7. The swap requests behind it,
       the walker's unswaps and the epoch flip wait as well. The aggressor
       is not held before the claim, so at ``t_rc`` (48 cycles) it takes
       about 375 more ACTs, 73 % of the reset threshold of 512. The RIT
       keys are fixed, so a user can aim aggressors at full sets to force
       long searches.
     - serious
     - Changed after the RTL freeze. The chain is limited to depth 2,
       because one operation in flight already caps the rate below the
       capacity (next row). A reservation then makes at most 358 set reads
       and ends within 2,553 cycles of its acceptance, in which the
       aggressor takes at most 54 more ACTs at ``t_rc`` (section 6.4). The
       longest time from the threshold to the claim, with an unswap in
       flight and three remapped rows ahead in the queue, is 44,548 cycles
       or 928 more ACTs at the reset timing (section 18.9), and the
       integration notes give THRESHOLD from it.
     - ``make unit``: ``rrs_rit_tb`` fills every way of the table except
       one way in each of two hash B sets, which only the last probe of
       each entry's chain search reaches, and holds an ACT against every
       macro access of the reservation. It measures 356 set reads (the
       reference rule's count, bound 358) and 2,553 cycles from acceptance
       (bound 2,553, 376 of them waits), and fails with either bound one
       lower. ``+test=capacity`` prints the set reads of the chains that it
       builds (37 for its chain of two moves). ``make claim-time`` builds
       the longest case from the threshold to the claim on the RTL of the
       input, window, checker, tracker and sequencer with a RIT model of
       the longest lookup and reservation, and measures 42,762 cycles and
       732 more ACTs against 44,548 and 928. It fails with each bound one
       lower

   * - Move chain: gain above the swap rate
     - With one operation in flight the engine makes about 3,492 swaps per
       epoch (``python3 model/rrs_rate.py epoch --scheme single``), so
       move-chain's minimum of 4,067 gives 3,492, not a shortfall of 29.
       Depth 2 gives a minimum of 4,016 with a longest search of 176 reads,
       and depth 1 gives 3,786 with 16, both above that rate
       (``python3 model/rrs_ref.py fill --seeds 500 --policy move-chain``
       with CHAIN_DEPTH set to 2 and to 1).
     - minor
     - Changed after the RTL freeze. Section 18.7 states the swaps per epoch
       as the lower of the RIT capacity and the rate, 3,492 with one
       operation in flight, and the depth is set to 2 from the rate of the
       sequencer that is built. Depth 3 is kept only with two operations
       in flight.
     - Reference model fill test at depths 1, 2 and 3 (``--depth D``) and
       rate model
   * - Move chain: reserved way taken by the partner's chain
     - The free test of a move in ``rrs_rit`` does not mask the aggressor's
       reserved way. One move is safe because the whole reservation is then
       tried again, but a chain keeps the aggressor's way. A partner chain
       that ends in the set of that way, with the way the lowest free one,
       writes a resident into it, and the commit finds the way valid, skips
       the aggressor's entry and leaves its row reading the partner's data.
     - serious
     - Changed after the RTL freeze. The reserved-way mask of the placement
       applies to every free-way test of the partner's chain, in the search
       and in each move.
     - ``+test=capacity``, case ``reserved_way``: the partner's candidate
       sets are filled so that its only allowed chain runs through the
       aggressor's hash A set, whose last free way the aggressor holds, and
       the partner is drawn at a planned cycle from the LFSR. A free test
       without the mask takes that way instead. The run fails on the RIT as
       built, which defers the swap

   * - Move chain: moves away from the blocked row's sets
     - The clear step of a move addresses the blocked row's candidate set,
       which holds only the first resident of a chain. A deeper resident's
       old way lies in another set, and a return to a set has only its
       index, so the old way is not cleared and the entry stays in two sets.
     - serious
     - Changed after the RTL freeze. The read and clear steps take
       {table, set, way} from the chain stack through a registered
       set-address input of the maintenance address. Every move reads both
       words again, checks the source tag and an empty destination, keeps
       the valid, epoch and partner bits, takes the new set's tag, and sets
       ``error`` otherwise. The ``error`` flag is not brought to a register
       or port.
     - ``+test=capacity``, case ``chain``: a chain of two moves of
       previous-epoch residents, both activated in turn through the
       reservation, with the row of every ACT checked and both moved pairs
       restored by the walker. Case ``reset_move`` asserts ``rst_n`` for 16
       cycles at ten points in the last 48 cycles before the copy of a
       one-move reservation, which the ports cannot place between the two
       writes. The run fails on the RIT as built. ``make model`` runs the
       pipeline model with a chain of two moves, whose mutant P6 moves the
       head first and fails with a stale translation. No run has a chain of
       three moves

   * - Move chain: rule not in the specification
     - Section 6.4 gives only the one move. The chain rule is in section
       18.7 and leaves out that the aggressor's way stays fixed while the
       partner chains, that the last move takes the lowest free way that is
       not reserved, that a move keeps the epoch bit, and the bound on the
       reservation time, so the bench cannot predict placements and
       deferrals from it.
     - minor
     - Changed after the RTL freeze. Section 6.4 carries the chain rule in
       full, in the order of the reference model, with the bound on the
       reservation time, and section 18.7 keeps only the figures.
     - ``+test=capacity`` carries the reference model's reservation rule at
       depth 2 and checks every swap's outcome against it, for one
       entropy seed per case. Placements and moves are seen only through
       deferrals, the RIT entry count, the row of every ACT and the
       walker's restores. ``make unit``: ``rrs_rit_tb`` carries the rule as
       a model and checks the outcome, the set reads and every table word of
       each reservation against it, for one move, a chain of two moves whose
       head is activated during its move, and a refusal with every set of
       both searches full. It fails on a copy of the RIT whose search stops
       at one move
   * - Late engine command
     - The monitor checked engine commands only against minimum spacings,
       so a slot-1 RD held back one cycle after a slot-0 WR of another bank
       group, with ``t_wtr_s`` at 2 nCK, passed every run while the copy
       slowed down.
     - minor
     - The monitor requires every engine CAS and PRE of a segment to leave
       in the first cycle in which it is legal, but not before 2 cycles
       after the previous engine command, because the sequencer forms its
       next command in the cycle after an issue. The specification does not
       state that turnaround yet.
     - Monitor in every run. ``+test=slot1_earliest_issue`` meets engine
       RDs with forwarded WRs of another bank group in one cycle, and fails
       on a copy of the RTL with that one-cycle delay planted in the checker.
       Its last copy bounds the wait of sparse forwarded WRs beside engine
       RDs at 9 cycles (8 measured), which holds only while the engine
       yields to a waiting forwarded command. ``make unit``:
       ``rrs_timing_tb`` checks the same-cycle rules with the slot-1
       command in each of the 32 banks (section 2, mutant 27)
   * - Moved resident and the walker
     - A reservation moves a current-epoch resident while the walker waits
       on a previous-epoch pair. If the move writes the epoch bit that the
       walker's scan loaded last, the walker reaches the moved entry later
       in the same scan and restores a pair of the current epoch.
     - serious
     - The move writes the resident's own epoch bit.
     - ``+test=walker_moved_resident`` keeps swap requests waiting through
       epoch 2 until a move, then checks that only the old pair is
       restored, that the moved row still translates and that every epoch-2
       pair is restored after the next flip. A copy of the RTL whose move
       keeps the scan's epoch bit fails it
   * - Reserved command in the issue queue
     - A reserved command that names the claimed pair's bank and row waits
       in the issue queue behind a stalled command. A pair check that takes
       it for a bank command holds segment 1 until it leaves.
     - minor
     - Reserved codes belong to no bank, and the pair check ignores them in
       every queue slot.
     - ``+test=claim_queue_slot`` puts such a command behind an ACT stalled
       by ``t_rfc`` in each of the 18 queue slots, and checks the start of
       segment 1 against a round whose command names another bank. A copy
       of the RTL that compares one slot's reserved command as a RD fails it

   * - Threshold with a full swap request queue
     - Four rows wait in the swap request queue when a fifth reaches the
       threshold. Its count stays at the threshold and it is raised again
       only at its next ACT. After each commit the freed entry goes to
       whichever held row is activated first, so other rows at the
       threshold, activated more often than the row, can keep it out
       while the row itself is activated at ``t_rc``.
     - serious
     - None in the design yet. Section 18.9 bounds the wait only while the
       queue has room at the threshold, and the integration notes give
       THRESHOLD for that case only.
     - ``make claim-time`` with six held rows activated as soon as an entry
       is freed: five go ahead, and the row waits 79,147 cycles (1,342
       more ACTs) against the bound of 44,548

   * - Forwarded commands early at the issue stage
     - A scheduler that offers each ACT and PRE of a hammered row before
       its timing allows leaves it waiting at the issue stage, where every
       engine ACT and CAS yields to it, so each swap ahead of the row takes
       longer.
     - serious
     - None in the design. The issue rule gives forwarded commands
       priority, and section 18.9 holds only while every forwarded command
       is legal when it reaches the issue stage.
     - ``make claim-time`` with ACTs and PREs offered 12 and 40 cycles
       early: 49,212 and 71,030 cycles from the threshold to the claim
       (857 and 1,178 more ACTs) against the bound of 44,548

   * - Walker priority after a deferral
     - Section 6.4 and the Interface Specification let the walker go ahead
       of new swaps after a deferral until its pairs are restored. The
       sequencer clears the deferral after the walker's first unswap, so a
       waiting swap request then takes the engine while previous-epoch
       pairs remain.
     - minor
     - None yet. Either the specification states the one unswap or the
       sequencer keeps the deferral until the walker is done. Neither rule
       bounds the time from the threshold to the claim after a deferral.
     - Nothing runs the case. Found by reading ``rrs_swap_seq``

The bench runs named above pass on the design with the changes after the
freeze (``sh tb/run.sh``, 12 of 12), and each of the new runs failed on the
RTL before its change. The protocol models pass with ``make model``. Run r08 reached a GDS with its detailed routing
stopped before it converged. On its routed and extracted database the IR
drop misses its limit, and ``clk`` misses both the insertion and the skew
limit at every corner, so both rows stay open. A claim that lets one ACT to the
aggressor pass in the claim cycle still issues that ACT before segment 1,
so the sweep at the claim sees only the order and the data at the ports,
not the exact claim cycle.

The rows on the move chain review the placement rule of section 6.4, which
the RTL builds at depth 2 after the freeze. Their last column names the
runs that cover them. The time from the threshold to the claim is derived
in section 18.9 and covered by ``make claim-time`` for normal operation.
The last three rows stay open.

Surviving mutants
=================

Sign-off's mutant check on the current RTL and top-level bench catches 28 of
30 mutants over all modules and 18 of 20 in control logic. It runs only
benches of the top (an extra bench must instantiate ``sparrow_rrs``), so the
unit tests and proofs below do not count for it, and the four mutants stay
survivors there. Each unit test failed on a copy of its unit with the mutant
applied by hand and passes on the RTL. The following table gives each
survivor with its test, the result, and the top-level run that could catch
it with the stimulus that run needs.

.. list-table::
   :header-rows: 1
   :widths: 20 26 22 32

   * - Mutant
     - Test
     - Result
     - Top-level run and stimulus
   * - 2: ``scan_done`` held at 1 in the walker's pair capture
       (``rrs_unswap``), so the pair registers load in every cycle of the
       scan state
     - ``make formal``: the walker offers the scan result of its last
       scan-state cycle whenever ``unswap_valid`` is high (k-induction,
       depth 4), and no register or output of the sequencer depends on the
       pair while ``unswap_valid`` is low (equivalence, 741 points). Each
       proof rejects a bad input
     - Both proofs pass. The pair buses go only to the sequencer, so the
       mutant changes no output of the top from a reset or a zero start.
       That last step is reasoning on ``sparrow_rrs.v``, not a proof of
       the whole top. Sign-off's check did not prove it
     - None, because no input sequence gives a different output
   * - 27: bit 1 of the t_wtr choice inverted for bank 29 in the slot-1
       check after a slot-0 command (``rrs_timing``). A slot-1 RD to bank 29
       is then legal in the cycle of a slot-0 WR to another bank group, and
       a WR to bank 28, 30 or 31 holds it for ``t_ccd_l_wr`` instead of
       ``t_wtr_l``
     - ``make unit``: ``rrs_timing_tb`` runs its rules between banks with
       the second command moved to each of the 32 banks, at 0 to 11 nCK
     - Fails on the mutant in 36 directed runs (WR to RD at banks 25 and
       29, and at 28 and 29) and in 5 random checks. Passes on the RTL
       (376,482 checks)
     - ``+test=slot1_earliest_issue`` with its copy in bank 29 instead of
       bank 3, beside forwarded WRs to a bank of another group at a
       ``t_wtr_s`` above 2 nCK, as in its 12 nCK copy. The monitor then
       sees an engine RD 2 nCK after a forwarded WR
   * - 91: a T4 write that merges into a full write queue of tracker macro
       3 is still taken as an overflow, so it cancels the T2 read of that
       macro (``rrs_tracker``)
     - ``make unit``: ``rrs_tracker_tb`` keeps each macro's write queue and
       checks every cancel against it, with a scenario per macro that
       merges writes into a full queue beside T2 reads
     - Fails on the mutant with 19 reads cancelled beside merging writes in
       macro 3. Passes on the RTL (4,315 checks, 7 to 15 such merges per
       macro)
     - No current run. The retried ACT is still counted once, so only the
       cycle or the order of swap requests changes. The stimulus is ACTs
       every other cycle to rows of macro 3 under the epoch key, a few hot
       sets among new ones, restores in the free cycles, and two rows that
       cross the threshold a few ACTs apart. The bench then needs a cycle
       model of T1 to T4 and the write queues to predict their order
   * - 96: the reset of ``seed_load`` lost in ``rrs_epoch`` (sign-off names
       the reset net after the bank table's input), so a rekey in
       the cycle in which a reset is first sampled gives a seed load in the
       reset's first cycle
     - ``make unit``: ``rrs_epoch_tb`` starts a 16-cycle reset in the cycle
       of the first entropy value and in the cycle of a flip, and requires
       no seed load, flip or key during the reset and after it
     - Fails on the mutant in both cases. Passes on the RTL (79 checks)
     - None within the specification's reset. The partner LFSR is reset in
       the reset's second cycle, and its reset wins over the load, and
       ``seed_load`` is 0 from that cycle on. ``rst_n`` lasts at least 16
       cycles, and outside ``test_mode`` the synchronizer stretches any
       pulse to two cycles or more. Only ``rst_n`` low for one edge with
       ``test_mode`` high, in the cycle of a rekey, shows it as another
       partner row at the next swap, and that breaks the minimum length
