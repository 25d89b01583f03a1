Verification
############

The top-level testbench ``srp_tb`` (``tb/srp_tb.sv``) drives ``srp`` through its
ports only and checks every word that leaves it against the reference model
``srp_model`` (``model/srp_model.sv``). Both were written from the
specification. The bench is built with Verilator (``--binary --timing``) over
the RTL, the kit's SRAM model with ``FUNCTIONAL`` and the kit's cell models,
and each run is selected with ``+test=NAME`` (and ``+seed=N`` for the random
runs). A run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog stops
it at 2 ms of simulated time.

How the bench drives the block
==============================

Every input changes 1 ns after its clock edge (5 ns on the ring), and outputs
are sampled half a period later, so each transfer is judged as the block sees
it. Samples run as the cluster finder would see them: one beat every
``clk_core`` cycle, four beats a period, ``smp_time`` counting up. Each sample
is a function of the period number written, the row and the column, so every
read can be checked and a sample read from a later pass of the same 7-bit
period number is told apart from the right one. ``smp_time`` carries random
values on the beats that are not the first of a period.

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
of freedom, such as the window check, a slot's release and the expiry of a
running job. The model therefore tries every cycle in which the decision could
have been taken: from three cycles before the accepting edge to four after it
on an idle block (the window check sits at edge 2), or to the cluster's first
word otherwise. Where both outcomes are possible, either is accepted, and the
model keeps each event-slot state that matches the words seen (at most 64).
Slot order is least recently used first, and the slot numbers themselves are
not observable.

These rules hold for every cluster:

- The event header is present exactly when the lookup missed, and its fields
  and the cluster header's fields match the cluster.
- A flagged cluster has a word count of 0 and no data words, and is allowed only
  when its range could have been unreadable or expired at the check.
- The data words' crystals, their order and the word count follow from the
  selected crystals, which must match a slot state.
- A data word's flag is allowed only once the job's oldest period may have left
  the window, and is required when it surely left the window before the word's
  first beat. Once set, it stays set for the rest of the cluster.
- The samples of every unflagged data word equal what was written to that
  period, row and column, and unrequested sample fields are zero.

The earliest beat of a word is bounded by the job's start (three cycles after
its acceptance and after every earlier job's beats) and by the output. The
FIFO, its read pipeline and the lane buffer hold at most 700 words, so a word
more than 700 places behind the last word taken cannot have been read yet.

The bench also checks the port rules: ``clu_ready`` and ``out_valid`` low
from the assertion of ``rst_core_n`` to the second edge after its release,
``ring_out_valid`` low in ring reset, ``out_valid`` and ``out_data`` held while
a word waits, and every ring byte forwarded one cycle later with the node's
changes. Status reads are compared with the counters' history at the end of a
run: the value must be one the counter held in the 1.1 us before byte 2 of the
read, zero after a core reset has been cleared, and reads that overlap the
three ``clk_ring`` cycles after a core reset's assertion are not judged.

Runs
====

.. table:: Bench runs

   ======================== ====== =================================================================
   Run                      Time   Content
   ======================== ====== =================================================================
   ``test=workload``        0.2 s  latency on an idle block in each phase of the period, then 150
                                   back-to-back single-cluster 5 x 5 four-sample events with
                                   ``out_ready`` high and status reads, printing both figures
   ``test=random seed=1``   0.5 s  360 random clusters from a pool of recent events (any window,
                                   centroid and sample count, 5% out of the window, gaps on
                                   ``clu_valid``) with ``out_ready`` random, toggling, patterned and
                                   held low, a sample pause, a ``MAX_AGE`` change and ring traffic
   ``test=random seed=2``   0.6 s  as seed 1
   ``test=random seed=3``   0.4 s  as seed 1
   ``test=overlap``         0.1 s  overlapping windows of one event, back to back and with gaps,
                                   with ``out_ready`` high and at 40%, and the second review's
                                   cases b and d
   ``test=edges``           0.1 s  every centroid with both windows and one or eight samples, then
                                   overlapping corner clusters of one event under back-pressure
   ``test=ages``            0.2 s  the review table's window, slot and latency cases, the second
                                   review's case a, a job held past 128 periods, and the depth
                                   after a jump in ``smp_time`` and after a short period
   ``test=reset_alone``     0.3 s  each reset alone in mid-traffic with the first access after it,
                                   the second review's case c, and status during a core reset
   ``test=reset_sweep``     0.8 s  resets of minimum length (core, ring, both) at each core cycle of
                                   a ``MAX_AGE`` transfer and at 25 ns steps across a status read
   ``test=registers``       1.2 s  every register, frames for other nodes, idle and done frames,
                                   frames cut short, ``MAX_AGE`` values and their use by the core,
                                   writes one address bit away from ``MAX_AGE`` and ``SCRATCH``, and
                                   every unused address read once all four counters are above zero
   ``test=queue``           0.7 s  the block filled behind ``out_ready`` held low with samples
                                   paused, fresh clusters held and then released, and a ``MAX_AGE``
                                   dip while the queue is full
   ``test=capacity``        0.6 s  the block filled behind ``out_ready`` held low with repeats of a
                                   cluster whose crystals are already read, offered three cycles
                                   apart and then back to back, and the number taken compared with
                                   the storage that the interface description gives
   ======================== ====== =================================================================

All twelve runs take about 5 s together on this machine, after a build of about
20 s. The workload run gives ``FIGURE latency_cycles`` (the largest over four
phases of the sample period, from the accepting edge to the edge after which
``out_valid`` rises) and ``FIGURE window_cycles`` (the largest spacing of
consecutive event headers after the first ten events).

Full queue
==========

The queue run pauses the samples, so the ages stand still and every flag is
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

Storage behind a held output
============================

The capacity run checks the storage that the interface description gives for
a block held by ``out_ready``. With samples paused, it offers a 3 x 3 cluster
of one sample and then repeats of it until ``clu_ready`` has stayed low for 300
cycles. The first cluster leaves 11 words and every repeat finds its nine
crystals read and leaves only its cluster header, so at least 548 clusters
must be taken (516 words, seven headers and 35 queue places). After
``out_ready`` is released the model judges every word as usual. The run fills
the block twice, first with three idle cycles between clusters and then back
to back.

The spacing matters because the room flags of the header queue and the FIFO
are registers that also count the headers and words still on their way.
Clusters that arrive one at a time leave both at their smallest fill, 511
words in the FIFO and seven headers, and the block takes exactly 548. Back to
back it takes 550, with 512 words and eight headers.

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
   5 x 5 eight samples at the oldest usable age           ``ages``         every word unflagged in each phase, with the other
                                                                           rows of the usable-latency table
   tag reused after its slot aged out                     ``ages``         second event header and a full read
   tag reused inside the window with another time         ``overlap``      two event headers
   core reset in mid-traffic, periods before and after    ``reset_alone``  older periods flagged, newer ones read
   register writes and reads across one-domain resets     ``reset_sweep``  ``MAX_AGE`` read back after each reset and used by
                                                                           the core (cluster at age 16 with 12, 20 or 120)
   cluster two periods ahead of the write period          ``ages``         flagged in each phase, and with samples paused
   hold, skew, clock-tree and floorplan findings          none             timing, skew and floorplan checks of the flow
   32 separate events about 20 periods old (case a)       ``ages``         later clusters flagged, no unflagged wrong sample
   job held past 128 periods                              ``ages``         words read after the hold flagged
   event 5 time 40, 3 x 3 one sample then eight (case b)  ``overlap``      cluster B reads all nine crystals, 18 words
   ring reset just before a ``clk_core`` edge (case c)    ``reset_alone``  default ``MAX_AGE`` used afterwards, no hang
   A,B,A,C,...,A,I,A with 8 slots (case d)                ``overlap``      one event header for A, then B read again
   ====================================================== ================ =======================================================

Limits of the bench
===================

The bench cannot inject a parity error, so the parity flag of a data word is
never exercised. A job's expiry is sticky, so the flag of a data word's first
sample is always followed by the flags of its later samples, and a block that
dropped only that first flag would pass. The storage behind a held output is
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

Mutants
=======

The sign-off command's mutation check draws 30 mutants over all modules and 20
more in control logic. With the full-queue run, the register sweep and the
capacity run, the bench catches 26 of the 30 (26 are needed) and 19 of the 20.
The capacity run catches the mutant that adds a header in flight to the header
room sum in every cycle. It keeps one more place in reserve, which shows only
when headers arrive from rest, so the round with clusters three cycles apart
sees 547 clusters taken instead of at least 548, while back to back it still
takes 550.

Five mutants survive (four kinds, since a bank read register is drawn once in
each draw). No port shows four of them, which the proofs in ``formal/`` show,
and ``make formal`` runs all of them. Each proof also has a task that runs it
on a bad input from ``tests/cases/`` and must fail, and the target fails when a
proof does not pass or a bad input is not caught.

.. table:: Surviving mutants

   ===================================================== ===================================== ==============================================================
   Mutant                                                Proof                                 What it shows
   ===================================================== ===================================== ==============================================================
   first stage of the ring side's core-reset             ``ring_core_reset_sync.sby``,         The ring node, with the clock muxes and reset synchronizers
   synchronizer never reset (``srp_sync.sv`` line 14)    task ``mutant``                       that feed it in ``srp`` (``formal/ring_unit.sv``), drives
                                                                                               ``ring_out_valid``, ``ring_out_data`` and ``max_age`` exactly
                                                                                               as the frozen one, with ``test_mode`` held at either value.
   bank 6 read enable register never reset               ``bank_read_valid.sby``,              The bank's ``read_data`` is unchanged
   (``srp_bank.sv`` line 24, control draw)               task ``mutant``                       (``formal/bank_unit.sv``). The extra macro read in the cycle
                                                                                               after the reset moves only the macro output, and a capture
                                                                                               always follows a fresh read.
   row group bit inverted for group 3, lane 4            ``address_row_group.sby``,            The expander's mask lies in its rows and spans at most five
   (``srp_address_gen.sv`` line 130)                     tasks ``expander``, ``coverage``,     (``rows_check`` on the window registers). Given that, the
                                                         ``address_gen``                       coverage stage's selected crystals lie in the job's rows
                                                                                               (``rows_check`` on the job outputs). Given that, the address
                                                                                               generator's lane 28 of an incoming job equals the mutant's
                                                                                               (``lane_check``), so both are 0. All in
                                                                                               ``formal/window_rows.sv``.
   bank 3 capture valid never reset                      ``bank_capture.sby``, task            Banks and crossbar (``formal/read_unit.sv``) give the same
   (``srp_bank.sv`` line 24, all draw)                   ``mutant``, with                      ``lane_valid`` and ``lane_sample``, and the same ``lane_flag``
                                                         ``address_beat_lanes.sby`` and        while the lane is valid, when every beat reads the banks of its
                                                         ``packer_lanes.sby``                  lanes. ``beat_lanes_check`` (``formal/read_lanes.sv``) proves
                                                                                               that of the address generator, given the job rows above.
                                                                                               ``incoming_check`` (``formal/packer_lanes.sv``) proves that a
                                                                                               data word takes a lane's flag and sample from the crossbar
                                                                                               only while the lane is valid. The lane buffer writes them
                                                                                               under the same enable.
   data word flag of sample 0 dropped for two or more    none                                  Not proved, see below.
   samples (``srp_packer.sv`` line 446)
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
   ========================================== ======================================================================== ======================

The flag mutant is not proved. It changes a word only when sample 0 is flagged
and no later sample of the word is. Expiry is sticky from beat to beat within a
job, so that needs a parity error on sample 0 alone, and no legal input makes
one: every word the block writes carries its parity, and only periods written
since the core reset are read. A proof has to follow the beats of a group
through the crossbar into the lane buffer and show that a word never takes
samples of two groups, which needs the address generator, crossbar and packer
in one model. The bench does not show it either, because every run sees
exactly one flag per word, and the model already rejects a flag on a data word
whose job cannot have expired.

The reset runs place resets of each kind at 25 ns steps across a status read
and make the first access right after each release, which is where the first,
second and fourth rows would show if they could.
