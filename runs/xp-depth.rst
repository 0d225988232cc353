Crosspoint depth from the first synthesis
=========================================

Runs: ``make synth-slice synth-top`` at commit 8f9cfc3 (``XP_DEPTH`` 16) and
at commit 1ae7917 (``XP_DEPTH`` 12), counts from the flow's
``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``XP_DEPTH``
     - slice cells
     - top cells, slices and macros as one each
     - total (four slices and the top)
   * - 16
     - 18,285
     - 25,111
     - 98,251
   * - 12
     - 15,893
     - 25,111
     - 88,683

One crosspoint word costs about 600 cells per slice in this flow, which maps
for speed and counts every buffer. Every accepted depth gives more than the
planned 66,000 cells, so the smallest, 12, is nearest and is set in
``xbar_pkg``. The top is two and a half times its estimate: the route table
alone maps to about 6,600 cells, and the error counters to 2,800.
