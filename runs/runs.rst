=========
Run table
=========

Each row is one run that decided something, in the order they were made. WNS
and TNS are setup at SS with 5% OCV and 30 ps uncertainty, hold is at FF;
placed figures use ideal clocks and are estimates. Overflow and DRC need
global and detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 8 14 9 7 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis, N = 13
     - fct_port
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,459 cells
   * - port placement, N = 13
     - fct_port
     - placement
     - +218.8
     - 0
     - -20.4
     - n/a
     - n/a
     - 8,185 cells
   * - port placement, N = 12
     - fct_port
     - placement
     - +229.8
     - 0
     - -19.6
     - n/a
     - n/a
     - 7,591 cells
   * - top placement, N = 13 partition
     - fct_top
     - placement
     - +171.3
     - 0
     - +11.3
     - n/a
     - n/a
     - 3,155 cells
   * - top placement, N = 12 partition
     - fct_top
     - placement
     - +199.8
     - 0
     - +15.3
     - n/a
     - n/a
     - 3,181 cells
   * - first bench on the RTL
     - fct_top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 of 11 runs pass
   * - bench after the store fix
     - fct_top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10 of 11 pass
   * - bench, worst skew phase
     - fct_top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 of 11 pass
   * - clock tree trial
     - fct_port
     - clock tree
     - +0.26
     - 0
     - n/a
     - n/a
     - n/a
     - 11,048 with tree
   * - first mutants
     - fct_top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30 all, 9 of 20 control
   * - mutants, strengthened bench
     - fct_top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 all, 16 of 20 control
   * - mutants, strengthened bench
     - fct_port
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24 of 30 all, control passed
   * - mutants, steering run added
     - fct_port
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 all, 16 of 20 control
   * - clock tree, register files on leaf nets
     - fct_port
     - clock tree (stopped)
     - n/a
     - n/a
     - over 12,000 hold buffers, RSZ-0060
     - n/a
     - n/a
     - n/a
   * - clock tree, own buffer, HB delay cells
     - fct_port
     - global route
     - +21.8
     - 0
     - 7,681 hold cells
     - 0
     - n/a
     - 9,664 after the tree
   * - full run, chains by clock leaf
     - fct_port
     - GDS
     - +63.3
     - 0
     - 4,298 hold cells, 0 misses
     - 0
     - 0
     - 9,319 routed, 45.2%
   * - full run on the routed partition's views
     - fct_top
     - GDS
     - +1.5
     - 0
     - 13 misses (flow report)
     - 0
     - 0
     - 30,966 cells

   * - second pass, DR-24 to DR-27 fixed, new grid
     - fct_port
     - GDS
     - +35.2 (sign-off)
     - 0
     - +3.4 (sign-off, both modes)
     - 0
     - 0
     - 9,271 routed, 45.2%
   * - second pass on the partition's views
     - fct_top
     - GDS
     - 0.0 (lockups borrow)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 30,895 cells
   * - third pass, frozen RTL, 15% slew margin
     - fct_port
     - GDS, SIGNOFF PASS
     - +43.1 (sign-off)
     - 0
     - +6.8 (sign-off, both modes)
     - 0
     - 0
     - 9,336 routed, 45.3%
   * - third pass on the partition's views
     - fct_top
     - GDS, sign-off without drc
     - 0.0 (lockups borrow)
     - 0
     - +3.7 (sign-off, both modes)
     - 0
     - 0
     - 31,031 cells
   * - third-pass top after its hold swap
     - fct_top
     - GDS, SIGNOFF OPEN (drc tool row only)
     - 0.0 (lockups borrow)
     - 0
     - +3.7 (sign-off); flat +2.1
     - 0
     - 2,519 M4.W.3 (tool row)
     - 31,031 cells
   * - trial at the 48% outline, third-pass RTL
     - fct_port
     - global route
     - +33.0
     - 0
     - n/a
     - 0
     - n/a
     - 9,310 at global route, 47.8%
   * - fourth pass
     - fct_port
     - GDS, sign-off
     - +44.3
     - 0
     - +6.2
     - 0
     - see record
     - 9,347 routed, 47.8%
   * - fourth pass on the partition's views
     - fct_top
     - global route
     - 0.0 (lockups borrow)
     - 0
     - n/a
     - 0
     - n/a
     - 3,204 synthesized
   * - release 1.0, second attempt (17932cd)
     - fct_port
     - GDS, sign-off
     - +44.3
     - 0
     - +6.2
     - 0
     - see record
     - 9,347 routed, 47.8%
   * - release 1.0, second attempt (17932cd)
     - fct_top
     - routed, final ECO failed
     - 0.0 (lockups borrow); flat -7.3
     - 0
     - +6.7
     - 0
     - not reached
     - n/a
   * - fifth pass (691b1c1, ECO at 9dcca0e)
     - fct_port
     - GDS, sign-off
     - +44.3
     - 0
     - +6.2
     - 0
     - see record
     - 9,347 routed, 47.8%
   * - fifth pass (691b1c1, ECO at 9dcca0e)
     - fct_top
     - GDS, sign-off
     - 0.0 (lockups borrow); flat met
     - 0
     - +4.5
     - 0
     - 3,672 M4.W.3 (tool row)
     - 4,403 placed
   * - release 1.0, third attempt (689e14b)
     - fct_port
     - GDS, SIGNOFF PASS
     - +57.0
     - 0
     - +10.9
     - 0
     - 0
     - 9,373 routed, 48.16%
   * - release 1.0, third attempt (689e14b)
     - fct_top
     - GDS, SIGNOFF OPEN (drc tool row)
     - 0.0 (lockups borrow); flat met
     - 0
     - +3.1
     - 0
     - 3,350 M4.W.3 (tool row)
     - 4,386 placed
   * - sixth pass, derated views (15d8402, top at cad62d6)
     - fct_port
     - GDS, SIGNOFF PASS
     - +57.0
     - 0
     - +10.9
     - 0
     - 0
     - 9,373 routed, 48.16%
   * - sixth pass, derated views (cad62d6)
     - fct_top
     - GDS, sign-off 27 passed, drc tool row open, record stale
     - 0.0 (lockups borrow); flat met, no swap
     - 0
     - +5.3
     - 0
     - 3,700 M4.W.3 (tool row)
     - 4,417 placed
   * - release 1.0 rebuilt on a new machine (650965a)
     - fct_port
     - GDS, SIGNOFF PASS
     - +57.0
     - 0
     - +10.9
     - 0
     - 0
     - 9,373 routed, 48.16%
   * - insertion spacing ECO on it (b3d3c12 and later)
     - fct_port_eco
     - GDS, SIGNOFF PASS
     - +56.7
     - 0
     - +10.8
     - 0
     - 0
     - 9,377 routed, 48.18%
   * - insertion spacing ECO, top kept (b3d3c12 and later)
     - fct_top_eco
     - GDS, SIGNOFF OPEN (drc tool row)
     - 0.0 (lockups borrow); flat met, no swap
     - 0
     - +5.3
     - 0
     - 3,700 M4.W.3 (tool row)
     - 4,417 placed
   * - store headroom layout, averaged data count (RTL of dee19ba)
     - fct_port
     - GDS, SIGNOFF OPEN (die area goal)
     - +58.4
     - 0
     - +6.6
     - 0
     - 0
     - 9,469 routed, 48.15%
   * - store headroom layout, top (RTL of dee19ba)
     - fct_top
     - GDS, SIGNOFF OPEN (die area goal, partition's verdict, drc tool row)
     - 0.0 (lockups borrow)
     - 0
     - +8.1
     - 0
     - 3,444 M4.W.3 (tool row)
     - 4,402 placed
   * - insertion floor layout, make signoff at d2fbe06
     - fct_port
     - GDS, SIGNOFF PASS
     - +18.4
     - 0
     - +4.0
     - 0
     - 0
     - 9,399 routed, 48.19%
   * - insertion floor layout, top (d2fbe06)
     - fct_top
     - GDS, SIGNOFF OPEN (drc tool row)
     - 0.0 (lockups borrow)
     - 0
     - +5.8
     - 0
     - 3,408 M4.W.3 (tool row)
     - 4,366 routed

Area is the synthesized standard-cell area unless the row says otherwise. The
records are
``port-sizing.rst`` (both partition placements and the choice of N),
``store-steering.rst`` (the first bench runs), ``skew-phase.rst`` (the skew
runs), ``top-placement.rst``, ``trial-clock-tree.rst``, ``mutants.rst``,
``partition-clock-tree.rst``, ``partition-route.rst``, ``top-route.rst``,
``scan-and-reset.rst``, ``partition-second-pass.rst``,
``top-second-pass.rst``, ``flat-timing.rst``, ``third-pass.rst`` and
``top-final.rst``, ``outline-48.rst``, ``fourth-pass.rst``,
``release-1.0.rst``, ``fifth-pass.rst``, ``sixth-pass.rst``,
``insertion-spacing-eco.rst``, ``store-headroom.rst`` and
``insertion-floor.rst``.
