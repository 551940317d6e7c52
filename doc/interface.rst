Monviso-LME interface
=====================

Monviso-LME searches a 256-bit AXI4-Stream for a loaded set of needles. The
beat is split into four independent 8-byte shards, and shard k (bytes 8k to
8k+7) is searched by slice k. Each confirmed match
leaves as a 64-bit record on a 128-bit AXI4-Stream. Software loads the tables
and reads status and counters over APB. This document gives what is seen at the
ports and registers, with enough detail to verify the engine from it.

Top ports
---------

All core-domain ports are timed against ``core_clk`` (1.5 GHz). The APB ports
are timed against ``apb_clk`` (100 MHz), which is asynchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``s_axis_tdata``
     - in
     - 256
     - ingress data, byte i at bits 8i+7 to 8i
   * - ``s_axis_tkeep``
     - in
     - 32
     - byte valid, bit i for byte i
   * - ``s_axis_tuser``
     - in
     - 4
     - end of stream, bit k for shard k
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted
   * - ``m_axis_tdata``
     - out
     - 128
     - two records, the first in bits 63 to 0
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``16'h00ff`` for one record, ``16'hffff`` for two
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - beat accepted
   * - ``apb_clk``
     - in
     - 1
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - write strobes
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - transfer error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

Ingress stream
--------------

A beat is taken when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a
rising edge of ``core_clk``. Shard k of the beat is ``s_axis_tdata[64k+63:64k]``
with ``s_axis_tkeep[8k+7:8k]`` and ``s_axis_tuser[k]``. The four shards carry
four unrelated streams, each with its own start and end.

Within a shard, tkeep is contiguous from byte 0 (``8'h00``, ``8'h01``,
``8'h03`` and so on up to ``8'hff``). It may be partial only on a beat whose end
bit is set. A shard with a zero tkeep and a clear end bit carries nothing and is
ignored. A shard with a zero tkeep and the end bit set closes its stream with no
bytes on that beat. A stream starts with the first shard that carries bytes
after the previous end (or after reset). A stream may hold no bytes at all: an
end with no bytes since the previous end gives an end record of length 0.

The behaviour is undefined for a non-contiguous or partial tkeep without the
end bit. The testbench never drives these.

``s_axis_tready`` is low during a core reset, during the table clear that
follows it, and while every slice is disabled. It is a registered output and may
drop in any cycle when a shard FIFO fills. The engine accepts one beat a cycle
when every slice keeps up, which is 32 bytes a cycle.

Records
-------

A slice sends a match record for every confirmed match and one end record for
every stream end. Records are 64 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - match record
     - end record
   * - 63:62
     - slice index
     - slice index
   * - 61
     - 0
     - 1
   * - 60:41
     - 0
     - 0
   * - 40:32
     - needle id
     - 0
   * - 31:0
     - stream position of the needle's last byte
     - stream length in bytes

Stream positions count from 0 at the stream's first byte and wrap modulo
2^32. For example, a needle "err" found at the very start of a stream gives
position 2, and a stream of 100 bytes ends with an end record of length 100.

Record order
~~~~~~~~~~~~

Records of one slice leave in stream order, which is fixed as follows. A hit is
a pair (prefix end, bucket). Hits are ordered by the stream position of the
prefix end, then by bucket number. Each hit yields the candidates of its table
entry, descriptor 0 before descriptor 1. Match records follow the order of their
candidates, and a stream's end record follows every match of that stream. Note
that the order is by prefix end, not by needle end: a long needle whose prefix
ends first is reported before a shorter needle that ends earlier.

Records of different slices are independent, and the order in which they are
merged onto ``m_axis`` is free. A record in ``m_axis_tdata[63:0]`` precedes one
in bits 127 to 64 of the same beat when both come from one slice.

The match stream
~~~~~~~~~~~~~~~~

A beat is taken when ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
While ``m_axis_tvalid`` is high, data and keep hold until the beat is taken.
With ``m_axis_tready`` held low, records wait in the engine and the ingress
stalls once the slices' queues are full, without loss.

Matching
--------

A needle is 1 to 64 bytes. It belongs to one of 16 buckets. Bucket b has a
prefix length P(b) from 1 to 8, which must be no longer than any needle of the
bucket. The engine reports a match of a needle when its bytes stand in one
stream, byte for byte, and when the table content leads the hashes of its prefix
to a descriptor of that needle, as the driver arranges. The ``nocase`` flag of
a descriptor is where the two builds of the slice differ. The frozen build
carries the flag to the compare and ignores it there, so every needle is
compared exactly. The ECO build compares a needle with ``nocase`` set without
regard to the case of ASCII letters, as described under Case-insensitive
needles below.

Prefix masks
~~~~~~~~~~~~

The mask table has 256 entries of 128 bits, indexed by byte value. Bit
``8*b + j`` of entry v is 1 if byte value v may stand j bytes before the end of
the prefix of some needle in bucket b (j = 0 is the last prefix byte). Bits with
j at or above P(b) are ignored. Bucket b hits at a byte position e of a stream
when, for every j below P(b), the byte at position e-j exists in the stream and
its mask bit ``8*b + j`` is 1. Bytes before the stream's first byte and bytes
outside tkeep never satisfy a mask bit.

Hash
~~~~

A hit of bucket b ending at position e looks up the candidate table at index
H, the XOR over j from 0 to P(b)-1 of ``rotl9({1'b0, fold(x_j)}, (2*j) mod 9)``,
where x_j is the byte at e-j, fold maps ``8'h41`` to ``8'h5a`` onto
``8'h61`` to ``8'h7a`` and leaves other values alone, and rotl9 rotates a 9-bit
value left. For example the one-byte prefix "A" (P = 1) gives index 97, and the
prefix "ab" (P = 2) gives ``9'h062 ^ rotl9(9'h061, 2)`` = 98 ^ 388 = 486.

Candidate table
~~~~~~~~~~~~~~~

The candidate table has 512 entries of 64 bits. Entry i holds descriptor 0 in
bits 31 to 0 and descriptor 1 in bits 63 to 32.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:27
     - bucket
   * - 26:24
     - bank
   * - 23:16
     - start word in the bank's needle memory
   * - 15:10
     - length minus 1 (1 to 64 bytes)
   * - 9
     - ``nocase``: 1 folds letters in the ECO build, ignored by the frozen build
   * - 8:0
     - needle id

A hit of bucket b at index H yields a candidate for each valid descriptor of
entry H whose bucket is b. A descriptor that is invalid or of another bucket is
skipped without error, whatever its other fields. A descriptor that names a
bank at or above NUM_BANKS, or whose needle runs past word 255 of the needle
memory (start word + ceil(length/8) - 1 > 255), is dropped and sets the slice's
descriptor error flag. A candidate whose needle would start before the
stream's first byte cannot occur, because the prefix lies inside the stream.

Needle memory
~~~~~~~~~~~~~

Each verify bank holds 256 words of 64 bits. Byte i of a needle that starts at
word w is in word w + i/8, bits 8*(i mod 8)+7 to 8*(i mod 8). Bytes of the last
word beyond the needle's length are not compared.

A candidate of a needle of length L whose prefix ends at stream position e
starts at position s = e - P(b) + 1. It matches when the L stream bytes from s
equal the needle's bytes and all lie in the candidate's stream. A needle that
would run past its stream's end never matches, even if the next stream happens
to continue it.

Case-insensitive needles
~~~~~~~~~~~~~~~~~~~~~~~~

In the ECO build, a candidate whose descriptor has ``nocase`` set compares each
needle byte n with its stream byte s by this rule:

- n and s are equal when n = s.
- With ``nocase`` set they are also equal when one of them is in ``8'h41`` to
  ``8'h5a`` and the other is that value plus ``8'h20`` (``8'h61`` to
  ``8'h7a``), which is the same letter in the other case.
- No other pair folds. ``8'h40`` against ``8'h60``, ``8'h5b`` to ``8'h5f``
  against ``8'h7b`` to ``8'h7f``, and every byte at or above ``8'h80`` compare
  exactly.

Bytes of a word that are not part of the needle are not compared, whatever the
flag. A candidate with ``nocase`` clear is compared exactly in both builds.
For example, a ``nocase`` needle "Error" matches "error", "ERROR" and "eRrOr"
in the ECO build, but never "Err0r", and in the frozen build it matches only
"Error".

The prefix filter and the hash see the stream as it is, so the driver must let
every case pattern of the prefix reach the descriptor. It sets the mask bits of
both cases of each letter in the prefix. For a ``nocase`` needle "Ab..." in
bucket 3 with P(3) = 2, that is bit 24 of entries ``8'h62`` and ``8'h42`` and
bit 25 of entries ``8'h41`` and ``8'h61``. The hash folds letters already, so
every case pattern of the prefix gives the same candidate index and no further
entry is needed. A match of a ``nocase`` needle is then reported where every
needle byte equals its stream byte by the rule above, with the usual
prefix and table conditions. A needle without ``nocase`` whose masks happen to
hold both cases still matches only in its own case, because its compare is
exact.

Slices and enables
------------------

Each slice has an enable bit. After any core reset all enables are 0. While
every enable is 0, ``s_axis_tready`` stays low. While at least one is set, beats
are accepted, and the shards of disabled slices are dropped. A new ENABLE value
applies to beats taken at ``s_axis`` from 5 to 7 ``core_clk`` cycles after the
``apb_clk`` edge that completes the write (from the sixth ``core_clk`` edge
after it, or the seventh when the synchronizer resolves late).

When a slice is disabled while its stream is open (bytes taken, no end yet), the
engine closes that stream at once with an end record whose length counts the
bytes taken. Later shards of that stream are dropped. A slice takes a shard only
if the shard's stream began while the slice was enabled and has not been cut by
a disable since. Other shards are dropped up to and including their stream's
end, so a re-enabled slice resumes at the start of a stream.

Tables are written only while the slice is disabled, idle and ready. A load
that reaches a slice that is enabled, busy or still clearing is dropped and sets
that slice's load error flag. A slice is idle when it holds no shard, candidate
or record, and when every record it sent has been taken at ``m_axis``.

Registers
---------

Registers are 32 bits wide on APB. A write with ``apb_pstrb`` other than
``4'hf`` writes only the strobed bytes of a read-write register. Reads of
unused addresses return 0, and writes to them are ignored, both without error.
Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - ``0x000``
     - ID
     - RO
     - ``32'h4c4d_4501``
   * - ``0x004``
     - CONFIG
     - RO
     - [3:0] NUM_BANKS, [7:4] slices (4), [15:8] record credits per slice
   * - ``0x008``
     - ENABLE
     - RW
     - [3:0] slice enables
   * - ``0x00c``
     - STATUS
     - RO
     - [3:0] slice ready, [7:4] slice idle, [8] core domain in reset
   * - ``0x010``
     - ERROR
     - W1C
     - [3:0] descriptor error per slice, [7:4] load error per slice
   * - ``0x020``
     - LOAD_ADDR
     - RW
     - [15:0] table word address, [19:16] slice mask
   * - ``0x024``
     - LOAD_DATA_LO
     - RW
     - load data bits 31 to 0
   * - ``0x028``
     - LOAD_DATA_HI
     - RW
     - load data bits 63 to 32; a write issues the load
   * - ``0x100 + 16k + 4c``
     - COUNT
     - RO
     - counter c of slice k (k = 0 to 3)

The counters of each slice are c = 0 beats taken with bytes, c = 1 lookups,
c = 2 candidates (descriptors dropped for an error are not counted), and c = 3
match records sent. They are 32 bits, count from 0 after a core reset, and
wrap.

STATUS reflects the core domain through synchronizers, a few ``apb_clk`` cycles
late. After a write to ENABLE, the idle bits of the slices whose enable it
changes read 0 until the core domain has taken the new enables and its slices
have settled (31 core cycles), so that a read straight after a disable never
shows the idle state from before it. ERROR bits are set by events in the core
domain and stay set until written with 1. An error event and a clearing write
in the same cycle leave the bit set.

A write to LOAD_DATA_HI sends the 64-bit word in LOAD_DATA_HI and LOAD_DATA_LO
to the table address in LOAD_ADDR of every slice in the mask. The write ends
(``apb_pready`` high) once the core domain has taken the word. A read of a
counter ends once the core domain has returned a snapshot of it. Both end with
``apb_pslverr`` high and no effect while the core domain is in reset. Every
other access ends in its first cycle with no error. Resets gives the two
exceptions: a write to ENABLE during a core reset, and a transfer held at the
end of an APB reset.

Table address map
~~~~~~~~~~~~~~~~~

Addresses are 64-bit words of LOAD_ADDR[15:0], the same in every slice.

.. list-table::
   :header-rows: 1

   * - address
     - table
     - layout
   * - ``0x0000`` to ``0x01ff``
     - prefix masks
     - entry a/2; a even: bits 63 to 0, a odd: bits 127 to 64
   * - ``0x0400`` to ``0x05ff``
     - candidate table
     - entry a - ``0x400``
   * - ``0x0800`` to ``0x0fff``
     - needle memories
     - bank a[10:8], word a[7:0]
   * - ``0x1000``
     - prefix lengths
     - P(b) - 1 in bits 3b+2 to 3b
   * - other
     - none
     - the word is ignored (a slice that is enabled, busy or clearing still
       sets its load error)

A mask entry is written when its odd half arrives, together with the even half
that was last loaded into that slice. So load each entry as its even half then
its odd half. A needle word for a bank at or above NUM_BANKS is ignored.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
asynchronously. Each is synchronized in its own clock domain. Both clocks must
run during a reset. Each reset must stay low for at least 50 ns, which covers
the synchronizers of both domains (three ``apb_clk`` periods and a margin).

.. list-table::
   :header-rows: 1

   * - event
     - core domain
     - APB domain
   * - ``core_rst_n`` alone
     - all state cleared; every table cleared in 256 cycles, then the slices
       report ready
     - ENABLE cleared, ERROR cleared, a pending load or counter read ends with
       ``apb_pslverr``; STATUS[8] is 1 while the core is in reset
   * - ``apb_rst_n`` alone
     - the core-side ends of the crossings are cleared; a load or snapshot in
       flight is dropped; tables and records are kept. ENABLE is 0, so each
       open stream is closed as by a disable (see Slices and enables) and the
       ingress stops taking beats
     - all registers cleared; ``apb_pready`` stays low
   * - both
     - as for ``core_rst_n``
     - as for ``apb_rst_n``

During a core reset and the table clear after it, ``s_axis_tready`` and
``m_axis_tvalid`` are low, and records in flight are lost. The ports follow the
pin through the synchronizer and the reset pipeline: ``s_axis_tready`` is low
from the fourth ``core_clk`` edge after ``core_rst_n`` falls, and
``m_axis_tvalid`` from the eighth. After the clear, ``s_axis_tready`` stays
low until software sets an enable. A write to ENABLE while STATUS[8] is 1 ends
with ``apb_pslverr`` and has no effect, because ENABLE is held at 0 then.

During an APB reset ``apb_pready`` is low from the fourth ``apb_clk`` edge
after ``apb_rst_n`` falls, and no transfer completes. The APB side leaves reset
at the fourth ``apb_clk`` edge after ``apb_rst_n`` rises. A transfer that
begins before then is held with ``apb_pready`` low until then and is then
served as usual.

STATUS[8] falls at the second or third ``apb_clk`` edge after ``core_rst_n``
rises. A load or counter read that begins while STATUS[8] reads 1 ends with
``apb_pslverr``. A later load reaches the slices, which drop it with a load
error until they report ready.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a table load and a lookup of the same entry
     - cannot happen: the load is dropped unless the slice is disabled and idle
   * - two hits that index one candidate entry
     - each reads the entry and yields its own candidates, in hit order
   * - two descriptors of one entry for one bank
     - both become candidates, descriptor 0 first; the bank verifies them in
       that order
   * - two records on one ``m_axis`` beat
     - bits 63 to 0 first; between slices the order is free
   * - an APB access while the core domain is in reset
     - loads, counter reads and ENABLE writes end with an error; other
       registers as usual
   * - a read and a write of one history word
     - cannot happen: the ingress stalls before it would overwrite a word that
       is still needed
   * - a stream end with candidates in flight
     - every candidate whose needle runs past the end completes without a match
       before the end record; later streams never extend it
   * - a disable with the slice's stream open
     - the stream ends at once with an end record (see Slices and enables)
   * - a load for a slice while a load for another slice is in flight
     - loads are taken in APB order, one at a time

Rates and latency
-----------------

Each slice takes one shard a cycle. It sustains two candidate lookups a cycle
while pending hits use both halves of the candidate table, and one a cycle when
every pending hit needs the same half. It verifies NUM_BANKS/3 candidates a
cycle, at most two, for needles up to 16 bytes whose candidates go to the banks
in turn. In random bank order the rate is lower, because candidates that crowd
onto one bank wait for it, and allocation stops while the slice's queue, which
retires in stream order, or any bank's dispatch FIFO is full. It sends one
record a cycle, and ``m_axis`` carries two.

A match record of a needle of 8 bytes or less leaves its slice (``match_valid``)
at most 15 cycles after the slice takes the shard that holds the needle's last
byte, when no other candidate waits for the lookup, the bank or the record path.
The spine adds a fixed latency in each direction (see the specification).
