Fornjot-OFA release notes
=========================

Fornjot-OFA reaches chip integration as two hardened levels, the port
partition ``ofa_port``, placed four times, and the top ``ofa_top``. Release
1.0 was built from the RTL frozen at commit ecdd6e5. Every later release keeps
that RTL in ``rtl/`` and either changes checks and documents alone or changes
the routed layout of an earlier release by an ECO. A change of the RTL, the
model or the bench is kept as a patch in ``eco/``, which the build applies to
a copy of the sources. Every release that is still built has its own make target,
which rebuilds it from an empty build folder and runs its sign-off and project
checks. The
hand-off files of each release are described in the integration notes, and
the run records named below are in ``runs/``.

.. list-table:: Releases
   :header-rows: 1
   :widths: 9 33 18 22 18

   * - Release
     - Change
     - Layout
     - Verdict
     - Target
   * - 1.0
     - First release, commit e9bbda7
     - both levels from the frozen RTL
     - SIGNOFF PASS at both levels
     - rebuilt as release 1.0.1
   * - 1.0.1
     - Clock checks within the partition, commit 38016cf
     - release 1.0's
     - SIGNOFF PASS at both levels, port reset test a listed miss
     - ``make signoff-1.0.1``
   * - 1.1
     - A tributary loses its Cm synchronization on a slot set change or
       when disabled, commit 3c499d5
     - partition changed by an ECO
     - partition PASS, top not signed off
     - replaced by release 1.1.1
   * - 1.1.1
     - The ECO's added flops scanned, the top signed off over the changed
       partition
     - partition changed by an ECO
     - SIGNOFF PASS at both levels, port reset test a listed miss
     - ``make signoff-1.1.1``
   * - 1.2
     - ``WORDS_READ`` counts the word that moves at a port reset
     - top changed by an ECO
     - SIGNOFF PASS at both levels, every project check passing
     - ``make signoff-1.2``
   * - 1.3
     - Spare cells, the top's idle clock buffer removed
     - both levels changed
     - SIGNOFF PASS at both levels, every project check passing
     - ``make signoff-1.3``
   * - 1.4
     - The GMP Cm hunt
     - partition changed in metal on the spares, top unchanged
     - partition SIGNOFF PASS; top SIGNOFF OPEN on a tool row alone
     - ``make signoff``


Release 1.0
-----------

Release 1.0 is commit e9bbda7, on the RTL frozen at commit ecdd6e5. A ``make
signoff`` in a fresh clone with an empty build folder rebuilt both levels from
the RTL and passed every project check, and the sign-off command's release
runs on the same build passed at both levels (run record Sign-off at RTL
freeze, ``runs/signoff_freeze.rst``)::

   signoff run signoff/ofa_port.toml --release
   SIGNOFF PASS ofa_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/ofa_top.toml --release
   SIGNOFF PASS ofa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At this release ``make handoff`` gave each level's hand-off views in
``build/handoff/<level>/``: GDS, routed netlist, abstract LEF, Liberty at SS,
TT and FF with the forwarded-clock arcs, SPEF at each corner, stand-alone SDC
for the ``func`` and ``shift`` modes, and the pin order (integration notes,
section Hand-off files).

Three commits after the release change no input of the layout. Commit 991edff
adds bench stimulus for a mutant that the release's mutation check left alive,
bit 4 of one step's JC1 mask inverted in ``u_port3``. Commits 2bf3980 and
90ce53d move the hold repair's option into ``tools/`` and mend two stamps of
the flow. Both levels rebuilt with them give netlists identical to the
release's.


Release 1.0.1
-------------

Release 1.0.1 is commit 38016cf. It adds the clock checks of the
specification's targets within a partition, each with a fault trial in the
sign-off configuration (``runs/clock_targets.rst``):

* 80 ps of skew over the CORE and divided registers of each partition copy
* 350 ps and 420 ps of insertion from the partition's own ``clk_core`` pin

It also states the size and clock figures below as the specification gives
them. Only checks and documents change. The layouts, netlists and sign-off
verdicts are those of release 1.0, rebuilt, and the synthesized and routed
netlists and the DEF files of both levels are identical to release 1.0's (run
record Release 1.0.1, ``runs/release_1_0_1.rst``). The sign-off command's
release run passed on that build at both levels::

   SIGNOFF PASS ofa_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS ofa_top: 31 passed; not applicable: frozen, antenna, rebuilt

The layouts of release 1.0.1 are the start of both ECOs of the later
releases. Their figures against the specification's targets are:

.. list-table:: Release 1.0.1 against the targets
   :header-rows: 1
   :widths: 30 22 24 24

   * - Target
     - Limit
     - ``ofa_port``
     - ``ofa_top``
   * - Worst setup slack, SS
     - 0 ps
     - +49.3 ps
     - +57.5 ps
   * - Worst hold slack, FF
     - 0 ps
     - +11.1 ps
     - +6.1 ps
   * - Flat timing over both levels
     - 0 ps
     - n/a
     - setup +37.9 ps at SS, hold +10.1 ps at FF
   * - Die area (outline fixed at RTL freeze)
     - 8,055 and 120,410 um2
     - 8,053.7 um2
     - 120,400 um2 (bounding box of the L)
   * - Cells, synthesized
     - planned 27,000 a partition, 15,000 at the top, about 123,000 in all;
       sign-off ceiling 81,000 and 45,000
     - 25,495
     - 36,344 (the planned 15,000 corrected to this count); 138,324 over the
       block
   * - Utilization on the floorplan
     - 54% and 52%, within 1%
     - 54.1%
     - 51.3%
   * - SLVT share of cells
     - at most 25%
     - 0.65%
     - 3.14% (1.55% over the block)
   * - Clock insertion from the partition's ``clk_core`` pin, latest arrival,
       CLK_CORE registers, SS and FF
     - 350 ps
     - 237.1 and 141.2 ps
     - n/a
   * - Clock insertion from the partition's ``clk_core`` pin, latest arrival,
       divided registers, SS and FF
     - 420 ps
     - 255.8 and 147.1 ps
     - n/a
   * - Clock insertion from the block's ``clk_core`` pin, latest arrival,
       CLK_CORE registers and SRAMs, SS and FF
     - 595 ps
     - n/a
     - 453.0 and 276.1 ps
   * - Clock insertion from the block's ``clk_core`` pin, latest arrival,
       divided registers, SS and FF
     - 714 ps
     - n/a
     - 456.9 and 270.0 ps
   * - Clock skew within each partition, CORE and divided registers, SS and FF
     - 80 ps
     - 41.9 and 26.5 ps (each copy)
     - n/a
   * - Clock skew over both levels, SS and FF
     - 100 ps
     - n/a
     - 82.8 and 50.9 ps
   * - Static IR drop, worst rail
     - 1% and 2% of 0.63 V
     - 0.30%
     - 1.76%
   * - Global-route overflow, router violations
     - 0
     - 0, 0
     - 0, 0
   * - DRC and LVS
     - clean
     - clean
     - clean
   * - Egress throughput
     - 1000 words in 1000 CLK_D2 cycles
     - 1000
     - 1000
   * - Write latency
     - 16 CORE cycles
     - n/a
     - worst 9 (13 at ``N_TRIB`` = 12)
   * - Coverage, lines and branches
     - 90%
     - 100% and 100%
     - 100% and 100%
   * - Mutants caught, all and control
     - 85% and 70%
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - Timing models against netlists
     - tolerance of ``runs/timing_models.rst``
     - -1.6 to +1.0 ps against flat
     - -44.2 to +7.8 ps against its netlist

The timing, size, IR drop and check figures come from each level's sign-off
run. The flat figures, the insertion from the block pin and the skew come
from ``make flat-timing`` and ``make flat-clocks``, the insertion from the
partition pin from ``make partition-clocks``, the SLVT shares from ``make
check-vt``, the latency from the write latency test and the model figures
from ``make models-check``, all on the same layouts. Closure of the top
brought its hold buffers from 8,299 to 538 by the router's count, and its
global-route overflow from 782 edges to 0 (``runs/ofa_top_closure.rst``).

Release 1.0.1 is rebuilt by ``make signoff-1.0.1``. Its last run, ``make
signoff-1.0.1 THREADS=8`` at commit a9e1055 on the clean build of release 1.3,
exited 2 on the port reset test alone (7 of 24 runs fail, design review R39), with every other project check
of release 1.0.1 passing::

   SIGNOFF PASS ofa_port: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS ofa_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt


Release 1.1
-----------

Release 1.1 is commit 3c499d5. A tributary whose slot set changes at a table
copy, or whose ``TRIB_ENABLE`` is clear, loses its Cm synchronization and
carries no data until a plain JC of the new signal, and ``CM[t]`` shows the
flag as ``CM_SYNC`` in bit 15 (specification, section Release 1.1 change;
design review R32 to R38). The RTL stays frozen at commit ecdd6e5. The change
is kept as patches, ``eco/rtl.patch`` for the RTL and ``eco/bench.patch`` for
the model, the bench and its cases. The new bench run ``resync`` fails on the
frozen RTL and passes on the patched RTL. A unit test of the decoder covers a
loss on the edge of a JC decode, which the ring cannot aim at
(``runs/ofa_port_eco_bench.rst``).

``flow/eco/`` synthesizes the patched partition with the release's script,
brings the new fan-in cones of the changed registers into the released routed
database, sweeps the gates that drive nothing, places, repairs and routes only
the new cells, and writes the changed partition's own database, GDS, netlist,
parasitics and views. The partition gained 1,550 cells and lost 1,241, and no
released cell moved or changed size (run record Functional ECO of release 1.1,
``runs/release_1_1_eco.rst``, with every touched cell, pin and net in
``runs/ofa_port_eco_changes.txt``).

.. image:: images/ofa_port_eco.png
   :width: 250
   :alt: the changed partition, with the cells of the ECO in red in the
         overhead and demapper area

The partition was signed off. The top was not, because the frozen check could
not run on a top whose layout is unchanged. ``make handoff`` gathered the views
of release 1.1. Its partition GDS, netlist, Liberty and SPEF and its top GDS
and Liberty were new. The partition's LEF, pin order and constraints and the
top's netlist, LEF, SPEF, pin order and constraints were release 1.0.1's
(integration notes, section Release 1.1).

.. list-table:: The partition of release 1.1 against release 1.0.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Worst setup slack, SS
     - +49.3 ps
     - +94.7 ps
   * - Worst hold slack, FF
     - +11.1 ps
     - +10.7 ps
   * - Cell area, cells placed
     - 4,154.0 um2, 28,058
     - 4,183.0 um2, 28,367
   * - Registers
     - 5,193
     - 5,197 (four not scanned)
   * - SLVT share of the partition and the block
     - 0.65%, 1.55%
     - 2.40%, 2.66%
   * - Flat timing over both levels
     - setup +37.9 ps at SS, hold +10.1 ps at FF
     - setup +49.4 ps at SS, hold +10.1 ps at FF
   * - Clock skew within each partition, SS
     - 41.9 ps
     - 43.4 ps
   * - Partition views against flat timing
     - -1.6 to +1.0 ps
     - -1.6 to +1.2 ps

Release 1.1 is replaced by release 1.1.1, which has the same function.


Release 1.1.1
-------------

Release 1.1.1 keeps the function of release 1.1 and closes what release 1.1
left open. The four flops that the ECO adds are scan flops on the partition's
chains, the top over the changed partition is signed off, and every run of
the full-chip bench also runs with the divided clocks in silicon's order (run
record Release 1.1.1, ``runs/release_1_1_1.rst``).

Scan
~~~~

The ECO's stage ``flow/eco/scan.tcl`` swaps each added register for the scan
flop of the same drive, with SE on ``scan_en``, and stitches it into the
shorter of the two nearest CORE chains. Partition chains 2 and 3 grow from
1,298 to 1,300 flops, with no new port. The scan shift tests pass at these
lengths on the partition's netlist (``make scan-ofa_port_eco``) and on the
top's netlist over four copies of it (``make scan-ofa_top_eco``). The frozen
table names the three released flops whose scan input was rewired
(``runs/ofa_port_eco_scan.rst``).

Top
~~~

The ECO writes no layout of the top, so the top's sign-off configuration has
no frozen table, and the command reads the frozen check as not applicable.
``make check-top-unchanged`` holds the top's DEF to release 1.0.1's byte for
byte and its GDS in every cell but the partition, and a fault of each kind is
caught.

Silicon's order
~~~~~~~~~~~~~~~

In the RTL a divided clock rises after the CORE registers of its edge have
moved, whereas in silicon every flop takes the value from before a shared
edge. A clock model bound into each divider gives silicon's order, and a
check fails it when it is one edge off the divider. Every bench run of
releases 1.0.1 and 1.1 passes in both orders, ``div_sync`` with four
realignments in traffic among them (``runs/silicon_order.rst``), and ``make
ci`` runs them in silicon's order. The sign-off command's own bench and gate
simulation stay in the RTL's order, because its bench may not reach inside the
design. The 51 crossings of both levels are listed from the RTL with the rule
each follows and the runs that exercise it (``runs/crossings.rst``), and none
lies between the partition and the top (design review R35, closed).

Sign-off
~~~~~~~~

The sign-off command's runs in record mode on one build (commit 0ba4092, with
the rows in ``runs/signoff.csv``) and its release runs on the same build
gave::

   signoff run signoff/ofa_port_eco.toml --record
   SIGNOFF PASS ofa_port_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   signoff run signoff/ofa_top_eco.toml --record
   SIGNOFF PASS ofa_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
   signoff run signoff/ofa_port_eco.toml --release
   SIGNOFF PASS ofa_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff run signoff/ofa_top_eco.toml --release
   SIGNOFF PASS ofa_top_eco: 31 passed; not applicable: frozen, antenna, rebuilt

``make signoff`` at commit 48852ad, with an empty build folder, rebuilt every
level of releases 1.0.1 and 1.1.1 from the RTL to GDS, the ECO included, in
103 minutes, and gave the same layouts as that build, byte for byte in each
DEF::

   SIGNOFF PASS ofa_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS ofa_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS ofa_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_eco: 31 passed; not applicable: frozen, antenna, rebuilt

Every project check of both releases passed in the same run (simulations in
both orders, crossing monitor runs, scan shift of the partitions and through
the top, floorplan, SLVT share, flat timing and clocks at SS and FF, partition
clocks, timing models and the comparison of the top's layouts) but one. The
port reset test, a listed miss (``signoff/pending``), shows that a word moving
on the egress at the edge where a port's egress takes ``PORT_RESET`` is not
counted in ``WORDS_READ`` (design review R39). It fails in both simulation
orders on releases 1.0.1 and 1.1.1, which keep it, and release 1.2 fixes it.
That target is now ``make signoff-1.1.1``, with ``make signoff-1.0.1`` for
release 1.0.1. CI passed at commit 53449b2 in 1,167 s and at commit 8eecd02 in
986 s.

.. list-table:: The partition of release 1.1.1 against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - Worst setup slack, SS
     - +94.7 ps
     - +93.8 ps
   * - Worst hold slack, FF
     - +10.7 ps
     - +10.5 ps
   * - Cell area
     - 4,183.0 um2
     - 4,182.2 um2
   * - Cells added and removed by the ECO
     - 1,550 and 1,241
     - 1,544 and 1,241
   * - Scan flops in the partition's chains
     - 5,193, four flops not scanned
     - 5,197
   * - SLVT share of the partition and the block
     - 2.40%, 2.66%
     - 2.33%, 2.62%
   * - Flat timing over both levels
     - setup +49.4 ps at SS, hold +10.1 ps at FF
     - setup +49.4 ps at SS, hold +10.1 ps at FF
   * - Clock skew within each partition and over both levels, SS
     - 43.4 ps, 84.7 ps
     - 43.9 ps, 85.2 ps
   * - Partition views against flat timing
     - -1.6 to +1.2 ps
     - -1.6 to +1.1 ps

``make signoff-1.1.1 THREADS=8`` ran last at commit 2880f7c on the clean
build of release 1.3 and exited 2 on its listed miss alone. The port reset
test failed 7 of its 24 runs, and every other project check of release 1.1.1
passed, the comparison of the top's layout with release 1.0.1's among them::

   SIGNOFF PASS ofa_port_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_eco: 30 passed; not applicable: lock, frozen, antenna, rebuilt


Release 1.2
-----------

Release 1.2 answers design review R39 by a functional ECO of the routed top,
over the partition of release 1.1.1 (run record Release 1.2,
``runs/release_1_2.rst``). The interface specification states the outcome
first (sections Egress, Registers and Resets). A word offered at the
``eg_clk`` edge that takes a port reset moves if ``eg{p}_ready`` is high and
is counted, and ``eg{p}_valid`` is low from the next edge. The interface
specification also gives the reason against withholding the word.
``eco/egress.patch`` takes the reset off the egress's ``sent`` flag, on top of
release 1.1's patches, and ``eco/bench_1_2.patch`` makes the bench's resets
run compare every ``WORDS_READ`` with the words at the pins across a reset of
each port with ready high.

The review of the change (design review R40 to R43) also moved the four-state
lead of ``div_sync`` from 16 to 18 CORE cycles and led to two checks at the
pins that catch mutants of the top's wiring. The port reset test passes in all
24 runs on release 1.2 and fails 7 on release 1.1.1, and the resets run of the
new bench fails release 1.1.1 with 5 counters one word short
(``runs/port_reset.rst``).

``flow/eco/`` takes the level as a parameter. On the released routed top it
adds the 8 cells of the four new ``sent`` cones and one hold buffer, removes 5
gates, and moves or resizes no released cell (every touched cell, pin and net
in ``runs/ofa_top_1_2_changes.txt``). The change adds no register, so the
chains keep their lengths. The top's sign-off configuration
(``signoff/ofa_top_1_2.toml``) has a frozen table, generated from the ECO's
lists, that holds the released top's ports, pins, pin order, outline, clock
tree, placement and upper grid layers. It takes the place of ``make
check-top-unchanged``, which applies only to release 1.1.1. The mutants are
drawn in the changed module and the top's wiring.

.. image:: images/ofa_top_1_2_eco.png
   :width: 250
   :alt: the routed top in grey, with the nine cells of the ECO in red beside
         the egress logic of the four ports

``make handoff-1.2`` gathers the views of release 1.2, and ``make
handoff-1.1.1`` those of release 1.1.1 (integration notes, section Release
1.2).

``make signoff`` at commit 44838b8, when it built release 1.2, rebuilt every
level of release 1.2 from an empty build folder in 63 minutes and gave SIGNOFF
PASS on ``ofa_port_eco`` (29 passed) and ``ofa_top_1_2`` (32 passed), with
every project check of release 1.2 passing. The release runs passed at both
levels. CI passed at that commit in 948 s.

.. list-table:: The top of release 1.2 against release 1.1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1.1
     - Release 1.2
   * - Worst setup slack, SS
     - +57.5 ps
     - +57.5 ps
   * - Worst hold slack, FF
     - +6.1 ps
     - +6.1 ps
   * - Cells added and removed by the ECO
     - none
     - 9 and 5, none moved or resized
   * - Nets rerouted
     - none
     - 27
   * - Scan flops in the top's chains
     - 12,309
     - 12,309
   * - SLVT share of the top and the block
     - 3.14%, 2.62%
     - 3.14%, 2.62%
   * - Flat timing over both levels
     - setup +49.4 ps at SS, hold +10.1 ps at FF
     - setup +49.4 ps at SS, hold +10.1 ps at FF
   * - Clock skew within each partition and over both levels, SS
     - 43.9 ps, 85.2 ps
     - 43.9 ps, 85.2 ps
   * - Port reset test
     - 7 of 24 runs fail
     - 24 of 24 pass

The release 1.2 figures come from ``make signoff`` at commit a202db3 and the
release 1.1.1 figures from the runs at commit 0ba4092. The top's worst paths
are released ones, so its setup and hold slack are as before. The new
``sent`` cones read +745.8 ps of setup at SS and +35.1 ps of hold at FF in the
functional mode.

``make signoff-1.2 THREADS=8`` ran last at commit 2880f7c on the clean build
of release 1.3, on the layouts of release 1.2 that ``make signoff`` had built
on the way, and exited 0 after 64 minutes with every project check of release
1.2 passing::

   SIGNOFF PASS ofa_port_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_1_2: 31 passed; not applicable: lock, antenna, rebuilt


Release 1.3
-----------

Release 1.3 adds spare cells to the routed partition of release 1.1.1 and the
routed top of release 1.2, ready for metal-only fixes, and takes out the top's
idle clock buffer ``clkbuf_6_7__f_clk_core``. Function and RTL are release
1.2's (run record Release 1.3, ``runs/release_1_3.rst``).

Each level carries groups of spares with their inputs tied low and their
outputs open (specification, section Spare cells): 37 groups in the partition
and 56 at the top. A group holds two ``INVx1`` and one each of ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
``XOR2x2`` and ``BUFx2``, two ``SDFHx1`` and, at the top, one ``ICGx1``, all
RVT, with four ``TIELOx1``. The groups stand where each unit's registers are.
More stand where a register would otherwise be beyond the reach, 18 um in the
partition and 25 um at the top, the distances at which a detour through the
slowest spare still fits in the register units' worst slack. A register in a
channel or a strip too narrow for a group is served from outside it, up to
100 um away at the top. Spare flops are clocked from the nearest CORE leaf, so
that none is unclocked, and sit on no scan chain. The review of the plan
(design review R44 to R52) worked two fixes through the spares at each level,
and listed the units whose tightest paths are too tight for a spare at the
full reach.

.. image:: images/ofa_top_1_3_spares.png
   :width: 250
   :alt: the routed top in grey with its 56 spare groups in red

Scripted stages (``flow/eco/spare_sites.tcl``, ``spare_plan.py``,
``spares.tcl`` and ``route.tcl``) add the spares to the routed layouts in free
sites, legalize them with every released cell locked and route their nets. No
released cell is moved or resized, and the clock nets keep their wires.
``make check-spares-1.3`` holds each level to the plan (count and mix, reach of
every type from every register, keep-outs, tied inputs) and fails on bad
inputs (``make check-spares-proof``). Each level has its sign-off
configuration (``signoff/ofa_port_1_3.toml``, ``ofa_top_1_3.toml``) with a
``[frozen]`` table generated from the stages' lists. ``make handoff`` gathers
release 1.3's views with the spare lists (``runs/ofa_*_1_3_spares.csv``) and
new shift-mode Liberty views (integration notes, section Release 1.3).

.. list-table:: Release 1.3 against the layouts it starts from
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``ofa_port`` 1.1.1
     - ``ofa_port`` 1.3
     - ``ofa_top`` 1.2
     - ``ofa_top`` 1.3
   * - Worst setup, SS
     - +93.8 ps
     - +92.9 ps
     - +57.5 ps
     - +57.5 ps
   * - Worst hold, FF, func
     - +10.5 ps
     - +9.8 ps
     - +6.1 ps
     - +6.1 ps
   * - Spares, tie cells, cells removed
     -
     - 481, 148, none
     -
     - 784, 224, 1 buffer
   * - Nets rerouted
     -
     - 258
     -
     - 994
   * - Utilization (project script)
     - 57.80%
     - 58.79%
     - 55.71%
     - 55.92%
   * - SLVT share
     - 2.33%
     - 2.29%
     - 3.14%
     - 3.10%
   * - Static IR drop
     - 0.298%
     - 0.300%
     - 1.767%
     - 1.784%
   * - Power, leakage
     - 8.95, 0.112 mW
     - 9.04, 0.113 mW
     - 91.09, 2.402 mW
     - 91.58, 2.404 mW

Flat timing over both levels reads +49.4 ps of setup at SS (as in release 1.2)
and +9.5 ps of hold at FF (+10.1 ps before), with the skew over both levels at
85.1 ps at SS (85.2 ps before). Taking the idle buffer off its trunk clocks the
SRAMs on that trunk 1 ps earlier at FF. The release 1.3 figures come from
``make signoff`` at commit 84ae27a and equal those of the working build of
commit 2729055. The release 1.2 and 1.1.1 figures come from ``make signoff``
at commit a202db3. The bench kills ``trib_enable[1]`` of ``u_port2`` stuck at
1 (``make mutants-1.3``).

Release 1.3 passed sign-off at both levels in ``make signoff`` at commit
84ae27a, with every project check of the release passing.

``make signoff THREADS=8`` at commit 84ae27a, in a fresh clone whose build
folder began empty, rebuilt every level of releases 1.0.1 to 1.3 from the RTL,
ran the sign-off command on both levels of release 1.3 and then the project's
checks of release 1.3, and exited 0 after 75 minutes::

   SIGNOFF PASS ofa_port_1_3: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_1_3: 31 passed; not applicable: lock, antenna, rebuilt

Every project check of release 1.3 passed in that run, the port reset test in
all 24 runs and the crossing monitor runs over 687 register pairs, as in
release 1.2 (``runs/crossings_1_3.rst``). The lock check, which compares the
configurations' limits with the specification's lock, found no lock beside the
clone and was not applicable there. It passed in the record and release runs,
which were made from the project's own checkout.

.. list-table:: Runs of release 1.3
   :header-rows: 1
   :widths: 50 13 37

   * - Run
     - Commit
     - Verdict
   * - ``make signoff`` in a fresh clone with an empty build folder
     - 84ae27a
     - SIGNOFF PASS at both levels, every project check passing, exit 0
   * - Comparison of the shift-mode views with the netlists, added to ``make
       signoff`` at f6bf643, and its proof, on the build of that run
     - 2880f7c
     - pass, and the proof fails on the swapped view
   * - Sign-off command in record mode, on the working build, whose layouts
       and figures equal those of the clean run
     - 2729055
     - SIGNOFF PASS, 28 and 31 passed
   * - Sign-off command with the release bars (``--release``), same build
     - 2729055
     - SIGNOFF PASS, 29 and 32 passed
   * - CI, ``bash .ci/run`` in a fresh clone with an empty HOME, on a host
       loaded with a sign-off run
     - a311878
     - passed in 1,169 s

From release 1.4 on, ``make signoff-1.3`` runs release 1.3's sign-off and
checks, and ``make handoff-1.3`` gathers its hand-off files.


Release 1.4
-----------

Release 1.4 adds the hunt of the GMP Cm decoding (ITU-T G.709, Annex D, clause
D.3), so that a tributary whose mapper signals a step in every multiframe is
synchronized from its second step. A step that matches no pattern while the
tributary is synchronized starts a hunt too, so a mapper that keeps stepping
after a lost step is followed again two steps later. The rules are in the
specification, section Justification control and Cm, and the run record
Release 1.4 (``runs/release_1_4.rst``) gives the runs.

The change is made in metal on release 1.3's partition. A hand-written list of
spare gates implements the RTL patch, a script chooses the spare of each gate
from the spare list, and a scripted stage (``flow/eco/metal.tcl``) cuts the
used spares' inputs from their tie nets, joins them to the change's nets,
moves 37 released pins and the clock pins of 24 spare flops to CLK_D2 leaves,
and routes the 255 touched nets on M2 to M5. It uses 127 of the 481 spares.
No cell is added, removed, moved or resized, fill included, and the top's
layout is release 1.3's byte for byte. The used flops stay off the scan
chains.

.. image:: images/ofa_port_1_4_spares.png
   :width: 250
   :alt: the partition in grey with the 127 used spares in red

A review of the change found that a slot set change did not clear a hunt on a
tributary that was not synchronized, when the change came on a CLK_D2 edge
(design review R53). The hold of the change now lasts while the tributary is
synchronized or hunting, one spare gate per tributary. The review's other
findings corrected the model, the interface specification and the plan's
figures (R54 to R58).

The partition passed sign-off, in record mode and with the release bars. The
top, whose layout is release 1.3's, gives SIGNOFF OPEN: the sign-off command
stops its frozen check with "frozen.start is the final layout itself", and the
goals of no cell changed have no figure without that check. These are
'tool:' rows of ``signoff/pending``, and ``make check-top-unchanged-1.4``
stands in for them. Every other check of the top passed. ``make signoff``
from an empty build first exited 2 on prerequisites of the top's release 1.3
files that its targets lacked. After their fix it ran to its end at commit
a715e54 and exited 0: it rebuilt the layouts identically, gave SIGNOFF PASS
for the partition and SIGNOFF OPEN on the tool rows alone for the top, and
every project check passed. The scan test of the partition loses 580
stuck-at faults by structure, 0.24% of its faults, all on used spares, and
release 1.3's patterns must be generated again (design review R59). The runs
and their commits are listed in the README, section Status, and the figures
before and after in the run record.

