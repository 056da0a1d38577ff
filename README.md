# Toucan-FCT

Toucan-FCT is the 128GFC client transcoder of a storage-over-OTN muxponder.
It recovers four 128GFC clients from their RS(528,514) FEC lanes, removes
lane skew, corrects up to seven symbol errors per codeword, edits fill between
frames and maps each client by GMP into 5G tributary slots of a 512-bit ODUC5
framer interface. It is built in ASAP7 at 1.0625 GHz (941 ps) as four
hardened `fct_port` partitions around an `fct_top` spine that holds the PLL
(a black box with its own supply), the APB register file and the slot mapper.

![Routed top of the current layout: four partitions around the spine, the PLL at top centre in its keep-out, the notch for the line framer at the bottom; its global-route congestion map is runs/fct_top_congestion.png](runs/fct_top_layout.png)

The current layout is one `make signoff` from a clean checkout of commit
d2fbe06 (`runs/insertion-floor.rst`), which carries the data count of
design review DR-38, the insertion spacing of DR-37 and the insertion floor
of DR-39. The partition `fct_port` is SIGNOFF PASS (27 passed). The top
`fct_top` ended SIGNOFF OPEN on the M4.W.3 `tool:` row of its drc alone
(3,408 markers over the register files nested in the partitions), so the
top is not signed off. The partition was routed at 48.19% in 149.58 x
153.36 um and the top in a die of 441.72 x 315.36 um, both within their die
area goals. Flat timing of both levels with sign-off's extraction met
setup and hold in both modes at SS and FF with no violating endpoint, and
the scan flush, the four-state reset simulation, the clock report, the
target scripts and the hand-off folder of 29 views, whose view comparison
found no optimistic arc, passed.

The data count of each port is the mean of the frame's offered words over
128 positions of the frame's two ends, with a quarter of the mean fill's
distance from the mid point, rounded to nearest, and the spine samples it
144 edges after the frame start (Interface Specification, section 6.3).
Deletion starts above the high mark or above 40 entries, and insertion below
the low mark or below 24 entries, whichever is lower in each case, so that
between 24 and 40 entries the count alone steers the fill (design review
DR-39). With these, `make store-headroom` sets no event [2] or [3] in 960
start-ups at K = 13, 40 and 64, including the marks 35/37 at the highest
legal mid point.

Release 1.0 is one `make signoff` from a clean checkout of commit 689e14b
(`runs/release-1.0.rst`): `fct_port` SIGNOFF PASS, `fct_top` SIGNOFF OPEN
on the M4.W.3 `tool:` row alone. Its RTL, frozen at commit 330abb4, keeps the
faults DR-37, DR-38 and DR-39. The insertion spacing ECO on its databases (`eco/`,
`flow/fct_port/eco_dr37*.tcl`, `signoff/fct_*_eco.toml`,
`designs/fct_*_eco.json`) is no longer built; `make signoff` at commit
0681ba1 runs it (`runs/insertion-spacing-eco.rst`).

## Targets and results

The following table gives each target of the hand-off sheet against the
figure of the current layout (record in `runs/insertion-floor.rst`), with
the step of `make signoff` at commit d2fbe06 that gave it.

| Target | Required | Measured | Step |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | fct_port +18.4 ps; fct_top met, 0.0 ps only at the partition-boundary scan lockups, which borrow; flat across both levels met in both modes at SS and FF with no violating endpoint (functional 0.000 at the lockups; shift +162 ps at SS) | sign-off, `make flat-timing` |
| Hold at FF (and SS) in every mode | >= 0 | fct_port +4.0 ps at FF; fct_top +5.8 ps at FF in both modes, +15.3 ps at SS; flat +6 ps at FF and +15 ps at SS in both modes | sign-off, `make flat-timing` |
| Line rate carried without loss | 112.2 Gb/s per port | 112.2 Gb/s (`FIGURE client_gbps`, sign-off bench, both levels) | sign-off |
| Store headroom at K = 13, 40 and 64 | no event [2] or [3] | none in 960 start-ups, including the marks 35/37 at K = 40 and 64 (`make store-headroom`), and none in the 614 runs of `make frame-sweep` (44 at K = 13) | own runs |
| Partition utilization | 48%, routed (held within 0.3 points) | 48.19% routed in 149.58 x 153.36 um | `make targets-fct_port` |
| Die area (goals) | fct_port 23,200 um2, fct_top 140,300 um2 | fct_port 22,940 um2; fct_top 139,300 um2 | sign-off |
| SLVT share | <= 32% each level | fct_port 20.2% routed; fct_top 13.6% routed | `make targets-fct_port`, `make targets-fct_top` |
| Partition cells | about 25,000 (estimate) | 55,477 synthesized, 62,816 routed at N = 12 | sign-off |
| Top cells | about 13,000 (estimate) | 24,296 synthesized, 31,657 routed | sign-off |
| Static IR, VDD/VSS | 3% (0.5% partition + 2.5% top) | fct_port 0.31%; fct_top 1.47% on the worse rail (10.3 mV), fed from the bump sites | sign-off |
| Static IR, PLL rails | 2% | 0.39% VDD_PLL and 0.42% VSS_PLL at the Liberty's 6 mW | sign-off, `make targets-fct_top` |
| Reference clock transition at PLL | 25 ps | 11.1 ps rising, 12.7 ps falling at SS | `make targets-fct_top` |
| Partition output to framer pin | <= 4 cycles | 3 register stages for every partition | `make targets-fct_top` |
| Client lane input delay | 470 ps | in the SDC, held by sign-off's sdc check | sign-off |
| Framer bus in and out | 380 ps | in the SDC, held by sign-off's sdc check | sign-off |
| APB in and out | 5.0 ns | in the SDC, held by sign-off's sdc check | sign-off |
| Mutants | 26 of 30, 14 of 20 | fct_port 28 of 30 and 16 of 20; fct_top 27 of 30 and 18 of 20 | sign-off |
| Coverage, lines and branches | 90% | fct_port 98.71% and 97.86%; fct_top 99.01% and 98.09% | sign-off |
| CI | 20 min | 10 min 44 s (17 steps passed, 0 failed) from a clean clone with an empty HOME at 89965de, with nothing else running | CI dry run |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout and Python 3.11. The model's tests run under
`unittest`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` gives a clean checkout: model tests, the unit tests, the four-state reset simulation, sign-off lock, design, bench, mutants and coverage on both levels, the partition flow through global placement with its flow checks, floorplan check and scan flush, the top's floorplan on views of that placement with its checks, sign-off early runs on both levels, the bump list check and the self-test of the target scripts. CI's flows build in `build/ci` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's checks and the hand-off folder (`scripts/signoff_all.sh`); with `SIGNOFF_FLAGS=--record` the sign-off runs write `runs/signoff.csv` |
| `make fct_port_final`, `make fct_top_final` | a level's flow to GDS in `build/LEVEL` |
| `make fct_port_eco` | slew repair on the routed partition by threshold swap, no routing; the last step of `fct_port_final`, which does nothing while the final database and the swap script are those it last saw |
| `make fct_top_eco` | hold and setup repair on the routed top by threshold swap, found by timing both levels flat, then slew repair by threshold swap on the extracted top, no routing; the last step of `fct_top_final`, which does nothing while both levels' final databases and the swap scripts are those it last saw |
| `make fct_top_views` | the top's hand-off views: LEF abstract and a Liberty view for each corner, in `build/fct_top/views` |
| `make handoff` | the subsystem's hand-off folder `build/handoff`: merged GDS, LEF, Liberty, netlists, SPEF, resolved SDC, PLL views and partition budgets, with a manifest |
| `make mutants-new` | hand-written mutants of the lane timeout, the start-up, the insertion spacing and the insertion floor, each of which the testbench must catch |
| `make store-headroom` | the testbench's store headroom run: ODUC5 frames, four start-ups a port at random phases, K = 13 with marks 16/48, 8/40, 34/38 and 23/25, K = 64 with 9/63 and 35/37, K = 40 with 35/37, a port with 20 slots and deletable fill, and a client of uncorrectable codewords; 60 runs, failing on event [2] or [3] or a lost word |
| `make frame-sweep` | the testbench's start-up with ODUC5 frames at every rise from 0 to 200 cycles ahead of a frame start, each with the 1,236-cycle frame from F1 to F2, from F2 to F3 or in neither, and the store headroom case at K = 13 at eleven phases; one line per run in `build/frame-sweep/summary.txt`, failing when any run fails (about 15 minutes on four cores) |
| `make scan-sim-fct_port`, `make scan-sim-fct_top` | scan flush through every chain of a level's latest database |
| `make reset-sim` | four-state reset simulation of the whole top in Icarus |
| `make flat-timing`, `make clock-report` | flat timing of both levels with per-instance parasitics, and insertion delay and skew at the port registers |
| `make targets-fct_port`, `make targets-fct_top`, `make targets-selftest` | the target scripts on the final databases, and their failing demonstrations |
| `make model-test`, `make unit-test` | reference model and unit tests |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fct_pkg.sv` holds `SYMBOLS_PER_CYCLE` |
| `tb/` | the self-checking top-level testbench (twelve sign-off runs, the start-up sweep and the store headroom runs) |
| `model/` | Python reference model and its tests |
| `tests/` | unit tests, the reset and scan simulations, generated cases with their generators |
| `views/` | PLL LEF, Liberty and model; SRAM models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks: scan, clock tree, ECO and floorplan generators by level |
| `eco/` | the insertion spacing ECO on release 1.0, run at commit 0681ba1 and no longer built |
| `scripts/` | cell counts, floorplan checks, target scripts, flat timing and clock report |
| `signoff/` | sign-off configurations, locked limits, the bump list and the pending list |
| `doc/` | specification, interface, integration, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- `signoff/pending` lists every failing item of both levels with its figure.
- The current layout is `make signoff` at d2fbe06. Later commits change
  only the model's tests, the store headroom and mutant run lists, the
  documents and the run records, none of which is an input of the flows or
  of sign-off.
- Sign-off's drc of the top reports 3,408 M4.W.3 markers on the current
  layout, all over the register files nested in the four partitions: it takes only the top's own black box (the PLL) as its LEF
  pins, so the supply vias on the register files' M4 pins stand
  alone. The partition's own drc adds those pins and passes. The row is
  pending as the tool's, and `scripts/nested_macro_markers.py` in
  `make targets-fct_top` stands in, failing on any such marker elsewhere.
- The hand-off views of release 1.0 were optimistic: `write_timing_model`
  leaves out the SDC's derates (the setup arc of `core_rst_n` 31.6 ps and its
  hold arc 29.4 ps short on the clocked partition). `flow/common/view_arcs.tcl`
  now writes every setup and hold arc and every clock-to-output table from
  derated timing, for an early factor of 0.85 on the views, and
  `scripts/view_compare.py` in `make handoff` fails on an arc that is
  optimistic against flat timing (sixth pass; release 1.0's hand-off folder
  is not rebuilt). Three arc edges of the top's reset ports, which run under a
  maximum delay of their own, keep the model's figure.
- In the current layout the partition's slew swap changed one buffer
  (BUFx2 from LVT to SLVT) and the top's swaps changed nothing.
- The top's Liberty views carry arcs for the APB and reference clock ports
  only. The client and framer ports are timed against the PLL's clock, which
  starts inside the block, so the views give them pin capacitance alone; their
  budgets against `core_clk_out` are in `doc/integration.rst`.
- The partition is about two and a half times its cell estimate (62,816
  routed cells against about 25,000), so the die is 441.7 x 315.4 um instead
  of the plan's 334 x 239 um.
- A start-up discards two to three frames of the client, and lock loss on
  bad markers takes `lock_bad` marker periods (614,400 cycles at the reset
  values). The store marks are not checked by the register file, and a mid
  point above 36 can overflow the store at start-up (Specification, section
  13).
- Sign-off's mutant run leaves one mutant of the new data count alive: the
  window's end condition held at 1 where the count is taken, which moves a
  count by at most an eighth of a word before rounding. The top-level bench
  judges counts within one block, because the ports do not show the words
  offered; the mapper's unit test checks every count exactly and catches
  this mutant on three of its five seeds (seeds 1 and 3 pass).
- The steering run's expected count sum at a full store allows one block
  either way, taken from the RTL's block timing, not from the
  specification. At Verilator seed 11 its port 2, whose client has little
  deletable fill, drops a block with event [3], which the specification
  allows; the sign-off bench runs the default seed.
- At the highest legal mid point (36) the model's highest fill is 58 of the
  64 entries at K = 13 and 64 (specification, section 13). The testbench
  does not report the highest fill of its runs, only their events.
- The bench's twelve runs took 50 s in the release's partition sign-off,
  against sign-off's 40 s guide for gate-level and mutant runs.
- CI took 10 min 44 s (17 passed, 0 failed) from a clean clone with an
  empty HOME at 89965de with nothing else running, and 17 min 37 s at
  2e35e0a, niced beside the partition's detailed routing. At d2fbe06 it
  failed only the model's test of deletion winning over insertion, whose
  fill the floor had made too high (mended in d11e14b). The critical
  path is the partition's chain to global placement, then the top's
  floorplan on its views and the checks on it. The unit tests and the
  function checks of both levels run beside the partition's chain.
- CI's partition flow runs in `build/ci` with `flow/fct_port/ci_config.mk`
  and stops at global placement (`3_3_place_gp.odb`). It leaves out the
  timing- and routability-driven passes and the flow's timing metrics, which
  no check at that stage judges. The port buffers get their supplies at that
  stage, because the detailed placement hook that connects them in the full
  flow is not reached. Sign-off's early run, the scan flush and the top's
  partition views read this placement. The chains are stitched before it
  ends, so the flush needs no later stage. The supply trace of the flow
  checks and the keep-out check need cells on rows. On the full flow's global
  placement the trace failed (PSM-0069) and 378 cells lay inside the halos,
  so both read a copy legalized by `flow/fct_port/ci_legalize.tcl`. The
  resizer, detailed placement, clock tree, the chains' regrouping by clock
  leaf and routing are left to `make signoff`. The top's early run reads its
  synthesized netlist before any partition view exists, so paths through the
  partitions are not judged there.
