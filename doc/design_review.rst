Design review
#############

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Rows 1 to 13 come from the first review of the plan, rows 14 to 17 from a
second review, rows 18 to 22 were found while the specification was
written, and row 23 was found in the sign-off reports of run 11. Each row names the test or run that covers it. The bench runs are
listed in the verification plan. Row 24 is a limit of the bench that the
verification plan records. Rows 25 and 26 are faults of the RTL. Rows 24 to
26 apply to both levels. Rows D1 to D4 come from the review of the derivative
``srp256`` (256 sample periods), which worked its plan against the
requirements, the base's plan, specification and RTL, and the kit's views of
both macros. The tests and runs that cover rows 24
to 26 and D1 to D4 are named here as the ones that must show each row closed.

.. table:: Review findings

   ==== ============================================================== ======== ============================================================================ ==========================================================
   No.  Failing case                                                   Severity Fix                                                                          Covered by
   ==== ============================================================== ======== ============================================================================ ==========================================================
   1    FIFO read takes three cycles; with a two-entry skid buffer     high     Four-entry read-ahead buffer in front of the output register                 workload run (``window_cycles``); ``out_ready`` toggling
        and ``out_ready`` off the read enable, ``out_valid`` drops                                                                                               in the back-pressure run
        one cycle in four, 36 cycles for a 27-word event
   2    Headers had no path but the job queue and the read beats, so   high     Header queue from coverage to the packer, bypassed when empty;               workload run (``latency_cycles``)
        the event header reached ``out_valid`` at cycle 14 or 15                10 stages, 2 spare
   3    A read of age 127 meets the write of the new period on one     high     Readable ages 1 to ``max_age`` (at most 126); age rechecked at               bench cases at ages 0, 1, ``max_age``, ``max_age`` + 1
        word in the same cycle, with undefined, unflagged data                  most four cycles before the read reaches the macro                           and 127 with samples written every cycle
   4    Crossbar lanes 5 to 7 never carried data and every word was    medium   Beats of four rows by one word column, lane ``2i+j``                          lane coverage; workload run
        read twice
   5    The 4.4 us figure is the storage depth; one period is being    medium   Usable latency given for each window size and sample count                   bench case of a 5 x 5 eight-sample cluster at the oldest
        written and a walk takes several periods                                                                                                                 usable age, every word unflagged
   6    Slots matched on the tag alone and freed only by eviction: a   high     Match on tag and sample time; free a slot when its time leaves               bench cases of a tag reused after its slot aged out and
        tag reused 512 events later hits a stale slot                           the readable window                                                          inside the window with another time
   7    A core reset restarted the period counter, so later clusters   high     Write period from ``smp_time``; a period is readable only once               core reset in mid-traffic, then clusters for periods
        read the wrong period with good parity                                  written since the reset                                                      written before and after it
   8    After a one-domain reset the core's configuration depended on  high     Both halves of a crossing reset by the owner's reset, released               resets of each domain alone in each cycle of a
        earlier toggle parity, and a reset in the capture cycle left            through a synchronizer in the other domain                                   configuration write and of a status read
        a mix of bits
   9    With 7-bit times a cluster for a period not yet written was    medium   Ages above ``max_age`` (120 by default) are flagged                          bench case of a cluster two periods ahead
        sent as good data from 126 periods before
   10   Macro input hold of up to 1.0 ns at the slow corner gave       medium   ``sram_early`` offset of 1.25 ns (1.15 ns in ``srp256``); hold repair to     sign-off hold at both corners; skew schedule script;
        -0.26 ns with a 1.0 ns offset                                           0.15 ns on every path                                                        hold-buffer report; macro-hold check
   11   In shift mode the ring tree was 1 ns faster than the core      medium   ``clk_ring`` tree built to the ``clk_core`` register mean                    skew script in shift mode; sign-off hold in ``shift``
        tree, breaking skew and hold on every crossing bit
   12   Every IHP flop has a reset pin, so ties are 4,500 to 5,000;    medium   Placed instances counted without tie, fill and decap cells                   instance count at the first placement (run record)
        counting them would drive ``EVENTS_IN_FLIGHT`` to its floor
   13   233 west pins need about 112 um of edge, more than one 100 um  medium   West macros 30 um in from the core edge                                      floorplan check script (pin sides); global-route overflow
        channel mouth
   14   A cluster or job held for 128 periods looks fresh again,       high     Sticky expired bit on every queue entry, queued job and running              bench case of 32 separate 5 x 5 events about 20 periods
        since 155 mod 128 = 27, and returns wrong samples unflagged             job, set whenever ``age(t) > max_age``                                        old, and of a job held by back-pressure past 128 periods
   15   Coverage ignored the sample count: a one-sample 3 x 3 cluster  high     Slots keep each crystal's count of samples read; a crystal is                bench case of event 5 at time 40, A at (3, 3) with one
        made a later eight-sample cluster drop six crystals, 42                 dropped only when its count covers the request                               sample, then B at (3, 4) with eight
        samples lost without a flag
   16   ``rst_ring_n`` alone changed the core's ``max_age`` between    high     Each reset reaches the other domain through two flops and acts               bench case of ``rst_ring_n`` asserted just before a
        ``clk_core`` edges, so header, bitmap and job could disagree            there as a synchronous clear of the crossing's copy             ``clk_core`` edge while clusters flow
        and the packer could wait forever
   17   Replacing the oldest allocation evicted an event that was      high     Least recently used replacement; the guarantee is stated as at               bench case of the sequence A, B, A, C, ... A, I, A
        used one cluster earlier when only two events interleave                most ``EVENTS_IN_FLIGHT`` - 1 other events between two clusters
   18   Two group buffers in the packer give 44 cycles per 5 x 5       high     Lane buffer of 16 samples per lane with a credit per sample;                  workload run (``window_cycles``)
        event, because each buffer is held through the read latency             27 cycles per event in the RTL for either column parity
        and small groups send fewer words than they take beats
   19   A flagged cluster for a future period took a slot that was     low      Flagged clusters look up but never allocate                                  bench case of a cluster two periods ahead, repeated
        freed in the next cycle, so the slot table churned
   20   A break in ``smp_time`` numbering made ages meaningless        medium   Depth returns to 0 at a break, so nothing is readable until                  core reset case (depth from zero); random traffic
                                                                                two consecutive periods are written
   21   A capture that coincides with a reset's assertion may take a   low      ``MAX_AGE`` above 126 is read as 126; status reads in the 3                  one-domain reset cases in each cycle of a crossing
        mix of old and reset bits, and a mixed ``max_age`` of 127               cycles after the assertion are stated as undefined
        would reopen row 3
   22   Data words carry no bit to tell the two words of a crystal     low      The specification fixes the order: first words of a group, then               overlapping-window and eight-sample bench cases
        apart when ``n > 4``                                                    second words, in lane order
   23   Registers that drive macro pins were not within 0.1 ns of      medium   Hold repair margin of 0.15 ns; ``macro-hold`` reads every macro              ``macro-hold`` at slow and fast in ``func`` and ``shift``;
        the mean (91 of 414), and the FIFO's ``A_DIN`` had 0.05 ns              input pin's hold at both corners and fails under 0.15 ns; the                skew schedule script (``macro_drivers`` reported)
        of hold at the fast corner (run 11)                                     0.1 ns rule is reported only
   24   The bench cannot inject a parity error, so the parity flag of  medium   A bench run that upsets one stored bit through the project's own simulation  that bench run at ``srp`` and ``srp256``, with an upset in
        a data word is never exercised, and a block that never set it,          model of the macro, so that a read meets a parity mismatch                   sample 0 of a word among its cases; the data word that
        or set it on the wrong word, would pass                                                                                                              carries the upset sample is flagged and no other
   25   A jump in ``smp_time`` leaves earlier clusters, jobs and       high     A break in the numbering expires every cluster and job accepted before it    bench run ``jump`` at ``srp`` and ``srp256``: case A, a
        event slots unexpired, since their expiry waits for the age             and frees the event slots; every data word that carries a sample read at or  5 x 5 job walked while the stream jumps back onto its
        to pass ``max_age``: a job walked across a jump onto its own            after the new period's first write is flagged                                first period, every word read after the jump flagged;
        first period reads the new samples unflagged, waiting                                                                                                case B, three clusters waiting in the cluster queue,
        clusters pass the window check once their age climbs back to                                                                                         flagged headers and no data words; case C, a tag and
        ``D``, and a tag and time reused after the jump hit the old                                                                                          time read before the jump and offered again after it,
        slot and send nothing                                                                                                                                an event header and a full read
   26   A ``MAX_AGE`` capture that meets the ring reset can mix the    medium   The core captures the raw value and loads the copy that it uses, limited to  formal proof that the core's copy never exceeds 126 (254
        old value (7) and the reset value (120) into 127, because the           126 (254 in ``srp256``), one cycle later                                     in ``srp256``) with the captured ring-side bits free in
        limit is applied before the capture; at 127 (255 in                                                                                                  the capture cycle, and its bad case, which must fail
        ``srp256``) row 3 reopens and a waiting entry's age can wrap
        without setting its expired bit
   D1   ``srp256``: at ``MAX_AGE`` = 240 with steady sampling, a       high     The depth counts to 255, and both headers carry an 8-bit time in bits that   bench runs of ``designs/srp256.json`` at ages 1, 128, 200,
        cluster 200 periods old is flagged and sent with headers and            were zero, with the cluster header's lower fields one bit down               ``max_age`` and ``max_age`` + 1 with steady sampling,
        no data, because the depth stops at 127 as in the base, and                                                                                          header time checked
        its 7-bit header time shows a sample time of 200 as 72
   D2   ``srp256``: a 1.35 ns ``sram_early`` plan makes the registers  high     ``sram_early`` planned 1.15 ns early, leaving the read path about 1.4 ns at  ``srp256`` clock report on the placed tree and at sign-off
        arrive 1.35 ns after macro clock lines that are already as              the group mean and 1.15 ns at a late pin, with the capture registers within  (insertion at most 3.0 ns, group within 0.15 ns of plan);
        fast as they can be made and, on the taller die, about 350 um           about 150 um of the pins; macro input hold kept by hold repair and           sign-off setup of the bank read paths; ``macro-hold``;
        longer (230 um more from pin to mux), so the insertion delay            ``macro-hold``; the plan may move once, with a reason from a placed-tree     hold cells under 8%
        comes near 3.15 ns against 3.0                                          run, before the first routed run
   D3   ``srp256``: a group mean at -1.44 ns, inside its 0.15 ns       medium   At 1.15 ns the plan leaves 0.35 ns to the limit; the skew schedule gives the ``srp256`` skew schedule, every macro clock pin's offset
        tolerance, puts the earliest macro clock pin at -1.51 ns, over          per-pin limit beside the tolerance of the mean                               at most 1.5 ns
        the 1.5 ns offset limit, which holds for every pin
   D4   ``srp256``: the macro, floorplan and grid scripts that find    medium   At the release commit the base is rebuilt by one ``make signoff`` and must   base ``make signoff`` at the release commit, SIGNOFF PASS
        the 512 x 32 master by name must learn the second one, and a            pass as release 1.2 did, or its final database is shown identical to release with every own check passing
        change in their commands or query order moves the base's                1.2's
        placement and tree, which have 38 ps of skew and 77 ps of hold
        to spare; a netlist comparison does not show it (run 18 missed
        the skew limit after a tree script change)
   ==== ============================================================== ======== ============================================================================ ==========================================================

The plan of row D2 was kept at 1.15 ns. On the placed tree of run 22 the
group's mean came 0.10 ns from it, inside the 0.15 ns tolerance, with the
latest register at 3.05 ns (late, slow corner) once the tree builder's delay
buffers ahead of wholly late clock-gate branches were taken out. A larger
offset would have needed a register root delay, for which the insertion
delay has no room.

At commit cf1b788 the covering tests and runs of rows 24 and D1 to D4 passed:
the bench runs of both levels, with the upsets and srp256's ages, in sign-off
runs 27 and 28; srp256's clock report and skew schedule on run 28 (insertion
2.731 ns, ``sram_early`` at -1.094 ns against -1.15, every macro clock pin
between -1.207 and -1.016 ns), its macro-hold check (+0.174 ns at the fast
corner) and hold cells (3.82%); and the base's ``make signoff`` at the same
commit (run 27).
