Release 1.3
===========

Release 1.3 adds spare cells to the routed partition of release 1.1.1 and the
routed top of release 1.2, so that a small fix after tape-out needs new metal
only, and takes the idle clock buffer ``clkbuf_6_7__f_clk_core`` out of the
top. The function, the RTL and every other released cell are release 1.2's.
The plan and its reasons are in the specification, section Spare cells, and
its review in the design review, R44 to R52.

Plan
----

``flow/eco/spare_sites.tcl`` lists each level's rows, macros, blockages and
registers by unit, and ``flow/eco/spare_plan.py`` places the groups: shared
among the units in proportion to their registers at the medians of clusters of
each unit's registers, then added for reach, farthest register first. The plan
reports read::

   ofa_port: 37 groups: 22 shared among the units, 15 for reach; 0 channels
   ofa_top:  56 groups: 40 shared among the units, 16 for reach; 43 channels

Detour cost
~~~~~~~~~~~

``runs/spare_reach.txt`` (``make runs/spare_reach.txt``, from
``tests/spares/reach.tcl``) gives the cost at SS of a detour from a register
through one RVT spare and back, with the platform's average signal wire. The
slowest type, ``AO22x1``, costs 60.8, 92.2, 119.5 and 382.7 ps at 10, 18, 25
and 100 um, and the fastest, ``AND2x2``, 47.2, 65.8, 84.0 and 303.1 ps. The
review's routed detours cost 8 to 11 ps more (R46).

Unit slack
~~~~~~~~~~

``runs/spare_unit_slack.txt`` (``make unit-slack-1.3``, from
``tests/spares/unit_slack.tcl``) gives the worst slack into each unit's
registers, and into the clock gates' enables, on the final layouts with the
router's extraction. The register units read +107.1 ps (``u_port_regs``) and
+130.9 ps (``u_regs``) at SS, which set the reach of 18 and 25 um. The units
below them are ``u_slot_map`` (+78.8 ps), ``u_counters`` (+49.4 ps) and
``u_buffer_read3`` (+96.7 ps).

Layout
------

``flow/eco/spares.tcl`` creates each group's cells at its point, ties their
inputs to ``TIELOx1`` cells, eight pins to a tie cell, and joins each spare
flop's clock pin to the leaf of the nearest CORE flop. It removes the fillers,
locks every released cell and blocks the keep-outs while ``detailed_placement``
legalizes the new cells, then checks that no released cell moved.
``flow/eco/route.tcl`` routes the new nets, then the fill and final stages of
the flow run. The final stages read::

   ofa_port: spares: 629 cells added, 0 removed
   ofa_port: spares: legalization moved the new cells 1.06 um from their group's point on average, 3.83 um at most
   ofa_port: eco: 185 touched nets, 0 of them had wires
   ofa_top:  spares: 1008 cells added, 1 removed
   ofa_top:  spares: legalization moved the new cells 1.11 um from their group's point on average, 4.97 um at most
   ofa_top:  eco: 265 touched nets, 0 of them had wires

Both routes ended with no violation. At the top the first pass left about 680
spacing violations around the new pins in the spine and the egress band, and
the router cleared them by rerouting about 700 neighbours.

.. image:: ../doc/images/ofa_top_1_3_spares.png
   :width: 300
   :alt: the routed top in grey with its 56 spare groups in red in the spine,
         the egress band, the strip above row B and the east strip

The first layout, with a reach of 20 and 30 um before the detour table set it,
had 27 and 49 groups and a tie net named as its tie cell, which the sign-off
command's netlist reader refused. Three more layouts failed in turn. On the
first of them, the reach check failed: the plan had
measured reach to each group's point, and legalization spread the cells up to
5 um from it, so nine types in the partition stood up to 19.4 um from a
register against 18 um, and five at the top up to 100.7 um against 100. The
plan now holds the reach less 2.5 um, and the check measures the placed cells.
On the next, flat timing failed its skew limit::

   SS skew over every CLK_CORE, CLK_D2 and CLK_D4 register of both levels: 120.6 ps (spare_g19_12_SDFHx1 to u_port2/u_oh_proc.pm_bip_received[3]$_DFFE_PP_)
   SS fault: skew 120.6 ps over 100 ps

The two flops of group 19 had joined the leaf that feeds seven clock gates,
which lies ahead of the gates' branches. The stage now takes only a leaf that
clocks flops, and the skew went back to 85.2 ps. On the last, the top's
sign-off passed with its worst hold at FF down from +6.1 to +3.5 ps, into
``u_sram_p3_b1_lo.u_ram``. The route stage had destroyed the wires of every
touched net, clock nets among them, and routed them again from scratch: the
trunk net that lost the idle buffer (``clknet_5_3__f_clk_core``) clocked that
SRAM 6.5 ps later, and a leaf with a new spare sink moved its flops by about
3 ps. The spare stages now keep the wires of clock nets, so that the router
only adds or takes off one branch. The SRAM then clocks 1.1 ps earlier than in
release 1.2, and the hold is back at +6.1 ps.

Clock buffer
~~~~~~~~~~~~

``clkbuf_6_7__f_clk_core`` drove nothing. With its stub taken off
``clknet_5_3__f_clk_core``, the top's SRAM clocks read, in flat timing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM clock pins (16), arrival in ps
     - Release 1.2
     - Release 1.3
   * - SS: min, mean, max, latest late
     - 343.7, 361.7, 372.8, 396.2
     - 343.8, 361.4, 372.8, 396.2
   * - FF: min, mean, max, latest late
     - 207.2, 219.0, 226.6, 240.9
     - 207.3, 218.9, 225.6, 239.7

The top's CORE tree has 112 more sinks, the spare flops, and its mean arrival
moved from 400.3 to 400.4 ps at SS and from 239.6 to 239.7 ps at FF. Skew over
both levels stays 85.1 ps at SS and 50.9 ps at FF. The sign-off command reads
the top's clock latency as 406.3 ps and its skew figure as 390.6 ps in both
releases.

Checks
------

``make check-spares-1.3`` (``tests/spares/check_spares.tcl``) holds each level
to the plan. Its proof, ``make check-spares-proof``, fails on the start layout
and at a reach of 5 um::

   ofa_port: check_spares: 37 groups, 481 spares, 148 tie cells
   ofa_port: check_spares: widest tie fanout 8 (limit 8), farthest tied pin 6.4 um (limit 10 um)
   ofa_port: check_spares: 5197 registers, 421 where no group fits
   ofa_port: check_spares: PASS
   ofa_top: check_spares: 56 groups, 784 spares, 224 tie cells
   ofa_top: check_spares: widest tie fanout 8 (limit 8), farthest tied pin 5.8 um (limit 10 um)
   ofa_top: check_spares: 12529 registers, 5467 where no group fits
   ofa_top: check_spares: PASS
   check_spares: FAIL u_oh_extract.oh_frame\[10\]$_DFFE_PP_ is 14.8 um from the nearest INVx1_ASAP7_75t_R
   check-spares-proof: both bad inputs fail

The farthest register from a spare of any type is 16.0 um in the partition
(reach 18 um) and 23.3 um at the top (25 um), and 97.1 um where no group fits
(100 um).

``make models-check-shift-1.3`` compares the shift-mode views of the hand-off
with the netlists they stand for, as ``make models-check-1.3`` does for the
functional views: the top's netlist timed with the partition's shift views
against both levels read flat, and the top's shift view as one cell against the
top's netlist at its ports, at SS and FF under the top's ``shift`` SDC, with
the functional comparison's tolerances. ``make models-shift-proof-1.3`` puts
the partition's slow shift view in place of its fast one, as a view written
with both corners loaded would read, and requires the comparison to fail. On
the clean build at commit 2880f7c::

   model slack from -1.7 to +1.5 ps off the netlist's, allowed from -5.0 to +10.0 ps
   partition views against flat: pass
   model slack from -0.7 to +0.2 ps off the netlist's, allowed from -85.0 to +10.0 ps
   top model against its netlist: pass
   fault: FF hold CLK_CORE -> CLK_CORE (port -> u_port0) differs by -35.4 ps
   models-shift-proof-1.3: the comparison fails on the swapped view

The proof failed 28 pairs, every FF hold pair across a partition's edge among
them. As in the functional comparison, ``rst_n`` is judged on the netlist
alone, the port budgets count from the clock at the block's pins, and the TT
views are not compared. No compared pair runs between CLK_CORE and CLK_RING
across a level's edge.

Bench
-----

``eco/bench_1_3.patch`` ends the resync run by clearing ``TRIB_ENABLE`` of every
port with the traffic drained and OMFI locked; all sixteen ``CM[t]`` must then
read 0 with ``CM_SYNC`` clear. ``make mutants-1.3`` applies each survivor of
release 1.2's extra draws to a copy of the sources::

   ERROR 302475.3 ns: port 2: CM[1] reads ba34 with TRIB_ENABLE[1] clear, its Cm and synchronized flag must be 0
   mutants-1.3: port2_trib_enable_stuck fails resync
   mutants-1.3: port1_bip_pulse_stuck survives multiframe, as listed

Both mutants pass all twelve runs of release 1.2's bench. The second,
``st_bip[1]`` of ``u_counters`` stuck at 1, can't be seen at the pins: the
partition holds its BIP counts at 0 outside the pulse. A bench that drove the
partition's outputs from inside killed it, and the sign-off command's design
check refused it (``bench/inside: ... bind ofa_port``), so it stays listed. The
extension adds 4,030 CORE cycles to resync, 0.2% of the bench.

Sign-off
--------

The record-mode runs on the final layouts gave::

   SIGNOFF PASS ofa_port_1_3: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ofa_top_1_3: 31 passed; not applicable: antenna, rebuilt, record

The release runs on the same build gave::

   signoff run signoff/ofa_port_1_3.toml --release
   SIGNOFF PASS ofa_port_1_3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff run signoff/ofa_top_1_3.toml --release
   SIGNOFF PASS ofa_top_1_3: 32 passed; not applicable: antenna, rebuilt

``make signoff`` in a fresh clone with an empty build folder first stopped
twice at release 1.2's top stages, whose first stage and repair read the
partition's abstract and timing views without naming them as inputs. The
hand-off of release 1.2 had built those views first, and the hand-off of
release 1.3 no longer does. Commits ed3740e and 8e7db6f name them.

``make signoff THREADS=8`` at commit 84ae27a, in a fresh clone whose build
folder began empty, then ran to its end in 75 minutes and exited 0. It rebuilt
every level of releases 1.0.1 to 1.3 from the RTL, ran the sign-off command on
both levels of release 1.3 and then every project check of release 1.3, and
every one passed::

   free-space: 94 GB free in .../build, 60 GB needed
   SIGNOFF PASS ofa_port_1_3: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_1_3: 31 passed; not applicable: lock, antenna, rebuilt
   mutants-1.3: port2_trib_enable_stuck fails resync
   mutants-1.3: port1_bip_pulse_stuck survives multiframe, as listed
   ofa_port: check_spares: PASS
   ofa_top: check_spares: PASS
   check-spares-proof: both bad inputs fail
   check_vt: passes
   partition views against flat: pass
   top model against its netlist: pass

The figures that the sign-off command gave there equal those of the working
build to the last digit: at the partition setup +92.89 ps, hold +9.824 ps,
9.0398 mW; at the top setup +57.476 ps, hold +6.086 ps, 91.582 mW. The project
scripts read the same utilization (58.79% and 55.92%) and skew over both levels
(85.1 ps at SS, 50.9 ps at FF). The lock check found no lock of the
specification's limits beside the clone and was not applicable there; it
passed in the record and release runs above, made from the project's own
checkout. The comparison of the shift-mode views, added after that commit
(section Checks), ran on the same build at commit 2880f7c and passed, as did
the run that shows it failing.

Release 1.2 keeps its own target. ``make signoff-1.2 THREADS=8`` ran next in the
same clone and build at commit 2880f7c, on the layouts of release 1.2 that
``make signoff`` had built on the way, and exited 0 after 64 minutes with every
project check of release 1.2 passing::

   SIGNOFF PASS ofa_port_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_1_2: 31 passed; not applicable: lock, antenna, rebuilt

Its figures are release 1.2's: partition setup +93.77 ps and hold +10.53 ps,
top setup +57.475 ps and hold +6.086 ps, and the top's power 91.092 mW.

``make signoff-1.1.1 THREADS=8`` ran after it in the same build at commit
2880f7c and exited 2 on its listed miss alone, after 62 minutes. The port
reset test failed 7 of its 24 runs (check 2, design review R39), and every
other project check of release 1.1.1 passed, among them the comparison of the
top's layout with release 1.0.1's::

   SIGNOFF PASS ofa_port_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_eco: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   check_top_unchanged: passes, DEF the same in 2482778 lines, 244 cells and 44 layers of the GDS the same, ofa_port left out

``make signoff-1.0.1 THREADS=8`` ran last in the same build at commit a9e1055
and also exited 2 on the port reset test alone (7 of 24 runs), after 44
minutes, with every other project check of release 1.0.1 passing::

   SIGNOFF PASS ofa_port: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS ofa_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

CI (``bash .ci/run`` in a
fresh clone, with an empty HOME) passed at commit a311878 in 1,169 s, on a host
loaded with the sign-off run of release 1.1.1.

.. list-table:: Release 1.3 against the layouts it starts from
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``ofa_port`` 1.1.1
     - ``ofa_port`` 1.3
     - ``ofa_top`` 1.2
     - ``ofa_top`` 1.3
   * - Worst setup slack, SS, func
     - +93.8 ps
     - +92.9 ps
     - +57.5 ps
     - +57.5 ps
   * - Worst hold slack, FF, func and shift
     - +10.5, +10.8 ps
     - +9.8, +10.2 ps
     - +6.1, +8.6 ps
     - +6.1, +8.6 ps
   * - Cells added, removed, moved, resized
     -
     - 629, 0, 0, 0
     -
     - 1,008, 1, 0, 0
   * - Nets rerouted
     -
     - 258
     -
     - 994
   * - Placed cells
     - 28,361
     - 28,990
     - 64,298
     - 65,305
   * - Utilization, project script without fill
     - 57.80%
     - 58.79%
     - 55.71%
     - 55.92%
   * - SLVT share (block 2.62% and 2.58%)
     - 2.33%
     - 2.29%
     - 3.14%
     - 3.10%
   * - Static IR drop
     - 0.298%
     - 0.300%
     - 1.767%
     - 1.784%
   * - Power at SS, workload, and its leakage
     - 8.95, 0.112 mW
     - 9.04, 0.113 mW
     - 91.09, 2.402 mW
     - 91.58, 2.404 mW
   * - Clock power
     - 2.16 mW
     - 2.18 mW
     - 3.84 mW
     - 3.87 mW

The partition's figures are those of one copy, and the top's power includes
its SRAMs, not the partitions. The spare flops are clocked, so clock power rises
by about 1% at each level.

.. list-table:: Flat timing over both levels (``make flat-timing-1.3``, ``flat-clocks-1.3``)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst setup, SS, and hold, FF
     - +49.4, +10.1 ps
     - +49.4, +9.5 ps
   * - CLK_CORE to CLK_D2 setup, SS
     - +195.3 ps
     - +181.4 ps
   * - Every other clock pair
     - as release 1.2 within 0.3 ps
     -
   * - Skew within a partition, SS and FF
     - 43.9, 27.7 ps
     - 43.9, 27.7 ps
   * - Skew over both levels, SS and FF
     - 85.2, 50.9 ps
     - 85.1, 50.9 ps

Not run
-------

No metal-only ECO was made on the release's own layouts. The review's fixes
were made on copies of the layout whose group 19 sat on a clock gate's leaf,
before the clock nets kept their wires, and were not taken through the decks,
equivalence or shift mode. The detour table rests on the Liberty tables and a
wire model, with its error taken from four routed detours only. The TT views,
functional and shift, are written but not compared with the netlists.
