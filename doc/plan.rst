Delayed-muon Hough track trigger (htt)
======================================

The block ``htt`` receives out-of-time muon-chamber hits from two link
receivers, votes every hit into a Hough space of 48 slope bins by 64
intercept bins by 8 beta bins, and sends a candidate to the sector track
combiner when a counter reaches threshold. The trigger processor carries
four copies, one per chamber sector, all clocked from one root at
120.24 MHz, three times the 40.08 MHz crossing rate. The block is built on
IHP SG13G2 with the kit's standard cells and two-port SRAMs, and is
implemented flat as one level named ``htt``.

This document is the specification. What is seen at the ports, and the
outcome wherever requests meet on one address or resource, is given in
the interface specification (doc/interface.rst). The reference model in
``model/`` follows both.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - clock
     - 120.24 MHz (8.3167 ns), slow corner 1.08 V, 125 C
   * - sustained rate
     - one hit every four cycles, 30.06 Mhits/s, less one cycle per
       window for the clear slot and one cycle per configuration word
   * - burst
     - 2,048 hits at up to two words a cycle
   * - latency
     - 13 cycles for an isolated hit, at most 20 (see Latency)
   * - sync period
     - at least 512 cycles
   * - minimum reset length
     - 272 cycles of ``rst_n`` low

At the shortest sync period a window holds 512 cycles, of which one is
the marker's clear slot, so 511 cycles carry votes and the rate is
30.06 x 511 / 512 = 30.00 Mhits/s.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - function
   * - reset control
     - ``htt_reset_ctrl``
     - ``u_reset_ctrl``
     - samples ``rst_n``, runs the clear sweep, extends the reset until
       the sweep has ended
   * - link receiver
     - ``htt_link_rx``
     - ``u_link_rx``
     - link input registers, decode, per-link skew queues, epoch
       alignment, marker, error counts
   * - hit buffer
     - ``htt_hit_buffer``
     - ``u_hit_buffer``
     - ring of 2,048 words in four 512x32 macros, bypass when empty
   * - vote generator
     - ``htt_vote_gen``
     - ``u_vote_gen``
     - shadow and working configuration, beta mask, intercepts, vote
       bus, clear slots, reset sweep
   * - accumulator bank
     - ``htt_accum_bank``
     - ``g_bank[0..11].u_bank``
     - one 256x32 macro, read-modify-write with forwarding, crossing
       records
   * - peak finder
     - ``htt_peak_finder``
     - ``u_peak_finder``
     - record queues, arbiter, ghost table, candidate and status words
   * - wrappers
     - ``htt_sram_2p_512x32``, ``htt_sram_2p_256x32``,
       ``htt_clock_gate``
     -
     - kit macros and the clock-gate cell

The sizing parameter ``NUM_BANKS`` is 12 for the block ``htt``. The
derivative ``htt8`` sets it to 8, which the requirements accept, and is
built, verified and signed off as a level of its own. Section
Derivative with eight banks gives what differs from the 12-bank block.

Link words
----------

Link words are 32 bits, after the event-driven TDC format described in
"The Front-end Electronic for CBM-ToF", section 2 (The CBM TOF Readout
Concept): 32-bit data words, epoch words that follow the periodic SYNC
signal, and hit words with a time stamp and the time over threshold. The
two top bits give the type.

.. list-table:: Hit word (type 00)
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 2'b00
   * - 29:27
     - layer ``L``
   * - 26:20
     - strip ``S`` (0 to 127)
   * - 19:8
     - fine time ``F``
   * - 7:0
     - time over threshold ``TOT``

.. list-table:: Epoch word (type 01)
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 2'b01
   * - 29:16
     - ignored
   * - 15:0
     - epoch number

.. list-table:: Configuration word (type 10)
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 2'b10
   * - 29:22
     - register address
   * - 21:12
     - ignored
   * - 11:0
     - data

A word of type 11 is dropped and counted as a link error.

Configuration registers
-----------------------

A configuration word writes a shadow register when the vote generator
takes it, in stream order. At each marker every shadow register is
copied into its working register, so every window runs on one setting.
Writes to other addresses are ignored. Registers return to their
defaults on reset.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - default
     - function
   * - 0x00
     - ``THRESHOLD``
     - 2:0
     - 4
     - count at which a beta counter crosses; 0 sends no candidates
   * - 0x01
     - ``BETA_TOL``
     - 11:0
     - 64
     - beta tolerance in fine-time units
   * - 0x02
     - ``GAIN``
     - 3:0
     - 4
     - intercept gain, unsigned
   * - 0x03
     - ``OFFSET``
     - 11:0
     - 0
     - intercept offset, two's complement
   * - 0x40 + 8L + b
     - ``DELAY[L][b]``
     - 11:0
     - 512 b
     - expected fine time of layer L in beta bin b

Windows, markers and epochs
---------------------------

Each link sends an epoch word at every sync period. The window boundary
in the merged stream is the point where both links have delivered their
epoch word, so a hit belongs to the window of its own link's epoch. The
link receiver holds each link in a skew queue of 32 words. A link whose
queue head is an epoch word waits there until the other link's head is
an epoch word too. If both carry the same number, both are taken in one
cycle and replaced by one marker. If the numbers differ, the lower one
(in 16-bit modular order) is discarded and counted as an error of its
link, and the other waits on. Epoch words never enter the ring. A word
of type 11 is dropped when it is taken from the link and takes no queue
entry.

One entry of each skew queue is kept for an epoch word, so an epoch word
is never dropped. A hit or configuration word that finds only that
entry free is dropped and counted as an error of its link. An epoch
word that finds its queue full takes the kept entry from the earlier
epoch word held there. The earlier word counts as discarded, and its
error count, plus one for the discard, passes to the new word, as the
merge would have done. A link's
backlog grows by one word for each cycle in which it sends a word while
its head waits, and shrinks by one for each cycle in which it sends
none. Each link must deliver epoch word N between 2 and 64 cycles after sync
pulse N, and the two links' epoch words N must arrive within 8 cycles of
each other. A burst of 1,024 cycles at one word a cycle on both links
then spans at most three epoch pairs and builds at most 24 words of
backlog on either link, so no word is dropped. A link that stops
sending epoch words stops the merge of the other link until the next
pair of matching numbers, and words dropped meanwhile are counted.

The block counts sync pulses in a 16-bit epoch count. After reset the
count is loaded from the number of the first epoch word taken on either
link, so that a reset in mid-traffic needs no realignment. Every later
epoch word is compared with the epoch count in the cycle in which it is
taken from the link, before it enters its skew queue. A sync pulse
sampled in that same cycle increments the count after the compare. A
mismatch is a link error and does not stop the word from forming a
marker.

The window number counts markers from 0 after reset. The window tag is
its low 8 bits. The first window after reset takes the words of both
links up to the first matching pair of epoch words.

Link errors of each link are counted in the link's own stream order,
from the word after its epoch word N up to its epoch word N+1, and
reported in the status word that starts window N+1. The mismatch of
epoch word N itself counts in window N. An epoch word discarded at the
merge passes its count, plus one for the discard, on to the next marker
of its link. When both links deliver their first epoch words after
reset in one cycle, link 0's loads the epoch count and link 1's is
compared with it. An error is a word of type 11,
a word dropped at a full skew queue, an epoch word with the wrong
number, or an epoch word discarded at the merge or replaced in the kept
entry.

Hit buffer
----------

Every word passes through the hit buffer in merged-stream order. Ring
entry n lies in macro n mod 4, row n / 4, so two consecutive entries are
written on two macros in one cycle. Each macro's read data is registered
at its own pins, and a select follows in the next stage.

A record takes the bypass, straight to the vote generator's input
register, only when the ring is empty, no word is in the ring's write,
read, data-register or select stages or its output queue, and the vote
generator takes a record in that cycle. If the vote generator is busy
then, the record is loaded straight into the empty output queue instead
of the ring. Otherwise it is queued in the ring. Both records of such a
cycle skip the ring: the first takes the bypass, or the output queue
when the vote generator is busy, and the second enters the output queue
behind it.

Sixteen entries are kept back from hits. Hits are written only while
more than sixteen entries are free, configuration words while more than
eight are free, and markers always; a word that is not written is
dropped and counted. An entry is free from the edge at which its read
is issued. A read is issued in each cycle in which the ring holds a
record and the output queue and the read pipeline together hold fewer
than four records. Markers come at least 448 cycles apart (each epoch
pair lies within 64 cycles after its sync pulse), the vote generator
holds a marker for at most 54 cycles (see Peak finder), and otherwise
the ring drains an entry at least every four cycles. With at most eight
configuration words a window, a configuration word or marker is
therefore never dropped. Each record is checked in stream order, so of
two hits that find 17 free entries the first is written and the second
dropped.

A queued record passes four edges before the vote generator can take
it: the ring write, the read, the read data register at the macro pins,
and the select into the output queue. The output queue holds four
records, which keeps the read pipeline full, so that queued
configuration words and markers can be taken one a cycle.

Markers in the ring carry the counts of their window:

.. list-table:: Marker record
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - 2'b01
   * - 29:24
     - 0
   * - 23:16
     - words dropped at the ring since the previous marker, saturating
   * - 15:8
     - link 0 errors
   * - 7:0
     - link 1 errors

Vote generator
--------------

The vote generator takes at most one record a cycle into its input
register.

A hit occupies four vote cycles, phases 0 to 3, on the cycles after it
is taken. Its beta mask and per-bank intercept bases are computed from
the working registers when it is taken. Beta mask bit b is set when
``|F - DELAY[L][b]| <= BETA_TOL``.

For slope bin k (0 to 47) the intercept position is

``t = 8 S + OFFSET - (k - 24) L GAIN``

in signed arithmetic. The vote is in range when 0 <= t <= 1023, and its
intercept bin is ``i = t >> 4``. In phase p, bank b receives the vote for
slope bin ``k = 4b + p`` at word address ``{p[1:0], i[5:0]}``. A bank
whose vote is out of range does nothing in that cycle.

A configuration word is taken in one cycle and writes its shadow
register. A marker is taken in one cycle and starts its window change
in a marker run: in the cycle in which it is taken when no earlier
window change is pending, and otherwise, held back with its counts in
``hold_counts``, in the cycle in which the peak finder finishes the
earlier change (see Peak finder), that is, the cycle that ends at the
second edge after the change is arbitrated. That edge loads the
change's status word into the candidate output register in ``htt``,
and follows the edge that loads it in ``htt8``. At the edge that ends
the marker run the working registers are loaded from the shadow registers and the
window number increments, so a hit taken at the next edge already uses
the new setting. In the next cycle one clear slot is issued to every
bank at word address (new window mod 256) with the new tag.

The vote bus carries a shared part (``vote_valid``, ``clear``, beta
mask, window tag, threshold, and the hit's TOT) and a part for each bank
(word address and in-range bit). ``vote_valid`` and ``clear`` are
separate nets. The TOT field has no function in the base revision and
is kept, with its register, up to the stage that drives ``vote_valid``.

Accumulator bank
----------------

Each 32-bit word holds eight 3-bit saturating beta counters and an 8-bit
window tag. The tag sits in the middle of the word, next to the macro's
address and control pins.

.. list-table:: Bank word
   :header-rows: 1

   * - bits
     - field
   * - 31:20
     - counters 7 to 4, 3 bits each, counter 7 highest
   * - 19:12
     - window tag
   * - 11:0
     - counters 3 to 0, 3 bits each, counter 3 highest

A source word whose tag differs from the slot's tag is read as all
counters zero, whether it was forwarded or read from the macro. A vote adds one to every counter whose beta mask bit is set,
saturating at 7, and writes the slot's tag. A clear slot writes zero
counts and the slot's tag.

The vote bus register drives port A's address. Port A reads at the next
edge, the read data is registered at the macro pins one edge later, and
the update stage writes port B at the following edge, from the update
logic directly. The update takes its source word in this order: the
result of the previous cycle if its address matches, else the result of
two cycles before if its address matches (its write and this read met
on one edge, where the macro gives no defined data), else the
registered read data. Address compares are made one stage early and
registered. Every vote and clear slot is therefore seen by the next slot
to the same word, in any cycle.

A crossing is a beta bin whose count before the update is below
``THRESHOLD`` and after it equals ``THRESHOLD``. The profile is the set
of bins at or over ``THRESHOLD`` after the update. With ``THRESHOLD`` 0
there is no crossing and the profile is empty. A vote with at least one
crossing sends the peak finder a crossing record (window tag, word
address, crossing mask, profile). A clear slot from a marker sends a
window-change record with the new tag in the same cycle from every
bank.

A counter crosses at most once per window, because counts only rise
within a window and the threshold does not change until the next
marker.

Tag alias and scrub
~~~~~~~~~~~~~~~~~~~

Word address a of every bank is cleared at each window whose number is
a mod 256, by that marker's clear slot and ahead of the window's first
vote. A word last written in window w is therefore rewritten before
window w + 256 votes, and a stale tag cannot alias.

Peak finder
-----------

Each bank has a queue of four crossing records and one further entry
kept for a window-change record. An order queue of 16 entries records,
for each cycle in which any bank sent a record, the set of banks that
did; one entry is kept for a window change. The arbiter serves the
banks of the oldest order entry, lowest bank first, one record a cycle,
so records are served in vote order and, within one vote cycle, in bank
order. A crossing record that finds its bank queue full, or the order
queue holding 15 entries, is dropped and counted, and so is a record
that could not be arbitrated by its hit's deadline (section Latency).

For a crossing record of slope k = 4b + p and intercept i, with
crossing mask C and profile P, the suppression stage forms the mask S
of beta bins held by ghost table entries within one slope bin and one
intercept bin of (k, i), itself included. R = C and not S. If R is zero
the record is suppressed. Otherwise a candidate is sent with the lowest
beta bin of R, and (k, i, R) is entered into the ghost table. The ghost
table holds 32 entries and is cleared at each window change, so at most
32 candidates are sent in a window. A crossing that would be sent while
the table is full is dropped and counted.

When the oldest order entry is a window change, every bank queue has a
window-change record at its head. They are popped together, and when
the change reaches the suppression stage the ghost table is cleared,
the window tag moves on and the status word is loaded into the output
register, behind every candidate of the old window. A marker held back
in the vote generator then starts its marker run. A window change waits for at most
12 x 4 crossing records ahead of it, and the clear slot takes about six
edges to reach the arbiter, which bounds the marker hold at 54 cycles.
Markers come at least 448 cycles apart, so in operation within the link
timing rules a marker is never held.

A drop counts in the window of the dropped record. A crossing record
that arrives after a window-change record has entered the queues, and
is dropped before that change is popped, counts in the new window.

Candidate words
---------------

.. list-table:: Track candidate (type 01)
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - 2'b01
   * - 45:38
     - window tag
   * - 37:32
     - slope bin k
   * - 31:26
     - intercept bin i
   * - 25:23
     - beta bin, the lowest bit of R
   * - 22:15
     - beta profile P
   * - 14:7
     - bins sent, R
   * - 6:0
     - 0

.. list-table:: Status word (type 10)
   :header-rows: 1

   * - bits
     - field
   * - 47:46
     - 2'b10
   * - 45:38
     - tag of the new window
   * - 37:30
     - words dropped at the ring in the old window
   * - 29:22
     - crossing records dropped at a full queue or past their
       deadline, and crossings not sent at a full ghost table, in the
       old window, saturating
   * - 21:14
     - link 0 errors of the old window
   * - 13:6
     - link 1 errors of the old window
   * - 5:0
     - 0

Latency
-------

The latency of a hit is counted from the edge at which the link input
register takes it (edge 0) to the edge at which the candidate output
register loads its candidate.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - link input register
   * - 1
     - decode, merge, marker (record register)
   * - 2
     - vote generator input register (bypass), beta mask and bases
   * - 3 to 6
     - vote bus, phases 0 to 3
   * - 4 to 7
     - SRAM read
   * - 5 to 8
     - read data register at the macro pins
   * - 6 to 9
     - update, write on port B, crossing record
   * - 7 to 10
     - peak finder queues
   * - 8 to 11
     - arbitration
   * - 9 to 12
     - suppression
   * - 10 to 13
     - candidate output register

One candidate leaves per cycle and one record is arbitrated per cycle.
The records of phase p reach the peak finder's queues at edge 7 + p,
and a record arbitrated at edge a loads the candidate output register
at edge a + 2.

Every candidate of a hit must load the output register by the 18th edge
after the vote generator takes the hit, which is edge 20 for a lone hit.
A hit is lone when, at the edge at which the link input register takes
it, the ring and its read pipeline are empty, the vote generator is idle
and the peak finder's queues are empty. A hit taken at the first high
sample of a reset or of the memory test's restart is lone too. In a
stream in which both links
send each pair of epoch words in one cycle, and every other word comes
at least 20 cycles after the previous word on either link, every hit is
lone.

The peak finder enforces the bound when records arrive. The arbiter
takes one record or one window change every cycle in which its order
queue is not empty, so the edge at which an arriving record will be
arbitrated is known on arrival. A count of the records and window
changes waiting in the queues gives the backlog W, after this cycle's
take. The records of one cycle belong to one phase p of one hit, and
they are ranked in bank order, counting only those that find room in
their queues. A record of rank r is kept when r < 11 - p - W and is
otherwise dropped at once and counted in the status word's drop field,
in the window of the record. A dropped record takes no slot and no
queue entry, so the records behind it are not delayed.

A lone hit has 11 arbitration slots, at edges 8 to 18, of which phase p
can use those from edge 8 + p. Its records are served in phase and bank
order, one a cycle, whether they are then sent or suppressed. A lone
hit loses no record when, for each phase p, its records in phases p to
3 number at most 11 - p, that is at most 11 in all, 10 from phase 1 on,
9 from phase 2 on and 8 in phase 3. Otherwise its last records in that
order are dropped. Each kept record is then sent, suppressed, or
dropped at a full ghost table. No candidate of a lone hit loads the
output register after edge 20.

The largest load that one lone hit puts on the peak finder was found
with ``model/latency_study.py``, which applies the reference model's vote
and peak-finder rules to each hit alone in the peak finder and is checked
against the model on 300 windows. It covers ``THRESHOLD`` 1 to 7 with the
configuration otherwise at reset values, one track at every slope bin
and intercept position, two tracks in one beta bin at the centres of
every pair of slope and intercept bins, each with the layers crossed in
ascending and in descending order, and repeated hits on every layer and
strip. Each figure is the largest over its cases.

.. list-table:: Records and candidates of one lone hit, 12 banks
   :header-rows: 1

   * - hits of the window
     - ``THRESHOLD``
     - records
     - candidates without the deadline
     - records dropped
     - candidates lost
   * - one track
     - 1
     - 48
     - 28
     - 37
     - 17
   * - one track
     - 2
     - 5
     - 4
     - 0
     - 0
   * - one track
     - 3 to 7
     - 3
     - 2
     - 0
     - 0
   * - two tracks, different strips
     - 1
     - 48
     - 28
     - 37
     - 17
   * - two tracks, different strips
     - 2
     - 25
     - 21
     - 14
     - 12
   * - two tracks, different strips
     - 3 to 7
     - 6
     - 4
     - 0
     - 0
   * - two tracks sharing a strip
     - 1 and 2
     - 48
     - 28
     - 37
     - 17
   * - two tracks sharing a strip
     - 3 to 7
     - 8
     - 8
     - 0
     - 0
   * - n hits on one layer and strip, the n-th at threshold n
     - 1 to 7
     - 48
     - 28
     - 37
     - 17

Under the deadline a lone hit keeps at most 11 records and sends at most
11 candidates. One track loses records only at ``THRESHOLD`` 1, and two
tracks only at 1 and 2. Above that only several hits on one strip fill
the slots, because the hit that brings a strip to the threshold crosses
in every slope bin in range. The study covers only the two layer orders,
two tracks at bin centres and in one beta bin, and beta bin 0 in its
enumeration.

A hit B that the vote generator takes while the records of a hit A are
still queued keeps only the slots that A's kept records leave before
B's own deadline. Its candidates leave by the 18th edge after its take
or are dropped and counted. Hits that wait in the ring have no latency
bound of their own and follow the same rule from their take.

A hit that waits behind its own link's epoch word for the other link
has that word queued ahead of it, so it is not lone. Its candidates
leave by the 18th edge after the vote generator takes it.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - source
     - period
     - ``scan_en``
   * - func
     - ``clk``
     - port ``clk``
     - 8.3167 ns
     - 0
   * - shift
     - ``scan_clk``
     - port ``clk``
     - 20.0 ns
     - 1

There is one clock domain. The scan clock is applied at the ``clk`` pin
by the tester. Capture is a single pulse of the scan clock with
``scan_en`` low (interface specification, section Scan test), so its
paths have 40 ns there, and the func mode's timing at 8.3167 ns covers
them.

``rst_n`` is synchronous and active low. It is sampled in one register
and distributed by a replicated register stage. The reset control runs
a sequence of 272 steps, one a cycle:

#. Steps 0 to 3: every register with a reset is reset, the vote bus
   and the bank pipelines included.
#. Steps 4 to 259: the vote generator sends clear slots with tag 0 to
   every bank at word addresses 0 to 255, one a step.
#. Steps 260 to 271: no slot. The first two keep a pipeline reset that
   follows (step 0 of a repeat) from dropping the clear slot of step
   259, and the others make the sequence as long as the minimum reset.

Through every step the link receiver, hit buffer, vote generator, peak
finder and configuration are held in reset; only the sweep counter, the
vote bus and the bank pipelines run. With ``NUM_BANKS`` 8 the sweep has
512 steps, to word address 511, and the sequence 528.

.. list-table:: Reset control registers
   :header-rows: 1

   * - register
     - loaded at each edge with
   * - ``rst_low``
     - the inverted ``rst_n``, so it holds the last sample
   * - ``rst_low_last``
     - ``rst_low``, the sample before
   * - ``step``
     - 1 in a restart cycle, else the step plus one while the block is
       held
   * - ``ended``
     - 0 in a restart cycle, else set when the step is 271 or more, or
       when the block is not held
   * - ``swept``
     - 0 in a restart cycle that follows a high sample, set when the
       step is 271 or more while the block is held
   * - ``rst_link``, ``rst_ring``, ``rst_vote``, ``rst_peak``
     - held
   * - ``rst_pipe``, ``rst_bank``
     - held and at step 0 to 3
   * - ``sweep_valid``, ``sweep_addr``
     - held and at step 4 to 259, and the step less 4 (with eight banks,
       in a repeat, only when the block is held in the next cycle too)

A cycle is a restart cycle, at step 0, when ``rst_low`` is set and
either ``rst_low_last`` is clear (a low sample after a high one) or
``ended`` is set (the sequence had ended). Otherwise the cycle is at
the step that ``step`` holds. The block is held in a cycle in which
``rst_low`` is set, or neither ``ended`` nor ``swept`` is. So a reset
starts at the first low sample after a high one, and while ``rst_n``
stays low the sequence starts again in the cycle after step 271. After
a whole sequence a repeat rewrites words that are already clear. Once
a whole sequence has run since the last low sample that followed a high
one, the first high sample ends the reset, and a repeat under way is
dropped. A reset that
rises earlier runs on to step 271 and ends at the same edge as one of
the minimum length. A low sample after a high one in that time starts
a new reset at step 0.

The vote bus and the bank pipelines are reset at the edge after
``rst_pipe`` is set, and the vote bus takes a clear slot at the edge
after ``sweep_valid`` is set, so the pipeline reset of step 3 acts one
edge before the bus takes the slot of step 4. A clear slot takes the
vote bus from a vote in the same cycle. The edges of a reset of exactly
272 cycles whose first low sample is taken at edge e:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - e
     - first low sample; the next cycle is step 0
   * - e + 1
     - reset copies set, ``rst_pipe`` set
   * - e + 2
     - units and vote bus reset; ``cand_valid`` low from here
   * - e + 6 to e + 261
     - vote bus takes the clear slots of word addresses 0 to 255
   * - e + 9 to e + 264
     - the banks write those clear slots
   * - e + 272
     - first high sample, which samples a link word presented in the
       cycle before it; ``ended`` and ``swept`` set
   * - e + 273
     - reset copies clear, ``rec_ready`` high; the link receiver has
       stored that word
   * - e + 274
     - the vote generator takes that word when the ring is empty
   * - e + 275
     - earliest first vote taken by the vote bus, which reads its word
       at e + 276

The link receiver reads its queues and counters as empty while
``rst_link`` is set and stores a word that arrives in the last such
cycle, so the word sampled with the first high sample is taken as at
any later edge, and a memory test start word there starts the test. A
start word sampled earlier in the reset starts none. A
dropped repeat's last clear slot reaches the vote bus at the edge at
which the copies clear and is written three edges later, at the edge at
which the first vote reads its word, and the bank forwards it to that
vote. With eight banks that slot is not sent (section Derivative with
eight banks).

The sweep covers every word of every bank, because the macros power up
with random contents. What the block needs from the sequence follows
from the bank pipeline. A slot that the vote bus takes at edge v enters
the read stage at v + 1 and the update stage at v + 2, and is written
to its macro at v + 3, four edges after ``sweep_valid`` is set for it.
``rst_pipe`` set in the cycle before edge v keeps the slot off the vote
bus, and the bank's bit of ``rst_bank`` set in the cycle before v + 1
or v + 2 drops it from the read or the update stage. A slot in the
update stage is always written. The stages keep their order, and of two
slots on one word the later one is written last. Until ``rst_vote``
has reset it, the vote generator can put a vote on the bus at every
edge that follows a cycle without ``rst_pipe`` and ``sweep_valid``,
and at power-up the bus and both stages may hold votes already. After a
reset ``rec_ready`` is high from the edge at which the copies clear, so
the word taken at the first high sample reaches the vote generator's
input register one edge after them, as in an idle block. The first vote
then reaches the bus two edges after them and reads its word at the
third.

For a reset of exactly 272 low samples whose first low sample is taken
at edge e, the reset control must meet the rules below from any state
of its registers. At power-up e is 1, and the outputs before edge 1 are
unknown.

.. list-table:: Requirements on the reset sequence
   :header-rows: 1

   * - rule
     - requirement
   * - held
     - ``rst_link``, ``rst_ring``, ``rst_vote`` and ``rst_peak`` are
       set at edges e + 1 to e + 272 and clear from edge e + 273 on.
   * - quiet
     - ``sweep_valid``, ``rst_pipe`` and every bit of ``rst_bank`` are
       clear in every cycle in which ``rst_vote`` is clear, because a
       clear slot takes the vote bus from a vote and a pipeline reset
       drops the votes in flight.
   * - cleared
     - Every word address 0 to 255 of every bank gets a clear slot
       that no pipeline reset drops, that follows on the vote bus every
       vote that can still be written from before the vote generator
       was reset, and that is written by edge e + 276, at which the
       first vote after the reset can read its word and the bank
       forwards a write of the same edge.
   * - late
     - Every clear slot, one that rewrites a word already cleared
       included, is written by edge e + 276, so that no slot meets the
       first vote's word in flight without forwarding.

These rules settle the order of pipeline reset and sweep. A pipeline
reset is needed only to drop votes that would be written after a clear
slot of their word. A sweep that runs before any pipeline reset is
therefore harmless once ``rst_vote`` has stopped the vote generator,
because the votes ahead of its first slot are written first. A
pipeline reset must not come in the cycle of the last clear slot of a
word that is not cleared again, nor in the two cycles after it. No
drain is needed before
the copies clear, since a clear slot sent while they are set is taken
by the vote bus at edge e + 273 at the latest and written at e + 276,
where the bank forwards it to a first vote reading at that edge.

At power-up edge 1 takes the first sample of ``rst_n``, and the 13
sequence registers (``rst_low``, ``rst_low_last``, ``ended``,
``swept`` and the 9-bit ``step``) start in one of 8,192 states. Under
272 low samples they fall into the classes below, each with either
value of ``swept``. Cycle n lies between edges n and n + 1, and s is
the power-up value of ``step``.

.. list-table:: Power-up classes of the reset control
   :header-rows: 1
   :widths: 30 10 60

   * - start
     - states
     - the 272 low samples
   * - ``rst_low`` clear
     - 4,096
     - Edge 1 takes a low sample after a high one, so cycle 1 restarts
       and steps 0 to 271 run in cycles 1 to 272, as after a high
       sample.
   * - ``rst_low`` set, ``rst_low_last`` clear
     - 2,048
     - Cycle 0 restarts and steps 0 to 271 run in cycles 0 to 271. A
       repeat starts in cycle 272 and is dropped after its step 0.
   * - both set, ``ended`` set
     - 1,024
     - The same, the restart in cycle 0 being a repeat.
   * - both set, ``ended`` clear, s 0
     - 2
     - The same without a restart in cycle 0.
   * - both set, ``ended`` clear, s 1 to 3
     - 6
     - Steps s to 271 run in cycles 0 to 271 - s, the pipeline reset
       first. A repeat starts in cycle 272 - s and is dropped after
       its step s.
   * - both set, ``ended`` clear, s 4 to 259
     - 512
     - The sweep runs from word address s - 4 in cycle 0, before any
       pipeline reset, and the drain follows. A repeat starts in cycle
       272 - s with its pipeline reset and sweeps word addresses 0 to
       s - 4 before it is dropped after its step s.
   * - both set, ``ended`` clear, s 260 to 270
     - 22
     - Drain steps s to 271 run in cycles 0 to 271 - s. A repeat starts
       in cycle 272 - s and runs steps 0 to s, the whole sweep among
       them, before it is dropped.
   * - both set, ``ended`` clear, s 271 or more
     - 482
     - Edge 1 sets ``ended``, cycle 1 restarts, and steps 0 to 271 run
       in cycles 1 to 272.

In every class step 271 runs by cycle 272 while the block is held, and
``swept`` is therefore set when the first high sample is taken at edge
273. The
copies are set from edge 2 at the latest and clear at edge 274, as the
held rule asks. In the classes whose cycle 0 or 1 restarts or is at
step 0 to 3, ``rst_vote`` is set from cycle 2 at the latest and stops
the vote generator at edge 3, and ``rst_pipe`` set in cycle 1 or 2
drops the votes that it puts on the bus before then. Only votes of the
power-up state can be written, at edge 3 at the latest. The sweep then
runs in one piece, its first slot taken by the vote bus at edge 3 to 7
and its last written at edge 265 at the latest.

From a start at step 1 to 270 with both samples low and ``ended``
clear (540 states), the sequence under way at power-up runs to its end,
and the first high sample drops the repeat behind it after its step s.
Steps 0 to 271 then do not run in one piece, which the rules do not
ask. For a start at step 4 to 270, ``rst_vote`` is set from cycle 1.
The vote generator puts no vote on the bus after edge 2, and a vote
taken at edge 2 or before is written at edge 5 at the latest. A sweep
from word address s - 4 in cycle 0 takes the vote bus at edge 2 in
place of a vote, and its slots are written from edge 5 on, in order
behind those votes. After a start in the drain the repeat's first slot
reaches the bus at edge 8 or later. The repeat's pipeline reset comes
13 cycles after the last clear slot of a partial sweep and drops none
of them. The repeat clears the word addresses that the partial sweep
left (0 to s - 5), or all of them after a start in the drain, and its
slots of those addresses are sent by cycle 272 and written at edge 276
at the latest, before the first vote reads at edge 277. Its slot of
word address s - 4, sent in cycle 273, repeats a clear that the
partial sweep made and is written at edge 277, where the bank forwards
it to the first vote.

A reset shorter than 272 cycles after a high sample ends where the
minimum one does. From power-up, only a reset of at least 272 cycles
initializes the block. No port accepts a word while the logic behind it
is in reset, and ``cand_valid`` is low after the second edge that
follows the first edge at which ``rst_n`` is sampled low, to the end of
the reset.

Clock gates
~~~~~~~~~~~

Registers that hold their value in most cycles are clocked through a
clock gate (``htt_clock_gate`` on ``sg13g2_slgcp_1``). A gate's enable
is the load condition of its registers, with their reset ORed in where
they have one, so a gated register sees an edge in every cycle in which
it loads or resets, and a register whose value would not change may see
none. Where one gate serves registers that load apart (the shadow
configuration registers, each loaded by the write to its own address),
each keeps its own hold multiplexer behind the gate. The gate's latch
takes the enable while ``clk`` is low, so the enable is timed as a
setup check against the gate's own clock, which arrives ahead of the
registers' clock. Gated clocks are no new clocks, and no generated
clock, exception or mode is added for them.

.. list-table:: Clock gates
   :header-rows: 1

   * - unit
     - registers
     - gates
     - flip-flops
     - enable
     - duty (run R10)
   * - link receiver
     - ``queue``, one gate an entry
     - 64
     - 2,048
     - a word is accepted (``rst_link`` set counts as room) and the tail
       is at the entry
     - 0.39% an entry
   * - link receiver
     - ``epoch_count``
     - 1
     - 16
     - ``rst_link``, a sync pulse once the count is loaded, or an epoch
       word taken before
     - 0.74%
   * - hit buffer
     - ``pin_data``, one gate a macro
     - 4
     - 128
     - the cycle after a read of the macro, when its data is at the
       output
     - 6.2%
   * - hit buffer
     - ``queue``, one gate a slot
     - 4
     - 128
     - a word written to the slot, or a pop that shifts it
     - 25%
   * - vote generator
     - shadow configuration
     - 1
     - 799
     - a configuration word taken, or ``rst_vote``
     - 0.65%
   * - vote generator
     - working configuration
     - 1
     - 799
     - a marker run, or ``rst_vote``
     - 0.74%
   * - vote generator
     - ``hit_mask``, ``hit_base``, ``hit_step``, ``hit_tot``
     - 1
     - 215
     - a hit taken
     - 24.6%
   * - vote generator
     - ``window_number``, ``marker_counts``
     - 1
     - 32
     - a marker run, or ``rst_vote``
     - 0.74%
   * - vote generator
     - ``hold_counts``, the counts of a marker held back
     - 1
     - 24
     - a marker taken
     - 0.09%
   * - accumulator bank
     - pipeline, one gate a bank
     - 12
     - 2,235
     - a slot of the bank on the vote bus, a valid slot in the read,
       update or result stage, or the bank's bit of ``rst_bank``
     - 86 to 99%
   * - peak finder
     - ``slot_record``, ``slot_change``, one gate a bank and slot
     - 60
     - 1,440
     - a record written to the slot, or a pop of the bank that shifts it
     - 0.33% a slot
   * - peak finder
     - ``order_mask``, ``order_change``, one gate a slot
     - 16
     - 208
     - an order entry written to the slot, or a pop that shifts it
     - 2.8% a slot
   * - peak finder
     - ``ghost_slope``, ``ghost_intercept``, ``ghost_bins``, one gate an
       entry
     - 32
     - 640
     - a candidate inserted at the entry
     - 0.04% an entry
   * - peak finder
     - ``served``
     - 1
     - 12
     - a record taken, or ``rst_peak``
     - 3.6%

The flip-flops are counted on the final layout (layout check, run W18).
Synthesis joins registers that are equal from reset on and drops those
that stay constant, so a group can hold fewer flip-flops than its RTL
has bits: each bank-queue slot's change bit, for example, and the
change bits of banks 1 to 11, which share bank 0's (186 flip-flops in
each bank and three more in bank 0). A marker run is defined in
section Vote generator. The duty is the share of cycles of the sign-off workload run, its reset
included, in which the gate passes an edge. Registers that load in
almost every cycle stay on ``clk``: the link input registers, the skew
queues' head registers (``queue_epoch``, ``queue_number`` and
``queue_errors``, which decode the entry at the head), the hit buffer's
pointers, the vote bus, the peak finder's arbitration register and the
valid bits that a clear empties (``ghost_valid``, ``bank_fill``,
``order_fill``). Groups of fewer than 12 flip-flops stay on ``clk`` too.

These cases follow from the enables:

* The ghost table is emptied by clearing ``ghost_valid`` on ``clk``, so
  an entry's other registers need no edge at a window change. The
  enable, the insert position and the drop count of a full table all
  come from the same send decision, after the suppression mask.
* A bank's result stage holds ``xr_valid`` and ``xr_change`` beside
  ``result_valid``, so the gate stays open for the edge that clears
  them.
* A word that reaches an empty skew queue leaves through the bypass in
  the cycle after it is taken, and is also written to the tail entry,
  which the queue then does not count as filled. A stored entry read
  and rewritten in one cycle is read before the edge, as a register
  is.
* In the last cycle of ``rst_link`` the tail reads as 0, so a word
  taken then is written to entry 0 of its queue. An epoch word taken
  then also loads ``epoch_count``, ahead of its reset value.
* ``scan_en`` is a constant in each mode. The tester changes it one
  scan clock period after the last shift edge and one period before the
  capture edge, in a cycle without a clock pulse, and returns it to 1
  in the same way before the next load (interface specification,
  section Scan test). The test enable of every gate is ``scan_en``, so
  every gate is open through the shift mode, and from the first edge
  with ``scan_en`` low the gates follow their enables.
* The respin's TOT cut changes only the D input of ``vb_vote``, which is
  on ``clk``, and reads ``hit_tot`` there. ``vb_tot`` on the vote bus
  stays as the RTL froze it and is read by no bank. A bank gate's enable
  is taken from the registered vote bus (``vb_vote`` or ``vb_clear``,
  with the bank's ``vb_in_range`` bit) and from the bank's own valid
  stages, so it follows the cut one cycle after the D input. The adjacent-beta suppression changes the send
  decision, and so reaches the 32 ghost gates' enables and the ghost
  table's data through the same nets.

Size
----

The first synthesis of the full design (run S1 in runs/) gave 35,815
cells, 33,204 without synthesis buffers, against the planned 31,000.
The 32-word skew queues and the epoch pairing raised the link receiver
from 5,288 to 12,704 cells, and the design now synthesizes to 43,577
cells, 39,665 without synthesis buffers, with 9,510 registers and
778,668 um2 of standard cells (run P3). This is the design's planned
size from here on. ``NUM_BANKS`` stays at 12: a trial at 8 banks (run
S2) lay as far below 31,000 as 12 banks lay above it, and would run at
20 Mhits/s.

Floorplan
---------

The core is sized for 52% utilization, (standard-cell area + macro
area) / core area on the synthesized netlist, at 1.5:1. With 778,668
um2 of cells and 1,757,800 um2 of macros that is 4.877 mm2, a core of
2,704.80 x 1,803.06 um inside a die of 2,724.96 x 1,825.74 um (run P3).
The outline has been frozen since, and the flow takes the core's size
as a setting. Release 1.2's clock gates replaced the hold multiplexers
of 4,900 registers, and its netlist of 696,051 um2 fills the frozen
core to 50.3%, below the 52% that sized it.
Macros block Metal1 to Metal4, Metal5 above them carries the grid, and
every macro pin is on its bottom edge, so the macros stand in three
columns of horizontal strips in facing pairs, the lower one of each
pair mirrored (MX) so that both pin edges face a shared logic channel.
Data flows west to east.

.. list-table::
   :header-rows: 1

   * - region
     - x (um, core)
     - contents
   * - west strip
     - 0 to 201
     - link pins
   * - hit buffer column
     - 201 to 917
     - four 512x32 macros in two facing pairs at the core's bottom and
       top edges, channels of 120 um; the link receiver in the 646 um
       gap between the pairs
   * - vote channel
     - 917 to 1,067
     - vote generator, vote bus spine, clock trunk
   * - bank column 1
     - 1,067 to 1,799
     - banks 0 to 5 in three facing pairs, channels of 180 um
   * - peak channel
     - 1,799 to 1,950
     - peak finder, candidate output register, clock trunk
   * - bank column 2
     - 1,950 to 2,683
     - banks 6 to 11 in three facing pairs
   * - east strip
     - 2,683 to 2,705
     - candidate pins

Each column is its macro's width plus a 15 um halo on each side, and the
halos are hard placement blockages. The 223 um of core width that the
columns and channels leave go 90% to the west strip and 10% to the east
strip, and the ring's pairs stand at the core's edges, because the link
receiver (12,700 cells) and its wires into the ring channels crowded
the ring's west corners when the strip was 134 um and the gap between
the pairs 230 um (runs P4 and R2). A bank channel holds two banks'
pipelines, their spare cells and hold buffers, each placed along its
macro's pin edge. The placement stage moves any bank cell that global
placement leaves outside its channel to the channel's nearest edge,
after both global placements, because the placer once put a bank's
pipeline into the gap behind its macro (run R5). Soft blockages 40 um deep keep the mouths of the
channels free for routing. The pins of the links are on the west edge,
those of the candidates on the east edge, and ``sync``, ``rst_n``, the
scan ports and ``clk`` (at the centre) on the south edge, on Metal2 and
Metal3. Signals route on Metal1 to Metal5 only.

Clock structure
---------------

The clock enters at the south centre. A trunk on Metal4 and Metal5 with
a double-width, double-spacing rule runs from the root buffer to one
channel buffer at the foot of the vote channel and one at the foot of
the peak channel, and up each channel in spine segments of at most
eight loads. A spine's loads are the taps, the gate-group buffers and
the single gates of its half of the block. A gate stays where placement
put it, beside the logic of its enable; a tap stands at the centre of
its flip-flops and a gate-group buffer at the centre of its gates.

.. list-table:: Roots of the register tree
   :header-rows: 1

   * - root
     - drives
     - tree below it
   * - tap (``sg13g2_buf_8``)
     - up to 64 ungated flip-flops, grouped by place
     - built by the tree builder
   * - clock gate
     - the flip-flops of its enable
     - built by the tree builder
   * - gate-group buffer (``sg13g2_buf_8``)
     - up to eight gates of one kind with 64 flip-flops or fewer each
     - none; each gate is a root of its own

The tree builder drives each root's flip-flops with ``sg13g2_buf_2``
and ``sg13g2_buf_4``, aimed at a slew of 160 ps at the slow corner, at
most eight loads a buffer. It balances only inside a root, and the
depth of a root's tree follows the spread of its flip-flops rather than
their number: in release 1.2 the bank-queue gates, with 24 flip-flops
each, had one to three levels, 0.2 ns apart. Each tap and each gate is
therefore a leaf root, balanced against the others in two steps. The
common arrival is the mean clock arrival over all flip-flops at the
slow corner, which every leaf root is brought to.

#. After the tree is built, the mean arrival of each leaf root's
   flip-flops at the slow corner is read from placement estimates. A
   gate group, or a single gate, whose mean arrival lies more than
   0.2 ns after that of the median leaf root first moves up from its
   spine to its channel buffer, while that buffer stays within eight
   loads. Then ``sg13g2_buf_2`` stages of about
   0.1 ns are added to every root that is early, up to the latest root,
   in four rounds. A root takes a stage once it is 0.065 ns early. A
   gate whose enable keeps 1.2 ns of slack beyond its stages takes them
   behind it, on its gated clock, where they toggle only in the cycles
   in which the gate is enabled. Other gates take them in front of
   their clock pin, and a gate-group buffer takes the stages that all
   its gates need.
#. After routing, the arrivals are extracted as the layout check reads
   them, and the clock balance, a placement and metal change, moves
   each leaf root by whole stages to the target that the fewest stages
   reach. It adds stages only in front of a root, and removes only
   delay stages of the root's own, in front of it or behind a gate. The
   placement estimates put single roots up to 0.15 ns off, and this
   step takes that error out. The stage fails if setup slack at the
   slow corner, clock-gating checks included, falls below 0.60 ns on
   its own extraction.

.. list-table:: Clock targets
   :header-rows: 1

   * - figure
     - target
     - corner and mode
   * - register skew, latest less earliest arrival over every flip-flop,
       gated or not
     - at most 0.30 ns
     - slow, func
   * - insertion delay
     - at most 3.0 ns
     - every corner and mode
   * - macro clock pins
     - 0.6 to 1.0 ns ahead of the mean register arrival
     - slow, func
   * - clock-pin slew
     - at most 150 ps
     - typical
   * - worst setup slack
     - at least 0.60 ns
     - slow, func

The layout check (``make check_clock``, which extracts the final
layout and scales its wires to each corner) fails on the skew, the
insertion delay and the macro window, and reports the skew inside each
gate kind of the clock-gate table besides. The sign-off command judges
the clock-pin slew at the typical corner and Liberty's transition
limits at every corner. The constraints set no transition limit on
clock paths, so the 160 ps aim at the slow corner, which gives 85 ps
at the typical corner (run W18), is the tree's own.

The macro clock pins hang on a branch of their own from the channel
buffers, one ``sg13g2_buf_8`` to each facing pair, aimed 0.8 ns ahead of
the mean register arrival and brought back into the window by the clock
balance where they leave it. The early macro clock widens the SRAM read
path and covers most of the SRAM input hold (data hold up to 1.03 ns and
address hold up to 0.85 ns at the slow corner, about 0.4 ns at the fast
corner, against about 0.35 ns of clock-to-output). At the fast corner
the macros lead the flip-flops by 0.24 to 0.37 ns, and an SRAM's
clock-to-output there, about 1.8 ns, leaves the flip-flops that take
its read data more than 1.3 ns of hold margin.

A gate's lead is the common arrival less the arrival at the gate's
clock pin: the delay of the gate, of any stages behind it and of its
own tree. An enable launched at the common arrival has the period
(8.3167 ns) less the lead, the latch's setup, the 0.25 ns setup
uncertainty and its own clock-to-output and logic delay. The enables
are timed as ordinary setup checks against the gate's own clock pin,
with no exception, and the timing repair after the tree and at global
route works to a margin of 0.75 ns, so that every enable path keeps the
0.60 ns of the table. Stages behind a gate lengthen its lead, so they
stand there only where the enable keeps 1.2 ns of slack beyond them at
placement. Stages in front of a gate move its clock pin later with its
flip-flops and leave the lead as it is. The bank-queue, order-queue and
ghost-table gates have the tightest enables, since their enables come
from the peak finder's pick and send decision. At the fast corner the
lead works the other way: an enable launched at the common arrival
reaches a gate whose latch closed before it, so the enables have hold
margin of their own.

A gated flip-flop feeding an ungated one, or the reverse, sees the same
clock difference as any two flip-flops, since every root is balanced to
the common arrival at the slow corner. The skew at the fast corner is
not balanced for and comes out smaller, and with the derates the
clock difference between two flip-flops can exceed either skew. Hold
is therefore covered by repair and by the sign-off check at both
corners, not by the skew: the repair after the tree works to 0.1 ns at
both corners with ``scan_en`` free, so that shift paths are repaired
too, and after the clock balance an end under 0.08 ns of hold margin at
either corner, in addition to the 0.05 ns hold uncertainty, gets a
delay cell in front of its pin. In shift mode every gate is open
through its test enable and the tree is the same, so the shift paths
see the same arrivals at the 20 ns scan period.

Power
-----

The block must draw at most 107 mW at the workload, in both revisions:
the testbench's workload run at 120.24 MHz, typical corner, func mode,
with routed parasitics, as the sign-off command measures it. Release
1.1 drew 134.3 mW there (record PA1). The sixteen macros take 62.3 mW of
it, since each bank reads and writes a word in almost every cycle at
the sustained rate, and that share is fixed by the workload. The rest
was mostly clock power of flip-flops that hold their value, and of the
tree that clocks them. The clock gates above and a tree built from
small buffers take that away. The budget by unit:

.. list-table:: Power budget at the workload (mW)
   :header-rows: 1

   * - unit
     - release 1.1 (run W10)
     - budget
     - run R10
   * - accumulator banks, macros included
     - 79.96
     - 79.0
     - 77.72
   * - link receiver
     - 14.45
     - 5.0
     - 4.25
   * - hit buffer, ring macros included
     - 3.69
     - 3.0
     - 2.80
   * - vote generator
     - 3.77
     - 3.0
     - 2.79
   * - peak finder
     - 13.25
     - 2.5
     - 2.19
   * - reset control and spare cells
     - 1.37
     - 1.5
     - 1.28
   * - clock tree above the gates and of ungated registers
     - 17.76
     - 5.0
     - 4.43
   * - ports and other logic
     - 0.08
     - 0.5
     - 0.09
   * - total
     - 134.34
     - 99.5
     - 95.53

A unit's figure holds its flip-flops, its clock gates with the trees
behind them, its logic and its macros, and a repair buffer counts with
the unit that drives it. The clock tree's row holds the trunk, spines,
taps, delay and group buffers and the trees of ungated registers, in
both columns. The budget leaves 7.5 mW to the limit for the respin and
for the spread between layouts. The link receiver's write bus into the
skew queues is held at 0 unless a word is accepted, because the link
data moves in idle cycles and would toggle the inputs of all 2,048
queue flip-flops. The banks' pipeline gates are open in 86 to 99% of
cycles, so their registers and macros take 77 to 79 mW whatever is
gated elsewhere. The clock tree builds its leaves from the two
smallest buffers (section Clock structure), and the delay stages of a
gate whose enable has slack to spare stand behind it, where they
toggle only in its enabled cycles.

Power grid
----------

The grid is Metal1 followpins, Metal5 horizontal straps (2.0 um on a
20 um pitch) that cross the macros' Metal4 supply pins, and TopMetal1
vertical straps (2.2 um on a 75.6 um pitch), which are the block's
supply pins. TopMetal2 belongs to the chip. The macros' array supply
joins VDD. The chip is expected to run its TopMetal2 straps east to
west on a 150 um pitch, and static drop is judged with the supply fed
where those straps would cross the block's TopMetal1 straps. The limit
is 3% per rail.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget (slow corner)
   * - 256x32 read to register
     - 5.32 ns clock-to-output x 1.05 = 5.59 ns, plus 0.25 ns
       uncertainty and 0.32 ns setup, leaves 2.16 ns for wire and skew,
       plus the early macro clock
   * - 512x32 read to register
     - 6.62 ns x 1.05 = 6.95 ns, which leaves 0.80 ns plus the early
       macro clock, so each ring macro's read data is registered at its
       own pins
   * - bank update loop
     - one cycle, register to register, beside the macro pins
   * - link input
     - 8.3167 - 3.7 - 0.25 = 4.37 ns to the input register
   * - candidate output
     - 8.3167 - 4.2 - 0.25 = 3.87 ns from the output register
   * - scan shift
     - 20 ns

Respin changes
--------------

Two changes are designed in and left out of the base revision. Each is
made later from spare cells by a metal-only change.

#. Adjacent-beta suppression, in the peak finder's suppression stage: a
   crossing bin b is also suppressed when bin b-1 or b+1 is in the
   profile P, that is, when the adjacent bin holds a count equal to or
   higher than the crossing count. S gains ``(P << 1) | (P >> 1)``. Two
   adjacent bins that cross together suppress each other, and if no
   other bin remains no candidate is sent.
#. TOT cut, in the vote generator: a hit whose TOT field is below 2
   (one TOT bin is one unit of the field) sets no ``vote_valid``.
   Clear slots and the memory test's vote slots are not gated. From
   release 1.5 the spare gates take the test slot alone below the cut,
   so the cut needs 10 gates (2 more than release 1.4's, a NAND and a
   NOR for the test slot).

Kept registers
--------------

Synthesis keeps every register of the RTL under its own name (register
policy keep), so that the sign-off comparison with the RTL can match
them. In particular the TOT field and its registers up to the stage that
drives ``vote_valid`` are read by no output in the base revision and
would otherwise be removed; the respin's TOT cut needs them there. The
beta profile is carried into the suppression stage for the respin's
adjacent-beta rule.

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - side
     - budget
   * - clock
     - ``clk``
     - south, centre
     -
   * - reset
     - ``rst_n``
     - south
     - input 3.3 ns
   * - sync
     - ``sync``
     - south
     - input 3.3 ns
   * - hit links
     - ``link0_valid``, ``link0_data[31:0]``, ``link1_valid``,
       ``link1_data[31:0]``
     - west
     - input 3.7 ns
   * - candidates
     - ``cand_valid``, ``cand_data[47:0]``
     - east
     - output 4.2 ns
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 5.0 ns in and out in shift; ``scan_in`` and ``scan_out`` also
       3.3 ns in and 4.2 ns out in func, where ``scan_en`` is held at 0

The scan ports stand in the RTL with outputs tied low; the flow
replaces the flip-flops with ``sg13g2_sdfrbpq`` cells after the
floorplan and stitches eight chains by location after global placement.

Unit interfaces
---------------

``ADDR_W`` is the bank word address width, 8 for 12 banks and 9 for 8.
Flattened per-bank buses put bank b at bits ``[b*W +: W]``.

.. list-table:: Reset control outputs
   :header-rows: 1

   * - signal
     - function
   * - ``rst_link``, ``rst_ring``, ``rst_vote``, ``rst_peak``
     - block reset, one registered copy for each unit
   * - ``rst_pipe``, ``rst_bank[NUM_BANKS-1:0]``
     - reset of the vote bus and bank pipelines, the first four cycles
       of a reset only
   * - ``sweep_valid``, ``sweep_addr[ADDR_W-1:0]``
     - one clear-slot request a cycle during the sweep

.. list-table:: Link receiver to hit buffer (registered, edge 1)
   :header-rows: 1

   * - signal
     - function
   * - ``rec0_valid``, ``rec0_data[31:0]``
     - first record of the cycle (a marker is always here)
   * - ``rec1_valid``, ``rec1_data[31:0]``
     - second record, only with ``rec0_valid``

.. list-table:: Hit buffer to vote generator
   :header-rows: 1

   * - signal
     - function
   * - ``rec_valid``, ``rec_data[31:0]``
     - next record of the stream
   * - ``rec_ready``
     - from the vote generator, from its registers only; the record is
       taken at an edge where both are high

.. list-table:: Vote bus (registered in the vote generator)
   :header-rows: 1

   * - signal
     - function
   * - ``vb_vote``
     - a hit's vote (``vote_valid``)
   * - ``vb_clear``
     - a clear slot
   * - ``vb_change``
     - the clear slot of a marker, which sends window-change records
   * - ``vb_mask[7:0]``
     - beta mask
   * - ``vb_tag[7:0]``
     - window tag
   * - ``vb_thr[2:0]``
     - threshold
   * - ``vb_tot[7:0]``
     - the hit's TOT, read by no bank in either revision
   * - ``vb_addr[NUM_BANKS*ADDR_W-1:0]``
     - word address for each bank
   * - ``vb_in_range[NUM_BANKS-1:0]``
     - the vote is in range in that bank (high on clear slots)

.. list-table:: Bank to peak finder (registered at the update edge)
   :header-rows: 1

   * - signal
     - function
   * - ``xr_valid``
     - a crossing record
   * - ``xr_change``
     - a window-change record, with the new tag
   * - ``xr_tag[7:0]``, ``xr_addr[ADDR_W-1:0]``, ``xr_cross[7:0]``,
       ``xr_profile[7:0]``
     - record fields

.. list-table:: Between the vote generator and the peak finder
   :header-rows: 1

   * - signal
     - function
   * - ``marker_counts[23:0]``
     - bits 23:0 of the last marker taken, held until the next marker
   * - ``window_done``
     - one-cycle pulse when the peak finder pops a window change

Derivative with eight banks
---------------------------

The derivative ``htt8`` is the same RTL with ``NUM_BANKS`` at 8, a bank
count that the requirements accept. It is released as a second product,
for sectors whose hit rate stays under 20 Mhits/s, beside the 12-bank
block, which stays as released in release 1.3. The derivative's RTL
leaves the 12-bank netlist byte for byte as released. Its top, ``htt8``
in ``rtl/htt8.sv``, has the ports of ``htt`` and holds one instance
``u_htt`` of ``htt`` with the parameter set. Each bank is one
RM_IHPSG13_2P_512x32 macro holding six slope bins, so the block carries
twelve macros of one type, the four of the ring and the eight banks.

The function and the rules of the sections above hold for ``htt8``
except where this section states otherwise. The link words,
configuration registers, windows, hit buffer, candidate and status
words, clock, modes, ports and their budgets are the same. The figures
of the sections Size, Floorplan, Clock structure, Power and Power grid,
the spare cells and the flip-flop counts of section Clock gates are
those of the 12-bank block. The derivative's own are given in the
subsections Size, Outline and floorplan, Spare cells and Clock figures
below, the last three from its layout runs.

.. list-table::
   :header-rows: 1

   * - quantity
     - ``htt``
     - ``htt8``
   * - banks, bank macro
     - 12, RM_IHPSG13_2P_256x32
     - 8, RM_IHPSG13_2P_512x32
   * - ``ADDR_W``, words a bank
     - 8, 256
     - 9, 512
   * - vote cycles of a hit
     - 4
     - 6
   * - vote bus cycles of a marker, words cleared in each bank
     - 1, 1
     - 1, 2
   * - source of a vote's word in the bank update
     - the previous result, the one before it, or the macro
     - the macro
   * - sustained rate at the shortest sync period
     - 30.00 Mhits/s
     - 20.00 Mhits/s
   * - crossing records a bank queue holds
     - 4
     - 6
   * - arbitration slots of a lone hit
     - 11, edges 8 to 18
     - 13, edges 7 to 19
   * - candidate output register, after arbitration at edge a
     - a + 2
     - a + 1
   * - clear sweep, minimum reset length
     - 256 steps, 272 cycles
     - 512 steps, 528 cycles

Vote bus
~~~~~~~~

A hit occupies six vote cycles, phases 0 to 5, on the cycles after it
is taken, and the vote generator can take the next record at the edge
that ends phase 5. In phase p, bank b receives the vote for slope bin
``k = 6b + p`` at word address ``{p[2:0], i[5:0]}``, with the intercept
``t`` and the range rule of section Vote generator. Word addresses 384
to 511 hold no votes. Votes of two hits on one word are at least six
cycles apart, because the word address holds the phase.

A marker takes one cycle of the vote bus, as in the 12-bank block. In
the cycle after the marker run one clear slot (``vb_clear`` and
``vb_change``) goes to every bank with word address w, the new window
number mod 256, and the new tag. The bank clears two words with it:

.. list-table:: Words cleared by a marker's clear slot taken by the vote bus at edge v
   :header-rows: 1

   * - word
     - port
     - written at edge
     - order
   * - w
     - A, with zero counts and the new tag on its data input
     - v + 1, where a vote would read
     - ahead of the pipeline
   * - w + 256
     - B, from the update stage, which also sends the window-change
       records
     - v + 3
     - in pipeline order

Only a hit's phases 4 and 5, or no slot, can stand on the vote bus in
the two cycles before a marker's clear slot, because a marker is taken
at the edge that ends a hit's last phase or with the vote generator
idle, and a held marker runs with no hit active. Those phases address
words 256 to 383, so no write in flight on port B meets word w at or
after the port A write, and a vote after the clear slot reads word w
from the macro at edge v + 2 or later. Clearing both words in one cycle
keeps the marker's cost on the vote bus at one cycle. Two clear slots
would take two cycles a window and give 20.04 x 510 / 512 =
19.96 Mhits/s at the shortest sync period, below the specification's
20.0 Mhits/s.

A word address a below 256 is cleared with a + 256 at each window whose
number is a mod 256, ahead of the window's first vote, so every word is
rewritten within 256 windows and a stale tag cannot alias.

Accumulator bank
~~~~~~~~~~~~~~~~

The bank pipeline is that of section Accumulator bank with a 512x32
macro and without forwarding. Its read takes 6.62 ns clock-to-output,
6.95 ns with the 5% derate at the slow corner, which leaves 8.3167 -
6.95 - 0.25 = 1.12 ns for the register's setup, the wire and the skew,
plus the early macro clock. The read data is therefore registered at
the macro pins (``read_word``, in the update stage, placed under the
data pins), and the update loop closes from that register in one cycle:
the tag check, the saturating increment and the threshold compare, into
the result register and port B's data input.

Port A's data and write enable come from the vote bus registers, as its
address does. Port A writes only for a marker's clear slot, with
``A_WEN`` and ``A_MEN`` high and ``A_REN`` low. That slot's pipeline
address is w + 256, formed from the bus address at the read stage.

A vote taken by the vote bus at edge v reads its word at edge v + 1.
The slots taken at edges v - 1 and v - 2 are written at v + 2 and v + 1,
so the 12-bank bank forwards their results, and the 8-bank bank instead
relies on none of them addressing the vote's word. After a reset that
holds for every slot that can stand there:

.. list-table:: Slots at edges v - 1 and v - 2 ahead of a vote at edge v, 8 banks
   :header-rows: 1

   * - slot
     - why it never addresses the vote's word
   * - a vote of the same hit
     - it belongs to another phase, which word address bits 8:6 hold
   * - a vote of an earlier hit
     - a hit is taken at the edge that ends the previous hit's phase 5
       at the earliest, so the same phase of two hits is at least six
       edges apart and closer votes differ in phase
   * - a marker's clear slot at edge c
     - its pipeline word w + 256 lies in 256 to 511, and no hit is active
       when it is sent, so the votes at edges c + 1 and c + 2 are phases
       0 and 1 of a hit taken at edge c or later, at words below 128.
       Word w is written on port A at edge c + 1, before any vote reads
       it.
   * - a clear slot of the sweep
     - the sweep runs while ``rst_vote`` stops the vote generator, and
       sends no slot in a step after which the block leaves reset, so the
       last slot of a dropped repeat reaches the vote bus at the first
       high sample, one edge before the copies clear and three edges
       ahead of the first vote, which the vote bus takes two edges after
       the copies clear
   * - a vote out of range, a configuration word, a marker run
     - none of them puts a slot into the bank

Before a reset has ended, a vote of the power-up state or of traffic cut
by the reset can meet a slot in flight and read its word before that
slot's write. The sweep then rewrites the word (section Clocks, modes
and resets), and a clear slot behind such a vote ignores its source.
The address compares and the three-way source select of the 12-bank
bank therefore never change an output at 8 banks, and they are left out
there (generate branch ``g_memory_source``). The update takes
``read_word`` for every vote, and its source register ``take_memory``
is the registered vote bit. The 12-bank bank is unchanged.

Each bank of the derivative carries the assertion
``a_no_vote_in_flight``. It fails in a cycle in which a valid vote in
the read stage has the word address of a valid slot in the update or
the result stage, while neither ``rst_n`` nor the bank's pipeline reset
is asserted. Clear slots are left out of it, because they ignore their
source and a marker's slot to w + 256 can follow a phase 4 or 5 vote to
that word.

Vote generator bases
~~~~~~~~~~~~~~~~~~~~

Bank b's base is ``anchor + (24 - 6b) L GAIN``, with ``anchor = 8 S +
OFFSET``, and is formed in the cycle in which the hit is taken, from
the record on the hit buffer's output. The 12-bank block forms the
product ``L GAIN`` and its multiple by the bank's constant in that
cycle. A trial synthesis at 8 banks (run S2) missed the clock by
0.68 ns in these bases, and the synthesis of release 1.3's RTL at 8
banks (run S3) has its latest path from the hit buffer's
``queue_held`` to ``hit_base[5]``, 0.03 ns inside the clock by the
synthesis estimate.

With six phases the multiples of ``GAIN`` are formed from the shadow
registers when the working registers load, at a marker run and in
reset, into two registers beside them:

.. list-table:: Gain multiples (working configuration clock)
   :header-rows: 1

   * - register
     - bits
     - loaded with
     - reset value
   * - ``gain_six``
     - 7
     - 6 ``GAIN``
     - 24
   * - ``gain_eighteen``
     - 9
     - 18 ``GAIN``
     - 72

The magnitude of bank b's coefficient is then a shift of one of them:

.. list-table::
   :header-rows: 1

   * - bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (24 - 6b) ``GAIN``
     - 4 x ``gain_six``
     - ``gain_eighteen``
     - 2 x ``gain_six``
     - ``gain_six``
     - 0
     - -``gain_six``
     - -2 x ``gain_six``
     - -``gain_eighteen``

The take cycle multiplies the 3-bit layer by a registered magnitude of
at most 360 and adds the product to the anchor, or subtracts it for
banks 5 to 7. ``hit_step`` still takes ``L GAIN`` for the phase steps,
in parallel. The figures of this path are in section Synthesis of the
derivative.

Peak finder and latency
~~~~~~~~~~~~~~~~~~~~~~~

Each bank queue holds six crossing records and one further entry kept
for a window-change record, because a lone hit can put one record into
a bank in each of its six phases. Its seven slots have a clock gate
each, so the peak finder holds 56 slot gates, and the derivative 191
clock gates in all. The order queue, the ghost table and the
suppression rule are those of section Peak finder.

When no record or window change waits in the queues at the start of a
cycle, the arbiter takes the record of the lowest bank straight from the
banks' record registers, and the other records of that cycle are written
into their queues behind it. A window-change record always passes
through the queues. The candidate output register is loaded from the
suppression stage, at the edge after arbitration, in place of the
suppression register and the output register behind it.

.. list-table:: Latency of a hit that finds the ring empty, 8 banks
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - link input register
   * - 1
     - decode, merge, marker (record register)
   * - 2
     - vote generator input register (bypass), beta mask and bases
   * - 3 to 8
     - vote bus, phases 0 to 5
   * - 4 to 9
     - SRAM read
   * - 5 to 10
     - read data register at the macro pins
   * - 6 to 11
     - update, write on port B, crossing record
   * - 7 to 12
     - arbitration, straight from the record registers when the queues
       are empty, or the records written into the queues
   * - 8 to 13
     - suppression, candidate output register

The records of phase p of a hit taken at edge T are in the record
registers from edge T + 4 + p. A record arbitrated at edge a loads the
candidate output register at edge a + 1. Every candidate of a hit must
load it by edge T + 18, which is edge 20 for a lone hit, as in section
Latency.

The peak finder enforces the bound when records arrive. W is the number
of records and window changes waiting in the queues at the start of the
cycle in which the records of phase p arrive, the one that the arbiter
takes in that cycle included. The records of the cycle are ranked in
bank order, counting only those that find room in their queues, and the
record taken straight has rank 0. A record of rank r is arbitrated at
edge T + 5 + p + W + r, and it is kept when r < 13 - p - W. Otherwise it
is dropped at once and counted, as in section Latency. With W at 0 a
cycle brings at most 8 records and 13 - p is at least 8, so no record is
dropped then.

A lone hit has 13 arbitration slots, at edges 7 to 19, and phase p can
use those from edge 7 + p. It loses no record when, for each phase p,
its records in phases p to 5 number at most 13 - p. Counted from its
last phases, that is the 12-bank block's rule extended to six phases:

.. list-table:: Most records of a lone hit in its last j phases without a drop
   :header-rows: 1

   * - j
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``htt``
     - 8
     - 9
     - 10
     - 11
     -
     -
   * - ``htt8``
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13

A lone hit keeps at most 13 records and sends at most 13 candidates. Its
kept records are arbitrated in phase and bank order, each at edge 7 + p
for its phase p or one edge after the record before it, whichever is
later, and a record that is sent loads the output register one edge
after its arbitration. The earliest candidate of a lone hit therefore
leaves at edge 8. Within a hit, candidates leave in phase order and,
within a phase, in bank order. A hit that crosses in slope bins 6b + 5
and 6b + 6 at one beta bin, in intercept bins at most one apart,
therefore sends 6b + 6 (bank b + 1, phase 0), voted five cycles earlier,
and suppresses 6b + 5. The intercept positions of the two slope bins
differ by L ``GAIN``, so their bins are at most one apart whenever L
``GAIN`` is at most 16. At layer 7 and ``GAIN`` 4 they can be two apart
(t = 4 and t = 32 give bins 0 and 2), and both candidates are sent. A
hit taken while records of an earlier hit wait keeps the records that
can be arbitrated by the 17th edge after its take.

The study of section Latency, run at 8 banks (``model/latency_study.py
--banks 8``, whose fast figures matched the reference model on 300
windows), gives the largest load of one lone hit on the derivative's
peak finder:

.. list-table:: Records and candidates of one lone hit, 8 banks
   :header-rows: 1

   * - hits of the window
     - ``THRESHOLD``
     - records
     - candidates without the deadline
     - records dropped
     - candidates lost
   * - one track
     - 1
     - 48
     - 28
     - 35
     - 17
   * - one track
     - 2
     - 5
     - 4
     - 0
     - 0
   * - one track
     - 3 to 7
     - 3
     - 2
     - 0
     - 0
   * - two tracks, different strips
     - 1
     - 48
     - 28
     - 35
     - 16
   * - two tracks, different strips
     - 2
     - 25
     - 21
     - 13
     - 12
   * - two tracks, different strips
     - 3 to 7
     - 6
     - 4
     - 0
     - 0
   * - two tracks sharing a strip
     - 1 and 2
     - 48
     - 28
     - 35
     - 16
   * - two tracks sharing a strip
     - 3 to 7
     - 8
     - 8
     - 0
     - 0
   * - n hits on one layer and strip, the n-th at threshold n
     - 1 to 7
     - 48
     - 28
     - 35
     - 16

One track at ``THRESHOLD`` 1 raises a record in every bank in each
phase, 8 a phase. Its lone hit keeps 13 of its 48 records and drops 35.
As at 12 banks, one track loses records only at ``THRESHOLD`` 1 and two
tracks only at 1 and 2.

A window change waits behind at most 8 x 6 crossing records, and a
marker's clear slot reaches the arbiter six edges after the marker is
taken, so the marker hold stays within 54 cycles. With the ring
draining an entry at least every six cycles, the free-entry rules of
section Hit buffer still never drop a configuration word or a marker.

Rate
~~~~

A hit takes six cycles of the vote bus, a marker one and a
configuration word one, so the vote generator takes one hit every six
cycles, 20.04 Mhits/s at 120.24 MHz, less one cycle per window and per
configuration word. At the shortest sync period of 512 cycles a window
without configuration words carries 511 cycles of votes, and the rate is
20.04 x 511 / 512 = 20.00 Mhits/s, which meets the specification's
20.0 Mhits/s as the 12-bank block meets 30.0 Mhits/s, with no margin.
Each configuration word in such a window costs 0.04 Mhits/s.

Reset
~~~~~

The reset control and its sequence are those of section Clocks, modes
and resets, with the sweep over 512 word addresses. Its ``step``
register has 10 bits, and the figures that depend on the sweep become:

.. list-table::
   :header-rows: 1

   * - figure
     - ``htt``
     - ``htt8``
   * - clear sweep steps, word addresses
     - 4 to 259, 0 to 255
     - 4 to 515, 0 to 511
   * - steps without a slot
     - 260 to 271
     - 516 to 527
   * - last step, which sets ``ended`` and ``swept``
     - 271
     - 527
   * - minimum reset length, sequence length
     - 272 cycles
     - 528 cycles
   * - vote bus takes the sweep's slots (first low sample at edge e)
     - edges e + 6 to e + 261
     - edges e + 6 to e + 517
   * - banks write them
     - edges e + 9 to e + 264
     - edges e + 9 to e + 520
   * - first high sample of a reset of the minimum length, copies clear
     - e + 272, e + 273
     - e + 528, e + 529
   * - earliest first vote on the vote bus, and its read
     - e + 275, e + 276
     - e + 531, e + 532

The sweep's clear slots carry ``vb_clear`` without ``vb_change`` and
clear one word each, through the pipeline. In every power-up class a
marker's clear slot from the power-up state reaches the vote bus by edge
2 at the latest, before ``rst_vote`` has emptied ``clear_left`` or the
pipeline reset has cleared the bus, so a port A write of the power-up
state lands by edge 3, ahead of every write of the sweep. A reset of at
least 528 cycles initializes the derivative from any state. The rules,
edges and power-up classes of that section hold with these changes:

- Every step, cycle and edge number from 259 on, and every length from
  259 on, is increased by 256 (the sweep's last step 515, the sequence
  of 528 steps, the copies clearing at e + 529, a repeat starting in
  cycle 528 - s, for example).
- Word addresses of the sweep run to 511. The cleared rule therefore
  asks for a clear slot at every word address 0 to 511 of every bank,
  written before edge e + 532, since eight banks do not forward a write
  at the edge of the read.
- A sweep step sends its slot only when the block is also held in the
  next cycle, that is when ``rst_n`` is low at the edge that ends the
  step, the memory test's restart is raised, or ``swept`` is clear. The
  step that a first high sample cuts from a repeat therefore sends
  none, and the last clear slot is taken by the vote bus at edge e + 528
  at the latest and written at e + 531, before the first vote reads at
  e + 532. ``rst_n`` reaches ``sweep_valid`` through this logic besides
  its sample registers.
- The counts of power-up states are those of the table below. A start
  at step 1 to 526 with both samples low and ``ended`` clear, the 540
  states of the 12-bank text, is 1,052 states (526 steps, each with
  either value of ``swept``).

Every other number below 259 stays, such as the four steps of the
pipeline reset, the edges of power-up up to edge 8 and the 13 cycles
between a partial sweep and the repeat's pipeline reset. At power-up
the 14 sequence registers, ``step`` having 10 bits, start in one of
16,384 states:

.. list-table:: Power-up classes of the reset control, 8 banks
   :header-rows: 1

   * - start
     - states
   * - ``rst_low`` clear
     - 8,192
   * - ``rst_low`` set, ``rst_low_last`` clear
     - 4,096
   * - both set, ``ended`` set
     - 2,048
   * - both set, ``ended`` clear, s 0
     - 2
   * - both set, ``ended`` clear, s 1 to 3
     - 6
   * - both set, ``ended`` clear, s 4 to 515
     - 1,024
   * - both set, ``ended`` clear, s 516 to 526
     - 22
   * - both set, ``ended`` clear, s 527 or more
     - 994

Size
~~~~

The derivative's planned size follows from release 1.3's netlist
(33,466 cells, 31,098 without synthesis buffers and ties, 695,847 um2
of standard cells, run W18). Each unit's cells are taken in proportion
to its registers, and the registers are counted group by group from
this section:

- Vote generator: the bases (192 registers) become 128, the vote
  addresses (96) become 72 of 9 bits, the in-range bits (12) become 8,
  the gain multiples add 16, and the phase counter gains a bit.
- Accumulator banks: each bank drops the forwarding's 58 registers
  (two source bits, two 24-bit result copies and the result tag, which
  nothing else reads), and its three address registers gain a bit, so
  a bank holds 131 registers in place of 186.
- Peak finder: the bank queues go from 60 entries of 25 bits (1,500
  registers) to 56 entries of 26 bits (1,456), the order masks from 192
  to 128 and the fill and crossing counts from 72 to 48, and the
  suppression register (49) goes.
- The link receiver, the hit buffer, the reset control and the
  configuration registers do not depend on the bank count.

.. list-table:: Planned size (cells)
   :header-rows: 1

   * - unit
     - release 1.3 (W18)
     - registers, release 1.3
     - registers, ``htt8``
     - ``htt8``, planned
   * - link receiver
     - 7,661
     - 2,320
     - 2,320
     - 7,661
   * - hit buffer
     - 1,626
     - 313
     - 313
     - 1,626
   * - reset control and top
     - 181
     -
     -
     - 181
   * - vote generator
     - 7,646
     - 2,016
     - 1,941
     - 7,362
   * - accumulator banks
     - 6,489
     - 2,235
     - 1,051
     - 3,051
   * - peak finder
     - 9,863
     - 2,602
     - 2,421
     - 9,177
   * - total
     - 33,466
     -
     -
     - 29,058

The derivative is planned at about 29,060 cells, 27,000 without
synthesis buffers and ties, and 604,000 um2 of standard cells, with
1,807,800 um2 of macros. Nothing is added or removed to reach that
size, and the locked limit of 56,000 cells is a ceiling against a
synthesis gone wrong.

Synthesis of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative as specified in this section was synthesized in run S7,
from the RTL in which the 8-bank bank has no forwarding. The 12-bank
netlists of that RTL, of the base and of the respin, are byte for byte
release 1.3's, and the equivalence check proves the 8-bank netlists of
both revisions equal to their RTL. Two earlier runs are kept for comparison: S3
synthesized release 1.3's RTL at 8 banks, with four records a bank
queue, no port A clear, no gain multiples and no direct take, and S4
the derivative with the forwarding of the 12-bank bank.

.. list-table:: Syntheses at 8 banks, slow corner
   :header-rows: 1

   * - run
     - RTL
     - cells
     - without buffers and ties
     - registers
     - standard cells, um2
   * - S3
     - release 1.3
     - 29,114
     - 27,033
     - 8,181
     - 601,537
   * - S4
     - with forwarding
     - 31,099
     - 29,026
     - 8,547
     - 632,908
   * - S7
     - as specified
     - 30,405
     - 28,200
     - 8,083
     - 605,180

The synthesis report counts the twelve macros as cells too (30,417 in
S7), and with them S7 has 2,412,982 um2. S7 holds exactly the planned
registers, and lies 4.6% above the planned cells and 0.2% above the
planned area. The same register count gives S4 2.3% above a plan with
the forwarding (30,406 cells).

.. list-table:: Cells by unit, S7
   :header-rows: 1

   * - unit
     - planned
     - S7
     - registers
   * - link receiver
     - 7,661
     - 8,013
     - 2,320
   * - hit buffer
     - 1,626
     - 1,649
     - 313
   * - reset control and top
     - 181
     - 201
     - 37
   * - vote generator
     - 7,362
     - 7,448
     - 1,941
   * - accumulator banks
     - 3,051
     - 3,262
     - 1,051
   * - peak finder
     - 9,177
     - 9,832
     - 2,421
   * - total
     - 29,058
     - 30,405
     - 8,083

Synthesis builds every path for the clock and trades any time to spare
for area, so its estimate puts the latest paths just inside the clock
whatever their depth. S7 meets the clock with 0.003 ns to spare, its
latest path running from the link receiver's ``rec0_data`` to the hit
buffer's ``write_pointer``, and release 1.3's netlist met it with
0.008 ns before its layout closed at +0.771 ns (run W18). The slack of
a path is therefore measured by synthesizing the same RTL with a path
margin on that path's endpoints alone, raised in steps of 0.5 ns until
the estimate misses the clock. The slack at the specification's
constraints is the largest margin met plus the path's own slack in that
synthesis.

The estimate times every cell, the macros' clock-to-output included,
with the constraints' late derate of 5% (a trial with a late derate of
1.50 missed the clock by 1.98 ns at a bank macro's read). Wire delay is not
derated. A net's wire is a load of 2.1 fF for each sink and 0.29 fF for
each um of a rough placement, with 0.17 fF and 0.52 ohm per um from the
technology LEF, and the clock tree counts as 0.64 ns of insertion delay
without skew. The rough placement is made without a floorplan, so it
does not know where the macros stand.

.. list-table:: Slack of the paths that set the derivative's cycles, S7, slow corner with 5% derate
   :header-rows: 1

   * - path
     - latest path at the largest margin met
     - largest margin met
     - slack
     - next margin
   * - bases, hit buffer or link receiver record into ``hit_base``
     - ``queue_held`` to ``hit_base[1][9]``, arriving at 3.31 ns
     - 4.5 ns
     - +4.60 ns
     - 5.0 ns, missed by 0.06 ns
   * - banks' record registers straight into the arbitration register
     - bank 0's ``xr_valid`` to ``granted_slope_up[4]``, arriving at
       2.78 ns
     - 5.0 ns
     - +5.07 ns
     - 5.5 ns, missed by 0.05 ns
   * - banks' record registers into the bank and order queues
     - bank 2's ``xr_valid`` to a bank queue slot, arriving at 3.83 ns
     - 4.0 ns
     - +4.02 ns
     - 5.0 ns, missed by 0.09 ns
   * - arbitration register through the ghost compare into the
       candidate output register
     - ``granted_slope[1]`` to ``cand_data[21]``, arriving at 3.30 ns
     - 4.5 ns
     - +4.55 ns
     - 5.0 ns, missed by 0.06 ns
   * - the same with the respin's adjacent-beta rule
     - ``granted_slope[1]`` to ``cand_data[19]``, arriving at 3.24 ns
     - 4.5 ns
     - +4.60 ns
     - 5.0 ns, missed by 0.28 ns

Every one of these paths can be built with more than 4 ns to spare. The
record registers stand at the banks' pipelines and the arbiter in the
channel between the bank columns, so their wire crosses the macro field,
up to about 1.6 mm in an outline of the derivative's size. That much
wire is about 0.27 pF and 0.8 kohm, a few tenths of a nanosecond behind
a strong driver or repeaters, so the direct take and the output register
loaded from the suppression stage keep their cycles. The placed and
routed slack of these paths is given in section Clock figures, from the
derivative's layout runs.

An earlier run on S4's RTL measured the margin of the whole design
instead, with the setup uncertainty raised for every path (run S5). It
met the clock at 0.75 ns, and at 1.25 ns it missed it by 0.02 ns at the
ring's read into its pin registers, which is the same as in the 12-bank
block. The
vote generator synthesized alone at the shortest period that synthesis
can reach (run S6) has its latest path into ``hit_base`` at 3.48 ns
with the bases formed in the take cycle and at 3.23 ns with the gain
multiples.

Respin at eight banks
~~~~~~~~~~~~~~~~~~~~~

The respin's two changes (section Respin changes) and their RTL patch,
``eco/htt_respin.patch``, are those of the 12-bank block. The patch
applies to the derivative's RTL with no fuzz, its two hunks 38 and 39
lines further down, and run S7 proves the 8-bank respin netlist equal
to the patched RTL.

.. list-table::
   :header-rows: 1

   * - change
     - where it lands at 8 banks
     - spare gates
   * - adjacent-beta suppression
     - the mask ``fresh`` of the peak finder, between the ghost compare
       and the candidate output register, which loads from it directly
       at 8 banks, and the ghost table's insert and gate enables, as at
       12 banks
     - 22 planned, the expression on the same 8-bit nets that took 8
       inverters, 6 NAND and 8 NOR gates at 12 banks
   * - TOT cut
     - the D input of ``vb_vote``, the vote bus register that drives all
       eight banks. A hit below the cut still takes six vote cycles, so
       the rate does not change.
     - 8 planned, as at 12 banks (1 inverter, 1 multiplexer, 2 NAND, 4
       NOR)

Both stay within the specification's 30 gates a change. The first
change now lengthens the cycle that loads the candidate output register,
which S7 builds with 4.60 ns to spare in the respin's RTL. A metal-only
change cannot resize that path, so its slack after the change, and the
spares that each change takes, come from the derivative's respin layout
and are given in section Spare cells.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The derivative's core was sized on its first full synthesis (run S4)
for 52% utilization at 1.5:1: 632,908 um2 of cells and 1,807,802 um2 of
macros give 4.694 mm2, a core of 2,653.44 x 1,769.04 um inside a die of
2,673.60 x 1,791.72 um. The outline is frozen since, as the 12-bank
block's is, and the bank without forwarding (run S7) fills the same
core to 51.4% on its synthesized netlist.

The twelve macros stand in three columns of facing pairs, as in section
Floorplan, with two pairs in each bank column. Data flows west to east:

.. list-table::
   :header-rows: 1

   * - region
     - x (um, die)
     - contents
   * - west strip
     - 10 to 176
     - link pins
   * - hit buffer column
     - 176 to 891
     - four 512x32 macros in two facing pairs at the core's bottom and
       top edges (y 30 to 590 and 1,202 to 1,762), channels of 120 um;
       the link receiver in the 612 um gap between the pairs
   * - vote channel
     - 891 to 1,041
     - vote generator, vote bus spine, clock trunk
   * - bank column 1
     - 1,041 to 1,756
     - banks 0 to 3 in two facing pairs (y 189 to 806 and 983 to 1,603),
       channels of 177 and 181 um
   * - peak channel
     - 1,756 to 1,906
     - peak finder, candidate output register, clock trunk
   * - bank column 2
     - 1,906 to 2,622
     - banks 4 to 7 in two facing pairs, at the heights of column 1
   * - east strip
     - 2,622 to 2,664
     - candidate pins

The 207 um of core width that the columns and channels leave go 80% to
the west strip and 20% to the east strip. A tenth, as in the 12-bank
block, left a 19 um east strip, where the candidate pins and 123 of the
peak finder's output cells overflowed Metal2 at global route (run H1).
The three gaps of each bank column are about 177 um, so that the bank
pipelines stand near mid-height and the vote bus from the vote channel
stays short. At global route the channels' cell density is 32 to 44%,
and the bottom gaps of the bank columns are empty (run H2). Halos,
mouth blockages, pin sides, pin layers and routing layers are those of
section Floorplan.

Spare cells
~~~~~~~~~~~

The spare groups of section Spare cells and the respin are placed in the
same way on the derivative's layout. Run W22 has 89 groups of
26,160 um2, 2.91% of the 898,591 um2 of placed cells, with the nearest
group 0.7 to 20.3 um from each of the eight bank pipelines and groups
through the vote generator and the peak finder (runs/htt8_spare_map.rst).
In release 1.7 (run W50) the respin takes 26 spare gates for the
adjacent-beta suppression (12 inverters, 6 NAND and 8 NOR in seven
groups) and 10 for the TOT cut (1 inverter, 1 multiplexer, 3 NAND and 5
NOR in two groups, with the memory test's vote slots left ungated), as
planned in section Respin at eight banks
(runs/htt8_respin_spare_map.rst). In the derivative's layout the base
reaches the loads of crossing bits 1 and 4 only through repair buffers
that also feed scan, about 1,100 um from the arbitration registers. The
planner builds those bits' gates at the repair buffer and carries each
result to its loads through a pair of spare inverters, a third and two
thirds of the way, so that no 1x register or spare NAND or NOR drives
the long wire. The worst setup slack of the respin, +0.664 ns at the
slow corner, runs from ``granted_cross[1]`` through that repeater.

Clock figures
~~~~~~~~~~~~~

The derivative's tree is built and balanced as section Clock structure
states, with 191 clock gates and 14 taps of the ungated flip-flops as
roots. On the final layout of run W22, at the slow corner, the 8,261
registers are clocked 2.037 to 2.258 ns after the port (mean 2.119 ns,
skew 0.221 ns), the widest gate kind (the bank pipelines) spreads by
0.172 ns, and the 24 macro clock pins lead the mean register arrival by
0.769 to 0.908 ns. At the fast corner the skew is 0.155 ns and the
macros lead by 0.316 to 0.375 ns. runs/clock_release_1_4_htt8.rst
tables the arrivals by channel, root and gate kind.

Sign-off's worst setup slack is +1.328 ns at the slow corner (run W22),
from the reset control's ``rst_link`` into the link receiver. The
arbitration into ``granted_*`` keeps +1.349 ns and the banks' 512x32
reads into ``read_word`` +1.391 ns. The bases and the merged
suppression and output stage are not among the five worst paths, so
they keep more than +1.39 ns. The worst hold slack is +0.069 ns at the
fast corner.

Memory test
-----------

Release 1.5 adds a built-in test of every SRAM macro: the sixteen of
``htt`` and the twelve of ``htt8``. The wrappers of earlier releases tied
every BIST input low, and scan reaches only the logic around the arrays,
so a defective array, or a stuck net whose only load is a macro pin,
was not seen. The test is a functional change after the freeze, so
release 1.5 is a new base revision of both products, and the respin is
derived again on the new bases. Outside the test every port and every
output stays as released.

The test is started by a configuration word, runs at 120.24 MHz in func
mode, and reports on the candidate port. It has two phases, all macros
in parallel: a March test through the macros' BIST ports, and a
functional phase that moves words through the functional pins as the
design uses them. The block then restarts as after a reset, with its
configuration kept.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - function
   * - memory test sequencer
     - ``htt_mem_test``
     - ``u_mem_test``
     - start, drain, test bus, March and functional sequences,
       signature, result words, restart
   * - test bus stage
     - ``htt_mem_test_column``
     - ``g_test_column[0..2].u_column``
     - one register stage of the test bus and of the returning lane
       chain for each column of macros
   * - collar
     - ``htt_mem_collar``
     - ``u_collar`` in each ``htt_sram_2p_512x32`` and
       ``htt_sram_2p_256x32``
     - drives the macro's BIST ports, compares the word read back,
       keeps the macro's fail bit

Each macro has an index, used in the fail bits, the first failing macro
and the complement option:

.. list-table::
   :header-rows: 1

   * - index
     - ``htt``
     - ``htt8``
   * - 0 to 3
     - hit buffer macros ``g_macro[0..3]``, 512x32
     - hit buffer macros ``g_macro[0..3]``, 512x32
   * - 4 + b
     - bank b, 0 to 11, 256x32
     - bank b, 0 to 7, 512x32

Column 0 holds the hit buffer's macros, column 1 the lower half of the
banks and column 2 the upper half, as the floorplan places them.

Start
~~~~~

The start word is a configuration word (type 10) to register address
0x20 whose data field carries the key and the options:

.. list-table:: Start word data field
   :header-rows: 1

   * - bits
     - field
   * - 11:8
     - key, 4'b1011
   * - 7
     - complement in the functional phase only
   * - 6:5
     - complement lanes: 00 none, 01 even lanes, 10 odd lanes, 11 all
       lanes
   * - 4
     - complement in every collar
   * - 3:0
     - index of the one collar that complements, when bit 4 is 0; an
       index that names no macro (12 to 15 in ``htt8``) makes none
       complement

A word to 0x20 with any other key is ignored, as a write to an unused
address is. No configuration register lies at 0x20.

The link receiver recognizes the start word at its merge, in stream
order, at the edge S at which the merge takes it, a start word sampled
at the first high sample of a reset or of the test's own restart
included. Words merged ahead of
it are processed as usual. In the cycle in which the start word comes
from link 1, link 0's head is merged ahead of it if it is a hit or a
configuration word; an epoch word at link 0's head stays in its queue.
The start word itself goes no further. The receiver then drops and
counts:

- link 1's word merged in the same cycle when the start word came from
  link 0,
- every word held in either skew queue after edge S,
- every word sampled from either link with its valid high, of any type,
  from edge S on, up to and including the edge 12 edges before the one
  that loads the first result word into the candidate output register.

A word dropped as a link error before edge S (type 11, or at a full
queue) is not counted. The count saturates at 65,535. Sync pulses are
ignored until the restart.

The ring, the vote generator, the banks and the peak finder then drain
the words merged ahead of the start word, and their candidates and
status words are sent. The sequencer waits until the link receiver's
record registers hold no word, the hit buffer holds none (ring, read
pipeline, output queue) and the vote generator is idle (no hit phase,
clear slot, held marker or pending window change). A window change
stops being pending at the edge at which the peak finder finishes it
(section Vote generator). The sequencer then counts a
fixed drain of 64 cycles, which covers the bank pipelines and the
deadline of every crossing record in the peak finder (section
Latency). From then until the restart the vote generator takes no
record, the peak finder is held in reset and only the sequencer drives
the vote bus and the hit buffer. The candidate output register is kept
out of that reset and sends the result words.

Test bus and collars
~~~~~~~~~~~~~~~~~~~~

The sequencer drives a 42-bit test bus through one register stage for
each column to the collars of that column, so every macro sees an
operation at the same edge. The bus carries the operation, the word
address and two data classes, the compare flags with fourteen
expected-data classes, the options and a clear.

.. list-table:: Test bus
   :header-rows: 1

   * - bits
     - field
     - function
   * - 0
     - ``bist_en``
     - BIST enable of both ports
   * - 2:1
     - ``op_write``, ``op_read``
     - one March operation this cycle
   * - 3
     - ``op_port_a``
     - the write goes through port A where the design writes port A
       (the banks of ``htt8``)
   * - 12:4
     - ``op_addr``
     - word address; a 256x32 macro skips every operation with bit 8
       set
   * - 14:13
     - ``op_data``
     - write data of odd and even lanes
   * - 16:15
     - ``cmp_bank``, ``cmp_march``
     - compare in bank collars, or in every collar
   * - 17
     - ``cmp_high``
     - the compared word lies at address 256 or above
   * - 31:18
     - ``cmp_class``
     - expected data, by lane class
   * - 39:32
     - options
     - the start word's bits 7:0
   * - 40
     - ``clear``
     - clears the fail bits
   * - 41
     - ``active``
     - the test runs, from BIST entry to the last result word

The operation fields reach the macro pins from the column register. The
compare fields are sent one edge after their read and are registered
once more in the collar, so that the compare and the lane chain start at
the macro. On a reset the column stage clears the operation fields at
the edge after the reset copy rises and the BIST enable one edge later,
whatever the sequencer holds.

The collars, the column stages and the sequencer run on clocks gated
by the kit's clock-gate cell, with ``scan_en`` as its test enable. A
collar's gate is open while ``active`` is set and until its own
registers are back at zero, a column stage's while ``active`` is set at
its input or output or the reset copy is high, and the sequencer's from
the start word to the end of the restart. With the test idle the test
logic therefore draws no clock power.

A collar drives its macro's BIST pins. Both BIST clock pins are on the
net of their port's functional clock pin, the macro branch of the clock
tree, so there is no new clock. The BIST bit masks are tied high at the
pins and the 32 data pins are driven from the two data classes. A write
goes through port B, or through port A where the design writes port A;
a read goes through port A. While ``scan_en`` is high the collar holds
both BIST enables and both BIST memory enables low.

Port A's read data is compared one edge after the read, in the register
that captures it at the macro pins for the design (``read_word`` in a
bank, ``pin_data`` in the hit buffer). The collar opens that register's
clock gate for the test, so the functional read nets gain no load.
Port B's read data path is never used by the design and is not tested.

Lane l of a word belongs to one of fourteen classes. Tag lanes 12 to 19
are classes 6 to 13 (lane 12 + t is class 6 + t). Every other lane is
bit j of a 3-bit counter (j = l mod 3 for l < 12, j = (l - 20) mod 3
for l >= 20) and is class 2j + (l mod 2). The expected lane is its
class bit, inverted where the complement option applies: in a chosen
collar, on even lanes for option 01, odd lanes for 10 and every lane
for 11, and with option bit 7 only in the functional phase. A collar
fails a compare when any lane differs, and keeps its fail bit, which
reaches the sequencer on a wire of its own, until the next test.

Each column returns a lane chain to the sequencer: in the cycle of a
compare, the lowest-indexed failing collar of the column places its
index and its 32 lane differences on the chain. At the first compare
cycle in which any collar fails, the sequencer keeps the index and lanes
of the lowest-indexed failing macro, and the phase. They are the
result's first failing macro, failing lanes and phase.

March phase
~~~~~~~~~~~

The sequencer sets ``bist_en`` and issues nothing for 4 cycles. It then
runs March C- twice, first with the checkerboard background and then
with the solid one, one operation a cycle over word addresses 0 to 511:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations at each address
   * - M0
     - ascending
     - write 0
   * - M1
     - ascending
     - read 0, write 1
   * - M2
     - ascending
     - read 1, write 0
   * - M3
     - descending
     - read 0, write 1
   * - M4
     - descending
     - read 1, write 0
   * - M5
     - ascending
     - read 0

Value v at address a is written with lane l at v for the solid
background and at v XOR (l mod 2) XOR (a mod 2) for the checkerboard.
The read of a word expects the same value. Each background takes
10 x 512 = 5,120 cycles. In ``htt8`` the writes of M3 and M4 go through
port A of every bank macro, which the design writes through port A.
After the second M5 the sequencer issues nothing for 4 cycles, clears
``bist_en`` and waits 8 more cycles.

The BIST enables are quasi-static. The macro datasheet forbids any
operation in the cycle before and after a BIST enable changes, so every
memory enable, functional and BIST, is low at the macro edge before, at
and after each change: at the start, at the end and on a reset. With
the first low sample of ``rst_n`` at edge e, the last BIST operation
reaches the macros at edge e + 2 and the BIST enables are low from edge
e + 4, from any state of the sequencer and the column stages, power-up
included. The clear sweep's first write comes at edge e + 9, and no
clear slot of the sweep enables port A. An assertion in each wrapper
checks the rule in every run, through every reset after the block has
once been out of reset with the BIST enable low. A scan load may leave
any state, so the assertion stops at the first edge with ``scan_en``
high and starts again only after the block has been out of a reset that
followed the load with the BIST enable low, as after power-up. The Liberty
views have no timing arc on the BIST enables, so static timing does not
bound their arrival; the two quiet cycles on each side of a change are
the margin.

Functional phase
~~~~~~~~~~~~~~~~

The BIST ports enter each macro behind its own input select, so the
March phase leaves the functional address, enable and data nets
untested, and scan cannot observe a net whose only load is a macro pin.
The functional phase moves address-unique words through those pins.

Hit buffer. The sequencer resets the hit buffer's pointers for one cycle,
so that the first pass starts at ring entry 0, and runs two passes, p = 0
and 1. In each it loads 1,025 words through
the link receiver's output registers, with no record taken, and then
takes them back one a cycle at the output queue. Word n carries

``P(n) = {n[10], n[10] & n[9], ~f, f, ~f}``, with
``f = {n[9:2], n[1:0] ^ n[3:2]}``

so every data bit of every macro takes both values over the words, and
no word is a marker. Pass p loads n = 1024p - 1 (mod 2048) alone in its
first cycle, which enters the empty output queue and no macro, and then
n = 1024p to 1024p + 1023 at two words and one word a cycle in turn (684
load cycles), two words in the first of those cycles and one word in
each of the last two, so each of those is written into ring entry n, macro n
mod 4, row n / 4, through either of the ring's write lanes. The words
are read back in order, one a cycle (1,025 cycles), through the ring's
read port, the registers at the macro pins, the select and the output
queue, and each is compared with ``P(n)`` at the queue's head. A
difference sets the sequencer's own fail bit of macro n mod 4 (macro 3
for the word that stays in the queue) and counts as a compare for the
first failing macro and lanes. The complement option applies to this
compare as to a collar's.

Banks. The sequencer then drives the vote bus with one slot a cycle to
every bank, in range in every bank, at word address a, threshold 0 (no
crossing records) and 4 idle cycles after each pass. With N = 256 word
addresses in ``htt`` and 512 in ``htt8``, and T(a) = a[7:0] XOR
{8{a[8]}}:

.. list-table::
   :header-rows: 1

   * - pass
     - slots
     - beta mask, tag
     - word read, checked at ``read_word``
     - word written
   * - 1
     - vote, a = 0 to N - 1
     - 8'hFF, T(a)
     - 0 (the solid M5 background)
     - counters 1, tag T(a)
   * - j = 2 to 8
     - vote, a = 0 to N - 1
     - 8'hFF, T(a)
     - counters j - 1, tag T(a)
     - counters min(j, 7), tag T(a)
   * - 9, ``htt8`` only
     - clear with window change, a = 0 to 255
     - 0, a
     - none
     - port A: word a, counters 0, tag a; port B: word a + 256, the
       same
   * - 10, ``htt8`` only
     - vote, a = 0 to 511
     - 8'h00, a[7:0]
     - counters 0, tag a[7:0]
     - unchanged

Passes 2 to 8 read what the pass before wrote, and pass 10 reads what
pass 9 wrote, so every counter bit and tag bit takes both values at the
functional pins. The writes of pass 8 repeat the saturated counters and
are not read back. The window-change records of pass 9 go to the peak
finder, which is held in reset.

Signature and result
~~~~~~~~~~~~~~~~~~~~

The signature is a 16-bit register, set to 16'hFFFF while the sequencer
waits for a start. In each cycle in which the sequencer issues an
operation it becomes ``{s[14:0], 1'b0} ^ (s[15] ? 16'h1021 : 16'h0000) ^
w``, with the operation word w:

.. list-table:: Operation words
   :header-rows: 1

   * - operation
     - w
   * - March read or write
     - {2'b10, write, v, checkerboard, 2'b00, a[8:0]}
   * - hit buffer load cycle
     - {2'b01, two words, 2'b00, n[10:0] of the cycle's first word};
       the first cycle of a pass loads one word
   * - bank slot
     - {2'b11, vote, clear, 3'b000, a[8:0]}

After the last pass, 4 idle cycles and 8 more cycles for the compares
in flight, the sequencer loads three result words, of type 11, into the
candidate output register on three consecutive edges r, r + 1 and r + 2:

.. list-table:: Result words (type 11)
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 47:44
     - 4'b1100
   * -
     - 43:28
     - fail bits, macro i at bit 28 + i (bits 40 to 43 are 0 in
       ``htt8``)
   * -
     - 27:12
     - signature
   * -
     - 11:8
     - first failing macro, 0 when none failed
   * -
     - 7
     - any macro failed
   * -
     - 6:5
     - phase of the first failure: 01 March, 10 hit buffer, 11 banks,
       00 none
   * -
     - 4:0
     - 0
   * - 1
     - 47:44
     - 4'b1101
   * -
     - 43:28
     - words dropped at the link receiver, saturating
   * -
     - 27:0
     - 0
   * - 2
     - 47:44
     - 4'b1110
   * -
     - 43:12
     - failing lanes of the first failing macro, 0 when none failed
   * -
     - 11:0
     - 0

The sequencer then asks the reset control for a reset of the minimum
length, which takes its first low sample at edge r + 3, and the block
starts as after ``rst_n``: the window number returns to 0, the epoch
count is loaded from the next epoch word and link words are taken again
from the end of the reset. The shadow configuration registers keep
their values, and the reset loads the working registers (with the gain
multiples of ``htt8``) from them, as a marker run does, so window 0
after the restart runs on the last configuration written before the
start word. A reset by ``rst_n`` during the test or the restart stops
the test and returns the configuration registers to their defaults.
With its first low sample at edge e, the result words loaded by edge
e + 1 are still sent and none after.

With the kit's models and no complement option, every fail bit, the
first failing macro, the phase and the lanes are 0, and the signature
has one value for each product (16'h755E in ``htt`` and 16'h21DD in
``htt8``). The complement option on chosen collars and lanes makes those
collars fail every compare of the chosen phases, so the result shows
their fail bits, the first of them with its phase, and exactly the
chosen lanes of it. The testbench thereby catches faults of the
sequencer and of the compare of each phase without looking inside the
design.

Faults covered
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - fault class
     - found by
   * - cell stuck at 0 or 1
     - M1 to M5 read both values in every cell, in both backgrounds
   * - transition fault, either direction
     - M1 and M2 (up then down), M3 and M4
   * - coupling fault (inversion, idempotent, state) with the aggressor
       above the victim
     - the descending elements M3 and M4, read before write at the
       victim after the aggressor's write
   * - coupling fault with the aggressor below the victim
     - the ascending elements M1 and M2
   * - address decoder fault (no word, several words, an alias)
     - March C- in both orders; an alias in the upper half of a 512x32
       macro reads back the value of the other word
   * - BIST port data and address pins
     - the March phase
   * - functional address pins (both ports), enables and data pins
       into the macro, read data out
     - the functional phase: an address pin stuck reads or writes the
       aliased word, whose address-unique data differs
   * - hit buffer write lanes and read select
     - the functional phase, both lanes into every macro

Nets that no phase reaches:

- Port B's read data path (``B_DOUT``), which the design never uses.
- Port A's functional data pins and write enable of the hit buffer
  macros and, in ``htt``, of the banks, which are tied low in the
  design. In ``htt8`` the bank pins A_DIN[31:20] and A_DIN[11:0] are
  tied low too; A_DIN[19:12] carry the clear's tag and are tested by
  passes 9 and 10.
- The ``A_DLY``, ``B_DLY`` and bit-mask pins, which are tied high.
- The counter writes at saturation (pass 8), which are not read back.
- A fault of the BIST input select itself that passes the functional
  inputs in BIST mode: it is seen only when the functional inputs then
  differ from the BIST ones.

Test time
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - ``htt``, cycles
     - ``htt8``, cycles
   * - start word from the port to the sequencer, and its first drain
       cycle
     - 4
     - 4
   * - drain of the words merged ahead of the start word
     - as long as they take
     - as long as they take
   * - fixed drain
     - 64
     - 64
   * - BIST entry, March C- twice, BIST exit
     - 4 + 10,240 + 12
     - 4 + 10,240 + 12
   * - hit buffer reset, two passes of 684 load and 1,025 read cycles
     - 1 + 3,418
     - 1 + 3,418
   * - banks, passes with 4 idle cycles each
     - 8 x 260 = 2,080
     - 8 x 516 + 260 + 516 = 4,904
   * - compares in flight, result words
     - 8 + 3
     - 8 + 3
   * - restart
     - 272
     - 528

With the block empty at the start, the last result word leaves 15,834
cycles after the edge that samples the start word at the port in
``htt`` and 18,658 in ``htt8`` (131.7 and 155.2 us at 120.24 MHz).
In general the last result word is loaded at edge D + 15,831 in
``htt`` and D + 18,655 in ``htt8``, where cycle D is the first cycle in
which the drain condition of section Start holds, counted from the
sequencer's first drain cycle on (cycle S + 3, with S the edge that
samples the start word at the port). The
block takes link words again after the restart's 272 or 528 cycles.

Size
~~~~

The plan gave about 60 cells a collar and 600 for the sequencer with its
functional phase, signature and result, so about 1,600 cells in ``htt``
and 1,300 in ``htt8``. The first synthesis (run S8 in runs/runs.rst,
before the review) gave 3,413 cells more than release 1.4 in ``htt``
(sequencer 1,514, column stages 755, and 1,142 more cells that
synthesis named at the top level rather than in a unit) and 2,241 more
in ``htt8``. The synthesis of the reviewed RTL (run S9)
gives about three times the plan:

.. list-table::
   :header-rows: 1

   * - part
     - plan, ``htt``
     - S9, ``htt``
     - S9, ``htt8``
   * - collars
     - 16 x 60
     - 2,552 (160 each)
     - 1,913 (159 each)
   * - sequencer ``u_mem_test``
     - 600
     - 1,523
     - 1,566
   * - column stages
     -
     - 845
     - 619
   * - whole block
     -
     - 38,500 (release 1.4: 33,466)
     - 33,762 (release 1.4: 30,405)

A collar holds 32 XOR lanes with their OR tree, the lane chain's 37
multiplexers, and 52 registers: the compare fields, registered at the
macro after layout run L1 missed timing by 1.37 ns through a column,
and the failing lanes, registered before the chain after run L2 kept
only +0.11 ns. The sequencer keeps the hit buffer's load words, the
queue-head compare and the lanes of the first failure, and the three
column stages hold 233 registers. Nothing was removed to meet the plan,
and the outlines stay frozen.
