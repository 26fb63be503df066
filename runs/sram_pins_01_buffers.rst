SRAM pin buffers (runs 78 and 81)
=================================

Release 1.3 left two SRAM pins close to their Liberty limits at the slow
corner: bank 1's A_DIN[4] at 0.584 ns against 0.5952 ns of slew (98%) and
the ground table's A_DOUT[11] at 63.6 fF against 64 fF (99%), which its
ECO's new wires had raised from 62.5 fF by coupling. Any later route beside
them would have broken the limit.

Cause
-----

On release 1.3's placed database (run 72) 360 of the 448 bank A_DIN pins
had their driver more than 100 um away, 186 of them more than 200 um. Bank
1's A_DIN[4] was driven by a sg13g2_buf_1 about 220 um east of the pin,
which also drove a scan input, and bank 3's A_DIN[35] by a buffer 630 um
west of it. The bank data enter and leave the column from both ends while
the pins spread over its 784 um. The table's capture registers are not
anchored, and A_DOUT[11] drove its register 237 um away; 26 of the table's
32 outputs had a load more than 50 um away. The flow's estimates before
routing met the limits with 20% in hand, and coupling on the routed wires
took that margin.

Fix
---

flow/sram_pins.tcl runs before detailed placement. Every SRAM data pin
whose driver (for an input) or farthest load (for an output) lies more than
PMR_SRAM_PIN_REACH = 100 um away gets a buffer beside it, just outside the
pin halo: a sg13g2_buf_2 that drives the input pin alone, or a
sg13g2_buf_4 that the output pin drives and that drives all its loads.
Tie nets, clock nets and port nets are left alone. In run 78 that was 405
input pins and 16 output pins::

   [INFO FLW-0260] SRAM pins: 405 input and 16 output pins farther than 100 um from
     their other end got a buffer beside them.

Result
------

Sign-off's electrical check on run 78's final database (the limits stage's
last sign-off run, build/signoff-limits-2; slow corner, worst pin against
its own limit; every other pin of the block is further from its limit):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 72)
     - Release 1.4 (run 78)
     - At most (95% of the limit)
   * - Worst SRAM input slew
     - 0.584 ns, bank 1 A_DIN[4] (98.1%)
     - 0.491 ns, bank 3 A_ADDR[6] (82.4%)
     - 0.565 ns
   * - Worst SRAM output load
     - 63.6 fF, table A_DOUT[11] (99.4%)
     - 29.1 fF, table A_DOUT[29] (45.4%)
     - 60.8 fF

The worst SRAM pin is now an address pin, whose anchored port registers
lie within 100 um, so it has no buffer. Sign-off's worst hold endpoint is bank 6's A_DIN[4], from its sum
register, at +0.033 ns at the fast corner.

Address pins (run 81)
---------------------

Run 81, a whole run of 201270f, passed sign-off's electrical check, but
its worst SRAM pin was over 95% of its limit: bank 5's A_ADDR[6] at
0.5674 ns against 0.5952 ns (95.3%), with bank 6's A_ADDR[6] at 93.7% and
bank 4's A_ADDR[5] at 90.9%. No check of the flow held the 95% bar, and
the limits stage ran only where sign-off's electrical check failed.

The cause lies one stage before the pin. Each of these pins is driven by a
sg13g2_o21ai_1 of the address select, 17 to 43 um from the pin, with about
14 fF of wire and pin load; the gate has no larger size. Its A1 input is
the column select from u_front.u_sequencer.fire_column, which a
sg13g2_buf_1 left by the placement's repair (place18989) drives with 220
fF at a 1.39 ns slew, within the standard cells' own limit and on a path
with 3.7 ns of setup slack, so no repair touched it. The slow input edge
gives a slow output edge, which the pin wire then stretches.

Fix (e63d8e5): scripts/sram_pins_check.tcl lists every SRAM signal pin of
a block by its slew or load on sign-off's slow extraction, against the
SRAM's own Liberty limit, and fails where one is over 95% of it; on run
81's block it reads the same 0.5674 ns as sign-off's max_slew report. The
limits stage (scripts/eco_limits.sh) runs it on its first measurement and
now also runs its ECO round where a pin is over 95% and every limit passes;
the round acts on the SRAM pins within 10% of their limit as before (a
larger driver, else a sg13g2_buf_4 by the pin), and scripts/eco_keep.py
keeps it where slack still passes and the SRAM pins over 95% are fewer.
tests/sram_pins/run.sh holds the check to its figures on a placed database
and sees it fail at a share of 5% and without its database or the SRAMs'
Liberty; tests/eco_keep holds the new keep rule on written logs.

Sourced on a copy of run 81's finished block (the limits stage of e63d8e5,
8 threads, 22 minutes)::

   [INFO FLW-0206] ECO limits: slew 0.57 at u_back.u_azimuth.gen_bank[5].u_bank.u_macro/A_ADDR[6]
     (limit 0.54): a sg13g2_buf_4 by the pin, after _148280_ (sg13g2_o21ai_1).
   [INFO FLW-0208] ECO limits: 3 pins within 10.0% of their limit or over it; 0 drivers
     resized, 3 buffers inserted.
   [INFO FLW-0151] ECO: 3 cells new, resized or moved; 6 nets to route again, 3 of them had wires.
   sram_pins: worst slew 0.4961 ns against 0.5952 (83.4%) at u_back.u_azimuth.gen_bank[1].u_bank.u_macro/A_ADDR[5]
   sram_pins: worst load 0.0290 pF against 0.064 (45.3%) at u_front.u_sequencer.u_table.u_macro/A_DOUT[29]
   eco_keep: before the limits stage: setup 0.089 ns, hold 0.051 ns, 0 electrical misses, 1 SRAM pins over 95%
   eco_keep: after it: setup 0.089 ns, hold 0.051 ns, 0 electrical misses, 0 SRAM pins over 95%
   kept the limits stage

The three buffers leave setup and hold where they were: sign-off read
+0.08866 ns and +0.051057 ns before the round and +0.088653 ns and
+0.051145 ns after it. The column select's weak buffer
stays: sizing it would act on the cause but was not tried, since the
buffer at the pin closes the bar with six nets rerouted. Run 83, a whole
run of e63d8e5, builds the fix from a clean checkout.
