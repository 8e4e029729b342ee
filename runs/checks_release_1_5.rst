Checks of release 1.5: clock check on the respins, random-start cases at eight banks
=====================================================================================

These runs answer findings V17 and V18 of the review of release 1.4. No
layout was built. The clock checks read copies of the final DEF files of
release 1.4, whose SHA-256 sums match the release record (``htt``
cfa4a8c2..., ``htt-respin`` 4d14128a..., ``htt8`` 5efbc57b...,
``htt8-respin`` 32d9baa6...). The simulations ran on commit 5c3c568,
which holds the memory test, with the files of this change beside it,
and the random-start and reset-start targets again on 120c818 with the
same results.

Clock check on every final layout
---------------------------------

``make signoff`` reached the clock check (``scripts/clock_insertion.tcl``)
only through ``check_backend``, whose ``check_clock`` reads the base's
final DEF. The respin's layout of ``htt`` was never checked, and the
derivative's respin, which rerouted the wires of ``clk_vote_macros``,
was checked by hand. The new target ``check_clock_respin`` runs the same
script with the same limits and both modes on the respin's final DEF,
with a content stamp of its own, and ``signoff_level`` now depends on
it, so ``make signoff`` checks all four final layouts.

.. list-table:: Clock check at the slow corner, func mode
   :header-rows: 1

   * - layout
     - registers
     - latest (ns)
     - skew (ns)
     - macro pins ahead of the mean (ns)
     - release 1.4
     - now
   * - ``htt``
     - 9,739
     - 2.198
     - 0.220
     - 0.648 to 0.905
     - ``make signoff``
     - ``check_clock``, pass
   * - ``htt-respin``
     - 9,739
     - 2.211
     - 0.232
     - 0.649 to 0.905
     - not run
     - ``check_clock_respin``, pass
   * - ``htt8``
     - 8,261
     - 2.258
     - 0.221
     - 0.769 to 0.908
     - ``make signoff``
     - ``check_clock``, pass
   * - ``htt8-respin``
     - 8,261
     - 2.259
     - 0.222
     - 0.769 to 0.908
     - by hand
     - ``check_clock_respin``, pass

Shift mode gives the same slow-corner figures on every layout. Each
respin check took 2.5 to 3 minutes. The derivative's respin repeats the
hand run of release 1.4 exactly.

``test_check_clock_respin`` is the target's failing case. It copies the
respin's final DEF, sends the longest Metal5 segment of
``clk_vote_macros`` 1,400 um out and back (``tests/layout/clock_detour.py``)
and passes only when the check fails on the macro window. It is built
from a final layout, so CI does not run it. Both levels failed as
expected, in func mode alone:

::

    clock_detour: clk_vote_macros on Metal5 from (528.00, 315.42) to (885.60, 315.42) um goes 1400 um out and back
    clock func slow: 8261 registers, max 2.259 mean 2.120 skew 0.222 ns, 24 macro pins 0.380 to 0.908 ns ahead of the mean
    clock func slow: FAIL, 8 macro pins outside 0.6 to 1.0 ns ahead of the mean

    clock_detour: clk_vote_macros on Metal5 from (1029.12, 353.22) to (1440.48, 353.22) um goes 1400 um out and back
    clock func slow: 9739 registers, max 2.211 mean 2.068 skew 0.232 ns, 32 macro pins 0.012 to 0.905 ns ahead of the mean
    clock func slow: FAIL, 12 macro pins outside 0.6 to 1.0 ns ahead of the mean

A first trial that cut the driver of ``clk_vote_macros`` to
``sg13g2_buf_1`` broke the extraction (STA-1670, a SPEF syntax error),
because the routed wires no longer reach the smaller cell's pins, so the
detour was used instead.

Random-start case at eight banks
--------------------------------

At eight banks release 1.0's reset control passed all five random-start
runs, so ``make LEVEL=htt8 test_random_starts`` failed as a test. The
fault that matters there is a sweep of words 0 to 255 alone, which
leaves words 256 to 511 of every bank as they powered up. The case at
eight banks is now ``tests/reset_ctrl/htt_reset_ctrl_sweep_256.sv``, the
present control with the sweep kept at the 12-bank length of 256 steps.
``scripts/random_starts.py`` takes a source file in place of a patch
and swaps it for the design file that declares the same module. The
reset run of ``htt8_tb`` catches the fault from every start, so the
check needed no run of its own. A trial that kept the sequence at 528
steps and cut only the sweep failed with the same lines.

.. list-table:: Random starts, reset run of the RTL (random 6, 12 and 15, all ones, all zeros)
   :header-rows: 1

   * - reset control
     - banks
     - runs failed
   * - release 1.0, by patch, commit 8097d79
     - 8
     - 0 of 5
   * - sweep of words 0 to 255
     - 8
     - 5 of 5
   * - release 1.0 on the present ports
     - 12
     - 4 of 5 (all zeros passes)
   * - present, base and respin
     - 8
     - 0 of 10
   * - present, base and respin
     - 12
     - 0 of 10

::

    base sweep-256   random:12       0.5  FAIL  ERROR edge 738: word 2 is 4056f07dc980, expected 808000000000 (cause cycle 930)
    base sweep-256   all zeros       1.1  FAIL  ERROR edge 4140: word 6 is 400400008080, expected 40157d020200 (cause cycle 4398)
    random_starts: 0 of 5 runs passed, 5 failed, 0 could not run
    build/htt8/dft/cases/random_starts.log: failed as expected

The reset-start check also fails the copy, on all 16,384 starts (``word
256 of bank 0 and 7 more banks gets no clear slot``).

The memory test gave the reset control the input ``test_restart`` and
the outputs ``rst_config`` and ``rst_test``. Release 1.0's patch no
longer applies (3 of its 4 hunks fail), so the 12-bank case is a copy,
``tests/reset_ctrl/htt_reset_ctrl_release_1_0.sv``, with release 1.0's
start rule on the present ports. The same four runs fail as with the
patch, with the same wrong candidates from random 12 and 15 and the same
bank assertion from random 6 and all ones. The patch in ``tests/cases``
is no longer used.

Reset-start bench with the memory test
--------------------------------------

The reset-start bench left ``test_restart`` open, so on commit 5c3c568
``make LEVEL=htt8 reset_starts`` failed every start (``rst_link is
unknown in cycle 530``). The bench now holds ``test_restart`` low,
records ``rst_config`` and ``rst_test`` in two spare bits, and the check
holds them to the rule of the other reset copies where the control has
them. The registers ``port_low`` and ``keep_config`` take the step's two
low bits, because they reach ``rst_config`` alone and only at edge 1.

.. list-table:: Reset control from every start state
   :header-rows: 1

   * - reset control
     - banks
     - starts
     - failing
   * - present
     - 12
     - 8,192
     - 0 (10.6 s)
   * - present
     - 8
     - 16,384
     - 0 (40.0 s)
   * - present with ``rst_test`` cleared by ``port_low`` (trial)
     - 8
     - 16,384
     - 16,384, ``rst_test is clear in cycle 2``
   * - release 1.0 (``test_reset_starts``)
     - 12
     - 4,096
     - 1,018
   * - release 1.0 (``test_reset_starts``)
     - 8
     - 8,192
     - 2,042

CI's step ``htt8-scan`` now also runs ``test_dft_checks``. Every case
of its four targets failed as expected at both levels (30 s at eight
banks). The
scan-shift cases ran on the placed netlists of releases 1.3 and 1.4,
since no netlist of the memory test was built.

Not checked
-----------

- ``make signoff`` and ``make ci`` were not run, so ``check_clock_respin``
  has not run inside ``signoff_level``.
- The faulty copies ran on the RTL alone, not on a netlist.
- The respin has no clock table; ``clock_table`` still covers the base.
