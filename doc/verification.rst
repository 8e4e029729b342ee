Verification
============

The block is verified by one self-checking testbench, ``htt_tb``, which
instantiates ``htt`` as ``dut`` with its default parameters. Each run
reads a stimulus file and an expected-output file, drives the ports
cycle by cycle, and compares every word that ``cand_valid`` marks with
the expected list, in order. The expected lists come from a reference
model written from the specification and the interface specification,
not from the RTL.

Testbench
---------

The clock period is taken from the plusarg ``+period_ns`` (8.3167 ns by
default) and the run from ``+test=NAME``. The plusarg ``+revision``
selects the folder of the vector files: ``base`` (the default) reads
``tests/cases/`` and ``respin`` reads ``tests/cases/respin/``. Any other
value fails the run. Inputs are applied at the
falling edge, half a cycle ahead of the rising edge that samples them,
and outputs are read at the falling edge that follows the edge that
loaded them. Cycle n is the rising edge that takes the inputs of entry
n, which matches edge 0 of the latency table. While a link's valid is
low its data port carries a pseudo-random pattern, because the
interface leaves it don't care.

A reset starts at entry 0, whose ``rst_n`` is low, and at every later
entry with ``rst_n`` low that follows one with ``rst_n`` high. It ends
at the first entry with ``rst_n`` high that lies at least 272 cycles
after its start. A low entry after a high one inside a reset starts it
again. Cycle k of a reset is the clock period that ends at the edge
sampling entry R + k - 1, where R is the first low entry, so the output
shown in the fourth cycle is the one loaded at edge R + 2.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - candidate and status words
     - equal to the next expected word, except that a field with a
       range must lie in the range
   * - words with no expected entry
     - an error, at any time
   * - ``cand_data`` while ``cand_valid`` is low
     - all zeros
   * - ``cand_valid`` during reset
     - low from the fourth cycle of each reset to its end
   * - unknown ``cand_valid``
     - an error from the fourth cycle of the power-up reset on
   * - latency
     - output cycle minus the input cycle of the hit or epoch word that
       caused the word, at most the entry's bound where one is given
   * - watchdog
     - every expected word must be seen within the drain time that the
       expected file gives after the last stimulus entry

Every run holds ``rst_n`` low from cycle 0 to cycle 299 (to cycle 271
in the reset run), with no high sample before it, as at power-up. The
testbench fails a run whose stimulus does not begin with a low entry at
cycle 0. Outputs are not judged before the fourth cycle of this
power-up reset, so that a random or unknown start state is not mistaken
for a fault. After the last expected word the run continues for 300
cycles to catch extra words, then prints ``BENCH PASS``. A mismatch
prints the cycle, the word seen and the word expected. After eight
errors, or at the end of a run with errors, the testbench prints
``BENCH FAIL`` and raises ``$error``.

The latency run prints ``FIGURE latency_cycles N``, the largest
latency of its candidates. The workload run prints
``FIGURE throughput_mhits N``, the number of hits driven divided by the
time from the first hit to the status word of the last window, in hits
per microsecond at ``+period_ns``. No other run prints either figure.

Vector files
------------

``tests/cases/gen_cases.py`` writes two files for each run into
``tests/cases/``, ``NAME.stim.hex`` and ``NAME.exp.hex``. Both open with
a comment line that names the generator and are read with
``$readmemh``. Running the generator again rewrites them byte for byte,
because it uses its own seeded generator and no library randomness.
``python3 tests/cases/gen_cases.py NAME`` writes one run, and
``--revision respin`` writes the respin's files into
``tests/cases/respin/`` (see Respin revision).

.. list-table:: Stimulus entry (96 bits, one for each cycle with activity)
   :header-rows: 1

   * - bits
     - field
   * - 95:72
     - cycle (``FFFFFF`` ends the file)
   * - 71
     - ``rst_n``, held until the next entry
   * - 70
     - ``sync``
   * - 69, 68
     - ``link0_valid``, ``link1_valid``
   * - 63:32, 31:0
     - ``link0_data``, ``link1_data``

Cycles without an entry have ``sync`` and both valids low.

.. list-table:: Expected entry (128 bits)
   :header-rows: 1

   * - kind (127:124)
     - contents
   * - 1, header
     - drain cycles (119:96), latency figure printed (64), throughput
       figure printed (65)
   * - 2, word
     - counts in the latency figure (120), ends the throughput interval
       (121), word (119:72), cause cycle (71:48), latency bound (47:40,
       0 for none)
   * - 3, field range
     - applies to the word before it: field position (71:66), lowest
       (65:58) and highest (57:50) value
   * - F
     - end of file

Expected values
---------------

``model/htt_model.py`` is a cycle model of the block in Python with the
standard library only. It takes the per-cycle port stimulus and returns
the ordered candidate and status words, each with the input cycle of
the hit or of the later epoch word that caused it. The revision is an
option (``revision="respin"`` adds the two respin changes), and the
base is the default. It models the link
receiver's skew queues, epoch pairing and error attribution, the ring
with its bypass rule and free-entry limits, the vote generator with
four vote cycles a hit, one cycle a configuration word or marker and
the marker hold, the banks as sequential read-modify-write on each word,
and the peak finder's bank and order queues, the drop of records that
would miss their hit's deadline, the arbiter, ghost table and output
pipeline, with the edges of the latency table. The skew queues
and the peak finder's queues count as full at the start of a cycle, as
the interface specification states.

Content follows from stream order and is the same whatever the
pipeline timing. Some outcomes depend on timing that the specification
leaves to the RTL, so the generator runs the model with four timing
variants. Between them they combine a ring path of four or five edges,
output queue entries counted or not, a record that finds the ring idle
waiting in the output queue instead of passing the ring, the marker
taken one to three cycles after the window change, and an unequal epoch
pair discarded in the cycle in which it forms or in the next. Every candidate must be
identical in all variants, or the generator stops, so the runs are
built to make the candidates independent of this timing: hits that
could be dropped are silent (empty beta mask), records that could be
dropped would be suppressed anyway, or the ghost table is already full.
Which records a hit keeps under its deadline depends on how far the
hits ahead of it have been served, so a hit whose records are cut is
lone, is taken by the bypass four cycles after a lone hit, or waits in
the ring behind silent hits together with the hit ahead of it, which
keeps the takes of the two in step in every variant.
A status field on which the variants agree is checked exactly. A field
that differs is checked against the range of the variants' values
widened by 5, which is narrow enough to catch a queue one entry deeper
and wide enough for a pipeline one or two cycles slower than the
model's. Ranges remain for the ring drops of one window in the burst
run and for the peak-finder drops of two windows in the peak run and
three in the order run.

The model starts in reset at cycle 0. It leaves a reset at the first
high sample that lies at least 272 cycles after the first low sample of
the reset, so a longer reset ends at its first high sample and a
shorter one 272 cycles after it started. A low sample before then
starts the count again. At a reset, the model drops every word loaded
from two edges after the first low sample on. Words loaded in the two
edges before that are shown in the second and third cycles of the
reset, which the specification leaves open, and the generator refuses a
run that has one. Near a reset whose timing the run does not pin, it
also keeps the six cycles before and the ten after free of words,
because the RTL's pipeline may be a cycle or two off the model's.

Every candidate of the latency run is held to 20 cycles from the input
cycle of its hit, which is the requirement for a lone hit. The run
also holds hits behind others, and each of them meets the same bound.
The beyond run holds each candidate to 18 cycles from the edge at which
the vote generator takes its hit in the nominal model, the deadline
that the specification gives every hit. The generator checks that some
timing variant meets each bound, because the hit buffer section queues
a hit that finds the vote generator busy through the ring, while the
variant in which it waits in the output queue, like the RTL, takes it
a cycle earlier.

The worst lone hits come from ``model/latency_study.py``, which runs
every hit of a window through a copy of the model's vote and
peak-finder rules for a hit alone in the peak finder. It first checks
that copy against the model on 300 windows with random beta bins, then
covers one track at every slope bin and intercept position, two tracks
in one beta bin at the centres of every pair of slope and intercept
bins, both with layers in ascending and in descending order, and
repeated hits on every layer and strip, at thresholds 1 to 7 with the
default configuration otherwise. The beta bin only selects the counter,
so the enumeration uses bin 0. A run takes about 20 minutes on four
processes.

Test plan
---------

The sync period is 512 cycles unless stated. Review cases are those of
the design review (R1 to R13, S1 to S6 and C1 to C11). Directed cases
are placed in the runs:

D1
   At a sync period of 512, 2,048 hits and 16 configuration words
   arrive in 1,034 cycles and the links then carry epoch words only, so
   that about 14 markers come back to back behind the last hit, which
   crosses in many banks. Every window change gives exactly one status
   word, in order and with consecutive tags, and no candidate lands in
   the wrong window.
D2
   The bank memories hold counts from earlier traffic when a reset
   of the minimum length is applied. No false candidate appears in the
   256 or more windows that follow.
D3
   The links lag sync by 10 cycles. A muon's hits of epoch N arrive
   partly just before sync N+1 and partly 5 cycles after it, still
   ahead of epoch word N+1 on their link. The track is found in window
   N, and no link error is counted.
D4
   A marker is the only word queued and is in the ring's read
   pipeline when a hit arrives on an otherwise empty ring. The hit
   votes after it, in the new window with the new configuration.
D5
   Lone hits that the latency study found worst: the first hit of a
   track at threshold 1 that would send the most candidates (36
   records, 28 candidates without the deadline), the hit of two tracks
   on neighbouring strips with the most records at threshold 2 (25),
   and the fourth of four hits on one layer and strip at threshold 4
   (48). Each keeps 11 records, and every candidate loads the output
   register within 20 cycles of the hit.
D6
   More than eight candidates are sent in one window, and then a
   neighbour of the first crosses. It is suppressed.
D7
   A vote one, two and three cycles after the clear slot of its word,
   with every beta bin voted, at thresholds 2, 3 and 5 in all twelve
   banks. Any wrong bit of the forwarded, the older or the read word
   gives a crossing.
D8
   A crossing record arrives in the cycle in which its bank queue pops,
   with one, two, three and four entries in the queue (the fourth a
   window change), in every bank, and is sent as a candidate.
D9
   Rows of 48 records follow one another through the ring while the
   ghost table holds every bin around them, so every record that passes
   the queues is suppressed and every record dropped at its deadline is
   counted, exactly.
D10
   A counter at 7 takes another vote in every bank and bin, and a later
   crossing in the same word shows it in its profile.
D11
   One link misses an epoch word while the other queues 40 words behind
   its own and then its next epoch word, so that its skew queue holds 32
   entries for several cycles, on each link.
D12
   A candidate is in flight when a reset starts. It would be shown in
   the fourth cycle of the reset, so it must not appear.
D13
   Lone hits raise more records than their slots take: 12 in phase 0,
   12 over all phases, 10 in phase 3, 11 from phase 1 on, 10 from phase
   2 on, and 8 in phase 1 behind 3 in phase 0. Exactly the records past
   the deadline are dropped, in phase and bank order, and the status
   word counts them.
D14
   A hit is taken right behind one that fills its slots, by the bypass
   four cycles later, through the ring behind silent hits, and as the
   first hit after a marker. It keeps only the slots that the hit ahead
   leaves before its own deadline, and its drops count in its own
   window.
D20
   A vote one, two and three cycles after the clear slot of its word,
   which still holds count 3 with the new tag from 256 windows before,
   in all twelve banks. The marker and the hit wait in the ring behind
   silent hits and are taken back to back. A vote that takes the macro
   word instead of the forwarded clear slot crosses.
D21
   A crossing record is written to the fifth entry of its bank queue,
   behind three records of the old window and the window change, in
   every bank, and is sent as a candidate. The hit ahead of the marker
   crosses in phase 0 in five other banks and in phases 1 to 3 in bank
   b, so that its records in bank b still wait when the first hit of
   the new window crosses there.
D22
   Every ``DELAY`` register is read back exactly. With ``BETA_TOL`` 0 a
   hit votes only the bins whose register holds its fine time, and the
   profile of its candidate shows them. In each of four sets the
   registers of a layer hold a value or its complement by the parity
   of the layer, the set and the bits of b. Every bit is then read as 0
   and as 1, and every register differs from each register one address
   bit away.
D23
   Configuration words meet the ring's room check as the first and as
   the second word of a cycle: in pairs right after cycles that write
   two hits, with more than 1,500 entries in use, and in pairs 9 to 11
   cycles apart while the ring drains through 1,024 entries in use.
   While the ring is held full, configuration words beside dropped hits
   follow until the eighth after the hits stopped, which finds nine
   entries free and is the last one written. A configuration word
   dropped, or one more written, shows in a status word or in the
   candidates of a later track.
D24
   A hit that fills its slots is queued behind eight configuration
   words. The output queue hands them on one a cycle, so the hit is
   taken right behind them and its candidates meet the deadline counted
   from that take.
D25
   ``rst_n`` is low from cycle 0 for exactly 272 cycles. Window 0 sets
   ``BETA_TOL`` to 4095, and windows 1 to 4 then vote every word of
   every bank three times in every beta bin, window w taking the
   intercept bins equal to w - 1 modulo 4, so each word is voted in one
   window only. A word that powered up with the tag of that window
   crosses if any of its bins holds 1 to 3. About one word in 256 has
   such a tag, so a missing sweep from a random start shows in some 12
   words, while from all ones it does not show here (the alias run
   covers that start).

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it covers
     - rule or case
   * - workload
     - 11,380 hits over 41 windows of 1,024 cycles with the default
       configuration. A burst of 1,200 hits fills the ring, and one hit
       every four cycles then keeps it from draining. Each window holds
       14 tracks among random noise. The run gives the throughput
       figure and the activity for power.
     - Performance (sustained rate), R4, C4
   * - latency
     - Lone hits raising 1, 4, 8 and 11 records, among them the hit
       that crosses in four banks with three beta bins each, eight
       records in phase 0 and eight in phase 3. Hits one, two, three
       and four cycles behind another, and on both links in one cycle.
       Then the worst lone hits of the latency study, each with its
       track or its repeats (D5). Every candidate is held to 20 cycles.
       The run gives the latency figure.
     - Latency, R4, S5, C5
   * - beyond
     - Lone hits whose records overrun their slots in each phase
       (D13), a hit right behind one that fills its slots, by the
       bypass and through the ring, and two hits at threshold 1 around
       a marker (D14). A hit behind eight queued configuration words
       (D24). Every candidate is held to 18 cycles from the take of its
       hit, and every status word is exact.
     - Latency, Peak finder, interface rows on the deadline
   * - burst
     - 2,048 hits and eight pairs of configuration words at two words a
       cycle in 1,034 cycles, followed by epoch words alone, so that 14
       markers come back to back behind a last hit with 48 records (D1).
       A window that ends with 48 records and an empty window, whose
       marker is then held while a burst of 3,600 words keeps the ring
       full. During that hold, with 16 entries free, a hit on link 0
       that is dropped beside a configuration word on link 1 that is
       written, configuration words on both links, and then dropped hits
       beside configuration words up to the eighth. Pairs of
       configuration words while the ring drains (D23). Epoch pairs
       inside the burst and into the full ring, ring drops counted and
       saturated at 255.
     - Hit buffer, marker hold, R1, R2, S1, C11
   * - alias
     - 273 windows after power-up. Words filled in window 4 are checked
       in window 260, which tests every scrub address. A vote at word
       address 0 in window 255 finds any power-up tag that the sweep
       left. A track and a row are completed by the last hits of window
       10 with records pending in every bank. Votes two cycles and one
       cycle ahead of the clear slot at their address, and clear slots
       followed by a vote one, two and three cycles later on a word
       that holds the new tag from 256 windows before (D20). Then every
       word at count 3 with eight different tags, a reset of the minimum
       length, a check of each word in the window with its tag, and 261
       more windows (D2), among them windows 17 to 28 with the forwarding
       data of D7.
     - Tag alias and scrub, forwarding rule, R2, R3, R7, S2
   * - reset
     - A power-up reset of exactly 272 cycles with the first hit of a
       track in the first high cycle, then D25. A reset of 422 cycles,
       which repeats the sequence, with a hit in the first high cycle
       that starts a track in a word at address 232, which a repeat
       left running would clear before the track completes. Every bank
       word at count 3, then a reset of the minimum length in
       mid-traffic, with silent hits and a marker queued in the ring. A
       hit and a configuration word in the first cycle after it, and
       every word voted once in window 0. Configuration writes, a
       marker, shadow writes and a reset while idle, after which the
       defaults hold in window 0 and after the next marker. A reset of
       100 cycles with hits, epoch words, a configuration word and a
       sync pulse before the sweep ends, all ignored, including hits in
       the last two cycles before the reset ends 272 cycles after its
       start. In the cycle after, a hit on each link is taken, one of
       them the first of a track. A reset of 60 cycles taken low again
       for 50 cycles during its sweep, after which hits are ignored up
       to the last cycle before 272 cycles from the second low sample
       and taken from then on. A reset while a window change waits
       behind suppressed records, with link errors counted, shadow
       registers written and ghost entries held, after which the same
       rows give candidates again and the first status word carries tag
       1 and no errors. A reset with a
       candidate in flight (D12), after which the first epoch words
       arrive on both links in one cycle with numbers N and N+2. Link
       0's loads the epoch count, link 1's counts a mismatch, and link
       0's epoch words N and N+1 are discarded before the numbers meet.
       Two resets of the minimum length with one high cycle between
       them. A hit taken in that cycle is lost in the second reset, so
       three more votes on its words do not cross, and a track starts
       in the first cycle after the second reset.
     - Clocks, modes and resets, interface Reset section, R7, R8,
       C2, C6
   * - config
     - Every ``DELAY`` register, one layer a window, read back through
       the beta bins of candidates. ``THRESHOLD`` 1 to 6, ``BETA_TOL``
       0, 20, 64 and 4095, ``GAIN`` 0, 1, 2, 6, 7 and 15, ``OFFSET``
       0, 7, 8, 200, 2047, -8, -256, -300 and -2048, and intercept
       positions 1023, 1024, 0 and -8. Writes to the unused addresses
       0x04, 0x3F, 0x80, 0x81, 0x84, 0xC0, 0xC1 and 0xFF. A write in
       mid-window, two writes to one register in one cycle, and
       configuration words on each side of the epoch words, with the
       epoch words in one cycle and 5 cycles apart. Then every ``DELAY``
       register read back exactly in eight windows (D22).
     - Configuration registers, interface rows on configuration words,
       R8, R9
   * - peak
     - ``THRESHOLD`` 0. ``THRESHOLD`` 7 with further votes, and a
       second bin crossing later whose profile shows the first held at
       7. Several banks crossing in one vote cycle, sent in bank order.
       Slopes 4b+3 and 4b+4 crossing together. Three bins in one vote,
       and a tie of adjacent bins. More than eight candidates followed
       by a neighbour of the first (D6). A new bin at the
       slope and intercept of an earlier candidate. The 33rd candidate
       and drop saturation. Records dropped at their deadline with the
       ghost table full. Then D8 in 27 windows, D9 in three windows
       followed by a window with a candidate from every bank, D10 in two
       windows, and rows of 48 records behind the marker of a window
       that ends with a row, so that the drops counted in the new window
       saturate at 255. Then D21 in 24 windows.
     - Peak finder, candidate words, interface rows on crossings, S6,
       C9
   * - links
     - Type-11 words on each link before and after its epoch word, and
       while its epoch word waits for the other link. Epoch words 8
       cycles apart. Links 10 cycles behind sync with a muon split
       around the sync pulse (D3). Both epoch words with
       the same wrong number, epoch words presented with their own sync
       pulse, and a spurious lower epoch number. A skew queue overflow
       with exactly 10 words dropped, link-error saturation, and a link
       that misses one epoch word. D11 on each link, the second time
       with a discarded epoch word that carries 200 errors and 110 more
       behind it, which saturate in the next marker. Epoch numbers wrap
       at 65,535. Every status word is exact.
     - Windows, markers and epochs, interface rows on epoch words and
       skew queues, S3, C1, C2, C7
   * - order
     - A marker alone in the ring's read pipeline when a hit arrives on
       an otherwise empty ring, at seven spacings, with a threshold
       change at that marker (D4). A hit arriving while the
       hit ahead of it is still in the read pipeline, at six spacings.
       Hits on both links in one cycle.
     - Hit buffer bypass rule, interface rows on stream order, S4

Respin revision
---------------

The respin's RTL is the base RTL with the two changes of the
specification's section Respin changes, which ``make respin_rtl`` writes
into ``build/respin/rtl``. It is verified by the same testbench.
``design_respin.json`` names those files and twelve runs, each with
``+revision=respin``: the ten runs of the base and the runs adjacent and
tot. Their expected words come from the model with the respin revision.

The respin's copy of a base run keeps the base stimulus, except that
every hit with a TOT below 2 has bit 1 of its TOT set, so 0 becomes 2
and 1 becomes 3. Every hit then votes as in the base, the runs keep
their purpose, and their expected words change only where adjacent-beta
suppression removes a crossing. The TOT cut is tested by the tot run.
The workload draws its TOT uniformly from 0 to 255, so 91 of its 11,380
hits are raised in the respin's copy. A hit below the cut still takes
its four vote cycles, so the throughput figure measures the same
pipeline in both revisions.

A vote whose beta mask holds neighbouring bins crosses in neighbouring
bins, which the respin suppresses, so runs with a wide ``BETA_TOL`` send
fewer candidates in the respin. Both figures hold on the respin:
``FIGURE latency_cycles 20`` and ``FIGURE throughput_mhits 30.03``.

.. list-table:: Candidates sent by the base and the respin
   :header-rows: 1

   * - run
     - base
     - respin
   * - latency
     - 132
     - 71
   * - beyond
     - 113
     - 69
   * - peak
     - 734
     - 610
   * - config
     - 346
     - 343
   * - adjacent
     - 228
     - 148
   * - tot
     - 346
     - 134
   * - links, order, reset, burst, alias, workload
     - 20, 154, 35, 127, 26, 623
     - the same

D10 is lost in the respin's copy of the peak run, because the last bin
to cross has a neighbour at 7, and is repeated in the adjacent run
(D17). The directed cases of the respin are these:

D15
   A crossing bin whose neighbour is below the threshold, at it and
   above it (up to 7), with the neighbour below the crossing bin for
   every bin from 1 to 7 and above it for every bin from 0 to 6. Bins 0
   and 7 with their one neighbour below the threshold, and bin 0
   crossing with bin 7 in the profile and the reverse, which must not
   suppress each other.
D16
   Two neighbouring bins crossing together (bins 3 and 4, and bins 6
   and 7). Neither is sent, and no ghost entry is made, so the same bin
   crossing one intercept bin away is sent in the respin and suppressed
   in the base. Bins 0 and 1 crossing together with bin 5, of which
   only bin 5 is sent and entered. Bins 0 and 5 crossing one intercept
   bin away then send bin 0 alone. With the ghost table full, a
   crossing that would be sent is dropped and counted, and a crossing
   that its neighbour suppresses is not counted.
D17
   Counters held at 7 in every bank and bin are seen in the profile of
   a later crossing whose one neighbour stays low: bins 0 to 5 with bin
   7 crossing, then bins 2 to 7 with bin 0 crossing. The last bin
   crosses at its seventh vote, which is the ninth of the others, so a
   counter that wraps from 7 to 0 leaves the profile.
D18
   Layer-0 hits, which vote in all 48 slope bins and so in every bank
   and phase, with TOT 0, 1, 2 and 255 on each link, and 3 and every
   power of two up to 128, at threshold 1. A hit at or above the cut
   sends its 11 candidates, and one below it sends nothing. Each pair
   is sent alone, then back to back in both orders, so that the TOT of
   each hit is seen to be its own.
D19
   Every word of every bank at count 3, then a reset of the minimum
   length while hits below the cut queue in the ring, so that the sweep
   runs behind one of them. Every word then takes three more votes and
   must not cross. Two hits below the cut that would complete two rows
   come first, and a fourth vote completes a third row. A hit below the
   cut is also taken just ahead of each marker that ends a window of
   D18, and the marker's clear slot and status word must follow as
   usual.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it covers
     - rule or case
   * - adjacent
     - Layer 7 at strip 127 with ``GAIN`` 15 and ``OFFSET`` 2047 votes
       slope bins 44 to 47 only, so every hit of a window adds to the
       same four words of bank 11, and strip 125 to the word one
       intercept bin below each. ``THRESHOLD`` 3 and ``BETA_TOL`` 300,
       so that fine time 512 b votes bin b alone and 512 b + 256 bins b
       and b+1. D15 and D16 in twelve windows of 1,024 cycles, then D17
       at ``THRESHOLD`` 7 in two more. Every hit is lone.
     - Respin changes (adjacent-beta suppression), Peak finder
   * - tot
     - D19 in window 0, then a window of traffic in which a quarter of
       the hits fall below the cut, then D18 in eleven windows.
     - Respin changes (TOT cut), Vote generator, Clocks, modes and
       resets

Both runs are also written with the base model's expected words, as
``adjacent_base`` and ``tot_base`` in the same folder. These pass on the
base RTL and fail on the respin's, and the respin's runs fail on the
base RTL, so every case is seen to tell the two revisions apart. The
respin's bench is run as::

   make respin_rtl
   signoff run signoff/htt_respin.toml --only lock,design,bench,mutants,coverage

Run times
---------

.. list-table:: Run times with Verilator 5.046 (``--binary --timing``), 7.3 s together
   :header-rows: 1

   * - run
     - last stimulus cycle
     - expected words
     - seconds
   * - workload
     - 41,964
     - 664
     - 0.6
   * - latency
     - 10,732
     - 149
     - 0.1
   * - beyond
     - 6,636
     - 125
     - 0.1
   * - burst
     - 21,908
     - 170
     - 0.3
   * - alias
     - 274,924
     - 560
     - 2.2
   * - reset
     - 13,609
     - 51
     - 0.1
   * - config
     - 16,876
     - 378
     - 0.2
   * - peak
     - 37,356
     - 802
     - 0.3
   * - links
     - 9,196
     - 34
     - 0.1
   * - order
     - 12,780
     - 178
     - 0.1
   * - memtest
     - 53,942
     - 115
     - 0.5
   * - memoptions
     - 189,521
     - 70
     - 2.7
   * - adjacent (respin)
     - 15,340
     - 163
     - 0.2
   * - tot (respin)
     - 8,898
     - 147
     - 0.1

The memory-test rows are the 12-bank runs of the bench on the RTL of
commit 34dd077 (``signoff run --only bench``, 15 s with the build). The
respin's twelve runs took 4.4 s together before ``adjacent`` and ``tot``
were continued by the memory-test cases; their time since was not
measured.

The testbench is built with the RTL, the kit's two-port SRAM models
(``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``
and the behavioural core they instantiate) and the standard-cell models
for the clock-gate cell::

   verilator --binary --timing -Wno-fatal --top-module htt_tb \
     tb/htt_tb.sv rtl/*.sv SRAM_MODELS CELL_MODELS
   obj_dir/Vhtt_tb +test=workload +period_ns=8.3167

In a four-state simulator, define ``FUNCTIONAL`` so that the SRAM models
run without their timing checks, which fire on zero-delay edges.

Random starts
-------------

``make random_starts`` runs the reset run from three random start states
of the design (seeds 6, 12 and 15), from all ones and from all zeros, on
six sources: the RTL, the synthesized netlist and the routed netlist of
the base and of the respin. Every register, cell and memory word of the
design starts from the drawn state, and ``rst_n`` is low from cycle 0.
The RTL runs with its assertions on. A run passes only with ``BENCH
PASS``, no assertion fired and a clean exit. All 30 runs pass. The
reset run's fills of windows 1 to 4 put three votes on every word of
every bank, so a word left from power-up with the tag of the window that
first votes it crosses. ``make signoff`` runs the check beside the
sign-off command, and CI runs it on the RTL of both revisions and the
base's synthesized and placed netlists. Gate simulation in the sign-off
command also runs every run of both revisions from random and all-ones
starts on both netlists. A seed draws another state in a netlist than
in the RTL, and it is not known which netlist seeds put both ``rst_n``
sample registers low, the start that broke release 1.0 (in release
1.0's synthesized netlist seeds 16, 19, 20, 24 and 28 did, seeds 1 to
12 did not); the all-ones start, with both registers low and the
sequence ended, is run on every netlist.

Release 1.0's reset control fails the check (``make
test_random_starts``): it starts the sequence only at a low sample after
a high one, so from a start in which both ``rst_n`` sample registers
hold a low sample the sweep never runs. From seeds 12 and 15 the reset
run gets wrong candidates, and from seed 6 and all ones a bank
assertion fires on the unreset pipeline. From all ones its alias run
also fails at window 255, where word address 0 still holds tag 255.
The case takes release 1.0's start rule on the present ports
(``tests/reset_ctrl/htt_reset_ctrl_release_1_0.sv``) and fails 4 of the
5 starts.

At eight banks that control passes all five starts, so the check was not
seen to fail there. The failing case at eight banks is the present reset
control with its sweep cut to 256 steps
(``tests/reset_ctrl/htt_reset_ctrl_sweep_256.sv``), so that words 256
to 511 of every bank keep their power-up contents. The check fails it
from all five starts (``make LEVEL=htt8 test_random_starts``), without
a run of its own: the reset run's fills vote the upper words in phases
4 and 5. CI runs ``test_dft_checks`` at both bank counts, with the
scan-shift, four-state, random-start and reset-start failing cases.

The four-state check (``make xcheck``) holds ``rst_n`` low from cycle 0
for exactly 272 cycles, then sends a few hits and checks that no control
output is unknown from the fourth cycle of the reset on. From an
all-unknown start with ``rst_n`` constant, no counter in the reset
control can become known, so a netlist would stay unknown for good. The
reset control's 13 sequence registers (``rst_low``, ``rst_low_last``,
``ended``, ``swept`` and ``step``) therefore start from random binary
values, as they do in hardware, and every other register and memory
word from unknown. The RTL also runs wholly unknown, where it passes
only because an ``if`` on an unknown condition takes its else branch.
Each revision is checked on its own RTL, synthesized netlist and routed
netlist. Which of the 8,192 values of those registers a seed draws is
left to the simulator. The reset control is run from every one of them
by the check of the next section.

The units' assertions are held off while ``rst_n`` is low at the port,
because a unit's reset copy is undefined in the first two cycles after
power-up; the reset control's assertions relate each edge to the state
before it and hold from the first edge of any start. The units'
assertions are also held off from the first edge with ``scan_en`` high
until a low sample of ``rst_n`` taken after the scan load has set the
unit's reset copy, because a scan load may leave any state.

Reset control start states
--------------------------

``make reset_starts`` runs the reset control alone, the unchanged
``rtl/htt_reset_ctrl.sv`` in the testbench
``tests/reset_ctrl/reset_starts_tb.sv``, from each of the 8,192 states
of its 13 sequence registers. The memory test's restart input is held
low, and the registers ``port_low`` and ``keep_config`` of release 1.5,
which act only on ``rst_config`` at edge 1, take the step's two low
bits, so that their four states are covered without four times the
starts. ``rst_config`` and ``rst_test`` are held to the rule of the
other reset copies. The testbench forces and releases the
registers before edge 1, holds ``rst_n`` low for exactly 272 samples
and high after them, and records every output of cycles 1 to 560. The
starts follow one another in one simulation, with the assertions of
the reset control on. ``scripts/reset_starts.py`` judges each start
against the requirements on the reset sequence in the specification's
section Clocks, modes and resets, with the bank pipeline's timing taken
from the RTL:

.. list-table::
   :header-rows: 1

   * - rule
     - judged on the recorded outputs
   * - known
     - every output known from cycle 1 on, ``sweep_addr`` while
       ``sweep_valid`` is set
   * - held
     - ``rst_link``, ``rst_ring``, ``rst_vote`` and ``rst_peak`` set in
       cycles 2 to 273 and clear in cycles 274 to 560
   * - quiet
     - ``sweep_valid``, ``rst_pipe`` and ``rst_bank`` clear in every
       cycle with ``rst_vote`` clear
   * - cleared
     - each word address of each bank has a slot with ``sweep_valid``
       set in some cycle t, with ``rst_pipe`` clear in cycle t and the
       bank's bit of ``rst_bank`` clear in cycles t + 1 and t + 2,
       taken by the vote bus after the last stale vote that the bank
       can write, and written at edge t + 4, by edge 277, the first
       vote's read, which the bank forwards
   * - late
     - every slot with ``sweep_valid`` set written by edge 277

A stale vote is one that the vote bus or a bank's read or update stage
can hold in cycle 0, or that the vote bus can take at an edge that
follows a cycle with neither ``rst_pipe`` nor ``sweep_valid`` set, up
to the edge after the first cycle with ``rst_vote`` set. A stale vote
on the bus in cycle v is written unless the bank's bit of ``rst_bank``
is set in cycle v or v + 1. The outputs of cycle 0 count as unknown,
so they neither drop a stale vote nor keep one off the bus.

The check prints the number of failing starts and, for the first of
them, a line such as ``FAIL start rst_low=1 rst_low_last=1 ended=0
step=5: word 0 of bank 0 and 11 more banks gets no clear slot``, and
exits with 1. A failed assertion in the simulation also fails it. It
exits with 2 when the simulation cannot run or its record is
incomplete.

.. list-table:: Reset control from every start state (runs F2 and F3)
   :header-rows: 1

   * - reset control
     - start states
     - failing
     - time
   * - present (``make reset_starts``)
     - 8,192
     - 0
     - 17 s, 4 s of it simulation
   * - release 1.0 (``make test_reset_starts``)
     - 4,096 (no ``swept``)
     - 1,018
     - 8 s
   * - present, 8 banks (``make LEVEL=htt8 reset_starts``)
     - 16,384
     - 0
     - 40 s, 8 s of it simulation
   * - release 1.0, 8 banks (``make LEVEL=htt8 test_reset_starts``)
     - 8,192 (no ``swept``)
     - 2,042
     - 14 s
   * - release 1.6, 8 banks (``make LEVEL=htt8 test_reset_starts``)
     - 16,384
     - 1,024
     - about 75 s

``make test_reset_starts`` takes release 1.0's reset control from
commit 7d51a01 into ``build/dft/cases`` and passes only when the check
fails on it with the line above. That control starts its sequence only
at a low sample after a high one, and with both ``rst_n`` sample
registers low at power-up it fails in three ways. With ``ended`` set no
clear slot is sent at all (512 states). With ``ended`` clear and the
step at 5 to 271 the sequence under way sweeps only the upper word
addresses, and the others get no clear slot (267 states). With the step
at 272 to 510 the counter runs on through 511 and holds the copies past
edge 274 (239 states).

At eight banks (``LEVEL=htt8``) the testbench takes the bank count as
a define, and the sequence has 14 registers with a 10-bit ``step``, so
the check runs 16,384 starts with ``rst_n`` low for 528 samples and
records cycles 1 to 1,072. The rules are the same with the derivative's
figures of the specification (section Derivative with eight banks,
Reset): the copies are held in cycles 2 to 529, every word address
from 0 to 511 of every bank gets its clear slot, the first read is at
edge 533, and every slot must be written before it, by edge 532, since
eight banks do not forward. Release 1.0's control fails there in the
same three ways, on 2,042 of its 8,192 starts. Release 1.6's control,
whose first vote read one edge later, fails the rule late on 1,024 of
16,384 starts: after a start in the sweep with both samples low, the
repeat that the first high sample cuts sends its last slot, which is
written at edge 533, where the first vote reads without forwarding.

CI runs both targets at both levels, and ``make signoff`` runs ``make
reset_starts`` at both levels.

Clock gates
-----------

The clock gates of release 1.2 change no cycle of the design's
behaviour, so they are verified with the testbench and vectors of
release 1.1 unchanged. The testbench and every vector file are held
to locked copies, and the sign-off command's lock check fails on any
change to them. Every run passes on the RTL and on the synthesized and
routed netlists of both revisions, where the gates are the kit's cell
models. eqcheck proves the synthesized netlist equal to the RTL with
``scan_en`` at 0, and the sign-off command's equiv and rtl checks the
final netlist equal to both, each gate taken as the enable of its
registers. ``make scan_shift`` shifts a pattern through all eight
chains of each final netlist with ``scan_en`` high, in which every
gate is open, so a gate that blocked shift would break its chain.
Mutants are drawn in the gated RTL as in any other logic.

No register is listed as retimed for the rtl check. The check pairs
the RTL's registers with the netlist's flip-flops by name and matches
the rest by their behaviour. Its RTL reader flattens an array that
several generate blocks write into one vector, whose bits keep no
netlist name, and the slots of the peak finder's bank and order queues,
which shift into one another, cannot be matched by behaviour. Each of
these slots therefore declares its own registers
(``g_bank_queue[b].g_slot[e].record``, ``g_order[e].mask`` and
``g_order[e].change``), which keep the same names in the netlist, and
the arrays ``slot_record``, ``slot_change``, ``order_mask`` and
``order_change`` only read them. The check leaves the middle bits of
the peak finder's ``waiting`` count (two in the base, three in the
respin) undecided within its effort and compares them over its 20,000
random cycles, as it notes.

Layout checks of the clock and of ``scan_en``
---------------------------------------------

The clock check (``make check_clock``) extracts the final layout,
scales its wires to each corner and reads the clock arrival at every
register and macro clock pin in both modes. It fails where an arrival
exceeds 3.0 ns, where the register skew at the slow corner exceeds
0.30 ns, or where a macro clock pin lies outside 0.6 to 1.0 ns ahead of
the mean register arrival, and it reports the skew inside each gate
kind of the clock-gate table. ``make test_backend_checks`` runs it on
two small layouts: a chain of eight delay cells in front of one
flip-flop, which fails the insertion limit, and the same chain with a
second flip-flop on the clock port, which fails the skew limit
(4.480 ns) with the insertion limit lifted.

``make scan_enable_timing`` times ``scan_en`` from its port to every
scan enable and test enable of a final layout against the protocol of
the interface specification (section Scan test), setup at the slow
corner and hold at the fast one. ``make test_scan_enable_timing`` makes
two layouts from a final one, with three scan enables cut off
``scan_en`` and with its buffer tree removed, and times the final
layout itself against a protocol with 0.5 ns from the change to the
capture edge and the change at the last shift edge; each must fail.
A scan enable that the timer sees tied to a constant is left out only
on a spare flip-flop (a spare group's name and an output that drives
nothing). Any other tied pin fails, and a spare whose scan enable is
not tied is timed like every other pin (finding V13). Two more failing
cases hold that rule: a chain register renamed into the spare groups
with its scan enable moved onto a spare's tie (``tied``), and a spare
whose scan enable was cut from its tie (``spare_open``). A spare that a
later metal-only change takes into use keeps its tie only while its
output drives nothing, so such a change must also reconnect its scan
enable, or the check fails on it. ``make signoff`` runs the check on
every revision of both levels and the failing cases on each level's
base (runs T3 and the sign-off record of release 1.4).

Flow timing against sign-off
----------------------------

The layout stages extract their routed wires with OpenROAD and read one
SPEF for each corner, the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one, as sign-off scales it. After the sign-off
runs, ``make signoff`` compares each final layout's 20 worst setup
endpoints (func mode, slow corner) and 20 worst hold endpoints (fast
corner) with the command's slack tables, in both
directions, and fails where an endpoint differs by more than 50 ps or
is missing on one side (``make timing_correlation``). The flow's side
is timed one corner a session (scripts/corner_ends.tcl) on the layout's
own extraction. A session that holds both corners, as the layout
stages do, chooses the port budgets' reference register for the two
corners together, and read the candidate outputs' hold 0.13 ns below
the command in run W44. ``make
test_timing_correlation`` runs the comparison on small tables: equal
readings pass, and a flow 0.23 ns optimistic, a missing endpoint, an
empty table and an unparsed line each fail.

``make port_tables`` times every port group of both final layouts of
both products in each mode at each corner, one session each, and writes
runs/port_timing_release_1_7.rst, the tables of the integration notes.

Extra testbench
---------------

The locked testbench takes no new cases, so the cases aimed at its
mutant survivors run in a testbench of their own (tests/htt_extra_tb.sv,
top ``htt_extra_tb``), which both sign-off configurations list as an
extra bench. It reads vectors of the locked testbench's format from
tests/extra (tests/extra/respin for the respin, with
``+revision=respin``), written by tests/extra/gen_extra.py from the
model, and checks every output word in order, ``cand_data`` at zero
while ``cand_valid`` is low, and ``cand_valid`` low from the fourth
cycle of every reset to its end. The sign-off command counts it for
mutants and coverage, but not at a release.

.. list-table::
   :header-rows: 1

   * - run
     - aimed at
     - stimulus
   * - reset_full
     - the reset term in the link receiver's accept condition
     - four resets (272, 1, 100 and 2 cycles), each arriving while one
       link's skew queue is full or in reserve behind a waiting epoch
       word, with words on both links from two edges before the first
       low sample to four after it, then tracks, bad words and epoch
       boundaries
   * - bank_gaps
     - a bank's memory source select on a slot whose read is not valid
     - bursts and single hits at the strip edges, so that banks clock
       out-of-range vote slots between valid ones, four copies of one
       hit, hits in flight at each window change, and ``THRESHOLD`` 0 to
       3 and 7 with other gains, offsets and beta tolerances

Neither survivor is caught (run M1). Both cases reach the mutants'
conditions, which an instrumented copy of the RTL counted (the reset
term in all four resets, the source select in 455 to 565 clocked
edges a bank), and the candidate outputs of the mutated RTL equal
the unchanged RTL's in every cycle. The reasons are in the list
below. The source select's mutant does trip the bank's own assertion
``a_source_in_flight`` in both runs, but the mutant check reads the
RTL without its assertions. A run of the base RTL against the respin's
bank_gaps vectors fails with 8 word errors, as a check of the
testbench itself.

Six more runs test the mends of release 1.7 at twelve banks. The
derivative's testbench runs the same cases, built for eight banks, as
continuations of six of its twelve runs (``+append=``), since the
sign-off command takes at most twelve. Each case starts with its own
reset, 1,000 cycles after the run it follows has ended.

.. list-table::
   :header-rows: 1

   * - run
     - after
     - stimulus and check
   * - lone_restart
     - latency
     - ``THRESHOLD`` 1 and a memory test into an idle block, then a lone
       hit sampled at the restart's first high sample, on link 0 and
       then on link 1. Every candidate within 20 cycles, the result
       words at exactly 15,832 to 15,834 edges (18,656 to 18,658) after
       the start word.
   * - first_sample
     - config
     - the start word at the first high sample after power-up (link 0),
       after that test's restart (link 1), after a reset of exactly the
       minimum length (link 1) and after that test's restart (link 0).
       Every result word at its exact edge, then traffic.
   * - epoch_skip
     - links
     - sync pulses 517 cycles apart, link 1 missing epoch words 1 and 2,
       60 hits a period on alternate links, and tracks. The marker forms
       at N + 3, link 0 counts 32 errors, and five status words with
       their windows' candidates follow.
   * - epoch_skip_long
     - memtest (respin: reset)
     - link 1 missing epoch words 1 to 3, so link 0's kept entry is
       replaced twice, with a track of exactly ``THRESHOLD`` layers right
       behind link 0's waiting head. The replacement's reset term
       inverted, a survivor of run W44, pushes the second word over
       that track's first hit, loses its candidate and counts 31 link 0
       errors for 63.
   * - scan_shift
     - burst
     - after a reset, 200 shift cycles, a capture edge and 60 more shift
       cycles with both links' valids and data changing in every cycle,
       then a reset, traffic and a whole memory test
   * - scan_test
     - alias
     - a shift of 300 cycles during a memory test's March phase with
       ``rst_n`` high, a reset, then a second test shifted 8,000 cycles
       after its start word with ``rst_n`` low from the same edge, and a
       whole test and traffic

Both testbenches take ``scan_en`` from bit 67 of a stimulus entry, which
holds between entries as ``rst_n`` does. Shift cycles run at the scan
clock's 20 ns, with one cycle without a pulse on each change of mode,
and outputs are not judged from the first shift edge until two edges
after the first low sample of ``rst_n`` that follows it. An expected
word may carry an earliest and a latest load edge (bits 39:24 and
23:8), which the result words use. On release 1.6's RTL each of the
first five cases fails for its own reason at both bank counts and in
both revisions (a candidate after 21 cycles, no test at the first start
word, ``a_epoch_kept``, ``a_head_copy``, ``a_bist_enable_quiet``), and
on release 1.7's all six pass (runs F4 and F6). epoch_skip_long was not
run on release 1.6's RTL. A hit sampled at the first high sample
after a reset by ``rst_n`` cannot cross alone, because the reset
returns ``THRESHOLD`` to 4 and clears every count, so the latency of a
hit at the first high sample is tested after the restart only.

Derivative with eight banks
---------------------------

The derivative ``htt8`` is verified by a testbench of its own,
``htt8_tb`` (tb/htt8_tb.sv), which instantiates the ``htt8`` top as
``dut`` and was written from the specification's section Derivative
with eight banks and the interface specification's section Eight-bank
derivative. It reads the vector format of ``htt_tb`` from
``tests/cases/htt8/`` (``+revision=respin``: ``tests/cases/htt8/respin/``),
which ``tests/cases/gen_cases.py --banks 8`` writes from the reference
model at eight banks (with ``--revision respin`` for the respin). The
model and the generator take the bank count as an option, and at 12
banks they still write every locked vector file byte for byte.

The rules of the checks are those of ``htt_tb`` with the derivative's
figures. A reset lasts at least 528 cycles, so every run starts 256
cycles later than at 12 banks and its power-up reset lasts 556 cycles.
Nothing is judged before edge 2, and ``scan_out`` is not checked. The
workload run measures the rate between two status words: the hits of
the windows between them, counted on each link by its epoch words,
divided by the cycles between the words. Bit 122 of an expected entry
marks the status word that starts that interval. The workload runs at
the shortest sync period, 85 hits and one marker every 511 cycles.

The cases follow the twelve-bank ones, adapted to eight banks. The
latency run sends lone hits with one record in each of the six phases,
eight records in phase 5, and the most records that the deadline keeps
in the last j phases (8 to 13), the last of them loading the output
register at edge 20. The beyond run overruns the 13 slots, the peak run
fills every bank queue from one to six records and reaches its seventh
entry behind five records and a window change, and the alias run
checks word w + 256 of the marker's clear. Four cases were added for
mutants that the first draw left: pairs of hits held in both skew
queues at four fills, a bank queue held full of six records for a
cycle in every bank, a hit that must not pass a word still in the
ring's read pipeline (28 spacings), and a ninth configuration word that
finds eight free entries and is dropped.

.. list-table:: Candidates of each run of ``htt8_tb``
   :header-rows: 1

   * - run
     - base
     - respin
   * - latency
     - 192
     - 69
   * - beyond
     - 128
     - 62
   * - peak
     - 931
     - 772
   * - links
     - 144
     - 144
   * - order
     - 352
     - 352
   * - config
     - 327
     - 324
   * - reset
     - 29
     - 29
   * - burst
     - 120
     - 119
   * - alias
     - 21
     - 21
   * - workload
     - 429
     - 429
   * - adjacent
     -
     - 140
   * - tot
     -
     - 98

Both revisions print ``FIGURE latency_cycles 20`` and ``FIGURE
throughput_mhits 20.001`` (6,800 hits of 80 windows in 40,880 cycles),
against the specification's 20 cycles and 20.0 Mhits/s. The rate meets
its limit with no margin, as the 12-bank block's does, because 85 hits
in 511 cycles is exactly the rate at the shortest sync period.

The sign-off command's coverage of both revisions' runs reaches 99.67%
of lines (601 of 603) and 98.44% of branches (189 of 192), and its
mutant check catches 26 of 30 general and 18 of 20 control mutants in
both revisions. The first draw caught 22 of 30, and the four added
cases raised it to 26. The survivors, none of which can be seen at the
ports:

* The change bit of order queue slot 15 stuck at 1. The deadline keeps
  the order queue far below 16 entries, so the slot never loads (its
  two lines are the uncovered ones).
* The reset sweep starting at step 0. Those slots fall in the steps of
  the pipeline reset and are dropped, and words 508 to 511 never hold
  votes.
* The clock enable of order queue slot 6 with the pop inverted. It
  matters only with eight or more entries, or seven with a head of
  several records. Random searches of the model over 10,000 sets of
  back-to-back hits never passed seven entries at a pop, or six with
  such a head, and the deadline bounds the backlog; this rests on the
  search, not on a proof.
* The reset value of the new window's drop count. A change would have
  to arrive in the cycle in which the previous change ends, which the
  marker hold prevents.
* Slot 6 of bank 0's queue always written. It matters only when the
  queue is full, and then no record is kept.
* The reset value of ``vb_vote`` on the vote bus. The phantom vote is
  reset off or swept clear before any read, while the peak finder is
  held in reset.

The three uncovered branches are those of the 12-bank block: the
zero-slot arm of the deadline (W is at most 13 - p whenever records
arrive), the saturation of the new window's drop count, and the branch
of the shadow configuration reached in scan mode alone. At eight banks
the bank has no forwarding (specification, section Derivative with
eight banks, Accumulator bank), and the assertion
``a_no_vote_in_flight`` checks in every run that no vote meets a slot
in flight to its word.

Memory test
-----------

The memory test of release 1.5 (specification, section Memory test, and
the interface specification, section Memory test) is checked at the
ports like the rest of the block. Two runs of each base testbench,
``memtest`` and ``memoptions``, start it from the links and compare the
candidates, status words and result words with the reference model. The
respin's testbenches run the same cases as continuations of two of their
runs. No run looks inside the design, and the macros are the kit's
fault-free models, so a chosen complement option is what makes a collar
fail.

Model
~~~~~

The model recognizes the start word among the records that the link
receiver merges in a cycle, in stream order, so a hit or configuration
word of link 0 merged in the same cycle goes on and an epoch word at
link 0's head stays in its queue. From the merge edge on, the model
counts the word merged behind the start word, every word left in the
skew queues and every word sampled from either link, and it ignores sync
pulses. The words merged ahead of the start word drain through the ring,
the vote generator and the peak finder as usual.

The sequencer's timeline follows the test time table of the
specification. Its first drain cycle is four edges after the start
word's sample, or the first edge after that with the record registers,
ring and output queue empty and the vote generator idle. The first
result word is loaded 15,828 edges later in ``htt`` and 18,652 in
``htt8`` (64, 10,256, 3,419 and the bank phase's 2,080 or 4,904 cycles,
then 9 more), which is 15,832 and 18,656 edges after the start word's
sample for a block that is empty at the start, so that the last result
word is loaded at 15,834 and 18,658 as the specification states. The dropped-word window
ends 12 edges before that load. The restart's first low sample follows
three edges after it, and the model then clears the block as a reset
does, keeps the shadow registers and loads the working registers from
them. A low ``rst_n`` during the test or the restart ends the test with
no result, and the configuration returns to its defaults.

The signature is computed from the operation words of the
specification's table over the sequencer's operations: March C- in the
checkerboard and then the solid background over word addresses 0 to
511, the 684 load cycles of each hit buffer pass, and every bank slot.
It is 16'h755E in ``htt`` and 16'h21DD in ``htt8``, as the
specification states. With fault-free macros a chosen collar fails every
compare of the chosen phases, so the result follows from the options
alone.

.. list-table:: Result of a test with fault-free macros
   :header-rows: 1

   * - options
     - fail bits
     - first failing macro
     - phase
     - lanes
   * - lanes 00, or no collar chosen
     - 0
     - 0
     - 00
     - 0
   * - bit 7 clear
     - the chosen collars
     - the lowest chosen
     - 01 (March)
     - the chosen lanes
   * - bit 7 set, a hit buffer macro chosen
     - the chosen collars
     - 3 if chosen, else the lowest chosen of 0 to 2
     - 10 (hit buffer)
     - the chosen lanes
   * - bit 7 set, bank collars only
     - the chosen collars
     - the lowest chosen
     - 11 (banks)
     - the chosen lanes

With bit 7 set, the first compare of the hit buffer phase is the word
that stays in the output queue, which counts for macro 3, and then words
0, 1 and 2 of macros 0, 1 and 2.

Dropped words
~~~~~~~~~~~~~

The end of the dropped-word window depends on the edge of the first
result word, which the model knows only to within a few cycles when
words ahead of the start word drain. The generator therefore places
words during a test only in the first 3,000 cycles after its start word
and keeps both links quiet from then until 1,000 cycles after the
model's end of the restart. The count is then exact, and the words after
the restart are taken whatever those edges are in the RTL. The generator
checks the rule on every finished test and compares the model's count
with the number of words it placed. The words of a test are of every
kind: hits, ``THRESHOLD`` writes of 7, a second start word with
complement options, type-11 words, epoch words with any number and
words to 0x20 with another key, with a sync pulse among them.

Runs
~~~~

``tests/cases/gen_cases.py`` writes both runs for the base (``python3
tests/cases/gen_cases.py memtest memoptions``, with ``--banks 8`` into
``tests/cases/htt8/``). They are the eleventh and twelfth runs of
``design.json`` and ``design8.json``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it checks
     - rule
   * - memtest
     - Three tests with a pass result and the exact signature. The first
       start word comes on link 1 at the end of a burst whose 24 silent
       hits, track and word to 0x20 with another key still wait in the
       ring, so the track's candidates are sent during the drain. Link
       0's ``GAIN`` write of the same cycle is merged and written. The
       second start word follows link 0's epoch word, so it is merged
       after the marker and the status word of the closed window is
       sent, and link 1's ``GAIN`` write merged beside it is dropped and
       counted. The third comes on link 1 while link 0's epoch word
       waits at its head with three hits behind it, which are counted,
       and no marker is formed. After each restart, a track in window 0
       and one in window 1 vote with the last configuration written
       before the start word, which was partly in the shadow registers
       only. Dropped counts 30, 42 and 55.
     - Specification, section Memory test (Start, Signature and
       result). Interface rows on start words, on two configuration
       words in one cycle and on words during the test
   * - memoptions
     - Seven tests with complement options, each followed by a track
       in window 0 on the kept configuration: every collar on all lanes
       (0x70), collar 6 on even lanes (0x26), collar 3 on odd lanes
       (0x43), the last bank's collar on all lanes (0x6F, at 8 banks
       0x6B), and in the functional phase only every collar on all lanes
       (0xF0), collar 9 on even lanes (0xA9) and collar 1 on odd lanes
       (0xC1). Every fail bit and every lane is set in some result, and
       every phase code is seen. Then a reset by ``rst_n`` in each phase,
       each after ``THRESHOLD`` 3, ``BETA_TOL`` 200, ``GAIN`` 5 and
       ``OFFSET`` 16 have been written and copied: 400 cycles into the
       drain of 400 silent hits, 2,000 cycles into the March phase, in
       the middle of the hit buffer phase and of the bank phase, and in
       the middle of the restart, after the result words. Tracks in
       windows 0 and 1 after each reset vote with the defaults, and no
       result word comes from the four tests stopped before their
       results. Last, a normal test with a pass result.
     - Specification, section Memory test (Test bus and collars,
       Signature and result). Interface row on ``rst_n`` during the
       test or the restart

Every result word is checked exactly. ``htt8_tb`` also checks the
layout of a result word: the zero fields, the fail bits of macros 12 to
15 at 0, the failed flag against the fail bits and the phase, and the
fail bit of the first failing macro.

Respin continuations
~~~~~~~~~~~~~~~~~~~~

The respin's testbenches have twelve runs, so the memory test continues
two of them. With ``+append=NAME`` the testbench finishes the run as
usual, 300 cycles after its last word, and then reads
``TEST.NAME.stim.hex`` and ``TEST.NAME.exp.hex`` from the same folder
and goes on without a reset. The continuation's cycles follow the run's,
and a continuation that starts before the run ends, or asks for a
figure, fails. ``design_respin.json`` and ``design8_respin.json`` run
``+test=adjacent +revision=respin +append=mem``, which continues with
the cases of ``memtest``, and ``+test=tot +revision=respin +append=mem``,
which continues with those of ``memoptions``. ``python3
tests/cases/gen_cases.py --revision respin adjacent.mem tot.mem`` (and
``--banks 8``) writes them. The generator reads the released run's
files, checks that the model gives its expected words again, and places
the continuation from 1,000 cycles after its last word, at cycle 16,400
and 10,000 at 12 banks and 16,700 and 11,000 at 8 banks. The expected
words come from the respin model, and every hit of a continuation that
votes has a TOT at or above the cut. The released runs' files are
unchanged, so the first part of each continued run is the released run.

Results on the RTL
~~~~~~~~~~~~~~~~~~

Every run passes at both bank counts and in both revisions, on the RTL
and, in the sign-off command's gate simulation, on the synthesized and
routed netlists (record runs W28 to W31). The first version of the
runs stopped in the link receiver's assertion ``a_epoch_kept``, which
expected every sampled epoch word to enter its skew queue; its condition
now leaves the test out (commit 120c818). The result words come at the
model's edges, to the cycle with an empty block and one to three cycles
later after a drain. memoptions has two more tests since the times below
were taken, naming collars 13 and 12 (no macro at eight banks).

.. list-table:: Memory-test runs, Verilator 5.046, on a copy of commit 7508364 with ``a_epoch_kept`` held off during the test, before the tests of collars 13 and 12
   :header-rows: 1

   * - run
     - last stimulus cycle
     - memory-test words
     - seconds, whole run
   * - memtest
     - 53,942
     - 115
     - 0.8
   * - memoptions
     - 189,521
     - 70
     - 1.6
   * - memtest, 8 banks
     - 63,515
     - 116
     - 0.4
   * - memoptions, 8 banks
     - 220,061
     - 69
     - 1.5
   * - adjacent continued, respin
     - 70,012
     - 115
     - 0.6
   * - tot continued, respin
     - 199,191
     - 70
     - 1.6
   * - adjacent continued, respin, 8 banks
     - 79,629
     - 116
     - 0.5
   * - tot continued, respin, 8 banks
     - 230,475
     - 69
     - 1.6

Not covered by the memory-test runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Saturation of the dropped count at 65,535. Two links deliver at most
  two words a cycle for the test's 15,800 to 18,700 cycles and the
  drain of a full ring, fewer than 65,535 words.
* Link words between the end of the dropped-word window and the end of
  the restart, which the quiet rule keeps away.
* A reset whose first low sample falls beside the result words, where
  the specification sends the words loaded by edge e + 1. The model
  refuses such a run.
* The result of a test during which ``scan_en`` rose, which the
  specification leaves undefined. The scan_test run shifts during the
  March phase and checks only that no assertion fires and that a reset
  and a later test are correct.
* The sequencer's idle branch without a start word: its clock gate
  opens in the idle state only for a start word or a reset, so the
  branch is never clocked, and coverage lists it.
* At eight banks, the pointer reset of the hit buffer before the passes
  and a column stage's ``stopped`` flag, which reach no port (mutant
  survivors of W30; the README lists them with the pending row).
* A single collar index of 12 to 15 in ``htt8``, which names no macro.
  The specification does not say what it complements, and the model
  takes it to complement nothing.
* Faults in the macros. The kit's models hold no fault, so the fail
  bits, first failing macro and lanes are checked only through the
  complement options.
* The BIST enable's edges on a reset and the quiet cycles around them,
  which reach no port and are checked by the wrappers' assertions in
  every run.

Not covered
-----------

* The respin's scrub behind a hit below the TOT cut. A marker's clear
  slot is read back 256 windows later, and the tot run has 13 windows,
  so a clear slot taken behind such a hit is checked only through the
  status word of its window change. The respin's copy of the alias run
  checks the scrub with hits at or above the cut.
* Scan. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is
  not checked, because the netlist drives it from the stitched chains.
* At eight banks, the clock enable of order queue slot 6 with its pop
  inverted, whose unreachability rests on a random search of the model
  (section Derivative with eight banks).
* Forwarding from one vote to another. Votes of two hits on one word
  are at least four cycles apart, because the word address holds the
  phase, so the forwarding paths carry data only from clear slots (D7,
  D20).
* The exact cycle of drops where the timing variants disagree, which is
  checked by ranges as described above.
* A full order queue. Under the service deadline at most 12 records
  and window changes wait in the peak finder, so the order queue never
  holds more than 12 entries, and the drop at a full order queue, which
  the rows of D9 were built to reach, cannot occur.
* Epoch words outside the link timing rules other than the cases in the
  links and reset runs.
* The register block of the last order queue slot (entry 15). Its
  clock gate opens only when a sixteenth entry is written, which the
  deadline prevents (see the full order queue above), so with the hold
  multiplexers gone the block never runs and its line is not covered.
* The branch of the shadow configuration registers in which neither a
  reset nor a configuration word is present. Their clock gate opens only
  for those two, so the branch is reached in scan mode alone.
* Faults that cannot be seen at the ports, which a mutant check leaves
  as survivors: a sweep address offset by one (the sweep still clears
  every word, in another order), the memory source chosen for a bank
  slot that carries no vote or whose read is not valid, at 12 banks (its update
  writes nothing, and the result it computes is never selected as a
  later slot's source), the reset term
  in the link receiver's accept condition (the skew queue flags still
  hold their values in the first cycle of the reset copy and are clear
  from the second, the reset copy lasts at least two cycles, and every
  state that the one differing accept writes is masked or reloaded by
  then), the masks of order queue
  entries 12 to 15 (at most 12 records and window changes wait in the
  peak finder, so those entries are never filled).
* In the memory test's sequencer, bit 1 of ``load_left`` stuck at 0 in
  the compare that ends a hit buffer pass (``load_left == load_step``,
  survivor 28 of W28). In a pass the words
  left before a two-word cycle are 1024 - 3k and before a one-word cycle
  1022 - 3k, so the compare with bit 1 cleared could only match a count
  of 3 with one word to load, which never occurs, and no run can tell
  the two apart.
* A word sampled at the edge before the first low sample of a reset
  that the link receiver refuses. The RTL counts it as a link error
  and the model does not, but the reset clears the count before any
  status word carries it.
* A bank macro written on the falling clock edge. The write then lands
  half a cycle early, and only a read of the same word at the next
  edge can see it, but the update takes that word from the forwarding
  path instead.
* A bank's pipeline clock gate held open. Its registers then also load
  in idle cycles, but the gate is open whenever a stage holds a slot,
  and what the registers take in idle cycles reaches no output before
  a slot loads them again.
* A clear slot that takes the result of two cycles before as its
  source. That needs the slot two cycles ahead with the same address
  and tag, but the sweep's clear slots go to consecutive addresses, and
  a marker's clear slot is the first slot with the new tag.
* One bit of a bank's update-stage tag inverted. The tag is then
  stored and compared inverted alike, so every compare gives the same
  result, and the tag of a crossing record is read only by assertions.
* The link receiver's discard of an unequal epoch pair once the pair
  has become equal. The heads of an unequal pair stay in place until
  one of them is discarded, so the pair never becomes equal. Only in
  the first cycle of a reset can the heads change while the wait flag
  is set, and the later cycles of the reset clear what a discard
  changed then.
* Two branches of the peak finder that the service deadline leaves
  unreachable. The arm of the slot count that gives no slots when the
  backlog exceeds 11 - p is never taken, because every record and
  window change that waits when a record arrives is due for arbitration
  before that record's deadline. The saturation of the drop
  count of the new window while a window change waits is never reached,
  because the change waits at most 12 cycles, in which at most 144
  records of the new window can arrive.
