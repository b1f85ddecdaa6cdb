Run r03: bench, coverage and mutants on the RTL
================================================

``signoff run signoff/bonito_hcf.toml --only lock,design,bench,coverage,mutants`` on the RTL and bench of
commit 32407cd (the same RTL as 30c383a):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        12 of 12 items passed, 13 s
   PASS  coverage     3 of 3 items passed, 18 s
   PASS  mutants      2 of 2 items passed, 219 s
   figures: bench_event_cycles=5259 bench_cycles=5259 bench_chain_cycles=3

The eight bench runs (``workload``, ``chain``, ``random``, ``limits``, ``dense``, ``directed``, ``axi``,
``reset``) take about 3 s of simulator time together.

Bench misses found and fixed
----------------------------

The reset run first failed with ``aresetn`` alone during an AXI write: the master, reset first, withdrew
its valid signals before the slave's own reset arrived, and the slave still sent the write to the core
when its ready rose. The slave now acts only when valid is still high at the edge where its ready is
high (commit 05b3194).

Mutants
-------

The first mutant run caught 25 of 30 over all modules, one short of the bar. Three survivors were
answered with better tests: a reset in the middle of an overflowing event (the loader's overflow count),
an event whose Lambdas use proton indices above 63 in both lanes (a lane's index bit 6), and a check that
an event with no pairs issues no bank read (a scheduler load condition). The second run caught 27 of 30,
and 19 of 20 in control logic. Three survivors remain, each of which was applied by hand and changes no
port in any of the eight runs:

- ``u_lambda_store.read_at_output`` stuck at 1 reloads an output register that the scheduler samples only
  after a read, so the value taken is the same.
- ``!axi_rst_n`` stuck at 0 in the clear of ``u_registers.ack_toggle`` lets the core side make one extra
  read after an AXI-only reset, whose data are overwritten before any response carries them.
- A Lambda FIFO entry's write enable stuck high while the count equals its index writes junk that the next
  push overwrites before the builder can read it.

Not run here: gate-level simulation (no final netlist yet).
