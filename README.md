# Bonito-HCF

Bonito-HCF is the hyperon cascade finder of a fixed-target heavy-ion online reconstruction processor,
built as a hard macro in IHP SG13G2 for 140 MHz. Each copy takes one sector event from the upstream track
fitter, pairs every proton with every negative pion in two pipelined closest-approach lanes, keeps the
pairs whose invariant mass falls in the Lambda window, builds a line for each Lambda, and pairs those lines
with the pions again to find Xi-minus decays. Results leave on a 112-bit credit-controlled chain that
passes through all eight copies of a row. Registers sit behind an AXI4-Lite port on a half-rate clock.

![Routed layout](doc/images/routed.png)

*Routed layout of run r10 (commit b12a516), 2,056.80 x 2,570.40 um core. SRAMs in the north-west column,
TopMetal1 supply pins running north to south, the two lanes in the band below the column.*

**Status: not signed off. RTL frozen at commit e9a371e.** The block has been routed to GDS twice (r07, r10)
and judged by a whole `signoff run` on r10 (flow of commit b12a516, RTL of e9a371e, sign-off configuration
of commit 33695fe), which ended in SIGNOFF FAIL. It passes function, coverage, mutants, equivalence, crossings, the
grid, IR drop, power, routing, LVS and gate-level simulation. It fails setup and hold, design rules on slews
and loads, port register skew and 29 antenna nets, because the ECO stage did not take part. DRC passes its
main and extra rule sets and fails only on NW.b1 markers inside the kit's SRAMs, which the check strips of
their taps, so that item is a `tool:` row and the project's own well-rule check stands in.

The two-copy test top was built to GDS on the r10 views. Its whole run has no verdict. The kit's extra DRC rule sets on its flat GDS need more memory than the machine has,
and the out-of-memory killer ended a deck process in both attempts. Every other group has a result. All pass
but slack (setup -0.185 ns at an east-copy input, hold -0.112 ns at `scan_in[1]`), the port budgets that
`signoff` cannot read for a top without registers (a `tool:` row), LVS, which cannot take the block as clean
while its DRC fails, and mutants (22 of 30 with the bench of that run, 27 of 30 with the current bench in a
partial run).

## Targets and results

Each figure names its run and commit; the runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Event period, reference event, two lanes (`bench_event_cycles`) | at most 5,600 cycles | 5,260 | bench `test=workload`, commit e9a371e (sign-off bench of r10) |
| Chain pass-through, no local result waiting (`bench_max_chain_cycles`) | at most 3 cycles | 3 | bench `test=chain`, commit e9a371e |
| Lane count (`LANES`) | 2 or 3, nearer the planned size | 2 | r01, commit 30c383a |
| Cells after synthesis, two lanes | planned 33,000 (corrected to about 100,000); sign-off allows 99,000 without buffers and ties | 103,662 (97,274 without buffers and ties) | r01 |
| Cells after synthesis, three lanes | | 133,597 (125,799) | r01 |
| Placed setup WNS / TNS, `func`, slow corner, 5% OCV, 0.21 ns uncertainty | within 5% of the period (-0.36 ns) | -0.063 ns / -0.21 ns on the sized outline; -0.232 ns / -1.58 ns on the frozen outline | r09 (CI), commit 10e75ee; r11 (CI), commit 59ffd9b |
| Placed utilization | 56% planned | 49.43% (r09); 48.27% on the frozen outline (r11) | r09, r11 |
| Core aspect (height / width) | 1.25 | 1.2493 (2,081.76 x 2,600.64 um, frozen) | commit 59ffd9b |
| Standard-cell area after routing | fixes the outline at 56% | 2,560,435 um2 (57% with the SRAMs on the r10 core) | r10 |
| Clock insertion delay / skew, slow corner, tree stage | at most 2.7 ns / 0.6 ns | 3.373 ns / 0.542 ns (insertion missed) | r10, tree stage log |
| Clock insertion delay / skew, slow corner, routed and extracted | at most 2.7 ns / 0.6 ns | 4.731 ns / 2.256 ns (missed) | r10, own clock check on the detailed-routed database |
| Routed setup WNS, `func`, slow corner, extracted | 0 ns | -5.034 ns (missed) | r10 sign-off |
| Routed hold WNS, all modes and corners | 0 ns | -0.712 ns (missed) | r10 sign-off |
| Global-route overflow / router violations / antenna nets | 0 / 0 / 0 | 0 / 0 / 29 (missed) | r10 |
| Static IR drop, inside the macro | at most 2% a rail | passed | r10 sign-off |
| LVS of the GDS | clean | passed | r10 sign-off |
| DRC of the GDS, the kit's main and extra rules | clean | 1,040 NW.b1 markers, all inside the SRAM outlines (tool row); others clean | r10 sign-off |
| Well rules of the kit's deck on the streamed GDS with the SRAM layouts | no marker | none | own check `make check-wells`, commit 379c2d4, on r10 |
| Gate-level simulation of the routed netlist | all runs pass | passed (sign-off's runs) | r10 sign-off |
| Chain slack, views against flat timing of `bonito_pair` | within 0.214 ns | +0.002 ns setup and -0.043 ns hold at slow, at most 0.027 ns at typical and fast | own correlation script on the r10 views, commit 33695fe |
| Mutants caught, all modules / control | 85% / 70% | passed in CI | CI of commit 55283a8 |
| Mutants caught by the two-copy bench, all modules / control | 85% / 70% | 27 of 30 (90%) / 18 of 20; 28 of 30 / 19 of 20 with `--seed 7`; 22 of 30 in the whole run of r10 with the earlier bench | `signoff run --only bench,mutants`, commit 6d95edc |
| Line and branch coverage | 90% | passed | r10 sign-off |

## What is closed and what is open

Closed:
- *Bonito-HCF specification*, *Bonito-HCF interface* (ports and register map), *Bonito-HCF design review*
  (the review table) and *Bonito-HCF integration notes* (clock pins, resets, abutment, power, views and the
  two-copy test top), all in `doc/`.
- C reference model and event generator (`model/`), with the cases in `tests/cases/`.
- The whole RTL at full size (`rtl/`), frozen at commit e9a371e, and the self-checking testbench (`tb/`),
  whose runs pass on the RTL together with the mutant and coverage checks of `signoff`, in CI.
- Constraints for the `func` and `shift` modes (`constraints/`), synthesis with ORFS, and the project's own
  floorplan, power-grid, placement, scan, port-buffer, clock-tree, routing, ECO and final stages (`flow/`), with
  the GDS from `make gds`. Placement meets the -0.36 ns goal in CI (runs r09 and r11).
- The outline, frozen from the routed area of r10 (2,081.76 x 2,600.64 um).
- The two-copy test top `bonito_pair` (RTL, testbench, flow to GDS on routed views, sign-off configuration),
  the view scripts (`make views`), flat timing and the correlation script.
- The project's own checks: four-state reset simulation (`make reset-x`), scan shift through every traced
  chain (`make scan-shift`), clock insertion and skew (`make check-clock`), floorplan and scan targets
  (`make check-floorplan`), and the kit's well rules on the streamed GDS (`make check-wells`), which stands
  in for the sign-off DRC's markers inside the SRAMs. Each was seen to fail on a bad input.

Open (each is listed with its figure in `signoff/pending`):
- Timing and design rules of the routed block: setup -5.03 ns at slow, hold -0.71 ns, slews and read-data
  loads over their limits, and 29 antenna nets, all in r10 without the ECO stage. The second full global
  route after repair detoured round the SRAM channel mouths. Taller channels (r12) moved the lanes away from
  the SRAMs and made timing and wire length worse, so the next pass must relieve the mouths in place.
- Clock insertion delay (3.37 ns at the tree stage, 4.73 ns routed) and routed skew (2.26 ns); two port
  registers 0.93 ns from the mean clock arrival.
- The ECO stage has run to the end only on the r07 database (94 minutes at four threads). On r10 it reached
  hold 0 and setup -1.72 ns on the old extraction (631 cells and 57 diodes), and in its third side run routed
  the changed nets to no violation, but a missing report folder sent it to its full-route fallback, which was
  stopped for time. Two earlier side runs were ended by the out-of-memory killer beside the sign-off runs.
- DRC of the block reads NW.b1 markers inside the kit's SRAMs, which the check strips of their taps (a `tool:`
  row). Because of that failure, the pair's LVS cannot take the block as clean.
- The pair's whole run has no verdict, because its DRC with the kit's extra rule sets needs more memory and
  time than a session on this machine gives (about five times the block's time for each set).
- The locked size limit states 66,000 planned cells against the specification's corrected 100,000 (see
  *Bonito-HCF specification*, Sizing).

Known weaknesses, not yet fixed:
- Flip-flops without a reset take a tie cell each on their reset pin (15,491 tie cells).
- Timing-driven global placement is off. It stopped in the resizer (RSZ-2008) before r06 and gave a worse WNS
  (-1.27 ns) in a trial on the r05 netlist.
- Placement results move by up to 0.3 ns of WNS between runs at four and eight threads; the flow pins eight.
  The detailed router of r10 ran at ten threads (`make droute THREADS=10`).
- The pair's bench leaves three of its 30 drawn mutants and two of its 20 control mutants alive in the
  default draw, and two and one with `--seed 7`. None changes a result. Two only delay internal steps, which
  no port shows at a fixed cycle: the loader's first write after a bank release comes in cycle n + 2 instead
  of n + 1, and a proton-read grant in the Xi pass makes the pion stream wait for the next group's Lambda
  lines (124 cycles more over `test=vertex`). The others change no port in any legal stimulus. The west
  copy's credit-return register and the scheduler's builder-read pipeline lose their resets, but the shared
  reset holds the credit count while the register clears, and the pipeline empties within four of the eight
  reset cycles. The Lambda store's SRAM read enable held high during a write, and its one-hot select loaded
  in every cycle, change only values that the output register never takes. A drained flag that ignores the
  reads in flight is covered by the flag's other terms, because the last pion slot of a pass always has the
  one before it in the slot, the skid buffer or the delay line. The builder's pion index, reloaded while it
  works, reloads the same FIFO entry.
- Five mutants of the block survive. Four change no port in any bench run: the Lambda store's output register reload, the
  acknowledge toggle's reset by aresetn alone, the divider operand load and the builder's ty clear. The fifth,
  in the pair queue's fill rule, moves only the cycle at which records leave, for which the specification
  sets no bound.
- The four-state reset simulation applies both resets together only. On the stitched netlist, scan_out is
  unknown after reset where a chain ends on a flop without reset.
- Icarus cannot read the register block's array parameters, so the four-state check reads the RTL through
  Yosys (elaborated, not optimized), which is more pessimistic about unknowns than RTL simulation.
- The RTL's simulation checks wait for each unit's reset. If the three core-reset delay registers start as
  0, 1, 1, the core sees a short reset first, and a check could fire in the short run after it.
- `make lint` reports latch warnings from the testbench's clock-gate model, and one SYNCASYNCNET warning.
- The final database carries no extraction, so `make signoff` reads the own clock check on it from an
  estimate; the r10 figures above come from the detailed-routed database and its extraction.
- The ECO stage reads the detailed-routed extraction, whose names of the split clock-gate copies hold a slash,
  and those pins get no parasitics in its timing (STA-1652 warnings). The final stage renames them.
- `make final` reads the ECO's database. In r10, as in r07, the final stage and the GDS recipe were run on the
  detailed-routed database by hand.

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
