Clock insertion and skew against the clock-tree targets
=======================================================

The Fornjot-OFA specification bounds the clock trees at SS (sections Clock tree, Clocks and modes
and Dividers): 350 ps of insertion from a partition's own ``clk_core`` pin to its CLK_CORE registers
and 420 ps to its CLK_D2 and CLK_D4 registers through the divider, 595 ps and 714 ps from the
block's ``clk_core`` pin, 80 ps of skew within a partition and 100 ps across the hierarchy. The flat
clock check held only the block figures and the hierarchy skew, so a partition whose own tree ran
late or spread could pass. Two checks now cover the partition figures, at SS and at FF.

Checks
------

``make partition-clocks`` opens the routed partition database with the parasitics of its views, its
functional constraints and the libraries of one corner, SS and then FF, with propagated clocks. For
the CLK_CORE registers and SRAM clock pins (the partition has none) and for the CLK_D2 and CLK_D4
registers it takes the latest arrival, the late arrival with the constraints' derate, from
``clk_core``. The divider flops ``d2_high`` and ``d4_high`` are the roots of the divided trees and
are left out as sinks, as in the flat check. A register is sorted by the clock that reaches its
pin, because the timer counts every divided-clock register among the CLK_CORE registers as well.
The report is ``build/partition/clocks.txt``. The check runs on every call and remakes none of its
inputs.

``make flat-clocks`` now also takes the skew within each of the four partition copies, over all its
CLK_CORE, CLK_D2 and CLK_D4 registers, with the latency definition that the hierarchy skew uses
(midway between the early and the late arrival, divider flops left out).

Each check fails with the limit and the register that breaks it. It also fails when a loaded net has
no parasitics, when a register has no arrival, when a tree has no registers, or when a session
stops, and it exits non-zero at the end of both corners.

The arrival in the partition includes the driving cell that its constraints place on ``clk_core``
(12.0 ps late at SS), so the partition figures read slightly high.

Results
-------

Both checks pass on the released layouts. Figures in ps, latest arrivals for insertion.

=========================================  =====  =====  =====
Figure                                     Limit  SS     FF
=========================================  =====  =====  =====
Insertion from the partition pin, direct   350    237.1  141.2
Insertion from the partition pin, divided  420    255.8  147.1
Insertion from the block pin, direct       595    453.0  276.1
Insertion from the block pin, divided      714    456.9  270.0
Skew within each partition                 80     41.9   26.5
Skew over the hierarchy                    100    82.8   50.9
=========================================  =====  =====  =====

The four partition copies give the same skew to 0.1 ps. The registers that set each figure are
listed below. The earliest register of a partition is a CLK_D4 register, whose tree hangs nearest
the root.

=========================================  ==========================================================
Figure                                     Registers
=========================================  ==========================================================
Partition pin, direct                      ``u_slot_map.slot_table_active[27]$_SDFFE_PP0P_`` (SS, FF)
Partition pin, divided                     ``u_oh_proc.pm_bip_received[3]$_DFFE_PP_`` (SS),
                                           ``u_oh_proc.parity_count[1]$_SDFFE_PP0P_`` (FF)
Block pin, direct                          ``u_buffer_read2.entry[3][224]$_DFFE_PP_`` (SS),
                                           ``u_buffer_read2.entry[3][136]$_DFFE_PP_`` (FF)
Block pin, divided                         ``u_port2/u_oh_proc.pm_bip_received[3]$_DFFE_PP_`` (SS),
                                           ``u_port2/u_oh_proc.parity_count[1]$_SDFFE_PP0P_`` (FF)
Within a partition                         ``u_oh_port.frame_seq_seen$_DFF_P_`` to the divided
                                           register above, in each copy
Over the hierarchy                         ``u_sram_p0_b1_hi.u_ram`` to
                                           ``u_port2/u_oh_proc.pm_bip_received[3]$_DFFE_PP_`` (SS),
                                           ``u_sram_p0_b1_hi.u_ram`` to
                                           ``u_buffer_read2.entry[3][136]$_DFFE_PP_`` (FF)
=========================================  ==========================================================

From the partition report::

   SS tree      sinks      min     mean      max   latest  limit  register
   SS direct     4890    209.3    214.1    220.3    237.1    350  u_slot_map.slot_table_active[27]$_SDFFE_PP0P_
   SS divided     301    194.8    232.0    236.7    255.8    420  u_oh_proc.pm_bip_received[3]$_DFFE_PP_

and from the flat report::

   SS level    registers   skew  limit  earliest, latest
   SS u_port0       5191   41.9     80  u_port0/u_oh_port.frame_seq_seen$_DFF_P_ (373.0), u_port0/u_oh_proc.pm_bip_received[3]$_DFFE_PP_ (414.9)

The hierarchy skew at SS, 82.8 ps, is the closest figure to its limit. It runs from an SRAM clock
pin, which leads on purpose, to a divided register of a partition.

Fault trials
------------

``tests/faults/slow_clock_leaf.tcl`` adds 20 kohm to the wire from the buffer of one CLK_CORE leaf
of the partition (``clknet_leaf_2_clk_core``, 32 registers) in both SPEF files of the partition's
views, as a failed via would, and removes the flat clock report so that it is made again. It ran in
a copy of the project with the build files that the checks read. Both checks failed::

   SS fault: direct insertion 499.9 ps over 350 ps at u_port_regs.slot_table_shadow[320]$_SDFFE_PP0P_ (32 registers over)
   FF fault: direct insertion 439.7 ps over 350 ps at u_port_regs.slot_table_shadow[320]$_SDFFE_PP0P_ (32 registers over)

   SS fault: u_port0 skew 250.3 ps over 80 ps from u_port0/u_oh_port.frame_seq_seen$_DFF_P_ to u_port0/u_port_regs.slot_table_shadow[320]$_SDFFE_PP0P_
   FF fault: u_port0 skew 283.1 ps over 80 ps from u_port0/u_oh_port.frame_seq_seen$_DFF_P_ to u_port0/u_port_regs.slot_table_shadow[320]$_SDFFE_PP0P_

The flat check gave the same skew fault for each copy, and also failed the block insertion at SS
(688.7 ps over 595 ps for ``u_port0``) and the hierarchy skew (291.1 ps at SS, 301.8 ps at FF). A
first trial with 10 kohm failed the partition check at SS only (361.0 ps) and the skew within each
partition at both corners (131.2 and 146.7 ps), while every block insertion still passed (549.9 ps
at most), which is the case that the new checks were added for.

Commands
--------

All runs used 4 threads (``THREADS=4``).

===============================================================================  ==================
Command                                                                          Time
===============================================================================  ==================
``make partition-clocks``                                                        2.6 s, two corners
``make -o TOP.odb -o TOP_SS.spef -o TOP_FF.spef -o PORT.odb flat-clocks``        12 s, two corners
``tclsh tests/faults/slow_clock_leaf.tcl`` (in the copy)                         4.6 s
===============================================================================  ==================

``TOP`` and ``PORT`` stand for the absolute paths of ``build/ofa_top/final/ofa_top`` and
``build/ofa_port/final/ofa_port``. The flat report's rule reaches back to synthesis through the
stage stamps, so the released layouts were held as up to date with ``-o``. In the copy, which holds
no intermediate stage results, the flat check ran as ``make BUILD=build -o`` with the same four files
given by relative path.

The flat report's rule does not list the partition's SPEF files, and a failing run leaves its report
in place, so that a second ``make flat-clocks`` would pass without timing anything. The fault script
removes the report for that reason. The 50 ps between the lane registers at the partition boundary
and the 40 ps lead of the SRAM clock pins are not checked here.
