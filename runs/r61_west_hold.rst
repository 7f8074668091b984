r61: hold cells on the west inputs, base and compact derivative
===============================================================

The routed compact derivative (release 1.5, floorplan C of run r57) carries 1,392 hold-repair cells on the logic
between its west inputs and their registers, and release 1.4's base layers (run r49's layout) carry 1,014. The 942
that the README gives for the base is the west port class of ``make hold-repair-report``. That report classes a cell
whose ends appear in no stage's hold report by its first end pin, so the 69 cells of the 34 base inputs that never
came below the margin, and three cells that also serve a worse end elsewhere, are counted under register to register.
Counted on the same logic, the rise is 378 cells. Most of it comes from global route, which times the west inputs
against a port budget reference that its own wires have moved away from the mean clock arrival.

Method
------

Hold is repaired in three stages. The clock tree stage puts two BUFx2 behind each rr_data port buffer
(``west_hold_cells``) and then mends every end below 10 ps at FF. Global route mends again below 10 ps on its
estimates, and the routing ECO below 7 ps on extracted wires. The ECO added no cell on the west inputs of either
layout, so only the first two repairs were traced. No database is saved just before a repair. ``make
west-hold-trace`` therefore runs each stage script again, in a session of four threads, from the database saved
before it (``place/kookaburra.odb`` for the clock tree, ``cts/kookaburra.odb`` for global route) up to its hold
repair, and there lists every west input's paths to its registers at FF with their clock, the clock path of the
worst register and the mean clock arrival. The repair is not run. In all four sessions the hold ends that the stage
writes before its repair equal the stage's own file byte for byte, and so do the SRAM clock and chain reports, so
the state traced is the one that the repair saw and nothing is left out. ``make west-hold-table`` puts the layouts
side by side, and ``r61_west_hold.txt`` holds its lines. An input is represented by its worst end over its two or
three registers and both modes.

The build folders read were the base's (``build``) and the derivative's (``build/compact``), both as built from
4baa39a. The traces and the trials below were written to a scratch folder of their own.

Results
-------

.. list-table:: West inputs before each repair, medians over the 258 inputs at FF (ps, µm)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Base, tree
     - Compact, tree
     - Base, global route
     - Compact, global route
   * - inputs whose worst end misses the margin
     - 166
     - 240
     - 53
     - 251
   * - register from its port (Manhattan)
     - 10.5
     - 7.6
     - 15.3
     - 11.5
   * - register's late clock arrival
     - 259.5
     - 268.7
     - 262.9
     - 293.4
   * - input arrival (reference's early clock)
     - 219.2
     - 230.9
     - 218.5
     - 242.2
   * - data delay from the port
     - 50.9
     - 49.9
     - 72.1
     - 70.7
   * - slack
     - -3.2
     - -2.1
     - +12.7
     - +5.4
   * - hold cells that the stage added
     - 913
     - 1,032
     - 101
     - 360

At the tree stage the derivative takes 119 cells more. Its median input is no worse than the base's, but more of
its inputs have their registers beside the port. In the base the first registers of bits 0 to 31, 64 to 95 and 192
to 223 stand 42 to 75 µm into the core, which gives their data 15 to 25 ps more delay and keeps most of them above
the margin. In the derivative only bits 0 to 31 stand that far (35 µm), and the other groups lie within 10 µm of
their pins. The clock of the west registers against the input arrival is 2.5 ps better in the derivative. The pins
themselves play no part, because every input arrives with the reference register's clock wherever its pin stands.

At global route the derivative takes 259 cells more, and here the clock moves, not the data.

.. list-table:: Mean clock arrival at FF, func mode (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Base, tree
     - Base, global route
     - Compact, tree
     - Compact, global route
   * - all registers of clk, early
     - 217.3
     - 218.6
     - 230.0
     - 250.5
   * - west registers, late
     - 259.1
     - 262.8
     - 269.2
     - 293.8

An input arrives with its reference register's early clock and about 1.2 ps of driving cell. Global route's wires
slow the derivative's whole tree by about 21 ps and the base's by 1 ps. The first two nets of the clock's root were
estimated at 18.3 and 19.6 fF on the tree and take 25.1 and 26.8 fF on the global routes. The first runs 142 µm for
a span of 123 µm, and the second has 71 µm on M2 and M3, around the congestion under the tree group. The base's same
nets change by -5% and +12%. The west registers follow the mean, 3.7 ps after it on the tree and 5.6 ps after it on
the routes.

The port budgets count from the register nearest the mean clock arrival, which the constraints choose when they are
read. Global route reads them with the database, before any wire has parasitics, and in the derivative that gives
``u_histogram.accumulator[0]``, whose early clock lies at 240.7 ps on the routed estimates, 9.8 ps before the mean.
Read again there, the constraints choose ``u_scatter.ev_valid[2]`` at 252.0 ps. The repair at global route
therefore timed every west input about 10 ps short of its budget (about 1 ps in the base), and 251 inputs came below
the margin against 53. Sign-off reads the constraints on extracted wires, and there the derivative's west ends keep
more hold than the base's.

.. list-table:: Hold of the west ends at FF in sign-off (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Worst
     - Median
   * - base (run r59's sign-off)
     - +10.6
     - +20.6
   * - compact (run r59's sign-off)
     - +24.7
     - +36.8

The cause is the stale reference at global route, which the derivative's congested root nets expose (259 of the
378 cells), together with the first registers standing beside their ports in the denser core (119 cells).

What the cause supports for the next derivative
-----------------------------------------------

Every change below leaves the base and release 1.5 as they are at its default. Each was tried on release 1.5's
placement (``build/compact/place``) from the clock tree stage through the routing ECO at four threads. The same run
without a change gave release 1.5's DEFs byte for byte at every stage, so the differences are the change's own.
The ECO's figures are at 833 ps, and sign-off's slack check (``signoff run --only slack``) was run on each final
layout at 909 ps.

.. list-table:: Trials on release 1.5's placement
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Setting
     - Cells on west inputs
     - All hold cells
     - ECO setup, hold
     - Sign-off setup
     - Sign-off hold
     - West ends, worst
   * - none (release 1.5)
     - 1,392
     - 1,670
     - +12.4, +7.7
     - +89.4
     - +6.8
     - +24.7
   * - ``west_hold_cells 3``
     - 1,502
     - 1,821
     - +8.8, +8.5
     -
     -
     -
   * - ``west_clock_buffer 1``
     - 1,048
     - 1,338
     - +7.0, +7.5
     - +85.1
     - +7.0
     - +16.8
   * - ``route_port_budgets 1``
     - 1,078
     - 1,352
     - +14.6, +7.8
     - +94.7
     - +6.4
     - +12.0
   * - both
     - 782
     - 1,065
     - +12.4, +7.6
     - +94.7
     - +6.9
     - +13.3

``route_port_budgets`` (``flow/global_route.tcl``) reads the constraints again once global route's wires have
parasitics, as the tree stage does after the tree. It removes the cause itself. Global route then adds 29 cells on
the west inputs in place of 360, the ECO 12, and sign-off finds the west ends as the base's (+12.0 ps worst, +20.5 ps
median).

``west_clock_buffer`` (``flow/cts.tcl``) gives the gates that clock only west input registers a copy of the buffer
that drives them, beside it and on its input. In the derivative these are three gates, over the 256 data_q, the 256
skid_data and 37 fret_data registers. The registers then no longer wait for the other loads and wire of that buffer,
which clocked them 6.5 ps earlier at SS against the port registers' mean in the trial with both settings. This
spends the inputs' setup on the registers beside their ports. With both settings the worst west end keeps +116.4 ps
of setup at SS in sign-off (+108.6 ps in release 1.5, whose paths carry more hold cells). The registers on port
paths then lie within 16.2 ps of their mean at SS (13.3 ps without it, by the layout tool on the ECO's extraction),
against sign-off's 45.45 ps, and the paths out of them took 77 more cells. With both settings the derivative has 782
cells on its west inputs, fewer than the base's 1,014.

A third cell behind each port buffer (``west_hold_cells 3``) was worse, 1,502 cells, and was not taken to
sign-off. A cell there serves all of an
input's registers, but the repair at global route still mended every register that the stale reference put below
the margin. Pin spread and register placement are not supported. The pins do not enter an input's hold, and a region
that keeps the first registers near their ports would shorten their data further, while keeping them away would
spend wire under the congested band to do a cell's work.

The register-file derivative, which keeps release 1.5's slot and pins, takes both settings over its own
(``flow/compact_rf.tcl``):

::

    # west inputs' hold (run r61)
    # Global route's wires move the mean clock arrival away from the port budgets' reference that the constraints
    # chose with the database, and the west registers' gates take a buffer of their own.
    set route_port_budgets 1
    set west_clock_buffer 1

Both defaults are 0 (commit 435159c). With the stage scripts of a48822c and this change at its defaults, the base and
release 1.5 were laid out again from their saved placement through fill, at four threads, and both final DEFs are
byte-equal to the builds' (daf76bd1 and ca273487).

Not checked
-----------

- Neither setting was tried on a register-file floorplan, whose tree and congestion differ. The figures above are
  from release 1.5's placement.
- The trials ran sign-off's slack check only. Clocks, electrical, power and the own checks were not run on them, so
  the port-register skew is the layout tool's on the ECO's extraction, and the power of the removed cells and the two
  added clock buffers is not measured. Run r53 priced the base's west cells at 0.25 mW of the sort window.
- The routing ECO also reads the constraints with the database, before its extraction, and added 12 west cells in the
  ``route_port_budgets`` trial. It was not changed.
- The hold repair report's class count still puts the west cells of inputs that never missed under register to
  register. It was not changed, so the README's west figures of 942 and 1,392 are not like for like.
- Nothing was run at 1.2 GHz.
