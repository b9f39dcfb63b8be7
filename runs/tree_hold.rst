=====================================================
Clock trees, scan order and hold buffers
=====================================================

The first trees were built on the placed design of bf7269f, with the SRAM
clock pins on the register tree but before the scan order and the clock gate
copies below, at 8 threads. Setup was repaired with 10 ps of margin and hold
with 15 ps, then 5 ps, at both corners.

First tree
==========

The core tree reached 6,309 sinks with 1,294 buffers, a latency of 269 to
306 ps and 36 ps of skew. Hold repair then inserted 5,265 buffers at 15 ps of
margin, 4.7% of the cell area, and 3,959 at 5 ps::

  [INFO RSZ-0046] Found 3826 endpoints with hold violations.
         7 |  9 |  5216 |  0 |  +4.6% |  13.192 |  0.000 | u_region.g_entry\[83\].base_q\[15\]$_SDFF_PP0_/SI
  [INFO RSZ-0032] Inserted 5265 hold buffers.

Of the endpoints under 15 ps before repair, 3,638 were scan inputs (SI), 135
SRAM pins and 124 data pins. The chains had been stitched by location before
the tree existed, and 4,658 of the 6,363 links joined flops on different leaf
nets, so each such link saw the skew between two leaves. Of the hold buffers,
3,726 stood in the region table's zone, which rose from 62% to 69% full.

The region table is placed by bit, so the 31 flops behind each entry's clock
gate spread over the whole zone (x 31 to 145 um, y 50 to 111 um for entry
100). Each of the 128 gated trees crossed the zone with 7 to 13 buffers,
1,068 buffers in all.

Fixes
=====

* After the tree, each chain keeps its flops and ends and is walked again
  leaf net by leaf net (``flow/scan_order.tcl``). Links within one leaf net
  rose from 1,705 to 4,863, and chain wire from 15,600 to 27,000 um.
* Before the tree, each clock gate is copied into clusters of at most 8
  flops (``flow/cts_prepare.tcl``), 384 copies in all.
* The hold margin is 5 ps. Sign-off then read +0.07 ps of hold at FF on the
  routed design, so the margin leaves nothing over.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Scan order by leaf
     - With clock gate copies (b45a8f8)
   * - Hold buffers at the tree
     - 3,959 (5 ps margin)
     - 1,622
     - 1,060
   * - Core clock buffers
     - 1,294
     - 1,294
     - 1,041
   * - Core clock wire (um)
     - 67,194
     - 67,194
     - 42,211
   * - Core latency and skew (ps)
     - 269 to 306, 36
     - 269 to 306, 36
     - 227 to 271, 45
   * - Setup slack after the tree (ps)
     - +42.1
     - +14.8
     - +32.2

Global routing repair adds about 650 more hold buffers in each case. The
skew at the port registers stays within the sign-off window (49.6 ps against
53.4 ps at SS on b45a8f8), but with little to spare.
