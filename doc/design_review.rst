============================
Kookaburra-BVH design review
============================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Rows 1 to 9 are the faults that review showed,
rows 10 to 14 are cases found in a later reading of the fixed plan, rows
15 to 19 are cases met while the design was built, rows 20 to 25 are
findings on the routed build of run r19, rows 26 to 31 are findings of a
reading of release 1.0's hand-off as a partition's integration would read it,
fixed in release 1.0.1, rows 32 to 36 are the findings of a review of the
power breakdown and plan of fixes for release 1.1 (run r28), and rows 37 to 50
are the findings of a review of the 833 ps timing report and plan of fixes for
the 1.2 GHz grade (run r34), rows 48 to 50 from a second reading of it, and rows 51 to 57 are the
findings of a review of the hold repair record, the plan of fixes and the RTL change of release 1.3 (run r40)
and of the search for the port budgets' gap between the tools, and rows 58 to 64 are the findings of one review
of the spare plan (rows 58 to 62) and the ECO plan (rows 63 and 64) of release 1.4, made before the ECO was built.
That review found no fault in the revision's function for P from 1 to 8, empty blocks, aborts and resets in pass 8,
and stores that meet on one address. Rows 65 to 74 are the findings of one review of the compact derivative's
plan (release 1.5), made before its first placement. Rows 75 to 85 are the findings of one review of the register-file
derivative's plan (release 1.6), given after its floorplans' global-route trials and before its first detailed
route, and returned while that route was running. That review found the outline's arithmetic, the pins' order,
layers and places, and the base's macro and blockage coordinates under the new settings' defaults sound. Every fix is part of the
Kookaburra-BVH specification. The runs named are the bench runs of the
testbench and the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Fetch-and-add returns carry no tag. Levels 2 and 3 send one each on different lanes, level 3's return comes back first and is given to level 2, and two partitions write the same nodes. A return can also arrive in a later build or during a core reset.
     - high
     - One FADD64 outstanding in the unit at a time. The tree pass is done only after its last return. Nothing transfers in reset, and a return with nothing outstanding is dropped and counted.
     - bench runs tree_sparse and tree_deep (random and late returns), backpressure (lane stalls in a tree pass), reset_core (reset with a fetch-and-add in flight)
   * - 2
     - The toggle that carried a start fires on either reset alone. An APB reset returns the toggle to 0 in mid-pass and the core starts a pass from the reset descriptor (stores to address 0). A core reset alone restarts the aborted pass.
     - high
     - Four-phase request and acknowledge. Each reset clears its own side, and the APB side drops a pending request while the core is in reset.
     - bench runs reset_apb and reset_core, each in mid-pass and between passes, checking that no request leaves the unit unasked
   * - 3
     - A status read straight after START shows done from the previous pass, because the core's cleared done takes two pclk cycles to return. With P = 1 the driver starts the next pass too early.
     - high
     - An accepted START sets busy and clears done in the APB domain at once, and only the core's completion clears busy.
     - bench run apb, and the status read after every START of the case runs, mixed (P = 1) included
   * - 4
     - The synchronous reset does not reach flip-flops behind a closed clock gate. A pre-accumulator holding 11 keeps it through a core reset, the rerun's table totals N + 11, and 11 keys are stored past the end of the array.
     - high
     - The domain's synchronized reset is ORed into the enable of every clock gate.
     - bench run reset_core (mid-sort reset, then a build checked bit for bit), four-state reset check on the netlist
   * - 5
     - Blocks that end inside a sector. N = 1001, P = 8, S = 128 leaves block 7 with 105 keys, but S/2 sectors were streamed and 23 centroids past N were encoded and counted. S = 125 starts block 1 inside a sector. N = 9, S = 2 leaves blocks 5 to 7 empty with a stale root.
     - high
     - N is in the descriptor and L = min(S, max(0, N − p·S)). S must be a multiple of 4 or START is refused. The unused slots of the last sector are masked, and an empty block reports no root.
     - bench runs blocks and apb (refused descriptors)
   * - 6
     - N keys cannot be sorted in exactly 2N cycles. The keys alone fill the port for 2N cycles, and each pass adds 32 table sectors, a drain and a pipeline fill. A check of the marginal rate alone would hide any fixed cost.
     - high
     - The sort time is a rate a key plus a fixed overhead per build, and both are bounded. The last sort pass has no drain, and tables are zeroed during the table read. At 16 bins the bounds are those of row 15.
     - bench run workload (FIGURE sort lines), with both locked goals open at 16 bins (row 15)
   * - 7
     - The tree pass cannot take one primitive a cycle and can overflow the lane queues. Codes 0, 8, 16 … close a one-child node at level 0 for every primitive, 16 stores each, and a prefix change in the top bits closes nine levels, 144 stores from one sector.
     - high
     - The tree builder stops its intake unless every lane has 4 free entries. A one-child close writes nothing and its child moves up. The rate is derived from the close budgets and measured.
     - bench runs tree_sparse (4,041 cycles for 247 primitives), tree_deep (6,283 for 399) and backpressure
   * - 8
     - Choosing 16 bins for the lower cell count fails the 2.0 cycles-a-key bound, because 16 bins need eight sort passes (2.5 cycles a key).
     - medium
     - The rate bound follows the radix, 2.0 at 32 bins and 2.5 at 16, and the limit is restated if 16 bins are chosen.
     - run r06 (cell counts of both radixes), row 15
   * - 9
     - The SRAM inputs need about five hold buffers each. 647 inputs make some 3,200 cells that no unit budget held.
     - medium
     - Counted in the floorplan's area and placed in the SRAM pin channels.
     - runs r02 and r13 (3,200 buffers in the core area), hold at FF in sign-off (not yet run)
   * - 10
     - An empty block skipped its share of table zeroing. With P = 2, S = 8, N = 8, block 1 is empty, the odd sectors of the next table keep old counts, and later sort passes scatter keys to wrong addresses.
     - high
     - An empty block still zeroes its share in the encode and sort passes and takes the table sectors of every sort pass.
     - bench run blocks
   * - 11
     - After a core reset, a fetch-and-add return from before the reset is taken as the answer to a new FADD64. The unit cannot tell an old return from a new one.
     - high
     - After a core reset the driver fences memory before any START. A return with nothing outstanding is dropped and counted in STRAY_RETURNS.
     - bench run reset_core (a return that arrives after the reset must count as stray)
   * - 12
     - A core reset left busy set for ever, and a START during a core reset was accepted.
     - high
     - The synchronized core_ready clears busy and sets aborted. START is refused with pslverr while core_ready is low.
     - bench runs reset_core and apb
   * - 13
     - A core reset shorter than a pclk period repeated the start, because the core saw the request still high when it left reset.
     - high
     - After a reset the core keeps core_ready low until it has seen the request low.
     - bench run reset_core (four-cycle reset)
   * - 14
     - The latency figure checked only the first request of a sector, so a late key in the same sector could miss the window unseen.
     - medium
     - The latency is measured to the request of the sector's last valid key, with the lanes always ready.
     - bench run workload (sort_latency_max 5)
   * - 15
     - Trial synthesis picks 16 bins (59,825 cells against 72,026 at 32 bins, run r06). Eight sort passes then cost 2.5 cycles a key, and the locked limits, set for 32 bins, fail: a marginal rate of 2.4995 against 2.0 and an overhead of 3,043 cycles against 2,048 when taken against 2 cycles a key.
     - medium
     - The rate bound is restated for 16 bins as 2.5 cycles a key, and the overhead bound of 2,048 cycles is taken against 2.5 cycles a key (995 measured). The locked limits stand open.
     - bench run workload, run r06
   * - 16
     - A zeroing store takes a lane entry that a key in flight needs. In encode it can use lane 0 or 1 in a cycle without a key, and in a sort pass with P = 1 and lane stalls the zeroing can run into the key phase. The rule of 6 free entries then no longer holds, and a key is written into a full queue.
     - high
     - In encode zeroing stores use lanes 2 and 3 only. In a sort pass ingress takes no key sector until the zeroing has gone out. Drain atomics start after the last key has been written.
     - bench runs backpressure, mixed (P = 1, random stalls) and blocks, with the lane queue's assertion on a datapath write into a full queue
   * - 17
     - The drain visits only words that hold a count, so a small block drains fewer words than a large one. With blocks of 512 and 2,048 keys the marginal rate read 2.098 cycles a key at 32 bins (bench run workload with those blocks).
     - medium
     - The workload's blocks are 2,048 and 4,096 keys, where every drain of both builds visits the same words, so the difference measures the keys alone.
     - bench run workload (758 drained words in each build)
   * - 18
     - With pready tied high, an APB access in the first cycle after presetn rises lands while the synchronized reset is still asserted and is lost.
     - medium
     - pready is low during the APB reset and for one pclk cycle after it, so the access waits and completes.
     - bench runs reset_apb and apb
   * - 19
     - After an APB reset in mid-pass, a new START raises the request again while the old pass runs, and the old pass's acknowledge completes it, so the new pass never runs. A START just after a completion can likewise be completed by an acknowledge that has not yet fallen.
     - high
     - The core sends no acknowledge for a request withdrawn during its pass, and the APB side raises a request only while the synchronized acknowledge is low.
     - bench run reset_apb
   * - 20
     - On the routed build of run r19 the core reset synchronizer's two stages stood 41 µm apart, which takes settling time from the first stage.
     - medium
     - Every synchronizer is found from the netlist and its stages are placed side by side and held there (1.35 µm apart).
     - floorplan check (at most 2 µm, and its fault); runs r21 to r24
   * - 21
     - The layout's repairs read the functional constraints with scan_en free, and spent effort on scan enable paths that no mode times at the core period.
     - medium
     - Every stage that times or repairs reads func and shift as sign-off does. Both hold scan_en constant; its change between capture and shift is timed by an own check at the shift period.
     - make check-scan-enable (and its fault); run r21
   * - 22
     - The SRAM supplies reached the grid through M7 straps, while the requirements put power on M8 and M9.
     - low
     - Stacks from each SRAM pin to the M8 straps along the pin, split on M5 and M7 into single cuts; no strap off M8 and M9 (1.19% drop at worst).
     - sign-off's grid, drc and ir; floorplan check; runs r22 and r23
   * - 23
     - The lane queue read its body past the last entry for pointer value 7, which the equivalence proof took as a don't-care.
     - low
     - The read is a mux defined for every pointer value, and an assertion holds the pointers below 7 (change after freeze).
     - equivalence with x free; bench assertion pointer_range
   * - 24
     - The scatter index stage's clock gate held open, and the tree-too-deep flag stuck at 0, survived as mutants.
     - low
     - Neither can be seen by the main bench under sign-off's rules: the first changes no output, the second needs 1,835,009 primitives. Listed as open.
     - clock-activity bench (mutant 18); make check-depth-limit (the flag, in a bench of its own)
   * - 25
     - The power windows were 252 (quarter load), about 2,000 (idle) and 1,024 (sort) cycles long, some across a pass start.
     - medium
     - Three windows of 1,024 cycles in a steady state, stated in the specification, checked equal by the power check.
     - make check-power (and its fault); run r23
   * - 26
     - The hand-off constraints of each mode were copies of the project's constraints and sourced the sign-off tool's helper file by a path of the build machine, so a partition's timer without that file stopped there. The one expanded file was of func alone.
     - medium
     - Each mode's constraints are written as the final session expands them: reference registers resolved, no source line, no path of any machine.
     - make check-views (each mode at SS and FF in a fresh session with only the hand-off netlist, SPEF and the kit's libraries, within 1 ps of the final stage), and its faults
   * - 27
     - Each corner session of the views reported 224 drivers without parasitics, and the README gave 219, a figure of an earlier layout; neither set had been examined.
     - low
     - All 224 drive nothing: 210 nets of one pin (full-adder carry outputs unused by synthesis, and bits 255:192 of the bounds SRAM's read port) and 14 full-adder outputs on no net, left by the timing repair's rebuilt cones. Every net with a driver and a load is annotated. The count follows the layout (216 after synthesis, 219 after placement, 224 after the clock tree's repair).
     - make check-views (the annotation list of each corner, by class), and its fault
   * - 28
     - The functional timing models gave rst_n a hold arc of about 350 ps and a setup arc against clk, because the model writer leaves out exceptions with -to. A partition would have put some 350 ps of hold buffers on its reset.
     - medium
     - The functional models have no hold arc at rst_n and presetn, and their setup figure is the delay into the synchronizer (rst_n 86.75 ps at SS), which the partition bounds with its own one-period max delay, as the integration notes show.
     - make check-views (no reset hold arc, the figure within one period), and its fault
   * - 29
     - The timing models were of func alone, so a partition had to time scan shift flat.
     - medium
     - Shift-mode models at SS, TT and FF from the expanded shift constraints, committed beside the functional ones.
     - make check-views (scan_in and scan_out arcs at 10 ns, scan_en and test_mode without arcs); sign-off's rebuilt check
   * - 30
     - In one clean build's sign-off the control draw counted mutant 90 (keys_in_done's reset value inverted) as a survivor, where runs r23 and r24 had settled it as changing no output. No bench run sent a return at the edges around the end of a core reset.
     - low
     - The mutant changes no output (the specification's test list gives the cycle-by-cycle reason). The reset_core run now sends a return at the last edge of each core reset and one at the first edge after it, which catches a core reset released one edge early or late.
     - bench run reset_core; sign-off's mutants
   * - 31
     - The routing ECO extracts the routed layout but never reads the result back, and the extraction reaches the timer only through a SPEF that is read back. Its repair and its before and after reports (func SS setup 63.6 and 14.5 ps) therefore saw no wire parasitics, and the final stage printed no timing.
     - medium
     - The final stage reports every scene on parasitics extracted after the fillers. In release 1.1 the ECO writes its extraction as a SPEF and reads it back before it repairs and reports, so both see the routed wires (run r30: func FF hold 3.2 ps before its repair, 11.9 ps after).
     - build/route/eco.before.txt and eco.after.txt; build/final/kookaburra.timing.txt; sign-off's slack check on its own extraction
   * - 32
     - The clock gate merge followed only buffers back from each test enable, but placement had put inverter pairs on scan_en, so the test enables of the 2,329 gates sat on 48 nets and 665 gates were left where 340 groups share one enable, clock and test enable.
     - medium
     - Enables and test enables are followed through buffers and inverters to their source, with the polarity in the key. 335 gates are left.
     - build/cts/kookaburra.log (gates merged and left); make check-power and sign-off's power check on run r30
   * - 33
     - The merged layout of run r29 had been through the power check alone: no clock tree, latency, scan, reset or views check and no sign-off. The scatter loop's slack fell from 48.0 to 29.8 ps at SS.
     - medium
     - Runs r29 and r30 went through the whole sign-off (SIGNOFF PASS). Run r30's own checks then failed in check-views, on SRAM clocks 73 ps after the latest flop, which run r31 mended. Run r31 went through sign-off and every own check, the loop and latency among them. Clock-pin slew at TT is sign-off's clocks check, which the project does not repeat.
     - runs r29 to r31; make checks
   * - 34
     - Run r28's plan said that fewer leaves would give the tree fewer levels, but the merged tree is 10 to 12 levels deep against 9 to 11 before, so the ungated root saves nothing.
     - low
     - The claim is withdrawn. The root's levels are left as the tree builder sets them. Its power still fell from 0.739 to 0.365 mW, because it now drives 335 gates in place of 2,329.
     - runs r28 and r31 (make power-breakdown)
   * - 35
     - Run r28's tables did not add up: the tree rows gave 8.66 mW against a clock group of 8.53 mW, and the quarter-load column left out 0.12 mW of unattributed cells. The clock tree stage's comment gave gates of five or six flops where the report gave five to eight.
     - low
     - The tables are by instance and add up to 8.547 mW, against the timer's clock group of 8.530 mW. The unattributed cells have a row, and the comment gives five to eight.
     - run r28
   * - 36
     - The power check simulates without delays, so no window counts glitches, and the encoder's and tree builder's cones behind the shared 256-bit ingress register draw more than the 0.50 mW that run r28 gives. The reason for leaving their inputs unisolated was not the strongest one.
     - low
     - Stated in run r28 and the integration notes. Isolation would take the synthesized count from 59,905 to at least 60,161, over the 60,000 planned, so it is not taken in release 1.1. Release 1.3 isolates them by an RTL change after freeze (rows 54 and 55).
     - run r28
   * - 37
     - The plan took the scatter loop's 50 ps miss for a flavour and sizing problem, but its worst path is the pointer increment's ripple carry, 17 OR gates in series and an XOR, with 9 of its 20 cells already SLVT.
     - high
     - The layout is synthesized and built at 833 ps, so synthesis maps the increment for that period. The loop stays one cycle and the RTL is unchanged.
     - make check-latency GRADE=1200mhz (scatter loop at SS and FF at 833 ps, run r37); sign-off's slack check of signoff/kookaburra_1200mhz.toml
   * - 38
     - Layout may not resize or change the flavour of a flop, since every scan flop is on the don't-use list, yet the flops' clock-to-output (114 to 141 ps, SDFHx1 RVT) is the largest single delay on most failing paths.
     - medium
     - Not changed. The layout built at 833 ps meets the period with the flops that synthesis chose, so no flop sizing is needed. It stays a reserve for a faster grade.
     - runs r35 to r37 (sign-off at 833 ps)
   * - 39
     - Run r34's record misread its own tables: cells take 34 to 52 ps, not 34 to 41, the histogram's and the ingress to encoder paths hold no SLVT, and fanouts of 28, 33 and 35 went unnamed beside 43 and 22.
     - low
     - The record is corrected, and the plan is kept as it was reviewed.
     - run r34
   * - 40
     - A hold buffer of 32 ps sits on the east inputs' worst setup path, more than its 28.4 ps miss, and the routing ECO's margins were kept rather than derived from the measured gap.
     - medium
     - The margins are derived in run r37. Sign-off read setup 2.1 ps above the layout tool at run r35 and 5.7 ps above at run r32, and the ECO's setup repair found nothing to repair (the layout tool's func SS setup was +20.7 ps before it), so its 5 ps setup margin costs nothing. Hold read up to 5.0 ps below the layout tool (scan_in[7], row 49) and 4.5 ps below at run r31, so the 15 ps hold margin stays, for at least 10 ps at sign-off. No east input fails setup after the ECO.
     - runs r35 and r37 (build/route/eco.before.txt and eco.after.txt, sign-off's slack check at both periods)
   * - 41
     - The outputs' gap between the tools is not extraction: the data arrival at rr_ready agrees within 2.2 ps, but the layout tool times the budget's reference register 65 ps earlier than sign-off, so it reads east, west and test outputs 44 to 67 ps worse.
     - medium
     - Port classes are left out of the margin derivation, and their repair at 833 ps is over-cautious. Why the layout tool times the reference register so early was found for release 1.3 (row 57).
     - run r34 (class reports from both tools' parasitics)
   * - 42
     - The SRAM clock delay the plan offered (about 15 ps) overstated the room, since the layout tool reads SRAM input hold at +19.9 ps and the ECO pads hold to 15 ps, and late SRAM clocks had failed check-views before (run r30).
     - medium
     - No useful skew is applied. Run r36 then met late SRAM clocks without it, from the nearest-net hookup, and failed check-views, so each SRAM's clock now joins the net whose arrival meets the mean of its unit's flops.
     - make check-views and make check-clock-tree at both grades (run r37)
   * - 43
     - The clock gate enables were left as an afterthought, though no fix in the plan reached them: the merged gates are clocked 112 ps before the flops that launch their enables, and the gates cannot be resized.
     - medium
     - The layout built at 833 ps meets every gate enable without splitting gates, so release 1.1's clock power stays.
     - sign-off's slack check at both periods, run r37
   * - 44
     - The plan judged each fix at 909 ps only and named neither the 1.2 GHz grade's power goal, idle and quarter ratios, drop, nor a whole sign-off of both configurations.
     - high
     - Each layout is judged at both periods: both configurations' sign-off in full, and make checks with and without GRADE=1200mhz, which runs the power check at 833 ps.
     - runs r36 and r37
   * - 45
     - Synthesis at 833 ps gives 60,562 cells against 59,905, and the plan gave no area budget. The floorplan check, which compared shapes rounded to 8 rows, would have stopped it, and the check was changed to compare area without a record.
     - medium
     - The check now compares the needed core area with the frozen core's, and the plan's Die size section gives the 39 µm² left. The 60,000 cells are an estimate that sign-off's size check holds to 1.5 times.
     - floorplan stage report (build/floorplan/floorplan.txt); sign-off's size check
   * - 46
     - The 1.2 GHz configuration includes the locked limits, which bound the clock and the longest max delay at 909 ps, so a run whose constraints lost CORE_PERIOD would pass at 909 ps.
     - high
     - Goals hold period_ns and max_delays_ns of signoff/kookaburra_1200mhz.toml to 0.833 ns. A copy of it without the mode variables failed goals, with period_ns at 0.909 ns.
     - sign-off's goals check; the run of that copy (run r35)
   * - 47
     - A new encoder stage would change the architecture and need its own review, the lane queues' free-entry rule and the rr_ready stall level derived again, and it reaches neither the ingress to encoder nor the descriptor classes.
     - low
     - No stage is added and release 1.2 changes no RTL. The descriptor paths were not made multicycle.
     - run r37 (no RTL change; sign-off's bench, mutants and equivalence)
   * - 48
     - The power risk lies in dynamic power, not leakage: leakage is 0.06 mW, but at run r35 the clock network rose from 2.94 to 3.49 mW, leaving 0.27 mW of room under the 40% quarter ratio at 909 ps.
     - medium
     - The power check runs at 909 ps and 833 ps on each layout, and the integration notes give both, by class and by unit.
     - make check-power and make check-power GRADE=1200mhz (runs r35 to r37)
   * - 49
     - Sign-off anchors the hold budget of scan_in[7] to one register (desc_scale_x[6], 209.1 ps) and the class report to another (node_index[10], 212.7 ps), so the true hold gap there is 5.0 ps, not the 1.5 ps that run r34 gave.
     - medium
     - The 15 ps ECO hold margin covered it (row 40). Release 1.3's ECO keeps 7 ps, which covers the measured gap (rows 52 and 57).
     - run r34; sign-off's hold check at FF
   * - 50
     - Two failing classes hinge on a weak last stage: the SRAM input's AO221x1 drives 12.2 fF at 157 ps slew, and a clock gate's ENA has 98 ps slew from an OAI21x1, while the gate itself stays ICGx1 RVT.
     - low
     - The layout built at 833 ps meets both classes. Which drivers its repair resized was not looked at, and the clock gate cell is left as synthesis has it.
     - sign-off's slack check at 833 ps, run r37
   * - 51
     - The integration notes named the stitching report of placement (build/place/stitch.txt) and the specification still had the chains stitched by location, while the clock tree stage stitches them again: chain 1 of the placement report starts at u_histogram.accumulator[304] and has 1,875 flops, chain 1 of the final layout starts at u_encode.stage1_small[140] and has 1,874. Patterns built from the named report would miss on every chain.
     - medium
     - Both documents name the clock tree stage's report (build/cts/kookaburra.stitch.txt) and describe the stitch in the tree's order. The scan shift check reads that report.
     - make check-chains and make check-scan (run r44)
   * - 52
     - The 7 ps ECO hold margin rested on a comparison of the ends that the layout tool read under 40 ps only. 279 ends under 40 ps at sign-off were never compared, 34 of them SRAM inputs, the lowest g_macro[2]/wd_in[18] at 35.3 ps, and the SRAM clock advance changes the very clocking on which the gap was measured.
     - medium
     - Each stage's hold report now reaches 100 ps, and the gap was measured again end by end on the release 1.3 layout against its own sign-off, in both modes at FF, with no end left out: it grows with the path, up to 9.9 ps at child memory 3's write data with 86 ps of slack, but at the 982 ends that the layout tool reads under 20 ps it is at most 3.1 ps (4.8 ps under 40 ps). The 7 ps margin therefore leaves at least 3.9 ps at sign-off for an end that the ECO leaves at its margin, and is kept.
     - run r44 (sign-off's per-end hold against build/route/eco.after.hold_slacks.txt)
   * - 53
     - The structural check of the chains (one clock each, no end on a synchronizer's first stage, every scan flop once) ran only on the placed layout, whose chains the clock tree stage replaces.
     - low
     - make check-chains runs that walk on the final layout and holds the chains' lengths to the clock tree stage's report. Its fault case, the chains of placement against that report, fails.
     - make check-chains and check-chains-fault (run r44)
   * - 54
     - The pass kind, and with it both isolation terms, changes during SETUP, ahead of pass_start, so enc_data falls from the last centroid sector to 0 as sort pass 1 begins, and prim_data from the last primitive to 0 as an encode pass follows a tree pass. The monitor's window opens two cycles after pass_start and never counts that change, while the specification said that every input holds still.
     - low
     - The specification states the one change at the boundary (one cycle a pass), and the monitor's comment says why its window leaves it out.
     - make check-isolation (run r44)
   * - 55
     - The specification said that each write-gated APB register loads whenever its clock runs, but the five 44-bit base addresses are written as LO and HI words through one gate, so 220 of the 434 flops keep a word-select multiplexer.
     - low
     - The specification says so. A gate for each half would change the RTL again for about 220 multiplexers and is not taken.
     - synthesis cell report (build/synth)
   * - 56
     - Figures did not add up: the record gave 2,648 ends where its table sums to 2,675 end pins, the clock tree script 2,017 scan inputs and 5,185 cells where the record has 2,025 and 5,184, 5,334 BUFx2 where there are 5,339, and 0.216 mW for the APB registers where the specification has 0.206.
     - low
     - Corrected: the repair counts 2,648 endpoints and the report 2,675 end pins; the APB registers drew 0.206 mW in idle and 0.216 mW in the sort window.
     - run r40's record
   * - 57
     - Rows 41 and 49: the layout tool times an output's budget against the reference register's early arrival, as a capture clock, and credits pessimism removal on the shared clock path, while sign-off takes the reference's late arrival, from the data path's side, with no credit. At SS the reference's early and late arrivals differ by 62.4 ps, which with the credit (13.7 to 33.9 ps) and extraction (up to 17 ps) makes the 30 to 70 ps by which the layout tool reads st*_req, st*_valid, rr_ready and scan_out worse. Both tools launch inputs from the reference's early arrival without credit, and differ there by extraction only: the layout tool reads input hold up to 4.7 ps better at SS and 4.1 ps at FF. Row 49's 5.0 ps at scan_in[7] is 1.7 ps on the release 1.2 layout.
     - medium
     - The layout's repair needs no margin of its own at the outputs, where it errs by 30 ps or more (11 ps at pclk outputs) on the safe side and only pays in cells. The input ports' hold gap, at most 4.7 ps, lies inside the ECO's hold margin of 7 ps.
     - the comparison of the layout tool's and sign-off's port slacks on the release 1.2 layout (run r40); sign-off's slack check at both periods (run r44)
   * - 58
     - Reach: 855 flops in 35 registers lay more than the plan's 20 µm from a group (worst 54.2 µm, u_tree.g_plane[2].u_plane.added_mantissa[8]). The spares stage dropped a grid point wherever its test box touched any fixed cell, so four points fell on row-end caps or a tap, and the 10 µm placement tolerance was left out of the covering argument (18.62 + 10 = 28.6 µm).
     - medium
     - A point is dropped only on a macro, its halo or a channel, and a group is placed around taps and caps within 2 µm. The pitch keeps the grid's radius (a + b) / 2, the tolerance and 1 µm for legalization inside 20 µm, groups are added at the centre of flops still out of reach, and u_tree and u_ingress count their control registers. The worst flop of run r49 lies 17.4 µm from a group.
     - make check-spares, which holds every flop of the routed layout within 20 µm of a group, and check-spares-fault, which drops one group (run r49)
   * - 59
     - A group could not build a plausible flop fix, such as a fifth bit of u_tree.close_count with reset and enable (4 NOR-type gates, 3 INV, 1 NAND2, 1 XOR2), and had no high tie, so its OAI21 could not stand in as a NOR.
     - low
     - Each group has a TIEHI, a third NOR2 and a third INV. With the AOI21 and OAI21 on the high tie it holds five NOR-type gates. The spares take 136.2 µm², paid for by the floorplan's expected hold buffers, which fall from 1,600 to 1,350 (1,302 placed).
     - make check-spares (tie outputs open) and the floorplan's core check (run r49)
   * - 60
     - Spare flops were stitched spare to spare across groups: 32 of 96 QN-to-SI hops exceeded 20 µm (longest 58.5 µm), so a used spare flop's QN carried about 10 fF of scan wire.
     - low
     - Each spare flop is stitched in front of its nearest flop of the design, so its QN reaches only that flop's scan input: 2 of 138 hops exceed 20 µm, the longest 38.8 µm. A fix takes a spare flop's QN into the function through the group's BUFx2.
     - the clock tree stage's stitch report, and sign-off's shift hold (run r49)
   * - 61
     - The control-flop table of the specification (u_histogram 52, u_scatter 25) disagreed with the spares stage's report (63, 29).
     - low
     - The table is taken from the stage's report of run r49.
     - place/spares.txt of run r49
   * - 62
     - Quarter load drew 40.16% of the sort window, over its limit of 40%. Each of the 50 groups had its own clock gate, and the tree builder gave 45 of them a leaf buffer (0.141 mW at quarter load).
     - medium
     - One spare clock gate for each unit region, behind the unit's gate, clocks every spare flop of the region, and the tree behind it switches only in reset and shift. Quarter load draws 38.75% at 1.1 GHz and 38.69% at 1.2 GHz.
     - make check-power at both grades (run r49)
   * - 63
     - The ECO plan's apply stage removed the whole wiring of every changed net and routed it again on M2 and M3, while the sign-off configurations held V3 to M9 frozen. A net that only gains a load would lose its wiring above M3. In this patch's cone the net of pass_start runs 122.6 µm on M1 to M7, and others also reach M7.
     - high
     - A net whose pins are unchanged keeps its wiring. A net that only gains pins keeps it too, and each new pin is joined by a branch on M2 and M3 to the net's nearest piece on those layers. A net that loses a pin is routed again whole, which the specification states as a limit of the method. make eco-layers compares every layer with the base's DEF and stops when a layer that the sign-off configurations list as frozen has changed.
     - sign-off's frozen check of the revision's configurations, make eco-layers, and eco-layers-fault, which must fail on M2 (run r51: M1, V1, M2, V2 and M3 changed, V3 to M9 unchanged, frozen 18 of 18 items)
   * - 64
     - The patch's equivalence proof holds scan_en and test_mode at 0, takes scan_out off and drops the spares that the patch leaves unused. A patch that miswired the SI or SE of a spare flop that it uses, or the SE of that flop's clock gate, would pass it.
     - medium
     - make eco-checks runs the scan shift simulation through every chain of the revision's routed netlist and walks its chains flop by flop against the base's order (CHAINS_BASE). Its fault case swaps the names of two spare flops and must fail the chain order.
     - make eco-checks and eco-checks-faults at both grades (run r51: the chains equal the base's flop by flop, 14,019 flops)
   * - 65
     - The floorplan check could not pass the derivative. It read only the base's settings, so it expected a die 133.92 µm tall with equal margins, a core top 0.54 µm too high for the flush test, an aspect of 1.5 to 1.7 (the slot gives 1.83), utilization within 0.59, and every SRAM on the north edge. The plan did not state the slot's departures from the base's aspect and 53% utilization.
     - high
     - The check reads the derivative's settings after the base's, holds its die to the slot exactly and its utilization to its own target, and takes each macro's edge from the settings. A fault raises the derivative's die to the base's height. The specification states both departures as set by the slot.
     - make compact-checks on the routed derivative (run r58), and compact-checks with compact-checks-faults from a clean checkout (run r59)
   * - 66
     - Horizontal routing already bound the base (all 109 congestion markers horizontal, 112 edges over the adjusted capacity), and the lower core loses 15% of the horizontal tracks while the west-to-east demand stays. The plan set no acceptance figure for congestion.
     - medium
     - Each floorplan was judged at global route by its edges over the adjusted capacity and a map of them in 20 µm tiles, with the worst setup and hold, and only the best was routed. Floorplan C left 1,410 edges against A's 2,510 and B's 3,256, and routed clean.
     - runs r55 to r57
   * - 67
     - The plan raised the placement density to 0.68 from the core's expected utilization, but the density is of cells over the free area. The derivative's cells need 0.65 of it, which left 2.7 points of room where the base had 10.
     - medium
     - The density is 0.75, which keeps about the base's ratio of density to need (0.62 to 0.52).
     - global placement's minimum feasible density in runs r55 to r57 (0.654 in C)
   * - 68
     - The SRAM clock advance (children 2 and 3), the SRAM clock delay and the two hold cells behind each west data input were measured on the base's placement, and the derivative moves the SRAMs and the west pins.
     - medium
     - Floorplan C keeps the child SRAMs where the base has them, 19.4 µm lower. Its clock tree puts every SRAM within 23.3 ps of its target, and only 7 SRAM inputs were under the hold margin before repair (22 hold cells), so the three values were kept. The west inputs took 1,392 hold cells against the base's 942.
     - the clock tree stage's SRAM report and the hold-repair report of run r57
   * - 69
     - The spare budget had no room for a 70th group (136.2 of 138 µm² used, 1.954 µm² a group), and the plan gave no expected count for the denser core.
     - low
     - Each floorplan's count was read from the spares stage: 58, 59 and 57 groups. C takes 112.7 µm², so the budget stands.
     - place/spares.txt of runs r55 to r57; make check-spares on the derivative (run r58)
   * - 70
     - The plan's drop argument kept the base's estimate, though each feed point carries about the same current over 15% less core, and it did not say that the feed rows lie 9.45 µm lower against the south edge than the base's.
     - medium
     - The estimate rises with the current density, from 4.8 to about 5.6 mV of 21 mV. The specification and the integration notes give the derivative's feed rows.
     - sign-off's drop analysis of the derivative (run r58)
   * - 71
     - Floorplan B's costs were not named: the tree group stretched over 155 µm, and the bounds SRAM and histogram pair moved east beside 162 of the 456 east pins.
     - low
     - The specification names them, and B was rejected at global route for the congestion of the band under them.
     - run r56
   * - 72
     - Floorplan C breaks the base's rule that SRAMs stand on the north edge, and the plan's figures for the south pins near the pair were wrong (the APB, scan and test pins span 104.2 to 116.7 µm, and rst_n, presetn, scan_en and test_mode lie at 122.2 to 125.4 µm). The pair's origin came out 2.1599999999999966 µm before rounding.
     - low
     - The specification states the departure and the pins' places, 9.4 µm clear of the pair's halo. A pair on the south edge is placed at the core's bottom edge directly.
     - the floorplan check on the derivative (run r58), which takes the pair's edge from the settings
   * - 73
     - The targets did not show the base's small margins (u_tree 0.058 and u_encode 0.055 of 0.060 mW, quarter load 38.75% of 40%, 1,302 hold cells against 1,350 counted), nor which of run r53's fixes the derivative takes, nor an estimate against the 3,500 hold cells.
     - medium
     - The specification gives the margins and takes the hold count of the first routed layout into the floorplan (1,700). Run r53 traced the margins to the netlist changed by the revision ties, to the spare flops' scan hops and to how the breakdown charges shared inverters.
     - make check-power, check-unit-power and hold-repair-report on the derivative (runs r57 and r58)
   * - 74
     - Arithmetic and text: the floorplan's stop point, the cell area before and after scan growth, the pin rule that describes few of the pins, the pin file's typed constants, the targets that left out the sort goals, the power goal and the views check, and the space above the pair after its halo.
     - low
     - Each is corrected in the specification's section on the derivative. The pin file's scale and edges stay in its make rule.
     - reading of the revised section
   * - 75
     - Every register-file floorplan left more edges over global route's adjusted capacity than release 1.5's floorplan C, and the plan gave no figure for it.
     - high
     - Five floorplans were judged at global route with their maps beside C's. None had fewer edges; the register files spread the tree group's pins over three channels, and the band under the second pair and the bounds channel carries the rest. Every edge kept free tracks, and the chosen floorplan routed clean. The specification and the README say that the derivative does not improve the congestion, and why.
     - run r62
   * - 76
     - The histogram pair's place rule put it 4.3 µm east of the bounds SRAM, so every west-to-east wire had to pass between the pair's top and the bounds SRAM's bottom.
     - high
     - The pair stands at 0.81 of the width, 15.2 µm east of the bounds SRAM, as floorplan C's stands 15.4 µm east. The hot tile at 140 µm fell from 461 to 198 tracks over.
     - run r62 (R4, R5)
   * - 77
     - The register files were not set on the routing grid, and the first route left 314 violations at one file's pin edge, between its pins and its own M4 straps.
     - high
     - Each file is set so that the first M5 track inside its pin edge stands where it stood for the two files that routed clean (0.018 µm in for MY, 0.030 µm for R0). The layout routed with no violation.
     - run r62 (R5), sign-off's routing and drc (run r63)
   * - 78
     - The port gates hang on an early net of the tree builder's unit tree, so their enables are timed about 200 ps before the flops' clock, and child_enable is combinational.
     - medium
     - The clock gate checks pass in sign-off at both grades. The worst gate enable is among the ends that the slack report lists.
     - sign-off's slack and clocks (run r63), the 1.2 GHz probe (run r63)
   * - 79
     - The SRAM clock advance was inherited from release 1.5's stacked children, the record and a commit message gave two arrivals, and no earlier net was left for a larger advance.
     - medium
     - The port gate takes its register files' mean advance (15 ps), or an advance of its own in the settings. The stage records each gate's net and error, and the clock pins' arrivals were read from the tree: 429.6 ps against 430.2 ps in R1, and within 27.9 ps of the target in R5, whose write inputs of children 2 and 3 (110 pins) were under the hold margin before repair. No advance of its own was set.
     - run r62, the clock tree stage's SRAM report
   * - 80
     - The utilization gain is only macro area; the second channel and the longer halos leave fewer free rows.
     - medium
     - The record gives the cells' need of the free area (0.659 against 0.654) beside the utilization, and placement's density of 0.75 was kept.
     - run r62
   * - 81
     - The 256 write-mask pins are tied, and the layout gives each a tie cell in the child channels; the plan did not count them.
     - low
     - The derivative has 260 more TIEHIx1 cells than release 1.5 (325 against 65), in the channels. Sign-off's constrained and electrical checks pass with them.
     - run r62, sign-off (run r63)
   * - 82
     - The specification's clock gating section said the reset is ORed into every gate; the read data's hold between reads, the write before a read in the next cycle and the typical-only Liberty were not stated as the reasons they are.
     - medium
     - The clock gating section excepts the port gates. The register-file section gives the reasons, and the register files take the SRAMs' wider derate (10% each way) for their typical-only view, after sign-off's sdc check failed the 5% of the first sign-off.
     - sign-off's sdc (run r63)
   * - 83
     - The collision test can fire only when forced, and it ran outside CI.
     - low
     - make ci runs it with the derivative's model tests. It guards later edits to the wrapper.
     - make ci
   * - 84
     - Figures to correct: 210 signal pins, not 212; the hold and spare budgets were not the derivative's own; a run number was missing.
     - low
     - Corrected in the specification with the derivative's figures (1,498 hold cells, 61 spare groups in 120.5 µm²).
     - run r62
   * - 85
     - The views, the integration notes and a drop figure for the register files' fewer supply stacks were missing.
     - medium
     - views/compact_rf/ holds the committed models, the integration notes give the memories, spares, feed points and pins, and the drop is measured by sign-off's own check on a copy of the configuration, since the locked limits stop it on the configuration itself.
     - sign-off's rebuilt (run r63), make compact-rf-power-probe (run r63)
