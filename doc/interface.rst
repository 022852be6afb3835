Interface of tcam_stage
=======================

``tcam_stage`` is one ternary match stage of the switch pipeline. Each cycle it
samples a 512-bit header vector, builds a key from bytes of that vector, and
seven cycles later returns whether a rule matched and the lowest matching rule
index, beside the same header vector on the east edge. A host writes rules and
configuration over AXI4-Lite. This document gives what is seen at the ports and
registers, and is the reference for the testbench and the reference model.

The slice count ``SLICES`` (package ``tcam_pkg``) is 16 in this design. Sizes
that follow from it:

==============================  ==========================  ===============
Quantity                        Formula                     At SLICES = 16
==============================  ==========================  ===============
Key bits ``KEY_BITS``           6 x SLICES                  96
Key bytes ``KEY_BYTES``         KEY_BITS / 8                12
Rules                           SRAM word width             256
Staging words ``KEY_WORDS``     ceil(KEY_BITS / 32)         3
Crossbar words ``XBAR_WORDS``   ceil(KEY_BYTES / 4)         3
==============================  ==========================  ===============


Ports
-----

All inputs are sampled and all outputs change on the rising edge of their
clock, with one exception: ``s_axi_bvalid`` and ``s_axi_rvalid`` also fall as
soon as ``axi_rst_n`` is low (section Host reset). ``axi_clk`` is ``clk`` divided by two outside the block, and each rising
edge of ``axi_clk`` coincides with a rising edge of ``clk``.

==========================  =====  ======  =========  =========================================
Port                        Dir    Width   Clock      Description
==========================  =====  ======  =========  =========================================
``clk``                     in     1                  core clock, 1.0 GHz
``rst_n``                   in     1       clk        core reset, active low
``axi_clk``                 in     1                  host clock, 500 MHz, ``clk`` divided by 2
``axi_rst_n``               in     1       axi_clk    host interface reset, active low
``hdr_in_data``             in     512     clk        header vector, byte b in bits 8b+7:8b
``hdr_in_valid``            in     1       clk        header present in this cycle
``hdr_in_tenant``           in     4       clk        tenant of the header
``hdr_out_data``            out    512     clk        header vector, delayed
``hdr_out_valid``           out    1       clk        header and result present
``hdr_out_tenant``          out    4       clk        tenant, delayed
``res_hit``                 out    1       clk        a rule matched
``res_index``               out    8       clk        lowest matching rule, 0 without a hit
``s_axi_awaddr``            in     12      axi_clk    write address (byte address)
``s_axi_awvalid``           in     1       axi_clk
``s_axi_awready``           out    1       axi_clk
``s_axi_wdata``             in     32      axi_clk
``s_axi_wstrb``             in     4       axi_clk    byte lane enables
``s_axi_wvalid``            in     1       axi_clk
``s_axi_wready``            out    1       axi_clk
``s_axi_bresp``             out    2       axi_clk    OKAY (00) or SLVERR (10)
``s_axi_bvalid``            out    1       axi_clk
``s_axi_bready``            in     1       axi_clk
``s_axi_araddr``            in     12      axi_clk    read address (byte address)
``s_axi_arvalid``           in     1       axi_clk
``s_axi_arready``           out    1       axi_clk
``s_axi_rdata``             out    32      axi_clk
``s_axi_rresp``             out    2       axi_clk    always OKAY (00)
``s_axi_rvalid``            out    1       axi_clk
``s_axi_rready``            in     1       axi_clk
``scan_en``                 in     1                  scan shift enable, 0 in functional mode
``scan_in``                 in     16                 scan chain inputs
``scan_out``                out    16                 scan chain outputs
==========================  =====  ======  =========  =========================================

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``, because the block does not
distinguish access types, and the interconnect leaves them open. Address bits
1:0 are ignored. In functional mode ``scan_en`` is held at 0 and ``scan_in`` is
not read. Until the scan chains are stitched in the layout, ``scan_out`` is
driven low.


Lookup
------

A header is sampled at a rising ``clk`` edge *n* at which ``hdr_in_valid`` is 1
and the core is out of reset. Its result appears on the outputs from just after
edge *n* + 6 until edge *n* + 7, so the next stage samples it at edge *n* + 7,
seven cycles after the header was sampled. In that cycle:

- ``hdr_out_valid`` is 1,
- ``hdr_out_data`` and ``hdr_out_tenant`` equal ``hdr_in_data`` and
  ``hdr_in_tenant`` as sampled at edge *n*,
- ``res_hit`` and ``res_index`` give the result of the lookup.

Every sampled header gives exactly one result, one lookup each cycle, with no
backpressure. In a cycle where ``hdr_out_valid`` is 0, ``hdr_out_data``,
``hdr_out_tenant``, ``res_hit`` and ``res_index`` keep the values that they had
in the last cycle with ``hdr_out_valid`` at 1. After a core reset ``res_hit``
and ``res_index`` are 0 until the first result. ``hdr_out_data`` and
``hdr_out_tenant`` are not reset.

Key
~~~

The key has ``KEY_BYTES`` bytes. Key byte *k* is the header byte selected by
crossbar select *k* (register ``XBAR``)::

    key[8k+7:8k] = hdr_in_data[8*sel[k]+7 : 8*sel[k]]     k = 0 .. KEY_BYTES-1

The key is cut into ``SLICES`` slices of 6 bits, slice *s* being
``key[6s+5:6s]``.

Match
~~~~~

Each rule *r* (0 to 255) has a value *V* and a care mask *C* of ``KEY_BITS``
bits. Rule *r* matches key *K* when every key bit whose care bit is 1 equals
the value bit::

    match(r, K) = ((K ^ V[r]) & C[r]) == 0

A rule with a care mask of zero matches every key. Rule *r* is a candidate for a
lookup of tenant *t* when all three hold:

- rule *r* is valid (``RULE_VALID`` bit *r* is 1),
- ``match(r, K)``,
- ``base(t) <= r <= limit(t)``, from register ``TENANT`` *t*. A window with
  base above limit is empty.

``res_hit`` is 1 when a candidate exists, and ``res_index`` is the lowest
candidate. Without a candidate, ``res_hit`` and ``res_index`` are 0.

Configuration seen by a lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup uses the crossbar selects and its tenant's window as they are at the
``clk`` edge after the one at which its header was sampled. A register write
takes effect at the ``axi_clk`` edge of its write handshake (the edge at which
``AWVALID``, ``AWREADY``, ``WVALID`` and ``WREADY`` are all 1). So a lookup
sampled at or after the handshake edge uses the new value, and one sampled
before it uses the old value. An AXI reset returns these registers to their
defaults at the edge at which it acts, with the same rule.


Rule writes
-----------

The host writes a rule's value into ``RULE_VALUE``, its care mask into
``RULE_CARE`` and its number into ``RULE_INDEX``, then writes ``RULE_COMMAND``.
The core takes the command within two ``clk`` cycles of the write handshake and
copies the three staging registers, so the host may stage the next rule as soon
as the command's write response arrives.

A command with ``ENABLE`` = 1 rewrites the rule and then enables it. The core
rewrites the rule's bit column in every slice SRAM, using only cycles in which
the SRAMs are not read for a lookup. A command with ``ENABLE`` = 0 disables the
rule and rewrites nothing.

Timing of a command as seen by lookups, where *e* is the ``clk`` edge of the
command's write handshake and *f* is the edge of the first read handshake,
after *e*, that returns ``STATUS.BUSY`` = 0:

===============================================  ===============================================
Lookup sampled at edge *n*                       Sees rule *r* as
===============================================  ===============================================
*n* <= *e* - 4                                   the old rule (or disabled, if it was)
*e* - 3 <= *n* <= *e* - 1                        the old rule or disabled
*e* <= *n* < *f*, command with ``ENABLE`` = 1     disabled, then the new rule, whole
*n* >= *f*, command with ``ENABLE`` = 1          the new rule, whole
*e* <= *n*, command with ``ENABLE`` = 0          disabled
===============================================  ===============================================

The rule is enabled two cycles after its last SRAM write, which can come
before the host sees ``BUSY`` fall. So in the window *e* <= *n* < *f* a lookup
sees the rule either disabled or whole, and once one lookup has seen the new
rule, every later lookup sees it too. No lookup ever sees a rule whose column
is partly rewritten.

A free cycle is a ``clk`` edge at which ``hdr_in_valid`` is sampled 0. A
rewrite reads and writes each of the 64 SRAM words once, and every word costs
two free cycles, in whatever pattern they come. With no headers, ``BUSY`` falls
about 131 cycles after the handshake. Every rewrite ends within 160 free cycles
after the handshake of its command, so a ``STATUS`` read handshaked after the
160th free cycle that follows *e* returns ``BUSY`` = 0. A
rewrite waits as long as no free cycle comes.

While a command is pending or a rewrite runs, ``STATUS.BUSY`` is 1. A write to
``RULE_COMMAND`` with ``WSTRB[0]`` = 1 while ``BUSY`` is 1, or while the core is
in reset, is refused: it responds SLVERR and has no effect. A write to
``RULE_COMMAND`` with ``WSTRB[0]`` = 0 does nothing and responds OKAY. A write
to the staging registers during a rewrite changes only the staging registers.

Register reads and writes
~~~~~~~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. It asserts ``AWREADY`` and
``WREADY`` together for one cycle, in the ``axi_clk`` cycle right after an edge
at which ``AWVALID`` and ``WVALID`` are both 1 and ``BVALID`` and ``AWREADY``
are 0. ``BVALID`` rises at the handshake edge and stays until ``BREADY``. A
read is taken the same way: ``ARREADY`` is 1 for one cycle, in the ``axi_clk``
cycle right after an edge at which ``ARVALID`` is 1 and ``RVALID`` and
``ARREADY`` are 0, and ``RVALID`` rises at the handshake edge with the data. ``RDATA`` and ``BRESP`` hold their values
between responses, and are 0 after an AXI reset until the first response. A read and
a write to the same address whose handshakes fall on the same edge return the
value from before the write. Read and write may proceed side by side, and their
order is otherwise free.

Byte lanes with ``WSTRB`` at 0 are not written. Reads of unmapped addresses and
of write-only registers return 0. Writes to unmapped addresses and to read-only
registers are ignored. Both respond OKAY.


Registers
---------

Byte addresses, 32-bit registers. Bits not listed read 0 and are not written.

===========  ==============  ======  =================  ===============================================
Address      Name            Access  Reset              Fields
===========  ==============  ======  =================  ===============================================
0x000        STATUS          RO      see fields         bit 0 BUSY, bit 1 CORE_RESET
0x004        RULE_COMMAND    WO                         bit 0 ENABLE
0x008        RULE_INDEX      RW      0                  bits 7:0 rule number
0x010        LOOKUP_COUNT    RW      0 (core reset)     results that left with ``hdr_out_valid``, modulo 2^32
0x014        HIT_COUNT       RW      0 (core reset)     those of them with ``res_hit`` at 1, modulo 2^32
0x020 + 4i   RULE_VALUE i    RW      0                  value bits 32i+31:32i, i < KEY_WORDS
0x040 + 4i   RULE_CARE i     RW      0                  care bits 32i+31:32i, i < KEY_WORDS
0x060 + 4i   XBAR i          RW      0                  select 4i+j in bits 8j+5:8j, j = 0..3, 4i+j < KEY_BYTES
0x080 + 4t   TENANT t        RW      base 255, limit 0  bits 7:0 base, bits 15:8 limit, t = 0..15
0x0C0 + 4i   RULE_VALID i    RO      0 (core reset)     valid bits of rules 32i+31:32i, i = 0..7
===========  ==============  ======  =================  ===============================================

At 16 slices the value and care words are full, ``RULE_VALUE`` 2 holding
bits 95:64, and ``XBAR`` 2 holds selects 8 to 11. At other slice counts the
last word holds the remaining bits from its bit 0 upwards.

A ``STATUS`` read handshaked after the handshake of an accepted command
returns ``BUSY`` = 1 until the rewrite has ended and the rule is enabled. A
read handshaked at the same edge as the command returns the value from before
it. ``STATUS.CORE_RESET`` is 1 while the
core is in reset. ``RULE_VALID`` shows the rule-valid vector of the core.

The reset of ``TENANT`` gives every tenant an empty window, so no lookup hits
until the host sets the windows.

``LOOKUP_COUNT`` and ``HIT_COUNT`` come with release 1.3, which adds them to
the 1.2 layout as an ECO. In release 1.2 both addresses are unmapped.


Statistics counters
-------------------

The two counters tell the switch software how much the stage is used. They
count in the ``clk`` domain and are read and written over AXI4-Lite like any
other register.

A result is counted at the ``clk`` edge at which the next stage samples it,
that is edge *n* + 7 for a header sampled at edge *n*. At that edge
``LOOKUP_COUNT`` adds 1, and ``HIT_COUNT`` adds 1 if ``res_hit`` is 1. Both
wrap from 2^32 - 1 to 0. A read handshaked at ``axi_clk`` edge *r* returns the
counter as it stood just before edge *r*: every result sampled at an edge
before *r* is in it, and the result sampled at *r* is not. All 32 bits come
from the same edge. The two counters are not read together, so a read of one
and a later read of the other can see different sets of results.

A write sets a counter to the written data, byte lane by byte lane. For a
write with at least one ``WSTRB`` bit at 1, handshaked at ``axi_clk`` edge *w*
while the core is not in reset, the counter takes its new value at the next
``clk`` edge, *w* + 1 (one ``clk`` period after *w*):

- bytes with ``WSTRB`` at 1 take ``WDATA``,
- bytes with ``WSTRB`` at 0 keep the value that the counter had before edge
  *w* + 1,
- the result sampled at edge *w* + 1 is not counted, in either byte kind,
- results sampled at edge *w* + 2 and later are counted on top of the new
  value.

A read handshaked at edge *w* returns the value from before the write. One
handshaked at an ``axi_clk`` edge after *w* returns the written value plus the
results counted since. A write with ``WSTRB`` = 0 changes nothing, loses no
count and responds OKAY. A write with at least one ``WSTRB`` bit at 1 that is
handshaked while the core is in reset (``STATUS.CORE_RESET`` reads 1 at that
edge) is refused: it responds SLVERR and has no effect. Every other write to
a counter responds OKAY. A write handshaked while the AXI domain is in reset
is not performed, as for every register.

A core reset clears both counters at the edges at which the core is in reset.
An AXI reset alone leaves them counting, and a read after it returns their
count. The counters take no part in lookups or rule writes.


Resets
------

Each reset pin passes through a two-flop synchronizer clocked by its own
domain's clock, and all logic of that domain resets synchronously from the
synchronizer's output. Both clocks must run while either reset is asserted. At
power-up the two resets may come in either order.

Let a reset pin be sampled low first at edge *k* of its clock and sampled high
again first at edge *j*. The domain is in reset at its edges *k* + 2 to
*j* + 1, at which every register of the domain with a reset value is loaded
with it. Minimum lengths, which cover the synchronizer, the seven stations and a
command in flight between the clocks:

=============  ====================  ===========================
Reset          Domain                Minimum length (low)
=============  ====================  ===========================
``rst_n``      core (``clk``)        8 ``clk`` cycles
``axi_rst_n``  host (``axi_clk``)    4 ``axi_clk`` cycles
=============  ====================  ===========================

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

- Headers sampled at edges *k* - 4 to *j* + 1 are dropped and give no
  result. Headers sampled at or before *k* - 5 give their results normally, and
  the first header accepted again is the one sampled at *j* + 2.
- ``hdr_out_valid`` is 0 after edge *k* + 2 until the first accepted header
  comes out. ``res_hit`` and ``res_index`` are 0 from edge *k* + 2 until then.
- Every rule is disabled: the rule-valid vector is cleared. A rewrite in
  progress is abandoned. A command whose write handshake came before or during
  the reset and that was not completed is dropped. This includes a command
  accepted with OKAY at the edge at which ``CORE_RESET`` rises, so the host
  rewrites its rules after every core reset. ``STATUS.BUSY`` is 0 once
  the core is out of reset.
- ``STATUS.CORE_RESET`` reads 1 from edge *k* + 2 to *j* + 1 (as seen by a read
  handshaked in that interval). While it reads 1, a rule command and a counter
  write with at least one ``WSTRB`` bit at 1 are refused with SLVERR.
- The AXI registers keep their contents. The SRAM contents are kept too, but
  every rule must be rewritten before it is enabled again.
- ``LOOKUP_COUNT`` and ``HIT_COUNT`` are 0 from edge *k* + 2 and count again
  from the first accepted header's result.

Host reset (``axi_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every AXI register returns to its reset value: empty tenant windows, crossbar
  selects 0, staging registers 0.
- ``BVALID`` and ``RVALID`` are 0 while ``axi_rst_n`` is low and until the
  reset ends after edge *j* + 1. Before edge *k* + 2 a response is still held
  inside the slave although its VALID is 0. It keeps ``AWREADY`` and
  ``WREADY`` (or ``ARREADY``) at 0 as in section Register reads and writes,
  and it is dropped without a transfer at an edge where ``BREADY`` (or
  ``RREADY``) is 1. ``AWREADY``, ``WREADY`` and ``ARREADY`` are 0 after edge
  *k* + 2 until the reset ends. A transfer whose handshake came at or
  before edge *k* + 2 and whose response had not been taken is lost. A write
  handshaked at edge *k* + 2 itself is not performed.
- The core keeps running. A rewrite in progress completes from the core's own
  copy of the rule, and the rule is enabled as if no reset had come. A command
  whose write handshake came before the reset acted is always taken.
- ``LOOKUP_COUNT`` and ``HIT_COUNT`` keep counting. A counter write
  handshaked before edge *k* + 2 is performed.
- The slave accepts a transfer that is presented from edge *j* onwards.
  ``AWREADY`` and ``ARREADY`` can first be 1 after edge *j* + 2.

Both resets together act as each does alone.
