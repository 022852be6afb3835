Bench, mutants and coverage on the first RTL
============================================

The self-checking bench (twelve runs, ``design.json``) was run by
``signoff run signoff/tcam_stage.toml --only design,bench`` on commit b76a76b.
Four runs failed on one fault, and the runs were listed as pending:

.. code-block:: text

    tcam_stage:bench:run/test=core_reset,seed=7    at edge k + 2 of a core reset, hdr_out_data and
        hdr_out_tenant load the header sampled at k - 4, which is dropped, instead of holding
        their last valid values (first at edge 2905)

Diagnosis and fix
-----------------

- The P7 data and tenant flops were clocked through a gate enabled by P6's
  valid alone. At the edge where the core reset acts, the valid flops clear,
  but the data flops still loaded the header that the reset drops.
- The gate of every header station now opens on the incoming valid and the
  synchronized reset together (commit 47835f0). The pending rows were removed.

After the fix, on commit 47835f0, with ``--only lock,design,bench``:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 34 s
    figures: bench_lookups_per_ns=1 bench_latency_cycles=7 bench_rule_write_free_cycles=132 bench_cycles=68979

The workload run's rewrites took 132 free cycles each, and the most that any
rewrite took over all twelve runs was 138 (``bench_max_rule_write_free_cycles``
in the run's report).

``signoff run signoff/tcam_stage.toml --only mutants,coverage -j 4`` on the
same commit:

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 241 s
    note: survivor 18 (all): rtl/tcam_rule_engine.sv:47: u_core_reset.reset_n_out stuck at 1 in 'command_acknowledge <= 1'b0;'
    note: survivor 106 (control): rtl/tcam_rule_engine.sv:81: stations[1].u_station.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_rule_engine.hold_capture

=====================================  ========
Figure                                 Value
=====================================  ========
Lines covered                          100%
Branches covered                       100%
Mutants caught, all                    29 of 30
Mutants caught, control                19 of 20
=====================================  ========

Survivors
---------

Both survivors remove a reset that no port can observe, so no bench run can
catch them.

- ``command_acknowledge`` follows ``command_request`` on every edge, and the
  host side clears the request at its first edge after the core reset starts.
  Without its reset the acknowledge stays 1 for one ``clk`` cycle longer, in
  the odd ``clk`` cycle between two ``axi_clk`` edges, where no read samples
  ``STATUS``. The engine is held in reset over that cycle.
- ``hold_capture`` without its reset is 0 one edge later, because the engine's
  read flags that feed it are reset. A captured word is written only after a
  new read, so the extra capture never reaches an SRAM.

What was not run: gate-level simulation, which needs the final netlist.

After the per-slice engine copies
---------------------------------

Commit c08c66c registers the rule index and the write source in each slice.
The same two runs on that commit gave:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    figures: bench_lookups_per_ns=1 bench_latency_cycles=7 bench_rule_write_free_cycles=132 bench_cycles=68979
    PASS  coverage     3 of 3 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 266 s
    note: survivor 92 (control): rtl/tcam_rule_engine.sv:75: u_rule_engine.sram_write stuck at 0 in '!sram_write',
          in the logic of columns[0].u_column.slices[0].u_slice.sram_reading

=====================================  ========
Figure                                 Value
=====================================  ========
Lines covered                          100%
Branches covered                       100%
Mutants caught, all                    29 of 30
Mutants caught, control                18 of 20
=====================================  ========

Survivors 18 and 106 are the two resets above. Survivor 92 makes
``sram_reading`` follow ``sram_enable`` alone, so the slices' write source and
the hold capture also see the write edges. We find no input sequence that
shows it at a port:

- The write source is used only at a write edge, and the edge before a write
  is its read or a lookup, never another write. The mutant sets the write
  source only after a write edge, where it is never used.
- A capture after a write edge loads the hold register with a word that is
  never written. A word in the hold register is written only after a read that
  a lookup followed, and that read captures its own word one edge later, after
  any capture from the write.

The proof that signoff tries on each survivor did not decide it within its
time, so it stays a survivor, with 18 of 20 control mutants caught against the
bar of 14.
