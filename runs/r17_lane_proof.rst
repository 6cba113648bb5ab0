.. ===========================================================================
.. r17_lane_proof.rst : full equivalence proof of r17's routed netlist
.. ===========================================================================

=============================================
r17: Equivalence Proof of the Routed Netlist
=============================================

1. Sign-off's RTL Comparison
============================

Sign-off's rtl check compares the final netlist of r17 with the RTL
register by register. It passed with a note, because 553 of its 25,668
compare points were not proved and rest on random runs.

.. code-block:: text

   outputs    44 of 44 outputs proved equal to the RTL
   registers  7023 of 7576 registers' next states proved equal to the RTL
   macros     2896 of 2896 macro inputs proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note       not a full proof: 553 of 25668 compare points rest on 20000 random
              cycles (u_gather.g_lane[0].u_lane.g_back[0].sum_shifted[10], ...)

Every open point is the next state of a register that is loaded with a sum,
a product or a wide multiplexer. The points of
``build/signoff/nde/rtl/points.txt`` fall into the groups of the following
table.

================================================  ======  ==========================================
Registers                                         Points  Next state
================================================  ======  ==========================================
``u_gather.g_row[*].g_segment[*].g_slot[*]``      239     own pixel plus four shares (``nde_comp``),
``.entry_a``, ``.entry_b``                                bits 5 to 10
``u_gather.g_lane[*].u_lane.candidate_2``         119     7 times the level sum less 7 times a level
``u_gather.g_lane[*].u_lane.carry_store``         44      candidate plus 7 times the carry, over 16
``u_gather.g_lane[*].u_lane.g_back[0]``           26      5, 3 and 1 times three errors, over 16,
``.sum_shifted``                                          bits 4 to 11
``u_interp.u_pitch_mult``, ``u_distance_mult``    86      signed value times one byte (``nde_mult``)
``u_interp.remaining``                            33      36-bit sum of products and pitch terms
``u_headout.head_data``                           6       read of the 256-entry head FIFO
================================================  ======  ==========================================

The check closes its points by SAT sweeping with a limit of 3,000 conflicts
for each (``abc.log.cmd`` in the same folder). Synthesis builds its own
adders and multipliers, so the upper bits of a sum share almost no inner
nets with the RTL's expression, and each such bit is left as one whole
adder cone for the solver. The sweep of r17 did not finish. Its ``abc.log``
and ``abc.cases`` are empty and ``abc.rest.aig`` was never written, where
the same step of the equiv check (routed against synthesized netlist, every
point proved) wrote all three. The check then left the 553 points to its
random runs, as it does by design for a restructured sum.

2. Proofs of the Project
========================

The project's equivalence tool (tools/README.rst) proves a netlist against
a reference written from the RTL. The claim is sequential. From any
power-up state of the netlist, every cycle at the 44 outputs and at the
2,896 input pins of the ten SRAM macros matches a run of the RTL, with
``scan_en`` held at 0 and the scan outputs taken off both sides. Registers
are paired by name or by behaviour, their next states are compared, and
the tool's own checker replays the certificate of the proof. Only exit 0
counts as a pass.

``make equivalence`` proves the placed netlist (3_place), and the new
target ``make equivalence-final`` proves the routed netlist of the final
database (6_final) against the RTL directly. Between the two, layout adds
4,784 cells (4,132 buffers, 483 inverters, 166 delay cells and 3 antenna
diodes), removes 1,453 and resizes 2,324, and all of these are inside the
routed proof. Fill cells have no signal pins and are left out of the
proof's netlist.

The runs were made in the working build after ``make final THREADS=4``,
whose 3_place.odb, 6_final.odb, 6_final.v and 6_final.def are byte for
byte those of r17, so they hold for r17. Every run used 4 threads and a
wall budget of 1,800 s. The following table lists them, where the
synthesis stages are hints for the search.

================================  ========================  =================  ====  =====
Command                           Netlist                   Reference          Exit  Wall
================================  ========================  =================  ====  =====
``make equivalence``              3_place                   RTL, with the      0     38 s
                                                            synthesis stages
``make equivalence-final``        6_final                   RTL                0     11 s
first try, by hand                6_final with fill cells   RTL, with the      0     40 s
                                                            synthesis stages
``make equivalence-final-case``   6_final, one gate of      RTL                1     273 s
                                  lane 0's sum changed
by hand                           3_place, the same gate    RTL, with the      1     315 s
                                  changed                   synthesis stages
================================  ========================  =================  ====  =====

``make equivalence`` was run with a copy of its job that sets 4 threads in
place of 8 (``PLACED_PROOF_JOB`` on the command line). The tool's lines of
each run are kept in ``tools/logs/r17_lane_proof.txt``.

3. Coverage of the Open Points
==============================

All 553 registers of sign-off's list keep their RTL names in the routed
netlist, each as one scan flip-flop, as the synthesis register record also
shows (553 of 553 kept), so the proof can pair them by name. Neither passing
proof takes a lemma on trust, and the tool reports nothing open for either.
The synthesis stages given to the placed proof are only a guide that the
tool does not believe. Its search through them stopped with 43 points
undecided (``u_regs.hold_addr`` first), and the routed proof passed without
them.

The bad case ``tests/cases/equiv_final_sum_gate.tcl`` changes the NAND2
nearest to the D pin of lane 0's ``sum_shifted[6]`` (``_44020_``) into a
NOR2 in a copy of the routed netlist. The proof failed with exit 1. It named
the next states of ``sum_shifted[5]`` to ``[11]`` of lane 0 as differing,
the changed gate as the suspect, and the error-row memory's write data pin
``B_DIN[6]`` as the port that differs. The same change in the placed netlist
failed the placed job in the same way. This shows that the lane's sum is
compared by the proof and not taken on structure alone.

The table below sets sign-off's figures against the project's proofs.

=============================  ============================  ==========================
Figure                         Sign-off rtl check            Project's proofs
=============================  ============================  ==========================
Netlist                        final                         placed and final
Outputs and macro pins         44 and 2,896 proved           44 and 2,896 proved
Register next states           7,023 of 7,576 proved         paired, none open
Points on random cycles        553                           0
=============================  ============================  ==========================

4. Left Unchecked
=================

* Sign-off's note stands. Its rtl check still leaves the 553 points to
  random runs, and the project does not change that check.
* The proofs compare the functional mode alone, with ``scan_en`` at 0. Shift
  mode is covered by the scan flush simulation.
* The RTL may power up in whatever state serves the proof, so behaviour from
  reset with unknown state rests on the four-state reset simulation.
* Glitches on clocks and resets and the three clock crossings are not looked
  at by the proofs. They are left to sign-off's crossing checks.
* The SRAM macros are compared at their pins. Their contents are not
  modelled.
* When asked to pair every register one to one, the placed proof gave no
  answer (exit 2), because four unread bits of ``u_gather.arrive_count``
  (6 to 9), which synthesis removed, have no partner. The project's claim is
  therefore the sequential one of section 2.
* ``make equivalence`` was not run with its own 8 threads, and neither
  ``make ci`` nor ``make signoff`` was run after the change.
