Functional ECO of release 1.1
=============================

Release 1.1 changes the partition's Cm synchronization (specification, section Release 1.1 change)
by an ECO on the routed partition of release 1.0.1, without a new layout. The RTL stays frozen. The
build applies ``eco/rtl.patch`` and ``eco/bench.patch`` to a copy of the sources, synthesizes the
patched partition with the release's script and settings, and changes the released database in
saved stages (``flow/eco/eco.mk``). The top keeps its own database and takes the changed partition's
views and GDS.

Plan
----

Synthesis restructures logic far from a change, so the patched netlist differs from the released
one almost everywhere (4,443 of 5,193 registers had a different fan-in cone structure in a first
trial). The registers that the patch changes are therefore named in ``eco/ofa_port.registers``: the
Cm, accumulator, data flag, counts and lane flags of each tributary in ``ofa_gmp``, ``cm_next``,
``cm_synchronized`` and the reject events of ``ofa_oh_proc``, the Cm read register and bit 15 of the
read data of ``ofa_port_regs``. ``flow/eco/cones.py`` takes their whole fan-in cones, and those of the
four registers that the patch adds, from the patched synthesis down to register outputs and input
ports, and joins them to the nets of the same registers and ports in the routed database::

   cones: 323 endpoints, 4 registers added, 1372 cells, 333 joins

Equivalence of the final netlist with the patched synthesis (the sign-off command's ``equiv``) proves
that no changed register was left out, and its ``rtl`` check compares the netlist with the patched
RTL.

Stages
------

``apply.tcl`` creates the cells and nets, reconnects the data pins of the 319 changed register pins
(323 endpoints, less the four new registers' own), sweeps the 1,241 gates that then drive nothing,
and places the new cells at the mean of their connections, legalized with every other cell locked.
The four added registers take the clock net of the nearest register on their clock
(``clknet_leaf_119_clk_core`` and ``clknet_leaf_153_clk_core``, 0.3 to 0.7 um away). They are
plain flops outside the scan chains, so the chains keep the released lengths (specification,
section Scan)::

   eco: 1376 cells added, 323 pins reconnected
   eco: 1241 gates removed
   eco: legalization moved the new cells by 1.36 um on average, 6.46 um at most

The patched synthesis has no placement repair, and the first trial, routed straight after the patch,
missed setup by 502 ps at SS on a path from ``u_slot_map.mf_start`` through the new ``ofa_gmp`` cone
to ``u_gmp.tributary[1].count_q[3]``, with weak cells and slews of 100 to 150 ps. The post-route
repair brought it to -126 ps and the sizing of the ECO stage to -62 ps. ``repair.tcl`` therefore
repairs the new paths on placement estimates before the route, with every released cell marked
don't-touch, so that only new cells are sized and buffers go on nets. A trial at a setup margin of
40 ps ended at +59 ps on estimates and -18 ps on routed wires, so the margin is 100 ps. The repair's
legalization shifted two released cells by a site each, which the stage puts back before it
legalizes the new cells around them::

   worst slack max -469.8
   [INFO RSZ-0040] Inserted 181 buffers.
   [INFO RSZ-0051] Resized 1245 instances: 182 up, 0 up match, 129 down, 934 VT
   worst slack max 108.3
   eco: 2 held cells put back in place

``route.tcl`` destroys the wires of the 2,268 nets that the patch and the repair touched (426 had
wires) and routes incrementally. The detailed route took 19 s and ended with no violation. The
release's post-route repair in both modes, fill and per-corner ECO stage followed and found nothing
to mend::

   before SS: setup 81.1 ps, hold 33.5 ps
   before FF: setup 242.1 ps, hold 8.1 ps
   func_SS eco: 0 ends under 2 ps of hold, 0 ends that miss setup

The whole ECO, from the patched synthesis to the final database, GDS and views, takes about three
minutes on 8 threads. Two builds from the same patches gave identical netlists and DEF.

Every cell, pin and net that the ECO touched is listed in ``runs/ofa_port_eco_changes.txt``,
generated from the released and the changed DEF by ``flow/eco/changes.py``: 1,550 cells added, 1,241
removed, none resized or moved, 1,534 pins of kept cells on another net and 2,433 nets with new
wires (fill left out). ``doc/images/ofa_port_eco.png`` shows the added cells in red.

Sign-off
--------

``signoff/ofa_port_eco.toml`` includes the locked limits, has the released DEF as the start of
``[frozen]`` (ports, pins, pin order, outline, clock tree and placement kept; the 1,241 swept gates
and the four added registers named as exceptions, in ``signoff/ofa_port_eco.frozen.toml``, which the
build writes), takes the patched synthesis as ``files.synth``, and sets goals on the frozen figures
from the plan before the run. Its run in record mode passed::

   PASS  frozen       7 of 7 items passed, 68 s
   PASS  equiv        5 of 5 items passed, 59 s
   PASS  rtl          5 of 5 items passed, 100 s
   PASS  bench        15 of 15 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 435 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ofa_port_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The goals: ``cells_added`` 1,550 (at most 1,600), ``cells_removed`` 1,241 (at most 1,241),
``cells_moved`` 0 and ``cells_resized`` 0 (at most 0), ``nets_rerouted`` 3,761 (at most 4,536). The
router rewires neighbours of the touched nets, so the sign-off command counts more rerouted nets
than the 2,433 whose wires differ in the DEF. The mutation check caught 29 of 30 mutants; the
survivor is the CLK_D2 bypass mux of ``ofa_clock_mux``, outside the change and known from the
release.

.. list-table:: The partition before and after the ECO (sign-off command, SS setup and FF hold)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup slack, SS
     - +49.3 ps
     - +94.7 ps
   * - Hold slack, FF
     - +11.1 ps
     - +10.7 ps
   * - Cell area
     - 4,154.0 um2
     - 4,183.0 um2
   * - Cells placed, fill and taps aside
     - 28,058
     - 28,367
   * - Registers
     - 5,193
     - 5,197
   * - Wire length
     - 165,043 um
     - 174,980 um
   * - Power
     - 8.898 mW
     - 8.954 mW
   * - SLVT share of the partition
     - 0.65%
     - 2.40%
   * - Frozen check: cells added, removed, resized, moved
     - n/a
     - 1,550, 1,241, 0, 0
   * - Frozen check: nets rerouted
     - n/a
     - 3,761

Setup improved because the released partition's worst paths ran through the ``ofa_gmp`` logic that
the ECO replaced and repaired with a 100 ps margin. The repair's threshold-voltage swaps raised the
partition's SLVT share, still far below the 25% limit.

Sign-off of the top
-------------------

``signoff/ofa_top_eco.toml`` signs off the released top over the changed partition: the top's own
netlist, DEF and SPEF of release 1.0.1, the changed partition's LEF, Liberty, GDS and sign-off
report, and the top's GDS merged with the changed partition's. Its ``[frozen]`` table starts from
the released top's DEF and keeps ports, netlist, clock tree, placement, base layers, pins, pin order
and outline. The ECO leaves the top's DEF byte for byte as released, and the sign-off command stops
that check with ``frozen.start is the final layout itself``. The row ``ofa_top_eco:frozen`` in
``signoff/pending`` keeps it open as a limit of the command, and ``make check-top-unchanged`` stands
in for it. That check compares the top's GDS of both releases in every cell but the partition, and
its fault trial (a moved M2 shape) fails it.

The clean ``make signoff`` at commit 4d3f129 ran it after the other three levels. It failed only
the record check, because ``runs/signoff.csv`` had no row for the level yet. A run in record mode on
the same build (commit 29fad0f holds the rows) gave::

   OPEN  frozen       0 of 1 items passed, 25 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  slack        42 of 42 items passed, 656 s
   PASS  macros       11 of 11 items passed, 731 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  drc          3 of 3 items passed, 1869 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 80 s
   SIGNOFF OPEN ofa_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, record

The top's timing is that of release 1.0.1 (setup +57.5 ps at SS, hold +6.1 ps at FF), since the
changed partition's views differ from the released ones only inside. The power of the block rose
from 90.88 to 91.10 mW and the worst static IR drop from 1.76% to 1.77%, from the partition's own
8.954 mW against 8.898.

The release runs on the same build passed at the partition and failed at the top on the pending
row, which a release run does not admit::

   SIGNOFF PASS ofa_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 26 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL ofa_top_eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt

Project checks on the changed partition
---------------------------------------

* ``make tests-eco``: the divider, four-state and write-latency simulations on the patched RTL,
  22 runs, all passed.
* ``make scan-ofa_port_eco``: ``scan_tb +flops=5193: TEST PASS``. The chains are the released ones.
* ``make check-vt-eco``: 679 of 28,346 cells SLVT in the partition (2.40%), 2.66% over the block.
* ``make partition-clocks-eco``: latest arrival from the partition pin 237.6 ps direct and 257.8 ps
  divided at SS (350 and 420).
* ``make flat-timing-eco`` with the changed partition under the released top: no failing endpoint,
  +49.4 ps of setup at SS and +10.1 ps of hold at FF.
* ``make flat-clocks-eco``: skew 43.4 ps within each partition and 84.7 ps over both levels at SS
  (80 and 100).
* ``make models-check-eco``: the changed partition's views read from -1.6 to +1.2 ps off flat
  timing (allowed -5 to +10), and the top's model over them from -44.2 to +7.8 ps off its netlist
  (allowed -85 to +10), as for release 1.0.1.
* ``make tests-eco`` also runs the unit test of a loss on the edge of a JC decode (``cm_loss_tb``,
  design review R33), which passed.
* ``make tests-eco`` also runs the check of the spacing of table copies and JC decodes in the
  ``resync`` and ``multiframe`` runs (design review R37), which passed with 123 CLK_D2 cycles as the
  smallest spacing.

Not checked
-----------

* The added registers are not scanned, which the specification states with its cost in coverage.
* The trial figures above (the first routed miss and the 40 ps margin) come from builds that were
  replaced; only the final build's figures are in the table.
