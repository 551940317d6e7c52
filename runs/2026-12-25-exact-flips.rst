One-bit test of the exact compare
=================================

The verify compare checks eight masked bytes a cycle. We made a copy of the
frozen RTL whose byte compare leaves bit 7 out
(``needle[8*i +: 7] == stream[8*i +: 7]`` in ``verify_compare``) and ran every
run of both frozen benches on it in the simulator (commit ``b7031d3``). All 12
slice runs and all 11 engine runs ended BENCH PASS. The frozen benches never
meet an exact needle with a byte that differs in one bit, and their random
streams do not reach such a byte at a compared place either. The ECO's
``test=nocase`` flips bits of case-insensitive needles only, so the ECO benches
had no such stream for exact needles.

Fix
---

The ECO's test patch now adds ``test=flips`` to the slice and engine benches
(the specification, *Tests of the change*). Exact needles in pairs on every
bank take all 256 byte values, and each is sent as it is, with a masked byte
changed, and with one bit of one byte changed for each bit from 0 to 7. The
sign-off command allows a bench twelve runs, so the test shares a run with
``test=nocase`` (``+test=nocase+flips``, a core reset between the two). The
frozen benches stay as they are. Instead, ``make exact-flips-frozen`` runs the
ECO benches' ``test=flips`` on the frozen RTL, and ``make exact-flips-fault``
runs it on a copy of the frozen RTL without bit 7 in the compare. Both are own
checks of the frozen build in ``make signoff``.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - slice
     - engine
   * - frozen RTL, every frozen bench run, bit 7 left out
     - 12 of 12 pass (the fault is missed)
     - 11 of 11 pass (the fault is missed)
   * - frozen RTL, ``test=flips`` (``make exact-flips-frozen``)
     - BENCH PASS
     - BENCH PASS
   * - frozen RTL, bit 7 left out, ``test=flips`` (``make exact-flips-fault``)
     - BENCH FAIL, 157 errors
     - BENCH FAIL, 280 errors
   * - ECO RTL with the exact part's mask ``8'hdf`` changed to ``8'h5f``
     - ``nocase+flips`` fails (279 errors), the other 11 runs pass
     - ``nocase+flips`` fails (677 errors), the other 11 runs pass

So the frozen compare has no bit-7 gap, which is now shown by a run rather
than argued. The first and third rows ran from a scratch copy in the build
folder, which is not in the repository. The fourth row's copy was made the
same way.

The ECO levels were then judged with
``signoff run CONFIG --only design,bench,coverage,mutants -j 4`` on the ECO
sources with the new test (commit ``b612b30``):

.. list-table::
   :header-rows: 1

   * - level
     - checks
     - coverage, lines and branches
     - mutants
     - bench wall time, before and after
   * - ECO slice
     - 4 of 4 pass
     - 100%, 100%
     - 28 of 30, 19 of 20
     - 1.33 s, 1.80 s
   * - ECO engine
     - 4 of 4 pass
     - 99.85%, 99.41%
     - 30 of 30, 20 of 20
     - 18.4 s, 26.8 s

The bench times are the sums of the runs' wall times, taken with a load
average of 10 to 14. The engine's ``nocase+flips`` run takes 12.0 s
(124,425 cycles), most of it table loads over APB, which is why the engine
takes 16 of the slice's 32 needle pairs. A clean CI run of ``b26529b``, which
holds the test and the two own checks, passed in 37.6 minutes beside a DRC
run of the top and other simulator work.

Open
----

The frozen benches themselves still pass the copy without bit 7. They are
kept unchanged with the frozen build, and the own check stands beside them.
