Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and who reported faults with a failing case.
The findings R1 to R13 led to the plan that the specification
(doc/plan.rst) starts from. A second reading of the plan gave the cases
S1 to S6. The specification then changed the window markers, the peak
finder's service order and the ghost table, and that changed
specification was reviewed again in the same way (C1 to C11). A reading
of the signed-off base revision gave the findings V1 to V4, and the
change that V1 made to the section Latency was reviewed once more in the
same way (D1 to D7), as was the reset from power-up after release 1.0
(U1 to U8). For release 1.2 the clock gates were reviewed (G1 to G11),
and a reading of release 1.1 gave the findings V6 to V8. A reading of
release 1.2 gave the findings V9 to V12, and for release 1.3 the clock
structure and the clock-gate table were reviewed again (K1 to K13), in
place of the lost G12. A reading of release 1.3 gave the findings V13
to V15, and for release 1.4 the specification of the eight-bank
derivative was reviewed in the same way (E1 to E8). For release 1.5 the
plan's section Memory test came with five findings of its own review
(B1 to B5), a reading of release 1.4 gave V16 to V19, and the
specification's section Memory test was reviewed by one reviewer with
only the requirements and that text (M1 to M15). A reading of release
1.5 gave V20 to V24, which release 1.6 answers with a new layout of the
same RTL.

Each row names the bench run (``+test=NAME`` of the testbench, see
doc/verification.rst) or the layout run that covers it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A sync pulse in a cycle with both links valid made three records,
       and the ring took two writes a cycle, so a marker or a hit was
       lost in every two-link burst.
     - high
     - Ring entry n lies in macro n mod 4. Markers are now made from the
       two links' epoch words, which they replace, so the merged stream
       takes at most two records a cycle (a marker alone, or link 0's
       word then link 1's).
     - burst, links
   * - R2
     - A sync pulse into a full ring lost its marker, so the window count
       fell behind for good, or a scrub was skipped and a word aliased
       256 windows later.
     - high
     - Sixteen ring entries are kept from hits and eight of them from
       configuration words; markers are always written.
     - burst (overflow into the next window), alias
   * - R3
     - Crossing records had no window tag, and a window change could
       overtake the last records of the old window in the peak finder.
     - high
     - Records carry the tag. The clear slot sends a window-change
       record from every bank in one cycle, and the order queue makes it
       a barrier behind every older record.
     - alias (track completed by the last hit of a window)
   * - R4
     - A hit behind the previous hit's phases reached edge 19 or 20.
     - high
     - Ring bypass when nothing is queued, one candidate per crossing
       word, and the bounds of the specification section Latency.
     - latency (FIGURE latency_cycles)
   * - R5
     - The respin's TOT gate on vote-valid also gated clear slots, so the
       reset sweep and the scrub could be suppressed.
     - high
     - ``vb_vote`` and ``vb_clear`` are separate nets; the TOT cut lands
       on ``vb_vote`` only.
     - the respin's runs tot (the cut), reset (the sweep) and alias
       (the scrub with hits at or above the cut), in the respin's
       sign-off runs
   * - R6
     - The 512x32 macro's read takes 6.62 ns at the slow corner, and one
       read data register for all four ring macros could not close.
     - medium
     - Each ring macro's read data is registered at its own pins and the
       select follows in the next stage.
     - P3 (placed, +0.50 ns on these paths) and W3 (routed and
       extracted): the worst setup path of the block, ring macro 1 to
       its pin register, has +1.349 ns at the slow corner
   * - R7
     - A sweep after reset broke the 20-cycle bound, and with 8 banks
       half of each macro was never cleared.
     - medium
     - The sweep runs inside the reset over every address; the minimum
       reset length covers it.
     - reset
   * - R8
     - Clock-gated configuration registers saw no edge during a
       synchronous reset while idle.
     - medium
     - Each gate's enable is its load condition ORed with the reset.
     - reset (defaults after a reset while idle), config
   * - R9
     - A threshold written in mid-window let a count pass the threshold
       without a crossing, or cross twice.
     - medium
     - Shadow registers, copied into the working registers at the
       marker.
     - config (write in mid-window 14 holds from window 15)
   * - R10
     - Two banks' logic did not fit a 110 um channel.
     - medium
     - Bank channels of about 180 um, core sized from synthesis.
     - P3 placement; R3 routed the bank channels with no global-route
       overflow and no router violation (the overflow that P4 met was at
       the ring, see runs/)
   * - R11
     - The unit estimates fell short of 31,000 cells.
     - medium
     - Count taken at the first synthesis; the planned size is corrected
       in the documents and nothing is added.
     - first synthesis (runs/)
   * - R12
     - SRAM input hold (1.03 ns on data at the slow corner) needed up to
       840 padding buffers.
     - medium
     - Macro clock pins 0.6 to 1.0 ns ahead of the mean register
       arrival; remaining padding budgeted.
     - R3 and W3: macro pins 0.66 to 0.84 ns ahead at the slow corner;
       hold +0.277 ns at the slow and +0.066 ns at the fast corner,
       with 477 hold buffers in all (106 after the tree, 371 after
       routing)
   * - R13
     - The respin's adjacent-beta rule suppresses both bins of a tie, so
       a clean track can give no candidate.
     - medium
     - None: the requirement fixes the rule (equal or higher). The
       outcome is specified in the section Respin changes.
     - the respin's run adjacent (two neighbouring bins crossing
       together, case D16), in the respin's sign-off runs

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - With a sync period of 512, 2,048 hits in 1,024 cycles leave about
       14 markers back to back behind the last hit; their window-change
       records overflow the peak finder's queues and break the barrier.
     - high
     - Every bank queue and the order queue keep one entry for a window
       change, and the vote generator holds a marker until the previous
       window change has been popped.
     - burst (2,048 hits, then epoch words alone)
   * - S2
     - The clear sweep ran through bank registers that were held in
       reset, so no clear slot reached the macros and stale counts gave
       false candidates.
     - high
     - Only the first four cycles of a reset reset the vote bus and bank
       pipelines; the sweep then runs through them while the rest of the
       block stays in reset.
     - alias (every word at count 3 in eight windows, then a reset of
       the minimum length), reset
   * - S3
     - Hits were assigned to windows by the sync pulse's arrival, so a
       muon split around the pulse was lost although the links' epochs
       agreed.
     - high
     - The window boundary is where both links have delivered their
       epoch word; the link timing is specified.
     - links (links lag sync by 10 cycles)
   * - S4
     - A bypassing hit could overtake a marker still in the ring's read
       pipeline.
     - medium
     - Bypass only when the ring, its read pipeline and its output queue
       are empty.
     - order
   * - S5
     - The latency budget counted records but the arbiter served one
       beta bin a cycle, so a hit crossing in four banks with three bins
       each left its last candidate at edge 24.
     - high
     - One candidate per crossing word, with the bins folded into a
       mask; bounds derived in the section Latency. A lone hit that
       raises more than 8 records (for example the fourth of four hits
       on one layer and strip) still misses the bound; listed as open.
     - latency
   * - S6
     - The 8-entry ghost table overflowed after eight candidates, so a
       neighbour of an early candidate was sent as a new track.
     - medium
     - 32 entries, and at most 32 candidates a window; a crossing that
       would be sent while the table is full is dropped and counted.
     - peak (more than eight candidates, neighbour of the first; 33rd
       candidate)

Review of the changed specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Legal traffic at one word a cycle with skewed epoch words filled
       a 16-word skew queue; an epoch word was dropped and the links
       stayed one window apart for good.
     - high
     - 32-word queues, one entry kept for an epoch word, and a stated
       link timing rule (within 64 cycles of sync, 8 cycles between the
       links) that bounds the backlog at 24 words.
     - links (skew queue overflow)
   * - C2
     - A reset in mid-traffic took one link's epoch word and not the
       other's, and paired the links one window apart for good.
     - high
     - Epoch words pair by number, the lower one is discarded and
       counted, and the epoch count is loaded from the first epoch word
       after reset.
     - links (missing epoch word), reset (reset in mid-traffic)
   * - C3
     - Four hits on one layer and strip cross in all 48 slope bins and
       send 24 candidates, 13 after edge 20.
     - high
     - None in the design: the output takes one word a cycle. The
       bounds are stated with their record counts, and this case is
       listed as open.
     - latency (bounds checked per hit)
   * - C4
     - Epoch words at the two ends of their allowed interval put two
       markers two cycles apart, and the marker hold cost vote cycles.
     - medium
     - Epoch word N must arrive within 64 cycles after sync pulse N, so
       markers are at least 448 cycles apart and never held in
       operation.
     - workload (rate), burst
   * - C5
     - Two hits in one cycle: the second waits four cycles, not three,
       and the stated bound for it was too loose.
     - medium
     - Bounds restated from the edge at which phase 3's records reach
       the peak finder: 12 + N for a lone hit, max(16 + N_B, 12 + N_A +
       N_B) behind another.
     - latency
   * - C6
     - The first link word after reset appeared to be cleared by the
       replicated reset copies.
     - medium
     - The reset stages are arranged so that a word in the first cycle
       after a minimum-length reset is taken.
     - reset (word in the first cycle after reset)
   * - C7
     - An on-time epoch word behind a backlog was compared with the
       count after the next sync pulse and counted as an error.
     - medium
     - The epoch number is compared when the word is taken from the
       link, before it enters its skew queue.
     - links (epoch words with their own sync pulse)
   * - C8
     - The marker hold and ring reserve derivations were wrong, though
       the figures held.
     - low
     - Rewritten: hold at most 54 cycles, markers at least 448 cycles
       apart.
     - review of the text only
   * - C9
     - The interface listed two adjacent crossings in one cycle, which
       cannot happen since one cycle's records share a phase.
     - low
     - Replaced by the real case (slopes 4b+3 and 4b+4, three cycles
       apart).
     - peak
   * - C10
     - A hit behind its own link's waiting epoch word took up to 27
       cycles.
     - low
     - Its latency counts from the marker, which is queued ahead of it;
       stated in the section Latency.
     - review of the text only
   * - C11
     - A configuration word dropped at a full ring left no trace apart
       from the shared drop count.
     - low
     - Configuration words may use half of the ring's reserve, and a
       window carries at most eight, so within the rules none is
       dropped.
     - config, burst

Findings on the base revision
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The latency bound of 12 + N edges held for a lone hit only while
       it raised at most 8 crossing records. Four hits on one layer and
       strip raise a record in up to 48 slope bins, and the last
       candidate left near edge 60. The latency run graded each hit
       against 12 + N, not against 20.
     - high
     - A service deadline in the peak finder (section Latency): records
       that cannot be arbitrated by the 16th edge after their hit's take
       are dropped on arrival and counted, so no candidate of a lone hit
       leaves after edge 20. The largest counts of records and
       candidates of one lone hit are stated there.
     - latency (graded against 20), beyond, model/latency_study.py
   * - V2
     - No run had applied the kit's extra DRC rules to the layout.
     - medium
     - DRC with the extra rules run once on the final base GDS.
     - E1 on layout R3 and E2 on the final base layout R5 (runs/runs.rst)
   * - V3
     - The static drop of 0.15% rested on feed points at an assumed
       150 um pitch of the chip's TopMetal2 straps, and integration had
       no figure for a coarser grid.
     - medium
     - Drop computed for a 300 um pitch and for feeds at the north and
       south ends of the TopMetal1 straps only; the integration notes
       give the figures and the coarsest pattern within 3%.
     - make drop_sensitivity on layout R5; figures in doc/integration.rst, section Power
   * - V4
     - Fast-corner hold on the base is +0.066 ns, so a respin that
       lengthens or loads a short path could break hold.
     - medium
     - The respin's run record gives setup and hold before and after on
       every path through a touched net, at the slow and fast corners.
     - RS2 (make respin_timing on layout R5) and the respin's sign-off W7

Review of the service deadline
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - With late order entries popped one a cycle at the head, a hit B
       taken at its own edge 2 right behind a hit A with 12 phase-0
       records lost its only record: A's four late entries took edges
       19 to 22, and B's entry was past its deadline when it reached the
       head, though it had time to go. "Lone" was not defined.
     - high
     - The deadline is decided when records arrive, from the backlog of
       waiting records, so a dropped record takes no slot; B's record
       is then arbitrated at edge 19 and sent at B's edge 17. A lone hit
       is defined by the block's state, with a rule for streams.
     - beyond (hit behind a hit with 12 phase-0 records)
   * - D2
     - The interface said a lone hit loses records only above 8 in
       phase 3 or 11 in all; 2 records in phase 2 and 8 in phase 3 lose
       one.
     - high
     - Exact condition stated in both documents: for each phase p, at
       most 11 - p records in phases p to 3.
     - beyond
   * - D3
     - The interface dropped a hit's late records together, the plan
       one entry a cycle, which differ at the ports.
     - medium
     - One rule, decided on arrival, in both documents.
     - beyond
   * - D4
     - "Counted in the status word of the new window" could mean the
       status word that opens the new window or the one that closes it.
     - medium
     - Both rows now say the drop counts in the status word that closes
       the record's own window.
     - beyond (drop behind a window change)
   * - D5
     - "Its latency counts from the marker" gave no edge, and the hit
       behind its own link's epoch word has a word queued ahead of it.
     - medium
     - Such a hit is not lone; its candidates leave by the 18th edge
       after its take, like every hit.
     - review of the text only
   * - D6
     - The width and range of the deadline count were not given, and a
       4-bit count would wrap.
     - low
     - Moot with the deadline decided on arrival: the backlog count
       never exceeds 12 (assertion a_waiting in the peak finder).
     - every run (assertion)
   * - D7
     - "Every candidate sent when N is at most 8" ignored a full ghost
       table.
     - low
     - Reworded: each kept record is then sent, suppressed, or dropped
       at a full ghost table.
     - peak

Review of the reset from power-up
---------------------------------

After release 1.0 the reset was changed so that a reset of the minimum
length initializes the block from any state, with no high sample before
it. The changed text of the specification and the interface
specification (sections Clocks, modes and resets, and Reset) was
reviewed from those two documents and the requirements alone. The
review worked power-up with the sequence counter, its two flags and the
two ``rst_n`` sample registers at every kind of value, a reset that
ends during the sweep, one that starts during it, a second reset one
cycle after the first ends, a long reset that rises at every step of a
repeat, and the respin's scrub. The short reset, the reset during the
sweep, the second reset and the scrub held as written. The findings,
all acted on in the text:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - With the copies loaded from the sample register, the reset copy
       of the link receiver is still set when the word sampled with the
       first high sample reaches it, so the word promised by the
       interface would be lost, and the edge of "the first cycle after
       a reset" was not named.
     - high
     - None in the design, which already takes the word: the link
       receiver reads its queues and counters as empty while its copy
       is set and stores a word that arrives in the last such cycle.
       The specification now says so and gives the edges of a reset of
       exactly 272 cycles, and the interface names the cycle.
     - reset (a word in the first high cycle after resets of 272 and of
       422 cycles)
   * - U2
     - A reset that rises after 50 cycles appeared to end one edge
       before a reset of exactly 272, against "ends where the minimum
       one does".
     - medium
     - Both end when the sequence has passed step 271 and the sample is
       high, at one edge; the register table and edge table state it.
     - reset (short reset, then a word in its first cycle)
   * - U3
     - At power-up with the sample register low and the counter ended
       or beyond 271, the start rule stood only in the derivation, "the
       next low sample" could be read as edge 2, which would need 273
       cycles, and nothing said when the flag of a completed sequence is
       cleared without a high sample.
     - medium
     - The restart rule is stated for every cycle (a low sample after a
       high one, or an ended sequence), a counter beyond 271 ends at the
       next edge, and the derivation shows each power-up class reaching
       step 271 within the 272 low samples, with both flags set at the
       first high sample whatever their power-up values.
     - random starts (reset run from random, all-ones and all-zeros
       starts, RTL and both netlists of both revisions)
   * - U4
     - The end flag and the completed-sequence flag had no defined
       encoding, so a start with the end flag set and the counter
       inside the sweep matched both "restarts" and "runs on".
     - medium
     - A table of the reset control's registers gives each one's next
       value; an ended sequence restarts under a low sample.
     - random starts
   * - U5
     - The register depths from the step counter to the vote bus were
       not given, so the pipeline reset of step 3 could wipe the slot of
       step 4, and at power-up a vote could follow the first clear slot.
     - medium
     - The specification gives the depths (the pipeline reset acts one
       edge before the bus takes step 4's slot) and bounds the votes at
       power-up to edges 1 and 2, where a clear slot takes the bus.
     - reset; random starts
   * - U6
     - "A low sample in that time starts the sequence again" restarted
       on every low sample, holding the sequence at step 0.
     - low
     - Only a low sample that follows a high one starts a new reset.
     - reset (a reset that starts during the sweep of a short one)
   * - U7
     - With ``NUM_BANKS`` 8 the 256-step sweep would leave words 256 to
       511 uncleared.
     - low
     - The specification gives 512 sweep steps and 528 for the sequence
       with 8 banks, as the reset control derives both from the bank
       depth.
     - reset of the derivative's testbench (tb/htt8_tb.sv), and the
       reset control from all 16,384 start states at 8 banks
       (verification plan, section Reset control start states)
   * - U8
     - The interface pointed a restarted short reset at the first low
       sample, held a queue rule in the wrong section, and required
       ``cand_data`` to be zero before the reset could act.
     - low
     - Reworded: the last low sample after a high one, the queue rule
       moved to Requests that meet, and the zero rule holds from the
       third edge of the initializing reset.
     - reset

Review of the clock gates
-------------------------

For release 1.2 the register groups that hold their value in most
cycles were put behind clock gates, and the specification gained the
table of gates and the section Power. The changed text (sections
Clocks, modes and resets, and Power, with the units whose registers are
gated) was reviewed from the specification, the interface specification
and the requirements alone. The review worked a gate closed in the
cycle in which its register must load, for every group in the table,
gate enables during reset and in the cycles after it, scan shift and the
change to func mode, a queue entry written and read in one cycle, and
the respin's two changes reaching gated registers. The reviewer's
report ended part-way through its twelfth finding, so G12 is not
recorded. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A configuration word to one address appeared to load every
       shadow register behind the shared gate, and the working
       registers to share that enable, so the working configuration
       would change in mid-window.
     - high
     - None in the design: the shadow registers keep their hold
       multiplexers behind their gate, and the working registers have
       a gate of their own enabled by a marker run or reset. The table
       now gives the two gates apart and says which registers keep a
       hold multiplexer.
     - config (configuration words in mid-window, run on the RTL and
       both netlists of both revisions)
   * - G2
     - A bank's result stage holding ``xr_valid`` with no slot behind it
       appeared to keep its gate shut, so the record would be queued
       again in every cycle.
     - high
     - None in the design: the gate's enable includes a valid slot in
       the result stage, which holds ``xr_valid`` and ``xr_change``.
       The table states the enable in full, with the bank's bit of
       ``rst_bank`` for the reset.
     - latency, peak (lone crossings in each bank), workload
   * - G3
     - The tree's leaves aimed at 160 ps against a limit taken to be
       150 ps at the slow corner.
     - high
     - None in the design: sign-off's clock-pin slew limit is 150 ps at
       the typical corner, and Liberty's transition limits hold at every
       corner. The section Power states the corner of the aim and of
       the limit.
     - sign-off check clocks (clock-pin slew at the typical corner) and
       electrical, runs R10 and the release's record runs
   * - G4
     - A ghost entry holding the bins of an earlier window would
       suppress a candidate after the window change, since the table's
       enable has no clear.
     - high
     - None in the design: the table is emptied by clearing
       ``ghost_valid``, which stays on ``clk``. The specification now
       says so.
     - peak (a candidate, then its neighbour after a window change)
   * - G5
     - "A marker run" was not defined, ``hold_counts`` was not
       described, and the duty figures of gates with like enables
       disagreed.
     - medium
     - The marker run and the held counts are defined beside the table,
       and every duty is now read from one run (R10's sign-off workload,
       reset included).
     - record R10 (duty of each gate from the workload's activity)
   * - G6
     - A word reaching an empty skew queue is read in the cycle in which
       it is written, and "as before gating" referred to a design the
       documents do not describe.
     - medium
     - The text now says that such a word leaves through the bypass and
       is also written to the tail entry, which the queue does not
       count, and names the head registers.
     - links, order, workload
   * - G7
     - The first word after a reset, taken in the last cycle of
       ``rst_link``, appeared to find its entry's gate shut, and an
       epoch word then appeared to lose against the reset value of
       ``epoch_count``.
     - medium
     - None in the design: in that cycle the tail reads as 0 and the
       word is written to entry 0, and an epoch word loads the count
       ahead of its reset value. The table and its notes say so.
     - reset (a word in the first high cycle after resets of 272 and
       422 cycles), links
   * - G8
     - "A ring read from the macro" left open the cycle of the pin
       register's enable.
     - medium
     - The enable is the cycle after a read of the macro, when its data
       is at the output.
     - burst, workload
   * - G9
     - The change from shift to func mode needs ``scan_en`` low at every
       gate before the capture edge, and ``scan_en`` is a constant in
       both modes.
     - medium
     - The text states that ``scan_en`` is not timed across the change
       of mode and that the tester changes it between the last shift
       edge and the capture edge, as the scan flip-flops' own enables
       need.
     - make scan_shift (every chain shifted with the gates open), run
       on both final netlists
   * - G10
     - The power budget's bank row left little for the banks' gates and
       trees, and release 1.1's column split the tree differently from
       release 1.2's.
     - medium
     - The budget counts a unit's gates and the trees behind them with
       the unit, and the tree above the gates and of ungated registers
       as the clock tree, for both columns, by the rule of the power
       tables' script.
     - records PA1 and R10 (power by unit)
   * - G11
     - An enable or drop count taken from a copy of the base send
       decision would still open a ghost gate for a crossing that the
       respin's suppression removes.
     - medium
     - None in the design: the gate enables, the insert position and
       the drop count come from the same send decision, after the
       suppression mask. The specification now says so.
     - respin's adjacent and peak runs, and the respin's equivalence
       with its RTL

Findings on release 1.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V6
     - With ``rst_n`` low for exactly 272 samples from power-up, 540 of
       the 8,192 start states of the reset control's 13 sequence
       registers do not run steps 0 to 271 in one piece (for example
       both sample registers low, the end flag clear, the
       completed-sequence flag set and the counter at 270), while every
       step is passed in all of them. The random starts draw five of
       the 8,192.
     - low
     - The specification states what the block needs from the sequence
       (section Clocks, modes and resets: registers held, memories
       quiet, every word cleared before the first vote reads it, from
       the bank pipeline's drain) and shows for each power-up class
       that it is met; the control was not changed. The reset control
       alone runs from all 8,192 start states with exactly 272 low
       samples and is judged against those rules; the same check fails
       on release 1.0's control (1,018 of 4,096).
     - F2 (make reset_starts and make test_reset_starts), and the
       release runs W14 to W17
   * - V7
     - DRC with the kit's extra rules had not run on the layout of
       release 1.1 (R6) nor on any respin GDS.
     - medium
     - ``make drc_extra`` runs the main and extra rules on the final GDS
       of both revisions, from copies of the sign-off configurations
       that differ only in the extra rules.
     - E3 on layout R10 and respin RS4 (runs/runs.rst)
   * - V8
     - The README gave 43,777 cells in its known limits and 43,647 in
       its size row.
     - low
     - One figure, with its run: 33,466 cells, 31,098 without synthesis
       buffers (W14), in both places.
     - README, W14

Findings on release 1.2
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V9
     - Both sign-off configurations listed the peak finder's bank
       queues, order queue and fills as retimed, though synthesis had
       not moved them. The entry stood in because the sign-off RTL
       reader flattened the two-dimensional queues and could not pair
       their bits by name.
     - medium
     - Each bank-queue and order-queue slot declares its own registers
       in its generate block, so the reader pairs them; the retimed
       entry is gone from both configurations. Equivalence proves the
       new RTL equal to release 1.2's netlist, and the cell count and
       the 199 gates are unchanged. The rtl check proves 33,767 of
       33,769 compare points of the base and 33,790 of 33,793 of the
       respin; the middle bits of the peak finder's ``waiting`` count
       rest on 20,000 random cycles, as they did with the entry.
     - make equiv, the locked testbench, W18 and W19 (rtl check)
   * - V10
     - ``scan_en`` is a case constant in both modes, so its arrival at
       the scan enables and the gates' test enables was timed nowhere,
       and the change from shift to capture was left to the tester
       without numbers (G9).
     - low
     - The interface specification (section Scan test) states the
       protocol: ``scan_en`` changes in a cycle without a clock pulse,
       one scan period after the last shift edge and one before the
       capture edge. ``make scan_enable_timing`` times ``scan_en``
       uncased on each final layout against it, and fails on a missed
       allowance, a pin without an arrival or a pin count that differs
       from the netlist; ``make signoff`` runs it on both revisions and
       its failing cases on the base.
     - T1 on release 1.2's layouts, T2 in W18 and W19
   * - V11
     - The README said that the density rules were not run, without a
       reason.
     - low
     - ``make density`` runs the kit's density rules through the
       sign-off command. Without fill the block is below every minimum
       from Activ to TopMetal2 and over no maximum, so fill and density
       are left to the chip; the integration notes (section Fill and
       density) give the layers open to the chip's fill and the block's
       own densities.
     - D1
   * - V12
     - G12 of release 1.2's review was not recorded, since the report
       broke off.
     - low
     - The clock structure and the clock-gate table were reviewed again
       for release 1.3 (K1 to K13 below).
     - K1 to K13

Findings on release 1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V13
     - The ``scan_en`` timing check left spare flip-flops out by their
       name prefix. A register whose name took that prefix would go
       untimed, and a spare whose scan enable was not tied would not be
       seen.
     - low
     - A flip-flop is left out only where the timer sees its scan
       enable tied to a constant, and such a flip-flop must be a spare
       (a spare group's name and an output that drives nothing); any
       other tied pin fails, and an untied spare is timed. Two failing
       cases hold the rule (``tied`` and ``spare_open``). The check runs
       on every revision of both levels.
     - T3, make test_scan_enable_timing, the sign-off record of release
       1.4
   * - V14
     - The README said that four changes followed the RTL freeze and
       listed five.
     - low
     - The README lists the changes after the freeze in a table with
       their reasons, the derivative's changes of release 1.4 among
       them.
     - README (section Release 1.4)
   * - V15
     - The block's densities in the integration notes and run D1 were
       release 1.2's.
     - low
     - ``make density`` ran on release 1.3's base, and the integration
       notes give its figures. The derivative's final GDS is measured in
       the same way.
     - D2, and the derivative's density run of release 1.4

Review of the clock tree
------------------------

For release 1.3 the clock tree was rebuilt so that every tap and every
gate is balanced on its own, with a clock balance after routing, and
the specification's section Clock structure was rewritten. That text
and the clock-gate table were reviewed from the specification, the
interface specification and the requirements alone. The review worked
a gate's enable arriving late against its early capture edge, a gated
flip-flop feeding an ungated one and the reverse at the hold corner,
scan shift with the gates open and the change of ``scan_en`` around the
capture edge, and the respin's two changes reaching gated registers.
The cases that held: an enable's hold at the fast corner, stages in
front of a gate, both changes of ``scan_en`` with their cycles without
a pulse, shift with every gate open, the TOT cut against the hit, bank,
slot, order and served gates, and the adjacent-beta rule against the
ghost gates. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - K1
     - The tree aims at a slew of 160 ps at the slow corner, above the
       150 ps clock-pin limit.
     - high
     - None in the design: the sign-off command judges the 150 ps
       clock-pin limit at the typical corner, the constraints set no
       transition limit on clock paths, and Liberty's limits hold at
       every corner. The clock targets now give the corner of each
       target, with the clock-pin slew at the typical corner.
     - W18 and W19 (clocks and electrical checks)
   * - K2
     - With ``scan_in`` changing at a shift edge, and other inputs just
       after the capture edge, a short path from the port could miss
       hold while the clock arrives up to 3.0 ns later.
     - high
     - None in the design: the shift and func modes time every data
       input's hold from a change at the edge itself (minimum input
       delay 0 ns), and the flow repairs those paths. The interface
       specification now says so.
     - W18 and W19 (hold in both modes)
   * - K3
     - The clock balance after routing moves roots by whole stages with
       no setup repair after it, so an enable or a path between roots
       could lose up to two stages of the 0.75 ns repair margin.
     - medium
     - The balance adds stages only in front of a root and removes only
       a root's own delay stages, and it now fails if setup slack at the
       slow corner, clock-gating checks included, falls under 0.60 ns on
       its own extraction. The sign-off goal of 0.60 ns checks the
       result.
     - R11 (balance stage), W18 and W19 (goal)
   * - K4
     - The stated lead of 0.4 to 1.2 ns is not a bound once stages stand
       behind a gate, and the enable budget left out the setup
       uncertainty.
     - medium
     - The lead is defined as the common arrival less the arrival at
       the gate's clock pin, stages included, and the budget as the
       period less the lead, the latch's setup, the 0.25 ns uncertainty
       and the enable's own delay; the gates with the tightest enables
       are named. The lead and each gate kind's worst enable slack on
       the final layout are tabled with the record.
     - W18 record (runs/runs.rst)
   * - K5
     - A gated flip-flop feeding an ungated one was said to see at most
       the skew, but the skew target holds at the slow corner only.
     - medium
     - The text says that hold is covered by the repair after the tree
       at both corners, by the delay cells after the balance (0.08 ns
       beyond the 0.05 ns uncertainty) and by the sign-off hold check,
       and not by the skew.
     - W18 and W19 (hold at the fast corner)
   * - K6
     - Hold from the early-clocked macros to the flip-flops that take
       their read data was not addressed.
     - medium
     - The text gives the macros' lead at the fast corner (0.24 to
       0.37 ns) against the SRAM's clock-to-output there (about
       1.8 ns), which leaves those flip-flops more than 1.3 ns of hold
       margin; the sign-off hold check covers the paths.
     - W18 and W19 (hold at the fast corner)
   * - K7
     - The TOT cut was placed both at the D input of ``vb_vote`` and,
       by the vote bus table, on ``vb_tot``; the bank gates' enable was
       not stated.
     - medium
     - The cut reads ``hit_tot`` at the D input of ``vb_vote``;
       ``vb_tot`` is read by no bank in either revision. The bank
       gate's enable, from the registered vote bus and the bank's own
       valid stages, is stated, so it follows the cut a cycle later.
     - RS5 (equivalence with the changed RTL), W19
   * - K8
     - The respin's suppression change drives the 32 ghost gates'
       enables through spare cells, and a metal-only respin cannot
       repair timing.
     - medium
     - None in the design: the ghost gates' enables keep over 1.4 ns of
       setup slack on the base layout, the respin's table of touched
       nets gives their slack after the change, and the respin's
       sign-off carries the same 0.60 ns goal.
     - RS5 (runs/respin_timing table), W19
   * - K9
     - The vote generator said that a marker is taken only after the
       previous window change, while the gate table holds the counts of
       a marker held back.
     - medium
     - The text now says that a marker taken while a window change is
       pending is held back with its counts in ``hold_counts`` and
       starts its marker run when the peak finder finishes the change;
       the working configuration loads at the edge that ends the marker
       run.
     - case D1, markers back to back behind a burst (``+test=burst``
       of the locked testbench)
   * - K10
     - Nothing in sign-off timed the change of ``scan_en``, and the
       interface's 12.58 ns margin did not follow from the figures it
       gave.
     - medium
     - ``make signoff`` runs ``make scan_enable_timing`` on both
       revisions. The interface specification explains that a pin's
       allowance includes the clock's arrival at it, and gives the
       worst pin's figures with the floor without that arrival.
     - T2 in W18 and W19
   * - K11
     - Capture was described as running at the functional clock and as
       a single scan-clock pulse, and the ports table gave a func-mode
       budget to ``scan_en``.
     - low
     - Capture is a single scan-clock pulse whose paths the func mode
       covers at 8.3167 ns; the ports table gives ``scan_en`` its shift
       budget only.
     - text
   * - K12
     - Flip-flop counts disagreed (799 against 806 and 831, 2,235 over
       twelve equal banks, gates of 24 flip-flops in no row), and a
       per-kind skew check at the same limit can never fail alone.
     - low
     - The gate table gives the final layout's counts, with the
       registers that synthesis joins or drops, bank 0's three extra
       flip-flops and 24 flip-flops a bank-queue gate. The layout check
       reports the skew per gate kind and fails on the whole.
     - R11 (layout check)
   * - K13
     - Terms were used undefined or before their definition (common
       arrival, the layout check, median root, hold corner, marker run),
       and step 1 of the balancing listed its first action last.
     - low
     - The terms are defined where first used, the marker run in
       section Vote generator, and step 1 lists its actions in order.
     - text

Review of the eight-bank derivative
-----------------------------------

For release 1.4 the specification's section Derivative with eight banks
and the interface specification's section Eight-bank derivative were
reviewed from those two sections and the requirements alone. The review
worked a lone hit with a record in every phase of one bank, a lone hit
with 8 records in each of its last two phases, one track at
``THRESHOLD`` 1, a marker's clear slot behind a hit's last phases, the
bank's forwarding after a reset, the reset figures moved by 256 and the
power-up classes, the read budget of the 512x32 macro, the rate at the
shortest sync period, the size plan, the ghost example at layer 7 and
the outline. The lone hits' edges and drops, the marker's two cleared
words, the moved reset edges and class counts, the read budget and the
rate held as written. Bench runs in this table are those of the
derivative's testbench (tb/htt8_tb.sv), and S3 to S7 are its synthesis
runs (runs/runs.rst). The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The size plan took the bank queues and order masks, 66% of the
       peak finder's registers, at 8/12 of their 12-bank size. The
       queues go from 12 x 5 = 60 entries to 8 x 7 = 56, each a bit
       wider, so the peak finder was planned at 7,693 cells against about
       9,300 to 9,600, and run S3 lay about 4% below a correct plan.
     - low
     - The plan takes each unit's cells in proportion to its registers,
       counted group by group for the derivative (queues 1,456 registers
       against 1,500, order masks 128 against 192), and comes to 29,058
       cells and 604,000 um2. S7 holds the six-record queues, the port A
       clear and the gain multiples, has exactly the planned registers
       and lies 4.6% above the planned cells. S3 holds none of the three.
     - synthesis runs S4 and S7, peak (the seventh entry of a bank
       queue)
   * - E2
     - The bases and the two paths shortened for latency, the banks'
       record registers straight into the arbiter across the macro field
       and the arbitration through the ghost table into the output
       register, had no figure with the 5% derate from a synthesis of
       the RTL that holds them, only S3's 0.03 ns on release 1.3's RTL.
     - medium
     - Each path is synthesized from the current RTL with a margin on
       its endpoints alone, raised until the estimate misses. With the
       5% late derate on every cell the bases keep +4.60 ns, the take
       into the arbitration register +5.07 ns and the output stage
       +4.55 ns (+4.60 ns with the respin's change). The specification
       states how the estimate counts wire, which leaves out where the
       macros stand, and that 1.6 mm of wire across the macro field
       takes a few tenths of a nanosecond. No register is added.
     - synthesis run S7 and its margin runs, latency, and for the placed
       and routed slack the layout runs of the derivative (runs/runs.rst)
   * - E3
     - After a reset no vote at 8 banks meets a slot in flight to its
       word, and before the reset ends a forwarded word is a clear
       slot's, which ignores its source, or one that the sweep rewrites.
       The address compares and the three-way select never change an
       output, a mutant there survives, and the select stays in the
       one-cycle update loop.
     - low
     - At 8 banks the forwarding is generated out and the update takes
       ``read_word``. The specification shows for each kind of slot why
       none meets a vote within two cycles after a reset, and the
       assertion ``a_no_vote_in_flight`` in each bank fails on a valid
       vote whose word matches either result still to be written,
       outside reset. Both 12-bank netlists are byte for byte release
       1.3's, and both 8-bank netlists are proved equal to their RTL.
     - synthesis run S7 (comparison and equivalence), alias (votes one,
       two and three cycles after the clear slot of their word), reset,
       and the assertion in every run
   * - E4
     - The reset text moved only the numbers from 259 on, so the cleared
       rule still asked for word addresses 0 to 255 alone. A sweep of 0
       to 255 would pass it, yet a power-up word 300 (phase 4) holding
       tag 0 is read as counts by the first hit's phase 4 vote in window
       0. The 540 states of a start at step 1 to 270 are 1,052 at 8
       banks.
     - medium
     - The changes are listed one by one. The cleared rule covers word
       addresses 0 to 511, written before edge e + 533, and a start at
       step 1 to 526 counts 1,052 states, as the class table sums.
     - reset (power-up words carrying the tag of their window, filled
       in windows 1 to 4), and the reset control from all 16,384 start
       states at 8 banks
   * - E5
     - The outline, spare-cell and clock subsections were placeholders,
       while the opening sentence applied every section above, the
       12-bank floorplan, spares and clock figures included, to
       ``htt8``. The respin's first change now lands in the merged
       suppression-to-output cycle, and the requirements' text of the
       second names twelve banks.
     - medium
     - The opening says that the floorplan, spare and clock figures of
       the sections above are the 12-bank block's and that the
       derivative's stand in its own subsections, filled from its layout
       runs. A subsection on the respin at 8 banks gives where each
       change lands and its planned gates (22 and 8). The respin patch
       applies unchanged, the 12-bank respin netlist stays release 1.3's
       and the 8-bank respin netlist is proved equal to the patched RTL.
     - layout runs of the derivative (runs/runs.rst), synthesis run S7,
       and the respin's runs adjacent and tot
   * - E6
     - The ghost example, 6b + 5 suppressed by 6b + 6, holds only when
       the two intercept bins are within one. At ``GAIN`` 4 and layer 7,
       t = 4 and t = 32 give bins 0 and 2, and both are sent.
     - low
     - The condition is stated in the specification and, for both bank
       counts, in the interface specification. The bins are within one
       whenever L ``GAIN`` is at most 16.
     - peak (a hit crossing in slope bins 5 and 6 at layer 4)
   * - E7
     - The 12-bank latency study table was not restated, so it read as
       applying to ``htt8``. At 8 banks one track at ``THRESHOLD`` 1
       gives 8 records a phase and keeps 13, dropping 35, not 37.
     - low
     - The 12-bank table is marked as such, and the study run at 8 banks
       is tabled in the derivative's section: at most 48 records, 13
       kept, 35 dropped and 17 candidates lost for one lone hit.
     - latency, beyond
   * - E8
     - The requirements ask for one design, and the text plans a core,
       die, spares and clock for ``htt8`` beside ``htt`` without saying
       which is delivered.
     - low
     - None in the design: ``htt8`` is the same RTL at a bank count that
       the requirements accept, released as a second product for
       sectors under 20 Mhits/s beside the 12-bank block, which stays as
       released. The section's opening says so.
     - synthesis run S7 (both 12-bank netlists byte for byte release
       1.3's)

Memory test
-----------

The plan's review of its section Memory test (B1 to B5) and the reading
of release 1.4 (V16 to V19) are given with the fix that the
specification or the flow made and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - A start taken in a hit's last phase left port A and port B
       accesses in flight, and a reset or scan changed a BIST enable
       beside a functional access, which no timing arc checks.
     - high
     - The start drains the ring, vote bus, banks and peak finder, then
       waits 64 cycles. Every memory enable is low at the edge before,
       at and after a BIST enable change, on a reset too (column stages
       clear the operations, then the enable). The collars hold the
       BIST enables low while ``scan_en`` is high. An assertion in each
       wrapper checks the rule in every run.
     - memtest (start after traffic and beside a marker), memoptions
       (reset in every phase), the wrappers' assertion in every run
   * - B2
     - A stuck functional address pin (bank 7's A_ADDR[6]) passed the
       March test, which reads through the BIST pins.
     - high
     - Functional phase: two hit buffer passes and the bank passes move
       address-unique words through the functional pins and check them
       at the pin registers or the queue head. The nets that it cannot
       reach are listed in the specification.
     - memfault cases hb_pin and bank_pin at both bank counts
   * - B3
     - A start acting at the vote generator lost link 1's word of the
       same cycle and queued words without a count, and the restart
       disagreed with the reset rule.
     - medium
     - The start acts in stream order at the merge; words behind it are
       dropped and counted in result word 1. The restart is a reset of
       the minimum length that keeps the configuration registers.
     - memtest (start beside a link 1 word, exact dropped counts, traffic
       after the restart)
   * - B4
     - The change alters shared RTL, the base benches had ten runs and
       the respin benches twelve.
     - medium
     - Release 1.5 is a new base revision of both products. The base
       benches take memtest and memoptions (twelve runs); the respin
       benches continue adjacent and tot from vector files of their own
       (+append=mem), and every released vector file stays locked.
     - record and release runs of all four levels; lock check
   * - B5
     - Mutants that run an element in the wrong order, repeat a
       background or skip the upper half pass on fault-free macros.
     - medium
     - The result carries a signature of the operation words, the first
       failing macro with its phase and lanes, and the complement option
       takes a set of lanes and a phase.
     - mutants of the sign-off benches; memoptions; memfault coupling and
       alias cases
   * - V16
     - No production test of the macros.
     - high
     - The memory test of this release.
     - memtest, memoptions, memfault, record and release runs
   * - V17
     - ``make signoff`` ran the project's clock check on the base
       layouts only.
     - low
     - The clock check runs on every final layout, the respins
       included, at both bank counts.
     - runs/checks_release_1_5.rst; release run
   * - V18
     - At eight banks the random-start check's failing case passed, so
       the check was not seen to fail there.
     - medium
     - A reset control that sweeps words 0 to 255 only is the failing
       case at eight banks, beside release 1.0's; CI runs the failing
       cases at both bank counts.
     - ``make LEVEL=htt8 test_random_starts``; runs/checks_release_1_5.rst
   * - V19
     - A sign-off run of release 1.4 ran out of memory beside other
       jobs.
     - low
     - The release run was made with nothing else on the machine, and its
       peak memory is stated in the README's build section.
     - release run of release 1.5

Review of the memory-test specification
---------------------------------------

One reviewer read only the requirements and the specification's section
Memory test with the sections it depends on, and worked the start beside
bursts, markers and link 1 words, a reset in each phase, scan during the
test and the derivative's port A clear through it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The restart kept the working registers, so a configuration word
       taken ahead of the start word held only from window 1, and the
       derivative's gain multiples had no stated rule.
     - high
     - The restart loads the working registers and gain multiples from
       the kept shadow registers, as a marker run does.
     - memtest (tracks in windows 0 and 1 after each restart)
   * - M2
     - From a power-up state with the sequencer in the March, the
       clear sweep's first writes could meet a BIST enable still high.
     - high
     - The column stages clear the operation fields at the edge after the
       reset copy rises and the BIST enable one edge later, from any
       state, so the enables are low at the macros from edge e + 4 and
       the sweep writes from e + 9.
     - random_starts, whose all-ones start holds the BIST enables and
       operations high at power-up, on the RTL and the netlists
   * - M3
     - The dropped-word window was not defined by edges, at its start
       or its end, and the restart's edge was open.
     - medium
     - The specification counts by the merge edge S and ends the window
       12 edges before the first result word; the restart's first low
       sample is at r + 3. The phase lengths are derived exactly.
     - memtest (exact counts 30, 42 and 55); the generator keeps the links
       quiet at the end of each test
   * - M4
     - With the start word on link 1, an epoch word at link 0's head is
       not merged, contrary to the interface table.
     - medium
     - The interface table has a row for it: the epoch word stays in its
       queue and is dropped and counted.
     - memtest (third test)
   * - M5
     - A reset around the result words did not state which words
       leave.
     - medium
     - Result words loaded by edge e + 1 are sent and none after; the
       output register takes them only while the reset copy is low.
     - none: no bench case resets at the result words' edges (memoptions
       resets in the restart that follows them)
   * - M6
     - Six data bits of each ring macro never changed in the hit
       buffer passes.
     - medium
     - The pattern's low field bits take n[1:0] XOR n[3:2].
     - memfault hb_pin; model of the passes
   * - M7
     - The complement option could not show the functional compares,
       since the chosen collar always failed first in the March.
     - medium
     - Option bit 7 applies the complement in the functional phase only,
       and result word 0 gives the phase of the first failure.
     - memoptions (0xF0, 0xA9, 0xC1); memfault late_ring and late_bank
   * - M8
     - How the collars' fail bits reach the result was not stated.
     - low
     - Each fail bit reaches the sequencer on a wire of its own; the hit
       buffer's queue-head fail bits are the sequencer's own.
     - memoptions (complement in every collar)
   * - M9
     - Pass 8 writes the word that it reads, and its writes are never
       read back; pass 9 reads nothing.
     - low
     - The text says so, and the saturated writes are listed among the
       nets that no phase reaches.
     - specification only
   * - M10
     - The BIST enable's edges on a reset were ambiguous, nothing times
       its arrival, and "gated macro clock" contradicted the clock
       structure.
     - low
     - The edges are stated (last operation e + 2, enables low from
       e + 4, sweep writes from e + 9), the BIST clocks are on the
       functional clock pins' net, and the missing arc is stated with
       the two quiet cycles as the margin. No exception was added, as
       the test is timed with none.
     - the wrappers' assertion; clock check of every final layout
   * - M11
     - A scan capture breaks the BIST enable rule by design.
     - low
     - The assertion pauses while ``scan_en`` is high and resumes after
       the next cycle out of reset with the enable low.
     - none: the RTL benches do not shift scan
   * - M12
     - The drain condition left out the link receiver's record
       registers.
     - low
     - They are part of the condition.
     - memtest (start on link 1 with link 0's word merged)
   * - M13
     - How the result words reach ``cand_data`` while the peak finder
       is held in reset was not stated.
     - low
     - They are loaded into the candidate output register, which the
       hold leaves out.
     - memtest, memoptions
   * - M14
     - The test-time totals did not match the table.
     - low
     - The table and totals are derived from the RTL: 15,834 and 18,658
       cycles to the last result word.
     - memtest (result cycles equal the model's)
   * - M15
     - The size estimate left out the column stages, the lane chain and
       the sequencer's multiplexers.
     - low
     - The specification compares the plan with the first synthesis (run
       S8) and keeps the design as it is.
     - run S8

Reading of release 1.5
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V20
     - The derivative's mutant check caught 25 of 30 general mutants,
       under the bar of 26.
     - high
     - Three attempts, none of which changes the design or the draw.
       The command's proof limits are fixed (``patience`` leaves them
       as they are), so no setting was made. A bounded proof shows the
       order queue never holds the seven records without a pop, or the
       sixteen, that survivors 15 and 4 need. The faulty-macro bench
       catches survivor 26 behind a burst (``hb_pin_moved``), and the
       derivative's reset run catches control survivor 103. The check
       stays at 25 of 30, a pending row that names each survivor.
     - V20a to V20c; ``make order_queue_bound``, ``make memfault``,
       reset (+append=repeat)
   * - V21
     - ``htt`` entered detailed routing with up to four tracks over, at
       the west corners of bank column 1.
     - medium
     - The vote generator's own nets crossed the vote channel beside
       bank 4 with 551 routes where Metal2 and Metal4 hold 531. Both
       placement rounds of ``htt`` are now routability-driven, and no
       overflow is allowed at either bank count; the derivative keeps
       its placement, which routes clean.
     - L8, L9; the route stage's log of every later run
   * - V22
     - The flow read ``htt``'s worst path 0.23 ns more optimistic than
       sign-off, and a sizing round to +0.9 ns covered the difference.
     - medium
     - The router's own extraction gave 6% more capacitance a net and
       the flow timed both corners on nominal wires. The layout stages
       now extract with OpenROAD and scale capacitance by sign-off's
       1.12 and 0.88; ``make signoff`` compares the 20 worst setup and
       hold endpoints of each final layout with sign-off's and fails
       beyond 50 ps. The sizing round aims at the goal and those 50 ps.
     - X1, X2; ``timing_correlation`` in every ``make signoff``
   * - V23
     - The floorplan stage was redone in the release build of 1.5 for
       no reason found.
     - low
     - Two ``make`` calls in one build wrote the same temporary stamp
       file. Each call now writes its own, in the shell that compares
       it.
     - ST1; the record run, which redid no stage in the same build
   * - V24
     - The integration notes tabled the port timing of releases 1.3 and
       1.4 only.
     - low
     - ``make port_timing`` times every port group of both final
       layouts in each mode at each corner, and
       runs/port_timing_release_1_6.rst, which it generates, holds the
       tables that the integration notes give.
     - record run of release 1.6

