# Toucan-FCT

Toucan-FCT is the 128GFC client transcoder of a storage-over-OTN muxponder.
It recovers four 128GFC clients from their RS(528,514) FEC lanes, removes
lane skew, corrects up to seven symbol errors per codeword, edits fill between
frames and maps each client by GMP into 5G tributary slots of a 512-bit ODUC5
framer interface. It is built in ASAP7 at 1.0625 GHz (941 ps) as four
hardened `fct_port` partitions around an `fct_top` spine that holds the PLL
(a black box with its own supply), the APB register file and the slot mapper.

![Routed top of the fifth pass: four partitions around the spine, the PLL at top centre in its keep-out, the notch for the line framer at the bottom; its global-route congestion map is runs/fct_top_congestion.png](runs/fct_top_layout.png)

**Status: not signed off, and release 1.0 is not made.** The RTL is frozen
at commit 330abb4, which adds a lane timeout and a start-up sequence for the
elastic store (design review DR-19, DR-20 and DR-28 to DR-32). Release 1.0's
second attempt, one `make signoff` from a clean clone of commit 17932cd,
stopped at the top's final ECO on a flat setup miss of 7.3 ps
(`runs/release-1.0.rst`). The fifth pass (`runs/fifth-pass.rst`) built
both levels again in one build folder, the flows at commit 691b1c1 and the
top's final ECO at 9dcca0e, which closes that miss. The partition `fct_port`
was routed at 47.8% in 149.04 x 152.82 um, and its sign-off ended **SIGNOFF
OPEN** with 28 checks passed and one open: its die area of 22,776 um2
against the goal's 22,700 um2, listed in `signoff/pending`
(`runs/outline-48.rst`). The top `fct_top` was routed without violations
in a die of 440.208 x 314.280 um (138,348 um2, inside its goal), flat timing
of both levels met setup and hold in both modes at SS and FF, and its
sign-off ended **SIGNOFF OPEN** with 27 checks passed and two open, both
listed in `signoff/pending`: drc, whose 3,672 M4.W.3 markers are the `tool:`
row (the register files nested in the partitions get no LEF pins in the
top's drc), and levels, since the partition's own verdict is OPEN. Release 1.0 itself, one `make signoff` from a
clean checkout of one commit, is still to be run.

## Targets and results

The following table gives each target of the hand-off sheet against the
latest measured figure, with the run that gave it (records in `runs/`). The
fifth pass built both levels at commit 691b1c1, with the top's final ECO at
9dcca0e, from the RTL of 330abb4; its partition repeats the fourth pass's
and release 1.0's second attempt figure for figure.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | fct_port +44.3 ps (sign-off, routed); fct_top met, 0.0 ps only at the partition lockups, which borrow (sign-off); flat across both levels met in both modes at SS (functional 0.0 ps at the lockups, shift +129 ps) | fifth-pass |
| Hold at FF (and SS) in every mode | >= 0 | fct_port +6.2 ps (sign-off); fct_top +4.5 ps at FF (shift) and +18.1 ps at SS (sign-off); flat +5 ps at FF in both modes | fifth-pass |
| Line rate carried without loss | 112.2 Gb/s per port | 112.2 Gb/s (`FIGURE client_gbps`, sign-off bench, 12 runs, both levels) | fifth-pass |
| Partition utilization | 48% at most, routed | 47.8% routed in 149.04 x 152.82 um (`make targets-fct_port`); exactly 48% would be 148.81 x 152.58 um (22,705 um2) | fourth-pass; fifth-pass |
| Die area (goals) | fct_port 22,700 um2, fct_top 138,900 um2 | fct_port 22,776 um2 (pending); fct_top 138,349 um2 (sign-off) | fifth-pass |
| SLVT share | <= 32% each level | fct_port 22.2% routed (`make targets-fct_port`); fct_top 13.8% routed (`make targets-fct_top`) | fourth-pass; fifth-pass |
| Partition cells | about 25,000 (estimate) | 54,448 synthesized, 61,514 routed at N = 12 | fourth-pass |
| Top cells | about 13,000 (estimate) | 24,422 synthesized, 31,936 placed (sign-off) | fifth-pass |
| Static IR, VDD/VSS | 3% (0.5% partition + 2.5% top) | fct_port 0.32% VDD, 0.32% VSS (sign-off); fct_top 1.37% VDD, 1.41% VSS, fed from the bump sites (sign-off) | fifth-pass |
| Static IR, PLL rails | 2% | 0.39% VDD_PLL and 0.42% VSS_PLL at the Liberty's 6 mW (`make targets-fct_top`) | fifth-pass |
| Reference clock transition at PLL | 25 ps | 11.1 ps rising, 12.7 ps falling at SS (`make targets-fct_top`) | fifth-pass |
| Partition output to framer pin | <= 4 cycles | 3 register stages for every partition (`make targets-fct_top`) | fifth-pass |
| Client lane input delay | 470 ps | in the SDC, held by sign-off's sdc check | fourth-pass |
| Framer bus in and out | 380 ps | in the SDC, held by sign-off's sdc check | fourth-pass |
| APB in and out | 5.0 ns | in the SDC, held by sign-off's sdc check | fourth-pass |
| Mutants | 26 of 30, 14 of 20 | fct_port 28 of 30 and 17 of 20 (sign-off); fct_top 27 of 30 and 17 of 20 (sign-off) | fifth-pass |
| Coverage, lines and branches | 90% | fct_port 98.67% and 97.79%; fct_top 98.98% and 98.04% (sign-off) | fifth-pass |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the partition's beside the top's flow), then the scan flush, the reset simulation, flat timing, the clock report, the target scripts and the top's hand-off views (`scripts/signoff_all.sh`); with `SIGNOFF_FLAGS=--record` the sign-off runs write `runs/signoff.csv` |
| `make fct_port_final`, `make fct_top_final` | a level's flow to GDS in `build/LEVEL` |
| `make fct_port_eco` | slew repair on the routed partition by threshold swap, no routing; the last step of `fct_port_final`, which does nothing while the final database and the swap script are those it last saw |
| `make fct_top_eco` | hold and setup repair on the routed top by threshold swap, found by timing both levels flat, then slew repair by threshold swap on the extracted top, no routing; the last step of `fct_top_final`, which does nothing while both levels' final databases and the swap scripts are those it last saw |
| `make fct_top_views` | the top's hand-off views: LEF abstract and a Liberty view for each corner, in `build/fct_top/views` |
| `make handoff` | the subsystem's hand-off folder `build/handoff`: merged GDS, LEF, Liberty, netlists, SPEF, resolved SDC, PLL views and partition budgets, with a manifest |
| `make mutants-new` | hand-written mutants of the lane timeout and the start-up, each of which the testbench must catch |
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
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model and its tests |
| `tests/` | unit tests, the reset and scan simulations, generated cases with their generators |
| `views/` | PLL LEF, Liberty and model; SRAM models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks: scan, clock tree, ECO and floorplan generators by level |
| `scripts/` | cell counts, floorplan checks, target scripts, flat timing and clock report |
| `signoff/` | sign-off configurations, locked limits, the bump list and the pending list |
| `doc/` | specification, interface, integration, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- `signoff/pending` lists every failing item of both levels with its figure.
- Release 1.0's second attempt (17932cd) stopped on a flat setup miss of
  7.3 ps at SS, `u_core_config/core_ready` into `u_port0`'s reset register,
  which the top's flow did not see on the partition's Liberty view. The
  fifth pass read the same path at -8.76 ps flat though the views gave it
  +22.9 ps at global route, so the views are about 30 ps optimistic there.
  The top's final ECO now swaps one spine cell a round to a faster flavour
  where flat timing misses setup (here `u_core_config/_2115_`, INVx2 RVT to
  LVT), and times hold and setup again on the result; flat timing of the
  fifth pass met setup and hold in both modes at SS and FF
  (`runs/fifth-pass.rst`). It is not yet part of a release run.
- The APB register file's ten pins over the slew limit in the fourth pass's
  top sign-off (worst 179.1 ps) are gone in the fifth pass with the slew
  margin of 35% (sign-off's electrical check passed); the top's slew swap
  found nothing to swap, so it has not yet been seen to change a database.
- The partition's die area is 22,776 um2 against the goal's 22,700 um2. The
  goal was set from the routed cells of the RTL before the lane timeout and
  start-up fixes, which add 40 flip-flops a port. Exactly 48% would give
  22,705 um2, so no outline on the 0.54 um grid meets both the goal and the
  48% ceiling with this RTL.
- Sign-off's drc of the top (fifth pass, signoff 1.6d) reports 3,672
  M4.W.3 markers, all over the register files nested in the partitions
  (`scripts/nested_macro_markers.py` in `make targets-fct_top`): it takes
  only the top's own black box (the PLL) as its LEF pins, so the supply vias
  on the register files' M4 pins stand alone. The partition's own drc adds
  those pins and passes. The row is pending as the tool's, and the script
  stands in, failing on any such marker elsewhere.
- The top's Liberty views carry arcs for the APB and reference clock ports
  only. The client and framer ports are timed against the PLL's clock, which
  starts inside the block, so the views give them pin capacitance alone; their
  budgets against `core_clk_out` are in `doc/integration.rst`.
- The partition is about two and a half times its cell estimate (61,514
  routed cells against about 25,000), so the die is 440.2 x 314.3 um instead
  of the plan's 334 x 239 um.
- The PLL rails, at the Liberty's 6 mW of leakage alone, drop 0.39% and
  0.42% (fifth pass, `make targets-fct_top` on sign-off's voltage map); the
  third pass's 0.78% and 0.84% were at 12 mW.
- A start-up discards two to three frames of the client, and lock loss on
  bad markers takes `lock_bad` marker periods (614,400 cycles at the reset
  values). The store marks are not checked by the register file, and a mid
  point above 36 can overflow the store at start-up (Specification, section
  13).
- The testbench runs frames of 1,236 cycles only; frames of 1,235 and 1,236
  cycles in turn, and the rise of a client's ok at every phase before a frame
  start, were run on the reference model only (design review DR-28, DR-31).
- The bench's twelve runs took 35.8 s at a load of about 10 and up to 52 s on
  a busy machine, against sign-off's 40 s guide for gate-level and mutant
  runs.
- CI took 15 min 3 s (903 s, 17 steps passed, 0 failed) from a clean clone
  with an empty HOME at 17932cd, on a new machine beside the first 15 minutes
  of release 1.0's partition flow (synthesis and placement, eight threads).
  At dfe2344 it took 18 min 15 s with nothing else running, and at d36e779,
  beside the top's flow and a partition sign-off (load 17 to 26), 23 min
  57 s. The critical path is the partition's chain to global placement
  (712 s), then the top's floorplan on its views and the checks on it
  (185 s). The unit tests and the function checks of both levels (700 to
  755 s each) run beside the partition's chain.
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
