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

Every run prints ``FIGURE latency_max_cycles`` and
``FIGURE latency_min_cycles``. The model refuses beats inside the windows
that the interface leaves open (within four core cycles of an ABORT, or of
an ENABLE change that decides a group boundary), and the bench never drives
one there.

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

Checks of the finished block
----------------------------

``make signoff`` runs these after signoff's own run (scripts/signoff.sh):

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Seen to fail on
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

Figures from ``signoff run signoff/pmr.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit 41a119a, and for the mutants of the current RTL from
``make ci`` on commit 5a92303.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 11 runs pass, 5.2 s of simulation; latency 18 in every run,
       cycles_per_pixel 2.0
   * - coverage
     - 99.6% of lines (449 of 451), 98.7% of branches (147 of 149)
   * - mutants, commit 41a119a
     - 26 of 30 caught over all modules, 20 of 20 in control logic
   * - mutants, current RTL
     - 25 of 30 caught over all modules (83.3%, below the 85% bar), 20 of
       20 in control logic; the fifth survivor is proved to change no
       output (see below)
   * - NUM_UNITS 4 and 6
     - pass, latency 19 and 18, cycles_per_pixel 3.0 and 2.0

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
       The sign-off's own proof timed out on the full design, so it counts
       as a survivor.
   * - Mutant: inverted A_CLK at a bank or the table
     - Reads of one SRAM are always at least two cycles apart and the model
       holds its output, so the inversion gives the same result in
       zero-delay simulation. Static timing of the macros' rising-edge arcs
       is what covers the clock polarity.
   * - Mutant: reset of the resampler valid delay lost
     - The delay line empties itself a few cycles after any start, so no
       port shows the missing reset once the reset has been held for its
       minimum length.
   * - Mutant: reset of the sequencer's pending control-port access lost
     - The only effect is that a table write cut by rst_core_n may still take
       effect, which the interface allows.
   * - Line: pmr_sequencer refusing a table access
     - pmr_regs refuses such an access before it reaches the core, so no
       port sequence reaches the core's own refusal.
   * - Branch: scan bypass of pmr_reset_sync
     - The bench holds scan_mode low. No scan shift simulation exists yet.
   * - Two skipped table entries in a row
     - The interface leaves the result open and the bench does not test it.
   * - A table write cut by rst_cfg_n
     - Its effect is not specified and not tested.
