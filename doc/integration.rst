============================
Toucan-FCT Chip Integration
============================

1. Design
=========

Toucan-FCT is the 128GFC client transcoder of a storage-over-OTN muxponder.
It is handed to chip integration as one hard block, ``fct_top``, built in
ASAP7 at 1.0625 GHz (941 ps). The block holds four hardened partitions of
``fct_port`` (``u_port0`` to ``u_port3``), one per client, around a spine that
contains the PLL, the clock and reset generation, the APB register file and
the tributary slot mapper. The chip carries two of these blocks for eight
client ports. The ports and registers are specified in the Toucan-FCT
Interface Specification, and the sizes and margins are derived in the
Toucan-FCT Specification.

Coordinates are given in um in the block's own frame, with the origin at the
lower-left corner of its bounding box and the block in R0. They come from the
floorplan that the floorplan script derives from the partition's abstract,
and they change whenever the partition is resized. Every measured figure
in this document comes from the layout of commit d2fbe06
(``runs/insertion-floor.rst``), built by one ``make signoff`` from a clean
checkout with a partition of 149.580 x 153.360 um. This covers the
floorplan, the routed partition and top, their sign-off with IR drop and
power, flat timing, the clock report, the scan and reset simulations and
the hand-off views. A figure that comes from any other run names that run.

1.1 Outline
-----------

The die is a rectangle of 441.720 x 315.360 um (1.401 : 1) with a notch at
the bottom centre for the line framer. Its outline has the eight vertices of
the following table. The core lies 1.08 um inside the outline on every edge
except the two sides of the notch, where the core's edge is the outline's.

======  ========  ========
Vertex  x         y
======  ========  ========
1       0.000     0.000
2       154.602   0.000
3       154.602   78.840
4       287.118   78.840
5       287.118   0.000
6       441.720   0.000
7       441.720   315.360
8       0.000     315.360
======  ========  ========

The main sizes of the outline are given in the following table.

==================================  ===================================
Item                                Size (um)
==================================  ===================================
Die bounding box                    441.720 x 315.360
Notch                               132.516 x 78.840 (0.300 W, 0.250 H)
Spine, as wide as the notch         x 154.602 to 287.118
Partition                           149.580 x 153.360
Channel between stacked partitions  6.456
Lane buffer strip on each side      5.022
==================================  ===================================

1.2 Partitions
--------------

Each partition is placed fixed at the origin of the following table. Its
inner edge meets the spine, and its clock pin lies at the end of that edge
nearest the die's mid-height. The partition's core is 147.420 x 151.200 um,
and once routed it holds 62,816 cells at 48.19% utilization, within 0.3
points of the 48% target.

===========  ===========  ==================  ===========  ===========================
Instance     Position     Origin (x, y)       Orientation  Client pins
===========  ===========  ==================  ===========  ===========================
``u_port0``  lower left   (5.022, 1.104)      R0           ``client0_*``, left edge
``u_port1``  upper left   (5.022, 160.920)    MX           ``client1_*``, left edge
``u_port2``  lower right  (287.118, 1.104)    MY           ``client2_*``, right edge
``u_port3``  upper right  (287.118, 160.920)  R180         ``client3_*``, right edge
===========  ===========  ==================  ===========  ===========================

1.3 Layers
----------

The metal layers are used as in the following table. No signal pin of the
block lies above M7.

======  ===============================================  ====================================
Layer   Partition                                        Spine and block
======  ===============================================  ====================================
M1      cell pins, supply rails                          cell pins, supply rails
M2, M3  signals, M2 supply rails                         signals, M2 supply rails
M4      signals, every pin of the partition              signals, client pins
M5      signals, supply straps, denser straps over the   signals, supply straps, pins on the
        register files onto their M4 supply pins         top edge and the notch
M6      signals, supply straps as the partition's pins   signals, supply straps
M7      not used                                         signals, supply straps in the spine,
                                                         strap pairs onto the partitions' M6
                                                         supply pins
M8      not used                                         VDD and VSS mesh, PLL supply pins
M9      not used                                         VDD and VSS straps under the pads as
                                                         supply pins, PLL rail straps and pins
======  ===============================================  ====================================

1.4 Signal pins
---------------

The signal pins lie in the windows of the following table. Pins on the top
edge and on the notch's top edge are 0.024 x 0.084 um on M5, two tracks
(0.096 um) apart. Each client pin on the left and right edges is placed at the
height of the partition pin that it drives.

========================  ==========================================  =====  ===========================
Edge                      Ports, in order                             Pins   Span (um)
========================  ==========================================  =====  ===========================
Top, left of the PLL      ``ref_clk``, ``test_clk``, ``core_rst_n``,  21     x 194.940 to 196.860
                          ``scan_mode``, ``scan_en``, ``scan_in``,
                          ``scan_out``, from the keep-out outwards
Top, right of the PLL     ``pclk``, ``presetn``, ``psel``,            83     x 244.860 to 252.732
                          ``penable``, ``pwrite``, ``pready``,
                          ``pslverr``, ``paddr``, ``pwdata``,
                          ``prdata``, from the keep-out outwards
Notch top, y 78.840       ``core_clk_out`` at x 220.860, then the     584    x 192.924 to 248.892
                          framer bus outwards to both sides
Left, x 0                 ``client0_*``                               132    y 72.444 to 126.300
Left, x 0                 ``client1_*``                               132    y 189.084 to 242.940
Right, x 441.720          ``client2_*``                               132    y 72.444 to 126.300
Right, x 441.720          ``client3_*``                               132    y 189.084 to 242.940
========================  ==========================================  =====  ===========================

From the centre of the notch edge to the left lie ``frm_fs``,
``frm_dv[1]``, ``frm_dv[0]``, ``frm_data[255]`` down to ``frm_data[0]`` and
``frm_count[31]`` down to ``frm_count[0]``. From the centre to the right lie
``frm_pld``, ``frm_dv[2]``, ``frm_dv[3]``, ``frm_data[256]`` up to
``frm_data[511]``, ``frm_count[32]`` up to ``frm_count[63]`` and
``frm_count_valid``. Bits 255 and 256 of ``frm_data`` therefore sit next to
the centre, and the framer's pin order must follow.

2. Bump map
===========

2.1 Lattice
-----------

The bump map is an assumption of this block that chip integration must
confirm. The pads are 16 um square. Each rail's sites lie on a 40 um square
lattice, and the VSS lattice is offset from the VDD lattice by half a pitch
in both directions, so neighbouring VDD and VSS sites are 28.3 um apart. The
lattice is anchored on the PLL, as section 2.2 explains, and gives the sites
of the following table, which the floorplan script writes.

==========  ==============================  =====  ===============================
Rail        Site centres (um)               Sites  Remark
==========  ==============================  =====  ===============================
VDD         (10.880 + 40 i, 25.040 + 40 j)  81     sites over the notch excluded
VSS         (30.880 + 40 i, 5.040 + 40 j)   81     sites over the notch excluded
VDD_PLL     (210.880, 305.040)              1      takes one site of the VDD lattice
VSS_PLL     (230.880, 285.040)              1      takes one site of the VSS lattice
==========  ==============================  =====  ===============================

A site is counted when its centre lies inside the notched outline. Fifteen
pads reach past the outline, and only their part over the core feeds the
block. They are the two VDD pads at x 290.880 beside the notch, the eight VSS
pads of the bottom row (y 5.040), which reach 2.96 um below the die, the VSS
pad at (150.880, 45.040) beside the notch, and the four VSS pads at y 85.040
from x 150.880 to 270.880, which reach 1.80 um down over the notch.

A second block on the same chip must fall on the same lattice. It must
therefore be placed in R0, at an offset from the first that is a whole number
of pitches (40 um) in x and in y. A mirrored block would put its VDD sites on
neither lattice. If the chip's lattice differs, its pitch, pad size and strap
positions are entered in the floorplan settings and the floorplan is built
again.

2.2 PLL pads
------------

A PLL of 28 x 22 um under a 40 um lattice can lie under at most one site of
a rail. The PLL is therefore centred between one VDD site and its VSS
neighbour below and to the right, and those two sites carry ``VDD_PLL`` and
``VSS_PLL``. Their positions are given in the following table.

==========  ====================  ==========================================
Item        Centre (um)           Extent (um)
==========  ====================  ==========================================
PLL         (220.880, 295.040)    (206.880, 284.040) to (234.880, 306.040)
VDD_PLL     (210.880, 305.040)    (202.880, 297.040) to (218.880, 313.040)
VSS_PLL     (230.880, 285.040)    (222.880, 277.040) to (238.880, 293.040)
Mesh hole   (220.880, 295.040)    (198.880, 276.040) to (242.880, 314.040)
==========  ====================  ==========================================

Each pad centre lies 10 um from the PLL centre in x and in y, so both pads
fall inside the PLL's keep-out, which is also the hole in the core mesh.

The PLL rail is never strapped to the core grid. No core strap enters the
hole, which the top's floorplan check (``make fct_top_check``) verifies on M8
and M9. The chip must bring ``VDD_PLL`` and ``VSS_PLL`` to their own two
bumps at core voltage and must never join them to VDD or VSS on the die.

2.3 Mesh and feed points
------------------------

The block's supply grid is built as in the following table, from the top
layer down. Each pitch is that of one VDD and VSS pair. The M5, M7 and M9
straps run vertically and the M6 and M8 straps horizontally.

==================  ========  ==========  ==================================================
Layer               Width     Pitch       Placement
==================  ========  ==========  ==================================================
M9                  2.000 um  40 um       three straps under each pad column, at -6, 0 and
                                          +6 um from the pad centres, VDD and VSS columns
                                          20 um apart, cut out of the mesh hole
M8                  1.400 um  5 um        evenly over the core, each rail's straps a quarter
                                          pitch off its own pad centres, blocked over the
                                          PLL keep-out while the grid is built
M7, partitions      0.544 um  5.4 um      VDD and VSS straps 0.480 um apart, laid out about
                                          each partition's centre line, onto its M6 pins
M7, spine           0.544 um  10.8 um     as over the partitions
M6                  0.288 um  5.4 um      straps in the spine, the partitions' supply pins
M5                  0.120 um  5.4 um      straps across the rails at both levels
M5, register files  0.216 um  1.08 um     over each register file of a partition, onto its
                                          M4 pins and up to M6
M1, M2              0.018 um  0.54 um     rails along the rows
==================  ========  ==========  ==================================================

The M7 pairs over a partition are placed from its own edge, so that every
orientation sees the same pattern. Inside a partition a row that ends at a
register file's halo is fed from one side only, and the register files' clock
buffers are placed at those row ends. Each such row end therefore gets a pair
of 0.120 um M5 straps of its own, unless a regular pair lies within 1 um of it.

The chip's bumps feed each rail where its own M8 straps cross its own M9
straps under a pad, three by three for each pad, as in the following table.
The floorplan script writes these points, which are kept as
``signoff/fct_top.power.toml`` (``make fct_top_power_sources``) and included
by the top's sign-off configuration, so sign-off's IR analysis feeds each rail
at its pads and not over every top strap. CI holds the kept list to the
floorplan's own (``make check-power-sources``).

==========  ==============================  ================================  ======
Rail        Feed columns                    Feed rows                         Points
==========  ==============================  ================================  ======
VDD         M9 straps at -6, 0 and +6 um    VDD M8 straps at -3.75, +1.25     720
            from the pad centre             and +6.25 um from the pad centre
VSS         as VDD                          VSS M8 straps at -6.25, -1.25     687
                                            and +3.75 um from the pad centre
VDD_PLL     x 208.880, 212.880, 216.880     y 298.18, 299.89, 301.60          9
VSS_PLL     x 224.880, 228.880, 232.880     y 289.12, 290.59, 292.06          9
==========  ==============================  ================================  ======

Each of the two core rails has 81 sites. Every VDD site gives nine points
except three, and every VSS site except fourteen. Those sites are listed in
the following table with the straps that carry no point.

====  ====================================  ======  =====================  ===================================
Rail  Site centres (um)                     Points  Left out               Reason
====  ====================================  ======  =====================  ===================================
VDD   (290.880, 25.040), (290.880, 65.040)  6       M9 at -6 um,           lies over the notch, outside the
                                                    x 284.880              core
VDD   (250.880, 305.040)                    6       M9 at -6 um,           its edge lies at the wide-wire
                                                    x 244.880              spacing (1.0 um) from the PLL
                                                                           keep-out, where the grid generator
                                                                           cuts core straps
VSS   (190.880, 285.040)                    6       M9 at +6 um,           as the VDD site beside the PLL
                                                    x 196.880
VSS   (150.880, 45.040)                     6       M9 at +6 um,           lies over the notch, outside the
                                                    x 156.880              core
VSS   y 5.040, x 30.880 to 110.880 and      6       M8 at -6.25 um,        would lie below the die
      x 310.880 to 430.880 (seven sites)            y -1.21
VSS   (150.880, 5.040)                      4       M9 at +6 um and M8     the M9 strap lies over the notch
                                                    at -6.25 um            and the M8 strap below the die
VSS   y 85.040, x 190.880, 230.880 and      6       M8 at -6.25 um,        lies over the notch, below the
      270.880                                       y 78.79                core's edge at y 79.920
VSS   (150.880, 85.040)                     8       point (156.880,        lies over the notch, outside the
                                                    78.79)                 core
====  ====================================  ======  =====================  ===================================

The PLL rails are fed on their own three M9 straps, at three heights in the
part of their pad that lies over the PLL's M8 pins. Each PLL rail reaches its
four M8 pins on those three straps, each 2.000 um wide, over the macro. Those
straps are the block's ``VDD_PLL`` and ``VSS_PLL`` pins.

2.4 Static IR budget
--------------------

The static IR drop from pad to cell is divided between the levels as in the
following table, because the drops of the two levels add.

=================  =========  ====  ==============================================
Rail               Partition  Top   Checked by
=================  =========  ====  ==============================================
VDD, VSS           0.5%       2.5%  sign-off at each level
VDD_PLL, VSS_PLL   none       2%    the project's own script from sign-off's
                                    voltage map (``make targets-fct_top``)
=================  =========  ====  ==============================================

The drops of the layout are given in the following table. The core rails'
figures come from sign-off's IR check of each level, and the PLL rails' from
``scripts/pll_rail_drop.py`` on the top's voltage map
(``make targets-fct_top``). The partition's figures include the
register-file straps of section 2.3. Without them, with M5 straps at 5.4 um
only, the partition's drop was about three times its share at the elastic
store's corner (``runs/partition-route.rst``). Every rail is within its
share.

========  =========  ================
Rail      Partition  Top
========  =========  ================
VDD       0.30%      1.43%
VSS       0.31%      1.47%
VDD_PLL   n/a        0.39% (2.74 mV)
VSS_PLL   n/a        0.42% (2.93 mV)
========  =========  ================

The PLL rails are analysed at the 6 mW that the PLL's typical Liberty view
gives as leakage, its only power: the limits set no macro power for it.

Sign-off gives 88.5 mW for one partition and 368.3 mW for the block under
the workload at TT. The macro power used for IR is 2.5 mW for each 128x64
register file and 1.5 mW for each 64x64 register file, and the PLL draws
the 6 mW of its Liberty view, all estimates.

3. Clocks
=========

3.1 Clocks and pins
-------------------

The clocks of the block are listed in the following table.

================  ========  ===========================  ================================
Clock             Period    Pin (x, y)                   Use
================  ========  ===========================  ================================
``ref_clk``       6.4 ns    top edge (196.860, 315.360)  PLL reference, divider register
``core_clk``      941 ps    PLL ``clk_out``              data path, mapper, core copies
                            (220.896, 284.040)
``pclk``          10 ns     top edge (244.860, 315.360)  APB register file
``test_clk``      10 ns     top edge (196.764, 315.360)  every domain in shift
``core_clk_out``  941 ps    notch (220.860, 78.840)      output to the framer and the
                                                         gearboxes
================  ========  ===========================  ================================

The PLL multiplies ``ref_clk`` by 34/5 to 1062.5 MHz. ``pclk`` and
``ref_clk`` are asynchronous to ``core_clk`` and to each other, and every
crossing between them is inside the block.

3.2 Core clock and core_clk_out
-------------------------------

The core clock root is the clock mux ``u_clock_reset/u_core_mux``, fixed at
(220.860, 157.692) in the centre of the spine, midway between the four
partition clock pins. Those pins lie on the partitions' inner edges at
x 154.602 and 287.118 and at y 152.988 (lower pair) and 162.396 (upper pair),
so each is 66.3 um from the root in x and 4.7 um in y. The PLL's ``clk_out``
lies 126.3 um straight above the root, and ``core_clk_out`` leaves the root
for the notch's top edge 78.9 um straight below it.

``core_clk_out`` carries the same clock as the root. The chip distributes it
to the framer and the PMA gearboxes and must balance their trees to this
block's mean register arrival, because every port budget of section 4 counts
from that arrival. A framer or gearbox register clocked earlier or later than
that arrival takes the difference from one side of the budget.

No data is timed against ``core_clk_out``. The SDC declares it as a
generated clock of the root on its port, and its zero output delay only keeps
the timer from reporting the port as unconstrained.

3.3 Shift mode
--------------

In shift, ``scan_mode`` selects ``test_clk`` in the spine's three clock muxes
for the core, reference and APB domains, and ``core_clk_out`` then carries
``test_clk``. In scan mode the core reset follows ``core_rst_n`` alone and
ignores PLL lock. ``scan_mode`` and ``scan_en`` must be held at 0 in
functional operation. Shift leaves the state of every domain undefined, so
``core_rst_n`` and ``presetn`` are asserted before functional operation.

3.4 Clock figures
-----------------

The clock figures that chip integration needs are given in the following
table. Every arrival counts from the PLL's ``clk_out``. The arrivals at the
top come from the clock report (``make clock-report``) on sign-off's
extraction in the functional mode, and the other figures from sign-off of
each level and from ``make targets-fct_top``.

===============================================  ===================================================
Figure                                           Value
===============================================  ===================================================
PLL ``clk_out`` to the mean arrival at the       501.2 ps at SS, 303.0 ps at FF
spine's port registers
PLL ``clk_out`` to the mean arrival at a         528.0 to 533.9 ps at SS, 320.4 to 323.4 ps at FF
partition's port registers
PLL ``clk_out`` to the ``core_clk_out`` driver   102.2 to 123.8 ps at SS, 61.6 to 73.0 ps at FF,
                                                 early to late
``core_clk_out`` driver to the mean arrival at   388.2 ps at SS, 235.7 ps at FF, from the
the spine's port registers                       driver's midpoint
``core_clk_out`` pin                             the driver's figures and its wire to the pin,
                                                 which the report does not give
``ref_clk`` transition at the PLL pin            11.1 ps rising, 12.7 ps falling at SS, limit 25 ps
Clock transition                                 41.8 ps at TT (top, limit 60 ps), 37.7 ps at TT
                                                 (partition)
Partition clock pin to mean register arrival     361 ps at SS, 214 ps at FF
Register clock skew inside a partition           79.9 ps at SS
Skew of a partition's port registers             34.0 ps at SS (limit 47.1 ps)
===============================================  ===================================================

The clock report gives the arrival at the port registers of each partition
instance and of the spine in the following table (ps). A port register is
one that a port of the partition or of the block reaches, or that reaches
such a port, through logic only. Each register counts at the midpoint of its
early and late arrival, and the skew is the difference between the latest
and the earliest register of the group.

===========  =========  ==========================  ==========================  =================
Group        Registers  SS min, max, mean           FF min, max, mean           Skew SS, FF
===========  =========  ==========================  ==========================  =================
``u_port0``  449        478.2, 540.4, 528.0         286.5, 329.3, 320.4         62.2, 42.9
``u_port1``  449        479.4, 541.6, 529.2         287.6, 330.5, 321.5         62.2, 42.9
``u_port2``  449        484.1, 546.3, 533.9         289.5, 332.3, 323.4         62.2, 42.9
``u_port3``  449        484.0, 546.2, 533.8         289.4, 332.2, 323.3         62.2, 42.9
spine        1,875      206.7, 584.9, 501.2         128.2, 338.4, 303.0         378.2, 210.2
===========  =========  ==========================  ==========================  =================

The partitions' mean arrival lies 26.8 to 32.7 ps after the spine's at SS
and 17.3 to 20.3 ps after it at FF. The spine's wide spread comes from the
32 scan lockup latches (``g_lockup[p].u_lockup``), which the report counts as
port registers and which carry data in shift only. The earliest of them is
clocked at 206.7 ps at SS. Without them the report's register listing gives
the spine's other 1,843 port registers between 486.2 and 533.0 ps at SS (mean
504.7 ps) and between 290.6 and 321.7 ps at FF (mean 305.2 ps).

4. Port budgets
===============

4.1 Top level
-------------

The top's port budgets are given in the following table. They count from the
mean clock arrival at the block's registers, and every minimum delay is 0 ps.
Each input is taken as driven by a BUFx2_ASAP7_75t_R and each output as
loaded with 4 fF, with a transition limit of 150 ps and a fanout limit of 32.
A weaker driver or a larger load moves the budgets and must be agreed with
the block.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - Input
     - Output
     - Mode
   * - ``client<p>_data``, ``client<p>_valid``
     - core
     - 470 ps
     - none
     - func, shift
   * - ``frm_fs``, ``frm_pld``
     - core
     - 380 ps
     - none
     - func, shift
   * - ``frm_data``, ``frm_dv``, ``frm_count``, ``frm_count_valid``
     - core
     - none
     - 380 ps
     - func, shift
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - pclk
     - 5.0 ns
     - none
     - func, shift
   * - ``prdata``, ``pready``, ``pslverr``
     - pclk
     - none
     - 5.0 ns
     - func, shift
   * - ``scan_in``
     - core
     - 300 ps
     - none
     - func
   * - ``scan_out``
     - core
     - none
     - 300 ps
     - func
   * - ``scan_en``, ``scan_in``
     - test
     - 2.0 ns
     - none
     - shift
   * - ``scan_out``
     - test
     - none
     - 2.0 ns
     - shift

In shift every budget counts from ``test_clk``, since the spine's clock
muxes put it on every domain. ``core_rst_n`` and
``presetn`` assert asynchronously and are released by the spine's reset
synchronizers. They carry no budget, only a bound of 941 ps that keeps their
wires short, and no hold check.

4.2 Partition
-------------

The partition's budgets of the following table are the same for all four
instances and are handed off with the views. They are estimates at SS with
the 5% late derate, from the flow's wire estimate, and are to be closed flat
with extracted parasitics of both levels. With these budgets the routed
partition's worst setup slack is +18.4 ps at SS, with hold +4.0 ps at FF
in both modes, from its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 36 11 11 10 32

   * - Partition ports
     - Input
     - Output
     - Mode
     - Basis
   * - ``lane_data``, ``lane_valid``
     - 500 ps
     - none
     - func, shift
     - 470 + 31 ps
   * - ``odu_fs``, ``odu_req``, ``cfg_*``, ``core_rst_n``
     - 300 ps
     - none
     - func, shift
     - 274 ps
   * - ``scan_in``
     - 300 ps
     - none
     - func
     - 274 ps
   * - ``odu_data``, ``odu_valid``, ``odu_count``, ``sts_*``
     - none
     - 300 ps
     - func, shift
     - 236 ps
   * - ``scan_out``
     - none
     - 300 ps
     - func
     - 236 ps
   * - ``scan_en``
     - 2.0 ns
     - none
     - shift
     - spine buffer tree
   * - ``scan_in``
     - 6.0 ns
     - none
     - shift
     - 5.0 + 1.0 ns
   * - ``scan_out``
     - none
     - 4.0 ns
     - shift
     - 1.0 ns of wire

The lane budget is the top's 470 ps and one BUFx4 in the lane buffer strip
(31 ps), rounded up to 500 ps, which leaves 411 ps inside the partition, so
the lane registers sit at the pins. For a spine input, a spine register up to
250 um away gives 109 ps of clock to output and 152 ps of repeated wire, 274
ps with the derate. For a spine output the same wire, 23 ps of setup and 50
ps that the wire load adds to the launching register give 236 ps. Both spine
budgets are rounded up to 300 ps and leave 611 ps (65% of the period) inside
the partition.

In shift, ``scan_in`` is launched by the lockup latch ahead of the partition,
which opens on the falling edge (5.0 ns), plus up to 1.0 ns of latch and
spine wire. ``scan_out`` allows up to 1.0 ns of spine wire into the next
lockup latch. ``scan_en`` reaches all four partitions through a buffer tree
in the spine and is given 2.0 ns.

4.3 Constraint files
--------------------

Each level has one SDC per mode (``func`` and ``shift``). The port delays are
written through the procedure ``at_mean_arrival`` of the sign-off
installation, which counts them from the mean register arrival once the clock
tree is built. The hand-off folder carries each of these SDCs resolved, with
the register that the budgets count from named, so that it reads without that
installation (section 6.2).

5. PLL
======

5.1 Placement and keep-out
--------------------------

The PLL (cell ``fct_pll``, instance ``u_pll``) is a black box of 28 x 22 um,
placed fixed in R0 at the top centre of the spine with its signal pins on its
south edge. Its keep-out is given in the following table.

===============================  ===================================================
Item                             Value
===============================  ===================================================
Macro                            (206.880, 284.040) to (234.880, 306.040)
Keep-out, free of cells          8 um on every side, (198.880, 276.040) to
                                 (242.880, 314.040), 44 x 38 um
Rows                             removed from the keep-out, so no cell or tap lands
                                 in it
Routing blockage                 M1 to M7 over the whole macro, the signal pins
                                 included
Core supply                      no VDD or VSS strap in the keep-out
===============================  ===================================================

5.2 Pins
--------

The pins of the PLL are listed in the following table. The signal pins are
0.024 x 0.480 um on M5 along the south edge, 1.44 um apart, in the order
``ref_clk``, ``ref_div[0:3]``, ``fb_div[0:1]``, ``clk_out``,
``fb_div[2:7]``, ``lock``. Offsets are from the macro's lower-left corner.

=============  ====  =====  ===================  =====================================
Pin            Dir   Layer  x offset (um)        Timing and load
=============  ====  =====  ===================  =====================================
``ref_clk``    in    M5     3.936                1.20 fF, transition at most 25 ps
``ref_div``    in    M5     5.376 to 9.696       0.60 fF, 150 ps setup and 40 ps hold
                                                 to the rising ``ref_clk``
``fb_div``     in    M5     11.136 to 22.656     as ``ref_div``
``clk_out``    out   M5     14.016               60 fF at most, ``core_clk`` source
``lock``       out   M5     24.096               20 fF at most, asynchronous
``VDD_PLL``    pwr   M8     four 1.6 um straps   at core voltage
``VSS_PLL``    gnd   M8     four 1.6 um straps   alternating with ``VDD_PLL``
=============  ====  =====  ===================  =====================================

The divider configuration is held in a ``ref_clk``-domain register and is
loaded every bit at once on a synchronized apply strobe, so that the PLL
samples it with its 150 ps setup and 40 ps hold. ``lock`` is synchronized
into the ``core_clk`` and ``pclk`` domains.

The ``ref_clk`` route runs from the top-edge pin at x 196.860, 2 um outside
the keep-out, down its west side to the PLL's south edge, and must be
rebuffered next to the PLL pin to hold the 25 ps limit, which the Liberty view
holds as well. On the final top the transition at the PLL pin is 11.1 ps
rising and 12.7 ps falling at SS, from ``scripts/ref_clk_transition.tcl``
(``make targets-fct_top``) on sign-off's SS extraction.

5.3 Supply
----------

The PLL has its own ``VDD_PLL`` and ``VSS_PLL`` at core voltage, fed from the
two pads of section 2.2 and never strapped to the core grid. Its Liberty
views give the whole draw as leakage, so that it reaches static IR analysis,
with the values of the following table.

======  =======  ==========
Corner  Voltage  PLL power
======  =======  ==========
SS      0.63 V   5.4 mW
TT      0.70 V   6.0 mW
FF      0.77 V   6.6 mW
======  =======  ==========

At 0.7 V the PLL draws 8.6 mA, so the 2% limit (14 mV) allows 1.6 ohm from
pad to pin on each rail. The drop on the PLL rails is checked by the
project's own script from sign-off's voltage map (``make targets-fct_top``).
At the Liberty's 6 mW it is 0.39% (2.74 mV) on ``VDD_PLL`` and 0.42%
(2.93 mV) on ``VSS_PLL`` (section 2.4).

6. Hand-off views
=================

The views handed to chip integration are listed in the following table, with
the make target that builds each and its state. ``make signoff`` builds both
levels from a clean checkout to GDS, runs sign-off on each and then the
project's own checks of section 6.1. Its last step, ``make handoff``,
collects the views into one folder (section 6.2).

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 28

   * - View
     - Content
     - Target
     - State
   * - GDS
     - ``fct_top`` with the four partitions merged
     - ``make fct_top_final``
     - built after its final ECO, which swapped no cell, SIGNOFF OPEN: 27
       checks pass, and sign-off's DRC of the top reports rule M4.W.3 over
       the register files inside the partitions, whose pins it leaves out,
       while the partition's own DRC passes
   * - GDS of ``fct_port``
     - the routed partition, merged into the top's
     - ``make fct_port_final``
     - built with its ECO (one slew swap), SIGNOFF PASS
   * - LEF abstract of ``fct_top``
     - outline, signal pins, M1 to M9 blocked, supply pins on M9
     - ``make fct_top_views``
     - built from the final top
   * - LEF abstract of ``fct_port``
     - outline, pins, M1 to M6 blocked over the whole footprint
     - ``make fct_top_partition``
     - built from the routed partition
   * - Liberty of ``fct_port``, slow, typical and fast
     - port timing of the partition, with its clock latency in every arc
     - ``make fct_top_partition``
     - built from the routed partition with its extracted parasitics
   * - Liberty of ``fct_top``, slow, typical and fast
     - port timing of the APB and reference clock ports, pin capacitance of
       every port
     - ``make fct_top_views``
     - built from the final top with its extraction; the client and framer
       ports carry no arc, see below
   * - Synthesized netlists
     - ``fct_port`` and ``fct_top``
     - ``make fct_port_synth``, ``make fct_top_synth``
     - built
   * - Routed netlists
     - both levels, with scan stitched
     - ``make fct_port_final``, ``make fct_top_final``
     - built for both levels
   * - SPEF
     - both levels, sign-off's extraction at each corner
     - ``make signoff-fct_port``, ``make signoff-fct_top``
     - built for both levels
   * - SDC, ``func`` and ``shift``
     - both levels, resolved from ``constraints/``
     - ``make handoff``
     - written, partition budgets included, read back without the sign-off
       installation
   * - PLL views
     - ``views/pll/fct_pll.lef``, ``fct_pll_ss.lib``, ``fct_pll_tt.lib``,
       ``fct_pll_ff.lib``, the simulation model ``fct_pll_model.sv`` and the
       black-box stub ``rtl/fct_pll.sv``
     - none, kept as source
     - written

The partition's LEF and Liberty views are written by
``flow/fct_top/partition_views.tcl`` into ``build/fct_top/partition/`` from
the routed partition and its SPEF, with the clock propagated. Each Liberty
view is written in a session that loads one corner only, because a session
with several corners gives every view the slow corner's clock to output. It
is written from the partition's functional SDC without a driving cell on the
clock port, which would otherwise be counted into every arc, and without case
analysis, so that one view serves both modes.

``write_timing_model`` times every arc without the SDC's timing derates, and
a level that reads a view derates none of its checks. Each view is therefore
rewritten in the same session by ``flow/common/view_arcs.tcl``. Every setup
and hold arc takes the derated figure of its worst path, with the pin at its
clock's edge and no uncertainty. Every clock-to-output table takes, at each
of its loads, the latest derated path divided by the late factor that the
reading level applies (1.05), since that level derates the view's delay arcs
as it does a cell's. A view holds one figure for both the latest and the
earliest path, and the partition's earliest path to an output is up to 15%
shorter than its latest at the same load, so the reading level must give the
view a wider early factor. The top's SDC gives the partition's views 0.85,
and the chip must give the block's own views the same. Each view records
both factors in its library comment. An entry that the early factor would not
keep at or under the earliest path is brought down to it, and the view writer
reports the count.

The top's views are written in the same way by ``flow/fct_top/top_views.tcl``
into ``build/fct_top/views/``, from the final top, its SPEF and the
functional SDC. The client and framer ports are timed against ``core_clk``,
which starts at the PLL inside the block, so ``write_timing_model`` gives
them pin capacitance and no arc. Their timing is that of the budgets of
section 4.1, against the clock figures of section 3.4.

``make handoff`` compares every arc of both levels' views at each corner
with flat timing of the same databases and sign-off's extraction
(``scripts/view_compare.py``). Each side times every arc pin from or to its
clock's edge. The flat side reads the view's own SDC, with its derates, and
the view side reads the view in a wrapper with the factors that the view
records. The comparison fails on any arc whose view figure is optimistic by
more than 0.05 ps, which is the resolution of the written figures, and
writes its table into the hand-off folder (``view_compare.rst``).

Every figure that rests on an abstract, on placement parasitics or on the
typical-only register file model is an estimate. These are the following:

* every timing figure of the top before it is routed (placed run of the top,
  ``runs/top-placement.rst``),
* the PLL views, which are written from the PLL's requirements and not from
  its design,
* every path through a register file, whose typical view is used at all
  corners with a 10% derate.

6.1 Checks beside sign-off
--------------------------

The project's own checks have the targets of the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Target
     - Check
     - State
   * - ``make scan-sim-fct_port``, ``make scan-sim-fct_top``
     - scan shift through every chain of a level's latest database
     - passed on the routed partition (8 chains, 1,550 shift cycles) and
       on the final top (8 chains, 6,006 shift cycles)
   * - ``make reset-sim``
     - four-state simulation of the top, no unknown output after reset
     - passed: no unknown, no failure, 26 frames checked
   * - ``make flat-timing``
     - timing across both levels with the routed netlists and SPEF
     - no violating endpoint in either mode at SS or FF, with sign-off's
       extraction: setup 0.0 ps at SS and FF in the functional mode (the
       borrowing lockups; +38 to +42 ps on the paths into the partitions at
       SS) and +162 ps at SS in the shift mode, hold +6 ps at FF in both
       modes
   * - ``make clock-report``
     - clock arrival at the port registers of both levels and at the
       ``core_clk_out`` driver
     - run on the final top with sign-off's extraction: port register
       skew 62.2 ps at SS and 42.9 ps at FF within each partition, mean
       arrival 528.0 to 533.9 ps at SS
   * - ``make targets-fct_port``, ``make targets-fct_top``
     - utilization, SLVT share, output latency, channel widths, the PLL
       rails' drop, the ``ref_clk`` transition at the PLL and the top's DRC
       markers off the register files
     - partition utilization 48.19% and SLVT share 20.2%; top SLVT
       share 13.6%, three output stages for every partition, channels
       6.456 um, lane strips 5.022 um, PLL rails 0.39% and 0.42%,
       ``ref_clk`` 11.1 and 12.7 ps, all 3,408 M4.W.3 markers over the
       register files
   * - ``make fct_top_eco``
     - flat hold and setup repair of the top by threshold swap, then slew
       repair, the last step of ``make fct_top_final``
     - no swap: flat timing met setup and hold on the routed top in all
       four sessions, and no pin was over the slew limit

6.2 Hand-off folder
-------------------

``make handoff`` collects the subsystem's views into ``build/handoff/``. It
builds no level. It reads the final files of both levels, the views of
``make fct_top_views`` and ``make fct_top_partition`` and sign-off's
extraction, and it stops with a message naming the file when one of them is
missing, empty or older than the final database that it was made from. The
folder holds the files of the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Holds
     - Leaves out
   * - ``fct_top.gds``
     - the routed block after its final ECO, and the routed partition merged in
       as the cell ``fct_port``, placed four times
     - the layout of ``fct_pll``, ``fakeregfile_128x64`` and
       ``fakeregfile_64x64``, which are empty cells of those names, to be
       replaced in chip assembly
   * - ``fct_top_empty_cells.txt``
     - every placement of an empty cell, with its origin and orientation in
       the block's frame: 24 of ``fakeregfile_128x64``, 8 of
       ``fakeregfile_64x64`` and the PLL at (206.880, 284.040) in R0
     - none
   * - ``fct_top.lef``
     - the bounding box, the signal pins of section 1.4 and the supply pins
       on M9 (sections 1.3 and 2.3)
     - antenna data. Every layer from M1 to M9 is blocked over the whole
       bounding box except the notch, which is left free for the line framer.
   * - ``fct_top_slow.lib``, ``fct_top_typical.lib``, ``fct_top_fast.lib``
     - timing model at SS, TT and FF: arcs of the APB ports against ``pclk``
       and of ``core_rst_n`` against ``pclk`` and ``ref_clk``, and the pin
       capacitance of every port
     - arcs of the client, framer and scan ports, which are timed against
       ``core_clk`` from the PLL inside the block. Their budgets are those of
       section 4.1, counted from the mean register arrival, which section 3.4
       relates to ``core_clk_out``. The arc that the model gives
       ``core_clk_out`` is related to the port itself and carries no usable
       timing. ``paddr[1:0]`` and ``pwdata`` bits 18, 22, 26 and 30, which
       drive no cell, have no arc. The model holds no power.
   * - ``fct_top.v``
     - the routed top's netlist with scan stitched after its final ECO, the
       partitions as instances of ``fct_port`` and the PLL as ``fct_pll``
     - filler, decap and tap cells, and supply connections
   * - ``fct_port.v``
     - the routed partition's netlist, with the register files as instances
       of ``fakeregfile_128x64`` and ``fakeregfile_64x64``
     - as ``fct_top.v``
   * - ``fct_port.lef``, ``fct_port_slow.lib``, ``fct_port_typical.lib``,
       ``fct_port_fast.lib``
     - the partition's abstract and timing models, with which the top is
       timed and its SDC resolved
     - nothing that the chip places, since the partition is merged into the
       top's GDS
   * - ``fct_top_slow.spef``, ``fct_top_typical.spef``,
       ``fct_top_fast.spef``, and the same three of ``fct_port``
     - sign-off's extraction of each level (OpenROAD with the kit's rule
       file), one file per corner
     - corner-specific RC, because ASAP7 has one rule file, so the three files
       of a level are the same. Drivers that drive no cell have no net in
       it, 216 in the top and 941 in the partition.
   * - ``fct_top.func.sdc``, ``fct_top.shift.sdc``
     - the top's constraints of each mode: clocks propagated, exceptions, and
       every port budget of section 4.1 with its reference register named
     - the project's Tcl and the sign-off installation's procedures, which
       are replaced by their result. The units are given (ps, fF).
   * - ``fct_port.func.sdc``, ``fct_port.shift.sdc``
     - the partition budgets of section 4.2, resolved in the same way
     - as the top's SDC
   * - ``fct_pll.lef``, ``fct_pll_ss.lib``, ``fct_pll_tt.lib``,
       ``fct_pll_ff.lib``
     - the PLL's abstract and its views at the three corners (section 5)
     - the PLL's layout. The views are estimates written from its
       requirements.
   * - ``fct_pll.sv``, ``fct_pll_model.sv``
     - the black-box stub, read with the netlists, and the behavioural model
       for simulation
     - the PLL's design
   * - ``manifest.txt``
     - the size and SHA-256 checksum of every other file in the folder
     - none
   * - ``logs/``
     - the logs of the SDC sessions and the figures compared on read-back
     - none

Each SDC is resolved by OpenSTA's ``write_sdc`` in an OpenROAD session that
loads the final database of its level with the SS, TT and FF corners and
sign-off's extraction, so that ``at_mean_arrival`` takes for each clock the
register nearest the mean arrival at all three corners. A ``set_units`` line
is added to each file, because ``write_sdc`` gives its values in the kit's ps
and fF without naming them. A second session in OpenSTA then reads the
written SDC with the folder's own netlist, SPEF and Liberty views and
without the sign-off installation. It must give the same worst setup and
hold slack at each corner and the same slack at every constrained port,
within 0.01 ps, or the target fails. Note that the budgets count from a
register's clock pin, so a tool that reads these SDCs needs the netlist of
the level. The top's SDC is resolved and read back with the partition's
Liberty views, as sign-off times the top.

The reference registers of the following table come from ``make handoff``
on the final top and the routed partition.
Their clock arrivals count from the clock's source, which is the PLL's
``clk_out`` for the top's ``core_clk`` and the level's clock pin for the
other clocks. Each register lies within 0.5 ps of its clock's mean register
arrival at every corner.

========  =====  ============  ================================================================  =======  =======  =======
Level     Mode   Clock         Reference register (clock pin)                                    SS (ps)  TT (ps)  FF (ps)
========  =====  ============  ================================================================  =======  =======  =======
fct_top   func   ``core_clk``  ``u_mapper/frame_calendar[198]$_SDFF_PN0_``                       501.5    375.2    302.7
fct_top   func   ``pclk``      ``u_apb_regs/calendar[157]$_SDFFE_PN0P_``                         520.4    386.1    309.5
fct_top   shift  ``test_clk``  ``u_apb_regs/g_port_commit[1].value[9]$_SDFFCE_PN0P_``            646.0    477.5    382.6
fct_port  both   ``core_clk``  ``u_front/u_deskew/g_lane[2].g_entry[3].entry_data[35]$_DFF_P_``  361.4    267.1    214.0
========  =====  ============  ================================================================  =======  =======  =======

In the same run every read-back agreed, on 2,418 figures for the top's
``func`` SDC, 2,416 for its ``shift`` SDC and 916 for each of the
partition's. The folder held 592 MB, and the target took 632 s with four
sessions side by side.

7. Scan
=======

Scan is full, with eight chains that shift at 100 MHz on ``test_clk``. Every
flip-flop except those of the reset synchronizers is an SDFH scan flop. The
register files are not scanned and the registers at their pins are. The pins
lie on the top edge left of the PLL, ``scan_in[0]`` to ``scan_in[7]`` at
x 196.380 down to 195.708 and ``scan_out[0]`` to ``scan_out[7]`` at x 195.612
down to 194.940, beside ``scan_en`` (196.476) and ``scan_mode`` (196.572). In
shift ``scan_mode`` is held at 1 and ``scan_en`` is 1 while the chains shift,
with the tester's budgets of section 4.1.

Chain k enters at ``scan_in[k]`` and passes through the segments of the
following table in order before it leaves at ``scan_out[k]`` through a BUFx4
at the pin.

=====  ===========================  =====================
Order  Segment                      Lockup ahead of it
=====  ===========================  =====================
1      chain k of ``u_port0``       none
2      chain k of ``u_port1``       on ``core_clk``
3      chain k of ``u_port2``       on ``core_clk``
4      chain k of ``u_port3``       on ``core_clk``
5      spine flops on ``pclk``      on ``core_clk``
6      spine flops on ``ref_clk``   on ``pclk``
7      spine flops on ``core_clk``  on ``ref_clk``
=====  ===========================  =====================

Each lockup is a negative-level latch (DLLx1), transparent while its clock is
low, on the clock of the segment ahead of it. The four lockups behind the
partitions are in the RTL (``fct_scan_lockup``, instances
``g_lockup[p].u_lockup``, one latch per chain), and the two on each chain
between the spine's clock domains are added by the stitch. In shift all of
these clocks carry ``test_clk``. A chain of odd length returns its data
inverted, because every SDFH stage inverts and the lockups add no cycle. Each
partition chain holds 1,293 or 1,294 flops and the spine's segment the rest.
The chains of the final top have the lengths of the following table, from
its scan shift simulation, which passes on every chain with 6,006 shift
cycles.

=====  ======  ==========
Chain  Flops   Polarity
=====  ======  ==========
0      5,743   inverting
1      5,746   direct
2      5,749   inverting
3      5,749   inverting
4      5,744   direct
5      5,748   direct
6      5,745   inverting
7      5,750   direct
=====  ======  ==========

The partition's chains are stitched by location after global placement
(``flow/common/scan_stitch.tcl``). After the clock tree they are regrouped so
that the flops of one clock leaf follow each other, which saves hold cells on
the scan inputs (``flow/common/scan_reorder.tcl``). The spine's segment is
stitched by location as well and grouped by clock domain. The top's stitch
(``flow/fct_top/scan_stitch.tcl``) then moves the core segment to the end of
each chain, because ``scan_out`` is budgeted against ``core_clk`` in
functional mode. It also finds each partition's lockup on the net from the
partition's ``scan_out[k]`` and moves it to the far end of the repeaters on
that net, beside the scan input that it drives, so that the long wire between
two partitions lies in the whole-cycle path ahead of the latch rather than in
its half cycle.
