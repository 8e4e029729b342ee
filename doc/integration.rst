Integration notes
=================

The block is delivered as a hard macro of 2,724.96 x 1,825.74 um in two
revisions, the base and the metal-only respin, with the same outline,
pins, placement and layers below Metal1. Its signal pins are on Metal2
and Metal3 at the die edge and its supply pins on TopMetal1. ``make
views`` writes the views that the chip needs for each revision into
``build/views/base`` and ``build/views/respin``: GDS, abstract LEF,
Liberty for the slow, typical and fast corners (each written in a
session of its own), the final netlist, SPEF for each corner, and the
SDC of the func and shift modes. The port budgets that the block was
closed to are those of the specification's Ports table, counted from
the mean clock arrival at the block's registers. The clock and port
tables below come from the record run W18 of release 1.3 on the base
(runs/runs.rst); the respin's run W19 gave the same figures within 1
ps. Release 1.5 adds the memory test's clock gates, and its record run
W28 puts the mean register arrival at 2.432 ns at the slow corner and
1.032 ns at the fast one, with 0.226 ns of skew and the 64 macro clock
pins, the BIST ones included, 0.774 to 0.929 ns ahead
(runs/clock_release_1_5.rst). Release 1.6 put it at 2.478 ns with
0.225 ns of skew (runs/clock_release_1_6.rst). Release 1.7 is a new
layout of the mended RTL. Its record run W44 puts the mean register
arrival at 2.507 ns at the slow corner and 1.084 ns at the fast one,
with 0.214 ns of skew and the macro clock pins 0.833 to 0.939 ns ahead
(runs/clock_release_1_7.rst), and the section Port timing of release
1.7 below gives its ports in both modes. The older tables in this section stay for comparison.

Clock and port timing
---------------------

``clk`` is the only clock pin. The block's own tree gives the register
arrivals below, against the 3.0 ns that the receivers and the combiner
on the same root allow. Macro clock pins are clocked 0.65 to 0.91 ns
ahead of the registers on purpose (slow corner), and the registers'
arrivals lie within 0.220 ns of each other there; the chip sees only the
register arrival at the ports. In shift mode the tester drives the scan
clock on ``clk``.

.. list-table::
   :header-rows: 1

   * - corner
     - mean register arrival (ns)
     - skew at the port registers (ns)
     - output setup slack, ``cand_*`` (ns)
     - output hold slack, ``cand_*`` (ns)
   * - slow, 1.08 V, 125 C
     - 2.053
     - 0.093
     - 3.040
     - 0.481
   * - typical, 1.20 V, 25 C
     - 1.315
     - 0.048
     - 3.366
     - 0.299
   * - fast, 1.32 V, -40 C
     - 0.901
     - 0.046
     - 3.530
     - 0.195

The inputs were closed to 3.7 ns of external delay on the links and
3.3 ns on ``sync`` and ``rst_n``, and the outputs to 4.2 ns on the
candidates, all against the port clock. The worst internal setup slack
is +0.771 ns at the slow corner and the worst hold slack +0.070 ns at the
fast corner. The Liberty views carry the port arcs at each corner, and
were written from an SDC without the driving cell, so they count no
driver delay into the clock pin.

Reset
-----

``rst_n`` is synchronous and must be low for at least 272 cycles of
``clk`` with the clock running. A power-on reset may hold it low from
the first clock edge: 272 low samples initialize the block from any
state of its registers and memories, with no high sample needed first.
The sequence resets every register for four cycles, clears every word
of the twelve bank memories in 256 cycles, and drains the pipelines in
twelve more. A reset held longer repeats the clear, which is harmless.
The block leaves reset at the first edge that samples ``rst_n`` high,
and a link word presented in that cycle is taken. A later reset that is
released early still ends 272 cycles after its first low sample. A
reset from power-up shorter than 272 cycles leaves the block
uninitialized.

Links
-----

Each link must deliver epoch word N between 2 and 64 cycles after sync
pulse N, the two links' epoch words N within 8 cycles of each other, and
at most eight configuration words a window. Within these rules, and
with both links sending in every cycle for at most 1,024 cycles at a
time, with idle cycles enough between such bursts for each link's
backlog to drain, no word is dropped at the link receiver, and markers
are at least 448 cycles apart. Longer traffic at that rate can fill a
skew queue, whose link then loses hits and configuration words, counted
as its errors. The sync period must be at least 512 cycles. A hit that finds the
block idle has all of its candidates out within 20 cycles; candidates
that cannot leave by then are dropped and counted in the status word
(specification, section Latency).

Power
-----

At the workload (the testbench's workload run at 120.24 MHz, typical
corner, func mode, routed parasitics) the block draws 96.9 mW in both
revisions (runs W18 and W19): 62.3 mW in the sixteen macros, 20.4 mW in
the flip-flops, 10.2 mW in the clock tree and 4.1 mW in the other logic.
Release 1.2 drew 95.5 mW there and release 1.1 134.3 mW. The macros' share follows from the
banks' accesses and moves with the hit rate; most of the rest is the
clock of the registers that load in the cycle, since the registers that
hold their value are behind clock gates.

TopMetal1 carries the supply straps, 2.2 um wide on a 75.6 um pitch,
VSS first at x = 23.68 um and VDD 37.8 um to its east. TopMetal2 belongs
to the chip. The macros' array supply is joined to VDD inside the block.
Sign-off judges the static drop with the supply fed where chip straps on
TopMetal2, running east to west on a 150 um pitch from y = 75 um, would
cross the TopMetal1 straps (872 feed points). The drop was also computed
for coarser chip grids on release 1.0's layout R5 at its workload power
(134 mW), by ``make drop_sensitivity``, and was not repeated on the
layouts of releases 1.2 and 1.3, whose sign-off drop is 0.150% at
95.5 mW (run W14) and 0.159% at 96.9 mW (run W18):

.. list-table::
   :header-rows: 1

   * - feed pattern
     - feed points (VDD / VSS)
     - VDD drop
     - VSS drop
   * - TopMetal2 straps at 150 um from y = 75 um (sign-off)
     - 432 / 440
     - 0.143% (1.72 mV)
     - 0.081% (0.97 mV)
   * - TopMetal2 straps at 300 um from y = 150 um
     - 216 / 222
     - 0.146% (1.75 mV)
     - 0.100% (1.20 mV)
   * - north and south ends of the TopMetal1 straps only
     - 72 / 72
     - 0.824% (9.89 mV)
     - 1.073% (12.90 mV)

Every pattern tested keeps the block within the 3% limit, so the
coarsest one, a chip ring along the north and south edges that reaches
both ends of every strap, is enough for the block alone. Its worst drop
is on VSS at the east edge near mid-height. The chip's own drop adds to
these figures, so the chip's share of the 3% is what remains after the
block's drop for the feed pattern that the chip uses. The runs are
build/signoff/drop-pitch150, drop-pitch300 and drop-ends on layout R5,
the layout that W6 signed off.

Fill and density
----------------

The block carries no metal, Activ or GatPoly fill. Its rows are closed
with the kit's filler cells, which draw Activ and GatPoly, and the
sixteen SRAM macros are the kit's layouts as delivered. Fill and the
kit's density rules belong to the chip. They are checked on the chip's
GDS after the chip's fill, with this block merged in as a hard block
that brings no fill of its own.

The chip's fill may use these layers over the block, at the kit's fill
distances from the block's shapes:

- TopMetal2 over the whole block, which draws nothing there
- TopMetal1 between the supply straps
- Metal5 between the grid straps and the signal wires, over the macros
  as well
- Metal1 to Metal4, Activ and GatPoly outside the outlines of the
  sixteen macro instances

Fill must stay out of the macro outlines on Metal1 to Metal4, Activ and
GatPoly, because the macros are the kit's finished layouts and their
LEF views block Metal1 to Metal4. The GDS draws no no-fill shapes, so
the chip's fill must take these outlines from the instances of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_2P_512x32_c2_bm_bist``
itself. The block's parasitic and timing views were extracted without
fill, so the chip should time the block with its fill in. The block's
worst setup slack is +0.771 ns at the slow corner (run W18).

Alone, the block reaches the densities below (run D2, ``make density``
on release 1.3's base, the kit's density deck through the sign-off
command). Each global density is taken over the whole die of
4,975,068 um2, macros included. The windows are 800 x 800 um on a
400 um step, 24 in all. The block is below every minimum on Activ and
the metals and above no maximum, so ``make density`` fails on it.
LBE.i and the slit rules (Slt.i) pass, since the block draws no LBE and
no metal plate that needs slits.

.. list-table::
   :header-rows: 1

   * - layer
     - density of the block
     - global rule
     - 800 um windows
     - window rule
   * - Activ
     - 32.60%
     - 35 to 55% (AFil.g, AFil.g1)
     - all 24 within
     - 25 to 65% (AFil.g2, AFil.g3)
   * - GatPoly
     - 21.37%
     - at least 15% (GFil.g)
     -
     -
   * - Metal1
     - 25.85%
     - 35 to 60% (M1.j, M1.k)
     - 23 within, 1 at 24.94%
     - 25 to 75% (M1Fil.h, M1Fil.k)
   * - Metal2
     - 18.03%
     - 35 to 60% (M2.j, M2.k)
     - all 24 below, 13.78% to 21.62%
     - 25 to 75% (M2Fil.h, M2Fil.k)
   * - Metal3
     - 20.66%
     - 35 to 60% (M3.j, M3.k)
     - all 24 below, 16.11% to 24.95%
     - 25 to 75% (M3Fil.h, M3Fil.k)
   * - Metal4
     - 20.00%
     - 35 to 60% (M4.j, M4.k)
     - all 24 below, 16.23% to 23.46%
     - 25 to 75% (M4Fil.h, M4Fil.k)
   * - Metal5
     - 10.71%
     - 35 to 60% (M5.j, M5.k)
     - all 24 below, 8.35% to 13.94%
     - 25 to 75% (M5Fil.h, M5Fil.k)
   * - TopMetal1
     - 5.86%
     - 25 to 70% (TM1.c, TM1.d)
     -
     -
   * - TopMetal2
     - 0%
     - 25 to 70% (TM2.c, TM2.d)
     -
     -

The sparsest window, x 0 to 800 um and y 400 to 1,200 um, holds the
west strip and the link receiver between the hit buffer macros. The
respin, which differs only in the wires and vias of Metal1 to Metal5,
was not measured.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with
``scan_en`` high, about 1,190 flip-flops each. Outside shift mode the
scan outputs read 0. The clock gates' test enable is ``scan_en``. The
spare flip-flops are in no chain. The respin adds no flip-flop and
changes no chain. The memory test's registers are in the chains like
every other flip-flop.

Memory test
-----------

From release 1.5 every SRAM macro has a built-in test (specification,
section Memory test). The chip starts it by sending, on either link, a
configuration word to register address 0x20 with data 0xB00 (key
4'b1011, no option). The block processes every word merged ahead of it,
drops and counts every word behind it, tests all macros in parallel and
sends three words of type 11 on the candidate port:

.. list-table::
   :header-rows: 1

   * - word
     - ``cand_data[47:44]``
     - what the chip reads
   * - 0
     - 4'b1100
     - fail bit of each macro in bits 43:28, signature in 27:12 (16'h755E
       in ``htt``, 16'h21DD in ``htt8``), first failing macro in 11:8,
       any failure in bit 7, its phase in 6:5
   * - 1
     - 4'b1101
     - words dropped at the link receiver in bits 43:28
   * - 2
     - 4'b1110
     - failing lanes of the first failing macro in bits 43:12

A macro passes when its fail bit is 0 and the signature has the
product's value; a signature that differs means the test itself did not
run as designed. The last result word is loaded 15,834 cycles (131.7
us) after the start word in ``htt`` and 18,658 cycles (155.2 us) in
``htt8``, plus the drain of the words ahead of it. The block then
resets itself for 272 (528) cycles, ignoring link words, keeps its
configuration and starts again at window 0, as after a reset, so the
chip can run the test between runs without reloading the configuration.
The links should be quiet from the start word until the restart ends,
since every word in that time is lost. The count in word 1 covers the
words sampled up to 12 edges before the first result word is loaded,
and words after that and during the restart are lost without being
counted. A reset by ``rst_n`` stops the test. Result words already
loaded by the edge after its first low sample are sent, and none
after.

The test covers the arrays (stuck, transition, coupling and address
faults) through the BIST ports and the functional address, enable and
data pins as the design uses them. It does not cover port B's read
path, the pins tied in the design (port A's data pins of the hit buffer
and, in ``htt``, of the banks), the delay and bit-mask pins, or the
BIST input select passing the functional inputs in BIST mode. Scan
does not reach the macros; while ``scan_en`` is high the BIST enables
are held low, and a scan load leaves the macros' contents undefined.
The option bits 7:0 of the start word make chosen collars expect the
complement of the data, for a check of the test logic itself on a good
part; they are not needed in production.

Spare cells and the respin
--------------------------

Spare cell groups (flip-flops, NAND, NOR, multiplexers, inverters and
ties, 123 groups and 2.96% of the cell area in release 1.5, run W28) lie
in every bank channel and through the vote generator and peak finder;
runs/spare_map.rst lists them. The respin takes 32 of them
(runs/respin_spare_map.rst): 22 for the adjacent-beta suppression and
10 for the TOT cut, which leaves the memory test's vote slots ungated.
The others are free for a later metal-only change. The spare
flip-flops are on the free-running clock.

The respin differs at the ports only in which candidates it sends: a
crossing bin whose neighbouring beta bin holds an equal or higher count
is suppressed, and a hit with a TOT field below 2 votes in no bank. The
ports, their timing within the figures above, the reset, the status
word and the scan chains are the same. doc/interface.rst, section
Respin revision, lists the cases.

Eight-bank derivative
---------------------

The derivative ``htt8`` is delivered as a hard macro of its own, 2,673.60
x 1,791.72 um, in the same two revisions, for sectors whose hit rate
stays under 20 Mhits/s. Its ports, their names, sides, layers and
budgets, the supply pins, the scan test and the respin's changes are
those of ``htt``, and everything above holds for it except what this
section states. ``make LEVEL=htt8 views`` writes its views into
``build/htt8/views/base`` and ``build/htt8/views/respin``. The figures
come from the record run W22 of release 1.4 on the base (runs/runs.rst);
the respin's run W23 gave the same clock and port figures within 1 ps.
In release 1.5 (record run W30) the mean register arrival is 2.059 ns
at the slow corner and 0.877 ns at the fast one, with 0.242 ns of skew
and the 48 macro clock pins 0.836 to 0.908 ns ahead
(runs/clock_release_1_5_htt8.rst), and 2.036 ns in release 1.6
(runs/clock_release_1_6_htt8.rst). In release 1.7 (record run W46) the
mean register arrival is 2.163 ns at the slow corner, with 0.231 ns of
skew and the 48 macro clock pins 0.749 to 0.856 ns ahead
(runs/clock_release_1_7_htt8.rst), and its ports are tabled in the
section Port timing of release 1.7. ``rst_n`` also reaches the reset
control's ``sweep_valid`` register through two gates, within the same
input budget of 3.3 ns.

.. image:: layout_htt8.png
   :width: 500
   :alt: routed layout of the derivative's base revision, run W38

It carries twelve RM_IHPSG13_2P_512x32_c2_bm_bist macros and no
256x32 macro: the ring's four in the west column and the eight banks in
two columns of two facing pairs, with the vote generator and the peak
finder in the channels between the columns. The layout shows the core
of 2,653.44 x 1,769.04 um at 51.4% utilization on the synthesized
netlist and 57.7% after routing.

.. list-table:: Clock and port timing of ``htt8``
   :header-rows: 1

   * - corner
     - mean register arrival (ns)
     - output setup slack, ``cand_*`` (ns)
     - output hold slack, ``cand_*`` (ns)
   * - slow, 1.08 V, 125 C
     - 2.102
     - 2.259
     - 0.592
   * - typical, 1.20 V, 25 C
     - 1.348
     - 2.909
     - 0.344
   * - fast, 1.32 V, -40 C
     - 0.921
     - 3.266
     - 0.213

The registers on the port paths lie within 0.138 ns of each other, all
registers within 0.221 ns at the slow corner, and the macro clock pins
lead the mean register arrival by 0.769 to 0.908 ns there. The worst
internal setup slack is +1.328 ns at the slow corner and the worst hold
slack +0.069 ns at the fast corner. The candidate output register is
loaded straight from the peak finder's suppression stage, so the
derivative's output setup slack is 0.78 ns below the 12-bank block's
and still leaves 2.26 ns against the 4.2 ns budget.

``rst_n`` must be low for at least 528 cycles, which clears the 512
words of each bank. A hit that finds the block idle has all of its
candidates out within 20 cycles, and a lone hit keeps up to 13 records,
where the 12-bank block keeps 11 (interface specification, section
Eight-bank derivative). The sustained rate is one hit every six cycles,
20.00 Mhits/s at the shortest sync period of 512 cycles, with no
margin, so a sector that sends hits faster fills the ring and drops
hits, counted in the status word. The eight scan chains hold about
1,011 flip-flops each.

At its own workload (85 hits and one marker every 511 cycles, the
derivative testbench's workload run) the derivative draws 78.05 mW
(W22): 55.02 mW in the twelve macros, 12.40 mW in the flip-flops,
7.48 mW in the clock tree and 3.16 mW in the other logic. By unit the
banks take 62.15 mW with their macros, the link receiver 4.04 mW, the
hit buffer 2.23 mW, the vote generator 1.87 mW and the peak finder
1.62 mW (runs/power_release_1_4_htt8.rst). The 12-bank block draws
96.92 mW at its own workload, at 30 Mhits/s. The static drop is
0.117% (1.40 mV) with the supply fed at 848 points on the TopMetal1
straps, which lie as in ``htt``: VSS first at x = 23.68 um and VDD
37.8 um to its east, on a 75.6 um pitch.

Fill and density are left to the chip as for ``htt``, with the same
layers open to the chip's fill outside the outlines of the twelve
``RM_IHPSG13_2P_512x32_c2_bm_bist`` instances. Alone, the derivative's
base reaches these global densities (run D3), below every minimum on
Activ and the metals and above no maximum:

.. list-table::
   :header-rows: 1

   * - layer
     - density of ``htt8``
     - global rule
     - 800 um windows below the window rule
   * - Activ
     - 32.72%
     - 35 to 55%
     - none
   * - GatPoly
     - 22.01%
     - at least 15%
     -
   * - Metal1
     - 25.77%
     - 35 to 60%
     - none
   * - Metal2
     - 18.73%
     - 35 to 60%
     - all 24
   * - Metal3
     - 21.41%
     - 35 to 60%
     - 19 of 24
   * - Metal4
     - 21.24%
     - 35 to 60%
     - 21 of 24
   * - Metal5
     - 10.26%
     - 35 to 60%
     - all 24
   * - TopMetal1
     - 5.81%
     - 25 to 70%
     -
   * - TopMetal2
     - 0%
     - 25 to 70%
     -

Port timing of release 1.7
--------------------------

Each port group of the four final layouts of release 1.7 was timed in
func and shift mode at the slow, typical and fast corners, one mode and
corner a session, on the layout's extracted wires (``make port_tables``,
record layouts W44 to W47). The budget is the external delay of the
specification's Ports table against the mean register arrival, and the
slack is the worst over the three corners, with that corner named.
``scan_en`` is held constant in both modes, and ``scan_out`` in func
mode, so they have no timed path there ("held"); ``make
scan_enable_timing`` times ``scan_en`` across the change of mode.

.. include:: ../runs/port_timing_release_1_7.rst

