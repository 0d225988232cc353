Reference model: uniform workload below 3.6 words per cycle
===========================================================

Run: ``python3 model/xbar_model.py workload --seed 1 --cycles 100000`` at
commits 62e7852 (first table) and after the scheduler and bound changes.

The first model of the plan's architecture, with packets of 1 to 95 words,
gave 2.73 words per cycle at ``XP_DEPTH`` 16 with the lock-aware arbiter and
2.49 with plain round-robin. The cycles lost were mostly cycles in which an
output was locked on an input whose scheduler was feeding another output:
the output's crosspoint ran dry while its VOQ still held words.

Two changes followed. Each scheduler grants first to the VOQs whose output is
locked on its own input, and the bound of the arbiter's preference rose from
three to eight passes. The workload was stated at the requirement's bound,
with a mean length of twice ``XP_DEPTH``.

.. list-table:: Words per cycle at seed 1
   :header-rows: 1

   * - ``XP_DEPTH``
     - plan (lengths 1 to 95)
     - revised, lengths 1 to 4*XP_DEPTH-1
     - revised, one shared 512-entry pool per input (not built)
   * - 12
     - 2.64
     - 3.37
     - 3.55
   * - 16
     - 2.73
     - 3.33
     - 3.55

The four fixed queues of 128 entries in each input's pair bind. An input
stalls its lane whenever the queue of its current packet is full, although
the other three queues have room. A shared pool of the pair's 512 entries
reaches about 3.55, and with a bound of sixteen about 3.6, but the
requirements state four queues of 128 entries, so it is not built. The
shortfall stays open.
