SRP interface
#############

This is what the SRP shows at its ports and ring registers. Word formats,
the readable window and the coverage rules are given in the specification
(sections Normal operation and Register ring) and are not repeated here. The
derivative level ``srp256`` differs only in the width of its sample time and
of ``MAX_AGE``, as section Derivative srp256 below says.

Ports
=====

.. table:: Ports

   ====================== ===== ====== ========== =============================================================
   Port                   Dir   Width  Clock      Use
   ====================== ===== ====== ========== =============================================================
   ``clk_core``           in    1                 core clock, 8.51 ns
   ``clk_ring``           in    1                 register ring clock, 100 ns, asynchronous to ``clk_core``
   ``clk_scan``           in    1                 scan shift clock, 40 ns, used when ``test_mode`` is 1
   ``rst_core_n``         in    1      async      core reset, active low
   ``rst_ring_n``         in    1      async      ring reset, active low
   ``test_mode``          in    1      static     1 selects ``clk_scan`` for both trees and bypasses the reset
                                                  synchronizers
   ``scan_en``            in    1      clk_scan   scan shift enable
   ``scan_in[7:0]``       in    8      clk_scan   chain inputs, chain 7 for the ``clk_ring`` registers
   ``scan_out[7:0]``      out   8      clk_scan   chain outputs
   ``smp_valid``          in    1      clk_core   sample beat valid
   ``smp_first``          in    1      clk_core   first beat of a period (columns 0 and 1)
   ``smp_time[6:0]``      in    7      clk_core   period number, read on the ``smp_first`` beat
   ``smp_data[223:0]``    in    224    clk_core   bank ``b`` in bits ``28b+27:28b``, even column low
   ``clu_valid``          in    1      clk_core   cluster valid
   ``clu_data[25:0]``     in    26     clk_core   cluster word
   ``clu_ready``          out   1      clk_core   cluster ready, a register output
   ``out_valid``          out   1      clk_core   output word valid, a register output
   ``out_data[63:0]``     out   64     clk_core   output word, a register output
   ``out_ready``          in    1      clk_core   output ready
   ``ring_in_valid``      in    1      clk_ring   ring byte valid
   ``ring_in_data[7:0]``  in    8      clk_ring   ring byte
   ``ring_out_valid``     out   1      clk_ring   ring byte valid, one ``clk_ring`` cycle after the input
   ``ring_out_data[7:0]`` out   8      clk_ring   ring byte
   ====================== ===== ====== ========== =============================================================

Transfers
=========

A cluster is taken at a rising ``clk_core`` edge with ``clu_valid`` and
``clu_ready`` high, and a word leaves at a rising edge with ``out_valid`` and
``out_ready`` high. Once ``out_valid`` is high it stays high, with
``out_data`` unchanged, until the word is taken. ``clu_valid`` may rise and
fall freely, and the cluster on ``clu_data`` may change while ``clu_ready`` is
low. Sample beats have no handshake: every beat with ``smp_valid`` high is
written, or dropped as the specification says.

While ``out_ready`` is low the block goes on taking clusters until its storage
is full, and ``clu_ready`` then stays low. By that time it holds at least 516
output words (one on ``out_data``, four read ahead and at least 511 in the
FIFO) and 35 clusters ahead of the coverage stage. Clusters between the two
wait as cluster headers and read jobs. When none of them has a crystal left to
read, at least seven cluster headers wait there. A cluster that finds all its
crystals already read for its event leaves only its cluster header. For
example, a 3 x 3 cluster of one sample away from the tile edge leaves 11 words
(event header, cluster header and nine data words) and each repeat of it
leaves one, so an empty block with ``out_ready`` held low takes the first
cluster and at least 547 repeats.

After ``rst_core_n`` rises, the first rising ``clk_core`` edge at which
``clu_ready`` is high takes a cluster. ``clu_ready`` rises within 4
``clk_core`` cycles of the release. Beats taken at the first two rising
``clk_core`` edges after ``rst_core_n`` rises are dropped, since the core
leaves reset on the second. The first period that the block numbers is the one
whose ``smp_first`` beat comes at the third edge or later.

Where requests meet
===================

.. table:: Requests on one address or resource

   =============================================== ===================================================================================
   Case                                            Outcome
   =============================================== ===================================================================================
   Read and write of one bank word                 Cannot happen while ``smp_time`` counts up. Reads are limited to ages 1 to
                                                   ``max_age`` (at most 126, and at most 254 in ``srp256``), and a job's age is
                                                   rechecked at each beat, so the write period and the period read never share a
                                                   word. A read that would have been too old is flagged instead. A break in the
                                                   numbering (an ``smp_first`` whose ``smp_time`` is not the previous one plus 1)
                                                   can make the write period equal to a period being read. The words read from
                                                   then on are flagged, as the specification says (section Reading), and their
                                                   data are undefined.
   Overlapping windows of one event                The later cluster reads only crystals whose recorded sample count is below its
                                                   own ``n``, and it reads those with all ``n`` samples. The earlier cluster's
                                                   words come first, since clusters leave in acceptance order.
   Two clusters of one event in consecutive cycles The second sees the first's update.
   More events than slots                          The least recently used event loses its slot. Its next cluster gets a second
                                                   event header and reads its window again. ``EVICTIONS`` counts it.
   Tag reused with another sample time             A different event: it takes its own slot and gets its own event header.
   Tag and sample time reused after a break        A new event. The break freed the old slot, so the cluster gets its own event
                                                   header and, when its sample range is readable, reads its window.
   Full cluster queue                              ``clu_ready`` falls. No cluster is lost or taken twice.
   Full output FIFO                                The packer stops and the queues fill behind it. No word is lost or repeated.
   ``MAX_AGE`` write while clusters flow           The core switches to the new value at one ``clk_core`` edge within 6 cycles of
                                                   the write's last byte. Clusters checked before it use the old value, after it
                                                   the new one. The order between a cluster and the write is otherwise free.
   Status read while counters change               The read returns a snapshot that the core took within the 1 us before the node
                                                   received byte 4 of the frame. All four counters of a snapshot come from one
                                                   ``clk_core`` cycle.
   ``rst_core_n`` during a transfer                Clusters and words inside the core are lost. A cluster offered in the cycle of
                                                   the assertion is not taken. ``out_valid`` falls with the reset.
   ``rst_ring_n`` during a transfer                The frame in transit is lost, and a write whose byte 5 had not arrived is not
                                                   done. The core keeps running with ``MAX_AGE`` at 120 (248 in ``srp256``)
                                                   within 3 cycles.
   ``rst_core_n`` during a status crossing         The ring's status copy is zero within 3 ``clk_ring`` cycles of the assertion.
                                                   A read in those cycles returns any value.
   ``rst_ring_n`` during a ``MAX_AGE`` crossing    The core's copy is 120 (248 in ``srp256``) within 3 ``clk_core`` cycles,
                                                   whatever the core had captured, and a value above 126 (254 in ``srp256``) is
                                                   never used.
   Ring frame for this node during a ring reset    Not acted on, and not forwarded.
   =============================================== ===================================================================================

Ring registers
==============

The register map and frame format are in the specification (Register ring).
A frame with ``hops`` equal to zero is answered by the first node it reaches,
so a chain of nodes is addressed by hop count from the ring master. The done
op (3) tells the master that a node acted on the frame.

Derivative srp256
=================

``srp256`` is the same block with 256 sample periods (8.71 us) instead of 128.
Its sample time has 8 bits on the two input ports and in both headers, and
``MAX_AGE`` has 8 bits as well. Transfers, the storage behind a held output,
the resets, the ring frames and every other port and register are the base's.
The ``ID`` register reads 53525031 at both levels. The full word layouts are
given in the specification (section Derivative srp256).

.. table:: Ports that differ in ``srp256``

   ====================== ===== ====== ========== =============================================================
   Port                   Dir   Width  Clock      Use
   ====================== ===== ====== ========== =============================================================
   ``smp_time[7:0]``      in    8      clk_core   period number, read on the ``smp_first`` beat
   ``clu_data[26:0]``     in    27     clk_core   cluster word, sample time in bits 7:0
   ====================== ===== ====== ========== =============================================================

In the cluster word every field above the time moves one bit up. In the
headers the time grows into the zero bits below it, so the cluster header's
fields below the time move one bit down. Data words do not change.

.. table:: Field positions

   ================ ================= ============ ============
   Word             Field             ``srp``      ``srp256``
   ================ ================= ============ ============
   ``clu_data``     tag               25:17        26:18
   ``clu_data``     samples - 1       16:14        17:15
   ``clu_data``     window            13           14
   ``clu_data``     column            12:10        13:11
   ``clu_data``     row               9:7          10:8
   ``clu_data``     time              6:0          7:0
   event header     time              52:46        52:45
   event header     zero              45:0         44:0
   cluster header   time              52:46        52:45
   cluster header   flag              45           44
   cluster header   window            44           43
   cluster header   row               43:41        42:40
   cluster header   column            40:38        39:37
   cluster header   samples - 1       37:35        36:34
   cluster header   word count        34:27        33:26
   cluster header   zero              26:0         25:0
   ================ ================= ============ ============

The type bits (63:62) and the tag (61:53) of both headers stay where they are.

.. table:: ``MAX_AGE`` at both levels

   ========================================== ============ ============
   Property                                   ``srp``      ``srp256``
   ========================================== ============ ============
   bits                                       6:0          7:0
   value after a ring reset                   120          248
   largest value stored and used              126          254
   ========================================== ============ ============

A written value above the largest is stored as the largest. At the reset
value both levels flag a cluster for a period up to seven periods ahead of the
one being written, since its age is 128 - ``k`` or 256 - ``k`` for ``k``
periods ahead. The usable trigger latency for each window size and sample
count is tabled in the specification (section Usable trigger latency).
