==========================================
r01: first synthesis, sizing and outline
==========================================

Run from commit 9b17f8b (first full RTL), repeated at fcf8f77 with the same
outcome, with ``make synth floorplan`` (ORFS synthesis with ``ABC_AREA = 1``
against the slow library, then the floorplan stage).

Cell count
==========

Synthesis gives 76,594 cells, of which about 39,300 are ABC buffers that the
floorplan stage removes (``RSZ-0026 Removed 39327 buffers``). Without them:

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - Logic
     - 34,324
     - 336,109
   * - Flops (scan-ready ``sg13g2_dfrbpq_1``)
     - 3,065
     - 150,151
   * - Clock gates (``sg13g2_slgcp_1``)
     - 2
     - 62
   * - Tie cells after buffer removal
     - 3,983
     - 28,907
   * - SRAMs (two single-port, three two-port)
     - 5
     - 611,390

The logic is 16% above the plan's estimate of about 32,000 cells and
420,000 um2. The edge filter alone is about 6,800 cells, because its eight
14 x 8 multipliers map to about 600 cells each.

Choice of COMPONENTS
====================

We kept ``COMPONENTS = 3``. Two components would remove one basis SRAM and six
multipliers (about 4,000 cells), which brings the count nearer 32,000 cells
but leaves four SRAMs, while the requirements fix five. Four components would
add a sixth SRAM. So three is the only value that keeps five SRAMs, and its
count (37,400 cells before placement, 45,200 placed with scan, ties and
repair buffers) is within the specification's ceiling of 64,000.

Derived outline
===============

Starting utilization is counted as standard-cell area plus SRAM area over
core area, at the floorplan (after buffer removal):

* (514,887 + 611,390) um2 / 0.46 = 2.449 mm2 of core.
* Width = sqrt(2.449 mm2 x 1.4) = 1851.36 um (on the 0.48 um site grid),
  height = 1323.00 um (350 rows of 3.78 um).
* Die 1870.56 x 1338.12 um (2.503 mm2), with margins of 9.6 um east and west
  and 7.56 um north and south.

The floorplan log confirms it::

    [INFO IFP-0102] Core area:                      2449349.280 um^2
    [INFO IFP-0104] Effective utilization:                0.460
    floorplan: core 1851.36 x 1323.00 um, utilization 46.0%
    floorplan: south band 317.52 um, west channel 292.26 um

The west channel is what the middle row leaves: 1851.36 - 416.64 - 416.64 -
685.49 - 2 x 20 um gaps, less the keep-outs, which gives 292 um. That is wider
than the plan's 211 um because the cells came out larger, so the channel
carries its traffic with room to spare (see r02).
