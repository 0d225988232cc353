Atyrau-XBAR design review
=========================

The plan was reviewed before design work began, from the requirements and
the plan alone. Each row gives a case that was worked through the plan and
failed, with the fix taken
into the specification and the test or run that covers it. Rows C1 to C5 come
from a second reading of the plan after the first fixes. Rows G1 to G5 come
from a review of the clock gates of the top, which changed the architecture
to meet the idle power limit, from the requirements and the plan alone. A
row stays open until its test or run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 19 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A one-word packet enters an idle router. The VOQ is still empty during
       the route lookup, so the root clock gate closes and the route answer
       arrives at a stopped clock. The word stays in the ingress.
     - high
     - The rx register and the activity detector run on a free-running
       branch. The detector counts each valid in the ingress pipeline and
       each outstanding lookup.
     - testbench: a one-word packet into an idle router, delivered within
       15 cycles, also with the top's gates closed and after a first reset
       held from power-up
     - passes, bench run test=cold_start,latency,gated_latency
   * - R2
     - An idle destination slice misses the first crossbar word, because the
       word path cannot stall and a registered detector wakes the slice one
       edge late. Credit pulses and reports to a sleeping scheduler are lost
       in the same way. A gate that closes while ``tx_valid`` or a pulse is
       high repeats it in each cycle.
     - high
     - The top raises ``wake`` one cycle ahead of each word, pulse, report
       and route answer for a slice. The gate stays open while the slice
       holds a word, a pulse or a recent grant, and for 16 cycles after.
     - testbench: from idle, a one-word packet for each of the 16 input and
       output pairs, one copy out within 15 cycles and no credit lost
     - passes, bench runs test=cold_start,latency,gated_latency and
       test=sleep,gated_credit,sparse_idle
   * - R3
     - Outputs locked per packet, fed by schedulers that interleave words,
       fall short of 3.6 words per cycle. With packets much longer than a
       crosspoint, two outputs locked on one input share its one word per
       cycle while another input idles. Random locks give about 2.7 words per
       cycle.
     - high
     - Each output broadcasts its lock, and a free arbiter prefers inputs
       that hold no other output (bounded by C1). Each scheduler serves the
       outputs locked on its own input first. The uniform workload has
       packets of mean length twice ``XP_DEPTH``. The reference model
       measures 3.35 words per cycle on it at ``XP_DEPTH`` 12, short of 3.6, because each
       input's 512 entries are split into four fixed queues of 128; one
       shared pool per input would give about 3.55 but is not what the
       requirements state.
     - reference model on the uniform workload, and the testbench workload
       run (``bench_sustained_words_per_cycle``)
     - open: 3.20 words per cycle in the bench workload run (one 4,000-cycle
       window), 3.35 in the model over 100,000 cycles
   * - R4
     - The output lock is released on the raw end flag. An upset that clears
       the end flag of a queued last word keeps the output locked and stalls
       three lanes, and one that sets it on a middle word interleaves another
       packet. Waiting for the corrected flag costs a cycle per packet, and
       discard state kept per output drops another input's packet.
     - high
     - The crosspoint head is a register, and the arbiter corrects the end
       flag from its syndrome in the arbitration cycle. Discard state is kept
       per crosspoint.
     - testbench with ``ERR_INJECT`` kinds 0 and 1: the end flag flipped on
       a last and on a middle word, in a VOQ and in a crosspoint, and a
       double error on a last word; test ``end_marks``: an end mark of a
       stored queue entry inverted on a last and on a middle word, alone and
       beside an end flag flipped by ``ERR_INJECT``, for the lock release and
       for the drop after an overflow at every crosspoint
     - passes, bench run test=errors,end_flags,mark_cleared,end_marks
   * - R5
     - Single upsets in control bits outside the code overflow a crosspoint.
       A spurious credit while ``XP[i][j]`` is full and its output stalled
       sends a word into the full buffer about 5 cycles later, up to 64
       cycles before the next report. A flipped bit in a report, a
       destination or a valid does the same.
     - medium
     - ``C[j]`` is clamped at ``XP_DEPTH``. Reports carry parity, and bad
       ones are dropped and counted. Valid and destination travel in three
       copies (C2). A word that reaches a full crosspoint is dropped and
       counted, and its packet is closed with an error end.
     - testbench with ``ERR_INJECT`` kinds 4 and 5: a spurious credit with
       the output stalled and a corrupted report, with no stored word
       overwritten and the counters matching
     - passes, bench runs test=errors,end_flags,mark_cleared,end_marks and
       test=credits
   * - R6
     - A scrubber write-back can meet a scheduler read of the same entry in
       one cycle. The macro leaves that case undefined, so a correctable
       error becomes a lost packet.
     - medium
     - ``xbar_qmem`` defers a write-back whose address equals the port 1
       read address, and cancels one whose entry was read or written since
       the scrub read.
     - testbench run ``test=scrub_collision``: the release of the reading
       queue is swept over 12 cycles, one of which puts the read in the
       write-back's cycle; outcomes in order, the dropped write-back seen on
       the next sweep
     - fixed
   * - R7
     - Marking a crosspoint failed does not move the traffic already queued
       for it. A packet half received towards the crosspoint fills VOQ
       ``j``, the ingress blocks at its next word, and the lane stops for
       all outputs.
     - medium
     - While the mark is set, scheduler ``i`` grants nothing to ``j``, VOQ
       ``j`` and the packet in progress are discarded and counted, the
       crosspoint is emptied, and a lock on it ends with an error end
       (extended by C5).
     - testbench: a crosspoint marked failed in mid-packet with its credits
       stuck, while the other outputs keep flowing
     - passes, bench run test=faults,route_sweep
   * - R8
     - The pins that a slice sends to the spine cannot reach it. With the
       slice ending at the spine's edge, about 300 pins must pass the 35 um
       gap above the macros, which has about 164 horizontal tracks.
     - high
     - Each slice overhangs the spine, so these pins drop straight into
       it. At 150 um the first of them stood short of the spine's edge,
       and the top's global route overflowed where the gaps under the
       slices meet the spine; at 200 um they start at its edge, and the
       spine is 434 um wide.
     - top global route with no overflow in the spine, and the pin placement
       report
     - open: a trial global route of the top overflows over the macro rows
   * - R9
     - The first floorplan left 200 um between the two slices of a row,
       against the limit of 35 um between partitions.
     - high
     - With the overhang, the slices of a row stand 35 um apart, and the
       wide spine runs only between the macro pairs.
     - floorplan check in CI of the gaps between partitions
     - passes, floorplan check (widest gap 33.9 um)
   * - R10
     - The detector flops on the free-running branch are clocked about
       1.7 ns before the gated sinks. This breaks the skew limit of 0.7 ns
       and the spread of the port registers at the rx ports.
     - medium
     - The free-running branch is balanced to the common arrival and counted
       in the slice's clock budget.
     - flat clock report of insertion and skew, and the sign-off clock check
       at the rx ports
     - open: the slice's tree balances the free branch (skew 0.484 ns over
       the slice in sign-off); the flat report waits for the routed top
   * - R11
     - One source latency in the slice SDC cannot match the flat value at
       both corners. The slice clock pin is reached at about 2.5 ns at ss
       and 1.1 ns at ff, so one figure is about 1.4 ns off at ff, where
       hold at the slice boundary binds.
     - medium
     - The slice SDC states its source latency for each corner. Agreement
       within 0.3 ns is checked at ss and ff, and the partition budgets give
       the clock for each corner.
     - flat latency comparison at ss and ff
     - open: the slice SDC states 2.5 ns at ss and 1.1 ns at ff; the top's
       tree delivers the slice pins at 2.54 to 2.74 ns at ss on placement
       parasitics; the flat comparison waits for the routed top
   * - C1
     - The arbiter's preference can starve a waiting packet. Output 2 is
       locked on input 3, which has a backlog of 64-word packets. Input 0
       sends an 8-word packet to output 2 and then a stream to output 1, so
       it holds another output at each release of output 2, and output 2
       takes input 3 again. The 8-word packet waits without bound.
     - high
     - The preference is bounded. A non-empty crosspoint that has been passed
       over eight times is served in plain round-robin order. The reference
       model chose eight over three because it keeps more of the lock-aware
       throughput.
     - testbench run ``test=starvation``, and the model check
     - passes, bench run test=starvation,scrub_idle
   * - C2
     - A word dropped at the station for bad parity on valid and destination
       can be the last of its packet. Its output then does not see the end flag
       and stays locked.
     - high
     - Valid and destination travel in three copies from the slice output
       register through the station and are voted at the receiving output,
       so a single upset is corrected. ``ERR_INJECT`` kind 6 flips one copy.
     - testbench run ``test=errors``
     - passes, bench run test=errors,end_flags,mark_cleared,end_marks
   * - C3
     - A credit lost to an upset is restored only by a report, and a
       sleeping destination slice sends none. A VOQ whose credit counter is
       at zero then waits without bound.
     - high
     - Scheduler ``i`` raises ``credit_want[j]`` while VOQ ``j`` holds a word
       and ``C[j]`` is zero. It wakes slice ``j`` and holds its gate open
       until a report has restored the credit.
     - testbench runs ``test=sleep`` and ``test=gated_credit``, the latter
       with the top's gates closed
     - passes, bench run test=sleep,gated_credit,sparse_idle
   * - C4
     - A core reset in mid-packet turns the cut packets into wrong packets
       that look valid. The rest of a cut receive packet is taken as a new
       packet with a data word for its header, and a cut transmit packet is
       continued by the words of the next one.
     - medium
     - The interface states the lane contract. The lane PCS discards the
       rest of a receive packet that the reset cut, and closes a cut
       transmit packet with an error end.
     - testbench run ``test=resets``, whose lane models follow the contract
     - passes, bench run test=resets
   * - C5
     - A route answer given just before a crosspoint is marked failed sends
       the rest of its packet to VOQ ``j``. The discard acted once, on the
       new mark, and the scheduler no longer grants to ``j``, so the VOQ
       fills and the input stops.
     - medium
     - The discard is a level. While ``XP[i][j]`` is marked, input ``i``
       discards every word routed to ``j``, through the last word of each
       such packet.
     - testbench run ``test=faults``
     - passes, bench run test=faults,route_sweep
   * - G1
     - Free-count reports keep an idle router awake. A report wakes every
       slice for 16 cycles, and each slice's report timer counted every
       cycle of its gated clock, so each report advanced the other slices'
       timers by about 17. With four timers about 16 cycles apart, each
       report woke the next one's report before the hold ended, and every
       gate of the slices and the top stayed open until a reset. Sparse
       traffic reached that state after 5 to 44 packets in RTL simulation.
     - high
     - The report timer counts only the cycles of the slice's own activity
       (a term of the root gate's enable), not the cycles that the hold
       alone keeps open. A credit repair still comes within 64 cycles of
       activity, and the credit pipeline model lets the timer count any
       chosen cycles.
     - testbench run ``test=sparse_idle``: the review's four route misses
       (28 words on lane 1, 12 on lane 2, 60 and 59 on lane 3) with the
       route table at reset, then 100 sparse packets, routed and route
       misses, each followed by 200 or 300 quiet cycles in which the gates of
       the slices and the stations stay closed and the register and queue
       gates open only for scrub visits (gate probe); ``make model``
     - passes, bench run test=sleep,gated_credit,sparse_idle with the gate
       probe (the top's gates open in 2.85% of the quiet cycles on average
       and 3.42% at the busiest gate); the error run's credit repairs now
       wait for a report period of activity at the output
   * - G2
     - The flow bypasses the queue pair gates. The clock flow took the
       macros' clock pins off their net, now the gated one, and hung each
       on a line of its own from the clock port, so the gates drove nothing
       and the macro lines ran free in idle.
     - medium
     - Each pair's lines start at its gate. The clock flow finds the pins on
       the gate's net and builds their lines from its output.
     - flat clock report of the routed top; idle power check
     - open: the clock flow builds each pair's tree behind its gate
       (run record *Top clock: a trunk and an H behind six gates*, 2,475
       clock cells behind the gates and 104 free at the global route); the
       routed top and the idle power check have not yet run
   * - G3
     - The gate adds 0.3 to 0.42 ns at ss, with no room under the 6.0 ns
       cap: on the last routed top the macro pins stood at 5.51 to 5.69 ns
       and some slice registers at 6.05 ns.
     - medium
     - The top's tree is built again from one trunk, with the gates at its
       branch points and the slices' registers aimed at about 5.5 ns; the
       insertion of each group is stated at ss and ff.
     - flat clock report at ss and ff
     - open: at the global route every sink lies between 5.06 and 5.84 ns
       at ss (run record *Top clock: a trunk and an H behind six gates*);
       the flat report needs the routed levels
   * - G4
     - An armed fault that waits for traffic keeps the top awake. Every
       armed kind raised its slice's wake line and held the station gate
       open until it fired, and kinds 0, 1, 3 and 6 fire only on traffic.
     - low
     - Only kind 5, whose report waits for the slice's report timer, raises
       the wake line and the station term. The other kinds fire on the
       traffic that wakes the slices, or in the 16 cycles that the changed
       setting opens.
     - testbench run ``test=gated_inject``: each kind armed on an idle
       router. Kinds 0, 1, 3 and 6 leave every gate closed for 200 cycles
       and fire on the next word; kinds 2, 4 and 7 fire at once; kind 5
       opens only its output slice, that slice's queue pair, the stations
       and the registers until its report fires. A counter upset at rest is
       repaired only after a report period of activity at its output
     - passes, bench run test=permutation,apb_idle,gated_inject with the
       gate probe
   * - G5
     - The specification gave one cycle for the credit peak clear, which
       takes two: the register file's stage and the slice's.
     - low
     - The specification states two cycles.
     - the bench's ``CREDIT_PEAK`` check (8, then 0 after the clear)
     - fixed
