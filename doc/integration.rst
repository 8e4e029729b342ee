Integration notes
=================

The block is delivered as a hard macro of 2,724.96 x 1,825.74 um with
its signal pins on Metal2 and Metal3 at the die edge and its supply pins
on TopMetal1. ``make views`` writes the views that the chip needs into
``build/views``: GDS, abstract LEF, Liberty for the slow, typical and
fast corners, the final netlist, SPEF for each corner and the func-mode
SDC. The port budgets that the block was closed to are those of the
specification's Ports table, counted from the mean clock arrival at the
block's registers.

Clock
-----

``clk`` is the only clock pin. The block's own tree gives an insertion
delay of at most 1.76 ns at the slow corner (run R3), against the 3.0 ns
that the receivers and the combiner on the same root allow. Macro clock
pins are clocked 0.66 to 0.84 ns ahead of the registers on purpose; the
chip sees only the register arrival at the ports. In shift mode the
tester drives the scan clock on ``clk``.

Reset
-----

``rst_n`` is synchronous and must be low for at least 272 cycles of
``clk``. A reset is recognized at a low sample that follows a high one,
so at power-up ``rst_n`` must be sampled high at least once before the
reset that initializes the block; otherwise the bank memories keep their
power-up contents. The first link word may be presented in the first
cycle with ``rst_n`` high after a reset of at least the minimum length.

Links
-----

Each link must deliver epoch word N between 2 and 64 cycles after sync
pulse N, the two links' epoch words N within 8 cycles of each other, and
at most eight configuration words a window. Within these rules no word
is dropped at the link receiver, and markers are at least 448 cycles
apart. The sync period must be at least 512 cycles.

Power
-----

TopMetal1 carries the supply straps, 2.2 um wide on a 75.6 um pitch,
VSS first at x = 23.68 um and VDD 37.8 um to its east. TopMetal2 belongs
to the chip. The block's static drop was judged with the supply fed
where chip straps on TopMetal2, running east to west on a 150 um pitch
from y = 75 um, would cross the TopMetal1 straps; a coarser chip grid
needs a new analysis. The macros' array supply is joined to VDD inside
the block.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``scan_en`` high, about 1,190 flip-flops each. Outside shift mode the
scan outputs read 0. The clock gates' test enable is ``scan_en``.

Metal-only changes
------------------

Spare cell groups (flip-flops, NAND, NOR, multiplexers, inverters and
ties, 2.98% of the cell area) lie in every bank channel and through the
vote generator and peak finder; runs/spare_map.rst lists them. A
metal-only change reconnects these and leaves every base layer as it
is.
