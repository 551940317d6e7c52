Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came later from reading
the plan against the requirements. Each row gives the failing case, its
severity, what was done, and the test or run that covers it. Runs are named as
the testbench's plusargs (``top:`` for the engine's bench, ``slice:`` for the
slice's) or by their record under runs/. Every bench run named here passed in
the whole sign-off runs of both levels in the third pass (run record
*Third pass: top grid and the M4.S.2 markers*).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A needle cut by a stream end waited for bytes that never came, or
       matched across two streams; bytes outside tkeep took part in hits.
     - serious
     - Stream ends travel as entries of their own; bytes before a stream's
       first byte and outside tkeep never match; history has a free-running
       word counter and per-word tags, and a bank ends a candidate whose needle
       runs past its stream.
     - top: ``test=streams``
   * - R2
     - In-order lookup issue gave 1.5 lookups a cycle on random indices, which
       throttled the shared tready.
     - serious
     - Each candidate macro takes the oldest pending pair that needs it from a
       window of eight, and a reorder stage restores stream order.
     - slice: ``test=rate``
   * - R3
     - Under m_axis backpressure the history guard ignored hits still in the
       hit FIFO, and their bytes were overwritten before lookup.
     - serious
     - The guard takes the lowest word needed by the queue and by the whole
       front end, filter to reorder stage.
     - top: ``test=backpressure``
   * - R4
     - The bank strips had no room for the bank logic.
     - serious
     - Centre band cut to about 20 um, hit scanner and queue moved to the mask
       rows' west ends, bank strips grown to about 17 um.
     - the routed slice with 18 um strips: the floorplan check
       ``utilization`` (62.3%, ``make target-checks``), the placement and
       routing checks of the slice's whole sign-off run (third pass), and
       every bank's compare paths meeting setup at SS
       (run record *Worst paths of the frozen build*)
   * - R5
     - The port registers at the south and north ends did not share one clock
       arrival.
     - serious
     - The trunk reaches the middle of the spine and branches equally to both
       ends.
     - the clock check ``top/ends`` of ``make target-checks``
       (``scripts/check_clocks.tcl``): ingress and match registers 4.1 ps
       apart at SS in the third pass; and
       the top's sign-off ``clocks`` check, port registers within 9.1 ps of
       their mean at SS
   * - R6
     - A long false candidate held a short match past 15 cycles.
     - moderate
     - Dispatch once the first words are written; completion at the first
       mismatching word.
     - slice: ``test=latency`` (a short match behind a false 64-byte
       candidate)
   * - R7
     - A shard with no data had no legal encoding.
     - moderate
     - A zero tkeep with the end bit clear carries nothing.
     - top: ``test=streams``
   * - R8
     - A descriptor for a missing bank, or one running past the needle
       memory, hung the engine or read another needle.
     - moderate
     - Such descriptors are dropped at the bucket check and set the descriptor
       error flag.
     - top: ``test=errors`` (the descriptors past the needle memory; a
       missing bank exists only with fewer than eight banks, and the bench
       adds that descriptor then)
   * - R9
     - Taps and endcaps were left out of the 62%.
     - minor
     - They are counted, and the outline is set from the first synthesis.
     - the floorplan check ``utilization`` (``scripts/check_floorplan.tcl``),
       in CI on the placed slice and in ``make target-checks`` on the routed
       one
   * - R10
     - The skid buffer depth and the hit FIFO depth were unstated.
     - minor
     - Every spine stage toward a slice is a relay with its own registered
       ready; the hit FIFO holds at least nine shards.
     - top: ``test=workload``, top: ``test=backpressure``
   * - R11
     - The tready and match output budgets seemed short when insertion delay
       was counted.
     - none
     - No change: budgets count from the mean clock arrival at the port
       registers.
     - the top's whole sign-off run in the third pass: its ``sdc`` check
       holds the 427 ps and 330 ps budgets, and its ``slack`` check passes
       with ``s_axis_tready`` at +77.2 ps and the ``m_axis_tready`` paths at
       +10.7 ps at SS

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - C1
     - A stream end stuck in the hit FIFO behind a full queue of candidates
       that all wait for bytes past that end hangs the slice, or lets the next
       stream complete a match.
     - serious
     - Handled by design: a bank ends such a candidate itself from the history
       tags and the stream number, without waiting for the end entry.
     - top: ``test=dashes``
   * - C2
     - A bank's late completion of a candidate cut by a stream end reaches a
       reused queue entry.
     - serious
     - Handled by design: only the bank completes a candidate, so an entry is
       never freed while its bank works on it.
     - top: ``test=dashes`` (reuse after an end)
   * - C3
     - Synthesis removes the unused ``nocase`` path that the later
       case-insensitive change needs.
     - serious
     - Fixed: the flag is registered in every bank's compare and kept through
       synthesis and layout.
     - ``scripts/check_nocase.py`` on the routed slice netlist in CI (every
       bank's flag register reached from both candidate macros' flag bits),
       and the sign-off fault ``nocase_tied``, which ties bank 3's flag to 0
       and is caught by that check in the slice's whole sign-off run
   * - C4
     - Dispatching only to a free bank halves the verification rate.
     - serious
     - Fixed: each bank has a job FIFO of four with credits, so its reads run
       back to back.
     - slice: ``test=rate``
   * - C5
     - A slice disabled in mid-stream never becomes idle, so its tables can't
       be reloaded.
     - moderate
     - Fixed: the spine closes the slice's open stream at once and drops its
       shards until the next stream starts.
     - top: ``test=enables``
   * - C6
     - After a core reset alone the slices search with empty tables.
     - serious
     - Fixed: every core reset clears the enables, a write to ENABLE while
       STATUS[8] is 1 ends with an error, and ``s_axis_tready`` stays low
       until software sets one again.
     - top: ``test=resets``

Changes after the review
------------------------

Two changes to the plan came from layout runs (D1 and D2). They were reviewed
in the same way as the plan, against the requirements, the plan and the
change, and the review's cases are D3 to D8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - D1
     - ``m_axis_tready`` reaches the record FIFOs and the round-robin choice
       through the merge's load term, the worst path of the placed top.
     - moderate
     - Changed: a skid register behind the output register; a beat is built
       only while it is empty.
     - top: ``test=backpressure``, the top's routed timing
   * - D2
     - With the outline reset to 62%, the hash to candidate table to queue
       paths miss setup by 33 ps after extraction with the candidate macros at
       the east end of the mask rows.
     - serious
     - Changed: the candidate macros stand at the west end, back to back with
       lane 0, pins toward the scanner and queue.
     - slice extracted timing, floorplan check (``orientation``)
   * - D3
     - ``m_axis_tready`` still reaches each slice's credit count through a
       5-bit adder (+5.4 ps at the slow corner in the routed top).
     - minor
     - Fixed: both next counts are formed from registers and the handshake
       only selects one.
     - top: ``test=backpressure``, the top's routed timing
   * - D4
     - ``m_axis_tkeep`` is unknown after reset, because the two-record flag
       lost its reset.
     - minor
     - Fixed: the flag is reset.
     - the engine's four-state run (``make four-state``), which now reads
       ``m_axis_tkeep`` in every cycle after reset. On a copy of the RTL with
       the flag's reset taken out it fails with ``m_axis_tkeep xxff`` from
       cycle 150. The sign-off ``rtl`` check keeps the reset through
       synthesis and layout.
   * - D5
     - The top's drop analysis lists the bumps of the old, smaller die.
     - minor
     - Fixed: the source lists are written again from the new die.
     - sign-off ``ir`` of the top
   * - D6
     - Repair resizes the slice's port buffers, while the specification named
       BUFx4.
     - minor
     - The specification now asks for one buffer a port, of any size.
     - ``flow/slice/port_buffers.tcl``, sign-off ``electrical``
   * - D7
     - The floorplan check in CI does not look at the candidate macros.
     - minor
     - Fixed: their orientation and their place west of the lanes are
       checked.
     - floorplan check, seen failing on a mirrored ``u_cand0``
   * - D8
     - The later case-insensitive compare would add gates to the needle read
       to compare path, which has about 8 ps of slack.
     - minor
     - The specification gives the change's form: a letter test on the
       history byte only, which arrives about 165 ps earlier.
     - before the change, the compare slacks of every bank at SS
       (record of the frozen build's worst paths: needle reads +5.3 to +15.7 ps,
       history reads +133.0 to +161.5 ps); after it, needle reads +3.3 to +21.2 ps and
       history reads +66.1 to +101.9 ps in the ECO slice, and its whole
       sign-off run (``signoff/lme_slice_eco.toml``) passed with setup
       +2.6 ps at SS

Case-insensitive compare
------------------------

The case-insensitive compare changes function, so it was reviewed in the same
way, against the requirements and the specification's section on the change
alone. The review's cases are E1 to E3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - outcome
     - covered by
   * - E1
     - The list of non-letter pairs that differ only in bit 5 left out
       ``8'h00`` to ``8'h1f`` against ``8'h20`` to ``8'h3f``. A letter test
       without its bit-6 term takes ``8'h01`` for a letter, so the needle
       byte ``8'h21`` matches the stream byte ``8'h01`` under ``nocase``,
       and a test plan built from the list passes it.
     - moderate
     - Fixed: the specification lists those pairs too.
     - slice and engine ``test=nocase`` of the ECO build, which meet every
       byte that is not a letter with its bit-5 partner
   * - E2
     - The section did not say which descriptor bit is ``nocase``, so a
       driver could set another reserved bit and find no match of "ERROR"
       for the needle "error".
     - moderate
     - Fixed: the section names bit 9 of a descriptor and refers to the
       interface document's format.
     - slice and engine ``test=nocase``, whose descriptors set bit 9
   * - E3
     - The section named no register that brings the flag to the compare
       for every word of a job. Were it dropped in the frozen netlist, the
       ECO would need new flops, which the frozen clock tree forbids.
     - moderate
     - The frozen slice already carries the flag in the candidate, the queue
       entry and the job, and registers it in each bank's compare beside the
       byte mask for every word; the section now says so, and the ECO adds
       no register.
     - the nocase path check (``scripts/check_nocase.py``, the sign-off
       fault ``nocase_tied``) on the ECO netlist, and the ECO sign-off's
       frozen clock tree
