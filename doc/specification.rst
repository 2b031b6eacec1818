Fornjot-OFA specification
=========================

Fornjot-OFA is the four-port OTU4 frame analyzer and ODU demapper of an OTN
tester, built in ASAP7 for a 1.0 GHz core clock. Each of four identical port
partitions takes one OTU4 from the lane-deskew block as a stream of 128-bit
words with the FEC already corrected. It finds the frame, descrambles it,
checks the SM and PM BIP-8 bytes, follows the multiframe overhead and demaps
the tributaries of an OPU4 multiplex with the generic mapping procedure (GMP)
into 32-byte words. The top buffers every tributary's words in sixteen SRAMs,
sends them to the analyzer at up to one word per CLK_D2 cycle and port, streams
the overhead of every frame to the overhead processor, and holds the counters
and the node of the register ring. Ports, protocols and registers are given in
the interface specification.

Facts taken from ITU-T G.709 (Interfaces for the optical transport network) are
cited by clause. Section `Sources`_ says which of them were confirmed from a
public copy of the Recommendation and which rest on the project's reading.


Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 35 25

   * - Level
     - Module
     - Placement
     - Signal routing
   * - Top
     - ``ofa_top``
     - one L-shaped block
     - M1 to M7
   * - Port partition
     - ``ofa_port``
     - hardened once, placed as ``u_port0`` to ``u_port3``, all R0
     - M1 to M5

Each level has its own sign-off. M8 and M9 carry only power.

The parameter ``N_TRIB`` sets the number of tributaries per port. It is even
and legal from 4 to 12. It was planned at 8 and is 4, the value at which trial
synthesis brings the placed partition nearest its planned 27,000 cells (section
`Sizing from trial synthesis`_). Both ``ofa_top`` and ``ofa_port`` default to 4
and are instantiated without a parameter override.

Data flows west to east through a partition. The CORE datapath takes one
128-bit word per cycle and never applies back-pressure. ``in_valid`` has gaps
(an OTU4 fills about 1,020 of every 1,168 CORE cycles) and only valid words
advance the frame position. No payload stage waits for a later input word.
Payload bytes stay in their input lane positions, and the frame position, the
tributary slot and the scrambler pattern are rotated by the FAS offset
instead. Only the overhead word of each row is rotated into place.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - ``ofa_ingress``
     - CORE
     - Registers ``in_data`` and ``in_valid`` at the pins.
   * - ``ofa_framer``
     - CORE
     - Searches the FAS at all 16 byte offsets, keeps the OOF and IF states,
       and gives every lane its frame position and the row and word counts.
   * - ``ofa_descrambler``
     - CORE
     - Frame-synchronous descrambler, 128 bits per cycle, FAS bytes untouched.
   * - ``ofa_bip``
     - CORE
     - BIP-8 parity of each frame's OPU area.
   * - ``ofa_oh_extract``
     - CORE
     - Writes the overhead of each row, rotated into place, into the 64-byte
       overhead block of the frame and marks each whole block for the overhead
       domain.
   * - ``ofa_oh_proc``
     - D2
     - MFAS and OMFI tracking, PSI capture, PT and MSI compare, JC and Cm
       with CRC-8, BIP-8 compare, LOF timer and status events.
   * - ``ofa_oh_port``
     - D4
     - Streams each frame's overhead block to ``oh_data``.
   * - ``ofa_slot_map``
     - CORE
     - Gives each of the 16 lanes its tributary slot and, through the active
       multiplex table, its tributary.
   * - ``ofa_gmp``
     - CORE
     - One sigma-delta accumulator per tributary, updated in one cycle, that
       marks each lane as data or stuff.
   * - ``ofa_packer``
     - CORE
     - Packs each tributary's data bytes into 32-byte words and queues them on
       two write lanes.
   * - ``ofa_port_regs``
     - CORE
     - Partition registers on the configuration bus.
   * - ``ofa_clock_divider``
     - CORE
     - The CLK_D2 and CLK_D4 dividers of the partition.

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Clock
     - Function
   * - ``ofa_sync_distribution``
     - CORE
     - Registers ``div_sync``, keeps the phase counter, sends alignment and
       load pulses to the nine dividers, synchronizes and distributes the
       resets.
   * - ``ofa_ring_node``
     - RING
     - Register-ring node. Decodes frames addressed to it, forwards every
       byte and fills in the reply.
   * - ``ofa_ring_bridge``
     - RING to CORE
     - Request and acknowledge handshake through two-flop synchronizers, with
       the data held stable.
   * - ``ofa_regs``
     - CORE
     - Top registers and the configuration bus to the four partitions.
   * - ``ofa_buffer_write``
     - CORE
     - Per port, two write lanes into two banks, the write pointers and the
       drop on a full ring.
   * - ``ofa_buffer_read``
     - CORE
     - Per port, the round-robin read scheduler, bank arbitration, read
       pointers and the prefetch queue.
   * - ``ofa_egress``
     - D2
     - Per port, the output register and its valid and ready handshake.
   * - ``ofa_counters``
     - CORE
     - Per port and tributary event and word counters.

SRAMs, the divider bypass, synchronizers and reset synchronizers stand behind
the wrappers ``ofa_sram``, ``ofa_clock_mux``, ``ofa_sync2`` and
``ofa_reset_sync``. The RTL instantiates no clock gate, and the top's clock
gates are inserted by synthesis (section `Cell use`_).


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 20 18

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - CLK_CORE
     - port ``clk_core``, chip PLL
     - 1.0 ns
     - 30 ps
     - 8 ps
   * - CLK_D2
     - divider in each partition and one at the top
     - 2.0 ns
     - 60 ps
     - 8 ps
   * - CLK_D4
     - divider in each partition
     - 4.0 ns
     - 120 ps
     - 8 ps
   * - CLK_RING
     - port ``clk_ring``
     - 10 ns
     - 300 ps
     - 8 ps

CLK_D2 is the analyzer's rate and CLK_D4 the overhead processor's. Each
generated clock is defined on the output of the ``ofa_clock_mux`` cell that
selects it. The top's CLK_D2 leaves the block as ``eg_clk`` and each
partition's CLK_D4 leaves it as ``oh{p}_clk``, so every port on a divided clock
carries that clock at the boundary.

Paths among CLK_CORE, CLK_D2 and CLK_D4 are timed as synchronous, with no false
path or clock group between them. A multicycle path is used only where an RTL
enable makes it true, and an assertion in the testbench goes with it.
CLK_RING is asynchronous to the other three and crosses into CORE only through
``ofa_ring_bridge`` and ``ofa_reset_sync``.

The functional mode is ``func``. In the scan shift mode ``shift``, CLK_CORE and
CLK_RING run at 10 ns, ``test_mode`` is 1 so that every divider is bypassed, and
``scan_en`` is 1. Setup and power are taken at SS (0.63 V, 100 C) with 5% OCV,
hold at SS and FF, and TT is typical.


Frame map
---------

A 128-bit word holds 16 bytes and lane ``l`` is bits ``[127-8l -: 8]``, so lane
0 comes first on the line. In a 256-bit word byte 0 (first in time) is
``[255:248]`` and byte 31 is ``[7:0]``. Bits in a byte are sent MSB first.

The OTU4 frame has 4 rows of 4,080 columns, 16,320 bytes in all (ITU-T G.709,
clause 11.1), with the FEC in columns 3825 to 4080. Frame byte
``f = 4080(r-1) + (c-1)`` lies in row ``r`` (1 to 4) and column ``c`` (1 to
4080). Once aligned, the frame is 1,020 words of 16 bytes, and aligned word
``w = f div 16``. Row ``r`` holds aligned words ``255(r-1)`` to ``255r-1``, and
every row starts on a word boundary.

.. list-table:: Words of a row
   :header-rows: 1
   :widths: 20 25 55

   * - Words
     - Columns
     - Content
   * - 0
     - 1 to 16
     - overhead
   * - 1 to 238
     - 17 to 3824
     - OPU payload area
   * - 239 to 254
     - 3825 to 4080
     - FEC, ignored

The FAS may start at any lane. With the first FAS byte in lane ``o`` of an
input word, frame byte ``f`` arrives in lane ``(f + o) mod 16`` of input word
``(f + o) div 16``, counting from that word, and every input word holds the end
of one aligned word and the start of the next.

Columns 17 to 3816 of every row carry the 80 tributary slots byte-interleaved,
and columns 3817 to 3824 (word 238, bytes 8 to 15) are fixed stuff (ITU-T G.709,
clause 19.1.4). The slot index ``s`` (0 to 79, tributary slot number ``s+1``) of
the payload byte at column ``c`` of row ``r`` is::

    s = (3800(r-1) + (c-17)) mod 80

A row carries 3,800 slot bytes and 3800 mod 80 = 40, so rows 1 and 3 start at
``s = 0`` and rows 2 and 4 at ``s = 40``. The payload lanes of one input word
always hold consecutive slots (mod 80) in increasing lane order, because no
overhead or stuff column lies between two payload bytes of the same word. A
slot carries 15,200 bytes per 80-frame multiframe, 95 columns by 160 rows in
the 7,620-column form of the multiframe (ITU-T G.709, clause 19.1.4).

.. list-table:: Overhead bytes used (block byte ``k = 16(r-1) + (c-1)``)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Byte
     - Row, column
     - ``k``
     - Reference
   * - FAS, F6 F6 F6 28 28 28
     - 1, 1 to 6
     - 0 to 5
     - G.709 clause 15.6.2.1
   * - MFAS
     - 1, 7
     - 6
     - G.709 clause 15.6.2.2
   * - SM BIP-8
     - 1, 9
     - 8
     - G.709 clause 15.7.2.1
   * - PM BIP-8
     - 3, 11
     - 42
     - G.709 clause 15.8.2.1
   * - JC1, JC2, JC3
     - 1 to 3, 16
     - 15, 31, 47
     - G.709 clause 19.4.3.2
   * - JC4, JC5, JC6 (ignored)
     - 1 to 3, 15
     - 14, 30, 46
     - G.709 clause 19.4.3.2
   * - PSI
     - 4, 15
     - 62
     - G.709 clause 19.4
   * - OMFI
     - 4, 16
     - 63
     - G.709 clause 19.4

Between the last payload byte of one frame and the first of the next lie 280
bytes of fixed stuff, FEC and overhead, so no input word holds payload of two
frames or of two multiframes.


Frame alignment
---------------

The framer has two states, OOF and IF, and starts in OOF. In OOF it searches
every valid input word at all 16 offsets for the six FAS bytes, which may
straddle two input words. A match gives a candidate offset, the lowest lane
if several match. The candidate is taken one CORE cycle after its FAS is seen,
which keeps the search off the load of the frame counters, and the counters
then skip the word that passed meanwhile. The candidate is confirmed, and the
framer enters IF, when the FAS is found again at the same offset exactly 16,320
bytes (1,020 valid words) later. Otherwise the search resumes, and a FAS found
in the word of the failed check becomes the next candidate. In IF the FAS is
checked once per frame at its expected place, and five consecutive frames with
any FAS byte wrong return the framer to OOF. The word of the fifth failed check
in IF is searched in the same way. ``in_valid`` gaps move nothing.

The FAS of a frame is checked at the frame's second input word, the one after
the word that holds the first FAS byte. The in-frame state therefore changes at
that word, where each frame received in IF gives its ``st_frame`` pulse and a
change from IF to OOF gives the ``st_oof`` pulse. The frame whose check
confirms IF is received in IF, and the frame whose check returns the framer to
OOF is not.

LOF is declared when the framer has been OOF without a break for
``LOF_TIME`` x 1,024 CORE cycles, and cleared after IF has held as long. The
reset value 2,930 gives 3.0 ms. The time is counted in CORE cycles, not in
valid words.


Descrambling
------------

Every byte of the frame except the six FAS bytes is scrambled with the
frame-synchronous sequence of generator ``1 + x + x^3 + x^12 + x^16``, which
is reset to FFFF at the MSB of the MFAS byte (ITU-T G.709, clause 11.2). The
design writes the sequence as bits ``b_n``, n = 0, 1, 2 and so on, from the MSB
of the MFAS byte, with ``b_0`` to ``b_15`` equal to 1 and::

    b_n = b_(n-1) XOR b_(n-3) XOR b_(n-12) XOR b_(n-16)

Frame byte ``f`` (f of at least 6) is descrambled with bits ``b_(8(f-6))`` to
``b_(8(f-6)+7)``, MSB first, and the sequence restarts every frame. Its first
eight bytes are FF FF 4E 91 05 D2 13 1F, which the testbench uses as a check of
its own scrambler.


BIP-8
-----

``ofa_bip`` forms the bitwise XOR of all bytes of columns 15 to 3824 of the four
rows of frame ``i``, after descrambling. ``ofa_oh_proc`` compares it with the SM
BIP-8 byte (``k`` 8) and the PM BIP-8 byte (``k`` 42) of frame ``i+2`` (ITU-T
G.709, clauses 15.7.2.1.2 and 15.8.2.1.2). The error count of a compare is the
number of differing bits, 0 to 8. A compare is made only while IF, and only
when frames ``i``, ``i+1`` and ``i+2`` were all received in IF, so the first two
frames after IF is reached give none. Each compare gives one ``st_bip`` pulse
with both counts.


Multiframe overhead
-------------------

``ofa_oh_proc`` runs on CLK_D2 and takes the overhead block of every frame
received in IF.

MFAS is locked when two consecutive frames carry the values ``n`` and ``n+1``
(mod 256). Lock is lost when the received value differs from the predicted one
in two consecutive frames, and acquisition then starts again. The frame in
which lock is lost counts as the first of the next pair. MFAS and OMFI lock are
lost when the framer leaves IF.

OMFI follows the same rule with modulus 80. While it is locked the predicted
value is used. The multiframe of 80 frames begins with the frame whose
predicted OMFI is 0, at its first payload byte (row 1, column 17, slot 0).

The PSI byte (``k`` 62) of the frame with MFAS value ``m`` is ``PSI[m]``.
``PSI[0]`` is the payload type, compared with ``EXPECTED_PT`` (0x21 for an OPU4
multiplex with GMP, ITU-T G.709, clause 19.4). ``PSI[2+s]`` is the MSI byte of
slot ``s`` (ITU-T G.709, clause 19.4.1.4). Its bit 1 (the MSB) marks the slot as
allocated and bits 2 to 8 carry the tributary port number. The design names
tributary port ``t+1`` as tributary ``t``, so the expected MSI is
``{allocated, 3'b000, trib[3:0]}`` from the active table, and 0x00 for an
unallocated slot. PT and MSI are compared only while MFAS is locked, counted
after the frame's own MFAS byte, so the frame that gains lock is compared and
the frame that loses it is not.


Justification control and Cm
----------------------------

The tributary slot overhead is carried in columns 15 and 16, rows 1 to 3, once
every 80 frames (ITU-T G.709, clause 19.1.4), and that of slot ``s`` in the
frame whose OMFI is ``s``. JC1 holds Cm bits C1 to C8, JC2 bits 1 to 6 hold C9
to C14, bit 7 is the increment indicator II and bit 8 the decrement indicator
DI, and JC3 is a CRC-8 over JC1 and JC2 as received (ITU-T G.709, clause
19.4.3.2). The design takes C1 as the MSB, so the received field is
``R = {JC1, JC2[7:2]}``, with ``II = JC2[1]`` and ``DI = JC2[0]``.

The CRC-8 has the generator ``x^8 + x^3 + x^2 + 1`` and is the remainder of JC1
then JC2, MSB first, multiplied by ``x^8`` (initial value 0, ITU-T G.709,
Annex D, clause D.3). For Cm = 15,200 with II and DI clear, JC1 to JC3 are
ED 80 97, and for Cm = 7,600 they are 76 C0 CD.

A tributary's JC is taken only from the overhead of its highest-numbered slot in
the active table (the last allocated slot, ITU-T G.709, clause 19.3.7), and only
while OMFI is locked. OMFI lock counts after the frame's own OMFI byte, so the
JC of the frame that gains lock is taken, and the JC of the frame that loses it
is not and sets no sticky bit. The demapper keeps for each tributary
``cm_next``, the Cm decoded from the last JC, and a synchronized flag, which
``CM_SYNC`` (bit 15 of the register ``CM[t]``) shows. The tributary loses its
synchronization, which clears both, while OMFI is not locked, while
``TRIB_ENABLE[t]`` is clear, and at a multiframe start at which the copy of the
multiplex table changes its slot set (section `Multiplex table`_). A tributary
that is not synchronized therefore has ``cm_next`` 0. The Cm decoded in
multiframe ``i-1`` applies to multiframe ``i``, and a Cm above 15,200 is used as
15,200.

A mapper signals a Cm that does not change, or changes by more than two, as a
plain value with ``II = DI``. It signals a step of one or two by sending the Cm
in force, ``E``, with a pattern of seven bits inverted and II or DI set, and
the Cm of the next multiframe is then ``E`` plus or minus the step (ITU-T
G.709, Annex D, clause D.3, Table D.2). The patterns, as masks on ``R`` with
C1 in bit 13, are:

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 26 40

   * - Step
     - II
     - DI
     - Mask on ``R``
     - Inverted bits
   * - +1
     - 1
     - 0
     - 0x2AAA
     - C1, C3, C5, C7, C9, C11, C13
   * - -1
     - 0
     - 1
     - 0x1555
     - C2, C4, C6, C8, C10, C12, C14
   * - +2
     - 1
     - 0
     - 0x1999
     - C2, C3, C6, C7, C10, C11, C14
   * - -2
     - 0
     - 1
     - 0x2666
     - C1, C4, C5, C8, C9, C12, C13

The demapper decodes a JC against ``E = cm_next`` of its tributary. From
release 1.4 on it also keeps a hunt state for each tributary, by which two
consecutive steps synchronize a tributary without a plain value (ITU-T G.709,
Annex D, clause D.3, Figures D.8 and D.9). Release 1.3 and earlier have no
hunt, and their rules are those below with every tributary in the state Wait.

.. list-table:: Cm states of a tributary
   :header-rows: 1
   :widths: 16 16 16 52

   * - State
     - ``CM_SYNC``
     - Hunt
     - Meaning
   * - Wait
     - 0
     - 0
     - after a loss of synchronization, until a good JC; ``cm_next`` is 0
   * - Hunt
     - 0
     - 1
     - one step was received; the hunt holds the LSB of the next JC's Cm
   * - Synchronized
     - 1
     - 0
     - ``cm_next`` is the Cm of the next multiframe
   * - Synchronized, hunt
     - 1
     - 1
     - a step matched no pattern; ``cm_next`` keeps its value

A step sent with the Cm in force ``E`` moves the Cm of the next multiframe to
``E + s``, and the LSB of ``E + s`` is known from the received field alone:
it is ``R[0] xor II`` for any of the four steps. With II the pattern of +2
inverts C14 and that of +1 does not, with DI the pattern of -1 inverts it and
that of -2 does not, and a step of one changes the LSB while a step of two
leaves it alone. The hunt stores this bit as ``hunt_lsb``. At the next JC, whose
Cm in force is that ``E + s``, the received C14 against ``hunt_lsb`` tells
the magnitude of the new step (the mask bit of C14 is 0 for +1 and -2 and 1
for -1 and +2), and the Cm in force is the received field with that step's
pattern inverted. This is Figure D.8 with the hunt states A and B kept as the
value of ``hunt_lsb``, and the S states of Figure D.9.

The outcome of a JC taken for a tributary that is not being lost is:

.. list-table:: Decoding of a JC
   :header-rows: 1
   :widths: 22 26 26 26

   * - JC
     - Wait
     - Hunt (either ``CM_SYNC``)
     - Synchronized
   * - Good CRC, ``II = DI``
     - ``cm_next = R``, Synchronized
     - ``cm_next = R``, Synchronized
     - ``cm_next = R``
   * - Good CRC, ``II != DI``
     - Hunt, ``hunt_lsb = R[0] xor II``, reject
     - ``cm_next = (R xor P) + s``, Synchronized
     - on a match ``cm_next = E + s``; without one Synchronized, hunt,
       ``hunt_lsb = R[0] xor II``, reject
   * - Bad CRC
     - no change, reject
     - hunt ends, no change, reject
     - byte decision below

Here ``s`` and its pattern ``P`` (the mask on ``R``) are chosen by II and DI
for the direction and by ``R[0] xor hunt_lsb`` for the magnitude, as in the
table of masks: with II set, 0 gives +1 and 1 gives +2; with DI set, 1 gives
-1 and 0 gives -2. Every step, in either direction and of either size, ends a
hunt in this way, so a step in the other direction than the one before needs
no case of its own, and a JC in the hunt with a good CRC always matches a
step. The sum is modulo 2^14, as for any step. Reject means that
``CM_REJECT_STICKY[t]`` is set.

* Good CRC and ``II != DI``, synchronized without a hunt: ``R xor E`` is
  compared with the masks of the two steps in the signalled direction (+1
  and +2 for ``II = 1``, -1 and -2 for ``DI = 1``). On a match ``cm_next``
  becomes ``E`` plus the step. Without a match ``cm_next`` keeps its value,
  the tributary stays synchronized and starts a hunt, so that a mapper that
  steps in every multiframe is followed again from the JC after the next
  (ITU-T G.709, Annex D, clause D.3, the search for synchronization).
* Bad CRC: ``JC_CRC_STICKY[t]`` is set. In a hunt the hunt ends and
  ``cm_next`` keeps its value, since the last step matched no pattern and
  ``E`` can't be trusted for a byte decision. Otherwise a synchronized
  tributary takes the byte decision of Annex D, clause D.3 against ``E``. JC1 is valid for a step when ``R[13:6] xor E[13:6]`` equals bits 13
  to 6 of that step's mask. JC2 is valid for a step when ``R[5:0] xor E[5:0]``
  equals bits 5 to 0 of the mask and II and DI are those of the step. When
  exactly one byte is valid, or both are valid for the same step, ``cm_next``
  becomes ``E`` plus that step. Otherwise, and in a tributary that is not
  synchronized, ``cm_next`` keeps its value. A hunt is not started by a JC
  with a bad CRC, since its C14 can't be trusted, whether one byte or both
  bytes are wrong.

Every JC that is taken and leaves ``cm_next`` unchanged although it has a bad
CRC or ``II != DI`` sets ``CM_REJECT_STICKY[t]``, the JC that starts a hunt
included, and the JC that ends a hunt with a step does not. The four masks
differ in each byte, so a byte is valid for at most one step. A JC with a bad
CRC that carried an unchanged plain value shows no pattern in either byte, so
``cm_next`` keeps the right value. A bad CRC in one byte of a step still
applies the step from the other byte. Errors in both bytes lose it, and the
tributary's words are then wrong until the mapper's next plain value or until
a hunt resolves, two steps later, whichever comes first.

The JCs of a disabled tributary are still taken and set ``JC_CRC_STICKY[t]``
and ``CM_REJECT_STICKY[t]`` as for a tributary in Wait, but the tributary
stays in Wait with ``cm_next`` 0 until ``TRIB_ENABLE[t]`` is set again. A loss
of synchronization (OMFI not locked, ``TRIB_ENABLE[t]`` clear, a copy of the
multiplex table that changes the slot set, a reset of the D2 logic) clears the
hunt with ``CM_SYNC`` and ``cm_next``. A reset of the D2 logic comes with a
reset of the port, which also unlocks OMFI and empties the active table, so at
the pins it can't be told apart from the loss of OMFI lock. When a loss and a JC decode fall on the
same CLK_D2 edge, the loss wins and the JC is dropped, whether it would have
started, resolved or ended a hunt. ``hunt_lsb`` is not reset, since it is read
only in the hunt, and is loaded from every JC of its tributary.

Worked examples
~~~~~~~~~~~~~~~

The examples number the multiframes from the first multiframe start after
OMFI lock, multiframe 0, whose start copies a table written before the lock.
The JC of multiframe ``i`` is taken from the tributary's highest slot in frame
``80i + s`` and decoded within that frame, so ``CM_SYNC`` rises during
multiframe ``i`` and data starts at the start of multiframe ``i+1``. The
mapper's Cm is written ``V``, with ``V_(i)`` the Cm that the JC of multiframe
``i`` gives for multiframe ``i+1``, and ``V_(-1)`` the Cm in force at lock. A
data word ``j`` is the word numbered from 1 at the multiframe start, as in
section `GMP demapping`_.

.. list-table:: Synchronization by the hunt (release 1.4)
   :header-rows: 1
   :widths: 26 20 18 18 18

   * - Mapper from lock
     - JCs 0 and 1 (R, II, DI)
     - ``CM_SYNC`` rises
     - Cm of multiframe 2
     - First data word
   * - 15,199, then +1 and -1 alternating
     - 0x11F5 1 0, 0x2E35 0 1
     - multiframe 1
     - 15,199
     - multiframe 2, word 2
   * - 10,000, then +2, then -1
     - 0x3E89 1 0, 0x3247 0 1
     - multiframe 1
     - 10,001
     - multiframe 2, word 2
   * - 0, then +1 and -1 alternating
     - 0x2AAA 1 0, 0x1554 0 1
     - multiframe 1
     - 0 (no data)
     - multiframe 3, word 15,200 (Cm 1)
   * - 15,200, then +1 and -1 alternating
     - 0x11CA 1 0, 0x2E34 0 1
     - multiframe 1
     - 15,200
     - multiframe 2, word 1
   * - 16,383, then +1 and -1 alternating
     - 0x1555 1 0, 0x1555 0 1
     - multiframe 1
     - 16,383, used as 15,200
     - multiframe 2, word 1

In the first row the hunt takes ``hunt_lsb = 1 xor 1 = 0`` from JC 0. JC 1 has
C14 1, which against ``hunt_lsb`` 0 selects -1 with DI, so the Cm in force is
``0x2E35 xor 0x1555``, 15,200, and ``cm_next`` becomes 15,199.
Word ``j`` of a multiframe with Cm 15,199 carries data when ``15,199 j mod
15,200 < 15,199``, which word 1 is not and word 2 is. Release 1.3 never
synchronizes any of these tributaries, and carries no data on them. In the
third row the JC of multiframe 2 (0 and +1) is decoded as a synchronized step
and gives the Cm 1 of multiframe 3. In the last row the Cm wraps modulo 2^14 from 16,383 to 0 and back, and a Cm above
15,200 is used as 15,200. A mapper that sends 15,200 as a plain value gives
data from multiframe 1 in release 1.3 and in release 1.4 alike.

GMP demapping
-------------

Tributary ``t`` has ``M_t`` slots (at least one) in the active table. Its bytes
in a multiframe are the payload bytes of its slots in line order, and every
``M_t`` consecutive bytes form one GMP word. The words are numbered ``j`` = 1 to
15,200 from the multiframe start. Word ``j`` carries data when::

    (j * Cm_t) mod 15200 < Cm_t

and otherwise all its ``M_t`` bytes are stuff and dropped (ITU-T G.709, Annex D,
equations D-10 and D-11). A multiframe therefore carries exactly
``M_t * Cm_t`` data bytes of tributary ``t``. The same rule is kept as an
accumulator that is cleared at the multiframe start and adds ``Cm_t`` for every
word. When the sum reaches 15,200, the accumulator subtracts 15,200 and the
word carries data. An input word can hold bytes of up to 16 GMP words of one
tributary (when ``M_t`` is 1), and every tributary's accumulator takes all of
its words of an input word in one CORE cycle.

``Cm_t`` is sampled from ``cm_next`` at each multiframe start, in the cycle in
which the active table is copied from the shadow. It is 0 (all stuff) while
OMFI is not locked or the tributary is disabled, for a tributary that is not
synchronized, and in the multiframe that begins with a change of the
tributary's slot set. A JC is taken only for a slot that the active table
allocates, and the active table changes only at a multiframe start. Data of a
tributary therefore starts at the multiframe start that follows the JC that
synchronizes it after OMFI lock, after ``TRIB_ENABLE[t]`` is set or after a
change of its slot set: its first good JC with ``II = DI``, or from release 1.4
on the second of two consecutive good JCs that signal a step. After reset the active table is empty. With the table
written before lock, the first multiframe start after lock copies it, the
multiframe that follows carries the JC, and data starts at the second
multiframe start after lock. With the table written after lock and after that
first multiframe start, one more multiframe passes.


Packing
-------

The data bytes of tributary ``t`` fill 32-byte words in line order, first byte
in ``[255:248]``. A full word is queued on write lane ``t mod 2`` with its
tributary number. Each lane sends at most one word per CORE cycle and serves
its queue oldest first, which bounds the wait of a word at ``N_TRIB/2 - 1``
cycles (see `Write latency`_).

The partial word of a tributary is discarded when the framer leaves IF, when
OMFI lock is lost, while the tributary is disabled, and at the multiframe start
that follows a change of that tributary's slot set.


Multiplex table
---------------

The multiplex table has 80 entries ``{allocated, trib[3:0]}``, one per slot.
The configuration bus writes the shadow table (``SLOT_TABLE``). At every
multiframe start, in the same CORE cycle in which Cm is sampled, the whole
shadow is copied to the active table, so a change takes effect at a multiframe
boundary. A write in the very cycle of the copy is not included in it and
takes effect at the next multiframe start.

A tributary whose slot set the copy changes (a slot allocated to it in one
table and not in the other) loses its Cm synchronization at that multiframe
start. Its Cm for the multiframe that begins there is 0, so it carries no data
in its first multiframe under the new table. The Cm decoded during the previous
multiframe from its highest slot in the old table is dropped, even when it was
a plain value. The tributary is synchronized again by its first good JC with
``II = DI`` taken from its highest slot in the new table, or from release 1.4 on
by a hunt over two of them that signal steps, and its data starts at the
multiframe start that follows that JC. With the table changed at the start of
multiframe ``k`` and a plain JC received in multiframe ``k``, the tributary
carries data again from multiframe ``k+1``, with the new Cm. A new mapper that
signals a step in every multiframe after the change synchronizes the tributary
with the JC of multiframe ``k+1`` and gives data from multiframe ``k+2``. In
release 1.3 and earlier it leaves the tributary unsynchronized and without data
until its first plain value, and each of those JCs sets
``CM_REJECT_STICKY[t]``. Tributaries whose slot set did not change keep
their synchronization and Cm. Release 1.0.1 and earlier keep the Cm of a
tributary whose slot set changes (section `Release 1.1 change`_).

A slot allocated to a tributary number of ``N_TRIB`` or more belongs to no
tributary, and its bytes are discarded.


Buffers and egress
------------------

Each port owns four ``fakeram_256x128`` macros forming two banks of 256 words
of 256 bits. A bank is two macros at one address, ``lo`` holding
``data[127:0]`` and ``hi`` holding ``data[255:128]``. Bank ``b`` holds the
tributaries with ``t mod 2 = b`` and is written by lane ``b``.

Each tributary has a ring of ``TRIB_SIZE[t]`` words (0 to 256) starting at
``TRIB_BASE[t]`` in its bank, with addresses taken mod 256. By default each bank
is split evenly, with ``TRIB_SIZE = 256 div (N_TRIB/2)`` and
``TRIB_BASE = (t div 2) * TRIB_SIZE``. At ``N_TRIB`` = 4 each bank holds two
tributaries and the default ring is 128 words. The level of a ring counts the
words written and not yet read, and a read counts from its issue. A word for a
tributary whose level equals its size is dropped and counted. Overlapping rings
are not checked.

A bank does one access per CORE cycle. A word on the bank's write lane always
has the bank, whether it is written or dropped, and reads use the free cycles,
so a write never waits. A read returns the word exactly one cycle after the
access, and the RTL takes it in that cycle and never relies on the macro holding
its output. The testbench replaces the kit's model, which ORs a write into the
stored word and gives an unknown output after an idle cycle, with the project's
own model of the macro, which writes plainly and keeps the same ports.

``ofa_buffer_read`` schedules the reads and keeps a prefetch queue per port,
which ``ofa_egress`` empties at up to one word per CLK_D2 cycle. Each bank has
one read candidate, chosen round robin among its tributaries that have words.
When both banks have a candidate and are free, the reads alternate between the
banks. A new candidate is chosen only when the current one issues or is void, so
the current candidate's tributary is chosen again only if it holds a second
word. A read issues only while the prefetch queue has room for it, counting
the reads in flight, and the queue's depth is derived in section
`Throughput`_.

The output register follows valid and ready with no ready latency, so
``eg{p}_ready`` enables its load in the same CLK_D2 cycle. There is no separate
skid register. The head entry of the prefetch queue holds each word until the
output register has taken it, and so serves as the skid stage. The egress flags
each word taken for one CLK_D2 cycle, and the queue pops when ``taken`` is set
and ``d2_enable`` was high one CORE cycle earlier, that is at the first CORE
edge after the CLK_D2 edge that took the word. That edge is never a CLK_D2 edge,
even in a stretched period, so a CLK_D2 period never pops twice.

Enabling or disabling a tributary clears its ring (pointers and level), and
disabling discards the words in it. Words already in the prefetch queue, or read
and on their way to it, still leave on the egress. Writes to ``TRIB_BASE`` or
``TRIB_SIZE`` of an enabled tributary are refused.


Overhead port
-------------

``ofa_oh_port`` streams the 64-byte overhead block of every frame received in
IF as 16 words of 32 bits, one per CLK_D4 cycle, and sends zeros otherwise. The
format is given in the interface specification, section Overhead port. The
output register is a CORE register loaded only with ``d4_enable``. It is timed
against CLK_D4 with a multicycle of 4 for setup and 3 for hold, at both levels,
and an assertion checks that it loads only on the CORE edge at which CLK_D4
rises.


Crossings between CORE and the divided clocks
---------------------------------------------

CORE, D2 and D4 share edges. Hold is met across the three clocks at SS and FF,
so at a shared edge every flop takes the value from before the edge, whatever
its clock. Every crossing among them takes one of three forms.

* Data or a level from CORE to D2 or D4 is held in a CORE register until the
  divided clock has taken it. The divided resets (``rst_div``) are of this
  form and last at least 20 CORE cycles.
* An event from D2 or D4 to CORE becomes a single CORE pulse,
  ``pulse = event_level & dX_enable``, or a CORE register loads from the
  divided domain only with ``dX_enable``.
* A D2 level that CORE reads as state, never as an event: the status levels
  that a register access returns (``lof``, ``mfas_locked``, ``mf_locked``,
  ``pt_received``, ``msi_mismatch_slot``) and the multiframe levels
  (``mf_locked``, ``mf_next_start``, ``cm_next``), which CORE takes only with a
  frame or multiframe strobe of its own, long after they have settled.

Release 1.1 adds three crossings (section `Release 1.1 change`_). The
``TRIB_ENABLE`` level reaches the CLK_D2 decoder from the CORE register
``trib_enable_q`` under the first form. A slot set change reaches it through
``changed_hold``, a CORE register that holds the event until the decoder's
synchronized flag, and from release 1.4 on its hunt, read clear on CORE. For a
synchronized or hunting tributary this ends the hold after the decoder has
taken it, in either order of a shared edge. For a tributary in Wait the hold
lasts one CORE cycle, and the decoder may not see it, which is harmless because
there is nothing to clear and the frame timing keeps JC decodes away from the
copy (design review R37). Release 1.4's hunt is state to clear, so the hold
also waits for it (design review R53). Both flags, D2 levels, are read on CORE
for the hold, and the synchronized flag for ``CM[t]``, as plain single-cycle
paths. All three are timed as single-cycle paths, with no
exception.

In RTL simulation the divider flops update with the CORE registers of the same
edge, so a divided flop takes a CORE value from after the edge. The testbench
is therefore also run with a clock model that raises every divided clock in
the scheduling step of its CORE edge, before any register update, which gives
the order of silicon.

A row is 255 words, an odd number, so row starts fall on both CLK_D2 phases. A
one-cycle CORE strobe per row would be missed by CLK_D2 in two rows of every
frame, and a D2 level seen for two CORE cycles would count twice, which is why
no crossing relies on either.

The front end hands the overhead domain the overhead block and the BIP parity
of each frame, each with a sequence bit that toggles when the value is
complete. The parity is held for a whole frame. The block (``oh_frame``) is
written in place, one row at a time, so it stays whole for at least 255 CORE
cycles after ``oh_frame_seq`` toggles, until the overhead of row 1 of the next
frame is written over its first row. ``ofa_oh_proc`` takes the fields it uses
at the first CLK_D2 edge after the toggle, and ``ofa_oh_port`` sends the block's
16 words well within that time.


Dividers
--------

There are nine dividers, a CLK_D2 and a CLK_D4 divider in each partition and a
CLK_D2 divider at the top. Each is a counter on CLK_CORE with period ``P`` (2
or 4). The count ``c`` runs from 0 to ``P-1``, the divided clock is high while
``c < P/2``, and it rises on the CORE edge at which ``c`` becomes 0. Its output
passes ``ofa_clock_mux`` (``u_mux_d2``, ``u_mux_d4``), which selects
``clk_core`` when ``test_mode`` is 1. The dividers are never reset.

``d2_enable`` and ``d4_enable`` are decoded from the count and are high while
``c`` is ``P-1``. A count of ``P-1`` always becomes 0 at the next edge, so each
enable is high exactly in the CORE cycle that ends at a rising edge of its
clock, from power-up on and through every realignment. In ``test_mode`` both are
constant 1.

Each divider keeps a 2-bit reference phase that counts every CORE cycle. When
``align`` falls, the reference is set to the phase it would have had with the
last high cycle of ``div_sync`` as phase 0. A ``div_sync`` level of any length
therefore realigns once, to its last cycle, and the clocks keep their old phase
while it is high. At each edge the count advances when its next value agrees
with the reference, a count of ``P-1`` wraps to 0, and any other count holds.
The count only advances or holds, so a realignment never makes a period or a
high or low phase shorter than nominal, and it lengthens one period by at most
``P-1`` CORE cycles. One rising edge on the old phase may follow the align,
when a count of ``P-1`` wraps at the first edge decided by the new reference.

``load`` is a hard load of count 0. It sets the count and the reference to 0 at
the edge that samples it, so the clock rises there, and it makes a divider known
in a four-state simulation. A load that finds a CLK_D4 count of 2 shortens the
low phase to one CORE cycle and gives a rising edge without ``d4_enable``, so
from the first ``div_sync`` on a load is sent only to an aligned divider, while
the block's logic on that divider's clocks is in reset. Before the first
``div_sync`` after power-up or after ``shift``, while ``rst_n`` is low, the
first load can find a CLK_D4 count of 2 and give ``oh{p}_clk`` one low phase of
one CLK_CORE cycle. A load never shortens a CLK_D2 period.

``ofa_sync_distribution`` registers ``div_sync`` at the pin and keeps a
free-running 2-bit phase counter that only the registered ``div_sync``
realigns (``rst_n`` leaves it alone). It sends ``align`` and ``load`` to all
nine dividers through pipelines of equal depth. A partition registers both once
at its pins, and the top's divider takes them through a matching stage, so the
nine divided clocks rise together. Loads are sent at phase 0 of the phase
counter only, so they never move an aligned divider. A divider that ``div_sync``
has just moved is not aligned until its stretch is over, so no load is sent in
the cycle of ``div_sync`` nor in the 12 CORE cycles after it, which is longer
than the longest stretch. A partition's dividers are
loaded while the global CORE reset or that port's ``PORT_RESET`` bit holds the
port's CORE logic in reset, and the top's divider only under the global reset.

Edge 0 in the tables below is the CORE edge that samples the last high cycle of
``div_sync``. The pipeline is 3 edges deep, so the new phase puts the rising
edges of every divided clock at edge ``3 + kP``. The first of them is at edge 3,
``3 + P`` or ``3 + 2P``, depending on the divider's phase before ``div_sync``,
as the realignment table below gives.

.. list-table:: Alignment pipeline
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Action
   * - 0
     - The pin register of ``ofa_sync_distribution`` takes ``div_sync``.
   * - 1
     - The align stage is set. The phase counter restarts at phase 1, and a
       load is staged for every divider whose logic is held in reset.
   * - 2
     - The partition's pin registers (the matching stage for the top's divider)
       take ``align`` and ``load``.
   * - 3
     - The divider registers ``align``. A load sets the count to 0. A divider
       already at the new phase rises here.
   * - 4
     - First edge decided by the new reference. A count of ``P-1`` wraps to 0,
       and any other count that is off the reference holds.
   * - ``3 + kP``
     - Every divided clock rises.

.. list-table:: Realignment of one divider by its phase before ``div_sync``
   :header-rows: 1
   :widths: 14 26 26 34

   * - Divider
     - Rising edges before
     - Rising edges after edge 0
     - Lengthened period (CORE cycles)
   * - CLK_D2
     - odd
     - 1, 3, 5 and so on
     - none
   * - CLK_D2
     - even
     - 2, 4, 7, 9 and so on
     - 4 to 7, 3 (high 2, low 1)
   * - CLK_D4
     - ``3 + 4k``
     - 3, 7, 11 and so on
     - none
   * - CLK_D4
     - ``4k``
     - 4, 11, 15 and so on
     - 4 to 11, 7 (high 5, low 2)
   * - CLK_D4
     - ``1 + 4k``
     - 1, 7, 11 and so on
     - 1 to 7, 6 (high 2, low 4)
   * - CLK_D4
     - ``2 + 4k``
     - 2, 7, 11 and so on
     - 2 to 7, 5 (high 3, low 2)

The rising edge at edge 4 in the second and fourth rows is the one on the old
phase.

The last high cycles of two ``div_sync`` pulses must be at least 8 CORE
cycles apart, and a level of any length counts as one pulse ending at its last
cycle. Every realignment is then over before the next reaches the dividers.
Pulses closer together keep moving the reference, and a count that never agrees
with it holds, so CLK_D4 can stop. ``div_sync`` may come while a port is in
``PORT_RESET`` or ``rst_n`` is low.

After power-up the divided clocks agree with one another at an arbitrary phase.
``div_sync`` must be pulsed once to give them the chip's phase. In a four-state
simulation the phase counter and the dividers are unknown until the first
``div_sync``, and the dividers become known at the first load after it, at edge
19 (the 12 quiet cycles, 4 more to phase 0 and the pipeline). The four-state
simulation pulses ``div_sync`` at least 18 CORE cycles before ``rst_n`` rises,
counted from edge 0, so that the egress's ``sent`` flag, which has no reset from
release 1.2, clears one CLK_D2 period after that load and before the counters
leave reset (releases 1.0.1 and 1.1.1 need 16). The outputs on the divided clocks
are unknown until the load, which then comes after the rise.


Resets
------

``rst_n`` is active low with asynchronous assertion. ``ofa_reset_sync`` gives
one synchronized reset for CORE and one for RING. Each is two flops with an
asynchronous clear and releases on the second edge of its clock after ``rst_n``
rises. The synchronizer output asserts asynchronously, so a plain register
follows each synchronizer and the distributed resets are purely synchronous.
The synchronizer flops are the only ones with an asynchronous clear.
Every other flop takes a synchronous reset, because ASAP7 has no scan flop with
an asynchronous reset. Datapath flops whose content is qualified by a valid bit
need no reset. From release 1.2 the egress's ``sent`` flag, which feeds
``WORDS_READ``, takes no reset either. It records the handshake at the pins at
every CLK_D2 edge, the edge that takes ``rst_div`` included, and is low from the
next edge, the first in reset, because ``eg{p}_valid`` falls at the edge that
takes the reset. Once the top's CLK_D2 runs, ``sent`` is low within seven CORE
cycles after ``rst_n`` falls (from the sixth CORE edge at the latest), while the
counters, held in reset by the global CORE reset, leave it only three CORE edges
after ``rst_n`` rises, at least 30 ns later. Before the first load of the top's
divider it is unknown, which sets the lead of ``div_sync`` in a four-state
simulation (section Dividers).

For each port ``p`` the top sends two active-high CORE-synchronous resets.
``rst_core`` is the global CORE reset OR ``PORT_RESET[p]`` and resets the
port's CORE logic. ``rst_div`` is asserted with ``rst_core`` and released 16
CORE cycles after it, and resets the port's D2 and D4 logic. The top's per-port
logic (``ofa_buffer_write`` and ``ofa_buffer_read`` on CORE, ``ofa_egress`` on
the top's CLK_D2) takes the same pair. A partition registers both resets once
more at its pins. Only its input registers (the ingress flop and the
configuration request) take ``rst_core`` itself, so that a word or a request in
the first cycle after reset is kept. The top registers, the counters and the
ring node are reset only by ``rst_n``. The dividers and the phase counter are
never reset, and the SRAM contents are not cleared (an emptied ring never reads
them).

The release after ``rst_n`` rises passes the synchronizer's two flops, the
top's global reset register, the per-port reset register and the partition's
pin register. The table counts the edges of each clock from the rise of
``rst_n``. When ``rst_n`` rises close to an edge, the synchronizer may take one
edge more.

.. list-table:: Release after rst_n rises
   :header-rows: 1
   :widths: 18 82

   * - Last edge in reset
     - Logic
   * - CORE 3
     - Global CORE reset: top registers, counters, CORE side of the ring
       bridge.
   * - CORE 4
     - ``rst_core[p]``: the top's buffer write and buffer read logic of each
       port and the partition's input registers. The first input word counted
       is the one sampled at edge 5.
   * - CORE 5
     - The partition's CORE logic.
   * - CORE 20
     - ``rst_div[p]``: the top's egress of each port.
   * - CORE 21
     - The partition's D2 and D4 logic, 16 CORE cycles after its CORE logic.
   * - RING 3
     - Ring node and RING side of the bridge.

The ring node takes a frame for itself only after it has seen
``ring_in_frame`` low at one of its edges, the last edge in reset included, so
with ``ring_in_frame`` low at RING edge 3 it takes the first frame that starts
after that edge. A ``PORT_RESET[p]`` write releases the port in the same order,
from the per-port register on.

The 16-cycle tail of ``rst_div`` follows from the dividers. Loads stop when
``rst_core`` is released. The last load is staged at the edge at which
``rst_core`` falls and sets its divider's count two edges later, after the
partition's pin register, while the partition's D2 and D4 logic stays in reset
for another 15 CORE cycles. That logic must see two CLK_D4 rising edges (8 CORE
cycles) in reset with its divider in its final phase, so that every flop and
every crossing hold register on those clocks is cleared, and it sees three.

The minimum ``rst_n`` low time is 30 ns, three CLK_RING periods. It is set by
the ring bridge, the one handshake that spans two asynchronous domains. The
CORE side of the bridge leaves reset a few CORE cycles after ``rst_n`` rises,
long before the RING side. If the RING request flop still held a request from
a frame cut by the reset, the CORE side would perform that access after
release. When the first RING edge comes just after assertion, the register
behind the RING synchronizer may miss the reset at that edge and takes it at
the next, so the request flop is cleared at the third edge, about 20 ns after
assertion. Its cleared value must then pass the two CORE synchronizer flops
(3 ns) before the CORE side leaves reset. Three RING periods cover this with
most of a period of margin. Every other need is shorter.

.. list-table:: Minimum rst_n low time
   :header-rows: 1
   :widths: 40 40 20

   * - Must be cleared
     - Condition
     - rst_n low time
   * - Bridge request flop (RING), before the CORE side leaves reset
     - third RING edge after assertion at worst, then two CORE edges
     - 30 ns
   * - Ring node forwarding pipeline and bridge acknowledge synchronizer
     - two RING edges in reset, given by the synchronizer's release
     - any
   * - CORE pipelines and the configuration handshake
     - one clean CORE edge
     - 2 ns
   * - Divider load
     - one phase 0 of the phase counter while the CORE reset is asserted
     - 4 ns
   * - D2 and D4 logic
     - two CLK_D4 edges after the last load, given by the ``rst_div`` tail
     - any

``PORT_RESET[p]`` needs at least 4 CORE cycles (one phase 0 for the load). It
is set and cleared by two ring writes, which are at least one ring frame
(200 ns) apart, so any use meets this. What a reset of each domain does at the
ports, and the behaviour of every port while the logic behind it is in reset,
is given in the interface specification, section Resets.


Write latency
-------------

A tributary word is written to its SRAM at most 16 CORE cycles after its last
byte is on ``in{p}_data``, whatever the ``in_valid`` gaps. Edge 0 is the CORE
edge at which the partition's ingress flop samples the input word holding the
last byte, and the budget ends at the edge at which the SRAM captures the word.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - CORE edges
     - Note
   * - Ingress flop to write-lane output flop of the partition
     - at most 8
     - no stage waits for a later word
   * - Lane queue wait ``q``
     - at most ``N_TRIB/2 - 1``
     - oldest first
   * - Spine register
     - 1
     - ports 0 and 1 only
   * - SRAM input register (address, data, write enable)
     - 1
     -
   * - SRAM capture
     - 1
     -
   * - Total, ports 0 and 1
     - ``10 + N_TRIB/2``
     - 12 at ``N_TRIB`` = 4, 16 at 12

The pipeline advances every CORE cycle and carries valid bits with the data,
and no stage waits for a later input word, so ``in_valid`` gaps cannot delay a
word already received. A write never waits for a read.

The lane queue bound holds because a lane serves its queue oldest first. The
lane's ``N_TRIB/2`` tributaries receive at most 16 bytes per cycle and each
holds less than 32 bytes of a partial word, so in any ``W`` consecutive cycles
fewer than ``W/2 + N_TRIB/2`` words join the queue, while ``W`` can leave it. A
word therefore never finds more than ``N_TRIB/2 - 1`` words ahead of it.

The bound leaves 4 cycles of margin at ``N_TRIB`` = 4 and none at 12 for ports
0 and 1, and ports 2 and 3 have one cycle more.

The write latency test times every SRAM write from the edge at which the
ingress flop sampled the word's last byte, with the FAS at every offset and
five patterns of ``in_valid`` gaps. The runs at 8 and 12 use elaborated copies
of the RTL with that default.

.. list-table:: Worst write latency measured (CORE cycles)
   :header-rows: 1
   :widths: 30 35 35

   * - ``N_TRIB``
     - Ports 0 and 1
     - Ports 2 and 3
   * - 4
     - 9
     - 8
   * - 8
     - 11
     - 10
   * - 12
     - 13
     - 12


Register ring turnaround
------------------------

A ring frame holds the request in bytes B0 to B7, seven turnaround bytes B8 to
B14, and the reply in B15 to B19 (interface specification, section Register
ring). Every byte passes the node with a constant latency of two CLK_RING
cycles, and the reply is written over B15 to B19 as they pass. Let ``e`` be the
RING edge at which the node captures B7.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Done by RING edge
   * - Request flop set from the decoded frame
     - ``e+1``
   * - CORE side: two synchronizer flops and the sampling phase (3 ns),
       register access with a configuration-bus access to a partition
       (request, 3-cycle acknowledge, data capture, 5 ns), acknowledge flop
       (1 ns), 9 ns in all
     - before ``e+2``
   * - Acknowledge synchronizer, first flop possibly missing ``e+2``
     - ``e+4``
   * - Reply register loaded
     - ``e+5``

The bridge round trip is at most 5 RING cycles. B15 is captured at ``e+8``, so
the reply is ready three RING cycles (30 ns) before it is needed. A read reply
and a forwarded byte never compete for the output, because the frame has a
fixed length, the reply bytes are reserved in it and are filled in place, and
every byte is forwarded at the same latency.


Throughput
----------

The OTU4 rate of 255/227 x 99,532,800 kbit/s (ITU-T G.709, clause 7.3) gives a
frame every 1,167.7 ns, that is 1,167.7 CORE cycles, of which 1,020 carry valid
words. The input side takes a word in every CORE cycle and never stalls.

A frame carries at most 80 x 190 = 15,200 tributary bytes, 475 words of 32
bytes (104.1 Gbit/s). The egress moves one word per CLK_D2 cycle, 583.8 words
per frame time (128 Gbit/s), so a port's egress is at most 81.4% busy at full
load and drains a backlog at 108.8 words per frame.

A bank gives one access per CORE cycle. In the worst allocation every
tributary of a port lies in one bank, which then takes 475 writes and, while a
backlog drains, 583.8 reads per frame: 1,058.8 of 1,167.7 cycles, or 90.7%.
Within one row, whose 238 payload words can arrive in 238 consecutive cycles,
the bank takes at most 118.75 writes and 119 reads, which still fit.

A lane writes fewer than ``W/2 + N_TRIB/2`` words into its bank in any ``W``
consecutive cycles. Section `Write latency`_ gives this bound for the words that
join the lane queue, and it holds for the writes too, because a lane with words
queued writes one in every cycle until its queue is empty. The bank then has
more than ``W/2 - N_TRIB/2`` free cycles, while the egress takes ``W/2`` words,
so the reads of one bank never fall more than ``N_TRIB/2`` words behind the
egress, even when every buffered word of the port sits in that bank. The
prefetch queue holds ``N_TRIB/2 + 2`` words, counting the reads in flight. The
two extra entries cover the read loop, from the issue of a read to the CLK_D2
edge that takes its word. The sustained goal is 1,000 words in 1,000
consecutive CLK_D2 cycles while words are buffered and ``eg{p}_ready`` is high.

This depth is exactly the minimum for the goal at every ``N_TRIB`` from 4 to 12
and leaves no margin, so the timing of the read loop is a requirement of the
bound. No step of the loop may take longer than given here.

* A read can issue at the CORE edge at which the queue pops, into the entry
  that the pop frees.
* Its word is written into the queue two CORE edges after the issue.
* The egress can take the word at the first CLK_D2 edge after it is written.
* The queue pops at the first CORE edge after the CLK_D2 edge that took the
  word.

The workload run measures 1,000 on every port.


Timing at the partition boundary
--------------------------------

A CORE path from a partition's lane register to the top's capture register has
1 ns. The budget below keeps the top's share at 600 ps at SS and holds the
launching and capturing lane registers within 50 ps of each other.

Every budget of a partition port counts from the mean arrival of the clock at
the registers beside the port, not from the partition's ``clk_core`` pin. The
insertion delay of the partition's tree (section `Clock tree`_) therefore lies
inside the reference and takes nothing from the budget.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Setup uncertainty
     - 30
   * - Clock skew between the lane registers
     - 50
   * - OCV derate (5% of the path)
     - 50
   * - Launching flop and partition output buffer
     - 150
   * - Top share (wire, repeaters, spine register input)
     - 600
   * - Capture setup
     - 30
   * - Margin
     - 90
   * - Total
     - 1,000

At FF the 50 ps bound keeps the hold repair on the 2,088 lane bits of the four
partitions small. The partition port budgets that follow from this table are
listed in the interface specification.


Floorplan
---------

The outline is an L whose northeast quarter is the notch for the overhead
processor cluster. The first floorplan below is sized from first estimates of
area. Each size is derived from what it holds, and the rules at the end of the
section size the floorplan again from the measured areas, which gives the
floorplan as placed.

.. list-table:: First floorplan (um, origin at the southwest corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - x
     - y
     - Size
   * - Bounding box
     - 0 to 270
     - 0 to 400
     - 270 x 400
   * - Notch (not part of the block)
     - 135 to 270
     - 200 to 400
     - 135 x 200
   * - ``u_port0``
     - 4 to 78
     - 301 to 396
     - 74 x 95
   * - ``u_port1``
     - 4 to 78
     - 202 to 297
     - 74 x 95
   * - ``u_port2``
     - 4 to 78
     - 103 to 198
     - 74 x 95
   * - ``u_port3``
     - 4 to 78
     - 4 to 99
     - 74 x 95
   * - Spine
     - 82 to 135
     - 200 to 400
     - 53 x 200
   * - SRAM field
     - 82 to 270
     - 24 to 200
     - 188 x 176
   * - Egress band
     - 82 to 270
     - 0 to 24
     - 188 x 24
   * - SRAM row A (bank 0)
     - in each column
     - 26 to 110
     -
   * - SRAM row B (bank 1)
     - in each column
     - 114 to 198
     -
   * - SRAM column of port 3
     - 84 to 127.44
     - 26 to 198
     -
   * - SRAM column of port 2
     - 130 to 173.44
     - 26 to 198
     -
   * - SRAM column of port 1
     - 176 to 219.44
     - 26 to 198
     -
   * - SRAM column of port 0
     - 222 to 265.44
     - 26 to 198
     -

The L covers 3/4 x 270 x 400 = 81,000 um2. The partitions take 28,120 um2 and
leave 52,880 um2 to the top.

The floorplan as placed keeps this arrangement on the outline sized from the
measured areas (section `Sizing from trial synthesis`_). Its figures are read
from the routed top.

.. list-table:: Floorplan as placed (um, origin at the southwest corner)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Region
     - x
     - y
     - Size
   * - Bounding box
     - 0 to 298.08
     - 0 to 403.92
     - 298.08 x 403.92
   * - Notch (not part of the block)
     - 149.04 to 298.08
     - 201.96 to 403.92
     - 149.04 x 201.96
   * - ``u_port0``
     - 4.00 to 88.02
     - 303.79 to 399.64
     - 84.02 x 95.85
   * - ``u_port1``
     - 4.00 to 88.02
     - 203.86 to 299.71
     - 84.02 x 95.85
   * - ``u_port2``
     - 4.00 to 88.02
     - 104.26 to 200.11
     - 84.02 x 95.85
   * - ``u_port3``
     - 4.00 to 88.02
     - 4.32 to 100.17
     - 84.02 x 95.85
   * - SRAM row A (bank 0)
     - in each column
     - 11.90 to 95.90
     -
   * - SRAM row B (bank 1)
     - in each column
     - 103.97 to 187.97
     -
   * - SRAM column of port 0
     - 98.01 to 141.46
     - 11.90 to 187.97
     -
   * - SRAM column of port 1
     - 145.48 to 188.93
     - 11.90 to 187.97
     -
   * - SRAM column of port 2
     - 192.94 to 236.39
     - 11.90 to 187.97
     -
   * - SRAM column of port 3
     - 240.41 to 283.86
     - 11.90 to 187.97
     -
   * - Band kept free of cells
     - 140.04 to 165.04
     - 188 to 201.96
     - 25 x 14

Partition column
~~~~~~~~~~~~~~~~

The four partitions stand in one column on the west edge, ``u_port0`` in the
north, each facing its own input pins on the west edge. Four partitions and
five gaps of ``g`` = 4 um fill the height, so ``H_p = (400 - 5g)/4 = 95`` um.
The 4 um at the west edge holds the top's input buffers, and the 4 um between
partitions and between the column and the rest of the top are routing
channels. The core of a partition is its outline less 2.16 um on every side,
room for the pins and the ends of the power straps, so the first outline has a
core of 69.68 x 90.68 um (6,319 um2), which holds 3,412 um2 of cells and taps at
54%. This is 0.126 um2 per cell for 27,000 cells, against 0.3645 um2 for the
scan flop ``SDFHx1``, and is the reason the outline is sized from measured area
and not from the cell count (design review, item R10). As placed, the column is
centred on the elbow and the partition outline comes from its measured area.

Spine
~~~~~

The spine, between the partition column and the notch north of the elbow,
holds the ring node and bridge, the registers, the counters, the reset and
``div_sync`` distribution, the pipeline register of the write lanes of ports 0
and 1, and the overhead outputs of ports 0 and 1. The spine register sits at
the elbow. The lane path of port 0, the longest, would run about 400 um from
the partition's pins to the SRAM input registers of its column. The register
splits it into a boundary path of about 140 um inside the top's 600 ps share
and a path of up to about 260 um that has a whole cycle inside the top.

SRAM field
~~~~~~~~~~

Each port has one column of four macros. A column is a mirrored pair per row,
the west macro flipped (MY) and the east macro at R0, so the pins of both,
which lie on the macro's west edge on M4, face a 10 um channel between them.
The lo half of a bank is the west macro and the hi half the east one, so one
set of address registers in the channel drives both. A column is
2 x 16.72 + 10 = 43.44 um wide. Rows A and B are 84 um tall, and with the
street between them (section `Channels`_) the field as placed is 176 um tall
above the egress band.

Ports 0 to 3 take the columns from west to east. The lanes of ports 0 and 1,
which are registered in the spine, come down the spine into the column of port 0
below it and into the column of port 1 beside the notch's corner, so that only
the lanes of port 1 turn east under the corner. The placer keeps a band of
25 x 14 um at the corner, above row B, free of cells, because the spine's cells
there left the crossing one track short on M2 and M4. The lanes of ports 2 and
3, which have no spine register, cross the columns of ports 0 and 1 over the
SRAM rows. The SRAMs obstruct M1 to M4, so lanes cross them on M5 to M7. The
routed top shows no global-route overflow (runs record Top closure at RTL
freeze).

The 10 um channel of a column holds the SRAM input registers of both banks of
its port (2 x (256 + 8 + 2) flops). There is no read-data register. The read
data goes from the macros straight into the prefetch queue, one cycle after the
read.

Egress band
~~~~~~~~~~~

The band under the SRAM field holds, under each port's column, the output
register of that port (261 flops, 95 um2 as scan flops). As placed the band
keeps the depth given in section `Sizing from trial synthesis`_, and the area
that the top needs beyond the first estimate widens the L instead. The 1,044
egress bits, the four ready inputs and ``eg_clk`` use the south edge of the
field, 188 um long in the first floorplan. On M5 (48 nm pitch) that edge offers
3,916 tracks, one pin for every 3.7 tracks.

Channels
~~~~~~~~

Every channel of the top is at most 12 um wide. The floorplan check holds every
gap between two macros (partitions and SRAMs) to that width.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Channel
     - First floorplan (um)
     - As placed (um)
   * - Between partitions
     - 4
     - 3.75 to 4.09
   * - Partition column to the SRAM field
     - 4
     - 9.99
   * - Pin channel of an SRAM column
     - 10
     - 10.01
   * - Between SRAM columns
     - 2.56
     - 4.02
   * - Between rows A and B
     - 4
     - 8.06

A strip between a macro and the edge of the block is not a channel. These are
the 4 um of input buffers at the west edge, the space between the field and the
block's south and east edges, and the 13.99 um strip between row B and the
notch, whose south edge is an edge of the block. The lanes of ports 0 and 1 do
not depend on that strip, because they are routed over the SRAM rows (section
`SRAM field`_).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins
   * - West
     - ``in{p}_data`` and ``in{p}_valid`` at the height of ``u_port{p}``,
       ``clk_core``, ``div_sync`` and ``rst_n`` at the elbow
   * - South
     - ``eg{p}_*`` under the SRAM column of port ``p`` (from west to east ports
       0, 1, 2, 3), ``eg_clk`` in the middle of the field
   * - Notch west edge
     - ``oh0_data``, ``oh0_clk``, ``oh1_data``, ``oh1_clk``
   * - Notch south edge
     - ``oh2_data``, ``oh2_clk``, ``oh3_data``, ``oh3_clk``
   * - North
     - ring ports, ``clk_ring``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``

A partition has its 129 input pins on its west edge and all other pins, 669 in
all, on its east edge. Both edges use M4, whose 48 nm pitch gives 1,979 tracks
on the 95 um edge, so the east edge uses one track in three.

Utilization
~~~~~~~~~~~

Utilization is measured by the project's own script on the floorplan. In a
partition it is the area of cells and taps over the partition's core. At the top
it is the area of the top's own cells, taps and SRAMs over the L less the
partitions' outlines. The starting targets are 54% in the partitions and 52% at
the top. The sixteen SRAMs take 16 x 16.72 x 84 = 22,472 um2, so 52% of the
top's 52,880 um2 leaves 5,026 um2 for the top's own cells. The first estimate of
4,500 um2 gives 51%. The outlines were sized at these targets and fixed at RTL
freeze, at 84.024 x 95.85 um for a partition and an L in a 298.08 x 403.92 um
bounding box for the top, which the sign-off limits bound as goals on the die
area. The Cm step decoder added 208 cells to the partition within its outline,
which raised the partition's utilization from 53.7% to 54.1%. The top measures
51.3%.

Sizing from trial synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``N_TRIB`` was chosen by synthesizing the partition at three values and taking
the one whose placed partition comes nearest the planned 27,000 cells. The
figures of this section come from the runs named in the tables.

.. list-table:: Trial synthesis of the partition
   :header-rows: 1
   :widths: 30 70

   * - ``N_TRIB``
     - Cells after synthesis
   * - 4
     - 25,320
   * - 6
     - 32,538
   * - 8
     - 40,142 (41,233 at the first synthesis)

The placed partition at ``N_TRIB`` = 4 is the nearest of the three to the plan
(table below).

The first synthesis of the top at ``N_TRIB`` = 4 gave 47,653 cells without
clock gating (run record Top size with inferred clock gates). Much of this is
the multiplexers in front of enabled registers, because the kit's flops have no
enable. Synthesis of the top therefore inserts ``ICGx1`` clock gates in their
place, on register sets that share a load enable and hold at least 32 bits. A
set may be split over several gates. The top has 216 gates over 6,376 register
bits, which brings it to the size in the table below. The partition is
synthesized without clock gates.

The outline is derived from the measured areas by these rules.

* The partition core holds its cells, their scan flops and taps at 54% on whole
  rows, with a ratio of core height to core width of 1.15, and its outline adds
  2.16 um on every side.
* The top's height is that of the partition column, four partitions and five
  gaps of 4 um, rounded up to the 2.16 um grid, as long as this is at least
  twice the height of the SRAM field with the egress band.
* The top's width, on the 4.32 um grid, is the larger of two. One is the
  partition column with the 10 um channel and the SRAM field. The other is the
  width at which the L less the partitions holds the top's own cells, their
  scan flops, taps and SRAMs at 52%.
* The egress band keeps a fixed depth, so the top's extra area widens the L
  (design review, item R9).

.. list-table:: Measured areas and the sizes they give
   :header-rows: 1
   :widths: 28 24 48

   * - Figure
     - First estimate
     - As built (run)
   * - ``N_TRIB``
     - 8
     - 4
   * - Partition cells
     - 27,000
     - 25,495 synthesized and 28,058 placed, fill and taps aside (frozen RTL,
       clean sign-off run of run record Sign-off at RTL freeze)
   * - ``A_p`` (um2)
     - 3,412
     - 4,154.0 placed, 56.9% of a 7,295.3 um2 core by sign-off's count (same
       run)
   * - Top cells
     - 15,000 (20,000 to 25,000 from the register list)
     - 36,344 synthesized with clock gates (sign-off size check of the same run)
   * - ``A_t`` (um2)
     - 4,500
     - 9,380.8 placed and routed (sign-off of the same run)
   * - ``W_p`` x ``H_p`` (um)
     - 74 x 95
     - 84.024 x 95.85, core 79.704 x 91.53 (routed partition, run record
       Sign-off of the partition)
   * - ``X`` x ``Y`` (um)
     - 270 x 400
     - 298.08 x 403.92 (sign-off partial run of the routed top)
   * - Egress band depth (um)
     - 24
     - 12, row A at 11.90 (routed top)

The register list of the top (counters, lane and SRAM registers, egress
stages and the prefetch queue of `Throughput`_) already pointed to a top larger
than the 15,000 cells first planned. The top is counted at synthesis and its
planned size corrected, never padded or cut. The planned size of the top is
therefore corrected to its measured count of 36,344 cells, and the block to
4 x 25,495 + 36,344 = 138,324 cells against the first plan of about 123,000.
The sign-off limits keep the first plan and bound each level at a ceiling of
1.5 times twice its planned count, 81,000 cells for a partition and 45,000 for
the top.


Clock tree
----------

CLK_CORE enters on the west edge at the height of the elbow. The top's tree
reaches the four partitions' ``clk_core`` pins, the SRAM field, the spine, the
egress band and the top's divider.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Insertion delay at SS
     - Direct
     - Through a divider
   * - From a partition's ``clk_core`` pin
     - 350 ps
     - 420 ps
   * - From the block's ``clk_core`` pin
     - 595 ps
     - 714 ps
   * - Top share, block pin to partition pin
     - 245 ps
     -

Skew is at most 80 ps within a partition and 100 ps across the hierarchy,
including between CLK_CORE flops and divided-clock flops that exchange data.
The divider flops sit at the root of each partition's tree and the CORE tree is
balanced against the divided trees. The lane registers on both sides of the
partition boundary are clocked within 50 ps of each other. The SRAM clock pins
may be clocked up to 40 ps ahead of the registers that write them, so that the
hold requirement at the SRAM inputs (50 ps plus a 10% derate) is met by skew
rather than by delay cells. ``eg_clk`` branches from the same mux output as the
egress flops, and ``oh{p}_clk`` is the partition's ``clk_d4_out``.


Power grid and IR drop
----------------------

Static IR drop is at most 3% of 0.63 V per rail, 18.9 mV. The drops of the two
levels add, so the limit is divided as 1% (6.3 mV) inside a partition and 2%
(12.6 mV) in the top's grid. The SRAM power is taken from its Liberty view,
1.345 pJ per clock edge or about 2.7 mW per macro at 1 GHz, which is above the
2 mW of the requirements, and no SRAM power is added on top of it. M8 and M9
carry the top's grid.


Cell use
--------

SLVT cells are at most 25% of the cells at each level and overall. The ingress
rotator, the frame-position logic, the packer's compaction and the GMP
accumulator are the long CORE paths and are pipelined in RTL before placement.

Synthesis inserts the top's clock gates from register load enables (section
`Sizing from trial synthesis`_), and the partition has none.


Scan
----

Every flop but the reset synchronizers is a scan flop. A partition has 4
chains and the top 6 CORE chains and 1 RING chain, 23 in all, on
``scan_in[22:0]`` and ``scan_out[22:0]`` (interface specification, section
Ports). Chains are split by clock (CORE with the dividers bypassed, RING),
balanced in length and stitched by placement. Synthesis leaves the test enable
of every clock gate tied low, and the layout connects it to ``test_mode`` so
that every gated flop shifts.

A partition chain passes the top through wires and buffers only, so chain
``k`` of ``u_port{p}`` is the top's chain ``4p+k`` with the same length. From
release 1.1.1 on, the ECO of release 1.1 stitches the four flops that it adds
into partition chains 2 and 3 (section `Release 1.1 change`_), so that the
partition's chains differ by up to two flops. The scan test holds the longest
chain of a level against its shortest: the partition's four chains and the
four chains through each copy within two flops, and the top's six CORE chains
within one. The change of release 1.2 adds no register, so its chains are
those of release 1.1.1. The spare flops of release 1.3 sit on no chain
(section `Spare cells`_), so its chains are those of release 1.2 as well.

.. list-table:: Scan chain lengths in flops
   :header-rows: 1
   :widths: 40 30 30

   * - Chain
     - Releases 1.0.1 and 1.1
     - Releases 1.1.1 and 1.2
   * - Partition chain 0 (top chains 0, 4, 8, 12)
     - 1,299
     - 1,299
   * - Partition chain 1 (top chains 1, 5, 9, 13)
     - 1,298
     - 1,298
   * - Partition chain 2 (top chains 2, 6, 10, 14)
     - 1,298
     - 1,300
   * - Partition chain 3 (top chains 3, 7, 11, 15)
     - 1,298
     - 1,300
   * - Partition, all four chains
     - 5,193
     - 5,197
   * - Top chains 16, 17, 19 and 21 (CORE)
     - 2,026
     - 2,026
   * - Top chains 18 and 20 (CORE)
     - 2,025
     - 2,025
   * - Top chain 22 (RING)
     - 155
     - 155


RTL freeze
----------

The RTL is frozen at commit ecdd6e5, which added the Cm step decoder after the
review of the specification's Cm rules. Coverage of both levels runs in CI from
that commit on. A later change of the RTL names in its commit the report, review
finding or failing test that calls for it. Release 1.1 changes the RTL only by
the functional ECO patch ``eco/rtl.patch`` of the partition, which the build
applies to a copy of the frozen sources.


Release 1.1 change
------------------

Release 1.1 changes the Cm synchronization of a tributary whose slot set
changes or that is disabled. Release 1.0.1 and earlier keep such a tributary
synchronized (design review, item R24), so a new mapper on its slots is decoded
against the old Cm until its first plain value, and up to one multiframe of its
words, or more while the new mapper signals steps, can be wrong. From release
1.1 on, the tributary loses its synchronization, exactly as while OMFI is not
locked, and carries no data until a plain value of the new signal has been
received. A plain JC is one with a good CRC and ``II = DI``.

.. list-table:: Loss of Cm synchronization
   :header-rows: 1
   :widths: 30 32 38

   * - Cause
     - Tributaries and duration
     - Data again from
   * - OMFI not locked (also in release 1.0.1)
     - all, while OMFI is not locked
     - the multiframe start after its first plain JC after lock
   * - ``TRIB_ENABLE[t]`` clear
     - ``t``, while the bit is clear
     - the multiframe start after its first plain JC taken after the enable
   * - Copy of the multiplex table that changes the slot set of ``t``
     - ``t``, at that multiframe start
     - the multiframe start after its first plain JC from its highest slot in
       the new table

A loss of OMFI lock clears every tributary as before, and a table change at the
same time adds nothing. No copy is made while OMFI is not locked, so a shadow
table written meanwhile is copied at the first multiframe start after lock.
That copy clears the tributaries whose slot set it changes, including one that a
JC received after the lock has already synchronized.

A table written during multiframe ``k-1`` is copied at the start of multiframe
``k``. The JC of multiframe ``k-1`` is still taken from the tributary's highest
slot in the old table and decoded, and its result is dropped at the start of
``k``, even when it was a plain value. The JCs of multiframe ``k`` are taken
from the new table. The first of them follows the overhead of row 4 of the
multiframe's first frame, long after the loss has reached the decoder.

``CM_SYNC``, bit 15 of the register ``CM[t]``, shows the tributary's
synchronized flag, and the Cm field of ``CM[t]`` reads 0 in every multiframe at
whose start the tributary was not synchronized, the first multiframe after a
change of its slot set included. Release 1.0.1 and earlier read the bit as 0.
The flag is kept in a register that the top already forwards to the partition,
since the top is unchanged in release 1.1.

``ofa_gmp`` clears the Cm and the accumulator of a tributary whose slot set
changed in the CORE cycle after the copy (``mf_start`` with ``trib_changed``,
the compare of the tables just copied), marks none of its lanes as data and
reads its Cm as 0 in that cycle. This gives the same result as a sampled Cm of
0 and keeps the compare of the two tables off the sampling path. The copy's
one-cycle flag reaches ``ofa_oh_proc`` through ``changed_hold``, a CORE register
per tributary that holds it until the tributary's synchronized flag, and from
release 1.4 on its hunt, read clear on CORE (section `Crossings between CORE
and the divided clocks`_). The hold
ends after the decoder has taken the loss in either order of a shared CORE and
CLK_D2 edge, where a hold that ends on ``d2_enable`` would depend on that
order. ``TRIB_ENABLE`` reaches the decoder from the CORE register
``trib_enable_q``, which a ring write changes at most once per ring frame. A JC
decoded on an edge at which the tributary is lost, by a disable or a table
change, is dropped and sets ``CM_REJECT_STICKY[t]`` unless it is a plain value,
as for a tributary that is not synchronized.

The decoder's stage ahead of the decode (the expected Cm and synchronized flag
of the tributary whose JC is taken) is not cleared by a loss. It needs no clear
because of the frame timing: the last JC of the old table, from slot 79 in
frame 79, is decoded about 250 words before the multiframe start, and the first
JC of the new table follows the overhead of row 4 of frame 0, long after the
loss.

The change adds ``N_TRIB`` flops (four) to the partition and no port. They
take ``rst_core`` as a synchronous reset, as every other flop does. Release
1.1 places them as plain flops outside the scan chains. From release 1.1.1 on,
the ECO makes them scan flops of the drive that synthesis chose, with SE on
``scan_en``, and stitches each into the shorter of the two CORE chains that
pass nearest, after that chain's nearest flop. Chains 2 and 3 of the partition
take two each (section `Scan`_).


Spare cells
-----------

From release 1.3 on, each routed level carries groups of spare cells, so that a
small fix after tape-out can be made in metal only. A spare has its inputs tied
low and its outputs open. The spares are added to the routed layouts of release
1.2 by a scripted stage that places them in free sites and moves no released
cell. The partition's spares stand in each of its four copies.

.. list-table:: Spare cells per level
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ofa_port``
     - ``ofa_top``
   * - Groups shared among the units by their registers
     - 22
     - 40
   * - Groups added for reach
     - 15
     - 16
   * - Groups
     - 37
     - 56
   * - Spares in a group
     - 13
     - 14
   * - Spares
     - 481
     - 784
   * - Share of the level's 28,361 and 64,298 placed cells
     - 1.70%
     - 1.22%
   * - Tie cells (``TIELOx1``), four in a group
     - 148
     - 224
   * - Reach where a group fits
     - 18 um
     - 25 um
   * - Reach in channels, halos and narrow strips
     - 18 um
     - 100 um

A share of 1 to 2% of the placed cells is usual. The partition takes the larger
share, since it holds the framing, Cm and GMP logic, where the changes so far
were made. The top's cells are mostly buffers and the flops of wide SRAM paths,
so the top takes a share near the lower end, and its count is set by reach
rather than by share.

Mix
~~~

A group holds one spare of each type below, two inverters and two flops, all
in the RVT flavour, which leaks least. A spare never switches until it is
used, and a flavour can't be changed in metal. The types are those that the
netlists use most, in a drive that the design itself uses.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - polarity fixes, and the select of a mux
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - any function with the inverters
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - gating an enable or a status bit
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term added to an existing condition
   * - ``AO22x1``
     - 1
     - a 2-input mux with one inverter, since the kit has no mux cell
   * - ``XOR2x2``
     - 1
     - a polarity that a register selects, parity
   * - ``BUFx2``
     - 1
     - a load split or a slow edge after a fix
   * - ``SDFHx1``
     - 2
     - a pipeline stage or a sticky bit, the design's own scan flop. It has
       only a QN output, so a stage inverts unless it takes the inverted
       input or one of the group's inverters
   * - ``ICGx1`` (top only)
     - 1
     - a gated enable, the top's own clock gate

Each tie cell drives at most 8 spare inputs of its own group, each within
10 um of it, so that a fix that frees an input leaves a short stub and the tie
net stays within its group.

Spread
~~~~~~

The groups are placed by query from the placed registers of each unit (the
first level of the instance name, or the level itself). Each unit gets groups
in proportion to its registers, at least one for a unit with half a group's
share or more, placed at the medians of clusters of its registers. Where a
register is still farther from a group than the reach, a group is added at the
nearest free point, farthest register first. The plan holds the reach less
2.5 um, since legalization spreads a group's cells about its point (1.1 um on
average, 5.0 um at most on the layouts of release 1.3). The spare check, which
measures each placed spare, is the guard.

A group stands only where it fits: on a row, at least 2 um from the row's ends,
outside every macro's 1 um halo, every channel and every blockage by 2 um. A
channel is a gap of up to 12 um between two macros (section `Channels`_), or
the crossing of two such gaps between four macros. At the top this keeps spares
out of the pin channels of the SRAM columns, the street between rows A and B,
the gaps between partitions and between the column and the field, and the band
kept free of cells at the notch's corner. The partition has no macro and no
placement blockage, so its whole core is open to spares.

Reach
~~~~~

The reach is the farthest that any register may stand from the nearest spare
of each type, measured between cell centres in Manhattan distance. A fix
through a spare adds a detour, from the register to the spare and back to the
old load. Its cost at SS, with the platform's average signal wire and RVT
spares, is in the table (run record Release 1.3, detour cost).

.. list-table:: Detour through one spare at SS
   :header-rows: 1
   :widths: 28 24 24 24

   * - Distance to the spare
     - Fastest type
     - ``BUFx2``
     - ``AO22x1``, the slowest
   * - 10 um
     - 38.1 ps (``NOR2x1``)
     - 51.8 ps
     - 60.8 ps
   * - 18 um
     - 65.8 ps (``AND2x2``)
     - 70.9 ps
     - 92.2 ps
   * - 25 um
     - 84.0 ps (``AND2x2``)
     - 89.0 ps
     - 119.5 ps
   * - 100 um
     - 303.1 ps (``AND2x2``)
     - 313.3 ps
     - 382.7 ps

The table comes from the Liberty tables and a wire model, and reads low.
Detours routed on the release 1.3 layouts cost 8 to 11 ps more than it gives
for the same distance (design review, R46).

The reach is set against the register units, ``u_port_regs`` in the partition
and ``u_regs`` at the top, where the configuration and status fixes that spares
serve land. Their worst setup slack at SS is 107.1 ps and 130.9 ps (run record
Release 1.3, unit slack). The reach is the largest distance at which a detour
through the slowest type fits in that slack with about 10 ps to spare: 18 um in
the partition and 25 um at the top. The count then follows from the reach.

Other units have tighter paths, and on them a fix must take a nearer spare or
a path with more slack. The worst path of each is given with the distance at
which a detour through the slowest type (``AO22x1``) and the fastest
(``AND2x2``) still fits, less the 11 ps that the table reads low.

.. list-table:: Units whose worst path is tighter than the detour at the reach
   :header-rows: 1
   :widths: 28 24 24 24

   * - Unit
     - Worst setup slack, SS
     - ``AO22x1`` fits within
     - ``AND2x2`` fits within
   * - ``u_slot_map`` (partition)
     - 78.8 ps
     - 11 um
     - 18 um, the reach
   * - ``u_counters`` (top)
     - 49.4 ps
     - 2 um
     - 6 um
   * - ``u_buffer_read3`` (top)
     - 96.7 ps
     - 16 um
     - 25 um, the reach

On the tightest paths of ``u_counters``, its count increments, a fix fits only
through a spare a few um away, which few of its registers have, so such a fix
can't in general be made in metal. Its other paths, and every path of a unit
not listed, can take any spare within the reach.

A register in a channel, a halo, a keep-out or a strip too narrow for a group
is served from outside it. This covers 421 of the partition's 5,197 registers,
all near the core's edge and within the 18 um reach, and 5,467 of the top's
12,529, most of them in the SRAM pin channels and the street between rows A and
B (the buffer read units, 4,347), the egress registers in the pin channels (713) and
the input strip at the west edge. A register in the street can be 94 um from
the nearest point where a group fits, so the top's reach there is 100 um. A
detour of that length costs 300 to 390 ps at SS, more than the worst slack of
any unit with registers there (96.7 ps for the buffer units to 252.3 ps for
the divider), so a metal-only fix on such a register can only use a path with
that much slack. The check prints the count of these registers per unit.

Clock and scan
~~~~~~~~~~~~~~

A spare flop's clock pin joins the CORE tree now, on the leaf net of the
nearest CORE register (a net the tree builder names ``clknet_leaf_*_clk_core``),
and its D, SI and SE are tied low. A register with a tied clock pin is an
unclocked register to the sign-off's constraint check, and joining the tree
only at an ECO would need a clock route on a frozen tree. Each spare flop adds
one sink to a leaf; the skew and insertion delay before and after are in the
run record of release 1.3. A fix that needs a flop on CLK_D2 or CLK_D4 moves
its clock pin from the CORE leaf to a leaf of that clock, in metal.

The spare clock gate's CLK, ENA and SE are tied low. A clock gate with a tied
clock is not an unclocked register and loads no tree. A fix that uses it joins
CLK to a leaf of its clock and SE to ``test_mode``, as the layout does for the
top's own gates (section `Scan`_).

The spare flops sit on no chain, so the chain lengths of release 1.2 stand. A
flop with a tied D holds nothing that a test needs, and a chain change would
move every later flop of the chain against the tester's patterns. A fix that
uses a spare flop leaves it off the chain, at the cost of one flop's faults in
coverage, as release 1.1 did for its four flops.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO keeps every cell, fill included, where release 1.3 placed it,
and changes wires and vias only from V1 up to the level's top routing layer, M5
in the partition and M7 at the top. It cuts the used spare's inputs from their
tie net, joins them and its output to the fix's nets, moves a spare flop's
clock pin to a leaf of the clock that the fix needs, and routes the touched
nets incrementally. A release made so has its own sign-off configuration with
a ``[frozen]`` table that starts from release 1.3's final layout of the level
and keeps ports, pins, pin order, outline, clock tree and ``base_layers``, with
the layers above the level's routing. M1 is not held as a layer: a new
connection lands a via on a cell's M1 pin, which the check counts as an M1
change (the stages of release 1.3 added 188 and 368), while ``base_layers``
holds the cells and their own M1. The table's exceptions are the clock-tree
sinks that the fix adds or moves, generated from the ECO's lists as for release
1.3. Release 1.4 is the first such change.

Release 1.4 in metal
^^^^^^^^^^^^^^^^^^^^

The hunt (section `Justification control and Cm`_) is built from the spares of
release 1.3's partition, and the top keeps release 1.3's layout. Its logic is
written by hand as a list of spare gates, one per line with the net of each
pin (``eco/hunt_gates.txt``), from the RTL patch of the release. The stage's
planning script chooses each gate's spare by query from the spare list: the
idle spare of the gate's type nearest the middle of the released pins and the
already placed gates that it connects to, and for a gate that drives a single
gate, the group of that gate. The decoder's slowest paths are planned first.
These are the take of each tributary, the hunt select and the synchronized
flag that the step decision reads, and the fourteen muxes of the expected Cm,
each with its XOR (bit 0 needs none) and its own copy of the select register,
since one register
and its buffers could not reach the fourteen muxes in time (run record Release
1.4). A net of the change with more than five loads is split among spare
buffers, and the released driver of each take signal gets a spare buffer
beside it. The resulting map of gates to spare instances is committed with its
generator (``eco/hunt.map``).

.. list-table:: Spares used by release 1.4 in the partition
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Cell
     - Used
     - Of
     - Idle
     - Use
   * - ``AO22x1``
     - 19
     - 37
     - 18
     - muxes of the expected Cm and of the flag, the two selects
   * - ``XOR2x2``
     - 15
     - 37
     - 22
     - the received field against the step's pattern, C14 against the lsb
   * - ``SDFHx1``
     - 24
     - 74
     - 50
     - hunt state and lsb of each tributary, the lsb select, 15 copies of the
       hunt select
   * - ``INVx1``
     - 24
     - 74
     - 50
     - true select of each copy, state and lsb of each tributary, the odd
       pattern bits
   * - ``NAND2x1``
     - 12
     - 37
     - 25
     - load of the state and lsb of each tributary, hold of a slot set change
   * - ``BUFx2``
     - 16
     - 37
     - 21
     - take and decode selects beside their released drivers, indicators and
       pattern bits to the flips, splits of wide nets
   * - ``OAI21x1``
     - 8
     - 37
     - 29
     - hold of the state and lsb of each tributary
   * - ``AND2x2``
     - 5
     - 37
     - 32
     - clear of each tributary's hunt
   * - ``OR2x2``, ``NOR2x1``
     - 2 each
     - 37 each
     - 35 each
     - selects, a good step and a step not taken
   * - ``AOI21x1``
     - 0
     - 37
     - 37
     -

The change takes 127 of the partition's 481 spares from 20 of its 37 groups.
Its gates stand 12.6 um from the middle of what they connect on average and
55.8 um at most, and 90 of the 127 within the partition's 18 um reach (run
record Release 1.4, plan). The farthest are the muxes of the high Cm bits,
which the decoder's spares could not all hold. Their paths have the slack of
the CLK_D2 decode, which the reach was not set for: the worst setup slack that
the change leaves at SS is +10.0 ps and the worst hold slack at FF +47.7 ps,
each in func mode with the router's extraction, and the sign-off's figures for
the whole partition are in the run record. A detour through a far spare costs
there what the table of section `Reach`_ gives for its distance.

The 24 used flops move their clock pin from their CORE leaf to the nearest of
six leaves of the CLK_D2 tree, which take 2 to 7 sinks each above their 28 to
32. The leaves keep their wires and take a branch to each new sink. The flops
stay off the chains, with SE and SI still tied low, so the chains keep release
1.2's lengths. In scan shift the flops take their D input at every shift edge,
so a pattern can't load them, and at capture they hold what their D cones made
of the last shifted state. Scan test therefore loses the faults of the 24
flops, of the gates that only they observe and of the pins that only they
drive. ``make scan-loss-1.4`` counts these by structure on the routed
partitions of releases 1.3 and 1.4. A pin is lost if no scan flop (D, SI or
SE) or output port observes its net without passing through a flop off the
chains, or if no scan flop or input port controls its net; a pin on a tie net
and every pin of a flop off the chains are lost too. Idle spares, tie cells
and the clock nets are left out, and each pin carries two stuck-at faults.

.. list-table:: Stuck-at faults that scan test loses, by structure
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Stuck-at faults counted
     - 239,476
     - 240,298
   * - Faults lost
     - 424 (0.177%)
     - 1,004 (0.418%)
   * - Flops off the chains
     - 0
     - 24
   * - Cells with a pin that nothing observes
     - 191
     - 237
   * - Cells with a pin that nothing controls
     - 0
     - 39
   * - Cells with a pin on a tie net
     - 21
     - 21

Release 1.3's losses are the carry outputs of 189 full adders, which drive
nothing, one inverter's output, one AO22 input and 21 register D inputs tied
low. The 580 faults that release 1.4 adds, 0.24% of the partition's, are all
on 109 of the 127 used spares: the 24 flops, 46 gates of their D cones (the
takes, selects, holds, keeps, entries and decodes of the hunt state), and the
select pins of the 14 base muxes and of the mux of the synchronized flag, the
15 inverters that drive them, the four hunt-active inverters, the four holds
and the pattern XOR.
No released cell loses a fault by structure. The count is a lower bound: a
path that exists but can't be sensitized counts as reached. A test that takes
the flops as uncontrollable therefore also loses the cells observed only
through the hunt leg of the muxes (the 13 flips, the pattern bits and the lsb
select) and the released expected Cm and flag, observed only while a select
reads 0. No fault simulation or ATPG is run.

The change is wires and vias on V1 to M5, the partition's routing layers; M1,
the cells and fill are release 1.3's. The stage's sign-off configuration has
the frozen table above, with the 24 moved flops as its exceptions and goals of
no cell added, removed, moved or resized. Since the change fits in the spares
and in the timing, no all-layer ECO is needed; such an ECO would also change
the base layers of the partition and with them every mask.

The spare check holds, once spares are used, that each used spare has its
function pins off the tie nets, a used flop's clock on a leaf of another clock
than CORE and its SE and SI still tied, and that the idle spares are tied,
open and clocked from CORE leaves as before. The reach is measured over the
idle spares only, and grows where the change took the spares near the decoder:

.. list-table:: Reach of the idle spares after release 1.4
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Farthest register
     - Limit held
   * - ``AO22x1``
     - 74.1 um
     - 75 um
   * - ``BUFx2``
     - 59.7 um
     - 60 um
   * - ``NAND2x1``
     - 43.2 um
     - 44 um
   * - ``XOR2x2``, ``SDFHx1``
     - 38.7 um, 37.4 um
     - 39 um, 38 um
   * - ``AND2x2``, ``OAI21x1``, ``INVx1``
     - 27.7 um, 26.6 um, 25.8 um
     - 28 um, 27 um, 26 um
   * - ``NOR2x1``
     - 18.6 um
     - 19 um
   * - ``OR2x2``, ``AOI21x1``
     - 17.7 um, 15.8 um
     - 18 um, the reach

A later fix in the partition can therefore count on the reach only for
``OR2x2`` and ``AOI21x1``, and must otherwise take a path with the slack of the
detour that the table of section `Reach`_ gives for the distance.

Known limitations
-----------------

In release 1.0.1 and earlier a tributary stays synchronized when its slot set
changes or it is disabled (design review, item R24), so a new signal on its
slots is decoded against the Cm of the old one until its first plain value.
Release 1.1 removes this limitation (section `Release 1.1 change`_).

In release 1.3 and earlier a tributary's Cm is synchronized only by a JC with
a good CRC and ``II = DI``, so a mapper that signals a step in every multiframe
from OMFI lock, from the enable or from a change of the slot set onwards never
synchronizes the tributary, which carries no data. Release 1.4 adds the hunt of
ITU-T G.709, Annex D, clause D.3 (section `Justification control and Cm`_),
which synchronizes such a tributary from its second step.

A synchronized tributary that loses a step to a bad CRC in both bytes decodes
the following JCs against a wrong expected Cm. A plain value ends this at
once, and from release 1.4 on a mapper that keeps stepping is followed again
by a hunt, two steps later, with wrong words in the multiframes between.


Sources
-------

The text of ITU-T G.709 (Interfaces for the optical transport network) was read
in the edition reprinted by the ITU in its compilation 5G Basics, Core Network
Aspects (2017). Clause numbers above follow that edition. The following facts
were confirmed there.

* The FAS bytes and their place (clause 15.6.2.1), the MFAS byte and its
  256-frame count (clause 15.6.2.2).
* The scrambler polynomial, its reset to FFFF at the MSB of the MFAS byte, the
  FAS left unscrambled and the scrambler running through the whole frame
  (clause 11.2).
* The SM overhead in row 1, columns 8 to 10, and the SM BIP-8 over columns 15
  to 3824 of frame ``i`` inserted in frame ``i+2`` (clauses 15.7.2.1 and
  15.7.2.1.2). The PM overhead in row 3, columns 10 to 12 (clause 15.8.2.1).
* The 80 OPU4 tributary slots in columns 17 to 3816, the fixed stuff in
  columns 3817 to 3824, the byte interleaving, the slot of 95 columns by 160
  rows, the slot overhead in rows 1 to 3 of columns 15 and 16, and the
  80-frame multiframe locked to bits 2 to 8 of OMFI (clause 19.1.4).
* The slot overhead of a tributary in its last allocated slot (clause 19.3.7).
* The places of JC1 to JC6, PSI and OMFI and the fields of JC1 to JC3 (Cm in C1
  to C14, II, DI, CRC-8), and PT 0x21 for the OPU4 multiplex (clause 19.4 and
  clause 19.4.3.2).
* The OPU4 MSI in ``PSI[2]`` to ``PSI[81]``, with the occupation in bit 1, the
  tributary port in bits 2 to 8 and all zeros for an unallocated slot (clause
  19.4.1.4).
* The GMP data and stuff rule and its accumulator, reset at every server
  multiframe (Annex D, equations D-10 and D-11).
* The CRC-8 over JC1 and JC2 with generator ``x^8 + x^3 + x^2 + 1``, MSB first
  (Annex D).
* The GMP sink's synchronization process (Annex D, clause D.3, Figures D.7 to
  D.9): a plain value with a good CRC is accepted, a step with a good CRC sets a
  hunt state from C14, II and DI, and the next step's C14, II and DI give its
  size and the Cm in force with that step's pattern inverted.
* The Cm increment and decrement patterns of Table D.2, the rule that a step
  signalled in one multiframe changes the Cm of the next, the acceptance of a
  plain value with ``II = DI`` and a good CRC, the comparison with the expected
  Cm for a good CRC, and the byte decision for a bad CRC (Annex D, clause D.3,
  in the 2017 compilation's pages on the GMP sink).

The following rest on the project's reading only.

* The OTU frame of 4 rows by 4,080 columns with the FEC in columns 3825 to
  4080 (clause 11.1), which agrees with the lane frame figure of the edition
  but whose clause text was not read.
* The column of the PM BIP-8 byte within the PM field (column 11) and the PM
  BIP-8 computation range, which the edition shows only in figures not
  available here. The SM rule is applied to PM alike.
* The alignment of ``PSI[m]`` with MFAS value ``m``, the coding of tributary
  port ``t+1`` as the value ``t``, and C1 as the MSB of Cm.
* The slot overhead of slot ``s`` in the frame whose OMFI is ``s``, and the Cm
  of multiframe ``i-1`` applying to multiframe ``i``.
* The OTU4 bit rate (clause 7.3).
* The persistence rules for OOF, IF, LOF and for MFAS and OMFI lock, which
  belong to ITU-T G.798 (Characteristics of optical transport network
  hierarchy equipment functional blocks) and were not consulted.

In release 1.3 and earlier one rule of the design differs knowingly from the
Recommendation, the Cm synchronization without a hunt of section `Known
limitations`_. Release 1.4 follows the Recommendation's hunt in the form of
Figures D.8 and D.9, whose text, with Figure D.9, was read in the same edition.
Figure D.8's diagram itself was not available in a readable form, so its
states A and B are taken from the text, which derives them from C14, II and
DI.
