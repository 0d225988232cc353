Atyrau-XBAR specification
=========================

Atyrau-XBAR is the switch core of a four-port SpaceFibre router for a
spacecraft, built on sky130 with the ``sky130_fd_sc_hd`` cells. It is a
buffered crossbar with input queues. Each input keeps four virtual output
queues (VOQs) of 128 words in a pair of SRAM macros, and each output owns a
column of four crosspoint buffers of ``XP_DEPTH`` words. The core runs on one
clock, ``clk``, at 82.5 MHz (12.121 ns). An APB register slave runs on its own
asynchronous clock, ``pclk``, at 25 MHz. What is seen at the ports and
registers is given in the interface document, *Atyrau-XBAR interface*.

The RTL is frozen. A later change to it needs a reason from a report, a
review or a failing test, and the run record *Top clock gates and registered
settings in the RTL* gives the changes since the freeze.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - content
   * - top
     - ``xbar_top``
     - four slices, spine stations, route table, four queue memories of two
       SRAM macros each, scrubber, error counters, APB slave, reset
       synchronizers
   * - partition
     - ``xbar_slice`` (``u_slice0`` to ``u_slice3``)
     - ingress, VOQ control, scheduler of input ``i``; crosspoints, arbiter
       and egress of output ``i``; root clock gate and activity detector

One hardened partition is placed four times. A slice holds no index of its
own, so all four copies are the same netlist. The top hands each slice the
fault map bits, lock summaries and fault injection strobes that concern it.

Parameters are constants of ``xbar_pkg`` and are never overridden at an
instance.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``XP_DEPTH``
     - 12 (accepted 12 to 24)
     - crosspoint depth in words
   * - ``VOQ_DEPTH``
     - 128
     - VOQ depth in words
   * - ``REPORT_PERIOD``
     - 64
     - cycles between free-count reports of a crosspoint
   * - ``ROUTE_LATENCY``
     - 3
     - cycles from a route request at a slice output to its answer at the
       slice input
   * - ``SCRUB_INTERVAL`` (register)
     - 256
     - cycles between scrub visits

Code
----

Every word is coded into a 43-bit codeword by a Hsiao SEC-DED (43,36) code:
codeword bits ``[35:0]`` are the word and ``[42:36]`` the seven check bits.
Every column of the parity check matrix has odd weight, so an even non-zero
syndrome is a double error. The all-zero codeword is valid. Encoder and
decoder are the modules ``xbar_ecc_encode`` and ``xbar_ecc_decode``; the
matrix is defined once in ``xbar_pkg``.

A queue entry is 45 bits: the codeword and, in bits ``[44:43]``, two more
copies of the end flag written by the ingress from the received word. Every
packet boundary after the ingress (a crosspoint's packet tracking at its
input, its discard after a double error and the arbiter's lock release)
takes the majority of the codeword's end bit and these two marks
(``end_vote`` in ``xbar_pkg``). An error confined to the codeword can change
one of the three, so a double error never moves a boundary, and a single
error anywhere in the entry is outvoted.

Data path
---------

Receive and route
~~~~~~~~~~~~~~~~~

The rx register takes a word whenever ``rx_valid`` and ``rx_ready`` are high.
It sits on the free-running clock branch. A word taken while the ingress is
between packets is a header, and its address is sent to the top as a route
request in the next cycle. Every word then passes a delay line of
``ROUTE_LATENCY`` stages, so a header meets its answer at the end of the line,
and both enter the lookup FIFO. The FIFO decouples the fixed-latency lookup
from VOQ back-pressure. ``rx_ready`` is high only while the FIFO can take
every word in flight, so back-to-back one-word packets stream without a
bubble.

The enqueue stage takes the FIFO head, encodes it, and writes it into VOQ
``j`` of the current packet through SRAM port 0. The answer of a header gives
``j`` for the whole packet. A word whose VOQ is full waits in the FIFO.
Words of a route miss, and words routed to ``j`` while the fault map marks
the crosspoint from this input to ``j`` failed, are taken and dropped. The
enqueue stage keeps the port of the packet it has open, and a mark of that
port cuts the packet even when no word of it arrives while the mark stands.
The rest of a cut packet is dropped through its last word.

Queue memory
~~~~~~~~~~~~

The pair of macros of input ``i`` is addressed ``{queue[1:0], pointer[6:0]}``.
Macro ``a`` holds entry bits ``[31:0]`` and macro ``b`` bits ``[44:32]`` in
its two low bytes, with its two high bytes masked off on write. The macro
registers its inputs at the rising edge and drives read data after the
falling edge. An entry written at edge ``n`` can be read at edge ``n+1``, and
the scheduler never reads an entry in the cycle in which it is written. A
VOQ counts a word from the edge that loads the slice's write register, one
edge before the macro stores it, and the scheduler's read reaches the macro
one edge after its grant, so a read always follows its write.

Port 0 serves ingress writes first and the scrubber in cycles without an
ingress write. Port 1 serves the scheduler, whose read data goes straight to
the slice's output register, a half-cycle path.

Scrubbing
~~~~~~~~~

After ``rst_n`` the scrubber writes the zero codeword into every entry of all
four pairs at once and raises ``INIT_DONE`` 513 cycles after the synchronized
reset is released. It then reads one entry every ``SCRUB_INTERVAL`` cycles,
in a port-0 cycle without an ingress write. The pair changes fastest: visit
``4e + p`` reads entry ``e`` of pair ``p``, so a sweep of all 2,048 entries
takes 2,048 visits (about 524,000 cycles at the reset interval of 256). At
an interval of 1 the scrubber issues one read per cycle, and a sweep takes
2,048 cycles plus 3 for each write-back (the write and the two reads behind
it, which are repeated) plus one for each cycle in which an ingress write to
the visited pair holds back a read. A single error is written back
corrected in the next port-0 cycle without an ingress write, unless that
entry has been written by the ingress or read by the scheduler since the scrub
read, in which case the write-back is dropped. A write-back rebuilds the
two end marks from the corrected word. ``xbar_qmem`` also holds back a
write-back whose address equals the port-1 read address of the same cycle,
and that read then drops it. ``SCRUB_CORRECTED`` counts write-backs done, and
``SCRUB_UNCORRECTABLE`` every double error found. Both include stale entries
of queue slots that hold no word.

Schedule and cross
~~~~~~~~~~~~~~~~~~

Scheduler ``i`` keeps a credit counter ``C[j]`` for each crosspoint it feeds.
Each cycle it picks one VOQ ``j`` that holds a word, has ``C[j]`` above zero
and is not marked failed. VOQs whose output is locked on this input come
first. The scheduler picks in round-robin order among the eligible VOQs ``j``
with ``own_locks[j]`` high, and among all eligible VOQs only when none of
those is eligible. Both orders start after the last granted VOQ. A locked
output can take words from this input alone, while a free one can be fed by
any input, so serving the locked output first keeps more outputs busy. The
top forms ``own_locks[j]`` from the lock broadcast of output ``j`` (locked,
with this input as owner) and registers it once. The grant register drives
the port 1 read; the read data and the grant's valid and destination are
registered in the slice output register one cycle later. Valid and
destination leave the slice in three copies.

The spine station registers each slice's output word once. The station
decodes each copy of the destination into a valid for each output, and each
output slice takes the majority of the three. A single upset in a station or
on the wires is therefore corrected, and counted as ``PARITY`` at the
receiving output.

Crosspoints and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Crosspoint ``XP[i][j]``, in slice ``j``, is a register FIFO of ``XP_DEPTH``
queue entries. Its head word is held in a register. When a word leaves, the
crosspoint sends one credit pulse to scheduler ``i``.

The arbiter of output ``j`` is locked to one crosspoint from a header until
that packet's last word, which the vote of the head entry's three end flags
marks in the arbitration cycle. When the output is free, the arbiter picks
in round-robin order, after the last owner:

#. a non-empty crosspoint that has already been passed over eight times
   while non-empty (the bounded preference);
#. otherwise a non-empty crosspoint whose input holds no other output;
#. otherwise any non-empty crosspoint.

Each output broadcasts ``{locked, owner}`` through the stations, and the top
hands each output ``held_elsewhere[i]``: input ``i`` is the owner of another
locked output. The arbiter is built three times (``xbar_arbiter_copy``), the
copies are kept separate through synthesis, and a majority vote of their next
state closes in the same cycle. A cycle in which the copies differ is counted
as ``VOTE``, and the voted state is written back into all three.

Egress
~~~~~~

The egress corrects the granted head word and writes it into the tx register,
behind which a two-entry skid buffer absorbs ``tx_ready``. A single error is
corrected and counted. A double error leaves with an error end, as the
interface document states.

Credit protocol
---------------

Every message on the credit path travels in a fixed-latency pipeline with no
stall. A crosspoint sends a credit pulse for each word that leaves. Every
``REPORT_PERIOD`` cycles of its slice's own activity (cycles in which a term
of the root gate's enable is high, not those that its hold alone keeps
open), each crosspoint sends its free count ``F`` with even parity on ``{F}``. A report and a pulse of one
cycle travel together. At its arrival the scheduler loads ``C[j] = F - G``,
where ``G`` counts the grants to ``j`` made in the last ``RTT`` cycles, the
grants that ``F`` cannot yet reflect. ``RTT`` is the fixed round trip from a
grant to the arrival of a report sampled when that grant's word has arrived;
the RTL derives it from the pipeline depths. A difference from the running
count is counted as ``RESYNC``.

Unless the counter itself is upset, ``C[j]`` is a signed count from ``-RTT``
to ``XP_DEPTH``. A load, and the running count after its pulse and grant, are
capped at ``XP_DEPTH`` at every edge, so an upset above ``XP_DEPTH`` lasts one
cycle. A load is not clamped at zero.
A negative ``F - G`` means that a spurious pulse has let the scheduler send
words for which the crosspoint has no room. Keeping it lets the first good
report sampled after the pulse remove the spurious credit. The scheduler
grants to ``j`` only while ``C[j]`` is above zero.

While VOQ ``j`` holds a word and ``C[j]`` is zero or below, scheduler ``i``
raises ``credit_want[j]``. The top wakes slice ``j`` with it, so that a
sleeping output still sends the report that restores a lost credit.

``CREDIT_PEAK`` takes the credits outstanding at a counter as
``XP_DEPTH - C[j]``, so after a spurious pulse it can read above ``XP_DEPTH``.
Its 5-bit field saturates at 31.

Credit protocol model
---------------------

The credit protocol was model-checked in Murphi before its RTL was written.
Each of the two models holds one scheduler and one crosspoint. ``make model``
translates them with rumur, compiles each verifier with ``-O2 -mcx16`` and
runs it. A run fails on any error, and after five minutes.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - ``model/credit_messages.m``
     - ``XP_DEPTH`` 3, six words in every split into packets, up to three
       lost pulses, one spurious pulse, one report with bad parity
     - 1,235,968
     - 12 s
   * - ``model/credit_pipeline.m``
     - ``XP_DEPTH`` 3, report period 8 counted in cycles that the model
       chooses, at most one lost pulse, one spurious pulse and one report
       with bad parity
     - 78,150
     - 3 s

The message model lets the word path and the credit path delay a message by
any amount, but keeps each path in order. The scheduler grants while
``C[j]`` is above zero, the output takes the head word at any time and a
pulse returns for it, and the crosspoint samples a report whenever its slice
is awake and no other report is in flight. The slice is awake while the
crosspoint holds a word, a word is on its way to it, or ``credit_want[j]`` is
high. ``G`` is taken as the number of grants whose words had not reached the
crosspoint when ``F`` was sampled, and the pipeline model shows that the
grants of the last ``RTT`` cycles are exactly these. A message that its
receiver does not expect is an error. Unless an upset explains them, the
following messages are unexpected:

* a word that arrives at a full crosspoint;
* a pulse that arrives while every credit is home;
* a report that differs from the running count;
* a word that reaches the output between packets and is not a header.

The pipeline model fires one rule per clock cycle, with the delays of the
latency section. It holds the scheduler's credit counter and grant history,
the four word path stages from the grant to the crosspoint, the crosspoint
and its departure register, the pulse and report register, the station, and
the report timer. In each cycle the model chooses whether the VOQ holds a
word, whether the output takes one, whether the report timer counts the
cycle, and at most one upset. The report period is cut from 64 to 8 cycles,
which still exceeds ``RTT``.

Both models check that:

* the crosspoint is never overwritten, and a word is lost only after a
  spurious pulse;
* without an upset, ``C[j]`` equals the true credit (``XP_DEPTH`` less the
  stored words, the words on the way and the pulses on the way) in every
  state, and every report loads the running count, so ``RESYNC`` stays zero;
* after an upset, the first good report sampled after it restores the true
  credit.

The message model also checks that every word leaves once and in order, that
the output sees whole packets, that a packet cut by an overflow ends with an
error end, that every word can still leave from every reachable state, and
that no state is stuck. The pipeline model checks that the true credit is
reached again from every state. Neither model covers the fault map, the
packet lock at the output, the clock gate's timing, or a scheduler with more
than one crosspoint.

Every check was seen to fail on a deliberately broken copy of its model.
Without ``credit_want`` among the wake terms, three lost pulses leave
``C[j]`` at zero with nothing in flight and the output slice asleep, and the
message model stops in a deadlock after 14 steps. A grant history one cycle
short or long, a report that samples the count after its own edge, and a
load that adds the pulse travelling with the report each break the pipeline
model's exactness.

Decisions
~~~~~~~~~

The models fix the following points, which the RTL follows.

* ``C[j]`` is signed, and a negative ``F - G`` is loaded as it is.
  ``F - G`` is negative only after a spurious pulse, when more words are on
  their way than the crosspoint has room for.
* A word that arrives at a full crosspoint is dropped without a pulse. The
  last stored word of its packet leaves with its flags set to an error end
  and its data unchanged. The later words of the packet are dropped on
  arrival, also without pulses, and every dropped word is counted as
  ``OVERFLOW``. If the dropped word is a header, the whole packet is dropped
  and nothing of it leaves. ``C[j]`` is then low, never high, until a report
  repairs it.
* A crosspoint may store an arriving word in the entry that a departure
  frees at the same edge.
* A pulse lost in the cycle in which it travels with a report does not change
  the loaded count, but it is counted as ``RESYNC``, because the running
  count differs.
* An upset that happens after a report was sampled is repaired by the next
  report. A lost or spurious pulse is therefore repaired within
  ``REPORT_PERIOD`` plus 2 cycles of activity.

Counterexamples
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - counterexample
     - found by
     - change
   * - A spurious pulse lets the scheduler send one word more than the
       crosspoint has room for. A report that arrives while that word is on
       its way gives ``F - G`` = -1. Clamped at zero, the count stays one too
       high if the output drains a word before the extra word arrives, so the
       spurious credit outlives the report and can overflow the crosspoint
       later.
     - pipeline model, 10 cycles; message model, 8 steps
     - ``C[j]`` signed, loaded without a clamp
   * - A pulse lost after a report was sampled, or a word dropped at a full
       crosspoint between a report's sampling and its arrival, leaves the
       count wrong after that report.
     - message model, 6 steps; pipeline model, 10 cycles
     - repair stated as the first good report sampled after the upset
   * - A pulse lost while it travels with a report changes the running count
       but not the loaded one.
     - pipeline model, 10 cycles
     - counted as ``RESYNC``

Latency
-------

Latencies are counted in clock edges. The idle latency starts at the edge
that transfers the word at ``rx``. The lookup FIFO is bypassed while it is
empty, and a VOQ counts a word from the edge that loads the VOQ write
register. The grant register can therefore load at the edge at which the
macro writes the word, and the macro reads it one edge later.

.. list-table:: Idle first word in to first word out
   :header-rows: 1

   * - step
     - edges
   * - rx register
     - 1
   * - route request register
     - 1
   * - request station, route table, answer station
     - 3
   * - VOQ write register
     - 1
   * - grant register, with the macro write
     - 1
   * - macro read, slice output register
     - 2
   * - spine station
     - 1
   * - crosspoint head register
     - 1
   * - tx register
     - 1
   * - total, against the limit of 15
     - 12

The lane takes the word 12 cycles after the cycle in which it was accepted.
No clock gate adds a cycle. The rx register is on the free-running branch and
opens the root gate for the next edge, and the spine station wakes the
destination slice one cycle ahead of the word.

The credit loop runs from the edge at which a grant decrements ``C[j]`` to
the edge at which the returned credit increments it.

.. list-table:: Credit loop
   :header-rows: 1

   * - step
     - edges
   * - macro read, slice output register
     - 2
   * - spine station
     - 1
   * - crosspoint write
     - 1
   * - arbitration and tx register
     - 1
   * - credit pulse register
     - 1
   * - spine station
     - 1
   * - credit counter
     - 1
   * - total, against the limit of 12
     - 8

While one flow streams into an output that never stalls, eight credits are
outstanding, and ``CREDIT_PEAK`` reads 8.

The report round trip ``RTT`` is 7. A word reaches its crosspoint 4 edges
after its grant. A report register takes the free count held before its own
edge, and the report reaches the counter 2 edges after that edge (station and
counter). The credit pulse is registered one edge after its word leaves, so
the pulse that travels with a report belongs to a word that the report
already counts, and it is not added again. ``G`` therefore counts the grants
to ``j`` at the loading edge and the 6 edges before it.

Uniform workload
----------------

The sustained throughput is stated on one workload. Every input offers a
word in every cycle, and every output takes a word in every cycle. The
destination of each packet is drawn uniformly from the four outputs,
independently of every other packet, and its length uniformly from 1 to
``4 * XP_DEPTH - 1`` words. The mean length is therefore exactly twice
``XP_DEPTH`` (32 words at the planned depth of 16), the shortest mean for
which the throughput is stated. Headers carry addresses 0 to 3, route table
entry ``j`` holds output ``j`` alone, and the fault map is clear. The figure
is the number of words that leave the four transmit ports per cycle, counted
after 2,000 cycles of warm-up.

The reference model ``model/xbar_model.py`` follows this specification cycle
by cycle, with the latencies above. Its arbiter serves a crosspoint that has
been passed over eight times in plain round-robin order, and each scheduler
serves the VOQs whose output is locked on its own input before the others.
Arbiters and schedulers see a change of lock two edges after it: the
schedulers through the lock register and the station's, the arbiters through
the lock register and their own input register. The lookup FIFO has 8
entries. The figures below come from
``python3 model/xbar_model.py workload --seed 1 --cycles 100000`` (run
record *Reference model: uniform workload below 3.6 words per cycle*),
which takes about 30 s on four processes. ``--load`` sets an offered load
below one word per cycle, at which the model adds a word to each lane in each
cycle with the probability of the load, and the word waits until rx takes it.
With seed 2 every figure lies within 0.06 of these. Each column after the
full design changes one point of it:

* without scheduler priority, each scheduler picks among all eligible VOQs
  in plain round-robin order;
* the plain arbiter has no lock-aware classes and serves non-empty
  crosspoints in plain round-robin order;
* with a shared pool, the four VOQs of an input draw on one pool of 512
  entries instead of 128 entries each. This variant is not built.

.. list-table:: Uniform workload, words per cycle
   :header-rows: 1

   * - ``XP_DEPTH``
     - packet length
     - full design
     - without scheduler priority
     - plain arbiter
     - shared pool (not built)
   * - 12
     - 1 to 47
     - 3.35
     - 3.14
     - 2.85
     - 3.55
   * - 16
     - 1 to 63
     - 3.31
     - 3.11
     - 2.90
     - 3.53
   * - 20
     - 1 to 79
     - 3.29
     - 3.09
     - 2.92
     - 3.54
   * - 24
     - 1 to 95
     - 3.29
     - 3.06
     - 2.94
     - 3.57

At the built depth of 12 the switch sustains 3.35 words per cycle, short of
the 3.6 that the interface document states, and no accepted depth closes
the gap. At an offered load of 0.9 words per cycle per input (3.6 in all)
it carries 3.37 and the lanes' backlog grows by about 0.23 words per cycle,
while at 0.8 it keeps up, so the shortfall is not an effect of saturation
alone. The cause is the fixed split of each input's 512 entries into four
queues of 128, because the VOQ of an input's current packet fills while its
output serves other inputs, and the lane then stops for every output. A
shared pool of 512 entries per input would reach about 3.55, but the
requirements give each input four queues of 128 entries, so it is not built
and the shortfall stands as an open item.

Slice ports
-----------

The table gives the partition's ports. ``i`` is this slice's index as an
input and as an output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock; reset from the top's reset pipeline, asserted asynchronously
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable; test mode, opens the root gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - four scan chains; the RTL ties ``scan_out`` low until stitching
   * - ``rx_data``, ``rx_valid``, ``rx_ready``
     - in, in, out
     - 36, 1, 1
     - lane receive
   * - ``tx_data``, ``tx_valid``, ``tx_ready``
     - out, out, in
     - 36, 1, 1
     - lane transmit
   * - ``init_done``
     - in
     - 1
     - queue memories initialized; ``rx_ready`` stays low until it is high
   * - ``route_req_valid``, ``route_req_addr``
     - out
     - 1, 8
     - route request, registered
   * - ``route_ans_valid``, ``route_ans_miss``, ``route_ans_port``
     - in
     - 1, 1, 2
     - answer, ``ROUTE_LATENCY`` cycles after the request
   * - ``voq_wr_en``, ``voq_wr_addr``, ``voq_wr_data``
     - out
     - 1, 9, 45
     - VOQ write, registered, sampled by SRAM port 0 at the next edge
   * - ``voq_rd_en``, ``voq_rd_addr``
     - out
     - 1, 9
     - VOQ read, registered, sampled by SRAM port 1 at the next edge
   * - ``voq_rd_data``
     - in
     - 45
     - SRAM port 1 read data, valid before the edge after the sampling edge
   * - ``xo_valid``, ``xo_dest``, ``xo_code``
     - out
     - 3, 6, 45
     - outgoing word: three copies of valid and of ``dest[1:0]``, queue entry
   * - ``xi_valid``, ``xi_code``
     - in
     - 12, 180
     - incoming words from inputs 0 to 3: three valid copies each (bits
       ``3i+2:3i``), queue entries (bits ``45i+44:45i``)
   * - ``lock_valid``, ``lock_owner``
     - out
     - 1, 2
     - this output's lock, registered
   * - ``held_elsewhere``
     - in
     - 4
     - input ``i`` owns another locked output, decoded at the top from the
       other slices' lock registers and registered at this input
   * - ``own_locks``
     - in
     - 4
     - output ``j`` is locked on this input, registered at the top
   * - ``credit_pulse``
     - out
     - 4
     - a word left ``XP[i][this]``, for scheduler ``i``, registered
   * - ``report_valid``, ``report_count``, ``report_parity``
     - out
     - 1, 16, 4
     - free counts of the four crosspoints (``COUNT_W`` bits each, bits
       ``4i+3:4i`` at ``XP_DEPTH`` 12) with parity
   * - ``credit_in_pulse``
     - in
     - 4
     - credit from output ``j`` for this scheduler
   * - ``report_in_valid``, ``report_in_count``, ``report_in_parity``
     - in
     - 4, 16, 4
     - reports from output ``j`` for this scheduler
   * - ``credit_want``
     - out
     - 4
     - VOQ ``j`` waits for credit
   * - ``wake``
     - in
     - 1
     - the top has or will have something for this slice, or an input
       waits for credit from it
   * - ``active``
     - out
     - 1
     - the root gate's enable, for the top's clock gates
   * - ``fault_row``, ``fault_col``
     - in
     - 4, 4
     - fault map: ``XP[this][j]`` and ``XP[i][this]`` marked failed,
       registered on the free-running branch
   * - ``inject_arm``, ``inject_kind``, ``inject_peer``, ``inject_copy``,
       ``inject_bit_a``, ``inject_bit_b``, ``inject_double``
     - in
     - 1, 3, 2, 2, 6, 6, 1
     - fault to apply in this slice; ``inject_peer`` is the other index
       (``DEST`` for kind 0, ``SOURCE`` for kinds 1, 3, 4, 5)
   * - ``inject_fired``
     - out
     - 1
     - the armed fault has been applied, one-cycle pulse
   * - ``peak_clear``, ``credit_peak``
     - in, out
     - 1, 5
     - clear and read of the outstanding credit peak
   * - ``ev_corrected``, ``ev_uncorrectable``, ``ev_vote``,
       ``ev_route_miss``
     - out
     - 1 each
     - event pulses for counters 0, 1, 2 and 4
   * - ``ev_resync``, ``ev_parity``, ``ev_overflow``
     - out
     - 3, 4, 3
     - number of events in the cycle for counters 3, 5 and 6
   * - ``ev_discard``
     - out
     - 8
     - number of words discarded in the cycle, counter 7

Fault injection at the top: kinds 0 and 7 go to slice ``SOURCE`` with peer
``DEST``; kinds 1 to 5 go to slice ``DEST`` with peer ``SOURCE``; kind 6 is
applied in the station. Only the slice concerned sees ``inject_arm`` high.

The settings from the top's registers (``fault_row``, ``fault_col``,
``peak_clear`` and the ``inject_*`` inputs) cross the die from the register
file, so each slice registers them on its free-running branch before any
use, the root gate's enable included. A fault map change therefore reaches
the slice's logic one cycle after it reaches the route table, and a credit
peak clear two cycles after the access (the register file's stage and the
slice's). Their paths end at a register whose
clock arrives with the slice's other sinks, and no longer at the root gate,
whose clock is ahead of them by the slice's insertion.

Clocks
------

One ``clk`` domain holds four slice trees, sixteen macro clock pins and the
top's stations and registers. The top tree delivers each slice's clock pin
early by the slice's insertion, so slice flops, top flops and macro pins
arrive together.

Inside a slice the tree builder runs from the clock pin through the root
gate, the gated tree and the storage gates to the crosspoint entries, and
balances the free-running branch (rx register, activity detector, injection
settings) to the same arrival. The slice's timing views carry its insertion
as their clock tree path, and its SDC states the arrival at its clock pin at
each corner (``SIGNOFF_ROLE``).

At the top the clock is built by hand down to a few roots, and the tree
builder grows the trees below them (``flow/xbar_top/clock_split.tcl``):

* a ``clkinv_16`` at the clock port on the west edge drives the trunk east
  along the middle channel, with a ``clkbuf_16`` at its middle, to the hub
  at the spine's centre;
* the hub holds ``u_gate_station``, ``u_gate_regs``, the feed of the
  free-running root (``clock_hub``, an inverter, then ``clock_free_feed``,
  a ``clkbuf_16``, so that the wire west to ``clock_free`` is off the
  gates' net), and the inverters of two arms, which run back west and east along the channel to the point under
  each side's a/b channel (about x 737 and 2,571 um), symmetric about the
  spine;
* each arm's end holds its side's two queue pair gates, behind a
  ``clkbuf_8`` of their own that keeps the arm's wire off their clock pins,
  and an inverter for each of its two slices' lines, which run north and south up the a/b
  channel to an inverter at the slice's clock pin. The stages of the lines
  are inverters, since at ss a ``clkinv_16`` into 0.1 to 0.3 pF takes
  about 0.23 to 0.37 ns against about 0.42 to 0.63 ns for a ``clkbuf_16``;
* behind each gate stands a root buffer. The tree builder grows the
  stations' tree and the registers' tree (with the route table's and the
  error counters' second-level gates) below theirs; a queue pair's root
  drives a buffer at each of the pair's four macro pins;
* the free-running registers in the middle channel (reset synchronizer,
  APB core side, scrubber's visit timer, the gate controller's counters)
  hang on ``clock_free``, whose tree the tree builder grows too. The free
  registers far from them have a buffer of their own: each slice's reset
  stage on its pin's net, and the gates' enable registers on the arm's end
  or the hub beside their gates.

The same script places each gate's enable register of
``xbar_top_activity`` beside its gate, and each slice's reset stage and the
scan-mode mux behind it just outside the slice's edge at its ``rst_n``
pin, and keeps the hand-built cells where it placed them, so that their
nets keep their first global route.

The four slices' lines are alike by construction, and the global route
may still take one the long way. The balance
(``flow/xbar_top/clock_balance.tcl``) then adds delay stages
(``clkdlybuf4s50_2``, then ``clkbuf_2`` for the rest, and on a slice's line
``clkbuf_8`` as the finest):

* on a slice's line, in front of its pin's inverter, up to the pin arrival
  that the slice's constraints state (2.5 ns at ss);
* between each gate and its root, and in front of each free-running root,
  until the tree's registers (the middle of their leaves' spread) or the
  queue pair's pins arrive with the slices' registers (pin arrival plus
  the slice's insertion) less 0.25 ns;
* in front of a tree's early leaves (each net of a tree that drives
  registers), up to that tree's latest leaf, and in front of a macro pin's
  buffer where the pin is still early.

The lines come first, then the roots, then the macro pins. A stage goes in
where the gap exceeds its delay less 0.08 ns (0.15 ns on a line, where a
``clkbuf_2`` in front of the pin's inverter takes about 0.4 ns and a
``clkbuf_8`` about 0.2 ns). A stage in front of a leaf's registers stands
at their middle, one for each group of them within 200 um. Every
stage but those on the slices' lines and in front of the free-running
roots stands behind a gate and stops with it.

The slices' registers thus arrive about 0.25 ns after the top's at ss. The
lane ports drive the slices' pins directly, with no room for a hold buffer,
and both hold checks across that boundary carry the 5% derate on about
5.5 ns of clock that the slice and the ports' reference register do not
share: the lane outputs at ss need the slices later than the reference,
the lane inputs at ff need them not much later. Arrivals are the slow
corner's, taken without the derate for on-chip variation, as the flat clock
report takes them: the late arrival over the constraints' late derate.

Where the slice's timing views come from its global placement they carry
no clock tree, and their clock pin loads the pin's inverter with 0.181 pF
against the routed slice's 0.051 pF. The balance then takes the slice's
insertion as ``CTS_SLICE_INSERTION`` and its pins' arrival less
``CTS_SLICE_PIN_LATE`` (``flow/xbar_top/config.mk``).

The balance runs on placement estimates in the clock tree step and again on
the parasitics of the first global route (``flow/xbar_top/route.tcl``),
whose detours the estimates cannot see. On the global route it may also
take stages out where a slice's line, a root or a leaf is late. The ECO on
the routed top (``flow/common/eco.tcl``, ``ECO_CLOCK_TRIM``) puts delay
stages in front of early leaves and macro pins on the extraction, up to the
median sink or the latest slice's registers less the 0.25 ns, whichever is
later. On the extraction a slice's line that arrives over 0.15 ns after
its stated arrival also loses its stage nearest the pin, where that stage
is shorter than twice the lateness, as on the global route; the balance on
the global route can end a line with a stage that the extraction finds
late (run record *Top: the slices' clock lines, serial buffers and slow
nets in the ECO*). The slices' reset registers take no stage in the
trim: their outputs run into each slice's reset tree, whose recovery
checks a later clock only shortens.

The balance is measured at the slow corner. The fast corner and the skew over
the whole domain are measured flat by ``make clock-report``.

Each slice has a root clock gate, ``xbar_clock_gate`` around
``sky130_fd_sc_hd__sdlclkp_4``, right after its clock pin. Its test enable is
``scan_en`` or ``scan_mode``. The rx register and the activity detector sit
on a small free-running branch. The gate is enabled by ``wake`` from the top,
by a valid rx register, or by the slice's own activity: any word in the
ingress pipeline or FIFO, an outstanding route lookup, a non-empty VOQ or
crosspoint, a word in the arbiter, tx register or skid buffer, a grant in the
last credit round trip, a raised ``credit_want`` or an outgoing pulse not yet
cleared. It stays enabled for 16 cycles after the last activity. The report
timer counts only the cycles of activity, not those of the hold. A report
wakes every slice through the stations, so a timer that also counted the 16
cycles of hold advanced by 16 at each report of another slice, and four
timers that stood 16 cycles apart kept each other awake without end while
the router was idle (review case G1). The
enable leaves the slice as ``active`` for the top's clock gates.

Clock gates of the top
~~~~~~~~~~~~~~~~~~~~~~

The top's own sinks stand behind six clock gates (``xbar_clock_gate``, test
enable ``scan_en`` or ``scan_mode``) at the branch points of the top's tree,
so that the long lines and delay stages behind them stop in idle.

.. list-table::
   :header-rows: 1

   * - gate
     - sinks
     - opened by
   * - ``u_gate_qmem0`` to ``u_gate_qmem3``
     - ``clk0`` and ``clk1`` of both macros of pair ``p``
     - ``active`` of slice ``p``, or the scrubber
   * - ``u_gate_station``
     - the spine stations (words, locks, credits, reports, route requests
       and answers, wake lines)
     - ``active`` of any slice, or ``ERR_INJECT.ARM`` with ``KIND`` 5
   * - ``u_gate_regs``
     - register file, error counters, route table, fault map register and
       the scrubber but its visit timer
     - ``active`` of any slice, the scrubber, or an APB access on the core
       side

The slices' clock pins, the reset synchronizer and the four slice reset
stages, the core side of the APB handshake, the scrubber's visit timer and
the gate controller (``xbar_top_activity``) run free.

The enables are registers of ``xbar_top_activity`` that stand beside their
gates. A gate sees its clock at its branch point, well before the sinks, so
an enable computed across the die would lose that much of the cycle. A term
seen in one cycle opens its gate for the edge after next. Each term is
therefore high one cycle before the first edge that it must pass:

* a slice's ``active`` is its root gate's enable, high in the cycle before
  every edge at which the slice's gated registers change. The top's
  registers one stage behind them (stations, route table answers, event
  registers, queue macro ports) take that change at the following edge;
* the scrubber raises its term two cycles before a visit is due (the visit
  timer runs free) and keeps it while a read, its check or a write-back is
  in flight, and through the 513 cycles of initialization;
* the APB core side raises its term from the cycle in which it sees the
  synchronized request until the access is done, and the register file
  acts one edge after the access starts.

Each gate stays open for four edges after its last term, so that the stages
behind a slice's last change, a counter's registered clear and a credit
peak clear can empty. While ``rst_n`` is asserted, and for four edges after
the synchronized release, every gate is open.

No clock gate adds a cycle to the idle latency: the rx register opens the
ingress slice's gate for the next edge, that slice's ``active`` opens the
stations, the route table and its queue pair for the edge after, and the
route request reaches the station at that edge. ``wake`` then opens the
destination slice one cycle ahead of its word, as before.

While the router is idle every gate but the slices' free-running branches
and the top's free-running registers is closed, except around scrub
visits. At the reset interval of 256 a visit keeps the register gate and
the four queue pair gates open for about nine edges (two ahead of the due
cycle, the read, the capture and the check, and the four edges of hold),
about 3.5% of the idle cycles, and a write-back adds three. The visit rate
is the one stated under scrubbing, so a sweep of all 2,048 entries still
takes about 524,000 cycles while idle.

A VOQ waiting for credit (review case C3) keeps working with the top
gated. Its scheduler raises ``credit_want[j]`` while VOQ ``j`` holds a word
and ``C[j]`` is zero. That slice is active, since its VOQ is not empty, so
the stations are open and pass ``credit_want`` into the destination's
``wake``. The destination's report timer counts the cycles in which
``wake`` holds its gate open, so the report that repairs the credit is sent
within one report period (64 cycles) and reaches the scheduler two cycles
later.

An armed fault keeps the top awake only for ``KIND`` 5, a corrupted report,
which waits for its slice's report timer: the station raises that slice's
``wake`` while it is armed. Kinds 0, 1, 3 and 6 fire at the next word that
matches them, which wakes the slices on its way. Kinds 2 and 7 fire at once
in the 16 cycles that the changed setting opens. Kind 4 fires in the first
cycle in which its crosspoint sends no credit pulse of its own, at once on an
idle router, but not while a flow leaves that crosspoint in every cycle. An
armed fault that waits for traffic therefore leaves an idle router asleep
(review case G4).

Resets
------

``rst_n`` is synchronized into ``clk`` by ``xbar_reset_sync`` (asserted
asynchronously, released after two edges) and passes one more register stage
per slice. Each slice has a stage of its own (``g_slice_reset[s]``), which
the flow places beside that slice's ``rst_n`` pin at the spine, so the
reset's long wire runs from the synchronizer to the stage, ahead of a full
cycle, and not into the slice's reset tree. The four stages have equal
depth and leave reset at the same edge. ``presetn`` is synchronized into ``pclk``. ``rst_n`` is also
synchronized into ``pclk`` so that the APB side sees the core in reset. In
``scan_mode`` every reset synchronizer is bypassed, and the reset ports drive
the flops directly.

Scan
----

Every flop is a scan flop. The flow replaces each flop by its scan twin after
the floorplan (``flow/common/scan_replace.tcl``) and stitches the chains by
location after global placement (``flow/common/scan_stitch.tcl``). A chain
takes an equal share of its clock domain's flops in order of x and runs
through them column by column, 20 um wide, up one column and down the next,
starting at the column nearest its scan input. The lengths below are those
of the placed levels of the current RTL (run record *New-user trial: from a
clone to the test and the placed pictures*).

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops
   * - ``scan_in[k]`` to ``scan_out[k]``, k = 0 to 3, west to east
     - slice
     - ``clk``
     - 814, 814, 814, 814
   * - ``scan_in[4i+k]`` to ``scan_out[4i+k]``
     - top, through slice i
     - ``clk``
     - as the slice
   * - ``scan_in[16]``, ``scan_in[17]``, west and east
     - top
     - ``clk``
     - 1,340 and 1,340
   * - ``scan_in[18]``
     - top
     - ``pclk``
     - 85

No chain mixes clocks, and none ends on a synchronizer's first stage: where
the order would end a chain on one, the last two flops change places. In
``scan_mode`` the clock gates are open and the reset synchronizers bypassed,
and ``scan_en`` selects the scan inputs. Each chain shifts on its own
domain's clock at 50 ns. ``make scan-flush`` shifts a pattern through every
chain of the final netlists, and the floorplan check follows each chain from
its output to its input.

APB handshake
-------------

The APB side latches a transfer and raises a request level. The core side
synchronizes it with ``xbar_sync``, performs the access, and raises an
acknowledge level with the read data and error held. The APB side
synchronizes the acknowledge, ends the transfer with ``apb_ready``, and drops
the request. The core drops the acknowledge when the request falls. The APB
side starts a new request only while its synchronized acknowledge is low.

Floorplan
---------

The eight queue macros set the size of the die. They stand in two rows of
two pairs. The slices lie outside the rows, the spine runs between the pairs
of a row, and the middle channel runs between the rows. Figures marked as
estimates rest on the cell budget and are replaced by the first placed run.

::

                                 north edge: lanes 0 and 1
    +---------------------------------------+ +---------------------------------------+
    | u_slice0 (R0)                overhang | | overhang                u_slice1 (MY) |
    +---------------------------------------+ +---------------------------------------+
    +------------+ +------------+          spine          +------------+ +------------+
    | M0a (R0)   | | M0b (R0)   |  station 0  station 1   | M1b (MY)   | | M1a (MY)   |
    +------------+ +------------+                         +------------+ +------------+
              qmem mux                  route table                 qmem mux
    APB slave                scrubber
    +------------+ +------------+                         +------------+ +------------+
    | M2a (MX)   | | M2b (MX)   |  station 2  station 3   | M3b (R180) | | M3a (R180) |
    +------------+ +------------+          spine          +------------+ +------------+
    +---------------------------------------+ +---------------------------------------+
    | u_slice2 (MX)                overhang | | overhang              u_slice3 (R180) |
    +---------------------------------------+ +---------------------------------------+
                                 south edge: lanes 2 and 3

    west edge: clock, resets, APB, scan

Macros
~~~~~~

The queue macro ``sky130_sram_2kbyte_1rw1r_32x512_8`` measures 683.1 x
416.5 um. Its read port (``dout1``, ``addr1[1:0]``, ``clk1``) is on the top
edge, and its write port (``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``) on
the bottom edge. Most of the remaining address and select pins lie low on the
side edges, port 0 on the left and port 1 on the right. The macro blocks met1
to met4, so only met5 crosses it.

The read edge of each macro faces its slice, because the read data has half a
cycle. The write edge faces the middle channel, since a write is a full-cycle
path and can take the longer way. Port 0's read data, which the scrubber
reads across the middle channel on a half-cycle path too, leaves each macro
through a ``buf_6`` at its pin: the macro's Liberty allows 0.028 pF on
``dout0``, and behind a weaker driver the flow's repairs cut the whole net to
that size (run record *Top: long nets by resistance, the reset stages' clock
and clock pin slew*). Each slice output pin whose loads reach more than
200 um after global placement drives them through a ``buf_6`` at the pin,
since neither the flow's repairs nor the resizer's repairs in the ECO
buffer a net that a block's pin drives (run record *Top: antennas by
class, the slice's antenna figures, and the top's open classes*); the
top's ECO adds one at any other slice output whose net it finds over
1.35 ns of slew on the extraction. A slice output whose own wire inside
the slice would take a register's ``D`` pin (0.126 um2 of gate) past 70%
of its side-area limit on some layer, with the diffusion that the slice
joins to the pin there, drives its loads through a receiver instead, a
``buf_8`` with a diode at its input, kept at that size. The top's cells on
the pin's net share that wire in the GDS, and no antenna figure of the
abstract that OpenROAD reads can state it. The slice's views list that
wire layer by layer for each output (``xbar_slice_pin_wire.txt``); on the
slice of 1521360 it is largest behind ``voq_wr_data[37]`` (904 um2 of
met3), and 61 outputs of each slice take a receiver. Macro ``a`` of a pair stands on the outside
and macro ``b`` next to the spine. The macros keep R0, MX, MY or R180, so that
their met4 supply rings stay vertical.

Slices
~~~~~~

A slice spans the two macros of its pair and the 35 um gap between them
(1,401.2 um) and overhangs the spine by 200 um, which makes it 1,601.2 um
wide. Its cells take 156,057 um2 with every flop counted as its scan twin.
The slice starts at 40% utilization, 91 rows of 2.72 um, and is 257.5 um
high. The requirements' 50% would make it 208.6 um high, eight times wider
than tall. Its east-west wiring, about 94,000 gcell tracks, then takes at
least 70% of met1's and met3's resources, against the 64% that routes at
40%, and no global route at 50% ended without overflow (run records *Slice
routing: the east-west wiring sets the slice's height* and *Slice closure:
the slice at 50%*). The slice is therefore built at 40%, and the miss is
listed in ``signoff/pending``.

A slice has 575 pins. The 76 lane pins are on its outer edge and the rest on
its inner edge, which faces the macros. The 305 pins that go to the spine
(outgoing and incoming crossbar words, locks, credits, reports,
``credit_want`` and ``wake``) and the 72 route, configuration and event
pins sit on the overhang and drop straight into the spine, spread over 407
slots from the spine's edge on (a pin on each met4 track clear of the
straps and on alternate met2 tracks), the route, configuration and event
pins first, at the overhang's west end. Any port that no pattern names
joins them. The overhang is 200 um so that the first of these pins stands
over the spine and not over the gap under the slice, where the wires of the
gaps join the spine (run record *Top routing: the spine's mouths*).
Without the overhang these pins would have to pass the
35 um gap above the macros, whose 164 horizontal tracks (met1, met3, met5)
are too few. The read port pins stand above the macros' ``dout1`` pins and
the write bus at the gap between the two macros. Each input pin but the
clock has an antenna diode (``diode_2``) beside it on its own net. The
slice's abstract gives each pin the antenna figures of the routed slice
behind it: an input's gate area, less the share of the side-area limit
that the slice's own wire on that net already takes, and the diffusion of
its diodes; an output's diffusion. A cell counts only where the slice's
wiring joins it to the pin on the pin's layer or below, since one reached
over a higher metal is not yet joined while the pin's layer is etched. An
input with no gate so joined carries the stand-in gate area of 0.06 um2,
and an output with no driver so joined declares no diffusion. On the
slice of 1521360, 143 of the 355 inputs take the stand-in and 82 of the
231 outputs declare no diffusion, since the router often leaves a pin's
layer for the one above within a few microns of the pin. The top's
antenna check reads no metal area of a block's pin, so the top's wire into
an input may take only the rest of the pin's limit.

The slice is placed mirrored so that its overhang always faces the spine and
its inner edge the macros.

Gaps, spine and middle channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two slices of a row stand 35 um apart, the limit between partitions. The
same 35 um separates a slice from its macros and the two macros of a pair.
The gap within a pair carries the pair's write bus and part of its read
address, about 70 wires on 114 vertical tracks.

The spine is as wide as two overhangs and the gap between the slices,
2 x 200 + 34 = 434 um. The station registers of each slice stand in the spine below
its overhang, and the route table, the error counters and the registers stand
at the spine's centre. The spine has about 1,410 vertical tracks (met2 at 0.46
um and met4 at 0.92 um pitch). About 290 wires run its full length (crossbar
words between the rows, credits, reports, locks, ``wake`` and
``credit_want``), and about 140 more run from the two slices of a row to the
centre. The busiest section therefore uses about 30% of the tracks (estimate).

The middle channel holds the queue memory muxes at the foot of each pair's
gap, the scrubber beside the spine and the APB slave at the west end. Its
height is set by the east-west wires under macro ``b``, between the spine and
the pair's gap. These are the scrubber's buses to the two pairs on that side
(about 200), the APB handshake from the west end (about 80) and the write
port pins of the macros above and below (about 60), about 330 in all
(estimate). Horizontal tracks (met1 at 0.34 um, met3 at 0.68 um and met5 at
3.4 um pitch) give 4.7 per micron. Half of them are planned for these wires,
because the channel also holds cells, which gives a height of 140 um; the
floorplan builds it at 319.2 um, with the route table fenced in it (Die,
below).

Die
~~~

The west and east margins are 35 um. They carry the side pins of the outer
macros and the ends of the met5 supply straps. The north and south lane
strips are 20 um high. The lane pins enter the slices straight across them,
and their outer rows hold the lane ports' buffers. The die is then

* 35 + 1,601.2 + 34 + 1,601.2 + 35 = 3,306.4 um wide, and
* 1,776.1 um high, as the floorplan stage builds it from two lane strips,
  two slices of 257.5 um, two macro rows with their gaps and the 319.2 um
  middle channel (Sizes and margins, below).

.. list-table:: Placement
   :header-rows: 1

   * - instance
     - orientation
     - place
   * - ``u_slice0``, macros of input 0
     - R0
     - north-west
   * - ``u_slice1``, macros of input 1
     - MY
     - north-east
   * - ``u_slice2``, macros of input 2
     - MX
     - south-west
   * - ``u_slice3``, macros of input 3
     - R180
     - south-east
   * - spine stations
     -
     - spine, below the overhang of their slice
   * - route table, error counters, registers, core side of the APB
       handshake
     -
     - spine, centre
   * - scrubber
     -
     - middle channel, beside the spine
   * - queue memory muxes
     -
     - middle channel, at the foot of each pair's gap
   * - APB slave
     -
     - middle channel, west end

.. list-table:: Sizes and margins
   :header-rows: 1

   * - item
     - size
     - limit or need
     - basis
   * - macro
     - 683.1 x 416.5 um
     -
     - macro LEF
   * - slice
     - 1,601.2 x 257.5 um
     - 50% starting utilization; 40% set (listed in ``signoff/pending``)
     - floorplan stage
   * - overhang
     - 200 um
     - 305 pins on 407 slots
     - derived
   * - gap between slices of a row, slice to macros, within a pair
     - 35 um
     - at most 35 um between partitions
     - derived
   * - spine
     - 434 um
     - about 30% of its vertical tracks used
     - use is an estimate
   * - middle channel
     - 319.2 um
     - 140 um for about 330 wires on half the horizontal tracks, and the
       route table's fence
     - wires an estimate; floorplan stage
   * - margins
     - 35 um west and east, 20 um lane strips north and south
     -
     - derived
   * - die
     - 3,306.4 x 1,776.1 um, 5.87 mm2
     - 3,306.4 x 1,652.8 um, 5.46 mm2 with slices at 50%
     - floorplan stage; outline derived below

The middle channel is 319.2 um high (planned at 320 um; the macro rows
snap to their pins' grid, each as far from its slice as the 35 um limit
allows). The route table stands fenced as a compact block at the
channel's centre, between the spine's two halves, since a table spread
along the channel or narrowed to the spine overflowed either the spine's
vertical or the channel's horizontal tracks (run record *Top floorplan and
placement against global route overflow*). Its fence,
3.2 times the table's cell area, also holds the stations' lookup
registers, which drive the table's select trees (run record *Top routing:
the spine's mouths*). The top is placed at a density of 0.38, just above
the fence's 31%, so that the table spreads over about 80% of its fence and
does not pack into one end of it, where every wire between the channel's
west half and the spine would cross it (run record *Top: the route table
spread over its fence*). A cell-free corridor through the fence at the
clock port's height (``TABLE_CORRIDOR``, rows cut) is an option, off in the
flow. Each of the table's five read ports (four lookups and the APB read)
is a tree of 85 kit 4:1 mux cells, four levels of two address bits
(``xbar_table_read``), so the table has 4,141 cells with few pins to the
row. Small nand cells, as a free synthesis maps the ports, leave the
detailed router too little pin access over the table (run record *Top
routing: mux trees in the route table, gates on the tree, antennas
first*).

The die's height is twice the sum of a slice, a 34 um gap and a macro row,
plus the 320 um middle channel and two 20 um lane strips. At the
requirements' 50% starting utilization a slice's 156,057 um2 of cells take
72 rows (195.8 um), and with the 35 um channels the die is 3,306.4 x
1,652.8 um, 5.46 mm2 (5,464,752 um2). This outline is proposed to the limits
as their die area goal. The slice at 40% is 257.5 um high, so the die
is built at 3,306.4 x 1,776.1 um, 5.87 mm2, and misses that outline by the
slice's 61.7 um of extra height, twice over.

Routing and repair
------------------

The slice routes on met1 to met4 and the top on met1 to met5, with the
flow's global and detailed routers. The top's global route leaves its last
overflow, at the spine's mouths and the route table's west edge, to the
detailed router, and its incremental routes are allowed that
congestion. The top's antennas are repaired in two steps. At the end of
the clock tree stage a trial global route with jumpers is checked: a pin
within 30% of its limit that one diode would clear gets a diode beside it,
and any other such pin a receiver, a ``buf_8`` with a diode at its input
beside the pin, so that the long wire ends on 0.7425 um2 of gate with
diffusion. The flow's global route then finds them in place, and repairs
after it by jumpers alone. Diodes added after the global route sent the
nets that they joined round long detours in the incremental route (run
record *Top: antennas by class, the slice's antenna figures, and the top's
open classes*), and the flow's diodes after detailed routing crowded the spine's
mouths, since the flow legalizes them among unlocked cells (run record
*Top routing: mux trees in the route table, gates on the tree, antennas
first*). The top's ECO takes a third step (``ECO_ANTENNA_DIODES``):
receivers and diodes chosen in the same way from the check on the routed
wires, legalized with every other cell locked. A pin with less than 1 ns
of setup slack takes one diode in place of a receiver. With
``ECO_DIODE_BANK``, such a pin and a receiver's own input, where one diode
does not clear them, take a bank of up to that many diodes instead, as
many as bring the pin within 30% of its limit; ``make eco-top`` does not
use it (run record *Top: ECO rounds on routed wires, diode banks and pin
metal*).

Slew, capacitance, setup and hold misses left after routing are repaired on
the routed database of each level (``flow/common/eco.tcl``), in the slice
in four rounds, each on the last one's wires. Each round reads the level's extraction
at the slow corner with the kit's maximum-RC rules and at the fast corner
with its minimum-RC rules (``flow/common/extract.tcl``), as sign-off does;
the flow's own nominal extraction read some long nets under their limits.
A round repairs slew and capacitance with a 10% margin, puts a buffer
halfway along any net whose driver stands over 250 um from its loads with a
slew still over 1.3 ns, repairs setup with a 0.1 ns margin, then slew and
capacitance again behind the upsized gates, and hold with a 0.02 ns margin.
The slice's fourth round repairs setup with a 0.3 ns margin and removes no
buffer, since after the third the one path left read 0.16 ns worse at
sign-off than in the round (run record *Slice of the gated RTL through
sign-off*). A repair that meets a net whose global route misses pins (the
diodes that antenna repair adds after the global route) routes that net
again and repeats.
Unchanged cells stay locked, and only the nets whose pins changed are
routed again, in the slice followed by up to three rounds of antenna
repair. In the slice, registers more than 100 um from their leaf buffer also move to the
nearest leaf of the same tree. The top takes one round that trims its
clock and repairs (``ECO_CLOCK_TRIM``, ``ECO_REPAIRS`` 1, with a longest
wire of 2,500 um for ``repair_design``, since the top's clock lines and
the scrubber's reads run about 2,000 um by design): on the extraction,
register leaves and macro clock pins that arrive early take delay stages
up to the median sink or the latest slice's registers less their offset
(section Clocks). A queue macro's ``clk0``, which launches the half-cycle
reads of port 0, is only brought within 0.5 ns of the latest sink. The
registers that capture those reads in the scrubber (``read_code``, the
registers that a macro's ``dout0`` reaches) take a leaf buffer of their
own for each group within 200 um, and stages up to the latest sink less
0.15 ns: a read from a macro at the die's far end crosses about 1,700 um
in half a cycle, and the check behind those registers has more than 2 ns
of slack to give (run record *Top: the scrubber's reads, slice output
buffers and the reset bound in shift*). The gate controller's registers,
which the slices' ``active`` lines reach with 3.0 ns of the cycle left by
the slice's budget, take the same, since their own outputs into the clock
gates' enables have about 7 ns to spare (run record *Top: the slices'
clock lines, serial buffers and slow nets in the ECO*). A leaf's registers take one stage
for each group of them within 200 um. Ahead of its repairs the top's
ECO removes serial buffers on the paths within the setup margin (a buffer
whose only load is another buffer within 20 um, where the hold slack at
its input is at least 0.3 ns), puts a ``buf_6`` at each slice output pin
and a ``buf_8`` at the driver of any other net whose slew on the
extraction is over 1.35 ns, the latter in front of its loads over 150 um
away (``flow/xbar_top/eco_repairs.tcl``; run record *Top: the slices'
clock lines, serial buffers and slow nets in the ECO*). The
changed nets are routed again incrementally, with every pin's access
points computed first, and the top's sign-off reads the ECO's result. The
round times the nets that its antenna step and repairs make without
wires. Rounds of repairs alone can follow it (``TOP_ECO_ROUNDS`` above 1),
each on the extraction of the one before, with ``ECO_SETUP_REPAIR`` 0 for
slew, capacitance and hold alone, until a round finds nothing to repair;
``make eco-top`` runs the first round alone until they have ended on a
layout. Each level's final GDS has its pin
shapes drawn on their metal as well (``scripts/pin_metal.py``), since the
streamed DEF pins stand on the pin purpose only, which is no mask layer,
and a parent's route can meet a block's wiring only on such a shape. The
slice's timing views are written from the same extraction of its final
database, one corner per session.

Cell budget
-----------

The budget counts standard cells after synthesis, without clock tree or hold
buffers. The requirements estimated 14,000 cells per slice and 10,000 at the
top, about 66,000 in all. A crosspoint word costs about 600 cells per
slice, and the design synthesizes above 66,000 cells at every accepted
depth, so the smallest, 12, is nearest. ``XP_DEPTH`` is therefore 12 (run
record *Crosspoint depth from the first synthesis*).

The estimate was low, and the plan below is the measured synthesis of the
current RTL at ``XP_DEPTH`` 12 (run record *Packet boundaries and port
budgets: both levels laid out again*), each module's own cells as Yosys reports them. Units that synthesis keeps as
modules are counted alone, and the rest of each level under its top module.

.. list-table:: Slice
   :header-rows: 1

   * - unit
     - estimate
     - plan (measured)
   * - four crosspoints (storage, head registers, read selection)
     - 6,500 at ``XP_DEPTH`` 16
     - 6,806
   * - ingress, lookup FIFO, encoder, VOQ control
     - 2,500
     - 2,446
   * - scheduler, credit counters, resynchronization, ``credit_want``
     - 1,500
     - 2,252
   * - egress, decoder, skid buffer
     - 2,000 with the arbiter
     - 2,951
   * - three arbiter copies
     - with the egress
     - 738
   * - arbiter vote, root clock gate, activity detector, settings
       registers, event outputs
     - 1,500
     - 1,007
   * - slice total
     - 14,000
     - 16,200

.. list-table:: Top
   :header-rows: 1

   * - unit
     - estimate
     - plan (measured)
   * - route table (1,280 flops, five read ports of 430 cells)
     - 4,000
     - 4,141
   * - scrubber
     - 3,500 with the stations and muxes
     - 2,619
   * - spine stations, queue memory muxes, APB slave, clock gates and
       their controller, reset stages and synchronizers
     - with the rows above and below
     - 2,245
   * - register file
     - 2,500 with the APB slave and counters
     - 1,550
   * - 34 error counters of 16 bits
     - with the register file
     - 4,657
   * - top total
     - 10,000
     - 15,220
   * - design, four slices and the top
     - 66,000
     - 80,020

The slice's scheduler and egress and the top's error counters are over
their estimates most: the saturating 16-bit counters take about 140 cells
each, and the egress's correction and skid buffer about 1,000 more than
planned. The total stands 21% over the estimate. The locked ceilings of
28,000 cells in the slice and 20,000 at the top hold.

A slice has 3,358 flops at ``XP_DEPTH`` 12. The crosspoints hold
4 x 12 x 45 = 2,160 storage flops, and the rest of the slice 1,198. All
flops are scan flops, so each of the four chains of a slice holds about 840
flops. Its cells take 139,042 um2 after synthesis, before the scan flops
replace the plain ones (26.3 um2 without reset, ``sdfxtp_1``, and 31.3 um2
with reset, ``sdfrtp_1``), which is the figure that sizes the slice.

The top has 2,773 flops. The route table holds 256 x 5 = 1,280 of them, and
the 34 error counters of 16 bits hold 544. Its cells take a small part of
the area left between the slices and the macros, so the top is sized by its
wires and not by its cells.

Crosspoint depth moves the size most. Each word of ``XP_DEPTH`` adds 180
storage flops to a slice and, measured between depths 16 and 12, about 600
cells, so the design spans about 80,000 cells at a depth of 12 and about
108,800 at 24 (estimate).
