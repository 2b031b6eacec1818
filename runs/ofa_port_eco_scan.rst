Scan flops for the registers of the release 1.1 ECO
===================================================

The functional ECO of release 1.1 adds four registers to the partition,
``u_oh_proc.changed_hold[3:0]``, and placed them as plain ``DFFHQNx1`` flops
outside the scan chains (design review R36). Scan could neither load nor
observe them, which lowered the coverage of the decoder's clear logic. The ECO
now makes them scan flops on the partition's own chains, with no new port.

Fix
---

``flow/eco/scan.tcl`` is a stage between the patch and the repair on
placement estimates (``1_scan.odb``). It reads the ECO's own list of added
registers and swaps each for the SDFH of the same drive and threshold voltage
in its place, keeping its clock, data and output nets. It follows every chain
back from ``scan_out[i]`` through the hold buffers and inverter pairs of each
hop, as ``scan_reorder.tcl`` does. Each new flop goes into the shorter of the
two chains of its clock that pass nearest, after that chain's nearest flop. Its
SI takes the net at the end of that flop's hop, and the flop that followed takes
the new flop's QN on its SI, so the chain stays a plain shift with one more
inversion. SE takes the ``scan_en`` net of the flop before it. The wider scan
flops are then legalized with every other cell locked::

   eco: u_oh_proc.changed_hold\[0\]$_SDFF_PP0_ into chain scan_in[3] after u_packer.tributary\[0\].position\[3\].first_byte\[7\]$_DFFE_PP_, ahead of u_packer.write_lane\[0\].data_q\[225\]$_DFF_P_, 0.27 um away; 1299 flops
   eco: u_oh_proc.changed_hold\[1\]$_SDFF_PP0_ into chain scan_in[2] after u_packer.write_lane\[0\].queue_data\[98\]$_DFF_P_, ahead of u_packer.write_lane\[0\].data_q\[96\]$_DFF_P_, 4.86 um away; 1299 flops
   eco: u_oh_proc.changed_hold\[2\]$_SDFF_PP0_ into chain scan_in[3] after u_packer.tributary\[0\].position\[3\].first_byte\[1\]$_DFFE_PP_, ahead of u_packer.tributary\[0\].position\[3\].first_byte\[5\]$_DFFE_PP_, 0.49 um away; 1300 flops
   eco: u_oh_proc.changed_hold\[3\]$_SDFF_PP0_ into chain scan_in[2] after u_oh_proc.changed_hold\[1\]$_SDFF_PP0_, ahead of u_packer.write_lane\[0\].data_q\[96\]$_DFF_P_, 1.24 um away; 1300 flops
   eco: u_oh_proc.changed_hold\[2\]$_SDFF_PP0_ legalized 2.70 um from the plain flop's place

All four flops lie near the border of chains 2 and 3. The nearest chain alone
would have put all four into chain 3, four flops longer than chain 1, which the
scan test's balance rule (one flop) rejects. Taking the shorter of the two
nearest chains keeps every hop under 5 um and the chains within two flops of
each other. In chain 3 the new flops sit between flops of their own clock leaf.
In chain 2 they are on ``clknet_leaf_119_clk_core`` between two flops of
``clknet_leaf_154_clk_core``, which adds two leaf crossings.

The touched nets (SI, QN and SE nets, five more than the patch's 1,992) go to
the repair and the incremental route. The shift mode's hold repair after the
route times the new hops with the rest and found nothing to pad (``No hold
violations found``). The worst hold slack on the seven rewired SI pins is
+16.1 ps at FF and +53.9 ps at SS.

.. list-table:: Chain lengths in flops, partition and each partition chain through the top
   :header-rows: 1
   :widths: 40 30 30

   * - Chain
     - Before
     - After
   * - ``scan_in[0]``
     - 1,299
     - 1,299
   * - ``scan_in[1]``
     - 1,298
     - 1,298
   * - ``scan_in[2]``
     - 1,298
     - 1,300
   * - ``scan_in[3]``
     - 1,298
     - 1,300
   * - All four
     - 5,193
     - 5,197

Timing
------

The repair on placement estimates also sees the changed cones, and it came out
slightly different: 175 buffers instead of 181 and 1,303 cells sized instead
of 1,245, with no released cell among them. The ECO's own reports, from the
stage of each mode and corner after the fill (``5_eco_<mode>_<corner>.log``),
before and after the change:

.. list-table:: Worst slack in ps, ECO stage of each mode and corner
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, SS
     - 81.1
     - 79.9
     - 33.5
     - 33.0
   * - func, FF
     - 242.1
     - 242.5
     - 8.1
     - 7.8
   * - shift, SS
     - 5,439.6
     - 5,439.6
     - 33.5
     - 33.0
   * - shift, FF
     - 5,578.6
     - 5,578.7
     - 11.9
     - 11.7

No stage found an end to mend (``0 ends under 2 ps of hold, 0 ends that miss
setup`` in each). All ten checks of the sign-off command's frozen, equivalence
and timing groups passed on the final layout (``signoff run
signoff/ofa_port_eco.toml --only frozen,equiv,timing``)::

   PASS  equiv        5 of 5 items passed, 54 s
           note: compared only with scan_en = 0
   PASS  frozen       7 of 7 items passed, 66 s
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 1241 changes
   PASS  slack        30 of 30 items passed, 104 s
   figures: period_ns=1 setup_slack_ns=0.093773 hold_slack_ns=0.010532 timed_endpoints=21952 exceptions=6 excepted_endpoints=64 multicycles=7
   SIGNOFF PARTIAL ofa_port_eco (not signed off): 10 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The timed endpoints rose from 21,944 to 21,952, the SI and SE pins of the four
new scan flops. In shift mode the command reads +10.8 ps of hold at FF and
+5,463.9 ps of setup at SS.

Against the whole sign-off of release 1.1, setup went from +94.7 to +93.8 ps at
SS and hold from +10.7 to +10.5 ps at FF. The frozen check counts 1,544 cells
added (1,550 before), 1,241 removed, none resized or moved, and 3,752 nets
rerouted (3,761 before). ``runs/ofa_port_eco_changes.txt`` lists 1,487 pins of
kept cells on another net and 2,424 nets with new wires, among them the SI pins
of the three released flops after the new ones. The frozen table names those
three in its reason: the command refuses an exception that matches no change,
and connections are not among the kept items.

Scan tests
----------

``make scan-ofa_port_eco`` checks each chain against the lengths above, and
``make scan-ofa_top_eco`` shifts through the released top's netlist with the
ECO partition's netlist in all four ports, each port's chains against the same
lengths and flop count::

   scan_tb +flops=5197 +length0=1299 +length1=1298 +length2=1300 +length3=1300: TEST PASS
   scan_top_tb +flops=12309 +port_length0=1299 +port_length1=1298 +port_length2=1300 +port_length3=1300 +port_flops=5197: TEST PASS
   chain 14: through u_port3 chain 2, length 1300
   scan shift: 12309 top flops in 7 chains, 16 partition chains, 0 faults

A copy of the ECO netlist with the SI of ``changed_hold[1]`` tied low fails
both, and a stated length off by one fails the top's::

   chain 2: scan_out[2] does not follow scan_in[2] at any length
   chains hold 3897 scan flops, the netlist has 5197
   chains through u_port0 hold 3897 scan flops, its netlist has 5197
   chain 3: 1300 flops through u_port0, its chain 3 holds 1301

The scan tests of release 1.0.1 (``make scan-ofa_port`` and ``make
scan-ofa_top``, with the one-flop partition model) still pass.

Project checks
--------------

The project's checks of the changed partition were run again on this layout:

.. list-table:: Project checks, release 1.1 ECO before and after the change
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - ``make check-vt-eco``, SLVT share of the partition and the block
     - 2.40%, 2.66%
     - 2.33%, 2.62%
   * - ``make partition-clocks-eco``, latest arrival at SS, direct and divided
     - 237.6 ps, 257.8 ps
     - 237.8 ps, 258.3 ps
   * - ``make flat-timing-eco``, setup at SS and hold at FF
     - +49.4 ps, +10.1 ps
     - +49.4 ps, +10.1 ps
   * - ``make flat-clocks-eco``, skew within each partition and over both
       levels at SS
     - 43.4 ps, 84.7 ps
     - 43.9 ps, 85.2 ps

Not checked
-----------

* Only the frozen, equivalence and timing groups of the sign-off command were
  run. The whole sign-off of the partition and of the top over it, with the
  goals and the record, is still to run.
* The timing models (``make models-check-eco``) were not compared again.
* Capture is not simulated, and no pattern tests the logic between the chains.
