Release 1.0.1
=============

Release 1.0.1 adds two clock checks and brings the size and clock figures to the specification's
terms. It changes no input of the layout. ``make signoff`` ran in a fresh clone of commit 38016cf
with an empty build folder, on 8 threads, and ended with status 0 after 36 minutes. It rebuilt every
level from the RTL, ran the hand-off and its constraint checks, the sign-off command on each level
and every project check, the new ones included.

Layouts
-------

The synthesized netlists, routed netlists and DEF files of both levels are byte for byte those of
the clean run of release 1.0 (commit e9bbda7, ``runs/signoff_freeze.rst``), by their SHA-256 sums:

================================  ============
File                              SHA-256
================================  ============
``ofa_port`` synthesized netlist  ca2f90362026
``ofa_port`` routed netlist       f93f57b76674
``ofa_port`` DEF                  3a08de49f29b
``ofa_top`` synthesized netlist   a3540356228b
``ofa_top`` routed netlist        56f53839d72f
``ofa_top`` DEF                   ba843c0437a2
================================  ============

Sign-off
--------

Each level's configuration now lists the fault trial of its clock check, so the command's
``faults`` check ran where it was not applicable before::

   SIGNOFF PASS ofa_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS ofa_top: 31 passed; not applicable: frozen, antenna, rebuilt

The command's figures equal those of release 1.0: setup +49.3 and +57.5 ps, hold +11.1 and
+6.1 ps, 25,495 and 36,344 synthesized cells, cell areas of 4,154.0 and 9,380.8 um2.

Project checks
--------------

All 64 simulations of the run passed (divider, four-state, write latency at ``N_TRIB`` 4, 8 and 12,
scan shift of 5,193 and 12,309 flops), as did the floorplan and scan checks of both levels, the
SLVT share (1.55% over the block) and flat timing (+37.9 ps of setup at SS and +10.1 ps of hold at FF,
no failing endpoint). The clock checks gave, in ps, with insertion as the latest arrival:

=========================================  =====  =====  =====
Figure                                     Limit  SS     FF
=========================================  =====  =====  =====
Insertion from the partition pin, direct   350    237.1  141.2
Insertion from the partition pin, divided  420    255.8  147.1
Insertion from the block pin, direct       595    453.0  276.1
Insertion from the block pin, divided      714    456.9  270.0
Skew within each partition                 80     41.9   26.5
Skew over both levels                      100    82.8   50.9
=========================================  =====  =====  =====

From ``make partition-clocks``::

   SS tree      sinks      min     mean      max   latest  limit  register
   SS direct     4890    209.3    214.1    220.3    237.1    350  u_slot_map.slot_table_active[27]$_SDFFE_PP0P_
   SS divided     301    194.8    232.0    236.7    255.8    420  u_oh_proc.pm_bip_received[3]$_DFFE_PP_

``runs/clock_targets.rst`` describes both checks and their fault trial.

Release runs
------------

On the same build, the sign-off command's release run passed at both levels::

   signoff run signoff/ofa_port.toml --release
   SIGNOFF PASS ofa_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   signoff run signoff/ofa_top.toml --release
   SIGNOFF PASS ofa_top: 31 passed; not applicable: frozen, antenna, rebuilt
