Fornjot-OFA interface
=====================

``ofa_top`` meets four neighbours. The lane-deskew block on the west edge sends
one OTU4 per port on CLK_CORE. The analyzer on the south edge takes 256-bit
tributary words on ``eg_clk``, the top's CLK_D2 forwarded. The overhead
processor in the notch takes each frame's overhead on ``oh{p}_clk``, the CLK_D4
of partition ``p`` forwarded. The register ring on the north edge reaches every
register on CLK_RING. Inside the block the top meets each ``ofa_port``
partition on CORE-synchronous ports, given at the end of this document. The
rules behind the behaviour described here are in the specification.

``p`` is the port (0 to 3) and ``t`` the tributary (0 to ``N_TRIB - 1``). Byte
and lane order follow the specification, section Frame map: lane ``l`` of a
128-bit word is ``[127-8l -: 8]`` and byte 0 of a 256-bit word is
``[255:248]``, first in time.


Ports
-----

.. list-table:: Ports of ofa_top
   :header-rows: 1
   :widths: 20 7 7 26 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``clk_core``
     - in
     - 1
     - CLK_CORE source
     - 1.0 ns, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - low for at least 30 ns
   * - ``div_sync``
     - in
     - 1
     - CLK_CORE
     - input 0 to 0.45 ns
   * - ``in{p}_data``
     - in
     - 128
     - CLK_CORE
     - input 0 to 0.45 ns
   * - ``in{p}_valid``
     - in
     - 1
     - CLK_CORE
     - input 0 to 0.45 ns
   * - ``eg_clk``
     - out
     - 1
     - CLK_D2 of the top, forwarded
     - generated clock on the port
   * - ``eg{p}_data``
     - out
     - 256
     - ``eg_clk``
     - output 0.9 ns
   * - ``eg{p}_trib``
     - out
     - 4
     - ``eg_clk``
     - output 0.9 ns
   * - ``eg{p}_valid``
     - out
     - 1
     - ``eg_clk``
     - output 0.9 ns
   * - ``eg{p}_ready``
     - in
     - 1
     - ``eg_clk``
     - input 0 to 1.0 ns
   * - ``oh{p}_clk``
     - out
     - 1
     - CLK_D4 of ``u_port{p}``, forwarded
     - generated clock on the port
   * - ``oh{p}_data``
     - out
     - 32
     - ``oh{p}_clk``
     - output 1.6 ns
   * - ``clk_ring``
     - in
     - 1
     - CLK_RING source
     - 10 ns, asynchronous to CLK_CORE
   * - ``ring_in_data``
     - in
     - 8
     - CLK_RING
     - input 0 to 5.5 ns
   * - ``ring_in_frame``
     - in
     - 1
     - CLK_RING
     - input 0 to 5.5 ns
   * - ``ring_out_data``
     - out
     - 8
     - CLK_RING
     - output 5.5 ns
   * - ``ring_out_frame``
     - out
     - 1
     - CLK_RING
     - output 5.5 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 23
     - shift
     - input 3.0 ns
   * - ``scan_out``
     - out
     - 23
     - shift
     - output 3.0 ns

An input budget is the time after the rising edge of the port's clock at which
the signal arrives, with 0 as the hold bound. An output budget is the time
before the next rising edge of the port's clock by which the signal must be at
the pin, and the signal must not change before that edge. The edge of
``eg_clk`` or ``oh{p}_clk`` is taken at its output pin. The edge of CLK_CORE or
CLK_RING is taken at its mean arrival at the registers beside the ports, so the
insertion delay of the block's clock tree lies inside the reference.

Data ports are constrained with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load,
the ring ports with 10 fF.

``scan_in[4p+k]`` and ``scan_out[4p+k]`` are chain ``k`` (0 to 3) of partition
``p``. Bits 16 to 21 are the top's six CORE chains and bit 22 its RING chain,
which shifts on ``clk_ring``. The top's chains are tied to 0 in RTL and stitched
in layout.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Ports
   * - West
     - ``in{p}_*`` at the height of ``u_port{p}``, ``clk_core``,
       ``div_sync``, ``rst_n``
   * - South
     - ``eg{p}_*`` from west to east for ports 0, 1, 2, 3, and ``eg_clk``
       in the middle of the field
   * - Notch, west edge
     - ``oh0_*``, ``oh1_*``
   * - Notch, south edge
     - ``oh2_*``, ``oh3_*``
   * - North
     - ``ring_*``, ``clk_ring``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``


Forwarded clocks
----------------

``eg_clk`` is the CLK_D2 of the top's divider and ``oh{p}_clk`` is the CLK_D4 of
partition ``p`` (its ``clk_d4_out``). Each is defined as a generated clock on
its output port, and the data beside it is timed against it at the pins. Both
rise on a CLK_CORE edge, together with every other divided clock of the block,
and both keep running through every reset.

``div_sync`` sets the phase of every divided clock to the chip. With edge 0 the
CLK_CORE edge that sampled the last high cycle of ``div_sync`` and ``P`` the
divided period in CLK_CORE cycles (2 for ``eg_clk``, 4 for ``oh{p}_clk``), the
clock then rises at edge ``3 + kP``. The first rising edge on the new phase is
at edge 3, ``3 + P`` or ``3 + 2P``, depending on the clock's phase before, as
the table of the specification, section Dividers, gives for each phase. A
realignment can lengthen one period of ``eg_clk`` by up to 1 ns and one period
of ``oh{p}_clk`` by up to 3 ns. It never shortens a period or a high or low
phase while ``div_sync`` keeps to the rules of section `DIV_SYNC`_. One rising
edge on the old phase may come before the lengthened period. Before the first
``div_sync`` after power-up or after ``shift``, while ``rst_n`` is low, the
first load of the dividers (specification, section Dividers) can find a CLK_D4
count of 2 and give ``oh{p}_clk`` one low phase of one CLK_CORE cycle. In
``shift`` both carry ``clk_core``.


Ingress
-------

Each CLK_CORE cycle with ``in{p}_valid`` high carries 16 bytes of the OTU4,
lane 0 first. Any pattern of valid cycles is accepted, a word every cycle
included, and the block never applies back-pressure. Words sampled while port
``p`` is in reset are ignored.


Egress
------

The egress of each port is a valid and ready interface on ``eg_clk``.

* A word moves at a rising edge of ``eg_clk`` at which ``eg{p}_valid`` and
  ``eg{p}_ready`` are both high.
* Once ``eg{p}_valid`` is high it stays high, with the same ``eg{p}_data`` and
  ``eg{p}_trib``, until the word moves. Only a reset of the port can drop it
  earlier, and that word is lost.
* ``eg{p}_ready`` acts in the cycle in which it is sampled. It may change at
  any edge, and ``eg{p}_valid`` never waits for it.
* While words are buffered and ``eg{p}_ready`` is high, a word moves at every
  edge of ``eg_clk``.
* ``eg{p}_trib`` is the tributary of the word. ``eg{p}_data`` and
  ``eg{p}_trib`` carry meaning only while ``eg{p}_valid`` is high.
* At a reset of the port, the edge of ``eg_clk`` at which the egress takes the
  reset is the last edge out of reset: the word on the pins still moves there
  when ``eg{p}_ready`` is high, and from release 1.2 it is counted in
  ``WORDS_READ`` like any other. ``eg{p}_valid`` is low from the next edge
  until an edge takes the release (section Resets).
* The words of one tributary leave in the order of their data. The order among
  tributaries is round robin within each bank, alternating between the banks,
  and a verifier must not depend on it.

.. list-table:: Example, words A, B, C buffered
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Edge
     - ``valid``
     - ``data``
     - ``ready``
     - Result
   * - 1
     - 1
     - A
     - 1
     - A moves
   * - 2
     - 1
     - B
     - 0
     - B held
   * - 3
     - 1
     - B
     - 1
     - B moves
   * - 4
     - 1
     - C
     - 1
     - C moves


Overhead port
-------------

For each frame received in IF, ``oh{p}_data`` carries 16 consecutive words, one
per ``oh{p}_clk`` cycle, holding the frame's 64 overhead bytes (rows 1 to 4,
columns 1 to 16). Word ``i`` holds block bytes ``4i`` to ``4i+3``, byte ``4i``
in ``[31:24]``, which are row ``i div 4 + 1``, columns ``4(i mod 4) + 1`` to
``4(i mod 4) + 4``. Word 0 is always F6F6F628. Bytes 4 and 5 are the FAS bytes
as received and bytes 6 to 63 are descrambled. Every other cycle of
``oh{p}_clk`` carries 0, so a receiver finds F6F6F628 while idle and then takes
16 words.

.. list-table:: Words of an overhead block
   :header-rows: 1
   :widths: 15 45 40

   * - Word
     - Bytes ``k``
     - Row, columns
   * - 0
     - 0 to 3, sent as F6F6F628
     - 1, 1 to 4
   * - 1
     - 4 to 7 (OA2, OA2, MFAS, SM TTI)
     - 1, 5 to 8
   * - 2
     - 8 to 11 (SM BIP-8 first)
     - 1, 9 to 12
   * - 3
     - 12 to 15 (JC1 last)
     - 1, 13 to 16
   * - 4 to 7
     - 16 to 31
     - 2, 1 to 16
   * - 8 to 11
     - 32 to 47 (PM BIP-8 in word 10)
     - 3, 1 to 16
   * - 12 to 15
     - 48 to 63 (PSI and OMFI last)
     - 4, 1 to 16

Each word is launched at a rising edge of ``oh{p}_clk`` and held until the next,
at which the receiver takes it. The first word of a block starts within 64
CORE cycles (16 ``oh{p}_clk`` cycles) after the ingress flop samples the input
word that completes the frame's row 4 overhead. Blocks never overlap, and in
continuous IF at least 223 zero words, less one for each ``div_sync`` pulse
between them, separate two blocks. Frames received while OOF give no block.


DIV_SYNC
--------

``div_sync`` is sampled at every CLK_CORE edge. The chip sends a single-cycle
pulse, which realigns all nine divided clocks by stretching, as the
specification, section Dividers, describes. A pulse that finds the clocks at
the requested phase changes nothing. A level held high for several cycles
realigns the clocks once, to its last high cycle, and the clocks keep their old
phase until the level falls. ``div_sync`` must come once after power-up and may
come during traffic, within these rules.

* The last high cycles of two pulses must be at least 8 CLK_CORE cycles apart,
  and a level of any length counts as one pulse ending at its last high cycle.
  Pulses closer together can lengthen a period of ``oh{p}_clk`` by more than
  3 ns or stop it.
* ``div_sync`` may come while a port is held in ``PORT_RESET`` or ``rst_n`` is
  low. The dividers of a port in reset are loaded only once they have realigned,
  so no period or phase of ``oh{p}_clk`` is shortened.


Register ring
-------------

The ring carries frames of 20 bytes. Every byte on ``ring_in_data``, with its
``ring_in_frame`` bit, is driven on ``ring_out_data`` and ``ring_out_frame``
exactly two CLK_RING cycles later. A frame is 20 consecutive bytes with
``ring_in_frame`` high on each. Frames may follow each other without a gap, and
the byte count wraps at 20.

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 18 82

   * - Byte
     - Content
   * - B0
     - Node address. This node is 0x4F.
   * - B1
     - Command, 0x01 read, 0x02 write
   * - B2, B3
     - Register address, big endian
   * - B4 to B7
     - Write data, big endian
   * - B8 to B14
     - Turnaround, forwarded as received
   * - B15
     - Status
   * - B16 to B19
     - Read data, big endian

A frame whose B0 is not 0x4F passes unchanged. In a frame addressed to this
node the access starts when B7 has been received, and B15 to B19 are replaced
by the reply as they pass. The read data is 0 unless a read was done. The
bridge round trip is at most 5 CLK_RING cycles, so the reply is always in place
when B15 passes (specification, section Register ring turnaround).

.. list-table:: Status codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - Meaning
   * - 0x00
     - Done
   * - 0x01
     - No such register. Nothing is written and the read data is 0.
   * - 0x02
     - The port that holds the register is in reset. Nothing is done.
   * - 0x03
     - Unknown command, at any address. Nothing is done.
   * - 0x04
     - Refused, a write to ``TRIB_BASE`` or ``TRIB_SIZE`` of an enabled
       tributary

``ring_in_frame`` going low ends a frame early. A frame that ends before its B7
has been received is discarded. Once B7 has been received with
``ring_in_frame`` high, the access is performed, and if the frame then ends
before B19 the reply bytes not yet passed are not inserted. The bytes of a cut
frame are forwarded as received.

While the RING domain is in reset the node drives ``ring_out_frame`` and
``ring_out_data`` to 0 and forwards nothing. The byte sampled at the last edge
in reset leaves at the next edge with ``ring_out_frame`` low. After reset it
forwards every byte and takes a frame for itself only after it has seen
``ring_in_frame`` low at a CLK_RING edge, the last edge in reset included.


Registers
---------

The top decodes a 16-bit word address. Registers are 32 bits wide, unused bits
read 0 and ignore writes, and an address that is not listed returns status
0x01. This includes tributary registers of ``t`` at or above ``N_TRIB``.

.. list-table:: Access types
   :header-rows: 1
   :widths: 15 85

   * - Type
     - Behaviour
   * - ro
     - Read only. A write is ignored and returns 0x00.
   * - rw
     - Read and write.
   * - rw1c
     - Read, and a written 1 clears that bit. A written 0 leaves the bit.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 22 18 8 34 18

   * - Address
     - Name
     - Type
     - Fields
     - Reset
   * - 0x0000
     - ``ID``
     - ro
     - [31:0] 0x4F464131
     - 0x4F464131
   * - 0x0001
     - ``CONFIG``
     - ro
     - [3:0] ``N_TRIB``, [7:4] 4 (ports)
     - 0x44
   * - 0x0002
     - ``PORT_RESET``
     - rw
     - [3:0] bit ``p`` holds port ``p`` in reset
     - 0
   * - 0x0003
     - ``SCRATCH``
     - rw
     - [31:0]
     - 0
   * - 0x1000 + 0x100p + t
     - ``TRIB_BASE[t]``
     - rw
     - [7:0] first word of the ring
     - ``(t div 2) * S``
   * - 0x1010 + 0x100p + t
     - ``TRIB_SIZE[t]``
     - rw
     - [8:0] ring length in words, 0 to 256
     - ``S``
   * - 0x1020 + 0x100p + t
     - ``TRIB_LEVEL[t]``
     - ro
     - [8:0] words in the SRAM ring
     - 0
   * - 0x1030 + 0x100p
     - ``TRIB_ENABLE``
     - rw
     - [``N_TRIB``-1:0] one bit per tributary
     - 0
   * - 0x2000 + 0x100p
     - ``FRAMES``
     - rw
     - [31:0] frames received in IF
     - 0
   * - 0x2001 + 0x100p
     - ``OOF_EVENTS``
     - rw
     - [31:0] changes from IF to OOF
     - 0
   * - 0x2002 + 0x100p
     - ``LOF_EVENTS``
     - rw
     - [31:0] LOF declared
     - 0
   * - 0x2003 + 0x100p
     - ``SM_BIP_ERRORS``
     - rw
     - [31:0] sum of SM BIP-8 error counts
     - 0
   * - 0x2004 + 0x100p
     - ``PM_BIP_ERRORS``
     - rw
     - [31:0] sum of PM BIP-8 error counts
     - 0
   * - 0x2010 + 0x100p + t
     - ``WORDS_WRITTEN[t]``
     - rw
     - [31:0] words written to the SRAM
     - 0
   * - 0x2020 + 0x100p + t
     - ``WORDS_READ[t]``
     - rw
     - [31:0] words moved on ``eg{p}``
     - 0
   * - 0x2030 + 0x100p + t
     - ``WORDS_DROPPED[t]``
     - rw
     - [31:0] words dropped on a full ring
     - 0
   * - 0x4000 + 0x100p + a
     - partition register ``a``
     - as listed
     - see the partition registers
     - as listed

``S`` is ``256 div (N_TRIB/2)``, 128 at ``N_TRIB`` = 4. A ``TRIB_SIZE`` field
written with a value above 256 is stored as 256. Ring addresses are
``TRIB_BASE + offset`` taken mod 256 in bank ``t mod 2``.

The counters are 32 bits and wrap. ``WORDS_READ`` counts every word that
moved on the egress, the word that moves at the edge at which the egress takes
a port reset included (release 1.2 and later; see ``PORT_RESET[p]`` or
``rst_n`` while ``eg{p}_ready`` is high), ``WORDS_DROPPED`` counts words that found their ring holding
``TRIB_SIZE`` words, and a word already read into the prefetch queue no longer
counts in ``TRIB_LEVEL``.

.. list-table:: Partition registers (``a`` is the configuration-bus address)
   :header-rows: 1
   :widths: 14 22 8 38 18

   * - ``a``
     - Name
     - Type
     - Fields
     - Reset
   * - 0x00
     - ``STATUS``
     - ro
     - [0] in frame, [1] OOF, [2] LOF, [3] MFAS locked, [4] OMFI locked,
       [11:8] FAS offset (lane of the first FAS byte; while OOF, the lane of
       the last candidate, 0 after reset)
     - 0x00000002
   * - 0x01
     - ``STICKY``
     - rw1c
     - [0] OOF seen, [1] LOF seen, [2] MSI mismatch, [3] SM BIP error,
       [4] PM BIP error, [5] PT mismatch
     - 0
   * - 0x02
     - ``LOF_TIME``
     - rw
     - [15:0] LOF time in units of 1,024 CORE cycles
     - 2930
   * - 0x03
     - ``EXPECTED_PT``
     - rw
     - [7:0]
     - 0x21
   * - 0x04
     - ``PT_RECEIVED``
     - ro
     - [7:0] last ``PSI[0]`` received while MFAS locked
     - 0
   * - 0x05
     - ``JC_CRC_STICKY``
     - rw1c
     - [``N_TRIB``-1:0] bad JC CRC for tributary ``t``
     - 0
   * - 0x06
     - ``MSI_MISMATCH_SLOT``
     - ro
     - [6:0] slot of the last MSI mismatch
     - 0
   * - 0x07
     - ``CM_REJECT_STICKY``
     - rw1c
     - [``N_TRIB``-1:0] JC of tributary ``t`` that gave no Cm
     - 0
   * - 0x20 + t
     - ``CM[t]``
     - ro
     - [13:0] Cm used by the demapper in this multiframe, 0 while OMFI is not
       locked or the tributary is disabled, and in a multiframe at whose start
       the tributary was not synchronized. [15] ``CM_SYNC``, tributary
       synchronized to its Cm (release 1.1; 0 in release 1.0.1)
     - 0
   * - 0x40 + s
     - ``SLOT_TABLE[s]``, s = 0 to 79
     - rw
     - [7] allocated, [3:0] tributary. Writes go to the shadow table and reads
       return it.
     - 0

``CM[t]`` holds the Cm decoded from the JC bytes of the tributary's highest
slot in the previous multiframe, limited to 15,200. Plain values and the
increment and decrement patterns of the GMP annex of ITU-T G.709 are decoded as
the specification describes in section Justification control and Cm.
``CM_REJECT_STICKY[t]`` is set by a JC that has a bad CRC or signals a step and
still leaves the tributary's Cm unchanged. That is a bad CRC without a byte
decision, a bad CRC in a hunt, a step that matches no pattern, or a step that
starts a hunt. From release 1.4 on the first of two steps before
synchronization sets it and the second, which ends the hunt and changes the Cm,
does not. In release 1.3 and earlier every step before the tributary's Cm is
synchronized by a plain value sets it.

``CM_SYNC``, bit 15 of ``CM[t]``, is set by the first JC of the tributary with a
good CRC and ``II = DI`` (a plain value), and from release 1.4 on also by the
second of two consecutive JCs with a good CRC that signal steps, which ends a
hunt (specification, section Justification control and Cm). It is cleared
while OMFI is not locked, while ``TRIB_ENABLE[t]`` is clear, and at a multiframe
start at which the copy of the multiplex table changes the tributary's slot
set, and a hunt is cleared with it. A step that matches no pattern starts a
hunt and leaves ``CM_SYNC`` set. ``CM[t]`` reads 0 in a multiframe in which the
tributary carries no data because it was not synchronized at the multiframe's
start. That is the first multiframe after a change of its slot set and every
multiframe up to the one that follows the JC that synchronizes it after the
change, after OMFI lock or after the enable. No register or field is added for
the hunt, whose state is seen through ``CM_SYNC`` and the stickies, so the top
is unchanged.
The bit is read from the synchronized flag when the read reaches the
partition, one CORE cycle after the Cm field is sampled. Release 1.0.1 and
earlier read bit 15 as 0, keep the tributary synchronized across a change of
its slot set and a disable, and give ``CM[t]`` the Cm of the old signal in the
multiframe after the change. The flag sits in ``CM[t]`` because the top, which
release 1.1 leaves unchanged, forwards to a partition only the offsets 0x00 to
0x07, ``0x20 + t`` and ``0x40 + s``.

A sticky bit is set by its event. ``OOF seen`` follows a change from IF to
OOF, ``LOF seen`` a declared LOF, ``SM BIP error`` and ``PM BIP error`` a
compare with a nonzero count, and ``MSI mismatch`` and ``PT mismatch`` a
compare that differs while MFAS is locked.

The counters take their events from the partitions (``st_frame``, ``st_oof``,
``st_lof``, and ``st_bip`` with its two counts) and from the buffers and egress
of the top.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A ring write to a counter in the cycle of one of its increments
     - The counter loads the written value plus that cycle's increment.
   * - A ring read of a counter in the cycle of one of its increments
     - The read returns the value before that increment.
   * - A sticky event in the cycle of a write that clears the bit
     - The event wins and the bit stays 1.
   * - A write and a read wanting one SRAM bank in the same CORE cycle
     - The write is done and the read waits for the next free cycle. Nothing
       is visible at the ports, and a read never returns a word of its ring
       that was not yet written.
   * - A ``SLOT_TABLE`` write during traffic
     - The shadow changes at once. The whole shadow becomes active at the next
       multiframe start, and a write in the very cycle of that copy waits for
       the following one. A tributary whose slot set changes loses its partial
       word and its Cm synchronization at that start. It carries no data until
       the multiframe start that follows the JC from its highest slot in the
       new table that synchronizes it (its first plain JC, or from release 1.4
       on the second of two steps), which is one multiframe later at the
       earliest.
       Other tributaries are not affected. Entries written on both sides of a
       multiframe start take effect one multiframe apart, so a change that
       must be atomic is made with the tributaries disabled. In release 1.0.1
       and earlier the tributary keeps its Cm, and up to one multiframe of its
       words can be wrong.
   * - ``div_sync`` during traffic
     - The divided clocks are realigned by stretching. No word is lost,
       repeated or changed on any port or crossing, and the egress and
       overhead protocols continue across the longer period.
   * - ``div_sync`` while a port is in reset
     - The port's dividers realign by stretching before any load reaches them,
       so ``oh{p}_clk`` keeps every period and phase at least nominal.
   * - A ring full while ``eg{p}_ready`` is low
     - Further words of that tributary are dropped and counted in
       ``WORDS_DROPPED``. The input never stalls and other tributaries go on
       until their own rings fill. When ready returns the held word moves
       first, and the tributary's stream lacks the dropped words.
   * - A write to ``TRIB_BASE`` or ``TRIB_SIZE`` of an enabled tributary
     - Refused with status 0x04. The register keeps its value.
   * - A write to ``TRIB_BASE`` or ``TRIB_SIZE`` of a disabled tributary
     - Done. The ring is empty and the new value applies from the next enable.
   * - Enabling a tributary (bit from 0 to 1)
     - Its read and write pointers and level are cleared, and the
       partition's packer holds no partial word for it. Its data starts at the
       multiframe start that follows its first JC with a good CRC and
       ``II = DI`` taken after the enable. In release 1.0.1 and earlier it
       starts at the first multiframe start after the enable at which a good
       JC has been received for it since OMFI lock.
   * - Disabling a tributary (bit from 1 to 0)
     - The words in its ring are discarded and its pointers and level cleared.
       Words already read from the ring, in the prefetch queue or the output
       register, still leave on the egress. Words of it still on their way
       from the partition are discarded without being counted. Its Cm
       synchronization is cleared and stays clear while the bit is 0.
   * - Writing a ``TRIB_ENABLE`` bit with its current value
     - No effect.
   * - A loss of Cm synchronization by ``TRIB_ENABLE[t]`` clear or a change
       of the slot set, and a JC decode of the same tributary on one CLK_D2
       edge
     - The loss wins. The JC is dropped and its sticky bits are set as for a
       tributary that is not synchronized.
   * - A loss of OMFI lock and a JC decode on one CLK_D2 edge
     - Can't be reached from the ports. A JC is decoded after its frame's
       OMFI byte has updated the lock, and the framer leaves IF at a frame's
       second input word, long after the decode of the previous frame's JC
       (specification, sections Frame alignment and Justification control and
       Cm). In the demapper the loss wins. The JC is dropped, and its sticky
       bits are set as they would be without the loss, as in release 1.0.1.
   * - Overlapping rings
     - Not checked. A tributary's writes can overwrite words of another
       tributary, which are then read out as stored. Levels and counters stay
       per tributary.
   * - Several tributaries with words for one egress
     - Round robin among the tributaries of each bank, with the reads
       alternating between the two banks. The order among tributaries is
       free.
   * - A slot allocated to a tributary number of ``N_TRIB`` or more
     - Its bytes are discarded. Its MSI is compared as programmed.
   * - A read reply and a forwarded frame
     - They never compete. Every byte is forwarded at a fixed latency and the
       reply is written into the reserved bytes of its own frame.
   * - A register access to a port in reset
     - Status 0x02 for the partition registers of that port while its CORE
       logic is in reset. ``TRIB_LEVEL`` of that port reads 0, and its other
       top registers and counters are accessed normally.
   * - ``PORT_RESET[p]`` or ``rst_n`` while ``eg{p}_ready`` is high
     - The egress takes the reset at the first ``eg_clk`` edge after the CORE
       edge at which its divided reset rises, one or two CORE cycles later.
       The word on the pins at that edge moves, since ``eg{p}_valid`` is
       still high, and it is the right word. From release 1.2 ``WORDS_READ``
       counts it, so after ``PORT_RESET[p]`` the count equals the words that
       moved at the pins. After ``rst_n`` the counters start from 0 and count
       the words that move after its rise. Releases 1.0.1 and 1.1.1 do not
       count the word after ``PORT_RESET[p]`` (design review R39); with them,
       holding ``eg{p}_ready`` low across the reset keeps the count exact, and
       the held word is then lost. ``eg{p}_ready`` may be in any state at a
       reset of release 1.2.
   * - Events of different ports or tributaries in one cycle
     - Each is counted. Their order is free.


Resets
------

There are two resets. ``rst_n`` resets the whole block. ``PORT_RESET[p]``
resets one port. The RING domain has no reset of its own, and the D2 and D4
logic is reset only together with its port.

.. list-table::
   :header-rows: 1
   :widths: 14 40 28 18

   * - Reset
     - Resets
     - Leaves
     - Minimum length
   * - ``rst_n``
     - Every domain. Partitions to OOF with registers at reset values, top
       registers to reset values, counters to 0, rings empty, egress idle,
       ring node idle.
     - Dividers and the top's phase counter, SRAM contents
     - 30 ns low
   * - ``PORT_RESET[p]``
     - Partition ``p`` in all its domains (framer to OOF, partition registers
       including ``SLOT_TABLE`` to reset values), the top's buffer write, buffer
       read and egress logic of port ``p`` (rings empty, ``eg{p}_valid`` low)
     - Top registers (``TRIB_*`` and ``PORT_RESET`` included), counters, other
       ports, ring node, dividers
     - 4 CORE cycles, met by any two ring writes

The minimum lengths and the release sequence are given in the specification,
section Resets. After ``rst_n`` rises, a port's CORE logic is last in reset at
the fifth CORE edge, and its D2 and D4 logic 16 CORE cycles later. A
``PORT_RESET[p]`` write that clears the bit releases the port in the same
order. The RING domain is last in reset at the third CLK_RING edge after
``rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset. Each
port's logic is in reset from the edge after the one that takes the reset up to
the edge that takes the release, and the rule applies to each port on its own
clock. A word sampled on ``in{p}_data`` at the CORE edge that takes the port's
``rst_core`` is ignored, since the ingress clears its valid flag at that edge.
The egress takes the divided reset at an ``eg_clk`` edge up to one CLK_D2
period after the port's CORE logic took ``rst_core``. At that edge its flops
still hold their state from before the reset, so a word offered on
``eg{p}_*`` there moves as at any other edge and is counted, and the pins
change only after that edge.

The word at that edge is counted rather than withheld. Every output of the
block leaves a flop, and the divided reset is a CORE register that can rise
half a CLK_D2 period before the edge that takes it. To withhold the word,
``eg{p}_valid`` would have to fall combinationally from that register within
the 0.1 ns that the 0.9 ns output budget leaves of half a period. A
``PORT_RESET[p]`` write could instead lower ``eg{p}_valid`` one CLK_D2 period
ahead of the divided reset, but the last word would then move one edge earlier
and be counted in the same way, so the pins and the count would not change,
while the reset sequence would grow by a CLK_D2 period. ``rst_n`` asserts
asynchronously and gives no such warning. Counting the word takes one flop's
reset away and changes no pin.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Port
     - While in reset
     - First transfer after release
   * - ``in{p}_*``
     - Words are ignored.
     - The word sampled at the first CORE edge after the port's ``rst_core``
       falls counts, which after ``rst_n`` is the word sampled at the fifth
       CORE edge.
   * - ``eg{p}_*``
     - ``eg{p}_valid`` is low and ``eg{p}_ready`` is ignored. The word
       offered at the edge that takes the reset moves if ``eg{p}_ready`` is
       high there, and is counted in ``WORDS_READ`` from release 1.2.
     - A word can move at the first ``eg_clk`` edge after the port's D2 logic
       leaves reset. The rings are empty, so words appear only from new data.
   * - ``oh{p}_data``
     - 0
     - A block follows the first frame received in IF after release.
   * - ``ring_*``
     - Outputs 0, nothing forwarded.
     - The first frame that starts after ``ring_in_frame`` has been seen low at
       a CLK_RING edge, the last edge in reset included.
   * - Registers of port ``p``
     - Status 0x02 while the port's ``rst_core`` is asserted.
     - An access whose B7 arrives after the port's CORE logic left reset. The
       D2 and D4 logic follows 16 CORE cycles later, before any further ring
       frame can arrive.
   * - ``eg_clk``, ``oh{p}_clk``
     - Running
     - Running


Ports of ofa_port
-----------------

All ports are on CLK_CORE unless stated. Input budgets are taken after, and
output budgets before, the mean arrival of the port's clock at the registers
beside the port, not the edge at the partition's ``clk_core`` pin. They give
the top its share of 600 ps (specification, section Timing at the partition
boundary). In ``shift`` every data port has 4.0 ns at 10 ns. Every output
leaves a flop and every input but the clocks, ``scan_en`` and ``test_mode``
enters a flop. ``rst_core`` and ``rst_div`` come from flops at the
top and are registered once more in the partition, where only the input
registers (the ingress flop and the configuration request) take ``rst_core``
itself.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - Port
     - Dir
     - Width
     - Meaning and budget
   * - ``clk_core``
     - in
     - 1
     - CLK_CORE
   * - ``rst_core``
     - in
     - 1
     - Synchronous reset of the CORE logic, input 0.60 ns
   * - ``rst_div``
     - in
     - 1
     - Synchronous reset of the D2 and D4 logic, input 0.60 ns
   * - ``div_sync``
     - in
     - 1
     - Alignment pulse from the top's pipeline, input 0.60 ns
   * - ``div_load``
     - in
     - 1
     - Load pulse from the top's pipeline, input 0.60 ns
   * - ``in_data``
     - in
     - 128
     - From the deskew block, input 0.60 ns
   * - ``in_valid``
     - in
     - 1
     - Input 0.60 ns
   * - ``wr0_valid``, ``wr1_valid``
     - out
     - 1
     - A word on lane ``b`` (tributaries with ``t mod 2 = b``), output 0.60 ns
   * - ``wr0_trib``, ``wr1_trib``
     - out
     - 4
     - Its tributary, output 0.60 ns
   * - ``wr0_data``, ``wr1_data``
     - out
     - 256
     - The word, output 0.60 ns
   * - ``oh_data``
     - out
     - 32
     - CORE register loaded only with ``d4_enable``, output 2.4 ns against
       CLK_D4 with a multicycle of 4 (setup) and 3 (hold), which leaves the
       top 0.8 ns to the notch pins
   * - ``clk_d4_out``
     - out
     - 1
     - The partition's CLK_D4, forwarded by the top as ``oh{p}_clk``
   * - ``st_frame``
     - out
     - 1
     - Pulse, one frame received in IF (at its FAS), output 0.60 ns
   * - ``st_oof``
     - out
     - 1
     - Pulse, IF to OOF, output 0.60 ns
   * - ``st_lof``
     - out
     - 1
     - Pulse, LOF declared, output 0.60 ns
   * - ``st_bip``
     - out
     - 1
     - Pulse, one BIP-8 compare, counts valid with it, output 0.60 ns
   * - ``st_sm_bip_errors``, ``st_pm_bip_errors``
     - out
     - 4
     - Error counts 0 to 8, output 0.60 ns
   * - ``cfg_valid``
     - in
     - 1
     - One-cycle request, input 0.60 ns
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, input 0.60 ns
   * - ``cfg_addr``
     - in
     - 8
     - Register address ``a``, input 0.60 ns
   * - ``cfg_wdata``
     - in
     - 32
     - Write data, input 0.60 ns
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge, output 0.60 ns
   * - ``cfg_rdata``
     - out
     - 32
     - Read data with ``cfg_ack``, 0 for a write, output 0.60 ns
   * - ``trib_enable``
     - in
     - 12
     - ``TRIB_ENABLE`` of the port, bits ``N_TRIB``-1 to 0 used, input
       0.60 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``
     - in
     - 4
     - Chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - Tied to 0 in RTL and stitched in layout

On the configuration bus the top sends one request at a time. With
``cfg_valid`` sampled at edge ``n``, ``cfg_ack`` and ``cfg_rdata`` are seen at
edge ``n+3``, and the next request follows that acknowledge. The top never
sends a request to a partition in reset.

Each write lane carries at most one word per cycle and has no back-pressure.
The status outputs are single-cycle pulses, and none occurs while the partition
is in reset.
