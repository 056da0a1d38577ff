==============================
Partition scan and clock tree
==============================

These runs took the scan-stitched partition through the clock tree and global
routing, on the RTL of commit ca30d0c with the RS decoder edits that made it
readable by Icarus (equivalent logic). They decided how the register files are
clocked, which cells repair hold, how the chains are ordered after the tree and
how much the partition grows from synthesis to routing.

Scan
----

The swap after the floorplan replaced 10,165 DFFHQNx1 with SDFHx1 and the
stitch after global placement made eight chains of 1,270 or 1,271 flip-flops::

    [INFO FLW-0901] Scan swap: 10165 flip-flops swapped, 0 kept off the chains.
    [INFO FLW-0902] Scan stitch: 10165 flip-flops on 8 chains

The first floorplan check failed with 10,165 unconstrained endpoints, all SI
pins left open until the stitch. SI now follows D from the swap until the
stitch, and the check passes. Placement with scan reached a worst slack of
+196 ps (timing-driven global placement) and 44.7% utilization.

Register file clocks
--------------------

The clock pins of the eight register files are taken off the net before the
tree is built and hung on it afterwards. Three ways of hanging them were run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Register file clock
     - Latency at the macro (SS)
     - Hold cells
     - Result
   * - on the root net (search for leaves failed on delay buffers)
     - 2,666 ps
     - 12,060 BUFx2
     - RSZ-0060, stopped
   * - on the nearest register leaf net
     - flops + 58 ps (FF)
     - over 12,000 BUFx2
     - RSZ-0060, stopped
   * - own BUFx4 from one level above the leaf, HB delay cells allowed
     - near its flops
     - 7,681 (7,257 HB4xp67)
     - setup +29.6 ps, hold +13.8 ps

The 25 fF clock pins made each leaf they joined about 58 ps late, which added
to the register files' 50 ps hold time. A buffer of their own, fed one level
above the leaf, keeps them off the leaf nets. The platform's dont-use list bars
every xp cell, the HB delay cells among them; with them allowed for hold
repair after the tree, repair finished where buffers alone had run out.

Chain order after the tree
--------------------------

Chains stitched by location cross clock leaves at almost every other flop, so
the skew between leaves showed up as hold on the SI pins. After the tree, each
chain keeps its flip-flops and its ends and its inner flip-flops are grouped by
leaf. On the same tree, before hold repair (hold at FF, no margin):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Location order
     - Grouped by leaf
   * - leaf changes along chain 0
     - 951
     - 221
   * - SI endpoints with hold below 0
     - 1,810
     - 404
   * - SI endpoints below -20 ps
     - 582
     - 134

Global route and growth
-----------------------

With the location order, global routing of the tree run had no overflow, its
repair added 133 hold buffers and 16 slew buffers, and setup stayed at
+21.8 ps::

    M2   46.89%   M3   48.66%   M4   19.90%   M5   19.99%   M6   4.26%
    [INFO FLW-0009] Clock core_clk slack 21.769

Cell area went from 7,588 um2 synthesized to 8,482 placed with scan (1.12)
and 9,664 after the tree and hold repair (1.27), which put the partition at
50.9% against its 48% ceiling. The outline is now sized with a routed growth
of 1.30 and a placed growth of 1.12, which the floorplan check uses to project
a placed partition to routing.

Not checked in these runs: detailed routing, the shift mode after the tree,
and whether the grouped chains lower the hold cell count by as much as the
endpoint count suggests (the full run gives that figure).
