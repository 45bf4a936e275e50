Watzmann-SIC release 1.3 ECO plan
=================================

Release 1.3 adds ``STICKY.clip`` and revision 02 of ``ID`` (*Watzmann-SIC
interface*, section "Registers") to the routed release 1.2 top as a change
of the metal and via layers alone. Every gate and flip-flop of the change is
a spare cell of release 1.2, and no cell is added, moved, removed or
resized. This plan gives the cells, the nets they tap, the clocks and
resets, the timing and the way antennas are met. Its figures come from the
plan run of the ECO stage (``make eco-plan``): the stage's edits on the
release 1.2 final database, timed on placement estimates of every net. The
routed figures are in the run record, section "Release 1.3".

The RTL
-------

Each bank registers a clip flag beside its sum register (E5). The flag is
the update decode of E4 (valid, operation ``UPDATE``) and the overflow of
either half of the saturating add, and is high for the one E5 cycle of a
clipping update. The top ORs the eight flags into ``STICKY.clip`` in the
same cycle, so a read decoded one cycle after E5 sees the bit. The path
from a bank's flag to the register block is one cycle long and crosses up
to 1.8 mm of die, which leaves more than 4 ns at the slow corner, so no
pipeline register is needed. An ID read flips read data bits 0 and 1.

Where the logic taps the design
-------------------------------

Synthesis keeps register names but not the names of the nets between
them, so the nets are found by function: ``scripts/eco_nets.py`` simulates
the routed netlist on random patterns (biased to register addresses and to
sums near the range's edges) and lists every net whose response equals a
role's function or its complement. For each role the stage takes the
candidate of the polarity it needs that has fewer than 8 loads (the kit's
fanout limit) and a pin nearest the spare cluster, so that the new branch
is short. The match only proposes a net; the equivalence check of the ECO
netlist against the resynthesized RTL proves it.

=======================  ==========================================================  ===============
role                     function                                                    used as
=======================  ==========================================================  ===============
bank valid, update       E4 register ``s4_valid``; ``s4_op`` decoded as ``UPDATE``   high
bank clip I, clip Q      the saturating add's select of one half: the overflow, or   low
                         the overflow or any operation but an update
access, read             register block state ``ACCESS``; neither write nor stale    high
hit_sticky               held address equals 0x014                                   high
id_read                  ``ACCESS``, read, not stale, address 0x000                  low
sticky_write             ``ACCESS``, write, not stale, address 0x014                 high, inverted
write data bit 3         held write data bit 3                                       high
=======================  ==========================================================  ===============

The clip taps sit on the one-cycle read-add-write loop: each adds one input
of an a21oi_1 (about 3 fF) and a branch from the net's nearest pin to the
spare. The table gives that distance, centre to centre, for each tap, and
the net's loads after the change.

====  =======================  =======================  ==================  ==================
bank  clip I net               clip Q net               valid, update       clock leaf, reset
====  =======================  =======================  ==================  ==================
0     85 um, 3 loads           101 um, 5                14 um, 68 um        62 um, 18 um
1     82 um, 4                 94 um, 7                 52 um, 52 um        34 um, 48 um
2     95 um, 8                 76 um, 4                 13 um, 27 um        159 um, 10 um
3     38 um, 8                 70 um, 8                 71 um, 58 um        59 um, 67 um
4     238 um, 8                13 um, 6                 62 um, 112 um       30 um, 56 um
5     68 um, 8                 96 um, 8                 44 um, 44 um        91 um, 78 um
6     97 um, 6                 179 um, 5                80 um, 132 um       229 um, 97 um
7     102 um, 7                57 um, 8                 43 um, 77 um        36 um, 30 um
====  =======================  =======================  ==================  ==================

Bank 4's clip I and bank 6's clip Q have no candidate nearer their cluster
with room for a load, so they carry the longest branches (238 and 179 um).
On placement estimates the loop's worst setup slack at the slow corner goes
from +1.12 ns to +1.05 ns, and from +5.32 ns to +5.31 ns at the fast
corner.

In the register block the taps are the access term (4 um from cluster c33)
and the read term (197 um), ``hit_sticky`` (227 um), the old next states of
read data bits 0, 1 and 3 (69, 126 and 111 um, each the only load of its
net), ``id_read`` (92 and 3 um), the inverted ``sticky_write`` (29 um) and
write data bit 3 (24 um).

Spares
------

Each bank takes the cluster nearest its E4 valid register, the register
block the cluster nearest ``STICKY``, and the read data mux the cluster
nearest read data bit 3. The south row's two pairs meet in the cluster
nearest the middle of banks 5 and 6, whose buffer drives the run across the
bank block.

==================  =========================  ==========================================================
cluster             cells                      function
==================  =========================  ==========================================================
c09, c25, c43, c61  nand2, a21oi, dfrbp, inv   banks 0 to 3: update decode, clip term, flag, run driver
c06, c26, c44, c60  nand2, a21oi, dfrbp, inv   banks 4 to 7, the same
c25, c43, c26, c44  second nand2               OR of banks 0 and 1, 3 and 2, 4 and 5, 7 and 6
c36                 nor2, nand2                OR of the north pairs; OR of all eight
c34                 nor2, buf                  OR of the south pairs, and the run to c36
c36                 inv, nand2, a21oi, inv,    ``STICKY.clip``: clear term, set-wins next state, register
                    dfrbp
c33                 nand2, nand2, nor2, mux2   read data bit 3 of a ``STICKY`` read
c36, c33            xnor2, xnor2               read data bits 0 and 1 of an ``ID`` read
==================  =========================  ==========================================================

In all the change takes 51 spare cells from 11 of the 68 clusters, 9 of
them flip-flops. The longest runs are the flags of banks 4, 7, 3 and 0 to
their pair gates (874, 836, 792 and 728 um, each driven by an inv_2) and
the south run from c34 to c36 (774 um, buf_2). The stage writes every
connection with the distance to the nearest and the farthest other pin of
its net to ``reports/eco_edits.tsv``, and the cells by cluster to
``reports/eco_spares.tsv``.

Clocks and resets
-----------------

Each bank's flag is clocked by a leaf of that bank's gated clock, the one
nearest its cluster that drives fewer than 8 registers (most leaves hold 8),
and reset by the core reset net of one of the bank's E2 to E5 valid
registers. The flag is a one-cycle pulse: the bank's clock gate stays open
while ``sum_write`` is high, which it is in the flag's E5 cycle, so the next
edge clears it. ``STICKY.clip`` takes a leaf of the register block's
ungated core clock and the reset net of ``STICKY``'s other bits.

No new flop is on a scan chain. The eight flags and ``STICKY.clip`` stay
off the chains, and the scan check lists each by name with its reason
(``eco/offchain_flops.tsv``). Scan patterns therefore neither set nor read
them, and read data bit 3 of the register block captures a value through
the ``STICKY.clip`` term that scan does not control. The new logic is not
covered by scan test.

Timing
------

On placement estimates, worst slack of each kind of endpoint:

=======================================  ===========  ===========  ===========  ===========
endpoint                                 setup, slow  hold, slow   setup, fast  hold, fast
=======================================  ===========  ===========  ===========  ===========
bank clip flags, D (through the adder)   +1.38 ns     +0.52 ns     +5.45 ns     +0.18 ns
``STICKY.clip``, D                       +4.34 ns     +0.71 ns     +6.68 ns     +0.25 ns
read data bits 0, 1, 3, D                +2.22 ns     +0.87 ns     +5.62 ns     +0.37 ns
the nine new flops, reset recovery and   +3.08 ns     +2.35 ns     +6.17 ns     +0.95 ns
removal
read-add-write loop                      +1.05 ns                  +5.31 ns
=======================================  ===========  ===========  ===========  ===========

The longest run to the register block, from bank 4's flag through its
pair, the south OR and the buffer across the bank block to ``STICKY``,
arrives at 6.23 ns against a required time of 10.57 ns at the slow corner.

Nets and routes
---------------

The stage touches 144 nets: the 51 new ones, the existing nets that gain a
load (taps, clock leaves, resets, the read data registers' old next-state
nets) and the ties whose spare inputs move. Only those nets lose their
wires. A router that starts from the routed database also moves
neighbours to make way: a first trial of the stage moved 54 untouched nets,
some of them over the banks on TopMetal1. So every other routed net is held:
its wires go into a copy of the layout as special wiring, which the router
takes as fixed shapes (``scripts/def_held_nets.py``), the nets left are
routed there (``flow/sic_top_eco/route.tcl``), and their new wiring is
spliced back into the edited layout. Nets whose Metal1 or Metal2 wires lie
over a pin that the stage connects would shut that pin in, so those are
routed again too: 9 of them. The plan so counts 153 nets that may be
rerouted, and the ECO's goal is at most that.

Antennas are met without diodes. On global routes the antenna repair may
only add metal bridges (``repair_antennas -jumper_only``). The route stage
fails if the cell count changes, or if an antenna violation or a router
marker on a routed net is left, so any violation that the routes do not
avoid stops the stage rather than getting a diode.
