==============================
Partition second pass and ECO
==============================

The partition was built again from synthesis to GDS with the fixes for design
review DR-24 to DR-27 in the RTL (commit 362380f) and three flow changes: M5
straps over the register files and at the row ends beside them, BUFx12 for
the register files' own clock buffers, and the shift mode's earliest arrival
on ``scan_en`` in the flow's constraints. An ECO on the routed database then
was tried on the remaining slew misses and did not complete (commit
ec740dd).

Stages
------

The following table gives each stage's figures from the flow's reports, with
setup at SS and hold at FF. Eight threads, on a machine shared with the top's
runs.

=================  ========  ==========  ==============================================
Stage              Time      Setup WNS   Other
=================  ========  ==========  ==============================================
synthesis          2 min     n/a         53,671 cells, 10,171 flops
placement          12 min    n/a         41.2% utilization, scan stitched
clock tree         4.1 min   +35.1 ps    4,015 hold cells, hold +14.4 ps
global route       7.4 min   n/a         no overflow, 152 hold buffers
detailed route     60 min    n/a         0 violations after the last pass
final report       5.3 min   +32.2 ps    7 slew misses, hold 0 misses
=================  ========  ==========  ==============================================

Global routing used under half of M2 and M3, as in the first pass::

    M2   42.73%   M3   46.04%   M4   19.68%   M5   19.39%   M6   3.80%

Routed, the partition holds 60,684 cells of 9,271.3 um2 in a core of
23,101.1 um2 less 2,586.2 um2 of register files and halos, which is 45.2%
against the 48% ceiling (``scripts/utilization.py`` on ``6_final.odb``).

Hold in the shift mode
----------------------

With ``scan_en`` given an earliest arrival, hold repair after the tree saw
its paths to the SE pins. At the tree they read +26 ps at FF in the shift
mode, against -28.1 ps at sign-off of the first pass, and sign-off of this
layout passes hold in both modes.

Slew misses and ECO
-------------------

The register files' clock buffers, BUFx12 now, no longer miss the slew limit.
The final report lists seven other pins over 150 ps at SS. Five lie on one
net of the mapper, the NAND2 that clears its stream on reset or restart
(DR-24) and drives three buffers and a gate across the block, and two are
port output buffers::

    u_mapper/place8631/A                  150.00  188.27  -38.27 (VIOLATED)
    u_mapper/_8813_/Y                     150.00  171.12  -21.12 (VIOLATED)
    output747/A                           150.00  157.58   -7.58 (VIOLATED)

The ECO (``make fct_port_eco``) reads the final report's extraction, repairs
slew and hold, legalizes only the new cells and routes again the nets on
them. With the limit itself as the target it found the three nets above and
two hold endpoints under its 5 ps margin, and added five cells.

It did not complete. The first pass's ECO had extracted parasitics in its
own session, which drops the router's patches, and the detailed router then
ripped up the whole block (658,534 markers). This pass's ECO reads the
extraction instead, and its router kept about 350 to 1,050 markers, but
every run stopped on a pin without access, on nets that the ECO had not
touched::

    [ERROR DRT-1231] Pin u_decoder/u_keyeq/window\[33\]$_SDFF_PP0_/SE does not have access point

Routing the nets of every cell on the changed nets and of their neighbours
again did not avoid it (three runs of about 20 minutes each, on four and
six threads).
With that pin's nets added, the next run passed its first iteration and then
stopped on another pin in its third::

    [ERROR DRT-1231] Pin u_front/u_deskew/g_lane\[0\].g_entry\[2\].entry_data\[49\]$_DFF_P_/D does not have access point

That target, now ``make fct_port_eco_route``, adds each such pin's nets and
starts over, four times at most, but at about 40 minutes a run it is not part
of ``fct_port_final``.

All seven misses lie on three nets whose drivers have a faster threshold
flavour of the same size, which keeps the footprint, pins and wires. The
ECO that the partition now uses (``make fct_port_eco``,
``flow/common/eco_swap.tcl``) swaps the drivers of nets over the limit to
SLVT and writes the GDS again, in under two minutes with no routing::

    [INFO FLW-0930] ECO swap: u_mapper/_8813_ NAND2x2_ASAP7_75t_R -> NAND2x2_ASAP7_75t_SL
    [INFO FLW-0930] ECO swap: place9544 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
    [INFO FLW-0930] ECO swap: place9528 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL

On a copy of the partition after the swap, sign-off's lvs, slack and drc
checks passed, and electrical found no pin over the limit; it failed only on
the pending row that the landed layout still needs. Setup stayed at +35.2 ps
and hold at +3.4 ps. The swap came after the top had been built
and signed off on this partition, so the layout that both levels' records
describe is the one before it, and the seven misses stay in the pending list
until the next pass, where the swap is to end ``fct_port_final``.

Sign-off of the routed partition
--------------------------------

``signoff run signoff/fct_port.toml`` on the layout before the ECO passed 23
checks. Slack, ir and gatesim failed only on their first-pass rows in the
pending list, with nothing failing under them; with those rows taken out, an
``--only slack,ir,gatesim`` run on the same layout passed all three. The
following table compares the figures with the first pass.

======================  ==================  ==================
Figure                  First pass          Second pass
======================  ==================  ==================
Setup, SS               +65.0 ps            +35.2 ps
Hold, FF, func          +6.9 ps             +3.4 ps
Hold, FF, shift         -28.1 ps            +3.4 ps
Slew misses             11                  7
IR drop, VDD / VSS      1.53% / 1.40%       0.32% / 0.33%
Clock latency, SS       354 ps              355 ps
Clock skew              74.9 ps             91.4 ps
Power                   88.8 mW             88.7 mW
Gate-level simulation   skew_290 fails      all 24 runs pass
RTL check               463 registers       507 registers
======================  ==================  ==================

The RTL check still fails. The mapper's ``read_enable`` and ``answer[0]``
are written from the same signal, and so are the corrector's
``read_enable_q`` and ``valid_p[1]``. Synthesis keeps one flop of each pair,
and the check cannot pair what the merged flops feed. A scratch synthesis
with each read enable taken from the kept register passed the check on every
register and macro input, and that change waits for the next pass.
