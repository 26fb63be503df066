Verification
============

The block is verified by one self-checking testbench, ``tb/pmr_tb.sv``,
against the reference model in ``model/pmr_model_pkg.sv``. Both were written
from :doc:`interface` alone. The model predicts every output beat with its
exact edge, every AXI4-Lite response and the status flags, and the bench fails
on any missing, extra, late or wrong beat. The sign-off command builds the
bench with Verilator and runs it once for each entry of the plusargs list in
design.json, with clk_core at 7.2727 ns and clk_cfg at twice that period.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=workload``
     - Three groups of random pixels at one beat every P cycles, 2 to 4
       range looks, 4 azimuth looks, a full 256-entry tile. Prints
       ``FIGURE cycles_per_pixel`` and gives the activity for power.
   * - ``+test=looks``
     - Range looks 2, 5, 7 and 8, azimuth looks 1 to 16, tiles of 1 and 256
       columns, full-scale inputs at 8 by 16 looks across every bank
       boundary, every rounding tie and saturation edge in all eight output
       lanes. A directed resampler case puts f (b - a) mod 256 on and around
       the rounding point (124 to 131) for every component, every fraction
       1 to 255 and both signs of b - a, at gain 1 and shift 0 so that a
       one-count error reaches the output (4,096 matrices).
   * - ``+test=spacing``
     - Irregular spacing, early beats on both core-edge parities, early
       beats with TLAST, an early beat swept around a STATUS and a
       DROP_COUNT clear, DROP_COUNT saturation.
   * - ``+test=short``
     - Short first, middle and last lines with the filler matrix, a
       repeated and a decreasing table index at 8 range looks, a skipped
       last entry.
   * - ``+test=table``
     - Table reload between groups, ENABLE cleared on each of the six edges
       after a column-completing beat followed by table writes,
       configuration and table accesses in mid-group.
   * - ``+test=regs``
     - Reset values, ID, PARAMS, read-back, out-of-range writes (0, 1, 8
       and 9 to RANGE_LOOKS and others), partial strobes, unmapped and
       read-only addresses, a read and a write offered together.
   * - ``+test=reset_core``
     - rst_core_n alone at its minimum length with table and register
       accesses waiting, responses held across it, the first access after
       it on both core phases, resynchronization on TLAST, table read-back.
       A sweep asserts rst_core_n on each core edge around a table write and
       a table read, on both clk_cfg phases, so that the synchronized reset
       meets the handshake, the core's SRAM access, the pending cycle after
       it and the response (see `Resets across a table access`_).
   * - ``+test=reset_port`` (release 1.4.1)
     - A table write to 0x408, a table read of that entry, a STATUS read, a
       SAT_COUNT read and a SAT_COUNT write, each raised at every edge from
       ``k - 4`` to ``k + 3`` on both clk_cfg phases (80 trials), where
       ``k`` is the first edge that samples rst_core_n low and the reset
       lasts 8 core cycles. Before each reset a short group with an early
       TLAST beat and saturated matrices leaves DROP, SAT and SAT_COUNT set,
       with ENABLE clear and STATUS.IDLE high. The entry, STATUS and
       SAT_COUNT are read back after each reset. design.json runs it after
       ``reset_core`` in one entry, ``+test=reset_core,reset_port``, because
       the sign-off command allows twelve runs (see `Group counter`_ for the
       list form of ``+test=``).
   * - ``+test=reset_cfg``
     - rst_cfg_n alone in mid-line on both core phases, reset values, the
       first access after it.
   * - ``+test=reset_both +seed=1``, ``+seed=2``
     - Random traffic and register activity, then both resets at their
       minimum length in each core cycle around a CTRL write, then a normal
       group.
   * - ``+test=abort``
     - ABORT in the first and the last line of a group, IDLE in time, a
       restart without stale sums, ENABLE cleared near a boundary and set
       while draining.

The model refuses beats inside the windows that the interface leaves open
(within four core cycles of an ABORT, or of an ENABLE change that decides a
group boundary), and the bench never drives one there.

Output saturation
~~~~~~~~~~~~~~~~~

Output saturation came in release 1.3, whose bench and model changes are
now part of tb/pmr_tb.sv and model/pmr_model_pkg.sv, and design.json runs
the eleven runs above and one more. The model predicts STATUS.SAT and SAT_COUNT
at the edge at which beat 1 of a saturated matrix is on m_axis, holds the
count at 65535 and drops pending events at a reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=saturation``
     - Each component alone at the output limits (112 one-matrix groups):
       components 0 to 3 at 32767 and 32768, since they are never negative,
       and components 4 to 15 at 32767, 32768, -32768 and -32769, each at
       SHIFT 0 and at a SHIFT of 2 to 6. An off-diagonal component can only
       saturate alone through the resampler's rounding over several lines,
       which the inputs use. Rounding across a limit and back (p = 65535 and
       65534 at SHIFT 1, -131073 and -131074 at SHIFT 2), GAIN 0 on
       full-scale pixels, saturated and unsaturated matrices back to back. A
       STATUS bit 4 clear and a SAT_COUNT clear each swept against beat 1 of
       a saturated matrix from 4 edges before to 9 after the write's
       handshake. SAT_COUNT counting to 65535 and holding through 257 more
       matrices (2 range looks, 256 entries, lines of 514 pixels). Fillers
       after a short last line, directly behind a saturated matrix and
       alone.
   * - ``+test=regs`` (extended)
     - ID 0x504D5202, SAT_COUNT at 0x028 and its reset value, partial
       strobes on SAT_COUNT and STATUS bit 4, STATUS writes without bit 4,
       DROP_COUNT and SAT_COUNT writes clearing only their own count,
       address bits [1:0] ignored, both clears while ENABLE is set.
   * - ``+test=reset_core``, ``+test=reset_cfg`` (extended)
     - Each reset alone in mid-line with saturating traffic, on both clk_cfg
       phases, and a SAT_COUNT read in the first clk_cfg cycle after it ends,
       which must return 0 with SAT clear. The pipeline reset sweeps use
       full-scale pixels and read SAT_COUNT and STATUS after each reset.

On the RTL of release 1.3 (then a patched copy) the twelve runs took 5.9 s of simulation together, the
``saturation`` run 2.5 s (300,097 core cycles). Coverage reaches 99.6% of
lines and 98.8% of branches, and the mutants' draw catches 26 of 30 over all
modules and 20 of 20 in control logic, with the same four survivors as
release 1.2. With other seeds of the draw (7 and 11), one survivor falls in
the new logic, the qualifier of the saturation event register; it is not
known to be visible at the ports, and no proof was run. The bench was seen
to fail on ten wrong copies of the model (saturation one value late, beat 0
only, no rounding, a wrapping count, fillers counted, each matrix counted
twice, a STATUS write that clears the count, a write clearing the wrong
count, a reset that keeps SAT, the old ID).

An off-diagonal component cannot saturate alone from pixel data at one
look, because its magnitude is bounded by the diagonals it joins and GAIN
and SHIFT are shared. Which side wins when a clear meets an event is seen
at the ports only through the edge at which the clear acts: both sweeps
turn at the handshake plus 2, as :doc:`interface` states.

The script ``tests/num_units/run.sh`` copies the RTL with the default of
NUM_UNITS set to 4 and then 6 into build/, and runs the ``looks`` and
``spacing`` runs on each. The bench reads NUM_UNITS from PARAMS and checks
the latency 16 + P against the model.

The script ``tests/reset_x/run.sh`` is a four-state simulation of the RTL
in Icarus with the kit's SRAM and clock-gate models. Every register starts
unknown, both resets are held for their minimum length, and from three
clk_cfg cycles after the release it fails on any unknown or floating
output, data buses included, over 200 idle core cycles and a register
write and read. It was seen to fail on a copy of the RTL without the reset
of s_axil_rvalid. With ``--netlist FILE`` it runs the same bench on a
gate-level netlist with the kit's cell models, whose flip-flop and latch
outputs get a 0.1 ns delay in a run-time copy so that a zero-delay clock
tree cannot race them; there scan_out, which then carries the last
flip-flop of each chain (datapath registers without reset), is reported
and not counted, and the other eleven outputs must be known. On the
stitched placement's netlist it first failed on scan_out alone, which is
how the exception came to be written.

Group counter
~~~~~~~~~~~~~

Release 1.5 adds GROUP_COUNT. Its model and bench changes are kept as
eco/model.patch and eco/tb.patch, which ``make eco-src`` applies to copies
of model/ and tb/ in build/eco/src, and eco/design.json lists the runs. The
model predicts GROUP_COUNT exactly. A group boundary in RUN at edge ``n``
counts at ``n + 2``, a GROUP_COUNT write accepted at edge ``w`` clears at
``w + 2``, a count at the clear's edge leaves 1, and the count wraps from
65535 to 0. A read accepted at edge ``a`` must return the value after edge
``a - 1``. When a reset port is first sampled low at edge ``R``, a read of
the edges from ``R`` to ``R + 5`` (``R + 9`` for rst_cfg_n) may return the
count from before the reset, with or without the counts already due, or
zero, and later reads must return zero. Each group test also compares its
reads with the count that the test keeps itself.

The sign-off command allows twelve runs, and release 1.4 used all twelve.
The bench therefore takes a comma-separated list in ``+test=`` and runs the
tests in turn. Between two tests it waits for the last output beat, applies
both resets at their minimum length and reloads the table, so that each
test starts as it does in a run of its own. Release 1.5 runs ``short`` with
``table``, ``reset_core`` with ``reset_cfg``, and the four group tests other
than the wrap in one run. You can still run any test alone by its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=group_count``
     - One-entry tiles at 2 range looks (lines of four pixels), with
       AZIMUTH_LOOKS 1 and 16. A GROUP_COUNT read is placed so that its
       handshake comes 0 to 7 edges (A 1) or 1 to 4 edges (A 16) after the
       group's last TLAST at edge ``n``. It must return the old count up to
       ``a = n + 2`` and the new one from ``a = n + 3``, and the run fails
       unless both of these offsets were reached. With A 16 the count is also
       read after line 14 of each group. The count is kept across a stop at
       a group boundary and a new start.
   * - ``+test=group_boundaries``
     - With A 2, no count after the line that ends SYNC and the next line,
       and one after the second. Groups that end on an early TLAST beat and
       on a line of one early beat count. The boundary at which the core
       leaves RUN after ENABLE is cleared in mid-group counts, and beats
       while draining do not. ABORT in the last line, after line 0 and
       during SYNC counts nothing, ABORT accepted 1 and 2 edges after a
       group boundary leaves that group counted, and a new start after ABORT
       begins at line 0. rst_core_n and rst_cfg_n in mid-group clear the
       count, and the first group after either ends only after SYNC and
       three lines.
   * - ``+test=group_clear``
     - While idle, a write with a partial strobe is refused and changes
       nothing, STATUS, DROP_COUNT and SAT_COUNT writes leave the count, and
       a write of all ones to 0x02F clears it. While running, a GROUP_COUNT
       write of random data is swept against one count due from ``w - 1``
       to ``w + 5`` and against two counts on successive edges (a full line,
       then a line of one early beat), the first due from ``w - 1`` to
       ``w + 4``. At least two groups are counted before each clear. One
       count must leave 0 up to ``w + 1`` and 1 from ``w + 2`` on. Two counts
       leave 0, 1 and 2 when the first is due at ``w``, ``w + 1`` and
       ``w + 2``. The run fails unless counts at ``w + 1``, ``w + 2`` and
       ``w + 3`` were all reached.
   * - ``+test=group_reset``
     - rst_core_n, rst_cfg_n and both together, each in mid-line on both
       clk_cfg phases, after three or more groups. A GROUP_COUNT read offered
       with the release is accepted in the first clk_cfg cycle in which
       reads are served and must return 0, and counting then starts again
       from 0. A read offered 0 to 6 edges before rst_core_n falls is
       checked against the model's window.
   * - ``+test=group_wrap``
     - Lines of one beat at A 1, one every P edges, which is the shortest
       group that the rate guard takes without a drop. Each is a short line
       with its filler. After 65,535 groups GROUP_COUNT reads 65535. A read
       accepted two edges after the TLAST of the 65,536th group still
       returns 65535, the next read returns 0, and one more group gives 1.
       The run takes 133,919 core cycles.
   * - ``+test=regs`` (extended)
     - ID 0x504D5203, GROUP_COUNT's reset value, 0x034 in place of 0x02C
       among the unmapped addresses, the two groups of the traffic case, a
       partial-strobe write, DROP_COUNT, SAT_COUNT and STATUS writes that
       leave it, a write to 0x02E that clears it, and reads at 0x02D.
       Every read of all registers includes GROUP_COUNT.

Sign-off's gatesim runs every entry of the list on both netlists, so
``group_wrap`` covers the wrap there as on the RTL, from each of the four
start states. It is a run of its own so that you can leave it out of a slow
netlist run that you start yourself, with the commands of the other runs.
Gatesim has not been run on release 1.5's netlists for this section.

With ``signoff run signoff/pmr_group.toml --only bench,coverage,mutants -j 4``
and an output folder of its own, on the patched RTL, the twelve runs pass in
11.1 s of simulation, ``group_wrap`` in 2.0 s, with latency 18 and 2.0
cycles per pixel. Coverage reaches 99.6% of lines (508 of 510) and 98.8% of
branches (164 of 166), missing the two items under `Known misses`_. The
mutants' draw catches 26 of 30 over all modules and 20 of 20 in control
logic, with the four survivors of release 1.4. The draws of seeds 7, 11 and
23 catch 28 of 30 and 19 of 20 each, and none of their survivors is in the
group counter. The bench was seen to fail on fourteen wrong copies of the
model: the count one edge early or late, the clear one edge early or late,
the clear winning over a count, the count holding at 65535, the line that
ends SYNC counted, the boundary that leaves RUN not counted, a group ending
on an early TLAST not counted, reads one edge early or late, a reset that
keeps the count, a start that clears it, and the old ID. The bench of this
release fails on the RTL of release 1.4, where reads of 0x02C end with
SLVERR.

Latency
-------

The bench holds every matrix to the exact latency ``L = 16 + P`` of
:doc:`interface` (Latency), which is 18 edges with the default five units.
It reads NUM_UNITS and L from PARAMS at the start of each run and fails if
L is not 16 + P. The model expects beat 0 of each matrix at exactly ``n + L``
for a completing beat at edge ``n``, so a beat one edge early or late is
reported as missing and as unexpected. The bench then names the latency it
saw, and at the end of the run it fails unless the measured latency is L
for every matrix. Every run must measure at least one matrix. It prints
``FIGURE latency_max_cycles`` and ``FIGURE latency_min_cycles``, which the
locked goals read. Note that a build with four units is held to 19, as the
interface states for that size, and that such a build fails the locked
throughput goal of two cycles per pixel instead.

The sign-off's gatesim runs the same bench on the synthesized and the
final netlists, so the check applies there unchanged. It was seen to fail on
three copies of the RTL built outside the repository: one with a second
register stage behind the output flip-flops (latency 19), one with the same
stage and PARAMS.L raised to 19, and one with the output flip-flops bypassed
(latency 17). All eleven runs of the first and the third copy, and the
workload run of the second, ended with ``BENCH FAIL``. On the final netlist
of the gatesim run below, wrapped in one more output register stage and
built with the sign-off's own gate-level command, the ``regs`` and
``workload`` runs failed in the same way, with lines such as::

   ERROR edge 17614: first beat of a matrix on m_axis at edge 17615, 19 edges after its completing beat instead of 18
   ERROR edge 17901: latency measured from 19 to 19 edges, the specification's is exactly 18 for 5 units

Resets across a table access
----------------------------

A table access passes from clk_cfg to the core and back, so rst_core_n can
meet it in several states. The sweep in ``+test=reset_core`` offers a table
write, and then a table read, and asserts rst_core_n at ten successive edges
around the offer, on each clk_cfg phase. The access is then accepted from
six edges before to three edges after the reset port falls, or once the
reset has ended, and the run fails if any of these ten offsets is missing
for either kind of access.

From release 1.4.1, with the port reset first sampled at edge R and first
sampled high again at edge J, the core's logic is reset from edge R + 4 to
J + 3 (R + 11 for the minimum reset). In every run the bench fails if a
ready is high at a clk_cfg edge in that span, or if an access that was
waiting at the last clk_cfg edge before J + 4 is not accepted at the first
clk_cfg edge from J + 4 on. The response of a table access is judged at
the clk_cfg edge that registers s_axil_bvalid or s_axil_rvalid, which is one
clk_cfg cycle before the master first samples it high. The bench requires
the following of each access in this sweep and in ``+test=reset_port``.

.. list-table::
   :header-rows: 1

   * - Access
     - Required response
   * - Any access accepted from edge R + 4 to J + 3
     - None, the run fails
   * - Table access accepted by edge R + 3, response registered by R + 3
     - OKAY, with its effect
   * - Table access accepted by edge R + 3, response registered at R + 4
       or later
     - SLVERR. The write may or may not have taken effect, and the read
       returns zero.
   * - Table access accepted after edge J + 3
     - OKAY, with its effect
   * - STATUS or SAT_COUNT read accepted by edge R + 3 (``reset_port``)
     - OKAY with the value from before the reset
   * - STATUS or SAT_COUNT read accepted after edge J + 3 (``reset_port``)
     - OKAY with the reset value (0x00000001 and 0)
   * - SAT_COUNT write (``reset_port``)
     - OKAY

After each reset the entry is read back as the first access, which must be
served normally, and STATUS is read. The sweep also fails unless, for each
kind of access, one response is registered at R + 2 or R + 3 and one at
R + 4 or R + 5. On the patched RTL an access accepted by R - 1 is
registered by R + 3 with OKAY, and one accepted from R to R + 3 is
registered at R + 4 or R + 5 with SLVERR. A probe in a copy of the RTL outside
the repository showed that the sweep asserts the reset while the
sequencer's pending control-port access (port_pending) is set in four
trials, and while the core starts a table access during the reset in 30
cycles. Before the sweep, no run reset the core with port_pending set.

The readies of release 1.4 are the same as those of release 1.4.1. Only
the core's reset moved, two edges later. Built outside the repository with
release 1.4's RTL (rtl/) and the patched model and testbench,
``+test=reset_port`` therefore fails only where a register read is accepted
at R + 3, which happens when edge R falls between two clk_cfg edges. The
test's messages name edge R as k. It fails with four errors, two STATUS
reads and two SAT_COUNT reads that return the reset value, such as::

   ERROR edge 9865: reset_port: STATUS read accepted at k + 3 returned its reset value 0x00000001 instead of 0x00000013, so the port took it while the core's reset acted

A copy of the patched RTL whose readies follow the fourth stage fails
``reset_port`` and ``reset_core`` on readies high and accesses accepted
during the core's reset.

A copy of the patched RTL in which table_granted ignores core_rst_n, so
that the port answers OKAY while the core is in reset, fails
``+test=reset_core,reset_port`` with 58 errors. Each of the 16 table
accesses registered at R + 4 gets OKAY, in the sweep and in
``reset_port``, with lines such as::

   ERROR edge 2770: table write accepted at k + 2 and registered at k + 4 got OKAY, expected SLVERR
   ERROR edge 11648: reset_port: table write accepted at k + 0 and registered at k + 4 got OKAY, expected SLVERR

The other errors come from the data of those reads and from those writes,
which the bench then takes as done, in the read-back, the output and the
flags.

Checks of the finished block
----------------------------

``make signoff`` runs these after signoff's own run (scripts/signoff.sh),
except the SRAM pin check, which the limits stage (scripts/eco_limits.sh)
runs on each of its sign-off measurements of the finished block, and the
wire stage's reader, which the wire stage (scripts/eco_wires.sh) runs on
each of its parasitics checks:

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail on
   * - ``scripts/sram_pins_check.tcl``
     - Every SRAM signal pin of the block on the database and slow
       extraction of the limits stage's sign-off run: the slew of each
       input and the load of each output against the SRAM's own Liberty
       limit, worst first; fails where one is over 95% of it, and on a
       missing file, a Liberty without the limits or a block without SRAM
       pins. The limits stage acts on the pins it lists.
     - run 81's finished block (bank 5 A_ADDR[6] at 95.3%); in CI
       (tests/sram_pins/run.sh) a share of 5% on the placed database, a
       missing database and a Liberty list without the SRAMs
   * - ``scripts/eco_wires.py``
     - Reads signoff's parasitics check from its report.json and lists
       the nets that its items name as having no or partial parasitics;
       the wire stage routes those again. Stops the stage on a missing
       report or check, a status other than pass or fail, an item text
       that it cannot read, a count that does not match the names, or a
       failed check without names. It judges nothing itself: the check is
       signoff's.
     - run 85's finished block (spare_35_tielo_2_net); in CI
       (tests/eco_wires/run.sh) written reports with a miscount, an
       unread item, no parasitics check, an unrun check and no file
   * - ``scripts/scan_chains.tcl``
     - Traces each chain in the final database from scan_in[k] to
       scan_out[k] through buffers, flip-flops and lockup latches; fails on
       a step with no or several successors, a flip-flop in no chain or in
       two, chains more than 10% apart, a change of clock without a lockup
       latch of the launching clock, or a chain ending on a synchronizer's
       first stage.
     - the routed trial database, whose flip-flops were swapped but not
       stitched (every flip-flop in no chain)
   * - ``tests/scan_shift/run.sh``
     - Shifts a random sequence through all eight chains of the final
       netlist in Icarus (scan_mode and scan_en high, both clocks from one
       40 ns edge) and requires each chain to return it delayed by exactly
       its traced length, with no unknown bit; then runs again with chain 0
       declared one flip-flop longer, which must fail.
     - the wrong length, in every run
   * - ``tests/reset_x/run.sh --netlist``
     - The four-state reset check above on the final netlist.
     - scan_out, before it was exempted
   * - ``scripts/clock_report.sh``
     - For each corner (slow, typical, fast) and mode, in sessions of their
       own, on signoff's extracted parasitics: clock insertion (min, mean,
       max) and skew at the register, latch and SRAM clock pins of each
       clock, the worst slew on every pin of the clock network, checked
       against the SDC's clock-path slew limit where the SDC sets one (it
       does not: sign-off's 150 ps at the typical corner is judged by
       signoff), and the core's utilization by cells and macros.
     - a missing Liberty file (the fast corner's first name was wrong)
   * - ``scripts/check_topmetal2.py``
     - No shape on TopMetal2 (GDS layer 134) or TopVia2 (133) anywhere
       in the block's GDS; ``--self-test`` first writes a GDS with one
       TopMetal2 box and requires the check to fail on it.
     - its own self-test GDS, in every run; a missing file; a GDS with
       several top cells

Results
-------

The bench, coverage and mutant figures below come from
``signoff run signoff/pmr.toml --only lock,design,bench,coverage,mutants -j 4``
with an output folder of its own, on the RTL of commit d1e300e (the bank
adders as kept modules) and this bench. The gatesim and NUM_UNITS rows come
from earlier runs on commit 96f6981.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 runs pass, 4.9 s of simulation (40 s with the build); latency 18
       in every run, cycles_per_pixel 2.0
   * - coverage
     - 99.6% of lines (470 of 472), 98.7% of branches (151 of 153)
   * - mutants
     - 26 of 30 caught over all modules (86.7%, bar 85%, 1 set aside),
       20 of 20 in control logic (3 more proved equivalent, 1 set aside)
   * - gatesim
     - All 11 runs pass on both netlists, from three random starts and from
       all ones (22 of 22 items, 188 s), in
       ``signoff run signoff/pmr.toml --only gatesim -j 4`` with
       ``-D work=`` naming a folder that holds copies of the
       synthesized netlist and the final database that were in the main flow
       build at the time. The final database comes from a flow run before
       commit 96f6981.
   * - NUM_UNITS 4 and 6
     - ``looks``, ``spacing`` and ``reset_core`` pass on copies of the RTL
       of commit 96f6981 with the default of NUM_UNITS changed, built like
       the sign-off bench outside the repository; latency 19 and 18

The draw follows the RTL. On commit 96f6981 the same command caught 26 of
30, and on commit a04f2c8 25 of 30, with the lost reset of the sequencer's
control-port handshake drawn as number 30. The adder change of commit
d1e300e moved the draw again, not the bench: the four survivors are now
numbers 0, 9, 15 and 18 of ``mutants/mutants.csv`` (the resampler
valid-delay reset, the product bit below the rounding point, and the
A_CLK inversions of bank 6 and the table). The handshake reset is not in
this draw, but the bench still cannot see it, so it stays listed. Each is
listed under `Known misses`_ with its reason.

Release 1.4.1
~~~~~~~~~~~~~

The same command was run after ``make src``, so on the patched copy in
build/src with eco/reset_model.patch and eco/reset_tb.patch applied, and
with an output folder of its own. The bench in that run holds the table
responses to the rule of `Resets across a table access`_. Lock, design,
bench, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs pass, 7.0 s of simulation (``reset_core,reset_port``
       0.2 s, 24,113 core cycles); latency 18 in every run,
       cycles_per_pixel 2.0
   * - coverage
     - 99.6% of lines (496 of 498), 98.2% of branches (160 of 163). The
       third branch missed is the scan bypass of the synchronizer's new
       second-stage output, for the reason given under `Known misses`_.
   * - mutants
     - 26 of 30 caught over all modules (1 set aside), 20 of 20 in control
       logic (3 more proved equivalent, 1 set aside), with the four
       survivors of release 1.4 (numbers 0, 9, 15 and 18)

``tests/num_units/run.sh build/src/rtl`` and ``tests/reset_x/run.sh
build/src/rtl`` pass on the patched copy, and sign-off's gatesim passed on
run 85's final netlist (runs/signoff_09_release.rst). No whole run of
release 1.4.1 has ended. The model and bench patches of release 1.5 (eco/model.patch
and eco/tb.patch) still follow the timing of release 1.4.

Known misses
------------

The following were not caught or not reached. They stay listed here until a
test reaches them.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - Mutant: bit 2 of a resampler lane's low-nibble product stuck at 1
     - Bits 3 to 0 of that product are the only terms in bits 3 to 0 of the
       rounding sum, so they never carry into the result. A SAT proof over
       free inputs showed the result unchanged for each of these bits stuck
       at 0 or 1, and the directed rounding case passes with the mutant on.
       The sign-off's own proof stops at its limit of 8 frames without a
       difference and without a proof, so the mutant counts as a survivor.
   * - Mutant: inverted A_CLK at a bank or the table
     - The inversion changes the macro's timing and not the block's
       function. Every macro input is driven by a flip-flop and held for a
       whole cycle, and every read is captured two edges after its address
       is launched. An inverted clock samples the same inputs half a period
       after launch and returns the data half a period earlier. The slow
       corner's Liberty allows this with margin. Setup is at most 0.97 ns
       and hold at most 1.38 ns against 3.64 ns either side, and clock to
       output is at most 5.46 ns, so the data is ready about 9.1 ns after
       launch against a capture at 14.5 ns. A copy of the SRAM model with
       a 5.46 ns clock-to-output delay passed
       every run both with and without the inversion of every bank and the
       table. With 9.0 ns only the correct design failed, so no output delay
       can single out the inverted clock. The sign-off simulates the macro
       with the kit's Verilog model compiled with FUNCTIONAL, without
       delays, on the RTL, the mutated design and the netlists alike, and
       the bench cannot annotate it, because it may not refer inside dut
       and the mutated design is flattened. An inverted macro clock would
       show in static timing as paths of half a period into and out of the
       macro, not as a wrong output.
   * - Mutant: reset of the resampler valid delay lost
     - The reset is specified and tested, but a test at the specified reset
       length cannot show its loss. The delay line has three stages, and
       its input (pixel_valid of pmr_input) has its own reset, so it is
       empty after three cycles of any reset. The minimum reset is eight
       core cycles. The pipeline sweep of ``+test=reset_core`` asserts
       rst_core_n while the line holds a pixel (twice, seen with a probe in
       a copy of the RTL). Nothing from pixels in flight reaches m_axis, and
       the block restarts in SYNC, which is what :doc:`interface` (Resets)
       requires. A shorter reset is outside the specification, so its
       outcome is not tested.
   * - Mutant: reset of the sequencer's control-port handshake lost
       (port_pending, table_done and table_ok), number 30 of the draw of
       commit a04f2c8
     - No specified behaviour tells it apart. pmr_regs ends every table
       access with SLVERR at a clk_cfg edge that sees the synchronized core
       reset, at most two clk_cfg cycles after the reset asserts. Without
       their reset, port_pending and table_done clear one core edge later,
       before the minimum reset of eight core cycles ends. table_ok can
       stay set across the reset, but it is written at the edge that raises
       table_done, and pmr_regs reads it only while table_done is high and
       the core is out of reset. During the reset the mutated process
       starts a table access only where the RTL does too, with the same
       address and data, so the table contents agree. The sweep in `Resets
       across a table access`_ passes with the mutant on.
       A lockstep simulation of the RTL and a mutated copy, built outside
       the repository, compared every output at every core edge over 3.2
       million core cycles of random control-port traffic (eight seeds).
       It applied 42,060 core resets of 8 to 216 core cycles, many of them
       0 to 12 cycles after a table handshake, and 4,763 rst_cfg_n resets,
       while the master kept offering accesses. The core reset met
       port_pending set 1,866 times and table_done set 12,158 times. Three
       more runs set the mutated copy's three registers before the first
       reset. No output differed. The same simulation flags a copy of the
       RTL whose port accepts transfers during the core reset, and it flags
       the mutant with a core reset pulse of one core cycle between two
       clk_cfg edges. The RTL then repeats the table access, and the
       mutated copy answers it two edges earlier. That pulse is shorter
       than the minimum of :doc:`interface` (Resets), so its outcome is not
       tested, and the sign-off counts the mutant as a survivor.
   * - Line: pmr_sequencer refusing a table access
     - pmr_regs refuses such an access before it reaches the core, so no
       port sequence reaches the core's own refusal.
   * - Branch: scan bypass of pmr_reset_sync
     - The bench holds scan_mode low. The scan shift simulation
       (``tests/scan_shift/run.sh``) runs on the final netlist, which
       coverage does not count.
   * - Two or more skipped table entries in a row
     - The interface gives the edge by which the entry after the run must
       complete. The bench does not test runs of two or more skips.
   * - A table write cut by rst_cfg_n
     - The interface allows the write to take effect or not. The bench does
       not test a table write cut by rst_cfg_n.
