Port reset against the egress handshake
=======================================

The egress of each port (``u_egress{p}``) runs on the top's CLK_D2 and takes its reset from
``port_divided_reset[p]``, a CORE register in ``ofa_sync_distribution``. At the CLK_D2 edge at which the
egress flops take that reset, the word in the output register is still on the pins with
``eg{p}_valid`` high, and ``sent`` is cleared at the same edge. When ``eg{p}_ready`` is high there, the
analyzer takes a word that ``WORDS_READ`` never counts. This record shows where that edge falls for each
reset source, each phase of the reset against CLK_D2 and each simulation order.

Method
------

``tests/port_reset/port_reset_tb.sv`` runs the whole ``ofa_top`` with the bench package, the source of
port 0 from the egress case and a ring master of its own. The sign-off bench and its run list are not
changed. After power-up, port 0 is configured, its rings fill with ``eg0_ready`` low to about 160 words,
and ready is then high for 200 CORE cycles, so that a word moves at every edge. The reset follows with
ready in one of three variants.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Ready
     - Across the reset
   * - high
     - High throughout.
   * - late
     - Low from 40 CORE cycles before the reset is started, raised between CORE edges once
       ``rst_div[0]`` is seen high.
   * - low
     - Low until 60 CORE cycles after the release, so the held word is dropped.

``PORT_RESET[0]`` is set by a ring write and cleared 60 CORE cycles later. A ring write lands at the same
phase against CLK_D2 every time, because the ring period is five CLK_D2 periods. A first write to
``PORT_RESET[3]``, whose port carries no traffic, shows that phase, and when it is not the one wanted the
ring clock is stretched once by one CORE cycle. ``rst_n`` falls 0.3 ns after a CORE edge and stays low for
100 ns. The global CORE reset takes it at the next CORE edge and ``port_divided_reset`` at the one after,
so the fall is placed after an edge at which CLK_D2 rose for the on-edge phase and after one at which it
did not for the other. The bench finds the CORE edge at which ``rst_div[0]`` rose by sampling it and
``eg_clk`` between CORE edges, and fails the run when that edge is not at the phase aimed for.

At every ``eg_clk`` edge the bench reads the pins and ``rst_div[0]`` in the edge's own active region,
which gives the value that the egress flops take at that edge in either order. It checks three rules of
the interface specification, sections Egress, Registers and Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Check
     - Rule
   * - 1
     - Every word that moves is the next stream word of its tributary: no repeat, no gap, no other data.
   * - 2
     - ``WORDS_READ[t]`` read after the release equals the words of ``t`` that moved at the pins. After
       ``rst_n``, which clears the counters, only the words that moved after its rise count.
   * - 3
     - ``eg0_valid`` is low at every ``eg_clk`` edge after the one at which the D2 logic took the reset,
       until an edge takes its release.

``make -C tests port-reset`` runs the 12 cases of release 1.0.1 in the RTL's order (``+clock_model=none``)
and in silicon's (the clock model of the record Bench in silicon's order), about 3 s each and 52 s in all, and
``make port-reset-eco`` does the same on the sources of release 1.1, after ``port-reset-proof``. The proof
runs the case of ``PORT_RESET`` between CLK_D2 edges with ready low, which passes, and then four bad inputs
that must each fail their own check: a word expected one position later (check 1), a count one higher
(check 2), the check of ``eg0_valid`` started at the taking edge itself (check 3) and a write left unaimed
(phase). All four failed on both releases::

   ERROR 34842.5 ns: check 1: tributary 0: the word repeats position 41800, expected 41832
   ERROR 37706.3 ns: check 2: tributary 0: WORDS_READ 26, expected 27 from the pins
   ERROR 35182.5 ns: check 3: eg0_valid is 1 while the D2 logic is in reset
   ERROR 37675.3 ns: phase: the reset was aimed between CLK_D2 edges and landed on one

Results
-------

Every run hit the phase it aimed for. The two releases gave the same trace and counts in every case, as
their top is the same. The taking edge is counted in CORE cycles from the edge at which ``rst_div[0]``
rose, and ``eg0_valid`` was low at the pins from the next ``eg_clk`` edge on in every run.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 12 26 24

   * - Source
     - Phase
     - Order
     - Taking edge
     - Word moved there, ready high / late / low
     - Failed checks, high / late / low
   * - ``PORT_RESET``
     - on a CLK_D2 edge
     - RTL
     - +0
     - yes / no / no
     - 2 / none / none
   * - ``PORT_RESET``
     - on a CLK_D2 edge
     - silicon
     - +2
     - yes / yes / no
     - 2 / 2 / none
   * - ``PORT_RESET``
     - between
     - RTL
     - +1
     - yes / yes / no
     - 2 / 2 / none
   * - ``PORT_RESET``
     - between
     - silicon
     - +1
     - yes / yes / no
     - 2 / 2 / none
   * - ``rst_n``
     - on a CLK_D2 edge
     - RTL
     - +0
     - yes / no / no
     - none
   * - ``rst_n``
     - on a CLK_D2 edge
     - silicon
     - +2
     - yes / yes / no
     - none
   * - ``rst_n``
     - between
     - RTL
     - +1
     - yes / yes / no
     - none
   * - ``rst_n``
     - between
     - silicon
     - +1
     - yes / yes / no
     - none

Each word that moved at the taking edge was the next word of its tributary, and ``sent`` read 0 after
that edge. After ``PORT_RESET`` its tributary's ``WORDS_READ`` was one lower than the words counted at the
pins, and check 2 failed in the seven runs marked. After ``rst_n`` the same word moved, but the global
CORE reset holds the counters cleared from the CORE edge at which ``rst_div`` rose until after the
release, so ``WORDS_READ`` read 0 as the words after the rise require.

The trace of ``PORT_RESET`` landing on a CLK_D2 edge at 35,110.5 ns with ready high shows the orders
apart. Edge 0 is the taking edge, and the word is the tributary and its stream position.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 8 8 28 10

   * - Order
     - ``eg_clk`` edge (ns)
     - ``rst_div`` taken
     - valid
     - ready
     - Word moved
     - ``sent`` after
   * - RTL
     - 35,108.5
     - 0
     - 1
     - 1
     - 2, 42,932
     - 1
   * - RTL
     - 35,110.5 (edge 0)
     - 1
     - 1
     - 1
     - 3, 42,944
     - 0
   * - RTL
     - 35,112.5
     - 1
     - 0
     - 1
     - none
     - 0
   * - silicon
     - 35,110.5
     - 0
     - 1
     - 1
     - 3, 42,944
     - 1
   * - silicon
     - 35,112.5 (edge 0)
     - 1
     - 1
     - 1
     - 1, 42,996
     - 0
   * - silicon
     - 35,114.5
     - 1
     - 0
     - 1
     - none
     - 0

With ready raised at the reset, the orders differ in whether a word moves at all. In the RTL's order the
egress takes the reset at 35,150.5 ns with ready still low and drops the held word. In silicon's order it
works normally there, takes the reset at 35,152.5 ns with ready high, and the held word (tributary 3,
position 42,528) moves uncounted. Between CLK_D2 edges both orders take the reset at the first CLK_D2 edge
after ``rst_div`` rose, and the held word moves uncounted at 35,182.5 ns in both.

Reading
-------

The uncounted move is not a matter of order. It follows from the egress alone, which clears ``sent`` at
the edge at which the word on its pins moves, and it happens in both orders whenever ready is high at the
taking edge. The order changes only which edge takes the reset when ``rst_div`` rises on a CLK_D2 edge:
silicon's order takes it one CLK_D2 period later, loads and presents one more word, and lets a held word
move when ready comes up in that period.

Against the interface specification as written, a word moves at the taking edge (section Egress, valid and
ready both high at a rising edge of ``eg_clk``), and ``WORDS_READ`` must count every word that moved on the
egress (section Registers). After ``PORT_RESET`` it does not, which breaks that rule in both orders and
both phases. ``eg{p}_valid`` is low from the edge after the taking edge on, so the rule of section Resets
holds if the port counts as in reset from that edge. Counted from the taking edge, as the bad input of
check 3 does, the same move breaks that rule instead. The specification gives no latency from the
assertion of either reset to its taking edge, so one of the two rules fails at that edge whichever reading
is taken. After ``rst_n`` the counters are cleared, and the move only shows that words leave for up to
3.7 ns after ``rst_n`` falls.

Check 2 fails in ``make -C tests port-reset`` and ``make port-reset-eco``, and stays failing as a listed
miss. Neither target is in ``make tests``.

Not run
-------

Only port 0 was reset. The other three egress instances are the same module on the same reset sequence,
but were not run. Both resets together, a reset during a ``div_sync`` stretch, a reset with rings full and
words dropped, other ``N_TRIB`` values and netlist or SDF-annotated simulation were not run. The release of
the reset was seen at the pins, but no traffic was restarted after it, since ``PORT_RESET`` clears
``SLOT_TABLE`` and the run did not configure it again.

Release 1.2
-----------

Release 1.2 takes the reset off ``sent`` (``eco/egress.patch``), so that ``sent`` records the word that
moves at the taking edge. ``make port-reset-1.2`` runs the same 24 cases on the sources of release 1.2,
after ``port-reset-proof``, whose four bad inputs failed with the same lines as above. All 24 runs pass,
with the same taking edges and the same words moved as in the table of the results, and check 2 holds in
the seven runs that fail on releases 1.0.1 and 1.1.1::

   summary: source port_reset, phase on, ready high, order silicon: extra move at the reset edge yes, checks failed: none
   summary: source port_reset, phase between, ready late, order silicon: extra move at the reset edge yes, checks failed: none
   summary: source rst_n, phase between, ready low, order silicon: extra move at the reset edge no, checks failed: none

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Releases 1.0.1 and 1.1.1
     - Release 1.2
   * - ``PORT_RESET``, ready high, both phases and orders (4 runs)
     - check 2 fails in all 4
     - pass
   * - ``PORT_RESET``, ready late (4 runs)
     - check 2 fails in 3
     - pass
   * - ``PORT_RESET``, ready low, and every ``rst_n`` run (16 runs)
     - pass
     - pass

The run took 2 minutes 7 seconds. The bench of release 1.2 carries the same check at every port with the
other ports in traffic (design review R40), and the port reset test is part of ``make signoff`` and
``make ci`` for release 1.2. The cases listed under Not run stay unrun in this test.
