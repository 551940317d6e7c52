Monviso-LME specification
=========================

Monviso-LME is the multi-literal log search engine of the analytics
accelerator. It takes one 256-bit beat a cycle at 1.5 GHz, splits it into four
8-byte shards, and searches each shard's streams in a slice of its own. The
engine is built in ASAP7 as two levels: ``lme_slice``, hardened once and placed
four times (``u_slice0`` to ``u_slice3``), and the top ``monviso_lme``, which
holds the spine, the register block and the four slices. What is seen at the
ports and registers is in the interface document. This document says how the
engine is built.

Slice
-----

A slice searches one shard stream in five steps. The prefix filter looks each
byte up in a mask table and reports which of 16 needle buckets may end their
prefix at that byte. Each such hit is hashed into a 512-entry candidate table,
whose entries name up to two needles. Candidates enter a speculative queue in
stream order and are verified byte for byte in the bank that holds the needle.
Confirmed matches leave as records, in stream order.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingress
     - ``slice_ingress``
     - skid buffer, stream position, word counter, history write, tags, guard
   * - history tags
     - ``history_tags``
     - 5 bits a history word, one read port a bank
   * - prefix filter
     - ``prefix_filter``
     - 8 mask lanes, shift-and combine, hit vectors
   * - hit scanner
     - ``hit_scanner``
     - hit FIFO, pair extraction, hashes, request queues, reorder, bucket
       check
   * - candidate table
     - ``candidate_table``
     - two 256x64 macros, one lookup a macro a cycle
   * - speculative queue
     - ``spec_queue``
     - 32 entries, dispatch with bank credits, completion, in-order retire
   * - verify bank
     - ``verify_bank``
     - history copy, needle memory, job FIFO, word loop
   * - compare
     - ``verify_compare``
     - 8-byte masked compare, carries ``nocase``
   * - table loader
     - ``table_loader``
     - load decode, table clear after reset, ready
   * - record output
     - ``record_out``
     - record FIFO, credits, ``match_`` port

Every macro sits behind a wrapper: ``lme_mask_ram`` (fakeram_256x128),
``lme_word_ram`` (fakeram_256x64) and ``lme_history_ram`` (fakeregfile_128x64).
Clock gates are ``lme_clock_gate`` and synchronizers ``lme_sync``. Shared types
and functions are in ``lme_pkg``.

Addresses in the slice
~~~~~~~~~~~~~~~~~~~~~~

History is addressed by a free-running 10-bit word counter, so that the age of
a word is unambiguous over the 128-word window. Word w lives at address w[6:0]
of every history copy. A global byte address is ``{word, offset}``, 13 bits.
Streams are numbered by a 7-bit counter that steps at every stream end. A
candidate carries the number of its stream.

The guard keeps the ingress from writing word w while any word at or before
w - 120 is still needed. Writing word w replaces word w - 128, and the 8 words
of margin cover the pipeline between the ingress and the places that report
what they need. The lowest needed word is
the start word of the oldest queue entry that is not yet retired, or one word
before the oldest shard still in the filter, scanner or lookup.

History tags
~~~~~~~~~~~~

Each history word has a 5-bit tag, written with the word: ``first`` (the word
is the first word with bytes of its stream), ``last`` (the stream ends in this
word) and ``last_offset`` (the offset of its last byte). A bank reads the tag of
every word that it compares. A stream end with no bytes sets no tag, but the
next stream's first word has ``first`` set.

A bank ends a candidate with no match when

- a word after the candidate's first word has ``first`` set,
- a word has ``last`` set and the needle continues past ``last_offset``, or
- the word it needs is not yet written and the stream number has moved on from
  the candidate's.

The stream number can be compared modulo 128 because the number of stream ends
between an unretired candidate and the ingress is bounded by the ingress
buffer, the scanner, the queue and the pipeline (see Rates as built). So a
candidate never waits for a stream that has ended, and its queue entry is
completed only by its bank. There is no cancel, and an entry is never reused
while its bank still works on it.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

The types are in ``lme_pkg``.

.. list-table:: ``beat_t``: ingress to prefix filter
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``data``
     - 64
     - shard bytes
   * - ``count``
     - 4
     - valid bytes, 0 to 8
   * - ``last``
     - 1
     - stream ends with this shard
   * - ``prev``
     - 3
     - how many of the previous shard's last 7 bytes belong to this stream
       (0 at a stream start)
   * - ``word``
     - 10
     - history word of this shard (meaningful when count is not 0)
   * - ``pos``
     - 32
     - stream position of byte 0
   * - ``seq``
     - 7
     - stream number

.. list-table:: ``hist_wr_t``: ingress to every bank row (one register at each
   row, then to each bank)
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``we``
     - 1
     - write ``data`` to word ``word``
   * - ``word``
     - 10
     - word counter
   * - ``data``
     - 64
     - shard bytes
   * - ``seq``
     - 7
     - stream number after this cycle (steps at the end)

A bank counts word w as written from the cycle after the one in which it saw
``we`` for w, and takes the new ``seq`` in the same cycle, so that a shard that
ends a stream is written before its end is seen.

.. list-table:: ``cand_t``: hit scanner to queue, two slots a cycle, slot 0
   older
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``is_end``
     - 1
     - stream end entry (no verification)
   * - ``start``
     - 13
     - global byte address of the needle's first byte
   * - ``len_m1``
     - 6
     - needle length minus 1
   * - ``bank``
     - 3
     - verify bank
   * - ``needle_word``
     - 8
     - start word in the needle memory
   * - ``nocase``
     - 1
     - reserved flag
   * - ``needle_id``
     - 9
     - needle id
   * - ``seq``
     - 7
     - stream number
   * - ``last_pos``
     - 32
     - stream position of the needle's last byte, or the stream length for an
       end

The scanner offers up to two entries a cycle and the queue takes them when its
registered ``ready`` is high, which means at least two free entries. Slot 1 is
valid only with slot 0.

.. list-table:: ``job_t``: queue to bank, with a credit back for every job
   that leaves the bank's job FIFO
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``entry``
     - 5
     - queue entry
   * - ``start``, ``len_m1``, ``needle_word``, ``nocase``, ``seq``
     -
     - as in ``cand_t``

A bank returns ``done`` with the entry and a match bit, at most one a cycle.

Verify bank
~~~~~~~~~~~

A bank takes jobs from a FIFO of four, so that the next job's reads start right
after the last read of the one before and the dispatch and credit loop is
hidden. A job of a needle of L bytes starting at offset o of its word reads
ceil((o + L)/8) history words and ceil(L/8) needle words, one of each a cycle,
and compares eight bytes a cycle. It completes at its first mismatching word.
A word that is not yet written is waited for, within the rules above.

The ``nocase`` flag of a job is registered in the bank's compare beside the
byte mask, one cycle ahead of the words that it applies to. The frozen build
keeps the register and reads nothing from it. The case-insensitive compare
below is built as an ECO on the frozen slice.

Slice pipeline
~~~~~~~~~~~~~~

Cycle 1 is the cycle of the shard's handshake at ``in_valid`` and
``in_ready``. The table is for a needle in one history word, with nothing
competing.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - shard taken, history write launched, mask addresses to the lanes
   * - 2
     - mask read, shift-and combine, hit vector registered
   * - 3
     - up to two elements extracted from the two oldest shards
   * - 4
     - reorder slot, hash, candidate macro address (the macro registers it)
   * - 5
     - candidate macro read, bucket check, retire, candidates registered
   * - 6
     - allocation, dispatch bypass, job registered at the queue
   * - 7
     - job written into the bank's job FIFO at the bank row
   * - 8
     - needle word and history word read
   * - 9
     - align and compare, result registered
   * - 10
     - completion registered at the queue
   * - 11
     - retire, record into ``record_out``
   * - 12
     - ``match_valid``

A needle that spans two history words takes one cycle more, so the slice bench
measures 12 and 13 cycles. A match behind a false 64-byte candidate on the same
bank takes 15, the worst case in the bench, because the bank spends three
cycles dropping the false one. The limit is 15 cycles, so there is no cycle to
spare for a further register stage.

Rates as built
~~~~~~~~~~~~~~

Each candidate macro looks up the oldest pair that needs it, from a request
queue of its own, and a reorder buffer of 32 slots puts the results back in
stream order. The slice bench gives 2.00 candidates a cycle on indices that
alternate between the macros, with 16-byte candidates that go to the banks in
turn (``test=rate_alternating``), and 1.92 on random indices (``test=rate``,
1.90 to 1.93 over eight seeds). In ``test=rate`` the stream draws its trigger
bytes at random from eight, each the one-byte prefix of a needle of 4 to 16
bytes in a bank of its own, so the candidates go to the banks in random order.

The random rate must lie under 2. The scanner offers two pairs a cycle and
bit 0 of each index picks the macro, so a macro receives A pairs in a cycle
(0, 1 or 2 with probabilities 1/4, 1/2 and 1/4) and looks up one. Its load is
E[A] = 1, exactly its capacity, and its backlog Q follows Q' = Q + A - 1, a
random walk without drift that spreads by sqrt(n/2) pairs in n cycles. A
queue at a load of exactly one has no steady state, so the walk reaches any
bound in the end, and a lookup lost there is never made up. In the simplest
model the buffer holds C pending pairs of both macros, the walk spends
1/(C + 1) of the cycles at each end, and at either end one macro idles in a
quarter of them:

    rate = 2 - 1 / (2 (C + 1)), which is 1.985 for C = 32.

The bench lies further under 2. The model leaves out the pairs in flight
between extraction and retirement, which hold slots too, and the speculative
queue, which becomes the limit with a buffer of 64 slots (1.93).

The hit FIFO of the plan is split in two. The ingress writes history first and
then holds up to six raw shards ahead of the filter, and the scanner holds eight
shards with their hit vectors. The scanner returns a credit to the ingress for
every shard it frees, because the filter has no ready of its own. Three of its
places are always in flight (two filter stages and the credit register), and
with four places any shard of three or more elements cost the ingress a cycle
that it never won back at full rate; eight places absorb that. Only the four
front places shift, so that the late pop signal drives no more flops than
before. The number of stream ends between an unretired candidate and the
ingress is then at most about 90, under the 128 that the 7-bit stream number
allows.

Spine
-----

The spine registers the ingress beat at the south end and splits it into four
shard FIFOs. A beat is accepted only when all four have room. Empty shards
(zero tkeep, end clear) are not written. Shards for the north slices travel up
the spine through relay stages, each a two-entry buffer with its own registered
ready. Each slice's records travel up to a record FIFO at the north end, whose
depth is the slice's credit count (16), and credits travel back down through the
same number of stages. A round-robin merge puts up to two records on each
``m_axis`` beat and writes the slice index into bits 63 and 62. The output
register has a skid register behind it, and a new beat is built only while the
skid register is empty, so ``m_axis_tready`` loads just these two registers.
After a stall the merge builds no beat in the cycle that empties the skid
register.

Register stages sit at five levels along the spine (south band, south slice
pins, middle, north slice pins, north band), about 165 um apart, because a wire
of 250 um and its logic do not fit one cycle at the slow corner. The south
slices are one relay from the south band and the north slices three. With
nothing competing, the spine adds these fixed latencies.

.. list-table::
   :header-rows: 1

   * - path
     - slices 0 and 1
     - slices 2 and 3
   * - ``s_axis`` handshake to the slice's ``in_valid``
     - 3 cycles
     - 5 cycles
   * - slice ``match_valid`` to ``m_axis_tvalid``
     - 5 cycles
     - 3 cycles
   * - ``m_axis`` handshake to the slice's ``match_credit``
     - 4 cycles
     - 2 cycles
   * - load taken in the core domain to ``load_valid``
     - 5 cycles
     - 3 cycles

The register block runs on ``apb_clk``. Loads cross to the core domain by a
toggle handshake with held data, and the core side drives the load bus to the
slices in the mask. Counter reads use a snapshot handshake. Enables and status
levels use two-flop synchronizers, and error events cross as toggles.

Slice placement
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - orientation
   * - ``u_slice0``
     - south-west
     - MY
   * - ``u_slice1``
     - south-east
     - R0
   * - ``u_slice2``
     - north-west
     - MY
   * - ``u_slice3``
     - north-east
     - R0

Clocks and resets
-----------------

``core_clk`` runs the slices and the spine's datapath. ``apb_clk`` runs only the
APB side of the register block. Each reset is synchronized in its own domain by
``lme_sync`` and then distributed as a registered synchronous reset, because
ASAP7's scan flops have no asynchronous reset. The core reset reaches the
slices' ``core_rst_n`` through a pipeline of registers along the spine.

The first stage of each reset synchronizer is a plain flop and the only flop
outside the scan chains.

In the slice, ``core_clk`` enters at the middle of the pin field. The tree
builder gets the SRAM clock pins only after the register tree is built, and
each macro is then hung from the net above its nearest leaf buffer, so that the
macros are clocked with the registers and not on a tree of their own. The
routed slice (same run) has 173 ps of mean insertion at the registers at the slow corner
(164 to 190 ps) and 112 ps at the fast one, and keeps its port registers
within 11 ps of their mean, against the 30 ps that sign-off allows. Its timing
views carry that insertion in their arcs (164 ps at the slow corner seen from
the pin).

At the top, four repeaters carry ``core_clk`` from the south pin up the
spine's centre line to a root buffer at the middle of the die. The root
drives two taps: one feeds the four slices' clock pins, the other a tree over
all 7,206 spine registers. Delay buffers between the root and the register
tap bring the spine registers' mean arrival to that of the slices' registers
(pin arrival plus the view's insertion) at the typical corner. Because one
tree serves both ends of the spine, the ingress registers at the south end
and the match and register-block registers at the north end share one mean
arrival (finding R5). ``apb_clk`` has a tree of its own.

The bounds that the project's clock check holds are: port registers within
30 ps of their level's mean at every corner, each slice's registers within
30 ps of the top's mean (the offset that the slice port budgets keep), and
the ingress and match means within 10 ps of each other, so that with trees
built to 20 ps of skew every port register stays within 30 ps of the common
mean.

The arrivals below come from the top's extracted timing in the run recorded
in the run record *Third pass: top grid and the M4.S.2 markers* (the project's clock check on the
final netlists with extracted parasitics).

.. list-table:: Mean clock arrival at the top, extracted, ``func``
   :header-rows: 1

   * - group (ps)
     - SS
     - TT
     - FF
   * - all core registers
     - 425.8
     - 334.8
     - 287.3
   * - ingress port registers (south)
     - 426.2
     - 335.8
     - 288.7
   * - match port registers (north)
     - 430.2
     - 339.8
     - 292.7
   * - slice registers against the mean
     - -3.9 to -2.8
     - -1.7 to -1.5
     - -0.3 to +0.6

Floorplan
---------

Slice
~~~~~

The slice is drawn for the east pair (R0) with its spine edge on the west. Its
outline was set at RTL freeze from the placed slice: 12,890 um2 of cells after
the scan swap, repair and port buffers, 244 um2 of taps and endcaps and
20,505 um2 of macros give 33,640 um2, and at 62% that needs 54,260 um2, so a
2:1 outline of 164.97 x 329.94 um (the width a whole number of 0.27 um steps,
so that the height is a whole number of rows). The placed slice fills 61.8% of
it and the routed one 62.4%, with about 1,000 hold buffers added after the
tree.

From south to north the bands are:

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - content
   * - bank row
     - 42
     - banks 0 to 3, each a needle macro (MY) and a history macro (R0) facing
       a shared channel
   * - bank strip
     - 18
     - bank logic; the bank-row channels beside each compare are about 19%
       used, which leaves room for the later compare change
   * - mask row
     - 84
     - lanes 0 to 3 as two facing pairs (MY, R0) with 12 um pin channels,
       flush with the east edge, and candidate macro 0 at the west end of
       the row, its pins facing the scanner and queue
   * - centre band
     - 41.94
     - ingress, filter combine, hashes; the scanner and queue take the west
       ends of the mask rows beside the pin field
   * - mask row
     - 84
     - lanes 4 to 7, candidate macro 1 at the west end
   * - bank strip
     - 18
     - bank logic
   * - bank row
     - 42
     - banks 4 to 7

The north rows are the south rows flipped top to bottom (R180 and MX in place
of MY and R0), which keeps each pair's pins facing its channel and turns the
address pins toward the centre band. The spare height went into the centre
band rather than the strips, because the scanner and the queue hold about 60%
of the logic and a bank only about 2,000 cells. The candidate macros stand at
the west end of the mask rows, back to back with lane 0, because the hash to
table and table to queue paths run between them and the scanner: at the east
end those paths missed setup by 33 ps after extraction. Soft placement blockages keep
logic out of the macro pin channels, where it had blocked the pins' wiring.

Every slice port except ``core_clk`` meets exactly one buffer inside the
slice, so that the top sees one buffer's load and drive at each pin. Placement
inserts BUFx4 and repair may resize it. Every
slice port is on the west edge, in its middle third, on M4 and M6, in
the spine's bit order from south to north: ``in_``, ``load_``, ``stat_``,
``scan_``, ``core_clk``, ``core_rst_n``, ``match_``. The west pair stands in
MY, which keeps that order from south to north.

The grid has M1 and M2 rails, M5 straps at 3.6 um and M6 straps at 5.4 um,
M5 over the macros to reach their M4 supply pins. At 3.6 um each history
macro (8.36 um wide) has its M4 supply bars crossed by two or three M5 straps
of each rail; at 5.4 um a bar met only one, and the slice's static drop was
over its 1.0% share. The slice's supply pins are its M6 straps.

Where an M5 strap crosses a macro's supply bars at the macro's pin edge, the
M4 landing of its via comes within 33 to 52 nm of the macro's M4 signal pins,
on which the router's wires end; the rule M4.S.2 asks for 40 nm. An ECO stage
on the routed slice removes every supply via whose M4 landing lies within 60
nm of a macro's signal pin (the rule and 20 nm to spare): 126 vias on the bank
0 and 4 history macros and the bank 1 and 5 needle macros, 84 of them under 40
nm. Each of those bars keeps at least two vias to the other straps that cross
it. The signal routing, the netlist and the slice's views are unchanged.

Top
~~~

The die is 359.964 x 694.170 um: two slices and a 30 um spine wide, and two
slices, the 6.060 um channel between the north and south slices, and the two
bands tall. Each slice pair stands 0.08 to 0.09 um in from the die edge, so
that no M5 or M7 track lies where a via would break spacing to the slice's
obstruction, which leaves the spine 29.855 um wide. The south band
(14.016 um) holds the ingress registers and the ``s_axis``, ``core_clk`` and
``core_rst_n`` pins; the north band (14.214 um) holds the merge, the register
block, and the ``m_axis``, APB and scan pins. Top signals route up to M7. The
slices' abstract blocks M1 to M6, so a top wire could cross a slice on M7
only, and on the final top none does: M7 carries signals in the spine column
and the two bands alone.

The supply mesh is on M8 and M9, with straps of 1.5 um and one of each rail
in every 5 um. M7 holds the straps that join that mesh to the slices and to
the spine's own grid: 0.544 um wide, one VDD and one VSS strap in every 5 um,
so a strap every 2.5 um across the whole die. The joins cannot go without M7
metal. A slice's supply pins are its M6 straps, which run east to west, and
the M8 straps run east to west as well, so an M6 pin never crosses an M8
strap and no via stack can reach one from the other without a north to south
piece of M7 between them. Each M7 strap is such a piece, crossing every slice
M6 pin below it and every M8 strap above it. This is how the top keeps to
its layer target of signals up to M7 and power on M8 and M9: the mesh that
carries the current from the bumps is on M8 and M9, and M7 holds only its
joins down to M6, placed as often as the drop needs. Each slice draws about 255 mW through the M6 to
M7 crossings over it, and with M7 straps at 10 um the drop on VSS inside the
slices was over the top's share.

The straps take about a quarter of the M7 tracks where the spine's signals
use M7. The technology LEF gives M7 a track pitch of 0.064 um and asks for
0.072 um of spacing beside metal wider than 0.033 um. A 0.544 um strap
therefore keeps a signal wire (0.032 um) off every track whose centre lies
within 0.272 + 0.072 + 0.016 = 0.36 um of the strap's centre, which is
0.72 / 0.064 = 11.25 tracks, 8.5 of them under the metal. With a strap every
2.5 um (39 tracks) that is 29% of the tracks. The spine column is 29.855 um
wide and holds 11 straps. On the final top of the third pass they block 124
of its 467 M7 tracks (27%), 98 of them under the metal, and the spine's
signals route on the rest with no router DRC violation.

The route stage repairs timing on the global route's wires. An ECO stage on
the routed top then times it on extracted wires, sizes the cells of the setup
paths that keep less than 12 ps at SS, and lets the router mend only their
nets. The paths that it works on are the ``m_axis_tready`` paths into the
merge's skid and output registers, which set the top's setup slack.

For static drop, VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at
(50 + 50i, 50 + 50j) um. The 3% limit is shared as 2.0% at the top and 1.0%
in the slice, 14 mV and 7 mV of 0.7 V at the typical corner.

Case-insensitive compare
------------------------

A descriptor with ``nocase`` set asks for a match that ignores the case of
ASCII letters. The change is confined to the compare of each verify bank, and
it is built as an ECO on the frozen slice: the outline, pins, macro places and
clock tree stay as frozen, and the RTL change stands as a patch on the frozen
RTL.

Function
~~~~~~~~

With ``nocase`` set, a needle byte n and a stream byte s compare equal when
n = s, or when one of them is an upper-case letter (``8'h41`` to ``8'h5a``)
and the other is the same letter in lower case (``8'h61`` to ``8'h7a``). No
other byte folds. The pairs that differ only in bit 5 but are not letters,
``8'h00`` to ``8'h1f`` against ``8'h20`` to ``8'h3f``, ``8'h40`` and
``8'h60``, ``8'h5b`` to ``8'h5f`` against ``8'h7b`` to ``8'h7f``, and every
pair at or above ``8'h80``, still compare exactly. Masked bytes are ignored as
before. With ``nocase`` clear the compare is exactly the frozen one.

``nocase`` is bit 9 of a descriptor in the candidate table (the interface
document gives the format). The frozen slice already carries it to every bank:
it travels in the candidate (``cand_t``), the queue entry and the job
(``job_t``), and it is registered in each bank's compare beside the byte mask,
where it holds for every word of the job. The ECO adds no register.

The rule is the same as folding both bytes to lower case and comparing the
results, since fold(n) = fold(s) exactly when n = s, or when n XOR s is
``8'h20`` and s is a letter (a byte that differs from a letter only in bit 5
is the same letter in the other case). The compare therefore tests for a
letter on the history byte alone and, where it finds one, ignores bit 5 of
that byte. The history byte reaches the compare about 165 ps before the
aligned needle byte at the slow corner, so the letter test stays off the
needle's path.

The filter and the hash need no change. The driver loads the mask bits of a
``nocase`` needle's prefix for both cases of each letter, so that every case
pattern of the prefix hits its bucket, and the hash already folds letters, so
that every case pattern of the prefix gives the same table index. A match of
a ``nocase`` needle is then reported exactly where the folded needle equals
the folded stream, with the usual prefix and table conditions. A needle
without ``nocase`` whose masks are loaded for both cases still matches only
its own case, because its compare is exact.

Tests of the change
~~~~~~~~~~~~~~~~~~~

The ECO's test patch adds ``test=nocase`` and ``test=flips`` to the slice and
engine benches. Because the sign-off command allows a bench twelve runs, the
two share one run (``test=nocase+flips``), each from a reset with its own
needle set. ``test=nocase`` meets case-insensitive needles in every case
pattern, and every byte that is not a letter with its bit-5 partner.

``test=flips`` holds the exact compare to one-bit changes. Its needles have
``nocase`` clear and come in pairs on every bank: a long needle of 33 to 64
bytes and a short one of 1 to 32 bytes that is its start, shares its needle
words and stands in the other descriptor of the same entry. The slice bench
takes all 32 pairs, one for each short length. The engine bench, whose table
loads over APB take most of its run, takes the 16 pairs with short needles of
1 to 8 and 25 to 32 bytes. In both, the needles' bytes take all 256 values.
Each needle is sent once as it is, which must match, and once with a byte
after its end in the last compared word, which is masked and must still match.
It is then sent once for each bit from 0 to 7, with that bit of one byte
changed, and must not match. Over the set every bit is changed in every byte
lane of the compare and in the first and the last byte of a needle, and the
bench fails if the set leaves one out. A change inside the prefix would stop
the candidate before the compare, so the test also loads the changed prefix's
mask bit and, where its index differs, a second descriptor of the needle.

The test sets no ``nocase`` flag and runs on the frozen RTL as well.
``make exact-flips-frozen`` runs it on the frozen slice and engine, where it
must pass, and ``make exact-flips-fault`` on a copy whose compare leaves bit 7
of every byte out, where it must fail at both levels.

Two more patches add slice bench tests that the mutant draws with other seeds
asked for, again joined to existing runs. ``test=ends`` cuts a needle in every
bank by an end that comes alone on a zero-keep shard. ``test=waits`` sends jobs
that reach their bank before the stream has brought their last word.
``test=masks`` sends every prefix with one wrong byte at every place and lane,
and ``test=arrivals`` puts each bucket and byte first in a shard that arrives
right behind another. ``test=errors`` gains a needle past word 255 in each
descriptor, and ``test=loads`` a core reset after which the candidate table is
not loaded again. These tests exercise frozen logic and set no ``nocase`` flag.

Layout of the change
~~~~~~~~~~~~~~~~~~~~

The change is a scripted stage on the frozen slice's final database, not a new
placement. In the frozen netlist every history bit drives exactly one XOR or
XNOR gate, whose other input is the aligned needle bit. For bit 5 of each
byte the stage finds that gate and whether its output means equal or differ
(by evaluating the needle side from the cell functions, with the turn
register at offset 0). It then adds, beside the gate:

* a letter test on the history byte, six cells (two OR3, AO21, NAND3, NOR2
  with the bank's inverted flag, AND4), which gives select = ``nocase`` and
  letter,
* one gate after the bit-5 gate: OR2 with select where the gate means equal,
  AND2 with the inverted select (one more inverter) where it means differ,

and one flag buffer a bank, amid its bytes, since the flag register also
drives the scan chain. That is 64 x 7 + 14 + 8 = 470 cells for 64 bytes (14
of the 64 gates mean differ). The letter test sits on the history side, which
has 133 to 162 ps of slack at SS, and the needle path gains the one gate after
the bit-5 compare. The stage removes no cell. Only the cells that gain or lose
a pin are wired again: the eight history bits and the bit-5 gate output of
each byte, the new nets and the bank's flag, 1,046 nets. Repair on extracted
parasitics may then size and buffer the paths that the change made late or
short, and rebuilds no logic.

The ECO's sign-off holds the frozen ports, pins, pin order, outline and clock
tree, and bounds its size against the frozen database:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells added
     - 517
     - the 470 patch cells and a tenth more for repair
   * - cells removed
     - 0
     - the patch removes nothing
   * - cells resized
     - 64
     - one cell for each patched byte's path
   * - cells moved
     - 64
     - at most each resized cell shifts to fit
   * - nets routed again
     - 2,092
     - twice the 1,046 touched nets, for neighbours that the router moves
