=====================================================
Global route overflow and supply markers
=====================================================

These runs took the placed design of bf7269f through the tree, global and
detailed routing, with the flow as it stood before 30e7b72. They decided the
grid changes of 30e7b72 and the layer reserve of ec0f439.

Supply markers
==============

The first detailed route ended with 642 markers. 418 were on the supply nets
alone::

  390 Metal Spacing   M8   VSS and VDD    (4.766, 7.040) - (4.954, 7.075)
   28 Cut Spacing     V8   VSS            (12.375, 125.840) - (12.395, 125.895)

Each M8 strap ran 35 nm above the M8 pad of a via stack of its own net, where
the spacing table asks for 40 nm. Centring the strap in the gap between the
two rails (offset 0.365 to 0.40 um) leaves 70 and 80 nm, and the router
reports no supply marker since.

The other 224 markers are a short and an end-of-line marker for each of the
112 pins on the notch's two edges, against the notch, which the router takes
for an obstruction. The sign-off routing check reads the same DEF and finds
none (``router_violations`` 0), so these are left.

Overflow
========

Overflow is counted against the capacity left after the layer reserve, on
the router's own scale (GRT-9010).

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Where
   * - Stock reserve of 25% on M2 to M7
     - 334
     - M6 over the lower macro row, and the zone's lower left
   * - 10% on M5 to M7, which alone cross a macro
     - 95
     - the zone's lower left
   * - Chains walked by leaf (more scan wire)
     - 150
     - the zone's lower left, x 54 to 78 um
   * - M6 straps over the SRAMs at 6.48 um rather than 2.16 um
     - 51
     - the zone, x 72 to 84 um
   * - b45a8f8 with clock gate copies
     - 33
     - the zone, at x 80 and 84 um

The congestion report showed horizontal capacity over t2_w0 of 6 tracks a
gcell edge against 28 elsewhere: the SRAM blocks M1 to M4, and the macro
grid's M6 straps took a third of M6. Spacing them at 6.48 um removed that
spot. The last 33 edges lie in the region table's zone, each one track over,
in the gcell columns under the M9 straps (x 79.8 and 83.8 um), whose via
stacks cut horizontal capacity from 28 to 13 to 19 tracks. The router stops
there with every edge still holding free tracks, and detailed routing closes
in 5 rounds with no marker but those of the notch. These 33 edges stand, and
detailed routing was started with them.

Not tried: a lower reserve on M2 to M4, and a smaller via stack under the
M9 straps, which would weaken the grid that the drop analysis already finds
short.
