==========================================
Sparrow-RRS Interface Specification
==========================================

.. sectnum::

Design
======

Sparrow-RRS is the randomized row-swap engine of a DDR5 memory controller.
One engine serves one rank. It sits between the command scheduler and the PHY
interface, runs on the 1.0 GHz core clock ``clk`` (the DRAM clock at a 1:4
gear ratio) and forwards every scheduler command to the PHY in order. An ACT
has its row translated through the row indirection table (RIT). RD, WR and PRE
go to the physical row that the bank's last forwarded ACT opened.

The engine counts ACTs per logical row. When a row reaches the programmed
threshold, the engine draws a random partner row in the same bank, exchanges
the contents of the two rows with its own commands on a second command slot,
and records both directions in the RIT. At each epoch the previous epoch's
pairs are swapped back on idle bus cycles. The scheduler does not know about
swaps, so the engine times every command on both slots itself, and forwarded
commands can be delayed.

This document gives everything that is seen at the ports and registers. The
internal structure is described in the Sparrow-RRS Design Specification.

The engine assumes that the rank's command bus and data bus are its own. Two
ranks that share a subchannel each need their own engine, and their commands
and data bursts can then collide, because neither engine sees the other's
commands and the PHY ports carry no grant. Section 14 states what an arbiter
outside the engines must guarantee, using the existing ports. The arbiter is
not part of this block and has not been built or tested.

Ports
=====

The following table lists the ports of the top module ``sparrow_rrs``. Every
output is driven by a register of its own clock. ``sch_ready``,
``phy_cmd0_valid``, ``phy_cmd1_valid`` and ``phy_wr_valid`` are also forced low
at once while ``rst_n`` is asserted (section 12.1).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register-domain reset, active low
   * - ``sch_valid``
     - in
     - 1
     - ``clk``
     - Scheduler request valid
   * - ``sch_ready``
     - out
     - 1
     - ``clk``
     - Engine can accept a request (registered)
   * - ``sch_req``
     - in
     - 80
     - ``clk``
     - Request (section 4)
   * - ``phy_cmd0_valid``
     - out
     - 1
     - ``clk``
     - Forwarded command valid, slot 0
   * - ``phy_cmd0``
     - out
     - 80
     - ``clk``
     - Forwarded request with the physical row
   * - ``phy_cmd1_valid``
     - out
     - 1
     - ``clk``
     - Engine command valid, slot 1
   * - ``phy_cmd1``
     - out
     - 37
     - ``clk``
     - Engine command, bits [36:0] of the request format
   * - ``phy_rd_valid``
     - in
     - 1
     - ``clk``
     - One beat of read data of an engine RD
   * - ``phy_rd_data``
     - in
     - 320
     - ``clk``
     - Read data beat
   * - ``phy_wr_valid``
     - out
     - 1
     - ``clk``
     - One beat of write data of an engine WR
   * - ``phy_wr_data``
     - out
     - 320
     - ``clk``
     - Write data beat
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - Register access request, 4-phase
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - Register access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_ent_req``
     - out
     - 1
     - ``clk_reg``
     - Entropy pull request, 4-phase
   * - ``reg_ent_ack``
     - in
     - 1
     - ``clk_reg``
     - Entropy pull acknowledge
   * - ``reg_ent_data``
     - in
     - 64
     - ``clk_reg``
     - Entropy value, held while ``reg_ent_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, 0 in functional and MBIST use
   * - ``test_se``
     - in
     - 1
     - ``clk``
     - Scan enable, also the clock gates' test enable
   * - ``test_si``
     - in
     - 17
     - ``clk``, ``clk_reg``
     - Scan inputs, chains 0 to 15 on ``clk``, chain 16 on ``clk_reg``
   * - ``test_so``
     - out
     - 17
     -
     - Scan outputs (tied low in RTL, stitched after placement)
   * - ``test_mbist``
     - in
     - 1
     - async
     - A rising edge starts MBIST
   * - ``test_mbist_done``
     - out
     - 1
     - ``clk``
     - High from the end of a test until the next start
   * - ``test_mbist_fail``
     - out
     - 1
     - ``clk``
     - Result of the last test, valid while ``test_mbist_done`` is high

The port groups sit on the edges given in the following table, with the
external delay that the specification allots to the logic outside the block.

============================  ================  ==========================
Group                         Edge              External delay
============================  ================  ==========================
``sch_``                      north             400 ps in and out
``phy_``                      east              500 ps in and out
``reg_``, ``reg_ent_``        south             2.2 ns in and out
``test_``                     south             2.0 ns, scan shift only
clocks and resets             southwest corner  asynchronous resets
============================  ================  ==========================

Clocks and command slots
========================

One core cycle ``t`` spans DRAM clocks (nCK) 4t to 4t+3. A DDR5 command takes
two DRAM clocks, so one core cycle holds two command slots. A command on slot
0 in cycle ``t`` is at nCK 4t, and a command on slot 1 in cycle ``t`` is at
nCK 4t+2. Every DRAM spacing in this document is measured in nCK between these
issue points, including the 2 nCK slot offset. For example, an engine RD on
slot 1 in cycle 0 (nCK 2) followed by a forwarded RD on slot 0 in cycle 2
(nCK 8) is 6 nCK apart, not 8.

Slot 0 carries forwarded commands only and slot 1 carries engine commands
only. Each slot carries at most one command per cycle.

A row is 256 beats of 320 bits (10 KB including ECC). A BL16 burst moves 2
beats, so a row holds 128 bursts and half a row holds 64. Half ``h`` (0 or 1)
of a row is the 64 bursts at columns h*1024 + 16*i for i = 0 to 63.

Request format
==============

Requests on ``sch_req`` and forwarded commands on ``phy_cmd0`` use the
following 80-bit format. ``phy_cmd1`` carries bits [36:0] of the same format.

=========  ============  ===============================================
Bits       Field         Contents
=========  ============  ===============================================
[3:0]      cmd           Command code (table below)
[6:4]      bg            Bank group
[8:7]      ba            Bank within the group
[25:9]     row           Row address, 17 bits
[36:26]    col           Column address, 11 bits
[79:37]    pass          Pass-through field, 43 bits, holds the data tag
=========  ============  ===============================================

The bank index is {bg, ba}, which gives 32 banks. The command codes are given
in the following table.

========  =========  ============================================================
Code      Command    Row field on ``phy_cmd0``
========  =========  ============================================================
1         ACT        Physical row from the RIT
2         RD         Physical row that the bank's last forwarded ACT opened
3         WR         Physical row that the bank's last forwarded ACT opened
4         PRE        Physical row that the bank's last forwarded ACT opened
5         PREA       Unchanged
6         REF        Unchanged
0, 7-15   reserved   Unchanged
========  =========  ============================================================

For RD, WR and PRE the scheduler's row field is ignored. Every other field,
and the pass-through field of every command, is forwarded unchanged. The
engine never reads the pass-through field. Reserved codes are forwarded in
order without translation, counting or timing checks, and belong to no bank.
PREA and REF count as requests to every bank. A bank that has seen no ACT
since reset reports row 0.

Engine commands on ``phy_cmd1`` are ACT, RD, WR and PRE only. An engine ACT
carries the physical row to open, with col 0. An engine RD or WR carries the
open row and the burst's column. An engine PRE carries the open row, with col
0.

Forwarded commands
==================

Acceptance and order
--------------------

A request is accepted at a rising edge of ``clk`` at which ``sch_valid`` and
``sch_ready`` are both high. The engine samples ``sch_req`` only at such an
edge, so the scheduler may change or withdraw a request that has not been
accepted. Accepted requests leave on slot 0 in the order of acceptance, each
with ``phy_cmd0_valid`` high for exactly one cycle.

Latency and the data tag
------------------------

A request accepted at edge ``t`` drives ``phy_cmd0_valid`` from edge t+5 when
it waits nowhere. This is the minimum latency. A request waits longer when a
hold of section 5.4 applies at the head of the input, when the DRAM timing
checker finds it illegal (section 7), or when an older request waits. The
forwarded latency is therefore variable and has no fixed upper bound. Read
data of forwarded RDs and write data of forwarded WRs do not pass through the
engine. The PHY and the scheduler match them to their commands by the data tag
in the pass-through field.

Outstanding requests
--------------------

A request is outstanding from the edge at which it leaves the 2-entry input
buffer (section 5.5) until the cycle in which it is shown on ``phy_cmd0``,
which is 4 cycles at the minimum latency. A RD or WR is also outstanding for
``hazard_cycles`` cycles (register HAZARD_CYCLES) from the cycle in which it
is shown. ACT, PRE, PREA, REF and reserved commands stop being outstanding
when they are shown. ``HAZARD_DEPTH`` is a parameter of the RTL from 16 to 48,
planned at 32. Full rate holds with up to ``HAZARD_DEPTH`` requests
outstanding. At most ``HAZARD_DEPTH`` + 1 requests are outstanding, and up to
2 more accepted requests wait in the input buffer.

``hazard_cycles`` must cover the read or write
latency, the burst and the PHY's delay of a forwarded RD or WR. It must also
be at least the read return time of an engine RD plus 2 cycles, where the read
return time is counted from the cycle of the RD on ``phy_cmd1`` to the cycle
of its second beat on ``phy_rd_valid``.

Holds at the input
------------------

The head of the input, and every request behind it, waits before translation
while any of the following holds applies to the head request:

a. It is an ACT, RD, WR or PRE to the bank of a running copy segment, or a
   PREA or REF while a segment runs. A segment runs from the cycle in which
   it starts (section 6) until its PRE leaves on slot 1. Reserved codes
   belong to no bank and are not held.
b. It is an ACT to either row of a claimed pair. A pair is claimed from the
   claim until both RIT entries are committed, which is after the sixth
   segment's PRE.
c. It is an ACT to the bank of a claimed pair whose next segment has waited
   more than ``seg_wait`` cycles (register SEG_WAIT) to start, counted from
   the claim or from the previous segment's PRE. The hold ends when that
   segment starts. RD, WR and PRE to the bank still flow, so the
   bank closes.
d. The number of outstanding requests has reached ``HAZARD_DEPTH`` + 1.
e. It is an ACT, and the request that left the input in the previous cycle
   was also an ACT. This hold lasts one cycle. Two ACTs are at least 8 nCK
   apart at the DRAM, so it delays only ACTs that would wait for the timing
   checker anyway.

Ready rules
-----------

``sch_ready`` is driven by a register, so it follows its conditions one cycle
late, and a 2-entry buffer at the input absorbs the request that arrives in
that cycle. ``sch_ready`` is low while ``rst_n`` is asserted, until the clear
walk after a core reset or after MBIST has ended, while MBIST runs, and while
the input buffer is full. The input buffer fills only behind a hold of section
5.4.

Full rate is one request accepted in every cycle. It holds while all of the
following conditions hold:

* the engine is out of reset and its clear walk has ended, and MBIST is not
  running,
* at most ``HAZARD_DEPTH`` requests are outstanding,
* no request goes to the bank of a running segment,
* no ACT goes to a row of a claimed pair or, under hold (c), to that pair's
  bank,
* every forwarded command is legal under the programmed timing when it
  reaches the issue stage, counted from the cycles in which commands really
  left on both slots.

A testbench can assert that ``sch_ready`` is high in cycle t+1 whenever all
five conditions held in cycle ``t`` and no two ACTs were accepted in
consecutive cycles. At the reset timing values at most 16 requests are outstanding at
full rate (4 in the pipeline and 12 RD or WR within ``hazard_cycles``, one
every 2 cycles), so ``HAZARD_DEPTH`` must be at least 16 for full rate to
hold. The Sparrow-RRS Design Specification derives this figure in its section
on sizes and margins.

Engine commands and copy data
=============================

Swap sequence
-------------

A swap exchanges the aggressor row A and its partner P of bank ``b`` in six
copy segments. Each segment is one row opening of bank ``b`` on slot 1: an
ACT, CAS commands at increasing columns, then a PRE. The segments are the
following.

=======  ========  ===========================================  ==============
Segment  Row       CAS commands                                 Buffer words
=======  ========  ===========================================  ==============
1        A         64 RD, first half of A                       0 to 127 in
2        P         64 RD, first half of P, then 64 WR           128 to 255 in,
                   of A's first half into P                     0 to 127 out
3        A         64 WR of P's first half into A               128 to 255 out
4        A         As segment 1, second half (columns 1024 up)  0 to 127 in
5        P         As segment 2, second half                    as segment 2
6        A         As segment 3, second half                    128 to 255 out
=======  ========  ===========================================  ==============

The copy moves 1,024 beats in all. A segment starts only in a cycle in which
bank ``b`` is closed with ``t_rp`` met, no request to bank ``b`` is
outstanding, and the segment before it has all its read beats in the copy
buffer and has sent all its write beats. In segments 2 and 5 the first WR is
shown on ``phy_cmd1`` no earlier than ``t_rtw`` after the last RD and no
earlier than ``hazard_cycles`` cycles after the last RD, because every read
beat must be in the single-port copy buffer before write data are read from
it.

An unswap of a pair (X, Y) runs the same six segments on physical rows X and Y
and then removes both RIT entries. While the engine is idle it issues nothing
on slot 1.

Read data
---------

The PHY presents the read data of engine RDs only, one beat per cycle with
``phy_rd_valid`` high. Each engine RD returns 2 beats. Beats of successive RDs
arrive in the order of the RDs and need not be in consecutive cycles. The
engine writes them to the copy buffer in arrival order, from the segment's
base word (0 in segments 1 and 4, 128 in segments 2 and 5). ``phy_rd_valid``
is ignored while the engine has no engine RD waiting for data.

Write data
----------

For an engine WR shown on ``phy_cmd1`` in cycle ``w``, beat 0 is driven with
``phy_wr_valid`` high in cycle w + ``wr_lat`` and beat 1 in cycle
w + ``wr_lat`` + 1, where ``wr_lat`` is register WR_LAT (at least 4). The WR
of burst ``i`` of a segment carries buffer words base + 2i and base + 2i + 1.
``phy_wr_valid`` is high in no other cycle. ``t_ccd_l_wr`` must be at least 8
nCK so that the beats of two engine WRs never overlap.

DRAM timing
===========

Parameters
----------

The timing checker holds both slots to the programmed DDR5 timing, per bank
and per rank, counted in nCK from the cycles in which commands really left.
The following table gives the parameters with their reset values, which are
those of DDR5-8000. T_RFC is 11 bits wide and every other parameter 8 bits.

===========  =====  ========================================================  =========
Register     Addr   Minimum spacing                                           Reset nCK
===========  =====  ========================================================  =========
T_RCD        0x10   ACT to RD or WR, same bank                                64
T_RP         0x11   PRE to ACT, same bank. PREA to any ACT. PRE or PREA       64
                    to REF
T_RAS        0x12   ACT to PRE, same bank                                     128
T_RTP        0x13   RD to PRE, same bank                                      30
T_WRP        0x14   WR to PRE, same bank (CWL + BL/2 + tWR)                   192
T_RRD_S      0x15   ACT to ACT, other bank group                              8
T_RRD_L      0x16   ACT to ACT, same bank group                               20
T_FAW        0x17   Window that holds at most four ACTs                       40
T_CCD_S      0x18   RD to RD or WR to WR, other bank group                    8
T_CCD_L      0x19   RD to RD, same bank group                                 20
T_CCD_L_WR   0x1A   WR to WR, same bank group                                 40
T_WTR_S      0x1B   WR to RD, other bank group (CWL + BL/2 + tWTR_S)          82
T_WTR_L      0x1C   WR to RD, same bank group (CWL + BL/2 + tWTR_L)           112
T_RTW        0x1D   RD to WR, any bank                                        16
T_RFC        0x1E   REF to any command                                        1180
===========  =====  ========================================================  =========

Bank state rules
----------------

An ACT needs its bank closed and a RD or WR needs it open. A PRE to a closed
bank is legal, leaves the bank closed and starts ``t_rp`` again. A PREA closes every bank and is timed as a PRE to each open bank. A
REF needs every bank closed with ``t_rp`` met. The checker tracks the bank
state issued on both slots. No segment leaves a bank open, so the state that
the scheduler's commands see is the state that its own commands made. An ACT
to an open bank or a RD or WR to a closed bank from the scheduler is a
protocol error, and the engine's behaviour after it is not defined.

Issue order
-----------

In each cycle the forwarded command at the head of the issue stage is checked
against every earlier issue on both slots and leaves if it is legal.
Forwarded commands have strict priority within the cycle. The engine command
is then checked against every earlier issue and also against the slot-0
command of the same cycle, 2 nCK earlier, and it leaves only if it is still
legal. Both slots can issue in one cycle. While a forwarded command waits at
the head of the issue stage for its timing, an engine ACT, RD or WR does not
leave, so the engine never pushes a waiting forwarded command further out.
The engine's PRE may still leave.

The timing registers, WR_LAT and HAZARD_CYCLES may be written only while the
engine is idle, which means that no request is outstanding and STATUS.busy is
low. The engine does not check this rule.

Register port
=============

The register port is a 4-phase request and acknowledge handshake on
``clk_reg``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` valid, and holds all four until it sees ``reg_ack`` high. For a
read, ``reg_rdata`` is valid while ``reg_ack`` is high. The master then drops
``reg_req``, and the engine drops ``reg_ack``. The master raises ``reg_req``
again only after it has seen ``reg_ack`` low. Each handshake performs its
access once in the ``clk`` domain.

``reg_ack`` rises 3 to 8 ``clk_reg`` cycles after the first edge at which
``reg_req`` is sampled high, and falls 2 to 6 ``clk_reg`` cycles after the
first edge at which ``reg_req`` is sampled low, while the core is running.
The count depends on the phase of the two clocks, so a testbench must not
assume a fixed value. During a core reset an access is held unacknowledged
(section 13.7).

Entropy port
============

The entropy port is a 4-phase pull on ``clk_reg`` that the engine starts. The
engine raises ``reg_ent_req``. The source drives ``reg_ent_data`` and raises
``reg_ent_ack``, and holds the data stable while ``reg_ent_ack`` is high. The
engine captures the data at the first edge at which it sees ``reg_ent_ack``
high and then drops ``reg_ent_req``. The source drops ``reg_ent_ack``. The
engine raises ``reg_ent_req`` again only after it has seen ``reg_ent_ack``
low.

After a core reset, once the clear walk has ended, the engine pulls twice. The
first value opens the first epoch as a flip does, with a tracker sweep and a
walker scan, but EPOCHS does not count it. The second is held for the first
flip.
Until the first value arrives the tracker key is 0 and no swap starts. At each
epoch flip the held value becomes the tracker key, the held value rotated by
32 bits becomes the LFSR seed, and a new pull starts. An all-zero seed is
replaced by 1. The first value seeds the LFSR in the same way when it arrives.

Register map
============

Registers are 32 bits wide at word addresses. Unmapped addresses, and bits
outside the fields, read 0 and ignore writes. Writes are idempotent and no read has a side effect. The
following table gives the map.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Addr
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ID
     - RO
     - 0x5252_5301
   * - 0x01
     - CTRL
     - RW
     - [0] enable (0). Swaps and unswaps may start while it is 1. An
       operation in flight finishes when it is cleared, and the swap of a
       remapped aggressor follows the unswap of its old pair.
       [1] mbist_start. Writing 1 requests an MBIST start. Reads 0.
   * - 0x02
     - STATUS
     - RO, W1C
     - [0] init_done, RO. The clear walk has ended.
       [1] busy, RO. A swap or unswap is in flight.
       [2] mbist_running, RO.
       [3] mbist_done, RO. The last test has finished.
       [4] mbist_fail, RO. The last test failed.
       [5] mbist_rejected, W1C. A start was ignored.
       [6] core_reset_seen, W1C. Set by every core reset, kept in the
       ``clk_reg`` domain.
       [7] swap_deferred, W1C. A swap was deferred.
       [8] sweep_busy, RO. The tracker clears the previous epoch's counts
       after a flip or the first entropy value.
       [9] walker_busy, RO. High from each flip and the first entropy
       value until a walker scan ends with no previous-epoch pair left.
   * - 0x03
     - THRESHOLD
     - RW
     - [18:0] swap threshold in ACTs (512). 0 makes every ACT reach the
       threshold.
   * - 0x04
     - EPOCH_REFS
     - RW
     - [15:0] forwarded REFs per epoch (8192). 0 acts as 1.
   * - 0x05
     - UNSWAP_MARGIN
     - RW
     - [15:0] REFs left in the epoch below which the walker goes first (1024)
   * - 0x06
     - HAZARD_CYCLES
     - RW
     - [7:0] outstanding time of an issued RD or WR, in cycles (24)
   * - 0x07
     - SEG_WAIT
     - RW
     - [15:0] wait of a segment before ACTs to its bank are held, in
       cycles (256)
   * - 0x08
     - WR_LAT
     - RW
     - [7:0] engine write data latency in cycles (17). Minimum 4, and a
       write of a smaller value sets 4.
   * - 0x10 to 0x1E
     - T_RCD to T_RFC
     - RW
     - DRAM timing in nCK (section 7.1)
   * - 0x20
     - SWAPS
     - RO
     - Swaps committed, 32 bits, wraps
   * - 0x21
     - UNSWAPS
     - RO
     - Unswaps committed, 32 bits, wraps
   * - 0x22
     - DEFERRED
     - RO
     - Swaps deferred, 32 bits, wraps
   * - 0x23
     - EPOCHS
     - RO
     - Epoch flips, 32 bits, wraps
   * - 0x24
     - RIT_ENTRIES
     - RO
     - [13:0] valid RIT entries now
   * - 0x30 to 0x3C
     - MISR0 to MISR12
     - RO
     - MBIST signature of macro 0 to 12 (0)
   * - 0x3D
     - MBIST_FAIL
     - RO
     - [12:0] fail flag of each macro in the last test (0)

Every register except STATUS.core_reset_seen is in the ``clk`` domain and is
reset by ``rst_n`` only. The macros are numbered as follows: 0 to 3 are the
tracker macros, 4 to 7 the RIT macros and 8 to 12 the copy buffer macros.

Memory BIST
===========

MBIST runs March C- on all 13 macros in parallel at 1.0 GHz. The march is
{⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)} over the 256 words of
every macro, with the data background all zeros or all ones across the word.
Ascending elements run from word 0 to 255 and descending ones from 255 to 0,
and the first and last elements, whose order March C- leaves free, run
ascending.
The march takes 10 x 256 = 2,560 cycles, and ``test_mbist_done`` rises at
most 2,600 ``clk`` cycles after the start.

A test is started by writing CTRL.mbist_start or by a rising edge on
``test_mbist``. ``test_mbist`` is synchronized and must stay high and then low
for at least 4 ``clk`` cycles each. A start is taken only while the engine is
idle after its clear walk and before its first accepted request. A start at
any other time, including during the clear walk, is ignored and sets
STATUS.mbist_rejected. A start while a test runs is ignored without a flag.
From the pin, a start is therefore given at least 300 ``clk`` cycles after
``rst_n`` is released. A core reset does not clear the pin's synchronizer, so
a pin held high through a reset shows no rising edge at the release.

While the test runs, ``sch_ready`` is low, STATUS.mbist_running is high and
``test_mbist_done`` is low. At the end, MISR0 to MISR12, MBIST_FAIL,
STATUS.mbist_done, STATUS.mbist_fail, ``test_mbist_done`` and
``test_mbist_fail`` give the result, and the clear walk of 256 cycles runs.
The engine is then idle again before its first request, so another test may
start. ``test_mbist_fail`` and STATUS.mbist_fail are the OR of the 13 fail
flags.

A macro's fail flag is set by any read word that differs from the expected
background. Its MISR is a 32-bit Galois register with the polynomial
x^32 + x^22 + x^2 + x + 1. It is set to 0xFFFF_FFFF when the test starts, and
on each of the 1,280 read cycles it takes the XOR fold ``d`` of the read word
to 32 bits (the XOR of its 32-bit slices)::

    misr = {misr[30:0], 1'b0} ^ (misr[31] ? 32'h0040_0007 : 32'h0) ^ d

Every slice of a solid background is equal and every macro has an even
number of slices, so ``d`` is 0 for a fault-free read. The signature of a
fault-free macro is therefore 0x9983_F49E for all 13 macros.

Resets
======

Each reset asserts asynchronously at its pin and is released synchronously
inside the block. The minimum lengths below cover the release pipeline, the
output gating and the handshakes that each reset must clear. With a clock
stopped, the length counts from that clock's first edge. The two resets may
be asserted alone or together, in any order.

===============  =====================  =========================================
Reset            Minimum length         Released to
===============  =====================  =========================================
``rst_n``        16 ``clk`` cycles      Core, all ``clk`` registers and macros
``rst_reg_n``    8 ``clk_reg`` cycles   Register bridge and entropy port,
                                        ``clk_reg`` side, and core_reset_seen
===============  =====================  =========================================

Core reset alone
----------------

While ``rst_n`` is asserted, ``sch_ready``, ``phy_cmd0_valid``,
``phy_cmd1_valid`` and ``phy_wr_valid`` are low from the moment of assertion,
without waiting for a clock edge. A request offered in the cycle of assertion
is not accepted. A write burst or swap in flight is abandoned, and all core
state is lost, the RIT and tracker contents and the configuration registers
included. The rank's row contents are therefore undefined, and the scheduler
must issue PREA and reinitialize the rank after the reset.

After release, the core runs a clear walk of 256 cycles that zeroes the
tracker and RIT macros. ``sch_ready`` rises between 260 and 272 ``clk``
cycles after ``rst_n`` is released, and STATUS.init_done is then high. A
request offered from the first cycle after release is accepted in the first
cycle in which ``sch_ready`` is high. STATUS.core_reset_seen is set in the
``clk_reg`` domain. The register port and the entropy port keep their
``clk_reg`` state (sections 13.7 and 13.8).

Register reset alone
--------------------

While ``rst_reg_n`` is asserted, ``reg_ack`` and ``reg_ent_req`` are low from
the moment of assertion. A register access in flight is abandoned. If
``reg_req`` is still high after the release, it is taken as a new access,
which repeats a write with the same effect and returns fresh read data.
STATUS.core_reset_seen is cleared. The core keeps running, and the
configuration registers and counters keep their values. An access offered from
the first ``clk_reg`` cycle after release is acknowledged within the bounds of
section 8 plus 4 ``clk_reg`` cycles.

Both resets
-----------

With both resets asserted, each port behaves as under its own reset, and the
engine is ready after the later release as if each reset had come alone.
core_reset_seen reads 1 when ``rst_n`` is still asserted 3 ``clk_reg`` cycles
after ``rst_reg_n`` is released, and otherwise it may read 0 or 1.

Meeting points
==============

The following points give the outcome wherever two requests or events can
meet on one address or resource, or state that the order is free.

ACT to a locked row
-------------------

An ACT to either row of a claimed pair waits at the head of the input from
the claim until both RIT entries are committed, and every request behind it
waits too. It is then translated with the new mapping, so it opens the other
physical row. A request to either row that was accepted before the claim took
effect completes under the old mapping, and the claim waits until no request
to either row is outstanding. A new claim is never made in the cycle of a
release, so an ACT held at a release always passes before the next claim.

Request to a running segment's bank
-----------------------------------

Any request to bank ``b`` while a segment of bank ``b`` runs, PREA and REF
included, waits at the head of the input until the segment's PRE has left on
slot 1. The request is then translated and timed against the engine's PRE, so
a following ACT respects ``t_rp``. Requests to other banks that were accepted
before it are not held.

The seg_wait ACT hold
---------------------

When the next segment of a claimed pair has waited more than ``seg_wait``
cycles, an ACT to bank ``b`` waits at the head of the input until the segment
starts. RD, WR and PRE to bank ``b`` flow, so the scheduler's open row is
closed and the segment can start after ``t_rp``. This bounds the time that a
busy bank can keep a swap from running.

RD to a bank whose row a commit moved
-------------------------------------

A RD, WR or PRE goes to the physical row that the bank's last forwarded ACT
opened, not to the RIT's current mapping. A commit changes only the
translation of later ACTs. Segments run only with the bank closed and ACTs to
the pair held until the commit, so a RD always reads the row that its own ACT
opened, and the data it returns are those of its logical row.

Forwarded commands delayed by the timing checker
------------------------------------------------

A forwarded command that is not legal waits at the head of the issue stage,
and every later request waits behind it, in order. No forwarded command is
ever moved closer to another command than the programmed spacing, counted
from the actual issue cycles. The scheduler's data are matched by tag, so the
delay does not change which data belong to which command.

Slot 1 against slot 0 in one cycle
----------------------------------

Slot 0 is decided first. The engine command on slot 1 leaves only if it is
still legal after the slot-0 command of the same cycle, so both slots can
issue together. An engine CAS therefore yields to forwarded CAS commands on
the data bus. A stream of forwarded CAS commands can delay an engine segment
without limit, but it cannot stall the scheduler, and a request held by
section 5.4 stops the stream so that the segment can finish.

Register access during a core reset
-----------------------------------

A register access made while ``rst_n`` is asserted, or while the core's
release pipeline runs, is not acknowledged until the core is out of reset. It
then completes normally against the reset values. A write is never lost, and a
repeated write has the same effect. Accesses during the clear walk and during
MBIST complete normally.

Entropy pull across either reset
--------------------------------

A pull in flight when ``rst_n`` is asserted completes its handshake on the
``clk_reg`` side, and its value is discarded. After the clear walk the core
pulls twice again. A pull in flight when ``rst_reg_n`` is asserted is
abandoned, with ``reg_ent_req`` low at once. After the release, the engine
raises ``reg_ent_req`` again once it has seen ``reg_ent_ack`` low, and the
pull restarts. The source must therefore accept ``reg_ent_req`` falling before
``reg_ent_ack`` rises.

MBIST from both sources or during traffic
-----------------------------------------

A register start and a pin start in the same cycle run one test. A second
start that arrives while the test runs is ignored without a flag. A start
from either source after the first accepted request, during a copy or during
the clear walk is ignored, sets STATUS.mbist_rejected and leaves traffic and
the RIT untouched.

Threshold reached while the swap request queue is full
------------------------------------------------------

The swap request queue holds 4 rows. A request stays in the queue until its
swap commits or is deferred. A count at or above the threshold raises the
request at the row's next ACT. When a row's count reaches the threshold and
the queue is full, no request is made and the count stays at the threshold
value, so the row's next ACT raises the request again. A row already in the
queue is not added again, and its count is then treated as if it had been
added.

Swap deferred for lack of RIT room
----------------------------------

When the RIT cannot reserve a way for both new entries, or 16 partner draws
are rejected, the swap is deferred. DEFERRED counts up and
STATUS.swap_deferred is set. The row is requested again at its next ACT. The
walker then goes ahead of new swaps until its work is done.

Epoch flip
----------

A flip takes place at the first forwarded REF that completes ``epoch_refs``
REFs, or later, once the walker has restored every pair of the previous
epoch, the tracker sweep has ended, no swap or unswap is in flight and a fresh
entropy value is held. While CTRL.enable is 0 the walker does not run, so a
flip waits as long as pairs of the previous epoch remain.

Longest sch_ready stall
-----------------------

The longest stall comes from an ACT to a claimed row, which holds the input,
REFs and requests to every bank included, for one whole swap. All six segments
then run without competing traffic. With c(x) = ceil(x / 4) converting nCK to
core cycles (all slot-1 commands share one slot offset), the segments take the
following times.

===============  ========================================================  ======
Segments         Time in cycles                                            Reset
===============  ========================================================  ======
1 and 4 (S_R)    c(t_rcd) + 63 c(t_ccd_l)                                  355
                 + max(c(t_rtp) + c(t_rp), hazard_cycles)
2 and 5 (S_RW)   c(t_rcd) + 63 c(t_ccd_l) + max(c(t_rtw), hazard_cycles)   1049
                 + 63 c(t_ccd_l_wr) + max(c(t_wrp) + c(t_rp), wr_lat + 8)
3 and 6 (S_W)    c(t_rcd) + 63 c(t_ccd_l_wr)                               710
                 + max(c(t_wrp) + c(t_rp), wr_lat + 8)
===============  ========================================================  ======

A whole swap takes T_swap = 2 (S_R + S_RW + S_W), which is 4,228 cycles at
the reset values (4.2 us). The stall begins when the held ACT reaches the head
of the input. The requests accepted before it first drain and bank ``b``
closes, which takes the time that the scheduler's own commands need (up to
``t_rfc`` after a REF). The stall then lasts at most T_swap plus 64 cycles for
segment starts, the commit and the release. The scheduler's time-outs and its
refresh margin must cover this stall, which is longer than one REF interval
(3.9 us) at DDR5-8000.

Two ranks on one subchannel
===========================

When two ranks share a DDR5 subchannel, each rank has its own engine, and the
two engines share the subchannel's command bus and data bus. Neither engine
sees the other's commands, and the ports carry no grant, so an arbiter
outside the engines must keep the two apart. It passes the scheduler's
requests to both ``sch_`` ports, watches the ``phy_`` outputs of both engines
and is the master of both register ports. With one rank on a subchannel this
section does not apply.

At any time at most one of the two engines holds the copy grant (section
14.5). It is called the holder below, and the other engine the non-holder.
Only the holder starts swaps and unswaps.

The port budgets of section 2 leave no time to pass a ``phy_`` output to a
``sch_`` input within one cycle. Every rule below therefore uses an output
one cycle after the cycle in which it is shown, so that the arbiter can
register what it watches.

Guarantees
----------

The following table lists what the arbiter must guarantee at the ports of
the two engines. A testbench of the subchannel can assert each of them.

.. list-table::
   :header-rows: 1
   :widths: 8 76 16

   * - Item
     - Guarantee
     - Section
   * - G1
     - The two engines never show ``phy_cmd0_valid`` in the same cycle.
     - 14.2
   * - G2
     - The non-holder shows every request exactly 5 cycles after the edge
       that accepts it.
     - 14.2
   * - G3
     - A RD or WR of one rank and a RD or WR of the other rank, on either
       slot, are at least the rank-to-rank spacing of section 14.3 apart.
     - 14.3
   * - G4
     - Every RD and WR gives the other rank its non-target termination, and
       each engine sees on ``phy_rd_valid`` only the beats of its own
       engine RDs.
     - 14.4
   * - G5
     - Only the holder shows ``phy_cmd1_valid`` or ``phy_wr_valid``.
     - 14.5

Command slots
-------------

Each core cycle holds two command slots of the subchannel's command bus
(section 3). They are divided as given in the following table.

======  ==============  =====================================================
Slot    nCK in cycle t  Carries
======  ==============  =====================================================
0       4t              The forwarded command of at most one engine, sent to
                        that engine's rank
1       4t+2            The engine command of the holder, sent to the
                        holder's rank
======  ==============  =====================================================

The scheduler reaches both ranks through slot 0. The arbiter counts, for each
engine, the requests that it has accepted and not yet shown on ``phy_cmd0``,
and it keeps to two rules at the ``sch_`` ports:

a. At most one of the two engines accepts a request at any edge.
b. An engine accepts a request at edge t only if every request that the
   other engine has accepted was shown on the other engine's ``phy_cmd0`` in
   cycle t-2 or earlier.

A request is shown no earlier than 5 cycles after the edge that accepts it
(section 5.2), so under these rules the two engines never show a forwarded
command in the same cycle (G1), and the forwarded commands of the subchannel
leave in the order in which they were accepted. A switch from one rank to
the other takes at least 7 cycles from the last acceptance of one engine to
the first of the other.

Rule (b) also means that while a request of the holder waits, at the input
under a hold of section 5.4 or at the issue stage for its timing, the
non-holder accepts nothing. The whole subchannel then waits, for up to the
longest stall of section 13.13. From a segment's ACT on
``phy_cmd1`` the arbiter knows the segment's bank, and it avoids hold (a) by
offering the holder no request to that bank until the segment's PRE has been
shown. The first cycles of a segment, before its ACT is shown, and the holds
on a claimed pair are not visible at the ports.

The non-holder must show every request exactly 5 cycles after acceptance
(G2), because section 14.3 relies on it. The arbiter therefore offers the
non-holder only requests to which no hold of section 5.4 applies and which
are legal under the non-holder's programmed timing in the cycle 5 cycles
after acceptance, counted from every command shown on its two slots.

Rank-to-rank spacing
--------------------

Each engine's timing checker holds the spacings of section 7.1 only among
the commands of its own rank. T_CCD_S, T_CCD_L, T_CCD_L_WR, T_WTR_S, T_WTR_L
and T_RTW do not apply between ranks, which are separate devices. Between
ranks only the data bus limits the spacing, and a burst of one rank must
start at least ``t_rtrs`` after a burst of the other rank ends. The following
table gives the minimum spacing from a RD or WR of one rank to a later RD or
WR of the other rank, in nCK between their issue points (section 3).

=======  =======  ============================================  ==================
First    Second   Minimum spacing                               At t_rtrs = 6 nCK
=======  =======  ============================================  ==================
RD       RD       BL/2 + t_rtrs                                 14
WR       WR       BL/2 + t_rtrs                                 14
RD       WR       CL - CWL + BL/2 + t_rtrs                      16
WR       RD       CWL - CL + BL/2 + t_rtrs                      12
=======  =======  ============================================  ==================

BL/2 is 8 nCK for BL16. CL and CWL are the read and write latencies, which
must be the same in both ranks, and CWL = CL - 2 in DDR5. The reset values of
section 7.1 are those of CWL = 64 nCK (T_WRP = CWL + BL/2 + tWR = 192 with a
tWR of 120 nCK), so CL = 66 nCK. ``t_rtrs`` is the idle time that the data
bus needs between bursts of different ranks. It covers the first burst's
postamble, the second burst's preamble and the change of termination at both
ranks, rounded up to an even number of nCK, and the arbiter takes it from
the ranks' mode register settings (JEDEC standard "DDR5 SDRAM", sections on
read and write preamble and postamble and on DQ on-die termination). The
table uses 6 nCK, which is the idle time that T_RTW's reset value leaves
between a read burst and a write burst within one rank (16 = CL - CWL + BL/2 +
6). Every entry of the table is above T_CCD_S (8 nCK), so no spacing between
ranks is shorter than one within a rank.

The arbiter meets G3 with two rules, one for forwarded commands and one for
the holder's engine commands.

* A RD or WR is offered to either engine only if, shown 5 cycles after
  acceptance, it meets the table against every RD and WR that the other rank
  has shown. Rule (b) of section 14.2 makes every earlier command of the
  other rank visible at the acceptance, and a forwarded command is never
  shown earlier than 5 cycles after acceptance, so a spacing met at that
  point holds.
* The holder's engine RD and WR cannot be delayed from outside, so the
  non-holder's RD and WR are kept away from the holder's copy segments. When
  the holder shows a segment's ACT on ``phy_cmd1`` in cycle a and that
  segment's PRE in cycle p, the non-holder accepts no RD or WR at edges a+2
  to p+1. Its ACT, PRE, PREA and REF may be accepted, because they do not use
  the data bus and ACT spacings hold per rank.

The second rule follows from the segment's own timing. With c(x) = ceil(x /
4) as in section 13.13, a segment's engine RD and WR lie in cycles
a + c(t_rcd) to p - c(t_rtp). A non-holder RD or WR accepted at edge a+1 or
earlier is shown by cycle a+6 (G2), at least 4 c(t_rcd) - 22 = 42 nCK before
the segment's first engine RD or WR. One accepted at edge p+2 or later is
shown from cycle p+7, at least 4 c(t_rtp) + 26 = 58 nCK after the segment's
last. At the reset timing both margins exceed every entry of the table for
any ``t_rtrs`` up to 32 nCK. The rule stops the other rank's data traffic for
the whole of each segment, 355 to 1,049 cycles at the reset timing (section
13.13), while the holder's rank keeps its own.

Termination and data
--------------------

DDR5 selects the data bus termination of each rank by command. The target
rank of a WR terminates with RTT_WR, a rank told of a RD or WR to another
rank on its subchannel terminates with its non-target value (RTT_NOM_RD or
RTT_NOM_WR), and an idle rank parks at RTT_PARK (JEDEC standard "DDR5 SDRAM",
section on DQ on-die termination). The engines' commands carry no rank, so
the arbiter's PHY side must do the following:

* send every command shown on ``phy_cmd0`` or ``phy_cmd1`` of an engine to
  that engine's rank, at the slot's nCK,
* with every RD and WR of either engine, on either slot, give the other rank
  the non-target indication for that command, with the same termination
  settings in both ranks,
* present on an engine's ``phy_rd_valid`` and ``phy_rd_data`` only the beats
  of that engine's own engine RDs, never those of a forwarded RD or of the
  other rank,
* drive the data bus for an engine WR from ``phy_wr_data`` of the engine
  whose ``phy_wr_valid`` is high, which by G5 is the holder.

Forwarded read and write data do not pass through the engines and stay
matched to their commands by the data tag (section 5.2).

Grant
-----

The copy grant is CTRL.enable (section 10), because an engine starts a swap
or an unswap only while it is 1. At most one of the two engines has
CTRL.enable at 1, and every other register access to the two engines must
leave it as the arbiter set it. It resets to 0, so neither engine holds the
grant after reset. The arbiter gives the grant by writing CTRL.enable = 1 to
one engine, and it moves the grant from engine X to engine Y in the
following steps.

1. Write CTRL.enable = 0 to X and wait for ``reg_ack``.
2. Read STATUS of X until busy reads 0. An operation in flight runs to its
   end first. A swap whose aggressor is already remapped unswaps the old
   pair first, so this can take two whole swaps (section 13.13), and longer
   under heavy forwarded traffic.
3. Wait until X has shown every request that it accepted while it held the
   grant.
4. Write CTRL.enable = 1 to Y.

X is the holder until step 2 ends, and Y from step 4. Between the two
neither engine starts an operation. The last slot-1 command of an operation
is its PRE, which is shown before STATUS.busy falls, and the last write beat
leaves before that PRE while WR_LAT + 1 is below c(t_wrp) (18 against 48 at
the reset values), so X shows nothing more on slot 1 or ``phy_wr_valid``
(G5). Step 3 leaves X, now the non-holder, with no request whose latency
could still vary. A core reset of the holder alone clears its CTRL.enable
and abandons the operation in flight (section 12.1), which returns the
grant to the arbiter.

The arbiter chooses when to move the grant. An engine without it keeps
counting ACTs and queues up to 4 swap requests, but its walker waits, and so
does its epoch flip while pairs of the previous epoch remain (section 13.12).
The two engines share the swap time of one, which at the reset timing is
about 3,490 swaps per epoch for both ranks together, with their unswaps
(Sparrow-RRS Design Specification, section on sizes and margins). Moving the
grant after each operation of the holder, seen as a change of its SWAPS or
UNSWAPS count, or after a fixed time in which it completes none, shares that
time evenly.
