.. ==========================================================================
.. interface.rst : ports, protocols and registers of lsq
.. ==========================================================================

=======================
Melodica-LSQ interfaces
=======================

1. Conventions
==============

Every interface is a valid/ready link. A transfer (handshake) takes place in
a cycle in which both valid and ready are high at the rising edge of the
link's clock. Every output of ``lsq`` is driven by a flip-flop, and no input
reaches an output through logic alone. A ready output therefore never depends
on the valid of the same cycle.

The source of a transfer holds valid and payload until the handshake, except
where this document allows a withdrawal (section 5.5). A ready may rise and
fall without a transfer.

The design parameter ``SQ_ENTRIES`` (24 to 40, default 24) sets the store
queue depth. The load queue always has 48 entries. Queue indices at the ports
carry a wrap bit above the entry number, as the following table shows.

.. table:: Index formats

   ==============  ==============================  ==================================
   Name            Width                           Meaning
   ==============  ==============================  ==================================
   SQ index        ``SQ_INDEX_W`` + 1              bit ``SQ_INDEX_W`` is the wrap bit,
                                                   the rest the entry, 0 to
                                                   ``SQ_ENTRIES`` - 1
   LQ index        7                               bit 6 is the wrap bit, bits 5:0 the
                                                   entry, 0 to 47
   ==============  ==============================  ==================================

``SQ_INDEX_W`` is ``$clog2(SQ_ENTRIES)``, so 5 for 24 to 32 entries and 6 for
33 to 40. An index is incremented by adding one to the entry number. When the
entry number passes the last entry it returns to 0 and the wrap bit toggles.

The age of an index is its distance from the queue head in that order. Two
indices with equal entry numbers and different wrap bits are a full queue
apart. This is how a flush or an age mask tells every entry from none.

Addresses are physical doubleword addresses (``addr[39:3]``). A byte mask
(``mask[7:0]``) selects the bytes of the doubleword. Bit ``i`` of a mask
belongs to data bits ``8*i+7`` to ``8*i``. Data is never shifted, and byte
lanes keep their place from store to load and drain.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are given in the following table.

.. table:: Clocks

   ============  ==========  ==========  ===================================
   Port          Clock       Period      Use
   ============  ==========  ==========  ===================================
   ``clk``       core_clk    12.66 ns    every queue, pipe and memory
   ``reg_clk``   reg_clk     25.32 ns    AXI4-Lite slave and register file
   ============  ==========  ==========  ===================================

``reg_clk`` is divided by two outside the block from the source of ``clk``,
so every rising edge of ``reg_clk`` comes with a rising edge of ``clk``.
Signals between the two domains are timed as synchronous paths and need no
synchronizer. In scan shift both pins carry the 25 MHz shift clock.

2.2 Resets
----------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each
is active low and is sampled by a two-stage synchronizer on its own clock, so
both its assertion and its release take effect on that clock's edges. A
domain is in reset from the second rising edge of its clock at which its pin
is seen low until the second rising edge at which it is seen high. Because
assertion is synchronous too, a register that feeds the other domain never
changes between clock edges. In test mode (``test_mode`` = 1) the
synchronizers are bypassed.

The minimum reset lengths are given in the following table. The length
covers the synchronizer, the deepest pipeline (the load pipe's six stages L0
to L5) and the registered copy of each domain's reset that the other domain
keeps.

.. table:: Reset lengths

   ==============  ========================  =========================================
   Reset           Minimum low time          Ready outputs rise
   ==============  ========================  =========================================
   ``rst_n``       8 ``clk`` cycles          within 4 ``clk`` cycles after the release
   ``reg_rst_n``   4 ``reg_clk`` cycles      within 3 ``reg_clk`` cycles after the
                                             release
   ==============  ========================  =========================================

Each clock runs whatever the other domain's reset does. While a domain is in
reset, every valid and ready output of its interfaces is low, and ``reg_irq``
is low during a register-domain reset. A transfer may be offered in the first
cycle in which the ready is high.

A reset of the core domain alone empties both queues, every pipeline, the
completion buffers, the held violation and the drain queue. Pointers return
to entry 0 with the wrap bit clear. The ECC counters and the error log, which
are kept in the core domain, read as zero. A pending error injection is
cancelled at the first edge of the reset. A write of 1 to INJECT while the
core domain is in reset has no effect, and INJECT reads 0 then. An injection
or a count clear whose ``axil_bvalid`` rises at or after the edge at which
the core domain leaves reset is kept. The register domain keeps running, and
its registers keep their values.

A reset of the register domain alone returns every register to its reset
value, cancels a pending injection and ends any AXI4-Lite transfer in
progress (a master must start again after the reset). The core domain keeps
running and carries no error injection during that reset, so no store data
write whose D1 lies in it takes one. A count clear is not taken during it
either, which drops a clear whose ``axil_bvalid`` rises at the edge at which
the register domain enters reset. The ECC counts and LAST_ERROR are
core-domain state, so a register-domain reset does not clear them, and
errors found during it are counted.

A register that crosses between the domains changes only on its sender's
clock edge and has a synchronous reset from its sender's synchronized reset.
The register domain ignores the counts and LAST_ERROR while its registered
copy of the core domain's reset is asserted. The injection and clear
requests cross as toggles, which the core domain ignores from the edge at
which the register domain enters reset, by that domain's synchronized reset.
While the core domain is in reset its copies of the toggles follow them, so
a request made before or during that reset is dropped and one made after it
is kept.

2.3 Modes
---------

The two modes are set by the test pins as the following table gives.

.. table:: Modes

   ==============  ===============  =================  ==========================
   Mode            ``test_mode``    ``scan_enable``    Use
   ==============  ===============  =================  ==========================
   functional      0                0                  normal operation
   scan shift      1                1                  shift of the eight chains
   ==============  ===============  =================  ==========================

In scan shift every entry clock gate is open and the reset synchronizers are
bypassed. The chains run from ``scan_in_N`` to ``scan_out_N`` (N = 0 to 7).
Scan capture is not a supported mode of this block's sign-off.

3. Ports
========

3.1 Dispatch
------------

Dispatch allocates load and store entries in program order. Its ports are
given in the following table.

.. table:: Dispatch ports

   ==================  ====  ====================  ============================================
   Port                Dir   Width                 Meaning
   ==================  ====  ====================  ============================================
   ``disp_valid``      in    1                     allocation request
   ``disp_loads``      in    2                     number of loads, 0 to 2
   ``disp_store``      in    1                     one store
   ``disp_ready``      out   1                     at least two LQ and one SQ entries free
   ``disp_lq_tail``    out   7                     LQ index of the next load entry
   ``disp_sq_tail``    out   ``SQ_INDEX_W`` + 1    SQ index of the next store entry
   ==================  ====  ====================  ============================================

A handshake allocates ``disp_loads`` LQ entries from ``disp_lq_tail`` and, if
``disp_store`` is set, one SQ entry at ``disp_sq_tail``. The tails shown in
the cycle of the handshake are the allocated indices. The new tails show from
the next cycle. Allocation clears every status bit of the entry, so a write
from an older use of the entry cannot survive. ``disp_ready`` is registered
and counts entries freed by commit, drain and flush one cycle late.
``disp_loads`` of 3 is not allowed. The core must not offer a dispatch in a
cycle in which it offers a flush.

3.2 Store address and store data issue
--------------------------------------

The store address and store data ports are given in the following table.

.. table:: Store issue ports

   ==================  ====  ====================  ============================================
   Port                Dir   Width                 Meaning
   ==================  ====  ====================  ============================================
   ``sta_valid``       in    1                     store address issue
   ``sta_ready``       out   1                     high whenever the core domain is out of reset
   ``sta_sq_index``    in    ``SQ_INDEX_W`` + 1    the store's SQ index
   ``sta_addr``        in    37 (39:3)             doubleword address
   ``sta_mask``        in    8                     byte mask, not zero
   ``std_valid``       in    1                     store data issue
   ``std_ready``       out   1                     high whenever the core domain is out of reset
   ``std_sq_index``    in    ``SQ_INDEX_W`` + 1    the store's SQ index
   ``std_data``        in    64                    store data, in byte lanes
   ==================  ====  ====================  ============================================

Each dispatched store gets exactly one ``sta_`` and one ``std_`` transfer, in
either order, at any time before its commit. The address pipe is S0 (the
handshake cycle) to S3 and the data pipe D0 (the handshake cycle) to D2, as
section 4 gives.

3.3 Load issue and completion
-----------------------------

The two load pipes, N = 0 and 1, are identical and independent except for
the shared forwarding read port (section 5.3). Their ports are given in the
following table.

.. table:: Load pipe ports

   ====================  ====  ====================  ==========================================
   Port                  Dir   Width                 Meaning
   ====================  ====  ====================  ==========================================
   ``ldN_valid``         in    1                     load issue
   ``ldN_ready``         out   1                     room in the pipe's completion buffer
   ``ldN_lq_index``      in    7                     the load's LQ index
   ``ldN_addr``          in    37 (39:3)             doubleword address
   ``ldN_mask``          in    8                     bytes read, not zero
   ``ldN_sq_tail``       in    ``SQ_INDEX_W`` + 1    ``disp_sq_tail`` when the load was
                                                     dispatched (first younger store)
   ``cmpN_valid``        out   1                     completion
   ``cmpN_ready``        in    1                     core takes the completion
   ``cmpN_lq_index``     out   7                     LQ index of the completed load
   ``cmpN_status``       out   3                     outcome, see the next table
   ``cmpN_sq_index``     out   ``SQ_INDEX_W`` + 1    store to wait for (status 1 and 2), else 0
   ``cmpN_data``         out   64                    load data (status 0 and 5), else 0
   ``dcN_valid``         in    1                     data cache response, always in L3
   ``dcN_ready``         out   1                     high whenever the core domain is out of reset
   ``dcN_hit``           in    1                     the cache hit
   ``dcN_data``          in    64                    cache doubleword
   ====================  ====  ====================  ==========================================

Every load transfer on ``ldN_`` gives exactly one completion on ``cmpN_``,
unless a flush removes it first. Completions leave each pipe in issue order.
The completion statuses are given in the following table.

.. table:: Completion status

   =====  ===============  ===================================================================
   Code   Name             Meaning
   =====  ===============  ===================================================================
   0      DATA             ``cmpN_data`` holds the load's bytes, merged from stores and cache
   1      REPLAY_DATA      the one store that serves the load has no data yet
   2      REPLAY_MULTI     the load's bytes come from more than one store
   3      REPLAY_BANK      the other pipe won the forwarding read port
   4      REPLAY_MISS      the load needs the cache and the cache missed
   5      DATA_ERROR       an uncorrectable ECC error in the forwarded word
   =====  ===============  ===================================================================

A load with status 1 to 4 has read nothing and must be issued again. For
status 1 and 2, ``cmpN_sq_index`` names the store that the load waits for (for
status 2 the youngest of the stores found). The load can be issued again at
any time. It replays again until that store has its data (status 1) or has
drained and left the queue (status 2), so the index is a hint of what to wait
for. Bytes of ``cmpN_data`` outside the load's mask are zero, as is the whole
of ``cmpN_data`` for status 1 to 4.

Any uncorrectable error in either half of the forwarded doubleword gives
DATA_ERROR to a load that forwards or merges, even if it takes no byte from
that half. The data then holds the uncorrected store bytes and, for a merge,
the cache bytes. A merged load whose cache response misses completes with
REPLAY_MISS, whatever the check of the forwarded word found. A load that
loses the forwarding read port completes with REPLAY_BANK, whatever the
cache answered.

The cache is read by the core for the same load in the same L0 cycle. It
answers once per load, exactly three cycles after the ``ldN_`` handshake (in
L3), with ``dcN_valid`` high and ``dcN_hit`` set or clear. A response in a
cycle without a load in L3 is ignored. If ``dcN_valid`` is low in a load's L3,
the load is treated as a miss. A fully forwarded load ignores the response.

``ldN_ready`` is high when, in the cycle before, the completion buffer (eight
entries, the output register included) had room for every load in L0 to L4
and one more. The completion offered in that cycle counts, even if it was
taken then. A pipe therefore holds at most eight loads. With ``cmpN_ready``
held high each pipe accepts a load every cycle.

3.4 Ordering violation
----------------------

The violation ports are given in the following table.

.. table:: Violation ports

   ====================  ====  ====================  ==========================================
   Port                  Dir   Width                 Meaning
   ====================  ====  ====================  ==========================================
   ``viol_valid``        out   1                     a load read too early
   ``viol_ready``        in    1                     the core takes the violation
   ``viol_lq_index``     out   7                     the oldest load that read too early
   ``viol_sq_tail``      out   ``SQ_INDEX_W`` + 1    that load's SQ tail
   ====================  ====  ====================  ==========================================

The core answers a violation with a flush at ``viol_lq_index`` and
``viol_sq_tail``, which removes the load and everything younger, unless a
flush has already removed that load (section 3.5). One
violation is held, and it stays held after its handshake until a flush
removes its load. A later check that finds an older load replaces it and is
offered again, and one that finds the same or a younger load is dropped.

3.5 Commit and flush
--------------------

The commit and flush ports are given in the following table.

.. table:: Commit and flush ports

   ====================  ====  ====================  ==========================================
   Port                  Dir   Width                 Meaning
   ====================  ====  ====================  ==========================================
   ``cmt_valid``         in    1                     retirement beat
   ``cmt_ready``         out   1                     a beat can be taken, see below
   ``cmt_store_ready``   out   1                     a beat with ``cmt_store`` can be taken
   ``cmt_loads``         in    2                     loads retired, 0 to 2, oldest first
   ``cmt_store``         in    1                     the oldest uncommitted store commits
   ``flush_valid``       in    1                     flush request
   ``flush_ready``       out   1                     high whenever the core domain is out of reset
   ``flush_lq_index``    in    7                     first LQ entry removed
   ``flush_sq_index``    in    ``SQ_INDEX_W`` + 1    first SQ entry removed
   ====================  ====  ====================  ==========================================

A commit beat retires the oldest ``cmt_loads`` loads (their entries are freed)
and, with ``cmt_store``, commits the oldest uncommitted store, which then
drains. The core retires a load only after its DATA or DATA_ERROR completion,
and a beat retires in program order, so every load and store it retires is
older than every entry that stays.

A beat is taken in a cycle in which ``cmt_valid`` and ``cmt_ready`` are high
and, if ``cmt_store`` is set, ``cmt_store_ready`` is high too. Both readies
are registered. ``cmt_ready`` is high when the core domain is out of reset
and no violation is held or offered. ``cmt_store_ready`` is high when
``cmt_ready`` is high and the oldest uncommitted store has finished its
address check (the cycle after S3) and its data write (the cycle after D2).
It is low while no dispatched store is uncommitted. A beat that retires only
loads therefore never waits for a younger store, whose data may come from an
instruction that runs only once it is the oldest. Both readies are low from
S3 of a check that finds a violation until a flush removes the violating
load. A beat taken in S2 of that check cannot retire the reported load,
because the load is younger than the checking store, which commits no earlier
than the cycle after S3.

A flush removes every LQ entry from ``flush_lq_index`` to the LQ tail and
every SQ entry from ``flush_sq_index`` to the SQ tail, and sets each tail to
the given index. An index equal to its tail removes nothing. The core never
flushes a committed store.

A flush can remove the load of a violation or completion that the core took
in the same cycle or earlier. The core drops such a violation or completion
and does not answer it, because a flush at its index would remove entries
that have since been allocated again.

3.6 Clocks, resets and test
---------------------------

The clock, reset and test ports are given in the following table.

.. table:: Clock, reset and test ports

   ==================  ====  =====  ==================================================
   Port                Dir   Width  Meaning
   ==================  ====  =====  ==================================================
   ``clk``             in    1      core clock
   ``reg_clk``         in    1      register clock, ``clk`` divided by two outside
   ``rst_n``           in    1      core-domain reset, active low
   ``reg_rst_n``       in    1      register-domain reset, active low
   ``test_mode``       in    1      1 in scan shift, bypasses the reset synchronizers
   ``scan_enable``     in    1      1 in scan shift, opens every clock gate
   ``scan_in_N``       in    1      scan chain N input, N = 0 to 7
   ``scan_out_N``      out   1      scan chain N output, of no meaning in functional mode
   ==================  ====  =====  ==================================================

3.7 AXI4-Lite and interrupt
---------------------------

The register slave is an AXI4-Lite slave on ``reg_clk`` without the protection
signals. Its ports are given in the following table, and the registers in
section 6.2.

.. table:: AXI4-Lite ports

   ==================  ====  =====  ==================================================
   Port                Dir   Width  Meaning
   ==================  ====  =====  ==================================================
   ``axil_awvalid``    in    1      write address valid
   ``axil_awready``    out   1      write address ready
   ``axil_awaddr``     in    8      write byte address
   ``axil_wvalid``     in    1      write data valid
   ``axil_wready``     out   1      write data ready
   ``axil_wdata``      in    32     write data
   ``axil_wstrb``      in    4      write byte strobes
   ``axil_bvalid``     out   1      write response valid
   ``axil_bready``     in    1      write response ready
   ``axil_bresp``      out   2      OKAY (0) or SLVERR (2)
   ``axil_arvalid``    in    1      read address valid
   ``axil_arready``    out   1      read address ready
   ``axil_araddr``     in    8      read byte address
   ``axil_rvalid``     out   1      read data valid
   ``axil_rready``     in    1      read data ready
   ``axil_rdata``      out   32     read data
   ``axil_rresp``      out   2      OKAY (0) or SLVERR (2)
   ``reg_irq``         out   1      ECC interrupt, level, on ``reg_clk``
   ==================  ====  =====  ==================================================

4. Pipelines
============

4.1 Load pipe
-------------

Cycle L0 is the cycle of the ``ldN_`` handshake. The stages are given in the
following table.

.. table:: Load pipe stages

   =====  ========================================================================
   Stage  Action
   =====  ========================================================================
   L0     handshake, and the load is visible to the ordering check from the next
          cycle
   L1     search of the SQ and forward, merge or replay decision
   L2     the forwarding read address is driven to bank B
   L3     bank B data and the ``dcN_`` response are captured
   L4     SEC-DED correction and byte merge
   L5     the completion is in the buffer and ``cmpN_valid`` can be high
   =====  ========================================================================

With an empty buffer and ``cmpN_ready`` high, the completion of a load issued
in cycle t is offered in cycle t + 5.

4.2 Store pipes
---------------

The stages of the store address and store data pipes are given in the
following table.

.. table:: Store pipe stages

   =====  ========================================================================
   Stage  Action
   =====  ========================================================================
   S0     ``sta_`` handshake
   S1     check against the LQ, and the SQ address written at the end of the cycle
   S2     oldest violating load selected
   S3     ``viol_valid`` can be high, and the check is finished at the end of S3
   D0     ``std_`` handshake
   D1     SEC-DED encode
   D2     write to both banks, and the data-valid bit set at the end of the cycle
   =====  ========================================================================

4.3 Drain
---------

Committed stores drain in order, one per cycle while ``drn_ready`` is high.
The drain ports are given in the following table.

.. table:: Drain ports

   ================  ====  ====================  ============================================
   Port              Dir   Width                 Meaning
   ================  ====  ====================  ============================================
   ``drn_valid``     out   1                     committed store write to the cache
   ``drn_ready``     in    1                     cache takes the write
   ``drn_addr``      out   37 (39:3)             doubleword address
   ``drn_mask``      out   8                     byte mask
   ``drn_data``      out   64                    corrected data, in byte lanes
   ``drn_error``     out   1                     uncorrectable ECC error in the data
   ================  ====  ====================  ============================================

The drain reads bank A for the oldest committed store that is not yet read,
corrects single-bit errors and queues the result for ``drn_``. With
``drn_error`` set, a half with an uncorrectable error is given as read and
the other half corrected. A store committed in cycle c is offered on
``drn_`` at the earliest in cycle c + 4. ``drn_addr``, ``drn_mask``,
``drn_data`` and ``drn_error`` change only with the offer of a new write.
While ``drn_valid`` is low they keep the values of the last write offered
(zero after reset), so the cache's input register sees no toggling when the
queue is idle.

A drain accepted in cycle d is visible in the cache's response to every load
whose L0 is in cycle d + 2 or later. The store's SQ entry stays searchable
by loads in L1 up to cycle d + 2 and is freed at the end of that cycle. A load
that searches in cycle d + 2 reads bank B in d + 3, after the entry is freed.
The row still holds the store's data then, since a new store in that entry
cannot write it before d + 5.

5. Ordering and forwarding rules
================================

5.1 Age
-------

A store is older than a load when its SQ index lies from the SQ head up to,
but not including, the load's ``ldN_sq_tail``. A load is younger than a store
when the store's SQ index lies before the load's SQ tail in the same sense.
Loads are ordered among themselves by LQ index.

5.2 Load search
---------------

In L1 a load compares its doubleword address with every SQ entry whose
address is known and that is older than the load. For each requested byte the
youngest older store that writes it is found. The outcome is given in the
following table.

.. table:: Search outcome

   ==========================================================  ======================
   Case                                                        Result
   ==========================================================  ======================
   no older store writes a requested byte                      cache data (DATA or
                                                               REPLAY_MISS)
   one store writes every requested byte, data valid           DATA, forwarded
   one store writes some requested bytes, data valid           DATA, merged with the
                                                               cache (or REPLAY_MISS)
   the bytes come from one store whose data is not valid       REPLAY_DATA
   the bytes come from two or more stores                      REPLAY_MULTI
   ==========================================================  ======================

Stores whose address is not yet known are ignored (a later check reports the
load if it read too early). An SQ address is visible to loads from the cycle
after its S1. Data is visible from the cycle after its D2. There is no bypass
from ``std_`` to a load in flight.

5.3 Forwarding read port
------------------------

Bank B has one read port for both pipes. When both loads in L1 need it (a
forward or a merge), one read serves both if they select the same SQ entry.
Otherwise the older load, by LQ index, reads and the other completes with
REPLAY_BANK. The port is granted in L2.

5.4 Ordering check
------------------

In S1 the store address is compared with every LQ entry of a load that is
younger than the store and has been issued (the LQ entry is visible from the
cycle after the load's L0). A load is reported if any of its bytes overlap
the store's bytes, unless every overlapping byte was forwarded from a store
younger than the checking store. That age is counted back from the load's SQ
tail, not from the SQ head, because the forwarding store may have drained
and left the queue, and its index may have been allocated again. The
forwarding record of a load is visible to the check from the cycle after its
L1. In the cycle of the load's L1 the check takes the load as having read
every byte from the cache.

A load whose completion was a replay is no longer reported once that
completion has been decided (end of L1 for REPLAY_DATA and REPLAY_MULTI, end
of L2 for REPLAY_BANK, end of L4 for REPLAY_MISS). A check before that may
report it. Of all loads that one check finds, the oldest is reported.

5.5 Flush
---------

A flush accepted in cycle t removes, at the end of cycle t, the entries
given in section 3.5 and everything in flight that belongs to them. These
are loads in L0 to L5 (the ``ldN_`` handshake of cycle t included), their
completions in the buffers (offered or not), the held violation if it names
a removed load, check results in S1 to S3 that name a removed load, and
stores in S0 to S3 and D0 to D2 (the ``sta_`` and ``std_`` handshakes of
cycle t included). A check in S1 to S3 whose store the flush keeps, and that
finds a load older than ``flush_lq_index``, keeps that result and reports it
as if no flush had come. From cycle t + 1 no ``cmpN_`` or ``viol_`` output
names a removed load. This is the one case in which an offered ``cmpN_`` or
``viol_`` can be withdrawn without a handshake. A completion or violation
that is taken in cycle t itself is delivered.

A removed completion behind the output register, the result of a load
removed in L4 included, keeps its buffer entry and counts for ``ldN_ready``
until it reaches the output register. It stays there for one cycle with
``cmpN_valid`` low, so every later completion of that pipe waits one cycle
for each such entry ahead of it.

From the cycle in which it offers a flush, the core may withdraw an offered
dispatch, load issue or commit beat, because the block keeps nothing of an
offer that it has not taken. The core withdraws every such offer that names
or retires an entry that the flush removes.

5.6 Requests that meet
----------------------

The outcome where requests meet on one address or resource is given in the
following table.

.. table:: Requests on one address or resource

   =============================================  ===========================================
   Case                                           Outcome
   =============================================  ===========================================
   both pipes load the same address               both are served independently
   both pipes need bank B for different stores    the older load reads, the other replays
   store address in S1 and load in L1, overlap    the load does not see the store, and the
                                                  check reports the load
   store address in S1 and load in L0, overlap    the load sees the store (section 5.2)
   two older stores write one byte                the youngest serves it
   ``std_`` and a load to that store              the load replays until the cycle after D2
   drain accepted in cycle d and a load           L1 up to d + 2 forwards from the SQ, later
                                                  loads read the cache
   two violations found in one cycle              not possible, one store is checked a cycle
   new violation and a held one                   the older load is held
   commit and flush in one cycle                  both take effect
   dispatch and flush in one cycle                not allowed
   flush and completion handshake in one cycle    the completion is delivered
   AXI4-Lite read and write of one register       the read returns the value before the write
   counter clear and an ECC event in one cycle    the event is counted and logged, and the
                                                  counts restart from that cycle's events
                                                  (section 6.3)
   two ECC events in one cycle                    both are counted, the record takes one and
                                                  bit 30 of LAST_ERROR is set (section 6.3)
   =============================================  ===========================================

6. Error correction and registers
=================================

6.1 SEC-DED
-----------

Each 32-bit half of a store's data carries seven check bits of a (39,32)
Hsiao code. A single-bit error in a half is corrected and counted as
corrected. Two bit errors in a half are detected and counted as
uncorrectable. Each read that finds an error counts once, whether it serves
the drain or a load pipe, and a read with both kinds counts as uncorrectable.

The syndrome of a half is its recomputed check bits XOR the stored ones, and
LAST_ERROR [22:16] holds it for the logged half. A syndrome of zero means no
error. A single-bit error gives the column of its bit. Check bit i (ci in the
table) has the column 1 << i, and the columns of the data bits of a half are
given in the following table, where bit j is data bit j of the low half or
data bit 32 + j of the high half. Every other syndrome is an uncorrectable
error. The table is generated by ``scripts/ecc_table.py`` from the encoder.

.. table:: SEC-DED syndrome of a single-bit error

   ===  ========  ===  ========  ===  ========  ===  ========  ===  ========
   Bit  Syndrome  Bit  Syndrome  Bit  Syndrome  Bit  Syndrome  Bit  Syndrome
   ===  ========  ===  ========  ===  ========  ===  ========  ===  ========
   0    0x07      8    0x19      16   0x26      24   0x1c      c0   0x01
   1    0x0b      9    0x29      17   0x46      25   0x2c      c1   0x02
   2    0x13      10   0x49      18   0x1a      26   0x34      c2   0x04
   3    0x43      11   0x31      19   0x2a      27   0x54      c3   0x08
   4    0x0d      12   0x51      20   0x4a      28   0x64      c4   0x10
   5    0x15      13   0x61      21   0x32      29   0x38      c5   0x20
   6    0x25      14   0x0e      22   0x52      30   0x58      c6   0x40
   7    0x45      15   0x16      23   0x62      31   0x68
   ===  ========  ===  ========  ===  ========  ===  ========  ===  ========

6.2 Register map
----------------

The AXI4-Lite slave runs on ``reg_clk`` with 32-bit data and 8-bit byte
addresses. It takes one write and one read at a time. A write waits for both
its address and its data, and ``axil_bvalid`` follows the cycle after both are
taken. ``axil_rvalid`` follows the cycle after the read address is taken.
Bytes with ``axil_wstrb`` clear are not written. An unaligned or unmapped
address gives SLVERR (2) with read data 0, and every other access gives OKAY
(0). A write to a read-only field is ignored. The registers are given in the
following table.

.. table:: Registers

   ======  ==============  =====  ===========  ==========================================
   Offset  Name            Type   Reset        Fields
   ======  ==============  =====  ===========  ==========================================
   0x00    ID              RO     0x4C535101   block identifier
   0x04    CONFIG          RO     see field    [7:0] ``SQ_ENTRIES``, [15:8] 48
   0x08    IRQ_ENABLE      RW     0            [0] corrected threshold, [1] uncorrectable
   0x0C    IRQ_STATUS      W1C    0            [0] corrected count reached the threshold,
                                               [1] an uncorrectable error was counted
   0x10    CE_COUNT        RO     0            [15:0] corrected errors, saturating
   0x14    UE_COUNT        RO     0            [15:0] uncorrectable errors, saturating
   0x18    CE_THRESHOLD    RW     0x10         [15:0] threshold, 0 disables it
   0x1C    LAST_ERROR      RO     0            first error since the last clear,
                                               [5:0] SQ entry, [8] source (0 drain,
                                               1 load), [9] uncorrectable, [10] half
                                               (0 low, 1 high), [22:16] syndrome,
                                               [30] an error was lost or replaced,
                                               [31] valid
   0x20    INJECT          RW     0            [0] arm (reads 1 while pending)
   0x24    INJECT_LOW      RW     0            bits flipped in data[31:0]
   0x28    INJECT_HIGH     RW     0            bits flipped in data[63:32]
   0x2C    COUNT_CLEAR     WO     0            writing 1 to [0] clears both counts and
                                               LAST_ERROR (section 6.3)
   ======  ==============  =====  ===========  ==========================================

Bits outside these fields read 0, and writes to them are ignored. COUNT_CLEAR
reads 0.

``reg_irq`` is high when a bit of IRQ_STATUS and the same bit of IRQ_ENABLE
are both set. IRQ_STATUS bit 0 is set in every register cycle in which
CE_THRESHOLD is not zero and CE_COUNT is at least CE_THRESHOLD. Bit 1 is set
in every register cycle in which UE_COUNT is not zero. A bit cleared by a
write while its condition holds is set again in the next cycle.

Writing 1 to INJECT bit 0 arms one injection. It is taken by the first store
data write whose D1 is in or after the ``clk`` cycle that begins at the
rising edge at which ``axil_bvalid`` of the INJECT write rises, as for
COUNT_CLEAR (section 6.3). That write flips the bits that INJECT_LOW and
INJECT_HIGH hold in its D1 cycle in the encoded word in both banks, so both
the drain and the forwarding port see the same error. The bit then clears. A
store data write that a flush removes in D0 or D1 does not take the
injection, which stays pending. One removed in D2 has already taken it.
Flipping one bit of a half gives a corrected error on each read of that
store, and two bits give an uncorrectable one. Writing INJECT while an
injection is pending, or writing 0 to it, has no effect.

6.3 Error counts and log
------------------------

Each drain read and each forwarding read that finds a corrected or an
uncorrectable error (section 6.1) is one error here, so at most two errors
are found in one ``clk`` cycle. An error is found in the cycle after its
SEC-DED correction, which is L5 for a forwarding read and c + 4 for the
drain read of a store committed in cycle c and read at once. The forwarding
read of a load that reaches L2 is made, checked and counted even if a flush
removes the load afterwards. A load removed in L0 or L1 makes no read. Each
error adds one to CE_COUNT or UE_COUNT, and each count stops at 0xFFFF. The
counts and LAST_ERROR are held in the core domain. An error reaches CE_COUNT
and UE_COUNT within two ``reg_clk`` cycles of the read that found it.

LAST_ERROR logs the first error found after a core-domain reset or a count
clear. A record of a corrected error (bit 9 = 0) is replaced by the first
uncorrectable error, and a record of an uncorrectable error is kept until the
next clear. Where the record takes one of two errors found in one cycle, it
takes the uncorrectable one, or the drain's if both are of one kind. For a
read with errors in both halves, bits 10 and 22:16 give the half with the
uncorrectable error, or the low half if both are of one kind. Bit 30 is set
when an error is found that the record does not keep, or when a kept error
is replaced. It stays set until the record is cleared, and it is 0
whenever bit 31 is 0. The update of LAST_ERROR in a ``clk`` cycle without a
clear is given in the following table.

.. table:: LAST_ERROR update

   ===========================  ====================  ================================  ============
   Record before                Errors in the cycle   Record after                      Bit 30 after
   ===========================  ====================  ================================  ============
   empty (bit 31 = 0)           none                  empty                             0
   empty                        one                   that error                        0
   empty                        two                   the uncorrectable one, or the     1
                                                      drain's if both are of one kind
   corrected (bit 9 = 0)        corrected only        unchanged                         1
   corrected                    one or two, at least  the uncorrectable one, or the     1
                                one uncorrectable     drain's if both are
                                                      uncorrectable
   uncorrectable (bit 9 = 1)    one or two            unchanged                         1
   valid (bit 31 = 1)           none                  unchanged                         unchanged
   ===========================  ====================  ================================  ============

A write of 1 to COUNT_CLEAR bit 0 acts in one ``clk`` cycle, the cycle that
begins at the rising edge at which ``axil_bvalid`` of that write rises. Errors
found before that cycle are cleared from both counts and from LAST_ERROR.
Errors found in that cycle are counted and logged as if the counts and the
record had been empty. CE_COUNT and UE_COUNT then hold the number of corrected
and uncorrectable errors of that cycle, and LAST_ERROR takes that cycle's
error by the table above, with bit 30 set only if two errors were found. A
core-domain reset empties the counts and the record, and a register-domain
reset alone leaves them as they are (section 2.2).

Release 1.2 brings these rules. In release 1.1 LAST_ERROR kept the last error
found, and a clear dropped any error found in its own cycle, which was then
neither counted nor logged.
