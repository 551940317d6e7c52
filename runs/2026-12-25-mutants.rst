Mutant survivors of the third pass
==================================

The whole sign-off runs of the third pass left five surviving mutants, three in
the slice's draw and two in the engine's. We added two bench checks that catch
the engine's two, and for the slice's three we give the reason why they change
no output, with a proof of each at the verify bank. The RTL and the mutant draw
are unchanged. Both levels were then judged again with
``signoff run CONFIG --only design,bench,coverage,mutants -j 4`` on commit
``c8a35ab``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - how it could show
     - verdict
   * - engine 90 (control)
     - bit 1 of slice 0's settle counter in ``lme_regs_core`` held at 0
     - the counter runs 16 cycles instead of 31, so STATUS shows slice 0 idle
       too soon after an ENABLE write
     - caught by the engine's ``test=registers``
   * - engine 105 (control)
     - ``!moved`` held at 1 in ``run_active`` of ``u_slice1.bank[7]``
     - after a stop the bank keeps the dropped job for two more cycles, so
       the next job on that bank starts two cycles late
     - caught by the engine's ``test=banks``
   * - slice 9 (all)
     - ``ce_in`` of bank 1's needle macro held at 1
     - the macro reads in cycles where the frozen design does not
     - changes no output (see Needle macro enable)
   * - slice 20 (all)
     - the same on bank 4, at the ``ce`` expression in ``verify_bank``
     - as for 9
     - changes no output (see Needle macro enable)
   * - slice 100 (control)
     - bit 1 of bank 3's ``next_tag`` held at 1, so tags run 2, 3, 2, 3
     - two jobs could share a tag where the bank tells them apart
     - changes no output (see Next tag)

Settle counter
--------------

After an ENABLE write the core side holds a slice's idle status low for 31 core
cycles. The STATUS read takes its idle bit from the APB synchronizer at its
setup edge, so it shows the core domain as it was two ``apb_clk`` edges before.
No read in the bench fell inside the short window where the two counters
differ. ``test=registers`` now ends by writing ENABLE to 0 and back to 15 and
reading STATUS with its setup edge four ``apb_clk`` edges after each write
(60 core cycles). That read shows the core 30 cycles after the write, and every
changed slice must read idle 0. With the mutant on::

    BENCH FAIL registers cycle 12308: STATUS 0000001f 60 core cycles after ENABLE changed to 0, expected idle 0 for slices 1111
    BENCH FAIL registers cycle 12518: STATUS 0000001f 60 core cycles after ENABLE changed to f, expected idle 0 for slices 1111

The phase between the clocks follows ``+seed``. The frozen design passed and
the mutant failed with each of seeds 1 to 13, which cover all 13 phases. Sign-off
runs seed 1 only.

Run kept after a stop
---------------------

A bank stops a job when its next word is not written and the stream number has
moved on. With the mutant the run stays active, the stop repeats, and the job
is abandoned only when its completion comes back two cycles later. The records
are unchanged, so only timing shows it, and only where the stop alone ends the
job. Where the stream's last word carries the last tag, the check of that word
also ends the job, and from the RTL we expect the mutant to cost one cycle
there (not timed). The test stream is therefore one full shard followed by a
separate end shard, which writes no word and no tag.

``test=banks`` at the engine, and ``test=latency`` at the slice, now time a
2-byte needle (``$x``) that is queued on bank 7 behind a 16-byte needle which
the stream's end cuts off (stream ``123#ab$x``, or ``123%ab$x`` at the slice,
with the end in a shard of its own). The limit at the slice is its 15 cycles.
At the engine the spine adds its fixed 8 cycles (3 in and 5 out for slices 0 and 1, 5 and 3 for slices 2 and 3), so the
limit is 23 cycles from the ``s_axis`` handshake to the record on ``m_axis``.

.. list-table::
   :header-rows: 1

   * - case
     - frozen
     - with the run kept after a stop
   * - engine, the 2-byte match alone, every slice
     - 20
     - 20
   * - engine, behind the cut needle, slice 1
     - 22
     - 24 (fails, mutant 105)
   * - engine, behind the cut needle, slices 0, 2 and 3
     - 22
     - 22 (the mutant is only in slice 1)
   * - slice, behind the cut needle
     - 14
     - 16 (fails)

The engine figures come from the engine bench built on the sign-off command's
mutated netlist with ``+signoff_mutant=105`` and without a mutant, with seeds 1,
2 and 5. The slice's draw does not hold this mutant, so the slice figure with
it comes from a copy of ``verify_bank`` edited by hand in every bank.

Note that the interface states the slice's 15 cycles for a match with no other
candidate waiting for the bank. The slice bench already applies the limit to a
match behind a false 64-byte candidate, and the new cases follow it.

Needle macro enable
-------------------

With ``ce`` held at 1 the needle macro reads ``current.needle_word`` in every
cycle without a write. Writes are unchanged, because ``we`` and the address
during a write do not depend on ``ce``. We follow where the macro's read data
(``needle_data``) goes:

#. In a cycle after a read that the frozen design also makes
   (``issue && needle_read``), both designs read the same word at the same
   address, so ``needle_data`` is equal.
#. ``needle_data`` is used only through ``needle_turned``, which feeds
   ``needle_before`` and ``needle_aligned``.
#. ``needle_before`` is written only when ``check_needle`` is set, which is in
   the cycle after ``issue && needle_read``. There the data is equal (step 1).
#. ``needle_aligned`` goes only into ``verify_compare``, where a byte counts
   only if its ``mask`` bit is set. ``mask`` is ``issue_mask`` of the issue
   cycle, and a compare result is used only when ``check_valid`` is set.
#. ``check_valid`` follows ``issue || stop``. After a stop, ``fail`` is set
   whatever the compare gives.
#. This leaves an issue without a needle read. ``last_read`` is the word index
   of ``start[2:0] + len_m1`` and ``last_needle`` that of ``len_m1``, so they
   differ by at most one. A word issued without a needle read therefore has
   the index ``last_needle + 1``, which is ``last_read``, so ``last`` is set.
#. For that word ``start[2:0] + len_m1[2:0]`` is 8 or more, so ``end_offset``
   is below ``offset``. The mask keeps only bytes ``i <= end_offset``. Each of
   them takes ``needle_before``, because ``check_carry[i]`` is set for
   ``i < offset``. No byte taken from ``needle_turned`` is compared.

So ``equal`` and every output are the same. This is the behaviour that the
macro model enforces, since its output is unknown after an edge without ``ce``.
Sign-off's analysis for a RAM's pins changed while idle did not finish on the
slice, so both stay survivors in its count.

Next tag
--------

The tag tells the job in the check stage, and the one in the issue stage, from
the job whose completion has just come back. With the mutant every tag has bit
1 set, so bit 0 alone tells jobs apart.

#. ``next_tag`` gives each job its tag when it pops, and steps by one on each
   pop. Bit 0 therefore differs between jobs popped one after the other, in
   both designs.
#. The tags are only compared for equality, in ``abandon``
   (``done_tag == run_tag``) and ``check_live`` (``done_tag == check_tag``),
   and only where ``done_valid`` is set.
#. ``done_valid`` in cycle t comes from ``issue || stop`` in cycle t - 2, so
   ``done_tag`` belongs to the job that was current in t - 2, call it J.
#. ``run_tag`` and ``check_tag`` in cycle t belong to the job current in t - 1
   (``abandon`` needs ``run_active``, and ``check_live`` needs ``check_valid``,
   so that job was valid). From t - 2 to t - 1 the current job either stays J
   (``run_active``) or is the next pop, J + 1.
#. J against J is equal, and J against J + 1 differs in bit 0, in both designs.
   So ``abandon`` and ``check_live`` are the same, and nothing else reads the
   tags.

A core reset clears ``run_active``, ``check_valid`` and ``done_valid``, so no
tag from before a reset is ever compared with a later one.

Bank-level proofs
-----------------

We checked both arguments at one ``verify_bank``. The frozen bank was
placed beside a changed copy in a miter, with the two memories cut out as
ports. The miter compares every output of the bank and every pin of both
memories. The history macro's read data is shared, which is sound while the
pins are equal. For the needle macro, the copies share the read data only in a
cycle after the frozen bank enabled it. Otherwise each copy takes a free value
of its own, and the miter also requires the changed copy to read the same
address whenever the frozen one reads. Yosys wrote the miter as an AIG with all
registers starting at zero, and ``pdr`` in ABC proved it.

.. list-table::
   :header-rows: 1

   * - miter
     - registers
     - result
   * - frozen against tag bit 1 held at 1
     - 678
     - proved, 55 s
   * - frozen against needle ``ce`` held at 1
     - 679
     - proved, 260 s
   * - frozen against ``next_tag`` held at 2 (bad input)
     - 678
     - counterexample at frame 3
   * - frozen against ``check_needle`` held at 1, ``ce`` at 1 (bad input)
     - 679
     - counterexample at frame 6

The miter sources and scripts were run from the build folder and are not in
the repository.

Counts
------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - third pass (whole runs)
     - this run
   * - slice
     - all
     - 28 of 30, 1 proved equivalent
     - 28 of 30, 1 proved equivalent
   * - slice
     - control
     - 19 of 20
     - 19 of 20
   * - engine
     - all
     - 30 of 30
     - 30 of 30
   * - engine
     - control
     - 18 of 20
     - 20 of 20

In the engine's csv, mutant 90 is now caught by ``test=registers`` and 105 by
``test=banks``. The slice's three survivors are the same mutants as before.

Coverage is unchanged at both levels: 100% of lines and branches at the slice,
and 99.852% of lines and 99.411% of branches at the engine, with the same three
points in ``lme_regs`` left uncovered. The runs took these times (the machine was
shared with other jobs, and runs that did not change took up to two thirds longer
than in the third pass).

.. list-table::
   :header-rows: 1

   * - level
     - bench runs together, third pass
     - this run
     - bench, coverage and mutants checks in this run
   * - slice
     - 0.85 s
     - 1.13 s
     - 83 s, 87 s, 514 s
   * - engine
     - 14.2 s
     - 19.1 s
     - 260 s, 275 s, 864 s

The bench figures are the sums of Verilator's wall times in the runs' logs. In
simulated time the engine's ``test=banks`` grew from 14 to 15 us and
``test=registers`` stayed at 9 us. The slice's ``test=latency`` grew from 726 to
752 ns, and its latency figure stays at 15 cycles.

Open
----

Survivors 9, 20 and 100 are still counted as survivors by every sign-off run,
because its own analysis does not decide them in time. The arguments above and
the bank-level proofs are the answer, and they hold only as long as the bank's
RTL is unchanged.
