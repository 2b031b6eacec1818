Testbench for Cm resynchronization (release 1.1)
================================================

Release 1.1 makes a tributary lose its Cm synchronization when a multiframe start changes its slot
set and while it is disabled, and shows the synchronized flag as CM_SYNC, bit 15 of ``CM[t]``. The reference
model, the case generator and the testbench follow it in ``eco/bench.patch``, which applies with
``patch -p1`` to a copy of the repository beside ``eco/rtl.patch``. The model clears ``cm_next`` and
the synchronized flag of a tributary whose slot set differs between the active and the shadow table
at the multiframe start, before Cm is sampled, and holds a disabled tributary unsynchronized while
its JCs still set the sticky bits. The bench runs from the repository root and reads its cases from
``tests/cases``, or from the folder that ``+cases=`` names, so that a run of a patched copy in the
build folder reads the patched cases. ``designs/ofa_port_eco.json`` adds ``+cases=build/eco/src/tests/cases``
to every run. Without it the multiframe run of the patched copy read the old case and failed::

   ERROR 157265.4 ns: port 1 tributary 0: 9375 words left the egress, the model gives 9687

The new run ``resync`` gives each port one way of losing the Cm. Port 0 moves two slots from
tributary 1 to tributary 3 at multiframe 2, with the table written before the plain JCs of their old
highest slots. Port 1 disables tributaries 0, 1 and 3 in a frame of multiframe 1 in which none of
them completes a word, takes a step JC of tributary 0 and a plain JC of tributary 1 while they are
disabled, enables all three before the end of that multiframe, and then takes a step JC of tributary
3. Port 2 gives tributary 2 a new slot at multiframe 1, while the JC before the change announced
12,000 and the new mapper runs at 9,000 and steps in multiframes 1 and 2. Port 3 writes the table
after the plain JC of tributary 2 from its old highest slot 74, gives it a new highest slot and
takes a low slot from tributary 3. Every egress word of every tributary is compared with the
model's, and every CM with its CM_SYNC bit, CM_REJECT_STICKY and JC_CRC_STICKY are read after each
multiframe start. The CM registers are also read while port 1 is disabled, after the plain JC taken
while it was disabled, and while port 2 steps. The run is 258 frames long and took 7.5 s of processor time in Verilator, which brings the
twelve runs of the sign-off bench to 43.7 s, over the 40 s that the sign-off command aims at.

Two existing cases change. In ``multiframe`` the tributaries 0 and 2 of port 1, whose slot sets
change at multiframe 2, carry no data in the three frames of that multiframe that the run sends, and
their CM reads 0. ``registers`` also reads ``CM[0]`` with its CM_SYNC bit after reset.
``gen_cases.py`` regenerates ``multiframe.hex`` and writes ``resync.hex``, and leaves the other and leaves the other
thirteen byte for byte as they were. It takes 1 min 42 s for all cases (26 s for ``resync``), so the
patch carries the case files.

Results
-------

Each run was built in Verilator as the sign-off command builds the bench and started from the root
of the copy::

   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-TIMESCALEMOD --top-module ofa_top_tb -Itb --Mdir OBJ \
     -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
     -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
     rtl/common/*.v rtl/port/*.v rtl/top/*.v tb/fakeram_256x128.v tb/ofa_bench_pkg.sv \
     tb/ofa_top_tb.sv -o ofa_tb
   OBJ/ofa_tb +test=NAME +period_ns=1.0

The runs of ``designs/ofa_port_eco.json`` were repeated the same way from a root holding the
unpatched cases and a patched copy in ``build/eco/src``. ``resync``, ``multiframe`` and
``registers`` also ran in the simulator, ``tools/simulate.sh LIST ofa_top_tb LOG +test=NAME
+period_ns=1.0``, with the same verdicts.

A first version of the change put CM_SYNC in a new partition register at 0x08, which the top,
unchanged in release 1.1, does not forward (it decodes partition addresses 0x00 to 0x07, 0x20
onwards and 0x40 onwards). The change moved the flag into bit 15 of ``CM[t]``, and the bench follows
it. On the patched RTL every one of the twelve runs passed, and ``resync`` passed on four more seeds
(``+seed=2`` to 5). On the frozen RTL ``resync`` failed with 43 errors on every port and
``multiframe`` with 4. The table gives each port's first failures on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Case
     - Frozen RTL
     - Patched RTL
   * - resync, port 0 (slots moved)
     - FAIL: ``port 0 after multiframe start 1 (frame 15), bit 15 of CM[t] reads 00, the model gives
       0f``, then ``port 0 tributary 3: egress word 750 is stream position 27300 (multiframe from
       frame 95), the model gives stream position 71300, which the source has not mapped yet``
     - PASS
   * - resync, port 1 (disabled and enabled)
     - FAIL: ``port 1 after multiframe start 1 (frame 15), bit 15 of CM[t] reads 00, the model gives
       0f``, then ``port 1 at frame 65, bit 15 of CM[t] reads 00, the model gives 04``
     - PASS
   * - resync, port 2 (new mapper steps)
     - FAIL: ``port 2 tributary 2: egress word 0 is a word that matches no stream word from a
       multiframe start, so it holds stuff bytes, the model gives stream position 112966``, then
       ``CM[2] reads 12000, the model gives 0``
     - PASS
   * - resync, port 3 (table after the old JC)
     - FAIL: ``port 3 after multiframe start 1 (frame 15), bit 15 of CM[t] reads 00, the model gives
       0f``, then ``port 3 tributary 2: egress word 843 is stream position 30712 (multiframe from
       frame 95), the model gives stream position 70912``
     - PASS
   * - multiframe (changed)
     - FAIL: ``port 1 tributary 0: 9687 words left the egress, the model gives 9375``
     - PASS
   * - registers and the other nine runs
     - PASS
     - PASS

Mutants
-------

Nine changes to the new logic of the patched RTL are kept in ``tests/eco_mutants``, one patch each
that applies with ``patch -p1`` after ``eco/rtl.patch``. They ran in the simulator with the bench
of ``eco/bench.patch``, on which the patched RTL passes, so that a failure comes from the mutation
alone. ``resync`` killed the first eight. ``reject_on_omfi_loss`` passed all twelve runs and is
killed only by the cm-loss test (section `Loss on the decode edge`_).

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Mutant
     - Ports failing
     - First failure
   * - ``no_loss_on_change``
     - 0, 2, 3
     - ``port 2 after multiframe start 1 (frame 15), bit 15 of CM[t] reads 0f, the model gives 0b``
   * - ``no_loss_on_disable``
     - 1
     - ``port 1 at frame 65, bit 15 of CM[t] reads 0f, the model gives 04``
   * - ``loss_keeps_cm_next``
     - 1, 2
     - ``port 2 tributary 2: egress word 0 is a word that matches no stream word from a multiframe
       start, so it holds stuff bytes``
   * - ``cm_sync_swapped``
     - 0, 1, 2
     - ``port 2 after multiframe start 1 (frame 15), bit 15 of CM[t] reads 07, the model gives 0b``
   * - ``cm_sync_stuck``
     - 2, 3
     - ``port 2 after multiframe start 1 (frame 15), bit 15 of CM[t] reads 0f, the model gives 0b``
   * - ``loss_one_multiframe_late``
     - 0, 1, 2, 3
     - ``port 0 after multiframe start 1 (frame 15), bit 15 of CM[t] reads 00, the model gives 0f,
       CM[0] reads 0, the model gives 15000``
   * - ``hold_ends_on_d2_enable``
     - 2
     - ``port 2 after multiframe start 1 (frame 15), bit 15 of CM[t] reads 0f, the model gives 0b``
   * - ``data_in_first_multiframe``
     - 0, 2, 3
     - ``port 2 tributary 2: egress word 0 is a word that matches no stream word from a multiframe
       start, so it holds stuff bytes``
   * - ``reject_on_omfi_loss``
     - none
     - all twelve runs pass

``hold_ends_on_d2_enable`` ends the hold of a slot set change with ``d2_enable`` instead of when
the synchronized flag reads clear. Whether the decoder then misses the loss depends on the CLK_D2 phase of the
multiframe start, so only port 2, whose start fell on the losing phase, killed it.

Not checked
-----------

The run writes the table and TRIB_ENABLE in chosen frames, away from the JCs and the multiframe
starts. It does not reach a JC decode and a loss in the same CLK_D2 cycle, a disable that lands
while the decode of a step is under way (which the patch rejects, design review R33), a loss at the same time as a loss
of OMFI lock, or a table write in the cycle of the copy. The model places a disable at a frame
boundary, so the run disables only in a frame in which the tributaries complete no word.

Loss on the decode edge
-----------------------

A JC decoded on a CLK_D2 edge at which its tributary is lost, by a disable or a change of its slot
set, is dropped and sets ``CM_REJECT_STICKY[t]`` unless it is a plain value (specification, section
Release 1.1 change). That edge cannot be aimed at from the ring, so ``tests/cm_loss/cm_loss_tb.sv``
checks the rule on the patched ``ofa_oh_proc`` and ``ofa_port_regs`` alone, with a CLK_D2 divider,
and drives their inputs without any force. Tributary 0 holds slot 5 and tributary 1 slot 6. Each
case locks OMFI, synchronizes both tributaries with plain JCs of 7,600 and 15,200 (the bytes of
the specification's examples) and sends tributary 0 a step of +1 or a plain 7,600 in the next
multiframe. The disable clears ``trib_enable[0]`` at the register block's input. The change adds
slot 2 to tributary 0 in the active table with a one-cycle ``mf_start`` and ``trib_changed[0]``,
which ``changed_hold`` holds. The loss of OMFI lock takes ``frm_in_frame`` low at the inputs of both
blocks, as the framer does when it leaves IF, and keeps it low to the end of the case. It passes two
CLK_D2 registers, the sampled IF and ``mf_locked``, so it is driven two edges ahead of the other
causes. The disable and the change reach the decoder from CORE registers that change on the CORE
edge at which CLK_D2 falls, and ``frm_in_frame`` changes between CORE edges, so each loss reaches the
decoder at a known CLK_D2 edge whatever the simulator's order of a shared edge.

The plain JC sets ``cm_next`` on the fifth CLK_D2 edge after the edge that takes the block, and the
losses are aimed relative to that edge. The bench checks ``cm_next`` of tributary 0 on the edges
before and at the loss, which shows where the loss landed, and counts the reject and CRC error
pulses into the register block. It then reads ``CM_REJECT_STICKY``, ``JC_CRC_STICKY`` and bit 15
of ``CM[0]`` and ``CM[1]`` at the register pins. In every case ``CM_SYNC`` of tributary 0 reads 0
at the end. Tributary 1 keeps its Cm and ``CM_SYNC`` except after a loss of OMFI lock, which clears
both. The cases of OMFI lock also send a step whose bytes invert no bit, which matches no pattern,
and the step of +1 with one bit of its CRC byte changed. Without a loss the first is rejected, and
the second sets ``JC_CRC_STICKY[0]`` and is applied by the byte decision, since both bytes are
valid for +1.

.. list-table::
   :header-rows: 1
   :widths: 18 14 26 16 14 12

   * - Loss
     - JC
     - Loss reaches the decoder
     - ``cm_next`` before, at the loss
     - ``CM_REJECT_STICKY[0]``
     - ``JC_CRC_STICKY[0]``
   * - disable
     - step
     - one edge before the decode
     - 7600, 0
     - 1
     - 0
   * - disable
     - step
     - on the decode edge
     - 7600, 0
     - 1
     - 0
   * - disable
     - step
     - one edge after the decode
     - 7601, 0
     - 0
     - 0
   * - disable
     - plain
     - on the decode edge
     - 7600, 0
     - 0
     - 0
   * - slot set change
     - step
     - two edges before the decode
     - 7600, 0
     - 1
     - 0
   * - slot set change
     - step
     - on the decode edge
     - 7600, 0
     - 1
     - 0
   * - slot set change
     - step
     - one edge after the decode
     - 7601, 0
     - 0
     - 0
   * - slot set change
     - plain
     - on the decode edge
     - 7600, 0
     - 0
     - 0
   * - OMFI lock
     - step
     - one edge before the decode
     - 7600, 0
     - 0
     - 0
   * - OMFI lock
     - step
     - on the decode edge
     - 7600, 0
     - 0
     - 0
   * - OMFI lock
     - unmatched step
     - on the decode edge
     - 7600, 0
     - 1
     - 0
   * - OMFI lock
     - plain
     - on the decode edge
     - 7600, 0
     - 0
     - 0
   * - OMFI lock
     - step, bad CRC
     - on the decode edge
     - 7600, 0
     - 0
     - 1

The test is the target ``cm-loss`` of ``tests/Makefile`` and runs in ``make tests-eco``, which gives
it the patched copy::

   make tests-eco
   cm_loss_tb : TEST PASS (exit 0, build/tests_eco/cm_loss.log)

The divider, four-state and twenty latency runs of that target passed as well. On the frozen RTL the
bench does not compile (``ofa_oh_proc has no port trib_enable_q``), and ``make -C tests all`` does
not include it. It also passed in Verilator, built as for the sign-off bench.

``tests/eco_mutants/no_reject_on_loss.patch`` removes the term ``(lost & ~cm_plain)`` from
``cm_reject_event``, and ``tests/eco_mutants/reject_on_omfi_loss.patch`` adds ``~mf_locked`` to
``lost``, which gives a loss of OMFI lock the outcome of a disable. Each mutant was applied after
``eco/rtl.patch`` to a copy of ``build/eco/src/rtl`` and run with ``make -C tests cm-loss
RTL_SOURCES=COPY``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Mutant
     - Result, errors
     - First failure
   * - ``no_reject_on_loss``
     - FAIL, 6
     - ``disable at decode edge -1, step JC: 0 reject events of tributary 0, expected 1``, then
       the same and ``CM_REJECT_STICKY reads 0, expected 1`` on the decode edge for the disable
       and for the slot set change
   * - ``no_loss_on_disable``
     - FAIL, 16
     - ``disable at decode edge -1, step JC: cm_next of tributary 0 reads 7600 then 7600 around
       the loss, expected 7600 then 0``
   * - ``no_loss_on_change``
     - FAIL, 16
     - ``slot set change at decode edge -2, step JC: cm_next of tributary 0 reads 7600 then 7600
       around the loss, expected 7600 then 0``
   * - ``loss_keeps_cm_next``
     - FAIL, 16
     - ``disable at decode edge -1, step JC: cm_next of tributary 0 reads 7600 then 7600 around
       the loss, expected 7600 then 0``
   * - ``cm_sync_swapped``
     - FAIL, 16
     - ``disable at decode edge -1, step JC: CM_SYNC of tributary 0 reads 1, expected 0``
   * - ``hold_ends_on_d2_enable``
     - FAIL, 16
     - ``slot set change at decode edge -2, step JC: cm_next of tributary 0 reads 7600 then 7600
       around the loss, expected 7600 then 0``
   * - ``reject_on_omfi_loss``
     - FAIL, 6
     - ``loss of OMFI lock at decode edge -1, step JC: 1 reject events of tributary 0, expected
       0``, then the same and ``CM_REJECT_STICKY reads 1, expected 0`` on the decode edge for the
       step and for the step with a bad CRC
   * - ``cm_sync_stuck``, ``data_in_first_multiframe``, ``loss_one_multiframe_late``
     - PASS
     - outside the bench (tributary 2, ``ofa_gmp``, ``ofa_port``)

``hold_ends_on_d2_enable`` is killed only through the RTL model of the divided clocks (design
review R35). Its hold ends on the shared edge, where the decoder in simulation takes the new value
and in hardware would take the old one.

The cases of OMFI lock left every earlier mutant with the errors of the table. Driving
``frm_in_frame`` one edge later made all five of them fail, for example ``loss of OMFI lock at
decode edge +0, step JC: cm_next of tributary 0 reads 7600 then 7601 around the loss, expected 7600
then 0``, so the check of ``cm_next`` shows where the loss landed.

One case is not checked. A slot set change that reaches the decoder one edge before the decode
ends its hold before the decode, while the stage ahead has taken the flag from before the loss. The
step is then applied, ``cm_next`` reads 7601 with ``CM_SYNC`` at 0, and no reject is counted. The
specification relies on the frame timing to keep a table copy away from every decode (design review
R37), so the bench takes the change two edges before the decode instead. The full-chip runs check
that timing (section `Spacing of table copies and decodes`_).

A loss of OMFI lock on the decode edge, first driven once outside the test by holding
``frm_in_frame`` low, dropped the JC and left ``CM_REJECT_STICKY`` clear. The interface
specification (section Where requests meet) then gave a loss of OMFI lock the same outcome as a
disable, whereas the section Release 1.1 change of the specification and the RTL's term cover only
the disable and the change. The interface specification now gives the RTL's outcome (design review
R38). The loss wins, the JC is dropped, and its sticky bits are set as they would be without the
loss. The four cases of OMFI lock on the decode edge check that row, and the RTL agrees with it in
each. The row does not cover a loss one edge before the decode. There the bench expects the same
sticky bits, because the JC was taken before the loss and the stage ahead of the decode is not
cleared by a loss (specification, section Release 1.1 change), and the RTL agrees.

Spacing of table copies and decodes
-----------------------------------

The decoder's stage ahead of the decode is not cleared by a loss, which is safe because a table copy
that changes a tributary's slot set never comes near a JC decode of that tributary (specification,
section Release 1.1 change, design review R37). ``tests/frame_timing/ofa_decode_spacing.sv`` checks
this spacing in the full-chip runs of the patched copy. It is bound into ``ofa_oh_proc`` of every
port, so the bench is unchanged. A table copy of tributary ``t`` is a CORE edge at which ``mf_start``
and ``trib_changed[t]`` are high, and a decode of ``t`` is a CLK_D2 edge at which ``decode_select[t]``
is high. Each event is paired with the nearest event of the other kind of the same tributary, and
the run fails with an error when a pair lies within W CLK_D2 cycles, in either order. A spacing is
the time between the two edges divided by the measured CLK_D2 period. A module bound into the bench
adds up the four ports at the end of the run, prints the counts and the smallest spacing of each
order, and fails the run when no pair was measured.

W is 16 CLK_D2 cycles. A JC's overhead block is taken five CLK_D2 edges before its decode, and a
copy reaches the decoder through ``changed_hold`` at most two edges after ``mf_start``, so a copy
can act on a decode only when it comes at most 7 cycles before it, and 16 cycles cover that more
than twice.

The check is the target ``decode-spacing`` of ``tests/Makefile``, which ``make tests-eco`` runs. It
starts the simulator from the repository root on the two runs that change slot sets, ``resync`` and
``multiframe``, with ``+test=NAME +period_ns=1.0 +cases=build/eco/src/tests/cases``, and
``SPACING_WINDOW`` replaces W. The counts include the first copy after OMFI lock, which gives every
tributary of the table its slots. Both runs passed, in 12 s together.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 27 27

   * - Run
     - Copies (after a decode)
     - Decodes
     - Smallest, decode then copy
     - Smallest, copy then decode
   * - ``resync``
     - 21 (5)
     - 64
     - 123.0 (ports 0 and 3, tributary 3)
     - 2,937.0 (port 3, tributary 2)
   * - ``multiframe``
     - 18 (2)
     - 32
     - 632.5 (port 1, tributary 2)
     - 3,957.0 (port 2, tributary 0)

The 123 cycles (246 CORE cycles) separate the decode of the JC from slot 79, in the last frame of
the multiframe, and the copy at the next multiframe start, as the specification gives. No JC of a
multiframe is decoded later than that one, and ``resync`` places every tributary's highest slot
among the last slots. The result of ``resync``::

   decode spacing: 21 table copies that change a slot set, 5 of them after a decode of the tributary, 64 JC decodes
   decode spacing: decode then table copy, 5 pairs, smallest 123.0 clk_d2 cycles (ofa_top_tb.dut.u_port0.u_oh_proc.u_decode_spacing tributary 3)
   decode spacing: table copy then decode, 21 pairs, smallest 2937.0 clk_d2 cycles (ofa_top_tb.dut.u_port3.u_oh_proc.u_decode_spacing tributary 2)
   ofa_top_tb +test=resync +period_ns=1.0 +cases=ROOT/build/eco/src/tests/cases: BENCH PASS (exit 0, ...)

With ``SPACING_WINDOW=200`` the check fails ``resync`` on ports 0 and 3, while ``multiframe``, whose
smallest spacing is 632.5 cycles, still passes::

   ERROR: tests/frame_timing/ofa_decode_spacing.sv:85: ofa_top_tb.dut.u_port0.u_oh_proc.u_decode_spacing tributary 3: decode then table copy 123.0 clk_d2 cycles apart, within the window of 200
   TEST FAIL (2 table copies and JC decodes within the window)

A run passes only if it measured a table change after a JC decode of the same tributary, since the
first copy after lock follows no decode. On ``framing``, whose table holds no slot, and on
``workload``, whose table is written once before lock, the check failed::

   decode spacing: 0 table copies that change a slot set, 0 of them after a decode of the tributary, 0 JC decodes
   ERROR: tests/frame_timing/ofa_decode_spacing_report.sv:17: decode spacing: no table change after a JC decode of its tributary was measured
   TEST FAIL (decode spacing not measured)

   decode spacing: 16 table copies that change a slot set, 0 of them after a decode of the tributary, 16 JC decodes
   ERROR: tests/frame_timing/ofa_decode_spacing_report.sv:17: decode spacing: no table change after a JC decode of its tributary was measured

The check covers the frame timing of the bench's runs only. A copy can happen only at a multiframe
start and a JC only in the frame of its slot, so no run of the bench can bring the two within W, and
the check was not seen to fail on a design that moves a copy next to a decode. The sign-off bench
builds from ``designs/ofa_port_eco.json`` and does not include the check.
