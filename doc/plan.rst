Plan of tcam_stage
==================

``tcam_stage`` is one ternary match stage of the switch pipeline, built flat
in ASAP7 at 1.0 GHz. Each cycle it samples a 512-bit header vector with its
valid and 4-bit tenant, builds a 96-bit key from 12 bytes of the header, reads
one 256-bit word from each of sixteen ``fakeram7_64x256`` SRAMs, and ANDs the
words into a match vector with one bit per rule. The match vector is masked by
the tenant's rule window and by the rule-valid vector, and a priority encoder
returns hit and the lowest matching rule index. The result leaves the east
edge seven cycles after the header was sampled, beside the same header.

A host writes rules and configuration over AXI4-Lite. The block rewrites a
rule in the cycles that carry no header, so lookups do not stall. The ports,
registers and the behaviour seen at them are specified in "Interface of
tcam_stage". This plan gives the implementation, its floorplan and clocking,
and the derivation of its sizes and budgets.

Measured figures name the run record that produced them. Figures that rest
on an estimate, on the SRAM's typical-only timing view or on the abstract are
marked as estimates.


Function
--------

- Throughput is one lookup per cycle, 1.0 G lookups/s, with no backpressure.
- Latency is 7 cycles. A header sampled into P1 at edge *n* leaves P7 after
  edge *n* + 6, and the next stage samples it at edge *n* + 7.
- The key is 96 bits, taken byte by byte from the header through a 64:1
  crossbar per key byte (12 bytes). The key is cut into 16 slices of 6 bits,
  and slice *s* addresses SRAM *s*.
- Word *a* of SRAM *s* holds bit *r* = 1 where rule *r* matches slice value
  *a* under its care mask. The AND of the 16 words is the match vector.
- Rule *r* is visible to tenant *t* when base(t) <= *r* <= limit(t). The 16
  tenant contexts are flops in the AXI domain.


Slice count
-----------

The slice count S is the package parameter ``SLICES``, and the design is
built with S = 16. A slice is 6 key bits and the key must be whole bytes, so S
is a multiple of 4. Within the accepted range three counts are possible, and
the RTL builds for each by changing only ``SLICES``.

=====  ========  =========  ======  =========  ======================
S      Key bits  Key bytes  SRAMs   SRAM bits  Cells after synthesis
=====  ========  =========  ======  =========  ======================
16     96        12         16      262,144    51,742
20     120       15         20      327,680    60,806
24     144       18         24      393,216    70,666
=====  ========  =========  ======  =========  ======================

Throughput and latency do not depend on S. The area does, and the area sets
the outline at 52% utilization. We synthesized all three counts and chose 16,
the count nearest the estimate of 50,000 cells (run record "Trial synthesis of
the three slice counts"). Twenty slices came out 22% above that estimate.

At 16 slices the staging and crossbar registers are three words each:

==================  =====  ======================================
Register            Words  Content at 16 slices
==================  =====  ======================================
``RULE_VALUE``      3      value bits 95:0
``RULE_CARE``       3      care bits 95:0
``XBAR``            3      selects 0 to 11
==================  =====  ======================================

The formulas for these sizes are in "Interface of tcam_stage".


Pipeline
--------

The header vector, its valid and its tenant pass through all seven stations,
so header and result leave together. Each row gives the work of the cycle that
ends at the station and where that work is placed.

=======  ===============================================  =======================================
Station  Cycle ending here                                Place
=======  ===============================================  =======================================
P1       pins to the input flops                          west strip
P2       crossbar (12 bytes of 64:1) to the key           west strip
         register, tenant context read (base, limit)
P3       key slice *s* through the slice's address mux    key wires east, then along the
         to SRAM *s*, sampled by the SRAM                 column channel
P4       SRAM read, AND of the column's words, window     column channels, free middle-row
         decode of base and limit to a 256-bit mask       slot of column 1
P5       AND of the three column words, the mask and      free middle-row slot of column 2
         the rule-valid vector
P6       priority encoder, first level (16 groups of 16,  free middle-row slot of column 2
         any and a 4-bit index each)
P7       priority encoder, second level, output flops     east strip
=======  ===============================================  =======================================

The slices are grouped into three columns that follow the macro columns, so
the words of a column meet where its SRAMs are. Each column ANDs its words
into one 256-bit P4 register, and P5 ANDs the three P4 registers. The grouping
is given by ``column_slices`` and ``column_first`` in ``tcam_pkg``.

======  ======  ======
Column  Slices  SRAMs
======  ======  ======
0       0-5     6
1       6-10    5
2       11-15   5
======  ======  ======

The station valid flops and all control flops run on the free-running clock.
Only the data and tenant flops of a station are gated, by the valid coming in.
This keeps a valid from being frozen in a station after an isolated header.


Rule writes
-----------

The host stages the rule's value and care mask (96 bits each), its index
and then writes ``RULE_COMMAND``. The engine in the ``clk`` domain takes the
command once and copies the value, care mask and index (200 bits) and
``ENABLE`` into its own flops. The host may then stage the next rule, and an AXI
reset cannot change a rewrite in progress.

Free cycles
~~~~~~~~~~~

Lookups and the engine take turns at the SRAM port. SRAM edge *k* is free
when P2 holds no valid header after edge *k* - 1. The engine decides at edge
*k* - 1 from P1's valid and registers ``ce_in``, ``we_in``, the address and the
write-data select, so the SRAM controls come from flops. The address mux
selects the key slice when P2 is valid and the engine's address otherwise.

Read, then write
~~~~~~~~~~~~~~~~

For each word *a* from 0 to 63 the engine reads word *a* of all 16 SRAMs at a
free edge *k*. Each slice replaces bit *r* of the returned word with the rule's
match bit for that word, ``((a ^ value_s) & care_s) == 0`` on the slice's 6
bits. The result is written back in one of two ways:

- If edge *k* + 1 is free, the word is written at *k* + 1 straight from the
  bit insert, through a 2:1 mux on ``wd_in`` (the bypass).
- If edge *k* + 1 carries a lookup, each slice captures the modified word into
  its 256-bit hold register at *k* + 1, and the word is written from there at
  the next free edge.

Lookups may fall between the read and the write, because lookups never write
and no other writer exists. An example with headers in two cycles:

=========  =====  ================================================
Edge       Free   SRAM does
=========  =====  ================================================
*k*        yes    read word *a*
*k* + 1    no     lookup read, hold register captures word *a*
*k* + 2    no     lookup read
*k* + 3    yes    write word *a* from the hold register
*k* + 4    yes    read word *a* + 1
*k* + 5    yes    write word *a* + 1 through the bypass
=========  =====  ================================================

Each word costs two free cycles, a read and a write, whatever the header
pattern. A rewrite is 128 free cycles plus a tail of about five for the
command take and the rule-valid set, about 133 in all against the bound of
160. Without the bypass a run of free cycles would cost three a word (192 in
all).

The hold registers are 4,096 flops (16 slices of 256). They are needed
because free cycles can be isolated, so the read and the write of one word can
be any distance apart. ``fakeram7_64x256`` has no bit mask, so each write is a
full word.

Rule-valid timing
~~~~~~~~~~~~~~~~~

Rule-valid bit *r* is cleared at the edge *T* at which the command is taken.
It is set again at edge *W* + 2, where *W* is the edge of the last write, and
``STATUS.BUSY`` falls then. A lookup that reads the SRAMs at edge *t* captures
rule-valid into P5 at edge *t* + 2. This gives the following cases:

- A lookup with *t* <= *T* - 2 read the SRAMs before the take. No write can
  come before *T* + 2, so it sees the old rule whole.
- A lookup with *T* - 1 <= *t* <= *W* - 1 reaches P5 at or after *T* + 1 and
  no later than *W* + 1, while bit *r* is 0, so it does not see the rule.
- Edge *W* is a write, so no lookup reads there.
- A lookup with *t* >= *W* + 1 read the SRAMs after the last write, so it sees
  the new rule whole.

Setting the bit at *W* + 1 would already be safe, because edge *W* carries no
lookup. The set at *W* + 2 leaves a cycle of margin. A lookup therefore sees
rule *r* whole or not at all.

Disabling a rule
~~~~~~~~~~~~~~~~

A command with ``ENABLE`` = 0 clears rule-valid bit *r* at the take and ends
without touching the SRAMs. This is the only way to remove a single rule,
because a rewrite always ends with the rule enabled, and any value and care
mask match some key. A tenant window can drop rules only from its ends.

Reset during a rewrite
~~~~~~~~~~~~~~~~~~~~~~

- A core reset abandons the rewrite and clears the whole rule-valid vector,
  so no lookup sees a partly written column.
- An AXI reset leaves the rewrite running from the engine's copy of the rule.


Clocks and resets
-----------------

=============  ============  =============================  ====================================
Clock          Frequency     Source                         Drives
=============  ============  =============================  ====================================
``clk``        1.0 GHz       north pin, above the middle    stations, slices, columns, engine,
                             of the core                    rule-valid vector
``axi_clk``    500 MHz       north pin beside ``clk``,      AXI slave, configuration and staging
                             ``clk`` divided by 2 outside   registers (north-west)
=============  ============  =============================  ====================================

The rising edges of ``axi_clk`` coincide with every other rising edge of
``clk``. Both clocks are created on their ports, so STA times the crossings as
synchronous paths and no synchronizer sits between them. In the ``shift`` mode
both clocks run at 200 MHz.

=====================================  ==========  ==========
Paths                                  Setup (ps)  Hold (ps)
=====================================  ==========  ==========
within ``clk`` or ``axi_clk``          30          10
between ``clk`` and ``axi_clk``        70          50
=====================================  ==========  ==========

The chip's divider and clock branches can deliver the two clocks at slightly
different times. We allow a skew of at most 40 ps between the ``clk`` and
``axi_clk`` pins and add it to the uncertainty of the paths between the
clocks. Inside the block the skew between the two trees is kept within that
of one tree.

Crossings
~~~~~~~~~

- From ``axi_clk`` to ``clk`` run the crossbar selects, the tenant contexts,
  the staged rule and ``cmd_req``. A path launched at an ``axi_clk`` edge is
  captured at the next ``clk`` edge, one ``clk`` period later.
- From ``clk`` to ``axi_clk`` run ``cmd_ack``, the engine's busy flag,
  ``core_in_reset`` and the rule-valid vector, all from ``clk`` flops. A path
  launched at the ``clk`` edge between two ``axi_clk`` edges is also captured
  one ``clk`` period later.
- STA therefore times both directions at one ``clk`` period.

Command handshake
~~~~~~~~~~~~~~~~~

A rule command crosses from ``axi_clk`` to ``clk`` by a four-phase level
handshake:

- ``cmd_req`` (``axi_clk`` flop) is set by an accepted ``RULE_COMMAND`` write.
  It is cleared when it sees ``cmd_ack`` = 1, when it sees ``core_in_reset`` =
  1, or by the AXI reset.
- ``cmd_ack`` (``clk`` flop) follows ``cmd_req``. The command is taken at the
  ``clk`` edge where ``cmd_req`` = 1 and ``cmd_ack`` = 0, which is the first
  ``clk`` edge after the write handshake. The engine copies the staged fields
  then.
- ``STATUS.BUSY`` is ``cmd_req | cmd_ack | engine_busy``. A ``RULE_COMMAND``
  write with ``WSTRB[0]`` = 1 is refused with SLVERR when ``BUSY`` or
  ``core_in_reset`` is 1 at its handshake edge.

The staged fields are written by earlier transfers, and the slave takes one
write at a time, so they are stable when the core copies them.

Resets
~~~~~~

ASAP7 scan flops have no asynchronous reset. Each reset pin goes through a
two-flop synchronizer (``tcam_reset_sync``) clocked by its own domain, and the
domain resets synchronously from its output. A reset acts two edges of the
domain's clock after the pin falls and ends two edges after it rises, so the
domain is in reset for as many edges as the pin was low. Both clocks must run
while either reset is asserted.

``s_axi_bvalid`` and ``s_axi_rvalid`` are the exception. AMBA AXI4 (section
A3.1.2, Reset) asks a slave to drive both low during reset, which the host may
assert asynchronously. Their flops keep the synchronized reset, and the two
outputs are ANDed with the ``axi_rst_n`` pin, so they fall as soon as the pin
is low. The flops are cleared by the time the pin rises again, because a
reset of the minimum length reaches them first. The pin to output path is
timed by the port delays of ``axi_rst_n`` and of the AXI outputs, with no
exception.

=============  ===================  ======================  ============================
Reset          Domain               Minimum length          In ``clk`` cycles
=============  ===================  ======================  ============================
``rst_n``      core (``clk``)       8 ``clk`` cycles        8
``axi_rst_n``  host (``axi_clk``)   4 ``axi_clk`` cycles    8
=============  ===================  ======================  ============================

Why eight core cycles suffice:

- Each register with a reset value loads it at the first edge in reset.
  Gated registers do too, because their gate enable includes the synchronized
  reset. The station valids clear at once, so no header is in flight.
- A command in flight must be cleared on both sides. In the worst case a
  command write handshakes at the ``axi_clk`` edge just before
  ``core_in_reset`` rises and sets ``cmd_req``. The next ``axi_clk`` edge, at
  most two ``clk`` cycles later, sees ``core_in_reset`` = 1 and clears it,
  while the reset holds ``cmd_ack`` at 0. The core then leaves reset with the
  handshake at rest and takes no stale command.
- The synchronizer delays the reset but does not shorten it. The stations
  and the handshake need the core in reset for about three edges, and eight
  cover them with a wide margin.

Why four ``axi_clk`` cycles suffice:

- The AXI registers return to their defaults at the first edge in reset,
  because the configuration gates open with the reset.
- The AXI reset clears ``cmd_req``. A command whose write handshake came
  before the reset acted held ``cmd_req`` at 1 for at least two ``clk`` edges,
  so the core has taken it, and ``cmd_ack`` falls at the next ``clk`` edge
  after ``cmd_req``. The handshake is at rest within one ``clk`` cycle of the
  first edge in reset, well inside the eight ``clk`` cycles.

``core_in_reset`` is the inverted output of the core synchronizer, a ``clk``
flop. The behaviour seen at the ports during and after each reset is given in
"Interface of tcam_stage", section Resets.


Clock gating
------------

Clock gates are ICGs (``ICGx1_ASAP7_75t_R``) behind the wrapper
``tcam_clock_gate``. The test enable of every gate is tied to ``scan_en``.

==============================================  ==========================================
Registers                                       Gate enable
==============================================  ==========================================
Station data and tenant flops, P1 to P7         valid coming in (P7 also the core reset)
Slice hold registers                            capture of a modified word
Column P4 registers, mask register, P5          valid coming in
Configuration and staging registers             write to the register, or the AXI reset
Valid flops, handshake, engine control,         not gated
rule-valid vector, synchronizers
==============================================  ==========================================

A gated register with a reset value has the synchronized reset in its gate
enable, so it cannot miss its reset. Because P7 is gated, the outputs keep
their last valid values while ``hdr_out_valid`` is 0.



Scan
----

- Full scan in 16 chains. Fifteen chains run on ``clk`` with 656 or 657 flops
  each, and one runs on ``axi_clk`` with 569 flops, for the flops of the AXI
  domain. The lengths come from the scan stitch of the frozen RTL's
  placement (clean clone, stage built at d469dcf).
- No chain mixes the two clocks or ends on the first stage of a synchronizer.
- Flops are swapped to scan flops and stitched by location with a script on
  the placed database. The RTL drives ``scan_out`` low.
- ``scan_en`` is 1 in ``shift`` and 0 in ``func``. Shift runs at 200 MHz on
  both clocks, with 2.0 ns of the 5 ns period outside the block on every port.
- ``scan_en`` reaches every scan flop and clock gate, over 10,000 pins. Both
  modes hold it constant, so the timing repairs never buffer it. A script
  after the stitch builds its tree by location: leaf buffers of up to 40 pins,
  a middle level over 90 um regions and one buffer beside the pin.
- ``make signoff`` shifts a pattern through every chain of the final netlist
  (``scripts/scan_shift.sh``). Each chain's length and polarity come from a
  trace of the netlist from ``scan_out`` back to ``scan_in``, and every scan
  flop must lie on exactly one chain.


Floorplan
---------

Main sizes
~~~~~~~~~~

The outline is set at 52% utilization from the synthesized cells, the scan
flop swap, the SRAMs and an estimate of the taps. It is fixed at RTL freeze
(run record "RTL freeze").

==============================  ========================================  ==================
Size                            Derivation                                At S = 16
==============================  ========================================  ==================
SRAM area                       16 x 33.25 x 46.80 um                     24,898 um2
Cell area                       synthesized cells, plus the scan-flop     7,841 um2, of it
                                swap                                      760 for scan
Taps                            estimate                                  about 9,700 cells
Utilization at floorplan        cells, SRAMs and taps over the core       52.0%
Core outline                    2:1                                       357.48 x 177.66 um
Die outline                     core and its margin                       359.64 x 179.82 um
Pin channel width               (357.48 - 24 - 16 - 6 x 33.25) / 3        39.33 um
Band height                     (177.66 - 3 x 46.8) / 2                   18.63 um
==============================  ========================================  ==================

The 24 um and 16 um are the west and east strips.

SRAM pins
~~~~~~~~~

``fakeram7_64x256`` has all its signal pins on its west edge on M4, one pin per
M4 track. Read data sits in the lowest 12.3 um, write data from 19.5 to
31.8 um, and address, enables and clock near the top. M1 to M4 are blocked
over the macro, and M5 and above are free. Each SRAM needs a pin channel, and
two SRAMs that face each other share one.

Macro columns and rows
~~~~~~~~~~~~~~~~~~~~~~

- Three SRAM rows of 46.8 um, at the north and south edges of the core and
  in the middle, leave two horizontal bands of 18.63 um.
- Three macro columns, one per AND group, each with a vertical pin channel
  of 39.33 um.
- Column 0 (slices 0 to 5) has a facing pair in every row and no free slot.
- Columns 1 and 2 (slices 6 to 10 and 11 to 15) have a facing pair in the
  north and south rows. In the middle row one SRAM faces the channel from the
  west, and the east half of the slot is free for logic.
- The south row is flipped north to south, so the read-data pins of every row
  sit next to a band.

==========  ==========  ====================  ======================
Row         y (um)      SRAM west of channel  SRAM east of channel
==========  ==========  ====================  ======================
north       130.176     MY                    R0
middle      65.616      MY                    R0 (column 0), free
                                              slot (columns 1 and 2)
south       1.08        R180                  MX
==========  ==========  ====================  ======================

Strips, bands and slots
~~~~~~~~~~~~~~~~~~~~~~~

- West strip (24 um): header-in pins, P1, the crossbar, P2 and the read mux of
  the tenant contexts.
- East strip (16 um): P7 and the east pins.
- Bands: the header bus, bytes 0 to 31 in the south band and 32 to 63 in the
  north band to match the pin order, on M4 and M6, and over the SRAMs on M6.
  Stations P2 to P6 are spread along it.
- Each slice's address mux, hold register and bit insert sit beside its
  SRAM's write-data pins, in the channel or the band next to it.
- The free slot of column 1 holds its column AND and P4 register. The free
  slot of column 2 holds P5 and P6, next to the window decode.
- The AXI slave and configuration registers sit in the north-west beside the
  crossbar, which reads the selects. The engine and the rule-valid vector sit
  beside P5.

Header stations as built
~~~~~~~~~~~~~~~~~~~~~~~~

The places in the pipeline table are where each cycle's logic was planned.
No region or fence holds the placer to them, and it keeps to them loosely:
in the bus plan of the fourth pass (routed database of ``make final`` at
703d059) the key register of P2 spans x = 36.5 to 112.2 um rather than the
24 um west strip.
The header vector's own registers, which pass the 512 bits from station to
station with no logic between, spread furthest: P1 spans x = 1.5 to
73.5 um, P2 77.9 to 237.1 um and P7 224.9 to 357.0 um, each over most of
the core's height, moving east from station to station.

These registers have a full cycle from station to station, with 200.9 to
629.8 ps of setup slack at SS in that bus plan, so no band is imposed on them.
Fencing the 3,584 registers into bands by station was not tried, and what it
would gain in wirelength and power is not measured.

Pins
~~~~

=====  =====  ============  ==========
Edge   Pins   Layers        Pitch
=====  =====  ============  ==========
west   517    M4 and M6     0.332 um
east   526    M4 and M6     0.332 um
north  143    M5
=====  =====  ============  ==========

Each header output sits at the height of its input. The order of the pins is
given in "Integration notes for tcam_stage", section Pins.

Channel capacity
~~~~~~~~~~~~~~~~

Two SRAMs of one row segment bring 1,042 signal pins into their channel
(256 read data, 256 write data, 6 address, ``we_in``, ``ce_in`` and clock
each). A global route of the placed floorplan, with the power straps in,
found no overflow in any channel or layer (run record "Floorplan, placement
and clock tree at 16 slices", section Global route of the placed floorplan).
The fullest layer of any channel is at about 70% of its tracks, straps and
obstructions included.

Other slice counts
~~~~~~~~~~~~~~~~~~

The layout that each count needs decided the choice together with the cell
count. The figures for 20 and 24 slices are estimates made before the trial
synthesis.

=====  =======================  ============================================  ===========
S      Core                     Columns                                       Channel
=====  =======================  ============================================  ===========
16     357.48 x 177.66 um       three columns of six, five and five SRAMs     39.33 um
       (measured)               in three rows
20     about 383 x 192 um       four columns of five                          about 19 um
24     about 418 x 209 um       four columns of six, a facing pair in each    about 28 um
                                row, column AND, P4, P5 and P6 in the bands
=====  =======================  ============================================  ===========

Four columns do not fit 16 slices, because they need about 40 um more than
its core width. The channel widths follow the same formula with three or four
columns.


Timing budget
-------------

Targets are 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
The SRAM has a typical view only (0.7 V, 25 C), which the flow and sign-off
load unchanged at SS and at FF. Its delays carry a 10% derate, and its setup
and hold checks are the typical view's, with no derate. Every figure through
an SRAM pin is therefore an estimate, including the setup at SS and the hold
at FF that sign-off measures there.

Cycle budget at SS
~~~~~~~~~~~~~~~~~~

=======================================  ============
Item                                     ps
=======================================  ============
Clock period                             1,000
Setup uncertainty                        -30
Flop clock-to-output (estimate)          about -110
Flop setup (estimate)                    about -20
5% OCV on the path (estimate)            about -40
Logic and wire                           about 800
=======================================  ============

Long cycles
~~~~~~~~~~~

=======================  ======================================  ===========================================
Cycle                    Path                                    Budget at SS (estimate)
=======================  ======================================  ===========================================
P2 to P3 (key)           key register to 16 SRAM address pins,   800 - 95 (SRAM clock advance) - 30 (SRAM
                         wires up to about 350 um                setup of 50 ps instead of 20) = about 675 ps
P3 to P4 (read)          SRAM read, then up to six words into    800 + 110 (flop clock-to-output) - 240
                         the column AND                          (read) + 95 (advance) = about 765 ps
P4 to P5                 column words to P5 in the slot of       about 800 ps
                         column 2, up to about 250 um
Bypass write             ``rd_out``, bit insert, 2:1 mux,        about 880 ps from SRAM clock to SRAM
                         ``wd_in``                               clock, data arrives at about 400 ps
=======================  ======================================  ===========================================

- The SRAM read is 218 ps in the typical view, 240 ps with the derate.
- The key and column-word cycles are wire cycles with one or two gates.
  Repeaters on M4 to M6 carry them in about 300 ps (estimate).
- The engine's address and controls and P2's valid reach all 16 macros and
  are repeated like the key.
- The crossings between ``clk`` and ``axi_clk`` have one ``clk`` period less
  70 ps of uncertainty, about 760 ps of logic and wire. The staged rule runs
  from the north-west to the engine beside P5, about 300 um (estimate).

Placement results
~~~~~~~~~~~~~~~~~

============================  ===========  ==========  ========  ======  ================================
Stage                         Setup WNS    Setup TNS   Cells     SLVT    Run
============================  ===========  ==========  ========  ======  ================================
Placement, ideal clocks       -12.8 ps     -13.8 ps    54,092    0%      flow on 36b7fab
After the clock tree          -0.4 ps      -0.6 ps     67,120    0.6%    flow on 36b7fab
Placement, ideal clocks       +132.0 ps    0 ps        57,509    0%      clean clone of d469dcf
============================  ===========  ==========  ========  ======  ================================

- The worst path of the first placement ran from the engine's copy of the
  rule index through the 256-way bit-insert decode to the write data of an
  SRAM, about 250 um away. Each slice now registers its own copy of the index
  and of the write source, kept apart in synthesis (run record "Per-slice
  copy of the rule index").
- The placement of d469dcf also has the ``scan_en`` tree, and the repairs may
  size scan flops.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM clock pins are on a separate branch of the tree and get their clock
ahead of the flops that drive the SRAM inputs. This meets the SRAM input hold
by useful skew instead of delay cells on 4,224 SRAM input pins (264 a macro).

- Each SRAM input needs 50 ps of hold at every corner (the view is typical
  only), plus 10 ps of uncertainty. Data launched by a flop must therefore
  change no sooner than 60 ps after the SRAM clock, at FF after derates.
- Flop clock-to-output and the shortest wire give about 20 ps at FF
  (estimate). The advance must cover the rest, about 40 ps after the early
  and late derates of the two branches.
- We set the advance to about 50 ps at FF. A buffer chain is about 1.9 times
  slower at SS (estimate), so the same chain gives about 95 ps at SS.
- The key cycle gives up the advance and the read cycle gains it, as in the
  table above.
- The tree step taps each SRAM branch from the free-running ``clk`` tree and
  sets the lead with delay buffers on a global route (section Tree
  structure). In the tree of the first full pass the leads came out 10.5 to
  85.6 ps at SS and 19.0 to 76.7 ps at FF, short of the plan for some SRAMs,
  because a branch that arrives late cannot be made earlier by delay
  buffers (run record "Clock tree balance"). On the extracted final layout
  of that pass they are 49.5 to 128.2 ps at SS and 51.4 to 90.9 ps at FF
  (run record "First full pass"), so FF meets its 50 ps and SS spreads
  beyond the plan both ways.

Tree structure
~~~~~~~~~~~~~~

The tree builder puts the 148 clock gates of ``clk`` and the 70 of ``axi_clk``
on a tree of their own and builds the branches below them apart. It
balances those branches by estimate only. On a global route the flops of
different gates came out up to 300 ps apart at SS, and placement estimates
of the clock wires read 10 to 140 ps short of the global route. Skew of that
size needs thousands of hold buffers on the shift and crossing paths.

The step after the tree therefore works on a global route:

- Each SRAM clock pin is hung on a tap of the free-running tree that is
  early enough, through a buffer beside the pin. Leaf nets of free-running
  flops are no taps, because the balance below delays them.
- Every branch, which is a clock gate's input or a leaf buffer of
  free-running flops, gets delay buffers until its mean flop arrival is
  within 8 ps of the latest branch of its clock.
- Buffers at the ``axi_clk`` root bring its mean arrival within 10 ps of
  that of ``clk``.
- Extraction moves the two trees unevenly. On the 1.2 candidate the means
  were 3.2 ps apart on the route stage's global route and 19.2 ps apart at
  SS on the sign-off parasitics. Each ECO round therefore gives the buffer
  chains at the earlier clock's root a slower threshold flavour, one level at
  a time, until the means at SS and FF average within 3 ps. Once those chains
  have no slower flavour left, the later clock's chains take a faster one.
- Delay buffers on each SRAM branch then set the lead.

Timing repair follows in the route stage, on a fresh global route. The
insertion delay is long (about 750 ps at SS), and the budgets do not pay for
it, because they count from the mean arrival.

Port budgets
~~~~~~~~~~~~

==================  =================  ==================  =========================================
Ports               Outside the block  Inside the block    Inside path
==================  =================  ==================  =========================================
``hdr_in_*``        400 ps             570 ps              pin to P1 flops
``hdr_out_*``       450 ps             520 ps              P7 flops to pin, 4 fF
``res_*``           500 ps             470 ps              P7 flops to pin, 10 fF
``s_axi_*``         900 ps of 2 ns     1,070 ps            pin to and from the AXI flops, 4 fF
resets, scan pins   500 ps             470 ps              reset pins to synchronizers, ``func``
all ports           2.0 ns of 5 ns     2,970 ps            ``shift``
==================  =================  ==================  =========================================

The inside figure is the period less the outside budget and 30 ps of
uncertainty. Inputs are driven by ``BUFx2_ASAP7_75t_R``. Minimum delays are
0 ps outside.

The budgets count from the mean clock arrival at the port registers, which is
the sign-off convention. The clock insertion delay is therefore balanced by
the chip's clock tree and is not charged to the budgets. The P1, P7 and AXI
port registers must sit within 30 ps of the mean arrival of their clock. P1
and P7 sit at opposite ends of the 354 um core, so the tree is balanced
across the full width.

Port register offsets
~~~~~~~~~~~~~~~~~~~~~

Inside that window the tree clocks P1 early and P7 late. Each trades setup
slack that a port path does not need for hold slack, which otherwise costs
delay cells. The offsets come from the 1.1 database (``make signoff`` at
e827822, bus plan), with setup at SS and hold at FF in ps.

=================  ============  ==========  ============  ===========================
Paths              Setup at SS   Hold at FF  Hold buffers  With P1 at -12, P7 at +15
=================  ============  ==========  ============  ===========================
pins to P1         200.9         10.7        3,176         setup -12, hold +12
P1 to P2           319.7         29.4        0             setup +12, hold -12
P6 to P7           505.9         9.7         120           setup +15, hold +15
P7 to pins         206.3         37.2        0             setup -15, hold +15
=================  ============  ==========  ============  ===========================

- P1 can move early by as much as the P1 to P2 hold slack allows above a
  margin of 17 ps, which covers the 99th percentile of the extraction's move
  at FF. That is 12 ps. The input paths gain that much hold at both corners,
  against 200.9 ps of setup slack.
- P7 moving late loses output setup slack, of which 206.3 ps is left, and
  gains hold on both sides. It also makes the block's earliest
  clock-to-output later, which the chip's hold check on the outputs reads
  from the Liberty model. 15 ps keeps P7, which spread from -21.2 to +4.7 ps
  at SS in 1.1, inside the window once the extraction moves it by up to
  10.5 ps either way.
- The tree stage gives these offsets to the leaves whose registers all
  belong to the group, and then makes the clock cells above any port
  register faster that are still late on the global route (P1 past +10 ps,
  P7 past +18 ps, AXI past +20 ps). The ECO rounds mend the extracted
  figures past +27 ps or before -27 ps by the threshold flavour of the clock
  cells above, and ``make clock-report`` checks the window.
- A register whose clock pin sees more than 60 ps of slew at SS in an ECO
  round gets a buffer of its own midway on the wire from its net's driver.
  Release 1.4's ``u_axi_regs.command_request``, 102 um from its branch's
  buffer, has one; a buffer at its pin put it 38 ps late.


Power and IR drop
-----------------

=====================  ==================  ============================================
Item                   Figure              Basis
=====================  ==================  ============================================
SRAMs                  64 mW               16 x 4 mW at one lookup per cycle
Logic and clock        about 60 mW         estimate, made from the earlier size
                                           estimate (45,500 cells, 11,700 flops) and
                                           not yet redone at 16 slices
Total                  about 124 mW        estimate; the first finished sign-off run
                                           measured 132.7 mW at TT
Power density          about 2.0 W/mm2     124 mW over 0.062 mm2 of core (estimate)
Supply current         about 180 mA        estimate, 124 mW at 0.7 V
=====================  ==================  ============================================

The static IR drop is held to 2% of the supply on each rail (14 mV at the
typical 0.7 V). This is the block's share, measured from the block's supply
pins. The chip grid's drop to those pins adds to it.

The grid covers the SRAMs as well as the logic, because the SRAMs draw more
than half of the power.

=====  ==========  ==========  ==================================================
Layer  Width       Pitch       Extent
=====  ==========  ==========  ==================================================
M1/M2  followpin   cell rows   rails of the standard cell rows
M5     0.12 um     10.8 um     whole core, meets the SRAMs' M4 supply stripes
M6     0.288 um    5.4 um      whole core
M7     0.544 um    10.8 um     strips and SRAMs, and one pair down the middle of
                               each pin channel
M8     1.6 um      21.6 um     whole core, at the chip grid's pitch
M9     1.6 um      21.6 um     whole core, with the block's supply pins
=====  ==========  ==========  ==================================================

The first finished sign-off run (clean clone at 12f68df) measured 132.7 mW
for one copy on the workload at TT, with the SRAMs at 4 mW each as
configured, and a static drop of 2.20% on VDD and 6.82% on VSS against 2%
per rail. The VSS drop lies along one row's rail next to the bottom edge of
the top SRAM row, so that part of the grid is to be mended.


Cells and layers
----------------

- SLVT cells are at most 25% of the cells, for the leakage of 48 instances.
  Synthesis maps to RVT first and uses LVT and then SLVT only where timing
  asks. The share was 0.6% after the first clock tree, and 0% after the
  placement of the frozen RTL.
- Signals and clocks route on M1 to M7. M8 and M9 carry the chip grid. The
  global route of the placed floorplan used M2 to M7.
- Synthesis at 16 slices gave 10,534 flops and 51,742 cells (run record
  "Trial synthesis of the three slice counts"). The design grew to 67,120
  cells after the clock tree, with 8,679 hold buffers (run record "Floorplan,
  placement and clock tree at 16 slices"). The sign-off ceiling is 100,000
  cells.


Statistics counters
-------------------

``LOOKUP_COUNT`` and ``HIT_COUNT`` (see "Interface of tcam_stage", section
"Statistics counters") count the results that leave the east edge and those
that hit. Release 1.3 added them to the signed-off 1.2 layout as an ECO. From
release 1.4 they are part of the RTL, and the flow builds them with the rest
of the design. The ECO's scripts, patches and sign-off configuration stay in
``eco/``, ``scripts/signoff_counters.sh`` and
``signoff/tcam_stage_counters.toml``, and run at the commit that the README
names.

Structure
~~~~~~~~~

- The count enables come from two flops, ``lookup_copy`` and
  ``hit_copy``, that copy the D inputs of the P7 valid and hit flops. No port
  register gets a new load, so the east output paths keep their timing. Both
  carry ``(* keep *)``, since synthesis would merge the valid copy with its
  twin in station 7.
- The write is registered in ``axi_clk`` at the handshake: a strobe for
  each counter, the 4 byte-lane enables and the 32 data bits, 38 flops. The
  AXI pins arrive 900 ps into the 2 ns period, too late for a ``clk`` flop at
  the middle ``clk`` edge. A strobe lasts one ``axi_clk`` cycle and so is
  seen at two ``clk`` edges. The ``clk`` flop ``strobe_seen`` lets the
  counter take the write only at the first one, one ``clk`` period after the
  registered strobe rises. The crossing is synchronous, like the others.
- The read multiplexer takes the two counters at words 4 and 5, and the
  ``clk`` to ``axi_clk`` path has one ``clk`` period, as ``RULE_VALID`` has.
- Every counter flop is ungated and free-running, since a counter behind a
  clock gate would miss counts and writes.
- A counter write with a ``WSTRB`` bit at 1 that is handshaked while
  ``core_in_reset`` is 1 sets no strobe and responds SLVERR, as a refused
  rule command does, since no port accepts a transfer while the logic behind
  it is in reset.
- The counters add 105 flops: 38 in ``axi_clk``, and 64 counter flops, 2
  enable copies and ``strobe_seen`` in ``clk``.
