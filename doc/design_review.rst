Design review of tcam_stage
===========================

Reviewers who had no part in the plan worked concrete cases through it by
reading: area and pin counts against the floorplan, budgets across boundaries
and corners, the clock and power plans, and the design's hazards. Each finding
below was checked and the plan was fixed where a fix is shown. Rows 10 to 12
come from a second reading of the plan after those fixes.

The last column names the run that covers each row and its commit, or says
plainly that the run has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - 1
     - A rewrite costs three free cycles a word. With no headers, word *a* is
       read at *T* + 2, captured at *T* + 3 (a free cycle spent on nothing) and
       written at *T* + 4, so word 63 ends near *T* + 195, over the bound of
       160.
     - serious
     - Write back in the cycle after the read, straight from the bit insert
       through a 2:1 mux on ``wd_in``, when that cycle is free. Use the hold
       register only when that cycle carries a header. Each word costs two free
       cycles, about 133 in all.
     - Bench runs ``rewrite_idle``, ``rewrite_sparse`` and ``rewrite_random``.
       The most free cycles a write took was 138 (commit 47835f0).
   * - 2
     - Gating a whole header station by its valid freezes the valid flop. After
       header A and an idle cycle, P1 keeps valid at 1, P2 reloads A in each
       cycle, the SRAM port is never free and A is sent out again in each
       cycle.
     - serious
     - Valid and control flops run on the free-running clock. Only the data and
       tenant flops of a station are gated, by the valid coming in.
     - Bench run ``single`` and the mutants of the station control, all
       caught (commit 47835f0).
   * - 3
     - SRAM input hold met by clock skew fails at FF. An advance of 50 ps at SS
       is about 27 ps at FF, and the path from a hold-register flop to
       ``wd_in`` then misses the 50 ps SRAM hold plus 10 ps uncertainty by
       about 8 to 14 ps, on 5,120 pins.
     - serious
     - The SRAM clock advance is sized for hold at FF after derates (about
       50 ps at FF, about 95 ps at SS) and reported at both corners. The key
       cycle gives up the advance.
     - The clock tree stage hangs the SRAMs on an early branch, about 95 ps
       ahead at SS (commit a15be57). Hold at FF in the full sign-off run is not
       yet run.
   * - 4
     - The reset synchronizers delay the stated reset behaviour. With
       ``rst_n`` falling before edge *k*, logic clears at *k* + 2, so
       ``hdr_out_valid`` can be 1 for two cycles while ``rst_n`` is low. A
       1.5 ns ``axi_rst_n`` pulse between ``axi_clk`` edges is missed, and no
       minimum length was given.
     - moderate
     - Each reset acts two edges of its own clock after the pin changes. Both
       clocks run during reset. Minimum lengths are 8 ``clk`` cycles for
       ``rst_n`` and 4 ``axi_clk`` cycles for ``axi_rst_n``.
     - Bench runs of each reset alone and both together at the minimum length,
       in mid-traffic and mid-rewrite, from a random start, in each cycle of a
       command crossing, and with an access in the first cycle after each
       reset ends: runs ``core_reset``, ``host_reset``, ``both_resets`` and the
       two ``random`` runs (commit 47835f0).
   * - 5
     - Clock-gated registers miss the synchronous reset. After an AXI reset
       alone with no write, the configuration gates never open, so tenant
       windows and crossbar selects keep their old values. Result flops gated
       by valid stay unknown after reset.
     - moderate
     - The gate enable of each register with a reset value includes the
       synchronized reset. The result outputs are reset.
     - Four-state reset simulation in Icarus, which passes and fails with
       either reset held off, and bench run ``host_reset``, which reads back
       the register defaults (commit 47835f0).
   * - 6
     - The floorplan does not fit its outline. At 52% and 2:1 the core is
       382.9 x 191.5 um, while the strips and 20 um channels need 386 um.
       Widening the channels at the expense of the bands is impossible,
       because the bands run east to west.
     - moderate
     - The channel width is derived from the outline (about 19 um). Extra width
       can come only from the west and east strips. The macro placement is
       judged by a global route with the power straps in, before RTL freeze.
     - Global route of the placed floorplan with the straps in, no overflow in
       any channel or layer (commit 6c065ea), and the floorplan check in CI. At
       16 slices the channels are 38 um wide.
   * - 7
     - S = 16 does not fit four columns. Its core at 52% is about 346 x 173 um,
       40 um narrower than four columns need, and keeping the width gives 41.7%
       utilization. S = 24 left no place for the column AND, P5 and P6.
     - moderate
     - S = 16 uses three columns of six, five and five SRAMs in three rows.
       S = 24 uses four columns of six, with the column logic in the bands.
     - The floorplan script at 16 slices, the count that trial synthesis set,
       gives 52.0% (CI run on commit 34eb9db).
   * - 8
     - The engine's copy of the rule was counted at 100 flops for 248 bits.
       Built that way, the engine would read the AXI staging registers during
       a rewrite, and an AXI reset at word 30 would leave rule *r* half old and
       half match-all.
     - minor
     - The engine copies value, care mask and index into about 260 flops in the
       ``clk`` domain when it takes the command.
     - Bench run ``host_reset``, with an AXI reset in mid-rewrite and lookups
       that must match the new rule exactly (commit 47835f0).
   * - 9
     - The header budgets of two abutting stages add to more than a cycle
       (520 ps out plus 570 ps in).
     - minor
     - No change. The header's west neighbour is the previous stage's action
       unit and its east neighbour is this stage's action unit, not another
       match stage. "Integration notes for tcam_stage" states both budgets and
       what each neighbour must meet.
     - The port budgets pass the constraint check of ``signoff --early`` in
       CI. In the first finished sign-off run (clean clone at 12f68df) setup
       and output hold of the ports pass at every corner, and input hold
       fails (``hdr_in_data[39]`` into station 1, -141.9 ps at SS); it is on
       the pending list.
   * - 10
     - The synchronous crossings assume no skew between the ``clk`` and
       ``axi_clk`` pins. The chip's divider and branches can deliver ``clk``
       tens of picoseconds after ``axi_clk``. A path from an ``axi_clk`` flop
       to a ``clk`` flop with 20 ps of hold slack in the block's timing then
       fails hold by 20 ps at a skew of 40 ps.
     - serious
     - A skew of at most 40 ps between the two clock pins is specified for
       integration and added to the uncertainty between the clocks in the
       constraints (70 ps for setup, 50 ps for hold).
     - The constraints carry the uncertainty, and ``signoff --early`` passes
       them in CI. In the first finished sign-off run (12f68df) setup of the
       crossings passes, and hold fails from the AXI staging registers into
       the engine's rule copy (-147.6 ps at FF); it is on the pending list.
   * - 11
     - The host cannot remove a single rule. A rewrite always ends with the
       rule enabled, any value and care mask match some key, and a tenant window
       cannot cut a rule out of its middle.
     - moderate
     - ``RULE_COMMAND`` has an ``ENABLE`` bit. A command with ``ENABLE`` = 0
       clears the rule's valid bit and rewrites nothing.
     - Bench run ``rewrite_idle``, with disable commands followed by lookups
       that must not hit the disabled rule (commit 47835f0).
   * - 12
     - The output budgets appear to leave out the clock insertion delay. If
       the 520 ps of the header-out path counted from the clock pin, the
       insertion delay of the block's tree would come out of it.
     - moderate
     - No change to the budgets. They count from the mean clock arrival at the
       port registers, which is the sign-off convention, and the P7 registers
       are held within 30 ps of the mean arrival. The insertion delay is handed
       to integration, which balances it in the chip's clock tree.
     - Clocks check of the first finished sign-off run (12f68df): the port
       registers lie within its port-skew limit at every corner (at most
       42.4 ps from the ``clk`` mean, limit 50).

What the reviewers checked and found sound:

- the alignment of header and result through the seven stations,
- the free-cycle decision one cycle ahead,
- the bit-insert formula,
- the clear and set timing of the rule-valid vector,
- the AND, the window mask and the two-level priority encoder,
- the synchronous crossings between ``clk`` and ``axi_clk``, apart from row 10,
- the SRAM facts (pins, no write mask, 218 ps read),
- the pin counts per edge,
- the key and read cycle budgets,
- the power density of about 1.9 W/mm2 and the scan plan.


ECO plan: lookup and hit counters (release 1.3)
-----------------------------------------------

One reviewer who had no part in the plan read the requirements, the plan's
ECO section and the 1.2 RTL, constraints and sign-off configuration, and
reported five faults. The plan's ECO section was fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - E1
     - The counter write ran from the AXI pins straight into ``clk`` flops.
       A write launched at ``axi_clk`` edge *H* - 2 arrives 900 ps later and
       must be sampled at the middle ``clk`` edge *H* - 1, which leaves about
       30 ps for setup and the route from the north pins. A write landing at
       *H* - 1 would also return the new value to a read on the same edge,
       and would be performed when handshaked during an AXI reset.
     - serious
     - The strobe, the lane enables and the data are registered in
       ``axi_clk`` at the handshake, the strobe reset by the AXI reset, and
       the counter is written one ``clk`` period after the registered strobe.
     - Bench tests ``counter_same_edge`` (write and read on one edge return
       the old value) and ``counter_reset_writes`` (a write handshaked at the
       AXI reset's first edge is not performed): pass at fc58522. Setup at SS
       of the ``axi_clk`` to counter paths: -63.8 ps on the fifth route's
       extraction, from ``u_axi_regs.counter_write_lanes[3]``, and +11.7 ps
       after the repair stage made that flop stronger, before its route
       (62cf11b). On the ECO's final database (1f49449) the ``slack`` check
       passed, and ``make counters-paths`` put the ``axi_clk`` write
       registers' paths into the counters at +81.2 ps of setup at SS.
   * - E2
     - The nearest leaf of a new flop is usually a gated leaf: station data
       and tenant, P6, P7 and the crossbar are clocked through gates. A valid
       copy on the P7 leaf keeps its 1 after an isolated result, because the
       gate stays shut, and ``LOOKUP_COUNT`` then counts every cycle.
     - serious
     - New flops take only leaves that drive ungated, free-running flops
       (no SRAM, clock gate or port register), or a new leaf buffer hung on
       the branch above a free-running leaf. The clock report is run again.
     - Bench test ``counter_idle`` (one lookup, then idle cycles, both counts
       read several times): pass at fc58522. ``equiv`` against the patched
       synthesis, which proves clocks and gates as enables: pass on the
       clocked patch database at 67b15f0, and on the ECO's final database at
       1f49449. The clock report at SS and FF on that database: pass.
   * - E3
     - Synthesis merges the valid copy with the P7 valid flop, since both
       have the same D, clock and reset. The ECO then finds no new copy to
       place, or the port register's name changes.
     - moderate
     - Both copies carry ``(* keep *)``. Their reset is an AND of the data,
       so that neither shares the reset multiplexer of a P7 flop, whose name
       would then change.
     - The ECO's register comparison (``eco/compare.py``) lists both copies
       as new registers and every 1.2 register under its own name, and the
       ``frozen`` check kept the P7 registers (clocked patch database,
       67b15f0).
   * - E4
     - "The chain nearest the flop" can be chain 15 for a ``clk`` flop of
       the write path, which sits in the north-west AXI block, and the chain
       then mixes clocks.
     - serious when it happens
     - New ``clk`` flops join the nearest of chains 0 to 14, new ``axi_clk``
       flops chain 15.
     - The scan stage put the 67 ``clk`` flops on chains 1 to 5 and the 38
       ``axi_clk`` flops on chain 15 (67b15f0). On the ECO's final database
       (1f49449) the floorplan check passed, and the scan shift simulation
       passed through all 16 chains, 10,526 flops.
   * - E5
     - Every read data register gets new next-state logic, so copying its
       cone brings in the whole register map, about 786 bits, and puts the
       goal of 1,500 added cells at risk. A repair that resizes a locked
       start cell overlaps its neighbours or moves it.
     - moderate
     - The counter words go in front of the old multiplexer's output, which
       is kept. ``equiv`` proves the patch. Repair inserts cells or swaps a
       start cell's threshold flavour in place, and the ECO's repair stage
       stops if a start cell changes its footprint.
     - The ``frozen`` check's ``cells_added``, ``cells_moved`` and
       ``cells_resized`` figures, against the goals: 697, 0 and 0 on the
       clocked patch database (67b15f0), and 705, 0 and 0 with the ECO's own
       scan-enable leaves (f8ecf40 content), and 951, 0 and 0 on the final
       database (1f49449), where ``cells_removed`` is 0 too. The repair
       stage stops if a start cell changes its footprint, and so does the
       fix stage.


Faults at the AXI4-Lite port (release 1.4)
------------------------------------------

Two faults of release 1.3's host port were found against AMBA AXI4 and the
requirements after its sign-off. Both are mended in the RTL, which a new run
of the flow builds.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 30 25

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
   * - H1
     - A write and a read are handshaked with ``BREADY`` and ``RREADY`` at 0,
       and ``axi_rst_n`` then falls just after an ``axi_clk`` edge for the
       minimum of 4 cycles. ``BVALID`` and ``RVALID`` stay 1 at edges *k*
       and *k* + 1 and fall only after *k* + 2, since the pin reaches their
       flops only through the synchronizer. AXI4 section A3.1.2 asks for both
       low during reset.
     - serious
     - Both outputs are ANDed with the pin. The flops keep the synchronized
       reset, so scan is unchanged, and the pin to output path is timed by
       the existing port delays.
     - Bench check of both VALIDs from the fall of ``axi_rst_n`` to the end
       of every host reset, and 4 resets with held responses in
       ``host_reset`` and ``both_resets``. The bench of e7c67a8 fails on the
       RTL of e0d9253 and passes on that of 97147f5.
       Sign-off of release 1.4 (flow at 1fdb797) ran it, with its
       ``bench`` and ``gatesim`` checks passing.
   * - H2
     - ``rst_n`` is low for 12 cycles. A write of 0x12345600 with ``WSTRB``
       0xF to ``LOOKUP_COUNT``, handshaked while ``CORE_RESET`` reads 1,
       responds OKAY and is lost; ``HIT_COUNT`` the same. A port must not
       accept a transfer while the logic behind it is in reset.
     - moderate
     - Such a write responds SLVERR and has no effect, as ``RULE_COMMAND``
       does. A write with ``WSTRB`` = 0 still responds OKAY.
     - Bench writes to both counters in a core reset in ``core_reset`` and
       ``counters``, and the response check of the counters' reset sweep.
       The bench of e7c67a8 fails on the RTL of 97147f5 with the refusal
       undone, and passes on 97147f5.
       Sign-off of release 1.4 (flow at 1fdb797) ran it, with its
       ``bench`` and ``gatesim`` checks passing.
