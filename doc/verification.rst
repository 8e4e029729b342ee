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
     - equal to the next expected word; a field with a range must lie
       in it, and the rest of the word must be equal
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
     - cycle; ``FFFFFF`` ends the file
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
     - drain cycles (119:96); bit 64 prints the latency figure, bit 65
       the throughput figure
   * - 2, word
     - flags (123:120: bit 0 counts in the latency figure, bit 1 ends the
       throughput interval), word (119:72), cause cycle (71:48),
       latency bound (47:40, 0 for none)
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
pipeline timing. The exact moment of a drop at a full skew queue, ring
or peak-finder queue is not fixed by the specification, because it
depends on how the RTL counts entries in its input register, read
pipeline and output queue. For those outcomes the generator runs the
model with four timing variants (skew queue of 31, 32 or 33 words, ring
path of four or five edges, output queue entries counted or not, marker
taken one to three cycles after the window change, queue space freed
before or after a push). Every candidate must be identical in all
variants, or the generator stops, so the runs are built to make the
candidates independent of drop timing (hits that could be dropped are
made silent, with an empty beta mask, or the ghost table is already
full). Status fields that differ between variants are checked against
a range around the variants' values. Where a run needs a wider rule, it
states one:

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - rule
   * - peak
     - records dropped when the bank queues fill behind a hit with 48
       records
     - 30 to 48
   * - peak
     - records dropped at the order queue with the ghost table full
     - exact: every record of the burst is dropped in one of the two
       places
   * - order
     - records of a hit queued right behind a 48-record hit
     - 0 to 48
   * - burst
     - words dropped at the ring in the window where it fills
     - the model's value plus or minus 24
   * - links
     - words dropped at the skew queue when the other link's epoch
       word is 44 cycles late
     - 4 to 16
   * - links
     - errors of a spurious epoch word with a lower number, and of an
       epoch word discarded at the merge
     - the two status words around the change are summed

The latency run gives each hit the bound of the specification's
latency section: max(13, 9 + N) for a hit that finds the block idle and
raises N records, and max(17, 13 + N_B, 9 + N_A + N_B) for a hit B
behind a hit A. The generator checks that the model meets each bound
before it writes the file.

Test plan
---------

The sync period is 512 cycles unless stated. Every run starts with a
power-up reset of 300 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it covers
     - rule or case
   * - workload
     - 11,380 hits over 41 windows of 1,024 cycles: a burst of 1,200
       hits fills the ring, then one hit every four cycles keeps it
       from draining; 14 tracks a window among random noise; default
       configuration; activity for power; throughput figure
     - Performance (sustained rate), R4
   * - latency
     - isolated hits raising 1, 4, 8 and 11 records; the hit crossing
       in four banks with three beta bins each; eight records in phase
       0 (further case 5, bound 17); eight records in phase 3 (bound
       20); hits one, two, three and four cycles behind another and on
       both links in one cycle; latency figure
     - Latency, R4
   * - burst
     - 2,048 hits at two words a cycle in 1,025 cycles, then epoch
       words alone: 14 markers come back to back behind a last hit
       with 48 records, each held until the previous window change
       is done (further case 1); a burst of 3,000 words past the ring
       size with epoch pairs inside it and into the full ring; drops
       counted and saturated at 255; a configuration word accepted
       into the full ring
     - Hit buffer, Peak finder (marker hold), R1, R2
   * - alias
     - 266 windows after power-up: words filled in window 4 and checked
       in window 260 (every scrub address), a vote at word address 0 in
       window 255 (a power-up tag would alias there), a track and a row
       completed by the last hits of window 10 with records pending in
       every bank; a vote two cycles and one cycle ahead of the clear
       slot at its address; a clear slot followed by a vote one, two
       and three cycles later on a word that holds the new tag from
       256 windows before; then every word at count 3, a reset of the
       minimum length, a check of every word in the window with the
       same tag, and 261 more windows (further case 2)
     - Tag alias and scrub, forwarding rule, R2, R3, R5, R7
   * - reset
     - reset of the minimum length in mid-traffic with the ring holding
       85 words and every bank word at count 3; a hit and a
       configuration word in the first cycle after it; every word
       voted once in window 0 (no false candidate); configuration
       writes, a marker, shadow writes, a reset while idle, then
       defaults in window 0 and after the next marker; a reset of 100
       cycles with hits, epoch words, a configuration word and a sync
       pulse before the sweep ends (ignored); a reset taken low again
       after 60 cycles (the sweep starts over)
     - Clocks, modes and resets; interface Reset; R7, R8
   * - config
     - every ``DELAY`` register, one layer a window, read back through
       the beta bins of candidates; ``THRESHOLD`` 1 to 6, ``BETA_TOL``
       0, 20, 64 and 4095, ``GAIN`` 0, 1, 7 and 15, ``OFFSET`` 0, 200,
       -256, -300, 2047 and -2048; writes to unused addresses 0x04,
       0x3F, 0x80, 0x81, 0x84, 0xC0, 0xC1 and 0xFF; a write in
       mid-window; two writes to one register in one cycle; a
       configuration word on each side of the epoch words, with the
       epoch words in one cycle and 5 cycles apart
     - Configuration registers; interface rows on configuration words,
       R9
   * - peak
     - ``THRESHOLD`` 0; saturation at 7 and no second crossing; several
       banks crossing in one vote cycle, sent in bank order; slopes
       4b+3 and 4b+4 crossing together; three bins in one vote; a tie
       of adjacent bins; more than eight candidates and then a
       neighbour of the first (further case 6); a new bin at the slope
       and intercept of an earlier candidate; the 33rd candidate and
       drop saturation; a bank queue and the order queue full
     - Peak finder, Candidate words; interface rows on crossings
   * - links
     - type-11 words on each link, before and after its epoch word and
       while its epoch word waits for the other link; epoch words 8
       cycles apart; links 10 cycles behind sync with a muon split
       around the sync pulse (further case 3); both epoch words with
       the same wrong number; epoch words presented with their own
       sync pulse; a spurious lower epoch number (discarded); a skew
       queue overflow; link-error saturation; a link that misses one
       epoch word (the other link's word is discarded at the next
       pair); epoch numbers that wrap at 65,535
     - Windows, markers and epochs; interface rows on epoch words and
       skew queues
   * - order
     - a marker alone in the ring's read pipeline when a hit arrives on
       an otherwise empty ring, at seven spacings, with a threshold
       change at that marker (further case 4); a hit arriving while the
       hit ahead of it is still in the read pipeline, at six spacings;
       hits on both links in one cycle
     - Hit buffer (bypass rule); interface rows on stream order

Run times
---------

.. list-table:: Run times with Verilator 5.046 (``--binary --timing``)
   :header-rows: 1

   * - run
     - last stimulus cycle
     - expected words
     - seconds
   * - workload
     - 41,964
     - 645
     - 0.5
   * - latency
     - 7,660
     - 76
     - 0.1
   * - burst
     - 21,396
     - 145
     - 0.3
   * - alias
     - 271,852
     - 579
     - 1.1
   * - reset
     - 6,088
     - 13
     - 0.1
   * - config
     - 11,756
     - 320
     - 0.1
   * - peak
     - 5,612
     - 149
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
  and sums as described above.
* Epoch words outside the link timing rules other than the cases in the
  links run.
