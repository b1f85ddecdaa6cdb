# Bonito-HCF

Bonito-HCF is the hyperon cascade finder of a fixed-target heavy-ion online reconstruction processor, built as a
hard macro in IHP SG13G2 for 140 MHz. Each copy takes one sector event from the upstream track fitter, pairs every
proton with every negative pion in two pipelined closest-approach lanes, keeps the pairs whose invariant mass falls
in the Lambda window, builds a line for each Lambda, and pairs those lines with the pions again to find Xi-minus
decays. Results leave on a 112-bit credit-controlled chain that passes through all eight copies of a row, and the
registers sit behind an AXI4-Lite port on a half-rate clock. The macro holds about 100,000 cells and six SRAMs on a
core of 2,081.76 x 2,600.64 um.

![Routed layout of run r27](doc/images/routed_r27.png)

*Final layout of run r27 (flow of commit c99939a, `make build/bonito_hcf/6_final.png`): the SRAM column in the north-west, the two lanes
in the band below it, the chain strip along the south edge, and the TopMetal1 supply straps running north to
south.*

## Status

**Not signed off.** The RTL is frozen at commit e9a371e. The latest complete run is r27: `make` from an empty
build folder through detailed route at commit 5470470, then the ECO, final and GDS stages with the flow of
commit c99939a. Its whole sign-off run ended in SIGNOFF OPEN with 27 groups passed; open are slack (setup
-0.304 ns, hold -0.0016 ns) and the DRC `tool:` row. The ECO stage of commit 680dafb reads its constraints after
the extraction, keeps `repair_design` off nets that exceed the fanout limit only with their antenna diodes, and
strengthens slow stages on near-critical paths; run r28 with it is not yet complete (its first attempt met setup
after two rounds and stopped in the third, `runs/r28_eco_convergence.rst`). The release run and the tag `v1.0`
wait for a run without failures.

## Targets and results

Timing is in mode `func` at the slow corner (1.08 V, 125 C) with extracted parasitics, 5% OCV and 0.21 ns of setup
uncertainty, unless a row says otherwise. Figures are from run r27 (commit c99939a) unless the row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup WNS | 7.14 ns (140 MHz), at least 0 ns | -0.304 ns on 13 endpoints, all clock gate enables (missed) | r27, whole sign-off run |
| Hold WNS, every mode and corner | at least 0 ns, 50 ps uncertainty | -0.0016 ns at fast from the port scan_in[2] (missed) | r27, whole sign-off run |
| AXI clock | 14.28 ns, synchronous half-rate of `clk` | timed with `clk` as single-cycle paths; the only crossings are the two reset synchronizers | r27, whole sign-off run |
| Scan shift mode | 40 ns (25 MHz), setup and hold met | setup +23.80 ns at slow; hold as in the hold row | r27, whole sign-off run |
| Port budgets | track 3.6 ns, chain 2.5 ns, AXI 6.4 ns, in and out | met inside the slack rows above | r27, whole sign-off run |
| Slew, capacitance and fanout | the kit's limits, fanout 8 | none over its limit | r27, whole sign-off run |
| Pin edges and abutment | chain west and east in the same layer and offset; track south; AXI, clocks and scan north | 114 of 114 chain pin pairs match on Metal3; the two copies of the test top abut pin to pin | r27 views and test top |
| Outline | rectangle, height 1.25 times width, die at most 5,514,100 um2 | core 2,081.76 x 2,600.64 um, die 5,514,009 um2; 2,434,087 um2 of standard cells (50.1% above synthesis) | outline frozen at commit 59ffd9b; r27, `make area-classes` |
| Routing layers | signals on Metal1 to Metal5, supply up to TopMetal1, TopMetal2 left to the chip | met; no open net and no router marker | r27, whole sign-off run |
| Clock insertion delay / skew / SRAM advance | at most 2.7 ns / 0.6 ns / 0.3 ns | 2.518 ns / 0.562 ns / 0.197 ns | r27, `make check-clock` on the ECO database |
| Static IR drop inside the macro | at most 2% a rail | passed | r27, whole sign-off run |
| Static IR drop of the chip's grid | at most 1% a rail | 0.11% on VDD, 0.10% on VSS in the test top's TopMetal2 grid | r13 views, the test top's ir check |
| Chain pass-through, no local result waiting | at most 3 cycles | 3 | r27, whole sign-off run |
| Event period, reference event | at most 5,600 cycles | 5,260 | r27, whole sign-off run |
| Size | 100,000 planned cells | 102,377 after synthesis | r27, whole sign-off run |
| Full scan and clock gating | every flop on one of eight chains, none across clocks, each ending on a reset flop | 16,654 of 16,654 flops on 8 chains; 1,787 clock gates | r24, `make scan-shift` |
| Scan shift through every chain | each chain shifts its pattern | passed | r27, `make scan-shift` |
| No control output unknown after reset | after each reset alone and both together | passed on the RTL and the routed netlist | r27, `make reset-x` |
| Antennas | no net over the kit's ratio | none | r27, whole sign-off run |
| DRC, the kit's main and extra rules | no marker | 1,040 NW.b1 markers, all inside the SRAM outlines (a `tool:` row; `make check-wells` passed); no other marker | r27, whole sign-off run |
| LVS | clean | passed | r27, whole sign-off run |
| Equivalence, crossings, gate-level simulation | pass | passed | r27, whole sign-off run |
| Line and branch coverage | at least 90% | 99.0% lines, 96.8% branches | r25b, whole sign-off run |
| Mutants caught, all modules / control | at least 85% / 70% | 93% / 95%; each survivor argued in `runs/mutant_survivors.rst` | r25b, whole sign-off run |
| Timing models | Liberty at slow, typical and fast with the clock latency | written, one session a corner | r27 views |
| Chain-path slack, views against flat timing of the two-copy top | within 0.214 ns at each corner | +0.044 / +0.029 / +0.017 ns at slow / typical / fast | r27 views, `make correlate` |
| Whole sign-off run of the macro | SIGNOFF PASS | SIGNOFF OPEN, 27 groups passed; slack and drc open | r27 |
| Sign-off run of the two-copy top | SIGNOFF PASS | every group but drc run: 25 passed; sdc (`tool:`), levels and lvs open | r27 views, `--only` runs |

## What is closed and what is open

Closed:

- The specification, the interface and register map, the design review table and the integration notes (`doc/`).
- The C reference model and event generator (`model/`), with the cases in `tests/cases/`.
- The whole RTL (`rtl/`), frozen at commit e9a371e, and the self-checking testbench (`tb/`), which passes on the
  RTL and on the routed netlist and covers every register of the map.
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS (`flow/`), run by `make`
  from an empty build folder.
- The frozen outline, equivalence, crossings, the power grid and static drop, routing and LVS with no open net,
  and the designed clock distribution (all three clock targets met on r27).
- The four-state reset check, the scan shift through every chain, and the floorplan, well and supply-source
  checks, on r27.
- The hand-off view scripts (`make views`), the two-copy test top, flat timing and the correlation.

Open (each stands in `signoff/pending` with its figure):

- Setup at slow and hold at fast (r27: -0.304 ns and -0.0016 ns). The causes and the ECO changes that address
  them are in `runs/r28_eco_convergence.rst`.
- The macro's DRC reads NW.b1 markers inside the kit's SRAMs, which the check strips of their taps (a `tool:` row;
  `make check-wells` stands in and passed on r27's GDS).
- The test top: its DRC needs more memory than the machine has (a `tool:` row; `make check-drc-deep` stands in,
  passed on the r13 pair and was not rerun since); its port budgets are a `tool:` row for a top without
  registers; its LVS and levels wait for a macro run without failures.
- The release run (`make signoff` from a clean checkout, `signoff run --release`, the tag `v1.0`).
- Known weaknesses: one tie cell on the reset pin of each of the 15,887 flops without a reset (122,000 um2); the
  ECO can leave buffers whose loads the repairs took. Older weaknesses are listed in `runs/README.rst`.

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
