Runs
====

One row for each run that decided something. Slacks are in ps at SS for setup and at FF for hold,
overflow is the global router's, and DRC counts the detailed router's violations. Each run has its
record beside this table.

.. csv-table::
   :header: "Record", "Level", "Stage reached", "WNS", "TNS", "Hold", "Overflow", "DRC", "Area (um2)"

   "ofa_top_size", "ofa_top", "synthesis", "-94 (estimate)", "-6979 (estimate)", "", "", "", "27914 (with SRAMs)"
   "ofa_top_floorplan", "ofa_top", "global route (first floorplan)", "", "", "", "5795", "", ""
   "ofa_top_floorplan", "ofa_top", "global route (final floorplan)", "", "", "", "554 (all with free tracks)", "", ""
   "ofa_top_route", "ofa_top", "detailed route (first)", "", "", "", "", "281", ""
   "ofa_top_route", "ofa_top", "detailed route", "", "", "", "", "0", ""
   "ofa_top_clock", "ofa_top", "clock tree (placed partition view)", "-1040", "", "-1284", "", "", ""
   "ofa_top_flat", "ofa_top", "routed, flat (first)", "12.4", "0", "-1.8", "", "0", ""
   "ofa_port_first_route", "ofa_port", "detailed route, sign-off partial", "+74", "0", "+7.0", "0", "0", "4135"
   "ofa_port_scan_ports", "ofa_port", "detailed route, sign-off partial", "+47", "0", "+11.5", "0", "0", "4157"
   "ofa_port_scan_ports", "ofa_port", "detailed route, sign-off partial", "+50", "0", "+11.4", "0", "0", "4159"
   "ofa_port_divided_skew", "ofa_port", "final, full sign-off", "+66", "0", "+10.5", "12", "0", "4100"
   "ofa_port_congestion", "ofa_port", "final, full sign-off", "+51", "0", "+11.2", "0", "0", "4131"
   "ofa_port_eco", "ofa_port", "post-route repair and ECO, router's reading", "+45", "0", "+11.3", "0", "0", "4131"
   "ofa_top_flat", "ofa_top", "routed, flat (final)", "28.5", "0", "13.5", "", "0", ""
   "ofa_top_signoff", "ofa_top", "sign-off partial (first layout)", "19.0", "0", "9.9", "554 (all with free tracks)", "0", "9696 cells, 54686 macros"
   "ofa_top_signoff", "ofa_top", "sign-off partial (final layout)", "33.5", "0", "13.3", "416 (all with free tracks)", "0", "9877 cells, 54686 macros"
   "ofa_top_repair", "ofa_top", "post-route repair with scan_en tree repair", "", "", "", "", "19977", ""
   "ofa_top_repair", "ofa_top", "post-route repair (final)", "", "0", "12.2", "329 (all with free tracks)", "0", ""
   "ofa_top_signoff", "ofa_top", "whole sign-off (first layout)", "33.5", "0", "13.3", "416 (all with free tracks)", "0", "9877 cells, 54686 macros"
   "ofa_top_signoff", "ofa_top", "sign-off without DRC (last layout)", "22.2", "0", "11.8", "782 (all with free tracks)", "0", "9827 cells, 54686 macros"
   "ofa_port_signoff", "ofa_port", "whole sign-off, SIGNOFF PASS", "+50.9", "0", "+11.2", "0", "0", "4131"
   "ofa_top_signoff", "ofa_top", "whole sign-off (last layout, stale pending rows)", "22.2", "0", "11.8", "782 (all with free tracks)", "0", "9827 cells, 54686 macros"
   "ofa_top_signoff", "ofa_top", "whole sign-off, SIGNOFF PASS", "22.2", "0", "11.8", "782 (all with free tracks)", "0", "9827 cells, 54686 macros"
   "ofa_top_closure", "ofa_top", "global route, last layout before the closure", "", "", "", "782", "", ""
   "ofa_top_closure", "ofa_top", "global route, closure trials", "", "", "", "0 to 23", "0", ""
   "ofa_top_closure", "ofa_top", "post-route repair at RTL freeze, router's reading", "", "0", "+10.1", "0", "0", "538 hold buffers"
   "signoff_freeze", "ofa_port", "whole sign-off at RTL freeze, SIGNOFF PASS", "+49.3", "0", "+11.1", "0", "0", "4154"
   "signoff_freeze", "ofa_top", "whole sign-off at RTL freeze, SIGNOFF PASS", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_0_1", "ofa_port", "make signoff in a clean clone, SIGNOFF PASS", "+49.3", "0", "+11.1", "0", "0", "4154"
   "release_1_0_1", "ofa_top", "make signoff in a clean clone, SIGNOFF PASS", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_1_eco", "ofa_port", "ECO, first trial routed straight after the patch, router's reading", "-502", "", "", "", "", ""
   "release_1_1_eco", "ofa_port", "ECO with repair before the route, router's reading", "+81.1", "0", "+8.1", "", "0", ""
   "release_1_1_eco", "ofa_port", "ECO, whole sign-off, SIGNOFF PASS", "+94.7", "0", "+10.7", "0", "0", "4183"
   "release_1_1_eco", "ofa_port", "ECO, make signoff from an empty build, SIGNOFF PASS, release run PASS", "+94.7", "0", "+10.7", "0", "0", "4183"
   "release_1_1_eco", "ofa_top", "released top over the ECO, whole sign-off, SIGNOFF OPEN (frozen, tool)", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "ofa_port_eco_scan", "ofa_port", "ECO with its added registers scanned, sign-off partial (frozen, equiv, timing)", "+93.8", "0", "+10.5", "", "0", ""
   "release_1_1_1", "ofa_port", "ECO with scanned flops, whole sign-off in record mode, SIGNOFF PASS", "+93.8", "0", "+10.5", "0", "0", "4182"
   "release_1_1_1", "ofa_top", "released top over it, no frozen table, whole sign-off in record mode, SIGNOFF PASS", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_1_1", "ofa_port", "ECO with scanned flops, make signoff from an empty build, SIGNOFF PASS, release run PASS", "+93.8", "0", "+10.5", "0", "0", "4182"
   "release_1_1_1", "ofa_top", "released top over it, make signoff from an empty build, SIGNOFF PASS, release run PASS", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_2", "ofa_top", "ECO of the top, first layout, sign-off partial (port buffers failed)", "+57.5", "0", "+6.1", "", "0", ""
   "release_1_2", "ofa_top", "ECO of the top, whole sign-off in record mode, SIGNOFF FAIL (levels, partition rebuilt after its run)", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_2", "ofa_port", "release 1.1.1's partition, make signoff from an empty build, SIGNOFF PASS, release run PASS", "+93.8", "0", "+10.5", "0", "0", "4182"
   "release_1_2", "ofa_top", "ECO of the top, make signoff from an empty build, SIGNOFF FAIL (record: the recorded power came from stale activity)", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_2", "ofa_top", "ECO of the top, release run on the clean build of a202db3, SIGNOFF PASS", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_2", "ofa_top", "ECO of the top, make signoff from an empty build at 44838b8, SIGNOFF PASS", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_3", "ofa_port", "spares, first layout (27 groups), whole sign-off (tie net named as its cell: netlist refused)", "", "", "", "", "0", ""
   "release_1_3", "ofa_port", "spares, 29 groups, spare check FAIL (reach after legalization)", "", "", "", "", "0", ""
   "release_1_3", "ofa_top", "spares, 56 groups, flat clocks FAIL (spare flops on a clock gate's leaf: skew 120.6 ps)", "+49.4 (flat)", "0", "+7.8 (flat)", "", "0", ""
   "release_1_3", "ofa_top", "spares, clock nets routed again, whole sign-off stopped after slack (all passed, hold down to +3.5)", "+57.5", "0", "+3.5", "", "0", ""
   "release_1_3", "ofa_port", "spares, clock nets keep their wires, whole sign-off in record mode, SIGNOFF PASS", "+92.9", "0", "+9.8", "0", "0", "4254"
   "release_1_3", "ofa_top", "spares, clock nets keep their wires, whole sign-off in record mode, SIGNOFF PASS", "+57.5", "0", "+6.1", "0", "0", "9504 cells, 54686 macros"
   "release_1_3", "ofa_port", "spares, release run on the record build, SIGNOFF PASS", "+92.9", "0", "+9.8", "0", "0", "4254"
   "release_1_3", "both", "make signoff from an empty build: stopped twice at release 1.2's missing view dependencies, then every layout rebuilt identical and the run stopped before sign-off", "", "", "", "", "", ""
   "release_1_3", "ofa_top", "spares, release run on the record build, SIGNOFF PASS", "+57.5", "0", "+6.1", "0", "0", "9504 cells, 54686 macros"
   "release_1_3", "ofa_port", "make signoff from an empty build at 84ae27a, SIGNOFF PASS, every project check passing", "+92.9", "0", "+9.8", "0", "0", "4254"
   "release_1_3", "ofa_top", "make signoff from an empty build at 84ae27a, SIGNOFF PASS, every project check passing", "+57.5", "0", "+6.1", "0", "0", "9504 cells, 54686 macros"
   "release_1_3", "both", "shift-mode views against the netlists at 2880f7c on the clean build: pass (-1.7 to +1.5 ps, -0.7 to +0.2 ps), proof fails", "", "", "", "", "", ""
   "release_1_3", "ofa_port", "release 1.2, make signoff-1.2 on the clean build at 2880f7c, SIGNOFF PASS, every project check passing", "+93.8", "0", "+10.5", "0", "0", "4182"
   "release_1_3", "ofa_top", "release 1.2, make signoff-1.2 on the clean build at 2880f7c, SIGNOFF PASS, every project check passing", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_3", "ofa_port", "release 1.1.1, make signoff-1.1.1 on the clean build at 2880f7c, SIGNOFF PASS, listed miss port-reset-eco alone", "+93.8", "0", "+10.5", "0", "0", "4182"
   "release_1_3", "ofa_top", "release 1.1.1, make signoff-1.1.1 on the clean build at 2880f7c, SIGNOFF PASS, listed miss port-reset-eco alone", "+57.5", "0", "+6.1", "0", "0", "9381 cells, 54686 macros"
   "release_1_3", "both", "release 1.0.1, make signoff-1.0.1 on the clean build at a9e1055, SIGNOFF PASS at both levels, listed miss port-reset alone", "", "", "", "", "", ""
   "release_1_4", "ofa_port", "metal change, one select flop, router's reading", "-540.5", "", "+48.8", "", "0", "90 spares used"
   "release_1_4", "ofa_port", "metal change, a select copy beside each mux, router's reading", "-52.2", "", "+44.4", "", "0", "114 spares used"
   "release_1_4", "ofa_port", "metal change, selects planned first, sign-off partial (slew on pattern nets)", "+25.3", "0", "+44.4", "", "0", "114 spares used"
   "release_1_4", "ofa_port", "metal change with the hold of a slot set change, sign-off partial (slew on a decode select)", "+19.5", "0", "+53.7", "", "0", "121 spares used"
   "release_1_4", "ofa_port", "metal change, wide x1 nets split, sign-off partial: timing, layout, decks and logic pass", "+32.9", "0", "+10.0", "0", "0", "4254, 127 spares used"
   "release_1_4", "ofa_port", "whole sign-off in record mode, SIGNOFF FAIL (mutant keeps of absent modules, rerouted nets over the bound)", "+32.9", "0", "+10.0", "0", "0", "4254"
   "release_1_4", "ofa_port", "whole sign-off after the record run, SIGNOFF PASS", "+32.9", "0", "+10.0", "0", "0", "4254"
   "release_1_4", "ofa_top", "release 1.3's layout over the new partition, whole sign-off in record mode, SIGNOFF OPEN (frozen and goals, tool rows)", "+57.5", "0", "+6.1", "0", "0", "9504 cells, 54686 macros"
   "release_1_4", "ofa_port", "release run, SIGNOFF PASS", "+32.9", "0", "+10.0", "0", "0", "4254"
   "release_1_4", "ofa_top", "release run, SIGNOFF FAIL on the frozen check and goals alone (tool rows)", "+57.5", "0", "+6.1", "0", "0", "9504 cells, 54686 macros"
   "release_1_4", "both", "CI in a fresh clone at 744d8bc, empty HOME: passed in 1,641 s", "", "", "", "", "", ""
   "release_1_4", "ofa_port", "make signoff from an empty build at 9147605, SIGNOFF PASS, layout equal to the working build's", "+32.9", "0", "+10.0", "0", "0", "4254"
   "release_1_4", "ofa_top", "make signoff from an empty build at 9147605, SIGNOFF FAIL (faults: release 1.3's top files not built), exit 2 with five project checks failing on the same cause", "+57.5", "0", "+6.1", "0", "0", "9504 cells, 54686 macros"
   "release_1_4", "ofa_port", "make signoff from an empty build at a715e54, exit 0 in 85 minutes, SIGNOFF PASS, layout equal to the working build's", "+32.9", "0", "+10.0", "0", "0", "4254"
   "release_1_4", "ofa_top", "make signoff from an empty build at a715e54, SIGNOFF OPEN (frozen and goals, tool rows), 29 passed, every project check passing", "+57.5", "0", "+6.1", "0", "0", "9504 cells, 54686 macros"
   "release_1_4", "both", "CI in a fresh clone at 169e806, empty HOME, on a host loaded with make signoff: passed in 1,069 s", "", "", "", "", "", ""
   "release_1_4", "both", "release 1.3, make signoff-1.3 at 169e806 in the clone of release 1.4's clean run, exit 0, SIGNOFF PASS at both levels, every 1.3 check passing", "", "", "", "", "", ""
