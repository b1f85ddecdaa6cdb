# Bonito-HCF

Bonito-HCF is the hyperon cascade finder of a fixed-target heavy-ion online reconstruction processor, built as a
hard macro in IHP SG13G2 for 140 MHz. Each copy takes one sector event from the upstream track fitter, pairs every
proton with every negative pion in two pipelined closest-approach lanes, keeps the pairs whose invariant mass falls
in the Lambda window, builds a line for each Lambda, and pairs those lines with the pions again to find Xi-minus
decays. Results leave on a 112-bit credit-controlled chain that passes through all eight copies of a row, and the
registers sit behind an AXI4-Lite port on a half-rate clock. The macro holds about 100,000 cells and six SRAMs on a
core of 2,081.76 x 2,600.64 um.

![Routed layout of run r28b](doc/images/routed_r28.png)

*Final layout of run r28b (flow of commit 680dafb, `make build/bonito_hcf/6_final.png`): the SRAM column in the north-west, the two lanes
in the band below it, the chain strip along the south edge, and the TopMetal1 supply straps running north to
south.*

## Status

**Not signed off.** The RTL is frozen at commit e9a371e. The latest run is r28b: `make` from an empty build
folder through detailed route (commit 5470470, whose stage inputs are unchanged since), then the ECO, final and
GDS stages of commit 680dafb. Its whole sign-off run ends in SIGNOFF OPEN with 28 groups passed and every timing
figure met (setup +0.131 ns at slow, hold +0.015 ns at fast). The one open row is the DRC `tool:` row: the check
reads NW.b1 markers inside the kit's SRAM layouts, and `make check-wells`, which stands in, passed on r28b's
GDS. Run r29 built the macro again with `make gds` from a clean checkout of commit ecc1c5f, whose flow is
680dafb's, into an empty build folder, and reproduced r28b: the same ECO rounds, the same whole sign-off verdict
and figures, and the same own checks, views and test-top results (`runs/r29_clean_checkout.rst`). The release
run and the tag `v1.0` have not been made (see below).

## Targets and results

Timing is in mode `func` at the slow corner (1.08 V, 125 C) with extracted parasitics, 5% OCV and 0.21 ns of setup
uncertainty, unless a row says otherwise. Figures are from run r28b (commit 680dafb) unless the row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup WNS | 7.14 ns (140 MHz), at least 0 ns | +0.131 ns (`u_axi_slave/req_addr[5]` to `u_registers/ack_rdata[9]`) | r28b, whole sign-off run |
| Hold WNS, every mode and corner | at least 0 ns, 50 ps uncertainty | +0.015 ns at fast, at an SRAM data input | r28b, whole sign-off run |
| AXI clock | 14.28 ns, synchronous half-rate of `clk` | timed with `clk` as single-cycle paths; the only crossings are the two reset synchronizers | r28b, whole sign-off run |
| Scan shift mode | 40 ns (25 MHz), setup and hold met | setup +23.85 ns at slow, hold +0.015 ns at fast | r28b, whole sign-off run |
| Port budgets | track 3.6 ns, chain 2.5 ns, AXI 6.4 ns, in and out | met inside the slack rows above | r28b, whole sign-off run |
| Slew, capacitance and fanout | the kit's limits, fanout 8 | none over its limit (antenna diodes count as load, not as fanout) | r28b, whole sign-off run |
| Pin edges and abutment | chain west and east in the same layer and offset; track south; AXI, clocks and scan north | 114 of 114 chain pin pairs match on Metal3; the two copies of the test top abut pin to pin | r28b views and test top |
| Outline | rectangle, height 1.25 times width, die at most 5,514,100 um2 | core 2,081.76 x 2,600.64 um, die 5,514,009 um2; 2,431,869 um2 of standard cells (50.0% above synthesis) | outline frozen at commit 59ffd9b; r28b, `make area-classes` |
| Routing layers | signals on Metal1 to Metal5, supply up to TopMetal1, TopMetal2 left to the chip | met; no open net and no router marker | r28b, whole sign-off run |
| Clock insertion delay / skew / SRAM advance | at most 2.7 ns / 0.6 ns / 0.3 ns | 2.533 ns / 0.580 ns / 0.207 ns | r28b, `make check-clock` on the ECO database |
| Static IR drop inside the macro | at most 2% a rail | passed | r28b, whole sign-off run |
| Static IR drop of the chip's grid | at most 1% a rail | 0.11% on VDD, 0.10% on VSS in the test top's TopMetal2 grid | r13 views, the test top's ir check |
| Chain pass-through, no local result waiting | at most 3 cycles | 3 | r28b, whole sign-off run |
| Event period, reference event | at most 5,600 cycles | 5,260 | r28b, whole sign-off run |
| Size | 100,000 planned cells | 102,377 after synthesis | r28b, whole sign-off run |
| Full scan and clock gating | every flop on one of eight chains, none across clocks, each ending on a reset flop | 16,654 of 16,654 flops on 8 chains; 1,787 clock gates | r24, `make scan-shift` |
| Scan shift through every chain | each chain shifts its pattern | passed | r28b, `make scan-shift` |
| No control output unknown after reset | after each reset alone and both together | passed on the RTL and the routed netlist | r28b, `make reset-x` |
| Antennas | no net over the kit's ratio | none | r28b, whole sign-off run |
| DRC, the kit's main and extra rules | no marker | 1,040 NW.b1 markers, all inside the SRAM outlines (a `tool:` row; `make check-wells` passed); no other marker | r28b, whole sign-off run |
| LVS | clean | passed | r28b, whole sign-off run |
| Equivalence, crossings, gate-level simulation | pass | passed | r28b, whole sign-off run |
| Line and branch coverage | at least 90% | 99.0% lines, 96.8% branches | r28b, whole sign-off run |
| Mutants caught, all modules / control | at least 85% / 70% | 93% / 95%; each survivor argued in `runs/mutant_survivors.rst` | r28b, whole sign-off run |
| Timing models | Liberty at slow, typical and fast with the clock latency | written, one session a corner | r28b views |
| Chain-path slack, views against flat timing of the two-copy top | within 0.214 ns at each corner | +0.044 / +0.029 / +0.017 ns at slow / typical / fast | r28b views, `make correlate` |
| Whole sign-off run of the macro | SIGNOFF PASS | SIGNOFF OPEN, 28 groups passed; drc open on its `tool:` row (a first run read SIGNOFF FAIL only on the stale pending row of earlier misses) | r28b |
| Sign-off run of the two-copy top | SIGNOFF PASS | every group but drc run: 25 passed; sdc (`tool:`), levels and lvs open, the last two because the macro has no SIGNOFF PASS | r28b views, `--only` runs |

## What is closed and what is open

Closed:

- The specification, the interface and register map, the design review table and the integration notes (`doc/`).
- The C reference model and event generator (`model/`), with the cases in `tests/cases/`.
- The whole RTL (`rtl/`), frozen at commit e9a371e, and the self-checking testbench (`tb/`), which passes on the
  RTL and on the routed netlist and covers every register of the map.
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS (`flow/`), run by `make`
  from an empty build folder.
- Timing closure of the macro: setup, hold, slews, loads and fanout met in the whole sign-off run of r28b, whose
  ECO stage ended with the same slack as sign-off read (`runs/r28_eco_convergence.rst`).
- The frozen outline, equivalence, crossings, the power grid and static drop, routing, antennas and LVS, and the
  designed clock distribution (all three clock targets met on r28b).
- The four-state reset check, the scan shift through every chain, and the floorplan, well and supply-source
  checks, on r28b.
- The hand-off views (`make views`), the two-copy test top, flat timing and the correlation, on r28b.

Open (each stands in `signoff/pending` with its figure):

- The macro's DRC reads NW.b1 markers inside the kit's SRAMs, which the check strips of their taps (a `tool:` row;
  `make check-wells` stands in and passed on r28b's GDS). Only this row keeps the macro from SIGNOFF PASS.
- The test top: its DRC needs more memory than the machine has (a `tool:` row; `make check-drc-deep` stands in,
  passed on the r13 pair and has not been rerun on r28b's pair GDS, a run of over three hours); its port budgets
  are a `tool:` row for a top without registers; its LVS and levels take the macro as clean only after a macro
  run that says SIGNOFF PASS.
- The release run: `make signoff` from a clean checkout of the release commit, `signoff run --release` on each
  level, and the tag `v1.0`. r29 was built from a clean checkout, but by `make gds` and the sign-off runs
  and checks started by hand, not by one `make signoff`, and the test top's drc did not run.
- Known weaknesses: one tie cell on the reset pin of each of the 15,887 flops without a reset (122,000 um2); the
  ECO can leave buffers whose loads the repairs took; the routes of each ECO round move hold by up to 0.043 ns,
  so hold at sign-off (+0.015 ns) is thinner than the repair's 0.06 ns aim. Older weaknesses are listed in
  `runs/README.rst`.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (installed) | The project's sign-off. Only SIGNOFF PASS is signed off. |
| OpenROAD-flow-scripts with OpenROAD 26Q2 | Synthesis through the flow, and every physical stage, view and check script |
| Yosys 0.69 with read_slang | Synthesis, and the RTL elaboration for the four-state check |
| Verilator 5 | The testbench and lint |
| Icarus Verilog 13 | The four-state reset check and the scan shift simulation |
| OpenSTA (`sta`) | Flat timing of the two-copy top |
| KLayout 0.30 | GDS streaming, the well check and the deep DRC of the test top |
| ImageMagick (`convert`) | Reducing the layout pictures |
| gcc, python3, tclsh | The reference model, the scripts and the correlation |
| IHP SG13G2 under `$PDK_ROOT` | Cells, SRAMs, rule decks and extraction rules |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model cases, the sign-off function checks, and the flow through placement with its checks and the early sign-off run |
| `make sim TEST=workload`, `make lint`, `make cases-check` | One bench run in Verilator, lint of the RTL, the model on every committed case |
| `make synth` ... `make droute`, `make eco`, `make final`, `make gds` | Flow stages, each saving its database under `build/bonito_hcf/` and rerun when its inputs' content changes |
| `make views` | The hand-off views in `build/views` |
| `make pair`, `make pair-gds`, `make flat-timing`, `make correlate` | The two-copy test top, its flat timing and the correlation with the views |
| `make check-clock`, `make scan-shift`, `make reset-x`, `make check-floorplan`, `make check-wells`, `make check-drc-deep`, `make check-supply-sources`, `make area-classes` | The project's own checks |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the own checks |

The hand-off views, all built by `make views` into `build/views` and never committed:

| View | File |
|---|---|
| Layout | `bonito_hcf.gds` |
| Abstract, with Metal1 to Metal5 obstructed and the TopMetal1 supply pins | `bonito_hcf.lef` |
| Timing models with the clock latency, one session a corner | `bonito_hcf.slow.lib`, `bonito_hcf.typical.lib`, `bonito_hcf.fast.lib` |
| Clock latency of each corner | `bonito_hcf.<corner>.latency.tcl` |
| Parasitics | `bonito_hcf.slow.spef`, `bonito_hcf.typical.spef`, `bonito_hcf.fast.spef` |
| Netlist | `bonito_hcf.v` |
| Transistor-level netlists for LVS | `bonito_hcf.cdl`, `bonito_hcf.blackbox.cdl` |
| Constraints of each mode | `bonito_hcf.func.sdc`, `bonito_hcf.shift.sdc` |

*Bonito-HCF integration notes* (`doc/integration.rst`) tells how to read each of them. The run history and each
run's record are in `runs/`.
