# Toucan-FCT

Toucan-FCT is the 128GFC client transcoder of a storage-over-OTN muxponder.
It recovers four 128GFC clients from their RS(528,514) FEC lanes, removes
lane skew, corrects up to seven symbol errors per codeword, edits fill between
frames and maps each client by GMP into 5G tributary slots of a 512-bit ODUC5
framer interface. It is built in ASAP7 at 1.0625 GHz (941 ps) as four
hardened `fct_port` partitions around an `fct_top` spine that holds the PLL
(a black box with its own supply), the APB register file and the slot mapper.

![Routed top: four partitions around the spine, the PLL at top centre in its keep-out, the notch for the line framer at the bottom](runs/fct_top_final.png)

**Status: not signed off.** The RTL is frozen at commit f51c014. Both
levels were built from it to GDS by `make signoff` from an empty build
folder, in a third pass (`runs/third-pass.rst`). The partition `fct_port`
gives **SIGNOFF PASS** (28 checks passed). The top's sign-off of that layout
had passed 26 checks, timing, IR, LVS, equivalence and gate-level simulation
among them, when this record was written. Its drc was still running, and the
finished windows show the M4.W.3 markers that the tool places over the
register files nested in the partitions. That `tool:` row is the only
sign-off row in `signoff/pending`. The project's flat timing misses hold by
0.2 ps on two partition inputs in the shift mode at FF, also listed there.

## Targets and results

The following table gives each target of the hand-off sheet against the
latest measured figure, with the run that gave it (records in `runs/`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | fct_port +43.1 ps (sign-off, routed); fct_top met, its only zero-slack endpoints being the partition lockups, which borrow (sign-off, on the partition's views); flat across both levels met, the lockups borrowing as at the top (`make flat-timing`, sign-off's extraction of both levels) | third-pass |
| Hold at FF (and SS) in every mode | >= 0 | fct_port +6.8 ps in both modes; fct_top +3.7 ps at FF and +23.3 ps at SS in both modes (sign-off); flat +4 ps at FF in the functional mode, and two misses of 0.19 and 0.15 ps at FF in the shift mode (`signoff/pending`) | third-pass |
| Line rate carried without loss | 112.2 Gb/s per port | 112.2 Gb/s (`FIGURE client_gbps`, sign-off bench, 12 runs) | third-pass |
| Partition utilization | 48% at most, routed | 45.3% routed (`scripts/utilization.py`); 48% would give a 148.00 x 153.26 um partition and a 440.7 x 314.8 um die | third-pass |
| SLVT share | <= 32% each level | fct_port 22.3%, fct_top 13.2% (routed, `scripts/slvt_share.py`) | third-pass |
| Partition cells | about 25,000 (estimate) | 54,089 synthesized, 61,427 routed at N = 12 | third-pass |
| Top cells | about 13,000 (estimate) | 31,031 routed (4 x 61,427 in the partitions) | third-pass |
| Static IR, VDD/VSS | 3% (0.5% partition + 2.5% top) | fct_port 0.36% VDD, 0.30% VSS; fct_top 1.56% VDD, 1.57% VSS, fed from the bump sites (sign-off) | third-pass |
| Static IR, PLL rails | 2% | VDD_PLL 0.78%, VSS_PLL 0.84% (`scripts/pll_rail_drop.py` on sign-off's voltage map, at 12 mW) | third-pass |
| Reference clock transition at PLL | 25 ps | 11.1 ps rising, 12.7 ps falling at SS (OpenSTA by hand on sign-off's SS extraction, no script yet); not measured on the third pass | top-second-pass |
| Partition output to framer pin | <= 4 cycles | 3 register stages for every partition (`scripts/output_latency.py`, routed top) | third-pass |
| Client lane input delay | 470 ps | in the SDC, held by sign-off's sdc check | third-pass |
| Framer bus in and out | 380 ps | in the SDC, held by sign-off's sdc check | third-pass |
| APB in and out | 5.0 ns | in the SDC, held by sign-off's sdc check | third-pass |
| Mutants | 26 of 30, 14 of 20 | fct_port 28 of 30 and 16 of 20; fct_top passes sign-off's mutants check (17 of 20 control mutants in the second pass) | third-pass, mutants |
| Coverage, lines and branches | 90% | fct_port 98.76% and 98.26%; fct_top passes sign-off's coverage check (99.08% and 98.43% in the second pass) | third-pass |

## Tools

The project needs the `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout and Python 3.11. The model's tests run under
`unittest`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the unit tests, the four-state reset simulation, sign-off lock, design, bench, mutants and coverage on both levels, the partition flow through placement and its scan flush, the top's floorplan, sign-off early runs on both levels, the floorplan checks, the bump list check and the self-test of the target scripts |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the partition's beside the top's flow), then the scan flush, the reset simulation, flat timing, the clock report and the target scripts (`scripts/signoff_all.sh`); with `SIGNOFF_FLAGS=--record` the sign-off runs write `runs/signoff.csv` |
| `make fct_port_final`, `make fct_top_final` | a level's flow to GDS in `build/LEVEL` |
| `make fct_port_eco` | slew repair on the routed partition by threshold swap, no routing; the last step of `fct_port_final`, which does nothing while the final database and the swap script are those it last saw |
| `make fct_port_eco_route` | slew and hold repair with new cells and incremental routing (its routing has not yet completed) |
| `make fct_top_eco` | hold and slew repair on the routed top, one mode at a time, with the whole top routed again (not part of `fct_top_final`) |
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
- Sign-off's drc of the top reports M4.W.3 markers over the register files
  nested in the partitions (2,512 in the second pass; the third pass's run was
  still in its drc when this record was written): it takes only the top's own
  black box (the PLL) as its LEF pins, so the supply vias on the register
  files' M4 pins stand alone. The partition's own drc adds those pins and
  passes. The row is pending as the tool's, and
  `scripts/nested_macro_markers.py` (in `make targets-fct_top`) stands in,
  failing on any such marker elsewhere; it needs the finished drc and was not
  run on the third pass.
- Flat timing misses hold by 0.19 and 0.15 ps at FF in the shift mode, from
  `client2_valid[0]` and `client3_valid[0]` to the lane-lock registers, which
  the top's sign-off passes on the partition's Liberty views. No hold ECO was
  run at the top.
- The `ref_clk` transition at the PLL has no script, and was not measured on
  the third pass.
- The partition is about twice its cell estimate (61,427 routed cells against
  about 25,000), so the die is 452.1 x 322.9 um instead of the plan's
  334 x 239 um. At exactly 48% utilization the partition would be
  148.00 x 153.26 um, and the floorplan script gives a die of 440.7 x 314.8 um
  for an abstract of that size.
- A lane that stops sending never loses lock (DR-20), and the elastic store
  overflows during client start-up (DR-19).
- A request that finds the elastic store empty restarts the stream (Interface
  Specification, section 6.4). A port whose requests come as fast as its
  writes, or faster, would restart on every such request and never carry the
  client. The spine's requests stay below the offered rate, and no test
  drives a port at or above it.
- Sign-off analyses the PLL rails at 12 mW: the locked limits add the PLL's
  6 mW on top of the 6 mW that its Liberty view gives as leakage.
- The routed ECOs (`make fct_port_eco_route`, `make fct_top_eco`) are not part
  of the final targets. The partition's stopped on pins without access
  (DRT-1231), and the partition needed none in the third pass.
- The top's own LEF abstract and Liberty views for chip integration are not
  written yet.
- CI took 47 min 38 s in its last run from a clean clone (14 passed,
  0 failed), on a machine shared with the flows, against the 20-minute aim.
