# Bonito-HCF

Bonito-HCF is the hyperon cascade finder of a fixed-target heavy-ion online reconstruction processor,
built as a hard macro in IHP SG13G2 for 140 MHz. Each copy takes one sector event from the upstream track
fitter, pairs every proton with every negative pion in two pipelined closest-approach lanes, keeps the
pairs whose invariant mass falls in the Lambda window, builds a line for each Lambda, and pairs those lines
with the pions again to find Xi-minus decays. Results leave on a 112-bit credit-controlled chain that
passes through all eight copies of a row. Registers sit behind an AXI4-Lite port on a half-rate clock.

![Routed layout](doc/images/routed.png)

*Routed layout of run r07 (placement of r06, flow of commit 794b541), 1,990 x 2,487 um core. SRAMs in the
north-west column, TopMetal1 supply pins running north to south, the two lanes in the band below the column.*

**Status: not signed off.** The design has been routed to GDS once (run r07). Routing, the grid, IR drop,
equivalence and crossings pass sign-off there, but the clock tree misses its insertion and skew limits, which
leaves setup -3.17 ns short at the slow corner, and hold, port buffers, SRAM input slews and 26 antenna nets
are open. The two-copy test top has been built from views of an unrouted block only.

## Targets and results

Figures come from the runs named in `runs/`, each row with its run and commit (r01 to r03 at commit 32407cd,
r01 on the same RTL at 30c383a).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Event period, reference event, two lanes (`bench_event_cycles`) | at most 5,600 cycles | 5,260 | bench `test=workload`, commit 7eeddd9 |
| Chain pass-through, no local result waiting (`bench_max_chain_cycles`) | at most 3 cycles | 3 | bench `test=chain`, r03 |
| Lane count (`LANES`) | 2 or 3, nearer the planned size | 2 | r01 |
| Cells after synthesis, two lanes | planned 33,000 (corrected to about 100,000); sign-off allows 99,000 without buffers and ties | 103,662 (97,274 without buffers and ties) | r01 |
| Cells after synthesis, three lanes | | 133,597 (125,799) | r01 |
| Placed setup WNS / TNS, `func`, slow corner, 5% OCV, 0.21 ns uncertainty | within 5% of the period (-0.36 ns) | -0.063 ns / -0.21 ns (met) | r09 (CI), commit 10e75ee |
| Placed utilization | 56% | 49.43% placed cells; the outline holds 56.0% of the planned area (30% growth) | r09 |
| Core aspect (height / width) | 1.25 | 1.2498 | r02 |
| Routed setup WNS, `func`, slow corner, extracted | 0 ns | -3.168 ns (missed) | r07, flow of commit 794b541 |
| Routed hold WNS, all modes and corners | 0 ns | -0.557 ns in `shift` (missed) | r07 |
| Utilization after routing | 56% at freeze | 59.7% of the current core (2.48 mm2 of cells) | r07 |
| Clock insertion delay / skew, slow corner | at most 2.7 ns / 0.6 ns | 4.890 ns / 1.624 ns (missed) | r07, tree stage log |
| Static IR drop, inside the macro | at most 2% a rail | 1.77% (TopMetal1 pins fed at their ends) | r07 |
| Power, workload run | | 170 mW | r07 |
| Router violations / antenna nets | 0 / 0 | 0 / 26 (missed) | r07 |
| LVS of the GDS | clean | passed (SRAMs as the kit's black boxes) | r07 |
| Chain slack, views against flat timing of `bonito_pair` | within 0.214 ns | 0.240 ns at slow (missed; views of an unrouted block) | own correlation script |
| Mutants caught, all modules / control | 85% / 70% | 27 of 30 / 18 of 20 | commit 02330f4 |
| Line and branch coverage | 90% | passed | r03 |

## What is closed and what is open

Closed:
- *Bonito-HCF specification*, *Bonito-HCF interface* (ports and register map), *Bonito-HCF design review*
  (the review table) and *Bonito-HCF integration notes* (clock pins, resets, abutment, power, views and the
  two-copy test top), all in `doc/`.
- C reference model and event generator (`model/`), with the cases in `tests/cases/`.
- The whole RTL at full size (`rtl/`), and the self-checking testbench (`tb/`), whose eight runs pass on the
  RTL together with the mutant and coverage checks of `signoff`, in CI.
- Constraints for the `func` and `shift` modes (`constraints/`), synthesis with ORFS, and the project's own
  floorplan, power-grid, placement, scan, clock-tree, routing, ECO and final stages (`flow/`), with the GDS
  from `make gds`. Placement meets the -0.36 ns goal in CI (run r09, -0.063 ns), after the read-data mux and
  the builder's count clear were taken off the scheduler's event start.
- The two-copy test top `bonito_pair` (RTL, testbench, flow, sign-off configuration), the view scripts
  (`make views`), flat timing and the correlation script.
- The project's own checks: four-state reset simulation (`make reset-x`), scan shift through every traced
  chain (`make scan-shift`), clock insertion and skew (`make check-clock`, which reads the tree early, see
  below), floorplan and scan targets (`make check-floorplan`). Each was seen to fail on a bad input.

Open (each is listed with its figure in `signoff/pending`):
- Timing after the clock tree: the tree's insertion (4.89 ns) and skew (1.62 ns) break their limits, and
  routed setup misses by 3.17 ns at the slow corner; hold misses in both modes.
- Port buffers on 271 ports, SRAM address slews behind hold-repair delay cells, bank read-data fan-out
  capacitance, clock slew on 125 pins, and 26 antenna nets.
- The ECO stage stops in the router (DRT-1010) on the routed database.
- DRC of the GDS (the deck was still running on the r07 GDS at this commit), gate-level simulation, and a whole
  `signoff run` of either level in one run.
- Views from the routed block, the pair's GDS and full run, and the two-copy correlation at the slow corner.
- RTL freeze and the outline from the area after routing: not declared, because the runs above still call
  for changes.
- The locked size limit states 66,000 planned cells against the specification's corrected 100,000 (see
  *Bonito-HCF specification*, Sizing).

Known weaknesses, not yet fixed:
- Flip-flops without a reset take a tie cell each on their reset pin (15,491 tie cells).
- Timing-driven global placement is off. It stopped in the resizer (RSZ-2008) before r06 and gave a worse WNS
  (-1.27 ns) in a trial on the r05 netlist.
- Placement results move by up to 0.3 ns of WNS between runs at four and eight threads; the flow pins eight.
- Five mutants survive. Four change no port in any bench run: the Lambda store's output register reload, the
  acknowledge toggle's reset by aresetn alone, the divider operand load and the builder's ty clear. The fifth,
  in the pair queue's fill rule, moves only the cycle at which records leave, for which the specification
  sets no bound.
- The four-state reset simulation applies both resets together only. On the stitched netlist, scan_out is
  unknown after reset where a chain ends on a flop without reset.
- Icarus cannot read the register block's array parameters, so the four-state check reads the RTL through
  Yosys (elaborated, not optimized), which is more pessimistic about unknowns than RTL simulation.
- With random initial values, an RTL assertion in the scheduler fires before the reset reaches the core,
  because the core-reset delay registers have no reset of their own.
- `make lint` reports latch warnings from the testbench's clock-gate model.
- The own clock check (`make check-clock`) reads the tree about 1.1 ns early, because it estimates wire
  parasitics before it propagates the clocks. Its skew verdict fails as it should, but its insertion and SRAM
  advance passes are not valid: the tree stage reads 4.890 ns of insertion and one SRAM 0.483 ns early.
- `make final` and `make gds` read the ECO's database, so they stop where the ECO stops. The r07 GDS was made
  by running the final stage and the GDS recipe on the detailed-routed database.

## Tools

The build needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator 5, the IHP SG13G2 kit under `$PDK_ROOT`, gcc and
python3.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model cases, `signoff` function checks, and the flow through placement with the floorplan check and the early sign-off run |
| `make sim TEST=workload` | One bench run in Verilator (`TEST` is any run of the bench) |
| `make cases-check` | Reruns the model on every committed case |
| `make -C model cases` | Regenerates the cases |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make scan`, `make cts`, `make route`, `make droute`, `make eco`, `make final`, `make gds` | Flow stages, each saving its database under `build/bonito_hcf/` |
| `make views`, `make pair`, `make correlate` | Hand-off views, the two-copy test top, flat timing and the correlation |
| `make signoff` | Both levels to GDS, `signoff run` on each, and the own checks |
| `make ci-flow` | Placement checks and the early sign-off run on the placed database |
| `make synth-lanes3` | The three-lane synthesis of the sizing rule |

`build/` holds every result and is never committed. Run records are in `runs/`.
