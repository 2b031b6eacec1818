Clock-domain crossings of release 1.1
=====================================

The block has four clocks. CLK_CORE (1 ns) and CLK_RING (10 ns) enter at
pins. CLK_D2 and CLK_D4 come from the nine dividers (``ofa_clock_divider``),
one CLK_D2 divider at the top and a CLK_D2 and a CLK_D4 divider in each
partition, each defined on the output of its ``u_mux_d2`` or ``u_mux_d4``. The
specification (section Crossings between CORE and the divided clocks) gives
three forms for a crossing among CORE, D2 and D4, release 1.1 adds three
crossings, and CLK_RING crosses only through ``ofa_ring_bridge`` and
``ofa_reset_sync``. This record lists every register pair of release 1.1
whose clocks differ, names the rule that each follows, and counts how often
the full-chip runs present a new value across it, in the RTL's order and in
silicon's.

Method
------

``tests/crossings/crossings.py`` reads the release 1.1 sources
(``build/eco/src/rtl``) with yosys and ``read_slang``, flattens ``ofa_top``
with its four ``ofa_port`` instances, and maps every array to flops. Each
register gets the clock that its clock pin traces to: ``clk_core``,
``clk_ring``, or the ``AO22`` cell of a divider's ``u_mux_d2`` or ``u_mux_d4``,
whose divided input must be that divider's ``d2_high`` or ``d4_high`` flop.
Every divider is a clock of its own, so a pair between the top's CLK_D2 and
a partition's would be listed too. The SRAM macros are registers on their
``clk`` pin. A pair is listed when the clocks differ and the source lies in
the combinational fan-in of the destination's data, enable or reset. The
pairs are grouped by register name with the bits of a bus together, and the
pairs that share a source register, a destination unit and a pair of clocks
make one crossing. The generator stops with exit status 1 on a clock it
cannot trace, a cell type it does not parse, an undriven net or a
combinational loop. On a copy of the sources with a flop on ``scan_en``
(``tests/crossings/unknown_clock.patch``, ``make -C tests crossings-fault``)
it stopped as it must::

   crossings: FAIL, clock of $driver$shift_marker comes from input scan_en
   exit 1

The generator sees structure, not function. A pair in the fan-in can be
masked by an enable, and the fan-in of arithmetic, shifts and compares is
taken bit for bit only where the cell allows it (the rest counts every input
bit). It does not recognize holds or enables, so the rule and the reason of
each crossing below come from reading the RTL. It does not see transfers at
the block's pins (``in{p}_*``, ``eg{p}_*``, ``oh{p}_*``, ``ring_*``), the
asynchronous ``rst_n`` into ``ofa_reset_sync`` (a pin, not a register), or
the scan shift mode, in which every divider passes CLK_CORE.

The generator also writes ``tests/crossings/ofa_crossing_monitor.sv``,
committed with it. The monitor is bound into ``ofa_top`` and only observes.
At each destination edge it reads the source as it was before that edge
(``$sampled``), which is the value that a flop of the destination clock takes
in hardware, in whichever order the simulator runs a shared edge, and counts
the edges at which that value differs from the one read at the previous
destination edge. It also counts the changes of the source made in the time
step of a destination edge, and among them those at which a destination
register moved in the same step. For a crossing from CORE to a divided
clock, such a change in the RTL's order means that the divided flop took the
new value at once, which silicon takes one divided edge later. At the end of
a run it prints one line per crossing. The resync run gave for port 0, in
silicon's order and then in the RTL's::

   crossing u_port0.u_oh_proc.changed_hold->u_port0.u_oh_proc: 2, on the edge 2, taken on the edge 0
   crossing u_port0.u_oh_proc.changed_hold->u_port0.u_oh_proc: 0, on the edge 2, taken on the edge 1

``make crossings`` regenerates the monitor and runs it with twelve runs of
the full-chip bench on the release 1.1 sources (framing, workload,
multiframe, resync, div_sync, overhead, registers, counters, cm_steps, egress,
resets and reset_min), first in the RTL's order and then in silicon's order
(``make -C tests crossings-silicon-order``), with the clock model of
``tests/silicon_order`` bound into every divider. That model raises CLK_D2
and CLK_D4 in the scheduling step of the CORE edge, before any nonblocking
update. Its check compares every modelled clock with the divider flops after
each CORE edge, and failed, as it must, on the model that is one edge late::

   divider_tb +clock_model=late: TEST FAIL (118414 differences between the clock model and the dividers)
   ofa_top_tb +test=framing ... +clock_model=late: TEST FAIL (89082 differences between the clock model and the dividers)

Results
-------

All 24 runs passed, 12 in each order, and the clock model reported no
difference in any run of silicon's order. With the two generator runs they
took 2 min 7 s with three jobs. The div_sync run realigned the
dividers four times while traffic flowed::

   clock model: silicon, 9 divided clocks, 460030 CORE edges checked (0 in test_mode), 230005 CLK_D2 and 91996 CLK_D4 rises, 0 differences
   div_sync: 6 pulses, 4 realigned the dividers out of reset, 4 of them in traffic

The generator found 1,593 registers and 691 register pairs on different
clocks, which make 183 crossings, or 51 once the four partitions and the
top's four ports are folded. Every one lies within a level. No register pair
crosses between a partition and the top, none joins two dividers of the same
kind, and none joins CLK_D2 and CLK_D4. Every register pair that crosses the
partition boundary has CLK_CORE at both ends.

.. list-table:: Crossings by clocks and level (folded, with instances)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clocks
     - In the partition
     - In the top
     - Between levels
   * - CORE to D2
     - 11 (44)
     - 4 (16)
     - 0
   * - CORE to D4
     - 3 (12)
     - 0
     - 0
   * - D2 to CORE
     - 20 (80)
     - 4 (16)
     - 0
   * - D4 to CORE
     - 2 (8)
     - 0
     - 0
   * - CORE to RING
     - 0
     - 3 (3)
     - 0
   * - RING to CORE
     - 0
     - 4 (4)
     - 0
   * - D2 to D4, D2 to D2 of another divider
     - 0
     - 0
     - 0
   * - Total
     - 36 (144)
     - 15 (39)
     - 0

The rules are named as follows. Form 1 is data held in a CORE register until
the divided clock has taken it, form 2 the hold
``hold <= event | (hold & ~dX_enable)``, and form 3 the pulse
``pulse = event_level & dX_enable``. The three crossings of release 1.1 are
the enable (``trib_enable_q``), the hold (``changed_hold``) and the flag
(``cm_synchronized`` read on CORE). The bridge is ``ofa_ring_bridge``. None
means that no section of the specification states the crossing's rule.
Names in the partition's rows are relative to ``u_port{p}``.

.. list-table:: Crossings of release 1.1
   :header-rows: 1
   :widths: 4 34 9 14 39

   * - #
     - Source -> destination registers
     - Clocks
     - Rule
     - Safe by
   * - 1
     - ``divided_reset`` -> ``u_oh_proc``, 30 registers
     - CORE to D2
     - form 1, the reset of section Resets
     - ``rst_div`` lasts at least 20 CORE cycles
   * - 2
     - ``u_bip.bip_parity`` -> ``u_oh_proc.parity_newer``
     - CORE to D2
     - form 1
     - parity held for a frame, loaded when ``bip_seq`` differs from its D2 copy
   * - 3
     - ``u_bip.bip_seq`` -> ``u_oh_proc.parity_seq_seen``, ``parity_newer``, ``parity_older``, ``parity_count``
     - CORE to D2
     - form 1, sequence bit
     - a toggle compared with its D2 copy is taken once at any edge
   * - 4
     - ``u_framer.frm_in_frame`` -> ``u_oh_proc.in_frame``, ``block_valid``, ``parity_count``
     - CORE to D2
     - form 1
     - IF level held for frames
   * - 5
     - ``u_oh_extract.oh_frame`` (64 of 512 bits) -> ``u_oh_proc.mfas_received``, ``sm_bip_received``, ``jc1``, ``jc2``, ``jc3``, ``pm_bip_received``, ``psi_received``, ``omfi_received``
     - CORE to D2
     - form 1
     - block whole for 255 CORE cycles after ``oh_frame_seq`` toggles
   * - 6
     - ``u_oh_extract.oh_frame_seq`` -> ``u_oh_proc.frame_seq_seen``, ``block_valid`` and the registers of row 5
     - CORE to D2
     - form 1, sequence bit
     - as rows 3 and 5
   * - 7
     - ``u_oh_proc.changed_hold`` -> ``u_oh_proc.cm_next``, ``cm_synchronized``, ``cm_reject_event``
     - CORE to D2
     - release 1.1 hold
     - hold kept until ``cm_synchronized`` reads clear on CORE
   * - 8
     - ``u_port_regs.expected_pt`` -> ``u_oh_proc.pt_mismatch_event``
     - CORE to D2
     - form 1
     - register written only by the ring
   * - 9
     - ``u_port_regs.lof_time`` -> ``u_oh_proc.lof_limit``
     - CORE to D2
     - form 1
     - register written only by the ring
   * - 10
     - ``u_port_regs.trib_enable_q`` -> ``u_oh_proc.cm_next``, ``cm_synchronized``, ``cm_reject_event``
     - CORE to D2
     - release 1.1 enable (form 1)
     - level changed at most once per ring frame
   * - 11
     - ``u_slot_map.slot_table_active`` -> ``u_oh_proc.jc_entry``, ``jc_highest``, ``msi_entry``
     - CORE to D2
     - form 1
     - copied only at a multiframe start, far from the JC and PSI reads
   * - 12
     - ``divided_reset`` -> ``u_oh_port.active``, ``word_index``
     - CORE to D4
     - form 1, the reset of section Resets
     - as row 1
   * - 13
     - ``u_framer.frm_in_frame`` -> ``u_oh_port.active``, ``word_index``
     - CORE to D4
     - form 1
     - as row 4
   * - 14
     - ``u_oh_extract.oh_frame_seq`` -> ``u_oh_port.frame_seq_seen``, ``active``, ``word_index``
     - CORE to D4
     - form 1, sequence bit
     - block whole for 255 CORE cycles, streamed in 64
   * - 15
     - ``u_oh_proc.lof_event`` -> ``u_oh_proc.st_lof``
     - D2 to CORE
     - form 3
     - ``d2_enable``
   * - 16
     - ``u_oh_proc.bip_event`` -> ``u_oh_proc.st_bip``, ``st_sm_bip_errors``, ``st_pm_bip_errors``
     - D2 to CORE
     - form 3
     - ``bip_take = bip_event & d2_enable``
   * - 17
     - ``u_oh_proc.sm_errors`` -> ``u_oh_proc.st_sm_bip_errors``
     - D2 to CORE
     - form 3, data of the pulse
     - ``bip_take``
   * - 18
     - ``u_oh_proc.pm_errors`` -> ``u_oh_proc.st_pm_bip_errors``
     - D2 to CORE
     - form 3, data of the pulse
     - ``bip_take``
   * - 19
     - ``u_oh_proc.msi_mismatch_event`` -> ``u_oh_proc.msi_mismatch_pulse``
     - D2 to CORE
     - form 3
     - ``d2_enable``
   * - 20
     - ``u_oh_proc.pt_mismatch_event`` -> ``u_oh_proc.pt_mismatch_pulse``
     - D2 to CORE
     - form 3
     - ``d2_enable``
   * - 21
     - ``u_oh_proc.jc_crc_error_event`` -> ``u_oh_proc.jc_crc_error_pulse``
     - D2 to CORE
     - form 3
     - ``d2_enable``
   * - 22
     - ``u_oh_proc.cm_reject_event`` -> ``u_oh_proc.cm_reject_pulse``
     - D2 to CORE
     - form 3
     - ``d2_enable``
   * - 23
     - ``u_oh_proc.cm_next`` -> ``u_gmp.tributary[t].cm``, ``accumulator``
     - D2 to CORE
     - none
     - D2 level, sampled once per multiframe (``multiframe_load``)
   * - 24
     - ``u_oh_proc.mf_locked`` -> ``u_gmp.tributary[t]``, six registers
     - D2 to CORE
     - none
     - D2 level used as an enable, not counted
   * - 25
     - ``u_oh_proc.mf_locked`` -> ``u_slot_map.mf_start``, ``lane_match``, ``slot_table_active``
     - D2 to CORE
     - none
     - D2 level, qualified by the CORE frame strobe
   * - 26
     - ``u_oh_proc.mf_next_start`` -> ``u_slot_map.mf_start``, ``lane_match``, ``slot_table_active``
     - D2 to CORE
     - none
     - D2 level, taken once per frame with ``dmx_frame_first``
   * - 27
     - ``u_oh_proc.mf_next_start`` -> ``u_gmp.tributary[t].cm``, ``accumulator``, ``current_data``
     - D2 to CORE
     - none
     - as row 26
   * - 28
     - ``u_oh_proc.cm_synchronized`` -> ``u_oh_proc.changed_hold``
     - D2 to CORE
     - release 1.1 flag
     - D2 level read as a single-cycle path
   * - 29
     - ``u_oh_proc.cm_synchronized`` -> ``u_port_regs.cfg_rdata`` (``CM_SYNC``)
     - D2 to CORE
     - release 1.1 flag
     - as row 28
   * - 30
     - ``u_oh_proc.lof`` -> ``u_port_regs.cfg_rdata``
     - D2 to CORE
     - none
     - D2 status level read by a register access
   * - 31
     - ``u_oh_proc.mfas_locked`` -> ``u_port_regs.cfg_rdata``
     - D2 to CORE
     - none
     - as row 30
   * - 32
     - ``u_oh_proc.mf_locked`` -> ``u_port_regs.cfg_rdata``
     - D2 to CORE
     - none
     - as row 30
   * - 33
     - ``u_oh_proc.pt_received`` -> ``u_port_regs.cfg_rdata``
     - D2 to CORE
     - none
     - as row 30
   * - 34
     - ``u_oh_proc.msi_mismatch_slot`` -> ``u_port_regs.cfg_rdata``
     - D2 to CORE
     - none
     - as row 30
   * - 35
     - ``u_oh_port.active`` -> ``u_oh_port.oh_data``
     - D4 to CORE
     - form 3, a load with ``d4_enable`` (section Overhead port)
     - ``oh_data`` loads only with ``d4_enable``
   * - 36
     - ``u_oh_port.word_index`` -> ``u_oh_port.oh_data``
     - D4 to CORE
     - form 3, as row 35
     - as row 35
   * - 37
     - ``u_buffer_read{p}.entry`` -> ``u_egress{p}.eg_data``, ``eg_trib``
     - CORE to D2
     - form 1 (section Buffers and egress)
     - the head entry is written only while ``head_valid`` is low
   * - 38
     - ``u_buffer_read{p}.head_valid`` -> ``u_egress{p}.eg_valid``, ``taken``, ``eg_data``, ``eg_trib``
     - CORE to D2
     - form 1
     - changes only at CORE edges without ``d2_enable``
   * - 39
     - ``u_buffer_read{p}.read_pointer`` -> ``u_egress{p}.eg_data``, ``eg_trib``
     - CORE to D2
     - form 1
     - moves only on ``d2_after``
   * - 40
     - ``u_sync_distribution.port_divided_reset[p]`` -> ``u_egress{p}.eg_valid``, ``taken``, ``sent``
     - CORE to D2
     - form 1, the reset of section Resets
     - as row 1
   * - 41
     - ``u_egress{p}.taken`` -> ``u_buffer_read{p}``, 14 registers
     - D2 to CORE
     - form 3 with ``d2_after`` (section Buffers and egress)
     - ``pop = taken & d2_after``
   * - 42
     - ``u_egress{p}.taken`` -> ``u_buffer_write{p}.level``
     - D2 to CORE
     - form 3 with ``d2_after``
     - through ``pop`` and ``read_taken``
   * - 43
     - ``u_egress{p}.sent`` -> ``u_counters.read_event``
     - D2 to CORE
     - form 3
     - ``d2_enable`` of the top's divider
   * - 44
     - ``u_egress{p}.sent_trib`` -> ``u_counters.read_event``
     - D2 to CORE
     - form 3, data of the pulse
     - as row 43
   * - 45
     - ``u_ring_bridge.request_level`` -> ``u_ring_bridge.u_sync_request.capture``
     - RING to CORE
     - bridge
     - two-flop synchronizer
   * - 46
     - ``u_ring_bridge.held_write`` -> ``u_ring_bridge.bus_write``
     - RING to CORE
     - bridge
     - held from the request until the next, taken after the synchronized request
   * - 47
     - ``u_ring_bridge.held_address`` -> ``u_ring_bridge.bus_address``
     - RING to CORE
     - bridge
     - as row 46
   * - 48
     - ``u_ring_bridge.held_wdata`` -> ``u_ring_bridge.bus_wdata``
     - RING to CORE
     - bridge
     - as row 46
   * - 49
     - ``u_ring_bridge.acknowledge_level`` -> ``u_ring_bridge.u_sync_acknowledge.capture``
     - CORE to RING
     - bridge
     - two-flop synchronizer
   * - 50
     - ``u_regs.bus_rdata`` -> ``u_ring_bridge.ring_rdata``
     - CORE to RING
     - bridge
     - reply held while acknowledge is high, taken after the synchronized acknowledge
   * - 51
     - ``u_regs.bus_status`` -> ``u_ring_bridge.ring_status``
     - CORE to RING
     - bridge
     - as row 50

Sixteen crossings follow form 1, fourteen form 3 (four of them with the
variants of rows 35 to 42), four are those of release 1.1 and seven the
bridge's. Ten follow no stated rule (rows 23 to 27 and 30 to 34).

The same generator on ``rtl/`` (release 1.0.1) gives 659 register pairs.
Release 1.1 adds 32 (eight in each partition) and removes none, and the
pairs it adds are exactly those of its three crossings (rows 7, 10, 28 and
29)::

   register pairs: 691, released 659
   added: u_port{p}.u_oh_proc.changed_hold -> u_port{p}.u_oh_proc.cm_next (CORE to D2(u_port{p}))
   added: u_port{p}.u_oh_proc.changed_hold -> u_port{p}.u_oh_proc.cm_reject_event (CORE to D2(u_port{p}))
   added: u_port{p}.u_oh_proc.changed_hold -> u_port{p}.u_oh_proc.cm_synchronized (CORE to D2(u_port{p}))
   added: u_port{p}.u_oh_proc.cm_synchronized -> u_port{p}.u_oh_proc.changed_hold (D2(u_port{p}) to CORE)
   added: u_port{p}.u_oh_proc.cm_synchronized -> u_port{p}.u_port_regs.cfg_rdata (D2(u_port{p}) to CORE)
   added: u_port{p}.u_port_regs.trib_enable_q -> u_port{p}.u_oh_proc.cm_next (CORE to D2(u_port{p}))
   added: u_port{p}.u_port_regs.trib_enable_q -> u_port{p}.u_oh_proc.cm_reject_event (CORE to D2(u_port{p}))
   added: u_port{p}.u_port_regs.trib_enable_q -> u_port{p}.u_oh_proc.cm_synchronized (CORE to D2(u_port{p}))

Runs that exercise each crossing
--------------------------------

The table gives the changes presented across each crossing in silicon's
order, summed over the instances. Every one of the 51 crossings is exercised
by at least one run. The RTL's order gave the same counts but in two places.
In the resync run ``changed_hold`` presented 0 changes in ports 0 and 3
against 2 in silicon's order, because in the RTL's order the decoder took
the hold on the edge that set it and the hold had ended before the next
CLK_D2 edge. In the reset_min run ``word_index`` of port 0 presented 158
changes against 157, because its CLK_D4 logic left reset one edge later.

.. list-table:: Changes presented in silicon's order, all instances, by run
   :header-rows: 1

   * - Crossing
     - Clocks
     - framing
     - workload
     - multiframe
     - resync
     - div_sync
     - overhead
     - registers
     - counters
     - cm_steps
     - egress
     - resets
     - reset_min
   * - ``u_buffer_read{p}.entry -> u_egress{p}``
     - CORE to D2
     - 0
     - 6697
     - 73228
     - 29447
     - 11717
     - 1677
     - 0
     - 3589
     - 29012
     - 6437
     - 1150
     - 0
   * - ``u_buffer_read{p}.head_valid -> u_egress{p}``
     - CORE to D2
     - 0
     - 82
     - 46856
     - 56312
     - 1786
     - 3168
     - 0
     - 5792
     - 56840
     - 790
     - 2072
     - 0
   * - ``u_buffer_read{p}.read_pointer -> u_egress{p}``
     - CORE to D2
     - 0
     - 7584
     - 92311
     - 30594
     - 15175
     - 1776
     - 0
     - 3800
     - 29626
     - 7591
     - 1248
     - 0
   * - ``u_sync_distribution.port_divided_reset -> u_egress{p}``
     - CORE to D2
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 6
     - 4
     - 4
     - 4
     - 20
     - 204
   * - ``divided_reset -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 6
     - 4
     - 4
     - 4
     - 20
     - 204
   * - ``u_bip.bip_parity -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 114
     - 68
     - 382
     - 1020
     - 84
     - 120
     - 92
     - 29
     - 1975
     - 76
     - 187
     - 30
   * - ``u_bip.bip_seq -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 120
     - 72
     - 388
     - 1028
     - 88
     - 123
     - 96
     - 30
     - 1988
     - 80
     - 194
     - 34
   * - ``u_framer.frm_in_frame -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 36
     - 4
     - 4
     - 4
     - 4
     - 6
     - 4
     - 1
     - 4
     - 4
     - 20
     - 6
   * - ``u_oh_extract.oh_frame -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 462
     - 271
     - 1528
     - 4081
     - 335
     - 480
     - 377
     - 116
     - 7914
     - 303
     - 761
     - 131
   * - ``u_oh_extract.oh_frame_seq -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 120
     - 72
     - 388
     - 1028
     - 88
     - 123
     - 97
     - 30
     - 1988
     - 80
     - 196
     - 36
   * - ``u_oh_proc.changed_hold -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 0
     - 4
     - 8
     - 10
     - 4
     - 2
     - 0
     - 0
     - 6
     - 2
     - 14
     - 0
   * - ``u_port_regs.expected_pt -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_port_regs.lof_time -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 4
     - 0
     - 0
     - 0
     - 0
     - 1
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_port_regs.trib_enable_q -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 0
     - 4
     - 6
     - 6
     - 4
     - 3
     - 0
     - 1
     - 4
     - 4
     - 16
     - 0
   * - ``u_slot_map.slot_table_active -> u_oh_proc``
     - CORE to D2(u_port{p})
     - 0
     - 4
     - 5
     - 7
     - 4
     - 3
     - 0
     - 1
     - 4
     - 4
     - 16
     - 0
   * - ``divided_reset -> u_oh_port``
     - CORE to D4(u_port{p})
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 6
     - 4
     - 4
     - 4
     - 20
     - 204
   * - ``u_framer.frm_in_frame -> u_oh_port``
     - CORE to D4(u_port{p})
     - 36
     - 4
     - 4
     - 4
     - 4
     - 6
     - 4
     - 1
     - 4
     - 4
     - 20
     - 6
   * - ``u_oh_extract.oh_frame_seq -> u_oh_port``
     - CORE to D4(u_port{p})
     - 120
     - 72
     - 388
     - 1028
     - 88
     - 123
     - 97
     - 30
     - 1988
     - 80
     - 196
     - 36
   * - ``u_regs.bus_rdata -> u_ring_bridge``
     - CORE to RING
     - 121
     - 35
     - 64
     - 150
     - 0
     - 109
     - 82
     - 85
     - 220
     - 64
     - 23
     - 11
   * - ``u_regs.bus_status -> u_ring_bridge``
     - CORE to RING
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
     - 0
     - 0
     - 2
     - 8
     - 0
   * - ``u_ring_bridge.acknowledge_level -> u_ring_bridge.u_sync_acknowledge``
     - CORE to RING
     - 256
     - 772
     - 710
     - 560
     - 648
     - 936
     - 390
     - 360
     - 680
     - 836
     - 176
     - 218
   * - ``u_egress{p}.sent -> u_counters``
     - D2 to CORE
     - 0
     - 80
     - 46856
     - 56312
     - 4474
     - 3168
     - 0
     - 5778
     - 56840
     - 4258
     - 2056
     - 0
   * - ``u_egress{p}.sent_trib -> u_counters``
     - D2 to CORE
     - 0
     - 7428
     - 82022
     - 27791
     - 15171
     - 1773
     - 0
     - 0
     - 28791
     - 7563
     - 1236
     - 0
   * - ``u_egress{p}.taken -> u_buffer_read{p}``
     - D2 to CORE
     - 0
     - 88
     - 46856
     - 56312
     - 4604
     - 3168
     - 0
     - 5792
     - 56840
     - 4302
     - 2080
     - 0
   * - ``u_egress{p}.taken -> u_buffer_write{p}``
     - D2 to CORE
     - 0
     - 88
     - 46856
     - 56312
     - 4604
     - 3168
     - 0
     - 5792
     - 56840
     - 4302
     - 2080
     - 0
   * - ``u_oh_proc.bip_event -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 160
     - 128
     - 760
     - 2040
     - 160
     - 234
     - 178
     - 56
     - 3960
     - 144
     - 336
     - 56
   * - ``u_oh_proc.cm_next -> u_gmp``
     - D2(u_port{p}) to CORE
     - 0
     - 16
     - 32
     - 36
     - 16
     - 15
     - 0
     - 2
     - 84
     - 15
     - 40
     - 0
   * - ``u_oh_proc.cm_reject_event -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 0
     - 0
     - 2
     - 8
     - 0
     - 0
     - 0
     - 0
     - 28
     - 0
     - 0
     - 0
   * - ``u_oh_proc.cm_synchronized -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 0
     - 16
     - 19
     - 28
     - 16
     - 15
     - 0
     - 2
     - 21
     - 15
     - 40
     - 0
   * - ``u_oh_proc.cm_synchronized -> u_port_regs``
     - D2(u_port{p}) to CORE
     - 0
     - 16
     - 19
     - 28
     - 16
     - 15
     - 0
     - 2
     - 21
     - 15
     - 40
     - 0
   * - ``u_oh_proc.jc_crc_error_event -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 50
     - 0
     - 0
     - 0
   * - ``u_oh_proc.lof -> u_port_regs``
     - D2(u_port{p}) to CORE
     - 16
     - 0
     - 0
     - 0
     - 0
     - 1
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_oh_proc.lof_event -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 16
     - 0
     - 0
     - 0
     - 0
     - 2
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_oh_proc.mf_locked -> u_gmp``
     - D2(u_port{p}) to CORE
     - 36
     - 12
     - 12
     - 12
     - 12
     - 18
     - 4
     - 3
     - 14
     - 12
     - 36
     - 4
   * - ``u_oh_proc.mf_locked -> u_port_regs``
     - D2(u_port{p}) to CORE
     - 36
     - 12
     - 12
     - 12
     - 12
     - 18
     - 4
     - 3
     - 14
     - 12
     - 36
     - 4
   * - ``u_oh_proc.mf_locked -> u_slot_map``
     - D2(u_port{p}) to CORE
     - 36
     - 12
     - 12
     - 12
     - 12
     - 18
     - 4
     - 3
     - 14
     - 12
     - 36
     - 4
   * - ``u_oh_proc.mf_next_start -> u_gmp``
     - D2(u_port{p}) to CORE
     - 0
     - 16
     - 24
     - 40
     - 16
     - 12
     - 0
     - 4
     - 64
     - 16
     - 40
     - 0
   * - ``u_oh_proc.mf_next_start -> u_slot_map``
     - D2(u_port{p}) to CORE
     - 0
     - 16
     - 24
     - 40
     - 16
     - 12
     - 0
     - 4
     - 64
     - 16
     - 40
     - 0
   * - ``u_oh_proc.mfas_locked -> u_port_regs``
     - D2(u_port{p}) to CORE
     - 36
     - 4
     - 4
     - 4
     - 4
     - 6
     - 4
     - 1
     - 4
     - 4
     - 20
     - 4
   * - ``u_oh_proc.msi_mismatch_event -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_oh_proc.msi_mismatch_slot -> u_port_regs``
     - D2(u_port{p}) to CORE
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_oh_proc.pm_errors -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 42
     - 0
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_oh_proc.pt_mismatch_event -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_oh_proc.pt_received -> u_port_regs``
     - D2(u_port{p}) to CORE
     - 0
     - 0
     - 4
     - 4
     - 0
     - 0
     - 0
     - 0
     - 4
     - 0
     - 0
     - 0
   * - ``u_oh_proc.sm_errors -> u_oh_proc``
     - D2(u_port{p}) to CORE
     - 48
     - 0
     - 5
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``u_oh_port.active -> u_oh_port``
     - D4(u_port{p}) to CORE
     - 240
     - 144
     - 776
     - 2056
     - 176
     - 246
     - 194
     - 60
     - 3976
     - 160
     - 384
     - 71
   * - ``u_oh_port.word_index -> u_oh_port``
     - D4(u_port{p}) to CORE
     - 1920
     - 1152
     - 6208
     - 16448
     - 1408
     - 1968
     - 1552
     - 480
     - 31808
     - 1280
     - 3072
     - 573
   * - ``u_ring_bridge.held_address -> u_ring_bridge``
     - RING to CORE
     - 119
     - 385
     - 351
     - 279
     - 323
     - 465
     - 121
     - 129
     - 339
     - 414
     - 87
     - 67
   * - ``u_ring_bridge.held_wdata -> u_ring_bridge``
     - RING to CORE
     - 9
     - 231
     - 235
     - 72
     - 323
     - 17
     - 53
     - 162
     - 76
     - 334
     - 44
     - 58
   * - ``u_ring_bridge.held_write -> u_ring_bridge``
     - RING to CORE
     - 9
     - 2
     - 7
     - 35
     - 0
     - 3
     - 50
     - 79
     - 57
     - 5
     - 17
     - 55
   * - ``u_ring_bridge.request_level -> u_ring_bridge.u_sync_request``
     - RING to CORE
     - 256
     - 772
     - 710
     - 560
     - 648
     - 936
     - 390
     - 360
     - 680
     - 836
     - 176
     - 228

Twelve of the 183 instances present no change in any run, in either order.
Only the multiframe run makes the PT and MSI compares fail, in port 1 for PT
and in port 2 for MSI, so ``expected_pt`` (row 8) and the crossings of rows
19, 20 and 34 are exercised in one partition each. The four
partitions are instances of one module.

Order of a shared edge
----------------------

Every CLK_D2 and CLK_D4 edge is a CORE edge. A flop on CORE that reads a
divided flop takes the value from before the edge in either order, so no
crossing from D2 or D4 to CORE depends on the order. A divided flop that reads
a CORE register which moves on the same edge takes the new value in the RTL's
order and the old one in silicon's. The table lists the crossings from CORE
in which that was seen, with the changes made on a divided edge and the
edges at which the RTL's order took them at once (all twelve runs).

.. list-table:: Crossings from CORE whose source moves on the divided edge
   :header-rows: 1
   :widths: 6 30 12 12 40

   * - Row
     - Source
     - On the edge
     - Taken at once (RTL order)
     - Reading
   * - 1, 12, 40
     - ``divided_reset``, ``port_divided_reset[p]``
     - 128, 72, 138
     - 128, 0, 4
     - Silicon enters and leaves the divided reset one divided edge later.
       Safe for the release, which keeps the D2 and D4 logic in reset for
       three CLK_D4 edges where two are needed. At the assertion, see the
       first item of the next section.
   * - 2, 3, 5, 6, 14
     - ``bip_parity``, ``bip_seq``, ``oh_frame``, ``oh_frame_seq``
     - 1,562, 1,597, 8,452, 1,645 (D2), 1,184 (D4)
     - 1,562, 1,597, 1,619, 1,645, 1,184
     - The sequence bits toggled on a CLK_D2 edge in 1,597 of 4,241 frames
       (every frame of the framing run). Silicon takes the block one divided
       period later. Safe
       in both orders, because the block and the parity stay whole for at
       least 255 CORE cycles and the toggle is compared with its own divided
       copy. The overhead stream starts 4 CORE cycles later at ``oh{p}_data``,
       and the overhead run passed in both orders.
   * - 4, 13
     - ``frm_in_frame``
     - 71 (D2), 13 (D4)
     - 71, 0
     - A level, taken together with ``oh_frame_seq`` from CORE registers
       that move on the same edge, so both orders see a consistent pair.
       The LOF timer starts one D2 cycle later in silicon.
   * - 7
     - ``changed_hold``
     - 38
     - 2
     - The hold of a synchronized tributary lasts until the decoder has
       cleared ``cm_synchronized``, which serves either order. The hold of a
       tributary that is already not synchronized ends at the next CORE edge,
       so the decoder takes it only when that edge pair straddles a CLK_D2
       edge in the order simulated (the counters run has one hold that no
       CLK_D2 edge read in silicon's order). There is nothing to clear then,
       and the frame timing keeps a JC decode of that tributary far from the
       table copy (design review R37, smallest spacing seen 123 CLK_D2
       cycles).
   * - 10
     - ``trib_enable_q``
     - 44
     - 6
     - A ring write on a divided edge takes effect one CLK_D2 edge later in
       silicon, as if written one CORE cycle later. Safe, the level is held
       for at least a ring frame.
   * - 11
     - ``slot_table_active``
     - 31
     - 0
     - The table copy fell on a CLK_D2 edge 31 times, never on an edge at
       which the decoder read the table. Safe by the frame timing.
   * - 8, 9, 37
     - ``expected_pt``, ``lof_time``, ``entry``
     - 0, 0, 87,363
     - 0, 0, 41,572
     - The entries move on CLK_D2 edges, but the head entry only while
       ``head_valid`` is low, so the egress does not load it then. Safe in
       both orders.
   * - 38, 39
     - ``head_valid``, ``read_pointer``
     - 0, 0
     - 0, 0
     - Never moved on a CLK_D2 edge in 173,698 and 189,705 changes, as the
       design intends (``d2_enable`` and ``d2_after``).

No crossing uses form 2, so no hold ends on ``dX_enable`` at the divided
edge that takes it. There is no transfer between CLK_D2 and CLK_D4, so no D2
to D4 transfer on a shared edge.

Findings
--------

* A port reset that is asserted on a CLK_D2 edge reaches the top's egress one
  CLK_D2 edge later in silicon than in the RTL's order. If ``eg{p}_ready``
  is high, or ``eg{p}_valid`` low, and a word waits at the queue head at
  that edge, the egress loads it in silicon and presents it with
  ``eg{p}_valid`` high for one CLK_D2 cycle, so the analyzer can take one
  word more than the RTL simulation shows. That
  word moves at the edge at which the egress takes its reset, so
  ``READ_COUNT`` does not count it (a word that moves at that edge is not
  counted in either order). No run aims at this case. The resets run holds
  ``eg{p}_ready`` low across each ``PORT_RESET``, so the egress cannot load
  a word at the reset's edge, and the monitor does not watch ``eg_data``, so
  it cannot show whether another run met the case. The port reset test
  (run record Port reset against the egress handshake) aims at it: the
  uncounted word moves in both orders, so it is not a matter of order, and
  it is design review R39, open.
* Ten crossings follow no rule of the specification: D2 levels that CORE
  reads directly (``cm_next``, ``mf_locked``, ``mf_next_start``) and the D2
  status levels behind the partition registers (``lof``, ``mfas_locked``,
  ``mf_locked``, ``pt_received``, ``msi_mismatch_slot``). Each is safe by
  reading: CORE takes the value from before the edge in either order, and no
  reader counts or detects an edge of the level, ``mf_next_start`` being
  taken once per frame with ``dmx_frame_first``. The specification's
  crossing section now states this as its third form.
* The specification's crossing section does not name the divided resets
  (rows 1, 12 and 40), the load of ``oh_data`` with ``d4_enable`` (rows 35
  and 36), or the ``d2_after`` pop of the egress (rows 41 and 42). Each is
  stated in its own section (Resets, Overhead port, Buffers and egress), and
  the crossing section now names the divided resets and the load with
  ``dX_enable`` among its forms.
* The release 1.1 text says that ``changed_hold`` ends after the decoder has
  taken the loss in either order. That holds for a synchronized tributary.
  For one that is not, the hold is one CORE cycle long, as described above.
  The specification now says so.

Not covered
-----------

The runs are RTL simulations. Silicon's order comes from the clock model,
not from delays of the routed netlists. Crossings at the block's pins, the
scan shift mode and the asynchronous ``rst_n`` are outside the generator's
view. A change presented across a crossing shows that a run exercised it,
not that the destination took it; whether a destination was enabled at that
edge is read from the RTL only.

The counts come from ``make crossings`` on the release 1.1 sources at commit
ee37544, in which every one of the 24 runs passed.
