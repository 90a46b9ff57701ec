Design review of mrx_rx
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan and took no part in writing it. They worked
concrete cases through it, recomputed its budgets and reported only the
faults that they could show with a failing case. Those are R1 to R11 below,
and the plan was fixed for each before design work began. The fixed plan
was reviewed again in the same way, which gave S1 to S5. T1 was found while
the tracker was written, after the protocol models had been run, and the
models do not cover it. The coarse clock gates were reviewed before their
layout by a reviewer who had only the interface specification, the plan
and the change, which gave C1 to C6. F1 to F4 were found with directed cases
at the block's ports after the block had been laid out.

Each row names the testbench run (``test=NAME``), the protocol model run by
``make model``, or the layout run that covers the fix. The status column
records whether that run has been made and passed. The eleven testbench runs
were made with ``make sim`` (the four-state simulator) and
``make sim-verilator`` at commit bc2129b, tracker depth 72, and at commit
82a0f68, tracker depth 192, and every run passed in both simulators at both
commits. ``make model`` was run at commit bc2129b, with every fixed model
passing and every model with a fix taken out refuted. The layout rows refer
to the records in runs/, and the last whole sign-off run, on the layout of
the RTL of 006b92c, is runs/signoff_second.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The completion cache macros are single-ported, and every header read
       the cache while every new write inserted a completion. At one write
       per cycle a lookup and an insert met on one macro in one cycle of
       four with random keys, and in every cycle with sequential tags of one
       LD-ID. Throughput fell to 0.5 to 0.8 lines per cycle, or the tracker
       filled with writes waiting to insert.
     - high
     - Only a write with ``replay`` set reads the cache, and its lookup wins
       over an insert. A losing insert waits in a four-entry pending buffer
       that lookups also search, and the tracker entry is freed once the
       completion is there. The low index bits choose the macro.
     - ``test=workload`` with sequential tags of one LD-ID at one request
       per cycle (1,000 lines per 1,000 cycles); ``test=duplicates`` with a
       duplicate arriving in the cycle its original inserts
     - passed
   * - R2
     - A pull waited 0 or 1 cycle for its bank's read slot. Two pulls of
       one port two cycles apart, to banks of opposite phase, drove the
       port's read bus in the same cycle, and the controller received the
       OR of two beats. Two pulls to one bank could not be served one cycle
       apart, because the next cycle is the bank's write slot.
     - high
     - Every uncontended pull has one latency, with its first beat in cycle
       6. A bank keeps an early read in its stash and reads the second half
       in its next read slot. A port pulls at most once per two cycles and
       its beats leave in pull order. Pulls that meet at one bank are served
       two cycles apart in port order.
     - ``test=pulls`` (one port pulling every two cycles across both
       phases, two ports pulling one bank in one cycle and then another
       bank); ``test=latency`` over every bank and port
     - passed
   * - R3
     - Credits counted only free lines. With ``mp0_cmd_ready`` low for 160
       cycles, or ``cpl_ready`` low for 20, the command or completion queue
       overflowed. Nothing after classification can stall, so a write whose
       completion had already been sent was lost.
     - high
     - A header leaves the ingress queue only when a tracker entry, a
       completion queue slot and a command queue slot of its port are all
       free. Credits stand for ingress queue entries.
     - ``test=backpressure`` with ``cmd_ready`` low on one port for 200
       cycles and with ``cpl_ready`` low for 200 cycles under full write
       load, checking that nothing is lost and that credits stop
     - passed
   * - R4
     - A replay whose cache entry had been overwritten by another key of
       the same index (tags 0x0001 and 0x0400 of one LD-ID fold to one
       index), or whose word had a double-bit error, was executed as a new
       write and wrote media a second time.
     - high
     - Such a replay is never executed. It gets an error completion and is
       counted. A replay executes as new only when its index entry is
       invalid.
     - ``test=replay_refused`` with a colliding key pair whose first
       completion is lost and then replayed, and with a double-bit error
       injected
     - passed
   * - R5
     - A core reset alone dropped queued headers and their credits, and
       cleared the free-line bitmaps while controllers still held handles.
       A stale pull then read another write's line, and a stale acknowledge
       freed a line in use.
     - high
     - The core reset is also the reset of the link layer's credit count
       and of the controllers' outstanding commands, pulls and
       acknowledges, which the integration notes require. The block returns
       its whole credit pool after the reset.
     - ``test=reset_core``, a core reset alone in mid-traffic with the link
       and controller models reset with it, then an access on every port in
       the first cycle after it ends
     - passed
   * - R6
     - The completion cache was never cleared. After a core reset a replay
       could match an entry from before the reset and skip its media write.
       After scan shift the macros held random words, about half of which
       decode as valid or correctable, and the four-state check read X on
       ``cpl_valid``.
     - high
     - After each core reset all 1,024 entries are written invalid over 256
       cycles, and no credit is returned before that ends.
     - ``test=reset_core`` with a replay whose key was cached before the
       reset; the four-state reset check
     - test=reset_core passed; the four-state reset check (``make
       own-xcheck``) passed on the RTL and on the synthesized netlist of
       006b92c
   * - R7
     - Credits counted free lines in all banks, but a line can land only in
       a bank whose write slot matches its arrival cycle. With the free
       lines left in one phase, a credited write found no line and was
       lost.
     - high
     - Credits are returned only while each write slot phase has a free
       line for every credit that the link layer holds.
     - ``test=backpressure`` with acknowledges withheld until the buffer is
       nearly full and its free lines lie in one phase
     - passed
   * - R8
     - The SRAM Liberty charges 1.345 pJ on each clock edge whether the
       macro is enabled or not, and sign-off adds 1.1 or 0.6 mW per macro.
       With every macro clocked in every cycle, macro power was about
       194 mW, 1.54 W/mm2, more than a 3% drop allows.
     - high
     - Each macro's clock is gated by access in its wrapper. Each rail is
       fed at points 50 um apart on M9.
     - signoff power and ir at the first full pass, with the workload's
       macro clock activity read from the power report
     - power passed; ir missed on VDD, 3.031% against 3%, at the west
       edge of the core (runs/signoff_second.rst); open
   * - R9
     - With the completion cache macros in the north row and the spine's
       buses over the macros, the rows were too wide, and the pin channels
       could not escape the 534 macro pins that each of them serves.
     - medium
     - The cache macros move into the spine. M5 and M7 over each macro
       carry its own pin escape, the buses stay on M4 and M6 in the spine,
       and the rows leave gaps of about 25 um at each end.
     - global route of the trial floorplan, with the congestion map read;
       the floorplan check in CI
     - the trial floorplan was not routed; on the fixed outline global
       route ended with no overflow and detailed route with no violation
       (runs/route.rst, runs/route_second.rst), and the floorplan check
       passes in CI
   * - R10
     - A cache lookup launched before the ingress queue read stale state
       when a duplicate waited in the queue behind its original. The
       original completed after the lookup, so the duplicate missed both
       the tracker and the cache.
     - high
     - The lookup is launched at the tracker stage, after the ingress
       queue, in order with the match.
     - ``test=duplicates`` with ``cpl_ready`` low so that the ingress queue
       backs up, and an original and its duplicate queued together
     - passed
   * - R11
     - The one-cycle match of a 20-bit key against 192 entries, with the
       allocation, came to about 866 ps at SS in LVT against about 808 ps
       available.
     - medium
     - The match cone is mapped to SLVT, about 8% of cells, within the cap
       of 25%. The RTL keeps the match in one register-to-register stage
       with the key registered near the entries.
     - placement at the trial floorplan with the trial netlist, with the
       placed timing at SS and the SLVT share measured
     - SLVT 8.9% at synthesis at bc2129b; placed setup +3.8 ps at SS
       (runs/outline.rst); at 006b92c SLVT is 2.75% of the routed cells and
       sign-off setup is met in both modes
   * - S1
     - A write sent again by retry whose first copy never reached the block
       was completed falsely when an old cached completion of a reused key
       and address matched it, and refused when another key held its
       index. Either way the write never reached media.
     - high
     - Every header carries its 12-bit sequence number in ``rx_sb``, and a
       1,024-entry table records the numbers received. A replay whose
       number never arrived executes as a new write.
     - ``test=replay_refused``; ``make model`` (model/replay_messages.m)
     - passed, and make model passed
   * - S2
     - A lookup could miss a completion that moved from the pending buffer
       to the array between the lookup's launch and its compare. The replay
       then found neither and gave a second media write.
     - high
     - The pending buffer is searched when the lookup is launched and the
       hit is carried to the compare, with the moves in between taken into
       account, so the completion is found in one place or the other.
     - ``test=duplicates``; ``make model`` (model/replay_pipeline.m)
     - passed, and make model passed
   * - S3
     - Media pulls had no limit on the number outstanding. With several
       ports pulling one bank, which serves one pull per two cycles, the
       pull intake could overflow and lose a pull.
     - high
     - At most eight pulls are outstanding on one port, the intake holds
       eight, and pulls beyond that are ignored.
     - ``test=pulls`` with four ports pulling one bank at eight outstanding
       each
     - passed
   * - S4
     - The four-entry pending buffer could overflow, because replay headers
       stopped only once it was full, while writes already past the ingress
       queue could still insert.
     - high
     - A replay header leaves the ingress queue only while the free pending
       entries outnumber the writes past the queue that may still insert.
     - ``test=backpressure``; ``make model`` (model/replay_pipeline.m)
     - passed, and make model passed
   * - S5
     - A core reset alone could leave an AXI access that had been accepted
       without a response, and the fabric waited for it forever.
     - medium
     - The control-domain slave answers every accepted access that a core
       reset cuts off with SLVERR.
     - ``test=reset_core`` with a core reset at each stage of a read and of
       a write
     - passed
   * - T1
     - Two copies of the retry of a write whose first copy failed the poison
       check, one or two cycles apart. The first copy finds its cache index
       invalid and becomes a new write in cycle 4 (step 7 of the replay
       rules), but its tracker entry is a match target only in cycle 5. The
       second copy matched nothing in its cycle 2, and its lookup read the
       index before the first copy's insert in cycle 5, so it too became a
       new write and the media saw the write twice.
     - high
     - In cycle 4 a replay that looked up the cache is dropped when a header
       one or two cycles ahead of it has its key and was made a new write
       by step 7 (plan, section Replay protocol, rule found after model
       checking). The models never reach step 7 and do not check the rule.
     - ``test=replay_refused``, two copies of the retry of a poisoned write
       1 to 3 cycles apart
     - passed; with the cycle-4 check taken out, the copies 1 and 2 cycles
       apart each gave a second media write and the run failed
   * - T2
     - The AXI slave read the core reset one core cycle after the core
       registers did, and its readies are registered, so an access could
       still be accepted in the first three core cycles of a core reset,
       while the registers behind it were already in reset.
     - medium
     - The core reset passes three more flops after its synchroniser, and
       the slave takes the synchroniser's output, so it raises its last
       ready one cycle before the core registers enter reset.
     - ``test=reset_core``, core reset at each stage of a read and of a
       write, with no ready allowed from the cycle the core registers see
       the reset
     - passed in Verilator and the simulator at the commit that moved the
       reset. The three flops cost clock gating: synthesis no longer gates
       registers whose synchronous reset comes through them, and 26.65% of
       the flops were left without a gate (runs/signoff_second.rst). Since
       9514df9 those registers have clock gates written in the RTL, and
       98.46% of the flops are gated in the routed netlist, with
       ``test=reset_core`` passing unchanged (runs/clock_gating.rst)
   * - C1
     - The coarse gates open for the edge at which the units first take a
       held header, pull or acknowledge, so each wake-up is a path within
       one cycle from flops at the die's edges, through an OR of the
       activity terms and up to 400 um of wire, to 18 gate enables whose
       clock arrives about 300 ps before the flops' clock.
     - high
     - The enable paths are timed like any other, at SS and FF, by the
       flow's timer and by sign-off.
     - the routed layout's setup at SS, gate enable pins included
     - met at every gate enable on the routed layout of c2c3808 (flow's
       own timer); one path inside the ingress misses by 0.3 ps and is
       open (runs/idle_power.rst). No whole sign-off run on this layout
   * - C2
     - The slot phase flops stop with the gates, so after a sleep of odd
       length the even banks write in odd cycles of the pins. The bench's
       ``fill`` run and the latency run's slot phases learn the phase once
       from the arrival parity; with a sleep between that and their use
       (the quiet time cut to 24 cycles in a scratch copy), ``fill``
       failed.
     - medium
     - The plan counts the slot phase in clocked cycles (Write buffer). The
       allocator and the banks share the enable, so they stay in step.
     - ``test=latency +then=wake`` reaches every bank in both kinds of slot
       after idle (seen in a scratch copy that printed the slots)
     - plan changed; the bench still learns the phase once, and a ``fill``
       run with a sleep between its probe and its fill would fail, so this
       stays a weakness of the bench
   * - C3
     - No bench run measured the latency bounds after 1,000 idle cycles,
       or forced a core reset, late read acknowledges or an INJECT write
       while the units sleep.
     - medium
     - Runs added that do each of these.
     - ``test=latency +then=wake``, ``test=reset_core +then=reset_asleep``
       and ``test=random +then=idle_gaps``; each fails on a scratch copy
       with the wake-up broken (tests/cases/bench_runs.rst)
     - passed in the simulator and Verilator; pull to first beat 6 cycles
       and replayed completion 6 cycles after idle
   * - C4
     - The quiet time of 127 cycles was not derived, and its comment named
       the crossbar's wait lines, which never outlive the pull that set
       them.
     - low
     - The comment and the plan give the longest chain with no input, the
       recount of freed lines (22 cycles), and keep 127 as a wide margin.
     - a scratch copy with the quiet time cut to 3 cycles fails ``wake``
     - done
   * - C5
     - Transfers between flops on the free clock and flops below the
       coarse gates, and scan links between them, are new hold paths.
     - low
     - Hold is repaired and checked at FF like any other path.
     - the routed layout's hold at FF, and the scan shift check
     - hold met by 10.4 ps at FF on the routed layout of c2c3808 (flow's
       own timer); scan shift passed on all 16 chains (runs/idle_power.rst)
   * - C6
     - The change reported sleeping cycles, not the idle power target.
     - low
     - Idle power measured on the routed layout.
     - ``make own-power``
     - 1.64% of full load on the routed layout of c2c3808, against 16.92%
       without the coarse gates (runs/idle_power.rst)

   * - F1
     - A write W1 that reused the tag of a completed write W0 to the same
       address failed the poison, LD-ID or range check, and its clean retry
       found W0's completion at its index and got a replayed Cmp with no
       media write. In the other order, a retry of a failed W1 that came
       after a write W2 of the reused tag got a replayed Cmp from W2's
       completion.
     - high
     - The received table marks a number whose first copy failed a check.
       The failed copy erases the completion of its key at its index, and a
       marked retry executes only on an invalid index and is refused with
       code 5 otherwise (plan, Rules for the RTL, step 6). The protocol
       models take failed first copies and the new step, and found four
       more rules, which the RTL follows (plan, Rules the models add).
     - ``test=failed_copy`` (run ``checks``) with the models'
       counterexamples as directed cases, the random run, and
       ``make model``
     - passed at tracker depths 72 and 224 in both simulators on the RTL of
       680a903; each first case failed on the RTL of 734fd8a, and each case
       of the four added rules on the RTL of 4c056bb or on a copy with one
       rule broken (tests/cases/bench_runs.rst)
   * - F2
     - A read acknowledge of an entry that held no read, sampled in the
       cycle after a new read was given that entry, reached the entries two
       cycles later and freed the new read's entry, so a second read took it
       while the first still held it.
     - medium
     - An acknowledge is ignored for an entry allocated in either of the
       two cycles before it reaches the entries.
     - ``test=read_ack_race`` (run ``backpressure``)
     - passed at tracker depths 72 and 224 in both simulators on the RTL of
       680a903; each case failed on the RTL of 734fd8a
       (tests/cases/bench_runs.rst)
   * - F3
     - With one header in ten a retry, a full stream of writes took 2,786 to
       2,804 requests in 3,000 cycles, because a retry left the ingress
       queue only while more pending entries were free than headers in
       cycles 2 to 5, which four entries never allowed.
     - medium
     - Seven pending entries, with the same rule, so the buffer still
       cannot overflow.
     - ``test=retry_rate`` (run ``fill``), 10%, 25% and 50% retries
     - passed at tracker depths 72 and 224 in both simulators on the RTL of
       680a903; each case failed on the RTL of 734fd8a
       (tests/cases/bench_runs.rst)
   * - F4
     - The route check timed functional mode only, so a shift-mode hold
       miss passed CI.
     - medium
     - The route check also times the shift constraints at SS and FF on the
       same extraction and fails on negative slack that
       ``signoff/pending`` does not list.
     - ``make route-check`` and ``make route-check-bad``
     - passed on the routed layouts of aa656a6 and a2ffeed, and the broken
       input fails on shift-mode hold (runs/port_faults.rst,
       runs/port_window.rst)

Weaknesses found after review
-----------------------------

- The flow's repairs time functional mode only, so a hold miss that exists
  in shift mode alone is found only by the sign-off command. The second
  release run on 96ddac2 found one: the shift constraints timed chain 15's
  ports against ``clk`` while its registers and the functional constraints
  use ``ctl_clk``, and ``scan_out[15]`` missed hold at FF by 11.9 ps.
  3073192 times those ports against ``ctl_clk`` in both modes, and the
  ``slack`` check alone then passed on the same layout
  (runs/release_1_0.rst). The flow still does not repair shift-mode hold.
- C5's row relies on the flow's own timer at FF in functional mode; shift
  mode's hold was judged only in the sign-off command's runs.
- A clean retry of a write whose first copy failed a check is refused with
  code 5 whenever its index holds a valid word, also when that word is the
  completion of another key that was there before the failure and no write
  of the failed write's key has executed since. The failed copy does not
  erase another key's completion, which that key may still need, and the
  cache cannot tell when the word was written.
- A failed first copy that meets a retry of an older write of its key one to
  three cycles ahead, which step 8 makes a new write, does not see that
  write's insert and leaves its completion in place, so the clean retry of
  the failed write is then refused with code 5.
