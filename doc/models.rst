.. ==========================================================================
.. models.rst : Murphi models of the ordering and replay rules
.. ==========================================================================

==============================
Melodica-LSQ protocol models
==============================

1. Design
=========

The ordering and replay rules of the interface specification (sections 3
to 5) are checked in two explicit-state Murphi models before the RTL of the
store search, the order check and the drain is written. Both run in Rumur at
the smallest size at which requests collide: two SQ entries, two LQ entries,
two doublewords and two byte lanes. Queue indices carry the wrap bit of the
specification, so with two entries an index takes four values and every run
wraps both queues.

The message model (``model/messages.m``) holds the core, the queue and the
cache as agents that exchange the specification's messages. Each message is
one atomic step, and a message that the receiving state does not expect is an
error. The pipeline model (``model/pipeline.m``) advances one clock cycle per
rule. It holds both load pipes from L1 to the completion buffer, the store
address pipe S1 to S3, the store data pipe D1 and D2, the drain ages, the held
violation and the registered commit ready, with only the stalls and bypasses
of the specification.

The models are built and run by ``make -C model``. Rumur's C output is
compiled with ``-O2 -mcx16`` and run on two threads. A run fails on an
assertion, an invariant, a state with no enabled rule, a liveness failure or
a time-out of five minutes. ``make -C model cases`` rebuilds each model with
one interface rule set back to its first wording and fails unless that run
finds its counterexample (section 5).

2. Contents
===========

2.1 Message model
-----------------

The message model contains the following agents and steps.

.. table:: Message model steps

   ====================  ==========================================================
   Step                  Action
   ====================  ==========================================================
   dispatch load         allocate at the LQ tail, record the SQ tail
   dispatch store        allocate at the SQ tail, record the LQ tail
   store address         S1 to S3 in one step: address written, LQ checked, held
                         violation updated (older replaces), commit blocked
   store data            data valid
   load issue            L0: LQ entry visible to the check, record cleared
   load search           L1 to L4: youngest older store per byte, DATA or
                         REPLAY_DATA, REPLAY_MULTI, REPLAY_MISS, forwarding record
   load completion       the core takes the completion, which it must expect
   violation taken       the core records the flush that answers it
   flush                 at any load or uncommitted store, or the answer
   retire, commit        program order, under the commit ready rule
   drain accepted        oldest committed store, checked against the commit log
   store freed           drained head leaves the SQ
   ====================  ==========================================================

The cache is read in the search step here. The cycle between the cache read
in L0 and the search in L1, and the drain's two-cycle window, are checked in
the pipeline model.

2.2 Pipeline model
------------------

Each rule of the pipeline model is one clock edge. Its parameters are the
core's inputs of that cycle: one core action (dispatch of one load or store,
``sta_``, ``std_``, one retirement, one store commit, a flush or the answer to
a violation), an issue on each load pipe with the cache's hit or miss, and
``viol_ready``. Every stage then reads the state of the cycle before. The
ordering inside the rule follows the specification's visibility rules, which
are listed in the following table.

.. table:: Visibility in the pipeline model

   ===================================  ===========================================
   Item                                 Visible to
   ===================================  ===========================================
   LQ entry of a load issued in t       the check from t + 1
   forwarding record decided in L1      the check from the cycle after L1
   SQ address of a store in S1 at t     loads whose L1 is t + 1 or later
   data written in D2 at t              loads whose L1 is t + 1 or later
   drain accepted at d                  cache reads of loads whose L0 is d + 2 or
                                        later, SQ search through L1 = d + 2
   age mask                             decoded in L0 from that cycle's SQ head
   violation found in S1                held from S3, commit blocked from S2, one
                                        cycle earlier than the block (S3)
   ===================================  ===========================================

3. Properties
=============

Both models check the properties in the following table.

.. table:: Properties

   ==========  =====================================================================
   Property    Check
   ==========  =====================================================================
   data        every retired load has, in each requested byte, the bytes of the
               youngest older store in program order, or the cache's bytes once
               that store has drained
   ownership   SQ and LQ entries are busy exactly from head to tail, the held
               violation and every store token in flight name a live entry, and a
               D2 write or a forwarding read never meets another store's row
   order       drains leave in commit order, exactly once, and a store commits
               only after its check and data write
   progress    message model: from every reachable state both queues can empty
               (Rumur liveness), and no state is stuck. Pipeline model: no state
               is stuck, and no completion waits behind a missing buffer head
   ==========  =====================================================================

Data is checked by source rather than by value. Forwarded data is copied
unchanged, so a byte is right when it comes from its program-order writer.
The two models compute that writer from the program as dispatched, which the
queue itself never sees before ``sta_``.

4. Size and run time
====================

The runs of ``make -C model`` on two threads are given in the following
table.

.. table:: Runs

   ==================  ====  ====  ====  =====  ======  ==========  ======
   Run                 SQ    LQ    DW    lanes  budget  states      time
   ==================  ====  ====  ====  =====  ======  ==========  ======
   messages            2     2     2     2      4       2,357,589   90 s
   pipeline            2     2     1     2      3       1,100,686   243 s
   messages, serial    2     2     2     2      4       1,100,287   45 s
   ==================  ====  ====  ====  =====  ======  ==========  ======

The serial run sets ``SERIAL_STORE_DATA`` and clears ``FLUSH_ANYWHERE``, so
that only a retirement can empty the queues (section 5.2). The pipeline run is
the longest and leaves about a minute of margin to the five-minute limit.
The budget is the number of instructions dispatched in one run, flushed ones
included, after which the core only drains the queues. Idle entries and idle
pipeline fields are undefined so that equal states compare equal.

5. Counterexamples
==================

Each counterexample below was found against the interface specification as
first written. Each model carries a constant for the rule, set to the
corrected rule. ``make -C model cases`` sets it back and expects the failure.

5.1 Forwarding record of a drained store
----------------------------------------

Store A writes byte 1 of doubleword D. Store B, younger, writes bytes 0 and 1
of D. Load C, younger still, reads byte 1 of D. A's address and data and B's
data arrive, but not B's address. C searches, finds only A and forwards
byte 1 from A, and its forwarding record names A. A commits, drains and
leaves the SQ, so the head moves to B. B's address then arrives and the check
compares it with C. Section 5.1 counts age from the SQ head, and A's index,
now behind the head, wraps to the youngest age. A seems younger than B, C is
exempt, and C retires with A's byte instead of B's (message model, "retired
load has bytes out of program order").

The specification must count the age of a forwarding record back from the
load's SQ tail. A forwarding store is younger than the checking store when it
lies nearer to the load's SQ tail. Every store between the two was in the
queue when the load was dispatched, so the distance never wraps. The
constant is ``FORWARD_AGE_FROM_LOAD_TAIL``.

5.2 Load retirement behind a younger store
------------------------------------------

Section 3.5 makes a beat that retires only loads wait until the oldest
uncommitted store has finished its check and its data write. That store is
younger than every load that the beat retires. Where its data comes from an
instruction that runs only when it is the oldest in the core (a CSR read
between the load and the store, say), the load waits for the store's data and
the data waits for the load's retirement. The message model with
``SERIAL_STORE_DATA`` set and flushes only for violations reaches a state in
which no rule is enabled. With the corrected rule the same run passes.

A load's older stores have all committed, and each commit waited for its
store's check, so a beat that retires only loads needs only that no violation
is found or held. The store condition belongs to a beat with ``cmt_store``.
Because a ready never depends on the valid of its cycle, the specification
needs a second registered ready, ``cmt_store_ready``, for the store condition,
with ``cmt_ready`` keeping the violation condition. The constant is
``LOADS_RETIRE_WITHOUT_STORE``.

5.3 Violation answer for a removed load
---------------------------------------

The core takes a violation on load B and will answer it with a flush at B.
Before that flush a flush at an older point removes B, for a branch or for
an older violation. The core then flushes at B's index, which lies beyond
the LQ tail, and the message model stops on "flush LQ index outside the
queue". If B's entry has been dispatched again in between, the flush removes
an innocent load. Section 5.5 also delivers a violation taken in the cycle
of a flush that removes its load, which the pipeline model exercises.

The specification must say that the core drops a violation, and does not
answer it, when a flush in the same or an earlier cycle removed the named
load. The same holds for a completion taken in the flush cycle. The constant
is ``CORE_DROPS_REMOVED_ANSWER``.

6. Decisions
============

The model writing had to settle the points in the following table. None
changes the specification, but each must hold in the RTL.

.. table:: Modeling decisions

   ================================  ============================================
   Point                             Decision
   ================================  ============================================
   order inside a dispatch beat      the beat's loads come before its store,
                                     because their SQ tail is the store's index
   ``disp_ready``                    dispatch is granted when the instruction
                                     fits, because the two-free-LQ-entries rule
                                     would empty a two-entry LQ before each beat
   one action per cycle              the core does one of dispatch, ``sta_``,
                                     ``std_``, retirement, commit or flush a
                                     cycle, so dispatch and flush never meet
   load issue                        from the cycle after its dispatch, and a
                                     replayed load may issue again at once
   forwarding read of a freed row    a load that searches in d + 2 reads bank B
                                     in d + 3, after the entry is freed. The row
                                     stays intact because a new store in that
                                     entry writes it in D2 no earlier than d + 5
   drain acceptance                  the pipeline model accepts the drain in the
                                     cycle after the commit, the earliest
                                     possible, to stress the d + 2 window
   hit or miss                       chosen at issue for each load
   ================================  ============================================

7. Omissions
============

The models leave out the items in the following table. Each is covered
elsewhere or has no effect on ordering.

.. table:: Omissions

   ===================================  =======================================
   Item                                 Reason or cover
   ===================================  =======================================
   data values, SEC-DED, DATA_ERROR     source check instead of values, ECC in
                                        the testbench
   ``cmpN_ready`` backpressure and      two LQ entries never fill the eight-entry
   ``ldN_ready``                        buffer, so completions are taken when
                                        offered (pipeline model)
   ``drn_ready`` backpressure           the drain leaves at the earliest cycle
   beats of two loads and a store       one retirement or commit per cycle
   split compare in L0                  an RTL timing choice, same visibility
   second doubleword (pipeline model)   every access collides, which is the
                                        case the timing windows govern. The
                                        message model has two doublewords
   programs over the budget             longer programs repeat the same
                                        collisions at this size
   liveness in the pipeline model       Rumur's liveness pass alone runs past
                                        five minutes. Progress is proved in the
                                        message model
   resets, registers, AXI4-Lite         not part of the ordering rules
   ===================================  =======================================
