SRAM pin buffers (run 78)
=========================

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
