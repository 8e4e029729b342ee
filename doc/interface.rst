Interface
=========

Every port is sampled or driven at the rising edge of ``clk``. The field
layouts of link words, configuration registers, markers, candidates and
status words are those of the specification (doc/plan.rst), which this
document completes with the port protocol and the outcome wherever two
requests meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 120.24 MHz in func mode, 50 MHz in shift mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 272 cycles
   * - ``sync``
     - in
     - 1
     - sync pulse, one cycle high per epoch, at least 512 cycles apart
   * - ``link0_valid``, ``link1_valid``
     - in
     - 1
     - a word is present on the link in this cycle
   * - ``link0_data``, ``link1_data``
     - in
     - 32
     - link word
   * - ``cand_valid``
     - out
     - 1
     - a candidate or status word is present in this cycle
   * - ``cand_data``
     - out
     - 48
     - candidate or status word
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in func mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 in the RTL

Links and candidates are valid-only: the block never stalls a link, and
the track combiner takes every word that ``cand_valid`` marks. A word is
taken at each edge where its valid is high. The link data ports are
don't care while their valid is low. ``cand_data`` is all zeros in every
cycle in which ``cand_valid`` is low, from the third edge of the reset
that initializes the block.

Normal operation
----------------

Each link delivers, for every sync pulse N, one epoch word with number
N, between 2 and 64 cycles after the pulse, and the two links' epoch words N
arrive within 8 cycles of each other. A window carries at most eight
configuration words. The hits and configuration
words that follow it on that link belong to window N. The block merges
the links into one stream. In one cycle the merged stream takes either
one marker, made from the two links' epoch words, or up to two words,
link 0's ahead of link 1's. The hit buffer, the vote generator and the
peak finder keep that order.

Every hit votes with the working configuration of its window. Every
window change produces one status word, after every candidate of the
old window and ahead of every candidate of the new one. The first
window after reset is window 0 with tag 0, and the first status word
carries tag 1.

A candidate is sent when a vote raises a beta counter of one slope and
intercept to ``THRESHOLD`` (a crossing), unless the ghost table of the
window suppresses every crossing bin of that vote. One vote gives at
most one candidate, whose beta bin is the lowest bin sent and whose
bins-sent field lists all the bins that it stands for.

Requests that meet
------------------

A queue counts as full at the start of a cycle; a pop in the same
cycle does not make room.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - hit, configuration or type-11 words on both links in one cycle
     - link 0's word enters the stream ahead of link 1's
   * - epoch words on both links in one cycle
     - one marker; no other record is taken from either link in that
       cycle
   * - epoch word on one link only
     - that link waits behind its epoch word in its 32-word skew queue;
       the other link's words enter the stream until its own epoch
       word arrives, and the marker follows them
   * - a word after a link's epoch word, with the other link still in
       the old epoch
     - it belongs to the new window, after the marker
   * - skew queue with one free entry
     - an arriving hit or configuration word of that link is dropped
       and counted as that link's error; an epoch word is written
   * - epoch word at a full skew queue (the kept entry holds an earlier
       epoch word of that link)
     - the new word replaces it, and the earlier word is counted as a
       discarded epoch word of its link in the status word of the new
       word's window
   * - epoch words with different numbers at both queue heads
     - the lower number is discarded and counted as an error of its
       link; the other waits for its match. The pair stays one cycle
       for the compare, and the lower word leaves at the end of the
       next cycle, so its link's next word can merge two cycles after
       the heads met
   * - first epoch word after reset
     - loads the epoch count; no error is counted for it
   * - two configuration words to one register in one cycle
     - both are written to the shadow register in stream order, so link
       1's value is the one that the next marker copies
   * - a configuration word beside a marker
     - a word ahead of its link's epoch word N is copied at marker N and
       holds from window N; a word after it holds from window N+1
   * - a configuration write in mid-window
     - the working register changes at the next marker; the rest of the
       window runs on the old value
   * - sync pulse and epoch word presented in one cycle
     - the epoch word is compared with the count before that pulse, and
       the count then increments; the compare never stops a marker
   * - a vote followed in the next cycle by a clear slot on the same
       word
     - the clear slot's result stands: zero counts and the new tag
   * - a clear slot followed in the next cycle, or the one after, by a
       vote on the same word
     - the vote adds to the cleared word, so its counters become 0 or 1
   * - votes of two hits on one word
     - they are at least four cycles apart, because the word address
       holds the phase; each sees the other's result
   * - crossings in several banks in one cycle
     - candidates leave in bank order, lowest first, one a cycle, and
       each is suppressed against the candidates already sent
   * - a hit crossing in adjacent slope bins 4b+3 and 4b+4, same beta,
       in intercept bins at most one apart (always when L ``GAIN`` is at
       most 16)
     - slope 4b+4 (bank b+1, phase 0) is voted three cycles earlier, so
       it is sent and slope 4b+3 is suppressed. With the intercept bins
       two or more apart neither suppresses the other.
   * - several beta bins of one word crossing in one vote
     - one candidate, beta bin the lowest, bins-sent lists them all
   * - adjacent beta bins crossing together (a tie)
     - one candidate for the lower bin; both are in bins-sent
   * - a crossing adjacent to an earlier candidate of the window, same
       beta bin
     - suppressed; nothing is sent or counted
   * - a crossing at the same slope and intercept as an earlier
       candidate, in a bin that the earlier one did not hold
     - sent as a new candidate
   * - 33rd candidate of a window
     - not sent; counted in the status word's drop count
   * - bank record queue (four crossing records) or order queue full
     - the crossing record is dropped and counted; window-change
       records are never dropped
   * - a lone hit whose records in phases p to 3 number more than
       11 - p for some phase p
     - its records are kept in phase and bank order while their
       arbitration edge stays within edge 18; the rest are dropped when
       they arrive and counted, and no candidate loads the output
       register after edge 20
   * - a hit taken while records of an earlier hit are still queued
     - its records are kept only while they can be arbitrated by the
       16th edge after its take; the rest are dropped on arrival and
       counted
   * - a record of the new window dropped while a window change is
       queued ahead of it
     - it counts in the status word that closes its own window, the
       one sent at the next window change
   * - a marker while the peak finder still works on the previous
       window change
     - the vote generator holds the marker until that change is done
   * - ring with 16 or fewer free entries
     - hits are dropped and counted; configuration words are written
       while more than 8 entries are free; markers are always written
   * - two hits that find 17 free ring entries in one cycle
     - link 0's hit is written and link 1's is dropped
   * - a word arriving while the ring is empty but a word is still in
       its read pipeline or output queue
     - it is queued behind that word, never bypassing it
   * - a crossing record dropped at a full queue while a window change
       is queued ahead of it
     - it counts in the status word that closes its own window, the
       one sent at the next window change
   * - the status word and a candidate of the new window
     - the status word leaves first; the ghost table is cleared at the
       edge at which the status word is loaded
   * - counter already at 7
     - it stays at 7; it crosses only when ``THRESHOLD`` is reached
       from below
   * - ``THRESHOLD`` 0
     - no crossings, no candidates; status words are sent as usual

Counters in the status word saturate at 255 and start from 0 in each
window. A link's errors are counted in that link's own stream, between
its epoch words.

Reset
-----

A reset starts at the first edge at which ``rst_n`` is sampled low. At
power-up ``rst_n`` may be low from the first clock edge on: a reset of
at least 272 cycles initializes the block from any state of its
registers and memories, with no high sample needed before it, and a
shorter one from power-up leaves the block's state undefined. While
``rst_n`` is sampled low, link words are ignored, ``cand_valid`` is low
after the second edge that follows the first low sample, the epoch
count and window number return to 0, and the configuration registers
return to their defaults. Words held in the skew queues, the ring, the
vote generator and the peak finder are lost. The epoch count is loaded
again from the first epoch word after the reset, so the block takes up
a running link stream without losing its window alignment. After the
first four cycles the clear sweep writes zero counts with tag 0 into
every word of every bank; while ``rst_n`` stays low beyond 272 cycles
the sweep is repeated.

A reset of at least 272 cycles ends at the first edge at which
``rst_n`` is sampled high, and a word presented on a link in the cycle
that ends at that edge, with ``rst_n`` high, is taken as at any later
edge, and a start word there starts the memory test. If ``rst_n``
rises earlier, the block stays in reset and ignores link words until
272 cycles after the last low sample that followed a high one, exactly
as if the reset had had the minimum length. Taking ``rst_n`` low again
during that time starts the reset over at that low sample, and a reset
that starts one cycle after another ends is a new reset of its own.

Sync pulses during reset are ignored.

Scan test
---------

In test the tester drives ``clk`` with the scan clock, in cycles of
20 ns that start with the rising edge, and changes every input within
the first 5.0 ns of a cycle. While ``scan_en`` is high the eight chains
shift one bit at each rising edge and every clock gate is open. Between
two loads the tester takes ``scan_en`` low for one capture edge, with a
cycle without a clock pulse on either side of it.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``clk``
     - ``scan_en``
   * - n
     - last shift edge of a load
     - 1
   * - n+1
     - no pulse
     - falls within 5.0 ns of the start
   * - n+2
     - capture edge
     - 0
   * - n+3
     - no pulse
     - rises within 5.0 ns of the start
   * - n+4
     - first shift edge of the next load
     - 1

``scan_en`` changes one scan clock period after the last edge, and the
next edge comes one period after the change, two after the last edge.
The capture edge is a single pulse in the 20 ns cycle of the scan
clock, and there is no capture at speed. The functional paths from the
last shift edge to the capture edge get 40 ns, which the func mode's
period of 8.3167 ns covers. At the capture edge the gates follow their
own enables.

The 5.0 ns is the latest change that the setup side allows. The hold
side allows a change at the edge itself: both modes time every data
input's hold from a minimum input delay of 0 ns, so ``scan_in`` may
change at a shift edge and the other inputs at the capture edge.

The change leaves ``scan_en`` 20 - 5.0 = 15.0 ns to go from the port to
every scan enable and test enable before the next edge reaches the
``clk`` port. The allowance at a pin is that time less the pin's setup
time (at most 0.78 ns in the slow corner's tables) and the 0.25 ns
setup uncertainty, plus the clock's arrival at the pin, so it is at
least 13.97 ns. On the hold side the change comes 20 ns after the edge
before it, and it must not reach a pin before that edge's clock has
arrived there and the pin's hold time and the 0.05 ns hold uncertainty
have passed. The cycle without a pulse is needed for that. A change
from 0 ns after the last shift edge, in that edge's own cycle, would
reach 4,001 of the base layout's 9,724 scan and test enables too early
at the fast corner, by up to 0.565 ns (run T1).

On the final layouts of release 1.3, in both revisions, ``scan_en``
reaches every pin within 2.94 ns of the change, at the slow corner with
the port drive and derates of the shift mode (run T2, part of W18 and
W19). Counted without any clock arrival, the allowance would still
leave 15.0 - 0.78 - 0.25 - 2.94 = 11.03 ns. With each pin's own clock
arrival the worst margin is 13.26 ns, at the test enable of the link
receiver's epoch-count gate, whose early clock pin gives the smallest
allowance (15.23 ns).
The earliest arrival at the fast corner, 0.22 ns, leaves 19.41 ns of
hold margin.

Respin revision
---------------

The respin revision (section Respin changes of the specification)
differs from the base at the candidate port only, and in two ways. The
ports, their timing, the reset and the status word's layout are the
same.

.. list-table::
   :header-rows: 1

   * - input
     - base revision
     - respin revision
   * - a crossing bin b whose neighbour b-1 or b+1 is in the word's
       profile P (a count at or above ``THRESHOLD``)
     - bin b is sent unless the ghost table holds it
     - bin b is suppressed; it is not in bins-sent and not entered into
       the ghost table
   * - two adjacent bins crossing together, no other bin left
     - one candidate for the lower bin, both in bins-sent
     - no candidate
   * - a crossing bin with no neighbour in P (bins 0 and 7 have one
       neighbour each)
     - sent
     - sent, as in the base
   * - a hit whose TOT field (bits 7:0) is 0 or 1
     - votes like any hit
     - votes in no bank: it raises no crossing and changes no count,
       but still takes its four vote cycles
   * - a hit whose TOT field is 2 or more
     - votes
     - votes, as in the base
   * - clear slots of a window change and the clear sweep of a reset
     - clear their words
     - clear their words, as in the base

A candidate's beta bin is the lowest bin of bins-sent in both
revisions, so under the adjacent-beta rule it can differ from the
lowest crossing bin. The peak-drop count of the status word counts no
suppressed crossing in either revision.

Memory test
-----------

The memory test (specification, section Memory test) is started by a
configuration word to register address 0x20 whose data field carries
the key 4'b1011 in bits 11:8 and the options in bits 7:0. A word to
0x20 with another key is ignored.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start word on link 0
     - every word behind it is dropped and counted, link 1's word of
       that cycle included
   * - start word on link 1 with a hit or configuration word at link
       0's head in the same cycle
     - link 0's word is merged and processed; every word behind the
       start word is dropped and counted
   * - start word on link 1 with an epoch word at link 0's head
     - the start word is merged alone; the epoch word stays in its
       queue and is dropped and counted, so no marker is formed for it
   * - start word in a window with hits, markers or configuration
       words ahead of it
     - those are processed and their candidates and status words sent
       before the test begins
   * - start word right behind an epoch word on its link, the other
       link's epoch word not yet arrived
     - the start word waits behind the epoch word as any word does; the
       marker is formed when the other link's epoch word comes, and the
       start word is merged after it
   * - two configuration words in one cycle, one of them the start
       word
     - a word ahead of the start word is written as usual and holds
       from the first window after the restart; a word behind it is
       dropped and counted
   * - start word sampled at the first high sample of a reset or of
       the restart
     - the test runs, its result words at the same edges after the
       start word as for a later start word
   * - start word sampled while ``rst_n`` is low or during the restart
     - ignored, as every link word is in reset
   * - a second start word during the test
     - dropped and counted
   * - words and sync pulses from the start word until 12 edges before
       the first result word
     - dropped and counted (words) or ignored (sync pulses); the count
       saturates at 65,535
   * - ``rst_n`` low during the test or the restart, first low sample
       at edge e
     - the test stops; result words loaded by edge e + 1 are sent and
       none after; the block is reset with its configuration registers
       at their defaults
   * - ``scan_en`` high during the test
     - the BIST enables are held low; shift and capture may leave any
       content in the macros and in the sequencer, and the test then
       gives an undefined result

The test ends with three result words of type 11 on the candidate
port, on three consecutive cycles, after every candidate and status
word of the words merged ahead of the start word. Their fields are those
of the specification. The block then resets itself for 272 cycles (528
in ``htt8``) from a first low sample three edges after the first result
word is loaded, ignoring link words as in a reset. The configuration
registers keep their values, and window 0 after the restart runs on the
last configuration written before the start word. The epoch count is
loaded from the first epoch word after the restart, and the first
window is window 0 with tag 0.

The last result word is loaded 15,834 cycles after the start word is
sampled in ``htt`` and 18,658 in ``htt8`` when the block is empty at
the start, plus the time that the words merged ahead of the start word
take to drain.

Eight-bank derivative
---------------------

The derivative ``htt8`` (specification, section Derivative with eight
banks) has the ports, port timing, link protocol, word formats,
configuration registers, scan test and respin changes of ``htt``.
Everything in this document holds for it except the rows below, where
it replaces the figure or rule of ``htt``.

.. list-table::
   :header-rows: 1

   * - behaviour
     - ``htt``
     - ``htt8``
   * - minimum length of a reset, and of the time in reset after a
       shorter one that follows a high sample
     - 272 cycles
     - 528 cycles
   * - vote cycles of a hit, also of a hit below the respin's TOT cut
     - 4
     - 6
   * - hits taken, with no marker or configuration word
     - one every 4 cycles, 30.06 Mhits/s
     - one every 6 cycles, 20.04 Mhits/s
   * - sustained rate at the shortest sync period (512 cycles), no
       configuration words
     - 30.00 Mhits/s
     - 20.00 Mhits/s
   * - order of one hit's candidates
     - phase ``k mod 4`` first, then bank ``k div 4``, lowest first
     - phase ``k mod 6`` first, then bank ``k div 6``, lowest first
   * - a hit crossing in adjacent slope bins at one beta bin, across two
       banks, in intercept bins at most one apart
     - 4b+4 (bank b+1, phase 0) is voted three cycles earlier and sent,
       4b+3 is suppressed
     - 6b+6 (bank b+1, phase 0) is voted five cycles earlier and sent,
       6b+5 is suppressed
   * - votes of two hits on one word
     - at least four cycles apart
     - at least six cycles apart
   * - crossing records a bank record queue holds
     - four
     - six
   * - a lone hit loses records when, for some phase p, its records in
       phases p to the last number more than
     - 11 - p (last phase 3)
     - 13 - p (last phase 5)
   * - arbitration edges of a lone hit's records, kept in phase and bank
       order
     - 8 to 18, phase p from edge 8 + p
     - 7 to 19, phase p from edge 7 + p
   * - most records kept and candidates sent for one lone hit
     - 11
     - 13
   * - earliest candidate of a lone hit
     - edge 10
     - edge 8
   * - a hit taken while records of an earlier hit are still queued
     - records kept while they can be arbitrated by the 16th edge after
       its take
     - records kept while they can be arbitrated by the 17th edge after
       its take

The latency bound is the same in both: every candidate of a hit loads
the output register by the 18th edge after the vote generator takes the
hit, edge 20 for a lone hit, and records that cannot meet it are dropped
when they arrive and counted in the status word's drop field. In
``htt8`` a candidate loads the output register one edge after its
record is arbitrated, and a record of phase p of a hit taken at edge T
reaches the peak finder at edge T + 4 + p. Of the records that arrive
in one cycle, ranked in bank order among those that find room in their
queues, the one of rank r is kept when r < 13 - p - W, where W counts
the records and window changes waiting at the start of that cycle.

A reset of ``htt8`` runs the clear sweep over 512 words of each bank,
so the rules of section Reset hold with 528 in place of 272: the block
ignores link words until 528 cycles after the last low sample that
followed a high one, a reset from power-up must last at least 528
cycles, and the sweep repeats while ``rst_n`` stays low beyond 528
cycles.
