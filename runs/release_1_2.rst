Release 1.2
===========

Release 1.2 answers design review R39. At the CLK_D2 edge at which a port's
egress takes ``PORT_RESET`` with ``eg{p}_ready`` high, a word moved at the pins
that ``WORDS_READ`` did not count, and the port reset test failed 7 of its 24
runs on releases 1.0.1 and 1.1.1. The interface specification now states that
this word is counted (sections Egress, Registers and Resets, with the reason
against withholding it), and ``eco/egress.patch`` gives ``ofa_egress`` a
``sent`` flag without a reset, on top of release 1.1's patches. The change is
a functional ECO of the released routed top, over the partition of release
1.1.1, which does not change. ``rtl/`` stays the frozen RTL.

Review
------

The change was reviewed against the requirements and both specifications
before the layout (design review, section Review of the release 1.2 change).
Four findings followed, each with its fix:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Id
     - Finding
     - Fix
   * - R40
     - The full-chip bench passed with and without the change.
     - ``eco/bench_1_2.patch``: the resets run takes ``PORT_RESET`` of every
       port with ``eg{p}_ready`` high at the taking edge, at both phases
       against CLK_D2, and once with ready raised at that edge, while the
       other ports carry traffic, and then compares all 16 ``WORDS_READ``
       counters with the words at the pins.
   * - R41
     - In a four-state simulation with ``div_sync`` 16 CORE cycles ahead of
       the rise of ``rst_n``, bit 0 of every ``WORDS_READ`` stays unknown.
     - The specification's four-state lead becomes 18 CORE cycles, and the
       four-state test runs at that lead with ready high and reads every
       counter.
   * - R42
     - The reset rule of the interface specification did not hold per port
       at the ingress.
     - The rule is stated per port and per clock.
   * - R43
     - The reason against withholding the word was wrong for
       ``PORT_RESET``.
     - The specification gives the reason that holds.

On release 1.1.1's sources with the bench change, the resets run fails in
both orders and in the sign-off bench::

   ERROR 72558.4 ns: port 0 tributary 0: WORDS_READ 34 after PORT_RESET, 35 words left the egress
   ERROR 74168.4 ns: port 1 tributary 3: WORDS_READ 145 after PORT_RESET, 146 words left the egress
   WORDS_READ after PORT_RESET: 5 of 16 counters differ from the pins, 5 words moved at edges that took a reset
   BENCH FAIL (5 errors)

``four-state-proof`` fails release 1.2 at a lead of 16 cycles with
``WORDS_READ[0] of port 0 reads 0000000X``, and the run at 18 passes on all
three releases.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Release 1.1.1
     - Release 1.2
   * - Port reset test, 24 runs in both orders (``make port-reset-1.2``)
     - 7 fail the count check
     - 24 pass
   * - Sign-off bench, 16 runs in the RTL's order
     - pass
     - pass
   * - Every bench run in silicon's order and in the RTL's
       (``make silicon-order-1.2``, ``make rtl-order-1.2``)
     - pass
     - pass, resync and the decode spacing check included
   * - Resets run of release 1.2's bench
     - 5 counters one word short
     - pass
   * - Four-state test at leads of 30 and 18 CORE cycles
     - pass
     - pass
   * - Crossing monitor runs (``make crossings-1.2``)
     - pass
     - pass, 51 crossings, all exercised

The crossing table of the patched sources (``runs/crossings_1_2.rst``) has
687 register pairs on different clocks against 691. The change removes the
pair from ``port_divided_reset`` to ``sent`` in each egress and adds none, so
it adds no crossing.

Layout
------

``flow/eco/`` now takes the level. The top's ECO synthesizes the patched top
with the released script and settings, takes the new cones of the registers
in ``eco/ofa_top.registers`` (``u_egress*.sent``) from that netlist, brings
them into the released routed top, sweeps what drives nothing, places,
repairs and routes only the new cells, and repairs after the route with the
release's own script and margins. The plan has 4 endpoints, no added
register and 8 cells (4 INVx1 and 4 AND2x2, the AND of ``eg{p}_ready`` with
``eg{p}_valid``), which replace 4 AND3 gates and one buffer. The released top
holds one gate that drove nothing before the change,
``clkbuf_6_7__f_clk_core``, a clock tree leaf that the released flow left
without sinks. The patch keeps it, so that the sweep takes only what the
change leaves dead.

The first layout failed the sign-off command's port buffer check on
``eg0_ready`` to ``eg3_ready``, since the plan had joined each new AND2 to the
input port's own net, in front of its port buffer. ``flow/eco/cones.py`` now
joins an input port whose one load is a buffer after that buffer, which
leaves the partition's plan as it was. The repair on placement estimates
first added a hold buffer on a released ring node net. The top's repair now
also holds every net whose cells are all released
(``OFA_HOLD_RELEASED_NETS``), so only the new nets can take buffers there.

The final layout's stages read::

   eco: 8 cells added, 4 pins reconnected
   eco: 5 gates removed
   eco: legalization moved the new cells by 0.27 um on average, 1.33 um at most
   eco: 26 touched nets, 16 of them had wires
   before FF: setup 993.8 ps, hold 8.4 ps     (shift mode, after the route)
   after FF: setup 993.8 ps, hold 10.1 ps

The shift-mode repair after the route read one released endpoint, the D pin
of ``u_egress1.eg_valid`` beside the new cells of port 1, at 8.4 ps against
its 10 ps margin and gave it one hold buffer. The change list
(``runs/ofa_top_1_2_changes.txt``, from ``flow/eco/changes.py``) has 9 cells
added, 5 removed, none resized or moved, 5 pins of kept cells on another net
and 27 nets with new wires. The scan chains keep their lengths (2,026, 2,026,
2,025, 2,026, 2,025 and 2,026 on CORE, 155 on RING).

.. image:: ../doc/images/ofa_top_1_2_eco.png
   :width: 300
   :alt: the routed top in grey with the nine added cells in red beside the
         four egress columns

The frozen table (``signoff/ofa_top_1_2.frozen.toml``, from
``flow/eco/frozen.py``) starts from the released top's DEF and keeps ports,
pins, pin order, outline, clock tree and placement, with the wires and vias
of V7 to M9, above the ECO's routing layers. Its exceptions are the 5 removed
gates. ``make check-top-unchanged``, which held release 1.1.1's top to
release 1.0.1's byte for byte, does not apply to a changed top. In its place
the frozen check shows that no released cell moved or went, other than the 5
excepted, that no pin or port changed, that the clock tree has the same
cells, places and sinks, and that the grid's upper layers are as released.

Mutants
-------

The top's configuration keeps every module but ``ofa_egress`` and the top's
own wiring out of the draw, since release 1.1.1's top configuration draws over
all of them. In the draw of the sign-off run, 49 of 51 mutants were caught, one
was proved equivalent, and one survived, an address bit of one SRAM inverted
at every access, which changes nothing at the pins. The mutant in the changed
line, ``eg_ready`` stuck at 0 in the ``sent`` logic, is caught by the resets
run. Two survivors of the first draw, the top divider's clock inverted and
``test_mode`` held low at ``u_port2``, led to two checks at the pins in the
bench (``eg_clk`` and the egress outputs change only on a rising ``clk_core``,
and a test-mode window at the end of ``reset_min``), which catch them.

Two more draws (``--only mutants --seed 2`` and ``--seed 3``) put 7 more
mutants into the ``sent`` logic (stuck, inverted, and each input of the AND
inverted), and the resets run caught every one. Those draws also left four
survivors in the top's unchanged wiring, each listed as open: another SRAM
address bit, ``trib_enable[1]`` of ``u_port2`` stuck at 1, ``st_bip[1]`` of
``u_counters`` stuck at 1, and ``scan_in[15]`` of ``u_port3`` stuck at 1,
which functional runs cannot see. No test was added for them in this release.

Timing of the new cones
-----------------------

Each ``sent`` flop now takes the AND of ``eg{p}_ready`` with ``eg{p}_valid``.
Read on the final layout with the router's extraction (``flow/read_layout.tcl``,
one corner a session), the worst paths into the four ``sent`` D pins all start
at ``eg{p}_ready``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Check
     - port 0
     - port 1
     - port 2
     - port 3
   * - Setup, func, SS
     - +745.8 ps
     - +765.4 ps
     - +764.0 ps
     - +768.7 ps
   * - Hold, func, FF
     - +41.7 ps
     - +35.1 ps
     - +45.5 ps
     - +40.2 ps
   * - Hold, shift, FF
     - +20.0 ps
     - +13.4 ps
     - +20.7 ps
     - +15.4 ps

The released AND3 read +341.8 ps of setup at best from the reset term, which
the change removes. The review expected +36.9 to +42.0 ps of hold from
``eg{p}_ready`` in the functional mode, and the layout gives +35.1 to +45.5
ps, above the top's 10 ps margin. No egress output changes: ``eg{p}_valid``,
``eg{p}_trib`` and ``eg{p}_data`` still leave their flops, so the 0.9 ns output
budget is met as in release 1.1.1.

Sign-off
--------

The first whole run of ``signoff/ofa_top_1_2.toml``, in record mode, passed
every check but ``levels``: the partition's ECO had been rebuilt after its own
sign-off run, so no run of the partition had judged that GDS, though its DEF
was the same byte for byte. It wrote the 15 figures of ``ofa_top_1_2`` into
``runs/signoff.csv``::

   FAIL  levels       0 of 1 items passed, 0 s
           fail ofa_port: no run of its own has judged this GDS; see 'signoff help levels'
   figures: ... setup_slack_ns=0.057475 hold_slack_ns=0.006086 timed_endpoints=57836 ...

The first ``make signoff`` from an empty build folder stopped at the top's
floorplan, whose stamp reads the partition's typical view, which the new
``handoff`` target no longer built first. The floorplan stamp now depends on
the views. ``make signoff`` at commit a202db3, from an empty build folder,
then gave layouts identical to those of the working build, byte for byte in
each DEF and in the top's netlist. Every project check of release 1.2 passed,
and so did the partition, but the top failed one item of the record check::

   SIGNOFF PASS ofa_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 91.092, recorded as 55.286 (within 1.11)
   SIGNOFF FAIL ofa_top_1_2 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

The record-mode run had read the workload's activity while the patched
sources were written again under it, and its 55.3 mW is not the top's power.
The clean run's 91.09 mW matches release 1.1.1's top (91.09 mW) within
0.01 mW, as a change of nine cells should. ``--only power --record`` on the
clean build wrote it into ``runs/signoff.csv``. The release runs on that build
then gave::

   signoff run signoff/ofa_port_eco.toml --release
   SIGNOFF PASS ofa_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff run signoff/ofa_top_1_2.toml --release
   SIGNOFF PASS ofa_top_1_2: 32 passed; not applicable: antenna, rebuilt

``make signoff`` at commit 44838b8, from an empty build folder again,
gave the same layouts and::

   SIGNOFF PASS ofa_port_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofa_top_1_2: 32 passed; not applicable: antenna, rebuilt

with every project check of release 1.2 passing and exit status 0.

.. list-table:: Release 1.2 against release 1.1.1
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
   * - Cells added and removed by the ECO, moved or resized
     - none
     - 9 and 5, none
   * - Nets rerouted
     - none
     - 27
   * - Scan flops in the top's chains
     - 12,309
     - 12,309
   * - SLVT share of the top and the block
     - 3.14%, 2.62%
     - 3.14%, 2.62%
   * - Flat timing over both levels, worst
     - setup +49.4 ps at SS, hold +10.1 ps at FF
     - setup +49.4 ps at SS, hold +10.1 ps at FF
   * - Clock skew within each partition, SS and FF
     - 43.9 ps
     - 43.9 and 27.6 ps
   * - Clock skew over both levels, SS and FF
     - 85.2 ps at SS
     - 85.2 and 50.9 ps
   * - Latest arrival from the partition's ``clk_core`` pin, direct and
       divided, SS
     - 237.8 and 258.3 ps
     - 237.8 and 258.3 ps
   * - Partition views and top model against their netlists
     - -1.6 to +1.1 ps, and within the tolerance
     - -1.6 to +1.1 ps, -44.2 to +6.0 ps
   * - Top power, workload
     - 91.09 mW
     - 91.09 mW
   * - Port reset test
     - 7 of 24 runs fail
     - 24 of 24 pass

Not run
-------

The port reset test still resets port 0 alone. The bench's resets run covers
the other ports, in the RTL's order in the sign-off command and in both orders
in the project's runs, but with the phase of the raised-ready case aimed at
port 0 only. No netlist or SDF-annotated simulation of a port reset was run
beyond the sign-off command's gate simulation of the bench. The hold buffer
that the ECO's route repair gave to ``u_egress1.eg_valid`` was kept and not
traced to a wire that the router moved. The four-state test at the 18-cycle
lead checks the outputs on the divided clocks only from the edge at which the
D2 and D4 logic leaves reset.
