Runs
====

Each run is named by its id. Slack is the worst setup slack at the slow
corner in func mode, with 5% derates and the 0.25 ns uncertainty, on
the flow's own estimate of the wires at that stage; hold is the worst
hold slack at the fast corner. Area is the standard-cell area without
the macros (1,757,800 um2). A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - S1
     - 0157026
     - synthesis, 12 banks
     - met
     - 0
     -
     -
     -
     - 35,815
     - 662,569
   * - S2
     - 0157026
     - synthesis, 8 banks (trial)
     - -0.68
     -
     -
     -
     -
     - 30,405
     - 556,133
   * - P1
     - 0157026
     - detailed placement
     - +0.45
     - 0
     - -0.56 (ideal clocks)
     -
     -
     - 51,287 placed
     - 892,342
   * - P2
     - 4310e9d
     - detailed placement
     - -0.666
     - -1.463
     -
     -
     -
     - 60,879 placed
     -
   * - P3
     - 35abaee
     - detailed placement
     - +0.341
     - 0
     - -0.571 (ideal clocks)
     -
     -
     - 60,861 placed
     -

Records
-------

S1 and S2: first synthesis and the bank count
    The first synthesis of the full design gave 35,815 cells, 2,611 of
    them synthesis buffers, so 33,204 without buffers, and 8,407
    registers. A trial with ``NUM_BANKS`` at 8 (same RTL) gave 30,405
    cells, 28,326 without buffers, and missed the clock by 0.68 ns in
    the vote generator's six-phase bases. Without buffers, 12 banks lie
    7% above the planned 31,000 and 8 banks 9% below, so 12 is the
    nearer and stays. Eight banks would also fall to 20 Mhits/s, below
    the specification's rate. Nothing was added or removed to reach the
    planned size, which the specification now states as measured.

    .. list-table:: S1, cells by unit (synthesis, slow corner)
       :header-rows: 1

       * - unit
         - cells
         - buffers
         - registers
         - area (um2)
       * - 12 banks
         - 6,494
         - 634
         - 2,235
         - 152,269
       * - peak finder
         - 13,649
         - 885
         - 2,596
         - 229,024
       * - vote generator
         - 8,198
         - 485
         - 2,008
         - 153,398
       * - link receiver
         - 5,288
         - 236
         - 1,219
         - 94,639
       * - hit buffer
         - 2,025
         - 341
         - 311
         - 30,342
       * - reset control and top
         - 161
         - 30
         - 38
         - 2,896

P1: first placement
    The core of 2,642.40 x 1,761.48 um (die 2,662.56 x 1,784.16 um) holds
    the three macro columns at exactly 52% utilization. After placement,
    scan swap (eight chains of 1,050 flip-flops) and the scan_en tree,
    the worst setup slack was +0.45 ns, on a ring macro's read data into
    its pin register (clock-to-output 6.92 ns). The fast-corner hold
    misses (-0.56 ns) lie on the SRAM data inputs and wait for the clock
    tree, which clocks the macros early.

P2 and P3: the link receiver's epoch compare
    The skew queues grew to 32 words and the epoch words now pair by
    number (commit 4310e9d). Synthesis grew to 43,577 cells (39,665
    without buffers), 12,704 of them in the link receiver, and the core
    to 2,704.80 x 1,803.06 um at 52%. Placement then missed by 0.666 ns:

    ::

        -0.666 | u_link_rx.queue_stored[1] | u_link_rx.queue_errors[0][2] | 26 stages
               | nor2b_1 0.988, a22oi_1 0.970, nor2_1 0.754
        -0.550 | u_link_rx.queue_stored[1] | u_link_rx.queue_errors[0][4] | 26 stages
        -0.126 | u_hit_buffer.queue_held   | u_vote_gen.hit_mask[3]       | 30 stages

    The 16-bit modular compare of the two epoch numbers decided the
    discard, which drove the pops and the head registers' loads in the
    same cycle. An unequal pair is an error case, so it now waits one
    cycle and the discard takes the registered compare (commit
    35abaee). The marker path keeps only the equality compare.

    .. list-table::
       :header-rows: 1

       * - run
         - WNS (ns)
         - TNS (ns)
         - worst path
       * - P2
         - -0.666
         - -1.463
         - link receiver, epoch compare to head error count
       * - P3
         - +0.341
         - 0
         - link receiver record register to the vote generator's beta
           mask (22 stages)

    The bypass path into the beta mask is the next to watch; the bench's
    latency figure is already at the 20-cycle bound, so it takes no
    extra register stage.
