Release 1.1.1
=============

Release 1.1.1 keeps the function of release 1.1. It makes the four
``changed_hold`` flops that the ECO of release 1.1 adds scan flops on the
partition's chains, signs off the top over the changed partition with no
frozen table, and answers design review R35 by running every full-chip bench
run in silicon's order and by listing every clock-domain crossing of both
levels. The RTL stays frozen, ``eco/rtl.patch`` is unchanged, and the top's
layout is release 1.0.1's.

Crossings in silicon's order
----------------------------

In the RTL the divided clocks are the divider flops ``d2_high`` and ``d4_high``
behind ``ofa_clock_mux``, so in simulation a CLK_D2 or CLK_D4 flop takes CORE
values from after a shared edge. In silicon, with hold met across CORE, D2 and
D4 at SS and FF, every flop takes the value from before it. A clock model
bound into every divider (``tests/silicon_order``) raises each divided clock
in the scheduling step of its CORE edge from the divider's own next state, and
a check compares it with the divider flops and enables after every CORE edge.
A model one edge late fails that check (118,414 differences in the divider
run, 89,082 in the framing run), and a directed case shows a CLK_D2 flop
taking the old CORE value at all 32 shared edges with the model and the new
one without it (run record Bench in silicon's order).

Every bench run of releases 1.0.1 and 1.1 passes in both orders, with the
ECO's sources for release 1.1, which release 1.1.1 shares:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Release 1.0.1
     - Releases 1.1 and 1.1.1
   * - framing, workload, multiframe, egress, registers, resets, reset_min,
       overhead, counters, cm_steps
     - PASS in both orders
     - PASS in both orders
   * - resync, with the decode spacing check
     - not in the bench
     - PASS in both orders, spacing 123 and 122 CLK_D2 cycles
   * - div_sync, four realignments in traffic
     - PASS in both orders
     - PASS in both orders
   * - divider phase run, 24,470 CORE edges checked
     - PASS
     - PASS
   * - write latency (20 runs), cm-loss unit test
     - PASS in silicon's order
     - PASS in silicon's order

``tests/crossings/crossings.py`` lists 691 register pairs on different clocks
in the sources of release 1.1, which make 51 crossings once the four
partitions are folded (run record Clock-domain crossings of release 1.1, with
the full table and the runs that exercise each crossing). None lies between
the partition and the top, none joins two dividers, and none joins CLK_D2 and
CLK_D4. Release 1.1 adds 32 pairs, exactly those of its three crossings.

.. list-table:: Crossings by clocks, folded over the partitions
   :header-rows: 1
   :widths: 40 30 30

   * - Clocks
     - In the partition
     - In the top
   * - CORE to D2
     - 11
     - 4
   * - CORE to D4
     - 3
     - 0
   * - D2 to CORE
     - 20
     - 4
   * - D4 to CORE
     - 2
     - 0
   * - CORE to RING, RING to CORE
     - 0
     - 7

A crossing from a divided clock to CORE does not depend on the order, since
CORE takes the value from before the edge in either. Of those from CORE, the
overhead block and BIP parity stay whole for at least 255 CORE cycles, the
table copy and the enable level act one CLK_D2 edge later in silicon, and the
egress queue's head never moves on a CLK_D2 edge (173,698 changes seen). A
``changed_hold`` of a tributary that is not synchronized lasts one CORE cycle
and the decoder can miss it, which is harmless. The specification's section on
these crossings now states the three forms that the design uses.

The divided reset of the egress gave one defect, design review R39, which
does not depend on the order. At the CLK_D2 edge at which a port's egress
takes ``PORT_RESET``, a word on the pins with ``eg{p}_ready`` high moves but
``WORDS_READ`` does not count it. The port reset test (run record Port reset
against the egress handshake) fails its count check in 7 of 24 runs on each
release and stays in ``make signoff`` as a listed miss (``signoff/pending``).
The fix is a change of ``ofa_egress`` at the top, which the ECO of this
release does not carry.

Scan flops of the ECO
---------------------

``flow/eco/scan.tcl``, a stage between the patch and the repair, swaps each
added register for the SDFH of the same drive, with SE on ``scan_en``, and
stitches it into the shorter of the two nearest CORE chains after that chain's
nearest flop (run record Scan flops for the registers of the release 1.1 ECO).
Chains 2 and 3 of the partition grow from 1,298 to 1,300 flops. The frozen
table's reason names the three released flops whose scan input now takes a new
flop's output, and the scan shift tests pass at the new lengths on the
partition's netlist and on the top's netlist over four copies of it.

.. list-table:: The partition before and after, from the sign-off runs in record mode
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
   * - Cells added, removed, resized, moved
     - 1,550, 1,241, 0, 0
     - 1,544, 1,241, 0, 0
   * - Nets rerouted
     - 3,761
     - 3,752
   * - Timed endpoints
     - 21,944
     - 21,952
   * - Power
     - 8.954 mW
     - 8.952 mW
   * - Scan flops, partition chains
     - 5,193 (four flops not scanned)
     - 5,197
   * - SLVT share of the partition and the block
     - 2.40%, 2.66%
     - 2.33%, 2.62%
   * - Flat timing over both levels
     - setup +49.4 ps at SS, hold +10.1 ps at FF
     - setup +49.4 ps at SS, hold +10.1 ps at FF
   * - Clock skew within each partition, SS and FF
     - 43.4 ps, not recorded
     - 43.9 ps, 27.6 ps
   * - Clock skew over both levels, SS and FF
     - 84.7 ps, not recorded
     - 85.2 ps, 50.9 ps
   * - Insertion from the partition pin, CORE and divided, SS
     - 237.6 ps, 257.8 ps
     - 237.8 ps, 258.3 ps
   * - Partition views against flat timing
     - -1.6 to +1.2 ps
     - -1.6 to +1.1 ps

The repair on placement estimates sees the new scan nets, so it placed 175
buffers instead of 181. No released cell moved or changed size. The figures of
release 1.1.1 come from the runs of this release on one build at commit
0ba4092, the sign-off runs in record mode and the project checks
(``make check-vt-eco``, ``flat-timing-eco``, ``flat-clocks-eco``,
``partition-clocks-eco``, ``models-check-eco``). Release 1.1's come from its
own record (Functional ECO of release 1.1).

Sign-off of the top
-------------------

The ECO writes no layout of the top, so ``signoff/ofa_top_eco.toml`` has no
frozen table and a comment says why. The command reads the frozen check as not
applicable ("the configuration freezes nothing"), and the pending row of
release 1.1 is gone. ``make check-top-unchanged`` holds the top to release
1.0.1's in its DEF, byte for byte, and in its GDS in every cell but the
partition::

   check_top_unchanged: passes, DEF the same in 2482778 lines, 244 cells and 44 layers of the GDS the same, ofa_port left out

Both comparisons are faults of the configuration. A cell moved by one site in
the DEF and an M2 shape moved by 0.1 um in the GDS are each caught::

   pass changed_top_def: the command exited with 2 and printed 'check_top_unchanged: DEF differs'
   pass moved_top_shape: the command exited with 2 and printed 'check_top_unchanged: FAIL'

The runs in record mode on the build of commit 0ba4092 ended::

   SIGNOFF PASS ofa_port_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ofa_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record

The release runs on the same build, which admit nothing open, ended::

   SIGNOFF PASS ofa_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_eco: 31 passed; not applicable: frozen, antenna, rebuilt

``make signoff`` at commit 48852ad from an empty build folder (103 minutes)
rebuilt every level, gave the same DEF of each layout byte for byte, and
signed off all four levels, releases 1.0.1 and 1.1.1. Every project check
passed but the port reset test of both releases, the listed miss of R39.

The top's timing is release 1.0.1's (setup +57.5 ps at SS, hold +6.1 ps at
FF), and its power reads 91.09 mW against 91.10 mW over the partition of
release 1.1.

Not checked
-----------

Silicon's order comes from the clock model on the RTL, not from delays of the
routed netlists, and the bench has no run in ``test_mode`` beyond the divider
phase run. The crossing generator does not see the block's pins, the scan
mode or the asynchronous ``rst_n``. The port reset test drives port 0 alone.
Capture is not simulated, and no pattern tests the logic between the chains.
