=========================
Partition route and GDS
=========================

The partition went from synthesis to GDS in one run of the committed flow
(RTL of commit 537f188, outline sized with the growth of 1.30 that the clock
tree runs measured). It gives the routed database that sign-off and the top's
views are taken from.

Stages
------

The following table gives each stage's main figures. Setup is at SS and hold
at FF, both with 5% OCV, as the flow's own reports give them.

=================  ========  ==========  =========================================
Stage              Time      Setup WNS   Other
=================  ========  ==========  =========================================
placement          7 min     +196 ps     44.7% utilization, scan stitched
clock tree         4.5 min   +13.5 ps    4,298 hold cells, hold +12.0 ps
global route       6.6 min   +38.7 ps    no overflow, 93 hold buffers
detailed route     50 min    n/a         0 violations after four passes
final report       4.4 min   +63.3 ps    hold 0 misses, 11 slew misses
=================  ========  ==========  =========================================

Grouping the chains by clock leaf after the tree brought the hold cells from
7,681 in the clock tree runs to 4,298. Global routing used 44% of M2 and M3
and under 20% above::

    M2   43.52%   M3   44.95%   M4   19.59%   M5   17.98%   M6   3.33%

Routed, the partition holds 61,386 cells of 9,318.6 um2 in a core of
23,181.9 um2 less 2,586.2 um2 of register files and halos, which is 45.2%
against the 48% ceiling (``scripts/utilization.py`` on ``6_final.odb``). Cell
area grew 1.23 times from synthesis.

Slew misses
-----------

The final report lists eleven pins over the 150 ps slew limit at SS. Eight are
the outputs of the register files' own clock buffers and two are the clock
pins they drive::

    clkbuf_macro_1/Y                      150.00  187.71  -37.71 (VIOLATED)
    u_decoder/u_correct/u_buffer_low/u_macro/wclk  150.00  159.28   -9.28 (VIOLATED)
    u_regs/_0935_/B                       150.00  158.81   -8.81 (VIOLATED)

The BUFx4 chosen for those buffers is too weak for 50 fF of clock pins and
their wire. An ECO on the routed database (``make fct_port_eco``) changed the
eight to BUFx12 and buffered the last net, nine cells and seventeen nets in
all, but its detailed route took up the whole block again (658,534 markers
halfway through its first pass) and was stopped. The misses stay open in the
pending list, and the register files' clock buffer is to be a BUFx12 in the
next run of the flow.

Sign-off of the routed partition
--------------------------------

``signoff run signoff/fct_port.toml`` on this layout passed 23 checks (lock,
placement, size, structure, grid, design, lvs, equiv, parasitics, corners,
crossings, exceptions, constrained, clocks, sdc, routing, power, macros,
coverage, bench, drc, mutants, goals) and failed six, each now a pending row.
The following table gives its main figures.

==============================  ==============================
Figure                          Value
==============================  ==============================
setup slack, func, SS / FF      +65.0 ps / +251.6 ps
hold slack, func, SS / FF       +20.0 ps / +6.9 ps
hold slack, shift, SS           -28.1 ps (22 endpoints)
clock latency / skew, SS        354 ps / 74.9 ps
port skew                       46.4 ps
power (workload, TT)            88.8 mW
static drop, VDD                1.53% (limit 0.5%)
mutants, all / control          28 of 30 / 16 of 20
lines / branches covered        98.76% / 98.25%
==============================  ==============================

The failures were:

* electrical: the eleven slew misses above;
* slack: hold in shift at all corners, 22 paths from ``scan_en`` to SE pins
  by up to 28 ps, since the flow's constraints gave ``scan_en`` no input
  delay and hold repair never saw them;
* ir: 1.53% on VDD and 1.40% on VSS at the elastic store's corner, against
  the partition's 0.5% share;
* gatesim: ``+test=skew_290`` fails on the synthesized netlist from two of
  three random starts and on the final one from one, with port 2 losing words;
* rtl: 463 of 10,243 registers' next states differ from the RTL (block decode
  output and carry registers, syndrome head sums, key equation and Chien
  registers), while equiv proves the final netlist equal to its synthesis;
* record: no recorded figures yet.

The gate-level failure was traced on the RTL from random starts: the start
state moves the traffic's phase, and two faults then show. After a store
underflow the stream carries on in the middle of a block (design review
DR-24), and lane lock's hunt reads a previous word that has no reset (DR-25).
Fixes were tried on a copy of the RTL, where all twelve runs passed from three
random starts and from all ones, and are left for the next pass so that this
layout stays on its own RTL. The rtl check's mismatch is not a
functional one: Yosys took the block decoder's ``lane_insert_lane``, a 2-bit
register without reset loaded only with constants, for a state machine and
recoded it one-hot, and folded the Chien stage's ``read_position`` into a
table lookup, so the check cannot pair those registers or the 257 output
bits and carry registers behind them. A rewrite that registers the compare
results instead matched the present decoder over 400,000 random cycles, and a
mutant of it was caught; it is also left for the next pass. Not run here: the incremental route with only the changed
nets' guides.
