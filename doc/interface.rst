SRP interface
#############

This is what the SRP shows at its ports and ring registers. Word formats,
the readable window and the coverage rules are given in the specification
(sections Normal operation and Register ring) and are not repeated here.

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
``clk_core`` cycles of the release. A sample beat in the first cycle after the
release may be dropped, because the core leaves reset on the second edge; the
first period that the block numbers is the one whose ``smp_first`` beat comes
after that.

Where requests meet
===================

.. table:: Requests on one address or resource

   =============================================== ===================================================================================
   Case                                            Outcome
   =============================================== ===================================================================================
   Read and write of one bank word                 Cannot happen. Reads are limited to ages 1 to ``max_age`` (at most 126), and a
                                                   job's age is rechecked at each beat, so the write period and the period read
                                                   never share a word. A read that would have been too old is flagged instead.
   Overlapping windows of one event                The later cluster reads only crystals whose recorded sample count is below its
                                                   own ``n``, and it reads those with all ``n`` samples. The earlier cluster's
                                                   words come first, since clusters leave in acceptance order.
   Two clusters of one event in consecutive cycles The second sees the first's update.
   More events than slots                          The least recently used event loses its slot. Its next cluster gets a second
                                                   event header and reads its window again. ``EVICTIONS`` counts it.
   Tag reused with another sample time             A different event: it takes its own slot and gets its own event header.
   Full cluster queue                              ``clu_ready`` falls. No cluster is lost or taken twice.
   Full output FIFO                                The packer stops and the queues fill behind it. No word is lost or repeated.
   ``MAX_AGE`` write while clusters flow           The core switches to the new value at one ``clk_core`` edge within 6 cycles of
                                                   the write's last byte. Clusters checked before it use the old value, after it
                                                   the new one. The order between a cluster and the write is otherwise free.
   Status read while counters change               The read returns a snapshot taken within the last 1 us. All four counters of a
                                                   snapshot come from one ``clk_core`` cycle.
   ``rst_core_n`` during a transfer                Clusters and words inside the core are lost. A cluster offered in the cycle of
                                                   the assertion is not taken. ``out_valid`` falls with the reset.
   ``rst_ring_n`` during a transfer                The frame in transit is lost, and a write whose byte 5 had not arrived is not
                                                   done. The core keeps running with ``MAX_AGE`` at 120 within 3 cycles.
   ``rst_core_n`` during a status crossing         The ring's status copy is zero within 3 ``clk_ring`` cycles of the assertion.
                                                   A read in those cycles returns any value.
   ``rst_ring_n`` during a ``MAX_AGE`` crossing    The core's copy is 120 within 3 ``clk_core`` cycles, whatever the core had
                                                   captured, and a value above 126 is never used.
   Ring frame for this node during a ring reset    Not acted on, and not forwarded.
   =============================================== ===================================================================================

Ring registers
==============

The register map and frame format are in the specification (Register ring).
A frame with ``hops`` equal to zero is answered by the first node it reaches,
so a chain of nodes is addressed by hop count from the ring master. The done
op (3) tells the master that a node acted on the frame.
