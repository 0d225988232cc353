Testbench: end marks upset in stored queue entries
==================================================

Run: ``signoff run signoff/xbar_top.toml --only bench,mutants`` and the same
for ``signoff/xbar_slice.toml``, before and after this record's commit.

Each level's mutant check left one survivor in the vote of the three end
flags (``end_vote`` in ``xbar_pkg``). ``ERR_INJECT`` inverts codeword bits 0
to 42 only, so no test had one end mark disagreeing with the other two
flags:

.. code-block:: text

   top:   survivor 23 (all): rtl/xbar_pkg.sv:31: 'entry[FLAG_END] & entry[END_MARK + 1]' stuck at 0,
          in the logic of u_slice3.u_output.g_crosspoint[3].u_crosspoint.head_end
   slice: survivor 4 (all): rtl/xbar_pkg.sv:31: u_output.g_crosspoint[3].u_crosspoint.in_code[32] stuck at 1
          in 'entry[FLAG_END] & entry[END_MARK + 1]', in the logic of u_output.g_crosspoint[3].u_crosspoint.in_end

The new test ``end_marks`` inverts one end mark (entry bit 43 or 44, bit 11
or 12 of macro ``b``) of a word that waits in its queue behind a stalled
output, at the address that the specification's queue addressing gives. It
does so on a middle word and on a last word, alone or beside an end flag
inverted by ``ERR_INJECT``, so that each term of the vote is needed in turn.
Every crosspoint is tried with a packet from another input waiting for the
output, where both packets must leave whole and the counters stay as
expected, and once more after a spurious credit has overflowed the
crosspoint, where the drop must end at the real last word. Crosspoints 3 to 0
and 3 to 3 get the drop with each pair of flags.

The bench may not reach inside the design, so the backdoor stands in the
queue macro's model: ``tb/xbar_sram_backdoor.sv`` is bound into the kit's
model, finds its pair from its instance name and takes its requests from
``xbar_tb_pkg``. Both sign-off configurations name the two files as the
macro's model. The top had thirteen runs against the bench's limit of twelve,
so the error, end flag, mark and end mark tests now share one run on both
levels.

.. list-table::
   :header-rows: 1

   * - level
     - caught before (all, control)
     - caught after
     - survivors after
   * - top
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 8 (APB write data without reset), 11 (slice root gate held open in
       reset), 24 (top gate hold inverted), 106 (scrubber busy term)
   * - slice
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 10 and 12 (root gate held open), 97 (test enable inverted), 108
       (credit loop timer)

Both former survivors now fail the run
``test=errors,end_flags,mark_cleared,end_marks``: the top's at crosspoint 3
to 3 with mark 43 cleared on a last word (the rival packet never leaves), the
slice's at crosspoint 3 to 0 with mark 44 set on a dropped middle word (the
rest of the packet leaves without a header).

On netlists, ``end_marks`` passes from three random starts and from all ones
on the slice's synthesized netlist of the current RTL, and on a stand-in for
the top's netlist, a flat Yosys synthesis of the top's RTL whose queue macros
carry the flattened names (``u_qmem0.u_b.u_macro``) that the flow gives. No
synthesized or final netlist of the top was built, and no final netlist was
simulated.
