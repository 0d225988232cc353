Atyrau-XBAR interface
=====================

Atyrau-XBAR is the switch core of a four-port SpaceFibre router. This document
gives everything that is seen at the ports of ``xbar_top`` and in its
registers. Timing is stated in cycles of ``clk`` (12.121 ns, 82.5 MHz) unless
another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 82.5 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``rxN_data`` (N = 0 to 3)
     - in
     - 36
     - clk
     - receive word from lane N
   * - ``rxN_valid``
     - in
     - 1
     - clk
     - receive word valid
   * - ``rxN_ready``
     - out
     - 1
     - clk
     - receive word accepted when both are high
   * - ``txN_data``
     - out
     - 36
     - clk
     - transmit word to lane N
   * - ``txN_valid``
     - out
     - 1
     - clk
     - transmit word valid
   * - ``txN_ready``
     - in
     - 1
     - clk
     - lane N takes the word when both are high
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address, word aligned
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_ready``
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1
     - pclk
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: bypasses reset synchronizers and opens clock gates, low in
       functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     - clk or pclk
     - scan chains: bits 0 to 15 slice chains (four per slice, slice s on
       bits 4s to 4s+3), 16 and 17 top core chains, 18 APB chain on ``pclk``

Words and packets
-----------------

A word is 36 bits. Bits ``[31:0]`` are data and bits ``[35:32]`` are the flags.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - ``[31:0]``
     - data
     - payload; in a header, ``[7:0]`` is the logical address
   * - ``[32]``
     - end
     - last word of a packet
   * - ``[33]``
     - error
     - with end set, an error end (EEP); ignored without end
   * - ``[35:34]``
     - user
     - carried unchanged

A packet is one or more words, the last of which has end set. The first word
of a packet is its header. The switch forwards every word of a packet
unchanged, in order, to one output port, and never interleaves two packets on
one output. The only word that the switch changes or creates is an error end,
described under error handling.

Both lane interfaces use valid and ready. A word is transferred in a cycle in
which both are high. The sender must hold a word and its valid until it is
transferred. The core never withdraws ``txN_valid`` or changes ``txN_data``
before the word is taken.

Routing
-------

The header's logical address selects one of 256 route table entries. An entry
holds a valid bit and a port mask (the port group). The healthy ports of the
group are the ports in the mask less those outputs ``j`` for which the fault map
marks the crosspoint from this input ``i`` to ``j`` failed. The packet goes to
the lowest-numbered healthy port. If the entry is not valid or no healthy port
remains, the packet is a route miss: every word of it is accepted, discarded,
and the packet is counted once in the slice's ``ROUTE_MISS`` counter.

A packet may be routed back to its own input port.

A write of a route table entry or of ``FAULT_MAP`` applies to every header
that is looked up after the APB transfer has completed. A header looked up
during that transfer may get the old or the new value. A header keeps the
answer of its lookup, except that the fault map rule below still applies
to it.

Throughput and latency
----------------------

Each port accepts and delivers one word per cycle. When every input sends to a
distinct output (a permutation), each output delivers one word per cycle
without a gap, for packets of any length including one-word packets.

On the uniform workload of the specification the four outputs together
sustain at least 3.6 words per cycle.

An idle router delivers the first word of a packet at most 15 cycles after the
cycle in which the word was accepted at ``rxN``, when ``txN_ready`` is high.
The router is idle after all ports have been quiet for at least 200 cycles.

Ordering
--------

Packets from one input to one output leave in the order in which they
arrived. Packets from different inputs to one output leave in an order that
the round-robin arbiter chooses. A waiting packet at the head of a crosspoint
has been passed over at most eight times while non-empty, and is then served
in plain round-robin order (the bounded preference of the arbiter). Other
crosspoints that reached the bound at the same time may go first, so a packet
waits for at most eleven packets from other inputs. No other
ordering between inputs is promised, and a checker must accept any
interleaving of whole packets.

Register map
------------

All registers are 32 bits wide and accessed as whole words. Bits not listed
read as zero and are ignored on write. Registers live in the ``clk`` domain,
and each APB transfer takes several ``pclk`` cycles of wait states. An access
to an address that is not listed ends with ``apb_slverr`` high, has no effect
and reads zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x58420001
     - design identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``INIT_DONE``: queue memory initialization is complete; bit 1
       ``INJECT_ARMED``: a copy of ``ERR_INJECT.ARM``
   * - 0x008
     - ``SCRUB_INTERVAL``
     - RW
     - 256
     - bits ``[15:0]``: cycles between scrub visits; 0 stops scrubbing
   * - 0x00C
     - ``FAULT_MAP``
     - RW
     - 0
     - bit ``4*i+j`` marks the crosspoint from input ``i`` to output ``j``
       failed
   * - 0x010
     - ``ERR_INJECT``
     - RW
     - 0
     - arms one fault, see below
   * - 0x100 + 0x20*s + 4*k
     - slice ``s`` counter ``k``
     - RO, write clears
     - 0
     - 16-bit saturating event counters of slice ``s``, table below
   * - 0x180
     - ``SCRUB_CORRECTED``
     - RO, write clears
     - 0
     - single errors found and written back by the scrubber
   * - 0x184
     - ``SCRUB_UNCORRECTABLE``
     - RO, write clears
     - 0
     - double errors found by the scrubber
   * - 0x1C0 + 4*s
     - ``CREDIT_PEAK`` of slice ``s``
     - RO, write clears
     - 0
     - bits ``[4:0]``: the largest number of credits outstanding at scheduler
       ``s``, over its four outputs, since the last clear
   * - 0x400 + 4*n
     - ``ROUTE[n]``, n = 0 to 255
     - RW
     - 0
     - bit 4 ``VALID``, bits ``[3:0]`` ``PORT_MASK``

A write to a counter, whatever its data, clears it one cycle after the core
side performs the write. Events in the cycle of the write are lost with the
old count, and an event in the cycle of the clear is the new count's first.

.. list-table:: Slice counters, k
   :header-rows: 1

   * - k
     - name
     - counts
   * - 0
     - ``CORRECTED``
     - single errors corrected at output ``s``
   * - 1
     - ``UNCORRECTABLE``
     - double errors found at output ``s``
   * - 2
     - ``VOTE``
     - cycles in which the three arbiter copies of output ``s`` disagree
   * - 3
     - ``RESYNC``
     - free-count reports that changed a credit counter of scheduler ``s``
   * - 4
     - ``ROUTE_MISS``
     - packets from input ``s`` discarded as route misses
   * - 5
     - ``PARITY``
     - reports to scheduler ``s`` dropped for bad parity, and words to output
       ``s`` whose three copies of valid and destination disagreed
   * - 6
     - ``OVERFLOW``
     - words dropped at a full crosspoint of output ``s``
   * - 7
     - ``DISCARD``
     - words discarded for the fault map (at input ``s`` and at output ``s``)
       and after a double error at output ``s``

``CREDIT_PEAK`` reads the credit loop: while one flow streams at one word per
cycle into an output that never stalls, the number of credits outstanding
equals the loop length in cycles.

Error injection
---------------

``ERR_INJECT`` arms one fault. Writing it with ``ARM`` set arms the fault
described by the other fields. The fault is applied once, to the next event
that matches, and ``ARM`` then reads zero. Writing ``ARM`` as zero disarms a
fault that has not yet fired.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - ``ARM``
     - armed, cleared by hardware when the fault has been applied
   * - ``[30:28]``
     - ``KIND``
     - fault kind, table below
   * - ``[27:26]``
     - ``SOURCE``
     - input ``i``
   * - ``[25:24]``
     - ``DEST``
     - output ``j``
   * - ``[23:22]``
     - ``COPY``
     - arbiter copy, 0 to 2
   * - 12
     - ``DOUBLE``
     - flip ``BIT_B`` as well. ``BIT_B`` equal to ``BIT_A`` inverts that bit
       once.
   * - ``[11:6]``
     - ``BIT_B``
     - second bit
   * - ``[5:0]``
     - ``BIT_A``
     - first bit

Codeword bits 0 to 35 are the word and 36 to 42 the check bits.

.. list-table::
   :header-rows: 1

   * - KIND
     - fault
   * - 0
     - the next word written into VOQ ``DEST`` of input ``SOURCE`` is stored
       with codeword bit ``BIT_A`` (and ``BIT_B``) inverted
   * - 1
     - the next word written into crosspoint ``SOURCE`` to ``DEST`` is stored
       with codeword bit ``BIT_A`` (and ``BIT_B``) inverted
   * - 2
     - arbiter copy ``COPY`` of output ``DEST`` has its state inverted for one
       cycle: its grant is moved to the next input in round-robin order
   * - 3
     - the next credit pulse from crosspoint ``SOURCE`` to ``DEST`` is dropped
   * - 4
     - one spurious credit pulse is sent from crosspoint ``SOURCE`` to
       ``DEST`` to its scheduler, in the first cycle in which that crosspoint
       sends no credit pulse of its own
   * - 5
     - the next free-count report from crosspoint ``SOURCE`` to ``DEST`` has
       bit ``BIT_A`` inverted (bits 0 to 3 the count at ``XP_DEPTH`` 12,
       5 the parity; another value has no effect)
   * - 6
     - the next word from input ``SOURCE`` to output ``DEST`` has one of the
       three copies of its valid and destination inverted in the spine
       station (copy ``COPY``)
   * - 7
     - bit ``BIT_A`` (0 to 4) of the credit counter that scheduler
       ``SOURCE`` keeps for output ``DEST`` is inverted once, as an upset
       of the counter itself would do; the counter is a signed five-bit
       value, so bit 4 is its sign

Apart from kind 5, other values of ``BIT_A``, ``BIT_B`` and ``COPY`` are
not allowed.

Error handling
--------------

Every word is protected by a SEC-DED code from the ingress to the egress. A
single error is corrected at the output and counted. A word with a double
error leaves as an error end: its data as received, its flags ``0b0011``
(end and error high, user bits zero). The packet is closed there. If that
word was not the last of its packet, the rest of the packet is discarded at
that crosspoint up to and including its last word, and those words are
counted as ``DISCARD``.

A word that reaches a full crosspoint is dropped. The last word of that
packet already stored leaves as an error end, with its data unchanged and
flags ``0b0011``, and the remaining words of the packet are dropped up to
its last word. Every dropped word is counted as ``OVERFLOW``. If the dropped
word is a header, nothing of the packet leaves. Stored words are never
overwritten.

A bad free-count report is dropped and counted. A credit lost or added by an
upset is repaired by the next good report, within 66 cycles of activity
(the report period and the report's two-cycle path), and counted as
``RESYNC``.

Fault map
---------

While the fault map marks the crosspoint from input ``i`` to output ``j``:

* scheduler ``i`` grants nothing to ``j``;
* the words in VOQ ``j`` of input ``i`` are discarded and counted;
* every word that input ``i`` routes to ``j`` is discarded and counted,
  through the last word of each such packet, including a packet whose route
  answer was given before the mark;
* the crosspoint is emptied, and words arriving at it are discarded and
  counted;
* if output ``j`` is locked on that crosspoint, it sends a word with an error
  end (data zero, flags ``0b0011``) and is released.

A packet that the crosspoint is already dropping after an overflow is
closed the same way, with a zero-data error end if the output is locked on
it, and every one of its words is counted once as delivered, ``OVERFLOW`` or
``DISCARD``.

When the mark is cleared, the crosspoint starts empty with full credit. A
packet that a mark has cut is discarded through its last word, also when the
mark is cleared before that word arrives. New headers are routed around a
marked crosspoint by the route rule above.

Resets
------

``rst_n`` resets the core domain: queues, crosspoints, schedulers, route
table, fault map, counters and the core side of the APB handshake. While it is
asserted and until the queue memories are initialized (512 cycles after the
reset ends, ``STATUS.INIT_DONE``), ``rxN_ready`` and ``txN_valid`` are low.
The APB side sees ``rst_n`` fall two ``pclk`` edges later, through a two-flop
synchronizer. An APB transfer that starts while ``rst_n`` is low, at that edge
or later, ends after one wait state with ``apb_slverr`` high and has no
effect. A transfer that started earlier ends by the fourth ``pclk`` edge after
the fall, with ``apb_slverr`` high unless the APB side had sampled the core's
answer before the fall.

``presetn`` resets the APB slave alone. Traffic keeps flowing. An APB transfer
in progress is abandoned. ``apb_ready`` is low while ``presetn`` is asserted.

A handshake between the domains that either reset cuts is abandoned, and the
other side returns to idle.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - what it must clear
   * - ``rst_n``
     - 8 ``pclk`` periods and 16 ``clk`` cycles, both clocks running
     - the core reset synchronizer and reset pipeline, and the synchronizer
       that tells the APB side that the core is in reset
   * - ``presetn``
     - 8 ``pclk`` periods, both clocks running
     - the APB reset synchronizer and the request line of the handshake

The first access after a reset ends may start in the next cycle of its clock.
An access to the core that starts before ``STATUS.INIT_DONE`` is served
normally.

Lane contract on a core reset
-----------------------------

The core does not keep its lanes' packet state through ``rst_n``. After a core
reset the core takes the next received word as a header, and starts its
transmit side between packets. The lane PCS must therefore discard the rest of
a receive packet that the reset cut, and close a transmit packet that the
reset cut with an error end, before it transfers any new word.
