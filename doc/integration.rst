Fornjot-OFA integration notes
=============================

Fornjot-OFA reaches chip integration as two hardened levels. ``ofa_port`` is
the port partition, placed four times as ``u_port0`` to ``u_port3``, and
``ofa_top`` is the L-shaped block that the chip places, with the four
partitions and sixteen ``fakeram_256x128`` SRAMs inside it. The chip
instantiates ``ofa_top`` alone. The partition's files are handed over as well,
so that the chip team can read the block flat, time it across both levels and
check its layout. Ports, protocols and registers are given in the interface
specification, and the rules behind them in the specification.

Every figure below names the run record it comes from. Unless marked as from
an earlier layout, figures are those of the final run, in which ``make
signoff`` rebuilt both levels of commit e9bbda7 from the RTL in a fresh clone
(run record Sign-off at RTL freeze).


Sign-off results
----------------

Both levels passed sign-off in that run, ``ofa_port`` with 28 checks passed and
``ofa_top`` with 30. The flat timing, flat clock, floorplan, threshold-voltage
and scan checks of the project passed in the same run. The figures below are
those of the run record Sign-off at RTL freeze.

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``ofa_port``
     - ``ofa_top``
   * - Worst setup slack, SS, func
     - +49.3 ps
     - +57.5 ps
   * - Worst hold slack, FF, func and shift
     - +11.2 ps, +11.1 ps
     - +6.1 ps, +8.6 ps
   * - Die area (goal)
     - 8,053.7 um2 (8,055)
     - 120,400 um2 (120,410)
   * - Utilization at the floorplan
     - 54.1%
     - 51.3%
   * - SLVT cells
     - 0.65%
     - 3.14%
   * - Port-register skew, worst
     - 5.2 ps
     - 37.1 ps (shift)
   * - DRC violations, LVS
     - 0, clean
     - 0, clean

SLVT cells are 1.55% of the cells of the whole block. Static IR drop and power
are given in section `Power grid and bumps`_, insertion delay in section
`Clocks`_.


Release 1.1
-----------

Release 1.1 changes the partition by a functional ECO on its routed layout:
a tributary loses its Cm synchronization when its slot set changes or it is
disabled, and ``CM[t]`` shows the flag in bit 15 (specification, section
Release 1.1 change). ``make handoff`` gathers the views of release 1.1. The
ECO keeps the partition's ports, pins, pin order, outline, clock tree and
the place of every released cell, and the top keeps its own netlist, layout
and parasitics, so some files are those of release 1.0.1.

.. list-table:: Hand-off files of release 1.1 against release 1.0.1
   :header-rows: 1
   :widths: 34 66

   * - File
     - Release 1.1
   * - ``ofa_port.gds``, ``ofa_port.v``
     - Changed by the ECO: 1,550 cells added and 1,241 removed (run record
       Functional ECO of release 1.1).
   * - ``ofa_port_<corner>.lib``, ``ofa_port_<corner>.spef``
     - Written again from the changed layout.
   * - ``ofa_port.lef``, ``ofa_port_pins.txt``, ``ofa_port_<mode>.sdc``
     - Unchanged.
   * - ``ofa_top.gds``
     - The top's own layout, unchanged, with the changed partition's GDS
       merged in.
   * - ``ofa_top_<corner>.lib``
     - Written again over the changed partition's views.
   * - ``ofa_top.v``, ``ofa_top.lef``, ``ofa_top_<corner>.spef``,
       ``ofa_top_pins.txt``, ``ofa_top_<mode>.sdc``
     - Unchanged.

The changed partition was signed off with 29 checks passed, among them the
frozen check against the released layout and equivalence with the patched
RTL's synthesis: setup +94.7 ps at SS and hold +10.7 ps at FF. Flat timing
with the changed partition under the top has no failing endpoint (+49.4 ps of
setup at SS, +10.1 ps of hold at FF), and the skew within each partition is
43.4 ps at SS. Its views read within -1.6 and +1.2 ps of flat timing, and the
top's model over them within the release's tolerance (``make
models-check-eco``). The four flops that the ECO adds are not on a scan chain in
release 1.1, so its chains are those of release 1.0.1. From release 1.1.1 on,
the ECO stitches them into partition chains 2 and 3, 1,300 flops each (section
`Scan chains`_).

The top over the changed partition passed every check of the sign-off command
but the frozen check, which the command cannot run on a layout that is
unchanged, so the top of release 1.1 is not signed off. The comparison of the
top's GDS of both releases, which stands in, passes. Release 1.1.1 signs off
the same top.


Release 1.1.1
-------------

Release 1.1.1 has the function and the hand-off files of release 1.1, with
the partition's GDS, netlist, Liberty and SPEF written again: the ECO makes its
four added flops scan flops in partition chains 2 and 3 (section `Scan
chains`_), and ``make handoff`` gathers these files. The partition's LEF, pins
and constraints and every file of the top but its GDS and Liberty are still
release 1.0.1's. The changed partition was signed off with setup +93.8 ps at
SS and hold +10.5 ps at FF, and flat timing over both levels reads +49.4 ps of
setup at SS and +10.1 ps of hold at FF, with 43.9 ps of skew within each
partition at SS. The top over it was signed off with no frozen table, since
the ECO writes no layout of the top, and ``make check-top-unchanged`` holds its
DEF byte for byte and its GDS in every cell but the partition to release
1.0.1's (run record Release 1.1.1).

At a port reset with ``eg{p}_ready`` high, one word can move on the egress that
``WORDS_READ`` does not count (design review R39). Releases 1.0.1 and 1.1.1
carry this miss, and release 1.2 removes it. With those releases, holding
``eg{p}_ready`` low across ``PORT_RESET`` keeps the count exact, and the held
word is then lost.


Release 1.2
-----------

Release 1.2 changes the top by a functional ECO on its routed layout, over the
partition of release 1.1.1. The egress's ``sent`` flag, which feeds
``WORDS_READ``, takes no reset, so the word that moves on ``eg{p}_*`` at the
``eg_clk`` edge that takes a port reset is counted (interface specification,
sections Egress, Registers and Resets). ``eg{p}_ready`` may then be in any
state at ``PORT_RESET`` or ``rst_n``. The analyzer takes at most one word at
the edge that takes the reset, and ``eg{p}_valid`` is low from the next edge
until the release. After ``PORT_RESET[p]``, ``WORDS_READ`` of the port equals
the words that moved at its pins. After ``rst_n`` the counters start from 0.

A four-state simulation of the chip must pulse ``div_sync`` at least 18
CLK_CORE cycles before ``rst_n`` rises (step 3 of section `Reset, DIV_SYNC and
test mode`_). Silicon is not affected, since its dividers run from power-up.

The ECO adds 8 cells for the four new cones and 1 hold buffer, removes 5
gates, and moves or resizes no released cell. It keeps the top's ports, pins,
pin order, outline, clock tree, placement and the grid on V7 to M9, as the
frozen table of its sign-off configuration holds against release 1.0.1's top
(run record Release 1.2). ``make handoff`` gathers the views of release 1.2.

.. list-table:: Hand-off files of release 1.2 against release 1.1.1
   :header-rows: 1
   :widths: 34 66

   * - File
     - Release 1.2
   * - ``ofa_top.gds``, ``ofa_top.v``
     - Changed by the ECO.
   * - ``ofa_top_<corner>.lib``, ``ofa_top_<corner>.spef``
     - Written again from the changed layout.
   * - ``ofa_top.lef``, ``ofa_top_pins.txt``, ``ofa_top_<mode>.sdc``
     - Unchanged. The LEF written from the changed layout is identical to
       release 1.1.1's.
   * - Every file of ``ofa_port``
     - Release 1.1.1's.

Release 1.2 replaces releases 1.0.1 and 1.1.1 for new integrations. Its
sign-off figures are in the release notes, section Release 1.2, and in run
record Release 1.2.


Release 1.3
-----------

Release 1.3 adds spare cells to the routed partition of release 1.1.1 and the
routed top of release 1.2, so that a small fix after tape-out needs new metal
only. Function, RTL, ports, pins, pin order, outline and every released cell
are those of release 1.2. The one released cell that goes is the top's clock
buffer ``clkbuf_6_7__f_clk_core``, which drove nothing. The specification's
section Spare cells gives the plan and its reasons.

.. list-table:: Spare cells of release 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ofa_port`` (each copy)
     - ``ofa_top``
   * - Groups
     - 37
     - 56
   * - Spares, tie cells
     - 481, 148
     - 784, 224
   * - Share of the placed cells
     - 1.70%
     - 1.22%
   * - Reach where a group fits
     - 18 um
     - 25 um
   * - Reach in channels and narrow strips
     - 18 um
     - 100 um

A group holds two ``INVx1`` and one each of ``NAND2x1``, ``NOR2x1``,
``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x2`` and
``BUFx2``, two ``SDFHx1``, and at the top one ``ICGx1``, all RVT, with four
``TIELOx1`` that hold every input low. Spare instances are named
``spare_g<group>_<index>_<type>`` and tie cells ``spare_g<group>_tie<n>``.
``<level>_spares.csv`` in the hand-off lists each spare with its type, origin,
orientation, group and the unit whose registers placed the group.

A spare flop's clock pin is on the leaf net of the nearest CORE register, and
its D, SI and SE are tied low. It is clocked at 1 GHz and holds 0, and it sits
on no scan chain, so the chain lengths and the test patterns of release 1.2
stand. The spare clock gate has every input tied low and drives nothing.

Metal-only ECO
~~~~~~~~~~~~~~

A fix made on the spares keeps every cell, fill included, in its place and
changes only wires and vias from V1 up to M5 in the partition and M7 at the
top. The grid above those layers stays as it is. The steps on the routed
database of the level are these:

#. Cut the spare's inputs from its tie net and connect them, and its output,
   to the nets of the fix. A tie cell that is left with no load stays.
#. For a spare flop on CLK_D2 or CLK_D4, move its clock pin from its CORE
   leaf to a leaf of that clock near it. For the spare clock gate, join CLK
   to a leaf of its clock and SE to ``test_mode``.
#. Remove the wires of every touched net, route them incrementally on the
   level's layers, and extract and time the level in both modes at SS and FF.

Such a release is signed off with a ``[frozen]`` table that starts from release
1.3's final layout of the level and keeps ports, pins, pin order, outline,
clock tree and base layers, with the layers above the level's routing. The
clock-tree sinks that the fix adds or moves are its only exceptions. A spare
within the reach of a register costs a detour of up to 92 ps at SS in the
partition and 120 ps at the top, so a fix must fit in its path's slack; a
register in an SRAM channel of the top may be up to 100 um from a spare, which
only paths with about 390 ps of slack can take. The review of the plan worked
two such fixes through the spares (design review, items R44 onwards).

.. list-table:: Hand-off files of release 1.3 against release 1.2
   :header-rows: 1
   :widths: 34 66

   * - File
     - Release 1.3
   * - ``<level>.gds``, ``<level>.v``
     - Changed by the spare cells and, at the top, the removed buffer.
   * - ``<level>_<corner>.lib``, ``<level>_<corner>.spef``
     - Written again from the changed layouts.
   * - ``<level>_shift_<corner>.lib``
     - New: timing models in the scan shift mode (section `What the models
       leave out`_).
   * - ``<level>_spares.csv``
     - New: the spare list.
   * - ``<level>.lef``, ``<level>_pins.txt``, ``<level>_<mode>.sdc``
     - Unchanged.

Release 1.3 replaces release 1.2 for new integrations.


Release 1.4
-----------

Release 1.4 adds the hunt of the GMP Cm decoding to the partition
(specification, section Justification control and Cm): a tributary whose
mapper signals a step in every multiframe is now synchronized from its second
step, where release 1.3 never synchronizes it and carries none of its data. It
is made in metal on release 1.3's spare cells (specification, section Release
1.4 in metal). Ports, pins, pin order, outline, registers, the clock tree's
buffers and every cell of the partition, fill included, are release 1.3's, and
the top's layout is release 1.3's byte for byte. Releases 1.4 and later carry
the hunt; releases 1.3 and earlier do not.

The change is new wires and vias on V1 to M5 in the partition, so the masks
that change are those of V1, M2, V2, M3, V3, M4, V4 and M5, inside the four
partition outlines only. M1, the base layers, the top's own layers and every
layer from V5 up are unchanged. A chip built on release 1.3's base layers
takes release 1.4 with these eight masks.

.. list-table:: What chip integration runs again for release 1.4
   :header-rows: 1
   :widths: 36 64

   * - Step
     - Why
   * - GDS merge, DRC and LVS of the chip
     - The partition's GDS changes on V1 to M5.
   * - Timing with the new partition views, both modes
     - The partition's Liberty views and SPEF are written again. Its paths to
       and from the ports are release 1.3's, but the views are new files.
   * - Equivalence and gate simulation with the new netlist
     - The partition's netlist has the change's nets and 24 flops that moved
       to CLK_D2 leaves. No cell is added.
   * - Scan patterns
     - The chains and their lengths are release 1.3's, and the used spare
       flops stay off them. Release 1.3's patterns do not stand: the hunt's
       muxes select by those flops, which scan can't load, so a pattern can
       capture another value in the registers behind them (design review
       R59). Generate the patterns again on release 1.4's netlist, with the
       24 flops as non-scan cells whose outputs are unknown. By structure
       the release loses 580 stuck-at faults, 0.24% of the partition's, and
       the specification's section Release 1.4 in metal lists the cells; no
       pattern was generated here.
   * - IR drop and power
     - Not needed by the block's own figures (run record Release 1.4), but a
       chip-level run with the new SPEF confirms them.

.. list-table:: Hand-off files of release 1.4 against release 1.3
   :header-rows: 1
   :widths: 34 66

   * - File
     - Release 1.4
   * - ``ofa_port.gds``, ``ofa_port.v``
     - Changed on V1 to M5 and in connections only.
   * - ``ofa_port_<corner>.lib``, ``ofa_port_shift_<corner>.lib``,
       ``ofa_port_<corner>.spef``
     - Written again from the changed layout.
   * - ``ofa_top.gds``
     - Streamed again with the changed partition; every other cell is
       release 1.3's.
   * - ``ofa_top_<corner>.lib``, ``ofa_top_shift_<corner>.lib``
     - Written again over the new partition views.
   * - ``ofa_port_spares.csv``
     - The partition's spare list with the net that each used spare drives
       (``ofa_port_1_4_spares.csv``).
   * - ``ofa_port_1_4_changes.txt``
     - New: every touched cell pin and net against release 1.3.
   * - ``<level>.lef``, ``<level>_pins.txt``, ``<level>_<mode>.sdc``,
       ``ofa_top.v``, ``ofa_top_spares.csv``
     - Unchanged.

Release 1.4 replaces release 1.3 for new integrations.


Hand-off files
--------------

``make handoff`` builds both levels from the RTL to GDS, applies the ECOs of
releases 1.1.1 and 1.2 and the spare stages of release 1.3, writes their views,
stand-alone constraints and pin orders, checks the constraints, and then
gathers one folder per level of release 1.3 in ``build/handoff/``. ``make
handoff-1.2`` and ``make handoff-1.1.1`` gather those of the earlier releases
in ``build/handoff_1_2/`` and ``build/handoff_1_1_1/``. Each folder holds the
same kinds of file, named after its level. The shift-mode models and the spare
list come with release 1.3 only.

.. list-table:: Files of build/handoff/<level>/
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and use
   * - ``<level>.gds``
     - Layout of the routed level. The top's GDS has the partition's GDS
       merged in. The kit's SRAM is an abstract macro with no layout, so each
       ``fakeram_256x128`` is an empty cell that the chip's SRAM layout
       replaces.
   * - ``<level>.v``
     - Routed netlist, without supply pins, taps and fillers. The top's
       netlist instantiates ``ofa_port`` and ``fakeram_256x128`` as cells, so a
       flat netlist of the block takes ``ofa_port.v`` from the partition's
       folder and the SRAM model of the kit.
   * - ``<level>.lef``
     - Abstract for placement and routing, with the bounding box as its size,
       the signal pins, the supply pins and the obstructions (section
       `Outline and layers`_).
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - Timing models of the routed level at the slow, typical and fast
       corners, each written from the extracted layout of its corner. They
       include the clock tree path at ``clk_core`` and the arcs of the
       forwarded clocks (section `Clocks`_). The SRAM has only a typical
       Liberty view, so every figure that depends on an SRAM arc is an
       estimate.
   * - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - Parasitics of the level's own nets at each corner. A flat reading of
       the block takes the top's SPEF and the partition's SPEF once for each
       of the four instances, annotated under ``u_port0`` to ``u_port3``.
   * - ``<level>_shift_SS.lib``, ``<level>_shift_TT.lib``,
       ``<level>_shift_FF.lib``
     - Timing models of the routed level in the scan shift mode, with every
       divider bypassed. The top's are written with the partition's shift
       models.
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Stand-alone constraints of the functional and the scan shift mode
       (section `Port budgets`_).
   * - ``<level>_spares.csv``
     - Spare list (section `Release 1.3`_).
   * - ``<level>_pins.txt``
     - Pin order table, one row per pin shape.

.. list-table:: Columns of the pin order table
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Meaning
   * - ``group``
     - Interface of the pin. ``clocks``, ``resets``, one group per port
       prefix (for example ``in0_*``, ``eg0_*``, ``wr0_*``), ``scan`` for
       the scan ports and ``test_mode``, and ``power`` for the supplies.
   * - ``pin``
     - Port name, with its bit index.
   * - ``dir``
     - ``input``, ``output`` or ``inout``.
   * - ``side``
     - ``W``, ``E``, ``S`` or ``N``, the direction that the pin faces. A pin
       on the notch faces into the notch, so the pins on its west edge read
       ``E`` and those on its south edge read ``N``. A supply strap inside
       the outline reads ``-``.
   * - ``layer``
     - Metal layer of the shape.
   * - ``x_um``, ``y_um``
     - Centre of the shape, in um from the level's origin at its southwest
       corner.
   * - ``w_um``, ``h_um``
     - Width and height of the shape in um.

Rows are sorted by clocks, resets, the data interfaces, scan and power, then by
group, pin name, and the shape's y and x. The tables of the final run hold 828
shapes for the partition's 800 pins and 1,781 for the top's 1,769, the supply
straps among them, as in the run that first wrote them (run record Stand-alone
constraints for the hand-off).


Clocks
------

.. list-table:: Clocks at the block pins
   :header-rows: 1
   :widths: 16 14 16 18 36

   * - Pin
     - Level
     - Clock
     - Period, func and shift
     - Reaches
   * - ``clk_core``
     - ``ofa_top``
     - CLK_CORE
     - 1 ns, 10 ns
     - The top's tree, the four partitions' ``clk_core`` pins, the SRAMs and
       the top's divider. West edge at the elbow, M4.
   * - ``clk_ring``
     - ``ofa_top``
     - CLK_RING
     - 10 ns, 10 ns
     - Ring node, RING side of the bridge and scan chain 22, asynchronous to
       CLK_CORE. North edge, M5.
   * - ``clk_core``
     - ``ofa_port``
     - CLK_CORE
     - 1 ns, 10 ns
     - The partition's tree and its two dividers, whose flops hang at the
       root. East edge, M4.

The insertion delay limits are 595 ps from the block pin and 714 ps through a
divider, 350 ps and 420 ps from a partition's pin, with a skew of at most
100 ps over both levels and 80 ps within a partition. The flat figures below
read both levels together from the block's pins, and each register's latency
is taken midway between its early and late arrival. The figures are at SS
unless stated.

.. list-table:: Insertion delay and skew
   :header-rows: 1
   :widths: 48 22 30

   * - Figure
     - Value
     - Run record
   * - Latest CLK_CORE register of both levels, late arrival from the
       block's ``clk_core``
     - 453.0 ps
     - Sign-off at RTL freeze (flat clocks)
   * - Latest divided-clock register of both levels, late arrival from
       the block's ``clk_core``
     - 456.9 ps
     - Sign-off at RTL freeze (flat clocks)
   * - Skew over every CLK_CORE, CLK_D2 and CLK_D4 register of both levels,
       SS and FF
     - 82.8 ps, 50.9 ps
     - Sign-off at RTL freeze (flat clocks)
   * - Mean of the top's CLK_CORE registers, divided-clock registers and
       SRAM clock pins, flat
     - 400.3, 392.6 and 361.7 ps
     - Sign-off at RTL freeze (flat clocks)
   * - Mean of each partition's CLK_CORE registers, flat
     - 388.0 to 403.8 ps
     - Sign-off at RTL freeze (flat clocks)
   * - Top's CLK_CORE and CLK_D2 mean from ``clk_core``, CLK_RING mean from
       ``clk_ring``
     - 406, 395 and 245 ps
     - Sign-off at RTL freeze
   * - Partition CLK_CORE, CLK_D2 and CLK_D4 mean from its ``clk_core``
     - 213, 232 and 194 ps
     - Sign-off at RTL freeze
   * - Lead of the SRAM clock pins over their mean writing register, SS and
       FF
     - 23.7 to 51.5 ps, 15.5 to 29.9 ps
     - Top closure at RTL freeze: hold buffers, global-route overflow and
       SRAM clock pins
   * - ``max_clock_tree_path`` at ``clk_core``, rising, no input slew, in
       the SS view of the partition and of the top
     - 223.7 ps, 418.5 ps
     - Sign-off at RTL freeze (views)

Each model carries the clock tree path at ``clk_core`` as early and late
tables (``min_clock_tree_path`` and ``max_clock_tree_path``). The top's tree
balances the partitions' clock pins by that figure of the partition's view, and
the chip's tree should balance the block's ``clk_core`` pin by the top's figure
in the same way.

Forwarded clocks
~~~~~~~~~~~~~~~~

Three kinds of output carry a divided clock. The data beside each is timed
against the edge at that output pin.

.. list-table::
   :header-rows: 1
   :widths: 15 12 27 22 24

   * - Port
     - Level
     - Clock, func
     - Generated clock in the SDC
     - In ``shift``
   * - ``clk_d4_out``
     - ``ofa_port``
     - The partition's CLK_D4
     - ``CLK_D4_OUT``
     - ``clk_core`` through the bypassed divider
   * - ``eg_clk``
     - ``ofa_top``
     - CLK_D2 of the top's divider
     - ``CLK_D2_EG``
     - ``clk_core`` (``CLK_CORE_EG``)
   * - ``oh{p}_clk``
     - ``ofa_top``
     - CLK_D4 of ``u_port{p}``, from its ``clk_d4_out``
     - ``CLK_D4_OH{p}``, over ``CLK_D4_P{p}`` at the partition's pin
     - ``clk_core`` (``CLK_CORE_OH{p}``)

The timing model writer makes no arc for a clock that reaches an output as a
generated clock. Each view session therefore writes a second model with the
generated clocks removed, in which the divider's output is data launched by
CLK_CORE, and copies only the clocked arcs of the forwarded outputs into the
first model. Every forwarded clock thus has a ``rising_edge`` arc from
``clk_core`` with early and late tables over input slew and output load, taken
from the routed path at the model's corner. A rising-edge arc fits, since both
edges of a divided clock follow a rising edge of ``clk_core``. A chip timing
the block through its model defines each forwarded clock on the model's output
pin with ``clk_core`` as its source, as in section `What the models leave
out`_.

.. list-table:: Forwarded clock arcs in the SS views
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Arc
     - Load
     - Early
     - Late
     - Run record
   * - ``clk_core`` to ``clk_d4_out`` of the partition
     - 1.20 fF
     - 190.02 ps
     - 199.18 ps
     - Sign-off at RTL freeze (views)
   * - ``clk_core`` to ``eg_clk``
     - 0.09 fF
     - 385.71 ps
     - 399.84 ps
     - Sign-off at RTL freeze (views)
   * - ``clk_core`` to ``oh0_clk``
     - 5.25 fF
     - 402.50 ps
     - 416.05 ps
     - Sign-off at RTL freeze (views)
   * - ``clk_core`` to ``oh1_clk``
     - 0.55 fF
     - 430.33 ps
     - 444.96 ps
     - Sign-off at RTL freeze (views)
   * - ``clk_core`` to ``oh2_clk``
     - 17.65 fF
     - 439.99 ps
     - 453.35 ps
     - Sign-off at RTL freeze (views)
   * - ``clk_core`` to ``oh3_clk``
     - 14.34 fF
     - 486.87 ps
     - 500.93 ps
     - Sign-off at RTL freeze (views)

Each figure is the first entry of a ``cell_rise`` table, at no input slew and
the smallest load of that table. Each forwarded output has two
``rising_edge`` timing groups from ``clk_core``, and the early one is smaller
in every entry.

The forwarded clocks of the top keep running through every reset, and every
divided clock of the block rises on the same CLK_CORE edge.


Port budgets
------------

The source constraints (``constraints/<level>/func.sdc`` and ``shift.sdc``)
take every port budget from ``at_mean_arrival``, a procedure of the sign-off
command. A budget then counts from the mean arrival of its clock at the
level's registers, at the corner being timed, and not from the edge at the
clock pin. An input budget of 450 ps thus means that the signal reaches the
pin 450 ps after the clock edge has reached the block's registers on average,
so the block's own insertion delay lies inside the reference and takes nothing
from the budget. For a clock forwarded on an output port the reference is the
edge at that port.

A maximum input delay is the latest arrival after the reference edge, and the
minimum of 0 is the hold bound. A maximum output delay is the time before the
next reference edge by which the signal must be at the pin, and the minimum of
0 means that it must not change before that edge.

.. list-table:: Budgets of ofa_top (ps)
   :header-rows: 1
   :widths: 30 7 21 21 21

   * - Ports
     - Dir
     - Reference, func
     - func max, min
     - shift (reference, max, min)
   * - ``in{p}_data``, ``in{p}_valid``, ``div_sync``
     - in
     - CLK_CORE, mean
     - 450, 0
     - CLK_CORE, 3000, 0
   * - ``eg{p}_data``, ``eg{p}_trib``, ``eg{p}_valid``
     - out
     - ``CLK_D2_EG`` at ``eg_clk``
     - 900, 0
     - CLK_CORE, 3000, 0
   * - ``eg{p}_ready``
     - in
     - ``CLK_D2_EG`` at ``eg_clk``
     - 1000, 0
     - CLK_CORE, 3000, 0
   * - ``oh{p}_data``
     - out
     - ``CLK_D4_OH{p}`` at ``oh{p}_clk``
     - 1600, 0, multicycle 4 for setup and 3 for hold from CLK_CORE
     - CLK_CORE, 3000, 0
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - CLK_RING, mean
     - 5500, 0
     - CLK_RING, 3000, 0
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - CLK_RING, mean
     - 5500, 0
     - CLK_RING, 3000, 0
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - CLK_CORE, mean
     - 100, 0
     - CLK_CORE, 3000, 0
   * - ``scan_in[22]``, ``scan_out[22]``
     - in, out
     - CLK_RING, mean
     - 100, 0
     - CLK_RING, 3000, 0
   * - ``scan_en``, ``test_mode``
     - in
     - CLK_CORE, mean, held by case analysis
     - 100, 0
     - CLK_CORE, 3000, 0, held by case analysis
   * - ``rst_n``
     - in
     - none
     - at most 1000 to the reset synchronizers, no hold check
     - as in func

.. list-table:: Budgets of ofa_port (ps)
   :header-rows: 1
   :widths: 34 7 21 19 19

   * - Ports
     - Dir
     - Reference, func
     - func max, min
     - shift (CLK_CORE, mean)
   * - ``in_data``, ``in_valid``, ``div_sync``, ``div_load``, ``rst_core``,
       ``rst_div``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``trib_enable``, ``scan_in``, ``scan_en``,
       ``test_mode``
     - in
     - CLK_CORE, mean
     - 600, 0
     - 4000, 0
   * - ``wr0_*``, ``wr1_*``, ``st_*``, ``cfg_ack``, ``cfg_rdata``,
       ``scan_out``
     - out
     - CLK_CORE, mean
     - 600, 0
     - 4000, 0
   * - ``oh_data``
     - out
     - CLK_D4, mean
     - 2400, 0, multicycle 4 for setup and 3 for hold from CLK_CORE
     - 4000, 0

The partition's 600 ps leave the top its share of each 1 ns path across the
boundary (specification, section Timing at the partition boundary). Every
input of both levels is driven by a ``BUFx2_ASAP7_75t_R``, and every output
carries 4 fF, the ring outputs 10 fF. Setup uncertainty is 30 ps on CLK_CORE,
60 ps on CLK_D2, 120 ps on CLK_D4 and 300 ps on CLK_RING and on every clock in
``shift``, and hold uncertainty is 8 ps. Cells and wires are derated by 5%
early and late, and the SRAM's cells by 10%.

The stand-alone SDCs in the hand-off are written from a session on the final
database, with the routed parasitics of SS and FF loaded together and the
clocks propagated. Each budget comes out as a number with the ``-reference_pin``
of the register that ``at_mean_arrival`` chose, nearest the mean at both
corners::

   set_input_delay 450.000000 -clock [get_clocks {CLK_CORE}] -max -add_delay -reference_pin [get_pins {...}] [get_ports {in0_data[0]}]

The pin is kept because its arrival differs between SS and FF and between
early and late, so no single number would give the slacks of both corners. A
budget against a forwarded clock needs no reference pin. ``make
check-constraints`` times every level, mode and corner with the source SDC and
with the written SDC alone, and requires the worst setup and hold slack of
each capturing clock to agree within 1 ps and every constraint to be held
alike. Every level, mode and corner passed in the final run, where the largest
difference was 0.899 ps, the partition's CLK_CORE setup in ``shift`` at SS
(run record Sign-off at RTL freeze).

The written SDCs keep no comments, so the timing exceptions and their reasons
are listed here.

.. list-table:: Timing exceptions of both levels
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - Multicycle 4 for setup and 3 for hold from CLK_CORE to ``oh_data``
       and ``oh{p}_data``
     - The output register is a CLK_CORE register loaded only on the
       CLK_CORE edge at which CLK_D4 rises (``d4_enable``), so it has four
       CLK_CORE cycles to the next CLK_D4 edge and holds through three.
   * - Maximum delay 1 ns, ignoring clock latency, between CLK_RING and
       CLK_CORE both ways, with no hold check
     - CLK_RING is asynchronous. The ring bridge holds its data stable across
       two-flop synchronizers, so each crossing is bounded by one CLK_CORE
       period.
   * - Maximum delay 1 ns from ``rst_n``, ignoring clock latency, with no hold
       check
     - ``rst_n`` is asynchronous and reaches only the clear pins of the reset
       synchronizers.
   * - Case analysis on ``test_mode`` and ``scan_en``, 0 in ``func`` and 1 in
       ``shift``
     - Each mode holds both constant. No transition of either is timed.

The constraint sessions ran in the router's timer, while sign-off reads the
source SDC in OpenROAD. The written SDCs of the top were not timed in OpenROAD.


Reset, DIV_SYNC and test mode
-----------------------------

The chip drives ``rst_n``, ``div_sync``, ``test_mode`` and ``scan_en``. Only
the reset synchronizers clear asynchronously, and every other reset inside the
block is synchronous, so both clocks must run while ``rst_n`` is low. After power-up the divided clocks agree
with one another at an arbitrary phase, and the dividers and the phase counter
are never reset.

.. list-table:: Power-up in the functional mode
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Chip action
   * - 1
     - ``test_mode`` and ``scan_en`` low, ``rst_n`` low, ``clk_core`` and
       ``clk_ring`` running. Before the first ``div_sync`` after power-up or
       after ``shift``, while ``rst_n`` is low, the first load can find a CLK_D4
       count of 2 and give ``oh{p}_clk`` one low phase of one CLK_CORE cycle.
   * - 2
     - ``div_sync`` high for one CLK_CORE cycle while ``rst_n`` is low, within
       its input budget.
   * - 3
     - ``rst_n`` high after it has been low for at least 30 ns, and at least
       18 CLK_CORE cycles after the last high cycle of ``div_sync`` (16 for
       releases 1.0.1 and 1.1.1).

The 30 ns are three CLK_RING periods, set by the ring bridge (specification,
section Resets). The order of steps 2 and 3 is the one that the four-state
simulation needs, since a divider becomes known only at the first load after
``div_sync``, and from release 1.2 the egress's ``sent`` flag, which has no
reset, clears one CLK_D2 period after that load. In silicon the dividers run
from power-up, so the order costs nothing and gives the chip's phase before
any traffic.

.. list-table:: Release after rst_n rises (edges counted from the rise)
   :header-rows: 1
   :widths: 22 78

   * - Last edge in reset
     - Logic
   * - CORE 3
     - Top registers, counters, CORE side of the ring bridge
   * - CORE 4
     - Each port's buffer logic at the top and the partitions' input
       registers. The first input word counted is the one sampled at CORE
       edge 5.
   * - CORE 5
     - The partitions' CORE logic
   * - CORE 20
     - The top's egress of each port
   * - CORE 21
     - The partitions' D2 and D4 logic
   * - RING 3
     - Ring node and RING side of the bridge. It takes a frame for itself
       only after it has seen ``ring_in_frame`` low at a CLK_RING edge.

When ``rst_n`` rises close to an edge the synchronizer may take one edge more.
No port accepts a transfer while the logic behind it is in reset. A single port
is reset through the ring by ``PORT_RESET`` (interface specification, section
Resets), which needs 4 CLK_CORE cycles and gets them from any two ring writes.

``div_sync`` may also come during traffic, while a port is in reset, or while
``rst_n`` is low. It realigns every divided clock by stretching. With edge 0
the CLK_CORE edge that samples its last high cycle, every divided clock rises
at edge ``3 + kP`` (``P`` is 2 for ``eg_clk`` and 4 for ``oh{p}_clk``). One
period of ``eg_clk`` can grow by up to 1 ns and one of ``oh{p}_clk`` by up to
3 ns, and no period or phase is shortened. One rising edge on the old phase may
come before the longer period. The last high cycles of two pulses must be at
least 8 CLK_CORE cycles apart, and a level of any length counts as one pulse
ending at its last high cycle. Pulses closer together can stop ``oh{p}_clk``.

``test_mode`` and ``scan_en`` are static. ``test_mode`` high bypasses every
divider, so each divided clock and each forwarded clock carries ``clk_core``,
and it enables every clock gate so that every gated flop shifts. ``scan_en``
high selects the scan input of every scan flop. The divider bypass
(``ofa_clock_mux``) is a plain AND-OR cell, and the specification gives no
sequence for switching it. A divided clock can therefore get a short pulse
while ``test_mode`` changes, so the chip should change ``test_mode`` only while
``clk_core`` is stopped or while the block's state does not matter. A shift
leaves the dividers, the phase counter and every register with shifted data,
so the return to the functional mode repeats the power-up sequence.


Scan chains
-----------

The block has 23 scan chains on ``scan_in[22:0]`` and ``scan_out[22:0]``, all
on the north edge. Both ``test_mode`` and ``scan_en`` are high in ``shift``,
where ``clk_core`` and ``clk_ring`` run at 100 MHz. Every flop but the reset
synchronizers is a scan flop, and the SRAMs are in no chain.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 20 16

   * - Bits
     - Chain
     - Shift clock
     - Length (flops)
     - Run record
   * - ``4p+k``, 0 to 15
     - Chain ``k`` (0 to 3) of ``u_port{p}``. It passes the top through
       wires and buffers only, with no flop of the top.
     - ``clk_core``
     - 1,299 in chain 0 and 1,298 in chains 1 to 3, 5,193 in one partition.
       From release 1.1.1 on, 1,300 in chains 2 and 3, 5,197 in one partition.
     - Sign-off at RTL freeze, Scan flops for the registers of the release 1.1
       ECO
   * - 16 to 21
     - The top's CORE chains, balanced to within one flop
     - ``clk_core``
     - 2,026 in chains 16, 17, 19 and 21, 2,025 in chains 18 and 20
     - Sign-off at RTL freeze
   * - 22
     - The top's RING chain
     - ``clk_ring``
     - 155
     - Sign-off at RTL freeze

The scan flop has only an inverted output, and each flop drives the next from
it, so a chain of odd length returns its stream inverted. These are chain 0 of
each partition (bits 0, 4, 8 and 12) and the top's chains 18, 20 and 22. Each
divider flop lies inside a chain, never at an end.

The order of flops in a chain is not fixed. Chains are stitched by location
after global placement, each a snake out from its pins' edge and back. Once the
clock tree is built, each chain is regrouped by clock leaf, so that the flops
of one leaf net follow each other and the chain walks from leaf to leaf. A
chain keeps its flops and its ends through this. The routed netlist therefore
gives the order, which is found by following each flop's ``SI`` pin back from
``scan_out[i]`` to ``scan_in[i]``, as the floorplan check and the scan test do.
No scan definition or test protocol file is handed over.

The scan test shifts a random stream through every chain of the routed
partition, 5,193 flops. The top's scan test shifts through the 12,309 flops of
its seven chains and the wiring of the partition chains, with each partition
chain modelled as one flop. Both passed with 0 faults in the final run (run
record Sign-off at RTL freeze). From release 1.1.1 on, the top's scan test also
runs with the ECO partition's netlist in all four ports, through all 23 chains
at their full lengths (run record Scan flops for the registers of the release
1.1 ECO). Capture is not simulated and not constrained,
and no pattern tests the logic between the chains.


Outline and layers
------------------

The top is an L in a bounding box of 298.08 x 403.92 um. The notch in its
northeast quarter, 149.04 x 201.96 um from x 149.04 um and y 201.96 um, is not
part of the block and holds the overhead processor (run record Top floorplan
against global-route congestion). The partition's outline is fixed at 84.024 x
95.850 um. The positions below are those of the final top (run record Sign-off
at RTL freeze), with the origin at the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - x (um)
     - y (um)
     - Size (um)
   * - ``u_port0``
     - 4.00 to 88.02
     - 303.79 to 399.64
     - 84.02 x 95.85
   * - ``u_port1``
     - 4.00 to 88.02
     - 203.86 to 299.71
     - 84.02 x 95.85
   * - ``u_port2``
     - 4.00 to 88.02
     - 104.26 to 200.11
     - 84.02 x 95.85
   * - ``u_port3``
     - 4.00 to 88.02
     - 4.32 to 100.17
     - 84.02 x 95.85
   * - SRAM row A (bank 0)
     - in each column
     - 11.90 to 95.90
     -
   * - SRAM row B (bank 1)
     - in each column
     - 103.97 to 187.97
     -
   * - First SRAM column from the west
     - 98.01 to 141.46
     - 11.90 to 187.97
     -
   * - Second
     - 145.48 to 188.93
     - 11.90 to 187.97
     -
   * - Third
     - 192.94 to 236.39
     - 11.90 to 187.97
     -
   * - Fourth
     - 240.41 to 283.86
     - 11.90 to 187.97
     -
   * - Soft placement blockage
     - 140.04 to 165.04
     - 188.00 to 201.96
     - 25 x 14

The partitions stand in one column on the west edge, ``u_port0`` in the north,
all at R0 and centred on the elbow. The SRAM columns hold ports 0, 1, 2 and 3
from west to east, so the first column is port 0's. A column is a mirrored
pair per row, the west (``lo``) macro at MY and the east (``hi``) macro at R0,
with their pins facing a 10 um channel. The field lies 10 um east of the
partition column and 12 um above the south edge, which leaves an egress band
under it, with 4 um between columns and an 8 um street between the rows. With
this order the write lanes of port 0 come straight down into its column, and
only those of port 1 turn east through the band between row B and the notch. The soft blockage at the notch's
corner keeps the top's cells out of that band (run record Top closure at RTL
freeze: hold buffers, global-route overflow and SRAM clock pins).

Standard-cell rows stop 1 um short of every partition and SRAM, and the
floorplan check finds no cell within 1 um of one. The power grid keeps the same
1 um halo around both kinds of macro. The 4 um strip along the west edge holds
the top's input buffers. Every channel between two macros is at most 12 um
wide. The top's global route reduces the capacity of M2 and M3 by 20%, of M4
and M5 by 15% and of M6 and M7 by 10%. In the final run no edge of either
level's global route was over capacity (run record Sign-off at RTL freeze).

The top's signal pins are on M4 on the west edge and the notch's west edge and
on M5 on the south and north edges and the notch's south edge. On the south
edge the pins of ``eg{p}_*`` lie under the SRAM column of port ``p``, so ports
0 to 3 follow from west to east, and ``eg_clk`` lies in the middle of the SRAM
field. The pins of ``oh{p}_*`` end 0.1 um inside the notch edge, because the
router counts the notch as an obstruction (run record Top detailed route: notch pins and the
power mesh). The partition has its 129 deskew inputs on its west edge and all
other pins on its east edge, on M4.

.. list-table:: Layers
   :header-rows: 1
   :widths: 20 40 40

   * - Layers
     - ``ofa_port``
     - ``ofa_top``
   * - M1
     - cell pins and rails
     - cell pins and rails
   * - M2 to M5
     - signal routing, M2 rails, M5 supply straps
     - signal routing, M2 rails, M5 supply straps
   * - M6, M7
     - free, the top routes and straps over the partition
     - signal routing and supply straps
   * - M8, M9
     - free
     - power mesh only

The partition's LEF obstructs M1 to M5 over its whole outline. The top's LEF
gives the bounding box as its size and obstructs only the L on every layer, as
two rectangles per layer: the south half, 298.08 x 201.96 um, and the
northwest quarter, 149.04 x 201.96 um above it. The notch and the pins of
``oh{p}_*`` on its edges are therefore open to a placer and a router that read
only the LEF.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The top's supply pins are its M9 straps. Each is 1.6 um wide and upright, with
VDD and VSS 2.6 um apart and a pair every 43.2 um placed so that one pair runs
over the middle of each partition's width. Four pairs run the full height of
the west half, and three pairs run in the east half from the south edge to the
notch. The M8 straps, also 1.6 um wide, run across at a third of the
partitions' pitch, rounded to 0.08 um, which is 33.28 um in the final top, so
that one VDD and one VSS crossing lie over the middle of every partition. M8
carries no pin. Below the mesh, M7 straps run every 10.8 um, M6 straps at a
ninth of the partitions' pitch (11.136 um in the final top), and M5 straps
every 5.4 um join the SRAMs' M4 pins and the partitions' M5 pins. The
partition's supply pins are its M5 straps, 0.12 um wide with a VDD and VSS
pair every 5.4 um, which the top joins from its M6 straps.

The block expects a package bump of each net at each crossing of that net's M8
and M9 straps, each a 16 um pad on its M9 strap. The final top has 66 such
crossings per net, 12 on each of the four straps of the west half and 6 on
each of the three of the east half. Sign-off's drop analysis feeds each bump as
five points 4 um apart along the strap, 330 points per net, listed in
``signoff/ofa_top.sources.toml``, which the feed point script writes from the
routed top.

Static IR drop is at most 3% of 0.63 V per rail. The drops of the two levels
add, so the limit is shared as 1% (6.3 mV) inside a partition and 2% (12.6 mV)
in the top's grid, measured from the bumps. Any drop above the bumps, in the
package and the chip's own supply, is outside these figures.

.. list-table:: Static drop of the worst rail
   :header-rows: 1
   :widths: 22 36 42

   * - Level
     - Drop
     - Run record
   * - ``ofa_port``
     - 0.30%
     - Sign-off at RTL freeze
   * - ``ofa_top``
     - 1.76% (11.1 mV at ``u_port0``)
     - Sign-off at RTL freeze

With the activity of the workload run, sign-off gives 90.9 mW for the top at
SS and 8.9 mW for the partition (run record Sign-off at RTL freeze). The SRAM
power comes from its typical Liberty view, so the drop and the power are
estimates. The partition's feed points assume the top's M6 straps every
10.8 um, and the partition's drop has not been run with the top's M6 pitch.


What the models leave out
-------------------------

The timing models were compared with the netlists they stand for, at SS and
FF, by ``make models-check``. The partition's views, used by the top, were
compared with both levels read flat, and the top's model, timed as one cell
with the top's port constraints, with the top's netlist at its ports. In these
comparisons the port budgets count from the clock at the block's pins, since a
model has no register for ``at_mean_arrival`` to refer to, so their port
slacks are not the sign-off figures. The comparisons on an earlier layout found
the following, and the slacks in this table are of that layout (run record
Timing models with the forwarded clocks).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Effect and remedy
   * - Egress of the top's model
     - The model relates the ``eg{p}_*`` ports to ``clk_core``, although
       CLK_D2 registers drive and capture them. With the top's constraints
       alone these paths read one CLK_CORE period short (SS setup -389.5 ps
       against 648.3 ps in the netlist). Where the model stands for the top,
       the constraints need a multicycle of 2 for setup and 1 for hold from
       CLK_CORE to ``CLK_D2_EG`` and from ``CLK_D2_EG`` to CLK_CORE.
   * - Forwarded-clock pairs of the top's model
     - The model reads every pair with a forwarded clock 14 to 42 ps worse than
       the netlist in setup and hold alike, for example 28 ps on
       ``oh0_data[5]`` at SS. This is the credit for the clock tree shared by
       launch and capture, which a model cannot take. The error is
       pessimistic.
   * - ``rst_n``
     - Its bound (``set_max_delay -ignore_clock_latency``) is not carried by
       the writer. The model takes the capture clock's latency off the check
       and read it 156 ps better than the netlist at SS, so ``rst_n`` is judged
       on the netlist alone.
   * - Scan shift
     - Up to release 1.2 no view is written. The bypassed divider forwards
       ``clk_core`` as a combinational clock, which the functional arc does
       not describe. From release 1.3 the hand-off has shift views, written
       with the generated clocks on the forwarded ports taken off, so that
       each forwarded clock is a combinational arc from ``clk_core``. The
       writer leaves out the shift SDC's exceptions with ``-through`` or
       ``-to``, which makes the views tighter than the netlist where one
       applies. ``make models-check-shift-1.3`` compares them with the
       netlists as the functional views are compared, at SS and FF under the
       top's ``shift`` SDC. On release 1.3's layouts the partition's shift
       views read -1.7 to +1.5 ps off both levels read flat, and the top's
       shift view -0.7 to +0.2 ps off its netlist at its ports, with
       ``rst_n`` judged on the netlist alone (run record Release 1.3). No
       compared pair runs between CLK_CORE and CLK_RING across a level's
       edge, so the views' handling of the SDC's exceptions between those
       clocks is not covered. ``make models-shift-proof-1.3`` shows the
       comparison failing on a partition whose fast shift view is its slow
       one.
   * - TT
     - The TT views are written but not compared.

The chip's constraints for the top's model define the forwarded clocks on the
model's pins and add the egress multicycles, as the comparison does::

   create_generated_clock -name CLK_D2_EG -source [get_ports clk_core] -divide_by 2 [get_ports eg_clk]
   create_generated_clock -name CLK_D4_OH0 -source [get_ports clk_core] -divide_by 4 [get_ports oh0_clk]
   set_multicycle_path 2 -setup -start -from [get_clocks CLK_CORE] -to [get_clocks CLK_D2_EG]
   set_multicycle_path 1 -hold -start -from [get_clocks CLK_CORE] -to [get_clocks CLK_D2_EG]
   set_multicycle_path 2 -setup -end -from [get_clocks CLK_D2_EG] -to [get_clocks CLK_CORE]
   set_multicycle_path 1 -hold -end -from [get_clocks CLK_D2_EG] -to [get_clocks CLK_CORE]

The same lines serve ``oh1_clk`` to ``oh3_clk``, with the pins of the block's
instance in place of its ports.

The tolerance was set at twice the largest difference in each direction at
either corner on the earlier layout, rounded up to 5 ps, for the worst setup
and hold slack of each clock pair. A clock pair missing from either side fails
the comparison. Both comparisons passed on the final layouts (run record Timing
models with the forwarded clocks).

.. list-table:: Tolerance of the models, model slack less netlist slack
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Model
     - Reads worse by at most
     - Reads better by at most
     - Largest, earlier layout
     - Largest, final layouts
   * - Partition's views against both levels flat
     - 5 ps
     - 10 ps
     - -1.0 and +2.6 ps
     - -1.6 and +1.0 ps
   * - Top's model against the top's netlist
     - 85 ps
     - 10 ps
     - -41.9 and +4.8 ps
     - -44.2 and +7.8 ps

A chip path timed through the top's model with at least 10 ps of slack
therefore has positive slack in the netlist, and the model may take up to
85 ps too much from a path with a forwarded clock. On the final layouts the
top's model reads up to 7.8 ps better than its netlist, 2.2 ps inside that
bound. The comparison covers the four worst paths of each endpoint and
not the arcs inside a partition, which flat timing and sign-off judge.

The flat report (``make flat-timing``) covers what the models leave out. It
reads the routed netlists of both levels with their parasitics, one corner a
session, and gives the worst setup and hold slack of every pair of launching
and capturing clocks, split by where the paths start and end (a partition, the
top or a port). It times the egress and overhead paths on their real CLK_D2 and
CLK_D4 registers with the credit for the shared clock tree, and ``rst_n``
through the netlist. It fails on a net with a load and no parasitics. In the
final run no endpoint failed, and the worst slack was +37.9 ps for setup at SS
and +10.1 ps for hold at FF (run record Sign-off at RTL freeze). It covers the
functional mode only, so scan shift across the levels rests on each level's
own sign-off with the partition's views.
