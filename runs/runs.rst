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
   * - R1
     - 1095b72
     - detailed route, GDS (global routing left 21 edges over)
     - +1.307
     - 0
     - +0.078
     - 21 edges
     - 0
     -
     -
   * - P4
     - e3ee694 (before the floorplan change)
     - global route
     -
     -
     -
     - 536 edges
     -
     -
     -
   * - R2
     - e3ee694
     - detailed route, fill, GDS
     - +1.308
     - 0
     - +0.090
     - 0
     - 0
     - 66,319 placed
     - 1,126,131
   * - W2
     - a4d4778 (layout R2)
     - whole sign-off: 28 checks pass, electrical and record fail
     - met
     - 0
     - met
     - 0
     - 0 (main rules)
     -
     -
   * - R3
     - bced627
     - detailed route, fill, GDS
     - +1.328
     - 0
     - +0.092
     - 0
     - 0
     - 66,178 placed
     - 1,122,602
   * - W3
     - bced627 (layout R3)
     - whole sign-off: SIGNOFF PASS, 29 checks
     - +1.349
     - 0
     - +0.066
     - 0
     - 0 (main rules)
     - 66,162 placed
     - 1,122,602
   * - W4
     - dfab7c5, clean checkout
     - make signoff: every stage, own checks, SIGNOFF PASS, 30 checks
     - +1.349
     - 0
     - +0.066
     - 0
     - 0 (main rules)
     - 66,162 placed
     - 1,122,602
   * - R4
     - 4762901
     - detailed route, fill, GDS (the first global route stopped with one
       Metal4 gcell over)
     - +1.283
     - 0
     - +0.074
     - 0
     - 0
     - 66,487 placed
     - 1,131,841
   * - W5
     - 4762901 (layout R4)
     - whole sign-off: 29 checks pass, record fails (figures moved)
     - +1.145
     - 0
     - +0.066
     - 0
     - 0 (main rules)
     - 66,487 placed
     - 1,131,841
   * - R5
     - 00794de
     - detailed route, fill, GDS, own layout checks
     - +0.978
     - 0
     - +0.081
     - 0
     - 0
     -
     - 1,130,057
   * - E2
     - 00794de (layout R5)
     - DRC with the kit's extra rules
     -
     -
     -
     -
     - 0 (all rules)
     -
     -
   * - W6
     - d416f39, clean checkout (layout R5)
     - make signoff to the sign-off step; whole sign-off of the base with
       --record: SIGNOFF PASS, 29 checks
     - +0.862
     - 0
     - +0.076
     - 0
     - 0 (main rules)
     - 66,322 placed
     - 1,130,057
   * - W7
     - d416f39, clean checkout (respin RS2 on R5)
     - whole sign-off of the respin with --record: SIGNOFF PASS, 30 checks
     - +0.859
     - 0
     - +0.076
     - 0
     - 0 (main rules)
     - 66,322 placed
     - 1,130,057
   * - W8
     - 7d51a01, clean checkout (layout R5)
     - release 1.0: make signoff with --release, base: SIGNOFF PASS,
       30 checks
     - +0.862
     - 0
     - +0.076
     - 0
     - 0 (main rules)
     - 66,322 placed
     - 1,130,057
   * - W9
     - 7d51a01, clean checkout (respin RS2)
     - release 1.0: make signoff with --release, respin: SIGNOFF PASS,
       31 checks
     - +0.859
     - 0
     - +0.076
     - 0
     - 0 (main rules)
     - 66,322 placed
     - 1,130,057
   * - E1
     - bced627 (layout R3)
     - DRC with the kit's extra rules
     -
     -
     -
     -
     - 0 (all rules)
     -
     -
   * - RS1
     - 730fc48 (respin on layout R4)
     - respin: spares connected, touched nets routed, GDS, XOR
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - RS2
     - 00794de (respin on layout R5)
     - respin, within the build of W6 and W7
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - R6
     - d3df8a8
     - synthesis to GDS on the reset control that starts from any
       state, own layout checks
     - +1.058
     - 0
     - +0.087
     - 0
     - 0
     - 43,647 synthesized
     - 1,128,234
   * - RS3
     - d3df8a8 (respin on layout R6)
     - respin: spares connected, touched nets routed, GDS, XOR
     -
     -
     -
     -
     - 0 (router)
     -
     -
   * - W10
     - bdc4e2d, clean checkout (layout R6)
     - make signoff with --record, base: SIGNOFF PASS, 29 checks
     - +0.984
     - 0
     - +0.065
     - 0
     - 0 (main rules)
     - 66,548 placed
     - 1,128,234
   * - W11
     - bdc4e2d, clean checkout (respin RS3 on R6)
     - make signoff with --record, respin: SIGNOFF PASS, 30 checks
     - +0.984
     - 0
     - +0.066
     - 0
     - 0 (main rules)
     - 66,548 placed
     - 1,128,234
   * - W12
     - fad6619, clean checkout (layout R6)
     - release 1.1: make signoff with --release, base: SIGNOFF PASS,
       30 checks
     - +0.984
     - 0
     - +0.065
     - 0
     - 0 (main rules)
     - 66,548 placed
     - 1,128,234
   * - W13
     - fad6619, clean checkout (respin RS3 on R6)
     - release 1.1: make signoff with --release, respin: SIGNOFF PASS,
       31 checks
     - +0.984
     - 0
     - +0.066
     - 0
     - 0 (main rules)
     - 66,548 placed
     - 1,128,234
   * - PA1
     - fad6619 (run W10's reports)
     - power of release 1.1 by unit, register group and clock-tree
       level: 134.34 mW
     -
     -
     -
     -
     -
     -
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

R1: first routed layout
    The clock tree, routing, fill and GDS merge ran on the placement of
    P3 with the scan outputs gated (commit 1095b72). By the stage logs
    of that run, setup slack after
    routing was +1.307 ns at the slow corner and hold +0.078 ns at the
    fast corner, with no router violation and no antenna violation.
    Insertion delay was 1.93 ns at most at the slow corner with the
    macro clock pins 0.70 to 0.90 ns ahead of the mean register arrival.
    Global routing had left 21 gcell edges over their derated capacity
    in the west strip, at the west corners of the ring macros, so the
    route stage stopped before detailed routing, and the layout was
    routed from a copy of the stage without that stop. A partial
    sign-off run on this layout (W1) passed every check it reached but
    one:

    ::

        FAIL  electrical   18 of 19 items passed
                fail port_buffers: 1 ports meet logic with no buffer or pad
                between: cand_valid
        PASS  slack        30 of 30 items passed
        PASS  ir           2 of 2 items passed
        PASS  lvs          11 of 11 items passed

    The candidate-valid register drove both the port and the next
    register's scan input. The placement stage now buffers every port.
    W1 was stopped in the DRC's extra rules, which had run 13 minutes on
    one core each, so DRC was not judged on R1.

P4 and R2: global routing overflow at the ring's west corners
    With the spare cells and port buffers in, global routing overflowed
    on 536 gcell edges, all around the ring macros' west corners, where
    the link receiver's 12,700 cells, squeezed into a west strip of
    134 um and the 230 um gap between the ring's pairs, met the wires
    that turn into the ring channels. Each change below was judged at
    global route.

    .. list-table::
       :header-rows: 1

       * - change
         - congested edges
       * - P4, spares and port buffers in
         - 536
       * - ring pairs at the core's top and bottom edges, one middle gap
           of 640 um for the link receiver
         - 81
       * - west strip from 60% to 90% of the spare width (134 to 200 um)
         - 30
       * - Metal2 adjustment 0.65 to 0.55
         - 12
       * - Metal2 adjustment 0.40
         - 2
       * - Metal2 0.35, Metal4 and Metal5 0.15 to 0.10 (R2)
         - 0

    A region adjustment along the west strip was tried first and made it
    worse, because the command cuts capacity in the region on top of the
    layer's adjustment. Detailed routing of R2 took about four minutes on
    eight threads and left no violation:

    ::

        route: 0 violations left by the router
        route: 0 nets over the antenna rules
        route slow: setup WNS 1.308 TNS 0.000, hold WNS 0.267 TNS 0.000 ns
        route fast: setup WNS 3.487 TNS 0.000, hold WNS 0.090 TNS 0.000 ns
        clock func slow: 9738 registers, max 1.798 mean 1.702 skew 0.170 ns,
              32 macro pins 0.716 to 0.845 ns ahead of the mean

    Utilization after routing is 59.1%, and the 114 spare groups take
    2.98% of the cell area, each bank's nearest group within 34 um of
    its pipeline (runs/spare_map.rst).

W2 and R3: the first whole sign-off run
    The sign-off command ran every check on layout R2 in 24 minutes on
    eight cores, with the kit's extra DRC rules left out as a release
    run does over 10,000 cells. 28 checks passed, among them slack in
    both modes at all three corners, clocks, DRC, LVS, IR drop, power,
    equivalence, gate simulation, coverage and mutants. Two failed:

    ::

        FAIL  electrical   12 of 19 items passed
                fail fanout/func/slow_1p08V_125C: 2 pins over; worst
                     clock_tap_0/X 10 (at most 8), clock_tap_9/X 9 (at most 8)
                fail port_buffers: 5 ports meet logic with no buffer or pad
                     between: scan_out[0], scan_out[2], scan_out[3], ...
        ERROR record       0 of 1 items passed

    The tree builder had given two register taps more first-level
    buffers than the kit's fanout of 8, and timing repair had removed
    the port buffers behind five scan-enable gates, which can drive a
    port themselves. The clock tree stage now splits any root over the
    limit before the branches are balanced, and each chain ends in the
    gate and a buffer that repair may not touch (commit 5164231). The
    record check needs the figures file that a run with ``--record``
    writes. The new tree left two gcells one track over at a ring
    macro's corner, and Metal2, Metal4 and Metal5 keep a little more
    capacity at global routing. R3 routed with no overflow, no router
    violation and no antenna violation; insertion delay is at most
    1.76 ns at the slow corner with the macro clock pins 0.66 to
    0.84 ns ahead, and the scan shift and four-state checks pass on its
    netlist.

W3: SIGNOFF PASS on layout R3
    The whole run on layout R3 took 24 minutes on eight cores and passed
    every check, with the figures written to runs/signoff.csv. From its
    report:

    ::

        PASS  electrical   19 of 19 items passed
        PASS  slack        30 of 30 items passed
        PASS  clocks       10 of 10 items passed
        PASS  ir           2 of 2 items passed
        PASS  lvs          11 of 11 items passed
        PASS  drc          3 of 3 items passed
                note: the kit's extra rules were not run: decks.extra_rules is
                false in a design of over 10,000 cells
                note: density was not checked
        PASS  mutants      2 of 2 items passed
        figures: setup_slack_ns=1.3491 hold_slack_ns=0.066249 power_mw=134.27
        SIGNOFF PASS htt: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record

    .. list-table::
       :header-rows: 1

       * - figure
         - W3
       * - setup slack, slow corner, func (ns)
         - +1.349
       * - hold slack, fast corner (ns)
         - +0.066
       * - clock latency, slow corner (ns)
         - 1.641
       * - clock skew (ns)
         - 0.206
       * - port skew (ns)
         - 0.087
       * - clock slew at typical (ps)
         - 52
       * - power, workload run (mW)
         - 134.3 (macros 62.2, clock 24.0)
       * - static drop (%)
         - 0.15
       * - wire length (m)
         - 3.75
       * - router violations, DRC markers
         - 0, 0

    The drop is small because the supply is fed at 872 points, where
    the chip's TopMetal2 straps are assumed to cross; a coarser chip
    grid needs a new analysis. The kit's extra DRC rules and the density
    rules were not run.

W4: make signoff from a clean checkout
    ``make signoff`` in a fresh clone of commit dfab7c5 synthesized,
    placed, built the clock tree, routed, filled and streamed the
    layout, ran the project's own checks on it and then the sign-off
    command, in 32 minutes. The first attempt stopped in the floorplan
    check, which counted the 228 spare flip-flops as scan flip-flops
    left out of the chains; the check now leaves spares out. The own
    checks of the second attempt:

    ::

        clock insertion: pass, every arrival within 3.0 ns
        utilization: pass, within 45 to 65%
        spares: pass
        7 passed, 0 failed: none
        scan_shift: PASSED, 8 chains of 1189, 1189, 1189, 1189, 1189, 1189,
              1189, 1187 registers
        xcheck: PASSED (RTL, synthesized netlist, final netlist)

    The sign-off command then gave the same figures as W3, so the flow
    rebuilds the layout exactly:

    ::

        PASS  record       16 of 16 items passed
        figures: ... setup_slack_ns=1.3491 hold_slack_ns=0.066249 ...
        SIGNOFF PASS htt: 30 passed; not applicable: frozen, rebuilt,
        levels, faults

R4: the service deadline and the kept TOT register
    Two RTL changes followed finding V1 of the design review (a lone hit
    could send candidates long after the 20-cycle bound) and the
    respin's needs. The peak finder now drops, when they arrive, the
    crossing records that could not be arbitrated by the 16th edge after
    their hit's take (commit 79c8f06, after a first version that popped
    late entries at the arbiter, 66166e9, was shown by review to waste
    cycles). The TOT register that the respin's cut reads had been
    removed by synthesis as unread, so it now carries a keep attribute
    (40d7685). Synthesis gave 43,777 cells (40,301 without buffers), 200
    more than the frozen design. Global routing then left one gcell
    over:

    ::

        violation type: Vertical congestion
            comment: capacity:5 usage:6 congestion:1
            bbox = (1972.8000, 813.6000) - (1980.0000, 820.8000)
        Metal4  801009  140582  17.55%  0 / 1 / 1

    The gcell lies in the channel east of the peak finder, where bank 8's
    nets cross the peak finder's bank queues. Metal4 and Metal5 were
    used to 18% and 12% and kept a 5% reserve, so the reserve was
    dropped (4762901). The layout then routed with no overflow, no
    router violation and no antenna violation:

    ::

        route slow: setup WNS 1.283 TNS 0.000, hold WNS 0.262 TNS 0.000 ns
        route fast: setup WNS 3.473 TNS 0.000, hold WNS 0.074 TNS 0.000 ns
        route insertion slow: registers max 1.645 mean 1.523 min 1.443
              skew 0.202 ns, macro offset 0.739 to 0.856 ns

    Two separate builds of this commit gave byte-identical final DEF
    files, so the flow repeats exactly.

W5: whole sign-off on layout R4
    Every check passed but record, whose figures were those of R3:

    ::

        FAIL  record       14 of 16 items passed
                fail setup_slack_ns: 1.1445, recorded as 1.3491
                fail wire_length_um: 3.877e+06, recorded as 3.7546e+06
        PASS  goals        3 of 3 items passed
        figures: ... die_area_um2=4.9751e+06 ... setup_slack_ns=1.1445
                 hold_slack_ns=0.066239 power_mw=134.73
        SIGNOFF FAIL htt (not signed off): 29 passed; failed: record

    The worst setup path moved from the ring's read data to the peak
    finder's arbiter (u_peak_finder.served to granted_slope_down), which
    the deadline's backlog count lengthens. The outline goal (die area
    at most 4,976,000 um2) holds at 4,975,068 um2. Three compare points
    of the rtl check (the backlog count's middle bits) rest on 20,000
    random cycles rather than a proof, as the check notes.

E1: DRC with the kit's extra rules
    The extra rules ran once on the GDS of layout R3, with the main rules,
    from a copy of the sign-off configuration that differs only in
    ``decks.extra_rules`` (``make drc_extra`` now writes that copy). The
    extra rules are split into six decks that run one core each; the
    longest took 2,753 s and the whole check 5,415 s on a machine shared
    with other runs. No rule was broken:

    ::

        PASS  drc          3 of 3 items passed, 5415 s
                note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
                      RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
                note: density was not checked

    ``make signoff`` leaves the extra rules out, as the sign-off command
    does at a release of over 10,000 cells, because they would add an
    hour and a half to every run. The density rules were not run.

E2: DRC with the kit's extra rules on the final base
    ``make drc_extra`` ran the main and extra rules on the GDS of layout
    R5, built from commit 00794de in a build folder of its own; that
    GDS has the same size as the clean checkout's of W6 and differs from
    it only in the cells' time stamps (1,376 bytes), and the two DEF
    files are identical. No rule was broken; the longest extra deck took
    2,903 s and the whole check 5,805 s beside other runs:

    ::

        PASS  drc          3 of 3 items passed, 5805 s
                note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist,
                      RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
                note: density was not checked

Drop sensitivity on layouts R4 and R5
    ``make drop_sensitivity`` ran the static drop on layout R4 for three
    feed patterns, each from a copy of the sign-off configuration with
    its own feed points (out folders build/signoff/drop-pitch150,
    drop-pitch300 and drop-ends, 640 s side by side):

    .. list-table::
       :header-rows: 1

       * - feed pattern
         - feed points (VDD / VSS)
         - VDD drop
         - VSS drop
       * - TopMetal2 straps at 150 um (sign-off)
         - 432 / 440
         - 0.144%
         - 0.102%
       * - TopMetal2 straps at 300 um
         - 216 / 222
         - 0.147%
         - 0.117%
       * - north and south strap ends only
         - 72 / 72
         - 0.830%
         - 1.137%

    The TopMetal1 straps carry the current along the block, so a coarser
    chip grid changes little until the feed is only at the strap ends.
    The same runs on layout R5 gave 0.143% and 0.081%, 0.146% and
    0.100%, and 0.824% and 1.073% (VDD and VSS), the figures that the
    integration notes give.

R5: bank 8's pipeline behind its macro
    The first ``make signoff`` of layout R4's commit from a clean
    checkout stopped in the spare check:

    ::

        spares: bank8 pipeline at (2383.5, 714.7) um, group bank8_0 51.7 um away
        spares: FAIL, bank8 is 51.7 um from its nearest group, over 40 um

    Global placement had put 432 of bank 8's 491 cells into the gap
    below its macro, behind the SRAM from its pins, and 59 in its own
    channel above, so the bank's centre fell inside the macro and no
    group could lie within 40 um of it. W5 had not run the project's own
    checks. A fence region over each bank channel, tried first, pushed
    the vote generator and peak finder out of the channels and left 785
    gcells congested with 40% more wire. The placement stage now moves
    any bank cell outside its channel to the channel's nearest edge
    after each global placement (commit 00794de); after the first
    placement 673 cells of banks 8 and 9 moved, and the timing-driven
    placement pulled 680 back, which the second move corrects. Layout
    R5 routed with no overflow and no violation:

    ::

        route slow: setup WNS 0.978 TNS 0.000, hold WNS 0.285 TNS 0.000 ns
        route fast: setup WNS 3.420 TNS 0.000, hold WNS 0.081 TNS 0.000 ns
        spares: bank8 pipeline at (2384.9, 860.1) um, group bank8_0 13.6 um away
        utilization: 59.2% = (1130057 um2 of cells + 1757800 um2 of macros)

    Setup slack is 0.3 ns less than on R4, since the moved cells reach
    the peak finder's queues over longer wires.

RS1 and RS2: the respin on layouts R4 and R5
    ``make respin`` took the nearest free spares of each change on the
    routed layout, connected them and routed the touched nets, in under
    a minute for the layout stage. RS1 ran on layout R4 and RS2, within
    the clean-checkout build of W6 and W7, on layout R5; both used 22
    and 8 spare gates with no router or antenna violation. From RS2:

    ::

        respin_plan: adjacent takes 22 spare gates in 5 groups
        respin_plan: tot takes 8 spare gates in 1 groups
        respin: 72 nets touched
        respin: 0 violations left by the router
        respin: 0 nets over the antenna rules
        respin: 0 cells added, removed, resized or moved
        respin: 74 nets rerouted, 2 of them untouched, 0 clock nets
        respin_gates: adjacent-beta suppression  22  8 inv, 6 nand, 8 nor
        respin_gates: TOT cut                     8  1 inv, 1 mux, 2 nand, 4 nor
        Verdict: EQUIVALENT (exit 0)

    The router moved two nets that the respin does not touch, on metal
    only. The XOR of the two GDS files took 555 s on four threads:

    ::

        layer            gds   class  xor area (um2)  polygons
        Metal2.drawing   10/0  metal         255.201       248
        Via1.drawing     19/0  metal           1.815        89
        Via2.drawing     29/0  metal           9.829       278
        Metal3.drawing   30/0  metal         301.642       207
        Via3.drawing     49/0  metal           4.982       138
        Metal4.drawing   50/0  metal        1695.828       122
        Via4.drawing     66/0  metal           3.863       107
        Metal5.drawing   67/0  metal         313.644        53
        PASS, base layers identical, 8 metal and via layers differ

    Worst slack of the paths through the touched nets (finding V4),
    from ``make respin_timing`` on RS2 with parasitics extracted from
    each layout:

    .. list-table::
       :header-rows: 1

       * - change
         - slow setup, base / respin (ns)
         - slow hold
         - fast setup
         - fast hold
       * - adjacent-beta suppression
         - 3.727 / 3.155
         - 0.489 / 0.594
         - 6.312 / 6.086
         - 0.170 / 0.210
       * - TOT cut
         - 6.451 / 6.139
         - 0.340 / 0.563
         - 7.425 / 7.298
         - 0.121 / 0.201

    The new gates add delay to the touched paths, so their hold slack
    grows, and no touched path comes near the block's worst hold path at
    the fast corner.

W6 and W7: both revisions from a clean checkout
    ``make signoff`` in a fresh clone built both revisions and ran every
    own check: clock insertion, utilization, spares, floorplan (7 rules),
    views of both revisions (6 rules each), the respin's gate count and
    equivalence, the XOR, and on both final netlists the scan shift
    through every chain (8 chains of 1,191 and 1,187 registers) and the
    four-state check. The sign-off command then refused ``--release``
    together with ``--record``, since a release compares with the
    record:

    ::

        SIGNOFF ERROR: CI and releases compare figures with the record;
        write it in a run of your own

    The two configurations were then run with ``--record`` in the same
    clone, side by side on four threads each, which wrote
    runs/signoff.csv (commit 7d51a01). From their reports:

    ::

        W6: SIGNOFF PASS htt: 29 passed; not applicable: frozen, rebuilt,
            levels, faults, record
            setup_slack_ns=0.86155 hold_slack_ns=0.075815 power_mw=133.88
        W7: SIGNOFF PASS htt-respin: 30 passed; not applicable: rebuilt,
            levels, faults, record
            setup_slack_ns=0.85928 hold_slack_ns=0.076146 power_mw=133.88
            frozen: ports, placement, base_layers, clock_tree, pins,
            pin_order, outline, TopVia1, TopMetal1: 0 changes
            goals: cells_added, cells_removed, cells_resized, cells_moved 0

    .. list-table::
       :header-rows: 1

       * - figure
         - W6 (base)
         - W7 (respin)
       * - setup slack, slow corner, func (ns)
         - +0.862
         - +0.859
       * - hold slack, fast corner (ns)
         - +0.076
         - +0.076
       * - mean register clock arrival, slow corner (ns)
         - 1.513
         - 1.513
       * - clock skew, port skew (ns)
         - 0.209, 0.097
         - 0.209, 0.097
       * - power, workload run (mW)
         - 133.9
         - 133.9
       * - static drop (%)
         - 0.143
         - 0.143
       * - wire length (m)
         - 3.834
         - 3.843
       * - bench: rate, worst latency
         - 30.03 Mhits/s, 20 cycles
         - 30.03 Mhits/s, 20 cycles
       * - mutants, coverage
         - 27/30, 19/20; 100% lines, 98.46% branches
         - 27/30, 19/20; 100% lines, 98.46% branches

    The worst setup path is now the link receiver's record register to
    the vote generator's bases (+0.862 ns), and the worst hold path lies
    in the peak finder's order queue (+0.076 ns at the fast corner). The
    rtl check notes that three compare points, the middle bits of the
    peak finder's backlog count, rest on 20,000 random cycles rather
    than a proof.

W8 and W9: release 1.0
    With the record committed (7d51a01), ``make signoff
    SIGNOFF_FLAGS="-j 4 --release"`` ran in the same clean checkout,
    pulled to that commit. Every stage and own check was up to date by
    content except the XOR, which always runs (PASS, base layers
    identical), the views and the scan and four-state checks, which
    passed again. The two release runs then ran side by side in 50
    minutes, and the record check passed in both:

    ::

        W8: SIGNOFF PASS htt: 30 passed; not applicable: frozen, rebuilt,
            levels, faults
        W9: SIGNOFF PASS htt-respin: 31 passed; not applicable: rebuilt,
            levels, faults
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
            note: density was not checked

    The figures equal those of W6 and W7. The extra rules passed on the
    same base layout in E2; the density rules were not run.

R6 and RS3: both revisions on the changed reset control
    The reset control now starts its sequence from any state under a
    reset held low from power-up (commit d3df8a8, cause in the
    verification plan, section Random starts). The base was rebuilt
    from synthesis to GDS in 7 minutes: 43,647 cells, 40,354 without
    synthesis buffers, 0 router violations, 0 antenna nets. From the
    flow's reports and own checks:

    ::

        route slow: setup WNS 1.058 TNS 0.000, hold WNS 0.299 TNS 0.000 ns
        route fast: setup WNS 3.442 TNS 0.000, hold WNS 0.087 TNS 0.000 ns
        clock func slow: 9755 registers, max 1.658 mean 1.509 skew 0.219 ns
        utilization: 59.2% = (1128234 um2 of cells + 1757800 um2 of macros) / 4876917 um2 of core
        spares: 115 groups, 33802 um2, 3.00% of 1128234 um2 of cells
        spares: pass (nearest group at most 10.7 um from each bank)

    ``make respin`` on R6 (RS3) took 2 minutes:

    ::

        respin_plan: adjacent takes 22 spare gates in 4 groups
        respin_plan: tot takes 8 spare gates in 1 groups
        respin: 70 nets touched
        respin: 0 violations left by the router
        respin: 0 nets over the antenna rules
        respin: 0 cells added, removed, resized or moved
        respin: 72 nets rerouted, 2 of them untouched, 0 clock nets
        respin_gates: adjacent-beta suppression  22  8 inv, 6 nand, 8 nor
        respin_gates: TOT cut                     8  1 inv, 1 mux, 2 nand, 4 nor
        Verdict: EQUIVALENT (exit 0)

    The XOR took 610 s on four threads and found every base layer
    identical:

    ::

        layer            gds   class  xor area (um2)  polygons
        Metal2.drawing   10/0  metal         130.876       222
        Via1.drawing     19/0  metal           2.067        96
        Via2.drawing     29/0  metal           8.985       257
        Metal3.drawing   30/0  metal         526.906       192
        Via3.drawing     49/0  metal           5.415       150
        Metal4.drawing   50/0  metal        1808.219       135
        Via4.drawing     66/0  metal           4.368       121
        Metal5.drawing   67/0  metal         711.883        60
        PASS, base layers identical, 8 metal and via layers differ

    Worst slack of the paths through the touched nets (finding V4),
    from ``make respin_timing`` on RS3:

    .. list-table::
       :header-rows: 1

       * - change
         - slow setup, base / respin (ns)
         - slow hold
         - fast setup
         - fast hold
       * - adjacent-beta suppression
         - 4.245 / 3.253
         - 0.537 / 0.686
         - 6.515 / 6.076
         - 0.190 / 0.243
       * - TOT cut
         - 6.128 / 5.721
         - 0.324 / 0.817
         - 7.306 / 7.107
         - 0.119 / 0.287

    As on RS2, the new gates only add delay to the touched paths.

B1: bench, mutants and coverage with rst_n low from cycle 0
    Every run of both revisions now starts with ``rst_n`` low from cycle
    0, and the reset run tests each reset at the minimum length (commit
    172062c). The sign-off command's bench, mutant and coverage checks on
    that tree: bench 10 of 10 runs (respin 12 of 12), 28 of 30 general
    and 19 of 20 control mutants caught, 100% of lines and 98.48% of
    branches (194 of 197). Every mutant drawn in the reset control was
    caught, also in a second draw (``--seed 2``: 28 of 30, 19 of 20).
    On release 1.0's RTL the new reset run failed from 3 of 16 random
    starts (seeds 6, 12 and 15, those in which both ``rst_n`` sample
    registers power up low) and the alias run from all ones at window
    255; the current RTL passed from 16 seeds, all ones and all zeros,
    assertions on.

F1: random starts and the four-state check
    ``make random_starts`` on the sources of R6 and RS3 (commit
    0fccc8d): 30 of 30 runs passed in 224 s, two at a time. ``make
    test_random_starts`` on release 1.0's reset control failed 4 of 5
    starts as expected. ``make xcheck`` with ``rst_n`` low from cycle 0
    passed on the RTL (wholly unknown, and with the reset control from a
    random binary start), the synthesized and the routed netlist of both
    revisions. Without the random binary start of the 13 sequence
    registers the synthesized netlist gives an unknown ``cand_valid``
    from edge 278, as the verification plan explains.

W10 and W11: the record of release 1.1
    ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` in a clean checkout
    of bdc4e2d built both revisions in 60 minutes (layout R6, respin
    RS3, identical to the runs above), passed every own check (clock
    insertion, utilization, spares, floorplan, views, gate count,
    equivalence, XOR, scan shift through 8 chains and the four-state
    check on both final netlists, 30 of 30 random starts), and wrote
    runs/signoff.csv:

    ::

        W10: SIGNOFF PASS htt: 29 passed; not applicable: frozen, rebuilt,
             levels, faults, record
             setup_slack_ns=0.98415 hold_slack_ns=0.064898 power_mw=134.34
        W11: SIGNOFF PASS htt-respin: 30 passed; not applicable: rebuilt,
             levels, faults, record
             setup_slack_ns=0.98409 hold_slack_ns=0.066323 power_mw=134.36

    The rtl check again notes three compare points of the peak finder's
    backlog count that rest on 20,000 random cycles.

    .. list-table:: Release 1.1 against release 1.0
       :header-rows: 1

       * - figure
         - release 1.0, base (W6)
         - release 1.1, base (W10)
         - release 1.0, respin (W7)
         - release 1.1, respin (W11)
       * - setup slack, slow corner, func (ns)
         - +0.862
         - +0.984
         - +0.859
         - +0.984
       * - hold slack, fast corner (ns)
         - +0.076
         - +0.065
         - +0.076
         - +0.066
       * - mean register clock arrival, slow corner (ns)
         - 1.513
         - 1.497
         - 1.513
         - 1.497
       * - clock skew, port skew (ns)
         - 0.209, 0.097
         - 0.215, 0.079
         - 0.209, 0.097
         - 0.215, 0.079
       * - power, workload run (mW)
         - 133.9
         - 134.3
         - 133.9
         - 134.4
       * - static drop (%)
         - 0.143
         - 0.144
         - 0.143
         - 0.144
       * - cells, synthesized (without buffers)
         - 43,777 (40,301)
         - 43,647 (40,354)
         - 43,777
         - 43,648
       * - spare gates used, adjacent-beta / TOT cut
         -
         -
         - 22 / 8
         - 22 / 8
       * - bench: worst latency, rate
         - 20 cycles, 30.03 Mhits/s
         - 20 cycles, 30.03 Mhits/s
         - 20 cycles, 30.03 Mhits/s
         - 20 cycles, 30.03 Mhits/s
       * - mutants, coverage
         - 27/30, 19/20; 100% lines, 98.46% branches
         - 28/30, 19/20; 100% lines, 98.48% branches
         - 27/30, 19/20; 100% lines, 98.46% branches
         - 28/30, 19/20; 100% lines, 98.48% branches

    Setup slack grew by 0.12 ns and hold slack shrank by 11 ps with the
    new placement. One more general mutant is caught than in release
    1.0, and the branch count changed with the reset control's new
    logic.

W12 and W13: release 1.1
    With the record committed (fad6619), ``make signoff
    SIGNOFF_FLAGS="-j 4 --release"`` ran in a new clean checkout of that
    commit and rebuilt both revisions from the committed files. Every
    own check passed again (30 of 30 random starts), the layout and the
    figures equal those of W10 and W11, and the record check passed in
    both release runs:

    ::

        W12: SIGNOFF PASS htt: 30 passed; not applicable: frozen, rebuilt,
             levels, faults
        W13: SIGNOFF PASS htt-respin: 31 passed; not applicable: rebuilt,
             levels, faults

    The kit's extra DRC rules and the density rules were not run.

PA1: power of release 1.1 at the workload
    ``scripts/power_groups.py`` splits the power of run W10 (layout R6,
    typical corner, func mode, the workload's activity, routed
    parasitics) by unit, register group and clock-tree level, and finds
    each register's enable duty in the routed netlist. Its tables are
    in the document Power of htt, run W10, and its columns add up to
    the report's groups of W10:

    ::

        report group    report   here
        sequential       43.16  43.16   9,755 flip-flops
        clock            23.67  23.67
        combinational     5.25   5.25
        macro            62.26  62.26
        total           134.34 134.34   66,564 instances

    The macros take 46% of W10's power. The flip-flops take 32%, almost
    all of it for the clock. A flip-flop of the link receiver's skew
    queues, clocked every cycle and loaded in 0.39% of them, draws
    5.19 uW, and one of the vote generator's delays behind its shut gate
    draws 0.04 uW. The link receiver's 2,320 flip-flops draw 12.70 mW and the
    peak finder's 2,602 draw 13.12 mW, neither behind a gate. The taps'
    tree draws 17.76 mW, 11.23 mW of it in the 837 leaf buffers below
    the taps, and the 14 gates with their trees 5.91 mW. The 230 spare
    flip-flops are clocked too (1.16 mW).

    .. list-table:: W10 by unit (mW)
       :header-rows: 1

       * - unit
         - flip-flops
         - clock tree
         - logic
         - macros
         - total
       * - link receiver
         - 12.70
         -
         - 1.75
         -
         - 14.45
       * - hit buffer
         - 1.52
         -
         - 1.35
         - 0.82
         - 3.69
       * - vote generator
         - 2.62
         - 0.03
         - 1.12
         -
         - 3.77
       * - 12 banks
         - 11.83
         - 5.88
         - 0.82
         - 61.44
         - 79.96
       * - peak finder
         - 13.12
         -
         - 0.13
         -
         - 13.25
       * - reset control, spares, ports
         - 1.37
         -
         - 0.08
         -
         - 1.45
       * - taps' tree
         -
         - 17.76
         -
         -
         - 17.76
       * - total
         - 43.16
         - 23.67
         - 5.25
         - 62.26
         - 134.34

    The duty of a register is the share of cycles in which it may load.
    In the logic in front of its D pin (four levels and 16 inputs at
    most) the script looks for the net at whose one level D equals Q in
    every input state, and takes that net's static probability from
    W10's activity. Synthesis built the hold multiplexers from a22oi
    and an inverter, a21o or o21ai, and none from mux2. Copies of one
    select that synthesis built apart for fanout are joined by their
    truth table. The large enabled groups hold almost always:

    .. list-table:: Register groups that hold, W10
       :header-rows: 1

       * - registers
         - flip-flops
         - power (mW)
         - enable duty
       * - link receiver, skew queues (64 entries)
         - 2,048
         - 10.62
         - 0.39%
       * - peak finder, bank-queue slot records (60 slots)
         - 1,440
         - 7.49
         - 0.33%
       * - peak finder, ghost table (32 entries)
         - 640
         - 2.95
         - 0.04%
       * - peak finder, order queue (16 slots)
         - 208
         - 1.08
         - 2.82%
       * - hit buffer, pin registers
         - 128
         - 0.57
         - 6.18%
       * - hit buffer, queue
         - 128
         - 0.65
         - 24.74% (125 found)
       * - vote generator, enabled registers
         - 275
         - 1.44
         - 21.58% (273 found)
       * - link receiver, queue numbers and epochs
         - 34
         - 0.31
         - 100%

    A clock gate through the clock-gate wrapper (sg13g2_slgcp_1, test
    enable on ``scan_en``) per hold condition saves the gated
    flip-flops' power and their share of the leaf buffers, each times
    one minus the duty. A leaf's share is its power divided among the
    flip-flops it clocks. A gate costs 1.83 uW plus 4.30 uW times its
    GCLK duty, the straight line through W10's 14 gates (1.78 to
    7.57 uW, GCLK duty 0.007 to 0.993). The tree builder gave the tree
    below the taps and gates 1,011 buf_8 (two of them the split
    buffers) and 215 buf_16. The leaves among them, which clock at most
    8 flip-flops each, are 890 buf_8 and 29 buf_16, beside 415 buf_4
    and 30 buf_2. In W10 a buffer at the full clock rate draws 8.86 uW
    of internal power as buf_8, 4.43 uW as buf_4 and 2.33 uW as buf_2.
    A smaller leaf keeps the switching power of its net.

    .. list-table:: Expected savings at the workload, from W10
       :header-rows: 1

       * - measure
         - arithmetic (mW)
         - saving (mW)
       * - gates, link receiver skew queues, 68 gates
         - (10.62 + 3.96) x (1 - 0.0039) - 68 x 0.00184
         - 14.40
       * - gates, link receiver queue errors, numbers and epochs
         - numbers and epochs load every cycle, no hold found for the
           errors
         - 0
       * - gates, hit buffer queue, 4 gates
         - (0.64 + 0.24) x (1 - 0.2474) - 4 x 0.00289
         - 0.65
       * - gates, hit buffer pin registers, 4 gates
         - (0.57 + 0.31) x (1 - 0.0618) - 4 x 0.00210
         - 0.82
       * - gates, peak finder slot records, 61 gates
         - (7.49 + 2.54) x (1 - 0.0033) - 61 x 0.00184
         - 9.88
       * - gates, peak finder ghost table, 32 gates
         - (2.95 + 1.15) x (1 - 0.0004) - 32 x 0.00183
         - 4.04
       * - gates, peak finder order queue, 18 gates
         - (1.08 + 0.33) x (1 - 0.0282) - 18 x 0.00195
         - 1.34
       * - gates, vote generator enabled registers, 8 gates
         - (1.44 + 0.53) x (1 - 0.2158) - 8 x 0.00236
         - 1.52
       * - leaves below the taps to buf_4 (565 buf_8, 27 buf_16)
         - 11.23 - 8.38 = 2.84, of which the gates leave 0.63
         - 0.63
       * - leaves below the gates to buf_4 (325 buf_8, 2 buf_16)
         - 4.04 - 2.82
         - 1.22
       * - total with buf_4 leaves
         - 32.65 + 0.63 + 1.22
         - 34.50
       * - total with buf_2 leaves
         - 32.65 + 0.97 + 1.80
         - 35.42

    The script sums each gate on its own duty, so the vote generator's
    row comes out 0.01 mW below the arithmetic on the group's mean.
    The netlist gives 68 hold conditions for the skew queues' 64
    entries, 61 for the 60 slots and 18 for the 16 order slots, where
    an entry's select was built twice in forms that the truth tables
    do not join. Each counts as a gate, so the cost is a little high.

    .. list-table:: Expected power at the workload against W10 (mW)
       :header-rows: 1

       * - part
         - W10
         - expected, buf_4 leaves
       * - macros
         - 62.26
         - 62.26
       * - flip-flops
         - 43.16
         - 18.98
       * - clock tree, with 195 new gates
         - 23.67
         - 13.35
       * - logic
         - 5.25
         - 5.25
       * - total
         - 134.34
         - 99.84 (98.92 with buf_2 leaves)

    Both measures together are expected to give 99.84 mW, against the
    target of at most 107 mW (20% below W10's 134.3 mW). The macros
    stay at 62.26 mW, since every bank's macro reads and writes once a
    cycle at the sustained rate, and so do the bank pipelines behind
    their gates (GCLK duty 0.86 to 0.99), the trunk, spines and taps
    and the logic.

    These are estimates on W10's power table. No design with the gates
    or the smaller leaves was synthesized, laid out or analysed. Not
    checked: the timing of each select into its gate, which must settle
    before a clock edge that reaches the gate earlier than the
    flip-flops, the slew and skew of buf_2 and buf_4 leaves, scan shift
    and equivalence with the new gates. The saving counts the data
    power of the loading cycles as saved too, which is small at these
    duties. Two gains are left out, so the estimate is low on them: the
    upper tree levels that will drive fewer loads, and the smaller input
    load of the smaller leaves. W10's activity comes from a run without cell
    delays, so glitch power is not in it. No hold net was found for the
    link receiver's 16 queue error counts, whose synchronous reset comes
    ahead of their enable, and for counters and accumulators the net found can be a
    carry rather than the load enable (the vote generator's hit offset
    reads 74%).

    The script stops with one line and exit 1 on a bad input. It did
    so on copies of W10's build with a cut power table, a cut netlist,
    an activity line without its braces, the activity missing, and one
    macro's power raised by 1 mW:

    ::

        power_groups: FAIL, .../instances.tsv:131896: cannot parse 'FILLER'
        power_groups: FAIL, .../final.v:138894: cannot parse 'sg13g2_nand2_1 \\u_l'
        power_groups: FAIL, .../activity.tcl:1000: cannot parse 'set "::so::activity(clkbuf_leaf_...'
        power_groups: FAIL, missing file .../activity.tcl
        power_groups: FAIL, the instances add up to 135.337 mW and the report gives 134.337 mW
