SRP selective readout processor: specification
################################################

The SRP is the digital core of a crystal-calorimeter concentrator chip. It
keeps the last 128 sample periods of one 8 x 8 crystal tile in eight bank
SRAMs and reads out only the crystals that trigger clusters ask for. It is one
flat hard block, ``srp``, in IHP SG13G2, clocked by ``clk_core`` at 117.5 MHz
(8.51 ns). A sample period is four core cycles (34.04 ns), so the banks hold
128 x 34.04 ns = 4.36 us of history.

A derivative level, ``srp256``, keeps 256 sample periods (8.71 us) for
detectors whose trigger latency is longer. It is built from the same RTL with
one define, and section Derivative srp256 lists every figure in which it
differs. Everywhere else this document gives the base level's figures.

The block follows the decoupled access/execute organization of *HiDISC: A
Decoupled Architecture for Data-Intensive Applications* (section 3) and of the
embedded decoupled-architecture study, *Decoupled Architectures for Embedded
Applications* (section 2). The control side (cluster queue, window expander,
coverage) turns clusters into read jobs. The access side (address generator)
walks each job and issues bank reads ahead of the data. The execute side
(crossbar, packer) turns read data into output words. Queues sit between the
three, and the only paths that run backwards are the coverage update, which
closes in one cycle, and registered back-pressure flags.

Normal operation
================

Samples
-------

A sample beat carries 224 bits: two 14-bit crystals for each of the eight
banks. Bank ``b`` holds crystal row ``b`` and takes bits
``smp_data[28b+27:28b]``, the even column in the low 14 bits. Four beats make
one sample period. The beat with ``smp_first`` high carries columns 0 and 1
and gives the period's number on ``smp_time``; the next three valid beats carry
columns 2 and 3, 4 and 5, 6 and 7. Beat ``k`` of period ``p`` is written to
word address ``{p[6:0], k[1:0]}`` of every bank on port A.

The block takes its write period from ``smp_time``. A valid beat that arrives
before the first ``smp_first`` after reset, or after the fourth beat of a
period, is dropped. ``smp_time`` is read only on the ``smp_first`` beat.

.. table:: SRAM word

   ======== ==========================================================
   Bits     Content
   ======== ==========================================================
   13:0     even-column sample (column ``2k``)
   27:14    odd-column sample (column ``2k+1``)
   28       parity of bits 13:0 (the XOR of the 14 bits)
   29       parity of bits 27:14
   31:30    zero
   ======== ==========================================================

A read whose parity does not match flags the data word that carries the
sample.

Readable window
---------------

The age of period ``p`` is ``(W - p) mod 128``, where ``W`` is the period
being written (the ``smp_time`` of the last ``smp_first`` beat). Age 0 is being
written. Age 127 is rewritten in the next period, so a read that met that
write on the two ports of one macro would return undefined data.

The *depth* ``D`` is the number of complete, consecutively numbered periods
written since the core reset. It starts at 0. At each ``smp_first`` beat, ``D``
becomes ``min(D + 1, 127)`` if the previous period received all four beats and
the new ``smp_time`` is the previous one plus 1 (mod 128), and 0 otherwise.

A period is *readable* when ``1 <= age <= min(max_age, D)``. ``max_age`` is a
ring register (``MAX_AGE``), 120 after reset, at most 126. A cluster with
sample time ``t`` and ``n`` samples reads periods ``t`` to ``t+n-1``. Its
sample range is readable when every one of those periods is readable, that is
when ``n <= age(t) <= min(max_age, D)``.

A cluster for a period that has not been written yet cannot be told from a
very old one, because times are seven bits. Its age is ``128 - k`` when it is
``k`` periods ahead of ``W``, and it is flagged when ``128 - k > max_age``,
which with the default ``max_age`` covers clusters up to 7 periods ahead.

An ``smp_first`` beat whose ``smp_time`` is not the previous one plus 1
(mod 128) is a *break* in the numbering. A break expires every cluster and job
accepted before it and frees the event slots. A cluster that has not yet been
checked is flagged, and a job's words read after the break are flagged. The
break takes effect at the ``clk_core`` edge at which ``W`` and ``D`` take the
new period's values. Sections Clusters, Coverage and Reading give the cycles
in which each unit acts on it.

Clusters
--------

Clusters arrive on ``clu_valid``/``clu_data``/``clu_ready``. A transfer happens
at every rising ``clk_core`` edge at which ``clu_valid`` and ``clu_ready`` are
both high. ``clu_ready`` is a register output, so ``clu_valid`` may depend on it
only through the cluster finder's own registers.

.. table:: Cluster word ``clu_data[25:0]``

   ======= ============== ===========================================
   Bits    Field          Meaning
   ======= ============== ===========================================
   25:17   tag            event tag, wraps at 512
   16:14   samples - 1    ``n - 1``, one to eight samples
   13      window         1: 5 x 5, 0: 3 x 3
   12:10   column         centroid column, 0 to 7
   9:7     row            centroid row, 0 to 7
   6:0     time           sample time ``t`` of the first sample
   ======= ============== ===========================================

The window is the 3 x 3 or 5 x 5 square centred on the centroid, clipped to
the tile. Clusters of one event share the tag and the sample time. The queue
has 34 places (the port register, 32 entries and the head register), so an
idle block whose coverage stage is held accepts 35 clusters back to back,
the last one into the window register, before ``clu_ready`` falls.

Every accepted cluster is checked once more after it leaves the queue: its
sample range must be readable, and its oldest period must not have left the
window while it waited. The queue keeps a sticky *expired* bit for each entry,
set in any cycle in which ``age(t) > max_age`` and by a break. The window
register keeps one in the same way while a checked cluster waits there for
the coverage stage, and the cluster is flagged if the bit is set when the
coverage stage takes it. A cluster that fails the check is *flagged*.

While ``smp_time`` counts up, the age of a waiting entry passes through 127
before it can wrap, because ``max_age`` is at most 126, so an entry held for
more than 128 periods is always caught. A break moves ``W`` at once and can
leave an earlier period at any age, 0 included, so the entries that wait at a
break are expired by the break itself. A cluster that the coverage stage
takes in the first cycle after a break was checked with the old ``W`` and
``D``. It keeps the result of that check, so its cluster header can be clear,
and every data word of its job is flagged.

Coverage
--------

Overlapping windows of one event must not read a crystal twice. The coverage
stage keeps ``EVENTS_IN_FLIGHT`` event slots (4, a package parameter allowed
from 4 to 16; see Sizing). A slot holds a valid bit, the tag, the sample
time, and for each of the 64 crystals the number of samples already read for
that event (0 to 8). A cluster hits a slot when the valid bit is set and both
tag and sample time match, since the tag wraps.

For an unflagged cluster with crystal mask ``M`` (the clipped window) and
``n`` samples, in one cycle:

- a hit uses that slot; a miss takes the free slot with the lowest number, or
  else the least recently used slot, clears its counts and asks for an event
  header;
- crystal ``i`` is *selected* when ``M[i]`` is set and its count is below
  ``n``;
- every selected crystal's count becomes ``n``;
- the job (selected crystals, window, ``t``, ``n``) is pushed to the job queue
  if any crystal is selected, and the header request to the header queue.

A second cluster of the same event in the next cycle therefore sees the
update. A crystal already read with at least ``n`` samples is dropped. A
crystal read before with fewer samples is read again with all ``n`` samples,
so a longer cluster that overlaps a shorter one loses nothing.

A flagged cluster looks the event up but never takes a slot and changes no
count. On a hit it marks the slot as most recently used and sends no event
header. On a miss it sends an event header. It always sends its cluster header
with the flag set and no data words.

A slot is freed in the cycle after its sample time's age exceeds
``max_age``. A break frees every slot one edge after it takes effect, and a
slot taken in the cycle between the two edges is freed with the others. In
the one cycle before a slot is freed it can still be hit or replaced, and a
replacement then counts as an eviction. A use, for the LRU order, is an
allocation or any hit, flagged or not. After reset slot 0 is the least
recently used. Coverage is exact while at most ``EVENTS_IN_FLIGHT - 1`` other
events have clusters between two clusters of one event. Beyond that the least
recently used event loses its slot: its next cluster gets a second event
header and its crystals are read again. The ``EVICTIONS`` counter counts each
slot taken from a valid event.

Reading
-------

The address generator walks a job in *groups* of up to four rows by one word
column (two crystal columns). For the window's rows ``r0`` to ``r1`` the row
groups are ``r0`` to ``min(r0+3, r1)`` and, if ``r1 > r0+3``, ``r0+4`` to
``r1``. The word columns are ``c0/2`` to ``c1/2`` for the window's columns
``c0`` to ``c1``. The walk takes word columns in ascending order and, within
each, the row groups in ascending order. A group with no selected crystal is
skipped. Each group takes ``n`` beats, one for each sample ``s`` from 0 to
``n-1``, and each beat reads word address ``{(t+s) mod 128, word column}`` in
every bank of the group. The crossbar puts row ``rg+i``, column ``2w+j`` on
lane ``2i+j``, where ``rg`` is the group's first row.

At each beat the address generator checks that the job's oldest period is
still no older than ``max_age``, at most four cycles before the read reaches
the macro. Jobs in the job queue and the running job keep a sticky expired bit
like the queue entries. Once it is set, every later word of the job is
flagged. The read itself still happens, and the data of a flagged word are
undefined.

A break sets the expired bit of every job that the coverage stage has pushed,
the running job included, and of the job that it pushes in the first cycle
after the break. It also flags the beats already on their way to the macros,
so every data word that carries a sample whose read reaches the SRAM at or
after the new period's first write is flagged.

A 5 x 5 window of four samples away from the tile edge takes 24 beats for 25
data words.

Output words
------------

Every output word is 64 bits wide. For each accepted cluster, in acceptance
order, the block sends an event header if the cluster missed in the coverage
slots, then a cluster header, then the cluster's data words.

.. table:: Event header

   ======= ===================================
   Bits    Field
   ======= ===================================
   63:62   ``2'b10``
   61:53   tag
   52:46   sample time
   45:0    zero
   ======= ===================================

.. table:: Cluster header

   ======= ===================================================
   Bits    Field
   ======= ===================================================
   63:62   ``2'b11``
   61:53   tag
   52:46   sample time
   45      flag: the sample range failed the window check
   44      window (1: 5 x 5)
   43:41   centroid row
   40:38   centroid column
   37:35   samples - 1
   34:27   number of data words that follow (0 to 128)
   26:0    zero
   ======= ===================================================

.. table:: Data word

   ======= ===================================================
   Bits    Field
   ======= ===================================================
   63      ``1'b0``
   62      flag: expired job or parity error in one of its samples
   61:56   crystal index, ``8 x row + column``
   55:0    four samples, sample ``k`` in bits ``14k+13:14k``
   ======= ===================================================

A crystal with ``n <= 4`` samples takes one data word, and the fields of
samples that were not requested are zero. With ``n > 4`` it takes two. The
first carries samples 0 to 3. The second carries sample 4 + ``k`` in bits
``14k+13:14k``, and zero in the fields above sample ``n`` - 1. Within a group
the block sends every selected crystal's first word, in lane order (row, then
column), and then, for ``n > 4``, every selected crystal's second word in the
same order. A receiver tells the two words of a crystal apart by their order, since
a crystal index appears at most twice in one cluster.

The cluster header's word count is the number of selected crystals, doubled
when ``n > 4``.

Output stream
-------------

``out_valid``/``out_data`` leave with ``out_ready`` as a valid/ready stream. A
word is transferred at every rising edge at which both are high. ``out_valid``
never falls while a word waits, and ``out_data`` holds until it is taken. The
output FIFO holds 512 words. When it is full, the packer stops, and the back
pressure reaches ``clu_ready`` through the queues. No word is lost or repeated
whatever ``out_ready`` does.

Performance
-----------

On an idle block with ``out_ready`` high, the event header of an accepted
cluster is on ``out_valid`` 10 cycles after the edge that accepted it (limit
12). Back-to-back single-cluster events of 5 x 5 windows with four samples,
away from the tile edge, leave at one word per cycle, 27 cycles per event
(limit 27). The testbench's workload run prints both figures as
``FIGURE latency_cycles N`` and ``FIGURE window_cycles N``.

Usable trigger latency
----------------------

On an idle block with ``out_ready`` high, a cluster is read without a flagged
word when the age of its oldest sample at acceptance is at least ``n`` and at
most the oldest age that the table below gives for its window and sample
count. The table's latency is that age in periods of 34.04 ns. A smaller
``max_age`` lowers every oldest age by the difference.

Because every beat rechecks the age, the distance from ``max_age`` down to the
oldest age is the number of periods that can pass between the acceptance and
the check of the cluster's last beat. It covers the pipeline ahead of the
first beat and the walk, which takes ``2n`` beats for a 3 x 3 window away from
the edge and ``6n`` for a 5 x 5 window. For example, a 5 x 5 cluster of four
samples takes 24 beats and has a margin of 8 periods, so at ``max_age`` = 120
it can be accepted up to 112 periods (3.81 us) after its first sample was
written. With more than four samples every crystal leaves two data words, 50
for a 5 x 5 window, and the lane buffer's credits hold the walk to the
output's one word per cycle, so the walk can take longer than its beats. This
is why six and seven samples have margins of 13 and 14 periods, close to the
14 of eight samples. A window clipped at the tile edge, or one with groups
that have nothing left to read, takes fewer beats and leaves fewer words, so
the table's figures hold for it too.

.. table:: Usable trigger latency at the default ``max_age`` (120 in ``srp``, 248 in ``srp256``)

   ======== ======== ====== ============ ========= ============== =========
   Window   Samples  Beats  ``srp`` age  Latency   ``srp256`` age Latency
   ======== ======== ====== ============ ========= ============== =========
   3 x 3    1        2      117          3.98 us   245            8.34 us
   3 x 3    2        4      117          3.98 us   245            8.34 us
   3 x 3    3        6      116          3.95 us   244            8.31 us
   3 x 3    4        8      116          3.95 us   244            8.31 us
   3 x 3    5        10     115          3.91 us   243            8.27 us
   3 x 3    6        12     115          3.91 us   243            8.27 us
   3 x 3    7        14     114          3.88 us   242            8.24 us
   3 x 3    8        16     114          3.88 us   242            8.24 us
   5 x 5    1        6      116          3.95 us   244            8.31 us
   5 x 5    2        12     115          3.91 us   243            8.27 us
   5 x 5    3        18     113          3.85 us   241            8.20 us
   5 x 5    4        24     112          3.81 us   240            8.17 us
   5 x 5    5        30     110          3.74 us   238            8.10 us
   5 x 5    6        36     107          3.64 us   235            8.00 us
   5 x 5    7        42     106          3.61 us   234            7.97 us
   5 x 5    8        48     106          3.61 us   234            7.97 us
   ======== ======== ====== ============ ========= ============== =========

Register ring
=============

The ring runs on ``clk_ring`` (10 MHz), asynchronous to ``clk_core``. Every
byte on ``ring_in_valid``/``ring_in_data`` leaves on
``ring_out_valid``/``ring_out_data`` one ``clk_ring`` cycle later, changed only
as said below. A frame is six consecutive valid bytes, and its first byte is
the first valid byte after a cycle with ``ring_in_valid`` low.

.. table:: Ring frame

   ====== ===================================================================
   Byte   Content
   ====== ===================================================================
   0      ``{op[1:0], hops[5:0]}``; op 0 idle, 1 write, 2 read, 3 done
   1      register address
   2..5   data, most significant byte first
   ====== ===================================================================

A write or read frame with ``hops`` above zero passes with ``hops`` reduced by
one. One with ``hops`` equal to zero is for this node: it leaves with op 3. A
read replaces bytes 2 to 5 with the register's value. A write takes effect
when byte 5 arrives; a frame cut short writes nothing. Bytes after the sixth
of a run pass unchanged. After the ring reset ends, bytes are dropped until
``ring_in_valid`` has been low for a cycle, so a frame that was in transit is
lost whole. A low ``ring_in_valid`` at the rising ``clk_ring`` edge at which
the ring leaves reset (the second after ``rst_ring_n`` rises) counts. A frame
whose first byte is taken at the third edge is therefore served, and one whose
first byte comes at the second edge or earlier is dropped whole. Idle and done
frames pass unchanged. A read of an unused address returns zero, and writes to
it or to a read-only register are ignored.

.. table:: Registers

   ======= =========== ===== ========= =============================================================
   Addr    Name        Kind  Reset     Content
   ======= =========== ===== ========= =============================================================
   0x00    ID          RO    53525031  block identifier
   0x01    MAX_AGE     RW    120       bits 6:0; a written value above 126 is stored as 126
                                         (``srp256``: bits 7:0, reset 248, limit 254)
   0x02    SCRATCH     RW    0         32 bits for the ring's own tests
   0x10    CLUSTERS    RO    0         clusters accepted in bits 15:0 (wraps), bits 31:16 zero
   0x11    WORDS       RO    0         words transferred on ``out_*`` in bits 15:0, bits 31:16 zero
   0x12    FLAGGED     RO    0         flagged clusters in bits 15:0, bits 31:16 zero
   0x13    EVICTIONS   RO    0         slots taken from a valid event in bits 15:0, bits 31:16 zero
   ======= =========== ===== ========= =============================================================

``MAX_AGE`` crosses to the core through a toggle handshake. A write flips a
request bit, the core passes it through a two-flop synchronizer and captures
the register's value at the edge after it sees the flip. One edge later the
core loads the copy that it uses from the capture, limited to 126, so the new
value is in use from the fourth or fifth rising ``clk_core`` edge after the
``clk_ring`` edge that takes the write's byte 5, within 6 ``clk_core`` cycles.
The status counters cross the other way: the core loads a snapshot of all
four and flips a request, the ring captures it and flips an acknowledge, and
the core then loads the next snapshot. A status read returns a snapshot that
the core took within the 1 us before the node received byte 4 of the frame
(the counter's high byte), and the low byte is held from that cycle, so both
bytes of a 16-bit counter come from one snapshot.

Resets
======

Each domain has its own active-low reset, asserted asynchronously and released
through a two-flop synchronizer. The core leaves reset on the second rising
``clk_core`` edge after ``rst_core_n`` rises, and the ring on the second rising
``clk_ring`` edge after ``rst_ring_n`` rises. In test mode both resets bypass
their synchronizers.

Each synchronized reset reaches its registers through a buffer tree of its
own after the bypass mux, so both modes share it. The core reset reaches
3,072 reset pins through a root buffer beside the mux, a trunk to the centre
of its loads and a split into groups of at most eight by place, with an
``sg13g2_buf_4`` at each group and ``sg13g2_buf_8`` or ``sg13g2_buf_16``
above; no wire between two of its buffers is longer than 500 um. Timing-driven
placement had left it a chain of ``sg13g2_buf_1`` cells up to ten deep, with
0.71 ns edges at the reset pins at the slow corner, which no repair changed
since no limit was broken; the tree brings the worst edge to 0.28 ns
(estimated at placement on run 16's database). It is
built after the clock tree, since built at placement its cells moved
registers enough to make the clock tree 0.1 ns later (run 17).

Each crossing belongs to the domain that owns its data. ``MAX_AGE`` is owned by
the ring, the status snapshot by the core. The copy of each in the other
domain is cleared by a synchronous clear that is the owner's reset passed
through two flops of the other domain. Its assertion is synchronized as well
as its release, so the running domain never sees a register change between its
own clock edges.

.. table:: A reset of one domain alone

   ================== ============================================================== ======================================================
   Reset              Core domain                                                    Ring domain
   ================== ============================================================== ======================================================
   ``rst_core_n``     queues, slots, jobs, FIFO and counters cleared;                status copy cleared to zero within 3 ``clk_ring``
                      ``W`` and ``D`` cleared, so no period is readable              cycles of the assertion, and a fresh snapshot arrives
                      until one full period and the next ``smp_first``               within 1 us of the core's release
                      have been written; ``clu_ready`` and ``out_valid``
                      low; samples ignored; ``MAX_AGE`` copy kept
   ``rst_ring_n``     keeps working; its ``MAX_AGE`` copy returns to 120             registers to reset values; ``ring_out_valid`` low;
                      within 3 ``clk_core`` cycles of the assertion                  frames in transit are lost
   ================== ============================================================== ======================================================

Clusters and words that were inside the core when ``rst_core_n`` was asserted
are lost. In the up to 3 cycles between a reset's assertion and the
synchronous clear, a capture that coincides with it may take a mix of old and
reset bits. The core limits its captured ``MAX_AGE`` copy before it uses it,
so a mixed value above 126 is used as 126 (above 254 as 254 in ``srp256``)
until the clear returns the copy to its reset value. A status read in that
time may return any value.

Each reset must be held low for at least 4 ``clk_ring`` cycles (400 ns), which
covers the two-flop clear in the other domain and the handshake flop behind
it with a cycle to spare. With both resets asserted together, the same length
applies. ``clu_ready`` and ``out_valid`` stay low while the core is in reset and
``ring_out_valid`` stays low while the ring is.

Clocks and modes
================

.. table:: Clocks

   ============ ========= ================================================ =================================
   Clock        Period    Source                                           Registers
   ============ ========= ================================================ =================================
   ``clk_core`` 8.51 ns   ``clk_core`` port through a test clock mux       all but the ring node
   ``clk_ring`` 100 ns    ``clk_ring`` port through a test clock mux       ring node, its side of crossings
   ``clk_scan`` 40 ns     ``clk_scan`` port, selected when ``test_mode``   every register, shift mode only
   ============ ========= ================================================ =================================

Mode ``func`` has ``test_mode`` and ``scan_en`` at 0 and times ``clk_core`` and
``clk_ring``. Mode ``shift`` has both at 1 and times ``clk_scan`` alone. Setup
uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock, with 5%
on-chip variation. Clock gates are ``srp_clock_gate`` wrappers around
``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Scan uses eight chains,
chain 7 for the ``clk_ring`` domain; no chain ends on a synchronizer's first
stage. The chains are first stitched by location, in bands of 40 um, right
after the first global placement. Once the clock tree is built, each chain is
stitched again through the same registers, ending on the same one, a leaf net
at a time with the nearest leaf next. A hop between two registers of one leaf
sees almost no skew, so hold repair leaves most hops alone: the hold cells at
the clock-tree stage fell from 1,699 to 869 (run 17).

.. table:: Port budgets at the slow corner, against the mean register clock arrival

   ============================= ======= ================== =============
   Ports                         Edge    Mode               Budget
   ============================= ======= ================== =============
   ``smp_*``                     west    func               input 3.8 ns
   ``clu_valid``, ``clu_data``   north   func               input 5.5 ns
   ``clu_ready``                 north   func               output 5.5 ns
   ``out_valid``, ``out_data``   east    func               output 3.4 ns
   ``out_ready``                 east    func               input 4.3 ns
   ``ring_*``                    south   func               40 ns each way
   ``scan_in*``, ``scan_out*``   south   shift              16 ns each way
   functional ports, resets      all     shift              16 ns each way
   ============================= ======= ================== =============

The scan budgets are 40% of the ``clk_scan`` period, as for the ring. In shift
mode the tester drives the functional inputs and resets like scan data, so
they get the same budget against ``clk_scan``. The implementation SDC carries
both modes at once, with the shift budgets added to the functional ones, so
that hold repair sees the shift paths from the ports too (run 11 missed hold
by 0.075 ns from ``ring_in_valid`` for want of them). Every
port is driven by ``sg13g2_buf_4`` and every output loads 20 fF.

Each data port has one buffer, which stands at its pin: the chip sees one
cell's input at each input pin and is driven from the edge at each output.
The flow puts the buffers there after global placement and makes the port
nets dont_touch, so that no repair adds a cell between pin and buffer; the
floorplan check holds each buffer within 60 um of its pin. Run 13, without
this, left a 249 fF port net on ``scan_in[4]``, which a timing model can hold
only as one lumped capacitance.

Every data pin is held to a transition time of 1.5 ns at every corner, in
the implementation and sign-off constraints of both levels. The library's
delay tables end at a 2.51 ns edge, and their last span runs from 1.26 ns,
so a limit at the end of the tables would let a weak gate on a long net be
timed from that coarse span. 1.5 ns is under a fifth of the clock period,
and a slower edge is mended by sizing or buffering its driver. Release 1.2,
which had no limit of its own, left 28 pins over 1.5 ns at the slow corner,
the worst at 1.86 ns on an ``sg13g2_xnor2_1`` output (run 21, read on
sign-off's parasitics). Clock pins keep their own, tighter limits.

Clock tree and skew schedule
----------------------------

The ``clk_core`` tree is rooted at the spine centre and fed from the south pin.
Register insertion delay is at most 3.0 ns at the slow corner, and skew within
a domain at most 0.6 ns. The twenty clock pins of the ten macros form the
group ``sram_early``, planned 1.25 ns before the mean register arrival. The
SRAM's clock-to-output is 6.6 ns at the slow corner, so the read path gains
1.25 ns. The same offset pays for most of the macros' input hold of up to
1.0 ns (``A_DIN``, ``B_ADDR``): with the group's 0.15 ns tolerance and 0.3 ns
of register skew, 1.0 ns would leave -0.26 ns, 1.3 ns +0.04 ns and 1.25 ns
-0.01 ns, which hold repair makes up. The write and address paths into the
macros give up the same 1.25 ns.

The offset cannot be larger. The lines are as fast as buffers every 450 um
make them, and the FIFO pair's line, the longest at about 1.4 mm, arrives
about 0.3 ns after the bank lines. Once the delay buffers ahead of late clock-gate branches came
out, the register mean came 0.17 ns earlier, and a register root delay that
would take the group's mean to a 1.3 ns plan puts the latest register past
3.0 ns (3.012 ns, late, on run 36's placed tree). At sign-off run 36's
group read 1.147 ns early, 0.153 ns from a 1.3 ns plan.

That budget was worked at the slow corner. The first plan also kept the
registers that drive macro pins within 0.1 ns of the mean, but the tree
builder does not place them so (91 of 414 were outside in run 11), and the
fast corner, where the lines and the register tree scale differently, left the
FIFO's ``A_DIN`` pins only 0.05 ns of hold. The design therefore protects the
macro input hold directly. Hold repair works to a margin of 0.15 ns, the
group's tolerance, on every path, and the project's ``macro-hold`` check reads
sign-off's layout and extraction at the slow and fast corners in both modes
and fails if any macro input pin has less than 0.15 ns of hold slack. The
spread of the macro-driving registers is still reported, as ``macro_drivers``,
but not judged. In shift
mode both trees carry ``clk_scan``, so the ``clk_ring`` tree is built to the
``clk_core`` register mean arrival.

The tree builder is given ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``, with ``sg13g2_buf_4`` for its leaves and no dummy loads.
It still builds the branches under the clock gates from its largest buffer,
so every tree buffer below the trunk is then taken to the smallest size that
keeps the slew at its loads within 0.14 ns (the bottom level, which drives
registers and clock gates, down to ``sg13g2_buf_2``) or 0.10 ns (the level
above, down to ``sg13g2_buf_8``) at the slow corner. In release 1.1 every
tree buffer was an ``sg13g2_buf_16`` and the tree drew 15.9 mW of the
workload's 85.7 mW; sized so, it drew 7.3 mW in run 18. A smaller level
above the leaves made the latest register 0.1 ns later (run 17).

The wire from each clock pin's buffer to its mux, up to 1.1 mm long, is
routed at double width and spacing. At the default rule run 18 routed the
``clk_core`` one with a detour, and its 0.43 ns edge at the mux made every
``clk_core`` arrival 0.17 ns later. A second buffer halfway along did not
help, since the half next to the mux then detoured to 1.45 mm (run 20). The
router's incremental pass cuts a wire of double width wherever it reroutes
nearby, without an error (run 19), so the ECO routes these three wires afresh
in each of its passes. The spread of the register arrivals also grew by about
0.17 ns from the placed tree to the routed one in runs 16 and 18, most of it
below the mean, so a leaf whose registers all arrive over 0.17 ns before the
mean on the placed tree gets a small buffer ahead of it.

The tree builder balances the registers and clock gates only, since the SRAM
clock pins are taken off the net before it runs. It leaves the root of each
gated branch with 16 loads, so every clock net over the library's fanout
limit of 8 is then shared among copies of its buffer, each placed at the
centre of its loads. It also hangs some registers on nets of the tree's upper
levels, beside the clock buffers that those nets drive: such a register
arrives a stage early, and one far from the net's driver gets a slow edge
(159.1 ps at the typical corner in run 13, against the limit of 150 ps). Each
gets a buffer of its own beside it, sized with the bottom level. A net whose register pins see
over 0.18 ns of estimated slew at the slow corner is shared between two
copies of its buffer, unless a clock gate drives the net before it, whose
weak output the copy's wire would load. Buffer inputs are not judged, since
copies hung on the level above delayed whole subtrees (run 14). The tree
builder also puts a chain of delay buffers ahead of the root of the ungated
registers to meet the gated branches; they are taken out one at a time while
the latest register arrives earlier and the spread does not grow (two of four
in run 14, which brought the latest register from 3.09 to 2.90 ns, estimated
at the clock-tree stage). Delay buffers ahead of clock-gate branches whose
registers all arrive late come out too, as section Derivative srp256
describes. The ECO judges register clock pins again on
extracted wires at 0.18 ns at the slow corner, which is the 150 ps typical
limit at the 0.83 ratio of a wire-made edge between the typical and slow
corners, and mends them the same way. Each facing pair of macros gets a
buffered line of its own from the ``clk_core`` mux, ahead of the register tree's root
buffer, with a ``sg13g2_buf_8`` at the mux and a ``sg13g2_buf_16`` every
450 um after it, and small buffers ahead of the line bring its pins to the
planned arrival. Taken from the root buffer's output, the lines arrived
1.10 ns before the register mean (run 11). With five ``sg13g2_buf_16`` inputs
on the mux they arrived 1.215 ns early, but the mux's load delayed every
register by about 0.3 ns, to an insertion delay of 3.08 ns (run 12), hence
the smaller first buffers. The ``clk_ring`` root gets small buffers in the
same way until its registers, under ``clk_scan``, arrive at the ``clk_core``
register mean. The offsets are measured on the placed tree at the slow corner,
midway between early and late arrival as the clock report judges them, so the
routed figures of the schedule can differ from the plan by the wire
difference (runs table). Late arrivals alone count the 5% derate on the whole
path, about 0.06 ns more on the register tree than on the lines, and lines
trimmed on them came out late (runs 13 and 15). A line with no trim is as
fast as it can be made; the bare lines reached the SRAMs 0.15 to 0.21 ns
(banks) and 0.46 ns (FIFO pair) after the plan on run 15's placed tree. The
registers are then delayed instead: an ``sg13g2_buf_16`` at a time goes in
after the register root buffer, which every register shares and no line
does, while that brings the group's mean toward the plan and the latest
register, late and estimated, stays within 3.0 ns. The ECO measures the
schedule again on extracted wires, puts trims in or takes them out, and lets
lines with trims aim up to 0.1 ns early for a late line without any.

.. table:: Timing budget at the slow corner

   ============================================ ============================================ ===========================
   Path                                         Budget                                       Plan
   ============================================ ============================================ ===========================
   SRAM read to capture register                8.51 + 1.25 - 0.26 - 6.63 x 1.05 - setup     about 2.25 ns of wire
   Register to macro input, hold                1.25 - 0.15 - 0.1 + 0.33 - 1.0 - 0.05        +0.28 ns, -0.01 worst skew
   Cluster port to register, register to ready  8.51 - 5.5 - 0.26 = 2.75 ns                  register at the pin
   Coverage loop                                one cycle                                    lookup, select, write back
   Crossbar, capture to lane register           one cycle                                    700 um of wire, 8:1 select
   ``out_ready`` to the output registers        8.51 - 4.3 - 0.26 = 3.95 ns                  enables only
   ============================================ ============================================ ===========================

Implementation
==============

Pipeline
--------

.. table:: Stages from an accepted cluster to its first word

   ===== ===================== ========================================================
   Edge  Stage                 Unit
   ===== ===================== ========================================================
   0     port register         ``srp_cluster_queue``
   1     queue head            ``srp_cluster_queue``, bypassed when empty
   2     window                ``srp_window_expander``: clip, mask, window check
   3     coverage              ``srp_coverage``: lookup, select, update, job push
   4     header queue          ``srp_packer``, bypassed when empty; word count
   5     output word           ``srp_packer``
   6     FIFO write register   ``srp_out_fifo``
   7     FIFO read address     ``srp_out_fifo``; the macro is written at this edge
   8     macro read            ``srp_out_fifo``; read-ahead buffer bypassed when empty
   9     read capture          ``srp_out_fifo``
   10    output register       ``out_valid`` high
   ===== ===================== ========================================================

The read path from a beat to the packer is: address generator beat register,
bank read address register, macro read, bank capture register, crossbar lane
register, lane buffer. The lane buffer holds 16 samples for each of the eight
lanes, and the address generator takes a credit for each lane sample it
requests. A cycle model of the 5 x 5 walk sustained one word per cycle from
12 samples when the window's first column is even, but an odd first column
cost one cycle per event in the RTL, since the lane that appears in every
group frees its credits late. Sixteen samples cover both.

Units
-----

.. table:: Units

   =========================== ===========================================================
   Module                      Job
   =========================== ===========================================================
   ``srp``                     top: ports, clock muxes, reset synchronizers, wiring
   ``srp_pkg``                 parameters and types, ``EVENTS_IN_FLIGHT``
   ``srp_sample_in``           port registers, write period, depth, parity, bank writes
   ``srp_bank`` x 8            SRAM wrapper, read address register, capture register
   ``srp_cluster_queue``       port register, 32-entry queue, expired bits, ``clu_ready``
   ``srp_window_expander``     clip, crystal mask, window check
   ``srp_coverage``            event slots, one-cycle select and update, job and header push
   ``srp_address_gen``         job queue, group walk, beats, age check, lane credits
   ``srp_crossbar``            capture to lanes, parity check
   ``srp_packer``              header queue, lane buffer, output words, FIFO writes
   ``srp_out_fifo``            two macros as 512 x 64, read pipeline, read-ahead buffer
   ``srp_ring_node``           frames, registers, status counters' ring side, crossings
   ``srp_sram_2p512x32``       wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   ``srp_sram_2p1024x32``      wrapper of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (``srp256`` banks)
   ``srp_clock_gate``          wrapper of ``sg13g2_slgcp_1``
   ``srp_clock_mux``           test clock mux
   ``srp_sync``                two-flop synchronizer
   ``srp_reset_sync``          reset synchronizer, bypassed in test mode
   =========================== ===========================================================

Sizing
------

A slot holds 64 four-bit sample counts, the tag, the sample time, a valid bit
and its LRU rank, about 275 flops against the 85 of the first plan, because
the counts replace a one-bit coverage map. With 8 slots the first placement
counted 39,101 placed instances without tie, fill and decap cells (run 02),
and the coverage stage alone was 13,500 cells of the synthesized netlist. The
instance count falls as the slots are removed, so ``EVENTS_IN_FLIGHT`` is set
to its floor of 4, the value that comes nearest the planned 29,000.

RTL freeze
----------

The RTL is frozen at commit 8cfe1b7, with ``EVENTS_IN_FLIGHT`` = 4. At that
commit synthesis gives 554,668 um2 of standard cells (ABC's buffers removed)
and 1,506,501 um2 of macros, which at 52% sets the core to 1746.24 x
2271.78 um, and placement counts 34,286 instances without its 6,588 tie cells
(run 07). The floorplan script sets the core and die to these figures, so a
later synthesis setting cannot move the outline, and the utilization check
still computes 52% from the frozen RTL's synthesized area. A later RTL change
needs a reason from a report, a review finding or a failing test, and is
listed in the runs table.

Floorplan
---------

The die is 1.3 times as tall as it is wide, at 52% starting utilization,
counted as (synthesized standard-cell area + macro area) / core area. Each
macro is 685.5 x 219.8 um with its signal pins on one long edge (Metal2) and
its supplies on Metal4. Macros are placed R0 or MX only, in facing pairs whose
pin edges share a 100 um logic channel. The west column holds banks 0 to 3,
30 um in from the core edge, because the 233 west pins need about 112 um of
edge at a 0.48 um pitch, more than one channel mouth. The east column holds
banks 4 to 7 and, at the south, the FIFO pair. A spine of 345 um between the
columns holds the crossbar at its centre and the packer from there to the
south. Every channel opens on the spine. Samples enter at the west channel
mouths, clusters over the spine's north end, the output stream leaves at the
FIFO channel's east mouth, and the ring, clocks, resets and test ports sit
over the spine's south end.

The macro stack is 1,659 um tall in a core of 2,272 um, so a band of about
600 um across the whole width lies north of it. The placer fills that band
from the cluster pins outward, in the order of the data flow: the cluster
queue and the window expander over the spine's north end, the coverage stage
west of them, and the address generator where the band meets the spine, at
the mouths of the upper channels. The packer, about a third of the cell area,
fills the spine and the space west of the FIFO pair, where the west column
has no macros. The placement picture coloured by unit (``runs/srp_units.png``)
shows this. The band's north-east and north-west corners stay empty, because
the outline is set by the 52% utilization and the 1.3 aspect ratio, not by the
logic, and no pin or macro pulls cells there. The coverage loop stays inside
the band (coverage, expander and address generator side by side), and only the
bank read requests and the read data cross the channel mouths.

The grid has Metal1 rails, Metal5 horizontal straps over the macros that cross
their Metal4 supply pins, and TopMetal1 vertical straps, which are the block's
supply pins. Metal5 straps over the cell area left every band between two
straps as a Metal1 channel that the grid generator could not repair (run 01),
so the rails reach TopMetal1 through stacked vias and Metal5 in the cell area
is left to signals. Nothing is drawn on TopMetal2, which belongs to the chip grid. Signals
route on Metal1 to Metal5. Static drop is at most 3% per rail.

Derivative srp256
=================

Some detectors need longer than the base's 4.36 us to form a trigger. For
them the derivative ``srp256`` keeps 256 sample periods, 256 x 34.04 ns =
8.71 us of history, in eight bank macros of twice the depth. It is a second
level of the same design, with the same top module ``srp`` and the same RTL
files. One define, ``SRP_PERIODS``, sets the number of periods: 128 when it is
not given, 256 for the derivative. The derivative's design file
(``designs/srp256.json``) passes the define to synthesis, the testbench and
sign-off, and its sign-off configuration is ``signoff/srp256.toml``. Without
the define, synthesis must give the base's netlist unchanged, with the same
cells and the same instance and net names.

Function, clocks, modes, port budgets, pin edges, targets and the acceptance
rule are the base's. So are the SRAM word, the data word, the coverage rules,
the queue depths, the pipeline with its 10 cycles to the first word and 27
cycles per 5 x 5 event of four samples, the output FIFO, and every port and
register that this section does not name. What changes follows from the
number of periods, mostly through the sample time, which is 8 bits wide
instead of 7.

.. table:: Figures that follow from the number of periods

   ================================================ ========================== ==========================
   Figure                                           ``srp``                    ``srp256``
   ================================================ ========================== ==========================
   sample periods                                   128                        256
   history                                          4.36 us                    8.71 us
   sample time (ports, slots, headers)              7 bits                     8 bits
   bank macro                                       512 x 32                   1024 x 32
   bank word address of beat ``k``, period ``p``    ``{p[6:0], k[1:0]}``       ``{p[7:0], k[1:0]}``
   age of period ``p``                              ``(W - p) mod 128``        ``(W - p) mod 256``
   ``smp_time`` after ``p`` without a break         ``(p + 1) mod 128``        ``(p + 1) mod 256``
   age rewritten in the next period                 127                        255
   largest depth ``D``                              127                        255
   ``MAX_AGE`` bits                                 6:0                        7:0
   ``MAX_AGE`` after reset                          120                        248
   largest ``max_age``                              126                        254
   age of a cluster ``k`` periods ahead of ``W``    ``128 - k``                ``256 - k``
   beat read address for sample ``s``               ``{(t+s) mod 128, col}``   ``{(t+s) mod 256, col}``
   ================================================ ========================== ==========================

Ports and output words
----------------------

The sample time takes one more bit on both input ports. In the cluster word
it stays at the bottom, so every other field sits one bit higher than in the
base.

.. table:: Ports that change

   ==================== ===== ====== ========== ===========================================
   Port                 Dir   Width  Clock      Use
   ==================== ===== ====== ========== ===========================================
   ``smp_time[7:0]``    in    8      clk_core   period number, read on the ``smp_first`` beat
   ``clu_data[26:0]``   in    27     clk_core   cluster word
   ==================== ===== ====== ========== ===========================================

.. table:: Cluster word ``clu_data[26:0]`` in ``srp256``

   ======= ============== ===========================================
   Bits    Field          Meaning
   ======= ============== ===========================================
   26:18   tag            event tag, wraps at 512
   17:15   samples - 1    ``n - 1``, one to eight samples
   14      window         1: 5 x 5, 0: 3 x 3
   13:11   column         centroid column, 0 to 7
   10:8    row            centroid row, 0 to 7
   7:0     time           sample time ``t`` of the first sample
   ======= ============== ===========================================

In both headers the sample time grows by one bit into the zero bits below it.
The event header's other fields stay where they are, and every cluster header
field below the time moves one bit lower. Data words do not change.

.. table:: Event header in ``srp256``

   ======= ===================================
   Bits    Field
   ======= ===================================
   63:62   ``2'b10``
   61:53   tag
   52:45   sample time
   44:0    zero
   ======= ===================================

.. table:: Cluster header in ``srp256``

   ======= ===================================================
   Bits    Field
   ======= ===================================================
   63:62   ``2'b11``
   61:53   tag
   52:45   sample time
   44      flag: the sample range failed the window check
   43      window (1: 5 x 5)
   42:40   centroid row
   39:37   centroid column
   36:34   samples - 1
   33:26   number of data words that follow (0 to 128)
   25:0    zero
   ======= ===================================================

Storage
-------

Each bank is one ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` of 1024 words, behind
the wrapper ``srp_sram_2p1024x32``, and ``srp_bank`` picks the wrapper from
the number of periods. The macro has the 512 x 32's pins, apart from
``A_ADDR`` and ``B_ADDR``, which have 10 bits. It measures 685.49 x 385.37 um
and has its 380 signal pins on one long edge, like the 512 x 32. At the slow
corner it reads in 7.30 to 7.71 ns (7.47 to 7.53 ns with a clock edge of 0.10
to 0.15 ns and 10 to 35 fF of load), about 0.85 ns later than the 512 x 32.
Its setup and hold tables are those of the 512 x 32. The output FIFO keeps
its two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, since the output rate does
not change.

Readable window and registers
-----------------------------

The rules of section Readable window hold with the figures of the table above.
A period is readable when ``1 <= age <= min(max_age, D)``, and ``max_age`` is
at most 254, because age 255 is rewritten within the next period, as age 127
is in the base.

A value above 254 written to ``MAX_AGE`` is stored as 254. A ring reset
returns the core's copy to 248, and a mixed capture above 254 is used as
254. The reset value of 248 keeps the base's look-ahead. A cluster ``k``
periods ahead of the write period has age ``256 - k``, so at 248 every cluster
up to seven periods ahead is flagged, as 120 does out of 128 in the base.

The depth ``D`` counts to 255. If it stopped at 127, as in the base,
``min(max_age, D)`` could never exceed 127, so every cluster older than 127
periods would be flagged and sent with its headers and no data words, and the
derivative would read no further back than the base (row D1 of the design
review).

While ``smp_time`` counts up, the age of a waiting queue entry, window
register or job passes through 255 before it wraps, because ``max_age`` is at
most 254, so its sticky expired bit catches any wait of more than 256 periods.
A break expires them as in the base. The coverage slots keep an 8-bit
sample time, and a hit still needs the tag and the time to match. The compare
is one bit wider, and the coverage loop still closes in one cycle.
``EVENTS_IN_FLIGHT`` stays 4.

The usable trigger latency at the default ``max_age`` of 248 is given for
each window size and sample count in section Usable trigger latency.

Floorplan
---------

The derivative keeps the base's organization: a west column of banks 0 to 3
in two facing pairs, 30 um in from the core edge, an east column of banks 4
to 7 and, at the south, the FIFO pair, and the spine between them with the
same order of units. Pins stay on the same edges. The outline follows from
the level's own synthesis in the same way as the base's: 562,994 um2 of
standard cells (ABC's buffers removed) and 2,414,639 um2 of macros at 52%
and an aspect of 1.3 give a core of 2098.56 x 2729.16 um (51.99%) in a die of
2118.72 x 2751.84 um, 5.83 mm2 against the specification's ceiling of
5.90 mm2. ``flow/levels/srp256.mk`` holds these figures, and the floorplan
check holds the core to them and the die to the ceiling.

.. table:: Macro placement in ``srp256`` (lower-left corners, um)

   ===================================== ========= =======================================
   Macros                                x         y (orientation)
   ===================================== ========= =======================================
   banks 0 to 3 (west column)            40.32     574.56 MX, 1060.08 R0, 1466.64 MX,
                                                   1952.16 R0
   banks 4 to 7 (east column)            1422.72   the same as banks 0 to 3
   FIFO low, FIFO high (east column)     1422.72   11.34 MX, 331.38 R0
   ===================================== ========= =======================================

The bank channels are 100 um wide and the pairs 20 um apart, so the west
column is 1.76 mm tall and the east column 2.32 mm. The spine is 698 um wide,
twice the base's, and the band north of the macros is 0.40 mm deep against
the base's 0.61 mm. With the wider spine the placer keeps the cluster queue
and the coverage stage in the spine's north half, about 400 um below the
cluster pins, and leaves the band nearly empty. Each 1024 x 32 macro gets 34
Metal5 straps over its supply pins, each 512 x 32 gets 20, as in the base.

Clock tree and skew schedule
----------------------------

The tree is built as in the base, with the clock mux and root at the spine's
centre, fed from the south ``clk_core`` pin, and the twenty macro clock pins
on buffered lines of their own from the mux. The 1024 x 32 macro reads about
0.85 ns later, but the offset of ``sram_early`` cannot grow to pay for it:
the lines are already as fast as buffers every 450 um make them, and the
register tree is trimmed to arrive the offset after them, so every extra
picosecond of offset is a picosecond of insertion delay. The die is 0.46 mm
taller, the longest lines are 1,585 um (1,369 um in the base) and the
register tree spreads over the larger core, so ``sram_early`` is planned 1.15 ns before the
register mean, not the base's 1.25 ns. The read path then keeps
8.51 + 1.15 - 0.26 - 7.5 x 1.05 - setup, about 1.4 ns at the group's mean,
so the bank read-capture registers stay in the channels under the macro
pins. The macros' input hold, most of which the base's 1.25 ns pays for, is held
by hold repair to the schedule's 0.15 ns tolerance and by the macro-hold check.
The offset limit of 1.5 ns holds for every macro clock pin, and the skew
schedule lists each pin's offset.

On the placed tree (run 22) the tree builder's balancing made the registers behind
clock gates the latest, at 3.26 ns at the slow corner, behind up to six of its
delay buffers, while the ungated registers arrived near the mean. The flow
takes out, after the tree, every delay buffer whose registers all arrive more
than 0.12 ns after the mean and none more than 0.05 ns before it, the latest
branches first. On the placed tree this brought the registers to 2.45 to
2.78 ns before the macro lines were added, and the latest register, late, to
3.05 ns with the lines on the mux, against 2.96 ns for release 1.2's base at
the same point. Routed, the base's latest register came 0.11 ns below that
estimate (run 21). The lines of the two northern groups and the FIFO pair,
1,418 to 1,585 um long, cannot reach the plan and arrive up to 0.13 ns late,
so the group's mean is 0.10 ns from its plan on the placed tree. The base's
tree takes the same step, since without it the base's latest register
arrived at 3.126 ns at sign-off (run 35).
