Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again by a second reading of the plan and the
requirements. Rows S6 and S7 come from a reading of the signed-off block before
hand-off, and row S18 from the slice harness that read release 1.1.1's views
back (run 12), rows S19 and S20 from the derivation of the 1 GHz grade's
budgets and views (run 15), and rows S21 and S22 from a run of the README's
workload at full load and from reading the views' constraints without the
sign-off tool (run 16), and row S23 from the same workload on the RTL of the
release then offered at 900 MHz (run 17). Rows S8 to S17 come from the review of the plan of ERR_FIRST (release
1.1) by a reviewer who had only the specification and that plan. Each row gives
a failing case that was shown, its severity, the fix taken into the
specification, and the bench run or layout run that covers it. Bench runs are
named by their ``+test`` value, and the ECO's runs apply to the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``rel_ready`` registered, a release loaded at the first accepting edge still sees the old ready and is handed over twice.
     - serious
     - ``rel_ready`` drives the load enable of the ``rel_`` output register directly; a skid register behind it gives the arbiter a registered condition.
     - ``backpressure`` (scoreboard fails on a duplicate or lost release, ``rel_data`` held while stalled), ``smoke`` with ``rel_ready`` high; sign-off slack from ``rel_ready`` at SS and FF (run 06)
   * - R2
     - ``rep_ready`` reserving for one request lets a second request in flight take the first one's handles, or halves the creation rate.
     - serious
     - ``rep_ready`` holds resources for two requests beyond those accepted, which are four child banks with handles. Creates need no reservation (S6).
     - ``ready_stream`` (2,000 requests back to back, 4,000 handles, none live twice)
   * - R3
     - Two allocations from one bank, or a free racing a free-list read, hand a handle out twice or lose one.
     - serious
     - One operation per bank per cycle, no free-list read after a token operation, at most one read in flight, buffer room counted.
     - ``freelist`` (handles live twice, FREE_COUNT against live children); assertions in the child bank
   * - R4
     - The throughput estimate left out free-list reads.
     - serious
     - Four-entry free-handle buffer, lazy refill only in idle slots.
     - ``workload`` prints ``FIGURE completions_per_kcycle`` past the end of the never-used entries, and pops per allocation
   * - R5
     - Tables never initialized, so stale or random entries pass as live after a reset.
     - serious
     - All sixteen table banks are swept invalid with good parity after every core reset, before credits and ``rep_ready``.
     - ``core_reset`` (old handles reused after a reset in mid-traffic), ``errors`` (token to a never-used handle)
   * - R6
     - Registers behind a clock gate miss the synchronous reset.
     - serious
     - The synchronized reset is a term of every bank's clock enable.
     - ``make reset-sim`` (from all unknown, on the RTL and both netlists); ``make scan-shift`` (random data shifted through every chain, then reset: only sweep writes, no ``rel_valid``)
   * - R7
     - A core reset alone over-credits the completion ports.
     - serious
     - ``rst_n`` is the slice datapath reset; senders clear their credits while it is low, as the interface document states.
     - ``core_reset`` (senders clear credits; no credit error; every child completes)
   * - R8
     - An APB access across a short core reset ends with PSLVERR yet takes effect.
     - serious
     - Requests are raised only while running; the core's edge detector resets to seen and refuses while not running.
     - ``core_reset`` (resets of 2 to 40 cycles across a write and a read-to-clear)
   * - R9
     - Handshake outputs stay high for a cycle into reset.
     - serious
     - ``cmp_credit``, ``rep_ready`` and ``rel_valid`` are gated by the synchronized reset.
     - ``core_reset`` (no handshake or credit while in reset)
   * - R10
     - Macro clock pins hung on leaves after the tree is built break its skew.
     - serious
     - Macro clock pins are tree sinks with their real load, a leaf buffer for each macro.
     - ``make clock-report`` on the routed layout, by sink group at SS and FF (run 06: macro pins 313.9 ps against flops 297 to 309 ps)
   * - R11
     - The queue depth could be set to reach a cell count.
     - minor
     - None: the depth stays within 4 to 8, where the throughput goal holds, and serves the function.
     - First synthesis records the cell count at the chosen depth; ``workload`` measures throughput there
   * - S1
     - One free create slot per parent bank does not cover two requests: with releases stalled and one slot taken, two requests for one parent bank lose a create.
     - serious
     - Creates issue even while the release buffer is full, so a create issues in the cycle after it arrives. The four-deep parent create queue of the first fix proved unused and became one register (S6).
     - ``backpressure`` (releases of parent bank 0 stalled, then 24 back-to-back first requests for that bank)
   * - S2
     - A core reset strands live parent handles and buffers, and a fabric copy from before the reset can complete a new child.
     - serious
     - The reset contract: ingress takes back every parent handle, the buffer manager every buffer, and the slice flushes the fabric copies while ``rst_n`` is low.
     - ``core_reset`` (the bench's neighbours follow the contract)
   * - S3
     - A core reset clears the APB answer while the APB side is still sampling it.
     - serious
     - The core's answer registers are not reset.
     - ``core_reset`` (resets just after an access is answered)
   * - S4
     - An APB access waits for the whole of a long core reset.
     - serious
     - The APB side ends a waiting access with PSLVERR when the running flag falls.
     - ``core_reset`` (resets of 2 to 40 cycles across accesses, including resets longer than the access)
   * - S5
     - A child bank's clock gate stops before its free-handle buffer is refilled from the free list, so ``rep_ready`` stays low.
     - serious
     - The child bank's clock enable includes a refill wanted from the never-used counter or from the free list.
     - ``freelist`` (only banks 0 to 3 free, their buffers drained behind non-final tokens, then no traffic; ``rep_ready`` must return)
   * - S6
     - The second slot of the child create queue, and slots two to four of the parent's, never fill. A bank takes at most one create at an edge and, once swept, issues it in the next cycle ahead of all other work, and no create arrives before every bank has swept.
     - minor
     - Each bank holds one create register. The intake no longer reads create room, and ``rep_ready`` reserves handles only.
     - Assertion ``a_create_free`` in both banks, in every run; before the change, an occupancy assertion held in all twelve runs and failed at once when set to allow no create (run 08)
   * - S7
     - The ports count from this block's mean register arrival (279 ps for ``clk`` and 97 ps for ``pclk`` at SS), while the neighbours build their trees to 350 ps. Against a neighbour at 350 ps (205 ps at FF), output hold missed by 161 ps on the APB outputs at SS and by 6 ps on ``rel_`` at FF, on run 07's layout.
     - serious
     - Delay buffers at the ``clk`` and ``pclk`` pins bring each tree's latest sink within 350 ps of the pin, close to it (mean arrivals 306 and 309 ps at SS). No budget or port register changes.
     - ``make port-window`` on the routed layout, both modes at SS and FF, with the outside clock at this block's earliest and mean arrivals and at the neighbours' (run 08)
   * - S8
     - Two ports of one completion group send only bad-parity tokens. If two-token reads went on while format errors were held, the held count would grow by one an edge and overflow the two-entry port queue of ERR_FIRST.
     - serious
     - No fault of the design: release 1.0's read rule issues no read while a format error is held, so a group holds at most two. The plan now states the rule and that it sizes ``pend_port_q``.
     - Assertion ``a_err_bound`` in every run; ``errors`` (bursts of bad tokens on one port of each group and on two ports of groups 0 and 3, ERR_COUNT and the port of each ERR_FIRST read checked; the held-error branches are covered)
   * - S9
     - An empty request followed at the next edge by a full one: if the empty-request pulse came a cycle after ``alloc_parent``, ERR_FIRST would report the full request's parent.
     - serious
     - No fault of the design: the pulse and ``alloc_parent`` both come from the request register in the same cycle. The plan now says so.
     - ``registers`` (empty requests each followed at the next edge by a full request with another parent)
   * - S10
     - ERR_FIRST must read zero while its valid bit is low, but the stage fields have no reset. With idle selection picking group 0, a read after a clear could return a stale source.
     - moderate
     - The first stage loads zero error and source without an error, and the plan states it.
     - ``registers`` (reads after a clear with nothing counted return zero)
   * - S11
     - 200 new sinks on the leaf nets of a tree whose latest sink was 8 ps under the 350 ps cap.
     - moderate
     - Each new register takes the leaf whose buffer is nearest, with every new sink already on a leaf counted as 10 um more. The first ECO layout, which took the nearest register's leaf, reached 360.2 ps and failed.
     - Clock report and port windows on the ECO layout (run 10)
   * - S12
     - ERR_FIRST ranks errors by the edge at which they are counted, but the interface gives no count latency from a cause at the ports, so the ranking of errors of different numbers whose causes lie close is not predictable from the ports.
     - moderate
     - The interface defines the completion groups and their hold rule. The ranking is tested where the count edge is known from the ports: errors of one number at one edge, and errors of different numbers far enough apart.
     - ``errors`` (credit overruns on two ports at one edge, errors in two banks at one edge)
   * - S13
     - A token names a live child with bad parity whose port bit is clear. The error table did not say whether errors 3 and 4 both count.
     - moderate
     - The interface states that one operation counts at most one error and that parity is checked first.
     - ``errors`` (INJECT child parity with one port bit, then a token from another port: ERR_COUNT +1, ERR_FLAGS bit 4 alone, error 4 with the child's handle)
   * - S14
     - An APB reset drops a read of ERR_FIRST that the core has already taken, so the error is cleared and lost, while the interface said that an APB reset leaves ERR_FIRST as it is.
     - minor
     - The Resets text of ERR_FIRST now says that a read the core has taken still clears it, as for ERR_COUNT.
     - Reading of the interface; ``apb_reset`` covers the same case for ERR_COUNT
   * - S15
     - With ERR_COUNT held at 0xFFFF, "captures at the edge at which ERR_COUNT counts it" could be read as no capture.
     - minor
     - The interface says that capture also happens while the count is held.
     - Reading of the interface
   * - S16
     - "The handle read from the list" for a free-list read with bad parity could mean the head entry or the next-entry field inside it.
     - minor
     - The interface names the handle of the list head whose entry was read.
     - Not reachable from the ports (listed in the README)
   * - S17
     - The register table pointed below to a section above it, the plan's cell counts had no stated base, and the plan said that the ECO changes no path while existing nets gain loads.
     - minor
     - Corrected. The plan lists the nets that gain loads, and the ECO's sign-off times them again.
     - Sign-off of the ECO layout (run 10)
   * - S18
     - Each output's hold budget of zero from the mean register arrival takes the neighbour's register as clocked at that mean and as needing no hold time. A neighbour built to the 350 ps cap is clocked 25 to 42 ps later and its DFFHQNx1 needs 10 to 23 ps of hold, so with real registers the APB outputs missed hold by 10.3 ps at FF and ``rel_`` by 1.4 ps.
     - serious
     - Release 1.2 gives the outputs hold budgets of 66 ps on ``clk`` and 65 ps on ``pclk`` (the plan, Port hold), met by delay cells in front of the output port buffers, and the port window counts the neighbour's Liberty hold and setup times.
     - Slice harness of ``make view-timing`` on release 1.2's views, both modes at SS and FF, model and flat (run 14); sign-off's output hold at SS and FF in both modes (run 14)
   * - S19
     - The 1 GHz grade taking release 1.2's output hold budget of 66 ps on ``clk``: on its first layout the new tree's mean register arrival at SS is 300.7 ps, 9 ps earlier than release 1.2's, so a neighbour at the 350 ps cap with DFFHQNx1's 23.0 ps of hold needs 72.3 ps, and a budget of 66 ps would have held the outputs to 6.4 ps less than that neighbour needs while sign-off passed.
     - serious
     - The grade derives its own budgets from its own mean arrivals (the plan, The 1 GHz grade): 73 ps on ``clk`` and 65 ps on ``pclk``, repaired by the flow from the clock tree on.
     - Sign-off's output hold at SS and FF in both modes, the port window and the slice harness of ``make grade-view-timing`` on the grade's views (run 15)
   * - S20
     - The grade's shift model at FF gives ``cmp_valid[5]`` a rising setup 0.64 ps above the block's timing without the left-out full adder arcs, so the correction of release 1.2 stopped the views (its entries had to match within 0.5 ps).
     - minor
     - The correction takes an entry between the timing without the arcs and with them, adds the whole difference and reports the entries that so read harsher; a model kinder than the block without the arcs still stops the views.
     - ``make grade-views`` and the slice harness (run 15)
   * - S21
     - At full load (all sixteen ports sending, about 1,100 children live) ``rep_ready`` fell at 1 to 18 of 100,000 edges with hundreds of entries free: a bank busy with token operations refilled its free-handle buffer only in idle slots that did not follow a token operation (R3, R4), and five buffers ran dry at once.
     - serious
     - Release 1.3: a free-list read goes ahead of token operations and may follow one, since a token operation moves the list head only with a full buffer and a read is wanted only with one handle or none (assertion ``a_pop_head``). Releases 1.0 to 1.2 keep the old order (README, Known limits).
     - ``rcs_rep_ready_tb`` (sign-off's extra bench of the grade, ``make rep-ready-bench``) and the grade's fault with the old order (run 16)
   * - S22
     - The views' constraints sourced the sign-off tool's helper and took their port budgets from its mean clock arrival, so a slice top without that tool could not read them.
     - serious
     - ``make view-sdc`` writes each budget's clock and reference pin out and reads the result back without the helper; every port must time as with the flow's constraints.
     - ``make views`` of every release (run 16)
   * - S23
     - The release offered for integration at 900 MHz, release 1.2, kept the old issue order, so ``rep_ready`` still fell at full load at the required clock (run 17: 4 to 10 of 100,000 edges on seeds 1 to 4 at 1,111 ps), and the interface carried an exception for it.
     - serious
     - Release 1.4: release 1.3's routed layout, which carries the new order, signed off with 900 MHz constraints against release 1.2's limits, is the release to integrate at 900 MHz. The interface states the rule with no exception; the ECOs of releases 1.1 and 1.2 leave ``make signoff``.
     - Sign-off of ``signoff/rcs_1ghz_at_900mhz.toml`` with the workload bench as an extra bench and the fault with the old order, and the project's checks on release 1.4's views (run 17)

The review also worked these cases through and found them sound: errors of
several numbers at one edge, errors of one number in several banks or groups,
a held format error against a newer one, a read at, before and after the edge
of an error, reads of ERR_FIRST and ERR_COUNT beside each other, a core reset
with an error captured, an access in the first cycle after a reset, the
selection path's timing (about 0.55 to 0.75 ns of 1.111 ns at SS), the clock
domains and port budgets, and the chain lengths.
