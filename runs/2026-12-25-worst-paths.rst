Worst paths of the frozen build
===============================

The whole sign-off runs of the third pass passed at both levels, but their
records list no paths. This run lists them for the final layouts of that
build: the ten worst setup paths at SS and the five worst hold paths at FF in
func mode, for the slice alone, for the top with the slice's views, and flat
across both levels, each path with a class. It also gives the setup slack of
each bank's two SRAM reads into the compare, the paths that the later
case-insensitive change touches.

The figures come from the frozen build of the third pass, made from the flow
and constraints of ``08e345b`` and signed off at ``f553a92``. Its stage
stamps match ``f553a92`` in every file except ``flow/slice/eco.tcl``, which
they record as of ``d194f67``, a change to comments only. The reports were
made by ``scripts/path_report.tcl`` of ``4765a01`` with ``make path-reports
PATHS_BUILD=DIR``, where DIR is that build folder, read only. Each session
loads one corner, the slice and the top as their final timing does and flat
timing as ``make flat-timing`` does. The SRAM views are typical only, so
every figure is an estimate.

A path's class follows from its start and end (a macro, a port, or the unit
that holds the register), by the rules in the script. Where no rule names a
path, its class is its two units, such as ``queue to record out``.

Slice
-----

.. list-table:: Ten worst setup paths, slice alone, SS
   :header-rows: 1

   * - slack (ps)
     - class
     - start
     - end
   * - +2.7
     - port in
     - ``in_valid``
     - ``u_ingress.spare[23]/D``
   * - +3.4
     - table read
     - ``u_table.u_cand1.u_macro``
     - ``u_scanner.cand[93]/D``
   * - +3.6
     - port in
     - ``in_valid``
     - ``u_ingress.spare[64]/D``
   * - +3.7
     - port in
     - ``in_valid``
     - ``u_ingress.spare[2]/D``
   * - +3.8
     - port in
     - ``in_valid``
     - ``u_ingress.spare[39]/D``
   * - +3.9
     - table read
     - ``u_table.u_cand1.u_macro``
     - ``u_scanner.cand[105]/D``
   * - +3.9
     - port in
     - ``in_valid``
     - ``u_ingress.spare[58]/D``
   * - +4.1
     - table read
     - ``u_table.u_cand1.u_macro``
     - ``u_scanner.cand[28]/D``
   * - +4.4
     - table read
     - ``u_table.u_cand1.u_macro``
     - ``u_scanner.cand[108]/D``
   * - +4.4
     - port in
     - ``in_valid``
     - ``u_ingress.spare[60]/D``

Register names are shortened here: the reports carry the synthesized suffix,
as in ``u_ingress.spare[23]$_DFFE_PP_``.

.. list-table:: Worst setup slack by class, slice alone, SS
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints
   * - port in
     - +2.7
     - 231
   * - table read
     - +3.4
     - 235
   * - SRAM read to compare
     - +5.3
     - 16
   * - hit scanner
     - +7.0
     - 5,294
   * - queue to record out
     - +9.6
     - 246
   * - bank
     - +12.3
     - 2,520
   * - hash to table
     - +14.3
     - 18
   * - queue
     - +14.7
     - 532
   * - filter to hit scanner
     - +14.9
     - 903
   * - port out
     - +51.8
     - 76
   * - queue dispatch
     - +54.1
     - 1,678
   * - mask read
     - +66.6
     - 28
   * - dispatch to bank
     - +124.0
     - 53
   * - history write
     - +136.1
     - 576
   * - completion
     - +191.1
     - 50

What sets each class, read from its worst path:

- Port in: ``in_valid`` arrives 400 ps after the mean clock arrival, the
  slice's input budget, and the capturing register is clocked 21 ps before
  that mean. The skid buffer's push term then fans out through an OR2x6 and
  an inverter pair (12 loads) to the ``spare`` entry, 185 ps from the pin.
- Table read: the candidate macro's clock arrives 30 ps after the capturing
  register's, and its clock-to-output takes 240 ps (typical view with the 10%
  derate). The descriptor is then forwarded into the retire stage in the same
  cycle (the AO332 behind the macro), passes the six-bit position add (a full adder and four AOI21 stages)
  and the three-level pack mux into ``cand``.
- SRAM read to compare: see the bank table below.
- Hit scanner: the buffer head selects the retiring slots, compares them with
  the slots checked this cycle, decides how many retire, and that decision
  drives 23 loads of the pack mux. The launching register's clock is 43 ps
  late against the capturing one's.
- Queue to record out: the queue's completion bits decide the in-order
  retirement of up to two entries, and the record FIFO's count add (a full
  adder) sets its idle flag.
- Bank: the bank's word address passes the issue select and a 20-load
  buffer into the history tag read, through slower R and L cells.
- Hash to table: the request queue's read pointer selects the oldest pair
  through a 40-load OR2x6, then the wrapper's load or lookup address mux, and
  the macro asks 50 ps of address setup.
- Queue, filter to hit scanner, port out, queue dispatch, mask read and the
  rest have 14.7 ps or more and were not read further.

.. list-table:: Five worst hold paths, slice alone, FF
   :header-rows: 1

   * - slack (ps)
     - class
     - start
     - end
   * - +12.0
     - scan hop
     - ``u_ingress.backlog[336]``
     - ``u_ingress.backlog[267]/SI``
   * - +12.1
     - scan hop
     - ``u_scanner.fifo_hits[47]``
     - ``u_filter.shard[203]/SI``
   * - +12.1
     - scan hop
     - ``u_scanner.fifo_hits[115]``
     - ``u_scanner.fifo_hits[120]/SI``
   * - +12.1
     - scan hop
     - ``u_scanner.prefix_last[45]``
     - ``u_scanner.prefix_last[23]/SI``
   * - +12.2
     - scan hop
     - ``u_queue.g_dispatch[4].u_dispatch.job[30]``
     - ``u_queue.g_dispatch[4].u_dispatch.job[24]/SI``

A scan hop is one flop's QN wired straight to the next flop's SI. Its hold
slack is the 39 ps clock-to-output less the capturing clock's lateness (19
ps, 8 ps of it on the common path), the 8 ps uncertainty and the hold time.
The next classes are ``port in`` (+12.5 ps, ``load_data`` into its input
register) and ``filter`` (+15.3 ps).

Top, with the slice views
-------------------------

All ten worst setup paths start at ``m_axis_tready``:

.. list-table:: Ten worst setup paths, top with the slice views, SS
   :header-rows: 1

   * - slack (ps)
     - class
     - end
   * - +10.7
     - match port
     - ``u_merge.g_credit[1].owed[0]/D``
   * - +12.5
     - match port
     - ``u_merge.g_credit[1].owed[3]/D``
   * - +14.9
     - match port
     - ``u_merge.m_axis_tdata[33]/D``
   * - +16.2
     - match port
     - ``u_merge.skid_data[83]/D``
   * - +17.1
     - match port
     - ``u_merge.m_axis_tdata[59]/D``
   * - +17.2
     - match port
     - ``u_merge.m_axis_tdata[57]/D``
   * - +17.4
     - match port
     - ``u_merge.m_axis_tdata[60]/D``
   * - +17.6
     - match port
     - ``u_merge.skid_data[50]/D``
   * - +17.7
     - match port
     - ``u_merge.m_axis_tdata[30]/D``
   * - +17.7
     - match port
     - ``u_merge.skid_data[40]/D``

.. list-table:: Worst setup slack by class, top with the slice views, SS
   :header-rows: 1

   * - class
     - worst (ps)
     - endpoints
   * - match port
     - +10.7
     - 417
   * - counters
     - +47.6
     - 339
   * - ingress port
     - +50.7
     - 294
   * - slice view to shard relay
     - +64.0
     - 502
   * - merge
     - +64.7
     - 1,839
   * - shard relay to slice view
     - +91.0
     - 296
   * - slice view to slice port registers
     - +97.1
     - 176
   * - load bus to slice view
     - +117.1
     - 324
   * - crossing
     - +217.8
     - 158

- Match port: ``m_axis_tready`` arrives 330 ps after the mean arrival and
  the credit register is clocked 54 ps before that mean. The input passes
  three hold buffers (88 ps, there for its zero minimum delay), and the
  handshake term drives 18 loads into the credit and data registers.
- Counters: an increment's carry runs through a chain of OR gates across the
  counter, against 59 ps of clock skew, 52 ps of it on the common path.
- Ingress port: ``s_axis_tready`` has 427 ps of output delay, and its
  register, clock-to-output and wire to the south pin take the rest.
- Slice view to shard relay: the view gives ``in_ready`` 397 ps after the
  slice's clock pin (the slice's insertion, its register and port buffer),
  four buffers carry it along the spine to the relay (108 ps), and the
  relay's load enable drives 59 loads.
- Merge: a FIFO's count feeds the round-robin choice, which enters another
  FIFO's count add, a chain of full adders.
- Shard relay to slice view, slice view to slice port registers and load bus
  to slice view have 91 ps or more. The crossing paths are bounded by one
  core period (set_max_delay) and have 218 ps.

.. list-table:: Five worst hold paths, top with the slice views, FF
   :header-rows: 1

   * - slack (ps)
     - class
     - start
     - end
   * - +9.2
     - ingress port
     - ``s_axis_tkeep[1]``
     - ``u_ingress.beat_keep[1]/D``
   * - +9.5
     - ingress port
     - ``s_axis_tuser[2]``
     - ``u_ingress.beat_last[2]/D``
   * - +9.9
     - scan hop
     - ``u_load_bus_lower.stage[141]``
     - ``u_load_bus_lower.stage[139]/SI``
   * - +9.9
     - scan hop
     - ``u_merge.m_axis_tdata[26]``
     - ``u_merge.m_axis_tdata[0]/SI``
   * - +9.9
     - ingress port
     - ``s_axis_tkeep[6]``
     - ``u_ingress.beat_keep[6]/D``

The ingress inputs have a minimum delay of zero from the mean arrival, and
their registers are clocked 37 ps after it. Hold repair, whose margin at the
top is 10 ps, placed two delay buffers on ``s_axis_tkeep[1]``.

Flat, both levels
-----------------

The ten worst setup paths are the slice's table read in all four copies,
+3.5 ps on ``u_table.u_cand1.u_macro`` to ``u_scanner.cand[93]``, +4.0 ps to
``cand[105]`` and +4.2 ps to ``cand[28]``. The slice's ``port in`` paths,
+2.7 ps against the 400 ps budget alone, become ``shard relay to slice
ingress`` with +91.1 ps: the spine's relay uses less of the period than the
budget allows.

.. list-table:: Worst setup slack by class, flat, SS
   :header-rows: 1

   * - class
     - worst (ps)
   * - table read
     - +3.5
   * - SRAM read to compare
     - +5.3
   * - hit scanner
     - +7.1
   * - queue to record out
     - +9.6
   * - match port
     - +10.7
   * - bank
     - +12.3
   * - hash to table
     - +14.2
   * - slice ingress to shard relay
     - +64.3
   * - shard relay to slice ingress
     - +91.1
   * - slice record out to slice port registers
     - +97.8
   * - load bus to slice load registers
     - +117.1

The classes inside a slice keep their slack within 0.1 ps of the slice alone:
launch and capture share the top's tree up to the slice pin, and that common
path is credited back. The boundary classes match the top's view timing
within 0.7 ps.

The five worst hold paths flat are the top's: +9.2 ps and +9.5 ps on the
ingress inputs, +9.9 ps on two scan hops and ``s_axis_tkeep[6]``.

Bank compare paths
------------------

Each bank's needle and history macros feed the compare, which ends at the
bank's ``done_valid`` and ``done_match`` registers. Synthesis merged the
compare's gates into the bank, so the paths are found by those ends, not by
the ``u_compare`` instance, which keeps only its ``mask`` and ``nocase``
registers. Worst setup slack at SS, before the case-insensitive change:

.. list-table::
   :header-rows: 1

   * - bank
     - needle read, slice (ps)
     - needle read, flat (ps)
     - history read, slice (ps)
     - history read, flat (ps)
   * - 0
     - +5.3
     - +5.3
     - +149.6
     - +149.6
   * - 1
     - +8.7
     - +8.7
     - +135.0
     - +135.0
   * - 2
     - +5.3
     - +5.3
     - +134.8
     - +134.8
   * - 3
     - +14.8
     - +14.8
     - +138.5
     - +138.5
   * - 4
     - +14.8
     - +14.8
     - +144.8
     - +144.8
   * - 5
     - +12.3
     - +12.3
     - +161.5
     - +161.5
   * - 6
     - +15.7
     - +15.7
     - +148.1
     - +148.1
   * - 7
     - +7.5
     - +7.5
     - +133.0
     - +133.0

The flat figure is the worst of the four copies, which agree to 0.1 ps.

The worst needle read, on bank 0, in the slice alone (output pins only)::

     8    5.8    9.4  239.8  428.5 v bank[0].u_bank.u_needle.u_macro/rd_out[63] (fakeram_256x64)
     1    0.5   20.0   59.9  489.9 v bank[0].u_bank._2339_/Y (AO332x1_ASAP7_75t_R)
     1    0.5   16.9   28.5  518.4 v bank[0].u_bank._2340_/Y (AO221x1_ASAP7_75t_SL)
     2    1.5   13.7   24.6  543.0 v bank[0].u_bank._2341_/Y (OR2x2_ASAP7_75t_SL)
     1    0.9   18.6   33.9  577.1 v bank[0].u_bank._2543_/Y (AO32x1_ASAP7_75t_L)
     1    0.7   12.0   34.7  611.8 ^ bank[0].u_bank._2594_/Y (XNOR2x2_ASAP7_75t_L)
    ...
                11.0    0.1  782.6 ^ bank[0].u_bank.done_match$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                               5.3   slack (MET)

Here the needle macro's clock arrives 34 ps after the
``done_match`` register's and its clock-to-output takes 240 ps. The needle
turn mux (AO332, AO221, OR2) takes 113 ps, the carry mux of the aligned
needle 34 ps, the byte compare (XNOR2) 35 ps, its AND4 and AND5 tree 58 ps,
and the completion terms into ``done_match`` 112 ps. The nets in the bank
strip carry at most 9.5 fF, so wire length adds little. The history read
skips the turn and carry muxes. On each bank's worst paths the history byte
reaches its XNOR 130 to 181 ps before the aligned needle byte.

Checks and what was not checked
-------------------------------

The six sessions ended::

    PASS paths slice slow: worst setup 2.7 ps, 36 classes
    PASS paths slice fast: worst hold 12.0 ps, 36 classes
    PASS paths top slow: worst setup 10.7 ps, 31 classes
    PASS paths top fast: worst hold 9.2 ps, 27 classes
    PASS paths flat slow: worst setup 3.5 ps, 69 classes
    PASS paths flat fast: worst hold 9.2 ps, 66 classes

The script fails on a missing or empty input, on a report with fewer paths
than asked for or a path without its start, end pin or slack, and when the
report's worst slack differs from the timer's. It was seen to fail on three
bad inputs, each in a scratch folder: an empty slice SPEF (``final.spef is
missing or empty``), slice constraints without a clock (``setup report: 0
paths in the report, 10 asked for``), and a false path from every needle
macro (``bank 0 needle compare: 0 paths in the report, 1 asked for``).

The figures differ by a few picoseconds from the flow's and the sign-off
command's. The flow times two corners in one session (slice setup +3.1 ps
at SS), and the sign-off command extracts its own parasitics (slice setup
+2.5 ps, top hold +5.5 ps at FF, against +2.7 ps and +9.2 ps here).

Not listed here: the shift mode, the typical corner, and hold paths at SS.
The classes come from instance names; a path whose units have no rule gets
its two units as its class, and every endpoint falls in some class.
