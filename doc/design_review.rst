Design review
=============

Each row is a fault shown with a concrete case against the design before its
RTL was written, with the fix now in the specification and the run that covers
it. R1 to R12 were found in the review of the first architecture and R13 to R16
in the review of the revised one.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - ``eg_ready`` was registered before use. Ready 1, 0, 1 on three CLK_D2
       edges lost word B and sent word C twice.
     - Ready enables the output register in the same CLK_D2 cycle (0.94 ns
       from the pin). The prefetch queue's head entry holds each word until the
       output register has taken it and serves as the skid stage, and the queue
       pops once per CLK_D2 period, one CORE cycle after the edge that took the
       word.
     - egress (random ready with single-cycle drops), workload
   * - R2
     - high
     - The kit's SRAM model ORs a write into the stored word and gives an
       unknown output after an idle cycle. The first word read back unknown
       and lap 2 of a 64-word ring read W64 OR W0.
     - The project's own model of the macro writes plainly. Read data is taken
       exactly one cycle after the read.
     - egress (rings wrapped many times), workload
   * - R3
     - high
     - Columns 3817 to 3824 are OPU4 fixed stuff. Counting them as slots moved
       every payload byte of rows 2 and 4 by 8 slots.
     - The frame map lists the fixed stuff. The slot index advances 3,800 per
       row and row 2 starts at slot 41.
     - workload, multiframe
   * - R4
     - medium
     - With the FAS at offset 5 and a one-cycle ``in_valid`` gap an aligned
       word waited for the next input word, and at ``N_TRIB`` = 12 the write
       landed at cycle 17.
     - No payload stage waits for a later input word. The budget is at most 8
       partition cycles, the lane queue, the spine and two SRAM cycles.
     - write latency test
   * - R5
     - medium
     - A row is 255 words, so a one-cycle CORE strobe per row fell on
       alternate CLK_D2 phases and CLK_D2 missed two rows of every frame. A D2
       event seen for two CORE cycles was counted twice.
     - One crossing rule. CORE data is held until the divided clock has taken
       it, and D2 and D4 events leave as single CORE pulses made with the
       phase enable.
     - framing, multiframe, overhead, counters
   * - R6
     - high
     - Dividers held at phase 0 in reset gave no divided edge, so ``rst_core``
       fell before the first CLK_D2 or CLK_D4 edge and the divided logic was
       never reset.
     - The dividers are never reset. Load pulses make them known, and the
       divided logic stays in reset 16 CORE cycles longer. The minimum
       ``rst_n`` length is derived.
     - four-state simulation, divider simulation, resets, reset_min
   * - R7
     - high
     - A phase output on CLK_CORE under the notch's 1.6 ns budget needed
       -0.63 ns, and an egress phase signal toggled every cycle under 0.9 ns.
     - The divided clocks are forwarded as ``eg_clk`` and ``oh{p}_clk``,
       generated clocks on their output ports.
     - sign-off timing, flat timing report
   * - R8
     - medium
     - ``div_sync`` at D4 count 2 forced count 0 one cycle later, giving a
       3 ns CLK_D4 period with a 1 ns high phase that static timing never
       sees.
     - Dividers realign only by stretching, the count only advancing or
       holding, and the phase enables are decoded from the count.
     - divider simulation, div_sync
   * - R9
     - high
     - At 52% the top's area left 2,432 um2 for its cells after the SRAMs,
       while its register list alone is about 9,100 scan flops (3,317 um2).
       The top is 17,000 to 25,000 cells, not 15,000.
     - The top is counted at synthesis and its planned size corrected. The
       outline widens to the measured area at 52%, and the top's synthesis
       infers clock gates in place of the enable multiplexers.
     - trial synthesis, sign-off size check of the top, floorplan check
   * - R10
     - medium
     - 72 x 91 um at 54% allowed 0.131 um2 a cell. 5,385 flops at
       ``N_TRIB`` = 8 left 0.073 um2 for each other cell, below the smallest
       usable gate.
     - The partition outline is sized and ``N_TRIB`` chosen from measured area,
       not from the cell count, and the L was redrawn.
     - trial synthesis, floorplan check
   * - R11
     - medium
     - From partition to top at SS, 30 ps uncertainty, up to 100 ps skew,
       55 ps derate, 110 ps clock to output, 30 ps setup and a port buffer
       left 630 to 660 ps, less than the 700 ps given to the top. At FF about
       two hold buffers were needed on each of 2,088 lane bits.
     - The top's share is at most 600 ps, and the lane registers on both sides
       are clocked within 50 ps of each other.
     - flat timing report
   * - R12
     - medium
     - An overhead output register on CLK_CORE timed against CLK_D4 without a
       multicycle was checked from the CORE edge at 3 ns to the CLK_D4 edge at
       4 ns, with -1.0 ns slack on ``oh2_data`` and ``oh3_data``.
     - A multicycle of 4 (setup) and 3 (hold), made true by the CLK_D4 phase
       enable, with an assertion that the register loads only on the aligned
       CORE edge.
     - sign-off timing, flat timing report, the load assertion in every bench
       run
   * - R13
     - high
     - The overhead port had no valid or frame marker, so its receiver could
       not tell where a frame's words began.
     - Each frame gives 16 consecutive words, the first always F6F6F628, and
       the port carries zeros otherwise.
     - overhead, and the overhead monitor in every bench run
   * - R14
     - high
     - Reset release could move the divided clocks off the phase that
       ``div_sync`` had set.
     - A free-running phase counter at the top, realigned only by
       ``div_sync``, times the load pulses, which are sent at its phase 0
       only.
     - divider simulation, resets, reset_min
   * - R15
     - high
     - A read reply and a forwarded frame could need the ring's output in the
       same cycle.
     - A fixed frame with reserved reply bytes after a turnaround longer than
       the bridge round trip. The reply is filled in place and every byte is
       forwarded at a constant latency.
     - registers
   * - R16
     - medium
     - Changing a ring's base or size in operation corrupted the words of
       other tributaries.
     - A per-tributary enable. Base and size writes are refused while the
       tributary is enabled, and enabling clears both pointers and the
       packer's partial word.
     - egress, multiframe

A remark without a failing case changed the limits. The SRAM Liberty charges
1.345 pJ per clock edge, about 2.7 mW per macro at 1 GHz, so the IR-drop check
takes the Liberty power, which is above the 2 mW of the requirements.


Review of the architecture changes
----------------------------------

The changes made while the design was built were reviewed in the same way,
from the requirements and the specification only. They are ``N_TRIB`` = 4, the
divider's realignment, the egress scheduler and its skid stage, the clock gates
inserted by synthesis, the overhead block written in place and the floorplan as
placed. R18 and R22 are not faults, and the others are fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R17
     - medium
     - Port ``p`` is held in ``PORT_RESET`` (or ``rst_n`` is low) while
       ``div_sync`` moves the phase one CORE cycle earlier. The CLK_D4 count
       runs 0, 1, 2 at edges 0 to 2 and the load at edge 3 forces 0, so CLK_D4
       rises at edge 3 after a 3 ns period with a 1 ns low phase. That period
       leaves the block on ``oh{p}_clk`` while the overhead processor is not in
       reset. A load never shortens CLK_D2.
     - Fixed. The sync distribution sends no load in the cycle of ``div_sync``
       nor in the 12 CORE cycles after it, so every divider ends its stretch
       first and a later load only clears an unknown state in simulation.
     - divider simulation, with ``div_sync`` at every CLK_D4 phase while port 0
       is in ``PORT_RESET`` (it failed on the design before the fix)
   * - R18
     - medium as raised, not a fault
     - The partition port budgets seemed to leave out the 350 ps insertion
       delay of the partition's clock tree.
     - None needed. Every port budget counts from the mean clock arrival at the
       registers beside the port, so the insertion delay lies inside the
       reference. The specification now says so.
     - flat timing report at SS and FF
   * - R19
     - low
     - ``div_sync`` pulses every other cycle keep moving the reference, so the
       CLK_D4 count never matches it and CLK_D4 never rises. Pulses 6 edges
       apart give a 9-cycle period.
     - The last high cycles of two ``div_sync`` pulses must be at least 8 CORE
       cycles apart, and a level of any length counts as one pulse ending at
       its last cycle.
     - div_sync (single pulses and a 3-cycle level)
   * - R20
     - low
     - The interface specification said that every divided clock rises at the
       third CORE edge after the sampling edge, which the realignment table
       contradicts.
     - The first rising edge on the new phase is at edge ``3 + kP``, by edge
       ``3 + 2P`` at the latest, as the specification's table gives.
     - divider simulation (``div_sync`` at every CLK_D4 phase)
   * - R21
     - low
     - The specification said that the queue head's valid bit changes only at
       CORE edges that are not CLK_D2 edges. With the queue empty, a read
       issued at edge 11 is written at edge 13, a CLK_D2 edge. The egress then
       samples the old value, so the function holds.
     - The sentence is removed. No timing exception rests on it.
     - egress (random ready with single-cycle drops)
   * - R22
     - not a fault
     - The strip between the SRAM field and the notch is 13.99 um, wider than
       the 12 um channel limit if read as a channel. It offers about 871
       horizontal tracks (M2 362, M4 291, M6 218) against the 1,110 bits of the
       lanes of ports 0 and 1 and of ``oh2`` and ``oh3``.
     - None needed. The strip lies between the field and the edge of the
       block, not between two blocks, and the lanes of ports 0 and 1 run over
       the SRAM rows on M6 and M7. The floorplan section now says so, and its
       channel table lists only channels between blocks.
     - routed top (no overflow), floorplan check
   * - R23
     - low
     - The clock gates are ICG cells inserted by synthesis, not behind an RTL
       wrapper, and the gate wrapper was instantiated nowhere. 216 gates over
       6,376 bits is 29.5 bits a gate, so the statement that every enable of at
       least 32 bits becomes a gate misstated what synthesis did.
     - The RTL instantiates no clock gate and the wrapper is removed from it.
       Synthesis inserts the gates on register sets that share an enable and
       hold at least 32 bits, and may split a set over several gates. Their
       test enable is driven by ``test_mode`` in the layout.
     - sign-off size check of the top, scan shift simulation

The following cases were worked through and held.

* The realignment table of the dividers, reproduced edge by edge.
* A stretched CLK_D2 period with ``eg{p}_ready`` toggling, which pops the
  prefetch queue exactly once.
* The prefetch depth of ``N_TRIB/2 + 2``, which is exactly the minimum for
  1,000 words in 1,000 CLK_D2 cycles at every ``N_TRIB`` from 4 to 12. It
  leaves no margin, so the timing of the read loop is part of that bound
  (specification, section Throughput).
* A full bank with writes from both lanes.
* The write latency, 12 cycles at ``N_TRIB`` = 4 against 16.
* A port reset while a read is in flight.
* The overhead block read out in about 127 CORE cycles, within the 255 or more
  for which it stays whole.
* A gated register in scan shift.
* The floorplan sizes and pin counts.


Review of the GMP Cm step decoding
----------------------------------

The decoding of the Cm increment and decrement patterns, with the byte decision
for a bad JC CRC and ``CM_REJECT_STICKY``, changes the demapper's function and
was reviewed in the same way, from the requirements and the specification only.
R24 stands as a known limitation, R25 to R27 are covered by tests added to the
cm_steps run, R29 is covered in part, R28 and R30 are not faults, and R31 is
open.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R24
     - medium
     - Tributary 0 is synchronized at Cm 15,000 from its slot in the old
       table. The table is rewritten so that tributary 0 takes a slot of
       another ODU, whose mapper has Cm 12,000 and signals +1 and -1 in every
       multiframe. Each step is compared with 15,000, matches no pattern and is
       rejected, so the demapper keeps 15,000 and ``CM_REJECT_STICKY[0]`` is
       set in every multiframe. The reference model used 15,000 in all six
       multiframes run after the change, while the specification (section Multiplex table) and the
       interface specification (section Where requests meet) bound them at one
       multiframe. Only a loss of OMFI lock or a reset clears the synchronized
       flag, and the same holds for a tributary that is disabled, loses its
       slots and later gets slots of another signal.
     - Stands, as a known limitation of the specification (sections Multiplex
       table and Known limitations), whose one-multiframe bound now holds for a
       signal that sends a plain value. A mapper sends one in every multiframe
       in which Cm does not change, and ``CM_REJECT_STICKY`` flags every JC
       until then. Clearing the flag at a change of slot set was not taken,
       because it would also drop the Cm of a tributary that keeps its signal
       and only gains or loses a slot.
     - none. The cm_steps run makes no table change.
   * - R25
     - medium
     - Without the II and DI comparison in the JC2 validity, a -1 pattern sent
       with II set would be taken as -1. The design changed that way passes all
       eleven bench runs, because no case sends a step pattern with the
       indicator of the other direction.
     - Test added. Port 0 sends the +1 pattern with DI and the -1 pattern
       with II under a good CRC, and a bad JC1 with the -1 pattern and II in
       JC2, expecting an unchanged Cm and ``CM_REJECT_STICKY`` set. The design
       without the comparison fails it.
     - cm_steps (port 0, multiframe 3)
   * - R26
     - medium
     - A design that keeps the synchronized flag across a loss of OMFI lock,
       clearing it only at reset, passes all eleven bench runs. No case sends a
       step as the first JC after OMFI lock is regained.
     - Test added. Port 2 loses and regains OMFI lock with two wrong OMFI
       values and then sends steps before any plain value, expecting ``CM[t]``
       0 and ``CM_REJECT_STICKY`` set, then plain values that synchronize
       again. The design that keeps the flag fails it.
     - cm_steps (port 2, multiframes 3 to 5)
   * - R27
     - low
     - A design that takes the byte decision for a bad CRC in a tributary that
       is not synchronized passes all eleven bench runs. The steps before
       synchronization in cm_steps all have a good CRC.
     - Test added. Port 3 sends a +2 step with JC1 corrupted and a +1 step
       with a good CRC as the first JCs after lock, expecting ``CM[t]`` 0. The
       designs that take either step fail it.
     - cm_steps (port 3, multiframe 1)
   * - R28
     - not a fault
     - A synchronized tributary at Cm 0 that takes a -1 step, which only a bit
       error through the byte decision can give, gets ``cm_next`` 16,383 and
       runs at 15,200 until the next plain value. A +1 step from 16,383 gives
       0.
     - None needed. The specification gives the step modulo 2^14 and then the
       15,200 limit, the RTL adds in 14 bits, and no mapper steps outside its
       own Cm range.
     - cm_steps (port 2 tributary 2 from 0 by -1, read as 15,200; port 3
       tributary 3 from 16,383 by +1)
   * - R29
     - low
     - Two specified rules have no bench check. A bad CRC on an unchanged
       plain value keeps ``cm_next`` and sets both sticky bits, but the
       bad-CRC cases of every run carry a changed value. A ``CM_REJECT_STICKY``
       event in the cycle of a write that clears the bit leaves it set, a rule
       that no run checks for any sticky register.
     - Test added for the first rule: an unchanged plain value with an error
       in JC3 and one with an error in JC2, expecting the Cm kept and both
       sticky bits set. The second rule stays open: the cycle in which a JC
       sets the bit is internal and the clearing write crosses the ring's
       synchronizers, so the order of the two cannot be seen at the ports.
     - cm_steps (port 2, multiframe 3) for the first rule; none for the
       second
   * - R30
     - not a fault
     - The added decode stage updates ``cm_next`` one CLK_D2 cycle later. In
       cm_steps the JC of slot 79 was decoded at 19,236 ns on port 0 and the
       multiframe start that samples it came at 19,481 ns, about 245 CORE
       cycles later. The margin is the rest of row 4 after its overhead, less
       the JC pipeline.
     - None needed. The Cm decoded in one multiframe still applies to the
       next, as the specification requires.
     - cm_steps (``CM[t]`` read after every multiframe start, tributary 3 in
       slot 79)
   * - R31
     - low
     - The point at which a tributary's data stop after a loss of OMFI lock is
       not specified. The RTL stops a few cycles after the OMFI byte that
       loses lock, in row 4, column 16, and the reference model at the end of
       that frame, so a case with words completing in the rest of that frame
       differs between them.
     - Open. The cm_steps case places its lock loss in a frame where no word
       of that port completes after the OMFI byte.
     - none

The following cases were worked through and held.

* A mutant of the sign-off run at RTL freeze, with bit 4 of one step's JC1
  mask inverted in ``u_port3`` alone, passed every run, because port 3 applied
  only two of the four steps. The cm_steps case now applies each step on every
  port once with a good CRC and once through JC1 alone under a bad CRC (its
  multiframes 6 and 7), and all four variants of that mutant fail it.
* The four masks against the bits listed in the specification's table (C1 in
  bit 13), with II for +1 and +2 and DI for -1 and -2. Each byte of the masks
  differs between steps, so a byte is valid for at most one step. A design
  with the indicators of +2 and -2 exchanged fails cm_steps.
* The good-CRC rules. ``II = DI`` is taken as a plain value and synchronizes,
  a step is applied only when synchronized and when both bytes and the
  indicator match, and a mismatch keeps the Cm.
* The bad-CRC byte decision, with one byte valid (JC1 alone and JC2 alone), both
  agreeing, both disagreeing and neither, all covered by cm_steps.
* The sum ``E`` plus the step in 14 bits for all four steps, with a carry and a
  borrow through every bit (cm_steps, 4,095 to 4,096 and 4,097 to 4,095).
* ``CM_REJECT_STICKY`` set exactly when a taken JC has a bad CRC or
  ``II != DI`` and leaves ``cm_next`` unchanged. A design that also sets it on
  an applied step fails cm_steps.
* ``CM_REJECT_STICKY`` at 0x07, rw1c, cleared by ``rst_core``, and the top's
  window for partition registers widened to 0x07, with 0x08 still answered as
  no register (registers).
* A bad CRC on a plain value with ``II = DI`` that did not change shows no
  pattern in either byte, so the Cm is kept, as the specification states
  (by reading only, see R29).


Review of the release 1.1 change
--------------------------------

The functional ECO of release 1.1 (section Release 1.1 change of the
specification), which drops a tributary's Cm synchronization at a change of its
slot set and while it is disabled, was reviewed from the specification, the
interface specification and the RTL patch alone. It answers R24. The review
found one defect, fixed in the patch before the layout's ECO, and asked for the
specification to state the crossings, the reset and scan of the new flops and
the timing on which the decoder's stage ahead relies. The unit test of the
decode edge, added after the layout's ECO, found the interface specification
at odds with the specification on a loss of OMFI lock (R38).

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R32
     - high
     - The change itself, against R24. A tributary whose slots the table copy
       moves keeps its Cm, and a new mapper that steps in every multiframe is
       decoded against the old Cm.
     - The tributary loses its synchronization at the copy that changes its
       slot set and while ``TRIB_ENABLE[t]`` is clear, carries no data until a
       plain JC of the new signal, and shows the flag as ``CM_SYNC``, bit 15 of
       ``CM[t]``.
     - resync run (bench record of release 1.1)
   * - R33
     - medium
     - A step JC decoded on the edge at which a disable reaches the decoder is
       dropped, but the sticky decision uses the flag from before the loss, so
       ``CM_REJECT_STICKY[t]`` stays clear although the Cm stayed 0.
     - Fixed in the patch. The loss also marks a JC that is not a plain value
       as rejected.
     - cm-loss unit test (bench record of release 1.1). The edge cannot be
       aimed at from the ring, so the test drives the decoder and the
       partition registers directly, with the loss one edge before, on and
       one edge after the decode of a step JC.
   * - R34
     - question
     - Whether the clear in ``ofa_gmp`` acts in the cycle after the copy of the
       same table, or a multiframe late, and whether any lane of that cycle is
       marked as data with the old Cm.
     - None needed. ``trib_changed`` is the compare registered in the copy's
       cycle and ``mf_start`` follows the copy, and the lanes of that cycle are
       stuff. The specification now says so.
     - resync run (moved slot set, no word in the first multiframe)
   * - R35
     - question
     - The RTL model of the divided clocks lets a CLK_D2 or CLK_D4 flop take
       the value that a CORE flop takes on the same edge, where silicon takes
       the old one, so every crossing had been simulated only in an order that
       silicon does not have.
     - None needed. Every run of the full-chip bench of releases 1.0.1 and
       1.1 passes in silicon's order, from a clock model that raises the
       divided clocks in the scheduling step of their CORE edge and is checked
       against the divider flops at every edge. Of the 51 crossings of both
       levels none lies between the partition and the top, and each is
       exercised by a run. The specification now states the three forms of
       crossing that the design uses. Closed.
     - silicon-order runs of both releases (framing, workload, multiframe,
       resync, div_sync with realignments in traffic, the divider phase run
       and every other bench run), in CI. Run records Bench in silicon's order
       and Clock-domain crossings of release 1.1
   * - R36
     - low
     - The new flops had no reset and are not scan flops, against the
       specification's sections Resets and Scan.
     - ``changed_hold`` takes ``rst_core``. From release 1.1.1 on, the ECO
       makes the four flops scan flops and stitches them into partition
       chains 2 and 3 (specification, section Scan). Closed.
     - four-state run, and the scan shift of the ECO partition alone and of
       the top over it at the new chain lengths (run record Scan flops for
       the registers of the release 1.1 ECO)
   * - R37
     - remark
     - The stage ahead of the decode is not cleared by a loss, which is safe
       only because of the frame timing, and the crossing section claimed one
       rule for every crossing.
     - The specification states both (sections Release 1.1 change and Crossings
       between CORE and the divided clocks).
     - by reading, and the decode spacing check of the full-chip runs
       (bench record of release 1.1), which fails a run in which a table
       copy that changes a slot set comes within 16 CLK_D2 cycles of a JC
       decode of that tributary. The smallest spacing seen is 123 cycles.
       The cm-loss unit test shows the hazard outside the frame timing: a
       table change that reaches the decoder one edge before a step JC lets
       the step through unsynchronized.
   * - R38
     - low
     - The interface specification gave a loss of OMFI lock on the edge of a
       JC decode the outcome of a disable (sticky bits as for a tributary that
       is not synchronized). The specification and the RTL set them as
       without the loss, as release 1.0.1 does.
     - The interface specification (section Where requests meet) now gives
       the OMFI case a row of its own with the RTL's outcome. The RTL is
       unchanged.
     - cm-loss unit test (bench record of release 1.1), which takes
       ``frm_in_frame`` low so that the loss reaches the decoder on the
       decode edge of an accepted step, a step that matches no pattern, a
       plain value and a step with a bad CRC, and one edge before that of a
       step. None at the pins.


Review of the crossings
-----------------------

The crossings of both levels were listed from the RTL of release 1.1 and read
against the specification, and every full-chip run was repeated with the
divided clocks in silicon's order (R35). Each crossing from CORE to a divided
clock whose source can move on the divided edge was followed to the pins. The
divided reset of the egress gave one defect, which does not depend on the
order.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R39
     - low
     - ``PORT_RESET[p]`` set while ``eg{p}_ready`` is high. At the CLK_D2
       edge at which the port's egress takes the reset, the word in its
       output register is still on the pins with ``eg{p}_valid`` high, so the
       analyzer takes it, but ``sent`` is cleared on that edge and
       ``WORDS_READ`` of its tributary stays one short (38 words at the pins,
       37 counted). In silicon's order a reset that rises on a CLK_D2 edge is
       taken one CLK_D2 period later, so one more word is loaded and that one
       moves uncounted instead. The word is always the right one. After
       ``rst_n`` the counters are cleared, so the count is right.
     - Fixed in release 1.2 by its RTL patch of the top (``eco/egress.patch``),
       in which ``ofa_egress`` takes ``sent`` from the handshake at the pins
       on the edge that takes the reset as well (section Review of the
       release 1.2 change). Releases 1.0.1 and 1.1.1 keep the miss, since the
       ECO of release 1.1.1 changes the partition alone. For them the
       interface specification (section Where requests meet) gives the
       outcome, and ``eg{p}_ready`` held low across ``PORT_RESET`` keeps
       ``WORDS_READ`` exact, as the bench's resets run does.
     - port reset test (run record Port reset against the egress handshake),
       whose count check fails in 7 of its 24 runs on releases 1.0.1 and
       1.1.1, in both orders and both phases, a listed miss in
       ``signoff/pending``. On the sources of release 1.2 all 24 runs pass.


Review of the release 1.2 change
--------------------------------

Release 1.2 takes the reset off the ``sent`` flag of ``ofa_egress``, so that
the word that moves on ``eg{p}`` at the CLK_D2 edge at which the egress takes
the port's divided reset is counted in ``WORDS_READ``. It answers R39. The
change was reviewed from its RTL patch over those of release 1.1, the
specification's sections Resets, Scan and Crossings between CORE and the
divided clocks, the interface specification's sections Egress, Registers,
Where requests meet and Resets, and the RTL of ``ofa_egress``,
``ofa_sync_distribution``, ``ofa_counters`` and ``ofa_regs``, edge by edge in
the RTL's order and in silicon's. The cases were then run on the patched
sources, and the timing of the ``sent`` cones was read from the released
routed top at SS and FF with the router's extraction.

The following cases work. For ``PORT_RESET`` and ``rst_n``, rising on a
CLK_D2 edge and between two, in both orders, the word that moves at the taking
edge is counted against its own tributary (``sent_trib`` takes ``eg{p}_trib``
from before the edge), ``sent`` is low from the next edge, and it is 0 again at the edge that
takes the release, after which words come only from new data. With ready raised once
``rst_div`` is high, the held word moves and is counted in silicon's order,
and is dropped uncounted in the RTL's order, which takes a reset that rises on
a CLK_D2 edge one period earlier. With ready low no word moves. The port reset
test passes in all 24 runs (7 fail on release 1.0.1) and its four bad inputs
still fail. After ``rst_n`` falls ``sent`` is low within six CORE cycles,
while the counters stay in reset until the third CORE edge after the rise, so
no move around the reset is counted. ``rst_div`` stays high without a gap
when ``rst_n`` comes while ``PORT_RESET`` is set. From a random start (six
seeds, with ``sent`` flags high at power-up in each) every ``WORDS_READ`` reads
0 after reset. A ring read cannot meet the count of the word at the taking edge,
which lands at most six CORE cycles after the ``PORT_RESET`` write executes,
while the next access comes at least one ring frame later. A ``PORT_RESET`` of one port leaves the
flags and counts of the others alone, and the resets, reset_min, counters and
egress runs of the full-chip bench pass in both orders. ``sent`` stays a scan
flop and only its functional cone changes. At present that cone is an AND3 of
``eg{p}_ready``, ``eg{p}_valid`` and the inverted divided reset (``_62402_``
with the buffer ``rebuffer36837`` on port 0, ``_62404_``, ``_62405_`` and
``_62406_`` on ports 1 to 3, and the hold buffer ``hold51866`` on
``eg3_ready``). Its worst setup at SS comes from the reset term, +341.8 ps
(port 1) to +419.8 ps (port 0), and from ``eg{p}_ready`` it is +714.7 ps or
more. Its worst hold at FF comes from ``eg{p}_ready``, +39.9 to +45.7 ps, and
from ``eg{p}_valid`` it is +51.2 ps or more. With the AND2x2 that synthesis of
release 1.2 gives, put in place of each AND3 on the same wires, the hold from
``eg{p}_ready`` reads +36.9 to +42.0 ps, and +24.6 ps on port 0 without its
buffer. The change therefore costs up to 21 ps of hold on that path. It stays
above the top's 10 ps hold margin and its worst hold of +6.1 ps, and setup
improves. The layout of release 1.2 itself was not timed.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R40
     - medium
     - The full-chip bench does not see the change. Its resets run holds
       ``eg{p}_ready`` low across every ``PORT_RESET``, and neither that run
       nor reset_min reads ``WORDS_READ`` after a reset, so both pass with
       and without the patch (on release 1.2 in both orders, and on releases
       1.0.1 and 1.1 in the run record Bench in silicon's order). The port
       reset test, the one run that tells the releases apart, resets port 0
       alone with the other ports idle and restarts no traffic after the
       release. Neither ``make tests`` nor CI runs it.
     - A test. The resets run resets each port in turn with ``eg{p}_ready``
       high and with it raised at the reset, while the other ports carry
       traffic. After traffic has restarted past the release it compares
       ``WORDS_READ`` of every port with the words that left its pins. The
       port reset test runs in the sign-off of release 1.2.
     - The resets run of release 1.2's bench (``eco/bench_1_2.patch``) resets
       each port with ``eg{p}_ready`` high at the taking edge, at both phases
       against CLK_D2, and port 0 once with ready raised at that edge, while
       the other ports carry traffic, then compares all 16 ``WORDS_READ``
       counters with the words at the pins. It passes on release 1.2 in the
       sign-off bench and in both orders, and fails on release 1.1.1 with 5
       counters one short. The port reset test reads inside the design, which
       the sign-off bench may not, so it runs in ``make signoff`` instead.
   * - R41
     - low
     - A four-state simulation with ``div_sync`` 16 CORE cycles before
       ``rst_n`` rises, the specification's minimum (section Dividers), and
       ``eg{p}_ready`` high. The top's divider is loaded and first rises at
       the third CORE edge after the rise. There the egress takes
       ``eg{p}_valid`` low and ``sent`` takes the unknown ``eg{p}_valid``
       from before. The counters leave reset at the fourth edge and take that
       ``sent`` with ``d2_enable`` high at the fifth, and bit 0 of all 16
       ``WORDS_READ`` counters stays unknown, which a ring read puts on
       ``ring_out_data``. A lead of 17 cycles fails as well and 18 passes.
       The egress of releases 1.0.1 and 1.1.1 is clean at 16 and fails at
       15. Silicon and a random start are not affected.
     - The specification raises the four-state lead to 18 CORE cycles (one
       CLK_D2 period for ``sent`` to clear after the load) and says in
       section Resets that ``sent`` is low within seven CORE cycles once the
       top's CLK_D2 runs. The four-state test pulses ``div_sync`` at that
       minimum with ``eg{p}_ready`` high and reads every ``WORDS_READ`` after
       the release.
     - Four-state test, a run at the 18-cycle lead with ``eg{p}_ready`` high
       that reads every ``WORDS_READ`` over the ring, beside the run at 30
       cycles. It passes on releases 1.0.1, 1.1.1 and 1.2, and
       ``four-state-proof`` fails release 1.2 at a lead of 16 with
       ``WORDS_READ[0] of port 0 reads 0000000X``.
   * - R42
     - low
     - The rule added to section Resets of the interface specification, that
       logic is in reset from the edge after the one that takes the reset and
       that a transfer at that edge completes as at any other, holds for the
       egress's own flops but not per port. ``ofa_ingress`` takes
       ``rst_core`` itself and clears ``ingress_valid`` at the edge that takes
       it, so the word sampled on ``in{p}_data`` there is dropped. With the
       divided reset rising on a CLK_D2 edge, silicon takes ``rst_core`` into
       the buffer read logic one CORE edge after the rise and the divided
       reset into the egress two edges after it, so the word moves while the
       prefetch queue behind the port is in reset by the same rule.
     - The interface specification states the rule per port. A word sampled
       at the CORE edge that takes ``rst_core`` is ignored, and the word in
       the egress's output register can move at the ``eg_clk`` edge that
       takes the divided reset, up to one CLK_D2 period after the port's CORE
       logic took ``rst_core``. The reference in section Registers to the row
       ``PORT_RESET[p]`` set while ``eg{p}_ready`` is high, which release 1.2
       renamed, and the specification's count of edges in reset for
       ``sent`` follow the same wording.
     - port reset test (check 3, and the taking edge of the trace, two CORE
       edges after the rise in silicon's order). The ingress edge is open,
       since no run samples a word at that edge and none is visible at the
       pins, where the framer takes the reset one edge later.
   * - R43
     - low
     - The interface specification rejects withholding the word because that
       needs a warning one CLK_D2 period ahead, which it says no reset source
       gives. ``PORT_RESET`` gives one. It is the top's own register, written
       at a known CORE edge, and ``ofa_sync_distribution`` raises
       ``rst_core`` and ``rst_div`` one edge later, so a stage could drop
       ``eg{p}_valid`` a period before the egress takes the reset and keep
       the reset of ``sent`` (and so avoid R41). Only ``rst_n``, asserted
       asynchronously, gives none, and it clears the counters.
     - The specification gives the reason that holds. Such a stage only moves
       the last transfer one edge earlier, where it is counted in the same
       way, so the pins and counts do not change, while it lengthens the
       ``PORT_RESET`` sequence by a CLK_D2 period and changes
       ``ofa_sync_distribution`` and its reset tables as well as the egress.
       The argument against a combinational path (0.1 ns left of half a
       period under the 0.9 ns output budget) stands.
     - by reading

Release 1.3 spare cells
-----------------------

The plan of release 1.3 (specification, section Spare cells) was reviewed with
its scripts and the routed layouts of both levels, as the stages first built
them. Two fixes were worked through the spares at each level on copies of the
routed databases: the spare's inputs cut from their tie net and joined to the
fix, a spare flop's clock moved to a CLK_D2 leaf, the touched nets routed
incrementally on the level's layers, and the paths timed at SS and FF with the
router's extraction in ``func``. Every edit routed with no unrouted net and an
empty DRC report, and the top's worst hold at FF read +7.8 ps in the router's
timer before and after each edit. DRC decks, equivalence, shift mode, the TT
corner and flat timing were not run on the edited copies.

.. list-table:: Fixes worked through the spares
   :header-rows: 1
   :widths: 34 18 24 24

   * - Fix
     - Spare, distance
     - Setup at SS, before and after
     - Hold at FF, before and after
   * - Partition, ``u_port_regs.sticky[0]`` inverted
     - ``INVx1``, 7.5 um
     - +626.7, +589.1 ps
     - +92.2, +104.8 ps
   * - Partition, a CLK_D2 stage between ``u_oh_proc.jc_step[0]`` and
       ``jc_step[1]``
     - ``SDFHx1``, 4.0 um
     - +1611.0, then +1709.9 and +1786.6 ps
     - +103.8, then +58.2 and +36.1 ps
   * - Top, ``u_regs.bus_status[0]`` inverted
     - ``INVx1``, 0.4 um
     - +857.4, +845.3 ps
     - no hold path through the pin
   * - Top, a CLK_D2 stage between ``u_egress0.eg_trib[0]`` and
       ``sent_trib[0]``
     - ``SDFHx1``, 80.8 um
     - +1787.1, then +1753.0 and +1624.9 ps
     - +34.9, then +44.1 and +80.5 ps

A flop stage gives two figures after the fix, into the spare flop and out of
it. Moving the spare flop's clock to the top's D2 leaf took the hold of that
leaf's other flops from +18.9 to +16.6 ps; other neighbours moved by less than
2 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R44
     - high
     - The goals of both sign-off configurations described an earlier plan.
       The partition failed ``cells_added: 629 (at most 459)``, the top
       ``cells_added: 1008 (at most 882)`` and ``nets_rerouted: 1009 (at most
       474)``, although the top's stage touches only 269 nets.
     - ``cells_added`` is the plan's count with its tie cells (37 x 17 and
       56 x 18). The first routing of the new pins in the spine and the egress
       band left 679 spacing violations, which the detailed router cleared by
       rerouting about 700 neighbours, so the top's bound on rerouted nets is
       the measured figure rounded up (961 on that layout, 994 on the final
       one), with that reason in the configuration.
     - goals of both sign-off runs
   * - R45
     - high
     - The frozen check of the top failed ``clock_tree: 56 changes:
       spare_g00_13_ICGx1 (added) ...``. The check counts a clock gate as a
       cell of the clock tree even with its clock pin tied, and the table
       excepted only the spare flops.
     - The frozen table's generator lists the spare clock gates among the
       exceptions, with that reason.
     - frozen check of ``ofa_top_1_3``
   * - R46
     - medium
     - The reach was set against the register units alone. An ``OR2x2`` 15.6
       um away, inside the top's 25 um reach, put before
       ``u_counters.read_count[1][30]`` took setup at SS from +49.4 to
       -28.6 ps. In the partition an ``AO22x1`` 9.5 um away in front of
       ``u_slot_map.lane_match[30]`` left 9.3 ps. The detours measured 8 to
       11 ps more than the detour table gives (an ``OR2x2`` at 15.5 um cost
       78.0 ps against about 70).
     - The specification lists the units whose worst path is tighter than the
       detour at the reach (``u_slot_map``, ``u_counters``,
       ``u_buffer_read3``) with the distance at which the slowest and the
       fastest type still fit, less 11 ps, and states that the table reads
       low. A fix on the count increments of ``u_counters`` can't in general
       be made in metal.
     - unit slack and detour records (run record Release 1.3)
   * - R47
     - medium
     - The 100 um reach was described as the street between the SRAM rows,
       but it covers every register where no group fits, 5,467 of the top's
       12,529. 389 egress registers are over 25 um from a spare inverter, up
       to 95.3 um (``u_egress1.eg_data[92]``), and so are top-level clock
       gates (``clockgate$_162``, 94.4 um), ``u_sync_distribution`` (93.6 um)
       and the divider (82.8 um), whose worst slacks (183.7 to 252.3 ps) lie
       below the 300 to 390 ps of a 100 um detour.
     - The specification gives the registers of that class per unit and the
       slack that a fix on them needs. The spare check prints the count per
       unit.
     - ``make check-spares-1.3``
   * - R48
     - low
     - The specification quoted the unit slacks of an earlier layout
       (``u_regs`` 131.0 ps, the buffer units 103.8 to 162.0 ps).
     - The figures are those of the final layouts (``u_regs`` 130.9 ps, the
       buffer read units 96.7 to 160.4 ps), from the generated unit slack
       record.
     - ``make unit-slack-1.3``
   * - R49
     - low
     - A spare ``SDFHx1`` has only a QN output. The CLK_D2 stage had to take
       its input from the upstream flop's inverted output, or it would have
       needed one of the group's inverters too.
     - The spare group table says so.
     - by reading
   * - R50
     - low
     - The plan holds the reach less 2.5 um, while legalization moved a
       group's cells up to 4.97 um, so a spare can end beyond the reach
       without the plan knowing.
     - The specification names the spare check, which measures every placed
       spare, as the guard. On the final layouts the farthest register is
       16.0 um from its nearest spare of a type in the partition (18 um
       reach) and 23.3 um at the top (25 um).
     - ``make check-spares-1.3``
   * - R51
     - low
     - The metal-only ECO's frozen table held no M1, although the plan
       allows changes only from V1 up.
     - M1 can't be held as a layer. A new connection lands a via on a cell's
       M1 pin, which the frozen check counts as an M1 change: with M1 in its
       tables, release 1.3's own stages fail it with 188 and 368 such vias.
       ``base_layers`` holds the cells and their own M1, and the
       specification says so.
     - frozen check with M1 held, run once on both levels
   * - R52
     - low
     - The unit slack record timed D pins only, so the top's 216 clock gates,
       and with them the spare clock gate, had no budget.
     - The record times the enable of each clock gate as a unit of its own:
       +219.4 ps setup at SS and +85.0 ps hold at FF.
     - ``make unit-slack-1.3``
   * - R53
     - high
     - Release 1.4's hunt is state that a slot set change must clear, but
       ``changed_hold`` held the change only while the tributary read
       synchronized. A tributary in Hunt (old mapper +1 from 100) whose change
       came on a CLK_D2 edge kept its hunt: the new mapper's first step (+1
       from 200) resolved against the old ``hunt_lsb`` to Cm 13,309 with
       ``CM_SYNC`` set and no reject, where the specification gives Wait and
       no data.
     - ``changed_hold`` holds while the tributary is synchronized or hunting,
       one spare ``NAND2x1`` per tributary in metal. The crossing section and
       the release 1.1 text say so.
     - ``make tests-1.4`` (``cm-loss`` with ``+hunt``, the change at the decode
       edge), ``hunt_loss`` in both orders, ``make crossings-1.4``
   * - R54
     - medium
     - The reference model took the byte decision on a bad CRC in the
       synchronized hunt. In ``hunt_loss`` (port 1, a slip +2 that matched
       nothing, then -1 with one byte wrong) the model gave Cm 7 and no
       reject, the specification and the RTL Cm 8 and a reject, so the run
       failed on the model.
     - The model's byte decision is taken only outside a hunt, as the
       specification states.
     - ``hunt_loss`` in both orders
   * - R55
     - medium
     - The interface specification still said that ``CM_SYNC`` is set only by
       a plain value and that every step before synchronization sets
       ``CM_REJECT_STICKY``. For the first worked example (15,199, then +1 and
       -1) a bench written from it expects ``CM_SYNC`` 0 and a reject in
       multiframe 1, where release 1.4 gives ``CM_SYNC`` 1 and no reject.
     - ``CM[t]`` and the stickies are described with the hunt, with release
       1.3's behaviour beside it.
     - the ``hunt_*`` bench runs, which read these registers
   * - R56
     - low
     - Known limitations, Sources, GMP demapping, Multiplex table and the
       release 1.1 text still said that data starts only after a plain value,
       which the worked examples contradict.
     - Each states the hunt from release 1.4 on and release 1.3's rule beside
       it.
     - by reading
   * - R57
     - low
     - The scan text said that the used spare flops hold the last functional
       cycle's state. In shift the CLK_D2 leaves carry the shift clock and the
       flops, with SE tied low, take their D cones at every edge, and the
       cells observed only through the hunt legs of the muxes were not counted
       in the loss.
     - The text gives the flops' behaviour in shift and lists those cells with
       the 24 flops and their 44-gate D cones. The structural count that
       followed finds 46 gates that only the flops observe and 39 whose pins
       only the flops drive: 580 stuck-at faults, 0.24% of the partition's.
       No fault simulation is run.
     - by reading; ``make scan-loss-1.4``
   * - R58
     - low
     - Counts in the plan did not add up: 25 flops named for 24 used, 29 to 33
       sinks on the CLK_D2 leaves where the netlist has 28 to 32, and a run
       record that did not exist yet.
     - The counts are corrected from the map and the netlist, and the run
       record Release 1.4 holds the plan and the runs.
     - ``make metal-plan-1.4`` (plan report), run record Release 1.4
   * - R59
     - medium
     - Found by reasoning on the structural count of the scan loss. The
       integration notes said that release 1.3's scan patterns stand on
       release 1.4. The muxes of the decode base and of the synchronized
       flag now select by the used spare flops, which scan can't load, so a
       release 1.3 pattern can capture another value in the registers behind
       them, and a good part fails it.
     - The integration notes ask for the patterns to be generated again on
       release 1.4's netlist, with the 24 flops as non-scan cells whose
       outputs are unknown, and give the structural loss. No pattern was
       generated or applied here.
     - ``make scan-loss-1.4`` (the cells behind the flops), by reading
