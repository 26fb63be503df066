Ruff-PMR interface
==================

Ruff-PMR takes focused quad-pol pixels on an 80-bit AXI4-Stream, forms the
Hermitian 4x4 covariance of each pixel, averages it over range looks,
resamples it from slant range to ground range, averages it over azimuth looks
and sends each averaged matrix as two 128-bit beats. This page states what you
see at the ports and in the registers. It is the reference for the testbench
and for the reference model in ``model/``.

It describes release 1.4.1 (ID 0x504D5202). It has the function of
releases 1.3 and 1.4, and its control port no longer accepts an access at an
edge at which the core is in reset (see `Resets`_). Release 1.5 adds the
group counter GROUP_COUNT at 0x02C (ID 0x504D5203, see `Group counter`_),
which release 1.4.1 lacks. Up to release 1.4.1, 0x02C is unmapped (reads
return zero with SLVERR, writes complete with SLVERR). Releases 1.3 and later
report output saturation (STATUS.SAT and SAT_COUNT, see `Output
saturation`_); release 1.2 (ID 0x504D5201) lacks both. There STATUS bit 4
reads zero and ignores writes, and 0x028 is unmapped. The ports and every
other register are the same in all releases, and so are the output data,
the latency and the rate. Only the scan chains and the reset timing differ
(see `Scan`_ and `Resets`_).

In this page a *core cycle* is one period of clk_core and an *edge* is a rising
edge of clk_core. The clk_cfg clock runs at half that rate and every clk_cfg
rising edge coincides with a clk_core rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - Datapath clock, 137.5 MHz
   * - clk_cfg
     - in
     - 1
     -
     - Control clock, 68.75 MHz, divided from the same source and edge-aligned
   * - rst_core_n
     - in
     - 1
     - async
     - Datapath reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - Control and datapath reset, active low
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - Input beat valid (no TREADY)
   * - s_axis_tdata
     - in
     - 80
     - clk_core
     - One pixel, see `Input beat`_
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - Last pixel of a range line
   * - m_axis_tvalid
     - out
     - 1
     - clk_core
     - Output beat valid (no TREADY)
   * - m_axis_tdata
     - out
     - 128
     - clk_core
     - Half of a matrix, see `Output beats`_; zero while m_axis_tvalid is low
   * - m_axis_tlast
     - out
     - 1
     - clk_core
     - Second beat of the last matrix of a line; low while m_axis_tvalid is low
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1
     - clk_cfg
     - Write address handshake
   * - s_axil_awaddr
     - in
     - 12
     - clk_cfg
     - Write byte address
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1
     - clk_cfg
     - Write data handshake
   * - s_axil_wdata
     - in
     - 32
     - clk_cfg
     - Write data
   * - s_axil_wstrb
     - in
     - 4
     - clk_cfg
     - Byte strobes, must be all ones
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1
     - clk_cfg
     - Write response handshake
   * - s_axil_bresp
     - out
     - 2
     - clk_cfg
     - OKAY (0) or SLVERR (2); zero while s_axil_bvalid is low
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1
     - clk_cfg
     - Read address handshake
   * - s_axil_araddr
     - in
     - 12
     - clk_cfg
     - Read byte address
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1
     - clk_cfg
     - Read data handshake
   * - s_axil_rdata
     - out
     - 32
     - clk_cfg
     - Read data; zero while s_axil_rvalid is low and on SLVERR
   * - s_axil_rresp
     - out
     - 2
     - clk_cfg
     - OKAY (0) or SLVERR (2); zero while s_axil_rvalid is low
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable; held low in functional mode
   * - scan_mode
     - in
     - 1
     -
     - Test mode: reset ports bypass the synchronizers; held low in functional mode
   * - scan_in
     - in
     - 8
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - Scan chain outputs; driven low in the RTL, and the last flip-flop of each chain once the chains are stitched in the layout

The block has one parameter, ``NUM_UNITS`` (default 5, accepted 4 to 6), the
number of complex-multiply units. It sets the pixel period
``P = ceil(10 / NUM_UNITS)`` (2 for 5 or 6 units, 3 for 4 units) and the
latency ``L = 16 + P``.

Input beat
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Channel
     - Content
   * - [9:0], [19:10]
     - HH (k = 0)
     - I, Q
   * - [29:20], [39:30]
     - HV (k = 1)
     - I, Q
   * - [49:40], [59:50]
     - VH (k = 2)
     - I, Q
   * - [69:60], [79:70]
     - VV (k = 3)
     - I, Q

Each I and Q is a 10-bit two's complement number. A beat is sampled at the
edge at which s_axis_tvalid is high. There is no back-pressure.

Covariance components
---------------------

For a pixel with channels ``x_k = I_k + j Q_k`` the block forms
``C_jk = x_j * conj(x_k)``, whose real part is ``I_j I_k + Q_j Q_k`` and whose
imaginary part is ``Q_j I_k - I_j Q_k``. The sixteen real components are
numbered as follows. Every component is exact at 21 bits.

.. list-table::
   :header-rows: 1

   * - c
     - Component
     - c
     - Component
   * - 0
     - C00 (HH HH)
     - 8, 9
     - Re, Im C03 (HH VV)
   * - 1
     - C11 (HV HV)
     - 10, 11
     - Re, Im C12 (HV VH)
   * - 2
     - C22 (VH VH)
     - 12, 13
     - Re, Im C13 (HV VV)
   * - 3
     - C33 (VV VV)
     - 14, 15
     - Re, Im C23 (VH VV)
   * - 4, 5
     - Re, Im C01 (HH HV)
     -
     -
   * - 6, 7
     - Re, Im C02 (HH VH)
     -
     -

Processing
----------

Lines and groups
~~~~~~~~~~~~~~~~

A range line is the sequence of beats up to and including a beat with
s_axis_tlast high. A group is ``AZIMUTH_LOOKS`` consecutive lines. The first
line after the block starts (see `Operating states`_) is line 0 of a group.

Rate guard
~~~~~~~~~~

While the block is in SYNC or RUN, a beat sampled at edge ``t`` is *early* if a
beat that was not early was sampled at an edge ``t'`` with ``t - t' < P``.
An early beat is dropped: its pixel is discarded, STATUS.DROP is set and
DROP_COUNT counts it. Its TLAST still ends the line, exactly as if its pixel had
been accepted, so one early beat costs one pixel and never the framing.
A beat that is not early is *accepted*.

Range looks
~~~~~~~~~~~

The accepted pixels of a line are numbered ``n = 0, 1, ...``. Slant column
``s`` is the sum, component by component, of pixels ``s R`` to ``s R + R - 1``,
where ``R = RANGE_LOOKS``. It is exact at 24 bits. Column ``s`` *completes* at
the edge that samples pixel ``s R + R - 1``. Pixels of an incomplete column at
the end of a line are discarded.

Ground table and column sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ground table has 256 entries, one for each ground column ``g``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - FRACTION
     - ``f``, unsigned, in units of 1/256
   * - [19:8]
     - INDEX
     - ``i``, the source slant column ``a``; ``b = i + 1``
   * - [31:20]
     -
     - Stored and read back, not used

At the start of every line the sequencer returns to entry 0. Entries
0 to ``TILE_LENGTH - 1`` are taken in order. Entry ``g`` *fires* at the edge at
which slant column ``i_g + 1`` of the current line completes. An entry whose
index is not greater than the index of the last entry that fired in the same
line is *skipped*: it never fires and STATUS.ORDER is set. The entry that
follows a fired entry is examined at once, so it is skipped and flagged even
when the line ends at the beat that fired the previous one. Entries that the
sequencer has not reached when the line ends are neither fired nor skipped.
Entries after the last one are not used.

For every entry to fire, indices must increase strictly along the tile and the
line must hold at least ``i + 2`` complete slant columns for the largest index
``i``. The result is exact for tables with at most one skipped entry between
two entries that fire, at every input spacing that the rate guard allows.
After an entry fires at edge ``e`` and the next ``m`` entries (``m`` of 2 or
more) are skipped, the entry after them is skipped if its column ``b``
completes before edge ``e + 2m + 1``, fires if it completes at ``e + 2m + 2``
or later, and may do either at ``e + 2m + 1``.

Resampler
~~~~~~~~~

When entry ``g`` fires, each component of the ground column is

``r = (256 a + f (b - a) + 128) >> 8``

with ``a`` and ``b`` the component's slant columns ``i_g`` and ``i_g + 1``,
``>>`` an arithmetic shift (round to nearest, ties toward plus infinity). The
result lies between ``a`` and ``b`` and is exact at 24 bits.

Azimuth looks
~~~~~~~~~~~~~

The accumulator holds one 448-bit word for each ground column. Every word is
taken as zero at the start of a group. When entry ``g`` fires on any line of
the group, ``r`` is added to word ``g`` at 28 bits. When it fires on the last
line of the group (line ``AZIMUTH_LOOKS - 1``), the sum of word ``g`` with that
line's ``r`` goes to output scaling. A column that did not fire on some lines
of a group carries the sum of the lines on which it fired.

Output scaling
~~~~~~~~~~~~~~

Each 28-bit component ``v`` is multiplied by ``GAIN`` (unsigned, 0 to 255)
to give ``p``. For ``SHIFT = 0`` the result is ``p``. Otherwise it is
``sign(p) * floor((|p| + 2^(SHIFT-1)) / 2^SHIFT)``, which rounds to nearest
with ties away from zero. The result is saturated to the 16-bit range
-32768 to 32767.

Output saturation
~~~~~~~~~~~~~~~~~

A component *saturates* when its scaled value, after rounding and before the
saturation above, lies outside -32768 to 32767: 32767 and -32768 do not
saturate, 32768 and -32769 do. Rounding alone can make a value saturate (p =
65535 with SHIFT = 1 gives 32768). A value for which p / 2^SHIFT rounded down
lies outside the range can be brought inside by rounding (p = -131073 with
SHIFT = 2 gives -32768, which does not saturate). With GAIN = 0 nothing
saturates.

A matrix *saturates* when at least one of its 16 components does. When a
saturated matrix is sent, STATUS.SAT is set and SAT_COUNT counts one, both at
the edge at which beat 1 of that matrix is on m_axis. Filler matrices never
count. A matrix that a reset stops before its beat 1 is on m_axis does not
count.

Output beats
~~~~~~~~~~~~

Each matrix leaves as two beats on consecutive edges. Beat 0 carries
components 0 to 7 and beat 1 components 8 to 15, component ``c`` at bits
``[16 (c mod 8) + 15 : 16 (c mod 8)]``. m_axis_tlast is high on beat 1 of the
matrix of entry ``TILE_LENGTH - 1``.

Short lines
~~~~~~~~~~~

A line in RUN is *short* when it ends before entry ``TILE_LENGTH - 1`` has
fired. The line that ends SYNC is never short.
A short line sets STATUS.SHORT. When the last line of a group is short, the
block sends one *filler* matrix after the matrices that did fire: two beats of
zero data with m_axis_tlast high on the second. So every group's output ends
with exactly one beat with m_axis_tlast high.

The fillers of two groups can be due one edge apart (``AZIMUTH_LOOKS`` 1, a
short last line ended by an early TLAST beat one edge after another).
Fillers that would overlap share beats: zero data from the first filler's
beat 0 to the last filler's beat 1, with m_axis_tlast high on every beat but
the first.

Latency
-------

The latency is exactly ``L = 16 + P`` edges (18 with the default five
units). If the beat that completes slant column ``b`` of entry ``g`` on the last
line of a group is sampled at edge ``n``, beat 0 of that matrix is on m_axis at
edge ``n + L`` and beat 1 at edge ``n + L + 1``. "On m_axis at edge ``k``" means
that m_axis_tvalid is high at the edge ``k``, which is where the receiver
samples it.

If the beat that ends a short last line (accepted or early) is sampled at edge
``n``, the filler's beats are on m_axis at edges ``n + L + 2`` and
``n + L + 3``.

The latency does not depend on the configuration, the data or the spacing of
the beats. Two matrices never overlap, because slant columns complete at least
``2 P`` edges apart.

Operating states
----------------

.. list-table::
   :header-rows: 1

   * - State
     - Input beats
     - Left when
   * - IDLE
     - ignored, not checked by the rate guard
     - ENABLE is set: go to SYNC
   * - SYNC
     - checked by the rate guard and discarded
     - a beat with TLAST is sampled: that beat is discarded and RUN starts
       with line 0 of a group; on ABORT: go to DRAIN
   * - RUN
     - processed
     - at a group's last TLAST with ENABLE clear, or on ABORT: go to DRAIN
   * - DRAIN
     - ignored, not checked by the rate guard
     - the pipeline is empty: go to IDLE

A CTRL write that sets ENABLE in IDLE, with its handshake at edge ``w``,
starts SYNC with the beat sampled at edge ``w + 1``. A start (IDLE to SYNC)
and a core reset return the sequencer to entry 0, clear
the accumulator words (see `Azimuth looks`_) and restart the line and group
counts. STATUS.IDLE is high in IDLE only.

ENABLE is read by the core at each group boundary, which is the edge that
samples the TLAST beat of a group's last line. A write that clears ENABLE
within four core cycles of a group boundary may take effect at that boundary
or at the next one. ABORT takes effect within four core cycles of its write
handshake: beats sampled in that window may or may not be processed, and
later beats are ignored. Matrices whose completing beat was accepted before
ABORT took effect are sent as usual. A filler whose short last line ended
before ABORT took effect is sent. The group that ABORT cuts gets none.
Setting ENABLE while in DRAIN starts SYNC once IDLE is reached.

STATUS.IDLE rises no earlier than the edge that registers the last output
beat of the group (a filler's included), one edge before that beat is on
m_axis, and no later than ``L + 8`` core cycles after the group boundary or
the abort.

Control port
------------

The control port is an AXI4-Lite slave on clk_cfg with 12-bit byte addresses
and 32-bit data. It accepts a write when s_axil_awvalid and s_axil_wvalid are
both high, with s_axil_awready and s_axil_wready high together for one cycle.
It holds one transfer at a time: a new address is accepted only after the
previous response has been taken. When a read and a write are both waiting,
the write is accepted first, so a read that follows sees the write. At each
clk_cfg edge at which the port is free it picks a write if s_axil_awvalid and
s_axil_wvalid are both high, or else a read if s_axil_arvalid is high and
both write valids are low, and accepts it at the next clk_cfg edge. A write
whose valids first rise at the edge that accepts a read follows that read.
Responses are held until the master takes them.

Every write whose s_axil_wstrb is not 4'b1111 completes with SLVERR and has
no effect. Reads of unmapped addresses return zero with SLVERR, and writes to
them, or to a read-only register, complete with SLVERR.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504D5202
     - Block identifier and version (releases 1.3 to 1.4.1; 0x504D5203 in
       1.5, 0x504D5201 in 1.2)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE; [1] ABORT, write 1 to abort, reads 0
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x1
     - [0] IDLE (RO); [1] DROP, [2] ORDER, [3] SHORT, [4] SAT (write 1
       to clear)
   * - 0x00C
     - DROP_COUNT
     - RO, write clears
     - 0
     - [15:0] early beats, saturating at 65535; any write with all byte
       strobes set clears it
   * - 0x010
     - RANGE_LOOKS
     - RW
     - 2
     - [3:0] R, 2 to 8
   * - 0x014
     - AZIMUTH_LOOKS
     - RW
     - 1
     - [4:0] A, 1 to 16
   * - 0x018
     - TILE_LENGTH
     - RW
     - 256
     - [8:0] ground columns, 1 to 256
   * - 0x01C
     - GAIN
     - RW
     - 1
     - [7:0] unsigned gain, 0 to 255
   * - 0x020
     - SHIFT
     - RW
     - 0
     - [4:0] right shift, 0 to 31
   * - 0x024
     - PARAMS
     - RO
     - see field
     - [3:0] NUM_UNITS; [15:8] L
   * - 0x028
     - SAT_COUNT
     - RO, write clears
     - 0
     - [15:0] saturated matrices sent, saturating at 65535; any write with
       all byte strobes set clears it (not in 1.2)
   * - 0x02C
     - GROUP_COUNT
     - RO, write clears
     - 0
     - [15:0] groups that ended in RUN, wrapping from 65535 to 0; any
       write with all byte strobes set clears it (release 1.5 only)
   * - 0x400 + 4 g
     - TABLE[g]
     - RW
     - not reset
     - entry g of the ground table, g = 0 to 255

Unused bits read as zero, and writes to CTRL, STATUS, DROP_COUNT,
SAT_COUNT and GROUP_COUNT ignore them. Address bits [1:0] are ignored. A CTRL
write with ABORT set clears ENABLE, whatever bit 0 holds. Writes to CTRL,
STATUS, DROP_COUNT, SAT_COUNT and GROUP_COUNT are accepted at any time.

Writes to RANGE_LOOKS, AZIMUTH_LOOKS, TILE_LENGTH, GAIN, SHIFT and the table
are accepted only while ENABLE is clear and STATUS.IDLE is high, and only with
a value in range (every bit outside the field counts, so 0x102 is out of
range for RANGE_LOOKS). Any other such write completes with SLVERR and changes
nothing. The datapath therefore sees constant configuration and table
contents while it runs. Table reads are answered only while ENABLE is clear
and STATUS.IDLE is high; otherwise they return zero with SLVERR. Register
reads are answered whatever ENABLE and STATUS.IDLE hold.

Table accesses pass through the core domain, so their response takes a few
more cycles than a register access. Their order with other accesses is the
order of acceptance.

Status flags
~~~~~~~~~~~~

DROP, ORDER, SHORT, SAT, DROP_COUNT, SAT_COUNT and GROUP_COUNT live in the
core domain. A STATUS write clears the flags whose bits it sets, a DROP_COUNT
write clears DROP_COUNT, a SAT_COUNT write clears SAT_COUNT and a GROUP_COUNT
write clears GROUP_COUNT. No write touches anything else. A write whose
handshake is at edge ``w`` clears at edge ``w + 2``. An event at edge
``w + 2`` meets the clear, and the event wins: the flag stays set, and the
count becomes 1. Events up to edge ``w + 1`` are cleared, and events from
edge ``w + 3`` on count after the clear.

An early beat sampled at edge ``t`` sets DROP and counts in DROP_COUNT at
edge ``t + 2``. A short line whose TLAST beat is sampled at edge ``n`` sets
SHORT at ``n + 3``. When the entry after one that fires at edge ``e`` is
skipped, ORDER is set at ``e + 3`` if the beat at ``e`` ends the line and at
``e + 4`` otherwise. For the later entries of a run of skips the edge is
free.

A register read whose address handshake is at edge ``a`` returns the flags
and counts, GROUP_COUNT included, as they stand after edge ``a - 1``. No
read is accepted at an edge at which the core is in reset (see `Resets`_), so
a read accepted before the core's reset acts returns the values from before
it, and a read after the reset returns the reset values with any event
since.

Group counter
~~~~~~~~~~~~~

GROUP_COUNT (release 1.5) counts the groups that end in RUN, as a sequence
number for the software beside the output's annotations. A group ends in RUN
when the TLAST beat of its last line (line ``AZIMUTH_LOOKS - 1``; every line
when ``AZIMUTH_LOOKS`` is 1) is sampled at a group boundary, edge ``n``, that
the core takes in RUN (see `Operating states`_). GROUP_COUNT then counts one
at edge ``n + 2``, so a read whose address handshake is at edge ``a`` sees
that group when ``a - 1 >= n + 2``. In detail:

* The beat with TLAST that ends SYNC is discarded and does not count; the
  group that follows it is line 0 of the first counted group.
* Every group boundary in RUN counts, early beats included (a beat with
  TLAST ends its line whether the rate guard takes it or not). The boundary
  at which the core leaves RUN because ENABLE is clear counts: that group
  ended in RUN.
* A group cut short does not count: ABORT in mid-group, or a core reset
  (either reset port) in mid-group. A group boundary whose beat is sampled
  within the four core cycles in which ABORT takes effect may count or not.
* From 65535 the count wraps to 0 and goes on counting.
* A GROUP_COUNT write clears it as DROP_COUNT and SAT_COUNT are cleared: a
  write whose handshake is at edge ``w`` clears at edge ``w + 2``; a count
  due at edge ``w + 2`` meets the clear, the count wins and GROUP_COUNT
  becomes 1; counts up to edge ``w + 1`` are cleared; counts from edge
  ``w + 3`` on add to the cleared value.
* Both resets clear it (rst_cfg_n resets the core as well). A count due at
  an edge at which the core's synchronized reset is asserted is lost. The
  first register read after either reset ends returns zero unless a group
  has ended in RUN since.

Resets
------

Each reset port is asserted and released asynchronously, and every
flip-flop is reset synchronously at an edge of its own clock. rst_cfg_n
passes through a two-stage synchronizer on clk_cfg. The core's reset, which
is rst_core_n together with the clk_cfg synchronized reset, passes through a
four-stage synchronizer on clk_core. Its second stage closes the control
port and its fourth resets the core's logic, two core cycles later, because
the port's readies are registered one clk_cfg cycle ahead of the handshake.
Neither reset clears the ground table or the accumulator banks.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_cfg_n
     - Registers to their reset values (ENABLE clear), control port idle with
       any pending response lost, and the core domain reset as by rst_core_n.
   * - rst_core_n alone
     - Datapath, sequencer, status flags, DROP_COUNT, SAT_COUNT and (in
       release 1.5) GROUP_COUNT reset. Registers, ENABLE and the table are
       kept. If ENABLE is set, the core restarts in SYNC when the reset ends.

Each reset must be held low for at least 4 clk_cfg cycles (8 core cycles,
58.2 ns) with both clocks running.

If edge ``k`` is the first edge that samples rst_core_n low and edge ``j``
the first that samples it high again, the core's logic is reset at every
edge from ``k + 4`` to ``j + 3``. s_axil_awready, s_axil_wready and
s_axil_arready are low at every clk_cfg edge in that range, and while the
clk_cfg synchronized reset is asserted, so no access is accepted at an edge
at which either domain is in reset. An access offered during a reset waits,
is accepted at edge ``j + 4`` or later, and is served normally. Input beats
are ignored while either synchronized reset is asserted.

An access accepted before the core's reset acts completes normally if it is
a register access. A read returns the flags and counts from before the
reset. When the core's synchronized reset asserts while a table access is
waiting for the core, that access completes with SLVERR. A table write cut
by either reset may or may not have taken effect. Responses already waiting
on the control port are kept over a core reset. The first access after
either reset ends is served normally, and a read of a flag or count then
returns its reset value unless an event has set it since.

Scan
----

In functional mode scan_en and scan_mode are low. With scan_mode high, the
reset ports drive the flip-flops' resets directly, bypassing the
synchronizers, and scan_en enables every clock gate. Eight chains run from
scan_in[k] to scan_out[k]; both clocks are driven from the same edge during
shift (see doc/integration.rst). In release 1.2 each chain holds 838
flip-flops (6,704 in all). Release 1.3 adds the ECO's 44 flip-flops to the
chains of their nearest registers: chains 0 to 7 hold 838, 865, 839, 838,
841, 840, 840 and 847 flip-flops (6,748 in all), as traced on the ECO's
database of run 71. Release 1.4 adds 97 spare flip-flops, each in the chain
of its nearest register of the same clock: chains 0 to 7 hold 855, 866,
851, 850, 850, 859, 849 and 865 flip-flops (6,845 in all), as traced on
run 84's database. Release 1.5 uses 19 of those spares in place and keeps
the same chains. Release 1.4.1 is placed afresh with two more synchronizer
flip-flops: chains 0 to 7 hold 850, 851, 865, 857, 854, 854, 853 and 863
flip-flops (6,847 in all), as traced on run 85's database.
