==================================
Hase-GBX ECO 1: memory BIST change
==================================

1 Reason
========

Release 1.0 tests every memory with two passes. The first writes 5555... to
even rows and AAAA... to odd rows and reads everything back, and the second
does the same inverted. Two faults that production test must find pass it:

- an address decoder fault that joins two rows of equal parity, since both
  rows are written the same word in both passes;
- a cell that cannot make one of its two transitions, since each cell makes
  one transition in a run, from the first pass's word to its inverse.

The memory BIST check on the final netlists injects these faults into one
64x64 and one 128x64 memory at each level and shows which of them escape.
That run is the failing case of this ECO.

2 Algorithms
============

The algorithms are those of the Hase-GBX specification, section 8.3. The
partition's ``lane_bist`` runs 14 write-all and read-all passes whose words
are 5555... inverted by one row address bit, each bit taken true and
inverted, with every second pass written in descending order. The top's
``mbist_ctrl`` runs a three-element march (MATS++) with one background word
on the deskew memories. Both keep
the two data words 5555... and AAAA..., the memory wrappers, the BIST
multiplexers, the comparators in ``deskew``, the request and acknowledge
handshake of the partition and the register map. Only the sequencers and
the expected-word logic change.

3 RTL change
============

The change is a patch against the released RTL and touches two modules.

============ ======================================= ============================
Module       Registers                               Change
============ ======================================= ============================
lane_bist    ``inverse_q`` 1 bit to 8 bits           bit 0 is the pass's own
                                                     inversion, bits 7 to 1 select
                                                     the row bit that inverts the
                                                     word
lane_bist    ``line_inverse_q`` 1 bit to 7 bits      bits 6 to 0 of ``inverse_q``,
                                                     taken at a new request
lane_bist    ``row_q``, ``pattern_q``,               count down in descending
             ``buffer_write_q``, ``state_q``,        passes, next word from the
             ``expect_odd_q``,                       selected row bit, 14 passes
             ``line_expect_odd_q`` and the           before DONE
             write, read and request flags
mbist_ctrl   ``inverse_pass_q`` removed,             march elements: write all,
             ``step_q`` 2 bits added                 ascending read and write,
                                                     descending read, write, read
mbist_ctrl   ``state_q``                             state DOWN added with the
                                                     last code, so the released
                                                     codes of the others stay
============ ======================================= ============================

The new crossing data is ``inverse_q[6:0]`` to ``line_inverse_q``. Both keep
the names that the released constraints bound by ``set_max_delay`` and the
sign-off settings list as a qualified crossing. ``inverse_q`` returns to the
first pass whenever ``bist_start`` is low and otherwise changes only in the
WAIT state, after the line checker's acknowledge has matched the request.
The next request toggles 128 host cycles later at the end of the write
phase, so the value is settled long before it is taken. A test starts only
once the acknowledge matches the request, so that a line checker stopped in
mid-read by a host reset or a closed gate answers before the first pass.

The bench patch checks the new duration and adds runs with joined rows and
transition faults. The memory models gain those fault kinds in a patch of
their own, so that the failing case can run on the released design.

4 Netlist change
================

Every output of both modules is a register, so the logic of the rest of
each level does not change. The patched RTL is synthesized with the
release's script. For each register of the changed module, the fan-in cone
in the new synthesis is compared with the released synthesis, first by
structure and then by simulation over random register values. Cones that
are only restructured keep their routed logic. The others are copied gate
for gate under new names, with their leaves joined to the routed nets.
Removed registers are deleted, added ones take the clock leaf and scan
enable net of a kept register of the same clock in the same module and
follow it in its scan chain, and logic that nothing reads any more is
removed.

The registers widened from one bit keep their names with an index, so each
counts as one register removed and its bits as registers added. Added
registers keep the names that the new synthesis gives them, so that the
equivalence checks pair them with the RTL. The table gives the edits of the
final RTL, after the changes that the review of this plan led to.

============ ========== ======== ========= ======= ============================
Level        Cones      Added    Removed   Logic   Scan chains
             rebuilt    regs     regs      cells
============ ========== ======== ========= ======= ============================
hase_lane    33         15       2         224     host chain 1 and line chain 2
                                                   grow by 7 and 6
hase_gbx     21         2        1         122     host chain 17 grows by 1
============ ========== ======== ========= ======= ============================

5 Layout
========

Each level's ECO starts from its released routed database, which make
rebuilds from the frozen inputs. The partition is done first, and its views
are written again before the top's ECO reads them. The steps are:

#. remove the filler cells and apply the netlist edits;
#. place new cells at the mean position of the cells they connect to, and
   legalize them with every existing cell locked;
#. route the changed nets incrementally, then repair setup, hold, slew and
   capacitance in both modes and route what the repair changed;
#. put filler cells back and write the database, netlist, DEF and GDS.

Each level has its own sign-off configuration with the released limits, a
[frozen] table that keeps the pins, pin order, outline and the placement of
every cell that the ECO does not remove, and goals on cells added, removed
and moved and nets rerouted, set from the netlist edits before the run.

6 Checks
========

- The patched bench passes every run on the patched RTL, and its fault runs
  fail on the released RTL.
- Sign-off's equivalence checks prove the ECO'd netlist equal to the patched
  RTL's synthesis and to the patched RTL.
- The memory BIST check on the ECO'd final netlists catches every injected
  fault class in every run, and the fault-free run passes.
- Scan shift through every chain with the new lengths, four-state power-on,
  flat timing, flat IR, power and activity, counts and floorplan targets run
  on the ECO'd layouts.
