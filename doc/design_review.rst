Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was read against the plan later. Each row gives the
failing case, its severity, the change to the plan (or why none was made) and
the test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``); see :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 8 range looks, entries (40, 0) and (40, 136) in a row: the second
       waits for slant column 41 again, which never comes, so the rest of the
       line is lost or fires late.
     - minor
     - Indices must increase strictly. The sequencer skips an entry whose
       index does not exceed the last fired one and sets STATUS.ORDER.
     - ``short``: repeated and decreasing index at 8 looks, with the flag,
       the other columns, TLAST and the latency checked
   * - R2
     - Components 2, 4, 6, 9, 11 and 13 span two banks. With banks in two
       rows, the halves of component 9 were up to 1.9 mm apart inside the
       read-modify-write cycle.
     - minor
     - One column of banks, alternately R0 and R180, so both halves of every
       spanning component sit at the same end of the column.
     - Placement timing of the E12 to E13 and E13 to E14 paths
       (runs/); ``looks``: full-scale sums at 16 azimuth looks across every
       bank boundary
   * - R3
     - Reloading the table or changing the configuration while a group is
       in flight mixes old and new entries, lets a control-port access meet
       a datapath read of the single-port table, or ends a group wrongly.
     - serious
     - Configuration and table writes are accepted only with ENABLE clear
       and STATUS.IDLE high (SLVERR otherwise). Disabling stops at a group
       boundary after draining. Enabling refetches entry 0.
     - ``table``: reload between groups, disable on each of six cycles after
       a column-completing beat followed by table writes, configuration
       writes in mid-group; assertion in pmr_sequencer against two table
       requests in one cycle
   * - R4
     - With rst_core_n alone low, a table write completes with OKAY and is
       lost; a write right after the release reaches a core still in reset;
       rst_cfg_n mid-line clears the configuration under a running
       datapath; framing restarts on a mid-line sample.
     - serious
     - rst_cfg_n also resets the datapath through the core synchronizer.
       Ready outputs are low while either synchronized reset is asserted.
       After a core reset or an enable, beats are discarded up to the first
       TLAST. Minimum reset length is 4 clk_cfg cycles.
     - ``reset_core``, ``reset_cfg``, ``reset_both``
   * - R5
     - A ground column that does not fire on a group's first line keeps the
       previous group's sum. A short last line sends no TLAST. A dropped
       beat carrying TLAST merges two lines.
     - serious
     - One written bit per column, cleared at each group start, so an
       unwritten word counts as zero. The sequencer restarts at every TLAST,
       including an early beat's. A short last line ends with a filler
       matrix that carries TLAST.
     - ``short``: short first and last lines; ``spacing``: early beat with
       TLAST
   * - R6
     - A one-cycle drop pulse is missed by clk_cfg, and a two-cycle clear
       from clk_cfg erases a drop set in its first cycle.
     - minor
     - Sticky flags and the counter live in the core domain. A set wins over
       a clear. Each clk_cfg strobe becomes one core-cycle pulse.
     - ``spacing``: drops on both core-edge parities and in the same cycle
       as a clear
   * - R7
     - Range looks of 1 let columns fire two cycles apart. With four units
       a beat two cycles after the last one is legal at the stream rate, so
       the phases of two pixels meet.
     - minor
     - Out-of-range writes complete with SLVERR. A beat fewer than P cycles
       after the last accepted one is dropped and flagged. The latency is
       16 + P.
     - ``regs``: writes of 0, 1, 8 and 9 to RANGE_LOOKS;
       tests/num_units/run.sh: NUM_UNITS 4 and 6 against the model with the
       latency check
   * - R8
     - Two banks per row left 250 um of core width for the front end, 101%
       full.
     - serious
     - One column of seven banks between a west region of about 930 um and
       an east region of about 160 um, with channels along the pin edges.
     - Floorplan and global placement with the cell area of each region and
       the global-route overflow (runs/); scripts/check_floorplan.tcl in CI
   * - R9
     - The locked cell count of 62,000 lets up to 93,000 logic cells pass.
     - minor
     - None. The lock is a ceiling of twice the estimate, because synthesis
       settings alone move the count by half. NUM_UNITS is set against the
       planned 31,000.
     - Logic cells of the first synthesis in runs/
   * - R10
     - A stage added after the latency is published would move it.
     - minor
     - The latency is fixed at 16 + P (18 with five units) once the first
       placement has shown which paths need a stage, and never moves after
       that.
     - Exact latency of every matrix in every bench run, on the RTL and on
       the netlists (gatesim)
   * - Hold
     - The SRAMs' input hold (A_DIN about 1.0 ns, A_ADDR about 0.85 ns)
       binds at the slow corner, not only at the fast one.
     - note
     - Timing repair fixes hold at both corners.
     - Hold slack at the SRAM pins in the slow-corner report
   * - S1
     - rst_core_n falling alone changes the table address inside its hold
       window while the macro is enabled, so table cells can be overwritten
       and clk_cfg registers sample core registers that change at an
       arbitrary time.
     - serious
     - Assertion passes through each domain's synchronizer as well as the
       release, and every flip-flop is reset synchronously, so no SRAM input
       changes between clock edges.
     - Structure of pmr_reset_sync (crossings check); ``reset_core``: table
       read back after a core reset in mid-traffic
   * - S2
     - A line that ends before its last ground column fires never produces
       an output TLAST, and the formatter joins lines.
     - serious
     - A short last line ends with a zero filler matrix whose second beat
       carries TLAST, at n + L + 2. The specification states the largest
       usable index.
     - ``short``
   * - S3
     - A gain written during group n is copied at group n + 1's start and
       scales group n's last matrices.
     - serious
     - Configuration writes are refused with SLVERR unless ENABLE is clear
       and the block is idle.
     - ``table``: configuration writes in mid-group
   * - S4
     - Clearing ENABLE in mid-group never reaches IDLE when the focuser has
       stopped, so the block cannot be reconfigured.
     - serious
     - CTRL.ABORT stops input at once, drains the pipeline, discards the
       partial group and shows IDLE.
     - ``abort``
   * - S5
     - An early beat carrying TLAST is dropped with its line end, which
       shifts every later group by one line.
     - serious
     - An early beat loses only its pixel. Its TLAST still ends the line.
     - ``spacing``
   * - S6
     - A core reset alone while a table access waits for the core leaves the
       AXI4-Lite master without a response.
     - serious
     - The control port answers the waiting access with SLVERR and ignores a
       late reply. An interrupted table write may or may not have taken
       effect.
     - ``reset_core``
   * - C1
     - Synthesis still merges one bank's copies of the sum stage's control
       with the sum stage itself, because the accumulate_valid and
       accumulate_last_line processes carry no keep. In ``make synth`` of
       the changed RTL, bank 6's port_valid and port_last_line also drive
       sum_valid, so that bank's write and enable start at a register
       whose other loads are the scaling control in the east region. The
       RTL freeze record counts these as seven separate copies.
     - minor
     - Put ``(* keep *)`` on both processes of the sum stage's control in
       pmr_azimuth, so that every bank keeps its own copies.
     - ``make synth``: 6,704 flip-flops, with port_valid and
       port_last_line of every bank separate from accumulate_valid and
       accumulate_last_line in the netlist
   * - C2
     - The column and last-line copies of all seven banks are clocked by
       the single control_clk gate, so one gated clock net now reaches
       sinks in every channel along the bank column. Each bank already
       has its own sum_clk gate with the same enable (data_valid).
     - minor
     - Clock port_column and port_last_line from the bank's own sum_clk.
       The function does not change.
     - Clock report and slew of the next whole sign-off run; every bench
       run
   * - C3
     - The single-port assertion now checks the sum stage's registers,
       not the write that each bank receives, so it no longer watches the
       signals at the macros.
     - minor
     - Check ``!(fire && bank_write)`` inside each bank on its own
       bank_write.
     - Every bench run
   * - C4
     - The change adds 173 flip-flops (6,702 in ``make synth``), so the
       chains hold 837 or 838. The RTL freeze record and the plan's size
       section give the new count, but the scan section of
       :doc:`interface` still gives chains of 816 or 817, and the scan
       section of :doc:`integration` gives run 19's 6,529 flip-flops.
     - minor
     - Update both scan sections. The copies are plain clk_core
       flip-flops that take scan twins and are stitched by placement, and
       no clk_cfg flip-flop is added, so the scan design and the lockup
       latches are unchanged.
     - Scan chain structure and scan shift of the next whole sign-off run
   * - C5
     - Each bank's write address and write enable now come from a
       register beside its pins, a short path in every bank, while the
       read address (fire_column, E10 to E11) still runs the length of the
       column into the same mux. A_ADDR needs about 0.85 ns of hold at
       the slow corner.
     - note
     - Hold repair must put its delay cells on the copy's side of the
       mux, so that the read path keeps its setup.
     - Hold and setup at the bank pins at both corners in the next whole
       sign-off run
   * - C6
     - The copies could change the latency or the function.
     - note
     - No change needed. Every copy sits at the stage of the register it
       replaces and the bank port logic is unchanged, so the latency stays
       16 + P. A sequential proof of pmr_back before and after the change
       found the two equal (see below).
     - Exact latency of every matrix in every bench run (18)
   * - C7
     - Copies could leave a bank or a lane in a different state after a
       reset.
     - note
     - No change needed. port_valid is reset synchronously like
       accumulate_valid. The other copies have no reset, as before, and
       are either reloaded every cycle or read only while a reset valid
       bit is high.
     - ``reset_core``, ``reset_cfg``, ``reset_both``; four-state reset
       check of the RTL
   * - C8
     - The GAIN and SHIFT copies are loaded on every cycle and are not
       taken at a group start.
     - note
     - No change needed. They sit at the stage of the single copy they
       replace, and GAIN and SHIFT are written only with ENABLE clear and
       STATUS.IDLE high, which follows the 19-cycle drain, so the lanes
       never see a change while a matrix is in flight.
     - ``table``: configuration writes in mid-group
   * - C9
     - The copies cost area and power.
     - note
     - No change needed. Scan cell area without buffers grows by
       6,588 um2 to 878,877 um2, 54.2% of the frozen core at synthesis,
       inside the floorplan check's 52% to 64%. 119 of the new flip-flops
       are clocked every cycle. Scaled from run 19's clock power per
       clock sink, the 173 sinks add about 0.7 mW (an estimate), well
       inside the grid's 150 mW.
     - Power and utilization of the next whole sign-off run
   * - K1
     - The gate copies take the original's GATE and SCE nets, and no
       slew, capacitance or fanout repair runs on them until global
       routing. On run 35's clock-tree
       database, 16 enable nets and 56 scan_en leaf nets drive more than 8
       pins (up to 30 and 32), span up to 2,052 um, and reach 3.55 ns and
       4.65 ns of slew at the slow corner, against Liberty's 2.507 ns and
       fanout limit of 8. Run 22 has none over 8 pins and at most 1.90 ns.
       The repair after the tree times the copies' gating checks on these
       slews, and the worst gating setup slack falls from 0.97 ns (run 22)
       to 0.24 ns (a copy of gen_bank[6].u_stored_gate).
     - minor
     - Run repair_design at the end of flow/clock_gates.tcl, ahead of the
       tree, so that the enable and scan_en nets of the copies are
       buffered before timing repair sees them.
     - Electrical and gating slack of the next whole sign-off run
   * - K2
     - The alignment puts the buffer ahead of an SRAM clock pin 2 um below
       the pin, which assumes pins on the bottom edge. Banks 1, 3 and 5
       stand R180 with their pins up (bank 1's A_CLK at y = 1,152.1 um,
       macro top at 1,152.2 um), so such a buffer lands inside the macro
       and the legalizer chooses its place. Run 35 has no alignment
       buffer at an SRAM pin, so the case did not arise there.
     - minor
     - Place the buffer 2 um outside whichever macro edge the pin lies
       on, found from the pin's box against the macro's box.
     - Placement check and the alignment report of the next whole
       sign-off run
   * - K3
     - The plan's floorplan section still describes the stock tree with
       the far-sink split. It says nothing of the tree settings, the gate
       copies (groups over 400 um or across an SRAM) or the branch
       alignment, and after the change one enable can drive several
       sg13g2_slgcp_1 cells.
     - minor
     - Describe the clock structure in the plan: CTS_ARGS, the copy rule,
       the alignment step of 0.05 ns, and that every copy has the
       original's enable and test enable.
     - Reading of the plan
   * - K4
     - The integration notes give run 19's insertion (clk_core 2.682 /
       2.981 / 3.420 ns at slow) and allow clk_cfg to lag clk_core by up
       to 0.9 ns at the pins. Run 35 moves clk_core's mean to 2.592 ns
       and clk_cfg's to 1.555 ns on placement wires, and the fast-corner
       hold slack from clk_core to clk_cfg, which sets that lag, falls
       from 0.768 to 0.583 ns against run 22 on the same wires.
     - minor
     - No change while the views are run 19's. Rewrite the clocks section
       of the integration notes from the first whole run with the change,
       together with its views.
     - ``make handoff`` and the clock report of that run
   * - K5
     - The copy rule halves groups of eight or fewer registers whenever
       they lie on both sides of an SRAM. In run 35, 21 gates clock a
       single register and 63 clock two to four, where run 22 had none
       under five. Each such sg13g2_slgcp_1 (30.8 um2) is clocked every
       cycle.
     - note
     - No change needed for function or timing. The clock power of the
       next whole run shows whether these small gates cost more than they
       save.
     - Power of the next whole sign-off run
   * - K6
     - With the branches aligned, the input capture registers sit close
       to the mean arrival from which the input budget counts, so hold
       repair delays the input stream. Hold buffers ending at
       u_front.u_input go from 7 (run 22) to 78 (run 35), and the input
       setup slack at the slow corner from 0.850 to 0.777 ns.
     - note
     - No change needed. The input stream keeps positive slack inside
       its 2.32 ns.
     - Input port setup and hold of the next whole sign-off run
   * - K7
     - Aligning the SRAM clocks with their registers could raise the hold
       delay needed at the SRAM inputs, which bind at the slow corner.
     - note
     - No change needed. Hold buffers ending at bank A_DIN go from 614 to
       654, at the table's A_DIN from 113 to 85 and at its A_ADDR from 32
       to 24 (run 22 to run 35), while the total falls from 1,422 to
       1,102, mostly on scan shift paths.
     - Hold slack at the SRAM pins at both corners in the next whole
       sign-off run
   * - K8
     - A gate copy could clock its registers differently from the
       original or glitch.
     - note
     - No change needed. A copy is the same latch-based cell (latch
       before the AND, SCE ORed ahead of the latch) on the same CLK, GATE
       and SCE nets, so its output is the original's. It is glitch-free
       while GATE and SCE meet its own setup and hold at its own CLK pin,
       which the slack check times copy by copy (worst gating hold
       0.26 ns in run 35). Sign-off's equiv, structure and crossings pass
       on run 35's clock-tree database against run 19's placed netlist.
     - equiv, structure, crossings and slack of the next whole sign-off
       run
   * - K9
     - Copies and alignment buffers could disturb scan shift.
     - note
     - No change needed. Every copy takes scan_en on SCE, so shift mode
       enables it. The chains are stitched before the tree and keep their
       order. The lockup latch of chain 4 now takes its clock from a copy
       of u_regs.u_read_data_gate, which has the same enable and test
       enable. Hold buffers on scan shift paths fall, because neighbours
       in a chain now see less skew.
     - Scan chain structure and scan shift of the final netlist in the
       next whole sign-off run
   * - K10
     - The alignment could skew the two stages of a reset synchronizer.
     - note
     - No change needed. In run 35 both stages of each synchronizer hang
       on one register-tree leaf (clk_core 2.698 ns, clk_cfg 1.619 ns at
       the slow corner), and the reset ports' bound and crossing schemes
       do not depend on the tree.
     - crossings and slack of the next whole sign-off run
   * - K11
     - Cells made by odb::dbInst_create have no supply connection.
     - note
     - No change needed. In run 35's clock-tree database the 238 copies
       are unconnected, as are the 236 alignment buffers, the 1,163 tree
       buffers and the 1,102 hold buffers. The final report step runs
       global_connect before it writes the final database, DEF and
       netlist, and flow/eco.tcl runs it after its edits. Run 19 passed
       grid and LVS with its tree buffers made the same way.
     - grid and LVS of the next whole sign-off run
   * - K12
     - The port budgets count from the mean arrival, which the alignment
       moves after the constraints were first read.
     - note
     - No change needed. flow/post_cts.tcl reads the constraints again
       after the alignment. In run 35's constraints the reference pin of
       clk_core reads 2.589 ns at the slow corner against a mean of
       2.592 ns, and 1.325 ns against 1.325 ns at the fast corner, with
       one input delay per port.
     - clocks and sdc of the next whole sign-off run
   * - P1
     - The chains are stitched after the first placement, and only then
       are 2,078 registers anchored (median move 177 um, a tenth of them
       over 1,200 um). On the trial build of the change, the chain hops
       add up to 142 mm on the first placement and 605 mm after detailed
       placement, with 672 hops over 200 um (24 before) and the longest
       at 1,714 um. Chains 5 and 6 grow from 23 and 15 mm to 138 and
       129 mm. The 463 mm added is about a seventh of run 39's whole
       routed wire (3.20 m), and it crosses the bank column. The extra
       wire adds delay,
       so hold in shift does not suffer, but the long scan-in nets need
       repair buffers and count in slew and capacitance in every mode.
     - serious
     - Stitch on the anchored places. flow/place_skip_io.tcl now moves
       the registers to their anchors after the first placement and
       stitches the chains after that; the main global placement holds the
       same anchors (flow/anchors_hold.tcl).
     - Chain hop lengths of the placed database against the first
       placement; scan chain structure and scan shift of the next whole
       sign-off run
   * - P2
     - The lane band keeps the first placement's x order by one linear map
       from 303 to 2,086 um onto 250 um, and keeps y. So lanes 2, 3, 6
       and 7, which the first placement had already put east, end in
       columns 70 to 87 um wide at the east edge. After detailed placement
       these columns are 0.73 to 0.78 full (0.78 where lanes 0 and 4
       stand), against 0.52 for the east region as a whole and the
       placement density of 0.60, before the tree, the repairs and the
       hold buffers. The output registers and port buffers stand in the
       same columns. Lane 5 still spans 438 um in y (half-perimeter 1,541
       um before, 608 um after).
     - minor
     - Give each lane its own slice of the band, sized by its cells at
       PMR_LANE_DENSITY and ordered by the first placement's y, and map
       its registers' first-placement box onto the slice (done in
       flow/anchors.tcl). The density of the east region is reported by
       the placement report.
     - Lane spans and density of the east region after the tree; setup of
       the scaling lanes and the output ports in the next whole sign-off
       run
   * - P3
     - Run 39's slew misses at bank 1's A_ADDR come from the read address.
       The bank selects ``bank_write ? port_column : fire_column``, and
       fire_column runs from the front end along the whole column. The
       anchors move only port_column (median 69 to 40 um from its pin).
       The mux and the fire_column net are not anchored.
     - minor
     - Anchor each bank's address and enable logic by its pins too: the
       cells that drive only that bank's A_ADDR, A_MEN, A_WEN and A_REN
       (19 a bank on run 39's netlist) stand at the pin they drive, so
       fire_column reaches a local driver. The slew item stays open until
       a whole run shows it closed.
     - Slew at every bank's A_ADDR, A_MEN and A_WEN in the next whole
       sign-off run
   * - P4
     - pmr_gate_fold merges a part of fewer than 4 registers into the part
       with the nearest centre without checking the merged part again. It
       can therefore rebuild a part that spans more than 400 um or reaches
       across an SRAM, which pmr_gate_bisect had just split, and the gate
       then stands at the register nearest the centre of the merged box.
       On the trial build, the tree stage made 143 copies of 137 gates
       (run 39: 265 copies).
     - minor
     - Fold a small part only into a part with which it stays within
       PMR_CLOCK_GATE_SPAN and reaches across no SRAM, and keep its own
       copy otherwise (done in flow/clock_gates.tcl). scripts/gate_copies.tcl
       reports the span of every copy.
     - scripts/gate_copies.tcl on the tree database; skew and clock power
       of the next whole sign-off run
   * - P5
     - Clock nets move to Metal3 to Metal5, but flow/layer_rc.tcl, which
       the tree, the branch alignment and the repair after the tree use,
       was fitted to run 19's clock wires on Metal2 to Metal5. Its
       capacitance per um at the slow corner is 32% to 57% higher on
       Metal3 to Metal5 than on Metal2. Every register clock pin (Metal1)
       and SRAM A_CLK pin (a 0.26 um square on Metal2 at the macro edge)
       now needs a via stack from Metal3.
     - minor
     - No change before the run. Compare the routed clock wire by layer,
       clock-pin slew, skew and clock power with run 39. If they move,
       fit layer_rc.tcl again on the new routing.
     - clocks, routing and power of the next whole sign-off run;
       scripts/clock_report.sh
   * - P6
     - After the rebuffer runs are removed, repair_design and
       repair_timing run again at both corners, up to twice. The result of
       the last pass is kept whether or not it is better than the state
       before the removal, and the repair can string a new run on the
       same path.
     - minor
     - One removal only, followed by a repair that may resize but not
       buffer (the trial's second buffering repair strung the same 38
       cells again). The stage log gives the worst slack before the
       removal, the runs removed (FLW-0183) and the longest run left
       (FLW-0182).
     - The tree stage's log (FLW-0182, FLW-0183) and slack of the next
       whole sign-off run
   * - P7
     - The first form of the change held the registers by inclusive
       regions. OpenDP does not read the region type: it reserves the
       sites of every group's region for the group, so the lane logic,
       output registers, port buffers, bank logic and every later buffer
       would have been pushed out of the band and the strips, and out of
       the channels entirely, since the rest of each channel is blocked.
       On the trial build's first placement, 10,792 other cells
       (121,570 um2) stood in the band and 525 to 885 in each strip. A
       detailed placement with the regions had not finished after 25
       minutes.
     - note
     - No change needed. The change now releases the anchors after global
       placement and creates no region. Regions must not come back as the
       way to hold these registers.
     - Detailed placement log of the next whole run (no region, legal
       placement)
   * - P8
     - Released anchors could drift in later legalizations.
     - note
     - No change needed. On the trial build, cells move a median 8 um and
       at most 68 um from the anchors to detailed placement. Capture
       registers then stand a median 21 um from A_DOUT (151 um before),
       2 of 896 over 100 um (561 before). Sum registers stand 28 um from
       A_DIN (198 um before), 13 over 100 um (660 before). Later
       legalizations move only the cells that new buffers displace.
     - Capacitance at A_DOUT and the register-to-pin distances after the
       tree in the next whole sign-off run
   * - P9
     - With the sum registers by A_DIN, the wire no longer adds to the
       1.0 ns of hold that A_DIN needs at the slow corner.
     - note
     - No change needed. Hold repair still adds about one delay cell per
       pin (691 at bank A_DIN in run 39). With no region, they can stand
       in the strip between the register and the pin.
     - Hold slack and slew at A_DIN at both corners, and
       scripts/hold_buffers.tcl, in the next whole sign-off run
   * - P10
     - The clock gates could be placed by registers that the anchors move
       later.
     - note
     - No change needed. Anchoring and its release finish with global
       placement, and flow/clock_gates.tcl copies and places the gates in
       the tree stage, on the registers' final places.
     - Gating slack of the next whole sign-off run
   * - P11
     - The change alters no logic, except the number of gate copies and
       the repair buffers, so equiv, structure and crossings stay as in
       K8. scripts/check_floorplan.tcl holds the signal layers but not the
       new clock range.
     - minor
     - scripts/check_floorplan.tcl now holds the clock layer setting, every
       scaling-lane register east of the column's side halo, and the bank
       capture and sum registers by their pins (median within 50 um, none
       beyond 250 um). It passes on the trial's placement and fails on run
       39's (455 lane registers west, medians 115 and 180 um).
     - CI floorplan check
   * - P12
     - The plan's floorplan and clock sections do not describe the anchors,
       the lane band, the fold or the clock layers. The integration notes
       give run 39's insertion delays, power and chain figures, which the
       change will move.
     - minor
     - Describe the anchors, the band, the fold rule and the clock layer
       range in the plan. Rewrite the clocks and power figures of the
       integration notes from the first whole run with the change,
       together with its views.
     - Reading of the plan; ``make handoff`` of that run
   * - A1
     - The read path is the tightest input of every bank. In run 39 at the
       slow corner, fire_column through written[] and the bank's read
       enable reaches bank 5's A_MEN with +0.080 ns, and fire_column
       reaches bank 6's A_ADDR[6] with +0.155 ns. The anchors now put the
       last gate of both paths at the pins, so the shared read-enable and
       fire_column nets must cross the whole column to seven places by the
       pins. No placement, tree or routed timing of this has been made.
     - minor
     - No change before the run. Compare setup at every bank's A_MEN and
       A_ADDR from fire_column with run 39 at placement, after the tree
       and at sign-off. If it falls, leave the A_MEN gate out of the
       anchors.
     - Setup at bank A_MEN and A_ADDR in the placement report and in the
       next whole sign-off run
   * - A2
     - The cone cells that drive no pin all stand on one site at the
       middle of the pins, and the pin drivers stand at pins 0.5 to 1 um
       apart. On the first placement of the kept-module trial build, the
       control anchors overlap in 91 pairs (8 nand2_1 a bank on one site),
       and they are FIRM through global placement. Each bank's A_CLK pin
       lies among them, where the clock branch alignment puts its buffer.
     - note
     - No change needed. The overlaps last only until the release, and
       the detailed placement moves each cell by at most about 15 um.
       Spreading the cells along the edge, as the registers are spread,
       would remove them.
     - Legal placement and the drift from the anchors in the next whole
       run
   * - A3
     - Hold at A_ADDR binds on the path from the bank's column copy. In
       run 39 it has +0.057 ns at the fast corner after repair, with the
       delay cell between port_column and the nand2 (hold24096 at bank 1).
       With the nand2 by the pins, this path becomes shorter (the nand2
       cells stood up to 433 um away on the trial's first placement), and
       a delay cell after the o21ai would also delay the read path of A1.
     - note
     - No change needed. Hold repair must keep the delay on the copy's
       side, as in C5.
     - Hold at A_ADDR at both corners and scripts/hold_buffers.tcl in the
       next whole sign-off run
   * - A4
     - The kept module puts 16 module definitions in the synthesized
       netlist and gate names with a slash in the flat database (such as
       ``u_back.u_azimuth.gen_component[0].u_adder/_276_``). Neither has
       been through sign-off's equiv, rtl, structure and gatesim, nor
       through the ECO's reading of sign-off's parasitics, where a name
       that is not found leaves its net without wires.
     - minor
     - No change before the run. Check the ECO log for parasitics that
       were not matched, and run those sign-off checks on the first netlist
       with the module.
     - equiv, rtl, structure, gatesim and parasitics of the next whole
       sign-off run; ECO log
   * - A5
     - The new sum form could differ from the old one in sign extension,
       width or unknown values.
     - note
     - No change needed. A proof of pmr_azimuth before and after the
       change proves all 4,654 compare points equal, and it fails with a
       zero-extended column. With the written bit unknown, the new form
       gives fewer unknown bits than the old one. The sum registers load
       only after a fire with a known column, and the four-state reset
       check passes.
     - Every bench run; four-state reset check of the RTL and the netlists
   * - A6
     - A kept module could disturb reset, scan or the project's own
       scripts that find registers by name.
     - note
     - No change needed. The module holds no register, clock gate or
       reset. Every register keeps its name, so the chains, lockup
       latches, synchronizer patterns and anchors match as before.
     - Scan chain structure and scan shift of the next whole sign-off run
   * - A7
     - The adders add about 1,839 cells to the frozen outline.
     - note
     - No change needed. Utilization rises from 54.2% to 54.6% at
       synthesis and from 57.5% to 57.9% at placement (run 39 against
       the trial), inside the floorplan check's 52% to 64%. The outline
       and the locked die area stay as they are.
     - CI floorplan check; size of the next whole sign-off run
   * - A8
     - The new module moves the draw of the mutants check, so the
       survivor numbers and the 25 of 30 in :doc:`verification` are no
       longer those of the current RTL.
     - minor
     - Take the figures and the survivor list from the function check of
       the changed RTL.
     - ``signoff run --only lock,design,bench,coverage,mutants`` on the
       changed RTL

Register copies for the scaling lanes and banks
-----------------------------------------------

Run 19 failed setup at the slow corner on registers that synthesis had
merged across the eight scaling lanes, and broke the SRAMs' input slew limit
on the address nets that one mux drove down the bank column. The change
(commit 96f6981) copies GAIN, SHIFT and the select into each scaling lane,
keeps the sixteen written-bit copies, and gives each accumulator bank its
own copies of the sum stage's valid, last-line and column registers, from
which the bank forms its own write, enable and address. fire, fire_column and the written-bit
lookup stay shared. The keep attribute is placed on each process, because
Yosys merges equal registers whose wire alone carries it.

The change was read against the plan and the interface. It changes neither
the latency nor the function, and items C1 to C3 must be fixed before the
next whole sign-off run. C4 is a correction of the documents.

What was run on the changed RTL, at commit d537d10 for the bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run --only lock,design,bench``
     - lock, design and bench pass, 1 pixel every 2 cycles, latency 18
       in every run
   * - ``make synth``
     - 54,203 logic cells, 6,702 flip-flops, 137 clock gates, 878,877 um2
       of scan cells without buffers. Every lane has its own GAIN, SHIFT
       and select registers, and the 16 written-bit copies and the 7 column
       copies are kept, but bank 6's port_valid and port_last_line are
       also the sum stage's registers (C1).
   * - Sequential equivalence of pmr_back before and after (Yosys
       equiv_make, equiv_simple and equiv_induct, 3 cycles deep, each
       clock gate modelled as an enable, scan_en low)
     - All 10,854 compare points proved, including every bank's SRAM
       inputs and the output stream. With bank 3's column copy taken one
       stage early, the proof fails on that bank's 8 address bits. The
       fixes of C1 and C2 also prove equal.
   * - Four-state reset check of the RTL
     - Passes

Not run: placement, clock trees, routing, timing, slew and capacitance, scan
shift, and the netlist checks (equivalence, gate-level simulation). Whether
the change clears run 19's setup and slew misses is known only from the
next whole sign-off run. It does not address run 19's 46 capacitance misses,
among them the SRAM outputs.

Clock gate copies and branch alignment
--------------------------------------

In run 19, clk_core reached its 6,417 sinks 2.682 to 3.420 ns after the port
at the slow corner. The change builds the tree with buffers every 200 um and
clusters gates and SRAMs eight at a time within 100 um. Before the tree, it
copies each clock gate whose registers span more than 400 um or lie on both
sides of an SRAM, one copy for each group, and places every gate by its
registers (flow/clock_gates.tcl). After the tree and the far-sink split, it
delays early branches with buffers until their centres lie within 0.05 ns
of the latest (pmr_align_clock_branches in flow/clock_split.tcl). The run
record on clk_core's skew and insertion gives its effect on run 19's
placement: run 35 has 0.264 ns of skew on placement wires against 0.830 ns
in run 22, which repeats run 19's tree.

The change was read against the plan, the interface, the integration notes
and the sign-off checks. It changes neither the function nor the latency.
Items K1 and K2 must be fixed in the flow before the next whole sign-off
run. K3 and K4 are corrections of the documents, and K4 waits for that run.

What was run on run 35's clock-tree database and on run 22's, read-only:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - OpenROAD session with the functional SDC of sign-off and the flow's
       layer RC, slow and fast corners loaded, wires estimated from
       placement
     - Enable and scan_en nets, gating slack, SRAM clock drivers, paths
       between the clocks, SRAM read paths and input stream paths, as
       given in K1, K2, K4, K6 and K10. This session reads the worst
       setup slack about 0.4 ns below the flow's own repair report on
       both databases, so its slacks serve only to compare the two.
   * - scripts/hold_buffers.tcl
     - 1,422 hold buffers in run 22, 1,102 in run 35, by endpoint as in
       K6 and K7
   * - ``signoff run --only equiv``, then ``--only structure,crossings``,
       with run 19's placed netlist (before the tree) as the synthesized
       netlist and run 35's clock-tree database as the final one
     - equiv passes: 6,529 registers' next states, clocks and edges,
       resets and 2,128 SRAM inputs proved equal with scan_en and
       scan_mode low. structure and crossings pass.

Not run: routing, extraction, and the sign-off checks that need a routed
block (slack, clocks, electrical, grid, LVS, power). Scan shift and
gate-level simulation of a netlist with the copies were not run, and neither
was a whole sign-off. The routed skew is not known. Global routing read
0.451 ns on run 33's tree, against 0.264 ns on placement wires.

Register anchors, clock layers and gate folding
-----------------------------------------------

Run 39 left three setup paths, five slew misses at bank 1's A_ADDR, five
capacitance misses at SRAM outputs, and 32.9 mW of its 70.7 mW in the clock
network. The change anchors the eight scaling lanes' registers in a band
along the east edge and each bank's capture, sum and port registers by their
pins through the main global placement, then releases them
(flow/anchors.tcl, flow/anchors_release.tcl). It folds clock-gate parts of
fewer than 4 registers into the nearest part of the same gate
(flow/clock_gates.tcl), routes clock nets on Metal3 to Metal5, and after the
repair that follows the tree removes runs of 4 or more rebuffer cells and
repairs again (flow/buffer_chains.tcl, flow/post_cts.tcl).

The change was read against the plan, the integration notes and run 39's
record. It changes neither the function nor the latency. The anchors bring
the capture and sum registers to their pins as intended (P8). Item P1 must
be fixed before the next whole sign-off run, because the chains are
stitched before the registers move. P2, P4, P6 and P11 are changes to the
flow, and P3 and P5 are left to that run. P12 is a correction of the
documents. The first form of the change held the registers in inclusive
regions, which the detailed placer treats as fences (P7). The change was
revised to release the anchors instead while it was being read, and the
figures below come from a trial build of the revised form.

What was run, read-only, on the placement databases of the trial build
(after the first placement and pin placement, after the main global
placement, and after detailed placement) and on the tree stage's log:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - OpenROAD session: flow/anchors.tcl on the database after pin
       placement, then the chain order of scan_chains.txt
     - Chain hops 142 mm before the anchors and 472 mm with the anchors
       alone. 2,078 registers anchored, band of 258.2 um from x 1,843.7 um
   * - OpenROAD sessions and a short script: register, pin and cell
       positions after the main global placement and after detailed
       placement
     - Chain hops 596 and 605 mm (P1), lane spans and densities (P2),
       register-to-pin distances and drift (P8)
   * - OpenROAD session: the first form's regions and a detailed
       placement on the database after pin placement
     - Cells inside each region before legalization (P7). Stopped after
       25 minutes without a result
   * - The tree stage's log
     - 143 copies of 137 clock gates (P4)

Not run: the tree, routing, extraction and any sign-off check. Slack,
slew, capacitance, clock skew, clock power, the buffer-run removal and scan
shift of the changed flow are not known. The densities in P2 are taken
before the tree and the repairs, and the chain lengths compare detailed
placement with the first placement, not with run 39.

Bank adders as kept modules and bank control logic by the pins
---------------------------------------------------------------

In run 39, two of the three setup misses at sign-off were bank adders that
the area script of synthesis had turned into ripple chains. The change moves
each component's accumulate step into pmr_bank_accumulate, a module that
synthesis keeps whole, written as ``written ? stored + column : column``
with the column sign-extended to 28 bits. The flow also anchors each bank's
address and enable logic (the cells that drive only that bank's A_ADDR,
A_MEN, A_WEN and A_REN) by its pins through the main global placement, for
run 39's slew misses at bank 1's A_ADDR (P3).

The change was read against the plan, the interface, the verification
notes and the record of the bank adder study. It changes neither the
function nor the latency (A5, A6), and it fits the frozen outline (A7). A1
and A3 are left to the next whole run, A4 names the sign-off checks that
have not yet seen the kept module, and A8 waits for the function check of
the changed RTL.

What was run, outside the repository, on the RTL of the working tree and on
the kept-module trial build of the bank adder study (synthesis and first
placement, made with the flow of run 39):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Yosys equivalence of pmr_azimuth before and after (read_slang,
       equiv_make, equiv_simple and equiv_induct, SRAM and clock-gate
       cells as black boxes)
     - All 4,654 compare points proved, the bank inputs included. With the
       column zero-extended in the new module, 256 stay unproven and the
       proof fails.
   * - Icarus, old and new sum form with unknown inputs
     - Equal where every input is known. With the written bit unknown and
       a stored word other than zero, the old form gives 28 unknown bits
       and the new one only those where the two sums differ.
   * - tests/reset_x/run.sh on a copy of the changed RTL, and with
       ``--netlist`` on the trial's synthesized netlist
     - Both pass (12 outputs known)
   * - ``signoff run --only size`` on the trial's synthesized netlist
     - Passes, 108,840 cells with the synthesis buffers (run 39: 111,113)
   * - OpenROAD session: flow/anchors.tcl on the trial's first placement
     - 19 cells a bank anchored (8 o21ai_1, 9 nand2_1, 1 nor2b_1,
       1 inv_1), moved a median 23 um and up to 726 um (the write enable
       of bank 0). 91 pairs of them overlap (A2).
   * - Timing reports of run 39's sign-off at the bank pins
     - Setup and hold at A_MEN, A_ADDR, A_WEN and A_REN as in A1 and A3

Not run: the bench, coverage and mutants of the changed RTL (run
separately), synthesis of the working tree itself, global placement with
the control anchors, the tree, routing, extraction and every sign-off check
beyond size. Slew at A_ADDR, setup and hold at the bank pins, scan shift,
the netlist checks and the ECO's reading of the parasitics are not known for
the change.

Clock tree sized for power
--------------------------

The clock trees of release 1.1 take 29.7 of 67.7 mW on the workload. The
change takes out the tree builder's delay chains and dummy loads, sizes
every leaf buffer for a slew of 150 ps at the slow corner, and balances
the branches with sg13g2_buf_2 (doc/plan.rst, Clock trees). It changes no
RTL. The plan's Clock trees and Power budget sections were read against
the requirements alone, apart from their writing, with cases worked from
the Liberty tables and estimated wire lengths. A later change leaves the
SRAM clock pins out of the alignment (runs/cts_06_sram_clocks.rst), and
rows C5 to C9 come from a reading of that change on the trial databases
after the tree and global route.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan listed the steps as chain removal, alignment and then leaf
       sizing. Sizing after the alignment moves each branch by its leaf's
       new delay: a leaf of 8 registers over 120 um goes from 131 ps
       (buf_16) to 205 ps (buf_2) while a leaf of 3 registers moves by
       -3 ps, so branch centres end up to 114 ps apart at the slow corner.
       Read the other way, the far-sink buffers would be made after the
       sizing and never sized.
     - major
     - The flow already ran the far-sink split, then the sizing with the
       split buffers, then the alignment on the sized tree, then the
       repair (flow/post_cts.tcl). The plan now lists that order.
     - Tree-stage log (FLW-0160, FLW-0191 before FLW-0170); spread and
       hold buffers in runs/cts_05_power_tree.rst
   * - C2
     - One sg13g2_buf_2 adds 108 to 155 ps at the slow corner, more than
       the alignment's 0.05 ns window. A branch 80 ps early either stays
       outside it or becomes later than the branch it was aligned to.
     - minor
     - No change to the alignment yet. The plan states that a branch can
       end up to one step late. The trial without chains spreads the
       registers' arrivals by 0.181 ns from the 5th to the 95th
       percentile (stock 0.154 ns) and needs fewer hold buffers after
       global route (1,534 against 1,606).
     - Spread, common-path credit and hold buffers of the next whole run
   * - C3
     - The derivation of the clock budget did not add up: its parts gave
       about 10.9 mW of saving, not the 8.7 mW that takes 29.7 to 21.0 mW,
       and it used one ratio for sg13g2_buf_2 and sg13g2_buf_4.
     - minor
     - The derivation now counts each part (about 12 mW of saving, about
       17.5 mW of clock power) and keeps the difference to the budget in
       hand. The budgets stay at 21.0 and 60.0 mW.
     - scripts/clock_power.tcl in scripts/signoff.sh; sign-off's power_mw
       goal
   * - C4
     - If the SDC limited the slew on clock paths, the requirements would
       have every pin of the tree measured at every corner. A leaf aimed
       at 150 ps at the slow corner on placement estimates can read about
       160 ps once routed, and sg13g2_slgcp_1 driving the buf_16 at the
       top of a gated tree reads 161 ps at the slow corner.
     - note
     - No change needed. The SDC sets no clock-path limit, and the bar is
       150 ps at the clock pins at the typical corner, where the routed
       pins of run 51 read 0.61 to 0.71 times their slow slew.
     - Sign-off's clocks check (clock_slew_ps) and scripts/clock_report.sh
       in the next whole run
   * - C5
     - Left out of the alignment, the SRAM clocks arrive 0.65 to 1.06 ns
       earlier at the slow corner (runs 65 and 66, same placement, wires
       estimated from placement). The bank enables pay for it. A_MEN needs
       0.39 to 0.61 ns of setup at the slow corner, where A_ADDR and A_DIN
       need none, and bank 5's worst path runs 5.2 ns from fire_column in
       the sequencer to the bank. On the global-route databases the seven
       A_MEN pins have 0.34 to 0.68 ns of setup slack (1.03 to 1.29 ns
       aligned) and rank 41st to 246th among the endpoints of clk_core.
       This reading puts run 65's worst setup slack at 0.070 ns against
       the flow's 0.200 ns, so it serves to compare the runs. Run 59 routed
       the same paths 0.01 to 0.40 ns below the control's estimate, which
       would leave banks 5 and 6 at about 0.1 ns. The table's A_MEN gains
       (1.45 against 0.77 ns).
     - minor
     - No change to the setting before the next whole run. The plan should
       name the bank enables as the paths that carry the SRAMs' lead. If
       sign-off leaves an A_MEN short, the flow should delay that bank's
       clock with alignment buffers, as far as its A_DIN hold allows,
       rather than repair the enable path.
     - Setup slack at A_MEN of every bank at the slow corner in run 67
       (``make signoff`` of 082469b)
   * - C6
     - The SRAM pins are dropped from the branch count but stay in the
       tree, so a buffer placed above an SRAM for the gates beside it
       delays the SRAM too. In run 65 every SRAM clock passes one to four
       alignment buffers (0.16 to 0.66 ns at the slow corner), against
       eight to twelve in run 66. How far an SRAM moves depends on its
       neighbours alone and is not reported, so in another placement an
       SRAM can end at the latest centre or one step past it. In run 65
       each bank's clock is still 0.33 to 0.69 ns ahead of the earliest
       clk_core register that it exchanges data with.
     - minor
     - The plan should say that an SRAM clock takes the delay of any
       alignment buffer above it, and the alignment should report each
       SRAM's arrival against the latest centre after its last pass.
     - Tree-stage log of run 67; setup and hold at the SRAM pins in its
       sign-off
   * - C7
     - The ground table is clocked by clk_core, but its write data, write
       enable and, while idle, its address come straight from clk_cfg
       registers in pmr_regs (table_write_data, table_write,
       table_address). The clk_cfg tree reaches them at 1.73 to 1.80 ns at
       the slow corner, so the table's clock (2.14 ns in run 65, 2.94 ns
       in run 66) is still 0.34 to 0.41 ns later than they are, and 0.16
       to 0.19 ns at the fast corner. 63 hold buffers stay on its A_DIN
       (97 aligned).
     - note
     - No change needed. The crossing is timed as synchronous, and the
       change helps it. The worst clk_cfg to clk_core hold at the fast
       corner is a register path in both trials (0.062 and 0.066 ns), and
       setup from clk_cfg keeps at least 2.4 ns, so the table does not set
       the skew allowed between the two clock pins in :doc:`integration`.
     - Sign-off's slack check and scripts/clock_report.sh in run 67
   * - C8
     - Each SRAM launches its read data 0.27 to 0.43 ns earlier at the
       fast corner, which takes the same amount off the hold slack from
       A_DOUT to the read-data registers.
     - note
     - No change needed. The clock-to-output at the fast corner is about
       1.9 ns (Liberty tables), and these paths keep 1.38 to 1.51 ns of
       hold slack on the global-route database of run 65 (1.72 to 1.81 ns
       in run 66). Run 59's routed 1.73 to 1.83 ns less the same lead leaves at
       least 1.36 ns. Setup on the read paths at the slow corner gains
       0.65 to 1.06 ns.
     - Hold slack from A_DOUT at the fast corner in run 67
   * - C9
     - The clocks section of :doc:`integration` gives the insertion over
       every register, latch and SRAM clock pin. Run 59's SRAM clocks
       (2.70 to 3.12 ns at the slow corner) less the lead give 1.84 to
       2.28 ns, so the clk_core minimum of the clock report would fall
       from 2.220 ns to about 1.84 ns and be set by bank 2, which lies on
       no port path. Whether the models' min_clock_tree_path follows was
       not checked.
     - note
     - When the notes take the next whole run's figures, give the
       insertion over the registers and list the SRAM clock pins apart.
     - scripts/clock_report.sh in run 67; reading of the integration
       notes

The reading also worked through the typical-corner slew, the skew that
mixed cell sizes add between corners (at most 16 ps at the fast corner),
the port budgets, the fanout limit, the far-sink buffers, the SRAM clock
pins, scan shift hold and the clk_cfg tree, and found no fault there.
For the SRAM clocks left out of the alignment, the reading also worked
through setup at A_ADDR, A_DIN, A_WEN and A_REN (2.7 ns or more on run
65's global-route database, and 1.4 ns or more when run 59's routed slack is
reduced by the lead), A_BM (tied, so not timed), hold at the SRAM inputs at
both corners, scan shift (the SRAM paths have the same hold in both modes
of run 59), sign-off's bar on port registers (no SRAM is a sink of the mean
or a port register, and the mean moves by 1 ps), the clock-pin slew bar
(SRAM clock pins are not counted, and bank 6's reads 132 ps at the slow
corner on estimated wires) and the power budget (62 fewer sg13g2_buf_2 on
clk_core, roughly 0.3 to 0.4 mW less by the typical Liberty tables), and
found no fault there.

Run 67, the whole run with the SRAMs left out, covered C5 to C8 at
sign-off: its worst setup path at the slow corner lies inside lane 5's
output scaling (+0.198 ns), so no bank enable binds, and its worst hold
path at the fast corner (+0.051 ns) runs from bank 0's sum[13] into its
SRAM (runs/signoff_06_release.rst). C6's report of the SRAM arrivals is
not in the flow yet.

Release 1.3: output saturation
------------------------------

The change that release 1.3 makes as an ECO (STATUS.SAT, SAT_COUNT and ID
0x504D5202, :doc:`interface`) was read against the requirements and
:doc:`interface` before its patch was written, working the concrete cases
below cycle by cycle. The fixes to the documents are in :doc:`interface`
(Output saturation, Status flags, Scan) and :doc:`plan` (Release 1.3).
The covering tests are cases of the bench run ``saturation``, named by what
they test: ``sat_components`` (each component alone at the output limits),
``sat_rounding`` (rounding across a limit and back, GAIN 0), ``sat_clear``
(clears against a saturated matrix), ``sat_count`` (counting to 65535) and
``sat_filler`` (filler after a short last line). ``sat_reset_core`` and
``sat_reset_cfg`` are the saturating-traffic cases of the runs
``reset_core`` and ``reset_cfg``, and ``regs`` was extended too
(:doc:`verification`). The review's figure of 35 new registers became 44
when the lane flags were registered for timing (:doc:`plan`).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The interface says that the event wins when a clear and an event
       meet in one core cycle, but it does not say at which edge a write's
       clear acts, so a bench cannot tell which event meets it. By the
       plan, a STATUS or SAT_COUNT write whose handshake is at clk_cfg edge
       w loads its strobe at w, and the clear reaches the flag and the
       count two core cycles later, at w + 2. A saturated matrix whose beat
       1 is on m_axis at w or w + 1 is then cleared (SAT 0, SAT_COUNT 0).
       One at w + 2 meets the clear (SAT 1, SAT_COUNT 1), and one at w + 3
       counts after it. The clear always acts on a clk_cfg edge, so it can
       meet an event on that parity only. The plan's sentence that a clear
       and an event can meet in any core cycle of the write and the event
       wins is wrong for the event at w + 1, which is erased although it
       comes after the handshake. DROP, ORDER and SHORT share the gap, and
       for them the interface does not give the edge at which the event is
       set either.
     - serious
     - State in Status flags, with the offset taken from the RTL, that a
       write whose handshake is at edge w clears at edge w + 2, that an
       event at w + 2 or later is kept and that an event at w + 1 or
       earlier is cleared. Give the edge at which DROP, ORDER and SHORT are
       set, counted from the beat that causes them. Correct the plan's
       sentence to the same timing. No change to the design is needed.
     - ``sat_clear``: STATUS writes with bit 4 and SAT_COUNT writes with
       beat 1 of a saturated matrix on m_axis at each edge from w - 1 to
       w + 3
   * - S2
     - The interface does not say which edge's value a register read
       returns. A SAT_COUNT read whose address handshake is at clk_cfg edge
       a, with beat 1 of a saturated matrix on m_axis at a - 1 or at a, can
       return N or N + 1, and nothing in the documents decides which. The
       same holds for STATUS and DROP_COUNT, and for a read accepted in the
       one clk_cfg cycle after the core's reset asserts. That read
       completes normally, but it may return the count from before the
       reset or zero.
     - minor
     - State, with the offset taken from the RTL, that a read accepted at
       edge a returns the flags and counts as they stand after edge a - 1,
       and say what the read in the cycle after the core reset asserts
       returns. Otherwise state a window of edges in which an event or a
       reset may or may not be seen, and have the model refuse events
       there. No change to the design is needed.
     - ``sat_clear`` and ``sat_count`` with reads around events from a - 2
       to a + 1, and ``sat_reset_core`` with a read accepted in the cycle
       after the core reset asserts
   * - S3
     - Status flags says that when a clear and an event meet, "the flag
       stays set, and the count becomes 1". Now that there are two counts
       and STATUS also clears SAT, this can be read as a STATUS write with
       bit 4 that meets a saturated matrix setting SAT_COUNT to 1, or as a
       SAT_COUNT write clearing SAT. The register map also says that any
       write clears SAT_COUNT, while a write with partial strobes has no
       effect.
     - minor
     - Say which clear acts on what. A STATUS write clears the flags whose
       bits it sets, a DROP_COUNT write clears DROP_COUNT and a SAT_COUNT
       write clears SAT_COUNT, and no write touches anything else. When a
       clear meets an event of what it clears, a flag stays set and a count
       becomes 1. In the register map, write "any write with all byte
       strobes set clears it" for both counts.
     - ``sat_clear``: a STATUS write with bit 4 meeting a saturated matrix
       with SAT_COUNT at 5, and a SAT_COUNT write with SAT set. ``regs``:
       partial strobes at 0x028
   * - S4
     - The plan says that a filler never counts because it never passes the
       lanes. That does not follow. The round stage is behind a clock gate,
       so after a saturated matrix its registers keep that matrix's beat 1
       components, and the lanes keep flagging them until the next column
       fires. When the TLAST beat of a short last line also completes its
       last fired column at edge n, that matrix's beats are on m_axis at
       n + L and n + L + 1 and the filler's at n + L + 2 and n + L + 3. If
       the event is qualified by the output's beat count or by
       m_axis_tvalid, the filler counts as a second saturated matrix.
     - minor
     - State in the plan that the saturation event is qualified by the
       matrix valid that travels with the column from fire through the
       lanes, and never by the output beat or the filler path.
     - ``sat_filler``: a saturated last matrix followed by the filler back
       to back (TLAST on the completing beat) and some cycles later, with
       SAT_COUNT read after each group
   * - S5
     - The plan puts SAT_COUNT behind a clock gate of its own but does not
       give the gate's enable. Every register takes its reset through its
       data input, so a gated register is reset only while its gate is
       open. If the enable is the event or the clear alone, rst_core_n in
       mid-traffic with SAT_COUNT at 5 and no event or clear during the
       reset leaves the count at 5, and the first read after the reset
       returns 5 instead of 0. rst_cfg_n fails in the same way.
     - minor
     - Give the enable in the plan as the saturation event, the SAT_COUNT
       clear pulse or the synchronized core reset, with scan_en on the
       gate's test enable as on every other gate.
     - ``sat_reset_core`` and ``sat_reset_cfg``: a nonzero count before the
       reset, no event during it, and a SAT_COUNT read in the first cycle
       after it ends
   * - S6
     - ``sat_components`` is planned with each of the 16 components
       saturating alone at both signs. Components 0 to 3 are sums of
       squares and GAIN is unsigned, so they are never negative and never
       reach -32769. At one azimuth look the magnitude of an off-diagonal
       component never exceeds the larger of its two diagonal components,
       because the interpolated 2x2 matrix is positive semidefinite and
       both roundings keep that order. At one look an off-diagonal
       component therefore saturates only together with a diagonal one.
       From two looks on it can saturate alone through the resampler's
       rounding. With RANGE_LOOKS 2, TILE_LENGTH 1, entry 0 at index 0 and
       fraction 65, column 0 zero and one nonzero pixel in column 1 of each
       line, real HH and HV of (2, 1), (1, 2), (4, 4) and (22, 22) over
       four azimuth looks give C00 = C11 = 128 and Re C01 = 129. GAIN 255
       with SHIFT 0 then gives 32640, 32640 and 32895, so component 4
       saturates alone. With HV negated, Re C01 is -129.
     - minor
     - No change to the design. Plan ``sat_components`` as components 0 to
       3 at the positive sign with one channel driven, and components 4 to
       15 alone at both signs with inputs built as above. The other pairs
       use other channels, the imaginary parts take the second channel
       multiplied by j or -j, and the exact boundaries use GAIN 1 with
       larger sums.
     - ``sat_components``
   * - S7
     - Output saturation says "A value can saturate only by rounding (p =
       65535 with SHIFT = 1 gives 32768)". Read plainly, this says that
       rounding is the only way to saturate, which is false, since p =
       32768 with SHIFT = 0 saturates. The phrase "a value whose floor lies
       outside the range" does not say floor of what. Read as p / 2^SHIFT
       rounded toward zero, the example p = -131073 with SHIFT = 2 has a
       floor of -32768, which is inside the range.
     - note
     - Write "Rounding alone can make a value saturate" and "a value for
       which p / 2^SHIFT rounded down lies outside the range". The rule
       itself compares the rounded value and is exact.
     - ``sat_rounding``: p = 65535 and p = -65537 (-32768.5, which rounds
       to -32769) with SHIFT 1, p = -131073 with SHIFT 2, results of
       exactly 32767 and -32768, and GAIN 0 with the largest sums
   * - S8
     - The Scan section of the interface still gives eight chains of 838
       flip-flops (6,704 in all), and its opening says that everything else
       is the same in both releases. The ECO adds 35 scan flip-flops to the
       nearest chains, so release 1.3 has 6,739 in chains of unequal
       length, up to 873 if one chain takes them all. A tester program for
       1.3 built from the interface shifts too few cycles on the longer
       chains.
     - minor
     - Give the chain lengths of 1.3 in the Scan section, from the ECO's
       chain list, and limit "Everything else is the same" to the ports and
       registers. The Test section of doc/integration.rst needs the same
       change.
     - Scan shift simulation through every chain of the ECO's final
       netlist, and scripts/scan_chains.tcl on its database

The review also worked through the following and found no fault. The
plan's detection gives the interface's rule at 32767 and 32768 and at
-32768 and -32769, with SHIFT 0 and with SHIFT above 0, including 32767
rounded up, -32769 rounded up to -32768 through ``upper_ones`` and the tie
at -32768.5. GAIN 0 sets no flag, because p is zero. SAT_COUNT at 65534 and
65535 with an event, with a clear alone and with a clear that meets an event
(which gives 1) is defined and matches the plan. A read that follows a clear
is accepted at w + 4 at the earliest, after the clear at w + 2, so it sees
the clear as the control port promises. A count read after STATUS.IDLE reads
high includes every matrix sent, after an abort too, because IDLE rises only
with the pipeline empty and the count moves with the last beat 1. Matrices
sent after an abort count, and no filler follows one. DROP_COUNT and
SAT_COUNT have separate strobes and do not disturb each other. Both resets
clear SAT and SAT_COUNT, and the first access after either reset reads zero
from both or clears normally. Apart from the read in S2, a matrix cut by a
reset leaves nothing to see, since the count is cleared and the port takes
no transfer during the reset. Software tells the releases apart by ID
(0x504D5201 against 0x504D5202), and a 1.2 block answers 0x028 with zero and
SLVERR and reads STATUS bit 4 as zero. The 35 registers add up from the
plan's table (8, 4, 21 and 2), and the event path branches off the lanes, so
the output data, the beats and the latency of 18 stay as they are.

Spare cells
-----------

The spare plan (:doc:`plan`, Spare cells) was read against the requirements
before the flow change, working the cases below with the plan's own
floorplan figures. The fixes are in the plan and in flow/spares.tcl,
flow/spare_sites.py and flow/clock_split.tcl. The floorplan check named
below is scripts/check_floorplan.tcl on the placed database in CI
(``make check-floorplan``), which tests/spares/run.sh shows failing on a
database with one cluster removed and on one with a spare cell no longer
fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The coverage rule needs 52 to 57 clusters on a model of the
       floorplan, not the plan's 44. At 52 clusters of the planned mix the
       spares take 1,138 cells, over 2% of 56,500 logic cells, so the stage
       stops on its own cap.
     - major
     - Gate clusters shrink to 16 cells (one tie cell less, no and2 or
       or2), the lattice is tried at nine shifts and the fewest clusters
       kept, and the plan gives the count from a coverage run: 49 clusters,
       963 cells, 1.72% of 56,058.
     - The stage's own 2% stop; the floorplan check's 2% line
   * - P2
     - The band under bank 6 holds only the strip, so the middle of that
       strip lies more than 200 um from any free centre.
     - minor
     - The band below the strip is a blockage like the channel middles,
       and it gets two window clusters too. The plan says so.
     - Floorplan check, coverage of every row position
   * - P3
     - The mix is checked over the whole block only. By the register file
       and status registers stand 8 spare flip-flops against the 23 that
       the saturation change needed there, and by the lanes 16 against 21.
     - major
     - Two register clusters of 8 flip-flops at the status registers and
       one at the register file, and a lane cluster of 4 at each of the
       eight lanes.
     - Floorplan check: 23 spare flip-flops within 200 um of the register
       file and status registers, 21 of the lanes
   * - P4
     - The register file runs on clk_cfg. A spare flip-flop there on
       clk_core needs its clock rewired, and the chain then crosses clocks
       twice without a lockup latch, which metal alone cannot add.
     - minor
     - The register file's cluster runs on clk_cfg, and each spare is
       spliced between two registers of its own clock.
     - The stage's splice; floorplan check, spare clocks and chains;
       scan shift through every chain
   * - P5
     - Each lone spare flip-flop of a gate cluster, more than 100 um from
       any leaf, gets its own clock buffer. One of them can be the latest
       branch, and the alignment then delays about 370 branches to it.
     - minor
     - A branch of spare flip-flops alone never sets the alignment's
       target, though it is aligned.
     - Clock report of the release run (insertion, skew)
   * - P6
     - A gated register from the spares needs each flip-flop's clock pin
       moved to the spare gate and the gate's test enable moved to scan_en,
       and the new branch lags the aligned ones by one gate delay.
     - minor
     - The register and lane clusters' flip-flops sit behind their own
       clock gate from the start, enable tied high, so the tree and the
       alignment treat it as any gated branch. A change moves only the
       enable pin.
     - Floorplan check, spare clock gates clocking; clock report
   * - P7
     - A 50 um keep-out from the pin edge lets a cluster of three or four
       rows reach 42 um from it, inside the 45 um register strip.
     - minor
     - The keep-out is 65 um (PMR_SPARE_PIN_CLEARANCE).
     - Floorplan check, no cell on a blockage, anchors by their pins
   * - P8
     - No coverage check runs after legalization, and a register cluster's
       own width takes most of the 15 um margin.
     - minor
     - The floorplan check measures the coverage from the placed cells,
       per type, and clusters are placed as blocks about as tall as wide.
     - Floorplan check in CI on the placed database; the spare table on
       the final database
   * - P9
     - The plan's 1.7% is 1.82% of the 54,214 logic cells it names.
     - minor
     - The plan gives the figure from the coverage run against the logic
       cells at placement.
     - Stage log (FLW-0246) of the release run
   * - P10
     - A register cluster centred on the register file's registers can land
       inside the table or its pin keep-out.
     - minor
     - Seeds move to the nearest free position as lattice points do.
     - Floorplan check, no cell on a blockage
   * - P11
     - A spare input rewired to a net 200 um away makes a long new route
       with no diode to protect it, and metal alone cannot add one.
     - minor
     - Register and lane clusters hold spare antenna diodes, tied low until
       used.
     - Metal-only trial, antenna check (flow/metal_eco.tcl)

The review also worked through the following and found no fault. The
plan is consistent with the tree builder's stop on a dont_touch sink, since
the spare flip-flops and clock gates are left free. The tie counts add up
and stay within the fanout limit of 8. With scan_en low no spare is
observable at the ports, so sign-off's structure checks, LVS and
equivalence see only unread logic. The chains stay within 10%, since the
spares are spread over all eight chains and fewer than 100 in all, and no
chain end changes. The spares' clock power, about
1 mW, fits the clock budget's margin.

Group counter
-------------

The plan of the group counter (release 1.5, :doc:`plan`, Group counter) and
its first netlist edit were read against the specification and the spare
plan of release 1.4 before sign-off. The gate list was evaluated with each
cell's Liberty function against the RTL patch, and the edit was timed on
release 1.4's database with placement parasitics. The slack figures in the
rows are those estimates of the first mapping, before routing.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A group boundary can come on every core cycle, so the count's carry
       has one core cycle. In the first mapping the carry rippled through 14
       stages in nine clusters, out to x = 665 um and back, and missed setup
       at the slow corner by 1.52 ns on 15 of the 16 counter flip-flops.
     - serious
     - The count is split into two bytes behind their own clock gates: the
       low byte (clusters 03 and 07) counts at each event, the high byte
       (cluster 02) when the low byte is all ones, from a two-level AND of
       its bits. Each carry is 7 stages deep, and eco/group_map.py holds the
       gates to the clusters within 700 um with a cost on routes over
       150 um. make group-estimate times every new endpoint before routing.
     - Timing of signoff/pmr_group.toml; ``group_count``, ``group_wrap``
   * - G2
     - k_n drove 16 pins over about 1,050 um: fanout 16 against the Liberty
       limit of 8 and 4.5 ns of slew.
     - serious
     - Each byte has its own k_n, with 7 and 8 loads. eco/group_eco.tcl
       stops on a touched net with more than 8 loads.
     - Slew, capacitance and fanout checks of the group sign-off; the
       fanout step of eco/group_eco.tcl
   * - G3
     - The old D nets of the read data and error registers ran to merge
       gates far from u_regs, and rdata[10] fell from +2.06 ns to -1.39 ns.
     - serious
     - The merges may take only clusters 00, 01, 02 and 45, next to u_regs,
       in one of three forms (mux2, a21oi with an inverter, or an AND into
       an xor2, since the old D net is zero whenever the select is high).
     - clk_cfg setup and port budgets in the group sign-off; ``regs``,
       ``group_count``
   * - G4
     - STROBE (clk_cfg) reaches SEEN and CLR through two gates, and at the
       fast corner they missed hold by 0.30 and 0.21 ns, so the clear could
       land at w + 1.
     - serious
     - A spare dlygate4sd3_1 stands ahead of each D pin.
     - Hold at the fast corner in the group sign-off; ``group_clear``
   * - G5
     - The core reset net that the edit taps (a buf_1 with 7 loads) would
       reach 10 loads.
     - minor
     - A spare buf_2 takes the reset once and drives the new gates.
     - Fanout check of the group sign-off and of eco/group_eco.tcl
   * - G6
     - The gates' SCE joined scan-enable nets that already had 8 loads.
     - minor
     - Each gate's SCE takes the least loaded scan-enable net among its own
       flip-flops.
     - Fanout check in the shift mode; scan shift of scripts/signoff.sh
   * - G7
     - The spare plan says that a change that needs an enable moves only the
       gate's enable pin. SCE is tied low, so a gate whose GATE follows logic
       would stay closed in shift and break its flip-flops' chain.
     - minor
     - GATE and SCE both move; the spare plan says so.
     - Scan shift of scripts/signoff.sh
   * - G8
     - The interface's scan section gave the chains of releases 1.2 and 1.3
       only.
     - minor
     - It gives the chains of release 1.4, which release 1.5 keeps.
     - Scan chain structure of scripts/signoff.sh for both releases
   * - G9
     - The plan listed the clusters of one mapping, which each new mapping
       changed.
     - minor
     - The plan names the clusters by role and refers to
       eco/group_cells.tcl for every cell.
     - Reading of the plan

The review also worked through the following and found no fault. The
counter's enable and next state agree with the RTL on all 2^21
combinations of the count, the reset, the line flags and the clear pulse,
the wrap and a count at the clear included. The strobe's D agrees on every
word address, byte strobe pattern and handshake, and the read decode
selects 0x02C and ID alone, never the table range or another unmapped
address. Every pin kept on its tie-low leaves the gate with the function
that the table needs. RST and NRST are the scan-mode mux's output and its
inversion, as in the RTL. Both scan-enable nets trace to scan_en through
buffers only. No SCD, SCE or Q pin of a spare flip-flop is cut, so the
chain order and ends are unchanged, and tie cells only lose loads. The
byte split, the reset buffer and the delay cells came after this
evaluation; the bench on the changed netlist and equivalence in the group
sign-off cover them.
