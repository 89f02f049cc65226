.. ==========================================================================
.. design_review.rst : design review findings and their coverage
.. ==========================================================================

==========================
Melodica-LSQ design review
==========================

1. Findings
===========

The plan was reviewed against the requirements before design work. Each
finding was shown with a concrete failing case, and the plan was then fixed.
DR-15 to DR-19 come from a second review of the fixed plan. DR-20 to DR-22
are counterexamples that the protocol models found in the interface
specification as first written (protocol models, section
"Counterexamples"). DR-23 gives the failing cases of the error log of
release 1.1, which release 1.2 changes. DR-24 to DR-37 come from the review
of the clock tree plan of release 1.3 (specification, "Clock tree"), made
from the requirements and the plan alone before the tree was built. The fixes are in the interface
specification and the design specification, cited below by section title.

The findings are given in the following table.

.. list-table:: Design review findings
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With the register clock divided inside the block, its phase depended
       on when the divider left reset. A master on a chip-divided clock of
       the other phase got 12.66 ns for a 12.7 ns budget, which sign-off
       could not see.
     - high
     - ``reg_clk`` is an input divided outside from the source of ``clk``,
       and the AXI4-Lite ports are timed against it (interface, "Clocks").
     - ``sign-off: timing``, ``bench: axil``
   * - DR-02
     - With an internal divider under both resets, a core reset alone
       stopped the register domain, or its release gave a runt ``reg_clk``
       edge to the synchronizer.
     - high
     - No divider. Each clock runs whatever the other domain's reset does
       (interface, "Resets").
     - ``bench: reset_core``, ``bench: reset_reg``
   * - DR-03
     - A flush killed only loads. A store in S1 or D0 to D2 then wrote into
       an SQ entry just given to a new store, and a younger load forwarded
       wrong-path data with no violation.
     - high
     - A flush also kills younger stores in S0 to S3 and D0 to D2, and
       allocation clears every status bit (interface, "Dispatch", "Flush").
     - ``model: pipeline``, ``bench: flush``
   * - DR-04
     - A replay status in L2 and the completion of the load three cycles
       ahead drove ``cmpN_`` in the same cycle, and ``cmpN_ready`` low had
       no stall, so completions were lost.
     - high
     - One completion per load, in L5, through an eight-entry buffer that
       ``ldN_ready`` follows (interface, "Load issue and completion").
     - ``bench: backpressure``, ``bench: random``
   * - DR-05
     - The core could commit a store and retire a younger load one cycle
       after ``sta_``, before S3 reported the violation. A commit one cycle
       after ``std_`` let the drain read a row on the edge of its write.
     - high
     - A beat that commits a store is taken only with ``cmt_store_ready``,
       which waits for the store's check and write, and rows are read only
       with data valid set (interface, "Commit and flush").
     - ``bench: order``, ``model: pipeline``
   * - DR-06
     - Turned macros could not join the met5 straps and their pins lay
       against their layers' directions. Three unturned macros do not fit
       an arm.
     - high
     - Macros unturned, a south row in R0 and two bank B macros in MX along
       the north edge of the northwest arm (specification, "Macro
       placement").
     - ``flow: floorplan check``, ``flow: placement``
   * - DR-07
     - An asynchronous reset of one domain changed registers read by the
       other, still running domain at any time, which no timing check sees.
     - medium
     - Crossing registers change only on their sender's edge, take a
       synchronous reset and are ignored while the sender is in reset
       (interface, "Resets").
     - ``bench: reset_core``, ``bench: reset_reg``, ``bench: reset_both``
   * - DR-08
     - One forwarding port served both pipes and pipe 0 always won. Loads
       fell to 2 - p\ :sup:`2` a cycle at forwarding share p, and an older
       load on pipe 1 could starve.
     - medium
     - One read serves both pipes on the same entry, otherwise the older
       load wins (interface, "Forwarding read port"). The workload's share
       is stated (specification, "Throughput and queue depth").
     - ``bench: workload``, ``bench: forward``
   * - DR-09
     - A store left the SQ when the cache took its drain. A load a cycle
       later took the old bytes from a cache read made before the write
       landed.
     - medium
     - The entry stays searchable by loads in L1 up to two cycles after the
       drain handshake (interface, "Drain").
     - ``model: messages``, ``model: pipeline``, ``bench: forward``
   * - DR-10
     - ``viol_`` had no room for a second violation while the first waited
       for ready.
     - medium
     - One violation is held, an older one replaces it and a younger one is
       dropped (interface, "Ordering violation").
     - ``bench: order``, ``bench: backpressure``
   * - DR-11
     - A cell setting of 70,000 let the size check pass 105,000 cells, three
       times the plan, because the check allows 1.5 times the setting.
     - medium
     - The setting is 46,700, so the ceiling is twice the planned 35,000
       (specification, "Units").
     - ``sign-off: size``
   * - DR-12
     - The search cluster held the SQ, LQ, both searches and the order
       check at 66% in 600 x 600 um, and the loop budget used optimistic
       delays.
     - medium
     - The budget uses library delays, and the compare is split with
       address bits 39:16 in L0. No placement region is set, and placement
       is timing driven (specification, "Macro placement", "Search loop").
     - ``flow: placement`` (run P5, -0.129 ns), ``sign-off: timing``
   * - DR-13
     - A load that took all its overlapping bytes from store B was flushed
       when the address of the older store A arrived, though it had not
       read too early.
     - low
     - Each LQ entry keeps the SQ index and bytes it forwarded from, and the
       check skips such a load (interface, "Ordering check").
     - ``bench: order``, ``model: pipeline``
   * - DR-14
     - A scan chain could cross between the two clock trees in shift, and
       the approved list has no lockup latch.
     - low
     - A chain crosses at most once, and hold repair covers that step
       (specification, "Test").
     - ``scan shift simulation``, ``sign-off: timing``
   * - DR-15
     - A load that missed, or whose response came late, merged whatever the
       response register held, and a later untagged response was taken for
       the next load on that pipe.
     - high
     - The cache answers every load exactly in L3 with a hit flag. A miss
       or a missing response gives REPLAY_MISS unless the load is fully
       forwarded (interface, "Load issue and completion").
     - ``bench: random``, ``model: messages``
   * - DR-16
     - A store and a younger load that read early were offered on ``cmt_``
       together. The check had reported, so the beat was taken and the load
       retired with stale data before the core saw the violation.
     - high
     - ``cmt_ready`` and ``cmt_store_ready`` stay low from a violation
       until the flush that removes the load (interface, "Commit and
       flush").
     - ``bench: order``, ``model: pipeline``
   * - DR-17
     - With bare indices a flush from the oldest load of a full LQ freed
       nothing and dispatch stalled for good. An SQ head equal to the load's
       tail meant either all stores older or none.
     - high
     - Every SQ and LQ index carries a wrap bit, and flush and age use it
       (interface, "Conventions", "Age", "Commit and flush").
     - ``bench: flush``, ``bench: forward``, ``model: pipeline``
   * - DR-18
     - A flush left buffered completions, a held violation and S2 or S3
       results of removed loads. They were then delivered with the index of
       a new load in the same entry.
     - high
     - A flush removes all of them, and may withdraw an offered ``cmpN_``
       or ``viol_`` from the next cycle on (interface, "Flush").
     - ``bench: flush``, ``bench: backpressure``, ``model: pipeline``
   * - DR-19
     - The core domain was reset alone just before a ``clk`` edge that was
       not a ``reg_clk`` edge. Its flops and the synchronizer output fell at
       once, because only the release was synchronized, and the registers
       that feed the register domain could change between clock edges. The
       register domain's copy of the core reset still said running, so it
       could take a false ECC record or interrupt.
     - medium
     - Assertion is synchronized as well as release, so every register that
       feeds the other domain changes only on a clock edge. The minimum
       reset lengths include the added cycles (interface, "Resets").
     - ``bench: reset_core``, ``bench: reset_both``, ``check-xprop``,
       ``sign-off: crossings``
   * - DR-20
     - Store A forwarded a byte to load C, then drained and left the SQ,
       and the older store B's address arrived last. Counted from the SQ
       head, A's old index wrapped to the youngest age, so C was exempt and
       retired with A's byte in place of B's.
     - high
     - The age of a forwarding record is counted back from the load's SQ
       tail (interface, "Ordering check").
     - ``model: messages``, ``model: pipeline``, ``model cases``,
       ``bench: order``
   * - DR-21
     - A beat that retired only loads waited for the oldest uncommitted
       store's check and data. Where that store's data comes from an
       instruction that runs only at the head, the load and the store wait
       for each other and the core stops.
     - high
     - ``cmt_ready`` keeps only the violation condition, and a second
       registered ready, ``cmt_store_ready``, carries the store condition
       for a beat that commits a store (interface, "Commit and flush").
     - ``model: messages, serial``, ``model cases``, ``bench: order``
   * - DR-22
     - The core took a violation on load B, and a flush at an older point
       removed B before the answer. The answering flush at B's index then
       lay beyond the LQ tail, or removed an innocent load that had reused
       the entry.
     - medium
     - The core drops a violation or completion of a load that a flush in
       the same or an earlier cycle removed, and does not answer it
       (interface, "Commit and flush").
     - ``model: messages``, ``model cases``, ``bench: flush``
   * - DR-23
     - LAST_ERROR kept the last error. A corrected error after an
       uncorrectable one overwrote the record that a safety log needs. A
       count clear in the cycle of an error dropped that error from the
       counts and the record, so an uncorrectable error could pass with no
       count and no interrupt. Of two errors in one cycle, one was counted
       but left no trace in the record. A register-domain reset with the
       clear toggle high returned the toggle to zero one cycle before the
       core domain saw it, and so cleared the counts and the record.
     - high
     - LAST_ERROR keeps the first error after a clear or core-domain reset,
       an uncorrectable error replaces a corrected record, and bit 30 marks
       an error dropped or replaced. An error in the cycle of a clear is
       counted and logged. The clear request is also masked by the register
       domain's reset state. Release 1.2 delivers these rules as a functional
       ECO on the signed-off block (interface, "Error counts and log").
     - ``bench: registers`` (with the ``error_log`` cases), ``sign-off:
       lsq_eco1, equiv``
   * - DR-24
     - The plan put a gate's clock pin 0.6 ns before its registers, the
       gate's output. The pin lies a gate, a gate inverter and a leaf
       (0.47 + 0.40 + 0.26 ns) ahead, so an enable gains about 0.4 ns over
       release 1.2, not 0.9 ns.
     - high
     - The plan gives about 1.1 ns and no gain is claimed for the setup
       margin (specification, "Clock gates").
     - ``sign-off: timing`` (R23), ``make clock-tree`` (capture clock of the
       worst path)
   * - DR-25
     - Leaves sized down to 0.22 ns of slew at ss_100C_1v60 on the
       placement estimate read 0.15 to 0.17 ns at tt_025C_1v80 once routed
       wire (10 to 23% more slew) is added, over the 0.15 ns limit.
     - high
     - The tree is timed with met3 as global routing scales it, and leaves
       are sized down only within 0.20 ns at ss_100C_1v60. Gated leaves stop
       at ``clkinv_8`` (specification, "Leaves").
     - ``make clock-report`` at tt_025C_1v80 (R23)
   * - DR-26
     - The +0.160 ns setup claim had no derivation. At the plan's window a
       path between registers at the two ends loses 0.79 ns, a port path
       0.15 ns of derate on its launch clock, and a path between the two
       trees 0.31 ns, since they share no cell.
     - high
     - The plan no longer predicts the margin. It is measured on the final
       databases, and the target stays open where it misses.
     - ``sign-off: timing`` (R23, both levels)
   * - DR-27
     - The port budgets count from the mean, and a capture register at the
       early end of the window loses 0.34 ns of an input budget, while
       nothing bounds where port registers land.
     - high
     - Input registers and SRAM clock pins that arrive before the mean move
       behind a port buffer on their leaf (specification,
       "Balance"). Port skew stays a sign-off item with its 0.5 ns limit.
     - ``sign-off: timing`` (port skew), ``make clock-report`` (R23)
   * - DR-28
     - The root drives two top inverters 1.25 mm away, about 0.5 pF, over
       the plan's own 300 fF and 1.3 mm limits for upper levels.
     - medium
     - The plan states the root's load and slew (0.46 ns, 0.51 ns) as an
       exception to the upper limits. The root drives no register pin.
     - ``make clock-tree`` (R23)
   * - DR-29
     - Gate inverters carry 0.2 to 0.7 pF with no limit and can exceed the
       inner slew limit.
     - medium
     - Over 0.30 pF the entry's leaves are halved between two gate
       inverters side by side (specification, "Clock gates"). Run R23 had
       one inverter per gate and failed sign-off's slew item on 71 leaf
       inputs (0.945 ns). Two inverters at the leaves' two centroids had
       made the gate 0.15 to 0.6 ns slower (runs C6 and C9).
     - ``sign-off: electrical`` (R23, failed; the fix is not yet through a
       sign-off run)
   * - DR-30
     - Paths between subtrees that part high in the tree need up to 0.84 ns
       of hold at ss_100C_1v60, and the plan gave no estimate of hold
       buffers against the 8% share.
     - medium
     - Hold is repaired at both signed-off corners by the clock stage and
       later stages, and the share is checked.
     - ``sign-off: timing`` (hold, both corners and modes), ``make
       check-hold-share`` (R23)
   * - DR-31
     - No skew between the ``clk`` and ``reg_clk`` pins is specified or
       modelled, and every path between the domains sees both trees whole.
     - medium
     - The integration notes bound the difference in arrival between the
       two pins by the clock uncertainty of sign-off (0.38 ns setup, 50 ps
       hold), in functional mode and in scan shift, or the chip times the
       block flat from its netlist and SPEF (integration, "Chip",
       obligations 1 and 7).
     - not checked by sign-off, which times the two pins aligned
   * - DR-32
     - The plan counted 17 met4 tracks at 0.69 um between straps. The met4
       pitch is 0.92 um, which leaves 13.
     - low
     - Corrected (specification, "Trunk").
     - global route overflow (R23)
   * - DR-33
     - The insertion table did not add up (2.91 ns, not 2.97 ns), and the
       gated branch was later by structure, not balanced by it.
     - low
     - The table gives each level's median from run C14 and says that the
       medians do not add up to one path, and the plan states that the
       gated side is the slower (specification, "Balance").
     - run C14
   * - DR-34
     - The trunk is unshielded, and the plan's reason was backwards: a slow
       edge is moved more by a coupled bump, not less.
     - low
     - The reason is corrected, and coupling on the trunk is listed as an
       unchecked risk, since sign-off has no crosstalk analysis.
     - not checked
   * - DR-35
     - "Mean register arrival" was undefined, and the port budgets and the
       ``reg_clk`` chain both count from it.
     - medium
     - The mean is the SDC's, over every ``core_clk`` register at each
       corner with the SRAM pins left out (specification, "Balance").
     - ``sign-off: sdc`` (R23)
   * - DR-36
     - The wire factor was undefined for two pins, a point inside a macro
       body was not covered, and the 5 um offset of the ``reg_clk`` chain is
       narrower than a ``clkinv_16``.
     - low
     - The factor is 1 up to three pins with the driver counted, the keepout
       includes the macro body, and the legalizer places the chain
       (specification, "Clock tree").
     - ``make clock-tree`` (R23)
   * - DR-37
     - The balancing order, its scope and the sizing of the gates were
       open, so two engineers would build different trees.
     - low
     - The plan gives the build and the balance as ordered steps, and the
       gates are sized with the other cells (specification, "Clock tree",
       "Balance").
     - ``flow/cts.tcl``, run R23
