Bench in silicon's order
========================

In the RTL, CLK_D2 and CLK_D4 are the divider flops ``d2_high`` and ``d4_high`` behind
``ofa_clock_mux``. These flops take the CORE edge by nonblocking assignment, so in simulation a
divided clock rises only after the CORE registers of the same edge have been updated, and every
CLK_D2 or CLK_D4 flop takes CORE data from after the edge. In silicon the trees are balanced and hold
is met at SS and FF across CORE, D2 and D4, so every flop on a shared edge takes the value from before
it. The zero-delay gate simulation of the sign-off command has the RTL's order (design review, item
R35).

Method
------

``tests/silicon_order/ofa_clock_model.sv`` is bound into every ``ofa_clock_divider``. At each rising
CORE edge, in the edge's own active region, it takes the divider's next state (``~d2_count_next`` and
``~d4_count_next[1]``, the values that ``d2_high`` and ``d4_high`` are about to take) and forces
``clk_d2`` and ``clk_d4`` to it, or to ``clk_core`` while ``test_mode`` is 1. The divided clocks then
rise in the same scheduling step as CLK_CORE, before any nonblocking update, and every flop on a shared
edge (CORE, D2 or D4) takes the value from before it. The RTL and the bench stay as they are. The
simulator compiles the model beside them, and the sign-off bench in Verilator never sees it.
``+clock_model=none`` leaves the RTL's order, and ``+clock_model=late`` selects a model one CORE edge
behind the dividers, which must fail the model's check.

SDF-annotated simulation of the routed netlists was weighed and not run. It needs the routed
databases of both levels, which ``make signoff`` takes about 94 minutes to rebuild, so it cannot run on
every landing or on the sources of release 1.0.1 without a layout. Each run would simulate the
netlists of the whole block at one corner, where the RTL runs below take 2 to 16 s, and at each shared
edge it can only give the order that the signed-off hold times already fix. The clock model
gives that order on the RTL of both releases, and its check shows at every CORE edge that it follows
the hardware divider.

Check of the model
------------------

A quarter CORE period after every CORE edge the model compares each modelled clock with the clock that
the divider's own flops give through the bypass (``test_mode ? clk_core : d2_high``, and the same for
``d4_high``), and each enable with the rise that it announced: ``d2_enable`` and ``d4_enable`` must be
high before exactly the edges at which their clocks rise, CLK_D4 must rise with CLK_D2, and both enables
must be 1 in ``test_mode``. A rising divided clock must also find its divider flop not yet updated.
Each difference is an error, and ``ofa_clock_model_report`` fails a run in which fewer than the nine
divided clocks were modelled or no edge was checked. The divider phase run checked 24,470 CORE edges,
70 of them in ``test_mode``, with no difference.

The late model fails the check in the divider run and in the framing run (``make -C tests
silicon-order-proof``, which passes only when both fail)::

   ERROR: ofa_clock_model.sv:68: 31.5 ns: divider_tb.dut.u_clock_divider.u_clock_model: CLK_D2 rose after its divider flop had taken the edge
   ERROR: ofa_clock_model.sv:68: 31.8 ns: divider_tb.dut.u_clock_divider.u_clock_model: CLK_D2 is 1, the divider gives 0
   clock model: late, 9 divided clocks, 24265 CORE edges checked (70 in test_mode), 12085 CLK_D2 and 4824 CLK_D4 rises, 118414 differences
   TEST FAIL (118414 differences between the clock model and the dividers)

   ERROR: ofa_clock_model.sv:68: 71.8 ns: ofa_top_tb.dut.u_clock_divider.u_clock_model: CLK_D2 is 1, the divider gives 0
   clock model: late, 9 divided clocks, 18175 CORE edges checked (0 in test_mode), 9085 CLK_D2 and 3632 CLK_D4 rises, 89082 differences

The unit bench ``tests/silicon_order/silicon_order_tb.sv`` runs one divider with a CORE counter that
moves on every edge, a CLK_D2 flop that takes it, and a CLK_D4 flop that takes a CLK_D2 counter. With
the model the CLK_D2 flop took the old value at all 32 shared edges, and without it (``+clock_model=none``)
the new value at all 32. The CLK_D4 flop took the old CLK_D2 value at all 16 shared edges in both
orders, so the simulator resolves that race in silicon's favour in this bench.

Runs
----

Every run passed in both orders on both releases. The times are wall-clock seconds of one run on four
threads, from one sequential pass on this machine. The RTL's order is the same list with
``CLOCK_MODEL=none``.

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - Run
     - 1.0.1, RTL order
     - 1.0.1, silicon order
     - 1.1, RTL order
     - 1.1, silicon order
   * - workload
     - PASS, 3.6 s
     - PASS, 3.4 s
     - PASS, 2.6 s
     - PASS, 3.5 s
   * - framing
     - PASS, 1.6 s
     - PASS, 2.2 s
     - PASS, 1.3 s
     - PASS, 2.0 s
   * - multiframe
     - PASS, 5.8 s
     - PASS, 6.2 s
     - PASS, 4.2 s
     - PASS, 5.8 s
   * - resync
     - not in the bench
     - not in the bench
     - PASS, 5.7 s
     - PASS, 7.7 s
   * - div_sync
     - PASS, 3.2 s
     - PASS, 4.7 s
     - PASS, 2.5 s
     - PASS, 3.3 s
   * - egress
     - PASS, 3.1 s
     - PASS, 3.6 s
     - PASS, 2.5 s
     - PASS, 3.5 s
   * - registers
     - PASS, 2.8 s
     - PASS, 2.3 s
     - PASS, 1.7 s
     - PASS, 2.0 s
   * - resets
     - PASS, 2.9 s
     - PASS, 3.2 s
     - PASS, 2.3 s
     - PASS, 2.7 s
   * - reset_min
     - PASS, 1.9 s
     - PASS, 1.5 s
     - PASS, 1.2 s
     - PASS, 1.7 s
   * - overhead
     - PASS, 4.6 s
     - PASS, 5.4 s
     - PASS, 3.2 s
     - PASS, 4.4 s
   * - counters
     - PASS, 3.6 s
     - PASS, 3.4 s
     - PASS, 1.6 s
     - PASS, 2.0 s
   * - cm_steps
     - PASS, 15.0 s
     - PASS, 15.6 s
     - PASS, 9.4 s
     - PASS, 12.4 s
   * - divider phase run
     - PASS
     - PASS
     - PASS
     - PASS
   * - latency (20 runs)
     - not repeated
     - PASS, 70 s
     - not repeated
     - PASS, 62 s with cm-loss
   * - cm-loss unit test
     - not in release 1.0.1
     - not in release 1.0.1
     - not repeated
     - PASS

``make -C tests silicon-order`` gives the columns of release 1.0.1 (54 s, and 52 s with
``CLOCK_MODEL=none``), and ``make silicon-order-eco`` those of release 1.1 (54 s and 41 s).
``silicon-order-latency`` and ``silicon-order-cm-loss`` give the last rows, in ``make tests`` and
``make tests-eco``. CI runs every bench run of release 1.1 and the workload, framing, multiframe and
div_sync runs of release 1.0.1 in silicon's order, which adds about 1.5 minutes. The RTL-order figures
of latency and cm-loss are those of the existing ``latency`` and ``cm-loss`` targets, which were not
run again here.

The div_sync run pulses ``div_sync`` at each CLK_D4 phase while every port carries traffic and the
bench checks every egress word and overhead block. A monitor bound into the bench counts each pulse's
stretch and traffic over the next 32 CORE cycles, and fails the div_sync run unless a realignment
happens in traffic. In silicon's order on release 1.1, four of the five pulses after reset stretched
the clocks, each with 109 to 116 input words and 48 to 56 egress words in its window. The fourth pulse
fell at the phase that needs no stretch, as the specification's realignment table gives::

   div_sync ending at 84942.0 ns: CLK_D2 stretched by 1 and CLK_D4 by 3 CORE cycles, 114 input, 53 egress and 0 overhead words in the next 32 CORE cycles
   div_sync ending at 85562.0 ns: CLK_D2 stretched by 0 and CLK_D4 by 0 CORE cycles, 117 input, 56 egress and 0 overhead words in the next 32 CORE cycles
   div_sync: 6 pulses, 4 realigned the dividers out of reset, 4 of them in traffic

The decode spacing check ran in the resync and multiframe runs of release 1.1 in both orders. The
order moved the JC decodes by one CLK_D2 cycle against the CORE table copies, since a CORE event set
on a shared edge reaches the decoder at the next CLK_D2 edge in silicon's order:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Smallest spacing (resync run)
     - RTL order
     - Silicon order
   * - JC decode, then table copy
     - 123.0 CLK_D2 cycles
     - 122.0 CLK_D2 cycles
   * - Table copy, then JC decode
     - 2,937.0 CLK_D2 cycles
     - 2,938.0 CLK_D2 cycles

Not run
-------

SDF-annotated simulation of the routed netlists was not run (section `Method`_). The bench has no run
in ``test_mode``, so the bypass was checked only in the divider phase run (70 CORE edges). The
four-state run passed once with the model bound in, outside any make target, and is not repeated by
one. The latency runs with 8 and 12 tributaries were not run in silicon's order.
