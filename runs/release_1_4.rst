Release 1.4
===========

Release 1.4 adds the GMP Cm hunt to the partition, made in metal on the spare
cells of release 1.3's routed partition. The top keeps release 1.3's layout.
The rules are in the specification, section Justification control and Cm, and
the layout plan in its section Release 1.4 in metal.

Plan
----

The hunt's logic is a hand-written list of spare gates (``eco/hunt_gates.txt``)
that implements the RTL patch (``eco/hunt.patch``). ``make metal-plan-1.4``
chooses a spare instance for each gate from release 1.3's spare list and
layout and writes the map (``eco/hunt.map``) and the plan report
(``runs/ofa_port_1_4_plan.txt``), both committed. The final plan uses 127 of the
481 spares from 20 of the 37 groups::

   AO22x1 19   XOR2x2 15   SDFHx1 24   INVx1 24   NAND2x1 12   BUFx2 16
   OAI21x1 8   AND2x2 5    OR2x2 2     NOR2x1 2   AOI21x1 0

A gate stands 12.6 um on average and 55.8 um at most from the middle of the
pins that it connects, and 90 of the 127 within the 18 um reach.

Layout
------

Each layout below ran the metal stage (``flow/eco/metal.tcl``), the router on
the touched nets (``flow/eco/route.tcl``, M2 to M5, clock leaves keeping their
wires) and the timing of every used spare's output
(``flow/eco/metal_report.tcl``), with the router's extraction in func mode.
Every route ended with no violation, and no cell moved.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 32

   * - Layout
     - Spares
     - Setup SS
     - Hold FF
     - Finding
   * - one hunt select flop, its two nets split among buffers
     - 90
     - -540.5 ps
     - +48.8 ps
     - the select flop drove 15 muxes over the partition, 868 ps slew
   * - select buffers ordered by load
     - 90
     - -10.0 ps
     - 
     - the select went flop, buffer, inverter, buffer and mux over 180 um
   * - a select copy beside each mux
     - 114
     - -52.2 ps
     - +44.4 ps
     - the selects' own AO22s took the last, farthest spares
   * - selects planned with the takes
     - 114
     - +25.3 ps
     - +44.4 ps
     - sign-off: slew 0.34 ns on the pattern and indicator nets
   * - buffers on the pattern and indicator nets, and the hold of a slot set
       change (design review R53)
     - 121
     - +19.5 ps
     - +53.7 ps
     - sign-off: slew 0.356 ns on a decode select's released inverter
   * - buffers beside the decode selects' released drivers
     - 125
     - 
     - 
     - sign-off: slew 0.349 ns on the net of a step not taken, an x1 NOR2
       driving four far gates
   * - wide nets of x1 spares split among buffers
     - 127
     - +10.0 ps
     - +47.7 ps
     - sign-off: every timing, layout and deck check passes

The first layout's worst path ran from the single hunt select flop through
its buffers to the mux of Cm bit 13 and back to the decoder::

   spare_g23_11_SDFHx1/QN   868.6 ps slew   460.8 ps
   spare_g23_01_INVx1/Y     672.2 ps slew   603.5 ps
   spare_g14_08_AO22x1/Y                    192.3 ps
   u_oh_proc.cm_next[13]$_SDFFE_PP0P_/D     -540.5 ps slack (VIOLATED)

A select copy beside each mux takes the spread off the select. The copies
are the same register as the RTL's ``hunt_selected``, which equivalence takes
as cloned registers, and each joins the nearest CLK_D2 leaf.

The final layout's worst setup path through a used spare is the input of the
select copies (``hunt_select_d``), at +10.0 ps in func mode at SS on the
router's extraction, and its worst hold path the lsb hold of tributary 0, at
+47.7 ps at FF (``runs/ofa_port_1_4_spare_slack.txt``, every used spare). The
sign-off command reads the partition's worst setup slack as +32.9 ps with its
own constraints and derates. The stage touched 255 nets and moved 37 released
pins and 24 clock pins; the command counts 688 rerouted nets, and
``runs/ofa_port_1_4_changes.txt`` lists every pin and net against release 1.3.

Before and after
----------------

Release 1.3's figures are those of its record run (commit 2729055) and its
clean ``make signoff`` (84ae27a); release 1.4's those of the working build of
this release, whose sign-off runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Partition setup slack, SS, func (sign-off)
     - +92.9 ps
     - +32.9 ps
   * - Partition hold slack, FF (sign-off)
     - +9.8 ps
     - +10.0 ps
   * - Change's own paths, setup at SS and hold at FF
     - n/a
     - +10.0 ps and +47.7 ps
   * - Flat timing over both levels, setup at SS and hold at FF
     - +49.4 and +9.5 ps
     - +49.4 and +9.5 ps
   * - Flat CLK_D2 paths inside a partition, setup at SS
     - not recorded
     - +68.2 ps (worst copy)
   * - Skew within each partition, SS and FF
     - 43.9 and 27.7 ps
     - 58.1 and 37.9 ps
   * - Skew over both levels, SS and FF (limit 100 ps)
     - 85.1 and 50.9 ps
     - 99.6 and 57.0 ps
   * - Insertion from the partition pin, SS, CLK_CORE and divided (latest)
     - not recorded
     - 239.7 and 274.0 ps
   * - Partition power at SS on the workload, total and leakage
     - 9.040 and 0.1126 mW
     - 9.034 and 0.1126 mW
   * - Power of the partition's spares
     - 0.071 mW (74 idle flops clocked at 1 GHz)
     - 0.060 mW (24 used flops on CLK_D2)
   * - Static IR drop, worst rail, partition and top
     - 0.300% and 1.784%
     - 0.300% and 1.783%
   * - Top setup at SS and hold at FF, func (sign-off)
     - +57.5 and +6.1 ps
     - +57.5 and +6.1 ps
   * - Top power at SS on the workload
     - 91.58 mW
     - 91.56 mW
   * - SLVT share, partition, top and block
     - 2.29%, 3.10%, 2.58%
     - 2.29%, 3.10%, 2.58%
   * - Functional and shift models, partition against flat
     - within tolerance, -1.7 to +1.5 ps (shift)
     - -1.4 to +1.2 ps, -1.5 to +1.5 ps
   * - Chain lengths (partition)
     - 1,299, 1,298, 1,300, 1,300
     - the same

The skew over both levels rose by 14.5 ps at SS, to 0.4 ps under its limit.
Its latest sink is a select copy (``spare_g16_11_SDFHx1``) on the CLK_D2 leaf
nearest it, 25 um from the leaf's other sinks, whose branch arrives 16 ps after
the leaf's mean. The within-partition skew rose for the same reason. Both pass,
and the figure is the tightest of the release.

Checks
------

The release's own checks ran on the working build of commit 744d8bc and all
passed:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Check
     - Result
   * - ``make check-spares-1.4`` and its proof
     - 127 spares used, each as the map says; idle spares tied and open; reach
       of the idle spares within the limits of the specification's table. The
       proof fails the check on the release's layout with no list of used
       spares and on release 1.3's layout with the list.
   * - ``make scan-ofa_port_1_4``, ``scan-ofa_top_1_4``
     - 5,197 flops in the partition's four chains (1,299, 1,298, 1,300,
       1,300), through the top with the release's partition, balance proofs
       failing as they must
   * - ``make flat-timing-1.4``
     - no failing endpoint at SS or FF; top to top +49.4 ps setup and +9.5 ps
       hold as in release 1.3, the partition's CLK_D2 paths +68.2 ps and up
   * - ``make flat-clocks-1.4``, ``partition-clocks-1.4``
     - skew 58.1 ps within a partition and 99.6 ps over both levels at SS
       (limits 80 and 100 ps), insertion within its limits
   * - ``make check-vt-1.4``
     - 2.29% SLVT in the partition, 3.10% at the top, 2.58% over the block
   * - ``make models-check-1.4``, ``models-check-shift-1.4``,
       ``models-shift-proof-1.4``
     - partition views -1.4 to +1.2 ps (func) and -1.5 to +1.5 ps (shift)
       against flat, the top's model -44.2 to +6.0 ps and -0.7 to +0.2 ps; the
       proof fails by -32.5 ps on the swapped view
   * - ``make check-top-unchanged-1.4``
     - the top's DEF equal to release 1.3's in 2,491,513 lines, the GDS equal
       in 245 cells and 44 layers with the partition left out
   * - ``make port-reset-1.4``
     - 24 of 24 runs and the proof
   * - ``make crossings-1.4``
     - 711 register pairs, six added (``runs/crossings_1_4.rst``), every one of
       the 52 folded crossings exercised in both orders
   * - ``make mutants-1.4``
     - the two mutants of release 1.3's list as before; the received OMFI used
       while locked fails ``multiframe``, the whole load of the overhead fields
       between blocks fails it too, and the same load of the row 1 to 3
       fields alone survives, as listed
   * - ``make tests-1.4``, ``rtl-order-1.4``, ``silicon-order-1.4``
     - every run, the ten hunt runs included, passes in both orders; the
       worked examples match the specification on release 1.4's model
   * - ``make hunt-fails-1.3``, ``hunt-examples-1.3``
     - all ten hunt runs fail on release 1.3 on the rise of ``CM_SYNC`` (59 to
       64 errors each) and pass on release 1.4; release 1.3's model differs
       from the worked examples in 5 of 5 rows
   * - ``make scan-loss-1.4`` and its proof (added after that run, on the
       same build's layouts)
     - stuck-at faults that scan loses by structure: 424 of 239,476 (0.177%)
       in release 1.3, 1,004 of 240,298 (0.418%) in release 1.4; every cell
       that loses faults in release 1.4 and not in 1.3 is a used spare (109
       of 127), listed in ``runs/ofa_port_1_4_scan_loss.txt``. The proof
       takes one released scan flop off the chains and the check fails on
       its cone

Bench
-----

The bench patch of the release adds a GMP source that steps in every
multiframe and ten runs, each over every tributary of every port: entries at
OMFI lock and relock, at ``TRIB_ENABLE`` and at a change of the slot set,
pairs of steps of both sizes and directions, bad CRCs in the first and second
JC of a hunt with one or both bytes wrong, a plain second JC, starts at 0, 1,
2, 15,198 to 15,201 and 16,381 to 16,383 with the wrap modulo 2^14, and losses
in mid-hunt (disables around the JCs, OMFI loss, a slot set change with
tributaries in both hunt states, ``PORT_RESET``). Every word at the pins is
compared with the model, and the multiframe in which ``CM_SYNC`` rises is held
to the case's. Losses on the decode edge itself are run at the decoder
(``cm-loss`` with ``+hunt``), since the pins can't place them there.

Release 1.3 fails every hunt run::

   port 0 tributary 0: CM_SYNC does not rise in multiframe 1, the specification raises it in multiframe 1 and 5

The sign-off command takes at most twelve bench runs, so its bench is nine of
release 1.3's runs (without ``egress``, ``reset_min`` and ``counters``, which
exercise the top) and ``hunt_lock_1``, ``hunt_change_1`` and ``hunt_loss_1``.
Its draw of mutants over the changed module caught 29 of 30 and 19 of 20 on
the bench before the OMFI case was added; the two left were the received OMFI
used while locked, now caught, and the load of the row 1 to 3 fields between
blocks, which can't be seen at the pins.

Review
------

The review of the change (design review R53 to R58) found that a slot set
change on a CLK_D2 edge did not clear the hunt of a tributary in Hunt: its hold
lasted one CORE cycle, and the new mapper's first step resolved against the old
``hunt_lsb`` (Cm 13,309 with ``CM_SYNC`` set). The decoder-level test showed
it, ``cm-loss`` with ``+hunt`` at the change on the decode edge::

   cm_next reads 0 then 7599 around the loss, expected 0 then 0

The hold now lasts while the tributary is synchronized or hunting, a spare
``NAND2x1`` per tributary, and the test passes. The other findings corrected
the model's byte decision in a hunt, the interface specification, the
specification's older sections and the plan's counts.

Sign-off
--------

On the working build the partition's record-mode run first failed on two
items of its own configuration, a mutant keep list that named four modules
the partition does not instance and a bound of 650 rerouted nets that the
command counts as 688. With both corrected, the runs gave::

   SIGNOFF PASS ofa_port_1_4: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults      (c395464)
   SIGNOFF PASS ofa_port_1_4: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults      (--release, 9147605)
   SIGNOFF OPEN ofa_top_1_4 (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, record   (744d8bc)
   SIGNOFF FAIL ofa_top_1_4 (not signed off): 30 passed; failed: frozen, goals; not applicable: antenna, rebuilt   (--release, 9147605)

The top keeps release 1.3's layout byte for byte, as the release plans, and
the sign-off command stops its frozen check with::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

Run again alone at commit a715e54, with the same version of the command
(1.6d), the check stopped the same way. A start named as release 1.3's
database in place of its DEF can't serve either: the command's session
stops on it with "incompatible database schema revision 0.139 > 0.129".

The goals of no cell added, removed, moved or resized and no net rerouted take
their figures from that check, so they have none. Release 1.1.1 met the same
refusal and dropped the table; release 1.4's configuration keeps the table
and goals that the release asks for, and lists the check and the goals as
'tool:' rows of ``signoff/pending``. ``make check-top-unchanged-1.4`` stands
in: it holds the top's DEF to release 1.3's byte for byte and the GDS in every
cell but the partition, and the top's configuration runs it as two faults (a
moved M2 shape, a cell moved one site), both caught. Every other check of the
top passed, with timing, power and IR drop as release 1.3's over the new
partition views.

``make signoff THREADS=8`` at commit 9147605, in a fresh clone whose build
folder began empty (62 GB free), rebuilt every level of releases 1.0.1 to 1.4
from the RTL in 122 minutes. The partition's final DEF of release 1.4 came out
equal to the working build's, and its sign-off passed with the record within
2%::

   SIGNOFF PASS ofa_port_1_4: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ofa_top_1_4 (not signed off): 28 passed; failed: faults; open: frozen, goals; not applicable: lock, antenna, rebuilt

The top's faults check and five project checks (``flat-timing-1.4``,
``flat-clocks-1.4``, ``models-check-1.4``, ``models-check-shift-1.4``,
``models-shift-proof-1.4``) failed, all on files that the working build had
from earlier targets: release 1.3's top GDS and parasitics, which are release
1.4's too, and the partition view of release 1.3 that the parasitics' session
reads::

   RuntimeError: Unable to open file: .../build/ofa_top_1_3/final//ofa_top.gds (errno=2) in Layout.read
   [ERROR STA-1000] .../build/ofa_port_1_3/views/ofa_port_FF.lib can't be read: No such file or directory

``make signoff`` exited 2 on them. Every other project check of the release
passed: the tests in both orders, the hunt runs on release 1.3, the port reset
test, the crossings, the mutants, scan of both levels, floorplan, the spare
check and its proof, SLVT share, partition clocks and the top's layout against
release 1.3's. Commits 78ab02f and a4cfe9a add the two prerequisites. In the
same clone, at a4cfe9a, the five checks and the top's faults check then gave::

   flat-timing-1.4       SS endpoints failing: 0, FF endpoints failing: 0
   flat-clocks-1.4       skew over both levels 99.6 ps at SS and 57.0 ps at FF
   models-check-1.4      partition views -1.4 to +1.2 ps: pass; top model -44.2 to +6.0 ps: pass
   models-check-shift-1.4  partition views -1.5 to +1.5 ps: pass; top model -0.7 to +0.2 ps: pass
   models-shift-proof-1.4  the comparison fails on the swapped view
   PASS  faults       3 of 3 items passed

The figures equal those of the working build.

``make signoff THREADS=8`` at commit a715e54, in another fresh clone whose
build folder began empty, then ran to its end and exited 0 in 85 minutes. It
rebuilt every level of releases 1.0.1 to 1.4 from the RTL; the partition's
final DEF and netlist of release 1.4 and the top's DEF came out equal to the
working build's, byte for byte::

   SIGNOFF PASS ofa_port_1_4: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ofa_top_1_4 (not signed off): 29 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt

The top's faults check passed, 3 of 3, and every project check of the
release passed, with the figures of the working build: partition setup
+32.9 ps at SS and hold +10.0 ps at FF, power 9.034 mW, IR drop 0.300%; the
top +57.5 ps and +6.1 ps, 91.56 mW; skew over both levels 99.6 ps at SS. The
lock check is not applicable in a clone, since no lock of the specification's
limits sits beside it; it passed in the record runs from the project's
checkout. In the same clone, pulled to commit 169e806, ``make scan-loss-1.4``
and its proof, which came after that commit, passed as on the working build.
``make signoff-1.3`` in that clone then exited 0 in 53 minutes, so release
1.3 keeps its own verdicts after release 1.4's changes to the build::

   SIGNOFF PASS ofa_port_1_3: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_1_3: 31 passed; not applicable: lock, antenna, rebuilt

Not run
-------

* No fault simulation or ATPG. The loss of test coverage from the 24 used
  flops and their cones is counted by structure only (``make
  scan-loss-1.4``), which counts a path that exists but can't be sensitized
  as reached, and no pattern of release 1.4 was generated.
* No gate-level simulation with delays: silicon's clock order comes from the
  project's clock model on the RTL, as in earlier releases.
* The seven hunt runs beyond the three in the sign-off bench run in the
  project's own checks, not in the command's gate simulation and mutation
  checks.
* The TT timing views are written but not compared with the netlists, as in
  release 1.3.
* A reset of the D2 logic in mid-hunt is seen at the pins only together with
  the loss of OMFI lock that comes with it.
