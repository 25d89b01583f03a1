Verification
############

The top-level testbench ``srp_tb`` (``tb/srp_tb.sv``) drives ``srp`` through its
ports only and checks every word that leaves it against the reference model
``srp_model`` (``model/srp_model.sv``). Both were written from the
specification. The bench is built with Verilator (``--binary --timing``) over
the RTL, the project's own model of the two SRAM macros (``tb/models/``, see
Stored-bit upsets) and the kit's cell models, and each run is selected with
``+test=NAME`` (and ``+seed=N`` for the random runs). Sign-off allows at most
twelve runs, so one run can also name several tests separated by commas
(``+test=queue,capacity``), which then follow each other on the same block. A
run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog stops it at 2 ms
of simulated time.

One bench serves both levels. The model and the bench take the number of
sample periods from the define ``SRP_PERIODS`` (128 when it is not given, 256
for ``srp256``, whose design file passes it) and derive every width and limit
they use from it: the time bits, ``MAX_AGE`` after reset and its limit, the
depth at which the count of written periods stops, the fields of the cluster
word, and the header fields from the sample time down. The runs give ages
relative to these, for example ``max_age`` + 1, or ``PERIODS`` - 2 for a
cluster two periods ahead, so each run checks the same case at both levels.
With the define unset, the configurable bench gave exactly the logs of the
base's fixed-width bench. That comparison does not include the upsets of the
edges run, the held ages of the queue test, the ages run's 5 x 5 clusters of
five to seven samples or the jump run.

How the bench drives the block
==============================

Every input changes 1 ns after its clock edge (5 ns on the ring), and outputs
are sampled half a period later, so each transfer is judged as the block sees
it. Samples run as the cluster finder would see them: one beat every
``clk_core`` cycle, four beats a period, ``smp_time`` counting up. Each sample
is a function of the period number written, the row and the column, so every
read can be checked and a sample read from a later pass of the same period
number is told apart from the right one. ``smp_time`` carries random
values on the beats that are not the first of a period. The driver can also
give one chosen period another number, which makes a break in the numbering
at that period's ``smp_first`` beat.

Clusters are offered with ``clu_valid`` held until taken, and the bench
decides ``clu_valid`` from the state it had at the last edge only. A cluster
given by age takes its sample time from the write period that will hold at the
edge that takes it. ``out_ready`` is driven high, randomly, toggling every
cycle, in a 3-of-7 pattern or held low, depending on the run. Ring frames are
sent with one idle cycle in front, and other nodes' frames, idle and done
frames and frames cut short run between them.

How the model judges the block
==============================

The model keeps, for each ``clk_core`` edge, the write period and depth that
the sample port implies and the range of ``max_age`` the core may be using
while a ``MAX_AGE`` change crosses. Clusters are judged in acceptance order
once all their words are in.

The specification fixes what is decided but leaves some decisions a few cycles
of freedom, such as the window check, a slot's release, the expiry of a running
job and the effect of a break in the numbering. The model therefore tries every
cycle in which the decision could have been taken: from three cycles before the
accepting edge to four after it on an idle block (the window check sits at edge
2), or to the cluster's first word otherwise. Where both outcomes are possible,
either is accepted, and the model keeps each event-slot state that matches the
words seen (at most 64). Slot order is least recently used first, and the slot
numbers themselves are not observable.

These rules hold for every cluster:

- The event header is present exactly when the lookup missed, and its fields
  and the cluster header's fields match the cluster.
- A flagged cluster has a word count of 0 and no data words, and is allowed only
  when its range could have been unreadable or expired at the check, or when a
  break may have come after its acceptance.
- The data words' crystals, their order and the word count follow from the
  selected crystals, which must match a slot state.
- A data word's flag is allowed only once the job's oldest period may have left
  the window or a break may have come after the job's acceptance, and is
  required when the period surely left the window before the word's first beat.
  Once set, it stays set for the rest of the cluster.
- The samples of every unflagged data word equal what was written to that
  period, row and column, and unrequested sample fields are zero.

The earliest beat of a word is bounded by the job's start (three cycles after
its acceptance and after every earlier job's beats) and by the output. The
FIFO, its read pipeline and the lane buffer hold at most 700 words, so a word
more than 700 places behind the last word taken cannot have been read yet.

The model records every break in the numbering at the sample port, at the edge
that takes its ``smp_first`` beat, and marks it as sure or perhaps. The first
``smp_first`` beat after a core reset has no number before it, so it is only a
perhaps. A short period alone only clears the depth and is not a break. Any
break, sure or perhaps, allows the flags above from then on. A sure break also
requires them:

- The cluster header must be flagged when the cluster was accepted up to the
  break and checked after it.
- Every event slot allocated before the break is free from the second edge
  after it, so the next cluster of the same tag and time gets an event header.
- A data word must be flagged when the earliest beat that can read its last
  sample comes 2 or more cycles after the break (``BREAK_READ`` in the model).
  Such a read reaches the macro no earlier than the new period's first write.

For the header rule the model narrows the cycle of each cluster's check from
two sides. Clusters are checked in acceptance order, so a cluster is never
checked before the one taken ahead of it. While ``clu_ready`` is low the queue
is full, so the last 32 clusters taken are all still waiting in it
(``QUEUE_HELD`` in the model: 34 places, less two for the registered ready
flag). The bench tells the model in every cycle whether ``clu_ready`` is low.

The bench also checks the port rules: ``clu_ready`` and ``out_valid`` low from
the assertion of ``rst_core_n`` to the second edge after its release,
``ring_out_valid`` low in ring reset, ``out_valid`` and ``out_data`` held while
a word waits, and every ring byte forwarded one cycle later with the node's
changes. Status reads are compared with the counters' history at the end of a
run. The value must be one that the counter held between 1.1 us before the node
received byte 2 of the read and its output of byte 5, or zero after a core
reset has been cleared. That span contains the specification's (a snapshot
taken within the 1 us before the node receives byte 4) and reaches 0.3 us
further back, so the check accepts every value that the specification allows
and also one from a snapshot up to 0.3 us older. Reads that overlap the three
``clk_ring`` cycles after a core reset's assertion are not judged.

Runs
====

.. table:: Bench runs

   ======================== ====== =================================================================
   Run                      Time   Content
   ======================== ====== =================================================================
   ``test=workload``        0.2 s  latency on an idle block in each phase of the period, then 150
                                   back-to-back single-cluster 5 x 5 four-sample events with
                                   ``out_ready`` high and status reads, printing both figures
   ``test=random seed=1``   0.3 s  360 random clusters from a pool of recent events (any window,
                                   centroid and sample count, 5% out of the window, gaps on
                                   ``clu_valid``) with ``out_ready`` random, toggling, patterned and
                                   held low, a sample pause, a ``MAX_AGE`` change and ring traffic
   ``test=random seed=2``   0.5 s  as seed 1
   ``test=random seed=3``   0.3 s  as seed 1
   ``test=overlap``         0.1 s  overlapping windows of one event, back to back and with gaps,
                                   with ``out_ready`` high and at 40%, and the second review's
                                   cases b and d
   ``test=edges``           0.2 s  every centroid with both windows and one or eight samples,
                                   overlapping corner clusters of one event under back-pressure,
                                   then stored-bit upsets in every bank (see Stored-bit upsets)
   ``test=ages``            --     the review table's window, slot and latency cases, the second
                                   review's case a, a job held past the banks' depth, the depth
                                   after a jump in ``smp_time`` and after a short period, and the
                                   oldest usable ages of the usable-latency table (see Oldest
                                   usable ages)
   ``test=reset_alone``     0.1 s  each reset alone in mid-traffic with the first access after it,
                                   the second review's case c, and status during a core reset
   ``test=reset_sweep``     0.7 s  resets of minimum length (core, ring, both) at each core cycle of
                                   a ``MAX_AGE`` transfer and at 25 ns steps across a status read
   ``test=registers``       0.8 s  every register, frames for other nodes, idle and done frames,
                                   frames cut short, ``MAX_AGE`` values and their use by the core,
                                   writes one address bit away from ``MAX_AGE`` and ``SCRATCH``, and
                                   every unused address read once all four counters are above zero
   ``test=queue,capacity``  --     the queue test: the block filled behind ``out_ready`` held low
                                   with samples paused, fresh clusters held and then released, a
                                   ``MAX_AGE`` dip while the queue is full, and clusters held at
                                   ``max_age`` and ``max_age`` + 1 at an even and an odd write
                                   period; then the capacity test: the block filled behind
                                   ``out_ready`` held low with repeats of a cluster whose crystals
                                   are already read, offered three cycles apart and then back to
                                   back, and the number taken compared with the storage that the
                                   interface description gives
   ``test=jump``            1 s    breaks in the numbering: a job walked across a jump, the jump
                                   swept over every edge of a walk, clusters waiting in the queue
                                   and a full queue across a jump, and a tag and time reused after
                                   one (see Breaks in the numbering)
   ======================== ====== =================================================================

All twelve runs take about 10 s together on this machine. The times of single
runs other than the jump run, and the 68 s that the sign-off command's bench
check took with its build, are from the bench before the jump run and the break
rule in the model (``signoff run signoff/srp.toml --only
design,bench,coverage,mutants``). The ages run and the combined queue and
capacity run have not been timed alone. As two runs, the queue and
capacity tests took 1.5 s and 0.6 s, and each gives the same result in the
combined run (548 and 550 clusters taken in the capacity test). The
workload run gives ``FIGURE latency_cycles`` (the largest over four
phases of the sample period, from the accepting edge to the edge after which
``out_valid`` rises) and ``FIGURE window_cycles`` (the largest spacing of
consecutive event headers after the first ten events).

Full queue
==========

The queue test pauses the samples, so the ages stand still and every flag is
fixed. It then holds ``out_ready`` low and offers clusters of age 20 until
``clu_ready`` has stayed low for 300 cycles, which is longer than the largest
job takes, so nothing inside the block moves any more. At that point the
window register and the 34 queue places hold the last 35 clusters taken.

Fresh clusters held this way, with one, three and eight samples, must all
come out unflagged after ``out_ready`` is released. In the second part
``MAX_AGE`` is written to 10 while the block is full and back to 120 about 60
cycles later. Every cluster still in the queue or the window register has seen
its age above ``max_age`` in that time, so exactly the last 35 clusters taken
must be flagged and every earlier one must carry an unflagged cluster header.
This checks the sticky expired bit of each place, including the port register
and the window register, and the number of places. The data words of the
earlier clusters are judged by the model, which requires the flag on every word
read after the dip.

In the third part the samples run again until the depth is past ``max_age``,
and are paused once at an even and once at an odd write period. At each, the
block is filled twice behind a held output, with clusters at ``max_age`` and
then at ``max_age`` + 1. Every cluster of the first fill must be read
unflagged and every cluster of the second must be flagged, wherever it waited.
An age that one place computes one period too high or too low shows at one
parity of the write period only. A copy of the RTL whose queue head took bit 0
of the write period as 1 failed this part.

Storage behind a held output
============================

The capacity test checks the storage that the interface description gives for
a block held by ``out_ready``. With samples paused, it offers a 3 x 3 cluster
of one sample and then repeats of it until ``clu_ready`` has stayed low for 300
cycles. The first cluster leaves 11 words and every repeat finds its nine
crystals read and leaves only its cluster header, so at least 548 clusters
must be taken (516 words, seven headers and 35 queue places). After
``out_ready`` is released the model judges every word as usual. The test fills
the block twice, first with three idle cycles between clusters and then back
to back.

The spacing matters because the room flags of the header queue and the FIFO
are registers that also count the headers and words still on their way.
Clusters that arrive one at a time leave both at their smallest fill, 511
words in the FIFO and seven headers, and the block takes exactly 548. Back to
back it takes 550, with 512 words and eight headers.

Oldest usable ages
==================

The ages run takes the oldest usable ages from the specification's
usable-latency table, as margins below ``max_age`` for each window and sample
count. In each phase of the sample period, with samples written every cycle
and the output ready, it offers a cluster at the oldest usable age for these
rows, and every word must come out unflagged:

.. table:: Usable-latency rows in the ages run

   ======== ======== ========= ============= ================
   Window   Samples  Centroid  ``srp`` age   ``srp256`` age
   ======== ======== ========= ============= ================
   3 x 3    1        (3, 3)    117           245
   3 x 3    8        (3, 3)    114           242
   5 x 5    4        (3, 3)    112           240
   5 x 5    5        (3, 2)    110           238
   5 x 5    6        (3, 2)    107           235
   5 x 5    7        (3, 2)    106           234
   5 x 5    8        (3, 3)    106           234
   ======== ======== ========= ============= ================

The other rows (3 x 3 of two to seven samples, 5 x 5 of one to three samples)
are not run at their oldest usable age. A 5 x 5 cluster of six samples offered
at age 109, two periods beyond the table, gets flagged words, and the ages run
fails ("oldest usable age: cluster tag 325 has flagged words").

Breaks in the numbering
=======================

The jump run gives one period's ``smp_first`` beat a number that does not
follow the last one, at a chosen edge relative to the clusters, and checks
that everything accepted before the break expires. It has five parts, which
run in turn, or alone with ``+part=walk``, ``sweep``, ``waiting``, ``full`` or
``slot``. Each part prints its own error count. The clusters are 20 or 60
periods old at both levels. Besides the model's rules (see How the model judges
the block), the bench checks the outcome that the table gives.

.. table:: Parts of the jump run

   =========== ============================================================ ============================================
   Part        Case                                                         Outcome checked by the bench
   =========== ============================================================ ============================================
   ``walk``    a 5 x 5 cluster of eight samples at centroid (3, 3), age 20  clear header and 50 words, words 9 to 50
               (first period ``t``), and the ``smp_first`` beat 11 edges    flagged
               after its acceptance carrying ``t``
   ``sweep``   the jump beat at each edge from -2 to +30 after the          the cluster taken and the break made at the
               acceptance (5 x 5, eight samples) and from -2 to +8 (3 x 3,  intended edges; the model judges every word
               one sample), the new number taken in turn as the cluster's
               first period, 20 periods later, half the number of periods
               later and 3 periods later; five more 5 x 5 clusters of four
               samples, with the jump 0 to 12 edges after the acceptance
               and ``out_ready`` low from the offer to 20 edges after the
               jump
   ``waiting`` with the output held low and samples paused, sixteen 5 x 5   the three cluster headers flagged, with no
               clusters of eight samples at age 60 fill the job path, and   data words
               3 x 3 clusters of one, two and three samples at time ``t``
               wait in the queue; the stream then jumps to ``t`` and writes
               four periods (``W`` = ``t`` + 3, ``D`` = 3), so their ranges
               would pass the window check again
   ``full``    the block filled behind a held output until ``clu_ready``    exactly the last 35 clusters flagged, which
               stays low, then the jump onto the clusters' period and four  the model itself requires for 32 of them
               periods written
   ``slot``    tag ``g`` at time ``t`` read, then the jump to ``t`` and two a second event header and nine data words
               periods written, then the same tag and time again
   =========== ============================================================ ============================================

Cases A, B and C of the design review's row 25 are the walk, the waiting
clusters and the slot. In the walk the first row group of the job is read
before the jump and the second after it. Words 5 to 8 (samples 4 to 7 of the
first group, read around the jump) are flagged as well by the current RTL,
which the model allows but does not require.

On the RTL before the break rule (release 1.3) the jump run fails at both
levels, with 117, 1855, 279, 670 and 3 errors in its five parts, for example
"data word 296ba5aa969a5fe9 of cluster tag 280 not flagged; read from cycle 593
on, after the break in the numbering at cycle 590". On the current RTL it
passes with no errors at both levels, and every other run passes with the
current model on both RTLs. At each level the sign-off command's bench check
(``signoff run signoff/NAME.toml --only design,bench``) passes 16 of its 17
items on release 1.3's RTL, all but the jump run, and all 17 on the current
RTL.

Stored-bit upsets
=================

Parity protects the bank words against upsets in the arrays, and no legal
input makes a parity error, so the bench makes one in the SRAM model. The
project's own model of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (``tb/models/``) has the kit's pin list
and the kit's functional behaviour. A write (``MEN`` and ``WEN``) stores
``DIN`` under the bit mask ``BM`` at the rising clock edge, and a read (``MEN``
and ``REN``) puts the stored word on ``DOUT`` at the same edge. A write with
``REN`` high returns the word written, ``DOUT`` holds between reads, and
``BIST_EN`` selects the BIST pins. The delay pins are not modelled. Both
sign-off configurations name it for their macros, so RTL and gate-level
simulation use it. Before it replaced the kit's model, the two were run side
by side for 400,000 random cycles at each size (BIST pins included) and gave
the same words on both ports and in the array, and the base's runs as they
stood before the jump run gave the same logs with either model.

The testbench asks for an upset with
``srp_sram_upset::request(TEXT, ADDRESS, BIT)``. Every model instance whose
hierarchical name contains ``TEXT`` then inverts that bit of the stored word
and counts it in ``srp_sram_upset::applied``. The bench asks for ``bank[b]``,
which names the macro of bank ``b`` in the RTL and in the netlists, and fails
unless exactly one macro took the upset. The request goes through a package
shared with the model rather than a plusarg because an upset matters only
between the write of its word and the next one, so the bench must choose the
cycle. The inverted bit stays until the block writes the word again, one pass
of the banks later.

The reference model is told of each upset and applies the specification's
rule. A data word must be flagged when one of its samples was read from a word
half (bits 13:0 with parity bit 28, or bits 27:14 with bit 29) that held an odd
number of upsets from the cluster's acceptance to the word's output. It may be
flagged only then, or when its job may have expired. A parity flag belongs to
its own word, so an unflagged word may follow it, and only a flag that parity
cannot explain counts as the job's sticky expiry.

The edges run ends with these cases, with samples written every cycle and the
output ready:

.. table:: Upset cases

   ====== ======= ======== ========= ================ ===================================
   Bank   Column  Window   Samples   Upset sample     Bit
   ====== ======= ======== ========= ================ ===================================
   0      1       3 x 3    1         0                data, odd half
   1      4       5 x 5    2         0                data, even half
   2      7       3 x 3    4         0                parity, odd half (29)
   3      2       5 x 5    8         0                data, even half
   4      5       3 x 3    4         1                data, odd half
   5      0       5 x 5    8         5                parity, even half (28)
   6      3       3 x 3    3         2                data, odd half
   7      6       5 x 5    6         4                data, even half
   ====== ======= ======== ========= ================ ===================================

Each cluster is centred on the upset crystal, 12 periods old, and is read by
two events in turn. A 5 x 5 cluster of four samples then reads two upsets
(bank 2 column 3 in sample 0, bank 4 column 4 in sample 3), each next to the
unflagged other half of its word. Finally every case of the table is read
again once its word has been written again, and must come out clean. Besides
the model's judgement, the bench checks that exactly the word that carries the
upset sample is flagged, the first or second word of a crystal as the sample
number says, and that no other word of the cluster is. In banks 1 to 3 only
sample 0 of a word of two to eight samples is upset, which is the case of the
packer's flag mutant (see Mutants). A copy of the RTL whose packer dropped
sample 0's flag in such a word failed the edges run.

Derivative srp256
=================

The derivative runs the same bench with ``SRP_PERIODS`` at 256. Every base case
then runs at the new widths, with ``MAX_AGE`` at 248 after reset, a limit of
254 and a depth that stops at 255. Twelve runs are allowed, so the derivative
gives up the third random seed for a run of its own, ``window``, and both
levels run the queue and capacity tests as one run.

.. table:: Bench runs of srp256

   ======================== ====== =================================================================
   Run                      Time   Content
   ======================== ====== =================================================================
   ``test=workload``        0.2 s  as the base, printing both figures
   ``test=random seed=1``   0.6 s  as the base, with the old clusters 238 to 268 periods old
   ``test=random seed=2``   0.6 s  as seed 1
   ``test=overlap``         0.2 s  as the base
   ``test=edges``           0.2 s  as the base, upsets included
   ``test=ages``            --     as the base at ages 0, 1, 248, 249 and 255, the usable ages of
                                   section Oldest usable ages (245 down to 234), the second
                                   review's case a 148 periods old, and a job held past 256 periods
   ``test=window``          0.2 s  ages 1, 128, 200, ``max_age`` and ``max_age`` + 1 with
                                   ``MAX_AGE`` at 240, the period wrap, and one tag at two sample
                                   times 128 periods apart
   ``test=reset_alone``     0.2 s  as the base
   ``test=reset_sweep``     0.8 s  as the base
   ``test=registers``       1.0 s  as the base, ``MAX_AGE`` values up to 255
   ``test=queue,capacity``  --     as the base
   ``test=jump``            1 s    as the base, with the same ages of 20 and 60 periods
   ======================== ====== =================================================================

All twelve take about 10 s together. As for the base, the times of single runs
other than the jump run, and the 83 s of the bench check with its build, are
from the bench before the jump run and the break rule (``signoff run
signoff/srp256.toml --only design,bench,coverage,mutants``). There the queue
and capacity runs took 1.3 s and 0.6 s. The workload run gives
``latency_cycles`` 10 and ``window_cycles`` 27 as in the base.

The window run closes finding D1 of the design review. With ``MAX_AGE``
written to 240 and the depth at 255, it offers 3 x 3 clusters of one sample at
ages 1, 128, 200, 240 and 241 in each phase of the period with samples written
every cycle, and the model judges each. In each phase it also reads a 5 x 5
window of four samples at age 128, a 3 x 3 window of eight samples at age 200
and a 5 x 5 window of four samples at the oldest usable age (232), every word
unflagged. A cluster for period 200 at age 200 must read its data and carry
200, not 72, in both headers. With the samples paused the same ages give fixed
outcomes: 1, 128, 200 and 240 are read and 241 is flagged, then with
``MAX_AGE`` back at 248, age 248 is read and 249 flagged. The run also reads
eight samples from period 253, whose range crosses the wrap of the 8-bit
period number, and two clusters while the write period wraps from 255 to 0. A
tag offered at two sample times 128 periods apart (ages 10 and 138) must open
two events that each read their whole window, and a third cluster at the first
time must hit its slot and read nothing, which a 7-bit compare of the times
would get wrong. The bench checks the sample time of every cluster header of
the run. Two copies of the RTL changed on purpose, one whose depth stopped at
127 and one whose event header kept only 7 time bits, each failed the window
and ages runs.

Review cases
============

.. table:: Review findings and the runs that cover them

   ====================================================== ================ =======================================================
   Case                                                   Run              How
   ====================================================== ================ =======================================================
   FIFO read-ahead sustains one word per cycle            ``workload``     ``window_cycles`` at most 27
   ``out_ready`` toggling loses or repeats no word        ``random``       toggling every cycle, random, 3 of 7, held low; every
                                                                           word compared in order
   header path meets the latency                          ``workload``     ``latency_cycles`` at most 12
   ages 0, 1, ``max_age``, ``max_age`` + 1 and 127        ``ages``         each in four phases with samples every cycle, then
                                                                           with samples paused, where each outcome is fixed
   every crossbar lane carries data                       ``edges``        every centroid and window, so every lane and word
                                                                           column
   5 x 5 eight samples at the oldest usable age           ``ages``         every word unflagged in each phase, with six more
                                                                           rows of the usable-latency table (see Oldest usable
                                                                           ages)
   tag reused after its slot aged out                     ``ages``         second event header and a full read
   tag reused inside the window with another time         ``overlap``      two event headers
   core reset in mid-traffic, periods before and after    ``reset_alone``  older periods flagged, newer ones read
   register writes and reads across one-domain resets     ``reset_sweep``  ``MAX_AGE`` read back after each reset and used by
                                                                           the core (cluster at age 16 with 12, 20 or 120)
   cluster two periods ahead of the write period          ``ages``         flagged in each phase, and with samples paused
   srp256 ages 1, 128, 200, 240, 241, ``MAX_AGE`` 240     ``window``       each phase with samples every cycle, then paused;
                                                                           both headers carry the 8-bit time (D1)
   parity error on sample 0 alone                         ``edges``        exactly the word that carries it flagged
   hold, skew, clock-tree and floorplan findings          none             timing, skew and floorplan checks of the flow
   32 separate events about 20 periods old (case a)       ``ages``         later clusters flagged, no unflagged wrong sample
   job held past 128 periods                              ``ages``         words read after the hold flagged
   event 5 time 40, 3 x 3 one sample then eight (case b)  ``overlap``      cluster B reads all nine crystals, 18 words
   ring reset just before a ``clk_core`` edge (case c)    ``reset_alone``  default ``MAX_AGE`` used afterwards, no hang
   A,B,A,C,...,A,I,A with 8 slots (case d)                ``overlap``      one event header for A, then B read again
   job walked across a jump (row 25, case A)              ``jump``         clear header, words read after the jump flagged (words
                                                                           9 to 50 of 50)
   clusters waiting across a jump (row 25, case B)        ``jump``         three headers flagged with no data words; with the
                                                                           queue full, exactly the last 35 clusters flagged
   tag and time reused after a jump (row 25, case C)      ``jump``         second event header and nine data words
   ``MAX_AGE`` capture mixed with a ring reset (row 26)   ``ring_max_age`` proof: the core's copy never above 126 (254 at srp256)
                                                                           with the ring-side bits free; its bad case fails
   ====================================================== ================ =======================================================

Limits of the bench
===================

Upsets are made only in the bank arrays, where the parity is, and only in
bits 29:0, since the specification does not say what a set bit 30 or 31 of a
bank word does. No word half holds two upsets at once in the runs, and the
FIFO's macros are never upset. The storage behind a held output is
judged only as the lower bound that the interface description gives, with
clusters that leave one word each, so a block that held more would pass. The
places of the job path are not specified and are not counted. The 16-bit status
counters are not run to their wrap. Data of flagged words are not checked, as
the specification leaves them undefined. Decisions that the specification
allows a few cycles of freedom are accepted either way inside that freedom, so
a block that decides one period late in heavy traffic would pass. The runs with
samples paused pin those decisions on an idle block. Bytes of a ring frame that
was cut by a ring reset are not judged until the next idle cycle, because the
specification does not say whether they are dropped.

The checks of a break in the numbering have these known weaknesses:

- While ``clu_ready`` is high, the model cannot show from the ports that a
  waiting cluster was checked after a break, so it does not require the flag. In
  the waiting part of the jump run the flagged headers are the bench's own
  check, which relies on the job path being full. Only the full part, with
  ``clu_ready`` low, gives the model what it needs to require the flag.
- ``QUEUE_HELD`` = 32 assumes that a low ``clu_ready`` means at least 32 of the
  34 places hold a cluster. The specification does not state this. It is
  inferred from its statement that an idle block whose coverage stage is held
  accepts 35 clusters back to back.
- Early flags are allowed. A word read before the break may carry a flag,
  because the model bounds the read only by the output cycle. The current RTL
  flags the walk's words 5 to 8, whose samples are read around the jump.
- The read margin of 2 cycles after the break is loose. The current RTL passes
  with a margin of 0, so a block that flags one or two beats late could pass.
- The 3 cycles of slack ahead of the accepting edge still let an idle cluster
  accepted at the edge of the break keep a clear header when it has no words
  to read.

Mutants
=======

The sign-off command's mutation check draws 30 mutants over all modules and 20
more in control logic. At the base the bench catches 27 of the 30 (26 are
needed, and one more is proved equivalent) and 19 of the 20, and covers 100% of
the lines (715 of 715) and 99.34% of the branches (303 of 305). These figures
come from ``signoff run signoff/srp.toml --only coverage,mutants`` on the
current RTL, and run 37's sign-off at commit f1317df gives the same. The two branches missed are the test-mode bypass of the
reset synchronizer (``srp_reset_sync.sv`` line 24), which only scan uses, and
the limit on the core's ``MAX_AGE`` copy (``srp_ring_node.sv`` line 170). RTL
simulation cannot reach that limit, because the ring-side register never holds
a value above it, and only a capture that meets a ring reset in silicon can
mix one. The proof ``ring_max_age`` covers it (see MAX_AGE copy in the core).

At ``srp256`` the sign-offs of run 33 (RTL of 7ebdbe2, bench of 0fe75b3)
and run 38 (commit f1317df) each caught 26 of the 30 mutants and 19 of the 20, with 100% of the lines and
99.34% of the branches.

The jump run catches two mutants of the cluster queue at the base, numbers 15
and 28 of the draw: one in the update of a queue entry's expired bit
(``srp_cluster_queue.sv`` line 147) and one that inverts ``head_ready`` in the
head's pop (line 82). The capacity test catches the mutant that adds a header in
flight to the header room sum in every cycle. It keeps one more place in
reserve, which shows only when headers arrive from rest, so the round with
clusters three cycles apart sees 547 clusters taken instead of at least 548,
while back to back it still takes 550.

The upsets of the edges run catch the mutant that drops the flag of a data
word's first sample in a word of two or more samples (``srp_packer.sv`` line
450), at both levels. The held ages of the queue test catch the mutant that
takes bit 0 of the write period as 1 in the queue head's age
(``srp_cluster_queue.sv`` line 75).

Four mutants survive at the base, each of its own kind. No port shows them,
which the proofs in ``formal/`` show. ``make formal`` runs every task of these
proofs and of ``ring_max_age``. Each proof also has a task that runs it on a
bad input from ``tests/cases/`` and must fail, and the target fails when a
proof does not pass or a bad input is not caught. The four mutant proofs cover
the base only. On the RTL of commit 0fe75b3 every one of the 21 tasks gives
its expected result: each proof passes and each bad case fails.

.. table:: Surviving mutants

   ===================================================== ===================================== ==============================================================
   Mutant                                                Proof                                 What it shows
   ===================================================== ===================================== ==============================================================
   first stage of the ring side's core-reset             ``ring_core_reset_sync.sby``,         The ring node, with the clock muxes and reset synchronizers
   synchronizer never reset (``srp_sync.sv`` line 14)    task ``mutant``                       that feed it in ``srp`` (``formal/ring_unit.sv``), drives
                                                                                               ``ring_out_valid``, ``ring_out_data`` and ``max_age`` exactly
                                                                                               as the frozen one, with ``test_mode`` held at either value.
   bank 6 read enable register never reset               ``bank_read_valid.sby``,              The bank's ``read_data`` is unchanged
   (``srp_bank.sv`` line 36, control draw)               task ``mutant``                       (``formal/bank_unit.sv``). The extra macro read in the cycle
                                                                                               after the reset moves only the macro output, and a capture
                                                                                               always follows a fresh read.
   row group bit inverted for group 3, lane 4            ``address_row_group.sby``,            The expander's mask lies in its rows and spans at most five
   (``srp_address_gen.sv`` line 133)                     tasks ``expander``, ``coverage``,     (``rows_check`` on the window registers). Given that, the
                                                         ``address_gen``                       coverage stage's selected crystals lie in the job's rows
                                                                                               (``rows_check`` on the job outputs). Given that, the address
                                                                                               generator's lane 28 of an incoming job equals the mutant's
                                                                                               (``lane_check``), so both are 0. All in
                                                                                               ``formal/window_rows.sv``.
   bank 3 capture valid never reset                      ``bank_capture.sby``, task            Banks and crossbar (``formal/read_unit.sv``) give the same
   (``srp_bank.sv`` line 36, all draw)                   ``mutant``, with                      ``lane_valid`` and ``lane_sample``, and the same ``lane_flag``
                                                         ``address_beat_lanes.sby`` and        while the lane is valid, when every beat reads the banks of its
                                                         ``packer_lanes.sby``                  lanes. ``beat_lanes_check`` (``formal/read_lanes.sv``) proves
                                                                                               that of the address generator, given the job rows above.
                                                                                               ``incoming_check`` (``formal/packer_lanes.sv``) proves that a
                                                                                               data word takes a lane's flag and sample from the crossbar
                                                                                               only while the lane is valid. The lane buffer writes them
                                                                                               under the same enable.
   ===================================================== ===================================== ==============================================================

The miters compare the frozen unit with a copy to which the run applies the
mutant as a netlist edit in Yosys (the register's reset input tied off), so the
RTL files are read unchanged. Every proof starts with all registers at zero,
as the sign-off command's own proofs do, so other power-up states are not
covered. Inputs are free in every cycle, resets included, apart from the
window and beat conditions that the table names. ``scan_en`` is held at 0 and ``test_mode`` at 0 or a
constant, as in mode ``func``. Two models stand in for kit parts. The clock
gate cell is a latch and an AND gate (``formal/cells.v``). A bank macro
(``formal/sram.v``) returns a free word at each read, and where both copies of
a miter hold a macro the run joins their words. That is exact, because both
copies read the same address in the same cycle, and it covers every memory
content. The assume-guarantee chain holds because each unit's proof leaves its
other inputs free. The miters run on abc pdr and the unit properties on
smtbmc with z3 (k-induction, depth 4). The bad case of ``bank_capture`` is a
bounded search on smtbmc, because the trace writer fails on abc's answer for
that model.

.. table:: Bad inputs

   ========================================== ======================================================================== ======================
   Proof, task                                Bad input                                                                Result
   ========================================== ======================================================================== ======================
   ``ring_core_reset_sync``, ``bad_case``     ``formal_ring_reset_sync_stuck.ys``: the synchronizer's input tied high  fails
   ``bank_read_valid``, ``bad_case``          ``formal_bank_capture_early.ys``: capture enabled one cycle early        fails
   ``address_row_group``, ``expander_bad``    ``formal_expander_seven_rows.sv``: a 7 x 7 window                        fails
   ``address_row_group``, ``coverage_bad``    ``formal_coverage_row_first_zero.ys``: first job row loaded as 0         fails
   ``address_row_group``, ``address_gen_bad`` ``formal_job_rows_free.ys``: job rows not assumed                        fails
   ``address_beat_lanes``, ``bad_case``       ``formal_address_gen_short_group.sv``: first row group reads three banks fails
   ``bank_capture``, ``bad_case``             ``formal_bank_capture_stuck.ys``: bank 3 never captures                  fails (bounded search)
   ``packer_lanes``, ``bad_case``             ``formal_packer_stock_early.sv``: lane register counted while not valid  fails
   ``ring_max_age``, ``bad_case``             ``formal_max_age_unlimited.ys``: limit compare held false                fails, ``max_age`` 127
   ========================================== ======================================================================== ======================

At ``srp256`` (runs 33 and 38) the same four survived, and a fifth: the write clock
of bank 7's
macro inverted (``srp_sram_2p1024x32.sv`` line 17). The macro then writes half
a cycle early, with the address and data that their registers have held since
the edge before, so it stores the same word, only sooner. A read of that word
in the same cycle would see the difference, and the readable window never
makes one, so we expect no port to show it. It is not proved.

The reset runs place resets of each kind at 25 ns steps across a status read
and make the first access right after each release, which is where the first,
second and fourth rows would show if they could.

MAX_AGE copy in the core
========================

The core captures the ring-side ``MAX_AGE`` register when a write's request
has crossed, and one edge later loads the copy that it uses from the capture,
limited to 126 (254 at ``srp256``). A capture that meets the assertion of the
ring reset can settle each bit either way, which RTL simulation cannot produce,
so ``formal/ring_max_age.sby`` proves the limit and the copy's timing on the
ring node with the clock muxes and reset synchronizers that feed it
(``formal/ring_unit.sv``). Both clocks are free, registers start at zero,
``scan_en`` is held at 0 and ``test_mode`` at a constant, and every task runs on
abc pdr.

.. table:: Tasks of ring_max_age

   ============================= ================================================================================
   Task                          What it shows
   ============================= ================================================================================
   ``limit``, ``limit_256``      ``max_age`` never exceeds 126 (254 at ``srp256``) while the ring-side register
                                 is free in every cycle and every ``clk_core`` cell that reads it takes a free
                                 value of its own
   ``latency``, ``latency_256``  a written value is in use from exactly the fourth ``clk_core`` edge after the
                                 ``clk_ring`` edge that takes byte 5 (the same assertion at the third edge
                                 fails), the earlier of the two edges that the specification gives; after a ring
                                 reset the copy is back at 120 (248) at exactly the third ``clk_core`` edge that
                                 samples the reset
   ``bad_case``                  with ``tests/cases/formal_max_age_unlimited.ys`` the limit compare is held
                                 false, so the captured bits load unlimited; the task must fail, and fails with
                                 ``max_age`` at 127
   ============================= ================================================================================

A cutpoint on the register alone is not enough for the limit. The compare and
the data bits would then read one free value, and the proof passes on release
1.3's RTL, which applied the limit before the capture. With a free value for
each reader, ``limit`` fails on that RTL with ``max_age`` at 127 and
``limit_256`` with 255, and both pass on the current RTL.
