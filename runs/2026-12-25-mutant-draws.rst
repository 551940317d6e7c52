Mutant draws of the ECO slice
=============================

Sign-off draws its mutants of the ECO slice with its default seed, and that
draw leaves the three survivors of the record *Mutant survivors of the third
pass*. We also drew with seeds 2, 3 and 4
(``signoff run signoff/lme_slice_eco.toml --only design,bench,coverage,mutants
--seed S -j 4``), which left 14 more survivors. Ten of them change what a
user of the slice sees, and the slice bench now catches them with the tests
of ``eco/40-mutant-tests.patch``. Three change no output, and we give the
reason with a proof of each. One needs a stream longer than a bench run.
The RTL, the model and the frozen benches are unchanged.

The new tests are two named tests and two extensions, and the bench keeps its
twelve runs:

* ``test=ends``, joined to ``test=streams``, cuts a needle in every bank by
  an end that comes alone on a zero-keep shard, then holds a match behind 60
  ends with every credit held.
* ``test=waits``, joined to ``test=banks``, sends jobs that reach their bank
  before the stream has brought their last word.
* ``test=errors`` gains a needle past word 255 in each descriptor of an entry
  in each candidate macro.
* ``test=loads`` gains a core reset after which the candidate table is not
  loaded again.

The three draws, the default draw and the draw of seed 1 were judged again
with the command above (without ``--seed`` for the default draw) on commit
``caf243f``, with 10 to 40 applied (``make eco-src``). The failure lines below
come from those runs' logs of each mutant.

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - how it could show
     - verdict
   * - 2, 11 (all)
     - ``ce`` of candidate macro 0 held at 1
     - the macro reads in cycles where the frozen design does not
     - changes no output (see Candidate macro enable)
   * - 2, 19 (all)
     - bit 2 of the stream number held at 1 in the second job that bank 3's
       dispatch FIFO takes in one cycle
     - a job that waits for its last word is stopped as if its stream had
       ended
     - caught by ``test=waits``
   * - 2, 90 (control)
     - the scanner's term of the history guard held at 0
     - the ingress writes over the history of a candidate still in the
       scanner
     - caught by ``test=ends``
   * - 2, 94 (control)
     - ``ct_clear`` held at 0 in the candidate table's write enable
     - the clear after a reset writes macro 0 only, so the odd entries keep
       what was loaded before it
     - caught by ``test=loads``
   * - 2, 98 (control)
     - bit 23 of the issued position's upper bits cleared in each cycle
       without an issue
     - positions of 2^26 and more lose bit 26 after a gap in the stream
     - survivor (see Stream position)
   * - 2, 105 (control)
     - bit 1 of bank 6's ``next_tag`` inverted ahead of the increment, so tags
       run 0, 3, 2, 1
     - two jobs could share a tag where the bank tells them apart
     - changes no output (see Next tag)
   * - 2, 106 (control)
     - the past-word-255 test held at 0 for descriptor 0 of macro 0
     - such a descriptor becomes a candidate and sets no error
     - caught by ``test=errors``
   * - 3, 0 (all)
     - bit 5 of the stream number in shard record 11 of the scanner held at 0
     - a candidate of streams 32 to 63 or 96 to 127 from that record is
       stopped while it waits for its last word
     - caught by ``test=waits``
   * - 4, 7 (all)
     - bit 7 of the needle word held at 0 in a job from slot 0 that bank 1's
       dispatch FIFO takes
     - the bank compares with a needle word 128 below the right one
     - caught by ``test=waits``
   * - 4, 20 (all)
     - ``check_first`` held at 1 in bank 3's ``off_stream``
     - a needle cut by an end on a zero-keep shard matches where the next
       stream continues it
     - caught by ``test=ends``
   * - 4, 91 (control)
     - ``stop`` held at 0 in bank 0's ``check_valid``
     - a job dropped by its stream number never completes, and the queue
       stalls
     - caught by ``test=ends``
   * - 4, 97 (control)
     - the first-word term of bank 5's ``off_stream`` held at 0
     - as for 20, in bank 5
     - caught by ``test=ends``
   * - 4, 104 (control)
     - the write condition of the scanner's request queues held at 1
     - none, because a queue never holds more than 30
     - changes no output (see Request queues)
   * - 4, 109 (control)
     - the error term of macro 0's two descriptors held at 0
     - a bad descriptor in macro 0 sets no error
     - caught by ``test=errors``

Stream ends on a zero-keep shard
--------------------------------

A bank ends a job whose needle runs past its stream in one of two ways. If the
stream's last word carries the ``last`` tag, the check of that word fails the
job. If the end came alone on a zero-keep shard, no word carries the tag, and
the bank fails the job either at the next stream's first word (its ``first``
tag) or, when that word is not yet written, by the stream number. The bench
built this case only in bank 7 (``test=latency``) and, with a next stream
that does not continue the needle, in bank 0. The random test makes
zero-keep ends as well, but mutants 20, 97 and 91 show that it never met the
case in banks 3, 5 and 0.

``test=ends`` cuts a 12-byte needle in every bank after 4 or 8 bytes, with the
end on a zero-keep shard. The next stream carries the rest of the needle at
once, so that its first word is in the history before the bank reads it, or
after 16 idle cycles, so that the bank finds the word missing. No match may
come. With the mutants on::

    20: BENCH FAIL slice: stream 82: cycle 1056: unexpected match(slice 0, id 53, position 23) before the end record
    97: BENCH FAIL slice: stream 98: cycle 1156: unexpected match(slice 0, id 55, position 23) before the end record
    91: BENCH FAIL streams+ends cycle 8889: not drained after 8000 cycles: 143 shards queued, 41 streams open, 0 records uncredited, idle 0

History guard behind ends
-------------------------

The ingress is held back by two guards, the oldest queue entry and the oldest
shard in the scanner. The queue's guard counts candidates only, so while the
queue holds nothing but stream ends, the scanner's guard alone keeps the
history of a candidate that waits behind them. The bench's guard case filled
the queue with matches, where the queue's guard does the work.

The second part of ``test=ends`` holds every credit and sends 60 empty
streams, which take the 16 credits, the record FIFO, the 32 queue entries and
the scanner's output, then a stream whose first byte is a match followed by
300 words. The ingress must stop before it writes over the match's word (128
words, and two more in the skid buffer), and the match must come once the
credits return. The slice takes 121 words. With mutant 90::

    BENCH FAIL streams+ends cycle 2307: 300 words taken while the match at the stream's first word could not retire
    BENCH FAIL slice: stream 182: cycle 2355: end record arrived, expected match(slice 0, id 60, position 0) first

Jobs that wait for their words
------------------------------

A job whose last word is not yet written waits at its bank, and the bank
drops it only when the stream number moves on. A wrong stream number in the
job shows only there, and a wrong needle word only in a job that took that
path through the dispatch FIFO. The bench's slow streams have jobs that
wait, but the three mutants show that none of them came through the places
that these change.

``test=waits`` has two parts, each at stream numbers 0 and 127 (126 empty
streams between), so that every bit of the stream number is met clear and
set:

#. In each bank, one shard holds seven one-byte prefixes. Each entry has two
   descriptors of that bank, whose needles end in the next word and in the
   word after it, and lie above word 127 in the needle memory. The shards
   come 24 cycles apart. The pairs arrive faster than the bank takes them,
   so they wait in its dispatch FIFO, and the second job of each pair reaches
   the bank before its last word.
#. Eighteen shards in a row each end with a prefix whose needle ends in the
   next shard, 14 cycles apart, so that each candidate waits at its bank and
   the candidates take every shard record of the scanner.

With the mutants on::

    19: BENCH FAIL slice: stream 1458 record 3: cycle 8177: expected match(slice 0, id 151, position 27), seen match(slice 0, id 152, position 27)
     0: BENCH FAIL slice: stream 2225 record 10: cycle 11510: expected match(slice 0, id 302, position 92), seen match(slice 0, id 303, position 100)
     7: BENCH FAIL slice: stream 1202 record 2: cycle 7021: expected match(slice 0, id 118, position 19), seen match(slice 0, id 119, position 27)

Descriptors past word 255
-------------------------

The bad descriptors of ``test=errors`` are in entries 409 and 425, both in
candidate macro 1, so the checks of macro 0 were never met. The test now
places a needle past word 255 (word 252, 40 bytes) in descriptor 0 and in
descriptor 1 of entries in each macro (entries 33 to 36), each beside a valid
needle, with the prefixes three shards apart so that no two errors meet in
one cycle. All four must set the error and give no candidate::

    106: BENCH FAIL errors cycle 708: four needles past word 255 gave 3 descriptor errors
    109: BENCH FAIL errors cycle 708: four needles past word 255 gave 2 descriptor errors

Candidate table after a reset
-----------------------------

No test read the candidate table after a reset without loading it again.
``test=loads`` now loads two needles whose entries lie in macro 1 (33) and
macro 0 (34), shows that they match, resets the core, and loads the masks,
prefix lengths and needles again but not the table. The same stream must give
no candidate. With mutant 94::

    BENCH FAIL slice: stream 4: cycle 1188: unexpected match(slice 0, id 3, position 3) before the end record
    BENCH FAIL loads cycle 1196: 1 candidates from a table cleared by reset

Candidate macro enable
----------------------

With mutant 11 candidate macro 0 reads ``lookup_addr[0]`` in every cycle
without a write. Writes, and the address of every read that the frozen design
makes, do not depend on ``ce``. The read data reaches the scanner only as
``descriptor[0]``:

#. ``desc_error`` takes the descriptors of macro 0 only with ``check_valid[0]``
   set, which is the lookup of the cycle before, so the frozen design read in
   that cycle too and the data is equal.
#. ``checked[0]`` reaches the retire stage only with ``check_valid[0]`` set,
   as in step 1, or through ``done_result[0]``.
#. ``done_result[0]`` is written in every cycle but used only with
   ``done_valid[0]`` set, one cycle after ``check_valid[0]``, where it holds
   equal data.

So every output is the same. This is the macro-enable case of the earlier
record, at the candidate table.

Next tag
--------

With mutant 105 bank 6's tags run 0, 3, 2, 1, so bit 0 still differs between
jobs popped one after the other. The argument of the record *Mutant survivors
of the third pass* (section Next tag) holds as it stands: tags are only
compared for equality, between the job of cycle t - 2 and the same job or the
next one.

Request queues
--------------

Extraction stops while either request queue holds more than 28. A pair
extracted in one cycle is pushed in the next, when its queue has grown by at
most one (two pushes and one issue), and a queue with requests issues one
every cycle. So a queue holds at most 29 when it takes a push, and at most 30
after it. The write of the next two places under ``request_count[m] <= 30``
is therefore never skipped, and mutant 104, which makes that write
unconditional, changes nothing. The coverage exclusion of the same condition
rests on this bound.

Proofs
------

Each proof was run as in the earlier record: Yosys wrote an AIG with every
register starting at zero, and ABC judged it, with reset and every input free.

* The bank miters place the frozen ``verify_bank`` beside a changed copy with
  both memories cut out as ports and their read data shared, and compare every
  output and every memory pin.
* The table miter places the frozen candidate table and scanner beside the
  copy with macro 0's ``ce`` held at 1. The copies share the read data of
  macro 0 only in a cycle after the frozen macro was enabled, and each takes a
  free value otherwise. The miter compares every output of the scanner, every
  pin of macro 1, the write pins of macro 0, and its address where the frozen
  macro reads.
* The bound is a single scanner with an output that rises when a request
  queue holds more than the bound.

.. list-table::
   :header-rows: 1

   * - check
     - registers
     - result
   * - bank, tag bit 1 inverted in the increment (105)
     - 676
     - proved by ``pdr``, 43 s
   * - bank, ``next_tag`` reset to 1 (95 of seed 1)
     - 676
     - proved by ``pdr``, 30 s
   * - bank, tags held at 0 (bad input)
     - 670
     - counterexample at frame 3
   * - table and scanner, macro 0 ``ce`` held at 1 (11)
     - 12,849
     - ``pdr`` was undecided after 300 s, and ``scorr -F 2`` reduced the
       miter to constant 0 in 362 s
   * - the same with ``check_valid[0]`` held at 1 in the changed scanner (bad
       input)
     - 12,849
     - counterexample at frame 2 (``bmc3``)
   * - scanner, a request queue above 30 (104)
     - 3,119
     - proved by ``pdr``, 0.2 s
   * - scanner, a request queue above 28 (bad input)
     - 3,119
     - counterexample at frame 31 (``bmc3``)

Whether a queue ever holds 30 was not settled: the bound of 29 was undecided
after 1,200 s of ``pdr`` and 600 s of ``bmc3``. The proof of 30 does not need
it. The miter sources and scripts were run from the build folder and are not
in the repository.

Stream position
---------------

Mutant 98 clears bit 26 of the stream position in every cycle without an
issue, which matters only once a stream is 2^26 bytes long. To catch it, a
run must send one stream of
67,108,864 bytes (8,388,608 full shards, one a cycle), a gap and a match. The
slice bench simulates about 55,000 cycles a second (36 us a second at
0.6667 ns in this run's ``test=streams+ends``), so that run alone would take
about 150 s, against the 40 s that all runs together may take. It stays a
survivor.

Counts
------

Before is the state of main with 10 to 30 applied. The draws of seeds 2 to 4
were run with 10 and 20, and ``test=nocase+flips`` of 30 was then run on the
command's mutated netlist for each of their 14 survivors. None failed, so
their counts hold with 30. The default draw's before is the figure of the
release run, and ``test=nocase+flips`` passes its three survivors as well.

.. list-table::
   :header-rows: 1

   * - seed
     - draw
     - before
     - after
   * - default
     - all
     - 28 of 30, 1 proved equivalent
     - 28 of 30, 1 proved equivalent
   * - default
     - control
     - 19 of 20
     - 19 of 20
   * - 2
     - all
     - 28 of 30
     - 29 of 30
   * - 2
     - control
     - 15 of 20
     - 18 of 20
   * - 3
     - all
     - 29 of 30, 1 set aside
     - 30 of 30, 1 set aside
   * - 3
     - control
     - 20 of 20
     - 20 of 20
   * - 4
     - all
     - 28 of 30
     - 30 of 30
   * - 4
     - control
     - 16 of 20
     - 19 of 20
   * - 1
     - all
     - 28 of 30, 2 proved equivalent
     - 28 of 30, 2 proved equivalent
   * - 1
     - control
     - 17 of 20
     - 17 of 20

Seed 1 is not the default draw: ``--seed 1`` draws other mutants than a run
without ``--seed``. Its draw was run before the patch (10 to 30) and after
it, and the same five survive. None of them is among the survivors above.
Mutant 95 sets bank 2's ``next_tag`` to 1 at reset, so the tags run
1, 2, 3, 0 and bit 0 still alternates, and the bank miter proved that it
changes no output. The other four are open (see below).

Coverage stays at 100% of lines and branches. The four runs that changed took
these times, as Verilator reports them, in the seed 1 run before the patch and
the default draw's run after it. All twelve runs took 1.72 s and 1.61 s
together, on a shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=streams``, now ``test=streams+ends``
     - 381 ns, 0.014 s
     - 2 us, 0.046 s
   * - ``test=errors``
     - 258 ns, 0.008 s
     - 472 ns, 0.014 s
   * - ``test=loads``
     - 577 ns, 0.022 s
     - 796 ns, 0.022 s
   * - ``test=banks``, now ``test=banks+waits``
     - 3 us, 0.110 s
     - 8 us, 0.187 s

The bench, coverage and mutant checks took 118 s, 122 s and 511 s in the
default draw's run.

Open
----

* Mutant 98 of seed 2 stays a survivor: it needs one stream of 2^26 bytes.
* Mutants 11 and 105 of seed 2 and 104 of seed 4 change no output, but every
  sign-off run of those draws counts them as survivors, because its own
  analysis does not decide them. The proofs hold only while the scanner, the
  candidate table and the bank are unchanged.
* The default draw keeps its three survivors (needle ``ce`` held at 1 in
  banks 1 and 4, bit 1 of bank 3's ``next_tag`` reset value), which the
  earlier record answers.
* Four survivors of seed 1 have no answer yet. From the RTL, not run:

  * 13 sets bit 28 in every write to lane 6's mask macro, which is bucket 3
    at the fifth byte from a prefix end. A prefix of five bytes or more then
    hits whatever that byte is. The prefix test sends only bytes whose mask
    bits are set, so it needs prefixes with one byte whose bit is clear, at
    each place and lane.
  * 21 drops the hit of bucket 6 at byte 1 of an arriving shard where the
    scanner takes the next shard's first element while its FIFO holds one
    shard. A second hit in that shard could then leave first and reorder the
    records.
  * 102 lets the ingress report idle with shards in its backlog. The backlog
    holds a shard only while every place of the scanner is taken, and the
    scanner then reports busy, so we expect no output change. This is an
    argument only.
  * 107 makes an end on a zero-keep shard wait for the history guard, which
    such a shard does not need. Its end record then leaves later, which no
    limit of the interface bounds, so only a cycle-exact reference could tell.
