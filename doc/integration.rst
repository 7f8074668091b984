================================
Kookaburra-BVH integration notes
================================

One ``kookaburra`` macro sits in each of the eight memory partitions. The
copies never talk to each other. A build is run by the driver, which starts
the same pass in every partition that takes part, waits for all of them, and
fences memory before the next pass. The read engine of each partition feeds
its unit, and the unit's requests go to the partition's memory like any
other client's. Ports, registers and formats are specified in the
Kookaburra-BVH interface specification.

Memory layout
=============

The driver places the following regions so that none overlaps another.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Region
     - Size
     - Alignment and use
   * - key array (key_base)
     - 8·N bytes
     - 8 bytes. Keys after encode and after every even sort pass.
   * - alternate array (alt_base)
     - 8·N bytes
     - 8 bytes. Keys after every odd sort pass.
   * - histogram tables (table_base)
     - 3 × 1,024 bytes, of which the first 512 of each are used
     - 32 bytes. Three tables that rotate by pass.
   * - level counters (counter_base)
     - 16 × 8 bytes
     - 8 bytes. One counter a tree level, shared by all partitions.
   * - node pool (node_base)
     - 128 bytes a node
     - 128 bytes. Nodes of every partition's subtree.

Each level counter runs through a range of node indices of its own, so that
no index is taken twice. A node has at least two children, so a level holds
at most floor(N/2) nodes of the build, and each partition can leave up to two
chunks of a level unused. A level's range is therefore

   R = floor(N/2) + 2·P·chunk_nodes

node indices, level L's range starts at the pool's first free index plus L·R,
and the pool holds 16·R nodes. Where the tree pass may be rerun by one
partition with the counters as they are (section Recovery after a core
reset), each range must also hold that rerun, floor(S/2) + 2·chunk_nodes
more. The unit does not check alignment, overlap or the ranges.

The scale of each axis is chosen by the driver. The largest s with
(max − min)·2^s < 1024 uses the full 10 bits without clamping.

Running a build
===============

Every partition p of the P taking part gets the same descriptor except for
p. A partition whose block is empty still runs every pass, because it zeroes
its share of the tables and reads the table sectors of each sort pass like
the others.

1. Read STATUS in every partition and wait for core_ready.
2. Write the descriptor (N, S, PART, CHUNK, the five bases, the scene minimum
   and SCALE).
3. Zero table 1 where section Table zeroing asks for it, and set the counter
   of level L (0 to 15) to the pool's first free index plus L·R, with
   R = floor(N/2) + 2·P·chunk_nodes (section Memory layout).
4. Encode. Set up each read engine for the encode stream, write START = 0 in
   every partition, wait until all show done, and fence memory.
5. Sort. For k = 1 to 8, set up the read engines for pass k, write START = k,
   wait until all show done, and fence memory.
6. Tree. Set up the read engines for the tree stream, write START = 9, wait
   until all show done, and fence memory.
7. Join the roots (see below).

A partition shows done when every request of the pass has transferred on its
lanes, and not when the memory has applied them, so the fence after each
barrier is what makes one pass's stores and adds visible to the next pass's
reads. The descriptor stays in the registers for the whole build and need
not be written again between passes. The passes must be started in the order
above.

Barriers and fences
-------------------

Every barrier is in software. No partition may start pass k+1 before all P
have finished pass k and the fence has completed, because pass k+1 reads the
table that all partitions added into in pass k, and its key stream comes from
the array that all partitions scattered into. The barrier also keeps a
partition's late zero store of pass k away from another partition's first
adds of pass k+1 into the same table.

ID and revisions
----------------

ID (offset 0x000) names the block, its base-layer issue and its metal
revision. The driver reads it in every partition before the first build.

.. list-table:: Fields of ID
   :header-rows: 1
   :widths: 24 12 64

   * - Field
     - Bits
     - Value
   * - block code
     - [31:16]
     - 0x4B42
   * - base-layer issue
     - [15:8]
     - 0x00, the base layers of release 1.4 and every metal revision made on them;
       0x01, the compact derivative's base layers (release 1.5);
       0x02, the register-file derivative's base layers (release 1.6);
       0x03, the full-size base layers of release 1.7 and every metal revision made on them;
       0x04, the compact derivative's base layers (release 1.7);
       0x05, the register-file derivative's base layers (release 1.7)
   * - metal revision
     - [7:0]
     - 0x01 in release 1.4 and every earlier release, 0x02 in release 1.4.1;
       0x01 in releases 1.5 and 1.6;
       0x01 on the base layers of issue 0x03, 0x02 in release 1.7's full-size block;
       0x01 in release 1.7's derivatives

Release 1.7 has new base layers in every configuration. Its full-size block,
at both grades, is revision 0x02 of issue 0x03 (ID 0x4B42_0302), made by the
same metal change as release 1.4.1. Its compact derivative (ID 0x4B42_0401)
has the same function on base layers of its own in a lower outline (section
Compact derivative), and its register-file derivative (ID 0x4B42_0501) the
same function and outline with register files for the child memories
(section Register-file derivative). A driver treats issues 0x01, 0x02, 0x04 and
0x05, and revision 0x02 of issue 0x03, as it treats revision 0x02 of issue
0x00: pass 8 zeroes its share of table 1. Revision 0x01 of issue 0x03
(0x4B42_0301) behaves as 0x4B42_0001.

Base layers and the metal revisions made on them share the pins and the
abstract (releases 1.4 and 1.4.1 on issue 0x00, 0x4B42_0301 and release 1.7's
0x4B42_0302 on issue 0x03), so a partition built around one takes the other
without change, and only the driver needs to tell them apart. They differ in
pass 8 alone (section Table zeroing). A driver that reads an ID it does not
know zeroes table 1 before every build, as for 0x4B42_0001, which is safe
under every ID.

Table zeroing
-------------

Each of the three tables must be zero before the pass that adds into it.
During pass k (k = 0 to 7) partition p zeroes every sector c (0 to 15) of
table (k+2) mod 3 with c mod P = p, so the P partitions together zero the
whole table. Empty blocks take their share too. Who zeroes table 1, which
the encode pass adds into, depends on the revision.

.. list-table:: Table 1 between builds
   :header-rows: 1
   :widths: 16 12 30 42

   * - ID
     - Release
     - Pass 8
     - The driver zeroes table 1
   * - 0x4B42_0001
     - 1.4
     - adds nothing and zeroes nothing, so table 1 keeps the counts added in pass 6
     - before every build
   * - 0x4B42_0002
     - 1.4.1
     - zeroes its share of table 1, so a complete build leaves table 1 zero
     - before the first build after power-up, after an aborted build or a core reset, and before the first build at a new table_base
   * - 0x4B42_0101, 0x4B42_0201
     - 1.5, 1.6
     - as 0x4B42_0002
     - as 0x4B42_0002
   * - 0x4B42_0301
     - base layers of 1.7
     - as 0x4B42_0001
     - as 0x4B42_0001
   * - 0x4B42_0302, 0x4B42_0401, 0x4B42_0501
     - 1.7
     - as 0x4B42_0002
     - as 0x4B42_0002

A build is complete once pass 8 has finished in every partition and the
fence after it has completed. The tree pass does not touch the tables. A
build that stops before pass 8 may leave table 1 holding counts, and the driver
must then zero it as after an aborted build. Where the partitions of a build
read different revisions, the driver zeroes table 1 before every build.

Counters and chunks
-------------------

The tree pass takes node indices in chunks of chunk_nodes from the counter
of each level, with a FADD64 whose return comes back on the read-return port.
The driver sets the counters before the tree pass and does not touch them
while it runs. A small chunk_nodes keeps the pool small but makes closes wait
for returns more often, and a chunk of 1 is legal. chunk_nodes = 0 is refused
for the tree pass.

Joining the roots
-----------------

After the tree pass each partition with a non-empty block reports a root in
ROOT_REF and the root bounds, with root_valid set. The roots cover the blocks
in order, and so contiguous ranges of the Morton order. The driver writes one
top node over them in the node format of the interface specification, with
the roots as children in block order. A root may be a leaf (bit 63 set) when
its block holds one primitive. With a single non-empty block its root is the
root of the hierarchy.

Read-engine streams
===================

Each pass streams the sectors below in order, one transfer each. An empty
block (L = 0) takes only the table sectors of the sort passes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pass
     - Sectors, in order
   * - 0
     - ceil(L/2) centroid sectors, sector j holding centroids p·S + 2j and p·S + 2j + 1
   * - k = 1 to 8
     - the 16 sectors of table k mod 3 in bin order 0 to 15, then ceil(L/4) key sectors holding positions p·S to p·S + L − 1 of key_base (k odd) or alt_base (k even)
   * - 9
     - L primitive sectors, sector j holding the box of the primitive named by key p·S + j of the sorted array at key_base, followed by that key

The slots past the end of a block in its last sector may hold anything. The
read engine must also deliver the fetch-and-add returns of the tree pass on
the same port, by the source rules of the interface specification. Each
return is presented for one cycle and ahead of any waiting data sector, and
a data sector is withdrawn in its favour when necessary.

Recovery after a core reset
===========================

A core reset aborts the running pass. Requests that had transferred before
the reset remain in memory, and so does a fetch-and-add that is still on its
way. The unit cannot tell an old return from a new one, so the driver
recovers as follows.

1. Wait until STATUS shows core_ready in the reset partition.
2. Fence memory, so that every earlier request has been applied and every
   earlier fetch-and-add return has been delivered or discarded before any
   START. A return that arrives after the reset with nothing outstanding is
   dropped and counted in STRAY_RETURNS.
3. Rerun the build in every partition from the encode pass, with table 1
   zeroed and the level counters set as in section Running a build. A rerun
   of the aborted pass alone would add its counts into the next table a
   second time, since part of the aborted pass's adds are already there.

An APB reset leaves a running pass alone. START is refused while
core_active reads 1, so after an APB reset the driver waits until
core_active reads 0, then writes the descriptor again and goes on with the
next pass. A tree pass that was running has written its nodes but lost its
root registers, so it must be run again. Either that partition reruns it
alone with the counters as they are, which takes fresh chunks and leaves its
first nodes unused in the pool (section Memory layout gives the room this
needs), or every partition reruns it with the counters set again.

Clocks, resets and test pins
============================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Connection
   * - clk
     - the partition's L2 clock, 1.1 GHz, or 1.2 GHz in the 1.2 GHz grade. In shift mode 100 MHz.
   * - pclk
     - the APB clock, 200 MHz, asynchronous to clk. In shift mode 100 MHz.
   * - rst_n
     - core reset, active low, asynchronous. It is synchronized inside and takes effect when it is low for at least one clk period.
   * - presetn
     - APB reset, active low, asynchronous, synchronized inside
   * - irq
     - the partition's interrupt input, a level
   * - scan_en
     - 0 in functional mode. Shift enable and clock-gate test enable in test.
   * - test_mode
     - 0 in functional mode, 1 in test, where the reset ports act directly
   * - scan_in, scan_out
     - the chip's scan network, see Scan below

The two resets are independent, and each clears only its own clock domain.
Each port reaches its domain two rising edges of the domain's clock after it
changes, at assertion and at release. The interface specification gives the
full behaviour. What the partition sees of each reset alone is summarized
below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - At the ports
     - The driver
   * - rst_n
     - rr_ready and every stK_valid fall with the domain reset, the lane queues are emptied and an outstanding fetch-and-add is forgotten. Requests that had transferred stay in memory. APB stays usable. The core keeps the results of the last pass that ended in it, so a pass that ended just before the reset shows either done with its own results or aborted. After release the core clears both histogram SRAMs (256 clk cycles) before STATUS shows core_ready.
     - recovers as in Recovery after a core reset. While rst_n is low and for two clk edges after it rises, the read engine must expect no sector to be taken and must discard any return it presents.
   * - presetn
     - pready is low during the reset and for one pclk cycle after it, and the registers return to their reset values. A running pass goes on to its end on the read-return and request ports, but its completion, results and interrupt are not recorded.
     - waits until core_active reads 0, because START is refused until then, and then writes the descriptor again and goes on with the next pass

Scan
----

Full scan uses eight chains, and no chain changes clock. Chain 0 holds the
pclk flip-flops and runs from scan_in[0] to scan_out[0]. Chains 1 to 7 hold
the core's flip-flops, balanced in length, and chain K runs from scan_in[K]
to scan_out[K]. The chains follow the clock tree, so their order and lengths
are given by the clock tree stage's stitching report of each build
(build/cts/kookaburra.stitch.txt), which ``make check-chains`` holds to the
final layout. In shift mode scan_en and test_mode are high, both
clocks run at 10 ns, and every scan port has 2.0 ns outside the unit in and
out. scan_en also opens every clock gate, and test_mode takes the domain
resets straight from rst_n and presetn. In functional mode both pins must be
held low.

Speed grades
============

The same layout, abstract and timing models serve two speed grades. A
partition chooses the grade by the clock that it gives the unit, and takes the
matching constraints and figures below. Nothing else changes between the grades:
the port budgets in ps, the corners, derates and uncertainty, the pins and
their positions, and every mode but the core period.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - clk period
     - 909 ps
     - 833 ps
   * - bound on rst_n and on the clk and pclk crossings
     - 909 ps
     - 833 ps
   * - unit constraints, functional and shift modes
     - build/eco/views/kookaburra_func.sdc, kookaburra_shift.sdc
     - build/eco/views/kookaburra_func_1200mhz.sdc, kookaburra_shift_1200mhz.sdc
   * - ``CORE_PERIOD`` for the project's own constraints
     - unset, or 909
     - 833
   * - sign-off configuration (base layers in brackets)
     - signoff/kookaburra_eco.toml (kookaburra.toml)
     - signoff/kookaburra_eco_1200mhz.toml (kookaburra_1200mhz.toml)
   * - own checks
     - ``make eco-checks`` (``make checks``)
     - the same with ``GRADE=1200mhz``, into build/eco/checks_1200mhz (build/checks_1200mhz)

The timing models are written once, from the 1.1 GHz grade's functional and
shift constraints. Their arcs do not depend on the period, and the clock's
minimum period in the SS model (814 ps) lies within both periods, so a
partition reads the same models at either grade with its own clock.

Timing at the ports
===================

The budgets count from the mean clock arrival at the unit's port registers.
The partition must meet the outside share with a driver at least as strong
as a BUFx2 and at most 10 fF on each output, or time the boundary again.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Ports
     - Clock
     - Outside the unit
   * - rr_valid, rr_data, rr_atomic
     - clk
     - at most 410 ps from the clock to the pin
   * - rr_ready
     - clk
     - at most 410 ps from the pin to the read engine's register
   * - stK_valid, stK_req
     - clk
     - at most 365 ps from the pin to the lane's register
   * - stK_ready
     - clk
     - at most 365 ps from the clock to the pin
   * - APB and irq
     - pclk
     - 2.0 ns in and out
   * - all ports in shift mode
     - 10 ns
     - 2.0 ns in and out

The minimum delay outside is taken as zero, so the partition needs no hold
margin of its own at these pins.

Key latency and the scatter loop
--------------------------------

A key sector that transfers on the west port at a clk edge t presents its
first request on the east lanes at edge t+5 when the lane queues are empty,
inside the partition's store-ordering window of 6 cycles. The five register
stages are the ingress data register, the scatter decode, the element index,
the request and the head of the lane queue. The scatter loop, in which each
bin pointer adds the keys of its bin every cycle, closes in one cycle.

``make latency-report`` takes these figures from the routed layout and its
extracted parasitics. It finds the key path in the timing graph by counting
register stages from the rr_* inputs until a request lane output is reached,
and gives the setup slack at the registers of each stage at SS. The loop's
slack is given at SS and FF.

.. list-table:: Key path and loop on the signed-off layout at each grade's period (make latency-report and make latency-report GRADE=1200mhz, run r46)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - key latency, read-return input to request lane output
     - 5 cycles (at most 6)
     - 5 cycles (at most 6)
   * - stage 1, ingress data register, slack at SS
     - 156.9 ps
     - 80.9 ps
   * - stage 2, scatter decode, slack at SS
     - 148.0 ps
     - 72.0 ps
   * - stage 3, element index, slack at SS
     - 109.3 ps
     - 33.3 ps
   * - stage 4, request, slack at SS
     - 123.9 ps
     - 47.9 ps
   * - stage 5, lane queue head, slack at SS
     - 87.5 ps
     - 11.5 ps
   * - lane outputs, slack at SS
     - 216.6 ps
     - 140.6 ps
   * - scatter loop, setup slack at SS and FF
     - 112.6 ps, 463.8 ps
     - 36.6 ps, 387.8 ps
   * - scatter loop, hold slack at SS and FF
     - 91.3 ps, 40.5 ps
     - 91.3 ps, 40.5 ps

Hand-off views
==============

``make views`` writes the views from the final layout. The constraints of
each mode are written by a session that reads the final layout, both
corners and both modes as the final stage does, so every port budget names
the register whose clock arrival it counts from and the file reads no other
file. Each set of parasitics and each timing model is written in a session
of its own, with only that corner's libraries loaded, so that no corner's
figures leak into another's. The timing models are written from the mode's
hand-off constraints without their driving cells. The abstract and the six
timing models are also kept in views/ for the full-size block's metal
revision (``make eco-views-commit``), in views/base_layers/ for its base
layers (``make views-commit``, with the generated tables of this document) and
in views/compact/ and views/compact_rf/ for the two derivatives (``make
compact-views-commit``). Sign-off's rebuilt check holds each committed copy
equal to a fresh build. The other views stay in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 28 36

   * - View
     - Mode
     - Corner
     - File
     - Checked by
   * - abstract
     - all
     - all
     - views/kookaburra.lef
     - check-views, against the final DEF. Sign-off's rebuilt check.
   * - timing models
     - func
     - SS, TT, FF
     - views/kookaburra_ss.lib, kookaburra_tt.lib, kookaburra_ff.lib
     - check-views, against the functional constraints, and at SS and FF against the reset paths of the hand-off session. Sign-off's rebuilt check.
   * - timing models
     - shift
     - SS, TT, FF
     - views/kookaburra_shift_ss.lib, kookaburra_shift_tt.lib, kookaburra_shift_ff.lib
     - check-views, against the shift constraints. Sign-off's rebuilt check.
   * - constraints
     - func, shift
     - all
     - build/views/kookaburra_func.sdc, kookaburra_shift.sdc at 909 ps; kookaburra_func_1200mhz.sdc, kookaburra_shift_1200mhz.sdc at 833 ps
     - check-views at each grade, which reads each at SS and FF with the netlist and parasitics below and compares its worst setup and hold with the final layout's at that period (build/views/final_timing.txt and final_timing_1200mhz.txt)
   * - netlist
     - all
     - all
     - build/views/kookaburra.v
     - check-views' timing sessions, and the reset and power checks
   * - netlist with supplies
     - all
     - all
     - build/views/kookaburra.pg.v
     - none of the unit's checks. It serves LVS and supply connection at the partition, and holds every cell, filler and tap cells included.
   * - parasitics
     - all
     - SS, TT, FF
     - build/views/kookaburra_ss.spef, _tt, _ff
     - check-views' timing sessions (SS, FF) and check-power (TT); check-views also lists every driver that each corner leaves without parasitics (216 in run r32, all without a load: 210 nets of one pin and 6 outputs on no net) and fails on any other. The kit has one set of extraction rules, so the three files hold the same values.
   * - layout
     - all
     - all
     - build/final/kookaburra.gds
     - sign-off's DRC and LVS. The SRAMs are only their LEF outline and obstructions, because the kit has no layout for them.

The final stage writes the worst setup and hold slack of each mode at SS and
FF to build/final/kookaburra.timing.txt, beside the layout, on parasitics
extracted after the fillers. It is the reference for the hand-off
constraints.

Using the timing models
-----------------------

Every arc starts at the pin, because the models' constraints have no
driving cells. The setup and hold arcs already hold the unit's own
derates, and they leave out its clock uncertainty, which the partition
applies with its own. The clock-to-output arcs hold no derate, so the
partition's 5% cell derate goes on them as on any cell. The clock pins
carry the unit's insertion delay as clock tree arcs, which the partition's
tree allows for.

The functional models (library kookaburra_ss and so on) time the unit with
scan_en and test_mode low. The shift models (library kookaburra_shift_ss
and so on) time it with both high and both clocks at 10 ns, with 2.0 ns
outside the unit at every port. In both, scan_en and test_mode are pins
without arcs, and no arc starts from them, because the mode holds them at a
constant. The partition holds them at the same value by its own case
analysis in each mode. Chain 0 (scan_in[0], scan_out[0]) is timed against
pclk and chains 1 to 7 against clk.

Reset ports
-----------

rst_n and presetn are asynchronous. In functional mode each reaches only
the first stage of its synchronizer, which it must reach within one core
period (909 ps) counted without clock latency, and it has no hold relation
to the clock there. The functional models therefore have no hold arc at
these two ports. Their setup arc holds the unit's share of the period,
which is the delay from the port to the synchronizer plus that flop's setup
time, as a function of the transition at the port. The model writer leaves
out every exception with -to, so it would give each port a hold arc of about
the synchronizer's clock insertion and a setup arc counted from it.
flow/views.mk therefore removes the hold arcs and sets the setup tables to
the figure that the same session reports, and the first line of each
functional model says so.

The partition bounds its own share into each pin and drops hold there, for
example with the unit as u_kookaburra:

.. code-block:: tcl

   set_max_delay 909 -ignore_clock_latency -to [get_pins u_kookaburra/rst_n]
   set_false_path -hold -to [get_pins u_kookaburra/rst_n]
   set_max_delay 909 -ignore_clock_latency -to [get_pins u_kookaburra/presetn]
   set_false_path -hold -to [get_pins u_kookaburra/presetn]

The timer subtracts the model's setup figure from the 909 ps, and the
partition's path to the pin must fit in the rest.

.. list-table:: Setup figure of the reset ports at a transition of 0 ps, from the views of the signed-off layout (the 'reset bound' lines of each corner session, run r32)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Port
     - SS
     - TT
     - FF
   * - rst_n
     - 82.28 ps
     - 53.42 ps
     - 39.97 ps
   * - presetn
     - 76.13 ps
     - 48.41 ps
     - 36.98 ps

In shift mode test_mode takes the domain resets straight from rst_n and
presetn, so the shift models give them ordinary setup and hold arcs against
clk and pclk, and combinational arcs to rr_ready, the stK_valid outputs and
pready. Their hold exception into the synchronizer's first stage names an
inner pin too, so it reaches the model writer as a disabled check at that
flop's D pin, and the hold arcs come from the domain's flip-flops alone.

What the models leave out
-------------------------

* The clock-domain crossings inside the unit, which are bounded to one core
  period and do not reach a port.
* The SRAMs have a typical view only. The unit reads it at every corner with
  a 10% derate, so the models' figures for paths through an SRAM are
  estimates at SS and FF, and so is the minimum period where such a path
  sets it.
* paddr[1:0], which nothing reads, has no arcs.

Checks of the views
-------------------

``make check-views`` holds the views to the final layout, the constraints
and the final stage's timing, and prints each figure it checks. A check that
cannot be made fails, and so does a figure that is missing from a log.

* Abstract. Its size equals the die, every port is a pin on the edge and
  layer where the layout has it, M1 to M7 are obstructed over the whole
  outline, and the supply pins are the M9 straps with every feed point of
  the sign-off configuration on one of them.
* Timing models of each mode. Each is of its own corner (voltage,
  temperature, and clock-to-output and insertion falling from SS to TT to
  FF) and has its own library name. It holds every port with its arcs
  against the clock that the mode's constraints give, each clock's minimum
  period fits its period, and against every port budget the margin that the
  partition would see with the model is worked out, taking the model's own
  insertion delay for the outside registers and the constraints' driving
  cell and load. Every scan_in and scan_out pin is checked against the clock
  of its chain. The pins that the mode holds by case analysis have no arc.
* Reset ports of the functional models. They have no hold arc, their setup
  figure fits the bound of 909 ps, and the first line of the model says how
  it was set. At SS and FF the figure at the transition of the hand-off
  session equals that session's delay into the synchronizer within 1 ps.
* Hand-off constraints. They source no file and name no path of any
  machine, and their port budgets name their reference registers. Each mode
  is read at SS and at FF into a session of its own with only the hand-off
  netlist, the corner's parasitics and the kit's libraries of that corner,
  and its worst setup and hold slack must equal those of the final stage
  within 1 ps.

``make check-views-fault`` plants one fault in a copy of each kind of view
and requires the check to name it: a pin moved off its edge, a port missing
from a model, a hold arc put back on rst_n, a shift model without the arcs
of scan_out[3], functional constraints with a core clock of 900 ps, and
constraints that source a file or name a library by its path.

Pin map
=======

The read-return port sits on the west edge and the request lanes on the east
edge, both on M4. APB, clocks, resets and scan are on the south edge, on M5.
The north edge has no pins. Each signal pin is a 0.024 µm wide stub, 0.084
µm deep from the edge, and no pin lies within 2 µm of a corner. The pins
were placed with the final layout, so the bits of a bus are spread over the
span given below and interleaved with other signals. The abstract gives
every pin's exact shape.

The table is generated from the final DEF by scripts/pin_table.py
(``make pin-table``). Positions are the pin centres in µm from the
south-west corner of the die, x along the south edge and y along the west
and east edges.

.. pin table: generated by scripts/pin_table.py

.. list-table:: Signal pins, placed by the final layout
   :header-rows: 1
   :widths: 8 18 10 8 6 24

   * - Edge
     - Signals
     - Direction
     - Layer
     - Pins
     - Position (µm)
   * - west
     - rr_atomic
     - input
     - M4
     - 1
     - y = 31.020
   * - west
     - rr_valid
     - input
     - M4
     - 1
     - y = 31.116
   * - west
     - rr_ready
     - output
     - M4
     - 1
     - y = 31.212
   * - west
     - rr_data[255:0]
     - input
     - M4
     - 256
     - y = 34.092 to 63.852
   * - east
     - st3_req[111:0]
     - output
     - M4
     - 112
     - y = 31.692 to 104.268
   * - east
     - st2_req[111:0]
     - output
     - M4
     - 112
     - y = 39.852 to 109.836
   * - east
     - st1_req[111:0]
     - output
     - M4
     - 112
     - y = 45.708 to 78.348
   * - east
     - st3_valid
     - output
     - M4
     - 1
     - y = 55.020
   * - east
     - st0_req[111:0]
     - output
     - M4
     - 112
     - y = 57.708 to 84.876
   * - east
     - st2_valid
     - output
     - M4
     - 1
     - y = 65.100
   * - east
     - st2_ready
     - input
     - M4
     - 1
     - y = 65.196
   * - east
     - st1_valid
     - output
     - M4
     - 1
     - y = 65.292
   * - east
     - st0_valid
     - output
     - M4
     - 1
     - y = 65.388
   * - east
     - st3_ready
     - input
     - M4
     - 1
     - y = 65.580
   * - east
     - st1_ready
     - input
     - M4
     - 1
     - y = 66.636
   * - east
     - st0_ready
     - input
     - M4
     - 1
     - y = 67.980
   * - south
     - paddr[11:0]
     - input
     - M5
     - 12
     - x = 2.028 to 116.652
   * - south
     - scan_in[7:0]
     - input
     - M5
     - 8
     - x = 2.220 to 208.332
   * - south
     - clk
     - input
     - M5
     - 1
     - x = 67.404
   * - south
     - scan_out[7:0]
     - output
     - M5
     - 8
     - x = 104.172 to 108.588
   * - south
     - pwdata[31:0]
     - input
     - M5
     - 32
     - x = 108.684 to 115.020
   * - south
     - prdata[31:0]
     - output
     - M5
     - 32
     - x = 109.164 to 115.596
   * - south
     - pstrb[3:0]
     - input
     - M5
     - 4
     - x = 109.740 to 114.732
   * - south
     - penable
     - input
     - M5
     - 1
     - x = 113.580
   * - south
     - psel
     - input
     - M5
     - 1
     - x = 113.676
   * - south
     - pready
     - output
     - M5
     - 1
     - x = 113.772
   * - south
     - pslverr
     - output
     - M5
     - 1
     - x = 113.868
   * - south
     - pwrite
     - input
     - M5
     - 1
     - x = 114.252
   * - south
     - irq
     - output
     - M5
     - 1
     - x = 115.692
   * - south
     - pclk
     - input
     - M5
     - 1
     - x = 116.748
   * - south
     - scan_en
     - input
     - M5
     - 1
     - x = 122.220
   * - south
     - presetn
     - input
     - M5
     - 1
     - x = 124.524
   * - south
     - test_mode
     - input
     - M5
     - 1
     - x = 125.100
   * - south
     - rst_n
     - input
     - M5
     - 1
     - x = 125.388

.. end of pin table

Keep-outs
---------

The abstract obstructs the whole outline on every metal layer, M1 to M9.
The partition places nothing inside the outline and routes nothing across
it. Signals connect only at the edge pins, and the supply only at the
block's M9 straps. The partition's own M8 and M9 grid stops at the outline,
and the bumps over the block land on its M9 straps at the feed points given
under Supply.

Supply
======

VDD and VSS are pins on M9 only. They are the block's M9 straps, 1.12 µm
wide, one of each rail every 4.8 µm, running north and south over the whole
core. The M8 straps and the rails under them are inside the obstruction.

The block is fed at bump sites on a 50 µm pitch for each rail, the VSS
columns half a pitch from the VDD columns, and each site is moved in x onto
the nearest M9 strap of its rail. Each rail is fed at every pairing of its x
and y positions in the table below, which is generated with the pin table
from power.sources of signoff/kookaburra.toml, the points that sign-off's
drop analysis holds at the supply.

.. feed table: generated by scripts/pin_table.py

.. list-table:: Supply feed points
   :header-rows: 1
   :widths: 8 8 8 40 30

   * - Rail
     - Layer
     - Points
     - x (µm)
     - y (µm)
   * - VDD
     - M9
     - 15
     - 5.320, 53.320, 106.120, 154.120, 206.920
     - 16.960, 66.960, 116.960
   * - VSS
     - M9
     - 12
     - 31.960, 79.960, 127.960, 180.760
     - 16.960, 66.960, 116.960

.. end of feed table

The unit's own static drop stays within 3% of the supply on each rail
(21 mV at TT, 0.70 V), with these points held at the supply and the
power of sign-off's workload run (29.35 mW at 1.1 GHz and 30.32 mW at
1.2 GHz, of which 18.40 mW on the seven SRAMs). Any drop above the feed
points, in the bumps and the partition's grid, adds to it and must fit the
chip's budget outside the unit.

.. list-table:: Supply figures of the signed-off layout (sign-off's ir check of each configuration, run r46)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - static drop, VDD
     - 1.092% of the supply (7.65 mV, at child SRAM 2)
     - 1.097% of the supply (7.68 mV, at child SRAM 2)
   * - static drop, VSS
     - 1.161% of the supply (8.12 mV, at child SRAM 1)
     - 1.165% of the supply (8.15 mV, at child SRAM 1)

Power
=====

Standard-cell power is measured at TT (0.70 V, 25 C) on the routed netlist
with its parasitics, with the activity of the testbench's runs, at each
grade's clock (``make check-power``, and ``make check-power GRADE=1200mhz``,
which runs the testbench's clock at 833 ps). The SRAMs' power is what their
typical views give, so figures that include them are estimates.

.. list-table:: Power of release 1.3 (run r46) and release 1.4 (run r50), mW at TT
   :header-rows: 1
   :widths: 22 10 10 12 14 10 12 10

   * - Release, grade and window
     - Clock network
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - SRAMs
     - Ratio
   * - release 1.3, 1.1 GHz, sustained sort, 24,717.0 to 25,648.8 ns
     - 2.820
     - 4.789
     - 3.450
     - 0.103
     - 11.198
     - 0.902
     - 100% (at most 11.998 mW)
   * - release 1.3, 1.1 GHz, idle, clocks running, no valid input, 597.0 to 1,528.8 ns
     - 0.284
     - 0.129
     - 0.000
     - 0.111
     - 0.528
     - 0.902
     - 4.72% (at most 15%)
   * - release 1.3, 1.1 GHz, quarter load, one valid sector in four, 7,020.2 to 7,952.0 ns
     - 1.089
     - 1.602
     - 1.472
     - 0.105
     - 4.268
     - 0.902
     - 38.11% (at most 40%)
   * - release 1.3, 1.2 GHz, sustained sort, 22,855.4 to 23,709.4 ns
     - 3.070
     - 5.216
     - 3.770
     - 0.103
     - 12.198
     - 0.902
     - 100% (at most 13.09 mW)
   * - release 1.3, 1.2 GHz, idle, 557.9 to 1,412.0 ns
     - 0.303
     - 0.134
     - 0.000
     - 0.111
     - 0.548
     - 0.902
     - 4.49% (at most 15%)
   * - release 1.3, 1.2 GHz, quarter load, 6,475.6 to 7,329.6 ns
     - 1.182
     - 1.736
     - 1.610
     - 0.105
     - 4.628
     - 0.902
     - 37.94% (at most 40%)
   * - release 1.4, 1.1 GHz, sustained sort
     - 2.940
     - 4.764
     - 3.470
     - 0.120
     - 11.298
     - 0.902
     - 100% (at most 11.998 mW)
   * - release 1.4, 1.1 GHz, idle
     - 0.361
     - 0.129
     - 0.000
     - 0.129
     - 0.618
     - 0.902
     - 5.47% (at most 15%)
   * - release 1.4, 1.1 GHz, quarter load
     - 1.183
     - 1.598
     - 1.479
     - 0.122
     - 4.378
     - 0.902
     - 38.75% (at most 40%)
   * - release 1.4, 1.2 GHz, sustained sort
     - 3.210
     - 5.189
     - 3.780
     - 0.120
     - 12.298
     - 0.902
     - 100% (at most 13.09 mW)
   * - release 1.4, 1.2 GHz, idle
     - 0.387
     - 0.134
     - 0.000
     - 0.129
     - 0.648
     - 0.902
     - 5.27% (at most 15%)
   * - release 1.4, 1.2 GHz, quarter load
     - 1.283
     - 1.732
     - 1.613
     - 0.122
     - 4.758
     - 0.902
     - 38.69% (at most 40%)

Release 1.4 runs the same windows as release 1.3. Its leakage holds the
spares' 0.1 µW, and its standard cells their 1.4 µW in the 1.1 GHz sort
window and 1.5 µW at 1.2 GHz (make power-breakdown, runs r49 and r50).
Release 1.4.1 reads the same figures as release 1.4 in every window at both
grades (make eco-checks, run r51).

.. list-table:: Standard cells of the sort and idle windows by release, mW at TT (runs r37, r46 and r50)
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 9 9 9

   * - Group
     - 1.1 GHz, release 1.2
     - 1.1 GHz, release 1.3
     - 1.1 GHz, release 1.4
     - 1.2 GHz, release 1.2
     - 1.2 GHz, release 1.3
     - 1.2 GHz, release 1.4
     - Idle 1.1 GHz, 1.2
     - Idle 1.1 GHz, 1.3
     - Idle 1.1 GHz, 1.4
   * - clock network
     - 3.030
     - 2.820
     - 2.940
     - 3.290
     - 3.070
     - 3.210
     - 0.416
     - 0.284
     - 0.361
   * - sequential
     - 5.065
     - 4.789
     - 4.764
     - 5.510
     - 5.216
     - 5.189
     - 0.239
     - 0.129
     - 0.129
   * - combinational
     - 4.190
     - 3.450
     - 3.470
     - 4.560
     - 3.770
     - 3.780
     - 0.000
     - 0.000
     - 0.000
   * - leakage
     - 0.123
     - 0.103
     - 0.120
     - 0.123
     - 0.103
     - 0.120
     - 0.134
     - 0.111
     - 0.129
   * - standard cells
     - 12.398
     - 11.198
     - 11.298
     - 13.498
     - 12.198
     - 12.298
     - 0.788
     - 0.528
     - 0.618
   * - spare cells, within the rows above
     - –
     - –
     - 0.0014
     - –
     - –
     - 0.0015
     - –
     - –
     - not measured

Release 1.1's layout, built at 909 ps, drew 11.998 mW of standard cells in the
1.1 GHz sort window (run r32), and release 1.2's layout, built at 833 ps for both
grades, 12.398 mW. Release 1.3 draws 11.198 mW on a layout built at 833 ps: the
encoder's and tree builder's inputs are held still outside their passes (0.494 mW
less in those two units), the APB-written registers are clocked only by a write
(0.118 mW less), and 6,004 fewer hold cells draw 0.283 mW less. The combinational
figure falls most. Release 1.0.1 drew 17.598 mW (runs r23 and r28). Release
1.4 draws 11.298 mW, 0.100 mW more than release 1.3, and its clock network
reads 0.120 mW more, with 1,745 clock tree cells against 1,652 (make
cell-kinds). The spares themselves draw 1.4 µW.

.. list-table:: Standard-cell power by unit, mW at TT (make power-breakdown and make power-breakdown GRADE=1200mhz, runs r37, r46 and r50)
   :header-rows: 1
   :widths: 20 8 8 8 8 8 8 8 8 8

   * - Unit
     - Sort 1.1 GHz, 1.2
     - Sort 1.1 GHz, 1.3
     - Sort 1.2 GHz, 1.3
     - Sort 1.1 GHz, 1.4
     - Sort 1.2 GHz, 1.4
     - Quarter 1.1 GHz, 1.3
     - Quarter 1.2 GHz, 1.3
     - Idle 1.1 GHz, 1.3
     - Idle 1.2 GHz, 1.3
   * - u_scatter
     - 5.534
     - 5.566
     - 6.072
     - 5.469
     - 5.966
     - 1.637
     - 1.785
     - 0.017
     - 0.017
   * - u_lanes
     - 2.788
     - 2.553
     - 2.784
     - 2.584
     - 2.817
     - 1.304
     - 1.421
     - 0.022
     - 0.022
   * - u_ingress
     - 1.480
     - 1.326
     - 1.446
     - 1.390
     - 1.516
     - 0.391
     - 0.426
     - 0.039
     - 0.043
   * - u_histogram
     - 0.879
     - 0.874
     - 0.953
     - 0.899
     - 0.980
     - 0.352
     - 0.383
     - 0.015
     - 0.015
   * - u_tree
     - 0.183
     - 0.033
     - 0.034
     - 0.058
     - 0.061
     - 0.032
     - 0.032
     - 0.029
     - 0.029
   * - u_encode
     - 0.388
     - 0.044
     - 0.046
     - 0.055
     - 0.058
     - 0.029
     - 0.029
     - 0.025
     - 0.025
   * - u_registers
     - 0.216
     - 0.098
     - 0.099
     - 0.098
     - 0.099
     - 0.098
     - 0.099
     - 0.098
     - 0.099
   * - clock roots (clk and pclk, above every gate)
     - 0.409
     - 0.275
     - 0.294
     - 0.352 (clk 0.267, pclk 0.085)
     - 0.377 (clk 0.292, pclk 0.085)
     - 0.275
     - 0.294
     - 0.275
     - 0.294
   * - output port drivers
     - 0.503
     - 0.380
     - 0.415
     - 0.373
     - 0.407
     - 0.108
     - 0.118
     - 0.000
     - 0.000
   * - other cells
     - 0.018
     - 0.018
     - 0.020
     - 0.021
     - 0.023
     - 0.039
     - 0.043
     - 0.004
     - 0.005
   * - spares (the spare cells and the clock buffers behind their region gates)
     - –
     - –
     - –
     - 0.002
     - 0.002
     - –
     - –
     - –
     - –

A unit's figure holds its flops, the logic that feeds them and the clock cells
behind its gates, each instance as the timer reports it, so the columns add up to
within 1% of the group totals above. In the sort window u_encode and u_tree draw
0.044 and 0.033 mW at 1.1 GHz against their limit of 0.060 mW (``make
check-unit-power``), about what they draw in idle: their inputs hold still outside
their own passes (the specification, section Operand isolation). In release 1.4
they draw 0.055 and 0.058 mW. u_registers draws the same in every window. The
west data inputs' hold cells draw 0.237 mW of u_ingress's figure in the 1.1 GHz
sort window (``make hold-repair-report``). The simulation runs without delays, so
no figure counts glitches.

.. list-table:: Cells and area of the routed layout by kind (make cell-kinds, runs r38, r46 and r49)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Kind
     - Cells, release 1.2
     - µm², release 1.2
     - Cells, release 1.3
     - µm², release 1.3
     - Cells, release 1.4
     - µm², release 1.4
   * - logic
     - 43,726
     - 4,573.5
     - 43,184
     - 4,520.6
     - 43,243
     - 4,524.4
   * - flops
     - 13,881
     - 5,060.0
     - 13,881
     - 5,060.0
     - 13,881
     - 5,060.0
   * - clock tree (buffers and gates)
     - 1,650
     - 301.8
     - 1,652
     - 308.8
     - 1,745
     - 324.2
   * - hold repair
     - 6,951
     - 553.7
     - 947
     - 73.8
     - 1,302
     - 99.6
   * - other repair (port buffers, rebuffering, remapped logic)
     - 4,779
     - 349.0
     - 5,784
     - 436.3
     - 5,267
     - 406.8
   * - spares
     - –
     - –
     - –
     - –
     - 1,179
     - 136.2
   * - standard cells
     - 70,987
     - 10,838.0
     - 65,448
     - 10,399.6
     - 66,617
     - 10,551.1
   * - taps and fill
     - 386,394
     - 10,950.6
     - 400,845
     - 11,389.0
     - 395,288
     - 11,237.5
   * - SRAMs
     - 7
     - 3,702.9
     - 7
     - 3,702.9
     - 7
     - 3,702.9

Release 1.4's standard cells include the spares, and its hold repair counts
none of them. Run r50 builds the same layout. Release 1.4.1 has the same
cells, because a metal-only revision adds, removes and moves none (run r51).

Each window is 1,024 core cycles in a steady state (the specification, section
on power). The ratios count the standard cells alone. The timer rounds each
group to three digits, so the parts may miss the standard-cell total by a few
hundredths of a milliwatt. Inside these windows the SRAMs are not clocked and
show their leakage only. Sign-off's power run of the same sort window, with the
SRAMs counted at the 2.5 mW each that the requirements give them, reads
29.35 mW in all at 1.1 GHz (goal at most 33.06 mW) and 30.32 mW at 1.2 GHz
(goal at most 36.07 mW), run r46. 97.41% of the flip-flops are behind clock
gates, and 8.94% of the standard cells are SLVT (make check-clock-gates and
check-vt, run r46).

Spare cells
===========

The full-size base layers carry spare cells in groups (1,179 cells in 69
groups in release 1.4) and an ID revision field driven from tie cells, so
that a late fix to the function can be made in the metal and via masks alone. The groups, their masters,
their clocks and their placement are given in the Kookaburra-BVH
specification, section Spare cells. Every spare's instance name starts with
``spare_``. The inputs of the spare gates are tied low and their outputs are
open. The spare flops load their tied data in a core reset and hold 0 after
it, and in shift they lie in the scan chains like any other flop, so the
chains hold 14,019 flops, 138 of them spares (make eco-checks, run r51). To
the partition the spares are ordinary cells of the netlists and the layout.

A metal revision keeps the die, the pins, the abstract and the base layers.
The partition takes the revision's layout, netlists and timing models in
place of the previous ones, and its own floorplan and routing stay as they
are.

Spares left after release 1.4.1
-------------------------------

Release 1.4.1 takes two gates of group g45, spare_g45_aoi21_0 and
spare_g45_inv_0, which give u_histogram.zeroing its new data input. Every
other spare is as the base layers left it. The table below is release 1.4.1's.

On the base layers of issue 0x03 the same change takes two gates of group
g46, spare_g46_nor2_2 and spare_g46_aoi21_0, with 39.9 µm of added wire, and
those base layers carry 1,145 spare cells in 67 groups (run r66). A fix on
release 1.7's full-size block starts from build/eco/patch.json, which lists
the spares taken.

.. list-table:: Spare cells by master (base layers of run r49, patch of run r51)
   :header-rows: 1
   :widths: 16 14 16 10 44

   * - Master
     - Base layers
     - Used by release 1.4.1
     - Left
     - Use in a fix
   * - NAND2x1
     - 138
     - 0
     - 138
     - logic
   * - NOR2x1
     - 207
     - 0
     - 207
     - logic
   * - AOI21x1
     - 69
     - 1
     - 68
     - logic, or a NOR2 with one input moved to the high tie
   * - OAI21x1
     - 69
     - 0
     - 69
     - logic, or a NOR2 with one input moved to the high tie
   * - INVx1
     - 207
     - 1
     - 206
     - logic
   * - XOR2x2
     - 69
     - 0
     - 69
     - logic
   * - BUFx2
     - 69
     - 0
     - 69
     - timing repair, and the buffer behind a used spare flop's QN
   * - BUFx4
     - 69
     - 0
     - 69
     - timing repair on a long wire
   * - SDFHx1
     - 138
     - 0
     - 138
     - a new register bit, already in a scan chain
   * - TIEHIx1
     - 69
     - 0
     - 69
     - the group's high tie
   * - TIELOx1
     - 69
     - 0
     - 69
     - holds the group's unused inputs low
   * - ICGx1
     - 5
     - 0
     - 5
     - one clock gate for the spare flops of each unit region
   * - INVx2
     - 1
     - 0
     - 1
     - spare_reset, the region gates' enable
   * - all
     - 1,179
     - 2
     - 1,177
     -

Each group belongs to the unit region whose spare clock gate clocks its
flops. The places below are those of the groups' cells, in µm from the
south-west corner of the die.

.. list-table:: Groups by region after release 1.4.1 (run r49)
   :header-rows: 1
   :widths: 22 10 12 56

   * - Region gate
     - Groups
     - Spare flops
     - Place
   * - spare_tree_icg
     - 24
     - 48
     - west and north, x 2 to 138, y 51 to 131
   * - spare_lanes_icg
     - 15
     - 30
     - east, x 155 to 204, y 35 to 131
   * - spare_scatter_icg
     - 14
     - 28
     - south-east and centre, x 86 to 204, y 2 to 115
   * - spare_histogram_icg
     - 8
     - 16
     - south-west, x 2 to 52, y 2 to 51, and g24 at (154.8, 50.8)
   * - spare_encode_icg
     - 8
     - 16
     - south centre, x 69 to 144, y 2 to 52. Group g45, at (144.3, 51.8), holds the two spares that release 1.4.1 uses.

The groups stand on a staggered grid over the core (g00 to g43), over the
control registers of u_histogram, u_ingress, u_lanes, u_scatter and u_tree
(g44 to g64), and beside flops that the grid left out of reach (g65 to
g68). Every flop of the layout lies within 20 µm of a group, and the
furthest lies 17.4 µm away (make check-spares, run r49). The spares stage's
report (build/place/spares.txt) gives the place and region of each group.

The next metal fix
------------------

A metal fix is built on the routed database of the revision before it, which
is held frozen in every base layer and in every mask that the fix does not
need. For the fix after release 1.7 that database is the full-size block of
release 1.7 (build/eco/final/kookaburra), named by ``ECO_BASE`` in place of
the base layers' build/final/kookaburra. Each step below stops at its first
failure.

1. Sources. The change to the RTL, the reference model and the testbench is
   written as patches in eco/ against the committed sources, which stay
   those of the base layers, so the patches keep the change of revision
   0x02 as well. ``REVISION`` in kb_apb_registers is counted up by one, to
   8'h03.
   ``make eco-sources``, ``make eco-cases`` and ``make eco-test-model`` copy
   the sources into the revision's build folder, apply the patches without
   fuzz, write the revision's cases and run the model's tests.
2. Patch. ``make eco-synth``, ``make eco-diff`` and ``make eco-patch``
   synthesize the patched RTL, find the registers whose next state differs
   from the frozen database's, and map each new cone onto spare gates whose
   outputs are still open there, so the spares of an earlier revision are
   not offered again. A revision bit that changes moves to the other tie of
   its pair (bit 0 from 0x02 to 0x03).
3. Proof. ``make eco-proof`` proves the frozen netlist with the patch equal
   to the new synthesis, and ``make eco-proof-fault`` must fail on a patch
   with one input on another net.
4. Layout. ``make eco-layout`` applies the patch to the frozen database,
   routes the changed nets on M2 and M3 and splices their wiring, times both
   modes at SS and FF, derives a repair by spares when the first layout
   misses, compares every layer with the frozen DEF (``eco-layers``) and
   writes the views and the GDS (``eco-views``), whose abstract must equal
   release 1.1's. ``make eco-check-fault``, ``make eco-timing-fault`` and
   ``make eco-layers-fault`` must each fail.
5. Own checks. ``make -k eco-checks`` and ``make -k eco-checks-faults`` run
   the own checks and their faults at 1.1 GHz, and again with
   ``GRADE=1200mhz``.
6. Sign-off. In signoff/kookaburra_eco.toml and
   signoff/kookaburra_eco_1200mhz.toml the ``[frozen]`` start names the
   previous revision's final DEF, ``layers`` lists every mask that
   ``make eco-layers`` reports unchanged, and ``files.synth`` names the new
   synthesis. Both configurations are signed off with ``--release``
   (``make signoff-eco`` and ``make signoff-eco-1200mhz``), sign-off's DRC
   runs on further draws (``make eco-drc-seeds``), and ``make
   eco-views-commit`` renews the committed views.
7. Driver. Section Table zeroing and the interface specification's ID row
   take the new value, 0x4B42_0303 for the next revision of issue 0x03.

``make eco-patch`` maps a new next state of a register that the frozen
netlist already holds. It takes no spare flop and no spare buffer for logic,
and the proof pairs registers by name, so a fix that needs a new register is
outside these rules.

The rules have built revision 0x02 twice, release 1.4.1 on the base layers of
issue 0x00 and the full-size block of release 1.7 on those of issue 0x03. They
keep the revision in build/eco, where the next revision would overwrite the
database that it starts from, and the spare check of ``make eco-checks`` is
given the current patch alone, so the spares that revision 0x02 rewired would
be reported as misses. Before the next fix the rules must keep release 1.7's
patches and database apart from the new revision's, so that a clean checkout
still rebuilds the frozen start, and must give the spare check every
revision's patch. Neither change has been made.

Compact derivative
==================

The compact derivative is the block for a partition whose slot is lower:
210.384 × 115.020 µm in place of 210.384 × 133.920 µm. It has the function and
registers of release 1.7's full-size block, the same ports, ID 0x4B42_0401, and
base layers of its own, laid out by the same scripts (Kookaburra-BVH
specification, section Compact derivative). Its hand-off views are in
views/compact/ and build/compact/views/, written as for the base, and
signoff/kookaburra_compact.toml signs it off at 1.1 GHz.

Outline and pins
----------------

The die keeps the base's width and its south edge, so the south pins stand
where they do on the base, on M5, and a partition that runs wires west to east
across the block keeps its channel. The west and east pins keep their order and
M4, spread over the shorter edges.

.. list-table:: Outline and pins of the base and the derivative
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Full-size block
     - Compact derivative
   * - die (µm)
     - 210.384 × 133.920
     - 210.384 × 115.020
   * - core (µm, from the south-west corner)
     - 2.16 to 208.224 × 2.16 to 131.76
     - 2.16 to 208.224 × 2.16 to 112.32
   * - west pins, rr_* (259, M4)
     - y 31.020 to 63.852
     - y 26.700 to 57.900
   * - east pins, st0_* to st3_* (456, M4)
     - y 31.692 to 109.836
     - y 27.276 to 93.708
   * - south pins (108, M5)
     - x 2.028 to 208.332
     - the same places
   * - SRAMs
     - all seven on the north edge
     - tree group on the north edge, histogram pair on the south edge at
       x 136.8 to 164.3 µm

The abstract gives every pin's exact shape. As on the base, the abstract
obstructs the whole outline on M1 to M9, and the supply pins are the M9 straps,
one of each rail every 4.8 µm.

Supply
------

The derivative's feed points lie on the same M9 straps in x as the base's, in
three rows centred on its die, at y 7.51, 57.51 and 107.51 µm, which is 9.45 µm
lower against the south edge than the base's rows (16.96, 66.96 and 116.96 µm).
A partition whose bumps keep the base's rows lands only two rows on the
derivative. signoff/kookaburra_compact.toml lists the points, and
``make compact-check-feed-points`` holds them to the derivative's grid.

Spare cells
-----------

The derivative carries 57 spare groups, 975 cells in 112.7 µm², with the
masters of the base's groups and its revision ties. Every flop lies within
20 µm of a group. The denser core brings its flops within reach of fewer groups
than the base's 69.

.. list-table:: Spare cells of the derivative by master (run r58)
   :header-rows: 1
   :widths: 40 20 40

   * - Master
     - Cells
     - Use in a fix
   * - NAND2x1, NOR2x1
     - 114, 171
     - logic
   * - AOI21x1, OAI21x1
     - 57, 57
     - logic, or a NOR2 with one input on the high tie
   * - INVx1, XOR2x2
     - 171, 57
     - logic
   * - BUFx2, BUFx4
     - 57, 57
     - a repair buffer or a new drive
   * - SDFHx1
     - 114
     - a new register, in the scan chains
   * - TIEHIx1, TIELOx1
     - 57, 57
     - ties
   * - ICGx1, one for each unit region
     - 5
     - clock of the region's spare flops
   * - INVx2
     - 1
     - the core reset to the spare clock gates' enables

.. list-table:: Spare groups of the derivative by place (run r58)
   :header-rows: 1
   :widths: 40 20 40

   * - Placed for
     - Groups
     - Spare flops behind the region's gate
   * - the grid over the core
     - 37
     -
   * - control registers of u_tree, u_histogram, u_lanes, u_scatter, u_ingress
     - 9, 3, 2, 2, 1
     -
   * - flops still out of reach
     - 3
     -
   * - regions u_tree, u_lanes, u_histogram, u_encode, u_scatter
     - 22, 13, 11, 7, 4
     - 44, 26, 22, 14, 8

``flow/compact.tcl`` holds the derivative's values, and ``place/spares.txt`` of
its build lists every group with its place.


Register-file derivative
========================

The register-file derivative fits the compact derivative's slot with the same
outline, pins, function and registers, and ID 0x4B42_0501 (base-layer issue
0x05, metal revision 0x01). Its four child memories are the kit's two-port
register file fakeregfile_128x64 in place of fakeram7_128x64, which no port or
register can see (Kookaburra-BVH specification, section Register-file memory).
Its hand-off views are in views/compact_rf/ and build/compact_rf/views/, and
signoff/kookaburra_compact_rf.toml signs it off at 1.1 GHz.

Memories
--------

The block keeps seven memories. The register files stand in one row on the
north edge as two pairs, each pair's pins facing a channel of its own, and the
bounds SRAM and the histogram pair keep their kinds. Coordinates are from the
die's south-west corner.

.. list-table:: Memories of the two derivatives
   :header-rows: 1
   :widths: 28 36 36

   * - Instance
     - Compact derivative
     - Register-file derivative
   * - u_tree.u_children.g_macro[0..3].u_macro
     - fakeram7_128x64, 2 × 2 stacked at x 18.63 to 66.47, y 68.16 to 112.32
     - fakeregfile_128x64, one row at x 18.646 to 85.190, y 78.72 to 112.32
       (channels at x 27.0 to 41.4 and 62.4 to 76.8)
   * - u_tree.u_bounds.u_macro
     - fakeram7_64x256 at x 88.07 to 121.32, north edge
     - fakeram7_64x256 at x 106.81 to 140.06, north edge
   * - u_histogram.u_sram0/1.u_macro
     - fakeram7_256x32 pair at x 136.78 to 164.31, south edge
     - fakeram7_256x32 pair at x 155.30 to 182.83, south edge

The histogram pair stands 19 µm further east, clear of the south pins at x 104.2
to 125.4 µm. The abstract obstructs the whole outline on M1 to M9, as for
the compact derivative, so a partition sees no memory.

Pins, supply and spares
-----------------------

Pins are the compact derivative's in place and layer (table Outline and pins of
the base and the derivative). The grid and its feed points are also the compact
derivative's: the same M9 straps, and the rows at y 7.51, 57.51 and 107.51 µm,
which signoff/kookaburra_compact_rf.toml lists and ``make
compact-rf-check-feed-points`` holds to the derivative's grid.

The derivative carries 61 spare groups, 1,043 cells in 120.5 µm², with the
compact derivative's masters in each group (two NAND2x1, three NOR2x1, one
AOI21x1 and OAI21x1, three INVx1, one BUFx2, BUFx4 and XOR2x2, two SDFHx1, a
TIEHIx1 and a TIELOx1), one spare ICGx1 for each of five unit regions and the
INVx2 on the core reset. Every flop lies within 20 µm of a group.
``place/spares.txt`` of its build lists every group with its place.
