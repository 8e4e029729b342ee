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
default) and the run from ``+test=NAME``. Inputs are applied at the
falling edge, half a cycle ahead of the rising edge that samples them,
and outputs are read at the falling edge that follows the edge that
loaded them. Cycle n is the rising edge that takes the inputs of entry
n, which matches edge 0 of the latency table. While a link's valid is
low its data port carries a pseudo-random pattern, because the
interface leaves it don't care.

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
     - low from the eighth cycle of each reset to its end
   * - unknown ``cand_valid``
     - an error once the power-up reset has acted
   * - latency
     - output cycle minus the input cycle of the hit or epoch word that
       caused the word, at most the entry's bound where one is given
   * - watchdog
     - every expected word must be seen within the drain time that the
       expected file gives after the last stimulus entry
   * - sums
     - the values of grouped fields must add up to the group's total

Outputs are not judged in the first eight cycles of the power-up reset,
so that a random or unknown start state is not mistaken for a fault.
After the last expected word the run continues for 300 cycles to catch
extra words, then prints ``BENCH PASS``. A mismatch prints the cycle,
the word seen and the word expected. After eight errors, or at the end
of a run with errors, the testbench prints ``BENCH FAIL`` and raises
``$error``.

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
       (65:58) and highest (57:50) value, sum group (49:42, 0 for none)
   * - 4, group total
     - group (39:32), lowest (31:16) and highest (15:0) sum
   * - F
     - end of file

Expected values
---------------

``model/htt_model.py`` is a cycle model of the block in Python with the
standard library only. It takes the per-cycle port stimulus and returns
the ordered candidate and status words, each with the input cycle of
the hit or of the later epoch word that caused it. It models the link
receiver's skew queues, epoch pairing and error attribution, the ring
with its bypass rule and free-entry limits, the vote generator with
four vote cycles a hit, one cycle a configuration word or marker and
the marker hold, the banks as sequential read-modify-write on each word,
and the peak finder's bank and order queues, arbiter, ghost table and
output pipeline, with the edges of the latency table.

Content follows from stream order and is the same whatever the
pipeline timing. The exact moment of a drop at a full ring or
peak-finder queue is not fixed by the specification, because it depends
on how the RTL counts entries in its read pipeline and output queue and
on the cycle in which a queue frees an entry. For those outcomes the
generator runs the model with four timing variants (skew queue of 31,
32 or 33 words, ring path of four or five edges, output queue entries
counted or not, marker taken one to three cycles after the window
change, queue space freed before or after a push). Every candidate must
be identical in all variants, or the generator stops, so the runs are
built to make the candidates independent of drop timing: hits that
could be dropped are silent (empty beta mask), records that could be
dropped would be suppressed anyway, or the ghost table is already full.
A status field that differs between the variants is checked against
the range of the variants' values widened by 5. The margin is narrow
enough to catch a queue one entry deeper (a bank queue of five entries
changes a drop count by 12), and wide enough for a pipeline one or two
cycles slower than the model's. Three outcomes have rules of their own:

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - rule
   * - peak
     - records dropped at the order queue while the ghost table is full
     - exact, because every record of the burst is dropped in one of the
       two places
   * - links
     - words dropped when the other link's epoch word is 44 cycles late
     - exactly 10, because 30 words fit behind a waiting epoch word
   * - links
     - errors of a spurious lower epoch number and of an epoch word
       discarded at the merge
     - summed over the two status words around the change, because the
       specification does not say in which window they count

The latency run gives each hit the bound of the specification's
latency section: max(13, 9 + N) for a hit that finds the block idle and
raises N records, and max(17, 13 + N_B, 9 + N_A + N_B) for a hit B
behind a hit A. One hit raises eight records all in phase 3, which the
latency table brings out at edge 20, and is held to the 20-cycle bound.
The generator checks that the model meets each bound before it writes
the file.

Test plan
---------

The sync period is 512 cycles unless stated. Every run starts with a
power-up reset of 300 cycles. Review cases are those of the design
review (R1 to R13, S1 to S6 and C1 to C11). Six directed cases are
placed in the runs:

D1
   At a sync period of 512, 2,048 hits arrive in 1,024 cycles and
   the links then carry epoch words only, so that about 14 markers come
   back to back behind the last hit, which crosses in many banks. Every
   window change gives exactly one status word, in order and with
   consecutive tags, and no candidate lands in the wrong window.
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
   An isolated hit raises up to 8 crossing records, and its
   latency is held to the specification's bound.
D6
   More than eight candidates are sent in one window, and then a
   neighbour of the first crosses. It is suppressed.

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
     - Isolated hits raising 1, 4, 8 and 11 records, among them the hit
       that crosses in four banks with three beta bins each, eight
       records in phase 0 (D5) and eight in phase 3. Hits
       one, two, three and four cycles behind another, and on both
       links in one cycle. The run gives the latency figure.
     - Latency, R4, S5, C5
   * - burst
     - 2,048 hits at two words a cycle in 1,026 cycles, followed by
       epoch words alone, so that 14 markers come back to back behind a
       last hit with 48 records (D1). A window that ends
       with 48 records and an empty window, whose marker is then held
       while a burst of 3,600 words keeps the ring full. Configuration
       words on both links during that hold, with 16 or fewer entries
       free. Epoch pairs inside the burst and into the full ring, ring
       drops counted and saturated at 255.
     - Hit buffer, marker hold, R1, R2, S1, C11
   * - alias
     - 273 windows after power-up. Words filled in window 4 are checked
       in window 260, which tests every scrub address. A vote at word
       address 0 in window 255 finds any power-up tag that the sweep
       left. A track and a row are completed by the last hits of window
       10 with records pending in every bank. Votes two cycles and one
       cycle ahead of the clear slot at their address, and clear slots
       followed by a vote one, two and three cycles later on a word
       that holds the new tag from 256 windows before. Then every word
       at count 3 with eight different tags, a reset of the minimum
       length, a check of each word in the window with its tag, and
       261 more windows (D2).
     - Tag alias and scrub, forwarding rule, R2, R3, R7, S2
   * - reset
     - A reset of the minimum length in mid-traffic, with words queued
       in the ring and every bank word at count 3. A hit and a
       configuration word in the first cycle after it, and every word
       voted once in window 0. Configuration writes, a marker, shadow
       writes and a reset while idle, after which the defaults hold in
       window 0 and after the next marker. A reset of 100 cycles with
       hits, epoch words, a configuration word and a sync pulse before
       the sweep ends, all ignored. A reset taken low again after 60
       cycles, which starts the sweep over. A reset while a window
       change waits behind 48 suppressed records, with link errors
       counted, shadow registers written and ghost entries held, after
       which the same rows give candidates again and the first status
       word carries tag 1 and no errors.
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
       epoch words in one cycle and 5 cycles apart.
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
       and drop saturation. A bank queue and the order queue full.
     - Peak finder, candidate words, interface rows on crossings, S6,
       C9
   * - links
     - Type-11 words on each link before and after its epoch word, and
       while its epoch word waits for the other link. Epoch words 8
       cycles apart. Links 10 cycles behind sync with a muon split
       around the sync pulse (D3). Both epoch words with
       the same wrong number, epoch words presented with their own sync
       pulse, and a spurious lower epoch number. A skew queue overflow,
       link-error saturation, and a link that misses one epoch word.
       Epoch numbers wrap at 65,535.
     - Windows, markers and epochs, interface rows on epoch words and
       skew queues, S3, C1, C2, C7
   * - order
     - A marker alone in the ring's read pipeline when a hit arrives on
       an otherwise empty ring, at seven spacings, with a threshold
       change at that marker (D4). A hit arriving while the
       hit ahead of it is still in the read pipeline, at six spacings.
       Hits on both links in one cycle.
     - Hit buffer bypass rule, interface rows on stream order, S4

Run times
---------

.. list-table:: Run times with Verilator 5.046 (``--binary --timing``), 3.1 s together
   :header-rows: 1

   * - run
     - last stimulus cycle
     - expected words
     - seconds
   * - workload
     - 41,964
     - 664
     - 0.3
   * - latency
     - 7,660
     - 76
     - 0.1
   * - burst
     - 21,908
     - 172
     - 0.2
   * - alias
     - 274,924
     - 586
     - 1.9
   * - reset
     - 8,136
     - 63
     - 0.1
   * - config
     - 12,268
     - 401
     - 0.1
   * - peak
     - 5,612
     - 153
     - 0.1
   * - links
     - 6,636
     - 27
     - 0.1
   * - order
     - 12,780
     - 360
     - 0.1

The testbench is built with the RTL, the kit's two-port SRAM models
(``RM_IHPSG13_2P_256x32_c2_bm_bist``, ``RM_IHPSG13_2P_512x32_c2_bm_bist``
and the behavioural core they instantiate) and the standard-cell models
for the clock-gate cell::

   verilator --binary --timing -Wno-fatal --top-module htt_tb \
     tb/htt_tb.sv rtl/*.sv SRAM_MODELS CELL_MODELS
   obj_dir/Vhtt_tb +test=workload +period_ns=8.3167

In a four-state simulator, define ``FUNCTIONAL`` so that the SRAM models
run without their timing checks, which fire on zero-delay edges.

Gate simulation starts the netlist from random values and from all
ones. Two checks are aimed at a power-up reset that leaves stale bank
words: the three-vote fills of windows 0 to 3 in the alias and reset
runs cross on any stale word with the window's tag, and the vote at
word address 0 in window 255 of the alias run finds words that still
hold tag 255 from an all-ones start, because that address is not
scrubbed before window 256.

Not covered
-----------

* The respin changes (adjacent-beta suppression and the TOT cut) are
  not in the base revision and have no run.
* Scan. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` is
  not checked, because the netlist drives it from the stitched chains.
* A hit that raises more records than the latency bound allows, which
  the specification lists as open.
* ``NUM_BANKS`` 8.
* Two votes from hits on one word one or two cycles apart. The word
  address holds the phase, so votes of hits on one word are at least
  four cycles apart, and the forwarding paths are exercised by clear
  slots next to votes instead.
* The exact cycle of drops at full queues, which is checked by ranges
  and sums as described above. A ring reserve or an order queue one
  entry off moves a drop count by about one, inside those ranges.
* First epoch words after a reset that arrive on both links in one
  cycle with different numbers. The specification does not say which
  of them loads the epoch count.
* Epoch words outside the link timing rules other than the cases in the
  links run.
