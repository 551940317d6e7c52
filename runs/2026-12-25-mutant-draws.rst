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
The draw of seed 1 left five survivors. The tests of
``eco/50-mutant-tests.patch`` catch two of them, one is proved to change no
output, and two stay survivors (see Draw of seed 1).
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

Draw of seed 1
--------------

``--seed 1`` draws other mutants than a run without ``--seed``. On commit
``caf243f`` with 10 to 40 applied, its draw left five survivors, none of them
among those above. Two change what a user of the slice sees, and the slice
bench now catches them with the tests of ``eco/50-mutant-tests.patch``. One is
proved to change no output. Two stay survivors, one on an argument that was
not proved and one that changes only the timing of an end record.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - how it could show
     - verdict
   * - 13 (all)
     - bit 28 set in every write to lane 6's mask macro, the clear after reset
       included
     - a prefix of bucket 3 of five bytes or more hits whatever byte stands on
       lane 6 at its fifth byte from the end
     - caught by ``test=masks``
   * - 21 (all)
     - bucket 6 of byte 1 dropped from the arriving shard's hit vector where
       that shard stands in for the second source
     - a hit is lost, or leaves after a later hit of its shard
     - caught by ``test=arrivals``
   * - 95 (control)
     - bank 2's ``next_tag`` reset to 1
     - none, bit 0 of the tag still alternates
     - changes no output (see Proofs)
   * - 102 (control)
     - the ingress reports idle with shards in its backlog
     - ``stat_idle`` high while a shard waits for a place in the hit scanner
     - survivor, argument only (see Ingress idle)
   * - 107 (control)
     - an end on a zero-keep shard waits for the history guard
     - the end is taken, and its end record leaves, later
     - survivor (see Ends behind the guard)

One wrong byte in a prefix
~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=prefixes`` sends each needle whole, between quiet bytes, and no quiet
byte has a mask bit. So every prefix that reached the combine was either
right or failed at a byte with an empty mask entry. A mask bit that is set
where the table has it clear shows only when every other byte of the prefix
is right and the wrong byte's own entry was written. With mutant 13 the table
clear also writes bit 28 on lane 6, so every byte there passes bucket 3 at its
fifth byte from the prefix end.

``test=masks``, joined to ``test=prefixes``, gives all 16 buckets a prefix of
eight capital letters and one needle each. For every bucket and every byte of
its prefix, a stream sends the prefix eight times with that byte replaced by a
letter whose mask entry is loaded but has the bit of that bucket and byte
clear. The copies lie 17 bytes apart, so that the wrong byte meets every
lane, and the whole needle follows them. The 1,024 wrong prefixes must give no
lookup beyond the model's, and the 128 needles must match. With the mutant
on::

    BENCH FAIL prefixes+masks cycle 9835: 1024 prefixes with one wrong byte gave 129 lookups, expected 128

Second source from the arriving shard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scanner takes two elements a cycle from the head shard and the shard
behind it. When the hit FIFO holds one shard with one element left and the
next shard arrives in that cycle, the second element comes from the arriving
shard's own hit vector, through a select of its own in each row. Mutant 21
drops bucket 6 of row 1 there, so the scanner takes the shard's next element
in its place and the hit is lost. Since the mutant passed every run, no run
met this case with bucket 6 at byte 1.

``test=arrivals``, joined to ``test=streams+ends``, gives each of the 16
buckets a one-byte prefix and a one-byte needle of its own letter, so that
every letter is one hit and one match. Each stream has three quiet shards, a
shard with three hits (two leave as it arrives, and one waits), and then a
shard whose first hit is at byte p in bucket b, followed by a hit of bucket
b + 1 at byte 7 (in the next shard when p is 7). There is one stream for each
b and p, 128 in all, with no gaps, and all 640 matches must come in order.
With the mutant on::

    BENCH FAIL slice: stream 232 record 3: cycle 3198: expected match(slice 0, id 406, position 33), seen match(slice 0, id 407, position 39)
    BENCH FAIL streams+ends+arrivals cycle 3685: 639 matches, expected 640

The test meets the case only while a hit shard reaches the scanner in the
cycle after the one before it. A change of the pipeline that put a bubble
between them would leave the test passing without meeting the select.

Ingress idle
~~~~~~~~~~~~

With mutant 102 the ingress leaves its backlog out of its idle flag. A shard
stays in the backlog only while no place of the hit scanner is free, because a
backlog with a free place issues a shard every cycle, and an issue holds the
ingress's flag low for two cycles. A place that is not free holds a shard in
the filter, which those two cycles cover, or a shard in the scanner, which
then reports busy. The scanner returns a place one cycle after the shard
leaves, and the backlog issues into it at once. So we expect the slice's idle
flag to be unchanged. This is an argument from the RTL, not a proof. A miter
of the ingress, the filter and the scanner was not built, and the mutant
stays a survivor.

Ends behind the guard
~~~~~~~~~~~~~~~~~~~~~

With mutant 107 a zero-keep shard waits in the skid buffer until the guard
allows a write, although it writes no word. The guard holds only while a
queue entry or a shard in the scanner still needs a word 120 or more words
back, and the next shard with bytes waits for the guard either way. So the
records and their order are the same, and only the cycle in which the end is
taken changes, and with it ``in_ready`` and the end record's cycle.

No limit of the interface bounds these. ``in_ready`` may drop in any cycle,
an end record has no latency limit, and the limit of 15 cycles holds for a
match record only when no other candidate waits, which is not the case while
the guard holds. The zero-keep shards that waited are then taken one a
cycle ahead of the next stream's first shard, and that stream's latency counts
from the cycle in which its shard is taken. Only a cycle-exact reference could tell the mutant apart, so
it stays a survivor.

The two changed runs took these times, as Verilator reports them, in the draw
before the patch and after it. All twelve runs took 1.64 s and 1.96 s
together. Both changed runs also pass in the simulator in four states, run as
its bench rule in ``tools/`` runs them, on the copy with 10 to 50 applied.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``test=streams+ends``, now ``test=streams+ends+arrivals``
     - 2 us, 0.038 s
     - 2 us, 0.071 s
   * - ``test=prefixes``, now ``test=prefixes+masks``
     - 5 us, 0.146 s
     - 7 us, 0.292 s


Counts
------

Before is the state of main with 10 to 30 applied. The draws of seeds 2 to 4
were run with 10 and 20, and ``test=nocase+flips`` of 30 was then run on the
command's mutated netlist for each of their 14 survivors. None failed, so
their counts hold with 30. The default draw's before is the figure of the
release run, and ``test=nocase+flips`` passes its three survivors as well.
After is the state with 10 to 40 applied, except for the default draw and
seed 1, whose after was run with 10 to 50.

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
     - 30 of 30, 2 proved equivalent
   * - 1
     - control
     - 17 of 20
     - 17 of 20

The draw of seed 1 was run before 40 (10 to 30), after it, and after 50, and
the counts above are the first and the last of these. With 40 the same five
survived as before it.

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
* Mutant 102 of seed 1 stays a survivor on an argument from the RTL that no
  proof or run backs (see Ingress idle).
* Mutant 107 of seed 1 stays a survivor: it changes only when an end on a
  zero-keep shard is taken, which no limit of the interface bounds.
* Mutant 95 of seed 1 changes no output, but the sign-off runs of that draw
  count it as a survivor, as for 11, 105 and 104.
* ``test=arrivals`` meets its case only while hit shards reach the scanner in
  back-to-back cycles, and it would pass without meeting it if the pipeline
  changed.
